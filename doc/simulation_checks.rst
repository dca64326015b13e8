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
     - the chip's pads around the stitched gate netlist of ``tcr_core``, in
       scan shift
     - 15 s
   * - ``make four-state``
     - the chip from reset, on the RTL and then on the gate netlist
     - 10 s
   * - ``make latency``
     - the chip's RTL with eight tracked users
     - 3 min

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
     - gate netlist of ``tcr_core`` for the scan and four-state runs
   * - ``SCAN_CHAINS``
     - ``build/tcr_core/scan_chains.txt``
     - chain list written by the scan stitch
   * - ``FOUR_STATE_NETLIST``
     - ``CORE_NETLIST``
     - netlist of the four-state run's second part
   * - ``FOUR_STATE_KNOWN_AFTER``
     - 0
     - core cycles after ``rst_n`` rises from which no control output may
       be unknown

``make layout-global`` writes the stitched netlist and its chain list. A
missing netlist fails the check. To check the netlist before routing when a
routed one exists, for example::

    make scan-shift CORE_NETLIST=build/tcr_core/scan_stitch.v

Scan shift
----------

The bench ``scan_shift_tb`` holds ``test_mode``, ``scan_en`` and ``rst_n``
high and ``spi_cs_n`` high, and runs ``core_clk`` at 40 ns. The pads come
from ``rtl/tcr_chip.v`` and the pad wrappers with the kit's pad models, and
the core is the gate netlist with the kit's cell and SRAM models. Each chain
gets its own stream, which is shifted in on ``scan_in`` in the low phase of
``core_clk`` while ``scan_out`` is sampled:

#. Ones, for the longest chain's length and 16 cycles more, so that every
   flip-flop holds 1 at the same time. At that moment the bench reads the
   ``CONTROL.ADC_RESET`` flip-flop, which must be 1. This is the case of row
   R10 of the Bardolino-TCR design review: with ``ADC_RESET`` set and
   ``spi_cs_n`` high, no flip-flop may be cleared in shift.
#. Random bits, twice the longest chain's length.
#. Zeros, as long as the ones.

For each chain the bench finds the delay at which 64 random bits come out
unchanged and then compares the whole output with the input at that delay.
It reports the delay as the chain's length in shift cycles and counts the
bits that came out cleared, set or unknown. ``scripts/scan_prepare.tcl``
finds the ``ADC_RESET`` flip-flop by its RTL name in the netlist and writes
the probe module for the bench. The verdict compares every chain with the
chain list: the chain must shift in exactly as many cycles as it has
flip-flops, since a lockup latch adds no cycle, and no bit may change.

Note that the simulation has no delays. The clock gates put their flip-flops
a few delta cycles behind the others on the same branch, but the runs show no
race from it. Chains 0, 2 and 3 shift in exactly as many cycles as they have
flip-flops, and chain 1 differs by the two cycles that its lockup latches
explain.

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
``cmd_data``, ``cmd_user`` and the core's ``spi_miso_oe``. ``spi_miso`` must
be 0 or 1 while its enable is high, and high impedance while it is low.
From the second core edge of the reset on, the outputs must also show the
values that the interface gives for the reset: all low, and ``spi_miso``
high impedance. ``scan_out`` carries no meaning in functional mode and is not
checked.

Latencies
---------

The bench ``latency_tb`` runs the RTL with eight users of amplitude 3 in
noise of 2, an eighth of a code period apart, so that no two dumps meet.
Each channel is started 70 to 90 samples before its user's chip 0 with the
user's carrier, and each user sends two alternating idle symbols and then
the start sequence 0xEB90, one symbol per code period. The bench watches
these registers through hierarchical names and counts core cycles, reading
every probe in the low phase of the cycle:

.. list-table::
   :header-rows: 1

   * - Event
     - Probe
   * - Dump: the channel loads its late dump pair (cycle 0 of the loop
       engine's schedule)
     - ``u_channel.dump_strobe``
   * - New carrier and code words written into the channel
     - ``u_channel.word_write`` with ``tracking``
   * - Engine's decision (cycle 3 of the schedule, symbol end)
     - ``u_loop.s3`` with ``symbol_end``
   * - Decision register written
     - ``u_loop.sym_valid`` and ``sym_user``
   * - Start sequence found
     - ``framer[n].start_found``
   * - ``sync_strobe`` pad register
     - ``u_strobe.sync_strobe``

The loop update latency is the number of core cycles from the dump to the
word write. A dump counts as uncontended when the engine is idle and no other
dump falls within 32 cycles, and only such dumps are measured. The strobe
latency is counted from the decision register, and from the engine's
decision, to the rise of the pad register, for the decision that completes
each user's start sequence. The bench prints, for each user ``N``::

    FIGURE loop_latency_cycles_userN 13
    FIGURE strobe_latency_cycles_userN 4
    FIGURE strobe_decision_latency_cycles_userN 5

The verdict holds these to the specification's limits: a loop update of at
most 17 cycles, a strobe of exactly 4 cycles from the decision register, and
one value for every user, of at most 6 cycles, from the engine's decision.
The bench also fails when a user's loop latency varies, when a user gives no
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
     - ``scan_cleared_flop.v``, a core of four chains of four flip-flops,
       where the ``ADC_RESET`` flip-flop clears the two after it and
       ``spi_cs_n`` clears one flip-flop of chain 2
     - faults on chains 1 and 2, which pass no bits intact
   * - ``four-state-self-test``
     - ``four_state_strobe_unreset.v``, the strobe with no reset on its pad
       register, in place of ``rtl/strobe_out.v``
     - ``sync_strobe`` unknown for 5 cycles after release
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
   * - Scan shift, ``scan_stitch.v``
     - Chains 0, 2 and 3 shift in 2,811, 2,810 and 2,810 cycles, as many
       as their flip-flops, and chain 1 in 2,813 cycles for 2,811. No bit
       changed, and ``ADC_RESET`` held 1.
     - FAIL
     - 1
   * - Four-state, RTL and ``scan_stitch.v``
     - Every control output is known from the first core cycle of the reset.
     - PASS
     - 3
   * - Latencies, RTL
     - The loop update takes 13 cycles, and the strobe 4 cycles from the
       decision register and 5 from the decision, for all eight users.
     - PASS
     - 5

The runs were made at commit b34fefc of the checks and 0132542 of the RTL.

The run numbers are those of the Bardolino-TCR simulation check runs, which
also give the netlists used and the cause of the scan shift failure.

Limits of the checks
--------------------

* The netlist runs have no delays and no timing checks. They show function
  in shift and from reset, not timing.
* The scan check compares each chain with the chain list, but not the order
  of the flip-flops in it.
* The four-state run exercises the SPI port, the framer, the rings and the
  command port. No channel is started and no search runs, so ``lock`` stays
  low.
* The latencies are measured without contention, with the FIFO's read slot
  of the RTL, so every dump falls in a cycle with ``cmd_phase`` 0. The
  strobe is measured with one user's start sequence at a time.
