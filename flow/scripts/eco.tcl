# ---------------------------------------------------------------------------
# eco.tcl : last timing repair on the routed database
# ---------------------------------------------------------------------------

# ===========================================================================
# Net names
# ===========================================================================
# A Verilog netlist cannot hold a cell and a net of one name, and the tile's
# trunk buffers drive nets named after themselves (clk_trunk_0, clk_split,
# clk_branch_u_lane0 and the rest), so such a net takes the suffix _net.
# This comes first, because a SPEF reader takes such a net's inner nodes
# for pins of the cell (STA-1652) and loses part of its parasitics.
set block [ord::get_db_block]
set db [ord::get_db]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
            utl::error FLW 965 "net $name shares its name with a cell and cannot be renamed"
        }
        incr renamed
    }
}

# ===========================================================================
# Extracted timing
# ===========================================================================
# Extraction runs in a session of its own, since extract_parasitics drops
# the router's patches from the database it works on
set_propagated_clock [all_clocks]
set ::sjt_eco_odb  $::env(RESULTS_DIR)/5_3_eco.odb
set ::sjt_eco_spef $::env(RESULTS_DIR)/5_3_eco.spef

proc sjt_extract {odb} {
    set ::env(ECO_ODB) $odb
    set ::env(ECO_SPEF) $::sjt_eco_spef
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
        $::env(SJT_ROOT)/flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::sjt_eco_spef
    }
}

if {$renamed} {
    write_db $::sjt_eco_odb
    sjt_extract $::sjt_eco_odb
} else {
    sjt_extract $::env(RESULTS_DIR)/5_2_route.odb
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

# Worst setup and hold of each corner. Hold on direct input paths binds
# at the slow corner, where the derate spreads the clock paths most.
proc sjt_eco_slack {} {
    set slack {}
    sjt_functional 1
    foreach scene {slow fast} {
        dict set slack setup_$scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    }
    sjt_functional 0
    foreach scene {slow fast} {
        dict set slack hold_$scene [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    }
    return $slack
}

proc sjt_eco_figures {figures stage} {
    set slack [sjt_eco_slack]
    dict for {check value} $slack {
        puts $figures [format "%-28s %.1f" ${check}_${stage}_ps $value]
    }
    puts $figures [format "%-28s %d" slew_violations_$stage [sta::max_slew_violation_count]]
    return $slack
}

# A level's own setting, read back from the environment that the stage
# started with where the stage has erased it; empty where the level has none
proc sjt_level_setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    set value {}
    set environ [open /proc/[pid]/environ rb]
    foreach entry [split [read $environ] \0] {
        regexp "^${name}=(.*)\$" $entry -> value
    }
    close $environ
    return $value
}

# Hold from a hardened lane: the lane's Liberty view has one arc from its
# clock pin to each output, which serves setup and hold alike, while flat
# timing derates each of the lane's own tree and data cells at the early
# corner. Run release_1 read lane 0's flush outputs into the first merge
# skid 17.2 ps later through the view (arc 370.6 ps at 1.0, 352.1 ps after
# the early derate) than flat timing did through the lane's cells (335.2 ps),
# so the view's hold of +9.6 ps was -7.6 ps flat. For this round's hold
# figures and repair only, a level with lanes derates the lanes' arcs by
# SJT_ECO_LANE_EARLY_DERATE in place of the constraints' 0.95, which takes
# some 18 ps off such a path. Sign-off reads its own constraints.
set lane_early_derate [sjt_level_setting SJT_ECO_LANE_EARLY_DERATE]
set sjt_lanes [get_cells -quiet -filter "ref_name==sjt_lane" *]
if {$lane_early_derate ne {}} {
    if {![string is double -strict $lane_early_derate] || ![llength $sjt_lanes]} {
        utl::error FLW 980 "lane early derate '$lane_early_derate' on [llength $sjt_lanes] lanes"
    }
    set_timing_derate -early -cell_delay $lane_early_derate $sjt_lanes
}

set figures [open $::env(REPORTS_DIR)/5_3_eco.txt w]
fconfigure $figures -buffering line
puts $figures [format "%-28s %d" nets_renamed $renamed]
if {$lane_early_derate ne {}} {
    puts $figures [format "%-28s %.3f" lane_early_derate $lane_early_derate]
}
set slack_before [sjt_eco_figures $figures before]
set setup_before [tcl::mathfunc::min [dict get $slack_before setup_slow] [dict get $slack_before setup_fast]]
set hold_before  [tcl::mathfunc::min [dict get $slack_before hold_slow] [dict get $slack_before hold_fast]]

# The route stage erases HOLD_SLACK_MARGIN before this hook runs, so the
# value is read back from the environment that the stage started with
if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
    set hold_margin $::env(HOLD_SLACK_MARGIN)
} else {
    set environ [open /proc/[pid]/environ rb]
    foreach entry [split [read $environ] \0] {
        regexp {^HOLD_SLACK_MARGIN=(.*)$} $entry -> hold_margin
    }
    close $environ
}
if {![info exists hold_margin] || ![string is double -strict $hold_margin]} {
    utl::error FLW 966 "HOLD_SLACK_MARGIN is not set for the ECO round"
}
puts $figures [format "%-28s %.1f" hold_margin_ps $hold_margin]

# ===========================================================================
# Threshold voltages
# ===========================================================================
# Swaps between threshold voltages keep every cell's layout and wires, so
# they are made before incremental global routing starts to watch the
# database: it would strip the wires of every net on a swapped cell.
set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Setup: each cell on the worst path to a failing endpoint goes one
# threshold voltage faster (RVT to LVT, LVT to SLVT), round by round, while
# the share of SLVT cells stays under the plan's 28%. The swaps are made
# here by swapMaster, since repair_timing's own Vt swap stopped the tile's
# round with a segmentation fault in GlobalRouter::addDirtyNet. Flops,
# clock gates and clock-tree cells keep their threshold voltage.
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

proc sjt_hold_endpoints {} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [$path pin]
    }
    return $pins
}

if {$setup_before < 0} {
    puts $figures [format "%-28s %d" setup_swaps [sjt_setup_swaps 3]]
    puts $figures [format "%-28s %.3f" slvt_share_after [sjt_slvt_share]]
}

# Hold: the driver of each failing endpoint first gets the regular
# threshold voltage, which costs no wire, and a swap that costs setup is
# taken back
if {$hold_before < 0} {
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
    puts $figures [format "%-28s %d" hold_drivers_swapped [dict size $swapped]]
}

# ===========================================================================
# Hold buffers
# ===========================================================================
# Buffers are inserted at both corners up to the flow's hold margin, with
# scan_en free. Only new and resized cells are legalized, and only the
# nets on their pins lose their wires and are routed again.
proc sjt_footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

# Identity and size of every net's wire, to find the nets that lost or
# changed their wires
proc sjt_wiring {} {
    set wiring {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wiring [$net getName] {}
        } else {
            dict set wiring [$net getName] [list [$wire getId] [$wire length] [$wire count]]
        }
    }
    return $wiring
}

# Slew: a faster flavour has a larger input capacitance, so the setup
# swaps can push a shared driver over its slew limit (29 pins of one select
# net in run tile_signoff_3). Those drivers are repaired with the hold
# buffers, and their new and resized cells are placed and routed with them.
set slew_after_swaps [sta::max_slew_violation_count]
puts $figures [format "%-28s %d" slew_violations_after_swaps $slew_after_swaps]
# The stage erases SLEW_MARGIN too, so it is read back like the hold margin
if {[info exists ::env(SLEW_MARGIN)]} {
    set slew_margin $::env(SLEW_MARGIN)
} else {
    set environ [open /proc/[pid]/environ rb]
    foreach entry [split [read $environ] \0] {
        regexp {^SLEW_MARGIN=(.*)$} $entry -> slew_margin
    }
    close $environ
}
if {![info exists slew_margin] || ![string is double -strict $slew_margin]} {
    utl::error FLW 975 "SLEW_MARGIN is not set for the ECO round"
}

# Clock slew: sign-off limits the slew at the tree's sinks (registers, clock
# gates, SRAMs and lanes, not the tree's own buffers) at the typical corner,
# which this round does not load. The slow corner's limit is derived from it
# by the slew ratio between the corners (SJT_CLOCK_SLEW_SLOW_PS). A clock net
# with a sink over it gets a stronger driver of the same threshold voltage.
# A window SRAM's clock pin on a register leaf put one leaf 5.0 ps over at
# the typical corner in run tile_signoff_4.
set environ [open /proc/[pid]/environ rb]
foreach entry [split [read $environ] \0] {
    regexp {^SJT_CLOCK_SLEW_SLOW_PS=(.*)$} $entry -> clock_slew_limit
}
close $environ
if {[info exists ::env(SJT_CLOCK_SLEW_SLOW_PS)]} {
    set clock_slew_limit $::env(SJT_CLOCK_SLEW_SLOW_PS)
}
if {![info exists clock_slew_limit] || ![string is double -strict $clock_slew_limit]} {
    utl::error FLW 977 "SJT_CLOCK_SLEW_SLOW_PS is not set for the ECO round"
}

proc sjt_clock_slew_over {limit} {
    set over {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set worst 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"
                || [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                continue
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $limit} {
            dict set over [[$driver getInst] getName] $worst
        }
    }
    return $over
}

set ::sjt_clock_buffers {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc sjt_clock_upsize {over} {
    set clock_buffers $::sjt_clock_buffers
    set db [ord::get_db]
    set upsized 0
    dict for {name worst} $over {
        set inst [[ord::get_db_block] findInst $name]
        if {![regexp {^(BUF[^_]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavour]} {
            utl::warn FLW 978 "clock driver $name ([[$inst getMaster] getName]) is no buffer, slew [format %.1f $worst] ps"
            continue
        }
        set next [lindex $clock_buffers [expr {[lsearch -exact $clock_buffers $size] + 1}]]
        if {$next eq "" || [lsearch -exact $clock_buffers $size] < 0} {
            utl::warn FLW 979 "clock driver $name is [[$inst getMaster] getName] already, slew [format %.1f $worst] ps"
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster ${next}${flavour}]
        $inst setDoNotTouch $held
        utl::info FLW 990 "clock driver $name to ${next}${flavour}, worst sink slew [format %.1f $worst] ps"
        incr upsized
    }
    return $upsized
}

set clock_slew_over [sjt_clock_slew_over $clock_slew_limit]
puts $figures [format "%-28s %.1f" clock_slew_limit_slow_ps $clock_slew_limit]
puts $figures [format "%-28s %d" clock_nets_over_before [dict size $clock_slew_over]]

# Hold buffers are added when hold after the swaps is below the window,
# SJT_ECO_HOLD_WINDOW_PS, which is the flow's hold margin unless the level
# sets it. The lane sets 0: in run lane_route_8 its worst hold after the
# swaps, +2.9 ps at a direct input register, did not move with 60 buffers,
# while their route left 191 markers and 72 nets without wires.
set hold_window $hold_margin
set environ [open /proc/[pid]/environ rb]
foreach entry [split [read $environ] \0] {
    regexp {^SJT_ECO_HOLD_WINDOW_PS=(.*)$} $entry -> hold_window
}
close $environ
if {[info exists ::env(SJT_ECO_HOLD_WINDOW_PS)]} {
    set hold_window $::env(SJT_ECO_HOLD_WINDOW_PS)
}
if {![string is double -strict $hold_window]} {
    utl::error FLW 978 "SJT_ECO_HOLD_WINDOW_PS '$hold_window' is no number"
}
set slack_swapped [sjt_eco_slack]
set hold_swapped [tcl::mathfunc::min [dict get $slack_swapped hold_slow] [dict get $slack_swapped hold_fast]]
puts $figures [format "%-28s %.1f" hold_after_swaps_ps $hold_swapped]
puts $figures [format "%-28s %.1f" hold_window_ps $hold_window]

# Setup left after the swaps is repaired by sizing and buffering, up to
# SJT_ECO_SETUP_MARGIN_PS, where the level sets it. The final tile's merge
# paths kept -21.7 ps after three rounds of swaps in run release_1, with
# about half their cells SLVT already: most of what is left is wire, behind
# select buffers of fanout 60 and 69 that span the merge node. New and
# resized cells are placed and routed with the hold buffers. Pin swaps and
# gate clones would move loads between nets that keep their wires, buffer
# removal would merge nets, and a threshold-voltage swap inside
# repair_timing crashed the round before, so those moves are left out.
set setup_margin [sjt_level_setting SJT_ECO_SETUP_MARGIN_PS]
if {$setup_margin ne {} && ![string is double -strict $setup_margin]} {
    utl::error FLW 981 "SJT_ECO_SETUP_MARGIN_PS '$setup_margin' is no number"
}
set setup_swapped [tcl::mathfunc::min [dict get $slack_swapped setup_slow] [dict get $slack_swapped setup_fast]]
puts $figures [format "%-28s %.1f" setup_after_swaps_ps $setup_swapped]
set setup_repair [expr {$setup_margin ne {} && $setup_swapped < $setup_margin}]
if {$setup_margin ne {}} {
    puts $figures [format "%-28s %.1f" setup_margin_ps $setup_margin]
}

set rerouted 0
if {$hold_swapped < $hold_window || $slew_after_swaps > 0 || [dict size $clock_slew_over] || $setup_repair} {
    set rerouted 1
    set_dont_use $::env(DONT_USE_CELLS)
    set wiring_start [sjt_wiring]
    global_route -start_incremental -allow_congestion
    sjt_functional 0
    set clock_upsized 0
    for {set round 0} {$round < 3 && [dict size $clock_slew_over]} {incr round} {
        incr clock_upsized [sjt_clock_upsize $clock_slew_over]
        set clock_slew_over [sjt_clock_slew_over $clock_slew_limit]
    }
    puts $figures [format "%-28s %d" clock_drivers_upsized $clock_upsized]
    puts $figures [format "%-28s %d" clock_nets_over_after [dict size $clock_slew_over]]
    if {$slew_after_swaps > 0} {
        repair_design -slew_margin $slew_margin -verbose
        puts $figures [format "%-28s %d" slew_violations_after_repair [sta::max_slew_violation_count]]
    }
    if {$setup_repair} {
        sjt_functional 1
        repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -repair_tns 100 -verbose
        set slack_repaired [sjt_eco_slack]
        puts $figures [format "%-28s %.1f" setup_after_repair_ps \
                           [tcl::mathfunc::min [dict get $slack_repaired setup_slow] [dict get $slack_repaired setup_fast]]]
        sjt_functional 0
    }
    repair_timing -hold -hold_margin $hold_margin -verbose

    # repair_timing -hold can leave an endpoint behind (RSZ-0064). Each one
    # that still misses gets a buffer of its own where 30 ps of setup room
    # allows it.
    set leftovers 0
    foreach pin [sjt_hold_endpoints] {
        if {[get_property $pin slack_max] < 30} {
            continue
        }
        utl::info FLW 974 "hold leftover [get_full_name $pin]: hold [format %.1f [get_property $pin slack_min]] ps,\
            setup [format %.1f [get_property $pin slack_max]] ps"
        insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins [list $pin] \
            -buffer_name eco_hold_$leftovers -net_name eco_hold_net_$leftovers
        incr leftovers
    }

    set moved {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            dict set moved $name $inst
        } elseif {[sjt_footprint [dict get $masters_before $name]] ne [sjt_footprint [[$inst getMaster] getName]]} {
            dict set moved $name $inst
            incr resized
        }
    }
    puts $figures [format "%-28s %d" hold_buffers [expr {[dict size $moved] - $resized}]]
    puts $figures [format "%-28s %d" hold_leftover_buffers $leftovers]
    puts $figures [format "%-28s %d" cells_resized $resized]

    # Legalize the new and resized cells only
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # A new cell that abuts another joins its row group in the router's pin
    # access, and a hold buffer beside a scan flop left the flop's SE pin
    # without an access point (DRT-1231 in run tile_route_6). New and
    # resized cells keep one site clear on either side.
    dict for {name inst} $moved {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    dict for {name inst} $moved {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Incremental routing of the changed nets
    set changed {}
    dict for {name inst} $moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }

    # Nets whose pins the router found without access point in an earlier
    # attempt of this stage are routed anew as well (see below)
    set ::sjt_reroute_file $::env(RESULTS_DIR)/5_3_eco_reroute.txt
    set reroute_earlier 0
    if {[file exists $::sjt_reroute_file]} {
        set stream [open $::sjt_reroute_file]
        foreach name [split [string trim [read $stream]] \n] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 951 "net $name of [file tail $::sjt_reroute_file] is not in the database"
            }
            dict set changed $name $net
            incr reroute_earlier
        }
        close $stream
    }
    puts $figures [format "%-28s %d" nets_rerouted_for_access $reroute_earlier]
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set route_start [clock milliseconds]
    global_route -end_incremental -allow_congestion

    # The global router also strips the nets whose pins repair touched and
    # then restored, so those are routed again too
    set stripped 0
    dict for {name wiring} [sjt_wiring] {
        if {$wiring eq {} && [dict exists $wiring_start $name] && [dict get $wiring_start $name] ne {}
            && ![dict exists $changed $name]} {
            dict set changed $name [$block findNet $name]
            incr stripped
        }
    }
    if {$stripped > [dict size $changed] / 2} {
        utl::error FLW 967 "incremental global routing stripped $stripped nets off the ECO"
    }
    puts $figures [format "%-28s %d" nets_stripped_by_repair $stripped]
    puts $figures [format "%-28s %d" nets_rerouted [dict size $changed]]

    # The changed nets are routed by the detailed router on the routed
    # database, with every other net's wire in place and visible: the
    # router keeps a wire unless a marker stands on it. An earlier form held
    # the nets away from the change as special nets so that the router saw
    # the changed nets only, but its first pass still walked the whole tile
    # (14 minutes in run tile_route_6).
    set wiring_before [sjt_wiring]

    # The router writes back access points only for the pins it accessed,
    # and stopped in dbITerm::setAccessPoint (SIGSEGV) on the routed
    # database's older ones, so those are cleared first
    set access_slots 0
    set masters {}
    foreach inst [$block getInsts] {
        set access_slots [expr {max($access_slots, [$inst getPinAccessIdx] + 1)}]
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set slot 0} {$slot < $access_slots} {incr slot} {
                    $mpin clearPinAccess $slot
                }
            }
        }
    }
    foreach access_point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access_point
    }

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1

    # A routed net that the round did not change can stop the route with a
    # pin whose access points all lie outside the router's window
    # (DRT-1231, seen at both levels). The router keeps its own copy of the
    # design within a session, so such nets are listed for the next attempt
    # of the stage, which destroys their wires with the changed nets'. The
    # same pin stopped the route with the other nets held and with them
    # visible (run tile_route_6).
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set route_log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
        if {![string match *DRT-1231* $message] || $pins eq {}} {
            error $message
        }
        set stream [open $::sjt_reroute_file a]
        foreach {line pin} $pins {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ {}} $pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 952 "pin $pin of DRT-1231 is not in the database"
            }
            puts $stream [[$iterm getNet] getName]
            utl::warn FLW 953 "$pin had no access point, its net [[$iterm getNet] getName] is routed anew next time"
        }
        close $stream
        utl::error FLW 954 "the ECO route stopped on [expr {[llength $pins] / 2}] pins without access point,\
            listed in [file tail $::sjt_reroute_file] for the next attempt"
    }
    set violations [detailed_route_num_drvs]
    set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

    # No net that had a wire may be left without one. Unchanged nets that
    # the router rewired are counted.
    set open {}
    set rewired 0
    dict for {name wiring} [sjt_wiring] {
        if {$wiring eq {} && [dict exists $wiring_start $name] && [dict get $wiring_start $name] ne {}} {
            lappend open $name
        } elseif {![dict exists $changed $name]
                  && [dict exists $wiring_before $name] && [dict get $wiring_before $name] ne $wiring} {
            incr rewired
        }
    }
    if {[llength $open]} {
        utl::error FLW 972 "after the ECO route [llength $open] nets have no wire, [lindex $open 0] first"
    }
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log]
    puts $figures [format "%-28s %d" unchanged_nets_rewired $rewired]
    puts $figures [format "%-28s %d" router_violations $violations]
    puts $figures [format "%-28s %d" antenna_violations $antennas]
    puts $figures [format "%-28s %.0f" route_wall_s $route_seconds]
    utl::info FLW 968 "ECO route: [dict size $changed] nets routed again, $rewired unchanged nets\
        rewired, $violations violations, $antennas antenna violations, [format %.0f $route_seconds] s"
    if {$violations || $antennas} {
        utl::error FLW 969 "the ECO route left $violations violations and $antennas antenna violations"
    }
}

# The figures after the round read rewired nets extracted again
if {$setup_before < 0 || $rerouted} {
    if {$rerouted} {
        write_db $::sjt_eco_odb
        sjt_extract $::sjt_eco_odb
    }
    set slack_after [sjt_eco_figures $figures after]

    # The route of the changed nets costs the repaired paths some setup
    # (the final tile's merge paths, repaired to +5.8 ps, read -2.2 ps
    # once routed in run tile_eco_1). Where the level repairs setup and the
    # routed figure misses, the cells on each failing path go one threshold
    # voltage faster again, which keeps every wire.
    set setup_after [tcl::mathfunc::min [dict get $slack_after setup_slow] [dict get $slack_after setup_fast]]
    if {$rerouted && $setup_margin ne {} && $setup_after < 0} {
        puts $figures [format "%-28s %d" setup_swaps_late [sjt_setup_swaps 3]]
        puts $figures [format "%-28s %.3f" slvt_share_late [sjt_slvt_share]]
        set slack_after [sjt_eco_figures $figures after_setup_swaps]
    }

    # The buffers and their route can leave a hold miss of a few ps (-1.5 ps
    # at the fast corner on a scan path in run tile_route_7). The driver of
    # each such endpoint goes one threshold voltage slower where its setup
    # allows, which keeps every wire.
    set hold_after [tcl::mathfunc::min [dict get $slack_after hold_slow] [dict get $slack_after hold_fast]]
    if {$rerouted && $hold_after < 0} {
        set late_swaps 0
        foreach pin [sjt_hold_endpoints] {
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]
                && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
                continue
            }
            $inst swapMaster [$db findMaster $slower]
            set output [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
            if {[get_property $output slack_max] < 0} {
                $inst swapMaster [$db findMaster $master]
                continue
            }
            incr late_swaps
        }
        puts $figures [format "%-28s %d" hold_drivers_swapped_late $late_swaps]
        sjt_eco_figures $figures after_swaps
    }
} else {
    puts $figures "repair                       none needed"
}

# ===========================================================================
# Supply hygiene
# ===========================================================================
# global_connect skips cells marked dont_touch (ODB-0383), and the tile's
# post-tree step holds every clock buffer so, which left 4,004 supply pins of
# the tile's gated-clock buffers on no net. The hold is lifted around the
# connection only. New hold buffers get their supplies here too.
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

close $figures
file delete $::sjt_eco_spef $::sjt_eco_odb
