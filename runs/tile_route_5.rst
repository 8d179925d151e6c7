=================================================================
Tile route run 5: cloned clock gates, new top grid, padded cells
=================================================================

The base revision of ``sjt_tile`` was built again from the netlist of run
tile_route_4 (the same RTL and synthesis), seven threads, in a build
folder of its own, on the scripts of commit 5810122, with the routed lane
views of run lane_route_6. It carries the fixes of the closure classes
that need a new layout, judged at global route:

==============================  ==============================================
Change                          Cause (run)
==============================  ==============================================
M8 and M9 2 um at 8.64 um,      3.49% and 3.42% static drop, about 15 mV of it
bumps on two straps each        between bumps and M7 (tile_signoff_3)
window SRAMs' own M5 straps     the lane banks' fix (DR-19), for the windows
clock gates cloned beside       a gate's clock pin led its launching register
their registers                 by 125 ps at u_second (tile_signoff_3)
hold margin at the inputs       -21.9 ps at direct input registers after a
                                10 ps margin at the tree (tile_signoff_3)
pins from the frozen list       both revisions' pins from one list
a site of padding each side     four fifths of the first routing pass's
                                19,502 violations on M2 and M3 between
                                abutting cells' pins (tile_route_4)
==============================  ==============================================

1. Floorplan and placement
==========================

The grid check passes with the window SRAMs' supply vias clear of their
pins::

    macro vias: 22168 supply vias with M4, 2 macros, 0 within 1.00 um of signal pins

All 507 pins were placed from ``flow/sjt_tile/frozen_pins.tcl``, which holds
run tile_route_4's placement. A first placement of this run with the pin
placer had moved 441 of them, since the padding changes the placement the
pin placer follows. Global placement with the padding ran at a target
density of 0.698 (0.626 in run tile_route_4).

2. Clock tree
=============

Of the 201 gates on ``clk``, 624 clones on 103 branch buffers now drive
their registers directly. A first tree with the hold margin as a larger
uncertainty at every port- and lane-facing register's clock pin reached
their scan inputs too: its hold repair had placed about 2,000 buffers and
was still at -23.4 ps on a skid register's scan input when it was stopped.
The margin now moves the inputs' minimum delay instead. From
``4_cts_clock.txt``, slow corner, placement parasitics:

==============================  ==================  ==================
Figure                          tile_route_4        tile_route_5
==============================  ==================  ==================
lanes' registers                470.7 to 473.7 ps   472.7 to 475.9 ps
top registers                   445.5 to 488.0 ps   442.2 to 487.0 ps
top registers, mean             469.7 ps            466.5 ps
delay buffers                   424                 317
flat skew                       42.5 ps             44.8 ps
setup after repair              met                 +1.1 ps
hold buffers, last pass         309                 1,153
==============================  ==================  ==================

3. Global route
===============

No overflow; the padded placement asks more of M2 and M3::

    M2              325688        138536           42.54%             0 /  0 /  0
    M3              533560        225294           42.22%             0 /  0 /  0
    Total          2684472        813588           30.31%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 557004 um

against 41.14%, 39.86%, 29.37% and 534,281 um in run tile_route_4. Timed on
the global-route database, slow corner, ``scan_en`` low for setup:

==================================  ==============  ==============
Figure                              placement       global route
                                    parasitics      parasitics
==================================  ==============  ==============
worst clock-gate enable             +14.2 ps        +4.4 ps
u_router/u_second gate enable       +15.2 ps        +6.6 ps
worst setup                         -4.9 ps         -26.3 ps
setup TNS                           -15.2 ps        -870 ps
worst hold (margin included)        +6.2 ps         -20.5 ps
==================================  ==============  ==============

In run tile_route_4 the same gate enable stood at -5.75 ps and -38.7 ps.
The gate enables now meet the +10 ps aim on placement parasitics but not
on the global route's. The worst setup paths are now the merge's output
node and skid counters (``u_merge/u_node_low/out_data[35]``,
``u_merge/g_skid[2].u_skid/count[3]``). The hold figure includes the 15 ps
input margin, so sign-off's constraints would read about -5.5 ps at
``u_router/beat_data[42]``.

4. Detailed routing, first pass
===============================

The router's first pass, at seven threads beside the lane's sign-off,
left fewer markers in less than half the CPU time of run tile_route_4::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    199      0    151      0      9      0      2      0
    EOL                  0      0    642      0    127      0     81      0      8      0      1      0      0
    Metal Spacing       90      0    282      0    740      0    241      0     30      0      1      0      0
    Recheck             17      0   3498      0   2332      0    537      0     54      0      3      0      1
    Short                0      1    942     42    366     20    290     23    154      0     11      0      0
    eolKeepOut           0      0   4338      0    425      0    452      0     48      0      3      0      0
    [INFO DRT-0267] cpu time = 02:43:34, elapsed time = 00:27:59, memory = 16386.38 (MB), peak = 17704.85 (MB)

==============================  ==================  ==================
First pass                      tile_route_4        tile_route_5
==============================  ==================  ==================
violations                      19,502              16,162
M3 spacing                      1,132               740
M4 spacing and shorts           1,224               531
M5 shorts                       382                 154
CPU time                        6 h 15 min          2 h 44 min
wall time                       55 min              28 min
==============================  ==================  ==================

The padding took the most off M3 to M5, where cells' pin access vias and
neighbours' wires met, and more than halved the pass's work; the M2
end-of-line and recheck markers, about half the total, stay. The next two
full passes shrank more:

=========  ==========================  ==========================
Iteration  tile_route_4                tile_route_5
=========  ==========================  ==========================
0          19,502; 6 h 15 min CPU      16,162; 2 h 44 min CPU
1          3,122; 9 h 48 min CPU       1,917; 3 h 27 min CPU
2          2,187; 7 h 27 min CPU       1,367; 1 h 55 min CPU
0 to 2     3 h 25 min wall             1 h 29 min wall
=========  ==========================  ==========================

The three full passes took 8 h 6 min of CPU against 23 h 30 min. The wall
times ran beside the lane's sign-off, the CI trial and two other runs,
so they are longer than seven idle threads would give.

4. Detailed routing
===================

The router ended with 0 violations after 26 iterations, in 1 h 49 min of
wall time and 9 h 53 min of CPU at seven threads. From iteration 6 on, one
marker stayed for 19 iterations before it cleared::

    iteration   0       1      2      3    4   5   6 to 25   26
    markers     16,162  1,917  1,367  69   3   3   1         0
    Total wire length = 470667 um.
    Total number of vias = 469840.

5. ECO round, first trial
=========================

The finish stage ran the ECO round of commit 234cab7 on the extracted
database, with ``scan_en`` held low for setup and free for hold::

    setup_slow_before_ps         -30.0
    hold_slow_before_ps          -28.2
    hold_fast_before_ps          -37.6
    setup_swaps                  244
    slew_violations_after_repair 0
    hold_buffers                 608
    nets_rerouted                1070
    neighbour_nets_rewired       45
    router_violations            0
    route_wall_s                 2509
    setup_slow_after_ps          2.0
    hold_slow_after_ps           5.1
    hold_fast_after_ps           4.5

Setup, hold (the flow's 10 ps margin included) and slew were met, and the
whole finish stage took 52 min. Its sign-off (run tile_signoff_4, below)
found the three faults that the next trial fixes.

6. Sign-off run tile_signoff_4
==============================

``signoff run signoff/sjt_tile.toml -j 7 --record`` on the first trial's
layout, with the lane of run lane_route_7 (views and GDS), gave SIGNOFF FAIL
with 22 groups passed in 1 h 26 min. Setup (+2.0 ps), hold (+8.7 ps), slew,
the static drop and DRC passed, so their pending rows were removed::

    fail pending/setup/func/SS: nothing fails under the pending row
    fail pending/hold/*: nothing fails under the pending row
    fail pending/slew/*: nothing fails under the pending row
    fail pending/drop/*: nothing fails under the pending row
    fail pending/rule/M4.S.2: nothing fails under the pending row

The drop is 1.35% on VDD and 1.65% on VSS against the top's 2.5%, so with
the lane's 0.35% and 0.38% (run lane_signoff_4) both rails stay within 3%.
DRC drew 191 of 952 windows and found no marker of the M4.S.2 pattern in
the lanes of run lane_route_7. Three items failed:

==========================  ==========================================  ===================================
Item                        Cause                                       Fix
==========================  ==========================================  ===================================
routing, Corner_Spacing M3  a new hold net (net10419) 18 nm from a      every net with a wire inside a
                            held ``scan_en`` net (net8503): the router  changed net's route guide, on the
                            does not check corner spacing against the   guide's layer, stays visible to the
                            wires that the round holds                  router instead of being held
clocks, slew at TT          65.02 ps against 60 ps at one register      a clock net with a sink over 66 ps
                            on the leaf that also clocks a window       at the slow corner gets a stronger
                            SRAM (75.7 ps at the slow corner)           driver (BUFx12f to BUFx24)
macros, lef/sjt_lane        the tile was placed on lane_route_6's       ``make tile-lane-abstract`` reads
                            abstract, whose obstructions start 48 nm    the routed tile again from its DEF
                            higher than lane_route_7's                  against lane_route_7's abstract
==========================  ==========================================  ===================================

The 66 ps limit is 60 ps scaled by the ratio of the slow to the typical
slew on that leaf (75.7 / 65.0 = 1.165). A timing session with the leaf's
driver swapped read 69.6 ps (BUFx16f) and 65.8 ps (BUFx24) at the slow
corner. A first try of the clock step also judged the inputs of the tree's
own buffers, which sign-off does not limit, and upsized eight trunk
buffers; it was stopped and the step now reads the tree's sinks only.

7. Second ECO round, stopped
============================

The finish stage was run again with the fixes above (commit 6bb86eb). The
round kept 19,531 neighbour nets visible, those with a wire inside a
changed net's route guide, against 1,684 in the first trial, and its
detailed route had reached 60% of its first iteration with about 1,600
markers, 32 minutes after the stage began, when the machine was shut down. The build folder
was lost with it, so the next tile build (run tile_route_6) starts from
synthesis, and the round's route time with guide-visible nets is measured
there.
