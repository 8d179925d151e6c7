# ---------------------------------------------------------------------------
# final.mk : ORFS settings of the tile, final revision with join filter
# ---------------------------------------------------------------------------
ifndef SJT_ROOT
SJT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export FLOW_VARIANT    = final
export VERILOG_DEFINES = -DSJT_JOIN_FILTER

# Pins stand where the base revision placed them
export SJT_FROZEN_PINS = $(SJT_ROOT)/flow/sjt_tile/frozen_pins.tcl

include $(SJT_ROOT)/flow/sjt_tile/config.mk
