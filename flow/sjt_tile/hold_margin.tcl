# ---------------------------------------------------------------------------
# hold_margin.tcl : extra hold margin at the tile's inputs and lane inputs
# ---------------------------------------------------------------------------
# Direct input registers lost about 30 ps of hold between the tree and
# sign-off (run tile_route_4: -21.9 ps at ing_data to u_router/beat_data
# after a 10 ps repair margin), since the launch point keeps its place while
# their clock pins move with the routed tree. Flat timing also read hold into
# the lanes a few ps worse than the lanes' views do. For the flow's repair
# only, the stream and AHB-Lite inputs arrive earlier by the margin, and the
# lanes' clock pins get that much more hold uncertainty. A larger uncertainty
# at the top's registers would reach their scan inputs as well, which took
# some 2,000 more hold buffers (run tile_route_5). Sign-off reads its own
# constraints.
set sjt_port_hold_margin 15

# Data inputs, as grouped in func.sdc
set sjt_stream_inputs [get_ports {ing_valid ing_keep* ing_last ing_sid* ing_data* egr_ins_*}]
set sjt_ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
if {![llength $sjt_stream_inputs] || ![llength $sjt_ahb_inputs]} {
    utl::error FLW 970 "hold margin: [llength $sjt_stream_inputs] stream and [llength $sjt_ahb_inputs] AHB-Lite inputs"
}
set_input_delay {*}[at_mean_arrival clk] -min -$sjt_port_hold_margin $sjt_stream_inputs
set_input_delay {*}[at_mean_arrival hclk] -min -$sjt_port_hold_margin $sjt_ahb_inputs

# Lanes' clock pins
set sjt_lane_clocks {}
foreach inst [get_cells -hierarchical -filter "ref_name==sjt_lane"] {
    foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
        lappend sjt_lane_clocks $pin
    }
}
if {[llength $sjt_lane_clocks] != 4} {
    utl::error FLW 971 "hold margin: [llength $sjt_lane_clocks] lane clock pins"
}
set_clock_uncertainty -hold [expr {8 + $sjt_port_hold_margin}] $sjt_lane_clocks

utl::report "hold margin: $sjt_port_hold_margin ps more at [llength $sjt_stream_inputs] stream and [llength $sjt_ahb_inputs] AHB-Lite inputs and 4 lane clock pins"
