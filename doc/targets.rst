.. ==========================================================================
.. targets.rst : scripts for the targets that sign-off does not measure
.. ==========================================================================

=========================
kailua-sjt target scripts
=========================

1. Design
=========

The sign-off command times and checks each level of the tile alone.
Six targets of the specification lie across the two levels or outside its checks, and a script in ``flow/targets/`` measures each of them on the routed databases.
Flat timing reads the tile and its four lanes as one netlist, and the clock insertion delay and skew are measured in the same sessions.

Every script prints its figures as lines of a key and a value, then one verdict line, the script's name followed by PASS or FAIL.
A missed target prints a ``miss`` line and the script exits with 1.
A missing file, a missing report section, a line that does not parse, a failed tool session or a crash prints an ``error`` line or a traceback, and the script exits with 2.
Such a failure is never read as a pass or as a zero.

``make targets`` runs flat timing and then every other script for one revision, and fails after the last of them if any failed.
``make flat-timing`` runs flat timing alone.

The following table lists the scripts.

=======================  ==================================  ==============================  ===================
Script                   Target                              Limit                           Verdict line
=======================  ==================================  ==============================  ===================
``flat_timing.py``       flat setup and hold slack           0 ps or more in every session   ``FLAT_TIMING``
``clock_insertion.py``   clock insertion delay and skew      590 ps and 100 ps at SS         ``CLOCK_INSERTION``
``utilization.py``       lane starting utilization           50% planned, 55% at most        ``UTILIZATION``
``channels.py``          channel between lanes of a column   12 um at most                   ``CHANNELS``
``slvt_share.py``        SLVT share of cells                 28% at most per level and tile  ``SLVT_SHARE``
``pin_sides.py``         pin sides, macro orientations       as the floorplan sets them      ``PIN_SIDES``
=======================  ==================================  ==============================  ===================

2. Inputs
=========

Every input is an argument of its script, and ``flow/targets/targets.mk`` gives the defaults.
The following table lists the make variables and their defaults for the base revision.

======================  ========================================================================================
Variable                Default
======================  ========================================================================================
``TARGETS_REVISION``    ``base`` (``final`` for the final revision)
``TARGETS_STAGE``       ``6_final``
``TARGETS_LANE_ODB``    ``$(LANE_RESULTS)/base/6_final.odb``, with ``TARGETS_LANE_V`` and ``TARGETS_LANE_SPEF`` beside it
``TARGETS_TILE_ODB``    ``$(TILE_RESULTS)/base/6_final.odb``, with ``TARGETS_TILE_V`` and ``TARGETS_TILE_SPEF`` beside it
``TARGETS_FLOORPLAN``   ``$(LANE_RESULTS)/base/2_floorplan.odb``
``TARGETS_SIZES``       ``$(SIZES)``, the lane outline and slots from ``flow/floorplan.py``
``TARGETS_TILE_SIZES``  ``$(TILE_SIZES)``, the window SRAM slots from ``flow/sjt_tile/floorplan.py``
``TARGETS_OUT``         ``build/targets/base``
``TARGETS_JOBS``        2 timing sessions at once, 4 at most
``TARGETS_FLAT_ARGS``   empty. ``--no-spef`` times without parasitics while no routed views exist
======================  ========================================================================================

3. Flat timing
==============

``flat_timing.py`` runs one OpenSTA session for each mode (func, shift) and corner (slow, fast), through ``flat_timing.tcl``.
A session reads the Liberty of its own corner only: the LVT, RVT and SLVT libraries of ASAP7 at SS for slow and at FF for fast, and the views of ``fakeram_256x64`` and ``fakeregfile_128x64``.
It reads the lane's final netlist once as the module ``sjt_lane``, links the tile's final netlist around it, and fails if any of ``u_lane0`` to ``u_lane3`` links as an empty black box.
It reads the tile's SPEF and then the lane's SPEF once for each copy with ``read_spef -path u_laneN``.
A run without SPEF fails unless ``--no-spef`` is given, and then every script that reads its results notes that its figures are no sign-off figures.

The constraints are those of sign-off's modes of the tile: ``flow/sjt_tile/func.sdc`` followed by ``func_mode.sdc`` (``scan_en`` held low) in func, and ``shift.sdc`` in shift, read with the clocks propagated, so the port budgets count from the mean clock arrival over every register of the tile, the lanes' included.
Each ``at_mean_arrival`` answer is kept after its first call, because every call walks all clock paths and nothing that moves a clock arrival follows the first call in either SDC.
A driver whose pin is on no net, such as the output of a tree's dummy load, counts as a driver with no load.
The run buffers get the 10% derate of a typical-only view, as in the lane's own constraints, since the tile's SDC sees no run buffer.

The following table lists the keys of each session, with ``MODE_CORNER`` in place (for example ``setup_slack_func_slow_ps``).

===========================================  ==========================================================
Key                                          Meaning
===========================================  ==========================================================
``setup_slack_MODE_CORNER_ps``               worst setup slack, judged at 0 ps or more
``hold_slack_MODE_CORNER_ps``                worst hold slack, judged at 0 ps or more
``setup_tns_MODE_CORNER_ps``                 total negative setup slack
``hold_tns_MODE_CORNER_ps``                  total negative hold slack
``setup_violations_MODE_CORNER``             failing setup endpoints
``hold_violations_MODE_CORNER``              failing hold endpoints
``unannotated_loaded_drivers_MODE_CORNER``   drivers of loaded nets without parasitics, judged at 0
``log_faults_MODE_CORNER``                   log lines of a missing object, black box or error, judged at 0
``paths_MODE_CORNER``                        the report of the 20 worst paths of each group, both checks
===========================================  ==========================================================

A driver whose net has no load (an unused SRAM output bit, an unused input) has nothing to extract and is only counted, as ``unannotated_drivers_MODE_CORNER``.

4. Clock insertion delay and skew
=================================

``clock_insertion.py`` reads the arrival lists that the func sessions write.
Each list holds every register clock pin and every SRAM clock pin of the flat tile with the clocks that reach it and the late and early arrival of the rising edge, counted from the ``clk`` port.
The insertion delay is the latest late arrival over the pins on ``clk`` at the slow corner, and the skew is the latest minus the earliest late arrival in that session.
The late arrivals carry the SDC's 5% derate, so the figure is pessimistic by up to 5%.
Arrivals are taken in func mode only, because OpenSTA passes no edge through a clock gate whose test enable is held at 1.

The script fails when any listed pin has no clock or no finite arrival (a pin behind a clock gate that OpenSTA finds held closed), when fewer than 26 SRAM clock pins are on ``clk``, when a lane copy has no pin on ``clk``, or when any input of the timing run has changed since that run.
The following table lists its keys.

================================  ==============================================================
Key                               Meaning
================================  ==============================================================
``clock_insertion_max_ps``        latest arrival at SS, at most 590 ps
``clock_skew_ps``                 latest minus earliest arrival at SS, at most 100 ps
``clock_insertion_min_ps``        earliest arrival at SS
``clock_insertion_max_fast_ps``   latest arrival at FF, reported only
``clock_skew_fast_ps``            spread at FF, reported only
``clock_pins_clk``                register and SRAM clock pins on ``clk``
``clock_pins_hclk``               register clock pins on ``hclk``, left out of the figures
``clock_pins_unclocked``          clock pins that no clock reaches, judged at 0
``sram_clock_pins``               SRAM clock pins on ``clk``, judged at 26
``clock_pins_u_laneN``            pins on ``clk`` inside each lane copy, judged above 0
================================  ==============================================================

5. Lane starting utilization
============================

``utilization.py`` calls the floorplan measure of ``flow/check_floorplan.py`` on the lane's floorplan database.
The figure is the standard-cell area at the floorplan, scan flops included and taps left out, over the core area less the macro footprints and their 2 um keep-outs.
The final revision is planned at 50% and the base revision near 46%. Either fails above 55%.
Its keys are ``start_utilization_pct``, ``start_utilization_from_plan_pct``, ``start_cell_area_um2``, ``core_area_um2``, ``macro_area_um2`` and ``keepout_area_um2``.

6. Channels
===========

``channels.py`` reads the lane instances of the tile's database.
The west channel lies between the top edge of ``u_lane0`` and the bottom edge of ``u_lane1``, the east channel between ``u_lane2`` and ``u_lane3``.
Each must be between 0 and 12 um wide (``channel_west_um``, ``channel_east_um``), and the two lanes of a column must share their west and east edges (``column_west_offset_um``, ``column_east_offset_um``, judged at 0).

7. SLVT share
=============

``slvt_share.py`` counts the instances of the lane's and the tile's databases by master.
Macros are not cells, and neither are fillers, decaps and taps (LEF classes CORE SPACER and CORE WELLTAP).
Tie cells, clock buffers and hold buffers are counted.
The share is judged at 28% at most in the lane (``lane_slvt_share_pct``), in the top's own logic (``top_slvt_share_pct``) and over the tile with four lane copies (``tile_slvt_share_pct``).
A master of no known threshold flavor fails the check (``unknown_flavor_masters``).

8. Pin sides and macro orientations
===================================

``pin_sides.py`` reads both databases and the two floorplan fragments.
The following table lists what it holds them to.

================================  ========================================================================================
Key                               Rule
================================  ========================================================================================
``lane_ports_off_spine_edge``     every lane port on the lane's east edge, the spine side in its own frame
``lane_banks_in_slots``           the four banks at the positions and orientations of ``LANE_BANK_SLOTS``
``lane_run_buffers_in_slots``     the two run buffers as ``LANE_RUN_BUFFER_SLOTS`` sets them
``lane_macros_facing_wrong_way``  bank pins toward the lane's middle, run buffer pins toward the spine
``lanes_misoriented``             ``u_lane0`` R0, ``u_lane1`` MX, ``u_lane2`` MY, ``u_lane3`` R180
``lanes_off_slot``                each lane at its slot of ``TILE_LANE_SLOTS``
``lane_ports_away_from_spine``    each lane copy's pins on the edge that faces the spine
``window_srams_in_slots``         the two window SRAMs as ``TILE_WINDOW_SLOTS`` sets them
``tile_ports_misplaced``          ``ing_*`` west, ``egr_*`` east, AHB-Lite, ``clk``, ``hclk`` and ``rst_n`` south, ``scan_*`` north
================================  ========================================================================================

9. Bad inputs
=============

``tests/targets/run.sh`` runs every script on good placed databases first and then on a spoiled copy, and passes only when the script fails on the expected key.
``tests/targets/spoil.tcl`` writes the spoiled databases. The following table lists the cases.

============================  ======================  ================================================  ==============================
Case                          Script                  Bad input                                         Expected failure
============================  ======================  ================================================  ==============================
``channels_lane_moved``       ``channels.py``         ``u_lane1`` moved 2 um north                      ``channel_west_um`` 13.976
``pin_sides_lane_rotated``    ``pin_sides.py``        ``u_lane1`` turned from MX to R0                  ``lanes_misoriented`` 1
``slvt_swapped``              ``slvt_share.py``       2,500 lane cells swapped from RVT to SLVT         ``lane_slvt_share_pct`` 29.57
``utilization_crowded``       ``utilization.py``      4,000 buffers added to the lane floorplan         ``start_utilization_pct`` 57.35
``utilization_missing``       ``utilization.py``      a floorplan database that does not exist          error, exit 2
``flat_no_spef``              ``flat_timing.py``      no SPEF and no ``--no-spef``                      error, exit 2
``flat_no_lane``              ``flat_timing.py``      a lane netlist without ``sjt_lane``               ``session_func_slow`` failed
``clock_open_pin``            ``clock_insertion.py``  one lane flop's clock pin left unconnected        ``clock_pins_unclocked`` 4
``clock_stale_inputs``        ``clock_insertion.py``  a netlist touched after the timing run            error, exit 2
============================  ======================  ================================================  ==============================

10. Figures on the routed databases
===================================

``make targets`` ran on the routed lane of run lane_route_6 and the routed tile of run tile_route_3, with their SPEF, in the session of commit 2937240 (run record tile_route_3, Section 8).
The following table lists the figures against those at global placement, which had no clock tree.

==================================  ===============  ===============  ==================================
Key                                 Placement        Routed           Verdict on the routed databases
==================================  ===============  ===============  ==================================
``start_utilization_pct``           47.92            48.64            pass
``channel_west_um``                 11.976           11.976           pass
``channel_east_um``                 11.976           11.976           pass
``lane_slvt_share_pct``             23.58            22.86            pass
``top_slvt_share_pct``              17.08            17.81            pass
``tile_slvt_share_pct``             22.46            21.95            pass
``lanes_misoriented``               0                0                pass, every other pin and slot key 0
``clock_insertion_max_ps``          44,503           502.9            pass
``clock_skew_ps``                   32,989           82.6             pass
``setup_slack_func_slow_ps``        -41,539          -78.7            fail (pending)
``hold_slack_func_slow_ps``         -30,269          -23.8            fail (pending)
``hold_slack_func_fast_ps``         not kept         -7.7             fail (pending)
``hold_slack_shift_slow_ps``        not kept         -20.6            fail (pending)
``hold_slack_shift_fast_ps``        not kept         -1.7             fail (pending)
``unannotated_loaded_drivers``      0                0                pass in all four sessions
==================================  ===============  ===============  ==================================

The starting utilization is read at each run's floorplan, so it follows that run's netlist and not its routing.
The flat sessions found 42,522 clock pins on ``clk`` and 234 on ``hclk``, with no unclocked pin, 8,112 in each lane copy and 26 SRAM clock pins.
Each session left 3,771 drivers without parasitics, all on nets with no load (the trees' dummy loads and ``htrans[0]``).
The setup misses are clock-gate enables in the router and the merge's skid FIFOs. The hold misses are direct input registers of ``ing_data`` and, in func, lane outputs into the merge's skid registers, since the top was balanced to the views of the lane's tree, whose latency is about 30 ps over the routed lane's.

11. Limits of the scripts
=========================

The SRAM views are typical only, so every session reads the same SRAM timing at both corners with the 10% derate, and figures that rest on them are estimates.
ASAP7 has one set of extraction rules, so the slow and fast sessions read the same SPEF.
The clock figures count the late arrival with the 5% derate. Without the derate the insertion delay reads up to 5% lower.
``clock_insertion.py`` judges the figures of the last flat timing run and refuses them only when a recorded input has changed since, so it must follow ``flat_timing.py`` on the same files.
