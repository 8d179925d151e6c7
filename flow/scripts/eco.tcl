# ---------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed database
# ---------------------------------------------------------------------------

# ===========================================================================
# Extracted timing
# ===========================================================================
# Extraction runs in a session of its own, since extract_parasitics drops
# the router's patches from the database it works on
set_propagated_clock [all_clocks]
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set ::env(ECO_ODB) $::env(RESULTS_DIR)/5_2_route.odb
set ::env(ECO_SPEF) $eco_spef
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(SJT_ROOT)/flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
}

# Setup is judged with scan_en held low, as sign-off's functional mode does,
# since the flow's single constraint set leaves it free and its paths into
# every scan enable would otherwise be repaired at 1.1 GHz. Hold keeps
# scan_en free, so that shift paths are judged too.
set ::sjt_scan_enable [get_ports -quiet scan_en]

proc sjt_functional {held} {
    global sjt_scan_enable
    if {[llength $sjt_scan_enable]} {
        if {$held} {
            set_case_analysis 0 $sjt_scan_enable
        } else {
            unset_case_analysis $sjt_scan_enable
        }
    }
}

# Worst setup and hold over both corners. Hold on direct input paths binds
# at the slow corner, where the derate spreads the clock paths most.
proc sjt_eco_slack {} {
    set setup {}
    set hold {}
    sjt_functional 1
    foreach scene {slow fast} {
        lappend setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    }
    sjt_functional 0
    foreach scene {slow fast} {
        lappend hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

lassign [sjt_eco_slack] setup_before hold_before
set slew_before [sta::max_slew_violation_count]
set figures [open $::env(REPORTS_DIR)/5_3_eco.txt w]
puts $figures [format "%-28s %.1f" setup_wns_before_ps $setup_before]
puts $figures [format "%-28s %.1f" hold_wns_before_ps $hold_before]
puts $figures [format "%-28s %d" slew_violations_before $slew_before]

# ===========================================================================
# Repair
# ===========================================================================
# Only a design that misses timing on extracted parasitics is touched, and
# only by changes of threshold voltage, which keep every cell's layout and
# wires. A detailed route after buffers or resized cells walked the whole
# lane and left 658,853 violations at 30% of its first pass, so repairs that
# need new wires are left to the flow's earlier stages.
if {$setup_before < 0 || $hold_before < 0} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # Setup: each cell on the worst path to a failing endpoint goes one
    # threshold voltage faster (RVT to LVT, LVT to SLVT), round by round,
    # while the share of SLVT cells stays under the plan's 28%. The swaps
    # are made here by swapMaster, since repair_timing's own Vt swap starts
    # incremental global routing, which stopped the tile's round with a
    # segmentation fault in GlobalRouter::addDirtyNet on the routed database.
    # Flops, clock gates and clock-tree cells keep their threshold voltage.
    proc sjt_slvt_share {} {
        set all 0
        set slvt 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
                incr all
                if {$vt eq "SL"} {
                    incr slvt
                }
            }
        }
        expr {$all ? double($slvt) / $all : 0.0}
    }
    proc sjt_setup_swaps {rounds} {
        set db [ord::get_db]
        set swaps 0
        sjt_functional 1
        for {set round 0} {$round < $rounds} {incr round} {
            set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 \
                           -endpoint_path_count 1 -unique_paths_to_endpoint]
            if {![llength $paths] || [sjt_slvt_share] > 0.27} {
                break
            }
            set before $swaps
            foreach path $paths {
                foreach point [get_property $path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output"} {
                        continue
                    }
                    set iterm [sta::sta_to_db_pin $pin]
                    if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
                        continue
                    }
                    if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]
                        || [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
                        set target [$db findMaster $faster]
                        if {$target ne "NULL"} {
                            $inst swapMaster $target
                            incr swaps
                        }
                    }
                }
            }
            if {$swaps == $before} {
                break
            }
        }
        sjt_functional 0
        return $swaps
    }
    puts $figures [format "%-28s %d" setup_swaps [sjt_setup_swaps 3]]
    puts $figures [format "%-28s %.3f" slvt_share_after [sjt_slvt_share]]

    # Repair's smallest buffer outweighs the setup room of some direct input
    # paths, so the driver of each hold endpoint gets the regular threshold
    # voltage instead, and a swap that costs setup is taken back
    proc sjt_hold_endpoints {} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend pins [$path pin]
        }
        return $pins
    }

    set db [ord::get_db]
    set swapped {}
    foreach pin [sjt_hold_endpoints] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $swapped [$inst getName]]
            && [regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} slower]} {
            dict set swapped [$inst getName] $master
            $inst swapMaster [$db findMaster $slower]
        }
    }
    dict for {name master} $swapped {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {[get_property $pin slack_max] < 0} {
                    $inst swapMaster [$db findMaster $master]
                    dict unset swapped $name
                }
            }
        }
    }
    global_connect
    puts $figures [format "%-28s %d" hold_drivers_swapped [dict size $swapped]]
    # Every change must keep the cell's layout, so the wires stay as routed
    # and the extracted parasitics still hold. Neither global nor detailed
    # routing runs here: incremental global routing took the wires of the
    # nets on swapped cells and left them open.
    proc sjt_footprint {master} {
        regsub {_ASAP7_75t_(L|R|SL)$} $master {}
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]
            || [sjt_footprint [dict get $before [$inst getName]]] ne [sjt_footprint [[$inst getMaster] getName]]} {
            utl::error FLW 963 "the ECO round changed the layout of [$inst getName]"
        }
    }

    lassign [sjt_eco_slack] setup_after hold_after
    puts $figures [format "%-28s %.1f" setup_wns_after_ps $setup_after]
    puts $figures [format "%-28s %.1f" hold_wns_after_ps $hold_after]
    puts $figures [format "%-28s %d" slew_violations_after [sta::max_slew_violation_count]]
} else {
    puts $figures "repair                       none needed"
}

# ===========================================================================
# Netlist and supply hygiene
# ===========================================================================
# global_connect skips cells marked dont_touch (ODB-0383), and the tile's
# post-tree step holds every clock buffer so, which left 4,004 supply pins of
# the tile's gated-clock buffers on no net. The hold is lifted around the
# connection only.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend held $inst
            $inst setDoNotTouch 0
            break
        }
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
puts $figures [format "%-28s %d" held_cells_connected [llength $held]]
if {$open_supplies} {
    utl::error FLW 964 "$open_supplies supply pins are on no net after global_connect"
}

# A Verilog netlist cannot hold a cell and a net of one name, and the tile's
# trunk buffers drive nets named after themselves (clk_trunk_0, clk_split,
# clk_branch_u_lane0 and the rest), so such a net takes the suffix _net.
# Names only change, so the wires and the extracted parasitics are kept;
# the final report extracts again under the new names.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        if {[[ord::get_db_block] findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
            utl::error FLW 965 "net $name shares its name with a cell and cannot be renamed"
        }
        incr renamed
    }
}
puts $figures [format "%-28s %d" nets_renamed $renamed]
close $figures
file delete $eco_spef
