Tests for the surviving mutants
===============================

Run r25 left three mutants alive in both revisions. Two of them had no test that reached their case, and the third changes nothing at the ports.

Mutant 111 inverts the saturation test of the invalid-pointer count in the interpreter of copy A, lane 0, so that the second invalid pointer in a row already gives LOP-P. The bench's ``pointers`` test put invalid pointers on copy B of path 8 alone. The new test ``invalid_run`` sends invalid pointers on one path of each copy and lane, and checks that seven in a row give no LOP-P with the copy still waited for, and that the eighth gives LOP-P and the copy leaves without a hit.

Mutant 25 holds at 0 the commit term of the overrun test of path 32, so that a write at a full held count is an overrun even when a read of that copy commits at the same edge and frees a word. The specification did not say which of the two wins, so it now states the scheduler's order: the commit frees the word first, because the picked word leaves the bank one edge before the written word reaches it. ``overrun_commit`` gives path 32 a lead of 76 words on A, 3 bytes off the byte phase of the other paths, and sends bursts of 3,000 words on both copies until A holds 85 words when one of its writes comes in the commit cycle of a read. It counts A's held words from the port timings by the specification's pipeline, and fails when the case is not reached, since the case rests on the pick order.

Each test was run on the RTL and on a copy of the RTL with its mutant applied by hand, in Verilator with the sign-off's options::

  +test=invalid_run       RTL     test invalid_run: 83260 egress words, 0 errors, 151443 cycles / BENCH PASS
  +test=invalid_run       mutant  ERROR cycle 57608: PATH_STATUS 12 reads 0600, which must not have bits 2200 nor lack bits 0000
  +test=overrun_commit    RTL     A of path 32 held up to 85 words, 1 writes at 85 held in the commit cycle of a read, 0 with no read / BENCH PASS
  +test=overrun_commit    mutant  ERROR cycle 151233: PATH_STATUS 32 reads 0010, which must not have bits 0010 nor lack bits 000c

The mutant of that hand copy held the term at 0 on both copies. CI on commit be670a7, whose mutation check draws the same mutants as run r25, caught mutant 111 and not mutant 25::

  PASS  mutants      2 of 2 items passed, 2345 s
          note: survivor 24 (all): rtl/lane_pointer_interpreter.sv:419: bit 1 of a constant inverted in 'stage_ais_count == 2'd3', ...
          note: survivor 25 (all): rtl/read_scheduler.sv:471: 'committed && reading[c]' stuck at 0 in '!(committed && reading[c])', ...

The mutated netlist of the check showed that mutant 25 sits on copy B's term alone, and ``overrun_commit`` drives copy A. ``overrun_commit_b`` takes B as the earlier copy. With four bursts the RTL overran B at a full count with no read in the same cycle, a real overrun of ingress above the nominal rate, which a probe of the scheduler showed; the bench's count of B's held words missed that write and named a commit case 324 edges later, so its count is not exact there. With two bursts the one write at 85 words in a commit cycle that the bench counted was the one that the probe showed, and the test passes on the base, the B-step and the B-step with the sticky bit alone, and fails with copy B's term held at 0::

  +test=registers+revertive,overrun_commit_b   RTL          B of path 32 held up to 85 words, 1 writes at 85 held in the commit cycle of a read, 0 with no read / BENCH PASS
  +test=registers+revertive,overrun_commit_b   mutant (B)   ERROR cycle 612877: PATH_STATUS 32 reads 0014, which must not have bits 0010 nor lack bits 000c
  +test=registers+revertive,overrun_commit_b   B-step       BENCH PASS
  +test=registers+revertive,overrun_commit_b   sticky bit   BENCH PASS

CI on commit 7338132, with ``overrun_commit_b`` among the runs, caught both, with 29 of 30 mutants over all modules and all 20 in control logic, and coverage stayed at 98.6% of lines and 97.4% of branches::

  PASS  bench        15 of 15 items passed, 276 s
          note: the runs took 411 s in all; over 40 s makes gatesim and mutants slow
  PASS  coverage     3 of 3 items passed, 321 s
  PASS  mutants      2 of 2 items passed, 2107 s
          note: survivor 24 (all): rtl/lane_pointer_interpreter.sv:419: bit 1 of a constant inverted in 'stage_ais_count == 2'd3', ...

  25,all,caught,"test=registers+revertive,overrun_commit_b", ...
  111,control,caught,"test=pointers,invalid_run", ...

Both CI runs passed as a whole, ``.ci/run`` on a clean clone with an empty ``HOME``: be670a7 in 48 minutes with run r26 beside it, and 7338132 in 44 minutes, 35 of them in the mutation check.

Mutant 24 compares the AIS-P frame count of the interpreter of copy A, lane 1, with 1 in place of 3, so that the count runs 0, 1, 3 in place of 0, 1, 2, 3 while all-ones pointers go on. The count is read only by the third-frame test, in the normal and LOP states, and both versions reach it on the same frame. In AIS-P an all-ones pointer never leaves the state, and the state does not read the count, and any other pointer clears the count in both versions. So the differing values are never read, and the mutant changes nothing at the ports. A bounded formal check of this, outside the repository, did not end within 28 minutes, and an induction with that invariant gave a counterexample that was not run down, so this stays an argument, not a proof.

The three tests add about 500,000 cycles to the bench. Both ``overrun_commit`` tests rest on the pick order and on the bench's count of held words, and an RTL change may stop them reaching their case, after which they fail with "the case is not reached" and must be set up again. The B-step's bench was not put through the mutation check with these tests, and no whole sign-off has run with them.
