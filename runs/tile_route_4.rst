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

4. Not run
==========

Detailed routing was started at the end of the session and has not been
recorded; the finish stage, sign-off and the project's checks on this
layout are still to come.
