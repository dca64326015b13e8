# Core partition synthesis

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}
set_thread_count $threads
puts "synth: $top from [llength $sources] files on $threads threads"

# Slow corner, SRAMs last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads, clock gates, latches, tristates, scan and physical cells come only from the RTL or the layout
# A build that infers clock gates names its gate in SYNTH_CLOCK_GATE, which is then freed.
set barred {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set clock_gate ""
if {[info exists ::env(SYNTH_CLOCK_GATE)]} {
    set clock_gate $::env(SYNTH_CLOCK_GATE)
}
if {$clock_gate ne ""} {
    set barred [lsearch -all -inline -not -exact $barred $clock_gate]
}
set_dont_use -quiet $barred

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the unit tops apart so that their cells can be counted
set_keep_hierarchy {input_chain acq_engine track_engine frame_engine spi_slave reg_bank}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Take the frame logic's recovery from spi_cs_n out of synthesis's view
# With those paths in view, the layout estimate starts every rst_n path about 0.9 ns late, and the core_clk
# logic came out 0.9 ns slower (worst slack -1.94 against -1.03 ns). They have some 16 ns to spare, and the
# layout flow and sign-off time them.
set_false_path -from [get_clocks spi_cs_n] -to [get_clocks spi_sclk]

# Keep clock gates and clock muxes as instantiated, an always open gate included
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2}]

# Gate the clocks of register groups that share an enable, at least SYNTH_GATE_MIN_BITS registers a group
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -min_bits $::env(SYNTH_GATE_MIN_BITS)
    puts "synth: clock gates $clock_gate for groups of $::env(SYNTH_GATE_MIN_BITS) registers or more"
}

puts "synth: mapping"
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist -flat -paths $out/$top.v

# Hints on the gated registers for the equivalence proof
if {$clock_gate ne ""} {
    write_hints $out/hints
}

# Count cells by unit
set netlist [open $out/$top.v]
set units [dict create]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?([^\s(]+)} $line -> cell name]} {
        set unit [lindex [split $name .] 0]
        if {$unit eq $name} {
            set unit top
        }
        dict incr units $unit
    }
}
close $netlist
set report [open $out/units.txt w]
dict for {unit count} $units {
    puts $report [format "%-10s %7d" $unit $count]
}
close $report
puts "synth: wrote $out/$top.v"
