======================================================
Lane route run 8: the base lane rebuilt from synthesis
======================================================

The build folder of run lane_route_7 was lost when the machine was shut
down, so the base revision of ``sjt_lane`` was rebuilt from an empty
folder with ``make finish-lane``, eight threads, on the scripts of commit
0b5d27a, beside the tile's build (run tile_route_6, seven threads). The
lane's layout scripts are those of run lane_route_7 except the ECO round,
which can now add hold buffers and repair slew with routing confined to
the changed nets (``flow/scripts/eco.tcl``).

1. Placement, clock tree and global route
=========================================

Synthesis, placement and global routing repeated run lane_route_7: the
same 43,429 synthesized cells and the same global route wire::

    [INFO GRT-0018] Total wirelength: 442446 um

The tree stage ended with setup met and 618 hold buffers::

    final |       0 |     618 |            0 |    +0.4% |   1.074 |   0.000 | u_input/start_q$_DFF_P_/D

2. Detailed routing
===================

The first two passes repeated run lane_route_7's (17,317 and 2,954
markers). The first pass, at eight threads beside the tile's build::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    183      0    190      0     17      0
    EOL                  0    759      0    118      0    117      0     12      0      0
    Metal Spacing      195    350      0   1330      0    304      0    112      0      1
    Recheck             17   3206      0   2109      0    482      0     73      0      8
    Short                0    957     33    295     23    263     14    141      6     17
    eolKeepOut           0   4908      0    454      0    575      0     48      0      0
    [INFO DRT-0267] cpu time = 04:29:28, elapsed time = 00:39:21, memory = 15094.33 (MB), peak = 16574.91 (MB)

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5
    Corner Spacing       0      1      0      0      0      0      0      0
    CutSpcTbl            0      0      0     67      0     37      0      2
    EOL                  0    176     15      0     40      0      1      0
    Metal Spacing      104     48    638      0     54      0     14      0
    Recheck              3    255    157      0     13      0      0      0
    Short                0     82     84      0     32      0      0      0
    eolKeepOut           0    873     91      0    164      0      3      0
    [INFO DRT-0267] cpu time = 06:03:00, elapsed time = 00:51:43, memory = 15430.16 (MB), peak = 17858.51 (MB)

As in the tile before its cells were padded (run tile_route_4), most of the
first pass's markers lie on M2 and M3: 10,180 on M2 and 4,306 on M3 of
17,317. M1 carries no routing here, so its spacing markers can only lie
between the router's pin access vias and the cells' own M1. The second pass leaves M3 spacing (638)
and M2 end-of-line keep-outs (873).

The router ended with 0 violations after 7 iterations, in 2 h 32 min of
wall time and 18 h 1 min of CPU at eight threads. The four full passes
took 2 h 26 min of it, each 18 to 52 minutes, more than the tile's larger
passes (32 and 35 minutes)::

    iteration   pin access  0       1      2      3     4    5    6
    markers                 17,317  2,954  2,317  57    10   10   0
    wall        7 min       39 min  52 min 37 min 18 min 1 min 0   5 min
    Total wire length = 354028 um.
    Total number of vias = 529323.

3. Padding trial at placement (run lane_pad_1)
==============================================

The tile's padding (a site each side of every cell) took its first pass
from 6 h 15 min to 2 h 44 min of CPU (run tile_route_5). To see whether
the lane's frozen outline takes the same padding, the lane was placed
again from the same netlist in a folder of its own, two threads, with
``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``,
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1`` and a density of the padded
lower bound plus 0.17 of the rest (the lane's present 0.60 over its
unpadded 0.505):

==============================  ==================  ==================
Figure                          lane_route_8        lane_pad_1
==============================  ==================  ==================
placement utilization           50.47%              63.89% (padded)
target density                  0.60                0.711
routing overflow, last          1.82% of tiles      1.77% of tiles
setup at global placement       +42.6 ps            -8.8 ps
hold at global placement        -3.9 ps             -1.2 ps
legalization, max displacement  10.4 um             9.1 um
placement failures              0                   0
==============================  ==================  ==================

The padded lane places and legalizes in the frozen outline. Its setup at
global placement is 51 ps lower, which the tree stage's repair would have
to recover; the trial stopped at placement, so its effect on the router
was not measured. The padding is not in the lane's scripts.

4. ECO round
============

Before the round, the extracted lane stood as in run lane_route_7::

    setup_slow_before_ps         -2.4
    hold_slow_before_ps          -3.7
    hold_fast_before_ps          3.2

The threshold-voltage swaps (20 for setup, 50 hold drivers) raised hold
to +2.9 ps, under the flow's 10 ps margin, so the round of commit 0b5d27a
went on to add hold buffers. Three attempts followed:

=========  ==============================  ===========================================
Attempt    Round                           Outcome
=========  ==============================  ===========================================
1          commit 0b5d27a: 60 hold         the route stopped 10 minutes in with
           buffers, 120 nets routed        DRT-1231 on a scan flop's SE pin
           again, 2,228 neighbours         (``u_run_heads/g_head[8].u_head/
           visible                         g_backing[0].value[13]``), a net the round
                                           had not changed
2          commit e9e6692: on DRT-1231     the retry routed past the pin, but after
           the pin's net is routed anew    33 iterations 191 markers stayed (M2 and
           with the nets within 1 um of    M1 spacing, 24 corner spacing on M3 and M4)
           its cell visible (2,299)        and 72 nets had no wire (FLW-0972,
                                           clock leaf nets among them), 1 h 10 min
3          commit e8822d8: buffers only    swaps only, as in run lane_route_7
           below the lane's window of
           0 ps after the swaps
=========  ==============================  ===========================================

The 60 buffers did not move the lane's worst hold (+2.863 ps at
``u_input/beat_data[120]``, a direct input register whose hold the
specification's input budget sets), and their route failed, so the lane
now adds hold buffers only when hold after the swaps is below 0 ps
(``SJT_ECO_HOLD_WINDOW_PS = 0`` in the lane's settings). Whether the
72 nets lost their wires in the stopped first route or in the retry was
not found; the round's check caught them (FLW-0972), so no layout was
written. The tile's round keeps the retry with that check behind it. The
third attempt::

    hold_after_swaps_ps          2.9
    hold_window_ps               0.0
    setup_slow_after_ps          13.6
    setup_fast_after_ps          50.3
    hold_slow_after_ps           2.9
    hold_fast_after_ps           3.2
    slew_violations_after        0

The final report, one SPEF per corner, repeats run lane_route_7's::

    setup_wns_slow_ps        13.6
    hold_wns_fast_ps         3.2
    hold_wns_slow_ps         2.9
    setup_wns_fast_ps        50.3

5. Stage times
==============

Wall time of each stage, eight threads, beside the tile's seven:

==========================  ===========
Stage                       Wall time
==========================  ===========
synthesis (both revisions)  6 min 34 s
floorplan and grid          3 min 14 s
placement                   12 min 42 s
clock tree and repair       4 min 50 s
global route                12 min 44 s
detailed route              2 h 41 min 38 s
ECO round and fill          5 min 55 s
final report and GDS        6 min 50 s
==========================  ===========

The detailed route stage's 2 h 41 min holds the router's 2 h 32 min and
its pin access and antenna steps. The stages in the table add up to
3 h 34 min; the two failed ECO attempts took 1 h 31 min more.

6. Sign-off run lane_signoff_5
==============================

``signoff run signoff/sjt_lane.toml -j 4 --record`` on this run's layout,
beside the final lane's detailed route and the tile's ECO round, gave
SIGNOFF PASS in 43 minutes::

    SIGNOFF PASS sjt_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals run lane_signoff_4's, so ``runs/signoff.csv``
did not change: setup +7.352 ps, hold +3.229 ps, 354,028 um of wire,
42.65 mW, and a drop of 0.35029% on VDD and 0.37686% on VSS::

    drop/VDD  0.35029 % (at most 0.5), 2.45 mV at clkbuf_sram_3 (81.54, 1.35)
    drop/VSS  0.37686 % (at most 0.5), 2.64 mV at clkbuf_sram_3 (81.54, 1.62)
