# Core partition power grid

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

open_stage scan_swap

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails and top stripes, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins [dict get $top_stripe layer]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer [dict get $top_stripe layer] -width [dict get $top_stripe width] \
    -pitch [dict get $top_stripe pitch] -offset [dict get $top_stripe offset]
add_pdn_connect -grid core -layers [list Metal1 [dict get $top_stripe layer]]

# Stripes across each SRAM, joining its Metal4 supply pins to the top stripes
define_pdn_grid -name sram -macro -cells [lmap cell $sram_cells {string cat ^ $cell $}] \
    -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid sram -layer [dict get $macro_stripe layer] -width [dict get $macro_stripe width] \
    -pitch [dict get $macro_stripe pitch] -offset [dict get $macro_stripe offset]
add_pdn_connect -grid sram -layers [list Metal4 [dict get $macro_stripe layer]]
add_pdn_connect -grid sram -layers [list [dict get $macro_stripe layer] [dict get $top_stripe layer]]

pdngen

check_supplies floorplan

save_stage pdn
