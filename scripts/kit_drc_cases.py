#!/usr/bin/env python3
"""Write the two layouts of the tiled DRC check's self-test.

good.gds: a TopVia2 cut of 0.9 um between TopMetal1 and TopMetal2 plates, which the kit's rules allow.
bad.gds: the same plates with two cuts that overlap, as a via array of the layout laid over a cell's own
cuts at another pitch makes them (one merged cut of 1.4 um, TV2.a), and two cuts 0.6 um apart (TV2.b).

Usage: kit_drc_cases.py OUT_DIR
"""

import pathlib
import sys

import klayout.db as kdb

TOP_METAL1 = (126, 0)
TOP_VIA2 = (133, 0)
TOP_METAL2 = (134, 0)


def write(path, cuts):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    for layer in (TOP_METAL1, TOP_METAL2):
        top.shapes(layout.layer(*layer)).insert(kdb.DBox(0.0, 0.0, 8.0, 4.0))
    for x, y in cuts:
        top.shapes(layout.layer(*TOP_VIA2)).insert(kdb.DBox(x, y, x + 0.9, y + 0.9))
    layout.write(str(path))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "good.gds", [(1.55, 1.55)])
    write(out / "bad.gds", [(1.0, 1.55), (1.5, 1.55), (4.5, 1.55), (6.0, 1.55)])
    print(f"kit drc cases: wrote {out}/good.gds and {out}/bad.gds")


if __name__ == "__main__":
    main()
