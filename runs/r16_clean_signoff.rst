Base sign-off from a clean checkout
===================================

A new clone of commit 1527485, with an empty ``build/``, ran ``make -k base-signoff RECORD=--record SIGNOFF_JOBS=7``. It rebuilt the base from synthesis to the GDS, ran the whole sign-off and then the project's own checks, and took 103 minutes. The DEF that it routed is byte for byte the one that the working build of commit 33b7557 routed, so the flow repeats exactly, and this layout is the base of the B-step. The sign-off ended::

  PASS  slack        42 of 42 items passed, 964 s
  PASS  power        4 of 4 items passed, 2133 s
  PASS  lvs          11 of 11 items passed, 3312 s
  PASS  drc          3 of 3 items passed, 3531 s
  PASS  gatesim      22 of 22 items passed, 4051 s
  PASS  ir           2 of 2 items passed, 4103 s
  PASS  mutants      2 of 2 items passed, 5238 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS path_selector: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which has no copy of the locked limits beside it, and the limits that the configuration includes are those of this repository. The own checks passed::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 3.601      57.903        6.2%
  limit 15% of full load: PASS
  22 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r16
   * - Setup, slow corner
     - +0.223 ns
     - +0.223 ns
   * - Hold, fast corner
     - +0.090 ns
     - +0.090 ns
   * - Power on the bench's workload run
     - 40.23 mW
     - 52.54 mW
   * - Static drop, VDD
     - 0.0408%
     - 0.0425%
   * - Lines and branches covered
     - 98.0% and 96.5%
     - 98.2% and 96.7%
   * - Mutants over all modules and in control logic
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20
   * - Mutation check
     - 5,520 s
     - 5,238 s
   * - Bench runs on the RTL
     - 285 s
     - 258 s
   * - Idle power against full load
     - 3.602 against 57.914 mW
     - 3.601 against 57.903 mW

The power check reads the run ``test=workload`` alone again, so power and drop are back at their full-load figures of run r11. The bench's eleven runs still take 258 s against 40 s, and the mutation check is most of the run's time. ``runs/signoff.csv`` is renewed from this run.
