.. ==========================================================================
.. interface.rst : ports, protocol and registers of kailua-sjt
.. ==========================================================================

==========================
kailua-sjt interface
==========================

1. Overview
===========

The tile ``sjt_tile`` merges, partitions and joins streams of 64-bit records.
A record holds a 32-bit key in bits 63:32 and a 32-bit row ID in bits 31:0.
Keys compare as unsigned integers, in ascending order.
The tile has two clocks, ``clk`` for every stream unit and ``hclk`` for the AHB-Lite register file.
Four copies of the lane ``sjt_lane`` (``u_lane0`` to ``u_lane3``) sit inside the tile.

The following table lists the parameters that set the sizes below.

==================  =======  ==============================================
Parameter           Value    Meaning
==================  =======  ==============================================
``LANE_WAYS``       12       merge runs per lane, set from the trial synthesis
``RUN_SLOTS``       16       run buffer slots per run
``HEAD_DEPTH``      3        run head entries per run
``BUCKETS``         64       partition buckets per lane
``SEGMENTS``        128      bank segments per lane, 8 records each
``PART_FIFO``       32       partition ingress FIFO, records
``JOIN_FIFO``       16       each join input FIFO, records
``WINDOW``          512      join duplicate-key window, records
``SKID_DEPTH``      6        final merge skid FIFO per lane, records
==================  =======  ==============================================

2. Clocks and resets
====================

The following table lists the clocks and resets of the tile.

=============  ======  =====================================================
Port           Clock   Function
=============  ======  =====================================================
``clk``        --      core clock, 1.1 GHz (909 ps)
``rst_n``      async   core reset, active low, synchronized inside
``hclk``       --      AHB-Lite clock, 400 MHz, asynchronous to ``clk``
``hresetn``    hclk    fabric reset, active low, released on an ``hclk`` edge
=============  ======  =====================================================

``rst_n`` passes through a two-flop synchronizer and then resets the ``clk`` domain synchronously.
``rst_n`` must stay low for at least two ``clk`` cycles, because a shorter pulse can be missed by the synchronizer.
The core reset is held for at least two ``clk`` cycles after ``rst_n`` rises.
``hresetn`` resets the ``hclk`` domain synchronously and is not synchronized again.

2.1 Core reset alone
--------------------

A core reset aborts the running operation.
It clears every stream unit, every credit count, the run buffers' pointers, the segment tables, the filters' built flags, ``STATUS.PROTO_ERR`` and the three counters.
The register file keeps its configuration.
While the core is in reset, and after it until software writes ``CONTROL.START``, the tile grants no credit, sends no instruction and no beat, and drops every ingress beat and egress instruction without flagging an error.
Credits that the stream partners held are lost.
Software restarts by stopping the downstream partner's stream, waiting until the links are quiet, and then starting the next operation in the order of Section 7.
While the core is in reset, an AHB access to a core-side register (Section 5), a write to a read-only one included, gets an ERROR response, and a pending handshake is dropped.
The first core-side access after the synchronized reset flag clears completes normally.

A start whose handshake is under way when a core reset comes is either aborted by the reset or never taken, and ``STATUS.BUSY`` reads 0 after it.
The ``CONTROL`` write completes OKAY if the acknowledge reached ``hclk`` before the reset flag did, and gets an ERROR response otherwise.
A core reset that ends while the request is still high never takes that request again (Section 6), however short the reset.

2.2 Fabric reset alone
----------------------

A fabric reset returns every ``hclk`` register to its reset value.
The core finishes the operation that it is running with the configuration that it already holds.
An address phase from the ``hclk`` cycle in which ``hresetn`` rises on is captured and completes.
A handshake that was pending when the fabric reset came is abandoned on the ``hclk`` side.
The core completes its side of it if its synchronizer has already passed the request, and the ``hclk`` side raises no new request until the synchronized acknowledge is low again, so a stale acknowledge never completes a new access.
A start that was pending therefore runs whole, with the configuration written before it, or not at all. Software reads ``STATUS.BUSY`` to tell which.

3. Stream protocol
==================

3.1 Data channels
-----------------

Each data channel carries beats of one or two records of one stream.
``keep`` is 01 for one record (in bits 63:0) or 11 for two (record 0 in bits 63:0, record 1 in bits 127:64).
A beat with ``last`` ends its stream and may carry no record (``keep`` 00).
There is no ready signal. A sender sends a record only against a credit, one credit a record.
A beat with ``last`` and ``keep`` 00 needs no credit.

3.2 Instruction channels
------------------------

Instructions flow against the data, one per cycle at most.
The following table gives the codes and what the tile does with each.

====  ========  ============================================  ==========================================
op    Name      Tile sends on ``ing_ins``                     Tile receives on ``egr_ins``
====  ========  ============================================  ==========================================
010   request   credits for its input streams                 ``param`` credits for its output stream
011   skip      never                                         drop the next ``param`` output records
101   repeat    join inner stream, rewind ``param`` records   protocol error, ignored
110   restart   never                                         protocol error, ignored
111   finish    an input stream that is no longer needed      stop output, end inputs, drain
====  ========  ============================================  ==========================================

A skip drops records without using credits, and successive skips add. A skip reaches the records that leave from the fourth cycle after the one in which it is on ``egr_ins``.
The tile holds up to 4,294,967,295 unused output credits and as many records still to skip, the range of its record counters, so a partner must not grant or skip more than that ahead of the output.
A repeat moves the sender's read position back by ``param`` records from the last record that it sent, and successive repeats add.
The tile sends a repeat only when every credit that it granted on that stream has been used or the stream has ended, so the last record sent is the last record received.
A sender therefore holds no credit when it takes a repeat. It sends the rewound records against requests that follow the repeat, which grant at most the tile's free FIFO entries.
A repeat is legal after a stream's ``last`` beat until that stream is finished. The sender then sends the rewound records and the ``last`` beat again.
A sender that receives finish sends no further record and ends the stream at once with a ``last`` beat (``keep`` 00 allowed).
A sender ignores request and finish after its own ``last`` unless a repeat has reopened the stream.
Credits left over at a stream's ``last`` lapse at both ends.

3.3 Protocol errors
-------------------

Each of the following sets the sticky ``STATUS.PROTO_ERR`` bit, which a start clears.

* An egress instruction with an op that is not request, skip or finish while an operation runs.
* An egress instruction for a stream ID other than the output stream's while an operation runs.
* An ingress beat for a stream that is not an active input of the running operation.
* An ingress record that arrives with no credit left on its stream. The record is dropped.

After ``STATUS.BUSY`` falls, every egress instruction is dropped without an error until the next start, and every ingress beat is dropped and sets ``PROTO_ERR`` (after a core reset, Section 2.1 applies).
An egress instruction that arrives before the start is dropped without an error, so a downstream partner must not send its first request until the start has been taken (Section 7).
Request, skip and finish for the output stream are ignored from its ``last`` beat until the next start, even after ``STATUS.BUSY`` falls.
An ingress beat after its stream's ``last`` is an error and is dropped, unless a repeat has reopened the stream.
A repeat reopens an ended stream from the cycle in which the tile decides it. The router accepts that stream's records again, and the credit manager requests its free entries.
An empty ``last`` beat (``keep`` 00) that arrives after a repeat has reopened the stream and before the first rewound record is dropped without an error, because it needs no credit and can cross the repeat.

3.4 Meeting requests
--------------------

Requests that meet in one cycle have the following outcomes.

* A request and a skip for the output stream in one cycle cannot occur, because the channel carries one instruction a cycle.
* A finish that arrives in the cycle in which the output's ``last`` beat is sent is ignored, since the stream has ended.
* A finish that arrives while output records wait for credits discards them. The ``last`` beat follows within 4 cycles.
* A finish cancels a repeat that has not yet left the tile. An input whose repeat has left but whose first rewound record has not arrived is finished only once that record arrives.
* Two ingress credit requests, a repeat and a finish that fall due in one cycle leave in this order: finish, repeat, then requests in round-robin order of stream ID. A request carries the whole pending count of its stream, up to 65,535.
* A start written while ``STATUS.BUSY`` is 1 is ignored and answered OKAY.

4. Tile ports
=============

Stream ports are timed against ``clk`` with 360 ps of input delay and 410 ps of output delay.
AHB-Lite ports are timed against ``hclk`` with 1.1 ns of input delay and 1.2 ns of output delay.
Every input is registered on entry and every output comes from a register.
The following table lists the ports.

=======================  ====  =====  =====  ==============================================
Port                     Dir   Width  Clock  Function
=======================  ====  =====  =====  ==============================================
``ing_valid``            in    1      clk    ingress beat valid
``ing_keep``             in    2      clk    records in the beat
``ing_last``             in    1      clk    end of stream
``ing_sid``              in    7      clk    stream ID
``ing_data``             in    128    clk    records
``ing_ins_valid``        out   1      clk    ingress instruction valid
``ing_ins_op``           out   3      clk    instruction code
``ing_ins_sid``          out   7      clk    target stream ID
``ing_ins_param``        out   16     clk    count
``egr_valid``            out   1      clk    egress beat valid
``egr_keep``             out   2      clk    records in the beat
``egr_last``             out   1      clk    end of stream
``egr_sid``              out   7      clk    output stream ID
``egr_chan``             out   8      clk    {lane, bucket} in partition mode, else 0
``egr_data``             out   128    clk    records
``egr_ins_valid``        in    1      clk    egress instruction valid
``egr_ins_op``           in    3      clk    instruction code
``egr_ins_sid``          in    7      clk    target stream ID
``egr_ins_param``        in    16     clk    count
``hsel``                 in    1      hclk   AHB-Lite select
``haddr``                in    12     hclk   byte address
``htrans``               in    2      hclk   transfer type; bit 0 is not read
``hwrite``               in    1      hclk   write
``hsize``                in    3      hclk   transfer size, 010 only
``hwdata``               in    32     hclk   write data
``hready``               in    1      hclk   bus ready
``hrdata``               out   32     hclk   read data
``hreadyout``            out   1      hclk   transfer done
``hresp``                out   1      hclk   ERROR when 1
``clk``, ``hclk``        in    1      --     clocks
``rst_n``, ``hresetn``   in    1      --     resets
``scan_en``              in    1      --     scan shift enable
``scan_in``              in    38     --     chain inputs: 5:0 top, 6+8n to 13+8n lane n
``scan_out``             out   38     --     chain outputs, same order
=======================  ====  =====  =====  ==============================================

5. Registers
============

The register file is an AHB-Lite slave on ``hclk``.
Every register is 32 bits wide and only word transfers (``hsize`` 010) are accepted.
A transfer of another size, or to an address outside the table, gets a two-cycle ERROR response and changes nothing.
Writes to read-only registers are ignored and answered OKAY, except during a core reset (Section 2.1).
Configuration registers live on ``hclk``. Core-side registers live on ``clk`` and are reached through the handshake of Section 6, with wait states.
The following table lists the registers.

=======  ===============  ======  =====  ===========================================================
Offset   Name             Access  Side   Fields
=======  ===============  ======  =====  ===========================================================
0x000    ``ID``           RO      hclk   31:8 0x534A54, 7:1 0, 0 filter present (final revision)
0x004    ``CONTROL``      WO      core   0 START: write 1 to start an operation; reads 0
0x008    ``OPERATION``    RW      hclk   1:0 op (1 merge, 2 partition, 3 join), 3:2 filter (0 off, 1 build, 2 probe); values not listed are reserved and must not be started
0x00C    ``OUT_STREAM``   RW      hclk   6:0 output stream ID
0x010    ``IN_STREAM``    RW      hclk   6:0 partition input or join outer stream ID, 14:8 join inner stream ID, which must differ from 6:0
0x014    ``RUN_ENABLE0``  RW      hclk   bit n enables merge stream n, n = 0 to 31
0x018    ``RUN_ENABLE1``  RW      hclk   bit n enables merge stream 32 + n
0x020    ``STATUS``       RO      core   0 BUSY, 1 PROTO_ERR, 7:4 filter built flag of lanes 3:0
0x024    ``RECORDS_IN``   RO      core   records taken against a credit at the ingress pins since the last start, each rewound record again, also those that the filter, a repeat or a finish discards later
0x028    ``RECORDS_OUT``  RO      core   records sent since the last start
0x02C    ``DROP_COUNT``   RO      core   rows dropped by the join filters since the last start; 0 in the base revision
=======  ===============  ======  =====  ===========================================================

Bits that the table does not list read 0, and writes to them are ignored.
Configuration registers reset to 0.
A write to ``CONTROL`` with bit 0 set carries the whole configuration to the core with the start, so a later write to a configuration register affects only the next start.
A core-side read returns the value that the core held when it took the request.
Counters saturate at 0xFFFFFFFF. A start clears them and ``PROTO_ERR``.

6. Clock-domain crossing
========================

An access to a core-side register raises a request on ``hclk`` with its address and start flag (and the configuration, for a start).
These are copied into request registers as the request rises. Only the next request loads them and ``hresetn`` does not reset them, so they stay stable while the core can still take the request, even across a fabric reset.
The core samples the request through a two-flop synchronizer, performs the access and raises its acknowledge with the read data held stable.
The ``hclk`` side samples the acknowledge through a two-flop synchronizer, completes the AHB transfer and drops its request. The core then drops its acknowledge.
A new request is raised only while the synchronized acknowledge is low, and not within four ``hclk`` cycles after ``hresetn`` rises or after a request was dropped.
The hold-off covers an acknowledge that is still in the synchronizers when a request is abandoned, which would otherwise complete the next access at once.
A ``clk``-domain flag that the core is in reset crosses to ``hclk`` through a two-flop synchronizer.
The flag is set by the core reset and clears only once the synchronized request is seen low, so a request pending across a short core reset is never taken twice.
No other signal crosses between the clocks.

7. Operations
=============

Software starts every operation in this order:

#. Write the configuration registers.
#. Arm the upstream senders of the input streams. An armed sender sends nothing, not even an empty ``last`` beat, before the tile's first request for its stream.
#. Write ``CONTROL.START``. The write completes only once the core has taken the start, or ignored it because ``STATUS.BUSY`` was 1.
#. Read ``STATUS.BUSY`` back as 1. It can read 0 only for an operation whose output has no record, which needs no credit.
#. Only then let the downstream partner send its first request, which may grant its whole buffer at once.

A first request sent before the start is taken is dropped, and the operation then waits for output credits that never come.

7.1 Merge
---------

Merge stream n (n below 64) is run n mod 16 of lane n / 16. Runs at or above ``LANE_WAYS`` and streams whose ``RUN_ENABLE`` bit is 0 are not inputs, and count as ended.
At the start the tile requests 16 credits for every enabled stream.
Each run must arrive in ascending key order. The output is every record of every enabled run, in ascending key order, with equal keys in ascending order of stream ID and then of arrival.
The output goes out one record per beat (``keep`` 01, ``egr_chan`` 0), followed by one beat with ``last`` and ``keep`` 00 once every enabled run has ended and its records have gone out.
A run slot is freed when its record is read into the run heads, and its credit is requested within 8 cycles when the ingress instruction channel is idle.
An idle run takes its first record's beat from the ingress pins to the read that frees its slot in 4 cycles.

7.2 Partition
-------------

The input stream is ``IN_STREAM`` 6:0. At the start the tile requests 32 credits for it, and grants further credits as its ingress FIFO drains.
Each record's key gives a 16-bit hash ``h``, with ``a = key[31:16] ^ key[15:0]`` and ``h = a ^ (a rotated left by 5) ^ (a rotated left by 11)``.
Bits 1:0 of ``h`` select the lane, bits 7:2 the bucket and bits 15:8 the filter index.
Every record goes out exactly once, on ``egr_chan`` = {lane, bucket}. Within one channel the records keep their input order. The order between channels is free.
A beat holds records of one channel only. Full segments go out as four full beats, and a two-record beat waits until two output credits are available. The downstream partner must therefore be able to hold two records. After the input's ``last``, each partial segment goes out, then one beat with ``last`` and ``keep`` 00 closes the output stream.

7.3 Join filter (final revision)
--------------------------------

With filter mode build, every input record sets bit ``h[15:8]`` of its lane's 256-bit filter. A start in build mode clears the filter and the built flag, and the input's ``last`` sets the flag.
With filter mode probe and the lane's built flag set, a record whose bit is clear is dropped before its bank write and counted in ``DROP_COUNT``.
With the built flag clear, probe mode drops nothing.
In the base revision the filter mode is ignored, nothing is dropped and ``DROP_COUNT`` reads 0.

7.4 Join
--------

The outer stream is ``IN_STREAM`` 6:0 and the inner stream ``IN_STREAM`` 14:8. Both must arrive in ascending key order.
At the start the tile requests 16 credits for each, and grants further credits as its input FIFOs drain.
For every outer record, in outer order, and every inner record of equal key, in inner order, the tile sends one joined record per beat (``keep`` 01, ``egr_chan`` 0) with the outer row ID in bits 63:32 and the inner row ID in bits 31:0.
Inner records of the current key are kept in the 512-record window, so a run of equal outer keys replays them from the window.
When a key has more than 512 inner records, the tile rewinds the inner stream by repeat for each further outer record of that key, splitting a rewind of more than 65,535 records into several repeats.
The window then replays its 512 records for the outer record, and the repeat rewinds the stream only past the window. The rewind count is the key's records that did not fit the window plus the records waiting in the inner FIFO, which is emptied.
The tile finishes the outer stream only when the inner stream has ended (its ``last`` has arrived and the inner FIFO is empty) and the outer head's key is above the window's key, or the window is empty.
It finishes the inner stream only when the outer stream has ended and its last record is retired, its window replay and repeats included.
The output ends with one beat with ``last`` and ``keep`` 00 once both streams have ended.

7.5 Egress finish
-----------------

A finish for the output stream stops the output. The tile sends the ``last`` beat, finishes every input stream that has not ended, discards every record that still arrives, and ends the operation when every input has sent its ``last`` beat.
The ``last`` beat follows every finish within 4 cycles, after at most two more beats.

8. Lane ports
=============

Every lane input is registered within 15% of the period and every lane output comes from a register within 25% of it.
A lane input must not change until 5% of the period after the lanes' mean register arrival, so the top holds the inputs' hold margin.
``rst_n`` of the lane is the top's synchronized core reset.
Lane outputs with a ready (``mrg``, ``prt``) send a beat only in a cycle after one in which the lane sampled ready high, and the top accepts every beat sent.
``mrg_last`` is a one-cycle pulse with ``mrg_valid`` low. ``prt_last`` comes with ``prt_valid`` on a beat with ``prt_keep`` 00.
A lane sends ``mrg_last`` alone also when all its enabled runs were empty, or when its last run ended after its final record had left.
The top holds ``mrg_ready`` low outside merge mode and ``prt_ready`` low outside partition mode.
The following table lists the ports.

====================  ====  =====  =============================================================
Port                  Dir   Width  Function
====================  ====  =====  =============================================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronous reset, active low
``cfg_start``         in    1      one-cycle pulse: start an operation with the cfg values
``cfg_mode``          in    2      00 idle, 01 merge, 10 partition
``cfg_run_en``        in    16     runs that take part in a merge
``in_valid``          in    1      input beat valid
``in_keep``           in    2      records in the beat
``in_last``           in    1      end of a run (merge) or of the input (partition)
``in_run``            in    4      run of the beat, merge mode
``in_data``           in    128    records
``in_ready``          out   1      partition mode: room for five more beats
``crd_valid``         out   1      run slots freed
``crd_run``           out   4      run of the freed slots
``crd_count``         out   2      slots freed, 1 or 2
``mrg_valid``         out   1      merged record valid
``mrg_last``          out   1      merged output ended (no record)
``mrg_data``          out   64     record
``mrg_ready``         in    1      top can take a record
``prt_valid``         out   1      partition beat valid
``prt_keep``          out   2      records in the beat
``prt_last``          out   1      partition output ended (no record)
``prt_bucket``        out   6      bucket of the beat
``prt_data``          out   128    records
``prt_ready``         in    1      top can take a beat
``sts_busy``          out   1      operation running in the lane
``sts_built``         out   1      filter built flag (0 in the base revision)
``flt_mode``          in    2      00 off, 01 build, 10 probe
``flt_drop``          out   2      rows dropped in this cycle
``scan_en``           in    1      scan shift enable
``scan_in``           in    8      chain inputs
``scan_out``          out   8      chain outputs
====================  ====  =====  =============================================================
