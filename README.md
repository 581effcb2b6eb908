# Pessac-LSU

Pessac-LSU is the private-memory path of a GPU load-store unit, one per compute
unit. It keeps the spill data of 32-lane waves in a 32 KB, 4-way write-back
cache of 128-byte lines, in dword planes, so that uniform accesses of 32 to 128
bits stay coalesced, and moves lines to and from the L1 over a 1,024-bit
credit-based line port. It is built in ASAP7 for 1.0 GHz at the SS corner as
four identical hardened slices (`lsu_slice`, 8 lanes and 8 SRAMs each) under a
flat top level (`pessac_lsu`) whose spine holds issue, coalescing, the tags,
miss handling, return control, the line port and the APB registers.

![Placed top level](runs/pessac_lsu_place.png)

The picture is the placed top of run `top_place_m80` in `runs/runs.csv`
(commit 82a72a9): the 80 um spine band between the two rows of slices (the
slices themselves are drawn black), the channel between the columns, the four
tag SRAMs at the centre, the keep-out box at 30% of the die width and the bands
of port registers at the west and east ends.

## Status

The design is not signed off, and no whole sign-off run has been made at
either level. Both levels are synthesized at full size and placed on the
designed floorplan. The slice has a clock tree and a global route, and its detailed routing reached 21 violations before it was stopped, so it has no routed database, GDS or views from layout yet. The top is placed on an 80 um spine, and
its H-tree and leaf trees are built, but its global route overflows at the two
side edges, so its detailed routing was not started (see Open items).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| hit latency | at most 14 cycles | 14 cycles | bench, every run that times hits | 93a466e |
| line rate, all-hit workload | at least 95% | 95% | bench `+test=workload` | 93a466e |
| bench runs | all pass | 12 of 12 pass | `signoff run ... --only bench` | 93a466e |
| RTL coverage, top | 90% of lines and branches | 100% and 99.2% | `signoff run ... --only coverage` | 93a466e |
| mutants, top | 85% of all, 85% of control | 25 of 30 (open), 18 of 20 | `signoff run ... --only mutants` | 93a466e |
| RTL coverage and mutants, slice | as above | 100% and 97.9%; 27 of 30, 17 of 20 | `signoff run ... --only coverage,mutants` | 1283c53, 4d853fe |
| function checks in CI, both levels | pass | pass, top open on its mutants | `.ci/run` on a clean clone, 4 cores | bab4f34 |
| slice cells at synthesis | about 21,000 | 21,169 | `runs/synthesis_stage_depth.rst` | 36dd0c3 |
| spine cells at synthesis | about 18,000 | 46,602 (open) | `top_place_rtl3_b` | 572b5f5 |
| four-state reset simulation, RTL and synthesized netlists | no unknown control output | none unknown | `make xcheck-sim` | aa3f155 |
| H-tree tap spread | at most 20 ps | 1.2 ps at SS, 1.1 ps at FF | `make top-htree`, `runs/pessac_lsu_taps.rpt` | cafdc89 |
| slice utilization | 54% | 54.6% placed, 58.1% after the clock tree (open) | `slice_route_sd5_c`, `make target-utilization` | 9e0cd24 |
| slice outline | about 1.5:1 | 148.608 x 95.04 um, 1.56:1 | `slice_route_sd5_c` | 9e0cd24 |
| slice clock insertion and skew at SS | at most 595 and 100 ps | 349.2 and 67.6 ps (slice alone, after the tree) | `slice_route_sd5_c` | 9e0cd24 |
| slice hold cells | under 8% of cell area | 6.0% after the tree | `slice_route_sd5_c` | 9e0cd24 |
| slice setup and hold on global-route parasitics | met | -14.7 ps and -0.2 ps | `slice_route_sd5_c` | 9e0cd24 |
| slice global-route overflow | none | 71 | `slice_route_sd5_c` | 9e0cd24 |
| slice detailed routing | no violation | 21 left after 14 iterations, stopped in the stubborn-tiles pass (open) | `slice_route_sd5_d` | 2b83a18 |
| SLVT cells | at most 25% | 0% (slice and top) | `slice_route_sd5_c`, `top_route_a` | 9e0cd24, 9fdf064 |
| top functional setup at placement, SS, ideal clocks | WNS no worse than about -50 ps | -177.5 ps (open) | `top_place_rtl3_b` | 572b5f5 |
| top setup after the tree, SS, flow SDC | met | -54.6 ps, TNS -0.8 ns; -230.4 ps placed (open) | `top_route_b` | cafdc89 with the side pins on every track |
| top clock insertion and skew at SS, spine and slices | at most 595 and 100 ps | 458.4 and 92.1 ps, on early slice views | `top_route_a` | 9fdf064 |
| top hold cells | under 10% of cell area | 3.2% after the tree | `top_route_a` | 9fdf064 |
| top hold after the tree, FF | met | -47.1 ps (open) | `top_route_a` | 9fdf064 |
| spine band utilization after placement | 47% planned | 35.2% on an 80 um band | `top_route_a` | 9fdf064 |
| top global-route overflow | none | 32,227, then 20,114 with the side pins on every track (open) | `top_route_a`, `top_route_b` | 9fdf064, cafdc89 |
| scan shift simulation | every chain shifts, `scan_en` 10 ns ahead of every edge | placed slice, 4 chains; placed top, 21 chains, 33,660 registers; through one `scan_en` toggle with the clock stopped, nearest edge 10.0 ns after it | `make scan-sim` on placed databases (`slice_route_sd5_c`, `top_route_b`) | 9e0cd24, cafdc89 with the side pins on every track |
| floorplan check of the placed top | all items | 74 of 74 | `top_place_m80` | 82a72a9 |
| floorplan check of the placed slice | all items | 26 of 26 | `make slice-check` in CI | eb3fbbd |
| top channel, keep-out | at most 12 um, clear | 10.152 um, no intrusion | `make targets` on a placed top | 819568e |

Figures come from the run named in each row, at the commit given, and are
recorded in `runs/`. Timing at placement and global route uses estimated
parasitics, the specification's 5% derates, 30 ps setup and 8 ps hold
uncertainty, and the scan flip-flops and clock gates of the netlist. The SRAMs
have typical views only, so every figure that includes an SRAM arc is an
estimate with the 10% derate of the specification. The top's functional
figures at placement set `scan_en` aside in a separate timing session on the
placed database. The top's tree figures rest on timing views of the
global-routed slice, not of a routed one.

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
  and coverage on both levels, and early sign-off, in CI.
- The APB handshake into the core-domain registers is four-phase, and the
  four-state reset simulation passes on the RTL and the synthesized netlists.
- The H-tree script regenerates the tree from nothing (`make top-htree`), and
  its tap report on the 80 um spine is committed.
- Target scripts for what `signoff` does not measure, flat timing and the
  `make signoff` sequence exist, each seen to fail on a bad input
  (`runs/checks.rst`).

### Open items

They are listed in `signoff/pending` with their figures.

- The spine synthesizes to 46,602 cells against the planned 18,000. The load
  table, replay queue and miss table are built from flip-flops.
- Top placement timing (`runs/pessac_lsu_rtl_paths.rst`). With `scan_en` set
  aside, the placed top misses by 177.5 ps (`ret_ready` into the ready-queue
  head, rewritten in aa3f155 and not yet placed), then `iss_store` to
  `iss_ready` and `ret_ready` at the west pins, which are bound by wire, and
  the tag SRAM read into the load-table counts.
- The top mutant draw catches 25 of 30 against the bar of 85%. Four survivors
  sit in logic added by the last timing round and have no directed run yet.
- The top's global route (`runs/pessac_lsu_route.rst`) overflows at the two
  side edges, where every side signal crosses beside its edge register band.
  Pins on every track took the overflow from 32,227 to 20,114 gcells. What is left lies in the spine within about 30 um of each side edge, mostly on M2 and M4.
- Slice detailed routing (`runs/lsu_slice_route.rst`) leaves 21 violations after fourteen iterations, and its later stubborn-tile passes take nearly an hour each, so the run was stopped and there is no routed slice, GDS, extraction or routed views. The stage now stops after iteration 13 and reroutes the nets of the violations left; that has not run yet. The slice utilization reads 58.1% after the clock tree, against
  54%.
- The top was not routed, so there is no top GDS, no whole sign-off run of
  either level, no flat timing with extracted parasitics, no flat clock figures
  and no scan shift simulation of routed netlists.
- The flow SDCs of both levels give `scan_en` ten core cycles, for the test
  program's timing. The scan shift simulation lowers and raises `scan_en` once
  in mid-shift with the clock stopped, and fails on any clock edge less than
  10 ns after a change. Capture is not simulated, so no capture edge has been
  checked against that rule. Sign-off ties `scan_en` in both modes.
- The locked `cells` figures (42,000 for the slice, 36,000 for the top) are
  twice the requirements' estimates (21,000 and 18,000). The size check is run
  against the locked figures as they stand.
- RTL freeze is not declared, because the top's placed timing still calls for
  RTL changes.

## Tools

The project needs these tools on the path:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs a level off.
- OpenROAD flow scripts with the ASAP7 platform (`FLOW_HOME`, by default
  `/opt/orfs/flow`), OpenROAD and Yosys with its slang frontend.
- Verilator and Icarus Verilog.
- Python 3.
- Rumur (Debian package `rumur`) for `make model`, outside CI.

## Test command

CI runs `.ci/run`, which checks the tools and then runs

    make ci

That target runs, on both levels, `signoff run --only lock,design,bench,mutants,coverage`,
then the slice flow through placement (which stops on an unconstrained
endpoint, a constraint that matches nothing, a misplaced macro or an
unconnected supply), `signoff run --early` on the placed slice, the floorplan
check of the placed slice, the top's synthesis and `signoff run --early` on the
top's netlist. It prints `N passed, N failed` at the end.

Other targets: `make sim` (bench runs), `make model`, `make slice-place`,
`make slice-groute`, `make slice-route`, `make slice-final` (GDS),
`make slice-views` (abstract and one timing view per corner from the routed
slice), `make slice-early-views` (timing views of the global-routed slice, so
that the top's tree can start early), `make top-synth`, `make top-place`,
`make top-functional` (placed setup with `scan_en` set aside),
`make top-congestion`, `make top-htree`, `make top-cts`, `make top-groute`,
`make top-route`, `make top-final` (GDS), `make slice-check`,
`make top-check`, `make targets` (the targets that `signoff` does not measure,
flat timing included) and `make signoff` (every level to GDS, sign-off and the
project's own checks, outside CI).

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
