# Core partition settings of release 2.0

# Inferred clock gates pass the clock in scan shift
set gate_test_enable scan_en

# Repair and report both modes, with no stand-in bound on spi_miso
set repair_modes {func shift}
unset flow_sdc

# Reset tree from the core reset synchronizer
set reset_tree_from u_core_reset.stage2

# One buffer behind every gate that the tree builder leaves without a tree
set gated_clock_buffer sg13g2_buf_4
