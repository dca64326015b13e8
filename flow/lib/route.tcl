# Routing helpers

# Put one antenna diode beside the first load of each input port
proc place_port_diodes {diode} {
    lassign [split $diode /] cell pin
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set inst [odb::dbInst_create $block $master port_diode_$count]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm $pin] connect $net
        incr count
    }
    puts "antenna: $count diodes beside the input pins"
}
