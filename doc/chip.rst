Chip assembly
=============

The chip ``tcr_chip`` is the hardened core partition ``tcr_core`` (instance
``u_core``) placed as a macro in the middle of a ring of 64 pads. Apart from
the pads, the chip level holds only an antenna diode at each input of the
partition and the fill cells of the rows those diodes stand in. A core ring on
TopMetal1 and TopMetal2 is fed from the four VDD and four VSS pads, and
TopMetal2 straps carry the supply across the partition to its TopMetal1
supply pins. Signals run from the pads to the partition on Metal1 to Metal5.
The GDS adds the kit's seal ring and a fill of every layer.

The scripts are in ``flow/tcr_chip/``, one for each stage, with the settings
in ``setup.tcl``. The tools that run each step are listed in
``tools/README.rst``.

.. image:: img/tcr_chip_routed.png
   :width: 60%

The picture shows the routed chip of commit 34aac86, laid out around the
partition's final abstract. It is drawn by ``make chip-picture``.

Die size
--------

The die is the partition plus a fixed margin on each side, rounded up to
whole micrometres. From each die edge inwards the margin holds:

.. list-table::
   :header-rows: 1

   * - Part
     - Depth (um)
     - Reason
   * - Seal ring
     - 70.0
     - the kit's seal ring lies in the outer 37 um, the rest keeps fill and
       pads clear of it
   * - Bond pads
     - 70.0
     - ``bondpad_70x70`` outside each pad cell
   * - Pad cells
     - 180.0
     - depth of the kit's I/O cells
   * - Gap to the core ring
     - 10.0
     - room for the wires from the supply pads to the ring
   * - Core ring
     - 65.0
     - two wires of 30.0 um, 5.0 um apart
   * - Ring offset
     - 5.0
     - from the ring to the core area
   * - Channel
     - 30.0
     - diode rows and the signal wires along the partition's edges
   * - Total
     - 430.0
     -

With the partition's 1,582.08 x 2,052.54 um this gives a die of
2,443 x 2,913 um (7.116 mm2). The partition is centred on the track grid
(0.48 um in x, 0.42 um in y) at 430.08, 430.08 um, so its pins lie on the
chip's tracks. The core area, which holds the rows, is the partition and its
channel: 399.84, 399.84 to 2,042.40, 2,512.86 um.

The chip is not pad limited. The longest edge, the east one, needs
21 x 80 um of pads and gets 2,273 um between its corners.

Pad ring
--------

The pads stand in rows 140 um inside the die edge, with the kit's corner
cell at each corner and I/O fillers in every gap. The supply rails of the pads
join by abutment. Each edge's pads are spread evenly, each in the middle of
an equal slot, so that no two pads abut and every pad gets an I/O filler on
both sides (some of the kit's supply pads break its rules where they abut
another pad).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Signal pads
     - Pitch (um)
   * - West
     - 17
     - 13
     - 133.71
   * - South
     - 14
     - 10
     - 128.79
   * - East
     - 21
     - 17
     - 108.24
   * - North
     - 12
     - 8
     - 150.25

Each edge has one VDD, VSS, IOVDD and IOVSS pad. A bond pad is placed
outside every pad, 5 um in from the pad's side, and carries the chip's port.
Signal ports are drawn on the bond pad's Metal5, the top signal layer, and
the supply ports on its TopMetal2.

Bond order
----------

The pad list ``doc/pads.csv`` is the only place that gives the pad order.
Each row gives the pad's edge, its position along that edge, its instance,
port and cell, and its bond number. Bond numbers count counter-clockwise
from pin 1, which is the north end of the west edge. The position counts in
the same direction along each edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Position 0 at
     - Bond numbers
   * - West
     - north end
     - 1 to 17
   * - South
     - west end
     - 18 to 31
   * - East
     - south end
     - 32 to 52
   * - North
     - east end
     - 53 to 64

The pad-ring stage reads the list through ``flow/tcr_chip/pad_list.tcl``,
which stops on a missing column, an edge whose positions are not 0 to n - 1,
or a bond number that does not follow from the pad's edge and position. You
can check the list alone with ``make chip-pads-check``. It first runs the
check on ``tests/cases/pads_swapped_bond.csv``, in which the east VDD and
VSS pads have swapped bond numbers, and passes only if that list fails.

Rings and straps
----------------

The core ring has the power wire inside and the ground wire outside. Its
vertical sides are on TopMetal1 and its horizontal sides on TopMetal2. Each
wire is 30 um wide, because the kit asks for slits in metal that is wider
than 35 um both ways.

The ring is wired to the core supply pads alone. A wire to every pad's
supply pins would cross the path of the straps, and the pad ring's abutted
rails already join all pads. Each supply pad has two or three strips of at
most 30 um to its ring:

* A VSS pad runs TopMetal1 from its own TopMetal1 rail to the outer ring.
* A VDD pad on the west or east edge runs TopMetal2 from its own TopMetal2
  pin over the ground ring to the power ring.
* A VDD pad on the north or south edge, where the ground ring is on
  TopMetal2, runs TopMetal2 into the gap before the ring and TopMetal1 from
  there under the ground ring to the power ring.

The strips keep 5 um from the other net's straps. They are drawn after the
grid, because the grid generator cuts its own ring around shapes that are
already there.

The grid generator takes the supply pins of the pads and of the bond pads
for grid shapes of its own, and sets TopVia2 arrays on them where TopMetal1
and TopMetal2 of a supply meet: 35 x 35 cuts over each of the eight supply
bond pads and 7 x 33 cuts over the TopMetal2 pin of each of the four VDD
pads. Those cells hold TopVia2 cuts of their own under the arrays, at another
pitch, and where the two overlap the merged cuts break the kit's TopVia2
rules (TV2.a, a cut of exactly 0.9 um, and TV2.b, 1.06 um between cuts).
From release 3.2 the power grid stage takes these 12 arrays out after the
grid is built (``clear_pad_vias`` in ``flow/tcr_chip/pad_vias.tcl``). The
cells join their own TopMetal1 and TopMetal2, and the strips meet the pads'
supply pins on the pins' own layer, so the grid check still finds every
supply pin joined. The chips of releases 1.0 to 3.1 keep the arrays, as
released: the kit's ``topvia2`` table marks 3,056 TV2.a and 6,116 TV2.b
faults on each chip of 1.0, 1.1, 2.0, 3.0 and 3.1, and none on 3.2's (run
V3 of the Bardolino-TCR runs, section Release 3.2 runs).

.. image:: img/tcr_chip_pad_vias.png
   :width: 640
   :alt: the west VDD pad and its bond pad in 3.1's chip and in 3.2's

The picture (``make vias-pad-picture``, on the chips of runs T3 and V1)
shows the west VDD pad's bond pad (left in each half), the pad, and the
pad's strips on TopMetal1 in grey and TopVia2 in blue, with every merged cut
that is not 0.9 um square in red: 3.1's chip on the left, with the grid's
arrays over the bond pad and the pad's pin (564 such cuts in the window),
and 3.2's on the right, with the cells' own cuts alone.

Straps of TopMetal2, 10 um wide, cross the partition from west to east at a
pitch of 100.8 um per net, with VDD and VSS 50.4 um apart. They end on the
ring's vertical sides and are joined by vias to every TopMetal1 supply
stripe of the partition that they cross. The partition's stripes run north
to south at the same pitch of 100.8 um.

The diode rows get Metal1 rails, which run out to the ring and reach it
through stacked vias.

Static drop
-----------

The specification's 3% of drop per rail is shared as 2.0% inside the
partition and 1.0% (12 mV at 1.20 V) from the pads to the partition's pins.
For the ring and straps a power of 100 mW was assumed, against the
partition's estimate of 60 mW at the typical corner, which is 83 mA.

* Each VDD strap carries about 1/20 of the current (4.2 mA), spread along its
  1,650 um. Fed at both ends, its middle drops
  I x R / 8 = 4.2 mA x (0.0145 x 1,650 / 10) ohm / 8 = 1.3 mV.
* Each vertical side of the ring takes half the current from the straps. Fed
  at its middle alone, each half carries up to 21 mA, and its far end drops
  21 mA x (0.021 x 1,250 / 30) ohm / 2 = 9 mV. The corners feed it from the
  north and south pads as well, which roughly halves this.

The power grid stage analyzes the grid with the partition drawing 100 mW
over its supply pins and the pads as sources. It gives 4.1 mV on VDD and
3.3 mV on VSS (0.34% and 0.27%), a third of the budget. On the chips of 3.1
and 3.2 it gives 3.93 and 3.99 mV on VDD and 3.26 mV on VSS (runs T3 and
V1); 3.2's VDD pads reach the strips without the grid's vias over their
pins. The sign-off check of
the drop feeds each net at one point on each strip over a supply pad, as
``[power]`` in ``signoff/tcr_chip.toml`` lists them, with the partition's
own power.

Antenna diodes
--------------

The wires from the pads to the partition are up to 1.9 mm long and end on the
gates of the partition's input buffers. An ``sg13g2_antennanp`` is placed in
the row nearest each of the partition's 25 inputs and joined to the input's
net, so that the wire reaches a diode at the partition's edge. The rows are
kept only within 40 um of a partition pin, and 2.40 um (one row in y) clear
of the partition, whose obstructions reach its edges. The diodes are fixed
and marked as not to be touched.

The partition's abstract gives each input the gate area behind it, and the
antenna check of the final stage finds no violation. The partition's outputs
drive pads, whose inputs have no gate area in the kit's LEF, and get no
diode.

Routing
-------

Signals route on Metal1 to Metal5, on the partition's track grid. The
global router derates Metal1 by half and the other layers by 30%. The
routed chip has 40,025 um of signal wire (Metal2 16,942, Metal3 14,449,
Metal4 7,830, Metal1 802 um) and 207 vias, with no overflow and no
violation left by the detailed router.

Seal ring and fill
------------------

``make chip-gds`` builds ``build/tcr_chip/final.gds`` in three steps:

1. ``flow/lib/merge_gds.py`` reads the final DEF with the platform's layer
   map and every LEF by its absolute path, fills each placed cell from the
   GDS files of the cells, pads, bond pad and partition, drops what those
   files hold beyond the placed cells, and stops on a cell with no layout.
   A cell that two files give must be the same in both. The SRAMs come
   inside the partition's GDS.
2. The kit's ``sealring.py`` adds the seal ring around the whole die. The
   script gives its width argument to the ring's height, so the make file
   passes the die's height as the width.
3. ``flow/tcr_chip/fill_gds.py`` fills the area 45 um inside the die edge,
   10 um clear of the pads and bond pads, in tiles of 200 um on one grid for
   the whole die. It fills four layers at a time.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill shape (um)
     - Pitch (um)
     - Clearance (um)
   * - Activ
     - 3.4 x 3.4
     - 4.8 x 4.8
     - 1.2 to cells and device layers
   * - GatPoly
     - 3.8 x 3.8 over each Activ square, which it overhangs by 0.2
     - 4.8 x 4.8
     - 1.2 to cells and device layers
   * - Metal1 to Metal5
     - 5.0 x 2.0, then 2.0 x 2.0 in what is left
     - 6.2 x 3.2, then 2.6 x 2.6
     - 1.0, then 0.45
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0
     - 8.0 x 13.0
     - 3.5

Activ and GatPoly are filled only outside every cell. Both are placed from
the GatPoly square with the same keep-outs, so every Activ square has its
GatPoly square, as the kit's filler rules ask (GFil.j, an end cap of
0.18 um, and GFil.c, 0.8 um between GatPoly fill). An earlier fill ran
GatPoly bars in the gaps of the Activ grid, 0.3 um from each other, and the
extra rules of the chip's DRC marked it 219,000 times. The metals are also
filled over the partition, between its own shapes, and over the pad ring's
fillers and corners. The squares of 2 um are the kit's least fill width.
The script writes the global density of each layer with its fill to
``build/tcr_chip/reports/fill.txt``, which gave in run 9 of the
Bardolino-TCR runs:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's global range
   * - Activ
     - 36.7%
     - 35 to 55%
   * - GatPoly
     - 19.7%
     - 15% or more
   * - Metal1
     - 36.9%
     - 35 to 60%
   * - Metal2
     - 36.0%
     - 35 to 60%
   * - Metal3, Metal4, Metal5
     - 50.9%, 55.0%, 57.9%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 49.5%, 45.4%
     - 25 to 70%

The partition fills its own Metal2 to Metal5 (``doc/floorplan.rst``, section
Routing, fill and views), and the chip's fill counts that fill and keeps
clear of it. Before the partition was filled, Metal2 reached only 30.7% of
the die, and the kit's density deck found six windows of 800 um on Metal2
and two on Metal3 over the partition under its 25%. The figures above are of
the chip's GDS built around the partition of commit 228bdc7. Metal2 keeps
less than a point above the kit's 35%, so a partition with less routing room
could fall under it again.

The kit's decks over the whole chip
-----------------------------------

Sign-off's DRC takes the kit's pads, SRAMs and the platform's bond pad as
black boxes, whose pins and metal it checks against the layout's but whose
own cuts it does not see, so the TopVia2 arrays of the grid merged with the
cells' own cuts passed it. On a release of over 10,000 cells it also leaves
out the kit's extra rules. ``make vias-drc`` therefore runs both of the
kit's decks, the main rules and the extra rules, over the whole of the
chip's GDS, cells and partition included, with ``scripts/kit_drc.py``:

* The die is cut into 30 tiles of about 490 x 490 um. Each tile is cut out
  of the GDS with a border of 40 um and checked by the kit's ``run_drc.py``
  in flat mode on one core, 14 tiles at a time. A marker counts in the tile
  that holds its centre, so each counts once. A cut-out leaves shapes open
  at its edge, and the markers that this makes lie in the border, where
  they do not count. A bond pad whose centre lies in a tile is whole in its
  cut-out.
* The main deck's seal ring rules, which judge the ring as a whole, run
  once over the whole die. The density rules are left to sign-off, which
  judges them over the whole die.
* Markers in the kit's SRAM and I/O cells and in the platform's bond pad are
  listed, each rule and cell with its reason, in
  ``flow/tcr_chip/kit_drc_known.toml``. They are counted and printed on
  every run, and an entry that holds no marker fails the check. Any other
  marker fails it, and so does a tile whose decks did not finish.

On 3.2's chip the first run (run V2) took 23 minutes and left 15,473
markers, every one in those entries: 5,120 Metal1 pin shapes off the 5 nm
grid inside the SRAMs and 192 inside the ``sg13g2_IOPadOut30mA`` cells,
9,216 markers of the recommended rule Pad.kR (no TopVia2 under a pad
opening) on the bond pads' own 144 cuts each, 829 markers of the
recommended rules Pad.fR and 116 of Pad.d1R where the flow abuts each bond
pad on its I/O cell. ``make kit-drc-self-test`` shows the check passing a
plate with one cut and failing overlapping and close cuts on TV2.a and
TV2.b.

Running the flow
----------------

The stages run in order. Each saves ``STAGE.odb``, ``STAGE.def`` and
``STAGE.v`` in ``build/tcr_chip``, and reruns only when the content of its
inputs changes. The partition's LEF and GDS are read where its own flow
leaves them, and the chip's make file never rebuilds them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``floorplan``
     - netlist, die and core area, tracks, partition, diode rows, supply
       connections
   * - ``pads``
     - pad rows, pads in bond order, corners, I/O fillers, abutment, bond pads
       and ports
   * - ``pdn``
     - core ring, rails, straps, vias to the partition, wires from the supply
       pads, from 3.2 the grid's vias over the pads and bond pads taken out,
       drop estimate
   * - ``antenna``
     - diodes at the partition's inputs
   * - ``global_route``
     - global routing
   * - ``detail_route``
     - detailed routing and its violation count
   * - ``fill``
     - fill cells in the diode rows
   * - ``final``
     - placement, grid, antenna and routing checks, and the parasitics of
       each corner as ``final_slow.spef``, ``final_typ.spef`` and
       ``final_fast.spef``

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make chip-netlist``
     - ``build/tcr_chip/synth/tcr_chip.v``
   * - ``make chip-layout``
     - ``build/tcr_chip/final.odb``, ``final.def``, ``final.v`` and the
       parasitics
   * - ``make chip-gds``
     - ``build/tcr_chip/final.gds``
   * - ``make chip-picture``
     - ``doc/img/tcr_chip_routed.png``
   * - ``make chip-pads-check``
     - the pad list's self-test, then the check of ``doc/pads.csv``
   * - ``make chip-merge-self-test``
     - the GDS merge's self-test
   * - ``make vias-chip``, ``make vias-drc``, ``make kit-drc-self-test``,
       ``make vias-pad-picture``
     - 3.2's chip in ``build/tcr_chip_32``, the kit's decks over its whole
       GDS, that check's self-test, and the picture of a VDD pad in 3.1's
       and 3.2's chips

``CORE_LEF`` and ``CORE_GDS`` name the partition's abstract and GDS
(``build/tcr_core/views/tcr_core.lef`` and ``build/tcr_core/final.gds`` by
default). The whole layout takes about 15 s and the GDS about 7 minutes, most
of it in the fill of Metal1 and Metal2. The merge's self-test runs it on
``tests/cases/merge_no_layout.def``, which places a bond pad whose GDS is not
given, and passes only if the merge stops on that cell.

The chip of release 1.1
-----------------------

Release 1.1 changes only the inside of the partition (Bardolino-TCR
specification, section Release 1.1), so the chip's ECO moves nothing.
``make eco-chip`` runs ``flow/tcr_chip/eco.tcl`` on 1.0's
``build/tcr_chip/final.odb`` with the abstract of the partition's ECO. The
script stops if that abstract differs from 1.0's in size, origin, pins or
obstructions, since the chip's pads, ring, routes and fill would then have
to move. It then repeats the placement, grid, antenna and routing checks of
the final stage and writes the database, DEF, netlist and parasitics of
each corner into ``build/tcr_chip_eco``. The GDS is merged, sealed and
filled by the same recipes as 1.0's, with the partition's new GDS. The
frozen check of the chip's ECO sign-off starts from 1.0's final DEF, which
``make eco-chip`` also loads into ``build/tcr_chip_eco/start.odb`` for it.
