Line rate of repeated mixes and of stores with line-out credits held
===================================================================

Two bench parts measure all-hit traffic against the line rate of at least
0.95 line operations a cycle over 2,500 cycles (interface specification,
Performance). ``+test=workload`` repeats 143 mixes of loads and stores of 32,
64 and 128 bits, each for at least 2,500 line operations, and
``+test=core_reset`` streams 32-bit stores while the L1 model keeps 6, 7 and
then 8 of its line-out credits. On the RTL of 455d6d1 both fail::

    BENCH FAIL workload: cycle 393813, item 19310: line_rate_mix_min_pct 75 on all-hit traffic (store 128, load 32, load 32 with full masks), below 95
    BENCH FAIL core_reset: cycle 16076, item 1364: store_rate_credits_min_pct 75 on all-hit traffic (32-bit stores with 6 line-out credits kept), below 95

Sixteen mixes were below 0.95, the same with full masks and with random whole
lane pairs: two at 0.750, six at 0.778, two at 0.857 and six at 0.875.

Causes
------

We traced the mixes with the bench's port trace and the issue unit's
readiness, set and queue state printed at every cycle (a probe outside the
tree).

- A 128-bit store's four operations enter C from the edge of its last beat, so
  C runs three cycles behind the port after it. A load was accepted only with
  at most two operations ahead of it and only into the entry behind the head.
  In the mix of a 128-bit store and two 32-bit loads, the second load found
  the first in that entry and waited two cycles.
- With C three cycles behind, a 128-bit store holds its store set from its
  first beat to the D of its last operation, seven cycles, and a 32-bit store
  behind it four. The repeating mix of two 32-bit stores and a 128-bit store
  then has four stores in flight, and three sets gave 6 line operations in 7
  cycles at best. A count of set occupancy over every repeating pattern of up
  to five loads and stores (a short script outside the tree) found three
  four-plane sets and two one-plane sets for 32-bit stores enough for every
  pattern, and no smaller mix of sets.
- A set whose last operation was at C counted as open for the next first beat
  only with three line-out credits left. With six or more credits held by the
  L1, 32-bit stores fell back to the release at T registered, four cycles a
  set, and three stores in four cycles.

Fix
---

Commit a22b0db changes the issue unit and the slice's store assembly:

- A load of E dwords is accepted when its first operation is certain to enter
  C within 6 - E cycles, behind the head and up to two more requests, with the
  beats of the loads ahead counted at the return port. Each load size has its
  own readiness register, and the request queue has four entries.
- Each slice has two one-plane store sets (512 flip-flops), which only 32-bit
  stores take and which they prefer. Set 3 on the slice port names them, and
  ``st_beat`` or ``op_plane`` picks one. The store readiness has one register
  for 32-bit first beats and one for wider ones, and ``iss_ready`` selects by
  ``iss_store`` and ``iss_size`` among the five.
- A set whose last operation is at C counts whatever the credits for the
  release at T in the next cycle. If that release fails, the beat waits in the
  issue data register as before. The claim behind C keeps its conditions.

Results
-------

Bench of ``make sim`` (Verilator 5.046) with the bench parts of 75b00bc, run
``rtl_line_rate_a`` in ``runs/runs.csv``:

=============================================== =========== ===========
figure                                          455d6d1     a22b0db
=============================================== =========== ===========
worst repeated mix, ``line_rate_mix_min_pct``   75          100
credits held, ``store_rate_credits_min_pct``    75          100
workload, ``line_rate_pct``                     96          99
worst timed hit (cycles)                        14          14
runs passing                                    10 of 12    12 of 12
=============================================== =========== ===========

With ``STAGE_DEPTH`` = 2 in the RTL and the bench (a scratch build), the
worst mix and the credit rounds are also 100 and the worst hit is 14 cycles.
The ``apb`` and ``replay_order`` runs fail there, as on 455d6d1, because the
reference model assumes five staging entries. Nothing of that build is in the
tree.

The slice grows from 19,214 to 20,482 cells at synthesis and its placed
utilization from 53.29% to 55.02%, against the target of 54 +- 1%
(``slice_place_t18`` in ``runs/runs.csv``). That target is missed by 0.02
points.
