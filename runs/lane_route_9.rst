=====================================================
Lane route run 9: the base lane on the banks' new grid
=====================================================

The machine was replaced between sessions and the build folder was empty,
so the base revision of ``sjt_lane`` was rebuilt from synthesis with the
scripts of commit b590c66: the banks' macro grids at a halo of 2 um on the
pin edges and 1 um on the north and south edges (commit 45681ed, DR-22),
and the ECO round's retry on the lane's route targets. Eight threads, beside
the final lane's placement and then the tile's build (seven threads each).

1. Grid, placement, clock tree and global route
===============================================

The grid's rail feed check (``flow/scripts/rail_feeds.tcl``) passes::

    [INFO FLW-0938] 1139 M2 rails fed at most 2.8 um apart

The tree stage ended with setup met and 618 hold buffers, as in run
lane_route_8; the global route's repair added 132 more::

    final |       0 |     618 |            0 |    +0.4% |   1.074 |   0.000 | u_input/start_q$_DFF_P_/D
    [INFO GRT-0018] Total wirelength: 442608 um

(442,446 um in run lane_route_8, whose grid stopped the straps 2 um from
every bank.)

2. Detailed routing
===================

The first pass, against run lane_route_8's 17,317 markers::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    182      0    210      0     16      0
    EOL                  0    813      0    139      0    108      0     11      0      0
    Metal Spacing      172    343      0   1394      0    293      0    118      0      1
    Recheck             13   3400      0   2073      0    433      0     72      0      7
    Short                0    963     37    357     18    247     15    155      4     14
    eolKeepOut           0   5040      0    486      0    576      0     42      0      0
    [INFO DRT-0267] cpu time = 02:29:57, elapsed time = 00:19:46, memory = 15186.14 (MB), peak = 16657.86 (MB)

The router ended with 0 violations after 6 iterations, in 1 h 22 min of
router time and 10 h 17 min of CPU at eight threads (peak 17.9 GB)::

    iteration   0       1      2      3     4     5     6
    markers     17,752  2,899  2,180  53    6     6     0
    wall        20 min  28 min 20 min 10 min 1 min 0   4 min
    Total wire length = 354108 um.
    Total number of vias = 529738.

Run lane_route_8 took 2 h 32 min and 18 h 1 min of CPU for the same
passes at the same thread count, with one more stubborn-tile pass. The
markers of the first three passes are within 6% of that run's, so the router did the
same work; the CPU time per pass fell by 40 to 45%, which points to the
replaced machine rather than to the grid. The lane's turnaround figures of
earlier runs therefore do not compare with this run's.

3. ECO round
============

::

    setup_slow_before_ps         11.2
    setup_fast_before_ps         54.0
    hold_slow_before_ps          -0.2
    hold_fast_before_ps          6.4
    hold_drivers_swapped         1
    hold_after_swaps_ps          0.3
    hold_window_ps               0.0
    repair                       none needed

One hold driver swapped to a slower flavour raised hold to +0.3 ps at the
slow corner, above the lane's window of 0 ps, so no buffer was added and
no net rerouted. The final report, one SPEF per corner::

    setup_wns_slow_ps        11.2
    hold_wns_fast_ps         6.4
    hold_wns_slow_ps         0.3
    setup_wns_fast_ps        54.0

4. Stage times
==============

Wall time of each stage at eight threads:

==========================  ===========
Stage                       Wall time
==========================  ===========
synthesis (both revisions)  2 min 0 s
floorplan and grid          2 min 10 s
placement                   9 min 28 s
clock tree and repair       2 min 38 s
global route                7 min 37 s
detailed route              1 h 27 min
ECO round and fill          2 min 41 s
final report and GDS        6 min 18 s
total                       about 2 h
==========================  ===========

5. Sign-off run lane_signoff_6
==============================

``signoff run signoff/sjt_lane.toml -j 4 --record`` on this run's layout,
beside the tile's ECO round and the final lane's detailed route, gave
SIGNOFF PASS in 31 minutes::

    SIGNOFF PASS sjt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          lane_signoff_5      lane_signoff_6
==============================  ==================  ==================
setup slack                     +7.352 ps           +8.211 ps
hold slack                      +3.229 ps           +6.355 ps
wire                            354,028 um          354,108 um
power                           42.65 mW            42.65 mW
static drop, VDD                0.350%              0.351%
static drop, VSS                0.377%              0.378%
==============================  ==================  ==================

Both drops stay at the clock buffer of bank 3 (``clkbuf_sram_3``, at the
lane's south edge), so the new grid at the banks' north and south edges
moved neither::

    drop/VDD  0.351 % (at most 0.5), 2.46 mV at clkbuf_sram_3 (81.54, 1.35)
    drop/VSS  0.37757 % (at most 0.5), 2.64 mV at clkbuf_sram_3 (81.54, 1.62)

Hold at sign-off (+6.4 ps) is above the flow's +0.3 ps at the slow
corner; the flow's final report times both corners in one session with
its own parasitics per corner, and the two were not reconciled path by
path.

6. Run lane_route_10: a repeat on a replaced machine
=====================================================

The build folder was empty again at the next session, so the lane was
rebuilt from synthesis with scripts of commit f102aa1, whose lane scripts
are those of run lane_route_9, at eight threads beside the final lane's
build. It repeats run lane_route_9 figure for figure: global route
442,608 um, and the router's markers::

    iteration   0       1      2      3   4  5  6
    markers     17,752  2,899  2,180  53  6  6  0
    Total wire length = 354108 um.

The detailed route took 55 min 24 s (6 h 37 min of CPU, peak 18.7 GB)
beside the final lane's detailed route. The ECO round saw setup +11.2 ps
(slow) and +54.0 ps (fast), hold -0.2 ps (slow) and +6.4 ps (fast),
swapped one hold driver to reach +0.3 ps, and added no buffer.

==========================  ===========
Stage                       Wall time
==========================  ===========
synthesis (both revisions)  1 min 8 s
floorplan and grid          1 min 20 s
placement                   4 min 35 s
clock tree and repair       1 min 56 s
global route                4 min 46 s
detailed route              55 min 24 s
fill                        1 min 39 s
final report and GDS        2 min 37 s
total                       1 h 13 min
==========================  ===========

Sign-off run lane_signoff_7 (``signoff run signoff/sjt_lane.toml -j 5
--record``) gave SIGNOFF PASS with 28 checks in 15 minutes, with the
figures of run lane_signoff_6: setup +8.211 ps, hold +6.355 ps, power
42.651 mW, wire 354,110 um, 43,429 synthesized cells, merge rate 0.9927,
partition rate 1.9996 and credit request latency 5 cycles. Its DRC drew
40 of 196 windows.

The machine was shut down during that session, and the layout and the
sign-off folder were lost with it; the figures above were copied from the
logs while they stood.
