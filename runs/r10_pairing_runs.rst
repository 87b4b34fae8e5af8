Pairing runs, overrun guard and the bench of the second review
================================================================

A second reading of the plan gave six cases (DR12 to DR17 in the design review). Each was first run on the design as it stood, then the two that the design did not meet were fixed at their cause.

Cases and outcome
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Before the fix
     - After
   * - One copy from reset with the other cut, and a new pointer on it in service
     - ``lone_copy``
     - passes, the lone-copy start was already in the RTL
     - passes
   * - Repaired copy 63 and 78 words behind the active one
     - ``late_join``
     - passes, pairs are decided at the later J1 from the B3 bytes of the SPEs before
     - passes
   * - Switch while the pending copy's bank is written
     - ``switch_busy``
     - passes, the pending bank was already masked
     - passes, and fails with 6,355 errors on a copy of the RTL without that mask
   * - Later copy drifting beyond reach, or stopping before its defect
     - ``overrun_guard``, ``registers``
     - the good copy overran and left
     - passes
   * - Single B3 errors, four in a row, and wrong pairs at 100 us
     - ``b3_errors``
     - a single B3 error failed a good pair
     - passes
   * - Switch of a path beyond reach in the B-step
     - none yet
     - the base condition holds the term that keeps such a path at J1
     - the B-step is not built

Fixes
-----

A pairing is now confirmed by 8 matching pairs in a row at one delay and fails on 4 mismatches in a row. Each path record keeps a 4-bit run and a 3-bit miss count. A copy joins only at the confirming pair, so the early join on a pair without B3 bytes is gone.

When both copies are waited for and one holds 84 unsent words while the other lacks the next word, the other copy leaves and the path is flagged beyond reach. The first version acted one word late, because its condition was not in the path's clock enable. The bench's ``overrun_guard`` run also showed that after a stall of every path the hungry paths, which were granted by fixed priority, starved the high path numbers. Those were not picked for more than 130 cycles, overran, and sent wrong data afterwards (paths 35 to 47 in that run). Hungry paths are now taken round-robin from the pick register. With both changes every bench run passes.

The reference model showed that the earlier copy leads by up to the delay plus two words within an SPE, because the last word of every SPE holds 3 bytes. At 82 words it held 84 and the guard acted within reach, so the reach is now 81 words (51.7 us).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r08 RTL)
     - After (RTL 99be945)
   * - Cells after synthesis
     - 100,400
     - 102,883
   * - Cells without buffers and ties (sign-off size figure)
     - 94,079
     - 97,240 (limit 99,000)
   * - Registers
     - 21,497
     - 21,785
   * - Placed setup, slow corner
     - +0.624 ns
     - +0.335 ns
   * - Bench runs, all in Verilator
     - 12 runs, 75 to 99 s each
     - 12 runs holding 18 tests, 260 s in all
   * - Coverage
     - 3 of 3 (r08)
     - 3 of 3

The sign-off bench and coverage ran with ``signoff run signoff/path_selector.toml --only lock,design,bench,coverage,mutants``. The mutation result is recorded in the whole sign-off of run r11.

Not run here: the B-step case, which waits for the B-step itself, and any count of overrun events above zero, which no input can cause once the guard works.
