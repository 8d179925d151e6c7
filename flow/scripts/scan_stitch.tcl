# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by clock gate and location
# ---------------------------------------------------------------------------
# SCAN_CHAINS lists each clock with its number of chains, for example
# "clk 5 hclk 1"; chains are numbered in that order.
set block [ord::get_db_block]

# ===========================================================================
# Clock of every scan flop
# ===========================================================================
# Traced back through clock gates and buffers to the clock port, so that no
# chain mixes two clocks
proc clock_port {block net} {
    global clock_of_net
    set start $net
    while {![info exists clock_of_net($net)]} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            set clock_of_net($net) [[lindex $ports 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 943 "clock net [$start getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 944 "clock net [$start getName] is driven by [$inst getName], a $master"
        }
    }
    set clock_of_net($start) $clock_of_net($net)
    return $clock_of_net($net)
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_port $block [[$inst findITerm CLK] getNet]]
        dict set flops $clock [$inst getName] $inst
    }
}

# ===========================================================================
# Flops that reset sets
# ===========================================================================
# Every chain ends on one of these, so that scan_out is known once reset has
# acted in functional operation. The reset ports are held active and scan_en
# low by case analysis. Each round fixes the outputs of the flops whose D has
# become constant, as a clock edge during reset would, until none is left.
proc reset_flops {ports} {
    foreach port [concat $ports scan_en] {
        set_case_analysis 0 [get_ports $port]
    }
    set pending {}
    foreach inst [all_registers -cells] {
        if {[string match SDFH* [[[sta::sta_to_db_inst $inst] getMaster] getName]]} {
            lappend pending $inst
        }
    }

    set known {}
    set fixed {}
    while {1} {
        set outputs {0 {} 1 {}}
        set unknown {}
        foreach inst $pending {
            set value [sta::pin_sim_logic_value [$inst find_pin D]]
            if {$value eq "0" || $value eq "1"} {
                dict set known [[sta::sta_to_db_inst $inst] getName] $value
                dict lappend outputs [expr {!$value}] [$inst find_pin QN]
            } else {
                lappend unknown $inst
            }
        }
        if {[llength $unknown] == [llength $pending]} {
            break
        }
        dict for {value pins} $outputs {
            if {[llength $pins]} {
                set_case_analysis $value $pins
                lappend fixed {*}$pins
            }
        }
        set pending $unknown
    }

    if {[llength $fixed]} {
        unset_case_analysis $fixed
    }
    foreach port [concat $ports scan_en] {
        unset_case_analysis [get_ports $port]
    }
    return $known
}

set reset_set [reset_flops rst_n]
utl::info FLW 949 "[dict size $reset_set] scan flops are set by reset"

# ===========================================================================
# Chains of equal length per clock
# ===========================================================================
# Flops under one clock gate are stitched one after another, since a scan
# hop between two gates' branches shares little of its clock path and the
# derate then fails its hold. Stitched by location alone, 2,943 of the
# lane's 8,106 hops crossed gates and took most of its 3,945 hold buffers
# (run lane_route_5). Each gate's flops are walked in rows of 2.7 um, the
# gates in order of their centre across the port edge, and the sequence is
# cut into chains of equal length.
#
# A synchronizer's second stage directly follows its first, so the first
# stage feeds nothing but the second and never ends a chain. The first stage
# is the register that the synchronizer wrappers name stage1; the second is
# the flop it drives.
proc data_followers {inst} {
    set followers {}
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend followers [$load getName]
            } elseif {[regexp {^(INV|BUF)} $master]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return $followers
}

# Clock gate that drives a flop, or the root
proc clock_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Units of one gate in rows across the port direction, each row walked
# towards the other end in turn, starting at the corner nearest to {from}
proc serpentine {units row_height from} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {[lindex $unit 1] / $row_height}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    lassign $from from_along from_across
    if {abs([lindex $keys 0] * $row_height - $from_across) > abs([lindex $keys end] * $row_height - $from_across)} {
        set keys [lreverse $keys]
    }
    set first_row [lsort -integer -index 0 [dict get $rows [lindex $keys 0]]]
    set forward [expr {abs([lindex $first_row 0 0] - $from_along) <= abs([lindex $first_row end 0] - $from_along)}]
    set ordered {}
    foreach key $keys {
        set row [lsort -integer -index 0 [dict get $rows $key]]
        if {!$forward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Manhattan distance of two units {along across flops}
proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

set column_width [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
set port_edge $::env(SCAN_PORT_EDGE)
set chain_lists {}
set total_chains 0

foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
        utl::error FLW 945 "no scan flops on $clock"
    }
    set members [dict get $flops $clock]
    set followers {}
    set seconds {}
    dict for {name inst} $members {
        if {![regexp {(^|/)stage1\$} $name]} {
            continue
        }
        set second [data_followers $inst]
        if {[llength $second] != 1 || ![dict exists $members [lindex $second 0]]} {
            utl::error FLW 947 "synchronizer stage $name drives [llength $second] flops on its clock"
        }
        dict set followers $name [lindex $second 0]
        dict set seconds [lindex $second 0] 1
    }

    # Each unit: distance along the port direction, position across it, flops
    set units {}
    dict for {name inst} $members {
        if {[dict exists $seconds $name]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set flops_of_unit [list $name]
        if {[dict exists $followers $name]} {
            lappend flops_of_unit [dict get $followers $name]
        }
        switch $port_edge {
            east  { lappend units [list $x $y $flops_of_unit] }
            west  { lappend units [list [expr {-$x}] $y $flops_of_unit] }
            north { lappend units [list $y $x $flops_of_unit] }
            south { lappend units [list [expr {-$y}] $x $flops_of_unit] }
        }
    }

    # Each chain ends on a flop that reset sets. Gated flops seldom have
    # one, so ungated units that reset sets are kept aside, the one nearest
    # to the port edge in each of as many slices across it as there are
    # chains, and each chain ends on the one nearest to its last flop.
    set gates {}
    set candidates {}
    foreach unit $units {
        set gate [clock_gate [$block findInst [lindex $unit 2 0]]]
        if {$gate eq "" && [dict exists $reset_set [lindex $unit 2 end]]} {
            lappend candidates $unit
        }
        dict lappend gates $gate $unit
    }
    if {[llength $candidates] < $count} {
        utl::error FLW 950 "$clock has [llength $candidates] ungated flops that reset sets for $count chains"
    }
    set candidates [lsort -integer -index 1 $candidates]
    set reserve {}
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * [llength $candidates] / $count}]
        set last [expr {($slice + 1) * [llength $candidates] / $count - 1}]
        lappend reserve [lindex [lsort -integer -decreasing -index 0 [lrange $candidates $first $last]] 0]
    }
    foreach unit $reserve {
        set gate_units [dict get $gates ""]
        set index [lsearch -exact $gate_units $unit]
        dict set gates "" [lreplace $gate_units $index $index]
    }

    # Gates in order of their centre across the port edge
    set centres {}
    dict for {gate gate_units} $gates {
        set sum 0
        foreach unit $gate_units {
            incr sum [lindex $unit 1]
        }
        lappend centres [list $gate [expr {$sum / [llength $gate_units]}]]
    }
    set ordered {}
    set from {0 0}
    foreach entry [lsort -integer -index 1 $centres] {
        set walked [serpentine [dict get $gates [lindex $entry 0]] $column_width $from]
        lappend ordered {*}$walked
        set from [lrange [lindex $walked end] 0 1]
    }

    # Cut into chains of equal flop count
    set total 0
    foreach unit $ordered {
        incr total [llength [lindex $unit 2]]
    }
    set chain_units {}
    set done 0
    set chain 0
    foreach unit $ordered {
        lappend chain_units $unit
        incr done [llength [lindex $unit 2]]
        if {($chain < $count - 1 && $done >= round(($chain + 1) * double($total) / $count)) ||
            $done == $total} {
            set best 0
            for {set index 1} {$index < [llength $reserve]} {incr index} {
                if {[distance [lindex $chain_units end] [lindex $reserve $index]] <
                    [distance [lindex $chain_units end] [lindex $reserve $best]]} {
                    set best $index
                }
            }
            lappend chain_units [lindex $reserve $best]
            set reserve [lreplace $reserve $best $best]

            set chain_flops {}
            foreach entry $chain_units {
                lappend chain_flops {*}[lindex $entry 2]
            }
            lappend chain_lists $chain_flops
            set chain_units {}
            incr chain
        }
    }
    incr total_chains $count
    if {[llength $chain_lists] != $total_chains} {
        utl::error FLW 940 "$total scan flops on $clock give [llength $chain_lists] chains, not $total_chains"
    }
    dict unset flops $clock
}
if {[dict size $flops]} {
    utl::error FLW 946 "scan flops on [dict keys $flops] have no chains"
}

# ===========================================================================
# Stitching
# ===========================================================================
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $total_chains} {incr chain} {
    set members [lindex $chain_lists $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_gate ""
    set gate_hops 0
    foreach name $members {
        set inst [$block findInst $name]
        set gate [clock_gate $inst]
        if {$name ne [lindex $members 0] && $gate ne $previous_gate} {
            incr gate_hops
        }
        set previous_gate $gate
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    # The chain's last QN takes over scan_out, which the netlist held low
    # through a tie cell and a buffer; both go once nothing else uses them
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        set next NULL
        if {$driver ne "NULL"} {
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$driver findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                utl::error FLW 941 "scan_out\[$chain\] was driven by [$driver getName], a $master"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }

    set after_reset [expr {![dict get $reset_set [lindex $members end]]}]
    puts $report "chain $chain length [llength $members] gate_hops $gate_hops first [lindex $members 0]\
        last [lindex $members end] out_after_reset $after_reset"
    utl::info FLW 942 "scan chain $chain: [llength $members] flops, $gate_hops hops between gates,\
        scan_out $after_reset after reset"
}
close $report

# ===========================================================================
# Constraints on the chains
# ===========================================================================
# A chain through a register that no clock reaches leaves the next scan input
# unconstrained, which the floorplan's check could not see before stitching
utl::redirectStringBegin
set constrained [check_setup -verbose -unconstrained_endpoints]
set unconstrained [utl::redirectStringEnd]
if {!$constrained} {
    puts $unconstrained
    utl::error FLW 948 "the scan chains leave endpoints unconstrained"
}
