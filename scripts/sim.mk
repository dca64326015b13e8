# Simulation checks
