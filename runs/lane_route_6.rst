==========================================================
Lane route run 6: chains by gate, input hold budget, grid
==========================================================

The base revision of ``sjt_lane`` was rebuilt from synthesis to GDS with
``make finish-lane``, eight threads, on a machine without earlier results.
Five changes against run lane_route_5 went in ahead of the run. The ECO round
was changed during the run and its stage was run again.

1. Changes
==========

The following table lists the changes, their cause and where the cause was
read.

==============================  ==============================================  ==================
Change                          Cause                                           Source
==============================  ==============================================  ==================
chains stitched gate by gate    2,943 of 8,106 scan hops crossed clock gates    lane_route_5
                                and took most of 3,945 hold buffers
input hold budget of 5% (DR-18) hold -42.7 ps with 22 to 30 ps of setup slack   lane_signoff_1
                                on the same direct input paths
M5 straps at 2.7 um             static drop 0.95% on VDD against 0.5%           lane_signoff_1
slew margin of 20%              76 pins over 0.32 ns after routing              lane_signoff_1
layer reserves at global route  20,021, 3,186 and 2,499 violations after the    lane_route_5
                                router's first three iterations
==============================  ==============================================  ==================

Stitched gate by gate, the eight chains keep 1,013 and 1,014 flops and cross
between gates 75 times. Each chain ends on an ungated flop that reset sets,
kept aside near the port edge, because the first trial stopped on a chain of
gated flops only::

    [ERROR FLW-0950] chain 0 on clk holds no flop that reset sets
    [INFO FLW-0942] scan chain 0: 1013 flops, 16 hops between gates, scan_out 1 after reset

2. Clock tree and global route
==============================

The following table compares the runs at the tree (placement parasitics)
and at global route.

==============================  ==============  ==============
Figure                          run 5           run 6
==============================  ==============  ==============
hold endpoints after the tree   3,434           511
hold buffers at the tree        3,945           582
hold buffers at global route    421             216
setup WNS at global route       +0.2 ps         +1.3 ps
hold WNS at global route        -50.5 ps        -8.3 ps
global route usage              31.1%           33.5%
overflow                        0               0
wire length                     451,761 um      440,156 um
==============================  ==============  ==============

The hold left at global route sat on 65 direct input paths at the slow
corner, where the derate spreads the two clock paths of an input check by
about 100 ps::

    cfg_run_en[10] to u_input/run_enable_q[10]   hold -8.3 ps (slow)   setup +21.8 ps (slow)

Repair's smallest buffer (BUFx2, the ``xp`` cells being excluded) adds more
than the 14 to 22 ps of setup room on those paths, so repair added nothing
there. A trial on the global-route database gave the driver of each such
endpoint the regular threshold voltage, which took the worst hold from
-8.3 ps to -1.7 ps with setup unchanged. The ECO round now does this.

3. Detailed route
=================

The router reached zero violations in seven iterations, 2 h 6 min at eight
threads and 18.0 GB at peak, against 2 h 17 min in run 5::

    [INFO DRT-0199]   Number of violations = 17384.
    [INFO DRT-0199]   Number of violations = 2907.
    [INFO DRT-0199]   Number of violations = 2172.
    [INFO DRT-0199]   Number of violations = 84.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check after routing found no violation.

4. ECO round
============

The first ECO round resized nothing for setup, found two hold endpoints,
swapped their drivers and sent four nets to the router, whose pass over the
whole lane showed 658,853 violations at 30% of its first iteration. It was
stopped. The round now changes threshold voltages only, which keep every
cell's layout and wires, and routes nothing when no net was touched. Its
second run read the extracted parasitics of the routed lane::

    setup_wns_before_ps          3.3
    hold_wns_before_ps           -1.1
    slew_violations_before       0
    hold_drivers_swapped         2
    hold_wns_after_ps            0.1
    nets_rerouted                0

5. Final
========

The following table gives the final report, with one SPEF read per corner.

==============================  ==============  ==============
Figure                          run 5           run 6
==============================  ==============  ==============
setup WNS, slow                 -1.5 ps         +3.3 ps
hold WNS, fast                  -35.1 ps        +4.8 ps
hold WNS, slow                  -41.3 ps        +0.1 ps
cells after synthesis           43,435          43,435
cells without fill and taps     --              44,288
cell area with macros           10,713 um2      10,411 um2
==============================  ==============  ==============

The GDS was written from this database. The picture in the README is drawn
from it by ``flow/route_picture.py``.

6. Sign-off
===========

The first sign-off run on this database found the ECO round's first
version at fault: four nets open on the two swapped input buffers (LVS and
routing), which incremental global routing had stripped, and 3,192 corner
spacing markers on M3 among others, after extraction in the same session
had dropped the router's patches. Shift mode also failed hold on the input
registers' D pins against a minimum input delay of 0. The round was changed
(Section 4), the stage run again, and shift mode given the data inputs'
45 ps. Run lane_signoff_2 then gave::

    SIGNOFF PASS sjt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives its main figures against run lane_signoff_1.

==============================  ==================  ==================
Figure                          lane_signoff_1      lane_signoff_2
==============================  ==================  ==================
setup, func, SS                 -1.5 ps             +3.1 ps
hold, func, SS                  -42.7 ps            +5.0 ps
port skew, func, SS             47.7 ps             40.0 ps
slew over Liberty's limit       76 pins             0
static drop VDD / VSS           0.95% / 0.79%       0.37% / 0.38%
DRC, judged rules               0                   0
cell area                       7,251.7 um2         6,949.8 um2
wire length                     362,550 um          351,919 um
==============================  ==================  ==================

The drop is worst at an SRAM clock buffer on VDD and at the even run buffer
on VSS. The DRC deck ran on 40 of the die's 196 windows, as sign-off draws
them, and 24,033 markers of 16 rules that stock blocks also break were not
judged. On the routed netlist the four-state check (``flow/xcheck.py``) and
the scan shift through all eight chains (``flow/scan_shift.py``) pass.
