# Clock tree helpers

# Rising-edge clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    set scene $corner
    if {[info exists ::main_scene_prefix]} {
        set scene $::main_scene_prefix$corner
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        utl::error FLW 30 "no rising clock arrival at $pin: $text"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean rising-edge arrival at the core clock's registers
proc register_clock_mean {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set total [expr {$total + [clock_arrival [get_full_name $pin] $corner]}]
        incr count
    }
    if {!$count} {
        utl::error FLW 31 "clock $clock reaches no register"
    }
    return [expr {$total / $count}]
}

# Driver of a net, as instance and its input pin, if it is a cell that passes the clock
proc clock_driver {net} {
    global clock_pass_cells
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        foreach {pattern input inverts} $clock_pass_cells {
            if {[string match $pattern $master] && ![string match *gcp* $pattern]} {
                return [list $inst [$inst findITerm $input] $inverts]
            }
        }
        return {}
    }
    return {}
}

# Put the core clock's root buffer at the centre of the core, so that the tree grows from there
proc place_clock_root {port buffer} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
    set y [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell $buffer -net [$net getName] -location [list $x $y] \
        -buffer_name ${port}_root -net_name ${port}_root
    puts [format "clock root: %s buffered at the core centre, %.0f, %.0f um" $port $x $y]
}

# Cells where the tree starts: the loads of each clock port's net
proc report_clock_roots {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach port {core_clk adc_clk spi_sclk} {
        set net [[$block findBTerm $port] getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lassign [$inst getLocation] x y
            puts [format "clock root: %s drives %s (%s) at %.0f, %.0f um, %.0f um from the core centre" $port \
                [$inst getName] [[$inst getMaster] getName] [expr {$x / $micron}] [expr {$y / $micron}] \
                [expr {hypot($x - $centre_x, $y - $centre_y) / $micron}]]
        }
    }
}

# Move each SRAM's clock pin up its tree, with a buffer of its own, until it arrives early by lead_ns
# The tree builder balances macro pins with the registers, so the lead is made after it. A net that already
# drives max_fanout loads is passed over, since the new buffer would be one load too many.
proc clock_macros_early {lead_ns buffer max_fanout} {
    global sram_cells report_corner
    set block [ord::get_db_block]
    set mean [register_clock_mean core_clk $report_corner]
    set target [expr {$mean - $lead_ns}]
    puts [format "macro clocks: registers' mean arrival %.3f ns, target for the SRAMs %.3f ns" $mean $target]
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_cells} continue
        set name [$inst getName]
        set pin [$inst findITerm A_CLK]
        set leaf [$pin getNet]

        # Climb past buffers and pairs of inverters while the buffered pin would still come late
        set chosen $leaf
        set net $leaf
        set parity 0
        while {1} {
            set driver [clock_driver $net]
            if {![llength $driver]} break
            lassign $driver cell input inverts
            set parity [expr {$parity ^ $inverts}]
            set net [$input getNet]
            if {$parity} continue
            if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
            set arrival [clock_arrival "[$cell getName]/[[$input getMTerm] getName]" $report_corner]
            set chosen $net
            if {$arrival < $target - 0.2} break
        }
        if {$chosen eq $leaf} {
            puts "macro clocks: $name stays on [$leaf getName], no earlier branch"
            continue
        }

        # Hang the pin on the earlier net through its own buffer beside the macro
        $pin disconnect
        $pin connect $chosen
        insert_buffer -buffer_cell $buffer -load_pins [list "$name/A_CLK"] \
            -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
        incr index
    }
    estimate_parasitics -placement
}

# First output pin of an instance
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Drive each SRAM clock pin from the net after the clock port's buffer, through a chain of its own
# A lead of a nanosecond takes the SRAM pins up to the top levels of the tree, whose nets lie far from most of
# them, and the long wires would slow every register below those nets. Each chain instead starts beside the
# port's buffer and is sized to its wire, which adds one small load there. The tree builder's leaf buffers
# that are left without loads are removed, and the chains are held, so that repair leaves them.
proc clock_macros_branch {port lead_ns buffers fanout gain} {
    global sram_cells report_corner
    set block [ord::get_db_block]

    # The net after the port's own buffer
    set root ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set root [[output_term [$iterm getInst]] getNet]
        }
    }
    if {$root eq ""} {
        utl::error FLW 33 "macro clocks: $port drives no buffer"
    }

    # Move the pins to that net
    set pins {}
    set left {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $sram_cells} continue
        set pin [$inst findITerm A_CLK]
        lappend left [$pin getNet]
        $pin disconnect
        $pin connect $root
        lappend pins $pin
    }
    set removed 0
    while {[llength $left]} {
        set next {}
        foreach net [lsort -unique $left] {
            if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
            set driver [net_driver $net]
            if {$driver in {"" NULL} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
            lappend next [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
        }
        set left $next
    }

    # Chain each pin to the net, joining two groups of pins while the net would pass its fanout
    # The pair joined is the one whose distance apart, plus the farther one's distance from the net's driver, is
    # least, so that the SRAMs farthest from the clock pin, whose chains are longest, keep chains of their own.
    set groups {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend groups [list $x $y [list $pin]]
    }
    lassign [[net_driver $root] getLocation] root_x root_y
    set free [expr {$fanout - ([llength [$root getITerms]] - 1 - [llength $pins])}]
    while {[llength $groups] > $free} {
        set best {}
        for {set first 0} {$first < [llength $groups]} {incr first} {
            for {set second [expr {$first + 1}]} {$second < [llength $groups]} {incr second} {
                lassign [lindex $groups $first] x0 y0
                lassign [lindex $groups $second] x1 y1
                set distance [expr {abs($x1 - $x0) + abs($y1 - $y0) +
                    max(abs($x0 - $root_x) + abs($y0 - $root_y), abs($x1 - $root_x) + abs($y1 - $root_y))}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $first $second]
                }
            }
        }
        lassign $best distance first second
        lassign [lindex $groups $first] x0 y0 members0
        lassign [lindex $groups $second] x1 y1 members1
        set count0 [llength $members0]
        set count1 [llength $members1]
        set joined [list [expr {($x0 * $count0 + $x1 * $count1) / ($count0 + $count1)}] \
            [expr {($y0 * $count0 + $y1 * $count1) / ($count0 + $count1)}] [concat $members0 $members1]]
        set groups [lreplace [lreplace $groups $second $second] $first $first $joined]
    }
    set created {}
    set index 0
    foreach group $groups {
        lappend created {*}[grow_sized_tree $root [lindex $group 2] $buffers $fanout $gain sram_clock_$index]
        incr index
    }
    set nets {}
    foreach buffer $created {
        lappend nets [[[[$block findInst $buffer] findITerm X] getNet] getName]
    }
    set_dont_touch [get_cells $created]
    set_dont_touch [get_nets $nets]
    puts "macro clocks: [llength $pins] SRAM clocks on chains of [llength $created] buffers from [$root getName],\
        $removed leaf buffers of the tree removed"
    estimate_parasitics -placement

    # Hold the result to the lead
    set mean [register_clock_mean $port $report_corner]
    set short {}
    foreach pin $pins {
        set name "[[$pin getInst] getName]/A_CLK"
        if {$mean - [clock_arrival $name $report_corner] < $lead_ns} {
            lappend short [[$pin getInst] getName]
        }
    }
    puts [format "macro clocks: %d of %d SRAM clocks lead the registers' mean of %.3f ns by %.2f ns or more%s" \
        [expr {[llength $pins] - [llength $short]}] [llength $pins] $mean $lead_ns \
        [expr {[llength $short] ? ", short: [join $short {, }]" : ""}]]
}

# Hang a register's clock on a net higher up its own branch, with a buffer of its own, so that it arrives about
# lead_ns sooner
# An inverter that gives the register its clock edge moves with it, with the other registers that it clocks.
# The climb passes buffers only, and a net that already drives max_fanout loads is passed over.
proc clock_register_early {pattern lead_ns buffer max_fanout} {
    global report_corner
    set block [ord::get_db_block]
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        utl::error FLW 34 "early clock: [llength $cells] registers match $pattern"
    }
    set register [$block findInst [get_full_name [lindex $cells 0]]]
    set pin [$register findITerm CLK]
    set driver [clock_driver [$pin getNet]]
    if {[llength $driver] && [lindex $driver 2]} {
        set pin [lindex $driver 1]
    }
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set before [clock_arrival $name $report_corner]
    set target [expr {$before - $lead_ns}]

    # Climb past buffers while the new place would still come late
    set leaf [$pin getNet]
    set chosen $leaf
    set net $leaf
    while {1} {
        set driver [clock_driver $net]
        if {![llength $driver]} break
        lassign $driver cell input inverts
        if {$inverts} break
        set net [$input getNet]
        if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
        set chosen $net
        if {[clock_arrival "[$cell getName]/[[$input getMTerm] getName]" $report_corner] <= $target} break
    }
    if {$chosen eq $leaf} {
        puts "early clock: $name stays on [$leaf getName], no earlier net"
        return
    }
    $pin disconnect
    $pin connect $chosen
    insert_buffer -buffer_cell $buffer -load_pins [list $name] -buffer_name early_clock_buffer -net_name early_clock
    estimate_parasitics -placement
    puts [format "early clock: %s of %s moved to %s, its arrival from %.3f to %.3f ns" $name [$register getName] \
        [$chosen getName] $before [clock_arrival $name $report_corner]]
}

# Arrival of each SRAM clock against the registers' mean
proc report_macro_clocks {} {
    global sram_cells report_corner
    set mean [register_clock_mean core_clk $report_corner]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_cells} continue
        set arrival [clock_arrival "[$inst getName]/A_CLK" $report_corner]
        puts [format "macro clock: %s arrives %.3f ns, %.3f ns before the registers' mean" \
            [$inst getName] $arrival [expr {$mean - $arrival}]]
    }
}

# Hang a register's clock on whichever net of its own branch gives it the earliest arrival, with a buffer of its own
# Each net that the climb passes is tried with the buffer in place and then taken back, because a net high in the
# tree can lie far from the register, and the wire to it can cost more than the levels that it skips.
proc clock_register_earliest {pattern buffer max_fanout} {
    global report_corner
    set block [ord::get_db_block]
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} {
        utl::error FLW 35 "early clock: [llength $cells] registers match $pattern"
    }
    set register [$block findInst [get_full_name [lindex $cells 0]]]
    set pin [$register findITerm CLK]
    set driver [clock_driver [$pin getNet]]
    if {[llength $driver] && [lindex $driver 2]} {
        set pin [lindex $driver 1]
    }
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set leaf [$pin getNet]
    set before [clock_arrival $name $report_corner]

    # Try each net up the branch, past buffers only
    set best $leaf
    set best_arrival $before
    set net $leaf
    while {1} {
        set driver [clock_driver $net]
        if {![llength $driver]} break
        lassign $driver cell input inverts
        if {$inverts} break
        set net [$input getNet]
        if {[llength [$net getITerms]] - 1 >= $max_fanout} continue
        $pin disconnect
        $pin connect $net
        insert_buffer -buffer_cell $buffer -load_pins [list $name] -buffer_name early_clock_trial -net_name early_clock_trial
        estimate_parasitics -placement
        set arrival [clock_arrival $name $report_corner]
        puts [format "early clock: %s on %s would arrive at %.3f ns" $name [$net getName] $arrival]
        if {$arrival < $best_arrival} {
            set best $net
            set best_arrival $arrival
        }

        # Take the trial back
        set trial_net [$pin getNet]
        set trial_buffer [lindex [clock_driver $trial_net] 0]
        $pin disconnect
        odb::dbInst_destroy $trial_buffer
        odb::dbNet_destroy $trial_net
        $pin connect $leaf
    }
    estimate_parasitics -placement
    if {$best eq $leaf} {
        puts [format "early clock: %s stays on %s at %.3f ns, no net gives an earlier arrival" $name [$leaf getName] $before]
        return
    }
    $pin disconnect
    $pin connect $best
    insert_buffer -buffer_cell $buffer -load_pins [list $name] -buffer_name early_clock_buffer -net_name early_clock
    estimate_parasitics -placement
    puts [format "early clock: %s of %s moved to %s, its arrival from %.3f to %.3f ns" $name [$register getName] \
        [$best getName] $before [clock_arrival $name $report_corner]]
}
