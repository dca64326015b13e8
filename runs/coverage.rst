Bardolino-TCR coverage and mutants
==================================

The sign-off command measured the coverage of the RTL and drew mutants on the
core partition, first with the testbench of commit 0ea92c0 and then with the
testbench of commit 15e6576. The RTL is that of commit 0132542 in both. The
first runs showed what the eight runs missed, and two new runs and more
checks in ``regs`` were written for it.

Coverage
--------

The RTL has procedures throughout, so coverage is counted in lines and
branches, and toggles are not counted. The chip level adds only the pad
wrappers, and its figures equal the core's.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
   * - ``tcr_core``
     - 0ea92c0
     - 99.41% (1,513 of 1,522)
     - 98.16% (748 of 762)
   * - ``tcr_core``
     - 15e6576
     - 100% (1,521 of 1,521)
     - 99.74% (758 of 760)
   * - ``tcr_chip``
     - 0ea92c0
     - 99.41% (1,513 of 1,522)
     - 98.16% (748 of 762)
   * - ``tcr_chip``
     - 15e6576
     - 100% (1,521 of 1,521)
     - 99.74% (758 of 760)

Most of what the bench missed was in the loop engine. No run saturated the
code error or the phase error step, voted for a symbol start away from the
offset, counted the lock down, or gave a prompt of zero or a phase error
that wraps.
The ``loops`` run now tracks a channel on noise beside one on a user, runs
symbols of two and four code periods, drops below ``LOCK_LEVEL`` for two
dumps and saturates the dumps at ``DUMP_SHIFT`` 0. The ``test_mode`` run
covers the reset synchronizer's bypass, a read answered too late (every read
with ``test_mode`` high) and a dump of zeros. ``regs`` writes ``DWELLS`` 0
and 15.

The saturation of an acquisition sum is left out of both levels with its
reason, because ten dwells of the largest metric stay below 65,535. Two
branches remain, both reachable but not by a short run:

.. list-table::
   :header-rows: 1

   * - Branch
     - Reason
   * - ``loop_engine.v:91``, step 13 held by a channel start
     - The start must fall in the one cycle of another channel's service
       that writes its NCO words. The SPI synchronizer places a start only
       within a core cycle, so the run would need a series of placed starts,
       as ``regs`` does for the ``ACQ_DONE`` clears.
   * - ``loop_engine.v:483``, code rate saturated
     - The code rate reaches 2^23 only after about 30 updates at the largest
       code error, which needs a code Doppler far beyond the specification's
       range held for about 30 code periods.

Mutants
-------

Both draws passed the control run with no mutant. The second draw took
2,958 s on four threads.

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - 0ea92c0
     - 20 of 30 (66.7%)
     - 16 of 20 (80%)
   * - 15e6576
     - 27 of 30 (90%)
     - 17 of 20 (85%)

The ten survivors of the first draw, with the run that now catches each or
the reason why none can:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test or reason
   * - 0
     - ``acq_feed.v:183`` ``stage1_fill_first`` inverted, so a search holds
       off code writes and keeps only the last
     - ``regs``: user 7's code is written during a search over user 6's
       code, and a later search must find user 7
   * - 5
     - ``clock_gate.v:9`` the test enable of framer 6's window gate stuck at 0
     - ``test_mode``: a start sequence injected with ``test_mode`` high must
       not be found
   * - 6
     - ``acq_accum.v:291`` ``distance`` never reset
     - None. ``distance`` is loaded at the start of every peak scan before
       it is used, so no output changes.
   * - 16
     - ``code_port.v:60`` memory enable stuck on
     - None. The extra reads come in idle cycles, and a channel takes its
       chip two cycles after its own read, before another read can change
       the memory's output.
   * - 17
     - ``reset_sync.v:24`` the ADC reset's bypass stuck off
     - ``test_mode``: the sample at the first core edge after ``test_mode``
       rises must reach a dump
   * - 23
     - ``sync_2ff.v:11`` bit 3 of the read pointer seen by the write side
       stuck at 0
     - ``test_mode``: the FIFO overrun must pass samples of one phase of
       ``cmd_clk`` only. In functional mode the FIFO never holds more than
       two samples, so the full flag is never reached.
   * - 25
     - ``acq_array.v:38`` ``unload`` inverted in the shadow gate's enable
     - None. The drain takes a result every second cycle, so shifting in the
       other cycles moves the chain as often before each take, and outside a
       drain the chain holds only results already taken.
   * - 27
     - ``mul16.v:25`` bit 5 of the multiplier's first operand stuck at 1
     - ``loops``: every carrier update must equal the loop engine's
       equations
   * - 28
     - the code port's grant to user 7 inverted
     - ``loops``: channel 7's first dump must equal the specification's
       sums, and it must lock
   * - 29
     - ``loop_engine.v:359`` ``service_fresh`` stuck at 0 in the error step
     - ``loops``: the first update after a restart must not use the phase
       error held from before the stop

The three survivors left change no output. The proof that would replace
them did not finish on a design of this size. The control draw's survivors
are ``spi_slave.v:74`` (the fixed-address flag's load), ``trk_channel.v:141``
(channel 2's chip advance) and ``acq_corr.v:33`` (correlator 15's restart),
within its bar.

Testbench time
--------------

The SPI frame now runs in one process, which the register tasks post to, so
that the simulator no longer copies it into every call site. Building the
bench took 20.6 minutes of one core and now takes 2.5 minutes of CPU time
(1.9 minutes on four cores).

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Core cycles
     - Seconds in the sign-off bench check
   * - 0ea92c0
     - 8
     - 14,444,491
     - 285.7
   * - 15e6576
     - 10
     - 15,674,357
     - 331.5

``loops`` (993,702 cycles, 17.4 s) and ``test_mode`` (238,480 cycles, 4.5 s)
add 21.9 s. The eight older runs kept their cycles within 0.2% but took
309.6 s against 285.7 s, on a machine that was busier in the second run. No
run was shortened, so the runs stay far above the 40 s that sign-off aims at.

Not checked
-----------

* The scan shift itself is not simulated. ``test_mode`` covers the capture
  cycles with ``scan_en`` low only.
* Which phase of ``cmd_clk`` the overrun FIFO passes is not given by the
  specification, so either is accepted.
* Mutants are drawn on the core partition only, as before.
