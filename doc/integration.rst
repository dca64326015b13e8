Bardolino-TCR integration notes
===============================

Bardolino-TCR is built at two levels. The core partition ``tcr_core`` holds
all logic and the nine SRAMs and runs from a 115 MHz core clock. The chip
``tcr_chip`` is a die of 2,443 x 2,913 um that places the partition inside a
ring of 64 pads. You can mount the chip on a board, or place the partition
as a hard macro in another chip. The pads, registers and board figures are
defined in the Bardolino-TCR interface, and the function behind them in the
Bardolino-TCR specification.

Supplies and pads
-----------------

The chip has 16 supply pads and 48 signal pads. Each edge has one VDD, one
VSS, one IOVDD and one IOVSS pad. VDD and VSS feed the core ring and, through
it, the partition. IOVDD and IOVSS feed the pads, whose supply rails join
around the whole ring by abutment.

Timing and power are signed off with the kit's views at these supplies:

.. list-table::
   :header-rows: 1

   * - Corner
     - VDD (V)
     - IOVDD (V)
     - Temperature (C)
   * - Slow
     - 1.08
     - 3.0
     - 125
   * - Typical
     - 1.20
     - 3.3
     - 25
   * - Fast
     - 1.32
     - 3.6
     - -40

Setup and hold are signed off at the slow and fast corners, and power at the
typical one. The signal pads stand on the edge that faces the logic behind
them:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Inputs
     - Outputs
   * - West
     - ``adc_clk``, ``adc_i[5:0]``, ``adc_q[5:0]``
     -
   * - South
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``
     - ``scan_out[3:0]``
   * - East
     - ``cmd_ready``
     - ``cmd_clk``, ``cmd_data[7:0]``, ``cmd_user[2:0]``, ``cmd_start``,
       ``cmd_end``, ``cmd_valid``, ``sync_strobe``
   * - North
     - ``core_clk``, ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``spi_miso``, ``irq``, ``lock``

Inputs use ``sg13g2_IOPadIn``. The command port's outputs, ``cmd_clk`` and
``sync_strobe`` use ``sg13g2_IOPadOut30mA``, and ``spi_miso``, ``irq``,
``lock`` and ``scan_out`` use ``sg13g2_IOPadOut16mA``. The chip has no
tristate or bidirectional pad, so each output drives its line at all times.

The pad list ``doc/pads.csv`` is the one source of the bond order. Each row
gives a pad's edge, its position on that edge, its instance, port and cell,
and its bond number, and the layout's pad-ring stage places the pads from
it. Chip assembly, section Bond order, explains how the positions and bond
numbers count. Take bond numbers from the list itself.

Outside scan test, tie ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` low.
The functional constraints hold them at 0, so the chip is timed in that
state alone. ``scan_out`` carries no meaning in functional mode.

Power-up and reset
------------------

``rst_n`` is asserted asynchronously in every clock domain and released
through two-stage synchronizers on ``core_clk`` and ``adc_clk``. Most
registers clear as soon as ``rst_n`` falls. The ``cmd_clk`` divider, the
command port's output registers and ``sync_strobe`` are cleared
synchronously instead, at rising edges of ``core_clk``, so that no phase of
``cmd_clk`` is ever shorter than one core period. These registers clear at
the first rising edge of ``core_clk`` that finds the core reset asserted,
and they stay clear through the two edges that the synchronizer takes to
release it.

``core_clk`` must therefore run while ``rst_n`` is low. At power-up, hold
``rst_n`` low until both supplies are stable and ``core_clk`` runs, and then
across at least two rising edges of ``core_clk``, which clear the command
port and the divider (Bardolino-TCR specification, section Resets). A reset during operation needs the
same. ``adc_clk`` need not run during reset, but the ADC domain leaves reset
only on edges of ``adc_clk``.

While ``rst_n`` is low the outputs show:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - While ``rst_n`` is low
   * - ``irq``, ``lock``, ``spi_miso``
     - low from the moment ``rst_n`` falls
   * - ``cmd_clk``, ``cmd_data``, ``cmd_user``, ``cmd_start``, ``cmd_end``,
       ``cmd_valid``, ``sync_strobe``
     - low from the first rising edge of ``core_clk`` after ``rst_n``
       falls, or the second if ``rst_n`` falls within that edge's setup
       window. Until then they can still change as in operation, and after
       power-up their state is unknown.
   * - ``scan_out``
     - the last flip-flop of its chain, with no meaning

A byte that the command port presents when ``rst_n`` falls is void, so the
command processor must drop a CLTU that a reset has cut. After ``rst_n``
rises, ``cmd_clk`` starts, ADC samples are taken and SPI frames are served
at the points that the Bardolino-TCR interface gives in section Resets.

The chip's registers reset on the level of ``rst_n``. In an RTL simulation
that starts in two states, however, an asynchronous reset acts only on an
edge. The project's testbench therefore drives ``rst_n`` high at time 0 and
low shortly after, after at least two rising edges of ``core_clk`` and of
``adc_clk``, as at power-up, with one low pulse of ``spi_cs_n`` before
that, which arms the frame logic so that its reset sees an edge. A testbench
for the chip or the partition must do the same. If it holds ``rst_n`` low
from time 0, the SPI frame logic keeps a random state until its first
clock.

No order in which VDD and IOVDD come up has been analysed or checked.

SPI bus
-------

The SPI port is a mode 0 slave. The host keeps ``spi_sclk`` low between
frames, the chip samples ``spi_mosi`` on rising edges, and frames and
commands are as the Bardolino-TCR interface gives them in section SPI host
interface.

The ``spi_miso`` pad is a plain ``sg13g2_IOPadOut16mA`` output that drives
the line at all times. It is low while ``spi_cs_n`` is high or ``rst_n`` is
low. Within a frame it changes on the falling edge of ``spi_sclk`` and is low
outside the data words of a read frame. The kit's tristate and
bidirectional pads have delay tables only up to 10 pF, which the 10 pF of
the board and the 0.25 pF of the bond pad at its pin exceed, so MISO has no
enable.

The chip must be the only device that drives its MISO line. If the host has
other devices on its SPI bus, give the chip a separate MISO input at the
host, or place on the board a tristate buffer that the chip's ``spi_cs_n``
enables. With ``test_mode`` high, ``spi_cs_n`` does not hold MISO low, and
the pin shows scan data.

The host's timing is set by the frame timing in the Bardolino-TCR interface,
section Frame timing, and by its SPI figures in section Board timing. These
count at the chip's pads, so the delays of your traces count against them.
The host samples ``spi_miso`` at the rising edge of ``spi_sclk``. At 10 MHz
with equal phases that edge comes 50 ns after the falling edge that launched
the bit, and with MISO valid 35 ns after the falling edge, 15 ns remain for
the return trace and the host's setup. A low phase shorter than 50 ns takes
from that margin. Keep the load on MISO, trace and host input together,
within the 10 pF that the board figures assume.

Command port
------------

The command processor takes bytes on ``cmd_clk`` as the Bardolino-TCR
interface gives them in section Command port. ``cmd_start`` marks byte 0 of
a CLTU's first record and ``cmd_end`` byte 6 of its last. In release 1.1 a
CLTU that a full ring cut short ends with ``cmd_start`` and ``cmd_end``
high together, which a whole CLTU never shows, so your processor can drop
or flag it at its last byte. In release 1.0 such a CLTU ends with an
ordinary ``cmd_end``. The loss is then shown only to the SPI host, per
user, by ``OVERFLOW`` and ``IRQ_STATUS.RING_OVERFLOW``, which do not say
which CLTU was cut.

A full ring also costs more than one codeblock. While the framer keeps a
record back it ignores that user's symbols, so a CLTU that starts before
the record is written is lost whole, with no sign at the port. If the kept
record is an ordinary last record, ``OVERFLOW`` stays clear as well
(Bardolino-TCR specification, section Records and rings). Release 1.1
keeps this limit, and the only way to avoid it is to take records before a
ring fills.

Each record holds one codeblock of 64 symbols, and the framer writes it into
the ring when the codeblock after it is decided. A user's records therefore
enter its ring at most once every 64 symbols, 21.3 ms at the highest symbol
rate of 3 ksps, and they come that often during a long CLTU. A ring holds 64
records. If a ring is empty when ``cmd_ready`` falls, its first record can
be written at once, so the ring is full 63 x 21.3 ms = 1.344 s later. The
next codeblock, decided 21.3 ms after that, finds the ring full, and the
framer keeps its record back. Hold ``cmd_ready`` low for 1.34 s at most at 3
ksps. A ring that already holds k records (``CH_STATUS`` bits [14:8]) is
full after (63 - k) x 21.3 ms, so a ring holding 63 records can fill at the
next write. At lower symbol rates the times grow with the symbol length, up
to eight times at 375 sps. Once ``cmd_ready`` rises, the port reaches each
waiting user within eight records, about 2 us, which is small against these
times.

Board timing
------------

The board's figures are given once, in the Bardolino-TCR interface, section
Board timing, for each interface at the chip's pads with 10 pF on each
output. Your traces count into them. The command port's figures relate each
output to ``cmd_clk`` at the chip's pads, so a skew between the traces of
``cmd_clk`` and the command outputs counts against the command processor's
setup or hold. ``irq`` and ``lock`` are levels and have no board figure.

The Bardolino-TCR pad timing table checks each pad against these figures,
and against the tester's figures in scan shift. It is generated by
``scripts/pad_timing.py`` (``make pad-timing``) from the flat timing of both
routed levels, pad to pad, at the slow and fast corners, and its header names
the commit and netlists that it was made from. The table will be generated
again on the release layout, so take its margins from the table itself.

Scan test
---------

The partition has four scan chains between ``scan_in[k]`` and
``scan_out[k]``. In scan shift the pins are held as follows:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Pin
     - In scan shift
   * - ``test_mode``
     - high. Each clock domain takes ``core_clk``, the reset
       synchronizers are bypassed, the clock gates are open, and the
       ``ADC_RESET`` bit and the ``spi_cs_n`` clear are gated off.
   * - ``scan_en``
     - high
   * - ``rst_n``
     - high. With ``test_mode`` high, ``rst_n`` clears every register
       straight, so a low ``rst_n`` clears the chains.
   * - ``core_clk``
     - 25 MHz (40 ns)
   * - ``adc_clk``, ``spi_sclk``
     - low
   * - ``spi_cs_n``
     - high, as in the scan shift check
   * - ``scan_in[3:0]``
     - the chain data

Raise ``test_mode`` while ``rst_n`` is low, in the low phase of
``core_clk``, as the testbench's ``test_mode`` run does. Then release
``rst_n``, raise ``scan_en`` and shift.

The tester drives each input other than the clocks, ``rst_n``,
``scan_en`` and ``test_mode`` 5 to 10 ns after ``core_clk`` rises at its pad,
and strobes each output 10 ns before the next rising edge, which is 30 ns
after the edge that launched it (Bardolino-TCR timing constraints, section
Scan shift). The strobed outputs are ``scan_out[3:0]`` and also ``irq``,
``lock``, ``spi_miso``, ``cmd_data``, ``cmd_user``, ``cmd_start``,
``cmd_end``, ``cmd_valid`` and ``sync_strobe``, which the shift constraints
time in the same way. ``cmd_clk`` is ``core_clk`` divided by 4 and is not
strobed. ``spi_miso`` is launched at the falling edge of ``core_clk``, so it
must reach the strobe within 10 ns of its launch.

Shift each chain for its length in cycles, not for its flip-flop count. The
chain list ``build/tcr_core/scan_chains.txt`` of the release 1.0 layout (run
9 of the Bardolino-TCR runs) gives:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Shift length (cycles)
   * - 0
     - 2,811
     - 2
     - 2,811
   * - 1
     - 2,811
     - 4
     - 2,812
   * - 2
     - 2,810
     - 0
     - 2,810
   * - 3
     - 2,810
     - 2
     - 2,811

A lockup latch between flip-flops of the same clock sense adds no cycle. A
flip-flop of the falling edge stands between two latches, and each such
flip-flop adds one cycle. Chains 1 and 3 hold the two falling-edge
flip-flops of the SPI logic, so each shifts in one cycle more than it has
flip-flops (Bardolino-TCR design review, row L1). The order list
``build/tcr_core/scan_order.txt`` gives every flip-flop's chain and position
from ``scan_in`` on, and ``make scan-shift`` checks that the shift follows
it. Build your patterns from these two files of the layout you receive.
The ECO of release 1.1 adds no flip-flop and must keep every chain's length
and order, and ``make scan-shift`` checks this on its layout.

Release 2.0 is a new layout, so its chains differ from 1.0's. It has 24
more flip-flops (the register bank's copies of the SPI address and data),
and every register behind a clock gate that synthesis inferred is shifted
through that gate, whose test enable is ``scan_en``. Its chain list
``build/tcr_core_lp/scan_chains.txt`` (run L3 of the Bardolino-TCR runs)
gives:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Shift length (cycles)
   * - 0
     - 2,817
     - 2
     - 2,817
   * - 1
     - 2,817
     - 6
     - 2,819
   * - 2
     - 2,816
     - 0
     - 2,816
   * - 3
     - 2,816
     - 0
     - 2,816

Take 2.0's patterns from 2.0's chain and order lists, which ``make
lp-checks`` holds the shift to.

Only the shift is constrained and checked. No constraint covers a capture
cycle with ``scan_en`` low, and the project holds no test patterns.

Placing the partition in a chip
-------------------------------

Views
~~~~~

``make views`` gathers the partition's hand-off views into
``build/handoff/tcr_core``:

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Files
     - Made from
   * - Abstract
     - ``tcr_core.lef``
     - the routed layout, with the pins, the obstructions and the gate area
       behind each input
   * - Netlist
     - ``tcr_core.v``
     - the routed layout
   * - Timing model of each corner
     - ``tcr_core_slow.lib``, ``tcr_core_typ.lib``, ``tcr_core_fast.lib``
     - the functional constraints less the driving cell, with that corner's
       parasitics, one corner in each session
   * - Parasitics of each corner
     - ``tcr_core_slow.spef``, ``tcr_core_typ.spef``,
       ``tcr_core_fast.spef``
     - extraction with the platform's rules. The slow and fast files take
       the nominal capacitance 12% up and down.
   * - Constraints of each mode
     - ``tcr_core.func.sdc``, ``tcr_core.shift.sdc``
     - the partition's constraints
   * - Layout
     - ``tcr_core.gds``
     - the routed layout with the kit's cell and SRAM layouts and the
       partition's metal fill

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The SRAMs have no fast view at -40 C, so their
``fast_1p32V_m55C`` view stands in at the fast corner. The timing models are
written in functional mode and can't see the clock muxes, so your scan shift
constraints must hold ``adc_clk`` and ``spi_sclk`` low, as the chip's do.

Floorplan
~~~~~~~~~

The partition is 1,582.08 x 2,052.54 um. Its signal pins are on Metal3 on
the west and east edges and on Metal4 on the north and south edges, and each
pin faces the logic behind it (Core partition floorplan, section Pins). Its
obstructions cover Metal1 to Metal5 and TopMetal1 up to its edges, so you
reach the pins from outside and cross the partition on TopMetal2 alone.

Place the partition on the track grid (0.48 um in x, 0.42 um in y) so that
its pins lie on your tracks. Keep your rows 2.40 um clear of its sides and
one row (3.78 um) clear of its ends, because its obstructions reach its
edges. The chip places an antenna diode (``sg13g2_antennanp``) in the row
nearest each of the 25 inputs, because its wires from the pads run up to
1.9 mm, and your chip needs the same for long input wires.

Budgets at the pins
~~~~~~~~~~~~~~~~~~~

The partition is timed against budgets at its pins, which are the board's
figures less the delays of the kit's pad cells, with a clock tree allowance.
They are derived, with their figures at each pin, in the Bardolino-TCR
timing constraints, section Deriving the core budgets, and its subsections
named below.

.. list-table::
   :header-rows: 1
   :widths: 30 22 30 18

   * - Pins
     - Against
     - Budget
     - Subsection
   * - ``adc_i``, ``adc_q``
     - ``adc_clk`` rising
     - input delay, least and most
     - ADC
   * - ``spi_mosi``
     - ``spi_sclk`` falling
     - input delay, least and most
     - SPI
   * - ``spi_cs_n``
     - ``spi_sclk`` falling
     - clock with source latency, recovery at the first rising edge
     - SPI
   * - ``spi_miso``
     - ``spi_sclk``, launched at the falling edge
     - output delay, least and most
     - SPI
   * - ``cmd_data``, ``cmd_user``, ``cmd_start``, ``cmd_end``,
       ``cmd_valid``, ``sync_strobe``
     - ``cmd_clk`` at the partition's pin
     - output delay with multicycles
     - Command port
   * - ``cmd_ready``
     - ``cmd_clk`` at the partition's pin
     - input delay with a multicycle
     - Command port
   * - ``irq``, ``lock``, ``scan_out`` in functional mode
     - launching ``core_clk`` edge
     - largest delay to the pin
     - Level outputs
   * - Inputs and outputs in scan shift
     - ``core_clk`` rising, 40 ns
     - input and output delay
     - Scan shift

The budgets assume a ``sg13g2_buf_4`` driving each input and 0.5 pF on each
output. The chip's wires from the pins to the pads reach 0.44 pF at the slow
corner, so keep the load on each output pin within 0.5 pF. The budgets also
assume that only the kit's pad cell lies between each pin and the board. If
your chip adds buffers or long wires there, derive the budgets again by the
rules of that section. ``rst_n`` and the crossings between clocks are bounded
and have no hold check (Bardolino-TCR timing constraints, section
Asynchronous paths).

Power and drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop on each rail. The partition takes
2.0% of it (24 mV at 1.20 V) inside itself, and leaves 1.0% (12 mV) for the
path from the chip's pads to its supply pins.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Measured
     - Run
   * - Inside the partition
     - 2.0%
     - 0.07% with the partition's 30.75 mW
     - tcr_core run of commit f85c215
   * - Pads to the partition's pins
     - 1.0%
     - 0.15% on VDD and on VSS, with the chip's 35.4 mW
     - ``tcr_chip.full4``

The power is that of the sign-off workload at the typical corner. The
partition's supply pins are TopMetal1 stripes 2.20 um wide at a pitch of
100.80 um, VDD and VSS alternating 50.40 um apart. Its sign-off feeds each net
over all of these pins, so its 2.0% holds only if your grid joins every
stripe. The chip crosses the partition with TopMetal2 straps at the same
pitch, joined by vias to each stripe that they cross (Chip assembly,
section Rings and straps).

Sign-off status
---------------

Both levels are signed off, and their layouts are release 1.0: ``signoff run
--release``, which allows nothing open, passed at both levels on the build
of run 9 (Bardolino-TCR release 1.0). Run 9 of the Bardolino-TCR runs rebuilt both
from a clean checkout of commit 07416db with ``make signoff``. The core
partition ``tcr_core`` passed its whole sign-off run (``SIGNOFF PASS``, 28
checks, both modes at every corner, gate-level simulation, mutants,
coverage, DRC, LVS and drop among them). The chip ``tcr_chip`` passed its
whole run, with the partition taken as signed off by that report on the same
GDS file, once the pending list had been emptied (commit ebd8fed). Every
project script passed in the same run: scan shift with the order of every
chain, four-state, both latencies, flat timing in both modes at both
corners, the pad timing table and the layout metrics.

The partition's worst hold slack is 0.014 ns, in scan shift at the fast
corner, because its layout flow times the functional mode alone. If your
chip's clock reaches the partition with more skew in scan shift than this
one's, time that mode flat.

Release 1.1 is a functional ECO on these layouts (Bardolino-TCR
specification, section Release 1.1). It changes only the command port's
``cmd_start`` logic, and no port, pad, clock, constraint or latency. The
partition's abstract keeps 1.0's size, pins and obstructions, so a chip
built around the 1.0 partition takes the 1.1 partition in the same place.
Both of its levels passed ``signoff run --release`` (Bardolino-TCR release
record, section Release 1.1).

Release 2.0 is a new layout of 1.1's design with the enable registers'
clocks gated (Bardolino-TCR specification, section Release 2.0). Its
partition keeps the outline, pins, pin layers and supply stripes of 1.0, so
it takes the same place in a chip, but its netlist, timing views, scan
chains and parasitics are its own: take all of them from ``make lp-views``
(``build/handoff_2.0``, with its manifest). The partition draws 22.68 mW on
the sign-off workload at the typical corner (run L3 of the Bardolino-TCR
runs), 0.067% of static drop inside it. Its hold slack is +0.078 ns in both
modes at the fast corner, so 1.0's warning on scan shift hold no longer
applies, and its setup slack in scan shift is +0.077 ns, at ``spi_miso``.
The chip around it draws 27.31 mW, 4.63 mW of it in the pads, and its
slack with the partition's timing views is +5.651 ns for setup and
+2.419 ns for hold; flat, pad to pad, the chip has +1.123 ns of setup and
+0.059 ns of hold in functional mode and +0.380 ns and +0.059 ns in scan
shift. Both levels passed their whole sign-off runs on this layout.

A host write to a register takes effect one core cycle later in 2.0 than in
1.1, still within 0.3 us of the word's last bit. No read, port or latency
of this page changes.

Release 3.0 is the 140 MHz speed grade of 2.0's design (Bardolino-TCR
specification, section Release 3.0). Drive ``core_clk`` at 7.142 ns, and
expect ``cmd_clk`` at 28.57 ns. The board figures, loads, pads, pins and
outline are 2.0's, and scan shift still runs at 25 MHz. Take the partition's
netlist, timing views, scan chains and parasitics from ``make speed-views``
(``build/handoff_3.0``): its chains hold one more flip-flop than 2.0's, the
falling-edge ``cmd_ready`` register, with its lockup latches. The partition
draws 26.67 mW on the sign-off workload at the typical corner (run S10 of
the Bardolino-TCR runs), and 0.118% of static drop inside it. Its setup
slack is +0.679 ns in functional mode and +0.445 ns in scan shift at the slow
corner, and its hold slack +0.094 ns at the fast corner. Flat, pad to pad,
the chip has +0.457 ns of setup and +0.082 ns of hold in functional mode and
+0.848 ns and +0.082 ns in scan shift, and every board figure is met with
2.98 ns to spare at ``cmd_ready`` and 3.96 ns at the command outputs
(Pad timing). The command processor sees 14.3 ns, half a ``cmd_clk`` period,
between the outputs' change and the rising edge, and its ``cmd_ready``
answer must still change 5 to 20 ns after that edge. The loop update takes
15 core cycles, about 107 ns, and the strobe keeps its 4 and 5 cycles, so
its latency in time is shorter than 2.0's.

Nothing on this page has been measured on a board or on silicon, and no chip
other than ``tcr_chip`` has been built around the partition.
