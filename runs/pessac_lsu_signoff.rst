Sign-off of the routed top
==========================

The top of the repaired RTL was routed on the signed-off slice of
``slice_route_sd6_a`` (runs ``top_route_t17c``, ``top_droute_t17c`` and
``top_final_t17c``, ``runs/pessac_lsu_route.rst``) and went through two whole
sign-off runs, both with ``--record``.

First run
---------

Run ``top_signoff_t17`` (``signoff run -j 10 signoff/pessac_lsu.toml``, 34
min) read SIGNOFF FAIL with 19 checks passing. Three checks failed outright::

    FAIL  gatesim      0 of 24 items passed, 968 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: lsu_slice.sv:128: Assertion failed
    FAIL  clocks       15 of 16 items passed, 2013 s
            fail port_skew/func/SS/clk: 0.056971 ns (at most 0.05), u_issue.data[541]$_DFF_P_/CLK at 0.3573, mean 0.4143; 838 of 4913 port registers over
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row pessac_lsu:record: remove the row

The gate simulation keeps the slice as RTL and powers every register up at
random. The slice's store select assertion checked from the first edge at
which its reset register read high, which a random power-up gives before any
reset, so every run stopped at 1 ns. The assertion now waits for the first
reset, as the staging entry assertions of the same file already did (commit
e0a2127). Synthesis does not see the change, so no netlist or layout changed.
The gate simulation alone then passed 24 of 24 (``top_gatesim_t17``), and the
slice's sign-off passed again on the same layout (``slice_signoff_n``, 28
checks). The port skew is listed as open with its figure, and the record row
is gone. The slice's RTL file was edited while this run went on, so its
``levels`` check saw a changed file and its figures are replaced by the second
run's.

Second run
----------

Run ``top_signoff_t17b`` (commit 1c077a6, ``-j 12``, 32 min)::

    SIGNOFF OPEN pessac_lsu (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

================ ============================================================
check            result
================ ============================================================
design, bench    pass, 16 of 16 bench items, hit latency 14, line rate 96%
coverage         pass
mutants          pass, 2 of 2 draws
gatesim          pass, 24 of 24
equiv, rtl       pass
crossings, sdc   pass
levels           pass (``slice_signoff_n``, same GDS and RTL)
power            pass, 276.0 mW, each slice at 58.96 mW of its own run
routing          open: 54 router violations, all but one beside ``u_slice3``
lvs              open: 2 shorts to VDD and VSS from those violations, no open
drc              open: M7.W.2 118, M4.AUX.3 4, M4.S.1 4 (186 of 930 windows)
slack            open: setup -53.4 ps at SS over 78 endpoints, hold -11.3 ps
                 at FF over 48
clocks           open: port skew 57.0 ps at SS against 50
electrical       open: 169 pins over the 320 ps slew limit at SS
ir               open: VSS 2.149% against the top share of 2%, VDD within it
================ ============================================================

The setup misses are ``line_in_data`` inputs into the line port's fill
register through two HB4xp67 delay cells, whose cause is traced in
``runs/pessac_lsu_route.rst``. The hold misses run from the line port's fill
register into the spine's port registers in front of ``u_slice3`` and
``u_slice1`` (``u_port3``, ``u_port1``). The
port skew comes from the issue capture registers, whose clock gates end 30 ps
ahead of the spine target by design and 57.0 ps once extracted with the
early and late split of the check. The M7 width markers lie on the four M7
straps of the top grid at x 288 to 296 um, which are 1.088 um wide against the
rule's 640 nm, in the one window that the deck drew there, so every M7 strap
of the grid breaks the rule. The VSS drop peaks inside ``u_slice3``.

Not checked here: the top's own scan shift and four-state simulations, which
are the project's scripts (``scan_top_t17`` and ``xcheck_t17b``, both pass),
and flat timing (``runs/runs.csv``, ``flat_timing_t17``).

Sign-off of the top of d1af3f5
------------------------------

The routed top of d1af3f5 after its threshold-voltage swap (``top_final_t19``,
``runs/pessac_lsu_route.rst``) went through one whole run with the
signed-off slice of ``slice_vt_t19`` (``top_signoff_t19``, ``-j 10 --record``,
38 min), after the pending rows for routing and LVS had been removed::

    SIGNOFF OPEN pessac_lsu (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

================ ============================================================
check            result
================ ============================================================
design, bench    pass, 16 of 16 bench items, hit latency 14, line rate 99%,
                 repeated mixes and credit rounds 100%
coverage         pass
mutants          pass, 2 of 2 draws, the survivors of ``top_function_t18b``
gatesim          pass, 24 of 24
equiv, rtl       pass
crossings, sdc   pass
levels           pass (``slice_signoff_t19``)
power            pass, 278.9 mW, each slice at 59.43 mW of its own run
routing          pass, no router violation
lvs              pass, no short and no open
slack            open: setup met at every corner (+8.8 ps at SS); hold
                 -10.1 ps at FF over 2 endpoints, -3.0 ps at TT over 1
clocks           open: port skew 51.7 ps at SS against 50
electrical       open: 7 pins over the 320 ps slew limit at SS
ir               open: VSS 2.166% against the top share of 2%, VDD within it
drc              open: M7.W.2 118 (186 of 930 windows)
================ ============================================================

The two hold misses are ``scan_in[17]`` and ``scan_in[18]`` into the scan
inputs of slice port registers of ``u_port2``, each through one RVT input
buffer, which no flavour makes slower; they need a delay cell. Three of the
seven slew pins are scan stitches between registers far apart, such as
``u_line_port.fill_data_next[1011]`` into ``u_port3.ld_held[5]``, whose
drivers the swap kept because of their hold slack. The port skew comes from
the issue capture registers, whose clock gates end 30 ps ahead of the spine
target by design: ``u_issue.data[620]`` at 358 ps against a mean of 409.8 ps,
45 of 5,015 port registers over. The M7 width markers and the VSS drop are
those of the grid of cae9617, which this layout keeps; narrower M7 straps
change the grid and need the top placed again. The LVS shorts and the M4
markers of ``top_signoff_t17b`` came from router violations, and both are
gone.

Flat timing of the two sign-off runs (``flat_timing_t19``,
``scripts/flat_timing.py``, 13 min) fails: setup -16.6 ps at SS on
``line_in_data`` and ``iss_mask`` port paths, which the top alone meets by
8.8 ps (the difference was not traced); boundary setup -3.6 ps at SS (``scan_in[2]`` into a slice input register); and
clock skew 121.2 ps over 36,223 flip-flops against 100, with insertion
505.1 ps. Hold is +0.4 ps at FF in both modes. The scan shift and four-state
simulations were not part of this run.

Sign-off of the rebuilt top
---------------------------

The top of d1af3f5 laid out again on a new machine, with the M7 straps
0.544 um wide (``top_final_t20``, ``runs/pessac_lsu_route.rst``), went
through one whole run with the slice of ``slice_signoff_t20``
(``top_signoff_t20``, ``signoff run -j 13 signoff/pessac_lsu.toml
--record``)::

    SIGNOFF FAIL pessac_lsu (not signed off): 24 passed; failed: macros, ir, lvs; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

================ ============================================================
check            result
================ ============================================================
design, bench    pass, 16 of 16 bench items
coverage         pass
mutants          pass, 2 of 2 draws
gatesim          pass, 24 of 24
equiv, rtl       pass
crossings        pass
power            pass
routing          pass, no router violation
slack            pass at every corner and mode: setup +5.6 ps at SS
                 (``u_slice0`` into ``scan_out[2]``), hold +5.0 ps at FF
                 (``u_port1.ev_held[81]`` into ``u_port1.fill_data[70]``)
drc              pass: no M7.W.2 marker with the 0.544 um straps
electrical       open: 2 pins over the 320 ps slew limit at SS, 322.1 and
                 321.8 ps
ir               fail: VSS 2.0725% at ``u_slice3`` against 2%; its pending
                 row had been removed after a run of ``ir`` alone
                 (``top_pre_t20``) read 1.54%
macros           fail: the slice's abstract differs from the one the layout
                 was made with, in the obstruction of every layer
lvs              fail: 2 shorts, ``net22979`` to ``net22990`` inside
                 ``u_slice2`` and ``net22982`` inside ``u_slice3``
clocks           open: port skew 62.9 ps at SS against 50 on the west issue
                 data registers (1,016 of 5,016 port registers over), and
                 one clock pin at 84.7 ps of slew at TT against 60
================ ============================================================

The top was placed and routed on an abstract written from the global-routed
slice outside the make chain, to save the slice's routing time. Its obstruction on
every layer ends at 93.969 um, the routed slice's at 94.403 um, and the
three nets of the LVS shorts reach slice pins through that strip, where the
routed slice has wires of its own. Both failures come from that abstract,
not from the flow's scripts: ``make`` builds the top on the routed slice's
abstract, and the top must be laid out again from placement on it. The
pending rows for ``macros``, ``lvs`` and ``ir`` were written after this run.
Flat timing of the two runs (``flat_timing_t20``) fails on setup -7.5 ps at
SS on input port paths and clock skew 132.8 ps.
