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

# Spread the net after a register's output through a tree of buffers, grouped by place
# The net is the one with the most loads within four multiplexers, buffers or inverters of the register,
# which for the core reset is the net after the test mode's bypass multiplexer and its inverters.
proc build_reset_tree {from buffers fanout} {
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
