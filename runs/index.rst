Runs
====

Each row is one build of the flow. Slack is at the slow corner with 5% derates and ideal clocks at placement. Hold is before repair, which belongs to the clock tree stage. Cells are after synthesis and area is the placed standard-cell area with scan and repair buffers. Run r05 has no record of its own. Its figures are those that this table gave when the run was made, and its bench results were superseded by runs r10 and r16.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
   * - `r01 <r01_first_netlist.rst>`_
     - before 72feeee
     - placement
     - -0.300
     - -0.387
     - -0.66
     - not routed
     - not routed
     - 84,348
     - 1.947
   * - `r02 <r02_pick_loop.rst>`_
     - 38d6fcd
     - placement
     - +0.468
     - 0
     - -0.658
     - not routed
     - not routed
     - 90,652
     - 2.123
   * - `r03 <r03_bank_depth.rst>`_
     - 38d6fcd at a depth of 512
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 86,516
     - 1.640 (synthesis)
   * - `r04 <r04_flow_checks.rst>`_
     - bc33dbf
     - global placement, damaged inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r05, no record written
     - 8385901
     - placement
     - +0.929
     - 0
     - -0.495
     - not routed
     - not routed
     - 100,400
     - 2.202
   * - `r06 <r06_shared_engines.rst>`_
     - 4a1a537 with a rewritten scheduler
     - synthesis and bench
     - 
     - 
     - 
     - 
     - 
     - 92,608
     - 1.733 (synthesis)
   * - `r07 <r07_reset_xcheck.rst>`_
     - 10b4e2d
     - four-state reset simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r08 <r08_routed_signoff.rst>`_
     - 3e1b4dd flow, 4a1a537 RTL
     - routed, GDS, whole sign-off
     - +0.677
     - 0
     - +0.050
     - 0 hard, 843 soft edges
     - 0
     - 100,400
     - 2.384
   * - `r09 <r09_mutants.rst>`_
     - 8385901 and 55caa60
     - mutation check
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r10 <r10_pairing_runs.rst>`_
     - 99be945
     - placement and bench
     - +0.335
     - 0
     - -0.499
     - not routed
     - not routed
     - 102,883
     - 2.249
   * - `r11 <r11_frozen_signoff.rst>`_
     - f6ee824 flow, 99be945 RTL
     - routed, GDS, whole sign-off
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0 hard, 884 soft edges
     - 0
     - 102,883
     - 2.415
   * - `r12 <r12_signoff_pass.rst>`_
     - f6ee824 flow, 99be945 RTL, ae76d04 bench
     - whole sign-off, SIGNOFF PASS
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0 hard, 884 soft edges
     - 0
     - 102,883
     - 2.415
   * - `r13 <r13_bench_time.rst>`_
     - 33b7557 bench
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r14 <r14_bstep_dry_run.rst>`_
     - 3914513 ECO stages on the base of b3dce63
     - B-step ECO, routed, partial sign-off
     - +0.019 (flow)
     - 0
     - +0.026 (flow)
     - 
     - 0
     - 102,883
     - 2.415
   * - `r15 <r15_flow_timing.rst>`_
     - b3dce63 flow
     - routed, timing report and partial sign-off
     - +0.223 (sign-off), +0.019 (flow)
     - 0
     - +0.090 (sign-off), +0.026 (flow)
     - 
     - 0
     - 102,883
     - 2.415
   * - `r16 <r16_clean_signoff.rst>`_
     - 1527485, clean checkout
     - synthesis to GDS, whole sign-off, SIGNOFF PASS, own checks
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0 hard
     - 0
     - 102,874
     - 2.415
   * - `r17 <r17_bstep_signoff.rst>`_
     - 8802fdc, clean checkout
     - B-step ECO, whole sign-off, SIGNOFF PASS, own checks, mask comparison
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 
     - 0
     - 102,463 (patched RTL)
     - 2.415
   * - `r18 <r18_release_runs.rst>`_
     - 29395fa, clone of r16 and r17
     - release runs of both revisions: base SIGNOFF PASS, B-step SIGNOFF FAIL on B7
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 
     - 0
     - 102,874 and 102,463
     - 2.415
   * - `r19 <r19_bstep_sticky.rst>`_
     - 3a07500, working build
     - B-step with the sticky bit alone: ECO, whole sign-off, SIGNOFF PASS, own checks, mask comparison
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 
     - 0
     - 102,818 (patched RTL)
     - 2.415
   * - `r20 <r20_switch_leave_cure.rst>`_
     - working build after 5a2a215
     - cures of design review B7: RTL and bench, ECO and route of the best attempt
     - -2.195 (flow)
     - -123.087
     - +0.026 (flow)
     - 
     - 0
     - 
     - 2.415
   * - `r21 <r21_release_1_1.rst>`_
     - 318ae0b, clone of r16 to r18
     - whole sign-off of both revisions at release 1.1, own checks, mask comparison
     - +0.223 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 
     - 0
     - 102,874 and 102,463
     - 2.415
   * - `r22 <r22_burst_limit.rst>`_
     - e540754 RTL, burst test of 7a473a6
     - bench: largest ingress burst without an overrun
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r23 <r23_base_revision_2.rst>`_
     - afa1797 to 17090a4, working builds
     - base revision 2: RTL cures, both benches, bursts and pick fairness, flow to routing of each RTL step
     - +0.620 (flow)
     - 0
     - +0.057 (flow)
     - 
     - 0
     - 103,630
     - 
   * - `r24 <r24_release_2_0.rst>`_
     - 17090a4, clean clone
     - whole sign-off of the base under the release bars, own checks; the B-step's result lost with its machine
     - +0.919 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 
     - 0
     - 103,621
     - 2.416
   * - `r25 <r25_release_2_0.rst>`_
     - c62822e, clean clone
     - whole sign-off of both revisions under the release bars, own checks, mask comparison: release 2.0
     - +0.919 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 
     - 0
     - 103,621 and 103,774
     - 2.416
   * - `r26 <r26_bstep_sticky_2_0.rst>`_
     - 61aebc1, clone of r25
     - the B-step with the sticky bit alone under the release bars, own checks, mask comparison; hand-off views of all three
     - +0.919 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 
     - 0
     - 103,677
     - 
   * - `r27 <r27_mutant_tests.rst>`_
     - be670a7 and 7338132, CI
     - bench tests for the mutants that survived r25
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `r28 <r28_size_estimate.rst>`_
     - 48ced83
     - synthesis, size check against the estimate of 33,000 cells
     - 
     - 
     - 
     - 
     - 
     - 103,621
     - 
   * - `r29 <r29_clock_latency.rst>`_
     - 48ced83
     - routed base as released, mean clock arrival at the registers
     - 
     - 
     - 
     - 
     - 
     - 103,621
     - 
   * - `r30 <r30_base_revision_3.rst>`_
     - 9a71293 and 55752de
     - whole sign-off of base revision 3 and of the B-step with both changes, own checks, mask comparison
     - +0.476 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 
     - 0
     - 105,770
     - 2.442
   * - `r31 <r31_round_robin_turn.rst>`_
     - 326d61f
     - whole sign-off of base revision 3 with the round-robin turn and of the B-step with both changes, own checks, mask comparison
     - +0.725 (sign-off)
     - 0
     - +0.082 (sign-off)
     - 
     - 0
     - 106,450
     - 2.456
   * - `r32 <r32_full_count_pick.rst>`_
     - f9e9bbe
     - whole sign-off of base revision 3 with the cut on a last word's place and the full-count pick, and of the B-step with both changes, own checks, mask comparison
     - +0.526 (sign-off)
     - 0
     - +0.063 (sign-off)
     - 
     - 0
     - 107,825
     - 2.473
   * - `r33 <r33_guard_room.rst>`_
     - 1f1ffe4 and b6ab02d
     - base sign-off stopped after the bench build timed out, partial runs of every other check of the base and of the layout checks of both B-steps, own checks of the base, mask comparison, CI
     - +0.571 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 
     - 0
     - 107,604
     - 2.465
   * - `r34 <r34_cut_mark.rst>`_
     - 4e2314b and 4b4f82f
     - whole sign-off of base revision 3 with the packer's cut mark and of the B-step with both changes, partial runs covering every check of the sticky-only B-step, own checks, mask comparison, views
     - +0.525 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 
     - 0
     - 107,434
     - 2.476
