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

Sign-off of the rebuilt slice
-----------------------------

``signoff run -j 4 signoff/lsu_slice.toml --record`` (run ``slice_signoff_c``,
commit 7cd7410) ran every check on the routed slice of ``slice_route_sd5_f``::

    SIGNOFF FAIL lsu_slice (not signed off): 19 passed; failed: gatesim, drc, lvs; open: routing, ir, slack, clocks, electrical

DRC and LVS failed only because their pending rows had nothing left under
them: the deck finds no marker outside the stock rules on its 36 windows, and
LVS finds no short. Both rows are removed.

================ ======================================================================
check            result of ``slice_signoff_c``
================ ======================================================================
routing          1 router violation, M2 spacing at the left edge of data SRAM 2
lvs, drc         pass (pending rows removed)
slack            setup -25.4 ps at SS over 22 endpoints (``op_store_set_q[0]`` to the
                 write data of data SRAM 0); hold passes
electrical       2 pins over the 320 ps slew limit, worst 336.5 ps
clocks           clock slew 86.6 ps at TT at ``fill_data_q[20]``
ir               VDD drop 1.14% at transpose bank 1, unchanged
gatesim          0 of 22 (new, see below)
equiv, rtl       pass
bench, coverage, pass
mutants
================ ======================================================================

The worst setup path starts at a register whose clock arrives at 327 ps and
ends at data SRAM 0, whose clock arrives at 226 ps, since the tree puts the
SRAM clocks ahead for their hold. The select of the store set fans out to 38
loads on the way. Both are for the next round.

The gate simulation failed every run at its first clock edge, from every
random start, on an assertion of the spine's RTL::

    [1000] %Error: lsu_miss.sv:409: Assertion failed in pessac_lsu_tb.dut.u_miss: 'assert' failed.

The slice is simulated as its netlist and the spine as its RTL. Each spine
unit takes a registered copy of the core reset, which powers up at random,
and the unit's assertions trust that copy in the first cycle. The RTL bench
starts with unknown values and never sees this. The units have taken
registered reset copies since the fourth RTL round, and no gate simulation
with the spine as RTL had run since then, so the failure lies in the assertions and not in the
slice. It stands in ``signoff/pending`` under ``lsu_slice:gatesim``.

Sign-off of the slice with the store select registers
-----------------------------------------------------

``signoff run -j 4 signoff/lsu_slice.toml --record`` (run ``slice_signoff_e``,
commit 2888a2e) ran every check on the routed slice of ``slice_route_sd5_g``,
with the spine's assertions now checked only after each unit has seen its reset
copy::

    SIGNOFF FAIL lsu_slice (not signed off): 23 passed; failed: lvs; open: routing, ir, slack

================ ======================================================================
check            result of ``slice_signoff_e``
================ ======================================================================
gatesim          pass, 22 of 22 (was 0 of 22); pending row removed
clocks           pass, worst clock slew 23.8 ps at TT; pending row removed
electrical       pass, worst slew 295.3 ps at SS; pending row removed
drc              pass
lvs              1 short (VDD, VSS, ``delaynet_9_clk``, ``net2704``) from the router
                 shorts across data SRAM 2; listed in pending
routing          10 markers and 5 shorts on M4 across data SRAM 2
slack            setup -22.6 ps at SS at one endpoint (``op_entry_q[1]`` to a staging
                 clock-gate enable); hold passes
ir               VDD drop 1.14% at transpose bank 1, unchanged
bench, coverage, pass; power 57.3 mW (estimate)
mutants, equiv
================ ======================================================================

The run wrote its figures to ``runs/signoff.csv``. The layout now fails only
where the router left shorts, on one setup endpoint and on the bank's IR drop.

Sign-off of the converged slice
-------------------------------

``signoff run -j 4 signoff/lsu_slice.toml --record`` (run ``slice_signoff_f``)
ran every check on the routed slice of ``slice_route_sd5_h`` with the RTL of
commit 288a7ba, whose slice differs from the routed netlist's only in how the
store select is indexed::

    SIGNOFF FAIL lsu_slice (not signed off): 23 passed; failed: routing, lvs, slack; open: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing, LVS and slack failed only on their pending rows, under which nothing
failed any more::

    fail pending/*: nothing fails under the pending row lsu_slice:lvs: remove the row

The rows ``lsu_slice:routing``, ``lsu_slice:lvs``, ``lsu_slice:slack``,
``slice_detailed_route`` and ``hold_buffer_pct_lsu_slice`` were removed, and
``signoff run -j 4 signoff/lsu_slice.toml --only routing,lvs,slack`` (run
``slice_signoff_g``) then passed all three (setup slack +1.4 ps at SS, hold
+3.6 ps).

================ ======================================================================
check            result of ``slice_signoff_f`` and ``slice_signoff_g``
================ ======================================================================
routing          pass (was 10 markers and 5 shorts)
lvs              pass, no short and no open (was 1 short)
slack            pass, setup +1.4 ps at SS, hold +3.6 ps (was -22.6 ps)
equiv            pass, 6 of 6, netlist of 14c9954 against the RTL of 288a7ba
gatesim, bench,  pass; 22 of 22 gate-level items
coverage,
mutants, drc
ir               VDD drop 1.14% at transpose bank 1 against 1%, unchanged (open)
================ ======================================================================

The slice now misses only its IR share. Its whole run was not repeated after
the pending rows were removed, so no single run of the slice reads
``SIGNOFF OPEN`` yet.

Whole run on the grid with bank straps (2026-12-25)
---------------------------------------------------

Run ``slice_signoff_h`` is one whole ``signoff run -j 3 signoff/lsu_slice.toml
--record`` on the layout of ``slice_route_sd5_i`` (commit c77b58f for the
layout, the configuration of commit 4aa2b3f, 43 min)::

    PASS  ir           2 of 2 items passed, 2024 s
    FAIL  slack        35 of 36 items passed, 1201 s
            fail setup/func/SS: -0.024113 ns (at least 0), op_entry[0] to op_entry_q[0]$_DFF_P_/D; 2 of 11429 endpoints miss, by 0.02568 ns in all
    FAIL  electrical   11 of 13 items passed, 1196 s
            fail slew/func/SS: 5 pins over; worst output4027/A 0.3604 ns (at most 0.32), _26238_/B 0.3581 ns (at most 0.32)
    FAIL  routing      4 of 7 items passed, 806 s
            fail shorts: 4 shorts: VDD to net4037 on M4 at 74.796 64.668 um, VSS to u_data_array.address[7] on M4 at 82.664 65.820 um, ...
    FAIL  lvs          6 of 7 items passed, 184 s
            fail shorts: 2 shorts: VDD to net3603 to net4037, VSS to net3598 to u_data_array.address[7]
    SIGNOFF FAIL lsu_slice (not signed off): 24 passed; failed: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============== ========================================================
check           result of ``slice_signoff_h``
=============== ===============================================================
ir              pass, VDD 0.58% (1.14% on the older grid)
goals           pass, die area 14,124 um² within 13,900 to 14,200
routing, lvs    fail, 10 M4 shorts and a spacing marker of two nets across data
                SRAM 2 (the router's 9 violations)
slack           fail, setup -24.1 ps at SS from ``op_entry[0]``, 2 endpoints;
                hold +4.6 ps
electrical      fail, 5 slew pins at SS up to 360 ps against 320
all others      pass, gatesim 22 of 22, bench 14 of 14, mutants, coverage, drc
=============== ===============================================================

The run wrote its 16 figures to ``runs/signoff.csv``. The four failures are
listed in ``signoff/pending``, so the slice would read ``SIGNOFF OPEN`` on
this layout. The layout of ``slice_route_sd5_h`` (older grid) remains the one
that passes everything but the drop.
=======
Power from the sustained workload
---------------------------------

Sign-off's power check had taken its activity from the whole ``workload`` run,
the default when no window is given. That run starts with 64 load misses of
warm-up and their barriers and ends with an idle drain, so only about 62% of
it is the sustained all-hit traffic that the specification asks to give the
activity for power. The bench now prints the window of the 2,400 back-to-back
operations (``FIGURE sustained_start_ns`` and ``sustained_end_ns``), and both
configurations name it under ``[power]`` (commit 835f831).

Both runs read the same layout, a rebuild of the slice from the placement of
the CI run on 835f831 (``make slice-final NUM_CORES=3``, run
``slice_route_frozen_a``, 5 h 4 min). Its router converged to no violation
after 12 iterations, and the final stage reads::

    [INFO FLW-0061] extracted: insertion 319.0 ps, skew 63.6 ps at SS
    [INFO FLW-0063] hold buffers: 3165, 323.0 um2, 7.9% of 4081 um2 of cells
    [INFO FLW-0062] extracted: WNS -29.0 ps, TNS -54 ps at SS; hold 2.1 ps at FF, 17.6 ps at SS

The same sources gave 0.0 ps and 7.65% hold cells at eight threads
(``slice_route_sd5_h``), so the flow's result moves with the thread count. We
did not look further, since this layout only serves the power comparison.

``signoff run -j 3 signoff/lsu_slice.toml --only power,ir`` with the
configuration before the change (``so_power_slice_before``) and after it
(``so_power_slice``)::

    note: activity is counted from 1496 to 3999 ns of the run's 4042.5
    fail drop/VDD: 1.1408 % (at most 1), 7.19 mV at u_transpose.g_bank[1].u_bank.u_macro (70.124, 79.872)

==================== ============================ ============================
figure               whole run                    sustained window
==================== ============================ ============================
window               4,042.5 ns                   2,503 ns (1,496 to 3,999)
power                57.27 mW                     58.82 mW
switching            3.40 mW                      4.37 mW
combinational        2.88 mW                      3.75 mW
sequential           1.24 mW                      1.58 mW
clock                1.11 mW                      1.20 mW
macros               52.04 mW                     52.28 mW
VDD drop             1.1383% (7.17 mV)            1.1408% (7.19 mV)
==================== ============================ ============================

The standard cells' switching power rises by 29% in the window. The total
moves by 2.7%, because the macros' power is mostly their Liberty clock power
and the stated estimates, which no workload changes. This layout has the grid
before the bank straps, so its drop at transpose bank 1 is that grid's; the
bank straps brought it to 0.58% (``slice_signoff_h`` above, with the window). Both figures are estimates, since the
SRAMs have typical views only.

The top's power and IR checks were not run. The top has not been routed on the
frozen RTL, so there is no final database for them to read.

Whole run reading SIGNOFF PASS (2026-12-25)
-------------------------------------------

Run ``slice_signoff_i`` is one whole ``signoff run -j 3 signoff/lsu_slice.toml
--record`` on the layout of ``slice_route_sd5_l`` (commit 37e8f8d, 24 min),
after the four ``lsu_slice:`` pending rows of ``slice_signoff_h`` were removed::

    PASS  lvs          7 of 7 items passed, 104 s
    PASS  routing      6 of 6 items passed, 438 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  slack        36 of 36 items passed, 606 s
    PASS  ir           2 of 2 items passed, 842 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1449 s
    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ==========================================================
check               figure
=================== ==========================================================
setup, SS           +7.6 ps (``op_store_set[1]`` to ``store_select_q[27]``)
hold, SS            +17.7 ps (scan input of a store assembly word)
hold, FF            +1.1 ps
VDD and VSS drop    0.58% and 0.53% at transpose bank 1 (1% share)
port register skew  20.3 ps at SS over 692 port registers (50 ps allowed)
clock slew, TT      24.9 ps (60 ps allowed)
power               58.84 mW, sustained window
=================== ==========================================================

``runs/signoff.csv`` holds the 16 recorded figures of this run. The project's
own target scripts on the same layout: placed utilization 53.33% (57.71% routed,
reported), outline 1.564:1, one SLVT cell of 26,066, all pass; hold cells
8.91% fail against 8% and stay on their pending row. The figures rest on the
typical-only SRAM models and the stated SRAM power, so the slack near the
macros and the drop are estimates.

Sign-off of slice_route_sd5_o
-----------------------------

``signoff run -j 5 signoff/lsu_slice.toml --record`` on the layout of
``slice_route_sd5_o`` (scan chains linked by clock net, commit 36e922b; run
``slice_signoff_j``, 22 min) passed 27 checks and failed one::

    FAIL  slack        35 of 36 items passed, 316 s
            fail setup/func/SS: -0.007445 ns (at least 0), op_plane[0] to store_select_q[40]$_DFF_P_/D; 8 of 11429 endpoints miss, by 0.03262 ns in all
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL lsu_slice (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The failing path is an input. ``op_plane[0]`` arrives 600 ps after the mean
clock arrival and passes two hold cells (an HB4 of 106 ps and a BUFx4 of 38
ps) before the store select logic, and the capture register's clock is 34 ps
earlier than the launch reference. The flow's own extracted timing of this
layout read -2.7 ps on a write data path into data SRAM 3 and met this one,
so sign-off is about 7 ps harder on input paths than the flow here. Hold is
+3.7 ps, the drop 0.58% on VDD, and the hold cells are 2.52% of the cell area
(959 cells, against 8.91% on ``slice_route_sd5_l``).

This layout is not signed off. The signed-off slice stays the one of
``slice_route_sd5_l`` (``slice_signoff_i``, commit 37e8f8d), and
``runs/signoff.csv`` keeps that run's figures. The command wrote this run's
16 figures into the working tree, and they were not committed. A repair after
extraction on this layout has not been tried.

Sign-off of slice_route_sd6_a
-----------------------------

The first sign-off of the layout of ``slice_route_sd6_a`` (``slice_signoff_k``,
RTL before the spine repairs of the counters and the store sets) failed only
because nothing failed under the pending row ``lsu_slice:slack`` any more::

    FAIL  slack        36 of 37 items passed, 79 s
            fail pending/*: nothing fails under the pending row lsu_slice:slack: remove the row

That row and the hold-cell row were removed. ``signoff run -j 6
signoff/lsu_slice.toml --record`` on the same layout with the RTL of commit
b2567e5 (``slice_signoff_l``, 9 min) then read::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  ir           2 of 2 items passed, 463 s
    PASS  gatesim      22 of 22 items passed, 466 s
    PASS  drc          3 of 3 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 504 s
    SIGNOFF PASS lsu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============================== ============================================
figure                          ``slice_signoff_l``
=============================== ============================================
setup at SS                     +14.8 ps (store_select_q[12] to the write
                                data of data SRAM 1), output +9.4 ps
hold at FF                      +5.5 ps (a scan input of the store assembly)
static drop                     0.58% on VDD, 0.53% on VSS, at transpose bank 1
mutants                         28 of 30 and 17 of 20
coverage                        100% of lines (209), 98.2% of branches (55 of 56)
power                           58.96 mW (typical SRAM views and stated power)
=============================== ============================================

The same command with three threads on the RTL of commit 730df92, which adds
the replay repair of the spine (``slice_signoff_m``, 20 min), read SIGNOFF PASS
with 27 checks again and the same layout figures. Its bench figures are those
of the repaired RTL (line rate 96%, store rate 100%, store mix 97%, hit
latency 14), and the power check counts the activity from 1,472 to 3,953 ns of
``workload``. The lock check reads N/A in both runs because they were made in
a working copy without the lock folder. ``runs/signoff.csv`` holds the 18
figures of ``slice_signoff_m`` in place of those of ``slice_signoff_i``.

Sign-off of the layout with the one-plane store sets
----------------------------------------------------

The slice laid out again with the two one-plane store sets of a22b0db
(``slice_route_t18``) went through one whole run with four threads on the RTL
of d1af3f5 (``slice_signoff_t18``, 21 min)::

    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M3: 1 ...: VSS and net5035 at 81.893 37.243 um
            fail rules/Metal_Spacing/M4: 1 ...: VSS and _08140_ at 81.840 35.658 um
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place2118/A 0.3479 ns (at most 0.32), _27201_/C 0.3442 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.020791 ns (at least 0), op_entry_q[2]$_DFF_P_/QN to u_data_array.g_sram[0].u_sram.u_macro/wd_in[22]; 12 of 12477 endpoints miss, by 0.1236 ns in all
    SIGNOFF FAIL lsu_slice (not signed off): 24 passed; failed: routing, slack, electrical, record

The record check failed because the run did not write ``runs/signoff.csv``,
whose figures were those of ``slice_signoff_m``. A second run with
``--record`` on the same layout (``slice_signoff_t18b``) read the same three
failures and wrote the 22 figures of the slice in place of those of
``slice_signoff_m``.

=============================== ==================== ====================
figure                          ``slice_signoff_m``  ``slice_signoff_t18``
=============================== ==================== ====================
setup at SS                     +14.8 ps             -20.8 ps (12 endpoints)
output setup at SS              +9.4 ps              +25.7 ps
hold at FF                      +5.5 ps              +4.3 ps
router violations               0                    2
slew pins over at SS            0                    2
static drop, VDD and VSS        0.58%, 0.53%         0.58%, 0.53%
gate simulation                 22 of 22             22 of 22
power (typical SRAM views)      58.96 mW             59.42 mW
=============================== ==================== ====================

The three misses are listed in ``signoff/pending``. The worst setup path
leaves the staging entry register and passes the staging and store plane
selects into a data SRAM's write data, and the one-plane sets widened the
store plane select from 12 to 14 ways. No repair after extraction was run.

Sign-off after the second routing and the threshold-voltage swap
----------------------------------------------------------------

The same layout, its two violating nets and 54 split-pin nets routed again
(``slice_repair_t19``) and 79 cells moved to SLVT on its extracted parasitics
(``slice_vt_t19``, ``runs/lsu_slice_route.rst``), went through one whole run
with ``--record`` and three threads (``slice_signoff_t19``, 30 min)::

    PASS  routing      6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS lsu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its pending rows for routing, slack and electrical were removed before the
run. A probe run on the swapped layout without the second routing
(``slice_signoff_t19a``) had passed slack and electrical with the same
figures, and failed them only on those rows. The lock check reads N/A because
the run was made in a working copy without the lock folder; the locked limits
in ``signoff/`` were compared with the originals byte for byte before the run.
``runs/signoff.csv`` holds the 20 figures of ``slice_signoff_t19``.

=============================== ======================== ====================
figure                          ``slice_signoff_t18``    ``slice_signoff_t19``
=============================== ======================== ====================
setup at SS                     -20.8 ps (12 endpoints)  +19.2 ps
output setup at SS              +25.7 ps                 +25.4 ps
hold at FF                      +4.3 ps                  +4.1 ps
router violations               2                        0
slew pins over at SS            2                        0
static drop, VDD and VSS        0.58%, 0.53%             0.58%, 0.53%
port skew at SS                                          18.6 ps
gate simulation                 22 of 22                 22 of 22
power (typical SRAM views)      59.42 mW                 59.43 mW
=============================== ======================== ====================

The worst setup path is now ``st_data[145]`` into its input register, and the
worst hold at FF ``fill_data_q[171]`` into a staging dword register. The
placed utilization of 55.02% against 54 +- 1 stays open; sign-off does not
judge it.

Sign-off of the rebuilt slice
-----------------------------

The slice was laid out again from synthesis on a new machine from the
committed files (``slice_route_t20``, ``slice_repair_t20``,
``slice_vt_t20``, ``runs/pessac_lsu_route.rst``), and one whole run with
``--record`` in ``/work/main``, with the lock folder beside it
(``slice_signoff_t20``, ``signoff run -j 6 signoff/lsu_slice.toml``,
23 min)::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passes in this run. The 20 figures that it wrote to
``runs/signoff.csv`` equal those of ``slice_signoff_t19`` (setup +19.2 ps at
SS, hold +4.1 ps at FF, 59.43 mW), and the drop is 0.58% on VDD and 0.53% on
VSS, at a transpose bank. DRC ran on 36 of the die's 150 windows.

With the readiness repair of the spine
--------------------------------------

The slice's bench and gate simulation run the top-level bench with the
spine's RTL, so the readiness repair and its new bench parts change the
slice's sign-off inputs but not its layout. Two whole runs with ``--record``
on the layout of ``slice_vt_t20`` read::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``slice_signoff_t21`` (spine RTL of d946d80, ``-j 4``, 35.5 min) moved the
end of the sustained window in ``runs/signoff.csv`` from 3,878 to 3,874 ns
and the power from 59.43 to 59.44 mW. ``slice_signoff_t21b`` (spine RTL of
f54fbc6, ``-j 8``, 22 min) wrote the same figures.

With the long-mix repair of the spine
-------------------------------------

The slice was laid out again from synthesis on another new machine with
``make slice-views NUM_CORES=8`` (``slice_route_t23``, 2 h 37 min from
synthesis to the views, 1 h 35 min of it in detailed routing). The router
left the same 2 violations after 14 passes as at four threads, their second
routing took the same passes to none, and the swap turned the same 79 cells
to SLVT, so the figures of ``slice_vt_t20`` came out again. One whole run with
``--record`` on that layout, with the spine RTL of ee62ea6 and the bench of
181bd62 in its bench and gate simulation (``slice_signoff_t23``, ``signoff
run -j 6``, 21 min), reads::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It moved ``bench_line_rate_pct`` and ``bench_store_mix_rate_pct`` in
``runs/signoff.csv`` from 99 to 100 and the end of the sustained window from
3,874 to 3,873 ns. The layout figures (setup +19.2 ps at SS, hold +4.1 ps at
FF, 59.44 mW) are those of ``slice_signoff_t21b``.
