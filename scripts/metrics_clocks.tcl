# Clock latency at register pins

# Arrival at the first loads of a port's net, which leaves out the driver that the constraints put on the port
proc port_load_arrival {port edge} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        lappend arrivals [get_property $pin arrival_max_$edge]
    }
    if {![llength $arrivals]} {
        utl::error FLW 81 "clock port [get_full_name $port] drives nothing"
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# Write one line per clock: its registers' clock-pin latencies from the clock's port, and the SRAMs' apart.
# A latency counts from the port's first load on the edge that triggers the register, so a source latency,
# a falling edge and the port's driver all drop out. Latches are left out. Given the partition's instance, the
# latency at its clock pin is written too. A forwarded clock's port counts from the master's port.
proc write_clock_latencies {file macro_cells partition master_port} {
    set channel [open $file w]
    puts $channel [join {clock port kind count min mean max spread first_load core_pin} "\t"]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {[get_property $clock is_generated]} {
            foreach source [get_property $clock sources] {
                set arrival [format %.4f [expr {[get_property $source arrival_max_rise]
                    - [port_load_arrival [get_ports $master_port] rise]}]]
                puts $channel [join [list $name [get_full_name $source] forwarded 1 $arrival $arrival $arrival 0.0 $arrival -] "\t"]
            }
            continue
        }
        set port [lindex [get_property $clock sources] 0]
        set port_name [get_full_name $port]
        set core_pin -
        if {$partition ne ""} {
            set pin [get_pins -quiet $partition/$port_name]
            if {[llength $pin] != 1} {
                utl::error FLW 80 "clock port $port_name reaches no pin $partition/$port_name"
            }
            set core_pin [format %.4f [expr {[get_property $pin arrival_max_rise] - [port_load_arrival $port rise]}]]
        }

        # Sort the clock pins into flip-flops by edge and SRAMs
        # Flip-flops on the falling edge stand apart, because an input pad falls much slower than it rises.
        set latencies(register) {}
        set latencies(register_fall) {}
        set latencies(sram) {}
        foreach edge {rise fall} {
            set start [port_load_arrival $port $edge]
            foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
                if {$name ni [lmap found [get_property $pin clocks] {get_full_name $found}]} continue
                set cell [get_property [get_cells -of_objects $pin] ref_name]
                if {$cell in $macro_cells} {
                    set kind sram
                } else {
                    set kind [expr {$edge eq "rise" ? "register" : "register_fall"}]
                }
                lappend latencies($kind) [expr {[get_property $pin arrival_max_rise] - $start}]
            }
        }

        foreach kind {register register_fall sram} {
            set values $latencies($kind)
            set count [llength $values]
            if {$count == 0} {
                puts $channel [join [list $name $port_name $kind 0 - - - - [format %.4f [port_load_arrival $port rise]] $core_pin] "\t"]
                continue
            }
            set values [lsort -real $values]
            set low [lindex $values 0]
            set high [lindex $values end]
            set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
            set row [list $name $port_name $kind $count]
            foreach value [list $low $mean $high [expr {$high - $low}]] {
                lappend row [format %.4f $value]
            }
            lappend row [format %.4f [port_load_arrival $port rise]] $core_pin
            puts $channel [join $row "\t"]
        }
    }
    close $channel
}
