Bardolino-TCR simulation checks
===============================

Three short simulations check what the sign-off bench does not reach: the
scan chains in shift, the chip's control outputs in four-state simulation
from reset, and the latencies of the loop update and of the strobe. Each is
a make target that runs its own self-test first, prints its progress as it
goes, and ends with a line such as ``latency: PASS`` or ``latency: FAIL``.
A failing check exits with a non-zero status. The simulator is named in
``tools/``, and each run uses one simulation thread and two build threads.

.. list-table::
   :header-rows: 1

   * - Target
     - What it simulates
     - Time with the self-test
   * - ``make scan-shift``
     - the chip's pads around the routed gate netlist of ``tcr_core``, in
       scan shift
     - 20 s
   * - ``make four-state``
     - the chip from reset, on the RTL and then on the gate netlist
     - 5 s
   * - ``make latency``
     - the chip with eight tracked users, on the RTL and then on the gate
       netlist
     - 7 min, of which the netlist run takes 5

Every run writes ``files.f``, ``run.log`` and the simulator's own messages
(``run.log.err``) into its folder under ``build/sim/``. The verdict is given
by ``scripts/sim_verdict.tcl``, which reads the log. A run counts as failed
when the simulator exits with an error or runs out of time (``SIM_TIMEOUT``,
1,800 s), when the log is missing or ends without the bench's own last line,
when a line reports an error, and when a result that the check needs is
missing or can't be read.

Running the checks
------------------

You run the targets from the top of the repository, because the latency
bench reads ``tests/cases/codes.hex`` by relative path. These variables
choose the inputs:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``CORE_NETLIST``
     - ``build/tcr_core/final.v`` if it exists, else
       ``build/tcr_core/scan_stitch.v``
     - gate netlist of ``tcr_core`` for every netlist run
   * - ``SCAN_CHAINS``
     - ``build/tcr_core/scan_chains.txt``
     - chain list written by the scan stitch
   * - ``SCAN_ORDER``
     - ``build/tcr_core/scan_order.txt``
     - order list written by the scan stitch, every flip-flop with its
       chain and position
   * - ``FOUR_STATE_NETLIST``
     - ``CORE_NETLIST``
     - netlist of the four-state run's second part
   * - ``LATENCY_NETLIST``
     - ``CORE_NETLIST``
     - netlist of the latency run's second part
   * - ``FOUR_STATE_KNOWN_AFTER``
     - 0
     - core cycles after ``rst_n`` rises from which no control output may
       be unknown
   * - ``SIM_DIR``
     - ``build/sim``
     - folder of the runs

``make layout-global`` writes the stitched netlist and its chain list, and
the routed netlist comes from the layout's last stage. A missing netlist
fails the check. To check the netlist before routing when a routed one
exists, for example::

    make scan-shift CORE_NETLIST=build/tcr_core/scan_stitch.v

On the layout of release 1.1, ``make eco-checks`` runs every check with
these variables pointed at the ECO: the RTL and benches of the patched tree
in ``build/eco/tree``, the ECO's netlist ``build/tcr_core_eco/final.v`` and
the runs' folder ``build/eco/sim``. It holds the scan shift to 1.0's chain
and order lists, after checking that the ECO's copies of them equal 1.0's,
and it requires the latencies of 1.0 (13 cycles for the loop update, 4 and
5 for the strobe) for every user in both latency runs. The self-tests
leave out the bad cases' files by name, so they run on either tree.

On the layout of release 2.0, ``make lp-checks`` does the same with 2.0's
tree (``build/lp/tree``), its netlist ``build/tcr_core_lp/final.v`` and the
runs' folder ``build/lp/sim``. 2.0 has chains of its own, so the scan shift
is held to 2.0's chain and order lists, and the latencies of 1.0 are
required again. The scan shift runs through the clock gates that synthesis
inferred, whose test enable is ``scan_en``, so a gate left on its tie would
show as chains that lose bits.

On the layout of release 3.0, ``make speed-checks`` does the same with 3.0's
tree (``build/speed/tree``), its netlist ``build/tcr_core_140/final.v`` and
the runs' folder ``build/speed/sim``. The scan shift is held to 3.0's chain
and order lists, whose chains also pass the falling-edge ``cmd_ready``
register and its lockup latches. The latency runs use 3.0's latency bench
patch, which follows the new service schedule, and require 15 cycles for
the loop update and 4 and 5 for the strobe for every user in both runs
(``SPEED_LOOP_CYCLES``, ``SPEED_STROBE_CYCLES``, ``SPEED_DECISION_CYCLES``).
On run S10's layout every check passed: four chains of 2,867, 2,868, 2,868
and 2,866 shift cycles with every flip-flop at its listed position, no
control output unknown after reset on the RTL or the routed netlist, and
the latencies above for all eight users on both.

Every netlist run puts the chip's pad RTL (``rtl/tcr_chip.v`` and the pad
wrappers) around the netlist, with the kit's cell, pad and SRAM models, as
the chip is built. ``scripts/scan_prepare.tcl`` reads the netlist and writes
a probe module that reads the Q pin of every scan flip-flop, together with
the list of their names. The scan shift and the latency benches use it.

Scan shift
----------

The bench ``scan_shift_tb`` holds ``test_mode``, ``scan_en`` and ``rst_n``
high and ``spi_cs_n`` high, and runs ``core_clk`` at 40 ns. Each chain gets
its own stream, which is shifted in on ``scan_in`` in the low phase of
``core_clk`` while ``scan_out`` is sampled:

#. Ones, for the longest chain's shift cycles and 16 cycles more, so that
   every flip-flop holds 1 at the same time. At that moment the bench reads
   the ``CONTROL.ADC_RESET`` flip-flop, which must be 1. This is the case of
   row R10 of the Bardolino-TCR design review: with ``ADC_RESET`` set and
   ``spi_cs_n`` high, no flip-flop may be cleared in shift.
#. A maximal-length sequence of degree 14 (x^14 + x^13 + x^12 + x^2 + 1,
   period 16,383), twice the longest chain's length. Chain ``c`` enters the
   sequence at bit 4,096 times ``c``.
#. Zeros, as long as the ones.

For each chain the bench finds the delay at which 64 bits of the sequence
come out unchanged and then compares the whole output with the input at that
delay. It reports the delay as the chain's length in shift cycles and counts
the bits that came out cleared, set or unknown.

Order of the flip-flops
~~~~~~~~~~~~~~~~~~~~~~~

Once the sequence fills every chain, the bench reads every scan flip-flop in
32 cycles in a row, a quarter period after the falling edge, so that the
flip-flops on the falling edge have settled. Any 14 bits in a row occur once
in the sequence's period, and the chains' parts of it do not overlap, so the
bits that a flip-flop held name its chain and the shift cycle at which its
first bit went in. The remaining 18 bits must follow the sequence. A
flip-flop whose bits are no such piece (cleared, stuck or unknown in shift)
is reported as unread. Sorted by that shift cycle, the flip-flops of a chain
give its order from ``scan_in`` to ``scan_out``.

The chain list is what the tester's patterns are built from. It has one row
for each chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``chain``
     - index of ``scan_in`` and ``scan_out``
   * - ``flops``
     - flip-flops in the chain
   * - ``lockups``
     - lockup latches in the chain
   * - ``cycles``
     - shift cycles from ``scan_in`` to ``scan_out``
   * - ``first``, ``last``
     - flip-flops next to ``scan_in`` and to ``scan_out``

The stitch also writes an order list with one row for each flip-flop
(``chain``, ``position`` from ``scan_in`` on, and the flip-flop's name),
which the tester's patterns follow bit by bit.

The verdict passes a chain when it shifts in its ``cycles``, no bit changed,
exactly ``flops`` flip-flops were placed in it, no two of them held the same
bit, and every flip-flop of the order list stands at its listed position of
the measured order, ``first`` and ``last`` at positions 0 and ``flops`` - 1. A mismatch names the positions, and a swapped pair is named
as such, for example ``chain 3: positions 0 and 3 are swapped against the
chain list``. The measured order of every chain is written to
``build/sim/scan/chain_order.txt``, one flip-flop a line with its chain,
position and shift cycle, so that you can compare it with the patterns.

Positions count flip-flops and cycles count shift cycles, and the two differ
where a chain changes clock edge. The stitch places each flip-flop of an
inverted clock branch between two flip-flops of the main branch with a lockup
latch on both sides. The first latch opens while ``core_clk`` is low, so the
falling-edge flip-flop takes the value of the cycle before, and the second
opens while ``core_clk`` is high, so the next rising edge again takes the
value of the cycle before. Each such flip-flop therefore adds one shift
cycle, and the chain list counts it in ``cycles``. In the order file the
cycle column skips one number after such a flip-flop. The lockup latches at
clock branches that keep the rising edge add no cycle.

Note that the simulation has no delays. The clock gates put their flip-flops
a few delta cycles behind the others on the same branch, and the runs show no
race from it.

Four-state run from reset
-------------------------

The bench ``four_state_tb`` starts in four states with ``rst_n`` low and both
clocks running. The SRAM models start with unknown contents and outputs.
After 16 core cycles of reset, ``rst_n`` is released in the low phase of both
clocks. The bench then reads ``CHIP_ID`` over SPI, enables every interrupt,
and injects one CLTU of one codeblock for user 5, whose record must come out
of the command port with the right bytes and flags, and ``irq`` must rise.
Noise is applied to the ADC pads throughout. The run lasts 5,409 core cycles.

In the low phase of every core cycle these outputs must be 0 or 1 from
``FOUR_STATE_KNOWN_AFTER`` core cycles after ``rst_n`` rises: ``cmd_valid``,
``cmd_start``, ``cmd_end``, ``cmd_clk``, ``sync_strobe``, ``irq``, ``lock``,
``cmd_data``, ``cmd_user`` and ``spi_miso``. From the second core edge of
the reset on, the outputs must also show the values that the interface gives
for the reset, which are all low. ``spi_miso`` is a plain output pad, driven
at all times, and must be 0 whenever ``spi_cs_n`` is high after the reset.
The bench counts the cycles in which it checks ``spi_miso`` in the reset and
between frames, and the verdict fails when either count is 0. ``scan_out``
carries no meaning in functional mode and is not checked.

Latencies
---------

The bench ``latency_tb`` runs eight users of amplitude 3 in noise of 2, an
eighth of a code period apart, so that no two dumps meet. Each channel is
started 70 to 90 samples before its user's chip 0 with the user's carrier,
and each user sends two alternating idle symbols and then the start sequence
0xEB90, one symbol per code period. The bench counts core cycles and reads
registers in the low phase of every cycle. It forms each event from the
registers as the RTL does:

.. list-table::
   :header-rows: 1

   * - Event
     - Registers
   * - Dump: the channel loads its late dump pair (cycle 0 of the loop
       engine's schedule)
     - ``u_channel.acc_stage[2]``, ``acc_dump`` and ``u_regs.chan_enable``
   * - New carrier and code words written into the channel
     - ``u_loop.step`` at 13 for the channel's ``u_loop.user``, with
       ``u_regs.chan_start`` low and ``u_channel.tracking`` high
   * - Engine's decision
     - ``u_loop.step`` at 3 for the user, the last such cycle before the
       decision register is written
   * - Decision register written
     - ``u_loop.sym_valid`` and ``sym_user``
   * - Start sequence found
     - ``framer[n].start_found``
   * - ``sync_strobe`` pad register
     - ``u_strobe.sync_strobe``
   * - Phase of ``cmd_clk``
     - ``u_port.cmd_phase``

On the RTL the bench reads these registers by their hierarchical names. The
same bench runs on the netlist as ``latency_netlist_tb``, which reads them
through the flip-flop probe. Synthesis keeps every register under its RTL
path, with the kind of flip-flop after a dollar sign (for example
``u_track.u_loop.sym_valid$_DFF_PN0_``), and the bench finds each of its 55
flip-flops in the probe's list by that path at the start of the run. A
register that is missing or found twice fails the run.

The loop update latency is the number of core cycles from the dump to the
word write. A dump counts as uncontended when the engine is idle and no other
dump falls within 32 cycles, and only such dumps are measured. The strobe
latency is counted from the decision register, and from the engine's
decision, to the rise of the pad register, for the decision that completes
each user's start sequence. The bench prints, for each user ``N``::

    FIGURE loop_latency_cycles_userN 13
    FIGURE strobe_latency_cycles_userN 4
    FIGURE strobe_decision_latency_cycles_userN 5

The verdict reads both runs and holds each to the specification's limits: a
loop update of at most 17 cycles, a strobe of exactly 4 cycles from the
decision register, and one value for every user, of at most 6 cycles, from
the engine's decision. It prints the figures of both runs side by side. The
bench also fails when a user's loop latency varies, when a user gives no
strobe or two, or when the ``sync_strobe`` pad differs from its register.

Self-tests
----------

Each target first runs its check on bad inputs from ``tests/cases/`` and
stops unless the check fails on them for the expected reason. Every self-test
also gives the verdict a missing log.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``scan-shift-self-test``
     - ``scan_cleared_flop.v``, a core of four chains, where the
       ``ADC_RESET`` flip-flop clears the two after it and ``spi_cs_n``
       clears one flip-flop of chain 2. Chain 0 holds a falling-edge
       flip-flop between two lockup latches and shifts in 6 cycles for 5
       flip-flops.
     - faults on chains 1 and 2, which pass no bits intact, and none on
       chains 0 and 3
   * - ``scan-shift-self-test``
     - ``scan_swapped_flops.chains.txt``, the same chain list with the
       first and last flip-flops of chain 3 swapped, on the same run
     - positions 0 and 3 of chain 3 swapped
   * - ``scan-shift-self-test``
     - ``scan_swapped_flops.order.txt``, the case's order list
       (``scan_cleared_flop.order.txt``) with the two middle flip-flops of
       chain 3 swapped, on the same run
     - positions 1 and 2 of chain 3 swapped
   * - ``four-state-self-test``
     - ``four_state_strobe_unreset.v``, the strobe with no reset on its pad
       register, in place of ``rtl/strobe_out.v``, and
       ``four_state_miso_idle_high.v``, the SPI frame logic with ``spi_miso``
       held high between frames, in place of ``rtl/spi_slave.v``, in one run
     - ``sync_strobe`` unknown for 5 cycles after release, and ``spi_miso``
       not low outside frames
   * - ``latency-self-test``
     - ``latency_strobe_late.v``, the strobe one register late, and
       ``latency_loop_slow.log``, a log with a loop update of 18 cycles
     - strobe of 5 cycles from the decision register, and user 3's loop
       update over the limit

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Verdict
     - Run
   * - Scan shift, routed ``final.v``
     - Chains 0 and 2 shift in 2,811 and 2,810 cycles, as many as their
       flip-flops, chain 1 in 2,812 cycles for 2,811 and chain 3 in 2,811
       for 2,810, as the chain list gives. No bit changed, all 11,242
       flip-flops were placed, the ends of every chain match the chain
       list, and ``ADC_RESET`` held 1.
     - PASS
     - 6
   * - Four-state, RTL and routed ``final.v``
     - Every control output is known from the first core cycle of the
       reset, and ``spi_miso`` is low in the 14 checked cycles of the reset
       and the 2,145 cycles outside frames.
     - PASS
     - 7
   * - Latencies, RTL and routed ``final.v``
     - The loop update takes 13 cycles, and the strobe 4 cycles from the
       decision register and 5 from the decision, for all eight users, in
       both runs.
     - PASS
     - 8

The run numbers are those of the Bardolino-TCR simulation check runs, which
also give the commits and netlists used.

Limits of the checks
--------------------

* The netlist runs have no delays and no timing checks. They show function
  in shift and from reset, not timing.
* The order is read for chains of fewer than 4,065 shift cycles, because the
  chains' parts of the sequence are 4,096 bits apart. The bench fails on a
  longer chain.
* The four-state run exercises the SPI port, the framer, the rings and the
  command port. No channel is started and no search runs, so ``lock`` stays
  low.
* The latencies are measured without contention, with the FIFO's read slot
  of the RTL, so every dump falls in a cycle with ``cmd_phase`` 0. The
  strobe is measured with one user's start sequence at a time.
