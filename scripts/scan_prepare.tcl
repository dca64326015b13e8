#!/usr/bin/env tclsh
# Flop probes of a netlist run

set usage "usage: scan_prepare.tcl --netlist FILE \[--chains FILE\] --out DIR"

set netlist ""
set chains ""
set out ""
for {set index 0} {$index < $argc} {incr index} {
    switch -- [lindex $argv $index] {
        --netlist { set netlist [lindex $argv [incr index]] }
        --chains { set chains [lindex $argv [incr index]] }
        --out { set out [lindex $argv [incr index]] }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
if {$netlist eq "" || $out eq ""} {
    puts stderr $usage
    exit 2
}

proc give_up {message} {
    puts "scan-prepare: FAIL, $message"
    exit 1
}

foreach file [list $netlist {*}$chains] {
    if {![file readable $file]} {
        give_up "can't read $file (make layout-global writes the stitched netlist and its chain list)"
    }
}

# Find the longest chain
set depth 0
if {$chains ne ""} {
    set rows 0
    set channel [open $chains]
    gets $channel header
    if {$header ne "chain flops lockups cycles first last"} {
        give_up "$chains has an unknown header: $header"
    }
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {[catch {lassign $line chain flops lockups cycles}] || ![string is integer -strict $chain]
                || ![string is integer -strict $cycles]} {
            give_up "can't read the line of $chains: $line"
        }
        set depth [expr {max($depth, $cycles)}]
        incr rows
    }
    close $channel
    if {$rows == 0} {
        give_up "$chains lists no chain"
    }
}

# Collect the scan flops, in the order of the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
set flops {}
foreach {match name} [regexp -all -inline -line {^\s*sg13g2_sdf\w+\s+\\?(\S+)\s*\(} $text] {
    lappend flops $name
}
if {[llength $flops] == 0} {
    give_up "$netlist has no scan flop"
}

# Find the CONTROL.ADC_RESET flop, whose name keeps the register's RTL path
set names [lsearch -all -inline -glob $flops {u_regs.adc_reset$*}]
if {[llength $names] != 1} {
    give_up "$netlist has [llength $names] flops named u_regs.adc_reset, not one"
}
set adc_reset [lindex $names 0]
if {$chains ne ""} {
    puts "scan-prepare: [llength $flops] scan flops, $rows chains of up to $depth shift cycles, ADC_RESET flop $adc_reset"
} else {
    puts "scan-prepare: [llength $flops] scan flops"
}

# Write the probe, the flop list and the run's arguments
# The probe names the chip instance dut from the bench that instantiates it, and reads every flop's Q pin.
file mkdir $out
file delete -force [file join $out order.txt]
set channel [open [file join $out scan_probe.sv] w]
puts $channel "// Written by scripts/scan_prepare.tcl from $netlist"
puts $channel "module scan_probe;"
puts $channel "  wire adc_reset = dut.u_core.\\$adc_reset .Q;"
puts $channel "  wire \[[expr {[llength $flops] - 1}]:0\] state;"
set index 0
foreach name $flops {
    puts $channel "  assign state\[$index\] = dut.u_core.\\$name .Q;"
    incr index
}
puts $channel "endmodule"
close $channel

set channel [open [file join $out flops.txt] w]
puts $channel [join $flops \n]
close $channel

set channel [open [file join $out args.txt] w]
puts $channel "+flops=[llength $flops] +order=[file join $out order.txt]"
if {$chains ne ""} {
    puts $channel "+depth=$depth"
}
close $channel
