Pessac-LSU verification
=======================

We verify ``pessac_lsu`` at its ports against the interface specification, with
a self-checking SystemVerilog testbench (``tb/pessac_lsu_tb.sv``) and a Python
reference model (``model/lsu_ref.py``). Both were written from the
specification alone. The model turns each run's request sequence into one
stimulus file in ``tests/cases/``, with the expected beats of every load, and
the bench reads that file with ``$readmemh``. The bench itself holds an L1
model, drives the APB port, checks every port rule that the specification
states, and prints ``BENCH PASS`` only when all of them held.

Testbench
---------

The top is instantiated as ``dut`` with its default parameters. ``clk`` comes
from ``+period_ns`` (1.0 ns), and ``pclk`` runs at 10.01 ns from an odd phase,
so that the two clocks slide against each other. Both resets fall 1 ps after
time zero, so that the reset synchronizers' asynchronous clears see an edge
before the first clock edge. The gate simulations of sign-off power the
registers up at random, and without that edge the core reset output kept a
random 1 until the first clock edge. Each spine unit also takes its reset from
a registered copy of the core reset, which powers up at random as well, so the
RTL's assertions in every spine unit are checked only after that unit has seen
its copy asserted once. The flag that records this is simulation code beside
the assertions, which synthesis does not read. Static ``always`` blocks
sample the ports at each rising edge, and the issue driver and APB master only
read those samples.

The issue driver offers the requests of the stimulus file in order, with the
idle cycles that the file asks for before a request and between store beats.
A part of a run can instead give each request the cycle at which it is first
offered, counted from the part's first request. A part can also have a block of
requests offered a given number of times in a row. The model checks that every
load of the block returns the same data in every pass.
It allocates load tags itself, so that exactly one load per tag is in flight.
Inputs that carry no transfer are driven with random values, as are the
offsets of unmasked lanes and ``iss_data`` of loads.

The L1 model keeps a memory image that starts from a hash of line and dword,
which the model computes the same way. It buffers up to 8 line-out messages
and returns one credit per message after a random service time. A fill request
is answered with the image as it stands when the request arrives, after a
random delay, in random order among the answers that are due, and only with a
line-in credit. A run may instead ask for the oldest answer that is due first,
and it may hold back the fills of single lines until it releases them, or
answer the fill of a line at a given cycle of a part. A run may also have the
L1 keep back the line-out credits of its next few messages, and it must have
kept exactly that many when the run returns them. The L1
starts from ``STAGE_DEPTH`` line-in credits after every core reset, a value
that the bench takes from ``lsu_pkg`` (5). The run
selects the delays, so that some runs keep the block short of credits for long
stretches. After a reset the L1 can also send one fill with no open request,
driven between two edges so that the block samples it at a chosen ``clk``
edge after the release.

A barrier waits for 32 quiet cycles, all of them after the barrier starts, so
that a load accepted just before it is waited for. Quiet means no load in
flight, no line-port message and an L1 holding all its credits, apart from
line-out credits that it keeps back.

A walk is started by a ``CONTROL`` write, and the bench then reads ``STATUS`` and
``CONTROL`` in turn until ``CONTROL`` reads zero. A ``CONTROL`` read that still
shows the walk proves that it ran at every point since the write, so the
``STATUS`` read just before it must show walk busy, and no load or first store
beat may have been accepted between the write and the start of that ``STATUS``
read. The later beats of a store that started earlier may still be taken.

The bench also keeps, for every dword that a store wrote, the L1 value and each
stored value in order. An evicted dword must equal one of these values, no
older than the last one evicted for it, and a flush must leave the latest value
in the L1. When a load is accepted, the model's expected beats are compared
with this history before they are used, so the two models check each other.

Checks
------

=================================== ==================================================================
check                               fails when
=================================== ==================================================================
return data                         a beat differs from the expected beat, unmasked lanes included
return order                        a beat number, ``ret_last`` or tag is out of order, a tag has no
                                    load in flight, or another load's beat comes between two beats
return stability                    any return output changes while ``ret_valid`` is high and
                                    ``ret_ready`` low
consecutive beats                   a load's beats have a gap while ``ret_ready`` has been high since
                                    its beat 0 was offered
hit latency                         a timed hit takes more than 14 cycles
line rate                           any window of all-hit traffic (three windows and every repeated
                                    mix in ``workload``, every count of kept line-out credits in
                                    ``core_reset``, every mix in ``mixes`` and ``mixes_pairs``) falls
                                    below the line rate of at least 0.95 line operations a cycle over
                                    2,500 cycles (interface specification, Performance)
line-out credits                    a message arrives while the L1 holds 8 uncredited messages
line-in credits                     ``line_in_credit`` lifts the L1's count above ``STAGE_DEPTH``
line-out contents                   an evict has a nonzero id, or a fill request has nonzero data, an
                                    id that is still open, or a line that another open request has
evict before fill                   a line is evicted while a fill request for it is open
evict data                          an evicted dword matches no version since its last evict
pinned lines                        a fill request names a line that must still be in the cache
flush                               after a flush walk, an L1 dword differs from the last store to it
L1 contents                         at an L1 check of a line, one of its L1 dwords differs from the
                                    last store to it
invalidate                          an invalidate walk on a quiet block writes anything back
walks                               a request is accepted during a walk, ``CONTROL`` shows a bit that
                                    was not written or had cleared, or the flush still running after
                                    the invalidate, ``STATUS`` lacks walk busy before a ``CONTROL``
                                    read that shows the walk, shows the tag clear or (on a quiet
                                    block) a miss-table entry, or is not idle after the walk
core reset                          ``iss_ready`` is high from the first edge of a reset (a load is
                                    offered from the cycle of the assertion), ``ret_valid``,
                                    ``line_out_valid`` or ``line_in_credit`` is high from the second,
                                    ``iss_ready`` rises earlier than 64 or later than 80 cycles after
                                    the release, a core register read during the reset (its setup
                                    phase ending while ``rst_n`` is asserted) ends without
                                    ``apb_pslverr``, ``STATUS`` read right after the release shows
                                    neither ``apb_pslverr`` nor the tag clear, ``CONTROL`` shows a
                                    walk after the release (a write taken again), or ``ERROR`` does
                                    not show the fill with no open request sent after the release
                                    (its credit is needed for the next quiet point)
APB reset                           ``apb_pready`` is high from the second ``pclk`` edge of a reset,
                                    an ``ERROR`` clear answered before the reset is taken again, or
                                    the ``ERROR`` read from the release does not show the fill with
                                    no open request sent in the first ``clk`` cycle after it
APB registers                       a read value, ``apb_pslverr`` or a counter differs, or an
                                    APB-domain register takes a wait state (up to two are allowed
                                    when the setup phase ends at the first or second ``pclk`` edge
                                    after ``presetn`` rises)
counters                            at the end of a run, ``HITS`` and ``MISSES`` do not add up to the
                                    line operations accepted since the last core reset, or ``MISSES``
                                    differs from the fill requests in ``apb``, ``core_reset`` and
                                    ``apb_reset``
liveness                            no transfer happens for 20,000 cycles, a quiet point is not
                                    reached in 20,000 cycles, or an APB access waits 64 ``pclk``
                                    cycles
=================================== ==================================================================

Pinned lines are brought in by 128-bit loads, one way of every set after the
other, with a quiet point between ways. Tree pseudo-LRU then places the four
lines of a set in four ways, and they stay while no other line uses the set.
Runs that time hits keep their miss traffic in the other sets. A core reset or
an invalidate walk ends the pinning.

After a core reset the cached data is lost, so the model marks every dword
whose L1 copy the bench cannot know (a dirty dword outside the pinned lines)
and never loads it again. The bench restarts its history from its L1 image at
the reset.

Runs
----

Each run is one ``+test=NAME``. The review cases R1 to R11 and S1 to S5 are those
of the design review. Sign-off runs the first twelve. ``mixes`` and
``mixes_pairs`` are too long for its list, so ``make sim-mixes`` runs them.

================ ================================================================== ==============
run              contents                                                           review cases
================ ================================================================== ==============
``workload``     Warm-up that fills all 256 lines, then 2,400 line operations of    R6
                 back-to-back coalesced hits, loads and stores of every size with
                 pair masks. Measures the line rate and hit latency, and gives the
                 switching activity for power. Then 2,400 line operations each of
                 back-to-back 32-bit stores and of stores of every size, on the
                 same lines with full or pair masks. Then repeated mixes of sizes
                 and kinds (Repeated mixes below), and a 128-bit load of every
                 line.
``latency``      Coalesced hits right behind store hits of every size, store misses R6, S1
                 with dirty victims, load misses and their fills, full-line stores,
                 a store to a line whose load miss waits, and divergent loads. Then
                 200 128-bit loads back to back, one in ten a miss, so that
                 replayed loads and hits finish together. Last, 40 rounds of two
                 128-bit load misses and twelve 128-bit and 32-bit hits (Return
                 beats behind a 128-bit hit below).
``dirty``        Partial and full-line stores over many lines of eight sets, with   R1
                 slow fills and slow line-out credits, then loads of every line and
                 a flush. Then, in 16 other sets, a store hit right in front of a
                 miss that must take the stored way (``DIRTY_AT_D`` below). Last,
                 in six sets, two store misses that replay back to back while
                 the first takes the set's last way with no allocation in flight.
``divergent``    Loads and stores with random per-lane offsets up to 128 line       R2, R7, S2
                 operations each, lanes 0 and 1 always in different lines, lines
                 wrapping past the top of the address space, few credits. Also lane
                 0 one line above the other lanes at 128 bits, a 32-bit load with
                 lane 0 at offset 0 and lane 1 at offset 1 on two lines that hit,
                 and bursts of loads and stores over a few neighbouring lines
                 behind a full miss table, which park and fill the replay queue,
                 including a load and a younger store to one line. Last, a load
                 waiting for its fill and a younger store to the same line, with 0
                 to 10 operations parked ahead of the load, and nine more rounds
                 with 7 to 9 ahead and fills of 100 to 500 cycles.
``masks``        Three partial stores with split pairs, two of them missing, then   R3, S2
                 loads of all three. Single-lane stores and sparse loads on hits,
                 and the 32-bit load with lanes 0 and 1 one line apart.
``ret_stall``    First, 85 rounds of four hits at cycles 0, 1, 2 and 4 of a         R4, W1
                 schedule with ``ret_ready`` low for one to three edges at every
                 offset across their beats, and hits taken at each edge from the
                 last low one on: 32, 32, 128 and 128 bits with ``ret_ready`` low
                 at edge 10 alone and hits at 10 and 11, then two sweeps of sizes.
                 Then loads of every size, hits and misses, with ``ret_ready``
                 high 10 to 90 percent of the time, and 12 hits right after.
``store_gap``    Gaps between store beats, a 128-bit store with up to 20 cycles     S1, S3, S4, S5
                 before its last beat, stores behind a waiting load miss, a full
                 miss table with a store that parks, a hit store and a third store,
                 then full-mask stores that need no fill followed by load misses.
                 Then a store that meets the replay of a load miss to its line
                 (``REPLAY_MATCH_QUEUE_ONLY`` below). Last, store streams with a
                 load miss or a dirty victim in them, whose store set claims
                 fail (Store set claims below).
``apb``          Every register, address bits 1:0 ignored, unmapped addresses,      R5
                 ``STATUS`` with three misses held and with the miss table full,
                 unrequested fills and ``ERROR`` (writes of 0 and of every bit
                 but bit 0 keep it), counters, writes to the read-only core
                 registers and a ``CONTROL`` write of 0, flush and invalidate
                 walks under traffic and both bits at once, with loads offered
                 while the flushes run. Last, an invalidate walk on a clean cache
                 with loads of its lines offered while it runs.
``core_reset``   Core reset with misses and evicts in flight and a ``HITS`` read in   R5
                 its access phase, APB accesses during the reset, the first
                 request offered from the release and a fill with no open
                 request at the fourth ``clk`` edge after it, then a second
                 reset with return beats in flight, released 10 ps after the
                 setup phase of a ``STATUS`` read. Last, a third reset and a
                 coalesced 64-bit load of all lanes on two lines, after which
                 ``MISSES`` must read 2 and ``HITS`` 0. Each reset is asserted
                 while a load is offered. Then store hits while the L1 keeps
                 line-out credits (Kept line-out credits below). Last, a fourth
                 reset asserted in a cycle in which ``line_out_valid`` is high,
                 while store misses still send fill requests.
``apb_reset``    Three APB resets in mid-traffic, each cutting a core register      none
                 access short. The first access after the release has its setup
                 phase in the ``pclk`` cycle of the release (``ERROR``, then
                 ``SCRATCH``) or in the next one (``ID``). Then two resets with no
                 access in flight, each after an answered ``ERROR`` clear and a
                 new fill error, which the ``ERROR`` read from the release must
                 still show. Last, a reset with hits in flight, after which a
                 load and a fill with no open request arrive in the first
                 ``clk`` cycle and ``ERROR`` is read from the ``pclk`` cycle of
                 the release.
``mix``          Random sizes, masks, offsets, gaps, ``ret_ready`` and L1 delays,   R2, R3, R4
                 crowded lines, and two flushes, one with loads offered during it.
``replay_order`` 120 bursts, each behind a full miss table: twelve loads and        none
                 stores with masks of about 90 % of the lanes, over two or three
                 neighbouring offsets of one base, so that loads and younger
                 stores of one line and lane park deep in the replay queue and
                 must replay in order. Then the three parts of Hits after a
                 fill below, which time hits to lines from their misses to
                 about 60 cycles after their fills.
``mixes``        Every repeating mix of one to four requests with full masks, the   none
                 27 slow mixes, the two slow mixes of four requests while the L1
                 keeps all eight line-out credits, and the 16 slow mixes of six to
                 eight requests while it keeps six (Repeated mixes below).
``mixes_pairs``  Every repeating mix of one to four requests and the 16 slow mixes  none
                 of six to eight requests, with random pair masks.
================ ================================================================== ==============

Every run ends at a quiet point, where all loads have returned and the L1 holds
all its line-in credits and has returned all line-out credits. There the bench
reads ``HITS`` and ``MISSES`` for the counters check. The model counts the line
operations of every request since the last core reset, as for the line rate.

Resets
~~~~~~

Each reset is asserted alone, most of them in mid-traffic. The first two core
resets of ``core_reset`` come while misses, evicts or return beats are in
flight, and the third on a quiet block. At each of them a load with random
fields is offered from the edge before the assertion and held through the
reset, so ``iss_ready`` must refuse it from the first edge. The fourth waits
for a cycle in which ``line_out_valid`` is high and is asserted in it, with its
load offered from the assertion, so that the message of that cycle is the last
one and ``line_out_valid`` must be low from the second edge of the reset. The
bench fails the run when no such cycle comes within 2,000 cycles. Four of the six APB
resets of ``apb_reset`` come while requests flow at the issue port, three of
them in the access phase of a core-register read.

Every port of both domains then gets a transfer as early as it can take one.
The table gives the first transfer at each port after the release.

=========== ======================================= =======================================
port        after ``rst_n`` (``core_reset``)        after ``presetn`` (``apb_reset``)
=========== ======================================= =======================================
issue       a load offered from the release, taken  a load offered from the release, taken
            in the first cycle of ``iss_ready``     at the first ``clk`` edge
            after the tag clear
line-in     a fill with no open request at the      a fill with no open request at the
            fourth ``clk`` edge                     first ``clk`` edge
APB         a ``STATUS`` read whose setup phase     an ``ERROR`` read whose setup phase
            starts at the release                   starts in the ``pclk`` cycle of the
                                                    release (``SCRATCH`` and ``ID`` in
                                                    other rounds)
=========== ======================================= =======================================

The core leaves reset at the third ``clk`` edge after ``rst_n`` rises, and the
interface specification (Line port) forbids ``line_in_valid`` and
``line_out_credit`` at the first three edges, because the L1 leaves reset with
the core. ``core_reset`` therefore sends its fill at the fourth edge, the first
that the interface allows, and ``+fill_edge=N`` moves it.

Each new reset check was run once with a wrong expectation, and failed:

======================= ============================= ================================================
check                   wrong expectation             first failure
======================= ============================= ================================================
``iss_ready`` in reset  high at the first edge        ``core_reset``: ``iss_ready high at clk edge 1
                                                      of the core reset`` (cycle 2, the power-up
                                                      reset)
``ERROR``, core reset   ``00000051``, the error that  ``core_reset``: ``APB read of 010 returns
                        the reset cleared             00000061, expected 00000051``
``ERROR``, APB reset    ``00000071``, another id      ``apb_reset``: ``APB read of 010 returns
                                                      00000061, expected 00000071``
reset on line-out valid a message within 2,000 cycles ``core_reset``: ``bench: no line-out message
                        of an APB read with 24 stores in 2000 cycles to assert the core reset
                        and the L1 answering in 1 to  on``
                        4 cycles
======================= ============================= ================================================

The fourth reset therefore comes after 32 stores, with the L1 delays of the
first reset (10 to 30 cycles to take a message and 20 to 60 more to send a
fill).

Review cases
------------

These cases of the design review each have a directed part of a run. Each part
was also run on a copy of the RTL with the fix taken out, and the check in the
last column failed there. S1 has no such copy, because its fix is not one local
change. For S1 we confirmed instead that the store parks in the replay queue
behind the waiting load and that the hit after it is timed.

==== ============================================== ============================ ========================
case directed part                                  check that fails             copy of the RTL
==== ============================================== ============================ ========================
S1   ``store_gap``: a load miss held by slow fills, liveness (no progress, no    none
     two stores to its line, a hit to another line, quiet point) and hit latency
     then a load of the first line. ``latency``     of the hit
     repeats it at the end.
S2   ``masks``, last part: 32-bit loads with lane 0 return data                  transpose write mask
     at offset 0 and lane 1 at offset 1, on two                                  forced to all ones
     pinned lines. ``divergent`` starts with the
     same load once both lines are in.
S3   ``store_gap``: 128-bit stores, on hits and     return data of the load that operations released to C
     misses, with 3, 8 and 20 idle cycles before    follows                      before the last beat
     their last beat.
S4   ``store_gap``: six load misses fill the miss   return data of the loads     store set freed when its
     table, store S1 misses and parks, S2 hits and  that follow                  operation parks
     S3 follows, for every size.
S5   ``store_gap``, last part: full-mask stores     line-in credits              a credit for each freed
     that miss, then load misses.                                                staging entry
S5   ``apb``, ``core_reset`` and ``apb_reset``:     liveness (the quiet point    no credit for a dropped
     fills with no open request.                    needs every credit back)     fill
==== ============================================== ============================ ========================

Model counterexamples
---------------------

Every counterexample of the protocol models has a bench part. Six of them are
review cases or rules of the L1, covered as listed above and in the model
document. The other three are covered as below, and each was run on a copy of
the RTL with the fix taken out.

============================== ============================ ======================== =========================
counterexample                 directed part                check that fails         copy of the RTL
============================== ============================ ======================== =========================
``DIRTY_AT_D``                 ``dirty``, last part         L1 contents              dirty bit of a store hit
                                                                                     set one cycle after T1
``REPLAY_MATCH_QUEUE_ONLY``    ``store_gap``, last part     return data of the first a replayed operation
                                                            load                     leaves the queue match
                                                                                     when it is launched
``REPLAY_IGNORES_QUEUE``       ``replay_order``, bursts     return data              a replayed operation
                               behind a full miss table                              ignores the queue at T1
============================== ============================ ======================== =========================

``REPLAY_IGNORES_QUEUE`` has no part of its own. On the copy, ``replay_order``
fails in its bursts with ``load 223 (item 941, tag 31) beat 0: lane 1 dword 0
is 96132c44, expected d80de5e5``, and ``dirty``, ``divergent`` and ``mix`` fail
on return data as well.

``DIRTY_AT_D``. Each of sets 16 to 31 first gets a clean line A from a load
miss. With the fills held back, load misses to three other lines of the set
then take the other three ways, because tree pseudo-LRU points away from A's
way, which was touched last. A partial store hits A, and a load miss to a
fifth line follows it by 0 to 3 idle cycles (four sets each). Its only way
with no allocation in flight is A's, so A must be evicted with the store's
data. Once the fills are released and the block is quiet, an L1 check of A and
a load of A, which is filled from the L1, must both show the store's data. A
flush ends the run. The L1 check relies on the replacement rule of the
interface (pseudo-LRU among the ways with no allocation in flight). Any way
choice that broke it would fail there, not in the data checks.

A trace of the tag pipeline on the RTL shows the intended order in all 16
sets. The store hits at T1, the miss reaches T1 1 to 4 cycles later (one cycle
for no idle cycles), takes A's way with the dirty bit set, and sends the evict.
On the copy, ``dirty`` fails at the L1 check of the first set (the miss one
cycle behind the store) with ``the L1 holds f7737cb5 in line 1030fb350 dword
0, the last store wrote 56609d2e``. The other ten runs pass on that copy, so
this part is the only one that covers the rule.

``REPLAY_MATCH_QUEUE_ONLY``. After its flush, ``store_gap`` sends 17 rounds,
each on a fresh line A in sets 32 to 48. A 32-bit load misses on A, and a
partial 32-bit store to A is offered 0 to 16 idle cycles after the load is
accepted. A second load of A follows 30 cycles later, because a load queued
behind the store would hold the replay back until both had passed C. The L1
takes one cycle for a request and two for the fill, so the fill arrives 9
cycles after the load is accepted and the load replays 5 cycles after that.
With 10 or 11 idle cycles, the trace shows the store accepted in the cycle
after the ``STAGE`` hole takes C, entering C just ahead of the replay, and
reaching T1 while the replayed load is at T0, where it parks on the load's
queue entry. With fewer idle cycles the store parks behind the waiting load,
and with more it follows the load through C.

On the copy, ``store_gap`` fails in the round with 10 idle cycles with ``load
142 (item 828, tag 14) beat 0: lane 0 dword 0 is da0b077b, expected 277b2c40``,
where ``da0b077b`` is the younger store's value. ``divergent`` fails on the
same copy, so its crowded bursts already met this case, although nothing
showed it before.

Store set claims
----------------

A first store beat may take a store assembly set that is freed at the same
edge, either by the store operation at T1 or, one cycle earlier, by the set's
last operation at C (the plan, Flow control). In a trace of ``workload`` the
first kind is taken 2,578 times and the second 302 times, and no claim fails.

The last three parts of ``store_gap`` make claims fail. In each of twelve
rounds of the first, a 64-bit and a 128-bit store (in either order) are
followed by a load miss and eight stores on pinned lines. The fourth store
behind the load takes the set behind C while the load parks at T1, so its
claim fails and its first beat (32, 64 or 128 bits) waits in the issue
register. In half of the rounds the store right behind the load writes the
load's line, so the operation at C parks as well and frees its set only after
its replay. A trace shows all twelve claims failing, with waits of 2 cycles
and of 36 to 56 cycles. Loads of every stored line follow, here and in the
next two parts.

In the second part a claim behind C fails although T1 is quiet. A 64-bit or
128-bit load whose second-to-last line misses is followed by a partial store to
that line and five stores on pinned lines, and the other lines of the load are
brought in first. The miss is at T1 one cycle before the store's operation is
at C, and in that cycle the fourth store takes the store's set while the load's
last operation hits at T1. The claim fails only because the miss table is no
longer empty, and the operation at C then parks behind the miss. A trace shows
this in all six rounds, with fourth stores of 32, 64 and 128 bits. Had the
claim held, the new beat would be in the set before the parked store replays,
and the replay would write the new store's data into the missed line.

In the third part a claim behind C fails while the operation at T1 completes.
Each of six rounds first fills the four ways of a set with dirty lines. A
128-bit store, alone or with a 64-bit one, is followed by a partial 64-bit
store whose first line misses in that set, two 32-bit stores and a 128-bit
store with back-to-back beats. The first operation of the 64-bit store
allocates and evicts at T1 while its last one is at C, and the 128-bit store
takes that set. A trace shows the claim failing in all six rounds. The port
must then refuse the second beat, because the first still waits in the issue
data register.

The top level checks at slice 0 that no operation of a set's previous store
reads the set at D after a new beat has been written into it. On a copy of the
RTL that ignores the T1 test, this assertion fails in ``store_gap`` at
6,503 ns, and with the assertions removed the run fails with ``load 169 (item
958, tag 41) beat 0: lane 0 dword 0 is 4b5cbfee, expected 908d746a``.

Hits after a fill
-----------------

``replay_order`` ends with three parts that time hits to lines just brought in,
by the rule of the interface specification (Performance) for misses in flight.
Each request is offered at a fixed cycle of its part, and the L1 answers some
fills at fixed cycles too.

- ``late_hit``. Lines X to X+4 start out of the cache. A store to X and loads
  of X to X+3 are offered at cycles 0, 1, 2, 4, 5 and 7, so that loads park
  behind the misses, and the L1 answers the fills of X to X+3 in cycles 25,
  30, 20 and 28, which the block samples one edge later. A 128-bit load of X+1
  to X+4 follows at 37 (X+4 misses, answered at 67), a 64-bit store of X and
  X+1 at 46, and loads at 53, 57, 58, 63 and 64. The load at 64 reads X to
  X+3 in lane 1 only, 34 cycles after the last of their fills.
- Seven rounds in which a store misses on line Y, whose fill is sampled at
  cycle 24, a load of Y is offered at 22 to 28 and a 128-bit load of the three
  lines below Y and Y three cycles later. One of them has the load of Y reach
  T1 as the ``STAGE`` of Y enters C, with nothing parked on Y before it.
- 24 rounds on four lines: a store miss with loads parked behind it and a
  128-bit load that brings in the other lines, or in every other round a
  128-bit store of all lanes, and a load miss elsewhere, then loads and stores
  of every size two to six cycles apart until about 60 cycles after the fills.
  Every fourth round first fills the four ways of the sets with dirty lines.

On the frozen RTL ``replay_order`` fails with ``hit latency of load 1442 (tag
34) is 16 cycles``, the load offered at cycle 53 of ``late_hit``. With the
limit raised the three parts give these latencies on the two RTLs.

=================================== ============================= =============================
timed loads                         frozen RTL                    repaired RTL
=================================== ============================= =============================
``late_hit``, offered at 53, 57,    16, 9, 21, 22 (accepted at    9, 9, 10, 13
58 and 64                           54, 58, 59 and 65)
the seven rounds, 128-bit loads     17, 17, 17, 12, 12            12, 12, 12, 12, 12
the 24 rounds                       210 loads, 15 above 14, up    209 loads, at most 14
                                    to 29
=================================== ============================= =============================

The seven rounds also fail on a copy of the repaired RTL without the hole that
an operation parking on its line asks for (``hit latency of load 1462 (tag 54)
is 16 cycles``). The frozen RTL is the one of commit 713a78c, run with this
bench.

Repeated mixes
--------------

The line rate of the interface specification (Performance) holds for any order
of sizes and kinds in all-hit traffic, so ``workload`` ends with one window for
each repeating mix on its warm lines:

- every repeating order of one to three requests drawn from loads and stores of
  32, 64 and 128 bits, each counted once over its rotations (91 mixes)
- a 128-bit store followed by three 32-bit requests, loads or stores, in every
  order (8 mixes)
- the 44 mixes with a 128-bit store once more, with random pair masks instead
  of all 32 lanes
- the 27 slow mixes in the last two tables below, eleven of four and five
  requests and 16 of six to eight, with full masks.

Each mix is a block of whole periods of the mix, at least 12 requests, on
random lines, which the driver offers back to back until the window holds at
least 2,500 line operations. Stores write the first two tags of the warm lines
and loads read the other two, so that the block can be repeated. A barrier
comes before each window, and one more request of the mix closes it. The log
gives the operations and cycles of every mix, and a line that starts with
``below the line rate`` for each mix under 0.95. The run goes on to its end and
then fails on the worst mix, with the number of windows below. The loads are
timed hits, so the hit latency is checked in these windows too.

Two longer runs cover every order of up to four requests. ``mixes`` offers
each of the 406 repeating mixes of one to four requests (6, 15, 70 and 315),
each counted once over its rotations and written from its smallest one, with
full masks. The 27 slow mixes follow, then the two of four requests again
while the L1 keeps all eight line-out credits, taken by eight coalesced 32-bit
load misses in sets 48 to 55 that have finished, and then the 16 slow mixes
of six to eight requests while it keeps six. ``mixes_pairs`` offers the 406
mixes and the 16 slow mixes of six to eight requests with random pair masks.
Both runs warm 192 lines in sets 0 to 47 and end with a 128-bit load of each.
Each is about 1.2 million cycles and 20,000 to 21,500 stimulus words, within
the 2,000,000-cycle limit and the 32,768 words of the bench. ``make sim-mixes`` runs the two side by side and passes only when
both end with ``BENCH PASS``. It prints each run's time and every line below
the line rate.

The bench takes ``STAGE_DEPTH`` from ``lsu_pkg``. ``make sim-depth2`` builds a
second bench on a copy of the package with ``STAGE_DEPTH`` = 2, the lowest
value that the plan accepts, and repeats ``mixes``, ``mixes_pairs``,
``workload``, ``latency`` and ``ret_stall`` there. Their stimulus does not
depend on the depth. The other runs are not repeated at depth 2:
``divergent``, ``store_gap``, ``replay_order`` and ``apb`` size their miss
bursts or their ``STATUS`` reads for five entries (``PARKING_MISSES`` and
``STAGE_DEPTH`` in the model). At depth 2 ``apb``
fails on the ``STATUS`` read with three misses held, and ``replay_order`` on a
fill that its schedule places before the request.

On the current RTL every window of ``workload``, ``mixes`` and
``mixes_pairs`` reaches 1.000 line operations a cycle or more at both depths,
and no timed hit takes more than 14 cycles. ``workload`` fails on the RTL of
commit 455d6d1 with 16 mixes at 0.750 to 0.875
(``runs/rtl_line_rate_mixes.rst``), the three runs fail on the RTL of
commit d1af3f5 with the eleven slow mixes of four and five requests at 0.909
to 0.938 (``runs/rtl_readiness_limits.rst``), and on the RTL of commit
f54fbc6 with the 16 slow mixes of six to eight requests at 0.900 to 0.924,
and at 0.819 to 0.924 in ``mixes`` while the L1 keeps six credits
(``runs/rtl_line_rate_long_mixes.rst``). The slow mixes of four and five
requests are:

- load 32, load 32, store 128, load 128
- load 32, store 128, load 128, load 64
- load 32, load 32, load 32, store 128, load 128
- load 32, load 32, store 128, load 32, load 128
- load 32, load 32, store 128, store 32, load 128
- load 32, load 32, store 128, load 128, store 32
- load 32, load 32, store 128, load 128, load 64
- load 32, load 32, store 128, load 64, load 128
- load 32, store 128, load 64, load 128, load 64
- load 32, load 32, store 128, load 128, load 128
- load 32, store 128, load 128, load 128, load 64

and those of six to eight requests:

- store 32, store 32, store 32, store 32, store 32, store 128
- load 32, load 32, load 32, load 32, store 128, load 64
- load 32, load 32, store 32, load 32, store 128, load 64
- load 32, load 32, load 32, store 128, load 64, store 32
- load 32, store 32, store 32, load 32, store 128, load 64
- load 32, store 32, load 32, store 128, load 64, store 32
- load 32, load 32, store 128, load 64, load 32, store 32
- load 32, store 128, load 64, store 32, store 32, store 32
- store 32, store 32, store 64, store 32, store 32, store 128
- load 32, store 32, load 32, store 128, load 128, store 32
- load 32, load 32, store 128, load 128, store 32, store 32
- load 32, load 32, load 32, store 128, load 128, store 32
- load 32, store 128, load 128, store 32, store 32, store 32
- load 64, load 32, load 32, load 32, load 32, store 128, store 32
- store 32, store 32, store 32, store 32, store 32, store 128, load 64
- store 32, store 32, store 128, load 32, store 64, store 32, store 32, store 32

The testbench offers only these mixes beyond four requests. A scratch sweep
outside the tree (a copy of the model writing many stimulus files, and the
bench built from the same RTL) offered every repeating mix of one to six
requests with full masks, each once over its rotations (9,695), and 900
random mixes of seven, eight and ten, with windows of 1,000 line operations
instead of 2,500. Its figures are in ``runs/rtl_line_rate_long_mixes.rst``.

Kept line-out credits
---------------------

All-hit traffic needs no line-out credit, so the rate of store hits must not
depend on how many credits the L1 holds. ``core_reset`` ends, after its third
reset, with 64 warm lines in sets 32 to 47 and an L1 that answers every fill
request within four cycles. Each of three rounds has the L1 keep the credits of
the next 6, 7 and then 8 messages. As many coalesced 32-bit loads of new lines
in sets 48 to 55 miss, and their fill requests take those credits, which leaves
the block 2, 1 and 0. Once the fills are in and the loads have returned, 32-bit
stores with full or pair masks to the warm lines are offered back to back for
2,500 line operations, and the L1 then returns the credits. A 128-bit load of
every warm line ends the part.

On the RTL of commit 455d6d1 every round takes three stores in four (0.750),
and ``core_reset`` fails with ``store_rate_credits_min_pct 75 on all-hit
traffic (32-bit stores with 6 line-out credits kept), below 95``. A trial of
the same rounds with 0, 4 and 5 credits kept gave 1.000. A scratch build of
the bench and RTL with ``STAGE_DEPTH`` = 2 gives the same figures in both
parts, every mix included.

``mixes`` holds credits for mixes too: the two slow mixes of four requests
run while the L1 keeps all eight, and the 16 slow mixes of six to eight
requests while it keeps six, which leaves two, enough for the claim of a
store assembly set behind C (plan, Flow control). With seven or eight kept, a
set passes to the next store only at T1, and the plan shows two mixes that
need opposite choices of set from the same state. The scratch sweep found six
mixes of six requests below 0.95 with seven or eight credits kept, from five
32-bit stores and a 128-bit store at 0.820 up
(``runs/rtl_line_rate_long_mixes.rst``). They are not in the testbench, and
the miss is open (README).

Figures
-------

``FIGURE hit_latency_cycles`` is the largest latency of the timed hits of a
run. A load is timed when it is coalesced, its lines are pinned, and
``ret_ready`` has been high from its acceptance to its beat 0. In the parts that
follow misses, a load of lines that an earlier request of the part brought in
is timed instead when no miss of its lines is in flight at its acceptance, by
the rule of the interface specification (Performance). The bench takes the
first request of the part that touches a line as its miss, and pairs each
``line_in_credit`` with the fills in the order in which it sent them. Beats
queued by earlier stalls may still wait ahead of a timed hit, and the bound
holds all the same. The latency counts from the accepting edge to the edge after which ``ret_valid`` is
high with beat 0 of its tag.

``FIGURE line_rate_pct`` comes from the ``workload`` run. The model writes the
number of line operations of each request into the stimulus file (one per
unique pair of line and dword index). Over the window, the figure is 100 times
the operations of the requests accepted in it, divided by the cycles from the
first of them to the acceptance of the request that follows. The driver
offers the window's requests back to back, so only ``iss_ready`` can open gaps.

``FIGURE store_rate_pct`` and ``FIGURE store_mix_rate_pct`` are measured the
same way over the two later windows of ``workload``: back-to-back 32-bit
stores, and stores of all three sizes. Both are all-hit traffic of the kind
that must reach at least 0.95 line operations a cycle over 2,500 cycles
(interface specification, Performance), so the run fails below 95 on either.
Each window is closed by one more store of its stream.

``FIGURE line_rate_mix_min_pct`` is the worst of the repeated mixes of
``workload``, and ``FIGURE store_rate_credits_min_pct`` the worst round of kept
line-out credits in ``core_reset``. Each window is measured as above, and the
run fails below 95 on either figure.

``FIGURE sustained_start_ns`` and ``FIGURE sustained_end_ns`` are the times of
the two acceptances that bound the first window. Both sign-off configurations name them as the window of
the power check, so the power and IR figures rest on the activity of the 2,400
back-to-back hit operations alone, and not on the 64 warm-up misses, the
barriers and the drain at the end of the run. In the sign-off runs on commit
730df92 (``top_function_f17`` and ``slice_signoff_m``) the window runs from
1,472 to 3,953 ns, and on the slice's layout of ``slice_route_sd6_a`` the power
check reads ``activity is counted from 1472 to 3953 ns of the run's 9379.5``
and 58.96 mW. On the current RTL (d1af3f5) the window runs from 1,472 to
3,878 ns: the slice's sign-off run (``slice_signoff_t19``) reads 59.43 mW, and
the top's (``top_signoff_t19``) 278.9 mW with each slice at that figure.

Running
-------

``python3 model/lsu_ref.py`` rebuilds the stimulus files from fixed seeds, and
``make sim`` builds the bench with Verilator and runs every test. On the RTL
``workload`` takes 13 to 16 s, most of it in the repeated mixes, every other
run under 3 s, and all twelve 18 to 24 s. Sign-off's own build runs
``workload`` in about 6 s.

Coverage
--------

Line and branch coverage comes from the sign-off coverage check, which runs all
twelve runs on the RTL. A module's instances count as one, so the slice figures
are those of the four slices together, reached through the top-level bench.

=============== ======================= ======================= =======
level           lines                   branches                bar
=============== ======================= ======================= =======
``pessac_lsu``  1,872 of 1,872 (100 %)  809 of 814 (99.4 %)     90 %
``lsu_slice``   218 of 218 (100 %)      55 of 56 (98.2 %)       90 %
=============== ======================= ======================= =======

The figures come from the sign-off runs on the current RTL, commit d1af3f5
with the slice of a22b0db (``top_signoff_t19`` and ``slice_signoff_t19``). On
commit 730df92 they were 1,828 of 1,828 and 779 of 784 at the top, and 209 of
209 and 55 of 56 in the slice.

No exclusion is used. An exclusion matches the text of a line, so it would take
out both arms of a decision, the arm that runs included. The points below stay
in the count and in the list of the check.

=============================== =====================================================
point not reached               reason
=============================== =====================================================
``cell_reset_sync``, line 22,   The bench holds ``scan_en`` and ``test_mode`` low, as
``scan_en`` arm of the scan mux in functional use, and scan is not exercised. This is
(both levels)                   the one point that an input can reach.
``lsu_miss``, lines 986 and     The tag clear and the invalidate walk start only when
1017, walk step not taken       C, T1, the miss table, the replay queue and the issue
                                queue are empty, and ``iss_ready`` stays low until
                                they end. C then has nothing to take ahead of a walk
                                step, so no input reaches it.
``lsu_tag_pipe``, lines 478 and A clear step at T1 is followed at C by the next step,
479, row clear arm of the T1    whose set is one higher. Behind the last step C is
bypass                          empty and holds a line formed from the last request,
                                so the sets are equal only when that line is in set
                                63, which no run arranges.
=============================== =====================================================

The ``QUEUED`` state of the APB port is reached now. With the four-phase
handshake a core-register access that follows another one soon enough finds the
acknowledge of the previous request still high, and waits there for it to fall.

Each new check was run once on a copy of the RTL that breaks it, and failed
there:

======================== ========================================= ===================================================
check                    copy of the RTL                           first failure
======================== ========================================= ===================================================
walks                    walks do not hold ``iss_ready`` low       ``apb``: a request was accepted at cycle 6098,
                                                                   during the walk
walks                    walks hold ``iss_ready`` low only while   ``mix``: a request was accepted at cycle 6860,
                         they wait to start                        during the walk
walks                    ``STATUS`` bit 0 forced low               ``apb``: STATUS reads 00000000, without walk busy,
                                                                   before CONTROL reads 00000001
walks                    a pending invalidate taken ahead of a     ``apb``: CONTROL shows the flush still running after
                         pending flush                             the invalidate
APB registers            ``ERROR`` cleared by bit 1 of the write   ``apb``: APB read of 010 returns 00000000, expected
                         instead of bit 0                          00000061 under mask ffffffff
APB reset                toggle handshake whose request toggle     ``apb_reset``: APB read of 010 returns 00000000,
                         an APB reset clears                       expected 00000041 (the answered clear taken again)
liveness                 four-phase handshake whose acknowledge    ``core_reset``: APB access to 014 gets no
                         a core reset clears                       ``apb_pready``
======================== ========================================= ===================================================

Kept copies for timing
~~~~~~~~~~~~~~~~~~~~~~

Several registers have kept copies that stand beside the logic they feed, so
that one flip-flop does not drive a long buffer chain. Each copy has an
assertion in the RTL that it equals its original, or the decode of it, in
every cycle after the unit's reset. The bench runs with assertions on, and the
mutant check runs without them.

============================== ================================= ===========================================
copy                           original                          copy of the RTL on which the assertion failed
============================== ================================= ===========================================
``fresh_copy``                 the first two ``fresh`` flags     none recorded
``send_write_copy`` (eight)    ``head_write`` of the miss table  none recorded; a copy that skipped the head
                                                                 bypass for one eighth failed ``dirty`` and
                                                                 ``mix``
``port_id`` (four)             ``launch_id`` of the return unit  none recorded
``ready_load_copy``,           the issue readiness and           ``ready_store_copy`` loaded from
``ready_store_copy``,          ``receiving``                     ``ready_load_next``: the runs fail at the
``receiving_copy``                                               assertion
``store_select_q`` (four)      decode of ``op_store_set_q`` and  the copy of one data SRAM never loaded: no
                               ``op_plane_q`` in the slice       run passes, every one failing at the
                                                                 assertion
``ready_receiving``            ``receiving_next``                the select without its ``receiving`` term:
                                                                 ``divergent``, ``store_gap`` and ``mix`` fail
                                                                 at the assertion
``merge_entry_q``,             decode of the registered          allocation without ``ALLOC_STORE``: 5 of 16
``alloc_entry_q``              operation in the slice            bench items pass, the runs fail at the
                                                                 assertion
============================== ================================= ===========================================

Mutants
-------

The sign-off mutant check runs every bench run on each mutant. Slice mutants
run through the top-level bench, so a change inside a slice counts only where it
reaches the top ports. The survivors below are left because no check written
from the specification can see them.

The last run of ``signoff run -j 3 signoff/pessac_lsu.toml --only
lock,design,bench,mutants,coverage`` (RTL of commit aa3f155, with the bench
parts for the busy way and the late core reset read) took the mutants 800 s
and met both bars. The run before those parts, on the same RTL and the same
draw, caught 25 of 30 over all modules.

================= ========== ========== ======= ===================================
mutants           caught     share      bar     left out
================= ========== ========== ======= ===================================
all modules       27 of 30   90 %       85 %    1 proved equivalent, 1 set aside
control logic     18 of 20   90 %       70 %    1 proved equivalent, 1 set aside
================= ========== ========== ======= ===================================

The survivors of that draw are the rows below that name aa3f155. The same
command on the RTL of commit 40ffbe7 took the mutants 610 s and caught 27 of 30
and 18 of 20 again, with the same five survivors. Two survivors
of the run before now have directed parts, and each part fails on its mutant
(signoff's mutated netlist, run with the bench's own plusargs).

On the RTL of commit adcc097 the mutants took 534 s and caught 28 of 30 and 18
of 20. Its four survivors are rows of the last table below: the entry compare
of the registered eligibility, the clear walk's tag bit, the park-target compare
and the replay split flag.

On the RTL of commit a93d623, which adds the one-hot readiness select, the
mutants took 628 s and caught 27 of 30 and 18 of 20. The draw now takes one
mutant from that select, which survives (last table below), and the other four
survivors are those of adcc097. Lines are covered 1,491 of 1,491 and branches
652 of 657.

On the RTL of commit 479b63a, which registers the finishing beats at C, the
mutants took 681 s and caught 27 of 30 and 17 of 20, and lines are covered
1,526 of 1,526 and branches 676 of 681. The survivors are those of a93d623 and
one in the finishing beats of a head load (last table below).

On the RTL of commit 9fdd9c0, which gives the readiness its own park flag and
takes a fresh entry as uniform there, ``signoff run -j 2 signoff/pessac_lsu.toml
--only mutants,coverage`` took the mutants 1,168 s and caught 27 of 30 and 17 of
20, and lines are covered 1,546 of 1,546 and branches 682 of 687. The six
survivors are all of kinds in the last table below: the clear walk's tag bit
(bit 10 this time), the load readiness choice with ``ret_ready`` low, the entry
compare of the registered eligibility, bit 0 of a head load's finishing beats,
the park-target compare and the replay split flag.

On the RTL of commit 902950c, which adds the size classes and the offset hold
to the readiness's one-hot code and C's view of the head for the readiness,
the same command took the mutants 1,124 s and caught 28 of 30 and 17 of 20,
and lines are covered 1,614 of 1,614 and branches 698 of 703. On commit
c9128fc, which adds the ports' own launch ids and the saturating free-slot
count, it took 1,060 s with the same counts, and lines are covered 1,641 of
1,641 and branches 712 of 717. The five survivors of both runs are kinds in the
last table below (the clear walk's tag bit, the entry compare of the registered
eligibility, bit 0 of a head load's finishing beats, the park-target compare
and the replay split flag), so no row is added.

On the frozen RTL of 713a78c both draws were run with the bench before and
after its reset parts. The figures below are those of the CI run on commit
835f831 (``build/ci/top_function`` and ``build/ci/slice_function``, three
cores). ``signoff run -j 3 signoff/pessac_lsu.toml --only mutants`` gave the
same counts and survivors on the top with the bench of aa64b8e
(``build/so_mut_pessac_lsu``, 759 s) and with that of 4913ffc
(``build/so_mut_pessac_lsu_2``, 782 s).

=========== ============= ============= ====== ===================================
draw        all modules   control logic time   survivors
=========== ============= ============= ====== ===================================
top         28 of 30      17 of 20      838 s  clear walk tag bit, entry compare,
                                               finishing beats, park-target
                                               compare, replay split flag
slice       28 of 30      17 of 20      244 s  three kinds of extra data SRAM
                                               read, the transpose write enable
=========== ============= ============= ====== ===================================

On the RTL of commit a22b0db, which admits loads by size behind up to three
requests, ``signoff run signoff/pessac_lsu.toml --only mutants`` caught 24 of 30
and 16 of 20. One survivor of the first draw, in the finishing beats of a head
load, changes the return-port count of a 128-bit load at C and now fails the
last part of ``latency`` (Return beats behind a 128-bit hit below). With that
part ``signoff run signoff/pessac_lsu.toml --only design,bench,mutants -j 2``
took the mutants 1,262 s and caught 25 of 30 and 16 of 20, so the draw over all
modules stays below its bar of 85 %. The other five survivors are rows of the
last table below. Two of them change no signal that reaches a port (a constant
stuck at its own value, and the clear walk's tag bit), and three change only the
cycles in which ``iss_ready`` is high, after a split store or while a miss is in
flight.

On the RTL of commit d1af3f5, which selects the readiness by ``iss_size``
through one gate level, the same command with ``coverage`` took a new draw and
caught 26 of 30 and 16 of 20, so both bars are met. Its survivors are the
admission sum, the clear walk's tag bit, the 32-bit store way behind a parked
operation and the entry compare of the registered eligibility over all
modules, and the finishing beats of a head load, the park-target compare, the
replay split flag and ``miss_quiet`` in ``behind_kept`` in the control draw,
all rows of the tables below. The slice draw on a22b0db caught 27 of 30 and 17
of 20. Its six survivors are a data SRAM's enable held on, a pair's transpose
write enable held on, the clock of a one-plane set's pair inverted, and in the
control draw a data SRAM's enable held on by the read-modify-write flag and the
evict read held on at two points. From the RTL each only adds SRAM reads or
transpose writes that no beat uses, or moves a one-plane set's write half a
cycle, which a zero-delay simulation cannot see. No run was made for them.

On the RTL of commit f54fbc6, which checks the limit on beat 0 behind each
request ahead of a new load, the same command (``top_function_t21b``) took the
mutants 1,399 s and caught 27 of 30 and 17 of 20, with lines covered 1,890 of
1,890 and branches 819 of 824. The RTL of d946d80 gave the same draw, counts
and survivors (``top_function_t21``). Its survivors are of kinds that the tables
below already hold: the clear walk's tag bit (bit 10 again), select bit 4 of
a 32-bit store way of the store readiness and the entry compare of the
registered eligibility over all modules, and the park-target compare, the
replay split flag and ``miss_quiet`` in ``behind_kept`` in the control draw.

On the RTL of ee62ea6, with the bench of 181bd62, CI's mutant check
(``ci_t23b``) drew again and caught 26 of 30 and 18 of 20, with lines covered
1,906 of 1,906 and branches 829 of 834; the RTL of 3880fe5 gave the same draw
and counts (``ci_t23``). Five survivors are of the kinds above: the clear
walk's tag bit, select bit 4 of a 32-bit store way and the entry compare of
the registered eligibility, and the park-target compare and the replay split
flag in the control draw. The sixth holds set 4 busy in the one-plane marks
of the readiness (last table below).

Each survivor was answered first with a search for a check written from the
specification that sees it, and none was found. Every survivor is a row of
the last table below, which now argues each one from the RTL. For the five top
survivors we also ran the mutated netlist of ``build/so_mut_pessac_lsu`` with a
copy of the bench that prints every acceptance, return beat and line-out
message. Each passed all twelve runs there, and the rows give what changed
against the RTL. The clear walk's tag bit and the five slice survivors change
nothing at the ports. The other four top survivors change only the cycles in
which parked operations replay, a replayed store leaves C or a load is
accepted, which the specification leaves free. A test that caught them would
check the implementation's timing and not the specification.

==================================== =============== ==============================================
mutant                               directed part   first failure
==================================== =============== ==============================================
core reset state in ``pclk`` running ``core_reset``  ``APB read of 00c ends with apb_pslverr 0``
busy way of an allocation dropped    ``dirty``       ``load 193 (item 1077, tag 1) beat 0: lane 0
                                                     dword 0 is e1ba6d26, expected fcb31bdc``
store readiness after a failed claim ``store_gap``   ``load 334 (item 1743, tag 14) beat 0: lane 0
                                                     dword 0 is 1ed30ee5, expected 954bd51d``
claim behind C with a miss in flight ``store_gap``   ``load 278 (item 1495, tag 22) beat 0: lane 0
                                                     dword 0 is 03c8c4ca, expected 1daf2266``
finishing beats of a head load       ``latency``     ``hit latency of load 482 (tag 34) is 16
                                                     cycles``
==================================== =============== ==============================================

Store set claims. The mutant check on the RTL of commit 730df92 caught 27 of
30 and 16 of 20, and two of its survivors were in the claim of a set behind C.
Both change data at the ports, so each has a part of ``store_gap`` (Store set
claims above), and neither survives it on signoff's mutated netlist or on a
copy of the RTL with the line changed by hand. With the bench before these
parts both pass every run. With them, ``signoff run -j 2 signoff/pessac_lsu.toml
--only mutants`` on the same RTL took the mutants 807 s and caught 28 of 30 and
17 of 20. Its five survivors (the clear walk's tag bit, the entry compare of
the registered eligibility, bit 0 of a head load's finishing beats, the
park-target compare and the replay split flag) are rows of the last table
below.

- The first holds ``busy_open`` at 0 where the store readiness closes the port
  after a failed claim (``lsu_issue`` line 1233). In the netlist this is only
  the way of a 128-bit first beat while the operation at T1 completes and does
  not stay quiet, which only the third part reaches. The port then takes the
  second beat while the first still waits in the issue data register, and the
  second overwrites it. A copy that holds it at 0 in every way of the line
  fails earlier, in the first claim part (``load 162 (item 917, tag 34) beat
  0: lane 0 dword 0 is ddd0fec4, expected d4bd01b3``).
- The second inverts ``miss_quiet`` in ``behind_kept`` (``lsu_issue`` line
  288), so a claim behind C holds while a miss is outstanding and T1 is quiet.
  The new beat is written into the set of the store at C, which then parks
  behind the miss and, when it replays, writes the new store's data into the
  missed line. On the RTL of a22b0db this mutant is drawn again (112 of the
  control draw) and survives every run. The readiness there counts a set
  behind C only while the miss table and the replay queue are empty, so the
  inverted flag mostly turns such a claim into a failed one, whose beat waits
  in the issue data register, and no run showed lost data.

With the RTL's assertions on, the copies stop at an assertion of ``lsu_issue``
first: the store readiness (line 1304) on the first, and on the second the
check that a set taken behind C is given up at T1 in the next cycle (line
477).

Line-out valid in a core reset. With the reset of the line-out valid register
taken out (``lsu_line_port`` line 62), the register keeps its value through a
core reset and takes ``send_valid`` again only when the line port leaves
reset. No earlier reset came in a cycle with a line-out message, so every
run passed. A copy of the RTL with that line removed now fails the fourth
reset of ``core_reset`` at its second edge (``ret_valid 0 line_out_valid 1
line_in_credit 0 while rst_n is asserted``), and the other eleven runs pass.
The four-state simulation of that copy fails too, because the register keeps
its unknown start value through the power-up reset (``line_out_valid unknown
in 3 samples``), so ``make xcheck-sim-rtl`` now runs in CI as well.

Late core reset read. The APB port answers a core-register access with
``apb_pslverr`` at once when its own copy of the core reset, synchronized into
``pclk``, shows the core in reset. The second reset of ``core_reset`` is
released 10 ps after the ``pclk`` edge that ends the setup phase of a
``STATUS`` read, so the read starts in reset and must end with
``apb_pslverr``. With that copy stuck at running, the port passes the request
on, and the core, out of reset two ``clk`` edges later, takes it and answers it
normally. The bench counts an access as made during the reset when its setup
phase ends while ``rst_n`` is asserted.

Busy way. The mutant drops the victim way of an allocation into miss-table
entry 4 from the busy ways of the operation right behind it, so that operation
must be a miss to the same set, one cycle behind, while the set's other ways
all have allocations in flight. Each of sets 32 to 37 gets three load misses
whose fills the L1 holds, and they take three ways. A load miss in another set
(entry 3) and a partial store miss in a third (entry 4) fill the table, and two
partial stores to new lines of the first set park with no free entry. The L1
then keeps the three lines back and sends the other two fills oldest first.
The two ``STAGE`` operations pass C back to back and wake the load and both
stores, which replay in that order. The first store takes entry 4 and the last
way. The second reaches T1 one cycle later, when the load's entry has just
freed, and must find every way busy and park again. On the mutant it takes the
same way, so one of the two lines is overwritten when the second fill is
written, and its load returns the L1 value. The first set already fails.

The same-line mutant of earlier draws (bit 8 of entry 9's same-line mask
inverted) is caught by ``replay_order``. On a copy of the RTL with that bit
inverted the run fails with ``load 743 (item 3026, tag 39) beat 0: lane 4
dword 0 is e985579d, expected 2afdf574``. A trace of the parks at entries 8
and above in ``divergent`` had shown a store at entry 8 and a younger load of
the same line and lanes at entry 9, so the two entries can hold different
requests of one line once lower entries have freed.

Return beats behind a 128-bit hit. The mutant inverts the size test of the
finishing beats that C registers for a head load (``lsu_coalesce`` line 475),
so a 128-bit load counts two beats and a 64-bit load four while its last
operation is at C and at T. The 64-bit case only lowers the readiness. The
128-bit case raises the limit of the beats that may wait ahead of a new load
at the return port by two, and a load is then taken whose beat 0 comes after
the 14th cycle. That needs return beats still waiting while the 128-bit hit
finishes, which no earlier part gives. The repeated mixes of ``workload`` have
only hits, whose load bound (at most six operations and beats ahead) holds
first, and the 200 loads of ``latency`` are all of 128 bits, which may wait
only two cycles at C. The last part of ``latency`` therefore sends 40 rounds of
two 128-bit load misses with any mask, followed at once by twelve hits of 128
or 32 bits on pinned lines, with the L1 answering in two to six cycles. The
replayed misses return their beats while the hits flow, and every hit is
timed. On a copy of the RTL with the line changed by hand the run fails at
cycle 3,940 with ``hit latency of load 482 (tag 34) is 16 cycles``, and on
signoff's mutated netlist at cycle 3,965 with the same load. The RTL returns
all 790 timed hits of the run within 14 cycles. Eight other seeds of the part
all failed on the copy, each within its first 17 rounds.

========================================== ==========================================================
survivor                                   why no run catches it
========================================== ==========================================================
``lsu_miss``: a constant bit of the park-  On aa3f155 to 713a78c the blocked flag of entry 1 was then
target compare of the blocked flags        loaded when an operation parked in entry 0, not in entry
(aa3f155, 82e2dc3, 713a78c, 730df92)       1. On 730df92 the mutant turns the hold of that flag into
                                           a clear (``lsu_miss`` line 686), so a park in entry 1
                                           leaves the flag low. A blocked operation in entry 1
                                           therefore replays at every chance. It finds the resource
                                           still missing and parks again, or takes a resource before
                                           an older blocked operation of another line. On the older
                                           RTL a flag set on entry 1 by a park in entry 0 held it
                                           only until the next resource event, which always comes,
                                           because a blocked park means that a miss in flight holds
                                           the resource. Same-line order comes from the older and
                                           same-line masks, which the flag does not enter. Only the
                                           timing and order of misses, evicts and fill requests
                                           change, which the specification leaves free. On a copy of
                                           the RTL ``divergent`` ran 52,304 cycles with 585 evicts
                                           and 1,613 fill requests against 52,244, 581 and 1,603,
                                           with the same return data. On the mutant of 713a78c every
                                           run passes, and nine change their cycle count
                                           (``divergent`` 51,994 to 52,314). On that of 730df92 every
                                           run passes, with every timed hit after a fill in
                                           ``replay_order`` within 14 cycles, and nine change their
                                           cycle count (``divergent`` 51,751 to 51,912, ``mix``
                                           11,391 to 11,551).
``lsu_miss``: a constant bit of the entry  Queue entry 9 then never finds its wait for miss-table
compare in the registered eligibility      entry 4 pending (``lsu_miss`` line 528), so an operation
(aa3f155, 713a78c, 730df92, a22b0db)       there that waits for entry 4 replays at once and at every
                                           chance after. It misses at T1 on the line that entry 4
                                           still allocates and parks again. On 730df92 the RTL offers
                                           such an operation from the cycle after entry 4's ``STAGE``
                                           has been taken into C, and a replay is never taken at C
                                           ahead of a ``STAGE`` that is ready (``lsu_coalesce`` line
                                           321), so the two differ only before that cycle. The
                                           eligibility only decides when a parked operation is
                                           offered, and T1 judges every replay again from the tags,
                                           the miss table and the same-line order, so only the number
                                           of replays changes, and with it the cycles in which a
                                           wanted replay holds ``iss_ready`` low while the miss is
                                           outstanding. A trace of the RTL shows such a wait for
                                           1,100 cycles in ``divergent`` and 1,171 in
                                           ``replay_order``. On the mutant their cycle counts move
                                           from 52,354 to 52,524 and from 56,458 to 56,648, and every
                                           check passes. On the mutant of 713a78c every run passes,
                                           and nine change their cycle count (``divergent`` 51,994 to
                                           51,583, ``replay_order`` 56,668 to 56,959). On that of
                                           730df92 every run passes, with every timed hit after a
                                           fill in ``replay_order`` within 14 cycles, and nine change
                                           their cycle count (``divergent`` 51,751 to 51,401,
                                           ``replay_order`` 63,783 to 63,693). On a copy of a22b0db
                                           with the line changed by hand, entry 9 replays before
                                           entry 4's ``STAGE`` 510 times in ``replay_order``, 219 in
                                           ``divergent`` and 23 in ``store_gap``, and every run
                                           passes.
``lsu_tag_pipe``: the row write enable     Rows are then written back unchanged after operations
held on (aa3f155)                          that neither hit nor allocate, which changes no value.
                                           The row that T1 holds is read with the bypasses of every
                                           write decided before it, so it always equals the row as
                                           it will stand. The mutated netlist gives the same cycle
                                           count as the RTL in every run.
``lsu_miss``: the split flag of the replay A replayed store from queue entry 11 is then taken as
select held on (aa3f155, 713a78c)          splitting lane pairs, which costs a hole at C behind it.
                                           The slices find split pairs from the mask themselves, so
                                           the data are unchanged. A trace of the RTL shows 91 and
                                           38 such replays in ``divergent`` and ``replay_order``, and
                                           the mutant gives the same cycle count in every run, so
                                           the hole has delayed nothing there. Where it does, it
                                           costs one cycle, and the specification gives no rate
                                           while misses are outstanding. The hole is counted among
                                           the slots ahead of the head, which the readiness reads,
                                           and a replay is taken only while issue may not accept
                                           and no load waits at the head, so it never delays an
                                           accepted load. A replayed load carries the flag only
                                           into its queue entry, where a store alone uses it. On
                                           the mutant of 713a78c eleven runs give the RTL's
                                           acceptances, beats and line-out messages cycle for
                                           cycle, and in ``divergent`` one of 1,105 acceptances
                                           moves by a cycle, with the same cycle count.
``lsu_miss``: the park condition of the    A parked entry keeps the flags of its previous user, and
replay queue flags inverted (line 429)     an operation that does not park rewrites the flags of
                                           whichever entry its unused queue index names. A parked
                                           operation may then retry before its resource is free, or
                                           its filled way may be chosen again. Both only cost cycles
                                           or a second fill request for the line, which the
                                           specification allows.
``lsu_tag_pipe``: one tag bit of the clear The tag SRAMs are written by a staging write, which
walk set (aa3f155; bit 10 in 713a78c and   writes the whole tag with the valid bit set, and by the
a22b0db)                                   steps of the tag clear and the invalidate walk, whose
                                           write data the mutant changes (``lsu_tag_pipe`` line
                                           118) and which clear the valid bit. A tag is read in
                                           three places. The tag compare needs the valid bit, and
                                           the evict line of an allocation's victim or of a flush
                                           step is used only when that way's dirty bit is set. A
                                           clear step zeroes the dirty bits of its set, and a dirty
                                           bit is set again only by a store hit, which needs the
                                           valid bit, or by a staging write, which rewrites the
                                           tag. The changed bit therefore never reaches a port. On
                                           the mutant of 713a78c every run gives the RTL's
                                           acceptances, beats and line-out messages cycle for
                                           cycle.
``lsu_issue``: the load readiness choice   ``iss_ready`` for a load is then low in every cycle that
for a load at the port with ``ret_ready``  follows one in which a load was offered while
low held off (a93d623)                     ``ret_ready`` was low. Only the acceptance rate changes,
                                           and the specification gives the line rate only while
                                           ``ret_ready`` is high. No request is accepted that the
                                           unchanged RTL would refuse.
``lsu_coalesce``: bit 0 of the finishing   A 64-bit or 128-bit load whose last operation is at C
beats of a head load held at 1 (479b63a,   then counts 3 or 5 beats instead of 2 or 4 toward the
713a78c)                                   limits that hold ``iss_ready``, for the one cycle in
                                           which it is at C. The readiness can only be lower, so
                                           only the acceptance rate can change. The register's own
                                           assertion fails on it, but the mutant check runs without
                                           assertions. Without them ``workload`` runs 2,401 line
                                           operations in 2,503 cycles on the mutant, as on the RTL.
                                           On 713a78c we traced 360 groups of two to five
                                           back-to-back hits of every size, each group starting
                                           from an idle block. In 120 groups one to three loads are
                                           accepted a cycle later (the third of three 128-bit loads
                                           at the seventh cycle instead of the sixth), and no
                                           return beat moves. A stream of 200 back-to-back 128-bit hits also
                                           returns every beat at the RTL's edge. The specification
                                           lets ``iss_ready`` fall at any time and gives no figure
                                           that a later acceptance with unchanged beats breaks.
``lsu_issue``: bit 0 of the sum of         The bound ``W + B <= 6`` of the plan (Flow control) is
operations and beats ahead inverted in the formed for each outcome of C. The mutant changes it in the
outcome with C idle and a 32-bit load      outcome in which C takes nothing and a 32-bit load is
taken behind the head (a22b0db, line 1090) taken behind the head, so a sum of 7 passes and a sum of 6
                                           fails. A load is taken while C is idle only in the cycle
                                           after a split store's operation, because holes wait while
                                           issue may accept, a divergent request closes the port, a
                                           store that is still receiving beats holds it, and a head
                                           that waits for replay queue room has closed it too. In
                                           that cycle ``ahead_ready`` still counts the empty cycle
                                           (``lsu_coalesce`` line 515), so W is one higher than the
                                           operations that wait after the release in the next cycle.
                                           A sum of 7 then stands for 6, and a load taken on it meets
                                           the bound, while a sum of 6 only makes the next load wait
                                           a cycle. On a copy of the RTL with the line changed by
                                           hand, 504 rounds of a split store, a 64-bit load and a
                                           32-bit store with a pair mask in either order, and two
                                           loads, gave 288 loads taken a cycle earlier than on the
                                           RTL, none with a latency above 13 cycles. The 243 repeated
                                           mixes of four requests with one split store take the same
                                           cycles on the copy as on the RTL, or one more, with each
                                           split operation counted as two cycles. The specification
                                           gives the line rate only for masks that cover both lanes
                                           of every pair.
``lsu_issue``: select bit 4 (a 32-bit      The readiness of a 32-bit store beat is chosen by the
store at the port) of the 32-bit store way port's one-hot code for each outcome at T. The mutant
select for ``d_store_done`` low and a T1   inverts the bit in the outcome in which the operation at
that is not quiet inverted (a22b0db,       T1 parks or evicts without completing a store. An
``lsu_one_hot_select`` line 15)            operation that parks behind its line holds the port in the
                                           next cycle anyway, and a flush step comes only during a
                                           walk, so the mutant counts only behind a load that
                                           allocates or an operation that finds no miss resource,
                                           with a miss in flight. With a 32-bit store at the port the
                                           next 32-bit store is refused for a cycle. With another
                                           request there, the outcome of a taken 32-bit store is
                                           added to its own. That outcome is stricter in the store
                                           sets and differs otherwise only in the replay queue room
                                           of a new head, which counts two slots for the store
                                           instead of four for a 128-bit load, and C keeps any head
                                           until the queue has room. Only the cycles in which a store
                                           is accepted change, and the specification gives no rate
                                           while misses are outstanding. A copy of the readiness with
                                           the mutant beside the RTL's shows such cycles in every
                                           run, and the mutant passes all twelve runs.
``lsu_issue``: one-plane set 4 held busy   In the readiness marks (ee62ea6, line 1126) the mutant
                                           marks set 4 open for the next cycle only when its last
                                           operation is at C or at T, and no longer when it is free.
                                           The readiness of a 32-bit store is the four-plane marks or
                                           the one-plane marks, so the mutant refuses a 32-bit store
                                           only in a cycle in which set 4 alone is open, and the
                                           port's choice of set is unchanged. Only the cycles in
                                           which a store is accepted change. A bench built on a copy
                                           of the RTL of 3880fe5 with the mutant ran the scratch
                                           sweep of Repeated mixes: every mix of up to six requests
                                           with no credit kept and of up to five with 6 and 8 kept
                                           reaches 1.000, as on the RTL, so the line rate of the
                                           specification does not see it.
``lsu_issue``: the busy flag of the 64-bit The busy flag of every load class is the constant 0
load class stuck at 0 (a22b0db, line 1336) (``g_load``), because only a store takes a set, so the
                                           mutant changes no signal. The tool gave up its proof of
                                           this within its time.
``lsu_slice``: extra data SRAM reads (the  The write enables are unchanged, so only reads are added
read enable forced on for a lane pair, for and no stored word changes. A data SRAM's read data
every load or for every operation; in      change at the edge after each enabled cycle and are used
713a78c the enable of pair 3 and the       only in the cycle right after the read that they need:
read-modify-write term of pair 2 stuck at  by the transpose bank write of a load, by the kept dwords
1, the evict flag stuck at 1 in the data   of a read-modify-write, and by the spine, which captures
array and in the slice's operation         the evict quarter at the edge that ``ev_capture`` marks.
register)                                  An extra read changes them only from the edge after it,
                                           when each of these users has taken its own read. Every
                                           slice run passes with every read, evict and flush check.
``slice_transpose``: a load writes the     The mutant sets the write enable of every transpose bank
banks of unmasked lane pairs (bit 1 of     for every load (``slice_transpose`` line 51). The bank's
the pair's mask stuck at 1 in 713a78c)     write mask comes from ``write_lanes``, a register of its
                                           own that still holds the pair's two mask bits, so it is
                                           zero for a pair outside the mask and the masked write
                                           changes no bit. The return select zeroes lanes outside
                                           the mask in any case.
========================================== ==========================================================

Scan shift and reset simulations
--------------------------------

Two scripts of our own cover what the bench and sign-off leave out. Both run
outside CI, from ``make scan-sim`` and ``make xcheck-sim``.

``scripts/scan_sim.py`` shifts every chain of a netlist in shift mode
(``scan_en`` and ``test_mode`` at 1). It first traces each chain back from its
``scan_out`` to a ``scan_in``, through the slice instances at the top. Every
cell on the way must reduce to a buffer or an inverter once ``scan_en``,
``test_mode`` and the tie cells are propagated, every flip-flop must take its
scan input and have its clear and preset held off, and every flip-flop of the
netlist must sit on exactly one chain. The trace gives each chain's length and
whether it inverts. The chains invert wherever they have an odd number of
QN-only flip-flops (``SDFH*``, and the ``DFFASRHQN`` pair of each reset
synchronizer). Verilator then builds the netlist with timing-free cell models,
which Yosys writes from the kit's Liberty functions, and the clock gate and
SRAM models in ``tb/cells`` and ``tb/macros``. The bench (``tb/scan``) drives
``clk`` and ``pclk`` as one 100 MHz shift clock, holds every other input low,
and feeds each chain its own random stream for the longest chain plus 1,024
cycles. For each chain it finds the shortest delay and the inversion under which
the output repeats the input for all of the last 1,024 bits or more. The check
passes when every chain's delay equals its traced length, with the same
inversion. The trace alone would miss a clock gate that stays closed, and the
shift alone would accept a chain that skips a flip-flop.

Halfway through the shift the bench stops the clock low, lowers ``scan_en``
for one shift period, raises it again and restarts the clock one period later.
No edge comes while ``scan_en`` is low, so every chain must keep its contents
across the stop, and the scan muxes and clock gates must follow ``scan_en``
back. A monitor (``scan_enable_check``) prints a ``SCAN FAIL`` line for every
rising clock edge that comes less than 10 ns after a change of ``scan_en``,
which is the tester rule of the interface's test section and the reason for the
multicycle path from ``scan_en`` in the flow constraints. The script fails on
such a line, and also when the monitor's summary is missing or counts fewer
than two changes. With ``--scan-en-setup 1`` the clock restarts 1 ns after the
rise, and the run must fail.

``scripts/xcheck_sim.py`` runs a four-state simulation of the top in Icarus
Verilog (``tb/xcheck``). Every register and SRAM word starts unknown, the clocks
run (``clk`` at 1 ns, ``pclk`` at 10.01 ns), and every input is held idle
(``ret_ready`` high, test inputs low). Both resets are applied from power-up,
then a core reset alone and an APB reset alone. In each phase, each output below
is sampled on every falling edge of its clock from the first rising edge after
its own reset is released, for 300 ``pclk`` cycles (3,000 ``clk`` cycles). The
other domain is sampled throughout. A phase fails when any sample is unknown or
when a domain was never sampled.

=============== ==================================================================
domain          outputs
=============== ==================================================================
``clk``         ``iss_ready``, ``ret_valid``, ``ret_last``, ``line_out_valid``,
                ``line_out_write``, ``line_in_credit``, ``scan_out[19:0]``
``pclk``        ``apb_pready``, ``apb_pslverr``, ``scan_out[20]``
=============== ==================================================================

The RTL is the default source. Icarus accepts it with ``-g2012`` and only warns
that some ``always_comb`` blocks become sensitive to whole vectors. The same
bench also runs on the synthesized netlists (``make xcheck-sim-netlist``), where
an unknown condition reaches the outputs that an ``if`` in the RTL hides.

================================= ========================== ======================================
run                               result                     cause
================================= ========================== ======================================
``scan-sim``, slice and top       fail: two drivers on each  the tie-off of ``scan_out`` in the RTL
                                  stitched ``scan_out`` bit  is left on a net that the netlist
                                                             writer names after the port bit
``scan-sim``, without those ties  pass, 21 chains            none
``xcheck-sim``, RTL before the    fail: ``ret_last`` and     both registers are loaded only with a
resets of ``ret_last`` and        ``line_out_write`` unknown transfer and have no reset
``line_out_write``                in every phase
``xcheck-sim-netlist`` with the   fail: also ``iss_ready``,  the request and acknowledge toggles of
toggle handshake                  ``line_out_valid`` and     the APB handshake have no reset
                                  ``ret_valid`` (5 of 30
                                  outputs at power-up)
``xcheck-sim``, RTL with the      fail: ``line_out_valid``   the register keeps its unknown start
reset of the line-out valid       unknown in 3 samples after value through the reset and takes
removed                           power-up                   ``send_valid`` at the fourth edge
                                                             after the release
``xcheck-sim``, RTL               pass, three phases         none
``xcheck-sim-netlist``            pass, three phases         none
================================= ========================== ======================================

The last two rows are from the four-phase handshake, whose request an APB reset
clears and whose acknowledge follows the synchronized request. The row before
them is the synthesized netlist of the toggle handshake, run with the same
slice netlist.

The chains found on the placed netlists are below. They agree with the counts
that the stitching steps log, plus the two synchronizer flip-flops at the head
of chains 16 and 20.

=============== ============ ========== ==========================================
chains          flip-flops   inverted   netlist
=============== ============ ========== ==========================================
0 to 2 of a     1,302 each   no         slice, written from the global-route
slice                                   database
3 of a slice    1,299        yes        slice
16              3,367        no         top, written from the placed database
17, 18          3,365 each   yes        top
19              3,362        no         top
20 (``pclk``)   83           no         top
=============== ============ ========== ==========================================

The runs on bad inputs and the details of these results are in the record of
the checks. Capture in scan mode, the shift on the routed netlists and the
reset sequence with traffic in flight are not simulated by either script.

Layout targets
--------------

Several targets of the specification are not measured by sign-off. Short
scripts of our own measure them on a database, by default the final one of
each level, and ``make targets`` runs them all, each whatever the others gave.
Each script prints its figure, writes it as ``KEY VALUE`` to
``build/targets/KEY.txt``, and exits with 1 when the target is missed. It exits
with 2, and leaves no figures file, when it cannot measure (a missing file, a
database of the other level, an unparsed line). A miss stands in
``signoff/pending`` under its key. Any placed or clock-tree database can be
given instead of the final one (``TARGET_SLICE_DB``, ``TARGET_TOP_DB``).

======================== ================================ ============================== ==========================
target                   key                              passes when                    make target
======================== ================================ ============================== ==========================
slice utilization        ``slice_utilization_pct``        54 +- 1, placed                ``target-slice-utilization``
slice outline            ``slice_aspect_ratio``           1.5 +- 0.1                     ``target-slice-aspect``
channel between slices   ``top_channel_um``               at most 12                     ``target-top-channel``
SLVT cells               ``slvt_pct_lsu_slice``,          at most 25 at each level       ``target-slvt-slice``,
                         ``slvt_pct_pessac_lsu``                                         ``target-slvt-top``
hold cells               ``hold_buffer_pct_lsu_slice``,   under 8 in the slice, under    ``target-hold-slice``,
                         ``hold_buffer_pct_pessac_lsu``   10 at the top                  ``target-hold-top``
keep-out                 ``top_keepout_intrusions``       0                              ``target-top-keepout``
H-tree tap spread        ``tap_spread_ps``                at most 20 at SS and at FF     ``target-tap-spread``
clock insertion and skew ``clock_insertion_ps``,          at most 595 and 100, flat at   ``target-clock``
                         ``clock_skew_ps``                SS                             
======================== ================================ ============================== ==========================

``scripts/layout_targets.py`` reads the database in OpenROAD's Python and
counts as follows:

- Utilization is the area of the standard cells, taps and macros over the core
  area, with fillers and decaps left out. It is judged on the placed slice
  (``4_place.odb``), before the clock tree and the repairs that follow it, because
  the outline is derived from the cells that placement holds. The outline moves
  in steps of 1.728 um in width and 2.16 um in height, which set utilization to
  within about 0.3 points, so we allow 1 point. The figure of the final
  database is printed beside it and is not judged, since the tree, the repairs
  and the hold cells add about 500 um² after placement.
- The outline ratio is the die's width over its height. The specification asks
  for about 1.5:1, and the grid steps move it by about 0.02, so we allow 0.1.
- The channel is the gap between the west and east slice of each row, and the
  wider of the two counts. The spine band between the rows carries logic and
  is not a channel.
- SLVT and hold cell shares count the level's own standard cells, without
  fillers, decaps, taps and macros. SLVT is counted by cells and hold cells by
  area. A hold cell is one that ``repair_timing -hold`` inserted, which names
  it ``hold<N>``, or an ``HB`` delay cell, which the flow allows only during
  hold repair.
- The keep-out box is derived from the database as the floorplan script
  derives it (30% of the die width, on the spine centre line, widened outward
  to the site and row grid), and the script fails unless a hard placement
  blockage has exactly that box, so the two cannot drift apart. Every instance
  that overlaps the box counts, and so does every wire, via, special wire and
  pin shape on M1 to M7.

``scripts/tap_spread.py`` reads the tap report that ``make top-htree`` writes
(``runs/pessac_lsu_taps.rpt``). Every line of the tap table must parse, each
slice must have exactly one tap, and the spread that the report states must
agree with the arrivals listed, within the 0.1 ps of their rounding. The figure
is the worse of the two corners.

Flat timing
-----------

Sign-off times the top with the slice's timing views, and the slices alone
with their own budgets, so no run of it sees a path across a slice edge as
built. ``scripts/flat_timing.py`` times the whole design flat in OpenSTA
(``sta``), from both levels' final netlists, at SS and at FF, in both modes.
``make flat-timing`` writes its reports to ``build/flat/MODE_CORNER/`` and its
figures to ``build/targets/flat_timing.txt``.

The netlists and parasitics are those of each level's sign-off run
(``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` in its out
folder). They are the netlist and the extraction that sign-off timed, one per
corner, with the via resistances that sign-off adds, so the flat figures and
sign-off's own rest on the same layout data. ``--flow`` reads the final
stages' ``6_final.v`` and ``6_final.spef`` instead (OpenROAD's extraction with
the platform's rules), for work before a sign-off run.

Each session loads one corner, because a session with several mixes their
clock arrivals. It reads the top's Liberty lists from ORFS without the slice's
timing views, so that ``lsu_slice`` links to the slice netlist as a module.
OpenSTA keeps one parasitic network for each driver, so a slice SPEF read with
``read_spef -path`` would lose the slice's side of every net that crosses a
slice pin, the pin-to-buffer wire of an input and the buffer-to-pin wire of an
output among them. ``scripts/spef_join.py`` therefore joins the top's SPEF and
four renamed copies of the slice's into one SPEF of the flat design, in which
each crossing net is one network from its driver through the slice pin to
every load. The session reads that file. The clock
gate cells get a run-time copy of their Liberty file in ``build/flat``, in which
the condition of the conditional fall arc is dropped. OpenSTA otherwise
disables the gate's plain arc wherever that condition holds, so a gate held
open by ``scan_en`` passes no rising edge and its registers go untimed.

The constraints are ``flow/pessac_lsu/flat.sdc``. It reads the top's SDC,
which names only top ports, clocks and library cells and so fits the flat
design, and adds the 10% derates of the slice's data SRAMs and transpose banks.
The slice's own SDC is not read, because its clock and port budgets name slice
ports, which are module pins here. ``at_mean_arrival`` then takes the mean over
the spine and slice registers together, as a flat sign-off would. The SDC is
read with propagated clocks, and the parasitics are read again after it, since
the timer keeps the reduced nets that it built for the first arrival.

A session fails when:

- the timer gives any warning (an SDC name that matches nothing, a port that
  the two netlists do not share) other than the kit's own Liberty warning about
  timing groups on output ports, or ``check_setup`` reports anything;
- a driver with a load has no parasitics or only some;
- setup or hold slack is negative anywhere;
- a slice port bit that the mode moves is not timed. Each bit except ``clk``
  is classed by the leaf loads of its net on the receiving side: timed,
  unloaded, driven by a constant, or untimed when its loads carry no slack. The
  functional mode must time every ``op_``, ``st_``, ``fill_``, ``rd_``, ``ld_``,
  ``ev_`` and ``rst_n`` bit that is loaded and not constant, and the shift mode
  every loaded ``scan_in`` and ``scan_out`` bit. ``scan_en`` and ``test_mode``
  are held by case analysis in both.

The functional session at SS also gives the clock figures: the latest arrival
of ``clk`` at a flip-flop, and its spread, over every flip-flop of the spine and
of the four slices. The SRAM clock pins are left out, because they are clocked
ahead of their registers on purpose.

=========================== ===================================================
report                      contents
=========================== ===================================================
``setup.rpt``, ``hold.rpt`` the 20 worst paths of each path group
``boundary_setup.rpt``,     the 20 worst paths of each group through a slice
``boundary_hold.rpt``       port
``boundary_bits.rpt``       class and worst setup and hold slack of every slice
                            port bit
``clock_arrivals.rpt``      the arrival of ``clk`` at every flip-flop
``check_setup.rpt``,        the timer's own checks
``annotation.rpt``
=========================== ===================================================

The figures are ``flat_setup_wns_ps_MODE_CORNER``,
``flat_hold_wns_ps_MODE_CORNER``, ``flat_boundary_setup_wns_ps_MODE_CORNER``,
``flat_boundary_hold_wns_ps_MODE_CORNER``, ``flat_boundary_untimed_MODE_CORNER``
(corners ``ss`` and ``ff``), ``clock_insertion_ps`` and ``clock_skew_ps``.
``--no-parasitics`` and ``--ideal-clocks`` try the sessions on databases that
are not routed or have no clock tree. Such a run always fails, and its keys
end in ``_trial``.

``make signoff`` runs ``scripts/signoff.sh``, outside CI. It builds the slice
to its GDS and views and the top to its GDS, runs sign-off on the slice and
then on the top, each in its own out folder under ``build/signoff``, and then
the scan shift and four-state simulations, the layout targets and flat timing.
It goes on after a failure and prints every step's result and every figure at
the end. A level passes only with ``SIGNOFF PASS``, and the script exits with 1
unless every step passed.

Not checked
-----------

The way that a miss takes, and the time at which a miss, evict or fill request
goes out, are free in the specification and not checked. The end of a walk is
not seen exactly, so a request accepted between the start of the last ``STATUS``
read that precedes a busy ``CONTROL`` read and the read that shows zero is not
checked. ``STATUS`` is checked right after a core reset only for the tag clear
bit, and the ``apb_pslverr`` of a write to a read-only core register is not
checked, because the specification gives none. The number of wait states of a
core-register access is not checked, nor is hit throughput while misses are
outstanding, because the specification gives no figure for either. ``MISSES`` is
compared with the fill requests only on traffic without full-line stores,
because the bench cannot tell whether such a store missed. The bench holds
the test inputs low, so scan is exercised only by the scan shift simulation.
