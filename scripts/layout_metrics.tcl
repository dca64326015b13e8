# Layout metrics of one level

set level $::env(METRICS_LEVEL)
set corner $::env(METRICS_CORNER)
set out_dir $::env(METRICS_OUT)
set parasitics $::env(METRICS_PARASITICS)
set script_dir [file dirname [info script]]
source $script_dir/../flow/tcr_core/setup.tcl
source $script_dir/metrics_clocks.tcl
source $script_dir/flat_parasitics.tcl
set_thread_count $::env(THREADS)
puts "layout metrics: $level $corner, parasitics $parasitics"

set inputs [list $::env(METRICS_DB)]
if {$level eq "core"} {
    lappend inputs $::env(METRICS_SDC)
    if {$parasitics eq "extracted"} {
        lappend inputs $::env(METRICS_SPEF)
    }
}
foreach file $inputs {
    if {![file readable $file]} {
        utl::error FLW 71 "missing input $file"
    }
}
file delete -force $out_dir
file mkdir $out_dir

read_db $::env(METRICS_DB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the placed area by kind, with fillers and the pad ring aside
set area [dict create cell 0.0 macro 0.0 filler 0.0 pad 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set um2 [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {$type eq "BLOCK"} {
        set kind macro
    } elseif {$type eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
        set kind filler
    } elseif {[string match CORE* $type]} {
        set kind cell
    } else {
        set kind pad
    }
    dict set area $kind [expr {[dict get $area $kind] + $um2}]
}
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_um2 <= 0} {
    utl::error FLW 72 "the database has no core area"
}
set channel [open $out_dir/utilization.tsv w]
puts $channel "core_um2\t[format %.0f $core_um2]"
dict for {kind value} $area {
    puts $channel "${kind}_um2\t[format %.0f $value]"
}
set utilization [expr {100.0 * ([dict get $area cell] + [dict get $area macro]) / $core_um2}]
puts $channel "utilization_pct\t[format %.1f $utilization]"
close $channel
puts "layout metrics: utilization [format %.1f $utilization] % of [format %.0f $core_um2] um2"

# Time the partition's clock trees at this corner, the only one loaded
if {$level eq "core"} {
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
        typ  {sg13g2_stdcell_typ_1p20V_25C _typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
    }
    lassign [dict get $views $corner] cell_view sram_view
    read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_view.lib
    foreach cell $sram_cells {
        read_liberty $kit_dir/sg13g2_sram/lib/$cell$sram_view.lib
    }
    # The routed tree is built, so the port budgets take their reference pins
    set ::clock_tree_built 1
    read_sdc $::env(METRICS_SDC)
    set_propagated_clock [all_clocks]
    if {$parasitics eq "extracted"} {
        read_spef $::env(METRICS_SPEF)
        set unloaded [check_annotation $out_dir/annotation.rpt]
        puts "layout metrics: every loaded driver annotated, $unloaded drive nothing"
    } elseif {$parasitics ne "none"} {
        utl::error FLW 75 "METRICS_PARASITICS is $parasitics, not extracted or none"
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    write_clock_latencies $out_dir/clocks.tsv $sram_cells "" core_clk
    puts "layout metrics: clock latencies written"
}
puts "layout metrics: done $level $corner"
