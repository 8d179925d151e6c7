# ---------------------------------------------------------------------------
# check_grid.tcl : every supply pin on a connected grid
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

foreach net_name {VDD VSS} {
    if {![check_power_grid -net $net_name]} {
        utl::error FLW 930 "$net_name fails check_power_grid"
    }
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 931 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 932 "$open supply pins are unconnected"
}

# Supply vias keep 1 um clear of every SRAM's signal pins (check_macro_vias.tcl)
source $::env(SJT_ROOT)/flow/scripts/check_macro_vias.tcl
set sjt_srams {}
foreach master {fakeram_256x64 fakeregfile_128x64} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend sjt_srams $master
            break
        }
    }
}
sjt_require_macro_vias $sjt_srams 1.0

# Every M2 rail is fed from the straps at short intervals (rail_feeds.tcl)
source $::env(SJT_ROOT)/flow/scripts/rail_feeds.tcl
