# Core partition, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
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

# Command clock: outputs against the forwarded clock at its own pin
set_output_delay -clock cmd_clk -max 10.5 [get_ports {cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_output_delay -clock cmd_clk -min -3.7 [get_ports {cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_input_delay -clock cmd_clk -max 26.7 [get_ports cmd_ready]
set_input_delay -clock cmd_clk -min 7.0 [get_ports cmd_ready]

# Command outputs are loaded only where cmd_clk falls, two core cycles before it rises again
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks cmd_clk]
# The next load comes two core cycles after the rising edge, so hold is checked against that load
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to [get_clocks cmd_clk]

# cmd_ready is sampled only at the core edge where cmd_clk next rises, four core cycles after it changed
set_multicycle_path -setup -end 4 -from [get_clocks cmd_clk] -to [get_clocks core_clk]
# Hold stays at the edge where cmd_clk rose, where the previous value is sampled
set_multicycle_path -hold -end 3 -from [get_clocks cmd_clk] -to [get_clocks core_clk]

# ADC FIFO: Gray pointers cross both ways through synchronizers and the words are read only behind them
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
# The read pointer and the ADC_RESET clear cross back into the ADC domain
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]

# SPI words, addresses and request toggles are held for a whole word and read behind a synchronizer
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# The read answer and its toggle cross back in the same way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# The frame-arming flag sits between core_clk flops in its scan chain, so shift paths cross to and from spi_cs_n.
# The scan flops' SCD checks have no condition on scan_en, so these paths are bounded like the other crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_cs_n] -to [get_clocks core_clk]
# The shift path into the flag crosses the other way
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_cs_n]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_cs_n]

# The host reads irq and lock as levels without a clock, so they are bounded and not timed
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {irq lock}]

# scan_out follows the last flop of its chain and carries no meaning in this mode.
# It keeps the same bound from whichever clock that flop takes.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]

# rst_n is asynchronous and is released through synchronizers, or ahead of the first SPI frame.
# The chip's 9.0 ns bound starts at the pad, and rst_n reaches the core pin up to 2.0 ns later.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
