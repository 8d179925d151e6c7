# ---------------------------------------------------------------------------
# pre_cts.tcl : clock gates, tile trunk, lane branches and tap nets
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ===========================================================================
# SRAM clock pins
# ===========================================================================
# The tree builder would give the window SRAMs a macro tree of their own,
# clocked well before the registers. Their clock pins leave the net here and
# post_cts.tcl hangs them on the register tree. The lanes stay on the trunk.
set ::sjt_macro_clock_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "sjt_lane"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        lappend ::sjt_macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 1100 "[llength $::sjt_macro_clock_pins] SRAM clock pins taken off the root"

# ===========================================================================
# Clock gates
# ===========================================================================
# A gate that drives its own subtree sits that subtree's delay ahead of the
# registers that launch its enable, and the enable path loses it. Each gate
# on clk therefore drives its registers directly from beside them: its
# registers are split into groups small enough for one strong gate within
# the clock slew limit, and each group gets a clone of the gate at its
# centre. The delay that brings the registers to the lanes' arrival then
# sits above the gate, where post_cts.tcl puts it.
#
# A gate's clones share one branch buffer. Scan chains hop between their
# groups, and clones on separate branches of the tree would share no clock
# path below the trunk, which more than doubled the hold buffers.
set gate_cell     ICGx5_ASAP7_75t_L
set gate_branch   BUFx12f_ASAP7_75t_L
set gate_loads    12
set gate_span_um  48.0

# Groups of at most limit pins, by cuts across the longer side of the pins'
# box. Groups stay near equal in size, so that the clones' own delays match
# and post_cts.tcl adds no delay between them; only a group wider than span
# um of half-perimeter is halved again.
proc sjt_gate_groups {points limit span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    set parts [expr {($count + $limit - 1) / $limit}]
    if {$parts < 2 && $width + $height > $span && $count > 1} {
        set parts 2
    }
    if {$parts < 2} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set first [expr {round($count * ($parts / 2) / double($parts))}]
    return [concat \
        [sjt_gate_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
        [sjt_gate_groups [lrange $sorted $first end] $limit $span]]
}

set clock_net [[$block findBTerm clk] getNet]
set gate_master [[ord::get_db] findMaster $gate_cell]
set branch_master [[ord::get_db] findMaster $gate_branch]
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
    }
}

set ::sjt_gated_nets {}
set clones 0
set branches 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set points {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    if {![llength $points]} continue

    $gate swapMaster $gate_master
    set groups [sjt_gate_groups $points $gate_loads $gate_span_um]
    set drivers {}
    set index 0
    foreach group $groups {
        if {$index == 0} {
            set driver $gate
            set net $gated
        } else {
            set driver [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                set input [[$gate findITerm $pin] getNet]
                if {$input ne "NULL"} {
                    [$driver findITerm $pin] connect $input
                }
            }
            [$driver findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        set xs [lmap point $group {lindex $point 1}]
        set ys [lmap point $group {lindex $point 2}]
        set x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $driver setPlacementStatus PLACED
        lappend drivers [list $driver $x $y]
        lappend ::sjt_gated_nets [$net getName]
        incr index
    }
    if {[llength $drivers] < 2} continue

    # Branch buffer at the centre of the gates
    set branch [odb::dbInst_create $block $branch_master "[$gate getName]_branch"]
    set branch_net [odb::dbNet_create $block "[$gate getName]_branch"]
    $branch_net setSigType CLOCK
    foreach entry $drivers {
        set iterm [[lindex $entry 0] findITerm CLK]
        $iterm disconnect
        $iterm connect $branch_net
    }
    [$branch findITerm A] connect $clock_net
    [$branch findITerm Y] connect $branch_net
    set x [expr {[::tcl::mathop::+ {*}[lmap entry $drivers {lindex $entry 1}]] / [llength $drivers]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap entry $drivers {lindex $entry 2}]] / [llength $drivers]}]
    $branch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $branch setPlacementStatus PLACED
    lappend ::sjt_gated_nets [$branch_net getName]
    incr branches
}
utl::info FLW 1104 "[llength $gates] clock gates on clk, $clones clones on $branches branch buffers"

# ===========================================================================
# Trunk buffers
# ===========================================================================
# Each buffer takes the given loads off its input net and drives them on a
# net of its own name
proc sjt_clock_buffer {name master input loads x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 1101 "no clock buffer $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm $loads {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# South edge of the halo of the macro over a point, if any
proc sjt_in_macro {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($::env(TILE_HALO) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $dbu > [$box xMin] - $halo && $x * $dbu < [$box xMax] + $halo
            && $y * $dbu > [$box yMin] - $halo && $y * $dbu < [$box yMax] + $halo} {
            return [expr {([$box yMin] - $halo) / double($dbu)}]
        }
    }
    return ""
}

set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx24_ASAP7_75t_L
set tree_cell BUFx12f_ASAP7_75t_L
set segment_um 75.0

set port [$block findBTerm clk]
set root [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# Loads of the clock pin: lane clock pins, top registers and clock gates
set lane_pins {}
set top_loads {}
foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sjt_lane"} {
        lappend lane_pins $iterm
    } else {
        lappend top_loads $iterm
    }
}
if {[llength $lane_pins] != 4} {
    utl::error FLW 1102 "[llength $lane_pins] lane clock pins on $root"
}

# ===========================================================================
# Trunk up the spine
# ===========================================================================
# One buffer stands beside the pin, the others split the run to the center
# into segments of at most 75 um. A buffer that would fall on a window SRAM
# moves south of its halo.
set trunk_y [list [expr {$pin_y + 2.0}]]
set run [expr {$center_y - $pin_y}]
set segments [expr {int(ceil($run / $segment_um))}]
for {set index 1} {$index < $segments} {incr index} {
    set y [expr {$pin_y + $run * $index / $segments}]
    set moved [sjt_in_macro $pin_x $y]
    if {$moved ne ""} {
        set y [expr {$moved - 1.0}]
    }
    lappend trunk_y $y
}

set net $root
set index 0
foreach y $trunk_y {
    set net [sjt_clock_buffer clk_trunk_$index $trunk_cell $net [$net getITerms] $pin_x $y]
    incr index
}

# The split buffer at the tile's center feeds four equal lane branches and
# the top's own tap
set split [sjt_clock_buffer clk_split $trunk_cell $net [$net getITerms] $center_x $center_y]

# ===========================================================================
# Lane branches
# ===========================================================================
# Each branch buffer stands just inside the spine beside its lane's clock
# pin. The pins lie symmetric about the center, so the branches are equal.
set halo $::env(TILE_HALO)
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $lane_pins] {
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x < $center_x} {
        set x [expr {$x + $halo + 1.0}]
    } else {
        set x [expr {$x - $halo - 1.0}]
    }
    set lane [[$iterm getInst] getName]
    sjt_clock_buffer clk_branch_$lane $branch_cell $split [list $iterm] $x $y
}

# ===========================================================================
# Top tap
# ===========================================================================
# The top's registers and clock gates hang on one tap beside the split. Its
# delay to the lanes' register arrival is made up after the tree.
set top_tap [sjt_clock_buffer clk_top $trunk_cell $split $top_loads $center_x [expr {$center_y - 1.0}]]
set ::sjt_top_tap clk_top

# ===========================================================================
# Tree builder arguments
# ===========================================================================
# Only the tap, hclk and any gated net not split above get trees, so the
# trunk, the branches and the gates' own nets are kept as placed. Net names
# go as one string, because escaped names would be braced in a Tcl list.
set tree_nets [list [$top_tap getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [$gated getName] ni $::sjt_gated_nets} {
        lappend tree_nets [$gated getName]
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $tree_cell \
    -clk_nets [join $tree_nets " "]]
utl::info FLW 1103 "trunk of [llength $trunk_y] buffers and split, [llength $tree_nets] nets for the tree builder"
