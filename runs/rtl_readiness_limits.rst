Load readiness behind 128-bit loads and after a held return register
=====================================================================

Two faults of the issue readiness, both seen at the ports with legal traffic
in the default configuration and at ``STAGE_DEPTH`` = 2:

- All-hit mixes in which a 128-bit load follows a 128-bit store ran below the
  line rate of at least 0.95 line operations a cycle over 2,500 cycles
  (interface specification, Performance). The mix of two 32-bit loads, a
  128-bit store and a 128-bit load took ten line operations every eleven
  cycles (0.909), and ten more mixes of four and five requests ran at 0.917
  to 0.938.
- A hit accepted one edge after a single edge of ``ret_ready`` low returned
  beat 0 after 15 cycles, with ``ret_ready`` high from its acceptance (design
  review, W1).

Causes
------

We printed the port, C, the request queue and the return register at every
cycle of the slow mix in a scratch build of the bench (outside the tree).
The 128-bit load enters C right behind the four operations of the store, and
the first 32-bit load behind it waits at C for the load's four beats, which
is allowed. The second 32-bit load was refused one cycle longer than it had
to be. A load was let in only when ``W + B <= 6``, with W every operation
waiting ahead of it and B the beats of the head and of the loads between, so
the operations of the first 32-bit load counted against the 128-bit head's
beats although its own beat follows those beats anyway. The store's beats
then started a cycle late, and C stood empty one cycle in eleven.

After a low ``ret_ready`` with ``ret_valid`` high, the return unit holds the
launch of a first beat for one cycle, and a beat that arrives in that cycle is
dropped and launched again with every beat behind it. The readiness formed
for that cycle counted the beats that wait against the same limit of 10 as
with ``ret_ready`` high, where the launch goes on, so a load accepted at the
next edge found them one cycle late.

Fix
---

Commits d946d80 and f54fbc6 change ``rtl/lsu_issue.sv`` and
``rtl/lsu_return.sv``:

- The limit on beat 0 is checked once for the head and once for each request
  between the head and the new load, with W the operations up to and
  including that request's last one and B the beats of that request and of
  the loads after it, up to the new one. The limits on the new load's own
  operations (5, 4 or 2 by size) and on the beats past the queue stay.
- The readiness formed with ``ret_ready`` low and ``ret_valid`` high counts
  the waiting beats (the dropped count when a beat arrives, the kept count
  otherwise) against 9. The return unit also gives ``hold_possible``
  (``ret_valid``) to the issue unit.

Commit d946d80 chose between the dropped and the kept count in the return unit,
ahead of the readiness sums. The placed top then started its repair at
-236.7 ps from ``u_return.finishing_valid`` into ``ready_load_copy``, about one
select deeper than before (run ``top_place_t21``, stopped). Commit f54fbc6
forms the limit for each count and lets ``drop_possible`` and
``hold_possible`` choose at the readiness selects, with the same behaviour.

Results
-------

The bench of c7dec18, whose new parts (``mixes``, ``mixes_pairs``, the
eleven slow mixes in ``workload`` and the first part of ``ret_stall``) came in
with commits 0b9e8ee and 08abd33, on the RTL before and after the fix (runs
``rtl_readiness_a`` and ``rtl_readiness_b`` in ``runs/runs.csv``):

=================================================== ======== ========
figure                                              d1af3f5  d946d80
=================================================== ======== ========
``workload``, worst of 154 repeated mixes           90, fail 100
``mixes``, 406 mixes, full masks, and the slow ones 90, fail 100
``mixes_pairs``, 406 mixes with pair masks          90, fail 100
the three runs above at ``STAGE_DEPTH`` = 2         90, fail 100
``ret_stall``, worst hit after ``ret_ready`` low    15, fail 14
``ret_stall`` at ``STAGE_DEPTH`` = 2                15, fail 14
runs of ``make sim`` passing                        10 of 12 12 of 12
=================================================== ======== ========

``mixes`` fails in 15 of its 419 windows and ``mixes_pairs`` in 2 of 406. The
RTL of f54fbc6 gives the figures of d946d80 in every row (run
``rtl_readiness_c``).

A scratch build of the bench outside the tree, with ``ret_ready`` driven low
by a mask of edges of each schedule, also ran:

- the 1,554 repeating mixes of five requests with full masks: every one at
  1.000 on d946d80 (not run on d1af3f5);
- 41 schedules of four to nine hits of random sizes followed by six hits
  back to back, each with ``ret_ready`` low on one, two or three consecutive
  edges or on two split edges, at every start from edge 5 to 25: 40 of 29,152
  timed hits took 15 cycles on d1af3f5, none of 28,698 on d946d80 (worst 14),
  and none at ``STAGE_DEPTH`` = 2.

Not checked: mixes of six or more requests, and split ``ret_ready`` patterns
other than those above.
