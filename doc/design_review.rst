Pessac-LSU design review
========================

Before design work the plan was reviewed twice, against the requirements and
the plan alone. Each row is a case that was shown to fail, with its severity,
the fix now in the specification and the bench run, model or script that covers
it. R1 to R11 come from the first review and S1 to S5 from the second.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full-line store misses on a set whose victim is dirty. It needs no
       fill, so its one data-array cycle would have to read the victim and
       write the new line, and the single-port 256x64 macro can do only one.
     - serious
     - Every allocating operation reads its dirty victim in its own D cycle.
       Store and fill data merge in the staging entry, and a later ``STAGE``
       operation writes the line together with its tag.
     - ``+test=dirty``, ``model/tag_pipeline.m``
   * - R2
     - A 128-bit load whose 32 lanes have different offsets becomes 128 line
       operations. Once the miss table is full, the later misses have nowhere
       to go, and nothing after C can stop them.
     - serious
     - Nothing stalls after C. C releases an operation only when the replay
       queue can take every operation that may still reach T1, and a miss
       without an entry, an evict slot or line-out credits parks there and
       retries.
     - ``+test=divergent``, ``model/tag_pipeline.m``
   * - R3
     - Two partial stores miss and each keeps a store assembly set while its
       fill is outstanding. A third store hits and reuses the first set, and
       the first store later writes the third store's data into its line.
     - serious
     - A store that misses, or meets a line in the miss table, merges its
       dwords into the staging entry with a dword mask. Parking (S1) and set
       lifetime (S4) complete the fix.
     - ``+test=masks``
   * - R4
     - ``ret_ready`` falls while beat 0 of a 128-bit load is in the return
       register and beats 1 and 2 are in flight. The slices cannot be stopped
       in time, and two beats are lost.
     - serious
     - A slot group is kept until the load's last beat is accepted. Beats in
       flight while ``ret_valid`` waits are dropped and read again, so no
       1,024-bit skid buffer is needed.
     - ``+test=ret_stall``
   * - R5
     - After a core reset alone, the L1 answers a request made before the
       reset with an id that a new miss now owns, and the new line takes the
       old data. Credits passed as pulses at reset are lost when the two sides
       leave reset one edge apart.
     - serious
     - Both credit counters reset to the receiver's depth, and no credit is
       passed at reset. The L1 is reset by the same ``rst_n`` and drops the
       responses to earlier requests. A fill with no open request is dropped,
       credited and flagged.
     - ``+test=core_reset``, ``+test=apb``, ``model/line_port.m``
   * - R6
     - A 128-bit hit accepted right behind a 128-bit store, or behind misses
       whose tag writes and replays take the tag port, returns beat 0 after 15
       to 20 cycles, because the extra cycles fell on accepted operations.
     - serious
     - Allocation writes no tag. The tag SRAM is written only with the staging
       entry, and the miss table masks the victim way at T1. Holes are made at
       C by holding ``iss_ready`` low, and a load is accepted only with at most
       two operations or holes ahead of it.
     - ``+test=latency``, ``+test=workload``, ``model/tag_pipeline.m``
   * - R7
     - In a 128-bit load, lane 0 has offset 1 and the other lanes offset 0. One
       operation on line base+1 would carry plane 0 of lane 0 and plane 1 of
       lanes 6 and 7, which both map to transpose bank 0 in the same cycle.
     - serious
     - One line operation per pair of line and dword index k, and each
       operation writes one plane.
     - ``+test=divergent``
   * - R8
     - A spine register and a slice register share only the root of the clock
       tree. The 5% OCV then acts on both full insertions of up to 595 ps, and
       with the allowed skew the boundary paths need several hold buffers per
       bit, beyond the top's 10% hold-buffer area.
     - serious
     - The spine registers that launch into or capture from a slice stand in
       front of it and hang from that slice's tap, balanced to the slice's
       latency and within 30 ps of its port registers.
     - flat timing script (hold on every boundary path at SS and FF),
       hold-buffer area script at both levels
   * - R9
     - In a 30 um spine, about 9,000 flip-flops and 9,000 other cells reach
       about 60% after repair, denser than the slices, while 2,048 bits cross
       its middle.
     - serious
     - The spine is 40 um tall and the die about 290 x 226 um. The long
       west-east buses run on M6 over the slices.
     - floorplan check script (utilization), global-route overflow of the
       top's placement run
   * - R10
     - The east slices are mirrored at x = 150 in a 290 um die. Their M5 pins
       land 8 nm off the top's tracks, and about 2,200 pins cannot be reached.
     - minor
     - The slice outline is a multiple of the site, row and track pitches. The
       east column and north row are placed at the first site or row step at
       which every pin of both their orientations lies on a top track.
     - floorplan check script (every slice pin on a top track in all four
       orientations)
   * - R11
     - The reset synchronizers need an asynchronous clear, which no ASAP7 scan
       flip-flop has, so not every flip-flop could be on a chain.
     - minor
     - The synchronizer flip-flops keep their clear and reach their chain
       through a scan mux in their wrapper. ``test_mode`` holds the clear
       inactive.
     - scan shift simulation through every chain
   * - S1
     - A store reaches a line whose miss has a load waiting for it. Held at C,
       the store blocks the ``STAGE`` hole that the fill needs, and the
       pipeline deadlocks.
     - serious
     - The store parks in the replay queue behind the load and keeps its store
       set.
     - ``+test=store_gap``, ``+test=latency``, ``model/tag_pipeline.m``
   * - S2
     - A divergent load with lanes 0 and 1 in different lines writes the pair's
       transpose word twice, and the second write overwrites the neighbouring
       lane.
     - serious
     - The 64x64 register-file macro has a bit write mask, and each load
       operation writes only its own lanes' dwords.
     - ``+test=divergent``, ``+test=masks``
   * - S3
     - A gap between a store's beats lets one of its operations reach D before
       the beat that fills its plane, and a stale plane is written.
     - serious
     - A store's operations enter C only after its last beat. Three store
       assembly sets keep stores streaming.
     - ``+test=store_gap``, ``model/tag_pipeline.m``
   * - S4
     - A store parks while the miss table is full and its store set is freed.
       A later store reuses the set, and the parked store writes the later
       data when it replays.
     - serious
     - A set stays allocated until every operation of its store has completed
       at T1, or until its last operation is at C and certain to complete, so
       that this operation reads its plane at D no later than a new beat
       lands. A first beat whose set is not yet freed waits in the issue
       register, with ``iss_ready`` low, until it is.
     - ``+test=store_gap``, ``model/tag_pipeline.m``
   * - S5
     - A full-line store needs no fill and frees its staging entry without a
       ``line_in`` transfer. A credit for each freed entry then gives the L1
       more credits than there are entries.
     - serious
     - One ``line_in_credit`` pulse for each ``line_in`` transfer, after its data
       has been taken or dropped.
     - ``+test=store_gap``, ``model/line_port.m``, ``model/tag_pipeline.m``
   * - S6
     - The issue budgets leave 200 ps for ``iss_store`` to ``iss_ready`` and
       570 ps from a register, but ``iss_ready`` was formed in the cycle from
       the queue, return and replay counts. The first placements missed by
       about 700 ps.
     - serious
     - Readiness is registered for each kind of request and computed one cycle
       ahead for every outcome of C, the port, ``ret_ready`` and T. Holes wait
       while a request may be accepted. Neither the hit latency of 14 nor the
       line rate of 95% changes.
     - ``+test=workload``, ``+test=latency``, ``+test=mix``
   * - S7
     - Every request-queue entry held all 32 lane offsets (1,152 flip-flops),
       which only a request with several offsets uses after acceptance, and the
       head's pop drove their shift.
     - moderate
     - A request with several offsets is the last one accepted until it pops,
       and one 384-bit register holds its offsets. Uniform traffic is
       unaffected.
     - ``+test=divergent``, ``+test=mix``
   * - S8
     - The request and acknowledge toggles of the APB handshake had no reset,
       so a four-state simulation of the netlist showed ``iss_ready``,
       ``ret_valid`` and ``line_out_valid`` unknown after reset. A plain reset
       of one toggle makes an answered request look new: after an APB reset
       alone the core takes the last ``ERROR`` clear again and loses a fill
       error flagged since.
     - serious
     - A four-phase handshake. An APB reset drops the request, the core's
       acknowledge follows the synchronized request in every cycle and needs no
       reset, and a new request waits until the acknowledge has fallen. A
       request is taken at most once under either reset alone, and both are
       known after a reset of both domains.
     - ``+test=apb_reset``, ``+test=core_reset``, ``make xcheck-sim-netlist``
   * - S9
     - At the top placement the T1 decision reached the 448 dirty and
       pseudo-LRU flip-flops, the miss-table entries and the line-out message
       queue through their write enables, 265 to 280 ps late, and the lane
       masks from the issue pins ran to the load table in the middle of the
       spine.
     - moderate
     - T1 writes its row update, its line-out messages and the load table one
       edge later from registers, and the free miss-table entry takes the
       operation at T1 in every cycle. A T1 read of the row that the update
       register still holds takes the register, and the messages' credits are
       counted from T1, so no decision sees a stale value.
     - ``+test=dirty``, ``+test=store_gap``, ``+test=mix``
   * - S10
     - At the top placement of 40ffbe7 the tag compare reached the four
       slices' ``op_valid`` registers through the T1 decision and the wire to
       all four port bands, 58 to 94 ps late.
     - moderate
     - Each slice port registers the hit and the operation's validity for a
       hit and for a miss, and selects after the registers, so ``op_valid``
       crosses to the slice through one gate. The slice input budget keeps
       600 ps outside the slice for it. An assertion holds the two registered
       values to the decision in every cycle.
     - every ``make sim`` run, ``top_place_rtl5``

The first review also worked through the lane and slice placement of every
dword, the bank rotation for uniform accesses, the 9 and 12 edge hit latencies,
the tag word against the 64x28 macro, the slice outline, the pin counts and the
keep-out box, and found them sound.

Review of the repairs after the freeze
--------------------------------------

Three rules changed after the RTL freeze: the claim of store assembly sets, the
order of parking and replay with the interface's condition for a miss in
flight, and the counting of ``HITS`` and ``MISSES``. They were reviewed again
against the requirements, the plan and the interface document alone. The
reviewers worked V1 to V9 on paper. V1 and V2 were then run on the RTL with
the bench in a probe (``probe_review_a`` in ``runs/runs.csv``). Its stimulus
generator and a trace switch of the bench are outside the tree, so the probe
is not repeated by ``make``. V2 is fixed, and its cases are bench parts now.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Three 128-bit loads wait for the fill of one line. Their replays enter C
       back to back and their beats fill the return port from f+12 to f+23,
       so a 32-bit hit accepted at f+8 would return at f+24.
     - none on the RTL
     - The RTL holds ``iss_ready`` low from f+3 to f+9 and takes the hit at
       f+10, 14 cycles before its beat. In 156 probe cases (2 to 4 waiting
       64-bit or 128-bit loads, the hit offered at every cycle from f to f+12)
       the worst is 14. The plan does not state the rule that closes the
       port, so the row is open as a document fault.
     - ``probe_review_a``, no bench part
   * - V2
     - All-hit traffic with whole lane pairs runs below the line rate of at
       least 0.95 line operations a cycle over 2,500 cycles (interface
       specification, Performance) for some repeating mixes.
     - serious
     - Fixed. The probe measured 0.86 for stores of 32, 32 and 128 bits, 0.88
       for 32, 32, 32 and 128, 0.78 for a 128-bit store and three 32-bit
       loads, and 0.75 for a 128-bit store and two 32-bit loads. The operations
       of a 128-bit store wait at C for its last beat, so C runs three cycles
       behind the port, loads were refused behind more than two operations
       and the three store sets could not cover the stores in flight. Loads
       are now admitted by size behind up to three requests, the queue has
       four entries, and each slice has two one-plane store sets for 32-bit
       stores. The same mixes now reach 1.00, also while the L1 holds every
       line-out credit (plan, Flow control).
     - ``+test=workload`` (143 repeated mixes), ``+test=core_reset`` (32-bit
       stores with 6, 7 and 8 line-out credits held)
   * - V3
     - A store splits a lane pair, and the next store claims its set behind C.
       The new beat is written at the old store's D, and the merged write of
       the split pair comes at D+1. The plan does not say whether the slice
       keeps the store data from D.
     - minor
     - Open. The plan must state which cycle reads the set for the merged
       write, and the slice must be checked against it.
     - none yet
   * - V4
     - A miss that first parks for want of a miss-table entry and allocates
       later can be counted at either pass. The register table names no bits
       for ``HITS``, ``MISSES`` and ``EVICTS``.
     - minor
     - Open. State the counting pass and bits 31:0.
     - none yet
   * - V5
     - "In the cache" cannot be decided at the ports, because the victim way
       of an earlier miss to the same set is free within the rules.
     - minor
     - Open. State the condition after the fact: no fill request of the
       load's lines before its beat 0.
     - none yet
   * - V6
     - Oldest-first replay does not give the plan's "consecutive cycles" for
       the entries of one line when another line's entry is older, and the
       rank of ``STAGE`` holes among replays is not stated.
     - minor
     - Open. Order and data are unaffected. The wording must say "oldest
       eligible entry first" and "in order".
     - none yet
   * - V7
     - The plan does not say at which stage a ``STAGE`` writes the tag. A
       replay right behind it must read the new tag, or its line is allocated
       a second time.
     - minor
     - Open. State the tag write at the ``STAGE``'s T0 and the release of its
       miss-table entry at its T1.
     - none yet
   * - V8
     - A flush or invalidate requested while a store is half taken. One
       reading of the interface closes the port before the store's remaining
       beats, and the walk then waits for ever.
     - minor
     - Open. State that the remaining beats of a begun store are taken first.
     - none yet
   * - V9
     - A core reset between the beats of a store. The interface does not say
       that the issuer must start again from beat 0.
     - minor
     - Open. State it beside the L1's reset behaviour.
     - none yet

This review also found sound the claimed store rate of 32-bit streams and of
streams of one size, the conditions of a claim behind C and the held beat
after a failed claim, the fill timeline and port hold after a fill, the lookup
of older queue entries only, the whole-line store rule, the 9, 10, 12 and 14
cycle hit figures, and that each line operation is counted once apart from V4.

Review of the line-rate repair
------------------------------

The repair of the line rate (loads admitted by size behind up to three
requests, four queue entries, five readiness registers, two one-plane store
sets in each slice, and the release at T counted without the credit condition)
was reviewed against the requirements, the plan and the interface document,
and then against the RTL of a22b0db with stimulus written for the review
outside the tree. About 20,000 timed hits of random and enumerated mixes,
misses, replays, held credits and core resets were run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Hits on warm lines: 32-bit loads at edges 0 and 1, a 128-bit load at 2,
       a 128-bit load at 4, ``ret_ready`` low at edge 10 alone, a 32-bit load
       at 10 and one at 11, ``ret_ready`` high from 11. The beats in flight are
       dropped and read again, and beat 0 of the load taken at 11 leaves at 26,
       15 cycles after acceptance. The load readiness for edge 11 used the
       limit of the dropped-beat outcome, which allows one beat too many. The
       RTL of 455d6d1 does the same. The bench times a hit only after
       ``ret_ready`` has been high for a drain time, so it never saw this.
     - serious
     - Fixed. The load readiness formed with ``ret_ready`` low and
       ``ret_valid`` high counts the beats that wait (the dropped count when a
       beat arrives) against a limit of 9 instead of 10, because the launch
       of a first beat is then held for a cycle (plan, Flow control).
     - ``+test=ret_stall``, which times every hit while ``ret_ready`` is high
       from its acceptance
   * - W2
     - The plan counted only the beats of the head and of the loads between
       it and a new load. Three 128-bit loads replay on one line, and a 32-bit
       hit accepted two edges after the last replay finds the queue empty,
       but its beat 0 cannot leave before the other loads' 12 beats. The RTL
       refuses it through limits on beats past the queue.
     - minor
     - The plan (Flow control) states those limits.
     - the review's runs (40 cases, worst 14)
   * - W3
     - The plan said that return beats are scheduled at C, so that a hit's
       beats never wait for another load's. A 32-bit hit right behind a
       128-bit one returns after the 128-bit load's four beats.
     - minor
     - The plan states the order at T1 and the bound through the admission
       limits.
     - ``+test=workload``, ``+test=latency``

The review found sound: the plan's admission rule for every order of up to
five requests of every kind and size with ``ret_ready`` high, the one-plane
sets (taken only when free, freed when the last operation completes at T1,
kept by parked operations, counted for every group of a divergent 32-bit
store, named through the replay queue), the four-plane set counted open
without the credit condition (18 to 37 failed releases a run with 40% misses,
no data lost), the fourth queue entry with a held beat and divergent
requests, core resets in mid-traffic, and ``ret_ready`` low for up to 16
cycles apart from W1.

Review of the long-mix repair
-----------------------------

The repair of the line rate of mixes of six and more requests (the last queue
entry counted by its own operations, the one-plane sets claimed at T1 and
behind C and counted one cycle ahead, the choice of set for 32-bit stores, and
the claim behind C with two line-out credits) was reviewed against the
requirements, the plan and the RTL of 3880fe5, and then run with random
stimulus written for the review outside the tree: 70 runs with split and
divergent requests, beat gaps, ``ret_ready`` throttling, misses and five to
eight line-out credits held.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - The L1 holds six credits. Sets 0, 2, 3 and 4 are busy and set 1 is
       free, a 32-bit store's only operation is at C in one-plane set 3, and
       a store's last operation at T1 allocates with a dirty victim, so T1 is
       not quiet. A 32-bit store's first beat took set 3 behind C, ahead of
       the free four-plane set. The claim failed, the store at C parked for
       want of credits, and the beat waited 31 cycles with ``iss_ready`` low,
       so a hit load behind it was accepted 33 cycles after the store instead
       of 5. No data was lost and no hit broke 14 cycles from acceptance, but
       a hit waited while no table was full.
     - medium
     - A one-plane set behind C is taken only when no set is free. Ahead of
       the last free four-plane set, a 32-bit store takes only a one-plane
       set freed at T1, whose claim always holds while a claim behind C can.
       On the review's stimulus the load is accepted 5 cycles after the store
       again.
     - the review's run (seed 327), no bench part

The review found sound: a claimed one-plane set is never written before the
operation that holds it has read it at D, a claim behind C holds only for a
new store operation with the replay queue and miss table empty and two
credits left, two credits cover the evict and fill request of the operation at
C, every set that the readiness counts is one that the port may take, no two
first beats take one set, and a load counted behind the last entry keeps its
first beat within 14 cycles, behind a 128-bit store or a divergent request
there too.
