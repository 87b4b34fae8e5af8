B-step with the sticky overrun bit alone
========================================

The B-step's switch at the aligned word awaits the customer's approval of mid-frame switching, and it is the change that design review B7 faults. This run made and judged the B-step with the other change alone, as ``make bstep-gds BSTEP_DIR=build/bstep_sticky`` builds it and ``signoff/path_selector_bstep_sticky.toml`` judges it, with the same frozen table and goals as the delivered B-step. It ran in the working build of commit 3a07500, on the routed base that runs r15 and r16 built byte for byte.

ECO
---

The sticky bit's stage took the same spares as in runs r14 and r17: the spare flop ``spare_96_flop``, 51 um from the register that it replaces in the read path, and 13 spare gates, 14 gates in all against the bound of 30. Its report reads ``gates 14 (limit 30), pins rewired 41, nets touched 34``. The route stage destroyed and routed again the touched nets, 9,064 um in all, with no router violation and no antenna violation after repair. The worst setup slack on a touched net was +0.75 ns at the register's next state, and the worst hold slack +0.168 ns.

Sign-off
--------

``make bstep-signoff-run BSTEP_DIR=build/bstep_sticky SIGNOFF_JOBS=8 RECORD=--record`` ended::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        15 of 15 items passed, 277 s
  PASS  slack        42 of 42 items passed, 787 s
  PASS  coverage     3 of 3 items passed, 922 s
  PASS  equiv        6 of 6 items passed, 1034 s
  PASS  frozen       9 of 9 items passed, 1298 s
  PASS  power        4 of 4 items passed, 1756 s
  PASS  ir           2 of 2 items passed, 2577 s
  PASS  drc          3 of 3 items passed, 2960 s
  PASS  gatesim      22 of 22 items passed, 3073 s
  PASS  lvs          11 of 11 items passed, 3076 s
  PASS  mutants      2 of 2 items passed, 4036 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS path_selector_bstep_sticky: 30 passed; not applicable: rebuilt, levels, faults, record

It took 67 minutes. The lock check compared the locked limits in this working copy. The bench held the eleven runs of ``eco/bench_runs_sticky.json``, which the sticky bit's tests join, and took 207 s. Its figures, first written to ``runs/signoff.csv`` by this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sticky bit alone (r19)
     - Both changes (r17)
   * - Setup, slow corner
     - +0.223 ns
     - +0.223 ns
   * - Hold, fast corner
     - +0.090 ns
     - +0.090 ns
   * - Power on the workload run
     - 52.55 mW
     - 52.52 mW
   * - Lines and branches covered
     - 98.4% (1,083 of 1,101) and 96.9% (441 of 455)
     - 98.4% and 96.9%
   * - Mutants over all modules and in control logic
     - 29 of 30 and 19 of 20, the survivors of the base
     - 29 of 30 and 19 of 20
   * - Cells after synthesis of the patched RTL
     - 102,818
     - 102,463

The goals held it to the base as they hold the delivered B-step: no cell added, removed, moved or resized.

Own checks and masks
--------------------

``make bstep-own-checks BSTEP_DIR=build/bstep_sticky`` and ``make mask-compare BSTEP_GDS=build/bstep_sticky/flow/6_final.gds MASK_DIR=build/bstep_sticky/mask`` gave::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 3.602      57.906        6.2%
  limit 15% of full load: PASS
  22 passed, 0 failed
  layers that differ: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
  layers that differ outside Metal1 to Metal5 and Via1 to Via4: none
  MASK COMPARE PASS

The changed areas are 225 um2 on Metal2, 396 on Metal3, 1,189 on Metal4, 843 on Metal5 and 16 on Via1 to Via4, close to those of run r17.

Two earlier runs
----------------

Two runs before this one were stopped once their verdict was spoiled by the configuration. The first judged this layout with the delivered B-step's configuration: its coverage check failed because the pending row ``path_selector_bstep:coverage:run`` excused nothing. The second gave the configuration another name through a variable: its bench, coverage and gate-level checks still failed on the delivered B-step's pending rows, which follow the configuration file. Every other check that each had reached passed. Commit 3a07500 therefore gave this set of changes a configuration file of its own.
