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

# Count a reported path's buffers, and those of the smallest size
proc count_buffers {text} {
    list [regexp -all -line {\(sg13g2_buf_\d+\)} $text] [regexp -all -line {\(sg13g2_buf_1\)} $text]
}

# Report the recovery path from the reset synchronizer to one correlator register
set from [get_pins -of_objects [get_cells $::env(RESET_FROM)] -filter "direction == output"]
set to [get_pins -of_objects [get_cells $::env(RESET_TO)] -filter "lib_pin_name == RESET_B"]
report_checks -from $from -to $to -path_delay max -fields {fanout} -digits 3 > $::env(RESET_REPORT)
set text [read [open $::env(RESET_REPORT)]]
lassign [count_buffers $text] buffers smallest
if {![regexp {([-\d.]+)\s+data arrival time} $text -> arrival] || ![regexp {([-\d.]+)\s+slack} $text -> slack]} {
    utl::error FLW 70 "reset path: no path from $::env(RESET_FROM) to $::env(RESET_TO)"
}
puts "reset path: arrival $arrival ns, slack $slack ns, $buffers buffers ($smallest sg13g2_buf_1) after the synchronizer"

# Report the worst recovery path from the synchronizer to any register, when a report file is named
if {[info exists ::env(RESET_WORST_REPORT)]} {
    set clears [all_registers -async_pins]
    report_checks -from $from -to $clears -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout} -digits 3 \
        > $::env(RESET_WORST_REPORT)
    set text [read [open $::env(RESET_WORST_REPORT)]]

    # Keep the first path, the worst, since each path group prints its own
    set first [string first "Startpoint:" $text]
    set next [string first "Startpoint:" $text [expr {$first + 1}]]
    if {$next > 0} {
        set text [string range $text 0 [expr {$next - 1}]]
    }
    if {![regexp {Startpoint: (\S+)} $text -> start_cell] || ![regexp {Endpoint: (\S+)\s+\(recovery check} $text -> endpoint]
            || ![regexp {([-\d.]+)\s+data arrival time} $text -> arrival] || ![regexp {([-\d.]+)\s+slack} $text -> slack]} {
        utl::error FLW 73 "reset path: no recovery path from $::env(RESET_FROM) to the [llength $clears] asynchronous pins"
    }

    # Count the cells between the synchronizer and the register, and the buffers among them
    set arrival_part [string range $text 0 [string first "data arrival time" $text]]
    set cells 0
    foreach {match cell} [regexp -all -inline -line {[\^v] (\S+)/\w+ \(sg13g2_\w+\)} $arrival_part] {
        if {$cell ne $start_cell && $cell ne $endpoint} {
            incr cells
        }
    }
    lassign [count_buffers $arrival_part] buffers smallest
    puts "reset path worst: $endpoint of [llength $clears] asynchronous pins, arrival $arrival ns, slack $slack ns,\
    $cells cells after the synchronizer, $buffers of them buffers ($smallest sg13g2_buf_1)"
}
