Reference model
===============

The reference model (``model/path_selector_model.py``) describes the path selector at word and frame level. It takes the two ingress streams as they appear at the ports and returns the egress words of every path, in the order and with the content that the interface page requires. It is written in Python 3.11 with the standard library only, and it is meant as the golden reference for the testbench and for checking the RTL units one by one.

The model is not cycle accurate. Time is counted in ticks, one ingress slot of both ports, and every word that a path may send leaves in the tick in which it becomes eligible. Latency, arbitration between paths and bank port conflicts are therefore not modeled. The order and content of the words of each path are.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Class or function
     - Contents
   * - ``PathSource``, ``FrameGenerator``, ``ingress_stream``
     - One copy of the STS-48 stream: 9 rows of 1,080 words, byte-interleaved, with H1, H2 and H3 of each path, SPEs placed by pointer, and injected events. ``ingress_stream`` adds a start delay and line defect intervals.
   * - ``PointerInterpreter``
     - Pointer state of one path (``POINTER_NORMAL``, ``POINTER_AIS``, ``POINTER_LOP``), J1 and SPE marking, B3 check and the frame summary.
   * - ``Packer``
     - 32-bit words of one path, a new word at each J1, the last word closed on byte 783, and the flush of an SPE cut short.
   * - ``Receiver``
     - Frame position of one copy and the 48 interpreters and packers behind it.
   * - ``ConditionMonitor``, ``choose``
     - Signal fail and signal degrade of one copy, and the selection rules with wait-to-restore.
   * - ``PathSelectorModel``
     - Delay banks, J1 pairing with its runs of matching and non-matching pairs, differential delay, reach, the overrun guard, overruns, active and pending copy, egress words and the register map.
   * - ``egress_spes``
     - Splits the egress words of one path into SPEs, for checking.

``PathSelectorModel(bank_depth=1024)`` gives ``WORDS_PER_PATH`` = 85, a guard count of ``WORDS_PER_PATH`` - 5 = 80 words and a reach of ``WORDS_PER_PATH`` - 18 = 67 words. The margin covers a lead of the earlier copy of up to the delay plus 12 words, which the placement of idle cycles that the interface allows can give (Specification, section Reach), so that within reach the earlier copy holds at most 79 unsent words, one below the 80 at which the overrun guard acts. The model sends every eligible word in its tick, so the words that wait for the pick, which the guard's room of 5 words covers in the RTL, do not arise in it. The model's streams carry a word in every tick, where the lead is at most the delay plus 2 words. The ``watched`` argument limits the paths that the receivers interpret, to shorten single-path cases.

Generator
---------

Each path carries SPEs numbered from 0. Byte ``i`` of SPE ``s`` of path ``p`` is ``payload_byte(p, s, i)``, except byte 87 (B3), which is the BIP-8 of the whole previous SPE as the path source built it. Both copies therefore carry the same SPE sequence, and a pointer change or line error on one copy never changes the other. Every byte sent is kept in ``PathSource.sent`` for comparison with egress.

Events are scheduled with ``FrameGenerator.schedule(frame, path, kind, ...)``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect in that frame
   * - ``increment``, ``decrement``
     - Pointer with the I or D bits inverted, a stuff byte after H3 or an SPE byte in H3, and the offset moved by one
   * - ``ndf``, offset
     - New data flag with the new offset, and the SPE started there
   * - ``move``, offset
     - New offset with a normal NDF, the SPE started there
   * - ``ais``
     - H1, H2, H3 and the whole SPE all ones
   * - ``pointer``, H1, H2
     - The given H1 and H2, with the SPE left where it is

Line errors are set in ``PathSource.errors`` as a mask for a byte of a given SPE.

Interpretation choices
----------------------

The interface page leaves the following points open. The model takes the reading given here, and the RTL and the testbench must agree with it.

- After a reset every path is in loss of pointer, and the first SPE is marked in the frame of the third equal pointer.
- A normal NDF with an offset other than the active one is a justification when the I or D bit majority holds. Otherwise, and in the three frames after any change of offset, it counts as an invalid pointer and as a candidate for three equal pointers. An NDF with an offset above 782 is invalid.
- Only pointers with a normal NDF count toward three equal pointers. A new data flag does not end loss of pointer.
- A decrement at offset 0 carries J1 in H3, and the next J1 follows at offset 782.
- B3 is SPE byte 87, the POH byte in the row after J1. The first SPE after the normal state is entered is not checked.
- Signal fail and signal degrade windows are consecutive fixed windows of frames, counted from the first judgment. The condition is declared in the frame in which the count reaches the threshold, and cleared at the end of a window whose count stayed below it. A line defect counts when it was present at any time since the last judgment.
- The nearest J1 is the other copy's last J1 when fewer than 98 words (half an SPE) have been written since it and it is not paired yet. Otherwise the pair is formed at the other copy's next J1. The delay is the other copy's word count since its J1 word, taken after both copies have written in that tick.
- A J1 that is still unpaired when its own copy has written 98 words since it fails the pairing, whatever the other copy did before. The 98 words are counted on the J1's own copy, and a J1 of the other copy written in the tick of the 98th word comes too late. A copy in AIS-P or LOP-P sends no J1, and neither does a copy still in loss of pointer after a reset, so the path is flagged beyond reach at the first unpaired J1 of the other copy.
- A fault of a copy is a line defect, AIS-P, LOP-P or a new pointer. A new pointer, also a new data flag at the offset in use, is a fault from its first J1 byte, after the word that byte flushes. The B3 byte that a copy received in an SPE is kept for its next J1 unless a fault comes in between. A pair compares the two kept B3 bytes at the later J1. When either copy has none, a J1 was written in a fault of its copy, or the copy of the earlier J1 had a fault after it, the pair waits for the B3 bytes of its own two SPEs and is concluded when the later of them arrives.
- A matching pair whose delay lies within 10 words of the delay of the matching pair before it continues the run. Delays are compared with a sign, B later positive, so a pair at delay 0 belongs to the run whichever copy was later. A matching pair further from the one before, after a non-matching pair, or compared on the B3 bytes of its own SPEs starts the run at 1. A fault of either copy, a failed pairing, the overrun guard and an overrun reset the run to 0, so that a copy that left rejoins only at a new eighth matching pair.
- A pair at a delay beyond reach fails the pairing whatever its B3 bytes and leaves the count of non-matching pairs as it was. Bits 8:0 of ``PATH_DELAY`` show the last concluded pair, matching or not, and bit 15 is set while the run is at 8 or more. Anything that restarts the run therefore clears bit 15 until the eighth new match, although a waited-for copy stays waited for until the pairing fails. Within a run, bits 8:0 may change from pair to pair while bit 15 stays set.
- A path with no waited-for copy takes the first copy whose J1 word is written in the normal pointer state with no line defect. That copy becomes active and joins alone at that word. When both copies write such a word in the same tick, copy A is taken. Words that a copy left behind are sent before the join.
- A copy that joins at the confirming pair gets a read pointer on the same word of the pair's SPE as the copy that is already waited for. When the joining copy is the later one, the path then waits until it holds that word.
- A copy that leaves keeps the words it had already written. The next word that it does not hold is where the fill starts when the other copy is waited for.
- A new pointer makes its copy leave only while the other copy is waited for. The only waited-for copy goes on at its new J1.
- An SPE cut short by a new pointer ends in a flushed word of 1 to 3 bytes, unless the cut falls on a word boundary. On the active copy with the other copy waited for, that word is not sent and the fill starts there. Otherwise it is sent as the last word of the SPE.
- A pending copy that is not waited for is taken only once it joins. Until then the active copy goes on. A pending copy that joins at a pair is taken at that pair's SPE start when both copies still hold it.
- The overrun guard is checked in every tick after both copies have written and before any word of that tick is sent.
- The guard is applied as written at every delay, but within reach it does not act on steady copies. With copy B 3,371 ticks behind copy A at offset 0, the delay is 67 words, and B joins at its eighth pair and stays joined. One tick more gives 68 words. The first pair then fails, B never joins and the guard is not reached, also at 3,880 ticks (78 words), where A would hold 80 words with B joined.
- When the guard removes the active copy, the full copy stays joined and waited for although the path is beyond reach. It paces fill words to the end of the SPE and becomes active at its next SPE start, as after any mid-SPE leave of the active copy.
- A path beyond reach otherwise waits for its active copy alone, and a pending copy that is not active is taken at its own next J1. An overrun makes the copy that is not active leave, and so does a failed pairing once the active copy holds the next word. When the active copy leaves too, the path resumes as one with no waited-for copy. A copy that returns from a fault of more than half an SPE and is selected again before its eighth matching pair is therefore taken with a hit.
- A switch is one tick in the model, so the RTL's pick and commit cycles are taken as the tick of the switch word and the next. When the copy that the switch has just made active leaves in either tick, before another word is sent, the switch is undone and the old copy, which holds the same word, goes on without a hit. When the old copy leaves then, the switch stands and no fill is sent.
- A copy that starts alone at its J1 sends that J1 as the path's next word, whatever word of the old copy or fill word went before it in the same tick.
- A copy that overran, or whose J1 lies more than ``WORDS_PER_PATH`` words back, joins again only at its next J1.
- Fill words carry all ones in the bytes that the byte count covers and zero in the unused low bytes. Their byte counts are those of the other copy's words, so the SPE leaves as 196 words.
- Wait-to-restore counts judgments in automatic mode only. A force command clears the count.

Limits
------

The model leaves out the clock and reset behaviour of the block: the register handshake and its crossing, core and register port resets, context initialization (``STATUS`` bit 0 always reads 1), clock gating and scan. Idle cycles are accepted in the streams but a frame judgment is taken every 9,720 ticks, whatever the ingress timing. A bank overrun is detected from the word count, and the overwritten bank contents are not modeled. Since a word leaves in the tick in which it becomes eligible, the overrun guard always acts first and the model never counts an overrun. The SS bits of H1 are ignored.

Running
-------

The tests need pytest. From the top of the repository::

   python3 -m pytest -q tests/test_model.py

A short use of the model:

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   from path_selector_model import FrameGenerator, PathSelectorModel, ingress_stream

   a = ingress_stream(FrameGenerator(offsets=0), 10)
   b = ingress_stream(FrameGenerator(offsets=0), 10, delay=960)
   model = PathSelectorModel(watched=(0,))
   model.run(a, b)
   model.read_register(0x0C0)   # PATH_DELAY of path 0: 0x8114

Tests
-----

Every expected value in ``tests/test_model.py`` is worked by hand from the frame format.

.. list-table::
   :header-rows: 1

   * - Area
     - Cases
   * - Pointer
     - J1 position for offsets 0, 86, 87, 300, 521, 522 and 782, J1 word position in the interleaved frame, increment, decrement, decrement at offset 0, justification hold-off, NDF cutting and stretching an SPE, three equal pointers, NDF bit tolerance, AIS-P after 3 frames, LOP-P after 8 invalid pointers or 8 new data flags
   * - Packer and B3
     - 196 words per SPE with byte counts of 4 and a last 3, B3 error counts for a payload error and an error in B3 itself
   * - Conditions
     - Signal fail and signal degrade over windows, defects, a line defect of one tick between judgments, selection priorities, wait-to-restore count
   * - One copy
     - Copy A alone on all 48 paths while B's line is defective, with egress SPE format and content, a new pointer on A that cuts an SPE on a word boundary, start with one working copy, an NDF cut on the only copy ending in a short word, an NDF stretch and an NDF at the offset in use on the only copy with every word sent, and both copies in AIS-P
   * - Pairing
     - B joining at the eighth matching pair with the copies 20 words apart, and after a line defect at 63 and 67 words on two paths, A kept out until the eighth pair after a line defect between its J1 and B's, no pair at 98 words, reach edge at 64, 67 and 68 words with no guard action at 67, no guard action either at 67 words with every word of both copies 160 ticks from its regular position, a delay that alternates between 19 and 21 words from frame to frame and confirms at the eighth pair, a move of 10 words that keeps the run and one of 11 that starts it again, a delay of 85 us flagged beyond reach (nearest J1 63 words off), a delay of 100 us flagged from the first unpaired J1 and never confirmed although 7 pairs in a row are forced to match, one corrupted B3 byte on either copy that clears ``PATH_DELAY`` bit 15 until 8 new matches and changes nothing else, and four in a row that fail the pairing with A or with B active
   * - Switching
     - Hitless forced switches to B and back, all-ones fill after a mid-SPE line defect, revertive and non-revertive wait-to-restore with A taken back without a hit at its eighth pair after its defect, a one-copy NDF that clears bit 15 and rejoins at the new delay, the same for an NDF at the offset in use, failure beyond reach with one hit, and an NDF cut on the active copy filled to 196 words
   * - Overrun guard
     - B stalling or drifting out of reach leaves while A goes on whole with no overrun, A stalling as the active copy ahead of its defect leaves with fill paced by B, and a pairing failed while A, the later and active copy, lacks the next word keeps B until A holds it, or until the guard takes out A whose words stopped
   * - Events that meet
     - The active or the pending copy leaving in the tick of a switch word or the next, a pending copy beyond reach starting at a J1 written in the tick of a word of A or one tick later, a copy starting alone right after a fill word, a copy whose J1 was overwritten waiting for its next J1, and an overrun that rejoins only at the next J1

B-step
------

The B-step's patches in ``eco/`` change the model with the RTL, and ``make bstep-source`` applies them to a copy under ``build/bstep/src``. With the switch change, a selected copy within reach is taken at the first word after the judgment that both copies hold, and a path beyond reach still takes the other copy at its J1. With the sticky change, ``STATUS`` bit 15 is set in the tick after any bank's overrun, and a clearing write in the tick of an overrun leaves it set. The model overruns only for a path that the pick does not reach, which a test names with the ``held`` set, and ``tick()`` takes the writes of the register port. The patched tests (75 with both changes, 72 with the sticky change alone) cover aligned forced and revertive switches, fill after a failure in the SPE of a switch, a forced switch beyond reach, the bit set by each of the eight banks, and the clearing write in the same tick and in the next.
