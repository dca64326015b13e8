Bardolino-TCR design review
===========================

The plan was reviewed before design work began, by working concrete cases
through it. Each row below is a fault that a case showed, with its fix and
the test or run that covers it. Rows R1 to R13 come from that review, and
R14 to R17 from a later reading of the corrected plan. Rows P1 to P3 were
found while the specification was written, and rows L1 to L7 in the first
pass of both levels through layout and sign-off. Rows E1 to E5 come from
the review of the first ECO and have a part of their own below. Test runs
are those of the testbench plan (Bardolino-TCR testbench); "sign-off" names
a check of the sign-off command, and "script" one of the project's own
scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SPI reset was released through a synchronizer on ``spi_sclk``,
       which only runs in a frame, so the first two bits of the first frame
       after reset were lost.
     - high
     - The frame logic is reset asynchronously while ``spi_cs_n`` is high
       or ``rst_n`` is low and released by ``spi_cs_n`` falling, timed as
       recovery. The least lead is 20 ns.
     - run ``regs`` (first frame after reset at the least lead, and every
       later frame); sign-off recovery
   * - R2
     - A full-scale user overflows 16-bit tracking sums, and acquisition
       sums wrap after a few dwells.
     - high
     - Tracking sums are 20 bits and dumped as 16 bits after a shift with
       saturation. Acquisition sums saturate, and ``DWELLS`` is limited to
       10, the most that can never saturate at full scale.
     - runs ``fullscale_track`` and ``acq_limits`` (case ``fullscale``)
   * - R3
     - A strobe launched at any core edge misses the command processor's
       window at two of the four ``cmd_clk`` phases.
     - high
     - Decisions are written only at ``cmd_clk`` falling edges, and the
       strobe reaches its pad register four cycles later, as a ``cmd_clk``
       output.
     - assertion in every run; run ``cltu`` with users at all four phases;
       sign-off port budgets
   * - R4
     - No output pad is rated for the 10 pF board load.
     - high
     - The command port uses ``sg13g2_IOPadOut30mA``, and every output
       pad's outside pin is held to its tables under the pad-pin exception.
     - sign-off electrical and slack at the chip; the pad timing table.
       The ``spi_miso`` pad's own case is row L4
   * - R5
     - The testbench budget did not hold a CLTU, so the framer, rings and
       command port were untested at sign-off.
     - high
     - Every run has a budget in core cycles, and one run carries a
       shortest CLTU from the ADC pads. The framer is also fed through the
       injection registers.
     - runs ``cltu`` and ``frame``; simulator rates in the run records
   * - R6
     - The next peak was taken beside the peak, so a real user's ratio
       looked like a cross-correlation.
     - high
     - The next peak leaves out phases within two half chips of the peak,
       circularly.
     - run ``acq`` (cases ``quarter`` and ``crosscorr``)
   * - R7
     - The last pass computed phases past 2,045, which aliased phases 0 to
       17.
     - medium
     - Correlators whose phase is 2,046 or more are masked in the last
       pass.
     - run ``acq`` (cases ``phase0``, ``phase17``, ``phase2045``)
   * - R8
     - Some correlator counts miss the acquisition budget.
     - medium
     - N is taken only where ceil(2046 / N) x N is at most 2,070.
     - sizing record of the first synthesis; sign-off goal
       ``acq_correlator_cycles``
   * - R9
     - The wipe-off phase ran from the pass start and stepped where the
       read wraps.
     - medium
     - The phase follows the sample number and restarts at sample 0.
     - run ``acq`` (case ``midbin``)
   * - R10
     - Resets and clears stayed active in scan shift.
     - medium
     - In ``shift`` every asynchronous reset comes from ``rst_n`` alone,
       the synchronizers are bypassed, ``ADC_RESET`` and the ``spi_cs_n``
       clear are gated off, and clock gates are forced open.
     - script: scan shift simulation through every chain with
       ``ADC_RESET`` shifted in as 1 and ``spi_cs_n`` high (``make
       scan-shift``, passes on the routed netlist); run ``test_mode``
   * - R11
     - The kit has no SRAM view at -40 C.
     - medium
     - The -55 C view stands in at the fast corner, and every SRAM hold
       figure says so.
     - sign-off timing at the fast corner
   * - R12
     - An asynchronous reset cut ``cmd_clk`` to a runt.
     - low
     - The divider and the command port take the core reset
       synchronously, and a transfer cut by reset is void.
     - run ``resets`` (reset at each ``cmd_clk`` phase)
   * - R13
     - Clock gates could stop the shadow registers before the last
       results shifted out.
     - low
     - The shadow registers keep their clock until the drain ends.
     - run ``acq`` (case ``phase2045``, whose peak lies in the last pass)
   * - R14
     - A symbol change inside a snapshot cancels the peak at the right
       Doppler, and a neighbouring bin passes instead, so the Costas loop
       can lock half a symbol rate off.
     - high
     - Each phase's correlation is split at the user's code restart into
       two coherent segments, which are added non-coherently, so a symbol
       change cannot cancel it. This doubles the correlator registers, and
       the correlator count was set after that.
     - run ``acq_limits`` (case ``symflip``)
   * - R15
     - ``rst_n`` released during an SPI frame let the frame logic start
       mid-frame and write a wrong register.
     - high
     - A frame-arming flag, cleared by ``rst_n`` low and set by
       ``spi_cs_n`` high, holds the frame logic in reset until a new frame.
     - run ``regs`` (``rst_n`` released in the middle of a long frame)
   * - R16
     - The decision waited for the next ``cmd_clk`` falling edge, so one
       user's strobe latency varied from 4 to 7 cycles while its test,
       measured after the wait, always read 4.
     - high
     - The FIFO is read in one fixed cycle of every four, so an
       uncontended decision is always ready for a falling edge. The
       latency is measured from the engine's decision.
     - run ``cltu`` (users at all four phases); script: strobe latency
       from the decision (``make latency``, 4 cycles from the decision
       register and 5 from the decision for every user)
   * - R17
     - Rings of plain bytes had no room for CLTU boundaries, so a backlog
       merged or split commands.
     - high
     - Each codeblock is an eight-byte record with a flag byte, and a
       record is released only once its ``LAST`` flag is known.
     - run ``frame`` (two CLTUs held back by ``cmd_ready`` low)
   * - P1
     - A Costas loop updated at 3 kHz pulls in only within about 750 Hz,
       so a hand-off from a 1.5 kHz bin step could fail to lock.
     - medium
     - The bin step resets to 749 Hz, and the carrier loop has a
       frequency-locked assist.
     - run ``acq_limits`` (hand-off that locks)
   * - P2
     - A read frame must return a core register within one SPI bit time
       after its address, across the clock crossing.
     - medium
     - Read frames have eight turnaround bits, and the answer comes back
       through a two-stage synchronizer on ``spi_sclk``.
     - run ``regs``; sign-off crossings
   * - P3
     - A hand-off must give the tracking channel a code phase that stays
       true after the search, which can end many periods after the
       snapshot was taken.
     - medium
     - Snapshots start at index 0 of the sample count, so a code phase is
       a position in every later period, and the channel starts at the next
       sample with that position.
     - run ``acq_limits`` (hand-off that locks)
   * - L1
     - The two falling-edge flip-flops of the SPI logic sit between lockup
       latches in scan chain 1, and each such latch adds half a shift cycle,
       so the chain shifts in 2,813 cycles for its 2,811 flip-flops. A
       tester that shifts by the flip-flop count reads every bit of that
       chain two places off.
     - high
     - The stitch counts the latches between flip-flops of opposite clock
       sense and writes each chain's shift length into the chain list.
     - script: scan shift simulation (``make scan-shift``) against the
       chain list
   * - L2
     - The core's outputs were loaded with 0.1 pF, but the chip's wires from
       the core pins to the pads reach 0.44 pF, so the ``cmd_clk`` pin's
       driver saw 0.31 pF against its 0.3 pF limit.
     - medium
     - Every core output is loaded with 0.5 pF in both modes.
     - sign-off electrical at the chip
   * - L3
     - The partition had no metal fill, so the chip's Metal2 reached only
       30.7% of the die against the kit's 35%, and some 800 um windows over
       the partition stayed under 25%.
     - medium
     - The partition fills Metal2 to Metal5, and the chip's fill counts
       the partition's and keeps clear of it.
     - sign-off DRC with the kit's density rules at the chip
   * - L4
     - The ``spi_miso`` pad (``sg13g2_IOPadTriOut16mA``) sees the 10 pF
       board load and 0.25 pF of its bond pad, 10.44 pF in the flat run with
       its wire, and every tristate and bidirectional pad of the kit has
       delay tables only to 10 pF.
     - high
     - ``spi_miso`` uses ``sg13g2_IOPadOut16mA`` (tables to 15 pF) and is
       driven at all times, low while ``spi_cs_n`` is high or ``rst_n`` is
       low. The partition's ``spi_miso_oe`` and the bounds through the pad
       enable are gone. The chip must be the only device on its MISO line
       (Bardolino-TCR integration notes, section SPI bus).
     - sign-off electrical at the chip; the testbench's MISO check in every
       run; the pad timing table
   * - L5
     - The partition's budgets took the clock pad's edge from its Liberty
       with an ideal driver (0.79 ns for a fall), but in the flat timing the
       clock reaches the partition pin 2.00 ns after the tester's edge
       (0.67 ns in the board driver, 1.33 ns in the pad). ``spi_miso``, launched on the
       falling edge and leaving through a ``buf_1`` and a second buffer in
       series (1.05 ns), missed the tester's strobe in scan shift by
       0.76 ns. The ``rst_n`` bound had the same error and held only
       because the partition's worst path was about 6.5 ns.
     - medium
     - Every budget that starts or ends at a pad edge is derived from the
       arrival at the partition pin in the flat timing, board driver
       included, and each output pad at its flat load of 10.44 pF
       (Bardolino-TCR timing constraints, section Deriving the core
       budgets): 18.9 ns for ``spi_miso`` in scan shift, 7.0 ns for
       ``rst_n``. Every partition output is driven by one
       ``sg13g2_buf_8``.
     - script: flat timing (``make flat-timing``) in both modes at both
       corners; the pad timing table (``make pad-timing``)
   * - L6
     - The chip's DRC ran before the partition's passing run existed, so it
       read inside the partition and marked the kit SRAMs' off-grid Metal1
       pin shapes, which the partition's own run takes as the kit's black
       boxes.
     - medium
     - The chip's entry for ``tcr_core`` names the partition's passing
       report, and ``make signoff`` signs the partition off before the chip,
       on the same GDS file.
     - sign-off DRC at the chip, whose notes name the partition as passed
   * - L7
     - The testbench held ``rst_n`` low from time 0, so in a two-state start
       from random register values the RTL's asynchronous resets saw no
       edge, and the chip's gate-level runs failed in the first SPI frames.
     - medium
     - The testbench drives ``rst_n`` high at time 0 and low shortly after,
       as at power-up, and judges the outputs only once the specification
       says they have reached their reset values.
     - sign-off gate-level simulation at both levels, from four starts

First ECO
---------

The first ECO is release 1.1 (Bardolino-TCR specification, section Release
1.1). Its requirements and the plan's section on it were read by working
cases through them, as in the first review. Where a case did not hold
against the RTL or the flow, the row gives the check that showed it and the
reason for no fix. "The 1.1 bench" is the testbench of the patched tree
(Bardolino-TCR testbench, section Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The case given was that ``TRUNCATED`` drives nothing in 1.0, so
       synthesis would have removed its capture flip-flop, and the ECO would
       need new flip-flops, clock tree sinks and scan cells. The case does
       not hold against the RTL. The capture register also gives byte 3 of
       word 0, so bits [7:0] of both rings' capture registers are used in
       1.0, and bit 2 holds ``TRUNCATED`` when byte 6 is chosen.
     - high, not a fault
     - None in the design. Before the ECO starts, its difference step
       confirms that bit 2 of both capture registers is in the routed
       netlist of 1.0. A change that needs a new flip-flop would be planned
       with its clock tree leaf, its scan position and an exception to the
       ``[frozen]`` table.
     - script: ``make eco-diff`` (``u_frame.u_port.ring0_word[2]`` and
       ``ring1_word[2]`` in the routed netlist of 1.0, and
       ``u_frame.u_port.cmd_start`` the only register that differs);
       sign-off ``[frozen]`` at both levels of the ECO (clock tree kept);
       script: scan shift on the ECO layout with every chain's length and
       order unchanged
   * - E2
     - The record of the last codeblock of CLTU A is held, and A's tail is
       decided, uncorrectable, while the ring is full. The record is kept
       back as an ordinary ``LAST``, and ``OVERFLOW`` is not set. The
       framer ignores the user's symbols until the record is written, so
       CLTU B, which starts meanwhile, never reaches the port, and neither
       the port nor ``OVERFLOW`` shows it. The case as given, in which the
       new pair would appear on A or on part of B, cannot occur, because
       the framer does not search while a record is kept back.
     - medium
     - Release 1.1 keeps the behaviour of 1.0. The specification states
       the limit (section Records and rings), and the integration notes
       give the longest time that ``cmd_ready`` may stay low before a ring
       is full (section Command port).
     - the 1.1 bench: B is lost whole, and the next CLTU after the kept
       record is written is delivered
   * - E3
     - The case given was that 1.0 already has ECO files in its flow,
       which the lock would hold. The case does not hold. 1.0 has no ECO
       script, the lock holds only the files that 1.0 has, and the make
       targets of 1.0 never call the new ones.
     - low, not taken
     - None.
     - sign-off lock at both levels; ``make signoff``, which rebuilds and
       signs off 1.0 with its own targets before the ECO
   * - E4
     - Spare cells in the ECO layout. A spare gate with tied inputs serves
       no function, and spare flip-flops outside the four scan chains fail
       the scan check on the ECO layout.
     - medium
     - No spare cells in 1.1. A later change is again an ECO on the base
       layers.
     - sign-off ``[frozen]`` and structure of the ECO at both levels;
       script: scan shift on the ECO layout (``make scan-shift``)
   * - E5
     - A test for a mutant that survived 1.0's run, written from the
       specification, exposes a real fault in the RTL of 1.0. The RTL is
       locked, so 1.0 could never pass again.
     - medium
     - The survivors' tests go into the ECO's patch with the change, and
       the testbench of 1.0 stays as it passed. A fault that such a test
       exposes is fixed in the patch and gets a row of its own.
     - the 1.1 bench in the ECO's sign-off; ``make signoff``, which signs
       off 1.0 on its own testbench. None of the survivors' tests exposed a
       fault of 1.0: the 1.1 bench passes on the patched RTL, whose only
       change from 1.0 is the ``cmd_start`` register, so the patch holds no
       fix and no further row.

Low-power release
-----------------

Release 2.0 is a new layout of 1.1's design with clock gates inferred by
synthesis (Bardolino-TCR specification, section Release 2.0). Its plan was
read in the same way. Rows G1 to G4 come from that reading. Row G5 is a
fault of the plan that the power analysis of 1.1 showed (Bardolino-TCR power
record, section Register bank), and was read against the requirements like
the others.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis infers gates for groups as small as one register, and the
       tree builder may leave a gated clock of ten registers or fewer with
       no tree. An ``sg13g2_slgcp_1`` driving nine clock pins breaks the
       fanout limit of 8 and comes near 157 ps of slew at the typical
       corner, against 150 ps.
     - medium
     - Synthesis splits every group at eight registers a gate. After the
       tree is built, each gated net that the tree builder left bare gets
       an ``sg13g2_buf_4`` (28 of 499 in 2.0's layout). The flow reports
       clock-pin slew in both modes at both corners, the largest load on a
       gate's own net, and the worst enable slack. The smallest group, two
       registers, follows from the tree (power record, section Smallest
       gated group).
     - layout report of 2.0, run L3 (worst clock-pin slew 110 ps at the
       slow corner and 45 ps at the fast one, at most 2 loads on a gate's
       own net, worst enable slack +1.980 ns); sign-off clocks (slew at the
       typical corner) and electrical (fanout) on ``tcr_core_lp``
   * - G2
     - 2.0 changes the synthesis script and the flow's scripts, and no
       committed file held the digests of 1.0's and 1.1's outputs, so a
       change that reordered 1.0's scan chains would pass unseen.
     - medium
     - Before any script changed, a rebuild of 1.1's commit from empty
       gave the SHA-256 digests of both releases' netlists, DEF, GDS
       (time stamps left out), parasitics, Liberty and LEF views and scan
       lists, committed in ``runs/digests.tsv``. ``make signoff`` compares
       each rebuild with them and fails on a difference.
     - ``make digests-1.0`` and ``digests-1.1`` in ``make signoff`` (40 of
       40 equal after the 2.0 scripts rebuilt both releases);
       ``make digests-self-test`` fails on a changed byte
   * - G3
     - A 2.0 patch placed in ``eco/`` would be applied to 1.1's tree and
       change 1.1's netlist, its register comparison and its frozen goals.
     - low
     - 2.0's patch sits in ``lp/`` and is applied after 1.1's patches to a
       copy of its own (``build/lp/tree``). ``eco/`` is locked.
     - sign-off lock; the 1.1 digests in ``make signoff``
   * - G4
     - With the pads' 4.62 mW of 1.1, a partition at 24.99 mW puts the
       chip at 29.61 mW, over a limit of 29.6 mW.
     - low
     - The chip's limit is 29.7 mW, the partition's 25.0 mW and the pads'
       4.62 mW rounded up.
     - sign-off goals on ``tcr_chip_lp``
   * - G5
     - The plan counts the register bank's 606 enable registers among
       those that synthesis gates. Their write enables mix the SPI holding
       registers (``req_addr``, ``req_write``) with the synchronized
       request, and synthesis gates no enable that reads another clock's
       registers, so none of them got a gate and the first layout drew
       25.357 mW.
     - high
     - A patch in ``lp/`` decodes each write one core cycle after its
       request, from copies of the address and data taken behind the
       synchronized request. Every write enable then comes from
       ``core_clk`` registers. Writes take effect one core cycle later, and
       no port shows it.
     - every testbench run on the patched RTL (sign-off bench on
       ``tcr_core_lp`` and ``tcr_chip_lp``); the equivalence proofs of 2.0's
       placed and final netlists with the patched RTL; sign-off crossings
       on ``tcr_core_lp``

Speed grade release
-------------------

Release 3.0 is 2.0's design at a core clock of 140 MHz (Bardolino-TCR
specification, section Release 3.0). Its plan was read in the same way,
with figures from 2.0's layout, pad table, testbench and the kit's Liberty.
Rows S1 to S5 come from that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Sign-off runs the bench at the first clock's period, 7.142 ns. The
       locked bench takes a code period as 38,333 core cycles and its
       watchdog budgets are 115 MHz figures, so the CLTU run, about 7.06
       million cycles at 140 MHz, overruns its budget of 6.4 million, and
       its waits in code periods cover only 82% of what they name.
     - high
     - One patch in ``speed/`` derives the code period in core cycles, the
       budgets and the waits from ``+period_ns``, scaled so that 8.695 ns
       gives the locked bench's integers. Counts that are the design's own
       cycles do not scale.
     - runs BP1 to BP7 of the bench period record: at 8.695 ns every log
       line of all ten runs equals the locked bench's; at 7.142 ns all ten
       pass on 2.0's RTL (CLTU 7,056,922 of 7,791,655 cycles) and the locked
       bench fails ``cltu`` on its watchdog; the sign-off bench on
       ``tcr_core_140``
   * - S2
     - At 28.57 ns ``cmd_ready`` is 1.03 ns short at the slow corner (9.60
       ns needed before ``cmd_clk`` rises at its pad, 8.57 ns left), and
       moving the divider and capture registers saves only a few tenths.
       Capturing on the next rising core edge meets the pads but loses or
       repeats bytes in the zero-delay bench.
     - high
     - ``ready_sample`` captures ``cmd_ready`` on the falling core edge
       3.571 ns after the edge on which ``cmd_clk`` rises, and ``taken``
       reads it on the next rising edge. The multicycles name the falling
       edge (``-fall_to``), and the half-cycle path is timed. The register
       is scan-stitched between lockup latches like the MISO register.
     - 3.0's pad table (``cmd_ready`` margin 2.98 ns over both corners);
       every bench run at 7.142 ns on 3.0's RTL; sign-off slack and
       exceptions on ``tcr_core_140`` and ``tcr_chip_140``; ``make
       scan-shift`` on 3.0's layout. Mutant 103 of 3.0's control draw
       (``taken`` loaded outside ``cmd_phase`` 2) survives, because no
       ``cmd_ready`` within the board's window can tell the two capture
       edges apart at zero delay
   * - S3
     - With sign-off's 5% late derate (6.69 ns of 512x32 read becomes
       7.02 ns) and the read register's setup, a 512x32 read misses by up
       to 0.46 ns before any wire with the SRAM clock at the registers'
       arrival, and the advance also comes off the enables.
     - medium
     - The advance is derived from the read with derate, the register's
       setup (0.392 ns), the uncertainty and 0.5 ns of wire: 1.032 ns, set
       as 1.04 ns. Each SRAM is clocked from a held chain of its own, its
       read registers stand at its pins, and the enables' paths are
       reported at that advance.
     - the layout's SRAM report (reads +0.686 ns or more, enables +1.04 ns
       or more, hold into the inputs +0.22 ns or more); sign-off slack on
       ``tcr_core_140``. ``u_ring0`` leads by 0.988 ns, 0.044 ns short of
       the derived advance, and its reads keep +0.686 ns
   * - S4
     - The plan added tied spare gates and free spare flip-flops, against
       the rule that every cell serves the function and the scan check.
     - medium
     - No spare cells. E4 stands, and a later change is again an ECO on
       the base layers.
     - sign-off structure and size on ``tcr_core_140``; ``make
       scan-shift`` (every flip-flop in a chain)
   * - S5
     - The crossing bounds of 8.0 ns were justified as one core period,
       and 2.0's synthesis constraints put ``rst_n``'s input delay at
       8.695 - 7.0 ns, which leaves 5.45 ns at 7.142 ns.
     - low
     - 3.0's own constraint files set ``core_period`` and derive every
       bound from it: crossings at one core period, ``rst_n`` at one period
       less 2.0 ns, and the synthesis additions from the same variables
       (Timing constraints, section Release 3.0).
     - sign-off sdc, constrained and exceptions on ``tcr_core_140`` and
       ``tcr_chip_140``; the synthesis log of 3.0 (clock 7.14 ns)
