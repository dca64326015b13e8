# Scan chains by database edits

# Net on a pin, made if the pin has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# New cell placed beside another
proc add_cell_beside {master_name name beside} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lassign [$beside getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Replace every flop by its scan twin, with shift enable on and data held
# A flop that is a scan cell already keeps its master and gets the same wiring.
proc scan_swap {twins enable_port tie_cells} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set tie_masters [lmap tie $tie_cells {lindex [split $tie /] 0}]
    set swapped 0
    set loose {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] "$name.scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {$net eq "NULL"} continue
            if {$pin in {SCE SCD}} {
                lappend loose $net
                continue
            }
            [$twin findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $enable

        # Hold the flop's own value in shift until the chains are stitched
        [$twin findITerm SCD] connect [pin_net $twin Q]
        incr swapped
    }

    # Remove the tie cells that held the old scan pins
    foreach net [lsort -unique $loose] {
        set driver [net_driver $net]
        if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [[$driver getMaster] getName] in $tie_masters} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    puts "scan swap: $swapped flops replaced by their scan twins"
    return $swapped
}

# Clock branch of a clock pin: the root it is traced to, and its sense
proc clock_branch {iterm} {
    global clock_pass_cells branch_of_net
    set net [$iterm getNet]
    set start $net
    set inverted 0
    while {1} {
        if {$net eq "NULL"} {
            return {none 0}
        }
        if {[info exists branch_of_net($net)]} {
            lassign $branch_of_net($net) root sense
            set sense [expr {$sense ^ $inverted}]
            break
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            set sense $inverted
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {none 0}
        }
        set master [[$driver getMaster] getName]
        set passed 0
        foreach {pattern input inverts} $clock_pass_cells {
            if {[string match $pattern $master]} {
                set net [[$driver findITerm $input] getNet]
                set inverted [expr {$inverted ^ $inverts}]
                set passed 1
                break
            }
        }
        if {!$passed} {
            set root [$driver getName]
            set sense $inverted
            break
        }
    }
    set branch_of_net($start) [list $root $sense]
    return [list $root $sense]
}

# Instance that drives a net, or NULL
proc net_driver {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# Guarded synchronizer stages by instance path, from a file of wrapper module and instance path lines
proc guarded_stages {file} {
    global scan_synchronizers
    set by_name {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        dict set by_name [lindex [split $name \$] 0] $inst
    }
    set guarded {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line module path
        if {$module eq ""} continue
        set stages {}
        foreach stage [dict get $scan_synchronizers $module] {
            if {![dict exists $by_name $path.$stage]} {
                utl::error FLW 32 "$module $path has no flop $stage"
            }
            lappend stages [dict get $by_name $path.$stage]
        }
        lappend guarded $stages
    }
    close $channel
    return $guarded
}

# Flop that follows a group of guarded stages: the one that the last stage feeds, else the nearest of its branch
proc guard_follower {stages free} {
    global flop_branch
    set last [lindex $stages end]
    set branch $flop_branch($last)
    foreach iterm [[[$last findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $free $inst] && $flop_branch($inst) eq $branch} {
            return $inst
        }
    }
    lassign [$last getLocation] x0 y0
    set nearest "NULL"
    set best {}
    dict for {inst unused} $free {
        if {$flop_branch($inst) ne $branch} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq {} || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq "NULL"} {
        utl::error FLW 33 "no flop of the clock branch of [$last getName] can follow it"
    }
    return $nearest
}

# Nearest place after a main flop for a block of another branch: not after the last, a guarded stage or another block
proc free_slot {mains wanted taken guarded} {
    set last [expr {[llength $mains] - 2}]
    for {set step 0} {$step <= [llength $mains]} {incr step} {
        foreach slot [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            if {$slot < 0 || $slot > $last || [dict exists $taken $slot]} continue
            if {[dict exists $guarded [lindex $mains $slot]]} continue
            return $slot
        }
    }
    utl::error FLW 36 "no place between main-branch flops for a block of another clock branch"
}

# Order a group of flops up its east half and down its west half, in bands, to end near the scan pins
proc chain_order {flops band} {
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set step [dbu $band]
    set order {}
    foreach side {east west} part [list [lrange $points $half end] [lrange $points 0 [expr {$half - 1}]]] {
        set keyed {}
        foreach point $part {
            lassign $point inst x y
            set row [expr {$y / $step}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        if {$side eq "east"} {
            set keyed [lsort -integer -index 1 $keyed]
        } else {
            set keyed [lsort -integer -decreasing -index 1 $keyed]
        }
        foreach item $keyed {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

# Stitch the scan flops into chains from the scan inputs to the scan outputs
# Guarded synchronizer stages go right before a flop of their own branch, so none ends a chain or drives a lockup latch.
proc scan_stitch {in_ports out_ports band synchronizer_file} {
    global scan_twins scan_lockup scan_tie_high scan_out_buffer flop_branch tie_cells
    set block [ord::get_db_block]
    set scan_masters [dict values $scan_twins]
    set tie_masters [lmap tie $tie_cells {lindex [split $tie /] 0}]

    # Collect the flops and their clock branches
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
            set flop_branch($inst) [clock_branch [$inst findITerm CLK]]
        }
    }
    set branches {}
    foreach inst $flops {
        dict incr branches $flop_branch($inst)
    }
    dict for {branch count} $branches {
        puts "scan branch [lindex $branch 0] ([expr {[lindex $branch 1] ? {inverted} : {direct}}]): $count flops"
    }

    # Put each group of guarded stages in front of the flop that follows it
    set groups [guarded_stages $synchronizer_file]
    set free {}
    foreach inst $flops {
        dict set free $inst 1
    }
    set guarded {}
    foreach stages $groups {
        foreach inst $stages {
            if {![info exists flop_branch($inst)]} {
                utl::error FLW 34 "synchronizer stage [$inst getName] is no scan flop"
            }
            dict unset free $inst
            dict set guarded $inst 1
        }
    }
    set ahead {}
    foreach stages $groups {
        dict lappend ahead [guard_follower $stages $free] {*}$stages
    }
    puts "scan guard: [dict size $guarded] synchronizer stages in [llength $groups] synchronizers"

    # Cut the die into columns of equal flop count, one per chain, taking each follower with the stages ahead of it
    set chains [llength $out_ports]
    set by_x {}
    dict for {inst unused} $free {
        lappend by_x [list $inst [lindex [$inst getLocation] 0]]
    }
    set by_x [lmap item [lsort -integer -index 1 $by_x] {lindex $item 0}]
    set total [llength $flops]
    set position 0
    set deferred {}
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains)}]
        set group {}
        set count 0

        # Defer a follower whose stages would overfill the column to the next one
        set waiting $deferred
        set deferred {}
        while {$count < $size} {
            if {[llength $waiting]} {
                set inst [lindex $waiting 0]
                set waiting [lrange $waiting 1 end]
            } elseif {$position < [llength $by_x]} {
                set inst [lindex $by_x $position]
                incr position
            } else {
                utl::error FLW 35 "chain $chain can't be filled to $size flops"
            }
            set weight [expr {1 + ([dict exists $ahead $inst] ? [llength [dict get $ahead $inst]] : 0)}]
            if {$count + $weight > $size} {
                lappend deferred $inst
                continue
            }
            lappend group $inst
            incr count $weight
        }
        lappend deferred {*}$waiting
        set order {}
        foreach inst [chain_order $group $band] {
            if {[dict exists $ahead $inst]} {
                lappend order {*}[dict get $ahead $inst]
            }
            lappend order $inst
        }

        # Gather each smaller clock branch where the path first meets it, between two flops of the main branch
        # A scan path then crosses only between the main clock and one other, which the functional constraints bound.
        set members {}
        foreach inst $order {
            dict lappend members $flop_branch($inst) $inst
        }
        set main ""
        set most 0
        dict for {branch list} $members {
            if {[llength $list] > $most} {
                set main $branch
                set most [llength $list]
            }
        }
        set mains {}
        set blocks {}
        foreach inst $order {
            set branch $flop_branch($inst)
            if {$branch eq $main} {
                lappend mains $inst
            } elseif {[dict exists $members $branch]} {
                lappend blocks [expr {max([llength $mains] - 1, 0)}] [dict get $members $branch]
                dict unset members $branch
            }
        }
        set slots {}
        foreach {wanted others} $blocks {
            dict set slots [free_slot $mains $wanted $slots $guarded] $others
        }
        set order {}
        for {set index 0} {$index < [llength $mains]} {incr index} {
            lappend order [lindex $mains $index]
            if {[dict exists $slots $index]} {
                lappend order {*}[dict get $slots $index]
            }
        }

        # Stop on a guarded stage at the end or before another branch
        foreach inst $order follower [lrange $order 1 end] {
            if {![dict exists $guarded $inst]} continue
            if {$follower eq "" || $flop_branch($follower) ne $flop_branch($inst)} {
                utl::error FLW 30 "chain $chain puts synchronizer stage [$inst getName] at its end or before a lockup latch"
            }
        }

        # Join the flops, with a lockup latch where the clock branch changes
        set in_port [$block findBTerm [lindex $in_ports $chain]]
        set out_port [$block findBTerm [lindex $out_ports $chain]]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            utl::error FLW 31 "chain $chain has no port [lindex $in_ports $chain] or [lindex $out_ports $chain]"
        }
        set previous_net [$in_port getNet]
        set previous "NULL"
        set lockups 0
        set sense_changes 0
        foreach inst $order {
            if {$previous ne "NULL" && $flop_branch($previous) ne $flop_branch($inst)} {
                if {[lindex $flop_branch($previous) 1] != [lindex $flop_branch($inst) 1]} {
                    incr sense_changes
                }
                set latch [add_cell_beside [dict get $scan_lockup cell] "scan_lockup_${chain}_$lockups" $previous]
                set tie [add_cell_beside [dict get $scan_tie_high cell] "scan_lockup_${chain}_${lockups}_tie" $previous]
                [$latch findITerm [dict get $scan_lockup data]] connect $previous_net
                [$latch findITerm [dict get $scan_lockup gate]] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm [dict get $scan_lockup reset]] connect [pin_net $tie [dict get $scan_tie_high out]]
                set previous_net [pin_net $latch [dict get $scan_lockup out]]
                incr lockups
            }
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous_net
            set previous_net [pin_net $inst Q]
            set previous $inst
        }

        # Drive the scan output from the last flop through a buffer
        set out_net [$out_port getNet]
        set driver [net_driver $out_net]
        if {$driver ne "NULL"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                }
            }
            if {[[$driver getMaster] getName] in $tie_masters} {
                odb::dbInst_destroy $driver
            }
        }
        set buffer [add_cell_beside [dict get $scan_out_buffer cell] "scan_out_${chain}_buffer" $previous]
        [$buffer findITerm [dict get $scan_out_buffer in]] connect $previous_net
        [$buffer findITerm [dict get $scan_out_buffer out]] connect $out_net

        # Count the shift cycles
        # A latch between flops of opposite clock sense opens on the edge at which the next flop samples, so the
        # next flop takes the value of one cycle before: each such latch adds half a cycle.
        set cycles [expr {[llength $order] + $sense_changes / 2}]
        if {$sense_changes % 2} {
            utl::error FLW 37 "chain $chain changes clock sense an odd number of times"
        }
        lappend report [list $chain [llength $order] $lockups $cycles [[lindex $order 0] getName] [[lindex $order end] getName]]
        dict set ::scan_order $chain [lmap inst $order {$inst getName}]
        puts "scan chain $chain: [llength $order] flops, $lockups lockup latches, shifts in $cycles cycles, ends on [[lindex $order end] getName]"
    }
    return $report
}
