=================================================
Lane route run 7: SRAM grids clear of signal pins
=================================================

The base revision of ``sjt_lane`` was rebuilt from synthesis to GDS with
``make finish-lane``, seven threads, on the scripts of commit 6bfc194.
The one change against run lane_route_6 is the SRAMs' macro grids
(DR-19). Synthesis gave the same netlist cell for cell (43,429 cells), and
the pins came out where run lane_route_6 placed them.

1. Cause
========

In the tile's GDS of run tile_signoff_2, four M4.S.2 markers (40 nm)
lay inside lanes 1 and 3 at two places of the lane's layout, where a
signal wire on M4 ends 36 nm from the M4 enclosure of a via array over a
bank SRAM. The grid joined each bank's M4 supply bars straight to the M6
straps; where a strap lies over a bar, pdngen laid a 1 by 286 via array
along the bar's whole length, from 48 nm inside the pin edge::

    VSS via VIA45_1_286_58_58 M4-M5 84.558 23.084 101.182 23.14
    VSS via VIA56_1_286_66_58 M5-M6 84.582 23.084 101.158 23.14

The SRAMs' abstracts carry no layout, so these enclosures are the only
M4 in the GDS over a bank, and any pin whose track neighbours such a bar
can end a wire beside one. The router keeps to the LEF's rules, which
allow the gap. The lane's sampled DRC (40 of 196 windows) drew neither
place.

2. Fix
======

Each SRAM macro grid (banks and run buffers) now has M5 straps of its
own, the first 1.5 um inside the macro at the grid's 2.7 um pitch, and
joins the M4 bars only at those straps, then M5 to the M6 straps. No via
with an M4 shape then stands within 1 um of any SRAM's signal pins, at
any bank or run buffer in any orientation, so no wire ending at a pin
has M4 of the grid within reach. ``check_grid.tcl`` holds this after the
grid of every build, with ``check_macro_vias.tcl``::

    lane_route_6 layout:  macro vias: 37310 supply vias with M4, 6 macros, 40 within 0.50 um of signal pins
    this run's grid:      macro vias: 39910 supply vias with M4, 6 macros, 0 within 1.00 um of signal pins

Each bank now has 660 M4 to M5 and 96 M5 to M6 via arrays, and every
shape of both nets stays connected (PSM-0040).

3. Routing and finish
=====================

The following table compares the runs. The router's figures are from
``5_2_route.log``; both runs took the same course.

==============================  ==============  ==============
Figure                          lane_route_6    lane_route_7
==============================  ==============  ==============
global route wire               440,156 um      442,446 um
router, after iteration 0       17,384          17,317
router, after iteration 1       2,907           2,954
router, after iteration 2       2,172           2,317
router, final                   0               0
routed wire                     351,919 um      354,028 um
detailed route wall time        2 h 17 min      2 h 49 min
==============================  ==============  ==============

The detailed route ran beside the tile's sign-off and two other runs, so
its wall time is longer at the same CPU time (15 h 46 min).

The first finish ran with an ECO round then being extended to add hold
buffers. Its detailed route rewired 44,039 other nets for 120 changed ones
and left hold at -14.8 ps (SS) and -18.8 ps (FF) against -3.7 ps and
+3.2 ps before the round, so its result was discarded and the finish was
run again with the committed round (threshold-voltage swaps only)::

    setup_wns_before_ps          -2.4
    hold_wns_before_ps           -3.7
    setup_swaps                  20
    slvt_share_after             0.214
    hold_drivers_swapped         50
    setup_wns_after_ps           13.6
    hold_wns_after_ps            2.9

The final report (one SPEF per corner)::

    setup_wns_slow_ps        13.6
    hold_wns_fast_ps         3.2
    hold_wns_slow_ps         2.9
    setup_wns_fast_ps        50.3

4. Stage times
==============

The following table gives the wall time of each stage at seven threads,
with the tile's runs beside it.

==========================  ===========
Stage                       Wall time
==========================  ===========
synthesis                   2 min 28 s
floorplan and grid          4 min 5 s
placement                   18 min 22 s
clock tree and repair       7 min 6 s
global route                19 min 31 s
detailed route              2 h 49 min 9 s
ECO round and fill          4 min 47 s
final report and GDS        6 min 53 s
==========================  ===========

5. Sign-off
===========

Run lane_signoff_3 was stopped after its clocks check failed::

    fail port_skew/func/SS/clk: 0.045492 ns (at most 0.04545), u_run_heads/g_head[8].u_head/head_data[37]$_DFF_P_/CLK at 0.2674, mean 0.3129; 1 of 8106 port registers over

In the functional mode ``scan_en`` was free, so every flop counted as a
port register, and one gated register's early clock missed by 0.04 ps.
``scan_en`` is low throughout functional operation and its paths are now
timed in shift at both levels, so the lane's functional mode holds it low
(``flow/sjt_lane/func_mode.sdc``), as the tile's does. Run lane_signoff_4
(``signoff run signoff/sjt_lane.toml -j 7 --record``, 28 minutes)::

    SIGNOFF PASS sjt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table compares it with the previous layout's sign-off.

==============================  ==================  ==================
Figure                          lane_signoff_2      lane_signoff_4
==============================  ==================  ==================
layout                          lane_route_6        lane_route_7
setup, worst                    +3.1 ps             +7.4 ps
hold, worst                     +4.5 ps             +3.2 ps
port skew, func, SS             40.0 ps (383)       18.1 ps (383)
port skew, shift, SS            not timed           45.5 ps (8,106)
static drop VDD / VSS           0.37% / 0.38%       0.35% / 0.38%
power                           42.7 mW             42.7 mW
DRC windows drawn               40 of 196           40 of 196
==============================  ==================  ==================

The DRC deck drew 40 of the lane's 196 windows and judged no marker. Two
more draws (``signoff run signoff/sjt_lane.toml --only drc --seed 2`` and
``--seed 3``, runs lane_drc_seed2_2 and lane_drc_seed3_2) passed too;
which windows they drew was not read. The macro via check above is what
holds every bank's pin edge. The four-state
check (814 cycles, 0 unknown) and the scan shift through all 8 chains
(0 of 48 bits wrong) pass on this run's routed netlist.

