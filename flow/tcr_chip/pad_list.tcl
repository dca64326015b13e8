# Chip pad list

# Edges in bond order, counter-clockwise from pin 1 at the north end of the west edge
set pad_edges {west south east north}
set pad_columns {edge position instance port cell bond}

# Read the pad list into one dictionary per pad, sorted by bond number
# The bond numbers and the positions along each edge state the same order, so they must agree.
proc read_pad_list {path} {
    global pad_edges pad_columns
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file

    # Check the header
    set header [split [string trim [lindex $lines 0]] ,]
    foreach column $pad_columns {
        if {$column ni $header} {
            error "pad list $path: no column $column"
        }
    }

    # Read the rows
    set pads {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split [string trim $line] ,]
        if {[llength $fields] != [llength $header]} {
            error "pad list $path, line $number: [llength $fields] fields, not [llength $header]"
        }
        set pad {}
        foreach column $header value $fields {
            dict set pad $column $value
        }
        if {[dict get $pad edge] ni $pad_edges} {
            error "pad list $path, line $number: edge [dict get $pad edge] is none of $pad_edges"
        }
        foreach column {position bond} {
            if {![string is integer -strict [dict get $pad $column]]} {
                error "pad list $path, line $number: $column [dict get $pad $column] is not a whole number"
            }
        }
        lappend pads $pad
    }

    # Count the pads of each edge, and check that each position is used once
    foreach edge $pad_edges {
        set positions {}
        foreach pad $pads {
            if {[dict get $pad edge] eq $edge} {
                lappend positions [dict get $pad position]
            }
        }
        set count($edge) [llength $positions]
        set positions [lsort -integer $positions]
        for {set index 0} {$index < $count($edge)} {incr index} {
            if {[lindex $positions $index] != $index} {
                error "pad list $path: the $edge edge has positions [join $positions { }], not 0 to [expr {$count($edge) - 1}]"
            }
        }
    }

    # Check each bond number against the count of pads ahead of it, counter-clockwise
    set first 1
    foreach edge $pad_edges {
        set start($edge) $first
        incr first $count($edge)
    }
    foreach pad $pads {
        set expected [expr {$start([dict get $pad edge]) + [dict get $pad position]}]
        if {[dict get $pad bond] != $expected} {
            error "pad list $path: [dict get $pad instance] has bond [dict get $pad bond], but its place on the [dict get $pad edge] edge gives $expected"
        }
    }
    return [lsort -integer -command {apply {{a b} {expr {[dict get $a bond] - [dict get $b bond]}}}} $pads]
}

# Check a pad list from the command line
if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    if {[catch {read_pad_list [lindex $argv 0]} result]} {
        puts "pad list: FAIL: $result"
        exit 1
    }
    puts "pad list: [llength $result] pads in bond order, [lindex $argv 0] passes"
}
