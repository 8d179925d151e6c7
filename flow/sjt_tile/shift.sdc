# ---------------------------------------------------------------------------
# shift.sdc : tile constraints in scan shift
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===========================================================================
# Clocks
# ===========================================================================
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# ===========================================================================
# Drivers, loads and derates
# ===========================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Typical-only SRAM views carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# ===========================================================================
# Ports, 20% of the shift period outside
# ===========================================================================
# AHB-Lite and scan chain 5 belong to hclk, every other port to clk
set hclk_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[5]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[5]}]
set clk_inputs [get_ports {ing_valid ing_keep* ing_last ing_sid* ing_data* egr_ins_*}]
set clk_outputs [get_ports {ing_ins_* egr_valid egr_keep* egr_last egr_sid* egr_chan* egr_data*}]
for {set chain 0} {$chain < 38} {incr chain} {
    if {$chain != 5} {
        lappend clk_inputs [get_ports "scan_in\[$chain\]"]
        lappend clk_outputs [get_ports "scan_out\[$chain\]"]
    }
}
set outside [expr {0.20 * $period}]

set_input_delay {*}[at_mean_arrival clk] -max $outside $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max $outside $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_outputs

set_input_delay {*}[at_mean_arrival hclk] -max $outside $hclk_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0 $hclk_inputs
set_output_delay {*}[at_mean_arrival hclk] -max $outside $hclk_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0 $hclk_outputs

# scan_en is left free rather than held high, so that its paths to every scan
# flop's SE, every clock gate's test enable and every lane's scan_en pin are
# timed at the shift rate. It counts from both clocks, so that the hclk
# registers of chain 5 keep a hold check too. The launch from the other clock
# falls under the crossing bound below.
set_input_delay {*}[at_mean_arrival clk] -max $outside [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -add_delay -max $outside [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -add_delay -min 0 [get_ports scan_en]

# ===========================================================================
# Core reset
# ===========================================================================
# rst_n is asynchronous and only feeds the reset synchronizer's first stage.
# It gets the 20% budget of the other ports on clk, which bounds that wire
# and leaves its endpoint constrained.
set_input_delay {*}[at_mean_arrival clk] -max $outside [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]

# ===========================================================================
# Crossings between clk and hclk
# ===========================================================================
# The shift clocks stay asynchronous, and no chain mixes them, so the
# synchronized handshake paths keep a bound of one period and no hold check
set_max_delay $period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
