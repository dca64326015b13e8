# Core partition placement reports

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl

# Time at the slow corner alone
set corners [list $report_corner]
open_stage detail_place
estimate_parasitics -placement
set report_dir $build_dir/reports
file mkdir $report_dir

# Setup with ideal clocks
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count $report_paths \
    -fields {slew cap fanout} -digits 3 > $report_dir/place_timing.rpt

# Worst paths, one line each
utl::redirectStringBegin
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 3
set lines [split [utl::redirectStringEnd] "\n"]
set file [open $report_dir/place_paths.rpt w]
puts $file [join [lrange $lines 0 [expr {$report_paths + 1}]] "\n"]
close $file

# Slew, load and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
if {[file size $report_dir/place_electrical.rpt]} {
    puts "electrical: limits broken, see $report_dir/place_electrical.rpt"
} else {
    puts "electrical: no slew, load or fanout limit broken"
}

# Utilization, and the cells that repair added or replaced
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_um2 0.0
set macro_um2 0.0
set repair_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master getType] eq "BLOCK"} {
        set macro_um2 [expr {$macro_um2 + $area}]
        continue
    }
    set cell_um2 [expr {$cell_um2 + $area}]
    if {[$inst getSourceType] eq "TIMING"} {
        set repair_um2 [expr {$repair_um2 + $area}]
    }
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set summary [list \
    [format "core area         %10.0f um2" $core_um2] \
    [format "macro area        %10.0f um2" $macro_um2] \
    [format "cell area         %10.0f um2" $cell_um2] \
    [format "added by repair   %10.0f um2" $repair_um2] \
    [format "utilization       %10.1f %%" [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]]]
set file [open $report_dir/place_utilization.rpt w]
puts $file [join $summary "\n"]
close $file
puts [join $summary "\n"]

# Take the kit's resistances for the supply wires
# The placement's wire values are fitted to signal timing, ten times the kit's on Metal1 and a tenth on the vias.
set channel [open $tech_lef]
set layer ""
while {[gets $channel line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s+WIDTH\s+([\d.]+)\s*;} $line -> width]} {
        set layer_width($layer) $width
    } elseif {[regexp {^\s+RESISTANCE\s+RPERSQ\s+([\d.]+)} $line -> ohms]} {
        set_layer_rc -layer $layer -resistance [expr {$ohms / $layer_width($layer) / 1000.0}]
    } elseif {[regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
close $channel

# Static drop, fed over the whole of each supply pin
# This is an estimate: the activity is assumed and the cells are not yet clocked by a tree.
set_power_activity -input -activity 0.15
report_power > $report_dir/place_power.rpt
foreach net [list $power_net $ground_net] {
    analyze_power_grid -net $net -source_type FULL -corner $report_corner
}
