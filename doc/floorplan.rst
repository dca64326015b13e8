Core partition floorplan
========================

The core partition ``tcr_core`` holds the nine SRAMs in three horizontal strips
and the standard cells in the bands between them. Data enters on the west edge
and leaves on the east edge, the host and the clock come in from the north, and
the scan ports sit on the south edge. The floorplan script sizes the core from
the netlist, so that the cells and SRAMs fill 52% of it, and places every macro
and pin by rule. With the integrated RTL (46,010 cells, 11,239 flip-flops)
the core is 1,572.48 by 2,044.98 um in a die of 1,582.08 by 2,052.54 um. The
scripts are in ``flow/``, and the settings named here are in
``flow/tcr_core/setup.tcl``.

Size
----

The outline was frozen at RTL freeze, so that the chip's die and pad ring stay
where they are while closure adds buffers. The core is 1,572.48 x 2,044.98 um
(``core_size`` in the flow's settings) and the die 1,582.08 x 2,052.54 um,
4.80 um wider than the core on each side and 3.78 um taller at each end, so
the core starts on a site and on a row. The floorplan stops if the core is
not whole sites and rows, or if a strip of macros does not fit with its
narrowest gaps.

The frozen core is the one that the integrated RTL gave: its cell area, with
every flip-flop counted at the size of its scan twin, plus the SRAM area,
divided by the utilization target of 52%, at an aspect ratio of 1.30. The
table below keeps that sizing for earlier netlists. The RTL with the plain
MISO pad (46,154 cells) fills the frozen core to 52.0% before buffering.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - 6
     - 478,319
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 2
     - 98,977
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1
     - 50,489
   * - Total
     -
     - 9
     - 627,786

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells with scan (um2)
     - Core (um)
     - Utilization
   * - Plan, about 31,000 cells
     - 755,519
     - 1,430.40 x 1,859.76
     - 52%
   * - First full synthesis, 55,826 cells
     - 1,150,509
     - 1,621.92 x 2,109.24
     - 52%
   * - Integrated RTL, 46,010 cells
     - 1,043,322
     - 1,572.48 x 2,044.98
     - 52%

A strip of three macros of 416.64 um needs at least 1,249.92 um plus its gaps,
so the width never drops below what the middle strip needs with gaps of
40.32 um (1,431.36 um). The core then grows in height alone.

The floorplan check accepts a utilization of 47 to 57% after scan insertion and
before any buffer is added, and a core of 1.2:1 to 1.4:1.

Strips and bands
----------------

Each SRAM has all its pins on one long edge and blocks Metal1 to Metal4, so
signals cross a strip north to south only in the gaps between macros, and west
to east only on Metal5 above it. Each macro turns its pins towards the logic
that uses it.

.. list-table::
   :header-rows: 1

   * - Strip
     - Wrappers from the west
     - Orientation
     - Pins face
     - Placed
   * - North
     - ``u_snap0``, ``u_snap1``, ``u_acq_code``
     - R0
     - South
     - flush with the core's top, four equal gaps
   * - Middle
     - ``u_sum0``, ``u_sum1``
     - MX
     - North
     - on the top of the tracking band, west gap 1.5 times the others
   * - Middle
     - ``u_trk_code``
     - R0
     - South
     - as above, its bottom level with the sums'
   * - Tracking band
     - ``u_loop_state``
     - MX
     - North
     - centred, on the bottom of the tracking band
   * - South
     - ``u_ring0``, ``u_ring1``
     - MX
     - North
     - flush with the core's bottom and the east gap, gaps as in the north
       strip

The north strip's gaps carry the north pins and the clock. The middle strip's
wider west gap carries the input chain's path to the snapshot buffers.
``u_trk_code`` is shorter than the sums, and its bottom is level with theirs,
so that its pins face the tracking channels directly. The south strip leaves
the west end free for the scan ports and the framing logic. No gap may be
under 40 um.

The bands take the cells of the units by the first name in their hierarchy,
and each band's height is set so that all three are equally full. The room that
a strip leaves beside its macros counts to the band next to it (the north
strip's to acquisition, half of the middle strip's to each neighbour, the south
strip's to framing).

.. list-table::
   :header-rows: 1

   * - Band
     - Units
     - Placed
   * - Acquisition
     - ``u_acq``
     - snapshot control, feed, correlator array, sums and peak along the
       middle strip
   * - Tracking
     - ``u_track``, ``u_input``
     - input chain at the west edge, channels on both sides of the loop engine,
       ``u_loop_state`` below the engine
   * - Framing
     - all others
     - framer, decoder, rings control, command port and strobe in the east,
       SPI and registers in the north-east

The bands are not fences. They set where the strips lie, and the placer puts
each unit where its pins and macros pull it.

.. list-table::
   :header-rows: 1

   * - Integrated RTL
     - Value
   * - Band heights (acquisition, tracking, framing)
     - 653.7, 619.6 and 197.7 um
   * - North strip gaps
     - 80.64 um
   * - Middle strip gaps
     - 108.00 um in the west, 71.52 um between and in the east
   * - ``u_snap0``, ``u_snap1``, ``u_acq_code``
     - x 85.44, 582.72 and 1,080.00 um at y 1,857.24, 1,857.24 and 1,929.90 um
   * - ``u_sum0``, ``u_sum1``, ``u_trk_code``
     - x 112.80, 600.96 and 1,089.12 um at y 1,012.20 um
   * - ``u_loop_state``
     - 398.40, 392.70 um
   * - ``u_ring0``, ``u_ring1``
     - x 582.72 and 1,080.00 um at y 3.78 um

Keep-outs
---------

Every macro has a keep-out of 10.08 um (21 sites) at its sides and 11.34 um
(3 rows) at its ends, stored as the macro's halo. The rows inside it are cut,
so no cell can be placed there. This leaves room for the pin escapes on the pin
edge and keeps cells off the macros' other edges.

Pins
----

Every port sits on the edge that faces its pad, within the stretch of that edge
that faces the logic behind it. The stretches lie between the macros' keep-outs.
Pins on the west and east edges are on Metal3, and pins on the north and south
edges on Metal4. Within a stretch the pin placer orders them for the shortest
wires.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stretch
     - Integrated RTL (um)
     - Ports
   * - West
     - tracking band
     - 468.40 to 1,000.86
     - ``adc_clk``, ``adc_i``, ``adc_q``
   * - East
     - framing band, from the south strip to the top of ``u_loop_state``
     - 206.46 to 457.06
     - ``cmd_clk``, ``cmd_data``, ``cmd_user``, ``cmd_start``, ``cmd_end``,
       ``cmd_valid``, ``cmd_ready``, ``sync_strobe``
   * - North
     - gap between ``u_snap0`` and ``u_snap1``
     - 512.16 to 572.64
     - ``core_clk``, ``rst_n``
   * - North
     - gap between ``u_snap1`` and ``u_acq_code``
     - 1,009.44 to 1,069.92
     - ``irq``, ``lock``
   * - North
     - east gap
     - 1,506.72 to 1,577.28
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
   * - South
     - west of ``u_ring0``
     - 4.80 to 572.64
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``

Routing layers
--------------

Signals route on Metal2 to Metal5, and Metal1 is used inside the cells and for
their pin access. TopMetal1 and TopMetal2 carry supply only. Tracks on Metal1
to Metal5 are 0.48 um apart in x and 0.42 um in y, starting at the die's
corner. The sites and rows are multiples of these, so every cell pin lies on a
track. Macros are placed on this grid too.

Power grid
----------

The grid has three layers:

* Metal1 rails of 0.44 um along the rows.
* TopMetal1 stripes of 2.20 um at a pitch of 100.80 um, VDD and VSS
  alternating 50.40 um apart and joined to the rails by stacked vias. These
  stripes are the partition's supply pins, and the chip joins them from
  TopMetal2.
* Metal5 stripes of 1.80 um at a pitch of 15.12 um across every SRAM. They
  join the SRAM's Metal4 pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) and are
  joined to the TopMetal1 stripes above them. ``VDDARRAY!`` is on VDD.

The static drop inside the partition must stay under 2.0% of 1.20 V, which is
24 mV on each rail. The grid was derived from the following estimate of the
power, for about 31,000 cells at 115 MHz at the typical corner.

.. list-table::
   :header-rows: 1

   * - Part
     - Assumption
     - Power (mW)
   * - Clock pins and clock tree
     - 7,000 flip-flops clocked in every cycle, 34 fJ each, tree one third
       more
     - 36
   * - Logic
     - 24,000 cells and the flip-flop outputs switching in 15% of the cycles
     - 10
   * - SRAMs
     - two accesses in every cycle at 40 pJ
     - 9
   * - Total, with margin
     -
     - 60

The cells then draw 42 mA over about 2.0 mm2 of rows, or 21 nA per um2. A VDD
rail feeds one row height, 79 nA per um of rail. Take four times that for the
busiest part of the correlator array. Each stack of vias from a rail to a
TopMetal1 stripe then carries the current of 100.80 um of rail, 32 uA, through
about 22 ohm (four levels of four cuts at the kit's 20 ohm, and the top via),
which is 0.7 mV. Along the rail between two VDD stripes the drop is
i x r x pitch^2 / 8, with r = 0.135 / 0.44 = 0.31 ohm per um, which adds
0.1 mV. An SRAM accessed in every cycle draws 4 mA, which its Metal5 stripes
spread over 416 um, and their drop is under 0.3 mV.

The estimate is about 1 mV, well inside 24 mV, so the drop does not set the
pitch. Two other needs set it. Every SRAM must be crossed by at least four
stripes of each net (four across a 416.64 um macro), and the via stacks must
block few signal tracks (two stacks of 2.20 um in every 100.80 um take 4% of
the vertical tracks). The rest of the 2.0% budget is left to the chip, whose
TopMetal2 stripes feed these pins.

The report stage also analyzes the grid of the placed layout, fed over the
whole of each supply pin, with the kit's resistances and an activity of 15% at
the inputs. This is an estimate too, because the clock tree is not built. On
the first full synthesis it gives 89 mW at the slow corner and a worst drop of
6.3 mV on VDD and 7.0 mV on VSS (0.58% and 0.65% of 1.08 V), in the loop
engine's multiplier just above ``u_loop_state``.

Scan
----

After the floorplan every flip-flop is replaced by its scan twin, before the
power grid is built. A flip-flop that is a scan cell already
(``sg13g2_sdfbbp_1``) keeps its master and gets the same wiring.

.. list-table::
   :header-rows: 1

   * - Flip-flop
     - Scan twin
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_sdfrbp_1``
   * - ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_1``
   * - ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_2``

Every ``SCE`` pin is joined to ``scan_en``. Until the chains are stitched,
each ``SCD`` pin is joined to its own flip-flop's ``Q``, which holds the
flip-flop in shift and adds no tie net of 11,000 loads to the placement.

The chains are stitched after global placement. The flip-flops are cut into
four columns of equal count from west to east, one chain each. A chain starts
at its ``scan_in`` port, runs up the east half of its column and down the west
half in bands of 40 um, and ends at its ``scan_out`` port, so it ends near the
scan pins. The four chains differ by one flip-flop at most.

Each flip-flop's clock is traced back through buffers, inverters and clock
gates to a clock port or to a clock mux. This is its clock branch. Gated clocks
of one root are one branch, and the ``adc_clk`` and ``spi_sclk`` domains,
which take ``core_clk`` through muxes in shift, are branches of their own, as
is an inverted clock. The flip-flops of a smaller branch are gathered where
the chain first meets them, and the group is put between two flip-flops of
the column's main branch (``core_clk`` in every column). A lockup latch
(``sg13g2_dllrq_1`` with ``RESET_B`` tied high, transparent while the
launching clock is low) is put between two flip-flops of different branches.

The scan flops' ``SCD`` checks hold in functional mode too, although
``scan_en`` is 0 there. Because every group sits between ``core_clk``
flip-flops, a shift path crosses only between ``core_clk`` and one other
clock, and the functional constraints bound each such crossing. This also
covers the frame-arming flag, the only flip-flop of ``spi_cs_n``.

A synchronizer stage must neither end a chain nor drive a lockup latch,
because either puts a second load on a stage that may feed only the next
one. The flow finds the synchronizers in the RTL by their wrapper modules,
and guards these stages:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Guarded stages
   * - ``sync_2ff``
     - ``stage1``
   * - ``reset_sync``
     - ``stage1``, ``stage2``

The stitch puts each synchronizer's guarded stages right ahead of the
flip-flop that follows them, which is the next stage where one exists (the
``q`` of a ``sync_2ff``), and otherwise the nearest flip-flop of the same
clock branch. The group stays together when the die is cut into columns, so
a column that it would overfill passes it to the next one. The list is
written by an elaboration of the RTL with its hierarchy into
``synchronizers.txt`` in the build folder, one line for each instance with
its wrapper and path. The file ``scan_chains.txt`` lists each chain's
flip-flops, lockup latches, shift length in cycles, and ends.

A lockup latch between flip-flops of the same clock sense adds no cycle. One
between flip-flops of opposite sense (the two falling-edge flip-flops of the
SPI logic) opens on the edge at which the next flip-flop samples, so that
flip-flop takes the value of one cycle before and the latch adds half a
cycle. A falling-edge flip-flop between two such latches therefore costs two
cycles, and chain 1 shifts in 2,813 cycles for its 2,811 flip-flops. The
tester must use the shift length, not the flip-flop count.

Clock tree
----------

The tree of ``core_clk`` grows from a root buffer (``sg13g2_buf_16``) placed
at the core centre, which the ``core_clk`` pin in the north strip's second
gap feeds. The tree builder then clusters at most 8 sinks a leaf buffer,
because the cells' fanout limit of 8 binds the tree too, and aims at 0.15 ns
of skew. Gated branches are balanced against the free ones by the tree
builder.

Each SRAM clock pin is then moved up its branch, past buffers and pairs of
inverters but never past a clock gate, to the first net that arrives at least
0.2 ns ahead of the target of 0.5 ns before the registers' mean arrival, and
is driven there by a buffer of its own (``sg13g2_buf_4``). The 512x32 macros
give their data 6.4 ns after the clock at the slow corner, so the early clock
gives their read paths room. The constraints are read again with the tree
built, so that the port budgets count from the tree's mean arrival, and
setup and then hold are repaired, hold with a margin of 0.1 ns for the SRAM
inputs.

The ``scan_en`` and ``test_mode`` nets get their buffer trees in the detailed
placement stage, where their case analysis is lifted for the repair.

Routing, fill and views
-----------------------

Signals route on Metal2 to Metal5, with Metal1 for pin access, and clocks on
Metal3 to Metal5. The global router keeps 65% of Metal2 and 50% of Metal3
free for the cells' pins and 15% above. Before global routing an antenna
diode (``sg13g2_antennanp``) is placed beside every input pin, because the
chip sees the partition through an abstract without antenna figures. Timing
is repaired again on the global routes, antennas are repaired with a margin of
30%, and the detailed router then routes the guides. The rows are filled with
``sg13g2_fill_*`` cells alone, because decap cells break Metal1 spacing next
to routed wires.

The final stage extracts the layout with the platform's rules, which hold one
nominal model. The slow and fast SPEFs take its capacitance 12% up and down,
as sign-off's extraction does. The views stage writes, each corner in a
session of its own, a Liberty model of the partition from the functional
constraints less the driving cell (which would count into every arc), and in
the slow session the LEF abstract and the netlist. The GDS is merged with
KLayout from the routed DEF and the kit's cell and SRAM layouts.


Running the flow
----------------

The stages run in order. Each saves its database as ``.odb`` and ``.def``, and
its netlist as ``.v``, in the build folder, and the next stage starts from
them. A stage reruns only when the content of its inputs changes.

Every stage reads the technology, cell and SRAM LEFs from the platform folder
of the flow scripts (``$FLOW_HOME/platforms/ihp-sg13g2``, or ``PLATFORM_DIR``),
because sign-off reads the DEF with those. The kit's own technology LEF names
via rules (``viaTop1Array``) that the platform's lacks, and a grid built with
it leaves a DEF that sign-off can't read. An SRAM that the platform has no LEF
for is read from the kit, as sign-off does. The make files stop at once if
``FLOW_HOME`` is unset or the platform folder has no technology LEF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Checks that stop the flow
   * - ``floorplan``
     - netlist, SRAM and cell views at the slow and fast corners, constraints,
       core size, rows, tracks, macros and keep-outs, pins, supply
       connections, one tie cell for each load
     - constraint that matches nothing, unconstrained endpoint or unclocked
       register, illegal macro
   * - ``scan_swap``
     - scan twins
     - constraint that matches nothing, unconstrained endpoint or unclocked
       register
   * - ``pdn``
     - power grid
     - supply pin off its net, grid with loose parts
   * - ``global_place``
     - global placement, timing and routability driven, netlist left as
       synthesized
     - unconstrained endpoint, illegal macro, supply pin off its net
   * - ``scan_stitch``
     - synchronizer list, scan chains
     - synchronizer stage at a chain's end or before a lockup latch,
       unconstrained endpoint, supply pin off its net
   * - ``detail_place``
     - port buffers, repair of slew, load and fanout (which builds the
       ``scan_en`` and ``test_mode`` trees), legal placement, setup repair with
       ideal clocks
     - illegal placement, unconstrained endpoint, illegal macro, supply pin
       off its net, grid with loose parts
   * - ``report``
     - worst setup slack and the 20 worst paths at the slow corner,
       electrical limits, utilization, static drop
     -
   * - ``cts``
     - root buffer, clock trees, early SRAM clocks, constraints read again,
       setup and hold repair
     - illegal placement, unconstrained endpoint, supply pin off its net
   * - ``global_route``
     - input diodes, global routes, repair on them, antenna repair
     - unconstrained endpoint, supply pin off its net, grid with loose parts
   * - ``detail_route``
     - detailed routes, antenna check
     - unconstrained endpoint, supply pin off its net
   * - ``finish``
     - fill cells, final database, extraction and timing at both corners
     - illegal placement, supply pin off its net
   * - ``views``
     - Liberty of one corner; LEF and netlist with the slow one
     -

A macro is legal when it is fixed, in its planned orientation, on the track
grid, inside the core, and clear of every other macro and its keep-out. Every
stage reads the functional constraints and stops if a name in them matches
nothing. The check for unconstrained endpoints passes over the ``cmd_clk``
port, because it is the source of the forwarded clock and sign-off takes it as
one, and over no other port.

You run the stages through make, which includes ``flow/flow.mk``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``layout-global``
     - stages up to ``scan_stitch``, as CI runs them
   * - ``layout-place``
     - all stages, and the reports in ``reports/`` of the build folder
   * - ``layout-cts``, ``layout-route``, ``layout-final``
     - stages up to the tree, the detailed routes, or the final database
   * - ``layout-gds``
     - ``final.gds``
   * - ``layout-views``
     - the partition's LEF, netlist, Liberty and SPEF of each corner, and its
       constraints, in ``views/`` of the build folder
   * - ``layout-picture``
     - ``doc/img/tcr_core_placed.png`` and ``doc/img/tcr_core_routed.png``
   * - ``floorplan-check``
     - the self-test of the floorplan check, then the check on
       ``scan_stitch.def``, guarded synchronizer stages included

If the timing-driven placement stops with an error, the stage places again
without timing and says so. If it crashes instead, set ``timing_driven`` to 0
in ``setup.tcl``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the settings and a placed DEF and holds
them to the targets above:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - ``layers``
     - no signal or pin layer in the settings lies above Metal5
   * - ``utilization``
     - cells and SRAMs fill 47 to 57% of the core, without the cells that
       repair added, and the core is 1.2:1 to 1.4:1
   * - ``keepouts``
     - every macro has its keep-out, no row enters one, and under 0.5% of the
       cells stand on a macro (global placement spills a few, which
       legalizing moves)
   * - ``pins``
     - every port is on its edge and within its stretch
   * - ``macros``
     - every macro is fixed, in its planned orientation, its strip and its
       place from the west, and the strips lie north to south
   * - ``chains``
     - four chains run from ``scan_in[k]`` to ``scan_out[k]`` through every
       scan flip-flop, their lengths differ by one at most, and none ends on
       a synchronizer's first stage

``--only`` picks some checks. ``--self-test`` runs the check on two small bad
inputs in ``tests/cases/`` (a DEF with ``u_sum1`` facing the wrong way, and
settings with signals up to TopMetal1) and passes only if each fails on the
check it was made for.

Placed result
-------------

.. image:: img/tcr_core_placed.png
   :width: 60%

The first full synthesis placed as below. Clocks are ideal, the functional
constraints were read with one output delay added on ``cmd_clk``, and the
figures are at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization, after scan and before buffering
     - 52.0%
   * - Utilization after repair
     - 53.0%
   * - Worst setup slack
     - +0.164 ns
   * - Total negative slack
     - 0
   * - Worst paths
     - ``u_regs.lock_state[1]`` to ``lock`` (+0.164 ns), then the loop
       engine's ``user`` register to its early, late and symbol registers
       (+0.31 to +0.35 ns)
   * - Slew, load and fanout
     - no limit broken
   * - Scan chains
     - 2,865, 2,864, 2,864 and 2,864 flip-flops, 10 lockup latches in all

Routed result
-------------

.. image:: img/tcr_core_routed.png
   :width: 60%

The routed partition of commit 228bdc7, as the sign-off command measured it
in its whole run (run record, second routed partition):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (without fill), utilization
     - 55,146, 54.9%
   * - Worst setup slack, ``func``, slow corner
     - +1.508 ns
   * - Worst setup slack, ``shift``, slow corner
     - +0.259 ns
   * - Worst hold slack, both modes and corners
     - +0.077 ns (``shift``, fast corner)
   * - ``core_clk`` mean arrival at the registers, slow corner
     - 1.94 ns
   * - SRAM clocks ahead of the registers' mean, slow corner
     - 0.53 to 0.86 ns (flow's own timing)
   * - Router violations, antenna violations, DRC markers
     - 0, 0, 0
   * - Static IR drop at the workload's power
     - 0.07%

Release 2.0
-----------

Release 2.0 keeps this floorplan, outline, macro strips, pins, grid and
tree settings, with these additions switched on by its own settings file
(Bardolino-TCR specification, section Release 2.0):

* The tree is built through the clock gates. The placer puts each gate
  among its registers, since the gate's output net joins them: in run L3 an
  inferred gate stands a median 11.3 um from the centre of the registers
  that it clocks, nine in ten within 19.6 um and none farther than 70.5 um
  (``make lp-timing``). The tree builder gives each gated net a tree. Where it leaves a gated net bare, the
  flow adds one ``sg13g2_buf_4`` behind the gate (28 of 499 nets in run L3
  of the Bardolino-TCR runs). The SRAM clocks are moved up their branches
  as in 1.0.
* The core reset leaves the bypass multiplexer through a tree of its own.
  Its sinks are split by place into groups of eight, each driven by an
  ``sg13g2_buf_4`` at the group's centre, and the groups' buffers are
  grouped again on ``sg13g2_buf_8`` until the root drives eight or fewer
  (four levels, 1,388 buffers). The tree's buffers are held, so that later
  repairs may add buffers on its longer nets but cannot rebuild it.
* Timing is repaired in both modes at the slow and fast corners from the
  tree on, so 1.0's stand-in bound on ``spi_miso`` is left out.

The mean clock arrival in run L3, from the flow's own timing of the final
layout (``make lp-timing``):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Slow corner (ns)
     - Fast corner (ns)
   * - Registers without a gate
     - 937
     - 1.824 (0.923 to 2.177)
     - 0.740
   * - Registers behind the RTL's gates
     - 8,541
     - 2.033 (1.929 to 2.169)
     - 0.826
   * - Registers behind inferred gates
     - 1,795
     - 2.048 (1.901 to 2.316)
     - 0.835
   * - SRAM clocks
     - 9
     - 1.398 (1.329 to 1.452)
     - 0.566

The SRAMs are clocked about 0.6 ns before the registers' mean, as planned.
Registers behind a gate arrive some 0.2 ns after those without one, since
the gate and the buffer behind it stand in their path, and sign-off's clock
check holds the registers at the ports within its band.

Release 3.0
-----------

Release 3.0 keeps 2.0's floorplan, outline, macro strips, pins, power grid,
gated tree and gated-net buffers at a core period of 7.142 ns
(Bardolino-TCR specification, section Release 3.0). Its settings file,
``flow/tcr_core/speed.tcl``, is read last. It keeps everything that 2.0
sets and switches on the steps below, which 1.0's and 2.0's values in
``flow/tcr_core/setup.tcl`` leave out. You build the partition with ``make
speed-layout`` and the chip around it with ``make speed-chip``. ``make
speed-timing`` writes the flow's last report (``reports/mode_timing.txt`` in
``build/tcr_core_140``) and the report of these steps
(``reports/speed_timing.txt``). The figures below come from run S10 of the
Bardolino-TCR release 3.0 layout runs.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Every SRAM output goes straight into a register, and the SRAM clocks run
ahead of the registers' mean arrival by what a 512x32 read leaves short of
the period, with 0.5 ns kept for the wire to the register (design review,
row S3). The terms come from the kit's slow views:

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Term
     - Source
     - ns
   * - Read, ``A_CLK`` to ``A_DOUT`` rising, with the late derate of 1.05
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib``, 6.688 ns at
       0.595 ns clock slew and 0.064 pF
     - 7.022
   * - Setup of the read register, ``D`` rising against ``CLK``
     - ``sg13g2_sdfrbpq_1`` in ``sg13g2_stdcell_slow_1p08V_125C.lib``, at
       0.234 ns data slew (``A_DOUT`` at 0.064 pF) and 0.019 ns clock slew
     - 0.392
   * - Setup uncertainty
     -
     - 0.260
   * - Wire from ``A_DOUT`` to the register
     -
     - 0.500
   * - Less the period
     -
     - -7.142
   * - Advance, set as ``sram_early_ns`` 1.04
     -
     - 1.032

The falling read (6.880 ns with derate) and its setup of 0.395 ns need less.
The 256x32 and 64x64 macros read in at most 5.29 ns before derate and need
no advance.

A lead of a nanosecond reaches the top two levels of the tree, whose nets lie
up to 1.6 mm from the SRAMs. Hung there, as 1.0 hangs its SRAMs for 0.5 ns,
their wires slowed every register below those nets by 0.3 to 0.7 ns. After
the tree is built, each SRAM clock pin is therefore taken off the tree and
driven by a chain of its own from the net after the clock port's buffer
(``clkbuf_0_core_clk``). The chain's buffers (``sg13g2_buf_8`` and
``sg13g2_buf_16``) are sized to their wires as the reset tree's are, with a
gain of 13, and the last one stands beside the SRAM. The port buffer's net
may drive 8 pins, so two pairs of SRAMs share a chain and a buffer between
them. The pairs are those nearest each other and nearest the port, so that
the rings, 1.9 mm from the clock pin, keep chains of their own. The tree's
leaf buffers left without loads are removed, and the chains are held
against repair. At the slow corner of the final layout, from the report of
these steps:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro
     - Lead on the registers' mean (ns)
     - Reads, worst setup slack (ns)
     - Enables, worst setup slack (ns)
     - Inputs, worst hold slack at fast (ns)
   * - ``u_snap0``
     - 512x32
     - 1.241
     - +0.842
     - +2.132
     - +0.288
   * - ``u_snap1``
     - 512x32
     - 1.280
     - +0.874
     - +2.248
     - +0.285
   * - ``u_acq_code``
     - 256x32
     - 1.263
     - +2.187
     - +2.227
     - +0.400
   * - ``u_sum0``
     - 512x32
     - 1.241
     - +0.863
     - +3.384
     - +0.389
   * - ``u_sum1``
     - 512x32
     - 1.280
     - +0.866
     - +3.612
     - +0.355
   * - ``u_trk_code``
     - 256x32
     - 1.224
     - +2.215
     - +1.351
     - +0.222
   * - ``u_loop_state``
     - 64x64
     - 1.103
     - +2.098
     - +1.042
     - +0.182
   * - ``u_ring0``
     - 512x32
     - 0.988
     - +0.686
     - +1.171
     - +0.392
   * - ``u_ring1``
     - 512x32
     - 1.042
     - +0.722
     - +0.660
     - +0.328

``u_ring0`` falls 0.044 ns short of the advance. Its read still keeps
+0.686 ns, because at its own clock slew and load the read takes 6.78 ns
with derate and not the table's 7.02 ns. The enables' setup of 0.32 to
0.85 ns is met with at least 0.66 ns to spare, and hold into every SRAM
input is met at the fast corner with the advance.

Read registers
~~~~~~~~~~~~~~

Before detailed placement the flow finds every register whose ``D`` pin an
``A_DOUT`` drives (359 of them, on all nine SRAMs) and puts it on one of the
two rows beyond the macro's keep-out on its pin edge, under its pin. A
register (16.8 um) is wider than the output pins' pitch (11.24 um), so
neighbouring bits take the two rows in turn. The legalizer then settles them,
and they are held while the other wires are shortened. The wire from pin to
register is 22 um on average and 43 um at most after placement
(``u_loop_state`` ``A_DOUT[59]``), and the longest routed ``A_DOUT`` net is
56.7 um.

Reset tree
~~~~~~~~~~

The core reset leaves the bypass multiplexer through a tree built to its
loads. Its sinks are split by place into groups of at most 8, and a group is
halved again while its load exceeds 15 times the input pin of
``sg13g2_buf_16``. The load counts the pins and the wire, taken as the
half-perimeter of the group times the usual ratio of a Steiner tree to it.
Each group takes the smallest of ``sg13g2_buf_2``, ``_4``, ``_8`` and
``_16`` whose input pin, times 15, carries its load, at the group's centre.
The top buffer is joined to the multiplexer by a chain that starts beside
it, and a buffer that synthesis put on the reset net is taken in with its
loads. In the final layout the tree has 7 levels and a chain of one buffer,
1,623 buffers in all (1,206 ``sg13g2_buf_4``, 376 ``sg13g2_buf_8`` and 41
``sg13g2_buf_16``). Its
buffers and its 1,624 nets are held, so that no repair adds to it. The flow
stops if a net of the tree drives more than 8 pins or breaks a Liberty limit
of slew or load. That is checked after detailed placement (worst slew
0.379 ns) and on the extracted layout (0.200 ns).

The worst recovery path, against 2.0's released layout:

.. list-table::
   :header-rows: 1

   * - Layout, corner
     - Endpoint
     - Arrival (ns)
     - Slack (ns)
     - Buffers after the synchronizer
   * - 2.0, slow (8.695 ns)
     - ``u_track.u_loop.code_error_norm[13]``
     - 7.309
     - +2.863
     - 26
   * - 2.0, fast
     - ``u_track.u_loop.code_error_norm[13]``
     - 2.898
     - +6.253
     - 26
   * - 3.0, slow
     - ``u_frame.u_port.ready_sample``
     - 3.984
     - +0.900
     - 8
   * - 3.0, fast
     - ``u_frame.u_port.ready_sample``
     - 1.658
     - +2.312
     - 8

``ready_sample`` takes the falling edge, so its recovery is checked half a
period after the launch. Every path of the tree passes the multiplexer and at
most 8 buffers. The path to 2.0's endpoint arrives at 4.334 ns.

Scan output
~~~~~~~~~~~

In scan shift ``core_clk`` reaches ``u_spi.miso`` through the SPI clock
multiplexer and that clock's own tree, some 0.25 ns after the core's
registers, and ``spi_miso`` must leave 1.1 ns after the falling edge. After
the tree is built, the inverter that clocks ``u_spi.miso`` is hung on a net
higher in that tree through a buffer of its own, which takes its clock from
1.365 to 0.879 ns at the slow corner (``early_clock_registers``).

Clock arrivals
~~~~~~~~~~~~~~

The mean clock arrival in the flow's last report of the final layout. The
flow times the slow and fast corners alone. The first row holds the nine
SRAM pins too.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Count
     - Slow corner (ns)
     - Fast corner (ns)
   * - Without a gate
     - 963
     - 1.728 (0.640 to 1.984)
     - 0.712
   * - Behind the RTL's gates
     - 8,635
     - 1.936 (1.851 to 2.043)
     - 0.802
   * - Behind inferred gates
     - 1,874
     - 1.951 (1.867 to 2.095)
     - 0.806
   * - SRAM clocks
     - 9
     - 0.736 (0.640 to 0.933)
     - 0.296

The 516 clock gates keep 2.0's buffering of their gated nets (design review,
row G1). At 7.142 ns their enables have at least 0.792 ns of setup slack in
the flow's last report.
