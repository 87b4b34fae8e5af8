Bench time, the power run and the defect cycles
================================================

The sign-off bench took 285 s in all (``rtl_simulation_s``) against the 40 s that ``design.json`` allows, and the mutation check of run r12 took 92 minutes. The power run ``test=workload,join_leave`` also held a second test that carries four paths only. This run measures where the time goes and takes from the bench what lies in the bench. The RTL is that of commit 99be945, unchanged, and the bench after is that of commit 33b7557.

Where the time goes
-------------------

Every run spends its time in the design's model, at 50 to 100 us of processor time a core cycle, whatever the test does. A profile of the sign-off's own bench program of the bench before (``perf record -F 999`` on ``+test=latency`` and ``+test=workload``, ``-F 499`` on ``+test=pointers``, ``perf report --sort symbol``, the symbols grouped by the kind of function Verilator made) gives:

.. list-table::
   :header-rows: 1

   * - Share of processor time
     - ``latency``
     - ``workload``
     - ``pointers``
   * - Design flops (``nba`` functions)
     - 43.0%
     - 44.7%
     - 46.9%
   * - Design logic of the active region, with the clock gate latches
     - 37.7%
     - 37.1%
     - 35.9%
   * - Trigger evaluation (about 700 triggers of the active region)
     - 10.4%
     - 10.2%
     - 10.0%
   * - Bench at each falling edge (``check_egress``, ``drive_copy``)
     - 1.7%
     - 1.7%
     - 1.8%
   * - Bench processes, Verilator's scheduler and the C library
     - 5.6%
     - 5.1%
     - 4.4%
   * - Other
     - 1.7%
     - 1.5%
     - 1.2%

The latency test, with four paths carrying traffic, costs about as much a cycle as the workload with 48. Three scratch copies of the bench, built as the sign-off builds it, changed nothing beyond the noise of the shared machine: ``reg_clk`` stopped (10.0 s against 9.7 s with it running, on ``+test=latency``), the ports driven at the rising edge in place of the falling one (9.9 s against 9.7 s), and the egress checker switched off (9.8 and 10.1 s against 7.9 and 11.2 s on ``+test=workload``). Per-cycle work in the bench, string formatting and searches are therefore not the cause, and none was changed.

The cause is the number of cycles: 3,588,096 in twelve runs. A copy is waited for only after 8 matching J1 pairs, one a frame, so every test that starts from reset spends about ten frames (130,000 cycles) before both copies are waited for, and every test that takes a copy out spends eight more before it is back.

Changes
-------

The power run is ``test=workload`` alone again, and ``join_leave`` has a run of its own.

A test after a ``+`` in ``+test=`` goes on with the traffic that the test before it leaves, with no reset, so that the two share one start and join of the copies. Four tests do so: ``midspe_fail`` after ``offset``, ``revertive`` after ``registers`` (every path forced to A until A is active, then automatic), ``latency`` after ``late_join`` (the other 44 paths put in AIS-P on both copies, and measured four frames later) and ``overrun_guard`` after ``switch_busy``, whose even paths now take the 70 words that ``overrun_guard`` needs and whose odd paths keep delays of either sign. Each of these still runs from its own reset when it is named alone, as before. Every check of every test is kept; ``overrun_guard`` reads the delays it checks from the pointers it inherits, and does not check which copy is later on the one path (21) whose copies are less than a word apart.

A run now ends at its first error, so that a mutant or a netlist that fails stops at once (``+stop_after=N`` goes on to the Nth error).

``join_leave`` and ``switch_leave`` placed their one-cycle defect by constants, and passed just as well with the defect a cycle or two away from its aim (``join_leave`` with ``join_edges`` 6 or 7 for 8, ``switch_leave`` with ``switch_edges`` 3, 5 or 6 for 4). ``join_leave`` now needs B's SPE cut short with no fill, so a defect after the join fails it. The new ``join_keep`` goes on from it: A joins again eight frames later, and B's defect one edge later than ``join_edges`` must find A waited for, so A finishes B's SPE with fill; a defect at or before the join fails it. Together they hold the join to the cycle that ``join_edges`` names. ``switch_leave`` checks that the word where B takes over leaves egress 4 edges after the edge that samples A's defect: picked in the next cycle, 3 edges before egress. With each constant moved by one (the plusargs ``+join_edges=7`` and ``+join_edges=9`` on the run ``test=join_leave+join_keep``, ``+switch_edges=3`` and ``+switch_edges=5`` on ``test=both_failed,switch_leave``, which set the same variables as an edit would) the run ends with::

  ERROR cycle 246697: join_keep: path 36 had 0 SPEs with fill, 1 short SPEs and 1 hits, expected one SPE with fill: B's line defect, sampled at edge 232143, 8 edges after A's J1 word, dropped A's join, so the join comes after the cycle that join_edges aims at
  ERROR cycle 145769: join_leave: path 36 ended B's SPE with fill, so A had joined before B's line defect, sampled at edge 126144, 9 edges after A's J1 word: the join comes before the cycle that join_edges aims at
  ERROR cycle 347828: switch_leave: SPE 2010 of path 9, where B takes over, left egress at edge 347827, 5 edges after the edge that sampled A's line defect, expected 4: the switch is not in the cycle that switch_edges aims at
  ERROR cycle 347828: switch_leave: SPE 2010 of path 9, where B takes over, left egress at edge 347827, 3 edges after the edge that sampled A's line defect, expected 4: the switch is not in the cycle that switch_edges aims at

Before and after
----------------

Seconds are the processor seconds of each run (``Verilator: cpu`` in the run logs beside ``report.json``), from ``signoff run signoff/path_selector.toml -j 4 --only lock,design,bench --out DIR`` on commit 5f4b7d4 (before) and 33b7557 (after), on the same machine. The machine was shared and its load changed between the two, so both benches were also run side by side, two runs of each at a time, with the sign-off's own two bench programs (column "side by side"). Cycles are those that each run simulates, and do not depend on the load.

.. list-table:: Before, commit 5f4b7d4
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds, sign-off
     - Seconds, side by side
   * - ``test=workload,join_leave``
     - 294,558
     - 22.5
     - 24.8
   * - ``test=latency,lone_copy``
     - 227,979
     - 17.2
     - 19.3
   * - ``test=idle,start_copy,reach_fail,far_delay``
     - 293,335
     - 22.3
     - 26.7
   * - ``test=offset``
     - 294,031
     - 24.1
     - 27.9
   * - ``test=midspe_fail``
     - 266,427
     - 21.4
     - 25.7
   * - ``test=both_failed,late_join``
     - 407,096
     - 32.4
     - 39.4
   * - ``test=revertive``
     - 266,487
     - 21.3
     - 25.0
   * - ``test=resets``
     - 207,886
     - 16.2
     - 19.4
   * - ``test=registers``
     - 288,610
     - 23.6
     - 27.1
   * - ``test=pointers``
     - 305,212
     - 24.9
     - 28.7
   * - ``test=switch_busy,overrun_guard``
     - 387,729
     - 31.9
     - 36.1
   * - ``test=b3_errors,switch_leave``
     - 348,746
     - 27.3
     - 30.1
   * - Total
     - 3,588,096
     - 285.1
     - 330.2

.. list-table:: After, commit 33b7557
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds, sign-off
     - Seconds, side by side
   * - ``test=workload``
     - 148,687
     - 13.2
     - 12.9
   * - ``test=join_leave+join_keep``
     - 246,801
     - 13.2
     - 20.3
   * - ``test=idle,start_copy,reach_fail,far_delay``
     - 293,335
     - 19.1
     - 25.2
   * - ``test=offset+midspe_fail``
     - 438,678
     - 31.0
     - 43.3
   * - ``test=registers+revertive``
     - 461,611
     - 34.0
     - 43.1
   * - ``test=late_join+latency``
     - 280,977
     - 19.1
     - 27.3
   * - ``test=both_failed,switch_leave``
     - 355,673
     - 21.5
     - 30.9
   * - ``test=resets``
     - 207,886
     - 13.7
     - 18.8
   * - ``test=pointers``
     - 305,212
     - 23.9
     - 28.8
   * - ``test=switch_busy+overrun_guard``
     - 266,970
     - 20.8
     - 26.8
   * - ``test=b3_errors,lone_copy``
     - 279,711
     - 22.2
     - 22.1
   * - Total
     - 3,285,541
     - 231.8
     - 299.5

The shared starts save 403,000 cycles (``midspe_fail`` 122,000, ``overrun_guard`` 121,000, ``revertive`` 93,000, ``latency`` 67,000), and ``join_keep`` adds 101,000, so the runs simulate 8.4% fewer cycles and take 9.3% less time side by side. The sign-off's 285 s against 232 s overstates the gain, because the machine was less loaded for the second run (a second run of the old bench gave 298 s).

Coverage and mutants ran once on the bench after, with ``signoff run signoff/path_selector.toml -j 4 --only lock,design,bench,coverage,mutants``, and coverage also on an export of the tree with the bench before, with ``--only design,bench,coverage``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Lines
     - 97.998%, 1,077 of 1,099
     - 98.180%, 1,079 of 1,099
   * - Branches
     - 96.484%, 439 of 455
     - 96.703%, 440 of 455
   * - Mutants over all modules
     - 29 of 30 (r12)
     - 29 of 30
   * - Mutants in control logic
     - 19 of 20 (r12)
     - 19 of 20
   * - Time of the mutation check
     - 5,520 s (r12, 6 jobs, beside the rest of the sign-off)
     - 2,971 s (4 jobs, alone)

The line that the bench now reaches as well is the scheduler's case of both copies waited for with only one at its last word (``read_scheduler.sv`` line 519). The two survivors are those of run r12. Every caught mutant stopped its run at the first error. 24 of the 50 were caught in the first and shortest run, ``test=workload``, 9 of them by cycle 41,133, when the paths have just started on their first copy. The two times of the mutation check are not measured alike, so the saving cannot be read from them exactly.

Not done
--------

The bench stays far above 40 s. Nearly all of its time is the design's model, and nearly all of its cycles wait for pairings that the specification confirms at 8 pairs. Two changes would shorten it, and both are changes of the RTL, which is frozen, so neither was made:

- A pairing count that the bench could lower, for example a register field for test (the bench may not override parameters). At 2 pairs, each start would take about 4 frames in place of 10 and each return 2 in place of 8, about 1.3 million of the 3.3 million cycles less (an estimate: the runs wait for 17 such pairings, 6 frames each less).
- Fewer gated clocks. Trigger evaluation and the functions that hold the clock gate latches take up to about 25% of the time; coarser gating would give back part of it, at a cost in idle power. Not measured.

The specification's Verification section took the chained tests and ``join_keep`` in commit ad720f3, and ``signoff/pending`` renewed its bench-time row in commit 5847915 (it says twelve runs; there are eleven). The README's notes on the power run, the bench time and the two timing tests still describe the bench before this run. The B-step's ``eco/bench_runs.json`` and ``eco/bench_runs_sticky.json`` hold a copy of the old list of runs, which still runs, but ``switch_busy`` now has other delays on its even paths, and ``switch_leave`` expects the switch at the SPE start that the B-step's first change moves. None of these files belongs to the bench, so they were left to their owners. No other test was shortened: every remaining start from reset is one that a test's checks are about.
