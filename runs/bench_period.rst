Bardolino-TCR bench period runs
===============================

These runs compared the release 3.0 bench, which is release 1.1's bench with
``speed/01_bench_period.patch``, with the locked bench of release 1.1. Both
ran on release 2.0's RTL in ``build/lp/tree``. Runs BP1 to BP4 used the
bench target's simulator recipe, three runs at a time and one thread each.
BP5 to BP7 are sign-off's bench check in Verilator. The machine has 15 cores
and was shared with other jobs, so single run times vary with the load.

Cause and fix
-------------

Sign-off runs the bench with ``+period_ns`` set to the period of the first
clock, 7.142 ns in release 3.0. The locked bench takes a code period as
38,333 core cycles, and its watchdog budgets are figures for 8.695 ns. At
7.142 ns its waits in code periods cover 82% of the time that they name. In
BP4 two runs fail for it. ``cltu`` overruns its watchdog budget. In
``test_mode`` the wait for the channel's first dump ends too early, so the
capture in test mode comes before that dump, which the run needs
(Bardolino-TCR testbench, section Limits of the checks), and no dump shows
the captured sample. BP8 shows that this wait, and not the collection of
prompts after it, loses the dump.

The patch scales every count that is a time at the pads with one function,
``cycles_at_period``, and keeps the counts of the design's own cycles
(Bardolino-TCR testbench, section Release 3.0 bench). At 8.695 ns it gives
the locked bench's numbers exactly, and BP1, BP2, BP5 and BP6 show equal
logs.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Period
     - Simulator
     - Verdict
     - Wall time
   * - BP1
     - locked
     - 8.695 ns
     - bench recipe
     - 10 passed
     - 155.2 s (407.0 s of runs)
   * - BP2
     - patched
     - 8.695 ns
     - bench recipe
     - 10 passed
     - 160.7 s (412.6 s of runs)
   * - BP3
     - patched
     - 7.142 ns
     - bench recipe
     - 10 passed
     - 175.2 s (433.6 s of runs)
   * - BP4
     - locked
     - 7.142 ns
     - bench recipe
     - 8 passed, ``cltu`` and ``test_mode`` failed
     - 175.4 s (457.5 s of runs)
   * - BP5
     - locked
     - 8.695 ns
     - sign-off, Verilator
     - ``PASS bench``, 15 of 15 items
     - 105 s (196 s of runs)
   * - BP6
     - patched
     - 8.695 ns
     - sign-off, Verilator
     - ``PASS bench``, 15 of 15 items
     - 118 s (195 s of runs)
   * - BP7
     - patched
     - 7.142 ns
     - sign-off, Verilator
     - ``PASS bench``, 15 of 15 items
     - 114 s (190 s of runs)
   * - BP8
     - patched, with the wait before the test-mode capture put back to
       2 x 38,333 cycles (``test_mode`` only)
     - 7.142 ns
     - bench recipe
     - failed
     - not recorded

Commands
--------

You make the patched tree and run BP1 to BP4 from the top of the
repository, with ``TREE`` set to ``build/lp/tree`` for the locked bench or
``build/speed_bench/tree`` for the patched one::

    cp -r build/lp/tree build/speed_bench/tree
    patch -d build/speed_bench/tree -p1 --batch --fuzz=0 < speed/01_bench_period.patch

    make -o bench-self-test bench THREADS=3 CORE_PERIOD=7.142 BENCH_DIR=build/speed_bench/patched_7142 \
        RTL="$(echo $TREE/rtl/*.v)" \
        BENCH_FILES="$(echo $TREE/tb/{tcr_source,tcr_cmd_sink,tcr_checker,tcr_tb}.sv)"

The target takes its ten runs from ``design.json``, which lists the same
runs as ``designs/tcr_core_lp.json``. ``-o bench-self-test`` leaves out the
target's self-test, which runs release 1.0's RTL with a faulty SPI slave.
BP5 to BP7 are::

    signoff run signoff/tcr_core_lp.toml -j 3 --only design,bench --out build/speed_bench/signoff_locked
    signoff run build/speed_bench/tcr_core_bench.toml -j 3 --only design,bench --out build/speed_bench/signoff
    signoff run build/speed_bench/tcr_core_bench_7142.toml -j 3 --only design,bench --out build/speed_bench/signoff_7142

The two scratch configurations are copies of ``signoff/tcr_core_lp.toml``
and ``designs/tcr_core_lp.json`` with every path in ``build/lp/tree`` moved
to ``build/speed_bench/tree``, and for BP7 the core clock set to 7.142 ns.
BP8 ran ``+test=test_mode +period_ns=7.142`` with the bench recipe's
options (``bench_simulate`` in the simulator's make include) on a copy of
the patched bench.

Comparison at 8.695 ns
----------------------

The ten logs of BP2 are byte for byte equal to those of BP1, 243 lines in
all. The simulator writes none of its own lines into a log. Its messages go
to the file beside each log (``runN.log.err``). There the two runs differ only
in the bench's path and in the line numbers of three warnings about names
used ahead of their declaration, which were set aside.

In sign-off (BP5 and BP6) the bench's lines of all ten runs are equal, with
the ``SIGNOFF reset`` lines of sign-off's probe. Verilator's own lines were
set aside. These are its ``$finish`` line, which names the bench's path and
line, and its report of wall time, CPU time and memory. The bench check
passed in both, BP5 first::

    PASS  bench        15 of 15 items passed, 105 s
    PASS  bench        15 of 15 items passed, 118 s

Runs at 7.142 ns
----------------

Every run of the patched bench passes at 7.142 ns on release 2.0's RTL
(BP3, and BP7 in Verilator). The core cycles are those of the run's last
line, and the 8.695 ns column comes from BP1. The locked bench's column is
BP4.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles at 8.695 ns
     - Core cycles at 7.142 ns
     - Budget at 7.142 ns
     - Share of the budget
     - BP3 (s)
     - BP7 (s)
     - Locked bench at 7.142 ns
   * - ``regs``
     - 948,297
     - 1,011,448
     - 1,826,169
     - 55.4%
     - 30.4
     - 10.5
     - passed
   * - ``workload``
     - 671,872
     - 732,409
     - 1,217,446
     - 60.2%
     - 28.8
     - 8.4
     - passed
   * - ``acq``
     - 2,794,648
     - 2,888,968
     - 3,895,827
     - 74.2%
     - 94.3
     - 30.8
     - passed
   * - ``acq_limits``
     - 2,851,610
     - 3,041,097
     - 4,139,317
     - 73.5%
     - 86.6
     - 30.1
     - passed
   * - ``cltu``
     - 5,796,544
     - 7,056,922
     - 7,791,655
     - 90.6%
     - 144.7
     - 74.8
     - failed, watchdog
   * - ``fullscale_track``
     - 903,485
     - 1,099,566
     - 1,460,935
     - 75.3%
     - 12.6
     - 12.1
     - passed
   * - ``frame``
     - 124,432
     - 149,682
     - 365,234
     - 41.0%
     - 1.8
     - 1.7
     - passed
   * - ``resets``
     - 363,577
     - 412,015
     - 730,468
     - 56.4%
     - 10.7
     - 4.5
     - passed
   * - ``loops``
     - 993,728
     - 1,209,799
     - 1,704,425
     - 71.0%
     - 19.5
     - 13.7
     - passed
   * - ``test_mode``
     - 276,831
     - 336,829
     - 365,234
     - 92.2%
     - 4.2
     - 3.4
     - failed, no dump of the captured sample
   * - All
     - 15,725,024
     - 17,938,735
     -
     -
     - 433.6
     - 190.1
     - 8 passed, 2 failed

In BP7 ``cltu`` took 7,056,944 core cycles. ``test_mode`` used 92.3% of its
budget at 8.695 ns as well. The search of ``workload`` took the same
131,105 cycles per bin at both periods::

    [4934267] workload: search took 524422 core cycles, 131105 per bin, 4195360 per bin times correlators

``workload`` delivered 60 records at 7.142 ns against 72 at 8.695 ns,
because it injects CLTUs only while the search runs, and the search is
shorter in time. In ``cltu`` the wait for delivery took about 45.0 ms of
its 53.3 ms, from the times of the lock line and of the first channel read
after it. The locked count would have allowed 43.8 ms.

The locked bench at 7.142 ns (BP4) ends ``cltu`` on its watchdog::

    [42852004] progress: 6000001 core cycles
    BENCH FAIL watchdog: 6400001 core cycles, over the budget of 6400000 for cltu

and ``test_mode`` on its first capture::

    ERROR [1488857] test_mode: 0 nonzero dumps, prompt 0 0: the sample at the first core_clk edge in test mode was not captured
    BENCH FAIL 1 errors (testbench 1, pads 0, command port 0)

BP8 failed with the same error at 1,573,706 ns, with the collection of
prompts scaled and only the wait before the capture at its locked count.

What was not checked
--------------------

* Release 3.0's RTL patch was not yet in ``speed/`` when these runs were
  made. The bench has therefore not run on 3.0's RTL, nor against the
  capture of ``cmd_ready`` on the falling core edge. The command processor
  model's timing against that capture is shown only by its delays
  (Bardolino-TCR testbench, section Release 3.0 bench).
* Every run used seed 1. ``fullscale_track`` with ``+full`` was not run at
  either period.
* Neither the mutant draw nor the runs on netlists used the patched bench.
