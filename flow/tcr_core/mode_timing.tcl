# Core partition timing in every mode

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/gating.tcl

# Read the final layout with each corner's views and parasitics
read_db $build_dir/final.odb
foreach corner $corners {
    foreach file $liberty($corner) {
        read_liberty $file
    }
    read_spef -name $corner $build_dir/views/${design}_$corner.spef
}
set_wire_model

# Time the sign-off modes at both corners
set ::clock_tree_built 1
read_mode_constraints $corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach mode $repair_modes {
    set scenes [lmap corner $corners {string cat ${mode}_ $corner}]
    report_checks -scenes $scenes -path_delay max -group_path_count $report_paths -digits 3 \
        > $build_dir/reports/final_setup_$mode.rpt
    report_checks -scenes $scenes -path_delay min -group_path_count $report_paths -digits 3 \
        > $build_dir/reports/final_hold_$mode.rpt
    foreach scene $scenes {
        puts [format "worst slack %s: setup %.3f, hold %.3f" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
report_gated_clocks $::timing_scenes
check_constrained
