# Core partition detailed placement

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

open_stage scan_stitch

# Buffer the ports, then repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

# Free the test ports for the repair, because a port held by case analysis gets no buffer tree
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]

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
