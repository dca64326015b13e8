#!/usr/bin/env tclsh
# Floorplan and scan target check

set usage "usage: check_floorplan.tcl --settings FILE ... --def FILE \[--synchronizers FILE\] \[--only CHECKS\] | --self-test"
set all_checks {layers utilization keepouts pins macros chains}
set orient_names {R0 N R90 W R180 S R270 E MX FS MY FN MXR90 FW MYR90 FE}
set signal_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set faults 0
source [file join [file dirname [info script]] .. flow lib plan.tcl]

proc fault {check message} {
    global faults
    puts "  FAIL $check: $message"
    incr faults
}

# Read macro and site sizes from LEF files
proc read_lef_sizes {files} {
    set sizes {}
    foreach file $files {
        set channel [open $file]
        set name ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} continue
            if {$name ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
                dict set sizes $name [list $width $height]
                set name ""
            }
        }
        close $channel
    }
    return $sizes
}

# Read the parts of a DEF file that the checks use
proc read_def {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set def [dict create units 1000 die {} rows {} components {} pins {} nets {}]
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    if {[info exists units]} {
        dict set def units $units
    }
    if {[regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
        dict set def die [list $x0 $y0 $x1 $y1]
    }
    foreach {all name x y orient count rows step_x} [regexp -all -inline \
            {ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)} $text] {
        dict lappend def rows [list $x $y [expr {$count * $step_x}]]
    }
    foreach section {COMPONENTS PINS NETS} {
        set start [string first "\n$section " $text]
        set end [string first "\nEND $section" $text]
        if {$start < 0 || $end < 0} continue
        set body [string range $text $start $end]
        set body [string range $body [expr {[string first ";" $body] + 1}] end]
        foreach statement [split $body ";"] {
            set statement [string trim $statement]
            if {![string match "- *" $statement]} continue
            switch $section {
                COMPONENTS {
                    set fields [regexp -inline {^-\s+(\S+)\s+(\S+)} $statement]
                    set name [lindex $fields 1]
                    set item [dict create master [lindex $fields 2] status UNPLACED timing 0 halo {}]
                    if {[regexp {\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> status x y orient]} {
                        dict set item status $status
                        dict set item location [list $x $y]
                        dict set item orient $orient
                    }
                    if {[regexp {\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} $statement -> left bottom right top]} {
                        dict set item halo [list $left $bottom $right $top]
                    }
                    if {[regexp {\+\s+SOURCE\s+TIMING} $statement]} {
                        dict set item timing 1
                    }
                    dict set def components $name $item
                }
                PINS {
                    set name [lindex [regexp -inline {^-\s+(\S+)} $statement] 1]
                    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} continue
                    if {[regexp {\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> status x y]} {
                        dict set def pins $name [list $x $y]
                    } else {
                        dict set def pins $name {}
                    }
                }
                NETS {
                    set name [lindex [regexp -inline {^-\s+(\S+)} $statement] 1]
                    set ends {}
                    set connections [lindex [split $statement +] 0]
                    foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $connections] {
                        lappend ends [list $inst $pin]
                    }
                    dict set def nets $name $ends
                }
            }
        }
    }
    return $def
}

# Bounding box of a placed component in DEF units
proc component_box {item sizes units} {
    lassign [dict get $item location] x y
    lassign [dict get $sizes [dict get $item master]] width height
    set width [expr {round($width * $units)}]
    set height [expr {round($height * $units)}]
    if {[dict get $item orient] in {W E FW FE}} {
        lassign [list $height $width] width height
    }
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Macro component of a wrapper instance
proc wrapper_macro {def wrapper} {
    global sram_cells
    set found {}
    dict for {name item} [dict get $def components] {
        if {[dict get $item master] ni $sram_cells} continue
        if {[regexp "(^|\[./\])[string map {. \\.} $wrapper](\[./\]|$)" $name]} {
            lappend found $name
        }
    }
    return $found
}

proc check_layers {} {
    global signal_layers pin_layers signal_order
    foreach {what layers} [list "signal routing" $signal_layers "pin" $pin_layers] {
        foreach layer $layers {
            set index [lsearch $signal_order $layer]
            if {$index < 0 || $index > [lsearch $signal_order Metal5]} {
                fault layers "$what layer $layer lies above Metal5"
            }
        }
    }
}

# Core box in um, from the die and the margins in the settings
proc core_box {def} {
    global core_margin
    set units [dict get $def units]
    lassign [dict get $def die] x0 y0 x1 y1
    lassign $core_margin margin_x margin_y
    return [list [expr {$x0 / double($units) + $margin_x}] [expr {$y0 / double($units) + $margin_y}] \
        [expr {$x1 / double($units) - $margin_x}] [expr {$y1 / double($units) - $margin_y}]]
}

# Macro boxes in um by wrapper
proc macro_boxes {def sizes} {
    global macro_strips
    set units [dict get $def units]
    set boxes {}
    foreach {strip macros} $macro_strips {
        foreach {wrapper orient} $macros {
            set found [wrapper_macro $def $wrapper]
            if {[llength $found] != 1} continue
            set box [component_box [dict get $def components [lindex $found 0]] $sizes $units]
            dict set boxes $wrapper [lmap value $box {expr {$value / double($units)}}]
        }
    }
    return $boxes
}

proc check_utilization {def sizes} {
    global utilization_band sram_cells
    set units [dict get $def units]
    lassign [core_box $def] x0 y0 x1 y1
    set core [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cells 0.0
    set macros 0.0
    dict for {name item} [dict get $def components] {
        if {[dict get $item timing]} continue
        set master [dict get $item master]
        if {![dict exists $sizes $master]} {
            fault utilization "no size for $master"
            return
        }
        lassign [dict get $sizes $master] width height
        if {$master in $sram_cells} {
            set macros [expr {$macros + $width * $height}]
        } else {
            set cells [expr {$cells + $width * $height}]
        }
    }
    set percent [expr {100.0 * ($cells + $macros) / $core}]
    set aspect [expr {($y1 - $y0) / ($x1 - $x0)}]
    puts [format "  utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), core %.2f:1" \
        $percent $cells $macros $core $aspect]
    lassign $utilization_band low high
    if {$percent < $low || $percent > $high} {
        fault utilization [format "%.1f%% lies outside %s to %s%%" $percent $low $high]
    }
    if {$aspect < 1.2 || $aspect > 1.4} {
        fault utilization [format "core is %.2f:1, not about 1.3:1 taller than wide" $aspect]
    }
}

proc check_keepouts {def sizes} {
    global macro_halo sram_cells
    set units [dict get $def units]
    set need_x [expr {round([lindex $macro_halo 0] * $units)}]
    set need_y [expr {round([lindex $macro_halo 1] * $units)}]
    set boxes {}
    dict for {name item} [dict get $def components] {
        if {[dict get $item master] ni $sram_cells} continue
        set halo [dict get $item halo]
        if {[llength $halo] != 4} {
            fault keepouts "$name has no keep-out"
            continue
        }
        lassign $halo left bottom right top
        if {$left < $need_x || $right < $need_x || $bottom < $need_y || $top < $need_y} {
            fault keepouts "$name keep-out $halo is under [join $macro_halo { x }] um"
        }
        lassign [component_box $item $sizes $units] x0 y0 x1 y1
        set kept [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] [expr {$x1 + $right}] [expr {$y1 + $top}]]
        lappend boxes $name [list $x0 $y0 $x1 $y1] $kept
    }
    set row_height [expr {round([lindex [dict get $sizes CoreSite] 1] * $units)}]
    foreach row [dict get $def rows] {
        lassign $row x y length
        set box [list $x $y [expr {$x + $length}] [expr {$y + $row_height}]]
        foreach {name macro kept} $boxes {
            if {[overlap $box $kept]} {
                fault keepouts "a row at ($x $y) enters the keep-out of $name"
            }
        }
    }
    set inside 0
    set cells 0
    dict for {name item} [dict get $def components] {
        if {[dict get $item master] in $sram_cells || ![dict exists $item location]} continue
        if {[dict get $item timing]} continue
        incr cells
        lassign [dict get $item location] x y
        foreach {macro box kept} $boxes {
            if {[overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} {
                incr inside
            }
        }
    }

    # Global placement spills a few cells onto macros, which legalizing moves, and a missing keep-out many more
    puts "  cells on macros: $inside of $cells"
    if {$inside > 0.005 * $cells} {
        fault keepouts "$inside cells stand on macros"
    }
    puts "  keep-outs: [expr {[llength $boxes] / 3}] macros"
}

proc check_pins {def sizes} {
    global pin_groups
    set units [dict get $def units]
    lassign [dict get $def die] x0 y0 x1 y1
    set boxes [macro_boxes $def $sizes]
    if {[dict size $boxes] < 9} {
        fault pins "macros missing, so the stretches are unknown"
        return
    }
    set stretches [edge_stretches $boxes [core_box $def]]
    set checked 0
    dict for {name location} [dict get $def pins] {
        set plain [string map {\\ {}} $name]
        set wanted {}
        foreach {edge stretch patterns} $pin_groups {
            foreach pattern $patterns {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $plain]} {
                    set wanted [list $edge $stretch]
                }
            }
        }
        if {$wanted eq {}} {
            fault pins "$plain has no edge in the settings"
            continue
        }
        if {$location eq {}} {
            fault pins "$plain is not placed"
            continue
        }
        lassign $location x y
        set gaps [list left [expr {$x - $x0}] right [expr {$x1 - $x}] bottom [expr {$y - $y0}] top [expr {$y1 - $y}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        set along [expr {($edge in {left right} ? $y : $x) / double($units)}]
        lassign $wanted want_edge stretch
        lassign [dict get $stretches $stretch] low high
        if {$edge ne $want_edge} {
            fault pins "$plain is on the $edge edge, not $want_edge"
        } elseif {$along < $low - 0.001 || $along > $high + 0.001} {
            fault pins [format "%s at %.2f um lies outside %s (%.2f to %.2f um)" $plain $along $stretch $low $high]
        }
        incr checked
    }
    puts "  pins: $checked on their edges"
}

proc check_macros {def sizes} {
    global macro_strips orient_names
    set units [dict get $def units]
    set boxes [macro_boxes $def $sizes]
    set count 0
    foreach {strip macros} $macro_strips {
        set previous {}
        foreach {wrapper orient} $macros {
            set found [wrapper_macro $def $wrapper]
            if {[llength $found] != 1} {
                fault macros "$wrapper holds [llength $found] macros"
                continue
            }
            set name [lindex $found 0]
            set item [dict get $def components $name]
            if {[dict get $item status] ne "FIXED"} {
                fault macros "$name is [dict get $item status], not FIXED"
            }
            if {[dict get $item orient] ne [dict get $orient_names $orient]} {
                fault macros "$name faces [dict get $item orient], planned [dict get $orient_names $orient] ($orient)"
            }
            if {$previous ne {} && [lindex [dict get $boxes $wrapper] 0] < [lindex [dict get $boxes $previous] 2]} {
                fault macros "$wrapper is not east of $previous"
            }
            set previous $wrapper
            incr count
        }
    }

    # Strips from north to south
    set above {}
    foreach {strip macros} $macro_strips {
        set wrappers [lmap {wrapper orient} $macros {set wrapper}]
        set wrappers [lmap wrapper $wrappers {expr {[dict exists $boxes $wrapper] ? $wrapper : [continue]}}]
        if {![llength $wrappers]} continue
        set top [tcl::mathfunc::max {*}[lmap wrapper $wrappers {lindex [dict get $boxes $wrapper] 3}]]
        if {$above ne {} && $top > [lindex $above 1]} {
            fault macros "the $strip strip is not below the [lindex $above 0] strip"
        }
        set above [list $strip [tcl::mathfunc::min {*}[lmap wrapper $wrappers {lindex [dict get $boxes $wrapper] 1}]]]
    }
    puts "  macros: $count in their strips"
}

# Next element of a chain from a net: scan data pin, lockup latch or scan output
# Repairs may put buffers or pairs of inverters on the way, so both are followed.
proc chain_step {def net} {
    global scan_lockup scan_out_ports
    set found {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach end [dict get $def nets $net] {
            lassign $end inst pin
            if {$inst eq "PIN"} {
                if {!$inverted && [string map {\\ {}} $pin] in $scan_out_ports} {
                    lappend found [list port $pin]
                }
                continue
            }
            set master [dict get $def components $inst master]
            if {$pin eq "SCD" && !$inverted} {
                lappend found [list flop $inst]
            } elseif {$master eq [dict get $scan_lockup cell] && $pin eq [dict get $scan_lockup data] && !$inverted} {
                lappend found [list lockup $inst]
            } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                set out [net_of $def $inst X]
                if {$out ne ""} {
                    lappend queue [list $out $inverted]
                }
            } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
                set out [net_of $def $inst Y]
                if {$out ne ""} {
                    lappend queue [list $out [expr {!$inverted}]]
                }
            }
        }
    }
    return $found
}

proc net_of {def inst pin} {
    global pin_net
    if {![info exists pin_net]} {
        dict for {net ends} [dict get $def nets] {
            foreach end $ends {
                set pin_net($end) $net
            }
        }
    }
    if {[info exists pin_net([list $inst $pin])]} {
        return $pin_net([list $inst $pin])
    }
    return ""
}

# Guarded synchronizer stages by component name, from a file of wrapper module and instance path lines
proc guarded_stages {def file} {
    global scan_synchronizers
    set by_name {}
    dict for {name item} [dict get $def components] {
        dict set by_name [lindex [split [string map {\\ {}} $name] \$] 0] $name
    }
    set guarded {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line module path
        if {$module eq ""} continue
        foreach stage [dict get $scan_synchronizers $module] {
            if {[dict exists $by_name $path.$stage]} {
                dict set guarded [dict get $by_name $path.$stage] "$module $path"
            } else {
                fault chains "$module $path has no flop $stage"
            }
        }
    }
    close $channel
    return $guarded
}

proc check_chains {def synchronizers} {
    global scan_in_ports scan_out_ports scan_twins scan_balance scan_lockup
    set scan_masters [dict values $scan_twins]
    set guarded {}
    if {$synchronizers ne ""} {
        set guarded [guarded_stages $def $synchronizers]
        puts "  guarded synchronizer stages: [dict size $guarded]"
    }
    set total 0
    dict for {name item} [dict get $def components] {
        if {[dict get $item master] in $scan_masters} {
            incr total
        }
    }
    set lengths {}
    set visited 0
    foreach in_port $scan_in_ports out_port $scan_out_ports {
        set net [net_of $def PIN $in_port]
        if {$net eq ""} {
            fault chains "$in_port drives nothing"
            continue
        }
        set flops 0
        set lockups 0
        set last ""
        set ended ""
        while {1} {
            set next [chain_step $def $net]
            if {[llength $next] != 1} {
                fault chains "chain from $in_port forks or stops after $flops flops ([llength $next] ways on net $net)"
                break
            }
            lassign [lindex $next 0] kind name
            if {$kind eq "port"} {
                set ended [string map {\\ {}} $name]
                break
            }
            if {$kind eq "flop"} {
                incr flops
                set last $name
                set net [net_of $def $name Q]
            } else {
                incr lockups
                if {[dict exists $guarded $last]} {
                    fault chains "a lockup latch follows the synchronizer stage $last"
                }
                set net [net_of $def $name [dict get $scan_lockup out]]
            }
            if {$net eq "" || $flops > $total} {
                fault chains "chain from $in_port breaks after $name"
                break
            }
        }
        if {$ended ne "" && $ended ne $out_port} {
            fault chains "chain from $in_port ends on $ended, not $out_port"
        }
        if {[dict exists $guarded $last]} {
            fault chains "chain from $in_port ends on the synchronizer stage $last"
        }
        puts "  chain $in_port -> $ended: $flops flops, $lockups lockup latches"
        lappend lengths $flops
        incr visited $flops
    }
    if {$visited != $total} {
        fault chains "chains hold $visited of $total scan flops"
    }
    if {[llength $lengths]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > $scan_balance} {
            fault chains "chain lengths differ by $spread flops, more than $scan_balance"
        }
    }
}

# Run the checks on one DEF with the given settings
proc run_checks {settings def_file synchronizers only} {
    global faults
    foreach file $settings {
        uplevel #0 [list source $file]
    }
    global cell_lef sram_lefs
    set faults 0
    set sizes [read_lef_sizes [list $cell_lef {*}$sram_lefs]]
    set def [read_def $def_file]
    foreach check $only {
        puts "check $check"
        switch $check {
            layers { check_layers }
            utilization { check_utilization $def $sizes }
            keepouts { check_keepouts $def $sizes }
            pins { check_pins $def $sizes }
            macros { check_macros $def $sizes }
            chains { check_chains $def $synchronizers }
        }
    }
    return $faults
}

# Each bad input must fail on the check it was made for
proc self_test {} {
    set root [file normalize [file join [file dirname [info script]] ..]]
    set setup $root/flow/tcr_core/setup.tcl
    set cases [list \
        "macro turned the wrong way" [list $setup] macros "u_sum1" \
        "signal layer above Metal5" [list $setup $root/tests/cases/floorplan_bad_layers.tcl] layers "TopMetal1"]
    set def $root/tests/cases/floorplan_bad_orientation.def
    set wrong 0
    foreach {title settings check expected} $cases {
        set command [list [info nameofexecutable] [info script]]
        foreach file $settings {
            lappend command --settings $file
        }
        lappend command --def $def --only $check
        set status 0
        if {[catch {exec {*}$command 2>@1} output options]} {
            set code [dict get $options -errorcode]
            set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
        }
        if {$status == 1 && [regexp "FAIL $check: \[^\n\]*$expected" $output]} {
            puts "self-test: $title: fails as it must"
        } else {
            puts "self-test: $title: not caught (exit $status)"
            puts $output
            incr wrong
        }
    }
    return $wrong
}

set settings {}
set def_file ""
set synchronizers ""
set only $all_checks
set run_self_test 0
for {set index 0} {$index < $argc} {incr index} {
    set arg [lindex $argv $index]
    switch -- $arg {
        --settings { lappend settings [lindex $argv [incr index]] }
        --def { set def_file [lindex $argv [incr index]] }
        --synchronizers { set synchronizers [lindex $argv [incr index]] }
        --only { set only [split [lindex $argv [incr index]] ,] }
        --self-test { set run_self_test 1 }
        default {
            puts stderr $usage
            exit 2
        }
    }
}

if {$run_self_test} {
    set wrong [self_test]
    puts "self-test: [expr {2 - $wrong}] passed, $wrong failed"
    exit [expr {$wrong ? 1 : 0}]
}
if {![llength $settings] || $def_file eq ""} {
    puts stderr $usage
    exit 2
}
puts "floorplan check of $def_file"
set count [run_checks $settings $def_file $synchronizers $only]
puts "floorplan check: $count fault(s)"
exit [expr {$count ? 1 : 0}]
