# Chip global route

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $build_dir/antenna.odb
source $platform_dir/setRC.tcl

# Signals on Metal1 to Metal5, with room left on each layer for the detailed router
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

save_stage global_route
