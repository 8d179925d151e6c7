# ---------------------------------------------------------------------------
# bumps.tcl : bump feed points on the tile's M9 straps
# ---------------------------------------------------------------------------
read_db $::env(SJT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ===========================================================================
# Bump array
# ===========================================================================
# Each rail has a square array of 16 um pads at a 43.2 um pitch, and the
# VSS array is offset from the VDD array by half a pitch in both directions.
# A pad feeds every strap of its own rail that lies whole under it, at
# points 4 um apart along the strap.
set pad_um 16.0
set bump_pitch 43.2
set point_step_um 4.0
set layer_name M9
set files {signoff/sjt_tile.toml signoff/sjt_tile_final.toml}

set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ===========================================================================
# Straps of each rail
# ===========================================================================
# A strap is kept by its center line across, its extent along and its width
proc sjt_straps {net layer_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            if {$height > $width} {
                lappend straps [list V [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                    [expr {$width / double($dbu)}]]
            } else {
                lappend straps [list H [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                    [expr {$height / double($dbu)}]]
            }
        }
    }
    return [lsort -real -index 1 -unique $straps]
}

set rails {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "bumps: no net $name"
    }
    set straps [sjt_straps $net $layer_name]
    if {[llength $straps] < 2} {
        error "bumps: $name has [llength $straps] straps on $layer_name"
    }
    dict set rails $name $straps
}

set first [lindex [dict get $rails VDD] 0]
set second [lindex [dict get $rails VDD] 1]
set direction [lindex $first 0]
set strap_pitch [expr {[lindex $second 1] - [lindex $first 1]}]
set straps_per_bump [expr {round($bump_pitch / $strap_pitch)}]
if {$straps_per_bump < 1 || abs($straps_per_bump * $strap_pitch - $bump_pitch) > 0.001} {
    error "bumps: the bump pitch $bump_pitch is no multiple of the strap pitch $strap_pitch"
}
if {$direction eq "V"} {
    set along_low $die_y0
    set along_high $die_y1
    set across_low $die_x0
    set across_high $die_x1
} else {
    set along_low $die_x0
    set along_high $die_x1
    set across_low $die_y0
    set across_high $die_y1
}

# ===========================================================================
# Pad array
# ===========================================================================
# The VDD pads stand midway between two VDD straps, on whichever pair
# centers the array on the die, and pads stay whole inside the die
set half_pad [expr {$pad_um / 2.0}]
set vdd_straps [dict get $rails VDD]
set best_offset ""
for {set start 0} {$start < $straps_per_bump} {incr start} {
    set columns {}
    for {set index $start} {$index + 1 < [llength $vdd_straps]} {incr index $straps_per_bump} {
        set across [expr {([lindex $vdd_straps $index 1] + [lindex $vdd_straps $index+1 1]) / 2.0}]
        if {$across - $half_pad >= $across_low && $across + $half_pad <= $across_high} {
            lappend columns $across
        }
    }
    if {![llength $columns]} continue
    set middle [expr {([lindex $columns 0] + [lindex $columns end]) / 2.0}]
    set offset [expr {abs($middle - ($across_low + $across_high) / 2.0)}]
    if {$best_offset eq "" || $offset < $best_offset} {
        set column_start [lindex $columns 0]
        set best_offset $offset
    }
}
if {$best_offset eq ""} {
    error "bumps: no VDD pad fits between the VDD straps"
}
set rows [expr {int(floor(($along_high - $along_low - $pad_um) / $bump_pitch)) + 1}]
set row_start [expr {$along_low + ($along_high - $along_low - ($rows - 1) * $bump_pitch) / 2.0}]

# ===========================================================================
# Feed points
# ===========================================================================
# Pad centers on a lattice through start, whose pads lie whole in low..high
proc sjt_lattice {start pitch low high half_pad} {
    set first [expr {$start - floor(($start - $low - $half_pad) / $pitch) * $pitch}]
    set centers {}
    for {set center $first} {$center + $half_pad <= $high + 1e-6} {set center [expr {$center + $pitch}]} {
        lappend centers $center
    }
    return $centers
}

set text {}
set counts {}
set half 0.0
foreach name {VDD VSS} {
    set points {}
    set bumps 0
    set straps [dict get $rails $name]
    set columns [sjt_lattice [expr {$column_start + $half * $bump_pitch}] $bump_pitch \
        $across_low $across_high $half_pad]
    set centers [sjt_lattice [expr {$row_start + $half * $bump_pitch}] $bump_pitch \
        $along_low $along_high $half_pad]
    foreach column $columns {
        set under {}
        foreach strap $straps {
            if {abs([lindex $strap 1] - $column) + [lindex $strap 4] / 2.0 <= $half_pad + 1e-6} {
                lappend under $strap
            }
        }
        if {![llength $under]} {
            error "bumps: no $name strap lies whole under the pad column at [format %.3f $column]"
        }
        foreach center $centers {
            incr bumps
            foreach strap $under {
                lassign $strap kind across low high
                for {set along [expr {$center - $half_pad}]} {$along <= $center + $half_pad + 1e-6} \
                    {set along [expr {$along + $point_step_um}]} {
                    if {$along < $low || $along > $high} continue
                    if {$direction eq "V"} {
                        lappend points [format {["%s", %.3f, %.3f]} $layer_name $across $along]
                    } else {
                        lappend points [format {["%s", %.3f, %.3f]} $layer_name $along $across]
                    }
                }
            }
        }
    }
    if {!$bumps} {
        error "bumps: no pad fits on the $name straps"
    }
    dict set counts $name "$bumps $name bumps ([llength $points] points)"
    append text "sources.$name = \[\n    [join $points ",\n    "],\n\]\n"
    set half 0.5
}

# ===========================================================================
# Configurations
# ===========================================================================
# The block between the markers is replaced in each sign-off configuration
set begin "# Generated by flow/sjt_tile/bumps.tcl from the power grid (make tile-bumps)."
set end "# End of generated feed points"
set block_text "$begin\n# [format {%.1f} $bump_pitch] um bump pitch a rail, [format {%.0f} $pad_um] um pads, [dict get $counts VDD], [dict get $counts VSS]\n$text$end"

foreach path $files {
    set file [open $path]
    set old [read $file]
    close $file
    set from [string first $begin $old]
    set to [string first $end $old]
    if {$from < 0 || $to < $from} {
        error "bumps: no generated block in $path"
    }
    set new "[string range $old 0 [expr {$from - 1}]]$block_text[string range $old [expr {$to + [string length $end]}] end]"
    set file [open $path w]
    puts -nonewline $file $new
    close $file
    puts "bumps: $path, [dict get $counts VDD], [dict get $counts VSS]"
}
