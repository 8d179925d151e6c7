# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision and the final revision, which adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`), are built to GDS at both levels in the same outline, pins and macro placement.

![Tile floorplan](doc/images/tile_floorplan.png)

*The routed base tile of run release_2 with its lane, drawn by flow/floorplan_picture.py (`make picture`): the four lanes with their six SRAMs each, the 56.16 um spine with the two window SRAMs, the 11.976 um channels, the top's cells shaded by unit and the supply straps faint.*

## Status

The RTL of this commit is not yet signed off as laid out.
Since release 1.0 the top level's egress holds the output credits and skips that the downstream partner sends in 32-bit counters, the range of the record counters (commit cc0ab41, interface Section 3.2).
In release 1.0 they were 20 bits wide and saturated, so a partner that granted more than 1,048,575 credits, or skipped more than 1,048,575 records, ahead of the output lost the excess: the output hung, or too few records were dropped.
The bench's long runs `egress_credits` and `egress_skips` (`make egress-counts`, a CI step) fail on release 1.0's egress and pass on this one, in both revisions.
The lane is unchanged.

Both revisions of `sjt_tile` are therefore to be laid out and signed off again, with the project's scripts and the DEF comparison.
Run release_3 (`make signoff NUM_CORES=7` on commit cc0ab41, in a fresh clone with an empty build folder; `runs/release_3.rst`) was started for this.
Both lanes are signed off for this commit: SIGNOFF PASS with 29 checks (base) and 30 checks (final, with frozen ports, pins, pin order and outline), the final lane's run started by hand with the graph's command; their layouts and figures repeat release 1.0's.
Its base tile stopped in the clock-tree step: the step moved a tree buffer whose loads' centroid lay on a lane's halo to the south edge of that halo, which this placement put 2 um below the die, and the buffer's ten leaf nets then came up to 69 ps after the lanes' registers.
Commit eef7a45 moves such a buffer to the nearest halo edge in the core; on the same placed tile the step then balances as in release 1.0 (top register nets at 445.7 to 483.3 ps against the lanes' 469.8 ps).
When this README was written, both tiles had been built on eef7a45 through their clock trees (balanced, stamped) and global routes (no overflow) and were in detailed routing, which the session's stop ends. The lanes and the tiles' stages through the tree are kept by the build folder's stamps; the tiles' routes, ECO rounds and sign-off runs, and the project's scripts of both revisions, are still to run.
On this machine the run's stages take 2.4 to 2.9 times as long as in run release_2 (the base lane's first detailed-route pass 29 min, against about 12 min), so the whole graph needs about 10 h, more than a working session.
No tile of this RTL is signed off yet.

Release 1.0 (commit 69390ff, tag `v1.0`, 20-bit egress) is the last signed-off layout.
Run release_2 (`make signoff NUM_CORES=7` on commit e69f63f, in a fresh clone with an empty build folder; record in `runs/release_2.rst`) rebuilt its four layouts and ran every check in 3 h 47 min, with a verdict of 20 of 21 steps: the final tile's sign-off failed `record` alone, on a recorded power figure that an earlier `--record` run had written without the lanes' share; commit 2d869dc corrected that figure and the step, run again by hand on the same GDS, passed.

| Level | Revision | Sign-off at the release bars (release 1.0, run release_2) | Project scripts (run release_2) |
|---|---|---|---|
| `sjt_lane` | base | SIGNOFF PASS, 29 checks | scan shift, four-state and DEF comparison pass |
| `sjt_lane` | final | SIGNOFF PASS, 30 checks (frozen ports, pins, pin order and outline among them) | scan shift, four-state, DEF comparison and filter path pass |
| `sjt_tile` | base | SIGNOFF PASS, 30 checks, without a swap round | flat timing and every target, scan shift, four-state and DEF comparison pass |
| `sjt_tile` | final | SIGNOFF PASS, 31 checks (frozen ports, pins, pin order and outline among them), in the step run again after the record fix; the run's own step failed `record` only | flat timing and every target, scan shift, four-state and DEF comparison pass |

## Targets

The following table gives the specification's targets, as the requirements give them, for both revisions.
Every figure is from run release_2 (`make signoff` on commit e69f63f, `runs/release_2.rst`), that is from release 1.0, whose top has the 20-bit egress; slacks are setup / hold in ps at each corner.
The lane figures stand for this commit too, since the lane's RTL and flow are unchanged; the tile figures of this commit's RTL are open until run release_3 has signed its tiles off.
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
| Tile setup / hold, func (ps) | met | SS +5.0 / +24.0; TT +204.9 / +16.0; FF +259.9 / +7.0 | SS +4.5 / +29.0; TT +211.6 / +16.8; FF +271.5 / +3.5 | sign-off | met |
| Tile setup / hold, shift (ps) | met | SS +6836.5 / +19.5; TT +7098.2 / +11.7; FF +7243.9 / +7.0 | SS +6736.8 / +10.2; TT +7023.3 / +11.4; FF +7181.6 / +3.5 | sign-off | met |
| Flat timing, func, slow | met | setup +5.0, hold +12.4 ps | setup +4.5, hold +15.3 ps | flow/targets/flat_timing.py | met |
| Flat timing, func, fast | met | setup +271.2, hold +6.4 ps | setup +283.3, hold +3.5 ps | flow/targets/flat_timing.py | met |
| Flat timing, shift, slow / fast | met | hold +12.4 / +6.4 ps | hold +7.7 / +3.5 ps | flow/targets/flat_timing.py | met |
| Clock insertion delay, flat | at most 590 ps | 486.2 ps (slow), 327.6 ps (fast) | 496.7 ps (slow), 336.9 ps (fast) | flow/targets/clock_insertion.py | met |
| Clock skew, flat | at most 100 ps | 78.2 ps (slow), 57.3 ps (fast) | 68.3 ps (slow), 58.4 ps (fast) | flow/targets/clock_insertion.py | met |
| Clock pin slew, worst | at most 60 ps (typical) | lane 28.0 ps, tile 40.7 ps | lane 23.8 ps, tile 54.5 ps | sign-off (clocks) | met |
| Static IR drop, VDD / VSS | 3% per rail, both levels added (0.5% lane, 2.5% top) | lane 0.351% / 0.378%; top 1.350% / 1.647%; both 1.70% / 2.03% | lane 0.336% / 0.362%; top 1.389% / 1.696%; both 1.73% / 2.06% | sign-off (ir) | met |
| Power (typical, partition workload) | none | lane 42.7 mW, tile 195.2 mW | lane 43.9 mW, tile 200.5 mW | sign-off (power) | recorded |
| SLVT share of cells | at most 28% per level and overall | lane 22.93%, top 16.50%, tile 21.78% | lane 22.91%, top 16.83%, tile 21.86% | flow/targets/slvt_share.py | met |
| Channel between lanes | at most 12 um | 11.976 um | 11.976 um | flow/targets/channels.py | met |
| Pin sides and macro orientations | as planned | 507 tile pins, 394 lane ports in place | same | flow/targets/pin_sides.py | met |
| Same outline, pins and macros | identical | reference | identical die, 396 lane and 509 tile pins, 6 macros a level | flow/def_compare.py; sign-off (frozen) | met |
| Cells, synthesized | lane about 27,000, top about 13,000 | lane 43,429, top 35,348 | lane 45,375, top 35,287 | sign-off (size) | over estimate |
| Cells, placed | about 121,000 in the tile | lane 44,252, top 38,490, tile 215,498 | lane 46,693, top 38,901, tile 225,673 | `make placed-cells` | over estimate |
| Scan shift, every chain | 0 bits wrong | lane 8 chains, tile 38 chains (42,730 flops) | lane 8 chains, tile 38 chains (43,830 flops) | flow/scan_shift.py | met |
| Four-state reset | 0 unknown | lane 814 cycles, tile 899 clk and 327 hclk cycles, routed netlists | same | flow/xcheck.py | met |
| Sign-off at the release bars | SIGNOFF PASS | lane PASS (29), tile PASS (30) | lane PASS (30), tile PASS (31), after the record fix | signoff run --release | met |
| Turnaround | both revisions rebuilt and signed off within a working session | 3 h 47 min for all four layouts, every sign-off run and script, at seven threads a step, two steps at a time (run release_2); about 10 h on this session's machine, whose stages take 2.4 to 2.9 times as long (run release_3) | | `make signoff` | met on run release_2's machine, not on this one |
| CI | about 20 minutes | 20 min 55 s, twelve steps, beside run release_3 at the lowest priority (not timed alone) | | `.ci/run`, CI trial of commit fdfb546 | met |

The requirements put the base revision's starting utilization at about 46%, four points under the final revision's 50%. Both revisions share the outline that the final revision sets at 50%, and the join filter adds 1,946 cells (4.5%) to the lane rather than the 8% or so that the two figures imply, so the base lane starts at 48.64% (specification, Section 14).

Closed: the specification, interface and design review (DR-1 to DR-25), the Murphi and reference models, the full RTL of both revisions, the testbench (eleven sign-off runs in both revisions, among them the join filter at full rate with its drop counter and resets between build and probe, and two long egress runs with more than 2^20 credits and skipped records), the egress's 32-bit credit and skip counters (commit cc0ab41), the tile's tree buffers kept off the macros' halos inside the core (commit eef7a45), mutants and coverage above their bars, scan chains stitched gate by gate, the SRAM grids clear of the signal pins and feeding every rail, the top grid, the cloned clock gates, `scan_en` timed in shift mode at both levels, the ECO round's hold buffers, setup repair and late swaps with routing confined to the changed nets, the lanes' arcs derated for the tile's hold repair, the final revision's flow with frozen pins and the DEF comparison, the tile built on the routed lane's views and abstract, the hand-off views of both revisions and levels (`make handoff-revision` for each revision on run release_2), RTL freeze, and `make signoff` run whole from an empty build folder.
Open: both revisions of `sjt_tile` laid out and signed off for this commit's RTL, with the project's scripts and the DEF comparison (run release_3, above); for release 1.0, no single `make signoff` run of the tagged commit itself passed all 21 steps (run release_2's verdict was 20 of 21).
Further weaknesses: on this session's machine `make signoff` needs about 10 h, more than a working session (run release_3), and a `make signoff` started again routes the tiles and runs their ECO rounds anew, since those steps use ORFS's `do-` targets and only the stages through the tree are stamped; the long egress runs stand outside the sign-off bench, whose mutants and gate-level starts would repeat them, so sign-off's mutant and coverage figures do not count them; the ECO round's detailed route walks the whole block in every pass (about 10 min a pass at the lane for 156 changed nets), which costs 32 min on the final lane and is on the longest chain; the lane's ECO round adds hold buffers to its margin once slew repair makes it reroute, although its worst hold endpoint does not move with them (62 buffers in the final lane); the final tile's ECO route took 43 ps from the repaired merge paths, which the late swaps gave back, and why was not read; a DRT-1231 pin without access point costs the base tile's ECO round a second attempt (11 min in run release_2); sign-off's DRC draws a sample of windows; one control mutant of the tile survives the bench (a lane's run enable loaded one cycle early), which `make mutant-proof` proves equivalent at the tile.

Turnaround (run release_2, seven threads a step, two steps at a time): both lanes' synthesis 2 min, their trees 7 min, the base lane's GDS after 1 h 8 min and the final lane's after 1 h 49 min (its ECO round 34 min of it), the base tile 43 min to its detailed route and 44 min for its ECO round (two attempts), the final tile 50 min and 28 min, a lane's release sign-off 9 min and a tile's 28 min, and the project's scripts of each revision 7 to 11 min beside the other revision's work. The final lane, the final tile and its sign-off are the longest chain: 3 h 47 min from an empty build folder to the last script.
Run release_3, on this session's machine, took 329 s for both lanes' synthesis (129 s in run release_2), 1,124 s and 1,254 s for the lanes' trees (386 s and 436 s, with a CI trial beside it at the lowest priority) and 29 min for the base lane's first detailed-route pass (about 12 min), with the same results: the base lane's global route (442,608 um) and its router's markers after the first pass (17,752) equal run release_1's.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state reset checks, the release run's own scripts against good and bad inputs (`tests/steps/run.py`), the bench's long egress runs in both revisions (`tests/egress_counts/run.py`), the lane's flow through global placement with its floorplan check, and `signoff run --early` on both levels: twelve steps.

| Target | What it does |
|---|---|
| `make ci` | the checks above, about 21 minutes (CI trial of commit fdfb546, beside a release run, at low priority) |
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
