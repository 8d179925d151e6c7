# ---------------------------------------------------------------------------
# tile_pdn.tcl : tile power grid to M9, lanes joined on M6
# ---------------------------------------------------------------------------

# ===========================================================================
# Supplies
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Tile grid
# ===========================================================================
# Rails and M5/M6 straps feed the spine's cells and stop at the lanes, whose
# abstracts block M1 to M6. M7 crosses the whole tile and M8 and M9 carry
# power alone, with the supply pins on M9 for the bumps.
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 \
    -extend_to_boundary
# M8 and M9 take the deck's widest strap (2 um) at five to the 43.2 um bump
# pitch, so the rails alternate every 4.32 um and each pad covers two
# straps of its own rail. The M9 offset centers the gap between two straps
# on the window SRAMs' pin edge (x 158.38), so that no V8 via lands within
# 1 um of their signal pins.
add_pdn_stripe -grid tile -layer M8 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 4.0 \
    -extend_to_boundary
add_pdn_stripe -grid tile -layer M9 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 5.034 \
    -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# pdngen's V6 and V8 arrays break the deck's cut spacing of 45 and 57 nm,
# so both pairs get a wider cut pitch
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch {0.114 0.114}

# ===========================================================================
# Lanes
# ===========================================================================
# Each lane brings its supplies out on M6 and is joined by the M7 straps
# that cross it
define_pdn_grid -name lanes -macro -cells sjt_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# ===========================================================================
# Window SRAMs
# ===========================================================================
# As in the lane's banks, the M4 supply bars are joined only at M5 straps
# of the windows' own, the first 1.5 um from the pin edge, so that no
# supply via stands within 1 um of a signal pin (check_grid.tcl). The halo
# is where the spine's M5 straps stop short of a window: at 2 um on the
# north and south edges they stopped below the top rail of the row next to
# the window, which then ran 27 um without a feed. SJT_MACRO_GRID_HALO
# ({left bottom right top}, 1 um north and south) lets them reach it, as in
# the lane (lane_pdn.tcl); the pin edge keeps 2 um.
if {![info exists ::env(SJT_MACRO_GRID_HALO)]} {
    utl::error FLW 933 "SJT_MACRO_GRID_HALO is not set"
}
define_pdn_grid -name windows -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo $::env(SJT_MACRO_GRID_HALO)
add_pdn_stripe -grid windows -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid windows -layers {M4 M5}
add_pdn_connect -grid windows -layers {M5 M6}
