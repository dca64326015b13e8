# Core partition clock gates picture

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Find the clock gates, those that synthesis inferred apart from those of the RTL
set inferred {}
set instantiated {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[string match *clockgate* [$inst getName]]} {
        lappend inferred [$inst getName]
    } else {
        lappend instantiated [$inst getName]
    }
}
puts "picture: [llength $inferred] inferred and [llength $instantiated] instantiated clock gates"

# Show the cells without their wiring, inferred gates in one colour and the RTL's in another
set ::picture [file normalize $::env(PICTURE)]
set ::inferred $inferred
set ::instantiated $instantiated
gui::show {
    gui::set_display_controls {Nets/*} visible false
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    foreach name $::inferred {
        gui::highlight_inst $name 0
    }
    foreach name $::instantiated {
        gui::highlight_inst $name 2
    }
    save_image -resolution 2.0 $::picture
} false
puts "picture: wrote $::picture"
