# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision is built now. The final revision adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`) in the same outline.

![Routed tile](doc/images/tile_routed.png)

*The routed tile (run tile_route_3, base revision), M4 (blue), M5 (green), M6 (amber), M7 (red) and M8 (violet) drawn from its GDS by flow/route_picture.py. The four lanes fill the corners, the spine between them holds the top's logic, its M7 trunk and the two window SRAMs, and the lanes' ports face the spine.*

![Routed lane](doc/images/lane_routed.png)

*The routed lane (run lane_route_6, base revision), M4 (blue), M5 (green) and M6 (amber) drawn from its GDS. The four banks stand upright along the north and south edges, the two run buffers lie on the west edge, and the ports are on the east edge.*

## Status

RTL freeze is declared: the RTL is frozen at commit 9357bb1, with the outline of both levels in the specification (Section 13). An RTL change now needs a reason from a report, a review or a failing test.
The design is **not signed off**. The first full pass of the base revision is complete: both levels are routed with GDS, and both have a full `signoff` run.
The lane gives SIGNOFF PASS (run lane_signoff_2, 27 checks passed) on the routed database and GDS of run lane_route_6.
The tile ends SIGNOFF OPEN (run tile_signoff_2, 23 checks passed, on the layout of run tile_route_3): every miss is listed in `signoff/pending` with its figure and cause.
The next tile build (run tile_route_4, on the routed lane's views, with pins kept off the power straps) reached global route with no overflow and -5.75 ps of setup on placement parasitics; its detailed routing is not yet recorded.
Lane figures come from runs lane_route_6 and lane_signoff_2, made with the RTL and scripts of commit 2fb9471. Tile figures come from runs tile_route_3 and tile_signoff_2, made with the RTL and scripts of commit 2937240 (its stages through detailed routing ran on the scripts of commit 9093623), and from `make targets` on both routed databases.

The following table compares the specification's targets with what has been measured.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | bench run merge_rate | met |
| Partition rate | at least 1.96 records per cycle | 1.9996 | bench run partition_workload | met |
| Credit request after a freed slot | at most 8 cycles | 5 | every bench run | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | `signoff run --only coverage` (CI) | met |
| Lane starting utilization, final | 50% | 50.71% | flow/floorplan.py, frozen outline | met |
| Lane starting utilization, base | about 48% | 48.64% | flow/targets/utilization.py, run lane_route_6 | met |
| Lane setup and hold | met | setup +3.1 ps, hold +4.5 ps (worst over modes and corners) | sign-off, run lane_signoff_2 | met |
| Lane port budgets | port skew at most 45.45 ps | 40.0 ps | sign-off, run lane_signoff_2 | met |
| Tile setup (func, slow) | met | -78.7 ps on 9 clock-gate enables | sign-off, run tile_signoff_2 | open |
| Tile hold | met | -11.7 ps (slow) on 2 to 4 direct input registers | sign-off, run tile_signoff_2 | open |
| Tile port budgets | as the limits | all pass | sign-off clocks check, run tile_signoff_2 | met |
| Flat timing (func, slow) | met | setup -78.7 ps, hold -23.8 ps | flow/targets/flat_timing.py, run tile_route_3 with lane_route_6 | open |
| Clock insertion delay, flat | at most 590 ps | 502.9 ps (slow), 332.4 ps (fast) | flow/targets/clock_insertion.py, same run | met |
| Clock skew, flat | at most 100 ps | 82.6 ps (slow), 51.8 ps (fast) | flow/targets/clock_insertion.py, same run | met |
| Channel between lanes | at most 12 um | 11.976 um | flow/targets/channels.py, run tile_route_3 | met |
| SLVT share of cells | at most 28% per level and overall | lane 22.86%, top 17.81%, overall 21.95% | flow/targets/slvt_share.py, routed runs lane_route_6 and tile_route_3 | met |
| Pin sides and macro orientations | as planned | all 507 tile pins and 394 lane ports in place | flow/targets/pin_sides.py, same runs | met |
| Lane cells | about 27,000 | 44,282 | flow/targets/slvt_share.py, run lane_route_6 | over estimate |
| Top cells | about 13,000 (sign-off bar 39,000) | 39,276 without fill and taps | flow/targets/slvt_share.py, run tile_route_3 | over estimate |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.37% VDD, 0.38% VSS; top 3.49% VDD, 3.42% VSS | sign-off, runs lane_signoff_2 and tile_signoff_2 | lane met, top open |
| Routed database and GDS | both levels | both routed with GDS; the tile's router left 9 markers where pins stand on power straps | runs lane_route_6, tile_route_3 | lane done, tile open |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (27 passed); tile SIGNOFF OPEN (23 passed) | runs lane_signoff_2, tile_signoff_2 | lane met, tile open |

Closed: the specification, interface and design review (DR-1 to DR-18), the Murphi and reference models, the full RTL of both revisions, the testbench (ten runs in both revisions, mutants and coverage above their bars, coverage in CI), scan chains stitched gate by gate that end on reset flops, the lane's routing, GDS and sign-off, the tile's routing and GDS, a full `signoff` run at both levels, the project's target scripts and flat timing on the routed views, the scan shift and four-state checks on both routed netlists, the hand-off views (`make handoff`), and RTL freeze.
Open against sign-off (each in `signoff/pending`): the tile's setup on clock-gate enables, hold on a few direct input registers and, in flat timing, from the lanes to the merge's skid registers; the tile's layout made with the abstract of the lane's tree rather than the routed lane's (one LVS short into a lane); pins on power straps at the tile's edge (5 shorts); 4 M4 spacing markers at a bank SRAM's edge inside the lane, which the lane's own sampled DRC run did not draw; the top's static drop; and the final revision's layout.
Further weaknesses: `scan_en`'s own paths are timed in no mode, since the tile's functional mode holds it low and shift holds it high; sign-off's DRC draws a sample of windows (40 of 196 at the lane, 191 of 952 at the tile). One control mutant of the tile survives the bench (a lane's run enable loaded one cycle early): `make mutant-proof` proves it equivalent at the tile and fails as it must on a planted fault.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state reset checks, the lane's flow through global placement with its floorplan check, and `signoff run --early` on both levels.

| Target | What it does |
|---|---|
| `make ci` | the checks above, about 30 minutes |
| `make gp-lane`, `make gp-lane-final` | lane synthesis, floorplan and global placement |
| `make tile-gp`, `make tile-gp-final` | tile with the lanes as placed abstracts |
| `make finish-lane`, `make tile-finish` | the base revision of each level to GDS |
| `make signoff` | every level rebuilt to GDS, then `signoff` and the project's own checks (outside CI) |
| `make targets`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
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
