# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the tile, base revision
# ---------------------------------------------------------------------------
ifndef SJT_ROOT
SJT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
SJT_FLOW  = $(SJT_ROOT)/flow
SJT_TILE  = $(SJT_FLOW)/sjt_tile
export SJT_ROOT

# ===========================================================================
# Design
# ===========================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = sjt_tile
export DESIGN_NICKNAME = sjt_tile
export FLOW_VARIANT   ?= base

# The lanes are placed as abstracts written from the lane's placed
# database, one Liberty view per corner. The lane's own module is left out,
# so that synthesis takes sjt_lane from its slow view as a black box.
export VERILOG_FILES  ?= $(SJT_ROOT)/rtl/sjt_pkg.sv \
                         $(filter-out %/sjt_pkg.sv %/sjt_lane.sv,$(sort $(wildcard $(SJT_ROOT)/rtl/*.sv)))
export SDC_FILE        = $(SJT_TILE)/func.sdc

SJT_LANE_VIEWS ?= $(SJT_ROOT)/build/tile/lane/results/asap7/sjt_lane/$(FLOW_VARIANT)
export SJT_LANE_VIEWS

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SJT_LANE_VIEWS)/sjt_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SJT_LANE_VIEWS)/sjt_lane_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# The lanes' layout comes from the lane's own routed run
SJT_LANE_GDS ?= $(SJT_ROOT)/build/flow/lane/results/asap7/sjt_lane/$(FLOW_VARIANT)/6_final.gds
export ADDITIONAL_GDS = $(SJT_LANE_GDS)

# ===========================================================================
# Libraries and corners
# ===========================================================================
# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SJT_LANE_VIEWS)/sjt_lane_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(SJT_LANE_VIEWS)/sjt_lane_fast.lib
export LAYER_PARASITICS_FILE = $(SJT_TILE)/wire_rc.tcl

# ===========================================================================
# Synthesis
# ===========================================================================
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 909
export DFF_LIB_FILE            = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The platform sets this list after the design config. DFFHQx4 has no scan
# twin, so flops map to DFFHQN, which the floorplan swaps for SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ===========================================================================
# Floorplan
# ===========================================================================
# Die and lane slots come from flow/floorplan.py, the spine's contents from
# flow/sjt_tile/floorplan.py
SJT_SIZES      ?= $(SJT_ROOT)/build/flow/floorplan/sizes.mk
SJT_TILE_SIZES ?= $(SJT_ROOT)/build/tile/floorplan/tile.mk
-include $(SJT_SIZES)
-include $(SJT_TILE_SIZES)

export DIE_AREA            = $(TILE_DIE_AREA)
export CORE_AREA           = $(TILE_CORE_AREA)
export MACRO_KEEPOUT       = $(TILE_HALO)
export MACRO_ROWS_HALO_X   = $(TILE_HALO)
export MACRO_ROWS_HALO_Y   = $(TILE_HALO)
export MACRO_PLACE_HALO    = $(TILE_HALO) $(TILE_HALO)
export MACRO_PLACEMENT_TCL = $(SJT_TILE)/tile_macros.tcl
export PRE_TAPCELL_TCL     = $(SJT_TILE)/tile_rows.tcl
export POST_FLOORPLAN_TCL  = $(SJT_FLOW)/scripts/post_floorplan.tcl
export PDN_TCL             = $(SJT_TILE)/tile_pdn.tcl
export POST_PDN_TCL        = $(SJT_FLOW)/scripts/check_grid.tcl
# Each rail's M5 straps stand 5.4 um apart in the spine (tile_pdn.tcl), so
# every M2 rail is fed at most that pitch and a little apart (check_grid.tcl)
export SJT_RAIL_FEED_GAP_UM = 5.5
# The windows' grid halo {left bottom right top} (tile_pdn.tcl)
export SJT_MACRO_GRID_HALO  = 2 1 2 1
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ===========================================================================
# Placement
# ===========================================================================
# The target follows the spine's own utilization, a fifth of the way to full
export PLACE_DENSITY_LB_ADDON        = 0.20
# Four fifths of the first routing pass's 19,502 violations in run
# tile_route_4 were M2 and M3 end-of-line, recheck and short markers
# between the pins of abutting cells in the full spine. A site of padding
# each side keeps neighbours' pin access apart.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5
export PRE_IO_PLACEMENT_TCL          = $(SJT_TILE)/tile_pins.tcl
# Both revisions place their pins from one committed list, written from the
# base revision's pin placement (make freeze-pins)
export SJT_FROZEN_PINS               = $(SJT_ROOT)/flow/sjt_tile/frozen_pins.tcl
export PLACE_PINS_ARGS               = -min_distance 1 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SJT_TILE)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(SJT_FLOW)/scripts/report_placed.tcl

# ===========================================================================
# Clock tree and repair
# ===========================================================================
# The trunk, the lane branches and the top tap are placed by PRE_CTS_TCL,
# which also gives the tree builder its nets. Repair waits for POST_CTS_TCL,
# which balances the top to the lanes and reads the constraints again under
# a name of its own, because SDC_FILE is unset by then.
export HOLD_SLACK_MARGIN      = 10
# Slew repaired with a fifth in hand, since placement parasitics left the
# routed lane up to 0.383 ns against Liberty's 0.32 ns (run lane_signoff_1)
export SLEW_MARGIN            = 20
# Sign-off holds clock pins to 60 ps at the typical corner. The slow corner
# gave 1.165 times the typical slew on the worst leaf of run tile_signoff_4
# (75.7 against 65.0 ps) but only 1.084 times on the pin that failed in run
# tile_signoff_8 (66.8 against 61.6 ps), where the round had held 66 ps. At
# that ratio 60 ps is 65.0 ps, and the round holds 64 ps, a picosecond
# under it for its own extraction against sign-off's.
export SJT_CLOCK_SLEW_SLOW_PS = 64
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SJT_TILE)/pre_cts.tcl
export POST_CTS_TCL           = $(SJT_TILE)/post_cts.tcl
export SJT_SDC                = $(SDC_FILE)
export SKIP_REPORT_METRICS    = 1

# ===========================================================================
# Routing and finishing
# ===========================================================================
# Antenna repair runs after global and after detailed routing (the flow's
# defaults). The ECO round runs ahead of the fill cells on extracted
# parasitics, and the final report reads one SPEF per corner. wire_rc.tcl
# gives M8 and M9 their resistance for the final drop analysis.
export PRE_GLOBAL_ROUTE_TCL  = $(SJT_TILE)/tile_layers.tcl
# The router's markers are kept after every pass, to read where the first
# passes leave them
export DETAILED_ROUTE_ARGS   = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
export PRE_FILLCELL_TCL      = $(SJT_FLOW)/scripts/eco.tcl

# Repair at global route spent 40 minutes on 5,000 hold endpoints of scan
# hops and gained 0.3 ns of 2 ns, with the buffer limit ahead. Hold is left
# to the ECO round, which repairs on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
# The ECO round repairs setup by sizing and buffering up to 5 ps, since its
# extraction read the final tile's worst setup as sign-off did (-21.7 ps in
# run release_1) and the base tile's within 0.1 ps. It derates the lanes'
# arcs at the early corner by 0.90 for its hold repair, since the lane's
# view read hold from lane 0 into the merge 17.2 ps better than flat timing
# (flow/scripts/eco.tcl).
export SJT_ECO_SETUP_MARGIN_PS   = 5
export SJT_ECO_LANE_EARLY_DERATE = 0.90
export POST_FINAL_REPORT_TCL = $(SJT_FLOW)/scripts/final_figures.tcl
