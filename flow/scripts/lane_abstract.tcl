# ---------------------------------------------------------------------------
# lane_abstract.tcl : routed tile carried over to a newer lane abstract
# ---------------------------------------------------------------------------
# A tile routed on one lane build is signed off with a later build of the
# same lane. The abstract that the database holds must then be the later
# one, so the tile is read again from its DEF against the later LEF. Size,
# site and pins must match exactly; only the obstructions may differ, and
# the router's check at sign-off then covers the top's wires against them.
set tile_odb $::env(ABSTRACT_ODB)
set tile_def $::env(ABSTRACT_DEF)
set lane_lef $::env(ABSTRACT_LEF)
set out_odb  $::env(ABSTRACT_OUT)
set work     $::env(ABSTRACT_WORK)

# ===========================================================================
# Pins of the abstract the tile was made with, against the new one
# ===========================================================================
# Signal types are left out, because the tree builder marks the lane's
# clock pin CLOCK in the database while the LEF says SIGNAL
proc sjt_master_shapes {master} {
    set site [$master getSite]
    if {$site ne "NULL"} {
        set site [$site getName]
    }
    set shapes [list "size [$master getWidth] [$master getHeight] $site"]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list pin [$mterm getName] [$mterm getIoType] \
                                    [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}

proc sjt_obstructions {master} {
    set shapes {}
    foreach box [$master getObstructions] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort $shapes
}

read_db $tile_odb
set db [ord::get_db]
set made_with [$db findMaster sjt_lane]
if {$made_with eq "NULL"} {
    utl::error FLW 980 "$tile_odb holds no sjt_lane master"
}
file mkdir $work
file copy -force $lane_lef $work/sjt_lane_next.lef
read_lef $work/sjt_lane_next.lef
set next [[$db findLib sjt_lane_next] findMaster sjt_lane]

set before [sjt_master_shapes $made_with]
set after  [sjt_master_shapes $next]
if {$before ne $after} {
    set differences 0
    foreach shape $before {
        if {[lsearch -exact $after $shape] < 0} {
            utl::warn FLW 981 "only in the abstract the tile was made with: $shape"
            incr differences
        }
    }
    foreach shape $after {
        if {[lsearch -exact $before $shape] < 0} {
            utl::warn FLW 982 "only in the new abstract: $shape"
            incr differences
        }
    }
    utl::error FLW 983 "the lane abstracts differ in size, site or pins ($differences shapes)"
}
utl::info FLW 984 "[llength $after] size and pin shapes of the lane abstract match"
foreach shape [sjt_obstructions $made_with] {
    utl::info FLW 985 "obstruction the tile was made with: $shape"
}
foreach shape [sjt_obstructions $next] {
    utl::info FLW 986 "obstruction of the new abstract:    $shape"
}

set block [ord::get_db_block]
set figures [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]

# ===========================================================================
# Tile from its DEF on the new abstract
# ===========================================================================
set script $work/read_def.tcl
set handle [open $script w]
puts $handle "read_lef $::env(TECH_LEF)"
puts $handle "read_lef $::env(SC_LEF)"
foreach lef $::env(ADDITIONAL_LEFS) {
    puts $handle "read_lef $lef"
}
puts $handle "read_def $tile_def"
puts $handle {set block [ord::get_db_block]}
puts $handle {puts "figures [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]"}
puts $handle {puts "obstruction [lindex [lsort -integer [lmap box [[[$block findInst u_lane0] getMaster] getObstructions] {$box yMin}]] 0]"}
puts $handle "write_db $out_odb"
close $handle
set log [exec $::env(OPENROAD_EXE) -exit -no_init -no_splash $script 2>@ stderr]
puts $log
if {![regexp {figures (\d+) (\d+) (\d+)} $log -> insts nets pins]} {
    utl::error FLW 987 "the DEF session printed no figures"
}
if {[list $insts $nets $pins] ne $figures} {
    utl::error FLW 988 "cells, nets and pins $insts $nets $pins from the DEF, $figures in $tile_odb"
}
utl::info FLW 989 "$out_odb written: $insts cells, $nets nets, $pins pins, lane abstract from $lane_lef"
