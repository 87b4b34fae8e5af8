Base revision 3: layout and whole sign-off of both revisions
============================================================

Run r30 built base revision 3 from an empty build folder and judged it, then made and judged the B-step with both changes on its routed base. The base's sources are those of commit 9a71293; the B-step's ECO script for the sticky bit is that of commit 55752de, whose other files are those of 9a71293. Every step ran with the thread counts that the make files pin, and the whole sign-off with ``SIGNOFF_JOBS=8``.

Base
----

``make gds picture-final`` ran synthesis, floorplan, placement, spare cells, clock tree, routing and the GDS in 3 min 11 s. The router reported 0 violations, and its own timing gave setup +0.215 ns at the slow corner. ``make picture-final`` drew ``doc/images/layout.png`` from the routed DEF.

``make -k base-signoff RECORD=--record SIGNOFF_JOBS=8`` took 65 min 37 s, with CI running beside it for 42 minutes of that time. The verdict line was::

  SIGNOFF OPEN path_selector (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

Every check but ``size`` passed, among them lock, bench (16 of 16 items), coverage, equivalence, gate-level simulation (24 of 24), mutants, slack, electrical, DRC, LVS, IR and crossings. Excerpts of ``build/signoff/path_selector/report.json``::

  slack     setup/func/slow_1p08V_125C  0.47639 ns, g_lane[2].u_packer.word_path[1]$_DFFE_PP0P_/Q to u_scheduler.event_cut[2]$_DFFE_PP0P_/D
  slack     hold/func/slow_1p08V_125C   0.21918 ns, reg_req to u_register_file.request_sampled$_DFF_PP0_/D
  slack     removal/shift/fast_1p32V_m40C 0.064477 ns, reg_rst_n to u_port_reset.first_stage$_DFF_PN0_/RESET_B
  coverage  lines 98.601 % (1128 of 1144), branches 97.669 % (461 of 472)
  mutants   all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
  size      cells 100,577 (at most 49500), buffers and ties aside; 33000 planned  [pending]
  power     50.37 mW on the run test=workload,reset_in_access,delay_without_pair,short_line_defect, typ_1p20V_25C
  ir        drop/VDD 0.057583 % (at most 3), drop/VSS 0.042 %
  placement utilisation 57.78 %

The surviving mutants were 18 (``read_scheduler.sv`` line 602, ``first`` inverted in the stale term), 25 (``lane_pointer_interpreter.sv`` line 419, the AIS-P count compared with 1 in place of 3), 26 (``read_scheduler.sv`` line 482, the commit term of the overrun test held at 0), and in control logic 90 (line 654, the waited flag of the pending copy inverted in the handover), 95 (line 776, the fill flag held at 0 in the switch's ready term) and 96 (line 552, the held count compared with 1 in place of 0 in ``holds_word``). Synthesis gave 105,770 cells.

The project's own checks on the base passed: ``make xcheck``; ``make scan-shift`` through all 16 chains (15 on ``clk`` of 1,464 to 1,484 flops, one on ``reg_clk`` of 54); ``make idle-power`` with 2.996 mW idle against 57.784 mW at full load, 5.2%, at the typical corner; ``make check-final`` with 22 of 22 items, band densities 52.5% west and 53.2% east, spares 1.79% of the cell area and 232 spare flops, every ninth of the core holding some.

``make pick-loop`` on the sign-off's slow parasitics found the pick loop's five worst paths at 25 to 28 levels with +2.277 ns of setup slack. ``make clock-latency``, with the flow's parasitics of each corner, gave the mean clock arrival at the registers as 2.378 ns for ``clk`` and 0.690 ns for ``reg_clk`` at the slow corner, and 1.023 ns and 0.296 ns at the fast one.

B-step with both changes
------------------------

The first ECO of the sticky bit on this base, in the form of commit 9a71293, chose spare flop ``spare_70_flop`` behind the register file's core gate and placed the read select's new load beside the read data flop. Its routed B-step missed in the sign-off: a slew of 3.04 ns at ``spare_55_4_nand2_2/B``, 106 um from the weak driver of ``u_register_file.status_read``, gave setup -0.864 ns from ``port_address[5]`` to ``core_read_data[0]``, and shift mode missed hold by 0.565 ns from ``u_register_file.port_write`` to ``spare_70_flop/D``. The hold path ran from the port's write flag on ``reg_clk`` (clock arrival 0.275 ns at the fast corner) through the strobe's two gates to a flop on ``clk`` (1.083 ns or more), and the base's strobe, which no base register reads, had taken the write flag without the hold delays that the flag has on the way to the base's own registers. Moving the flop to the free clock alone left shift-mode hold at -0.32 ns fast and -0.43 ns slow in the router's timing.

Commit 55752de moves the strobe's pin on the write flag behind the flag's two delay cells (net ``net32263``) and places the read NAND beside the read select's driver. ``make bstep-gds`` then reported 14 spare gates (limit 30), 42 pins rewired and 38 nets touched, and after the ECO route the touched nets had setup +1.143 ns at worst (through ``status_read``), hold +0.222 ns, and shift-mode hold +0.682 ns slow and +0.161 ns fast.

``make -k bstep-signoff RECORD=--record SIGNOFF_JOBS=8`` took 64 min 16 s::

  SIGNOFF OPEN path_selector_bstep (not signed off): 29 passed; open: size; not applicable: rebuilt, levels, faults, record

with setup +0.476 ns, hold +0.0645 ns, coverage 98.34% of lines and 97.46% of branches, mutants 27 of 30 and 17 of 20 (the same survivors as the base), gate-level simulation 24 of 24, bench 16 of 16, power 50.37 mW, IR 0.0576%, and its own checks passing (xcheck, scan shift through all 16 chains, idle 2.997 against 57.786 mW, 5.2%, check-final 22 of 22).

``make mask-compare`` found differences on Metal2 to Metal5 and Via1 to Via4 only against the base's GDS (MASK COMPARE PASS).

B-step with the sticky bit alone
--------------------------------

``make bstep-gds BSTEP_DIR=build/bstep_sticky`` ran the same ECO script for the sticky bit on the base: 14 spare gates, 42 pins rewired, 38 nets touched, and on the touched nets setup +1.143 ns, shift-mode hold +0.716 ns slow and +0.167 ns fast in the router's timing. ``signoff run signoff/path_selector_bstep_sticky.toml --only slack,electrical,bench -j 6 --out build/signoff_sticky_partial`` gave::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  bench        16 of 16 items passed
  figures: bench_egress_words_per_frame=9408 bench_uncontended_latency_cycles=8 period_ns=9.433 setup_slack_ns=0.47649 hold_slack_ns=0.064499
  SIGNOFF PARTIAL path_selector_bstep_sticky (not signed off): 3 passed; not run: lock, design, coverage, ...

and ``make mask-compare BSTEP_GDS=build/bstep_sticky/flow/6_final.gds MASK_DIR=build/mask_sticky`` passed with differences on Metal2 to Metal5 and Via1 to Via4 only. Its whole sign-off and own checks did not run.

Hand-off views
--------------

``make views``, ``make views VIEWS_FLOW=build/bstep/flow VIEWS_DIR=build/views/bstep`` and ``make views VIEWS_FLOW=build/bstep_sticky/flow VIEWS_DIR=build/views/bstep_sticky`` built the views of the three layouts above, the base's in 52 s, and each view check printed its pass line: lef, netlist, spef, liberty for slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and sdc for func and shift.

CI
--

A clean clone of commit 9a71293 ran ``.ci/run`` with an empty ``HOME`` to exit 0 in 42 min 18 s, beside the base's sign-off.
