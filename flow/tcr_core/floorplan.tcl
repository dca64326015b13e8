# Core partition floorplan

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/plan.tcl

# Read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_flow_constraints
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# Add up the cells of each band, each flop at its scan twin's size
set band_um2 [dict create acquisition 0.0 tracking 0.0 framing 0.0]
set macro_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set macro_um2 [expr {$macro_um2 + [tcl::mathop::* {*}[master_size $master]]}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set unit [lindex [split [$inst getName] ./] 0]
    set band framing
    dict for {name units} $band_units {
        if {$unit in $units} {
            set band $name
        }
    }
    dict set band_um2 $band [expr {[dict get $band_um2 $band] + [tcl::mathop::* {*}[master_size $master]]}]
}
set cell_um2 [tcl::mathop::+ {*}[dict values $band_um2]]

# Take the outline frozen at RTL freeze
# The chip's pad ring and die are built around this outline, so it no longer follows the netlist.
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        lassign [master_size [$lib findSite $site]] site_width row_height
    }
}
lassign $core_margin margin_x margin_y
lassign $core_size width height
if {abs($width / $site_width - round($width / $site_width)) > 1e-6 || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    utl::error FLW 13 "core of $width x $height um is not whole sites and rows"
}

# Stop on a strip that doesn't fit with its narrowest gaps
set narrowest [expr {ceil($min_gap / $site_width) * $site_width}]
foreach {strip macros} $macro_strips {
    set needed [expr {$narrowest * $middle_west_gap}]
    foreach {wrapper orient} $macros {
        set needed [expr {$needed + [lindex [master_size [[find_macro $wrapper] getMaster]] 0] + $narrowest}]
    }
    if {$needed > $width} {
        utl::error FLW 14 [format "strip %s needs %.2f um, the core is %.2f um wide" $strip $needed $width]
    }
}
set core_um2 [expr {$width * $height}]
puts [format "floorplan: utilization %.1f%%" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_um2 $macro_um2 $width $height]
initialize_floorplan -site $site -die_area [list 0 0 [expr {$x1 + $margin_x}] [expr {$y1 + $margin_y}]] \
    -core_area [list $x0 $y0 $x1 $y1]

# Tracks on the cells' grid
lassign $track_pitch pitch_x pitch_y
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_wire_model

# Macro sizes and the height of each strip
set macro_size {}
set strip_height {}
set strip_width {}
foreach {strip macros} $macro_strips {
    set tallest 0.0
    set total 0.0
    foreach {wrapper orient} $macros {
        set size [master_size [[find_macro $wrapper] getMaster]]
        dict set macro_size $wrapper $size
        set tallest [expr {max($tallest, [lindex $size 1])}]
        set total [expr {$total + [lindex $size 0]}]
    }
    dict set strip_height $strip $tallest
    dict set strip_width $strip $total
}

# Band heights in proportion to their cells, counting the room that each strip leaves beside its macros
proc spare_um2 {strip} {
    global macro_strips macro_size strip_height width
    set spare [expr {$width * [dict get $strip_height $strip]}]
    foreach {wrapper orient} [dict get $macro_strips $strip] {
        set spare [expr {$spare - [tcl::mathop::* {*}[dict get $macro_size $wrapper]]}]
    }
    return $spare
}
set band_height [expr {$height - [dict get $strip_height north] - [dict get $strip_height middle] - [dict get $strip_height south]}]
set loop_um2 [tcl::mathop::* {*}[dict get $macro_size [lindex [dict get $macro_strips loop] 0]]]
set free_um2 [expr {$width * $band_height + [spare_um2 north] + [spare_um2 middle] + [spare_um2 south] - $loop_um2}]
set framing_height [expr {($free_um2 * [dict get $band_um2 framing] / $cell_um2 - [spare_um2 south]) / $width}]
set acquisition_height [expr {($free_um2 * [dict get $band_um2 acquisition] / $cell_um2 - [spare_um2 north] - [spare_um2 middle] / 2) / $width}]
set tracking_height [expr {$band_height - $framing_height - $acquisition_height}]
puts [format "floorplan: bands of %.1f, %.1f and %.1f um for acquisition, tracking and framing" \
    $acquisition_height $tracking_height $framing_height]

# Snap a coordinate down onto the track grid
proc on_grid {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Plan the north strip at the top with equal gaps, and the south strip at the bottom with the same gaps
set plan {}
set spare_x [expr {$width - [dict get $strip_width north]}]
set gap [on_grid [expr {$spare_x / 4}] $site_width]
set x [expr {$x0 + $gap}]
foreach {wrapper orient} [dict get $macro_strips north] {
    lassign [dict get $macro_size $wrapper] w h
    lappend plan $wrapper $orient $x [on_grid [expr {$y1 - $h}] $pitch_y]
    set x [expr {$x + $w + $gap}]
}
set x [expr {$x1 - $gap}]
foreach {orient wrapper} [lreverse [dict get $macro_strips south]] {
    lassign [dict get $macro_size $wrapper] w h
    set x [expr {$x - $w}]
    lappend plan $wrapper $orient $x $y0
    set x [expr {$x - $gap}]
}

# Middle strip above the tracking band, its west gap wider
set middle_y [on_grid [expr {$y0 + [dict get $strip_height south] + $framing_height + $tracking_height}] $pitch_y]
set middle_gap [on_grid [expr {($width - [dict get $strip_width middle]) / (3 + $middle_west_gap)}] $site_width]
set x [expr {$x1 - $middle_gap}]
foreach {orient wrapper} [lreverse [dict get $macro_strips middle]] {
    lassign [dict get $macro_size $wrapper] w h
    set x [expr {$x - $w}]
    lappend plan $wrapper $orient $x $middle_y
    set x [expr {$x - $middle_gap}]
}

# Loop state centred at the bottom of the tracking band
lassign [dict get $macro_strips loop] wrapper orient
lassign [dict get $macro_size $wrapper] w h
set loop_y [on_grid [expr {$y0 + [dict get $strip_height south] + $framing_height}] $pitch_y]
lappend plan $wrapper $orient [on_grid [expr {($x0 + $x1 - $w) / 2}] $site_width] $loop_y

# Stop on gaps narrower than the least
if {$gap < $min_gap || $middle_gap < $min_gap} {
    utl::error FLW 12 [format "gaps of %.2f and %.2f um are under %.2f um" $gap $middle_gap $min_gap]
}

# Place the macros with their keep-outs
lassign $macro_halo halo_x halo_y
foreach {wrapper orient x y} $plan {
    set x [format %.3f $x]
    set y [format %.3f $y]
    set inst [find_macro $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
    puts "macro $wrapper: [$inst getName] at $x $y $orient"
}

check_macros

# Keep rows out of the keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Stretches of the edges for the pins, between the macros' keep-outs
set boxes {}
foreach {wrapper orient x y} $plan {
    lassign [dict get $macro_size $wrapper] w h
    dict set boxes $wrapper [list $x $y [expr {$x + $w}] [expr {$y + $h}]]
}
set stretches [edge_stretches $boxes [list $x0 $y0 $x1 $y1]]
dict for {name stretch} $stretches {
    puts [format "floorplan: stretch %s from %.2f to %.2f um" $name {*}$stretch]
}

# Pins on the edges that face their pads
set placed_pins {}
foreach {edge stretch patterns} $pin_groups {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:[join [dict get $stretches $stretch] -]
    lappend placed_pins {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_pins} {
        utl::error FLW 11 "port [$bterm getName] has no edge"
    }
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Supply pins to their nets
foreach pattern $power_pins {
    add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $ground_pins {
    add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect

# One tie cell for each load
foreach tie $tie_cells {
    repair_tie_fanout -separation $tie_separation $tie
}

check_constrained

save_stage floorplan
