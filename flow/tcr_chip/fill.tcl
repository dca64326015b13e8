# Chip row fill

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $build_dir/detail_route.odb

# Fill the diode rows, so that their wells and rails run unbroken
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_fill_*]]
puts "fill: $fillers fill cells in the diode rows"

save_stage fill
