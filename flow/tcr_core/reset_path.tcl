# Core reset recovery path

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

# Read the final layout at the slow corner with its parasitics
read_db $build_dir/final.odb
foreach file $liberty(slow) {
    read_liberty $file
}
read_constraints $::env(FUNC_SDC)
read_spef $build_dir/views/${design}_slow.spef
set_propagated_clock [all_clocks]

# Report the recovery path from the reset synchronizer to one correlator register
set from [get_pins -of_objects [get_cells $::env(RESET_FROM)] -filter "direction == output"]
set to [get_pins -of_objects [get_cells $::env(RESET_TO)] -filter "lib_pin_name == RESET_B"]
report_checks -from $from -to $to -path_delay max -fields {fanout} -digits 3 > $::env(RESET_REPORT)
set text [read [open $::env(RESET_REPORT)]]
set buffers [regexp -all -line {\(sg13g2_buf_\d+\)} $text]
set smallest [regexp -all -line {\(sg13g2_buf_1\)} $text]
if {![regexp {([-\d.]+)\s+data arrival time} $text -> arrival] || ![regexp {([-\d.]+)\s+slack} $text -> slack]} {
    utl::error FLW 70 "reset path: no path from $::env(RESET_FROM) to $::env(RESET_TO)"
}
puts "reset path: arrival $arrival ns, slack $slack ns, $buffers buffers ($smallest sg13g2_buf_1) after the synchronizer"
