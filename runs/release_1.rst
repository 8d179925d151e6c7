==========================================================================
Release run 1: both revisions of both levels rebuilt and signed off
==========================================================================

``make signoff NUM_CORES=7`` on commit 705f762, from a build folder that
the replaced machine had left empty, so every stage of both revisions was
built from the RTL. The sign-off runs of this commit's graph use
``--release``, so an item on the pending list fails them. Seven threads a
build step, two steps at a time.

1. Course of the run
====================

The graph ran as the Makefile of commit 705f762 orders it until the base
tile was routed. The final tile's step then failed, and the rest of the
graph was run by a driver script with the same step commands, in the same
order and two at a time, since ``make signoff`` forces the base tile's
global and detailed route again when it is started anew.

==========  ===================================================================
Time (UTC)  Event
==========  ===================================================================
21:18:24    ``make signoff`` started, build folder empty
21:20:25    both lanes synthesized (step lane_synth, 121 s)
21:27:16    base lane's clock tree (lane_cts, 411 s)
21:28:08    final lane's clock tree (lane_final_cts, 463 s)
22:27:25    base lane's GDS (lane_build, 3,609 s)
23:08:15    final lane's GDS (lane_final_build, 6,007 s)
23:08:5x    the final tile's front end started by hand with the graph step's
            target and variables, since that step was then expected to wait
            45 min behind the base tile's route
23:10:55    base tile routed (tile_route, 2,610 s), 6 min ahead of that
            estimate; the graph then started the final tile's step beside
            the hand run
23:13:05    the graph's final-tile step failed (tile_final_route, 130 s): the
            two runs wrote the same floorplan log, and ORFS stopped on
            ``mv: cannot stat .../2_4_floorplan_pdn.tmp.log``
23:14       the hand run stopped; 23:17:25 ``make signoff`` stopped
23:17:55    the final tile's build removed, and the graph's remaining steps
            started by the driver: the base tile's ECO round, the final
            tile from its lane views, then the four sign-off runs and the
            project's scripts
==========  ===================================================================

The failure was the hand run's, not the graph's. The graph has since
been changed so that the final tile waits only for the base tile's
synthesis (step tile_sizes, commit b170659), which makes a hand start
unnecessary; that graph has been checked only with a stand-in step
script.

2. Lanes
========

Both lanes repeat their previous builds (runs lane_route_10 and
lane_final_5) figure for figure.

==============================  ====================  ====================
Figure                          Base lane             Final lane
==============================  ====================  ====================
global route                    442,608 um            451,780 um
router markers by iteration     17,752 2,899 2,180    18,427 3,111 2,583
                                53 6 6 0              62 14 11 11 0
routed wire                     354,108 um            359,174 um
detailed route                  52 min 24 s           58 min 33 s
                                (5 h 44 min CPU,      (6 h 22 min CPU,
                                peak 18.0 GB)         peak 22.7 GB)
ECO round                       one hold driver       21 slew repairs, 79
                                swapped, no repair    hold buffers, 156 nets
                                                      rerouted, 0 violations
ECO round's wall time           1 min 12 s            34 min 41 s
setup, slow / fast              +11.2 / +54.0 ps      +7.8 / +47.3 ps
hold, slow / fast               +0.3 / +6.4 ps        +7.2 / +8.2 ps
==============================  ====================  ====================

The slack rows are the flow's final report (``6_final_figures.txt``, one
SPEF read per corner). The final lane's ECO round routed its 156 changed
nets in 1,903 s (``route_wall_s``), in five passes of the router with
1,329, 719 and then fewer markers. Each of its first two passes took
about 10 min (66 min of CPU), near the 12 min 21 s of the first pass of
the lane's whole route, so the router walks the whole lane in a pass and
not only the changed nets' regions. It keeps the unchanged wires where no marker stands
(its figure ``unchanged_nets_rewired``, 46,432, compares each net's wire
identity, which the router's write-back renews for every net, as run
tile_route_7 found, so it does not count moved nets). This is the ECO
round's remaining defect: it costs 32 min on the final revision's chain.

The join filter's drop path (``make filter-path``, ``flow/scripts/filter_path.tcl``,
slow corner, the final lane's routed database and SPEF)::

    u_partition/drop0                        any endpoint       20.6 ps
    u_partition/drop0                        arbiter request     99.5 ps
    u_partition/drop1                        any endpoint       65.2 ps
    u_partition/drop1                        arbiter request    318.9 ps

The worst path through ``drop0`` starts at the filter's built flag
(``u_partition/u_filter/built``), passes ``drop0`` into the record's keep,
the segment table's bucket state (``u_partition/u_table``) and the free
list, and ends at ``u_partition/u_free_list/spare0[1]`` with +20.6 ps.
The bank arbiter takes its write requests from the partition's second
stage, one register after the drop, and the worst drop path into those
registers has +99.5 ps. On the base lane the script stops with FLW-1061
(no drop net), as it must.

3. Base tile
============

Built from synthesis on the routed base lane's views and abstract
(``LANE_PLACED`` and ``LANE_SPEF`` of the lane's ``6_final``), as DR-23
requires. The tree is balanced to the routed lane (``4_cts_clock.txt``)::

    u_lane0 registers                 470.4 ps
    lane tree in the view             302.7 ps
    top registers, earliest           444.1 ps
    top registers, mean               464.3 ps
    top registers, latest             483.4 ps
    window SRAMs, earliest            457.1 ps
    delay buffers                       532
    flat insertion, latest            483.4 ps
    flat skew                          39.3 ps

The tree stage added 1,330 hold buffers. Global route: 553,942 um with no
overflow on any layer (566,826 um in run tile_route_8). The router ended
with 0 violations after 23 iterations in 31 min 6 s (3 h 11 min CPU, peak
19.6 GB); one marker stood from the seventh iteration to the 22nd::

    iteration   0       1      2      3   4  5  6  7 ... 21  22
    markers     15,235  1,997  1,296  37  2  2  1  1 ... 1   0
    Total wire length = 466667 um.

The ECO round (``make tile-eco``, 23 min 10 s with the routed lane's
views written again) read these figures on the routed tile and made these
changes (``5_3_eco.txt``)::

    setup_slow_before_ps         -29.0
    hold_slow_before_ps          -26.7
    hold_fast_before_ps          -25.5
    slew_violations_before       628
    setup_swaps                  195
    slvt_share_after             0.152
    hold_buffers                 444
    cells_resized                11
    nets_rerouted                850
    router_violations            0
    route_wall_s                 933
    setup_slow_after_ps          -1.5
    setup_fast_after_ps          281.7
    hold_slow_after_ps           9.6
    hold_fast_after_ps           9.0
    slew_violations_after        0

Its route of the 850 nets ended with 0 violations after four passes
(2,272, 125, 106, 0) in 15 min 33 s. The round times with ``scan_en``
held low, as sign-off's functional mode does. The flow's final report
(``6_final_figures.txt``) leaves ``scan_en`` free and times it at the
functional clock, so its setup figure (-445.7 ps, from ``scan_en``) does
not apply and is not used here.
