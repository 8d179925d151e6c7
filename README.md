# kailua-sjt

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator, in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C).
It merges up to 48 sorted runs into one stream at one record per cycle, scatters rows into 256 buckets at two records per cycle in and out, and joins two sorted streams by key.
The top level `sjt_tile` holds the shared logic and two window SRAMs. The lane `sjt_lane` is a hardened partition placed four times, with six SRAMs each.
The base revision and the final revision, which adds a 256-bit join filter per lane (`SJT_JOIN_FILTER`), are built to GDS at both levels in the same outline, pins and macro placement.

![Tile floorplan](doc/images/tile_floorplan.png)

*The routed base tile of run release_1 with its lane, drawn by flow/floorplan_picture.py (`make picture`): the four lanes with their six SRAMs each, the 56.16 um spine with the two window SRAMs, the 11.976 um channels, the top's cells shaded by unit and the supply straps faint.*

## Status

The design is **not signed off**, and release 1.0 has not been made.
Run release_1 (`make signoff` on commit 705f762 from an empty build folder, resumed by a driver with the same steps after its final-tile step failed, and the final tile built again on commit 9344f94; record in `runs/release_1.rst`) gives:

| Level | Revision | Sign-off at the release bars | Project scripts |
|---|---|---|---|
| `sjt_lane` | base | SIGNOFF PASS, 29 checks | pass |
| `sjt_lane` | final | SIGNOFF PASS, 30 checks (frozen ports and pins among them) | pass |
| `sjt_tile` | base | SIGNOFF PASS, 30 checks, after four threshold-voltage swaps on the routed tile | flat hold fails: -7.6 ps at the slow corner on 20 endpoints |
| `sjt_tile` | final | SIGNOFF FAIL, 29 checks pass (frozen pins, pin order and outline among them); setup -18.0 ps at the slow corner on 20 endpoints, and the record check, which had no recorded figures of this level yet | flat setup fails with the same -18.0 ps; flat hold, scan shift and four-state pass |

The DEF comparison of the two revisions passes at both levels (identical die area, 396 lane pins, 509 tile pins and 6 macros at each level).
The base revision therefore fails only flat hold, from lane 0's flush outputs into the first merge skid's registers; building the tile on the routed lane's views (DR-23) did not remove it, and a hold margin at the top registers that capture lane outputs is the next attempt.
The final revision's tile misses setup by 18.0 ps at the slow corner on 20 endpoints of the merge skids' select paths into the merge nodes, after its ECO round and one round of sign-off swaps; sizing or buffering on the routed database, or placing the skids' select logic beside the merge nodes, are the next attempts.
Both items are in `signoff/pending`.

Figures below come from run release_1: the lanes and the base tile were built with the scripts of commit 705f762 (the swap stage that took the base tile's last setup miss is unchanged since), the final tile with those of commit 9344f94, whose only change to what the build reads is the tree buffers' placement (DR-24), and all were signed off with the configuration and limits of commit 9344f94.

The following table gives the specification's targets, as the requirements give them, for both revisions.

| Target | Limit | Base revision | Final revision | Source | State |
|---|---|---|---|---|---|
| Merge rate | at least 0.98 records per cycle | 0.9927 | 0.9927 | bench run merge_rate | met |
| Partition rate | at least 1.96 records per cycle | 1.9996 | build 1.9868, probe 1.9885 (filter in) | bench runs partition_workload and filter | met |
| Credit request after a freed slot | at most 8 cycles | 5 | 5 | every bench run | met |
| Filter drops before the bank write | counted over AHB-Lite | no filter | 12,288 of 24,576 probed rows dropped, 12,288 counted | bench run filter | met |
| Coverage | 90% of lines and branches | 99.85% lines, 98.54% branches | same RTL with the filter | sign-off (coverage) | met |
| Lane starting utilization | about 46% (base), 50% (final) | 48.64% | 50.75% | flow/targets/utilization.py | see below |
| Lane setup / hold, func (ps) | met | SS +8.2 / +7.6; TT +33.2 / +13.7; FF +46.2 / +6.4 | SS +7.8 / +3.5; TT +38.7 / +8.8; FF +51.6 / +8.2 | sign-off | met |
| Lane setup / hold, shift (ps) | met | SS +7331.8 / +7.2; TT +7464.3 / +13.3; FF +7533.0 / +6.4 | SS +7361.7 / +3.0; TT +7497.4 / +8.3; FF +7562.8 / +8.2 | sign-off | met |
| Tile setup / hold, func (ps) | met | SS +0.7 / +9.6; TT +213.2 / +12.5; FF +283.2 / +9.7 | SS -18.0 / +21.5; TT +192.9 / +16.9; FF +270.8 / +3.5 | sign-off | base met; final setup open |
| Tile setup / hold, shift (ps) | met | SS +6826.6 / +9.6; TT +7091.9 / +12.5; FF +7235.1 / +9.7 | SS +6737.6 / +11.3; TT +7022.9 / +11.2; FF +7181.4 / +3.5 | sign-off | met |
| Flat timing, func, slow | met | setup +0.7, hold -7.6 ps | setup -18.0, hold +5.9 ps | flow/targets/flat_timing.py | open |
| Flat timing, func, fast | met | setup +293.5, hold +1.2 ps | setup +283.2, hold +3.5 ps | flow/targets/flat_timing.py | met |
| Flat timing, shift, slow / fast | met | hold -7.6 / +1.2 ps | hold +5.9 / +3.5 ps | flow/targets/flat_timing.py | base open |
| Clock insertion delay, flat | at most 590 ps | 498.7 ps (slow), 333.2 ps (fast) | 496.6 ps (slow), 336.8 ps (fast) | flow/targets/clock_insertion.py | met |
| Clock skew, flat | at most 100 ps | 84.8 ps (slow), 58.3 ps (fast) | 68.3 ps (slow), 58.3 ps (fast) | flow/targets/clock_insertion.py | met |
| Clock pin slew, worst | at most 60 ps (typical) | lane 28.0 ps, tile 43.1 ps | lane 23.8 ps, tile 54.6 ps | sign-off (clocks) | met |
| Static IR drop, VDD / VSS | 3% per rail, both levels added (0.5% lane, 2.5% top) | lane 0.351% / 0.378%; top 1.350% / 1.647%; both 1.70% / 2.03% | lane 0.336% / 0.362%; top 1.389% / 1.696%; both 1.73% / 2.06% | sign-off (ir) | met |
| Power (typical, partition workload) | none | lane 42.7 mW, tile 195.5 mW | lane 43.9 mW, tile 200.5 mW | sign-off (power) | recorded |
| SLVT share of cells | at most 28% per level and overall | lane 22.93%, top 16.57%, tile 21.79% | lane 22.91%, top 16.80%, tile 21.86% | flow/targets/slvt_share.py | met |
| Channel between lanes | at most 12 um | 11.976 um | 11.976 um | flow/targets/channels.py | met |
| Pin sides and macro orientations | as planned | 507 tile pins, 394 lane ports in place | same | flow/targets/pin_sides.py | met |
| Same outline, pins and macros | identical | reference | identical die, 396 lane and 509 tile pins, 6 macros a level | flow/def_compare.py; sign-off (frozen) | met |
| Cells, synthesized | lane about 27,000, top about 13,000 | lane 43,429, top 35,348 | lane 45,375, top 35,287 | sign-off (size) | over estimate |
| Cells, placed | about 121,000 in the tile | lane 44,252, top 38,635, tile 215,643 | lane 46,693, top 38,884, tile 225,656 | `make placed-cells` | over estimate |
| Scan shift, every chain | 0 bits wrong | lane 8 chains, tile 38 chains (42,730 flops) | lane 8 chains, tile 38 chains (43,830 flops) | flow/scan_shift.py | met |
| Four-state reset | 0 unknown | lane 814 cycles, tile 899 clk and 327 hclk cycles | same | flow/xcheck.py | met |
| Sign-off at the release bars | SIGNOFF PASS | lane PASS (29), tile PASS (30) | lane PASS (30), tile FAIL (setup) | signoff run --release | base met; final open |
| CI | about 20 minutes | 11 minutes |  | `.ci/run`, CI trial of commit 5851db7 | met |

Every figure is from run release_1 (`runs/release_1.rst`); slacks are setup / hold in ps at each corner. The tile's sign-off times the lanes through their Liberty views, flat timing through their netlists and SPEF.

The requirements put the base revision's starting utilization at about 46%, four points under the final revision's 50%. Both revisions share the outline that the final revision sets at 50%, and the join filter adds 1,946 cells (4.5%) to the lane rather than the 8% or so that the two figures imply, so the base lane starts at 48.64% (specification, Section 14).

Closed: the specification, interface and design review (DR-1 to DR-22 and DR-24; DR-23 is partly fixed), the Murphi and reference models, the full RTL of both revisions, the testbench (eleven runs in both revisions, among them the join filter at full rate with its drop counter and resets between build and probe), mutants and coverage above their bars, scan chains stitched gate by gate, the SRAM grids clear of the signal pins and feeding every rail, the top grid, the cloned clock gates, `scan_en` timed in shift mode at both levels, the ECO round's hold buffers with routing confined to the changed nets at both levels, sign-off's last misses taken by threshold-voltage swaps on the routed database, the final revision's flow with frozen pins and the DEF comparison, the tile built on the routed lane's views and abstract (the clock slew and routing misses of run tile_signoff_8 are gone), and RTL freeze.
Open: flat hold of the base revision and setup of the final tile (above); release 1.0, which needs both; and `make signoff` run whole without a stop, which release_1 was not.
Further weaknesses: the ECO round's detailed route walks the whole block in every pass (about 10 min a pass at the lane for 156 changed nets), which costs 32 min on the final lane; the lane's Liberty views time the lane-to-skid paths 17 ps more optimistically than flat timing does; sign-off's DRC draws a sample of windows; one control mutant of the tile survives the bench (a lane's run enable loaded one cycle early), which `make mutant-proof` proves equivalent at the tile.

Turnaround: in run release_1 both lanes were routed side by side in 1 h 9 min (base) and 1 h 50 min (final) from an empty build folder, the base tile took 43 min to its detailed route and 23 min for its ECO round, the final tile 54 min and 29 min, and a tile's release sign-off about 31 min at seven threads. By these stage times the graph of commit b170659, which starts the final tile beside the base tile, would take about 4 h 15 min from an empty build folder to the last sign-off and script, without a swap round; it has been checked with a stand-in step script only.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs.
It runs the model tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state reset checks, the lane's flow through global placement with its floorplan check, and `signoff run --early` on both levels.

| Target | What it does |
|---|---|
| `make ci` | the checks above, about 11 minutes (CI trial of commit 5851db7, beside a sign-off run) |
| `make gp-lane`, `make gp-lane-final` | lane synthesis, floorplan and global placement |
| `make tile-gp`, `make tile-gp-final` | tile with the lanes as placed abstracts |
| `make finish-lane`, `make tile-finish` | the base revision of each level to GDS (`-final` targets for the final revision) |
| `make tile-droute`, `make tile-eco` | the tile from synthesis to detailed route on the routed lane's views and abstract (`LANE_PLACED`, `LANE_SPEF`), then its ECO round, GDS and the routed lane's abstract (`-final` targets for the final revision) |
| `make tile-hold-swaps`, `make tile-hold-swaps-final` | sign-off's last hold and setup misses (`TILE_HOLD_REPORTS`, `TILE_SETUP_REPORTS`) taken by threshold-voltage swaps on the routed tile, then its finish stage and GDS |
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
