# Chip settings

set design tcr_chip
set core_instance u_core

# Kit and platform
# As in the partition, the LEFs come from the platform, which sign-off reads the DEF with.
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set io_lef $platform_dir/lef/sg13g2_io.lef
set bondpad_lef $platform_dir/lef/bondpad_70x70.lef
set core_lef $::env(CORE_LEF)
set pad_list $::env(PAD_LIST)

# Pad ring
# The outer 70 um of each edge are left to the seal ring, and the bond pads lie between it and the pads.
set seal_margin 70.0
set bondpad_cell bondpad_70x70
set bondpad_size 70.0
set bondpad_inset 5.0
set pad_site sg13g2_ioSite
set port_top_layer Metal5
set pad_depth 180.0
set corner_cell sg13g2_Corner
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Room between the pads and the partition, from the pads inwards
# Each ring wire stays under 35 um, above which the kit asks for slits in the metal.
set ring_layers {TopMetal2 TopMetal1}
set ring_width 30.0
set ring_spacing 5.0
set ring_pad_gap 10.0
set ring_core_offset 5.0
set channel 30.0

# Supplies
set power_net VDD
set ground_net VSS
set io_power_net IOVDD
set io_ground_net IOVSS
set supply_pins {
    VDD   {^VDD$ ^vdd$}
    VSS   {^VSS$ ^vss$}
    IOVDD {^iovdd$}
    IOVSS {^iovss$}
}

# Whether the grid's vias over the pads' and the bond pads' supply pins are taken out. Release 3.2 does so;
# 1.0 to 3.1 keep them, and break the kit's TopVia2 rules there (Bardolino-TCR release record, section Release 3.2).
set clear_pad_vias 0

# Straps across the partition, joining its TopMetal1 supply pins
set strap {layer TopMetal2 width 10.0 pitch 100.8 offset 50.4}
set rail_width 0.44

# Power assumed for the drop estimate of the power grid stage, in watts
set estimate_power 0.100
set estimate_voltage 1.20

# Antenna diodes at the partition's inputs, in rows kept only near its pins
set site CoreSite
set diode_cell sg13g2_antennanp
set diode_pin A
set row_window 40.0

# Rows and their rails keep this far from the partition, whose obstructions reach its edges
set row_halo {2.40 3.78}

# Routing
set signal_layers {Metal1 Metal5}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}
set route_adjustment {Metal1 0.5 Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}
set route_iterations 64

# Row fill, without decap cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Settings of another release, read last
if {[info exists ::env(CHIP_SETTINGS)] && $::env(CHIP_SETTINGS) ne ""} {
    foreach settings $::env(CHIP_SETTINGS) {
        source $settings
    }
}
