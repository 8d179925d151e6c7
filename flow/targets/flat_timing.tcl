# ---------------------------------------------------------------------------
# flat_timing.tcl : one corner and mode of the flat tile
# ---------------------------------------------------------------------------
set figures [open $::env(TARGETS_FIGURES) w]

proc figure {key value} {
    global figures
    puts $figures "$key $value"
    flush $figures
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# ===========================================================================
# Libraries and netlists
# ===========================================================================
foreach liberty $::env(TARGETS_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(TARGETS_LANE_NETLIST)
read_verilog $::env(TARGETS_TILE_NETLIST)
link_design sjt_tile

# A lane that the netlist does not define links as an empty black box
foreach lane $::env(TARGETS_LANES) {
    set cells [get_cells -quiet $lane/*]
    figure cells_$lane [llength $cells]
    if {![llength $cells]} {
        error "$lane has no cells: the lane netlist does not define sjt_lane"
    }
}

# ===========================================================================
# Parasitics
# ===========================================================================
if {$::env(TARGETS_TILE_SPEF) ne ""} {
    read_spef $::env(TARGETS_TILE_SPEF)
    foreach lane $::env(TARGETS_LANES) {
        read_spef -path $lane $::env(TARGETS_LANE_SPEF)
    }
    report_parasitic_annotation -report_unannotated > $::env(TARGETS_ANNOTATION)

    # A driver of a net with no load, such as an unused SRAM output bit,
    # has no wire to extract and does not count
    set listed 0
    set loaded 0
    set annotation [open $::env(TARGETS_ANNOTATION)]
    foreach line [split [read $annotation] "\n"] {
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        if {[llength [set driver [get_pins -quiet $name]]]} {
            # A pin on no net, such as a tree's dummy load's output, gives
            # the null object, which counts as no net
            set net [get_nets -quiet -of_objects $driver]
            if {$net eq "NULL"} {
                set net {}
            }
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "unannotated driver $name is missing from the netlist"
        }
        incr listed
        if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction==input"]] ||
                               [llength [get_ports -quiet -of_objects $net -filter "direction==output"]])} {
            incr loaded
        }
    }
    close $annotation
    figure unannotated_drivers $listed
    figure unannotated_loaded_drivers $loaded
}

# ===========================================================================
# Constraints
# ===========================================================================
# The routed clock tree is timed as built, so the port budgets count from
# the flat mean arrival at every register, the lanes' included
set ::clock_tree_built 1

# Each at_mean_arrival call walks every register's clock paths, which takes
# a minute or two flat, and the SDC makes a dozen of them. Every command that
# moves a clock arrival comes before the first call, so the first answer
# for each clock is kept once the SDC has sourced the procedure.
proc keep_mean_arrival {args} {
    if {[info commands ::targets_mean_arrival] ne "" || [info commands ::at_mean_arrival] eq ""} {
        return
    }
    rename ::at_mean_arrival ::targets_mean_arrival
    proc ::at_mean_arrival {clock} {
        global mean_arrival
        if {![info exists mean_arrival($clock)]} {
            set mean_arrival($clock) [::targets_mean_arrival $clock]
            set reference [lindex $mean_arrival($clock) 3]
            if {$reference ne ""} {
                puts "$clock ports count from [get_full_name $reference]"
            }
        }
        return $mean_arrival($clock)
    }
}
trace add execution source leave keep_mean_arrival

foreach sdc $::env(TARGETS_SDC) {
    source $sdc
}
trace remove execution source leave keep_mean_arrival
set_propagated_clock [all_clocks]

# The tile's constraints see no run buffer. Its typical-only view takes the
# same 10% derate as the lane's own constraints give it.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# ===========================================================================
# Slack
# ===========================================================================
figure setup_slack_ps [ps [sta::worst_slack_cmd max]]
figure setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_slack_ps [ps [sta::worst_slack_cmd min]]
figure hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
figure hold_violations [sta::endpoint_violation_count min]

set report $::env(TARGETS_REPORT)
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

# ===========================================================================
# Clock arrival at every register and SRAM clock pin
# ===========================================================================
# The clock tree is the same in both modes, so the arrivals are taken in
# func mode only
if {$::env(TARGETS_MODE) ne "func"} {
    close $figures
    exit
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] [list $pin register]
}
foreach inst [get_cells -hierarchical -filter "is_memory==1" *] {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            dict set clock_pins [get_full_name $pin] [list $pin sram]
        }
    }
}

# Arrivals of the rising edge, late and early. The SDC sets no source
# latency, so they count from the edge at the clk port.
set arrivals [open $::env(TARGETS_ARRIVALS) w]
dict for {name entry} $clock_pins {
    lassign $entry pin kind
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {"clk" in $clocks} {
        set late [format %.1f [get_property $pin arrival_max_rise]]
        set early [format %.1f [get_property $pin arrival_min_rise]]
    } else {
        set late -
        set early -
    }
    if {![llength $clocks]} {
        set clocks none
    }
    puts $arrivals "$name $kind [join $clocks ,] $late $early"
}
close $arrivals
figure clock_pins [dict size $clock_pins]
close $figures
