==========================================================================
Release run 3: both revisions rebuilt after the egress counters' fix
==========================================================================

``make signoff NUM_CORES=7`` on commit cc0ab41, in a fresh clone of that
commit with an empty build folder (``build`` linked to a new folder under
``/var/cache``). Commit cc0ab41 widens the egress's output credit and skip
counters from 20 to 32 bits (``rtl/sjt_egress.sv``); the lane's RTL and
every flow script are those of run release_2. Seven threads a build step,
two steps at a time. Sign-off runs use ``--release``.

The run was started on a machine on which the session's earlier builds
were gone, so the lanes had to be built again as well as the tiles.

1. Why the run
==============

A downstream partner that grants more than 1,048,575 credits, or skips
more than 1,048,575 records, ahead of the output lost the excess in
release 1.0: the 20-bit counters saturated. The bench's two long runs
(``tests/egress_counts/run.py``, commit 0a34329) show it on release 1.0's
egress module and pass on commit cc0ab41's, in both revisions::

    release 1.0's egress:
    FAIL base egress_credits: BENCH FAIL at 496209.010 ns: partition_even: 1048574 of 1056768 records out with 1100000 credits granted, then nothing for 20000 cycles
    FAIL base egress_skips: BENCH FAIL at 481544.287 ns: partition_even: 8193 records out after a skip of 1049576, expected 7192

    commit cc0ab41's egress:
    PASS base egress_credits: egress_credits: 1056768 records out against 1100000 credits granted at the start (51 s)
    PASS base egress_skips: egress_skips: 7192 records out after a skip of 1049576 (51 s)
    PASS final egress_credits: egress_credits: 1056768 records out against 1100000 credits granted at the start (51 s)
    PASS final egress_skips: egress_skips: 7192 records out after a skip of 1049576 (46 s)
    egress_counts: 4 of 4 runs passed

The top's synthesis (Section 3) grows by 354 cells, 352 of them in the
egress (3,171 cells, 565 flops, against 2,819 and 541).

2. Course of the run
====================

==========  ===================================================================
Time (UTC)  Event
==========  ===================================================================
21:46:46    ``make signoff NUM_CORES=7`` started in a fresh clone of commit
            cc0ab41, build folder empty
21:52:15    both lanes synthesized (step lane_synth, 329 s)
22:10:59    base lane's clock tree (lane_cts, 1,124 s)
22:13:09    final lane's clock tree (lane_final_cts, 1,254 s)
00:38:03    base lane's GDS (lane_build, 8,824 s)
00:45:36    base tile synthesized, both tiles' sizes set (tile_sizes, 453 s)
01:00:20    the base tile's step failed in its tree (tile_route, 884 s;
            Section 4)
01:05:43    its ECO step failed on the missing routed database (tile_build,
            323 s)
01:28:47    base lane signed off: SIGNOFF PASS, 29 passed (lane_signoff,
            1,390 s), the figures of run release_2 (setup +8.2 ps, hold
            +6.4 ps, drop 0.351% / 0.378%, 42.65 mW)
01:38:53    the base tile's sign-off and scripts failed on the missing
            layout (tile_signoff 509 s, targets 7 s, scan_shift 58 s,
            xcheck_netlist 26 s)
01:44       commit eef7a45 (the tree fix of Section 4) pulled into the run's
            clone; the base lane's stamp recorded again against it, since
            the lane's flow reads no file that the commit changes; the base
            tile's steps started by hand with the graph's target and
            variables (``make tile-droute NUM_CORES=7 LANE_PLACED=...
            LANE_SPEF=... -o tile-sizes``)
==========  ===================================================================

==========  ===================================================================
Time (UTC)  Event
==========  ===================================================================
02:08:52    base tile (by hand) through its tree on eef7a45, stamped: top
            register nets at 445.7 to 483.3 ps after the balance, as in the
            copy (Section 4); its global route then had no overflow
            (549,912 um; release_2 553,726 um)
02:34:08    final lane's GDS (lane_final_build, 15,659 s; its ECO round's
            route 5,397 s), stamped against eef7a45
02:34:08    the graph's final tile step started (tile_final_route), on
            eef7a45's scripts
02:46:47    the final lane's sign-off started by hand with the graph's step
            command, since the graph runs it only once the final tile is
            routed
03:13:39    final lane signed off: SIGNOFF PASS, 30 passed
            (lane_final_signoff, 1,612 s), frozen ports, pins, pin order
            and outline with 0 changes, setup +7.8 ps, hold +3.0 ps, drop
            0.336% / 0.362%, 43.90 mW
03:14:17    final tile through its tree, stamped: 1 delay buffer at the tap,
            top register nets at 447.6 to 480.3 ps after the balance against
            the lanes' 467.3 ps (release_2: 448.3 to 484.4 ps), flat
            insertion 483.0 ps and skew 35.7 ps by the step's estimate; its
            global route then had no overflow (547,930 um)
==========  ===================================================================

Both lanes repeat run release_1's builds figure for figure: the base
lane's ECO round swapped one hold driver and repaired nothing (setup
+11.2 ps, hold +0.3 / +6.4 ps), the final lane's made 21 slew repairs,
added 79 hold buffers and rerouted 156 nets (setup +7.8 ps, hold +7.2 /
+8.2 ps), and both sign-off runs gave run release_2's figures.

The session stopped with both tiles in detailed routing (the base tile's
router at 2,182 markers after its second pass, against 2,125 in run
release_2), so the run did not end and has no verdict. The lanes and both
tiles through their trees are stamped in the build folder; the tiles'
routes, ECO rounds and sign-off runs, and both revisions' scripts and the
DEF comparison, are still to run.

3. The top's synthesis
======================

The base tile's synthesis (step tile_sizes, ``synth_stat.txt``), by top-level
unit, with the lanes as black boxes:

=================  ======  ======
Unit               Cells   Flops
=================  ======  ======
ingress router     10,204  3,108
final merge        8,337   2,932
merge join         7,676   2,681
credit manager     3,553   563
egress             3,171   565
register file      2,048   362
counters           689     115
reset and top      28      5
**total**          35,706  10,331
=================  ======  ======

Against the specification's table of release 1.0 (Section 14.2), the
egress has 352 more cells and 24 more flops, the merge join 2 more cells,
and every other unit the same. Sign-off's size check counts 35,700.

4. The base tile's tree
=======================

The tree step stopped in ``post_cts.tcl``::

    [INFO FLW-1119] 22 tree buffers placed at their loads, the farthest moved 116.1 um
    [INFO FLW-1113] lane registers at 469.8 ps, top register nets at 358.9 to 538.6 ps
    [INFO FLW-1115] 0 delay buffers at the tap, latest top register net at 538.6 ps
    [ERROR FLW-1116] no delay buffer was needed at the tap, so its delay is unknown

The ten latest leaf nets (502 to 539 ps) all hang from one level-3
buffer, ``clkbuf_3_1_0_clk_top_regs``, which stood at (139.6, -2.0) um:
the centroid of its leaves lay on the halo of a south lane, and the step
moved such a buffer to the south edge of the halo, here 2 um below the
die and some 115 um from its leaves. The balance only delays early nets,
so it could not take them back. Commit eef7a45 moves such a buffer to the
nearest edge of the halo that lies in the core and off every other halo.
The tree step run again on the same placed tile, in a copy of the run's
build, then gave::

    [INFO FLW-1119] 22 tree buffers placed at their loads, the farthest moved 101.5 um
    [INFO FLW-1113] lane registers at 469.8 ps, top register nets at 355.9 to 430.0 ps
    [INFO FLW-1115] 2 delay buffers at the tap, latest top register net at 472.0 ps
    [INFO FLW-1117] round 0: 229 delay buffers, top register nets at 434.7 to 482.0 ps
    [INFO FLW-1117] round 1: 240 delay buffers, top register nets at 445.7 to 483.3 ps

with the buffer at (140.7, 111.3) um, flat insertion 485.1 ps and skew
39.6 ps by the step's estimate (``4_cts_clock.txt``); run release_2's
base tile read 344.6 to 441.0 ps before its balance and 446.8 to
482.5 ps after it. The widened egress moved the placement enough to put
that centroid on the halo; the fault was in the step, which release 1.0's
placement had not met.

5. Machine speed
================

The run's stages take 2.4 to 2.9 times as long as run release_2's on the
machine of that run, with the same results where they can be compared:

==============================  ==================  ==================
Stage                           Run release_2       Run release_3
==============================  ==================  ==================
both lanes' synthesis           129 s               329 s
base lane to its tree           386 s               1,124 s
final lane to its tree          436 s               1,254 s
base lane's global route        not recorded        598 s
base lane's first route pass    about 12 min        29 min
==============================  ==================  ==================

A CI trial of commit fdfb546 ran beside the first 21 min at the lowest
priority, and the bench's long runs beside the first 10 min, so the first
three rows are partly slowed by them; the route pass ran beside the
final lane's route alone. The base lane's global route (442,608 um) and
its router's markers after the first and second passes (17,752 and 2,899)
equal run release_1's, and the final lane's (18,427 and 3,111) too, so the
lanes are being built as before.

6. End of the run
=================

The run ended with the session that started it, with both tiles in
detailed routing. The next session's machine came without the build
folder, so nothing of the run could be resumed; run release_4
(``runs/release_4.rst``) built all four layouts again from an empty build
folder on commit 761ed0c, which holds this run's RTL and the tree fix.
