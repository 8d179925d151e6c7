# ---------------------------------------------------------------------------
# func.sdc : lane constraints in functional mode
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===========================================================================
# Core clock
# ===========================================================================
set period 909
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
# Lane inputs and outputs against clk
# ===========================================================================
set data_inputs {}
set scan_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[string match scan_* [get_full_name $port]]} {
        lappend scan_inputs $port
    } else {
        lappend data_inputs $port
    }
}
set data_outputs {}
set scan_outputs {}
foreach port [all_outputs] {
    if {[string match scan_* [get_full_name $port]]} {
        lappend scan_outputs $port
    } else {
        lappend data_outputs $port
    }
}

# An input changes no earlier than 5% of the period after the mean arrival.
# At the slow corner a scan flop's setup and hold with the uncertainty take
# more than the 15% that the input has, so the top holds the rest.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.85 * $period}] $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min [expr {0.05 * $period}] $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.75 * $period}] $data_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $data_outputs

# ===========================================================================
# Scan ports
# ===========================================================================
# scan_en is held low in functional operation but is left free here, so the
# flow buffers it and repairs hold on the shift paths. The scan ports carry
# no functional data and get the tile's scan port budget of 20%.
set_input_delay {*}[at_mean_arrival clk] -max [expr {0.20 * $period}] $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max [expr {0.20 * $period}] $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_outputs
