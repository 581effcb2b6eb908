# Pessac-LSU

Pessac-LSU is the private-memory path of a GPU load-store unit, one per compute
unit. It keeps the spill data of 32-lane waves in a 32 KB, 4-way write-back
cache of 128-byte lines, in dword planes, so that uniform accesses of 32 to 128
bits stay coalesced, and moves lines to and from the L1 over a 1,024-bit
credit-based line port. It is built in ASAP7 for 1.0 GHz at the SS corner as
four identical hardened slices (`lsu_slice`, 8 lanes and 8 SRAMs each) under a
flat top level (`pessac_lsu`) whose spine holds issue, coalescing, the tags,
miss handling, return control, the line port and the APB registers.

![Routed top level](runs/pessac_lsu_route.png)

The picture is the routed top of run `top_final_t23` in `runs/runs.csv`
(RTL of ee62ea6, routed by `top_droute_t23` and repaired by `top_eco_t23`):
the four slices drawn as their abstracts (pink, with the top grid's M7 straps
over them), the 100 um spine band between their rows with its M6 buses
running west to east over the band, the channel between the columns with the
clock pin at its foot, and the edge bands of port registers at the west and
east ends. The placed top of `top_place_t23` (RTL of ee62ea6) is
`runs/pessac_lsu_place.png`, and the routed slice of `slice_route_t23` is
`runs/lsu_slice_route.png`.

## Status

The slice is signed off on the current RTL; the top is not, so the design is
not signed off. The top of the current RTL (ee62ea6) is laid out to GDS by
the make chain with one router violation left (below), and its sign-off and
flat timing are still to run, so every figure of a signed-off top in the
table is that of the RTL of d1af3f5 (runs `*_t20`, commit c0079fa). The other figures come
from the runs and commits named in each row.

- RTL. The RTL was frozen at commit 713a78c, and the current RTL is that of
  ee62ea6. Three faults of the spine found after the freeze are mended: `HITS` counted the replay of a load that had
  allocated a second time (commit 11fd21c), a stream of 32-bit stores ran at
  0.75 line operations a cycle because a store held its store assembly set
  until after its operation had passed T1 (b613500), and a hit waited behind
  same-line replays long after its line's fill (71707de). Each has a bench
  part that fails on the frozen RTL and passes now, and the three are merged
  at 730df92. All-hit mixes with 128-bit stores, and 32-bit stores while the
  L1 held six or more line-out credits, ran at 0.75 to 0.88 line operations a
  cycle. Commit a22b0db admits loads by size behind up to three requests in a
  four-entry queue, gives each slice two one-plane store sets for 32-bit
  stores, and counts a set at C for the next first beat whatever the credits
  (`runs/rtl_line_rate_mixes.rst`). The worst of 143 repeated mixes and of
  the credit rounds is now 1.00, with bench parts that fail on 455d6d1.
  Commit d1af3f5 then selects the readiness by `iss_size` through one gate
  level, for the timing of the issue pins; it does not change the slice.
  Commits d946d80 and f54fbc6 check the limit on beat 0 once for the head
  and once for each request between it and a new load, instead of once over
  all of them, and count one beat fewer while `ret_valid` waits for
  `ret_ready` (`runs/rtl_readiness_limits.rst`). Eleven mixes of four and
  five requests with a 128-bit load behind a 128-bit store, which ran at
  0.909 to 0.938, now reach 1.000 like every other mix of up to four
  requests, and a hit right after `ret_ready` was low no longer takes 15
  cycles (design review, W1). Commits 3880fe5 and ee62ea6 count a load
  behind the last queue entry by that entry's own operations, track the
  one-plane store sets like the four-plane ones, and let a run of 32-bit
  stores leave a four-plane set for the wider store behind it
  (`runs/rtl_line_rate_long_mixes.rst`; ee62ea6 answers the review of the
  repair, design review X1). Sixteen mixes of six to eight
  requests with a 128-bit store among 32-bit requests, which ran at 0.900 to
  0.924 (0.819 with six line-out credits held), now reach 1.000. These
  commits change the spine only.
- Slice. The slice with the one-plane store sets (RTL of a22b0db) was laid
  out again from synthesis on a new machine from the committed files
  (`slice_route_t20`, `make slice-route`, `slice-repair` and `slice-views`):
  global route, the router's 2 last violations after 14 passes, the second
  routing of their nets to none and the swap of 79 cells to SLVT came out as
  in the earlier runs (`slice_route_t18`, `slice_repair_t19`,
  `slice_vt_t19`). Its whole sign-off run reads SIGNOFF PASS, 28 checks
  (`slice_signoff_t20`): no router violation, setup +19.2 ps at SS, hold
  +4.1 ps at FF, no slew pin over, DRC, LVS, IR 0.58% and gate simulation 22
  of 22 (`runs/lsu_slice_signoff.rst`). The slice's bench and gate
  simulation run the spine's RTL, so the whole run was repeated on the same
  layout with the current RTL (f54fbc6) and bench: SIGNOFF PASS, 28 checks
  (`slice_signoff_t21b`; also on d946d80 in `slice_signoff_t21`). The
  layout was built once more from synthesis on this machine at eight
  threads (`slice_route_t23`, `make slice-views`) with the same figures, and
  its whole run with the spine RTL of ee62ea6 reads SIGNOFF PASS, 28 checks
  (`slice_signoff_t23`). Its placed utilization of 55.02% against 54 +- 1
  stays open; sign-off does not judge it.
- Top. The top of ee62ea6 was laid out from synthesis with plain `make` on
  the views and abstract of the routed slice of `slice_route_t23`: placement
  ends at -39.5 ps at SS on the load readiness and the tree at -40.5 ps,
  with insertion 473.7 ps and skew 95.8 ps at SS and 1,656 hold buffers
  (`top_place_t23`, `top_cts_t23`). The tree stage now sizes the port delay
  cells for 15 ps of hold instead of 5 (commit ce16762), for the global
  route of f54fbc6 below, and the global route of ee62ea6 ends with no
  overflow after repair rounds that found 284, 169 and 2 hold endpoints, at
  -49.6 ps of setup at SS and +5.0 ps of hold at FF, with 4.4% hold cells
  (`top_groute_t23`). Detailed routing left 7 violations, six at two west
  edge pins under the M6 straps as on d1af3f5 (`top_droute_t23`), and the
  swap on the extracted layout ends at WNS 0.0 ps at SS, hold -1.1 ps at FF
  and 3 slew pins, with 1.15% SLVT cells (`top_vt_t23`). The hold repair
  routed 155 nets again, the violations' nets among them, and left one M2
  spacing violation of a spine net to the keep-out's obstruction
  (`top_eco_t23`). The final stage reads WNS 0.0 ps at SS and hold +5.0 ps
  at FF on extracted parasitics, with 2.2% hold buffers (`top_final_t23`). Before that, the top of f54fbc6 was laid out
  (`top_place_t21`, `top_cts_t21` and `top_groute_t21`,
  `runs/pessac_lsu_route.rst`).
  Placement ends at -43.1 ps at SS on the load readiness (-30.5 ps on
  d1af3f5), the tree at -44.5 ps with insertion 473.7 ps and skew 97.2 ps
  at SS and 1,647 hold buffers.
  The input capture gates keep the node that leaves them about 50 ps ahead
  of the spine (commit 1133149): on the later node hold repair put 2,504
  delay cells at the west issue data pins and global route overflowed there
  (`top_groute_t21a`), so the port skew of those registers stays open.
  Global route of that tree then had no overflow at its first pass, but its
  second repair round found 1,041 hold endpoints and put 1,020 hold buffers,
  and its incremental route stopped on congestion (GRT-0232) at the west
  edge at the foot of the spine band (`top_groute_t21`). The whole sign-off run of the previous top (RTL of d1af3f5,
  `top_signoff_t20`) read SIGNOFF FAIL with 24 checks passing: `macros` and
  LVS failed on an abstract of the global-routed slice written outside the
  make chain, IR failed at 2.0725% on VSS against 2%, and clocks (port skew
  62.9 ps at SS against 50) and electrical (2 slew pins) were open. Flat
  timing of that layout failed (`flat_timing_t20`).
- Layout stages outside the chain. The slice's repair after extraction
  (`make slice-eco`, `flow/lsu_slice/eco*.tcl`) last ran at commit a64e6ea
  (runs `slice_eco_d` and `slice_eco_e`), where its router did not converge;
  the slice now routes its last violations again and swaps flavours instead.
  The top's repair stage with slew repair as well
  (`make top-eco ECO_REPAIR="slew hold"`) ran at commit f329ef4
  (`top_eco_t19a`) and left more slew pins and a setup miss, so the chain
  repairs hold alone.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| hit latency | at most 14 cycles, for a load with no miss in flight for its lines (interface specification, Performance) | 14 cycles in every run, with every hit timed while `ret_ready` is high from its acceptance, right after one to three edges of `ret_ready` low included (15 on d1af3f5), and at `STAGE_DEPTH` = 2 | `make sim`, `make sim-mixes`, `make sim-depth2` (`rtl_long_mixes_c`) | ee62ea6 |
| line rate, all-hit workload | at least 0.95 line operations a cycle over 2,500 cycles (interface specification, Performance) | 100%, over the window of 1,463 to 3,864 ns in `make sim`, which also gives the activity for power | bench `+test=workload` (`rtl_long_mixes_c`) | ee62ea6 |
| line rate, repeated mixes and stores with credits held | at least 0.95, as above, for every mix of loads and stores whose masks cover whole lane pairs, whatever line-out credits the L1 holds | 1.000 at worst in the bench over the 406 repeating mixes of one to four requests with full and with pair masks, the eleven slow mixes of four and five requests, the 16 of six to eight (also with pair masks, and with 6 line-out credits held; 0.900 on f54fbc6, 0.819 with the credits held), the two slow mixes of four with all 8 credits held and 32-bit stores with 6, 7 and 8 held, also at `STAGE_DEPTH` = 2. A scratch sweep of every mix of one to six requests and 900 random ones of seven to ten, in windows of 1,000 operations: none below 0.95 with 0 or 6 credits held, or at depth 2; with 8 held, every mix of up to five passes, and five 32-bit stores and a 128-bit store run at 0.819 (open) | `make sim-mixes`, `make sim-depth2`, bench `+test=workload` and `+test=core_reset` (`rtl_long_mixes_c`), `rtl_long_mixes_scratch` | ee62ea6 |
| bench runs | all pass | 12 of 12 pass (16 of 16 bench items), each ending with a check of `HITS` plus `MISSES` against the line operations issued, `core_reset` with a reset in a cycle with a line-out message; `mixes` and `mixes_pairs` pass, and five runs at `STAGE_DEPTH` = 2 | `make sim`, `make sim-mixes`, `make sim-depth2` (`rtl_long_mixes_c`) | ee62ea6 |
| RTL coverage, top | 90% of lines and branches | 100% (1,906 of 1,906) and 99.4% (829 of 834) | `ci_t23b` | ee62ea6 |
| mutants, top | 26 of 30 of all, 14 of 20 of control | 26 of 30 and 18 of 20 on a new draw; the survivors are argued from the RTL in `doc/verification.rst` | `ci_t23b` (the same on 3880fe5, `ci_t23`) | ee62ea6 |
| RTL coverage and mutants, slice | as above | 100% (218 of 218) and 98.2% (55 of 56); mutants 27 of 30, 17 of 20, six survivors that change nothing at the ports; the same counts with the bench of 181bd62 | `slice_function_t18`, `ci_t23b` | a22b0db, ee62ea6 |
| function checks, long bench runs, four-state reset simulation and early sign-off in CI, both levels | pass | 9 of 9 steps pass in 39.5 min on 4 cores beside the top's placement (33.9 min on 8 cores on bac8fc7) | `.ci/run` on a clean clone, an empty environment and HOME (`ci_t23b`, `ci_t22`) | ee62ea6, bac8fc7 |
| whole sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass (routing, DRC, LVS, slack, electrical, IR, clocks, gate simulation and the rest) on the layout with the one-plane sets after its second routing and the threshold-voltage swap, rebuilt from the committed files with the figures of `slice_signoff_t19`, and again with the spine RTL of f54fbc6 in its bench and gate simulation; its figures are recorded in `runs/signoff.csv` | `slice_signoff_t21b` and `slice_signoff_t20` on `slice_vt_t20`, `runs/lsu_slice_signoff.rst` | a22b0db, f54fbc6 |
| slice detailed routing | no violation | 0 after the nets of the router's last 2 violations and 54 split-pin nets were routed again (2 after 14 passes in `slice_route_t20`, 3 h 7 min at 4 threads) | `slice_repair_t20` | a22b0db, 4df0a14 |
| slice setup and hold, extracted | met | setup +19.2 ps at SS (-20.9 ps before the swap of 79 cells to SLVT); hold +4.1 ps at FF | `slice_signoff_t20` | a22b0db, c0079fa |
| slice gate simulation, synthesized and routed | all runs pass | 22 of 22 | `slice_signoff_t20` | a22b0db |
| slice static IR drop | 1% of the 3% share | 0.58% on VDD, 0.53% on VSS | `slice_signoff_t20` | a22b0db |
| slice cells at synthesis | about 21,000 | 20,482 with the one-plane store sets (21,169 at the first synthesis, `runs/synthesis_stage_depth.rst`) | `slice_place_t18` | a22b0db |
| spine cells at synthesis | about 48,000 in the corrected plan (18,000 first estimated) | 47,907 | `top_place_rtl7_b` | 479b63a |
| four-state reset simulation, RTL and synthesized netlists | no unknown control output | none unknown, 30 outputs after power-up, core reset and APB reset; the RTL run again on f54fbc6 and in CI | `make xcheck-sim` (`xcheck_t19`), `make xcheck-sim-rtl` (`bench_reset_t22`) | d1af3f5, f54fbc6 |
| H-tree tap spread | at most 20 ps | 2.1 ps at SS, 1.8 ps at FF, with the drops on the free M7 tracks between the 2.7 um strap pairs (0.3 and 0.2 ps on the grid of cae9617) | `make top-htree` in `top_cts_t20`, `make target-tap-spread` (`targets_t20`), `runs/pessac_lsu_taps.rpt` | 2b97630 |
| slice utilization, placed | 54 +- 1% | 55.02% placed with the one-plane store sets (open; 53.29% on `slice_route_sd6_a` before them) | `layout_targets.py slice_utilization` on `slice_place_t18` | a22b0db |
| slice outline | about 1.5:1 | 148.608 x 95.04 um, 1.564:1 | `make target-slice-aspect` | 499a6d5 |
| slice clock insertion and skew at SS, extracted | at most 595 and 100 ps | 352.7 and 55.4 ps (slice alone) | `slice_vt_t20`, `slice_signoff_t20` | a22b0db |
| slice hold cells | under 8% of cell area | 2.5% (1,017 cells) | `make target-hold-slice` on `slice_vt_t20` (`targets_t20`) | a22b0db |
| SLVT cells | at most 25% | 0.33% slice (80 of 24,507, `slice_vt_t20`), 1.35% top (870 of 64,673, `top_final_t20`) | `make target-slvt-slice`, `target-slvt-top` (`targets_t20`) | a22b0db, d1af3f5 |
| top functional setup at placement, SS, ideal clocks | WNS no worse than about -50 ps | -39.1 ps at one endpoint (launch pointer into the load readiness) after the stage's setup repair, -205.1 ps over 267 endpoints before it; 0.0 ps on the frozen RTL (`top_place_rtl11_b`) | `top_place_t17`, `make top-functional` | 730df92 |
| top setup after the tree, SS, flow SDC | met | 0.0 ps after the stage's repair (-305.3 ps over 152 endpoints before it, worst at a clock gate enable), on estimated wires; -3.2 ps on the frozen RTL (`top_cts_o`) | `top_cts_t17` | 730df92 |
| top setup at placement, after the tree and at global route, current RTL, SS | met | -30.5, -54.0 and -64.6 ps on estimated and global-route parasitics (open; -38.2, -72.0 and -85.9 ps in `top_place_t18b` to `top_route_t18b`); hold +1.8, +3.2 and +5.0 ps at FF; no global-route overflow; insertion 467.7 ps and skew 90.8 ps at SS after the tree | `top_place_t20`, `top_cts_t20`, `top_route_t20` | d1af3f5, 4df0a14 |
| top clock insertion and skew at SS, spine and slices | at most 595 and 100 ps | 506.4 and 132.8 ps flat over 36,223 flip-flops, extracted (skew open); 467.7 and 90.8 ps after the tree on estimated wires (`top_cts_t20`) | `flat_timing_t20`, `top_cts_t20` | d1af3f5 |
| top hold, FF | met | +5.0 ps at FF, `u_port1.ev_held[81]` into `u_port1.fill_data[70]`, after 6 delay cells of the hold repair (-1.5 ps after the swap in the flow's extraction, with the global-routed slice's views) | `top_signoff_t20` | d1af3f5 |
| top hold cells | under 10% of cell area | 4.04% (4,004 cells) on the routed top | `make target-hold-top` on `top_final_t20` (`targets_t20`) | d1af3f5 |
| spine band utilization after placement | 47% planned | about 28% on a 100 um band | `top_route_i` | 46cfdc2 |
| top global-route overflow | none | 0 at the first global route after the tree and after each of the stage's three repair rounds, which end at setup +5.05 ps at SS and hold +0.03 ps at FF on global-route parasitics, 5.1% hold cells (`top_route_t17c`); on the frozen RTL 0 with ten extra iterations (`top_route_o_c`) | `top_route_t17c`, `top_route_o_c` | 8962fe4, c609ac3 |
| top static IR drop | 2% of the 3% share | VSS 2.0725% at a point inside `u_slice3` (open; 2.166% with the 1.088 um M7 straps in `top_signoff_t19`), VDD within 2%; a run of `ir` alone read 1.54% (`top_pre_t20`) | `top_signoff_t20` | d1af3f5, 2b97630 |
| top `rtl` check | pass | 0 of 13,243 registers, 0 of 2,132 outputs and 0 of 2,500 slice inputs differ (4,953 registers before the synthesis change) | `top_rtl_d` on `top_place_rtl11_c` | baa4db4 |
| whole sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass: routing, DRC, slack, equiv, bench 16 of 16, gate simulation 24 of 24 and the rest pass; `macros` and LVS fail on the abstract of the global-routed slice written outside the make chain, IR fails at 2.0725%, electrical open with 2 slew pins, clocks open with port skew 62.9 ps (not signed off) | `top_signoff_t20` on the layout of `top_final_t20`, `runs/pessac_lsu_signoff.rst` | d1af3f5, c0079fa |
| top setup and hold, extracted, SS and FF | met | setup +5.6 ps at SS (`u_slice0` into `scan_out[2]`; -79.6 ps before the threshold-voltage swap), hold +5.0 ps at FF, met at every corner in both modes | `top_signoff_t20` | d1af3f5 |
| flat timing, routed top and slices | met at SS and FF | setup -7.5 ps at SS in `func` on `iss_offset[110]` into `accepted_uniform` (TNS -11.1 ps over three input port paths), hold +4.3 ps at FF, boundary setup +9.1 ps at SS and hold +34.9 ps at FF over 4,388 bits (open) | `make flat-timing` (`flat_timing_t20`) | d1af3f5, c0079fa |
| top detailed routing | no violation | 7 after nineteen iterations (six at two `iss_data` and `iss_offset` pins at the west edge, one M2 spacing to the keep-out), 1 after the hold repair routed 155 nets again, the M2 spacing of `_38612_` to the keep-out's obstruction (open); 0 on the top of d1af3f5 (`top_eco_t20`) | `top_droute_t23`, `top_eco_t23` | ee62ea6 |
| scan shift simulation | every chain shifts, `scan_en` 10 ns ahead of every edge | routed slice, 4 chains, 5,781 registers of 5,781; routed top with routed slices, 21 chains, 36,304 registers of 36,304; nearest edge 10.000 ns after a `scan_en` change | `make scan-sim-slice`, `make scan-sim-top` on `slice_vt_t20` and `top_final_t20` (`scan_t20`) | d1af3f5, c0079fa |
| floorplan check of the placed top | all items | 74 of 74 on the 100 um spine | `make top-check` on `top_place_rtl11_b` | 2dc733b |
| floorplan check of the placed slice | all items | 26 of 26 | `make slice-check` in CI | eb3fbbd |
| top channel, keep-out | at most 12 um, clear | 10.152 um, no intrusion (routed top) | `make target-top-channel`, `target-top-keepout` on `top_final_t20` (`targets_t20`) | d1af3f5 |

Figures come from the run named in each row, at the commit given, and are
recorded in `runs/`. Timing at placement and global route uses estimated
parasitics, the specification's 5% derates, 30 ps setup and 8 ps hold
uncertainty, and the scan flip-flops and clock gates of the netlist. The SRAMs
have typical views only, so every figure that includes an SRAM arc is an
estimate with the 10% derate of the specification. The top's functional
figures at placement set `scan_en` aside in a separate timing session on the
placed database. The top's tree figures rest on timing views of the
global-routed slice, not of the routed one. Earlier tree figures of the top
(runs `top_route_a` and `top_route_b`) were read with no wire load on any net
but the drawn tree, and are not comparable (`runs/pessac_lsu_route.rst`).

### Closed

- Specification (`doc/plan.rst`), interface document (`doc/interface.rst`),
  review table (`doc/design_review.rst`), integration notes, and the
  verification plan (`doc/verification.rst`).
- Both Murphi models (`model/`, `make model`), each under five minutes, with
  every counterexample switch reporting its error and covered by a bench run
  (`doc/models.rst`).
- Full RTL at full size: four `lsu_slice` instances and 36 SRAMs.
- Self-checking testbench with twelve runs, written from the interface
  document, against vectors from the reference model (`model/lsu_ref.py`).
- `STAGE_DEPTH` = 5, chosen from the first synthesis counts.
- Slice flow through placement with its checks, function checks with mutants
  and coverage on both levels, and early sign-off, in CI. Both mutant draws
  pass their bars.
- The APB handshake into the core-domain registers is four-phase, and the
  four-state reset simulation passes on the RTL and the synthesized netlists.
- The H-tree script regenerates the tree from nothing (`make top-htree`), and
  its tap report on the 100 um spine is committed.
- The slice is routed to GDS, extracted, and has an abstract and one timing
  view per corner, each written in a session of its own (`make slice-views`).
- Target scripts for what `signoff` does not measure, flat timing and the
  `make signoff` sequence exist, each seen to fail on a bad input
  (`runs/checks.rst`).
- Both levels are routed to GDS and have been through a whole sign-off run
  (`slice_signoff_b`, `top_signoff_e`); flat timing, the target scripts and the
  scan shift simulation have run on the routed top with the routed slices.
- The drawn H-tree is connected at sign-off (run `top_signoff_f`: parasitics
  pass, no open).
- The slice passes DRC and LVS at sign-off (runs `slice_signoff_c` and
  `slice_signoff_f`), and its whole chain from synthesis to GDS and views runs
  under `make`. Its router converges to no violation (`slice_route_sd5_h`).
- RTL freeze is declared at commit 713a78c, with coverage and mutants in CI.
- The top's placement meets setup at SS with ideal clocks
  (`top_place_rtl11_b`), and its tree on the frozen RTL ends within the skew
  and insertion budgets at both corners on estimated wires (`top_cts_rtl11_c`).
- Hand-off targets for both levels (`make handoff`). The slice's views are
  built from its routed database.
- The slice's static drop is within its share on the grid with bank straps
  (0.58% at sign-off), and its utilization is judged on the placed slice as
  the outline is derived (53.29% on `slice_route_sd6_a`).
- The top of the repaired RTL is routed to GDS and has been through a whole
  sign-off run, flat timing, the target scripts and the scan shift
  simulation (`top_signoff_t17b`, `flat_timing_t17`, `scan_top_t17`), and its
  hand-off views are built (`handoff_top_a`).
- The slice of the current RTL, with the one-plane store sets, is signed
  off: one whole sign-off run reads SIGNOFF PASS (`slice_signoff_t19`, 27
  checks) after the second routing of its last violations and a
  threshold-voltage swap on the routed database. The slice of 730df92 had
  been signed off before (`slice_signoff_m`).
- The top of the current RTL was detail-routed to no violation and passed
  routing and LVS in a whole sign-off run (`top_droute_t18b`,
  `top_signoff_t19`, a layout lost with its machine), and its rebuilt layout
  passes routing and slack at every corner and mode (`top_signoff_t20`).
- The line rate of every repeated mix of up to four loads and stores of
  whole lane pairs, of the slow mixes of five to eight requests, and of
  32-bit stores while the L1 holds line-out credits, meets the figure at
  `STAGE_DEPTH` 5 and 2 (a22b0db, f54fbc6 and ee62ea6,
  `runs/rtl_line_rate_mixes.rst`, `runs/rtl_readiness_limits.rst`,
  `runs/rtl_line_rate_long_mixes.rst`), with bench parts that fail on the
  RTL before each. Every mix of up to six requests and 900 random mixes of
  seven to ten meet it in a scratch sweep while the L1 holds up to six
  line-out credits.
- Every hit meets 14 cycles while `ret_ready` is high from its acceptance,
  right after `ret_ready` was low included (f54fbc6, design review W1, fixed
  with W2 and W3), and the bench times every such hit.
- Three faults of the spine RTL found after the freeze are mended (`HITS`
  counting, the rate of 32-bit stores, hits after a fill behind same-line
  replays), each with a bench part that fails on the frozen RTL
  (`runs/rtl_hit_counters.rst`, `runs/rtl_store_rate.rst`,
  `runs/rtl_replay_latency.rst`).
- The plan's size table carries the corrected spine (48,000 cells), and the
  locked cell counts stand as the size check's bars.
- The hold shift between the top's tree and its global route is explained and
  fixed: the drawn tree nets take their extraction in every estimate, and the
  port budgets count from a register picked on the stage's own parasitics
  (`runs/pessac_lsu_route.rst`, hold between the tree and global route).
- The top's `rtl` check passes on the frozen RTL once synthesis keeps every
  flip-flop's RTL name and encoding (run `top_rtl_c` on the floorplan of the
  new synthesis, `runs/pessac_lsu_rtl_check.rst`).
- A core reset asserted in a cycle in which `line_out_valid` is high ends
  `core_reset`, and the four-state reset simulation of the RTL runs in CI.
  Each fails on a copy of the RTL whose line-out valid register keeps its
  value through a core reset, which passed every earlier run
  (`runs/bench_line_out_reset.rst`).
- The `scan_en` multicycle of both flow SDCs has a testbench assertion: the
  scan shift simulation lowers and raises `scan_en` once in mid-shift with the
  clock stopped, and fails on any clock edge less than 10 ns after a change.

### Open items

The misses of sign-off checks and target scripts are listed in
`signoff/pending` with their figures.

- Review of the repairs. The three rules that changed after the freeze were
  reviewed against the requirements, the plan and the interface document
  alone (`doc/design_review.rst`, V1 to V9). V2, the line rate of repeated
  mixes, is fixed. V1 holds at 14 cycles in a probe. V3 to V9 are gaps of the
  documents, and V3 needs a check of the slice.
- The timing of the load readiness. The worst path runs about twenty logic
  levels from `u_return.finishing_valid` into `ready_load_copy`. On the top
  of d1af3f5 (`top_place_t20` to `top_vt_t20`) it read -30.5 ps after
  placement, -54.0 ps after the tree, -64.6 ps at global route and -79.6 ps
  once extracted, and 870 cells of SLVT (1.35% of cells) met it at sign-off
  (`top_signoff_t20`); flat timing read `ret_ready` into `ready_load_copy` at
  -1.2 ps. On f54fbc6 it read -43.1 ps after placement, -44.5 ps after the
  tree and -60.3 ps in global route before the stage stopped
  (`top_place_t21` to `top_groute_t21`), and on ee62ea6 it reads -39.5 ps
  after placement, -40.5 ps after the tree and -49.6 ps at global route
  (`top_place_t23` to `top_groute_t23`). No RTL cut was made.
- Layout of the top of ee62ea6. It is laid out to GDS by the make chain
  (`top_place_t23` to `top_final_t23`) with one router violation left: net
  `_38612_` on M2 at (97.25, 145.75) um, too near the keep-out's
  obstruction. Sign-off of the top and flat timing at both corners are still
  to run on it. The global route of f54fbc6 had stopped in
  its second repair round on congestion at the west edge, after 1,020 hold
  buffers (`top_groute_t21`, `runs/pessac_lsu_route.rst`): a probe of the
  first round found 361 hold misses of up to 4.76 ps, 359 of them at the
  issue data registers that capture the west `iss_data` pins through their
  port delay cells, which the tree stage then sized for 5 ps of hold on
  placement parasitics. They are now sized for 15 ps (ce16762). Why the
  same flow stayed within its routing resources on `top_route_t20` was not
  traced.
- The slice's placed utilization is 55.02% against 54 +- 1 with the
  one-plane store sets (53.29% before them).
- The line rate while the L1 holds seven or eight of its eight line-out
  credits. Fewer than two are then left for a store operation at C that
  misses, so no store assembly set is taken behind C, and a run of five or
  more 32-bit stores holds all five sets. Five 32-bit stores and a 128-bit
  store run at 0.819 with eight held, and six mixes of six requests stay
  below 0.95 in the scratch sweep (`runs/rtl_line_rate_long_mixes.rst`,
  Not met). Two mixes need opposite choices of set from the same state, so
  the choice at the port cannot serve both. Every mix of up to five
  requests passes with eight held.
- Repeated mixes with a 128-bit store that splits lane pairs reach 0.933
  when each split operation counts two cycles, as the interface allows. Such
  stores are outside the traffic of the line rate figure, so this is noted,
  not judged.
- The top of `top_final_t20` was placed, its tree built and routed on an
  abstract of the global-routed slice written outside the make chain, to save the slice's
  routing time. Its obstruction ends at 93.969 um where the routed slice's
  ends at 94.403 um, so sign-off's `macros` check fails the top's layout for
  the abstract, and three top nets reach slice pins through that strip and
  short to the slice's own wires there (LVS, 2 shorts). `make` builds the
  top on the routed slice's abstract, as the runs `*_t21` did up to global
  route. The timing views of the global-routed slice, which the flow allows
  for the tree, are not the cause.
- The top has 2 pins over the slew limit at SS, 322.1 and 321.8 ps against
  320, which the flow's own extraction after the swap read under the limit.
- Flat timing of the routed top with the routed slices fails: setup -7.5 ps
  at SS on `iss_offset[110]` into `accepted_uniform`, with two more input
  port paths below zero, which the top alone meets, and clock skew
  132.8 ps over 36,223 flip-flops against 100 (`flat_timing_t20`). The
  difference from the top's own timing was not traced.
- The top's port skew is 62.9 ps at SS against 50 (`top_signoff_t20`), on
  the west issue data registers: after the tree their branch stood 51.2 ps
  ahead of the spine mean against its lead of 25 ps, because the nearest
  node of its chain was 26 ps off its target (`top_cts_t20`); the smaller
  lead did not reach the branch. A delay on the branch would close it. One
  clock pin, `u_port1.rd_mask[0]`, has 84.7 ps of slew at TT against 60.
- The top's VSS drop is 2.0725% against its 2% share, at a point inside
  `u_slice3`, with the narrower M7 straps (2.166% before). A run of `ir`
  alone on the same layout read 1.54% and passed; the difference was not
  traced.
- Capture in scan mode is not simulated, so no capture edge has been checked
  against the `scan_en` rule. Sign-off ties `scan_en` in both modes.

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`, by default
  `/opt/orfs/flow`), OpenROAD and Yosys with its slang frontend.
- Verilator and Icarus Verilog.
- KLayout, which the flow's GDS merge and `make handoff` use.
- Python 3.
- Rumur (Debian package `rumur`) for `make model`, outside CI.

## Test command

CI runs `.ci/run`, which checks the tools and then runs

    make ci

That target runs, on both levels, `signoff run --only lock,design,bench,mutants,coverage`,
then `make sim-mixes` and `make sim-depth2` (below), the four-state reset
simulation of the RTL (`make xcheck-sim-rtl`), the slice flow through
placement (which stops on an unconstrained endpoint, a constraint that matches
nothing, a misplaced macro or an unconnected supply), `signoff run --early` on
the placed slice, the floorplan check of the placed slice, the top's synthesis
and `signoff run --early` on the top's netlist. It prints `N passed, N failed`
at the end.

Other targets: `make sim` (bench runs), `make sim-mixes` (the runs `mixes`
and `mixes_pairs`, every repeating mix of up to four requests, which are too
long for sign-off's list), `make sim-depth2` (those two and `workload` on a
second bench built with `STAGE_DEPTH` = 2), `make model`, `make slice-place`,
`make slice-groute`, `make slice-route`, `make slice-repair` (the nets of
the router's last violations routed again), `make slice-vt` (the
threshold-voltage swap on the extracted slice), `make slice-final` (GDS),
`make slice-views` (abstract and one timing view per corner from the routed
slice), `make slice-early-views` (timing views of the global-routed slice, so
that the top's tree can start early), `make top-synth`, `make top-place`,
`make top-functional` (placed setup with `scan_en` set aside),
`make top-congestion`, `make top-htree`, `make top-cts`, `make top-groute`,
`make top-route`, `make top-vt` (the threshold-voltage swap on the
extracted top), `make top-eco` (the hold repair after the swap),
`make top-final` (GDS), `make slice-check`,
`make top-check`, `make targets` (the targets that `signoff` does not measure,
flat timing included), `make signoff` (every level to GDS, sign-off and the
project's own checks, outside CI) and `make handoff` (below).

## Hand-off

`make handoff` writes the views that chip integration needs into
`build/handoff/`, from the routed databases of both levels as they stand
(`6_final.odb`, `.gds` and `.spef` of each). Every view is written in an
OpenROAD or KLayout session of its own, and no database is rebuilt. Each view
has a target per level, and `make handoff-slice` and `make handoff-top` build
one level. A target first removes its old files, and fails when one of its
inputs is missing or one of its outputs was not written. The integration notes
(`doc/integration.rst`) describe the block as integration sees it.

| view | targets | files | own check |
|---|---|---|---|
| GDS | `handoff-slice-gds`, `handoff-top-gds` | `gds/LEVEL.gds` | one top cell and no empty cell but the SRAM models, and at the top four copies of the slice cell, equal to the slice's own GDS |
| abstract | `handoff-slice-lef`, `handoff-top-lef` | `lef/LEVEL.lef` | read back against the database (pins, supply pins on M5 in the slice and on M8 and M9 at the top, obstructions on every signal layer with the keep-out under them), and the slice's must equal the abstract that the top was built with |
| Liberty, SS, TT, FF | `handoff-slice-liberty`, `handoff-top-liberty` | `liberty/LEVEL_ss.lib`, `_tt`, `_ff` | none |
| netlist, without and with supply pins | `handoff-slice-netlist`, `handoff-top-netlist` | `netlist/LEVEL.v`, `LEVEL_supplies.v` | none |
| SPEF, SS, TT, FF | `handoff-slice-spef`, `handoff-top-spef` | `spef/LEVEL_ss.spef`, `_tt`, `_ff` | none |
| SDC, `func` and `shift` | `handoff-slice-sdc`, `handoff-top-sdc` | `sdc/LEVEL_func.sdc`, `_shift` | read back on the database |

The Liberty views are written with undriven clocks, one corner per session.
The kit has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. The SDC files are the committed constraints as
sign-off reads them in each mode, with the clocks propagated and the port
budgets referred to the register nearest the mean clock arrival.

Only two views are compared with the layout by a check. Sign-off's `drc` and
`lvs` read the same `6_final.gds` that the GDS view is written from, and the
`lef` item of the top's sign-off check `macros` compares the slice's abstract
with the slice's layout. No check compares with the layout the top's abstract, the Liberty
views of either level, the netlists, the SPEF files or the written SDC. Flat
timing (`make flat-timing`) is the only check of what the Liberty views hide.

The slice's views have been built from its signed-off layout of
`slice_vt_t19` (`handoff_slice_t19`, 2 threads). The top's views were last
built from `top_droute_t17c` (`handoff_top_a`), a layout of 1c077a6 that the
current top replaces; they have not been built from the current top, which is
not signed off.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and behavioural models of the three SRAM macros |
| `model/` | reference model and Murphi models |
| `tests/cases/` | bench vectors generated by `model/lsu_ref.py` |
| `flow/` | ORFS configuration, SDC by level and mode, our own Tcl stages |
| `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/` | CI sequence and the floorplan check |
| `doc/` | specification, interface, review table, models, verification, integration |
| `runs/` | table of runs, run records, layout pictures |
