# ---------------------------------------------------------------------------
# hold_swaps.tcl : sign-off's last hold misses by threshold voltage
# ---------------------------------------------------------------------------
# The ECO round's buffers and route can leave a hold miss of a few ps
# (-1.5 ps at the fast corner on a scan path in run tile_route_7). A slower
# flavour of the same cell keeps its layout and wires, so the driver of
# each endpoint that misses in sign-off's hold reports goes one threshold
# voltage slower, and only the finish stage and the GDS run again. Its
# setup is judged by the next sign-off run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set swapped {}
set endpoints 0
foreach report $::env(SJT_HOLD_REPORTS) {
    set stream [open $report]
    set last_pin ""
    set endpoint ""
    while {[gets $stream line] >= 0} {
        if {[regexp {\s[v^]\s+(\S+)\s+\(\S+\)\s*$} $line -> pin]} {
            set last_pin $pin
        } elseif {[regexp {data arrival time} $line] && $endpoint eq ""} {
            set endpoint $last_pin
        } elseif {[regexp {slack \(VIOLATED\)} $line]} {
            set last_pin $endpoint
            if {$last_pin eq ""} {
                utl::error FLW 956 "no endpoint pin before a violated slack in $report"
            }
            incr endpoints
            set iterm [$block findITerm $last_pin]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {[ \\[ ] \\]} $last_pin]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                utl::error FLW 957 "endpoint $last_pin of $report is not in the database"
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                utl::error FLW 958 "endpoint $last_pin has no driving cell"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $swapped [$inst getName]]} {
                if {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} slower]
                    && ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} slower]} {
                    utl::error FLW 959 "driver [$inst getName] of $last_pin is $master, no slower flavour"
                }
                $inst swapMaster [$db findMaster $slower]
                dict set swapped [$inst getName] $slower
                utl::info FLW 960 "[$inst getName] $master to $slower for hold at $last_pin"
            }
            set last_pin ""
            set endpoint ""
        } elseif {[regexp {^Startpoint:} $line]} {
            set last_pin ""
            set endpoint ""
        }
    }
    close $stream
}
if {!$endpoints} {
    utl::error FLW 963 "no hold miss in $::env(SJT_HOLD_REPORTS)"
}
utl::info FLW 973 "$endpoints endpoints, [dict size $swapped] drivers swapped"
write_db $::env(RESULTS_DIR)/5_route.odb
