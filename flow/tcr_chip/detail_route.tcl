# Chip detailed route

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $build_dir/global_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]

detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Count what the router left
detailed_route -check_only -output_drc $build_dir/reports/route_check.rpt
set report [open $build_dir/reports/route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $violations violations left after detailed routing"

save_stage detail_route
