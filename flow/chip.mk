# Chip layout
