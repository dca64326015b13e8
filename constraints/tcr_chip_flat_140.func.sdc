# Chip, functional mode, 140 MHz, timed flat

# Core clock period of the speed grade
set core_period 7.142

# Chip constraints
source constraints/tcr_chip_140.func.sdc

# Crossings inside the core partition, bounded to one core period as in its own constraints
# Sign-off sees the partition through its timing model, where these paths don't exist, so only the flat
# timing of both levels reads them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_cs_n]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_cs_n]
