# ---------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed database
# ---------------------------------------------------------------------------

# ===========================================================================
# Extracted timing
# ===========================================================================
set_propagated_clock [all_clocks]
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
}

proc sjt_eco_slack {} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    return [list $setup $hold]
}

lassign [sjt_eco_slack] setup_before hold_before
set slew_before [sta::max_slew_violation_count]
set figures [open $::env(REPORTS_DIR)/5_3_eco.txt w]
puts $figures [format "%-28s %.1f" setup_wns_slow_before_ps $setup_before]
puts $figures [format "%-28s %.1f" hold_wns_fast_before_ps $hold_before]
puts $figures [format "%-28s %d" slew_violations_before $slew_before]

# ===========================================================================
# Repair
# ===========================================================================
# Only a design that misses timing or slew on extracted parasitics is
# touched. New and resized cells are legalized around locked neighbours, and
# the nets on their pins are routed again.
if {$setup_before < 0 || $hold_before < 0 || $slew_before > 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # Parasitics are extracted here, so slew keeps only a small margin
    global_route -start_incremental
    repair_design -slew_margin 5 -verbose
    repair_timing_helper -setup
    if {[catch {repair_timing_helper -hold -max_buffer_percent 5} message]} {
        utl::warn FLW 962 "hold repair stopped: $message"
    }
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]
            && [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        }
    }
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            continue
        }
        if {![dict exists $before [$inst getName]]
            || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco: [dict size $touched] nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $eco_spef
    }
    lassign [sjt_eco_slack] setup_after hold_after
    puts $figures [format "%-28s %.1f" setup_wns_slow_after_ps $setup_after]
    puts $figures [format "%-28s %.1f" hold_wns_fast_after_ps $hold_after]
    puts $figures [format "%-28s %d" slew_violations_after [sta::max_slew_violation_count]]
    puts $figures [format "%-28s %d" nets_rerouted [dict size $touched]]
} else {
    puts $figures "repair                       none needed"
}
close $figures
file delete $eco_spef
