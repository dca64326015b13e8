# Chip, scan shift mode, 140 MHz, timed flat

# Core clock period of the speed grade
# Scan shift keeps the tester's 40 ns, so nothing in this mode follows it.
set core_period 7.142

# Chip constraints
# Every register takes core_clk in this mode, so the partition adds no crossing.
source constraints/tcr_chip_140.shift.sdc
