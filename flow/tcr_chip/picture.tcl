# Chip routed picture

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl

# Read the layout of the last stage, or of the stage named in STAGE
foreach lef [list $tech_lef $cell_lef $io_lef $bondpad_lef $core_lef] {
    read_lef $lef
}
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
} else {
    set stage final
}
read_def $::env(BUILD)/$stage.def

# Show the pads, the rings, the straps and the signal wires
set picture [file normalize $::env(PICTURE)]
gui::show "
    gui::set_display_controls {Misc/Scale bar} visible true
    gui::set_display_controls {Instances/Physical/*} visible true
    gui::set_display_controls {Misc/Instances/Names} visible false
    save_image -resolution 2.0 $picture
" false
