# ---------------------------------------------------------------------------
# hold_swaps.tcl : sign-off's last hold and setup misses by threshold voltage
# ---------------------------------------------------------------------------
# The ECO round's buffers and route can leave a miss of a few ps: hold,
# -1.5 ps at the fast corner on a scan path in run tile_route_7, and setup,
# -10.2 ps at the slow corner on a merge skid's ready path in run
# tile_route_8, which the round's hold buffers and route slowed after its
# setup swaps. A flavour of the same cell keeps its layout and wires, so
# only the finish stage and the GDS run again:
# - hold (SJT_HOLD_REPORTS): the driver of each endpoint that misses goes
#   one threshold voltage slower;
# - setup (SJT_SETUP_REPORTS): each combinational cell on the data path of
#   a path that misses goes one threshold voltage faster. A cell that drives
#   more than SJT_SWAP_MAX_FANOUT pins is left alone, since this stage does
#   not time the other paths through it.
# Both kinds of report are sign-off's, and the next sign-off run judges the
# result at every corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# Each path of a report as {startpoint pins violated}: pins are the path's
# points up to the data arrival time, the clock path first
proc sjt_report_paths {report} {
    set paths {}
    set stream [open $report]
    set start ""
    set pins {}
    set arrived 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^Startpoint:\s+(\S+)} $line -> start]} {
            set pins {}
            set arrived 0
        } elseif {!$arrived && [regexp {\s[v^]\s+(\S+)\s+\(\S+\)\s*$} $line -> pin]} {
            lappend pins $pin
        } elseif {[regexp {data arrival time} $line]} {
            set arrived 1
        } elseif {[regexp {slack \((VIOLATED|MET)\)} $line -> state]} {
            if {$start eq "" || ![llength $pins]} {
                utl::error FLW 956 "no path before a slack in $report"
            }
            lappend paths [list $start $pins [expr {$state eq "VIOLATED"}]]
            set start ""
        }
    }
    close $stream
    return $paths
}

# Each path that misses in the reports, as {report startpoint pins}
proc sjt_misses {reports} {
    set misses {}
    foreach report $reports {
        foreach path [sjt_report_paths $report] {
            lassign $path start pins violated
            if {$violated} {
                lappend misses [list $report $start $pins]
            }
        }
    }
    return $misses
}

proc sjt_iterm {pin report} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 957 "pin $pin of $report is not in the database"
    }
    return $iterm
}

set swapped {}
set misses 0

# Hold: the endpoint's driver one threshold voltage slower
set hold_reports [expr {[info exists ::env(SJT_HOLD_REPORTS)] ? $::env(SJT_HOLD_REPORTS) : ""}]
set hold_misses [sjt_misses $hold_reports]
incr misses [llength $hold_misses]
foreach miss $hold_misses {
    lassign $miss report start pins
    set endpoint [lindex $pins end]
    set driver [[[sjt_iterm $endpoint $report] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        utl::error FLW 958 "endpoint $endpoint has no driving cell"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $swapped [$inst getName]]} {
        continue
    }
    if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]
        && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
        utl::error FLW 959 "driver [$inst getName] of $endpoint is $master, no slower flavour"
    }
    $inst swapMaster [$db findMaster $slower]
    dict set swapped [$inst getName] $slower
    utl::info FLW 960 "[$inst getName] $master to $slower for hold at $endpoint"
}

# Setup: the data path's combinational cells one threshold voltage faster
set max_fanout [expr {[info exists ::env(SJT_SWAP_MAX_FANOUT)] ? $::env(SJT_SWAP_MAX_FANOUT) : 16}]
set setup_reports [expr {[info exists ::env(SJT_SETUP_REPORTS)] ? $::env(SJT_SETUP_REPORTS) : ""}]
set setup_misses [sjt_misses $setup_reports]
incr misses [llength $setup_misses]
foreach miss $setup_misses {
    lassign $miss report start pins
    set launch -1
    for {set i 0} {$i < [llength $pins]} {incr i} {
        if {[string first "$start/" [lindex $pins $i]] == 0} {
            set launch $i
            break
        }
    }
    if {$launch < 0} {
        utl::error FLW 1120 "no pin of startpoint $start on its path in $report"
    }
    set faster_cells 0
    foreach pin [lrange $pins [expr {$launch + 1}] end] {
        set iterm [sjt_iterm $pin $report]
        if {![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set fanout [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        if {[dict exists $swapped [$inst getName]] || $fanout > $max_fanout
            || [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} $master]} {
            continue
        }
        if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} faster]
            || [regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} {
            $inst swapMaster [$db findMaster $faster]
            dict set swapped [$inst getName] $faster
            incr faster_cells
            utl::info FLW 1121 "[$inst getName] $master to $faster for setup at [lindex $pins end]"
        }
    }
    if {!$faster_cells} {
        utl::warn FLW 1122 "no cell to swap on the path from $start to [lindex $pins end]"
    }
}

if {!$misses} {
    utl::error FLW 963 "no miss in $hold_reports $setup_reports"
}
utl::info FLW 973 "$misses paths that miss, [dict size $swapped] cells swapped"
write_db $::env(RESULTS_DIR)/5_route.odb
