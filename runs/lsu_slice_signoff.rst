First whole sign-off of the slice
=================================

``signoff run -j 8 signoff/lsu_slice.toml`` ran on the routed slice of run
``slice_route_sd5_e`` (``build/lsu_slice/6_final.odb``, its GDS, SPEF and the
views of that database), every check and both modes. The first run
(``slice_signoff_a``, commit 7a19dd2 with the final stage of this session)
ended::

    SIGNOFF FAIL lsu_slice (not signed off): 18 passed; failed: gatesim, structure, routing, ir, drc, lvs, slack, clocks, electrical, record

Two of the failures were in the project's files and were fixed before the
second run (``slice_signoff_b``, with ``--record``):

- The gate simulation failed all 22 runs at the first clock edge on the
  replay-eligibility assertion of the spine::

      %Error: lsu_miss.sv:474: Assertion failed in pessac_lsu_tb.dut.u_miss: 'assert' failed.

  The sign-off powers the registers up at random. The testbench held both
  resets low from time zero, so the synchronizers' asynchronous clears never
  saw an edge, and the core reset output kept its random 1 until the first
  clock edge cleared it. The spine's registers and assertions took that edge as
  out of reset. The testbench now lets both resets fall 1 ps after time zero.
  The twelve RTL runs keep their figures, and the gate simulation passes 22 of
  22 on the synthesized and the routed netlist.
- The structure check found the slice's ``test_mode`` input unread. No slice
  register has an asynchronous clear for it to hold, so it is listed under
  ``[[allow]]`` with that reason.

The second run::

    SIGNOFF FAIL lsu_slice (not signed off): 20 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical

================ ======================================================================
check            result of ``slice_signoff_b``
================ ======================================================================
routing          21 router violations (the detailed router's own count after iteration 13)
lvs              5 shorts, at the violations near (81.6, 18.2) um and at data SRAM 2
drc              2 markers of M4.S.1 at (60.43, 14.88) um, on 36 of 150 windows
slack            setup -42.6 ps at SS, 40 endpoints, TNS -0.55 ns (``op_plane_q`` to
                 the write data of data SRAM 1); output setup -1.8 ps; hold -1.1 ps at
                 FF on three scan inputs
electrical       62 pins over the 320 ps slew limit at SS, worst 380.5 ps
clocks           clock slew 87.3 ps at TT against 60 ps at one register
ir               VDD drop 1.14% against the 1% share of the slice, at transpose bank 1
equiv, rtl       pass, with ``scan_en`` and ``test_mode`` at 0
gatesim, bench   pass, 22 of 22 and 14 of 14
mutants          pass (slice draw)
crossings, sdc   pass
power            pass, 57.9 mW (estimate: the SRAMs' typical views and stated power)
================ ======================================================================

Every failure comes from the layout: the router violations, and the absence
of any repair after extraction. Each one is listed in ``signoff/pending``
under ``lsu_slice:CHECK``. The run wrote the slice's main figures to
``runs/signoff.csv``, against which later runs are compared.

The project's own checks on the same database: scan shift simulation of the
routed netlist passes on all four chains (5,205 registers), slice
utilization 58.34% against 54% (miss), outline 1.564:1, SLVT 0.01%, hold
cells 6.66% of cell area against 8%.
