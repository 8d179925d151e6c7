# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision is built to GDS at both levels. The final revision adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`) in the same outline; its lane has been built to GDS (run lane_final_2), its tile not yet.

![Tile floorplan](doc/images/tile_floorplan.png)

*The routed tile of run tile_route_8 with the lane of run lane_route_9 (the lane is signed off, the tile is not: see Status), drawn by flow/floorplan_picture.py (`make picture`): the four lanes with their six SRAMs each, the 56.16 um spine with the two window SRAMs, the 11.976 um channels, the top's cells shaded by unit and the supply straps faint.*

## Status

RTL freeze is declared: the RTL is frozen at commit 9357bb1, with the outline of both levels in the specification (Section 13). An RTL change now needs a reason from a report, a review or a failing test.
The design is **not signed off**: the base revision's lane gives SIGNOFF PASS, its tile gives SIGNOFF FAIL on two groups and misses flat hold, and the final revision has no signed-off tile.

The machine was replaced between sessions and the build folder was empty, so both levels of the base revision and the final revision's lane were rebuilt from synthesis in this session, with the grid fix of DR-22 at both levels (the straps now reach the rail beside each SRAM's north and south edges).

- **Lane, base revision.** Run lane_route_9 (scripts of commit b590c66): 0 router violations after 6 iterations in 1 h 27 min at eight threads, and its sign-off, run lane_signoff_6, gives SIGNOFF PASS with 28 checks: setup +8.2 ps, hold +6.4 ps, a drop of 0.351% on VDD and 0.378% on VSS.
- **Tile, base revision.** Run tile_route_8 (scripts of commit dde9e71, the order of `make signoff`'s graph at the time: placed and its tree built on the lane's tree-stage views, then its ECO round on the routed lane's views): 0 router violations after 6 iterations in 55 min at seven threads, and an ECO round that added 603 hold buffers and routed 1,111 nets again with 0 violations in one attempt. Sign-off found one setup miss (-10.2 ps on a merge skid's ready); `make tile-hold-swaps` (commit 3a28a39) took four cells of that path one threshold voltage faster on the routed database, and run tile_signoff_8 then passes 27 groups, timing at every mode and corner, LVS, DRC and the drop among them, and fails two: one clock pin's slew at the typical corner (61.6 ps against 60 ps), and 17 routing markers and 2 supply shorts where the top's wires and its M6 supply strap meet the obstructions of the routed lane's abstract, which reach up to 0.8 um further than those of the tree-stage abstract that the tile was built with. `make targets` on it passes every target but flat hold: -7.2 ps at the slow corner and -0.1 ps at the fast one, from the lanes' flush outputs into the merge's skid registers, since the tree was balanced to the lane's tree-stage views (DR-23; run tile_route_7, balanced to the routed lane's views, passed with +3.2 ps). Run tile_route_9, the tile rebuilt from synthesis on the routed lane's views and abstract with the slow-corner clock slew limit lowered to 64 ps, was still building when these figures were written.
- **Final revision.** The final lane was rebuilt on the new grid (run lane_final_4, scripts of commit b590c66): 0 router violations after 8 iterations, repeating run lane_final_3 figure for figure up to its ECO round, which repaired 21 slew violations and added 79 hold buffers, and routed the 156 changed nets with 0 violations (setup +7.8 ps, hold +7.2 ps in the round's own timing); its GDS and its sign-off had not finished when these figures were written, so the final lane has no sign-off on the new grid yet. Its layout on the earlier grid (run lane_final_2) gave SIGNOFF FAIL only on the VDD drop (0.540% against the lane's 0.5%, run lane_final_signoff_1), the fault that DR-22 removes; the base lane drops 0.351% on the new grid. The final revision's bench drops 12,288 of 24,576 probed rows before the bank write, reads 12,288 from the drop counter over AHB-Lite, and sustains 1.9868 records per cycle building and 1.9885 probing (CI trial of commit 695f928). The final tile is not built, and nothing of the final revision is signed off.

Figures come from the runs named beside them, built with the scripts of commits b590c66 (both lanes), dde9e71 (tile) and 3a28a39 (the tile's setup swaps), and signed off with the configuration of the same commits. The runs and their records are in `runs/`.

The following table compares the specification's targets, as the requirements give them, with what has been measured on the base revision.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | bench run merge_rate (sign-off runs lane_signoff_6, tile_signoff_8) | met |
| Partition rate | at least 1.96 records per cycle | 1.9996 (base); build 1.9868, probe 1.9885 with the filter | bench runs partition_workload and filter | met |
| Credit request after a freed slot | at most 8 cycles | 5 | every bench run | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | `signoff run --only coverage` (CI) | met |
| Lane starting utilization, final | 50% | 50.71% | flow/floorplan.py, frozen outline | met |
| Lane starting utilization, base | about 46% | 48.64% | flow/targets/utilization.py, run lane_route_9 | see below |
| Lane setup and hold | met | setup +8.2 ps, hold +6.4 ps (worst over modes and corners) | sign-off, run lane_signoff_6 | met |
| Tile setup and hold | met | met at every mode and corner after the setup swaps | sign-off, run tile_signoff_8 | met |
| Tile clock slew | clock pins at most 60 ps (typical) | one pin 61.6 ps | sign-off, run tile_signoff_8 | open |
| Tile routing against the lane abstract | clean | 17 markers, 2 supply shorts at the lanes' edges | sign-off, run tile_signoff_8 | open |
| Flat timing, func and shift | met | setup +3.6 ps (slow), +267.2 ps (fast); hold -7.2 ps (slow), -0.1 ps (fast) | flow/targets/flat_timing.py, run tile_route_8 with lane_route_9 | open |
| Clock insertion delay, flat | at most 590 ps | 509.6 ps (slow), 332.0 ps (fast) | flow/targets/clock_insertion.py, same runs | met |
| Clock skew, flat | at most 100 ps | 98.5 ps (slow), 57.7 ps (fast) | flow/targets/clock_insertion.py, same runs | met |
| Channel between lanes | at most 12 um | 11.976 um | flow/targets/channels.py, run tile_route_8 | met |
| SLVT share of cells | at most 28% per level and overall | lane 22.93%, top 16.99%, overall 21.86% | flow/targets/slvt_share.py, runs lane_route_9 and tile_route_8 | met |
| Pin sides and macro orientations | as planned | all 507 tile pins and 394 lane ports in place | flow/targets/pin_sides.py, same runs | met |
| Static IR drop | 3% per rail, both levels added (0.5% lane, 2.5% top) | lane 0.351% VDD, 0.378% VSS; top 1.349% VDD, 1.648% VSS; both 1.70% and 2.03% | sign-off, runs lane_signoff_6 and tile_signoff_8 | met |
| Lane cells | about 27,000 | 44,252 placed (43,429 synthesized) | flow/targets/slvt_share.py, run lane_route_9 | over estimate |
| Top cells | about 13,000 | 38,808 placed | flow/targets/slvt_share.py, run tile_route_8 | over estimate |
| Routed database and GDS | both levels | lane 0 router violations (run lane_route_9); tile 0 router violations (run tile_route_8) | run records | done |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (28 checks); tile SIGNOFF FAIL (clocks, routing) | runs lane_signoff_6, tile_signoff_8 | lane met, tile open |
| CI | about 20 minutes | 16 minutes (CI trial of commit b590c66, beside the lanes' placement) | `.ci/run` | met |

The requirements put the base revision's starting utilization at about 46%, four points under the final revision's 50%. Both revisions share the outline that the final revision sets at 50%, and the join filter adds 1,946 cells (4.5%) to the lane rather than the 8% or so that the two figures imply, so the base lane starts at 48.64% (specification, Section 14).

Closed: the specification, interface and design review (DR-1 to DR-22; DR-23 is open), the Murphi and reference models, the full RTL of both revisions, the testbench (eleven runs in both revisions, among them the join filter at full rate with its drop counter and resets between build and probe, and the flush engine's lost rows), mutants and coverage above their bars, scan chains stitched gate by gate, the SRAM grids clear of the signal pins and feeding every rail (DR-22), the top grid (DR-20), the cloned clock gates (DR-21), `scan_en` timed in shift mode at both levels, the ECO round's hold buffers with routing confined to the changed nets at both levels (runs tile_route_7, tile_route_8 and lane_final_4), sign-off's last setup and hold misses taken by threshold-voltage swaps on the routed database, the final revision's flow with frozen pins and the DEF comparison, and RTL freeze.
Open against sign-off: the tile's clock slew and its routing against the routed lane's abstract (run tile_signoff_8), and flat hold (run tile_route_8), all three to be shown on run tile_route_9, whose tile is built on the routed lane's views and abstract with a lower clock slew limit; the final revision's tile; the scan shift and four-state checks on the final revision's netlists; and `make signoff` end to end, which has never been run whole.
Further weaknesses: the sign-off graph's new order (the whole tile after the lane's GDS, since a tile built on the tree-stage views missed flat hold and met the routed lane's larger obstructions) lengthens `make signoff`: by this session's stage times (lane about 2 h to GDS, tile about 2 h 20 min to GDS and 1 h 15 min of sign-off, at seven or eight threads) the base revision alone takes about 5 h 40 min with the tile waiting for the lane, so the six-hour goal for both revisions is not met; a lane abstract whose obstructions do not depend on the lane's routing would let the tile start early again, and was not tried. The stage times of this session are 40 to 45% below the earlier sessions' at the same thread counts, on a replaced machine, and do not compare with them. Sign-off's DRC draws a sample of windows. One control mutant of the tile survives the bench (a lane's run enable loaded one cycle early): `make mutant-proof` proves it equivalent at the tile and fails as it must on a planted fault.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state reset checks, the lane's flow through global placement with its floorplan check, and `signoff run --early` on both levels.

| Target | What it does |
|---|---|
| `make ci` | the checks above, about 16 minutes (CI trial of commit b590c66, beside two lane builds) |
| `make gp-lane`, `make gp-lane-final` | lane synthesis, floorplan and global placement |
| `make tile-gp`, `make tile-gp-final` | tile with the lanes as placed abstracts |
| `make finish-lane`, `make tile-finish` | the base revision of each level to GDS (`-final` targets for the final revision) |
| `make tile-droute-routed`, `make tile-eco` | the placed tile's tree and route on the routed lane's views, then its ECO round, GDS and the routed lane's abstract |
| `make tile-hold-swaps` | sign-off's last hold and setup misses (`TILE_HOLD_REPORTS`, `TILE_SETUP_REPORTS`) taken by threshold-voltage swaps on the routed tile, then its finish stage and GDS |
| `make signoff` | both revisions of every level rebuilt to GDS, then `signoff`, the project's own checks and the DEF comparison (outside CI) |
| `make targets`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |
| `make filter-path` | setup slack through the join filter's drop nets on the routed final lane |
| `make placed-cells` | placed cells of each routed level of both revisions by kind |
| `make def-compare` | the two revisions' final DEFs of each level held to the same outline, pins and macros |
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
