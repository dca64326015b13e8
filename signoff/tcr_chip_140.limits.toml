# Bardolino-TCR chip, release 3.0 (the 140 MHz speed grade): the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size of the chip level's own cells (pads and ties), a ceiling at twice the estimate
cells = 200

[limits]
# 3% static drop per rail, shared as 1.0% here and 2.0% in the core partition
ir_drop_pct = 1.0

[routing]
# signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry supply only
top_layer = "Metal5"

[decks]
# the assembled chip is filled
density = true

# corners: slow for setup, fast for hold, typical for power
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# functional clocks: the 140 MHz speed grade, with the output clock at core/4
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 81.46
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# output clock, forwarded on its own pad
[[timing.clock]]
name = ["cmd_clk"]
modes = ["func"]
period_ns = 28.57
uncertainty_ns = [0.05, 0.26]

# scan shift: every clock from the core clock pad at 25 MHz
[[timing.clock]]
name = ["cmd_clk"]
modes = ["shift"]
period_ns = 160.0
uncertainty_ns = [0.05, 0.26]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# any other clock in either mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

# ADC data changes 4 to 14 ns after adc_clk rises
[[timing.port]]
name = ["adc_i", "adc_q"]
modes = ["func"]
input_ns = [4.0, 14.0]

# command processor: 10 ns setup and 3 ns hold on cmd_clk
[[timing.port]]
name = ["cmd_data", "cmd_user", "cmd_start", "cmd_end", "cmd_valid", "sync_strobe"]
modes = ["func"]
output_ns = [-3.0, 10.0]

# ready changes 5 to 20 ns after cmd_clk rises
[[timing.port]]
name = ["cmd_ready"]
modes = ["func"]
input_ns = [5.0, 20.0]

# MOSI changes 10 to 30 ns after spi_sclk falls
[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [10.0, 30.0]

# MISO valid 35 ns after spi_sclk falls, which is 15 ns before the next rising edge
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 15.0]

# board load on every output
[[timing.port]]
name = ["*"]
load_ff = 10000.0

# acquisition throughput: cycles per user and Doppler bin times the correlator count,
# 88,000 cycles at 48 correlators with 1% for pass overhead
[[goal]]
figure = "acq_correlator_cycles"
value = "bench_acq_bin_cycles * bench_acq_correlators"
max = 4266000

# outline at RTL freeze: the core partition's outline inside the pad ring, with 1% for rounding
# (die 2,443 x 2,913 um = 7,116,459 um2)
[[goal]]
figure = "die_area_um2"
max = 7190000

# chip power at the typical corner on the workload run: release 2.0's 29.7 mW at 115 MHz, scaled to 140 MHz
[[goal]]
figure = "power_mw"
max = 36.2
