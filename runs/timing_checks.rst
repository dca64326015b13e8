Timing check runs
=================

Runs of the flat timing, pad table and layout metrics that decided
something, in order. Slack is in ns, at 5% OCV and with 0.26 ns setup and
0.05 ns hold uncertainty.

Development run on the placed partition
---------------------------------------

``make flat-timing-dev``, ``pad-timing-dev`` and ``layout-metrics-dev`` ran
at commit 029c6ec on ``build/tcr_core/detail_place.v`` (no clock tree) and
the chip's pad netlist, with ideal clocks and no parasitics. Each session took
about two seconds. The scripts ran through, every pad report was read, and
the development pad table passed. The slack says little, since the core's
clock nets were still unbuffered and hold had not been repaired, but the
failing clock pairs already showed the two constraint faults that the
preliminary run below confirmed::

    func slow:   setup from spi_cs_n to core_clk, 1 endpoints, worst -27.327 ns
    func slow:   setup from none to none, 1 endpoints, worst -6.696 ns

The real target was run as well while no routed chip existed. Every session
stopped on its first check, so the target failed as it must::

    [ERROR FLW-0062] missing input build/tcr_chip/final.v
    flat timing: FAIL (4 faults, table in build/timing/flat_summary.txt)

Preliminary run with parasitics
-------------------------------

The first run with extracted parasitics took the routed partition of commit
18e9148 (its ``final.v`` and ``views/tcr_core_CORNER.spef``) and the routed
chip then in ``build/tcr_chip``. That chip had been laid out around an
interim abstract of the partition, not the partition's own LEF, so its
wires from the pads to the partition are not final. The inputs were copied
to ``build/timing/dev/prelim/in`` before the run, because both flows were
being rerun at the time.

Three faults of the scripts showed up on the way, and each was mended:

* ``read_spef -path u_core`` refuses the partition's port nets in a flat
  link (``net core_clk leaves u_core by a port, which -path reads only with
  link_design -hier``). The chip is now linked with its hierarchy.
* The routed chip instantiates ``bondpad_70x70``, whose LEF was not read
  (ORD-2013). Once it was, the bond pads became endpoints without a timing
  view, and the ``rst_n`` bound ended a path at the ``spi_miso`` bond pad
  (-0.176 ns). Paths into the bond pads are now cut.
* The partition has 22 drivers without parasitics. All of them drive no load
  (four snapshot SRAM outputs, five loop state SRAM outputs, nine clock
  leaves left empty by repair, and the buffers ``_872_`` to ``_875_`` on
  tied-low nets), so there is no wire to extract. The
  annotation check now fails only on a driver that has a load.

The run then completed in 19 s for all four sessions. Every failing endpoint
belongs to one of two faults of the chip's SDCs, which are not the
project's scripts to mend:

* The chip's SDCs lack the partition's crossing bounds, so the FIFO pointer
  synchronizers, the SPI handshake and the scan paths around the SPI arming
  flag are timed as synchronous paths, worst at
  ``u_core/u_acq.u_feed.snap0_data[28]`` (from ``u_core/scan_lockup_1_5``
  on ``spi_cs_n``) and at ``u_core/u_spi.armed`` (hold, -27.175 ns).
* The 14.0 ns bound from ``rst_n`` to ``spi_miso`` loses the port's output
  delay, which leaves -1.0 ns in ``func`` and 4.0 ns in ``shift``.

To see what lies behind them, the functional sessions were run again on a
scratch copy of ``tcr_chip.func.sdc`` with the partition's eight crossing
lines added. That copy also carried the partition's 8.0 ns bound on ``irq``
and ``lock``, which caused the one new failure (-0.253 ns).

.. list-table::
   :header-rows: 1

   * - Session
     - Chip SDC: setup WNS / failing
     - Chip SDC: hold WNS / failing
     - With crossing bounds: setup WNS / failing
     - With crossing bounds: hold WNS / failing
   * - ``func``, slow
     - -26.766 / 239
     - -27.175 / 28
     - -10.177 / 2
     - +0.243 / 0
   * - ``func``, fast
     - -26.683 / 44
     - -28.072 / 41
     - -4.684 / 1
     - +0.061 / 0

The ``shift`` sessions needed no change: only ``rst_n`` to ``spi_miso``
failed there (-5.177 ns at slow), and hold was +0.175 and +0.054 ns.

The pad table from this run passed every board and tester figure at both
corners. It was written to ``build/timing/dev/prelim/pad_timing.rst`` and
not committed, since the chip is not final. Its tightest rows::

    ``spi_miso`` | shift | ``core_clk`` rise | setup 10.0, hold 0.0 | 10.28 before / 28.08 after | ... | 0.28 | yes
    ``adc_q[1]`` | func | ``adc_clk`` rise | changes 4.0 to 14.0 after | 0.75 / 0.68 | 0.45 / 0.32 | 3.32 | yes

The layout metrics passed. The partition's ``core_clk`` flip-flops averaged
1.676 ns of latency at the slow corner, against the tree allowance of
2.0 ns, with 0.334 ns of skew. Seen from the chip the same flip-flops
averaged 1.723 ns from the pad cell's output. The forwarded ``cmd_clk``
reached its pad 9.266 ns after ``core_clk`` at the slow corner.

First run on both routed levels
-------------------------------

The chip was routed again around the partition's own abstract
(``build/tcr_core/views/tcr_core.lef``), after the partition had been
rerouted with buffered scan inputs. ``make flat-timing``, ``pad-timing`` and
``layout-metrics`` ran at commit 323e423 on those files, in 18 s for the four
flat sessions. All three fail. The annotation check passed with the same 22
drivers without loads.

.. list-table::
   :header-rows: 1

   * - Session
     - Preliminary chip: setup WNS / failing
     - Final chip: setup WNS / failing
     - Preliminary chip: hold WNS / failing
     - Final chip: hold WNS / failing
   * - ``func``, slow
     - -26.766 / 239
     - -26.525 / 293
     - -27.175 / 28
     - -26.871 / 85
   * - ``func``, fast
     - -26.683 / 44
     - -26.577 / 40
     - -28.072 / 41
     - -27.940 / 164
   * - ``shift``, slow
     - -5.177 / 1
     - -3.635 / 2
     - +0.175 / 0
     - +0.216 / 0
   * - ``shift``, fast
     - +0.316 / 0
     - +0.902 / 0
     - +0.054 / 0
     - +0.055 / 0

The functional failures are the same two faults of the chip's SDCs as
before. On the scratch SDC with the crossing bounds only ``rst_n`` to
``spi_miso`` failed (-8.635 ns at slow, -4.098 ns at fast), and hold was
+0.216 and +0.055 ns. In scan shift ``spi_cs_n`` to ``spi_miso`` now fails
its shrunken bound of 16 ns as well (-2.594 ns).

One failure is the layout's own. In scan shift ``spi_miso`` misses the
tester's strobe, and it is the one row of the pad table that fails::

    spi_miso in shift mode misses its figure by 0.807 ns

The MISO flop takes the falling edge of ``core_clk``, so in shift it has
20 ns to the rising edge, less the 10 ns strobe and the uncertainty. At the
slow corner the falling edge reaches the flop 4.05 ns late: 0.67 ns in the
constraints' board driver and 1.31 ns in the ``core_clk`` pad, which now see
0.44 pF of bond pad and wire on the port net against 0.03 pF in the
preliminary chip's SPEF, then 2.07 ns of tree and clock mux. The data then
takes 0.62 ns out of the flop, 1.05 ns through ``max_cap37622`` and the
``sg13g2_buf_1`` output buffer, and 4.83 ns through the pad into 10 pF::

   0.669    0.671   20.671 v core_clk (in)
   0.096    1.310   21.981 v u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
   0.077    0.568   25.721 ^ u_core/output35583/X (sg13g2_buf_1)
  10.686    4.825   30.546 ^ u_pad_spi_miso.u_cell/pad (sg13g2_IOPadTriOut16mA)
                    -0.807   slack (VIOLATED)

The same bond pad load slows the other pads, but no other figure came
within 2.6 ns. The layout metrics fail for the first time on the tree
allowance. The partition alone averages 1.996 ns from its ``core_clk`` pin
at the slow corner with the constraints' ``sg13g2_buf_4`` as its driver, and
2.034 ns once the pad drives that pin in the chip::

    chip slow core_clk: mean latency 2.034 ns from the core's clock pin, over the tree allowance of 2.0 ns

The pad table of this run was committed as the Pad timing document.

Rerun on the partition with metal fill
--------------------------------------

The partition was filled on Metal2 to Metal5 to the kit's density and
extracted again. Its netlist and abstract did not change, so the chip was
not routed again. The three targets ran at commit 0975292 on the new
partition SPEFs. The fill's capacitance slowed the tree and the paths a
little.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before fill
     - After fill
   * - ``func`` slow, setup WNS / failing
     - -26.525 / 293
     - -26.486 / 308
   * - ``func`` fast, hold WNS / failing
     - -27.940 / 164
     - -27.907 / 166
   * - ``shift`` slow, setup WNS / hold WNS
     - -3.635 / +0.216
     - -3.787 / +0.179
   * - ``spi_miso`` in scan shift, margin at slow
     - -0.807
     - -1.040
   * - Least functional pad margin (``adc_i``)
     - 3.19
     - 3.16
   * - ``core_clk`` mean latency from the partition's pin, partition / chip
     - 1.996 / 2.034
     - 2.070 / 2.107
   * - Hold WNS on the scratch SDC with crossing bounds, slow / fast
     - +0.216 / +0.055
     - +0.245 / +0.064

The partition alone now exceeds the tree allowance too::

    core slow core_clk: mean latency 2.070 ns from the core's clock pin, over the tree allowance of 2.0 ns
    chip slow core_clk: mean latency 2.107 ns from the core's clock pin, over the tree allowance of 2.0 ns

The regenerated pad table replaced the Pad timing document.

Rerun on the rerouted partition and chip
----------------------------------------

The partition was routed again with 0.5 pF on every output, and the chip
around its new abstract. The chip's constraints now count the output delay
of ``spi_miso`` in the ``rst_n`` bound (29 ns in ``func``, 24 ns in
``shift``) and in the ``spi_cs_n`` bound of scan shift (36 ns), so that
fault is gone. The three targets ran at commit b13776b.

.. list-table::
   :header-rows: 1

   * - Figure
     - Filled partition, old chip
     - Rerouted partition and chip
   * - ``func`` slow, setup WNS / failing
     - -26.486 / 308
     - -26.531 / 257
   * - ``func`` fast, hold WNS / failing
     - -27.907 / 166
     - -27.980 / 66
   * - ``shift`` slow, setup WNS / failing
     - -3.787 / 2
     - -0.767 / 4
   * - ``spi_miso`` in scan shift, margin at slow
     - -1.040
     - -0.767
   * - Least functional pad margin
     - 3.16 (``adc_i``)
     - 3.31 (``adc_q[0]``)
   * - ``core_clk`` mean latency from the partition's pin, partition / chip
     - 2.070 / 2.107
     - 1.885 / 1.921
   * - Scratch SDC with crossing bounds, ``func`` slow setup / hold WNS
     - -8.787 / +0.245
     - +1.234 / +0.235

On the scratch SDC nothing fails in functional mode any more, and the fast
corner gave +4.105 ns of setup and +0.073 ns of hold. The layout metrics pass.

Two misses remain in scan shift at the slow corner. ``spi_miso`` is 0.767 ns
late for the strobe, for the reasons found in the first run. ``rst_n`` now
also reaches three ``cmd_data`` flip-flops through the reset bypass and the
command port's synchronous reset after its 9.0 ns bound::

    u_core/u_frame.u_port.cmd_data[2]$_SDFFE_PP0P_/D (sg13g2_sdfrbpq_2)    8.465    8.625   -0.160 (VIOLATED)

The path spends 1.93 ns before it enters the core, 0.67 ns in the board
driver and 1.26 ns in the ``rst_n`` pad::

     2    0.669    0.851    0.671    0.671 v rst_n (in)
     3    0.057    0.262    1.259    1.930 v u_pad_rst_n.u_cell/p2c (sg13g2_IOPadIn)

Every port net of the chip's SPEF carries 0.436 pF of bond pad and wire (net
``core_clk`` here, ``irq`` the same), which the constraints' ``sg13g2_buf_4``
drives with a slow edge. The pad then falls in about 1.3 ns at the slow
corner, where the core budgets of the Timing constraints assume 0.79 ns.

Flat constraints and the latest layouts
---------------------------------------

The project added flat constraints of the chip
(``constraints/tcr_chip_flat.MODE.sdc``), the chip's SDC with the
partition's crossing bounds, and the flat sessions read them since commit
67fc88a. The partition was routed again with its SRAMs' early clock hung
only on nets with room for one more load, and the chip around that
abstract. The three targets ran at commit 1f2b285.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rerouted partition and chip, chip SDC
     - Latest layouts, flat constraints
   * - ``func`` slow, setup / hold WNS
     - -26.531 / -26.940
     - +1.052 / +0.236
   * - ``func`` fast, setup / hold WNS
     - -26.573 / -27.980
     - +4.106 / +0.070
   * - ``shift`` slow, setup WNS / failing
     - -0.767 / 4
     - -0.764 / 1
   * - Least functional pad margin
     - 3.31 (``adc_q[0]``)
     - 3.31 (``adc_q[0]``)
   * - ``core_clk`` mean latency from the partition's pin, partition / chip
     - 1.885 / 1.921
     - 1.891 / 1.927

Functional mode now passes at both corners. The ``rst_n`` bound into the
``cmd_data`` flip-flops passes in scan shift again on this layout. The one
failure left is ``spi_miso`` in scan shift at the slow corner, for the same
cause as before::

   0.669    0.671   20.671 v core_clk (in)
   0.115    1.331   22.002 v u_pad_core_clk.u_cell/p2c (sg13g2_IOPadIn)
   0.115    0.743   25.230 ^ u_core/output35710/X (sg13g2_buf_1)
  10.686    4.754   30.502 ^ u_pad_spi_miso.u_cell/pad (sg13g2_IOPadTriOut16mA)
                    -0.764   slack (VIOLATED)

The regenerated pad table replaced the Pad timing document, and the layout
metrics pass.

Budgets from the flat arrival
-----------------------------

The partition's budgets were derived again from the arrival of each pad edge
at the partition's pins in the flat run of commit 747b54d, board driver
included, and each partition output now leaves through one
``sg13g2_buf_8``; the layout flow also holds ``spi_miso`` to its scan shift
budget (design review, row L5). On the rebuilt layouts, in run 9 of the
Bardolino-TCR runs (commit 07416db):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 1f2b285)
     - Run 9
   * - ``func``, setup / hold WNS at slow / fast
     - +1.052 / +0.070
     - +1.282 / +0.077
   * - ``shift``, setup WNS at slow / failing endpoints
     - -0.764 / 1
     - +0.789 / 0
   * - ``shift``, hold WNS at fast
     - +0.070
     - +0.016
   * - Least functional pad margin
     - 3.31 (``adc_q[0]``)
     - 3.06 (``adc_q[1]``)
   * - ``core_clk`` mean latency from the partition's pin, partition / chip
     - 1.891 / 1.927
     - 1.862 / 1.901

The layout flow's final report shows the MISO flip-flop beside its pin::

   0.409   51.654 ^ u_spi.miso$_DFF_NN0_/Q (sg13g2_sdfrbpq_2)
   0.293   51.947 ^ output34892/X (sg13g2_buf_16)

The pad table passes every figure, and the layout metrics pass. The hold
slack of scan shift at the fast corner fell to 0.016 ns, because the layout
flow times the functional mode alone.

Open
----

* Scan shift hold at the fast corner has 0.016 ns of margin flat and
  0.014 ns in the partition's own sign-off.
* The typical corner was not timed.
