Slice clock tree and routing
============================

The slice was taken from the placed database at ``STAGE_DEPTH`` 5 (22,584
cells, 54.6% utilization) through the clock tree and global routing into
detailed routing by ``make slice-route NUM_CORES=6``. Each stage is one
OpenROAD session (``cts.tcl``, ``route.tcl``) with the slow and fast corners
loaded, the SDC read again once the tree is built, 5% derates (10%
on the SRAMs' typical views), 30 ps setup and 8 ps hold uncertainty. Two runs
of the chain were started again from synthesis because the spine RTL changed
under them. The slice netlist did not change and every stage gave the same
figures again.

Clock tree
----------

The tree builder splits ``clk`` into a tree for the 55 clock gates and one for
the 213 ungated registers, and builds a tree below every gate. It then balances
the two with 19 delay buffers. The clock wire model is set to M4 and M5, at
about 20 ohm/um, in place of the platform's 51 ohm/um.

The twelve SRAM clock pins are taken off ``clk`` before the tree is built. Each
macro pair has its pins in one channel near the outer edge, which holds no rows,
so the only cells near them are in the pocket under the transpose bank. Every
pin gets a ``BUFx8`` there, whose input joins the ungated net of the tree that
lands nearest 30 ps ahead of the mean register arrival. Three passes correct
the branch delay by what the pass before measured, and the best pass is kept.

The ungated registers ended 15 ps later than the gated ones at SS and 14 ps at
FF, less than one delay buffer, so the balance step bypassed none.

Diagnosis and fixes
-------------------

- The first attempt hung every macro on the ungated net nearest the target
  arrival. All eight landed on one leaf net across 140 um, and setup after the
  tree read -457.6 ps on ``ld_data``.
- With one ``BUFx4`` at the mouth of each channel, 45 um below three 25 fF
  pins, the macros' clock arrived 137 ps after the buffer with a slew of
  349 ps::

       3   85.61  291.99  106.89  162.85 ^ sram_clock_buffer_0/Y (BUFx4_ASAP7_75t_L)
                  349.15  137.17  300.02 ^ u_data_array.g_sram[0].u_sram.u_macro/clk (fakeram_256x64)

  One buffer for each pin, in the pocket 28 um below the pins, fixed both.
- Hold repair with the plain buffers and a 10 ps margin stopped after 5,046
  buffers with 18 ps still missing::

       [INFO RSZ-0032] Inserted 5046 hold buffers.
       [ERROR RSZ-0060] Max buffer count reached.

  Before repair, 3,613 scan inputs and 582 data inputs had less than 10 ps of
  hold slack. The repair now may use the RVT delay cells (``HB*``), which the
  flow otherwise bars, with a 5 ps margin for flat timing at the top. It then
  needed 2,967 cells.
- Global routing did not converge. After 50 congestion passes the router took
  the non-default rule off one clock net and started 50 more, and it had done so
  twice after about 25 minutes. About 200 gcells stayed one track over, in the middle
  of the slice and where nets join the logic pockets of two neighbouring banks
  across the data SRAM between them::

       violation type: Horizontal congestion
         srcs: net:net1331
         comment: capacity:0 usage:1 overflow:1
         bbox = (82.6500, 61.5600) - (83.2200, 62.1300) on Layer -

  The global routes are now kept after three passes with the overflow, which
  is left to the detailed router.
- The detailed router refused its layer options
  (``[ERROR DRT-0509] -bottom_routing_layer is deprecated``). It now takes the
  layers from the global route settings, M2 to M5.

Results
-------

Timing below is setup at SS and hold at FF, the worst over both corners where
the stage reports one figure. Placement and global route figures rest on
estimated parasitics.

=============================== ============ ============ ==================
figure                          placed       clock tree   global route
=============================== ============ ============ ==================
cells (no taps or fillers)      22,584       26,948       27,229
cell area (um²)                 3,703        4,235        4,265
design area with macros (um²)   7,448        7,981        8,010
setup WNS                       0            0            -71.7 ps
setup TNS                       0            0            not reported
hold WNS                        +2.1 ps      +0.2 ps      -3.8 ps
insertion at SS                 ideal        338.4 ps     not measured
register skew at SS             ideal        68.3 ps      not measured
hold cells                      0            2,967        3,244
hold cell area                  0            302.8 um²    331.1 um² (7.8%)
global route overflow           0            not run      381
=============================== ============ ============ ==================

The clock stage's own lines::

    [INFO FLW-0043] clock at SS: insertion 338.4 ps, skew 68.3 ps over 5205 registers
    [INFO FLW-0044] hold buffers: 2967, 302.8 um2, 7.1% of 4271 um2 of cells
    [INFO FLW-0045] after the tree: WNS 0.0 ps, TNS 0 ps at SS; hold 0.2 ps at FF

The 7.1% counts the taps, and the 7.8% after global routing does not. The
SRAM clock pins lead the mean register arrival at SS by 21.2 to 43.5 ps, with
a target of 30 ps.

============================= ========== ==========
macro                         clock pin  lead (ps)
============================= ========== ==========
data SRAM 0                   ``clk``    22.4
data SRAM 1                   ``clk``    30.5
data SRAM 2                   ``clk``    39.1
data SRAM 3                   ``clk``    21.2
transpose bank 0              ``wclk``   35.7
transpose bank 0              ``rclk``   30.1
transpose bank 1              ``wclk``   43.5
transpose bank 1              ``rclk``   37.9
transpose bank 2              ``wclk``   23.4
transpose bank 2              ``rclk``   26.3
transpose bank 3              ``wclk``   27.0
transpose bank 3              ``rclk``   21.4
============================= ========== ==========

Global routing ended as follows after three congestion passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              263466        134618           51.10%             3 /  1 / 237
    M3              357644        200687           56.11%             1 /  2 / 20
    M4              275260        132098           47.99%             2 /  0 / 121
    M5              260801         52575           20.16%             1 /  1 /  3
    Total          1157171        519978           44.94%             7 /  4 / 381

Repair on the global routes worked on 81 setup endpoints and added 277 hold cells,
and the setup estimate after the incremental reroute read -71.7 ps.

The detailed router was slow to converge. Its optimization iterations 0 to 8
left 21,363, 7,014, 6,185, 1,749, 1,020, 753, 611, 563 and 514 violations,
falling by less than a tenth an iteration at the end. Iteration 0 took
19 minutes on six threads and the last ones 3 to 4 minutes. M5 carries
34.7 mm of wire against 115.9 mm on M3, so the vertical demand is left on M3.
Iteration 6 left these, two fifths of them shorts::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0     18      0     10      0
    EOL                 14      0     14      0     15      0      3
    Metal Spacing       17      0     23      0     39      0      4
    Short               77     10     65      1    112      0      4
    eolKeepOut          54      0     61      0     61      0      9

Not checked
-----------

- The detailed router was stopped in iteration 9, at 514 violations after
  iteration 8, because it was converging too slowly to finish. There is no
  routed database, extraction, GDS, picture or final timing yet, the views are
  still those of the placed database, and the sign-off run has not been made.
- The comments of the clock tree and route scripts were corrected after this
  run, so the next ``make slice-final`` builds both stages again.
- Setup and hold after extraction, clock slew at TT and port skew have not
  been measured.
- The SRAM timing rests on typical-only views, so every SRAM figure is an
  estimate.

Routing again, and the pockets under the transpose banks
--------------------------------------------------------

The slice was rebuilt from synthesis on a new machine (``slice_route_sd5_b``,
commit b0b40fb, ``NUM_CORES=8``). Placement and the clock tree gave the
figures of the first run again (insertion 338.5 ps, skew 68.4 ps, 2,971 hold
cells), and global routing ended with 467 overflowed gcells after its three
passes. The detailed router left 20,579, 6,533 and 6,377 violations after
iterations 0 to 2, each of the last two taking about 25 minutes, so the run was
stopped.

Most of the overflow came from a dozen nets, each over 29 to 44 gcells with no
capacity at all::

    violation type: Horizontal congestion
        srcs: net:net4072
        comment: capacity:0 usage:1 overflow:1
        bbox = (70.6800, 80.3700) - (71.2500, 80.9400) on Layer -

Every one of them is a data SRAM read output. It feeds the write select of all
four transpose banks, and the global placer had put those selects in the
pockets under transpose banks 1 and 2 (x of 61 to 66 um and 97 to 103 um, y of
50 to 62 um)::

    net4072: u_data_array.g_sram[2].u_sram.u_macro/rd_out[49] (74.3, 51.9)
             _19771_/A2 AO221x1 (65.6, 61.8)    _19234_/B1 AO221x1 (65.9, 57.8)
             _19539_/A2 AO221x1 (102.1, 56.4)   _19389_/A1 AO221x1 (101.9, 62.1)

A pocket opens only to the south, between two macros that M2 and M4 cannot
cross, so these nets were routed straight over the macros. The floorplan now
puts a soft placement blockage over each pocket (commit 9e0cd24). The global
placer keeps out, and the clock tree stage can still put the SRAM clock
buffers there.

=================================== ================== ==================
figure                              slice_route_sd5_b  slice_route_sd5_c
=================================== ================== ==================
cells after placement               22,576             22,586
insertion and skew at SS            338.5 and 68.4 ps  349.2 and 67.6 ps
hold cells after the tree           2,971 (7.1%)       2,489 (6.0%)
setup WNS after the tree, SS        -6.9 ps            0 ps
global route overflow               467                71
setup and hold after global repair  -54.5 and -8.0 ps  -14.7 and -0.2 ps
hold cells added at global route    212                262
router violations, iterations 0-2   20,579, 6,533,     20,571, 6,095,
                                    6,377              5,290
=================================== ================== ==================

With the pockets blocked (``slice_route_sd5_c``, commit 9e0cd24,
``NUM_CORES=8``), the detailed router converged much further. Its iterations
left these violations::

    20571 6095 5290 1053 614 411 185 117 87 76 38 38

Iterations 3 onwards took about 5 minutes each, and the first stubborn-tiles
iteration, the twelfth, was still at 30% after 14 minutes with 38 violations
left, when the run was stopped so that the machine could be handed back within
its time. The 38 were spacing and short violations on M2 to M4::

    Viol/Layer          M2     M3     M4     V4
    CutSpcTbl            0      0      0      2
    EOL                  1      0      1      0
    Metal Spacing        4      9      6      0
    Short                8      1      3      0
    eolKeepOut           3      0      0      0

Not checked
~~~~~~~~~~~

- No routed database was written, so there is still no extraction, GDS,
  routed picture, final timing, routed views or whole sign-off run of the slice.
  The next run of ``make slice-final`` repeats this one and needs the router to
  finish, which at this rate takes well over an hour past iteration 12.
- Setup and hold after extraction, clock slew and port skew have not been
  measured.

Stopping ahead of the stubborn tiles
------------------------------------

The route stage was split at ``build/lsu_slice/6_groute.odb`` (``make
slice-groute``), and run ``slice_route_sd5_d`` (commit 2b83a18,
``NUM_CORES=8``) started the detailed router again from the global-routed
database of ``slice_route_sd5_c``, with ``-droute_end_iter 14`` and two
rerouting rounds for the nets named in the violations left. Its iterations
left::

    20073 5920 5440 964 439 234 162 60 45 42 38 32 21 21

Iterations 0 to 2 took about 20 minutes each with other runs on the machine,
the later ones 4 to 7. The router runs the last iteration given as well, so
iteration 14 was its first stubborn-tiles pass, which reached 40% in 12
minutes with 21 violations left. After iteration 13 they were::

    Viol/Layer          M2     M3     M4     V4
    CutSpcTbl            0      0      0      1
    EOL                  0      0      1      0
    Metal Spacing        2      3      5      0
    Short                5      0      4      0

The run was stopped there, so again no routed database was written. The stage now stops
after iteration 13, where the count was 21, and writes
``6_route_first.odb`` before its rerouting rounds. Neither the rounds nor
the final stage have run yet.

The first routed slice
----------------------

Run ``slice_route_sd5_e`` (commit 7a19dd2, ``NUM_CORES=8``) routed the same
global-routed database through iterations 0 to 13, with the same counts as
``slice_route_sd5_d``, and ended with 21 violations::

    20073 5920 5440 964 439 234 162 60 45 42 38 32 21 21

They fall in four places. Seven shorts and one cut spacing sit in one spot
of about 0.5 x 0.6 um at (81.6, 18.2) um among the store data inputs. One M4
wire runs 16.6 um along the top edge of data SRAM 2 (``net4533`` at y =
58.9 um) and shorts to its obstruction and to VSS. Five wires on M2 to M4 come
too close to the left edge of the same SRAM at x = 74.3 um. Three clock nets
with the tree's double-spacing rule lie too near VDD straps on M4, and two
transpose read data wires too near VSS on M3.

The first rerouting round removed the wires of the 23 nets named in these
violations and ran the global and detailed routers again. Its first iteration
left 889 violations, which we did not trace further, and at about ten minutes
an iteration the round would have taken about as long as the first pass. It was stopped, and the rounds
are removed from the stage, which now writes ``6_route.odb`` after iteration
13. The 21 violations stay open for a scripted repair of their own.

The final stage then extracted the slice, wrote the DEF, netlist, SPEF and
GDS, and the four views were written one session each::

    [INFO FLW-0061] extracted: insertion 352.2 ps, skew 73.3 ps at SS
    [INFO FLW-0063] hold buffers: 2751, 280.8 um2, 6.7% of 4213 um2 of cells
    [INFO FLW-0062] extracted: WNS -42.6 ps, TNS -552 ps at SS; hold -0.8 ps at FF, 12.8 ps at SS

=============================== ================== ==================
figure                          global route       extracted
=============================== ================== ==================
setup WNS at SS                 -14.7 ps           -42.6 ps
setup TNS at SS                                    -552 ps
hold at FF                      -0.2 ps            -0.8 ps
insertion, skew at SS           349.2, 67.6 ps     352.2, 73.3 ps
router violations                                  21
=============================== ================== ==================

The routed picture is ``runs/lsu_slice_route.png``.

Repair after extraction
-----------------------

Run ``slice_eco_a`` (``flow/lsu_slice/eco.tcl``, ``NUM_CORES=8``) read the
routed slice with the extracted SPEF of its final stage at both corners, which
gave sign-off's figures again (``worst slack max -42.59``, ``min -1.08``). It
removed the fillers, repaired slew, setup and hold, legalized, took the wires
off the 745 nets of every new, resized or moved cell and routed them again::

    [INFO RSZ-0038] Inserted 7 buffers in 6 nets.
    [INFO RSZ-0051] Resized 31 instances: 7 up, 0 up match, 0 down, 24 VT
    [INFO RSZ-0032] Inserted 80 hold buffers.
    [INFO FLW-0095] 745 nets of changed cells routed again

After the repair, on the SPEF with the changed nets estimated, setup read
+5.7 ps and hold +5.0 ps. The design-rule repair found 6 slew violations, not
the 62 that sign-off reports against its 320 ps limit, so the limit that
repair works to must be set to sign-off's. The detailed router left 9,708
violations after its first iteration and 1,469 after its second, and stopped
in its third::

    [ERROR DRT-1231] Pin u_store_assembly.g_set\[1\].g_pair\[3\].pair_word\[212\]$_DFF_P_/SI does not have access point

That pin's net was not among the 745. A moved neighbour can take the only
access point of an untouched pin, so the nets of the cells beside every moved
cell must lose their wires as well. No repaired database was written, and the
final stage still reads the routed database of ``slice_route_sd5_e``.

Repair stage, second run
------------------------

Run ``slice_eco_b`` read the SPEF that the final stage had written for the
same routed database (the committed stage now extracts it in its own session)
and repeated the repair after extraction with four changes:
register clock pins more than 30 um from their leaf buffer move to the nearest
leaf of the same tree (``fill_data_q[20]``, whose 87.3 ps clock slew at TT
failed sign-off, and three others), slew is repaired with a 25% margin because
the resizer estimates the nets it works on and read the worst extracted net
(380.5 ps) under the limit, the nets of every cell within a micron of a
changed cell lose their wires as well, and the router is started again on the
net of a pin named by DRT-1231::

    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0038] Inserted 64 buffers in 60 nets.
    final | ... |    6.052 | ... | u_data_array.g_sram\[1\].u_sram.u_macro/wd_in[23]
    [INFO RSZ-0032] Inserted 85 hold buffers.
    [INFO FLW-0099] 690 cells changed, 3332 beside them
    [INFO FLW-0095] 6851 nets of changed cells routed again
    [INFO DRT-0199]   Number of violations = 31754.
    [INFO DRT-0199]   Number of violations = 4608.
    [ERROR DRT-1231] Pin u_store_assembly.g_set\[1\].g_pair\[3\].pair_word\[212\]$_DFF_P_/SI does not have access point

The repair reached +6.1 ps of setup and +5.0 ps of hold on the extracted
parasitics with the changed nets estimated, and now found the 61 slew misses
that sign-off reports. The router stopped in its third iteration on the same
scan input as in ``slice_eco_a``, so taking the wires off the neighbours' nets
did not give that pin an access point. The second start of the router took up
the whole design again (35,654 violations after its first iteration, 35
minutes at 6 threads), and the run was stopped to free the cores for the top's
router. No repaired database was written.

The pin is a cell's neighbour in both runs, and the repair is repeatable, so
the new hold cell beside it is the likely cause. The stage now keeps a free
site on each side of every new and resized cell during legalization, and
writes the placed database before the router (``6_eco_placed.odb``), so that
a pin without access can be looked at. Not run yet.

Repair stage, the scan input without access (2026-12-23)
--------------------------------------------------------

The scan input that stopped ``slice_eco_a`` and ``slice_eco_b`` belongs to an
``SDFHx1`` at (48.438, 7.560) um in row R0. Its ``SI`` pin is an M2 bar from
x = 48.905 to 49.028 um, driven by ``hold6620`` in the row above. No cell
beside it had changed. The routed database holds this wire of its net
``net6615``, read back with ``odb::dbWireDecoder``::

    M2 path (49005, 7677) ext -> (49020, 7677)
    M2 path (49020, 7677)     -> (49401, 7677)  via to M3

The router had split the wire on the gcell line at x = 49.020 um, which falls
8 nm inside the pin. In a later session the detailed router reads the second
piece as a wire that ends on the pin, so a tile whose left edge lies on that
line counts ``SI`` among its pins. Every access point of the pin lies left of
the line, none falls inside the tile, and the router stops with DRT-1231 (the
check that raises it takes only access points inside the tile). The tiles
are laid out alike in every run, which fits both runs stopping in the same
iteration on the same pin. Taking the wires off the neighbours' nets
(``slice_eco_b``) could not help, since ``net6615`` was untouched in both
runs.

We found 48 nets of the routed slice with a wire vertex on a gcell line inside
a pin of their own net, ``net6615`` among them, most on scan and data inputs of
the store assembly and on the macros' M4 pins. The stage now changes these
things:

- Every net with such a split loses its wires and is routed again (36 pins
  after the repair, the rest were on nets that lost their wires anyway).
- Only new and resized cells move in legalization. Every other placed cell is
  locked during ``detailed_placement`` and placed again after it, and the
  moving cells keep a free site on each side.
- A net loses its wires when its pin list changed or one of its cells was
  new, resized or moved. The neighbour rule is removed.
- ``pin_access`` is run on the placed database before the router, and the stage
  stops (``FLW-0100``) if a standard-cell pin on a signal net has no access
  point. On ``5_cts.odb``, which has never been routed, the check stops with
  ``[ERROR FLW-0100] 95811 standard-cell pins have no access point``.
- The restart of the router after DRT-1231 is removed, because each restart
  took up the whole slice again.

Slew repair with a 25% margin found 61 misses, inserted 64 buffers in 60 nets
and resized 4 cells, so the margin moves each repair's target but adds no
cells beyond the misses. It stays.

Runs ``slice_eco_c`` and ``slice_eco_d``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``slice_eco_c`` (commit 1fc43ac, ``NUM_CORES=4``) repeated the repair of
``slice_eco_b`` with the same figures and then changed far fewer cells and
nets::

    [INFO RSZ-0034] Found 61 slew violations.
    [INFO RSZ-0038] Inserted 64 buffers in 60 nets.
    [INFO RSZ-0032] Inserted 85 hold buffers.
    [INFO FLW-0099] 173 cells new, resized or moved, 26709 locked
    [INFO FLW-0105] 36 pins under a wire split on a gcell line
    [INFO FLW-0095] 381 nets routed again
    #stdCellPinNoAp        = 0

Pin access took 7 minutes on four threads and every pin had an access point.
The detailed router in the same session then counted 734,830 violations at 30%
of its first iteration and 1,162,858 at 60%, against 8,978 and 16,096 in
``slice_eco_b``, and was stopped.

The stage was split at ``6_eco_placed.odb`` so that the check and the router
each have a session (commit a64e6ea). ``slice_eco_d`` ran both on the placed
database of ``slice_eco_c``. The check passed again
(``FLW-0106``), and the router gave exactly the same counts, so pin access in
the session was not the cause. Its first iteration took 49 minutes and ended at
1,875,882 violations. The log lists 1,151 markers that the router could not
cost, each of a single net and a few tens of nanometres across on M3. The router then reported broken
connectivity on 1,292 nets, most of them untouched (``_00001_`` on
``rd_beat_q[1]``, the transpose banks' read data), 133 zero-length segments
(``Error2: bp.y() >= ep.y()``), and crashed::

    Error: checkConnectivity break, net fill_data[178]
    Segmentation fault      openroad ... eco_route.tcl

No ``6_eco.odb`` was written. DRT-1231 did not occur.

================================ ============= ============= =============
figure                           slice_eco_b   slice_eco_c   slice_eco_d
================================ ============= ============= =============
cells new, resized or moved      690           173           173
cells beside them                3,332         none          none
nets without wires               6,851         381           381
pins without access point        not checked   0             0
violations at 30% of iteration 0 8,978         734,830       734,830
violations after iteration 0     31,754        stopped       1,875,882
end                              DRT-1231      stopped       crash
================================ ============= ============= =============

Not checked
~~~~~~~~~~~

- The cause of the violations in the first iteration is open. A probe
  (``slice_eco_e``, the stage of commit a64e6ea with the locking taken out, not
  committed) moved 760 cells, found 35 split pins and took the wires off 1,589
  nets. It too passed pin access and read 652,439 violations at 30% of the
  first iteration, so the locked legalization is not the cause. It was
  stopped there. ``slice_eco_a``, with neither the neighbour rule nor the
  locking, read 9,708 after the whole first iteration. The changes since then
  that remain suspect are the rerouted split nets (macro pins and clock nets
  among them), the rule on changed pin lists and the padding.
- With no repaired database, ``make slice-final``, ``make slice-views`` and the
  whole sign-off run were not made. The final stage, views and sign-off figures
  are still those of ``slice_route_sd5_e`` and ``slice_signoff_b``.

Margins at global route instead of a repair after extraction
------------------------------------------------------------

The repair stage after extraction has not written a database, so the final
stage now starts from the routed database again, and the repair stage is a
make target of its own outside that chain. The repair at global route takes
instead the margins that extraction took from the global-route figures of
``slice_route_sd5_e`` (28 ps of setup, about 1 ps of hold, and the 61 slew
misses that a 25% margin found)::

    repair_design -slew_margin 25
    repair_timing -setup -setup_margin 30 -repair_tns 100
    repair_timing -hold -hold_margin 8

Run ``slice_route_sd5_f`` (commit 499a6d5, ``NUM_CORES=8``) rebuilt the slice
from synthesis on a new machine. Placement and the tree gave the same figures
as before (insertion 349.2 ps, skew 67.6 ps at SS). At global route the repair
went from -68.1 ps to +20.8 ps of setup with the 30 ps margin, and inserted
739 hold buffers, after which hold read -2.4 ps on the rerouted nets. The
detailed router then converged further than before::

    20461 6560 5532 1069 460 265 147 125 62 46 29 6 6 1

The one violation left is M2 metal spacing to the obstruction of data SRAM 2,
at its left edge near (74.29, 59.81) um, where ``slice_route_sd5_e`` also had
five wires too close.

=============================== ================== ==================
figure                          slice_route_sd5_e  slice_route_sd5_f
=============================== ================== ==================
router violations               21                 1
setup at SS, extracted          -42.6 ps           -25.4 ps
setup TNS at SS, extracted      -552 ps            -204 ps
hold at FF, extracted           -0.8 ps            +0.7 ps
insertion, skew at SS           352.2, 73.3 ps     353.7, 76.2 ps
hold cells                      6.66%              7.73% (limit 8%)
utilization                     58.34%             58.72%
=============================== ================== ==================

The hold margin costs about 1% of cell area in hold cells, which leaves little
room under the 8% limit. Setup still misses after extraction by 25.4 ps. The
sign-off run of this layout is ``slice_signoff_c`` in
``runs/lsu_slice_signoff.rst``.

Store select registers and far clock sinks
------------------------------------------

The setup miss of ``slice_signoff_c`` ran from ``op_store_set_q`` through two
buffer levels (fan-out 17 and 38), a NAND2 of 195 ps and the write-data mux
into data SRAM 0. The decode of set and plane fanned out to all 256 bits of the
plane read. Each data SRAM now takes a one-hot select register of its own (48
flip-flops, kept through synthesis), decoded ahead of the input edge, with an
assertion that each copy equals the decode of ``op_store_set_q`` and
``op_plane_q``. On a copy of the RTL with the plane index reversed in the
decode, every bench run stopped at that assertion.

The clock pin that broke the slew limit, ``fill_data_q[20]``, sat 67 um from its
leaf buffer. The tree stage and the global-route stage now move every register
clock pin that lies more than 25 um from its leaf to the nearest leaf of the
same gated or ungated clock (``flow/lsu_slice/clock_sinks.tcl``). The tree stage
moved 7 pins, the global-route stage none.

Run ``slice_route_sd5_g`` (commit 0130df1, ``NUM_CORES=8``) rebuilt the slice
from synthesis in 2 h 10 min. The router converged faster and stopped with 8
violations after iteration 11, skipping 12 and 13::

    14367 3759 2910 375 113 49 37 37 8 8 8 8

The eight are M4 shorts across data SRAM 2 (x 74.3 to 91.0 um, y 63.5 to
67.0 um), whose obstruction covers M4. Two read-data nets of SRAM 2 run from
its pins at its east edge to logic west of it, and the clock net
``delaynet_9_clk`` feeds the SRAM branch buffers of four pockets (banks 0 and 1,
SRAMs 1 and 2), at x = 27, 64 and 101 um, from one driver at (53.9, 35.0) um.
The branch stage picks each buffer's source by arrival, with only 0.1 ps per um
of distance, so one source can serve pockets on both sides of a data SRAM, and
the router found no legal way under the SRAM row.

The SRAM clocks of this run lead the mean register by 12 to 27 ps (data SRAMs)
against 39 to 44 ps in ``slice_route_sd5_f``, for the same 30 ps target, so hold
repair added about 185 more delay cells at the SRAM inputs, and the hold cells
rose above the limit.

``signoff run -j 4 signoff/lsu_slice.toml --only
slack,clocks,electrical,ir,routing`` on this layout (run ``slice_signoff_d``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:electrical: remove the row
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.022554 ns (at least 0), op_entry_q[1]$_DFF_P_/QN to u_staging.g_entry[1].g_dword[1].u_gate.u_icg/ENA; 1 of 11409 endpoints miss
    OPEN  routing      4 of 6 items passed
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 1.1383 % (at most 1), 7.17 mV at u_transpose.g_bank[1].u_bank.u_macro (70.124, 79.872)
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row lsu_slice:clocks: remove the row

Clocks and electrical now pass (worst clock slew 23.8 ps at TT, worst data
slew 295.3 ps at SS), so their pending rows are removed.

=============================== ================== ==================
figure                          slice_route_sd5_f  slice_route_sd5_g
=============================== ================== ==================
router violations               1                  8 (M4 shorts)
setup at SS, sign-off           -25.4 ps, 22 ends  -22.6 ps, 1 end
setup TNS at SS, sign-off       -204 ps            -23 ps
hold at FF, sign-off            met                +3.8 ps
clock slew at TT                86.6 ps            23.8 ps
data slew at SS                 2 pins over        295.3 ps, none
insertion, skew at SS           353.7, 76.2 ps     339.6, 62.6 ps
hold cells                      7.73%              8.45% (limit 8%)
utilization                     58.72%             57.67%
VDD drop                        1.14%              1.14%
=============================== ================== ==================

The one endpoint still missing setup is the clock-gate enable of a staging
dword, from ``op_entry_q``, the same decode-and-fan-out shape as the store
select was.

IR drop at the transpose banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop at bank 1 is the same in both runs. Sign-off feeds VDD over the 28 M5
straps, and the bank's current enters its 18 M4 bars through one M4-to-M5 via
each, since only one VDD strap of the 5.4 um pitch crosses the 8.4 um bank
(the other one passes 0.15 um west of the bars). Banks 2 and 3 have two
crossings and read 0.94% and 0.97%. The power that sign-off puts on each SRAM
for this check is its Liberty clock power (1.345 pJ a clock edge, so 5.56 mW for
a bank with two clocks and 2.94 mW for a data SRAM) plus the specification's
estimate (1.5 and 3.0 mW), that is 7.06 and 5.94 mW, read from the check's own
script. A macro grid with straps at half the pitch over the banks cut the core
straps there and left the banks unconnected in a trial of the power-grid stage
(``check_supplies`` failed, not committed), so the grid is unchanged.

Not checked
~~~~~~~~~~~

- ``slice_signoff_d`` ran only the layout checks. DRC, LVS, gate simulation and
  the function checks were not run on this layout, and the shorts above will
  fail LVS.

Staging enables and SRAM branch sources (2026-12-24)
----------------------------------------------------

Run ``slice_route_sd5_h`` (commit 14c9954) made two changes against
``slice_route_sd5_g``:

- The merge and allocation of each staging entry are decoded from the
  operation ahead of the input edge into registers of their own
  (``merge_entry_q``, ``alloc_entry_q``), so that the clock-gate enables of the
  staging dwords no longer decode ``op_entry_q``, which also selects the entry
  read over 256 bits. Assertions hold both equal to the decode of the
  registered operation.
- An SRAM branch buffer takes its source only from tree drivers within 20 um
  across of it. In ``slice_route_sd5_g`` one delay net (``delaynet_9_clk``,
  driven from x = 54 um) fed five branch buffers in the pockets at x = 27, 64
  and 101 um, and its wires crossed data SRAM 2 on M4, where the router left
  its shorts. Every branch now has a source of its own side::

    [INFO FLW-0041] clkbuf_sram_u_data_array_g_sram_2_u_sram_u_macro_clk from delaynet_0_clk, 254.8 ps at the macro against 254.3 ps
    [INFO FLW-0041] clkbuf_sram_u_data_array_g_sram_3_u_sram_u_macro_clk from clknet_leaf_9_clk, 275.3 ps at the macro against 254.3 ps

The router converged in eight iterations (13,569, 3,315, 2,850, 307, 55, 26,
26 and 0 violations, 1 h 43 min at 8 threads). The final stage reads::

    [INFO FLW-0061] extracted: insertion 308.4 ps, skew 51.6 ps at SS
    [INFO FLW-0063] hold buffers: 3056, 311.9 um2, 7.7% of 4075 um2 of cells
    [INFO FLW-0062] extracted: WNS 0.0 ps, TNS 0 ps at SS; hold 2.6 ps at FF, 16.2 ps at SS

=============================== ================== ==================
figure                          slice_route_sd5_g  slice_route_sd5_h
=============================== ================== ==================
router violations               8 (M4 shorts)      0
setup at SS, extracted          -22.6 ps, 1 end    0.0 ps
hold at FF, extracted           +3.8 ps            +2.6 ps
insertion, skew at SS           339.6, 62.6 ps     308.4, 51.6 ps
hold cells                      8.45%              7.65%
utilization                     57.67%             57.33%
=============================== ================== ==================

The SRAM branch arrivals at placement spread from 239.7 to 275.3 ps against
the 254.3 ps target (leads of 44.6 to 9.0 ps against the planned 30), because
fewer sources lie within reach. The hold cells still fell below the 8% limit.
The utilization is 57.33% against 54%, and the grid at the transpose banks is
unchanged. The slice RTL of the later commit b988230 differs only in how the
store select is indexed for Icarus. The slice's sign-off run below checks the
netlist of this run against that RTL.

Straps over the transpose banks (2026-12-24)
--------------------------------------------

The drop at bank 1 (1.14% in ``slice_signoff_f``) is the current of a bank
entering its 18 M4 bars through one M4-to-M5 via each. We rebuilt the grid of
the routed slice of ``slice_route_sd5_h`` and solved VDD with the sign-off's
resistances, powers and M5 sources in a probe of our own, which gave the
check's figure back on the grid as it stands:

=============================================== ========== ==================
grid                                            VDD drop   worst place
=============================================== ========== ==================
5.4 um pitch (as built)                         1.14%      bank 1
extra pairs at half the pitch over the banks    0.58%      bank 1
extra pairs at a quarter of the pitch           0.38%      a pocket clock buffer
=============================================== ========== ==================

We took the half pitch (commit c77b58f): six extra pairs, one or two a bank,
wherever a pair fits over the bars, so that each bar has two or three vias a
net. The quarter pitch would have taken 17 pairs of M5 for 0.2 points more.
The extra straps are supply pins like the others, so the slice now has 34 pin
shapes a net.

Run ``slice_route_sd5_i`` built the slice again from the power-grid stage
with that grid (``make slice-groute``, ``slice-route``, ``slice-final`` and
``slice-views`` at 8 threads, 3 h 51 min to the end of the views, 3 h 14 min of it in the router). Global
route left 19 gcells of overflow (12 in ``slice_route_sd5_h``). The router
took all 14 iterations (14,660, 4,024, 3,748, 504, 169, 94, 73, 56, 49, 46, 32,
26, 26 and 9 violations) and stopped with 9, all M4 shorts and one spacing
marker on two nets that it ran across data SRAM 2 at x 74.3 to 91.0 um, next
to bank 1's extra straps::

    [INFO FLW-0050] detailed route left 9 violations
    [INFO FLW-0061] extracted: insertion 304.9 ps, skew 56.9 ps at SS
    [INFO FLW-0063] hold buffers: 3273, 334.0 um2, 8.2% of 4094 um2 of cells
    [INFO FLW-0062] extracted: WNS -5.4 ps, TNS -10 ps at SS; hold 1.7 ps at FF, 19.7 ps at SS

The drop check on this layout (``signoff run --only power,ir``, output
``build/so_slice_ir``) reads 0.58% (3.67 mV at 58.8 mW), as the probe did::

    FAIL  ir           2 of 3 items passed, 603 s
            fail pending/*: nothing fails under the pending row lsu_slice:ir: remove the row
    figures: power_mw=58.772

The only failing item is the stale pending row, which was removed.

=============================== ================== ==================
figure                          slice_route_sd5_h  slice_route_sd5_i
=============================== ================== ==================
VDD drop, sign-off              1.14%              0.58%
router violations               0                  9
setup at SS, extracted          0.0 ps             -5.4 ps, TNS -10
hold at FF, extracted           +2.6 ps            +1.7 ps
insertion, skew at SS           308.4, 51.6 ps     304.9, 56.9 ps
hold cells                      7.65%              8.2% (limit 8%)
=============================== ================== ==================

A probe then tried a second route of the four nets named in the violations
on the routed database: their wiring removed, new global routes for them, and
the detailed router run again over the design. Its first iteration reached
427 violations at 80% and stopped after 30 min at 4 threads::

    [ERROR DRT-1231] Pin u_transpose.source\[13\]$_SDFF_PN0_/SE does not have access point

No database came out of it, and the flow has no such stage.

The grid fixes the drop, but the same flow now leaves router violations, a
setup miss and a hold-cell share over the limit, so this slice is not the one
the top is built on yet. The extra straps over bank 1 sit beside the two nets
that the router could not place, which points at the M5 room in the pocket
under that bank; we have not checked that.

Shorts at the macro row (2026-12-25)
------------------------------------

The two nets that ``slice_route_sd5_i`` ran across data SRAM 2 were not the
router's doing. Global route had already put them there, over gcells of no
capacity, because it could not find a cheaper way out of the macro row. Its
congestion report lists 29 gcells of ``u_data_array.address[7]`` at y = 66.12
um and 29 of ``net4037`` at y = 66.69 um across the macro, for example::

    violation type: Horizontal congestion
        srcs: net:u_data_array.address\[7\]
        comment: capacity:0 usage:1 overflow:1

Horizontal layers cannot cross the row, and each channel between a data SRAM
and its transpose bank is a dead end. Two kinds of driver sent nets across it:
repair buffers in the pocket under each bank (24 cells under bank 1, placed
there in spite of its soft blockage), and the placement's buffers of the shared
SRAM and bank addresses, each of which drove the pins of two channels. We made
three runs from the placement stage on, at 8 threads, each judged at its first
global route:

* ``slice_route_sd5_j``: the extra bank straps lose their via stacks below the
  banks (4,864 vias and pads), which cut M3 and M4 in the bank columns. Global
  route overflowed by 34, with new crossings from the pockets (``net2405``, the
  write address of banks 0 and 1 from a buffer under bank 1, across data SRAM
  1, and ``net6084`` across data SRAM 2). Stopped there.
* ``slice_route_sd5_k``: the pockets lose their 208 rows and get a hard
  blockage. 42 overflow, 29 of it on one net (``net2502``, the write address of
  banks 0 and 1 from a buffer below data SRAM 2) across data SRAM 1. The tree's
  skew rose to 90.0 ps, because the staging dword gates' registers came 30 to 55
  ps after the ungated ones. Stopped there.
* ``slice_route_sd5_l`` (commit 37e8f8d): each net with macro pins in two or
  more channels gets one buffer per channel at the channel's mouth (24 nets, 48
  buffers), and every clock gate whose registers miss the ungated mean by more
  than 10 ps moves to the ungated tree net that brings them nearest it (31
  gates). Global route overflowed by 16 gcells, one of them at the corner of
  data SRAM 2, and the router converged::

      [INFO FLW-0051] clock gates rebalanced: worst gap 17.3 ps; ungated 317.7 ps, gated 303.2 ps at SS
      [INFO FLW-0053] 24 nets with macro pins in two or more channels get 48 channel buffers
      [INFO FLW-0043] clock at SS: insertion 334.3 ps, skew 54.6 ps over 5261 registers
      [INFO FLW-0050] detailed route left 0 violations
      [INFO FLW-0061] extracted: insertion 331.3 ps, skew 53.8 ps at SS
      [INFO FLW-0063] hold buffers: 3611, 368.5 um2, 8.9% of 4138 um2 of cells
      [INFO FLW-0062] extracted: WNS 0.0 ps, TNS 0 ps at SS; hold 0.5 ps at FF, 17.7 ps at SS

  The router took 8 iterations (14,103, 3,399, 2,935, 249, 35, 4, 4 and 0
  violations, 81 min).

=============================== ================ ================ ================
figure                          sd5_i            sd5_k            sd5_l
=============================== ================ ================ ================
first global route overflow     19               42               16
nets routed over a macro        2                1                none (1 gcell
                                                                  at a corner)
skew at SS after the tree       56.9 ps          90.0 ps          54.6 ps
router violations               9                not run          0
extracted WNS at SS             -5.4 ps          not run          0.0 ps
hold cells                      8.2%             not run          8.9%
=============================== ================ ================ ================

The hold cells rose to 8.9% against the 8% target. 2,901 of the 3,611 hold
cells sit on scan inputs (a probe that follows each hold chain to its load;
2,447 of 3,056 on ``slice_route_sd5_h``). The gate move aimed at the ungated
mean before any gate moved, but the moved gates load the ungated tree, which
then arrived 14.5 ps after the gated registers. We took the shift paths from gated to ungated registers to pay for that gap.

Run ``slice_route_sd5_m`` tested that. From the same placement, at 6 threads,
its tree stage aimed every pass of the gate move at the ungated mean that the
pass before left, and moved every gate more than 5 ps off::

    [INFO FLW-0049] clock gate pass 2: 23 of 55 gates moved toward 306.7 ps; ungated 306.7 ps, gated 310.2 ps, worst gate 21.9 ps off at SS
    [INFO FLW-0043] clock at SS: insertion 332.7 ps, skew 61.0 ps over 5261 registers
    [INFO FLW-0061] extracted: insertion 328.4 ps, skew 60.1 ps at SS
    [INFO FLW-0063] hold buffers: 3748, 382.5 um2, 9.2% of 4150 um2 of cells
    [INFO FLW-0062] extracted: WNS 0.0 ps, TNS 0 ps at SS; hold 2.0 ps at FF, 17.5 ps at SS

The gap between the two means fell from 14.5 to 3.5 ps, but the hold cells
rose to 9.2%, 3,148 of them on scan inputs. The gap was therefore not the
cause, and the change was not kept: the flow stays at commit 37e8f8d, whose
slice is the signed-off one. The router converged (14,223, 3,805, 3,150, 306,
18, 7, 7 and 0 violations). The scan inputs' hold cells remain open; the
chain order against the clock leaves and the 8 ps hold margin of the
global-route stage have not been examined.

Scan chain order against the clock nets
---------------------------------------

A probe of our own followed every scan input of ``slice_route_sd5_l`` back
to the flop that drives it and compared the two flops' clock nets::

    same clock net,      no hold cell      972
    different clock net, no hold cell    1,367
    different clock net, hold cells      2,918
    same clock net,      hold cells          0

Every hold cell on a scan input sat between two flops on different clock
nets, whose common clock path ends above the leaves, so the 5% derates act on
both leaf branches. None sat between two flops of one net. The chains had been
stitched by position after global placement, before any clock net existed, so
that 4,285 of the 5,257 links crossed between nets. The tree stage now takes
each chain apart after the tree is built and links it again, with its flops
and ports unchanged: the flops of one clock net become consecutive, the nets
follow the mean position of their flops along the placed chain, and the flops
of one net keep their placed order (commit 3346f2e). A chain now crosses
between nets only 174 to 205 times, once at each change of net.

Run ``slice_route_sd5_n`` took the placement of ``slice_route_sd5_l`` through
the new tree stage and on to GDS (8 threads, shared with two top runs)::

    [INFO FLW-0056] scan chain of op_slot_q\[0\]$_DFF_P_: 1316 flops on 206 clock nets
    [INFO FLW-0044] hold buffers: 809, 82.6 um2, 2.1% of 3872 um2 of cells
    [INFO FLW-0061] extracted: insertion 331.0 ps, skew 55.2 ps at SS
    [INFO FLW-0063] hold buffers: 974, 99.3 um2, 2.6% of 3870 um2 of cells
    [INFO FLW-0062] extracted: WNS -42.0 ps, TNS -120 ps at SS; hold 4.3 ps at FF, 19.6 ps at SS

The router converged in ten iterations (16,213, 4,102, 3,987, 378, 91, 44,
27, 26, 26 and 0 violations), and ``make target-hold-slice`` read 2.57%
against the 8% target (974 hold cells), from 8.91%. The layout had two new
faults, however:

* Setup -42.0 ps at SS into the write data of data SRAM 3
  (``wd_in[11]``). The path ends in an HB4 delay cell of the SRAM's 50 ps
  hold, which the repair had left 26 um from the pin, at the driver's end
  of the net. It drove the whole wire at a slew of 178 ps and took 190 ps.
* Two pins 5 and 7 ps over the 320 ps slew limit, both loads of one 114 um
  net driven by a BUFx2 of the placement. Global route had it within the
  25% margin of the repair.

Both are faults of the flow that the scan order only uncovered, since the
same placement routed without them. Every chain of hold cells that ends on a
macro input is now moved beside that pin after each hold repair, so that the
logic before it drives the long wire, and the repair at global route keeps a
slew margin of 35% (commit 36e922b). Run ``slice_route_sd5_o`` takes the same
placement through these changes.

Run ``slice_route_sd5_o`` took the placement of ``slice_route_sd5_l`` through
the changed tree, global-route and route stages (commit 36e922b, 7 threads,
101 min in the router)::

    [INFO FLW-0064] 5 hold cells of macro inputs moved beside their pins
    [INFO FLW-0044] hold buffers: 809, 82.6 um2, 2.1% of 3872 um2 of cells
    [INFO FLW-0050] detailed route left 0 violations
    [INFO FLW-0061] extracted: insertion 331.2 ps, skew 55.1 ps at SS
    [INFO FLW-0063] hold buffers: 959, 97.7 um2, 2.5% of 3880 um2 of cells
    [INFO FLW-0062] extracted: WNS -2.7 ps, TNS -4 ps at SS; hold 2.9 ps at FF, 20.2 ps at SS

The router converged in ten iterations (16,013, 4,318, 3,946, 475, 103, 40,
32, 18, 18 and 0), no pin is over the slew limit, and ``make
target-hold-slice`` reads 2.52% (959 hold cells) against 8%. The write data
path into data SRAM 3 is still the worst, now at -2.7 ps in the flow's own
extracted timing. It starts at ``op_entry_q[0]``, an SDFHx1 that drives a
fanout of ten at a slew of 206 ps into two BUFx5 stages of the placement.

=============================== ================ ================ ================
figure                          sd5_l            sd5_n            sd5_o
=============================== ================ ================ ================
scan links across clock nets    4,285 of 5,257   about 760        about 760
hold cells after the tree       1,655 (4.3%)     809 (2.1%)       809 (2.1%)
router iterations to 0          8                10               10
extracted WNS at SS (flow)      0.0 ps           -42.0 ps         -2.7 ps
pins over the slew limit        0                2                0
hold cells, routed (target)     8.91%            2.57%            2.52%
=============================== ================ ================ ================
