Base revision 2
===============

Release 1.1 left the base unsigned, because its own bench test ``switch_repick`` failed (erratum E1), and it listed errata E2 to E4 of the scheduler. This run opened the scheduler's RTL for those faults alone, cured each at its cause, and checked the result on both revisions' benches before the base was laid out. Every bench figure below comes from the bench built as the sign-off builds it (Verilator), run by hand four runs at a time, on the RTL of the commit named. The burst figures come from the bench test ``burst_limit`` in the same build.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Cure in ``read_scheduler``
   * - E1 (DR18, B7)
     - A switch's commit set the fill flag and made the pending copy active at the same edge when the old copy left in the pick or commit cycle, so the path read a copy that it no longer waited for until its state was next clocked
     - At the commit the copy that the pick read becomes active before a leave can set fill, and the fill flag is cleared; a leave of the new copy cancels the switch
   * - E2 (DR19)
     - The held count of a copy that was not waited for stopped only at exactly 85, so an overrun left it at 86, from where it rose and wrapped
     - Counts hold at 85, the test is signed and at or above 85, an overrun holds 85, and a copy with a full count cannot join
   * - E2 (DR20)
     - A copy that overran on its own J1 write started alone at that J1 with its old count of 85 and read pointer, and sent 85 stale words
     - A start sets the copy's pointer to the J1 and its count to 1, also when the copy was read until that write
   * - E4 (DR21)
     - A start in the cycle of a pick of the same path had its new pointer stepped past the J1 by that pick's commit
     - A one-cycle flag drops the commit after a start, and clocks the path in the next cycle so that it never goes stale
   * - R1
     - A join added the waited copy's backlog to the joining copy's count, which could pass 85
     - The join engine refuses a join that would leave the joining copy above 85 words
   * - R4
     - The switch target at the commit was the pending-copy register, which a selection in the pick cycle could change
     - The target is the pick register's copy
   * - R12
     - A join request of a confirming pair stood while the joining copy's count was full, and the copy then joined at its next J1, which was not of that pair
     - The request is dropped when the joining copy's count is full or its J1 comes
   * - B4 of the B-step
     - Synthesis merged the switch condition into a gate of three inputs, so the B-step's change was no longer a single pin (the ECO stage stopped on it)
     - The nets of the switch condition and its two terms are kept, and the change is one pin again

The assertion ``held_count_bounded`` checks that no count passes 85. Synthesis leaves assertions out.

Bench
-----

On the RTL and bench runs of commit d40469b, whose logic commit 17090a4 keeps (it changes only the guard of an assertion):

.. list-table::
   :header-rows: 1

   * - Revision
     - Runs
     - Result
     - Time of all runs
   * - Base
     - 11
     - all pass, ``switch_repick`` among them
     - 288 s
   * - B-step with both changes, its patched RTL
     - 12
     - all pass, ``switch_repick``, ``switch_race`` and ``bstep_switch_leave`` among them
     - 311 s

The B-step's runs passed on its patched RTL before the base was laid out, so the switch change is again the select term alone. Each new directed test was seen to fail on the scheduler before its cure: ``restart_pick`` and ``overrun_rejoin`` on release 1.1 (``path 9 SPE 1003 word 91 is 3eff23b5``, ``path 28 SPE start carries J1 ca``), ``overrun_join`` and ``switch_reselect`` on the scheduler before R1 and R4 (``OVERRUN_COUNT 0 reads 2``, ``path 9 SPE 1010 word 1 is all-ones fill``), and ``overrun_active`` on the B-step before R12, with wrong words on paths 1 and 3 among 1,090 errors. ``switch_pending_leave`` passed before its fix too, since the review found the case right, and failed on a copy of the scheduler in which a leave of the new copy in the commit cycle does not cancel the switch.

The review's case R3, an overrun of the copy being read, was first cured by keeping the other copy to pace fill to the end of the SPE. That form sent fill words with a byte count of 4 in place of 3 at word 195 and then words outside an SPE, with a whole-frame burst of 460 words at a delay of 81 words and a byte phase of 2 between the copies. Its cause was not traced, and the release keeps the old behaviour, now stated: the other copy leaves too and the SPE ends short. ``overrun_active`` showed that an earlier copy read at a delay near reach overruns again after each restart while the egress reads the burst's backlog, two frames in that test, after which both copies stay.

Bursts
------

``make burst-limit`` repeats the headline pair in the simulator::

  N    426  overruns    0  left 0 hits 0 fill 0 wrong 0 errors 0  PASS  47.7 s
  N    434  overruns   13  left 13 hits 13 fill 0 wrong 0 errors 0  PASS  47.9 s

Release 1.1's scheduler gave 13 overruns, 86 wrong words and 280 errors at 434 words (run r22). The overrun bound is unchanged, since it follows from the banks' depth, and an overrun now costs a hit and no wrong word.

Bursts of the bench test ``burst_limit`` on release 1.1's scheduler (commit 3330b76) and on base revision 2's (the logic of commit d40469b), with the burst test as committed in 330b579 (release 1.1's runs used it before ``+burst_phase`` was added) and ``+stop_after=0``:

.. list-table::
   :header-rows: 1

   * - Burst
     - Release 1.1
     - Base revision 2
   * - A alone, delay 0, 15,450 words
     - 48 copies out, 48 SPEs with fill, 4 wrong words (E4)
     - 48 copies out, 48 SPEs with fill, 0 wrong
   * - A alone, delay 0, 16,000 words
     - as above, 3 wrong words
     - 0 wrong
   * - Both, delay 81, 460 words
     - 3 overruns, 86 wrong words (E2)
     - 3 overruns, 3 hits, 0 wrong
   * - Both, delay 81, 460 words, B 2 bytes later
     - not run
     - 20 overruns, 20 hits, 0 wrong
   * - Both, delay 48, one whole frame
     - 16 overruns, 3 wrong words, 1 SPE with fill
     - 12 overruns, 12 hits, 0 wrong
   * - Both, delay 48, one whole frame, B 1, 2 or 3 bytes later
     - not run
     - 13, 12 and 12 overruns, as many hits, 0 wrong
   * - Both, delay 0, 18,860 words
     - not run
     - 2 overruns, 1 hit, 0 wrong

With the default first word of the burst, 434 words at a delay of 81 gave no overrun on either scheduler; the headline pair above uses the first word 6,500 as run r22 did.

Layout
------

Each RTL step was synthesized and taken through the unchanged flow to routing in the working build, about 8 minutes a run. Outline, pins, macros, grid, clock tree, scan and spares come from the same scripts. Timing is the flow's own, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after synthesis
     - Setup (flow)
     - Hold (flow)
     - Router violations
   * - release 1.1
     - 102,883
     - +0.019 ns
     - +0.026 ns
     - 0
   * - E1, E2 and E4 cured
     - 101,570
     - +0.704 ns
     - +0.053 ns
     - 0
   * - with DR20
     - 103,560
     - +0.349 ns
     - +0.056 ns
     - 0
   * - with R1 and R4 and the kept switch nets
     - 103,392
     - +0.327 ns
     - +0.059 ns
     - 0
   * - with R12 (logic of the release)
     - 103,630
     - +0.620 ns
     - +0.057 ns
     - 0

The placed timing of the changed logic, read in the flow's placed database of the last step with ideal clocks at the slow corner before it was routed, left room everywhere. The pick loop had 0.706 ns at worst at release 1.1, and its register keeps 0.922 ns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst setup slack
   * - ``started_q`` of the 48 paths
     - +2.371 ns
   * - ``active_q``, ``fill_q``, ``waited_q``
     - +1.582 ns
   * - ``count_q``, ``read_q``
     - +1.548 ns
   * - Pick register
     - +0.922 ns
   * - ``switch_taken``
     - +1.408 ns
   * - Join engines' ``ok_q``
     - +1.063 ns

The B-step's ECO stages found the switch condition as a gate of two inputs on the first step's base. On the second they stopped, because synthesis had merged it into a gate of three inputs, so the base now keeps the condition's nets. On the fourth and fifth the switch change is one pin moved to a spare tie and no gate, and the sticky bit takes 14 gates, routed with no violation.

Pick fairness
-------------

Erratum E3 was measured with per-path probes in a copy of the scheduler of commit 17090a4, which printed the largest held count of the copy being read for each path and frame, in whole-frame bursts at a delay of 48 words and byte phases of B of 0 to 3 bytes (``+burst_phase``). In the two frames of the burst the 48 paths' largest counts lay within 1 to 3 words of each other at every phase, and paths 39 to 47 averaged at most 1.5 words more than paths 0 to 32:

.. list-table::
   :header-rows: 1

   * - Byte phase of B
     - Overruns
     - Largest counts in the burst's second frame, lowest and highest path
     - Mean of paths 0 to 32 and of paths 39 to 47
   * - 0
     - 12
     - 84 and 85
     - 84.4 and 85.0
   * - 1
     - 13
     - 83 and 85
     - 83.6 and 84.8
   * - 2
     - 12
     - 82 and 85
     - 83.3 and 83.4
   * - 3
     - 12
     - 84 and 85
     - 84.9 and 85.0

The pattern of release 1.0's probes, high paths gaining up to 60 words while low ones stayed near empty, did not appear, and no wrong word was sent. It fits the stale counts of E2, which no longer occur, but the cause was not isolated and these are samples, so the pending list keeps the item.

Not covered
-----------

The burst figures are samples of equal bursts on every path. The B-step's bench leaves out ``switch_pending_leave``, and a B-step switch on an SPE's last word is not tested. Gate-level simulation, coverage and mutants are in the sign-off of run r24, not here.
