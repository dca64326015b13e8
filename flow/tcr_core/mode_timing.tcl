# Core partition timing in every mode

set block_dir [file dirname [info script]]
source $block_dir/setup.tcl
source $block_dir/../lib/stage.tcl
source $block_dir/../lib/checks.tcl
source $block_dir/../lib/gating.tcl

# Take each corner's Liberty from the platform where it has the view, as sign-off does
# The kit's standard cells are a later revision than the platform's, with other tables and pin capacitances.
if {$signoff_timing} {
    set platform_lib_dir [file dirname $platform_lef_dir]/lib
    foreach corner $corners {
        set liberty($corner) [lmap file $liberty($corner) {
            set platform_file $platform_lib_dir/[file tail $file]
            expr {[file exists $platform_file] ? $platform_file : $file}
        }]
        puts "timing views $corner: [join $liberty($corner) {, }]"
    }
}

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

# Distance from each inferred gate to the centre of the registers that it clocks, through buffers
proc gated_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend registers {*}[gated_registers [$out getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers $inst
        }
    }
    return $registers
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set distances {}
foreach gate [clock_gate_insts] {
    if {![string match *clockgate* [$gate getName]]} continue
    set registers [gated_registers [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} continue
    set x 0.0
    set y 0.0
    foreach register $registers {
        lassign [$register getLocation] rx ry
        set x [expr {$x + $rx}]
        set y [expr {$y + $ry}]
    }
    lassign [$gate getLocation] gx gy
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    lappend distances [expr {(abs($gx - $x) + abs($gy - $y)) / $micron}]
}
set distances [lsort -real $distances]
puts [format "gate placement: %d inferred gates, distance to their registers' centre median %.1f um, 90%% within %.1f um, largest %.1f um" \
    [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances [expr {int(0.9 * [llength $distances])}]] [lindex $distances end]]

# Mean clock arrival of registers behind inferred gates, behind the RTL's gates and without a gate, and of the SRAMs
proc clock_source_kind {pin} {
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ungated
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            return [expr {[string match *clockgate* [$driver getName]] ? "inferred" : "instantiated"}]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return ungated
        }
        set net [[$driver findITerm A] getNet]
    }
}
foreach corner $corners {
    set scene [lindex $repair_modes 0]_$corner
    set totals [dict create]
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set kind [clock_source_kind $pin]
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} continue
        dict lappend totals $kind [expr {($early + $late) / 2.0}]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_cells} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins "[$inst getName]/A_CLK"]]
        if {[regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            dict lappend totals sram [expr {($early + $late) / 2.0}]
        }
    }
    foreach kind {ungated instantiated inferred sram} {
        if {![dict exists $totals $kind]} continue
        set values [dict get $totals $kind]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock arrival %s: %s %d pins, mean %.3f ns, %.3f to %.3f ns" $scene $kind [llength $values] \
            $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
check_constrained
