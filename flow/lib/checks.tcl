# Flow checks

# Read an SDC and fail on any name or list that matches nothing
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        utl::error FLW 20 "$sdc: $message"
    }
    set misses [regexp -all -line {not found|does nothing|matches nothing} $log]
    if {$misses} {
        utl::error FLW 21 "$sdc: $misses constraint(s) match nothing"
    }
    puts "check constraints: every name in $sdc matches"
}

# Read the functional constraints, then the layout's own margins where the block has them
proc read_flow_constraints {} {
    global flow_sdc repair_modes
    if {[info exists ::clock_tree_built] && [info exists repair_modes] && [llength $repair_modes] > 1} {
        read_mode_constraints
        return
    }
    read_constraints $::env(FUNC_SDC)
    if {[info exists flow_sdc]} {
        read_constraints $flow_sdc
    }
}

# Time every mode of repair_modes at every corner, each a scene with its clocks propagated
# A scene takes the corner's SPEF when read_spef -name has loaded one under the corner's name.
# With signoff_timing set, every scene is a mode of its own and reads its file once its corner is loaded, as
# sign-off reads one corner a session. The budgets' at_mean_arrival ranks registers over every scene that the
# timer holds, so each file is read with its own scene alone in view, and each corner gets its own reference pins.
proc read_mode_constraints {{spef_names {}}} {
    global repair_modes corners liberty
    set files [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
    set ::timing_scenes [concat {*}[lmap mode $repair_modes {lmap corner $corners {string cat ${mode}_ $corner}}]]
    set ::main_scene_prefix [lindex $repair_modes 0]_
    if {[info exists ::signoff_timing] && $::signoff_timing} {
        foreach mode $repair_modes {
            set file [dict get $files $mode]
            foreach corner $corners {
                set scene ${mode}_$corner
                set options [list -mode $scene -liberty $liberty($corner)]
                if {$corner in $spef_names} {
                    lappend options -spef $corner
                }
                set_mode $scene
                define_scene $scene {*}$options

                # Estimate the wires where no SPEF is named, so that the clock tree has its load before the budgets
                if {$corner ni $spef_names} {
                    estimate_parasitics -placement
                }

                # Show the timer's scene list as this scene alone while its file is read
                rename ::sta::scenes ::sta::every_scene
                proc ::sta::scenes {} [string map [list SCENE $scene] {
                    lmap each [::sta::every_scene] {if {[$each name] ne "SCENE"} continue; set each}
                }]
                utl::redirectStringBegin
                set failed [catch {read_sdc -mode $scene $file} message]
                set log [utl::redirectStringEnd]
                rename ::sta::scenes {}
                rename ::sta::every_scene ::sta::scenes
                puts -nonewline $log
                if {$failed} {
                    utl::error FLW 22 "$file: $message"
                }
                if {[regexp -all -line {not found|does nothing|matches nothing} $log]} {
                    utl::error FLW 23 "$file: a constraint matches nothing"
                }
                puts "check constraints: every name in $file matches, scene $scene"
                set_propagated_clock [all_clocks]
            }
        }
        set_mode [lindex $::timing_scenes 0]
        puts "timing scenes: [join $::timing_scenes {, }], each a mode of its own"
        return
    }
    foreach mode $repair_modes {
        utl::redirectStringBegin
        set failed [catch {read_sdc -mode $mode [dict get $files $mode]} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {$failed} {
            utl::error FLW 22 "[dict get $files $mode]: $message"
        }
        if {[regexp -all -line {not found|does nothing|matches nothing} $log]} {
            utl::error FLW 23 "[dict get $files $mode]: a constraint matches nothing"
        }
        puts "check constraints: every name in [dict get $files $mode] matches, mode $mode"
    }
    foreach mode $repair_modes {
        foreach corner $corners {
            set options [list -mode $mode -liberty $liberty($corner)]
            if {$corner in $spef_names} {
                lappend options -spef $corner
            }
            define_scene ${mode}_$corner {*}$options
        }
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $repair_modes 0]
    puts "timing scenes: [join $repair_modes { and }] at [join $corners { and }]"
}

# Fail on any endpoint that no constraint times, and on any register without a clock
# A generated clock's own source port is no endpoint, because sign-off takes it as the clock's source.
proc check_constrained {} {
    utl::redirectStringBegin
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock]
    set log [utl::redirectStringEnd]
    puts -nonewline $log

    # Collect the source pins of generated clocks
    set sources {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                lappend sources [get_full_name $source]
            }
        }
    }

    # Read the names listed under each warning
    set faults {}
    set skipped 0
    set listing 0
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what]} {
            set listing 1
            continue
        }
        if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
            if {[regexp {unconstrained endpoint} $what] && $name in $sources} {
                puts "check endpoints: $name is the source of a generated clock"
                incr skipped
                continue
            }
            lappend faults "$what: $name"
        } else {
            set listing 0
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "constraint fault: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 22 "[llength $faults] unconstrained endpoint(s) or unclocked register pin(s)"
    }
    if {!$clean && !$skipped} {
        utl::error FLW 25 "check_setup found faults that this check can't read"
    }
    puts "check endpoints: all constrained and clocked"
}

# Fail on a macro that is loose, off grid, outside the core or on another
proc check_macros {} {
    global macro_halo track_pitch
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set step_x [dbu [lindex $track_pitch 0]]
    set step_y [dbu [lindex $track_pitch 1]]
    set halo_x [dbu [lindex $macro_halo 0]]
    set halo_y [dbu [lindex $macro_halo 1]]
    set faults {}
    set macros {}

    # Each macro on its own
    dict for {wrapper orient} [macro_orientations] {
        set inst [find_macro $wrapper]
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [$inst getLocation] lx ly
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {[$inst getOrient] ne $orient} {
            lappend faults "$name is [$inst getOrient], planned $orient"
        }
        if {$lx % $grid || $ly % $grid || $lx % $step_x || $ly % $step_y} {
            lappend faults "$name at ($lx $ly) is off the track grid"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        set halo [$inst getHalo]
        if {$halo eq "NULL" || [$halo xMin] < $halo_x || [$halo yMin] < $halo_y ||
            [$halo xMax] < $halo_x || [$halo yMax] < $halo_y} {
            lappend faults "$name has no keep-out of [join $macro_halo { x }] um"
        }
        lappend macros $inst
    }

    # Pairs, with the keep-out of the first
    foreach first $macros {
        set box [$first getBBox]
        set x0 [expr {[$box xMin] - $halo_x}]
        set y0 [expr {[$box yMin] - $halo_y}]
        set x1 [expr {[$box xMax] + $halo_x}]
        set y1 [expr {[$box yMax] + $halo_y}]
        foreach second $macros {
            if {$second eq $first} continue
            set other [$second getBBox]
            if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
                lappend faults "[$first getName] and its keep-out overlap [$second getName]"
            }
        }
    }

    foreach fault $faults {
        puts "macro fault: $fault"
    }
    if {[llength $faults]} {
        utl::error FLW 23 "[llength $faults] macro fault(s)"
    }
    puts "check macros: [llength $macros] placed, fixed, on grid and apart"
}

# Fail on a supply pin off its net, or on a grid with loose parts
# The grid is judged alone before placement, and with the cells once they are legal.
proc check_supplies {stage} {
    global power_net ground_net
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$loose < 10} {
                    puts "supply fault: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr loose
            }
        }
    }
    if {$loose} {
        utl::error FLW 24 "$loose supply pin(s) off their net"
    }
    foreach net [list $power_net $ground_net] {
        switch $stage {
            floorplan {
                check_power_grid -net $net -floorplanning
            }
            legal {
                check_power_grid -net $net
            }
        }
    }
    puts "check supplies: every supply pin on its net[expr {$stage ne {placed} ? {, grid joined} : {}}]"
}
