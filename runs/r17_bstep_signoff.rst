B-step sign-off from a clean checkout
=====================================

In the clone of run r16, pulled to commit 8802fdc, ``make -k bstep-signoff mask-compare RECORD=--record SIGNOFF_JOBS=8`` patched the sources, synthesized the patched RTL, made both changes on the base's routed database, streamed the GDS, ran the whole sign-off of ``path_selector_bstep`` and the project's own checks, and compared the masks. It took 91 minutes, and a CI run of the same commit ran beside it. The ECO stages gave the figures of run r14: 0 gates for the switch change, 14 for the sticky bit, 36 nets routed again, one antenna jumper. The sign-off ended::

  PASS  frozen       9 of 9 items passed, 1306 s
  PASS  equiv        6 of 6 items passed, 1491 s
  PASS  rtl          6 of 6 items passed, 2286 s
  PASS  gatesim      24 of 24 items passed, 3351 s
  PASS  drc          3 of 3 items passed, 3401 s
  PASS  lvs          11 of 11 items passed, 4141 s
  PASS  mutants      2 of 2 items passed, 4772 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS path_selector_bstep: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The goals hold the B-step to the base: no cell added, removed, moved or resized, and the die of the outline. The own checks and the mask comparison passed::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 3.603      57.907        6.2%
  22 passed, 0 failed
  layers that differ: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
  layers that differ outside Metal1 to Metal5 and Via1 to Via4: none
  MASK COMPARE PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (r16)
     - B-step (r17)
   * - Setup, slow corner
     - +0.223 ns
     - +0.223 ns
   * - Hold, fast corner
     - +0.090 ns
     - +0.090 ns
   * - Power on the workload run
     - 52.54 mW
     - 52.52 mW
   * - Static drop, VDD
     - 0.0425%
     - 0.0425%
   * - Lines and branches covered
     - 98.2% and 96.7%
     - 98.4% and 96.9%
   * - Mutants over all modules and in control logic
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - Bench runs on the RTL
     - 258 s, 11 runs
     - 285 s, 12 runs
   * - Idle power against full load
     - 3.601 against 57.903 mW
     - 3.603 against 57.907 mW
   * - Changed area of the masks
     - 
     - Metal2 236, Metal3 422, Metal4 1,186, Metal5 797 um2, Via1 to Via4 16 um2

The bench of this run holds the twelve runs of commit 8802fdc. The B-step bench's ``bstep_switch_leave`` was kept out of them at that commit, and fails on the patched RTL: when the old active copy leaves in the cycle in which a mid-SPE switch commits, one all-ones fill word goes out in mid-SPE (``path 9 SPE 3009 word 60 is all-ones fill``, ``signoff run --only lock,design,bench`` with the test added). The cure is a term in each of the 48 paths' fill registers, beyond the 30 spare gates of a metal-only change. The test is in the B-step's runs from the next commit on, and the miss is listed (design review B7). With it the B-step's bench, gate-level runs and mutation check fail on that run, so the B-step is not signed off at release 1.0.

With that test in the runs (commit 2719cba), ``signoff run signoff/path_selector_bstep.toml --only lock,design,bench,gatesim,coverage,mutants`` in the same clone gave::

  OPEN  bench        15 of 16 items passed, 890 s
  OPEN  mutants      0 of 1 items passed, 1786 s
  OPEN  gatesim      22 of 24 items passed, 2127 s
  ERROR coverage     1 of 2 items passed, 824 s
          error run: run test=bstep_switch,bstep_reach,bstep_switch_leave of path_selector_tb does not pass

The bench, gate-level and mutation rows of the pending list matched the failures. Coverage also needs every run to pass, so its row was added after this run and has not been seen to match in a run. The layout checks were not run again, since the layout did not change.
