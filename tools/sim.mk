# Simulator recipes of the simulation checks
