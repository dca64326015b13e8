Bardolino-TCR power
===================

Release 2.0 must bring the core partition ``tcr_core`` to at most 25.0 mW at
the typical corner on the testbench's ``workload`` run
(``signoff/tcr_core_lp.limits.toml``), 20% below release 1.1. The saving is
to come from clock gates (``sg13g2_slgcp_1``) that synthesis infers for
registers sharing an enable.

Where the power goes in release 1.1
-----------------------------------

The figures come from sign-off's power check of 1.1 (``signoff run
signoff/tcr_core_eco.toml --only power``) on a rebuild of commit bb6570a from
empty: the instance power table at ``typ_1p20V_25C`` in mode ``func`` on the
run ``test=workload`` (31.068 mW over 173,707 instances, fill included), the
pin activity that the table was computed from, and the final netlist of
``tcr_core_eco``. With that run's folder given to ``--out`` as
``build/signoff/tcr_core_eco.power``, you get the tables below with::

    python3 scripts/power_groups.py build/signoff/tcr_core_eco.power/power/instances.tsv \
        build/signoff/tcr_core_eco.power/activity/activity.tcl \
        build/tcr_core_eco/final.v --total-mw 31.068

The script reads the kit's typical library from ``$PDK_ROOT`` and takes
about 15 to 20 s on one core. Add ``--groups`` to list every enable group.
It stops with an error on a line that it cannot read, on a missing file, on
an instance found in only one of the table and the netlist, and on totals
that differ by more than 0.1%. A copy of the table with one line cut short
was rejected, with exit status 1::

    power_groups: error: bad_table.tsv:5000: can't read 'FILLER_130_2980'

Power by class
~~~~~~~~~~~~~~

A flip-flop is taken as clocked nearly every cycle when its clock pin
toggles in at least half the cycles of the port that its clock comes from.
Clock-tree cells are the buffers, inverters and clock multiplexers met on
the way back from every clock pin to its port, and the buffers on clock nets
that drive only SRAM clocks or nothing.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share
   * - Flip-flops clocked nearly every cycle
     - 2,878
     - 12.295
     - 39.6%
   * - Flip-flops behind gates that are mostly off
     - 8,364
     - 5.982
     - 19.3%
   * - Clock-tree buffers, inverters and multiplexers
     - 2,168
     - 9.546
     - 30.7%
   * - Instantiated clock gates
     - 146
     - 0.403
     - 1.3%
   * - Logic
     - 41,487
     - 2.704
     - 8.7%
   * - SRAMs (estimate from the kit's SRAM power model)
     - 9
     - 0.096
     - 0.3%
   * - Other (lockup latches, ties, port buffers)
     - 1,188
     - 0.043
     - 0.1%
   * - Fill, tap and antenna cells
     - 117,467
     - 0.000
     - 0.0%
   * - Total
     - 173,707
     - 31.068
     -

This confirms the 2.0 plan's split between flip-flops (18.28 mW), clock
tree, gates, logic and SRAMs, but not its split of the flip-flops. Of the
2,878 flip-flops clocked nearly every cycle, 2,419 sit on ``core_clk``
without a gate and draw 4.59 uW each. Another 265 sit behind the three kinds
of gate that are mostly on (``u_acq.u_array.u_line_gate`` at 78%, the
control gates of channels 1 to 3 at 80 to 88%, ``u_track.u_loop.u_status_gate``
at 100%), and 194 are on ``adc_clk`` and the SPI clocks at 0.4 to 0.5 uW.
The plan's 3,336 such flip-flops with 14.6 mW could not be reproduced. The
flip-flops behind gates that are mostly off draw 0.72 uW on average rather
than 0.5 uW, because the 2,048 correlator registers of ``u_acq.u_array`` are
clocked in 39% of the cycles and take 4.7 mW. Inferred gates leave those
4.7 mW as they are.

The estimate below uses these figures, all taken from the table:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Taken from
   * - Flip-flop with its clock stopped
     - 0.078 uW
     - mean of the 5,695 flip-flops behind gates with enable duty under 5%
   * - Flip-flop on ``core_clk`` without a gate
     - 4.592 uW
     - mean of 2,419
   * - Clock gate
     - 1.755 uW + 4.857 uW x duty
     - line fitted to the 146 gates (mean 2.762 uW)
   * - Leaf clock buffers, per flip-flop
     - 1.388 uW, 0.006 uW behind an idle gate
     - leaf buffers without a gate and behind idle gates

Enable registers
~~~~~~~~~~~~~~~~

For every flip-flop clocked nearly every cycle, the script evaluates the
logic in front of its D pin (up to 16 inputs, through buffers and inverters,
or 20 for a one-hot choice among several sources) and looks for the
smallest set of conditions under which D equals the flip-flop's own Q. The
enable is the complement of that set. Where one net of the cone carries
exactly that value, the net and its polarity name the group, and the duty
is the activity file's duty of that net. Otherwise the duty is estimated
from the conditions' duties taken as independent, which is the case for 371
groups with 498 registers and 2.160 mW.

The search finds 2,139 enable registers in 641 groups. Synthesis built
2,028 of the flip-flops clocked nearly every cycle with an enable, and the
search finds 2,027 of them. The one it misses is a bit of
``u_track.u_loop.step``. The 1,896 registers on ``core_clk`` among them take
8.64 mW, as in the plan, and their counts per unit agree with the plan's.
The other 112 hold their value through logic that synthesis does not build
as an enable (see below).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Groups
     - Width (min, median, max)
     - Duty (median, max)
     - Now (mW)
     - Inferred gates
     - Saving (mW)
   * - ``u_regs``
     - 321
     - 68
     - 1, 1, 28
     - 0.000, 1.000
     - 1.494
     - 52
     - 1.283
   * - ``u_regs.g_channel``
     - 304
     - 33
     - 1, 9, 16
     - 0.000, 0.049
     - 1.489
     - 33
     - 1.406
   * - ``u_acq.u_ctrl``
     - 233
     - 31
     - 1, 1, 69
     - 0.000, 0.775
     - 1.062
     - 30
     - 0.987
   * - ``u_acq.u_accum``
     - 202
     - 58
     - 1, 1, 68
     - 0.003, 0.976
     - 0.885
     - 57
     - 0.755
   * - ``u_frame.u_search``
     - 169
     - 113
     - 1, 1, 13
     - 0.000, 0.619
     - 0.815
     - 107
     - 0.527
   * - ``u_track.u_loop``
     - 158
     - 57
     - 1, 1, 28
     - 0.000, 1.000
     - 0.700
     - 31
     - 0.509
   * - ``u_acq.u_feed``
     - 136
     - 48
     - 1, 1, 40
     - 0.222, 0.988
     - 0.610
     - 30
     - 0.331
   * - ``u_frame.u_rings``
     - 115
     - 21
     - 1, 6, 7
     - 0.000, 0.500
     - 0.553
     - 21
     - 0.497
   * - ``u_acq.u_snapshot``
     - 98
     - 24
     - 1, 1, 16
     - 0.002, 1.000
     - 0.430
     - 23
     - 0.375
   * - ``u_input.u_dc``
     - 78
     - 66
     - 1, 1, 11
     - 0.001, 0.600
     - 0.339
     - 65
     - 0.191
   * - ``u_track.channel``
     - 87
     - 40
     - 1, 1, 23
     - 0.033, 0.977
     - 0.319
     - 27
     - 0.206
   * - ``u_input.u_fifo``
     - 124
     - 14
     - 1, 12, 13
     - 0.125, 1.000
     - 0.132
     - 10
     - 0.074
   * - ``u_frame.u_port``
     - 28
     - 21
     - 1, 1, 4
     - 0.001, 0.998
     - 0.128
     - 16
     - 0.055
   * - ``u_acq.u_array``
     - 32
     - 32
     - 1, 1, 1
     - 0.226, 0.243
     - 0.097
     - 0
     - 0.000
   * - ``u_input.u_decimate``
     - 19
     - 5
     - 1, 5, 6
     - 0.107, 0.107
     - 0.077
     - 5
     - 0.058
   * - ``u_track.u_code_port``
     - 4
     - 4
     - 1, 1, 1
     - 0.120, 0.926
     - 0.019
     - 3
     - 0.006
   * - ``u_spi``
     - 31
     - 6
     - 1, 2.5, 16
     - 0.056, 0.435
     - 0.011
     - 1
     - 0.002
   * - Total
     - 2,139
     - 641
     -
     -
     - 9.160
     - 511
     - 7.262

Most enables are low almost all the time. The median duty is under 0.01 in
every unit but the feed, the FIFO's write side, the decimator and the
correlators' segment flags. The widths of the groups are:

.. list-table::
   :header-rows: 1

   * - Width
     - Groups
     - Registers
     - Now (mW)
     - Saving (mW)
   * - 1
     - 448
     - 448
     - 1.990
     - 0.825
   * - 2
     - 26
     - 52
     - 0.212
     - 0.144
   * - 3 to 4
     - 41
     - 133
     - 0.596
     - 0.477
   * - 5 to 8
     - 62
     - 378
     - 1.616
     - 1.430
   * - 9 to 16
     - 51
     - 674
     - 2.754
     - 2.457
   * - 17 to 32
     - 8
     - 187
     - 0.814
     - 0.783
   * - More than 32
     - 5
     - 267
     - 1.179
     - 1.145

Of the 448 groups of one register, 415 are single bits of a wider register.
In these (counters, accumulators, the upper half of
``u_regs.chan_start_carrier``) the netlist merges the enable into the
arithmetic or into a one-hot choice, so each bit shows its own condition.
Synthesis infers gates from the RTL's enable, so it will build fewer and
wider groups than this table shows.

Expected saving
~~~~~~~~~~~~~~~

A group saves, for each register, its power now less 0.078 uW, times the
share of time that its enable is low. The gate's own power (1.755 uW +
4.857 uW x duty) is then taken off. Only groups that come out ahead and
that synthesis already builds with an enable are counted.

.. list-table::
   :header-rows: 1

   * - Case
     - Power (mW)
     - Against 25.0 mW
   * - Release 1.1
     - 31.068
     - 6.068 over
   * - 511 inferred gates over 1,954 registers (saving 7.262 mW)
     - 23.807
     - 1.193 under
   * - Groups of three or more only (saving 6.292 mW)
     - 24.776
     - 0.224 under
   * - Also the leaf clock buffers behind the new gates (2.652 mW more)
     - 21.155
     - 3.845 under

Inferred gates alone are expected to reach the goal. The leaf clock buffers
are not counted in the estimate, because their share depends on the clock
tree built around the new gates.

Registers that gain little
~~~~~~~~~~~~~~~~~~~~~~~~~~

42 groups with 66 registers (0.314 mW now) have an enable that is high at
least half the time, and gating them saves about nothing:

* The counters of ``u_acq.u_feed`` (``phase`` with 14 bits at an estimated
  0.95, ``half_chip`` with 7 bits at 0.775, and the bits of ``cycle`` and
  ``slot`` at 0.78 to 0.86) step whenever the feed runs, which is 77.5% of
  the workload.
* ``u_input.u_fifo.write_binary`` (6 bits, 1.000) steps with every sample
  on ``adc_clk``.
* ``u_acq.u_snapshot.write_last`` (1.000) is loaded in every cycle outside
  the ADC reset, and ``u_acq.u_accum.remaining[6]`` has a duty of 0.976.
* Single flags in ``u_track.u_loop`` (``pending``, ``locked``, ``step``)
  and ``u_frame.u_port.cmd_valid`` have estimated duties near 1.

Registers that need an RTL change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These 108 registers hold their value in the netlist, but synthesis built
them without an enable, so no gate will be inferred for them. Written as a
plain hold or load (``if (set | clear) flag <= set;``), they could save
another 0.184 mW at most. Most are single flags, for which a gate costs
nearly as much as it saves.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flip-flops
     - Now (mW)
     - Written as
   * - ``u_acq.u_array`` ``corr[*].u_corr.segment_a``
     - 32
     - 0.097
     - ``restart | (segment_a & ~segment_b)``
   * - ``u_frame.u_search.inject_queue``
     - 17
     - 0.083
     - a clean choice, but its next value also sets ``inject_busy``
   * - ``u_regs.overflow``, ``u_regs.irq_status``
     - 11
     - 0.053
     - ``(value & ~clear) | set``
   * - ``u_regs.chan_enable``
     - 8
     - 0.038
     - ``enable_written | starting``
   * - ``u_track.u_loop`` ``fresh``, ``pending``, ``locked``
     - 24
     - 0.117
     - set and clear masks, and ``locked`` bit by bit through an and
   * - ``u_track.channel[*]`` ``waiting``, ``tracking``, ``epoch_pending``, ``next_valid``
     - 12
     - 0.050
     - set and clear in logic
   * - ``u_track.u_code_port.write_pending``
     - 1
     - 0.005
     - ``code_wr_valid | (write_pending & ~do_write)``
   * - ``u_frame.u_port.record_user``
     - 3
     - 0.014
     - ``if (fetch_start)``, yet built without an enable, for a reason not found

The other four registers with a hold but no enable in synthesis
(``u_frame.u_port.cmd_phase[1]`` and three bits of ``u_spi.bit_index``) are
free-running counters that hold only through their own carry, and they are
no candidates.


Smallest gated group
~~~~~~~~~~~~~~~~~~~~

By power alone a gate over one register pays for itself. From the table
above, a register on ``core_clk`` without a gate draws 4.59 uW and its share
of the leaf buffers 1.39 uW, against 1.76 uW plus 4.86 uW times the enable's
duty for the gate. The smallest group is therefore set by the clock tree.

Every gated net gets a tree of its own, or one buffer where the tree
builder leaves it bare (Bardolino-TCR design review, row G1), so a gate
puts two clock cells in series in front of its registers, and the tree
builder must balance that branch against the ungated ones. A gate over one
register gives the tree's leaves the same number of clock pins as before,
since the gate's own clock pin takes the register's place, and adds the
two cells and their insertion delay. A gate over two registers takes one
clock pin off the leaves, and each larger group takes more. The smallest
group is therefore two registers (``LP_GATE_MIN_BITS`` in ``flow/lp.mk``).
At the other end, synthesis gives a gate at most eight registers, the
fanout limit of the kit's cells, so that no gate drives more than a leaf
buffer would.

Register bank
~~~~~~~~~~~~~

The estimate above counts the register bank's 625 enable registers among
those that synthesis gates. It gated none of them. Their write enables are
decoded from the synchronized request and from the SPI holding registers
(``req_addr``, ``req_write``), which ``spi_sclk`` clocks, and synthesis
takes no enable as a clock gate that reads another clock's registers. On a
small test case of the same structure, the enable was gated once the
address came from a ``core_clk`` copy.

The patch ``lp/01_register_writes.patch`` therefore decodes each write one
core cycle after its request, from copies of ``req_addr`` and ``req_data``
that are loaded when the synchronized request is seen (Bardolino-TCR
specification, section Release 2.0, and design review, row G5). The copies
add 24 flip-flops behind a gate of their own.

Synthesis
~~~~~~~~~

Synthesis reports each build's gates in its SEQ-011 note (log excerpts in
``tools/README.rst``). The figures are for the whole partition.

.. list-table::
   :header-rows: 1

   * - Build
     - Gates
     - Registers behind them
     - Not gated
   * - Functional constraints as they stand
     - 1
     - 5
     - 151 enables late or untimed, because every register's clear comes
       from ``rst_n`` through the ``test_mode`` bypass and a delay limit
   * - With ``rst_n`` and ``test_mode`` timed as inputs (synthesis alone),
       groups of four or more, 1.1's RTL (run L1)
     - 244
     - 1,253
     - 161 bits in small groups, 611 late or untimed (the register bank
       among them)
   * - The same with the register bank patch, groups of two or more
       (run L2)
     - 353
     - 1,795
     - 105 bits in small groups, 151 late or untimed (the ADC FIFO's 104
       words among them)

Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

Each figure is sign-off's power check on the routed partition, at
``typ_1p20V_25C`` on the ``workload`` run, as for 1.1 (Bardolino-TCR runs,
section Release 2.0 runs). The check simulates the final netlist with its
extracted parasitics, so no figure of a placed layout was made; each idea
was judged on a routed layout instead, which the flow reaches in about
seven minutes on 8 threads, before any whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Layout
     - Power (mW)
     - Against 25.0 mW
   * - Release 1.1 (rebuild of commit bb6570a)
     - 31.068
     - 6.068 over
   * - Run L1: inferred gates, groups of four or more, register bank
       ungated
     - 25.357
     - 0.357 over
   * - Run L2: the register bank patch, groups of two or more
     - 22.200
     - 2.800 under
   * - Run L3: as L2, with the reset tree's buffers held (release 2.0)
     - 22.682
     - 2.318 under

Run L3 draws 0.48 mW more than L2. The two layouts differ in the reset
tree and, through it, in placement and repair throughout, and the cause of
the difference was not separated.

The same script on run L3's table (``build/signoff/tcr_core_lp`` of that
run, total 22.682 mW) gives 2.0's classes beside 1.1's:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1 cells
     - 1.1 mW
     - 2.0 cells
     - 2.0 mW
   * - Flip-flops clocked nearly every cycle
     - 2,878
     - 12.295
     - 1,203
     - 4.601
   * - Flip-flops behind gates that are mostly off
     - 8,364
     - 5.982
     - 10,063
     - 6.137
   * - Clock-tree buffers, inverters and multiplexers
     - 2,168
     - 9.546
     - 2,479
     - 8.053
   * - Clock gates
     - 146
     - 0.403
     - 499
     - 1.045
   * - Logic
     - 41,487
     - 2.704
     - 37,614
     - 2.715
   * - SRAMs (estimate from the kit's SRAM power model)
     - 9
     - 0.096
     - 9
     - 0.096
   * - Other (lockup latches, ties, port buffers)
     - 1,188
     - 0.043
     - 1,188
     - 0.036

Of the 1,203 flip-flops still clocked in every cycle, 736 are on
``core_clk`` without a gate (3.36 mW), 273 sit behind gates that are open
most of the time (1.14 mW), and 194 are on ``adc_clk`` and the SPI clocks.
460 of them hold their value through an enable, 1.42 mW in all, and the
script finds 0.6 mW more that gates could save among them, most in single
registers and the ADC FIFO's words. That is left for a later release.
