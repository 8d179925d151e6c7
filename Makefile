# ---------------------------------------------------------------------------
# Makefile : lane builds through ORFS
# ---------------------------------------------------------------------------
ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
PYTHON    ?= python3

# ORFS's floorplan rules race under -j, so each of its runs is serial
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES)

# ===========================================================================
# Lane
# ===========================================================================
LANE_WORK    = $(ROOT)/build/flow/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/sjt_lane
LANE_REPORTS = $(LANE_WORK)/reports/asap7/sjt_lane
SIZES       ?= $(ROOT)/build/flow/floorplan/sizes.mk
LANE_BASE    = $(ORFS) WORK_HOME=$(LANE_WORK) SJT_SIZES=$(SIZES) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/config.mk
LANE_FINAL   = $(ORFS) WORK_HOME=$(LANE_WORK) SJT_SIZES=$(SIZES) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/final.mk

# The spine holds the top's 31,600 cells at about 55% of its free rows
SPINE_UM    ?= 56

.PHONY: synth-lane synth-lane-final sizes
# Stages whose inputs' content is unchanged are kept across checkouts
synth-lane:
	$(PYTHON) flow/stamp.py restore $(LANE_WORK) sjt_lane base
	$(LANE_BASE) synth

synth-lane-final:
	$(PYTHON) flow/stamp.py restore $(LANE_WORK) sjt_lane final
	$(LANE_FINAL) synth

# Both revisions share the outline that the final revision's area sets
sizes: synth-lane synth-lane-final
	$(PYTHON) flow/floorplan.py --final-stat $(LANE_REPORTS)/final/synth_stat.txt \
	    --base-stat $(LANE_REPORTS)/base/synth_stat.txt --spine $(SPINE_UM) --out $(SIZES)

.PHONY: floorplan-lane floorplan-lane-final
floorplan-lane: sizes
	$(LANE_BASE) floorplan

floorplan-lane-final: sizes
	$(LANE_FINAL) floorplan

# Global placement is where the lane is judged, with scan chains stitched
.PHONY: gp-lane gp-lane-final place-lane place-lane-final
gp-lane: floorplan-lane
	$(LANE_BASE) 3_3_place_gp
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base
	$(PYTHON) flow/check_floorplan.py $(LANE_RESULTS)/base/3_3_place_gp.odb --revision base

gp-lane-final: floorplan-lane-final
	$(LANE_FINAL) 3_3_place_gp
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane final
	$(PYTHON) flow/check_floorplan.py $(LANE_RESULTS)/final/3_3_place_gp.odb --revision final

place-lane: gp-lane
	$(LANE_BASE) place

place-lane-final: gp-lane-final
	$(LANE_FINAL) place

# The ECO round after the detailed route runs again while its route stops
# on pins without access point (eco_attempts, flow/sjt_tile/tile.mk), unless
# its database is newer than the route's
lane_eco = test $(2)/5_3_fillcell.odb -nt $(2)/5_2_route.odb || { \
	    rm -f $(2)/5_3_eco_reroute.txt; $(call eco_attempts,$(1),$(2)); }

# Clock tree, routing and GDS of the base revision
.PHONY: cts-lane route-lane finish-lane
cts-lane: place-lane
	$(LANE_BASE) cts
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base

route-lane: cts-lane
	$(LANE_BASE) 5_2_route
	$(call lane_eco,$(LANE_BASE),$(LANE_RESULTS)/base)
	$(LANE_BASE) route
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base

finish-lane: route-lane
	$(LANE_BASE) finish
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base

# Clock tree, routing and GDS of the final revision
.PHONY: cts-lane-final route-lane-final finish-lane-final
cts-lane-final: place-lane-final
	$(LANE_FINAL) cts
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane final

route-lane-final: cts-lane-final
	$(LANE_FINAL) 5_2_route
	$(call lane_eco,$(LANE_FINAL),$(LANE_RESULTS)/final)
	$(LANE_FINAL) route
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane final

finish-lane-final: route-lane-final
	$(LANE_FINAL) finish
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane final

.PHONY: early-lane early-lane-final
early-lane: gp-lane
	signoff run signoff/sjt_lane.toml --early $(LANE_RESULTS)/base/3_3_place_gp.odb \
	    --out build/flow/early_lane

early-lane-final: gp-lane-final
	signoff run signoff/sjt_lane_final.toml --early $(LANE_RESULTS)/final/3_3_place_gp.odb \
	    --out build/flow/early_lane_final

# Abstract and timing views of the lane for the tile, one session a corner
# so that the fast view keeps the fast clock-to-output
LANE_VIEW_SOURCE ?= 3_3_place_gp
LANE_VIEWS        = $(ROOT)/build/flow/lane_views

.PHONY: views-lane views-lane-final
views-lane: gp-lane
	$(LANE_BASE) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=slow
	$(LANE_BASE) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=fast
	$(LANE_BASE) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=typical
	mkdir -p $(LANE_VIEWS)/base
	cp $(LANE_RESULTS)/base/sjt_lane.lef $(LANE_RESULTS)/base/sjt_lane_slow.lib \
	    $(LANE_RESULTS)/base/sjt_lane_fast.lib $(LANE_RESULTS)/base/sjt_lane_typical.lib \
	    $(LANE_VIEWS)/base/

views-lane-final: gp-lane-final
	$(LANE_FINAL) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=slow
	$(LANE_FINAL) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=fast
	$(LANE_FINAL) do-generate_abstract ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) CORNERS=typical
	mkdir -p $(LANE_VIEWS)/final
	cp $(LANE_RESULTS)/final/sjt_lane.lef $(LANE_RESULTS)/final/sjt_lane_slow.lib \
	    $(LANE_RESULTS)/final/sjt_lane_fast.lib $(LANE_RESULTS)/final/sjt_lane_typical.lib \
	    $(LANE_VIEWS)/final/

.PHONY: clean-lane
clean-lane:
	rm -rf $(LANE_WORK) $(SIZES) $(LANE_VIEWS)

# ===========================================================================
# Tile with the lanes as abstracts
# ===========================================================================
include $(ROOT)/flow/sjt_tile/tile.mk

# ===========================================================================
# Targets that sign-off does not measure, and flat timing
# ===========================================================================
include $(ROOT)/flow/targets/targets.mk

# ===========================================================================
# Continuous integration
# ===========================================================================
# The function checks and the flow run side by side. The flow takes the
# lane through global placement and the tile through synthesis, and each
# level gets an early sign-off run on what was built.
STEP = tests/ci_step.sh

# Every step must report a pass, so a step that never ran fails CI too
CI_STEPS = 12

.PHONY: ci ci-function ci-flow
ci:
	rm -rf build/ci
	mkdir -p build/ci
	-$(MAKE) -k -j2 ci-function ci-flow
	@echo "ci: $$(grep -c '^PASS' build/ci/steps.txt) passed, $$(grep -c '^FAIL' build/ci/steps.txt) failed"
	@test "$$(grep -c '^PASS' build/ci/steps.txt)" -eq $(CI_STEPS)

ci-function:
	-$(STEP) model python3 -m pytest -q model
	-$(STEP) tile_function signoff run signoff/sjt_tile.toml --only lock,design,bench,mutants,coverage \
	    --out build/ci/tile_function -j 4
	-$(STEP) lane_function signoff run signoff/sjt_lane.toml --only lock,design,bench,mutants \
	    --out build/ci/lane_function -j 4
	-$(STEP) tile_final_bench signoff run signoff/sjt_tile_final.toml --only lock,design,bench \
	    --out build/ci/tile_final_function -j 4
	-$(STEP) xcheck_lane $(PYTHON) flow/xcheck.py lane --revision base
	-$(STEP) xcheck_tile $(PYTHON) flow/xcheck.py tile --revision base
	-$(STEP) release_steps $(PYTHON) tests/steps/run.py
	-$(STEP) egress_counts $(PYTHON) tests/egress_counts/run.py

ci-flow:
	-$(STEP) lane_gp $(MAKE) -j2 gp-lane
	-$(MAKE) -k -j2 ci-lane-early ci-tile

# Both lanes' syntheses run side by side, then the lane's early run beside
# the tile's synthesis on the placed lane's views
.PHONY: ci-lane-early ci-tile
ci-lane-early:
	-$(STEP) lane_early signoff run signoff/sjt_lane.toml --early $(LANE_RESULTS)/base/3_3_place_gp.odb \
	    --out build/ci/early_lane

ci-tile:
	-$(STEP) tile_synth $(MAKE) tile-synth LANE_PLACED=$(LANE_RESULTS)/base/3_3_place_gp.odb
	-$(STEP) tile_early signoff run signoff/sjt_tile.toml --early $(TILE_RESULTS)/base/1_2_yosys.v \
	    --out build/ci/early_tile

# ===========================================================================
# Full build and sign-off, outside CI
# ===========================================================================
# Both revisions of every level are rebuilt to GDS, then signed off and
# measured by the project's own scripts. A failing step is recorded and the
# rest still run.
SIGNOFF_RUNS  = build/signoff_runs
FULL_STEP     = STEP_DIR=$(SIGNOFF_RUNS) $(STEP)
SIGNOFF_STEP_NAMES = lane_synth lane_cts lane_final_cts lane_build lane_final_build \
                     tile_sizes tile_route tile_build tile_final_route tile_final_build \
                     lane_signoff lane_final_signoff tile_signoff tile_final_signoff \
                     targets targets_final scan_shift scan_shift_final \
                     xcheck_netlist xcheck_netlist_final def_compare

# The build, sign-off and check steps form one graph, run two jobs at a
# time, each ORFS run serial on NUM_CORES threads: at most two detailed
# routes (about 16 GB a lane, 20 GB a tile) then share the machine's
# memory. What both revisions share (both lanes' synthesis and the outline)
# runs once ahead of it, and -o keeps the graph's steps from running it
# again. The tile waits for the routed lane and is built on its views and
# abstract: a tile built on the tree-stage views missed flat hold, and its
# wires met the routed lane's larger obstructions (DR-23, run tile_route_8).
# The run passes when every step's last outcome in steps.txt is PASS; a
# tile's sign-off step may hold a swap round and a second run.
LANE_ROUTED       = LANE_PLACED=$(LANE_RESULTS)/base/6_final.odb LANE_SPEF=$(LANE_RESULTS)/base/6_final.spef
LANE_ROUTED_FINAL = LANE_PLACED_FINAL=$(LANE_RESULTS)/final/6_final.odb \
                    LANE_SPEF_FINAL=$(LANE_RESULTS)/final/6_final.spef

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_RUNS)
	mkdir -p $(SIGNOFF_RUNS)

	-$(FULL_STEP) lane_synth $(MAKE) sizes
	-$(MAKE) -k -j2 signoff-graph

	@$(PYTHON) flow/steps_verdict.py $(SIGNOFF_RUNS)/steps.txt $(SIGNOFF_STEP_NAMES)

# The two lanes build side by side, since the final revision's lane and
# tile are the longest chain. The base tile takes the base lane's slot once
# that lane is routed, and each tile step waits for the lane steps that it
# reads. The base tile's synthesis sets both tiles' sizes, so it is a step
# of its own, and the final tile waits only for it and the final lane: the
# two tiles' detailed routes may then run side by side, as the two lanes'
# do (about 20 GB each).
.PHONY: signoff-graph sg-lane-cts sg-lane-gds sg-lane-final-cts sg-lane-final-gds \
        sg-tile-sizes sg-tile-droute sg-tile-eco sg-tile-final-droute sg-tile-final-eco
signoff-graph: signoff-run-lane signoff-run-tile signoff-run-lane-final signoff-run-tile-final \
               sg-targets sg-targets-final sg-scan sg-scan-final sg-xcheck sg-xcheck-final sg-def-compare

sg-lane-cts:
	-$(FULL_STEP) lane_cts $(MAKE) cts-lane -o sizes

sg-lane-gds: sg-lane-cts
	-$(FULL_STEP) lane_build $(MAKE) finish-lane -o sizes

sg-lane-final-cts:
	-$(FULL_STEP) lane_final_cts $(MAKE) cts-lane-final -o sizes

sg-lane-final-gds: sg-lane-final-cts
	-$(FULL_STEP) lane_final_build $(MAKE) finish-lane-final -o sizes

sg-tile-sizes: sg-lane-gds
	-$(FULL_STEP) tile_sizes $(MAKE) tile-sizes $(LANE_ROUTED)

sg-tile-droute: sg-tile-sizes
	-$(FULL_STEP) tile_route $(MAKE) tile-droute $(LANE_ROUTED) -o tile-sizes

sg-tile-eco: sg-tile-droute
	-$(FULL_STEP) tile_build $(MAKE) tile-eco

sg-tile-final-droute: sg-tile-sizes sg-lane-final-gds
	-$(FULL_STEP) tile_final_route $(MAKE) tile-droute-final $(LANE_ROUTED_FINAL) -o tile-sizes

sg-tile-final-eco: sg-tile-final-droute
	-$(FULL_STEP) tile_final_build $(MAKE) tile-eco-final

# Sign-off runs on seven cores each, each after the build that it reads, at
# the release bars: an item on the pending list fails the step rather than
# leaving it open. A lane's run also waits for the tile step that is next on
# the longest chain, so that it takes no slot from that step, and a tile's
# run waits for its lane's, whose PASS its levels check reads. A tile's run
# that fails on slack alone gets one round of threshold-voltage swaps from
# its own reports and a second run (flow/tile_signoff.py).
.PHONY: signoff-run-lane signoff-run-lane-final signoff-run-tile signoff-run-tile-final
signoff-run-lane: sg-lane-gds | sg-tile-eco
	-$(FULL_STEP) lane_signoff signoff run signoff/sjt_lane.toml --release --out $(SIGNOFF_RUNS)/sjt_lane -j 7

signoff-run-lane-final: sg-lane-final-gds | sg-tile-final-droute
	-$(FULL_STEP) lane_final_signoff signoff run signoff/sjt_lane_final.toml --release \
	    --out $(SIGNOFF_RUNS)/sjt_lane_final -j 7

signoff-run-tile: sg-tile-eco signoff-run-lane
	-$(FULL_STEP) tile_signoff $(PYTHON) flow/tile_signoff.py --config signoff/sjt_tile.toml \
	    --out $(SIGNOFF_RUNS)/sjt_tile --swaps tile-hold-swaps --jobs 7

signoff-run-tile-final: sg-tile-final-eco signoff-run-lane-final
	-$(FULL_STEP) tile_final_signoff $(PYTHON) flow/tile_signoff.py --config signoff/sjt_tile_final.toml \
	    --out $(SIGNOFF_RUNS)/sjt_tile_final --swaps tile-hold-swaps-final --jobs 7

# The project's own checks of each revision run once its tile is signed
# off, since a swap round changes the tile's database; the base revision's
# run beside the final tile's build and sign-off
.PHONY: sg-targets sg-targets-final sg-scan sg-scan-final sg-xcheck sg-xcheck-final sg-def-compare
sg-targets: signoff-run-tile
	-$(FULL_STEP) targets $(MAKE) targets

sg-scan: signoff-run-tile
	-$(FULL_STEP) scan_shift $(MAKE) scan-check-base

sg-xcheck: signoff-run-tile
	-$(FULL_STEP) xcheck_netlist $(MAKE) xcheck-netlist-base

sg-targets-final: signoff-run-tile-final
	-$(FULL_STEP) targets_final $(MAKE) targets TARGETS_REVISION=final

sg-scan-final: signoff-run-tile-final
	-$(FULL_STEP) scan_shift_final $(MAKE) scan-check-final

sg-xcheck-final: signoff-run-tile-final
	-$(FULL_STEP) xcheck_netlist_final $(MAKE) xcheck-netlist-final

sg-def-compare: signoff-run-tile signoff-run-tile-final
	-$(FULL_STEP) def_compare $(MAKE) def-compare

# ===========================================================================
# Outline, pins and macros of the two revisions
# ===========================================================================
# Both levels are compared, and the recipe fails after the second if either
# differs
# The final revision's pins come from the base revision's placement
# (flow/*/frozen_pins.tcl, committed). The run names go into their headers.
FREEZE_LANE_RUN ?= lane_route_7
FREEZE_TILE_RUN ?= tile_route_4

.PHONY: freeze-pins
freeze-pins:
	$(PYTHON) flow/freeze_pins.py $(LANE_RESULTS)/base/3_2_place_iop.tcl --run $(FREEZE_LANE_RUN) \
	    --out flow/sjt_lane/frozen_pins.tcl
	$(PYTHON) flow/freeze_pins.py $(TILE_RESULTS)/base/3_2_place_iop.tcl --run $(FREEZE_TILE_RUN) \
	    --out flow/sjt_tile/frozen_pins.tcl

.PHONY: def-compare
def-compare:
	@status=0; \
	$(PYTHON) flow/def_compare.py $(LANE_RESULTS)/base/6_final.def $(LANE_RESULTS)/final/6_final.def \
	    --level sjt_lane || status=1; \
	$(PYTHON) flow/def_compare.py $(TILE_RESULTS)/base/6_final.def $(TILE_RESULTS)/final/6_final.def \
	    --level sjt_tile || status=1; \
	exit $$status

# ===========================================================================
# Floorplan picture
# ===========================================================================
# The lane is an abstract in the tile, so its cells and SRAMs are drawn from
# the lane's own DEF at each lane instance. The run names go into the title.
PICTURE_TILE_DEF ?= $(TILE_RESULTS)/base/6_final.def
PICTURE_LANE_DEF ?= $(LANE_RESULTS)/base/6_final.def
PICTURE_LANE_LEF ?= $(TILE_LANE_VIEWS)/base/sjt_lane.lef
PICTURE_TILE_RUN ?= tile_route_4
PICTURE_LANE_RUN ?= lane_route_7
PICTURE          ?= doc/images/tile_floorplan.png

.PHONY: picture
picture:
	$(PYTHON) flow/floorplan_picture.py --tile-def $(PICTURE_TILE_DEF) --lane-def $(PICTURE_LANE_DEF) \
	    --lef $(FLOW_HOME)/platforms/asap7/lef $(PICTURE_LANE_LEF) \
	    --title "sjt_tile, base revision, run $(PICTURE_TILE_RUN), lane contents from run $(PICTURE_LANE_RUN)" \
	    --out $(PICTURE)

# ===========================================================================
# Hand-off views
# ===========================================================================
# GDS, abstract, Liberty of each corner, netlist, SPEF and constraints of
# each mode, for both routed levels of each revision. The Liberty views are
# written one corner a session from the routed database and its SPEF. The
# tile's views read the lane's hand-off views, so that both levels' Liberty
# agree.
HANDOFF           = $(ROOT)/build/handoff
HANDOFF_REVISIONS = base final
HANDOFF_VIEW      = $(ORFS) WORK_HOME=$(HANDOFF)/work run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl
MANIFEST          = $(PYTHON) flow/manifest.py

.PHONY: handoff handoff-revision
handoff:
	rm -rf $(HANDOFF)
	for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) handoff-revision HANDOFF_REVISION=$$revision || exit 1; \
	done

HANDOFF_REVISION ?= base
HANDOFF_CONFIG    = $(if $(filter final,$(HANDOFF_REVISION)),final.mk,config.mk)
HANDOFF_LANE      = $(HANDOFF)/$(HANDOFF_REVISION)/sjt_lane
HANDOFF_TILE      = $(HANDOFF)/$(HANDOFF_REVISION)/sjt_tile
HANDOFF_LANE_DB   = $(LANE_RESULTS)/$(HANDOFF_REVISION)/6_final
HANDOFF_TILE_DB   = $(TILE_RESULTS)/$(HANDOFF_REVISION)/6_final

# The tile's ADDITIONAL_LIBS holds the lane's slow view, so its typical
# corner names the lane's typical view itself
HANDOFF_TILE_TYPICAL = 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $$(SJT_LANE_VIEWS)/sjt_lane_typical.lib'

handoff-revision:
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_TILE)

	cp $(HANDOFF_LANE_DB).gds $(HANDOFF_LANE)/sjt_lane.gds
	cp $(HANDOFF_LANE_DB).v $(HANDOFF_LANE)/sjt_lane.v
	cp $(HANDOFF_LANE_DB).spef $(HANDOFF_LANE)/sjt_lane.spef
	cat flow/sjt_lane/func.sdc flow/sjt_lane/func_mode.sdc >$(HANDOFF_LANE)/sjt_lane_func.sdc
	cp flow/sjt_lane/shift.sdc $(HANDOFF_LANE)/sjt_lane_shift.sdc
	for corner in fast typical slow; do \
	    $(HANDOFF_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/$(HANDOFF_CONFIG) SJT_SIZES=$(SIZES) \
	        VIEW_NAME=sjt_lane VIEW_ODB=$(HANDOFF_LANE_DB).odb VIEW_SPEF=$(HANDOFF_LANE_DB).spef \
	        VIEW_SDC=$(ROOT)/flow/sjt_lane/func.sdc VIEW_DIR=$(HANDOFF_LANE) \
	        CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(MANIFEST) $(HANDOFF_LANE) --level sjt_lane --revision $(HANDOFF_REVISION) --work $(LANE_WORK) \
	    --from sjt_lane.gds=$(HANDOFF_LANE_DB).gds sjt_lane.v=$(HANDOFF_LANE_DB).v \
	    sjt_lane.spef=$(HANDOFF_LANE_DB).spef sjt_lane.lef=$(HANDOFF_LANE_DB).odb \
	    $(foreach corner,fast typical slow,sjt_lane_$(corner).lib=$(HANDOFF_LANE_DB).odb+$(HANDOFF_LANE_DB).spef) \
	    sjt_lane_func.sdc=flow/sjt_lane/func.sdc+flow/sjt_lane/func_mode.sdc sjt_lane_shift.sdc=flow/sjt_lane/shift.sdc \
	    sjt_lane_views.sdc=flow/sjt_lane/func.sdc

	cp $(HANDOFF_TILE_DB).gds $(HANDOFF_TILE)/sjt_tile.gds
	cp $(HANDOFF_TILE_DB).v $(HANDOFF_TILE)/sjt_tile.v
	cp $(HANDOFF_TILE_DB).spef $(HANDOFF_TILE)/sjt_tile.spef
	cat flow/sjt_tile/func.sdc flow/sjt_tile/func_mode.sdc >$(HANDOFF_TILE)/sjt_tile_func.sdc
	cp flow/sjt_tile/shift.sdc $(HANDOFF_TILE)/sjt_tile_shift.sdc
	for corner in fast typical slow; do \
	    $(HANDOFF_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_tile/$(HANDOFF_CONFIG) SJT_SIZES=$(SIZES) \
	        SJT_TILE_SIZES=$(TILE_SIZES) SJT_LANE_VIEWS=$(HANDOFF_LANE) $(HANDOFF_TILE_TYPICAL) \
	        VIEW_NAME=sjt_tile VIEW_ODB=$(HANDOFF_TILE_DB).odb VIEW_SPEF=$(HANDOFF_TILE_DB).spef \
	        VIEW_SDC=$(ROOT)/flow/sjt_tile/func.sdc VIEW_DIR=$(HANDOFF_TILE) \
	        CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	$(MANIFEST) $(HANDOFF_TILE) --level sjt_tile --revision $(HANDOFF_REVISION) --work $(TILE_BUILD) \
	    --from sjt_tile.gds=$(HANDOFF_TILE_DB).gds sjt_tile.v=$(HANDOFF_TILE_DB).v \
	    sjt_tile.spef=$(HANDOFF_TILE_DB).spef sjt_tile.lef=$(HANDOFF_TILE_DB).odb \
	    $(foreach corner,fast typical slow,sjt_tile_$(corner).lib=$(HANDOFF_TILE_DB).odb+$(HANDOFF_TILE_DB).spef) \
	    sjt_tile_func.sdc=flow/sjt_tile/func.sdc+flow/sjt_tile/func_mode.sdc \
	    sjt_tile_shift.sdc=flow/sjt_tile/shift.sdc sjt_tile_views.sdc=flow/sjt_tile/func.sdc

# ===========================================================================
# Placed cells by kind
# ===========================================================================
# The specification's table of placed cells, from each routed level of both
# revisions (flow/targets/placed_cells.tcl)
PLACED_CELLS_OUT ?= $(ROOT)/build/targets/placed_cells.txt

.PHONY: placed-cells
placed-cells:
	mkdir -p $(dir $(PLACED_CELLS_OUT))
	rm -f $(PLACED_CELLS_OUT)
	for db in $(LANE_RESULTS)/base $(LANE_RESULTS)/final $(TILE_RESULTS)/base $(TILE_RESULTS)/final; do \
	    echo "== $$db/6_final.odb" >>$(PLACED_CELLS_OUT); \
	    SJT_ODB=$$db/6_final.odb openroad -no_init -no_splash -exit flow/targets/placed_cells.tcl \
	        >$(PLACED_CELLS_OUT).log 2>&1 || { cat $(PLACED_CELLS_OUT).log; exit 1; }; \
	    grep -E '^[a-z_]+ +[0-9]+$$' $(PLACED_CELLS_OUT).log >>$(PLACED_CELLS_OUT); \
	done
	cat $(PLACED_CELLS_OUT)

# ===========================================================================
# The join filter's drop path
# ===========================================================================
# Setup slack at the slow corner through the filter's two drop nets, on the
# routed lane of the final revision, where the drop lands on the bank
# arbiter's path. The worst path is written beside the figures.
FILTER_DB     ?= $(LANE_RESULTS)/final/6_final
FILTER_REPORT ?= $(ROOT)/build/targets/final/filter_path.txt

.PHONY: filter-path
filter-path:
	mkdir -p $(dir $(FILTER_REPORT))
	$(ORFS) WORK_HOME=$(ROOT)/build/targets/final/work run RUN_SCRIPT=$(ROOT)/flow/scripts/filter_path.tcl \
	    DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/final.mk SJT_SIZES=$(SIZES) CORNERS=slow \
	    FILTER_ODB=$(FILTER_DB).odb FILTER_SPEF=$(FILTER_DB).spef FILTER_REPORT=$(FILTER_REPORT) \
	    RUN_LOG_NAME_STEM=filter_path
	cat $(FILTER_REPORT)

# ===========================================================================
# Protocol models, outside CI
# ===========================================================================
.PHONY: model
model:
	model/run_models.sh

# ===========================================================================
# Own checks: four-state reset, scan shift and mutant proof
# ===========================================================================
# Routed databases; CHECK_STAGE=3_3_place_gp checks the placed ones
CHECK_STAGE ?= 6_final
CHECKS       = $(ROOT)/build/checks

.PHONY: xcheck xcheck-netlist xcheck-netlist-base xcheck-netlist-final scan-check scan-check-base scan-check-final
xcheck:
	$(PYTHON) flow/xcheck.py lane --revision base
	$(PYTHON) flow/xcheck.py lane --revision final
	$(PYTHON) flow/xcheck.py tile --revision base
	$(PYTHON) flow/xcheck.py tile --revision final

xcheck-netlist: xcheck-netlist-base xcheck-netlist-final

xcheck-netlist-base:
	$(PYTHON) flow/xcheck.py lane --revision base --netlist $(LANE_RESULTS)/base/$(CHECK_STAGE).odb
	$(PYTHON) flow/xcheck.py tile --revision base --netlist $(TILE_RESULTS)/base/$(CHECK_STAGE).odb \
	    --netlist $(LANE_RESULTS)/base/$(CHECK_STAGE).odb

xcheck-netlist-final:
	$(PYTHON) flow/xcheck.py lane --revision final --netlist $(LANE_RESULTS)/final/$(CHECK_STAGE).odb
	$(PYTHON) flow/xcheck.py tile --revision final --netlist $(TILE_RESULTS)/final/$(CHECK_STAGE).odb \
	    --netlist $(LANE_RESULTS)/final/$(CHECK_STAGE).odb

# The tile shifts through its four lanes' gates as well, flat. The fault run
# shows that a cut chain and a flop held out of shift both fail the check.
scan-check: scan-check-base scan-check-final

scan-check-base:
	$(PYTHON) flow/scan_shift.py $(LANE_RESULTS)/base/$(CHECK_STAGE).odb --out $(CHECKS)/scan_lane_base
	$(PYTHON) flow/scan_shift.py $(TILE_RESULTS)/base/$(CHECK_STAGE).odb $(LANE_RESULTS)/base/$(CHECK_STAGE).odb \
	    --out $(CHECKS)/scan_tile_base
	$(PYTHON) tests/scan/chain_faults.py $(LANE_RESULTS)/base/$(CHECK_STAGE).odb --out $(CHECKS)/scan_faults

scan-check-final:
	$(PYTHON) flow/scan_shift.py $(LANE_RESULTS)/final/$(CHECK_STAGE).odb --out $(CHECKS)/scan_lane_final
	$(PYTHON) flow/scan_shift.py $(TILE_RESULTS)/final/$(CHECK_STAGE).odb $(LANE_RESULTS)/final/$(CHECK_STAGE).odb \
	    --out $(CHECKS)/scan_tile_final

# The lane input mutant that survives the bench is proved equivalent at the
# tile, and a fault planted in its copy must fail the same proof
.PHONY: mutant-proof egress-counts
mutant-proof:
	tests/formal/run.sh

# The bench's two long egress runs (more than 2^20 credits and skipped
# records) in both revisions, outside the sign-off bench, whose runs
# mutants and gate-level starts repeat
egress-counts:
	$(PYTHON) tests/egress_counts/run.py

# ===========================================================================
# Routed tile on a later lane abstract
# ===========================================================================
# A tile routed on one build of the lane is read again from its DEF against
# a later build's abstract of the same size and pins, so that its database
# holds the abstract it is signed off with
ABSTRACT_REVISION ?= base
ABSTRACT_DB        = $(TILE_RESULTS)/$(ABSTRACT_REVISION)/6_final
ABSTRACT_CONFIG    = $(if $(filter final,$(ABSTRACT_REVISION)),final.mk,config.mk)

.PHONY: tile-lane-abstract
tile-lane-abstract:
	$(ORFS) $(TILE_ARGS) DESIGN_CONFIG=$(ROOT)/flow/sjt_tile/$(ABSTRACT_CONFIG) \
	    SJT_LANE_VIEWS=$(TILE_LANE_VIEWS)/$(ABSTRACT_REVISION) run \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/lane_abstract.tcl RUN_LOG_NAME_STEM=lane_abstract \
	    ABSTRACT_ODB=$(ABSTRACT_DB).odb ABSTRACT_DEF=$(ABSTRACT_DB).def \
	    ABSTRACT_LEF=$(TILE_LANE_VIEWS)/$(ABSTRACT_REVISION)/sjt_lane.lef \
	    ABSTRACT_OUT=$(ABSTRACT_DB).next.odb ABSTRACT_WORK=$(TILE_BUILD)/lane_abstract
	mv $(ABSTRACT_DB).next.odb $(ABSTRACT_DB).odb
