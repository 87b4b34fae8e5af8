Whole sign-off with the extended bench
========================================

The whole sign-off ran again on the same routed layout as run r11 (flow of commit f6ee824, RTL of commit 99be945), with the bench of commit ae76d04 and the pending list of commit dbbd7fe, by ``make signoff-run RECORD=--record SIGNOFF_JOBS=6`` from commit ac9a5b8. It took 93 minutes and ended::

  PASS  mutants      2 of 2 items passed, 5520 s
          note: survivor 23 (all): rtl/lane_pointer_interpreter.sv:419: bit 1 of a constant inverted in 'stage_ais_count == 2'd3', ...
          note: survivor 93 (control): rtl/read_scheduler.sv:733: u_scheduler.g_path[10].fill_q stuck at 0 in '!fill_q', ...
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS path_selector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed with the figures of run r11, which the same layout gave. The figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Mutants over all modules
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - Mutants in control logic
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - Power on the bench's workload run, typical corner
     - 52.54 mW
     - 40.23 mW
   * - Static drop, VDD
     - 0.0425%
     - 0.0408%

The power figure fell because the run ``test=workload,join_leave`` now also holds ``join_leave``, in which only four paths carry traffic, so its activity is no longer that of full load alone. The static drop follows the power. The project's idle power check takes its own window of the ``workload`` test and is not affected. Moving ``join_leave`` to another run would give the sign-off a full-load figure again, and is listed as open.

The two surviving mutants change nothing at the ports, as run record r11 explains.
