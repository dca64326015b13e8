#!/usr/bin/env tclsh
# Scan shift run inputs

set usage "usage: scan_prepare.tcl --netlist FILE --chains FILE --out DIR"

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
if {$netlist eq "" || $chains eq "" || $out eq ""} {
    puts stderr $usage
    exit 2
}

proc give_up {message} {
    puts "scan-shift: FAIL, $message"
    exit 1
}

foreach file [list $netlist $chains] {
    if {![file readable $file]} {
        give_up "can't read $file (make layout-global writes the stitched netlist and its chain list)"
    }
}

# Find the longest chain
set depth 0
set rows 0
set channel [open $chains]
gets $channel header
if {$header ne "chain flops lockups cycles first last"} {
    give_up "$chains has an unknown header: $header"
}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[catch {lassign $line chain flops lockups cycles} ] || ![string is integer -strict $chain] || ![string is integer -strict $cycles]} {
        give_up "can't read the line of $chains: $line"
    }
    set depth [expr {max($depth, $cycles)}]
    incr rows
}
close $channel
if {$rows == 0} {
    give_up "$chains lists no chain"
}

# Find the CONTROL.ADC_RESET flop, whose name keeps the register's RTL path
set channel [open $netlist]
set text [read $channel]
close $channel
set names [lsort -unique [regexp -all -inline {\\u_regs\.adc_reset\$\S+} $text]]
if {[llength $names] != 1} {
    give_up "$netlist has [llength $names] flops named u_regs.adc_reset, not one"
}
set flop [lindex $names 0]
puts "scan-shift: $rows chains of up to $depth shift cycles, ADC_RESET flop $flop"

# Write the probe and the run's arguments
file mkdir $out
set channel [open [file join $out scan_probe.sv] w]
puts $channel "// Written by scripts/scan_prepare.tcl from $netlist"
puts $channel "module scan_probe;"
puts $channel "  wire adc_reset = scan_shift_tb.dut.u_core.$flop .Q;"
puts $channel "endmodule"
close $channel
set channel [open [file join $out args.txt] w]
puts $channel "+depth=$depth"
close $channel
