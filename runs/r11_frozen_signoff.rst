Frozen RTL, fixed outline and the whole sign-off
==================================================

The RTL was frozen at commit 99be945 and the outline fixed at commit f6ee824. The flow of that commit took the netlist (102,883 cells) from synthesis to the GDS in 11 min 9 s (``make route gds``). The whole sign-off then ran on that layout with ``make signoff-run RECORD=--record SIGNOFF_JOBS=6`` in 97 minutes, and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Outline
     - core 3169.92 x 1984.50 um, die 3190.08 x 2007.18 um (6.403 mm2), 53% of the synthesized cells and macros
   * - Placement
     - setup +0.335 ns at the slow corner, 54.7% utilization
   * - Spare cells
     - 227 clusters on a 194 um grid, 1.87% of cell area at that stage, 1.77% of the routed cell area
   * - Clock tree
     - bands 52.5% west and 51.6% east after the tree (bound 60%)
   * - Detailed route
     - 0 violations, 8,961,601 um of signal wire, 9 antenna diodes and 288 jumpers
   * - Flow timing on extracted wires
     - setup +0.623 ns slow, hold +0.048 ns fast
   * - Sign-off timing
     - setup +0.223 ns slow (``g_path[8].active_q`` to ``g_path[8].eligible_q``), hold +0.090 ns fast, in both modes

Sign-off, in the order the checks ended (abridged)::

  PASS  lock 2/2, design 14/14, size 2/2 (97,231 cells, at most 99,000), structure 6/6, placement 3/3
  PASS  bench 16/16, grid 7/7, antenna 1/1, crossings 7/7, equiv 6/6, electrical 19/19, parasitics 3/3
  PASS  corners 12/12, slack 42/42, coverage 3/3 (lines 98.0%, branches 96.5%), exceptions 3/3
  PASS  constrained 19/19, clocks 16/16, sdc 23/23, lvs 11/11, power 4/4 (52.54 mW on test=workload, typical)
  PASS  drc 3/3, macros 11/11, rtl 6/6, routing 6/6, ir 2/2 (0.0425% VDD, 0.0395% VSS), gatesim 24/24
  FAIL  mutants 2 of 3 items passed
          fail pending/all: nothing fails under the pending row path_selector:mutants:all: remove the row
  PASS  goals 2/2
  SIGNOFF FAIL path_selector (not signed off): 28 passed; failed: mutants

The only failure is the pending list. The mutation check caught 27 of 30 mutants over all modules and 17 of 20 in control logic, above both bars, and a check that passes while the pending list still names it fails, so the row was removed (commit dbbd7fe) while the run went on. The bench then gained tests for four of the six survivors (commit ae76d04). A mutation run of that bench caught 29 of 30 and 19 of 20. The last two survivors change nothing at the ports:

- The count of all-ones H1/H2 frames in one pointer interpreter compared with 1 in place of 3 runs 0, 1, 3, 0, 1, 3 in place of 0, 1, 2, 3, 3. Both reach the third frame together, where the pointer enters AIS, and from the fourth frame on the count is not read.
- The fill term of one path's switch condition matters only while that path sends fill words, and the copy being read is then already the pending copy, so the same bank, copy and offset are picked either way.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make xcheck``
     - pass, 0 unknown control or egress samples over 16,000 cycles
   * - ``make scan-shift``
     - pass, 16 chains: 1,454 to 1,472 flops on ``clk``, 52 on ``reg_clk``, each latency equal to the traced length
   * - ``make idle-power``
     - pass, idle 3.602 mW against 57.914 mW at full load, 6.2% (limit 15%), typical corner
   * - ``make check-final``
     - pass, 22 of 22, utilization 57.4%, spares 1.77% in every ninth of the core

The design is one flat level, so no flat timing across a hierarchy is needed.

Not run here: the DRC deck's density and extra rules (``[decks] extra_rules = false``), the B-step, and the hand-off views other than the GDS. The gate-level simulation and the coverage of the extended bench were rerun afterwards, as the README states.
