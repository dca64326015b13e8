# Chip, scan shift mode, timed flat

# Chip constraints
# Every register takes core_clk in this mode, so the partition adds no crossing.
source constraints/tcr_chip.shift.sdc
