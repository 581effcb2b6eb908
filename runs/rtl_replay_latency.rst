Hit latency after a fill
========================

The interface specification bounds the hit latency of a coalesced load whose
lines are in the cache with no miss in flight. On the frozen RTL (713a78c) a
hit to lines whose fills had come 34 cycles earlier still took 22 cycles, and
the specification did not say when a miss stops being in flight.

Cause
-----

Every request to a line with an entry in the replay queue parked behind it,
and the operations of one line left the queue one at a time, each only after
the one ahead had passed T1. That took four to ten cycles per operation, and
requests to the line kept arriving at about that rate. A line that a miss had
given a queue kept one long after its fill, and a hit to it waited for the
whole chain.

Fix
---

- An entry may replay once every older entry of its line has been taken into
  C, so the operations of one line leave in consecutive cycles. An entry that
  waits for a miss-table entry may replay from the cycle after that entry's
  ``STAGE`` has been taken into C.
- A replayed operation parks again only behind older entries of its line that
  are back in the queue. The lookup is masked with the replay's own age bits
  at C, so T1 is unchanged.
- An operation that parks at T1 may replay from the next cycle when the older
  entries of its line that it found are on their way down the pipeline.
- An operation that parks at T1 behind its line's queue or its line's miss
  holds ``iss_ready`` low for one cycle. Without this a load let in during the
  cycle before the parked entry may replay reached C ahead of it and parked
  behind it.
- The interface ends a miss one edge after the ``line_in_credit`` of its fill,
  and the miss of a store of a whole line when beat 0 of a later load of the
  line first appears. The plan derives both (Misses, Hits after a fill).

A count of cycles from the last beat of a store of a whole line does not hold.
With the end of such a miss put 24 cycles after the last beat, a directed
round (not kept) in which the four lines of a 128-bit store had dirty victims,
which take the single evict slot in turn, gave 15 cycles to a load accepted 24
cycles after the last beat. At ``STAGE_DEPTH`` = 2 such a store has more lines
than the miss table has entries, a later miss can take the entry that its
parked operation waits for, and loads took up to 37 cycles.

Runs
----

``replay_order`` has three new parts (verification plan, Hits after a fill).
With the new bench on the frozen RTL::

    load 1442 accepted at cycle 54 of the schedule: beat 0 after 16 cycles, timed
    BENCH FAIL replay_order: cycle 57081, item 5909: hit latency of load 1442 (tag 34) is 16 cycles

With the latency limit of the bench raised on a copy, the frozen RTL gives::

    load 1444 accepted at cycle 59 of the schedule: beat 0 after 21 cycles, timed
    load 1446 accepted at cycle 65 of the schedule: beat 0 after 22 cycles, timed
    FIGURE hit_latency_cycles 29

and the repaired RTL::

    load 1446 accepted at cycle 64 of the schedule: beat 0 after 13 cycles, timed
    hit latency: 220 hits timed
    FIGURE hit_latency_cycles 14

=============================== ============================ ============================
figure                          frozen RTL, new bench        repaired RTL
=============================== ============================ ============================
``replay_order``                fails, 16 cycles             passes, 220 hits timed
largest timed latency, limit    29                           14
raised
loads of ``late_hit`` at 53,    16, 9, 21, 22                9, 9, 10, 13
57, 58 and 64
``hit_latency_cycles``, other   14                           14
runs
``line_rate_pct``               95 (2,401 operations in      95 (2,401 operations in
                                2,503 cycles)                2,503 cycles)
bench cycles of ``latency``     3,804 and 51,994             3,669 and 51,353
and ``divergent``
=============================== ============================ ============================

The other runs also finish a little sooner (``mix`` 11,453 to 11,303 cycles),
because parked operations of one line no longer wait for each other.
``signoff run signoff/pessac_lsu.toml --only design,bench`` passes 16 of 16
bench items with ``bench_hit_latency_cycles=14`` and
``bench_line_rate_pct=95``.

The rules of the interface were also checked with a generator of random
rounds of the kind of the 24 rounds (not kept), 100 rounds to a seed, on the
repaired RTL. The miss of a fill ending one edge after its credit held on all
31 seeds. Ending it at the credit edge failed on all 11 seeds tried, with loads
of 16 to 27 cycles accepted at that edge. With both rules as they stand, 10
seeds passed at ``STAGE_DEPTH`` = 5, and three at ``STAGE_DEPTH`` = 2 (a local
copy of the package) gave at most 14 cycles on the repaired RTL and 42 to 50 on
the frozen one.

The tag pipeline model, changed to launch replays back to back, reports no
error: 26,387,910 states and 52,210,152 rules in 411 s with two threads. That
is past the 300 s time-out of ``make model``, and the model was not run with
the Makefile's four threads. Its new switch ``REPLAY_IGNORES_QUEUE`` fails
after 4,198,833 states. A copy of the RTL whose replays ignore the queue fails
``replay_order``, ``dirty``, ``divergent`` and ``mix`` on return data.

Not checked
-----------

- Timing of the changed paths was not run: the age mux at C, the T1 decision
  into the eligibility of the parking entry, the ``STAGE`` take into the
  eligibility of waiting entries, and the park test into the issue readiness.
- Coverage and mutants were not run.
- The model leaves out the one-cycle hole of a parking operation and the
  oldest-first choice among lines.
