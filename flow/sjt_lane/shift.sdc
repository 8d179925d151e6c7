# ---------------------------------------------------------------------------
# shift.sdc : lane constraints in scan shift
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===========================================================================
# Shift clock
# ===========================================================================
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# ===========================================================================
# Ports, 20% of the shift period outside
# ===========================================================================
set inputs {}
set scan_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[string match scan_* [get_full_name $port]]} {
        lappend scan_inputs $port
    } else {
        lappend inputs $port
    }
}
set outputs [all_outputs]

# Data inputs keep the functional mode's hold budget, 45 ps after the mean
# arrival, since the top launches them from the same registers in shift
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.20 * $period}] $inputs
set_input_delay {*}[at_mean_arrival clk] -min 45 $inputs

# scan_en is left free rather than held high, so that its paths to every scan
# flop's SE and every clock gate's test enable are timed at the shift rate
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.20 * $period}] $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.20 * $period}] $outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $outputs
