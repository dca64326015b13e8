#!/usr/bin/env tclsh
# Verdict of a simulation check run

set usage "usage: sim_verdict.tcl --check scan|four_state|latency --log FILE --status N \[--chains FILE\] \[--expect-fail REGEX\]"

# Latency limits of the specification
set loop_limit 17
set strobe_register_cycles 4
set strobe_decision_limit 6

set users 8
set four_state_outputs {cmd_valid cmd_start cmd_end cmd_clk sync_strobe irq lock spi_miso_oe cmd_data cmd_user spi_miso}
set titles {scan scan-shift four_state four-state latency latency}
set bench_verdicts {scan "SCAN MEASURED" four_state "FOUR_STATE PASS" latency "LATENCY MEASURED"}

set check ""
set log ""
set status ""
set chains ""
set expect_fail ""
for {set index 0} {$index < $argc} {incr index} {
    switch -- [lindex $argv $index] {
        --check { set check [lindex $argv [incr index]] }
        --log { set log [lindex $argv [incr index]] }
        --status { set status [lindex $argv [incr index]] }
        --chains { set chains [lindex $argv [incr index]] }
        --expect-fail { set expect_fail [lindex $argv [incr index]] }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
if {![dict exists $titles $check] || $log eq "" || ![string is integer -strict $status]} {
    puts stderr $usage
    exit 2
}
set title [dict get $titles $check]
set faults {}
set report {}

proc fault {message} {
    global faults
    lappend faults $message
}

proc say {message} {
    global report
    lappend report $message
}

# Read a whole file, or return {} and note the fault
proc read_lines {file what} {
    if {![file readable $file]} {
        fault "no $what ($file)"
        return {}
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
        fault "empty $what ($file)"
        return {}
    }
    return $lines
}

# Collect the FIGURE lines, and count a line that does not parse as a fault
proc figures {lines} {
    set values {}
    foreach line $lines {
        if {![string match "FIGURE *" $line]} continue
        if {[regexp {^FIGURE (\S+) (-?\d+)$} $line -> name value]} {
            dict set values $name $value
        } else {
            fault "unparsed line: $line"
        }
    }
    return $values
}

proc figure {values name} {
    if {![dict exists $values $name]} {
        fault "no FIGURE $name"
        return ""
    }
    return [dict get $values $name]
}

# Compare each chain of the chain list with its measured length
proc check_scan {lines chains} {
    set rows [read_lines $chains "chain list"]
    set measured {}
    foreach line $lines {
        if {![string match "chain *" $line]} continue
        if {[regexp {^chain (\d+): length (\d+), mismatches (\d+) } $line -> chain length mismatches]} {
            dict set measured $chain [list $length $mismatches]
        } elseif {[regexp {^chain (\d+): length none, mismatches (\d+) } $line -> chain mismatches]} {
            dict set measured $chain [list none $mismatches]
        } else {
            fault "unparsed line: $line"
        }
    }
    say [format "  %-6s %-7s %-8s %-7s %-9s %-11s %s" chain flops lockups cycles measured mismatches result]
    foreach row [lrange $rows 1 end] {
        if {[catch {lassign $row chain flops lockups cycles}] || ![string is integer -strict $cycles]} {
            fault "unparsed line of $chains: $row"
            continue
        }
        if {![dict exists $measured $chain]} {
            fault "chain $chain: no measurement in the log"
            continue
        }
        lassign [dict get $measured $chain] length mismatches
        set result ok
        if {$length eq "none"} {
            set result FAIL
            fault "chain $chain: no shift length passes its bits intact"
        } elseif {$length ne $cycles} {
            set result FAIL
            fault "chain $chain: shifts through $length cycles, the chain list gives $cycles"
        }
        if {$mismatches ne "0"} {
            set result FAIL
            fault "chain $chain: $mismatches bits changed in shift"
        }
        say [format "  %-6s %-7s %-8s %-7s %-9s %-11s %s" $chain $flops $lockups $cycles $length $mismatches $result]
        dict unset measured $chain
    }
    foreach chain [dict keys $measured] {
        fault "chain $chain is measured but not in $chains"
    }
}

proc check_four_state {lines} {
    global four_state_outputs
    foreach name $four_state_outputs {
        set found 0
        foreach line $lines {
            if {[regexp "^four-state: $name unknown in (\\d+) core cycles after release\$" $line -> count]} {
                set found 1
                say "  $name: unknown in $count core cycles after release"
                if {$count != 0} {
                    fault "$name is unknown in $count core cycles after release"
                }
            }
        }
        if {!$found} {
            fault "no result for $name"
        }
    }
}

proc check_latency {lines} {
    global users loop_limit strobe_register_cycles strobe_decision_limit
    set values [figures $lines]
    set decision_values {}
    for {set user 0} {$user < $users} {incr user} {
        set loop [figure $values loop_latency_cycles_user$user]
        set register [figure $values strobe_latency_cycles_user$user]
        set decision [figure $values strobe_decision_latency_cycles_user$user]
        say "  user $user: loop update $loop, strobe $register from the decision register, $decision from the decision"
        if {$loop ne "" && $loop > $loop_limit} {
            fault "user $user: loop update takes $loop core cycles, over $loop_limit"
        }
        if {$register ne "" && $register != $strobe_register_cycles} {
            fault "user $user: strobe takes $register core cycles from the decision register, not $strobe_register_cycles"
        }
        if {$decision ne ""} {
            lappend decision_values $decision
            if {$decision > $strobe_decision_limit} {
                fault "user $user: strobe takes $decision core cycles from the decision, over $strobe_decision_limit"
            }
        }
    }
    if {[llength [lsort -unique $decision_values]] > 1} {
        fault "strobe latency from the decision differs between users: [lsort -unique -integer $decision_values]"
    }
}

# The run itself
if {$status == 124} {
    fault "the simulator ran out of time"
} elseif {$status != 0} {
    fault "the simulator exited with $status"
    if {[file readable $log.err]} {
        set channel [open $log.err]
        foreach line [lrange [split [read $channel] \n] end-10 end] {
            say "  $line"
        }
        close $channel
    }
}
set lines [read_lines $log "log"]
if {[llength $lines]} {
    set last [lindex $lines end]
    if {$last ne [dict get $bench_verdicts $check]} {
        fault "the bench ended with: $last"
    }
    set errors [lsearch -all -inline -regexp $lines {^ERROR|FAIL}]
    foreach line [lrange $errors 0 9] {
        say "  $line"
    }
    if {[llength $errors]} {
        fault "[llength $errors] error lines in the log"
    }
    switch $check {
        scan { check_scan $lines $chains }
        four_state { check_four_state $lines }
        latency { check_latency $lines }
    }
}

# Verdict, or the self-test's view of it
foreach line $report {
    puts $line
}
foreach message $faults {
    puts "  fault: $message"
}
if {$expect_fail ne ""} {
    if {[llength $faults] && [regexp -- $expect_fail [join $faults \n]]} {
        puts "self-test: $title fails on $log as it must"
        exit 0
    }
    puts "self-test: $title does not fail on $log with '$expect_fail'"
    exit 1
}
if {[llength $faults]} {
    puts "$title: FAIL ([llength $faults] faults)"
    exit 1
}
puts "$title: PASS"
