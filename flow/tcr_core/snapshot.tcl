# Core partition settings of release 3.1, read after 3.0's

# Clock tree
# A lead of 0.6 ns took the MISO register's clock up to the SPI clock mux's output, which lay far from it on 3.1's
# placement and made it 0.13 ns later (run T1), so each net of its branch is tried and the earliest kept.
set early_clock_registers {u_spi.miso* earliest}
