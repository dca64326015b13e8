Bardolino-TCR interface
=======================

This page gives everything that can be seen at the chip's pads and through its
registers. You can verify the chip from it alone. The function behind the
registers (acquisition, tracking, framing) is defined in the Bardolino-TCR
specification, and this page refers to its sections by name. The page
describes release 1.1, and says where release 1.0 differs.

Pads
----

The chip has 48 signal pads and 16 supply pads. The core partition
``tcr_core`` has the same signal ports. The bond order is kept in the pad list
(``doc/pads.csv``).

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - 115 MHz core clock. Also the only clock in scan shift (25 MHz).
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserted asynchronously, released through a
       synchronizer in each clocked domain.
   * - ``adc_clk``
     - in
     -
     - 12.276 MHz clock forwarded by the ADC.
   * - ``adc_i[5:0]``, ``adc_q[5:0]``
     - in
     - ``adc_clk``
     - Two's complement samples, captured on the rising edge of ``adc_clk``.
   * - ``spi_sclk``
     - in
     -
     - SPI clock, at most 10 MHz, low between frames.
   * - ``spi_cs_n``
     - in
     - async
     - SPI chip select, active low. High resets the SPI frame logic.
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - Sampled on the rising edge of ``spi_sclk``.
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - Changes on the falling edge of ``spi_sclk``. Low while ``spi_cs_n``
       is high or ``rst_n`` is low. The pad drives the line at all times.
   * - ``cmd_clk``
     - out
     - ``core_clk``
     - Command port clock, ``core_clk`` divided by 4, 50% duty.
   * - ``cmd_data[7:0]``
     - out
     - ``cmd_clk``
     - Command byte.
   * - ``cmd_user[2:0]``
     - out
     - ``cmd_clk``
     - User (channel) that the byte belongs to.
   * - ``cmd_start``
     - out
     - ``cmd_clk``
     - High with the first byte of a CLTU. In release 1.1 also high, with
       ``cmd_end``, on the last byte of a CLTU that a full ring cut short.
   * - ``cmd_end``
     - out
     - ``cmd_clk``
     - High with the last byte of a CLTU.
   * - ``cmd_valid``
     - out
     - ``cmd_clk``
     - A byte is presented.
   * - ``cmd_ready``
     - in
     - ``cmd_clk``
     - The command processor takes the byte. Sampled at the rising edge of
       ``cmd_clk``.
   * - ``sync_strobe``
     - out
     - ``cmd_clk``
     - High for one ``cmd_clk`` period after a start sequence is found.
   * - ``irq``
     - out
     - ``core_clk``
     - Interrupt, active high, level.
   * - ``lock``
     - out
     - ``core_clk``
     - High while any enabled channel is locked.
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``core_clk``
     - Scan chain ends. In functional mode ``scan_out`` follows the last
       flip-flop of its chain and carries no meaning.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - static
     - Low in functional mode. High in scan test: every clock is taken from
       ``core_clk`` and every asynchronous reset from ``rst_n``.

Board timing
~~~~~~~~~~~~

These are the board's figures that the constraints are derived from (see
the specification, section Constraints).

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure
   * - ADC
     - ``adc_i``, ``adc_q`` change 4 to 14 ns after ``adc_clk`` rises
   * - Command port
     - outputs need 10 ns setup and 3 ns hold at ``cmd_clk`` rising;
       ``cmd_ready`` changes 5 to 20 ns after ``cmd_clk`` rises
   * - SPI
     - ``spi_mosi`` and ``spi_cs_n`` change 10 to 30 ns after ``spi_sclk``
       falls; ``spi_miso`` must be valid 35 ns after ``spi_sclk`` falls
   * - Loads
     - 10 pF on every output

SPI host interface
------------------

Frames
~~~~~~

The SPI port works in mode 0: ``spi_sclk`` is low between frames, the chip
samples ``spi_mosi`` on rising edges and changes ``spi_miso`` on falling
edges. Bits are sent most significant first. A frame starts when
``spi_cs_n`` falls and ends when it rises.

Every frame begins with a command byte. Bit 7 is 1 for a read and 0 for a
write, and bits 6 to 0 give the register address A.

* Write frame: the command byte is followed by one or more 16-bit data
  words. Word k is written to address A + k (modulo 128). The two data
  ports ``CODE_DATA`` and ``INJECT_DATA`` are the exception: every word of a
  frame that starts at one of them goes to that same address.
* Read frame: the command byte is followed by eight turnaround bits, during
  which ``spi_miso`` is low, and then by 16-bit words read from A, A + 1 and
  so on (``CODE_DATA`` and ``INJECT_DATA`` read as 0). Each word's value is
  taken in the core during the eight bit times before its first bit. Reading
  a register has no side effect.

A write takes effect in the core within 0.3 us after the rising edge of its
last bit. A word that is not complete when ``spi_cs_n`` rises is discarded.

The ``spi_miso`` pad is a plain output and drives the line at all times.
``spi_miso`` is low while ``spi_cs_n`` is high or ``rst_n`` is low, and within
a frame it is low outside the data words of a read frame. The chip must
therefore be the only device that drives its MISO line.

Frame timing
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``spi_sclk`` period
     - 100 ns or more, high and low phases 40 ns or more
   * - ``spi_cs_n`` falling to the first rising ``spi_sclk`` edge
     - 20 ns or more (the least lead)
   * - last falling ``spi_sclk`` edge to ``spi_cs_n`` rising
     - 20 ns or more
   * - ``spi_cs_n`` high between frames
     - 100 ns or more
   * - ``rst_n`` rising to ``spi_cs_n`` falling
     - 10 ns or more

The frame logic is held in reset while ``spi_cs_n`` is high or ``rst_n``
is low, and the falling edge of ``spi_cs_n`` releases it. If ``rst_n`` rises
while ``spi_cs_n`` is low, the rest of that frame is ignored, and the next
frame is served normally. The frame-arming flag is cleared by ``rst_n`` and
clocked by the falling ``spi_cs_n``, so the release of ``rst_n`` must reach
it before that edge. A frame that starts less than 10 ns after ``rst_n``
rises can be ignored whole (Bardolino-TCR timing constraints, section
Asynchronous paths).

Register map
------------

Registers are 16 bits wide. Bits not listed read as 0 and ignore writes.
Addresses not listed ignore writes and read as 0. Access types: RW
(read and write), RO (read only, writes ignored), W1C (reading gives the
bits, writing 1 clears a bit), WO (write only, reads 0). Every register
takes its reset value while ``rst_n`` is low.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Type
     - Reset
     - Fields
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x5443
     - Chip identifier.
   * - 0x01
     - ``CAPABILITY``
     - RO
     - see text
     - [6:0] ``ACQ_CORRELATORS``, the number of acquisition correlators.
       [11:8] number of tracking channels (8).
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000
     - [0] ``ADC_RESET``: 1 holds the ADC capture and the input FIFO in reset.
   * - 0x03
     - ``INPUT``
     - RW
     - 0x0003
     - [2:0] ``ACQ_SHIFT``, the right shift of the acquisition samples
       (specification, section Input chain).
   * - 0x04
     - ``IRQ_STATUS``
     - W1C
     - 0x0000
     - [0] ``ACQ_DONE`` a search ended. [1] ``START_FOUND`` a start sequence
       was found. [2] ``CLTU_END`` a record that ends a CLTU was written to a
       ring. [3] ``RING_OVERFLOW`` a codeblock was lost to a full ring.
       [4] ``LOCK_CHANGE`` a bit of ``LOCK`` changed.
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - [4:0] enables for the bits of ``IRQ_STATUS``. ``irq`` is high while
       any enabled status bit is set.
   * - 0x06
     - ``LOCK``
     - RO
     - 0x0000
     - [7:0] channel n enabled and locked. The ``lock`` pad is their OR.
   * - 0x07
     - ``CHAN_ENABLE``
     - RW
     - 0x0000
     - [7:0] channel n runs. The core sets a bit when it starts a channel;
       the host clears it to stop the channel. Write 1 only to bits that
       read 1.
   * - 0x08
     - ``OVERFLOW``
     - W1C
     - 0x0000
     - [7:0] user n lost a codeblock to a full ring.

Acquisition registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Type
     - Reset
     - Fields
   * - 0x10
     - ``ACQ_START``
     - RW
     - 0x0000
     - A write starts a search. [2:0] user. [3] ``HANDOFF``: start the
       user's channel with the result. [7:4] ``DWELLS``, 1 to 10 (0 is taken
       as 1 and values above 10 as 10). [13:8] ``BINS`` minus 1 (1 to 64
       Doppler bins). Reads give the last written value. An accepted start
       discards the snapshots that no dwell has taken, so the search uses
       samples from the code period of its start on, and its first dwell
       waits for such a snapshot (Bardolino-TCR specification, section
       Snapshot).
   * - 0x11
     - ``ACQ_DOPP_START``
     - RW
     - 0x0000
     - Frequency word of bin 0, two's complement, 6.138 MHz / 65,536
       (93.66 Hz) per LSB.
   * - 0x12
     - ``ACQ_DOPP_STEP``
     - RW
     - 0x0008
     - Frequency word step from one bin to the next, two's complement
       (0x0008 is 749 Hz).
   * - 0x13
     - ``ACQ_THRESHOLD``
     - RW
     - 0x0400
     - Least peak sum for a bin to pass.
   * - 0x14
     - ``ACQ_RATIO``
     - RW
     - 0x0020
     - [7:0] least ratio of the peak to the next peak, unsigned, 4 integer
       and 4 fraction bits (0x20 is 2.0).
   * - 0x15
     - ``ACQ_STATUS``
     - RO
     - 0x0000
     - [0] ``BUSY``. [1] ``FOUND``: the result passed both tests. [2]
       ``REJECTED``: a start was written while a search ran. [3]
       ``HANDED_OFF``: the result started a channel. [9:4] result bin.
       [12:10] user of the last accepted search.
   * - 0x16
     - ``ACQ_PHASE``
     - RO
     - 0x0000
     - [10:0] result code phase in half chips.
   * - 0x17
     - ``ACQ_PEAK``
     - RO
     - 0x0000
     - Result peak sum.
   * - 0x18
     - ``ACQ_NEXT``
     - RO
     - 0x0000
     - Result next-peak sum.
   * - 0x19
     - ``ACQ_STAMP``
     - RO
     - 0x0000
     - Code period count of the first sample of the snapshot that the
       result bin's last dwell used.

Code memory
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Type
     - Reset
     - Fields
   * - 0x20
     - ``CODE_ADDR``
     - RW
     - 0x0000
     - [7:0] code word address, user x 32 + word.
   * - 0x21
     - ``CODE_DATA``
     - WO
     -
     - Code word halves, high half first. The second write of each pair
       writes {high, low} to both code memories at ``CODE_ADDR`` and then
       increments ``CODE_ADDR`` (255 wraps to 0). The pairing restarts at
       every frame and at every write of ``CODE_ADDR``.

Chip c of a user's 1,023-chip code is bit (c mod 32) of word c / 32. Bit
31 of word 31 is not used. A chip bit of 0 stands for +1 and 1 for -1.

Loop settings
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Type
     - Reset
     - Fields
   * - 0x28
     - ``CARRIER_KP``
     - RW
     - see text
     - Costas loop proportional gain (specification, section Loop engine).
   * - 0x29
     - ``CARRIER_KI``
     - RW
     - see text
     - Costas loop integral gain.
   * - 0x2A
     - ``CODE_KD``
     - RW
     - see text
     - Code loop gain.
   * - 0x2B
     - ``LOCK_LEVEL``
     - RW
     - see text
     - Least prompt magnitude for lock.

Framer injection
~~~~~~~~~~~~~~~~

The injection port feeds symbols to one user's framer from the host instead
of from the loop engine, so that the framer, the rings and the command port
can be tested without a signal.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Addr
     - Name
     - Type
     - Reset
     - Fields
   * - 0x30
     - ``INJECT_CONTROL``
     - RW
     - 0x0000
     - [2:0] user. [15] ``ENABLE``: the user's framer takes symbols from
       ``INJECT_DATA`` only. [14] ``BUSY`` (read only): symbols of the last
       word are still queued.
   * - 0x31
     - ``INJECT_DATA``
     - WO
     -
     - 16 symbols, bit 15 first. One symbol is passed to the framer in every
       ``cmd_clk`` period. A write while ``BUSY`` is set is ignored.

Channel registers
~~~~~~~~~~~~~~~~~

Channel n (user n, 0 to 7) has eight registers at 0x40 + 8n.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Offset
     - Name
     - Type
     - Reset
     - Fields
   * - +0
     - ``CH_CARRIER_HI``
     - RW
     - 0x0000
     - Writes set bits [31:16] of the start carrier word. Reads give bits
       [31:16] of the channel's present carrier word. A stopped channel
       reads the last word that it ran with.
   * - +1
     - ``CH_CARRIER_LO``
     - RW
     - 0x0000
     - The same for bits [15:0]. A stopped channel reads the last word
       that it ran with.
   * - +2
     - ``CH_START``
     - WO
     -
     - [10:0] code phase in half chips. A write starts the channel with the
       start carrier word, if it is not enabled. It is ignored otherwise.
   * - +3
     - ``CH_CONFIG``
     - RW
     - 0x0040
     - [2:0] symbol length in code periods minus 1 (1 to 8). [6:4]
       ``DUMP_SHIFT``, right shift of the correlator sums at the dump.
   * - +4
     - ``CH_STATUS``
     - RO
     - 0x0000
     - [0] enabled. [1] locked. [2] inside a CLTU, from its start sequence
       until an uncorrectable codeblock or a record kept back ends it. [5:3] code period of
       the symbol start (modulo the symbol length). [14:8] records in the
       user's ring (0 to 64).
   * - +5
     - ``CH_PROMPT_I``
     - RO
     - 0x0000
     - Prompt in-phase sum of the last dump, two's complement, kept until
       the next dump, also through a stop and restart.
   * - +6
     - ``CH_PROMPT_Q``
     - RO
     - 0x0000
     - Prompt quadrature sum of the last dump, kept until the next dump,
       also through a stop and restart.

Command port
------------

The command port is synchronous to ``cmd_clk``. Outputs change at the
falling edge of ``cmd_clk`` and ``cmd_ready`` is sampled at its rising edge,
so the command processor sees half a period (17.4 ns) of setup and hold. A
byte is taken at a rising edge at which ``cmd_valid`` and ``cmd_ready`` are
both high. The next byte, if any, is presented at the following falling
edge.

In release 3.0 ``cmd_clk`` runs at 28.57 ns, so the half period is 14.3 ns.
The port then samples ``cmd_ready`` half a core period (3.571 ns) after the
core edge that raises ``cmd_clk``, where 2.0 sampled it at that edge. Seen
at the pads, the level taken is still the one that the processor set in
answer to the previous rising edge, and the board's window of 5 to 20 ns
after the rising edge is unchanged.

Each decoded codeblock gives one record of seven bytes. Byte 0 holds the
first eight information bits, the first received bit in bit 7. The port
sends a record's seven bytes in order, with ``cmd_user`` set to the record's
user, ``cmd_start`` high with byte 0 of a CLTU's first record and
``cmd_end`` high with byte 6 of its last record. Records of one user are
sent in the order received. When several users have records waiting, the
port takes them one record at a time in turn, starting after the user it
served last.

A CLTU can be cut short when its user's ring is full (section Requests
that meet). In release 1.1 the port then raises ``cmd_start`` together with
``cmd_end`` on byte 6 of the CLTU's last record:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Byte
     - ``cmd_start``
     - ``cmd_end``
   * - byte 0 of a CLTU's first record
     - 1
     - 0
   * - byte 6 of the last record of a whole CLTU
     - 0
     - 1
   * - byte 6 of the last record of a CLTU cut short
     - 1
     - 1
   * - any other byte
     - 0
     - 0

A CLTU of one record shows ``cmd_start`` on byte 0 and ``cmd_end`` on byte 6.
A whole CLTU never shows the pair on one byte, so the command processor can
tell a CLTU cut short from a whole one at its last byte. In release 1.0 a
CLTU cut short ends with ``cmd_end`` alone, like a whole one, and only
``OVERFLOW`` and ``IRQ_STATUS.RING_OVERFLOW`` show the host, per user, that
a codeblock was lost.

A record is passed to the port only once the next codeblock shows whether
it is the CLTU's last. A CLTU's last record therefore reaches the port when
the codeblock after it (normally the tail sequence) has been received.

``sync_strobe`` rises at a falling edge of ``cmd_clk`` and stays high for
one ``cmd_clk`` period when a symbol completes a start sequence. The
latency from the loop engine's symbol decision to the ``sync_strobe`` pad
register is fixed, the same for every user (specification, section
Strobe).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - SPI code write while tracking or acquisition reads the code memories
     - The reads go first. The write is held and done in the next free
       cycle of each memory, within 4 core cycles. A search or channel that
       uses the word being written may see the old or the new word (the
       order is free). Stop the user's channel and search before changing
       its code.
   * - SPI write to ``CHAN_ENABLE`` in the cycle in which the core starts a
       channel
     - The core's set wins for that channel's bit. The host's value is
       written to the other bits.
   * - SPI write of 1 to a bit of ``IRQ_STATUS`` or ``OVERFLOW`` in the cycle
       in which the core sets it
     - The bit stays set.
   * - SPI write to ``CH_CARRIER_HI`` or ``CH_CARRIER_LO`` while the channel
       runs
     - Only the start carrier word changes. The running channel is not
       affected, and reads still give its present carrier word.
   * - ``CH_START`` write or hand-off to a channel that is enabled
     - Ignored. ``ACQ_STATUS.HANDED_OFF`` stays clear.
   * - A hand-off and a ``CH_START`` in the same cycle
     - The hand-off goes first. A ``CH_START`` for the same channel is
       ignored, one for another channel follows a cycle later.
   * - SPI write to ``ACQ_DOPP_START``, ``ACQ_DOPP_STEP``, ``ACQ_THRESHOLD``
       or ``ACQ_RATIO`` while a search runs
     - Settings written while a search runs act from the next search.
   * - Two dumps in one cycle
     - Both are served, in user order. The later one waits for the first to
       finish, so its loop update is late by the wait.
   * - Two start sequences within one ``cmd_clk`` period
     - Both users' framers proceed. ``sync_strobe`` gives one pulse. Start
       sequences in consecutive periods keep it high for each of them.
   * - A full ring
     - If a codeblock passes while its user's ring is full, that codeblock
       is lost and the CLTU is cut short. The record before it is kept back,
       marked as the CLTU's last, and written when the port takes a record
       from the ring. ``OVERFLOW`` and ``IRQ_STATUS.RING_OVERFLOW`` are
       set, and in release 1.1 the port shows ``cmd_start`` with ``cmd_end``
       on the kept record's last byte (section Command port). If the
       codeblock after the record is uncorrectable instead, nothing is lost
       and the kept record is an ordinary last record.

       While a record is kept back the user's symbols are ignored, and the
       framer looks for a new start sequence once the record is written. A
       CLTU that starts in that time is lost whole, and nothing at the port
       shows it. If the kept record is an ordinary last record,
       ``OVERFLOW`` is not set either. Keep every ring from filling
       (Bardolino-TCR integration notes, section Command port).
   * - ``cmd_ready`` held low
     - The port keeps the same byte, user and flags on its outputs with
       ``cmd_valid`` high. Records build up in the rings (64 per user),
       and a full ring is handled as above.
   * - A search started while one runs
     - The new start is ignored and sets ``ACQ_STATUS.REJECTED``. The running
       search goes on. ``REJECTED`` is cleared by the next accepted start.
   * - Injection enabled for a user whose channel also makes symbols
     - The framer takes only the injected symbols. The channel's symbols for
       that user are dropped.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - What it resets
     - Ports while it lasts
     - First access after it ends
   * - ``rst_n`` low
     - Every register of every domain, the FIFO, the divider and the
       command port. Memories keep their contents, but the code memories
       must be written again before use.
     - ``irq``, ``lock`` and ``spi_miso`` low. ``cmd_clk``, ``cmd_valid``,
       ``cmd_start``, ``cmd_end``, ``cmd_data``, ``cmd_user`` and
       ``sync_strobe`` low from the first rising ``core_clk`` edge after
       ``rst_n`` falls (the second if ``rst_n`` falls within its setup
       window). SPI frames, ADC samples and ``cmd_ready`` are
       ignored.
     - ``cmd_clk`` first rises at the fourth rising ``core_clk`` edge after
       ``rst_n`` rises (the fifth if ``rst_n`` rises within the
       synchronizer's setup window). The ADC sample at the third rising ``adc_clk`` edge after ``rst_n``
       rises is captured. A frame whose ``spi_cs_n`` falls 10 ns or more
       after ``rst_n`` rises is served, at the least lead.
   * - ``CONTROL.ADC_RESET`` set
     - The ADC capture registers and both sides of the FIFO. Samples stop,
       so channels and the snapshot capture stop in place. The snapshot
       being captured is discarded.
     - No ADC sample is taken.
     - The sample at the third rising ``adc_clk`` edge after the register
       write takes effect is captured. The sample count goes on from where
       it stopped. Running channels are not realigned: restart them.
   * - ``spi_cs_n`` high
     - The SPI frame logic: bit count, command and shift register. A word
       not yet complete is discarded.
     - ``spi_miso`` low.
     - A frame can start 100 ns after ``spi_cs_n`` rose, with the least lead.

The ``cmd_clk`` divider, the command port's outputs and ``sync_strobe`` are
cleared at rising edges of ``core_clk``, so ``core_clk`` must run while
``rst_n`` is low. The specification gives the least time for which ``rst_n``
must stay low (section Resets).

A byte that the command port presents when ``rst_n`` falls is void, even if
``cmd_ready`` is high: the processor must drop a CLTU that was cut by a
reset.
