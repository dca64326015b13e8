Bardolino-TCR testbench
=======================

The testbench ``tcr_tb`` checks the chip ``tcr_chip`` (instance ``dut``) at its
pads only, against the Bardolino-TCR interface, the Bardolino-TCR
specification and the Bardolino-TCR loop engine. It was written from those
documents and from the reference model's case files in ``tests/cases``,
without the RTL. Every run checks itself and ends with ``BENCH PASS`` or
``BENCH FAIL``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``tcr_tb``
     - Clocks, power-up and reset, the SPI host, register access, the runs
       and the watchdog. It also checks ``spi_miso`` (table below).
   * - ``tcr_source``
     - ADC signal. Up to eight users, each with an amplitude, a code phase,
       a carrier frequency and phase and a symbol stream, plus Gaussian
       noise, quantized to 6 bits with saturation. It can also play an
       ``acq_<name>.adc.hex`` file cyclically from sample 0, or hold the
       pads at values that the testbench sets, for captures clocked by
       ``core_clk`` in test mode.
   * - ``tcr_cmd_sink``
     - Command processor. It drives ``cmd_ready``, takes bytes at the rising
       edge of ``cmd_clk``, assembles records of seven bytes and drops the
       record in progress when ``rst_n`` falls.
   * - ``tcr_checker``
     - Pad rules that hold in every run (table below).

Stimulus
--------

The source numbers its samples as the chip does: sample 0 is the one taken at
the third rising ``adc_clk`` edge after ``rst_n`` rises. A user at code phase
p (half chips) starts chip 0 at sample 2p, modulo 4,092, and the chip rate is
exactly a quarter of the sample rate. Codes come from ``tests/cases/codes.hex``
and are loaded over SPI, one frame per user. A symbol of 0 is sent as +1.
Before and after its stream, a user sends alternating idle symbols.

Every run begins as at power-up, with ``rst_n`` high at time 0. The bench
drives ``spi_cs_n`` low for 100 ns while ``rst_n`` is still high, and then
asserts ``rst_n`` at the next falling edge of ``core_clk``, about 209 ns
after time 0. The run then goes through its own reset sequence. The
``spi_cs_n`` pulse is needed because the SPI frame logic is cleared only
when ``spi_cs_n`` rises, and its clock does not run in reset. In a
two-state simulation that starts from random register values, the frame
logic would otherwise keep its random state, and ``spi_miso`` its random
level, into the first frame. The fall of ``rst_n`` gives every other
asynchronous reset its edge.

``rst_n`` is always released in the low phase of both ``adc_clk`` and
``core_clk``, so that the first captured sample and the first ``cmd_clk``
edge are exact. A channel is started 70 to 90 samples before the user's chip
0, so the bench knows the sample at which it takes chip 0. The user's carrier
is then put at phase 0 on that sample, where the channel's NCO starts, and its
frequency is made equal to the start carrier word. The loop settings keep
their reset values. A channel locks at its 12th dump at the earliest, and the
bench allows 16 code periods for it.

A user that is searched has a Doppler word that is a multiple of 8 and a
carrier phase of 30 degrees at every snapshot start, and in a search of
several bins the other bins are 16 words (1.5 kHz) away, so its own bin wins
clearly. The source also keeps the DC-removed samples of the last 64 code
periods, computed as the chip does from reset. For a one-dwell result at the
user's phase, the bench works out the specification's metric for the result
bin over the snapshot that ``ACQ_STAMP`` names, and ``ACQ_PEAK`` must equal
it. This checks the snapshot that each dwell takes, which the model's cases
cannot, because every one of their snapshots is the same.

.. list-table:: Pad timing
   :header-rows: 1

   * - Signal
     - Timing in the bench
   * - ``core_clk``
     - Period from ``+period_ns`` (8.695 ns by default), rounded to whole
       picoseconds.
   * - ``adc_clk``
     - Period 81.46 ns, first rising edge at 13.137 ns. ``adc_i`` and
       ``adc_q`` change 4 to 14 ns (random) after each rising edge.
   * - ``spi_sclk``
     - Period 100 ns in mode 0, only during frames. ``spi_mosi`` and
       ``spi_cs_n`` change 10 to 30 ns after a falling edge. The first
       rising edge comes 20 to 45 ns after ``spi_cs_n`` falls, and exactly
       20 ns in the first frame after a reset or after a cut frame.
       ``spi_miso`` is sampled at rising edges.
   * - ``cmd_ready``
     - Changes 5 to 20 ns after ``cmd_clk`` rises. It is held high, held low
       or random, depending on the run.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - How it is checked
   * - No unknown output after reset
     - Every output except ``spi_miso`` and ``scan_out`` is compared with
       ``===`` in the middle of every core cycle, from the first rising
       ``core_clk`` edge after ``rst_n`` first falls. Nothing is judged
       before that edge. ``scan_out`` carries no meaning in functional mode
       and is not checked.
   * - Outputs low during reset
     - From the first rising ``core_clk`` edge after ``rst_n`` falls until
       it rises, the edge at which the Bardolino-TCR specification (section
       Resets) puts the last reset value.
   * - ``cmd_clk`` phases
     - Every high and low phase lasts exactly two core periods, except
       across a reset, where none may be shorter than one core period.
       After ``rst_n`` rises, ``cmd_clk`` first rises at the fourth core
       edge, or at the second with ``test_mode`` high, which bypasses the
       reset synchronizer.
   * - Command outputs and ``sync_strobe``
     - They change only at the instant ``cmd_clk`` falls. A byte refused by
       ``cmd_ready`` is held unchanged. ``cmd_start`` only on byte 0 and
       ``cmd_end`` only on byte 6 of a record, one user per record. In
       release 1.1 ``cmd_start`` may also come on byte 6, but only with
       ``cmd_end`` (section Release 1.1 bench).
   * - ``sync_strobe`` pulses
     - Each lasts a whole number of ``cmd_clk`` periods. The runs count them.
   * - ``spi_miso``
     - Driven, 0 or 1 and never Z or X, at every time from the first fall of
       ``rst_n`` on. Low while ``spi_cs_n`` is high or ``rst_n`` is low, from
       10 ns after the edge that made it so. Low outside the data words of a
       frame. The check acts on every change of ``spi_miso``, ``spi_cs_n``
       and ``rst_n``, so it is continuous and not sampled.
   * - ``irq`` and ``lock``
     - Whenever a run reads ``IRQ_STATUS`` and ``IRQ_ENABLE`` (or ``LOCK``),
       ``irq`` (or ``lock``) must have shown the matching level during that
       frame.

Runs
----

Each run is selected with ``+test=NAME`` and has its own watchdog, which
fails the run with ``BENCH FAIL`` when it passes the budget in core cycles.
The run prints its steps and a progress line every 500,000 core cycles.
``+seed=N`` changes the noise, the pad timing and the random data.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Run
     - What it checks
     - Budget (core cycles)
     - Design review findings
   * - ``regs``
     - The first frame after ``rst_n`` rises, with ``spi_cs_n`` falling 1 ns
       later and the least lead. Reset values and access types of
       every address, with burst reads and writes across 0x7F. Frames cut by
       ``spi_cs_n`` in the command byte and in a word, each followed 100 ns
       later by a frame at the least lead. ``rst_n`` pulsed in a long write
       frame: every register holds its reset value afterwards. Pairing of
       ``CODE_DATA`` halves, ``CODE_ADDR`` wrap, and a code loaded in pieces
       and then found by a search, with the exact peak. A start written
       during a search (``REJECTED``), writes of 0 and 1 to ``ACQ_DONE``, and
       three clears placed around the cycle that sets ``ACQ_DONE``, after a
       search that measures its latency. User 7's code is written while
       the first search reads the code memory, over user 6's code left in
       its place, and the last trial must find user 7 with the exact peak.
       ``DWELLS`` of 0 (one trial) and 15 (the rejected start) read back
       as written.
     - 1,500,000
     - R1, R8 (``ACQ_CORRELATORS`` is an allowed count)
   * - ``workload``
     - A four-bin, one-dwell search for user 0 while users 1 to 3 are
       tracked and CLTUs are injected for user 1. Prints the two figures
       below. The search must find user 0 in its bin and phase with the
       exact peak, every injected record must arrive, and users 1 to 3 must
       lock. Users 2 and 3 share a code phase, and unused codes are written
       during the search.
     - 1,000,000
     - R8
   * - ``acq``
     - The model cases ``phase0``, ``phase17``, ``phase2045``, ``quarter``,
       ``crosscorr`` and ``midbin``: ``FOUND``, bin, ``ACQ_PHASE``,
       ``ACQ_PEAK`` and ``ACQ_NEXT`` must equal the model's. Each search is
       started right after the reset and the code load. ``phase0`` must use
       the first snapshot after reset (``ACQ_STAMP`` 0).
     - 3,200,000
     - R6, R7, R9, R13
   * - ``acq_limits``
     - The model cases ``fullscale`` (ten dwells) and ``symflip``. A search
       with ``HANDOFF`` starts channel 2 with the bin's carrier word and the
       found phase, and the channel locks. Writes to its carrier registers
       and to ``CH_START`` while it runs, a hand-off to it while it runs,
       and its stop by clearing ``CHAN_ENABLE``. The ``INPUT`` write after
       reset changes the shift, so the first search must use the first
       snapshot after that change (``ACQ_STAMP`` 1), and both searches must
       give the exact peak.
     - 3,400,000
     - R2
   * - ``cltu``
     - Six users tracked from the ADC pads at one symbol per code period,
       each sending ``cltu_short``. The start sequences of users 0 to 3 end
       at epochs in the four core cycles of ``cmd_clk``. Users 4 and 5 share
       a phase, so their dumps and start sequences meet. Every user's record
       must equal ``cltu_short.cmd.hex``, with five or six ``sync_strobe``
       pulses.
     - 6,400,000
     - R3, R5
   * - ``fullscale_track``
     - One user at full scale (amplitude 40, clipped by the ADC) is tracked,
       locks, finds the start sequence and is still locked inside the CLTU.
       With ``+full`` the run waits for the record as well.
     - 1,200,000 (6,400,000 with ``+full``)
     - R2
   * - ``frame``
     - Injected streams: ``cltu_two``, ``cltu_inverted`` and ``cltu_ring``
       compared with the model. Two CLTUs of one codeblock behind
       ``cmd_ready`` held low. Round robin between four users. A full ring
       of user 4: 64 records, ``OVERFLOW`` and ``RING_OVERFLOW`` with their
       write-1-to-clear, the cut CLTU ending with ``cmd_end``, and the next
       CLTU of the same user delivered whole. One ``sync_strobe`` pulse for
       each of the 13 start sequences.
     - 300,000
     - None
   * - ``resets``
     - ``rst_n`` asserted in each of the four core cycles of ``cmd_clk``
       while a record is being sent. The record in progress must not be
       completed, a read of ``CHIP_ID`` in a frame whose ``spi_cs_n`` falls
       1 ns after ``rst_n`` rises must be served, and a new CLTU must arrive
       whole.
       ``CONTROL.ADC_RESET`` set and cleared: the next search must find the
       user shifted by the samples skipped, and ``ACQ_STAMP`` must show that
       the sample count went on.
     - 600,000
     - R12
   * - ``loops``
     - Channel 7 on user 7 (symbols of two code periods) and channel 6 on
       noise alone. The first dump of each must equal the specification's
       sums over the samples that the source keeps. After every dump the
       carrier word and the lock flag must equal the loop engine's
       equations, which the run follows from the prompts it reads.
       Channel 7 must lock within 16 code periods. It then runs with
       two-period symbols, where the symbol offset must become 1, and with
       four-period symbols and ``LOCK_LEVEL`` 0xFFFF for two dumps. It is
       stopped and restarted with other gains and ``DUMP_SHIFT`` 0, and
       its first three updates must start from a cleared state. The first
       dump after the restart saturates both prompts negative.
     - 1,400,000
     - None
   * - ``test_mode``
     - ``test_mode`` driven high at the pads, as a tester does, with
       ``scan_en`` low. ``cmd_clk`` must first rise at the second core edge
       after ``rst_n`` rises, and the registers must keep their reset values
       while the frame logic reads on ``core_clk``. With ``ADC_RESET`` set,
       raising ``test_mode`` must release the ADC capture at once: a
       frame on ``core_clk`` with ``spi_cs_n`` high clears ``ADC_RESET``,
       and the single sample on the pads at the first core edge must reach
       one dump of a running channel (prompt 62 and -31). The channel runs
       on a code of +1 chips with ``DUMP_SHIFT`` 0 and both gains 0, so its
       prompts add up the samples wherever they fall. A start sequence
       injected for user 6 with ``test_mode`` high must not be found,
       because the framer's forced-open clock gate shifts its window in
       every core cycle. The same word in functional mode must give one
       ``sync_strobe`` pulse. Last, the FIFO is overrun for 200 core cycles
       with the pads at 31 on every second edge: each read frees one place
       for the next sample, so the samples that pass come from one phase of
       ``cmd_clk``, and they must add up to 31 for every read (46 to 56
       reads) or to 0.
     - 300,000
     - R10 (in part)

R4 and R11 are not checked by the testbench, and R10 only in the capture
cycles that the ``test_mode`` run gives. They are covered by sign-off and by
the scan shift simulation.

The runs cover these cases of the interface's requests that meet and resets.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Run
     - Remark
   * - SPI code write while the code memories are read
     - ``workload``, ``regs``
     - tracked users must keep lock, and a later search must use the
       written code
   * - ``IRQ_STATUS`` write of 1 in the cycle that sets the bit
     - ``regs``
     - three placed clears, see the limits below
   * - ``CH_CARRIER_HI`` and ``_LO`` written while the channel runs
     - ``acq_limits``
     -
   * - ``CH_START`` or hand-off to an enabled channel
     - ``acq_limits``
     -
   * - Two dumps in one cycle
     - ``workload``, ``cltu``
     - both users must lock and decode
   * - Two start sequences in one ``cmd_clk`` period
     - ``cltu``
     - one or two pulses are accepted
   * - A full ring, ``cmd_ready`` held low
     - ``frame``
     -
   * - A search started while one runs
     - ``regs``
     -
   * - Injection for a user whose channel makes symbols
     - ``workload``
     -
   * - ``rst_n``: registers, ports while it lasts, first access after it
     - ``regs``, ``resets``, every run
     -
   * - ``CONTROL.ADC_RESET``
     - ``resets``
     - the skipped samples are bounded, not exact
   * - ``spi_cs_n`` high
     - ``regs``
     -
   * - SPI write to ``CHAN_ENABLE`` in the cycle that starts a channel
     - none
     - the start cycle cannot be placed from the pads

Figures
-------

The ``workload`` run prints two lines for sign-off::

    FIGURE acq_bin_cycles <n>
    FIGURE acq_correlators <n>

The search is started once two code periods of samples have been taken, so
a complete snapshot is held. ``acq_bin_cycles`` is the number of core cycles
from ``spi_cs_n`` rising at the end of the ``ACQ_START`` frame to ``irq``
rising (``ACQ_DONE`` is the only enabled bit), divided by four.
``acq_correlators`` is ``CAPABILITY[6:0]``.

Running it
----------

You run the bench from the top of the repository with ``make bench``,
because it reads ``tests/cases`` by relative path. A missing case file fails
the run. The target builds the bench with the simulator (see ``tools/``),
with the RTL, the kit's models of the 512x32, 256x32 and 64x64 SRAMs, its I/O
pads and its standard cells, and the four files of ``tb/``. It then starts
every run of ``design.json``, ``BENCH_JOBS`` at a time (``THREADS``, 4 by
default), each on one thread, and prints each run's verdict and time as it
ends. A run passes when its last line is ``BENCH PASS`` and no line says
``BENCH FAIL``. A run that is still going after ``BENCH_TIMEOUT`` (1,800 s)
fails. The logs are ``build/bench/runN.log``, and the last line of the
target gives the passed and failed runs.

``make bench-self-test``, which ``make bench`` runs first, shows that the
``spi_miso`` check can fail. It runs ``regs`` with
``tests/cases/miso_high_idle.v``, whose MISO register resets to 1, in place of
``rtl/spi_slave.v``, and passes only if the run ends in ``BENCH FAIL`` with
the error ``spi_miso is high while spi_cs_n is high or rst_n is low``.

Limits of the checks
--------------------

* The clears placed around the ``ACQ_DONE`` set rest on the measured
  latencies, and the SPI synchronizer moves each by up to one core cycle, so a
  run may miss the exact cycle. A clear that wins over the set still fails
  the run, because ``irq`` then never rises.
* A write takes effect up to 0.3 us after its last bit, so the samples
  skipped by ``ADC_RESET`` are known only within about a dozen, and the
  found phase is accepted anywhere in that window.
* ``spi_cs_n`` falls 1 ns after ``rst_n`` rises, less than the 10 ns that
  the interface asks for. The simulation has no delays, so the frame is
  served, and the check stands for the order of the two edges only. At
  0 ns the two edges would race in the simulator, because the arming flag
  is clocked by ``spi_cs_n``.
* ``rst_n`` is asserted in the low phase of ``core_clk``, or at a chosen
  point of a core cycle, never on a rising edge.
* Only ``regs``, ``loops`` and ``test_mode`` change the loop settings, so
  tracking runs on their reset values elsewhere.
* In release 1.0 the ``TRUNCATED`` flag of a record is not visible at the
  pads and is not checked. The release 1.1 bench checks it.
* Neighbouring acquisition bins differ by only a few percent in the peak
  metric, so a hand-off can be one bin off. The searched users' Doppler
  words are multiples of 8, with the other bins 16 words away, so the bench
  does not exercise that case.
* Near a carrier of 0 Hz the carrier word varies by about 100 Hz rms,
  because the wipe-off phase has 3 bits (Bardolino-TCR loop engine, section
  Tested range). The bench's lock checks allow for it and do not measure
  it.
* The ten runs take about 316 s of sign-off's simulator, against the 40 s
  aim of its bench guidance. The chip itself is about 87% of that work, and
  no run could be shortened without dropping a check.
* Injection words are sent 1.6 us apart, which is longer than the 16
  ``cmd_clk`` periods that a word takes, so ``INJECT_CONTROL.BUSY`` is hit
  only by the frame on ``core_clk`` in the ``test_mode`` run, whose later
  words are not checked.
* With ``test_mode`` high every read word comes back as 0, because the
  answer returns through the two synchronizer stages on ``core_clk`` one
  cycle after the word is loaded. The ``test_mode`` run therefore reads in
  functional mode only. It also lowers ``test_mode`` with ``rst_n`` high,
  which a tester would not do, to read what the capture cycles left, and
  keeps ``spi_cs_n`` high for 100 ns before the next frame, because a frame
  that starts in the same instant races the frame reset in the simulator.
* The first capture of the ``test_mode`` run starts two code periods after
  the channel's start, once the channel has dumped and the loop engine has
  written its state word. In test mode the loop engine's operand register
  loads every cycle, and an unwritten word carries X into the channel's code
  NCO in a four-state simulation, which stops the channel. From zeroed
  memories, as in sign-off's run, the run passed with one code period.
* The FIFO overruns only with ``test_mode`` high. Which phase of ``cmd_clk``
  its samples come from depends on where ``test_mode`` rises, so both sums
  are accepted.

Run times
---------

The table gives one run of each on the RTL, one thread each, in sign-off's
bench simulator and in ``make bench``, on a machine shared with other jobs.
Single runs varied by up to a factor of two with the load.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Sign-off (s)
     - ``make bench`` (s)
   * - ``regs``
     - 948,580
     - 18.1
     - 68.6
   * - ``workload``
     - 673,358
     - 14.2
     - 65.4
   * - ``acq``
     - 2,794,650
     - 50.5
     - 244.8
   * - ``acq_limits``
     - 2,851,641
     - 50.8
     - 207.1
   * - ``cltu``
     - 5,796,491
     - 126.9
     - 297.9
   * - ``fullscale_track``
     - 903,538
     - 18.2
     - 27.8
   * - ``frame``
     - 104,084
     - 2.5
     - 3.5
   * - ``resets``
     - 363,700
     - 8.3
     - 20.7
   * - ``loops``
     - 993,731
     - 20.1
     - 34.3
   * - ``test_mode``
     - 276,839
     - 6.1
     - 9.1
   * - All
     - 15,706,632
     - 315.7
     - 979.2

``make bench`` runs four at a time, so it takes about as long as its longest
runs, 363 s in one measurement. The runs take far longer than the 40 s aimed
at, and the bench cannot close the gap. In sign-off's simulator the chip takes
about 90% of the work, and the ``cltu`` run alone needs 5.8 million core
cycles, because a CLTU at one symbol per code period spans 148 code periods
from the first dump to the tail. The model cases of ``acq`` and ``acq_limits``
need 34 bin dwells of 131,000 cycles each. With ``+full``, ``fullscale_track``
takes about 5.7 million core cycles. The Bardolino-TCR bench run times record
gives the measurements before and after the bench was reworked for speed.

The bench builds in about two minutes on four cores in sign-off, because
the SPI frame runs in one process that the register tasks post to. When
every task copied the frame, the build took about 20 minutes of one core.

Release 1.1 bench
-----------------

Release 1.1 raises ``cmd_start`` together with ``cmd_end`` on byte 6 of a
record whose ``TRUNCATED`` flag is set. Its bench is the bench above with the
ECO's bench patch applied. It is built from the patched copy of the tree
(``make eco-tree``) and runs from the top of the repository, with the same
ten runs. The case files are read from the patched tree, which holds the
model's two new cases (``cltu_truncated`` and ``cltu_near``), unless you name
another folder with ``+cases=DIR``. The files in ``tb/`` stay as release 1.0
passed.

Checks added to every run
~~~~~~~~~~~~~~~~~~~~~~~~~

* The command processor model takes ``cmd_start`` on byte 6 only together
  with ``cmd_end``, and records the pair as the record's ``TRUNCATED`` flag.
* Every expected record carries its ``TRUNCATED`` flag, so a whole CLTU
  that shows the pair fails every run that compares records (``workload``,
  ``cltu``, ``frame`` and ``resets``).
* At the end of every run the number of records that ended with the pair
  must equal the number of ``TRUNCATED`` records expected. Only ``frame``
  expects any.

Tests of the pair
~~~~~~~~~~~~~~~~~

The tests are steps of the ``frame`` run, on user 4, in place of its full
ring test of release 1.0. The run fails on the release 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - What it checks
   * - A CLTU cut by the ring
     - The model's ``cltu_truncated`` is injected with ``cmd_ready`` low.
       The ring must hold 64 records, ``OVERFLOW`` and ``RING_OVERFLOW`` must
       be set (with their write-1-to-clear checks), and the record kept back
       must arrive with ``cmd_start`` and ``cmd_end`` on byte 6. The CLTU
       sent while that record is kept must be lost whole.
   * - A record kept before an uncorrectable codeblock
     - One record is taken, so the kept record fills the free place. A CLTU
       of one codeblock then finds the ring full at its tail. Its record
       must show ``cmd_start`` on byte 0 and ``cmd_end`` alone on byte 6,
       and ``OVERFLOW`` and ``RING_OVERFLOW`` must stay clear, also for the
       CLTU lost while the record is kept.
   * - A first record cut by the ring
     - The same with a CLTU of two codeblocks. Its first record is kept with
       ``FIRST``, ``LAST`` and ``TRUNCATED``, so it shows ``cmd_start`` on
       byte 0 and the pair on byte 6.
   * - CLTUs lost while a record is kept
     - The first three steps send a CLTU while their record is kept back.
       None of them may give a record or a ``sync_strobe`` pulse, while each
       CLTU sent after a kept record has been written must give one (four
       pulses in all).
   * - The pair held
     - While the ring is emptied, the command processor refuses byte 6 of
       every record for three ``cmd_clk`` periods. The outputs must hold,
       and the pair must have been refused at least six times.
   * - ``rst_n`` in a ``TRUNCATED`` record
     - A third kept record (``FIRST``, ``LAST``, ``TRUNCATED``) is held back
       to the end. ``rst_n`` is asserted in a random core cycle while its
       byte 3 is presented, with ``cmd_ready`` high, so that a byte
       presented from the first ``cmd_clk`` edge after the reset would be
       taken at once.
       The record must be void, no byte may come in the next 2,000 core
       cycles, ``OVERFLOW`` and the ring count must read 0, and a new CLTU
       must arrive whole.

Tests for the surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nine mutants survived the release 1.0 draws. Each test below was run on
sign-off's mutant netlist of its level, built with the patched bench, with
the mutant chosen by ``+signoff_mutant=N``. The same runs pass on that
netlist with no mutant chosen. Those netlists hold the release 1.0 command
port, so ``frame`` is not run on them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Mutant
     - Change
     - Test
     - Failing check
   * - core 101
     - channel 2's ``advance`` stuck at 1 for ``prompt_chip``
     - ``loops``: channel 2 runs on user 2 for one dump, whose prompts must
       equal the specification's sums
     - first dump of channel 2 is -137 2, the specification gives -3384 -205
   * - chip 3
     - channel 2's ``code_request`` stuck at 1
     - ``loops``, the same check
     - first dump of channel 2 is -3371 -204, the specification gives -3384
       -205
   * - core 103
     - correlator 15's ``restart`` inverted in the segment A test
     - ``regs``: user 7 moves from phase 1,618 to 1,615, which correlator 15
       computes, and ``ACQ_PEAK`` of the last trial must equal the
       specification's metric
     - peak 791 for the snapshot of code period 14, the specification gives
       1251
   * - chip 109
     - framer 4's ``bits[2] & bits[3]`` stuck at 0 in the upright test
     - ``workload``: the model's ``cltu_near`` is injected for user 4 during
       the search, and only its last CLTU may give a record
     - unexpected record 1 for user 4 (four false records in all)

Correlator 18 keeps its exact peak through user 0 of ``regs`` at phase
1,234, and correlator 8 through user 0 of ``workload`` at phase 40. Five
mutants change nothing that reaches an output, so no test can catch them:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mutant
     - Change
     - Reason
   * - core 6
     - ``distance`` in the peak scan is never reset
     - The scan loads ``distance`` when it starts, and the results that
       depend on it are used only while the scan runs.
   * - core 16
     - ``do_write`` stuck at 1 in the enable of the tracking code memory
     - The memory also reads in idle cycles. Its data register takes every
       read, but a channel takes its chip exactly two cycles after its
       grant, from the read of that grant.
   * - core 25
     - ``unload`` inverted in the enable of the shadow chain's clock gate
     - The drain takes a result every second cycle. The chain then shifts
       in the cycles between the takes instead of in the takes, and each
       take still reads the next result. Outside the drain it shifts values
       that no one reads, and the next load overwrites them.
   * - core 92
     - the next value of the SPI fixed-address flag inverted
     - The flag then toggles on every ``spi_sclk`` edge but the command's
       last. Each word's end comes 16 edges after the previous one, so the
       flag holds the right value at every word end, the only place where it
       is read.
   * - chip 105
     - ``read0 | write0`` stuck at 1 in the enable of ``u_sum0``
     - The memory also reads in idle cycles. The sums logic registers the
       read data in the cycle after each of its own reads, before an idle
       read can change it, and the scan enables the memory anyway.

Sign-off's mutant draws on the patched RTL and bench, in run 10 of the
Bardolino-TCR runs (commit f80e2db), catch 27 of the 30 mutants drawn over
all modules and 19 of the 20 in control logic for the core partition (90%
and 95%, against bars of 85% and 70%). The core's survivors are 6, 16, 25 and
92, for which no test can be written (the reasons above). For the chip the
draws give 100% of the 30 (28 caught, mutants 9 and 24 proved equivalent)
and 19 of the 20 in control logic; the survivor is 105. In the same run 1.0's
bench on 1.0's RTL left mutants 101 and 103 of the core and 3 and 109 of the
chip alive, which the 1.1 bench catches in ``loops``, ``regs`` and
``workload``. An earlier draw on the patched tree, while ``workload`` stood
at another phase for mutant 103, lost mutant 20 of the chip; the final bench
catches it.

Run times of the release 1.1 bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One run of each on the patched RTL, one thread each, in sign-off's bench
simulator with its runs side by side, so single runs vary with the load.
``frame`` grew by about 20,000 core cycles for the ring steps, and the other
runs changed by a few thousand at most.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Sign-off (s)
   * - ``regs``
     - 948,580
     - 14.8
   * - ``workload``
     - 675,546
     - 12.3
   * - ``acq``
     - 2,794,650
     - 42.5
   * - ``acq_limits``
     - 2,851,641
     - 47.2
   * - ``cltu``
     - 5,796,491
     - 99.2
   * - ``fullscale_track``
     - 903,538
     - 16.3
   * - ``frame``
     - 124,522
     - 2.0
   * - ``resets``
     - 363,700
     - 5.6
   * - ``loops``
     - 993,726
     - 14.6
   * - ``test_mode``
     - 276,839
     - 4.0
   * - All
     - 15,729,233
     - 258.5

Release 2.0 bench
~~~~~~~~~~~~~~~~~

Release 2.0 runs the release 1.1 bench, unchanged and locked, on 1.1's tree
with 2.0's register bank patch (``build/lp/tree``). No test was added for
2.0. Writes now take effect one core cycle later, which the bench's SPI
transfers do not see. The bench covers 100% of the patched RTL's lines and
99.74% of its branches, as it did 1.1's. On run L3 of the Bardolino-TCR runs the
mutant draw of the patched RTL caught 28 of 30 and 19 of 20. Mutants 6, 25
and 92 survive, as in 1.1, for the reasons given above.

Release 3.0 bench
-----------------

Release 3.0 runs the core at 7.142 ns, and sign-off starts every run of the
bench with ``+period_ns=7.142``. The bench takes its clock from that
argument, but release 1.1's bench counts its waits and watchdog budgets in
core cycles of 8.695 ns. At 7.142 ns a code period is 46,668 core cycles, so
a wait written as 38,333 cycles covers only 82% of the code period that it
names, and the ``cltu`` run overruns its budget of 6.4 million cycles
(Bardolino-TCR bench period runs).

The release 3.0 bench is release 1.1's bench with one patch,
``speed/01_bench_period.patch``, applied to ``tb/tcr_tb.sv`` in
``build/speed/tree``. The patch scales every count that is a time at the
pads from 8.695 ns to ``+period_ns`` with one function,
``cycles_at_period``, which rounds ``n * 8.695 / period_ns`` to the nearest
integer. The code period is ``cycles_at_period(38333)``, held in
``code_period``, and every wait that the bench writes in code periods is a
multiple of it. Counts of the design's own cycles are not scaled, because
the design works in core cycles at any clock. Times that the bench already
gives in nanoseconds (the SPI and ADC timing, the reset pulses) or in core
periods (the ``cmd_clk`` period of the command processor model, the placed
clears of ``regs``) need no change. The source, the command processor model
and the pad checker are unchanged.

At 8.695 ns the function returns its argument exactly, for every count up
to ten million in double precision, so every value and every line that the
bench prints equal the locked bench's. At another period the run prints one
more line after its start line, with the scaled code period::

    [1] cltu: times in core cycles scaled from 8.695 ns, code period 46668 core cycles

A code period counted from 1,023 chips at 3.069 Mcps would give 38,336
cycles at 8.695 ns, not 38,333, so the patch scales the locked count
instead. Like the locked count, the scaled one falls about 30 ns short of
the bench's own code period of 4,092 ADC periods (333,334 ns). Every count
that uses it is a wait or a time-out with margin, so the difference does
not matter.

Counts in core cycles
~~~~~~~~~~~~~~~~~~~~~

The table gives every count of the bench that is a number of core cycles,
with its value at both periods. "ADC time" and "run time" counts scale.
"Design" counts are cycles of the design itself and do not scale, and
"interval" counts only set how often the bench looks.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Count
     - Run
     - 8.695 ns
     - 7.142 ns
     - Kind
   * - Code period (``code_period``)
     - every wait in code periods
     - 38,333
     - 46,668
     - ADC time
   * - Poll of ``LOCK``, a tenth of a code period
     - every lock wait
     - 3,833
     - 4,666
     - ADC time
   * - Budget
     - ``regs``
     - 1,500,000
     - 1,826,169
     - run time
   * - Budget
     - ``workload``
     - 1,000,000
     - 1,217,446
     - run time
   * - Budget
     - ``acq``
     - 3,200,000
     - 3,895,827
     - run time
   * - Budget
     - ``acq_limits``
     - 3,400,000
     - 4,139,317
     - run time
   * - Budget
     - ``cltu``
     - 6,400,000
     - 7,791,655
     - run time
   * - Budget (with ``+full``)
     - ``fullscale_track``
     - 1,200,000 (6,400,000)
     - 1,460,935 (7,791,655)
     - run time
   * - Budget
     - ``frame``, ``test_mode``
     - 300,000
     - 365,234
     - run time
   * - Budget
     - ``resets``
     - 600,000
     - 730,468
     - run time
   * - Budget
     - ``loops``
     - 1,400,000
     - 1,704,425
     - run time
   * - Wait of a search for its first snapshot, two code periods
     - every search
     - 76,666
     - 93,336
     - ADC time
   * - Passes of a search, 4,266,000 / ``ACQ_CORRELATORS`` for each bin
       and dwell (the specification's limit), and the check of
       ``workload`` against 4,266,000
     - every search
     - 133,312 at 32 correlators
     - 133,312
     - design
   * - Margin of a search for its fill, drain and peak test
     - every search
     - 20,000
     - 20,000
     - design
   * - Reset, code load and a dropped snapshot before a model case's
       search, three code periods
     - ``acq``, ``acq_limits``
     - 114,999
     - 140,004
     - ADC time
   * - Snapshot after ``ADC_RESET``, one code period
     - ``resets``
     - 38,333
     - 46,668
     - ADC time
   * - Code load during the first search, from the start: two code
       periods to the latest first pass and 13,334 cycles into the passes
     - ``regs``
     - 90,000
     - 106,670
     - ADC time and design
   * - Lock waits of 30, 16 and 8 code periods
     - ``acq_limits``; ``cltu`` and ``fullscale_track``; ``workload``
     - 1,149,990; 613,328; 306,664
     - 1,400,040; 746,688; 373,344
     - ADC time
   * - Channel 2 after a ``CH_START`` and after ``CHAN_ENABLE`` is
       cleared, one code period each
     - ``acq_limits``
     - 38,333
     - 46,668
     - ADC time
   * - Delivery of ``cltu_short``, 160 code periods (176 symbols less a
       lead of 20, and 4 more)
     - ``cltu``
     - 6,133,280
     - 7,466,880
     - ADC time
   * - End of the wait for the start sequence, two code periods before
       the budget (with ``+full``)
     - ``fullscale_track``
     - 1,123,334 (6,323,334)
     - 1,367,599 (7,698,319)
     - run time
   * - Lock kept into the codeblock, two code periods, and delivery with
       ``+full``, 132 code periods
     - ``fullscale_track``
     - 76,666; 5,059,956
     - 93,336; 6,160,176
     - ADC time
   * - Wait for the channel's first dump, and each collection of prompts,
       two code periods
     - ``test_mode``
     - 76,666
     - 93,336
     - ADC time
   * - Records after the last injected word is taken: 20,000 (model
       CLTUs, injected CLTUs, release of the full ring), 4,000 (round
       robin, a CLTU after a cut or a reset), 2,000 (two CLTUs)
     - ``frame``, ``workload``, ``resets``
     - as listed
     - as listed
     - design
   * - Ring and port checks after an injection or a reset: 200 and
       2,000, and ``take_records`` with its limit of 2,000, polls of 16
       and a pause of 40
     - ``frame``, ``resets``
     - as listed
     - as listed
     - design
   * - Time-out of ``finish_search`` after the timed search, which
       returns at once because ``irq`` is already high
     - ``workload``
     - 10,000
     - 10,000
     - design
   * - Start of ``cmd_clk`` in test mode (400), FIFO overrun (200)
     - ``test_mode``
     - as listed
     - as listed
     - design
   * - Reset edges (1) and the first rise of ``cmd_clk`` (edge 4, or 2 in
       test mode) in the pad checker
     - every run
     - as listed
     - as listed
     - design
   * - Watchdog (1,000), progress line (500,000), polls of the delivery
       wait (64) and of the start sequence wait (1,000)
     - every run
     - as listed
     - as listed
     - interval

A budget is scaled as a whole, although part of each run is the design's
own cycles. Those take less time at a shorter period, so at 7.142 ns no
scaled budget is tighter than the locked one was at 8.695 ns.

Command processor and the falling-edge capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 3.0 the command port samples ``cmd_ready`` into ``ready_sample``
at every falling edge of ``core_clk``, and ``taken`` loads ``cmd_valid &
ready_sample`` at the core edge after the one on which ``cmd_clk`` rises
(design review, row S2). The pads have no delay in the bench, so
``cmd_clk`` rises at the core edge, and the capture that decides a byte
comes 3.571 ns later. The capture must take the level from before the
command processor model reacts to that rise, as 2.0's port did when it
sampled ``cmd_ready`` at the rising edge itself.

The model changes ``cmd_ready`` only when its level changes, 5 ns plus a
random 0 to 14.985 ns after ``cmd_clk`` rises, and never later than 10 ns
before the next rise. At 7.142 ns ``cmd_clk`` has a period of 28.568 ns, so
a change comes 5.000 to 18.568 ns after the rise, and about one change in
ten is held at 18.568 ns by that limit. The capture therefore comes 1.429 ns
before the earliest change, and the next capture, 32.139 ns after the rise,
comes 13.571 ns after the latest. The range stays inside the board's 5 to
20 ns (Bardolino-TCR interface, section Board timing). At this period the
bench does not drive a change later than 18.568 ns.

Running it
~~~~~~~~~~

Sign-off runs the bench from ``build/speed/tree`` with the period of the
first clock in the release 3.0 design description, 7.142 ns. To compare the
bench with the locked one, run both with ``+period_ns=8.695``: the logs
must be equal line for line. The comparison runs, the runs at 7.142 ns on
release 2.0's RTL and their times are in the Bardolino-TCR bench period
runs.

The case files are still read from ``build/eco/tree/tests/cases`` unless
you name another folder with ``+cases=DIR``, as in releases 1.1 and 2.0.

Release 3.1 bench
-----------------

In release 3.1 an accepted search discards every complete snapshot that no
dwell has taken. Its first dwell takes the capture in progress at the start,
or else the next one, and waits for it. No dwell uses
samples from before the code period in which its search was started, or the
one before it (Bardolino-TCR specification, section Snapshot).

The release 3.1 bench is the release 3.0 bench with one more patch,
``snapshot/02_bench.patch``, which is applied after 3.1's RTL patch and
changes ``tb/tcr_tb.sv`` and ``tb/tcr_source.sv``. The runs, their
arguments and the pad checks are those of 3.0. The source has one more
setting for each user, ``first_sample``, before which the user adds nothing
to the samples. ``set_user`` puts it a code period before sample 0, so every
other user is present from the first sample, as before.

Snapshot checks
~~~~~~~~~~~~~~~

The code period in which a search starts is taken from the sample on the
pads when ``spi_cs_n`` rises at the end of the ``ACQ_START`` frame. The
chip's count stops while ``ADC_RESET`` is set, so after it the bench takes
off the largest number of samples that it may have skipped. Every check
prints its result with the code periods that it compared, for example::

    [26386855] acq_limits: search: ACQ_STAMP 9, started in code period 8

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Check
   * - every search
     - After each search that the bench reads through its result task
       (``acq``, ``acq_limits``, ``resets``, ``workload``) and after the
       first search of ``regs``, ``ACQ_STAMP`` must not be older than the
       code period before the one of the start.
   * - ``acq``
     - ``phase0`` is started in code period 0, while the first capture after
       reset is in progress, and must give ``ACQ_STAMP`` 0.
   * - ``acq_limits``
     - The ``INPUT`` write in code period 0 changes the shift and discards
       the capture of that period, and the hand-off search started right
       after it must give ``ACQ_STAMP`` 1. The new search after an idle time
       is described below.
   * - ``regs``
     - Each of the four trials around the ``ACQ_DONE`` set starts within a
       code period of the previous ``ACQ_DONE``. That search's dwell freed
       its buffer in the code period of its ``ACQ_DONE``, so the trial's
       dwell must take the capture of the next code period, and
       ``ACQ_STAMP`` must name it. The clears are placed from the end of
       that code period, as described below.
   * - ``workload``
     - The timed search must start in one of the two code periods after
       the ``INPUT`` write that changes the shift, whose captures run into
       the two free buffers. Its first dwell takes the capture of that code
       period, which must be complete within two code periods of the start.
       ``acq_bin_cycles`` is counted from the end of that capture.

Search after an idle time
~~~~~~~~~~~~~~~~~~~~~~~~~

The last step of ``acq_limits`` starts a search after the snapshots taken at
reset have waited, untaken, for several code periods. They hold noise
alone, and the user appears only later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Setting or check
   * - Reset
     - ``rst_n`` pulsed, then user 5's code loaded and ``IRQ_ENABLE`` set
       to 0x0001. ``INPUT`` keeps its reset value, so ``ACQ_SHIFT`` is 3.
   * - Input
     - Noise of 4 LSB rms on each rail from sample 0. User 5 from sample
       16,368 (code period 4) on, with a random code phase, the carrier of the
       reset value of ``ACQ_DOPP_START`` (0 Hz) at 45 degrees so that each
       rail carries a random 12 to 20 LSB, and no data.
   * - Start
     - At sample 32,836 (code period 8, about 2.67 ms after reset),
       ``ACQ_THRESHOLD`` 200 and ``ACQ_RATIO`` 0x20 in one frame, then
       ``ACQ_START`` for user 5 with one bin and one dwell. The start must
       fall in code period 8.
   * - Result
     - ``FOUND`` set for user 5 in bin 0 at the user's phase.
       ``ACQ_STAMP`` from 7 to 9, the code period before the start to the
       one after it. ``ACQ_PEAK`` equal to the specification's metric over
       the stamped snapshot at ``ACQ_SHIFT`` 3.

On release 3.0's RTL the dwell takes the snapshot of code period 1, and the
step fails with ``FOUND`` clear, ``ACQ_PEAK`` 45 and ``ACQ_STAMP`` 1 (seed 1).
On 3.1's RTL it takes the capture of period 9 and finds the user with
``ACQ_PEAK`` 3,086, the specification's value.

Placed clears
~~~~~~~~~~~~~

In release 3.1 the time at which a search sets ``ACQ_DONE`` follows the ADC
clock, not the ``ACQ_START`` frame. The set comes a fixed number of core
cycles after the read slot that takes the snapshot's last sample, and the
slot is open in one core cycle of four (Bardolino-TCR specification, section
Input chain).
Every set therefore falls on one grid of four core cycles, at its first
point after the end of the snapshot's code period plus a fixed lag.

``regs`` does not know the lag, but each search bounds it to a window of
less than four core cycles. The first search of the run opens the window,
and trial 0 and every later trial narrow it. A trial's clear is placed at
the grid point that the middle of the window gives, one core cycle before
it, on it or one after it, as in 3.0. Each trial prints how far the set
came from that point::

    [6064626] regs: trial 1: set 0.0 core cycles from the prediction, lag now 939599.2 to 939610.8 ns

Figures
~~~~~~~

``acq_bin_cycles`` is the number of core cycles from the ``adc_clk`` edge
that takes the last sample of the timed search's first snapshot to ``irq``
rising, divided by four. The search covers four bins of one dwell each, so
the figure holds each bin's passes, delay line fill and drain, and the wait
for the first snapshot is kept out of it. The run prints that wait against
the limit of two code periods (93,336 core cycles at 7.142 ns)::

    [5198213] workload: first snapshot, code period 3, complete 20753 core cycles after the start, at most 93336 allowed
    FIGURE acq_bin_cycles 131103
    FIGURE acq_correlators 32

Budget and run times
~~~~~~~~~~~~~~~~~~~~

The budget of ``acq_limits`` is 4,000,000 core cycles at 8.695 ns (4,869,784
at 7.142 ns), for the search after an idle time, which takes about 600,000
cycles. Each trial of ``regs`` waits up to two code periods for its
snapshot, and ``resets`` waits for its search's snapshot after
``ADC_RESET``. Their budgets are unchanged, and each of the three runs stays
below 80% of its budget at 7.142 ns.

The table gives the runs that changed, at 7.142 ns with seed 1, before
(the 3.0 bench on 3.0's RTL) and after (the 3.1 bench on 3.1's RTL). The
simulator ran four runs side by side on a shared machine, and Verilator is
sign-off's bench simulator, three or four side by side, so the seconds vary
with the load.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles, 3.0
     - Core cycles, 3.1
     - Simulator (s), 3.0
     - Simulator (s), 3.1
     - Verilator (s), 3.0
     - Verilator (s), 3.1
   * - ``regs``
     - 1,011,448
     - 1,224,729
     - 31.5
     - 31.4
     - 10.6
     - 12.4
   * - ``workload``
     - 732,409
     - 738,663
     - 29.8
     - 27.7
     - 8.7
     - 8.3
   * - ``acq``
     - 2,888,968
     - 2,888,968
     - 91.6
     - 91.7
     - 29.9
     - 30.8
   * - ``acq_limits``
     - 3,041,097
     - 3,695,676
     - 89.8
     - 96.9
     - 30.9
     - 40.3
   * - ``resets``
     - 412,015
     - 433,707
     - 8.0
     - 8.7
     - 4.3
     - 5.3

The other five runs are unchanged in core cycles. All ten runs pass on 3.1's
RTL in both simulators.

Tests of the discard
~~~~~~~~~~~~~~~~~~~~

Two changes of 3.1's RTL were each run with the five runs that changed
(``regs``, ``workload``, ``acq``, ``acq_limits`` and ``resets``). The bench
fails both, each in two runs, and the other three runs pass.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Failing run
     - Failing check
   * - No discard at the start (``drop`` tied to 0), as in 3.0
     - ``acq_limits``, ``regs``
     - the search after an idle time (``FOUND`` clear, ``ACQ_STAMP`` 1),
       the hand-off search to a running channel (``ACQ_STAMP`` 5 in code
       period 18), and the stamps of all four trials
   * - The start also discards the capture in progress
     - ``acq``, ``workload``
     - ``phase0`` gives ``ACQ_STAMP`` 1, and the timed search exceeds
       4,266,000 cycles per bin times correlators

Limits of the 3.1 checks
~~~~~~~~~~~~~~~~~~~~~~~~

* When the lag window of ``regs`` holds a point of the grid, the middle of
  the window can give the wrong point, and that trial's clear lands four
  core cycles off. In the simulator with seed 1 this happens to trial 3.
* The wait of the timed search is worked out by the bench from the sample
  count, so it cannot fail while the search starts in the right code period.
  A chip that waits longer fails the rate check instead, because the figure
  is counted from the end of the code period that the bench expects.
* The general stamp check allows the code period before the start, because
  the chip's count lags the pads by a few samples. Only ``phase0``, the
  first hand-off search, the trials of ``regs`` and the search after an idle
  time check the stamp more closely.
* A start that is rejected during a search must leave the snapshots alone.
  The rejected start in ``regs`` comes before the search's first snapshot is
  complete, when there is nothing to discard, so this is not checked.

Mutant draw on 3.1
~~~~~~~~~~~~~~~~~~

Sign-off's draw on 3.1's RTL and bench (run T3 of the Bardolino-TCR runs)
catches 27 of the 30 mutants over all modules and 18 of the 20 in control
logic, against bars of 85% and 70%. Survivors 6 and 26 of the whole draw and
92 and 103 of the control draw are those of 3.0 (section Release 1.1 bench
and the Bardolino-TCR runs, section Release 3.0 sign-off). Survivor 30 is
new to this draw: it inverts bit 5 of ``late_size`` in the loop engine's
``size_difference``, which shifts the code discriminator by 32 in some
dumps. The loops settle and lock with it, and no check of the bench
compares the code loop's updates with the specification's arithmetic, so
no test catches it yet. A check of the code error against the loop
engine's formula on a few dumps would.

Running it
~~~~~~~~~~

Sign-off runs the bench from the tree of release 3.1, which ``make
snapshot-tree`` builds in ``build/snapshot/tree`` from 3.0's patches and
then 3.1's, with ``+period_ns=7.142``. To see the new checks fail, apply
``snapshot/02_bench.patch`` alone to a copy of ``build/speed/tree`` and run
``+test=acq_limits`` and ``+test=regs`` there.
