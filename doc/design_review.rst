.. ==========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ==========================================================================

=============
Design review
=============

1. Result
=========

The plan was reviewed against the requirements before design work.
Each finding came with a concrete failing case, and the plan was fixed before the RTL was written.
A second review of the plan worked six more cases through it (DR-11 to DR-16). Each was run as a directed test on the RTL, and the RTL changed only where that test or the crossing rule required it.
DR-17 was found at routing and changed the plan's lane floorplan. DR-18 was found at the lane's first sign-off run and added a hold budget at the lane's inputs. DR-19 to DR-21 were found at the tile's sign-off and changed the SRAM grids, the top grid and the tile's clock gates. DR-22 was found at the final lane's sign-off and changed the grid at the SRAMs' north and south edges at both levels. DR-23 was found in flat timing and sign-off of a rebuilt tile and changed the order of the sign-off graph. DR-24 was found at the final tile's tree and changed where the tree's buffers stand. DR-25 was found in flat timing of a tile that met hold at sign-off and changed the tile's ECO round.
The following table lists the findings, the fix and the test or run that shows it.
The Status column says whether that test or run has been carried out, and where its figure is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Duplicate-heavy or presorted merge pops one run every cycle. With two head entries the refill lands two cycles after the pop, so the leaf stalls every third cycle (0.67 records per cycle). A four-entry skid FIFO with a registered fill limits one lane to 0.80.
     - high
     - Three head entries per run, refilled while entries plus reads in flight are below three. Six-entry skid FIFOs at the final merge. The sender must answer a request within 7 cycles.
     - Bench run ``merge_rate``: random, duplicate-heavy and presorted runs, the lowest rate at or above 0.98.
     - passed: 0.9927 (bench run merge_rate)
   * - DR-2
     - Tile A's output is run 5 of tile B. After A sends ``last``, B keeps requesting credits for run 5, which A flags as an error, and stale credits overrun B's run buffer once A reuses the stream ID.
     - medium
     - The router marks a stream ended at ``last`` and the credit manager drops its counts. A request for the output stream after ``last`` is ignored.
     - Bench run ``egress_ins``: a chained stream ended with ``last``, no request after it and no error bit. Murphi message model.
     - passed (bench run egress_ins); model passes
   * - DR-3
     - Inner (7, x) then ``last`` against 100 outer rows of key 7. Finishing the outer stream when the inner ends stops the sender after the rows its credits allowed. The mirror case cuts an outer row's inner scan short. A rewind above 65,535 records does not fit one repeat.
     - high
     - Finish the outer stream only when the inner has ended and the outer head's key is above the window's key, or the window is empty. Finish the inner only when the last outer record is fully joined. Repeats add, and a large rewind is split.
     - Bench runs ``join_ends`` and ``join_skew`` (a duplicate run longer than the window). Murphi window model.
     - passed (bench runs join_ends, join_skew); model passes
   * - DR-4
     - Merge with 10 credits held by the sender for run 5 and 12 by the tile from downstream. A core reset alone clears the tile's credits, so the sender's old credits and new requests overrun run 5's 16 slots.
     - high
     - A core reset aborts the operation. The tile grants no credit and accepts nothing until software starts a new operation after re-arming the partners. A record with no credit left is dropped and flagged.
     - Bench run ``core_reset``: reset in mid-traffic, records sent without credit, then a fresh operation. Murphi message model.
     - passed (bench run core_reset); model passes
   * - DR-5
     - ``hresetn`` rises just after an ``hclk`` edge. Through a synchronizer the register file is held two more cycles, so an address phase in the first cycle is lost while ``hreadyout`` reads 1. A stale acknowledge after a short reset completes a new handshake at once.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` and used directly, with the AHB-Lite input budget. A request rises only while the synchronized acknowledge is low.
     - Bench run ``fabric_reset``: an access in the first ``hclk`` cycle after ``hresetn`` rises, and a fabric reset in mid-handshake.
     - passed (bench run fabric_reset)
   * - DR-6
     - ``rst_n`` held low for 1 us while software reads a core-side counter. No acknowledge comes, ``hreadyout`` stays low for hundreds of cycles, and the read ends OKAY with reset data.
     - high
     - A core-in-reset flag crosses to ``hclk``. While it is set, core-side accesses get ERROR and a pending handshake is dropped. The configuration crosses with every start.
     - Bench run ``core_reset``: core-side reads during the reset get ERROR and the first one after it completes.
     - passed (bench run core_reset)
   * - DR-7
     - Final revision. The build phase sets the filter, a core reset alone clears it, and the probe phase then drops every probe row.
     - high
     - A built flag per lane, cleared by reset and at the start of a build and set at its end. Probe mode drops nothing while it is clear. The flag is readable in ``STATUS``.
     - Bench run ``filter`` in the final revision, with a core reset between build and probe.
     - passed in the final revision (bench run filter)
   * - DR-8
     - A lane output with 85% of the period outside leaves 109 ps for the register, an inverter and the port buffer, about 125 ps at SS in LVT, so every lane output fails at the lane's sign-off.
     - high
     - Lane inputs are registered within 15% of the period and lane outputs come from a register within 25%. The top keeps at least 60% for its wire.
     - The lane's port budgets in its SDC, timed at the lane's placement and sign-off, and the flat timing run across the hierarchy.
     - budgets in the lane SDC; lane ports pass sign-off at both revisions (run release_1, lane hold +6.4 ps base and +3.0 ps final); flat timing of the base revision in run release_1 missed hold by up to 7.6 ps at the slow corner from lane 0's flush outputs into the first merge skid's registers; after the tile's ECO round with the lanes' arcs derated (DR-25) it passes with +11.1 ps (run tile_eco_1)
   * - DR-9
     - A 116 x 108 um lane with 4,400 um2 of cells is at 48% only without keep-outs. With 2 um keep-outs and the plan's own flop count the final lane reaches 55 to 58%.
     - medium
     - The lane outline is sized from trial synthesis as the final revision's cell area over 0.50, plus macros and 2 um keep-outs.
     - The floorplan check script at the floorplan of both revisions.
     - floorplan check in run lane_gp_6
   * - DR-10
     - Bumps 50 um apart fed at one point each dropped 2.7% on this kit against a top share of 2.0%, while a block's own grid drops about 0.2% against a share of 1.0%.
     - medium
     - The 3% per rail is shared as 0.5% inside the lane and 2.5% from the bumps to the lane pins. Each bump feeds the grid at several points along the straps under its pad.
     - The sign-off IR check at both levels in the first full pass.
     - met with the grid of DR-20: in run release_1 the base lane drops 0.351% (VDD) and 0.378% (VSS), the final lane 0.336% and 0.362%, and the base tile's top 1.350% and 1.647% (1.389% and 1.696% in the final revision), within 3% with the lane's own drop
   * - DR-11
     - Inner key 7 has 600 records, two outer records have key 7. The sender still holds credits when the join sends repeat with a count from the records received, spends 4 of them first and rewinds from its own last record, so 4 pairs are lost without an error.
     - high
     - The repeat is sent only after the window's replay and once every inner credit granted has been used, and the inner FIFO's records are counted into the rewind and discarded. A sender holds no credit when it takes a repeat.
     - Bench run ``join_skew``: ``join_spill`` with a sender answering in 1 and 7 cycles, and ``join_spill_hold``, whose inner sender keeps 15 credits through the replay. The bench fails a repeat sent with credits unused and a rewind that does not land on the key's first record past the window.
     - passed, no RTL change (bench run join_skew)
   * - DR-12
     - The inner stream's final key has 600 records and its ``last`` arrives during the first of two outer records. The stream is marked ended and its counts dropped, so the legal repeat of 88 records gets no credit and the join hangs. Whether credits left over survive the repeat was not stated.
     - high
     - A repeat reopens an ended stream. The router accepts its records again and the credit manager grants the FIFO's free entries afresh. Credits lapse at ``last`` and a sender holds none when it takes a repeat.
     - Bench run ``join_skew``: ``join_spill_last``, one repeat of 88 records after the inner ``last``, no more credits held than the FIFO has entries. Reference model tests of the rewind.
     - passed, no RTL change (bench run join_skew)
   * - DR-13
     - After a core reset, software re-arms the partners before the start. The output partner grants its whole 32-record buffer in one request, which the idle tile drops, so the started operation never gets an output credit.
     - high
     - Every start follows one order: configuration, upstream senders armed, ``CONTROL.START``, ``STATUS.BUSY`` read back, and only then the downstream partner's first request. The tile keeps dropping requests while idle, because a stale request of an ended stream must never count for the next operation.
     - Bench run ``core_reset``: abort in mid-traffic, a request before the start that is lost, then the documented order with a receiver that grants its 32-record buffer in one request and refills in steps of 8.
     - passed, no RTL change (bench run core_reset)
   * - DR-14
     - All runs of lane 3 are empty, each a ``last`` beat with ``keep`` 00, and the plan gave no way for a lane to end its merge output without a record.
     - medium
     - ``mrg_last`` is a one-cycle pulse with ``mrg_valid`` low, sent also by a lane whose runs were all empty or whose last run ended after its final record had left.
     - Bench run ``stream_ends``: ``ends_lane_empty3`` and ``ends_lane_empty0``, one lane with every run empty and the other end lane's only run ending with an empty ``last`` held until its records have left the tile.
     - passed, no RTL change (bench run stream_ends)
   * - DR-15
     - ``hresetn`` is low at the ``hclk`` edge after a start's request rises. The reset clears the configuration registers and the start flag while the core's synchronized request takes the configuration one edge later, so the core can start with a mixture of old and reset bits.
     - high
     - The address, start flag and configuration cross from request registers that only a new request loads and that ``hresetn`` does not reset. New requests wait four ``hclk`` cycles after ``hresetn`` rises, long after the old one has cleared in the core.
     - Bench run ``fabric_reset``: a fabric reset 0, 1 and 2 ``hclk`` cycles into a start, four times at drifting phase. The start must run whole with its written configuration or not at all. Zero-delay simulation cannot show a mixed capture, so the crossing check at layout covers the structure.
     - fixed in the RTL; bench run fabric_reset passed; the crossing check passes on the routed tile in run tile_signoff_2
   * - DR-16
     - A core reset of 4 cycles comes while a start's request is still high and its acknowledge crosses. The core leaves reset with its acknowledge cleared and takes the high request as a new start.
     - high
     - After a core reset the core takes no request until it has seen the synchronized request low, and its in-reset flag stays set until then, so the ``hclk`` side sees it. ``rst_n`` must be low for at least two ``clk`` cycles.
     - Bench run ``core_reset``: a 4-cycle core reset 0 to 14 ``clk`` cycles into a start. The tile must stay quiet with ``STATUS.BUSY`` clear, and the next operation must run.
     - passed, no RTL change (bench run core_reset)
   * - DR-17
     - The plan turns the lane's banks so that their pin edges face the lane's middle. A turned bank's M4 pins then lie on a horizontal edge under full M1 to M4 obstructions and can be reached only by vias from M5, and the router found no access point for the pin nearest one corner (DRT-0073 on ``rd_out[0]``), so the lane could not be routed.
     - high
     - The banks stand upright along the north and south edges, each pair with its pin edges facing across the lane's middle, so every pin is reached along M4. The outline, the run buffers and the lane's ports do not move.
     - Router pin access on the turned banks at 14 offsets, mirrored turns and swapped slots (all failed), then on the upright banks (passed); run lane_route_5.
     - fixed in the floorplan; pin access passed in run lane_route_5
   * - DR-18
     - The plan gives a lane input 15% of the period (136 ps) to its first register and says nothing of hold, so the lane was constrained with a minimum input delay of 0. At the slow corner a scan flop's setup and hold, the input's wire and 35 ps of clock uncertainty take about 113 ps of the 101 ps left, so no clock arrival meets both. Run lane_signoff_1 found hold at -42.7 ps on 154 direct input paths (``cfg_run_en[8]`` to ``u_input/run_enable_q[8]``) with 22 to 30 ps of setup slack on the same paths.
     - medium
     - A lane input must not change until 5% of the period (45 ps) after the lanes' mean register arrival. The lane's constraints and sign-off port budget carry it, and the top meets it with its launch register's clock-to-output, its wire and hold padding (specification, Section 8).
     - Lane sign-off hold in both modes, and the top's hold against the lane's Liberty view.
     - fixed in the constraints; lane hold passes in run lane_signoff_2 (+5.0 ps, func, SS); at the top, no hold path into a lane misses in run tile_signoff_2 (lane views of the routed lane), and none is among the 20 worst hold paths of flat timing
   * - DR-19
     - The plan joins each bank SRAM's M4 supply bars to the lane's M6 straps. Where a strap lies over a bar, pdngen lays a via array along the bar's whole length, from 48 nm inside the pin edge. The SRAMs' abstracts carry no layout, so the via's M4 enclosure is the only M4 drawn there, and a signal wire ending at a neighbouring pin stood 36 nm from it against the deck's 40 nm (M4.S.2, two places a lane, in the tile's GDS of run tile_signoff_2).
     - medium
     - Each SRAM macro grid has M5 straps of its own, the first 1.5 um inside the macro, and joins the bars only at them. No supply via with an M4 shape lies within 1 um of an SRAM's signal pins, at every bank and run buffer of both revisions and at the tile's window SRAMs.
     - ``check_grid.tcl`` after the grid of every build (fails on run lane_route_6's layout with 40 vias within 0.5 um); lane rebuild run lane_route_7 and its sign-off; the tile's DRC on the rebuilt lanes.
     - fixed in the lane's grid; the check passes on run lane_route_7's grid
   * - DR-20
     - The plan's top grid (M8 and M9 1.6 um at 21.6 um, one strap of a rail under each 16 um bump) drops 3.49% on VDD and 3.42% on VSS at the lanes (run tile_signoff_3) against the top's 2.5%. About 15 mV of the 24.4 mV lies between the bumps and M7, on the thin M8 and M9 mesh (0.4 ohm a square).
     - high
     - M8 and M9 straps of 2.0 um, the deck's widest, at 8.64 um, a fifth of the 43.2 um bump pitch, so that each pad covers two straps of its rail and feeds both (specification, Section 10).
     - Sign-off's drop check on the routed tile of run tile_route_4 with the grid rebuilt (run tile_ir_1: 1.40% VDD, 1.67% VSS), then on the next tile build.
     - fixed in the grid; the routed tile of run tile_route_5 drops 1.35% on VDD and 1.65% on VSS at sign-off (run tile_signoff_4), within 3% with the lane's 0.35% and 0.38%
   * - DR-21
     - The plan balances the tile's gated registers to the rest with one clock gate for each enable. The tree builder put 87 ps of tree on average below each of the 201 gates (up to 126 ps, fanout up to 138, registers spread up to 99 um), so a gate's clock pin led the register that launches its enable, by 125 ps at the router's second-stage gate, and the enable path lost it: -78.7 ps on 9 endpoints in run tile_signoff_2, -16.6 ps in tile_signoff_3.
     - medium
     - Each gate on ``clk`` drives its registers directly from beside them: groups of at most 12 registers, a clone of the gate (ICGx5) at each group's centre, the clones of one gate on one branch buffer, and the balancing delay above the gates. Setup repair after the tree raises the gates' setup times by half, so that the enables keep margin through routing.
     - Gate enable slack at global route, run tile_route_5 (+14.2 ps on placement parasitics, +4.4 ps on the global route's); then sign-off on its routed layout.
     - changed in the flow; the aim of +10 ps is met on placement parasitics only; on the routed tile of run tile_route_5, after its ECO round, sign-off's setup over every endpoint, the gate enables included, passes with +2.0 ps worst (run tile_signoff_4); in run release_1 the base tile's sign-off found three clones of the router's second-stage gate 1.5 ps late, and four threshold-voltage swaps on the routed database took them
   * - DR-22
     - The plan's lane grid stops the cell grid's M5 straps 2 um from every SRAM, and the rows stop 2 um from it too. Under a bank's north or south edge the straps then ended below the top rail of the last row, so that rail had no via to M5 along the bank's whole width (24.3 um under banks 0 and 1). The final lane dropped 0.540% on VDD at a clock buffer on that rail under bank 1 (run lane_final_signoff_1) against the lane's 0.5%.
     - medium
     - The straps stop 1 um from an SRAM's north and south edges and 2 um from its pin edges, so they reach that rail, in both revisions and at both levels (the tile's window SRAMs had the same fault). Every M2 rail must be fed from the straps at most a strap pitch and a little apart: 2.8 um in the lane, 5.5 um in the tile's spine (``rail_feeds.tcl``, after the grid of every build of either level).
     - ``rail_feeds.tcl`` on the lane's earlier grid (fails, 2 stretches of 24.3 um) and on its new grid (passes, 1,139 rails); on the tile's earlier grid (fails, one stretch of 27 um beside window 0) and on its new grid (passes, 1,368 rails); both lanes rebuilt on the new grid (runs lane_route_9 and lane_final_4) and signed off.
     - fixed at both levels; both lanes give SIGNOFF PASS at the release bars on the new grid in run release_1 (0.351% and 0.336% on VDD)
   * - DR-23
     - The plan's sign-off graph builds the tile's tree on the lane's tree-stage views, so that the tile need not wait for the lane's detailed route. The lane's registers sit at 482.3 ps in those views and about 10 ps earlier once routed, so the top's registers are balanced late against the lanes. The tile of run tile_route_8, so built, meets hold at sign-off (worst +6.3 ps) but misses it in flat timing by 7.2 ps at the slow corner and 0.1 ps at the fast corner, from the lanes' flush outputs into the merge's skid registers; run tile_route_7, whose tree was built on the routed lane's views, passed with +3.2 ps and +0.5 ps.
     - medium
     - The tile waits for the routed lane and is built from synthesis on its views and abstract, and the sign-off graph runs it after the lane's GDS. The same run showed the second reason to wait: its wires and M6 strap, laid against the tree-stage abstract, meet the routed lane's obstructions, which reach up to 0.8 um further (17 markers and 2 VSS shorts in run tile_signoff_8). The turnaround grows by the lane's whole build; an abstract whose obstructions do not depend on the lane's routing would undo that and was not tried.
     - run release_1: the base tile rebuilt from synthesis on the routed base lane, its sign-off and ``make targets``
     - fixed: in run release_1 the tile's wires and strap meet the routed lane's abstract without a marker and the clock pins' slew passes (sign-off), but flat hold still misses by 7.6 ps at the slow corner, all on lane 0's flush outputs into the first merge skid, so the tree-stage views were not the cause of that miss (run record release_1, Section 5); its cause was the lane view's single arc (DR-25), and flat hold passes after the ECO round that allows for it (run tile_eco_1)
   * - DR-24
     - The tree builder's H-tree for the clock gates over the tall, narrow spine placed buffers far from the loads that they drive. In the final tile of run release_1 the level-2 buffer of the gates' tree stood at y 198 um over leaves at y 30 to 76 um (184 um to the farthest), so the first merge skid's gates came 71 ps after the lanes' registers and the tree's balance, which can only add delay, stopped (FLW-1116).
     - medium
     - Each buffer of the top's two trees is placed at the centroid of its loads, deepest level first, before the balance (``post_cts.tcl``), in both revisions.
     - The final tile's tree stage in run release_1: top register nets at 345.3 to 454.2 ps before the balance and 448.3 to 484.4 ps after it, with the lanes' registers at 466.6 ps; its sign-off.
     - fixed in the flow: the final tile of run release_1 balanced as above and routed; it missed setup at sign-off on the merge skids' select paths (-18.0 ps), which are not clock paths and which the ECO round now repairs (DR-25); in run release_2 both tiles were built with the fix (base tile: top register nets at 446.8 to 482.5 ps, lanes' registers at 469.2 ps) and signed off
   * - DR-25
     - A lane's Liberty view has one arc from its clock pin to each output, written from the lane's timing at one corner, and the top's early derate shortens that arc as one delay. Flat timing derates every cell of the lane's tree and output path instead, and read lane 0's flush output into the first merge skid 17.2 ps earlier (335.2 ps against the view's 352.1 ps at the slow corner). The base tile of run release_1 met hold at sign-off on that path (+9.6 ps) and missed it flat by 7.6 ps on 20 endpoints.
     - medium
     - The tile's ECO round derates the lanes' arcs at the early corner by 0.90 in place of the constraints' 0.95 for its own hold figures and repair (``SJT_ECO_LANE_EARLY_DERATE``), which takes about 18 ps off each path out of a lane; sign-off keeps its own constraints. The same round now repairs setup left after its swaps by sizing and buffering (``SJT_ECO_SETUP_MARGIN_PS``).
     - Run tile_eco_1: both tiles' ECO rounds again on the routed databases of run release_1, their sign-off and flat timing; run release_2
     - fixed: base flat hold +11.1 ps (slow) and +6.3 ps (fast) after the round, against -7.6 ps (run tile_eco_1); in run release_2 the base revision's flat hold is +12.4 ps (slow) and +6.4 ps (fast), the final revision's +15.3 ps and +3.5 ps, and the final tile's setup +4.5 ps at sign-off
