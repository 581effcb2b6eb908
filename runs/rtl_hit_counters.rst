HITS and MISSES count each line operation once
===============================================

On the frozen RTL (713a78c) ``HITS`` counted every T1 hit, and a load that
allocates parks and replays once its line is written, so that replay hit and
was counted a second time. A store that merged into the miss of its line was
counted nowhere, and the first pass of an operation that parked behind the
miss of its line was not counted either, while its replay was. After a core
reset, one coalesced 64-bit load of all lanes on two missing lines read back
``MISSES`` 2 and ``HITS`` 2.

Fix
---

Each replay queue entry now holds a bit that says its operation has already
allocated. It is set when an operation parks with an allocation and kept when
the replay parks again. The tag pipeline reads the bit of the replay at T1 and
counts as follows:

- ``MISSES`` counts every allocation, as before.
- ``HITS`` counts a hit or a merge, unless it is the replay of an operation
  that allocated.
- An operation that parks without allocating (behind the replay queue, for
  the fill of its line, or short of a resource) is counted when it finally
  hits, merges or allocates.

The tag compare reaches both counter events through one ``lsu_late_select``
(``u_event_select``), so the path from the tag SRAMs to the counters' clock
gates keeps the depth of the old ``take_hit``. Assertions in the tag pipeline
tie the two events to the T1 outcomes and check that the replay of an
operation that allocated never allocates again.

Bench
-----

Every run now ends with a ``COUNTERS`` item. At the final quiet point the
bench reads ``HITS`` and ``MISSES`` and fails unless they add up to the line
operations that the model issued since the last core reset. In ``apb``,
``core_reset`` and ``apb_reset``, which have no full-line stores, ``MISSES``
must also equal the fill requests. ``core_reset`` ends with a third reset and
the load of the defect case, and then reads ``MISSES`` 2 and ``HITS`` 0.

On the frozen RTL all twelve runs fail::

    FAIL workload: BENCH FAIL workload: cycle 4163, item 3741: HITS reads 2658 and MISSES 256, which add up to 2914, for 2658 line operations
    FAIL core_reset: BENCH FAIL core_reset: cycle 5054, item 826: APB read of 014 returns 00000002, expected 00000000 under mask ffffffff
    FAIL replay_order: BENCH FAIL replay_order: cycle 57126, item 5861: HITS reads 6417 and MISSES 1342, which add up to 7759, for 7181 line operations

With the fix all twelve pass, with the same figures as before (hit latency
14, line rate 95)::

    counters: HITS 2402, MISSES 256, 2658 line operations, 256 fill requests
    counters: HITS 0, MISSES 2, 2 line operations, 2 fill requests

================ =========== ======== ============= ============
run              line        MISSES   HITS, frozen  HITS, fixed
                 operations
================ =========== ======== ============= ============
``workload``     2,658       256      2,658         2,402
``latency``      1,692       298      1,646         1,394
``dirty``        652         469      391           183
``divergent``    4,199       1,607    3,538         2,592
``masks``        551         151      524           400
``ret_stall``    511         207      484           304
``store_gap``    602         247      541           355
``apb``          525         327      493           198
``core_reset``   2           2        2             0
``apb_reset``    662         224      633           438
``mix``          1,953       654      1,684         1,299
``replay_order`` 7,181       1,342    6,417         5,839
================ =========== ======== ============= ============

The ``core_reset`` row is the part after the third reset. The frozen RTL
stopped at its ``HITS`` read, before the final check.

Outcomes reached
----------------

A scratch build with outcome counters at T1, not kept, gave these totals over
the twelve runs: 12,198 first-pass hits, 2,762 replays that hit without an
earlier allocation, 4,476 replays of load allocations, 528 merges and 181
replayed merges, 370 loads that wait for a fill and 106 replays that wait
again, 2,573 operations parked behind the queue (1,094 of them stores), 4,065
blocked operations, and 6,111 allocations, 4,061 of them on a replay. Every
outcome therefore meets the sum check in some run.

Not checked
-----------

- The replay of an allocated operation always hit. A scratch assertion of
  that held in all twelve runs, so the case in which such a replay parks again
  and keeps its bit is not reached.
- The mutant and coverage checks were not run, and nothing of the layout was
  rebuilt. The synthesized netlists and routed databases are still those of
  the frozen RTL.
- ``make xcheck-sim-rtl`` passes. It prints the same 66 assertion messages at
  ``lsu_issue.sv`` line 365 on the frozen RTL and on the fixed one.
- Counter wrap is not exercised.
