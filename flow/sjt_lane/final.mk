# ---------------------------------------------------------------------------
# final.mk : ORFS settings of the lane, final revision with join filter
# ---------------------------------------------------------------------------
ifndef SJT_ROOT
SJT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

export FLOW_VARIANT    = final
export VERILOG_DEFINES = -DSJT_JOIN_FILTER

include $(SJT_ROOT)/flow/sjt_lane/config.mk
