Base revision 3 with the guard's room, the reach of 67 words and the join's wider sums: layout and sign-off
===========================================================================================================

Run r33 built base revision 3 again after two changes of the scheduler, moved the bench to the new reach, added three bench tests, made both B-steps on the new routed base and judged the revisions by the sign-off. The base's sources are those of commit 1f1ffe4. Every step ran with the thread counts that the make files pin.

Cause and fix
-------------

After the guard takes out a whole stopped copy, every path holds the guard count of the kept copy at once. With every path at one offset the four banks of that copy are written in the same cycles, so while the copy's words come at the full rate the pick can serve only 36 words in 48 cycles. The interface lets words come at the full rate for up to 881 cycles, from 160 cycles late to 160 cycles early, and in that time each path falls about 4 words behind. With the guard at 84 held words that overruns. The new bench test ``stop_all_burst`` drives it: A stops near the end of an SPE on every path, and once the fill has ended B's words go from 159 cycles late to 158 cycles early. Commit 4c0a6ce moves the guard to 80 held words, 5 words short of full, and the reach to 80 - 13 = 67 words (42.7 us), within the 25 to 50 us that the requirements accept. The specification derives both.

A probe of ``overrun_rejoin`` with its bursts moved to ingress word 3,000 saw B of path 46 join at a confirmed pair one word behind A. The join engine adds the words that the waited copy has been read past its J1 to the joining copy's J1 place, and it did so in the 8-bit signed width of a count: at a J1 on word 76 and 67 words read past, the sum of 143 read as negative, and the pointer became 100, outside the path's 85 words. Commit b6c74e4 forms that sum, the joined count and the refusal test's span in nine bits. Release 2.0 has the same sums (erratum E15).

.. list-table::
   :header-rows: 1

   * - Test
     - Before
     - After
   * - ``stop_all_burst``
     - fails on commit 3e6ba61 (before the full-count pick) and on commit f4ec778: ``OVERRUN_COUNT 4 reads 3``
     - passes, at most 83 words held, with B's words 159 cycles late to 158 early
   * - ``reach_burst``
     - fails with the guard at 78 words in a scratch copy: the guard takes A out within reach and path 0's SPE ends after 16 words
     - passes: the pairs read 67 words, B holds at most 78 words
   * - ``join_wrap``
     - fails on commit 4d9dec9 and on release 2.0: ``B of path 1 left after it joined``
     - passes
   * - ``overrun_rejoin`` with bursts from word 3,000
     - fails on commit 4d9dec9: ``copy B of path 46 is waited for again ... before a new eighth matching pair``
     - passes (11 overruns, 6 between A's J1 and B's J1)

A probe that also failed A's line for 1,000 cycles after the joins of ``join_wrap`` saw ``path 0 SPE 1011 word 195 byte count 4, expected 3`` on commit 4d9dec9 and no egress error after the cure.

Bench
-----

The bench moved to the new numbers: ``far_delay`` and ``late_join`` put their reach-edge paths at 67 words (268 bytes), ``scattered_idle`` runs at 67 words, ``switch_busy`` and ``overrun_guard`` at 66, the staged leads of ``overrun_join``, ``overrun_active``, ``pick_turns`` and ``bstep_overrun`` at 67 - 2 x stage, and ``stop_all_resume`` counts its waits from 80 held words. ``overrun_rejoin`` needed bursts of 5,000 words from ingress word 5,000 to put overruns between A's J1 and B's J1 at 67 words. ``commit_at_full`` and ``commit_at_full_b`` needed twelve pacer paths in place of nine and path 32 at offset 16, because path 32 must now be held off for six writes; both report one write at 85 held words in a commit cycle. ``overrun_commit`` and ``overrun_commit_b`` still do not reach their case. ``stop_all_burst``, ``reach_burst`` and ``join_wrap`` joined runs 2, 6 and 8 of the three run lists, and the twelve runs of each list passed in the simulator before the sign-off.

Two tests lost strength. ``stop_all_short_fill`` passes on the scheduler before the round-robin turn once the guard leaves 5 words of room, though ``pick_turns`` still fails there. ``bstep_overrun`` passes at the new leads only by the phase of its register polling, and failed 4 of 4 runs with the base pointer moved by 4 or 8 bytes.

Base
----

``make gds`` ran synthesis, floorplan, placement, spare cells, clock tree, routing and the GDS from the sources of commit 1f1ffe4 in about 4 min. Synthesis gave 107,604 cells. The router reported 0 violations, setup +0.268 ns and hold +0.048 ns at the fast corner. ``make -k base-signoff RECORD=--record SIGNOFF_JOBS=8`` did not complete::

  ERROR coverage     1 of 2 items passed, 3631 s
          error run: make had not finished after 60 minutes (patience = 3 triples every time-out)
  ERROR bench        0 of 1 items passed, 3635 s
  ERROR gatesim      0 of 2 items passed, 7910 s

The bench's compiled model had a C++ file of 23 MB under the bench module, with dynamic-scope classes beside it, where run r32's had its long test function in a file that the sign-off builds with low optimization. A forked process in ``reach_burst`` read the test task's variables, which keeps the bench module apart in the model. Commit b6ab02d keeps that state at module level, and the model generated from it has the structure of run r32's again. The run was stopped after 132 minutes, before its mutation, power and project checks. Its other checks passed but ``size``: lock, design, structure, equiv, placement, grid, crossings, lvs, drc, antenna, parasitics, electrical, corners, slack and rtl, with setup +0.571 ns at the slow corner and hold +0.068 ns fast and +0.151 ns slow (``timing/func/*/setup.rpt`` and ``hold.rpt``). A partial run of lock, macros, routing, power, ir, clocks, sdc, constrained and exceptions passed them all, with 47.35 mW and an IR drop of 0.051% on VDD and 0.053% on VSS.

The own checks passed: ``make scan-shift`` through all 16 chains, ``make idle-power`` with 2.723 mW idle against 59.383 mW at full load (4.6%), and ``make check-final`` with 22 of 22 items, band densities 53.2% west and 52.3% east, spares 1.83% of the cell area and 239 spare flops, 15 ``clk`` chains of 1,463 to 1,492 flops and one ``reg_clk`` chain of 54. The gate-level simulation did not run on this layout, nor did ``make pick-loop`` and ``make clock-latency``.

B-steps
-------

``make bstep-gds`` rewired one pin for the switch change. The sticky bit's ECO first took 14 spare gates, and a partial sign-off run of the sticky-only B-step failed two checks::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scheduler.overrun[2]$_DFF_PP0_/Q 305.8 fF (at most 300)
  fail setup/func/slow_1p08V_125C: -0.076692 ns (at least 0), u_scheduler.overrun[2]$_DFF_PP0_/Q to u_scheduler.u_common_gate.u_cell/GATE

Bank 2's overrun flop lies in the south half of the scheduler, and its only branch towards the register file runs behind a repair inverter, so the ECO tapped the flop's own net with a wire of about 1,500 um. Commit 73f4431 lets the search follow inverters and puts a spare inverter near the register file on the inverted copy. Both B-steps then used 16 spare gates for the sticky bit (limit 30), with 45 pins rewired and 37 nets touched, and ``make mask-compare`` passed on both, with differences on Metal2 to Metal5 and Via1 to Via4 only.

Partial sign-off runs judged the layout, timing and logic checks of both B-steps. A first run of the B-step with both changes was killed by the kernel for memory while it ran beside CI and two other runs, and its deck, routing, power and IR checks ran again alone. Together the two runs passed every such check but ``size``, with setup +0.571 ns, hold +0.068 ns fast and +0.151 ns slow, 47.34 mW and an IR drop of 0.053%. The sticky-only B-step passed every such check but ``size``, with setup +0.571 ns, hold +0.068 ns fast and +0.151 ns slow, 47.35 mW and an IR drop of 0.053%. The function checks, the gate-level simulation and the own checks of the B-steps did not run on this layout.

CI
--

A clean clone of commit b6ab02d ran ``.ci/run`` with an empty ``HOME`` beside the partial sign-off runs and exited 0 in 44 min 44 s, against the 20 minutes that CI aims at. Its sign-off checks gave bench 16 of 16 with 363 s of runs, coverage 99.31% of lines and 98.34% of branches, and mutants 28 of 30 and 18 of 20. The survivors are 22 (a term of the full-count class's priority pick, which no test reaches now that the guard acts at 80 words), 26 (the AIS-P count of one pointer interpreter), 95 (the fill flag in the switch's ready term) and 96 (path 36's held-word test).

Not run
-------

The whole sign-off of every revision, and so the record check and ``runs/signoff.csv``, the gate-level simulation of all three layouts, the B-steps' function and own checks, the hand-off views, ``make pick-loop`` and ``make clock-latency``.
