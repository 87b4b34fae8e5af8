Unit boundaries
===============

The units meet at the boundaries below. Every signal crosses from a register, and all run on ``clk`` unless stated. ``p`` is the path in lane (0 to 11) and ``WORDS_PER_PATH`` is 85 at a ``BANK_DEPTH`` of 1024.

Ingress port to pointer interpreters
------------------------------------

``ingress_port`` registers the pins (edge E0) and counts the frame position. Its outputs, for one copy:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``word_valid``
     - 1
     - A word of a located frame
   * - ``word_data``
     - 32
     - The word, lane 0 in bits 31:24
   * - ``word_row``
     - 4
     - Row, 0 to 8
   * - ``word_group``
     - 7
     - Column group, 0 to 89
   * - ``word_slot``
     - 4
     - Word within the group, 0 to 11, which is the path in lane
   * - ``line_defect``
     - 1
     - The registered defect pin, or no frame located yet
   * - ``frame_located``
     - 1
     - A frame start has been seen since reset

Pointer interpreter to packer
-----------------------------

``lane_pointer_interpreter`` takes one byte lane of ``word_data`` and registers (edge E1):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``byte_valid``
     - 1
     - An SPE byte of path ``byte_path``
   * - ``byte_path``
     - 4
     - Path in lane
   * - ``byte_data``
     - 8
     - The byte
   * - ``byte_j1``
     - 1
     - The byte is J1

Pointer interpreter to monitor
------------------------------

The monitor reads a frame summary of one path at a time. It drives ``summary_path``, and the outputs below are selected from the path contexts without a register, so the monitor registers them. ``summary_clear`` in the same cycle clears that path's sticky bits at the next edge, and the lane's root clock gate must be enabled in that cycle. A new pointer shows in the summary from edge E2 of its first J1 byte, and a B3 check from edge E2 of the B3 byte.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``summary_state``
     - 2
     - ``POINTER_NORMAL``, ``POINTER_AIS`` or ``POINTER_LOP``
   * - ``summary_new_pointer``
     - 1
     - Sticky: the first J1 of a new pointer was marked (new data flag, also at the offset in use, or three equal offsets)
   * - ``summary_b3_fresh``
     - 1
     - Sticky: a B3 byte was received and checked
   * - ``summary_b3_errors``
     - 4
     - Mismatched bits between the received B3 and the BIP-8 computed over the previous SPE, 0 to 8, from the last check

Packer to delay bank and scheduler
----------------------------------

``lane_packer`` registers one word event a cycle at most (edge E2). The same register drives the bank's write port and the scheduler.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``word_write``
     - 1
     - A word is complete and goes to the bank
   * - ``word_path``
     - 4
     - Path in lane
   * - ``word_address``
     - 10
     - ``p * WORDS_PER_PATH + offset``, the offset counting 0 to ``WORDS_PER_PATH - 1`` and wrapping
   * - ``word_data``
     - 32
     - The word, first byte in bits 31:24, unused low bytes 0
   * - ``word_first``
     - 1
     - The word starts with J1
   * - ``word_last``
     - 1
     - The word ends an SPE: its 783rd byte, or a flush at a J1 that came early
   * - ``word_cut``
     - 1
     - The word is the flushed word of a cut SPE, or the J1 word that follows a cut
   * - ``word_bytes``
     - 3
     - Bytes in the word, 1 to 4

A J1 that comes before byte 783 of the running SPE first flushes the partial word with ``word_last`` and its byte count. The J1 byte itself never completes a word, so the flush is the only word of that cycle. When the SPE was cut on a word boundary there is no partial word, no flush is written, and the last word of the cut SPE has already left without ``word_last``. Each path context keeps a flag, set at a J1 that comes inside an SPE, and ``word_cut`` marks the flushed word and the next J1 word. The scheduler cannot tell a cut from the bank place of a word, because words 25 and 110 of an SPE lie at the place of word 195 and the J1 words after 26 and 111 words at the place of the next J1. Bytes after byte 783 and before the next J1 are dropped, and a J1 after them follows a whole SPE.

Delay bank
----------

``delay_bank`` holds one copy and lane. The hold delay cells on the write side are left to the flow's hold repair.

- Write: ``write_enable``, ``write_address`` and ``write_data`` presented after edge k are written by the SRAM at edge k+3. Inside the wrapper they pass a write register (with hold delay cells) and the port register. These two and the capture register share one clock gate, opened by a write in either register, a pending read or reset. A register that the gate clocks for another reloads its own value, because its source changes only in the cycle before it loads.
- Read: ``read_enable`` and ``read_address`` presented after edge k reach the SRAM pins through the port mux and are read at edge k+1. ``read_data`` is held in the capture register from edge k+2.
- The write always wins the port. The scheduler must not present a read in a cycle in which the port register holds a write. It knows this because ``word_write`` after edge k means the SRAM edge k+3 is taken. An assertion checks this once reset has acted, and ignores unknown values.

Read scheduler to egress formatter
----------------------------------

The pick register (edge E5) holds ``pick_valid``, ``pick_copy``, ``pick_path`` (6 bits), the word offsets of the picked copy and of its pending copy, ``pick_first``, ``pick_bytes`` and ``pick_fill``. ``pick_address`` and the read enables are decoded from it without a further register and go to the selected bank. A pick that the scheduler drops, because the active copy left at its J1 in the pick cycle, leaves ``pick_valid`` low. The egress formatter delays the rest by two cycles, selects the bank's ``read_data`` at E7, forces all-ones where ``pick_fill`` is set, and registers the egress pins at E8.

Lane clocking
-------------

The top places one root clock gate for each copy and lane, whose output clocks that lane's pointer interpreter and packer. Its enable is the ingress port's ``word_valid``, the interpreter's ``busy`` output, the packer's ``busy`` output, or ``summary_clear`` for the lane. ``busy`` is high while a registered output is valid or a context write is pending, so that the next edge clears it, and while ``rst_n`` is low. Inside both units each path context has its own clock gate, enabled when that path's byte or word is handled. Every gate inside the ingress-side units and the register file is also enabled while its reset is low, so that the flops behind it are reset by the level even when the synchronized reset starts low and never falls. Gates take ``scan_en`` as their test enable.

Ingress-side ports
------------------

The tables give the ports that the sections above leave open. Every unit also has ``clk``, ``rst_n`` (asynchronous, active low) and ``scan_en``, the test enable of its clock gates. The ingress port and the delay bank run on ``clk``, and the pointer interpreter and packer of a lane run on the lane's gated clock.

``ingress_port`` takes one copy's pins, which the top connects to ``a_*`` or ``b_*``. All are sampled at E0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``pin_data``
     - in
     - 32
     - ``a_data`` or ``b_data``
   * - ``pin_valid``
     - in
     - 1
     - ``a_valid`` or ``b_valid``
   * - ``pin_frame_start``
     - in
     - 1
     - ``a_frame_start`` or ``b_frame_start``
   * - ``pin_line_defect``
     - in
     - 1
     - ``a_line_defect`` or ``b_line_defect``

Its outputs are those of the first table. ``word_data`` and the position hold their last value while ``word_valid`` is 0.

``lane_pointer_interpreter`` of lane ``j`` takes the position outputs of its copy's ingress port directly, and one byte of the word.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``word_valid``, ``word_row``, ``word_group``, ``word_slot``
     - in
     - 1, 4, 7, 4
     - From the ingress port, E0
   * - ``word_byte``
     - in
     - 8
     - ``word_data[31-8j:24-8j]``
   * - ``summary_path``, ``summary_clear``
     - in
     - 4, 1
     - From the monitor, see above
   * - ``busy``
     - out
     - 1
     - A word taken at E1 whose context write, and for H2 the pointer decision, is made at E2; or ``rst_n`` low

Its other outputs are those of the tables above. Each path context has one clock gate, opened at E2 by the write of a word of that path. A frame start can repeat the slot of the word before it, and the selected context then takes the pending write.

``lane_packer`` takes the interpreter's E1 outputs (``byte_valid``, ``byte_path``, ``byte_data``, ``byte_j1``) and drives the word event of the packer table. Its ``busy`` output is ``word_write``, or ``rst_n`` low.

``delay_bank`` has the ports below. ``BANK_ADDR_WIDTH`` is 10 at a ``BANK_DEPTH`` of 1024 and 9 at 512.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``write_enable``, ``write_address``, ``write_data``
     - in
     - 1, ``BANK_ADDR_WIDTH``, 32
     - The packer's ``word_write``, ``word_address`` and ``word_data``
   * - ``read_enable``, ``read_address``
     - in
     - 1, ``BANK_ADDR_WIDTH``
     - The scheduler's pick for this bank, E5
   * - ``read_data``
     - out
     - 32
     - Capture register, from E7 until the next read

Pointer and B3 details
----------------------

The interpreter's path contexts start in ``POINTER_LOP`` after reset, so a path is first taken at its third equal valid pointer. A new offset that is neither the current one nor a justification also counts as an invalid pointer toward LOP-P, as does an increment or decrement inside the three frames after a change. AIS-P goes to LOP-P after eight invalid pointers.

B3 is the POH byte below J1 in the path's column, which is the SPE byte 87 bytes after J1. It is not in the packer's J1 word, whose other bytes are the SPE bytes that follow J1 in the same row. It is the low byte of the SPE's 22nd word, from which the scheduler takes it for J1 pairing.

``summary_b3_fresh`` is set by every B3 byte of a path in the normal state. When the running BIP-8 did not start at a J1 received in the normal state, because the path had just been taken or had left the normal state since, ``summary_b3_errors`` is 0 for that check.
