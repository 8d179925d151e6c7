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

The router's first two iterations took about 60 and 90 minutes at seven
threads, beside the lane's own routing, with 17.5 GB at peak::

    [INFO DRT-0199]   Number of violations = 19351.
    [INFO DRT-0199]   Number of violations = 2958.
