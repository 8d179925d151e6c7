# ---------------------------------------------------------------------------
# rail_feeds.tcl : every M2 supply rail fed from above at short intervals
# ---------------------------------------------------------------------------
# A rail is fed where a via from M2 up to the straps stands on it. The
# longest stretch of a rail without one (from either end of the rail to its
# first feed, or between two feeds) must stay within SJT_RAIL_FEED_GAP_UM.
# A rail along a macro's north or south edge that the straps did not reach
# ran 20 um without a feed in run lane_final_2 and gave the lane's worst
# static drop.
proc sjt_rail_feeds {max_gap_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set max_gap [expr {round($max_gap_um * $dbu)}]
    set failing 0
    set rails_checked 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 934 "no net $net_name to check rail feeds on"
        }
        set rails {}
        set feeds {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M2"} {
                        set y [expr {([$box yMin] + [$box yMax]) / 2}]
                        dict lappend feeds $y [expr {([$box xMin] + [$box xMax]) / 2}]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M2"
                          && [$box getDX] > [$box getDY]} {
                    lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $rails]} {
            utl::error FLW 935 "net $net_name has no M2 rails"
        }
        foreach rail $rails {
            lassign $rail x1 y1 x2 y2
            incr rails_checked
            set xs {}
            dict for {y list} $feeds {
                if {$y >= $y1 && $y <= $y2} {
                    foreach x $list {
                        if {$x >= $x1 && $x <= $x2} {
                            lappend xs $x
                        }
                    }
                }
            }
            set last $x1
            foreach x [concat [lsort -integer $xs] $x2] {
                if {$x - $last > $max_gap} {
                    if {$failing < 10} {
                        utl::warn FLW 936 [format "%s rail at y %.3f um runs %.2f um without a feed from x %.3f um" \
                            $net_name [expr {($y1 + $y2) / 2.0 / $dbu}] [expr {double($x - $last) / $dbu}] \
                            [expr {double($last) / $dbu}]]
                    }
                    incr failing
                }
                set last $x
            }
        }
    }
    if {$failing} {
        utl::error FLW 937 "$failing stretches of $rails_checked M2 rails run over $max_gap_um um without a feed"
    }
    utl::info FLW 938 "$rails_checked M2 rails fed at most $max_gap_um um apart"
}

if {![info exists ::env(SJT_RAIL_FEED_GAP_UM)]} {
    utl::error FLW 939 "SJT_RAIL_FEED_GAP_UM is not set"
}
sjt_rail_feeds $::env(SJT_RAIL_FEED_GAP_UM)
