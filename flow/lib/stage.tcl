# Stage start and end

set build_dir $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the corners' Liberty views
proc read_views {} {
    global corners liberty
    define_corners {*}$corners
    foreach corner $corners {
        foreach file $liberty($corner) {
            read_liberty -corner $corner $file
        }
    }
}

# Set the wire values and the layers that signals may use
proc set_wire_model {} {
    global signal_layers
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal [join $signal_layers -]
}

# Open the previous stage's database with timing
proc open_stage {stage} {
    global build_dir dont_use
    read_db $build_dir/$stage.odb
    read_views
    read_flow_constraints
    set_wire_model
    set_dont_use $dont_use
}

# Save a stage as database, DEF and netlist
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    puts "stage $stage: saved in $build_dir"
}

# Find a macro by its master and the wrapper instance above it
proc find_macro {wrapper} {
    global sram_cells
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $sram_cells} continue
        if {[regexp "(^|\[./\])[string map {. \\.} $wrapper](\[./\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 10 "wrapper $wrapper holds [llength $found] SRAM macros, not one"
    }
    return [lindex $found 0]
}

# Micrometres to database units
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Width and height of a master in micrometres
proc master_size {master} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# Planned orientation of each macro, by wrapper
proc macro_orientations {} {
    global macro_strips
    set orientations {}
    foreach {strip macros} $macro_strips {
        foreach {wrapper orient} $macros {
            dict set orientations $wrapper $orient
        }
    }
    return $orientations
}
