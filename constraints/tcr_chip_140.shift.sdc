# Chip, scan shift mode, 140 MHz

# Core clock period of the speed grade
# Scan shift keeps the tester's 40 ns, so nothing in this mode follows it.
set core_period 7.142

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The core's divider drives the cmd_clk pad, so the forwarded clock is defined on that port
create_generated_clock -name cmd_clk -source [get_ports core_clk] -divide_by 4 [get_ports cmd_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select core_clk in the clock muxes, bypass the reset synchronizers and open the clock gates
set_case_analysis 1 [get_ports test_mode]
# Shift through every chain
set_case_analysis 1 [get_ports scan_en]

# The tester holds adc_clk and spi_sclk low, because the clock muxes take core_clk in this mode.
# The partition's timing model can't see the muxes and would take its spi_sclk pin for a clock.
set_case_analysis 0 [get_ports {adc_clk spi_sclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Core clock: the tester drives 5 to 10 ns after the rising edge and strobes 10 ns before the next
set_input_delay -clock core_clk -max 10.0 [get_ports {scan_in* adc_i* adc_q* spi_mosi spi_cs_n cmd_ready}]
set_input_delay -clock core_clk -min 5.0 [get_ports {scan_in* adc_i* adc_q* spi_mosi spi_cs_n cmd_ready}]
set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out* irq lock spi_miso cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_output_delay -clock core_clk -min 0.0 [get_ports {scan_out* irq lock spi_miso cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]

# rst_n clears every register straight in this mode, and the tester holds it while it shifts.
# The tester moves it like every other input, 10 ns after a rising edge at the latest, so it must reach each
# register within the 30 ns to the next edge. The bound keeps 10 ns of that for the clock's own spread.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
