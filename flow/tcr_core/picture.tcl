# Core partition picture

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Show cells, macros and pins, without the supply wiring
set picture [file normalize $::env(PICTURE)]
gui::show "
    gui::set_display_controls {Nets/Power} visible false
    gui::set_display_controls {Nets/Ground} visible false
    gui::set_display_controls {Misc/Scale bar} visible true
    save_image -resolution 2.0 $picture
" false
