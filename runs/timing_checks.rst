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

Open
----

* No run has been made on the final layouts of both levels, so
  ``doc/pad_timing.rst`` does not exist yet and ``make flat-timing`` fails.
* The typical corner was not timed.
