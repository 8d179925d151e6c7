# ---------------------------------------------------------------------------
# lane_pdn.tcl : lane power grid, supply pins on M6
# ---------------------------------------------------------------------------

# ===========================================================================
# Supplies
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Standard cell grid
# ===========================================================================
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps stand at half the M6 pitch: at 5.4 um the rails between two
# straps and the single-cut stacks down to M2 gave 0.95% of static drop on
# VDD (run lane_signoff_1) against the lane's 0.5%, worst at clock buffers
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ===========================================================================
# Macros
# ===========================================================================
# The SRAMs' M4 supply bars run east and west across the whole macro, from
# 48 nm inside the edge that holds the signal pins. Each macro grid has M5
# straps of its own, 1.5 um in from the macro's west edge at the grid's
# pitch, and joins the bars at those crossings only, then M5 to the M6
# straps. Joining the bars straight to the M6 straps above them laid via
# arrays along each bar's whole length, whose M4 enclosure stood 36 nm from
# signal wires ending at neighbouring pins (M4 spacing 40 nm, run
# lane_signoff_2's markers read in the tile's GDS). The first and last
# straps stand at least 1 um from the pin edge in every orientation, which
# check_grid.tcl holds for every SRAM.
#
# The halo is where the standard-cell grid's M5 straps stop short of a
# macro. At 2 um on every side, the straps under a macro's north or south
# edge ended below the top rail of the last row (the rows stop 2 um from
# the macro too), so that rail had no via to M5 along the macro's whole
# width: the final lane's static drop on VDD was 0.540% at a clock buffer
# on that rail under bank 1 (run lane_final_signoff_1), against the lane's
# 0.5%. SJT_MACRO_GRID_HALO is {left bottom right top}; 1 um at the north
# and south edges lets the straps reach that rail, and rail_feeds.tcl holds
# every rail's feeds. The pin edges keep 2 um.
if {[info exists ::env(SJT_MACRO_GRID_HALO)]} {
    set sjt_macro_halo $::env(SJT_MACRO_GRID_HALO)
} else {
    utl::error FLW 933 "SJT_MACRO_GRID_HALO is not set"
}
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo $sjt_macro_halo
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name run_buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo $sjt_macro_halo
add_pdn_stripe -grid run_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid run_buffers -layers {M4 M5}
add_pdn_connect -grid run_buffers -layers {M5 M6}
