# Layout margins of the core partition

# Hold spi_miso to its scan shift budget
# The flow times the functional mode alone, where spi_miso has half an SPI period. In scan shift it leaves
# on the falling edge of core_clk and must reach its pin 1.1 ns after that edge (18.9 ns before the next
# rising edge of 40 ns). In functional mode that is an output delay of 48.9 ns against the rising edge of
# spi_sclk, 50 ns after the falling one that launches MISO; 49.0 ns keeps 0.1 ns in hand.
set_output_delay {*}[at_mean_arrival spi_sclk] -max 49.0 [get_ports spi_miso]
