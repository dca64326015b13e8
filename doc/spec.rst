Bardolino-TCR specification
===========================

Bardolino-TCR receives spread-spectrum telecommands for up to eight users at
once. Each user spreads BPSK symbols with its own 1,023-chip Gold code at
3.069 Mcps. The chip takes 6-bit I and Q samples from an external ADC at
12.276 MS/s (four samples per chip), finds each user's code phase and Doppler
offset, tracks the user with carrier and code loops, decides its symbols,
finds the CLTU start sequence, decodes BCH(63,56) codeblocks and passes the
bytes to a command processor over an 8-bit port. A host sets it up over SPI.
Symbols last 1 to 8 code periods (3 ksps divided by 1 to 8).

The pads, the registers and the behaviour seen at them are given in the
Bardolino-TCR interface. This page gives the function behind them, exactly
enough for the reference model (``model/``) to match the RTL bit for bit in
the input chain, the acquisition and the framer, and the plan of the
implementation: units, memories, clocks, floorplan and budgets.

Numbers used throughout
-----------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ADC sample rate f\ :sub:`s`
     - 12.276 MHz, four samples per chip
   * - Chip rate
     - 3.069 Mcps
   * - Code period
     - 1,023 chips, 4,092 samples, 333.3 us
   * - Acquisition samples
     - two per chip (half chips), 2,046 per code period
   * - Core clock
     - 115 MHz (8.695 ns), 9.37 core cycles per ADC sample
   * - Core cycles per code period
     - 38,333
   * - Correlators ``ACQ_CORRELATORS`` (N)
     - set at the first synthesis, see section Sizing

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Logic
   * - ``core_clk``
     - pad
     - 8.695 ns
     - all logic but the two below, every SRAM
   * - ``adc_clk``
     - pad
     - 81.46 ns, asynchronous
     - ADC capture registers, FIFO write side
   * - ``spi_sclk``
     - pad
     - 100 ns, asynchronous, runs only in a frame
     - SPI frame logic
   * - ``cmd_clk``
     - ``core_clk`` / 4
     - 34.78 ns
     - none inside, forwarded with the command port

The command port's divider is a 2-bit counter ``cmd_phase`` that counts
0, 1, 2, 3 on every ``core_clk`` edge. The ``cmd_clk`` register is high while
``cmd_phase`` is 2 or 3, so ``cmd_clk`` rises at the core edge that ends a
cycle with ``cmd_phase`` 1 and falls at the edge that ends a cycle with
``cmd_phase`` 3. Logic that must change "on the falling edge of
``cmd_clk``" is a register enabled when ``cmd_phase`` is 3. The divider and
the command port take the core reset synchronously, so ``cmd_clk`` never has
a phase shorter than one core period.

In the ``shift`` mode ``test_mode`` is 1, a clock mux in the core feeds the
``adc_clk`` and ``spi_sclk`` domains from ``core_clk`` (40 ns), every
asynchronous reset and clear comes from ``rst_n`` alone, the reset
synchronizers are bypassed, the ``ADC_RESET`` bit and the ``spi_cs_n`` clear
are gated off, and every clock gate is forced open.

Resets
~~~~~~

``rst_n`` is asserted asynchronously in every domain. The ``core_clk`` and
``adc_clk`` domains release it through two-stage reset synchronizers. The
ADC domain's synchronizer is also held by ``CONTROL.ADC_RESET``, which holds
the FIFO's read side in reset too (a synchronous clear in the core domain).
The SPI frame logic has no synchronizer, because ``spi_sclk`` does not run
between frames: it is reset asynchronously while ``spi_cs_n`` is high,
while ``rst_n`` is low, and while a frame-arming flag is clear. ``rst_n``
low clears the flag and each falling edge of ``spi_cs_n`` sets it (the flag
is a flip-flop clocked by ``spi_cs_n``), so a frame that was running when
``rst_n`` rose is ignored to its end. The falling edge of
``spi_cs_n`` releases the frame logic, and that release is timed as recovery
against the first rising edge of ``spi_sclk`` (a lead of 20 ns or more).
The MISO register is part of the frame logic, so ``spi_miso``, which the
chip drives at all times, is low while ``spi_cs_n`` is high or ``rst_n`` is
low.
The registers that carry a finished word from the frame logic to the core
are reset only by ``rst_n``.

When ``rst_n`` falls, ``irq``, ``lock`` and ``spi_miso`` go low at once,
because their registers are cleared asynchronously. The ``cmd_clk`` divider,
the command port's outputs and ``sync_strobe`` are cleared synchronously and
reach their reset values at the first rising edge of ``core_clk`` after
``rst_n`` falls (the second if ``rst_n`` falls within the setup window of
the first), so ``rst_n`` must stay low across that edge.

Input chain
-----------

The ADC capture registers take ``adc_i`` and ``adc_q`` at every rising edge
of ``adc_clk`` and write them into an eight-word FIFO with Gray-coded
pointers. The core reads one sample from the FIFO in a cycle in which the
FIFO is not empty and the read slot is open. The read slot is open in one
cycle of every four, at a fixed value of ``cmd_phase``, so that every dump
and every symbol decision falls at a fixed phase of ``cmd_clk`` (section
Strobe). Samples arrive every 9.37 cycles on average, so the FIFO never
holds more than two. A write into a full FIFO is dropped.

Every sample read from the FIFO is numbered by a free-running sample count:
``index`` (0 to 4,091, the position in the code period) and ``period`` (a
16-bit count of code periods, which wraps). Both start at 0 at reset and
stop while ``ADC_RESET`` is set. The count is the chip's time base: a code
phase is always a position in this period.

DC removal
~~~~~~~~~~

Each rail x (6-bit, -32 to 31) has a 19-bit signed accumulator ``acc``,
0 at reset. For every sample::

    est = acc >>> 12                 (arithmetic shift, rounds down)
    y   = sat6(x - est)              (saturate to -32 .. 31)
    acc = acc + x - est

``acc`` cannot overflow: it settles at 4,096 times the input's mean, and
its magnitude stays below 32 x 4,096 = 131,072. The tracking channels take
y at the full rate, four samples per chip.

Decimation
~~~~~~~~~~

Samples with an even ``index`` are paired with the next sample. For each
rail::

    s = y[2k] + y[2k+1]                       (-64 .. 62)
    a = sat3(s >>> ACQ_SHIFT)                 (-4 .. 3)

``ACQ_SHIFT`` is the field of the ``INPUT`` register (0 to 7), applied to
each pair as it is made. A change of it also discards the snapshots held
(section Snapshot), so the first snapshot after reset is used only by a
search accepted in code period 0 while ``ACQ_SHIFT`` keeps its reset value. The half-chip sample number is ``m = index / 2`` (0 to
2,045).

Snapshot
--------

A snapshot is one code period of acquisition samples, m = 0 to 2,045, taken
from a single period of the sample count: it always starts at index 0, so
snapshots start whole code periods apart. Sample m is stored in word m / 5
of the buffer, in bits [6j+2:6j] for I and [6j+5:6j+3] for Q with
j = m mod 5. Bits 31 and 30 are 0. The snapshot uses words 0 to 409.

There are two buffers (``u_snap0``, ``u_snap1``). The capture writes one
buffer while the acquisition may read the other:

* After reset the capture starts with the first sample read, whose index
  is 0, fills buffer 0 and marks it complete, with the ``period`` of its
  first sample (0) as its stamp.
* A capture never writes into the buffer that a dwell is reading, nor
  over a complete buffer that no dwell has taken yet. When it has no free
  buffer it waits, and starts again at the next index 0 after one is freed.
* When a search is accepted, every complete buffer that no dwell has taken
  is discarded, so that no dwell of the search uses samples from before the
  code period in which it was accepted. A capture in progress goes on,
  because it began at index 0 of that code period.
* Each dwell takes the most recent complete buffer and frees it when its
  passes end. A dwell that finds no complete buffer waits for one.
* The first dwell of a search therefore takes the capture in progress when
  the search was accepted, or else the next one, which starts at the next
  index 0. That snapshot is complete at most two code periods (8,184 ADC
  samples) after the search was accepted, unless ``ADC_RESET`` or a change
  of ``ACQ_SHIFT`` discards it.
* ``ADC_RESET`` discards a capture in progress.
* A change of ``ACQ_SHIFT`` discards a capture in progress and every
  complete buffer that no dwell has taken, so that no dwell uses samples
  scaled with an old shift. The capture starts again at the next index 0.

Acquisition
-----------

A search looks for one user over ``BINS`` Doppler bins, with ``DWELLS``
snapshots added in each bin, and tests the best code phase of each bin.

Doppler wipe-off
~~~~~~~~~~~~~~~~

Bin b (0 to ``BINS`` - 1) has the 16-bit frequency word
``f = ACQ_DOPP_START + b * ACQ_DOPP_STEP`` (modulo 2^16, two's complement,
93.66 Hz per LSB). Sample m of a snapshot has the phase
``theta(m) = (m * f) mod 2^16``, so the phase follows the sample number and
restarts at zero at sample 0. With ``k = theta[15:13]``, the tables::

    cos_t[k] = 2, 1, -1, -2, -2, -1, 1, 2      (k = 0 .. 7)
    sin_t[k] = 1, 2, 2, 1, -1, -2, -2, -1

give the wiped sample::

    wi(m) = a_i(m) * cos_t[k] + a_q(m) * sin_t[k]      (-12 .. 12)
    wq(m) = a_q(m) * cos_t[k] - a_i(m) * sin_t[k]

Correlation
~~~~~~~~~~~

The half-chip code of a user is ``c[j] = +1`` if chip j / 2 of its code is 0
and -1 if it is 1, for j = 0 to 2,045. Code phase p (0 to 2,045) means that
the user's chip 0 begins at sample p of the snapshot. A symbol can change
only where the code restarts, which is at sample p, so the correlation for
phase p is split there into two coherent segments::

    A(p) = samples m = p .. 2045,   B(p) = samples m = 0 .. p-1
    IA(p) = sum over A of wi(m) * c[(m - p) mod 2046]     (QA, IB, QB alike)
    mag(I, Q) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)
    metric(p) = (mag(IA, QA) + mag(IB, QB)) >> 3

Each segment holds one symbol, so a symbol change inside the snapshot
cannot cancel the peak. B is empty for p = 0. The magnitude estimate varies
by 12% with the carrier phase (``|I| + |Q|`` would vary by 41% and blur the
choice between neighbouring bins).

Sums
~~~~

Each bin starts with all 2,046 sums at 0. Each dwell adds its metric::

    S(p) = min(65535, S(p) + metric(p))

One metric is at most (1.5 x 12 x 2,046) >> 3 = 4,603, so 10 dwells can
never saturate, even at full scale, and ``DWELLS`` is limited to 10. All
sums, thresholds and ratios are unsigned. Sums for phases 0 to 1,023 are in ``u_sum0`` and 1,024 to 2,045 in
``u_sum1``, two to a word, the even phase in bits [15:0].

Peak test
~~~~~~~~~

After the last dwell of a bin::

    P     = max S(p);  peak phase p0 = the lowest p with S(p) = P
    Next  = max S(p) over p with d(p, p0) > 2,
            d(p, q) = min(|p - q|, 2046 - |p - q|)
    pass  = (P >= ACQ_THRESHOLD) and (16 * P >= ACQ_RATIO * Next)

The half-chip phases beside a true peak belong to the same correlation
triangle, so they are left out of the next peak, with phases 2,045 and 0 as
neighbours.

Result and hand-off
~~~~~~~~~~~~~~~~~~~

The result is the passing bin with the largest P. If no bin passes, it is
the bin with the largest P, and ``FOUND`` is clear. Ties go to the lower bin.
The result's bin, phase, P, Next and the stamp of the snapshot of its last
dwell are reported in ``ACQ_STATUS``, ``ACQ_PHASE``, ``ACQ_PEAK``,
``ACQ_NEXT`` and ``ACQ_STAMP``. ``ACQ_DONE`` is set when the search ends.

If ``HANDOFF`` was set, ``FOUND`` is set and the user's channel is not
enabled, the channel is started with the carrier word
``sign_extend(f) << 15`` (the same frequency in the channel's 32-bit units,
section Tracking) and code phase p0, and ``HANDED_OFF`` is set.

Correlator array
~~~~~~~~~~~~~~~~

N correlators each compute one phase per pass. Pass q (0 to
ceil(2046 / N) - 1) computes phases qN to qN + N - 1. Its 2,046 cycles read
the snapshot from sample qN, wrapping to 0 after 2,045, and broadcast one
wiped sample per cycle. The code stream restarts at half-chip 0 in every
pass and runs down a delay line, so correlator k sees ``c[(t - k) mod
2046]`` in cycle t. The delay line holds the end of the previous pass's
stream, so it never refills between passes; before the first pass of a bin
it is filled with the last N half-chips of the code. Correlator k adds into
segment A from its code restart (t = k) until the read wraps to sample 0,
and into segment B otherwise. At the end of a pass every correlator copies
its four sums into shadow registers in one cycle and starts the next pass.
The shadow registers shift out to the sums logic, which computes the metric
and updates the sums memory. In the last pass the correlators whose phase is
2,046 or more are masked: they write no sum and take no part in the peak
test. Idle correlators are clock-gated, but the shadow registers keep their
clock until the last results have shifted out.

One bin with one dwell takes ceil(2046 / N) passes of 2,046 cycles, plus
the delay line fill and the drain of the last pass. A search's wait for its
first snapshot (section Snapshot) comes on top. N is taken only among
the counts for which ceil(2046 / N) x N is at most 2,070, so that the
measured cycles per bin times N stay within the specification's limit of
4,266,000.

Tracking
--------

Channel n tracks user n. It runs while ``CHAN_ENABLE[n]`` is set. A start
(``CH_START`` or a hand-off) gives it a 32-bit carrier word F and a code
phase p in half chips. The channel waits for the first sample with
``index = 2p``, and takes that sample as the first sample of chip 0, with
both NCO phases at 0.

For every sample (6-bit y from the DC removal):

* Carrier NCO: a 32-bit phase, advanced by F after each sample. Its top
  three bits k select ``cos_t[k]`` and ``sin_t[k]`` from the tables of the
  acquisition, and the sample is wiped as there (-96 to 96).
* Code NCO: a 32-bit chip fraction, advanced by the code word C after each
  sample, and a chip count 0 to 1,022 that steps on each carry and wraps to
  0 at the end of the code period (the epoch). The start value of C is 2^30
  (exactly four samples per chip).
* Replicas: prompt is chip ``c``; early is chip c + 1 (modulo 1,023) when
  the fraction's top bit is set and chip c otherwise; late is chip c - 1
  (modulo 1,023) when that bit is clear and chip c otherwise. The early-late spacing is one chip.
* Six sums IE, QE, IP, QP, IL, QL of 20 bits, wide enough for a full-scale
  input over one code period (96 x 4,092 = 392,832).

At each epoch the channel dumps: each sum is shifted right by
``DUMP_SHIFT`` and saturated to 16 bits, giving 96 dump bits, and the sums
restart with the epoch's sample. The loop engine then updates F and C.

Loop engine
-----------

One loop engine serves the dumps of all channels with one registered
16x16 multiplier and keeps each user's state in ``u_loop_state``. The
service schedule, cycle by cycle, and the loop equations are in the
Bardolino-TCR loop engine. The requirements on it are:

* From the cycle in which a channel's dump registers are loaded to the
  cycle in which its new carrier and code words are written into the
  channel, at most 17 core cycles when no other dump waits.
* Dumps that meet are served in user order.
* A Costas loop (carrier), a delay-locked loop (code) and symbol timing
  for symbols of 1 to 8 code periods, per user.
* A symbol decision, ``1`` when the sum of the prompt in-phase dumps of the
  symbol is negative and ``0`` otherwise, written into the decision register
  at the next edge at which ``cmd_clk`` falls.
* A lock indicator per user.

Framing
-------

Each user has its own framer, fed one decision per symbol.

Start sequence
~~~~~~~~~~~~~~

The framer keeps the last 16 symbols, the latest in bit 0. It finds a start
sequence when they differ from 0xEB90 in at most one bit (upright) or from
0x146F in at most one bit (inverted). After an inverted start sequence every
following symbol is inverted before use. When a CLTU ends the window is
emptied: the framer counts the symbols received since, and tests the window
only once it holds 16 of them.

Codeblocks
~~~~~~~~~~

After the start sequence, each 64 symbols form a codeblock: 56 information
bits i[0..55] (i[0] first), 7 parity bits and a filler bit. The parity is
the complement of the remainder of ``i(x) * x^7`` divided by
``g(x) = x^7 + x^6 + x^2 + 1``, where i[0] is the coefficient of x^62, sent
highest power first. The filler bit is not checked.

The decoder complements the received parity bits and divides the 63 bits by
g(x). A zero syndrome passes the codeblock. A syndrome equal to
``x^e mod g(x)`` for some e in 0 to 62 corrects bit e. Any other syndrome
makes the codeblock uncorrectable, which ends the CLTU; the tail sequence
0xC5C5C5C5C5C5C579 is built to do that.

Records and rings
~~~~~~~~~~~~~~~~~

Each codeblock that passes becomes a record of eight bytes: seven bytes of
information (byte 0 = i[0..7], i[0] in bit 7) and a flag byte with bit 0
``FIRST`` (the CLTU's first codeblock), bit 1 ``LAST`` and bit 2
``TRUNCATED``. The framer holds the newest record until the next codeblock
is decided. If that codeblock passes, the held record goes to the ring and
the new one is held; if it is uncorrectable, the held record goes to the
ring with ``LAST`` set and the framer returns to the search. A CLTU whose
first codeblock is uncorrectable leaves no record. ``TRUNCATED`` is set,
with ``LAST``, only on a record kept back because the ring was full when a
later codeblock passed, so that codeblock was lost. A record kept back
while the codeblock after it was uncorrectable is a normal ``LAST``, since
nothing was lost. While a record is kept back the framer ignores its user's
symbols, and it searches again, with an empty window, once the record is
written. A codeblock is decided at its 64th symbol. The filler bit is sent
as 0.

Release 1.0 writes ``TRUNCATED`` into the ring, but no port shows it. The
command processor sees an ordinary ``cmd_end``, and only ``OVERFLOW`` tells
the SPI host, per user, that a codeblock was lost. Release 1.1 shows the
flag at the command port (section Command port and strobe).

Ignoring the symbols while a record is kept back is a limit of the design,
and release 1.1 keeps it. A CLTU whose start sequence arrives in that time
is lost whole. None of it reaches the ring or the port, and if the kept
record is an ordinary ``LAST``, ``OVERFLOW`` is not set either, so nothing
shows the loss. The command processor avoids it by taking records before a
ring fills (Bardolino-TCR integration notes, section Command port).

Each user's ring holds 64 records (512 bytes). Users 0 to 3 are in
``u_ring0`` and users 4 to 7 in ``u_ring1``, at word
``(user mod 4) x 128 + 2 x record + half``; word 0 of a record holds bytes
0 to 3 (byte 0 in bits [31:24]) and word 1 holds bytes 4 to 6 in bits [31:8]
and the flags in bits [7:0]. A full ring is handled as the Bardolino-TCR
interface says (section Requests that meet).

Command port and strobe
-----------------------

The command port reads one record at a time from the rings, in the user
order that the interface gives, and sends its seven bytes. Its outputs are
registers enabled when ``cmd_phase`` is 3, and ``cmd_ready`` is sampled when
``cmd_phase`` is 1. The divider and the port's pad registers are cleared
synchronously by the core reset, so ``core_clk`` must run while ``rst_n`` is
low for them to reach their reset values. The port reads the rings in the
cycles with ``cmd_phase`` 0 and 1 and the framers write them in the cycles
with ``cmd_phase`` 2 and 3, so neither waits for the other.

Each ring has one capture register, so the port reads a record into it
three times: word 1 for the ``FIRST`` flag, word 0 for bytes 0 to 3, and
word 1 again, once byte 3 is out, for bytes 4 to 6 and the flags. The last
read frees the record's place in the ring. ``cmd_start`` is raised with
byte 0 of a ``FIRST`` record and ``cmd_end`` with byte 6 of a ``LAST``
record. In release 1.1 ``cmd_start`` is also raised with byte 6 of a
``TRUNCATED`` record, together with ``cmd_end``, which a whole CLTU never
shows (Bardolino-TCR interface, section Command port). Release 1.0 raises
``cmd_start`` only with byte 0.

When byte 6 is chosen the capture register holds word 1, so ``LAST`` and
``TRUNCATED`` are its bits 1 and 2. Bit 2 is already used in release 1.0,
because the same register bits give byte 3 of word 0. The change of
release 1.1 is therefore a few gates in the next-state logic of the
``cmd_start`` register, with no new flip-flop.

Strobe
~~~~~~

The decision register is written only at edges where ``cmd_clk`` falls.
The read slot of the FIFO is placed so that, without contention, the loop
engine's decision is ready exactly for such an edge, so the decision is
never held back. From the decision register the result reaches the
``sync_strobe`` pad register in exactly four core cycles for every user:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - decision register (``cmd_clk`` falls)
   * - 1
     - the user's search register (last 16 symbols)
   * - 2
     - the user's start-found register
   * - 3
     - OR of the eight start-found registers
   * - 4
     - ``sync_strobe`` pad register (``cmd_clk`` falls), held for 4 cycles

From the engine's decision to the pad register this is five cycles, within
the specification's six.

Sizing
------

``ACQ_CORRELATORS`` is 32. The first estimate put the core at about 31,000
cells, 20,400 of them outside the correlator array. Every allowed count (32,
33, 35, 36, 38, 39, 41 to 50, 53, 54, 57, 59, 62 and 64) puts the core above
that estimate, and 32 comes nearest. At 32 correlators synthesis gives
45,954 cells (synthesis of the RTL of commit 0132542), about 48% above the
first estimate, so the planned size is corrected to about 46,000 cells. The
locked ceiling of 62,000 cells stays.

Two parts of the core exceed the estimate:

* A correlator costs about 466 cells, for two segments of I and Q sums,
  their shadow registers and two 16-bit adders. The second segment is the
  fix of row R14 of the Bardolino-TCR design review. The array of 32 takes
  about 14,900 cells.
* The logic outside the array takes about 31,000 cells against the 20,400
  planned, because the estimate left out tracking and framing registers.

At 32 correlators a bin takes 64 passes, 131,105 cycles in all, and
131,105 x 32 = 4,195,360 is within the limit of 4,266,000. The floorplan,
the power grid and the scan chains are derived in the core partition
floorplan document, and every constraint in the timing constraints document.

Memories
--------

Every SRAM is a single-port IHP macro behind the wrapper ``sram_sp``, with
its BIST port tied off and ``A_DLY`` tied to 1. The 512x32 macro gives read
data 6.4 ns after the clock at the slow corner, so its output goes straight
into a register. The 256x32 and 64x64 give it after 5.2 ns and allow one
2:1 mux before the register.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_snap0``, ``u_snap1``
     - 512x32
     - snapshot buffers, five samples a word
   * - ``u_sum0``, ``u_sum1``
     - 512x32
     - acquisition sums, two phases a word
   * - ``u_acq_code``
     - 256x32
     - codes for acquisition, 32 words per user
   * - ``u_trk_code``
     - 256x32
     - codes for tracking, the same contents
   * - ``u_loop_state``
     - 64x64
     - loop state, eight words per user
   * - ``u_ring0``, ``u_ring1``
     - 512x32
     - command rings, four users each

RTL freeze
----------

The RTL is frozen as it stands at commit 0132542. The first full pass through
layout and sign-off of both levels, the coverage run and the project's
scripts asked for no change to it: every fault that they found was in the
layout flow, the constraints, the chain list or the testbench. From freeze
on, an RTL change needs a reason from a report, a review or a failing test,
and is listed below with it. After release 1.0 the frozen files are not
edited. A change is made as an ECO, whose patches are applied to a copy of
the frozen tree (section Release 1.1).

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 119edcf
     - ``spi_miso`` leaves through a plain output pad and is driven at all
       times; the partition's ``spi_miso_oe`` and its gate are removed
     - the chip's electrical check: every tristate pad of the kit has delay
       tables only to 10 pF, and the MISO pad sees 10.44 pF (Bardolino-TCR
       design review, row L4)
   * - ad21ddf
     - ECO of release 1.1, a patch on a copy of the frozen RTL (section
       Release 1.1): ``cmd_start`` is raised with ``cmd_end`` on byte 6 of
       a ``TRUNCATED`` record
     - requirement of release 1.1: the command processor must tell a CLTU
       cut short by a full ring from a whole one

Release 1.1
-----------

Release 1.1 is a functional ECO on the layouts of release 1.0. It changes
the next-state logic of the command port's ``cmd_start`` register (section
Command port and strobe) and nothing else. No port, pad, clock, constraint
or latency changes, no flip-flop is added, and no spare cells are added
(Bardolino-TCR design review, row E4).

Every change to the RTL, the reference model and the testbench is kept as a
patch in ``eco/``, so that the frozen files stay as they are and 1.0 can
still be rebuilt exactly. The ECO is built in these steps:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Step
     - Target
     - What it does
   * - Patched tree
     - ``make eco-tree``
     - Copies the frozen tree into ``build/eco/tree`` and applies every
       patch. It fails if a patch does not apply to the letter, and its
       self-test must see a stale patch fail.
   * - Synthesis
     - ``make eco-synth``
     - Synthesizes the patched RTL with the synthesis script of 1.0 into
       ``build/tcr_core_eco/synth``.
   * - Difference
     - ``make eco-diff``
     - Compares the next-state function of every register in the
       synthesized netlists of 1.0 and 1.1 with the equivalence checker and
       lists those that differ. Only ``u_frame.u_port.cmd_start`` is
       expected. It also confirms that ``u_frame.u_port.ring0_word[2]`` and
       ``u_frame.u_port.ring1_word[2]`` are in the routed netlist of 1.0.
   * - Partition layout
     - ``make eco-layout``
     - Runs ``flow/tcr_core/eco.tcl`` on the routed and filled database of
       1.0 and writes the GDS, the scan-inserted netlist, LEF, and the
       Liberty and SPEF of each corner into ``build/tcr_core_eco``.
   * - Chip layout
     - ``make eco-chip``
     - Runs ``flow/tcr_chip/eco.tcl`` on the chip database of 1.0 with the
       new partition's GDS and views, and writes the chip GDS with seal
       ring and fill into ``build/tcr_chip_eco``.

The partition's ECO copies the fan-in cones of the changed registers from
the new netlist. Register names match between the two netlists, but gate
and net names do not, so each cone is found from its register. Gates left
without a load are swept. The new cells are placed in free sites with every
cell of 1.0 fixed, and filler cells are taken out only where a new cell
goes. The touched nets are routed incrementally, timing is repaired with
the constraints of both modes at the slow and fast corners, and antennas
are repaired before the partition is filled again. The partition's LEF
keeps 1.0's size, pins and obstructions, so no pad, ring, route or fill of
the chip moves. Only the antenna figures of the ``scan_en`` pin differ,
because the router moved that net's wire as a neighbour of a touched net;
the chip's antenna checks read the new figures.

Each level is signed off with a configuration of its own for the ECO
(``signoff/tcr_core_eco.toml``, ``signoff/tcr_chip_eco.toml``). Each
includes the same locked limits as 1.0 and has a ``[frozen]`` table whose
start is the final database of 1.0 at that level. The table keeps the
ports, pins, pin order, outline, placement and clock tree, and the ECO has
goals of its own on the cells added and moved.

Sign-off's ``equiv`` check proves the partition's final netlist equal to
the synthesis of the patched RTL, with each register's clock, edge, reset
and set. That is a proof between two netlists. Sign-off's ``rtl`` check
compares the final netlist with the patched RTL itself, and it is not a
full proof. In run 10 (Bardolino-TCR runs, section Release 1.1 run) and in
the release runs (Bardolino-TCR release record), 1.1's check, like 1.0's,
proved 35,241 of the partition's 35,267 compare points. The other 26, among
them bits of the loop multiplier's product register such as
``u_track.u_loop.u_multiplier.product[10]``, rest on 20,000 random cycles.
The project's own proof against the RTL runs on 1.0's frozen tree (``make
equiv``) and on release 2.0's tree (``make lp-equiv``), but not on 1.1's
patched tree, so no full proof ties the netlist of 1.1 to its RTL
(Bardolino-TCR README, section Equivalence with the RTL).

``make signoff`` rebuilds 1.0 at both levels and signs it off. It then
builds the ECO of both levels from those databases, signs it off, and runs
every project script on both layouts: scan shift with the length and order
of every chain unchanged, four-state simulation, both latencies, flat
timing, pad timing and the layout metrics. The make targets of 1.0 never
call the ECO's scripts.

Release 2.0
-----------

Release 2.0 is a new layout of 1.1's design that gates the clocks of its
enable registers, to bring the partition to at most 25.0 mW and the chip to
29.7 mW at the typical corner on the ``workload`` run. Clocks, modes,
corners, pads, package, outline, macro strips, correlator count and every
other target are those of 1.1. The power analysis and the figures are in
the Bardolino-TCR power record.

Synthesis infers a clock gate, the kit's ``sg13g2_slgcp_1``, for each group
of two or more registers that share an enable, at most eight registers a
gate. The 146 gates of the RTL stay as they are. Synthesis ties the test
enable of the gates that it infers, and the layout flow moves every one of
them to ``scan_en``, so that in scan shift every register is clocked and
the chains keep their order through the gated clocks. A gate's enable is
timed as a gating check against the gate's own clock at both corners.

One RTL change comes with 2.0, as a patch in ``lp/`` applied after 1.1's
patches to a copy of its own (``make lp-tree``). The register bank decodes
a host write one core cycle after its request, from copies of the SPI
holding registers' address and data that are loaded when the synchronized
request is seen. Every write enable then comes from ``core_clk``
registers, which synthesis needs before it gates them (Bardolino-TCR design
review, row G5). A write still takes effect within 0.3 us of its last bit
(Bardolino-TCR interface, section SPI host interface), and reads are
unchanged.

The layout flow of 1.0 builds 2.0 with the settings in
``flow/tcr_core/lp.tcl``. Each new step is switched on there and left out
by its 1.0 value in ``flow/tcr_core/setup.tcl``, so 1.0 and 1.1 rebuild to
their recorded digests:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Step
   * - ``gate_test_enable``
     - Moves the inferred gates' test enables from their tie cells to
       ``scan_en`` after the scan flops are swapped in.
   * - ``reset_tree_from``
     - Spreads the core reset from the net after the reset bypass
       multiplexer through a buffer tree, grouped by place, eight loads a
       buffer, before the first repair. The tree's buffers are held, so
       later repairs can add buffers on its nets but not rebuild it.
   * - ``gated_clock_buffer``
     - Puts an ``sg13g2_buf_4`` behind every gate that the tree builder
       leaves without a tree, and reports clock-pin slew, the gates' loads
       and their enable slack at every corner.
   * - ``repair_modes``
     - Repairs and reports timing in ``func`` and ``shift`` at the slow and
       fast corners from the clock tree on. The last report is made in a
       session of its own with the sign-off modes and no stand-in bound on
       ``spi_miso``.

Synthesis reads the functional constraints with two changes that only it
sees (``constraints/tcr_core_lp.synth.sdc``): ``rst_n`` keeps its 7.0 ns
bound as an input delay against ``core_clk`` instead of a delay limit, and
``test_mode`` gets an input delay. Synthesis gates no register whose
asynchronous clear comes through an exception or from an untimed input, and
every core register's clear passes the ``test_mode`` bypass from ``rst_n``.

The placed and the final netlists of 2.0 are proved equal to 2.0's RTL by
the equivalence checker, guided by synthesis's hints on the gated
registers, with every inferred gate taken as the enable of its registers
(``make lp-equiv``). Both levels are signed off with configurations of
their own (``signoff/tcr_core_lp.toml``, ``signoff/tcr_chip_lp.toml``),
each including the level's limits of 1.0 and the locked power limit of 2.0.
``make signoff`` builds 2.0 beside 1.0 and 1.1, holds 1.0 and 1.1 to their
recorded digests, signs off both levels of each release and runs every
project script on each layout.

Release 3.0
-----------

Release 3.0 is the 140 MHz speed grade of release 2.0's design. The core
clock has a period of 7.142 ns and ``cmd_clk`` runs at a quarter of it
(28.57 ns). Every other figure of this specification is kept, among them the
loop update of at most 17 core cycles, the strobe latency of at most 6, the
board timing and the corners. The partition's power goal is 30.4 mW and the
chip's 36.2 mW.

The RTL, testbench and script bench changes are patches in ``speed/``,
applied in sorted order after 1.1's and 2.0's to a copy of their own (``make
speed-tree``). The RTL patch changes three modules:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Module
     - Change
     - Reason
   * - ``mul16``
     - Two register stages, each behind its own clock gate: the partial
       products of ``a`` with the low byte of ``b`` (unsigned) and with its
       high byte (signed), then their sum, enabled one cycle after the
       partial products. The sum is added in two halves of 12 bits, the
       upper one formed for both carries of the lower, so that each carry
       chain spans 12 bits. A product is ready three cycles after
       its operands are chosen.
     - The one-cycle 16x16 product missed 7.142 ns by 0.43 ns in 2.0's
       released layout (run 11) timed at 140 MHz, with 6.9 ns of gates
       after a clock arrival of 2.1 ns.
   * - ``loop_engine``
     - Rescheduled for the two-stage multiplier. The loop update takes 15
       cycles for every user, and the decision stays in cycle 3
       (Bardolino-TCR loop engine, section Release 3.0 service schedule).
     - The products arrive one cycle later, and dn one cycle later still.
   * - ``loop_engine``
     - Both state words go straight into read registers, and the clear of a
       user's first service is applied behind them. r, f and e_last are
       read from the word 1 register where they are used, so the registers
       that held them lose their load multiplexers.
     - Every SRAM output must reach a flip-flop with no logic in front,
       because the SRAM clocks are advanced in the tree and a 512x32 read
       takes up to 7.02 ns with the late derate.
   * - ``loop_engine``
     - e - e_last is formed over two cycles: the low byte and its borrow
       into ``difference_low`` in cycle 4, then the upper bits and the
       saturation into ``error_step`` in cycle 5. ``phase_error`` and the
       word 1 register hold for the whole service.
     - The path from ``phase_error`` through the 17-bit difference,
       ``saturate16`` and the load multiplexer of ``error_step`` missed by
       0.12 ns in the same timing of run 11.
   * - ``loop_engine``
     - The four early and late halves are sized in cycle 1, added into
       ``early_size`` and ``late_size`` in cycle 2, and ``code_error`` is
       formed from them in cycle 3. d is first used in cycle 7.
     - The path from ``user`` through the dump bus multiplexer and the adder
       to ``early_size`` had 0.11 ns to spare in that timing. Each cycle now
       holds one of the three steps.
   * - ``loop_engine``
     - Word 0 is written in cycle 4 from ``state0_fields``, which keeps the
       new symbol sum, position, confidence and lock count at the end of
       cycle 3.
     - The path from ``user`` through the vote and sum to the data pins of
       ``u_loop_state`` had 0.197 ns to spare in that timing, with 2.0's
       SRAM clock arrival. The 3.0 tree brings the SRAM clocks earlier.
   * - ``cmd_port``
     - ``ready_sample``, a flip-flop on the falling edge of ``core_clk``
       with an asynchronous clear from ``rst_n``, samples ``cmd_ready`` in
       every cycle. ``taken`` loads ``cmd_valid & ready_sample`` when
       ``cmd_phase`` is 2 (in 2.0, ``cmd_valid & cmd_ready`` when
       ``cmd_phase`` is 1).
     - The board may change ``cmd_ready`` until 20 ns after ``cmd_clk``
       rises. With the delays of the pads and the board, that change
       reaches the core too late for the core edge on which ``cmd_clk``
       next rises, 28.57 ns after the last.

The port's outputs change at the same edges as in 2.0. The sample that
``taken`` uses is taken 3.571 ns (half a core period) after the core edge on
which ``cmd_clk`` rises. Because the board holds ``cmd_ready`` for at least
5 ns after that rise, the sample still gives the level at which the command
processor took or refused the byte. The path from ``ready_sample`` to
``taken`` is an ordinary half-cycle path inside ``core_clk``.

The patch adds 200 flip-flops and two clock gates of the RTL (148 in all):
49 in ``mul16``, 150 in ``loop_engine`` and ``ready_sample``. No other
module, port, memory or register map changes.

Every SRAM output now goes straight into a register. The survey of the nine
memories found one offender, ``u_loop_state``:

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Memory
     - Read register
     - In 2.0 and in 3.0
   * - ``u_snap0``, ``u_snap1``
     - ``snap0_data``, ``snap1_data`` in ``acq_feed`` (bits 29 to 0)
     - straight into the register, unchanged
   * - ``u_sum0``, ``u_sum1``
     - ``word0``, ``word1`` in ``acq_accum``
     - straight into the register, unchanged
   * - ``u_acq_code``
     - ``code_data`` in ``acq_feed``
     - straight into the register, unchanged
   * - ``u_trk_code``
     - ``code_data`` in ``code_port``
     - straight into the register, unchanged
   * - ``u_loop_state``
     - ``state_word0`` (bits 63 to 5) and ``state_word1`` (bits 63 to 16)
       in ``loop_engine``, clocked in cycles 2 and 3
     - 2.0 masked the data with the fresh flag and loaded it through
       multiplexers into ``state0``, ``error_step``, ``carrier[7:0]`` and
       ``rate``. 3.0 registers it as it comes.
   * - ``u_ring0``, ``u_ring1``
     - ``ring0_word``, ``ring1_word`` in ``cmd_port``
     - straight into the register, unchanged

Four other paths had little to spare in the same timing of run 11 and are
left to the layout, which is placed and repaired at 7.142 ns:

* ``partial_a`` and ``partial_b`` in ``acq_accum`` (0.03 ns). A stage more
  would move the sums memory's write against its read, and moving the
  comparison into the stage before only moves the path.
* ``sum_i2`` and ``sum_q2`` in ``trk_channel`` (0.03 and 0.10 ns). The sign
  of the replica depends on ``acc_stage`` in the same cycle, and forming it a
  cycle earlier would need ``take`` a cycle earlier.
* ``carrier_phase`` in ``trk_channel`` (0.06 ns). A carry kept for the next
  cycle would change the phase register cycle by cycle.
* ``sum_ib`` of the correlators from ``segment_b`` (0.16 ns). The cut would
  be a copy of ``segment_b`` for each correlator, which is a buffer tree
  that the layout builds anyway.

The reference model has no timing in core cycles, so it does not change.

Release 3.1
-----------

Release 3.1 is release 3.0 with the snapshot rule of section Snapshot: an
accepted search discards the complete snapshots that no dwell has taken. In
releases 1.0 to 3.0 it does not, so a search there can analyse snapshots as
old as the reset or the end of the previous search. Every figure of 3.0 is
kept. The RTL and bench changes are patches in ``snapshot/``, applied after
3.0's (``make snapshot-tree``).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Module
     - Change
     - Reason
   * - ``snapshot_ctrl``
     - A ``drop`` input clears both complete marks and leaves a capture
       in progress. A capture that completes in the cycle of the drop stays
       complete.
     - The capture stops while both buffers are complete, so without the
       drop a search takes whatever the buffers hold.
   * - ``acq_engine``
     - ``drop`` is the accepted start pulse.
     - The start is sent only while no search runs.

The reference model has no snapshot timing, so it does not change.

Release 3.2
-----------

Release 3.2 is release 3.1's design, with no change of function, timing or
figure: its RTL, bench and partition are 3.1's. Only the chip's layout
changes, whose power grid sets no TopVia2 of its own over the pads and the
bond pads (Bardolino-TCR chip assembly, section Rings and straps).
