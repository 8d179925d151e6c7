# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision is built now. The final revision adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`) in the same outline.

![Routed tile](doc/images/tile_routed.png)

*The routed tile (run tile_route_4, base revision), M4 (blue), M5 (green), M6 (amber), M7 (red) and M8 (violet) drawn from its GDS by flow/route_picture.py. The four lanes fill the corners, the spine between them holds the top's logic, its M7 trunk and the two window SRAMs, and the lanes' ports face the spine.*

![Routed lane](doc/images/lane_routed.png)

*The routed lane (run lane_route_7, base revision), M4 (blue), M5 (green) and M6 (amber) drawn from its GDS. The four banks stand upright along the north and south edges, the two run buffers lie on the west edge, and the ports are on the east edge.*

## Status

RTL freeze is declared: the RTL is frozen at commit 9357bb1, with the outline of both levels in the specification (Section 13). An RTL change now needs a reason from a report, a review or a failing test.
The design is **not signed off**. The closure of the base revision is under way and the final revision has no layout yet.
The lane was rebuilt with its SRAM grids kept clear of the signal pins (run lane_route_7, DR-19); it gives SIGNOFF PASS (run lane_signoff_4, 28 checks passed), with setup +7.4 ps, hold +3.2 ps and a drop of 0.35% on VDD and 0.38% on VSS.
The tile's last complete layout is run tile_route_4 (routed lane views, pins off the power straps). Its sign-off (run tile_signoff_3) gives SIGNOFF FAIL with 21 checks passed: the abstract, routing and LVS misses are closed, and setup on a clock gate, hold at direct input registers, slew on one net after the ECO round's swaps, the static drop and the lanes' old DRC markers remain, each in `signoff/pending`.
The next tile build (run tile_route_5) carries the fixes that need a new layout: cloned clock gates, the stronger top grid (DR-20), an input hold margin, padded cells and frozen pins. At global route its clock-gate enables meet by +14.2 ps on placement parasitics (+4.4 ps on the global route's), and its detailed routing was not finished in this working session.
Lane figures come from runs lane_route_7 and lane_signoff_4, made with the scripts of commit 6bfc194 (the finish stage) and the sign-off configuration of commit 3ae0caa. Tile figures come from runs tile_route_4 and tile_signoff_3 (scripts of commit 2937240, routed on those of 9093623), and from `make targets` on tile_route_4 with the lane of run lane_route_6. The drop of the new top grid comes from run tile_ir_1, sign-off's drop check on tile_route_4's routed database with the grid rebuilt.

The following table compares the specification's targets, as the requirements give them, with what has been measured.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | bench run merge_rate | met |
| Partition rate | at least 1.96 records per cycle | 1.9996 (base); build 1.9868, probe 1.9885 with the filter | bench runs partition_workload and filter | met |
| Credit request after a freed slot | at most 8 cycles | 5 | every bench run | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | `signoff run --only coverage` (CI) | met |
| Lane starting utilization, final | 50% | 50.71% | flow/floorplan.py, frozen outline | met |
| Lane starting utilization, base | about 46% | 48.64% | flow/targets/utilization.py, run lane_route_6 | see below |
| Lane setup and hold | met | setup +7.4 ps, hold +3.2 ps (worst over modes and corners) | sign-off, run lane_signoff_4 | met |
| Lane port budgets | port skew at most 45.45 ps | 18.1 ps (func, slow) | sign-off, run lane_signoff_4 | met |
| Tile port budgets | as the limits | all pass | sign-off clocks check, run tile_signoff_3 | met |
| Tile setup (func, slow) | met | -16.6 ps on 2 clock-gate enables | sign-off, run tile_signoff_3 | open |
| Tile hold | met | -21.9 ps (slow) on direct input registers | sign-off, run tile_signoff_3 | open |
| Tile slew | at most 0.32 ns | 29 pins over by at most 18 ps (fast), one u_egress net | sign-off, run tile_signoff_3 | open |
| Flat timing, func and shift | met | setup -16.6 ps; hold -15.8 ps (slow), -2.7 ps (fast) | flow/targets/flat_timing.py, run tile_route_4 with lane_route_6 | open |
| Clock insertion delay, flat | at most 590 ps | 491.3 ps (slow), 330.5 ps (fast) | flow/targets/clock_insertion.py, same runs | met |
| Clock skew, flat | at most 100 ps | 74.0 ps (slow), 58.7 ps (fast) | flow/targets/clock_insertion.py, same runs | met |
| Channel between lanes | at most 12 um | 11.976 um | flow/targets/channels.py, run tile_route_4 | met |
| SLVT share of cells | at most 28% per level and overall | lane 22.86%, top 17.57%, overall 21.90% | flow/targets/slvt_share.py, runs lane_route_6 and tile_route_4 | met |
| Pin sides and macro orientations | as planned | all 507 tile pins and 394 lane ports in place | flow/targets/pin_sides.py, same runs | met |
| Static IR drop | 3% per rail, both levels added (0.5% lane, 2.5% top) | lane 0.35% VDD, 0.38% VSS; top 3.49% VDD, 3.42% VSS; new top grid 1.40% VDD, 1.67% VSS | sign-off, runs lane_signoff_4, tile_signoff_3 and tile_ir_1 | lane met, top open |
| Lane cells | about 27,000 | 44,282 placed (43,429 synthesized) | flow/targets/slvt_share.py, run lane_route_6 | over estimate |
| Top cells | about 13,000 | 39,190 placed (35,352 synthesized) | flow/targets/slvt_share.py, run tile_route_4 | over estimate |
| Routed database and GDS | both levels | lane routed with GDS, 0 router violations (run lane_route_7); tile routed with GDS, 0 router violations (run tile_route_4) | runs lane_route_7, tile_route_4 | done |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (28 passed); tile SIGNOFF FAIL (21 passed) | runs lane_signoff_4, tile_signoff_3 | lane met, tile open |

The requirements put the base revision's starting utilization at about 46%, four points under the final revision's 50%. Both revisions share the outline that the final revision sets at 50%, and the join filter adds 1,946 cells (4.5%) to the lane rather than the 8% or so that the two figures imply, so the base lane starts at 48.64% (specification, Section 14).

Closed: the specification, interface and design review (DR-1 to DR-21), the Murphi and reference models, the full RTL of both revisions, the testbench (ten runs in both revisions, the join filter at full rate with its drop counter and resets between build and probe, mutants and coverage above their bars), scan chains stitched gate by gate, the lane's SRAM grids clear of the signal pins, the tile's abstract, routing and LVS on the routed lane's views, `scan_en` timed in shift mode at both levels, the scan shift and four-state checks on the routed netlists, the final revision's flow with frozen pins and the DEF comparison, and RTL freeze.
Open against sign-off (each in `signoff/pending`): the tile's setup at a clock gate, hold at direct input registers, slew after the ECO round's swaps, the top's static drop and the lanes' M4 markers in the tile's layout, all of which wait for run tile_route_5's layout with the rebuilt lane; flat timing; and the final revision's layout.
Further weaknesses: the ECO round can swap threshold voltages but cannot yet add hold buffers without the router walking the whole block (a trial on the lane rewired 44,039 other nets for 120 changed ones and lost hold); the tile's detailed routing took over four hours in run tile_route_4, and with padded cells the router's three full passes of run tile_route_5 took 1 h 29 min instead of 3 h 25 min, but `make signoff` has not yet been timed end to end; sign-off's DRC draws a sample of windows (40 of 196 at the lane, 191 of 952 at the tile). One control mutant of the tile survives the bench (a lane's run enable loaded one cycle early): `make mutant-proof` proves it equivalent at the tile and fails as it must on a planted fault.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state reset checks, the lane's flow through global placement with its floorplan check, and `signoff run --early` on both levels.

| Target | What it does |
|---|---|
| `make ci` | the checks above, about 24 minutes |
| `make gp-lane`, `make gp-lane-final` | lane synthesis, floorplan and global placement |
| `make tile-gp`, `make tile-gp-final` | tile with the lanes as placed abstracts |
| `make finish-lane`, `make tile-finish` | the base revision of each level to GDS (`-final` targets for the final revision) |
| `make signoff` | both revisions of every level rebuilt to GDS, then `signoff`, the project's own checks and the DEF comparison (outside CI) |
| `make targets`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each revision and level in `build/handoff/REVISION/LEVEL`, with a manifest |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make xcheck`, `make scan-check` | four-state reset check and scan shift simulation |
| `make mutant-proof` | proof that the surviving lane-input mutant is equivalent at the tile |

Builds go to `build/`. The project needs the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, Rumur for `make model`, and SymbiYosys with Yices for `make mutant-proof`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `tb/`, `tests/` | testbench, generated cases, four-state and scan benches |
| `model/` | Python reference model, case generator, Murphi models |
| `flow/` | ORFS configurations, constraints by mode, floorplan and hook scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, models, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
