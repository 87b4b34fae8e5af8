B-step with the sticky bit alone at release 2.0
===============================================

The B-step with the sticky overrun bit alone is the B-step that stands if mid-frame switching is not approved. Its record in ``runs/signoff.csv`` still held release 1.0's setup slack, so ``signoff run signoff/path_selector_bstep_sticky.toml --only slack --record`` in the clone of run r25 first renewed setup and hold from its new layout (commit 61aebc1, +0.919 and +0.084 ns). The clone was then pulled to that commit and ran ``make -k bstep-signoff mask-compare BSTEP_DIR=build/bstep_sticky BSTEP_GDS=build/bstep_sticky/flow/6_final.gds SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on the routed base of run r25. A CI run of another commit ran beside it, so its times are long.

The sticky bit's stage took 14 spare gates, 41 pins rewired and 34 nets touched, as in run r25, and the route stage routed the touched nets again, 10,937 um in all, with 0 router violations. The sign-off ended::

  PASS  bench        15 of 15 items passed, 708 s
          note: the runs took 410 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        42 of 42 items passed, 1076 s
  PASS  coverage     3 of 3 items passed, 1612 s
  PASS  frozen       9 of 9 items passed, 1914 s
  PASS  power        4 of 4 items passed, 2344 s
  PASS  gatesim      22 of 22 items passed, 4214 s
  PASS  ir           2 of 2 items passed, 4807 s
  PASS  lvs          11 of 11 items passed, 5400 s
  PASS  mutants      2 of 2 items passed, 6530 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS path_selector_bstep_sticky: 30 passed; not applicable: lock, rebuilt, levels, faults

Its bench holds the eleven runs of ``eco/bench_runs_sticky.json``, the base's runs with the sticky-bit tests. Setup was +0.919 ns, hold +0.084 ns fast and +0.220 ns slow, power 51.83 mW on the workload run, static drop 0.0454% of VDD, coverage 98.7% of lines and 97.4% of branches, and the mutation check caught 28 of 30 and 19 of 20, with the three survivors of run r25. The own checks and the mask comparison passed::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 2.960      57.168        5.2%
  limit 15% of full load: PASS
  22 passed, 0 failed
  layers that differ: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
  layers that differ outside Metal1 to Metal5 and Via1 to Via4: none
  MASK COMPARE PASS

``make`` exited 0. Base revision 2's scheduler cures erratum E1 in this configuration too, since it keeps the base's switch at J1, so ``switch_repick`` passes here where it failed at release 1.1 (run r21).

Passing ``BSTEP_GDS`` on make's command line made the GDS stage run again on an unchanged DEF, because the stage's settings matched every variable ending in ``_GDS``. Commit 632be7d names the two that the merge reads.

Hand-off views
--------------

In the same clone, ``make views`` built the hand-off views of the base, the B-step and the B-step with the sticky bit alone from the layouts of runs r25 and r26, in 121, 142 and 123 s, while CI ran beside them. Each set holds the GDS, LEF, netlist, SPEF at three RC corners, Liberty at the slow, typical and fast corners and the SDC of both modes, and each passed its eight view checks (LEF, netlist, SPEF, three Liberty and two SDC).
