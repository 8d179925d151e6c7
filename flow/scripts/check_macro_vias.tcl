# ---------------------------------------------------------------------------
# check_macro_vias.tcl : supply vias kept clear of SRAM signal pins
# ---------------------------------------------------------------------------
# The SRAMs' abstracts carry no layout, so in the GDS the only M4 drawn over
# a macro is the M4 enclosure of the grid's vias onto its supply bars. A
# signal wire on M4 ends at each pin, on the macro's edge. Where such an
# enclosure reaches that edge, a wire end beside it can stand 36 nm from it,
# which the router's LEF rules allow and the deck's M4 spacing (40 nm) does
# not. Every supply via box over a macro must therefore keep the keep-clear
# distance from the hull of the macro's signal pins. Vias without an M4
# shape are left out.
#
# sjt_check_macro_vias returns the number of vias inside a keep-clear band
# and reports each; sjt_require_macro_vias makes that an error.

proc sjt_macro_pin_hull {inst} {
    set hull {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$hull eq ""} {
            set hull [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $hull x0 y0 x1 y1
            set hull [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    return $hull
}

proc sjt_check_macro_vias {masters keep_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keep [expr {round($keep_um * $dbu)}]

    # Keep-clear bands, one a macro instance
    set bands {}
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set hull [sjt_macro_pin_hull $inst]
        if {$hull eq ""} {
            utl::error FLW 940 "[$inst getName] has no signal pins to keep clear"
        }
        lassign $hull x0 y0 x1 y1
        lappend bands [list [$inst getName] [expr {$x0 - $keep}] [expr {$y0 - $keep}] \
            [expr {$x1 + $keep}] [expr {$y1 + $keep}]]
        incr macros
    }
    if {$macros == 0} {
        utl::error FLW 941 "no instance of [join $masters {, }] to check"
    }

    set vias 0
    set inside 0
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 942 "no net $net_name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4" && [[$via getTopLayer] getName] ne "M4"} continue
                incr vias
                foreach band $bands {
                    lassign $band name bx0 by0 bx1 by1
                    if {[$box xMin] < $bx1 && [$box xMax] > $bx0 && [$box yMin] < $by1 && [$box yMax] > $by0} {
                        utl::warn FLW 943 [format "%s via at (%.3f %.3f) to (%.3f %.3f) lies within %.2f um of the signal pins of %s" \
                            $net_name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $keep_um $name]
                        incr inside
                    }
                }
            }
        }
    }
    if {$vias == 0} {
        utl::error FLW 944 "the supply nets hold no M4 vias to check"
    }
    utl::report [format "macro vias: %d supply vias with M4, %d macros, %d within %.2f um of signal pins" \
        $vias $macros $inside $keep_um]
    return $inside
}

proc sjt_require_macro_vias {masters keep_um} {
    set inside [sjt_check_macro_vias $masters $keep_um]
    if {$inside} {
        utl::error FLW 945 "$inside supply vias lie within $keep_um um of SRAM signal pins"
    }
}
