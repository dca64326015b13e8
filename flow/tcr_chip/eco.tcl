# Chip ECO around a new partition

set chip_dir [file dirname [info script]]
source $chip_dir/setup.tcl
source $chip_dir/../lib/stage.tcl

read_db $::env(START_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set core [$block findInst $core_instance]
set old_master [$core getMaster]

# Read the new abstract as a library of its own
# The database already holds the start's library under the partition's name, and the library takes the name
# of the LEF file, so the new LEF is read from a copy with another name.
set library [file rootname [file tail $core_lef]]_eco
file copy -force $core_lef $build_dir/$library.lef
read_lef -library $build_dir/$library.lef
set new_master [[[ord::get_db] findLib $library] findMaster [$old_master getName]]
if {$new_master eq "NULL"} {
    utl::error FLW 30 "$core_lef holds no cell [$old_master getName]"
}

# Describe a master's size, pins and obstructions as sorted lines
proc shape_lines {boxes} {
    set lines {}
    foreach box $boxes {
        if {[$box isVia]} {
            set layer via:[[$box getTechVia] getName]
        } else {
            set layer [[$box getTechLayer] getName]
        }
        lappend lines "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $lines]
}

proc master_lines {master} {
    set lines [list "size [$master getWidth] [$master getHeight]" "origin [$master getOrigin]" "type [$master getType]"]
    set pin_shapes {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend lines "pin $name [$mterm getSigType] [$mterm getIoType]"
        set index 0
        foreach mpin [$mterm getMPins] {
            incr index
            foreach shape [shape_lines [$mpin getGeometry]] {
                lappend pin_shapes "pin $name port $index $shape"
            }
        }
    }
    lappend lines {*}[lsort $pin_shapes]
    foreach shape [shape_lines [$master getObstructions]] {
        lappend lines "obstruction $shape"
    }
    return [lsort $lines]
}

# Stop unless the new abstract matches the start's
# A change of size, pins or obstructions would move the pads, rings, routes or fill, which this script keeps.
set old_lines [master_lines $old_master]
set new_lines [master_lines $new_master]
set missing [lmap line $old_lines {expr {$line in $new_lines ? [continue] : $line}}]
set added [lmap line $new_lines {expr {$line in $old_lines ? [continue] : $line}}]
if {[llength $missing] || [llength $added]} {
    foreach line [lrange $missing 0 19] {
        puts "eco: start only: $line"
    }
    foreach line [lrange $added 0 19] {
        puts "eco: new only: $line"
    }
    utl::error FLW 31 "$core_lef differs from the start's abstract ([llength $missing] lines gone, [llength $added] new)"
}
set pins [llength [$new_master getMTerms]]
set obstructions [llength [$new_master getObstructions]]
puts "eco: $core_lef matches the start's abstract in size, $pins pins and $obstructions obstructions"

# Put the new abstract under the partition
if {![$core swapMaster $new_master]} {
    utl::error FLW 32 "$core_instance does not take the new abstract"
}
puts "eco: $core_instance now a [$new_master getName] of library $library"

# Check placement, supplies, antennas and routing as the final stage does
check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
check_antennas -report_file $build_dir/reports/antenna.rpt
detailed_route -check_only -output_drc $build_dir/reports/final_drc.rpt
set report [open $build_dir/reports/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "eco: $violations routing violations"

# Save before extraction, which drops the router's patches
save_stage final

# Parasitics of each corner, as the final stage writes them
source $chip_dir/../lib/extract.tcl
write_corner_spefs $build_dir/final
puts "eco: parasitics written as $build_dir/final_*.spef"
