====================================================================
Tile route run 6: the lane's tree-stage views, then its routed views
====================================================================

The build folder of run tile_route_5 was lost when the machine was shut
down, so the base revision of ``sjt_tile`` was built again from synthesis,
seven threads, on the scripts of commit 4883fb0, beside the lane's own
rebuild (run lane_route_8, eight threads). To keep the tile off the lane's
critical path, it was placed, its tree built and detailed-routed on the
views of run lane_route_8's tree stage (``make tile-droute`` with
``LANE_PLACED`` set to the lane's ``4_cts.odb``). Its views were then
written again from the routed lane and its SPEF, one corner a session,
and the ECO round, the final report and the GDS ran on them
(``make tile-eco``), before the database took the routed lane's abstract
(``make tile-lane-abstract``, which fails if any pin or the size differs).

The scripts are those of run tile_route_5 with the ECO round's last
change: every net with a wire inside a changed net's route guide, on the
guide's layer, stays visible to the router.

1. Floorplan, placement and clock tree
======================================

Synthesis gave 35,354 cells, and the five ``clk`` chains 2,014 and 2,015
flops, as in run tile_route_5. From ``4_cts_clock.txt``, slow corner,
placement parasitics:

==============================  ==================  ==================
Figure                          tile_route_5        tile_route_6
==============================  ==================  ==================
lane view                       routed lane         lane's tree stage
                                (lane_route_7)      (lane_route_8)
lanes' registers                472.7 to 475.9 ps   479.7 to 482.2 ps
top registers                   442.2 to 487.0 ps   451.0 to 490.9 ps
top registers, mean             466.5 ps            472.8 ps
delay buffers                   317                 495
flat skew                       44.8 ps             39.8 ps
hold buffers, last pass         1,153               1,305
==============================  ==================  ==================

The tree-stage view puts the lanes' registers 314.5 ps behind their clock
pin; the top balanced its own registers to it.

2. Global route
===============

No overflow::

    M2              337344        142247           42.17%             0 /  0 /  0
    M3              543082        228137           42.01%             0 /  0 /  0
    Total          2741163        829184           30.25%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 566509 um

3. Detailed routing
===================

The first pass, at seven threads beside the lane's detailed route::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    212      0    164      0     14      0     10      0
    EOL                  0    658      0    113      0     82      0      5      0      0      0      1
    Metal Spacing       70    250      0    738      0    227      0     29      0      4      0      1
    Recheck             14   3018      0   2089      0    512      0     67      0     10      0      2
    Short                0    972     37    342     23    290     20    179      4     21      0      9
    eolKeepOut           0   4173      0    377      0    407      0     21      0      0      0      3
    [INFO DRT-0267] cpu time = 03:12:02, elapsed time = 00:32:26, memory = 16338.94 (MB), peak = 17764.57 (MB)

15,168 markers against 16,162 in run tile_route_5.

The router ended with 0 violations after 13 iterations, in 1 h 42 min of
wall time and 10 h 20 min of CPU at seven threads, beside the lane's
detailed route::

    iteration   0       1      2      3    4   5   6 to 11   12
    markers     15,168  1,948  1,326  52   7   7   1         0
    Total wire length = 479638 um.
    Total number of vias = 473474.
    [INFO DRT-0267] cpu time = 10:20:26, elapsed time = 01:41:48, memory = 16402.28 (MB), peak = 19004.98 (MB)

4. ECO round, first attempt
===========================

The lane's views were written again from run lane_route_8's routed
database and SPEF, one corner a session, and the round ran on them::

    setup_slow_before_ps         -72.1
    setup_fast_before_ps         265.4
    hold_slow_before_ps          1.3
    hold_fast_before_ps          -16.0
    slew_violations_before       411
    setup_swaps                  653
    hold_after_swaps_ps          -16.0
    slew_violations_after_repair 10
    hold_buffers                 478
    nets_rerouted                876
    neighbour_nets_visible       17186

Setup before the round was -72.1 ps against -30.0 ps in run
tile_route_5, whose tree was balanced to the routed lane's views. The
round's detailed route had reached 40% of its first pass with 795
markers after 11 minutes when the kernel stopped it for memory (20.4 GB,
beside the final lane's detailed route at 18.5 GB and the lane's
sign-off): the round ran again once the sign-off had ended.

5. ECO round, second attempt
============================

The round ran again from the start once memory allowed (extraction,
swaps and buffers gave the same figures). Its detailed route stopped
with DRT-1231 on a scan flop's SE pin, a net that the round did not
change, as the lane's first attempt had (run lane_route_8)::

    [ERROR DRT-1231] Pin u_router/u_fifo/g_bank\[12\].even_word\[55\]$_DFF_P_/SE does not have access point

The round's retry (commit e9e6692) then routed that net anew with the
nets around the flop visible. Both levels' misses are on SE pins of scan
flops. A ``scan_en`` net reaches many flops, so it is likely to stay
visible wherever a changed net's guide passes while the nets beside its
pins are held as special wires; this was not checked, and why the held
wires leave such a pin no access point was not found in this session.

The retry's first pass had reached 80% with 4,001 markers, against 2,794
at 30% before the error, when it was stopped at 20:22 by the step that
moved the final lane to its ECO stage, whose process pattern
(``fillcell.tcl``) also matched the tile's stage. No ECO'd layout of
this run exists, and the tile has no layout newer than run tile_route_5's
that sign-off has read.

6. ECO trials on a copy
=======================

The routed database of this run was copied to ``build/exp/tile6`` and the
round run on it twice more, with the other nets no longer held as
special wires: every net keeps its wire and stays visible, and only the
changed nets lose theirs (commit 966c05b's form, before its stage-level
retry).

==============================  ===========================================
Trial                           Result
==============================  ===========================================
every net visible               DRT-1231 on the same SE pin, at 80% to 90% of
                                the first pass (1,865 markers), after 25 min
the same, new and resized       DRT-1231 on the same SE pin (1,934 markers at
cells padded by one site        the same point)
==============================  ===========================================

The held nets were therefore not the cause, and neither was a new cell
abutting the flop. The pin's net (``net8492``, 48 ``scan_en`` sinks)
was not changed by the round. The router raises DRT-1231 when a worker
takes in a pin, through a routed net's wires in its window, none of
whose access points lie inside that window. Within one session the
router keeps its own copy of the design, and the in-session retry of
both trials restarted from the failed pass's markers (1,934 at 10%), so
destroying the net's wire between two calls did not reach the router.
The round now lists such nets and the stage runs again with their wires
destroyed with the changed nets' (commit 966c05b); the first trial's
retry was stopped at 30% and the second's was not started.

7. Stage times
==============

Wall time of each stage at seven threads, beside the lane's runs:

==============================  ============  ========================================
Stage                           Wall time     Note
==============================  ============  ========================================
synthesis                       3 min 55 s
floorplan and grid              4 min 45 s
placement                       21 min 53 s
clock tree and repair           15 min 39 s
global route                    2 min 22 s
detailed route                  1 h 44 min    0 violations after 13 iterations
lane views, routed lane         about 6 min   three sessions, one corner each
ECO round, first attempt        19 min 36 s   stopped for memory
ECO round, second attempt       about 39 min  DRT-1231, then the retry; stopped
==============================  ============  ========================================
