# Core partition functional ECO

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/extract.tcl

set start_dir $::env(ECO_START)
set block_name $design
file mkdir $build_dir/reports $build_dir/views

# Open the released database with both corners' views
read_db $start_dir/final.odb
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty $file
    }
}
set_wire_model
set_dont_use $dont_use
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Record where every released cell stands
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
puts "eco: start $start_dir/final.odb with [dict size $start_cells] cells"

# Keep the route in memory from here, so that only changed nets are routed again
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Find the net that an edit names: a new net, an instance's pin or a port
proc edit_net {kind name pin} {
    set block [ord::get_db_block]
    switch -- $kind {
        new {
            set net [$block findNet $name]
        }
        inst {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                utl::error FLW 101 "eco: $name is not in the released database, so the ECO would need a new register"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            utl::error FLW 102 "eco: unknown net kind $kind"
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 103 "eco: no net for $kind $name $pin"
    }
    return $net
}

# Apply the edit list: new cells and nets, their pins, then the registers' inputs
set new_cells {}
set touched_nets [dict create]
set old_inputs {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 104 "eco: no master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block $master $name]
        }
        net {
            set net [odb::dbNet_create $block [lindex $words 1]]
            dict set touched_nets [$net getName] 1
        }
        connect {
            lassign $words - name pin kind source source_pin
            set net [edit_net $kind $source $source_pin]
            [[$block findInst $name] findITerm $pin] connect $net
            dict set touched_nets [$net getName] 1
        }
        register {
            lassign $words - name pin kind source source_pin
            set iterm [[$block findInst $name] findITerm $pin]
            lappend old_inputs [$iterm getNet]
            $iterm disconnect
            set net [edit_net $kind $source $source_pin]
            $iterm connect $net
            dict set touched_nets [$net getName] 1
            puts "eco: $name/$pin now takes [$net getName]"
        }
        default {
            utl::error FLW 105 "eco: unparsed edit line: $line"
        }
    }
}
close $edits
puts "eco: [llength $new_cells] cells added from $::env(ECO_EDITS)"

# Take out the gates that only fed the old inputs, back to the first one that still has a load
set kept_masters {^sg13g2_(s?df|dl|.*lgcp|tie|antenna|fill|decap)|^RM_}
set removed_cells {}
set pending $old_inputs
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        dict set touched_nets [$net getName] 1
        continue
    }
    foreach iterm $drivers {
        set inst [$iterm getInst]
        if {[regexp $kept_masters [[$inst getMaster] getName]]} {
            continue
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && [$input isInputSignal]} {
                lappend pending $input_net
            }
        }
        lappend removed_cells [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
}
puts "eco: [llength $removed_cells] dead cells removed: [join $removed_cells { }]"
global_connect

# Clear fillers around each new cell, nearest first, until twice its width is free
proc make_room {cells} {
    global micron
    set block [ord::get_db_block]
    set fillers {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend fillers $inst
        }
    }
    set removed 0
    foreach cell $cells {
        lassign [$cell getLocation] x y
        set nearest {}
        foreach filler $fillers {
            lassign [$filler getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $fx $fy]
            }
        }
        lassign $nearest - x y
        $cell setLocation $x $y
        set wanted [expr {2 * [[$cell getMaster] getWidth]}]
        set near {}
        foreach filler $fillers {
            lassign [$filler getLocation] fx fy
            set distance [expr {abs($fx - $x) + 4 * abs($fy - $y)}]
            if {$distance < 40 * $micron} {
                lappend near [list $distance $filler]
            }
        }
        set freed 0
        foreach pair [lsort -integer -index 0 $near] {
            if {$freed >= $wanted} break
            set filler [lindex $pair 1]
            incr freed [[$filler getMaster] getWidth]
            set fillers [lsearch -all -inline -not -exact $fillers $filler]
            odb::dbInst_destroy $filler
            incr removed
        }
    }
    return $removed
}

# Put each new cell at the middle of the pins it joins, then make room there
proc place_near_pins {cells} {
    set fallback {}
    foreach cell $cells {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || [$inst getPlacementStatus] eq "NONE"} continue
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        } else {
            lappend fallback $cell
        }
    }
    return $fallback
}

# Legalize the new cells with every other cell locked
proc place_new_cells {cells} {
    global filler_cells
    set block [ord::get_db_block]
    foreach round {1 2 3} {
        set waiting [place_near_pins $cells]
        if {![llength $waiting]} break
    }
    puts "eco: [make_room $cells] fillers taken out for [llength $cells] cells"
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement -prefix ECO_FILL_ $filler_cells
    global_connect
    check_placement -verbose
}

place_new_cells $new_cells

# Buffer the released registers that the new cone loads past the fanout limit
# Every other cell and net is held, since 1.0 met every limit and the repair would otherwise rework nets that
# the ECO never touched. The buffers that it adds are placed and routed like the cone's cells.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [lmap cell $new_cells {$cell getName}]]
unset_dont_touch [get_nets [dict keys $touched_nets]]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend buffers $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        utl::error FLW 107 "eco: repair_design resized the released cell $name"
    }
}
puts "eco: [llength $buffers] buffers added for fanout, slew and capacitance"
if {[llength $buffers]} {
    place_new_cells $buffers
    set new_cells [concat $new_cells $buffers]
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                dict set touched_nets [[$iterm getNet] getName] 1
            }
        }
    }
}

# Route the changed nets again, with the metal fill out of the way
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
proc reroute {nets} {
    global build_dir track_layers signal_layers
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt \
        -bottom_routing_layer [lindex $track_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -droute_end_iter 64 -verbose 1
}
reroute [dict keys $touched_nets]
set rerouted [dict keys $touched_nets]

# Time both modes at both corners on the extracted layout
proc time_scenes {prefix} {
    global block_name corners liberty
    write_corner_spefs $prefix
    foreach corner $corners {
        read_spef -name $corner ${prefix}_$corner.spef
    }
    foreach mode {func shift} {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) -spef $corner
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
time_scenes $build_dir/views/$block_name
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair what the ECO broke in either mode
# The layout is routed and extracted, so no margin for later wires is kept, and paths that the ECO did not
# touch are left as they passed.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -skip_cell_moves
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
}
puts "eco: timing repair changed [llength $repaired] cells"
if {[llength $repaired]} {
    global_route -start_incremental
    place_new_cells $repaired
    set nets {}
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    reroute [lsort -unique $nets]
    set rerouted [lsort -unique [concat $rerouted $nets]]
}

# Route every net that a repair left without wires
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
    puts "eco: [llength $open_nets] nets without wires: [join $open_nets { }]"
    global_route -start_incremental
    reroute $open_nets
    set rerouted [lsort -unique [concat $rerouted $open_nets]]
}

# Repair antennas on the new routes
set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
if {$antennas} {
    global_route -start_incremental
    set before_cells [llength [$block getInsts]]
    repair_antennas [lindex [split $antenna_diode /] 0] -ratio_margin $antenna_margin
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0 &&
            [string match sg13g2_antennanp [[$inst getMaster] getName]]} {
            lappend diodes $inst
        }
    }
    place_new_cells $diodes
    set nets {}
    foreach inst $diodes {
        lappend nets [[[lindex [$inst getITerms] 0] getNet] getName]
    }
    reroute [lsort -unique $nets]
    set rerouted [lsort -unique [concat $rerouted $nets]]
    check_antennas -report_file $build_dir/reports/eco_antenna.rpt
}

set open_nets [unrouted_nets]
if {[llength $open_nets]} {
    utl::error FLW 106 "eco: [llength $open_nets] nets have no wires: [join $open_nets { }]"
}

# Fill the metal layers again to the kit's density
density_fill -rules $block_dir/fill.json
check_placement -verbose
check_supplies legal
check_constrained

# Count what changed against the release
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $start_cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
}
set cells [open $build_dir/reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $cells [$inst getName]
    }
}
close $cells
set removed 0
dict for {name -} $start_cells {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set summary [open $build_dir/reports/eco_summary.txt w]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted [llength $rerouted]"
puts $summary "logic_added [llength $new_cells]"
puts $summary "logic_removed [llength $removed_cells]"
close $summary
puts "eco: added $added cells, removed $removed, resized $resized, moved $moved, rerouted [llength $rerouted] nets"

# Save, then extract the filled layout for the views
# The filled layout is timed in a session of its own, since this one holds the parasitics from before the fill.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "stage final: saved in $build_dir"
write_corner_spefs $build_dir/views/$block_name
