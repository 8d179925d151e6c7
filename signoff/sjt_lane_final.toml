# ---------------------------------------------------------------------------
# sjt_lane_final.toml : sign-off of the lane, final revision
# ---------------------------------------------------------------------------
include = "signoff/sjt_lane.limits.toml"
design  = "designs/sjt_lane_final.json"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Build results
# ---------------------------------------------------------------------------

[files]
synth = "build/flow/lane/results/asap7/sjt_lane/final/1_2_yosys.v"
odb   = "build/flow/lane/results/asap7/sjt_lane/final/6_final.odb"
gds   = "build/flow/lane/results/asap7/sjt_lane/final/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------
# The outline, pins and ports stay those of the base revision. Macro
# locations are held by flow/def_compare.py (make def-compare), because
# keep has no entry for macros alone.

[frozen]
start = "build/flow/lane/results/asap7/sjt_lane/base/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ---------------------------------------------------------------------------
# Timing modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sjt_lane/func.sdc", "flow/sjt_lane/func_mode.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sjt_lane/shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Functional inputs are registered within 15% of the period and outputs come
# from a register within 25%; scan ports and every port in shift keep 20%

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 85]
output_pct = [0, 75]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement"
