Bardolino-TCR release 1.1 ECO
=============================

Release 1.1 raises ``cmd_start`` together with ``cmd_end`` on the last byte
of a ``TRUNCATED`` record (Bardolino-TCR specification, section Release
1.1). It was made as an ECO on the routed and filled databases of release
1.0, which ``make`` rebuilds from the frozen files. This record gives what
the ECO changed at each step, what went wrong on the way and how it was
mended, and the figures before and after.

Unless a row says otherwise, the figures come from run E1, the development
run of ``make eco-layout`` and ``make eco-chip`` on the 1.0 build of run 9
(Bardolino-TCR runs, section Final run), with the layout scripts of commit
d91672f. Run 10 rebuilt them from empty at commit f80e2db with the same
result (section Final run below).

Registers that change
---------------------

``make eco-diff`` compares the synthesis of 1.0's RTL with that of the
patched RTL, register by register, with the equivalence checker. Both come
from 1.0's synthesis script, and the patched RTL gives 46,009 cells against
46,163, since the mapping moves a little everywhere. Of 35,709 compare
points one differs, the data input of ``u_frame.u_port.cmd_start``::

    eco registers: 35709 points compared, verdict NOT-EQUIVALENT
    eco registers: u_frame.u_port.ring0_word[2] is in build/tcr_core/final.v
    eco registers: u_frame.u_port.ring1_word[2] is in build/tcr_core/final.v
    eco registers: u_frame.u_port.cmd_start$_SDFFE_PP0P_ D changes

The two capture registers of the flag bit are in 1.0's routed netlist
(Bardolino-TCR design review, row E1), so the ECO needs no flip-flop, no
clock-tree sink and no scan cell.

The cone
--------

``scripts/eco_cone.py`` walks back from the register's data input in the new
netlist to registers, SRAM outputs and ports. Copied whole, the cone was 23
gates. Six of them were a second reset bypass multiplexer, its select
inverter and buffers, which joined the copy to the ``rst_n`` and
``test_mode`` pins. In the first layout this slowed the recovery paths of
the core reset by 0.7 ns (+2.735 to +2.027 ns) and changed the antenna
figures of both pins in the partition's abstract.

The walk now stops at any net that 1.0's synthesis built the same way from
the same registers and ports, and whose driver the routed layout still
holds. Gates are compared by kind and by the signatures of their inputs, and
buffers are seen through. 42,337 of 1.0's gates qualify. The cone then has
17 gates and 14 leaves: 12 registers, the existing reset multiplexer
``_0796_`` and two gates of the framer. The three gates that fed only the
old data input (``u_frame._5467_``, ``_5468_`` and ``_5469_``) are swept.

Placement and repair of limits
------------------------------

Each new cell starts at the middle of the pins that it joins and moves to the
nearest filler cell. Filler cells are taken out around it, nearest first,
until twice its width is free, and the cells are legalized with every other
cell locked. The first try placed the cells at the middle of their pins
alone, and the copy of the reset multiplexer moved 1,232 um, because no site
near that point was free. In run E1, 65 filler cells were taken out for the
17 cells, and the largest move in legalization was 21.1 um.

The new cone raised the fanout of ``u_frame.u_port.record_user[2]`` to 10
and of ``u_frame.u_port.byte_index[0]`` to 9, against the kit's limit of 8.
The first sign-off run failed the electrical check on both. The ECO now
runs ``repair_design`` with every cell and net held but the cone's own. A
first try without that hold resized 149 cells and added 415 buffers on nets
that the ECO never touched, and was dropped. With the hold it adds four
buffers, which are placed like the cone's cells (11 more filler cells out).

Routing, repair and fill
------------------------

The router keeps the global route in memory from the start, the metal fill
is taken out, and the nets whose pins changed lose their wires and are
routed again. Detailed routing ended its first pass with 27 violations and
its second with none, in about 3 seconds. Timing is then repaired in both
modes at the slow and fast corners on the extracted layout, without moving
a released cell, and with hold repaired only where it fails. Nothing failed,
so nothing was changed. A first try repaired hold with a margin and took the
wires off ``scan_lockup_1_3_Q``, whose hold it had padded, so the ECO now
routes every net left without wires and stops if one remains. No antenna
rule was broken. The rows are filled again around the new cells, and the
metal layers are filled to the kit's density.

What changed
------------

Sign-off's frozen check compares the layout with 1.0's final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run E1
     - Goal
   * - ``cells_added``
     - 21 (17 gates of the cone, 4 buffers)
     - at most 31
   * - ``cells_removed``
     - 3 (the swept gates, listed under ``[frozen]`` with their reason)
     - none set
   * - ``cells_resized``
     - 0
     - none set
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 61
     - none set

The ECO's own count, filler cells included, is 87 cells added and 75 taken
out. Sign-off leaves filler cells out of the frozen placement. The router
touched 61 nets, 22 more than the 39 whose pins changed, because it moves
neighbours' wires to clear its violations.

Goals
-----

The goals of ``signoff/tcr_core_eco.toml`` are derived from the cone. Its 17
gates are the most that the ECO can add besides repair, and each of the 14
leaf nets that the cone loads can be pushed past the fanout limit once and
take one buffer, so at most 31 cells are added. No released cell may move,
so ``cells_moved`` must be 0. The chip's ECO adds, removes and moves no cell
of its own, so its goals (``signoff/tcr_chip_eco.toml``) are 0 on both.

Slack before and after
----------------------

``flow/tcr_core/eco_slack.tcl`` times 1.0's final layout and the ECO's, each
with its own extracted parasitics, in the flow's own constraints (functional
mode with the layout margins) and in both modes. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Constraints and corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - flow's own, slow
     - -0.027 (``spi_miso``)
     - -0.027 (``spi_miso``)
     - +0.280
     - +0.279
   * - flow's own, fast
     - +0.418
     - +0.418
     - +0.077
     - +0.077
   * - ``func``, slow
     - +1.282
     - +1.280
     - +0.280
     - +0.279
   * - ``func``, fast
     - +3.843
     - +3.843
     - +0.077
     - +0.077
   * - ``shift``, slow
     - +0.164 (``spi_miso``)
     - +0.164 (``spi_miso``)
     - +0.126
     - +0.126
   * - ``shift``, fast
     - +0.544
     - +0.544
     - +0.016
     - +0.016
   * - into ``cmd_start``, ``func``, slow
     - +4.581
     - +4.344
     - +0.784
     - +0.760

The endpoint that 1.0's last layout stage reports at -0.027 ns is the
``spi_miso`` output in the flow's own constraints::

    Startpoint: u_spi.miso$_DFF_NN0_
    Endpoint: spi_miso (output port clocked by spi_sclk)
    Mode: flow
       51.925   data required time
      -51.952   data arrival time
       -0.027   slack (VIOLATED)

That bound (``flow/tcr_core/margins.sdc``) stands in for the scan shift
budget of ``spi_miso`` in a flow that times the functional mode alone, and
keeps 0.1 ns in hand. Timed in the scan shift mode itself, the same path
meets its budget with +0.164 ns in this session and +0.289 ns in sign-off.
The ECO's repair times both modes, finds no failing end and leaves the path
as it is. The ECO does not touch it, and neither figure moves.

The chip
--------

``make eco-chip`` reads 1.0's chip database with the partition's new
abstract. The abstract equals 1.0's in size, its 50 pins and its 6
obstructions. Only the antenna figures of the ``scan_en`` pin differ
(largest area ratio on Metal4 40.9 against 4.9), because the router moved
that net's wire as a neighbour. The chip's antenna checks find no
violation. The chip's DEF, netlist and parasitics are those of 1.0, and its
GDS is 1.0's recipe with the partition's new GDS.

Sign-off of run E1
------------------

On run E1's layout, ``signoff run signoff/tcr_core_eco.toml`` passed every
check that it ran in four partial runs: structure, placement, antenna,
equiv, crossings, electrical, slack, frozen, clocks, routing, goals, lock,
size, grid, parasitics, corners, macros, constrained, exceptions, sdc, LVS
and DRC. The function checks ran on the bench of the same commit.

Final run
---------

Run 10 of the Bardolino-TCR runs (section Release 1.1 run) built the ECO
from empty at commit f80e2db, on 1.0's databases rebuilt in the same run.
Every figure above came out the same as in run E1: the same one register
changed, the same 17 gates and 14 leaves, 3 gates swept, 65 and 11 filler
cells taken out, 4 buffers, no change from timing repair, and the same
slack before and after in every mode and corner
(``build/tcr_core_eco/reports/slack_start.txt`` and ``slack_final.txt``).
The ECO's log::

    eco: 17 cells added from build/tcr_core_eco/eco/edits.txt
    eco: 3 dead cells removed: u_frame._5469_ u_frame._5467_ u_frame._5468_
    eco: 65 fillers taken out for 17 cells
    eco: 4 buffers added for fanout, slew and capacitance
    eco: 11 fillers taken out for 4 cells
    eco: timing repair changed 0 cells
    eco: added 87 cells, removed 75, resized 0, moved 0, rerouted 39 nets

In the slack report, the paths into ``cmd_start`` follow the scenes in the
order ``func`` slow, ``func`` fast, ``shift`` slow, ``shift`` fast, each with
its hold and then its setup groups; the lines carry no scene name of their
own. At ``func`` fast the hold slack into ``cmd_start`` went from +0.285 to
+0.279 ns and the setup slack from +6.960 to +6.961 ns.

Sign-off's frozen check in run 10 gave ``cells_added`` 21,
``cells_removed`` 3, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 61, within the goals, and both levels ended in ``SIGNOFF
PASS``::

    SIGNOFF PASS tcr_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tcr_chip_eco: 31 passed; not applicable: rebuilt, faults, record

Sign-off's figures of the ECO partition: setup +1.621 ns (``func``) and
+0.290 ns (``shift``) at the slow corner, hold +0.089 ns (``func``) and
+0.014 ns (``shift``) at the fast corner, 46,000 cells in the synthesis of
the patched RTL, 56,256 placed, 31.07 mW, 0.087% static drop. The chip:
setup +5.718 ns, hold +2.405 ns, 35.69 mW, no cell added or moved.
