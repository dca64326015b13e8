# SRAM read registers and paths

# SRAM instances of the block
proc sram_insts {} {
    global sram_cells
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_cells} {
            lappend insts $inst
        }
    }
    return $insts
}

# Registers whose D pin an SRAM's A_DOUT drives, as lists of SRAM, output pin and register
proc sram_read_registers {} {
    set found {}
    foreach sram [sram_insts] {
        foreach iterm [$sram getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
                    lappend found [list $sram $iterm $inst]
                }
            }
        }
    }
    return $found
}

# Rows by height, each with its orientation, and the row height
proc row_levels {} {
    set levels {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict set levels [$box yMin] [$row getOrient]
        set height [$box dy]
    }
    return [list $levels $height]
}

# Place each SRAM read register on one of the two rows next to the macro's keep-out, at its A_DOUT pin
# A register is wider than the pitch of the output pins, so neighbouring bits take the two rows in turn.
# The legalizer then settles them and the cells they land on.
proc place_read_registers {reads} {
    global macro_halo
    set block [ord::get_db_block]
    set halo_y [dbu [lindex $macro_halo 1]]
    lassign [row_levels] levels row_height
    set heights [lsort -integer [dict keys $levels]]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set by_sram {}
    foreach read $reads {
        lassign $read sram iterm register
        lassign [$iterm getAvgXY] found x y
        dict lappend by_sram $sram [list $x $y $register]
    }
    set moved 0
    dict for {sram pins} $by_sram {
        set box [$sram getBBox]
        set below [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]

        # The two rows beyond the keep-out on the pin edge
        set rows {}
        if {$below} {
            foreach y [lreverse $heights] {
                if {$y + $row_height <= [$box yMin] - $halo_y} {
                    lappend rows $y
                }
            }
        } else {
            foreach y $heights {
                if {$y >= [$box yMax] + $halo_y} {
                    lappend rows $y
                }
            }
        }
        if {[llength $rows] < 2} {
            utl::error FLW 80 "no two rows beside [$sram getName] for its read registers"
        }
        set index 0
        foreach pin [lsort -integer -index 0 $pins] {
            lassign $pin x y register
            set row [lindex $rows [expr {$index % 2}]]
            set width [[$register getMaster] getWidth]
            set left [expr {(($x - $width / 2) / $site_width) * $site_width}]
            $register setOrient [dict get $levels $row]
            $register setLocation $left $row
            $register setPlacementStatus PLACED
            incr index
            incr moved
        }
    }
    puts "read registers: $moved registers of [dict size $by_sram] SRAMs put at their output pins"
}

# Hold the read registers in place, or free them again, around steps that shorten wires
proc hold_read_registers {reads status} {
    foreach read $reads {
        [lindex $read 2] setPlacementStatus $status
    }
}

# Longest wire from an SRAM output to its register, by the pins' places
proc report_read_wires {reads} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set longest 0
    set where ""
    set total 0
    foreach read $reads {
        lassign $read sram iterm register
        lassign [$iterm getAvgXY] found x0 y0
        lassign [[$register findITerm D] getAvgXY] found x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set total [expr {$total + $length}]
        if {$length > $longest} {
            set longest $length
            set where "[$sram getName]/[[$iterm getMTerm] getName]"
        }
    }
    set count [expr {max([llength $reads], 1)}]
    puts [format "read registers: %d, pin to pin %.1f um on average, longest %.1f um from %s" [llength $reads] \
        [expr {$total / $count / $micron}] [expr {$longest / $micron}] $where]
}

# Worst slack over the paths that a report of the given options finds, failing where it finds none
proc worst_path_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        utl::error FLW 81 "no timed path for [string range $args 0 80]"
    }
    return $worst
}

# Pins of an SRAM by name patterns
proc sram_pins {sram patterns} {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet "[$sram getName]/$pattern"]
    }
    return $pins
}

# Clock arrival, read paths and input paths of each SRAM, setup in one scene and hold in another
proc report_sram_paths {setup_scene hold_scene} {
    global report_corner
    set mean [register_clock_mean core_clk $report_corner]
    set reads [sram_read_registers]
    foreach sram [sram_insts] {
        set name [$sram getName]
        set arrival [clock_arrival "$name/A_CLK" $report_corner]

        # Mean clock arrival of this SRAM's own read registers
        set own {}
        foreach read $reads {
            if {[lindex $read 0] eq $sram} {
                lappend own [clock_arrival "[[lindex $read 2] getName]/CLK" $report_corner]
            }
        }
        set tail "no read register"
        if {[llength $own]} {
            set tail [format "%d read registers at %.3f ns" [llength $own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]
        }
        puts [format "sram %s: clock %.3f ns, %.3f ns before the registers' mean of %.3f ns, %s" \
            $name $arrival [expr {$mean - $arrival}] $mean $tail]

        # Reads, enables and the other inputs
        set read [worst_path_slack -scenes $setup_scene -from [get_pins $name/A_CLK] -path_delay max]
        set enables [worst_path_slack -scenes $setup_scene -to [sram_pins $sram {A_MEN A_WEN A_REN}] -path_delay max]
        set inputs [worst_path_slack -scenes $setup_scene -to [sram_pins $sram {A_ADDR* A_DIN* A_BM*}] -path_delay max]
        set all [sram_pins $sram {A_MEN A_WEN A_REN A_ADDR* A_DIN* A_BM*}]
        set hold [worst_path_slack -scenes $hold_scene -to $all -path_delay min]
        puts [format "sram %s: worst slack of reads %.3f, enables %.3f, other inputs %.3f ns in %s, input hold %.3f ns in %s" \
            $name $read $enables $inputs $setup_scene $hold $hold_scene]
    }
}
