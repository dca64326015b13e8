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

# A flop that must not end a chain: a synchronizer's first stage
proc first_stage {inst branch} {
    global scan_no_chain_end flop_branch
    foreach pattern $scan_no_chain_end {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set source [net_driver [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [info exists flop_branch($source)]} {
        return [expr {$flop_branch($source) ne $branch}]
    }
    return 0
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
proc scan_stitch {in_ports out_ports band} {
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

    # Cut the die into columns of equal flop count, one per chain
    set chains [llength $out_ports]
    set by_x {}
    foreach inst $flops {
        lappend by_x [list $inst [lindex [$inst getLocation] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set total [llength $by_x]
    set start 0
    set report {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains)}]
        set group {}
        foreach item [lrange $by_x $start [expr {$start + $size - 1}]] {
            lappend group [lindex $item 0]
        }
        incr start $size
        set order [chain_order $group $band]

        # Gather each smaller clock branch where the path first meets it, so it needs two latches at most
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
        set gathered {}
        foreach inst $order {
            set branch $flop_branch($inst)
            if {$branch eq $main} {
                lappend gathered $inst
            } elseif {[dict exists $members $branch]} {
                lappend gathered {*}[dict get $members $branch]
                dict unset members $branch
            }
        }
        set order $gathered

        # Keep a synchronizer's first stage off the chain's end
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {![first_stage $inst $flop_branch($inst)]} break
        }
        if {$index < 0} {
            utl::error FLW 30 "chain $chain has only synchronizer first stages"
        }
        set order [linsert [lreplace $order $index $index] end [lindex $order $index]]

        # Join the flops, with a lockup latch where the clock branch changes
        set in_port [$block findBTerm [lindex $in_ports $chain]]
        set out_port [$block findBTerm [lindex $out_ports $chain]]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            utl::error FLW 31 "chain $chain has no port [lindex $in_ports $chain] or [lindex $out_ports $chain]"
        }
        set previous_net [$in_port getNet]
        set previous "NULL"
        set lockups 0
        foreach inst $order {
            if {$previous ne "NULL" && $flop_branch($previous) ne $flop_branch($inst)} {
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

        lappend report [list $chain [llength $order] $lockups [[lindex $order 0] getName] [[lindex $order end] getName]]
        puts "scan chain $chain: [llength $order] flops, $lockups lockup latches, ends on [[lindex $order end] getName]"
    }
    return $report
}
