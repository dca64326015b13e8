# Core partition fill and final database

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/extract.tcl

open_stage detail_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Fill the rows
# Decap cells are left out, because they break Metal1 spacing beside routed wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies legal

# Fill the metal layers to the kit's density
# Metal1 is left out, because its fill must keep 1 um from transistors that the database does not hold, and the
# top metals, because the chip's straps cross the partition on them.
density_fill -rules $block_dir/fill.json

# Save before extraction, which drops the router's patches
save_stage final

# Time the extracted layout at each corner
# With several modes the layout is timed in a session of its own, which loads each corner's SPEF by name.
write_corner_spefs $build_dir/views/$design
if {[llength $repair_modes] == 1} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/views/${design}_$corner.spef
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_checks -path_delay max -group_path_count $report_paths -digits 3 > $build_dir/reports/final_setup.rpt
    report_checks -path_delay min -group_path_count $report_paths -digits 3 > $build_dir/reports/final_hold.rpt
}
