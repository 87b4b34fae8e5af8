Cures for a copy that leaves at a switch
========================================

Design review B7 found that the B-step sends one all-ones fill word inside an SPE when the old active copy leaves in the cycle in which a switch commits. This run tried to cure it within the metal-only rules, with at most 30 spare gates for the switch change. It was made in the working build on the commit before the one that records it, with the patched RTL in the bench as sign-off builds it (Verilator, the twelve B-step runs of ``eco/bench_runs.json``, run side by side by hand), and the ECO stages on the base's routed database.

The case
--------

The case reads in the patched RTL as the design review states it, with one correction. A switch picked in cycle t commits in t+1. When the old active copy leaves in t or t+1, the commit sets the path's fill flag and makes the pending copy active at the same edge, so that from t+2 the read copy is the copy that left. The path clears the flag at its next clocked cycle, because the copy that left is no longer waited for. That cycle is not t+2 in general: the path's state is clocked only on its own write events, commits, selections and faults, and each copy writes a word of the path about every 68 cycles. Until then the path stays eligible when the new copy holds the next word, and its first pick sends the fill word. The new assertion ``read_copy_waited`` of the scheduler (a picked path reads a copy that it waits for) fires on that pick.

Attempt 1: no pick in the cycle after the commit
------------------------------------------------

A register holding ``switch_taken`` one cycle longer, on the pick register's clock gate, was ORed into the eight bank-busy terms of the pick, and not into the join engines' use of the bank events. That is nine gates. ``bstep_switch_leave`` still failed, with the assertion one cycle later than without the change::

  without the change  [1253661000] Assertion failed in path_selector_tb.dut.u_scheduler.g_path[9].read_copy_waited
  attempt 1           [1253670000] Assertion failed in path_selector_tb.dut.u_scheduler.g_path[9].read_copy_waited

Path 9 was not clocked in t+2, kept its fill state, and was picked in t+3. Blocking the pick for one cycle alone cannot cure the case.

Attempt 2: the path written again, and no pick in that cycle
------------------------------------------------------------

The path of a switch committed in the last cycle is written its pending copy once more over the monitor's select bus, which clocks its state and clears the fill flag. Its number and copy come from the egress read stage (``read_path`` and bit 2 of ``read_bank``), which holds the switch's pick in that cycle. The pick is blocked in that cycle as in attempt 1. The patch is ``eco/switch_leave_repair/rtl.patch``.

The select bus carries one write a cycle, so a selection of the monitor in the same cycle must wait. Three forms were run on the twelve B-step runs:

.. list-table::
   :header-rows: 1

   * - Form
     - Runs failed
     - Cause
   * - The repair write takes the bus
     - 3: ``late_join``, ``switch_busy``, ``bstep_switch``
     - the monitor's selection was lost and repeated one visit, one frame, later
   * - The selection follows one cycle later
     - 2: ``late_join``, ``switch_busy``
     - switches commit in consecutive cycles, and the next repair write took the bus again
   * - The selection waits while repair writes follow each other
     - none
     - 

The last form waits with a flag, and the monitor's select registers hold the selection for the eight cycles of a visit. Both registers are on the pick register's clock gate, whose enable takes them too. All twelve runs then passed, ``bstep_switch_leave`` among them, with 9,408 egress words a frame and an uncontended latency of 8 cycles.

The ECO stage ``eco/switch_leave_repair/eco.tcl`` finds the nets by query and takes two spare flops on the pick register's clock gate, 27 and 70 um from ``switch_taken``. Each register tree that gains a gate is split by the cone of its loads: the select registers' loads inside the scheduler and the bank events' loads that reach only the pick register move behind a spare multiplexer, and the rest stay on the register. ``make bstep-gds BSTEP_DIR=build/bstep_repair`` built it::

  gates 28 (limit 30), pins rewired 162, nets touched 110
  setup func  slow wns   -2.195 tns   -123.087
  hold  func  fast wns    0.026 tns      0.000

The route stage left no router violation. Setup misses by 2.195 ns on the pick loop::

  2.852  spare_142_flop/CLK, the pick register's gated clock
  3.445  spare_142_flop/Q
  3.964  spare_142_8_inv_2/Y
  5.478  spare_103_8_inv_2/Y       0.525 pF over 2,420 um to the eight banks
  6.330  spare_94_13_mux2_1/X      bank 1's busy term
  13.794 u_scheduler.pick_pending_offset[2] D, required 11.599

The base's bank events reach the pick with 0.706 ns of slack at worst (bank 2), from registers clocked at 2.829 ns beside their bank trees. The blocking term is clocked at about the same time, but must reach eight bank trees that lie up to 1,100 um apart, from one register and through spare cells, and it reaches the busy terms nearly 3 ns after the events. The spare flops near the eight event registers are clocked by path gates, which do not run every cycle, and the only spare flop on the free clock is 1,528 um away. The term cannot be brought within 0.7 ns by metal changes. Without the blocking term the repair write alone leaves the fill word whenever the path is picked again in the first cycle after the commit, as ``bstep_switch_leave`` does.

Candidate 2: the pending copy read in that cycle
------------------------------------------------

A pick of the switch's path in that cycle would read the pending copy instead of sending fill. It was not built. Such a pick checks only the bank of the copy that left, and the pending copy's bank is written in 17.8% of cycles, when the write wins the port and the word is lost. It also needs a 6-bit compare of the picked path on the pick loop, or of the pick register against the capture stage behind it. The spare cells hold no exclusive-OR, so the compare alone takes about 17 gates, which with the repair write exceeds 30.

Result
------

No attempt cures design review B7 within the metal-only rules. The best, attempt 2, passes the bench but misses setup by 2.195 ns. It stays in the repository as a change that is not delivered, so that it can be rebuilt and measured, and it has no sign-off configuration. The delivered B-step keeps the switch change without it.

Base revision 2 cured design review B7 in the base's RTL (run r23), and its scheduler no longer takes this patch, so ``eco/switch_leave_repair`` and the ``BSTEP_DIR=build/bstep_repair`` build were removed. They remain in commit 318ae0b, which rebuilds this run.
