Bardolino-TCR timer correlation
===============================

On release 2.0's layout the flow's last report (``make lp-timing``) read the
scan shift path to ``spi_miso`` at -0.196 ns, where sign-off read +0.077 ns.
Release 1.1 had shown +0.164 against +0.289 ns on the same path. Release 3.0
closes at 7.142 ns on the flow's own timer, so the gap was traced on the
build of run 11, which is 2.0's released layout, and on sign-off's own run of
that build.

Runs
----

Each run below changes one input of the one before it. C0 to C3 are the
flow's last report (``flow/tcr_core/mode_timing.tcl`` under the router's
command of ``tools/tools.mk``, 3 threads) with 2.0's constraints and
``BUILD`` set to a folder that links run 11's ``final.odb`` and the SPEF
named in the table. ``LAYOUT_SETTINGS`` is 2.0's settings file, with ``set
signoff_timing 1`` added for C1 to C3. C4 is one session of a single mode
and corner, with the same inputs as C3, in sign-off's timer (OpenROAD) and in
the router. It reads Liberty, layout and SPEF first and then the SDC, as
sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Session
     - Inputs that differ
   * - C0
     - the last report as 2.0 runs it
     - the views' SPEF, the kit's Liberty, ``signoff_timing`` 0
   * - C1
     - C0 with each scene's constraints read in a mode of its own
     - ``signoff_timing`` 1, and ``PLATFORM_DIR`` a copy of the platform
       without its Liberty folder, so that the kit's views stay
   * - C2
     - C1 with the Liberty that sign-off reads, the fix as shipped
     - ``signoff_timing`` 1
   * - C3
     - C2 with sign-off's parasitics
     - sign-off's SPEF of each corner in place of the views'
   * - C4
     - one corner of ``shift``, in sign-off's timer and in the router
     - C3's inputs

C0 rebuilt 2.0's four path reports bit for bit. With ``signoff_timing`` at 0
the new code gives the same ``mode_timing.txt`` as the old.

The path term by term
---------------------

``spi_miso`` is launched by ``u_spi.miso`` on the falling edge of
``core_clk``, which reaches it through ``u_spi_clock_mux`` in scan shift. The
output delay of 18.9 ns counts from a register that the SDC's
``at_mean_arrival`` picks as nearest the mean clock arrival. Both sides use
the same SDC, so the source latency (0), the uncertainty (0.26 ns) and the
derates (0.95 and 1.05) are equal. The terms at the slow corner, from the
released report of C0 and from sign-off's report:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Term (ns)
     - Flow, C0
     - Sign-off
     - Flow less sign-off
   * - Launch clock at ``u_spi.miso/CLK``, after the falling edge
     - 1.985
     - 1.950
     - +0.035
   * - Clock to Q, two inverters, pad buffer, wire
     - 0.966
     - 0.930
     - +0.036
   * - Clock at the reference pin
     - 1.864, early (``u_regs.acq_shift[0]``)
     - 2.117, late (``u_acq.u_array.corr[22].u_corr.sum_qa[11]``)
     - -0.253
   * - Clock reconvergence pessimism
     - +0.051
     - 0
     - +0.051
   * - Slack
     - -0.196
     - +0.077
     - -0.273

The capture side holds 0.202 ns of the gap. The rest is delay. Run by run:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Slack, ``shift`` slow
     - Change
     - ``shift`` fast
   * - C0, the released report
     - -0.196
     -
     - +0.366
   * - C1, reference pins picked per corner
     - -0.151
     - +0.045
     - +0.399
   * - C2, sign-off's Liberty
     - -0.083
     - +0.068
     - +0.444
   * - C3, sign-off's SPEF
     - -0.037
     - +0.045
     - +0.416
   * - C4, sign-off's timer on C3's inputs
     - +0.077
     - +0.115
     - +0.463

C4 in the router gave C3's figures (-0.037 and +0.416), and C4 in sign-off's
timer gave sign-off's own (+0.0775 and +0.4627).

Cause
-----

**Reference pins from the wrong scene.** The session read both modes' SDCs
before it defined any scene, so ``at_mean_arrival`` ranked the registers in
the timer's default scene. That scene had no parasitics and the delays of the
last Liberty read, the fast corner's, and its mean was 0.555 ns. The pin that
it chose stands 0.050 ns below the mean at ``shift_slow`` (1.985 against
2.035 ns) and 0.021 ns below at ``shift_fast``. Sign-off reads the SDC with
one corner loaded, and its pin stands at that corner's mean. The functional
budgets of ``adc_clk`` and ``spi_sclk`` were picked the same way.

**Another Liberty.** The flow reads the kit's standard-cell views (revision
0.1.4). Sign-off reads the platform's copies (revision 0.1.3), and the
platform's ``RM_IHPSG13_1P_64x64_c2_bm_bist``. Ten cells have other delay or
check tables (``sg13g2_a21oi_1`` and ``_2``, ``a22oi_1``, ``o21ai_1``,
``nand4_1``, ``nor4_2`` and the flip-flops ``dfrbpq`` and ``sdfrbp``), and 392
of the 412 pin capacitance ranges are wider in the kit's views. This costs
0.068 ns on ``spi_miso`` and 0.29 ns on the functional worst path at the slow
corner.

**Other parasitics.** The views' SPEF comes from the router's own extraction
and sign-off extracts its own. At the slow corner the views hold 523.7 pF of
net capacitance against sign-off's 469.9 pF (10% more), so the flow's delays
are longer. This costs 0.045 ns here and 0.175 ns on the functional worst
path.

**Sign-off's reading of the reference pin.** The last 0.115 ns lies in
sign-off's timer, not in the flow. With identical inputs (C4), sign-off's
timer times the output against the reference pin's late arrival for setup
and its early arrival for hold, with no credit for the common clock trunk.
The router takes the early arrival for setup and the late one for hold, and
credits the trunk. Both pick a pin at the mean, whose early and late
arrivals are 1.915 and 2.117 ns::

    sign-off's timer, setup
       0.0021   42.1169 ^ u_acq.u_array.corr[22].u_corr.sum_qa[11]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.0000   41.8569   clock reconvergence pessimism
                 0.0775   slack (MET)

    the router, setup
       0.0023   41.9148 ^ u_acq.u_array.corr[23].u_corr.sum_qa[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
       0.0863   41.7412   clock reconvergence pessimism
                -0.0371   slack (VIOLATED)

Sign-off's reading is the more optimistic on both checks. It gives 0.115 ns
more setup slack at slow and 0.047 ns at fast, and 0.111 ns more hold slack
on the same output (22.731 against 22.620 ns). The flow keeps its own
reading, so its slack on an output or input that counts from a reference pin
stays below sign-off's by about this much.

Fix
---

The layout setting ``signoff_timing`` in ``flow/tcr_core/setup.tcl`` is 0,
which 1.0, 1.1 and 2.0 keep, so their sessions and reports are unchanged.
Release 3.0's settings (``flow/tcr_core/speed.tcl``) must set it::

    set signoff_timing 1

With the setting, ``read_mode_constraints`` gives every scene a mode of its
own (``func_slow``, ``func_fast``, ``shift_slow``, ``shift_fast``). It defines
the scene with its corner's Liberty and SPEF, estimates the wires where no
SPEF is named, and then reads the mode's SDC while the timer shows that scene
alone, so that each corner gets its own reference pins. The last report also
takes each Liberty view from the platform where the platform has one, as
sign-off does, and lists the files in ``mode_timing.txt``. The repair
sessions keep the kit's Liberty.

Putting each scene in a mode of its own costs memory. The last report's
session peaked at 2.1 GB against 0.9 GB, and a repair session at 4.0 GB
against 3.5 GB.

Repair sessions
---------------

The repair sessions share the fault. The clock tree, global routing, detailed
routing and fill stages read the modes through ``read_flow_constraints`` after
the tree is built. There ``at_mean_arrival`` saw only the corner scenes
``slow`` and ``fast`` of the functional mode, which ``read_views`` defines,
and the new tree had no wire load yet. This was checked on run 11's clock
tree database by opening it as global routing does, estimating the wires
after placement and repairing timing:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reference pin of ``shift``, against its scene's mean
     - Before
     - With the setting
     - Mean
   * - ``shift_slow``
     - 2.055 ns
     - 2.104 ns
     - 2.104 ns
   * - ``shift_fast``
     - 0.972 ns
     - 1.004 ns
     - 1.004 ns
   * - ``spi_miso`` setup slack, slow and fast
     - -0.555, +0.077
     - -0.511, +0.125
     -

Before the fix, repair aimed at 0.044 ns (slow) and 0.048 ns (fast) less slack
on ``spi_miso`` than the layout had. Repair ran in both modes with the
setting, and the session took 70 s against 50 s. The corner scenes of
``read_views`` stay in the first mode, as they did before, so with the setting
the scene ``fast`` times the functional budgets picked at the slow corner.
Those are the ADC and SPI ports, which have at least 1.8 ns of slack in
either check at either corner (C2).

Every mode and corner
---------------------

Worst path of each mode and corner, in ns, against sign-off's
``setup_slack_MODE_CORNER`` and ``hold_slack_MODE_CORNER`` figures. The
difference from sign-off is in brackets.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 22 20

   * - Mode, corner, check
     - Sign-off
     - Before (C0)
     - After (C2)
     - C3
   * - ``func`` slow setup
     - 1.588
     - 1.123 (-0.465)
     - 1.413 (-0.176)
     - 1.588 (-0.001)
   * - ``func`` slow hold
     - 0.216
     - 0.208 (-0.008)
     - 0.232 (+0.016)
     - 0.217 (+0.001)
   * - ``func`` fast setup
     - 3.873
     - 3.838 (-0.036)
     - 3.864 (-0.009)
     - 3.873 (0.000)
   * - ``func`` fast hold
     - 0.078
     - 0.059 (-0.019)
     - 0.068 (-0.010)
     - 0.078 (0.000)
   * - ``shift`` slow setup
     - 0.077
     - -0.196 (-0.274)
     - -0.083 (-0.160)
     - -0.037 (-0.115)
   * - ``shift`` slow hold
     - 0.216
     - 0.208 (-0.008)
     - 0.232 (+0.016)
     - 0.216 (+0.001)
   * - ``shift`` fast setup
     - 0.463
     - 0.366 (-0.097)
     - 0.444 (-0.019)
     - 0.416 (-0.047)
   * - ``shift`` fast hold
     - 0.078
     - 0.059 (-0.019)
     - 0.069 (-0.010)
     - 0.078 (0.000)

After the fix, the flow's last report and sign-off agree on the worst path
of each mode and corner of 2.0's layout to within 0.18 ns below and 0.02 ns
above sign-off. The worst path of every clock group (26 with the same
endpoint on both sides) falls in the same bound, from -0.176 ns
(``product[30]``, ``func`` slow setup) to +0.017 ns (``cmd_end``). What
remains is the views' parasitics and sign-off's reading of reference pins.
With sign-off's SPEF (C3), every path between registers, latches and SRAMs
agrees within 0.004 ns. Port paths against a reference pin stay below, by up
to 0.115 ns (``spi_miso``), and the outputs timed against ``cmd_clk`` differ
by up to 0.014 ns either way. The only worst paths that read above sign-off
after the fix are those of hold at the slow corner (+0.016 ns), which the
fast corner binds.

The traps of ``signoff help closing`` were looked for. ``cmd_clk`` is a
divided clock generated on a port. Its rows were the same in C0 and C1, so
mixing the corners of one mode did not move its latency here. Its paths differ
from sign-off's by up to 0.014 ns on identical inputs, which was not traced.

Release 1.1
-----------

The 1.1 ECO session read its SDCs before its scenes in the same way. The
last report's session on 1.1's layout gave +0.164 ns at ``spi_miso`` in
scan shift at slow (as the ECO record), +0.138 ns with the setting and
+0.150 ns with sign-off's SPEF as well, against sign-off's +0.2895 ns. At
fast the last of these read +0.547 against +0.591 ns. With sign-off's SPEF
every other worst path of both modes agreed with sign-off within 0.001 ns.
The 1.1 gap is therefore mostly sign-off's reading of the reference pin, as
above.

Not checked
-----------

* 1.0 and 1.1 were not rebuilt against ``runs/digests.tsv``. Their sessions
  do not reach the new code, and 2.0's last report was rebuilt bit for bit
  with the setting at 0.
* No layout was built with the setting. The repair sessions were checked by
  one repair on run 11's clock tree database, and 3.0's own constraints have
  not yet been read in the session.
* The views' parasitics term stays. The flow can't make sign-off's SPEF, so
  the last report reads 0.175 ns low on the functional worst path at slow
  and up to 0.016 ns high on hold at slow.
* The repair sessions still time with the kit's Liberty, so on the
  functional worst path at slow they aim 0.29 ns below sign-off. Pointing
  ``liberty(slow)`` and ``liberty(fast)`` at the platform's views in 3.0's
  settings would remove that, for every layout session and the partition's
  timing views, and was not tried.
* The typical corner is not timed by the flow and was not compared.
* The recovery check of ``rst_n`` on ``u_core_reset.stage2`` falls in the
  ``asynchronous`` group in the flow and in ``path delay`` at sign-off. Its
  slack is the same (6.342 ns at fast).
* On 1.1's layout the session stopped with an error after its slack lines,
  in the summary of inferred clock gates, which 1.0's layouts do not have.
