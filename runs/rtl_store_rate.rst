Store stream rate and the claim of store sets
=============================================

A stream of 32-bit coalesced stores on cached lines ran at 0.75 line
operations a cycle, against the one line operation a cycle that the interface
specification (Performance) asks of all-hit traffic. We added two store
windows to the ``workload`` run and changed when a first store beat may take
a store assembly set. The runs below are the bench of ``make sim`` (Verilator
5.046) and ``signoff run signoff/pessac_lsu.toml --only design,bench``, on the
RTL of e48acd9 and of b613500, both with the bench of b613500.

Cause
-----

A store took a set with its first beat and gave it up at the edge at which
its last operation completed at T1. A new first beat could take the set only
one edge later. For a 32-bit store whose beat is accepted at edge a:

==== ============================ ==========================
edge beat                         operation
==== ============================ ==========================
a    issue data register          taken at the head
a+1  slice port register          enters C
a+2  slice input register         T0
a+3  written into the set         T1, where the set is freed
a+4                               X
a+5                               D, reads the set
==== ============================ ==========================

The set was busy from a to a+4, so three sets let three such stores through
in every four cycles. On e48acd9::

    store_rate_pct: 2400 line operations in 3200 cycles
    store_mix_rate_pct: 2400 line operations in 2765 cycles
    BENCH FAIL workload: cycle 10384, item 12302: store_rate_pct 75 on all-hit traffic, below 95

In a trace of the mixed window, every one of the 365 cycles in which a first
store beat was refused had all three sets busy.

Fix
---

A beat taken at edge b is written into its set at b+3, and the old store's
last operation reads the set at a+5. A new beat may therefore take the set at
a+3, where the beat lands one edge after the read, or already at a+2, while
the operation is at C, where the write comes at the edge of the read. In
b613500 a first beat that finds no set free takes the set whose last
operation completes at T1 in that cycle, or else the set whose last operation
is at C. The second kind is taken only while that operation is certain to
complete at T1: the replay queue and the miss table are empty, the evict slot
is free, three line-out credits are left and the operation then at T1 neither
parks nor evicts. The readiness counts both kinds one cycle ahead. If a claim
fails, the set is taken all the same, and the beat waits in the issue data
register, with ``iss_ready`` low, until every operation of the set's previous
store has passed T1.

The claim at T1 alone would not reach the mixed window. After each 128-bit
store, whose operations wait at C for its last beat, C runs up to three cycles
behind the port, and the sets of the stores that follow stay busy for those
cycles. A count of set occupancy over random size sequences (a short script,
not kept) gave about 92% for claims at T1 alone and about 97% with the claim
behind C. An intermediate RTL with only the claim behind C measured 93: a set
whose last operation was at C while a later beat of a longer store held the
port was lost for a cycle.

Results
-------

On b613500::

    line_rate_pct: 2401 line operations in 2481 cycles
    store_rate_pct: 2400 line operations in 2400 cycles
    store_mix_rate_pct: 2400 line operations in 2467 cycles

=============================================== ========== ==========
figure                                          e48acd9    b613500
=============================================== ========== ==========
``store_rate_pct``                              75         100
``store_mix_rate_pct``                          86         97
``line_rate_pct``                               95         96
``hit_latency_cycles``                          14         14
the same four at ``STAGE_DEPTH`` = 2            75, 86,    100, 97,
                                                95, 14     96, 14
bench check of ``signoff`` (build and 12 runs)  38 s       42 s
=============================================== ========== ==========

The runs at ``STAGE_DEPTH`` = 2 were made in a scratch copy with the package,
the bench and the model set to 2. ``apb`` fails there on both RTLs, because
it expects three misses held in ``STATUS``.

The last part of ``store_gap`` makes claims fail. In a trace, twelve first
beats take a set behind C while a load miss parks at T1, and wait 2 cycles, or
36 to 56 cycles when the operation at C parks behind the load as well. The
``workload`` run takes a set at T1 2,578 times and behind C 302 times, with
no failed claim. We ran three copies of the RTL with one rule broken:

=========================================== ========================================================
copy                                        first failure
=========================================== ========================================================
claim behind C with no test of T1           ``store_gap``: the top-level store set assertion at
                                            6,503 ns; without assertions, ``load 169 (item 958, tag
                                            41) beat 0: lane 0 dword 0 is 4b5cbfee, expected
                                            908d746a``
waiting beat sent in the next cycle         ``store_gap``: the same assertion at 6,504 ns
set freed at T kept after a claim behind C  ``workload``: the same assertion at 6,503 ns
=========================================== ========================================================

Timing estimate
---------------

The top has not been synthesized or placed with this RTL. As an estimate we
synthesized ``lsu_issue`` alone (Yosys with ABC at 1,000 ps, RVT SS cells) and
repaired it with OpenROAD without placement. Inputs from other spine units
were taken to arrive at 100 ps, the issue pins at 400 ps and the T1 decision
(``d_store_done``, ``d_park``, ``d_evict``) at 600 ps.

=============================================== ========== ==========
figure                                          e48acd9    b613500
=============================================== ========== ==========
area (um²)                                      1,000.8    1,007.9
flip-flops                                      1,732      1,740
worst slack (ps), a flag into ``iss_ready``     -14.7      -16.0
from ``d_store_done`` (ps)                      177        215
from ``d_park`` and ``d_evict`` (ps)            none       132
from ``iss_valid`` (ps)                         242        176
from ``c_valid`` (ps)                           238        262
=============================================== ========== ==========

Two syntheses of logically equal sources differed by up to 120 ps on a single
input, so these figures show only that no new path stands out.

Not checked
-----------

- No synthesis, placement or timing of the top with this RTL, and no mutants,
  coverage or gate-level runs.
- The pipeline model (``model/tag_pipeline.m``) frees a store set at D and is
  unchanged, and ``make model`` was not run.
- The changed flow-control rule has not been through a design review.
