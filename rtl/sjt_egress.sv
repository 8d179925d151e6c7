// ---------------------------------------------------------------------------
// sjt_egress.sv : output credits, skips and the egress data channel
// ---------------------------------------------------------------------------
module sjt_egress
  import sjt_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          scan_en,

    // Operation
    input  logic                          start,
    input  logic                          busy,
    input  logic [1:0]                    mode,
    input  logic [SID_BITS-1:0]           out_sid,

    // Egress instruction channel
    input  logic                          egr_ins_valid,
    input  logic [2:0]                    egr_ins_op,
    input  logic [SID_BITS-1:0]           egr_ins_sid,
    input  logic [PARAM_BITS-1:0]         egr_ins_param,

    // Final merge
    input  logic                          merge_valid,
    input  logic                          merge_ended,
    input  logic [RECORD_BITS-1:0]        merge_data,
    output logic                          merge_pop,

    // Partition beats at the heads of the lanes' skid FIFOs
    input  logic [3:0]                    prt_valid,
    input  logic [3:0]                    prt_last,
    input  logic [3:0][1:0]               prt_keep,
    input  logic [3:0][5:0]               prt_bucket,
    input  logic [3:0][2*RECORD_BITS-1:0] prt_data,
    output logic [3:0]                    prt_pop,

    // Merge join
    input  logic                          join_valid,
    input  logic                          join_last,
    input  logic [RECORD_BITS-1:0]        join_data,
    output logic                          join_ready,

    // Egress data channel
    output logic                          egr_valid,
    output logic [1:0]                    egr_keep,
    output logic                          egr_last,
    output logic [SID_BITS-1:0]           egr_sid,
    output logic [7:0]                    egr_chan,
    output logic [2*RECORD_BITS-1:0]      egr_data,

    // Status
    output logic                          finish,
    output logic                          discard,
    output logic                          ended,
    output logic [1:0]                    records_out,
    output logic                          error
);

    // Credits and skips that the output partner grants are held to the 32-bit
    // range of the record counters, which no partner reaches in one stream
    localparam int COUNTER_BITS = 32;
    localparam int BEAT_BITS    = 2 + 8 + 2 * RECORD_BITS;

    // Mode flags, registered from the configuration that the register file
    // holds from the start, so the wide configuration fanout starts here
    logic merge_mode;
    logic partition_mode;
    logic join_mode;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_mode     <= 1'b0;
            partition_mode <= 1'b0;
            join_mode      <= 1'b0;
        end else begin
            merge_mode     <= mode == MODE_MERGE;
            partition_mode <= mode == MODE_PARTITION;
            join_mode      <= mode == MODE_JOIN;
        end
    end

    // -----------------------------------------------------------------------
    // Instruction register and decode
    // -----------------------------------------------------------------------
    logic                  ins_valid;
    logic [2:0]            ins_op;
    logic [SID_BITS-1:0]   ins_sid;
    logic [PARAM_BITS-1:0] ins_param;
    logic                  ins_legal;
    logic                  ins_live;
    logic                  last_send;
    logic [PARAM_BITS-1:0] credit_add;
    logic [PARAM_BITS-1:0] skip_add;
    logic                  finish_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ins_valid <= 1'b0;
            ins_op    <= '0;
            ins_sid   <= '0;
            ins_param <= '0;
        end else begin
            ins_valid <= egr_ins_valid;
            ins_op    <= egr_ins_op;
            ins_sid   <= egr_ins_sid;
            ins_param <= egr_ins_param;
        end
    end

    // Instructions count only while an operation runs, and the output
    // stream's own are ignored from its last beat on
    assign ins_legal = ins_sid == out_sid
                    && (ins_op == OP_REQUEST || ins_op == OP_SKIP || ins_op == OP_FINISH);
    assign ins_live  = busy && ins_valid && ins_legal && !ended && !last_send && !finish_q;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            credit_add <= '0;
            skip_add   <= '0;
            finish_q   <= 1'b0;
            error      <= 1'b0;
        end else begin
            credit_add <= ins_live && ins_op == OP_REQUEST ? ins_param : '0;
            skip_add   <= ins_live && ins_op == OP_SKIP ? ins_param : '0;
            finish_q   <= ins_live && ins_op == OP_FINISH;
            error      <= busy && ins_valid && !ins_legal;
        end
    end

    assign finish = finish_q;

    // -----------------------------------------------------------------------
    // Source of the next beat
    // -----------------------------------------------------------------------
    // Beats wait in a two-entry queue, whose room is a registered count, so
    // the send decision never reaches back into the sources in its cycle.
    logic [1:0]               queue_count;
    logic                     queue_empty;
    logic                     queue_full;
    logic                     fill_enable;
    logic                     merge_fill;
    logic                     join_fill;
    logic                     part_fill;
    logic [BEAT_BITS-1:0]     fill_beat;
    logic                     fill;
    logic [3:0]               lane_has;
    logic [3:0]               lane_pick;
    logic [1:0]               lane_index;
    logic [1:0]               pick_keep;
    logic [5:0]               pick_bucket;
    logic [2*RECORD_BITS-1:0] pick_data;

    assign queue_empty = queue_count == '0;
    assign queue_full  = queue_count[1];
    assign fill_enable = busy && !start && !ended && !discard && !queue_full;
    assign lane_has    = prt_valid & ~prt_last;

    // Round robin over the lanes. turn_mask marks the lanes after the last
    // one served, and the first lane with a beat among them wins, else the
    // first lane with a beat at all.
    logic [3:0] turn_mask;
    logic [3:0] masked_has;
    logic [3:0] masked_from;
    logic [3:0] has_from;
    logic [3:0] pick_from;

    // Bit i is set from the first set bit of value upward
    function automatic logic [3:0] from_first(input logic [3:0] value);
        return {|value[3:0], |value[2:0], |value[1:0], value[0]};
    endfunction

    assign masked_has  = lane_has & turn_mask;
    assign masked_from = from_first(masked_has);
    assign has_from    = from_first(lane_has);
    assign pick_from   = |masked_has ? masked_from : has_from;
    assign lane_pick   = pick_from & ~{pick_from[2:0], 1'b0};

    always_comb begin
        lane_index = '0;
        for (int lane = 0; lane < 4; lane++) begin
            lane_index = lane_index | (lane_pick[lane] ? 2'(lane) : '0);
        end
    end

    always_comb begin
        pick_keep   = '0;
        pick_bucket = '0;
        pick_data   = '0;
        for (int lane = 0; lane < 4; lane++) begin
            pick_keep   = pick_keep | (lane_pick[lane] ? prt_keep[lane] : '0);
            pick_bucket = pick_bucket | (lane_pick[lane] ? prt_bucket[lane] : '0);
            pick_data   = pick_data | (lane_pick[lane] ? prt_data[lane] : '0);
        end
    end

    // Each source's own fill term drives its pop, so no source waits on the
    // others' valid logic
    assign merge_fill = merge_mode && merge_valid;
    assign join_fill  = join_mode && join_valid && !join_last;
    assign part_fill  = partition_mode && |lane_has;
    assign fill       = fill_enable && (merge_fill || join_fill || part_fill);

    // A merge or join beat sends its low half only, so its high half is left
    // to the lane mux
    always_comb begin
        if (partition_mode) begin
            fill_beat = {pick_keep, lane_index, pick_bucket, pick_data};
        end else if (join_mode) begin
            fill_beat = {2'b01, 8'd0, pick_data[2*RECORD_BITS-1:RECORD_BITS], join_data};
        end else begin
            fill_beat = {2'b01, 8'd0, pick_data[2*RECORD_BITS-1:RECORD_BITS], merge_data};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            turn_mask <= '1;
        end else if (fill && partition_mode) begin
            turn_mask <= {pick_from[2:0], 1'b0};
        end
    end

    // The end of every source is registered. A source that has ended holds
    // no record, so nothing was taken in the cycle before.
    logic end_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            end_ready <= 1'b0;
        end else begin
            end_ready <= merge_mode ? merge_ended
                       : partition_mode ? &prt_last
                       : join_mode ? join_last : 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Beat queue
    // -----------------------------------------------------------------------
    // The send stage reads the head register, so its decision starts from flops
    logic                 consumed;
    logic                 head_free;
    logic                 load_head;
    logic                 load_spare;
    logic                 head_clk;
    logic                 spare_clk;
    logic [BEAT_BITS-1:0] head_beat;
    logic [BEAT_BITS-1:0] spare_beat;

    assign head_free  = queue_empty || consumed;
    assign load_head  = head_free && (queue_full || fill);
    assign load_spare = fill && !head_free;

    sjt_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load_head),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    sjt_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (load_spare),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
        head_beat <= queue_full ? spare_beat : fill_beat;
    end

    always_ff @(posedge spare_clk) begin
        spare_beat <= fill_beat;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || start || discard) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + 2'(fill) - 2'(consumed);
        end
    end

    // Sources are popped as their beat enters the queue, and drained after a finish
    assign prt_pop    = fill_enable && partition_mode ? lane_pick : '0;
    assign merge_pop  = (fill_enable && merge_fill) || (discard && merge_valid);
    assign join_ready = (fill_enable && join_fill) || (join_mode && last_send) || discard;

    // -----------------------------------------------------------------------
    // Credits and skips
    // -----------------------------------------------------------------------
    // A counter subtracts the records of the previous cycle one cycle late,
    // which keeps its adder off the send decision. The flags compare it with
    // those records taken off, so they follow every send at once.
    logic [COUNTER_BITS-1:0] credit;
    logic [COUNTER_BITS-1:0] skip;
    logic [1:0]              dropped;
    logic [4:1]              credit_above;
    logic [4:1]              skip_above;
    logic                    credit_one;
    logic                    credit_two;
    logic                    skip_one;
    logic                    skip_two;

    // Thresholds, credit_above[n] is credit >= n
    assign credit_above[1] = credit != '0;
    assign credit_above[2] = |credit[COUNTER_BITS-1:1];
    assign credit_above[3] = |credit[COUNTER_BITS-1:2] || &credit[1:0];
    assign credit_above[4] = |credit[COUNTER_BITS-1:2];
    assign skip_above[1]   = skip != '0;
    assign skip_above[2]   = |skip[COUNTER_BITS-1:1];
    assign skip_above[3]   = |skip[COUNTER_BITS-1:2] || &skip[1:0];
    assign skip_above[4]   = |skip[COUNTER_BITS-1:2];

    assign credit_one = records_out[1] ? credit_above[3] : records_out[0] ? credit_above[2] : credit_above[1];
    assign credit_two = records_out[1] ? credit_above[4] : records_out[0] ? credit_above[3] : credit_above[2];
    assign skip_one   = dropped[1] ? skip_above[3] : dropped[0] ? skip_above[2] : skip_above[1];
    assign skip_two   = dropped[1] ? skip_above[4] : dropped[0] ? skip_above[3] : skip_above[2];

    // -----------------------------------------------------------------------
    // Send stage
    // -----------------------------------------------------------------------
    // A partition beat whose first record a skip took keeps its second record
    // at the head of the queue, marked by shifted.
    logic                   running;
    logic                   shifted;
    logic                   head_valid;
    logic [1:0]             head_keep;
    logic [7:0]             head_chan;
    logic [RECORD_BITS-1:0] head_first;
    logic [RECORD_BITS-1:0] head_second;
    logic                   has_first;
    logic                   has_second;
    logic [RECORD_BITS-1:0] first_record;
    logic                   serving;
    logic                   drop_first;
    logic                   send_first;
    logic                   drop_second;
    logic                   send_second;
    logic                   first_done;
    logic                   second_done;
    logic                   partial;
    logic                   beat_out;

    assign running = busy && !start && !ended && !discard && !finish_q;
    assign {head_keep, head_chan, head_second, head_first} = head_beat;
    assign head_valid = !queue_empty;

    assign has_first    = shifted ? head_keep[0] && head_keep[1] : head_keep[0];
    assign has_second   = !shifted && head_keep[0] && head_keep[1];
    assign first_record = shifted ? head_second : head_first;

    // A two-record beat waits for two credits, so full segments leave as full
    // beats. Only a skip that takes the first record leaves the second alone.
    assign serving     = running && head_valid;
    assign drop_first  = serving && has_first && skip_one;
    assign send_first  = serving && has_first && !skip_one && (has_second ? credit_two : credit_one);
    assign drop_second = serving && has_second && skip_one && skip_two;
    assign send_second = serving && has_second
                      && ((skip_one && !skip_two && credit_one) || (!skip_one && credit_two));
    assign first_done  = !has_first || skip_one || (has_second ? credit_two : credit_one);
    assign second_done = !has_second || drop_second || send_second;
    assign consumed    = serving && first_done && second_done;
    assign partial     = serving && first_done && !second_done;
    assign last_send   = running && queue_empty && end_ready;
    assign beat_out    = send_first || send_second || last_send || finish_q;

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            shifted <= 1'b0;
        end else if (partial) begin
            shifted <= 1'b1;
        end else if (consumed || finish_q) begin
            shifted <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Counters
    // -----------------------------------------------------------------------
    // The flags never let more records go than the counter holds, so the
    // late subtraction cannot go below zero
    logic [COUNTER_BITS:0] credit_sum;
    logic [COUNTER_BITS:0] skip_sum;

    assign credit_sum = {1'b0, credit} + (COUNTER_BITS + 1)'(credit_add) - (COUNTER_BITS + 1)'(records_out);
    assign skip_sum   = {1'b0, skip} + (COUNTER_BITS + 1)'(skip_add) - (COUNTER_BITS + 1)'(dropped);

    always_ff @(posedge clk) begin
        if (!rst_n || start) begin
            credit      <= '0;
            skip        <= '0;
            records_out <= '0;
            dropped     <= '0;
            ended       <= 1'b0;
            discard     <= 1'b0;
        end else begin
            credit      <= credit_sum[COUNTER_BITS] ? '1 : credit_sum[COUNTER_BITS-1:0];
            skip        <= skip_sum[COUNTER_BITS] ? '1 : skip_sum[COUNTER_BITS-1:0];
            records_out <= 2'(send_first) + 2'(send_second);
            dropped     <= 2'(drop_first) + 2'(drop_second);
            if (last_send || finish_q) begin
                ended <= 1'b1;
            end
            if (finish_q) begin
                discard <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            egr_valid <= 1'b0;
            egr_keep  <= '0;
            egr_last  <= 1'b0;
            egr_sid   <= '0;
            egr_chan  <= '0;
        end else begin
            egr_valid <= beat_out;
            if (beat_out) begin
                egr_keep <= {send_first && send_second, send_first || send_second};
                egr_last <= last_send || finish_q;
                egr_sid  <= out_sid;
                egr_chan <= last_send || finish_q ? 8'd0 : head_chan;
            end
        end
    end

    sjt_gated_register #(
        .WIDTH (2 * RECORD_BITS)
    ) u_data (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (send_first || send_second),
        .d       ({head_second, send_first ? first_record : head_second}),
        .q       (egr_data)
    );

endmodule
