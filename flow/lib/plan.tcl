# Floorplan geometry

# Stretches of the core's edges between the macros' keep-outs, from macro boxes in um by wrapper
proc edge_stretches {boxes core} {
    global macro_strips macro_halo
    lassign $core x0 y0 x1 y1
    lassign $macro_halo halo_x halo_y
    set strip_boxes {}
    foreach {strip macros} $macro_strips {
        foreach {wrapper orient} $macros {
            dict lappend strip_boxes $strip [dict get $boxes $wrapper]
        }
    }
    set stretches {}

    # Gaps of the north strip, from the west
    set left $x0
    set index 0
    foreach box [lsort -real -index 0 [dict get $strip_boxes north]] {
        dict set stretches gap$index [list [expr {$left + ($index ? $halo_x : 0)}] [expr {[lindex $box 0] - $halo_x}]]
        set left [lindex $box 2]
        incr index
    }
    dict set stretches gap$index [list [expr {$left + $halo_x}] $x1]

    # West end of the south strip
    set first [lindex [lsort -real -index 0 [dict get $strip_boxes south]] 0]
    dict set stretches west [list $x0 [expr {[lindex $first 0] - $halo_x}]]

    # Bands on the west and east edges
    set south_top [tcl::mathfunc::max {*}[lmap box [dict get $strip_boxes south] {lindex $box 3}]]
    set middle_bottom [tcl::mathfunc::min {*}[lmap box [dict get $strip_boxes middle] {lindex $box 1}]]
    set loop_top [lindex [dict get $strip_boxes loop] 0 3]
    dict set stretches framing [list [expr {$south_top + $halo_y}] $loop_top]
    dict set stretches tracking [list [expr {$loop_top + $halo_y}] [expr {$middle_bottom - $halo_y}]]
    return $stretches
}
