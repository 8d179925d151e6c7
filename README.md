# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision is built to GDS at both levels. The final revision adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`) in the same outline; its lane is built to GDS, its tile not yet.

![Tile floorplan](doc/images/tile_floorplan.png)

*The routed tile of run tile_route_4 with the lane of run lane_route_7, drawn by flow/floorplan_picture.py (`make picture`): the four lanes with their six SRAMs each, the 56.16 um spine with the two window SRAMs, the 11.976 um channels, the top's cells shaded by unit and the supply straps faint.*

## Status

RTL freeze is declared: the RTL is frozen at commit 9357bb1, with the outline of both levels in the specification (Section 13). An RTL change now needs a reason from a report, a review or a failing test.
The design is **not signed off**: the tile has not yet given SIGNOFF PASS, and the final revision has no signed-off level.

- **Lane, base revision.** Run lane_route_7 gave SIGNOFF PASS (run lane_signoff_4, 28 checks): setup +7.4 ps, hold +3.2 ps, a drop of 0.35% on VDD and 0.38% on VSS. Its build folder was lost with the machine, and run lane_route_8 rebuilt it from synthesis at commit 0b5d27a (finish stage at e8822d8): the same netlist, global route (442,446 um), detailed route (0 violations after 7 iterations, 2 h 32 min at eight threads) and ECO figures (setup +13.6 ps, hold +2.9 ps), and its sign-off (run lane_signoff_5) gives SIGNOFF PASS with every recorded figure equal to run lane_signoff_4's.
- **Tile, base revision.** Run tile_route_5 (cloned clock gates, the stronger top grid, padded cells, frozen pins) routed with 0 violations, and its ECO round added 608 hold buffers with routing confined to the changed nets. Its sign-off (run tile_signoff_4) gives SIGNOFF FAIL with 22 groups passed: setup +2.0 ps, hold +8.7 ps, slew, the static drop (1.35% VDD, 1.65% VSS at the top, within 3% with the lane's) and DRC pass. Three items failed, each with a fix in the flow: one M3 corner-spacing marker between a new hold net and a held net, one clock pin's slew at the typical corner (65.02 ps against 60 ps), and the lane abstract of an older lane build. Run tile_route_6 rebuilt the tile with those fixes, placed and routed on the lane's tree-stage views so that it need not wait for the lane (0 router violations after 13 iterations, 1 h 42 min); its ECO round on the routed lane's views then stopped twice, once for memory and once when the router found a scan flop's SE pin without access point (DRT-1231, as on the lane), so no tile layout newer than run tile_route_5's has been signed off.
- **Final revision.** The lane of the final revision (run lane_final_2) is routed to GDS in the frozen outline: 0 router violations after 8 iterations, setup +8.7 ps and hold +6.6 ps in the flow's final report with no ECO repair needed, and `flow/def_compare.py` finds its die area, 396 pins and 6 macros identical to the base lane's (run lane_route_8). The final revision's bench (`signoff run signoff/sjt_tile_final.toml --only lock,design,bench` in the CI trial of commit 695f928) drops 12,288 of 24,576 probed rows before the bank write, reads 12,288 from the drop counter over AHB-Lite, and sustains 1.9868 records per cycle building and 1.9885 probing. The final lane's sign-off (run lane_final_signoff_1) gives SIGNOFF FAIL with 28 groups passed, the frozen pins, ports and outline among them: setup +8.7 ps and hold +5.9 ps pass, and the static drop on VDD is 0.540% against the lane's 0.5% share, at a clock buffer beside bank 1 (VSS passes). The final tile is not built, and nothing of the final revision is signed off.

Lane figures come from runs lane_route_7 and lane_signoff_4 (scripts of commit 6bfc194, sign-off configuration of 3ae0caa); the rebuild repeats them. Tile figures come from runs tile_route_5 and tile_signoff_4 (scripts of commit 7b4944d), and flat timing from `make targets` on run tile_route_4 with the lane of run lane_route_6. The runs and their records are in `runs/`.

The following table compares the specification's targets, as the requirements give them, with what has been measured.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | bench run merge_rate (sign-off run tile_signoff_4) | met |
| Partition rate | at least 1.96 records per cycle | 1.9996 (base); build 1.9868, probe 1.9885 with the filter | bench runs partition_workload and filter | met |
| Credit request after a freed slot | at most 8 cycles | 5 | every bench run | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | `signoff run --only coverage` (CI) | met |
| Lane starting utilization, final | 50% | 50.71% | flow/floorplan.py, frozen outline | met |
| Lane starting utilization, base | about 46% | 48.64% | flow/targets/utilization.py, run lane_route_6 | see below |
| Lane setup and hold | met | setup +7.4 ps, hold +3.2 ps (worst over modes and corners) | sign-off, runs lane_signoff_4 and lane_signoff_5 | met |
| Lane port budgets | port skew at most 45.45 ps | 18.1 ps (func, slow) | sign-off, run lane_signoff_4 | met |
| Tile setup and hold | met | setup +2.0 ps (func, slow), hold +8.7 ps (fast) | sign-off, run tile_signoff_4 | met |
| Tile slew | at most 0.32 ns; clock pins 60 ps (typical) | data met; one clock pin 65.02 ps | sign-off, run tile_signoff_4 | open |
| Tile routing and abstract | clean | one M3 corner-spacing marker; older lane abstract | sign-off, run tile_signoff_4 | open |
| Flat timing, func and shift | met | setup -16.6 ps; hold -15.8 ps (slow), -2.7 ps (fast) | flow/targets/flat_timing.py, run tile_route_4 with lane_route_6 | open |
| Clock insertion delay, flat | at most 590 ps | 491.3 ps (slow), 330.5 ps (fast) | flow/targets/clock_insertion.py, same runs | met |
| Clock skew, flat | at most 100 ps | 74.0 ps (slow), 58.7 ps (fast) | flow/targets/clock_insertion.py, same runs | met |
| Channel between lanes | at most 12 um | 11.976 um | flow/targets/channels.py, run tile_route_4 | met |
| SLVT share of cells | at most 28% per level and overall | lane 22.86%, top 17.57%, overall 21.90% | flow/targets/slvt_share.py, runs lane_route_6 and tile_route_4 | met |
| Pin sides and macro orientations | as planned | all 507 tile pins and 394 lane ports in place | flow/targets/pin_sides.py, same runs | met |
| Static IR drop | 3% per rail, both levels added (0.5% lane, 2.5% top) | lane 0.35% VDD, 0.38% VSS; top 1.35% VDD, 1.65% VSS; both 1.70% and 2.03% | sign-off, runs lane_signoff_4 and tile_signoff_4 | met |
| Lane cells | about 27,000 | 44,282 placed (43,429 synthesized) | flow/targets/slvt_share.py, run lane_route_6 | over estimate |
| Top cells | about 13,000 | 39,190 placed (35,352 synthesized) | flow/targets/slvt_share.py, run tile_route_4 | over estimate |
| Routed database and GDS | both levels | lane 0 router violations (runs lane_route_7, lane_route_8); tile 0 router violations (runs tile_route_5, tile_route_6) | run records | done |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (28 checks); tile SIGNOFF FAIL (22 groups passed) | runs lane_signoff_4, tile_signoff_4 | lane met, tile open |

The requirements put the base revision's starting utilization at about 46%, four points under the final revision's 50%. Both revisions share the outline that the final revision sets at 50%, and the join filter adds 1,946 cells (4.5%) to the lane rather than the 8% or so that the two figures imply, so the base lane starts at 48.64% (specification, Section 14).

Closed: the specification, interface and design review (DR-1 to DR-21), the Murphi and reference models, the full RTL of both revisions, the testbench (ten runs in both revisions, the join filter at full rate with its drop counter and resets between build and probe, mutants and coverage above their bars), scan chains stitched gate by gate, the lane's SRAM grids clear of the signal pins, the top grid (DR-20), the cloned clock gates (DR-21), the tile's setup, hold and drop at sign-off (run tile_signoff_4), `scan_en` timed in shift mode at both levels, the scan shift and four-state checks on the routed netlists, the final revision's flow with frozen pins and the DEF comparison, and RTL freeze.
Open against sign-off: the tile's three items of run tile_signoff_4, whose fixes wait for an ECO round that completes on a routed tile (run tile_route_6's did not); flat timing, whose figures in `signoff/pending` are still those of run tile_route_4; the final revision's layouts and sign-off; and `make signoff` end to end, which has never been run whole.
Further weaknesses: `make signoff` cannot meet six hours on this machine as built: memory allows no more than two detailed routes at once, so it runs two jobs of seven or eight threads, and by this session's stage times the four detailed routes fill about four hours of both, the four sign-offs about two, and the other stages about two and a half, so the graph would take eight to nine hours; the lane's detailed route (2 h 32 min, four full passes of 18 to 52 minutes) is the first cause, and padding its cells as the tile's were places legally in the frozen outline but costs 51 ps of setup at global placement and has not been routed (run lane_pad_1). The ECO round's hold buffers now fail at both levels: with the nets inside the changed nets' route guides visible (17,186 at the tile), the router finds a scan flop's SE pin without access point (DRT-1231); the round's retry left the lane with 191 markers and 72 nets without wires and the tile's grew to 4,001 markers, so the lane adds no buffers unless hold after its swaps is negative, and the tile's round has no working form yet (runs lane_route_8 and tile_route_6). Sign-off's DRC draws a sample of windows (40 of 196 at the lane, 191 of 952 at the tile). One control mutant of the tile survives the bench (a lane's run enable loaded one cycle early): `make mutant-proof` proves it equivalent at the tile and fails as it must on a planted fault.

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
