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

The run is under way; this section is written as its steps end.

3. The top's synthesis
======================

To be read from the run's tile synthesis (step tile_sizes).

4. Machine speed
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
