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

5. Not run
==========

The finish stage (the ECO round, fill, final report and GDS), the tile's
``signoff`` run, flat timing and flat insertion delay on the routed views,
the routing targets on the routed databases, and the four-state and scan
checks on the tile's routed netlist did not fit in this session. The lane's
views written from its routed database with its SPEF (one corner a session)
are ready for the tile's sign-off; against the views from the lane's tree
that the tile was built on, the lane's clock-to-output is about 30 ps
shorter (``mrg_valid`` 398.1 ps against 428.6 ps, slow corner, smallest
load), so the top's balance to the lane's registers is about 30 ps off and
hold from the top into the lanes must be read on the routed views.
