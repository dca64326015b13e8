# Chip power grid

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $build_dir/pads.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core ring fed by the supply pads, rails of the diode rows, and straps across the partition
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -starts_with POWER
add_pdn_stripe -grid chip -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid chip -layer [dict get $strap layer] -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Vias from the straps down to the partition's TopMetal1 supply pins
define_pdn_grid -name partition -macro -instances $core_instance -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Wires from the supply pads to their rings
# The ground ring is the outer one. A power pad reaches the inner ring over it on TopMetal2, and on the north
# and south edges, where the ground ring is on TopMetal2, drops to TopMetal1 in the gap before it. The wires
# are drawn after the grid, because the grid would cut its own ring around them, and they keep 5 um from the
# other net's straps. They are cut into strips of 30 um at most, because the kit asks for slits in metal wider
# than 35 um both ways.
set tech [ord::get_db_tech]
set core_area [$block getCoreArea]
set supply_pads [dict create sg13g2_IOPadVdd $power_net sg13g2_IOPadVss $ground_net]
set reach [dict create $power_net $ring_core_offset $ground_net [expr {$ring_core_offset + $ring_width + $ring_spacing}]]
set clearance [dbu 5.0]
set strip_most 30.0
set strip_least 5.0
set step 0.5

# Rectangle of a span inwards from a pad's inner edge (negative into the pad) and along its edge, in microns
proc pad_rect {edge box from to along_from along_to} {
    lassign [list [dbu $from] [dbu $to] [dbu $along_from] [dbu $along_to]] r0 r1 a0 a1
    switch $edge {
        west  {return [list [expr {[$box xMax] + $r0}] [expr {[$box yMin] + $a0}] [expr {[$box xMax] + $r1}] [expr {[$box yMin] + $a1}]]}
        east  {return [list [expr {[$box xMin] - $r1}] [expr {[$box yMin] + $a0}] [expr {[$box xMin] - $r0}] [expr {[$box yMin] + $a1}]]}
        south {return [list [expr {[$box xMin] + $a0}] [expr {[$box yMax] + $r0}] [expr {[$box xMin] + $a1}] [expr {[$box yMax] + $r1}]]}
        north {return [list [expr {[$box xMin] + $a0}] [expr {[$box yMin] - $r1}] [expr {[$box xMin] + $a1}] [expr {[$box yMin] - $r0}]]}
    }
}

# Whether a rectangle comes within the clearance of another net's grid shape on a layer
proc blocked {rect layer net} {
    global block clearance
    lassign $rect x0 y0 x1 y1
    foreach other [$block getNets] {
        if {$other eq $net || ![$other isSpecial]} continue
        foreach swire [$other getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
                if {[$shape xMin] - $clearance < $x1 && [$shape xMax] + $clearance > $x0 &&
                    [$shape yMin] - $clearance < $y1 && [$shape yMax] + $clearance > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set strips 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $supply_pads $master]} continue
    set net [$block findNet [dict get $supply_pads $master]]
    set box [$inst getBBox]

    # Edge of the pad and its distance to the core area
    if {[$box xMax] <= [$core_area xMin]} {
        set edge west
        set gap [expr {[$core_area xMin] - [$box xMax]}]
    } elseif {[$box xMin] >= [$core_area xMax]} {
        set edge east
        set gap [expr {[$box xMin] - [$core_area xMax]}]
    } elseif {[$box yMax] <= [$core_area yMin]} {
        set edge south
        set gap [expr {[$core_area yMin] - [$box yMax]}]
    } else {
        set edge north
        set gap [expr {[$box yMin] - [$core_area yMax]}]
    }
    set far [expr {double($gap) / $micron - [dict get $reach [$net getName]]}]

    # Pieces as layer and span inwards, overlapping the pad's supply pin on that layer
    if {[$net getName] eq $ground_net} {
        set pieces [list TopMetal1 -15.0 $far]
    } elseif {$edge in {west east}} {
        set pieces [list TopMetal2 -30.0 $far]
    } else {
        set pieces [list TopMetal2 -30.0 4.0 TopMetal1 1.0 $far]
    }

    # Strips along the pad's pin span, in the runs that no other net comes near
    set swire [odb::dbSWire_create $net ROUTED]
    set made 0
    foreach {layer from to} $pieces {
        set runs {}
        set start {}
        for {set along 7.5} {$along < 72.5 - 1e-6} {set along [expr {$along + $step}]} {
            set free [expr {![blocked [pad_rect $edge $box $from $to $along [expr {$along + $step}]] $layer $net]}]
            if {$free && $start eq ""} {
                set start $along
            } elseif {!$free && $start ne ""} {
                lappend runs $start $along
                set start {}
            }
        }
        if {$start ne ""} {
            lappend runs $start 72.5
        }
        foreach {run_from run_to} $runs {
            set count [expr {int(ceil(($run_to - $run_from + $strip_least) / ($strip_most + $strip_least)))}]
            set width [expr {($run_to - $run_from - ($count - 1) * $strip_least) / $count}]
            if {$width < $strip_least} continue
            for {set index 0} {$index < $count} {incr index} {
                set along_from [expr {$run_from + $index * ($width + $strip_least)}]
                odb::dbSBox_create $swire [$tech findLayer $layer] \
                    {*}[pad_rect $edge $box $from $to $along_from [expr {$along_from + $width}]] STRIPE
                incr made
            }
        }
    }
    puts "pdn: [$inst getName] wired to its ring by $made strips"
    incr strips $made
}

# Vias between the pad wires and the rings
pdngen -reset
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name pad_wires -existing
add_pdn_connect -grid pad_wires -layers {TopMetal1 TopMetal2}
pdngen

# Vias over the pads and the bond pads
# The grid takes the supply pins of the pads and of the bond pads for its own shapes, and sets TopVia2 arrays
# of its own pitch on them, over the cells' own TopVia2. Where the two overlap, the merged cuts break the kit's
# TopVia2 width and space rules (TV2.a, TV2.b). The cells join their own TopMetal1 and TopMetal2, and the pad
# wires meet the pads' supply pins on the pins' own layer, so with clear_pad_vias set such vias are taken out.
if {$clear_pad_vias} {
    set kit_boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match PAD* [$master getType]] || [$master getName] eq $bondpad_cell} {
            lappend kit_boxes [$inst getBBox]
        }
    }
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            set doomed {}
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                foreach box $kit_boxes {
                    if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
                        [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                        lappend doomed $shape
                        break
                    }
                }
            }
            foreach shape $doomed {
                odb::dbSBox_destroy $shape
                incr cleared
            }
        }
    }
    puts "pdn: $cleared via arrays over pads and bond pads taken out"
}

# Check that every supply pin is joined, and estimate the drop from the pads at the assumed power
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set_pdnsim_net_voltage -net $power_net -voltage $estimate_voltage
set_pdnsim_inst_power -inst $core_instance -power $estimate_power
foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -voltage_file $build_dir/reports/pdn_$net.csv
}

save_stage pdn
