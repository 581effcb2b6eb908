Line rate of all-hit mixes of six and more requests
===================================================

On the RTL of f54fbc6, thirteen repeating all-hit mixes of six requests ran
below the line rate of at least 0.95 line operations a cycle over 2,500 cycles
(interface specification, Performance), in the default configuration and at
``STAGE_DEPTH`` = 2, and so did some longer mixes. Each has a 128-bit store
among 32-bit requests. Five 32-bit stores and a 128-bit store ran at 0.900,
four 32-bit loads, a 128-bit store and a 64-bit load at 0.908.

Causes
------

We printed the port, the request queue, the store assembly sets and C at
every cycle of the slow mixes in a scratch build of the bench (outside the
tree).

- Request queue. After a 128-bit store, C runs behind the port while the
  store's four operations drain, so a 64-bit load waits at the head with three
  32-bit loads behind it. With the head popping and the last entry valid, the
  readiness counted that entry as seven slots ahead, which no load limit
  passes, so the next 32-bit load was refused for two cycles although its
  beat 0 was well inside 14 cycles.
- Store assembly sets. A 32-bit store took a one-plane set whenever one was
  free, and a four-plane set only when both were busy. In a run of five
  32-bit stores the first two took the one-plane sets and the last three the
  four-plane ones, so all five sets were held when the 128-bit store came,
  and the set freed at that edge was the first store's one-plane set. One
  cycle in ten was lost.

Fix
---

Commits 3880fe5 and ee62ea6 change ``rtl/lsu_issue.sv`` only:

- The readiness for the cycle after a pop counts the last entry by its own
  slots and beats, like the two before it, so a load may take the last entry
  behind the head and two requests.
- The one-plane sets are tracked like the four-plane ones: the release at T,
  the claim behind C and a mark for the readiness one cycle ahead.
- A 32-bit store takes a free one-plane set, then a free four-plane set, then
  a busy set, one-plane first. While a claim behind C can hold, a free
  four-plane set goes first when two four-plane sets are free or freed at T
  in that cycle or the next, and a one-plane set freed at T goes ahead of the
  last free four-plane set. A run of 32-bit stores then turns over on four
  sets and leaves a four-plane set for the wider store behind it.
- The claim behind C needs two free line-out credits instead of three, with
  the operation at T1 neither parking, evicting nor allocating. Two are what
  the operation at C takes if it misses (its evict and fill request).

In 3880fe5 a busy one-plane set behind C also went ahead of the last free
four-plane set. The review of the repair (design review, X1) showed that such
a claim fails when the operation at T1 is not quiet, and the beat then held
the port for 31 cycles with a set free; ee62ea6 takes a one-plane set behind
C only when no set is free.

Two choices were tried first in the same scratch build and dropped. A 32-bit
store that always took the set freed at T first left the ten-cycle pattern of
the first mix in place. A 32-bit store that took a four-plane set whenever two
were free or freed soon, even by a claim, slowed two mixes of a 32-bit load
and four stores to 0.833 and 0.857, because a store that takes a busy set
closes the load readiness for one cycle; with eight credits kept it also
slowed a 32-bit, a 64-bit and a 128-bit store to 0.876.

Results
-------

The bench of 181bd62, whose workload, ``mixes`` and ``mixes_pairs`` take the
16 slow mixes of six to eight requests, and ``mixes`` also while the L1 keeps
six line-out credits (runs ``rtl_long_mixes_a``, ``rtl_long_mixes_b`` and
``rtl_long_mixes_c`` in ``runs/runs.csv``). The RTL of 3880fe5 and that of
ee62ea6 give the same figures in every row of both tables:

================================================ ============ ============
figure                                           f54fbc6      ee62ea6
================================================ ============ ============
``workload``, worst of 170 repeated mixes        0.900, fail  1.000
``mixes``, worst of 451 windows                  0.819, fail  1.000
``mixes_pairs``, worst of 422 windows            0.900, fail  1.000
the three runs above at ``STAGE_DEPTH`` = 2      not run      1.000
hit latency, worst timed hit                     14           14
runs of ``make sim`` passing                     11 of 12 (1) 12 of 12
================================================ ============ ============

(1) Only the stimulus of ``workload``, ``mixes`` and ``mixes_pairs`` changed,
and the other eleven runs passed on f54fbc6 with it (``bench_reset_t22``).

``workload`` fails on f54fbc6 in 16 of its windows, ``mixes`` in 32 (16 of
them with six credits kept) and ``mixes_pairs`` in 16.

A scratch sweep outside the tree offered every repeating mix of one to six
requests with full masks, each once over its rotations, and random mixes of
seven, eight and ten, in windows of 1,000 line operations, on benches built
from the same RTL:

======================================== ========== ================ ================
mixes                                    credits    f54fbc6          ee62ea6
                                         kept
======================================== ========== ================ ================
one to five (1,960)                      0, 8       none below       none below
one to five                              6                           none below
six (7,735)                              0          13 below, 0.901  none below
six                                      6                           none below
six                                      7                           6 below, 0.820
six                                      8          17 below, 0.820  6 below, 0.820
300 each of seven, eight and ten         0, 6                        none below
one to six and random, at depth 2        0                           none below
======================================== ========== ================ ================

Blank cells were not run. Runs of one to seven 32-bit stores ahead of a
64-bit or a 128-bit store, in windows of 2,500 line operations, all reach
1.000 with 0 and 6 credits kept.

Not met
-------

With seven or eight of the eight line-out credits kept, fewer than two are
left for an operation at C that misses, so no set is taken behind C. A set
passes to the next store only when its last operation completes at T1, five
cycles after a 32-bit store's first beat behind a 128-bit store, and a run of
five 32-bit stores holds all five sets. The wider store behind the run finds
a four-plane set only if the store whose set is freed at that edge held one.
Five 32-bit stores and a 128-bit store need the first 32-bit store in a
four-plane set, and a 32-bit store, a 64-bit store and a 128-bit store need
it in a one-plane set (0.876 when it takes a four-plane set, in a scratch
trial), with the same sets busy when it arrives. No choice made at the port
serves both, so with fewer than two credits free the block keeps the choice
without the two exceptions, which passes every mix of up to five requests.
Six mixes of six requests stay below 0.95 in the sweep with seven or with
eight credits kept, each a run of 32-bit stores with a wider store, at the
same rate with either count:

=========================================================== =======
mix                                                         rate
=========================================================== =======
store 32, store 32, store 32, store 32, store 32, store 128  0.820
store 32, store 32, store 64, store 32, store 32, store 128  0.835
store 32, store 32, store 32, store 128, store 32, store 64  0.910
store 32, store 32, store 32, store 32, store 64, store 128  0.910
store 32, store 32, store 32, store 64, store 32, store 128  0.910
store 32, store 32, store 64, store 32, store 64, store 128  0.917
=========================================================== =======

In windows of 2,500 operations with eight credits kept, five 32-bit stores
and a 128-bit store run at 0.819, six at 0.909 and seven at 0.95 or more, and
two of the slow mixes of seven and eight requests at 0.847 and 0.858. This
stays open.
