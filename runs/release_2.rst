==========================================================================
Release run 2: both revisions of both levels rebuilt and signed off
==========================================================================

``make signoff NUM_CORES=7`` on commit e69f63f, in a fresh clone of that
commit with an empty build folder, so every stage of both revisions was
built from the RTL. The graph ran as the Makefile orders it, without a
stop or a step started by hand. Seven threads a build step, two steps at
a time. Sign-off runs use ``--release``.

1. Course of the run
====================

==========  ===================================================================
Time (UTC)  Event
==========  ===================================================================
04:55:48    ``make signoff NUM_CORES=7`` started in a fresh clone of commit
            e69f63f, build folder empty
04:57:57    both lanes synthesized (step lane_synth, 129 s)
05:04:23    base lane's clock tree (lane_cts, 386 s)
05:05:13    final lane's clock tree (lane_final_cts, 436 s)
06:03:57    base lane's GDS (lane_build, 3,574 s)
06:06:41    base tile synthesized, both tiles' sizes set (tile_sizes, 164 s)
06:44:32    final lane's GDS (lane_final_build, 5,959 s)
06:48:02    base tile routed (tile_route, 2,481 s)
07:32:27    base tile's ECO round, GDS and abstract (tile_build, 2,665 s;
            two attempts, Section 3)
07:34:37    final tile routed (tile_final_route, 3,005 s)
07:41:26    base lane signed off (lane_signoff, 542 s)
07:43:53    final lane signed off (lane_final_signoff, 560 s)
08:09:21    final tile's ECO round, GDS and abstract (tile_final_build,
            1,672 s)
08:11:21    base tile signed off (tile_signoff, 1,647 s)
08:16:41    base revision's targets and flat timing (targets, 317 s)
08:21:10    base revision's scan shift (scan_shift, 269 s)
08:22:25    base revision's four-state check (xcheck_netlist, 75 s)
08:37:08    final tile's sign-off failed on ``record`` alone
            (tile_final_signoff, 1,667 s; Section 5)
08:40:54    final revision's scan shift (scan_shift_final, 226 s)
08:42:04    final revision's four-state check (xcheck_netlist_final, 70 s)
08:42:07    DEF comparison of both levels (def_compare, 3 s)
08:42:49    final revision's targets and flat timing (targets_final, 341 s);
            ``make signoff`` ends: "20 of 21 steps passed"
==========  ===================================================================

Wall time 3 h 47 min 1 s. No step was started, stopped or resumed by
hand during the run. The memory guard that pauses a final-revision
router when less than 4 GB is free was running and never acted (least
free memory 8 GB). Two build steps ran at a time, each at seven threads;
a CI trial of the same commit (``.ci/run`` in its own clone, empty
HOME) ran beside it at the lowest priority from 04:56 to 05:05 and passed
11 of 11 steps.

The longest chain was the final lane (1 h 49 min), the final tile's
route (50 min) and ECO round (28 min) and its sign-off (28 min). The base
revision's chain ended 20 min before it, its scripts beside the final
tile's sign-off.

2. Lanes
========

Both lanes repeat run release_1: the final DEF of each (``6_final.def``)
is byte for byte that of release_1, and so are the ECO rounds' figures.
The lane figures of release_1's record (Section 2) therefore stand for
this run; the stage times are in Section 1.

3. Base tile
============

This is the first build of the base tile with the tree buffers placed at
their loads (DR-24, ``post_cts.tcl``): release_1's base tile was built on
the scripts of commit 705f762, before that fix. Its tree
(``4_1_cts.log``)::

    [INFO FLW-1119] 22 tree buffers placed at their loads, the farthest moved 107.3 um
    [INFO FLW-1113] lane registers at 469.2 ps, top register nets at 344.6 to 441.0 ps
    [INFO FLW-1115] 1 delay buffers at the tap, latest top register net at 464.7 ps
    [INFO FLW-1117] round 0: 229 delay buffers, top register nets at 431.0 to 482.5 ps
    [INFO FLW-1117] round 1: 124 delay buffers, top register nets at 446.8 to 482.5 ps

Global route 553,726 um with no overflow on any layer. The router ended
with 0 violations after 11 iterations in 31 min 22 s (3 h 24 min CPU,
peak 18.9 GB), wire 466,728 um::

    iteration   0       1      2      3   4   5   6  7  8  9  10
    markers     15,432  2,125  1,295  54  11  11  1  1  1  1  0

The ECO round (step tile_build) stopped in its first attempt on a pin
without access point that it had not touched, and its second attempt
routed that pin's net anew (``make tile-eco``'s retry, 11 min)::

    [ERROR DRT-1231] Pin u_join/u_inner_fifo/g_slot\[15\].record\[55\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0953] u_join/u_inner_fifo/g_slot\[15\].record\[55\]$_DFF_P_/SE had no access point, its net net8510 is routed anew next time

Its figures (``5_3_eco.txt``, second attempt)::

    setup_slow_before_ps         -34.6
    hold_slow_before_ps          -11.9
    hold_fast_before_ps          -13.9
    slew_violations_before       623
    setup_swaps                  216
    hold_drivers_swapped         25
    hold_after_swaps_ps          -9.1
    setup_after_swaps_ps         1.6
    setup_after_repair_ps        5.5
    hold_buffers                 476
    cells_resized                13
    nets_rerouted                907
    router_violations            0
    route_wall_s                 1073
    setup_slow_after_ps          5.0
    hold_slow_after_ps           7.7
    hold_fast_after_ps           3.3

The hold figures are read with the lanes' arcs derated (DR-25), so they
stand for flat timing; sign-off, which reads the views as they are, gave
+7.0 ps at the fast corner, and flat timing +6.4 ps.

4. Final tile
=============

The final tile repeats run tile_eco_1's final tile: its tree gave the
same figures as release_1's (top register nets at 448.3 to 484.4 ps after
the balance), and its ECO round the same 5_3_eco.txt (setup -21.0 ps after
the swaps, +7.4 ps after repair, -35.3 ps once routed, +4.5 ps after 36
late swaps; hold +11.7 ps slow and +3.5 ps fast). The router ended with 0
violations (route 33 min 19 s, peak 19.5 GB; ECO round 23 min).

5. Sign-off
===========

All four sign-off runs used ``--release`` and seven threads, each from
the configuration, limits and records of commit e69f63f.

==========================  ==================================================  ==========
Level and revision          Verdict                                             Wall time
==========================  ==================================================  ==========
``sjt_lane``, base          SIGNOFF PASS, 29 passed                             542 s
``sjt_lane``, final         SIGNOFF PASS, 30 passed (frozen ports and pins)     560 s
``sjt_tile``, base          SIGNOFF PASS, 30 passed, no swap round              1,647 s
``sjt_tile``, final         SIGNOFF FAIL, 30 passed, record failed              1,667 s
``sjt_tile``, final, again  SIGNOFF PASS, 31 passed (record among them)         1,645 s
==========================  ==================================================  ==========

The final tile's first run failed on one recorded figure::

    FAIL  record       27 of 28 items passed, 0 s
            fail power_mw: 200.47, recorded as 24.868 (within 0.497)
    SIGNOFF FAIL sjt_tile_final (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    tile_signoff: checks record failed; the swap round mends slack alone

The recorded 24.868 mW was written on commit 0ebfb91 by a ``--record``
run whose levels check did not find the final lane's own run, so that
the four lanes' power (43.9 mW each) was left out of the tile's figure;
release_1's record says so for that run's levels check, and the power
figure was not compared then. The tile's sign-off step did as it must:
it ran no swap round, since slack passed. The figure was corrected with
``signoff run signoff/sjt_tile_final.toml --only power --record`` on this
run's final tile (200.467 mW, commit 2d869dc, which changes only that
line of ``runs/signoff.csv``), and the graph's step command was then run
again by hand on the same GDS, in the run's clone fast-forwarded to
2d869dc::

    STEP_DIR=build/signoff_runs tests/ci_step.sh tile_final_signoff python3 flow/tile_signoff.py \
        --config signoff/sjt_tile_final.toml --out build/signoff_runs/sjt_tile_final \
        --swaps tile-hold-swaps-final --jobs 7

It gave::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS sjt_tile_final: 31 passed; not applicable: antenna, rebuilt, faults

with the same figures as the first run (setup +4.5 ps, hold +3.5 ps,
200.47 mW). The steps file then reads ``PASS tile_final_signoff 1645s``
as the step's last line, and ``flow/steps_verdict.py`` gives "21 of 21
steps passed" for it; that verdict counts a step repeated by hand after
the run, so it is not the verdict of the run itself (20 of 21).

Worst slacks at the release bars (setup / hold, ps):

=========================  ==============================================  ==============================================
Level and revision         func                                            shift
=========================  ==============================================  ==============================================
``sjt_lane``, base         SS +8.2 / +7.6; TT +33.2 / +13.7;               SS +7331.8 / +7.2; TT +7464.3 / +13.3;
                           FF +46.2 / +6.4                                 FF +7533.0 / +6.4
``sjt_lane``, final        SS +7.8 / +3.5; TT +38.7 / +8.8;                SS +7361.7 / +3.0; TT +7497.4 / +8.3;
                           FF +51.6 / +8.2                                 FF +7562.8 / +8.2
``sjt_tile``, base         SS +5.0 / +24.0; TT +204.9 / +16.0;             SS +6836.5 / +19.5; TT +7098.2 / +11.7;
                           FF +259.9 / +7.0                                FF +7243.9 / +7.0
``sjt_tile``, final        SS +4.5 / +29.0; TT +211.6 / +16.8;             SS +6736.8 / +10.2; TT +7023.3 / +11.4;
                           FF +271.5 / +3.5                                FF +7181.6 / +3.5
=========================  ==============================================  ==============================================

Static drop (VDD / VSS): lanes 0.351% / 0.378% (base) and 0.336% /
0.362% (final); top 1.350% / 1.647% (base) and 1.389% / 1.696% (final).
Power at the typical corner on the partition workload: lane 42.7 and
43.9 mW, tile 195.2 and 200.5 mW. Worst clock pin slew (typical): lane
28.0 and 23.8 ps, tile 40.7 and 54.5 ps.

6. The project's checks
=======================

=============================  ==================================  ==================================
Script (step)                  Base revision                       Final revision
=============================  ==================================  ==================================
flat timing, func, slow        setup +5.0, hold +12.4 ps           setup +4.5, hold +15.3 ps
flat timing, func, fast        setup +271.2, hold +6.4 ps          setup +283.3, hold +3.5 ps
flat timing, shift, slow/fast  hold +12.4 / +6.4 ps                hold +7.7 / +3.5 ps
flat insertion, slow / fast    486.2 / 327.6 ps                    496.7 / 336.9 ps
flat skew, slow / fast         78.2 / 57.3 ps                      68.3 / 58.4 ps
starting utilization           48.64%                              50.75%
channels                       11.976 um each                      11.976 um each
SLVT share, lane / top / tile  22.93 / 16.50 / 21.78%              22.91 / 16.83 / 21.86%
pin sides                      pass                                pass
targets (step)                 PASS, 317 s                         PASS, 341 s
scan shift (step)              lane 8 chains, tile 38 chains,      lane 8 chains, tile 38 chains,
                               42,730 flops, 0 of 48 bits wrong;   43,830 flops, 0 of 48 bits wrong
                               the fault run finds every fault     (226 s)
                               (269 s)
four-state (step)              lane 814 cycles, tile 899 clk and   the same counts, 0 unknown (70 s)
                               327 hclk cycles, 0 unknown (75 s)
=============================  ==================================  ==================================

The DEF comparison (step def_compare) passed at both levels::

    def_compare sjt_lane: PASS, die area, 396 pins and 6 macros identical
    def_compare sjt_tile: PASS, die area, 509 pins and 6 macros identical

After the run, on its databases: ``make filter-path`` (the drop path
through the join filter, slow corner) gave the same figures as
release_1: +20.6 ps from ``u_partition/drop0`` to any endpoint and
+99.5 ps into the bank arbiter's write-request registers.
``make handoff-revision`` wrote the views of each revision (4 min each),
``make placed-cells`` counted 215,498 placed cells in the base tile and
225,673 in the final one (specification, Section 14.3), and ``make
picture`` drew the README's picture from the routed base tile.

7. Wall time
============

``make signoff`` took 3 h 47 min 1 s from an empty build folder to its
last step, with no stop; release_1's graph, resumed by a driver, took
4 h 41 min. The final tile's sign-off run again after the record fix took
27 min 25 s more.

==========================  ==========  ==========
Stage                       Base        Final
==========================  ==========  ==========
lanes' synthesis (shared)   129 s
lane clock tree             386 s       436 s
lane to GDS                 3,574 s     5,959 s
tile synthesis and sizes    164 s
tile to detailed route      2,481 s     3,005 s
tile ECO round to GDS       2,665 s     1,672 s
lane sign-off               542 s       560 s
tile sign-off               1,647 s     1,667 s
targets and flat timing     317 s       341 s
scan shift                  269 s       226 s
four-state check            75 s        70 s
DEF comparison (both)       3 s
==========================  ==========  ==========

The final lane's ECO round (34 min 22 s of its 5,959 s) routes 156 nets
in passes that each walk the whole lane, the defect that release_1's
record names; it is on the longest chain.
