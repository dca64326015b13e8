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
