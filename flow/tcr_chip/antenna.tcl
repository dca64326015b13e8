# Chip antenna diodes

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set core [$block findInst $core_instance]
set diode [[ord::get_db] findMaster $diode_cell]
set site_width [$diode getWidth]

# Put a diode in the row nearest to each input pin of the partition
# The partition's abstract carries no antenna areas, so the router can't see that these nets need one.
set diodes {}
foreach iterm [$core getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set nearest {}
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
        set distance [expr {$dx + $dy}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $row
        }
    }
    set box [$nearest getBBox]
    set origin_x [expr {min(max($x, [$box xMin]), [$box xMax] - $site_width)}]
    set origin_x [expr {[$box xMin] + ($origin_x - [$box xMin]) / $site_width * $site_width}]
    set name antenna_[regsub -all {[^A-Za-z0-9]+} [[$iterm getMTerm] getName] _]
    set name [string trimright $name _]
    set inst [odb::dbInst_create $block $diode $name]
    $inst setOrient [$nearest getOrient]
    $inst setLocation $origin_x [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    lappend diodes $inst
}
puts "antenna: [llength $diodes] diodes at the partition's inputs"

# Legalize the diodes alone, keep them, and join their supply pins
detailed_placement
check_placement -verbose
foreach inst $diodes {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $diodes {$inst getName}]
global_connect
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage antenna
