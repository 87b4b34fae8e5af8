Release 2.0 sign-off
====================

The machine of run r24 had been replaced, so nothing of that run's build was left. A new clone of commit c62822e, whose record ``runs/signoff.csv`` holds the setup and hold of base revision 2, ran ``make -k signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` with an empty ``build/``. It synthesized base revision 2, laid it out with the unchanged flow, ran the whole sign-off of the base under the release bars and the project's own checks, then patched the sources of the B-step, made both changes on the new routed base by the ECO stages, ran the B-step's whole sign-off and own checks, and compared the masks. ``make`` exits non-zero unless every verdict is SIGNOFF PASS and every own check passes.

Base
----

Synthesis and the flow took 7 minutes to the GDS, and the sign-off 52 minutes, of which the mutation check took the last 10. It ended::

  PASS  bench        15 of 15 items passed, 343 s
          note: the runs took 314 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        42 of 42 items passed, 621 s
  PASS  coverage     3 of 3 items passed, 794 s
  PASS  power        4 of 4 items passed, 1361 s
  PASS  gatesim      22 of 22 items passed, 1667 s
  PASS  ir           2 of 2 items passed, 2197 s
  PASS  lvs          11 of 11 items passed, 2201 s
  PASS  drc          3 of 3 items passed, 2509 s
  PASS  mutants      2 of 2 items passed, 3138 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS path_selector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every figure equals that of run r24. That run's DEF was lost with its machine, so the two layouts were not compared byte for byte. The lock check had nothing to compare in the clone, and ``signoff lock`` in the working tree gave ``LOCK PASS``. The own checks passed::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 2.959      57.167        5.2%
  limit 15% of full load: PASS
  22 passed, 0 failed

The scan shift traced 22,061 scan flops on 16 chains, 1,454 to 1,476 on ``clk`` and 52 on ``reg_clk``, each with the latency of its traced length. The spares are 3,192 cells, 1.78% of the cell area, with 228 spare flops and some in every ninth of the core. ``make pick-loop`` on the run's slow parasitics read 150 registers in the pick loop and a worst path of 27 levels, of which 5 buffers or inverters, with +2.042 ns of slack, and up to 29 levels on the others.

The mutation check caught 28 of 30 mutants over all modules and 19 of 20 in control logic. Three survived::

  note: survivor 24 (all): rtl/lane_pointer_interpreter.sv:419: bit 1 of a constant inverted in 'stage_ais_count == 2'd3', in the logic of g_lane[1].u_interpreter.pointer_next (Yosys's $eq, pin B, bit 1 of 2)
  note: survivor 25 (all): rtl/read_scheduler.sv:471: 'committed && reading[c]' stuck at 0 in '!(committed && reading[c])', in the logic of u_scheduler.g_path[32].overrun_now
  note: survivor 111 (control): rtl/lane_pointer_interpreter.sv:411: 'stage_invalid_count == 3'd7' inverted, in the logic of g_lane[0].u_interpreter.pointer_next

No test yet kills mutants 25 and 111. Mutant 24 is the AIS-P count of run r11, which changes nothing at the ports.

B-step
------

The ECO stages took 2 minutes on the routed base. The switch change held the SPE-start term of the switch condition at 1 with one pin of ``u_scheduler.picked_first``'s load rewired to a spare tie, 0 gates. The sticky bit took 14 spare gates, 41 pins rewired and 34 nets touched. The route stage routed the touched nets again, 11,099 um in all, with 0 router and 0 antenna violations. The sign-off took 64 minutes and ended::

  PASS  bench        16 of 16 items passed, 317 s
          note: the runs took 340 s in all; over 40 s makes gatesim and mutants slow
  PASS  slack        42 of 42 items passed, 544 s
  PASS  equiv        6 of 6 items passed, 581 s
  PASS  coverage     3 of 3 items passed, 1021 s
  PASS  frozen       9 of 9 items passed, 1100 s
  PASS  power        4 of 4 items passed, 1529 s
  PASS  rtl          6 of 6 items passed, 1759 s
  PASS  gatesim      24 of 24 items passed, 1934 s
  PASS  ir           2 of 2 items passed, 2193 s
  PASS  drc          3 of 3 items passed, 2751 s
  PASS  lvs          11 of 11 items passed, 2813 s
  PASS  mutants      2 of 2 items passed, 3713 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS path_selector_bstep: 30 passed; not applicable: lock, rebuilt, levels, faults

Its bench holds the twelve runs of ``eco/bench_runs.json``, with ``bstep_switch_leave``, ``switch_race`` and ``switch_repick``. The frozen table and goals hold the B-step to the base: no cell added, removed, moved or resized. The same three mutants survived. The own checks and the mask comparison passed::

  XCHECK 0 unknown control samples, 0 unknown egress data samples over 16000 cycles
  scan shift PASS
  standard cells                 2.960      57.170        5.2%
  limit 15% of full load: PASS
  22 passed, 0 failed
  layers that differ: Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0, Metal5 67/0
  layers that differ outside Metal1 to Metal5 and Via1 to Via4: none
  MASK COMPARE PASS

``make`` exited 0. The whole run took 2 hours 24 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - B-step
   * - Cells after synthesis
     - 103,621
     - 103,774 (patched RTL; the layout keeps the base's cells)
   * - Setup, slow corner
     - +0.919 ns
     - +0.919 ns
   * - Hold, fast and slow corners
     - +0.084 and +0.220 ns
     - +0.084 and +0.220 ns
   * - Power on the workload run
     - 51.83 mW
     - 51.79 mW
   * - Static drop, VDD
     - 0.0454%
     - 0.0454%
   * - Lines and branches covered
     - 98.6% and 97.4%
     - 98.5% and 97.2%
   * - Mutants over all modules and in control logic
     - 28 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - Bench runs on the RTL
     - 314 s, 11 runs
     - 340 s, 12 runs
   * - Idle against full load
     - 2.959 against 57.167 mW
     - 2.960 against 57.170 mW
   * - Band density west and east
     - 52.8% and 53.0%
     - 52.8% and 53.0%
   * - Spare share
     - 1.78%
     - 1.78%, as counted by the same check

Not run: the DRC deck's extra rules and its density checks, which the sign-off leaves out above 10,000 cells, and the B-step with the sticky bit alone, which run r26 judged.
