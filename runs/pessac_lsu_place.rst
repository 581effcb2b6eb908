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
