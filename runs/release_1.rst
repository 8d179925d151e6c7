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

4. Base tile: sign-off and the last setup swaps
===============================================

The first release run of the base tile (step tile_signoff, 31 min at
seven threads beside the final tile's build) gave SIGNOFF FAIL with 26
checks passed::

    fail setup/func/SS: -0.001453 ns (at least 0), u_router/beat_stream[6]$_SDFF_PN0_/QN to u_router/u_second/u_gate/u_icg_3/ENA; 3 of 22169 endpoints miss, by 0.002913 ns in all
    fail pending/*: nothing fails under the pending row sjt_tile:routing: remove the row
    fail pending/*: nothing fails under the pending row sjt_tile:clocks: remove the row
    fail wire_length_um: 4.6718e+05, recorded as 4.8073e+05 (within 9.61e+03)

The two pending rows of run tile_signoff_8 (the clock pin's slew at the
typical corner, and the top's wires against the routed lane's abstract)
no longer fail: the tile is built on the routed lane's abstract, and the
worst clock pin slew is 43.1 ps (limit 60 ps). Both rows were removed.
The record check failed because this build's wire is 2.8% shorter than
the recorded one; ``signoff run --only routing,parasitics,exceptions
--record`` wrote the new figures (467,183 um, 22,898 excepted endpoints)
into ``runs/signoff.csv``, since a release run may not record.

The setup miss is the clock gate of DR-21: the router's second-stage gate
clones, 1.5 ps late. ``make tile-hold-swaps TILE_SETUP_REPORTS=...`` (step
tile_swaps, 205 s with the finish stage and GDS) took four cells of the
path one threshold voltage faster::

    [INFO FLW-1121] u_router/rebuffer8658 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for setup at u_router/u_second/u_gate/u_icg_3/ENA
    [INFO FLW-1121] u_router/place7449 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for setup at u_router/u_second/u_gate/u_icg_3/ENA
    [INFO FLW-1121] u_router/_5199_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_L for setup at u_router/u_second/u_gate/u_icg_3/ENA
    [INFO FLW-1121] u_router/_5201_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_L for setup at u_router/u_second/u_gate/u_icg_3/ENA
    [WARNING FLW-1122] no cell to swap on the path from u_router/beat_stream[6]$_SDFF_PN0_ to u_router/u_second/u_gate/u_icg_5/ENA
    [WARNING FLW-1122] no cell to swap on the path from u_router/beat_stream[6]$_SDFF_PN0_ to u_router/u_second/u_gate/u_icg_4/ENA
    [INFO FLW-0973] 3 paths that miss, 4 cells swapped

The other two paths share the swapped cells.

5. Base revision: the project's own targets
===========================================

``make targets`` on the swapped base tile with the base lane (step
targets, 322 s) fails flat timing only::

    setup_slack_func_slow_ps             0.7
    hold_slack_func_slow_ps              -7.6
    hold_violations_func_slow            20
    setup_slack_func_fast_ps             293.5
    hold_slack_func_fast_ps              1.2
    hold_slack_shift_slow_ps             -7.6
    hold_slack_shift_fast_ps             1.2
    FLAT_TIMING FAIL
    clock_insertion_max_ps               498.7
    clock_skew_ps                        84.8
    clock_insertion_max_fast_ps          333.2
    clock_skew_fast_ps                   58.3
    CLOCK_INSERTION PASS
    start_utilization_pct                48.64
    UTILIZATION PASS
    channel_west_um                      11.976
    channel_east_um                      11.976
    CHANNELS PASS
    lane_slvt_share_pct                  22.93
    top_slvt_share_pct                   16.57
    tile_slvt_share_pct                  21.79
    SLVT_SHARE PASS
    PIN_SIDES PASS

Every one of the 20 hold misses at the slow corner runs from lane 0's
flush output registers into the first merge skid's store registers, with
no logic between them (the worst, ``u_lane0/u_partition/u_flush/prt_data[95]``
to ``u_merge/g_skid[0].u_skid/g_store[0].g_high.high_word[31]``)::

                      389.6  389.6   clock network delay (propagated)
                      495.0  495.0   clock network delay (propagated)
                        8.0  503.0   clock uncertainty
                      -16.0  487.0   clock reconvergence pessimism
                        5.4  492.4   library hold time
                              -7.6   slack (VIOLATED)

The tile's tree was balanced to the routed lane's views this time (lane
registers at 470.4 ps, as DR-23 asks), and the miss is as large as run
tile_route_8's (-7.2 ps), so the tree-stage views were not its cause.
What the two runs share: the first skid's store registers hang on gated
clock nets that come at the late end of the top's nets (the same nets are
the latest ones of the final tile, Section 6), and lane 0's flush
registers come early in the lane's own tree, which spreads 71 ps (lane
sign-off, ``clock_skew_ns``). The tile's hold repair and its ECO round
time these paths through the lane's Liberty view and find them met (the
round's worst hold +9.6 ps), and the flow's hold margin (``hold_margin.tcl``)
covers the paths into the lanes and from the tile's inputs, not those out
of the lanes. The next attempt is a hold margin on the clock pins of the
top registers that capture lane outputs, in the tree stage's repair and
in the ECO round's window; it was not run.

6. Final tile
=============

The final tile's first start (Section 1) and the driver's first attempt
stopped at its tree (step tile_final_route, 520 s)::

    [INFO FLW-1113] lane registers at 466.6 ps, top register nets at 339.5 to 537.8 ps
    [INFO FLW-1115] 0 delay buffers at the tap, latest top register net at 537.8 ps
    [ERROR FLW-1116] no delay buffer was needed at the tap, so its delay is unknown

The latest nets were the first merge skid's gated store clocks, 71 ps
after the lanes' registers. The tree builder's H-tree for the clock gates
had put its level-2 buffer ``clkbuf_2_0__f_clk_top`` at (155.1, 198.4) um
over leaves at y 30 to 76 um, 184 um from the farthest and 144 um from
their centroid; the leaf buffer of those gates saw 147.9 ps from that
buffer's output. In the base tile the same buffers stood within 26 um of
their loads' centroid in y. The top's tree buffers are now placed at the
centroid of their loads, deepest level first (DR-24, commit 9344f94);
the final tile was built again from its lane views with that commit's
scripts (step tile_final_route, 3,253 s), and its tree came out as::

    [INFO FLW-1119] 22 tree buffers placed at their loads, the farthest moved 151.6 um
    [INFO FLW-1113] lane registers at 466.6 ps, top register nets at 345.3 to 454.2 ps
    [INFO FLW-1115] 1 delay buffers at the tap, latest top register net at 477.7 ps
    [INFO FLW-1117] round 1: 177 delay buffers, top register nets at 448.3 to 484.4 ps
    flat insertion, latest            489.2 ps
    flat skew                          41.1 ps

The tree stage's setup repair ended at -48.2 ps on 10 endpoints, all on
the merge skids' ready and head paths (``u_merge/g_skid[1].u_skid/prt_ready``
worst), against +0.5 ps in the base tile: from a skid's read select
through the low merge node's key comparison into the next skid's ready,
about 830 ps of logic and wire, with the last wire into ``prt_ready``
loaded with 19.6 fF. Global route 558,918 um without overflow; the router
ended with 0 violations after 23 iterations in 37 min 22 s (peak
19.4 GB), wire 472,170 um.

The ECO round (step tile_final_build, 1,715 s) took setup at the slow
corner from -49.4 ps to -21.7 ps with 135 threshold-voltage swaps, added
424 hold buffers and rerouted 796 nets with 0 violations in five passes
(2,181, 75, 49, 6, 6, 0) and 20 min 6 s; hold after it +14.9 ps (slow)
and +3.5 ps (fast). A sign-off run of the timing group only
(``--only slack``) then read::

    fail setup/func/SS: -0.021721 ns (at least 0), u_merge/g_skid[2].u_skid/read_select[3]$_SDFFE_PP0P_/QN to u_merge/u_node_high/out_data[4]$_DFF_P_/D; 21 of 22179 endpoints miss, by 0.2383 ns in all

``make tile-hold-swaps-final`` with that report (step tile_final_swaps,
195 s) took seven cells of the worst path one threshold voltage faster,
and the timing group read again::

    fail setup/func/SS: -0.017969 ns (at least 0), u_merge/g_skid[2].u_skid/read_select[0]$_SDFFE_PP1P_/QN to u_merge/u_node_high/out_data[4]$_DFF_P_/D; 20 of 22179 endpoints miss, by 0.1851 ns in all

The worst path now runs from ``u_merge/g_skid[2].u_skid/read_select[0]``
through the skid's output select (OA222x2 and NAND2x1, regular threshold
voltage), two buffers across the spine to the high merge node, its key
comparison (OR3, OA211, OR4, AO221 and OA211, mostly SLVT) and its output
select into ``u_merge/u_node_high/out_data[4]``. About half its cells are
SLVT already; a further swap round on the new report was not run. These
paths are the family of the base tile's -10.2 ps in run tile_route_8,
and of its tree-stage figure of +0.5 ps in this run; what makes the final tile 20 ps worse
on the same netlist was not found (its placement differs, since the final
lane's views steer the timing-driven placement). Sizing and buffering on
the routed database, or placing each skid's select logic beside the merge
node that it feeds, are the next attempts; neither was run.

7. Sign-off and the project's scripts, both revisions
=====================================================

All sign-off runs use ``--release`` and seven threads, each from the
configuration and limits of the commit that was checked out when it ran
(the limits did not change during the run).

==========================  ==============================================  ==========
Level and revision          Verdict                                         Wall time
==========================  ==============================================  ==========
``sjt_lane``, base          SIGNOFF PASS, 29 passed                         565 s
``sjt_lane``, final         SIGNOFF FAIL, 29 passed, record failed for two  568 s
                            flush figures missing from ``runs/signoff.csv``
``sjt_lane``, final, again  SIGNOFF PASS, 30 passed (three threads)         1,434 s
``sjt_tile``, base          SIGNOFF FAIL (Section 4)                        1,869 s
``sjt_tile``, base, swaps   SIGNOFF PASS, 30 passed                         1,868 s
``sjt_tile``, final         SIGNOFF FAIL, 29 passed; slack (-18.0 ps) and   1,700 s
                            record (no recorded figures of this level)
==========================  ==============================================  ==========

The slacks, setup / hold in ps (sign-off's ``slack`` figures)::

    level         mode   SS              TT              FF
    lane base     func   +8.2 / +7.6     +33.2 / +13.7   +46.2 / +6.4
    lane base     shift  +7331.8 / +7.2  +7464.3 / +13.3 +7533.0 / +6.4
    lane final    func   +7.8 / +3.5     +38.7 / +8.8    +51.6 / +8.2
    lane final    shift  +7361.7 / +3.0  +7497.4 / +8.3  +7562.8 / +8.2
    tile base     func   +0.7 / +9.6     +213.2 / +12.5  +283.2 / +9.7
    tile base     shift  +6826.6 / +9.6  +7091.9 / +12.5 +7235.1 / +9.7
    tile final    func   -18.0 / +21.5   +192.9 / +16.9  +270.8 / +3.5
    tile final    shift  +6737.6 / +11.3 +7022.9 / +11.2 +7181.4 / +3.5

Static drop: lane 0.351% / 0.378% (base) and 0.336% / 0.362% (final);
top 1.350% / 1.647% (base) and 1.389% / 1.696% (final), worst at
``u_lane0`` on VDD and ``u_lane3`` on VSS. Power at the typical corner on
the partition workload: lane 42.65 mW and 43.90 mW, tile 195.5 mW and
200.5 mW. The final tile's frozen check passes on pins, pin order and
outline against the base tile's DEF, and the final lane's on ports and
pins.

The project's scripts (steps of ``runs/release_1``'s driver, then by
hand in the same form for the final revision)::

    PASS def_compare 3s        sjt_lane: PASS, die area, 396 pins and 6 macros identical
                               sjt_tile: PASS, die area, 509 pins and 6 macros identical
    FAIL targets 322s          base: flat hold -7.6 ps (slow); every other target passes
    FAIL targets_final 347s    final: flat setup -18.0 ps (slow); hold +5.9 ps (slow) and +3.5 ps (fast);
                               insertion 496.6 ps, skew 68.3 ps; utilization 50.75%; SLVT 21.86%
    PASS scan_shift 482s       8 chains of 8,106 and 8,381 flops; 38 chains of 42,730 and 43,830 flops;
                               0 of 48 bits wrong in each; the check fails on a cut and a held chain
    PASS xcheck_netlist 148s   lane 814 cycles, tile 899 clk and 327 hclk cycles, 0 unknown, both revisions

The separate ``flat_timing`` steps of ``make signoff`` were not run,
since ``make targets`` runs the same flat timing first.

8. Hand-off views
=================

``make handoff NUM_CORES=2`` wrote GDS, LEF, Liberty of the slow,
typical and fast corners (one session each), netlist, SPEF and the SDC
of both modes for both levels of both revisions, with a manifest a
folder, in 517 s. The manifests of both lanes say that the layout stamp
differs from the checkout's sources, since flow scripts were added and
changed after the lanes were built (the stamp hashes every flow file).
The base tile's manifest says that it matches, because the swap stage
recorded the stamp again after the tree-stage change of DR-24, although
the base tile's tree ran on the scripts of commit 705f762: the stamp
tells whether a later stage re-recorded it, not how every stage was
built. The final revision's views are of a tile that misses setup.

9. Wall time
============

From ``make signoff``'s start at 21:18:24 to the final tile's sign-off
at about 01:59, 4 h 41 min, of which 36 min went to the failed start of
the final tile and its tree fault (23:08 to 23:53), and about 30 min to
the base tile's first sign-off and its swaps. The stage times are in
Sections 2, 3 and 6 and in the table of Section 7.

10. The final tile's record
===========================

``signoff run signoff/sjt_tile_final.toml --record`` (not at the release
bars, 31 min) wrote the final tile's 26 main figures into
``runs/signoff.csv``, so that its next release run can compare them. That
run itself gave SIGNOFF FAIL with slack open on the pending list and one
failure of ``levels`` ("sjt_lane: no run of its own has judged this
GDS"), which the release run of Section 7, run beside the final lane's
own sign-off folder, passed; the difference was not looked into.
