Interface
=========

The path selector takes the ring's 48 STS-1 paths from two line framers, copy A on the west edge and copy B on the east edge, and sends one copy of every path to the mapper on the south edge. The register port on the north edge runs on its own clock. This page gives everything that can be seen at the ports and registers. Numbers that a testbench needs are stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 106 MHz (9.433 ns). A 125 us frame is 13,250 cycles.
   * - ``rst_n``
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk``, and on ``reg_clk`` for the register handshake.
   * - ``reg_clk``
     - Register port clock, 40 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - Register port reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``reg_clk``.

``test_mode`` bypasses the reset synchronizers, so that scan controls the resets from the pins. It must be 0 in functional operation.

Ingress ports
-------------

Copy A enters on the ``a_`` ports and copy B on the ``b_`` ports. Both are sampled on the rising edge of ``clk`` and have the same format.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``a_data``, ``b_data``
     - 32
     - Four bytes of the byte-interleaved STS-48 frame. The first byte in transmission order is in bits 31:24.
   * - ``a_valid``, ``b_valid``
     - 1
     - The word is part of the frame. There is no backpressure.
   * - ``a_frame_start``, ``b_frame_start``
     - 1
     - Marks the first word of a frame (the A1 bytes of row 1). Read only with valid.
   * - ``a_line_defect``, ``b_line_defect``
     - 1
     - The framer reports a line defect (LOS, LOF or AIS-L). A level, read in every cycle. The data received meanwhile is interpreted, so the framer sends all ones while it reports a line defect.

A frame is 9 rows of 1,080 words, 9,720 valid words in all. The frames of a copy have nominal starts 13,250 cycles apart, and word ``k`` of a frame (``k`` = 0 to 9,719) arrives within 160 cycles of its regular position, which is 13,250 ``k`` / 9,720 cycles (rounded down) after the nominal start. Within that bound, idle cycles may fall anywhere between words and move from frame to frame, as a clock-crossing buffer ahead of the port or idle cycles placed at random give. Ingress outside this placement, such as a frame sent as one burst, counts as above the nominal rate. Within a row, word ``w`` belongs to column group ``c = w / 12``, and its byte lane ``j`` (bits ``31-8j`` down to ``24-8j``) carries time slot ``4 (w mod 12) + j``. The time slot is the path number used everywhere on this page. Column groups 0 to 2 are transport overhead, and H1, H2 and H3 of each path are its bytes in groups 0, 1 and 2 of row 4 (index 3). Column groups 3 to 89 carry the SPE.

The port counts the frame position from each frame start. A frame start that comes at another position than the count expects restarts the count there, and a frame start that does not come changes nothing, since the count wraps at the end of the frame. Until the first frame start after a reset, the copy carries no path and is in signal fail, as in a line defect, while ``STATUS`` bits 1 and 2 show the pins alone.

Pointer interpretation
^^^^^^^^^^^^^^^^^^^^^^

Each path of each copy is interpreted as GR-253 and G.707 define for the STS-1 (AU-3) pointer:

- H1 and H2 give the NDF bits (1001 is a new data flag, 0110 normal, and one bit of error is tolerated) and a 10-bit offset from 0 to 782, counted from the SPE byte after H3.
- In the normal state, a new data flag with a valid offset sets the offset at once, even when it is the offset in use. The same valid offset with normal NDF in three frames running sets it too. Either is a new pointer.
- With normal NDF and an offset that matches neither, three or more of the five I bits inverted and at most two D bits inverted is an increment: the byte after H3 in that frame is a stuff byte and the offset then grows by one. The D bits decide a decrement the same way: H3 carries an SPE byte and the offset falls by one. An increment or decrement is not accepted in the three frames after a change of offset.
- Eight invalid pointers running, or eight new data flags running, is loss of pointer (LOP-P). H1 and H2 all ones in three frames running is path AIS (AIS-P). AIS-P ends with three equal valid pointers or a new data flag with a valid pointer. LOP-P ends with three equal valid pointers, and goes to AIS-P on three frames of all ones.

A path in AIS-P or LOP-P writes no SPE bytes. The SPE of a path is 783 bytes, from J1 to the byte before the next J1 at a steady pointer. A new pointer is a fault of its copy from its first J1, where it cuts or stretches the SPE, and not from the H1 and H2 that announce it. A new data flag accepted with the offset in use is a new pointer too, and its first J1 ends an SPE of the normal length. J1 is the first byte of the path overhead column and B3 is the next byte of that column, 87 SPE bytes after J1. B3 carries the BIP-8 of the previous SPE.

Egress port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``egress_valid``
     - 1
     - A word is sent in this cycle. At most one word leaves in a cycle.
   * - ``egress_path``
     - 6
     - Path number, 0 to 47.
   * - ``egress_data``
     - 32
     - SPE bytes in order, the first in bits 31:24. Unused low bytes are 0.
   * - ``egress_byte_count``
     - 3
     - Bytes in the word, 1 to 4.
   * - ``egress_spe_start``
     - 1
     - The word starts an SPE: its first byte is J1.

Every output is driven from a register and holds its value while ``egress_valid`` is 0. The order of words of one path is the order of its SPE bytes. Words of different paths interleave in any order.

An SPE leaves as 196 words: the first with ``egress_spe_start``, then 194 words of 4 bytes, and a last word of 3 bytes. An SPE that a new pointer cuts short on the only waited-for copy ends with a word of 1 to 4 bytes, and the next word of that path starts an SPE. So does an SPE whose copy being read overruns its bank, which only ingress above the nominal rate can cause (section Selection). An SPE that a new pointer stretches on the only waited-for copy leaves as 196 words. With both copies idle or failed, a path sends nothing.

In a full frame 9,408 words leave, one SPE of every path, at the ingress rate. With no contention, a word leaves at most 9 cycles after the edge that samples its last byte at the ingress port of the later of the copies that the path waits for. The design takes 8.

Selection
---------

For each path the selector has an active copy, whose words are sent, and a pending copy, which it will take. Both copies are written to delay banks of 85 words per path, and a word is sent only when every copy that the path waits for holds it. The copies therefore stay word-aligned, and a change of copy at an SPE start loses or repeats no byte. That is a hitless switch.

A copy is waited for when it is in the normal pointer state, its line has no defect, and its J1 pairing with the other copy is confirmed within reach. It joins at the pair that confirms the pairing and leaves on AIS-P, LOP-P, a line defect, a new pointer while the other copy is waited for, an overrun of its bank, or a pairing that fails. The only waited-for copy goes on at the J1 of its new pointer. When a pairing fails, the copy that is not active leaves as soon as the active copy holds the next word of the path. Until then the guard below can still take out an active copy whose words have stopped.

When both copies are waited for and one of them holds 80 words of the path that have not been sent, five words short of its 85, while the other copy does not hold the next word, the other copy leaves and the path is flagged beyond reach. The full copy goes on without loss. This happens when the delay of the later copy drifts beyond reach or its words stop before its defect is flagged, and it keeps the good copy from an overrun.

A path with no waited-for copy takes the first copy that reaches a J1 in the normal pointer state with no line defect, and that copy joins alone at that J1. This is how a path starts after a reset with only one working copy, and how a path beyond reach resumes. The other copy joins later, when its pairing is confirmed.

J1 pairing. The J1 of each SPE is paired with the nearest J1 of the other copy, which is the other copy's J1 written less than 98 words (half an SPE) before it. The differential delay is the number of words that the later copy's J1 word is written after the earlier one's. A path is within reach when the delay is at most 67 words (about 43 us). A pair matches when the B3 bytes of the two copies are equal. The B3 bytes compared are those that each copy received in the SPE before the pair, or, where a copy had a fault since, those of the pair's own SPEs, which arrive 21 words after the J1.

The pairing is confirmed by 8 matching pairs in a row within reach, each at a delay within 10 words of the pair before it, and it stays confirmed while later pairs match in the same way. Delays are compared with their sign, so a pair at 2 words with A later and one at 3 words with B later are 5 words apart. The 10 words cover the wander of the delay that the placement of idle cycles allows (section Ingress ports). A matching pair more than 10 words from the pair before and a pair that does not match start the count again, and a waited-for copy stays waited for all the same. After a fault of either copy, every pair with a J1 of that copy written before the fault ended, or with its first J1 after the fault, compares the B3 bytes of its own two SPEs and starts the count again at 1. The pairing fails on 4 pairs in a row that do not match, and at once on a delay beyond reach or when no J1 of the other copy comes within half an SPE. A path whose other copy sends no J1, as in AIS-P or LOP-P, is therefore flagged beyond reach, and a switch to that copy before its pairing is confirmed again, 8 frames after its return, is taken at its J1 with a hit. A fault of a copy is a line defect, AIS-P, LOP-P or a new pointer. A single B3 error on either copy therefore neither fails a good pairing nor confirms a wrong one. Two unrelated SPEs match in one pair out of 256.

A failed pairing, a delay beyond reach, a copy that leaves because the other copy is about to overrun, or an overrun flags the path beyond reach. A later confirmation within reach clears the flag.

Conditions. Each copy of each path is judged once a frame:

.. list-table::
   :header-rows: 1

   * - Condition
     - Declared
     - Cleared
   * - Signal fail
     - line defect, AIS-P, LOP-P, or a B3 error count of at least ``SF_THRESHOLD`` within one ``SF_WINDOW``
     - none of these; the BER part after a whole window below the threshold
   * - Signal degrade
     - a B3 error count of at least ``SD_THRESHOLD`` within one ``SD_WINDOW``
     - after a whole window below the threshold

B3 errors are counted as the number of mismatched bits of the BIP-8, 0 to 8 a frame. A line defect present in any cycle since the last judgment of a path counts at its next judgment, however short it was. ``PATH_STATUS`` shows signal fail while a line defect lasts, and from a judgment that counts one until the next judgment of that path.

Selection rules, in order of priority:

1. A force command (``PATH_CONTROL``) selects its copy, whatever its condition.
2. A copy in signal fail is never chosen while the other is not.
3. A copy in signal degrade is left for the other copy if that one is free of both conditions.
4. Revertive mode (``CONTROL.REVERTIVE`` = 1): copy A is the working copy. When B is selected and A has been free of both conditions for ``WAIT_TO_RESTORE`` frames running, A is selected again. A condition on A restarts the wait.
5. Non-revertive mode: the selection changes only for rules 1 to 3.

After a core reset copy A is selected on every path.

Switch point. A new selection becomes the pending copy. Within reach, the active copy takes the pending copy at the next SPE start that both hold, and the switch is hitless. When the active copy leaves in the middle of an SPE and the other copy is waited for, the rest of that SPE is paced by the other copy and sent as fill words, and the other copy becomes active at its next SPE start. A fill word has all ones in its used bytes, 0 in the unused ones, and the byte count that the SPE would have had, so the SPE still leaves as 196 words. Which word is the first fill word depends on when the failure is seen, and words of the failed copy before it are sent as they were written. A path beyond reach waits for its active copy alone, and a switch starts with the other copy's next SPE start, with a hit.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``reg_req``
     - 1
     - Request, held high until ``reg_ack`` rises, then taken low.
   * - ``reg_write``
     - 1
     - 1 for a write, 0 for a read. Held with the request.
   * - ``reg_addr``
     - 10
     - Word address. Held with the request.
   * - ``reg_wdata``
     - 16
     - Write data. Held with the request.
   * - ``reg_ack``
     - 1
     - Rises when the access is done, and falls after ``reg_req`` falls.
   * - ``reg_rdata``
     - 16
     - Read data, valid from the rise of ``reg_ack`` until the next request. 0 after a write.

All four input ports are sampled on ``reg_clk`` and the outputs are registered on it. The handshake is four-phase: a new request may start once ``reg_ack`` is low. Every register is held in the ``clk`` domain, and an access takes about 12 ``reg_clk`` cycles at the nominal clocks. An address outside the map reads 0, ignores writes, and is acknowledged.

Register map
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x5053
     - Block identifier.
   * - 0x001
     - ``CONTROL``
     - RW
     - 0x0001
     - Bit 0 ``REVERTIVE``. Other bits read 0.
   * - 0x002
     - ``WTR_LOW``
     - RW
     - 0x9F00
     - Wait-to-restore in frames, bits 15:0.
   * - 0x003
     - ``WTR_HIGH``
     - RW
     - 0x0024
     - Wait-to-restore in frames, bits 23:16 in bits 7:0. The reset value is 2,400,000 frames (5 minutes). Other bits read 0.
   * - 0x004
     - ``SF_WINDOW``
     - RW
     - 0x0008
     - Signal fail window in frames, 1 to 65,535. 0 acts as 1.
   * - 0x005
     - ``SF_THRESHOLD``
     - RW
     - 0x0010
     - B3 errors within one window that declare signal fail. 0 acts as 1.
   * - 0x006
     - ``SD_WINDOW``
     - RW
     - 0x0320
     - Signal degrade window in frames. 0 acts as 1.
   * - 0x007
     - ``SD_THRESHOLD``
     - RW
     - 0x0028
     - B3 errors within one window that declare signal degrade. 0 acts as 1.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000
     - Bit 0 context initialization done; bits 1 and 2 line defect of A and B; bits 3 and 4 frame count running on A and B. Bit 15 reads 0 in the base and is the sticky overrun bit in the B-step.
   * - 0x010 to 0x017
     - ``OVERRUN_COUNT``
     - RO, clear on read
     - 0x0000
     - Overruns of each delay bank, bank = 4 x copy + lane (copy A = 0, lane = path mod 4). Saturates at 0xFFFF.
   * - 0x040 to 0x06F
     - ``PATH_CONTROL``
     - RW
     - 0x0000
     - One for each path. Bits 1:0: 0 automatic, 1 force A, 2 force B, 3 acts as 0. Other bits read 0.
   * - 0x080 to 0x0AF
     - ``PATH_STATUS``
     - RO
     - 0x0000
     - One for each path, see below.
   * - 0x0C0 to 0x0EF
     - ``PATH_DELAY``
     - RO
     - 0x0000
     - One for each path. Bits 7:0 the differential delay in words of the last concluded pair, bit 8 set when B was the later copy of it, bit 15 set while the last 8 pairs matched, each within 10 words of the delay of the pair before. A J1 that finds no pair leaves bits 8:0 as they were.

``PATH_STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - Active copy (0 A, 1 B)
   * - 1
     - Pending copy
   * - 2, 3
     - A and B waited for
   * - 4
     - Beyond reach
   * - 5
     - Wait-to-restore running
   * - 8 to 11
     - Copy A: AIS-P, LOP-P, signal fail, signal degrade
   * - 12 to 15
     - Copy B: AIS-P, LOP-P, signal fail, signal degrade

Accesses that meet
^^^^^^^^^^^^^^^^^^

- A read of ``OVERRUN_COUNT`` returns the count up to the cycle before the read and clears it. An overrun in the cycle of the read is kept for the next read, so no event is lost or counted twice.
- A write of ``PATH_CONTROL``, ``CONTROL`` or a window takes effect at the next judgment of that path, at most one frame later. A switch that it causes takes place at the next SPE start, as any other.
- When the active copy leaves in the cycle in which the SPE start of a switch is read, or in the next cycle, the switch is made and no fill word is sent, because both copies held that word. For a line defect these are the defects first sampled four or five ``clk`` cycles before the SPE start of the switch leaves the egress port. AIS-P, LOP-P and new pointers pass the pointer interpreter first and meet the switch some cycles later. When the copy being switched to leaves in those cycles, the switch is not made and the active copy goes on without a hit. A selection written in the cycle of the switch does not undo it. The B-step keeps this at a switch in the middle of an SPE.
- When the active copy leaves in the cycle in which its SPE start is read with no switch pending, and the other copy is waited for, that SPE start is read again from the other copy, which sends the whole SPE. The copy therefore changes at the SPE start, and that word leaves a few cycles later.
- A copy that starts alone at its J1 while a word of the old copy or a fill word of its path is being read sends that J1 as the next word of the path.
- A word written to a path whose copy already holds 85 unsent words, in the cycle in which a word of that copy is read for egress, is no overrun, because the read frees its place first. No event is counted and the copy stays waited for.
- A copy that has overrun, or whose J1 was overwritten while it was not waited for, can join again only after its next J1, so it never rejoins with a read pointer on overwritten words. A join that would leave the joining copy more than 85 words behind its writes is refused, and the copy joins at a later pair.
- Status registers are sampled in the cycle of the read. A read that meets a change returns either the old or the new value of each bit.

Resets alone
------------

A core reset (``rst_n``) returns every register, context and selection to its reset value, and the banks' contents become don't-care. While it is asserted, ingress words are dropped, ``egress_valid`` is 0, and ``reg_ack`` does not rise. An access whose ``reg_ack`` rose before the assertion was made before the reset, which undoes a write. An access still waiting for ``reg_ack`` is made after the release, whatever the core had done before, and its ``reg_ack`` rises then. Its read returns the value after the reset, and its write takes effect. After its release the monitor initializes its 144 contexts (about 150 cycles). Register requests are served from the first cycle after the release, and ``STATUS`` bit 0 shows when the initialization is done. Paths then start as after power-up. The first copy to reach a J1 in the normal pointer state joins alone and becomes active, and the other copy joins when its pairing is confirmed, at the eighth matching pair. Copy A is the selected copy, so a path that started on B moves to A at the next SPE start that both hold, without a hit. When A is still in LOP-P at the path's first judgment, selection rule 2 selects B, and the wait-to-restore, or non-revertive mode, keeps B after A recovers. When B frames a frame before A, B's first J1 finds no J1 of A within half an SPE, so the path is beyond reach and A is taken at its first J1 with a hit.

A register port reset (``reg_rst_n``) returns the handshake to idle: ``reg_ack`` falls and a request in progress is dropped. A write that the core had already taken completes, and one that it had not taken is not made, so no write is partial. The registers and the traffic are not disturbed, with one exception: a read of ``OVERRUN_COUNT`` that the core had taken clears the count, and the dropped value is lost. While it is asserted, requests are ignored. A request may start in the first ``reg_clk`` cycle after the release.

B-step register change
----------------------

In the B-step, ``STATUS`` bit 15 is a sticky overrun bit, and the other bits of ``STATUS`` are unchanged. The bit is set in the cycle after an overrun event of any of the eight banks, the same events that ``OVERRUN_COUNT`` counts. It stays set across reads. Writing ``STATUS`` with bit 15 at 1 clears it, and writing it with bit 15 at 0 leaves it as it is. When an overrun event falls in the same cycle in which the core takes the clearing write, the bit stays set, so that no event is lost. A core reset (``rst_n``) clears the bit. A register port reset (``reg_rst_n``) alone leaves it as it is, because the bit is held in the core clock domain, and a clearing write that the port reset drops before the core takes it does not clear it.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift both are 1 and both clocks run at 25 MHz. There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``: chains 0 to 14 on ``clk`` and chain 15 on ``reg_clk``. In the RTL the scan outputs are tied low, and the chains are stitched in the layout.
