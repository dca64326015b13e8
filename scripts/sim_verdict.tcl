#!/usr/bin/env tclsh
# Verdict of a simulation check run

set usage "usage: sim_verdict.tcl --check scan|four_state|latency --log FILE --status N \[--log FILE --status N\]\
    \[--chains FILE --positions FILE --flops FILE --order FILE \[--write-order FILE\]\] \[--expect-fail REGEX\]"

# Latency limits of the specification
set loop_limit 17
set strobe_register_cycles 4
set strobe_decision_limit 6

set users 8
set four_state_outputs {cmd_valid cmd_start cmd_end cmd_clk sync_strobe irq lock cmd_data cmd_user spi_miso}
set titles {scan scan-shift four_state four-state latency latency}
set bench_verdicts {scan "SCAN MEASURED" four_state "FOUR_STATE PASS" latency "LATENCY MEASURED"}

set check ""
set logs {}
set statuses {}
set chains ""
set positions ""
set flops ""
set order ""
set write_order ""
set expect_fail ""
for {set index 0} {$index < $argc} {incr index} {
    switch -- [lindex $argv $index] {
        --check { set check [lindex $argv [incr index]] }
        --log { lappend logs [lindex $argv [incr index]] }
        --status { lappend statuses [lindex $argv [incr index]] }
        --chains { set chains [lindex $argv [incr index]] }
        --positions { set positions [lindex $argv [incr index]] }
        --flops { set flops [lindex $argv [incr index]] }
        --order { set order [lindex $argv [incr index]] }
        --write-order { set write_order [lindex $argv [incr index]] }
        --expect-fail { set expect_fail [lindex $argv [incr index]] }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
set usable [expr {[dict exists $titles $check] && [llength $logs] > 0 && [llength $logs] == [llength $statuses]}]
foreach status $statuses {
    if {![string is integer -strict $status]} {
        set usable 0
    }
}
if {$check ne "latency" && [llength $logs] > 1} {
    set usable 0
}
if {!$usable} {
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

proc figure {values name prefix} {
    if {![dict exists $values $name]} {
        fault "${prefix}no FIGURE $name"
        return ""
    }
    return [dict get $values $name]
}

# Names of the chain list keep the database's escapes, and those of the netlist do not
proc plain {name} {
    return [string map {\\ {}} $name]
}

# Read the chain list into rows of chain, flops, lockups, cycles, first and last
proc chain_rows {chains} {
    if {$chains eq ""} {
        fault "no chain list given"
        return {}
    }
    set lines [read_lines $chains "chain list"]
    set rows {}
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} continue
        if {[catch {lassign $line chain flops lockups cycles first last}] || [llength $line] != 6
                || ![string is integer -strict $chain] || ![string is integer -strict $flops]
                || ![string is integer -strict $cycles]} {
            fault "unparsed line of $chains: $line"
            continue
        }
        lappend rows [list $chain $flops $lockups $cycles [plain $first] [plain $last]]
    }
    if {[llength $lines] && [llength $rows] == 0} {
        fault "$chains lists no chain"
    }
    return $rows
}

# Read the stitch's order list into a dict from chain to a dict from position to flop
proc chain_positions {positions} {
    if {$positions eq ""} {
        fault "no order list of the chains given"
        return {}
    }
    set lines [read_lines $positions "order list"]
    set listed {}
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} continue
        if {[catch {lassign $line chain position name}] || [llength $line] != 3
                || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
            fault "unparsed line of $positions: $line"
            continue
        }
        if {[dict exists $listed $chain $position]} {
            fault "$positions gives chain $chain position $position twice"
        }
        dict set listed $chain $position [plain $name]
    }
    if {[llength $lines] && ![dict size $listed]} {
        fault "$positions lists no flop"
    }
    return $listed
}

# Place every flop at its position in its chain, from the shift cycle whose bit it held
# Returns a dict from chain to the flops' names in shift order, and a dict from name to chain and position.
proc measured_order {flops order write_order} {
    set names [read_lines $flops "flop list"]
    set lines [read_lines $order "order file of the bench"]
    if {![llength $names] || ![llength $lines]} {
        return {{} {}}
    }
    set by_chain {}
    set seen {}
    set unread {}
    foreach line $lines {
        if {[regexp {^(\d+) (\d+) (\d+)$} $line -> index chain delay]} {
            dict lappend by_chain $chain [list $delay $index]
        } elseif {[regexp {^(\d+) unread (\S+)$} $line -> index samples]} {
            lappend unread "[plain [lindex $names $index]] ($samples)"
        } else {
            fault "unparsed line of $order: $line"
            continue
        }
        if {$index >= [llength $names] || [dict exists $seen $index]} {
            fault "flop $index of $order is not in $flops or is given twice"
        }
        dict set seen $index 1
    }
    if {[dict size $seen] != [llength $names]} {
        fault "$order places [dict size $seen] flops, $flops lists [llength $names]"
    }
    if {[llength $unread]} {
        fault "[llength $unread] flops did not hold the shifted sequence, first [lindex $unread 0]"
        foreach item [lrange $unread 0 9] {
            say "  unread: $item"
        }
    }

    # Sort each chain by the age of the bit its flops held
    set chain_order {}
    set where {}
    foreach chain [lsort -integer [dict keys $by_chain]] {
        set sorted [lsort -integer -index 0 [dict get $by_chain $chain]]
        set list {}
        set previous ""
        set position 0
        foreach item $sorted {
            lassign $item delay index
            set name [plain [lindex $names $index]]
            if {$previous ne "" && [lindex $previous 0] == $delay} {
                fault "chain $chain: [lindex $previous 1] and $name both hold the bit of shift cycle $delay"
            }
            lappend list $name
            dict set where $name [list $chain $position $delay]
            set previous [list $delay $name]
            incr position
        }
        dict set chain_order $chain $list
    }
    if {$write_order ne ""} {
        set channel [open $write_order w]
        puts $channel "chain position cycle flop"
        set rows {}
        dict for {name place} $where {
            lappend rows [list {*}$place $name]
        }
        foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
            puts $channel [join $row " "]
        }
        close $channel
    }
    return [list $chain_order $where]
}

# Compare a chain's measured ends with the chain list, naming swapped pairs together
proc check_ends {chain listed measured where} {
    set reported {}
    set result ok
    dict for {position name} $listed {
        set found [expr {$position < [llength $measured] ? [lindex $measured $position] : ""}]
        if {$found eq $name || [dict exists $reported $position]} continue
        set result FAIL
        if {![dict exists $where $name]} {
            fault "chain $chain: the chain list puts $name at position $position, and the shift did not find it"
            continue
        }
        lassign [dict get $where $name] other_chain other_position
        if {$other_chain == $chain && [dict exists $listed $other_position]
                && [dict get $listed $other_position] eq $found} {
            set pair [lsort -integer [list $position $other_position]]
            fault "chain $chain: positions [join $pair { and }] are swapped against the chain list ($name, $found)"
            dict set reported $other_position 1
        } else {
            fault "chain $chain: position $position holds $found, the chain list gives $name (found at chain $other_chain, position $other_position)"
        }
    }
    return $result
}

# Compare each chain of the chain list with its measured length, its bits and the order of its flops
proc check_scan {lines chains positions flops order write_order} {
    set rows [chain_rows $chains]
    set listed [chain_positions $positions]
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
    if {$flops eq "" || $order eq ""} {
        fault "no flop list or order file given"
        set placed {{} {}}
    } else {
        set placed [measured_order $flops $order $write_order]
    }
    lassign $placed chain_order where
    say [format "  %-6s %-7s %-8s %-7s %-9s %-11s %-7s %-6s %s" chain flops lockups cycles measured mismatches placed ends result]
    foreach row $rows {
        lassign $row chain flops lockups cycles first last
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
        set members {}
        if {[dict exists $chain_order $chain]} {
            set members [dict get $chain_order $chain]
        }
        if {[llength $members] != $flops} {
            set result FAIL
            fault "chain $chain: [llength $members] flops placed in the shift, the chain list gives $flops"
        }
        set wanted [dict create 0 $first [expr {$flops - 1}] $last]
        if {[dict exists $listed $chain]} {
            set places [dict get $listed $chain]
            if {[dict size $places] != $flops || [dict get $places 0] ne $first || [dict get $places [expr {$flops - 1}]] ne $last} {
                fault "chain $chain: the order list and the chain list disagree on its flops or ends"
            }
            set wanted [dict merge $places $wanted]
        } else {
            fault "chain $chain: not in the order list"
        }
        set ends [check_ends $chain $wanted $members $where]
        if {$ends ne "ok"} {
            set result FAIL
        }
        say [format "  %-6s %-7s %-8s %-7s %-9s %-11s %-7s %-6s %s" $chain $flops $lockups $cycles $length $mismatches \
            [llength $members] $ends $result]
        dict unset measured $chain
        dict unset chain_order $chain
    }
    foreach chain [dict keys $measured] {
        fault "chain $chain is measured but not in $chains"
    }
    foreach chain [dict keys $chain_order] {
        fault "flops placed in chain $chain, which is not in $chains"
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

    # spi_miso must be low in the reset and between frames
    foreach part {"of the reset" "outside frames"} {
        set found 0
        foreach line $lines {
            if {[regexp "^four-state: spi_miso not low in (\\d+) of (\\d+) core cycles $part\$" $line -> count total]} {
                set found 1
                say "  spi_miso: not low in $count of $total core cycles $part"
                if {$total == 0} {
                    fault "spi_miso is never checked $part"
                } elseif {$count != 0} {
                    fault "spi_miso is not low in $count of $total core cycles $part"
                }
            }
        }
        if {!$found} {
            fault "no result for spi_miso $part"
        }
    }
}

# Hold each run's figures to the limits, and print the runs side by side
proc check_latency {runs} {
    global users loop_limit strobe_register_cycles strobe_decision_limit
    set columns {}
    foreach {label lines} $runs {
        set prefix [expr {[llength $runs] > 2 ? "$label: " : ""}]
        set values [figures $lines]
        set decision_values {}
        for {set user 0} {$user < $users} {incr user} {
            set loop [figure $values loop_latency_cycles_user$user $prefix]
            set register [figure $values strobe_latency_cycles_user$user $prefix]
            set decision [figure $values strobe_decision_latency_cycles_user$user $prefix]
            dict set columns $user $label [list $loop $register $decision]
            if {$loop ne "" && $loop > $loop_limit} {
                fault "${prefix}user $user: loop update takes $loop core cycles, over $loop_limit"
            }
            if {$register ne "" && $register != $strobe_register_cycles} {
                fault "${prefix}user $user: strobe takes $register core cycles from the decision register, not $strobe_register_cycles"
            }
            if {$decision ne ""} {
                lappend decision_values $decision
                if {$decision > $strobe_decision_limit} {
                    fault "${prefix}user $user: strobe takes $decision core cycles from the decision, over $strobe_decision_limit"
                }
            }
        }
        if {[llength [lsort -unique $decision_values]] > 1} {
            fault "${prefix}strobe latency from the decision differs between users: [lsort -unique -integer $decision_values]"
        }
    }
    set labels [dict keys $runs]
    say "  core cycles of the loop update, and of the strobe from the decision register and from the decision"
    set header [format "  %-5s" user]
    foreach label $labels {
        append header [format " %-22s" $label]
    }
    say [string trimright $header]
    for {set user 0} {$user < $users} {incr user} {
        set line [format "  %-5s" $user]
        foreach label $labels {
            lassign [dict get $columns $user $label] loop register decision
            append line [format " %-22s" "$loop, $register, $decision"]
        }
        say [string trimright $line]
    }
}

# Read one run: its status, its log and the bench's last line
proc read_run {log status} {
    global bench_verdicts check
    if {$status == 124} {
        fault "$log: the simulator ran out of time"
    } elseif {$status != 0} {
        fault "$log: the simulator exited with $status"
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
            fault "$log: the bench ended with: $last"
        }
        set errors [lsearch -all -inline -regexp $lines {^ERROR|FAIL}]
        foreach line [lrange $errors 0 9] {
            say "  $line"
        }
        if {[llength $errors]} {
            fault "$log: [llength $errors] error lines in the log"
        }
    }
    return $lines
}

# Label a latency run by what the bench says it ran on, else by its log
proc run_label {lines log} {
    foreach line [lrange $lines 0 9] {
        if {[regexp {^latency: .* on the (\S+)$} $line -> label]} {
            return $label
        }
    }
    return $log
}

# The runs themselves
switch $check {
    scan {
        set lines [read_run [lindex $logs 0] [lindex $statuses 0]]
        if {[llength $lines]} {
            check_scan $lines $chains $positions $flops $order $write_order
        }
    }
    four_state {
        set lines [read_run [lindex $logs 0] [lindex $statuses 0]]
        if {[llength $lines]} {
            check_four_state $lines
        }
    }
    latency {
        set runs {}
        foreach log $logs status $statuses {
            set lines [read_run $log $status]
            if {[llength $lines]} {
                set label [run_label $lines $log]
                if {[dict exists $runs $label]} {
                    set label $log
                }
                dict set runs $label $lines
            }
        }
        if {[dict size $runs]} {
            check_latency $runs
        }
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
        puts "self-test: $title fails on [join $logs {, }] as it must"
        exit 0
    }
    puts "self-test: $title does not fail on [join $logs {, }] with '$expect_fail'"
    exit 1
}
if {[llength $faults]} {
    puts "$title: FAIL ([llength $faults] faults)"
    exit 1
}
puts "$title: PASS"
