Integration notes
=================

The path selector is delivered to the chip as one hard block, ``path_selector``. Its die is 3190.08 x 2007.18 um (6.403 mm2), long east to west, with the core 10.08 um inside, and was fixed at RTL freeze. Copy A enters from the west line framer on the west edge, copy B from the east line framer on the east edge, the selected paths leave toward the mapper on the south edge, and the register port, clocks, resets and test pins are on the north edge. Signals are routed on Metal1 to Metal5 inside the block. TopMetal1 carries the supply straps of the block, and TopMetal2 is left to the chip. The behaviour at the pins is specified in `Interface`_, and the design in `Specification`_.

.. _Interface: interface.rst
.. _Specification: specification.rst

Pins
----

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF load. The external delays below are the share of the cycle that the chip takes outside the block. They count from the mean arrival of the clock at the block's registers, not from the clock pin (section Clocks).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Width
     - Clock
     - External delay
   * - West, between the bank rows
     - ``a_data``, ``a_valid``, ``a_frame_start``, ``a_line_defect``
     - 32, 1, 1, 1
     - ``clk``
     - input 3.8 ns
   * - East, between the bank rows
     - ``b_data``, ``b_valid``, ``b_frame_start``, ``b_line_defect``
     - 32, 1, 1, 1
     - ``clk``
     - input 4.7 ns
   * - South, centre column
     - ``egress_data``, ``egress_path``, ``egress_spe_start``, ``egress_byte_count``, ``egress_valid``
     - 32, 6, 1, 3, 1
     - ``clk``
     - output 4.2 ns
   * - North, centre column
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 10, 16
     - ``reg_clk``
     - input 10 ns
   * - North, centre column
     - ``reg_ack``, ``reg_rdata``
     - 1, 16
     - ``reg_clk``
     - output 10 ns
   * - North, centre column
     - ``clk``, ``reg_clk``
     - 1, 1
     -
     -
   * - North, centre column
     - ``rst_n``, ``reg_rst_n``
     - 1, 1
     - asynchronous
     -
   * - North, centre column
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 16, 16
     - both, in shift mode
     - 10 ns in and out

The ingress registers sit at the west and east pins and the egress registers at the south pins, so each port is one flop away from its pin. The framer of copy B is across the die, which is why its input delay is the larger one. The exact pin positions and layers are those of the LEF view.

Power
-----

The supply pins of the block are its vertical TopMetal1 straps for VDD and VSS. The chip runs its TopMetal2 straps across them and connects at the crossings. Those crossings are the feed points that the static IR analysis of the block assumes, so the TopMetal2 strap positions used in that analysis must match the chip grid.

The static drop inside the block is limited to 3% of the supply on each rail, measured from the feed points. This is the share of the block alone. The drop in the chip grid up to the feed points adds to it, and the chip budget must leave room for both.

With both ingress ports idle, the standard cells of the routed base take 3.601 mW against 57.903 mW at full load (6.2%, typical corner, ``make idle-power`` in run r16), and those of the B-step 3.603 against 57.907 mW (6.2%, run r17). The specification's bound is 15%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Relation
   * - ``clk``
     - 106 MHz (9.433 ns)
     - 25 MHz (40 ns)
     - shared with the framers and the mapper
   * - ``reg_clk``
     - 40 MHz (25 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``clk``

No phase relation between the two clocks is needed. All crossings inside the block are synchronized and bounded to 9.4 ns. The constraints count every port budget from the mean arrival of its clock at the block's registers, over all registers of that clock, and the delivered SDC does the same. In the layout of base revision 3 that arrival is 2.778 ns after the ``clk`` pin and 0.615 ns after the ``reg_clk`` pin at the slow corner, and 1.158 ns and 0.265 ns at the fast corner (``make clock-latency`` with the flow's parasitics, run r32). In release 2.0 it was 2.376, 0.628, 1.055 and 0.267 ns (``make clock-latency``, run r29). The chip clock tree must therefore balance the block's registers, at that latency behind the ``clk`` pin, with the registers of the framers and the mapper, or the difference must be taken from the external delays.

Resets
------

``rst_n`` resets the core and the register handshake, and ``reg_rst_n`` the register port. Both are active low, asserted asynchronously and released inside the block through synchronizers, so the chip may assert and release them at any time. The clock of each domain must run when its reset is released. Either reset may be asserted alone, and the effect of each is specified in Interface, section Resets alone.

After ``rst_n`` is released, the block initializes its contexts in about 150 cycles and then starts each path as after power-up. Register accesses may begin in the first ``reg_clk`` cycle after either release. Software should wait for ``STATUS`` bit 0 before it reads path status. ``test_mode`` must be held at 0 in functional mode, because it bypasses the reset synchronizers.

Scan
----

The block is full scan, with 16 chains stitched by location inside the block. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. The chip connects ``scan_in[k]`` and ``scan_out[k]`` of each chain to the test controller of the chip.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 14
     - ``clk``
     - 1,468 to 1,486 flops each, with the spare flops (run r32)
   * - 15
     - ``reg_clk``
     - 54 flops of the register port side (run r32)

The chains are stitched by location after the first global placement, balanced to within one flop, and the spare flops join the nearest chain afterwards, so the lengths differ by up to 20 flops. The shift simulation (``make scan-shift``) traces every chain in the routed netlist and checks the length it finds against the delay of a stream shifted through it. The scan outputs are tied low in the RTL and are driven by the chains only in the netlist after stitching, so the chip must simulate scan with the netlist.

Hand-off views
--------------

``make views`` builds the views of the base from its routed database into ``build/views/base``, and ``make views VIEWS_FLOW=build/bstep/flow VIEWS_DIR=build/views/bstep`` those of the B-step. No view is committed. Each view is checked as it is built, and a failed check fails the target.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``path_selector.gds``
     - The routed layout with the cells and SRAMs merged in
   * - LEF
     - ``path_selector.lef``
     - Abstract with every signal pin, obstructions over the die on Metal1 to Metal5, and the VDD and VSS straps on TopMetal1 as pins
   * - Liberty
     - ``path_selector_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - Timing model of functional mode, each corner written in a session of its own with that corner's parasitics, from the functional constraints without input driving cells
   * - Netlist
     - ``path_selector.v``
     - Routed Verilog netlist with the scan chains, spare cells, fill cells and antenna diodes
   * - SPEF
     - ``path_selector_rcmax.spef``, ``_rcnom.spef``, ``_rcmin.spef``
     - Parasitics of the routed block, with the capacitance of the kit's nominal extraction taken 12% up and down
   * - SDC
     - ``path_selector_func.sdc``, ``path_selector_shift.sdc``
     - Constraints of both modes, with the port budgets written against the register clock pin that the sign-off helper picks, so that they need no helper

The fast SRAM views exist at -55 C only, so the fast model combines -40 C cells with -55 C memories. The Liberty model covers functional mode only.

Metal-only B-step
-----------------

Two revisions are delivered: the base, ``path_selector``, and the B-step, ``path_selector_bstep``, which differs from the base in Metal1 to Metal5 and Via1 to Via4 alone. Every instance, master and placement of the base is kept, fill included, as are every layer below Metal1 and the TopMetal1 straps. The B-step makes two changes from spare cells.

- Within reach, the active copy of a path switches at the next word that both copies hold, not at the next J1. A path beyond reach still switches at the other copy's J1. This change depends on the customer's approval of mid-frame switching, and ``make bstep-gds BSTEP_DIR=build/bstep_sticky`` builds a B-step without it.
- ``STATUS`` bit 15 becomes a sticky overrun bit, as `Interface`_, section B-step register change, states. In the base it reads 0.

The pins, their order, the outline, the supply straps, the feed points, the clock tree, the resets and the scan chains are the same in both revisions. The sticky bit's flop is a spare flop that stays in its place on chain 0 to 14, so the chain lengths do not change. ``make views VIEWS_FLOW=build/bstep/flow VIEWS_DIR=build/views/bstep`` builds the B-step's views. Its LEF equals the base's in pins and obstructions, and its GDS, netlist, SPEF and Liberty are delivered again. ``make mask-compare`` compares the two streams layer by layer and passes only when every difference lies on Metal1 to Metal5 and Via1 to Via4.

Base revision 2 orders the commit of a switch before the leaves of its cycle in each path's next-state logic, so the B-step's switch at an aligned word is hitless when the old copy leaves at the switch (`Design review`_, B7), and its change is again the switch condition's SPE-start term tied high, one pin and no gate. The sticky bit takes 17 spare gates, three of which delay the STATUS write strobe so that the bit's flop meets hold in shift mode. The B-step with the sticky overrun bit alone keeps the base's switch at J1 and is built by ``make bstep-gds BSTEP_DIR=build/bstep_sticky``, for the case that mid-frame switching is not approved.

.. _Design review: design_review.rst

Errata
------

Base revision 2 cures errata E1, E2 and E4 of release 1.1 in the RTL (`Design review`_, DR18 to DR21), in both revisions, and the bench tests ``switch_repick``, ``overrun_rejoin``, ``overrun_join``, ``overrun_active`` and ``restart_pick`` cover them. An overrun no longer sends a wrong or stale word.

Base revision 3 cures errata E5 to E15 of release 2.0 (`Design review`_, DR22 to DR31 and DR36), each with a bench test that fails on release 2.0 and passes on base revision 3:

.. list-table::
   :header-rows: 1
   :widths: 6 50 22

   * - Erratum
     - Trigger and effect in release 2.0
     - Test
   * - E5
     - A fault of a copy between its J1 and the other copy's J1 of a pair: the copy was taken back at that pair, on the wrong word.
     - ``defect_between_pairs``, ``pointer_between_pairs``
   * - E6
     - A new data flag on the only waited-for copy: the rest of the cut or stretched SPE was dropped.
     - ``lone_new_pointer``
   * - E7
     - The active copy's words stop at an SPE boundary: the pairing took out the other copy, and words were lost.
     - ``stop_between_spes``
   * - E8
     - A whole copy stops in mid-SPE: the copy that paces the fill could overrun on one path.
     - ``stop_all_in_spe``
   * - E9
     - Idle cycles that move by a few cycles from frame to frame: the second copy never joined.
     - ``frame_wander``
   * - E10
     - Unevenly spread idle cycles at delays of 79 to 81 words: the guard acted within reach, with hits.
     - ``scattered_idle``
   * - E11
     - A line defect shorter than a frame: no signal fail on most paths.
     - ``short_line_defect``
   * - E12
     - In the base, the active copy leaving in the pick cycle of its own J1: that J1 came from the old copy.
     - ``leave_at_own_j1``
   * - E13
     - Copies about 97.5 words apart: ``PATH_DELAY`` showed 98 words.
     - ``delay_without_pair``
   * - E14
     - A core reset in a register access: ``reg_ack`` during the reset with zeroed data, or an acknowledged write applied again.
     - ``reset_in_access``
   * - E15
     - A copy that joins at a confirmed pair with its J1 at word 44 or above of its bank, where that place plus the words that the waited copy has been read past its own J1 exceeds 127, which needs a delay of 44 words or more: its read pointer was set outside the path's 85 words. The copy left at the waited copy's next last word and came back at the next pair without a new run. A line defect of the other copy within that SPE left it sending from that pointer: in a probe, path 0's SPE then ended with a last word of 4 bytes.
     - ``join_wrap``

Base revision 3 also lowers the reach from 81 to 67 words and the guard count from 84 to 80 words. The interface now bounds the placement of ingress words (Interface, section Ingress ports), and a copy kept by the guard needs room for the words that wait for the pick while its words come early. Delays of 68 words and more are therefore flagged beyond reach, and a switch there is taken with a hit. A copy taken out by the guard or an overrun now rejoins only at a new eighth matching pair. It also cures erratum E3 of releases 1.0 to 2.0:

.. list-table::
   :header-rows: 1
   :widths: 5 25 25 25 20

   * - Erratum
     - Trigger
     - At egress
     - Avoided by
     - Found by
   * - E3
     - Overruns as below, with the copies at different byte phases.
     - The pick passed paths that bank writes held off at their turn, so some paths waited for hundreds of picks of other paths while others drained, and the waiting paths overran first. The round-robin mask now moves only with a pick in turn (DR32).
     - Bursts within the bounds below.
     - ``pick_turns``, which fails on base revision 3 before the turn rule

Ingress above the nominal rate
------------------------------

The interface allows idle cycles anywhere between ingress words as long as every word arrives within 160 cycles of its regular position. Bursts go beyond that placement, and bursts beyond the banks' depth cost hits as the `Interface`_ states, with no wrong word (run r23):

- Bursts on both copies of more than about 210 x (83 - D) words, where D is the delay between the copies in words, overrun a bank (from about 2,500 words at a delay of 71 words, and with a whole-frame burst at a delay of 48). The copy that overruns leaves and the path is beyond reach. When it is the copy being read, its SPE ends short, and an earlier copy read at a delay near reach can overrun again at each restart while the burst lasts.
- A burst of 15,450 words or more on the active copy alone at a delay of 0 makes the overrun guard take that copy out. The path fills the rest of the SPE, a hit as the guard intends, and goes on from the other copy's next J1. Release 1.1 misframed 3 or 4 paths here (E4).
- Bursts on one copy of at most 145 words while the other runs at the nominal pace kept both copies in at every delay tried, and bursts on both copies of at most 210 x (83 - D) words gave no overrun.

These bounds are samples of equal bursts at one byte phase on every path (runs r22 and r23, with the guard at 84 words and the reach at 71 and 81 words), not proofs, and they were not measured again at the guard count of 80, which takes a copy out after a shorter one-copy burst. A later copy taken out by a one-copy burst gives no hit.

A whole copy that stops while the other goes on leaves every path with 80 words of the kept copy once the guard has acted. The guard leaves 5 words of room, which covers the words that wait for the pick while the kept copy's words come early within the interface's bound, as the `Specification`_ derives in section Beyond reach and overrun (bench test ``stop_all_burst``, at most 83 words held).
