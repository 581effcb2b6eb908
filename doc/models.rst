Protocol models
===============

The line port and the miss handling of the tag pipeline are model-checked in
Murphi with Rumur. There are two models in ``model/``. ``line_port.m`` follows
the messages between the block and the L1. ``tag_pipeline.m`` follows the
spine cycle by cycle from the wait queue in front of C to the data-array
access at D. Both use the smallest size at which two requests collide on one
set: three lines that map to one set of two ways, two miss-table entries
(``STAGE_DEPTH`` = 2) and two line-out credits. The pipeline model also has two
store assembly sets, two replay-queue places, two wait-queue places and at
most two requests outstanding.

Idle fields (empty pipeline registers, free entries, unused replay-queue
slots) are undefined, so that equal states merge. Lines, ways, miss-table
entries and store sets are scalarsets, so states that differ only by a
renaming are explored once.

Running the models
------------------

``make model`` from the top runs ``make -C model``, which builds and runs both
models. ``make -C model counterexamples`` runs every rule switch described
below, and each of those runs must report an error. The models need Rumur
(Debian package ``rumur``) and a C compiler. They are not part of CI, and the
Makefile stops with a message when ``rumur`` is missing.

Rumur's C output is compiled with ``-O2 -mcx16``. The verifiers are generated
with ``--threads 4``, so a run uses four cores whatever the machine has. Each
verifier runs under a 300 s time-out, and a run passes only if it exits
cleanly and prints ``No error found``. A time-out is a failure.

Line-port model
---------------

The block side holds the two ways, the miss table with its staging entries
and the line-out credit counter. The L1 side holds its request buffer (a FIFO
as deep as the line-out credits), its response buffer indexed by id, the
line-in credit counter and its memory. Credit pulses in flight are counters of
their own, so a pulse can take any number of cycles.

A miss takes a free entry and a victim way that has no allocation in flight.
It sends the victim's evict (if dirty) and then its own fill request, unless it
is a store of the whole line. A store to a line with an open entry merges into
the staging entry. The staging entry is written into its way once filled. A
core reset clears the block, sets both counters to their depths and empties the
L1's buffers. One stray fill, with an id that has no open request anywhere, is
sent in some runs to exercise the drop path, and it is credited like any other
``line_in`` transfer.

Data is abstracted to one flag per copy of a line, which tells whether it
equals the last value written to that line. A store clears the flag of every
other copy. This is exact for the checks below, which only compare a copy with
the last value.

Checks:

- Line-out credits are conserved. Counter, L1 request buffer and pulses in
  flight always add up to ``LINE_OUT_CREDITS``.
- Line-in credits, counter plus pulses in flight, never exceed
  ``STAGE_DEPTH``, and no pulse arrives at a full counter.
- The L1 never holds two requests with one id, and a fill request never
  overtakes an evict of its line in the L1.
- A fill always finds an open request for its line, and ``ERROR.fill_id`` is
  only set by the stray fill.
- The L1's copy is the last value of every line that the block does not own
  (no dirty way, queued evict or written staging entry for it).
- Every valid way that is not a victim holds the last value, and a line is
  never both hit and in the miss table.
- From every state, a state is reachable in which every entry is free, no
  response is pending and both counters are full (Rumur ``liveness``), so no
  fill is lost and no credit leaks.

Tag-pipeline model
------------------

Each Rumur rule is one clock edge, with the issue input of that cycle
(nothing, a load, beat 0 or beat 1 of a store). When a miss at T1 could take
either way, the edge comes twice, once with the first and once with the last
free way, and otherwise once. With two ways this covers every victim that the
rules allow. The L1 sends fills between edges, each with a line-in credit, and
the block takes a fill at the next edge.

The model contains:

- the wait queue in front of C, and the C, T0, T1, X and D registers;
- two ways with valid, tag, dirty and data, where valid, tag and dirty are
  read at T1 and data at D;
- the miss table with its staging entries (data and written marks), in the
  phases waiting for fill, filled, STAGE issued and closing;
- the replay queue;
- the store assembly sets, each holding the store's data once its last beat
  has arrived;
- the line-out credits, reserved at T1 and spent at D, and the line-in
  credits.

A store has two beats and its data comes with the last one. A store mask
either writes part of the line, which needs a fill that must not overwrite the
stored part, or all of it, which needs none. One dword per line carries a
value of 0 or 1.

The model follows the rules of the Pessac-LSU plan, with these decisions:

- ``iss_ready`` is low whenever a STAGE or replay hole is wanted, and high
  only if the wait queue has room after this edge and the replay queue can
  take every load or store that is in the wait queue, C, T0 or T1, together
  with the new request. Holes enter the wait queue behind accepted
  operations, so C never waits for anything but the wait queue.
- T1 parks a new operation in the replay queue if an older operation to its
  line is in the replay queue or is a replayed operation still before T1 (in
  the wait queue, C or T0). A replayed operation parks again only behind an
  older operation to its line that was replayed ahead of it and parked again.
  A load also parks if its line has a miss-table entry that is not yet
  closing. A store to such a line merges into the staging entry instead.
- A store behind a waiting load to its line parks in the replay queue behind
  the load and keeps its store set. It is not held at C.
- A store hit sets the dirty bit at T1, where the next miss reads it to decide
  on an evict.
- A miss parks unless there is a free entry, a victim way and line-out credits
  for its evict and fill request. The victim is not a way with an allocation
  in flight, nor a way whose line is wanted by the replay queue or a replayed
  operation before T1. The victim's dirty bit is cleared at T1 and the evict
  is read at the miss's own D. The evict goes out before the fill request.
- A load that allocates sends its ALLOC down the pipeline and parks itself in
  the replay queue. It returns data only after replaying as a hit.
- The STAGE hole writes tag, valid and dirty at T0. At T1 its entry stops
  matching, so operations ahead of it still merge or park and operations
  behind it hit the new tag. It writes the staging data into the way at D,
  and only then is the entry free for another miss.
- The head of the replay queue is launched once the STAGE of its line, if its
  line has a miss-table entry, has left for C, and it can hit or find a free
  entry. Operations are launched in consecutive cycles, those of one line
  included, so several replayed operations can be in flight. A replayed
  operation that parks again goes back in front of every operation that has
  not been replayed, behind those that parked again before it, so that the
  queue stays in age order.
- A store's operation enters the wait queue with its last beat, and its store
  set is freed at D, when the data has been written to the way or the
  staging entry.
- ``line_in_credit`` is returned once per fill taken.

Checks:

- A load that hits at D reads the value of the last store accepted before it.
- A store operation at D finds its store set still allocated and its last
  beat present.
- The L1's copy is the last value of every line that the block does not own
  (a pending store, an evict not yet sent, a dirty way or a written staging
  entry).
- Every valid way that is not a victim and is not being staged holds the last
  value unless a store to its line is pending, and a line is never both hit
  and in the miss table.
- A fill always finds its entry waiting for it, and the L1's line-in credits
  never exceed ``STAGE_DEPTH``.
- An accepted load is never stalled before C. Since nothing stalls after C,
  a load that hits reaches D, and its return, a fixed number of cycles after
  it enters C.
- No deadlock. A state in which no rule changes anything is an error (Rumur
  ``stuttering`` deadlock detection). Any such state has work pending, because
  an idle block can always accept a request.

What the pipeline model leaves out
----------------------------------

- The Rumur ``liveness`` proof, which does not finish on this state space.
  A livelock, in which operations cycle between the replay queue and T1 for
  ever, is therefore not excluded by the model.
- Waits at C. Every request here has one line operation and there is no
  read-modify-write hole, so at most one operation or hole is pushed per edge
  while one leaves for C. The wait queue never holds more than one entry,
  which we confirmed with an extra invariant (``waiting_count <= 1``) on a
  copy of the model. A load therefore always enters C at the next edge, and
  the plan's bound of two cycles of waiting at C is not exercised.
- The L1's request buffer and the delay of line-out credits. The L1 takes each
  message as it is sent and returns the credit at once. The line-port model
  covers both.
- Evict slots. The evict is read at the miss's D and sent at once, so a miss
  never parks for want of an evict slot.
- The third store assembly set of the plan. Two sets are enough for two
  outstanding requests.
- Core reset, the walks, and the return path after D (transpose slots, beat
  scheduling, ``ret_ready``).
- Accesses with more than one line operation, so a store set serves exactly
  one operation here, and the read-modify-write hole of a split lane pair.
- Data beyond one dword per line. A store of part of the line writes that
  dword and leaves an untracked dword to the fill.
- Tree pseudo-LRU. The victim is any way that the rules allow, which covers
  every pseudo-LRU choice.
- The choice among lines in the replay queue. The model launches only the
  head of its queue, while the RTL launches the oldest entry that may replay,
  so an entry of another line can pass one that waits.
- The hole that the RTL wants for one cycle after an operation parks at T1 on
  its line. It only keeps requests out, so the model accepts requests in every
  cycle in which the RTL does, and in some more.

Results
-------

The figures below come from ``make model`` on commit 730df92, with the four
threads that the Makefile generates, on the 15-core machine while a top
placement and two function checks shared it. The times are the verifiers'
own, and compiling the pipeline model adds about 50 seconds. Both models
report ``No error found``.

================ ============ ============ ============== =======
model            states       rules fired  verifier time  threads
================ ============ ============ ============== =======
``line_port``    9,465        61,482       0 s            4
``tag_pipeline`` 26,387,910   52,210,152   185 s          4
================ ============ ============ ============== =======

With two threads the pipeline model took 411 s, past the 300 s time-out, so
the thread count in the Makefile stays at four. Before replays of one line
went back to back it had 28,076,460 states and took 189 to 216 s with four
threads.

Every edge is fired twice, once with each way as the preferred victim, only
when a load or store at T1 finds both ways free, because the choice matters
only then. Firing every edge twice gave the same states with 98,809,372 rules
instead of 54,163,275, on the model before back-to-back replays.

Counterexamples
---------------

Each rule below was first written as the plan stated it, or as a simpler
choice. The model rejects it, and the switch of that name in the model
restores it. ``make -C model counterexamples`` ran all nine in 3 min 47 s
with two threads, and each reported its error. The threads search in parallel,
so the states explored before the error and the trace found differ a little
from run to run. The table gives those of this run, with the number of steps in
the trace.

============================== ========= ======================================= ========= ===== ===============
switch                         model     error reported                          states    steps bench run
============================== ========= ======================================= ========= ===== ===============
``CREDIT_PER_FREED_ENTRY``     line port invariant "line-in credits within       18        2     ``store_gap``
                                         STAGE_DEPTH" failed
``L1_KEEPS_OLD_RESPONSES``     line port error "fill for an entry with no open   150       4     ``core_reset``
                                         request"
``HOLD_STORE_AT_C``            pipeline  deadlock                                56,372    22    ``store_gap``,
                                                                                                 ``latency``
``CREDIT_PER_FREED_ENTRY``     pipeline  assertion "line-in credit above         137,337   14    ``store_gap``
                                         STAGE_DEPTH"
``STORE_OPS_AFTER_FIRST_BEAT`` pipeline  assertion "store operation read a plane 71        17    ``store_gap``
                                         before its beat"
``SET_FREED_ON_PARK``          pipeline  assertion "store set reused before its  344,624   17    ``store_gap``
                                         store wrote"
``DIRTY_AT_D``                 pipeline  invariant "L1 holds the last value of   7,602,979 28    ``dirty``
                                         every line the block does not own"
                                         failed
``REPLAY_MATCH_QUEUE_ONLY``    pipeline  invariant "L1 holds the last value of   162,135   15    ``store_gap``
                                         every line the block does not own"
                                         failed
``REPLAY_IGNORES_QUEUE``       pipeline  assertion "load returns a value other   4,198,833 31    ``replay_order``
                                         than the last store before it"
============================== ========= ======================================= ========= ===== ===============

``CREDIT_PER_FREED_ENTRY`` (both models). With one ``line_in_credit`` per
freed staging entry, a store of the whole line misses, needs no fill, and its
entry is freed after the STAGE write. The L1 then holds ``STAGE_DEPTH`` + 1
credits. A dropped fill, on the other hand, frees no entry and its credit
would be lost. The ``store_gap`` run sends full-mask stores that need no fill
and then load misses that use every line-in credit, and the bench fails on any
L1 count above ``STAGE_DEPTH``.

``L1_KEEPS_OLD_RESPONSES`` (line port). Two load misses are sent, the L1 takes
one of them, the core resets, and the L1 answers the old request. Its fill
arrives for an entry with no open request, which a correct L1 never causes.
Had a new miss reused the id, the old data would have landed in another line's
staging entry. The ``core_reset`` run resets the core with misses and evicts
in flight and then makes new misses, with the bench's L1 dropping every
response to a request made before the reset. The drop path itself is covered
by the unrequested fills of ``core_reset`` and ``apb``.

``HOLD_STORE_AT_C`` (pipeline). A load of line A misses and parks for its fill.
A store of A is accepted, reaches C and is held there because a load to A
waits. The fill arrives, but its STAGE hole cannot pass the store in C, so
nothing moves again. This is case S1 of the Pessac-LSU design review. The
``store_gap`` and ``latency`` runs send a store right behind a load miss to the
same line, with fills delayed by 40 to 60 cycles, and then load the line.

``STORE_OPS_AFTER_FIRST_BEAT`` (pipeline). When a store's operation enters the
wait queue with its first beat, a gap before the last beat (six idle cycles in
the trace) lets the operation reach D and read the store set before the beat
has arrived (case S3). The ``store_gap`` run puts gaps of 0 to 6 cycles between
the beats of 64- and 128-bit stores, and gaps of 3, 8 and 20 cycles before the
last beat of 128-bit stores, each followed by a load of the lines written.

``SET_FREED_ON_PARK`` (pipeline). A partial store misses on A, and a load of A
parks behind the miss. After the fill a second store of A parks behind the
waiting load and gives up its set. When it replays it reaches D with its set
already freed (case S4). In an earlier run the trace parked the store on a full
miss table instead. The ``store_gap`` run covers both. It sends two stores
right behind a load miss to the same line, and it fills the miss table with
load misses before a store that misses and parks, a store that hits and a
third store, with loads of every line afterwards.

``DIRTY_AT_D`` (pipeline). A load miss brings line A in clean. A store of A
hits at T1, and a load miss on line B reaches T1 in the next cycle and takes
A's way as its victim. The way still looks clean, so no evict is sent. The
store then writes the way, the STAGE of B overwrites it, and the L1 keeps the
old A. The model lets the miss take any free way. In the RTL, tree pseudo-LRU
points away from a way that has just hit, so the last part of the ``dirty`` run
leaves A's way as the only one free. In each of 16 sets it holds three load
misses with their fills, stores to A, sends a load miss to a fifth line 0 to 3
cycles later, and then checks A's contents in the L1 model.

``REPLAY_MATCH_QUEUE_ONLY`` (pipeline). A load of A misses and parks, and its
fill arrives. A store to A enters C just ahead of the STAGE of the fill, and
the load is launched from the replay queue right behind the STAGE. The store
reaches T1 while the load is still before T1, finds the replay queue empty and
merges into the staging entry after the STAGE has set the way clean at T0. The
way then holds the store's value with no dirty bit, which the L1 check
reports, and the older load would return the store's data. The last part of
the ``store_gap`` run fixes the L1's delays and sweeps the gap between the load
miss and the store from 0 to 16 cycles, across the cycle in which the load
replays.

``REPLAY_IGNORES_QUEUE`` (pipeline). Two store misses fill the miss table. A
load of A misses with no free entry and parks, and a store to A parks behind
it. When an entry frees, the load is launched, allocates and parks again to
wait for its fill, and the store, launched in the next cycle, reaches T1 one
cycle behind it. If a replayed operation ignored the queue, the store would
merge into A's staging entry ahead of the older load, which then returns the
store's data. A replayed operation therefore parks behind an older one of its
line that has parked again. ``replay_order`` meets this in its bursts behind a
full miss table.

Decisions outside the plan
--------------------------

The plan (Misses, ordering and the line port) now states that a replayed
operation keeps its queue entry until it has passed T1, that it parks again
only behind older entries of its line, that an allocating load parks until
the STAGE of its fill, that an operation which parks again keeps its place,
and that a store hit sets the dirty bit at T1. These came from the model:

- ``REPLAY_MATCH_QUEUE_ONLY`` shows that parking only behind operations still
  waiting in the queue returns a younger store's data to a load.
- ``REPLAY_IGNORES_QUEUE`` shows that once the operations of one line replay
  in consecutive cycles, a replayed operation must still look for older
  entries of its line in the queue.
- ``DIRTY_AT_D`` shows that the dirty bit must be set at T1, where the next
  miss reads it.
- The model has a STAGE write the tag at T0 and stop matching at T1. The plan
  does not state this, and the RTL has not been compared with it.
