Design review
=============

The design review of the plan worked concrete cases through it and recomputed its budgets before design work began. Each finding below was shown with a failing case. The fix is part of the `Specification`_, and no requirement was eased. The last column says whether the test or run that covers the finding exists and passes. Testbench tests are named as in their plusargs (``test=NAME``), and several tests share one run of the sign-off bench.

A second reading of the plan against the requirements gave DR12 to DR17, which were found by reasoning and then run on the design as built. Where the design already behaved as required, the row says so and names the run that shows it. DR18 came from the work on B7, DR19 to DR21 from the errata of release 1.1, cured in base revision 2, and DR22 to DR31 from the errata of release 2.0, cured in base revision 3. DR32 to DR37 came from probes of base revision 3 and are cured in it.

.. _Specification: specification.rst

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - Held counts paired words by position. With copy A 20 words ahead after reset, or an SPE of A shortened by a new pointer, a later switch at J1 repeated or lost 20 to 100 words, and a copy could overrun without a flag.
     - serious
     - Alignment is anchored on J1. At a confirmed pair both read pointers stand on their J1 words. A copy joins only at such a pair and leaves on a new pointer that cuts or stretches its SPE.
     - ``test=offset``
     - passes (runs r05 and r10)
   * - DR2
     - A line defect on the active copy in mid-SPE let reads run past its last written word, return words from one ring lap earlier, and wrap the count below zero.
     - serious
     - Counts cannot go below zero. A copy that is not waited for is ignored until it rejoins at a confirmed pair. The rest of the SPE is paced by the other copy and sent as all-ones words, and the switch follows at the next J1.
     - ``test=midspe_fail``
     - passes (runs r05 and r10)
   * - DR3
     - With both copies failed, the rule that every live copy holds the word held trivially, so every path was picked in each free cycle, stale words flooded egress beyond 9,408 a frame, and the idle power target was lost.
     - serious
     - A path is eligible only when its active copy is waited for and holds the word.
     - ``test=both_failed`` and ``test=idle``
     - both pass (runs r05 and r10)
   * - DR4
     - A true delay of 85 us showed a nearest J1 of the neighbouring SPE 40 us away, and a switch taken as hitless lost or repeated a whole SPE.
     - serious
     - Each J1 pair is checked by its B3 bytes, and 8 matching pairs in a row confirm the pairing (DR16). A failed pairing or an overrun flags the path beyond reach.
     - ``test=far_delay``
     - passes (runs r05 and r10)
   * - DR5
     - The context RAM was never initialized after a core reset. Eligibility and egress went unknown in a four-state simulation, and after a reset in mid-traffic the RAM and the scheduler disagreed on the selected copy.
     - serious
     - After every core reset the monitor writes all 144 contexts before it serves a path or a copy is waited for. The selected copy is held only in scheduler flops.
     - Four-state reset simulation (``make xcheck``) and ``test=resets``
     - both pass (runs r05 and r07)
   * - DR6
     - The last word of each SPE was flushed only at the next J1, so 48 words a frame left 20 to 73 cycles after their last byte against the 9-cycle limit.
     - serious
     - The packer counts bytes from J1 and closes the last word on byte 783. The flush at J1 remains only for an SPE cut short.
     - ``test=latency`` (``FIGURE uncontended_latency_cycles``)
     - passes with 8 cycles (run r05)
   * - DR7
     - With reach part of the waiting rule, a path beyond reach whose only waited-for copy failed had no copy left and either flooded or read the other copy unpaced.
     - serious
     - Reach is not part of the waiting rule. A path beyond reach waits for its active copy alone, and a switch starts at the next J1 of the other copy with a hit.
     - ``test=reach_fail``
     - passes (runs r05 and r10)
   * - DR8
     - About 4,800 scan flops in a band 880 um wide reached 60 to 71% density after the clock tree and repair, while the centre column stayed near 23%.
     - serious
     - The centre column narrows to about 400 um below the monitor, and each band grows to about 1,080 um. The 60% bound is checked after clock tree synthesis.
     - Band density check after clock tree synthesis
     - passes: 51.8% and 52.4% after the tree (run r08)
   * - DR9
     - Four banks and the context RAM in one north row with 80 um channels needed 2,583 um against an outline of 2,560 um, and about 2,270 um at a depth of 512.
     - minor, serious at a depth of 512
     - The context RAM is placed below the north bank row, its top at least 80 um below the lower edge of the banks.
     - Floorplan check (``make check-floorplan``)
     - passes (runs r05 and r10)
   * - DR10
     - The SRAM inputs need a hold time of 0.85 to 0.96 ns (slow) and 0.34 to 0.40 ns (fast). A port register driving them through the write mux missed it by about 0.4 ns and 0.17 ns on about 420 endpoints.
     - minor
     - A delay cell on each write-side input ahead of the port mux, budgeted in the bands, and a hold margin for the SRAMs in the flow.
     - Hold at both corners in the placed and routed timing reports
     - passes: hold +0.050 ns at the fast corner after routing, at least 0.109 ns at every SRAM input (run r08)
   * - DR11
     - The pick loop was budgeted at 8.5 ns of logic, but 9.433 - 0.3 - 0.45 - 0.33 = 8.35 ns leaves about 7.95 ns before the derate. Each grant drives about 20 pins, and a fanout of 8 adds a buffer level.
     - minor
     - At most 22 levels including buffers, checked at the first synthesis and at placement.
     - ``make pick-loop`` on the routed netlist with the sign-off run's slow parasitics
     - closed on slack: in base revision 3 the loop's worst path has 33 levels, 7 of them buffers or inverters, and +1.478 ns of setup slack, and the others of the five worst have 30 to 33 levels (run r32). The bound of 22 levels is exceeded, and the loop is not the design's worst path (+0.526 ns)
   * - DR12
     - A copy joined only at a confirmed pair. With B cut from reset, or B cut and a new pointer on A, no pair could form and a healthy A sent nothing.
     - serious
     - Already in the design: a path with no waited-for copy takes the first copy that reaches a J1 in the normal state, alone. Only the second copy needs a confirmed pairing.
     - ``test=lone_copy``
     - passes (run r10)
   * - DR13
     - A repaired copy 40 to 50 us behind the active one was confirmed by the B3 byte of its own SPE, 22 words after its J1, when the active copy had sent up to 100 words past its J1 and its bank had overwritten the J1 word.
     - serious
     - Already in the design: a pair compares the B3 bytes of the SPEs before it, so it is decided at the later J1, and the joining copy's read pointer takes the word that the active copy stands on. The active copy holds every word until the later one catches up, up to the reach.
     - ``test=late_join``
     - passes (run r10)
   * - DR14
     - At a switch the J1 word is read from the pending copy, but only the active copy's bank was masked, so a write to the pending bank could take the port and a wrong J1 word would leave as valid.
     - serious
     - Already in the design: while a switch may come, a path is requested only when the banks of both copies are free.
     - ``test=switch_busy``
     - passes (run r10), and fails on a copy of the RTL without the pending bank in the mask
   * - DR15
     - With both copies waited for and B stalled or drifting beyond reach, A reached a full bank and overran, so the good copy left and B, or nothing, was sent.
     - serious
     - When one copy holds 80 unsent words (the guard count, five short of full since DR35) and the other lacks the next word, the other copy leaves and the path is flagged beyond reach. The full copy goes on without loss.
     - ``test=overrun_guard``
     - fixed, passes (run r10); failed before the guard and the round-robin of hungry paths
   * - DR16
     - One B3 comparison decided a pair. A single B3 error failed a good pair (about six times a second over 96 copies at a bit error ratio of 1e-6), and an unrelated SPE matched once in 256 frames.
     - serious
     - A pairing is confirmed by 8 matching pairs in a row at one delay and fails on 4 mismatches in a row.
     - ``test=b3_errors``
     - fixed, passes (run r10)
   * - DR17
     - The B-step's switch at any picked word would also switch a path beyond reach, whose copies are not aligned, in the middle of an SPE.
     - serious for the B-step
     - The base forms the switch condition from the SPE start and a bit that says both copies are waited for, which a path beyond reach never has. The B-step drops only the SPE-start term, so such a path still switches at the other copy's J1.
     - ``test=bstep_reach`` in the B-step bench (``eco/switch_at_aligned_word``)
     - passes on the B-step's RTL and both netlists (run r17)
   * - DR18
     - Found by the base bench's directed test of the cases of B7 at a switch at J1: when the old active copy leaves in the commit cycle of a switch to a copy that is ahead, the path sends one all-ones fill word in place of the second word of the SPE, a hit (``test=switch_repick``, path 36). The commit set the fill flag and made the pending copy active at the same edge, and the path's state is next clocked only at its own next event, so its next pick read the copy that had left.
     - serious
     - Base revision 2: at the commit of a switch the pending copy becomes active before the copies that leave in that cycle are taken out, and the switch clears the fill flag. A leave of the old copy in the pick or commit cycle then sets no fill, and a leave of the pending copy cancels the switch. The scheduler's assertion ``read_copy_waited`` holds in every run.
     - ``test=switch_race`` and ``test=switch_repick``, the four cycles in one run of the sign-off bench
     - passes (runs r23 and r25)
   * - DR19
     - Erratum E2 of release 1.1: the held count of a copy that is not waited for stopped only at exactly ``WORDS_PER_PATH``. A copy that overran left with a count of 86, which then rose and wrapped, so that a later confirming pair could rejoin it with a stale read pointer and wrong words went out.
     - serious
     - The count holds at ``WORDS_PER_PATH``, the test is a signed comparison at or above it, and a copy with a full count cannot join before its next J1.
     - ``test=overrun_rejoin``, and the bursts of run r23
     - passes (runs r23 and r25; the bursts in run r23 only)
   * - DR20
     - Found while measuring DR19 (run r23): a copy that overran on its own J1 write, with both copies leaving, started alone at that J1 but kept the count of 85 and the read pointer of its old reading, so it sent 85 stale words of its bank region after the J1 (a whole-frame burst at a delay of 81 words, 460 words).
     - serious
     - A copy that starts alone takes the J1 write's pointer and a count of 1, also when it was read until that write.
     - The bursts of run r23 at a delay of 81 words
     - passes (run r23)
   * - DR21
     - Erratum E4 of release 1.1: a copy that starts alone at its J1 in a cycle in which the path is picked, as after the overrun guard took it out and the path filled from the other copy, had its new read pointer stepped past the J1 by the commit of that pick, so the SPE start word was never sent and 3 or 4 paths misframed.
     - serious
     - A start sets a flag for one cycle that drops the commit of that cycle's pick, so the start takes precedence and the J1 is the next word sent. The flag clocks the path again in the next cycle, so it never goes stale.
     - ``test=restart_pick``, and the bursts on the active copy alone of run r23
     - passes (runs r23 and r25; the bursts in run r23 only)
   * - DR22
     - Erratum E5 of release 2.0: a copy that left on a fault between its J1 and the other copy's J1 was taken back at that pair, because the open pair kept the opener's B3 from before the fault and continued the old run, and the join set its read pointer where reading had stopped, not on its J1. In the B-step the switch back sent a word that neither copy wrote there.
     - serious
     - A pair whose earlier copy had a fault after its J1, or with a J1 written during a fault, compares the B3 bytes of its own SPEs and starts the run at 1, any word of a stale copy clears the run, and the join engine refuses a copy whose read pointer is not on its J1.
     - ``test=defect_between_pairs``, ``test=pointer_between_pairs``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR23
     - Erratum E6: on the only waited-for copy a new data flag was a fault at its announcement, so the copy left and the words between the flag and the new J1 were never read, and the cut or stretched SPE ended at the word being sent.
     - serious
     - A new pointer is a fault from its first J1, where it cuts or stretches the SPE. The only waited-for copy goes on, so a cut SPE ends with its flushed word and a stretched one keeps 196 words.
     - ``test=lone_new_pointer``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR24
     - Erratum E7: a copy whose words stopped at an SPE boundary made the pairing fail out of reach before the guard acted, and the failure took out the other copy, which held the words.
     - serious
     - After a failed pairing the copy that is not read leaves only once the read copy holds the next word, so a stopped copy is left to the guard.
     - ``test=stop_between_spes``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR25
     - Erratum E8: after the guard took out a whole stopped copy, fill picks were held off by writes to the pacing copy's bank and waited for the round robin, and a pacing copy could overrun.
     - serious
     - A fill word is requested whatever its bank does, and a path that paces fill words is served with the paths that writes held off. The round-robin turn of DR32 and the full-count class of DR34 bound the wait of a path after the guard.
     - ``test=stop_all_in_spe``, ``test=stop_in_spe``
     - ``stop_all_in_spe`` fails on release 2.0 (two paths overrun) and passes on base revision 3, as the commit that added it records; ``stop_in_spe`` passes on both; both pass in the sign-off benches of run r31
   * - DR26
     - Erratum E9: a delay that wandered by a fraction of a word from frame to frame never gave 8 pairs at exactly one delay, so the second copy never joined.
     - serious
     - A matching pair continues the run when its delay lies within 10 words of the pair before, taken with a sign.
     - ``test=frame_wander``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR27
     - Erratum E10: the reach of 81 words assumed evenly spread idle cycles, and with other placements the guard acted within reach at 79 to 81 words.
     - serious
     - The interface bounds every ingress word to 160 cycles from its regular position. The reach derived for that bound was 71 words, and with the guard's room of DR35 it is 67 words (42.7 us).
     - ``test=scattered_idle``, at the new reach
     - fails at 81 words on release 2.0, as the commit that added the test records, and passes at 67 words in the sign-off bench of the base that CI ran on commit b6ab02d, and in the simulator's runs of the base's and both B-steps' run lists (run r33)
   * - DR28
     - Erratum E11: a line defect shorter than a frame counted only on the paths judged while it lasted.
     - serious
     - A held flag for each copy makes every path judge the defect once, and ``PATH_STATUS`` keeps it until the next judgment of the path.
     - ``test=short_line_defect``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR29
     - Erratum E12: in the base, the active copy leaving in the pick cycle of its own J1 sent that J1 from the old copy and the rest of the SPE from the other.
     - moderate
     - A pick in that cycle is dropped, so no word is read and the J1 is picked again from the new copy.
     - ``test=leave_at_own_j1``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3 and the B-step with the sticky bit alone (run r31)
   * - DR30
     - Erratum E13: ``PATH_DELAY`` showed 98 words after a J1 that found no pair within half an SPE.
     - minor
     - The 98th word of the opening copy ends the pair before a J1 of the other copy in that cycle can close it, and a time-out leaves the delay of the last concluded pair.
     - ``test=delay_without_pair``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR31
     - Erratum E14: a core reset in the middle of a register access raised ``reg_ack`` during the reset with zeroed data, or applied an acknowledged write again after it.
     - moderate
     - A reset synchronizer on ``reg_clk`` clears the port side's request and acknowledge on a core reset, and a request still waiting is raised again after the release.
     - ``test=reset_in_access``
     - fails on release 2.0, as the commit that added the test records, and passes in the sign-off benches of base revision 3, the B-step with both changes and the B-step with the sticky bit alone (run r31)
   * - DR32
     - Base revision 3 before the turn rule, and erratum E3: the round-robin mask followed every pick one cycle late, so two rotations interleaved and picks outside a path's turn moved the mask past a path that a bank write held off. After copy A stopped on every path, a path that had finished a short fill and read B at 84 held words was passed three times and overran at the nominal rate, and after a whole-frame burst paths 35 to 47 waited for up to 953 picks of other paths.
     - serious
     - The mask moves only when the pick went to the path whose turn it was, so a held-off path keeps its turn (section Eligibility and the pick of the specification).
     - ``test=stop_all_short_fill``, ``test=pick_turns``
     - both fail on base revision 3 before the rule and pass after it, as the commit of the rule records; they pass in the sign-off benches of run r31
   * - DR33
     - A new pointer that cut the active copy's SPE to 783 - 4m bytes left a flushed word of 3 bytes, which the scheduler took for the last word of a whole SPE. With A active, 5 to 40 words later than B, reading that word made B leave, and the SPE ended after 186 words with a hit, while B held words 186 to 195.
     - serious
     - The packer marks the flushed word of a cut SPE, whatever its byte count, so A leaves at the write of that word and B paces the fill (section Alignment of the specification). The first cure took a last word of 3 bytes for a cut by its bank place, which missed words 25 and 110 (DR37).
     - ``test=flushed_three_bytes``
     - fails on base revision 3 before the cure (the 3-byte flushed word is sent and the SPE ends after 195 - m words) and passes after it, as the commit that added the test records; passes in the sign-off benches of the base and both B-steps (run r32)
   * - DR34
     - After copy A stopped on every path for 6,332 cycles, the guard left every path with 84 words of B. A path that had just been served became a held-off path only at the next write of its bank and then waited behind up to 46 other held-off paths, so B wrote twice more and overran bank 7 at the nominal rate (1 of 40 draws).
     - serious
     - A path whose only waited-for copy holds a full count is picked ahead of every other path. That bound needed word times of the kept copy of at least 60 cycles, which the interface's placement does not give, and DR35 covers the rest.
     - ``test=stop_all_resume``, ``test=stop_all_burst``
     - ``stop_all_resume`` passes on base revision 3 before the cure as well (166 draws gave no overrun). ``stop_all_burst`` fails there, and passes once the guard of DR35 is in. Both pass in the sign-off bench of the base that CI ran on commit b6ab02d, and in the simulator's runs of the base's and both B-steps' run lists (run r33)
   * - DR35
     - After the guard took out a whole stopped copy at 84 held words, with every path at one offset, B's words coming early within their 160-cycle bound, at the full rate for 881 cycles, gained about 4 words on every path, because the pick lost the cycles in which all four of B's banks were written. Bank 4 overran three times. The same shortfall adds to the earlier copy's held count within reach.
     - serious
     - The guard acts at 80 held words, which leaves 5 words of room, and the reach is 80 - 13 = 67 words (42.7 us). Sections Beyond reach and overrun and Reach of the specification derive both.
     - ``test=stop_all_burst``, ``test=reach_burst``
     - ``stop_all_burst`` fails on base revision 3 before and after the full-count pick of DR34 (``OVERRUN_COUNT`` 4 reads 3) and passes with the guard at 80, with at most 83 words held. ``reach_burst`` holds at most 78 words at a delay of 67 words, and fails with the guard at 78 words. Both pass in the sign-off bench of the base that CI ran on commit b6ab02d, and in the simulator's runs of the base's and both B-steps' run lists (run r33)
   * - DR36
     - Erratum E15: the join engine formed the joining copy's read pointer, its J1's place plus the words that the waited copy had been read past its own J1, in the 8-bit signed width of a count. A sum of 128 or more read as negative, so 85 was added where it should have been taken away. A probe of ``overrun_rejoin`` with its bursts from ingress word 3,000 saw B of path 46 join at word 88, step through other words, come out one word behind A, leave at A's next last word and be taken back at the next pair without a new run. With a line defect of A in that SPE, B sent from the wrong pointer, and path 0's SPE ended with a last word of 4 bytes.
     - serious
     - The pointer sum, the joined count and the span of the refusal test are formed one bit wider than a count.
     - ``test=join_wrap``
     - fails on base revision 3 before the cure (B of path 1 leaves after joining) and passes after it, as the commit that added the test records; passes in the sign-off bench of the base that CI ran on commit b6ab02d, and in the simulator's runs of the base's and both B-steps' run lists (run r33)

   * - DR37
     - A new pointer 340 or 680 bytes below the offset in use cuts the SPE to 443 or 103 bytes, with a flushed word of 3 bytes at word 110 or 25. The scheduler told a cut by the bank place of the last word, and words 25 and 110 lie at the place of word 195, so the word passed for the end of a whole SPE. With A active and 18 to 35 words later than B, egress sent it as the last word, the SPE left as 111 or 26 words, and B was taken out. The J1 words after cuts of 111 and 26 words were judged by place in the same way.
     - serious
     - The packer marks the flushed word and the J1 word that follows a cut, and the scheduler takes the cut from that mark (section Alignment of the specification, and the packer's signals in the units description).
     - ``test=flushed_at_last_place``
     - fails on base revision 3 before the cure (path 0's SPE ends after 111 words, and B is taken out) and passes after it, as the commit that added the test records; passes in the sign-off benches of the base and the B-step with both changes, and in the partial sign-off run of the B-step with the sticky bit alone (run r34)

B-step cases
------------

A reading of the routed base for the B-step gave B1 to B6. Run r14 made both changes on the routed base to check them before the base was final.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The sticky bit's spare flop could sit on a gated ``clk`` leaf that is off when an overrun or a register write occurs.
     - serious
     - The ECO stage takes the nearest spare flop whose clock comes from ``clk`` or from the register file's core gate, whose enable holds the overrun events and the request.
     - Run r14, and the sticky tests of the B-step bench on the B-step's netlist
     - passes: the flop is clocked behind the core gate (run r14), and the sticky tests pass on the B-step's RTL and netlists (run r17)
   * - B2
     - Spare flops have tied inputs, so the sticky flop would not be cleared by a core reset.
     - serious
     - The ECO stage moves the flop's reset pin to a leaf of the core reset tree with room for one more load.
     - The B-step bench's reset tests on the B-step's netlist
     - passes (run r17)
   * - B3
     - An overrun in the same cycle as the write of 1 to bit 15 had no stated outcome.
     - minor
     - Set wins, so no event is lost (`Interface`_, section B-step register change).
     - The B-step bench's same-cycle test
     - passes (run r17)
   * - B4
     - Synthesis might have merged the SPE-start term into a wider cone, so that change 1 would exceed 30 gates.
     - serious
     - None needed: the switch condition is a gate of two inputs in the routed netlist, and the change ties one input high with no gate.
     - Run r14
     - passes: 0 gates, one pin moved
   * - B5
     - The overrun events leave the scheduler in the centre and the bit lives at the north pins, so a long route might break slew or one-cycle timing.
     - minor
     - The ECO stage takes each event from the copy that repair buffers already bring nearest to the register file, so no spare buffer is needed.
     - Run r14 and the B-step's sign-off
     - passes: +0.751 ns setup and +0.168 ns hold through the touched nets in the flow, no slew, capacitance or fanout violation, and the B-step's sign-off passes slack and electrical (runs r14 and r17)
   * - B6
     - Antenna repair in the ECO could add a diode, a new cell below Metal1, or disturb fill.
     - serious
     - The route stage cures antennas by layer changes alone and fails if any cell is added, moved or resized.
     - Run r14, the B-step's frozen check and the mask comparison
     - passes: one antenna jumper, no diode, and the frozen check and the mask comparison pass (runs r14 and r17)

   * - B7
     - Found by the B-step bench: when the old active copy leaves in the pick or commit cycle of a switch, the path is left reading that copy until its state is next clocked, and its next pick sends one all-ones fill word in mid-SPE, a hit (``test=bstep_switch_leave``, and ``test=switch_repick`` on paths 36 and 37).
     - serious for the B-step
     - No metal-only cure fitted the base of release 1.1 (run r20). Base revision 2 orders the commit of a switch before the leaves of that cycle in each path's next-state logic (DR18), whatever word the switch falls on, so the B-step's switch at an aligned word is again the select-term change alone.
     - ``test=bstep_switch_leave`` and ``test=switch_repick`` in the B-step bench, on the B-step's RTL before the base was laid out and in its sign-off
     - passes on the B-step's RTL (run r23) and in its sign-off (run r25)

Base revision 2
---------------

A reading of the scheduler's changes for base revision 2 worked every leave, join, start, restart, overrun, fault and reset one cycle before the pick, in the pick cycle, in the commit cycle and one cycle after, at J1 and at a B-step switch in mid-SPE, in the RTL and with probes in copies of the bench. It gave R1 to R12. R2 was DR20, already cured.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A join formed the joining copy's count from the waited copy's backlog as well, so a copy could rejoin with a count of 89 to 93 and a read pointer on words that it had overwritten, and overran again after the burst.
     - serious
     - The join engine refuses a join that would leave the joining copy more than 85 words behind its writes. The assertion ``held_count_bounded`` checks every count in every run.
     - ``test=overrun_join``
     - passes (runs r23 and r25)
   * - R2
     - A copy that overran on its own J1 write restarted alone at that J1 with its old count and pointer.
     - serious
     - As DR20.
     - The bursts at a delay of 81 words of run r23 and ``test=overrun_rejoin``
     - passes (runs r23 and r25; the bursts in run r23 only)
   * - R3
     - When the copy being read overruns, the other copy leaves as well and the SPE ends short with no fill, which the specification did not state.
     - minor
     - Stated: the path is beyond reach and the SPE ends short, as at a cut on the only waited copy, and an earlier copy read near reach can overrun again until the backlog is read. Keeping the other copy to pace fill was built and gave wrong byte counts at a byte phase of 2 between the copies (run r23), so it was not taken.
     - ``test=overrun_active``
     - passes (runs r23 and r25)
   * - R4
     - A selection written in the pick cycle of a switch moved the switch target at the commit, and a leave of the old copy in the commit cycle then sent fill for the rest of the SPE.
     - serious, narrow window
     - The commit takes the copy that the pick read from the pick register.
     - ``test=switch_reselect``
     - passes (runs r23 and r25)
   * - R5
     - A leave beyond reach is judged with the old active copy in a switch's commit cycle.
     - none
     - None needed: no source of that leave can fall in the commit cycle with both copies waited for, because the path is blocked on both banks while a switch may come. The comment was narrowed.
     - None possible, the case is unreachable; ``read_copy_waited`` would fire if it were reached
     - no failing case
   * - R6
     - The interface gave the leave window of a switch in internal cycles only.
     - minor
     - The interface gives it at the ports: a line defect sampled four or five cycles before the switch's SPE start leaves egress.
     - ``test=switch_race`` and ``test=switch_repick``, which time the defects so
     - passes (runs r23 and r25)
   * - R7
     - The specification stated the overrun test as an equality in one place.
     - minor
     - Worded as the count being ``WORDS_PER_PATH`` already.
     - Text only
     - done
   * - R8
     - The dropped commit after a start was reached only by bursts of 15,450 words.
     - test gap
     - A directed test.
     - ``test=restart_pick``
     - passes (runs r23 and r25)
   * - R9
     - The pending copy leaving at a switch was not tested.
     - test gap
     - A directed test at four cycles around the pick.
     - ``test=switch_pending_leave`` in the base bench; the B-step's bench leaves it out, because its timing assumes a switch at J1
     - passes on the base (runs r23 and r25); not tested on the B-step (pending list)
   * - R10
     - The B-step's switch word takes its SPE-start mark and byte count from the old copy.
     - none while the copies are aligned
     - None needed: both copies are waited for and stand on the same word of the same SPE, so the marks agree, and a mismatch of the last-word mark at the commit keeps the copy that was read.
     - ``test=bstep_switch`` in the B-step bench, whose switches fall on SPE starts and in mid-SPE
     - passes on the B-step's RTL (run r23) and in its sign-off (run r25); a switch on the last word is not tested (pending list)
   * - R11
     - In the B-step a failure one cycle before a mid-SPE switch fills the SPE, while one cycle later the switch is hitless.
     - minor
     - Stated: the B-step takes a failure as the base does, and only a selection moves to the next aligned word.
     - ``test=switch_race`` in the B-step bench (the leave before the pick fills the SPE)
     - passes on the B-step's RTL (run r23) and in its sign-off (run r25)
   * - R12
     - Paths 1 and 3 sent wrong words about 9,000 cycles after both copies left at an overrun of the read copy, in a copy of the B-step's overrun test with the earlier copy selected.
     - serious if it stands
     - Traced in run r23: the join request of the confirming pair stood while the overrun copy's count was full, and that copy joined at its next J1, which was not of that pair. A request is now dropped when the joining copy's count is full or its J1 comes, and the copy joins at a later confirming pair.
     - ``test=overrun_active`` in the B-step bench, which sent wrong words before the fix
     - passes (runs r23 and r25)

.. _Interface: interface.rst

