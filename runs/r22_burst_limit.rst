Ingress bursts without an overrun
=================================

The interface allows idle cycles anywhere between ingress words, so a copy may arrive in bursts at the nominal average rate, up to a whole frame at once. This run measured the largest burst that the base takes without a bank overrun, for the errata of the integration notes. The bench test ``burst_limit`` (``tb/burst_tests.svh``) sets one differential delay D on all 48 paths with every pointer equal modulo 4 bytes, so that all eight banks are written in the same cycles, and after the join at frame 10 sends bursts of N back-to-back words. The idle cycles that the normal pace would spread over a burst come before it, so that N = 1 is the normal pattern and the average stays nominal (2 x 9,720 words in exactly 26,500 cycles). The test reads the eight ``OVERRUN_COUNT`` registers and ``STATUS``, traces every egress word back to the SPE word it carries, and prints one line::

  BURST words 426 overruns 0 left 0 hits 0 fill 0 wrong 0 errors 0

``scripts/burst_limit.py`` runs it for a list or a bisection of N. The figures below come from about 1,100 runs of the bench built as the sign-off builds it (Verilator), on the frozen RTL as commit e540754 holds it, without the assertion of commit 0e9c838, at 7 to 17 s a run. ``make burst-limit`` repeats the headline pair with the simulator, 36 s for both, with the same result::

  N    426  overruns    0  left 0 hits 0 fill 0 wrong 0 errors 0  PASS  32.5 s
  N    434  overruns   13  left 13 hits 14 fill 0 wrong 86 errors 280  FAIL  34.3 s

Bursts on both copies at once
-----------------------------

.. list-table::
   :header-rows: 1

   * - D (words, B behind A)
     - No overrun up to
     - Smallest overrun seen
     - Start words tried
   * - 81
     - 426
     - 434
     - 10, N from 330 to 434 in steps of 8
   * - 60
     - 5,044
     - 5,087
     - 4
   * - 40
     - 9,510
     - 9,595
     - 4
   * - 20
     - 14,200
     - 14,280
     - 4
   * - 0
     - 18,780
     - 18,860
     - 4

The smallest overrun lies at 217 to 227 x (83 - D) words, and N <= 210 x (83 - D) lies below every overrun seen. Above the limit the counts do not grow steadily: at D = 81, 460 words overran and 468, 476, 508 and 524 did not.

Bursts on one copy
------------------

A burst delays its copy by up to about N / 186 words. The first failure is the overrun guard taking a copy out, before any overrun:

.. list-table::
   :header-rows: 1

   * - Case
     - Copy taken out from
     - Overrun from
   * - B, the later copy, bursts at D = 81
     - 150 words (145 clean)
     - none up to 38,880
   * - B bursts at D = 40
     - 7,818 (7,817 clean)
     - not measured
   * - B bursts at D = 0
     - 15,203
     - not measured
   * - A, the active copy, bursts at D = 0
     - 15,203
     - 15,250
   * - A bursts at D = 81
     - 19,027
     - 19,027

When B is taken out no hit follows. When the active copy is taken out, every path fills the rest of its SPE, a hit.

Wrong words after overruns
--------------------------

One whole-frame burst on both copies (``+burst_words=9720 +burst_frames=1``) gives wrong words from D = 48. At D = 48 copy A's banks overran 16 times, 14 paths lost a copy, and path 47 sent word 42 of SPE 1011 flagged as an SPE start straight after word 152 of SPE 1010, losing 85 words. At D = 81 and N = 434, path 47 sent 85 stale words of its bank region in place of words 1 to 85 of SPE 1011. Probes inside a debug copy showed the held count passing 85 (up to 124) and the copy rejoining with it and a stale read pointer, as the pending list's ``overrun_rejoin`` states. The first overruns fall on high path numbers, which fits ``pick_fairness``. That was not isolated further.

A burst on the active copy alone (A, D = 0, N from 15,450) misframed 3 or 4 paths a run while every overrun count stayed 0. The guard takes A out and the path fills from B. At A's next J1, A restarts alone in the cycle of a fill pick of that path, whose commit steps A's new read pointer past the J1, so that the SPE start word is never sent. At egress the filled SPE stops near word 180 to 191, and the next SPE goes on from word 1 with no start flag until the following J1. This mechanism comes from probes of one case. It is new in the pending list as ``burst_misframe``.

Not covered
-----------

The figures are samples. Only bursts of equal length on both copies, at the same byte phase on every path, were run. Mixed lengths, bursts offset between the copies, other byte phases and the netlists were not. A copy taken out was seen by polling ``PATH_STATUS`` about 35 times a run, which could miss a short outage.
