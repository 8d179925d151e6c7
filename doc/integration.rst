.. ==========================================================================
.. integration.rst : chip integration datasheet of the tile
.. ==========================================================================

======================
kailua-sjt integration
======================

1. Design and hand-off views
============================

``sjt_tile`` is a hard block in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).
It holds four copies of the hardened lane ``sjt_lane`` and two window SRAMs.
Both revisions share one outline, one pin placement and one macro placement, so the final revision takes the base revision's place on the chip unchanged.
The following table gives the two levels.

============  ===================  =====  =============  ===========  ==================
Level         Die (um)             Pins   Signal layers  Supply pins  Last routed layout
============  ===================  =====  =============  ===========  ==================
``sjt_tile``  333.504 x 277.656    507    M1 to M7       M9           release_4, both
``sjt_lane``  138.672 x 132.840    394    M1 to M6       M6           release_4, both
============  ===================  =====  =============  ===========  ==================

M8 and M9 carry power only. The pins of both revisions come from the committed lists ``flow/sjt_tile/frozen_pins.tcl`` (run tile_route_4) and ``flow/sjt_lane/frozen_pins.tcl`` (run lane_route_7).
Both revisions of both levels were routed in run release_4, and the DEF comparison holds their die areas, pins and macros identical.

``make handoff`` empties ``build/handoff`` and writes the views of the base and then the final revision into ``build/handoff/REVISION/LEVEL``, from each level's routed database (``6_final``) in its build folder.
The tile's Liberty views read the lane's hand-off views, so that the two levels agree.
No view is committed.
The following table lists one folder's files, with LEVEL standing for ``sjt_tile`` or ``sjt_lane`` and CORNER for ``slow``, ``typical`` or ``fast``.

======================  ====================================================================
File                    Contents
======================  ====================================================================
``LEVEL.gds``           layout with every cell and macro merged
``LEVEL.lef``           abstract, occupied layers bloated
``LEVEL_CORNER.lib``    Liberty timing model of one corner, written in a session of its own
                        from the routed database and its SPEF, with propagated clocks, no
                        derate and no source latency
``LEVEL.v``             final netlist with the scan chains, lanes as instances in the tile
``LEVEL.spef``          parasitics extracted by OpenRCX
``LEVEL_func.sdc``      functional mode
``LEVEL_shift.sdc``     scan shift mode
``LEVEL_views.sdc``     functional constraints without ``set_driving_cell``, as the Liberty
                        views read them
``MANIFEST.txt``        every file with its contents, its source and the build that made it
======================  ====================================================================

One SPEF is written a level. The kit has a single extraction deck, so the three corners read the same parasitics, and the manifest says so.
The functional constraints of each level are its ``func.sdc`` followed by ``func_mode.sdc``, which holds ``scan_en`` at 0 as sign-off does.
The Liberty views of both levels are written from ``func.sdc`` alone, so ``scan_en`` is free in them and its arcs are in the views.
The manifest also names the checkout and whether the level's layout stamp matches that checkout's sources.

The views of both revisions were written on the layouts of run release_4 by ``make handoff-revision`` for each revision (the two halves of ``make handoff``).
Both revisions of both levels are signed off in those layouts (Section 8).
The tile's Liberty views have a known fault: they are written from the tile's flat database, whose names hold the hierarchy's slashes, with the SPEF's hierarchical names, so 33,074 of the tile's drivers get no parasitics and 5,645 only some (base revision, fast corner, ``report_parasitic_annotation``), and their delays read short. Until this is mended, time the tile at the chip level from its netlist and SPEF (``sjt_tile.v``, ``sjt_tile.spef``), which the project's flat timing (``flow/targets/flat_timing.py``) reads with no name missing, rather than from ``sjt_tile_CORNER.lib``. The lane's views are annotated in full.
Release 1.0's tile (tag ``v1.0``) holds the egress's output credits and skips in 20-bit counters, so a downstream partner must not grant it more than 1,048,575 credits or skip more than 1,048,575 records ahead of its output; the current tile holds 32 bits (interface, Section 3.2).

2. Ports
========

Every tile input is registered on entry and every output comes from a register.
Input and output delays count from the mean arrival of the port's clock at the tile's own registers.
Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output with a 10 fF load, and the minimum delay is 0 at every port.
The following table gives the ports by interface with the delay outside the tile in functional mode.

======================  ====  =====  =====  ==========  =======  ==============================================
Interface               Dir   Clock  Edge   Outside     Period   Ports
======================  ====  =====  =====  ==========  =======  ==============================================
stream ingress          in    clk    west   360 ps      39.6%    ``ing_valid``, ``ing_keep[1:0]``, ``ing_last``,
                                                                 ``ing_sid[6:0]``, ``ing_data[127:0]``
ingress instructions    out   clk    west   410 ps      45.1%    ``ing_ins_valid``, ``ing_ins_op[2:0]``,
                                                                 ``ing_ins_sid[6:0]``, ``ing_ins_param[15:0]``
stream egress           out   clk    east   410 ps      45.1%    ``egr_valid``, ``egr_keep[1:0]``, ``egr_last``,
                                                                 ``egr_sid[6:0]``, ``egr_chan[7:0]``,
                                                                 ``egr_data[127:0]``
egress instructions     in    clk    east   360 ps      39.6%    ``egr_ins_valid``, ``egr_ins_op[2:0]``,
                                                                 ``egr_ins_sid[6:0]``, ``egr_ins_param[15:0]``
AHB-Lite inputs         in    hclk   south  1,100 ps    44%      ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
                                                                 ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
                                                                 ``hready``
AHB-Lite outputs        out   hclk   south  1,200 ps    48%      ``hrdata[31:0]``, ``hreadyout``, ``hresp``
fabric reset            in    hclk   south  1,100 ps    44%      ``hresetn``
core reset              in    clk    south  181.8 ps    20%      ``rst_n``
clocks                  in    none   south  none        none     ``clk`` (middle of the edge), ``hclk``
scan data on clk        both  clk    north  181.8 ps    20%      ``scan_in``, ``scan_out``, every bit but 5
scan data on hclk       both  hclk   north  500 ps      20%      ``scan_in[5]``, ``scan_out[5]``
scan enable             in    none   north  held at 0   none     ``scan_en``
======================  ====  =====  =====  ==========  =======  ==============================================

The credits travel on the instruction channels. The tile grants credits to its senders with request instructions on ``ing_ins`` and takes its output credits from requests on ``egr_ins`` (interface, Section 3.2).
A freed run slot's request leaves ``ing_ins`` within 8 cycles when that channel is idle, and every bench run measured 5.
A sender must answer a request within 7 cycles, or a single run cannot feed the merge at one record per cycle (specification, Section 4.3).
``rst_n`` is asynchronous, and its budget only bounds the wire to the reset synchronizer.
In scan shift every port has 20% of the 10 ns period outside against its own clock, and ``scan_en`` is timed against both clocks.

The lane's views are handed off too. Its ports all face the spine and are timed against ``clk``.
The following table gives them by interface with their budgets in functional mode.

====================  ====  ===================  ==========================================================
Interface             Dir   Outside              Ports
====================  ====  ===================  ==========================================================
configuration         in    85%, hold 5%         ``cfg_start``, ``cfg_mode[1:0]``, ``cfg_run_en[15:0]``
stream input          in    85%, hold 5%         ``in_valid``, ``in_keep[1:0]``, ``in_last``, ``in_run[3:0]``,
                                                 ``in_data[127:0]``
input ready           out   75%                  ``in_ready``
credit return         out   75%                  ``crd_valid``, ``crd_run[3:0]``, ``crd_count[1:0]``
merge output          out   75%                  ``mrg_valid``, ``mrg_last``, ``mrg_data[63:0]``
partition output      out   75%                  ``prt_valid``, ``prt_keep[1:0]``, ``prt_last``,
                                                 ``prt_bucket[5:0]``, ``prt_data[127:0]``
output ready          in    85%, hold 5%         ``mrg_ready``, ``prt_ready``
status                out   75%                  ``sts_busy``, ``sts_built``
join filter           in    85%, hold 5%         ``flt_mode[1:0]``
join filter           out   75%                  ``flt_drop[1:0]``
reset                 in    85%, hold 5%         ``rst_n``, the top's synchronized core reset
clock                 in    none                 ``clk``
scan                  both  20%                  ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
====================  ====  ===================  ==========================================================

A lane input is thus registered within 15% of the period (136 ps), and it must not change until 5% of the period (45 ps) after the lanes' mean register arrival, which the top holds.
A lane output comes from a register within 25% of the period (227 ps).
In shift every lane port has 20% of the shift period, and data inputs keep their 45 ps of hold.

3. Clocks
=========

The clock pin ``clk`` is at the middle of the south edge. A trunk runs up the spine and splits into four equal branches to the lanes' clock pins, and the top's registers and window SRAMs are balanced to the lanes' mean register arrival.
The following table gives the clocks.

=========  ===============  ============  ======================================================
Clock      Func period      Shift period  Domain
=========  ===============  ============  ======================================================
``clk``    909 ps, 1.1 GHz  10 ns         stream units of the top and the four lanes
``hclk``   2.5 ns, 400 MHz  10 ns         AHB-Lite register file (234 registers, scan chain 5)
=========  ===============  ============  ======================================================

The two clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5% on-chip variation and 10% on the SRAM macros.

Neighbouring tiles and the stream fabric balance to the insertion delay of ``clk`` below.
It was measured by ``make targets`` (``flow/targets/clock_insertion.py``) on the tiles and lanes of run release_4, flat from the ``clk`` pin to every register and SRAM clock pin.
The following table gives the figures.

=======================  ======  =========  =========  ======================
Figure                   Limit   SS         FF         Final revision
=======================  ======  =========  =========  ======================
insertion delay, latest  590 ps  488.0 ps   329.9 ps   487.0 ps SS, 325.3 ps FF
skew                     100 ps  76.4 ps    61.1 ps    76.4 ps SS, 60.1 ps FF
=======================  ======  =========  =========  ======================

The figures are late arrivals with the 5% derate, so they read up to 5% high. They rest on typical-only SRAM views and are estimates.
The insertion limit is shared as 180 ps for the top's trunk, 360 ps for the lane's own tree and 50 ps in reserve. The lane's tree reads 302.7 ps in the routed base lane's view of run release_4 (299.5 ps final), the same as in runs release_1 and release_2, whose lanes run release_4 repeated.
The tree of run tile_route_8 was balanced to those tree-stage views, about 10 ps late against the routed lane, which costs flat hold from the lanes into the top (DR-23); a tile whose tree is balanced to the routed lane's views (run tile_route_7 on the lane of run lane_route_8) gave 488.5 ps and 79.4 ps at SS.
The insertion delay of ``hclk`` is not measured, because the script leaves its register clock pins out.

No signal crosses between the clocks except those in the following table.

==================================  ==============  ==============================================
Signal                              Direction       Scheme
==================================  ==============  ==============================================
``rst_n``                           pin to clk      two-flop reset synchronizer
register request                    hclk to clk     two-flop synchronizer
acknowledge, core-in-reset flag     clk to hclk     two-flop synchronizers
address, start flag, configuration  hclk to clk     held by request registers that only the next
                                                    request loads and ``hresetn`` does not reset
read data                           clk to hclk     held while the synchronized acknowledge is high
==================================  ==============  ==============================================

Each direction is bounded to one ``clk`` period (10 ns in shift) with clock latency ignored, and has no hold check.
Sign-off's crossing check passes on both routed tiles of run release_4.

4. Supplies
===========

The tile's VDD and VSS pins are its M9 straps, 2.0 um wide at 8.64 um, so the rails alternate every 4.32 um. M8 has the same straps.
Each rail has a square array of 16 um bumps at a 43.2 um pitch, and the VSS array is offset from the VDD array by half a pitch in both directions.
Each bump stands midway between two M9 straps of its own rail and must feed both at five points 4 um apart, rather than at one point, because the top's share of the drop assumes it.
This gives 56 VDD bumps with 560 feed points and 42 VSS bumps with 420.
``flow/sjt_tile/bumps.tcl`` takes the points from the grid and writes them into both sign-off configurations of the tile, where their coordinates are listed.
The lanes bring each supply out on 25 M6 straps, and the top's M7 straps join them through 325 V6 arrays a lane and rail.

The static drop limit is 3% per rail, shared between the levels because their drops add.
The following table gives each level's share and what was measured.

================================  =====  ================  ================  ==============
Level                             Share  VDD               VSS               Run
================================  =====  ================  ================  ==============
lane, own grid                    0.5%   0.351%            0.378%            release_4
top, bumps to lane pins           2.5%   1.349%            1.647%            release_4
both levels added                 3%     1.70%             2.03%             the two above
final revision, both levels       same   1.73%             2.06%             release_4
================================  =====  ================  ================  ==============

The grid above is the one that the current scripts build (specification, Section 10), with every M2 rail fed from the straps at most a strap pitch and a little apart (DR-22).
The top's worst nodes are lane nodes (``u_lane0`` on VDD, ``u_lane3`` on VSS).

Sign-off gives 195.3 mW for the base tile with its lanes and 42.7 mW for one base lane, 200.1 mW and 43.9 mW in the final revision (run release_4), with each 256x64 SRAM taken at 1.2 mW and each 128x64 at 0.9 mW.

5. Scan
=======

The tile has full scan over 38 chains, and no chain mixes ``clk`` and ``hclk``.
The following table gives the chains and their lengths.

==============  =========  =====  ===============================  ===============  ============
Chains          Level      Clock  Ports                            Flops a chain    Run
==============  =========  =====  ===============================  ===============  ============
0 to 4          top        clk    ``scan_in[4:0]``,                2,014 or 2,015   tile_route_4
                                  ``scan_out[4:0]``
5               top        hclk   ``scan_in[5]``, ``scan_out[5]``  234              tile_route_4
6+8n to 13+8n   lane n     clk    ``scan_in[13+8n:6+8n]``,         1,013 or 1,014   lane_route_6
                                  ``scan_out[13+8n:6+8n]``
==============  =========  =====  ===============================  ===============  ============

Inside a lane the chains are on its own ``scan_in[7:0]`` and ``scan_out[7:0]``, and the tile holds 42,754 scan flops in all (43,854 in the final revision).
No lock-up latch is inserted, since every chain stays on one clock.
The flops under one clock gate are stitched one after another, and hold on the hops between gates is repaired with buffers.
Each chain ends on an ungated flop that reset sets, so every ``scan_out`` is known once both resets have acted.
The kit's scan flop has an inverted output only, so a chain may invert. The tester takes each chain's length and inversion from the scan shift check (``make scan-check``, ``flow/scan_shift.py``), which traces every chain through buffers and inverters.

``scan_en`` shifts every chain with both clocks at 100 MHz. It must stay low throughout functional operation and change only while both clocks run at the shift rate.
In shift it has 20% of the shift period (2 ns) outside and reaches every scan flop's scan enable, every clock gate's test enable and every lane's ``scan_en`` pin.
The following table gives its timing in shift, on the tile of run tile_route_4 (run scan_en_tile_1) and the lane of run lane_route_6 (run scan_en_lane_1).

==================  ==========  ==========
Figure              Lane        Tile
==================  ==========  ==========
endpoints           8,176       10,511
worst setup, SS     7.332 ns    6.694 ns
worst hold, SS      36.5 ps     14.7 ps
worst hold, FF      16.5 ps     3.9 ps
==================  ==========  ==========

6. Resets and start
===================

The following table gives the two resets.

=============  =================  ================================  ==================================================
Reset          Asserted           Released                          Effect
=============  =================  ================================  ==================================================
``rst_n``      asynchronously     asynchronously, synchronized by   aborts the operation and clears every stream unit,
                                  two flops, after at least two     credit count, run buffer pointer, segment table,
                                  ``clk`` cycles low                the filters' built flags, ``STATUS.PROTO_ERR`` and
                                                                    the three counters, keeping the configuration
``hresetn``    on an ``hclk``     on an ``hclk`` edge               returns every ``hclk`` register to its reset
               edge                                                 value, while the core finishes its operation
=============  =================  ================================  ==================================================

Both resets act on clock edges, so each clock must run while its reset is low.
While the core is in reset, and after it until software writes ``CONTROL.START``, the tile grants no credit, sends no beat or instruction, and drops every ingress beat and egress instruction without flagging an error. Credits that the partners held are lost.
An AHB-Lite access to a core-side register during a core reset, a write to a read-only one included, gets an ERROR response, and the first one after it completes normally.
An address phase from the ``hclk`` cycle in which ``hresetn`` rises on is captured and completes, and no core-side access starts within four ``hclk`` cycles after a fabric reset.
A start pending at a fabric reset runs whole or not at all, and ``STATUS.BUSY`` tells which.

Software starts every operation in this order, which the design review fixed (DR-13):

#. Write the configuration registers.
#. Arm the upstream senders of the input streams. An armed sender sends nothing, not even an empty ``last`` beat, before the tile's first request for its stream.
#. Write ``CONTROL.START``. The write completes only once the core has taken the start, or has ignored it because ``STATUS.BUSY`` was 1.
#. Read ``STATUS.BUSY`` back as 1. It reads 0 only for an operation whose output has no record.
#. Only then let the downstream partner send its first request.

A request sent before the start is taken is dropped, and the operation then waits for output credits that never come.
After a core reset alone, software stops the downstream partner's stream, waits until the links are quiet and then starts in this order.

7. Revisions
============

The final revision adds a 256-bit join filter to every lane (define ``SJT_JOIN_FILTER``).
Its lane ports and its register are present in both revisions, so the tile's ports, outline, pins and macro positions do not change.
The following table gives what differs.

=========================  ==============================  ==================================================
Item                       Base revision                   Final revision
=========================  ==============================  ==================================================
``ID`` (0x000)             0x534A5400                      0x534A5401, bit 0 set for the filter
``OPERATION`` bits 3:2     stored, ignored by the lanes    filter mode (0 off, 1 build, 2 probe), passed to
                                                           the lanes in partition mode only
``STATUS`` bits 7:4        0                               built flags of lanes 3 to 0
``DROP_COUNT`` (0x02C)     0                               rows dropped by the four filters since the last
                                                           start, saturating at 0xFFFFFFFF
lane ``flt_mode[1:0]``     not read                        filter mode
lane ``flt_drop[1:0]``     tied to 0                       rows dropped in the cycle (0, 1 or 2), registered
lane ``sts_built``         tied to 0                       built flag, registered
lane cells, synthesized    43,429 (run lane_route_6)       45,375 (run lane_gp_6)
top cells, synthesized     35,706 (run release_4)          35,645 (run release_4)
=========================  ==============================  ==================================================

Software uses the filter only when ``ID`` bit 0 is set, in a partition operation, as follows:

#. Build. Write ``OPERATION`` as 0x6 (partition, build) with the build-side stream in ``IN_STREAM``, and start as in Section 6. The start clears every lane's filter and built flag, each build-side key sets the filter bit that bits 15:8 of its hash select, and the input's ``last`` sets the flags.
#. Probe. Once ``STATUS`` bits 7:4 are all set, write ``OPERATION`` as 0xA (partition, probe) with the probe-side stream and start again. A row whose filter bit is clear is dropped before its bank write and counted in ``DROP_COUNT``.
#. Read ``DROP_COUNT`` after the operation. The next start clears it.

While a lane's built flag is clear, probe mode drops nothing, so a core reset between build and probe never drops a build-side key (DR-7).

8. Checks
=========

The views rest on the runs in the following table, all of run release_4. There is no silicon.

=======================  ===========================  ===========================  ============================  ============================
Check                    Lane, base                   Lane, final                  Tile, base                    Tile, final
=======================  ===========================  ===========================  ============================  ============================
sign-off, release bars   SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks      SIGNOFF PASS, 30 checks       SIGNOFF PASS, 31 checks
                                                                                   (after the record update)     (after the record updates)
setup, worst             +8.2 ps                      +7.8 ps                      +5.6 ps (func, SS)            +5.3 ps (func, SS)
hold, worst              +6.4 ps                      +3.0 ps                      +9.3 ps (FF)                  +5.6 ps (FF)
LVS and DRC (sampled)    pass                         pass                         pass                          pass
frozen against base      not applicable               ports, pins pass             not applicable                ports, pins, order, outline
                                                                                                                 pass
static drop              Section 4                    Section 4                    Section 4                     Section 4
flat timing              not applicable               not applicable               setup +5.6, hold +6.3 ps      setup +5.3, hold +5.6 ps
clock insertion, skew    not applicable               not applicable               met, Section 3                met, Section 3
scan shift               8 chains, 0 of 48 bits       8 chains, 0 of 48 bits       38 chains, 42,754 flops, 0    38 chains, 43,854 flops, 0
                         wrong                        wrong                        of 48 bits wrong              of 48 bits wrong
four-state reset         814 cycles, 0 unknown        814 cycles, 0 unknown        899 clk, 327 hclk cycles, 0   899 clk, 327 hclk cycles, 0
                                                                                   unknown                       unknown
=======================  ===========================  ===========================  ============================  ============================

``signoff/pending`` is empty. Each tile's first release sign-off in run release_4 failed ``record`` alone, on figures that the 32-bit egress counters moved (the count of excepted endpoints in both tiles and the final tile's wire length), and passed when run again on the same GDS once those figures were recorded from the run's own layouts.
The DRC deck draws a sample of windows, and the windows not drawn were not checked. Sign-off reported its antenna check as not applicable (the kit has no antenna rules).
The tile's sign-off times the lanes through their Liberty views, which read hold out of a lane about 17 ps more optimistically than flat timing through the lanes' netlists and SPEF (DR-25); the tile's ECO round allows for it, and flat timing passes at both corners.
The join filter's drop path has +20.6 ps of setup at the slow corner on the routed final lane, and +99.5 ps into the bank arbiter's write-request registers (``make filter-path`` on run release_4).
