Bardolino-TCR runs
==================

One row per run of either level that decided something: the core partition
``tcr_core`` and the chip ``tcr_chip``. Slack is the worst setup slack at
``slow_1p08V_125C`` in ``func`` mode, with 5% OCV and 0.26 ns uncertainty, in
ns. Placement runs use ideal clocks, and routed runs give the sign-off
command's figures on the extracted layout. Hold is the worst hold slack over
both modes and corners. Area is the standard-cell area without the
627,786 um2 of SRAM. The chip's first runs, on the partition's interim
abstract, are kept in the chip assembly runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - core
     - before 5e3ed52
     - synthesis
     - -1.21 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,826
     - n/a
     - `First synthesis and sizing`_
   * - 2
     - core
     - fe95fa0
     - synthesis
     - -1.03 (ideal wires), +0.25 (layout estimate)
     - -84.6
     - n/a
     - n/a
     - n/a
     - 46,010
     - 1,507,673 (with SRAM)
     - `First synthesis and sizing`_
   * - 3
     - core
     - 24b47eb
     - detailed placement, four chains stitched
     - +1.370
     - 0.000
     - n/a
     - n/a
     - n/a
     - 46,010 before repair
     - 1,043,322 before repair, 53.2% utilization after it
     - `First placement`_
   * - 4
     - core
     - 18e9148 (RTL 0132542)
     - routed, filled, GDS; whole sign-off run but mutants and coverage
     - +1.514 (shift mode +0.347)
     - 0.000
     - +0.055 (shift, fast)
     - 0
     - 0 (router and the kit's deck with its extra rules)
     - 55,041 placed, 43,193 logic
     - 1,139,231, 54.9% utilization
     - `First routed partition`_
   * - 5
     - core
     - 228bdc7 (RTL 0132542)
     - routed, metal fill, GDS, views; whole sign-off run, every check
       passed
     - +1.508 (shift mode +0.259)
     - 0.000
     - +0.077 (shift, fast)
     - 0
     - 0 (router and the kit's deck)
     - 55,146 placed, 43,193 logic
     - 1,139,178, 54.9% utilization
     - `Second routed partition`_
   * - 6
     - core
     - f85c215 (layout of 228bdc7)
     - whole sign-off run, ``SIGNOFF PASS``
     - +1.508 (shift mode +0.259)
     - 0.000
     - +0.077 (shift, fast)
     - 0
     - 0
     - 55,146 placed, 43,193 logic
     - 1,139,178, 54.9% utilization
     - `Second routed partition`_
   * - full3, full4
     - chip
     - 228bdc7 (RTL 0132542)
     - routed, seal ring, fill, GDS; whole sign-off run but mutants; open
       on electrical, gatesim and drc
     - no negative slack (partition's views)
     - 0.000
     - no negative slack
     - 0
     - 0 (router); the kit's deck not finished
     - 25 diodes, 64 pads
     - n/a
     - chip assembly runs
   * - 7
     - core
     - 469cd5a (RTL 119edcf)
     - routed, filled, GDS, views; slack, electrical and clocks, then DRC
       and LVS
     - +1.623 (shift mode +0.289)
     - 0.000
     - +0.014 (shift, fast)
     - 0
     - 0
     - 56,238 placed, 43,260 logic
     - 1,148,708, 55.2% utilization
     - `Closure of both levels`_
   * - 8
     - chip
     - 3932729 to 5a0dd9a
     - routed, filled, GDS; electrical, slack, LVS, then DRC with the
       partition as a signed-off black box
     - no negative slack (partition's views)
     - 0.000
     - no negative slack
     - 0
     - 219,327 fill markers of the extra rules, then 0
     - 25 diodes, 64 pads
     - n/a
     - `Closure of both levels`_
   * - 9
     - both
     - 07416db (RTL 119edcf); chip again at ebd8fed
     - ``make signoff`` in a clean checkout: both levels rebuilt, whole
       sign-off runs, every project script; ``SIGNOFF PASS`` at both levels
     - core +1.623 (shift +0.289); chip +5.729
     - 0.000
     - core +0.014 (shift, fast); chip +2.405
     - 0
     - 0
     - 56,238 placed, 43,260 logic
     - 1,148,708, 55.2% utilization
     - `Final run`_
   * - E1
     - both, ECO
     - d91672f (1.1 patches on RTL 119edcf)
     - development run of the ECO on run 9's build: partition and chip
       ECO, partial sign-off runs of ``tcr_core_eco`` and the chip's ECO
       checks, all passing
     - core +1.621 (shift +0.290)
     - 0.000
     - core +0.014 (shift, fast)
     - 0
     - 0
     - 21 added, 3 removed, 0 moved
     - 1,148,873, 55.2% utilization
     - Bardolino-TCR release 1.1 ECO
   * - 10
     - both, 1.0 and ECO
     - f80e2db (1.0 RTL 119edcf; 1.1 patches in ``eco/``)
     - ``make signoff`` in a clean checkout: 1.0 rebuilt and signed off,
       the ECO of both levels built and signed off, every project script
       on both layouts; ``SIGNOFF PASS`` at all four configurations
     - 1.0 core +1.623, chip +5.729; 1.1 core +1.621 (shift +0.290),
       chip +5.718
     - 0.000
     - core +0.014 (shift, fast) in both; chip +2.405
     - 0
     - 0
     - 1.1: 56,256 placed, 21 added, 3 removed, 0 moved
     - 1.1: 1,148,873, 55.2% utilization
     - `Release 1.1 run`_
   * - R1.1
     - both, ECO
     - the build of run 10, read at the release commit
     - ``signoff run --release`` on ``tcr_core_eco`` and ``tcr_chip_eco``
     - as run 10
     - 0.000
     - as run 10
     - 0
     - 0
     - as run 10
     - as run 10
     - Bardolino-TCR release record, section Release 1.1
   * - D1
     - both, 1.0 and ECO
     - bb6570a
     - rebuild of release 1.1's commit from empty for the digests of both
       releases (``runs/digests.tsv``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as run 10
     - as run 10
     - `Release 2.0 runs`_
   * - L1
     - core, 2.0
     - the scripts of 2d9c62c before it was committed, with groups of
       four or more and no patch in ``lp/``
     - routed; partial sign-off (power, slack, clocks, electrical):
       25.357 mW, over the 25.0 mW goal
     - +0.092 (shift)
     - 0.000
     - +0.067
     - 0
     - 0
     - 244 inferred gates
     - n/a
     - `Release 2.0 runs`_
   * - L2
     - core, 2.0
     - 2d9c62c (RTL 1.1 with ``lp/01_register_writes.patch``)
     - routed; partial sign-off: 22.200 mW
     - +0.088 (shift)
     - 0.000
     - +0.073
     - 0
     - 0
     - 353 inferred gates
     - n/a
     - `Release 2.0 runs`_
   * - L3
     - both, 2.0
     - 66a321c (RTL 1.1 with ``lp/01_register_writes.patch``)
     - routed; whole sign-off of ``tcr_core_lp`` (``SIGNOFF PASS``,
       recorded) and of ``tcr_chip_lp`` (recorded), every project script
     - core +1.588 (shift +0.077)
     - 0.000
     - core +0.078
     - 0
     - 0
     - 53,071 placed, 42,987 after synthesis
     - 1,146,010, 55.2% utilization
     - `Release 2.0 runs`_
   * - 11
     - both, 1.0, 1.1 and 2.0
     - 8eb4d13, moved to 6bb8a89 and b4fae84 for 2.0's recorded figures
     - ``make signoff`` in a clean checkout: every release rebuilt, 1.0 and
       1.1 equal to their digests, ``SIGNOFF PASS`` at all six
       configurations (2.0's under ``--release``), every project script on
       each layout, each release's views; 123 minutes
     - 1.0 and 1.1 as run 10; 2.0 as run L3
     - 0.000
     - 1.0 and 1.1 as run 10; 2.0 as run L3
     - 0
     - 0
     - as runs 10 and L3
     - as runs 10 and L3
     - `Release 2.0 runs`_
   * - R2.0
     - both, 2.0
     - the build of run 11
     - ``signoff run --release`` on ``tcr_core_lp`` and ``tcr_chip_lp``,
       inside run 11
     - as run L3
     - 0.000
     - as run L3
     - 0
     - 0
     - as run L3
     - as run L3
     - Bardolino-TCR release record, section Release 2.0

First synthesis and sizing
--------------------------

The first synthesis of the full RTL, with ``ACQ_CORRELATORS`` at 32, gave
55,826 cells. The tracking engine was then reworked (two shared adders per
channel over three cycles, one chip fetched at a time), which brought it
from 27,063 to 17,405 cells. The integrated RTL (run 2) gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_acq`` (32 correlators)
     - 19,926
   * - ``u_track``
     - 17,405
   * - ``u_frame``
     - 4,085
   * - ``u_regs``
     - 3,038
   * - ``u_input``
     - 1,163
   * - ``u_spi``
     - 220
   * - top, clock muxes, reset synchronizers
     - 190
   * - ``tcr_core``
     - 46,010 (11,239 registers)

A trial at 48 correlators gave 27,369 cells for ``u_acq``, so one correlator
costs about 466 cells: 129 flip-flops for its two segments and the shadow
registers, 64 shadow multiplexers and two 16-bit adders. The counts allowed
for N are 32, 33, 35, 36, 38, 39, 41 to 50, 53, 54, 57, 59, 62 and 64. Every
one of them puts the core above 31,000 cells, and 32 comes nearest, so
``ACQ_CORRELATORS`` is 32. The core is therefore about 48% above the
specification's size of about 31,000 cells (within its ceiling of 62,000).
The excess comes from the correlators' second segment, which the review
finding R14 asked for, and from tracking and framing registers that the
architecture's estimates left out. This miss is listed in
``signoff/pending`` under ``core_size``.

First placement
---------------

The flow sized the core at 1,572.48 x 2,044.98 um (1.30:1) for 52.0%
utilization before buffering, placed the nine SRAMs in their three strips,
swapped 11,239 flip-flops for scan flops and stitched four chains of 2,809
to 2,810 flops with 8 lockup latches. After repair the worst setup slack is
+1.370 ns, against a bar of -0.43 ns (5% of the period), with no
slew, load or fanout violation. The ten worst paths all start at an SRAM
read pin, such as::

    u_frame.u_ring0.g_macro.u_macro/A_DOUT[30] -> u_frame.u_port.ring0_word[30]/D   1.370
    u_acq.u_sum1.g_macro.u_macro/A_DOUT[1]     -> u_acq.u_accum.word1[1]/D          1.375
    u_acq.u_snap1.g_macro.u_macro/A_DOUT[15]   -> u_acq.u_feed.snap1_data[15]/D     1.375

so the logic has room and the SRAM access time (6.4 ns for the 512x32)
sets the margin, as planned. The worst logic path, the tracking carrier
phase adder, has +1.384 ns. The static drop estimate of the flow, with an
assumed activity, is 0.24% on VDD and 0.23% on VSS. Clocks are ideal here:
the clock tree, hold and the SRAM clock advance of about 0.5 ns are not in
these figures.

First routed partition
----------------------

The flow went on from the placed partition through the clock tree, global
and detailed routing, fill and extraction, and the GDS was merged from the
routed DEF and the kit's cell and SRAM layouts. Each stage took under two
minutes on 8 threads, and the whole flow from the netlist to GDS about seven.

The tree starts from a root buffer at the core centre (791, 1,026 um), fed
from the ``core_clk`` pin in the north strip's second gap. The tree builder
balanced the registers to 1.79 to 1.95 ns at the slow corner, and each SRAM
clock pin was then moved up its branch, behind a buffer of its own, until it
arrived 0.47 to 0.85 ns ahead of the registers' mean of 1.87 ns. After the
constraints were read again with the tree built, setup needed no repair
(worst slack +1.43 ns), and hold repair at a margin of 0.1 ns added 920
buffers. Global routing left no gcell edge over its capacity once the
adjustments were counted, the detailed router ended with no violation, and
check_antennas found none after 25 diodes at the input pins.

The sign-off command then ran every check but mutants and coverage on
that layout (96 minutes on 8 threads, 57 of them in the kit's extra DRC
rules, which run on one core). Every check passed on the layout except two,
and the rest failed only because their pending rows no longer matched a
failure:

.. code-block:: text

    OPEN  crossings    11 of 12 items passed, 353 s
            fail unlisted/func: 39 crossings with no [[crossing]] entry: u_spi.armed (spi_cs_n) to u_spi.tx_shift[9] (spi_sclk)
    OPEN  electrical   18 of 19 items passed, 605 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    FAIL  drc          3 of 4 items passed, 5793 s
            fail pending/*: nothing fails under the pending row tcr_core:drc: remove the row

The arming flag of the SPI frame logic releases that logic's asynchronous
reset, which the configuration listed only at the ``spi_cs_n`` port; its
crossing is now listed with its reason. The scan inputs had no port buffer
because the port buffering skips an input held by case analysis, and
``scan_in`` is held at 0 in ``func``; the detailed placement now frees them
first. The main figures of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, slow / typical / fast
     - +1.514 / +3.614 / +3.793 ns
   * - Setup slack, ``shift``, slow
     - +0.347 ns
   * - Hold slack, ``func``, slow / fast
     - +0.282 / +0.096 ns
   * - Hold slack, ``shift``, fast
     - +0.055 ns
   * - ``core_clk`` mean arrival, slow / fast
     - 1.800 / 0.778 ns
   * - Clock skew, largest clock-pin slew
     - 0.406 ns, 58 ps
   * - Power at the typical corner, workload run
     - 31.2 mW (clock 10.2 mW)
   * - Static IR drop
     - 0.07% (0.84 mV)
   * - Wire length, vias
     - 3.09 m, 427,247

The flow's own timing of the extracted layout read +1.174 ns of setup and
+0.061 ns of hold, a little below the command's figures, because its corner
SPEFs then scaled resistance as well as capacitance. They now scale the
capacitance alone, 12% up and down, as the command does.

The scan shift simulation on this netlist found chain 1 two cycles longer
than its 2,811 flops (see the record of the simulation checks). The chain
list now states each chain's shift length, and the check passes against it.

Second routed partition
-----------------------

Three faults that the chip and the project's scripts found in run 4 were
mended in the partition, each with a rebuild from the netlist to GDS and a
partial sign-off run, before the whole run of commit 228bdc7:

.. list-table::
   :header-rows: 1

   * - Found by
     - Fault
     - Fix
   * - the chip's density deck
     - no metal fill in the partition, so the chip's Metal2 reached 30.7%
       of the die against 35%
     - the final stage fills Metal2 to Metal5 by the project's own rules
       (Metal2 of the partition 37.6%, Metal5 55.2%)
   * - the chip's sign-off, electrical
     - the ``cmd_clk`` pin drove 0.31 pF against its driver's 0.3 pF,
       because the chip's wires from the pins to the pads reach 0.44 pF
     - every core output is loaded with 0.5 pF in the constraints
   * - the partition's sign-off, electrical, after that rebuild
     - one leaf of the ``core_clk`` tree drove 9 loads against the limit of
       8, after an SRAM's clock buffer joined a full cluster
     - the early SRAM clocks pass over nets that already drive 8 loads

The sign-off run of the partition without mutants and coverage that came
between (run ``tcr_core.full3``, on the filled partition with 0.1 pF loads)
passed every check that it reached before it was stopped for the rebuild.
The whole run of commit 228bdc7 took 69 minutes on 8 threads and passed all
28 checks that apply. It failed only on its own pending row for the record,
which the run then wrote to ``runs/signoff.csv``:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1672 s
    PASS  lvs          12 of 12 items passed, 1720 s
    PASS  gatesim      20 of 20 items passed, 2735 s
    PASS  mutants      2 of 2 items passed, 3883 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row tcr_core:record: remove the row
    SIGNOFF FAIL tcr_core (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Setup slack, ``func``, slow / typical / fast (ns)
     - +1.514 / +3.614 / +3.793
     - +1.508 / +3.658 / +3.826
   * - Setup slack, ``shift``, slow (ns)
     - +0.347
     - +0.259
   * - Hold slack, ``func`` slow / fast, ``shift`` fast (ns)
     - +0.282 / +0.096 / +0.055
     - +0.263 / +0.107 / +0.077
   * - ``core_clk`` mean arrival, slow / fast (ns)
     - 1.800 / 0.778
     - 1.943 / 0.838
   * - Clock skew, largest clock-pin slew
     - 0.406 ns, 58 ps
     - 0.319 ns, 59 ps
   * - Power at the typical corner (clock)
     - 31.2 mW (10.2 mW)
     - 30.8 mW (9.6 mW)
   * - Static IR drop
     - 0.07%
     - 0.07%
   * - Placed cells, wire length, vias
     - 55,041, 3.09 m, 427,247
     - 55,146, 3.12 m, 428,536

Mutants and coverage ran in the same whole run for the first time: 27 of 30
mutants and 17 of 20 in control logic were caught, and coverage passed
(``runs/coverage.rst``).

With the record's pending row removed, the whole run was repeated on the same
layout at commit f85c215 (run 6, 55 minutes on 10 threads). It compared its
figures with ``runs/signoff.csv``, found them equal, and ended::

    PASS  mutants      2 of 2 items passed, 3299 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tcr_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The check target in a clean clone
---------------------------------

``.ci/run`` ran in a clean clone of commit b13776b with an empty HOME, in
37 minutes on 8 threads, with the sign-off runs of the partition and the chip
beside it on the same machine. Every step passed: its log ends with the
floorplan check's 0 faults and shows no make error. The exit code itself was
not captured. The mutant draw
took 1,884 s of it and coverage 323 s.

Testbench run times
-------------------

The sign-off command ran the eight runs of the testbench on the RTL in its
simulator (Verilator, ``-O1``), on the RTL of commit 0132542 with the bench
of commit 558e675:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Seconds
     - Core cycles per second
   * - ``acq``
     - 2,794,632
     - 51.3
     - 54,441
   * - ``acq_limits``
     - 2,851,616
     - 49.9
     - 57,178
   * - ``cltu``
     - 5,796,517
     - 100.0
     - 57,943
   * - ``frame``
     - 104,170
     - 1.9
     - 53,890
   * - ``fullscale_track``
     - 903,487
     - 15.3
     - 59,132
   * - ``regs``
     - 1,281,513
     - 20.8
     - 61,643
   * - ``resets``
     - 363,696
     - 7.3
     - 49,917
   * - ``workload``
     - 682,931
     - 12.1
     - 56,356
   * - all
     - 14,778,562
     - 258.6
     - 57,137

The simulator runs about 55,000 core cycles a second on this design, so the
runs take 259 s together against an aim of 40 s. The end-to-end CLTU
run alone needs 5.8 million cycles (100 s), as the design review expected, and
stays in the bench. Building the bench takes about 12 minutes of one core,
most of it in one function that holds the testbench's inlined tasks. The
length of the runs is why mutants have not been run yet (see
``signoff/pending``). In the team's simulator (``make bench``) the eight runs
took about 17 minutes together.

Run ``acq_limits`` first failed in Verilator only, on the bench's own
expected peak for code period 1 (1,458 from the chip against 1,467). A dump
of both sample streams showed the chip's DC-removed samples right and the
bench's DC model off by one from sample 1, because the model carried a value
across the reset edge. The model now starts at the chip's first sample
(commit e3cfbb1), and all eight runs pass in both simulators: 286 s in all
in the sign-off command's run.

The check target
----------------

``make check``, the README's test command, took 497 s on 8 threads in a clean
copy of commit 24b47eb (function checks of both levels 170 s each, synthesis
15 s, the flow through stitching 36 s, equivalence 17 s, early sign-off 78 s,
floorplan check 7 s).

First mutant draw
-----------------

The sign-off command drew 50 mutants on ``tcr_core`` (commit e3cfbb1 with
the bench of that commit) and ran the eight runs against each, in 1,195 s on
12 cores. The control draw passed. The draw over all modules caught 20 of
30 (66.7%, 85% needed). The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 0
     - ``acq_feed.v:183`` ``stage1_fill_first`` inverted
   * - 5
     - ``clock_gate.v:9`` a correlator gate's ``test_en`` stuck at 0
       (test mode only)
   * - 6
     - ``acq_accum.v:291`` ``distance`` never reset
   * - 16
     - ``code_port.v:60`` ``do_write`` stuck at 1 in the memory enable
   * - 17
     - ``reset_sync.v:24`` the ADC reset bypass's ``test_mode`` stuck at 0
       (test mode only)
   * - 23
     - ``sync_2ff.v:11`` stage 1 of the FIFO's read-pointer synchronizer,
       bit 3, stuck at 0 (it only feeds the full flag)
   * - 25
     - ``acq_array.v:38`` ``unload`` inverted in the shadow gate's enable
   * - 27
     - ``mul16.v:25`` operand bit 5 of the loop multiplier stuck at 1
   * - 28
     - the code port's grant for user 7 inverted
   * - 29
     - ``loop_engine.v:359`` ``service_fresh`` stuck at 0 in the error step

They are the next work of the testbench: a search whose result depends on
the fill order of the code line, a full-scale loop update that uses bit 5 of
both operands, code writes during tracking of user 7, and a dump right after
a channel start. The draw in the control logic left four survivors, within
its bar.

With the core's mutant draw added, ``make check`` took 34 minutes in a clean
clone of commit ad32d1c on 8 threads (function checks of the core 1,760 s,
of which the mutants 1,594 s, and of the chip 160 s), and ended with exit
code 0: every failing item is on the pending list.

Closure of both levels
----------------------

The first full pass left the chip open on its MISO pad, its gate-level
simulation and its DRC, and the flat timing missed ``spi_miso`` in scan shift
(design review rows L4 to L7). These runs closed them on one rebuilt layout
of each level, built at 8 threads from commit 469cd5a onwards. The layout
flow now takes the outline frozen at RTL freeze (1,582.08 x 2,052.54 um), so
the chip's die and pad ring stay as they were.

``spi_miso`` moved to a plain ``sg13g2_IOPadOut16mA`` pad, driven at all
times (row L4), and the partition lost ``spi_miso_oe``. Synthesis then gave
46,154 cells. The partition's pad budgets were derived again from the flat
arrival at its pins (row L5), every output got one ``sg13g2_buf_8``, and the
flow holds ``spi_miso`` to its scan shift budget through a margin of its own.
The first rebuild, without that margin, missed by 1.26 ns::

    fail output_setup/shift/slow_1p08V_125C: -1.256 ns (at least 0), u_spi.miso$_DFF_NN0_/Q to spi_miso
    fail recovery/shift/slow_1p08V_125C: -0.33308 ns (at least 0), rst_n to u_frame.u_search.framer[2].cut$_DFFE_PN0P_/RESET_B

The MISO flip-flop stood far from its pin behind a ``buf_1`` inserted for its
wire and the output buffer, which the flow had sized down to ``buf_4``,
because in functional mode the path has half an SPI period. The ``rst_n``
miss was the 7.0 ns bound applied in scan shift, where every reset comes
straight from the pad through the bypass muxes, and the tester moves
``rst_n`` like every other input, so the shift bound became 18.0 ns at the
core and 20.0 ns at the chip. With the margin the flip-flop stands beside
its pin and drives a ``buf_16``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 6's layout)
     - After
   * - ``spi_miso`` in scan shift, flat, slow corner
     - -0.764 ns
     - +0.789 ns
   * - Flat timing, worst setup (``func`` slow, ``shift`` slow)
     - +1.052, -0.764 ns
     - +1.282, +0.789 ns
   * - Flat timing, worst hold (``func`` fast, ``shift`` fast)
     - +0.070 ns, n/a
     - +0.077, +0.016 ns
   * - Pad table, ``spi_miso`` in scan shift ahead of the strobe
     - 9.23 ns (10 ns needed)
     - 10.79 ns
   * - Partition, worst setup slack over both modes
     - +0.259 ns (``shift``)
     - +0.289 ns (``shift``)
   * - Partition, worst hold slack
     - +0.077 ns (``shift``, fast)
     - +0.014 ns (``shift``, fast)

The partition's hold slack in scan shift fell to 0.014 ns (a lockup latch
into the snapshot words), because the flow times only the functional mode.
It passes, but with little room.

The chip's DRC, with the partition's passing report named in its
``tcr_core`` entry (row L6), took the partition as a signed-off black box
and reached the kit's extra rules for the first time. They marked the
chip's own device fill: 140,067 GFil.c and 79,260 GFil.j markers, GatPoly
fill 0.3 um apart and Activ fill not enclosed by GatPoly fill. Each Activ
square of the fill now lies under a GatPoly square that overhangs it by
0.2 um. A test patch under the same rules gave 770 GFil.c markers for the
old pattern and none for the new. The chip's DRC then passed every counted
rule in 30 minutes on 8 threads, of which the extra rules took about 2 and
density 18. It notes the partition as ``passed in
build/signoff/tcr_core/report.json`` and does not count 829 Pad.fR markers
where the kit's bond pads meet its I/O cells.

The chip's electrical check passed with every output pad's 10 pF inside its
tables (15 pF for the 16 mA pads, 30 pF for the 30 mA pads), and its LVS with
the partition as a signed-off black box.

Final run
---------

Run 9 was ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``
in a clean checkout of commit 07416db, with ``build/`` a link to an empty
folder. It took 86 minutes, with CI running beside it at a lower priority:

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis, the partition's layout to GDS and views
     - 4
   * - The partition's whole sign-off run (mutants 37 of it)
     - 37
   * - The chip's layout, GDS, seal ring and fill
     - 6
   * - The chip's whole sign-off run (DRC 30, mutants 31, side by side)
     - 31
   * - Scan shift, four-state, latency, flat timing, pad timing, layout
       metrics and the hand-off views
     - 8

The verdicts::

    SIGNOFF PASS tcr_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL tcr_chip (not signed off): 27 passed; failed: mutants, gatesim; not applicable: lock, frozen, rebuilt, faults, record
            fail pending/*: nothing fails under the pending row tcr_chip:gatesim: remove the row
            fail pending/*: nothing fails under the pending row tcr_chip:mutants: remove the row

The chip failed only on its two pending rows, whose checks passed: the
gate-level simulation from every start on both netlists, and the mutant draw
with 29 of 30 and 18 of 20 caught. With the list emptied (commit ebd8fed,
which changes no design, layout, constraint or script), the chip's whole
run was repeated on the same build with ``make signoff-chip``. ``lock`` is
not applicable in a checkout outside the workspace, where no copy of the
locked limits sits beside the project, and ``record`` wrote the figures
into ``runs/signoff.csv`` (``--record``). The project's scripts all passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make scan-shift``
     - PASS: chains of 2,811, 2,812, 2,810 and 2,811 cycles, every flip-flop
       at its listed position; four self-tests fail as they must
   * - ``make four-state``
     - PASS on the RTL and the routed netlist; ``spi_miso`` low in reset
       and outside frames
   * - ``make latency``
     - PASS on the RTL and the routed netlist: loop 13 cycles, strobe 4 from
       the decision register and 5 from the decision, every user
   * - ``make flat-timing``
     - PASS: ``func`` +1.282 / +0.077 ns, ``shift`` +0.789 / +0.016 ns
       (setup at slow, hold at fast)
   * - ``make pad-timing``
     - PASS: 70 figures, least margin 0.79 ns (``spi_miso`` in scan shift)
   * - ``make layout-metrics``
     - PASS

The main figures of both levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tcr_core``
     - ``tcr_chip``
   * - Worst setup slack, slow corner
     - +1.623 ns (``func``), +0.289 ns (``shift``)
     - +5.729 ns (``func``), +18.874 ns (``shift``)
   * - Worst hold slack
     - +0.088 ns (``func``, fast), +0.014 ns (``shift``, fast)
     - +2.405 ns (``shift``, fast)
   * - Power on the ``workload`` run, typical corner
     - 31.11 mW
     - 35.72 mW (pads 4.61 mW)
   * - Static drop
     - 0.087% (VSS), 0.068% (VDD)
     - 0.148% (VDD), 0.147% (VSS)
   * - Cells
     - 46,154 after synthesis, 43,260 logic, 56,238 placed
     - 25 diodes and 64 pads around the partition
   * - Die
     - 1,582.08 x 2,052.54 um, 55.2% utilization
     - 2,443 x 2,913 um
   * - Coverage, mutants
     - 100% lines, 99.74% branches; 27 of 30, 17 of 20
     - 100% lines, 99.74% branches; 29 of 30, 18 of 20
   * - Bench, all runs
     - 327 s
     - 319 s

Survivors of the mutant draws, which need better tests and are not yet
caught:

* partition: ``acq_accum.v:291`` (``distance`` never reset),
  ``code_port.v:60`` (``do_write`` stuck at 1 in the memory enable),
  ``acq_array.v:38`` (``unload`` inverted in the shadow gate's enable),
  ``spi_slave.v:70`` (the fixed-address flag's load inverted),
  ``trk_channel.v:141`` (channel 2's chip advance stuck at 1),
  ``acq_corr.v:33`` (correlator 15's restart inverted);
* chip: ``trk_channel.v:92`` (channel 2's ``code_request`` stuck at 1),
  ``acq_accum.v:349`` (``read0 | write0`` stuck at 1 in the sum memory's
  enable), ``cltu_search.v:41`` (framer 4's upright test stuck at 0).

Not checked in this run: the typical corner in flat timing, the latencies
under contention, and hold in scan shift inside the layout flow, which times
the functional mode only.

CI ran ``.ci/run`` in clean clones with an empty ``HOME``, beside these
runs and at a lower priority: on commit 07416db it ended with exit 0 in
52 minutes, and on commit af57531, the release commit, with exit 0 in
32 minutes. Both are over the aim of 20 minutes, because the partition's
mutant draw and coverage run the bench many times.

Release 1.1 run
---------------

Run 10 was ``make signoff THREADS=8 SIGNOFF_JOBS=7
ECO_SIGNOFF_ARGS=--record`` in a clean checkout of commit f80e2db, with
``build/`` a link to an empty folder. It took 143 minutes (08:28 to 10:51
UTC): 1.0's layouts at both levels first, then 1.0's and 1.1's sign-off and
scripts side by side, each sign-off run on 7 jobs. The verdicts::

    SIGNOFF PASS tcr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcr_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tcr_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tcr_chip_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff 1.0: every step passed
    signoff 1.1: every step passed
    signoff: every level and script of both releases passed

``lock`` passed at all four, and 1.0's ``record`` check compared its figures
with release 1.0's and passed; the ECO's ``record`` wrote its figures into
``runs/signoff.csv`` (``--record``, committed in 555f298). 1.0's figures
equal run 9's: setup +1.623 ns (``func``) and +0.289 ns (``shift``), hold
+0.014 ns, chip +5.729 ns and +2.405 ns.

On the ECO layout, the project's scripts gave: the chain and order lists
equal to 1.0's, scan shift of the four chains intact in 2,811, 2,812, 2,810
and 2,811 cycles with every flip-flop at its listed position; no control
output unknown after reset on the RTL or the routed netlist; the loop
latency 13 cycles and the strobe 4 and 5 cycles for every user on both;
flat timing with no negative slack (``func`` +1.280 ns setup and +0.077 ns
hold, ``shift`` +0.789 ns and +0.016 ns); the pad table with every board and
tester figure met, least margin 0.79 ns at ``spi_miso`` in scan shift; and
the layout metrics. The figures of the ECO itself are in the Bardolino-TCR
release 1.1 ECO record.

The mutant draws of the 1.1 bench caught 27 of 30 and 19 of 20 in the
partition and 30 of 30 (two proved equivalent) and 19 of 20 in the chip;
1.0's draws in the same run caught 27 of 30 and 17 of 20, and 29 of 30 and
18 of 20 (Bardolino-TCR testbench, section Release 1.1 bench).

Release 2.0 runs
----------------

Run D1 rebuilt release 1.1's commit bb6570a from empty with ``make
THREADS=8`` (layouts of 1.0, the ECO of both levels) before any script of
2.0 was written. Every digest that the release plan quotes came out equal,
and ``runs/digests.tsv`` records them all. Each later change of a flow or
synthesis script was followed by a rebuild of 1.0 and 1.1 in the working
build and ``scripts/digests.py check``: 40 of 40 equal after the first 2.0
scripts (commit 2d9c62c) and again after the reset tree's change (commit
66a321c).

Run L1 was the first layout of 2.0: inferred gates for groups of four or
more, 1.1's RTL unpatched, and otherwise the scripts that commit 2d9c62c
holds. Sign-off's
power check read 25.357 mW, over the goal, with the register bank's 625
enable registers still clocked in every cycle (Bardolino-TCR power record,
section Register bank). Its timing, clock and electrical checks passed
(setup +0.092 ns, ``spi_miso`` in scan shift; hold +0.067 ns).

Run L2 added the register bank patch and groups of two or more: 22.200 mW,
with setup +0.088 ns and hold +0.073 ns at sign-off. Its reset tree was
rebuilt by later repairs into a chain of 14 buffers (5.517 ns to the
correlator register), so the tree's buffers are now held and its trunk
uses ``sg13g2_buf_8``.

Run L3 is the layout of release 2.0: commit 66a321c, with the reset tree's
buffers held and its trunk on ``sg13g2_buf_8``, built with ``make
lp-chip THREADS=8`` and signed off at the partition with ``signoff run
signoff/tcr_core_lp.toml -j 8 --record`` (50 minutes, beside CI)::

    SIGNOFF PASS tcr_core_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that it wrote were committed in 6bb8a89: 22.682 mW, setup
+1.588 ns (``func``) and +0.077 ns (``shift``, ``spi_miso``) at the slow
corner, hold +0.078 ns at the fast corner, 0.067% of static drop, 42,987
cells after synthesis and 53,071 placed. The ``rtl`` check noted, as at 1.0
and 1.1::

    not a full proof: 26 of 35339 compare points rest on 20000 random cycles (u_track.u_loop.u_multiplier.product[10], u_track.u_loop.u_multiplier.product[11], u_track.u_loop.u_multiplier.product[12] and 23 more)

The mutant draw of the patched RTL caught 28 of 30 and 19 of 20. The
survivors are mutants 6 and 25 of the whole draw and 92 of the control
draw, three of the four that survive 1.1's draw, for the reasons given in
the Bardolino-TCR testbench (section Release 1.1 bench).

On the same build, ``make lp-equiv`` proved the placed and the final
netlist equal to 2.0's RTL::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; [...] clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops); boxes, compared at their pins alone: 9

and ``make lp-checks`` passed every project script: the four chains intact
in 2,817, 2,819, 2,816 and 2,816 shift cycles with every flip-flop at its
listed position, through the gated clocks; no control output unknown after
reset on the RTL or the routed netlist; the loop latency 13 cycles and the
strobe 4 and 5 cycles for every user on both; flat timing with no negative
slack (``func`` +1.123 ns setup and +0.059 ns hold, ``shift`` +0.380 ns and
+0.059 ns); the pad table with every figure met, least margin 0.38 ns at
``spi_miso`` in scan shift; and the layout metrics. ``make lp-reset-path``
gave the recovery path from ``u_core_reset.stage2`` to
``u_acq.u_array.corr[20].u_corr.shadow[7]`` at the slow corner:

.. list-table::
   :header-rows: 1

   * - Layout
     - Arrival (ns)
     - Slack (ns)
     - Buffers after the synchronizer
   * - 1.0 (the same path in 1.1)
     - 7.088
     - +2.735
     - 17, 8 of them ``sg13g2_buf_1``
   * - Run L2, tree rebuilt by repairs
     - 5.517
     - +4.431
     - 14, 4 of them ``sg13g2_buf_1``
   * - Run L3, tree held
     - 4.519
     - +5.658
     - 10 (4 of the tree, 6 added on its longer nets), 1 ``sg13g2_buf_1``

The flow's own last report on L3, in both modes at both corners, has one
negative slack, at ``spi_miso`` in scan shift::

    worst slack func_slow: setup 1.123, hold 0.208
    worst slack func_fast: setup 3.838, hold 0.059
    worst slack shift_slow: setup -0.196, hold 0.208
    worst slack shift_fast: setup 0.366, hold 0.059

Sign-off times the same path at +0.077 ns and the chip's flat timing at
+0.380 ns. The flow's session reads every SDC and both corners in one
session, and its clock arrival at the MISO flip-flop is 0.12 ns past the
mean that the budget counts from. The gap to sign-off was not traced
further; 1.1 showed the same one (+0.164 against +0.289 ns).

CI (``.ci/run`` in a clean clone of commit a8d0191 with an empty ``HOME``
and a copy of the lock beside it) passed in 1,096 s, 18.3 minutes, beside
the partition's sign-off run of L3 on 8 jobs.

Run 11 was ``make signoff THREADS=8 SIGNOFF_JOBS=5
LP_SIGNOFF_ARGS=--release`` in a clean checkout of commit 8eb4d13, with
``build/`` a link to an empty folder and a copy of the lock beside the
checkout, from 23:19 to 01:22 UTC (123 minutes). The layouts of 1.0 and
2.0 were built side by side on 8 threads each, then the three releases went
side by side, each sign-off run on 5 jobs, so that the three took the
machine's 15 cores; memory peaked at 27 GB with another sign-off run of 7
jobs beside it. The checkout was moved forward twice while the run went
on, to 6bb8a89 before 2.0's partition sign-off started and to b4fae84
before its chip sign-off started. Those commits add 2.0's recorded figures
to ``runs/signoff.csv`` and change documents and 2.0's timing report
script, which had already run, and no file that a later step read.

The rebuilds of 1.0 and 1.1 gave every recorded digest::

    digests: 20 passed, 0 failed   (1.0)
    digests: 20 passed, 0 failed   (1.1)

The verdicts, with the time of each sign-off run::

    SIGNOFF PASS tcr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults          58 min
    SIGNOFF PASS tcr_chip: 31 passed; not applicable: frozen, rebuilt, faults                  26 min
    SIGNOFF PASS tcr_core_eco: 31 passed; not applicable: rebuilt, levels, faults              57 min
    SIGNOFF PASS tcr_chip_eco: 32 passed; not applicable: rebuilt, faults                      25 min
    SIGNOFF PASS tcr_core_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults       83 min, --release
    SIGNOFF PASS tcr_chip_lp: 31 passed; not applicable: frozen, rebuilt, faults               31 min, --release
    signoff 1.0: every step passed
    signoff 1.1: every step passed
    signoff 2.0: every step passed
    signoff: every level and script of the three releases passed

2.0's two runs are its release runs (``--release``): nothing open, and
``record`` compared 18 figures of the partition and 19 of the chip with
the rows of run L3 and passed. Every figure of run 11 equals run L3's, as
the builds are the same bit for bit: partition 22.682 mW, setup +0.077 ns,
hold +0.078 ns; chip 27.308 mW, setup +5.651 ns, hold +2.419 ns. 1.0's and
1.1's figures equal run 10's. Every project script passed on each release's
layout, and each release's hand-off views were gathered with their manifest
(``build/handoff``, ``build/handoff_1.1``, ``build/handoff_2.0``).

CI (``.ci/run`` in a clean clone of commit 8b04fc3 with an empty ``HOME``
and a copy of the lock beside it) passed in 957 s, 16.0 minutes, while run
11's chip sign-off of 2.0 ran on 5 jobs.
