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

The picture is the placed top of run `top_route_c` in `runs/runs.csv`
(commit 5696bcf): the 80 um spine band between the two rows of slices (the
slices themselves are drawn black), the channel between the columns, the four
tag SRAMs at the centre, the keep-out box at 30% of the die width and the bands
of port registers at the west and east ends.

## Status

The design is not signed off. The slice is routed to GDS with 21 router
violations left and has had whole sign-off runs, which fail on the layout
checks (routing, LVS shorts, DRC, slack, slew, clock slew and IR drop) and pass
the other twenty. The top is placed on an 80 um spine, its H-tree and leaf
trees are built, and it has been through two iterations of the detailed router
(run `top_route_d`), which leave 89,759 violations, most of them at the west
edge where the global route overflows. The west arm of the H-tree lost its
wiring in the repair at global route. The top has had no whole sign-off run
(see Open items).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| hit latency | at most 14 cycles | 14 cycles | bench, every run that times hits | 8c261a7 |
| line rate, all-hit workload | at least 95% | 95% | bench `+test=workload` | 8c261a7 |
| bench runs | all pass | 12 of 12 pass | `make sim` | 8c261a7 |
| RTL coverage, top | 90% of lines and branches | 100% and 99.2% | `signoff run ... --only coverage` | 932c8d5 |
| mutants, top | 26 of 30 of all, 14 of 20 of control | 27 of 30, 18 of 20 | `signoff run ... --only mutants` | 932c8d5 |
| RTL coverage and mutants, slice | as above | pass | `slice_signoff_b` | 51f207f |
| function checks and early sign-off in CI, both levels | pass | 7 of 7 steps pass | `.ci/run` on a clean clone, 4 cores | 5696bcf |
| whole sign-off, slice | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass, 7 fail (open) | `slice_signoff_b`, `runs/lsu_slice_signoff.rst` | 51f207f |
| slice detailed routing | no violation | 21 after iterations 0 to 13 (open) | `slice_route_sd5_e` | 7a19dd2 |
| slice setup and hold, extracted | met | -42.6 ps at SS (40 endpoints), -1.1 ps at FF (open) | `slice_signoff_b` | 51f207f |
| slice gate simulation, synthesized and routed | all runs pass | 22 of 22 | `slice_signoff_b` | 51f207f |
| slice static IR drop | 1% of the 3% share | 1.14% on VDD (open) | `slice_signoff_b` | 51f207f |
| slice cells at synthesis | about 21,000 | 21,169 | `runs/synthesis_stage_depth.rst` | 36dd0c3 |
| spine cells at synthesis | about 18,000 | 46,602 (open) | `top_place_rtl3_b` | 572b5f5 |
| four-state reset simulation, RTL and synthesized netlists | no unknown control output | none unknown | `make xcheck-sim` | aa3f155 |
| H-tree tap spread | at most 20 ps | 1.2 ps at SS, 1.1 ps at FF | `make top-htree`, `runs/pessac_lsu_taps.rpt` | cafdc89 |
| slice utilization | 54% | 58.34% routed (open) | `slice_route_sd5_e`, `make target-slice-utilization` | 7a19dd2 |
| slice outline | about 1.5:1 | 148.608 x 95.04 um, 1.564:1 | `make target-slice-aspect` | 7a19dd2 |
| slice clock insertion and skew at SS, extracted | at most 595 and 100 ps | 352.2 and 73.3 ps (slice alone) | `slice_route_sd5_e` | 7a19dd2 |
| slice hold cells | under 8% of cell area | 6.66% routed | `make target-hold-slice` | 7a19dd2 |
| SLVT cells | at most 25% | 0.01% slice, 0.03% top | `make target-slvt-slice`, `target-slvt-top` | 7a19dd2, 5696bcf |
| top functional setup at placement, SS, ideal clocks | WNS no worse than about -50 ps | -189.1 ps, TNS -4.6 ns (open); -139.8 ps, TNS -30.3 ns for the RTL of aa3f155 | `top_place_rtl4_b`, `top_route_c` | 5215f74, 5696bcf |
| top setup after the tree, SS, flow SDC | met | -44.7 ps, TNS -105 ps (open) | `top_route_d` | 14fabb7 |
| top clock insertion and skew at SS, spine and slices | at most 595 and 100 ps | 527.1 and 100.3 ps after the tree, on the routed slice views (skew open) | `top_route_d` | 14fabb7 |
| top hold after the tree, FF | met | +1.6 ps | `top_route_d` | 14fabb7 |
| top hold cells | under 10% of cell area | 4.4% after the tree (the tree stage's own count) | `top_route_d` | 14fabb7 |
| spine band utilization after placement | 47% planned | 34.9% on an 80 um band | `top_route_c` | 5696bcf |
| top global-route overflow | none | 10,845, nearly all at the west edge (open) | `top_route_d` | 14fabb7 |
| top sign-off, timing and layout checks | SIGNOFF PASS | placement, grid, macros, corners, power pass; parasitics, routing, slack, electrical, ir fail; H-tree open (open) | `top_signoff_d` | c915904 |
| top detailed routing | no violation | 89,759 after two iterations, 77% of those listed at x below 30 um; west H-tree arm unrouted (open) | `top_route_d` | 14fabb7 |
| scan shift simulation | every chain shifts, `scan_en` 10 ns ahead of every edge | routed slice, 4 chains; placed top with routed slices, 21 chains, 33,713 registers | `make scan-sim` (`slice_route_sd5_e`, `top_route_c`) | 7a19dd2, 5696bcf |
| floorplan check of the placed top | all items | 74 of 74 | `top_place_m80` | 82a72a9 |
| floorplan check of the placed slice | all items | 26 of 26 | `make slice-check` in CI | eb3fbbd |
| top channel, keep-out | at most 12 um, clear | 10.152 um, no intrusion | `make targets` on the tree database | 5696bcf |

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
  its tap report on the 80 um spine is committed.
- The slice is routed to GDS, extracted, and has an abstract and one timing
  view per corner, each written in a session of its own (`make slice-views`).
- Target scripts for what `signoff` does not measure, flat timing and the
  `make signoff` sequence exist, each seen to fail on a bad input
  (`runs/checks.rst`).
- The `scan_en` multicycle of both flow SDCs has a testbench assertion: the
  scan shift simulation lowers and raises `scan_en` once in mid-shift with the
  clock stopped, and fails on any clock edge less than 10 ns after a change.

### Open items

They are listed in `signoff/pending` with their figures.

- The spine synthesizes to 46,602 cells against the planned 18,000. The load
  table, replay queue and miss table are built from flip-flops.
- Top placement timing (`runs/pessac_lsu_rtl_paths.rst`). With `scan_en` set
  aside the placed top of the current RTL misses by 189.1 ps (TNS -4.6 ns), on
  `iss_store` to `iss_ready` and to the readiness registers, whose buffers the
  place script does not yet put beside the pins, then the tag SRAM read into the
  slice ports' `op_valid` and `divergent_offset` into `c_line` (about -90 ps).
  After the tree (run `top_route_d`) the same RTL reads -44.7 ps (TNS
  -105 ps).
- The top's global route overflows by 10,845 gcells (run `top_route_d`),
  nearly all at the west edge, where 2,519 issue and return signals enter an
  80 um edge with about 2,900 M4 and M6 tracks. The port-fed input registers
  now take an early clock, which removed most hold cells from the edge bands.
  The top clock skew reads 100.3 ps at SS after the tree against 100. After
  repair at global route, legalization moved cells up to 43 um and the top
  read -78.2 ps and hold -33.0 ps.
- The top's detailed route stops after two iterations with 89,759
  violations, and the west arm of the H-tree has no wire, because the repair at
  global route took it off and the router leaves drawn nets alone. The global
  route stage now stops on that.
- The slice keeps 21 router violations, so sign-off fails on routing, LVS
  shorts and DRC. The routed slice has no repaired database yet, so
  setup (-42.6 ps), hold (-1.1 ps), slew (62 pins) and clock slew (one pin)
  fail too (the repair stage reached +6.1 and +5.0 ps before its router stopped
  on a pin without access, run `slice_eco_b`), and its VDD drop reads 1.14% against 1%. The slice utilization reads
  58.34% against 54%.
- The top has had one partial sign-off run (`top_signoff_d`, timing and
  layout checks): the three nets of the drawn H-tree are open, because their
  M6 and M7 wires do not reach the tree buffers' M1 pins, so parasitics,
  routing, slack (-66.9 ps setup, -24.2 ps hold), slew and IR drop fail on a
  layout with an open clock trunk. It has had no whole sign-off run, no flat
  timing with extracted parasitics, no flat clock figures and no scan shift
  simulation of the routed netlist.
- Capture in scan mode is not simulated, so no capture edge has been checked
  against the `scan_en` rule. Sign-off ties `scan_en` in both modes.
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
