# Core partition settings

set design tcr_core

# Kit and platform
# The layout takes its LEFs from the platform, as sign-off reads them. The kit's own technology LEF
# names via rules (viaTop1Array) that the platform's lacks, and a DEF made with it can't be read there.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_lef_dir $::env(PLATFORM_DIR)/lef
} else {
    set platform_lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
}
set tech_lef $platform_lef_dir/sg13g2_tech.lef
set cell_lef $platform_lef_dir/sg13g2_stdcell.lef
set sram_cells {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Take an SRAM's LEF from the platform, or from the kit where the platform has none
set sram_lefs {}
foreach cell $sram_cells {
    set lef $platform_lef_dir/$cell.lef
    if {![file exists $lef]} {
        set lef $kit_dir/sg13g2_sram/lef/$cell.lef
    }
    lappend sram_lefs $lef
}

# Timing views
# The SRAMs have no fast view at -40 C, so their -55 C view stands in at the fast corner.
set corners {slow fast}
set liberty(slow) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
    lappend liberty(slow) $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    lappend liberty(fast) $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}
set liberty(typ) [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $sram_cells {
    lappend liberty(typ) $kit_dir/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
}
set report_corner slow
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2}
set output_buffer sg13g2_buf_8
set flow_sdc [file join [file dirname [info script]] margins.sdc]

# Floorplan
set site CoreSite
set core_size {1572.48 2044.98}
set core_margin {4.80 3.78}
set utilization_band {47 57}

# Routing layers and tracks
set signal_layers {Metal2 Metal5}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# Macro strips from north to south, each from west to east, by wrapper instance and orientation
set macro_strips {
    north  {u_snap0 R0 u_snap1 R0 u_acq_code R0}
    middle {u_sum0 MX u_sum1 MX u_trk_code R0}
    loop   {u_loop_state MX}
    south  {u_ring0 MX u_ring1 MX}
}
set macro_halo {10.08 11.34}
set min_gap 40.0

# The middle strip's west gap carries the input chain's path to the snapshot buffers, so it is wider
set middle_west_gap 1.5

# Units by band, from the first name in their hierarchy, with all others in framing
set band_units {
    acquisition {u_acq}
    tracking    {u_track u_input}
}

# Pins by edge and by the stretch that faces their logic
set pin_layers {Metal3 Metal4}
set pin_groups {
    left   tracking {adc_clk adc_i[*] adc_q[*]}
    right  framing  {cmd_clk cmd_data[*] cmd_user[*] cmd_start cmd_end cmd_valid cmd_ready sync_strobe}
    top    gap1     {core_clk rst_n}
    top    gap2     {irq lock}
    top    gap3     {spi_sclk spi_cs_n spi_mosi spi_miso}
    bottom west     {scan_in[*] scan_out[*] scan_en test_mode}
}

# Supplies
set power_net VDD
set ground_net VSS
set power_pins {^VDD$ ^VDD!$ ^VDDARRAY!$}
set ground_pins {^VSS$ ^VSS!$}

# Power grid
set rail_width 0.44
set top_stripe {layer TopMetal1 width 2.20 pitch 100.80 offset 25.20}
set macro_stripe {layer Metal5 width 1.80 pitch 15.12 offset 3.78}
set macro_grid_halo 2.0

# Tie cells
set tie_cells {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}
set tie_separation 2.0

# Global placement
set place_density 0.60
set timing_driven 1

# Scan
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_sdfbbp_1  sg13g2_sdfbbp_1
}
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_in_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_out_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_balance 1
set scan_band 40.0
set scan_lockup {cell sg13g2_dllrq_1 data D gate GATE_N out Q reset RESET_B}
set scan_tie_high {cell sg13g2_tiehi out L_HI}
set scan_out_buffer {cell sg13g2_buf_1 in A out X}

# Synchronizer wrappers and their stages that may neither end a chain nor drive a lockup latch
set scan_synchronizers {
    sync_2ff   {stage1}
    reset_sync {stage1 stage2}
}

# Clock cells that a clock branch passes through: master pattern, input pin, inverts
set clock_pass_cells {
    sg13g2_buf_*   A   0
    sg13g2_inv_*   A   1
    sg13g2_slgcp_* CLK 0
    sg13g2_lgcp_*  CLK 0
}

# Clock tree
# The SRAMs are clocked ahead of the registers to give their 6.4 ns read paths room.
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_macro_buffer sg13g2_buf_4
# Further options of the tree builder
set cts_tree_args {}
set sram_early_ns 0.5

# Timing repair
# Hold into the SRAMs needs a margin of 0.1 ns to survive routing.
set setup_margin 0.05
set hold_margin 0.1

# Routing
# Metal2 and Metal3 keep most room, because the cells' pins crowd them.
set clock_layers {Metal3 Metal5}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp/A
set antenna_margin 30
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reports
set report_paths 20

# Steps of later releases, each left out by its value here
# Clock gates inferred by synthesis take this port as their test enable.
set gate_test_enable ""
# Modes whose timing the flow repairs and reports from the clock tree on, at every corner.
set repair_modes {func}
# The core reset is spread by a buffer tree from the net after this register: leaf and trunk buffers, fanout.
set reset_tree_from ""
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set reset_tree_fanout 8
# Each gated clock net without a tree gets a buffer of this cell after the tree is built.
set gated_clock_buffer ""
# The reset tree is sized to its loads and held out of repair, each net driving at most this many times the
# input pin of its buffer. reset_tree_buffers then lists the cells that it may take, smallest first.
set reset_tree_gain 0
# SRAM read registers are placed at their output pins before detailed placement.
set read_registers_at_pins 0
# SRAM clocks, reads and inputs are reported after the clock tree.
set sram_report 0
# The SRAM clocks take chains of their own from the net after the clock port's buffer, sized to their wires as
# the reset tree is, with these buffers and gain (0 moves each SRAM's pin up its own branch by sram_early_ns).
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_gain 0
# Registers clocked ahead of their branch after the tree is built, each with its lead in ns or "earliest".
set early_clock_registers {}
# Timing sessions read each scene's constraints in a mode of its own with its corner alone in view, and the last
# report times with the Liberty views that sign-off reads.
set signoff_timing 0

# Settings of another release, read last
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    foreach settings $::env(LAYOUT_SETTINGS) {
        source $settings
    }
}
