Pessac-LSU plan
===============

Pessac-LSU is the private-memory path of a GPU load-store unit, one per compute
unit. It keeps the spill data of 32-lane waves in a 32 KB, 4-way write-back
cache of 128-byte lines (64 sets) and moves lines to and from the L1 over a
1,024-bit credit-based line port. It is built in ASAP7 at 1.0 GHz at the SS
corner (0.63 V, 100 C) as four identical hardened slices (``lsu_slice``) under a
flat top level (``pessac_lsu``) whose standard cells form the spine. What is seen
at the ports and registers is specified in the Pessac-LSU interface document.

Data layout
-----------

A line holds one dword of each of the 32 lanes, and lane ``l`` always sits in
dword ``l``. Dword k of a lane's element lives in line ``base + offset + k``, so
a uniform access of E dwords (E = 1, 2 or 4) touches E consecutive lines and is
one line operation per line.

We split every line by lanes, never by address:

- Slice ``s`` owns lanes ``8s`` to ``8s+7`` and keeps their 32 bytes of every
  line in four 256x64 data SRAMs, one per lane pair. A data SRAM word holds one
  line of one lane pair and is addressed by ``{way, set}`` (4 ways of 64 sets).
- Quarter ``q`` of every store and return beat belongs to slice ``q``. Each
  slice therefore has its own 256-bit bus in each direction, and no data moves
  between slices.
- A tag SRAM (64x28) per way holds a valid bit and the 27-bit tag of each set.
  Dirty bits and the pseudo-LRU state are flip-flops in the spine.
- Loads read whole planes (one dword index k of eight lanes) and a transpose
  buffer of four 64x64 banks in each slice turns them back into per-lane
  elements. The bank of each plane is rotated, so that a return beat reads each
  bank once.

Units
-----

======================== ======= ==========================================================
unit                     level   contents
======================== ======= ==========================================================
issue                    spine   issue register, store crossbar and element-size mux into
                                 plane order for each slice quarter, store set allocation
coalescing               spine   leader-lane search, per-lane line addresses, one line
                                 operation per pair of line and dword index k, insertion of
                                 replays, holes, staging writes and walk steps at C
tag pipeline             spine   four 64x28 tag SRAMs, compare, tree pseudo-LRU and dirty
                                 bits, miss-table and replay match, victim masking
miss handling            spine   miss table (``STAGE_DEPTH`` entries), replay queue, fill and
                                 evict sequencing, tag clear, flush and invalidate walks,
                                 line-out credits
return control           spine   load table, 16 transpose slot groups of four slots, beat
                                 scheduling, drop and re-read of beats, return register
line port                spine   line-out and line-in registers, credit counters
slice port registers     spine   every register that launches into a slice or captures
                                 from it, about 1,100 in front of each slice
APB registers            spine   registers on ``pclk`` and their synchronizers
input registers          slice   every input captured at the slice edge (stage X)
store assembly           slice   three sets of four 256-bit plane quarters, and two sets
                                 of one plane quarter for 32-bit stores
data array               slice   four 256x64 SRAMs, read-modify-write of split lane pairs
fill staging             slice   ``STAGE_DEPTH`` line quarters of 256 bits with a valid bit
                                 per dword, where store data and fill data of a miss merge
transpose buffer         slice   four 64x64 1R1W banks with bit write mask, un-rotation,
                                 element-size mux and lane-mask zeroing
======================== ======= ==========================================================

``STAGE_DEPTH`` (planned 4, accepted 2 to 6) sets how many misses are in flight.
The miss table and the line-in credits follow it. It does not change the hit
rate or the hit throughput.

Pipeline and hit latency
------------------------

Every line operation goes down one pipeline, one per cycle, and all four slices
execute it in the same cycle. Edges are counted from the edge that accepts the
issue beat.

==== ===== =====================================================================
edge stage work
==== ===== =====================================================================
0    I     issue register
1    C     coalescing, line address, line operation register
2    T0    tag SRAMs capture the set
3    T1    tag compare and hit way, miss-table and replay match, result copied
           into the slice port registers of each slice
4    X     slice input registers
5    D     data SRAM access
6    W     rotated write into the transpose banks
7    R     transpose bank read for the return beat (``rd_`` captured at edge 6)
8    Q     un-rotation, size mux and mask in the slice, captured by the spine
           register in front of the slice
9    O     return register, ``ret_valid``
==== ===== =====================================================================

The Slice interface section counts edges from C, so its numbers are one lower
than these.

The hit latency follows from the table:

- A 32-bit coalesced hit is one line operation and returns beat 0 at edge 9.
- A 64-bit hit has two operations in C at edges 1 and 2. Beat 0 needs both
  planes of its lanes, so its R follows the W of the second plane (edge 7) and
  it returns at edge 10.
- A 128-bit hit has four operations in C at edges 1 to 4, and beat 0 returns
  at edge 12.
- The specification's bound is 14, so the first operation of an accepted
  128-bit load may wait at C for at most two cycles, of a 64-bit load four and
  of a 32-bit load five. Nothing else may delay it, apart from the beats of
  earlier loads at the return port.

Coalescing at C must finish within one cycle for a coalesced request, which
has a single group of lanes. The issue register therefore records, as each
request is accepted, whether all its masked lanes share one offset and which
offset that is. Each offset bit is tested for being 1 in every masked lane or 0
in every masked lane, a flat AND per bit that fits the input budget. A
coalesced request then leaves C with its mask as its group, and no lane search
lies on the path into the line operation register, the request queue or
``iss_ready``. A request with several offsets finds its groups one at a time
over two registered steps (the leader lane's offset, then the lanes that share
it), which costs two cycles before its first group and one before each later
group. Such a request carries no latency bound.

Flow control
------------

Nothing stalls after C. Every wait happens at issue or at C, under these rules:

- The request queue has four entries: the head, which C coalesces, and three
  behind it. A new request takes the first free entry. A load is taken only
  with at most two requests between it and the head, which may put it in the
  last entry when the head leaves the queue at the same edge. A store first
  beat may take any entry.
- A load of E dwords is accepted only when its first operation is certain to
  enter C within 6 - E cycles (5, 4 or 2), counting the operations and holes
  of the head and of the requests between, a transpose slot group is free, and
  the replay queue has room for every operation that may still reach T1, its
  own included.
- Beat 0 of each load ahead of the new one leaves 8 edges after that load's
  last operation enters C, and the beats of the loads behind it follow in
  order. The limit is therefore checked once for the head and once for each
  request between: with W the operations waiting up to and including that
  request's last one and B the beats of that request and of the loads between
  it and the new load, ``W + B <= 6``. A store counts its operations in W and
  no beats.
- The beats of loads that have left the queue count as well. With B, now the
  beats of the head and of every load between, the beats of a load whose last
  operation is at C may be at most 8, with those of a load at T at most 9,
  and with the beats that wait at the return port at most 10. B alone may be
  at most 7. Beat 0 then returns by edge 14 while ``ret_ready`` stays high.
- While ``ret_valid`` waits for ``ret_ready``, the launch of a load's first
  beat is held for a cycle, and a beat that arrives is dropped and launched
  again with every beat behind it. A load accepted right after such a cycle
  finds the waiting beats one cycle late, so the last limit is 9 for the
  readiness formed with ``ret_ready`` low and ``ret_valid`` high.
- A store's beats carry no latency bound. Its first beat is accepted only when a
  store assembly set is free or is freed at that edge, and later beats are
  accepted while earlier operations flow. ``iss_ready`` therefore depends on
  ``iss_store`` and ``iss_size`` in the same cycle (never on ``iss_valid``), and
  that pin-to-pin path has the 200 ps that the two issue budgets leave of the
  cycle.
- The readiness for each kind of request is registered. Each flip-flop is set
  only when the limits above are certain to hold in the next cycle, whatever C,
  the return register and the store operation at T do in this one. The
  candidates are formed from flip-flops for every outcome of C and for each
  state of the port (no request, or a load or a store of each size). The
  port, ``ret_ready``, the store's outcome at T and whether the operation at T1
  parks or evicts then only choose among them, right at the flip-flops. There
  are five: a load of each size, a 32-bit store beat and a wider one. A request
  that the offset hold turns away counts as no request. ``iss_ready`` is a
  select by ``iss_store`` and ``iss_size`` among the five. A new request that
  becomes the head is counted as uniform,
  and a store as splitting lane pairs. A request taken at the last edge is also
  counted as uniform, both in the queue and in C's take, pop and slot count as
  the readiness reads them. If it is divergent, the port is closed in the next
  cycle unless a store beat is still due, and that beat sets every flip-flop
  anyway (once a waiting first beat has its set), so only the hole test at C
  sees the difference, for that one cycle.
- A request whose masked lanes have more than one offset is the last request
  accepted until it leaves the queue. ``iss_ready`` is low for every new
  request while it waits, so its lane offsets are held in one register instead
  of in every queue entry. Uniform requests keep only their common offset.
- Holes are not taken at C in a cycle in which issue may accept a new request,
  and a hole that is wanted holds ``iss_ready`` low in the next cycle. A hole
  therefore waits at most one cycle for the port.
- An operation that parks at T1 behind its line's queue entries or its line's
  miss also holds ``iss_ready`` low in the next cycle, because its entry can
  replay only from that cycle on. A load let in then would reach C ahead of
  the replay and park behind it. A line in the miss table never hits, so this
  test needs no tag compare.
- A store's line operations enter C only after its last beat has been
  accepted, so no operation can write a plane that a late beat has not yet
  filled.
- A store takes one of five store assembly sets at its first beat. Sets 0 to
  2 hold four planes and take stores of every size. Sets 3 and 4 hold plane 0
  alone and take only 32-bit stores. A set is free again from the edge after
  its last operation has completed at T1.
- A first beat may also take a set that is freed at the same edge. This is
  the set whose last operation completes at T1 in that cycle, or else the set
  whose last operation is at C. That operation reads the set
  at D, at the edge at which the new beat is written, so the set behind C is
  taken only while the operation is certain to complete at T1: the replay
  queue and the miss table are empty, the evict slot is free, at least two
  line-out credits are left for its evict and fill request, and the operation
  at T1 neither parks, evicts nor allocates. If a claim then fails, the set is
  taken all the same, and the first beat is held in the issue data register,
  with ``iss_ready`` low, until every operation of the set's previous store
  has completed at T1.
- A wider store takes a free four-plane set, then the four-plane set freed at
  T1, then the one behind C. A 32-bit store takes a free one-plane set, then a
  free four-plane set, then a set freed at T1 or behind C, one-plane first.
  While the set behind C may be taken, two exceptions apply: a free
  four-plane set goes first when two four-plane sets are free, freed at T1 in
  that cycle or have their last operation at C, and a one-plane set freed at
  T1 goes ahead of the last free four-plane set. A one-plane set behind C is
  not taken while a set is free, because that claim fails when the operation
  at T1 parks, evicts or allocates, and the beat would then wait. In a run of
  32-bit stores the first ones then hold four-plane sets, the run turns over
  on the four sets that it holds, and the fifth, a four-plane set, is left for
  a wider store behind the run.
- The readiness counts the four-plane and the one-plane sets one cycle ahead,
  each group on its own. A set whose last operation is at C counts whatever
  the credits, for the release at T in the next cycle, whose failure only
  holds the beat as above. A store head's four-plane set counts when the head
  pops, for the claim behind C, only under that claim's conditions.
- C runs up to three cycles behind the port after a 128-bit store, because the
  store's operations wait at C for its last beat. A 128-bit store then holds
  its set for seven cycles, and each 32-bit store behind it for four, or
  eight and five cycles while the set behind C may not be taken. A load
  behind such a store is let in as soon as the beats ahead of it allow under
  the limit above, so the queue keeps C busy.
- Every repeating mix of loads and stores of whole lane pairs that the
  testbench and the scratch sweeps of Repeated mixes (verification plan) have
  offered runs at one line operation a cycle while the L1 holds at most six of
  its eight line-out credits. With seven or eight held, fewer than two are left
  for an operation at C that misses, so a set passes to the next store only at
  T1, and a run of five or more 32-bit stores holds all five sets. A wider
  store behind the run then finds a four-plane set only if the store that
  frees its set at that edge held one. Five 32-bit stores and a 128-bit store
  need the first 32-bit store in a four-plane set, and a 32-bit store, a
  64-bit store and a 128-bit store need it in a one-plane set, with the same
  sets busy when it arrives, so no choice made at the port serves both. The
  block keeps the choice without the exceptions above in that case, and mixes
  such as the first then run at 0.82 line operations a cycle, below the line
  rate of the interface specification.
- C releases an operation only when the replay queue can take every operation
  that may still reach T1.
- The second cycle of a read-modify-write (a store whose mask holds exactly one
  lane of some pair in any slice) follows its store operation at once and
  counts among the operations waiting for C.
- Staging writes, replays, walk steps and the tag clear after reset get their
  cycles as holes at C. A hole is made by holding ``iss_ready`` low, never by
  delaying an accepted request.
- Return beats leave in the order in which loads complete at T1, and the four
  beats of a load are consecutive. A hit's beats may wait for the beats of
  earlier loads, so a 32-bit load right behind a 128-bit one waits three
  cycles for its beat, and the admission limits above bound that wait.
- The return path never stalls the pipeline. A slot group is kept until the
  load's last beat is accepted at the port, and beats in flight while
  ``ret_valid`` waits for ``ret_ready`` are dropped and read again.

The one bypass is from the miss table into T1. An operation to a set with an
allocation in flight does not hit the victim way, whose tag SRAM still holds
the old line. No data is forwarded around the tag SRAMs or the data array.

Misses, ordering and the line port
----------------------------------

The cache allocates on every miss. A missing operation takes a miss-table entry
(the staging entry with the same index), picks a victim by pseudo-LRU among the
ways with no allocation in flight, and reads the victim in its own D cycle if it
is dirty (``op_evict``). The evict and then the fill request leave on the line
port in one ordered stream. A store that writes all 32 lanes of the line sends
no fill request.

The new line is assembled in the staging entry. Stores write their dwords there
with a dword mask, and the fill writes only the dwords still invalid. One
``STAGE`` operation then writes the entry into the data array together with the
tag. Apart from the tag clear and the invalidate walk, this is the only tag SRAM
write, and the flush walk changes only dirty bits.

Operations that cannot complete yet are parked in the replay queue:

- A miss with no free miss-table entry, no free evict slot or too few line-out
  credits for its evict and fill request parks and retries.
- A load to a line in the miss table or in the replay queue parks.
- A store to a line in the miss table merges into its staging entry
  (``MERGE``), unless a load to that line is waiting. It then parks in the
  replay queue behind that load and keeps its store set. Holding it at C would
  block the ``STAGE`` hole that the fill needs, and the pipeline would deadlock.
- A new operation to a line in the replay queue parks behind the line's
  entries. A replayed operation keeps its queue entry until it has passed T1,
  so a new operation that meets it on the way to T1 still parks behind it.
- A replayed operation parks again behind an older entry of its line that is
  back in the queue, which happens when that entry parked again ahead of it.
  Its T1 lookup holds only the entries older than itself.
- A load that allocates parks at once and replays right behind the ``STAGE``
  that writes its fill. An operation that parks again keeps its place in the
  queue.

A store that hits sets the line's dirty bit at T1, in the same cycle as the
pseudo-LRU update, so that a miss right behind it sees the line dirty when it
picks a victim. The updated row is written into the row flip-flops one edge
later from a register, and a T1 read of that set takes the register.

Replays re-enter C oldest first. An entry may replay once nothing that it
waits for is left and every older entry of its line has been taken into C, so
the operations of one line leave the queue in consecutive cycles. An entry that
waits for a miss-table entry may replay from the cycle after the ``STAGE`` of
that entry has been taken into C, which then passes T1 ahead of it. A way just
filled is not chosen as a victim until its waiting operations have replayed.
Hits to other lines go on while misses are outstanding and return as they
complete.

A store assembly set stays allocated until every operation of its store has
completed at T1, parked operations included, or until its last operation is
at C under the rule in Flow control. A new store's beat
is never written into it before then. ``iss_ready`` is low for a store's first
beat while no set that it may take is free or freed at the next edge.

Both directions of the line port count credits for the receiver's buffer. The
line-out count starts at the L1's request depth and the line-in count at
``STAGE_DEPTH``, so no credit is passed at reset. ``line_in_credit`` is pulsed
once for each ``line_in`` transfer, after its data has been taken or dropped.
Freed staging entries return no credit, because a store that covered the whole
line freed its entry without any ``line_in`` transfer. The L1 is reset by the
same ``rst_n`` and drops every response to an earlier request. A fill whose id
has no open request is dropped, credited and flagged in ``ERROR``.

The line port and the tag pipeline are model-checked in Murphi before their RTL
is written, at the smallest size at which two requests collide on one set. The
models check ownership, data, order, deadlock and that an accepted hit is never
stalled.

Hits after a fill
~~~~~~~~~~~~~~~~~

The interface specification bounds the latency of a hit whose lines have no
miss in flight, and a miss with a fill stops being in flight one edge after
its ``line_in_credit``. The figure follows from the replay queue:

- A fill sampled at edge f sets its entry ready for the ``STAGE`` at edge
  f+1, and its credit is sampled at edge f+2. The ``STAGE`` hole is wanted from
  edge f+1, so ``iss_ready`` is low at edge f+3.
- A hole stays wanted until the last operation parked on the line has been
  taken into C. The ``STAGE`` waits for its hole. The entries that wait for it
  may replay from the next cycle, and each later entry of the line in the cycle
  after the one ahead of it. An operation that parks on the line on its way
  holds the port for the one cycle before its entry may replay.
- ``iss_ready`` therefore rises after edge f+2 only when the line has nothing
  left in the queue, and a load accepted then reaches T1 behind every operation
  of its line and hits. A load accepted at edge f+2 may still reach C ahead of
  the ``STAGE`` and wait for it.

A store that writes the whole line allocates without a fill, and no edge at the
ports marks its ``STAGE``. A load of the line accepted after the store reaches
T1 behind the store's operation, parks behind it while it is parked, and hits
only once the line's ``STAGE`` has passed T1. The port is then held as above
until the line's queue is empty, so a load accepted after the first beat of
that load finds nothing of the line in the queue.

A count of cycles from the store's last beat would not hold, because the
store's operations can wait for events at the ports that take any time. Its
operations on lines whose victims are dirty take the single evict slot one
after another, so a 128-bit store can allocate its last line more than 20
cycles after its last beat. A parked operation can wait for a miss-table entry
that a fill miss holds until its fill comes, and a miss accepted behind the
store can take that entry first. The interface specification therefore also
ends the miss after 64 consecutive cycles in which no request is offered, no
load waits for its beats, no fill request is open, no line-out message is sent
and every line-out credit is back. Any such event starts the count again.

Inside the count no operation waits for the ports for more than four cycles. A
message that is queued when the count starts leaves within three cycles (an
evict waits for its victim read) and shows on ``line_out_valid`` in the next
cycle. An allocation that sends a fill request or an evict shows there three or
four cycles after its T1. An operation that finds the evict slot busy waits for
an evict that ends the count within four cycles, and one that waits for
line-out credits waits for credits that have not come back. Until the count
ends, only whole-line stores over clean victims allocate, and they need neither
credits nor the evict slot. A miss-table entry is then held only until its
``STAGE`` passes T1, because a fill miss waits for its fill and only a load in
the replay queue pins an entry, and neither can happen inside the count.

We bound the cycles of the count that can pass before every operation of the
store has allocated, its last ``STAGE`` has passed T1 and nothing of its lines
is left in the replay queue. Cycle 1 is the first cycle of the count, the
depth is ``STAGE_DEPTH``, and a pass is a replay or an operation taken from the
request queue at C.

- Start, 4 cycles. The last fill can arrive in cycle 1, and its entry is ready
  for its ``STAGE`` in cycle 3. The issue port may still be open in cycle 3,
  because its readiness was formed while no hole was wanted, and a store taken
  from the request queue then can hold C in cycle 4 for a read-modify-write.
- Held entries, one cycle each. Every entry may be held at the start, and their
  ``STAGE`` operations go ahead of any pass, one a cycle. A blocked operation
  may pass from the cycle after the first of them reaches T1.
- Operations, 24 cycles. The issue flow control keeps room in the replay queue
  for every operation that may still reach T1, so at most 12 operations of the
  three store sets are left. Each takes at most two cycles of C. A whole-line
  allocation takes its pass and its ``STAGE``, and a store that merges or hits
  takes its pass and, if it splits a lane pair, the second cycle of its
  read-modify-write.
- Failed passes, 8 cycles at a depth of 2 and none above. A pass at C in cycle
  c reaches T1 in cycle c+2. An entry allocated before cycle c was ready for its
  ``STAGE`` by then, and since a ``STAGE`` goes ahead of a pass, that ``STAGE``
  has passed T1 by cycle c+1. Only the entries allocated at T1 in cycles c and
  c+1 can still be held, so at a depth of 3 or more every pass finds an entry
  and a free way. At a depth of 2 a pass fails only when both cycles allocated.
  Failed passes are then at least three cycles apart and each follows two
  allocations, which allows six failed passes of one cycle among twelve
  whole-line operations, or four of two cycles when a store that splits lane
  pairs holds the third set.
- Waits, 4 cycles at a depth of 2 and 2 above. C has no hole for two cycles
  between the last allocation and its ``STAGE``. At a depth of 2 it also has
  none for one cycle after the two held ``STAGE`` operations, and for one cycle
  after the two that follow the last failed pass, until the first of them
  reaches T1.
- Port and read-modify-write, 2 cycles each time C gets a hole after a cycle
  without one. The port may then be open for a cycle, in which C can take an
  operation from the request queue that fails or splits a lane pair. This
  happens after each wait above and at the end of each run of operations taken
  from the request queue, at most one run for each of the three stores, so six
  times at a depth of 2 and four times above it.
- End, 2 cycles for the last ``STAGE`` to reach T1.

======= ======= ======= ======= =========== ======= ======= ======= =======
depth   start   held    waits   operations  failed  port    end     bound
======= ======= ======= ======= =========== ======= ======= ======= =======
2       4       2       4       24          8       12      2       56
3       4       3       2       24          0       8       2       43
4       4       4       2       24          0       8       2       44
5       4       5       2       24          0       8       2       45
6       4       6       2       24          0       8       2       46
======= ======= ======= ======= =========== ======= ======= ======= =======

The bound is largest at a depth of 2, and the interface specification takes 64
cycles, a margin of 8 there and of 19 at the depth of 5 that the RTL is built
with.

Slice interface
---------------

``lsu_slice`` is hardened once and placed four times. Slice ``s`` owns lanes
``8s`` to ``8s+7`` (local lanes 0 to 7) and keeps their 32 bytes of every
line. Data SRAM ``j`` holds local lanes ``2j`` and ``2j+1`` (local pair ``j``),
one 64-bit word per line, at address ``{way, set}``. Every input is captured
by a register at the slice edge. Outputs come from the macro read paths
and are captured by spine registers in front of the slice.

Edges are counted from the edge at which the spine's C stage issues the line
operation: C is edge 0, T0 edge 1, T1 edge 2, X edge 3 (slice input register),
D edge 4 (data SRAM), W edge 5 (transpose write), and the return beat's R edge
at 6 or later.

``op_valid`` is the one slice input with a gate after the spine register. Each
slice port registers the T1 hit beside the operation's validity for a hit and
for a miss, and the registered hit selects between the two on the way to the
slice pin. The tag compare then reaches the port without the T1 decision, and
the select uses a little of the 600 ps that the slice input budget leaves
outside the slice.

================== ===== ===== =====================================================
port               dir   bits  use
================== ===== ===== =====================================================
``clk``            in    1     core clock
``rst_n``          in    1     synchronous reset, active low, from the spine
``test_mode``      in    1     scan test mode
``scan_en``        in    1     scan shift enable; opens every clock gate
``scan_in``        in    4     chain inputs
``scan_out``       out   4     chain outputs, low in the RTL
``op_valid``       in    1     a line operation (captured at X)
``op_kind``        in    3     see the table below
``op_evict``       in    1     also read ``{op_way, op_set}`` for an evict
``op_way``         in    2     data-array way
``op_set``         in    6     data-array set
``op_mask``        in    8     local lane mask of the operation
``op_plane``       in    2     dword index k of the operation; for a store in
                                 set 3, the one-plane set
``op_size``        in    2     element size code of the request
``op_slot``        in    6     transpose slot written by a load
``op_entry``       in    3     staging entry
``op_store_set``   in    2     store assembly set holding the store's data (0 to 2),
                                 or 3 for the one-plane sets
``st_valid``       in    1     a store beat quarter
``st_set``         in    2     store assembly set to write (3: a one-plane set)
``st_beat``        in    2     beat number; for set 3, the one-plane set
``st_size``        in    2     element size code
``st_data``        in    256   store quarter in plane order (below)
``fill_valid``     in    1     fill data for a staging entry
``fill_entry``     in    3     staging entry
``fill_data``      in    256   line quarter, local lane d in dword d
``rd_valid``       in    1     a return beat read (captured at R-1)
``rd_slot``        in    6     first slot of the load's slot group (a multiple of 4)
``rd_beat``        in    2     beat number
``rd_size``        in    2     element size code
``rd_mask``        in    8     local lane mask of the load
``ld_data``        out   256   return quarter in beat order, valid after R
``ev_data``        out   256   evict quarter, local lane d in dword d, valid after D
================== ===== ===== =====================================================

Line operations (``op_kind``):

====== =============== ===================================================================
code   name            work in the slice
====== =============== ===================================================================
0      ``NONE``        nothing but the evict read if ``op_evict``
1      ``LOAD``        read ``{way, set}`` at D; at W write plane ``op_plane`` of the
                       masked local lanes into transpose slot ``op_slot``
2      ``STORE``       write plane ``op_plane`` of the masked lanes from store set
                       ``op_store_set`` into ``{way, set}``; a pair with one masked lane
                       is read at D and written merged at D+1
3      ``MERGE``       write plane ``op_plane`` of the masked lanes from the store set
                       into staging entry ``op_entry`` at D, and mark those dwords valid
4      ``ALLOC``       clear every valid mark of staging entry ``op_entry`` at D
5      ``ALLOC_STORE`` as ``ALLOC``, then as ``MERGE`` in the same edge
6      ``STAGE``       write staging entry ``op_entry`` (every dword valid) into
                       ``{way, set}`` at D
====== =============== ===================================================================

``op_evict`` may come with ``NONE``, ``ALLOC`` and ``ALLOC_STORE``. The data
SRAMs are then read at ``{op_way, op_set}`` at D and the words appear on
``ev_data`` until the next data SRAM access.

The spine guarantees:

- ``op_valid`` is low in the cycle after a ``STORE`` whose mask holds exactly
  one lane of some pair in any slice, so the data SRAMs are free at D+1;
- every beat of a store is presented on ``st_`` at least one edge before the
  store's first operation reaches X, and a new store's beat is written into a
  set no earlier than the edge at which the last operation of the set's
  previous store reaches D, so that this operation still takes the old plane;
- a ``STAGE`` reaches D only after its fill (if any) and every ``MERGE`` of
  its entry have been taken;
- a return read of slot group ``g`` comes at least one edge after the last
  ``LOAD`` that writes ``g`` has passed W.

Fill merge: ``fill_valid`` captured at edge f writes the entry at edge f+1,
dword by dword, only where the dword is not yet valid and no ``MERGE`` writes
it at the same edge. Every dword is valid afterwards.

Store data. ``st_data`` is in plane order: dword position ``k*(8/E) + i``
carries dword k of local lane ``(8/E)*st_beat + i``. The slice captures it at
its edge and writes it into set ``st_set`` one edge later. A 32-bit beat for
set 3 carries the one-plane set in ``st_beat`` and writes plane 0 of that set.

Transpose buffer. Each slot holds one plane of the 8 local lanes in four
64x64 1R1W banks. Plane k of local pair p is stored in bank
``(p + k*4/E) mod 4`` at address ``op_slot``; the bank's bit write mask
keeps the unmasked lanes of the slot. A load's slot group is four slots
``g`` to ``g+3``, and plane k is in slot ``g+k``. Beat ``b`` reads each bank
once: bank ``(p + k*4/E) mod 4`` at address ``g+k`` for every pair p and
plane k of the beat's lanes. The read data is rotated back, arranged in beat
order, and lanes outside ``rd_mask`` are zeroed.

Clocks, resets and modes
------------------------

========= ================================== ===================
clock     functional mode (``func``)         scan shift (``shift``)
========= ================================== ===================
``clk``   1.0 GHz, spine and slices          100 MHz
``pclk``  100 MHz, asynchronous to ``clk``   100 MHz
========= ================================== ===================

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through its own two-stage synchronizer.
Everything else uses synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one. The synchronizer flip-flops keep their asynchronous clear and
reach their chain through a scan mux in their wrapper, and ``test_mode`` holds
the clear inactive.

- A core reset alone drops every request, miss and line in flight, dirty data
  included, and clears the tags in a 64-cycle walk after the release with
  ``iss_ready`` low. The core-domain registers return to zero, and ``ID`` and
  ``SCRATCH`` keep their values.
- An APB reset alone returns ``SCRATCH`` to zero and abandons the APB access in
  progress. Traffic on the other ports goes on.
- No port accepts a transfer while the logic behind it is in reset.

The synchronized core reset drives the slices, the APB core side, the gate of
``iss_ready`` and the valid bits of the return and line ports. Every other spine
unit (issue, coalescing, tag pipeline, miss handling, return control, line port
and each slice port) takes its synchronous reset from its own flip-flop copy of
it, one edge behind, so that each unit hangs from a short local tree. A unit
therefore enters and leaves reset one cycle after the slices. The ports still
close at once, and the tag clear walk starts one cycle later.

Scan is full. Every flip-flop is on a chain, each chain stays in one clock
domain, and the clock gates (ICG behind a wrapper) open on ``scan_en``. The
slice has 4 chains and the spine 4 on ``clk`` and 1 on ``pclk``, which gives 21
at the top. The slice's chains are stitched by position after global placement
and linked again after the clock tree, so that the flops of each clock net
follow one another. A scan link between two flops of one net needs no hold
cell, and one between two nets often does, because the derates act on both
leaf branches.

Partitions and floorplan
------------------------

The spine is flat logic in the top level. The outlines below are first
estimates, and the first synthesis replaces their cell areas.

Placement grid
~~~~~~~~~~~~~~

All slice pins are on M5 along the spine edge, and every one of them must lie
on a top-level M5 track in all four orientations. Both levels use the kit's
tracks, whose M5 grid starts 12 nm from the origin at a 48 nm pitch. A pin 12 nm
from one side of a mirrored slice ends up 12 nm from the other side, so a
mirrored slice placed at a whole multiple of the pitch would put every pin
24 nm off the top's tracks. We keep to these rules:

- The slice width is a multiple of 1.728 um, the least common multiple of the
  site width (54 nm) and the pitches of M3 to M7 (36, 48 and 64 nm).
- The slice height is a multiple of 2.16 um, the least common multiple of the
  row height (270 nm) and the M4 pitch (48 nm).
- The west column and the south row are placed at 0.
- The east column and the north row are placed at the first site or row step
  at or beyond their nominal origin at which every signal pin of both of their
  orientations lies on a top-level track.

Slice outline
~~~~~~~~~~~~~

The macro sizes come from the kit's LEF. The cell area is an estimate from the
kit's Liberty areas, taking every flip-flop as the scan flip-flop ``SDFHx1``
(0.3645 um²) and 0.09 um² for an average logic cell, between ``NAND2xp5``
(0.058 um²) and ``AO22x1`` (0.131 um²). The flip-flops are the three store
sets (3,072), the staging entries (4 x 264), about 580 input registers and
about 600 pipeline and control flops. This first estimate predates the two
one-plane store sets (512 flip-flops), which were added within the outline
set at RTL freeze.

=============================== ======= ================= ============
item                            count   area each (um²)   area (um²)
=============================== ======= ================= ============
256x64 data SRAM                4       16.72 x 42.0      2,809
64x64 transpose bank            4       8.36 x 28.0       936
flip-flops                      5,300   0.3645            1,932
other cells                     15,700  0.09              1,413
total                                                     7,090
=============================== ======= ================= ============

Utilization counts cells and macros over the core of the placed slice, before
the clock tree and the repairs after it. At 54% the core needs
13,130 um², which is 140.3 x 93.6 um at 1.5:1. On the grid the slice is
139.968 x 92.88 um (81 and 43 grid steps, 1.51:1), 13,000 um² and 54.5% on this
estimate.

The four data SRAMs and four transpose banks stand upright in a row along the
outer edge, with their pins toward vertical logic channels. Together they are
100.32 um wide, which leaves 39.6 um of channels before halos. The input
registers and the output read paths lie along the spine edge, where all signal
pins and the clock pin (at the middle of the edge) are.

Top outline
~~~~~~~~~~~

============ ====================== ============ ===========
instance     position (um)          orientation  location
============ ====================== ============ ===========
``u_slice0`` (0, 133.11)            R0           NW
``u_slice1`` (150.12, 133.11)       MY           NE
``u_slice2`` (0, 0)                 MX           SW
``u_slice3`` (150.12, 0)            R180         SE
============ ====================== ============ ===========

In R0 the slice's spine edge is its south edge, so the north row is placed in
R0 and MY and the south row in MX and R180. Every slice then faces the spine with
the same pins.

The positions follow from the planned outline. The east column's nominal origin
is the slice width plus a 10 um channel, 149.968 um. A mirrored slice needs its
origin at 24 nm modulo 48 nm, and the first site step past 149.968 um that meets
this is 150.12 um. The channel is then 10.152 um, within the specification's
12 um. The pins are all vertical, so the north row needs only the row grid, and
the first row step past the nominal 92.88 + 40 = 132.88 um is 133.11 um. The
die is 290.088 x 225.99 um.

Outlines after the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at ``STAGE_DEPTH`` = 5 gave 21,169 slice cells. In a
first outline of 145.368 x 95.04 um the placed slice reached 55.5%, and that
width is not a whole number of 1.728 um steps. We widened the slice to
148.608 um (86 steps of 1.728 um) and kept 95.04 um of height (44 row-grid
steps), which gives 54.6% after placement and 1.56:1. The top follows by the
same rules.

============================ ===========================
item                         value
============================ ===========================
slice outline                148.608 x 95.04 um
``u_slice0`` NW, R0          (0, 195.21)
``u_slice1`` NE, MY          (158.76, 195.21)
``u_slice2`` SW, MX          (0, 0)
``u_slice3`` SE, R180        (158.76, 0)
channel between columns      10.152 um
spine band                   100.17 um
die                          307.368 x 290.25 um
keep-out                     (87.21, 139.86) to (97.254, 150.39)
============================ ===========================

The spine came out of synthesis with 46,754 cells instead of 18,000, and in
a 40.23 um band the first placements filled it to 68 to 72% and did not route
globally. The spine height and the pins below are therefore sized from the
synthesized spine. The first estimates of the planned outline are kept where
they still hold.

Spine height
~~~~~~~~~~~~

The first estimate (about 9,000 flip-flops and 9,000 other cells, 5,465 um²
with repair and the tag SRAMs) gave a 40 um band at 47%. The synthesized spine
has 46,754 cells, and placement puts 8,400 um² of cells in the band, timing
repair included. The band is now set by routing, not by area.

Almost every spine register sits on a 256-bit bus, and the buses run west to
east. Each slice trades 1,024 data bits with its port registers, which spread
along its whole 148.6 um edge, and 2,048 of these bits also cross the middle of
the spine (store and return quarters of the east slices, fill and evict
quarters of the west slices). This horizontal demand follows from the west-east
distances and hardly changes with the band height. M2 and M4 exist only in the
spine and the channels, so they measure it.

====================================== ============= =============
figure                                 40.23 um band 60.21 um band
====================================== ============= =============
spine cell area after placement (um²)  8,371         8,412
utilization of the spine rows          71.2%         47.0%
M2 use of its derated capacity         107%          82%
M4 use of its derated capacity         106%          86%
global route overflow                  465,984       94,556
====================================== ============= =============

The 40.23 um figures are from run ``top_place_sd5_d`` and the 60.21 um figures
from run ``top_place_h60``. At 60 um the average M2 and M4 use is still above
80%, and the overflow sits where the buses meet the port registers. A
global route usually converges below about 65% average use, so the band must
grow by at least 84 / 65 = 1.3 times, to 78 um. We first took 80 um, which the
row grid makes 80.19 um, with the spine rows about 35% full.

The 80 um band did not route after the clock tree. Global route then
overflowed by 6,644 gcells, 5,970 of them at the west end (run
``top_route_f``), where the 2,519 issue and return pins stood on every M4 and M6
track of the stretch. Each vertical cut there has about 1,500 M4 and 1,050 M6
tracks after the router's reserve and the straps, so the pin wires alone filled
those two layers near the edge. A 100 um band (100.17 um on the row grid) gives
each cut 26% more tracks and halved the overflow to 3,559 (run
``top_route_h``). What was left lay within 6 um of the side edges, where the
pins still took every track near the centre line. The pins now spread evenly
over the whole stretch, about 69% of its tracks on the west edge and 57% on the
east edge, and global route after the tree overflows by 3 gcells (run
``top_route_i``). The spine rows are about 28% full. The cost is 20 um of die
height and 10 um more of M7 in each drop of the clock tree.

The spine contents follow the data flow. Issue, store crossbar and return
register are at the west end, the tag SRAMs, miss and return control and APB in
the middle, and the line port at the east end. The slice port registers of each
slice are placed in a 6 um band in front of it.

The register behind every issue, return and line-port pin stands in a band at
its end of the spine, together with the few gates between it and the pin. The
port budget then covers only the pin wire, and the way to a slice is a whole
cycle between registers. The place stage finds these registers from the ports
(about 2,060 pins and 3,100 cells at each end) and sizes each band for 55% of
the spine height between the slice port bands, about 16.5 um wide at 100 um.

Pins
~~~~

Pins on the west and east edges use the horizontal layers, and pins on the
spine edge of a slice or on the south edge use the vertical ones. Over a slice
the top has only M6 and M7, so a pin beside a slice must be on M6, and its wire
must drop on M7 across the slice's spine edge. M7 has 15.6 tracks per um, about
10 after the router's 25% adjustment and the straps, so 500 such wires fill the
M7 of about 50 um of slice width, where the crossing buses also climb to M6.
Each um of spine edge instead takes 36.5 pins on every M4 and M6 track. The
side pins therefore fill the spine's stretch of the edge first, and only the
rest would go beside the slices on M6, nearest the spine first. With two of
every three tracks, 571 west pins stood beside the slices, and their wires
overflowed the M6 and M7 over the west slices by about 9,000 gcells at global
route (run ``top_route_a``). On every track they all fit in the stretch, and
that overflow fell to about 1,700 (run ``top_route_b``). On the 100 um band the
stretch has about 3,650 tracks, so the pins are spread evenly over all of it
and none goes beside the slices.

================ ======= ================ ========================
edge             pins    spine stretch    beside the slices (M6)
================ ======= ================ ========================
slice spine edge 1,102   M5, 38% of 2,916 none
top west         2,519   69% of 3,650     none
top east         2,092   57% of 3,650     none
top south        128     M3 and M5        none
================ ======= ================ ========================

Along each side edge the pins are placed outward from the spine centre line.
The narrow controls and the lane offsets take the middle. The data quarters of
the north slices then follow toward the north and those of the south slices
toward the south, outputs (``ret_data``, ``line_out_data``) before inputs,
because an output register has the shorter budget. In the 60.21 um band, 1,054
west and 627 east pins stood beside the slices.

The south edge carries APB, test, the resets and ``pclk`` on M3 and M5 in the
10.152 um channel between the south slices (282 and 211 tracks). The ``clk``
pin sits on M7 at the channel centre under the trunk.

Keep-out
~~~~~~~~

The chip's process and thermal monitor needs a 10 x 10 um box in the spine,
30% of the die width from the west edge. Its centre is at x = 0.3 x 307.368 =
92.21 um on the spine centre line y = (95.04 + 195.21) / 2 = 145.1 um. The box
is widened outward to the site and row grid, so that whole rows end at its
edges, and runs from (87.21, 139.86) to (97.254, 150.39). It carries a placement
blockage and routing blockages on M1 to M7, and no power strap below M8 crosses
it.

Layers
~~~~~~

The slices route on M1 to M5. The top routes on M1 to M7. The long west-east
buses use the spine's M2, M4 and M6 and the M6 over the slices near the spine,
1,485 tracks per slice row. M8 and M9 carry the top's power.

Clock tree
----------

A script draws an H-tree on M6 and M7 from the ``clk`` pin to one tap per slice.
The slice clock pins are at the middle of the spine edges, at x = 69.984 um in
the west slices and x = 220.104 um in the east slices.

- The trunk rises on M7 in the channel at x = 145.044 um to the spine centre
  line (113.0 um).
- The arms run on M6 along the centre line, 75.06 um each way.
- Each arm ends in M7 drops of 20.115 um to the taps at the two spine edges.
- The west arm passes the keep-out. It steps north to 2 um beyond the box
  (7.27 um off the centre line) from x = 80.03 to 94.07 um. The east arm takes
  the same step at the mirror position (x = 196.02 to 210.06 um), so the arms
  stay matched.

Every tap is then 222.7 um of wire from the pin, with the same buffers, and the
four taps carry equal loads. These figures are from the planned outline. The
script reads the outline from the floorplan, and with the 100.17 um spine the
trunk reaches the centre line at 145.1 um and each drop is 50.1 um, which
adds about 60 um of M7 to every tap equally. The tag SRAMs in the middle of the spine block only
M1 to M4, so the tree passes over them, and its buffers at the centre sit in
the logic channel between them. The tap arrivals must agree within the
specification's 20 ps.

Each tap drives the slice clock pin and a branch for the slice port registers
in the spine. The branch is balanced to the slice's internal latency and holds
those registers within 30 ps of the slice's own port registers. The rest of the
spine hangs from the centre of the tree, where the trunk meets the arms, and is
balanced to the same latency. The few ``clk`` registers outside the spine band
(the core reset synchronizer and the APB core, in the south channel beside
their pins) get a subtree of their own below one buffer, which is balanced like
a clock gate. At the end of the spine's leaves they came 50 to 70 ps late.

=============================================== ==============
segment (SS)                                    budget (ps)
=============================================== ==============
``clk`` pin to tap                              250
tap to slice registers and slice port registers 300
margin                                          45
insertion limit                                 595
=============================================== ==============

Skew is held within the specification's 100 ps.

Hold across the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice input is launched by a spine register and captured at the slice
edge, so the slice boundary carries 578 registered inputs per slice (2,312 bits)
with almost no logic. The 5% OCV derate acts on the parts of the two clock paths
below their common point. If the slice port registers hung from the centre of
the tree like the rest of the spine, that point would be the tree centre. With
the branch from the tap it is the tap. FF is the worse corner, because the
flip-flop's clock-to-output halves while the skew and uncertainty terms stay.
The OCV terms below use the SS latencies as a bound.

=================================================== ============ ===========
term (FF, ps)                                       common point common point
                                                    at centre    at tap
=================================================== ============ ===========
skew allowed between launch and capture             100          30
hold uncertainty                                    8            8
OCV, 5% of both branches below the common point     55           30
hold time, ``SDFHx1``                               1            1
clock to output, ``SDFHx1``                         -47          -47
delay still needed                                  117          22
``HB1xp67`` per bit, about 20 ps each               6            1 or 2
hold buffers for 2,312 bits (um²)                   809          270
share of the spine's 4,090 um² of cells             20%          7%
=================================================== ============ ===========

Only the tap arrangement keeps the top within the specification's 10%
hold-buffer limit. The
slice outputs start at a macro read (at least 196 ps with the early derate) and
need no hold buffers.

Inside the slice, the SRAM clock pins take their clock 30 ps ahead of the
registers that drive them. The macros' 50 ps hold (55 ps with the derate) and
the 8 ps uncertainty are then covered by the 47 ps clock-to-output at FF and the
30 ps lead, and the read paths that follow gain the same 30 ps.

Power
-----

The slice grid has M1 and M2 rails and M5 straps at a 5.4 um pitch, and its
supply pins are the M5 straps. A transpose bank is 8.36 um wide, so it gets
extra M5 pairs at half the pitch over its M4 bars, which gives each bar two or
three vias a net. The top grid has M8 and M9 straps over the whole die, which
drop through M7 and M6 to the slice pins and to the spine's straps. M7 carries
almost no signal, so its straps are wide and at 5.4 um. Over each slice the
M6 straps are laid out from the slice's middle, where the drop check puts a
slice's power on its pins, and repeat every 10.8 um.

The specification's static IR limit of 3% is shared between the levels because
their drops add. The slice gets 1% (6.3 mV at 0.63 V) and the top 2% (12.6 mV).
The SRAM power is estimated as follows.

=================== ======= ============ ==============
macro               count   each (mW)    total (mW)
=================== ======= ============ ==============
256x64 data SRAM    16      3.0          48.0
64x64 bank          16      1.5          24.0
64x28 tag SRAM      4       0.6          2.4
total                                    74.4
=================== ======= ============ ==============

Each slice carries 18.0 mW of macro power, 28.6 mA at 0.63 V. The logic power
comes from the workload's switching activity at the first power analysis.

Timing budgets
--------------

The top ports get the specification's external delays, with 30 ps setup and
8 ps hold uncertainty and 5% OCV.

=========================== ==================== ====================
interface                   input delay          output delay
=========================== ==================== ====================
issue (``iss_``)            400 ps               400 ps
return (``ret_``)           500 ps               500 ps
line port (``line_``)       550 ps               550 ps
APB (``apb_``)              4.5 ns of 10 ns      4.5 ns of 10 ns
scan and test ports         40% of the period    40% of the period
=========================== ==================== ====================

The slice budget splits each cycle at the slice pin. One constraint set serves
all four placements, and every path across a slice boundary is also timed flat
with both netlists and extracted parasitics at SS and FF.

============================================= ============ ============
slice ports                                   outside      inside
============================================= ============ ============
inputs ``op_``, ``st_``, ``fill_``, ``rd_``   600 ps       400 ps
outputs ``ld_``, ``ev_``                      350 ps       650 ps
============================================= ============ ============

An input is registered at the pin, so nearly all of the path is outside. There
it takes about 295 ps at SS, made up of 97 ps of clock to output, two hold
buffers of 39 ps, 30 ps of wire and 90 ps of uncertainty, OCV and skew.

The output paths begin at a macro read. The kit's macros have only a typical
view, so their 218 ps read is derated by 10% to 240 ps, and the figures below are
estimates.

========================================================== ==========
``ld_data`` path inside the slice (SS)                     ps
========================================================== ==========
transpose bank read with the 10% derate                    240
un-rotation, element-size mux and lane mask, three levels  120
about 80 um from the banks to the spine edge, buffered     150
SRAM clock lead                                            -30
total, against 650                                         480
========================================================== ==========

``ev_data`` leaves the data SRAM without logic and needs about 360 ps. Outside,
each output needs about 146 ps, made up of 20 ps of wire to the spine register,
36 ps of setup, 30 ps of uncertainty, 30 ps of OCV and 30 ps of skew.

The hold margin of every boundary path is kept on the spine side. The slice is
constrained with minimum input and output delays of 0 and needs no hold buffers
at its inputs, while the spine adds the 22 ps worked out under Clock tree. The
outputs have at least 196 ps from the macro read, so neither side needs hold
buffers on them. Hold buffers inside the slice stay within the specification's
8% of its cell area.

Sizes
-----

============================= ============ ========== ============= ===========================
level                         first        corrected  flip-flops    macros
                              estimate     plan
============================= ============ ========== ============= ===========================
``lsu_slice``, each           21,000       21,000     about 5,300   4 x 256x64, 4 x 64x64
spine, in ``pessac_lsu``      18,000       48,000     about 13,400  4 x 64x28
whole design                  102,000      132,000    about 34,600  36
============================= ============ ========== ============= ===========================

The corrected plan replaces the first estimate of the spine. Each step of
``STAGE_DEPTH`` adds 264 flip-flops to each slice and one entry to the miss
table.

The first synthesis of each level (ORFS Yosys at the WC corner, before scan
and placement) gave these counts. The spine is the top netlist with the four
slices as black boxes.

=============== ============ ============ ===============================
``STAGE_DEPTH`` slice cells  spine cells  whole design (4 slices + spine)
=============== ============ ============ ===============================
3               18,512       48,731       122,779
4               20,002       49,305       129,313
5               21,169       50,671       135,347
6               22,501       50,237       140,241
=============== ============ ============ ===============================

We set ``STAGE_DEPTH`` to 5, which brings the slice within 1% of its planned
21,000 cells. The spine cannot be brought near its 18,000 by this parameter,
since it moves by less than 2,000 cells over the whole range. At
``STAGE_DEPTH`` = 4 the spine holds 13,377 flip-flops, against about 9,000
planned, and 9,248 inverters. The extra flip-flops are the load table, the
replay queue and the miss table, which synthesis builds from flip-flops. The
inverters come from the scan-friendly flop set, whose flip-flops have only a
``QN`` output. The spine is therefore planned at 48,000 cells, and nothing is
padded or cut to reach a count. The locked ``cells`` settings are unchanged,
and the size check holds the synthesized spine to 1.5 times 36,000 (54,000)
and the slice to 1.5 times 42,000.

RTL freeze
----------

The RTL is frozen at commit 713a78c. At that commit the bench passes every
run, coverage is 100% of lines and 99.3% of branches, and the placed top meets
setup at SS with ideal clocks once the placement stage has repaired setup
(run ``top_place_rtl11_b``). The figures of each run are in ``runs/``.

From the freeze on, an RTL change needs a reason from a report, a review row or
a failing test, and its commit message gives that reason. A change asked for
as an ECO leaves the frozen RTL and scripts as they are and comes as a script
on the routed database, with any RTL or test change as a patch in ``eco/``.

Names
-----

======================= =============================================================
item                    name
======================= =============================================================
levels                  ``lsu_slice``, ``pessac_lsu``
slice instances         ``u_slice0`` NW, ``u_slice1`` NE, ``u_slice2`` SW, ``u_slice3`` SE
modes                   ``func``, ``shift``
clocks                  ``clk``, ``pclk``
resets                  ``rst_n``, ``presetn``
top port prefixes       ``iss_``, ``ret_``, ``line_``, ``apb_``, ``scan_``, ``test_mode``
slice port prefixes     ``op_``, ``st_``, ``fill_``, ``rd_``, ``ld_``, ``ev_``, ``scan_``
sizing parameter        ``STAGE_DEPTH``
======================= =============================================================
