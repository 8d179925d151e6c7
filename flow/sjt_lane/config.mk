# ---------------------------------------------------------------------------
# config.mk : ORFS settings of the lane, base revision
# ---------------------------------------------------------------------------
ifndef SJT_ROOT
SJT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
SJT_FLOW  = $(SJT_ROOT)/flow
export SJT_ROOT

# ===========================================================================
# Design
# ===========================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = sjt_lane
export DESIGN_NICKNAME = sjt_lane
export FLOW_VARIANT   ?= base

SJT_RTL               ?= $(SJT_ROOT)/rtl
export VERILOG_FILES  ?= $(SJT_RTL)/sjt_pkg.sv \
                         $(filter-out %/sjt_pkg.sv,$(sort $(wildcard $(SJT_RTL)/*.sv)))
export SDC_FILE        = $(SJT_FLOW)/sjt_lane/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ===========================================================================
# Libraries and corners
# ===========================================================================
# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SJT_FLOW)/scripts/wire_rc.tcl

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
# Outline and macro slots come from flow/floorplan.py
SJT_SIZES ?= $(SJT_ROOT)/build/flow/floorplan/sizes.mk
-include $(SJT_SIZES)

export DIE_AREA            = $(LANE_DIE_AREA)
export CORE_AREA           = $(LANE_CORE_AREA)
export MACRO_ROWS_HALO_X   = $(MACRO_KEEPOUT)
export MACRO_ROWS_HALO_Y   = $(MACRO_KEEPOUT)
export MACRO_PLACE_HALO    = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_PLACEMENT_TCL = $(SJT_FLOW)/scripts/lane_macros.tcl
export POST_FLOORPLAN_TCL  = $(SJT_FLOW)/scripts/post_floorplan.tcl
export PDN_TCL             = $(SJT_FLOW)/scripts/lane_pdn.tcl
export POST_PDN_TCL        = $(SJT_FLOW)/scripts/check_grid.tcl
# Where the cell grid's straps stop short of a macro, {left bottom right
# top}: 1 um at the north and south edges lets them reach the last row's
# top rail (lane_pdn.tcl). Every M2 rail is fed at most a strap pitch and
# a little apart (check_grid.tcl).
export SJT_MACRO_GRID_HALO  = 2 1 2 1
export SJT_RAIL_FEED_GAP_UM = 2.8
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ===========================================================================
# Placement
# ===========================================================================
export PLACE_DENSITY                 = 0.60
export PRE_IO_PLACEMENT_TCL          = $(SJT_FLOW)/scripts/lane_pins.tcl
# Both revisions place their pins from one committed list, written from the
# base revision's pin placement (make freeze-pins)
export SJT_FROZEN_PINS               = $(SJT_ROOT)/flow/sjt_lane/frozen_pins.tcl
export PLACE_PINS_ARGS               = -min_distance 0.192
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SJT_FLOW)/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(SJT_FLOW)/scripts/port_registers.tcl
export POST_GLOBAL_PLACE_TCL         = $(SJT_FLOW)/scripts/report_placed.tcl
export SCAN_CHAINS                   = clk 8
export SCAN_PORT_EDGE                = east

# ===========================================================================
# Clock tree and repair
# ===========================================================================
# Repair waits for POST_CTS_TCL, which first times the ports against the tree
export HOLD_SLACK_MARGIN      = 10
# Slew repaired with a fifth in hand: placement parasitics left 59 to 76
# pins in merge node 3 up to 0.383 ns on the routed lane (run lane_signoff_1)
# against Liberty's 0.32 ns
export SLEW_MARGIN            = 20
# Sign-off holds clock pins to 60 ps at the typical corner. The slow corner
# gave 1.165 times the typical slew on the worst leaf of run tile_signoff_4
# (75.7 against 65.0 ps), so the ECO round holds 66 ps there.
export SJT_CLOCK_SLEW_SLOW_PS = 66
# The ECO round adds hold buffers only below 0 ps after its swaps: the
# lane's worst hold, at a direct input register, did not move with 60
# buffers, and their route failed (run lane_route_8)
export SJT_ECO_HOLD_WINDOW_PS = 0
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SJT_FLOW)/scripts/pre_cts.tcl
export POST_CTS_TCL           = $(SJT_FLOW)/scripts/post_cts.tcl
export SJT_SDC                = $(SDC_FILE)
export SKIP_REPORT_METRICS    = 1

# ===========================================================================
# Routing and finishing
# ===========================================================================
# Antenna repair runs after global and after detailed routing (the flow's
# defaults). The ECO round runs ahead of the fill cells on extracted
# parasitics, and the final report reads one SPEF per corner.
# Layer reserves are set at global route only, since the placer reads them
# too and would inflate cells
export PRE_GLOBAL_ROUTE_TCL    = $(SJT_FLOW)/scripts/lane_layers.tcl
export PRE_FILLCELL_TCL        = $(SJT_FLOW)/scripts/eco.tcl
export POST_FINAL_REPORT_TCL   = $(SJT_FLOW)/scripts/final_figures.tcl
