# ---------------------------------------------------------------------------
# placed_cells.tcl : placed cells of a routed level by kind
# ---------------------------------------------------------------------------
# Usage: SJT_ODB=LEVEL.odb openroad -no_init -exit flow/targets/placed_cells.tcl
# Prints one line a kind, for the specification's table of placed cells.
# Kinds come from the master (macros, taps, fill, ties, clock gates, flops),
# from the net that a buffer or inverter drives (clock buffers), and from
# the instance names that ORFS gives (clkload*, hold*, input*, output*,
# place* and the other repair names); the rest of the buffers and
# inverters are synthesis's.
# Every instance falls in exactly one kind, and the script stops if a
# total does not add up.
if {![info exists ::env(SJT_ODB)]} {
    error "SJT_ODB names no database"
}
read_db $::env(SJT_ODB)
set block [ord::get_db_block]

# A buffer or inverter whose output net is a clock net belongs to a tree
proc sjt_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set kinds {macros taps fill ties flops clock_gates clock_buffers clock_dummy_loads
           hold_buffers port_buffers repair_buffers synthesis_buffers logic}
foreach kind $kinds {
    set count($kind) 0
}
set total 0
foreach inst [$block getInsts] {
    incr total
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    set leaf [lindex [split $name /] end]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAP_* $name] || [string match TAPCELL* $cell]} {
        set kind taps
    } elseif {[$master isFiller] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
        set kind fill
    } elseif {[string match TIE* $cell]} {
        set kind ties
    } elseif {[string match ICG* $cell]} {
        set kind clock_gates
    } elseif {[$master isSequential]} {
        set kind flops
    } elseif {[string match clkload* $leaf]} {
        set kind clock_dummy_loads
    } elseif {[regexp {^(BUF|INV)} $cell] && [sjt_drives_clock $inst]} {
        set kind clock_buffers
    } elseif {[string match hold* $leaf]} {
        set kind hold_buffers
    } elseif {[regexp {^(input|output)[0-9]+$} $leaf]} {
        set kind port_buffers
    } elseif {[regexp {^(place|rebuffer|split|wire|max_cap|max_length|load_slew|gate|sjt_)} $leaf]} {
        set kind repair_buffers
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set kind synthesis_buffers
    } else {
        set kind logic
    }
    incr count($kind)
}
set sum 0
foreach kind $kinds {
    puts [format "%-20s %8d" $kind $count($kind)]
    incr sum $count($kind)
}
set placed [expr {$total - $count(macros) - $count(taps) - $count(fill)}]
puts [format "%-20s %8d" placed_cells $placed]
puts [format "%-20s %8d" instances $total]
if {$sum != $total} {
    error "kinds add up to $sum of $total instances"
}
