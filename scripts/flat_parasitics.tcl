# Parasitic annotation check

# Fail on any driver without parasitics whose net has a load, and return how many drivers drive nothing.
# A driver with no load, such as a spare SRAM output or a clock leaf that repair emptied, has no wire to extract.
proc check_annotation {report_file} {
    sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set channel [open $report_file w]
    puts -nonewline $channel $text
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        utl::error FLW 90 "can't read the parasitic annotation report, see $report_file"
    }

    # Sort the listed drivers by whether their nets have loads
    set section ""
    set unloaded 0
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
            set section [expr {$part eq "" ? "none" : "partial"}]
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        if {$section eq "partial"} {
            lappend faults "$name (in part)"
            continue
        }
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        if {![llength $driver]} {
            utl::error FLW 91 "can't find the driver $name of the annotation report"
        }
        set net [get_nets -of_objects $driver]
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$loads > 0} {
            lappend faults $name
        } else {
            incr unloaded
        }
    }
    if {[llength $faults] + $unloaded != $unannotated + $partial} {
        utl::error FLW 92 "the annotation report lists [expr {[llength $faults] + $unloaded}] of [expr {$unannotated + $partial}] drivers, see $report_file"
    }
    if {[llength $faults]} {
        utl::error FLW 93 "[llength $faults] loaded drivers without parasitics, such as [lrange $faults 0 4], see $report_file"
    }
    return $unloaded
}
