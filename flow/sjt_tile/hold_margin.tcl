# ---------------------------------------------------------------------------
# hold_margin.tcl : extra hold margin at port and lane-facing registers
# ---------------------------------------------------------------------------
# Registers fed straight from a tile input or from a lane's output lost
# about 30 ps of hold between the tree and sign-off (run tile_route_4:
# -21.9 ps at ing_data to u_router/beat_data after a 10 ps repair margin),
# since their launch point keeps its place while their own clock pin moves
# with the routed tree. Their clock pins get a larger hold uncertainty for
# the flow's repair only. Sign-off reads its own constraints.
set sjt_port_hold_margin 15

proc sjt_capture_clock_pins {sources} {
    set pins {}
    foreach path_end [find_timing_paths -from $sources -path_delay min \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        foreach clock_pin [get_pins -of_objects $inst -filter "is_clock==1"] {
            lappend pins $clock_pin
        }
    }
    return [lsort -unique $pins]
}

# Inputs other than clocks and scan controls
set sjt_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en rst_n hresetn}} {
        lappend sjt_inputs $port
    }
}

# Lane outputs, and the lanes' clock pins, since flat timing reads hold
# into a lane a few ps worse than the lane's view does
set sjt_lane_outputs {}
set sjt_lane_clocks {}
foreach inst [get_cells -hierarchical -filter "ref_name==sjt_lane"] {
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        lappend sjt_lane_outputs $pin
    }
    foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
        lappend sjt_lane_clocks $pin
    }
}
if {![llength $sjt_inputs] || ![llength $sjt_lane_outputs] || [llength $sjt_lane_clocks] != 4} {
    utl::error FLW 970 "hold margin: [llength $sjt_inputs] inputs, [llength $sjt_lane_outputs] lane outputs and [llength $sjt_lane_clocks] lane clock pins"
}

set sjt_margin_pins [concat [sjt_capture_clock_pins [concat $sjt_inputs $sjt_lane_outputs]] $sjt_lane_clocks]
set sjt_hold_uncertainty [expr {8 + $sjt_port_hold_margin}]
set_clock_uncertainty -hold $sjt_hold_uncertainty $sjt_margin_pins
utl::report "hold margin: $sjt_port_hold_margin ps more at [llength $sjt_margin_pins] clock pins of port and lane-facing registers"
