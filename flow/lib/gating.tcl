# Clock gates and the reset tree

# Clock gate cells of the kit, which every gate here is
proc clock_gate_insts {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Net and driving instance of an instance pin's net, or empty names
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# Follow buffers back from a net to the cell that first drives it
proc first_driver {net} {
    set inst [net_driver $net]
    while {$inst ne "" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set inst [net_driver [[$inst findITerm A] getNet]]
    }
    return $inst
}

# Drive the test enable of every gate that synthesis tied low from a port
# Synthesis ties the test enable of the gates that it infers, so in scan shift their registers would keep
# their clocks off. The ties and buffers left without loads are removed.
proc connect_gate_test_enables {port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $port] getNet]
    set moved 0
    set orphans {}
    foreach gate [clock_gate_insts] {
        set pin [$gate findITerm SCE]
        set net [$pin getNet]
        if {$net eq $enable} continue
        set source [first_driver $net]
        if {$source eq "" || ![string match sg13g2_tie* [[$source getMaster] getName]]} continue
        $pin disconnect
        $pin connect $enable
        lappend orphans [net_driver $net]
        incr moved
    }

    # Remove ties and buffers that now drive nothing
    while {[llength $orphans]} {
        set next {}
        foreach inst [lsort -unique $orphans] {
            if {$inst eq ""} continue
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1 + [llength [[$iterm getNet] getBTerms]]}]
            }
            if {$loads} continue
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend next [net_driver [$input getNet]]
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                $iterm disconnect
                if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
        }
        set orphans $next
    }
    puts "clock gates: $moved test enables moved from their ties to $port"
}

# Net after a register's output that a reset tree spreads
# The net is the one with the most loads within four multiplexers, buffers or inverters of the register,
# which for the core reset is the net after the test mode's bypass multiplexer and its inverters.
proc reset_tree_root {from} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name eq $from || [string first "$from\$" $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 60 "reset tree: [llength $found] registers named $from"
    }
    set register [lindex $found 0]
    set ::reset_register [$register getName]
    set root ""
    set most 0
    set nets [list [[$register findITerm Q] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            set count [llength [$net getITerms]]
            if {$count > $most} {
                set most $count
                set root $net
            }
            foreach iterm [$net getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(mux2|buf|inv)_} $master]} continue
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $root
}

# Spread the net after a register's output through a tree of buffers, grouped by place
proc build_reset_tree {from buffers fanout} {
    set block [ord::get_db_block]
    set root [reset_tree_root $from]
    set name [$root getName]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    puts "reset tree: $name drives [llength $sinks] pins"

    # Buffer groups of sinks level by level until the root drives no more than the fanout
    # The leaves take the first buffer and the levels above the second. Later repairs may add buffers on the
    # tree's nets but leave its own buffers as built, so that it stays a tree.
    set level 0
    set created {}
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    while {[llength $sinks] > $fanout} {
        incr level
        set buffer [lindex $buffers [expr {$level == 1 ? 0 : 1}]]
        set groups [split_by_place $sinks $fanout]
        set next {}
        set index 0
        foreach group $groups {
            set x 0.0
            set y 0.0
            set pins {}
            foreach sink $group {
                lassign $sink sx sy inst pin
                set x [expr {$x + $sx}]
                set y [expr {$y + $sy}]
                lappend pins "[$inst getName]/$pin"
            }
            set x [expr {$x / [llength $group] / $micron}]
            set y [expr {$y / [llength $group] / $micron}]
            set cell [insert_buffer -buffer_cell $buffer -load_pins $pins -location [list $x $y] \
                -buffer_name reset_tree_${level}_$index -net_name reset_tree_${level}_$index]
            set inst [$block findInst [get_full_name $cell]]
            lappend created [get_full_name $cell]
            lappend next [list [expr {$x * $micron}] [expr {$y * $micron}] $inst A]
            incr index
        }
        puts "reset tree: level $level, [llength $groups] buffers"
        set sinks $next
    }
    set_dont_touch [get_cells $created]
    puts "reset tree: $level levels of [join $buffers { and }] below $name, [llength $created] buffers held"
}

# Split sinks into groups of at most size by halving along the longer side
proc split_by_place {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]

    # Keep the groups full: the first half takes a whole number of groups
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set half [expr {($groups / 2) * $size}]
    return [concat [split_by_place [lrange $sorted 0 $half-1] $size] \
        [split_by_place [lrange $sorted $half end] $size]]
}

# Input capacitance of a cell's pin in pF, from the first view read
proc pin_capacitance {cell pin} {
    global pin_capacitances
    if {![info exists pin_capacitances($cell/$pin)]} {
        set pin_capacitances($cell/$pin) [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]
    }
    return $pin_capacitances($cell/$pin)
}

# Load of a group of sinks driven from their centre in pF, its wire taken as the half-perimeter of the pins
# times the mean ratio of a Steiner tree to it for that many pins
proc group_load {group wire_cap} {
    set ratios {1.0 1.0 1.0 1.08 1.15 1.22 1.28 1.34 1.40 1.45}
    set pins [expr {[llength $group] + 1}]
    set ratio [lindex $ratios [expr {min($pins, [llength $ratios] - 1)}]]
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {$wire_cap * $span * $ratio}]
    foreach sink $group {
        set load [expr {$load + [lindex $sink 3]}]
    }
    return $load
}

# Mean place of a group of sinks
proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach sink $group {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Split sinks by place into groups of at most size, halving a group further while its load is over capacity
# A pair is never split, so that every level joins some of its sinks.
proc split_by_load {sinks size capacity wire_cap} {
    set groups {}
    foreach group [split_by_place $sinks $size] {
        if {[llength $group] > 2 && [group_load $group $wire_cap] > $capacity} {
            lappend groups {*}[split_by_load $group [expr {([llength $group] + 1) / 2}] $capacity $wire_cap]
        } else {
            lappend groups $group
        }
    }
    return $groups
}

# Smallest of the buffers, smallest first, whose input pin times gain covers a load
proc buffer_for_load {buffers gain load} {
    foreach cell $buffers {
        if {$gain * [pin_capacitance $cell A] >= $load} {
            return $cell
        }
    }
    return [lindex $buffers end]
}

# Drive some of a net's load pins through a tree sized to them, named after prefix, and return its buffers
# Every net of the tree drives at most fanout pins and a load, wire included, of at most gain times the input
# pin of its buffer. Groups are halved by place until their load fits the largest buffer, and each takes the
# smallest buffer that carries its load. The top of the tree is joined to the net by a chain of buffers that
# starts beside the net's driver, no link longer than the largest buffer carries.
proc grow_sized_tree {net pins buffers fanout gain prefix} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
    set largest [lindex $buffers end]
    set capacity [expr {$gain * [pin_capacitance $largest A]}]
    set sinks {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        lappend sinks [list [expr {double($x) / $micron}] [expr {double($y) / $micron}] "[$inst getName]/$pin" \
            [pin_capacitance [[$inst getMaster] getName] $pin]]
    }

    # Join groups level by level until one buffer is left, a lone pin with a buffer beside it
    set level 0
    set created {}
    if {[llength $sinks] == 1} {
        incr level
        lassign [lindex $sinks 0] x y pin cap
        set cell [buffer_for_load $buffers $gain $cap]
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
            -buffer_name ${prefix}_${level}_0 -net_name ${prefix}_${level}_0]]
        lappend created $buffer
        set sinks [list [list $x $y $buffer/A [pin_capacitance $cell A]]]
    }
    while {[llength $sinks] > 1} {
        incr level
        set next {}
        set index 0
        foreach group [split_by_load $sinks $fanout $capacity $wire_cap] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
                continue
            }
            lassign [group_centre $group] x y
            set cell [buffer_for_load $buffers $gain [group_load $group $wire_cap]]
            set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 2}] \
                -location [list $x $y] -buffer_name ${prefix}_${level}_$index -net_name ${prefix}_${level}_$index]]
            lappend created $buffer
            lappend next [list $x $y $buffer/A [pin_capacitance $cell A]]
            incr index
        }
        puts "[string map {_ { }} $prefix]: level $level, $index buffers"
        set sinks $next
    }

    # Chain the top to the driver
    lassign [lindex $sinks 0] x1 y1 pin cap
    set driver [net_driver $net]
    set box [$driver getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set reach [expr {($capacity - [pin_capacitance $largest A]) / $wire_cap}]
    set links [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $reach)))}]
    set top_x $x1
    set top_y $y1
    for {set link [expr {$links - 1}]} {$link >= 0} {incr link -1} {
        set x [expr {$x0 + ($top_x - $x0) * $link / $links}]
        set y [expr {$y0 + ($top_y - $y0) * $link / $links}]
        set load [expr {$cap + $wire_cap * (abs($x1 - $x) + abs($y1 - $y))}]
        set cell [buffer_for_load $buffers $gain $load]
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
            -buffer_name ${prefix}_top_$link -net_name ${prefix}_top_$link]]
        lappend created $buffer
        set x1 $x
        set y1 $y
        set pin $buffer/A
        set cap [pin_capacitance $cell A]
    }
    puts "[string map {_ { }} $prefix]: $level levels, and $links buffers from [[$driver getMaster] getName]\
        [$driver getName] to the top"
    return $created
}

# Spread the net after a register's output through a tree sized to its loads, and hold it out of repair
# No limit then asks for a repair, but repair would still buffer the reset's nets against crosstalk, so the
# tree's cells and nets are held.
proc build_sized_reset_tree {from buffers fanout gain} {
    set block [ord::get_db_block]
    set root [reset_tree_root $from]
    set name [$root getName]

    # Take in the buffers that synthesis put on the net, with their loads
    # Repair would otherwise grow their nets into chains below the tree.
    set absorbed 0
    while {1} {
        set buffer ""
        foreach iterm [$root getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* $master] || [$inst isDoNotTouch]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL" && ![llength [$out getBTerms]]} {
                set buffer $inst
                break
            }
        }
        if {$buffer eq ""} break
        foreach load [$out getITerms] {
            if {[$load getInst] ne $buffer} {
                $load disconnect
                $load connect $root
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr absorbed
    }
    set pins {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    puts "reset tree: $name drives [llength $pins] pins, with the loads of $absorbed buffers that it took in"
    set created [grow_sized_tree $root $pins $buffers $fanout $gain reset_tree]

    # Hold the buffers and every net of the tree
    set nets [list $name]
    set cells {}
    foreach buffer $created {
        set inst [$block findInst $buffer]
        lappend nets [[[$inst findITerm X] getNet] getName]
        dict incr cells [[$inst getMaster] getName]
    }
    set_dont_touch [get_cells $created]
    set_dont_touch [get_nets $nets]
    set counts [join [lmap {cell count} $cells {string cat $count " " $cell}] {, }]
    puts "reset tree: [llength $created] buffers ($counts) and [llength $nets] nets held"
}

# Nets of a sized reset tree: the register's net and those of the tree's buffers
proc reset_tree_nets {from} {
    set nets [list [[reset_tree_root $from] getName]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match reset_tree_* [$inst getName]]} {
            lappend nets [[[$inst findITerm X] getNet] getName]
        }
    }
    return $nets
}

# Fail on a net of the reset tree over the fanout or over a Liberty limit of slew or load
proc check_reset_tree {from fanout} {
    set pins [dict create]
    set worst_slew 0.0
    set widest 0
    set faults {}
    set nets [reset_tree_nets $from]
    foreach name $nets {
        set loads 0
        foreach pin [get_pins -of_objects [get_nets $name]] {
            dict set pins [get_full_name $pin] $name
            if {[get_property $pin direction] ne "input"} continue
            set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
            incr loads
        }
        set widest [expr {max($widest, $loads)}]
        if {$loads > $fanout} {
            lappend faults "$name drives $loads pins"
        }
    }

    # Read the violators of every limit and keep those on the tree
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [utl::redirectStringEnd]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
            if {[dict exists $pins $pin]} {
                lappend faults "[string trim $line] on [dict get $pins $pin]"
            }
        }
    }
    foreach fault [lrange $faults 0 9] {
        puts "reset tree fault: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 61 "reset tree: [llength $faults] limit(s) broken on its nets"
    }
    puts [format "check reset tree: %d nets within their limits, at most %d loads, worst slew %.3f ns" \
        [llength $nets] $widest $worst_slew]
}

# Worst recovery and removal paths from the reset register's output to any register's clear, in each scene
proc report_reset_recovery {from scenes} {
    reset_tree_root $from
    set start [get_pins -of_objects [get_cells $::reset_register] -filter "direction == output"]
    set clears [all_registers -async_pins]
    foreach scene $scenes {
        foreach {delay check} {max recovery min removal} {
            with_output_to_variable text [list report_checks -scenes $scene -from $start -to $clears -path_delay $delay \
                -group_path_count 1 -digits 3]
            if {![regexp {Endpoint: (\S+)} $text -> end] || ![regexp {([-\d.]+)\s+data arrival time} $text -> arrival] ||
                ![regexp {([-\d.]+)\s+slack} $text -> slack]} {
                utl::error FLW 62 "reset $check: no path from $from in $scene"
            }
            set buffers [regexp -all -line {\(sg13g2_buf_\d+\)} $text]
            puts "reset $check $scene: to $end, arrival $arrival ns, slack $slack ns, $buffers buffers after the register"
        }
    }
}

# Put a buffer behind every gate whose clock net drives sinks alone
# The tree builder leaves a gate of a few registers without a tree, and the gate's own drive then sets the
# slew at its registers.
proc buffer_gated_clocks {buffer} {
    set count 0
    foreach gate [clock_gate_insts] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set buffered 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
                set buffered 1
            }
        }
        if {$buffered} continue
        insert_buffer -buffer_cell $buffer -net [$net getName] \
            -buffer_name gated_clock_buffer_$count -net_name gated_clock_$count
        incr count
    }
    puts "clock gates: $count gated nets without a tree get a $buffer"
}

# Fanout, clock-pin slew at each corner and enable slack of the gates
proc report_gated_clocks {scenes} {
    set gates [clock_gate_insts]
    set widest 0
    set sinks {}
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    puts "gated clocks: [llength $gates] gates, at most $widest loads on a gate's own net"

    # Worst rising slew over every register clock pin behind a gate, at each corner
    set pins {}
    foreach pin [all_registers -clock_pins] {
        lappend pins [get_full_name $pin]
    }
    foreach scene $scenes {
        set worst 0.0
        set where ""
        foreach pin $pins {
            with_output_to_variable text [list report_slews -scenes $scene -digits 4 [get_pins $pin]]
            if {[regexp {\^ [\d.]+:([\d.]+)} $text -> slew] && $slew > $worst} {
                set worst $slew
                set where $pin
            }
        }
        puts [format "gated clocks: worst clock-pin slew %.0f ps in %s, at %s" [expr {$worst * 1000}] $scene $where]
    }

    # Enable timing of every gate
    set worst 1e9
    set where ""
    foreach gate $gates {
        set pin [get_pins "[$gate getName]/GATE"]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
            set where [$gate getName]
        }
    }
    puts [format "gated clocks: worst enable setup slack %.3f ns, at %s" $worst $where]
}
