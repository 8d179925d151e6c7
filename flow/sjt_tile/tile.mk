# ---------------------------------------------------------------------------
# tile.mk : tile builds through ORFS, lanes as abstracts
# ---------------------------------------------------------------------------
# The lane's views come from its placed or routed database (with LANE_SPEF,
# or LANE_SPEF_FINAL for the final revision), one corner a session. The
# typical view serves sign-off, which times every corner. Targets are named
# tile-* so that they stay apart from the lane's.
TILE_BUILD        ?= $(ROOT)/build/tile
TILE_RESULTS       = $(TILE_BUILD)/results/asap7/sjt_tile
TILE_REPORTS       = $(TILE_BUILD)/reports/asap7/sjt_tile
TILE_SIZES         = $(TILE_BUILD)/floorplan/tile.mk
TILE_LANE_VIEWS    = $(TILE_BUILD)/lane/results/asap7/sjt_lane
LANE_PLACED       ?= $(LANE_RESULTS)/base/3_place.odb
LANE_PLACED_FINAL ?= $(LANE_RESULTS)/final/3_place.odb

TILE_ARGS  = WORK_HOME=$(TILE_BUILD) SJT_SIZES=$(SIZES) SJT_TILE_SIZES=$(TILE_SIZES)
TILE_BASE  = $(ORFS) $(TILE_ARGS) DESIGN_CONFIG=$(ROOT)/flow/sjt_tile/config.mk \
             SJT_LANE_VIEWS=$(TILE_LANE_VIEWS)/base
TILE_FINAL = $(ORFS) $(TILE_ARGS) DESIGN_CONFIG=$(ROOT)/flow/sjt_tile/final.mk \
             SJT_LANE_VIEWS=$(TILE_LANE_VIEWS)/final
LANE_SPEF       ?=
LANE_SPEF_FINAL ?=
LANE_VIEW        = $(ORFS) WORK_HOME=$(TILE_BUILD)/lane run RUN_SCRIPT=$(ROOT)/flow/sjt_tile/lane_views.tcl \
                   'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

$(TILE_LANE_VIEWS)/base/sjt_lane_slow.lib: $(LANE_PLACED)
	$(LANE_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/config.mk LANE_ODB=$< LANE_SPEF=$(LANE_SPEF) \
	    CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(LANE_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/config.mk LANE_ODB=$< LANE_SPEF=$(LANE_SPEF) \
	    CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(LANE_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/config.mk LANE_ODB=$< LANE_SPEF=$(LANE_SPEF) \
	    CORNERS=slow RUN_LOG_NAME_STEM=views_slow

$(TILE_LANE_VIEWS)/final/sjt_lane_slow.lib: $(LANE_PLACED_FINAL)
	$(LANE_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/final.mk LANE_ODB=$< LANE_SPEF=$(LANE_SPEF_FINAL) \
	    CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(LANE_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/final.mk LANE_ODB=$< LANE_SPEF=$(LANE_SPEF_FINAL) \
	    CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(LANE_VIEW) DESIGN_CONFIG=$(ROOT)/flow/sjt_lane/final.mk LANE_ODB=$< LANE_SPEF=$(LANE_SPEF_FINAL) \
	    CORNERS=slow RUN_LOG_NAME_STEM=views_slow

.PHONY: tile-views tile-views-final tile-synth tile-synth-final
tile-views: $(TILE_LANE_VIEWS)/base/sjt_lane_slow.lib
tile-views-final: $(TILE_LANE_VIEWS)/final/sjt_lane_slow.lib

tile-synth: tile-views
	$(PYTHON) flow/stamp.py restore $(TILE_BUILD) sjt_tile base
	$(TILE_BASE) synth

tile-synth-final: tile-views-final
	$(PYTHON) flow/stamp.py restore $(TILE_BUILD) sjt_tile final
	$(TILE_FINAL) synth

# The spine's utilization is checked against the base revision's netlist
.PHONY: tile-sizes tile-floorplan tile-floorplan-final
tile-sizes: tile-synth
	$(PYTHON) flow/sjt_tile/floorplan.py --sizes $(SIZES) --out $(TILE_SIZES) \
	    --stat $(TILE_REPORTS)/base/synth_stat.txt --lane-lef $(TILE_LANE_VIEWS)/base/sjt_lane.lef

tile-floorplan: tile-sizes
	$(TILE_BASE) floorplan

tile-floorplan-final: tile-sizes tile-synth-final
	$(TILE_FINAL) floorplan

.PHONY: tile-gp tile-gp-final tile-early
tile-gp: tile-floorplan
	$(TILE_BASE) 3_3_place_gp

tile-gp-final: tile-floorplan-final
	$(TILE_FINAL) 3_3_place_gp

tile-early: tile-gp
	signoff run signoff/sjt_tile.toml --early $(TILE_RESULTS)/base/3_3_place_gp.odb \
	    --out $(TILE_BUILD)/early_tile

# ===========================================================================
# Clock tree, routing and GDS of the base revision
# ===========================================================================
# Stamps keep these stages across checkouts, as for the lane
.PHONY: tile-place tile-cts tile-route tile-finish
tile-place: tile-gp
	$(TILE_BASE) place

tile-cts: tile-place
	$(TILE_BASE) cts
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile base

tile-route: tile-cts
	$(TILE_BASE) route
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile base

tile-finish: tile-route
	$(TILE_BASE) finish
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile base

# ===========================================================================
# Tile on the routed lane's views
# ===========================================================================
# The tile is built on the views and abstract of the routed lane
# (LANE_PLACED = the lane's 6_final.odb, LANE_SPEF its SPEF), as the
# sign-off graph does. A tile placed, balanced and routed on the lane's
# tree-stage views (LANE_PLACED = 4_cts.odb) can start two hours earlier,
# but run tile_route_8, so built, missed flat hold by 7.2 ps and its wires
# met the routed lane's larger obstructions (DR-23). Before the ECO round
# the views are written again from the lane that LANE_ROUTED names, and the
# database then takes that lane's abstract (tile-lane-abstract, which fails
# if any pin or the size differs). ORFS's do- targets are used past the view
# change, since its stage rules would otherwise redo synthesis on the newer
# Liberty files.

# The ECO round runs again, at most three times, while its route stops on
# pins without access point; each attempt routes those pins' nets anew
eco_attempts = for attempt in 1 2 3; do \
	    $(1) do-5_3_fillcell && break; \
	    test -s $(2)/5_3_eco_reroute.txt -a $$attempt -lt 3 || exit 1; \
	done

.PHONY: tile-droute tile-eco tile-droute-final tile-eco-final
tile-droute: tile-cts
	$(TILE_BASE) do-5_1_grt do-5_2_route

tile-eco:
	rm -f $(TILE_LANE_VIEWS)/base/sjt_lane_slow.lib
	$(MAKE) tile-views $(LANE_ROUTED)
	rm -f $(TILE_RESULTS)/base/5_3_eco_reroute.txt
	$(call eco_attempts,$(TILE_BASE),$(TILE_RESULTS)/base)
	$(TILE_BASE) do-5_route do-5_route.sdc do-finish do-gds
	$(MAKE) tile-lane-abstract ABSTRACT_REVISION=base
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile base

# Sign-off's last hold and setup misses, by a slower flavour of each hold
# endpoint's driver and a faster flavour of each combinational cell on a
# failing setup path (flow/scripts/hold_swaps.tcl). TILE_HOLD_REPORTS and
# TILE_SETUP_REPORTS name sign-off's reports that show them; the -final
# target does the same on the final revision's tile.
TILE_HOLD_REPORTS  ?=
TILE_SETUP_REPORTS ?=
.PHONY: tile-hold-swaps
tile-hold-swaps:
	$(TILE_BASE) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_swaps.tcl 'SJT_HOLD_REPORTS=$(TILE_HOLD_REPORTS)' \
	    'SJT_SETUP_REPORTS=$(TILE_SETUP_REPORTS)'
	$(TILE_BASE) do-finish do-gds
	$(MAKE) tile-lane-abstract ABSTRACT_REVISION=base
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile base

.PHONY: tile-hold-swaps-final
tile-hold-swaps-final:
	$(TILE_FINAL) run RUN_SCRIPT=$(ROOT)/flow/scripts/hold_swaps.tcl 'SJT_HOLD_REPORTS=$(TILE_HOLD_REPORTS)' \
	    'SJT_SETUP_REPORTS=$(TILE_SETUP_REPORTS)'
	$(TILE_FINAL) do-finish do-gds
	$(MAKE) tile-lane-abstract ABSTRACT_REVISION=final
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile final

tile-droute-final: tile-cts-final
	$(TILE_FINAL) do-5_1_grt do-5_2_route

tile-eco-final:
	rm -f $(TILE_LANE_VIEWS)/final/sjt_lane_slow.lib
	$(MAKE) tile-views-final $(LANE_ROUTED_FINAL)
	rm -f $(TILE_RESULTS)/final/5_3_eco_reroute.txt
	$(call eco_attempts,$(TILE_FINAL),$(TILE_RESULTS)/final)
	$(TILE_FINAL) do-5_route do-5_route.sdc do-finish do-gds
	$(MAKE) tile-lane-abstract ABSTRACT_REVISION=final
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile final

# ===========================================================================
# Clock tree, routing and GDS of the final revision
# ===========================================================================
.PHONY: tile-place-final tile-cts-final tile-route-final tile-finish-final
tile-place-final: tile-gp-final
	$(TILE_FINAL) place

tile-cts-final: tile-place-final
	$(TILE_FINAL) cts
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile final

tile-route-final: tile-cts-final
	$(TILE_FINAL) route
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile final

tile-finish-final: tile-route-final
	$(TILE_FINAL) finish
	$(PYTHON) flow/stamp.py record $(TILE_BUILD) sjt_tile final

# Feed points of the bumps for sign-off's drop analysis, from the grid
.PHONY: tile-bumps
tile-bumps:
	SJT_ODB=$(TILE_RESULTS)/base/6_final.odb openroad -exit -no_init -no_splash flow/sjt_tile/bumps.tcl

.PHONY: tile-clean
tile-clean:
	rm -rf $(TILE_BUILD)
