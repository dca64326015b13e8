Bardolino-TCR simulation check runs
===================================

These runs of the project's own simulation checks decided something. The
checks are described in the Bardolino-TCR simulation checks. In runs 1 to 5
the RTL is at commit 0132542, and the benches and scripts at b34fefc. Their
netlist runs use the stitched netlist of ``make layout-global`` written at
13:29 UTC on 2026-12-21 (``scan_stitch.v``, SHA-256 ``010c32ae...``, and
``scan_chains.txt``, ``c556a767...``) and the routed ``final.v`` written at
13:33 UTC (``fec9261e...``). Runs 6 to 8 are described in `Order check, SPI
output pad and latencies on the netlist`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Input
     - Result
     - Verdict
   * - 1
     - ``make scan-shift``
     - ``scan_stitch.v``
     - chain 1 shifts in 2,813 cycles for 2,811 flip-flops
     - FAIL
   * - 2
     - ``make scan-shift``
     - ``final.v``, same chain list
     - as run 1
     - FAIL
   * - 3
     - ``make four-state``
     - RTL, then ``scan_stitch.v``
     - no unknown control output from reset on
     - PASS
   * - 4
     - ``make four-state-netlist``
     - ``final.v``
     - as run 3
     - PASS
   * - 5
     - ``make latency``
     - RTL
     - loop update 13, strobe 4 and 5 cycles for every user
     - PASS
   * - 6
     - ``make scan-shift``
     - ``final.v`` of 20:26 UTC and its chain list
     - every chain shifts in its listed cycles, all 11,242 flip-flops
       placed, ends as listed
     - PASS
   * - 7
     - ``make four-state``
     - RTL, then ``final.v`` of 20:26 UTC
     - no unknown control output, ``spi_miso`` low in reset and between
       frames
     - PASS
   * - 8
     - ``make latency``
     - RTL, then ``final.v`` of 20:26 UTC
     - loop update 13, strobe 4 and 5 cycles for every user in both runs
     - PASS

Scan shift: chain 1 is two cycles long
--------------------------------------

Every chain passed the ones, the random bits and the zeros without a changed
bit, and the ``CONTROL.ADC_RESET`` flip-flop held 1 with ``spi_cs_n`` high, so
no flip-flop is cleared in shift (review finding R10 holds). Chain 1,
however, needs two shift cycles more than it has flip-flops::

    chain  flops   lockups  measured  mismatches  result
    0      2811    2        2811      0           ok
    1      2811    6        2813      0           FAIL
    2      2810    0        2810      0           ok
    3      2810    0        2810      0           ok
    fault: chain 1: shifts through 2813 cycles, the chain list gives 2811 flops
    scan-shift: FAIL (1 faults)

Chain 1 holds the only two flip-flops on inverted clock branches, which the
stitch log lists as ``u_spi.u_start_clock_mux.u_cell (inverted): 1 flops``
and ``u_spi_clock_mux.u_cell (inverted): 1 flops``. These are the SPI
arming flag and the ``spi_miso`` register, both clocked on the falling edge.
The stitch puts each of them alone between two flip-flops of the main branch,
with a lockup latch on both sides::

    sg13g2_dllrq_1 scan_lockup_1_2 (.D(\u_acq.u_feed.stage3_segment ), .GATE_N(core_clk), ...
    sg13g2_sdfrbpq_1 \u_spi.miso$_DFF_NN0_  (.Q(spi_miso), .CLK(\u_spi._148_ ), .SCD(scan_lockup_1_2_Q), ...
    sg13g2_dllrq_1 scan_lockup_1_3 (.D(spi_miso), .GATE_N(\u_spi._148_ ), ...

The first latch opens while ``core_clk`` is low, so the falling-edge
flip-flop takes the value of the cycle before. The second latch is gated by
the inverted clock and opens while ``core_clk`` is high, so the next rising
edge again takes the value of the cycle before. Each such block therefore adds
one whole shift cycle. This follows from the latches' function and not from
the zero-delay simulation, so a tester would see it too. The two latches of
chain 0, at clock branches that keep the rising edge, add no cycle.

The fix belongs to the scan stitch and is not made here. Either the chain
list counts one cycle for each falling-edge block, or the stitch leaves out
the latches at a change of clock edge, where the half cycle already gives the
hold margin, and each such block then shifts in one cycle fewer than its
flip-flops. The routed netlist gives the same lengths (run 2).

Four-state run and latencies
----------------------------

On the RTL and on the stitched netlist every control output was known from
the first core cycle of the reset, showed its reset value from the second
core edge of the reset, and stayed known for the 5,409 core cycles of the
run, through a ``CHIP_ID`` read and an injected CLTU whose seven bytes came
out of the command port. The stated number of cycles after ``rst_n`` rises
is therefore 0. Each run took under 5 s.

The latency run measured, for each of the eight users:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (the specification's)
     - Measured
   * - ``loop_latency_cycles``
     - at most 17
     - 13 for every user, over 19 uncontended dumps each
   * - ``strobe_latency_cycles`` (decision register)
     - exactly 4
     - 4 for every user
   * - ``strobe_decision_latency_cycles``
     - one value, at most 6
     - 5 for every user

Every dump fell in a cycle with ``cmd_phase`` 0, and the pulse lasted 4 core
cycles. Counted from the dump of the symbol that completed the start
sequence, the pad register rose 8 cycles later, which no limit covers. The
run took about 880,000 core cycles and 1.5 minutes.

Faults in the checks while they were written
--------------------------------------------

* The first latency run found no strobe, because the signal source sets its
  defaults at time 0 and overwrote the users that the bench had set at the
  same time. The bench now sets them after the first core edge.
* The first scan self-test failed on all four chains instead of two: with
  chains of four flip-flops the random part was shorter than the 64-bit
  window that finds the delay. The random part is now at least 512 bits.

  .. list-table::
     :header-rows: 1

     * - Chain of the bad case
       - Before
       - After
     * - 0, 3 (clean)
       - no length found
       - 4, no bit changed
     * - 1, 2 (cleared in shift)
       - no length found
       - no length found, 299 and 267 bits changed

* The first bad case of the latency self-test put a register in front of the
  merged start-found signal. The strobe then fell between two loads of the
  pad register and was lost, so the check failed for another reason than the
  one it was meant to show. The bad case now delays the pad register itself,
  which gives 5 cycles from the decision register.

Not checked
-----------

The netlist runs have no delays, so they say nothing about timing. The order
of the flip-flops in each chain is not compared with the stitch. The
latencies with contention, and with another read slot of the FIFO, were not
run.

Order check, SPI output pad and latencies on the netlist
--------------------------------------------------------

Runs 6 to 8 were made at commit fa57f9a with local changes. The partition
has lost its ``spi_miso_oe`` port and ``spi_miso`` sits on a plain output
pad, and the checks compare the order of the scan flip-flops with the chain
list, check ``spi_miso`` low outside frames, and measure the latencies on
the netlist too. The layout was rebuilt twice while the checks were written,
so the routed ``final.v`` and ``scan_chains.txt`` of 20:26 UTC on 2026-12-21
were copied aside and every netlist run read the copy (``final.v``, SHA-256
``d41946b1...``, and ``scan_chains.txt``, ``d9041ecd...``). That netlist has
no ``spi_miso_oe`` port. The times are wall-clock times of the whole target,
self-tests included, with the simulator's builds of earlier runs at hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Start (UTC)
     - Time
     - Self-tests
   * - 6
     - 20:29:27
     - 18 s
     - missing log, cleared flip-flops, swapped ends of chain 3
   * - 7
     - 20:29:46
     - 3 s
     - missing log, strobe without reset, ``spi_miso`` idle high
   * - 8
     - 20:29:49
     - 7 min 5 s, of which the netlist run took 4 min 58 s and the RTL
       run 1 min 13 s
     - missing log, slow loop log, late strobe

The stitch of this layout put the falling-edge flip-flops into chains 1 and
3, so two chains now shift in one cycle more than they have flip-flops. The
verdict of run 6::

    chain  flops   lockups  cycles  measured  mismatches  placed  ends   result
    0      2811    2        2811    2811      0           2811    ok     ok
    1      2811    4        2812    2812      0           2811    ok     ok
    2      2810    0        2810    2810      0           2810    ok     ok
    3      2810    2        2811    2811      0           2810    ok     ok
    scan-shift: PASS

In the measured order each falling-edge flip-flop is followed by a gap of one
shift cycle, as the lockup latches explain. The verdict of run 8::

    user  RTL                    netlist
    0     13, 4, 5               13, 4, 5
    ...
    7     13, 4, 5               13, 4, 5
    latency: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 1 to 5
     - Runs 6 to 8
   * - Scan shift
     - length and bits of each chain
     - also the chain and shift cycle of every flip-flop, the flip-flop
       count and the first and last flip-flop of each chain
   * - Four-state
     - ``spi_miso_oe`` known, ``spi_miso`` high impedance while it is low
     - ``spi_miso`` known, and 0 in 14 cycles of the reset and 2,145
       cycles outside frames
   * - Latencies
     - RTL
     - RTL and routed netlist, with the same figures

An earlier set of the same three checks ran on the routed netlist of
20:16 UTC (``08711245...``) with the same verdicts. Its chain list gave chain
1 2,813 cycles for 2,811 flip-flops and chain 3 no lockup latch.

Faults in the checks while they were written:

* The first order file of the verdict was sorted by position before chain,
  which the ends check does not read, so the verdict still passed. It is now
  sorted by chain and then position.
* The falling-edge flip-flop of the scan bad case takes its clock through an
  inverter, and the lockup latches take theirs as the stitch connects them.
  The cell models then resolve the zero-delay races at both latches as the
  routed netlist does, and chain 0 of the case shifts in 6 cycles for 5
  flip-flops.

The stitch then got an order list of every flip-flop's chain and position
(``scan_order.txt``), and the verdict compares the measured order with it at
every position; a third self-test swaps the two middle flip-flops of chain 3
of the case and must fail on positions 1 and 2.

In run 9 of the Bardolino-TCR runs (``make signoff`` in a clean checkout of
commit 07416db) all three checks passed with their self-tests: every
flip-flop of the four chains stood at its listed position, chains of 2,811,
2,812, 2,810 and 2,811 cycles; the four-state run held ``spi_miso`` low in
reset and outside frames on the RTL and the routed netlist; and the
latencies were 13 cycles for the loop update and 4 and 5 cycles for the
strobe, for every user, on both.

Not checked before run 9: the order between the ends of each chain. No netlist with the ``spi_miso_oe`` port ran through these
checks, because the layout was rebuilt first. The old bad case of the scan
check, whose core still has that port, elaborated and ran under the new chip
RTL. The netlist runs have no delays.
