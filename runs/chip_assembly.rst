Chip assembly runs
==================

Runs of the chip's layout and GDS that decided something, in order. Until
13:35 the partition's views did not exist, so the first runs used an
abstract written from the placed partition (``build/tcr_core/detail_place.odb``
of 13:14) into ``build/chip_dev/tcr_core.lef``. Its pins and size are the
same as those of the final abstract.

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract
     - Stage reached
     - Overflow
     - Router violations
     - Die (mm2)
     - Drop at 100 mW, VDD / VSS
     - Record
   * - 1
     - interim
     - power grid
     - n/a
     - n/a
     - 7.116
     - 2.75% / 0.26%
     - `Ring wired to every pad`_
   * - 2
     - interim
     - detailed route
     - 0
     - 127
     - 7.116
     - 0.36% / 0.27%
     - `Rows against the partition`_
   * - 3
     - interim
     - final, sign-off layout checks
     - 0
     - 0
     - 7.116
     - 0.34% / 0.27%
     - `Sign-off on the interim abstract`_
   * - 4
     - final (14:08)
     - final, GDS
     - 0
     - 0
     - 7.116
     - 0.34% / 0.27%
     - `Final abstract`_

Ring wired to every pad
-----------------------

The first grid had the core ring wired to the pads by the grid generator's
own pad connection. That wires the ring to the supply pins of all 64 pads,
and on the west and east edges the wires of the inner ring's net cross the
outer ring on TopMetal2 at every pad. They barred the straps of the outer
ring's net, which then stopped at the partition's last supply stripe instead
of reaching the ring::

    NEW TopMetal2 10000 + SHAPE STRIPE ( 509380 1408680 ) ( 1922780 1408680 )

Only 3 of the 21 VDD straps reached the ring, and the drop estimate showed
it::

    Worstcase IR drop: 3.30e-02 V
    Percentage drop  : 2.75 %

Restricting the connection to TopMetal1 changed nothing, and taking the
other pads' supply pins off the nets left the supply pads themselves
unconnected. The stage now draws its own wires from the eight core supply
pads to their rings (two to four strips each, at most 30 um wide) and makes
their vias with a second pass of the grid generator on the existing wires.
Drawn before the grid, the wires made the generator cut its own ring around
them, so they are drawn after it and keep 5 um from the other net's straps.
All straps then reach the ring and the estimate fell to 0.36% and 0.27%.

A later run showed the south VDD pad with no strip at all. Its TopMetal2
piece ended 2.84 um short of the ground ring, inside the 5 um clearance. The
piece now ends 4 um from the pad, and every supply pad has its strips::

    pdn: u_pad_vdd_south wired to its ring by 4 strips

Rows against the partition
--------------------------

The rows of the diodes were cut with no halo around the partition, so their
Metal1 rails ended on its edge, where its obstruction covers every layer.
The router reported 127 Metal1 shorts between the rails and the partition::

    Violations left: 127 Short on Metal1.
      6 at ( 430.08 1209.38 ) - ( 430.08 1228.72 ): pins or wires hemmed in by
      obstructions or supply wires

The rows now keep 2.40 um from the partition at its sides and one row
(3.78 um) at its ends. The detailed route then went from 178 violations in its
first pass to none in its seventeenth, in 9 s.

Sign-off on the interim abstract
--------------------------------

A copy of the sign-off configuration in ``build/chip_dev`` pointed at the
interim abstract. Four faults showed up, each mended:

* Sign-off reads the kit's pad LEF only in an early run, and the routed DEF
  named a corner cell it did not know (``unknown library cell referenced
  (sg13g2_Corner)``). The configuration now names the platform's pad LEF and
  GDS under a ``[[macro]]`` for ``sg13g2_Corner``, and the bond pad under one
  of its own.
* That bond pad needs a Liberty view and a model. Both are in
  ``flow/tcr_chip/views``, with the pin as an input, as the LEF gives it.
* The ports were on the bond pads' TopMetal2 (``48 nets above Metal5``).
  They are now on the bond pads' Metal5.
* The antenna check found nothing to check against, since the interim
  abstract has no gate areas. A second copy of it with the gate areas behind
  each input (taken from the placed partition) let the check run, and it
  passed.

With these, placement, macros, grid, routing and antenna passed. Each check
then fails only on its row in ``signoff/pending``, which no longer has
anything under it.

Final abstract
--------------

The partition's views appeared at 13:35 and were written again at 14:08.
The final abstract has the same pins and size as the interim one, and 25 gate
areas on its inputs. The chip was laid out around it in 12 s:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - floorplan
     - 0
     - die 2,443 x 2,913 um, 139 rows near 49 pins
   * - pads
     - 0
     - 64 pads, 52 ports on their bond pads
   * - pdn
     - 1
     - 19 strips from 8 supply pads, 0.34% / 0.27% at 100 mW
   * - antenna
     - 0
     - 25 diodes
   * - global_route
     - 0
     - 39,816 um, no overflow, tightest gcell 61%
   * - detail_route
     - 9
     - 40,025 um, 207 vias, 0 violations
   * - fill
     - 0
     - 6,165 fill cells
   * - final
     - 1
     - 0 violations, 0 antenna violations, three SPEF files

The first ``make chip-layout`` on the final views named the partition's LEF
as a prerequisite. The partition's flow files had changed in the working
tree, so make reran the partition's stages from floorplan to final and its
slow-corner views (14:02 to 14:08) before the chip's stages. The chip's make
file now reads the partition's LEF and GDS only through its content sums and
never rebuilds them. Note that in ``build/tcr_core`` the final database,
DEF, LEF and slow views are of 14:08, while ``final.gds`` and the typical and
fast views are still of 13:35.

``signoff run signoff/tcr_chip.toml -j 4 --only placement,macros,grid,routing,antenna
--out build/signoff/chip_layout`` then passed every item but the pending
rows::

    FAIL  placement    3 of 4 items passed, 2 s
            fail pending/*: nothing fails under the pending row tcr_chip:placement: remove the row
    FAIL  routing      5 of 6 items passed, 4 s
    figures: die_area_um2=7.1165e+06 ... placed_cells=25 cell_area_um2=136.08
    macro_area_um2=3.2473e+06 ... wire_length_um=40025 vias=207 router_violations=0

The antenna check notes that the pads' inputs and the bond pads have no gate
area in their LEFs, so those nets are checked only up to the partition's
inputs.

GDS
---

The first merge also read the SRAMs' GDS files, and the check that a cell
given twice is the same in both files stopped it::

    merge: FAIL: cell RM_IHPSG13_1P_64x64_c2_bm_bist of build/tcr_core/final.gds
    differs from the one read before

The partition's GDS holds the kit's layout of that SRAM, which differs from
the platform's file. The chip now takes the SRAMs from the partition's GDS
alone.

The kit's seal ring script gives its width argument to the ring's height.
The first ring was 2,913 um wide and 2,443 um high, across a die of the
opposite shape. The make file now passes the die's height as the width.

The first fill read every device layer inside the pads to keep Activ clear of
them and took 16 minutes on the interim GDS. Since device fill stays outside
every cell outline, it now reads only the outlines and the top cell's own
shapes, which took it to 2 minutes. On the partition's GDS of 13:35 the
metals then fell short of the kit's global density, because the partition's
routing leaves little room for 5 x 2 um fill with 1 um of clearance and the
partition's GDS holds no fill of its own. Each later run changed one thing:

.. list-table::
   :header-rows: 1

   * - Fill
     - Time (s)
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3 to Metal5
     - TopMetal1, 2
   * - one pass, 70 um from the die edge, pad ring left out, one layer at a
       time
     - 663
     - 35.3%
     - 13.9%
     - 33.2%
     - 24.2%
     - 41.7 to 43.7%
     - 48.2%, 43.6%
   * - second pass of 2 x 2 um at a pitch of 2.8 um, three layers at once
     - 401
     - 35.3%
     - 13.9%
     - 33.8%
     - 25.5%
     - 42.8 to 45.6%
     - 48.2%, 43.6%
   * - 45 um from the die edge, metal over the pad ring's fillers and
       corners, second pass at 2.6 um with 0.45 um of clearance, four layers
     - 359
     - 36.7%
     - 14.5%
     - 36.8%
     - 30.7%
     - 45.4 to 48.4%
     - 49.5%, 45.4%
   * - GatPoly as an L of 0.8 um bars (``make chip-gds``)
     - 386
     - 36.7%
     - 15.3%
     - 36.8%
     - 30.7%
     - 45.4 to 48.4%
     - 49.5%, 45.4%

Metal2 stays at 30.7%, under the kit's 35%. Over the partition its routing
covers 13% and the fill adds 12%, since few gaps between its wires are wide
enough for a square of the kit's least fill width of 2 um with its clearance.
The kit's pads have about 7 to 31% of Metal2 and are not filled. The whole
``make chip-gds`` took 7 minutes, 17 s of it in the merge and 10 s in the seal
ring.

The kit's density deck (its ``run_drc.py --density_only``, 18 minutes on
four threads) read the same figures on ``build/tcr_chip/final.gds``, except
22.8% for GatPoly, which counts the cells' poly that the fill's own report
leaves out. It failed on three rules::

    Metal2     Density % = 30.74%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M2.j', 'M2Fil.h', 'M3Fil.h'}

M2.j is the global density above. M2Fil.h (6 windows, the lowest 23.4%) and
M3Fil.h (2 windows, the lowest 24.2%) are windows of 800 x 800 um over the
partition, under the kit's 25%.

Sign-off of the chip
--------------------

The first whole runs of the chip's sign-off found four faults outside the
chip's own layout and one that stays open. They were mended in the
constraints and in the partition (``runs/runs.rst``, second routed
partition):

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - Fix
   * - ``tcr_chip.full1``
     - ``rst_n`` to ``spi_miso`` missed its bound by 8.18 ns at the slow
       corner, because ``set_max_delay`` also counts the port's output delay
     - the bounds through the MISO pad enable state 14 ns and 16 ns at the
       pad, with the output delay added
   * - ``tcr_chip.full1``
     - the partition's ``cmd_clk`` pin drove 0.31 pF against its driver's
       0.3 pF
     - the partition's outputs are loaded with 0.5 pF
   * - ``tcr_chip.full1``
     - in scan shift the partition's timing model took ``spi_sclk`` for a
       clock without one
     - the tester holds ``adc_clk`` and ``spi_sclk`` low in scan shift,
       which the chip's constraints state
   * - ``tcr_chip.full1``
     - the reset crossing entry looked for flip-flops behind ``rst_n``,
       which lie inside the partition
     - the chip lists ``rst_n`` as the partition's own crossing
   * - ``tcr_chip.full2``
     - ``spi_miso``'s pad sees 10.25 pF, 10 pF of board and 0.25 pF of
       bond pad, against the 10 pF that its tables reach
     - open, listed in ``signoff/pending``

Run ``tcr_chip.full3`` (commit 228bdc7's partition, the chip built around
it) passed placement, macros, grid, routing, antenna, structure, equiv, rtl,
crossings, every timing check but electrical, bench and coverage, each with
every item. At this level ``rtl`` compares the chip's own netlist with the
RTL and takes the partition as a macro, whose inputs alone it compares. The
partition's netlist is compared with the RTL at its own level
(Bardolino-TCR README, section Equivalence with the RTL). ``power`` and
``ir`` passed too, but with the partition's power missing: the partition's
own whole run, whose power the chip takes, was being run again at the time,
so the chip's drop read 0.00%. Once that run
had passed, run ``tcr_chip.full4`` took power, drop, LVS, the level check
and the record again: the chip draws 35.4 mW with the partition's 30.75 mW,
its supply drops 0.15% on VDD and on VSS from the pads to the partition's
pins, LVS passes with the partition a black box signed off by its own run,
and the level check passes.

Two checks of run ``tcr_chip.full3`` stay open. The gate-level simulation
of the chip's netlists, with the partition as its RTL, failed from random
start states in the first SPI frames::

    fail synth/test=workload: fails from seed1, seed2, seed3: BENCH FAIL 6 errors [...]
        ERROR [533] workload: spi_miso is     high outside the data words, not low

The testbench holds ``rst_n`` low from time 0, so in a two-state start the
RTL's asynchronous resets see no edge, and the SPI frame logic, whose clock
does not run in reset, keeps its random state until its first clock. The
partition's own gate-level runs pass, because the kit's cell models reset on
the level. The bench must assert ``rst_n`` after time 0. The kit's DRC deck,
run in tiles on the chip's GDS, marked 5,120 Metal1 pin shapes off the 5 nm
grid inside the partition's SRAMs of the north strip, which the partition's
own DRC takes as the kit's black boxes, and 833 Pad.fR markers of the bond
pads against the I/O cells, which sign-off does not count. Its density,
front-end and well parts found nothing. Two of its six extra-rule parts
were still running when this record was written.

Closure
-------

The chip's open checks were closed on a rebuilt partition and chip, and the
record of those runs is in the Bardolino-TCR runs, section Closure of both
levels. ``spi_miso`` uses ``sg13g2_IOPadOut16mA``, and the electrical check
then found every output pad's 10 pF inside its tables. The testbench's
power-up reset let the chip's gate-level runs pass from every start. The
chip's DRC, with the partition taken as signed off by its own report on the
same GDS file, reached the kit's extra rules and marked the chip's own
device fill (GFil.c and GFil.j); the fill now puts a GatPoly square over each
Activ square, and the DRC passes in 30 minutes on 8 threads. In run 9 the
chip passed its whole sign-off run, its mutant draw included.

Not checked
-----------

* Before run 9, the kit's DRC and LVS decks, beyond density, had not run on
  the chip's GDS.
* The stricter antenna deck of the kit, which sees the partition's pins, has
  not run.
* The drop with the partition's real power (sign-off's ``ir``) has not run,
  since it needs the workload on the final netlist.
