# Chip settings of release 3.2, read after the chip's own

# The grid's TopVia2 arrays over the pads' and the bond pads' supply pins are taken out, since the cells' own
# TopVia2 lie under them at another pitch (Bardolino-TCR release record, section Release 3.2).
set clear_pad_vias 1
