Flow timing against sign-off
============================

On the routed layout of run r11 the flow's own report read setup +0.623 ns at the slow corner, and sign-off read +0.223 ns on the same layout. The flow extracted the wires with the kit's nominal rules and read the same parasitics at both corners. Sign-off takes capacitance 12% up at the slow corner and 12% down at the fast one. The platform's RC script also sets 2 ohm a cut in the database, where the technology LEF gives 20 ohm on Via1 to Via4. Both modes carry the 5% derates in their constraints, so the derate was not a cause.

The final report (``flow/scripts/final_report.tcl``) now restores the LEF's cut resistance before extraction and scales the capacitance of the slow and fast parasitics. The figures below come from the flow's report on the base rebuilt at commit b3dce63, whose layout gives the sign-off figures of run r11 (``signoff run --only slack,electrical``).

.. list-table::
   :header-rows: 1

   * - Report
     - Setup, slow corner
     - Hold, fast corner
   * - Sign-off
     - +0.223 ns
     - +0.090 ns
   * - Flow before, nominal parasitics, 2 ohm a cut
     - +0.623 ns
     - +0.048 ns
   * - Flow with 20 ohm a cut alone
     - +0.606 ns
     - +0.036 ns
   * - Flow after, 20 ohm a cut and scaled capacitance
     - +0.019 ns
     - +0.026 ns

The capacitance scale makes most of the difference, since the worst path drives nets of 120 to 130 fF with single-strength cells. The flow now reads 0.204 ns of setup and 0.064 ns of hold below sign-off on the same path (``g_path[8].active_q`` to ``eligible_q``). The gap is spread over every cell of the path and the clock reconvergence credit (0.343 ns in the flow, 0.243 ns in sign-off), so it lies in the two timers and extractors and was not narrowed further. The flow is no longer optimistic, which is what the ECO stages need when they judge a patch with it.

Pick loop
---------

``make pick-loop`` times the loop of the pick registers, the committed path, the round-robin mask and the hungry flags on the routed netlist, with the slow parasitics of the same sign-off run. The five worst paths all run from ``picked_last`` to ``pick_path``::

  pick loop: u_scheduler.picked_last[38] -> u_scheduler.pick_path[1] slack 1.228 ns, 23 levels of which 8 buffers or inverters
  pick loop: u_scheduler.picked_last[38] -> u_scheduler.pick_path[5] slack 1.336 ns, 22 levels of which 7 buffers or inverters
  pick loop: u_scheduler.picked_last[32] -> u_scheduler.pick_path[3] slack 1.361 ns, 29 levels of which 8 buffers or inverters
  pick loop: u_scheduler.picked_last[38] -> u_scheduler.pick_path[2] slack 1.421 ns, 25 levels of which 7 buffers or inverters
  pick loop: u_scheduler.picked_last[38] -> u_scheduler.pick_path[0] slack 1.605 ns, 24 levels of which 8 buffers or inverters

The loop exceeds the plan's 22 levels, but it meets setup with more than 1.2 ns to spare, and the design's worst path lies elsewhere.
