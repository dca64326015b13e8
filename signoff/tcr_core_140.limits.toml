# Bardolino-TCR core partition, release 3.0 (the 140 MHz speed grade): the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling at twice the estimate of about 31,000 cells
cells = 62000

[limits]
# 3% static drop per rail, shared as 2.0% here and 1.0% at the chip
ir_drop_pct = 2.0

[routing]
# signals on Metal1 to Metal5; TopMetal1 and TopMetal2 carry supply only
top_layer = "Metal5"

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

[[timing.clock]]
name = ["cmd_clk"]
modes = ["func"]
period_ns = 28.57
uncertainty_ns = [0.05, 0.26]
optional = true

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

# outline at RTL freeze: cells and SRAMs at 52% utilization, 1.3:1, with 1% for rounding
# (die 1,582.08 x 2,052.54 um = 3,247,282 um2)
[[goal]]
figure = "die_area_um2"
max = 3280000

# partition power at the typical corner on the workload run: release 2.0's 25.0 mW at 115 MHz, scaled to 140 MHz
[[goal]]
figure = "power_mw"
max = 30.4
