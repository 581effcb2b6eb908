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

================================= =============== ===============
figure                            ``top_route_a`` ``top_route_b``
================================= =============== ===============
west and east pins beside slices  571 and 144     0 and 0
placed WNS, TNS at SS (flow SDC)  -1,368.0 ps,    -230.4 ps,
                                  -560.5 ns       -90.0 ns
after the tree, WNS and TNS       -1,263.8 ps,    -54.6 ps,
                                  -5.0 ns         -0.8 ns
after the tree, hold at FF        -47.1 ps        -30.0 ps
hold cells                        2,913 (3.2%)    2,907 (3.1%)
insertion and skew at SS          458.4, 92.1 ps  458.4, 92.1 ps
global-route overflow             32,227          20,114
over the west slices              8,936           1,698
spine, x below 30 um              17,706          13,935
spine, x above 270 um             4,102           3,613
================================= =============== ===============

The over-slice overflow is nearly gone. What is left sits in the spine's
stretch of each side edge, mostly horizontal on M2 (7,679) and M4 (5,836),
where about 2,300 side wires and the wiring of the 21 um edge band share the
same 80 um of height. Spreading the edge registers over a wider band is the
next step, once the placer's divergence with wide bands is understood.
Detailed routing was not started on this overflow either.

Run ``top_route_c``
-------------------

The RTL of aa3f155 (the ready-queue head written as an AND-OR) was placed with
three flow changes: the select between ``iss_store`` and ``iss_ready`` is moved
beside its two pins after global placement, M4, M6 and M7 keep a global-route
reserve of 10% instead of 25%, and the tree stage estimates every net from
placement and repairs setup. The stages ran at 4 threads.

Placement
~~~~~~~~~

The placer had put the select 60 um into the spine, beside the other inputs
of its cone, and the path read -132.5 ps in ``top_place_rtl3_b``. The place
script now moves the cells that lie on both the fan-out of ``iss_store`` and
the fan-in of ``iss_ready`` beside the two pins::

    [INFO FLW-0056] 3 select cells moved beside iss_store and iss_ready at (2.00, 129.23) um
    [INFO FLW-0050] placed at SS: WNS -139.8 ps, TNS -30320 ps; hold at FF with ideal clocks 2.7 ps

With ``scan_en`` set aside (``make top-functional``) the families are::

    -139.8    99 u_issue.fresh[] -> u_issue.entry_base[][]
    -138.3     1 u_core_reset.rst_n_out -> u_issue.ready_load
    -133.2    96 u_issue.fresh[] -> u_issue.entry_mask[][]
    -108.2    11 u_miss.push_fill -> u_coalesce.divergent_offset[]
     -93.2    54 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_return.load_outstanding[][]
     -87.2    19 u_issue.accepted_uniform -> u_coalesce.c_line[]

The ``ret_ready`` families and ``iss_store`` to ``iss_ready`` are gone. The
request entries' loads from ``u_issue.fresh`` (about 17 levels, through the
placer's buffers for a fanout of about 250) and the core reset into the
readiness registers lead now. Both are logic depth, and they go back to the RTL.

Tree stage parasitics
~~~~~~~~~~~~~~~~~~~~~

The tree stage estimated the nets from placement and then read the extracted
SPEF of the three drawn H-tree nets. The second read left every other net
with its pin loads only, so single-fanout nets showed 0.53 fF. The stage's
figures of ``top_route_a`` and ``top_route_b`` (-54.6 ps after the tree) and
its hold repair therefore saw no wire at all. Timed again with the estimate
alone, the tree database of this run read -239.7 ps at ``u_issue.ready_load``
instead of -14.5 ps. The stage now estimates every net, the drawn ones
included, and repairs setup ahead of hold.

========================== ====================== ======================
figure after the tree      pin loads only (wrong) estimated wires
========================== ====================== ======================
setup WNS, TNS at SS       -14.5 ps, -53 ps       -48.0 ps, -1,017 ps
hold at FF                 -32.7 ps               +1.2 ps
hold cells                 3,073 (3.4%)           5,241 (5.6%)
insertion at SS            458.4 ps               545.1 ps
skew at SS, flat           92.1 ps                111.4 ps
skew at SS, spine alone    39.2 ps                99.1 ps
========================== ====================== ======================

Setup repair took the tree database from -199.1 ps to -33.7 ps over 84
endpoints. With real wires the skew is over the specification's 100 ps. The
registers behind the APB counters' clock gates arrive last (543 to 545 ps), then
the trees below ``u_issue.data_clock``, ``u_return.data_clock`` and
``u_line_port.in_clock`` (522 to 533 ps), and the earliest are the
``u_port1.fill_clock`` registers (446 ps). The tag SRAM clock pins arrive at
489 ps, 37 ps later than the 30 ps lead that their registers need. The balance
step placed each branch from arrivals that had no wire load in the earlier
runs, and its spread has not been studied on real estimates yet.

Global route
~~~~~~~~~~~~

With five extra congestion iterations the global route ended with more
overflow than ``top_route_b``, although the reserve on M4, M6 and M7 is lower::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              665671        425111           63.86%             8 /  1 / 14218
    M4              799616        588762           73.63%             7 /  0 / 9397
    M6             1078772        470834           43.65%             7 /  0 / 11118
    Total          5952455       2195290           36.88%            25 / 27 / 38795

========================== ============ ============
x (um), spine, horizontal  top_route_b  top_route_c
========================== ============ ============
0 to 5                     4,071        2,272
5 to 10                    5,348        6,771
10 to 15                   2,476        8,251
15 to 20                   751          6,318
290 to 305                 3,291        4,665
========================== ============ ============

The first gcells at the west pins are better, and the rest of the 21 um band
is far worse. With wire loads in the tree stage, hold repair put in 5,241
cells instead of 3,073, and 4,642 of them stand in the two edge bands (2,574
west, 2,068 east, 474 um2 together). They sit on the paths from the side input
pins to their edge registers: the ports are timed from the mean clock arrival,
so every edge register whose clock arrives later than the mean needs a hold
delay on its input. The band is sized for its registers at 55% density, and
the hold cells fill it.

Repair on the global routes then took setup from -96.6 ps to -20.9 ps and
hold from -76.1 ps to -14.2 ps, but legalization moved cells by 1.3 um on
average and up to 46 um, the wire length grew by 7%, and after the second
global route the top read -198.3 ps. No detailed routing was started.

Next steps, not run:

- room for the hold cells in the edge bands, for example padding the band's
  registers in global placement so that the band is sized with its hold cells,
  or a clock for the input registers of the bands that arrives ahead of the
  ports' reference, within the skew budget;
- a study of the balance step on real estimates, for the skew of 111.4 ps and
  the late tag SRAM clocks.

Branch drivers and an early clock for the input registers
---------------------------------------------------------

Run ``top_route_d`` took the placed database of ``top_place_rtl4_b`` (RTL of
40ffbe7, place script of 5215f74) through the H-tree, the leaf trees and global
routing at 8 threads, now on the timing views of the routed slice. Two changes
went into the tree stage.

The first attempt added only an early clock for the registers that take their
D straight from the ports (1,024 behind ``u_issue.u_data_gate`` and 1,024
behind ``u_line_port.u_in_gate``, found by walking back from D through port
buffers). Its figures were far worse than ``top_route_c``::

    [INFO FLW-0080] clock at slow: insertion 645.2 ps, skew 217.9 ps ...
    3   58.76  194.15  100.47  270.34 ^ clk_spine_delay1/Y (BUFx4_ASAP7_75t_L)
    3   58.82  196.19  127.32  397.66 ^ clk_spine_delay2/Y (BUFx4_ASAP7_75t_L)

The balance chain at the spine root drove the wires to the far clock gates
itself. A node that took two gates at the side edges carried 59 fF and took
100 to 127 ps, so every move of a branch changed the arrival of every later
node, and the three balance passes could not converge. The run was stopped
after the tree stage.

In the second attempt each branch gets a BUFx12 of its own beside the chain,
which drives the branch's wire, and the chain nodes see only buffer inputs.
The two input gates end 30 ps ahead of the spine target, inside the 50 ps that
sign-off allows a port register from the mean arrival.

========================== =============== =============== ===============
after the tree             ``top_route_c`` first attempt   ``top_route_d``
========================== =============== =============== ===============
insertion at SS            545.1 ps        645.2 ps        527.1 ps
skew at SS, flat           111.4 ps        217.9 ps        100.3 ps
skew at SS, spine alone    99.1 ps         201.5 ps        81.6 ps
tag SRAM clocks at SS      489 ps          587 to 590 ps   434 to 442 ps
setup at SS                -48.0 ps        -117.0 ps       -44.7 ps
TNS at SS                  -1,017 ps       -2,894 ps       -105 ps
hold at FF                 +1.2 ps         +1.9 ps         +1.6 ps
hold cells                 5,241 (5.6%)    4,800 (5.1%)    4,050 (4.4%)
========================== =============== =============== ===============

The slice views of ``top_route_c`` were the early ones, so its targets were
about 68 ps earlier. The tag SRAM clocks now lead their registers (target
450 ps), and the input gates' registers arrive at 429.6 and 450.5 ps against a
spine mean of 460.0 ps. Skew is 0.3 ps over the specification's 100 ps at
this stage.

Global route overflow fell from 38,795 to 10,845::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              655770        406914           62.05%             7 /  1 / 3698
    M4              789256        572322           72.51%             6 /  0 / 2680
    M6             1073592        450442           41.96%             5 /  0 / 2841
    Total          5905680       2067052           35.00%            18 / 21 / 10845

Summed by place from the congestion report, 16,546 of 18,260 overflowing
track-gcells lie at x below 30 um (13,844 in the spine, 2,702 over the west
slices) and 1,706 above 270 um. The east band is nearly clear. The west band
is bound by its pins: 2,519 issue and return signals enter an 80 um edge that
has about 2,900 M4 and M6 tracks.

Repair on the global routes took setup from -157.2 ps to -16.5 ps and hold
from -50.3 ps to +5.0 ps (123 hold cells), but legalization moved cells up to
43 um again, and after the second global route the top read -78.2 ps and hold
-33.0 ps. The database of this route went on to detailed routing as it stands,
so that the top reaches GDS and sign-off once. Legalization after repair at
global route must keep cells in place (a smaller displacement, with room left
in the bands), and the west pins need more edge than the spine gives them.

Detailed route
~~~~~~~~~~~~~~

The global-routed database of ``top_route_d`` went to the detailed router at 8
threads. Each iteration took about half an hour, and a run of six would not
have ended inside the working window, so the router was restarted with two::

    [INFO DRT-0199]   Number of violations = 137514.
    [INFO DRT-0199]   Number of violations = 89759.
    [INFO FLW-0092] detailed route left 89759 violations

The router's report lists 43,581 of them (it stops at 10,000 a kind): 33,626
lie at x below 30 um, 8,782 above 270 um and 1,173 in the 240 um between. By
kind they are shorts, end-of-line keep-outs and metal spacing on M2 to M4,
then cut spacing. The middle of the spine routes nearly clean. The west band
is where the global route overflows, so the first fix is the same as for the
overflow: more edge for the 2,519 west signals.

The final stage then found the drawn west arm of the H-tree without any
wire::

    [WARNING ODB-0232] Net clk_arm_west is not routed.
    [ERROR FLW-0093] the top has unrouted nets

The wire was there when the global-route stage started (FLW-0091 lists it) and
was gone in its database, so the repair at global route took it off. The
detailed router leaves fixed nets alone and never routed it. The cause has
not been found. The global-route stage now stops when a drawn tree net has lost
its wires (FLW-0103, not yet seen to fail on a run), and the final stage now
reports unrouted nets as a warning, so that this database reaches GDS and
sign-off, which fail on the open.

With that, the final stage wrote the database, netlist, SPEF and the merged
GDS of the top, and the routed picture ``runs/pessac_lsu_route.png``::

    [INFO FLW-0094] hold buffers: 5075, 517.9 um2, 5.5% of 9493 um2 of cells
    [INFO FLW-0095] extracted: WNS -66.9 ps, TNS -1344 ps at SS; hold -37.7 ps at FF, -5.6 ps at SS

These figures rest on a layout with 89,759 router violations and an unwired
west arm, whose taps the extraction sees without the arm's wire, so they say
little about a clean route of the same placement.

First sign-off of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/pessac_lsu.toml --only timing,layout`` ran on that
database (run ``top_signoff_d``). It was stopped after 35 minutes, before the
clocks, sdc, constrained and exceptions checks had reported, and drc, lvs and
the function and logic checks were left out. What it reported:

============ ======= ==========================================================
check        result  figure
============ ======= ==========================================================
placement    pass    4 of 4
grid         pass    7 of 7
macros       pass    11 of 11
corners      pass    11 of 11
power        pass    4 of 4 (each slice at 57.94 mW of its own run)
parasitics   fail    clk, clk_arm_west and clk_arm_east have no parasitics
routing      fail    the three drawn tree nets open, 660 cut shorts on V2 and more
slack        fail    setup -66.9 ps at SS (59 endpoints), output -17.2 ps, hold -24.2 ps at TT
electrical   fail    822 slew pins over 320 ps at SS, worst 563.7 ps at a port buffer
ir           fail    VDD 59.5% and VSS 40.7% at the west and east die edges
============ ======= ==========================================================

The drawn H-tree is open in all three of its nets::

    fail opens: 3 of 67946 signal nets open: clk (htree_arm_west/A on M1 at
    151.875 135.135 um does not reach port clk), clk_arm_west (htree_tap2/A on
    M1 at 73.683 95.715 um does not reach htree_tap0/A), clk_arm_east

So its M6 and M7 wires do not reach the M1 pins of the tree buffers, in the
east arm as well, where the wire was still present. No stage had checked the
drawn tree's connectivity before, and no earlier run had gone past global
route. The timing figures above rest on an open clock trunk. The IR drop
peaks sit at cells on the die edges, which suggests rows that the grid does
not reach there; that has not been looked at.

Open tree nets, edge rails and feed points
------------------------------------------

Why the tree was open
~~~~~~~~~~~~~~~~~~~~~

The tree stage writes every segment and via of the drawn nets as a path of its
own. Its extraction for the tap report then orders each net's wires into long
paths, and the database is saved in that form. ``write_def`` takes the layer
after a second via on a path from the layer that the path began on, so the M5
riser under ``htree_arm_west`` came out on M6 in the DEF that sign-off reads::

    + FIXED M7 ( 153680 35 27 ) ( * 134992 27 )
    NEW M6 ( 151875 134992 27 ) ( 153680 * )
    NEW M6 ( 151875 134992 ) ( * 135085 0 )

The database itself decodes to M5 there, so no flow report showed it. Counted
in the DEF, 3 of the 142 segments of the three nets lay on a layer against its
direction (1 in ``clk``, 2 in ``clk_arm_east``). The tree stage now saves its
list of paths and writes the wires again after the extraction; the global-route
stage draws them again after its repair. On the placed database of
``top_place_rtl4_b`` the new DEF has none of the 142 off, and the tap spread is
unchanged (1.2 ps SS, 1.1 ps FF).

The west arm lost its wiring in the repair at global route again in run
``top_route_e``, and the stage drew it again::

    [WARNING FLW-0103] the drawn tree net clk_arm_west lost its wires in the repair and is drawn again

Which command takes it off has not been found.

Rails on the slice edges
~~~~~~~~~~~~~~~~~~~~~~~~

The IR peaks of ``top_signoff_d`` sit on one rail each: VDD at y = 175.23 um
and VSS at y = 95.04 um, the two spine rails that lie on a slice edge. The die
grid's M5 straps end at the slice, so the M2-to-M5 stacks on those rails are
dropped. Counted on the power grid database::

    rail                     vias
    VDD at 175.23 um         7 (channel only)
    VSS at 174.96 um         172
    VSS at 95.04 um          10 (channel only)
    VDD at 95.31 um          172

The floorplan now removes the two spine rows that abut a slice. On the new
floorplan and grid both rails next to a slice have 172 vias. The placement of
``top_route_e`` is older and still has those rows.

Feed points
~~~~~~~~~~~

Sign-off fed the grid over its block pins, which are the M8 strap ends on the
west and east die edges, so 0.27 W entered at 26 points on two edges. The
top's configuration now names feed points where the chip's grid is taken to
meet the block, at every crossing of an M9 strap with an M8 strap of the same
rail (182 a rail, ``scripts/power_sources.py``); the integration notes state
that assumption. A probe with sign-off's own VDD script of ``top_signoff_d`` and
those points (not a sign-off run) read:

=============================== ============== ==============
VDD figure                      edge pins      M9 crossings
=============================== ============== ==============
worst drop                      59.5%          35.7% (the slice-edge rail)
worst drop off that rail        not read       8.0% (at the slice instances)
average drop                    110 mV         not read
nodes over 2% off that rail     not read       8 of 174,518
=============================== ============== ==============

A bump-like pattern at 43.2 um (49 points) read 36.4% worst and 7 mV average.
The drop at the four slice instances (7 to 8%) and at tag SRAM 3 (4 to 5.5%)
has not been explained yet.

Edge pins beside the slices, again
----------------------------------

The pins of the side edges were spread to every second M4 and M6 track, which
puts 529 pins on each side of the west edge and 316 on each side of the east
edge beside the slices on M6, with the current floorplan and netlist (run
``top_place_pins2``, scratch copy, not committed). Global route right after
placement, against the same estimate on the placement of ``top_place_rtl4_b``:

=============================== ============== ==============
figure                          every track    every second
=============================== ============== ==============
overflow after placement        593            6,918
over the slices                 1              6,066
spine                           591            852
=============================== ============== ==============

Pins beside the slices move the overflow onto the slices, as in
``top_route_a``, so the pin plan stays. The same estimate shows that the
placement itself overflows by only 593: the 10,845 of ``top_route_d`` arise
with the tree, its 4,050 hold cells and the repairs, most of them in the west
edge band.

First whole sign-off of the top
-------------------------------

``signoff run -j 3 signoff/pessac_lsu.toml`` ran on a copy of the routed top of
``top_route_d`` (run ``top_signoff_e``), with every check.
The copy was taken at 6a89c6d, whose RTL is that of the layout (40ffbe7). The
verdict was ``SIGNOFF FAIL pessac_lsu (not signed off): 16 passed``.

============ ======= ==========================================================
check        result  figure
============ ======= ==========================================================
size         pass    2 of 2
placement    pass    4 of 4
design       pass    14 of 14
equiv        pass    6 of 6, against the synthesized netlist
macros       pass    11 of 11
corners      pass    11 of 11
power        pass    4 of 4, 37.7 mW
coverage     pass    3 of 3
bench        pass    16 of 16
gatesim      pass    24 of 24, on the routed netlist
exceptions   pass    3 of 3
constrained  pass    19 of 19
sdc          pass    23 of 23
mutants      pass    2 of 2
goals        pass    hit latency 14, line rate 95
grid         pass    7 of 7
structure    fail    ``apb_paddr[0]`` and ``[1]`` unread and not listed
crossings    fail    ``u_core_reset.rst_n_out`` into the core-running synchronizer not listed
rtl          fail    3,470 of 11,658 registers' next states differ from the RTL, 145 macro inputs
routing      fail    the three tree nets open, cut shorts and spacing on V2 to V6 and more
lvs          fail    639 shorts, the three tree nets open
parasitics   fail    the three tree nets have none
slack        fail    setup -66.9 ps at SS (59 endpoints), output -17.2 ps, hold -37.7 ps at FF (389)
clocks       fail    port skew 52.4 ps against 50 (29 of 4,919 port registers)
electrical   fail    822 slew pins at SS (worst 563.7 ps), one capacitance
ir           fail    VDD 40.7%, VSS 22.6%, fed at the M8 strap ends on the die edges
drc          fail    M4.S.2 3,689, M4.AUX.3 1,921, M5.S.2 1,671 and 16 more rules, on 174 of 868 windows
levels       fail    ``lsu_slice`` has no passing run of its own on this GDS
record       error   ``runs/signoff.csv`` has no row for ``pessac_lsu``
============ ======= ==========================================================

The structure and crossing findings were listed in the configuration with
their reasons; both are in the interface document. The ``rtl`` failure is not
understood: the same netlist is equivalent to the synthesized one and passes
the gate-level bench, so the mismatch lies between the RTL and synthesis as
the check reads them. Most of the unmatched points are the replay queue's
entries and the inputs of ``u_slice3``. It has not been looked into further.

Flat timing of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.py`` read the netlists and extracted parasitics of
``top_signoff_e`` and of the routed slice's ``slice_signoff_b``, all four slice
instances linked, one corner a session (33 minutes):

=========================== ============ ============ ============ ============
figure                      func SS      shift SS     func FF      shift FF
=========================== ============ ============ ============ ============
setup                       -109.8 ps    +364.3 ps    +73.9 ps     +672.3 ps
hold                        -18.3 ps     -18.3 ps     -38.2 ps     -38.2 ps
boundary setup              -109.8 ps    +5,422.7 ps  +223.5 ps    +5,623.5 ps
boundary hold               +126.6 ps    +126.6 ps    +47.0 ps     +47.0 ps
=========================== ============ ============ ============ ============

Over all 33,654 flip-flops of the design, ``clk`` has 456.9 ps of insertion
and 121.1 ps of skew at SS, against 595 and 100. The three drawn tree nets
have no parasitics in this layout, so the tree's own wire is missing from
these figures. Every boundary bit is timed (4,388 of 4,404; 4 unloaded,
8 constant, 4 untimed by the mode).

The scan shift simulation passes on the routed top netlist with the routed
slice netlists: 21 chains, 33,737 registers (1,049 s).

Run ``top_route_e``
-------------------

The same placement (``top_place_rtl4_b``) went through the stages again with
the tree drawn one path per segment and via, and a second repair round at
global route. The tree stage gave the same figures as ``top_route_d``. The first
repair round and its legalization ended at -33.6 ps and hold -31.1 ps. The
second round then found 526 slew misses with the 20% margin and inserted 639
buffers, which the legalization moved up to 48 um in the edge bands::

    max displacement           48.0 u
    worst slack max -78.70
    worst slack min -4.25
    [WARNING FLW-0103] the drawn tree net clk_arm_west lost its wires in the repair and is drawn again

The router's two iterations left 151,522 and then 102,398 violations; of the
46,453 listed, 34,779 lie at x below 30 um and 10,507 above 270 um.

=============================== ================ ================
figure                          ``top_route_d``  ``top_route_e``
=============================== ================ ================
after repair at global route    -78.2 ps, -33.0  -78.7 ps, -4.3
router violations               89,759           102,398
extracted WNS at SS (flow)      -66.9 ps         -127.3 ps
extracted TNS at SS (flow)      -1,344 ps        -879 ps
hold at FF (flow)               -37.7 ps         -23.9 ps
hold cells                      5,075 (5.5%)     5,262 (5.6%)
=============================== ================ ================

The second round helped hold and hurt setup, because its buffers land in the
full edge bands and are moved far from their nets. The edge bands need room
before any more repair is tried there.

Layout checks of ``top_route_e``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run -j 8 signoff/pessac_lsu.toml --only
structure,crossings,routing,lvs,parasitics,slack,electrical,clocks,ir --record``
ran on a copy of the routed top of ``top_route_e`` at d6b5758, whose RTL is
that of the layout (run ``top_signoff_f``):

============ ======= ==========================================================
check        result  figure
============ ======= ==========================================================
structure    pass    7 of 7, with the APB byte offset listed
crossings    pass    7 of 7, with the core-running synchronizer listed
parasitics   pass    3 of 3: every loaded net, the three tree nets included
lvs          fail    583 shorts from the router violations; no open
routing      fail    no open; cut spacing on V3 2,945, V4 2,568, cut shorts on V2 662 and more
slack        fail    setup -127.9 ps at SS (40 endpoints, ``line_in_data`` into the line port), output -40.1 ps, hold -26.2 ps at FF (79)
electrical   fail    158 slew pins at SS (worst 528 ps at a port buffer), 3 at TT
ir           fail    VDD 38.1%, VSS 19.6% at the 182 feed points, on the slice-edge rails
clocks       pass    16 of 16, port skew within 50 ps
============ ======= ==========================================================

The drawn tree is connected. The IR peaks stay on the rails that lie on a slice
edge, because this placement was made before the floorplan removed those rows.
The slew misses fell from 822 to 158 with the second repair round.

Tree and global route on the new floorplan
------------------------------------------

Run ``top_route_f`` (scripts of commit 499a6d5, ``NUM_CORES=4``) took the
placed top of ``top_place_rtl5_e`` (RTL of 8f48eb9, floorplan without the
spine rows on the slice edges) through the H-tree, the leaf trees and global
routing. The slice was not yet routed when the tree started, so the tree read
the early views of the global-routed slice of ``slice_route_sd5_f``::

    [INFO FLW-0080] clock at slow: insertion 534.0 ps, skew 100.3 ps over 12884 spine registers and the four slices (spine alone 534.0 and 98.1 ps)
    [INFO FLW-0083] hold buffers: 3177, 324.2 um2, 3.5% of 9369 um2 of cells
    [INFO FLW-0084] after the tree: WNS -49.9 ps, TNS -108 ps at SS; hold 1.7 ps at FF

The H-tree taps agree within 1.2 ps at SS and 1.0 ps at FF
(``runs/pessac_lsu_taps.rpt``).

Global route after the tree ended with 6,644 gcells of overflow, against
10,845 in ``top_route_e``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              665222        401972           60.43%             8 /  1 / 2563
    M3              928918        393309           42.34%             0 /  6 / 538
    M4              799616        566747           70.88%             5 /  0 / 1507
    M6             1078771        436542           40.47%             6 /  0 / 1433
    Total          5952008       2005773           33.70%            19 / 16 / 6644

Summed by place from the congestion report, 5,970 lie in the spine at x below
30 um, 130 over the west slices there and 520 at the east end. The same
global route run on the placed database (``make top-congestion``) reads 752,
645 of them in the same west stretch, with a total demand of 1,868,031
against 2,005,773 after the tree. A 7% rise in demand thus multiplies the
overflow by nine, so the west end of the spine is at its horizontal capacity:
each of the 2,519 issue and return signals crosses every vertical cut between
the west pins and its slice once, as a pin wire or as its edge register's
output, whatever the layout of the edge band. M7 carries 2% of its capacity
and the M6 over the west slices little, because the router does not lift
these wires over the slices.

The repair at global route then took setup from -106.4 to -38.0 ps and hold
from -53.7 to -14.4 ps in its first round. The second round found 666 slew
misses with its 20% margin and inserted 857 buffers, and legalization moved
cells by up to 40.6 um, so the stage ended at -86.0 ps of setup and -10.5 ps
of hold, as in ``top_route_e``. The east arm of the tree lost its wiring in
the repair and was drawn again::

    [WARNING FLW-0103] the drawn tree net clk_arm_east lost its wires in the repair and is drawn again

The incremental global routes print no overflow, so the overflow after the
repairs was not read.

Where the hold cells stood
~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of the tree database counted the hold cells by the source of their
path: 1,024 on ``line_in_data``, 582 on ``iss_data`` and 362 on
``iss_offset``, one cell for each input, nearly all in the two edge bands. The
input is launched at the mean clock arrival and captured on a late clock at
FF. For ``line_in_data[7]`` the capture clock arrives 18 ps after the
reference, and the delay cell then gave 42 ps more than needed::

    261.56   line_in_data[7] (in)
    311.18   hold23570/Y (HB4xp67_ASAP7_75t_R)
    332.03   input19821/Y (BUFx2_ASAP7_75t_R)
    278.56   u_line_port.fill_data_next[7]/CLK
    290.23   library hold time
     42.45   slack (MET)

The tree stage now makes the port buffer itself the smallest delay cell that
meets hold where the input has 200 ps of setup to spare (commit 7cd7410). Run
``top_route_g`` repeated the tree and global route of ``top_route_f`` with it::

    [INFO FLW-0089] 1620 port buffers made delay cells
    [INFO FLW-0083] hold buffers: 1557, 158.9 um2, 1.7% of 9203 um2 of cells
    [INFO FLW-0084] after the tree: WNS -49.9 ps, TNS -108 ps at SS; hold 1.8 ps at FF

The hold cells after the tree fell from 3,177 to 1,557, but the global route
overflow did not fall (6,997), and on global-route wires hold repair worked
through the issue data registers again (``u_issue.data[931]/D`` at -48.7 ps),
and the stage was stopped during that repair.
Whether the design-rule repair before it gave the port delay cells their
buffers back was not checked. The hold cells are therefore not the cause of
the overflow.

=============================== ================ ================
figure                          ``top_route_f``  ``top_route_g``
=============================== ================ ================
hold cells after the tree       3,177 (3.5%)     1,557 (1.7%)
insertion, skew at SS           534.0, 100.3 ps  534.0, 100.3 ps
global route overflow           6,644            6,997
setup, hold before repair       -106.4, -53.7 ps -171.6, -60.9 ps
=============================== ================ ================

Next steps, not run:

- More horizontal capacity at the west end: a taller spine, or route guides
  that lift the east-bound buses onto M6 over the west slices.
- The detailed router waits for a global route without overflow.

A 100 um spine and spread side pins
-----------------------------------

Run ``top_route_f`` left 5,970 gcells of global-route overflow at the west end of
the 80 um spine, where the 2,519 issue and return pins stood on every M4 and M6
track near the centre line. Each vertical cut there has about 1,500 M4 and 1,050
M6 tracks after the reserve and the straps, which the pin wires alone fill.

Run ``top_route_h`` (branch commit c862a47) took the same netlist through
placement, the tree and the first global route on a 100 um spine (100.17 um on
the row grid, die 307.368 x 290.25 um). The overflow after the tree halved to
3,559, but 3,022 of it lay within 6 um of the west edge and 531 at the east
edge: the gcells at the pins, which still took every track near the centre
line::

    violation type: Horizontal congestion
        comment: capacity:27 usage:33 overflow:6
        bbox = (2.8500, 161.8800) - (3.4200, 162.4500) on Layer -

Run ``top_route_i`` (commit 46cfdc2) spread the pins evenly over the whole
stretch of each side edge. Global route after the tree then overflowed by 3
gcells::

    M2              822620        448937           54.57%             1 /  0 /  1
    M4              971973        570706           58.72%             1 /  0 /  2
    Total          6893563       1854412           26.90%             2 /  0 /  3

=============================== =============== =============== ===============
figure                          ``top_route_f`` ``top_route_h`` ``top_route_i``
                                80 um           100 um          100 um, spread
=============================== =============== =============== ===============
placed WNS, flow SDC            -109.7 ps       -141.8 ps       -101.1 ps
global route overflow, tree     6,644           3,559           3
insertion, skew at SS           534.0, 100.3    545.1, 99.2     571.4, 125.6
hold cells after the tree       3,177           1,861           1,603
=============================== =============== =============== ===============

All three runs place the netlist of RTL 8f48eb9. The floorplan of
``top_route_i`` is merged. Its clock skew after the tree (125.6 ps at SS, 120.6
ps in the spine alone) is over the 100 ps budget; it is traced in the next
section. The repair rounds at global route, the detailed route and sign-off of
this floorplan were not run.

Skew traced to the channel registers (2026-12-24)
-------------------------------------------------

The tree stage now lists the five earliest and the five latest registers at
each corner with the clock gate or branch above them (``FLW-0090`` in the runs
below; the message and the channel subtree's ``FLW-0091`` were renumbered 108
and 109 afterwards, because the global-route stage already uses 90 and 91). Run
``top_cts_rtl11_a`` built the tree on the placement of ``top_place_rtl11_a``
(commit 1fe1c8d)::

    [INFO FLW-0090] slow: u_line_port.fill_data_next[148]$_DFF_P_/CLK at 453.4 ps below u_line_port.u_in_gate.u_icg
    [INFO FLW-0090] slow: u_core_reset.rst_n_out$_DFF_PN0_/CLK at 546.2 ps below clkbuf_leaf_547_clk_spine_regs/Y
    [INFO FLW-0090] slow: u_apb.u_request_sync.first_stage$_DFF_P_/CLK at 565.7 ps below clkbuf_leaf_550_clk_spine_regs/Y
    [INFO FLW-0080] clock at slow: insertion 565.7 ps, skew 112.3 ps over 12953 spine registers and the four slices

The earliest registers are the line-in capture registers, whose clock gate
leads the spine by 30 ps on purpose. The latest are the core reset
synchronizer and the APB core's ``clk`` registers, which stand in the south
channel near their pins, about 100 um from the spine's tree, and hang from its
leaves at the end of that wire. Every ``clk`` register outside the spine band
now gets a tree of its own below one buffer, which the balance hangs from the
spine's chain like a clock gate (commit 7536604, 11 registers on this
placement). Run ``top_cts_rtl11_b`` repeated the tree stage with it on the
same placement::

    [INFO FLW-0091] 11 clk registers outside the spine band (y below 95.04 or above 195.21 um) on a tree of their own
    [INFO FLW-0080] clock at slow: insertion 533.5 ps, skew 82.8 ps over 12953 spine registers and the four slices (spine alone 533.5 and 82.8 ps)
    [INFO FLW-0080] clock at fast: insertion 316.9 ps, skew 73.8 ps over 12953 spine registers and the four slices (spine alone 295.0 and 51.9 ps)

================================ ==================== ====================
figure after the tree            ``top_cts_rtl11_a``  ``top_cts_rtl11_b``
================================ ==================== ====================
insertion at SS                  565.7 ps             533.5 ps
skew at SS                       112.3 ps             82.8 ps
skew at FF                       78.0 ps              73.8 ps
setup WNS at SS, flow SDC        -10.3 ps             -8.9 ps
hold WNS at FF                   -1.0 ps              -0.7 ps
hold buffers                     1,688 (1.8%)         1,399 (1.5%)
================================ ==================== ====================

These figures rest on estimated wires and on the timing views of the slice of
``slice_route_sd5_g``. The spine's mean arrival now ends 17.5 ps ahead of its
target (481.8 against 499.3 ps). Global route was not run on these trees.

Run ``top_cts_rtl11_c`` built the tree on the placement of the frozen RTL
(``top_place_rtl11_b``), with the channel subtree::

    [INFO FLW-0080] clock at slow: insertion 533.5 ps, skew 72.3 ps over 12953 spine registers and the four slices (spine alone 533.5 and 70.3 ps)
    [INFO FLW-0080] clock at fast: insertion 316.9 ps, skew 71.2 ps over 12953 spine registers and the four slices (spine alone 295.0 and 49.3 ps)
    [INFO FLW-0083] hold buffers: 1284, 131.0 um2, 1.4% of 9294 um2 of cells
    [INFO FLW-0084] after the tree: WNS 0.0 ps, TNS 0 ps at SS; hold -2.0 ps at FF

The earliest registers are the line-in capture registers (463.2 ps at SS,
behind their clock gate's 30 ps lead) and the latest the ``send_write`` copies
of the miss table (533.5 ps).

Run ``top_route_j`` took this tree into the global-route stage. The first
global route overflows by 48 gcells (15 on M2, 14 on M4, the rest spread over
M3, M5, M6 and M7), against 3 for the netlist of ``top_route_i``::

    Total          6888368       1893174           27.48%             5 /  6 / 48
    worst slack max -53.86
    worst slack min -39.98

The stage's setup repair brought setup to +5.3 ps (105 cells resized). Its hold
repair over 3,395 endpoints was still running when the run was stopped, so the
stage wrote no database, and the repair rounds, the detailed route and sign-off
of the frozen RTL have not run.
