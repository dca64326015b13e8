# Chip, functional mode, 140 MHz

# Core clock period of the speed grade
set core_period 7.142

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk -period 81.46 [get_ports adc_clk]
create_clock -name spi_sclk -period 100.0 -waveform {0.0 50.0} [get_ports spi_sclk]

# The falling edge of spi_cs_n clocks the frame-arming flag and releases the frame logic.
# It is a clock in step with spi_sclk, falling with it, and the host's delay of 10 to 30 ns
# is its source latency.
create_clock -name spi_cs_n -period 100.0 -waveform {0.0 50.0} [get_ports spi_cs_n]
set_clock_latency -source -early 10.0 [get_clocks spi_cs_n]
set_clock_latency -source -late 30.0 [get_clocks spi_cs_n]

# The core's divider drives the cmd_clk pad, so the forwarded clock is defined on that port
create_generated_clock -name cmd_clk -source [get_ports core_clk] -divide_by 4 [get_ports cmd_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls at their functional values
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The board ties the scan inputs low outside scan test
set_case_analysis 0 [get_ports scan_in*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ADC clock: samples change 4 to 14 ns after adc_clk rises
set_input_delay -clock adc_clk -max 14.0 [get_ports {adc_i* adc_q*}]
set_input_delay -clock adc_clk -min 4.0 [get_ports {adc_i* adc_q*}]

# SPI clock: MOSI changes 10 to 30 ns after the falling edge, MISO is valid 15 ns before the rising edge
set_input_delay -clock spi_sclk -clock_fall -max 30.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -min 10.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Command clock: 10 ns setup and 3 ns hold at the command processor, ready changes 5 to 20 ns after cmd_clk rises
set_output_delay -clock cmd_clk -max 10.0 [get_ports {cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_output_delay -clock cmd_clk -min -3.0 [get_ports {cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_input_delay -clock cmd_clk -max 20.0 [get_ports cmd_ready]
set_input_delay -clock cmd_clk -min 5.0 [get_ports cmd_ready]

# Command outputs are loaded only where cmd_clk falls, two core cycles before it rises again
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks cmd_clk]
# The next load comes two core cycles after the rising edge, so hold is checked against that load
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks cmd_clk]

# ready_sample takes cmd_ready at the falling core_clk edge half a period after the edge where cmd_clk next rises,
# and taken reads it only on the rising edge that follows. That is the fifth falling edge after the launch.
set_multicycle_path -setup -end 5 -from [get_clocks cmd_clk] -fall_to [get_clocks core_clk]
# Hold is checked at the falling edge half a period after the launch, which still takes the previous answer
set_multicycle_path -hold -end 3 -from [get_clocks cmd_clk] -fall_to [get_clocks core_clk]

# The host reads irq and lock as levels without a clock, so they are bounded and not timed.
# The bound is the core's one core period, the 2.0 ns tree allowance and the 16 mA pad's 4.9 ns at 10 pF.
set_max_delay [expr {$core_period + 6.9}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {irq lock}]

# scan_out follows the last flop of its chain and carries no meaning in this mode.
# It keeps the same bound from whichever clock that flop takes.
set_max_delay [expr {$core_period + 6.9}] -ignore_clock_latency -to [get_ports scan_out*]

# rst_n is asynchronous and is released through the core's synchronizers, or ahead of the first SPI frame.
# Its release must reach them within one core period of the pad.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
