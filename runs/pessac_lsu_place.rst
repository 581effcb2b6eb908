First top placement at STAGE_DEPTH 5
=====================================

The top was taken from synthesis through floorplan, power grid and placement
with ``make top-synth``, ``make top-floorplan``, ``make top-pdn`` and ``make
top-place``, all with ``NUM_CORES=4``, against the slice views of the 148.608 x
95.04 um slice. Timing is with ideal clocks and placement parasitics, setup at
SS and hold at FF, under the SDC's 5% derates (10% on the tag SRAMs' typical
view) and 30 ps setup and 8 ps hold uncertainty. ``scan_en`` is a free input in
the flow SDC, so it is timed at 1 GHz here.

Synthesis
---------

The spine synthesized to 50,671 cells and 7,116 um² of standard cells
(13,441 ``DFFHQNx1``), against the plan's 18,000 cells and 5,465 um² with
repair. The black-box slices came out with their localparams as instance
parameters, which the OpenROAD netlist reader rejects::

    [ERROR STA-0171] build/pessac_lsu/1_synth.v line 326573, syntax error

The synthesis rule now drops those lists. The slice has no parameter ports, so
nothing is overridden.

Floorplan and grid
------------------

The die is 307.368 x 230.31 um. The east column is at 158.76 um and the north
row at 135.27 um, which gives a 10.152 um channel and a 40.23 um spine. The
keep-out is (87.21, 109.89) to (97.254, 120.42) um. The tag SRAMs stand in two
pairs on either side of a 10 um channel at the die centre, facing it with
their pins.

The first placement stopped in the legalizer's check::

    [WARNING DPL-0011] Padding check failed (2).
     u_slice2
     u_slice3

The floorplan leaves no row at y = 0, because the edge rows of the channels
carry rails half outside the die (the grid then stops with PDN-0179). The
legalizer indexes rows by coordinate and without a row at 0 it maps the south
slices one row too high, onto the first spine row. A single site row under
``u_slice2`` now supplies the coordinate. The second run then failed the
supply check on 12 cells in the row under the keep-out, whose rail at the box
edge the grid had left out::

    [WARNING PSM-0039] Unconnected instance _57947_/VDD at location (88.695um, 109.890um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The rows just below and above the box are now cut as well. With both fixes the
third run placed legally and every supply pin is connected. No shape below M8
enters the keep-out, and no top pin lies on a power strap.

Results
-------

Run 3 is the first legal placement. Run 4 differs from it only in the scan
enable tree described below.

=============================== ==================== ====================
figure                          run 3                run 4
=============================== ==================== ====================
placed cells                    62,702               62,737
spine cell area (um²)           9,581                9,477
spine band utilization          72.0%                71.2%
channel utilization             58.0%                57.5%
SLVT cells                      0%                   0%
setup WNS at SS                 -3,914 ps            -1,295 ps
setup TNS at SS                 -26,795,135 ps       -3,061,028 ps
worst spine path at SS          -1,083 ps            -1,082 ps
hold WNS at FF                  +4.0 ps              +4.1 ps
slew violations after repair    771                  776
legalization, mean and max move 4.3 um, 119.2 um     4.3 um, 118.8 um
global route overflow           472,474              465,984
floorplan check                 7 of 74 failed       7 of 74 failed
early sign-off, placed          SIGNOFF PARTIAL      SIGNOFF PARTIAL
=============================== ==================== ====================

The early sign-off on the synthesized netlist also ends SIGNOFF PARTIAL (lock,
exceptions, constrained and sdc pass). Run 3's worst spine path was read in a
separate timing session with ``scan_en`` set aside.

The placer's own lines of run 4::

    [INFO FLW-0052] 565 placer buffers removed from scan_en
    [INFO FLW-0053] scan_en drives 39 field buffers over 559 leaf buffers
    [INFO FLW-0048] spine: 8371 um2 of cells on 11765 um2 of rows, utilization 71.2%
    [INFO FLW-0048] channels: 1106 um2 of cells on 1924 um2 of rows, utilization 57.5%
    [INFO FLW-0049] placed: 62737 cells, 9477 um2 of cells, SLVT 0.0%
    [INFO FLW-0050] placed at SS: WNS -1295.2 ps, TNS -3061028 ps; hold at FF with ideal clocks 4.1 ps

Worst paths
-----------

The worst setup paths all start at ``scan_en``. ``repair_design`` buffered its
13,441 scan enable loads as one chain of about 70 ``BUFx16f`` (``load_slew*``),
so the enable reaches the last flops 4.5 ns after the port::

    u_slice1/scan_en (lsu_slice)         -435.57 3478.63 -3914.20 (VIOLATED)
    u_line_port.line_out_data[264]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)  915.87 4521.38 -3605.51 (VIOLATED)

This is a flow fault. ``repair_design -buffer_gain`` is deprecated in this
OpenROAD and stops with EST-0104, and ``remove_buffers`` given the chain
removed all 14,068 buffers of the design, so the place script now takes the
chain apart in the database and builds a three-level tree by location (559
leaf buffers on 5 um squares, 39 field buffers). In run 4 no flop enable is
among the failing endpoints. The ``scan_en`` pins of the slices still fail,
because the slice's slow view asks for the enable 1,406 ps before the clock::

    u_slice0/scan_en (lsu_slice)         -435.57  859.67 -1295.24 (VIOLATED)
    u_slice1/scan_en (lsu_slice)         -435.57  807.81 -1243.38 (VIOLATED)
    u_slice2/scan_en (lsu_slice)         -435.57  672.85 -1108.42 (VIOLATED)
    iss_ready (output)                    570.00 1651.91 -1081.91 (VIOLATED)

That budget comes from the slice's own enable, which its flow buffers the same
way.

In run 3, with ``scan_en`` set aside in a separate timing session, the worst 400
endpoints all start at ``u_coalesce.started`` and end at ``iss_ready`` or at
the issue buffer's entry registers (325 of them ``u_issue.entry_offset``, the
rest ``entry_base``, ``entry_mask``, ``entry_size`` and ``entry_load``). These
are RTL paths. The one to ``iss_ready`` has 19 logic cells and 9 buffers and
arrives at 1,653 ps against 570 ps, and the one to ``entry_offset[0][1151]``
arrives at 1,797 ps with about 22 logic cells. No placement setting closes a
path that is 1,100 ps long in logic alone.

Open points
-----------

- The spine band is 72% full against the plan's 48%, because the spine has
  2.8 times its planned cells. Global placement ended at a weighted congestion
  of 1.8.
- The global route estimate did not converge. Its extra overflow iterations ran
  for 25 minutes (11 of 50) before we stopped them, and the congestion script
  now cuts them to 5. With 5, run 3 ends at 472,474 overflows and run 4 at
  465,984. The worst layer is M6, which carries both the 2,048 pins of each
  side edge over the slices and the spine's long west-east buses (run 3)::

      M2              326389        350022          107.24%            16 /  1 / 66551
      M4              384918        409186          106.30%            14 /  1 / 70144
      M6              718441        807429          112.39%            13 /  1 / 183662
      Total          3475668       2796169           80.45%            46 / 62 / 472474

  The router also warned that VSS has shapes outside the die. The pin plan and
  the spine band need another look before routing is tried.
- 771 (run 3) and 776 (run 4) slew violations remain after repair. The worst
  are on D inputs of the line port's fill registers and of the issue data
  registers, which are fed from the pins beside the slices.
- The floorplan check failed 7 items in both runs. Its chain tracer ends a
  chain at the first output port that it reaches through repeaters, and the
  spine chains pass through flops that drive ports, so all five stop early (for
  example ``24 elements, ends at ret_data[695]``). One of the 1,044
  ``u_port0`` cells lies outside its 14 um band.
- Hold is with ideal clocks only. No clock tree, routing or extraction was run.

Spine height, side pins and edge registers
==========================================

Run ``top_place_sd5_d`` overflowed by 465,984 at global route, with M6 at
112% and M2 and M4 at 107%, and its spine band was 71% full. The output
registers of the return and line ports stood far inside the spine
(``ret_data`` -244 ps, ``line_out_data`` -283 ps in run ``top_place_sd5_f``),
and the ``iss_store`` to ``iss_ready`` select was placed away from its pins.

Diagnosis
---------

- The spine has 46,754 cells against 18,000 planned, so a 40 um band holds
  them at 71%.
- 2,048 of the 2,519 west pins and 2,048 of the 2,092 east pins stood beside
  the slices on M6. Over a slice the top has only M6 and M7, so each of these
  wires had to drop on M7 across the slice's spine edge, where the crossing
  buses also climb to M6.
- Nothing held a port register near its pin. The placer pulls each one toward
  the slice port registers that feed it or that it feeds, so the port budget
  carried the long wire and the register-to-register path the short one.

Changes
-------

- The spine is sized from the synthesized cells, first to 60 um (run
  ``top_place_h60``), then from that run's measured demand to 80 um. The
  derivations are in the plan's floorplan section.
- The side pins fill the spine's stretch of their edge first, on two of every
  three M4 and M6 tracks, controls in the middle and outputs before inputs.
  The rest go beside the slices on M6, nearest the spine first.
- The place stage finds the register behind every issue, return and line-port
  pin, and the gates between them, from the ports, and fences them for global
  placement into a band at their end of the spine (``FLW-0054``). The
  ``iss_ready`` cone (15 cells, the reset synchronizer left out) is among them.
- ``PLACE_DENSITY`` is 0.62, a little above the new utilization, so that the
  cells spread evenly.
- The congestion stage (``make top-congestion``) runs ``global_route`` on the
  placed database without writing it back and writes the router's table by
  layer (``4_place_layers.rpt``), the overflow of each gcell summed over the
  spine, the channels and the area over each slice
  (``4_place_overflow_areas.rpt``), and congestion maps for all layers and for
  each of M2 to M7. It fails on any overflow.

Run ``top_place_h60``
---------------------

Commit 7a26514, ``make top-place`` and ``make top-congestion`` on 4 threads,
slice views of this commit, ideal clocks. The floorplan stage reported::

    [INFO FLW-0023] die 0 0 307.368 250.290 um, east column at 158.760 um, north row at 155.250 um
    [INFO FLW-0032] left edge toward the north: 1259 pins, 526 of them beside the slice
    [INFO FLW-0032] right edge toward the north: 1046 pins, 313 of them beside the slice
    [INFO FLW-0054] west edge band 30.02 um wide holds 3106 cells of 2059 ports, 798 um2
    [INFO FLW-0048] spine: 8412 um2 of cells on 17906 um2 of rows, utilization 47.0%

The global route after 5 extra iterations::

    M2              499087        409732           82.10%             8 /  1 / 19741
    M3              716400        401481           56.04%             1 /  8 / 5769
    M4              546208        471878           86.39%             8 /  0 / 22047
    M5              533634        228590           42.84%             1 /  8 / 5391
    M6              827823        496155           59.93%             9 /  0 / 35705
    M7             1270661        191014           15.03%             1 / 10 / 5903
    Total          4393813       2198850           50.04%            28 / 27 / 94556

Summed by area, the gcell overflow was 12,448 horizontal and 2,803 vertical in
the spine, 10,271 horizontal over the four slices, and 5,386 and 5,561
vertical over the two west slices against 1,645 and 1,665 over the east ones.
The west figure is the M7 drops of the 1,054 west pins beside the slices, as
the M7 map shows (``pessac_lsu_congestion_h60_m7.png``). The M4 map
(``pessac_lsu_congestion_h60_m4.png``) shows the spine's M4 above capacity
along nearly its whole length. The horizontal layers of the spine are the
limit, and the vertical ones are half used. Both maps come from the congestion
stage, reduced with ImageMagick ``convert -resize 60% -colors 64``.

Timing in a separate session on the placed database (SS, placement
parasitics, ideal clocks, ``scan_en`` set aside)::

    ret_data[813] (output)                470.00  241.75  228.25 (MET)
    line_out_data[858] (output)           420.00  231.29  188.71 (MET)
    iss_ready (output)                    570.00  660.95  -90.95 (VIOLATED)
    u_issue.ready_load$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  932.00 1140.34 -208.34 (VIOLATED)
    u_miss.message_line[5][16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  939.11 1140.22 -201.11 (VIOLATED)

The ``iss_store`` to ``iss_ready`` path is now logic only (buffer, OR2,
OAI21, OA211 and two buffers, 258 ps against 170 ps left by the budgets); its
wire load is under 11 fF. The readiness flip-flops moved west with the select,
and their own inputs now miss by 200 to 208 ps, as do the miss-message
registers of T1, which this change did not touch.

The floorplan check passed 73 of 74 items. Every slice port register is
within 14 um of its slice. The one failure was two line-in pins on M4 whose
shapes reached 6 nm past the spine edge, because the pin slots stopped at the
last track inside it. Slots now keep half a pitch from both ends.

================================ ==================== ====================
figure                           top_place_sd5_d      top_place_h60
================================ ==================== ====================
spine band                       40.23 um             60.21 um
die                              307.368 x 230.31 um  307.368 x 250.29 um
spine band utilization           71.2%                47.0%
west and east pins beside slices 2,048 and 2,048      1,054 and 627
global route overflow            465,984              94,556
worst layer                      M6 112%              M4 86%
``ret_data`` outputs             -244 ps (sd5_f)      +228 ps
``line_out_data`` outputs        -283 ps (sd5_f)      +189 ps
``iss_ready``                    -338 ps (rtl_ready)  -91 ps
functional setup TNS at SS       -387 ns (rtl_ready)  -221 ns
worst functional setup           -348 ps (rtl_ready)  -208 ps
setup WNS with ``scan_en``       -1,295 ps            -1,287 ps
floorplan check                  73 of 74             73 of 74
================================ ==================== ====================

Not run: the clock tree, routing and extraction. The hold figure of the place
stage (+5.7 ps at FF) is with ideal clocks. The slices' ``scan_en`` pins stay
the worst setup endpoints, as before.

Run ``top_place_h80``
---------------------

Commit caa2c69 raises the spine to 80.19 um (die 307.368 x 270.27 um). Its
floorplan leaves 571 west and 144 east pins beside the slices, and the edge
bands come out 21.3 and 21.6 um wide. Global placement's own estimate already
improved (overflowed tiles 7.17% to 3.15%, weighted congestion 1.58 to 1.30).
The place stage and the global route reported::

    [INFO FLW-0048] spine: 8454 um2 of cells on 24047 um2 of rows, utilization 35.2%
    [INFO FLW-0050] placed at SS: WNS -1370.0 ps, TNS -798528 ps; hold at FF with ideal clocks -5.4 ps
    M2              666869        454843           68.21%             7 /  0 / 851
    M4              710168        505517           71.18%             4 /  0 / 628
    M6              933652        387467           41.50%             6 /  1 / 2019
    M7             1370918         44684            3.26%             0 /  5 / 720
    Total          5301013       1978272           37.32%            19 / 21 / 6060

M2 and M4 fell from 82% and 86% to 68% and 71%, close to the derivation's
65%. Of the remaining gcell overflow, 1,711 is horizontal in the spine and
3,570 lies over the two west slices (882 and 733 horizontal, 1,054 and 901
vertical), against 175 over the east ones, which have 144 pins beside them
where the west has 571. The floorplan check passed all 74 items. The worst
functional endpoints in the place stage's report are the T1 miss-message
registers at -269 ps (-201 ps in ``top_place_h60``), since the spine's
control logic spreads over a taller band.

================================ ==================== ====================
figure                           top_place_h60        top_place_h80
================================ ==================== ====================
spine band                       60.21 um             80.19 um
die                              307.368 x 250.29 um  307.368 x 270.27 um
spine band utilization           47.0%                35.2%
west and east pins beside slices 1,054 and 627        571 and 144
global route overflow            94,556               6,060
M2 and M4 use                    82% and 86%          68% and 71%
setup WNS with ``scan_en``       -1,287 ps            -1,370 ps
worst T1 miss-message endpoint   -201 ps              -269 ps
hold at FF, ideal clocks         +5.7 ps              -5.4 ps
floorplan check                  73 of 74             74 of 74
================================ ==================== ====================

The overflow is not yet zero. The remaining part follows the west pins beside
the slices and the spine's horizontal layers at the west end, so the next step
is to move more west pins off the slice edges (denser M4 and M6 slots in the
spine stretch, or M2 where no rail lies) rather than to grow the spine again.
The port paths of this run were not timed in a separate session, and the
clock tree, routing and extraction were not run.

Merged RTL on the 80 um spine
-----------------------------

The spine RTL of ``top_place_rtl_c`` and the 80.19 um spine of
``top_place_h80`` were placed together (``top_place_m80``, commit 82a72a9,
``NUM_CORES=4``, slice views of the first slice placement, ideal clocks). The
floorplan check passed all 74 items. The functional figures come from a
separate timing session on the placed database with ``scan_en`` set aside, as
in the earlier records::

    [INFO FLW-0048] spine: 8419 um2 of cells on 24047 um2 of rows, utilization 35.0%
    [INFO FLW-0049] placed: 56498 cells, 8627 um2 of cells, SLVT 0.0%
    [INFO FLW-0050] placed at SS: WNS -1366.1 ps, TNS -486614 ps; hold at FF with ideal clocks -6.8 ps
    [INFO FLW-0061] global route overflow after placement: 5355

Worst functional endpoints by family::

    -297.0     1 u_issue.offset_held
    -274.9     3 u_issue.entry_uniform[][]
    -189.6     1 u_issue.ready_store
    -177.8     3 u_issue.set_busy[]
    -170.1     3 u_port2.op_entry[]
    -167.7    12 u_issue.set_count[][]
    -157.6    36 u_miss.queue_entry[][]

=============================== ================ ================ ================
figure                          top_place_rtl_c  top_place_h80    top_place_m80
=============================== ================ ================ ================
spine band                      40.23 um         80.19 um         80.19 um
functional setup WNS            -344.2 ps        -269 ps (stage)  -297.0 ps
functional setup TNS            -137,607 ps      not measured     -36,744 ps
hold at FF, ideal clocks        +4.0 ps          -5.4 ps          -6.8 ps
global route overflow           not measured     6,060            5,355
=============================== ================ ================ ================

The output ports and the T1 message registers left the list. The uniform-offset
test from the issue pins is now the worst path by 100 ps, and the rest is the
issue unit's set bookkeeping and the replay queue behind T1. The overflow is
1,389 horizontal in the spine and 3,426 over the two west slices, as in
``top_place_h80``. The clock tree, routing and extraction of this placement
were not run in this round, because the slice's routed views did not exist yet.

Placement on the floorplan without the edge rows
------------------------------------------------

The floorplan now leaves out the spine rows that abut the slices, whose rails
had few vias and carried the worst IR drop. Two placements were made of the
RTL of 8f48eb9 on it, on a new machine, with the early views of the
global-routed slice of ``slice_route_sd5_f`` and ``NUM_CORES=4``.

``top_place_rtl5_d`` sized the west and east edge bands at 40% density
instead of 55%, to leave room for the tree's hold cells and the later repair
buffers. The bands grew from 21.4 to 29.4 um, and the rest of the spine was
left with exactly as much white space as the placer's target density asks
for::

    [INFO GPL-0059] Movable instances area:      11788.974 um^2 (+0.00%)
    [INFO GPL-0063] New Target Density:             0.6435

Its overflow stayed between 0.78 and 0.90 from iteration 640 on, and global
placement stopped after 3,710 iterations::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

``top_place_rtl5_e`` kept the bands at 55% and converged. Its functional
setup (``make top-functional``) is -109.7 ps, TNS -3.77 ns over 208 endpoints,
against -123.4 ps for ``top_place_rtl5_c`` on the older floorplan::

    -109.7     1 u_tag_pipe.t_valid -> u_issue.ready_load
     -62.8     2 ret_ready -> u_return.ret_beat[]
     -61.7     1 u_miss.push_fill -> u_issue.ready_store
     -44.7     5 u_tag_pipe.g_way[].u_tag.u_macro/rd_out[] -> u_miss.free_count[]
     -43.5     6 ret_ready -> u_return.ret_tag[]
     -39.0    19 u_issue.fresh[] -> u_coalesce.c_line[]

The worst path runs through 22 logic levels from the T1 valid bit to the load
readiness register, which is work for the RTL (``runs/pessac_lsu_rtl_paths.rst``).
The placed top holds 56,359 cells and 8,633 um² of cells, and the spine band
is at 35.3% utilization. The tree and global route of this placement are in
``runs/pessac_lsu_route.rst`` (``top_route_f``).

Placement of the repaired RTL
-----------------------------

The spine RTL changed after the freeze (the counter, store-set and replay
repairs, merged at 730df92), so the top was synthesized and placed again on
the views of ``slice_route_sd6_a`` (run ``top_place_t17``, 8 threads). The
stage's setup repair left one endpoint::

    [INFO FLW-0049] placed: 56431 cells, 8752 um2 of cells, SLVT 0.0%
    [INFO FLW-0050] placed at SS: WNS -39.1 ps, TNS -39 ps; hold at FF with ideal clocks 1.7 ps

Before the repair the worst path was -205.1 ps over 267 endpoints, all into
the issue readiness (``u_issue.ready_load_copy``), against -67.3 ps over 22
endpoints on the frozen RTL (``top_place_rtl11_b``). ``make top-functional``
gives one family::

    -39.1     1 u_return.launch_pointer[] -> u_issue.ready_load_copy

It runs through 21 logic levels, from the return's launch pointer through the
slot count into the readiness choices and the late select of the load
readiness. A probe with only the counter and store-set repairs
(``top_place_t17a``, commit a853a94) was at -149.0 ps over 110 endpoints
before the repair (into ``u_issue.ready_store_copy``) and at 0.0 ps after it,
so the replay repair, which adds the hole of a parked operation to the
readiness, costs the last 39 ps. The tree stage repairs setup again; a change
of the readiness's RTL has not been made. The tap report of this run reads a
spread of 0.3 ps at SS and 0.2 ps at FF (``runs/pessac_lsu_taps.rpt``).

Placement and tree of the line-rate repair
------------------------------------------

The line-rate repair (a22b0db) selects ``iss_ready`` by ``iss_size`` as well
as ``iss_store``, among five readiness registers, and the spine synthesizes
to 50,554 cells (47,907 before). The top was placed on the views of the old
slice, whose pins the repair does not move, and its tree was built on the
early views of the new slice.

The first run (``top_place_t18a``) stopped in the stage's repair at::

    Iter | Removed | Resized | Inserted | ... |    WNS   |   StTNS    | ... | Endpoint
     850*|       2 |     615 |       65 | ... | -161.973 |   -21472.6 | ... | iss_ready

The placement stage moves to the issue pins only the cells that lie between
``iss_store`` and ``iss_ready``. The ``iss_size`` selects stayed 60 um into the
spine. In commit 2800a20 the cells between either pin and ``iss_ready`` are
moved (12 cells, 7 nets split for their other loads), and the second run
(``top_place_t18``) ends at::

    [INFO FLW-0049] placed: 59241 cells, 9082 um2 of cells, SLVT 0.1%
    [INFO FLW-0050] placed at SS: WNS -47.5 ps, TNS -111 ps; hold at FF with ideal clocks 1.8 ps

The worst path is still ``iss_size[1]`` to ``iss_ready``: input buffer, NOR2,
NOR2, AO21, AOI211, the select's AND2 and AO21, and the output buffer, 217 ps
against the 170 ps that the two issue budgets leave. After the tree
(``top_cts_t18``) the worst three endpoints all start at ``iss_size``::

    -56.9 ps   iss_size[0] -> iss_ready
    -47.4 ps   iss_size[0] -> u_issue.ready_store_copy
    -44.6 ps   iss_size[0] -> u_issue.u_data_gate.u_icg

The second runs through the claim of a busy set, which now depends on the size
at the port, into the store readiness's choices; the third through the size
select into the issue data register's clock gate. The readiness registers are
ordered by size (a 32-bit load is never refused where a 64-bit one is taken,
and so on), so ``iss_size`` can select by one gate level, and the choices of
a class that claims a busy set do not need the size at all. That change has
been tried on the bench outside the tree (all twelve runs pass, with the
RTL's assertions on) but is not in the RTL that this layout was built from.

============================== =============== ===============
figure                         top_place_t17   top_place_t18
============================== =============== ===============
spine cells at synthesis       47,907          50,554
placed cells                   56,431          59,241
setup at SS after placement    -39.1 ps        -47.5 ps
worst endpoint                 ready_load_copy iss_ready
setup at SS after the tree     0.0 ps          -56.9 ps
hold at FF after the tree      3.1 ps          2.9 ps
============================== =============== ===============

With the readiness selected by ``iss_size`` through one gate level (d1af3f5),
the top was synthesized, placed and given its tree again on the routed views
of ``slice_route_t18`` (runs ``top_place_t18b`` and ``top_cts_t18b``)::

    [INFO FLW-0049] placed: 58776 cells, 9022 um2 of cells, SLVT 0.1%
    [INFO FLW-0050] placed at SS: WNS -38.2 ps, TNS -103 ps; hold at FF with ideal clocks 1.7 ps
    [INFO FLW-0084] after the tree: WNS -72.0 ps, TNS -273 ps at SS; hold 1.7 ps at FF

The ``iss_size`` paths are no longer the worst: into ``iss_ready`` -10.9 ps
after placement and -5.7 ps after the tree, and into the issue data gate
+4.4 ps. The worst paths after the tree run from the queue entries' uniform
and split flags into the load readiness (-72.0 ps into
``u_issue.ready_load_copy``, -50.0 ps into ``ready_load[1]``), through the
slot counts of the requests between the head and a new load that the
admission now adds, and from ``iss_offset`` into the uniform test (-49.9 ps).
Insertion is 472.1 ps and skew 94.4 ps at SS, 273.3 and 68.8 ps at FF.

============================== =============== =============== ===============
figure                         top_place_t17   top_place_t18   top_place_t18b
============================== =============== =============== ===============
RTL                            730df92         a22b0db         d1af3f5
placed cells                   56,431          59,241          58,776
setup at SS after placement    -39.1 ps        -47.5 ps        -38.2 ps
iss_size to iss_ready, placed  n/a             -47.5 ps        -10.9 ps
setup at SS after the tree     0.0 ps          -56.9 ps        -72.0 ps
worst endpoint after the tree  met             iss_ready       ready_load_copy
============================== =============== =============== ===============
