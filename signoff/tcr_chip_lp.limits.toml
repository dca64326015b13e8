# Bardolino-TCR chip, release 2.0: the specification's power limit
# The level's other limits are those of release 1.0 (tcr_chip.limits.toml), which the configuration also includes.
kind = "block"
kit = "ihp-sg13g2"

# chip power at the typical corner on the workload run: the partition's 25.0 mW and 1.1's 4.62 mW of pads, rounded up
[[goal]]
figure = "power_mw"
max = 29.7
