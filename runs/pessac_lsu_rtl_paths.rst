Top-level RTL paths after the first placement
=============================================

The first top placement (``top_place_sd5_d``, RTL of commit 00c6454) missed
setup at SS by about 1,100 ps once the scan enable was set aside. Its worst
400 endpoints all started at ``u_coalesce.started``, the flag that tells C
whether the head request has groups left::

    iss_ready (output)                    570.00 1651.91 -1081.91 (VIOLATED)
    u_issue.entry_offset[0][1151]$_DFFE_PP_/D  941.35 1797.68  -856.33 (VIOLATED)

The path ran through the leader-lane search, a 32-to-1 offset select, 32
offset compares and the test for lanes left over, and from there into the
head's pop (and so the 1,400 request-entry flip-flops) and into the issue flow
control that drives ``iss_ready``. About 22 logic levels, which no placement
setting closes.

Changes
-------

- Issue records at acceptance whether every masked lane has the same offset,
  and that offset, with a flat AND per offset bit. A coalesced request leaves
  C with its mask as its one group. A divergent one finds its groups over two
  registered steps (commit 7610505).
- The return launch state is formed for both outcomes of the port handshake,
  and ``ret_ready`` only selects (commit 7610505).
- The free request entry and the free load-table slot take the issue inputs
  in every cycle, and only their valid bits follow ``iss_valid``. The head's
  pop no longer waits on ``iss_valid`` (commit fa3782a).
- The split flag of a request's mask is recorded at acceptance (commit
  293e27c), and the count of free replay-queue entries is registered (commit
  90f16f6).

Every change kept all eleven bench runs passing at a line rate of 95% and a
hit latency of 14 cycles. One further change was tried and dropped: letting a
store's operations enter C only in the cycle after its last beat took the
workload's line rate to 91%.

Results
-------

Each run is ``make top-place`` from synthesis, with the slice views of
``slice_place_sd5_b`` and ideal clocks, on 4 threads (00c6454, fa3782a) or 6
(90f16f6, a31cc69). The functional figures leave out the scan enable, whose
flow budget is an open item of its own, and come from a separate timing
session on the placed database (``set_false_path -from [get_ports scan_en]``
in that session only).

=============================== =========== =========== =========== ===========
figure                          00c6454     fa3782a     90f16f6     a31cc69
=============================== =========== =========== =========== ===========
spine cells at synthesis        50,671      49,494      49,103      49,525
worst functional setup (ps)     -1,082      -685        -643        -711
its path                        C to        iss_store   head flags  iss_store
                                iss_ready   to          to          to
                                            iss_ready   iss_ready   iss_ready
into the request queue (ps)     -856        -225        -527        -247
setup WNS with scan_en (ps)     -1,295      -1,278      -1,354      -1,318
spine band utilization          71.2%       70.4%       70.1%       70.5%
=============================== =========== =========== =========== ===========

At 90f16f6 synthesis still kept ``iss_valid`` in the head's pop, so the request
entries were back at -527 ps; a31cc69 forms the pop without it. The worst
paths with the scan enable are the slices' own ``scan_en`` pins, whose slow
view asks for the enable 1,406 ps before the clock.

Worst functional endpoints by family at a31cc69::

    -711.0     1 iss_store -> iss_ready
    -282.7   169 u_line_port.line_out_data[] -> line_out_data[]
    -280.2    24 ret_ready -> u_return
    -247.1  1349 u_coalesce.c_valid -> u_issue
    -243.9   279 u_return.ret_data[] -> ret_data[]
    -238.6    48 u_coalesce.c_valid -> u_coalesce
    -232.9    18 iss_store -> u_issue
    -211.9     2 iss_offset[] -> u_issue
    -186.3    65 u_miss.queue_valid[][] -> u_issue
    -163.2  1780 u_tag_pipe.t_line[] -> u_miss

The run at fa3782a was made in a scratch copy of the tree, with the top flow
scripts as they stood at 03:20, which lacked the scan enable tree of the final
place stage. Its worst functional endpoints by family::

    -684.7     1 iss_store -> iss_ready
    -345.4    16 ret_ready -> u_return
    -277.3   730 u_tag_pipe.t_line[] -> u_miss
    -276.2  1070 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_miss
    -246.2     3 iss_offset[] -> u_issue
    -236.4   306 u_return.ret_data[] -> ret_data[]
    -225.0   605 u_miss.queue_valid[][] -> u_issue
    -178.8   150 u_line_port.line_out_data[] -> line_out_data[]

Open
----

- ``iss_ready`` still depends on ``iss_store`` and on the flow-control sums
  within the cycle, and the issue budgets leave 200 ps for the pin-to-pin path
  and 570 ps from a register. It needs a registered readiness for each kind of
  request.
- T1 (tag compare, miss-table and replay-queue match, park decision and queue
  write) and the dirty and pseudo-LRU update miss by 100 to 280 ps, depending
  on the placement.
- The head's take decision at C reaches the 1,349 request-entry flip-flops
  through their shift, 247 ps late.
- The uniform-offset test from the issue pins misses the 600 ps input budget by
  about 250 ps at this placement.
- The output registers of the line port and the return port lie too far from
  their pins.

Registered readiness and a shared offset register
-------------------------------------------------

We read the spine cells with a hierarchical synthesis (the top flow's Yosys
settings with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, one
module each). Of the 52,741 cells that it counts, 13,703 are flip-flops and
about as many again are inverters and buffers. The issue unit was the largest
at 12,636 cells, and 1,152 of its flip-flops held the lane offsets of the three
request entries, which only a request with several offsets reads after
acceptance. The same entries were shifted by the head's pop, which is the C
decision on the -247 ps path.

In the baseline the ``iss_store`` to ``iss_ready`` path ran through eight
levels of flow-control logic placed away from the pins::

    iss_store (in)                               402.3
    _44230_/Y (INVx1_ASAP7_75t_R)                624.2
    ...                   (eight logic levels)
    _76831_/Y (NOR2x1_ASAP7_75t_R)              1049.5
    iss_ready (out)                             1281.0   slack -711.0

Changes:

- The readiness for a load and for a store is registered (``lsu_issue``), and
  ``iss_ready`` is a select by ``iss_store`` between the two flip-flops. Each
  flip-flop is computed one cycle ahead for every outcome of C, the first
  beat, ``ret_ready`` and the store outcome at T, which only select. C takes no
  hole while a request may be accepted. A bench-side comparison against the
  old combinational rule, run over all eleven tests in a scratch copy, found no
  cycle in which the new rule accepts where the old one would not, hole offers
  aside. Files: ``lsu_issue.sv``, ``lsu_coalesce.sv``, ``lsu_miss.sv``,
  ``lsu_return.sv``, ``pessac_lsu.sv``.
- A request with several offsets is the last one accepted until it pops, and
  one 384-bit register holds its offsets (``lsu_issue.sv``).
- The outstanding-operation counts of the load table and of the store sets are
  4 bits, since at most 14 operations of one request are in flight (one at C,
  one at T and twelve parked). Assertions check the bound.
- The first free replay-queue entry takes the operation at T in every cycle,
  so the park decision drives only the valid and wait bits (``lsu_miss.sv``).
- A fifth change, writing the dirty and pseudo-LRU rows one edge later from
  an update register with a bypass for a read of the same set
  (``lsu_tag_pipe.sv``), was tried and not kept. With it the mutant check
  scored 25 of 30 over all modules, one below the bar, and it had only a
  post-synthesis figure (+10.4 ps against +7.9 ps).

All eleven bench runs pass with the final RTL, at a line rate of 95% (2,401
line operations in 2,503 cycles, as before) and a hit latency of 14 cycles.

Results
~~~~~~~

Both placements are ``make top-place`` from synthesis with the slice views in
``build/lsu_slice/views`` and ideal clocks, on 2 threads. The functional
figures come from a separate timing session on the placed database with
``set_false_path -from [get_ports scan_en]`` in that session only. The
baseline is the RTL of a31cc69 rebuilt in this tree, and it reproduced the
figures of ``top_place_sd5_f``.

=================================== ============ ============= ==============
figure                              baseline     placed RTL    final RTL
=================================== ============ ============= ==============
spine cells, flat synthesis         49,525       46,754        46,874
spine cells, hierarchical synthesis 52,741       49,905        not run
flip-flops                          13,538       12,697        12,705
functional worst setup, synthesis   -265.7 ps    +7.9 ps       +10.4 ps
functional worst setup, placed      -711.0 ps    -347.5 ps     not placed
functional TNS, placed              -499,378 ps  -387,428 ps   not placed
setup WNS with scan_en, placed      -1,318.3 ps  -1,285.1 ps   not placed
cells placed                        59,870       57,548        not placed
spine band utilization              70.5%        67.5%         not placed
=================================== ============ ============= ==============

The final RTL column includes the dropped fifth change. The RTL kept is the
placed RTL, with ``ret_last`` and ``line_out_write`` given a reset afterwards.

Hierarchical cells per unit (flip-flops in brackets)::

    unit          baseline         placed RTL
    u_issue       12,636 (2,487)    9,521 (1,710)
    u_miss        10,371 (1,835)   10,655 (1,835)
    u_return       7,458 (1,988)    7,132 (1,924)
    u_line_port    5,441 (2,096)    5,441 (2,096)
    u_tag_pipe     4,042   (539)    4,316   (539)
    u_coalesce     2,758   (175)    2,805   (175)
    u_port0..3     2,188 (1,090) each, unchanged
    u_apb          1,255   (219)    1,255   (219)

Worst functional endpoints by family of the placed RTL::

    -347.5     3 iss_offset[] -> u_issue.entry_uniform[][]
    -338.0     1 iss_store -> iss_ready
    -325.6     1 iss_offset[] -> u_issue.offset_held
    -281.4   304 u_return.ret_data[] -> ret_data[]
    -280.1   214 u_tag_pipe.t_line[] -> u_miss.message_line[][]
    -280.1   250 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_tag_pipe.dirty[][]
    -276.6   190 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_tag_pipe.lru[][]
    -265.7   165 u_tag_pipe.t_line[] -> u_miss.entry_line[][]
    -253.3    87 _73097_ -> u_issue.entry_base[][]

The worst ``line_out_data`` output moved from -282.7 to -177.1 ps and
``ret_ready`` from -280.2 to -93.5 ps. The ``iss_store`` to ``iss_ready`` path
is now three gates, but the input buffer of ``iss_store`` drives 27.6 fF with
a 223 ps slew and the placer put the select 150 ps of wire from the pins::

    iss_store (in)                               402.4
    input18461/Y (BUFx2_ASAP7_75t_R)   fanout 6  495.3
    _39096_/Y (OR2x2_ASAP7_75t_R)                646.8
    _39098_/Y (OA211x2_ASAP7_75t_R)              753.4
    iss_ready (out)                              908.0   slack -338.0

Open
----

- The spine still misses placed setup by about 350 ps, against a target of
  -50 ps. The issue pins (``iss_store`` fanout and the uniform-offset test from
  ``iss_offset``), the T1 decision into the message queue and the miss table,
  and the ``ret_data`` outputs remain.
- The dirty and pseudo-LRU change has not been placed.
- The spine's 46,874 cells are far from the plan's 18,000. The flip-flops alone
  are 12,705, and each flip-flop without logic in front of it costs an
  inverter as well, because the only ASAP7 flip-flop in use has a QN output.
- The line-in register (1,024 flip-flops) could go if the fill check moved to
  the pins, but that puts the port's input budget on the wires to the west
  slices, and it was not tried.

Registered T1 writes, the handshake reset and the C inputs
----------------------------------------------------------

At ``top_place_rtl_ready`` the T1 decision, which starts at the tag SRAM read,
drove the write enables of 448 dirty and pseudo-LRU flip-flops, of the
miss-table entries and of the line-out message queue. The lane masks went from
the issue pins to the load table in the middle of the spine as well as into the
uniform-offset test, so the test hung on long, heavily loaded input nets.

Changes, first placement (commit 1a4fc36):

- T1 writes its dirty and pseudo-LRU row one edge later from an update
  register. A T1 read of the set that the register still holds, and the flush
  walk's probe, take the register (``lsu_tag_pipe.sv``).
- The first free miss-table entry takes the operation at T1 in every cycle, and
  only its state follows the decision. The line-out messages of a decision enter
  the queue one edge later from a push register, and their credits count from
  T1 (``lsu_miss.sv``). The evict line is selected by the operation's kind
  instead of by the allocation decision.
- The load table is written one edge after acceptance from its own input
  register, so every issue pin drives one flip-flop in the return unit
  (``lsu_return.sv``).
- A replay is offered from the eligible bits instead of the oldest search, and
  the flush walk reads its dirty row from flip-flops, so no row read or search
  lies on the hole offers into the head's pop (``lsu_miss.sv``).
- The APB handshake is four-phase: an APB reset clears the request, and the
  core's acknowledge follows the synchronized request (``lsu_apb_port.sv``,
  ``lsu_apb_core.sv``). See the design review, case S8.

``iss_ready`` keeps its dependence on ``iss_store``. Made common to both kinds
(ready only when a load and a store would both be taken), it brought the
workload's line rate to 91%, below the 95% that the bench requires.

Worst functional endpoints by family of the first placement
(``top_place_rtl_t1``)::

    -295.2   133 u_line_port.line_out_data[] -> line_out_data[]
    -272.1     3 iss_mask[] -> u_issue.entry_uniform[][]
    -263.2     1 iss_store -> iss_ready
    -262.5   270 u_return.ret_data[] -> ret_data[]
    -249.4    12 u_coalesce.c_kind[] -> u_coalesce.divergent_offset[]
    -245.8    32 u_coalesce.c_kind[] -> u_coalesce.remaining[]
    -243.7     1 iss_mask[] -> u_issue.offset_held
    -227.7    57 u_tag_pipe.t_valid -> u_issue.entry_base[][]
    -222.3    64 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_return.load_outstanding[][]
    -221.6     3 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_issue.set_busy[]

The message queue, the miss-table entries and the load table left the list.
The dirty and pseudo-LRU rows now fail only by 48 ps, on the synchronous reset
from ``u_core_reset``, and the update register at T1 by 170 ps. The C paths
that start at ``c_kind`` and ``t_valid`` are the room test of the replay queue
(which operations at C and T0 may still park) in front of the head's take::

    u_coalesce.c_kind[1]$_SDFF_PP1_/QN (SDFHx1)        66.7
    _50705_/Y (AND3x1)                                253.6
    _50706_/Y (AND3x1)                                376.2
    _50880_/Y (AOI21x1)                               517.4
    ...                    (eight more levels)
    u_coalesce.divergent_offset[9]/D                 1182.5   slack -249.4

Changes, second placement (commit f8e308b):

- The room test and the split-store flag of the operation at C are registered
  one cycle ahead, from the operation that C takes now and the free count that
  the replay queue will have (``lsu_coalesce.sv``). Assertions check both
  registers against the old expressions in every cycle of every run.
- The outstanding-operation counts of the load table and of the store sets are
  formed with and without the operation done at T1, and the T1 result only
  selects (``lsu_return.sv``, ``lsu_issue.sv``).

Every change kept all eleven bench runs passing at a line rate of 95% and a hit
latency of 14 cycles.

Results
~~~~~~~

Both placements are ``make top-place NUM_CORES=4`` from synthesis, with ideal
clocks. The slice views were rebuilt in this tree by ``make`` from the same
slice RTL and scripts as the earlier views, because the view rule needs
the slice's placed database. The functional figures come from a separate timing
session on the placed database with ``set_false_path -from [get_ports scan_en]``
in that session only.

=================================== ============== ============== ==============
figure                              top_place_     top_place_     top_place_
                                    rtl_ready      rtl_t1         rtl_c
=================================== ============== ============== ==============
commit                              ba13f2a (work) 1a4fc36        f8e308b
spine cells, flat synthesis         46,754         47,148         46,847
flip-flops                          12,697         12,826         12,823
functional worst setup, placed      -347.5 ps      -295.2 ps      -344.2 ps
functional TNS, placed              -387,428 ps    -150,190 ps    -137,607 ps
violating functional endpoints      not counted    1,358          1,207
setup WNS with scan_en, placed      -1,285.1 ps    -1,357.8 ps    -1,273.1 ps
cells placed                        57,548         57,292         56,478
spine band utilization              67.5%          69.8%          67.2%
=================================== ============== ============== ==============

Worst functional endpoints by family of the second placement
(``top_place_rtl_c``)::

    -344.2     3 iss_mask[] -> u_issue.entry_uniform[][]
    -288.7     1 iss_mask[] -> u_issue.offset_held
    -281.2   143 u_line_port.line_out_data[] -> line_out_data[]
    -259.0     1 u_tag_pipe.t_kind[] -> u_issue.ready_store
    -252.9   309 u_return.ret_data[] -> ret_data[]
    -246.8     1 iss_store -> iss_ready
    -244.3    12 u_tag_pipe.t_kind[] -> u_miss.queue_waiting[][]
    -243.7    36 u_tag_pipe.t_kind[] -> u_miss.queue_entry[][]
    -239.4     3 u_tag_pipe.t_kind[] -> u_issue.set_busy[]
    -234.8    12 u_tag_pipe.t_kind[] -> u_miss.queue_blocked[][]

The C families that started at ``c_kind`` and ``t_valid`` are gone, and the
load-table counts left the list. The uniform-offset test moved from -272.1 to
-344.2 ps with no change to its RTL, so about 70 ps of it is placement spread
between the two runs. In the first run its path was eleven stages, of which the
input buffers of ``iss_mask`` took 171 ps and the wire from the test to the
three ``entry_uniform`` flip-flops about 300 ps::

    iss_mask[8] (in)                              401.5
    input15353/Y (BUFx2)        fanout 11         482.1
    _64005_/Y (BUFx2)           fanout 10         572.8
    ...                        (six logic levels)
    _70503_/Y (OR3x1)           16.4 fF           987.8
    place9446/Y (BUFx6f)                          1079.0
    _70878_/Y (AO221x1)                           1195.3
    u_issue.entry_uniform[0][0]/D                 1200.2   slack -272.1

The remaining T1 families start at the operation's kind and run through the
park decision into the replay-queue flags and the store-set release.

Four-state reset simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make xcheck-sim-netlist`` with the synthesized netlists of commit 1a4fc36
and of f8e308b (and the slice's synthesized netlist) passes all three
phases::

    power-up      3020 clk samples  299 pclk samples, 0 of 30 outputs unknown
    core reset    3002 clk samples  301 pclk samples, 0 of 30 outputs unknown
    APB reset     3033 clk samples  299 pclk samples, 0 of 30 outputs unknown
    XCHECK PASS

The same script on the synthesized netlist of commit b0b40fb, with
the toggle handshake, fails as before, with 5 of 30 outputs unknown after
power-up (``iss_ready``, ``ret_valid``, ``ret_last``, ``line_out_valid``,
``line_out_write``).

Open
----

- The functional setup WNS at placement is -344.2 ps (run ``top_place_rtl_c``)
  against the target of about -50 ps. TNS fell from -387,428 to -137,607 ps
  over the two runs.
- The uniform-offset test from the issue pins is the worst logic path. The next
  step is to register its result at the test, write it into the request entry
  one edge later, and let C read that register for a head accepted at the last
  edge. The one-cycle wait at C that this costs a fresh head falls within the
  two cycles that a load may wait, so the hit latency stays at 14. It changes
  the readiness terms and the divergent-request hold, and was not started.
- T1 still reaches the replay-queue flags (wait, entry, blocked, valid) and the
  store-set release through the park decision, 226 to 259 ps late.
- ``iss_store`` to ``iss_ready`` (-246.8 ps) is a single select, and the
  ``line_out_data`` and ``ret_data`` outputs are far from their pins. These
  three are placement work.
- A mutant that inverts bit 8 of the replay queue's same-line mask survives the
  last draw. It needs a directed test that fills the queue to entry 8 in a
  known order, which is not written.

Registered uniform-offset test and the T1 write enables
-------------------------------------------------------

At ``top_place_rtl_c`` the worst path ran from ``iss_mask`` through the
uniform-offset test, the entry select and about 90 ps of wire into the three
``entry_uniform`` flip-flops, 344 ps late. The T1 decision also reached the
write enables of the replay-queue flags and the store-set registers.

Changes (commits 4b56314 and 82e2dc3):

- The test's result, its offset and the split flag are registered beside the
  pins in every cycle (``accepted_uniform``, ``accepted_offset``,
  ``accepted_split``). The entry that took the request at the last edge reads
  that register until it copies it at the next edge, and ``offset_held`` is set
  one edge later, with the port held by the registered result in between. C
  sees the same values in the same cycles as before, so all eleven runs give the
  same counts (2,401 line operations in 2,503 cycles, hit latency 14).
- The replay-queue entry that the operation at T would park in (its own entry
  for a replay, else the first free one) takes the T1 decision in every cycle,
  so the decision drives the data inputs of the valid, wait, entry and blocked
  flags and no enables. An assertion checks that every replay at T is a load or
  a store.
- Every store-set register is formed for both outcomes at T, and
  ``d_store_done`` only selects.

A version that made C wait one cycle for a head accepted at the last edge, and
tested the offsets from registers, brought the workload's line rate to 91%, so
it was dropped before placement.

Results
~~~~~~~

``make top-place NUM_CORES=4`` from synthesis with ideal clocks, the slice views
of the main build copied into this tree (make was told to take them as up to
date). The functional figures come from the new ``make top-functional``, which
sets ``scan_en`` aside in its own session and lists the failing endpoints by
family. On the database of ``top_place_rtl_c`` it reproduces that run's
figures.

=================================== ============== ==============
figure                              top_place_     top_place_
                                    rtl_c          rtl_u
=================================== ============== ==============
commit                              f8e308b        82e2dc3
spine cells, flat synthesis         46,847         47,064
flip-flops                          12,823         12,840
functional worst setup, placed      -344.2 ps      -337.7 ps
functional TNS, placed              -137,607 ps    -160,607 ps
violating functional endpoints      1,207          1,522
setup WNS with scan_en, placed      -1,273.1 ps    -1,303.5 ps
cells placed                        56,478         57,806
spine band utilization              67.2%          71.0%
=================================== ============== ==============

The families that these changes aimed at::

    family                                    rtl_c      rtl_u
    iss_mask -> entry_uniform / accepted_uniform  -344.2     -56.9
    iss_mask -> offset_held                   -288.7     (from pins: gone)
    T1 -> queue_waiting                       -244.3    -156.0
    T1 -> queue_entry                         -243.7    -191.0
    T1 -> queue_blocked                       -234.8     -95.9
    T1 -> queue_valid                         -226.3    -111.3
    T1 -> set_busy                            -239.4    -245.3
    T1 -> set_count                           -228.2    -251.0

Worst functional endpoints by family of ``top_place_rtl_u``::

    -337.7    32 u_miss.queue_valid[][] -> u_coalesce.c_mask[]
    -313.5     2 u_miss.queue_valid[][] -> u_coalesce.c_store_set[]
    -298.0     1 iss_store -> iss_ready
    -275.9     3 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_port2.op_entry[]
    -269.6    64 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_return.load_outstanding[][]
    -262.9   283 u_return.ret_data[] -> ret_data[]
    -251.0    12 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_issue.set_count[][]

The uniform-offset test now misses by 57 ps from the pins into one flip-flop.
The replay-queue flags gained 50 to 140 ps, but the store-set registers did
not, and the replay selection (valid bits through the eligible and oldest
search into the C register and the request entries) became the worst family at
-337.7 ps. It was not in the list of ``top_place_rtl_c`` and its logic did not
change, so it is placement spread around the valid bits, whose inputs now come
from T1. TNS grew by 23,000 ps.

Function checks: ``signoff run -j 4 signoff/pessac_lsu.toml --only
lock,design,bench,mutants,coverage --out build/fn_top`` on 82e2dc3 passed:
15 of 15 bench items, lines 100% and branches 99.4%, mutants 27 of 30 and 19 of
20. Survivors: the core-state synchronizer stuck at 1, a constant bit of the
tag clear data, bit 8 of entry 9's same-line mask, and a constant bit of the
new park-target compare in the blocked-flag logic.

The same-line mutant
~~~~~~~~~~~~~~~~~~~~

The mutant inverts entry 9's view of entry 8 in the same-line mask. A scratch
build that printed every park showed why no run catches it. The issue room rule
keeps four entries for each accepted request, so a request's first operation
parks at entry 8 at the deepest. Entries 8 and 9 can share a line only as two
operations of one request, on different dwords of the line, whose replay order
the specification leaves free. Across requests the divergent run puts a store
at entry 8 behind a waiting load at entry 7, but never at 9. A directed test
that parked a 128-bit load in entries 5 to 8 and a younger store to its last
line was tried and dropped, because the store was only accepted once the fills
had freed entries, and it then parked at entries 0 to 5. No test was added.

Open
----

- Functional setup WNS -337.7 ps (run ``top_place_rtl_u``) against about -50 ps.
  The replay selection into C, the T1 store-set registers and
  ``iss_store`` to ``iss_ready`` lead.
- Mutants: the same-line survivor stays, for the reason above.

Registered lookups, replay eligibility and port selects (2026-12-23)
--------------------------------------------------------------------

The main build placed the merged RTL of the last section (commit 9fdf064) on
the 80 um spine. ``make top-functional`` on a copy of that database gives a
functional WNS of -214.6 ps over 687 endpoints, so the 40 um list of
``top_place_rtl_u`` no longer applies. Its families::

    -214.6     1 iss_store -> iss_ready
    -192.0     1 u_tag_pipe.t_line[] -> u_port1.op_valid
    -173.8     3 u_tag_pipe.t_line[] -> u_port2.op_entry[]
    -170.7    27 u_tag_pipe.t_line[] -> u_miss.push_evict_line[]
    -167.9    12 u_tag_pipe.t_line[] -> u_issue.set_count[][]
    -155.2    33 u_miss.queue_valid[][] -> u_coalesce.c_line[]
    -133.0     3 u_miss.entry_state[][] -> u_coalesce.c_mask[]
    -114.4    99 u_miss.queue_valid[][] -> u_issue.entry_base[][]
    -114.4     1 u_port2.op_slot[] -> u_issue.ready_load
    -109.3     7 _73488_ -> u_port3.rd_mask[]
     -89.9     1 iss_mask[] -> u_issue.accepted_uniform
     -73.9     2 ret_ready -> u_return.ret_beat[]

Most of the T1 families start at ``t_line``, not at the tag SRAMs. The line
at T1 fans out to the twelve replay-queue compares, the five miss-table
compares, the busy-way compares and the 64-row select of the dirty and
pseudo-LRU bits, so its buffer tree alone reaches 320 ps, and the 33-bit
compares end at about 640 ps, 140 ps after the tag compare::

    u_tag_pipe.t_line[0]$_DFF_P_/QN (SDFHx1)           96.4
    place17758/Y (BUFx2)          fanout 11            320.1
    ...                      (six compare levels)
    _39933_/Y (OA31x2)                                 642.9
    ...                      (T1 decision)
    u_port1.op_valid$_SDFF_PN0_/D                     1134.3   slack -192.0

The replay families run from the queue flags through the eligibility test
(same-line mask, wait, the miss-table state of the entry waited for), the
oldest search and a 12-way select by a 4-bit index, into the C register and,
through the hole decision, into the head's pop and the request entries.

Changes
~~~~~~~

- The lookups of the operation at T1 (replay-queue and miss-table match,
  busy and allocated ways) are made a cycle ahead against the line at C and
  registered as it moves on. The entries that the T1 decision writes at the
  same edge compare with the line at T1, and the decision only selects
  (``lsu_miss.sv``). The dirty and pseudo-LRU row of the operation at C is
  read into a row register the same way, taking the value being written when
  T1 or the update register writes that set (``lsu_tag_pipe.sv``).
- The replay eligibility is formed a cycle ahead from the next state of
  every entry. An operation that parks is never eligible in its first cycle,
  except a blocked one whose resource frees in the same cycle, and an entry
  held by the line of the replay at T1 is released by its retirement, which
  the T1 decision only selects. The replay fields are gathered by the oldest
  entry's one-hot bit instead of through the index (``lsu_miss.sv``).
- The slice way and staging entry are chosen by the operation's kind and the
  lookups, not by the decision (``lsu_tag_pipe.sv``).
- The id at the head of the return ready queue is registered for both
  outcomes of the port handshake, so that the slice reads start from a
  flip-flop instead of a 16-way select (``lsu_return.sv``). A load-table slot
  becomes valid one edge after acceptance, from the registered issue inputs,
  and counts as used meanwhile.
- The kind and line of the line-out message at the head are registered from
  the queue as it will stand, so that the select of the 1,024
  ``line_out_data`` bits starts from a flip-flop (``lsu_miss.sv``).
- The issue flow-control registers (readiness outcome, store beat count) are
  formed for a store and for a load at the port, and ``iss_store`` selects
  last (``lsu_issue.sv``).
- The dirty and pseudo-LRU rows take their synchronous reset from a local
  registered copy of the core reset, one edge behind. No row is written in
  the first cycle after the release, and the tag clear walk rewrites every
  row after a reset anyway.
- Synthesis merged the return unit's ``finishing_id`` with the slice ports'
  copies of ``t_load``, so its readiness path started at a register in front
  of slice 2. It is kept apart with a ``keep`` attribute.

Every registered value has an assertion that holds it to the old expression
in every cycle of every run. On copies of the RTL with one bypass removed
(the park target of the queue match, the T1 write of the row register, the
taken entry in the eligibility, the pushed id of the ready queue, the pushed
kind of the line-out head), every run of ``make sim`` stopped at the matching
assertion. With the final RTL all twelve runs pass with exactly the cycle
counts of the RTL before these changes (``workload`` 2,401 line operations in
2,503 cycles, hit latency 14), so the behaviour at the ports is unchanged.
``make xcheck-sim-rtl`` passes, and ``make xcheck-sim-netlist`` passes on
the synthesized netlist of 572b5f5 with the slice netlist of the main build
(0 of 30 outputs unknown in each of the three phases).

The synthesized netlist still merges the four slice ports' copies of the
operation registers (kind, way, set, slot, entry) into one register each,
so one flip-flop feeds all four slices. That suits the T1 paths, but the
plan wants a copy in front of each slice, and it is left for the clock and
placement work.

Results
~~~~~~~

Both placements are the stages of ``make top-place`` run one by one at 4
threads (``make top-synth NUM_CORES=4``, then floorplan, power grid and place
through the ORFS makefile), with the slice views of the main build and ideal
clocks, then ``make top-functional NUM_CORES=4``. ``top_place_rtl3_a`` is
commit f83564f (the T1 lookups, the row register, the one-hot replay select
and the way and entry choice), ``top_place_rtl3_b`` is commit 572b5f5 (all
changes above but the last). The baseline is the main build's database of
9fdf064, read by the same target.

=================================== ============== ============== ==============
figure                              9fdf064        top_place_     top_place_
                                    (main build)   rtl3_a         rtl3_b
=================================== ============== ============== ==============
spine cells, flat synthesis         47,064         46,303         46,602
flip-flops                          12,840         not counted    12,893
functional worst setup, placed      -214.6 ps      -181.4 ps      -177.5 ps
functional TNS, placed              -58,155 ps     -25,271 ps     -10,120 ps
violating functional endpoints      687            657            350
setup WNS with scan_en, placed      -1,368.0 ps    -1,368.7 ps    -1,376.6 ps
hold at FF, ideal clocks            -7.5 ps        +3.1 ps        +2.9 ps
cells placed                        57,098         55,582         55,443
spine band utilization              35.2%          34.8%          34.6%
=================================== ============== ============== ==============

The families that the changes aimed at, worst slack in ps::

    family                                  9fdf064   rtl3_a   rtl3_b
    t_line -> slice op registers             -192.0    (gone)   (gone)
    t_line -> set_count, set_busy, ready     -167.9    (gone)   (gone)
    tag SRAM -> load_outstanding             -135.2     -40.9    -72.8
    queue_valid -> C register                -155.2     -31.3   (gone)
    entry_state -> C, request entries        -133.0     -67.1   (gone)
    queue_valid -> request entries           -114.4   (gone)    (gone)
    op_slot (merged) -> ready_load           -114.4   (gone)    (gone)
    ready queue -> rd_mask                   -109.3     -81.9    -25.9
    message_head -> line_out_data             -20.2    -102.1   (gone)
    iss_store -> ready_store, load table       -23.3    -177.5   (gone)

Worst functional endpoints by family of ``top_place_rtl3_b``::

    -177.5     4 ret_ready -> u_return.launch_id[]
    -132.5     1 iss_store -> iss_ready
     -95.8     5 ret_ready -> u_return.beats_waiting[]
     -72.8    47 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_return.load_outstanding[][]
     -62.9     1 iss_mask[] -> u_issue.accepted_uniform
     -59.5     1 ret_ready -> u_issue.ready_load
     -55.5     2 ret_ready -> u_return.launch_pointer[]
     -44.9    99 u_issue.fresh[] -> u_issue.entry_base[][]

The ready-queue head register brought a new worst path. Synthesis shared its
two queue reads (kept and dropped) into one read behind a select of the
pointers, so ``ret_ready`` now runs through the 16-way read::

    ret_ready (in)                                     502.2
    _39214_/Y (OR2x2)            14.2 fF               621.9
    ...                     (drop and the pointer select)
    place10958/Y (BUFx6f)        fanout 16             864.6
    ...                     (the 16-way read)
    u_return.launch_id[2]$_DFF_P_/D                   1123.7   slack -177.5

Commit aa3f155 writes that select as an AND-OR, which Yosys does not share,
and the cone from ``ret_ready`` to ``launch_id`` in a stand-alone synthesis
of the unit falls from 300 to 154 objects. It was not placed.

``iss_store`` to ``iss_ready`` is not logic depth. The path is the input
buffer, three gates and the output buffer, and 146 ps of its 349 ps are the
two buffers, the input one driving 20 fF to six loads with a 165 ps slew
(``top_place_rtl3_a``)::

    iss_store (in)                                     402.2
    input19600/Y (BUFx2)         fanout 6, 20.1 fF     482.5
    _38919_/Y (NAND2x1)                                523.3
    _38920_/Y (OA211x2)                                594.8
    _38921_/Y (OA21x2)                                 640.9
    place7198/Y (BUFx6f)                               684.5
    output20688/Y (BUFx2)                              750.2
    iss_ready (out)                                    751.4   slack -181.4

The two issue budgets leave 170 ps, so the select must sit at the pins. The
other ``ret_ready`` families (``beats_waiting`` -95.8 ps, -29.3 ps in
``top_place_rtl3_a``) have two or three gates after the pin and move with the
placement of the return unit against the west pins.

Open
~~~~

- Functional setup WNS -177.5 ps (``top_place_rtl3_b``) against about -50 ps.
  The worst path is the ready-queue head select, whose fix (aa3f155) is not
  placed. ``iss_store`` to ``iss_ready`` (-132.5 ps) and the other
  ``ret_ready`` paths are placement at the west pins. The tag SRAM read to
  the load-table counts (-72.8 ps) and the uniform-offset test from the pins
  (-62.9 ps) are the remaining logic paths over the target.
- The slice ports' copies of the operation registers are merged by synthesis,
  as noted above.
- Function checks on aa3f155: ``signoff run -j 4 signoff/pessac_lsu.toml --only
  lock,design,bench,mutants,coverage --out build/so_function`` ends in SIGNOFF
  FAIL on the mutant bar. Bench 16 of 16 items, lines 100% (1,379 of 1,379),
  branches 99.2% (606 of 611), control mutants 18 of 20 (bar 70%), but all
  modules 25 of 30 (83.3% against 85%, 27 of 30 on 82e2dc3). The survivors of
  this draw are listed in the verification document. Four of them sit in the
  logic added here (the allocating way of the registered busy ways, the
  entry compare of the registered eligibility, the row write enable, the split
  flag of the one-hot replay select), and no run has yet been written for
  them. This is a listed miss.
