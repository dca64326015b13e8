# Bardolino-TCR core partition, release 2.0: the specification's power limit
# The level's other limits are those of release 1.0 (tcr_core.limits.toml), which the configuration also includes.
kind = "block"
kit = "ihp-sg13g2"

# partition power at the typical corner on the workload run: 20% below release 1.1's 31.1 mW
[[goal]]
figure = "power_mw"
max = 25.0
