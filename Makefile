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

# Clock tree, routing and GDS of the base revision
.PHONY: cts-lane route-lane finish-lane
cts-lane: place-lane
	$(LANE_BASE) cts
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base

route-lane: cts-lane
	$(LANE_BASE) route
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base

finish-lane: route-lane
	$(LANE_BASE) finish
	$(PYTHON) flow/stamp.py record $(LANE_WORK) sjt_lane base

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
CI_STEPS = 10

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

ci-flow:
	-$(STEP) lane_gp $(MAKE) gp-lane
	-$(STEP) lane_early signoff run signoff/sjt_lane.toml --early $(LANE_RESULTS)/base/3_3_place_gp.odb \
	    --out build/ci/early_lane
	-$(STEP) tile_synth $(MAKE) tile-synth LANE_PLACED=$(LANE_RESULTS)/base/3_3_place_gp.odb
	-$(STEP) tile_early signoff run signoff/sjt_tile.toml --early $(TILE_RESULTS)/base/1_2_yosys.v \
	    --out build/ci/early_tile

# ===========================================================================
# Full build and sign-off, outside CI
# ===========================================================================
# Every level is rebuilt to GDS, then signed off and measured by the
# project's own scripts. A failing step is recorded and the rest still run.
SIGNOFF_RUNS = build/signoff_runs
FULL_STEP    = STEP_DIR=$(SIGNOFF_RUNS) $(STEP)

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_RUNS)
	mkdir -p $(SIGNOFF_RUNS)
	-$(FULL_STEP) lane_build $(MAKE) finish-lane
	-$(FULL_STEP) tile_build $(MAKE) tile-finish LANE_PLACED=$(LANE_RESULTS)/base/6_final.odb \
	    LANE_SPEF=$(LANE_RESULTS)/base/6_final.spef
	-$(FULL_STEP) lane_signoff signoff run signoff/sjt_lane.toml --out $(SIGNOFF_RUNS)/sjt_lane -j 8
	-$(FULL_STEP) tile_signoff signoff run signoff/sjt_tile.toml --out $(SIGNOFF_RUNS)/sjt_tile -j 8
	-$(FULL_STEP) targets $(MAKE) targets
	-$(FULL_STEP) flat_timing $(MAKE) flat-timing
	-$(FULL_STEP) scan_shift $(MAKE) scan-check
	-$(FULL_STEP) xcheck_netlist $(MAKE) xcheck-netlist
	@echo "signoff: $$(grep -c '^PASS' $(SIGNOFF_RUNS)/steps.txt) passed, $$(grep -c '^FAIL' $(SIGNOFF_RUNS)/steps.txt) failed"
	@test "$$(grep -c '^PASS' $(SIGNOFF_RUNS)/steps.txt)" -eq 8

# ===========================================================================
# Hand-off views
# ===========================================================================
# GDS, abstract, Liberty of each corner, netlist, SPEF and constraints of
# both routed levels. The tile's Liberty is written one corner a session.
HANDOFF       = $(ROOT)/build/handoff
HANDOFF_VIEW  = $(ORFS) WORK_HOME=$(HANDOFF)/work run RUN_SCRIPT=$(ROOT)/flow/scripts/block_views.tcl \
                'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
TILE_FINAL_DB = $(TILE_RESULTS)/base/6_final

.PHONY: handoff
handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sjt_lane $(HANDOFF)/sjt_tile
	cp $(LANE_RESULTS)/base/6_final.gds $(HANDOFF)/sjt_lane/sjt_lane.gds
	cp $(LANE_RESULTS)/base/6_final.v $(HANDOFF)/sjt_lane/sjt_lane.v
	cp $(LANE_RESULTS)/base/6_final.spef $(HANDOFF)/sjt_lane/sjt_lane.spef
	cp $(TILE_LANE_VIEWS)/base/sjt_lane.lef $(TILE_LANE_VIEWS)/base/sjt_lane_*.lib $(HANDOFF)/sjt_lane/
	cp flow/sjt_lane/func.sdc flow/sjt_lane/shift.sdc $(HANDOFF)/sjt_lane/
	cp $(TILE_FINAL_DB).gds $(HANDOFF)/sjt_tile/sjt_tile.gds
	cp $(TILE_FINAL_DB).v $(HANDOFF)/sjt_tile/sjt_tile.v
	cp $(TILE_FINAL_DB).spef $(HANDOFF)/sjt_tile/sjt_tile.spef
	cp flow/sjt_tile/func.sdc flow/sjt_tile/func_mode.sdc flow/sjt_tile/shift.sdc $(HANDOFF)/sjt_tile/
	for corner in fast typical slow; do \
	    $(HANDOFF_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_tile/config.mk SJT_SIZES=$(SIZES) \
	        SJT_TILE_SIZES=$(TILE_SIZES) SJT_LANE_VIEWS=$(TILE_LANE_VIEWS)/base \
	        VIEW_NAME=sjt_tile VIEW_ODB=$(TILE_FINAL_DB).odb VIEW_SPEF=$(TILE_FINAL_DB).spef \
	        VIEW_SDC=$(ROOT)/flow/sjt_tile/func.sdc VIEW_DIR=$(HANDOFF)/sjt_tile \
	        CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	ls -l $(HANDOFF)/sjt_lane $(HANDOFF)/sjt_tile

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

.PHONY: xcheck xcheck-netlist scan-check
xcheck:
	$(PYTHON) flow/xcheck.py lane --revision base
	$(PYTHON) flow/xcheck.py lane --revision final
	$(PYTHON) flow/xcheck.py tile --revision base
	$(PYTHON) flow/xcheck.py tile --revision final

xcheck-netlist:
	$(PYTHON) flow/xcheck.py lane --revision base --netlist $(LANE_RESULTS)/base/$(CHECK_STAGE).odb
	$(PYTHON) flow/xcheck.py tile --revision base --netlist $(TILE_RESULTS)/base/$(CHECK_STAGE).odb \
	    --netlist $(LANE_RESULTS)/base/$(CHECK_STAGE).odb
	$(PYTHON) flow/xcheck.py lane --revision final --netlist $(LANE_RESULTS)/final/$(CHECK_STAGE).odb
	$(PYTHON) flow/xcheck.py tile --revision final --netlist $(TILE_RESULTS)/final/$(CHECK_STAGE).odb \
	    --netlist $(LANE_RESULTS)/final/$(CHECK_STAGE).odb

# The tile shifts through its four lanes' gates as well, flat. The fault run
# shows that a cut chain and a flop held out of shift both fail the check.
scan-check:
	$(PYTHON) flow/scan_shift.py $(LANE_RESULTS)/base/$(CHECK_STAGE).odb --out $(CHECKS)/scan_lane_base
	$(PYTHON) flow/scan_shift.py $(TILE_RESULTS)/base/$(CHECK_STAGE).odb $(LANE_RESULTS)/base/$(CHECK_STAGE).odb \
	    --out $(CHECKS)/scan_tile_base
	$(PYTHON) tests/scan/chain_faults.py $(LANE_RESULTS)/base/$(CHECK_STAGE).odb --out $(CHECKS)/scan_faults
	$(PYTHON) flow/scan_shift.py $(LANE_RESULTS)/final/$(CHECK_STAGE).odb --out $(CHECKS)/scan_lane_final
	$(PYTHON) flow/scan_shift.py $(TILE_RESULTS)/final/$(CHECK_STAGE).odb $(LANE_RESULTS)/final/$(CHECK_STAGE).odb \
	    --out $(CHECKS)/scan_tile_final

# The lane input mutant that survives the bench is proved equivalent at the
# tile, and a fault planted in its copy must fail the same proof
.PHONY: mutant-proof
mutant-proof:
	tests/formal/run.sh
