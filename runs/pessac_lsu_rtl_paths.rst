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
