# ---------------------------------------------------------------------------
# tile_pins.tcl : tile ports by interface and edge
# ---------------------------------------------------------------------------

# ===========================================================================
# Frozen pins
# ===========================================================================
# Both revisions place their pins from the committed list that
# flow/freeze_pins.py wrote from a base build, so the revisions' pins are
# identical. The rules below made that list. io_placement.tcl calls
# place_pins after this hook, which would count the placed pins against free
# slots and fail, so it is replaced for the session.
if {[info exists ::env(SJT_FROZEN_PINS)]} {
    source $::env(SJT_FROZEN_PINS)
    rename ::place_pins ::sjt_unused_place_pins
    proc ::place_pins {args} {
        utl::report "pins: placed from $::env(SJT_FROZEN_PINS), place_pins skipped"
    }
    return
}

set block [ord::get_db_block]

# ===========================================================================
# Port groups
# ===========================================================================
set groups {ingress {} egress {} fabric {} scan {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob -- $name {
        clk     { continue }
        ing_*   { dict lappend groups ingress $name }
        egr_*   { dict lappend groups egress $name }
        scan_*  { dict lappend groups scan $name }
        default { dict lappend groups fabric $name }
    }
}

# ===========================================================================
# Edges
# ===========================================================================
# Stream pins face the mouths of the channels, AHB-Lite, hclk and the resets
# stand on the south edge within the spine, the core clock at its middle
lassign $::env(TILE_INGRESS_BAND) ingress_low ingress_high
lassign $::env(TILE_EGRESS_BAND) egress_low egress_high
lassign $::env(TILE_SPINE_BAND) spine_low spine_high
lassign $::env(TILE_CLOCK_BAND) clock_low clock_high

set_io_pin_constraint -pin_names [dict get $groups ingress] -region left:$ingress_low-$ingress_high
set_io_pin_constraint -pin_names [dict get $groups egress] -region right:$egress_low-$egress_high
set_io_pin_constraint -pin_names clk -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names [dict get $groups fabric] -region bottom:$spine_low-$spine_high
set_io_pin_constraint -pin_names [dict get $groups scan] -region top:$spine_low-$spine_high

dict for {group names} $groups {
    utl::info FLW 1020 "[llength $names] $group pins"
}

# ===========================================================================
# Power straps at the edges
# ===========================================================================
# The grid's straps run to within 0.1 um of the die edge, and the pin placer
# does not see them: in run tile_route_3 four scan inputs on the north edge
# lay on or beside M5 straps and three egress pins on the east edge beside
# M6 straps, which left 9 shorts and spacing errors that detailed routing
# could not remove. Each strap that reaches an edge on a pin layer keeps its
# stretch of that edge, with 0.2 um beside it, free of pins.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round(0.2 * $dbu)}]
set reach [expr {round(1.0 * $dbu)}]
set pin_layers [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V)]
set excluded {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 1021 "no $net_name net for the pin exclusions"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [lsearch -exact $pin_layers [[$box getTechLayer] getName]] < 0} {
                continue
            }
            set x0 [expr {([$box xMin] - $margin) / double($dbu)}]
            set x1 [expr {([$box xMax] + $margin) / double($dbu)}]
            set y0 [expr {([$box yMin] - $margin) / double($dbu)}]
            set y1 [expr {([$box yMax] + $margin) / double($dbu)}]
            # An upright strap meets the north and south edges, a level one
            # the east and west edges
            if {[$box getDY] > [$box getDX]} {
                if {[$box yMax] > [$die yMax] - $reach} {
                    lappend excluded [format "top:%.3f-%.3f" $x0 $x1]
                }
                if {[$box yMin] < [$die yMin] + $reach} {
                    lappend excluded [format "bottom:%.3f-%.3f" $x0 $x1]
                }
            } else {
                if {[$box xMax] > [$die xMax] - $reach} {
                    lappend excluded [format "right:%.3f-%.3f" $y0 $y1]
                }
                if {[$box xMin] < [$die xMin] + $reach} {
                    lappend excluded [format "left:%.3f-%.3f" $y0 $y1]
                }
            }
        }
    }
}
set excluded [lsort -unique $excluded]
if {![llength $excluded]} {
    utl::error FLW 1022 "no power strap reaches a die edge on [join $pin_layers ,]"
}
foreach interval $excluded {
    append ::env(PLACE_PINS_ARGS) " -exclude $interval"
}
utl::info FLW 1023 "[llength $excluded] stretches of the edges under power straps kept free of pins"
