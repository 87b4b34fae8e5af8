Release 1.1 sign-off
====================

Commit 318ae0b adds to release 1.0 an assertion in the scheduler, the bench's tests ``switch_race`` and ``switch_repick``, their rows in the pending list, and the undelivered repair of run r20. In the clone of runs r16 to r18, pulled to that commit, ``make -k signoff SIGNOFF_JOBS=8`` ran the whole sign-off of the base and the B-step with the project's own checks and the mask comparison. Synthesis ran again and wrote the netlist of runs r16 and r17 byte for byte, because the assertion is not synthesized, so no layout stage and no ECO stage ran again. The lock check found no locked limits beside the clone and was not applicable.

Base
----

The sign-off took 55 minutes and ended::

  OPEN  bench        14 of 15 items passed, 816 s
  OPEN  coverage     1 of 2 items passed, 822 s
  OPEN  mutants      0 of 1 items passed, 2272 s
  OPEN  gatesim      20 of 22 items passed, 2790 s
  SIGNOFF OPEN path_selector (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults

All four open checks fail on the run that holds ``switch_repick``, each beside its row of the pending list. On the RTL the new assertion stops it::

  %Error: read_scheduler.sv:738: Assertion failed in path_selector_tb.dut.u_scheduler.g_path[36].read_copy_waited

and on both netlists, which hold no assertion, the bench's own check of the egress words::

  ERROR cycle 671243: switch_repick: path 36, where A leaves in the commit cycle of the switch, sends an all-ones fill word in SPE 4011 at edge 671243, 6 edges after the edge that sampled A's line defect

Coverage and mutation need every run to pass, so neither gave a figure. Every other check passed with the figures of run r16: setup +0.223 ns at the slow corner, hold +0.090 ns at the fast corner, 52.54 mW on the workload, a static drop of 0.0425%, no router or DRC violation, 9,408 egress words a frame and 8 cycles of uncontended latency. The bench's runs took 215 s against the 40 s of the sign-off's bench rules.

The project's own checks of the base passed as in run r16: the four-state reset check with no unknown sample, the scan shift through all 16 chains, idle power 3.601 against 57.903 mW (6.2%), and the 22 items of the routed layout check.

B-step
------

The sign-off of ``path_selector_bstep`` took 58 minutes and ended::

  OPEN  coverage     1 of 2 items passed, 365 s
  OPEN  bench        14 of 16 items passed, 377 s
  OPEN  mutants      0 of 1 items passed, 1432 s
  OPEN  gatesim      20 of 24 items passed, 3267 s
  SIGNOFF OPEN path_selector_bstep (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

The four open checks fail on two runs, each beside its row of the pending list: the run that holds ``switch_repick``, where the assertion stops path 36, and the run that holds ``bstep_switch_leave``, where it stops path 9 (design review B7). Both fail on the two netlists from every start. The frozen table and the goals passed, so no cell was added, moved, resized or removed, and every other check passed with the figures of run r17: setup +0.223 ns, hold +0.090 ns, 52.52 mW, a static drop of 0.0425% and no router or DRC violation. The patched RTL synthesized to 102,463 cells. The bench's runs took 206 s.

The B-step's own checks passed as in run r17: the four-state reset check, the scan shift through all 16 chains, idle power 3.603 against 57.907 mW (6.2%) and the routed layout check. The mask comparison passed, with differences on Metal2 to Metal5 and Via1 to Via4 alone::

  layers that differ: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
  layers that differ outside Metal1 to Metal5 and Via1 to Via4: none
  MASK COMPARE PASS

The whole run took 129 minutes and ended with exit status 0, as SIGNOFF OPEN does.

B-step with the sticky bit alone
--------------------------------

After the release, ``make -k bstep-signoff BSTEP_DIR=build/bstep_sticky SIGNOFF_JOBS=8`` judged the B-step with the sticky overrun bit alone in the working build of commit 7b1ee37, on the layout of run r19, which no stage made again. It took 64 minutes and ended::

  OPEN  bench        14 of 15 items passed, 296 s
  OPEN  coverage     1 of 2 items passed, 329 s
  OPEN  mutants      0 of 1 items passed, 2058 s
  OPEN  gatesim      20 of 22 items passed, 3375 s
  SIGNOFF OPEN path_selector_bstep_sticky (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

Its copies switch at J1 as in the base, and the run of ``switch_repick`` fails on path 36 as in the base, on the RTL and both netlists, each beside its new row of the pending list. The lock check compared the locked limits and passed. Every other check passed with the figures of run r19: setup +0.223 ns, hold +0.090 ns, 52.55 mW and 102,818 cells after synthesis. The bench's runs took 236 s. Its own checks passed as in run r19: the four-state reset check, the scan shift through all 16 chains, idle power 3.602 against 57.906 mW (6.2%) and the routed layout check. The mask comparison was not repeated, since no layout stage ran.

Not run
-------

``signoff run --release`` was not run on either revision, since it cannot pass with open items. ``.ci/run`` on a clean clone of commit 6da9008 passed in 15 minutes, against 32 at release 1.0, because the mutation check now stops at the run that fails with no mutant on.
