Slice placement at STAGE_DEPTH 5
================================

The slice was placed twice from synthesis at ``STAGE_DEPTH`` 5 (21,169 cells
after Yosys), on four threads. The first run came from ``make slice-views
NUM_CORES=4``, which builds ``slice-place`` first, and the second from ``make
slice-place NUM_CORES=4`` followed by ``make slice-check``, ``make
slice-views`` and ``make slice-congestion``. Timing is with ideal clocks and
placement parasitics: setup at SS and hold at FF, on the scan netlist with its
55 clock gates, under the SDC's 5% derates (10% on the SRAMs' typical views)
and 30 ps setup and 8 ps hold uncertainty.

Outline
-------

The first run kept the earlier outline of 145.368 x 95.04 um. Its width of
2,692 sites is an odd number of M5 half pitches, so that the M5 grid maps onto
itself in a mirrored copy. That breaks the rule that the width is a whole
multiple of the site and of the M4, M5 and M6 pitches, and the floorplan check
failed it. The added staging entry also raised the utilization above the
tolerance::

    FAIL lsu_slice_outline_width         145.368 um is 84.125 steps of 1.728 um (site and M4, M5, M6 pitches)
    FAIL lsu_slice_utilization           55.5% cells, taps and macros over the core, target 54 +- 1.5

We widened the slice to 148.608 um, 86 steps of 1.728 um, and kept the height
of 11 steps of 8.64 um. A mirrored copy now needs an origin 24 nm above a
multiple of 48 nm to put its pins on the top's M5 tracks. The first site step
that meets this is 0.216 um, and the top floorplan places the east column at
158.76 um accordingly::

    PASS lsu_slice_pins_mirror           mirrored pins need an origin 24 nm above a multiple of 48 nm, first site step at 0.216 um
    PASS lsu_slice_pins_clk              clk 12 nm from the middle of the edge, limit 48 nm

The macro row keeps its layout. Each pair is now 36.882 um wide, which leaves
11.8 um logic channels in front of the pin edges.

Results
-------

=============================== ==================== ====================
figure                          145.368 um outline   148.608 um outline
=============================== ==================== ====================
placed cells                    22,504               22,584
cell area (um²)                 3,696                3,739
design area with macros (um²)   7,442                7,484
utilization                     55.5%                54.6%
aspect                          1.53:1               1.56:1
SLVT cells                      0%                   0%
setup WNS at SS                 -13.5 ps             0 (worst +56.9 ps)
setup TNS at SS                 -25 ps               0
hold WNS at FF                  +2.1 ps              +2.1 ps
global route overflow           not run              0
floorplan check                 2 of 26 failed       26 passed
early sign-off                  SIGNOFF PARTIAL      SIGNOFF PARTIAL
=============================== ==================== ====================

The placer's own summary of the second run::

    [INFO FLW-0031] placed: 22584 cells, 3739 um2 of cells, utilization 54.6%, SLVT 0.0%
    [INFO FLW-0032] placed at SS: WNS 0.0 ps, TNS 0 ps; hold at FF with ideal clocks 2.1 ps

In the first run the three failing endpoints were write data of data SRAM 2,
reached from ``op_plane_q[1]``. That ``SDFHx1`` drives 135 ps into a fanout of
nine, and then three placement buffers carry the plane select to about 70
loads. In the second run the same cone to data SRAM 1 has +56.9 ps, and the
``ld_data`` outputs have +68.9 ps against their 620 ps::

    u_data_array.g_sram[1].u_sram.u_macro/wd_in[53] (fakeram_256x64)  920.00  863.06   56.94 (MET)
    ld_data[207] (output)                 620.00  551.10   68.90 (MET)

The difference comes from the placement alone, because the netlist is the
same. The plane select stays a high-fanout net from a weak flop, which timing
repair after the clock tree is expected to upsize.

Hold at FF is worst on the registered inputs (``rd_mask[0]`` at +2.1 ps, with
its input buffer) and +5.7 ps at the transpose banks' write address against
the macros' 50 ps hold. No slew, capacitance or fanout limit is broken.

The routability-driven placer stopped short of its target
(``GPL-0089 ... could not reach target``, weighted congestion 1.32 by its own
estimate), but global routing on M2 to M5 found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              263528        118708           45.05%             0 /  0 /  0
    M3              357644        177777           49.71%             0 /  0 /  0
    M4              275260        133371           48.45%             0 /  0 /  0
    M5              260801         62251           23.87%             0 /  0 /  0
    Total          1157233        492107           42.52%             0 /  0 /  0

Both runs ended the early sign-off run in ``SIGNOFF PARTIAL`` with lock,
placement (taps), exceptions, constrained and sdc passed.

A third run, ``make slice-check NUM_CORES=4`` in a copy of the tree with an
empty build folder, went from synthesis to the passed floorplan check in
3 min 49 s and gave the same figures as the second.

The picture of the second run is written by ``make slice-picture``.

.. image:: lsu_slice_place.png

Views
-----

``make slice-views`` first stopped at the slow timing model::

    [ERROR STA-0562] write_timing_model -corner is not a known keyword or flag.

This OpenROAD names the corner a scene, so ``views.tcl`` now passes
``-scene``. The abstract, which is the target that make sees, is now written
after the three timing models, so that a failed Liberty run leaves it older
than the database and the next ``make slice-views`` writes every view again.

The views of the second run are the abstract and one Liberty for each of slow,
fast and typical, each written in a session with only its corner loaded and
with no driving cell on ``clk``. The clock-to-output of ``ld_data[40]`` at
1.44 fF is 468.6 ps in the slow view and 366.1 ps in the fast one.

Not checked
-----------

- Clocks are ideal. Tree latency, SRAM clock lead and hold repair come with
  the clock tree stage, which was not run.
- Parasitics are placement estimates. Detailed routing, DRC, IR drop and
  antennas were not run.
- The SRAM timing rests on typical-only views, so every SRAM figure is an
  estimate.
- The power grid stage warns 55 times that no via fits between M4 and M5 at
  x = 17.172 um on ``VDD``, where a strap only grazes the east edge of data
  SRAM 0. The macro's ``VDD`` bars still get vias from three other straps
  (``VSS`` from four), and ``check_power_grid`` finds every shape connected,
  but the grid was not analysed for drop.
