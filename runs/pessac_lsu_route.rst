Top clock tree and global route on the 80 um spine
==================================================

Run ``top_route_a`` took the merged RTL of commit 9fdf064 (the registered
uniform-offset test and the T1 decision on replay-queue data inputs) through
synthesis, floorplan, power grid and placement on the 80.19 um spine, then
through the H-tree, the leaf trees and global routing. The stages ran at 4
threads, global routing at 8. The slice was not yet routed, so placement read
the views of the placed slice and the tree read the early views of the
global-routed slice (``make slice-early-views``, estimated parasitics). The
tree therefore balances to a slice clock path that the routed views will
change by some picoseconds.

Placement
---------

The spine synthesized to 47,064 cells. After placement the top holds 57,098
cells and 8,674 um² of cells, 35.2% of the spine rows. With ``scan_en`` set
aside (``make top-functional``) functional setup at SS is -214.6 ps, against
-297.0 ps in ``top_place_m80``, with a TNS of -58.2 ns over 688 endpoints.
The worst families are::

    -214.6     1 iss_store -> iss_ready
    -192.0     1 u_tag_pipe.t_line[] -> u_port1.op_valid
    -173.8     3 u_tag_pipe.t_line[] -> u_port2.op_entry[]
    -170.7    27 u_tag_pipe.t_line[] -> u_miss.push_evict_line[]
    -167.9    12 u_tag_pipe.t_line[] -> u_issue.set_count[][]
    -155.2    33 u_miss.queue_valid[][] -> u_coalesce.c_line[]
     -89.9     1 iss_mask[] -> u_issue.accepted_uniform

The uniform-offset test is now -89.9 ps, and the T1 line register and the
replay queue's valid bits lead the list.

Clock tree
----------

The H-tree script drew the arms on M6 at y = 135.120 um and the drops on M7,
stepping around the keep-out, and wrote ``runs/pessac_lsu_taps.rpt``: the four
taps arrive within 1.2 ps of each other at SS and 1.1 ps at FF. The leaf trees
then gave::

    [INFO FLW-0080] clock at slow: insertion 458.4 ps, skew 92.1 ps over 12757 spine registers and the four slices (spine alone 427.9 and 36.0 ps)
    [INFO FLW-0080] clock at fast: insertion 261.5 ps, skew 60.3 ps over 12757 spine registers and the four slices (spine alone 221.6 and 20.4 ps)
    [INFO FLW-0083] hold buffers: 2913, 297.3 um2, 3.2% of 9364 um2 of cells
    [INFO FLW-0084] after the tree: WNS -1263.8 ps, TNS -5037 ps at SS; hold -47.1 ps at FF

The setup figure is the slices' ``scan_en`` pins. The worst hold paths left
after repair start at ``scan_in[17]``, ``scan_in[18]``, ``line_out_credit``
and ``iss_offset[58]``, and one register path (``u_port2.st_data`` to
``u_issue.head_offset``) misses by 28.9 ps.

Global route
------------

With five extra congestion iterations, about three minutes each, the global
route ended with 32,227 gcells of overflow, against 5,355 estimated at
placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              666005        491452           73.79%            10 /  0 / 10240
    M4              710160        525809           74.04%             8 /  0 / 7602
    M6              933569        404172           43.29%             8 /  0 / 8736
    M7             1370764         70090            5.11%             0 /  7 / 1428
    Total          5299882       2141479           40.41%            28 / 23 / 32227

Summed by place from the router's congestion report, nearly all of it lies at
the two side edges. The middle of the spine, from x = 30 to 270 um, has fewer
than 400.

====================== ========== ============== ===============
x (um)                 spine      over the north over the south
                                  slices         slices
====================== ========== ============== ===============
0 to 30, horizontal    16,365     2,372          2,432
0 to 30, vertical      1,341      1,988          2,144
270 to 307, horizontal 4,030      424            556
====================== ========== ============== ===============

Every issue and return signal crosses each vertical cut between the west pins
and its slice once, either as the pin's wire or as its edge register's output,
so about 2,300 wires cross every cut near the west edge. The 21.3 um edge band
adds the wiring of 3,098 cells at 55% density, and the 571 pins beside the
west slices must first run along M6 over the slice and drop on M7 into the
spine. We read this as the cause, and not the spine's width.

The repair on global routes then spent its time on 14,590 setup endpoints
whose worst was ``u_slice0/scan_en`` at -1,659 ps. The top's flow SDC timed
``scan_en`` at one core cycle, unlike the slice's, so every scan-enable pin
of the spine and the slices failed. The run was stopped there, and no detailed
routing was started on this overflow.

Fixes for the next run
----------------------

- Side pins on every M4 and M6 track of the spine's stretch, so that no pin
  stands beside a slice (FLW-0032 now reports 0 beside the slices).
- The edge bands at 30% density instead of 55%, which spreads the edge
  registers and their hold cells over about twice the width.
- ``scan_en`` gets the ten core cycles of a shift period in the top's flow
  SDC, as in the slice's. The sign-off modes still tie it by case analysis.

Run ``top_route_b``
-------------------

The same RTL and stages, on a working copy of cafdc89 with the first and third
fixes. The wider edge bands were tried first (run ``top_place_px_a``), and the
global placer diverged in its timing-driven iterations::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

We did not find the cause in the time, so the bands stayed at 55%. The pin
change is committed as part of the floorplan script.

=============================== =============== ===============
figure                          ``top_route_a`` ``top_route_b``
=============================== =============== ===============
west and east pins beside slices 571 and 144    0 and 0
placed WNS, TNS at SS (flow SDC) -1,368.0 ps,   -230.4 ps,
                                -560.5 ns       -90.0 ns
after the tree, WNS and TNS     -1,263.8 ps,    -54.6 ps,
                                -5.0 ns         -0.8 ns
after the tree, hold at FF      -47.1 ps        -30.0 ps
hold cells                      2,913 (3.2%)    2,907 (3.1%)
insertion and skew at SS        458.4, 92.1 ps  458.4, 92.1 ps
global-route overflow           32,227          20,114
over the west slices            8,936           1,698
spine, x below 30 um            17,706          13,935
spine, x above 270 um           4,102           3,613
=============================== =============== ===============

The over-slice overflow is nearly gone. What is left sits in the spine's
stretch of each side edge, mostly horizontal on M2 (7,679) and M4 (5,836),
where about 2,300 side wires and the wiring of the 21 um edge band share the
same 80 um of height. Spreading the edge registers over a wider band is the
next step, once the placer's divergence with wide bands is understood.
Detailed routing was not started on this overflow either.
