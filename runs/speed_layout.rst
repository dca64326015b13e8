Bardolino-TCR release 3.0 layout runs
======================================

Release 3.0 lays out 2.0's design at a core period of 7.142 ns with 2.0's
floorplan, pins, grid and gated tree (Core partition floorplan, section
Release 3.0). These are the layout runs that decided its flow. Each ran in
the working build on 5 threads (``make speed-place``, ``speed-layout`` or
``speed-chip`` with ``THREADS=5``), and each idea was judged at detailed
placement, at the clock tree or at global routing before the layout was
routed. Runs S1 to S5 used 2.0's RTL, because 3.0's RTL patch came later. S1
used a stand-in of the functional constraints (1.0's with the core period
and the crossing bounds at 7.142 ns), and S2 on used 3.0's own.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - What changed
     - What it showed
   * - S1
     - 2.0's settings at 7.142 ns, placement
     - The 20 worst paths with ideal clocks are all SRAM reads, -0.173 to
       -0.176 ns. 2.0's reset tree leaves the multiplexer on a net of
       1,926 um at 1.73 ns slew, and repair put 373 buffers on its nets.
   * - S2
     - Reset tree sized to its loads and held
     - Every net within its limits, worst slew 0.32 ns, but the worst
       recovery ran through 17 buffers (5.316 ns with ideal clocks).
   * - S3
     - SRAM lead of 1.04 ns by 1.0's climb up each SRAM's branch
     - The registers' mean arrival moved from 1.961 to 2.636 ns once the
       SRAMs hung on the top nets.
   * - S4
     - Each SRAM on the nearest net of the whole tree that arrives early
       enough
     - Only two nets arrive early enough. The root's net drove seven SRAMs
       up to 1,576 um away, and the mean moved to 2.268 ns.
   * - S5
     - A chain of its own for each SRAM from the net after the clock port's
       buffer, gains of 6 to 17
     - The mean stays at 2.02 ns. With a gain of 13 the rings lead by 0.99
       to 1.01 ns and the others by 1.16 to 1.51 ns.
   * - S6
     - 3.0's RTL and constraints, first routed layout
     - The last report reads ``spi_miso`` at -0.315 ns in scan shift, and
       every other mode and corner positive.
   * - S7
     - ``signoff_timing`` on, as the Bardolino-TCR timer correlation asks
     - ``spi_miso`` at -0.153 ns.
   * - S8
     - ``u_spi.miso`` clocked 0.24 ns earlier
     - ``spi_miso`` at +0.073 ns. Sign-off's slack check passed, and its
       electrical check failed on a fanout of 10 at ``clkbuf_0_core_clk``.
   * - S9
     - SRAM chains joined in the two nearest pairs, ``u_spi.miso`` 0.49 ns
       earlier
     - Sign-off's slack, electrical and clock checks passed. ``u_ring0``,
       joined with ``u_loop_state``, led by 0.90 ns only.
   * - S10
     - Pairs chosen by their distance apart plus their distance from the
       port buffer
     - The final layout. Sign-off's slack, electrical and clock checks
       passed with +0.445 ns of setup and +0.094 ns of hold.

SRAM reads and their clocks
---------------------------

At placement (S1) every one of the 20 worst paths was an SRAM read into its
register, for example::

    u_acq.u_sum1.g_macro.u_macro/A_DOUT[31] (sg13g2_sdfrbpq_1) u_acq.u_accum.word1[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   -0.176

The rest of 2.0's netlist met 7.142 ns with ideal clocks, so the reads set
the SRAM clocks' lead. Its derivation gives 1.032 ns (Core partition
floorplan, section Release 3.0).

1.0's flow moves each SRAM pin up its own branch and hangs it there through a
buffer beside the SRAM. For 1.04 ns that branch is two levels below the root,
and in S3 the SRAMs' wires to those nets slowed every register below them::

    macro clocks: registers' mean arrival 1.961 ns, target for the SRAMs 0.921 ns
    macro clock: u_acq.u_acq_code.g_macro.u_macro arrives 1.363 ns, 1.273 ns before the registers' mean

The lead against the new mean held, but the registers' mean arrival grew by
0.6 ns, and hold repair found 866 endpoints against 813 in 2.0. Taking the nearest net of the whole tree (S4) found only the two
top nets early enough. The fix (S5) gives each SRAM a chain of its own from
the net after the clock port's buffer, sized to its wire and held, and leaves
the tree as the tree builder built it. Links shorter than about 0.8 mm made
the chains slower, and gains above 13 changed nothing. The rings, 1.9 mm
from the clock pin, came out 0.02 to 0.05 ns short of the lead.

Sign-off's electrical check failed S8 on the chains themselves::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_core_clk/X 10 (at most 8)

S9 joins pairs of SRAMs until that net drives 8 pins. Joining the nearest
pair put ``u_ring0`` behind a buffer shared with ``u_loop_state``, and its
lead fell to 0.90 ns. S10 counts each pair's distance from the port buffer
too, so that the two north and two middle 512x32 macros share chains and the
rings keep their own. ``u_ring0`` then leads by 0.988 ns and ``u_ring1`` by
1.042 ns.

Reset tree
----------

2.0's tree, built on 3.0's netlist in S1, left the bypass multiplexer
(``sg13g2_mux2_2``) on a net of 1,926 um to its three trunk buffers, at a slew
of 1.73 ns. Repair then put 373 buffers on the tree's nets, as it did in 2.0,
whose worst recovery path ran through 26 buffers.

S2 builds the tree to its loads and checks every net against the fanout and
the Liberty limits. With its nets free, repair still put 337 buffers on 284
of its 1,596 nets, which broke no limit (worst slew 0.337 ns): it shrank the
leaf buffers and split their loads. The tree's buffers and nets are therefore
held. The worst recovery path still ran through 17 buffers::

    reset recovery slow: to u_frame.u_rings.stat_ring_count[5]$_DFF_PN0_, arrival 5.316 ns, slack 1.233 ns, 17 buffers after the register

It left the tree at a buffer that synthesis had put on the reset net inside
``u_frame``, whose loads repair had strung into a chain of 8 buffers. The
tree now takes in such buffers with their loads, and at the same placement
the path ran through 8 buffers in 2.716 ns.

Scan output in scan shift
-------------------------

S6 read ``spi_miso`` at -0.315 ns in scan shift at the slow corner. In that
mode ``core_clk`` reaches ``u_spi.miso`` through the SPI clock multiplexer
and the SPI clock's own tree of six buffers::

    20.817 v clkbuf_leaf_0_core_clk_root45584/X (sg13g2_buf_16)
    21.101 v u_spi_clock_mux.u_cell/X (sg13g2_mux2_2)
    21.913 v clkbuf_leaf_11__546_/X (sg13g2_buf_4)
    21.949 ^ u_spi._293_/Y (sg13g2_inv_8)

With ``signoff_timing`` on (S7) the last report reads the reference pin at
its own corner's mean, which gave -0.153 ns. The flow then hangs the inverter
in front of ``u_spi.miso`` higher in that tree. A lead of 0.4 ns moved it by
0.24 ns and gave +0.073 ns (S8). A lead of 0.6 ns moved it by 0.49 ns and gave
+0.283 ns (S9), with the functional hold of ``spi_miso`` still outside the
worst 20 paths.

Before and after
----------------

2.0 is its released layout at 8.695 ns (Bardolino-TCR runs, section Release
2.0 runs, run L3), and 3.0 is S10 at 7.142 ns. The slacks are the flow's last
report, which in 3.0 reads sign-off's Liberty with each corner's own
reference pins.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 2.0
     - 3.0
   * - Setup, ``func`` slow and fast (ns)
     - +1.123, +3.838
     - +0.707, +2.351
   * - Setup, ``shift`` slow and fast (ns)
     - -0.196, +0.366
     - +0.314, +0.579
   * - Hold, slow and fast, both modes (ns)
     - +0.208, +0.059
     - +0.317, +0.104
   * - Worst path, ``func`` slow
     - reset recovery to ``u_track.u_loop.code_error_norm[13]``
     - read of ``u_ring0`` into ``ring0_word[18]``
   * - Worst recovery, slow: arrival, buffers
     - 7.309 ns, 26
     - 3.984 ns, 8
   * - SRAM clocks' lead on the registers' mean, slow (ns)
     - 0.57 to 0.69
     - 0.99 to 1.28
   * - Longest wire from ``A_DOUT`` to its register, placed (um)
     - 169
     - 43
   * - Cells placed, flip-flops, utilization
     - 53,071, 11,266, 55.2%
     - 52,855, 11,466, 55.9%
   * - Global route, edges over the adjusted capacity (both passes)
     - 21, 18
     - 13, 15
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

Every edge over its adjusted capacity in either layout still has free
tracks, so global routing ends with no overflow. The busiest edges of S10
lie at the mouth of the gap between ``u_sum0`` and ``u_sum1``, where the
sums' read registers meet the accumulator's nets, and at both ends of
``u_loop_state``.

Open and unchecked
------------------

* ``u_ring0`` leads by 0.988 ns, 0.044 ns short of the derived 1.032 ns.
  Its read has +0.686 ns at the slow corner.
* Repair would still put buffers on the reset tree's nets, by its own rule
  for nets into reset pins, if they were free. No sign-off check asks for
  them, and the tree is held instead. Any later change of the layout must
  keep the tree's and the SRAM chains' cells and nets.
* The flow times the slow and fast corners alone, so no clock arrival at the
  typical corner is reported.
* Only sign-off's slack, electrical and clock checks and its early checks
  were run on 3.0's layouts here. The whole sign-off runs of both levels, the
  chip's flat timing and the pad timing table belong to the checks of 3.0
  and are not part of these runs.
* One inferred clock gate stands 209 um from the centre of the registers
  that it clocks (2.0's largest was 70.5 um). It was not examined.
* The rebuilds of 1.0 and 2.0 were compared with their digests after the
  last change of a shared flow script. 1.1's ECO was not rebuilt.
