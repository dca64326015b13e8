# Core partition detailed placement

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/gating.tcl

open_stage scan_stitch

# Buffer the ports, then repair slew, load and fanout
# The test and scan inputs are freed of their case analysis first, since a port held by it gets no buffer.
# Each output gets one buffer sized for the chip's 0.5 pF wire to its pad. The smallest buffer, the
# default, needs a second one in series for that load and costs about 1 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports [concat $test_ports $scan_in_ports]]
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
if {$reset_tree_from ne ""} {
    build_reset_tree $reset_tree_from $reset_tree_buffers $reset_tree_fanout
}
repair_design
set_case_analysis 0 [get_ports [concat $test_ports $scan_in_ports]]

# Legalize and shorten the wires
detailed_placement
improve_placement
optimize_mirroring

# Repair setup with ideal clocks, then the slews that resizing broke
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose

# Supply pins of the new cells
global_connect

# Checks
check_constrained
check_macros
check_supplies legal

save_stage detail_place
