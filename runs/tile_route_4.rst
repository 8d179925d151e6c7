=========================================================
Tile route run 4: routed lane views, pins off the straps
=========================================================

The base revision of ``sjt_tile`` was built again from synthesis in a
build folder of its own, seven threads, on the scripts of commit 2937240,
with the lane's views written from its routed database (run lane_route_6,
its SPEF, one corner a session) from the start. Against run tile_route_3:

* the top is balanced to the routed lane's latency, and placed and routed
  with the routed lane's abstract, whose obstructions the tile's layout of
  run tile_route_3 did not match (sign-off macros and LVS, run
  tile_signoff_2);
* pins keep off the edges' stretches under power straps (48 stretches);
* setup repair after the tree holds ``scan_en`` low (commit 8b67738), which
  run tile_route_3 did not yet do.

1. Scan chains
==============

The five ``clk`` chains hold 2,014 and 2,015 flops and the ``hclk`` chain
234, with 206 hops between clock gates, as in run tile_route_3::

    [INFO FLW-1034] scan chain 2 on clk: 2014 flops, 61 hops between gates, scan_out 1 after reset

2. Clock tree
=============

From ``4_cts_clock.txt``, slow corner, placement parasitics:

==============================  ==================  ==================
Figure                          run 3               run 4
==============================  ==================  ==================
lane tree in the view           320.3 ps            309.3 ps
lanes' registers                484.2 to 487.3 ps   470.7 to 473.7 ps
top registers                   455.6 to 497.7 ps   445.5 to 488.0 ps
top registers, mean             480.8 ps            469.7 ps
window SRAMs                    471.9 to 473.0 ps   476.8 to 479.0 ps
delay buffers                   426                 424
flat skew                       42.1 ps             42.5 ps
==============================  ==================  ==================

Setup repair after the tree, with ``scan_en`` held low, ended met::

    final |       1 |     296 |       64 |      1 |    28 |    +0.0% |    0.131 | ...

Hold repair found 745 endpoints and met its 10 ps margin with 309 buffers,
against 490 in run tile_route_3::

    final |       0 |     309 |            0 |    +0.1% |  10.002 |   0.000 | u_egress/spare_beat[92]$_DFF_P_/SI

3. Global route
===============

No overflow::

    Total          2686171        788943           29.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 534281 um

Timed on the global-route database with placement parasitics and
``scan_en`` held low, the worst setup path is the router's clock-gate
enable again, at -5.75 ps against -98.9 ps in run tile_route_3; the next
endpoint meets by 0.02 ps. Hold with ``scan_en`` free meets, by 1.72 ps at
the worst.

4. Detailed routing
===================

Detailed routing ran from the global-route database at seven threads and
reached 0 violations in the 19th iteration, 4 h 20 min and 20.0 GB at
peak (``5_2_route.log``). The first iteration left 19,502 violations,
four fifths of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    322      0    488      0     27      0      4      0
    EOL                  0    683      0    174      0    152      0     31      0      3      0      0
    Metal Spacing       84    400      0   1132      0    725      0    374      0     14      0      0
    Recheck             20   3214      0   2115      0    642      0    113      0      0      0      0
    Short                0   1062     41    472     14    499     57    382      0     23      0      1
    eolKeepOut           0   4656      0    642      0    767      0    159      0      9      0      0

The following table gives the iterations that took the time.

=========  ==============  ===========  ==========
Iteration  Violations      Elapsed      CPU
=========  ==============  ===========  ==========
0          19,502          55 min       6 h 15 min
1          3,122           85 min       9 h 48 min
2          2,187           65 min       7 h 27 min
3          115             38 min       4 h 18 min
4          7               6 min        29 min
5 to 19    1 to 0          6 min        12 min
=========  ==============  ===========  ==========

The three full passes (iterations 0 to 2) took 3 h 25 min of the 4 h 20
min. The congestion map of the final report shows the spine's middle
half, around the two window SRAMs, at or over capacity, and its north
and south ends and the channels between the lanes lightly used; the
placement fills the spine's rows to the ends. No antenna violation was
found after routing, and the router's report ``5_route_drc.rpt`` is
empty. Wire length is 452,448 um with 488,280 vias.

5. Finish
=========

The ECO round ran on the routed database with extracted parasitics, with
``scan_en`` held low for setup (``5_3_eco.txt``)::

    setup_wns_before_ps          -46.5
    hold_wns_before_ps           -16.9
    slew_violations_before       19
    setup_swaps                  326
    slvt_share_after             0.161
    hold_drivers_swapped         5
    setup_wns_after_ps           -19.2
    hold_wns_after_ps            -16.9
    slew_violations_after        29
    held_cells_connected         2029
    nets_renamed                 432

The round took 200 s, and the stage 3 min 46 s. The swaps raised the slew
count from 19 to 29: a faster flavour has a larger input capacitance, and
the round did not check the driver of a swapped cell. Fill, the final
report and the GDS merge completed. The final report, with one SPEF per
corner and ``scan_en`` free as in the flow's constraints::

    setup_wns_slow_ps        -574.9
    hold_wns_fast_ps         -14.3
    hold_wns_slow_ps         -22.0

The setup figure is the ``scan_en`` paths, timed at 1.1 GHz in the flow's
constraints only; sign-off's functional mode holds ``scan_en`` low.

6. Stage times
==============

The following table gives the wall time of each stage at seven threads.

==========================  ===========
Stage                       Wall time
==========================  ===========
synthesis                   2 min 28 s
floorplan and grid          2 min 40 s
placement                   8 min 54 s
clock tree and repair       14 min 53 s
global route                7 min 49 s
detailed route              4 h 19 min 44 s
ECO round and fill          3 min 46 s
final report and GDS        5 min 16 s
total                       5 h 5 min
==========================  ===========

7. Sign-off
===========

Run tile_signoff_3 (``signoff run signoff/sjt_tile.toml -j 8 --record``,
94 minutes beside the lane's rebuild) read the GDS and database of this
run::

    SIGNOFF FAIL sjt_tile (not signed off): 21 passed; failed: macros, routing, lvs, electrical, exceptions; open: ir, drc, slack
    figures: ... cell_area_um2=6898.6 wire_length_um=4.5115e+05 power_mw=192.82 period_ns=0.909 setup_slack_ns=-0.016555 hold_slack_ns=-0.021936 ...

The macros, routing and LVS checks failed only because their rows in
``signoff/pending`` had nothing left under them: the layout now matches
the routed lane's abstract, no pin stands on a strap, and LVS finds no
short, so the three rows are gone. The exceptions check read the shift
mode's constraints while they were being edited for the next change
(``scan_en`` free in shift) and is repeated on the committed file.

The following table compares the runs' figures.

===============================  ==================  ==================
Figure                           tile_signoff_2      tile_signoff_3
===============================  ==================  ==================
layout                           tile_route_3        tile_route_4
checks passed                    23                  21
setup, func, SS                  -78.7 ps (9)        -16.6 ps (2)
hold, worst                      -11.7 ps (SS)       -21.9 ps (SS, 8)
slew over 0.32 ns                0                   29 pins (FF)
routing, LVS, abstract           open                pass
static drop VDD / VSS            3.49% / 3.42%       3.49% / 3.42%
DRC, judged rules                4 (M4.S.2)          4 (M4.S.2)
power                            192.9 mW            192.8 mW
===============================  ==================  ==================

The two setup misses are the router's second-stage clock gate again
(``u_router/beat_stream[3]`` to ``u_router/u_second/u_gate/u_icg/ENA``).
Hold misses at 5 to 8 direct input registers of ``ing_data`` (-21.9 ps
SS, -13.6 ps TT, -11.4 ps FF): repair after the tree left them 10 ps in
hand on placement parasitics, and the routed tree clocks them later.
The slew misses are the B1 and C1 inputs of ``u_egress`` on one select
net, by at most 18 ps at FF, after the ECO round's swaps (Section 5). The
drop and the DRC markers are unchanged; the markers lie in the lane's
own layout at a bank SRAM's pin edge.

8. Own checks
=============

``make targets`` on this run and the lane of run lane_route_6, slow
corner unless named::

    setup_slack_func_slow_ps             -16.6
    hold_slack_func_slow_ps              -15.8
    hold_slack_func_fast_ps              -2.7
    hold_slack_shift_slow_ps             -15.8
    hold_slack_shift_fast_ps             -2.7
    clock_insertion_max_ps               491.3
    clock_skew_ps                        74
    clock_insertion_max_fast_ps          330.5
    clock_skew_fast_ps                   58.7
    start_utilization_pct                48.64
    channel_west_um                      11.976
    lane_slvt_share_pct                  22.86
    top_slvt_share_pct                   17.57
    tile_slvt_share_pct                  21.9
    tile_ports_misplaced                 0

Balancing the top to the routed lane's views removed the misses from the
lanes' outputs to the merge's skid registers (-10.7 ps in run
tile_route_3). The fast-corner hold misses now run the other way, from
the router's first-stage registers into lane 1's input registers
(``u_router/g_first[1].u_first/q[21]`` to ``u_lane1/u_input/beat_data[21]``,
-2.7 ps, 16 endpoints), which the top's hold repair met against the
lane's view. Flat timing reads such paths a few ps worse than the view.

9. scan_en in shift
===================

With ``scan_en`` left free in shift at 20% of the shift period (10 ns),
sign-off's timing checks (``--only timing``) were run on this layout (run
scan_en_tile_1) and on the lane of run lane_route_6 (run scan_en_lane_1).
Every scan flop's SE pin and every clock gate's test enable is now a
timed endpoint of ``scan_en``.

==============================  ==================  ==================
Figure                          lane                tile
==============================  ==================  ==================
scan_en endpoints               8,176               10,511
worst setup, SS                 7.332 ns            6.694 ns
worst hold, SS                  36.5 ps             14.7 ps
worst hold, FF                  16.5 ps             3.9 ps
==============================  ==================  ==================

The tile's count includes the four lanes' ``scan_en`` pins, and its
``hclk`` registers of chain 5 are timed from ``hclk``. No other endpoint's
slack moved by more than 0.5 ps, and the shift hold misses at the direct
input registers are unchanged.

