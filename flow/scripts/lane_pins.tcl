# ---------------------------------------------------------------------------
# lane_pins.tcl : every lane port on the spine-facing edge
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
lassign $::env(LANE_DIE_AREA) die_x0 die_y0 die_x1 die_y1

# The spine is east in the lane's own frame, and the tile's center lies
# beyond its north end, where the clock and the inputs go
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {$name eq "clk"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

set middle [expr {($die_y0 + $die_y1) / 2}]
set clock_low [expr {$die_y1 - 3.0}]
set clock_high [expr {$die_y1 - 1.0}]
set output_low [expr {$die_y0 + 1.0}]

set_io_pin_constraint -pin_names clk -region right:$clock_low-$clock_high
set_io_pin_constraint -pin_names $inputs -region right:$middle-$clock_low
set_io_pin_constraint -pin_names $outputs -region right:$output_low-$middle
