# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision and the final revision, which adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`), are built to GDS at both levels in the same outline, pins and macro placement.

![Tile floorplan](doc/images/tile_floorplan.png)

*The routed base tile of run release_4 with its lane, drawn by flow/floorplan_picture.py (`make picture`): the four lanes with their six SRAMs each, the 56.16 um spine with the two window SRAMs, the 11.976 um channels, the top's cells shaded by unit and the supply straps faint.*

## Status

Both revisions of both levels of this RTL are laid out and signed off at the release bars in run release_4 (`make signoff NUM_CORES=7` on commit 761ed0c, in a fresh clone with an empty build folder; record in `runs/release_4.rst`), with every project script and the DEF comparison passing.
The top level's egress holds the output credits and skips that the downstream partner sends in 32-bit counters, the range of the record counters (commit cc0ab41, interface Section 3.2); the bench's long runs `egress_credits` and `egress_skips` (`make egress-counts`, a CI step) fail on release 1.0's 20-bit egress and pass on this one, in both revisions.
The lane's RTL is unchanged, and both lanes repeat release 1.0's layouts and figures.

Run release_4's graph ended after 5 h 20 min with "20 of 21 steps passed": both tiles' sign-off steps failed `record` alone, on figures that the wider egress moved past the record's bounds, while every other check passed.
The base tile's count of excepted endpoints (22,944, recorded as 22,898; the record holds this count exactly) and the final tile's (22,948 against 22,902) grow by the data and scan-in pins of the 24 added counter flops, with the nine exceptions unchanged; the final tile's wire length (461,054 um) is 2.5% under the recorded 472,909 um, past the record's 2%.
Each figure was recorded anew from the run's own layout with `signoff run ... --only CHECK --record` (commits 3d8fba8, 7dae6c4 and b579c9f), and each tile's sign-off step was then run again by hand on the same GDS, with the graph's command; the graph counted the base tile's second run, which ended before it did, and not the final tile's.
So the layouts are signed off, but not by one unbroken `make signoff` run.
The commits after 761ed0c change only the sign-off record (`runs/signoff.csv`), run records and documents, none of which the layouts read.

| Level | Revision | Sign-off at the release bars (run release_4) | Project scripts (run release_4) |
|---|---|---|---|
| `sjt_lane` | base | SIGNOFF PASS, 29 checks | scan shift, four-state and DEF comparison pass |
| `sjt_lane` | final | SIGNOFF PASS, 30 checks (frozen ports, pins, pin order and outline among them) | scan shift, four-state, DEF comparison and filter path pass |
| `sjt_tile` | base | SIGNOFF PASS, 30 checks, without a swap round, in the step run again after the record update | flat timing and every target, scan shift, four-state and DEF comparison pass |
| `sjt_tile` | final | SIGNOFF PASS, 31 checks (frozen ports, pins, pin order and outline among them), without a swap round, in the step run again after the record updates | flat timing and every target, scan shift, four-state and DEF comparison pass |

Release 1.0 (commit 69390ff, tag `v1.0`) is the previous signed-off layout; its tiles hold the former 20-bit egress counters.
The project keeps no ECO script or metal patch for release 1.0's layouts: run release_4 rebuilt all four layouts with the project's flow, every layout stage inside `make signoff`.

## Targets

The following table gives the specification's targets, as the requirements give them, for both revisions.
Every figure is from run release_4 (`make signoff` on commit 761ed0c, `runs/release_4.rst`), the tiles' sign-off figures from the steps run again after the record updates, on the same GDS; slacks are setup / hold in ps at each corner.
The tile's sign-off times the lanes through their Liberty views, flat timing through their netlists and SPEF.

| Target | Limit | Base revision | Final revision | Source | State |
|---|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | 0.9927 | bench run merge_rate | met |
| Partition rate | at least 1.96 records per cycle | 1.9996 | build 1.9868, probe 1.9885 (filter in) | bench runs partition_workload and filter | met |
| Credit request after a freed slot | at most 8 cycles | 5 | 5 | every bench run | met |
| Filter drops before the bank write | counted over AHB-Lite | no filter | 12,288 of 24,576 probed rows dropped, 12,288 counted | bench run filter | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | 99.86% lines, 98.58% branches | sign-off (coverage) | met |
| Lane starting utilization | about 46% (base), 50% (final) | 48.64% | 50.75% | flow/targets/utilization.py | see below |
| Lane setup / hold, func (ps) | met | SS +8.2 / +7.6; TT +33.2 / +13.7; FF +46.2 / +6.4 | SS +7.8 / +3.5; TT +38.7 / +8.8; FF +51.6 / +8.2 | sign-off | met |
| Lane setup / hold, shift (ps) | met | SS +7331.8 / +7.2; TT +7464.3 / +13.3; FF +7533.0 / +6.4 | SS +7361.7 / +3.0; TT +7497.4 / +8.3; FF +7562.8 / +8.2 | sign-off | met |
| Tile setup / hold, func (ps) | met | SS +5.6 / +22.8; TT +225.7 / +16.3; FF +281.2 / +9.3 | SS +5.3 / +25.2; TT +214.8 / +16.4; FF +266.1 / +5.6 | sign-off | met |
| Tile setup / hold, shift (ps) | met | SS +6711.4 / +22.8; TT +6991.7 / +16.3; FF +7146.0 / +9.3 | SS +6760.1 / +25.2; TT +7032.0 / +16.4; FF +7182.4 / +5.6 | sign-off | met |
| Flat timing, func, slow | met | setup +5.6, hold +13.4 ps | setup +5.3, hold +14.4 ps | flow/targets/flat_timing.py | met |
| Flat timing, func, fast | met | setup +269.5, hold +6.3 ps | setup +279.0, hold +5.6 ps | flow/targets/flat_timing.py | met |
| Flat timing, shift, slow / fast | met | hold +13.4 / +6.3 ps | hold +14.4 / +5.6 ps | flow/targets/flat_timing.py | met |
| Clock insertion delay, flat | at most 590 ps | 488.0 ps (slow), 329.9 ps (fast) | 487.0 ps (slow), 325.3 ps (fast) | flow/targets/clock_insertion.py | met |
| Clock skew, flat | at most 100 ps | 76.4 ps (slow), 61.1 ps (fast) | 76.4 ps (slow), 60.1 ps (fast) | flow/targets/clock_insertion.py | met |
| Clock pin slew, worst | at most 60 ps (typical) | lane 28.0 ps, tile 44.0 ps | lane 23.8 ps, tile 39.6 ps | sign-off (clocks) | met |
| Static IR drop, VDD / VSS | 3% per rail, both levels added (0.5% lane, 2.5% top) | lane 0.351% / 0.378%; top 1.349% / 1.647%; both 1.70% / 2.03% | lane 0.336% / 0.362%; top 1.389% / 1.696%; both 1.73% / 2.06% | sign-off (ir) | met |
| Power (typical, partition workload) | none | lane 42.7 mW, tile 195.3 mW | lane 43.9 mW, tile 200.1 mW | sign-off (power) | recorded |
| SLVT share of cells | at most 28% per level and overall | lane 22.93%, top 17.08%, tile 21.87% | lane 22.91%, top 17.25%, tile 21.93% | flow/targets/slvt_share.py | met |
| Channel between lanes | at most 12 um | 11.976 um | 11.976 um | flow/targets/channels.py | met |
| Pin sides and macro orientations | as planned | 507 tile pins, 394 lane ports in place | same | flow/targets/pin_sides.py | met |
| Same outline, pins and macros | identical | reference | identical die, 396 lane and 509 tile pins, 6 macros a level | flow/def_compare.py; sign-off (frozen) | met |
| Cells, synthesized | lane about 27,000, top about 13,000 | lane 43,429, top 35,700 | lane 45,375, top 35,639 | sign-off (size) | over estimate |
| Cells, placed | about 121,000 in the tile | lane 44,252, top 39,012, tile 216,020 | lane 46,693, top 38,881, tile 225,653 | `make placed-cells` | over estimate |
| Scan shift, every chain | 0 bits wrong | lane 8 chains, tile 38 chains (42,754 flops) | lane 8 chains, tile 38 chains (43,854 flops) | flow/scan_shift.py | met |
| Four-state reset | 0 unknown | lane 814 cycles, tile 899 clk and 327 hclk cycles, routed netlists | same | flow/xcheck.py | met |
| Sign-off at the release bars | SIGNOFF PASS | lane PASS (29), tile PASS (30), after the record update | lane PASS (30), tile PASS (31), after the record updates | signoff run --release | met |
| Turnaround | both revisions rebuilt and signed off within a working session | 5 h 20 min for all four layouts, every sign-off run and script, at seven threads a step, two steps at a time (run release_4; 3 h 47 min in run release_2 on a faster machine, about 10 h estimated for run release_3's slower one), plus 32 min and 37 min for the two tile sign-off steps run again after the record updates | | `make signoff` | met |
| CI | about 20 minutes | 19 min 26 s, twelve steps | | `.ci/run`, the CI run of commit 761ed0c | met |

The requirements put the base revision's starting utilization at about 46%, four points under the final revision's 50%. Both revisions share the outline that the final revision sets at 50%, and the join filter adds 1,946 cells (4.5%) to the lane rather than the 8% or so that the two figures imply, so the base lane starts at 48.64% (specification, Section 14).

Closed: the specification, interface and design review (DR-1 to DR-25), the Murphi and reference models, the full RTL of both revisions, the testbench (eleven sign-off runs in both revisions, among them the join filter at full rate with its drop counter and resets between build and probe, and two long egress runs with more than 2^20 credits and skipped records), the egress's 32-bit credit and skip counters (commit cc0ab41), the tile's tree buffers kept off the macros' halos inside the core (commit eef7a45), mutants and coverage above their bars, scan chains stitched gate by gate, the SRAM grids clear of the signal pins and feeding every rail, the top grid, the cloned clock gates, `scan_en` timed in shift mode at both levels, the ECO round's hold buffers, setup repair and late swaps with routing confined to the changed nets, the lanes' arcs derated for the tile's hold repair, the final revision's flow with frozen pins and the DEF comparison, the tile built on the routed lane's views and abstract, RTL freeze, `make signoff` run whole from an empty build folder, and both revisions of both levels of this RTL laid out and signed off at the release bars with every project script and the DEF comparison (run release_4).
Open: no single `make signoff` run has passed every step unbroken, for this commit (run release_4: 20 of 21, both tiles' first sign-off runs failing `record` on figures that the change moved) or for release 1.0 (run release_2: 20 of 21).
The hand-off views were written by `make handoff-revision` for each revision on run release_4's layouts, and the log shows a fault in the tile's Liberty views: `flow/scripts/block_views.tcl` reads the tile's flat database, whose instance and net names hold the hierarchy's slashes, and the tile's SPEF names them hierarchically. OpenSTA therefore finds 33,074 of the tile's drivers without parasitics and 5,645 with only some of them (a diagnostic session with `report_parasitic_annotation` on the base tile's fast corner, after the STA-1648 and STA-1650 warnings in the hand-off log). The tile's `sjt_tile_CORNER.lib` views thus time most top nets without their wires, and their delays read short; the lane's views are annotated in full. The same script wrote release 1.0's views. The tile's sign-off, the flat timing and the tile's own flow do not read these views, and their figures stand. The fault is not mended here.
Further weaknesses: `make signoff` took 5 h 20 min on run release_4's machine and was estimated at about 10 h on run release_3's slower one, and a `make signoff` started again routes the tiles and runs their ECO rounds anew, since those steps use ORFS's `do-` targets and only the stages through the tree are stamped; the long egress runs stand outside the sign-off bench, whose mutants and gate-level starts would repeat them, so sign-off's mutant and coverage figures do not count them; the ECO round's detailed route walks the whole block in every pass, which costs 42 min of the final lane's build in run release_4 (156 changed nets) and is on the longest chain; the lane's ECO round adds hold buffers to its margin once slew repair makes it reroute, although its worst hold endpoint does not move with them (62 buffers in the final lane); in run release_2 the final tile's ECO route took 43 ps from the repaired merge paths, which the late swaps gave back, and why was not read (in run release_4 the route lost nothing: +5.3 ps after repair and after the route); a DRT-1231 pin without access point costs an ECO round an attempt (two of the final tile's three attempts in run release_4); sign-off's DRC draws a sample of windows; one control mutant of the tile survives the bench (a lane's run enable loaded one cycle early), which `make mutant-proof` proves equivalent at the tile.

Turnaround (run release_4, seven threads a step, two steps at a time): both lanes' synthesis 3 min, their trees 10 and 11 min, the base lane's GDS after 1 h 32 min and the final lane's after 2 h 26 min (its ECO round's route 42 min of it), the base tile 60 min to its detailed route and 32 min for its ECO round (one attempt), the final tile 61 min and 59 min (three attempts), a lane's release sign-off 11 to 12 min and a tile's 32 to 37 min, and the project's scripts 2 to 7 min each beside the other work. The final lane, the final tile and its sign-off are the longest chain: 5 h 20 min from an empty build folder to the last script. Run release_2, on a faster machine, took 3 h 47 min for the same graph.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state reset checks, the release run's own scripts against good and bad inputs (`tests/steps/run.py`), the bench's long egress runs in both revisions (`tests/egress_counts/run.py`), the lane's flow through global placement with its floorplan check, and `signoff run --early` on both levels: twelve steps.

| Target | What it does |
|---|---|
| `make ci` | the checks above, about 21 minutes (CI trial of commit fdfb546, beside a release run, at low priority; 19 min 26 s in the CI run of commit 761ed0c) |
| `make gp-lane`, `make gp-lane-final` | lane synthesis, floorplan and global placement |
| `make tile-gp`, `make tile-gp-final` | tile with the lanes as placed abstracts |
| `make finish-lane`, `make tile-finish` | the base revision of each level to GDS (`-final` targets for the final revision) |
| `make tile-droute`, `make tile-eco` | the tile from synthesis to detailed route on the routed lane's views and abstract (`LANE_PLACED`, `LANE_SPEF`), then its ECO round, GDS and the routed lane's abstract (`-final` targets for the final revision) |
| `make tile-hold-swaps`, `make tile-hold-swaps-final` | sign-off's last hold and setup misses (`TILE_HOLD_REPORTS`, `TILE_SETUP_REPORTS`) taken by threshold-voltage swaps on the routed tile, then its finish stage and GDS |
| `make signoff` | both revisions of every level rebuilt to GDS and signed off at the release bars, with the project's own checks and the DEF comparison of each revision; a tile that fails on slack alone gets one swap round from its own reports and a second run (`flow/tile_signoff.py`); the verdict is each step's last outcome in `build/signoff_runs/steps.txt` (outside CI) |
| `make targets`, `make flat-timing` | the targets that `signoff` does not measure, and flat timing across the hierarchy |
| `make filter-path` | setup slack through the join filter's drop nets on the routed final lane |
| `make placed-cells` | placed cells of each routed level of both revisions by kind |
| `make def-compare` | the two revisions' final DEFs of each level held to the same outline, pins and macros |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each revision and level in `build/handoff/REVISION/LEVEL`, with a manifest |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make xcheck`, `make xcheck-netlist`, `make scan-check` | four-state reset check on the RTL and on the routed netlists, and scan shift simulation (`-base` and `-final` targets for one revision) |
| `make mutant-proof` | proof that the surviving lane-input mutant is equivalent at the tile |
| `make egress-counts` | the bench's long egress runs `egress_credits` and `egress_skips` (more than 2^20 credits granted and records skipped) in both revisions, built with Verilator, about 2 minutes |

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
