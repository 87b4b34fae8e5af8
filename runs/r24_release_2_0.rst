Release 2.0 sign-off, first try
===============================

A new clone of commit 17090a4 with an empty ``build/`` ran ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12``. It synthesized base revision 2, laid it out with the unchanged flow, ran the whole sign-off under the release bars, the project's own checks, and then the same for the B-step with both changes and the mask comparison. The routed DEF and the synthesized netlist equal those of the working build byte for byte, so run r23's flow figures and layout picture are those of this layout.

Base
----

The base's run took 69 minutes, most of it the mutation check, and ended::

  PASS  bench        15 of 15 items passed, 333 s
  PASS  coverage     3 of 3 items passed, 728 s
  PASS  slack        42 of 42 items passed, 734 s
  PASS  power        4 of 4 items passed, 1911 s
  PASS  gatesim      22 of 22 items passed, 2065 s
  PASS  ir           2 of 2 items passed, 2841 s
  PASS  lvs          11 of 11 items passed, 2952 s
  PASS  drc          3 of 3 items passed, 3117 s
  PASS  mutants      2 of 2 items passed, 4155 s
  PASS  goals        3 of 3 items passed, 0 s
  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: 0.9193, recorded as 0.22294 (within 0.189)
  SIGNOFF FAIL path_selector (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check passed but the record, whose setup slack had been written from release 1.0's layout. The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it. ``signoff lock`` in the working tree gave ``LOCK PASS``. The record was renewed from the same layout in the working build with ``signoff run --only slack --record`` for each revision (commit c62822e), which changed only setup and hold. ``make signoff`` exited non-zero, as it now must on any verdict but SIGNOFF PASS.

The own checks passed::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 2.959      57.167        5.2%
  limit 15% of full load: PASS
  22 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Release 2.0 (r24)
   * - Cells after synthesis
     - 102,874
     - 103,621
   * - Setup, slow corner
     - +0.223 ns
     - +0.919 ns
   * - Hold, fast and slow corners
     - +0.090 and +0.261 ns
     - +0.084 and +0.220 ns
   * - Power on the workload run
     - 52.54 mW
     - 51.83 mW
   * - Static drop
     - 0.0425%
     - 0.0454%
   * - Lines and branches covered
     - 98.2% and 96.7%
     - 98.6% and 97.4%
   * - Mutants over all modules and in control logic
     - 29 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Bench runs on the RTL
     - 258 s
     - 365 s
   * - Idle against full load
     - 3.601 against 57.903 mW
     - 2.959 against 57.167 mW
   * - Band density west and east
     - 52.5% and 51.6% (r11)
     - 52.8% and 53.0%
   * - Spare share
     - 1.77%
     - 1.78%

Three mutants survived: a constant of the AIS-P frame count in the pointer interpreter (mutant 24), the commit term of the overrun test in path 32's next state (mutant 25, a write at a full count in the cycle of a commit), and an inverted test of the invalid-pointer count (mutant 111, control logic). None has a better test yet. Mutant 25 is new with base revision 2.

B-step
------

The machine running the clone was shut down during the B-step's sign-off, and its build folder was lost with it, so the B-step's result was never read. The B-step was judged again in run r25.
