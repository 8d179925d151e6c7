# ---------------------------------------------------------------------------
# scan_stitch.tcl : top scan chains by clock, gate and location
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# ===========================================================================
# Scan flops of each clock
# ===========================================================================
# Chains 0 to 4 take the clk flops and chain 5 the hclk flops, so that no
# chain mixes the two clocks. The lanes stitch their own chains.
set chain_sets {clk {0 1 2 3 4} hclk {5}}

set domains {}
foreach clock {clk hclk} {
    foreach inst [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[dict exists $domains $name] && [dict get $domains $name] ne $clock} {
            utl::error FLW 1030 "$name is clocked by both clk and hclk"
        }
        dict set domains $name $clock
    }
}

set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domains $name]} {
        utl::error FLW 1031 "scan flop $name is on neither clk nor hclk"
    }
    dict set flops [dict get $domains $name] $name $inst
}

# ===========================================================================
# Flops that reset sets
# ===========================================================================
# Every chain ends on one of these, so that scan_out is known once both
# resets have acted in functional operation. The reset ports are held active
# and scan_en low by case analysis. Each round fixes the outputs of the flops
# whose D has become constant, as a clock edge during reset would, which
# also carries rst_n through its synchronizer.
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

set reset_set [reset_flops {rst_n hresetn}]
utl::info FLW 1037 "[dict size $reset_set] scan flops are set by reset"

# ===========================================================================
# Order by clock gate and location
# ===========================================================================
# Flops under one clock gate are stitched one after another, since a scan
# hop between two gates' branches shares little of its clock path and the
# derate then fails its hold: stitched by location alone, hold repair ran
# out of buffers at 4,182 on such hops (run tile_route_2). Each gate's flops
# are walked in rows of 2.7 um, the gates in order of their centre.
#
# A synchronizer's second stage directly follows its first stage, so that the
# first stage drives nothing but the second and never ends a chain. Synthesis
# renames the second stage after the output, so it is found by connectivity,
# through the inverter and the reset gate that may stand between them.
proc next_flop {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 3} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[string match SDFH* [[$load getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return [$load getName]
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

proc clock_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc serpentine {block members} {
    set followers {}
    set seconds {}
    dict for {name inst} $members {
        if {[regexp {/stage1\$} $name]} {
            set second [next_flop $inst]
            if {$second eq "" || ![dict exists $members $second]} {
                utl::error FLW 1036 "synchronizer stage $name has no second stage on its clock"
            }
            dict set followers $name $second
            dict set seconds $second 1
        }
    }

    # Units of each gate, {x y flops}
    set gates {}
    dict for {name inst} $members {
        if {[dict exists $seconds $name]} {
            continue
        }
        set box [$inst getBBox]
        set unit [list $name]
        if {[dict exists $followers $name]} {
            lappend unit [dict get $followers $name]
        }
        dict lappend gates [clock_gate $inst] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
    }

    # Gates by centre, bottom to top; rows of each walked from the end nearest
    # to where the last gate stopped
    set centres {}
    dict for {gate units} $gates {
        set sum 0
        foreach unit $units {
            incr sum [lindex $unit 1]
        }
        lappend centres [list $gate [expr {$sum / [llength $units]}]]
    }
    set row_height [expr {round(2.7 * [$block getDbUnitsPerMicron])}]
    set ordered {}
    set from_x 0
    set from_y 0
    foreach entry [lsort -integer -index 1 $centres] {
        set rows {}
        foreach unit [dict get $gates [lindex $entry 0]] {
            dict lappend rows [expr {[lindex $unit 1] / $row_height}] $unit
        }
        set keys [lsort -integer [dict keys $rows]]
        if {abs([lindex $keys 0] * $row_height - $from_y) > abs([lindex $keys end] * $row_height - $from_y)} {
            set keys [lreverse $keys]
        }
        set first_row [lsort -integer -index 0 [dict get $rows [lindex $keys 0]]]
        set forward [expr {abs([lindex $first_row 0 0] - $from_x) <= abs([lindex $first_row end 0] - $from_x)}]
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {!$forward} {
                set row [lreverse $row]
            }
            lappend ordered {*}$row
            set forward [expr {!$forward}]
        }
        lassign [lindex $ordered end] from_x from_y
    }
    return $ordered
}

# Distance of two units {x y flops}
proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc output_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    utl::error FLW 1035 "net [$net getName] has no driver"
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# ===========================================================================
# Stitching
# ===========================================================================
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock chains} $chain_sets {
    set members [dict get $flops $clock]
    set units [serpentine $block $members]
    set total [dict size $members]
    if {$total < [llength $chains]} {
        utl::error FLW 1032 "$total $clock scan flops for [llength $chains] chains"
    }

    # Each chain ends on a flop that reset sets. Gated flops seldom have
    # one, so ungated units that reset sets are kept aside, one from each of
    # as many bands as there are chains, and each chain ends on the one
    # nearest to its last flop.
    set candidates {}
    foreach unit $units {
        if {[clock_gate [dict get $members [lindex $unit 2 0]]] eq ""
            && [dict exists $reset_set [lindex $unit 2 end]]} {
            lappend candidates $unit
        }
    }
    set count [llength $chains]
    if {[llength $candidates] < $count} {
        utl::error FLW 1038 "$clock has [llength $candidates] ungated flops that reset sets for $count chains"
    }
    set candidates [lsort -integer -index 1 $candidates]
    set reserve {}
    for {set band 0} {$band < $count} {incr band} {
        set reserved [lindex $candidates [expr {(2 * $band + 1) * [llength $candidates] / (2 * $count)}]]
        lappend reserve $reserved
        set index [lsearch -exact $units $reserved]
        set units [lreplace $units $index $index]
    }

    # Equal lengths, a synchronizer pair never split
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set lists {}
    set chain_units {}
    set done 0
    foreach unit $units {
        lappend chain_units $unit
        incr done [llength [lindex $unit 2]]
        set index [llength $lists]
        if {$index < $count - 1 && $done >= round(($index + 1) * double($total) / $count)} {
            lappend lists $chain_units
            set chain_units {}
        }
    }
    lappend lists $chain_units

    foreach chain $chains chain_units $lists {
        set best 0
        for {set index 1} {$index < [llength $reserve]} {incr index} {
            if {[distance [lindex $chain_units end] [lindex $reserve $index]] <
                [distance [lindex $chain_units end] [lindex $reserve $best]]} {
                set best $index
            }
        }
        lappend chain_units [lindex $reserve $best]
        set reserve [lreplace $reserve $best $best]
        set names {}
        foreach unit $chain_units {
            lappend names {*}[lindex $unit 2]
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous_gate ""
        set gate_hops 0
        foreach name $names {
            set inst [dict get $members $name]
            set gate [clock_gate $inst]
            if {$name ne [lindex $names 0] && $gate ne $previous_gate} {
                incr gate_hops
            }
            set previous_gate $gate
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst]
        }

        # The chain's last QN replaces the tie that held scan_out in the
        # netlist, behind the port buffer where synthesis put one
        set port [$block findBTerm "scan_out\[$chain\]"]
        set load $port
        set driver [output_pin [$port getNet]]
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set load [[$driver getInst] findITerm A]
        }
        set tied [$load getNet]
        set tie [[output_pin $tied] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            utl::error FLW 1033 "scan_out\[$chain\] was driven by [$tie getName], not a tie cell"
        }
        $load disconnect
        $load connect $previous

        # Other scan outputs may still hang on the same tie
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tied
        }

        set after_reset [expr {![dict get $reset_set [lindex $names end]]}]
        puts $report "chain $chain $clock length [llength $names] gate_hops $gate_hops first [lindex $names 0]\
            last [lindex $names end] out_after_reset $after_reset"
        utl::info FLW 1034 "scan chain $chain on $clock: [llength $names] flops, $gate_hops hops between gates,\
            scan_out $after_reset after reset"
    }
}
close $report
