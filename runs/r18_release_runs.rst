Release runs of both revisions
==============================

``signoff run --release`` applies the release bars: nothing may stay open, and the pending list excuses no failure. Each run below judged the layouts that the clean clone of runs r16 and r17 had built, in that clone, pulled to commit 29395fa (release 1.0). The base's RTL, bench, constraints and flow are those of commit 1527485, and the clone's B-step was made again from them by ``make bstep-source``, which found nothing to redo. Each run used 8 cores, and one ran at a time.

Base
----

``signoff run signoff/path_selector.toml --release -j 8`` took 65 minutes and ended::

  PASS  bench        15 of 15 items passed, 266 s
  PASS  slack        42 of 42 items passed, 649 s
  PASS  coverage     3 of 3 items passed, 877 s
  PASS  power        4 of 4 items passed, 1398 s
  PASS  ir           2 of 2 items passed, 2311 s
  PASS  gatesim      22 of 22 items passed, 2653 s
  PASS  lvs          11 of 11 items passed, 3177 s
  PASS  drc          3 of 3 items passed, 3308 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  mutants      2 of 2 items passed, 3898 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS path_selector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The record check compared the run's figures with the base's row of ``runs/signoff.csv`` (run r16) and found each within its bound: setup +0.223 ns, hold +0.090 ns, power 52.54 mW. The two surviving mutants are the two of run r16. The lock check had nothing to compare in the clone. The base of release 1.0 therefore passes the release bars.

B-step
------

``signoff run signoff/path_selector_bstep.toml --release -j 8`` ran next on the B-step with both changes, whose runs hold ``bstep_switch_leave`` (design review B7). It took 59 minutes and ended::

  FAIL  bench        15 of 16 items passed, 454 s
          fail run/test=bstep_switch,bstep_reach,bstep_switch_leave: BENCH FAIL, after: test bstep_switch: 79844 egress words, 0 errors, 151502 cycles
  ERROR coverage     1 of 2 items passed, 422 s
          error run: run test=bstep_switch,bstep_reach,bstep_switch_leave of path_selector_tb does not pass
  PASS  frozen       9 of 9 items passed, 1269 s
  PASS  equiv        6 of 6 items passed, 1526 s
  ERROR mutants      0 of 1 items passed, 1703 s
          error run: with no mutant on, run test=bstep_switch,bstep_reach,bstep_switch_leave of path_selector_tb does not pass on the RTL
  PASS  ir           2 of 2 items passed, 2949 s
  FAIL  gatesim      22 of 24 items passed, 2953 s
  PASS  lvs          11 of 11 items passed, 3011 s
  PASS  drc          3 of 3 items passed, 3492 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL path_selector_bstep (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels, faults

Each of the four failures is the run that holds ``bstep_switch_leave``, and the run printed the matching row of the pending list beside each, the coverage row included, which is thus seen to match. Every layout, timing, power and equivalence check passed, with the figures of run r17: setup +0.223 ns, hold +0.090 ns, power 52.52 mW, no cell added, removed, moved or resized. The B-step of release 1.0 therefore fails the release bars on design review B7 alone.

The configuration ran as committed at 29395fa. Commit 956e10b later made the B-step's layout folder a variable of the configuration, whose default is the folder that this run read.
