# Core partition views for the chip

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

# Load one corner alone
# With several corners loaded, the fast view takes the slow corner's clock-to-output delays and hides hold misses.
set corner $::env(CORNER)
set corners [list $corner]
set views_dir $build_dir/views
read_db $build_dir/final.odb
read_views
set ::clock_tree_built 1
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $views_dir/${design}_$corner.spef

# Timing model of this corner
write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
puts "views: wrote $views_dir/${design}_$corner.lib"

# Abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_verilog $views_dir/$design.v
    puts "views: wrote $views_dir/$design.lef and $design.v"
}
