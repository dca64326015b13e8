# Core partition scan flops

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/scan.tcl
source $block_dir/../lib/gating.tcl

open_stage floorplan

# Swap before the power grid, because the swap fails once the grid is built
scan_swap $scan_twins $scan_enable_port $tie_cells

# Open the inferred clock gates in scan shift
if {$gate_test_enable ne ""} {
    connect_gate_test_enables $gate_test_enable
}

# Supply pins of the new cells
global_connect

check_constrained

save_stage scan_swap
