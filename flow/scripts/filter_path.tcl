# ---------------------------------------------------------------------------
# filter_path.tcl : setup slack of the join filter's drop path at the slow
# corner, on a routed lane of the final revision
# ---------------------------------------------------------------------------
# The filter's drop decides whether a record reaches the bank arbiter's
# write. The report gives the worst path through each drop net, to any
# endpoint and into the second-stage registers that hold the arbiter's
# write requests, in the functional mode (scan_en held low), with the
# routed parasitics.
set filter_corner $::env(CORNERS)
if {[llength $filter_corner] != 1} {
    utl::error FLW 1060 "the filter path is timed at one corner, not '$filter_corner'"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FILTER_ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef -corner $filter_corner $::env(FILTER_SPEF)

# Slack is read in the Liberty's time unit, which must be the picosecond
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    utl::error FLW 1063 "the time unit is [sta::unit_scale time] s, not 1 ps"
}
# The arbiter takes its write requests from the second stage's registers
set arbiter [get_pins -hierarchical *u_partition/stage2_*/D]
if {[llength $arbiter] == 0} {
    utl::error FLW 1064 "no second-stage register of the partition in $::env(FILTER_ODB)"
}
set out [open $::env(FILTER_REPORT) w]
foreach name {drop0 drop1} {
    set nets [get_nets -hierarchical *u_partition*${name}]
    if {[llength $nets] == 0} {
        close $out
        utl::error FLW 1061 "no net of the filter's $name in $::env(FILTER_ODB)"
    }
    foreach net $nets {
        set paths [find_timing_paths -through $net -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            close $out
            utl::error FLW 1062 "no timed path through [get_full_name $net]"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $out [format "%-40s %-14s %8.1f ps" [get_full_name $net] "any endpoint" $slack]
        # and its worst path into the registers of the bank arbiter's write
        # requests (the partition's second stage)
        set paths [find_timing_paths -through $net -to $arbiter -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            close $out
            utl::error FLW 1065 "no timed path from [get_full_name $net] into the arbiter's requests"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts $out [format "%-40s %-14s %8.1f ps" [get_full_name $net] "arbiter request" $slack]
    }
}
close $out
report_checks -path_delay max -through [get_nets -hierarchical *u_partition*drop*] \
    -format full_clock -fields {fanout capacitance slew} > $::env(FILTER_REPORT).paths
