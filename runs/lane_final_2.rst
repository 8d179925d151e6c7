=========================================================
Lane final runs 1 and 2: the final revision of the lane
=========================================================

The final revision of ``sjt_lane`` (with ``SJT_JOIN_FILTER``) is built in
the base revision's frozen outline, with its pins from
``flow/sjt_lane/frozen_pins.tcl`` and its SRAMs in the base revision's
slots, by ``make finish-lane-final``.

1. Run lane_final_1
===================

The first build reached global route (44,166 placed cells, 451,815 um,
no overflow). Its detailed route was stopped twice, first at the memory
limit while other sessions ran beside it, then at its second iteration
when the machine was shut down, and its build folder was lost.

2. Run lane_final_2
===================

The lane was built again from synthesis, on the scripts of commit
0b5d27a up to detailed routing, two threads to the tree stage and eight
for routing, beside the base revision's lane and tile. It repeats run
lane_final_1 up to the router's first pass:

==============================  ==============================================
Figure                          Value
==============================  ==============================================
standard cells after synthesis  45,375 (45,381 with the six SRAMs)
scan chains                     eight of 1,047 and 1,048 flops
placement utilization           52.71% at global placement
setup at global placement       -53.3 ps (slow), from the filter's ``built``
                                flag to a spare register of the segment free
                                list (``u_partition/u_filter/built`` to
                                ``u_partition/u_free_list/spare0[6]``)
setup after the tree's repair   met (+0.5 ps), 558 hold buffers
global route                    451,815 um, no overflow
router's first pass             18,583 markers
==============================  ==============================================

The filter's drop path sets the worst setup at global placement, as the
requirements expect of the filter's path onto the bank arbiter's; the
tree stage's repair meets it. Its slack on the routed lane is to be
read from the lane's sign-off.

The router ended with 0 violations after 8 iterations, in 2 h 33 min of
wall time and 18 h 24 min of CPU at eight threads (peak 21.5 GB)::

    iteration   0       1      2      3    4    5    6    7
    markers     18,583  3,332  2,357  61   14   10   10   0
    Total wire length = 359139 um.

The ECO round and the rest of the finish stage ran on the scripts of
commit e8822d8, which add hold buffers in the lane only when hold after
the round's swaps is negative (run lane_route_8). The routed lane needed
no repair::

    setup_slow_before_ps         8.7
    setup_fast_before_ps         48.5
    hold_slow_before_ps          6.8
    hold_fast_before_ps          6.6
    slew_violations_before       0
    hold_after_swaps_ps          6.6
    repair                       none needed

The final report's worst setup path at the slow corner runs from
``u_run_heads/g_head[0].u_head/request`` to
``u_run_heads/g_head[9].u_head/head_ended`` with +8.7 ps, so in the
flow's timing the filter's drop path has at least +8.7 ps; its own slack
was not read separately::

    setup_wns_slow_ps        8.7
    hold_wns_fast_ps         6.6
    hold_wns_slow_ps         6.8
    setup_wns_fast_ps        48.5

3. DEF comparison
=================

``flow/def_compare.py`` on the final DEFs of runs lane_route_8 (base) and
lane_final_2 (final)::

    def_compare sjt_lane: base build/flow/lane/results/asap7/sjt_lane/base/6_final.def: 396 pins, 6 macros (4 fakeram_256x64, 2 fakeregfile_128x64)
    def_compare sjt_lane: final build/flow/lane/results/asap7/sjt_lane/final/6_final.def: 396 pins, 6 macros (4 fakeram_256x64, 2 fakeregfile_128x64)
    def_compare sjt_lane: PASS, die area, 396 pins and 6 macros identical

The tile's final revision has no layout yet, so its comparison was not
run.

4. Sign-off run lane_final_signoff_1
====================================

``signoff run signoff/sjt_lane_final.toml -j 6 --record`` on this run's
layout, with the frozen table's start at run lane_route_8's final DEF,
gave SIGNOFF FAIL in 28 minutes, 28 groups passed (the frozen pins,
ports and outline among them)::

    SIGNOFF FAIL sjt_lane_final (not signed off): 28 passed; failed: ir; not applicable: antenna, rebuilt, levels, faults, record
    fail drop/VDD: 0.54014 % (at most 0.5), 3.78 mV at clkbuf_3_4_0_clk_regs (93.204, 87.75)

Setup +8.702 ps and hold +5.943 ps over every mode and corner, 43.89 mW
against the base lane's 42.65 mW, 359,139 um of wire. The VDD drop
exceeds the lane's 0.5% share by 0.04 points at a clock buffer beside
bank 1; VSS passed. The base lane drops 0.350% at a clock buffer by bank
3 (run lane_signoff_5). The lane's grid at the banks' clock buffers is
the place to strengthen; this was not done in this session. Both levels'
drops added stay under the specification's 3% (0.54% and the top's
1.35% of run tile_signoff_4), but the lane's own 0.5% limit is not met.

The mutation run passed its bar with one control survivor in the flush
engine (``u_partition.u_flush.follow`` stuck at 1 in ``!follow``), which
needs a better test.

The bench run ``partition_flush`` (commit f1cef92) now catches that
mutant: the real RTL loses 33 rows against a limit of 46, the mutant 91
against 61. Both revisions' lanes were run with it against their
mutants (30 of 30 killed) and controls (20 of 20).

5. Run lane_final_3: the final lane on the new grid, stopped
============================================================

The final lane was built again from its floorplan with the grid of
commit 45681ed (the banks' macro grids with a halo of 2 um north and
south, so that the lane's M5 straps reach the top rail of the last row
under each bank; DR-22), at seven threads beside the tile's ECO round:

==============================  ==============================================
Stage                           Result
==============================  ==============================================
floorplan and grid              rail feed check passes (1,139 rails)
placement                       16 min
clock tree and repair           8 min
global route                    451,780 um, no overflow
detailed route                  0 violations after 8 iterations
                                (18,427, 3,111, 2,583, 62, 14, 11, 11, 0),
                                2 h 33 min including 33 min held stopped
                                while the tile's round needed the memory
ECO round                       21 slew violations repaired, 79 hold
                                buffers (margin 10 ps, since the round
                                reroutes), 156 nets to reroute
==============================  ==============================================

The machine was shut down while the round's route ran, and its build
folder was lost with it; no figure after the route's start was read.
Run lane_final_4 builds the final lane again from synthesis on the same
grid.

6. Run lane_final_4: the final lane on the new grid, rebuilt
============================================================

The final lane was rebuilt from synthesis in the next session (the
machine had been replaced and the build folder was empty), with the
scripts of commit b590c66, seven threads, beside the base lane's and the
tile's builds and sign-off runs. Its detailed route waited for the
tile's, since memory takes no more than two at once. Up to its ECO round
it repeats run lane_final_3 figure for figure: the rail check passes
(1,139 rails), global route 451,780 um, and the router's markers::

    iteration   0       1      2      3    4    5    6    7
    markers     18,427  3,111  2,583  62   14   11   11   0
    Total wire length = 359174 um.

The route took 2 h 10 min (peak 21.8 GB), beside the tile's ECO round
and sign-off. The ECO round made the same choice as run lane_final_3::

    setup_slow_before_ps         7.8
    hold_slow_before_ps          7.3
    hold_fast_before_ps          3.9
    slew_violations_before       21
    hold_after_swaps_ps          3.9
    slew_violations_after_repair 0
    hold_buffers                 79
    nets_rerouted                156

Its route of the 156 nets with every other net visible ended with 0
violations after five passes (1,329, 719, 707, 5, 0) and no antenna
violation, in 1 h 17 min on a machine shared with three other runs; it
is the first ECO round with hold buffers to complete at the lane::

    nets_rerouted                156
    router_violations            0
    antenna_violations           0
    route_wall_s                 4629
    setup_slow_after_ps          7.8
    setup_fast_after_ps          47.3
    hold_slow_after_ps           7.2
    hold_fast_after_ps           8.2
    slew_violations_after        0

The finish stage and the GDS were running, and the sign-off run
lane_final_signoff_2 was to follow, when these figures were written;
neither is recorded here.

7. Run lane_final_5: a repeat, stopped in its ECO round
========================================================

The final lane was rebuilt from synthesis with the scripts of commit
f102aa1 (those of run lane_final_4) at seven threads, beside run
lane_route_10. It repeats run lane_final_4: global route 451,780 um, and
the router's markers::

    iteration   0       1      2      3   4   5   6   7
    markers     18,427  3,111  2,583  62  14  11  11  0

The detailed route took 1 h 8 min 51 s (peak 22.75 GB). The ECO round
made the choice of run lane_final_4 (21 slew repairs, 79 hold buffers,
156 nets to reroute), and its route of those nets was running when the
machine was shut down; nothing after it is recorded.
