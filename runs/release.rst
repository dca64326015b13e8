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

Release 2.0 is the layout of run L3 of the Bardolino-TCR runs, signed off at
both levels (Bardolino-TCR runs, section Release 2.0 runs). Its release runs
are those of run 11, ``make signoff`` in a clean checkout with
``LP_SIGNOFF_ARGS=--release``; their verdicts are added here when that run
ends.
