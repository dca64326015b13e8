# Core partition detailed routing

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

open_stage global_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Route the guides again, since they are not kept in the database
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route.guide -congestion_iterations 50 -allow_congestion

# Route in detail, then show what is left
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $track_layers 0] -top_routing_layer [lindex $signal_layers end] \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/reports/route_antenna.rpt

check_constrained
check_supplies legal

save_stage detail_route
