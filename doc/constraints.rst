Timing constraints
==================

Bardolino-TCR is timed at two levels. The chip's constraints hold the board's
figures at the pads. The core partition ``tcr_core`` gets its own port
budgets, which are the chip figures less the delays of the pad cells between
its pins and the board. Each level has one SDC file per mode in
``constraints/``:

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``tcr_core.func.sdc``
     - core partition
     - functional
   * - ``tcr_core.shift.sdc``
     - core partition
     - scan shift
   * - ``tcr_chip.func.sdc``
     - chip
     - functional
   * - ``tcr_chip.shift.sdc``
     - chip
     - scan shift

Synthesis and the layout flow read ``tcr_core.func.sdc``. Sign-off reads all
four. Release 2.0's layout flow reads the functional and the shift
constraints of the partition from the clock tree on, and its synthesis reads
the functional ones with the two lines that bound ``rst_n`` replaced by
``tcr_core_lp.synth.sdc``. That file gives ``rst_n`` its 7.0 ns bound as an
input delay of 1.695 ns against ``core_clk`` and ``test_mode`` an input
delay of 0, because synthesis gates no register whose clear comes through a
delay limit or from an untimed port (Bardolino-TCR specification, section
Release 2.0). Neither the layout nor sign-off reads it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Functional
     - Scan shift
   * - ``core_clk``
     - port ``core_clk``
     - 8.695 ns
     - 40 ns
   * - ``adc_clk``
     - port ``adc_clk``
     - 81.46 ns
     - not defined, the mux selects ``core_clk``
   * - ``spi_sclk``
     - port ``spi_sclk``, falling at 50 ns
     - 100 ns
     - not defined, the mux selects ``core_clk``
   * - ``spi_cs_n``
     - port ``spi_cs_n``, falling with ``spi_sclk``
     - 100 ns
     - not defined, the mux selects ``core_clk``
   * - ``cmd_clk``
     - port ``cmd_clk``, ``core_clk`` divided by 4
     - 34.78 ns
     - 160 ns

Every clock has 0.26 ns of setup and 0.05 ns of hold uncertainty. Cells and
nets are derated by 5%, early and late. Timing is signed off at
``slow_1p08V_125C`` and ``fast_1p32V_m40C``. Note that the SRAMs have no
fast view at -40 C, so their ``fast_1p32V_m55C`` view stands in at the fast
corner, and every SRAM hold figure at that corner rests on it.

In functional mode ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0 by
case analysis. In scan shift ``test_mode`` and ``scan_en`` are held at 1, which
selects ``core_clk`` in both clock muxes, bypasses the reset synchronizers and
opens the clock gates. The tester holds ``adc_clk`` and ``spi_sclk`` low in scan
shift, and the chip's constraints say so, because the partition's timing
model can't see the clock muxes.

The core's outputs are loaded with 0.5 pF. The chip's wire from a core pin to
its pad reaches 0.44 pF at the slow corner, because the pins stand beside
their logic and the pads spread along the whole edge, and a first chip run
with 0.1 pF found the ``cmd_clk`` pin over its driver's 0.3 pF limit. The
layout flow drives every output pin with one ``sg13g2_buf_8`` for that load
(the ``output_buffer`` setting of its detailed placement). The default port
buffer, ``sg13g2_buf_1``, needed a second buffer in series and cost about
1 ns.

``cmd_clk`` is defined on its output port because the divider register drives
that pin. The command outputs and ``cmd_ready`` are timed against it, so their
data counts from the forwarded clock at the same pin.

Deriving the core budgets
-------------------------

Every core budget that starts or ends at a pad edge is worked out from the
time at which that edge reaches the partition pin in the flat timing of the
routed chip (``make flat-timing``). That time holds the board's own driver
(``sg13g2_buf_4``, charging about 0.67 pF of pad and bond pad) as well as the
input pad, and the driver alone takes 0.67 to 0.79 ns at the slow corner. A
rise through ``sg13g2_IOPadIn`` is much faster than a fall, so each clock
edge is taken on its own. Output pads are taken at their flat load of
10.44 pF (board, bond pad and wire). The figures below come from flat timing
run 747b54d of the first routed chip, with the 5% derate, and the pad cells
and the ring have not changed since.

.. list-table:: Clock edges at the partition pins (ns after the board edge)
   :header-rows: 1

   * - Edge
     - Slow, early
     - Slow, late
     - Fast, early
     - Fast, late
   * - ``core_clk`` rising
     - 0.879
     - 1.033
     - 0.309
     - 0.364
   * - ``core_clk`` falling
     - 1.744
     - 2.002
     - 0.642
     - 0.737
   * - ``adc_clk`` rising
     - 0.834
     - 0.984
     - 0.298
     - 0.352
   * - ``spi_sclk`` rising
     - 0.826
     - 0.975
     - 0.295
     - 0.350
   * - ``spi_sclk`` falling
     - 1.680
     - 1.933
     - 0.623
     - 0.717

.. list-table:: Data pads (ns)
   :header-rows: 1

   * - Pads
     - Latest arrival at the pin, slow
     - Earliest arrival at the pin, fast / slow
   * - ``adc_i``, ``adc_q``, ``scan_in``
     - 2.052
     - 0.294 / 0.826
   * - ``spi_mosi``
     - 1.922
     - 0.291 / 0.819
   * - ``spi_cs_n`` (falling only)
     - 2.035
     - 0.651 / 1.773
   * - ``sg13g2_IOPadOut16mA``, pin to pad
     - 4.870
     - 1.485 (fast)
   * - ``sg13g2_IOPadOut30mA``, pin to pad
     - 4.614
     - 1.390 (fast)

Maxima are rounded up and minima down to 0.1 ns. Where a rule takes the worse
of both corners, both were worked out.

* An input's maximum is the board maximum, plus the data's latest arrival at
  the pin, less the capturing clock edge's early arrival at the slow corner.
* An input's minimum is the board minimum, plus the data's earliest arrival,
  less the clock edge's late arrival at the same corner and less the tree
  allowance, at the worse corner.
* An output's maximum is the board's setup, plus the launching clock edge's
  late arrival at the slow corner, the tree allowance and the output pad's
  late delay.
* An output's minimum is the board's hold, plus the launching clock edge's
  early arrival and the output pad's early delay, both at the fast corner.
* A bound from a pad at the chip is the core's bound plus the latest arrival
  at the pin, 2.0 ns for ``rst_n``.
* Against ``cmd_clk`` the outputs need no clock pad and no tree allowance,
  because clock and data leave the core through the same kind of 30 mA pad.
  Only the spread between the two pads widens their window. ``cmd_ready``
  adds the ``cmd_clk`` pad's rise and its own arrival at the pin to the board
  figures.

Inside the core the budgets count from the mean clock arrival at the
registers (``at_mean_arrival``), while the board counts from the clock pad.
The tree allowance of 2.0 ns covers that gap. You must keep the mean latency
of every clock at its registers within 2.0 ns of the core's clock pin, at
every corner. Otherwise the chip can miss the board figures although the core
meets its budgets.

The first budgets took the input pad's delay from its Liberty with an ideal
driver, 0.79 ns for a falling clock, so a partition that met them missed the
tester's strobe on ``spi_miso`` at the chip by 0.76 ns. The table of the
design review (row L5) keeps that case.

ADC
~~~

The ADC's samples change 4 to 14 ns after ``adc_clk`` rises at the pads.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chip (ns)
     - Core (ns)
   * - ``adc_i``, ``adc_q`` in, against ``adc_clk`` rising
     - 4.0 to 14.0
     - 1.8 to 15.3

SPI
~~~

The host changes ``spi_mosi`` and ``spi_cs_n`` 10 to 30 ns after
``spi_sclk`` falls, and samples ``spi_miso`` 15 ns before the next rising
edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chip (ns)
     - Core (ns)
   * - ``spi_mosi`` in, against ``spi_sclk`` falling
     - 10.0 to 30.0
     - 6.8 to 30.3
   * - ``spi_cs_n`` falling, source latency after ``spi_sclk`` falls
     - 10.0 to 30.0
     - 7.8 to 30.4
   * - ``spi_miso`` out, against ``spi_sclk`` rising
     - 0.0 to 15.0
     - 2.1 to 23.9

The falling edge of ``spi_cs_n`` clocks the frame-arming flag and releases
the frame logic. In functional mode ``spi_cs_n`` is therefore a clock and not
an input with a delay. It has the period of ``spi_sclk`` and falls with it,
and the host's delay is its source latency, which relates the two clocks as
the board does. The release of the frame logic's reset is timed as a
recovery check against the first rising edge of ``spi_sclk``, on the direct
path through the reset gate and on the path through the arming flag. At the
chip the latest fall comes 30 ns after ``spi_sclk`` falls, which leaves the
specification's least lead of 20 ns. Do not give ``spi_cs_n`` an input delay
in this mode, because its data paths already count from the clock's edge.

``spi_miso`` is driven at all times. While ``spi_cs_n`` is high or ``rst_n``
is low, the frame logic's asynchronous reset holds it low. That reset reaches
the pin through the flip-flop's clear, which the timing analysis does not
follow, so the testbench checks that MISO is low within 10 ns of either edge.

Command port
~~~~~~~~~~~~

The command processor needs 10 ns of setup and 3 ns of hold at the rising
edge of ``cmd_clk``, and ``cmd_ready`` changes 5 to 20 ns after that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chip (ns)
     - Core (ns)
   * - ``cmd_data``, ``cmd_user``, ``cmd_start``, ``cmd_end``,
       ``cmd_valid``, ``sync_strobe`` out, against ``cmd_clk``
     - -3.0 to 10.0
     - -3.7 to 10.5
   * - ``cmd_ready`` in, against ``cmd_clk``
     - 5.0 to 20.0
     - 7.0 to 26.7

The outputs are loaded only at the core edge where ``cmd_clk`` falls, two core
cycles before it rises again. A multicycle of 2 for setup gives them that
time, and a hold multicycle of 3 moves their hold check to the next load. In
the same way ``cmd_ready`` is sampled at the core edge where ``cmd_clk``
rises next, with a setup multicycle of 4 and the hold check left at the edge
where ``cmd_clk`` rose. The testbench's assertion that the command outputs
change only where ``cmd_clk`` falls is what makes these exceptions true.

Level outputs
~~~~~~~~~~~~~

``irq`` and ``lock`` have no board figure, because the host reads them as
levels without a clock. They are bounded instead of timed. Each must reach
its core pin within 8.0 ns of the launching register's clock edge, and its
pad within 15.0 ns of the ``core_clk`` pad, which leaves room for the two pads
and the tree allowance. ``scan_out`` follows the last flip-flop of its chain
and carries no meaning in functional mode. It keeps the same bound, from
whichever clock that flip-flop takes.

Scan shift
~~~~~~~~~~

The tester drives every input 5 to 10 ns after ``core_clk`` rises and strobes
every output 10 ns before the next rising edge, at 40 ns. These figures are
the project's own choice, a quarter of the period each way.

.. list-table::
   :header-rows: 1

   * - Ports
     - Chip (ns)
     - Core (ns)
   * - Inputs other than clocks, ``rst_n``, ``scan_en`` and ``test_mode``
     - 5.0 to 10.0
     - 2.7 to 11.2
   * - ``spi_miso`` out, launched at the falling edge
     - 0.0 to 10.0
     - 2.1 to 18.9
   * - Other outputs
     - 0.0 to 10.0
     - 1.6 to 18.0

The layout flow times the functional mode alone, in which ``spi_miso`` has
half an SPI period. In scan shift it leaves on the falling edge of
``core_clk`` and must reach its pin 1.1 ns after that edge. The flow
therefore reads a margin of its own (``flow/tcr_core/margins.sdc``) that
holds ``spi_miso`` to 49.0 ns against ``spi_sclk`` in functional mode, which
places the MISO flip-flop next to its pin. Sign-off reads only the files in
``constraints/``.

Asynchronous paths
------------------

Each crossing between unrelated clocks is bounded with
``set_max_delay -ignore_clock_latency`` and has its hold check removed. The
bound is 8.0 ns, which keeps the bits of a Gray pointer or a toggle within one
core period of each other. These pairs are bounded in functional mode:

* ``adc_clk`` to ``core_clk``, for the FIFO's write pointer and words
* ``core_clk`` to ``adc_clk``, for the read pointer and the ``ADC_RESET`` clear
* ``spi_sclk`` to ``core_clk``, for the request toggle and the holding registers
* ``core_clk`` to ``spi_sclk``, for the answer toggle and the read word
* ``spi_cs_n`` to ``core_clk`` and back, for the scan shift paths around the
  frame-arming flag

The scan flops' ``SCD`` checks have no condition on ``scan_en`` in the kit's
Liberty, so the shift paths between clock domains are timed in functional
mode too. The layout flow puts every group of another clock between
``core_clk`` flip-flops in its chain, which leaves only the pairs above. The
``spi_cs_n`` pair has no other path.

``rst_n`` has no input delay. Its paths are bounded at 9.0 ns at the chip in
functional mode. Its falling edge reaches the partition pin up to 2.0 ns
after the board's edge, so the core's bound is 7.0 ns. In scan shift every
reset comes straight from ``rst_n`` through the bypass muxes, and the tester
moves it like every other input, 10 ns after a rising edge at the latest.
It must then reach every register within the 30 ns to the next edge, so the
chip bounds it at 20.0 ns, which keeps 10 ns for the spread of the clock, and
the core at 18.0 ns.

Checking the constraints
------------------------

You can hold both levels' constraints to their limits before routing with::

    make early

This runs the early sign-off on the core's placed layout and on the chip's
netlist. The chip's netlist is its pad RTL mapped as written, with the core
partition as a box (``make chip-netlist``). Until the core partition has
timing views, the early run at the chip can't see paths through the core.
