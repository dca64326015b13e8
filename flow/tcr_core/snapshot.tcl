# Core partition settings of release 3.1, read after 3.0's

# Clock tree
# A lead of 0.6 ns took the MISO register's clock up to the SPI clock mux's output, which lay far from it on 3.1's
# placement and made it 0.13 ns later (run T1), so each net of its branch is tried and the earliest kept.
set early_clock_registers {u_spi.miso* earliest}

# Tree cells up to 800 um apart
# On 3.1's placement the builder's own spacing strung fanout-2 buffers along the upper branches, 10 to 13 levels
# deep against 9 to 11 in 3.0, and the registers' mean latency came to 2.006 ns, over the 2.0 ns tree allowance
# (run T2). sg13g2_buf_16 drives about 1.3 mm of clock wire, so 800 um leaves the slews well inside their limit.
set cts_tree_args {-distance_between_buffers 800}
