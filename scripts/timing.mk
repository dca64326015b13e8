# Timing and layout checks
