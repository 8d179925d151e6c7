# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision is built now. The final revision adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`) in the same outline.

![Routed lane](doc/images/lane_routed.png)

*The routed lane (run lane_route_6, base revision), M4 (blue), M5 (green) and M6 (amber) drawn from its GDS by flow/route_picture.py. The four banks stand upright along the north and south edges, the two run buffers lie on the west edge, and the ports are on the east edge. The tile has no GDS yet.*

## Status

RTL freeze is declared: the RTL is frozen at commit 9357bb1, with the outline of both levels in the specification (Section 13). An RTL change now needs a reason from a report, a review or a failing test.
The design is **not signed off**. The lane's base revision gives SIGNOFF PASS (run lane_signoff_2, 27 checks passed) on the routed database and GDS of run lane_route_6. The tile's detailed routing in run tile_route_3 stopped after 59 iterations with 9 router violations on M4 to M6; its finish stage, GDS and `signoff` run are still to come.
Lane figures come from runs lane_route_6 and lane_signoff_2, made with the RTL and scripts of commit 2fb9471; tile figures come from the runs named in the table.

The following table compares the specification's targets with what has been measured.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | bench run merge_rate | met |
| Partition rate | at least 1.96 records per cycle | 1.9995 | bench run partition_workload | met |
| Credit request after a freed slot | at most 8 cycles | 5 | every bench run | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | `signoff run --only coverage` (CI) | met |
| Lane starting utilization, final | 50% | 50.71% | flow/floorplan.py, frozen outline | met |
| Lane starting utilization, base | about 48% | 48.64% | flow/targets/utilization.py, run lane_route_5 | met |
| Lane setup (slow) | met | +3.1 ps | sign-off, run lane_signoff_2 | met |
| Lane hold | met | +4.5 ps (worst over modes and corners) | sign-off, run lane_signoff_2 | met |
| Tile setup after the tree (slow) | met | -98.9 ps at global route with `scan_en` held low, on clock-gate enables in the router | run tile_route_3 | open |
| Clock insertion delay | at most 590 ps | 497.7 ps, estimated after the tree | run tile_route_3 | flat measure not run |
| Clock skew | at most 100 ps | 42.1 ps, estimated after the tree | run tile_route_3 | flat measure not run |
| Channel between lanes | at most 12 um | 11.976 um | flow/targets/channels.py, run tile_route_2 | met |
| SLVT share of cells | at most 28% per level and overall | lane 21.28%, top 15.62%, overall 20.24% | flow/targets/slvt_share.py after the trees, runs lane_route_5 and tile_route_2 | met after the tree |
| Pin sides and macro orientations | as planned | all in place | flow/targets/pin_sides.py, same runs | met |
| Lane cells | about 27,000 | 43,435 | synthesis, run lane_gp_6 | over estimate |
| Top cells | about 13,000 (sign-off bar 39,000) | 35,354 with buffers and ties | synthesis, run tile_route_2 | over estimate |
| Static IR drop | 0.5% lane, 2.5% top | lane 0.37% VDD, 0.38% VSS; top not measured | sign-off, run lane_signoff_2 | lane met, top open |
| Routed database and GDS | both levels | lane routed with no router violation and no antenna violation, GDS written; tile routed with 9 router violations left, no GDS yet | runs lane_route_6, tile_route_3 | lane done, tile open |
| Sign-off at both levels | SIGNOFF PASS | lane SIGNOFF PASS (27 passed); tile not run | run lane_signoff_2 | lane met, tile open |

Closed: the specification, interface and design review (DR-1 to DR-18), the Murphi and reference models, the full RTL of both revisions, the testbench (ten runs in both revisions, mutants and coverage above their bars, coverage in CI), scan chains stitched gate by gate that end on reset flops, the lane's clock tree with its SRAMs on the register tree, the lane's routing, GDS and sign-off, the tile's clock trunk and balance, the project's target scripts and flat timing script, and RTL freeze.
Open: the tile's routing, GDS, hand-off views and `signoff` run, flat timing and flat insertion delay on routed views, the top's IR drop, the setup of the router's clock-gate enables, and the final revision's layout. `signoff/pending` lists what is open against sign-off. One control mutant of the tile survives the bench (a lane's run enable loaded one cycle early): `make mutant-proof` proves it equivalent at the tile and fails as it must on a planted fault.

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
