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

The frame-arming flag is cleared by ``rst_n`` and clocked by the falling
edge of ``spi_cs_n``, and no constraint times one against the other. The
release of ``rst_n`` reaches the flag within its bound from the pad, 9.0 ns
(7.142 ns from release 3.0 on), and the flag needs up to 0.80 ns of
recovery before its clock edge (the largest entry of the slow corner's
table). The falling ``spi_cs_n`` can reach the flag no sooner than its own
pad, so a frame must start at least 9.0 + 0.80 = 9.8 ns after ``rst_n``
rises. The interface gives 10 ns. An earlier frame can find the flag clear or
metastable, and is then ignored whole.

Checking the constraints
------------------------

You can hold both levels' constraints to their limits before routing with::

    make early

This runs the early sign-off on the core's placed layout and on the chip's
netlist. The chip's netlist is its pad RTL mapped as written, with the core
partition as a box (``make chip-netlist``). Until the core partition has
timing views, the early run at the chip can't see paths through the core.

Release 3.0
-----------

Release 3.0 is 2.0's design with a core clock of 140 MHz (7.142 ns). Its
constraints stand in new files beside 1.0's, which 1.0, 1.1 and 2.0 keep
reading unchanged:

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``tcr_core_140.func.sdc``
     - core partition
     - functional
   * - ``tcr_core_140.shift.sdc``
     - core partition
     - scan shift
   * - ``tcr_core_140.synth.sdc``
     - core partition
     - additions for synthesis
   * - ``tcr_chip_140.func.sdc``, ``tcr_chip_140.shift.sdc``
     - chip
     - functional, scan shift
   * - ``tcr_chip_flat_140.func.sdc``, ``tcr_chip_flat_140.shift.sdc``
     - chip, timed flat
     - functional, scan shift

Each file sets the Tcl variable ``core_period`` to 7.142 before its clocks,
and the core clock and every bound that follows the period are written from
it. ``cmd_clk`` is the core clock divided by 4, 28.568 ns, which the
specification rounds to 28.57 ns. Scan shift keeps the tester's 40 ns, so
nothing in the shift files reads ``core_period``. Synthesis reads the
functional file less its two lines that bound ``rst_n``, with
``tcr_core_140.synth.sdc`` appended, as for 2.0. That file takes the period
and the ``rst_n`` bound from the variables ``core_period`` and
``reset_bound`` of the functional file, so the functional file must keep
setting both above those two lines.

Changes from 2.0
~~~~~~~~~~~~~~~~

Figures that count from ``adc_clk``, ``spi_sclk`` or the 40 ns of scan shift
don't follow the core period and keep 1.0's values. These are the ADC and SPI
budgets, the ``spi_cs_n`` latency and every scan shift figure, ``rst_n``'s
18.0 and 20.0 ns included. The clocks' uncertainty, the derates, the drivers
and the loads are also unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 20 20 32

   * - Constraint
     - 2.0
     - 3.0
     - Reason
   * - ``core_clk`` period
     - 8.695 ns
     - 7.142 ns
     - the speed grade
   * - ``cmd_clk`` period
     - 34.78 ns
     - 28.568 ns
     - core clock divided by 4
   * - Command outputs, against ``cmd_clk`` (core at the pin, chip at the
       pad)
     - -3.7 to 10.5, -3.0 to 10.0 ns
     - unchanged
     - both count from the ``cmd_clk`` edge, whatever its period
   * - Command outputs, multicycles from ``core_clk``
     - setup ``-start 2``, hold ``-start 3``
     - unchanged
     - still loaded where ``cmd_clk`` falls, two core periods before it
       rises
   * - ``cmd_ready``, against ``cmd_clk`` at the pin (core)
     - 7.0 to 26.7 ns
     - 6.2 to 26.7 ns
     - captured at a falling edge (section Command ready)
   * - ``cmd_ready``, against ``cmd_clk`` at the pad (chip)
     - 5.0 to 20.0 ns
     - unchanged
     - the board's figure
   * - ``cmd_ready``, multicycles to ``core_clk``
     - setup ``-end 4``, hold ``-end 3``
     - setup ``-end 5``, hold ``-end 3``, both ``-fall_to``
     - captured by ``ready_sample`` on the falling edge
   * - Crossings between ``core_clk`` and ``adc_clk``, ``spi_sclk`` and
       ``spi_cs_n``, both ways (core, flat chip)
     - 8.0 ns
     - 7.142 ns
     - at most one core period
   * - ``irq``, ``lock``, ``scan_out`` in functional mode (core, chip)
     - 8.0 ns, 15.0 ns
     - 7.142 ns, 14.042 ns
     - one core period at the pin
   * - ``rst_n`` in functional mode (core, chip)
     - 7.0 ns, 9.0 ns
     - 5.142 ns, 7.142 ns
     - one core period from the pad
   * - ``rst_n`` input delay for synthesis
     - 1.695 ns
     - 2.0 ns
     - the period less the core's bound

Command ready
~~~~~~~~~~~~~

In 3.0 the command port samples ``cmd_ready`` in every cycle into
``ready_sample``, a flip-flop on the falling edge of ``core_clk``, and
``taken`` loads ``cmd_valid & ready_sample`` when ``cmd_phase`` is 2
(Bardolino-TCR design review, row S2). ``taken`` therefore reads the sample
of the falling edge 3.571 ns after the core edge on which ``cmd_clk``
rises. The board's answer to one rise of ``cmd_clk`` is captured half a
period after the next rise, 32.139 ns after the launching edge. That is
the fifth falling edge after the launch, so the setup multicycle is
``-end 5``. The hold check belongs at the falling edge half a period after
the launch (3.571 ns), which still takes the answer to the previous rise,
and ``-hold -end 3`` puts it there. Both exceptions name ``-fall_to
core_clk``, so a path from ``cmd_ready`` into a rising-edge register keeps a
single-cycle check and fails at once. The half-cycle path from
``ready_sample`` to ``taken`` is an ordinary path of ``core_clk``.

The multicycles are true because ``taken`` is the only reader of
``ready_sample`` and loads only when ``cmd_phase`` is 2, which ``make
capture-proof`` proves (Timing checks, section Command port capture proof).
The testbench's
command sink changes ``cmd_ready`` 5 to 20 ns after ``cmd_clk`` rises, and
it fails the run if the port's outputs move on while ``cmd_ready`` is low.

The margins at the chip follow from 2.0's pad timing table (run L3), taken
at the board's pads. ``cmd_clk`` reaches its pad 8.05 ns after ``core_clk``
at the slow corner and 3.40 ns after it at the fast corner. In 2.0's capture
``cmd_ready`` was needed 9.60 ns before ``cmd_clk`` rose at its pad at the
slow corner, which is 1.55 ns before the capturing core edge, and could
change from 2.96 ns before ``cmd_clk`` rose at the fast corner, which is
0.44 ns after the holding core edge. 3.0 moves both edges as follows (times
in ns after the core edge on which ``cmd_clk`` rises):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
   * - Capturing edge
     - 34.780 (rising)
     - 32.139 (falling)
   * - Ready needed by, slow (capturing edge less 1.55)
     - 33.23
     - 30.59
   * - Ready settled at the latest, slow (8.05 + 20.0)
     - 28.05
     - 28.05
   * - Setup margin, slow
     - 5.18
     - 2.54
   * - Holding edge
     - 0 (rising)
     - 3.571 (falling)
   * - Ready held until, fast (holding edge plus 0.44)
     - 0.44
     - 4.01
   * - Ready changes at the earliest, fast (3.40 + 5.0)
     - 8.40
     - 8.40
   * - Hold margin, fast
     - 7.96
     - 4.39

These figures carry 2.0's capture over to the falling edge. The falling edge
reaches the partition pin 0.87 to 0.97 ns later than the rising one at the
slow corner and 0.33 to 0.37 ns later at the fast corner (table Clock edges
at the partition pins). That adds to the setup margin, and it takes up to
0.43 ns (0.737 less 0.309) from the hold margin, which leaves at least
3.96 ns. ``ready_sample`` also has a clock latency and a setup and hold time
of its own. The pad table of 3.0's layout gives the final figures.

The partition budget counts from ``cmd_clk`` at its pin. The maximum is the
board's 20.0 ns, plus the 30 mA pad's late delay from pin to pad (4.614 ns),
plus ``cmd_ready``'s latest arrival at its pin (2.060 ns in the flat timing
of 2.0's layout), which rounds up to 26.7 ns as before. The later falling
edge would allow at least 0.71 ns more (1.744 less 1.033), which the budget
leaves aside. The
minimum is the board's 5.0 ns, plus the pad's early delay (1.390 ns), plus
``cmd_ready``'s earliest arrival at its pin (0.318 ns), less 0.428 ns,
which gives 6.280 ns and rounds down to 6.2 ns. The last term is the most by
which the capturing falling edge can reach the chip's ``core_clk`` pin after
the rising edge behind ``cmd_clk`` at the fast corner. The partition can't
see it, because both edges start at its own pin. 2.0's 7.0 ns lay 0.3 ns
above the sum of the first three terms, which its hold margin of almost
8 ns hid.

You must check the capture on 3.0's netlist with ``report_checks`` from
``cmd_ready`` at both corners. The setup check must fall at 32.139 ns and
the hold check at 3.571 ns after the launch, both on a falling edge of
``core_clk``. 2.0's netlist can't show it. There ``taken`` takes ``cmd_ready`` at a rising
edge, so the two exceptions match no path and the path misses its
single-cycle check by about 22 ns.

Command outputs at 28.57 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outputs still change at the core edge where ``cmd_clk`` falls, two core
periods after one rising edge and two before the next. Their budgets count
from ``cmd_clk`` at the pin and don't change. Both their setup and their hold
time at the pads shrink by two core periods less 2.0's, 3.106 ns. Timed flat
with 3.0's constraints, 2.0's layout of run 11 gives exactly that:

.. list-table::
   :header-rows: 1

   * - Figure at the pads
     - 2.0 (pad table, run L3)
     - 3.0 constraints on 2.0's layout
   * - Least setup before ``cmd_clk`` rises (``cmd_end``, ``sync_strobe``,
       fast)
     - 16.99 ns, margin 6.99 ns
     - 13.88 ns, margin 3.88 ns
   * - Least hold after ``cmd_clk`` rises (``cmd_data[2]``, slow)
     - 15.29 ns, margin 12.29 ns
     - 12.18 ns, margin 9.18 ns

Bounds at one core period
~~~~~~~~~~~~~~~~~~~~~~~~~

1.0's bound of 8.0 ns on every crossing was chosen as one core period, so
3.0 bounds each at 7.142 ns, one period of its own core clock
(Bardolino-TCR design review, row S5). Each stays safe for the reason given:

* From ``adc_clk`` to ``core_clk``, the FIFO's write pointer changes once
  in 81.46 ns and crosses in Gray code through a two-stage synchronizer, so
  its bits land within one core period of each other, long before the next
  change. A word is written before the pointer that shows it and read at
  least two core edges after that pointer, so it has settled.
* From ``core_clk`` to ``adc_clk``, the read pointer moves at most once in
  four core cycles (28.57 ns), so only one of its bits is ever in flight.
  The ``ADC_RESET`` clear passes the ADC domain's reset synchronizer.
* From ``spi_sclk`` to ``core_clk``, the holding registers and the request
  toggle are held for a whole word (1.6 us), and the core reads them at
  least two core edges after the toggle has crossed.
* From ``core_clk`` to ``spi_sclk``, the read answer is loaded before its
  toggle and held until the next request.
* Between ``spi_cs_n`` and ``core_clk`` there are only the scan shift paths
  around the frame-arming flag, bounded like the others.

``irq``, ``lock`` and ``scan_out`` in functional mode have no board figure.
Each must reach its core pin within one core period of its register's
clock edge. At the chip the bound adds the 2.0 ns tree allowance and the
16 mA pad's 4.87 ns at 10 pF, rounded up to 4.9 ns, which gives 14.042 ns.
1.0's 15.0 ns is the same sum for 8.0 ns.

``rst_n`` is released through the reset synchronizers of both domains. The
SPI frame logic takes it straight, because ``spi_sclk`` runs only in frames
and no frame starts until 10 ns after ``rst_n`` rises (section Asynchronous paths). Its release must reach every register it clears within one core
period of the pad, so the chip bounds it at 7.142 ns. It reaches the
partition pin up to 2.0 ns after the pad, so the core's bound is 5.142 ns.
For synthesis, ``tcr_core_140.synth.sdc`` turns that bound into an input
delay of 2.0 ns against ``core_clk``.

Timed with these bounds, 2.0's routed partition (run 11) gives the slack
below at the slow corner in functional mode. It leaves every bounded path
with at least 3.1 ns to spare.

.. list-table::
   :header-rows: 1

   * - Bounded path
     - Worst slack (ns)
   * - ``adc_clk`` to ``core_clk`` (a FIFO word)
     - +5.273
   * - ``core_clk`` to ``adc_clk`` (``ADC_RESET``)
     - +6.346
   * - ``spi_sclk`` to ``core_clk`` (``req_write``)
     - +3.154
   * - ``core_clk`` to ``spi_sclk`` (the read word)
     - +6.111
   * - ``spi_cs_n`` to ``core_clk`` and back
     - +6.029, +6.139
   * - ``irq``, ``lock``
     - +3.921
   * - ``scan_out``
     - +5.096
   * - ``rst_n``
     - +3.518
