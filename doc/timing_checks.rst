Timing checks
=============

Sign-off times the chip with the core partition's timing views, so it never
sees a path from a pad into the partition's registers as one path. The
project's own timing checks fill that gap. They time the chip flat, pad to
pad, on both levels' routed netlists with their extracted parasitics, turn
the result into a pad timing table checked against the board, and measure
utilization and the clock trees from the layout. The scripts are in
``scripts/`` and the make targets in ``scripts/timing.mk``. Each target
prints its progress, ends with a PASS or FAIL line and exits non-zero on
failure. A check that can't run (a missing netlist or SPEF, a tool error, an
unread report line, a time-out of 30 minutes) fails.

Running the checks
------------------

Run them in this order once both layouts are routed and extracted::

    make flat-timing
    make pad-timing
    make layout-metrics

The second and third read the run of the first from ``build/timing/flat``.
The inputs are make variables, and ``CORNER`` in a file name stands for
``slow``, ``typ`` or ``fast``:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``CHIP_NETLIST_FINAL``
     - ``build/tcr_chip/final.v``
   * - ``CORE_NETLIST_FINAL``
     - ``build/tcr_core/final.v``
   * - ``CHIP_SPEF``
     - ``build/tcr_chip/final_CORNER.spef``
   * - ``CORE_SPEF``
     - ``build/tcr_core/views/tcr_core_CORNER.spef``
   * - ``CORE_DB_FINAL``
     - ``build/tcr_core/final.odb``
   * - ``CHIP_DB_FINAL``
     - ``build/tcr_chip/final.odb``

The pad timing table goes to ``PAD_TABLE``, ``doc/pad_timing.rst`` by
default. ``make signoff`` writes release 1.0's table to
``build/timing/pad_timing.rst``, release 1.1's to
``build/eco/pad_timing.rst``, release 2.0's to
``build/lp/timing/pad_timing.rst`` and release 3.0's to
``doc/pad_timing.rst``, since the documents describe 3.0. ``make
eco-checks`` runs all three checks on the layouts of the ECO
(``build/tcr_core_eco`` and ``build/tcr_chip_eco``) into
``build/eco/timing``, ``make lp-checks`` on those of 2.0
(``build/tcr_core_lp`` and ``build/tcr_chip_lp``) into ``build/lp/timing``,
and ``make speed-checks`` on those of 3.0 (``build/tcr_core_140`` and
``build/tcr_chip_140``) into ``build/speed/timing``, with 3.0's flat
constraints (``constraints/tcr_chip_flat_140.func.sdc`` and
``.shift.sdc``) and 3.0's partition constraints for the layout metrics.

Before routing you can try the scripts on the placed partition with
``make flat-timing-dev``, ``make pad-timing-dev`` and
``make layout-metrics-dev``. These runs have no clock tree and no
parasitics, time with ideal clocks, and write only under
``build/timing/dev``. Their figures show that the scripts work, not how the
chip times. ``make pad-timing`` refuses such a run, and the development
table goes to ``build/timing/dev/pad_timing.rst``.

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in the router, once for each mode
(``func``, ``shift``) and corner (``slow``, ``fast``), with only that
corner's Liberty loaded. The SRAMs' ``fast_1p32V_m55C`` view stands in at the
fast corner, as in sign-off. A session reads both netlists, links the chip
with its hierarchy and reads the chip's flat constraints of the mode
(``constraints/tcr_chip_flat.MODE.sdc``). These are the chip's SDC with the
partition's crossing bounds, which only a flat run sees. The session then
propagates the clocks and reads the chip's SPEF and the partition's SPEF
into ``u_core``. It fails on any driver that has a load but no
parasitics, and on any endpoint that no constraint times. Drivers whose nets
have no load (spare SRAM outputs, clock leaves that repair left empty) have
nothing to extract and are only counted.

Each session writes to ``build/timing/flat/MODE_CORNER/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.tsv``
     - Worst and total slack, setup and hold, recovery and removal, and
       the number of failing endpoints. It is written last.
   * - ``failing.rpt``, ``failing_pairs.tsv``
     - Every failing endpoint, and their count and worst slack by check and
       clock pair
   * - ``setup.rpt``, ``hold.rpt``, ``async.rpt``
     - The ten worst paths of each path group
   * - ``ports/PAD.max.rpt``, ``ports/PAD.min.rpt``
     - The worst late and early path of every signal pad
   * - ``clocks.tsv``
     - Clock latencies from the pads, for the layout metrics
   * - ``annotation.rpt``
     - The drivers without parasitics

``scripts/flat_summary.py`` then writes the table of all four sessions to
``build/timing/flat_summary.txt``. Setup counts every late check (setup,
recovery, output delays and bounds), and hold every early one. The target
fails on any negative slack.

The bond pads of the routed chip have no timing view, so the session cuts
the paths into their pins. Without that, ``set_max_delay`` from ``rst_n``
would end a path at the ``spi_miso`` bond pad beside the port.

Pad timing table
----------------

``scripts/pad_timing.py`` reads the flat run's pad reports and writes
``doc/pad_timing.rst``. The board's and the tester's figures are typed into
``scripts/pad_board.toml``. Each signal pad either has a figure in a mode or
a note that says why it has none, and the script fails on a pad that has
neither.

Every figure counts in ns from the named edge of the clock at its own pad.
For an input the script works out the latest and earliest change that the
chip still accepts from the worst path's external delay and slack, so the
result does not depend on the delay that the SDC happens to give. Setup at
the pad is the time from that latest change to the capturing edge, and hold
is the earliest change less the time to the edge that holds. The margin is
the worse of the two gaps to the board's window. For the command port and
for scan shift an output has a setup and a hold time around the capturing
edge, and ``spi_miso`` has a valid time after the falling edge that launches
it. The script also checks that every output drives 10 pF. The margin is
the worst over both corners, and a negative margin fails.

The table is only written from a run with extracted parasitics and
propagated clocks. It names its generator, the run folder, the commit and
the inputs it came from.

Layout metrics
--------------

``scripts/layout_metrics.tcl`` reads the routed partition with its SPEF at
each corner, and the routed chip for its utilization.
``scripts/metrics_table.py`` adds the chip's clock latencies from the flat
run and writes ``build/timing/metrics.txt``.

* Utilization is the area of standard cells and macros over the core area.
  Fillers and decaps are left out, and so are the pads, corners, I/O
  fillers and bond pads at the chip.
* A register's latency is the late arrival at its clock pin, with the
  derates off, less the arrival at the first load of the clock port on the
  edge that triggers it. This leaves out a source latency, a falling edge
  and the driver that the constraints put on the port. At the chip the first
  load is the pad cell, so the latency includes the pad.
* Skew is the spread of these latencies over the clock's flip-flops.
  ``report_clock_skew`` is not used, because it can read far more than the
  spread. Latches are left out, and the SRAMs' clock pins are listed
  apart, because the tree clocks them 0.5 ns early on purpose.
* The forwarded ``cmd_clk`` is given as its latency at its own pin or pad,
  counted from ``core_clk``.

The target fails where the mean latency of a clock's flip-flops, counted from
the partition's clock pin, exceeds the tree allowance of 2.0 ns of the core
budgets (Timing constraints, section Deriving the core budgets), at either
corner and at either level. At the chip the pin is taken at the pad cell's
core-side output.

Self-tests
----------

Each check has a target that runs it on a bad input kept in ``tests/cases``
and passes only if the check fails there for the right reason.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failure shown
   * - ``make flat-timing-self-test``
     - ``flat_partial.spef``, one net annotated, read at both levels with
       the placed netlists
     - 52,373 loaded drivers without parasitics
   * - ``make pad-timing-self-test``
     - ``pad_late_miso/``, a run whose ``spi_miso`` is valid 36.2 ns after
       ``spi_sclk`` falls at the slow corner
     - ``spi_miso`` misses its figure by 1.200 ns
   * - ``make layout-metrics-self-test``
     - ``metrics_deep_tree/``, a partition whose ``core_clk`` flip-flops
       average 2.41 ns of latency
     - ``core_clk`` over the tree allowance, at both levels

Results
-------

The figures below come from run 9 of the Bardolino-TCR runs (``make
signoff`` in a clean checkout of commit 07416db) on the routed partition and
the chip routed around its abstract. The pad table of that run is the Pad
timing document.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Failing endpoints, setup / hold
   * - ``func``, slow
     - +1.282
     - +0.280
     - 0 / 0
   * - ``func``, fast
     - +4.163
     - +0.077
     - 0 / 0
   * - ``shift``, slow
     - +0.789
     - +0.126
     - 0 / 0
   * - ``shift``, fast
     - +6.049
     - +0.016
     - 0 / 0

Both modes pass at both corners, recovery and removal included. The least
margin of the pad table is ``spi_miso`` in scan shift, 0.79 ns ahead of the
tester's strobe, which missed it by 0.764 ns before its budget was derived
from the flat arrival at the partition's pin (design review, row L5). In
functional mode the least margin is 3.06 ns, on the ADC inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``core_clk`` flip-flops in the partition, mean / latest latency (ns)
     - 1.862 / 2.011
     - 0.772 / 0.843
   * - ``core_clk`` skew in the partition (ns)
     - 0.286
     - 0.120
   * - ``core_clk`` SRAM clock pins, mean latency (ns)
     - 1.219
     - 0.506
   * - ``adc_clk`` and ``spi_sclk`` mean latency (ns)
     - 0.974, 1.183
     - 0.390, 0.496
   * - ``core_clk`` flip-flops at the chip, mean latency from the pad /
       from the partition's pin (ns)
     - 2.085 / 1.901
     - 0.857 / 0.784
   * - ``cmd_clk`` at its pad after ``core_clk`` at its pad (ns)
     - 7.975
     - 3.371

The partition's utilization is 55.2%. At the chip the partition fills 93.7%
of the core area. The layout metrics pass. The ``core_clk`` tree averages
1.901 ns from the partition's pin at the slow corner in the chip, within the
tree allowance of 2.0 ns.

Known limits
------------

* The chip's own SDCs carry none of the partition's crossing bounds, because
  sign-off times the partition by its views. Read with them alone, flat
  timing times the FIFO pointers, the SPI handshake and the scan paths
  around the SPI arming flag as synchronous paths and fails by up to 27 ns.
  The flat constraints add those bounds.
* Every input pad's port net carries 0.44 pF of bond pad and wire, which the
  constraints' board driver (``sg13g2_buf_4``) must charge. At the slow
  corner a pad's falling edge then takes about 1.3 ns to reach the core,
  against the 0.79 ns that the core budgets assume. It left ``rst_n`` over
  its 9.0 ns bound in scan shift in an earlier layout.
* In scan shift ``spi_miso`` is launched by ``core_clk`` falling, so it has
  half the 40 ns period before the tester strobes it. At the slow corner the
  clock's falling edge needs 1.3 ns through the ``core_clk`` pad, and the
  output leaves the partition through a ``sg13g2_buf_1`` into the 10 pF pad.
* The typical corner is not timed. The targets take ``typ`` as a corner name
  if you set ``FLAT_CORNERS`` or ``METRICS_CORNERS``.
* The pad table counts the board's driver as the SDC models it, a
  ``sg13g2_buf_4`` at every input.

Command port capture proof
--------------------------

In release 3.0 the command port divides ``core_clk`` by four into
``cmd_clk`` with the counter ``cmd_phase``. The flip-flop ``ready_sample``
samples ``cmd_ready`` on every falling edge of ``core_clk``, and ``taken``
loads ``cmd_valid & ready_sample`` at the rising edge after ``cmd_phase``
2. The multicycles of the command clock in 3.0's functional constraints
(Timing constraints, section Command ready) hold only because of three facts
of this RTL, and ``make capture-proof`` proves them:

(a) ``taken`` changes only at a rising core edge at which ``cmd_phase`` was
    2, or through reset. It then takes the value that
    ``cmd_valid & ready_sample`` had before that edge, which is ``cmd_ready``
    as sampled at the falling edge half a core period after ``cmd_clk``
    rose.
(b) ``ready_sample`` is read by nothing but the next-state logic of
    ``taken``, and ``cmd_ready`` by nothing but ``ready_sample``.
(c) ``cmd_data``, ``cmd_user``, ``cmd_start``, ``cmd_end`` and
    ``cmd_valid`` change only at a rising core edge at which ``cmd_phase``
    was 3, or through the synchronous reset, and ``cmd_clk`` falls at that
    edge.

By (c), every output that a rising edge of ``cmd_clk`` captures was launched
two core cycles earlier, where ``cmd_clk`` fell, and the next load comes two
core cycles after that rise. This is the setup multicycle of 2 and the hold
multicycle of 3. By (a) and (b), the only sample of ``cmd_ready`` that
reaches a register is the one made 4.5 core periods after the rise of
``cmd_clk`` that launched the board's answer, at the fifth falling edge
(``-end 5``). The falling edge half a period after the launch still samples
the answer to the previous rise, so the new answer must not reach it
(``-hold -end 3``). The samples of the other three falling edges are never
loaded, and their setup and hold need no check.

How the proof works
~~~~~~~~~~~~~~~~~~~

``scripts/capture_proof.sv`` wraps the port with assertions and covers, and
SymbiYosys (``sby``) proves them with Yosys and the Yices solver in its
multiclock mode. One solver step is half a period of ``core_clk``, which the
wrapper toggles on every step. Every input, ``rst_n`` included, is free at
every step, so the asynchronous reset and the falling-edge flip-flop are
modelled as they are. The proof script brings ``taken`` and ``ready_sample``
out as ports, because the front end reads no hierarchical references.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Fact
     - Holds that
   * - ``taken_edge``
     - \(a)
     - ``taken`` changes only at a rising edge after ``cmd_phase`` 2, or
       while ``rst_n`` is low
   * - ``taken_value``
     - \(a)
     - at that edge ``taken`` becomes ``cmd_valid & ready_sample`` of the
       step before
   * - ``taken_capture``
     - \(a)
     - at that edge ``taken`` becomes ``cmd_valid`` before the edge and
       ``cmd_ready`` at the falling edge before, and ``cmd_clk`` rose at the
       rising edge before that
   * - ``outputs_edge``
     - \(c)
     - the five outputs change only at a rising edge after ``cmd_phase`` 3,
       or at one in reset
   * - ``cmd_clk_edge``, ``cmd_clk_rise``, ``cmd_clk_fall``
     - \(c)
     - outside reset ``cmd_clk`` changes only at rising edges, rises at
       every one after ``cmd_phase`` 1 and falls at every one after
       ``cmd_phase`` 3

The divider has only a synchronous reset, so the ``cmd_clk`` assertions and
``taken_capture`` apply from the first rising edge in reset on. Facts (a)
and (c) are proved by k-induction at a depth of 24 steps. Induction closes
at 3 steps with no added invariant, and is undecided at 2 because
``taken_capture`` looks three steps back. Three covers show that the
premises are reached from reset. A byte is presented at step 9, and one is
accepted and one refused at step 15.

Fact (b) is shown on the elaborated port. The target lists every register
and output port that the combinational fanout of ``ready_sample`` and of
``cmd_ready`` reaches. It must be ``taken`` and ``ready_sample``
respectively, each reached only at its data input.

Running the proof
~~~~~~~~~~~~~~~~~

Run it with::

    make capture-proof

The target runs its self-test, builds 3.0's tree and proves
``CAPTURE_RTL``, which is ``build/speed/tree/rtl/cmd_port.v`` by default,
into ``build/capture_proof/proof``. ``make capture-proof-run
CAPTURE_RTL=FILE CAPTURE_OUT=DIR`` proves another file without the
self-test. It needs ``sby``, ``yosys``, ``yosys-smtbmc`` and
``yices-smt2``. The run fails on a counterexample, which it names with its
assertion, fact and trace, and on an induction that does not close, an
unreached cover, a second reader, a missing tool or file, a front-end error
or a run over 600 s.

.. list-table::
   :header-rows: 1

   * - Bad input of the self-test
     - Failure shown
   * - ``tests/cases/cmd_port_capture_late.v``, 3.0's port with ``taken``
       loaded when ``cmd_phase`` is not 2 (mutant 103 of sign-off's control
       draw)
     - counterexample to ``taken_value`` (fact (a)), while fact (b) holds
   * - the same file with ``ready_sample`` added to ``advance``, which the
       target writes
     - ``ready_sample`` read by eight registers besides ``taken``

Mutant 103 survives the testbench, because no ``cmd_ready`` within the
board's window of 5 to 20 ns tells the two capture edges apart in a
simulation without delays. The proof finds it at the first solver step.

``make capture-proof THREADS=2`` on 3.0's tree of commit ddac169 took 1.9 s
with its self-test, and the proof itself 0.9 s::

    capture proof self-test: PASS, the late capture breaks fact (a) and the second reader breaks fact (b)
    capture proof: PASS, facts (a) and (c) proved by k-induction at depth 24 and fact (b) by the fanout, 3 covers reached, in 0.9 s

The proof has these limits:

* It reads ``cmd_port`` alone. That the core connects ``cmd_ready`` and the
  five outputs straight between its ports and the port was read in the RTL
  and is not checked. The netlists rest on their equivalence proofs to the
  RTL.
* ``sync_strobe`` shares the outputs' multicycles. Its register in the
  strobe block also loads after ``cmd_phase`` 3, but the proof does not
  read that block.
* The solver's model has no delays. The proof shows which edge captures each
  signal, and timing analysis checks the delays against those edges.
