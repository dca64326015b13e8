Bardolino-TCR bench run times
=============================

These runs measured the ten runs of the chip testbench ``tcr_tb`` on the RTL,
before and after the bench was reworked for speed, for its power-up reset and
for the plain ``spi_miso`` pad. "Before" is the testbench, ``Makefile`` and
``tools/`` of commit fa57f9a with the RTL of that commit. "After" is the
reworked testbench with the RTL of commit 119edcf, in which ``spi_miso`` is a
plain output. The machine has 15 cores and was shared with layout and
sign-off jobs of other work, at a load average of 3 to 9. Every run used one
thread. The before and after runs of each simulator ran side by side, one
after another within their lane, so that both saw the same load.

Where the time went
-------------------

The chip itself takes most of the time. An instruction count of the first
300,000 core cycles of ``cltu`` in sign-off's bench simulator gave 18.58
billion instructions for the old bench, in 1.63 million passes over the
design, about five a core cycle. A quarter of the instructions go to the
design's clock events alone. Its clock gates and muxes give it some 170
event expressions, and every pass evaluates all of them. With the pad checker,
the ``spi_miso`` process and the watchdog removed, the source's arithmetic
skipped, and neither the ADC samples nor ``cmd_ready`` given time steps of
their own, the count fell only to 16.14 billion, so the bench held about 13%
of the work.

What a part of the bench costs depends on what wakes it. A process woken at
a ``core_clk`` edge adds about 30 instructions a cycle, because the design
is gone over at that edge in any case. A process woken by an output of the
chip, or a time step of the bench's own, adds a pass of about 9,000
instructions.

.. list-table::
   :header-rows: 1

   * - Part of the old bench
     - Share of the instructions
   * - ``cmd_ready`` driven 5 to 20 ns after every rising ``cmd_clk`` edge,
       also when its level stays, a time step each
     - 3.6%
   * - The ``cmd_clk`` phase check, woken at every ``cmd_clk`` edge
     - 3.8%
   * - The ADC sample driven 4 to 14 ns after each ``adc_clk`` edge, a time
       step each
     - 2.2%
   * - The per-cycle ``spi_miso`` process, the watchdog and the checker's
       sampling, all on ``core_clk`` edges
     - about 2%
   * - The source's real arithmetic (sines, cosines, Gaussian noise)
     - 0.3%

In ``make bench`` the simulator took the kit's SRAM models in their timing
form, whose specify blocks delay every read by 1 ns. That is one more time
step in most core cycles. The ten runs also ran one after another, so the
target took as long as all of them together.

What changed
------------

* ``make bench`` starts the runs ``BENCH_JOBS`` at a time (``THREADS``, 4 by
  default) and prints each run's time. The wall time is now that of the
  longest runs, not the sum.
* The bench's simulator recipe takes the SRAM models in their functional
  form, as sign-off does (``FUNCTIONAL``). It changes no result of the runs.
* The searches' polling of ``irq`` in every core cycle became a wait for the
  first edge that finds ``irq`` high, with a time-out. ``wait_cycles`` sleeps
  to the cycle before its last edge, and the waits for a sample number sleep
  to the ``adc_clk`` cycle before it. They return at the same edges as
  before.
* ``cmd_ready`` is driven only when its level changes, 5 to 20 ns after the
  ``cmd_clk`` edge as before.
* The ``spi_miso`` check, which ran in every core cycle, acts on changes of
  ``spi_miso``, ``spi_cs_n`` and ``rst_n``, and is now continuous.
* The watchdog looks every 1,000 core cycles, and the core cycle count is
  taken from the clock's timing, so it no longer depends on the order of
  processes at an edge. This saves little, because its process was woken at
  ``core_clk`` edges.

A version of the pad checker without any per-cycle process, driven by the
resets and the output changes, was tried and dropped. It waits on more
event expressions, and every pass over the design visits each of them. Its
count was 18.16 billion against 17.91, and it was 9% slower in ``make
bench``.

Before and after
----------------

Seconds of each run, measured in two lanes side by side for each simulator.
The columns "Sign-off" are sign-off's bench simulator (its build, run by its
``.cmd`` files), the columns "make bench" the simulator of ``make bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles after
     - Sign-off before
     - Sign-off after
     - make bench before
     - make bench after
   * - ``regs``
     - 948,580
     - 29.6
     - 18.1
     - 83.2
     - 68.6
   * - ``workload``
     - 673,358
     - 14.5
     - 14.2
     - 75.1
     - 65.4
   * - ``acq``
     - 2,794,650
     - 55.9
     - 50.5
     - 310.4
     - 244.8
   * - ``acq_limits``
     - 2,851,641
     - 59.9
     - 50.8
     - 282.9
     - 207.1
   * - ``cltu``
     - 5,796,491
     - 138.5
     - 126.9
     - 405.8
     - 297.9
   * - ``fullscale_track``
     - 903,538
     - 20.4
     - 18.2
     - 40.2
     - 27.8
   * - ``frame``
     - 104,084
     - 2.6
     - 2.5
     - 5.1
     - 3.5
   * - ``resets``
     - 363,700
     - 7.5
     - 8.3
     - 24.2
     - 20.7
   * - ``loops``
     - 993,731
     - 20.7
     - 20.1
     - 54.4
     - 34.3
   * - ``test_mode``
     - 276,839
     - 5.0
     - 6.1
     - 12.5 (fails)
     - 9.1
   * - All
     - 15,706,632
     - 354.6
     - 315.7
     - 1,293.8
     - 979.2

The single runs are noisy. ``regs`` took 14.8 s with the old bench in a
first pass under a lighter load, against the 29.6 s above. The instruction
counts are the firmer figure: the first 300,000 core cycles took 3.6% fewer
instructions after (17.91 against 18.58 billion) in ``cltu`` and 3.4% fewer
(18.16 against 18.80 billion) in ``regs``. Sign-off's own bench check, three
runs at a time, reported::

    before  PASS  bench  15 of 15 items passed, 207 s
            note: the runs took 374 s in all; over 40 s makes gatesim and mutants slow
    after   PASS  bench  15 of 15 items passed, 196 s
            note: the runs took 332 s in all; over 40 s makes gatesim and mutants slow

``make bench`` with four runs at a time took 363 s from start to end (978 s
of runs), against the 1,294 s that the ten runs took one after another.
Nearly all of the gain in its runs comes from the functional SRAM models. A
third pair of lanes ran the old bench and the new one, both with them: the
ten runs took 994 s and 991 s.

What was not sped up
--------------------

The aim of 40 s for all runs is not met, and no change to the bench can meet
it. The bench held 13% of the work, and the rework removed 3.6% of the
instructions. The rest is the chip: ``cltu`` needs 5.8 million core cycles,
and the chip alone costs about 20 us a cycle there in sign-off's simulator, so
that run takes over 100 s by itself. ``acq`` and ``acq_limits`` need 34 bin
dwells of 131,000 cycles. Meeting the aim would need fewer cycles, which means
shorter runs, or a faster simulation of the chip's clock gating.

These parts of the bench stay as they are:

* Each ADC sample is still driven 4 to 14 ns after its ``adc_clk`` edge, at a
  random point, which the board timing allows and which costs its own time
  step.
* The ``cmd_clk`` phase check still measures every edge. Sampling at
  ``core_clk`` edges would be cheaper, but would not see a phase shorter
  than one core period.
* The command processor model still takes each byte at the rising edge of
  ``cmd_clk``.
* The source's arithmetic (0.3%) is shared with the four-state and latency
  benches and was left alone.

Also found
----------

With the old bench the ``test_mode`` run failed in ``make bench`` (``0
nonzero dumps, prompt 0 0: the sample at the first core_clk edge in test
mode was not captured``) and passed in sign-off. In test mode the loop
engine's operand register loads every cycle, and before the channel's first
dump it loads an unwritten state word. The four-state simulation multiplies
that X by 0 and carries X into the channel's code NCO, which stops the
channel. The run now waits for the first dump, 38,333 cycles longer.

The first version of the new ``irq`` wait failed ``regs`` in sign-off
(``start to irq -31529.8 ns``): it returned in the time step in which
``irq`` rose, before the bench's own ``irq`` process had noted the time. It
now returns at the next ``core_clk`` edge, as the polling loop did.

The power-up was checked in ``make bench``'s simulator in its two-state
trial mode, with the chip started from random values (``frame``). With the
old bench the run failed as the chip's gate-level runs had (``spi_miso is
high outside the data words, not low`` and ``cmd_clk rose while rst_n is
low``). With ``rst_n`` high at time 0 but without the ``spi_cs_n`` pulse it
still failed (``spi_miso is high while spi_cs_n is high or rst_n is low``).
With both it passed, from random values and from all ones. ``regs`` and
``test_mode`` passed from random values too. Sign-off's simulator passed all
ten runs from random values (seed 7) and from all ones, but it passed
``frame`` and ``regs`` with the old bench as well, so it does not show the
fault. The gate-level runs themselves were not repeated, because they need
the layout's netlists.
