=====================================================
Tile route run 3: chains by gate, first routed tile
=====================================================

The base revision of ``sjt_tile`` was rebuilt from synthesis to GDS, seven
threads from the tree on. It was placed on lane views written from the
placed lane of run lane_route_6, and the views written from that lane's
tree (``4_cts.odb``, one corner a session, propagated clocks) were swapped
in before the tree, with the stages' dates kept so that only the tree and
later stages ran. Against tile run 2, the chains are stitched gate by gate,
global routing reserves 45% of M2 and 35% of M3, and setup repair holds
``scan_en`` low.

1. Scan chains
==============

The five ``clk`` chains hold 2,014 and 2,015 flops and the ``hclk`` chain
234. They cross between clock gates 206 times in all::

    [INFO FLW-1034] scan chain 2 on clk: 2014 flops, 61 hops between gates, scan_out 1 after reset

2. Clock tree
=============

The following table gives the tree after repair, slow corner, placement
parasitics, from ``4_cts_clock.txt``. Lane register arrivals are the lanes'
clock pins plus the tree latency of the view.

==============================  ==================  ==================
Figure                          run 2               run 3
==============================  ==================  ==================
lanes' clock pins               167.3 to 170.4 ps   163.9 to 167.0 ps
lanes' registers                489.3 to 492.5 ps   484.2 to 487.3 ps
top registers                   454.3 to 513.7 ps   455.6 to 497.7 ps
window SRAMs                    499.6 to 501.7 ps   471.9 to 473.0 ps
delay buffers                   462                 426
flat insertion, latest          513.7 ps            497.7 ps
flat skew                       59.3 ps             42.1 ps
hold buffers                    4,182 (stopped)     490 (all met)
==============================  ==================  ==================

Hold repair met its 10 ps margin everywhere with 490 buffers, where run 2
stopped at the buffer limit::

    final | 1 | 490 | 0 | +0.1% | 10.000 | 0.000 | u_merge/g_skid[1].u_skid/g_store[3].g_high.high_word[67]$_DFF_P_/SI

Setup repair in this run still left ``scan_en`` free and ended on an SE pin
at -103.4 ps with 1,078 endpoints failing. Timed with ``scan_en`` held low at
global route, the worst setup path is a clock-gate enable in the router,
which the gate's early clock (346 ps against 509 ps at the launching
register) leaves short::

    u_router/beat_stream[1] to u_router/u_second/u_gate/u_icg/ENA   -98.9 ps (slow)

Setup repair now holds ``scan_en`` low in the tree stage as well, for the
next run.

3. Global route
===============

Global routing left no overflow and no antenna violation::

    Total          2742942        791333           28.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 535494 um

4. Detailed route
=================

The router's first two iterations took about 60 and 85 minutes at seven
threads, beside the lane's own routing, with 19.5 GB at peak. The third
came down to 127 violations, and the rest lay on M4 to M6 and moved about
between 11 and 37 in iterations of under a minute each::

    [INFO DRT-0199]   Number of violations = 19351.
    [INFO DRT-0199]   Number of violations = 2958.
    [INFO DRT-0199]   Number of violations = 2235.
    [INFO DRT-0199]   Number of violations = 127.
    ...
    [INFO DRT-0199]   Number of violations = 11.
    Viol/Layer          M4     V4     M5     M6
    CutSpcTbl            0      1      0      0
    Metal Spacing        1      0      1      3
    Short                0      0      2      1
    eolKeepOut           1      0      1      0

The router stopped after 59 iterations with 9 violations left on M4 to M6,
5 h 30 min at seven threads and 20.0 GB at peak; the antenna check after it
found nothing. The 9 markers are in ``5_route_drc.rpt`` and have not been
read yet. The finish stage was started on this database.

5. Finish
=========

The finish stage ran on the routed database with the lane's views written
from its routed database (``6_final.odb`` and its SPEF, one corner a
session), copied over the views of the lane's tree. Three faults stopped
or spoiled it, each mended in the ECO round and the stage run again:

* repair_timing's threshold-voltage swap starts incremental global
  routing, and stopped the round with a segmentation fault in
  ``GlobalRouter::addDirtyNet``. The round now makes its own swaps.
* ``global_connect`` skips cells marked dont_touch (ODB-0383), which the
  tile's post-tree step sets on every clock buffer, so 4,004 supply pins of
  2,002 gated-clock buffers were on no net.
* The trunk buffers drive nets named after themselves, so the netlist held
  a cell and a net of one name, which Yosys and Icarus refuse (434 nets).

The ECO round (``5_3_eco.txt``), slow corner with ``scan_en`` held low for
setup::

    setup_wns_before_ps          -106.5
    hold_wns_before_ps           -16.3
    setup_swaps                  1065
    slvt_share_after             0.163
    hold_drivers_swapped         4
    setup_wns_after_ps           -84.6
    hold_wns_after_ps            -9.1
    held_cells_connected         2002
    nets_renamed                 434

The final report (``6_final_figures.txt``, one SPEF per corner, with
``scan_en`` free as in the flow's constraints)::

    setup_wns_slow_ps        -93.6
    setup_tns_slow_ps        -13100.3
    hold_wns_fast_ps         -9.1
    hold_wns_slow_ps         -8.3
    setup_wns_fast_ps        155.8

Fill, the final report and the GDS merge completed; ``6_final.gds`` holds
the four routed lanes from run lane_route_6.

6. Router markers
=================

The 9 markers of ``5_route_drc.rpt`` all lie where a pin meets a power
strap at the die edge. Pins ``scan_in[3]``, ``scan_in[11]`` to
``scan_in[13]`` on the north edge stand on or beside VSS straps of M5
(140.64 to 140.76 um and 151.44 to 151.56 um), and ``egr_data[41]``,
``[44]`` and ``[93]`` on the east edge beside the M6 straps at 140.77 to
141.44 um. The pin placer does not see the straps, and the router cannot
move a pin. ``tile_pins.tcl`` now keeps each edge's stretch under a strap
free of pins, for the next run.

7. Sign-off
===========

Run tile_signoff_1 read the layout after the first finish and stopped its
netlist checks on a net and a cell of one name; its grid check found the
4,004 open supply pins (Section 5). After the finish ran again, it gave::

    SIGNOFF FAIL sjt_tile (not signed off): 21 passed; failed: structure, crossings, macros, routing, ir, drc, lvs, slack

Three of its failures were the configuration's:

* structure: ``htrans[0]`` is read by no logic. An AHB-Lite slave acts on
  NONSEQ and SEQ alone, so it is now listed under ``[[allow]]``.
* crossings: the base lane's tied-low ``flt_drop`` and ``sts_built`` reach
  the counters with no clock in the lane's view (now listed as static), and
  the shift-mode entry for ``rst_n`` matched nothing, since sign-off
  searches no crossings in shift (removed).
* slack: the functional mode timed ``scan_en`` at 1.1 GHz into every scan
  flop and every lane's ``scan_en`` pin (296 ps of setup in the lane's view):
  -110.6 ps at 1,110 endpoints. ``func_mode.sdc`` now holds it low in the
  functional mode, as in functional operation.

Run tile_signoff_2, with those changes and ``signoff/pending`` in place, is
the full pass's record of the tile (result line and figures in Section 9).
Its misses, each a row of ``signoff/pending``:

==============================  ===========================================
Check                           Figure and cause
==============================  ===========================================
setup, func, SS                 -78.7 ps on 9 clock-gate enables in the
                                router and the merge's skid FIFOs
hold, every mode and corner     -11.7 ps (SS) on 2 to 4 direct input
                                registers of ``ing_data``
macros                          the layout was made with the abstract of the
                                lane's tree, not the routed lane's
routing                         5 shorts and 4 spacing markers of pins on
                                power straps at the north and east edges
LVS                             3 shorts: the pins above, and
                                ``ing_ins_param[2]`` into ``u_lane0``
DRC                             4 markers of M4.S.2 inside lanes 1 and 3: a
                                signal wire on M4 ends 36 nm from the M4
                                enclosure of a bank SRAM grid's VIA45 array
                                (deck: 40 nm)
IR                              3.49% VDD, 3.42% VSS against 2.5%
==============================  ===========================================

The M4.S.2 markers are the lane's own: in the lane's GDS an M4 wire ends
at x = 84.522 um and the M4 enclosure of the VIA45 array over a bank SRAM
starts at 84.558 um, at both places (lane coordinates 84.54, 33.86 and
84.54, 23.14). Two more draws of the lane's deck (``signoff run
signoff/sjt_lane.toml --only drc --seed 2`` and ``--seed 3``, 40 windows
each) passed; which windows they drew was not read.

The crossing check passes on the routed netlist, its synchronizer and
qualified entries traced (DR-15). Hold into the lanes passes on the views
of the routed lane (DR-18, the top's side).

8. Own checks on the routed netlists
====================================

``make targets`` on the routed lane (lane_route_6) and tile, slow corner
unless named::

    setup_slack_func_slow_ps             -78.7
    hold_slack_func_slow_ps              -23.8
    hold_slack_func_fast_ps              -7.7
    hold_slack_shift_slow_ps             -20.6
    hold_slack_shift_fast_ps             -1.7
    clock_insertion_max_ps               502.9
    clock_insertion_min_ps               420.3
    clock_skew_ps                        82.6
    clock_insertion_max_fast_ps          332.4
    clock_skew_fast_ps                   51.8
    channel_west_um                      11.976
    lane_slvt_share_pct                  22.86
    top_slvt_share_pct                   17.81
    tile_slvt_share_pct                  21.95
    tile_ports_misplaced                 0

Flat timing reads both netlists and SPEFs (the lane's once a copy, by
path) and the same modes as sign-off. Its hold misses that sign-off does
not see run from lane outputs to the merge's skid registers (-10.7 ps
slow, -7.7 ps fast): the top was balanced to the views of the lane's tree,
whose latency is about 30 ps over the routed lane's. None of the 20 worst
hold paths of any mode and corner ends in a lane.

The four-state check and the scan shift pass on the tile's routed netlist
with the routed lane's::

    XCHECK sampled 899 clk and 327 hclk cycles, 0 unknown
    TRACE 38 chains hold 42730 of 42730 flops
    SCAN chain 0: 2014 flops, inverting 0, 0 of 48 bits wrong
    PASS scan shift of sjt_tile (450 s)

``make handoff`` wrote GDS, LEF, Liberty of three corners (one session a
corner), netlist, SPEF and constraints of both levels.

9. Sign-off result
==================

Run tile_signoff_2 (``signoff run signoff/sjt_tile.toml -j 8 --record``,
57 minutes beside detailed routing of run tile_route_4)::

    SIGNOFF OPEN sjt_tile (not signed off): 23 passed; open: macros, routing, ir, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=6907.3 wire_length_um=4.5245e+05 power_mw=192.93 period_ns=0.909 setup_slack_ns=-0.07874 hold_slack_ns=-0.011659 timed_endpoints=43582 exceptions=10 ...

The following table gives its figures against run tile_signoff_1.

==============================  ==================  ==================
Figure                          tile_signoff_1      tile_signoff_2
==============================  ==================  ==================
checks passed                   21                  23
setup, func, SS                 -110.6 ps           -78.7 ps
setup endpoints missing         1,110               9
hold, worst mode and corner     -11.7 ps            -11.7 ps
static drop VDD / VSS           3.49% / 3.42%       3.49% / 3.42%
DRC, judged rules               4                   4
cell area (top)                 6,907.3 um2         6,907.3 um2
wire length (top)               452,453 um          452,453 um
power (lanes included)          192.9 mW            192.9 mW
==============================  ==================  ==================

The setup figure changed with the functional mode's case analysis only;
the layout is the same. The DRC deck ran on 191 of the die's 952 windows.
The worst drop node of each rail is a lane's single current node at its
centre, which carries the lane's whole 61 mA; the top's own cells drop at
most 1.79% on VDD (12.5 mV).
