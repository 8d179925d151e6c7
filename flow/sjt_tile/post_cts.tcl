# ---------------------------------------------------------------------------
# post_cts.tcl : top tree balanced to the lanes, then timing repair
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ===========================================================================
# Top tree
# ===========================================================================
# Nets below the top tap, top down, each with the net above it. The walk
# goes through buffers and inverters and, when asked, through clock gates.
proc sjt_tree_nets {root through_gates} {
    set found [dict create [$root getName] [list $root ""]]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[[$iterm getInst] getMaster] getName]
            if {![string match BUF* $name] && ![string match INV* $name]
                && !($through_gates && [string match ICG* $name])} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL"} continue
                if {![dict exists $found [$next getName]]} {
                    dict set found [$next getName] [list $next $net]
                    lappend queue $next
                }
            }
        }
    }
    return [dict values $found]
}

# Clock pins of the registers and SRAMs on one net
proc sjt_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential] || ([$master isBlock] && [$master getName] ne "sjt_lane")} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc sjt_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set top_root [$block findNet $::sjt_top_tap]

# ===========================================================================
# Tree buffers at their loads
# ===========================================================================
# The tree builder's H-tree over the tall, narrow spine can leave a buffer
# far from the loads that it drives: in the final revision's tile the
# level-2 buffer of the gates' tree stood at y 198 um over leaves at y 30
# to 76 um (184 um to the farthest), and the gates below it came 71 ps
# after the lanes' registers, past any balance. Each buffer of the top's
# two trees goes to the centroid of its loads, deepest level first, so
# that every level follows the ones below it; its dummy loads go with it.
# A centroid on a macro or its halo moves to the nearest edge of the halo
# that lies in the core and off every other halo. (Moved always south, a
# buffer over the south lanes' halo stood 2 um below the die, 115 um from
# its leaves, and its ten leaf nets came 32 to 69 ps after the lanes'
# registers, past the balance.) Leaves stay where the tree builder's
# clustering put them.
proc sjt_halo_of {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(TILE_HALO) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $dbu > [$box xMin] - $halo && $x * $dbu < [$box xMax] + $halo
            && $y * $dbu > [$box yMin] - $halo && $y * $dbu < [$box yMax] + $halo} {
            return [list [expr {([$box xMin] - $halo) / double($dbu)}] [expr {([$box yMin] - $halo) / double($dbu)}] \
                [expr {([$box xMax] + $halo) / double($dbu)}] [expr {([$box yMax] + $halo) / double($dbu)}]]
        }
    }
    return ""
}

proc sjt_off_macros {x y} {
    set halo [sjt_halo_of $x $y]
    if {$halo eq ""} {
        return [list $x $y]
    }
    lassign $halo x_min y_min x_max y_max
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set best ""
    set best_distance 0.0
    foreach point [list [list $x_min $y] [list $x_max $y] [list $x $y_min] [list $x $y_max]] {
        lassign $point px py
        if {$px * $dbu < [$core xMin] || $px * $dbu > [$core xMax]
            || $py * $dbu < [$core yMin] || $py * $dbu > [$core yMax]} continue
        if {[sjt_halo_of $px $py] ne ""} continue
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 1120 [format "no point off the macros near %.1f %.1f for a tree buffer" $x $y]
    }
    return $best
}

proc sjt_centre_tree_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(\d+)_.*clk_top(_regs)?$} [$inst getName] -> level]} {
            lappend buffers [list $level $inst]
        }
    }
    if {![llength $buffers]} {
        utl::error FLW 1118 "no buffer of the top's trees to place"
    }
    set moved 0
    set farthest 0.0
    foreach entry [lsort -integer -decreasing -index 0 $buffers] {
        set inst [lindex $entry 1]
        set net [[$inst findITerm Y] getNet]
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        set dummies {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[string match clkload* [$load getName]]} {
                lappend dummies $load
                continue
            }
            lassign [$load getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
        if {!$loads} continue
        set x [expr {$sum_x / $loads / $dbu}]
        set y [expr {$sum_y / $loads / $dbu}]
        lassign [sjt_off_macros $x $y] x y
        lassign [$inst getLocation] old_x old_y
        set distance [expr {(abs($old_x - $x * $dbu) + abs($old_y - $y * $dbu)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        foreach moving [list $inst {*}$dummies] {
            $moving setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $moving setPlacementStatus PLACED
        }
        incr moved
    }
    utl::info FLW 1119 [format "%d tree buffers placed at their loads, the farthest moved %.1f um" \
        $moved $farthest]
}
sjt_centre_tree_buffers

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# Each window SRAM joins the ungated leaf net whose buffer stands nearest to
# its clock pin, so it is clocked with the registers around it
set leaves {}
foreach entry [sjt_tree_nets $top_root 0] {
    set net [lindex $entry 0]
    set driver [sjt_driver $net]
    if {$driver ne "" && [llength [sjt_register_pins $net]]} {
        lappend leaves [list $net {*}[$driver getLocation]]
    }
}

foreach entry $::sjt_macro_clock_pins {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 1110 "no leaf clock net for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    utl::info FLW 1111 [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# ===========================================================================
# Arrivals
# ===========================================================================
# The lane's view carries its tree as the clock pin's max_clock_tree_path,
# read here from the slow view, against which the top is balanced
proc sjt_lane_latency {view} {
    set file [open $view]
    set text [read $file]
    close $file
    set pattern {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)}
    if {![regexp $pattern $text whole latency]} {
        utl::error FLW 1112 "no clock tree latency on clk in $view"
    }
    return $latency
}

proc sjt_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc sjt_spread {pins} {
    set arrivals {}
    foreach iterm $pins {
        lappend arrivals [sjt_arrival $iterm]
    }
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    return [list [expr {$total / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Mean register arrival of every net in the top tree that has registers
proc sjt_net_means {root} {
    set means {}
    foreach entry [sjt_tree_nets $root 1] {
        set net [lindex $entry 0]
        set pins [sjt_register_pins $net]
        if {[llength $pins]} {
            dict set means [$net getName] [lindex [sjt_spread $pins] 0]
        }
    }
    return $means
}

# Delay buffers ahead of one buffer's or clock gate's clock input
proc sjt_delay {inst count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set name clk_delay_$::sjt_delays
        sjt_clock_buffer $name $::sjt_delay_cell [$input getNet] [list $input] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        set input [[$block findInst $name] findITerm A]
        incr ::sjt_delays
    }
}

set lane_latency [sjt_lane_latency $::env(SJT_LANE_VIEWS)/sjt_lane_slow.lib]
set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sjt_lane"} {
        lappend lane_pins [$inst findITerm clk]
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[lindex [sjt_spread $lane_pins] 0] + $lane_latency}]
set means [sjt_net_means $top_root]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set earliest [tcl::mathfunc::min {*}[dict values $means]]
utl::info FLW 1113 [format "lane registers at %.1f ps, top register nets at %.1f to %.1f ps" \
    $target $earliest $latest]

# ===========================================================================
# Balance at the tap
# ===========================================================================
# Delay buffers between the split and the top tap bring the latest net of
# top registers to the lanes' mean register arrival. The first buffer's
# effect sets the count, and single buffers finish the match. Its delay is
# also the step used in the tree, because it drives a clock buffer as the
# tree's delay buffers do; later ones drive each other and run some 20%
# faster, which over-delayed the tree's nets by up to 35 ps.
set ::sjt_delay_cell BUFx2_ASAP7_75t_L
set ::sjt_delays 0
set tap [$block findInst $::sjt_top_tap]
set step 0.0
set chain 0
while {$target - $latest > $step / 2.0 && $chain < 40} {
    set batch 1
    if {$step > 0.0} {
        set batch [expr {max(1, int(($target - $latest) / $step) - 1)}]
    }
    set head $tap
    if {$chain} {
        set head [$block findInst clk_delay_[expr {$::sjt_delays - 1}]]
    }
    sjt_delay $head $batch
    incr chain $batch
    estimate_parasitics -placement
    set before $latest
    set means [sjt_net_means $top_root]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added [expr {($latest - $before) / $batch}]
    if {$added <= 0.0} {
        utl::error FLW 1114 "a delay buffer did not delay the top tap"
    }
    if {$step == 0.0} {
        set step $added
    }
}
utl::info FLW 1115 [format "%d delay buffers at the tap, latest top register net at %.1f ps" \
    $chain $latest]

# ===========================================================================
# Balance in the tree
# ===========================================================================
# A net whose registers, or all those below it, come earlier than the
# lanes' by more than half a buffer's delay gets buffers ahead of its
# driver, a buffer or clock gate. Each net takes the least that its subtree
# needs, so shared delay sits as high as it can. A second round corrects
# the estimate of one buffer's delay.
if {$step <= 0.0} {
    utl::error FLW 1116 "no delay buffer was needed at the tap, so its delay is unknown"
}
for {set round 0} {$round < 2} {incr round} {
    set nets [sjt_tree_nets $top_root 1]
    set least {}
    foreach entry [lreverse $nets] {
        lassign $entry net parent
        set name [$net getName]
        if {[dict exists $means $name]} {
            set need [expr {$target - [dict get $means $name]}]
            if {![dict exists $least $name] || $need < [dict get $least $name]} {
                dict set least $name $need
            }
        }
        if {$parent ne "" && [dict exists $least $name]} {
            set need [dict get $least $name]
            set above [$parent getName]
            if {![dict exists $least $above] || $need < [dict get $least $above]} {
                dict set least $above $need
            }
        }
    }

    set added 0
    set shift {}
    foreach entry $nets {
        lassign $entry net parent
        set name [$net getName]
        set above 0.0
        if {$parent ne "" && [dict exists $shift [$parent getName]]} {
            set above [dict get $shift [$parent getName]]
        }
        set count 0
        set driver [sjt_driver $net]
        if {[dict exists $least $name] && $driver ne "" && $net ne $top_root} {
            set count [expr {max(0, int(round(([dict get $least $name] - $above) / $step)))}]
            if {$count} {
                sjt_delay $driver $count
                incr added $count
            }
        }
        dict set shift $name [expr {$above + $count * $step}]
    }

    estimate_parasitics -placement
    set means [sjt_net_means $top_root]
    utl::info FLW 1117 [format "round %d: %d delay buffers, top register nets at %.1f to %.1f ps" \
        $round $added [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    if {!$added} break
}

# ===========================================================================
# Port budgets against the tree
# ===========================================================================
# The constraints are read again once the tree stands, so that every port
# delay counts from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SJT_SDC)
estimate_parasitics -placement

# ===========================================================================
# Clock figures
# ===========================================================================
# Flat insertion counts the lane's own tree on top of its pin arrival
set report [open $::env(REPORTS_DIR)/4_cts_clock.txt w]
foreach iterm $lane_pins {
    set arrival [sjt_arrival $iterm]
    set lane [[$iterm getInst] getName]
    puts $report [format "%-30s %8.1f ps" "$lane clock pin" $arrival]
    puts $report [format "%-30s %8.1f ps" "$lane registers" [expr {$arrival + $lane_latency}]]
}
set top_pins {}
set macro_pins {}
foreach entry [sjt_tree_nets $top_root 1] {
    foreach iterm [sjt_register_pins [lindex $entry 0]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
        } else {
            lappend top_pins $iterm
        }
    }
}
lassign [sjt_spread $lane_pins] lane_mean lane_low lane_high
lassign [sjt_spread $top_pins] top_mean top_low top_high
lassign [sjt_spread $macro_pins] macro_mean macro_low macro_high
set flat_low [expr {min($top_low, $macro_low, $lane_low + $lane_latency)}]
set flat_high [expr {max($top_high, $macro_high, $lane_high + $lane_latency)}]
puts $report [format "%-30s %8.1f ps" "lane tree in the view" $lane_latency]
puts $report [format "%-30s %8.1f ps" "top registers, earliest" $top_low]
puts $report [format "%-30s %8.1f ps" "top registers, mean" $top_mean]
puts $report [format "%-30s %8.1f ps" "top registers, latest" $top_high]
puts $report [format "%-30s %8.1f ps" "window SRAMs, earliest" $macro_low]
puts $report [format "%-30s %8.1f ps" "window SRAMs, latest" $macro_high]
puts $report [format "%-30s %8d" "delay buffers" $::sjt_delays]
puts $report [format "%-30s %8.1f ps" "flat insertion, latest" $flat_high]
puts $report [format "%-30s %8.1f ps" "flat skew" [expr {$flat_high - $flat_low}]]
close $report

report_clock_skew -setup -scenes slow > $::env(REPORTS_DIR)/4_cts_skew.rpt
report_clock_latency -scenes slow >> $::env(REPORTS_DIR)/4_cts_skew.rpt

# ===========================================================================
# Repair
# ===========================================================================
# Repair would swap clock buffers to SLVT, which moves the balance and
# breaks the plan's LVT tree, so every buffer on both clocks is held. The
# clock gates stay free, because repair buffers an enable ahead of a gate's
# clones and stops at a held load pin (RSZ-3006). The dont-use list already
# keeps them from being resized.
foreach port {clk hclk} {
    foreach entry [sjt_tree_nets [[$block findBTerm $port] getNet] 1] {
        set driver [sjt_driver [lindex $entry 0]]
        if {$driver ne "" && ![string match ICG* [[$driver getMaster] getName]]} {
            $driver setDoNotTouch 1
        }
    }
}

# Hold repair is bounded, and whatever it leaves goes on to the ECO round.
# With chains stitched by location it ran into the buffer limit (RSZ-0060)
# on scan hops between gates; stitched gate by gate it needed 490 buffers.
# Setup is repaired with scan_en held low, as in functional operation, so
# that repair spends nothing on the 1.1 GHz paths into every scan enable;
# hold is repaired with it free, shift paths included
set_case_analysis 0 [get_ports scan_en]

# Setup at the clock gates' enables is repaired with margin, because run
# tile_route_4 lost 40 ps on them between global route and extraction. The
# gates' own setup times (43 to 57 ps) are raised by half for repair, which
# leaves the registers behind them as they are, and set back after it.
# A quarter more left 6 ps after legalisation.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [sta::find_instance [$inst getName]]
    }
}
set_timing_derate -cell_check -late 1.5 $gates

repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
source $::env(SJT_ROOT)/flow/sjt_tile/hold_margin.tcl
if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
    utl::warn FLW 961 "hold repair stopped: $message"
}
set_timing_derate -cell_check -late 1.0 $gates
detailed_placement
check_placement -verbose
