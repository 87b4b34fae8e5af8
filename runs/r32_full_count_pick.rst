Base revision 3 with the cut on a last word's place and the full-count pick: layout and sign-off
===============================================================================================

Run r32 built base revision 3 again after two changes of the scheduler and four new bench tests, made both B-steps on the new routed base, and judged the base and the B-step with both changes by the whole sign-off. The base's sources are those of commit f9e9bbe. Every step ran with the thread counts that the make files pin.

Cause and fix
-------------

A new pointer that cut the active copy's SPE to 783 - 4m bytes left a flushed word of 3 bytes. The scheduler marked a flushed word as a cut only by a byte count other than 3, so it took this word for the last word of a whole SPE. With both copies waited for, reading it on the active copy while the other copy's word at that place was not a last word took out the other copy, which held the rest of the SPE. Commit 720f07e also marks as a cut a last word that is not word 195 after its copy's J1, so the copy leaves at the write of its flushed word, and the other copy paces the fill.

After copy A stopped on every path, the guard left every path with 84 words of B. A grant clears a path's held-off mark, so a path that had just been served waited until a write of its bank held it off again and then took its turn behind every other held-off path, while B wrote twice more. Commit 720f07e adds a flag to each path that is set while its only waited-for copy holds a full count of 85 words. Flagged paths are picked ahead of held-off and fill paths, in the same round robin, and the flag falls at the commit of the pick. The class is limited to a single waited-for copy. A first version flagged any waited-for copy at a full count, and it also took the overruns out of the whole-frame burst of ``pick_turns``, which then failed with "no overrun in the burst": that is a change of the behaviour above the nominal rate, not a cure of this fault. The specification derives the bound that this gives and its limit, a word time of the kept copy of at least 60 cycles (pending item ``guard_placement``).

.. list-table::
   :header-rows: 1

   * - Test
     - Before 720f07e (commit 3e6ba61)
     - After
   * - ``flushed_three_bytes``
     - fails, ``path 0 SPE 1010 word 194 left with 3 bytes, so the SPE ends after 195 words``; all 36 cut paths sent the flushed word and B left
     - passes on the base and both B-steps, 36 of 36 paths reach the case
   * - ``stop_all_resume``
     - passes: 166 draws of the input (leads of 20 to 80 bytes, stops of 6,100 to 8,100 cycles, random pointers and placements, 18 draws with every path at one offset) gave no overrun, with at most 79 cycles without a pick at 84 or more held words
     - passes on the base and both B-steps, at most 73 cycles without a pick at 84 or more held words

So the full-count pick has no test that fails without it (pending item ``guard_test``). The draws ran in the simulator on a scratch copy of the bench that takes the settings as plusargs.

Bench
-----

Four tests joined the run lists: ``flushed_three_bytes`` and ``stop_all_resume`` in every list, ``commit_at_full_b`` for mutant 26 of run r31 in every list, and ``pair_fail_leave_6`` for mutant 90 in the base's and the sticky-only B-step's. Each mutant test failed with its drawn mutant on the mutated netlist that the sign-off of run r31 wrote and passed without it. The twelve runs of each list passed in the simulator before the sign-off. A probe of ``pair_fail_leave`` on the B-step with both changes read ``PATH_STATUS`` 8 as 0x001B after A's defect: the forced switch had made B active at an aligned word before the failed pairing, so B went on with no hit, where the test, timed for a switch at J1, expects no copy.

Base
----

``make gds`` ran synthesis, floorplan, placement, spare cells, clock tree, routing and the GDS in 4 min 10 s. Synthesis gave 107,834 cells, 1,384 more than in run r31. The router reported 0 violations and setup +0.335 ns at the slow corner. ``make -k base-signoff RECORD=--record SIGNOFF_JOBS=8`` from the project's checkout took 85 min::

  SIGNOFF OPEN path_selector (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record

Excerpts of ``build/signoff/path_selector/report.json``::

  slack     setup/func/slow_1p08V_125C  0.526094 ns
  slack     hold/func/fast_1p32V_m40C   0.066303 ns, shift 0.063107 ns
  bench     16 of 16, the runs took 414 s in all
  coverage  lines 99.48 %, branches 98.55 %
  mutants   all 96.7 % (at least 85), 29 of 30 caught; control 90 % (at least 70), 18 of 20 caught
  size      cells 102,644 (at most 49500), buffers and ties aside; 33000 planned  [pending]
  power     46.33 mW, typ_1p20V_25C
  ir        VDD 0.046667 %, VSS 0.050167 %
  placement utilisation 58.3 %

The survivors are 26 (the AIS-P count of one pointer interpreter), 95 (the fill flag in the switch's ready term) and 96 (path 36's held-word test). Mutant 96 turns ``count > 0`` into a comparison with a signed 1-bit constant, -1, so it differs only at a count of 0 in a commit cycle with a write, which a pick never leaves: a monitor in a scratch copy of the RTL saw no such cycle in the twelve runs.

The own checks passed: ``make xcheck`` (0 unknown samples); ``make scan-shift`` through all 16 chains; ``make idle-power`` with 2.867 mW idle against 58.669 mW at full load, 4.9%; ``make check-final`` with 22 of 22 items, band densities 53.8% west and 51.8% east, spares 1.84% of the cell area and 241 spare flops, 15 ``clk`` chains of 1,468 to 1,486 flops and one ``reg_clk`` chain of 54.

``make pick-loop`` found the loop's worst path at 33 levels, 7 of them buffers or inverters, with +1.478 ns of setup slack. ``make clock-latency`` gave the mean clock arrival at the registers as 2.778 ns for ``clk`` and 0.615 ns for ``reg_clk`` at the slow corner, and 1.158 ns and 0.265 ns at the fast one.

B-steps
-------

The sticky bit's ECO stopped on the new base: the write flag's delayed copy reached the STATUS write strobe through two repair inverters, three cells from the strobe, outside the cone of two gates that the script searched. Commit 6ac8fcb counts buffers and inverters as no gate, and the cone then held the delayed copy, so no pin moved. ``make bstep-gds`` and ``make bstep-gds BSTEP_DIR=build/bstep_sticky`` then used 14 spare gates each (limit 30), with 41 pins rewired and 35 nets touched, and the switch change rewired one pin. ``make mask-compare`` passed on both, with differences on Metal2 to Metal5 and Via1 to Via4 only.

``make -k bstep-signoff RECORD=--record SIGNOFF_JOBS=7``, run from the project's checkout beside CI and the sticky-only B-step's partial runs, took 107 min with its own checks::

  SIGNOFF OPEN path_selector_bstep (not signed off): 29 passed; open: size; not applicable: rebuilt, levels, faults, record

with setup +0.513 ns, hold +0.063 ns fast and +0.221 ns slow, coverage 99.23% of lines and 98.34% of branches, mutants 29 of 30 and 17 of 20, gate-level simulation 24 of 24, bench 16 of 16 (525 s of runs on a loaded machine), power 46.32 mW and IR 0.050%. Its survivors are the base's three and 90, whose test ``pair_fail_leave_6`` is not in this B-step's run list. Its own checks passed: xcheck, scan shift through all 16 chains, idle 2.867 against 58.669 mW (4.9%) and check-final 22 of 22.

The sticky-only B-step was judged in three partial runs beside the others, which together cover every check but the project checks rebuilt, levels, faults and record. ``--only`` of the layout, timing and logic checks passed every one but ``size`` (setup +0.513 ns, hold +0.063 ns fast and +0.221 ns slow, power 52.05 mW, IR 0.051%, DRC and LVS pass). The function checks passed design, bench (16 of 16, 439 s of runs), coverage (99.49% of lines, 98.55% of branches), gate-level simulation (24 of 24) and mutants (29 of 30 and 18 of 20, with the base's three survivors). Its goals need figures of both groups, so each of two runs passed those it had (2 and 5 of 7) and failed the rest as unmeasured. ``make -k bstep-own-checks BSTEP_DIR=build/bstep_sticky`` passed: xcheck, scan shift through all 16 chains, idle 2.867 against 58.669 mW (4.9%) and check-final 22 of 22. Its whole sign-off did not run, so its recorded figures were not renewed.

``make views`` built the hand-off views of all three layouts in 3 min 32 s, and every view check passed.

CI
--

A clean clone of commit f4ec778, whose code is that of the sign-off, ran ``.ci/run`` with an empty ``HOME`` beside the B-step's sign-off and the sticky-only B-step's partial runs, and exited 0 in 68 min 35 s, against the 20 minutes that CI aims at. Its mutation check took 63 min of that and left the same three survivors as the base's sign-off.
