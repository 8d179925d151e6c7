=======================================================
Tile route 7: the tile's tree on the routed lane's views
=======================================================

The base revision's tile was built again from its placement (that of
run tile_route_6) on the views of the routed lane of run lane_route_8,
one corner a session, so that its tree, hold repair and detailed route
see the lane as signed off. The scripts are those of commit 4f00675 up
to detailed routing, and of commit 966c05b for the ECO round, at seven
threads beside the final lane's build.

1. Clock tree and routing
=========================

From the tree stage's log (slow corner, placement parasitics), against
run tile_route_6, which was built on the lane's tree-stage views:

==============================  ==================  ==================
Figure                          tile_route_6        tile_route_7
==============================  ==================  ==================
lanes' registers (lane view)    482.3 ps            472.2 ps
top register nets, balanced     451.9 to 490.6 ps   440.0 to 482.6 ps
delay buffers                   495                 269
hold buffers, tree stage        1,305               1,371
==============================  ==================  ==================

``4_cts_clock.txt`` gives a flat skew of 44.4 ps and a latest
insertion of 484.0 ps for run tile_route_7.

Global route: 566,049 um, no overflow (566,509 um in run tile_route_6).
The router ended with 0 violations after 13 iterations, in 1 h 30 min
of wall time at seven threads (peak 19.8 GB)::

    iteration   0       1      2      3    4   5   6 to 11   12
    markers     16,225  1,967  1,315  44   7   7   1         0
    Total wire length = 480555 um.

2. ECO round
============

The round (commit 966c05b) routes the changed nets with every other net
visible and keeps the stage-level retry for DRT-1231. Its first attempt
completed, so no net was listed for a second::

    setup_slow_before_ps         -117.3
    hold_slow_before_ps          -11.4
    hold_fast_before_ps          -20.9
    slew_violations_before       454
    setup_swaps                  1012
    slvt_share_after             0.154
    hold_drivers_swapped         13
    clock_drivers_upsized        2
    hold_buffers                 510
    cells_resized                13
    nets_rerouted                946
    router_violations            0
    antenna_violations           0
    route_wall_s                 3014
    setup_slow_after_ps          3.9
    setup_fast_after_ps          253.9
    hold_slow_after_ps           20.7
    hold_fast_after_ps           -1.5
    slew_violations_after        0

The route's markers fell from 2,451 after its first pass to 0 after six
passes (2,451, 152, 84, 5, 5, 0), in 50 minutes at seven threads, and
the stage's peak memory was 24.5 GB. The figure ``unchanged_nets_rewired``
(38,711) compares each net's wire identity, which the router's write-back
renews for every net, so it does not show how many nets the router moved;
no geometric comparison was made. Setup before the round, -117.3 ps, is
worse than run tile_route_6's -72.1 ps; the worst path was not read
before the swaps met it.

3. Hold swaps and sign-off
==========================

Sign-off of this layout (run tile_signoff_5, stopped after its timing
groups) found one hold miss, -1.5 ps at the fast corner in both modes,
on a scan path (``u_router/beat_data[63]`` QN to
``u_router/beat_data[41]`` SI); setup passed with +3.9 ps and the slow
corner's hold with +20.7 ps. ``flow/scripts/hold_swaps.tcl`` (``make
tile-hold-swaps``) swapped that flop from LVT to RVT on the routed
database, and the finish stage and GDS ran again.

4. Stage times
==============

==============================  ============  ========================================
Stage                           Wall time     Note
==============================  ============  ========================================
clock tree and repair           11 min 4 s
global route                    2 min 43 s
detailed route                  1 h 30 min    0 violations after 13 iterations
ECO round                       58 min 35 s   route 50 min, one attempt
fill and final report           6 min 3 s
==============================  ============  ========================================

5. Targets and flat timing
==========================

``make targets`` on this run's final netlist and SPEF with the lane of
run lane_route_8 (both levels flat, in sta, one corner a session)
passes every script::

    setup_slack_func_slow_ps             3.9
    hold_slack_func_slow_ps              3.2
    setup_slack_func_fast_ps             266.4
    hold_slack_func_fast_ps              0.5
    hold_slack_shift_slow_ps             3.2
    hold_slack_shift_fast_ps             0.5
    FLAT_TIMING PASS
    clock_insertion_max_ps               488.5
    clock_skew_ps                        79.4
    clock_insertion_max_fast_ps          326.5
    clock_skew_fast_ps                   55.5
    CLOCK_INSERTION PASS
    start_utilization_pct                48.64
    UTILIZATION PASS
    channel_west_um                      11.976
    channel_east_um                      11.976
    CHANNELS PASS
    lane_slvt_share_pct                  22.95
    top_slvt_share_pct                   16.78
    tile_slvt_share_pct                  21.85
    SLVT_SHARE PASS
    tile_ports_misplaced                 0
    PIN_SIDES PASS

The flat figures were taken after the hold swap. 3,026 drivers per
corner carry no parasitics; none of them drives a load
(``unannotated_loaded_drivers`` 0). Flat timing's rows in
``signoff/pending`` (setup -16.6 ps and hold -15.8 ps of run
tile_route_4) are removed.

6. Sign-off run tile_signoff_6 and the checks, stopped
======================================================

``signoff run signoff/sjt_tile.toml -j 6 --record`` on this run's layout
after the hold swap had passed these groups when the machine was shut
down: lock, placement, size, design, grid, structure, equiv, crossings,
corners, bench, coverage, macros, power, lvs, constrained, sdc, ir,
gatesim and rtl. Timing, DRC, routing and the remaining groups had not
reported. ``flow/xcheck.py tile --revision base`` on this run's final
netlist with the lane of run lane_route_8 passed (899 cycles of clk and
327 of hclk, no unknown bit at any checked output); the scan shift
check had reached its tenth chain with no wrong bit when it stopped.
The build folder was lost with the machine, so this layout has no
complete sign-off; run tile_route_8 builds the tile again.
