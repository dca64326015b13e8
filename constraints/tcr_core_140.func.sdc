# Core partition, functional mode, 140 MHz

source /opt/signoff/sdc.tcl

# Core clock period of the speed grade
set core_period 7.142

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name adc_clk -period 81.46 [get_ports adc_clk]
create_clock -name spi_sclk -period 100.0 -waveform {0.0 50.0} [get_ports spi_sclk]

# The falling edge of spi_cs_n clocks the frame-arming flag and releases the frame logic.
# It is a clock in step with spi_sclk, falling with it, and the host's delay of 7.8 to 30.4 ns
# at the core pin is its source latency.
create_clock -name spi_cs_n -period 100.0 -waveform {0.0 50.0} [get_ports spi_cs_n]
set_clock_latency -source -early 7.8 [get_clocks spi_cs_n]
set_clock_latency -source -late 30.4 [get_clocks spi_cs_n]

# The divider register in the command port drives the cmd_clk pin, so the forwarded clock is defined on that port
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

# Pad cells on both sides of every port
# The chip's wire from a core pin to its pad reaches 0.44 pF at the slow corner, because the pins stand by their
# logic and the pads spread along the whole edge, so every output drives 0.5 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.5 [all_outputs]

# ADC clock: samples
set adc [at_mean_arrival adc_clk]
set_input_delay {*}$adc -max 15.3 [get_ports {adc_i* adc_q*}]
set_input_delay {*}$adc -min 1.8 [get_ports {adc_i* adc_q*}]

# SPI clock: MOSI changes after the falling edge, MISO is launched on it
set spi [at_mean_arrival spi_sclk]
set_input_delay {*}$spi -clock_fall -max 30.3 [get_ports spi_mosi]
set_input_delay {*}$spi -clock_fall -min 6.8 [get_ports spi_mosi]
set_output_delay {*}$spi -max 23.9 [get_ports spi_miso]
set_output_delay {*}$spi -min 2.1 [get_ports spi_miso]

# Command clock: outputs and ready against the forwarded clock at its own pin
# The least delay of cmd_ready is 0.43 ns below the board's figure and the pads, because the falling core_clk edge
# that captures it can reach the core pin that much later than the rising edge behind cmd_clk (fast corner).
set_output_delay -clock cmd_clk -max 10.5 [get_ports {cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_output_delay -clock cmd_clk -min -3.7 [get_ports {cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_input_delay -clock cmd_clk -max 26.7 [get_ports cmd_ready]
set_input_delay -clock cmd_clk -min 6.2 [get_ports cmd_ready]

# Command outputs are loaded only where cmd_clk falls, two core cycles before it rises again
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks cmd_clk]
# The next load comes two core cycles after the rising edge, so hold is checked against that load
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks cmd_clk]

# ready_sample takes cmd_ready at the falling core_clk edge half a period after the edge where cmd_clk next rises,
# and taken reads it only on the rising edge that follows. That is the fifth falling edge after the launch.
set_multicycle_path -setup -end 5 -from [get_clocks cmd_clk] -fall_to [get_clocks core_clk]
# Hold is checked at the falling edge half a period after the launch, which still takes the previous answer
set_multicycle_path -hold -end 3 -from [get_clocks cmd_clk] -fall_to [get_clocks core_clk]

# ADC FIFO: the write pointer moves once in 81.46 ns and crosses in Gray code through synchronizers. Within one
# core period its bits reach the first stage together. Each word is written before the pointer that shows it and
# is read at least two core edges after that pointer, so it has settled well before.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# The read pointer moves at most once in four core cycles, so one core period keeps its Gray bits within a single
# change. The ADC_RESET clear passes its own reset synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# SPI words, addresses and request toggles are held for a whole word and read behind a synchronizer,
# at least two core edges after the toggle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# The read answer is loaded before its toggle and held for a whole word, and the toggle crosses back in the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# The frame-arming flag sits between core_clk flops in its scan chain, so shift paths cross to and from spi_cs_n.
# The scan flops' SCD checks have no condition on scan_en, so these paths are bounded like the other crossings.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks core_clk]
# The shift path into the flag crosses the other way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_cs_n]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_cs_n]

# The host reads irq and lock as levels without a clock, so they are bounded to one core period and not timed
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {irq lock}]

# scan_out follows the last flop of its chain and carries no meaning in this mode.
# It keeps the same bound from whichever clock that flop takes.
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]

# rst_n bound: one core period from the chip's pad, less the 2.0 ns that rst_n takes to reach the core pin
set reset_bound [expr {$core_period - 2.0}]

# rst_n is asynchronous and is released through synchronizers, or ahead of the first SPI frame
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
