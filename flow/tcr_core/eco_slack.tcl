# Core partition slack by mode and corner

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl

set layout $::env(SLACK_LAYOUT)
set spef_prefix $::env(SLACK_SPEF)
set report $::env(SLACK_REPORT)

# Open the layout with both corners' views and its extracted parasitics
read_db $layout/final.odb
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty $file
    }
}
set_wire_model
set ::clock_tree_built 1
foreach corner $corners {
    read_spef -name $corner ${spef_prefix}_$corner.spef
}

# Time the flow's own constraints and both modes
# The flow mode is the functional constraints with the layout margins, which stand in for the scan shift budget
# of spi_miso in a flow that times the functional mode alone.
read_sdc -mode flow $::env(FUNC_SDC)
read_sdc -mode flow $flow_sdc
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scenes {}
foreach mode {flow func shift} {
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) -spef $corner
        lappend scenes ${mode}_$corner
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Write the worst setup and hold ends of each scene, and the spi_miso path
set out [open $report w]
puts $out "# $layout/final.odb with ${spef_prefix}_CORNER.spef"
close $out
foreach scene $scenes {
    set out [open $report a]
    puts $out "== $scene"
    close $out
    report_checks -scene $scene -path_delay max -format end -group_path_count 1 -digits 3 >> $report
    report_checks -scene $scene -path_delay min -format end -group_path_count 1 -digits 3 >> $report
}
foreach scene {flow_slow shift_slow} {
    report_checks -scene $scene -path_delay max -to [get_ports spi_miso] -digits 3 >> $report
}

# Write the paths into the registers that the ECO changed
foreach line [split [string trim [read [open $::env(SLACK_REGISTERS)]]] "\n"] {
    if {[string index $line 0] eq "#"} continue
    lassign $line register pin
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        report_checks -scene $scene -path_delay min_max -to [get_pins "$register/$pin"] -format end -digits 3 >> $report
    }
}
puts "slack: wrote $report"
