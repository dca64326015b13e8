# Core partition, scan shift mode, 140 MHz

source /opt/signoff/sdc.tcl

# Core clock period of the speed grade
# Scan shift keeps the tester's 40 ns, so nothing in this mode follows it.
set core_period 7.142

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# The divider register in the command port drives the cmd_clk pin, so the forwarded clock is defined on that port
create_generated_clock -name cmd_clk -source [get_ports core_clk] -divide_by 4 [get_ports cmd_clk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select core_clk in the clock muxes, bypass the reset synchronizers and open the clock gates
set_case_analysis 1 [get_ports test_mode]
# Shift through every chain
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Pad cells on both sides of every port
# The chip's wire from a core pin to its pad reaches 0.44 pF at the slow corner, because the pins stand by their
# logic and the pads spread along the whole edge, so every output drives 0.5 pF.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.5 [all_outputs]

# Core clock: tester inputs and strobes on every port, the command port included
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 11.2 [get_ports {scan_in* adc_i* adc_q* spi_mosi spi_cs_n cmd_ready}]
set_input_delay {*}$core -min 2.7 [get_ports {scan_in* adc_i* adc_q* spi_mosi spi_cs_n cmd_ready}]
set_output_delay {*}$core -max 18.0 [get_ports {scan_out* irq lock cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
set_output_delay {*}$core -min 1.6 [get_ports {scan_out* irq lock cmd_data* cmd_user* cmd_start cmd_end cmd_valid sync_strobe}]
# spi_miso leaves on the falling edge, whose pad delay is the longer one
set_output_delay {*}$core -max 18.9 [get_ports spi_miso]
set_output_delay {*}$core -min 2.1 [get_ports spi_miso]

# rst_n clears every register straight in this mode, and the tester holds it while it shifts.
# The chip's 20.0 ns bound starts at the pad, and rst_n reaches the core pin up to 2.0 ns later.
set_max_delay 18.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
