# Core partition timing of the SRAMs and the reset

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/clock.tcl
source $block_dir/../lib/gating.tcl
source $block_dir/../lib/sram.tcl

# Read the final layout with each corner's views and parasitics
read_db $build_dir/final.odb
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty $file
    }
    read_spef -name $corner $build_dir/views/${design}_$corner.spef
}
set_wire_model
set ::clock_tree_built 1
read_mode_constraints $corners
set report_dir $build_dir/reports
if {[info exists ::env(REPORT_DIR)]} {
    set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir
set setup_scene func_$report_corner
set hold_scene func_[lindex $corners end]

# SRAM clocks, reads and inputs
report_sram_paths $setup_scene $hold_scene
set reads [sram_read_registers]
report_read_wires $reads
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set longest 0
set where ""
foreach read $reads {
    set wire [[[lindex $read 1] getNet] getWire]
    if {$wire ne "NULL" && [$wire getLength] > $longest} {
        set longest [$wire getLength]
        set where [[[lindex $read 1] getNet] getName]
    }
}
puts [format "read registers: longest routed A_DOUT net %.1f um, %s" [expr {double($longest) / $micron}] $where]
set srams [sram_insts]
set clocks [lmap sram $srams {get_pins "[$sram getName]/A_CLK"}]
set inputs [concat {*}[lmap sram $srams {sram_pins $sram {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*}}]]
report_checks -scenes $setup_scene -from $clocks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 3 > $report_dir/sram_reads.rpt
report_checks -scenes $setup_scene -to $inputs -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 3 > $report_dir/sram_inputs_setup.rpt
report_checks -scenes $hold_scene -to $inputs -path_delay min -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 3 > $report_dir/sram_inputs_hold.rpt

# Reset tree limits, and recovery and removal at both corners
if {$reset_tree_from ne ""} {
    if {$reset_tree_gain > 0} {
        check_reset_tree $reset_tree_from $reset_tree_fanout
    }
    report_reset_recovery $reset_tree_from [list $setup_scene $hold_scene]
    set start [get_pins -of_objects [get_cells $::reset_register] -filter "direction == output"]
    report_checks -scenes [list $setup_scene $hold_scene] -from $start -to [all_registers -async_pins] -path_delay max \
        -fields {fanout} -digits 3 > $report_dir/reset_recovery.rpt
}

# Clock gates' enables
set enables [lmap gate [clock_gate_insts] {get_pins "[$gate getName]/GATE"}]
report_checks -scenes $setup_scene -to $enables -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -digits 3 > $report_dir/gate_enables.rpt
puts [format "check gate enables: worst setup slack %.3f ns over %d gates (%s)" \
    [worst_path_slack -scenes $setup_scene -to $enables -path_delay max] [llength $enables] $setup_scene]
