# Core partition ECO picture

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Frame the changed register and the cells that the ECO added within 1,200 um of it, with 20 um around them
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set register [$block findInst $::env(ECO_REGISTER)]
if {$register eq "NULL"} {
    error "eco picture: $::env(ECO_REGISTER) is not in $::env(LAYOUT_DEF)"
}
lassign [$register getLocation] register_x register_y
set added {}
set framed [list $register]
foreach name [split [string trim [read [open $::env(ECO_CELLS)]]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco picture: $name is not in $::env(LAYOUT_DEF)"
    }
    lappend added $inst
    lassign [$inst getLocation] x y
    if {abs($x - $register_x) + abs($y - $register_y) < 1200 * $micron} {
        lappend framed $inst
    }
}
set box [$register getBBox]
set x0 [$box xMin]
set y0 [$box yMin]
set x1 [$box xMax]
set y1 [$box yMax]
foreach inst $framed {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20 * $micron}]
set area [list [expr {double($x0 - $margin) / $micron}] [expr {double($y0 - $margin) / $micron}] \
    [expr {double($x1 + $margin) / $micron}] [expr {double($y1 + $margin) / $micron}]]
puts "eco picture: [llength $framed] of [llength $added] added cells and the register in $area"

# Show the cells without their wiring, the added ones and the register highlighted
set ::picture [file normalize $::env(PICTURE)]
set ::area $area
set ::names [lmap inst $framed {$inst getName}]
gui::show {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    foreach name $::names {
        gui::highlight_inst $name 0
    }
    save_image -resolution 0.5 -area $::area $::picture
} false
