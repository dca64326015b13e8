# Chip final checks and views

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $build_dir/fill.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Check placement, supplies, antennas and routing once more
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
check_antennas -report_file $build_dir/reports/antenna.rpt
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set report [open $build_dir/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "final: $violations routing violations"

# Report the figures of the run
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getType]
}
puts [format "final: die %.2f x %.2f um, %.3f mm2" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}] \
    [expr {double([$die dx]) * [$die dy] / $micron / $micron / 1e6}]]
dict for {type count} $counts {
    puts "final: $count instances of type $type"
}

# Save before extraction, which drops the router's patches
save_stage final

# Parasitics of each corner for flat timing of the chip
if {[file exists $chip_dir/../lib/extract.tcl]} {
    source $chip_dir/../lib/extract.tcl
    write_corner_spefs $build_dir/final
    puts "final: parasitics written as $build_dir/final_*.spef"
} else {
    puts "final: no parasitics, flow/lib/extract.tcl is not there yet"
}
