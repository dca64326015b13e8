# Core partition clock tree

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/clock.tcl
source $block_dir/../lib/gating.tcl
source $block_dir/../lib/sram.tcl

open_stage detail_place
estimate_parasitics -placement

# Start the core clock's tree at the centre
place_clock_root core_clk $cts_root_buffer

# Build the trees
# Liberty's fanout limit of 8 binds the tree too, so clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -apply_ndr none {*}$cts_tree_args
report_clock_roots

# Buffer the gated nets that the tree builder left without a tree
if {$gated_clock_buffer ne ""} {
    buffer_gated_clocks $gated_clock_buffer
}

# Read the constraints again with the tree built
# Port budgets then count from the tree's mean arrival at each corner.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock the SRAMs early for their read paths
if {$sram_clock_gain > 0} {
    clock_macros_branch core_clk $sram_early_ns $sram_clock_buffers $cts_cluster_size $sram_clock_gain
} else {
    clock_macros_early $sram_early_ns $cts_macro_buffer $cts_cluster_size
}
report_macro_clocks

# Clock some registers ahead of their branch, by a lead or as early as their branch allows
foreach {register lead} $early_clock_registers {
    if {$lead eq "earliest"} {
        clock_register_earliest $register $cts_macro_buffer $cts_cluster_size
    } else {
        clock_register_early $register $lead $cts_macro_buffer $cts_cluster_size
    }
}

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
if {$gated_clock_buffer ne ""} {
    report_gated_clocks $::timing_scenes
}

# SRAM paths at the clock advance, and the reset's recovery
if {$sram_report} {
    report_sram_paths $::main_scene_prefix$report_corner $::main_scene_prefix[lindex $corners end]
}
if {$reset_tree_from ne "" && $reset_tree_gain > 0} {
    report_reset_recovery $reset_tree_from [lmap corner $corners {string cat $::main_scene_prefix $corner}]
}

# Checks
check_constrained
check_supplies legal

save_stage cts
