==============================================================
Tile route 8: the base tile rebuilt on the lane of run lane_route_9
==============================================================

The machine was replaced between sessions and the build folder was
empty, so the base revision's tile was rebuilt from synthesis with
``make tile-droute`` on the views of run lane_route_9's tree stage
(``LANE_PLACED`` = the lane's ``4_cts.odb``), then ``make tile-eco``,
which writes the views again from the routed lane and its SPEF before the
ECO round. Scripts of commit dde9e71, seven threads, beside the lanes'
builds. It is the order of ``make signoff``'s graph; the tile's tree was
balanced to the lane's tree-stage views, not to its routed views as in
run tile_route_7, since the routed lane came two hours after the lane's
tree.

1. Grid
=======

The tile's first floorplan stopped at the rail feed check, which the
tile had not run before (``SJT_RAIL_FEED_GAP_UM`` was set for the lane
only)::

    [WARNING FLW-0936] VDD rail at y 122.850 um runs 27.00 um without a feed from x 151.692 um
    [ERROR FLW-0937] 1 stretches of 1368 M2 rails run over 5.5 um without a feed

It is the lane's fault of DR-22 at a window SRAM: the spine's M5 straps
stopped 2 um from window 0's north edge, below the top rail of the row
beside it. The windows' grid now takes the lane's halo of 1 um at the
north and south edges (``SJT_MACRO_GRID_HALO``, commit dde9e71), and the
check passes at the spine's strap pitch and a little::

    [INFO FLW-0938] 1368 M2 rails fed at most 5.5 um apart

2. Clock tree and global route
==============================

The tree on the lane's tree-stage views repeats run tile_route_6's, built
on the same kind of views: the lanes' registers at 482.3 ps in the view,
495 delay buffers in two rounds and 1,305 hold buffers. From
``4_cts_clock.txt``::

    u_lane0 registers                 481.4 ps
    top registers, earliest           451.0 ps
    top registers, latest             490.9 ps
    window SRAMs, earliest            466.7 ps
    flat insertion, latest            490.9 ps
    flat skew                          39.8 ps

Global route: 566,826 um, no overflow (566,049 um in run tile_route_7).

3. Detailed routing
===================

The router ended with 0 violations after 6 iterations, in 54 min 43 s of
router time and 5 h 55 min of CPU at seven threads (peak 19.2 GB)::

    iteration   0       1      2      3     4    5    6
    markers     15,354  2,089  1,335  52    4    4    0
    wall        18 min  19 min 11 min 5 min 0    0    1 min
    Total wire length = 479884 um.
    Total number of vias = 473212.

Run tile_route_7 took 1 h 30 min for 13 iterations (16,225 markers after
the first). As for the lane (run lane_route_9), the CPU time of each pass
fell on the replaced machine.

4. ECO round
============

The round (commit 966c05b with the late hold swaps of 0925f6e) completed
in its first attempt, in 44 min (route 36 min, peak 20.6 GB)::

    setup_slow_before_ps         -71.1
    setup_fast_before_ps         259.3
    hold_slow_before_ps          -8.6
    hold_fast_before_ps          -21.9
    slew_violations_before       413
    setup_swaps                  960
    slvt_share_after             0.157
    hold_drivers_swapped         35
    clock_drivers_upsized        4
    hold_buffers                 603
    nets_rerouted                1111
    router_violations            0
    antenna_violations           0
    setup_slow_after_ps          -10.2
    setup_fast_after_ps          268.6
    hold_slow_after_ps           10.0
    hold_fast_after_ps           -4.3
    slew_violations_after        0
    hold_drivers_swapped_late    0

The route's markers fell from 3,326 after its first pass to 0 after five
(3,326, 156, 98, 1, 1, 0). The late hold swaps changed nothing: the one
endpoint under 0 ps at the fast corner (``u_router/beat_data[3]`` from
``ing_data[3]``) is driven by a BUFx12f that is already of the regular
threshold voltage. Setup at the slow corner ended at -10.2 ps, after the
round's setup swaps had been made before its hold buffers and route.

The flow's final report gives setup -539.0 ps at the slow corner: its
worst paths run from ``scan_en`` into scan flops at the functional
clock, since the flow's single constraint set leaves ``scan_en`` free.
Sign-off times ``scan_en`` in shift mode, and the round judges setup
with it held low, as sign-off's functional mode does.

5. Sign-off run tile_signoff_7 and the setup swaps
==================================================

``signoff run signoff/sjt_tile.toml -j 7 --record`` was stopped after its
timing group, with one setup miss at the slow corner::

    fail setup/func/SS: -0.010166 ns (at least 0), u_merge/g_skid[1].u_skid/read_select[3]$_SDFFE_PP0P_/QN to u_merge/g_skid[0].u_skid/prt_ready$_SDFF_PN0_/D; 1 of 22168 endpoints miss, by 0.01017 ns in all

Hold passed at every corner in both modes (worst +6.3 ps, fast corner),
so sign-off does not see the round's -4.3 ps at ``ing_data[3]``. The
failing path is a merge skid's ready, through the read select of the
neighbouring skid and the low merge node's comparison; its slowest stages
were a regular-threshold OA22x2 (80 ps) and an LVT BUFx2 that drives
23.8 fF with a 160 ps slew into an XNOR2 (127 ps). ``make
tile-hold-swaps TILE_SETUP_REPORTS=...`` (commit 3a28a39) swapped the
path's four cells of fanout at most 16 one threshold voltage faster, with
no change of wire::

    [INFO FLW-0975] u_merge/g_skid\[1\].u_skid/_1634_ OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_L
    [INFO FLW-0975] wire10185 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    [INFO FLW-0975] u_merge/u_node_low/_0768_ XNOR2x2_ASAP7_75t_L to XNOR2x2_ASAP7_75t_SL
    [INFO FLW-0975] u_merge/u_node_low/_0769_ OA21x2_ASAP7_75t_R to OA21x2_ASAP7_75t_L
    [INFO FLW-0973] 1 paths that miss, 4 cells swapped

(The stage's messages were renumbered FLW-1120 to FLW-1122 afterwards, since the ECO round uses 974 and 975.) The path's BUFx10 of fanout 43 was left alone, since the stage does not
time the other paths through a cell. The finish stage, the GDS and the
lane abstract ran again (8 min 40 s in all).

6. Sign-off run tile_signoff_8
==============================

``signoff run signoff/sjt_tile.toml -j 7 --record`` on the layout after
the swaps gave SIGNOFF FAIL in 1 h 8 min, 27 groups passed::

    SIGNOFF FAIL sjt_tile (not signed off): 27 passed; failed: routing, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Timing passes at every mode and corner: setup +1.8 ps at the slow corner
(func), hold +6.3 ps at the fast corner. LVS, the drop (1.349% on VDD at
``u_lane0`` and 1.648% on VSS at ``u_lane3``, against the top's 2.5%;
with the lane's own 0.351% and 0.378% of run lane_signoff_6, 1.70% and
2.03% against 3%), DRC on 191 of 952 windows, gate-level simulation and
power (195.5 mW) pass. Two groups fail:

- clocks: one clock pin over the typical corner's 60 ps::

      fail slew/func/TT: 61.628 ps (at most 60), u_egress/egr_keep[0]$_SDFFE_PN0P_/CLK; 1 of 10306 pins over

  The ECO round holds clock sinks to 66 ps at the slow corner; sign-off
  reads this pin at 66.8 ps there, 1.084 times its typical slew, while
  the limit of 66 ps had come from a ratio of 1.165 on another leaf. The
  round's limit is now 64 ps (commit 87b0ae3).
- routing: 17 spacing and short markers between top nets and the
  obstructions of ``u_lane1`` (at y 145.7 um) and ``u_lane2`` (at
  y 131.9 um), and two shorts of the VSS strap on M6 to the obstructions
  of ``u_lane0`` and ``u_lane2`` at y 0.513 um::

      fail shorts: 2 shorts: VSS to the obstruction of u_lane0 on M6 at 2.000 0.513 um, VSS to the obstruction of u_lane2 on M6 at 196.400 0.513 um

  The tile was floorplanned and routed on the lane's tree-stage abstract,
  whose obstructions span y 1.057 to 131.783 um of the lane; the routed
  lane's abstract, which ``make tile-lane-abstract`` gives the final
  database, spans y 0.235 to 131.891 um, so wires of the top that kept
  clear of the first now lie on the second. These are the same class as
  run tile_signoff_4's pin shorts and its older abstract. The tile must
  be floorplanned on the routed lane's abstract, or the lane's abstract
  made independent of its routing; run tile_route_9 does the first.

``runs/signoff.csv`` took this run's figures (``--record``).

7. Targets and flat timing
==========================

``make targets`` on this layout after the setup swaps, with the lane of
run lane_route_9 (both levels flat, in sta, one corner a session), took
13 min 50 s and fails flat hold only::

    setup_slack_func_slow_ps             3.6
    hold_slack_func_slow_ps              -7.2
    setup_slack_func_fast_ps             267.2
    hold_slack_func_fast_ps              -0.1
    hold_slack_shift_slow_ps             -7.2
    hold_slack_shift_fast_ps             -0.1
    FLAT_TIMING FAIL
    clock_insertion_max_ps               509.6
    clock_skew_ps                        98.5
    clock_insertion_max_fast_ps          332
    clock_skew_fast_ps                   57.7
    CLOCK_INSERTION PASS
    start_utilization_pct                48.64
    UTILIZATION PASS
    channel_west_um                      11.976
    channel_east_um                      11.976
    CHANNELS PASS
    lane_slvt_share_pct                  22.93
    top_slvt_share_pct                   16.99
    tile_slvt_share_pct                  21.86
    SLVT_SHARE PASS
    tile_ports_misplaced                 0
    PIN_SIDES PASS

The ten worst hold paths at the slow corner (-7.2 to -3.7 ps) all run
from a lane's flush output register (``u_partition/u_flush/prt_data``)
through the lane's output buffer straight into a merge skid register::

    386.1 ^ u_lane3/u_partition/u_flush/prt_data[84]$_SDFF_PN0_/CLK
    487.7 v u_merge/g_skid[3].u_skid/g_store[3].g_high.high_word[20]$_DFF_P_/D
    496.9   clock network delay (propagated) at the skid register
     -7.2   slack (VIOLATED)

The lane's flop is clocked 110.8 ps before the skid register, and the
path has no top cell whose flavour could be changed. The tree was
balanced to the lane's tree-stage views, whose registers sit about 10 ps
later than the routed lane's (482.3 ps against 472.2 ps in runs
tile_route_6 and tile_route_7); run tile_route_7, balanced to the routed
lane's views, gave +3.2 ps and +0.5 ps here. The sign-off graph now
builds the whole tile after the lane's GDS, on its routed views and
abstract (DR-23).
Flat skew at the slow corner, 98.5 ps against the limit of 100 ps, is
19 ps above run tile_route_7's 79.4 ps; the same balance would explain a
part of it, but the spread was not broken down by sink.

8. Stage times
==============

Wall time of each stage at seven threads, beside the lanes' builds and
sign-off runs:

==============================  ============  ========================================
Stage                           Wall time     Note
==============================  ============  ========================================
synthesis                       1 min 52 s
floorplan and grid              2 min 49 s    after the rail check's fix
placement                       9 min 16 s
clock tree and repair           8 min 28 s
global route                    2 min 43 s
detailed route                  56 min 38 s   0 violations after 6 iterations
lane views, routed lane         about 4 min   three sessions, one corner each
ECO round                       44 min 5 s    route 36 min, one attempt
fill, final report and GDS      6 min 22 s
setup swaps, finish and GDS     8 min 40 s    after sign-off's timing
==============================  ============  ========================================
