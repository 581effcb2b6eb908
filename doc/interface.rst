Pessac-LSU interface
====================

Pessac-LSU keeps the private (spill) data of 32-lane waves in a 32 KB, 4-way
write-back cache of 128-byte lines. The operand collector issues loads and
stores on the issue port, load data goes back to the register file on the
return port, and lines move to and from the L1 over a credit-based line port.
Control, status and counters sit behind an APB3 port on their own clock.

This note gives everything that can be seen at the ports and registers. The
testbench and the reference model are written from it.

Clocks and resets
-----------------

=========== ===== ==================================================================
port        dir   use
=========== ===== ==================================================================
``clk``     in    core clock, 1.0 GHz; every port but APB is synchronous to it
``rst_n``   in    core reset, active low, asserted asynchronously, released inside
                  through a two-stage synchronizer
``pclk``    in    APB clock, 100 MHz, asynchronous to ``clk``. ``pclk`` may be
                  stopped while ``presetn`` is asserted, and the core ports work on.
``presetn`` in    APB reset, active low, asserted asynchronously, released inside
                  through a two-stage synchronizer
=========== ===== ==================================================================

Each reset must stay asserted for at least one period of its own clock.

All core-domain ports are sampled and driven on the rising edge of ``clk``.
A transfer on a valid/ready pair happens at a rising edge where both are high.

Data layout
-----------

A line is 128 bytes: 32 dwords, dword ``d`` at bits ``32d+31:32d`` of every
1,024-bit line bus. Line addresses are 33 bits (40-bit byte addresses), split
into a 6-bit set (bits 5:0) and a 27-bit tag (bits 32:6).

The cache stores per-lane data in dword planes. Lane ``l`` always sits in
dword ``l`` of a line. An access has an element size of E dwords (E = 1, 2 or
4 for 32, 64 or 128 bits). Dword ``k`` of lane ``l``'s element lives in dword
``l`` of line

    ``L(l, k) = (iss_base + iss_offset[l] + k) mod 2**33``

where ``iss_offset[l]`` is the 12-bit unsigned dword offset of lane ``l``
(``iss_offset[12l+11:12l]``). When all active lanes have the same offset, an
access touches exactly E consecutive lines.

Beat order
----------

Store beats and return beats are 1,024 bits. An access of element size E has
E beats. Quarter ``q`` of a beat (bits ``256q+255:256q``) always carries lanes
``8q`` to ``8q+7``. In beat ``b``, quarter ``q`` holds ``8/E`` lane slots of
``32E`` bits, and slot ``i`` carries lane ``8q + (8/E)b + i``. Inside a slot,
dword ``k`` of the element is at bits ``32k+31:32k``.

=========== ======= ======================== ==============================
size code   E       beats                    lanes in quarter q of beat b
=========== ======= ======================== ==============================
0           1       1                        8q .. 8q+7
1           2       2                        8q+4b .. 8q+4b+3
2           4       4                        8q+2b .. 8q+2b+1
3           --      not allowed              --
=========== ======= ======================== ==============================

Issue port
----------

=============== ===== ===== ===================================================
port            dir   bits  use
=============== ===== ===== ===================================================
``iss_valid``   in    1     a beat is offered
``iss_ready``   out   1     the beat is taken at this edge if valid
``iss_store``   in    1     1: store beat, 0: load request
``iss_size``    in    2     element size code (0, 1, 2)
``iss_tag``     in    6     returned with the load's beats
``iss_mask``    in    32    lane mask, bit ``l`` for lane ``l``
``iss_base``    in    33    line address of the wave's private segment
``iss_offset``  in    384   12-bit dword offset of each lane
``iss_data``    in    1024  store beat, in beat order
=============== ===== ===== ===================================================

A load is one transfer, and ``iss_data`` is ignored. A store is E transfers,
beats 0 to E-1 in order. They need not be on consecutive cycles, and no other
request may come between them. Every beat of a store carries the same
``iss_store``, ``iss_size``, ``iss_tag``, ``iss_mask``, ``iss_base`` and
``iss_offset``; the block takes these from beat 0. ``iss_mask`` must not be
zero and ``iss_size`` must not be 3. ``iss_tag`` is opaque to the block: two
loads in flight may share a tag.

``iss_ready`` may fall and rise at any time. An offer that ``iss_ready``
refuses may be changed or withdrawn before its first beat is taken. It is low
while ``rst_n`` is asserted, during the 64-cycle tag clear that follows every
core reset, and during a flush or invalidate walk. It does not depend on
``iss_valid``, but it may depend on ``iss_store`` and ``iss_size`` in the same
cycle: a load can be refused in a cycle in which a store beat or a smaller load
would be taken, because its first line operation must reach the tag compare
in time for the hit latency, and a store beat of more than 32 bits can be
refused where a 32-bit one would be taken.

This dependence is kept on purpose. A ready common to every kind and size would
refuse a request in every cycle in which the most constrained one would be
refused, and all-hit traffic would then fall below the line rate figure.
Inside the block the path from ``iss_store`` and ``iss_size`` to ``iss_ready``
is a select among five registered readiness bits. It must be placed at the pins
to fit the 200 ps that the two issue budgets leave of the cycle.

Lanes whose mask bit is 0 are not read or written. A store changes exactly the
dwords of its masked lanes' elements. The block never writes a dword that no
store wrote.

Return port
-----------

=============== ===== ===== ===================================================
port            dir   bits  use
=============== ===== ===== ===================================================
``ret_valid``   out   1     a return beat is offered
``ret_ready``   in    1     the register file takes it at this edge
``ret_tag``     out   6     ``iss_tag`` of the load
``ret_beat``    out   2     beat number, 0 to E-1
``ret_last``    out   1     the last beat of the load
``ret_data``    out   1024  load data in beat order
=============== ===== ===== ===================================================

Every load returns exactly E beats, numbered 0 to E-1, in that order and
with no beat of another load between them. Lanes whose mask bit is 0 return
zeros. While ``ret_valid`` is high and ``ret_ready`` low, every return output
holds its value. The beats of one load come on consecutive cycles while
``ret_ready`` stays high.

Loads may return in any order with respect to each other: a hit can overtake
an earlier miss.

Ordering and coherence
----------------------

Each dword behaves as if requests were performed one at a time in the order in
which they were accepted. A load returns, for every masked lane and dword, the
value of the last store accepted before it that wrote that dword, or the
value last read from the L1 for that line when no such store is in the cache.
A store accepted after a load never changes what that load returns. There is
no other ordering rule between requests, and none between requests to
different lines.

Cache behaviour
---------------

The cache is write-back and allocates on every miss, loads and stores alike.
It is 4-way set associative with tree pseudo-LRU replacement among the ways
that have no allocation in flight. A set whose four ways all have an
allocation in flight makes further misses on it wait.

A miss sends a fill request for its line on the line port, unless it is a
store that writes every dword of the line, which needs no fill. A line that
several groups of one store write whole together still gets a fill request. If
the victim line is dirty it is evicted first: its evict always goes out on the
line port before the fill request of the same miss. Fill data never overwrites
dwords that stores have written since the miss.

Which way is chosen, and when a miss, an evict or a fill request goes out, is
free within these rules. A testbench must check data and message contents,
not their timing.

Performance
-----------

================================= ===================================================
figure                            value
================================= ===================================================
hit latency                       at most 14 cycles
line rate                         at least 0.95 line operations a cycle over
                                  2,500 cycles of the traffic described below
================================= ===================================================

Hit latency counts from the rising edge that accepts a load to the rising edge
at which ``ret_valid`` first rises with beat 0, while ``ret_ready`` is high.
The bound holds for a coalesced load (all masked lanes share one offset) whose
E lines are all in the cache with no miss in flight for them, whatever
requests precede it. A miss is in flight from the acceptance of the request
that misses until the first rising edge after the one at which
``line_in_credit`` returns the credit of its fill. A store that writes every
dword of a line misses without a fill. Its miss is in flight until the return
port first offers beat 0 of a load of that line accepted after the store, or
until 64 consecutive cycles have passed after the store's last beat in which no
request was offered, no load was waiting for its beats, no fill request was
open, ``line_out_valid`` was low and every line-out credit had come back,
whichever comes first.

A request whose masked lanes have k distinct offsets
makes k*E line operations. Its groups of lanes that share an offset are found
one at a time, which adds two cycles before the first group and one before each
later group.

A line operation is the work on one line for one dword index k. All-hit
traffic of coalesced loads and stores whose masks cover both lanes of every
lane pair (lanes 2j and 2j+1) or neither, offered while ``ret_ready`` is high
and no miss is outstanding, is the traffic of the line rate figure. A store
whose mask holds exactly one lane of some pair takes two cycles for each of its
line operations.

Hits go on while misses are outstanding, at a lower rate. ``iss_ready`` is
held low until the replay queue has room for every operation that may still
reach the tag compare, and each fill adds a ``STAGE`` operation at C, so hits
wait at issue more often while the miss table is full or operations are
parked. The order and data rules below hold in every case.

Line port
---------

=================== ===== ===== ==================================================
port                dir   bits  use
=================== ===== ===== ==================================================
``line_out_valid``  out   1     a message to the L1
``line_out_write``  out   1     1: evict (write back), 0: fill request
``line_out_id``     out   3     miss-table entry of a fill request, 0 for evicts
``line_out_addr``   out   33    line address
``line_out_data``   out   1024  evict data; zero for fill requests
``line_out_credit`` in    1     one line-out credit returned
``line_in_valid``   in    1     fill data for a miss-table entry
``line_in_id``      in    3     the fill request's ``line_out_id``
``line_in_data``    in    1024  line data
``line_in_credit``  out   1     one line-in credit returned
=================== ===== ===== ==================================================

Both directions are valid-only and credit-based, one message a cycle at most.

The block holds line-out credits. The count starts at ``LINE_OUT_CREDITS``
(8, the L1's request buffer depth) when the core reset ends, falls by one for
every cycle in which ``line_out_valid`` is high, and rises by one for every
cycle in which ``line_out_credit`` is high. The block never sends without a
credit.

The L1 holds line-in credits. Its count starts at ``STAGE_DEPTH`` (5) when the
core reset ends. The L1 sends ``line_in_valid`` only with a credit.
``line_in_credit`` is high for one cycle for each ``line_in_valid`` transfer,
some cycles after it, once its data has been taken or dropped, and the credits
come back in the order of the transfers. No credit is sent for anything else,
and none at reset.

For every fill request the L1 sends exactly one ``line_in`` transfer with the
same id, in any order and after any delay. A fill whose id has no open fill
request is dropped: its credit is still returned, and ``ERROR.fill_id`` is set.
A fill dropped while a write that clears ``ERROR`` is in progress may be
cleared by it or kept. One dropped after that access has ended is always kept.

The L1 is reset by the same ``rst_n`` and drops every response to a request
made before the reset. The core leaves reset at the third rising ``clk`` edge
after ``rst_n`` rises. The L1 leaves reset with it, and neither
``line_in_valid`` nor ``line_out_credit`` may be high at the first three
rising ``clk`` edges after ``rst_n`` rises.

Evicts and fill requests go out in one ordered stream. An evict of a line
always leaves before any later fill request for that line.

APB port
--------

=================== ===== ===== ==================================================
port                dir   bits  use
=================== ===== ===== ==================================================
``apb_psel``        in    1     APB3 select
``apb_penable``     in    1     APB3 access phase
``apb_pwrite``      in    1     1: write
``apb_paddr``       in    12    byte address; bits 1:0 are ignored
``apb_pwdata``      in    32    write data
``apb_prdata``      out   32    read data, valid in the cycle with ``apb_pready``
``apb_pready``      out   1     the access ends at this ``pclk`` edge
``apb_pslverr``     out   1     the access failed
=================== ===== ===== ==================================================

The port follows APB3 on ``pclk``. Registers in the APB domain answer with no
wait state, except right after an APB reset (see Resets). Registers in the core domain are reached through a handshake
between the clocks, and such an access takes several ``pclk`` cycles with
``apb_pready`` low. An access to an unmapped address ends with
``apb_pslverr`` high, reads as zero and changes nothing. An access to a
core-domain register while the core is in reset ends with ``apb_pslverr``
high and changes nothing. An access to a core register whose setup phase falls
in the first three ``pclk`` cycles after ``rst_n`` rises may also end with
``apb_pslverr``. A write to a read-only register ends normally and changes
nothing. Bits not named in the table read as zero, and writes to them are
ignored.

================ ========== ====== ====== ============================================
register         offset     domain access  contents
================ ========== ====== ====== ============================================
``ID``           0x000      APB    RO     0x4C53_5501
``SCRATCH``      0x004      APB    RW     32-bit scratch value, reset 0
``CONTROL``      0x008      core   RW     bit 0 ``flush``, bit 1 ``invalidate``;
                                          writing 1 starts the walk; reads 1 from the
                                          write until the walk has ended, the wait for
                                          accepted requests included
``STATUS``       0x00C      core   RO     bit 0 walk busy, bit 1 tag clear busy,
                                          bits 6:4 miss-table entries in use
``ERROR``        0x010      core   W1C    bit 0 ``fill_id``: a fill with no open
                                          request was dropped; bits 6:4 the id of
                                          the first such fill since ``ERROR`` was
                                          last cleared
``HITS``         0x014      core   RO     load and store line operations that did
                                          not allocate, wraps. An operation that
                                          meets its line's miss in flight counts
                                          here (a store merged into the miss, or a
                                          load or store that waits for the fill).
``MISSES``       0x018      core   RO     line operations that allocated, wraps.
                                          Every line operation counts once, in
                                          ``HITS`` or here, and its replay is not
                                          counted again.
``EVICTS``       0x01C      core   RO     evicts sent, wraps
================ ========== ====== ====== ============================================

A flush walk writes back every dirty line and leaves it valid and clean. An
invalidate walk drops every line, dirty or not, with no write back. Both first
wait until every accepted request has finished, keep ``iss_ready`` low while
they run, and then return it. Writing both bits at once runs the flush, then
the invalidate.

Resets
------

A core reset alone (``rst_n`` asserted while ``presetn`` is not):

- drops every request, line operation, miss and return beat in flight, and
  every line, dirty or not;
- sets ``iss_ready`` low at once, and ``ret_valid``, ``line_out_valid`` and
  ``line_in_credit`` low from the first ``clk`` edge after the assertion, for
  as long as it is asserted;
- resets the line-out credits to ``LINE_OUT_CREDITS``, the counters and
  ``ERROR`` to zero;
- clears every tag in a 64-cycle walk after the release, with ``iss_ready``
  low, then raises ``iss_ready``;
- keeps ``ID`` and ``SCRATCH``. An APB access to a core register during the
  reset ends with ``apb_pslverr``.

An APB reset alone (``presetn`` asserted while ``rst_n`` is not) returns
``SCRATCH`` to zero and abandons any APB access in progress, with
``apb_pready`` low while asserted. Traffic on the other ports goes on, and the
core-domain registers keep their values.

An access to a core-domain register is passed to the core as a request, which
the core takes once and answers. A reset of one domain alone treats an access
in flight as follows, and no access is ever taken twice:

================== ==================================================================
reset              core-register access in flight
================== ==================================================================
core alone         If the core took the request before the reset, the access ends
                   normally, with the value read at that point. Otherwise it ends
                   with ``apb_pslverr`` and is not taken later. A write that the
                   core took has taken effect, but the reset then returns
                   ``CONTROL``, ``ERROR`` and the counters to their reset values.
                   An access that the core has answered is never taken again after
                   the release.
APB alone          The access is abandoned. The core takes its request at most
                   once, so a write may or may not take effect, and a read changes
                   nothing. The first core-register access after the release may
                   wait some ``pclk`` cycles, until the core has answered the
                   abandoned request, and is then answered normally. An access that
                   had been answered before the reset is not taken again.
================== ==================================================================

When both resets are asserted together, every request is dropped and the
handshake starts empty.

The APB port leaves reset at the second rising ``pclk`` edge after
``presetn`` rises, when its synchronizer releases. Until that edge
``apb_pready`` stays low, so an access whose setup phase falls in the first
two ``pclk`` cycles after the release ends with one or two wait states, even
on an APB-domain register. It is then answered normally.

No port accepts a transfer while the logic behind it is in reset: the issue
port through ``iss_ready``, the line-in port because the L1 leaves reset with
the core (see Line port) and restarts with full credits, and the APB port
through ``apb_pready``.

Test
----

=============== ===== ===== ===================================================
port            dir   bits  use
=============== ===== ===== ===================================================
``test_mode``   in    1     0 in functional use; 1 holds the synchronizer
                            clears inactive for scan
``scan_en``     in    1     0 in functional use; 1 shifts every chain
``scan_in``     in    21    chain inputs
``scan_out``    out   21    chain outputs
=============== ===== ===== ===================================================

Chains 0 to 15 run through the slices (chain ``4s+c`` is chain ``c`` of
slice ``s``), chains 16 to 19 through the spine on ``clk``, and chain 20
through the APB registers on ``pclk``. In the RTL the chains are not yet
stitched and ``scan_out`` is low.

A tester must change ``scan_en`` only while the clocks run at the 100 MHz
shift rate or are stopped, and at least one shift period (10 ns) before the
next rising edge of ``clk`` and of ``pclk``, which shifts chain 20. The capture
edge therefore comes at least 10 ns after ``scan_en`` falls. Paths from
``scan_en`` are timed against this period and not against the 1 ns core cycle.
