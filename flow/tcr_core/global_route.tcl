# Core partition global routing

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/route.tcl

open_stage cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Protect the inputs from the chip's wires
# The chip sees the partition through an abstract with no antenna figures, so each input gets a diode here.
place_port_diodes $antenna_diode
detailed_placement
global_connect

# Route with room kept on the crowded lower layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/reports/congestion.rpt \
    -congestion_iterations 50 -allow_congestion

# Repair timing on the routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/reports/congestion.rpt \
    -congestion_iterations 50 -allow_congestion

# Repair antennas on the routes
repair_antennas [lindex [split $antenna_diode /] 0] -ratio_margin $antenna_margin
detailed_placement
global_connect
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

check_constrained
check_supplies legal

save_stage global_route
