# Core partition detailed placement

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/gating.tcl
source $block_dir/../lib/sram.tcl

open_stage scan_stitch

# Put the SRAM read registers at their output pins
if {$read_registers_at_pins} {
    set reads [sram_read_registers]
    place_read_registers $reads
}

# Buffer the ports, then repair slew, load and fanout
# The test and scan inputs are freed of their case analysis first, since a port held by it gets no buffer.
# Each output gets one buffer sized for the chip's 0.5 pF wire to its pad. The smallest buffer, the
# default, needs a second one in series for that load and costs about 1 ns.
estimate_parasitics -placement
unset_case_analysis [get_ports [concat $test_ports $scan_in_ports]]
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
if {$reset_tree_from ne "" && $reset_tree_gain > 0} {
    build_sized_reset_tree $reset_tree_from $reset_tree_buffers $reset_tree_fanout $reset_tree_gain
} elseif {$reset_tree_from ne ""} {
    build_reset_tree $reset_tree_from $reset_tree_buffers $reset_tree_fanout
}
repair_design
set_case_analysis 0 [get_ports [concat $test_ports $scan_in_ports]]

# Legalize and shorten the wires
# The read registers are held while the wires are shortened, which would pull them to their loads.
detailed_placement
if {$read_registers_at_pins} {
    hold_read_registers $reads FIRM
}
improve_placement
optimize_mirroring
if {$read_registers_at_pins} {
    hold_read_registers $reads PLACED
}

# Repair setup with ideal clocks, then the slews that resizing broke
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose

# Supply pins of the new cells
global_connect

# Read wires, reset tree limits and recovery
if {$read_registers_at_pins} {
    report_read_wires $reads
}
if {$reset_tree_from ne "" && $reset_tree_gain > 0} {
    estimate_parasitics -placement
    check_reset_tree $reset_tree_from $reset_tree_fanout
    report_reset_recovery $reset_tree_from $corners
}

# Checks
check_constrained
check_macros
check_supplies legal

save_stage detail_place
