Base revision 3 with the packer's cut mark: layout and sign-off
===============================================================

Run r34 built base revision 3 again after the scheduler took the cut of an SPE from a mark of the packer, added one bench test, made both B-steps on the new routed base and judged every revision by the sign-off. The sources are those of commit 4e2314b, built from a clean clone of it. Every step ran with the thread counts that the make files pin.

Cause and fix
-------------

The scheduler told the last word of a whole SPE by its bank place, the last J1's place plus 25 modulo the 85 words of a path, and a last word at that place with 3 bytes passed for word 195. Words 25 and 110 of an SPE lie at the same place. A new pointer 340 or 680 bytes below the offset in use cuts the SPE to 443 or 103 bytes, whose flushed word holds 3 bytes at word 110 or 25. With A active and 18 to 35 words later than B, the path read that word from A as the end of the SPE, and at its commit B, whose read pointer was not on a last word, was taken out. The SPE left as 111 or 26 words, and B stayed out until a new eighth pair. The J1 word after a cut on a word boundary, after 111 or 26 words, lies at the place of the next J1 in the same way, and those cuts passed only because the new pointer's fault reached that J1 first.

Commit 636e551 adds a flag to each path context of the packer, set at a J1 that comes inside an SPE. The packer's new output ``word_cut`` marks the flushed word and the J1 word after a cut, and the scheduler takes the cut event from that mark. The B3 word is still found by its place after the J1.

.. list-table::
   :header-rows: 1

   * - Test
     - Before (commit bdfa56e)
     - After
   * - ``flushed_at_last_place``
     - fails at the first cut: ``path 0 SPE 1010 word 110 left with 3 bytes, so the SPE ends after 111 words``, and with ``+stop_after=0`` 240 errors over all 32 moved paths, among them ``PATH_STATUS 0 reads 0004, B taken out at A's cut by 340 bytes``
     - passes on the base and on the sources of both B-steps: 16 paths cut to 443 bytes and 16 to 103 bytes, fill from word 110 or 25, B stays

The test joined run 8 of the three run lists. The twelve runs of each list passed in the simulator before the sign-off.

Layout
------

``make gds`` ran synthesis, floorplan, placement, spare cells, clock tree, routing and the GDS in 4 min 19 s, and gave the same DEF as a build in the project's working copy. Synthesis gave 107,443 cells, 161 fewer than in run r33, because the scheduler lost its place comparisons for the cut while the packer gained 96 flags. The router reported 0 violations and setup +0.460 ns at the slow corner.

The sticky bit's ECO script of run r33 did not run on this layout::

  eco: FAIL: no pin of the write strobe's cone takes the write flag u_register_file.port_write

Hold repair had given the register port's write flag two chains of delay cells, and the strobe's cone took the flag behind the chain that the search did not follow. With that fixed, the routed B-step missed hold in shift mode by 0.257 ns at the fast corner, on two paths from the port's address flops, which shift mode clocks in phase with ``clk``: through the STATUS read select into read data bit 15, and through the write strobe into the sticky bit's flop, a spare behind the register file's core gate. Commit 4e2314b joins the read term ahead of the hold delay cell that the read data flop's next state already has, and hangs the flop on the free clock at the core gate's input. The nearest spare flop on the free clock lay 715 um away and missed hold by 0.148 ns, so the script moves the nearest flop's clock pin instead. Both B-steps then met setup and hold in both modes at both corners in the flow, with 14 spare gates, 42 pins rewired and 38 nets touched for the sticky bit and one pin for the switch. ``make mask-compare`` passed on both, with differences on Metal2 to Metal5 and Via1 to Via4 only.

Base
----

``make -k base-signoff RECORD=--record SIGNOFF_JOBS=8`` took 94 min with its own checks and gave SIGNOFF OPEN, with ``size`` open as before::

  OPEN  size         1 of 2 items passed, 26 s
  PASS  bench        16 of 16 items passed, 1607 s
          note: the runs took 345 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 2969 s
  PASS  mutants      2 of 2 items passed, 5378 s
  SIGNOFF OPEN path_selector (not signed off): 27 passed; open: size; not applicable: lock, frozen, rebuilt, levels, faults, record

It ran in a clone outside the project's folder, where the lock check has nothing to compare. The same check passed on the project's checkout in a run of its own. Setup is +0.525 ns at the slow corner, hold +0.081 ns at the fast corner and +0.291 ns at the slow one (``timing/func/*/setup.rpt`` and ``hold.rpt``). Power is 47.37 mW, the IR drop 0.048% on VDD and 0.047% on VSS. Coverage is 99.31% of lines and 98.33% of branches, and the mutation check caught 28 of 30 and 18 of 20, with the survivors of run r33 (22, 26, 95 and 96). ``runs/signoff.csv`` holds the run's figures.

The own checks passed: the four-state reset check, the scan shift through all 16 chains (15 ``clk`` chains of 1,475 to 1,499 flops and one ``reg_clk`` chain of 54), idle power of 3.403 mW against 59.386 mW at full load (5.7%), and ``make check-final`` with 22 of 22 items, band densities 53.1% west and 52.8% east, spares 1.82% of the cell area and 239 spare flops. Idle power rose from 2.723 mW in run r33, and 3.084 mW of it is now in the clock network. The cause was not analysed, and the figure stays well within the 15% limit.

``make pick-loop`` found the loop's worst path at 26 levels, 6 of them buffers or inverters, with +1.043 ns of setup slack. ``make clock-latency`` gave the mean clock arrival at the registers as 2.524 ns for ``clk`` and 0.752 ns for ``reg_clk`` at the slow corner, and 1.102 and 0.318 ns at the fast one. ``make views`` built the base's views with every view check passing, with setup +0.460 ns and hold +0.048 ns at the flow's parasitics.

B-steps
-------

The ECO script of commit 4e2314b hung the sticky bit's flop on the free clock, and the B-step's first whole sign-off failed its frozen check on that move, which changes the clock tree::

  FAIL  frozen       8 of 9 items passed, 560 s
          fail clock_tree: 1 changes: spare_20_flop (was on clkbuf_leaf_60__001569_.Y, is on clkbuf_leaf_9_clk.X)

That run and a partial run of the sticky-only B-step were stopped. Commit 4b4f82f keeps the flop on its leaf behind the core gate and sends the write strobe through three spare multiplexers held on their first input, about 0.13 ns each at the fast corner. OpenSTA on the ECO's routed netlist and parasitics gave hold at the flop's D in shift mode of -0.235 ns without them, +0.135 ns with three and +0.273 ns with four. The read term into bit 15 keeps its join ahead of the base's hold delay cell (+0.07 ns). The sticky bit then took 17 spare gates, with 47 pins rewired and 42 nets touched, and the switch change one pin. Both B-steps met setup and hold in both modes at both corners in the flow, and ``make mask-compare`` passed on both, with differences on Metal2 to Metal5 and Via1 to Via4 only.

``make -k bstep-signoff RECORD=--record SIGNOFF_JOBS=7`` then took 96 min with its own checks, beside the sticky-only B-step's partial runs, and gave SIGNOFF OPEN with ``size`` open::

  PASS  frozen       9 of 9 items passed, 510 s
  PASS  bench        16 of 16 items passed, 1614 s
  PASS  mutants      2 of 2 items passed, 5482 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN path_selector_bstep (not signed off): 28 passed; open: size; not applicable: lock, rebuilt, levels, faults, record

Setup is +0.523 ns, hold +0.081 ns fast and +0.291 ns slow, power 47.36 mW and the IR drop 0.048% on VDD and 0.047% on VSS. Coverage is 99.05% of lines and 98.12% of branches. The mutation check caught 29 of 30 and 17 of 20, with survivors 26, 90, 95 and 96; mutant 90 is caught by ``pair_fail_leave_6``, which this run list leaves out. The own checks passed: reset check, scan shift, idle power 5.7%, and 22 of 22 items of the routed layout check.

The sticky-only B-step was judged by partial runs that together cover the checks of its whole run but the record. A run on commit 4e2314b, whose B-step sources equal those of 4b4f82f, passed its bench (16 of 16) and coverage (99.31% of lines and 98.33% of branches). On its final layout, gate-level simulation passed 24 of 24 and the mutation check caught 29 of 30 and 18 of 20, with survivors 26, 95 and 96. Every layout, timing and logic check passed but ``size``, with setup +0.523 ns, hold +0.080 ns fast and +0.291 ns slow, 47.37 mW and an IR drop of 0.048%. The B-step goals (no cell added, removed, moved or resized) reported an ERROR in a first run that lacked the checks giving their figures, and passed in a run with the bench, placement and frozen checks. Its own checks passed as the other B-step's did. Its rows in ``runs/signoff.csv`` are still those of release 2.0.

``make views`` built the views of both B-steps from their final layouts, with every view check passing.

Not run
-------

A whole sign-off of the sticky-only B-step, and so the renewal of its rows in ``runs/signoff.csv``. The lock check of the whole runs, which ran in a clone outside the project's folder (it passed on the project's checkout in a run of its own). CI on this stop's head had not run when this record was written.
