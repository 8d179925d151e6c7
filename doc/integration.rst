.. ==========================================================================
.. integration.rst : notes for chip integration of the tile
.. ==========================================================================

===========================
kailua-sjt integration notes
===========================

1. Hand-off views
=================

The tile is delivered as a hard block for each revision, with the following views built from its routed database by ``make handoff`` into ``build/handoff``.
None of them is committed.

==================  ===============================  ===========================================
View                File                             Use
==================  ===============================  ===========================================
layout              ``sjt_tile.gds``                 stream-out with the lanes and SRAMs merged
abstract            ``sjt_tile.lef``                 placement and routing at the chip level
timing              ``sjt_tile_slow.lib``,           one Liberty view per corner, each written
                    ``sjt_tile_fast.lib``,           in a session of its own
                    ``sjt_tile_typical.lib``
netlist             ``sjt_tile.v``                   routed netlist, lanes as instances
parasitics          ``sjt_tile.spef``,               extracted once, since the kit has one set
                    ``sjt_lane.spef``                of rules; the lane's SPEF is read by path
constraints         ``func.sdc``, ``shift.sdc``,     the two timing modes of each level;
                    ``func_mode.sdc``                the tile's functional mode reads
                                                     ``func_mode.sdc`` after ``func.sdc``
==================  ===============================  ===========================================

Both revisions have one outline, one pin placement and one macro placement, so the final revision drops into the base revision's slot.

2. Placement at the chip level
==============================

Stream ingress pins are on the west edge and egress pins on the east edge, each at the mouth of its channel.
AHB-Lite, clock and reset pins are on the south edge within the spine, and scan pins on the north edge.
Signals route on M1 to M7 inside the tile. M8 and M9 carry the tile's power straps, and the chip grid joins them on M9.
The static IR-drop limit of 3% per rail leaves 2.5% to the path from the bumps to the lane pins and 0.5% to the lanes' own grids, so the chip grid must feed each bump at several points along the straps under its pad.

3. Clocks and timing
====================

``clk`` is specified at 1.1 GHz and ``hclk`` at 400 MHz, asynchronous to each other.
The clock insertion delay from the ``clk`` pin to every flop and SRAM is at most 590 ps, with at most 100 ps of skew, so the tile balances with its neighbours and the stream fabric.
Stream inputs carry 360 ps of input delay and stream outputs 410 ps of output delay against ``clk``. AHB-Lite inputs carry 1.1 ns and outputs 1.2 ns against ``hclk``.
The chip's stream fabric must meet those budgets, and every input is driven by the equivalent of ``BUFx4_ASAP7_75t_R``.

4. Resets and bring-up
======================

``rst_n`` may be asserted and released asynchronously. ``hresetn`` must be released on an ``hclk`` edge, as AMBA systems do.
A core reset alone aborts the running operation and drops every credit.
After it, software stops the downstream partner's stream, re-arms the upstream senders, waits until the links are quiet, writes ``CONTROL.START`` and only then starts the downstream partner.
A fabric reset alone returns the registers to their reset values while the core finishes its operation.

5. Scan
=======

The tile has 38 scan chains: 6 at the top on ``scan_in[5:0]`` and ``scan_out[5:0]``, and 8 in lane n on bits 6 + 8n to 13 + 8n.
No chain mixes ``clk`` and ``hclk``. ``scan_en`` shifts every chain at 100 MHz.
``scan_en`` must stay low throughout functional operation and change only while both clocks run at the shift rate: the tile's functional mode is signed off with it held low, and its own paths into the scan flops and clock gates are timed in neither mode.
The chains invert, because the kit's scan flop has only an inverted output. The tester takes each chain's length and inversion from the scan report of the build.

6. Revisions
============

The base revision reads 0x534A5400 in ``ID`` and the final revision 0x534A5401.
In the base revision the lanes' ``flt_mode`` inputs are unused, ``flt_drop`` is 0, and ``DROP_COUNT`` reads 0.
Software uses the filter only when ``ID`` bit 0 is set.
