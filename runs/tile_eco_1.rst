==========================================================================
Run tile_eco_1: both tiles' ECO rounds again, with the lanes' arcs derated
==========================================================================

Both tiles' ECO rounds (``make tile-eco`` and ``make tile-eco-final``,
seven threads each, side by side) were run again on the routed databases
of run release_1 (``5_2_route.odb``, unchanged), each followed by its
finish stage, GDS and the routed lane's abstract, then sign-off and flat
timing. The run closes the two items that release_1 left open: the base
revision's flat hold (-7.6 ps) and the final tile's setup (-18.0 ps).

1. Cause of the flat hold miss
==============================

Release_1's base tile met hold at sign-off (+9.6 ps) and missed it in
flat timing by 7.6 ps at the slow corner on 20 endpoints, all from lane
0's flush outputs into the first merge skid's store registers. The same
path in both analyses (``u_lane0/u_partition/u_flush/prt_data[95]`` to
``u_merge/g_skid[0].u_skid/g_store[0].g_high.high_word[31]``, slow
corner, func mode)::

                                     sign-off (view)   flat timing
    clock at the lane's clock pin        149.6 ps        149.6 ps
    clock pin to data pin                352.1 ps        335.2 ps
    data arrival                         502.0 ps        484.8 ps
    capture clock, CRPR and hold time    492.4 ps        492.4 ps
    slack                                 +9.6 ps         -7.6 ps

The view's arc is 370.6 ps in ``sjt_lane_slow.lib`` at the pin's load
and is shortened once by the tile's early derate (0.95) to 352.1 ps.
Flat timing derates each of the lane's tree and output cells instead;
the lane's own tree, which is not common to the capture path, then
arrives 240.0 ps after the lane's clock pin and the flop and output
buffer add 95.2 ps. The view holds one arc for setup and hold, so the
tile's repair saw 17.2 ps more hold on every path out of a lane than flat
timing does (DR-25). Building the tile on the routed lane's views
(DR-23) could not remove this.

2. Changes to the ECO round (``flow/scripts/eco.tcl``)
======================================================

- Hold from the lanes: a level that sets ``SJT_ECO_LANE_EARLY_DERATE``
  (the tile, 0.90) derates its lanes' arcs at the early corner for the
  round's own figures and repair. 0.90 in place of 0.95 takes 18.5 ps off
  the arc above, a little more than the 17.2 ps measured; sign-off keeps
  its constraints.
- Setup: a level that sets ``SJT_ECO_SETUP_MARGIN_PS`` repairs what is
  left after the threshold-voltage swaps by sizing and buffering
  (``repair_timing -setup``), with pin swaps, gate clones, buffer removal
  and its own Vt swaps left out, since they would move loads between nets
  that keep their wires or have crashed the round before. New and
  resized cells are placed and routed with the hold buffers. The base
  tile repairs to 5 ps, the final tile to 15 ps.
- Where such a level still misses setup once the changed nets are routed
  and extracted, the cells on each failing path go one threshold voltage
  faster again (up to three rounds), which keeps every wire.

3. Base tile
============

==============================  ==================  ==================
Figure (ECO round's timing)     release_1           tile_eco_1
==============================  ==================  ==================
setup before, slow              -29.0 ps            -29.0 ps
setup swaps                     195                 195
setup after the swaps           (not recorded)      -2.0 ps
setup after repair              (no repair)         +4.6 ps (7 cells
                                                    sized up)
hold before, slow / fast        -26.7 / -25.5 ps    -26.7 / -25.5 ps
slew repairs                    82 buffers,         82 buffers,
                                11 cells            11 cells
hold buffers                    362                 489
nets routed again               850                 1,100
ECO route                       933 s, 0 markers    993 s, 0 markers
setup after, slow               -1.5 ps             +4.1 ps
hold after, slow / fast         +9.6 / +9.0 ps      +9.8 / +8.9 ps
==============================  ==================  ==================

The hold figures after the round are read with the lanes' arcs derated,
so the round's +9.8 ps is the flat-timing view of the lane paths. The
worst hold before the round is at the tile's inputs and did not move.

Sign-off (``signoff run signoff/sjt_tile.toml --record``, seven threads,
1,653 s)::

    SIGNOFF PASS sjt_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.1 ps at the slow corner (``u_router/beat_stream[6]`` into the
second-stage clock gate's enable), hold +9.6 ps; no swap round was
needed, where release_1's base tile needed four swaps for a -1.5 ps miss.
The run renewed the base tile's figures in ``runs/signoff.csv``: setup
+4.1 ps, hold +9.6 ps, wire 467,927 um (467,183), cell area 6,787.7 um2
(6,801.9), power 195.5 mW.

Flat timing (``make flat-timing``):

=================  ============  ============
Mode and corner    setup         hold
=================  ============  ============
func, slow         +4.1 ps       +11.1 ps
func, fast         +293.9 ps     +6.3 ps
shift, slow        +6,835.7 ps   +11.1 ps
shift, fast        +7,224.4 ps   +6.3 ps
=================  ============  ============

against -7.6 ps of flat hold in release_1: the base revision's flat
timing passes.

4. Final tile
=============

The round ran twice more on the final tile's routed database after its
first run with the base tile's setting; each run is the whole stage from
``5_2_route.odb``.

==============================  ==================  ==================  ==================
Figure (ECO round's timing)     repair to 5 ps      repair to 15 ps     repair to 15 ps,
                                                    (stopped in its     late swaps
                                                    route)
==============================  ==================  ==================  ==================
setup before, slow              -49.4 ps            -49.4 ps            -49.4 ps
setup swaps                     135                 135                 135
setup after the swaps           -21.0 ps            -21.0 ps            -21.0 ps
setup after repair              +5.8 ps             +7.4 ps             +7.4 ps
cells resized                   11                  45                  45
hold buffers and slew repairs   431                 441                 441
nets routed again               828                 916                 916
ECO route                       1,098 s, 0 markers  stopped             1,119 s, 0 markers
setup once routed, slow         -2.2 ps             --                  -35.3 ps
late swaps                      --                  --                  36
setup after, slow               -2.2 ps             --                  +4.5 ps
hold after, slow / fast         +12.8 / +3.5 ps     --                  +11.7 / +3.5 ps
==============================  ==================  ==================  ==================

The first run kept -2.2 ps once its changed nets were routed. The
second was stopped in its route to add the late swaps, so that the third
is the whole stage with them. In the third, the route took the repaired
paths from +7.4 ps to -35.3 ps; which path lost 43 ps there was not read,
since the late swaps (36 cells one threshold voltage faster, SLVT share
15.4%) took setup to +4.5 ps. 15 ps is the setting of the stage that was
run whole and signed off; whether 5 ps with the late swaps does better
was not tried.

Sign-off of the timing, routing, parasitics, exceptions and placement
groups (``signoff run signoff/sjt_tile_final.toml --only
slack,routing,parasitics,exceptions,placement --record``)::

    FAIL  slack        36 of 37 items passed, 104 s
            fail pending/*: nothing fails under the pending row sjt_tile_final:slack: remove the row

Every timing item passed: setup +4.5 ps at the slow corner (-18.0 ps in
release_1), hold +3.5 ps at the fast corner. The pending row was
removed. The run renewed the final tile's setup slack, wire length
(472,909 um, against 472,623) and cell area (6,815.8 um2, against 6,811.5)
in ``runs/signoff.csv``. The other checks of the final tile were not run
on this database here; the release run judges them.

Flat timing (``make flat-timing TARGETS_REVISION=final``):

=================  ============  ============
Mode and corner    setup         hold
=================  ============  ============
func, slow         +4.5 ps       +15.3 ps
func, fast         +283.3 ps     +3.5 ps
shift, slow        +6,740.9 ps   +7.7 ps
shift, fast        +7,166.8 ps   +3.5 ps
=================  ============  ============

5. Sign-off graph
=================

``make signoff`` changed with this run (commit e69f63f):

- A tile's sign-off step runs ``flow/tile_signoff.py``: a release run,
  and where it fails on the slack check alone, one round of
  threshold-voltage swaps from that run's own setup and hold reports
  (``make tile-hold-swaps``) and a second release run. Any other failing
  check, an item that names no report or a missing report stops the step.
  Release_1's base tile needed such a round by hand.
- A tile's sign-off waits for its lane's, whose PASS its levels check
  reads.
- The project's checks run per revision once that revision's tile is
  signed off: the base revision's beside the final tile's build and
  sign-off. Flat timing runs once, inside ``make targets``, where
  release_1 ran it twice.
- The run's verdict is each step's last outcome (``flow/steps_verdict.py``),
  so a step run again counts once.

``tests/steps/run.py`` (a CI step) gives both scripts good and bad
inputs: the verdict fails on a failed, missing or unknown step and an
unread line; the sign-off step runs its swap round only on a slack
failure with its reports, and fails when the second run fails. It passed
12 of 12 cases.
