# Core partition settings of release 3.0

# Scan
# Inferred clock gates pass the clock in scan shift
set gate_test_enable scan_en

# Detailed placement
set read_registers_at_pins 1

# Reset tree from the core reset synchronizer, sized to its loads and held
# A gain of 15 keeps every slew in the tree under 0.4 ns and lets sg13g2_buf_16 drive about 1.3 mm of wire
# on the top nets.
set reset_tree_from u_core_reset.stage2
set reset_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_gain 15

# Clock tree
# The SRAM clocks are advanced by what a 512x32 read leaves short of 7.142 ns with 0.5 ns kept for the wire
# to its register (design review row S3), from the slow views:
#   read, A_CLK to A_DOUT rising, RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib,
#     6.688 ns at 0.595 ns clock slew and 0.064 pF, times the late derate of 1.05      7.022 ns
#   setup, D rising against CLK, sg13g2_sdfrbpq_1 in sg13g2_stdcell_slow_1p08V_125C.lib,
#     at 0.234 ns data slew (A_DOUT at 0.064 pF) and 0.019 ns clock slew             0.392 ns
#   setup uncertainty                                                                 0.260 ns
#   wire from A_DOUT to the register                                                   0.500 ns
#   total 8.174 ns, less the period of 7.142 ns                                        1.032 ns
# The falling read (6.552 ns, 6.880 ns with derate) and its setup of 0.395 ns need less.
set sram_early_ns 1.04

# SRAM clock chains
# Links of about 1.1 mm, which a gain of 13 gives, made the fastest chains. Shorter links were slower, and a
# higher gain changed nothing.
set sram_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set sram_clock_gain 13
set sram_report 1

# Clock the MISO register ahead of its branch
# In scan shift its output is due 1.1 ns after the falling edge, and the clock reaches it through the SPI clock
# mux and that clock's own tree, some 0.25 ns after the core's registers.
set early_clock_registers {u_spi.miso* 0.6}

# Timing repair and the last report
# Repair and report both modes, each scene reading its constraints with its own corner in view
set repair_modes {func shift}
unset flow_sdc
set signoff_timing 1

# Gated clocks
# One buffer behind every gate that the tree builder leaves without a tree
set gated_clock_buffer sg13g2_buf_4
