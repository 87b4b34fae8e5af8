Specification
=============

The path selector receives the 48 STS-1 (AU-3) paths of the ring twice, copy A from the west line framer and copy B from the east line framer, and passes one copy of every path on to the mapper. Both copies are written into delay banks, and a word is read out only when every copy that its path waits for holds it. The two copies therefore stay aligned word by word, and a change of copy at an SPE start neither loses nor repeats a byte. The path monitor judges each path and copy once a frame and decides which copy is selected.

The block is one flat level, ``path_selector``, in IHP SG13G2 with a 106 MHz core clock. It contains about 103,000 standard cells and nine SRAMs in a die of 3190.08 x 2007.18 um. A hierarchy would add abstracts and boundary budgets without shortening the runs at this size, and the metal-only B-step needs the whole netlist in one database.

Everything that can be seen at the ports and registers is specified in `Interface`_, and the signals between the units in `Unit boundaries`_.

.. _Interface: interface.rst
.. _Unit boundaries: units.rst

Data flow
---------

Each ingress port registers its pins and counts the position in the frame. Its 32-bit word carries four byte lanes, and lane ``j`` carries the 12 paths ``j``, ``j+4`` and so on up to ``j+44``. For each copy and lane a pointer interpreter follows the H1/H2 pointers of its 12 paths, marks J1 and the SPE bytes, and keeps a running B3 BIP-8 for each path. The packer behind it collects the SPE bytes of each path into 32-bit words, starts a new word at each J1, and writes the words into the delay bank of its copy and lane. The packer also reports the bank address of every J1 word.

The read scheduler counts, for each path and copy, the words that are held in the bank and not yet read. Each cycle it picks one path whose next word may be sent and reads that word from the active copy. The egress formatter selects the read data of that bank, adds the byte count and SPE start, and registers the egress pins. Once a frame for each path and copy, the path monitor reads a frame summary from the pointer interpreter, pairs the J1 words of the two copies, evaluates the path conditions and passes the selected copy to the scheduler. The register file holds the register map.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers are instantiated through wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``ingress_port``
     - 2
     - Port registers and the frame position counter (row 0 to 8, word 0 to 1,079 of the row).
   * - ``lane_pointer_interpreter``
     - 8, one for each copy and lane
     - 12 path contexts in flops. Pointer interpretation, J1 and SPE marking, running B3, and the frame summary read by the monitor.
   * - ``lane_packer``
     - 8
     - 12 partial words. Bank write requests, the J1 word address of each path, and the byte count of a word flushed early at a J1.
   * - ``delay_bank``
     - 8
     - Wrapper of ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` with the write register, the port register, the port mux and the read capture register.
   * - ``read_scheduler``
     - 1
     - Held-word counts, the 48-way pick, bank mask, read pointers, active and pending copy of each path, overrun detection.
   * - ``path_monitor``
     - 1
     - B3 check, BER integration for signal fail and signal degrade, AIS-P and LOP-P integration, J1 pairing and differential delay, the reach flag, selection with wait-to-restore, and context initialization after reset.
   * - ``context_ram``
     - 1
     - Wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist`` holding the monitor and selector contexts.
   * - ``egress_formatter``
     - 1
     - Read data select from the eight banks, all-ones fill, byte count and SPE start, and the egress output registers.
   * - ``register_file``
     - 1
     - The register map in the ``clk`` domain and the request and acknowledge crossing to ``reg_clk``.
   * - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``
     - many
     - Wrappers of ``sg13g2_slgcp_1``, of a two-flop synchronizer, and of a reset synchronizer with asynchronous assertion, synchronous release and a test bypass.

Pipeline and latency
--------------------

With no contention, a word must leave egress at most 9 cycles after the edge that samples its last byte at the ingress port of the later copy (Interface, section Egress port). The pipeline below takes 8 cycles, counted from edge E0 of the later copy to edge E8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E0
     - Ingress port register.
   * - E1
     - Pointer interpreter output with the byte, the path in lane and the SPE and J1 flags.
   * - E2
     - Packer word register with the word, path and bank address. The held-word event and the bank busy bit leave for the scheduler.
   * - E3
     - Bank write register, and the event and busy flops in the scheduler.
   * - E4
     - Bank port register. The held-word counts are updated.
   * - E5
     - The SRAM writes the word. The pick register is loaded. The read address and enable are decoded from it on the way to the bank port mux.
   * - E6
     - The SRAM reads the word.
   * - E7
     - Read capture register beside the macro.
   * - E8
     - Egress output register.

A bank write is known at E2, three edges before the SRAM writes it. The busy bit therefore reaches the pick from a flop in the scheduler, one cycle before the pick that would collide with the write. The write always wins the bank port. Each lane delivers at most one byte a cycle, so a packer completes at most one word a cycle.

Every SPE is 783 bytes, which makes 195 full words and a last word of 3 bytes. The packer counts the bytes from J1 and closes the last word on byte 783, so that word meets the latency limit like the others. A flush at J1 occurs only when a new pointer has cut the previous SPE short.

Read scheduler
--------------

Alignment
^^^^^^^^^

Alignment is anchored on J1. For each path and copy the scheduler keeps a held-word count, a read pointer and the J1 records of the SPE starts held in the bank (the word address and the byte count of a flushed word). Eight pair engines, one for the words of each bank, pair each J1 with the nearest J1 of the other copy. The B3 bytes are taken from the bank writes. A pair compares the B3 bytes that each copy held at its J1, and when either of these was written before a fault of its copy, or is missing, or the copy of the earlier J1 has had a fault since that J1, the pair waits for the B3 bytes of its own two SPEs. A J1 word that a copy writes during its fault is paired as the first J1 after the fault. A pair is open until the 98th word of the opening copy after its J1, which fails the pairing and leaves the delay of the last concluded pair, and a J1 of the other copy written in the cycle of that word opens a new pair. Each path record keeps the delay of the last pair with its later copy, a run of matching pairs (4 bits) and a run of pairs that do not match (3 bits). A matching pair continues the first run when its delay lies within 10 words of the delay of the pair before, both taken with a sign (B later positive), and starts it again at 1 otherwise. A fault of either copy clears the first run at the next word of the path, and a pair compared on the B3 bytes of its own SPEs starts it at 1. The pairing is confirmed when the first run reaches 8 and fails when the second reaches 4.

A path with no waited-for copy takes the first copy that writes a J1 in the normal state with no line defect, and that copy joins alone with its read pointer on the J1. The other copy joins at the pair that confirms the pairing, which is always a pair whose B3 bytes are compared at the later J1, because a fault of either copy restarts the run. Its read pointer is set to its own J1 word plus the number of words that the waited copy has read past its J1, so that both stand on the same word of the pair, and its count is its words written since its J1 less that number. The count goes below zero when the joining copy is the later one, and the path then waits until that copy holds the word. When the pairing fails, the copy that is not active leaves once the active copy holds the next word. An open pair fails out of reach when its copy has written more words since its J1 than the reach, which can come before the guard acts, so an active copy whose words stopped at an SPE boundary is left to the guard and the copy that holds the words stays. The read pointer and count are formed by a join engine that serves the 12 paths of a lane, one join at a time over five cycles, while the path is not picked. The engine refuses the join when the joining copy would then hold more than ``WORDS_PER_PATH`` words, because its oldest words are overwritten, or when its read pointer is not on its J1, because it left after that J1, and the copy joins at a later confirming pair.

A copy is waited for while it is in the normal pointer state, its line has no defect and its pairing is confirmed within reach. It leaves on AIS-P, LOP-P, a line defect, a new pointer while the other copy is waited for, an overrun, a pairing that fails, or when the other copy is about to overrun. A copy that is not waited for continues to write its bank, and its count holds the words written since its last J1, up to ``WORDS_PER_PATH``. Its read pointer stands on that J1 until it joins. A count of ``WORDS_PER_PATH`` means that the J1 may have been overwritten, so it holds at that value, and the copy cannot join until its next J1 sets the pointer and the count again. A copy that overruns leaves with that count.

A new pointer is a fault from its first J1. The pointer interpreter flags it at the J1 byte at the new offset, and the monitor's watch passes the flag to the scheduler within 18 cycles that carry ingress words, while the packer writes that J1 word at least 36 ingress words later. At that word the B3 bytes and the pairs of the copy are handled as after any other fault. While both copies are waited for, the copy leaves at the flushed word of a cut SPE, or at the J1 word when the SPE was stretched or kept its length. The packer marks the flushed word and the J1 word that follows a cut, and the scheduler takes a marked word as a cut at its write. A cut to 783 - 4m bytes therefore leaves at its flushed word of 3 bytes too, wherever that word lies in the bank, before the path can read it as the end of a whole SPE. The only waited-for copy goes on, so its SPE ends with the flushed word or after its 196 words, and the new J1 follows.

Eligibility and the pick
^^^^^^^^^^^^^^^^^^^^^^^^

A path is eligible when its active copy is waited for and holds the next word, every other waited-for copy holds that word too, and the bank that the word is read from is not busy with a write. A fill word reads no bank, so a path that paces fill words is never held off by writes. A path without a waited-for copy is not eligible, and it sends nothing.

The 48-way round-robin pick is the only loop that closes in a single cycle, and it holds one arbiter. The round-robin mask follows the pick register, and it moves only when the pick went to the path whose turn it was. The turn is the lowest waiting path above the mask, or the lowest waiting path when none lies above it, where the waiting paths are the held-off paths while one of them requests and all eligible paths otherwise. A path that a write held off when its turn came therefore keeps the turn, and the paths picked meanwhile leave the mask where it is. A pick takes effect at the next edge, where the read pointers of the picked path step, its count falls and its eligibility is formed again, and the path is not requested in the cycle between. A path is therefore read at most every second cycle, far above its word rate of about one word in 65 cycles. At most one word is read in a cycle. Paths that a write held off since their last pick, and paths that pace fill words, are served ahead of the others and take turns in the same round robin. A path whose only waited-for copy holds ``WORDS_PER_PATH`` words, one write from an overrun, is served ahead of both, and these paths take turns in the same round robin too. Its flag is formed with the count and falls at the commit of its pick.

The pick register holds the word offset of the picked copy and of its pending copy, and the bank address, path in lane x ``WORDS_PER_PATH`` + offset, and the bank read enable are formed behind it. The read address has a full cycle to the bank pins, so the sum costs no pipeline stage, and no path keeps a bank address of its own.

Switch point and fill
^^^^^^^^^^^^^^^^^^^^^

The active copy takes the pending copy only when the picked word is an SPE start and both copies of the path are waited for. This condition is formed once a cycle for the picked path, after the 48-to-1 select, and not once for each path. The first change of the B-step is then a matter of a few gates. While a switch may come, the path is requested only when the banks of both copies are free of writes, because the word that starts the switch is read from the pending copy.

A switch is picked in one cycle and commits at the next edge. The pick register holds the copy that the pick read, and at the commit that copy becomes active before a leave of the old active copy can set fill. The old active copy can therefore leave in the pick cycle or in the commit cycle and set no fill, because the word that starts the switch was read from the new copy, and the path is never picked while it reads a copy that it does not wait for. A new selection written in the pick cycle does not move the switch, and the path switches again at a later switch point. When the new copy itself leaves in either cycle, the switch is not made, and the old active copy, which stands on the same word, goes on without a hit. The same order holds for a switch at any aligned word in the B-step.

When the active copy leaves while its read pointer stands on its J1 and the other copy is waited for, the other copy becomes active at once and sends the whole SPE. A path picked in that cycle with no switch pending has the old copy in the pick register, so that pick is dropped: ``pick_valid`` stays low, no bank is read, the commit steps no read pointer, and the J1 is picked again from the new copy. The drop is formed for each path and selected with the grant, beside the switch condition. With a switch pending the pick already reads the new copy.

When the active copy fails in the middle of an SPE and the other copy is waited for, the rest of that SPE is paced by the other copy and sent as all-ones words with the byte counts that the SPE would have had. The other copy becomes active at its next J1. Such a failure is a hit in any case, but the SPE keeps its length. The B-step takes a failure in the same way: only a selection moves the switch to the next aligned word.

Beyond reach and overrun
^^^^^^^^^^^^^^^^^^^^^^^^

Reach is not a condition for sending. A path beyond reach waits for its active copy alone. A switch to the other copy starts reading that copy at the next J1 of that copy, which is a hit.

A copy that starts alone at its J1, on a path that waits for no copy or as the pending copy of a path beyond reach, holds none of the words that were picked before. When the path was picked in the cycle of the start, the commit of that pick is dropped at the next edge, so the start takes precedence and the J1 is the next word of the path that is sent. The pick itself sent a word of the old copy or a fill word.

When both copies are waited for and the held count of one reaches the guard count of ``WORDS_PER_PATH`` - 5 (80 words) while the other copy does not hold the next word, the other copy leaves and the path is flagged beyond reach. The copy that holds the words is kept, because it is the other copy that stalls the path, and it has room for 5 more words before a write overruns. When the copy taken out was the active one, the path then paces fill words, which no write holds off.

After a whole copy stops, the guard leaves every path with 80 words of the kept copy at once. The counts then grow only while the kept copy's words come faster than the pick serves them. The pick reads one bank a cycle, and a bank that is written in a cycle cannot be read in it, so the pick loses the cycles in which the banks of every requesting path are written. When every path has the same byte phase, the four banks of the copy are written in the same 12 of every 48 ingress words, the column group in which each path completes a word. At the full rate of one ingress word a cycle the pick then serves 36 words in 48 cycles while the copy writes up to 48. The interface lets a copy's words come at the full rate only until they are 160 cycles early, which from 160 cycles late takes 320 / (1 - 9,720 / 13,250) = 881 cycles. In that time the copy writes at most 881 x 87 / 90 = 852 words of SPE, and the pick serves at least 881 - 852 / 4 = 668, so the 48 paths fall 184 words behind, 3.8 words each. Held-off paths and paths at a full count take turns, which spreads the shortfall, and 5 words of room leave one word for a path that is served less than the average. Over a longer stretch the words come at no more than the nominal rate, and the pick gains. In the bench test ``stop_all_burst``, which drives this case after the guard, at most 83 words were held. A path whose only waited-for copy holds a full count is picked ahead of every other path, because its next write overruns. Only ingress above the nominal rate brings a path there. The same shortfall adds to the held count of the earlier copy within reach, where it is covered by the reach (section Reach).

A write of a waited-for copy to a path whose held count is already ``WORDS_PER_PATH`` is an overrun. It raises the overrun event of that bank, which the register file counts, and the copy stops being waited for. A pick of that path reading that copy that commits at the same edge as the write frees a word first, because the picked word leaves the bank one edge before the written word reaches it, so the count stays at ``WORDS_PER_PATH`` and no overrun is raised. When the copy that is read overruns, the path is flagged beyond reach and the other copy leaves with it, so the SPE ends short at the last word sent, and the path starts again at the next J1 of a copy that joins alone. Only ingress above the nominal rate overruns a bank. An earlier copy that is read at a delay near reach has only a few words of room, so while such a burst lasts it can overrun again at each new start. With the guard, an overrun is left only for a path that is not picked for 85 word times. Such a path exists when both copies send a whole frame as one burst at the same byte phase on every path, so that all eight banks write in the same cycles and egress can read in only about 75% of them. The held counts then grow while the later copy holds the next word, the guard does not act, and the copy with the longest lead overruns (B-step test ``bstep_overrun``).

Bank load
^^^^^^^^^

A path carries one SPE of 196 words in each 125 us frame of 13,250 cycles. A lane carries 12 paths and so completes 12 x 196 = 2,352 words a frame, which keeps its bank busy with writes in 2,352 / 13,250 = 17.8% of the cycles. Egress needs 48 x 196 = 9,408 of the 13,250 cycles (71.0%). Even when all eight banks write in the same cycles, 82.2% of the cycles remain free for reads, which is 10,898 cycles against the 9,408 needed.

Path monitor
------------

The monitor serves the 96 combinations of path and copy in turn, once a frame each, which leaves about 138 cycles for each judgment. A judgment is a read-modify-write of the context of that path and copy in the context RAM and takes a few cycles. It reads the frame summary of the path from the pointer interpreter, clears its sticky bits, and updates the B3 error counts, the signal fail and signal degrade windows and the AIS-P and LOP-P state. The declaration and clearing of the conditions, and the selection rules, are given in Interface, section Selection. The 48 selector contexts hold the selection state of each path, such as the wait-to-restore count. The selected copy itself is kept only in scheduler flops. A line defect is held for each copy in a pending flag with the number of the path judged last when the defect was seen. Every judgment takes the flag as a line defect, and the next judgment of that path clears it, so every path judges a defect of one cycle. A flag for each path and copy keeps the line defect of its last judgment for the signal fail bit of ``PATH_STATUS``.

The differential delay is taken from the J1 words of the two copies by the scheduler's pair engines, which report it with the reach flag. The J1 of each SPE is paired with the nearest J1 of the other copy, and the pairing is confirmed by 8 pairs in a row whose B3 bytes agree, each at a delay within 10 words of the pair before. A pairing that fails, a delay beyond reach, a copy dropped ahead of an overrun, or an overrun flags the path as beyond reach, and a later confirmation within reach clears the flag.

B3 confirmation is needed because a nearest J1 is not always the right one. A true delay of more than one frame less the reach (about 80 us) and less than one frame shows a nearest J1 within reach, but on the neighbouring SPE. The B3 bytes of neighbouring SPEs differ, and the pair fails. The check has two limits. The B3 byte of an SPE is the parity of the whole previous SPE, its own B3 included. If the parity of the remaining bytes is zero in every frame, every SPE carries the same B3, and such a delay is not detected. A single comparison would also fail a good pair on any B3 error of either copy, which at a bit error ratio of 1e-6 happens about 0.064 times a second per path and copy, and it would accept an unrelated pair once in 256. A run of 8 matches to confirm and 4 mismatches to fail removes both. A wrong pair is then accepted with a probability of 256^-8, and a good pair fails only on four B3 errors in consecutive frames. A repaired copy joins 8 frames (1 ms) after its first pair, which the wait-to-restore time covers.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Address map
   * - Delay bank
     - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 8, one for each copy and lane
     - Path in lane x ``WORDS_PER_PATH`` + word. 1,020 of the 1,024 words are used.
   * - Context RAM
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 1
     - 0 to 95 monitor contexts, one for each path and copy. 128 to 175 selector contexts, one for each path.

``BANK_DEPTH`` sets the delay bank. At 1,024 words, ``WORDS_PER_PATH`` is 1,024 / 12 rounded down, which is 85. At 512 words the macro is ``RM_IHPSG13_1P_512x32_c2_bm_bist`` and ``WORDS_PER_PATH`` is 42. On all macros ``A_DLY`` is tied high, the BIST port is tied off and ``A_MEN`` is low when the memory is idle.

Reach
^^^^^

One word of a path arrives every 13,250 / 196 = 67.6 cycles on average, or 0.638 us. Within a row the words of a path are 48 ingress words apart, which is at least 65 cycles at the regular positions. The bank holds 85 words of the path, which is 54.2 us.

The lead of the earlier copy is the number of its words written less the number of words that the later copy has written. While the later copy holds no unsent word, the held count of the earlier copy equals its lead. Words that wait for the pick are held by both copies and leave the lead as it is. The overrun guard therefore never acts while the lead stays below 80 words.

When the later copy writes its J1 word, the lead equals the delay. At the regular positions of the ingress words the lead exceeds the delay by at most two words at any other time: one for the part of a word that the earlier copy has received when the delay is counted, and one because the last word of every SPE holds 3 bytes, so that the earlier copy starts its next word one byte early. The words of each copy may arrive up to 160 cycles from their regular positions (Interface, section Ingress ports). Against the regular positions, the delay is shortened when at the later J1 the earlier copy's words are late and the later copy's early, by the words of a path in 2 x 160 cycles, and the lead at another time is lengthened by as many words when the reverse holds. Together these are at most the words of a path in 640 cycles, which is 10 words. The lead therefore stays within the delay plus 12 words. The words that wait for the pick add up to 5 words to the held count of the earlier copy while the later copy's words come early (section Beyond reach and overrun). The largest delay within reach is 79 - 12 = 67 words, or 42.7 us, so that within reach the earlier copy holds at most 79 words while the later copy lacks the next word, and the guard never acts, and at most 84 words in all, so that no write overruns. In the same way the delays of two pairs of steady copies differ by at most 10 words, which is the tolerance of a run of pairs (section Alignment).

The reach is less than half a frame (62.5 us), so the nearest J1 is the right one for any true delay within reach. At a depth of 512 words the reach is 42 - 18 = 24 words, about 15 us.

SRAM timing
^^^^^^^^^^^

The clock-to-output time of the delay bank is 7.25 to 7.5 ns at the slow corner, with a 64 fF limit on ``A_DOUT``. With the 5% derate the access takes up to 7.9 ns, and after 0.3 ns of uncertainty about 1 ns of the 9.433 ns cycle remains for wire and the setup of the next register. ``A_DOUT`` therefore goes straight into a capture register placed within about 100 um of the pins, with no logic between. The setup time of the SRAM inputs is negative, so the read address has a full cycle from the pick register to the bank pins.

The binding figure at the SRAM inputs is hold. The Liberty views give 0.85 to 0.96 ns at the slow corner and 0.34 to 0.40 ns at the fast corner for ``A_ADDR`` and ``A_DIN`` at the expected slews. A port register that drives the pins through the port mux misses this by about 0.4 ns at the slow corner and 0.17 ns at the fast corner. A delay cell is placed on each write-side input ahead of the port mux, about 420 endpoints in all, and these cells are budgeted in the middle bands. They are inserted by the hold repair of the flow and are not instantiated in the RTL.

The context RAM reads in 5.3 ns, and the read-modify-write of the monitor is spread over several cycles.

Context initialization
^^^^^^^^^^^^^^^^^^^^^^

After every core reset the monitor writes all 144 contexts to their reset values before it serves a path and before any copy is waited for. The register file shows the end of this step in ``STATUS`` bit 0. Because the selected copy is kept only in scheduler flops, a core reset leaves no second record of it that could disagree.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are the only clocks, and they are asynchronous. The ``reg_clk`` domain contains only the port side of the register handshake and the read data holding register. Every register of the map is in the ``clk`` domain.

A register access crosses as a four-phase handshake. The port side loads the address, write flag and write data into flops without reset and raises its request, which reaches ``clk`` through a two-flop synchronizer. The core side makes the access and raises its acknowledge, which returns through a two-flop synchronizer. The holding register is loaded with the read data when the synchronized acknowledge rises, and the core keeps that data stable until the request falls. Each crossing path is bounded by the crossing budget in the timing table.

Each reset is asserted asynchronously and released through a ``reset_synchronizer`` clocked in its domain. The port side's request flop and the acknowledge synchronizer are cleared by either reset, through a third ``reset_synchronizer`` on ``reg_clk`` that takes both pins. The outcome of a reset of either domain alone is specified in Interface, section Resets alone. It is reached as follows.

- While ``rst_n`` is asserted, the ingress ports drop their words, the egress register holds ``egress_valid`` low and the core side of the handshake cannot take a request. The port side's request and synchronized acknowledge are held low, so ``reg_ack`` cannot rise, and the core's read data is cleared only together with the request. A request that has not been acknowledged is raised again after the release and taken as soon as the core leaves reset, while the monitor initializes its contexts. An acknowledged request is not raised again, so its write is not made a second time.
- A register port reset clears the request and acknowledge flops of the port side. The address and data flops have no reset. A write that the core side has already taken therefore completes with the value that was presented, and a request that it had not yet seen is not taken. A request that falls at any point of an access ends that access on the core side, once a write already taken is done, and the acknowledge is dropped or not raised.
- After a register port reset the port side keeps its request low for at least three ``reg_clk`` cycles and until it sees the acknowledge low. This lets the core side see the request fall and keeps a new request from being answered with the acknowledge of an older one.

No port accepts a transfer while the logic behind it is in reset, and the core logic never depends on the state of the ``reg_clk`` domain except through the handshake.

Clock gating and idle power
---------------------------

Clock gates are placed at these points:

- a root gate for each copy and lane, enabled by ingress activity, the busy outputs of the interpreter and packer, and a summary clear of the monitor,
- a gate for each path context of every pointer interpreter and packer,
- a gate for each path of the scheduler,
- gates for the monitor, the register file and the capture registers.

The test enable of every gate is ``scan_en``. With both ingress ports idle only the root clock tree and the flops that form the enables keep switching. The standard-cell power in that state must stay within 15% of the power at full load. The figure is measured by a script of the project (``make idle-power``) from an idle testbench run on the routed netlist, and the integration notes give it with its run.

Scan
----

The design is full scan with 16 chains, stitched by location after a first global placement. Chains 0 to 14 are on ``clk`` and chain 15 is on ``reg_clk``. The ``clk`` chains hold about 1,460 flops each. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so the resets are controlled from the pins. No chain ends on the first stage of a synchronizer. The scan ports exist in the RTL with their outputs tied low, so that the RTL and the pins of the layout agree.

Floorplan
---------

Outline
^^^^^^^

The outline is derived from the cell and macro areas at 53% utilization and an aspect ratio of 1.6:1, long east to west. Utilization is the cell area plus the macro area over the core area, without fill. It was fixed at RTL freeze from the synthesized cell area and is not changed by later work.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells, synthesized
     - 1.819 mm2 (102,883 cells)
   * - Delay banks, 8 x 416.64 x 336.46 um
     - 1.121 mm2
   * - Context RAM, 596.48 x 118.78 um
     - 0.071 mm2
   * - Cells and macros
     - 3.011 mm2
   * - Core at 53% and 1.6:1
     - 3169.92 x 1984.50 um (6.291 mm2), placed 10.08 um inside the die
   * - Die
     - 3190.08 x 2007.18 um (6.403 mm2)

The cells of each unit below come from a synthesis that keeps the units apart (``make unit-cells``), which gives 104,059 cells against 102,883 in the flat netlist. The read scheduler holds more than half of them, because its per-path records are flip-flops with several writers each.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Without buffers and ties
   * - Read scheduler
     - 1
     - 60,099
     - 56,709
   * - Pointer interpreters
     - 8
     - 21,960
     - 20,814
   * - Packers
     - 8
     - 10,999
     - 10,617
   * - Path monitor
     - 1
     - 5,287
     - 5,014
   * - Register file
     - 1
     - 3,029
     - 2,729
   * - Delay bank wrappers
     - 8
     - 1,323
     - 1,160
   * - Egress formatter
     - 1
     - 664
     - 611
   * - Top level, ingress ports and context RAM wrapper
     - 1, 2, 1
     - 698
     - 439
   * - Total
     -
     - 104,059
     - 98,093

Macro placement
^^^^^^^^^^^^^^^

The banks of copy A are placed in the west half and those of copy B in the east half, next to the edge where each copy enters. The signal pins of the SRAMs lie on one long edge of the macro, and each bank is oriented with its pins toward the middle of the block.

.. list-table::
   :header-rows: 1

   * - Banks
     - Position
     - Orientation
     - Pins face
   * - Copy A, lanes 0 and 1
     - west half, on the north edge
     - R0
     - south
   * - Copy A, lanes 2 and 3
     - west half, on the south edge
     - MX
     - north
   * - Copy B, lanes 0 and 1
     - east half, on the north edge
     - MY
     - south
   * - Copy B, lanes 2 and 3
     - east half, on the south edge
     - R180
     - north
   * - Context RAM
     - centre column, below the north banks
     - R0
     - south

Every SRAM has a 40 um halo, and soft placement blockages cover the channels between neighbouring banks. A single north row of four banks and the context RAM needs 4 x 416.64 + 596.48 + 4 x 80 = 2,583 um, which did not fit in the first outline of 2,560 um. The context RAM is therefore placed below the north bank row, its top at least 80 um below the lower edge of the banks, and the fixed outline keeps that arrangement.

Bands and centre column
^^^^^^^^^^^^^^^^^^^^^^^

Between the bank rows lies a band of 1,984.5 - 2 x 336.5 - 2 x 40 = 1,232 um. In each half, this middle band holds the ingress register next to the edge pins, lanes 0 and 1 toward the north banks and lanes 2 and 3 toward the south banks, with each packer at the pins of its bank.

The centre column separates the two halves. At the north edge it is the 1,343 um between the bank pairs (each pair is 2 x 416.64 + 80 = 913 um wide), and it holds the register file and its crossing next to the north pins. The context RAM lies below, with the monitor under it. Below the monitor the column narrows to 400 um, so each middle band is 1,385 um wide. The scheduler sits in the middle of the column, and the egress formatter at the south pins between the south bank pairs.

The lane contexts, the root clock gates and the spare cells share the middle bands. The bound on the density of each band is 60%, checked on the database after clock tree synthesis.

Pins
^^^^

The ``a_`` pins are placed on the west edge and the ``b_`` pins on the east edge, between the bank rows and next to their ingress registers. The egress pins are on the south edge of the centre column, and the register, test, clock and reset pins on its north edge. The pins are listed in `Integration notes`_.

.. _Integration notes: integration.rst

Power grid
----------

The grid uses Metal1 follow-pin rails, horizontal Metal5 straps that also cross the Metal4 supply pins of the SRAMs (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and vertical TopMetal1 straps that are the supply pins of the block. TopMetal2 belongs to the chip, which connects to the TopMetal1 straps where its TopMetal2 straps cross them. These crossings are the feed points of the static IR analysis. The static drop must stay within 3% of the supply on each of VDD and VSS.

Timing budgets
--------------

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV on cells and nets, 0.3 ns setup uncertainty and 0.05 ns hold uncertainty. Hold is also checked at the fast corner. The port delays are listed in Integration notes.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation or condition
   * - ``a_*`` to the ingress register
     - 5.3 ns
     - 9.433 - 3.8 - 0.3. The register is placed at the west pins.
   * - ``b_*`` to the ingress register
     - 4.4 ns
     - 9.433 - 4.7 - 0.3. The register is placed at the east pins.
   * - Egress register to ``egress_*``
     - 4.9 ns
     - 9.433 - 4.2 - 0.3. The register is placed at the south pins.
   * - ``reg_*`` in and out
     - 14.7 ns
     - 25 - 10 - 0.3.
   * - Scheduler pick loop
     - 8.35 ns
     - 9.433 - 0.3 - 0.45 clock-to-output - 0.33 setup. This is about 7.95 ns before the 5% derate, or at most 22 logic levels, including the buffers that a fanout of 8 adds.
   * - Bank ``A_DOUT`` to capture register
     - about 1 ns
     - After an access of up to 7.5 ns. No logic between.
   * - Pick register to bank pins
     - one cycle
     - The SRAM input setup is negative.
   * - Write side to bank pins, hold
     - 0.85 to 0.96 ns slow, 0.34 to 0.40 ns fast
     - Met with delay cells ahead of the port mux.
   * - Capture register to egress register
     - one cycle
     - Up to about 2.5 mm of wire from the far north banks to the south pins.
   * - Crossings between ``clk`` and ``reg_clk``, and asynchronous reset inputs
     - at most 9.4 ns
     - ``set_max_delay`` with ``-ignore_clock_latency``.

In shift mode both clocks have a 40 ns period, and every port has 10 ns.

Spare cells
-----------

Spare cells take at most 3% of the cell area. They are placed in clusters on a regular grid over the whole outline, denser around the scheduler and the register file, where both changes of the B-step are made. Each cluster contains a scan flop on an existing ``clk`` leaf and scan chain, and a set of NAND, NOR, inverter, AND-OR and multiplexer cells with tied inputs.

B-step provisions
-----------------

The B-step is a metal-only revision with two changes. Every instance, master and placement is frozen, as is every layer below Metal1. Each change uses at most 30 gates, all from spare cells, and is made by a script on the routed base database. It is proved equivalent to the patched RTL and signed off again at the same targets, as level ``path_selector_bstep`` with a frozen table against the base.

.. list-table::
   :header-rows: 1

   * - Change
     - Function
     - Provision in the base
   * - Switch at the next aligned word
     - Within reach, the active copy takes the pending copy at the next word that both hold, not at the next J1. A path beyond reach still switches at the other copy's next J1, with a hit.
     - The switch condition is the SPE start of the picked word and a bit that says both copies of the picked path are waited for, which a path beyond reach never has. The B-step removes only the SPE-start term. The condition is formed once for the picked path, after the 48-to-1 select.
   * - Sticky overrun bit
     - ``STATUS`` bit 15 is set by any of the eight bank overrun events and cleared by writing 1.
     - Bit 15 is reserved and reads 0. The eight overrun events exist because the base counts them, and the write strobe and read select of ``STATUS`` exist.

Mid-frame switching is subject to approval by the customer. Both revisions are delivered.

Verification
------------

The testbench (``tb/path_selector_tb.sv``) drives both ingress ports and the register port, and checks every egress word against the SPE bytes that it sent, with the byte count, SPE start and path number, and the registers against this specification. Each test starts from its own reset, except a test named after a plus (``+test=offset+midspe_fail``), which goes on with the traffic of the test before it. The sign-off bench runs the tests in the groups that ``design.json`` lists.

.. list-table::
   :header-rows: 1

   * - Test
     - Case
   * - ``workload``
     - Full load on every path, 9,408 words in a frame, paths started on either copy and moved to A without a hit
   * - ``latency``
     - Words of the later copy leave within 9 cycles of their last byte
   * - ``idle``
     - Both ports idle, then both lines in defect: no egress word
   * - ``offset``
     - Copies 20 words apart, switches both ways, new pointers that cut or stretch an SPE of A
   * - ``midspe_fail``
     - Line defect on the active copy in the middle of an SPE: fill words to 196 and no hit
   * - ``both_failed``
     - Both copies in AIS-P, and the recovery
   * - ``far_delay``, ``reach_fail``
     - Delays beyond reach, with a nearest J1 on the neighbouring SPE, and a failure on a path beyond reach
   * - ``revertive``
     - Revertive and non-revertive selection with wait-to-restore, signal fail and signal degrade
   * - ``resets``
     - Core and register port resets alone, in mid-traffic, and an access in the first cycle after each
   * - ``registers``
     - Register map, write strobes, clear-on-read counts, and a burst on B that the overrun guard handles
   * - ``pointers``
     - Increments, decrements, NDF, AIS-P and LOP-P on single copies
   * - ``lone_copy``
     - B cut from reset, then new pointers on A: A alone on every path
   * - ``start_copy``
     - Start on the other copy when the pending copy has a fault
   * - ``late_join``
     - A repaired copy 63 and 67 words behind joins at the eighth matching pair, and switches lose or repeat no byte
   * - ``join_wrap``
     - B 67 words behind A joins with its J1 at four places of its bank, 26 words apart, set by one failed pair in frame 2, 3, 4 or 5; where the J1's place plus the 67 words read past A's J1 exceeds 127, B still stands on A's word: B never leaves once joined, and a forced switch to B is hitless
   * - ``switch_busy``
     - Forced switches on every path in every frame under full load, with the banks busy with writes
   * - ``overrun_guard``
     - The later copy drifting beyond reach, and stopping before its defect: the full copy goes on, no overrun
   * - ``b3_errors``
     - Single B3 errors on either copy, four in a row, and wrong pairs at 100 us with 7 forced matches
   * - ``join_leave``
     - A join and a one-cycle line defect of the waited copy in the same cycle: the join is dropped
   * - ``join_keep``
     - After ``join_leave``, the defect one cycle after the next join: the join stands and the SPE is finished with fill, so that together the two tests fail when the join lands a cycle early or late
   * - ``switch_leave``
     - A switch at an SPE start and a one-cycle line defect of the old copy in the same cycle: the switch stays hitless, and the switch word leaves egress four cycles after the defect is sampled
   * - ``switch_race``
     - Switches at J1 to a copy 10 words ahead, with the old copy leaving one cycle after the commit of one path's switch and one cycle before the pick of another's: both stay hitless with no fill word
   * - ``switch_repick``
     - As ``switch_race`` with the old copy leaving in the commit cycle of one path's switch and in the pick cycle of another's, each path being picked again at once: no fill word
   * - ``switch_pending_leave``
     - The copy being switched to leaves one cycle before the pick, in the pick cycle or in the commit cycle of a switch at J1: no switch, no fill and no hit; one cycle after the commit, the SPE is finished with fill
   * - ``switch_reselect``
     - A selection of the old copy written in the pick cycle of a switch, with the old copy leaving in the commit cycle: the switch stands and no fill word is sent
   * - ``restart_pick``
     - A pending copy beyond reach starts alone at a J1 written in the cycle in which the path is picked: the J1 is the next word
   * - ``overrun_rejoin``
     - Bursts that overrun copy A: A joins again only after its next J1, and the path then runs without a hit
   * - ``overrun_join``
     - Bursts after which an overrun copy is confirmed while the waited copy still holds a backlog: no join above 85 held words and no second overrun
   * - ``overrun_active``
     - Bursts that overrun the copy being read: SPEs end short with no fill and no wrong word, and after the backlog is read both copies stay
   * - ``overrun_commit``
     - Bursts that bring A, the earlier copy of one path, to 85 held words with a write in the commit cycle of a read of that copy: no overrun, no hit and no fill; the bench counts the held words from the port timings and fails if the case is not reached
   * - ``overrun_commit_b``
     - As ``overrun_commit`` with B the earlier copy, and two bursts in place of four, since a third overruns B at a full count with no read
   * - ``invalid_run``
     - Invalid pointers on one path of each copy and lane: seven in a row give no LOP-P and the copy stays waited for, and the eighth gives LOP-P and the copy leaves without a hit
   * - ``stop_all_in_spe``
     - Copy A, 16 words later than B on every path with random pointers, stops for good in mid-SPE with no line defect: no overrun, every path ends the SPE with fill and goes on from B at its next SPE start; the widest gap between fill words of a path is printed
   * - ``stop_all_short_fill``
     - As ``stop_all_in_spe`` with A 20 words later and other pointers, so that some paths finish a short fill and then read B at 80 held words while the other paths still pace fill words: no overrun and no short SPE
   * - ``pick_turns``
     - The layout of ``overrun_active`` with a burst of exactly one frame: while the burst lasts, no path without a lead waits for more than 96 words of other paths, and the burst overruns some bank
   * - ``same_offset_ndf``
     - A new data flag at the offset in use on the copy that is not active: that copy leaves at its new J1 although the SPE keeps its length, and the active copy goes on without a hit
   * - ``alone_commit_write``
     - Path 32 alone, B 6 bytes behind A; B's line defect leaves A alone, and the read of A's word 99 commits in the cycle in which word 100 is written: word 100 leaves within 9 cycles of its last byte
   * - ``commit_at_full``
     - B pauses until A, 67 words ahead on path 32, holds 85 words while twelve paths send fill ahead of it, and B's line defect lets path 32 read in the cycle of A's next write: no overrun and A stays; the bench counts the case from the port timings and fails if it is not reached
   * - ``pair_fail_leave``
     - A failed pairing and a line defect of the active copy in one cycle at a pending switch's SPE start: the path waits for no copy and sends nothing until the next J1, where B starts alone, while a path whose defect came a cycle earlier stays on B without a hit
   * - ``commit_at_full_b``
     - As ``commit_at_full`` with the copies swapped: B, ahead on path 32, is written at 85 held words in the commit cycle of a read, and no overrun is counted and B stays
   * - ``pair_fail_leave_6``
     - ``pair_fail_leave`` on paths 6 and 9 at offset 41
   * - ``stop_all_resume``
     - Copy A, 55 bytes later than B, stops in mid-SPE on every path for 6,958 cycles and resumes, with one random placement of idle cycles within 160 cycles of the regular positions on both copies: no overrun, fill to word 195 and B's next SPE start with no hit, then A taken back alone at its first J1; the longest run without a pick at 80 or more held words, seen from the ports, is printed
   * - ``stop_all_burst``
     - Every path at offset 100, so that the four banks of a copy are written in the same cycles, and A 55 bytes later than B. A stops near the end of an SPE, the guard takes it out on every path, and after the fill B's words go at the full rate from 159 cycles late to 158 cycles early, which the bench measures against the 160-cycle bound: no overrun, one SPE of fill on every path and B's SPEs after it with no hit; the largest held count seen from the ports is printed
   * - ``reach_burst``
     - Every path at offset 100 and A 288 bytes later than B. At A's J1 A's words are 158 cycles early and B's 158 late, and for the rest of the frame the reverse, each move made at the full rate, which the bench measures against the 160-cycle bound: the pairs read 67 words, both copies stay waited for and confirmed, nothing overruns, and B's largest held count seen from the ports is printed
   * - ``flushed_three_bytes``
     - New data flags on A, 5 to 40 words later than B, cut the SPE to 783 - 4m bytes (m = 1 to 24) on 36 paths, so that each flushed word holds 3 bytes: A leaves at that word, B paces fill words to word 195 and stays, and A is back at the eighth new pair, with no hit
   * - ``flushed_at_last_place``
     - New data flags on A, 18 to 35 words later than B, 340 or 680 bytes below the offset in use, cut the SPE to 443 or 103 bytes, so that the flushed word of 3 bytes (word 110 or 25) lies at the bank place of word 195: A leaves at that word, the SPE leaves as 196 words with fill from B, which stays, and B's next SPE follows without a hit. After 340 bytes A is back at the eighth new pair with no hit, and after 680 bytes the path is beyond reach and takes A alone at its next J1, with one hit

The B-step's bench (``eco/``) runs the base's tests but ``switch_pending_leave``, whose timing assumes a switch at J1. It changes ``switch_leave``, ``switch_race`` and ``switch_repick`` and adds these tests:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
   * - ``switch_leave``
     - B is taken at the first word it holds after joining, in mid-SPE, and A's one-cycle defect in that cycle leaves the switch hitless
   * - ``bstep_switch``
     - Forced and revertive switches of aligned paths in mid-SPE, with no byte lost or repeated, switches while B's bank takes a burst of writes, and then a failure of B in the SPE of the switch, which is filled to 196 words before A is taken at its next J1
   * - ``bstep_reach``
     - Paths beyond reach with a forced and a revertive switch take the other copy at its next J1, with a hit, never in mid-SPE
   * - ``bstep_switch_leave``
     - As ``switch_leave`` with B the earlier copy and the switch set off by the monitor's judgment: no fill word in mid-SPE
   * - ``switch_race``
     - As in the base with the switches at an aligned word in mid-SPE. The copy leaving before the pick is lost in mid-SPE, so that path fills the rest of the SPE and takes B at its next J1
   * - ``switch_repick``
     - As in the base with the switches in mid-SPE: no fill word
   * - ``bstep_overrun``
     - ``STATUS`` bit 15 set by each bank's overrun alone, caused from the ports, held across reads, cleared by writing 1, kept by writing 0, kept by a register port reset and cleared by a core reset, with an access in the first cycle after each reset
   * - ``bstep_overrun_clear``
     - A clearing write in the cycle of an overrun leaves the bit set
