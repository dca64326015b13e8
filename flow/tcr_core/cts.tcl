# Core partition clock tree

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/clock.tcl

open_stage detail_place
estimate_parasitics -placement

# Start the core clock's tree at the centre
place_clock_root core_clk $cts_root_buffer

# Build the trees
# Liberty's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr none
report_clock_roots

# Read the constraints again with the tree built
# Port budgets then count from the tree's mean arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs early for their read paths
clock_macros_early $sram_early_ns $cts_macro_buffer $cts_cluster_size
report_macro_clocks

# Repair setup, then hold with the SRAMs' margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Supply pins of the new cells
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Checks
check_constrained
check_supplies legal

save_stage cts
