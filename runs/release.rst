Bardolino-TCR release record
============================

Release 1.0
-----------

Release 1.0 is the layout of run 9 of the Bardolino-TCR runs: the partition
and the chip built by ``make signoff THREADS=8`` in a clean checkout of
commit 07416db, with ``build/`` empty. Commit ebd8fed emptied the pending
list and changed no design, layout, constraint or script file, and the
release runs below read that build with the committed files of ebd8fed and
``runs/signoff.csv`` as run 9 recorded it (committed in af57531).

Each level then ran ``signoff run --release``, which allows nothing open and
compares the figures with ``runs/signoff.csv``. On a design of over 10,000
cells it leaves out the kit's extra DRC rules, so the partition's release DRC
ran the main deck, as its whole runs did. The chip, with 138 cells of its
own, ran the extra rules too.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time, sign-off jobs
   * - ``tcr_core``
     - ``SIGNOFF PASS tcr_core: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
     - 52 minutes, 8 jobs, beside the chip's whole run and CI
   * - ``tcr_chip``
     - ``SIGNOFF PASS tcr_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults``
     - 33 minutes, 8 jobs, beside the partition's release run and CI

``lock`` is not applicable in a checkout outside the workspace, where no
copy of the locked limits sits beside the project. ``signoff lock`` passes in
the workspace on the same commit. ``record`` compared 18 figures of the
partition and 19 of the chip with ``runs/signoff.csv`` and passed.

The main figures are those of run 9 (Bardolino-TCR runs, section Final run):
setup slack +0.289 ns in scan shift and +1.623 ns in functional mode at the
slow corner, hold +0.014 ns in scan shift at the fast corner, 31.11 mW in the
partition and 35.72 mW in the chip, 0.087% and 0.148% of static drop, 46,154
cells after synthesis, a die of 2,443 x 2,913 um.

``make views`` on that build wrote the hand-off files with their manifest
(``build/handoff/MANIFEST.tsv``), which names both runs as readers of the
partition's GDS and the chip's run as the reader of the chip's GDS, LEF,
Liberty and SDC. The hand-off files are not committed.

Open at the release, each recorded where it applies: the bench's run time
(about 320 s against the 40 s guidance), CI's time (32 to 52 minutes against
an aim of 20), the partition's scan shift hold margin of 0.014 ns, nine
surviving mutants over both draws, and the latencies measured without
contention.

Release 1.1
-----------

Release 1.1 is the ECO layout of run 10 of the Bardolino-TCR runs: 1.0 at
both levels rebuilt and the ECO of both levels built by ``make signoff
THREADS=8 SIGNOFF_JOBS=7 ECO_SIGNOFF_ARGS=--record`` in a clean checkout of
commit f80e2db, with ``build/`` empty. Commits 555f298, c23684f and 3612977
added run 10's figures to ``runs/signoff.csv``, 1.1's pad table and picture,
and documents, and changed no design, layout, constraint or script file. The
release runs below read run 10's build with the committed files of 3612977,
each into a folder of its own (``--out build/signoff/release/NAME``), side
by side on 7 jobs each from 14:12 UTC. ``signoff run --release`` allows
nothing open and compares the figures with ``runs/signoff.csv``. The chip's
``tcr_core`` macro entry read run 10's passing report of the partition's
ECO, on the same GDS file.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time, sign-off jobs
   * - ``tcr_core_eco``
     - ``SIGNOFF PASS tcr_core_eco: 31 passed; not applicable: rebuilt, levels, faults``
     - 84 minutes, 7 jobs, beside the chip's release run
   * - ``tcr_chip_eco``
     - ``SIGNOFF PASS tcr_chip_eco: 32 passed; not applicable: rebuilt, faults``
     - 58 minutes, 7 jobs, beside the partition's release run

``lock`` and ``frozen`` passed at both levels: in this workspace a copy of
the locked limits sits beside the project, which 1.0's release runs did not
have. ``record`` compared 18 figures of the partition and 19 of the chip
with run 10's rows in ``runs/signoff.csv`` and passed. The figures
are run 10's (Bardolino-TCR runs, section Release 1.1 run): partition setup
+1.621 ns (``func``) and +0.290 ns (``shift``), hold +0.014 ns (``shift``,
fast corner), 31.07 mW, 0.087% static drop; chip setup +5.718 ns, hold
+2.405 ns, 35.69 mW; 21 cells added, 3 removed, none moved.

``make eco-views`` in run 10 wrote 1.1's hand-off files with their manifest
(``build/handoff_1.1/MANIFEST.tsv``). The hand-off files are not committed.

Open at release 1.1, each recorded where it applies: the bench's run time
(368 s and 402 s against the 40 s guidance), CI's time (not measured again
since 1.0's 32 to 52 minutes), the partition's scan shift hold margin of
0.014 ns, four surviving mutants of the partition's draws and one of the
chip's, for which no test can be written (Bardolino-TCR testbench, section
Release 1.1 bench), the latencies measured without contention, and the CLTU
lost whole while a record is kept back (Bardolino-TCR specification,
section Records and rings).

Release 2.0
-----------

Release 2.0 is the layout of run L3 of the Bardolino-TCR runs (commit
66a321c), rebuilt bit for bit by run 11: ``make signoff THREADS=8
SIGNOFF_JOBS=5 LP_SIGNOFF_ARGS=--release`` in a clean checkout of commit
8eb4d13, with ``build/`` empty. Its sign-off runs in run 11 were its
release runs, beside 1.0's and 1.1's whole runs. The checkout was moved to
commit 6bb8a89 before the partition's run and to b4fae84 before the chip's,
which add run L3's recorded figures of each level to ``runs/signoff.csv``,
so that ``record`` had rows to compare. ``signoff run --release`` allows
nothing open and compares the figures with ``runs/signoff.csv``. The chip's
``tcr_core`` macro entry read run 11's passing report of the partition, on
the same GDS file.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time, sign-off jobs
   * - ``tcr_core_lp``
     - ``SIGNOFF PASS tcr_core_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults``
     - 83 minutes (23:27 to 00:51 UTC), 5 jobs, beside the whole runs of 1.0
       and 1.1
   * - ``tcr_chip_lp``
     - ``SIGNOFF PASS tcr_chip_lp: 31 passed; not applicable: frozen, rebuilt, faults``
     - 31 minutes (00:51 to 01:22 UTC), 5 jobs, beside 1.0's and 1.1's
       scripts and CI

``lock`` passed at both levels, ``goals`` held the partition to 25.0 mW and
the chip to 29.7 mW, and ``record`` compared 18 figures of the partition and
19 of the chip with run L3's rows and passed. The figures, each equal to run
L3's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip
   * - Power, typical corner, ``workload`` run
     - 22.682 mW (goal 25.0)
     - 27.308 mW (goal 29.7)
   * - Setup slack, slow corner
     - +1.588 ns (``func``), +0.077 ns (``shift``)
     - +5.651 ns
   * - Hold slack, fast corner
     - +0.078 ns
     - +2.419 ns
   * - Static IR drop
     - 0.067%
     - 0.108%, pads to the partition's pins
   * - Cells after synthesis, placed
     - 42,987, 53,071
     - 48 of its own
   * - Mutants caught (30 all, 20 control)
     - 28, 19
     - 30, 18

Lines from the partition's release report::

    PASS  clocks       16 of 16 items passed, 995 s
    PASS  rtl          7 of 7 items passed, 1978 s
            note: not a full proof: 26 of 35339 compare points rest on 20000 random cycles (u_track.u_loop.u_multiplier.product[10], u_track.u_loop.u_multiplier.product[11], u_track.u_loop.u_multiplier.product[12] and 23 more)
    PASS  power        5 of 5 items passed, 2122 s
    PASS  mutants      2 of 2 items passed, 5016 s
            note: survivor 6 (all): ../../so-build/lp/tree/rtl/acq_accum.v:291: u_acq.u_accum.distance is never reset
            note: survivor 25 (all): ../../so-build/lp/tree/rtl/acq_array.v:38: u_acq.u_accum.unload inverted in 'load | unload', in the logic of u_acq.u_array.u_shadow_gate.enable
            note: survivor 92 (control): ../../so-build/lp/tree/rtl/spi_slave.v:70: the value after 'if (word_end && !command_done) begin' inverted, in the logic of u_spi.fixed_address
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

In the same run every project script passed on 2.0's layout, and ``make
lp-views`` wrote 2.0's hand-off files with their manifest
(``build/handoff_2.0/MANIFEST.tsv``), which names each level's release run
as the reader of its GDS. The pad timing table in ``doc/pad_timing.rst`` is
the one that run 11 wrote. The hand-off files are not committed.

Open at release 2.0, each recorded where it applies: the partition's setup
margin of 0.077 ns in scan shift, with the flow's own report reading that
path at -0.196 ns, the bench's run time (180 s against the 40 s guidance),
three surviving mutants of the partition's draws, sign-off's ``rtl`` check
leaving 26 compare points to random cycles, 1,203 flip-flops still clocked
in every cycle, the latencies measured without contention, and the CLTU
lost whole while a record is kept back.

Release 3.0
-----------

Release 3.0 is the layout of run S10 of the Bardolino-TCR runs (commit
5c10d9a, 3.0's RTL of commit ba502f2), rebuilt bit for bit by run 12:
``make signoff SPEED_SIGNOFF_ARGS=--release
SPEED_CHIP_SIGNOFF_ARGS=--release`` in a clean checkout of commit 16c9cb5,
with ``build/`` empty and a copy of the lock beside the checkout, from
09:04 to 11:27 UTC (142 minutes). That commit already held the recorded
figures of both 3.0 levels (3469e0c and 275477a), and the checkout was not
moved while the run went on. The patched trees were made first, then the
layouts of 1.0, 2.0 and 3.0 side by side (1.0 and 2.0 on 8 threads, 3.0 on
5), then the four releases side by side with 3, 3, 4 and 4 sign-off jobs.
Memory peaked at 39.3 GB of the machine's 48 GB, while the four partitions'
runs went together.

1.0, 1.1 and 2.0 came out equal to every recorded digest::

    digests: 20 passed, 0 failed   (1.0)
    digests: 20 passed, 0 failed   (1.1)
    digests: 20 passed, 0 failed   (2.0)

3.0's rebuild equals S10's build file for file, and its 20 digests, taken
from run 12's build, are recorded in ``runs/digests.tsv`` for later
releases to hold it to. The verdicts of all eight configurations, 3.0's as
its release runs::

    SIGNOFF PASS tcr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcr_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tcr_core_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tcr_chip_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tcr_core_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcr_chip_lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tcr_core_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcr_chip_140: 31 passed; not applicable: frozen, rebuilt, faults
    signoff 1.0: every step passed
    signoff 1.1: every step passed
    signoff 2.0: every step passed
    signoff 3.0: every step passed
    signoff: every level and script of the four releases passed

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time, sign-off jobs
   * - ``tcr_core_140``
     - ``SIGNOFF PASS tcr_core_140: 30 passed`` (``--release``)
     - 99 minutes (09:12 to 10:51 UTC), 4 jobs, beside the whole runs of
       1.0, 1.1 and 2.0
   * - ``tcr_chip_140``
     - ``SIGNOFF PASS tcr_chip_140: 31 passed`` (``--release``)
     - 32 minutes (10:51 to 11:23 UTC), 4 jobs, beside 2.0's chip run

``lock`` passed at both levels, ``goals`` held the partition to 30.4 mW and
the chip to 36.2 mW, and ``record`` compared 18 figures of the partition and
19 of the chip with run S10's rows and passed::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip
   * - Core clock
     - 7.142 ns
     - 7.142 ns, ``cmd_clk`` 28.57 ns
   * - Setup slack, slow corner
     - +0.679 ns (``func``), +0.445 ns (``shift``)
     - +3.490 ns
   * - Hold slack, fast corner
     - +0.094 ns
     - +2.457 ns
   * - Power, typical corner, ``workload`` run
     - 26.669 mW (goal 30.4)
     - 32.288 mW (goal 36.2)
   * - Static IR drop
     - 0.118%
     - 0.128%, pads to the partition's pins
   * - Mutants caught (30 all, 20 control)
     - 27, 18
     - 29, 19

In the same run every project script passed on 3.0's layout (``make
speed-checks``), and ``make speed-views`` wrote 3.0's hand-off files with
their manifest (``build/handoff_3.0/MANIFEST.tsv``). The hand-off files are
not committed.

Open at release 3.0 is listed in the README, section Status.

Release 3.1
-----------

Release 3.1 is the layout of run T3 of the Bardolino-TCR runs (commit
7cc29c3, 3.1's RTL of commit 371153e and bench of commit 10a16a9), rebuilt
bit for bit by run 13: ``make signoff SNAPSHOT_SIGNOFF_ARGS=--release
SNAPSHOT_CHIP_SIGNOFF_ARGS=--record`` in a clean checkout of commit
49ae1bc, with ``build/`` empty and a copy of the lock beside the checkout,
from 01:18 to 02:50 UTC (92 minutes). That commit already held the recorded
figures of the partition and of the chip but for the chip's power, which
needs the partition's whole report. The checkout was not moved while the
run went on. 3.1 was built on 5 threads and signed off on 8 jobs, while
1.0, 1.1, 2.0 and 3.0 were rebuilt one after another on 8 and 5 threads.
The largest process took 7.5 GB.

Every release came out equal to its recorded digests::

    digests: 20 passed, 0 failed   (3.1, against run T3)
    digests: 20 passed, 0 failed   (1.0)
    digests: 20 passed, 0 failed   (1.1)
    digests: 20 passed, 0 failed   (2.0)
    digests: 20 passed, 0 failed   (3.0)

The verdicts, and the chip's release run on the same build afterwards::

    SIGNOFF PASS tcr_core_31: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcr_chip_31: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff 3.1: every step passed
    signoff 3.0: every step passed
    signoff: 3.1 signed off at both levels with every script, and 1.0 to 3.0 equal to their digests
    SIGNOFF PASS tcr_chip_31: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time, sign-off jobs
   * - ``tcr_core_31``
     - ``SIGNOFF PASS tcr_core_31: 30 passed`` (``--release``)
     - 58 minutes (01:26 to 02:24 UTC), 8 jobs
   * - ``tcr_chip_31``
     - ``SIGNOFF PASS tcr_chip_31: 30 passed`` (``--record``)
     - about 23 minutes from 02:24 UTC (its longest check, mutants, took
       1,342 s), 8 jobs
   * - ``tcr_chip_31``
     - ``SIGNOFF PASS tcr_chip_31: 31 passed`` (``--release``)
     - 18 minutes (02:54 to 03:12 UTC), 12 jobs

``lock`` passed at both levels, ``goals`` held the partition to 30.4 mW and
the chip to 36.2 mW, and the partition's ``record`` compared 18 figures with
run T3's rows and passed. The chip's first run wrote its power into
``runs/signoff.csv``, and its release run compared 19 figures with those
rows and passed::

    PASS  record       19 of 19 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip
   * - Core clock
     - 7.142 ns
     - 7.142 ns, ``cmd_clk`` 28.57 ns
   * - Setup slack, slow corner
     - +0.694 ns (``func``), +0.089 ns (``shift``)
     - +3.292 ns
   * - Hold slack, fast corner
     - +0.113 ns
     - +2.451 ns
   * - Power, typical corner, ``workload`` run
     - 27.116 mW (goal 30.4)
     - 32.740 mW (goal 36.2)
   * - Static IR drop
     - 0.097%
     - 0.130%, pads to the partition's pins
   * - Mutants caught (30 all, 20 control)
     - 27, 18
     - 29, 19
   * - Bench runs in sign-off's simulator
     - 207 s
     - 190 s

The partition's survivors are 6, 26 and 30 of the whole draw and 92 and 103
of the control draw (Bardolino-TCR testbench, section Mutant draw on 3.1).
The chip's are 13, the loop multiplier's product register without a reset,
which is always written before it is read, and 106, the sums memory enabled
in idle cycles, as chip 105 of 1.1's draw. The ``rtl`` check left 35 of
35,939 compare points, bits of the multiplier's partial products, to 20,000
random cycles, as in 3.0.

In the same run every project script passed on 3.1's layout (``make
snapshot-checks``), with the pad table equal to run T3's, and ``make
snapshot-views`` wrote 3.1's hand-off files with their manifest
(``build/handoff_3.1/MANIFEST.tsv``). The hand-off files are not committed.

Open at release 3.1 is listed in the README, section Status.

Release 3.2
-----------

Release 3.2 is 3.1's partition, the layout of run T3, in the chip of run V1
of the Bardolino-TCR runs (section Release 3.2 runs), whose power grid sets
no TopVia2 of its own over the pads and the bond pads. Run 14 rebuilt both
bit for bit: ``make signoff SNAPSHOT_SIGNOFF_ARGS=--release
VIAS_CHIP_SIGNOFF_ARGS=--record`` in a clean checkout of commit 3ffdfd0,
with ``build/`` empty and a copy of the lock beside the checkout, from 00:12
to 02:34 UTC (142 minutes). That commit held the recorded figures of the
partition (3.1's) and 3.2's digests, but not the chip's figures, which its
first whole run writes. The checkout was not moved while the run went on.
3.1 and 3.2 were built on 5 threads and signed off on 8 jobs, while 1.0,
1.1, 2.0 and 3.0 were rebuilt one after another on 8 and 5 threads; the
kit's decks then ran on 14 processes. CI ran beside the partition's sign-off
for 27 of its minutes.

Every release came out equal to its recorded digests::

    digests: 20 passed, 0 failed   (3.1, against run T3)
    digests: 20 passed, 0 failed   (3.2, against run V1)
    digests: 20 passed, 0 failed   (1.0)
    digests: 20 passed, 0 failed   (1.1)
    digests: 20 passed, 0 failed   (2.0)
    digests: 20 passed, 0 failed   (3.0)

The verdicts, the kit's decks over the whole chip, and the chip's release
run on the same build afterwards::

    SIGNOFF PASS tcr_core_31: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcr_chip_32: 30 passed; not applicable: frozen, rebuilt, faults, record
    kit drc: PASS, no marker in 30 tile(s) and over the whole die (15473 known)
    signoff 3.2: every step passed
    signoff 3.0: every step passed
    signoff: 3.2 signed off at both levels with every script, and 1.0 to 3.1 equal to their digests
    SIGNOFF PASS tcr_chip_32: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time, jobs
   * - ``tcr_core_31``
     - ``SIGNOFF PASS tcr_core_31: 30 passed`` (``--release``)
     - 69 minutes (00:25 to 01:34 UTC), 8 jobs
   * - ``tcr_chip_32``
     - ``SIGNOFF PASS tcr_chip_32: 30 passed`` (``--record``)
     - 27 minutes (01:35 to 02:02 UTC), 8 jobs
   * - kit's decks, ``make vias-drc``
     - ``kit drc: PASS``
     - 28 minutes (02:07 to 02:34 UTC), 14 processes
   * - ``tcr_chip_32``
     - ``SIGNOFF PASS tcr_chip_32: 31 passed`` (``--release``)
     - 20 minutes (02:35 to 02:54 UTC), 12 jobs

The partition's run is 3.1's sign-off configuration on the same GDS as run
13's, and its figures are 3.1's: setup +0.694 ns (``func``) and +0.089 ns
(``shift``) at the slow corner, hold +0.113 ns, 27.116 mW against 30.4 mW,
0.097% of static drop, and its ``record`` compared 18 figures with run T3's
rows and passed. The chip's release run, in ``build/signoff/release/tcr_chip_32``
of the same checkout, whose ``runs/signoff.csv`` then held the rows that the
first run wrote (those of commit 14634b1), compared 19 figures with them and
passed::

    PASS  record       19 of 19 items passed, 0 s

The chip's figures are 3.1's chip's to the last digit:
setup +3.292 ns, hold +2.451 ns, 32.740 mW against 36.2 mW, 0.130% of
static drop from the pads to the partition's pins (0.129% on VDD and
0.130% on VSS), and 29 of 30 and
19 of 20 mutants caught, with 13 and 106 surviving as in 3.1's draw. Its
first run wrote 17 figures into ``runs/signoff.csv``.

Sign-off's ``drc`` passed and noted that nothing fails under the pending
row ``tcr_chip_32:drc``. That row stays: it says that sign-off's DRC takes
the kit's pads, SRAMs and bond pad as black boxes and so cannot see a fault
that the layout forms with their own shapes, and that ``make vias-drc``
stands in. The kit's decks over the whole chip matched every marker to the
five entries of ``flow/tcr_chip/kit_drc_known.toml``, as in run V2: 5,120
and 192 Metal1 pin shapes off the grid in the SRAMs and the
``sg13g2_IOPadOut30mA`` cells, and 9,216 Pad.kR, 829 Pad.fR and 116 Pad.d1R
markers of recommended pad rules on the bond pads and the I/O cells. None
of those is met; each is listed in the README, section Status.

In the same run every project script passed on 3.2's layout (``make
vias-checks``), with the pad table equal to 3.1's figure for figure, and
``make vias-views`` wrote 3.2's hand-off files with their manifest
(``build/handoff_3.2/MANIFEST.tsv``). The hand-off files are not committed.

Open at release 3.2 is listed in the README, section Status.
