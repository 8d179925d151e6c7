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
# The banks are turned a quarter, so their M4 supply bars run upright under
# the M5 straps; they are joined from the M6 straps through a via stack
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M6}

define_pdn_grid -name run_buffers -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_connect -grid run_buffers -layers {M4 M5}
