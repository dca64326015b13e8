# Chip floorplan

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

# Read the kit, the pads, the partition's abstract and the netlist
foreach lef [list $tech_lef $cell_lef $io_lef $bondpad_lef $core_lef] {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]

# Size the die around the partition
# From each die edge inwards: seal ring, bond pads, pads, the gap to the core ring, the ring's two wires,
# the ring's offset from the core area, and the channel between the core area and the partition.
set core [$block findInst $core_instance]
lassign [master_size [$core getMaster]] core_width core_height
set margin [expr {$seal_margin + $bondpad_size + $pad_depth + $ring_pad_gap + 2 * $ring_width + $ring_spacing \
    + $ring_core_offset + $channel}]
set die_width [expr {ceil($core_width + 2 * $margin)}]
set die_height [expr {ceil($core_height + 2 * $margin)}]
puts [format "floorplan: partition %.2f x %.2f um, margin %.2f um, die %.2f x %.2f um" \
    $core_width $core_height $margin $die_width $die_height]

# Centre the partition on the track grid
lassign $track_pitch pitch_x pitch_y
set core_x [expr {floor(($die_width - $core_width) / 2 / $pitch_x) * $pitch_x}]
set core_y [expr {floor(($die_height - $core_height) / 2 / $pitch_y) * $pitch_y}]

# Core area of the channel around the partition, in whole sites and rows
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        lassign [master_size [$lib findSite $site]] site_width row_height
    }
}
set x0 [expr {$core_x - ceil($channel / $pitch_x) * $pitch_x}]
set y0 [expr {$core_y - ceil($channel / $pitch_y) * $pitch_y}]
set x1 [expr {$x0 + ceil(($core_width + 2 * ($core_x - $x0)) / $site_width) * $site_width}]
set y1 [expr {$y0 + ceil(($core_height + 2 * ($core_y - $y0)) / $row_height) * $row_height}]
puts [format "floorplan: core area %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]

# Tracks on the partition's grid
foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $pitch_x -y_offset 0 -y_pitch $pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the partition
place_macro -macro_name $core_instance -location [list [format %.3f $core_x] [format %.3f $core_y]] -orientation R0 -exact
$core setPlacementStatus FIRM
puts [format "floorplan: %s at %.2f %.2f um" $core_instance $core_x $core_y]

# Keep rows only where a partition pin lies within the window, for its antenna diode
cut_rows -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]
set window [dbu $row_window]
set pins {}
foreach iterm [$core getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    lappend pins [list [$box xCenter] [$box yCenter]]
}
set kept 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set near 0
    foreach pin $pins {
        lassign $pin x y
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        if {$dx <= $window && $dy <= $window} {
            set near 1
            break
        }
    }
    if {$near} {
        incr kept
    } else {
        odb::dbRow_destroy $row
    }
}
puts "floorplan: $kept rows kept near [llength $pins] partition pins"

# Supply pins to their nets
foreach {net patterns} $supply_pins {
    set kind [expr {$net in [list $power_net $io_power_net] ? "-power" : "-ground"}]
    foreach pattern $patterns {
        add_global_connection -net $net -pin_pattern $pattern $kind
    }
}
global_connect

save_stage floorplan
