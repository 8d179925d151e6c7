.. ==========================================================================
.. spec.rst : specification of the kailua-sjt tile
.. ==========================================================================

========================
kailua-sjt specification
========================

1. Design
=========

kailua-sjt is the sort and hash-partition tile of a database analytics accelerator.
It is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).
The chip carries 16 tiles between its host interface and its DRAM controllers, linked by credit-based streams.

The tile runs one operation at a time, chosen in the register file while it is idle:

* merge: up to 48 sorted runs into one sorted stream, one record per cycle,
* partition: rows scattered into 256 buckets by a hash of the key, two records per cycle in and out,
* join: two sorted streams joined by key, one joined record per cycle.

The design has two levels.
``sjt_tile`` is the top and holds the shared logic.
``sjt_lane`` is a hardened partition, placed four times as ``u_lane0`` to ``u_lane3``. Every lane is identical and the placement mirrors it.

The design has two revisions built from one RTL tree.
The base revision has no join filter.
The final revision adds a 256-bit join filter to every lane, selected by the define ``SJT_JOIN_FILTER``.
Both revisions share one outline, one pin placement and one macro placement.

Ports, registers and the stream protocol are specified in the kailua-sjt interface document.
The protocol follows the Dynamic Stream Processing Interface of Resource Elastic Dynamic Stream Processing on FPGAs Exemplified on Database Acceleration (Sections 3.3.3 and 3.3.6), reduced to what the tile needs.

2. Clocks, resets and modes
===========================

The following table lists the clocks.

=========  =============  ============  =================================
Clock      func period    shift period  Domain
=========  =============  ============  =================================
``clk``    0.909 ns       10 ns         every stream unit, lanes and top
``hclk``   2.5 ns         10 ns         AHB-Lite register file
=========  =============  ============  =================================

The two clocks are asynchronous.
Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation on cells and nets and 10% on the SRAM macros, whose timing views are typical only.
The timing modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. In ``func`` ``scan_en`` is 0: it changes only while the clocks run at the shift rate. The tile's sign-off holds it so in ``func``; the lane's times it against a 20% port budget, which the lane meets.

``rst_n`` is asynchronous. A two-flop synchronizer turns it into the synchronous reset of the ``clk`` domain.
``hresetn`` is released synchronously to ``hclk`` and resets the ``hclk`` domain directly, so it carries the AHB-Lite input budget.
The register file reaches the core through a four-phase handshake, and a flag that the core is in reset crosses to ``hclk`` through a two-flop synchronizer.
The address, start flag and configuration of a request sit in registers that only the next request loads and that ``hresetn`` does not reset, so a fabric reset never moves data that the core may still sample.
The core takes no request after a core reset until it has seen the synchronized request low, so a start is never taken twice.
No other signal crosses between the clocks.

3. Units
========

The top holds the following units.

==================  ==================================================================
Unit                Function
==================  ==================================================================
ingress router      registers ingress beats, checks credits, steers by stream or hash
credit manager      collects freed slots and FIFO space, drives the ingress instructions
register file       AHB-Lite slave on ``hclk`` with the handshake to the core
final merge         skid FIFO per lane for merge records and partition beats, four-way merge
merge join          input FIFOs, compare, duplicate-key window, repeat and finish
egress              output credits, skip count, arbiter, egress instructions
==================  ==================================================================

Each lane holds the following units.

==================  ==================================================================
Unit                Function
==================  ==================================================================
lane input          registers every port, returns freed run slots
run buffers         16 records per run, even and odd records in two 1R1W 128x64
run heads           three records per run in flops
merge tree          15 two-input nodes in four levels, two-entry output buffers
hash partitioner    hash, segment lookup and filter read, bank write
bank arbiter        one access per cycle to each single-port bank
segment table       link table in flops, free list, open and full segments per bucket
flush engine        reads full segments in chain order, two-record beats
join filter         256 bits per lane, final revision only
==================  ==================================================================

4. Merge path
=============

4.1 Merge width
---------------

``LANE_WAYS`` sets the merge runs per lane, and the tile merges four times as many.
The run buffers give every run 16 slots whatever the width, so the usable range is 12 to 16.
The first synthesis of the final revision (run lane_gp_1) counted 51,046 cells in the lane against the estimate of 27,000, and ``LANE_WAYS`` was then set to 12, the end of the range nearest the estimate.
The tile therefore merges 48 runs. Merge stream n is run n mod 16 of lane n / 16, and runs 12 to 15 of every lane are unused.

4.2 Merge tree
--------------

A merge node compares the heads of its two children, moves the smaller key into its own two-entry buffer and pops that child in the same cycle.
A node's ready to its children depends only on its own buffer, so the compare, select and pop loop spans one level and one cycle.
Equal keys go to the lower-numbered run first, and an ended run reads as larger than every key, so the merged order is fully defined.
The four lanes' roots feed the final merge through their skid FIFOs, and the final merge's ties go to the lower lane.

4.3 Run heads and credits
-------------------------

A run's three head entries are refilled from the run buffers whenever entries plus reads in flight fall below three.
The refill read takes two cycles to land (the address cycle and the 218 ps clock-to-output of the register file), so three entries let one run alone feed the tree at one record per cycle.
A run's credits are its free slots in the run buffers. The credit round trip is the time from a freed slot to the first record that the freed credit brings back:

==========================================  ==========
Step                                        Cycles
==========================================  ==========
freed slot to request on ``ing_ins``        8 at most
sender's answer                             7 at most
ingress pins to run buffer write            3
==========================================  ==========

The 18 cycles are covered by 16 slots and 3 head entries at one record per cycle, so a single run never starves the tree when its sender answers within 7 cycles.

5. Partition path
=================

The hash of a key gives 16 bits ``h`` (the interface document, Section 7.2).
Bits 1:0 select the lane, bits 7:2 the bucket and bits 15:8 the filter index.
The router holds a 32-record ingress FIFO, grants credits for its free entries and dispatches to the lanes under their registered ``in_ready``.
At two records per cycle the FIFO covers a credit round trip of 16 cycles.

A lane's four single-port banks hold 1,024 records as 128 segments of 8 records, 32 segments in each bank.
A bucket writes its open segment until it is full, then links it behind its full segments and opens a free one.
The partition pipeline has three stages: hash, segment lookup with the filter read, then bank arbitration and write.
The drop decision is registered at the end of the second stage, so the filter adds nothing to the arbitration path.

Each bank takes one access per cycle, shared by two writes and one flush read.
Writes go first, and when both records of a cycle fall in one bank the second waits one cycle.
With evenly spread keys a lane receives 0.5 records per cycle, so each bank is written in about one cycle in eight and the flush engine reads one record per cycle from the rest.
The flush engine sends a bucket's full segments in chain order as two-record beats.
At the end of the input every partial segment is flushed, and one beat with ``last`` follows.

A lane never runs out of segments. Every bucket always owns one open segment, so the other 64 segments hold the full segments that wait for the output, and the flush engine drains them while the input stalls.

6. Join
=======

The merge join reads both inputs in key order, one compare per cycle.
Inner records of the current key are written into the 512-record window (two single-port 256x64, even and odd entries apart).
When the next outer record has the same key, the inner read pointer rewinds to the start of that key in the window.
When a key has more inner records than the window holds, the join sends repeat for the inner stream and requests the records again. It does so only once every inner credit that it granted has been used, or the stream has ended, so the rewind count is exact.
The records waiting in the inner FIFO are counted into the rewind and discarded, and the rewind lands on the key's first record past the window.
A repeat after the inner stream's ``last`` beat reopens it, and the credit manager then grants the FIFO's free entries again.
The finish rules of the interface document, Section 7.4, keep both streams open until the last key's matches are complete.

7. Memories
===========

The tile has 26 SRAM macros from the ASAP7 platform, each behind a wrapper.
The following table lists them.

=====================  ==========================  ==============  =====  =======
Use                    Macro                       Size (um)       Count  Power
=====================  ==========================  ==============  =====  =======
lane run buffers       ``fakeregfile_128x64``      8.36 x 33.6     8      0.9 mW
lane banks             ``fakeram_256x64``          16.72 x 42.0    16     1.2 mW
join window            ``fakeram_256x64``          16.72 x 42.0    2      1.2 mW
=====================  ==========================  ==============  =====  =======

Their Liberty views are typical only, so every figure that rests on them is an estimate.

8. Timing budgets
=================

The following table derives the budgets across the tile's pins and the lane boundary at 909 ps.

=======================================  =========  =============================================
Path                                     Budget     Derivation
=======================================  =========  =============================================
ingress pin to router register           522 ps     909 - 360 outside - 27 uncertainty
egress register to pin                   472 ps     909 - 410 outside - 27 uncertainty
lane input to its first register         136 ps     15% of the period
lane input hold after the mean arrival   45 ps      5% of the period, held by the top
lane register to lane output             227 ps     25% of the period
top wire between lane and spine          545 ps     at least 60% of the period
AHB-Lite input to register               1,373 ps   2,500 - 1,100 outside - 27 uncertainty
AHB-Lite register to output              1,273 ps   2,500 - 1,200 outside - 27 uncertainty
=======================================  =========  =============================================

The clock insertion delay from the ``clk`` pin to every flop and SRAM is at most 590 ps, with 100 ps of skew.
It is shared as 180 ps for the top trunk, 360 ps for the lane's own tree and 50 ps in reserve.

A lane input must not change until 45 ps after the lanes' mean register arrival.
At the slow corner a scan flop's setup and hold times, the input's own wire and the 35 ps of clock uncertainty take about 113 ps, against the 101 ps that the 136 ps input budget leaves after the uncertainty, so the lane alone cannot meet hold on a direct input path (run lane_signoff_1: -42.7 ps with setup slack of 22 to 30 ps on the same paths).
The top meets the 45 ps with its launch register's clock-to-output and its wire, and pads where these fall short.

9. Floorplan
============

The tile is a rectangle 1.2 times as wide as it is tall.
The lanes sit in two mirrored columns around a central spine that holds the top logic and the two window SRAMs.
The west column holds ``u_lane0`` (south, R0) and ``u_lane1`` (north, MX). The east column holds ``u_lane2`` (south, MY) and ``u_lane3`` (north, R180).
A lane's ports are all on its spine-facing edge, with the clock and input ports at the end nearest the tile's center.
The gap between the two lanes of a column is the only channel and is at most 12 um wide.
Ingress pins are on the west edge at the mouth of the west channel, egress pins on the east edge at the mouth of the east channel, AHB-Lite and clock pins on the south edge within the spine, and scan pins on the north edge.

Inside a lane the banks stand upright in two rows along its north and south edges. The two banks of a row face each other across the lane's middle, so their pin edges look toward the partitioner.
The plan turned the banks so that their pin edges faced the lane's middle, but a turned bank's M4 pins can then be reached only by vias from M5, and the router found no access to the pin nearest each corner (DRT-0073).
The run buffers lie on the outer edge with their pins facing the spine.
The merge tree runs from the run buffers toward the root at the spine edge, and the partitioner, bank arbiter and segment table sit between the bank rows.

Starting utilization is the standard-cell area at the floorplan, scan flops included, over the core area less the macro footprints and their 2 um keep-outs.
The lane outline was set as the final revision's cell area over 0.50, plus the macros and keep-outs, and the base revision then starts lower. The outline is now frozen (Section 13).
The spine is as wide as the top's own cells need at about half of its free rows.
The following table gives the sizes that the trial synthesis set (run lane_gp_6 for the lane, run tile_gp_3 for the tile), with the starting utilization of the upright banks and the top's cells after the last RTL change.

==================================  ===========================  ==================================
Item                                Value                        Derivation
==================================  ===========================  ==================================
lane cell area at floorplan         6,807 um2 final, 6,524 base  scan flops included
lane macro area and keep-outs       3,371 + 1,057 um2            four banks, two run buffers, 2 um
lane outline                        138.67 x 132.84 um           final cell area / 0.50 + macros
lane starting utilization           50.7% final, 48.6% base      upright banks (DR-17)
top cells at synthesis              35,354                       with buffers and ties, run tile_route_2
spine                               56.16 um                     top cells at 49% of its free rows
channel between the lanes           11.98 um                     largest that keeps the mirrored
                                                                 lanes' pins on the tile's tracks
die                                 333.50 x 277.66 um           1.20:1
==================================  ===========================  ==================================

Lanes route M1 to M6 and bring their supplies out on M6. The top routes M1 to M7. M8 and M9 carry power only.

10. Clock, scan and power
=========================

The clock pin is at the middle of the south edge.
A trunk runs up the spine to the tile's center and splits into four equal branches to the lanes' clock pins.
The top's own registers and window SRAMs are balanced to the lanes' mean register arrival.
Flops and clock buffers are LVT, and clock wires above the cells use M5 and up.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper ``sjt_clock_gate``, with their test enable on ``scan_en``.
Each lane has 8 scan chains and the top 6, and no chain mixes ``clk`` and ``hclk``.

SLVT cells are at most 28% of the cells at each level.

The lanes' grid uses M1 and M2 rails with M5 and M6 straps and brings each supply out on 25 M6 straps.
The top repeats the rails and the M5 and M6 straps in the spine and adds M7, M8 and M9, fed at bumps on M9.
The static IR-drop limit of 3% per rail is shared as 0.5% inside the lane and 2.5% from the bumps to the lane pins, because the two levels' drops add.
The top's grid is sized for 2.0%, which leaves margin for routing and for the final revision's added logic.
The following table gives the top's straps.

=====  ====================  ================================================================
Layer  Straps                Derivation
=====  ====================  ================================================================
M1/M2  0.018 um rails        cell rows of the spine
M5     0.12 um at 5.4 um     spine, and 2.7 um over each window SRAM from 1.5 um off its pins
M6     0.288 um at 5.4 um    spine
M7     0.544 um at 10.8 um   widest M7 strap, a tenth of the layer that the spine's signals share
M8     2.0 um at 8.64 um     widest strap of the deck, power only
M9     2.0 um at 8.64 um     as M8, five strap pitches to the bump pitch, supply pins
=====  ====================  ================================================================

M7 crosses every lane, so each lane and rail joins the top through 325 V6 arrays of 28 cuts, one at each crossing of an M7 strap with an M6 supply strap.
M7 to M8 and M8 to M9 are joined at every crossing, by 182 and 306 cuts.
Each rail has a square array of 16 um pads at a 43.2 um pitch, and the VSS array is offset from the VDD array by half a pitch in both directions.
Each pad stands midway between two M9 straps of its own rail and feeds both at five points 4 um apart, which gives 56 VDD and 42 VSS pads.
``flow/sjt_tile/bumps.tcl`` takes these points from the grid and writes them into the sign-off configurations.
The M9 offset puts a gap between two straps over the window SRAMs' pin edge, so no supply via of the top stands within 1 um of their signal pins.

The following table gives the static drop at each rail's worst node.

=================================  =============  =============  ==============
Item                               VDD            VSS            Run
=================================  =============  =============  ==============
lane, own grid                     0.37%          0.38%          lane_signoff_2
lane, banks' halo 1 um (DR-22)     0.351%         0.378%         lane_signoff_6
top, M8 and M9 1.6 um at 21.6 um   3.49%          3.42%          tile_signoff_3
top, grid of the table above       1.40%          1.67%          tile_ir_1
top, worst lane node               1.35%          1.65%          tile_ir_1
top, windows' halo 1 um (DR-22)    1.349%         1.648%         tile_signoff_8
=================================  =============  =============  ==============

Sign-off draws each lane's whole current (61 mA) at a single node tied to the middle of each of its 25 M6 supply straps, so that current reaches the V6 arrays along 1.5 to 3.0 um of 0.288 um strap.
The following table splits the drop at the worst lane node of each rail along that path, weighting each V6 array by its current in the maps (VDD / VSS).

============================================  ==================  ==================
Part                                          tile_signoff_3      tile_ir_1
============================================  ==================  ==================
bumps to M7, through M9, M8 and their vias    15.3 / 13.8 mV      3.9 / 3.4 mV
M7 to the V6 arrays                           2.8 / 2.7 mV        0.8 / 0.7 mV
V6 and the M6 strap to the lane's node        6.4 / 7.5 mV        4.8 / 7.4 mV
total                                         24.4 / 24.0 mV      9.4 / 11.5 mV
============================================  ==================  ==================

The last part belongs to the model, because in the lane the current rises from cells spread under all 325 arrays of each rail.
Added to the lane's own drop, a lane's cells see at most 2.03% (VSS) against the 3% per rail.
In run tile_ir_1 the top's worst node was a clock buffer (``clkbuf_2_3__f_clk_top``) at the end of a cell rail beside the odd window SRAM, 4.6 um past the rail's last via to M5, where the spine's straps stopped at the SRAM's 2 um halo. The windows' grid now stops the straps 1 um from the SRAMs' north and south edges (DR-22), and in run tile_signoff_8 the worst nodes on both rails are lane nodes (``u_lane0`` on VDD, ``u_lane3`` on VSS); with the lane's own drop of run lane_signoff_6, a lane's cells see 1.70% (VDD) and 2.03% (VSS).

11. Revisions
=============

The base revision reserves every port that the filter needs: each lane's ``flt_mode`` input and ``flt_drop`` output, and the ``DROP_COUNT`` register, which reads 0.
Each lane's filter in the final revision has a built flag, cleared by reset and by the start of a build and set at the end of a build.
While the flag is clear, probe mode drops nothing, so a reset between build and probe never drops a build-side key.
The final revision changes no port, outline, pin or macro position, and its lane is sized for 50% starting utilization.

12. Verification
================

A Python reference model of the tile gives the expected results of every bench run.
The self-checking testbench drives the tile's pins with models of the stream partners and of an AHB-Lite master, and compares every egress beat with the model's output.
Its sustained runs print the following figures, each over a steady window.

=======================  ============================================================  ========
Figure                   Meaning                                                       Target
=======================  ============================================================  ========
``merge_rate``           records per cycle out in merge mode, the lowest of random,    0.98
                         duplicate-heavy and presorted runs
``partition_rate``       the lesser of records per cycle in and out in partition mode  1.96
``credit_latency``       worst cycles from a freed run slot to its request             8
=======================  ============================================================  ========

The credit and instruction protocol and the join's window pipeline are model-checked in Murphi.

13. RTL freeze
==============

The RTL is frozen at the revision that adds the register file's own crossing registers. From then on an RTL change needs a reason from a report, a review or a failing test, and the outline below joins the specification's limits.
The following table gives the frozen outline of both levels.

============  ===================  ===================  ================================
Level         Die (um)             Core (um)            Note
============  ===================  ===================  ================================
``sjt_lane``  138.672 x 132.840    136.512 x 130.680    core from (1.080, 1.080)
``sjt_tile``  333.504 x 277.656    333.504 x 277.656    lanes abut the die edge
============  ===================  ===================  ================================

The lane's banks stand at (37.422, 89.760) MY, (84.510, 89.760) R0, (37.422, 1.128) R180 and (84.510, 1.128) MX, and its run buffers at (1.080, 68.448) and (1.080, 30.816), both MY.
The lanes stand at (0, 0) R0, (0, 144.816) MX, (194.832, 0) MY and (194.832, 144.816) R180 in the tile, with a 56.160 um spine and 11.976 um channels.

14. Size
========

The requirements estimate a lane at about 27,000 cells and the top at about 13,000 cells of its own, so about 121,000 cells are placed in the tile.
Synthesis gives 61% more for the base lane and 175% more for the top (runs release_3 and release_4), and the routed tile places 216,020 cells in the base revision and 225,653 in the final one (run release_4).
The counts below are standard cells. The SRAM macros (six in a lane, two at the top) are left out.

14.1 Lane
---------

The lane is synthesized on its own as a hardened partition.
The following table gives its cells by unit, for the base revision (run lane_route_6, which a later synthesis of the same RTL repeats cell for cell) and the final revision (run lane_gp_6), with the flops of the final revision.

=========================  ======  ======  ======  ==================================================================
Unit                       Base    Final   Flops   Cause of the excess
=========================  ======  ======  ======  ==================================================================
merge tree (11 nodes)      14,192  14,192  1,430   record width: every node holds two 64-bit records, selects one of
                                                   two 64-bit inputs into each and compares 32-bit keys (1,287 cells)
run heads (12 runs)        8,023   7,987   2,411   three 64-bit entries per run (DR-1) with their refill selects
                                                   (617 cells a run)
run buffer control         1,848   1,848   189     write and read pointers and slot counts of 12 runs
lane input                 384     384     173     port registers
lane output                141     141     67      port registers
segment table              12,794  12,725  2,048   link table and bucket state in flops (128 links, 64 buckets),
                                                   read for two records a cycle through 64-way selects
partition input FIFO       1,939   1,939   1,069   depth: eight beats of two records (131 bits each)
flush engine               1,403   1,403   257     a 128-bit beat register and the chain walk
segment free list          1,155   1,155   151     find-first over 128 segments
bank arbiter               667     671     1       four banks, two writes and a flush read each cycle
hash (two keys)            82      82      0
join filter                0       2,039   269     256 filter bits, two bit writes and two bit reads a cycle
partition pipeline         788     796     315     stage registers of two records
lane top                   13      13      1
**total**                  43,429  45,375  8,381
estimate                   27,000  27,000
=========================  ======  ======  ======  ==================================================================

The flops (8,110 in the base revision, 8,381 in the final) are near the plan's 7,900, and the excess lies in the logic around them.
Synthesis leaves 4,573 buffers in the base lane, 3,501 of them on the fanout of the merge nodes' selects and the segment table's lookups.
The filter adds 1,946 cells (4.5%) against the requirements' estimate of about 8%.

``LANE_WAYS`` is 12, the low end of the range of 12 to 20 that the requirements accept, and the end nearest the estimate.
Each further way adds a run head and a merge node, about 1,900 cells, so a 16-way lane would be about 51,000 cells (run lane_gp_1 counted 51,046 for the final revision).

14.2 Top
--------

The top is synthesized with the lanes as black boxes.
The following table gives its own cells by unit, for the base and the final revision, from the tiles' synthesis in run release_3 (``synth_stat.txt``), which run release_4 repeated cell for cell.

=========================  ======  ======  ======  ==================================================================
Unit                       Base    Final   Flops   Cause of the excess
=========================  ======  ======  ======  ==================================================================
ingress router             10,204  10,204  3,108   FIFO depth: 32 records of 66 bits cover the credit round trip at
                                                   two records a cycle, and every beat is registered twice
final merge                8,337   8,337   2,932   buffering: a six-entry skid FIFO per lane (DR-1) that holds merge
                                                   records and partition beats (6,100 cells), and three nodes
merge join                 7,676   7,676   2,681   FIFO depth: two input FIFOs of 16 records (5,984 cells)
credit manager             3,553   3,553   563     freed and pending counts of 50 streams
egress                     3,171   3,171   565     32-bit credit and skip counters, the arbiter and the 128-bit beat register
register file              2,048   1,987   362     AHB-Lite slave and the crossing registers of the handshake
counters                   689     689     115     three 32-bit saturating counters
reset and top              28      28      5
**total**                  35,706  35,645  10,331
estimate                   13,000  13,000
=========================  ======  ======  ======  ==================================================================

The final revision adds nothing at the top, because the drop counter and the ``flt_drop`` ports are present in both revisions.
Its register file differs only in one constant bit of ``ID``, which synthesis maps 61 cells smaller.

14.3 Placed cells
-----------------

Placement, the clock tree and hold repair add buffers to the synthesized cells.
The following table gives the placed cells of both routed revisions, from the lanes and tiles of run release_4, counted by ``make placed-cells`` (``flow/targets/placed_cells.tcl``): clock tree buffers are the buffers and inverters that drive a clock net, and the other kinds follow the instance names that ORFS gives.

=================================  =========  =========  =========  =========  =========  =========
Cells                              Lane       Lane       Top        Top        Tile       Tile
                                   base       final      base       final      base       final
=================================  =========  =========  =========  =========  =========  =========
logic                              26,251     27,696     18,211     18,163     123,215    128,947
flops                              8,106      8,381      10,330     10,330     42,754     43,854
clock gates                        70         70         824        826        1,104      1,106
ties                               142        139        65         65         633        621
synthesis inverters and buffers    4,388      4,451      3,582      3,578      21,134     21,382
buffers of placement and repair    2,506      3,088      2,907      3,012      12,931     15,364
port buffers                       384        388        386        411        1,922      1,963
hold buffers                       750        770        1,808      1,748      4,808      4,828
clock tree buffers                 944        1,056      769        632        4,545      4,856
clock tree dummy loads             711        654        130        116        2,974      2,732
**placed cells**                   44,252     46,693     39,012     38,881     216,020    225,653
estimate                           27,000     27,000     13,000     13,000     121,000    121,000
tap cells                          3,105      3,105      3,596      3,596      16,016     16,016
filler and decap cells             56,744     57,450     74,205     74,028     301,181    303,828
=================================  =========  =========  =========  =========  =========  =========

The tile columns count four lanes and the top.
Buffers added after synthesis make 27,180 of the base tile's 216,020 placed cells (13%) and 29,743 of the final tile's 225,653 (13%).
Without them the base tile would place 188,840 cells, still 56% over the estimate, so the excess comes from the synthesized logic and not from the buffering.

The plan's size is corrected to these figures: about 43,400 synthesized cells a lane (45,400 with the filter), 35,700 at the top, and about 216,000 placed in the base tile (225,700 in the final one).
Nothing was added to reach a size or left out to stay under one.

15. Measured figures
====================

The following table gives the figures of both revisions from run release_4, the run record of which names each step. Slacks are setup / hold in ps at each corner.

.. csv-table::
   :header: "Figure", "Limit", "Base revision", "Final revision", "Source"
   :widths: 18, 18, 24, 24, 16

   "Merge rate", "at least 0.98 records per cycle", "0.9927", "0.9927", "bench run merge_rate"
   "Partition rate", "at least 1.96 records per cycle", "1.9996", "build 1.9868, probe 1.9885 (filter in)", "bench runs partition_workload and filter"
   "Credit request after a freed slot", "at most 8 cycles", "5", "5", "every bench run"
   "Filter drops before the bank write", "counted over AHB-Lite", "no filter", "12,288 of 24,576 probed rows dropped, 12,288 counted", "bench run filter"
   "Coverage", "90% of lines and branches", "99.85% lines, 98.54% branches", "99.86% lines, 98.58% branches", "sign-off (coverage)"
   "Lane starting utilization", "about 46% (base), 50% (final)", "48.64%", "50.75%", "flow/targets/utilization.py"
   "Lane setup / hold, func (ps)", "met", "SS +8.2 / +7.6; TT +33.2 / +13.7; FF +46.2 / +6.4", "SS +7.8 / +3.5; TT +38.7 / +8.8; FF +51.6 / +8.2", "sign-off"
   "Lane setup / hold, shift (ps)", "met", "SS +7331.8 / +7.2; TT +7464.3 / +13.3; FF +7533.0 / +6.4", "SS +7361.7 / +3.0; TT +7497.4 / +8.3; FF +7562.8 / +8.2", "sign-off"
   "Tile setup / hold, func (ps)", "met", "SS +5.6 / +22.8; TT +225.7 / +16.3; FF +281.2 / +9.3", "SS +5.3 / +25.2; TT +214.8 / +16.4; FF +266.1 / +5.6", "sign-off"
   "Tile setup / hold, shift (ps)", "met", "SS +6711.4 / +22.8; TT +6991.7 / +16.3; FF +7146.0 / +9.3", "SS +6760.1 / +25.2; TT +7032.0 / +16.4; FF +7182.4 / +5.6", "sign-off"
   "Flat timing, func, slow", "met", "setup +5.6, hold +13.4 ps", "setup +5.3, hold +14.4 ps", "flow/targets/flat_timing.py"
   "Flat timing, func, fast", "met", "setup +269.5, hold +6.3 ps", "setup +279.0, hold +5.6 ps", "flow/targets/flat_timing.py"
   "Flat timing, shift, slow / fast", "met", "hold +13.4 / +6.3 ps", "hold +14.4 / +5.6 ps", "flow/targets/flat_timing.py"
   "Clock insertion delay, flat", "at most 590 ps", "488.0 ps (slow), 329.9 ps (fast)", "487.0 ps (slow), 325.3 ps (fast)", "flow/targets/clock_insertion.py"
   "Clock skew, flat", "at most 100 ps", "76.4 ps (slow), 61.1 ps (fast)", "76.4 ps (slow), 60.1 ps (fast)", "flow/targets/clock_insertion.py"
   "Clock pin slew, worst", "at most 60 ps (typical)", "lane 28.0 ps, tile 44.0 ps", "lane 23.8 ps, tile 39.6 ps", "sign-off (clocks)"
   "Static IR drop, VDD / VSS", "3% per rail, both levels added (0.5% lane, 2.5% top)", "lane 0.351% / 0.378%; top 1.349% / 1.647%; both 1.70% / 2.03%", "lane 0.336% / 0.362%; top 1.389% / 1.696%; both 1.73% / 2.06%", "sign-off (ir)"
   "Power (typical, partition workload)", "none", "lane 42.7 mW, tile 195.3 mW", "lane 43.9 mW, tile 200.1 mW", "sign-off (power)"
   "SLVT share of cells", "at most 28% per level and overall", "lane 22.93%, top 17.08%, tile 21.87%", "lane 22.91%, top 17.25%, tile 21.93%", "flow/targets/slvt_share.py"
   "Channel between lanes", "at most 12 um", "11.976 um", "11.976 um", "flow/targets/channels.py"
   "Pin sides and macro orientations", "as planned", "507 tile pins, 394 lane ports in place", "same", "flow/targets/pin_sides.py"
   "Same outline, pins and macros", "identical", "reference", "identical die, 396 lane and 509 tile pins, 6 macros a level", "flow/def_compare.py; sign-off (frozen)"
   "Cells, synthesized", "lane about 27,000, top about 13,000", "lane 43,429, top 35,700", "lane 45,375, top 35,639", "sign-off (size)"
   "Cells, placed", "about 121,000 in the tile", "lane 44,252, top 39,012, tile 216,020", "lane 46,693, top 38,881, tile 225,653", "``make placed-cells``"
   "Scan shift, every chain", "0 bits wrong", "lane 8 chains, tile 38 chains (42,754 flops)", "lane 8 chains, tile 38 chains (43,854 flops)", "flow/scan_shift.py"
   "Four-state reset", "0 unknown", "lane 814 cycles, tile 899 clk and 327 hclk cycles, routed netlists", "same", "flow/xcheck.py"
   "Sign-off at the release bars", "SIGNOFF PASS", "lane PASS (29), tile PASS (30), after the record update", "lane PASS (30), tile PASS (31), after the record update", "signoff run --release"
