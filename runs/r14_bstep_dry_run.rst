B-step dry run on the routed base
=================================

Both B-step changes were made by the ECO stages (``make bstep-eco``, scripts in ``eco/``) on the routed database of the base, rebuilt from commit 5f4b7d4 with the report change of commit b3dce63, whose sign-off timing equals run r11 (setup +0.223 ns, hold +0.090 ns in ``signoff run --only slack,electrical``). Each stage finds its objects by query, prints its spares and rewired pins, and fails above 30 gates or when the cell count changes. The route stage then destroys the wires of the touched nets only, routes them again, and checks that no cell was added, moved or resized.

Change 1, switch at the next aligned word
-----------------------------------------

Synthesis kept the switch condition as a gate of two inputs, so the SPE-start term is its own net and the base needs no change for it.

.. list-table::
   :header-rows: 1

   * - Item
     - Found in the routed netlist
   * - Switch register
     - ``u_scheduler.switch_taken``, next state on ``_082451_``
   * - Switch condition
     - ``_163211_`` (``sg13g2_nor2b_2``), output ``!A & B_N``
   * - SPE-start term
     - pin ``B_N`` on ``_082369_``, which also feeds the ``pick_first`` register
   * - Switch-ready term
     - pin ``A`` on ``_082107_``
   * - Patch
     - ``B_N`` moved to ``spare_142_high`` (a spare tie, 33 um away): 0 gates, 1 pin
   * - Route
     - 45.8 um added on the tie net, 5.5 um left on the term net

Change 2, sticky overrun bit
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Found in the routed netlist
   * - Overrun events
     - the eight ``u_scheduler.overrun[b]`` registers, each taken on its copy nearest to the register file (``overrun[0]``, ``[1]``, ``[4]``, ``[5]`` directly, ``[2]``, ``[3]``, ``[6]``, ``[7]`` behind repair buffers)
   * - ``STATUS`` write strobe and read select
     - ``u_register_file.status_write`` and ``status_read``, kept nets of the base
   * - Write data bit 15
     - ``u_register_file.port_write_data[15]``, taken behind its four hold delay cells (net ``net5923``)
   * - Read data bit 15
     - ``u_register_file.core_read_data[15]``, next state ``_074852_``
   * - Core reset
     - a leaf of the ``rst_n`` tree with room for one more load (``net31850``)
   * - Spare flop
     - ``spare_96_flop``, 51 um from the read data register, clocked behind ``u_register_file.u_core_gate``, which opens on every overrun event and register access; its reset pin moves from its tie to the core reset, and its scan input and output stay on chain
   * - Gates
     - 4 NOR2 and 2 NAND2 for any overrun, 1 NOR2 for none, 3 NAND2 for the bit's next state, 1 NAND2, 1 inverter and 1 NAND2 for read data bit 15, and the flop: 14 gates from clusters 80, 81, 95 and 96
   * - Route
     - 1,339 um of new nets, 7,714 um of existing nets routed again

Findings
--------

The first try took write data bit 15 straight from its register on ``reg_clk``. Shift mode times both clocks together at one phase, and the new path to the flop on ``clk`` missed hold by 0.998 ns at the slow corner and 0.499 ns at the fast one. The base's own ``clk`` loads of that register sit behind four ``sg13g2_dlygate4sd3_1`` cells, so the stage now takes the bit there, and the path holds by 0.449 ns.

The first try also took each event and the core reset at the root of its net. The router then drew a new branch from the overrun register in the scheduler to the register file, which put 0.31 pF on ``u_scheduler.overrun[7]`` (limit 0.30 pF), and the reset leaf went to a fanout of 9 (limit 8). The stages now take the copy of a net with a load nearest to the register file and room for a load. The routed B-step then shows no slew, capacitance or fanout violation in the flow's report.

The route needed one antenna jumper and no diode, and fill stayed in place. The flow's timing of the B-step equals the base's at every corner in both modes (setup +0.019 ns, hold +0.026 ns at the fast corner). The worst slack through the touched nets is +0.751 ns setup and +0.168 ns hold (``eco_route.rpt``).

Equivalence
-----------

``signoff run signoff/path_selector_bstep.toml --only equiv,rtl,frozen,structure`` on the first version of this layout passed all four checks. The equivalence check matched ``spare_96_flop``, which keeps its spare name, to the register ``overrun_sticky`` of the patched RTL, with no setting. The frozen check passed its nine items (ports, placement, base layers, pins, pin order, outline, clock tree, and the TopMetal1 and TopVia1 layers).

On the layout after both fixes (commit 3914513), ``signoff run signoff/path_selector_bstep.toml --only slack,electrical,antenna,routing,frozen,equiv`` and then ``--only drc,lvs`` passed every check::

  PASS  antenna      1 of 1 items passed, 292 s
  PASS  frozen       9 of 9 items passed, 467 s
  PASS  equiv        6 of 6 items passed, 777 s
  PASS  electrical   19 of 19 items passed, 955 s
  PASS  slack        42 of 42 items passed, 960 s
  PASS  routing      6 of 6 items passed, 1608 s
  PASS  drc          3 of 3 items passed, 2873 s
  PASS  lvs          11 of 11 items passed, 4027 s

``make mask-compare`` on the first version of the B-step's stream found differences on Metal2 to Metal5 and Via1 to Via4 only.

What was not done here: the bench, gate-level runs, coverage and mutants of the patched RTL, and the B-step's power and drop.
