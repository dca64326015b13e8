Bardolino-TCR loop engine
=========================

The loop engine closes the carrier, code and symbol-timing loops of all eight
tracking channels. A channel raises its dump strobe at each code epoch, and the
engine serves that dump in a fixed schedule of 13 cycles. In that time it reads
the six dumps and the channel's carrier word, reads two state words of the user
from ``u_loop_state``, decides a symbol when one ends, updates the lock count
and writes a new carrier word F and code word C into the channel. All products go
through one 16x16 multiplier (``mul16``) with registered operands and a
registered product, so a product is ready two cycles after its operands are
chosen. The engine serves one dump at a time. Dumps that meet are served in
user order, and a dump that finds the engine busy waits.

The update rate is one dump per code period (T = 333.3 us). Phase and
frequency below are in the units of the channel. The carrier word F is in
steps of 12.276 MHz / 2^32 (2.858 mHz), and one such step held for a code
period turns the carrier phase by 2 pi x 4,092 / 2^32 = 5.986e-6 rad.

Loop equations
--------------

The dumps IE, QE, IP, QP, IL and QL are 16-bit two's complement values.
Shifts written ``>>>`` are arithmetic and round down, ``sat16`` and ``sat24``
saturate to 16 and 24 bits, and ``x ^ s`` flips every bit of x when its sign
s is set.

Normalization
~~~~~~~~~~~~~

The prompt is scaled by a power of two, so that the loop gains do not depend
on the signal level::

    m   = (IP ^ IP[15])[14:0] | (QP ^ QP[15])[14:0]
    s   = leading zeros of m in 15 bits             (0 to 15)
    IPn = (IP << s)[15:0]
    QPn = (QP << s)[15:0]

The larger of the two normalized values then lies between 2^14 and 2^15
(their magnitude, taken as ones' complement).

Carrier loop
~~~~~~~~~~~~

The Costas phase error is the normalized quadrature prompt, turned by the
sign of the in-phase prompt so that data transitions drop out::

    e  = IPn < 0 ? -QPn : QPn                       (-(-32768) gives 32767)
    de = sat16(e - e_last)

e_last is the phase error of the previous dump (state word 1). The frequency
assist uses the previous normalized prompt, stored as P = IPn_last >>> 1 and
Q = QPn_last >>> 1 (state word 0)::

    D = ((P * IPn) >>> 15) + ((Q * QPn) >>> 15)
    X = ((P * QPn) >>> 14) - ((Q * IPn) >>> 14)
    A = D < 0 ? -X : X

A negative D means that the data sign changed between the two dumps, so the
rotation X is turned over. The carrier word is updated in velocity form, with
an 8-bit fraction f kept in state word 1::

    {F, f} = {F, f} + ((KI * e) >>> 6) + ((KP * de) >>> 4) + (locked ? 0 : A << 8)

In units of F this is ``F + KI e / 2^14 + KP de / 2^12 + A``. The assist acts
only while the user is not locked, and is the only frequency term with a
fixed gain. F wraps modulo 2^32.

Code loop
~~~~~~~~~

The early and late sizes use ones' complement magnitudes, and the code error
is normalized with the shift s of the prompt::

    El = (IE ^ IE[15]) + (QE ^ QE[15])
    Ll = (IL ^ IL[15]) + (QL ^ QL[15])
    d  = sat16(El - Ll)
    dn = sat16(d * 2^min(s, 14))
    r  = sat24(r + ((KD * dn) >>> 12))
    C  = 2^30 + (r >>> 8) + ((KD * dn) >>> 14)

The code rate r is held in 1/256 of the code word LSB, so its range of
+/-2^23 covers a code Doppler of +/-30.5 ppm. C never leaves
2^30 +/- 98,304, so a chip always lasts more than 3.99 samples.

Registers and constants
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Use
     - Reset
   * - ``CARRIER_KP``
     - KP, two's complement
     - 0x3000 (12,288)
   * - ``CARRIER_KI``
     - KI, two's complement
     - 0x2000 (8,192)
   * - ``CODE_KD``
     - KD, two's complement, proportional and (with 2^-6 of it) integral gain
     - 0x4800 (18,432)
   * - ``LOCK_LEVEL``
     - least magnitude of IP for the lock count to rise, unsigned
     - 0x0100 (256)
   * - assist gain
     - fixed, the shifts of D and X above
     -
   * - lock count
     - 0 to 15, locked at 12, unlocked at 4
     -
   * - vote confidence
     - 0 to 7
     -

A negative gain reverses its loop and is of no use.

State words
-----------

User u owns words 8u to 8u + 7 of ``u_loop_state``. Only the first two are
used, and the others are never read or written. The first service after a
start (``CH_START`` or a hand-off) reads both words as zero, which clears the
user's state.

.. list-table:: Word 8u + 0, written in cycle 3
   :header-rows: 1

   * - Bits
     - Field
   * - [63:49]
     - P, bits [15:1] of the last IPn
   * - [48:34]
     - Q, bits [15:1] of the last QPn
   * - [33:15]
     - symbol sum S, two's complement
   * - [14:12]
     - position p of the next dump in the symbol
   * - [11:9]
     - vote confidence k
   * - [8:5]
     - lock count c
   * - [4:0]
     - 0

.. list-table:: Word 8u + 1, written in cycle 13
   :header-rows: 1

   * - Bits
     - Field
   * - [63:40]
     - code rate r
   * - [39:32]
     - carrier fraction f
   * - [31:16]
     - phase error e of this dump (e_last of the next)
   * - [15:0]
     - 0

The symbol offset o and the lock flag of each user are registers in the
engine, because the status port and ``locked`` show them at any time.

Service schedule
----------------

Cycle 0 is the cycle in which the channel loads its last pair of dump
registers (late) and raises its dump strobe. The early pair was loaded two
cycles earlier and the prompt pair one cycle earlier, while the new sums
restart. The epoch sample itself arrived with ``smp_valid`` in cycle -3.

.. list-table::
   :header-rows: 1
   :widths: 8 46 26 20

   * - Cycle
     - Engine
     - ``u_loop_state``
     - Multiplier operands
   * - 0
     - picks the lowest user whose dump waits, only when ``cmd_phase`` is 0
     -
     -
   * - 1
     - takes IP and QP (through the status mux), El and Ll
     - read word 0
     -
   * - 2
     - normalizes, forms d, tests the prompt for lock
     - read word 1
     -
   * - 3
     - symbol vote and sum, decision, lock count and flag, phase error e,
       and r, f and e_last taken from word 1
     - write word 0
     - P, IPn
   * - 4
     - de
     -
     - Q, QPn
   * - 5
     - D, first half
     -
     - P, QPn
   * - 6
     - sign of D
     -
     - Q, IPn
   * - 7
     - X, first term
     -
     - d, 2^min(s, 14)
   * - 8
     - X, second term, giving A
     -
     - KI, e
   * - 9
     - dn
     -
     - KP, de
   * - 10
     - reads F (through the status mux), adds the KI term
     -
     - KD, dn
   * - 11
     - adds the KP term
     -
     -
   * - 12
     - adds A while unlocked, updates r
     -
     -
   * - 13
     - writes F and C into the channel
     - write word 1
     -

The NCO words are written 13 cycles after the dump when no other dump waits,
within the specification's 17. In cycles 1 and 10 the engine borrows the
status mux, so a status read that changes ``stat_user`` then is valid one
cycle later than usual, which is still within two cycles.

Two cases delay a service. A dump that meets another waits until the
running service ends and ``cmd_phase`` is 0 again, so services start at most
every 16 cycles. Two dumps in the same cycle give the second user its NCO
words 29 cycles after its dump. A channel start in cycle 13 holds the write
for one cycle, because the start carrier uses the same load bus into the
channels.

Decisions and cmd_clk
---------------------

The decision register (``sym_valid``, ``sym_user``, ``sym_bit``) is written
only at the end of cycle 3 of a service. Because a service starts only in a
cycle with ``cmd_phase`` 0, cycle 3 always has ``cmd_phase`` 3, and the write
falls on an edge at which ``cmd_clk`` falls. ``sym_valid`` is then high for
the one cycle in which ``cmd_phase`` is 0.

The decision is written at the end of the third cycle after the dump, and
``sym_valid`` is high 4 cycles after the dump. For the decision to wait for no edge, the dump must fall in a
cycle with ``cmd_phase`` 0, so the epoch sample's ``smp_valid`` must come in a
cycle with ``cmd_phase`` 1. You set this with the read slot of the input chain.
With another read slot the service waits up to 3 cycles for ``cmd_phase`` 0
and the NCO words are written by cycle 16.

Release 3.0 service schedule
----------------------------

The schedule above is that of releases 1.0 to 2.0. Release 3.0, the 140 MHz
speed grade, keeps the loop equations, the state words and the decision in
cycle 3, and serves a dump in 15 cycles. The new schedule follows from
these changes of the engine:

* ``mul16`` has two register stages. The first holds the partial products
  of ``a`` with the low byte of ``b`` (taken as unsigned) and with its high
  byte (signed), and the second holds their sum, added in two halves of 12
  bits with the upper half formed for both carries of the lower. Each stage
  has its own clock gate, and the second is enabled one cycle after the
  first. A product is therefore ready three cycles after its operands are
  chosen, one cycle later than before.
* The two state words go from ``u_loop_state`` straight into read registers,
  word 0 at the end of cycle 2 and word 1 at the end of cycle 3. The clear of
  a user's first service is applied behind these registers, and r, f and
  e_last are read from the word 1 register where they are used.
* e - e_last is formed over two cycles: the low byte with its borrow in
  cycle 4, and the upper bits with the saturation in cycle 5. 2.0 did both
  in cycle 4.
* The early and late halves are sized in cycle 1, added into El and Ll in
  cycle 2, and d is formed in cycle 3. 2.0 added them in cycle 1 and formed
  d in cycle 2. d is first used in cycle 7.

.. list-table::
   :header-rows: 1
   :widths: 8 46 26 20

   * - Cycle
     - Engine
     - ``u_loop_state``
     - Multiplier operands
   * - 0
     - picks the lowest user whose dump waits, only when ``cmd_phase`` is 0
     -
     -
   * - 1
     - takes IP and QP (through the status mux), and the ones' complement
       sizes of the four early and late halves
     - read word 0
     -
   * - 2
     - normalizes, adds the sizes into El and Ll, tests the prompt for lock
     - read word 1, word 0 into its register
     -
   * - 3
     - symbol vote and sum, decision, lock count and flag, phase error e, d
     - word 1 into its register
     - P, IPn
   * - 4
     - low byte of e - e_last
     - write word 0
     - Q, QPn
   * - 5
     - rest of e - e_last, saturated into de
     -
     - P, QPn
   * - 6
     - D, first half
     -
     - Q, IPn
   * - 7
     - sign of D
     -
     - d, 2^min(s, 14)
   * - 8
     - X, first term
     -
     - KI, e
   * - 9
     - X, second term, giving A
     -
     - KP, de
   * - 10
     - dn
     -
     -
   * - 11
     - reads F (through the status mux), adds the KI term
     -
     - KD, dn
   * - 12
     - adds the KP term
     -
     -
   * - 13
     - adds A while unlocked
     -
     -
   * - 14
     - updates r
     -
     -
   * - 15
     - writes F and C into the channel
     - write word 1
     -

The NCO words are written 15 cycles after the dump for every user when no
other dump waits, within the specification's 17. Cycle 10 chooses no
operands, because dn is formed from the product that arrives in that cycle.
The partial products are clocked in cycles 4 to 10 and 12 and the sum in
cycles 5 to 11 and 13, so the product register holds KD dn through cycles 14
and 15, where r and C take it. The engine borrows the status mux in cycles
1 and 11.

Word 0 is written in cycle 4, one cycle later than before, from registers
that keep the new symbol sum, position, confidence and lock count at the end
of cycle 3. The clock of ``u_loop_state`` arrives about 1 ns ahead of the
registers' clock, so the vote and sum logic must not drive its data pins.
No read of word 0 falls between the decision and this write, because the
next service starts in cycle 16 at the earliest.

The decision register is still written at the end of cycle 3, on an edge at
which ``cmd_clk`` falls, and the strobe keeps its latencies of 4 cycles from
the decision register and 5 from the decision. Services still start at most
every 16 cycles, because cycle 15 has ``cmd_phase`` 3 and a waiting dump is
picked in the next cycle. Two dumps in the same cycle give the second user
its NCO words 31 cycles after its dump. A channel start in cycle 15 holds the
write for one cycle, and a waiting dump is then picked in that held cycle,
which has ``cmd_phase`` 0.

Note that the read slot of the input chain must stay where it is. With
another read slot the service waits up to 3 cycles for ``cmd_phase`` 0 and
the NCO words are written 18 cycles after the dump, over the
specification's 17.

Lock detection
--------------

Each dump moves the user's lock count c by one, using the exact magnitudes of
the prompt dumps::

    good = |IP| >= 2 |QP|  and  |IP| >= LOCK_LEVEL
    c    = good ? min(c + 1, 15) : max(c - 1, 0)

The user becomes locked when c reaches 12 and stays locked until c falls to
4. The first test needs the phase error within 26.6 degrees, and the second
keeps noise from counting up. ``locked[n]`` is cleared in the cycle after
``chan_enable[n]`` falls and stays low while the channel is stopped. A
restarted user counts up from 0.

Symbol timing
-------------

Symbols last L = ``CH_CONFIG[2:0]`` + 1 code periods. The engine counts the
dumps of each user from its start, the first dump after a start being
period 0, and p is the period modulo L. A symbol starts at the periods where
p equals the offset o, which is reported as ``stat_sym_offset``
(``CH_STATUS[5:3]``).

While the user was locked before this dump's lock update, each change of sign
of IP from the previous dump is
a vote for a symbol start at p::

    p == o       k = min(k + 1, 7)
    k == 0       o = p, k = 1
    otherwise    k = k - 1

Noise rarely flips the sign of a locked prompt, so the true offset gathers the
votes within a few symbols after lock. The symbol sum is restarted where
p equals o (after the vote) and the symbol ends where the next position
equals o::

    total = (p == o ? 0 : S) + IP
    p'    = p >= L - 1 ? 0 : p + 1
    decide when p' == o, with sym_bit = 1 when total < 0
    S     = total

With L = 1 every dump is a symbol. Until the offset is found, decisions are
made with o = 0, and they are not held back before lock. If you change L while
the channel runs, p wraps at the new length and an offset beyond it is
replaced by the next vote. The symbol polarity is that of the Costas loop, so
the framer finds the start sequence upright or inverted.

Default gains
-------------

The gains are chosen so that a user with prompt dumps of 500 to 20,000 at the
default ``DUMP_SHIFT`` of 4, handed off with a carrier error of up to 400 Hz,
locks within about 30 code periods. After normalization the phase detector
gain is between 2^14 and 2^15 per radian, which gives per-update gains of

* Kp = KP x 2^14..2^15 / 2^12 x 5.986e-6 = 0.29 to 0.59
* Ki = KI x 2^14..2^15 / 2^14 x 5.986e-6 = 0.049 to 0.098

a natural frequency of 660 to 940 rad/s, damping of 0.66 to 0.94 and a
carrier noise bandwidth of 340 to 570 Hz (BnT of 0.12 to 0.19). A loop this
wide settles in about 10 updates, and the prompt signal-to-noise ratio of a
moderate user (about 7 or more per dump) keeps its phase jitter near
0.1 rad. The assist removes 5% to 39% of the frequency error per update, so it
brings a 400 Hz error inside the pull-in range of the Costas loop in a few
updates. Its discriminator turns over only at +/-750 Hz.

The code loop has a proportional gain of 0.035 to 0.070 chip per chip of
error per update and an integral gain of 1/64 of that, which is a damping of
0.75 to 1.06 and a noise bandwidth of about 40 to 65 Hz. This tracks a code
Doppler of several ppm from a start at exactly four samples per chip.

``LOCK_LEVEL`` is 256. Input noise of 8 LSB per rail gives prompt dumps of
about 72 rms at ``DUMP_SHIFT`` 4, so noise alone passes the level in fewer
than 1 in 2,500 dumps, while the weakest moderate user stays above it.

The 3-bit wipe-off tables quantize the carrier phase to 45 degree sectors.
When the carrier word is small the NCO stays in one sector for much of a code
period, the error is not averaged, and the loop holds the phase by moving
across sector edges. The carrier word then varies by about 100 Hz rms from
dump to dump while its mean stays correct, so you should average
``CH_CARRIER_HI`` and ``CH_CARRIER_LO`` over several reads when you estimate
the Doppler offset.

Tested range
------------

The unit testbench drives the tracking engine with a Gold-coded user, noise
and BPSK symbols of one code period, starts the channel within a quarter chip
of the true code phase with a carrier error, and runs 100 code periods. The
input amplitude and the noise are per rail of the 6-bit samples. Each line
sums 12 runs: carrier errors of -400, -150, 150 and 400 Hz at carrier
frequencies of 0 Hz, 300 Hz and -9 kHz. The jitter is the rms difference
between the written carrier word and the true frequency over the last 50
periods.

.. list-table::
   :header-rows: 1

   * - Input (LSB)
     - Prompt dump
     - Lock (periods) at 300 Hz and -9 kHz
     - Lock at 0 Hz
     - Jitter at 300 Hz and -9 kHz
     - Jitter at 0 Hz
     - Decision errors
   * - 1.1 in noise of 8
     - 400 to 680
     - 14 to 26
     - 18 to 43
     - 27 to 39 Hz
     - 53 to 96 Hz
     - 1 of 826
   * - 2.2 in noise of 8
     - 1,100 to 1,400
     - 15 to 22
     - 23 to 34
     - 12 to 20 Hz
     - 36 to 82 Hz
     - 0 of 839
   * - 11 in noise of 8
     - 5,700 to 6,300
     - 17 to 23
     - 14 to 31
     - 3 to 24 Hz
     - 54 to 80 Hz
     - 0 of 843
   * - 29 in noise of 2
     - 15,100 to 16,400
     - 15 to 21
     - 12 to 41
     - 0.4 to 31 Hz
     - 65 to 111 Hz
     - 0 of 858
   * - 45 (clipped) in noise of 2
     - 14,800 to 22,600
     - 16 to 23
     - 15 to 24
     - 0.2 to 15 Hz
     - 29 to 69 Hz
     - 0 of 860

The mean carrier error over the same periods stayed within 4.6 Hz in every
run. Decisions are counted from eight periods after lock, up to the sign of the
BPSK ambiguity. The single error and the locks after more than 30 periods
occurred at a carrier word near zero, for the reason given above. Further runs
passed with symbols of 4 periods (offset found at 2), a code Doppler of 5 ppm,
two channels on the same signal so that their dumps met, every read slot
phase, a channel stopped inside its dump and restarted, and a start in
cycle 13. Code Doppler above 5 ppm, symbol lengths other than 1 and 4, and
signals weaker than a prompt of 400 were not run.
