# Core partition global placement

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

open_stage pdn

# Place for timing and routability, and without timing where that step fails
# The placer's own buffering is undone, so that the stitched netlist is the synthesized one with scan alone.
set options [list -density $place_density -routability_driven -keep_resize_below_overflow 0]
if {$timing_driven} {
    lappend options -timing_driven
}
if {[catch {global_placement {*}$options} message]} {
    if {!$timing_driven} {
        error $message
    }
    puts "global placement: timing-driven run failed ($message), placing again without timing"
    global_placement {*}[lrange $options 0 end-1]
}

# Checks
check_constrained
check_macros
check_supplies placed

save_stage global_place
