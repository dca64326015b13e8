# Flat chip timing

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set clocks $::env(FLAT_CLOCKS)
set parasitics $::env(FLAT_PARASITICS)
set script_dir [file dirname [info script]]
source $script_dir/../flow/tcr_core/setup.tcl
source $script_dir/../flow/lib/checks.tcl
source $script_dir/metrics_clocks.tcl
source $script_dir/flat_parasitics.tcl
set_thread_count $::env(THREADS)
puts "flat timing: $mode at $corner, clocks $clocks, parasitics $parasitics"

# Check the inputs before anything is read
set inputs [list $::env(CHIP_NETLIST) $::env(CORE_NETLIST) $::env(FLAT_SDC)]
if {$parasitics eq "extracted"} {
    lappend inputs $::env(CHIP_SPEF) $::env(CORE_SPEF)
} elseif {$parasitics ne "none"} {
    utl::error FLW 61 "FLAT_PARASITICS is $parasitics, not extracted or none"
}
foreach file $inputs {
    if {![file readable $file]} {
        utl::error FLW 62 "missing input $file"
    }
}
file delete -force $out_dir
file mkdir $out_dir/ports

# Views of this corner alone
# The SRAMs have no fast view at -40 C, so their -55 C view stands in at the fast corner.
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}
if {![dict exists $views $corner]} {
    utl::error FLW 63 "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view io_view

# Read the kit and both levels' netlists
read_lef $tech_lef
read_lef $cell_lef
read_lef $platform_lef_dir/sg13g2_io.lef
read_lef $platform_lef_dir/bondpad_70x70.lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
read_liberty $kit_dir/sg13g2_io/lib/$io_view.lib
foreach cell $sram_cells {
    read_liberty $kit_dir/sg13g2_sram/lib/$cell$sram_view.lib
}
read_verilog $::env(CHIP_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design -hier tcr_chip
puts "flat timing: linked [llength [get_cells -hierarchical *]] cells"

# Constraints of the mode, with the clock trees as built
read_constraints $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# Cut paths into the bond pads, which have no timing view and would end paths beside the chip's ports
set bond_pads [get_cells -quiet -filter "ref_name == bondpad_70x70" *]
if {[llength $bond_pads]} {
    set_false_path -to [get_pins -of_objects $bond_pads]
}

# Parasitics of both levels, every loaded driver annotated
if {$parasitics eq "extracted"} {
    read_spef $::env(CHIP_SPEF)
    read_spef -path u_core $::env(CORE_SPEF)
    set unloaded [check_annotation $out_dir/annotation.rpt]
    puts "flat timing: every loaded driver annotated, $unloaded drive nothing"
}

# Fail on endpoints that nothing times
check_constrained

# Read a one-line report of the timer
proc report_value {command pattern} {
    sta::with_output_to_variable text { {*}$command }
    if {![regexp -line $pattern [string trim $text] -> value]} {
        utl::error FLW 66 "can't read '$text' from $command"
    }
    return $value
}

# Clock of one side of a path end, or none
proc end_clock {end side} {
    set clock [$end $side]
    return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

# Count failing endpoints by the kind of check, and by check and clock pair with the worst slack into pairs
proc failing_endpoints {delay pairs_name} {
    upvar $pairs_name pairs
    set counts {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set role [$end check_role]
        dict incr counts $role
        set key [list $role [end_clock $end source_clk] [end_clock $end target_clk]]
        set slack [expr {[$end slack] * 1e9}]
        if {[dict exists $pairs $key]} {
            lassign [dict get $pairs $key] count worst
            dict set pairs $key [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set pairs $key [list 1 $slack]
        }
    }
    return $counts
}

# Worst slack of the asynchronous checks, or none
proc async_worst {delay} {
    set ends [find_timing_paths -path_group **async_default** -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    return [format %.3f [expr {[[lindex $ends 0] slack] * 1e9}]]
}

# Totals
set summary [dict create mode $mode corner $corner clocks $clocks parasitics $parasitics \
    chip_netlist $::env(CHIP_NETLIST) core_netlist $::env(CORE_NETLIST) sdc $::env(FLAT_SDC)]
if {$parasitics eq "extracted"} {
    dict set summary chip_spef $::env(CHIP_SPEF)
    dict set summary core_spef $::env(CORE_SPEF)
}
dict set summary setup_wns [report_value {report_worst_slack -max -digits 3} {^worst slack max (\S+)$}]
dict set summary setup_tns [report_value {report_tns -max -digits 3} {^tns max (\S+)$}]
dict set summary hold_wns [report_value {report_worst_slack -min -digits 3} {^worst slack min (\S+)$}]
dict set summary hold_tns [report_value {report_tns -min -digits 3} {^tns min (\S+)$}]
dict set summary recovery_wns [async_worst max]
dict set summary removal_wns [async_worst min]
set pairs {}
set late [failing_endpoints max pairs]
set early [failing_endpoints min pairs]
set channel [open $out_dir/failing_pairs.tsv w]
puts $channel [join {check from to endpoints worst} "\t"]
dict for {key value} $pairs {
    lassign $value count worst
    puts $channel [join [concat $key $count [format %.3f $worst]] "\t"]
}
close $channel
dict set summary setup_failing [tcl::mathop::+ 0 {*}[dict values $late]]
dict set summary hold_failing [tcl::mathop::+ 0 {*}[dict values $early]]
dict set summary late_roles [join [dict keys $late] ,]
dict set summary early_roles [join [dict keys $early] ,]
dict set summary recovery_failing [expr {[dict exists $late recovery] ? [dict get $late recovery] : 0}]
dict set summary removal_failing [expr {[dict exists $early removal] ? [dict get $early removal] : 0}]
foreach key {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing recovery_wns removal_wns} {
    puts "flat timing: $key [dict get $summary $key]"
}

# Worst paths and every failing endpoint
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out_dir/hold.rpt
report_checks -path_group **async_default** -path_delay min_max -group_path_count 10 \
    -format full_clock_expanded -digits 3 > $out_dir/async.rpt
report_checks -path_delay min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 3 > $out_dir/failing.rpt

# Each signal pad's worst paths, for the pad table
set reported 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set file $out_dir/ports/[string map {[ _ ] {}} $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
        report_checks $side $port -path_delay $delay -format full_clock_expanded -fields {cap} -digits 3 \
            > $file.$delay.rpt
    }
    incr reported
}
puts "flat timing: paths of $reported pads written"

# Clock latencies from the pads, with derates off
set_timing_derate -early 1.0
set_timing_derate -late 1.0
write_clock_latencies $out_dir/clocks.tsv $sram_cells u_core core_clk
puts "flat timing: clock latencies written"

# Write the summary last, so that its presence marks a finished session
set channel [open $out_dir/summary.tsv w]
dict for {key value} $summary {
    puts $channel "$key\t$value"
}
close $channel
puts "flat timing: done $mode $corner"
