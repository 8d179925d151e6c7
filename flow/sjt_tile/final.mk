# ---------------------------------------------------------------------------
# final.mk : ORFS settings of the tile, final revision with join filter
# ---------------------------------------------------------------------------
ifndef SJT_ROOT
SJT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export FLOW_VARIANT    = final
export VERILOG_DEFINES = -DSJT_JOIN_FILTER

include $(SJT_ROOT)/flow/sjt_tile/config.mk

# The final tile's ECO round, repairing to 5 ps, reached +5.8 ps by its own
# timing and read -2.2 ps once the changed nets were routed, so it repairs
# to 15 ps. It then reached +7.4 ps and read -35.3 ps once routed, and its
# late swaps took that to +4.5 ps (run tile_eco_1); 15 ps is the setting
# whose whole round was run and signed off.
export SJT_ECO_SETUP_MARGIN_PS = 15
