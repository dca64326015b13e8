# Chip pad ring

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl
source $chip_dir/pad_list.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# Find each pad of the list in the netlist, as the instance or the cell inside its wrapper
set pads [read_pad_list $pad_list]
proc find_pad {pad} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name eq [dict get $pad instance] || [string first "[dict get $pad instance]." $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1 || [[[lindex $found 0] getMaster] getName] ne [dict get $pad cell]} {
        utl::error FLW 20 "pad [dict get $pad instance] ([dict get $pad cell]) matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Rows of pad sites inside the seal ring and the bond pads, with a corner site
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site $pad_site -vertical_site $pad_site -corner_site pad_corner_site \
    -offset [expr {$seal_margin + $bondpad_size}]

# Spread each edge's pads evenly, in bond order: west from north to south, south from west to east,
# east from south to north, north from east to west
set ring_start [expr {$seal_margin + $bondpad_size + $pad_depth}]
set rows {west IO_WEST south IO_SOUTH east IO_EAST north IO_NORTH}
foreach edge $pad_edges {
    set members [lmap pad $pads {expr {[dict get $pad edge] eq $edge ? $pad : [continue]}}]
    set count [llength $members]
    set length [expr {($edge in {north south} ? $die_width : $die_height) - 2 * $ring_start}]
    set pitch [expr {$length / $count}]
    foreach pad $members {
        set inst [find_pad $pad]
        set pad_width [lindex [master_size [$inst getMaster]] 0]
        set slot [dict get $pad position]
        if {$edge in {west north}} {
            set slot [expr {$count - 1 - $slot}]
        }
        set location [expr {round($ring_start + ($slot + 0.5) * $pitch - $pad_width / 2)}]
        place_pad -row [dict get $rows $edge] -location $location [$inst getName]
    }
    puts [format "pads: %s edge, %d pads at a pitch of %.2f um" $edge $count $pitch]
}

# Corners, fillers, and the pad ring's supplies joined by abutment
place_corners $corner_cell
foreach row [dict values $rows] {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads outside the pads, which take the ports and the supply pins
set pad_insts [lmap pad $pads {[find_pad $pad] getName}]
place_bondpad -bond $bondpad_cell -offset [list $bondpad_inset [expr {-$bondpad_size}]] $pad_insts

# Put the signal ports on the bond pads' Metal5, the top signal layer, and leave the supplies on TopMetal2
set port_layer [[ord::get_db_tech] findLayer $port_top_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [[$bterm getNet] getSigType] in {POWER GROUND}} {
        $bterm setIoType INOUT
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $bpin $port_layer {*}$rect
        }
    }
}
remove_io_rows
global_connect

# Stop on a pad left unplaced
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        utl::error FLW 21 "pad [$inst getName] is not placed"
    }
}
puts "pads: [llength $pads] pads, [llength [$block getBTerms]] ports on their bond pads"

save_stage pads
