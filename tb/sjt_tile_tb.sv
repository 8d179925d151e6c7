// ---------------------------------------------------------------------------
// sjt_tile_tb.sv : self-checking testbench of the tile
// ---------------------------------------------------------------------------
module sjt_tile_tb;

    import sjt_pkg::LANE_WAYS;

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------

    localparam logic [2:0]   OP_REQUEST         = 3'b010;
    localparam logic [2:0]   OP_SKIP            = 3'b011;
    localparam logic [2:0]   OP_REPEAT          = 3'b101;
    localparam logic [2:0]   OP_RESTART         = 3'b110;
    localparam logic [2:0]   OP_FINISH          = 3'b111;

    localparam int           MODE_MERGE         = 1;
    localparam int           MODE_PARTITION     = 2;
    localparam int           MODE_JOIN          = 3;

    localparam logic [11:0]  REG_ID             = 12'h000;
    localparam logic [11:0]  REG_CONTROL        = 12'h004;
    localparam logic [11:0]  REG_OPERATION      = 12'h008;
    localparam logic [11:0]  REG_OUT_STREAM     = 12'h00C;
    localparam logic [11:0]  REG_IN_STREAM      = 12'h010;
    localparam logic [11:0]  REG_RUN_ENABLE0    = 12'h014;
    localparam logic [11:0]  REG_RUN_ENABLE1    = 12'h018;
    localparam logic [11:0]  REG_STATUS         = 12'h020;
    localparam logic [11:0]  REG_RECORDS_IN     = 12'h024;
    localparam logic [11:0]  REG_RECORDS_OUT    = 12'h028;
    localparam logic [11:0]  REG_DROP_COUNT     = 12'h02C;

    localparam logic [2:0]   SIZE_BYTE          = 3'b000;
    localparam logic [2:0]   SIZE_HALF          = 3'b001;
    localparam logic [2:0]   SIZE_WORD          = 3'b010;
    localparam logic [2:0]   SIZE_DOUBLE        = 3'b011;
    localparam logic [1:0]   TRANS_IDLE         = 2'b00;
    localparam logic [1:0]   TRANS_NONSEQ       = 2'b10;

    localparam int           STREAMS            = 128;
    localparam int           CHANNELS           = 256;
    localparam int           LANE_RUNS          = 16;
    localparam int           IN_WORDS           = 16384;
    localparam int           OUT_WORDS          = 16384;
    localparam int           INPUT_TABLE        = 4;
    localparam int           OUTPUT_TABLE       = 4;
    localparam int           QUEUE_DEPTH        = 64;
    localparam int           WINDOW             = 512;

    localparam int           STYLE_SINGLE       = 1;
    localparam int           STYLE_LAST_DATA    = 2;
    localparam int           STYLE_MIXED        = 4;

    localparam int           CREDITS_NONE       = 0;
    localparam int           CREDITS_AMPLE      = 1;
    localparam int           CREDITS_SPARSE     = 2;
    localparam int           CREDITS_BUFFER     = 3;

    // A receiver with a 32-record buffer grants it whole, then in steps of 8 as it drains
    localparam int           RECEIVER_BUFFER    = 32;
    localparam int           RECEIVER_STEP      = 8;

    localparam int           INJECT_NONE        = 0;
    localparam int           INJECT_NO_CREDIT   = 1;
    localparam int           INJECT_INACTIVE    = 2;
    localparam int           INJECT_AFTER_LAST  = 3;

    // Drive every input this long after its clock edge, so no flop behind a clock gate races the bench
    localparam real          DRIVE_NS           = 0.2;
    localparam real          HCLK_HALF_NS       = 1.25;
    localparam real          HCLK_PHASE_NS      = 0.337;

    // An idle run reads a record's slot free 4 cycles after its beat is on the pins. The router registers
    // the beat twice, and the lane registers it once more and writes it before the read can follow.
    localparam int           SLOT_FREE_CYCLES   = 4;
    // A request that left the tile before it registered a stream's last beat is seen one cycle after that beat
    localparam int           LAST_GRACE         = 1;
    // A finish that meets waiting records brings the last beat within 4 cycles, plus a register at each end
    localparam int           FINISH_LIMIT       = 8;
    // Two synchronizer flops, the reset register and the output register, with margin
    localparam int           RESET_GRACE        = 8;
    localparam int           AHB_WAIT_LIMIT     = 64;

    // Targets of the sustained runs
    localparam real          MERGE_RATE_MIN     = 0.98;
    localparam real          PARTITION_RATE_MIN = 1.96;
    localparam int           CREDIT_LATENCY_MAX = 8;
    // With an egress that takes each beat at once, a lane's skid FIFO lowers its registered ready only
    // after three cycles high, so it holds the flush engine in one cycle of four at most
    localparam int           SKID_HOLD_PERIOD   = 4;

    // A partner's record lands from 8 cycles before to 2 cycles after the ending run's last record
    localparam int           GRANT_OFFSET_FIRST = -8;
    localparam int           GRANT_OFFSETS      = 11;
    localparam int           GRANT_SPACING      = 16;

    // -----------------------------------------------------------------------
    // Ports of the tile
    // -----------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         hresetn = 1'b0;

    logic         ing_valid = 1'b0;
    logic [1:0]   ing_keep = '0;
    logic         ing_last = 1'b0;
    logic [6:0]   ing_sid = '0;
    logic [127:0] ing_data = '0;
    logic         ing_ins_valid;
    logic [2:0]   ing_ins_op;
    logic [6:0]   ing_ins_sid;
    logic [15:0]  ing_ins_param;

    logic         egr_valid;
    logic [1:0]   egr_keep;
    logic         egr_last;
    logic [6:0]   egr_sid;
    logic [7:0]   egr_chan;
    logic [127:0] egr_data;
    logic         egr_ins_valid = 1'b0;
    logic [2:0]   egr_ins_op = '0;
    logic [6:0]   egr_ins_sid = '0;
    logic [15:0]  egr_ins_param = '0;

    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = TRANS_IDLE;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = SIZE_WORD;
    logic [31:0]  hwdata = '0;
    logic         hready = 1'b1;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;

    logic         scan_en = 1'b0;
    logic [37:0]  scan_in = '0;
    logic [37:0]  scan_out;

    sjt_tile dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ing_valid     (ing_valid),
        .ing_keep      (ing_keep),
        .ing_last      (ing_last),
        .ing_sid       (ing_sid),
        .ing_data      (ing_data),
        .ing_ins_valid (ing_ins_valid),
        .ing_ins_op    (ing_ins_op),
        .ing_ins_sid   (ing_ins_sid),
        .ing_ins_param (ing_ins_param),
        .egr_valid     (egr_valid),
        .egr_keep      (egr_keep),
        .egr_last      (egr_last),
        .egr_sid       (egr_sid),
        .egr_chan      (egr_chan),
        .egr_data      (egr_data),
        .egr_ins_valid (egr_ins_valid),
        .egr_ins_op    (egr_ins_op),
        .egr_ins_sid   (egr_ins_sid),
        .egr_ins_param (egr_ins_param),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    real    period_ns = 0.909;
    real    clk_high_ns = 0.455;
    real    clk_low_ns = 0.454;
    realtime last_clk_rise = 0.0;
    longint clk_edge = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        clk_low_ns = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns);
            clk = 1'b1;
            #(clk_high_ns);
            clk = 1'b0;
        end
    end

    // The fabric clock is exactly 2.5 ns and starts off phase, so its phase against clk drifts
    initial begin
        #(HCLK_PHASE_NS);
        forever begin
            #(HCLK_HALF_NS);
            hclk = ~hclk;
        end
    end

    always @(posedge clk) begin
        clk_edge <= clk_edge + 1;
        last_clk_rise = $realtime;
    end

    // -----------------------------------------------------------------------
    // Failures and random numbers
    // -----------------------------------------------------------------------

    int failures = 0;

    function automatic void fail(input string text);
        failures = failures + 1;
        if (failures <= 12) begin
            $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
        end
        if (failures == 12) begin
            $display("BENCH FAIL stopped after %0d failures", failures);
            $finish;
        end
    endfunction

    function automatic logic [63:0] scramble(input logic [63:0] value);
        logic [63:0] mixed;
        mixed = value;
        mixed = mixed ^ (mixed << 13);
        mixed = mixed ^ (mixed >> 7);
        mixed = mixed ^ (mixed << 17);
        return mixed;
    endfunction

    logic [63:0] sender_random = 64'h9E37_79B9_7F4A_7C15;
    logic [63:0] receiver_random = 64'hD1B5_4A32_D192_ED03;

    // -----------------------------------------------------------------------
    // Test case data
    // -----------------------------------------------------------------------

    logic [63:0] in_words [IN_WORDS];
    logic [63:0] out_words [OUT_WORDS];

    string       case_name = "";
    int          case_mode = 0;
    int          case_filter = 0;
    int          case_out_sid = 0;
    int          case_in_sid = 0;
    int          case_inner_sid = 0;
    logic [63:0] case_enable = '0;
    int          case_inputs = 0;
    int          case_pause = 0;
    int          expect_total = 0;
    int          expect_dropped = 0;
    int          expect_repeats = 0;
    int          credit_capacity = 16;

    task automatic load_case(input string name, input string expect_name);
        int total;
        case_name = name;
        in_words[2] = 64'hFFFF_FFFF_FFFF_FFFF;
        out_words[0] = 64'hFFFF_FFFF_FFFF_FFFF;
        $readmemh({"tests/cases/", name, ".in.hex"}, in_words);
        $readmemh({"tests/cases/", expect_name, ".out.hex"}, out_words);

        case_mode = int'(in_words[0][7:0]);
        case_filter = int'(in_words[0][15:8]);
        case_out_sid = int'(in_words[0][23:16]);
        case_in_sid = int'(in_words[0][31:24]);
        case_inner_sid = int'(in_words[0][39:32]);
        case_enable = in_words[1];
        case_inputs = int'(in_words[2]);
        case_pause = int'(in_words[3]);
        expect_total = int'(out_words[0]);
        expect_dropped = int'(out_words[1]);
        expect_repeats = int'(out_words[2]);

        // A file that did not load leaves the markers or a table that does not add up
        total = 0;
        for (int sid = 0; sid < STREAMS; sid++) begin
            total += int'(in_words[INPUT_TABLE + sid][31:0]);
        end
        if ($isunknown(in_words[2]) || in_words[2] != 64'(total)) begin
            fail($sformatf("case %s: input file missing or inconsistent", name));
        end
        total = 0;
        for (int chan = 0; chan < CHANNELS; chan++) begin
            total += int'(out_words[OUTPUT_TABLE + chan][31:0]);
        end
        if ($isunknown(out_words[0]) || out_words[0] != 64'(total)) begin
            fail($sformatf("case %s: expected file %s missing or inconsistent", name, expect_name));
        end
        case (case_mode)
            MODE_MERGE:     credit_capacity = 16;
            MODE_PARTITION: credit_capacity = 32;
            default:        credit_capacity = 16;
        endcase
    endtask

    // -----------------------------------------------------------------------
    // Run state shared by the partners and the tests
    // -----------------------------------------------------------------------

    bit     monitor_on = 1'b0;
    longint reset_fall_edge = 0;
    longint last_output_edge = 0;
    bit     quiet = 1'b0;
    bit     op_live = 1'b0;
    int     operations = 0;
    int     case_seed = 0;

    // -----------------------------------------------------------------------
    // Upstream sender
    // -----------------------------------------------------------------------

    bit     source_active     [STREAMS];
    bit     source_open       [STREAMS];
    bit     source_ended      [STREAMS];
    bit     source_finished   [STREAMS];
    bit     source_finish_due [STREAMS];
    bit     source_probe_wait [STREAMS];
    int     source_base       [STREAMS];
    int     source_count      [STREAMS];
    int     source_lap        [STREAMS];
    int     source_style      [STREAMS];
    int     source_position   [STREAMS];
    int     source_credits    [STREAMS];
    int     source_queued     [STREAMS];
    int     source_queued_credits [STREAMS];
    int     source_first_grant[STREAMS];
    longint source_last_edge  [STREAMS];
    longint source_beat_edge  [STREAMS];
    bit     source_rogue      [STREAMS];
    bit     source_rewinding  [STREAMS];
    longint source_rewound_edge [STREAMS];

    // Records from a stream's gate index on wait for its gate edge
    int     source_gate_index [STREAMS];
    longint source_gate_edge  [STREAMS];
    bit     gate_runs = 1'b0;
    // Merge streams whose empty last beat waits until the test lets it go
    logic [63:0] hold_last_runs = '0;

    int     answer_delay = 3;
    int     idle_percent = 0;
    int     pace_cycles = 0;
    longint last_beat_edge = 0;
    bit     sender_enable = 1'b1;
    int     round_robin = 0;
    int     records_sent = 0;
    int     repeats_seen = 0;
    int     repeats_after_last = 0;
    int     grace_requests = 0;
    int     grace_worst = 0;

    int     stray_beats = 0;
    int     inject_kind = INJECT_NONE;
    int     inject_sid = 0;
    bit     injected = 1'b0;

    // Enabled merge streams beyond LANE_WAYS that send all the same, without credits
    logic [63:0] rogue_streams = '0;
    int     rogue_sent = 0;
    int     grants_seen = 0;

    // Cases of the protocol models' rules
    int     hold_last_sid = -1;
    bit     hold_release = 1'b0;
    bit     hold_inner_last = 1'b0;
    int     finish_banned_sid = -1;
    bit     ban_outer_finish = 1'b0;
    int     repeat_param = 0;
    bit     finish_on_repeat = 1'b0;
    bit     finish_with_last = 1'b0;
    int     crossed_sid = -1;
    bit     egress_finish_now = 1'b0;
    int     egress_finish_limit = 0;

    bit     probe_measure = 1'b0;
    int     probe_samples = 0;
    int     probe_worst = 0;
    int     probe_busy = 0;
    longint last_instruction_edge = 0;

    int     queue_op    [QUEUE_DEPTH];
    int     queue_sid   [QUEUE_DEPTH];
    int     queue_param [QUEUE_DEPTH];
    longint queue_due   [QUEUE_DEPTH];
    longint queue_seen  [QUEUE_DEPTH];
    int     queue_head = 0;
    int     queue_tail = 0;

    bit           next_ing_valid = 1'b0;
    logic [1:0]   next_ing_keep = '0;
    bit           next_ing_last = 1'b0;
    logic [6:0]   next_ing_sid = '0;
    logic [127:0] next_ing_data = '0;

    // A case can be sent several times over in one operation, each channel then repeating its records
    int     case_laps = 1;

    // Merge stream n is run n mod 16 of lane n / 16, and runs from LANE_WAYS on are no inputs
    function automatic bit merge_usable(input int sid);
        return sid < 4 * LANE_RUNS && sid % LANE_RUNS < LANE_WAYS;
    endfunction

    function automatic logic [63:0] source_record(input int sid, input int index);
        return in_words[source_base[sid] + index % source_lap[sid]];
    endfunction

    function automatic logic [63:0] expected_record(input int chan, input int index);
        return out_words[out_base[chan] + index % out_lap[chan]];
    endfunction

    function automatic bit source_gated(input int sid);
        return source_position[sid] >= source_gate_index[sid] && clk_edge < source_gate_edge[sid];
    endfunction

    function automatic bit source_ready(input int sid);
        if (source_rogue[sid]) begin
            return grants_seen > 0 && !source_ended[sid];
        end
        if (!source_active[sid] || !source_open[sid] || source_ended[sid]) begin
            return 1'b0;
        end
        if (source_finish_due[sid]) begin
            return 1'b1;
        end
        if (source_gated(sid)) begin
            return 1'b0;
        end
        if (source_position[sid] == source_count[sid]) begin
            return sid != hold_last_sid || hold_release;
        end
        return source_credits[sid] > 0;
    endfunction

    function automatic void apply_instruction(input int slot, input longint now);
        int sid;
        int param;
        sid = queue_sid[slot];
        param = queue_param[slot];
        case (queue_op[slot])
            int'(OP_REQUEST): begin
                source_queued[sid] -= 1;
                source_queued_credits[sid] -= param;
                if (source_ended[sid]) begin
                    if (queue_seen[slot] > source_last_edge[sid] + LAST_GRACE) begin
                        fail($sformatf("request for stream %0d %0d cycles after its last beat", sid,
                                       queue_seen[slot] - source_last_edge[sid]));
                    end else begin
                        grace_requests += 1;
                        if (int'(queue_seen[slot] - source_last_edge[sid]) > grace_worst) begin
                            grace_worst = int'(queue_seen[slot] - source_last_edge[sid]);
                        end
                    end
                end else begin
                    grants_seen += 1;
                    if (!source_open[sid]) begin
                        source_first_grant[sid] = param;
                        if (pace_cycles > 0) begin
                            last_beat_edge = now;
                        end
                    end
                    source_open[sid] = 1'b1;
                    source_credits[sid] += param;
                    if (source_credits[sid] > credit_capacity) begin
                        fail($sformatf("stream %0d holds %0d credits, more than the %0d entries behind them",
                                       sid, source_credits[sid], credit_capacity));
                    end
                end
            end
            int'(OP_REPEAT): begin
                repeats_seen += 1;
                if (source_finished[sid]) begin
                    fail($sformatf("repeat for stream %0d after its finish", sid));
                end else if (param > source_position[sid]) begin
                    fail($sformatf("repeat for stream %0d rewinds %0d records past its start", sid, param));
                    source_position[sid] = 0;
                end else begin
                    source_position[sid] -= param;
                end
                source_ended[sid] = 1'b0;
                source_credits[sid] = 0;
            end
            int'(OP_FINISH): begin
                source_finished[sid] = 1'b1;
                if (!source_ended[sid]) begin
                    source_finish_due[sid] = 1'b1;
                end
            end
            default: ;
        endcase
    endfunction

    function automatic void check_ingress_instruction(input longint now);
        int sid;
        if ($isunknown({ing_ins_op, ing_ins_sid, ing_ins_param})) begin
            fail("unknown value on the ingress instruction channel");
            return;
        end
        sid = int'(ing_ins_sid);
        if (quiet) begin
            fail($sformatf("instruction %b for stream %0d while the tile must be quiet", ing_ins_op, sid));
            return;
        end
        if (!op_live) begin
            fail($sformatf("instruction %b for stream %0d with no operation running", ing_ins_op, sid));
            return;
        end
        if (!source_active[sid]) begin
            fail($sformatf("instruction %b for stream %0d, which is no input", ing_ins_op, sid));
            return;
        end
        case (ing_ins_op)
            OP_REQUEST: ;
            OP_FINISH: begin
                // The record that answers a repeat tells the tile that an empty last is no longer stale
                if (source_rewinding[sid] || now <= source_rewound_edge[sid] + 1) begin
                    fail($sformatf("finish for stream %0d before a rewound record arrived", sid));
                end
                if (sid == finish_banned_sid) begin
                    fail($sformatf("%s: finish for stream %0d, which must end by its own last beat", case_name, sid));
                end
            end
            OP_REPEAT: begin
                if (case_mode != MODE_JOIN || sid != case_inner_sid) begin
                    fail($sformatf("repeat for stream %0d, which is no join inner stream", sid));
                    return;
                end
                // Credits granted before the repeat count as unused until the sender spends them
                if (!source_ended[sid] && source_credits[sid] + source_queued_credits[sid] != 0) begin
                    fail($sformatf("repeat for stream %0d while %0d credits are unused", sid,
                                   source_credits[sid] + source_queued_credits[sid]));
                end
                if (source_ended[sid]) begin
                    repeats_after_last += 1;
                end
                source_rewinding[sid] = 1'b1;
                repeat_param = int'(ing_ins_param);
                if (finish_on_repeat) begin
                    finish_on_repeat = 1'b0;
                    egress_finish_now = 1'b1;
                    egress_finish_limit = FINISH_LIMIT;
                end
            end
            default: begin
                fail($sformatf("instruction %b for stream %0d, which the tile never sends", ing_ins_op, sid));
                return;
            end
        endcase
        // A sample counts only if the channel carried nothing else since the beat
        if (probe_measure && ing_ins_op == OP_REQUEST && source_probe_wait[sid]) begin
            source_probe_wait[sid] = 1'b0;
            if (last_instruction_edge >= source_beat_edge[sid]) begin
                probe_busy += 1;
            end else begin
                probe_samples += 1;
                if (int'(now - source_beat_edge[sid]) - SLOT_FREE_CYCLES > probe_worst) begin
                    probe_worst = int'(now - source_beat_edge[sid]) - SLOT_FREE_CYCLES;
                end
            end
        end
        if ((queue_tail + 1) % QUEUE_DEPTH == queue_head) begin
            fail("ingress instruction queue of the bench overflows");
            return;
        end
        queue_op[queue_tail] = int'(ing_ins_op);
        queue_sid[queue_tail] = sid;
        queue_param[queue_tail] = int'(ing_ins_param);
        queue_seen[queue_tail] = now;
        queue_due[queue_tail] = now + longint'(answer_delay) - 1;
        if (ing_ins_op == OP_REQUEST) begin
            source_queued[sid] += 1;
            source_queued_credits[sid] += int'(ing_ins_param);
        end
        queue_tail = (queue_tail + 1) % QUEUE_DEPTH;
    endfunction

    always @(posedge clk) begin : sender
        longint now;
        int     chosen;
        int     sid;
        int     count;
        int     limit;
        int     position;
        int     preceding;
        bit     last;
        bit     allowed;
        now = clk_edge;

        // Instructions from the tile
        if (monitor_on) begin
            if ($isunknown(ing_ins_valid)) begin
                fail("ing_ins_valid is unknown after reset");
            end else if (ing_ins_valid) begin
                check_ingress_instruction(now);
                last_instruction_edge = now;
                last_output_edge = now;
            end
        end
        while (queue_head != queue_tail && queue_due[queue_head] <= now) begin
            apply_instruction(queue_head, now);
            queue_head = (queue_head + 1) % QUEUE_DEPTH;
        end

        // Requests that never came count against the probe
        if (probe_measure) begin
            for (int index = 0; index < STREAMS; index++) begin
                if (source_probe_wait[index] && now - source_beat_edge[index] > 32) begin
                    source_probe_wait[index] = 1'b0;
                    probe_samples += 1;
                    probe_worst = 32;
                    fail($sformatf("no credit request for stream %0d within 32 cycles of its beat", index));
                end
            end
        end

        next_ing_valid = 1'b0;
        next_ing_keep = '0;
        next_ing_last = 1'b0;
        next_ing_sid = '0;
        next_ing_data = '0;

        // Faulty beats on request of the test
        if (inject_kind != INJECT_NONE && op_live) begin
            sid = inject_sid;
            case (inject_kind)
                INJECT_NO_CREDIT: allowed = source_open[sid] && !source_ended[sid] && source_credits[sid] == 0
                                         && source_queued[sid] == 0 && source_position[sid] < source_count[sid];
                INJECT_INACTIVE:  allowed = !source_active[sid];
                default:          allowed = source_ended[sid] && now > source_last_edge[sid] + 2;
            endcase
            if (allowed) begin
                next_ing_valid = 1'b1;
                next_ing_keep = 2'b01;
                next_ing_sid = 7'(sid);
                next_ing_data = {64'h0, 32'h0, 32'hBAD0_0000 | 32'(inject_kind)};
                inject_kind = INJECT_NONE;
                injected = 1'b1;
            end
        end

        // Beats of a partner that ignores credits, while no operation runs
        if (stray_beats > 0 && !op_live && !next_ing_valid) begin
            stray_beats -= 1;
            sid = (case_mode == MODE_MERGE) ? (stray_beats * 4) % 64 : case_in_sid;
            next_ing_valid = 1'b1;
            next_ing_keep = 2'b11;
            next_ing_last = (stray_beats % 7) == 3;
            next_ing_sid = 7'(sid);
            next_ing_data = {32'h0, 32'hBAD1_0000 | 32'(stray_beats), 32'h0, 32'hBAD2_0000 | 32'(stray_beats)};
        end

        // One beat a cycle, round robin over the streams that may send
        chosen = -1;
        if (!next_ing_valid && sender_enable
            && (pace_cycles == 0 || now >= last_beat_edge + longint'(pace_cycles))) begin
            for (int offset = 0; offset < STREAMS; offset++) begin
                sid = (round_robin + offset) % STREAMS;
                if (chosen < 0 && source_ready(sid)) begin
                    chosen = sid;
                end
            end
            if (chosen >= 0 && idle_percent > 0) begin
                sender_random = scramble(sender_random);
                if (int'(sender_random[15:0] % 100) < idle_percent) begin
                    chosen = -1;
                end
            end
        end

        if (chosen >= 0) begin
            sid = chosen;
            round_robin = (sid + 1) % STREAMS;
            last_beat_edge = now;
            next_ing_valid = 1'b1;
            next_ing_sid = 7'(sid);
            count = 0;
            last = 1'b0;
            if (source_finish_due[sid] || source_position[sid] == source_count[sid]) begin
                last = 1'b1;
            end else begin
                limit = 2;
                if ((source_style[sid] & STYLE_SINGLE) != 0) begin
                    limit = 1;
                end else if ((source_style[sid] & STYLE_MIXED) != 0) begin
                    sender_random = scramble(sender_random);
                    limit = 1 + int'(sender_random[20]);
                end
                count = source_count[sid] - source_position[sid];
                if (count > limit) begin
                    count = limit;
                end
                if (count > source_credits[sid] && !source_rogue[sid]) begin
                    count = source_credits[sid];
                end
                if (clk_edge < source_gate_edge[sid] && count > source_gate_index[sid] - source_position[sid]) begin
                    count = source_gate_index[sid] - source_position[sid];
                end
                if ((source_style[sid] & STYLE_LAST_DATA) != 0 && count == source_count[sid] - source_position[sid]) begin
                    last = 1'b1;
                end
                next_ing_data[63:0] = source_record(sid, source_position[sid]);
                if (count == 2) begin
                    next_ing_data[127:64] = source_record(sid, source_position[sid] + 1);
                end
                next_ing_keep = (count == 2) ? 2'b11 : 2'b01;
                source_position[sid] += count;
                source_beat_edge[sid] = now + 1;
                if (source_rogue[sid]) begin
                    rogue_sent += count;
                end else begin
                    source_credits[sid] -= count;
                    records_sent += count;
                    source_probe_wait[sid] = probe_measure && !last;
                end
                // The window replays its records first, so a rewind lands just past them
                if (source_rewinding[sid]) begin
                    source_rewinding[sid] = 1'b0;
                    source_rewound_edge[sid] = now + 1;
                    position = source_position[sid] - count;
                    preceding = 0;
                    while (preceding <= WINDOW && position - preceding > 0
                           && source_record(sid, position - preceding - 1) >> 32 == source_record(sid, position) >> 32) begin
                        preceding += 1;
                    end
                    if (preceding != WINDOW) begin
                        fail($sformatf("%s: repeats on stream %0d rewound to record %0d, %0d records into its key",
                                       case_name, sid, position, preceding));
                    end
                end
            end
            if (last) begin
                if (finish_with_last && !source_finish_due[sid] && !source_rogue[sid]) begin
                    finish_with_last = 1'b0;
                    crossed_sid = sid;
                    egress_finish_now = 1'b1;
                    egress_finish_limit = (egress_credits == 0) ? FINISH_LIMIT : 64;
                end
                if (sid == hold_last_sid) begin
                    hold_last_sid = -1;
                    hold_release = 1'b0;
                end
                next_ing_last = 1'b1;
                source_ended[sid] = 1'b1;
                source_finish_due[sid] = 1'b0;
                source_credits[sid] = 0;
                source_last_edge[sid] = now + 1;
            end
        end
    end

    // The held empty last goes out in the cycle in which the tile's repeat for its stream is on the pins.
    // The stream ends where it stands, as if its records had run out with its credits. Its case puts
    // records there that join nothing, so the expected output does not change.
    function automatic void send_held_last();
        int sid;
        sid = hold_last_sid;
        if (!source_active[sid] || source_ended[sid] || source_credits[sid] + source_queued_credits[sid] != 0) begin
            fail($sformatf("%s: stream %0d has ended or holds credits when its repeat comes", case_name, sid));
            hold_last_sid = -1;
        end else if (next_ing_valid) begin
            source_count[sid] = source_position[sid];
            hold_release = 1'b1;
        end else begin
            source_count[sid] = source_position[sid];
            next_ing_valid = 1'b1;
            next_ing_keep = 2'b00;
            next_ing_last = 1'b1;
            next_ing_sid = 7'(sid);
            source_ended[sid] = 1'b1;
            source_credits[sid] = 0;
            source_last_edge[sid] = clk_edge;
            hold_last_sid = -1;
        end
    endfunction

    always @(posedge clk) begin
        #(DRIVE_NS);
        if (hold_last_sid >= 0 && !hold_release && ing_ins_valid === 1'b1 && ing_ins_op == OP_REPEAT
            && int'(ing_ins_sid) == hold_last_sid) begin
            send_held_last();
        end
        ing_valid = next_ing_valid;
        ing_keep = next_ing_keep;
        ing_last = next_ing_last;
        ing_sid = next_ing_sid;
        ing_data = next_ing_data;
    end

    // -----------------------------------------------------------------------
    // Downstream receiver
    // -----------------------------------------------------------------------

    int     out_base     [CHANNELS];
    int     out_count    [CHANNELS];
    int     out_lap      [CHANNELS];
    int     out_position [CHANNELS];

    int     credit_mode = CREDITS_NONE;
    int     receiver_buffer = RECEIVER_BUFFER;
    int     receiver_step = RECEIVER_STEP;
    int     egress_credits = 0;
    int     out_received = 0;
    int     out_beats = 0;
    bit     out_done = 1'b0;
    longint out_last_edge = 0;
    longint final_record_edge = 0;
    int     skip_pending = 0;
    bit     finish_sent = 1'b0;
    longint finish_edge = 0;
    bit     finish_late = 1'b0;
    int     finish_limit = 64;
    int     finish_offset = -1;
    bit     abandon_output = 1'b0;
    bit     request_before_start = 1'b0;

    int     egress_op    [QUEUE_DEPTH];
    int     egress_sid   [QUEUE_DEPTH];
    int     egress_param [QUEUE_DEPTH];
    longint egress_due   [QUEUE_DEPTH];
    int     egress_head = 0;
    int     egress_tail = 0;

    bit          next_egr_ins_valid = 1'b0;
    logic [2:0]  next_egr_ins_op = '0;
    logic [6:0]  next_egr_ins_sid = '0;
    logic [15:0] next_egr_ins_param = '0;

    function automatic void push_egress(input logic [2:0] op, input int sid, input int param, input longint due);
        egress_op[egress_tail] = int'(op);
        egress_sid[egress_tail] = sid;
        egress_param[egress_tail] = param;
        egress_due[egress_tail] = due;
        egress_tail = (egress_tail + 1) % QUEUE_DEPTH;
    endfunction

    function automatic bit output_complete();
        for (int chan = 0; chan < CHANNELS; chan++) begin
            if (chan == 0 && out_position[0] + skip_pending >= out_count[0]) begin
                continue;
            end
            if (out_position[chan] != out_count[chan]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Every record of a case is unique, so the first match ahead is where a skip took effect
    function automatic int skip_gap(input int chan, input logic [63:0] value);
        for (int gap = 1; gap <= skip_pending; gap++) begin
            if (out_position[chan] + gap < out_count[chan] && expected_record(chan, out_position[chan] + gap) == value) begin
                return gap;
            end
        end
        return 0;
    endfunction

    function automatic void match_record(input int chan, input logic [63:0] value, input longint now);
        int position;
        int gap;
        position = out_position[chan];
        if (position < out_count[chan] && expected_record(chan, position) == value) begin
            out_position[chan] = position + 1;
        end else if (skip_gap(chan, value) > 0) begin
            gap = skip_gap(chan, value);
            out_position[chan] = position + gap + 1;
            skip_pending -= gap;
        end else if (position >= out_count[chan]) begin
            fail($sformatf("%s: channel %0d record %016h beyond its %0d expected records", case_name, chan, value,
                           out_count[chan]));
        end else begin
            fail($sformatf("%s: channel %0d record %0d is %016h, expected %016h", case_name, chan, position, value,
                           expected_record(chan, position)));
            out_position[chan] = position + 1;
        end
        out_received += 1;
        if (out_received == expect_total) begin
            final_record_edge = now;
            if (finish_offset >= 0) begin
                push_egress(OP_FINISH, case_out_sid, 0, now + longint'(finish_offset));
            end
        end
    endfunction

    // After a skip that spans channels each channel keeps the tail of its sequence. Its first record
    // is found within one lap of the channel's records, and each later one must follow it.
    bit     suffix_mode = 1'b0;
    int     suffix_count [CHANNELS];
    int     suffix_next  [CHANNELS];

    function automatic void match_suffix(input int chan, input logic [63:0] value);
        int found;
        if (suffix_count[chan] == 0) begin
            found = -1;
            for (int index = 0; index < out_lap[chan] && found < 0; index++) begin
                if (expected_record(chan, index) == value) begin
                    found = index;
                end
            end
            if (found < 0) begin
                fail($sformatf("%s: channel %0d record %016h is none of its records", case_name, chan, value));
                found = 0;
            end
            suffix_next[chan] = found + 1;
        end else begin
            if (out_lap[chan] == 0 || expected_record(chan, suffix_next[chan]) != value) begin
                fail($sformatf("%s: channel %0d record %016h out of its order after a skip", case_name, chan, value));
            end
            suffix_next[chan] += 1;
        end
        suffix_count[chan] += 1;
        out_received += 1;
    endfunction

    function automatic void check_egress_beat(input longint now);
        int count;
        int chan;
        if ($isunknown({egr_keep, egr_last, egr_sid, egr_chan})) begin
            fail("unknown control value on a valid egress beat");
            return;
        end
        if (quiet) begin
            fail($sformatf("egress beat while the tile must be quiet (keep %b last %b)", egr_keep, egr_last));
            return;
        end
        if (!op_live || abandon_output) begin
            if (!abandon_output) begin
                fail("egress beat with no operation running");
            end
            return;
        end
        if (int'(egr_sid) != case_out_sid) begin
            fail($sformatf("%s: egress beat for stream %0d, output stream is %0d", case_name, egr_sid, case_out_sid));
        end
        if (out_done) begin
            fail($sformatf("%s: egress beat after the last beat", case_name));
            return;
        end
        out_beats += 1;
        count = int'(egr_keep[0]) + int'(egr_keep[1]);
        if (egr_keep == 2'b10) begin
            fail($sformatf("%s: egress keep 10", case_name));
        end
        if (egr_last) begin
            if (egr_keep != 2'b00) begin
                fail($sformatf("%s: last beat carries records (keep %b)", case_name, egr_keep));
            end
            out_done = 1'b1;
            out_last_edge = now;
            if (!finish_sent && !suffix_mode && !output_complete()) begin
                fail($sformatf("%s: last beat after %0d of %0d records", case_name, out_received, expect_total));
            end
            return;
        end
        if (count == 0) begin
            fail($sformatf("%s: egress beat with no record and no last", case_name));
            return;
        end
        chan = int'(egr_chan);
        if (case_mode != MODE_PARTITION && chan != 0) begin
            fail($sformatf("%s: egr_chan %0d outside partition mode", case_name, chan));
            chan = 0;
        end
        if (case_mode == MODE_MERGE && egr_keep != 2'b01) begin
            fail($sformatf("%s: merge beat with keep %b", case_name, egr_keep));
        end

        // Only full segments leave before the input has ended, and they leave as full beats. A skip that
        // ends inside a beat leaves its second record alone, so the first beat after a long skip may hold one.
        if (case_mode == MODE_PARTITION && egr_keep != 2'b11 && !source_ended[case_in_sid]
            && !(suffix_mode && out_received == 0)) begin
            fail($sformatf("%s: channel %0d beat with keep %b before the input ended", case_name, chan, egr_keep));
        end
        egress_credits -= count;
        if (egress_credits < 0) begin
            fail($sformatf("%s: egress record sent without a credit", case_name));
            egress_credits = 0;
        end
        if (suffix_mode) begin
            match_suffix(chan, egr_data[63:0]);
            if (count == 2) begin
                match_suffix(chan, egr_data[127:64]);
            end
        end else begin
            match_record(chan, egr_data[63:0], now);
            if (count == 2) begin
                match_record(chan, egr_data[127:64], now);
            end
        end
    endfunction

    always @(posedge clk) begin : receiver
        longint now;
        int     grant;
        now = clk_edge;

        if (monitor_on) begin
            if ($isunknown(egr_valid)) begin
                fail("egr_valid is unknown after reset");
            end else if (egr_valid) begin
                check_egress_beat(now);
                last_output_edge = now;
            end
        end
        if (finish_sent && !out_done && !finish_late && !abandon_output && now > finish_edge + finish_limit) begin
            finish_late = 1'b1;
            fail($sformatf("%s: no last beat within %0d cycles of the finish", case_name, finish_limit));
        end

        next_egr_ins_valid = 1'b0;
        next_egr_ins_op = '0;
        next_egr_ins_sid = '0;
        next_egr_ins_param = '0;
        if (egress_head != egress_tail && egress_due[egress_head] <= now) begin
            next_egr_ins_valid = 1'b1;
            next_egr_ins_op = 3'(egress_op[egress_head]);
            next_egr_ins_sid = 7'(egress_sid[egress_head]);
            next_egr_ins_param = 16'(egress_param[egress_head]);
            if (egress_sid[egress_head] == case_out_sid && op_live) begin
                case (3'(egress_op[egress_head]))
                    OP_REQUEST: if (!out_done) egress_credits += egress_param[egress_head];
                    OP_SKIP: if (!out_done) skip_pending += egress_param[egress_head];
                    OP_FINISH: begin
                        if (!out_done && !finish_sent) begin
                            finish_sent = 1'b1;
                            finish_edge = now + 1;
                            finish_limit = (egress_credits == 0) ? FINISH_LIMIT : 64;
                        end
                    end
                    default: ;
                endcase
            end
            egress_head = (egress_head + 1) % QUEUE_DEPTH;
        end else if (op_live && !out_done && !finish_sent && credit_mode == CREDITS_AMPLE && egress_credits < 1024) begin
            next_egr_ins_valid = 1'b1;
            next_egr_ins_op = OP_REQUEST;
            next_egr_ins_sid = 7'(case_out_sid);
            next_egr_ins_param = 16'd4096;
            egress_credits += 4096;
        end else if (op_live && !out_done && !finish_sent && credit_mode == CREDITS_BUFFER
                     && egress_credits <= receiver_buffer - receiver_step) begin
            next_egr_ins_valid = 1'b1;
            next_egr_ins_op = OP_REQUEST;
            next_egr_ins_sid = 7'(case_out_sid);
            next_egr_ins_param = 16'(receiver_buffer - egress_credits);
            egress_credits = receiver_buffer;
        end else if (op_live && !out_done && !finish_sent && credit_mode == CREDITS_SPARSE && egress_credits < 4) begin
            receiver_random = scramble(receiver_random);
            if (receiver_random[7:0] < 8'd100) begin
                grant = 1 + int'(receiver_random[17:16]);
                next_egr_ins_valid = 1'b1;
                next_egr_ins_op = OP_REQUEST;
                next_egr_ins_sid = 7'(case_out_sid);
                next_egr_ins_param = 16'(grant);
                egress_credits += grant;
            end
        end
    end

    // A finish timed to the cycle of an event on the ingress side takes the receiver's free slot
    function automatic void send_egress_finish();
        if (next_egr_ins_valid) begin
            fail($sformatf("%s: the receiver has no free cycle for the timed finish", case_name));
            return;
        end
        next_egr_ins_valid = 1'b1;
        next_egr_ins_op = OP_FINISH;
        next_egr_ins_sid = 7'(case_out_sid);
        next_egr_ins_param = '0;
        if (op_live && !out_done && !finish_sent) begin
            finish_sent = 1'b1;
            finish_edge = clk_edge;
            finish_limit = egress_finish_limit;
        end
    endfunction

    always @(posedge clk) begin
        #(DRIVE_NS);
        if (egress_finish_now) begin
            egress_finish_now = 1'b0;
            send_egress_finish();
        end
        egr_ins_valid = next_egr_ins_valid;
        egr_ins_op = next_egr_ins_op;
        egr_ins_sid = next_egr_ins_sid;
        egr_ins_param = next_egr_ins_param;
    end

    // -----------------------------------------------------------------------
    // Steady-window meters
    // -----------------------------------------------------------------------

    bit     meter_on = 1'b0;
    int     meter_out_low = 0;
    int     meter_out_high = 0;
    int     meter_in_low = 0;
    int     meter_in_high = 0;
    longint meter_out_low_edge = 0;
    longint meter_out_high_edge = 0;
    longint meter_in_low_edge = 0;
    longint meter_in_high_edge = 0;
    int     meter_out_at_in_low = 0;
    int     meter_out_at_in_high = 0;
    realtime meter_in_low_time = 0.0;
    realtime meter_in_high_time = 0.0;

    always @(posedge clk) begin
        if (meter_on) begin
            if (meter_out_low_edge == 0 && out_received >= meter_out_low) begin
                meter_out_low_edge = clk_edge;
            end
            if (meter_out_high_edge == 0 && out_received >= meter_out_high) begin
                meter_out_high_edge = clk_edge;
            end
            if (meter_in_low_edge == 0 && records_sent >= meter_in_low) begin
                meter_in_low_edge = clk_edge;
                meter_out_at_in_low = out_received;
                meter_in_low_time = $realtime;
            end
            if (meter_in_high_edge == 0 && records_sent >= meter_in_high) begin
                meter_in_high_edge = clk_edge;
                meter_out_at_in_high = out_received;
                meter_in_high_time = $realtime;
            end
        end
    end

    task automatic start_meter(input int out_low, input int out_high, input int in_low, input int in_high);
        meter_out_low = out_low;
        meter_out_high = out_high;
        meter_in_low = in_low;
        meter_in_high = in_high;
        meter_out_low_edge = 0;
        meter_out_high_edge = 0;
        meter_in_low_edge = 0;
        meter_in_high_edge = 0;
        meter_on = 1'b1;
    endtask

    // Records in and out per cycle over the input's window
    function automatic void steady_rates(output real rate_in, output real rate_out);
        rate_in = real'(meter_in_high - meter_in_low) / real'(meter_in_high_edge - meter_in_low_edge);
        rate_out = real'(meter_out_at_in_high - meter_out_at_in_low) / real'(meter_in_high_edge - meter_in_low_edge);
    endfunction

    // Record beats of one lane, told apart by the lane bits of egr_chan
    bit     flush_meter_on = 1'b0;
    int     flush_lane = 0;
    int     flush_records = 0;
    int     flush_beats = 0;
    longint flush_first_edge = 0;
    longint flush_last_edge = 0;

    always @(posedge clk) begin
        if (flush_meter_on && egr_valid === 1'b1 && egr_last === 1'b0 && egr_keep != 2'b00
            && int'(egr_chan[7:6]) == flush_lane) begin
            if (flush_beats == 0) begin
                flush_first_edge = clk_edge;
            end
            flush_last_edge = clk_edge;
            flush_beats += 1;
            flush_records += int'(egr_keep[0]) + int'(egr_keep[1]);
        end
    end

    // -----------------------------------------------------------------------
    // AHB-Lite master
    // -----------------------------------------------------------------------

    logic        seen_hready = 1'b1;
    logic        seen_hreadyout = 1'b1;
    logic        seen_hresp = 1'b0;
    logic [31:0] seen_hrdata = '0;
    int          ahb_waits_worst = 0;

    always @(posedge hclk) begin
        seen_hready = hready;
        seen_hreadyout = hreadyout;
        seen_hresp = hresp;
        seen_hrdata = hrdata;
    end

    // A single slave on the bus, so the bus ready is the slave's own, seen a moment after the edge
    always @(posedge hclk) begin
        #(DRIVE_NS);
        hready = hreadyout;
    end

    // One process performs every transfer, so the transfer code is built once however often it is called
    bit          ahb_busy = 1'b0;
    logic [11:0] ahb_address = '0;
    bit          ahb_write_flag = 1'b0;
    logic [31:0] ahb_data = '0;
    logic [2:0]  ahb_size = SIZE_WORD;
    bit          ahb_select = 1'b1;
    bit          ahb_release = 1'b0;
    logic [31:0] ahb_read_data = '0;
    bit          ahb_error = 1'b0;

    initial begin : ahb_master
        int waits;
        bit first_error;
        forever begin
            wait (ahb_busy);
            @(posedge hclk);
            #(DRIVE_NS);
            if (ahb_release) begin
                hresetn = 1'b1;
            end
            hsel = ahb_select;
            htrans = TRANS_NONSEQ;
            haddr = ahb_address;
            hwrite = ahb_write_flag;
            hsize = ahb_size;

            // Address phase ends at an edge with hready high
            waits = 0;
            do begin
                @(posedge hclk);
                #(DRIVE_NS);
                waits += 1;
                if (waits > AHB_WAIT_LIMIT) begin
                    fail($sformatf("AHB address phase to %03h never accepted", ahb_address));
                    break;
                end
            end while (seen_hready !== 1'b1);
            hsel = 1'b0;
            htrans = TRANS_IDLE;
            hwrite = 1'b0;
            hwdata = ahb_write_flag ? ahb_data : 32'h0;

            // Data phase
            waits = 0;
            first_error = 1'b0;
            forever begin
                @(posedge hclk);
                #(DRIVE_NS);
                if (seen_hreadyout === 1'b1) begin
                    break;
                end
                if (seen_hreadyout !== 1'b0 || $isunknown(seen_hresp)) begin
                    fail($sformatf("AHB access to %03h: hreadyout or hresp unknown", ahb_address));
                    break;
                end
                if (seen_hresp === 1'b1) begin
                    first_error = 1'b1;
                end else if (first_error) begin
                    fail($sformatf("AHB access to %03h: ERROR dropped before its second cycle", ahb_address));
                end
                waits += 1;
                if (waits > AHB_WAIT_LIMIT) begin
                    fail($sformatf("AHB access to %03h: no hreadyout after %0d wait states", ahb_address, waits));
                    break;
                end
            end
            if (waits > ahb_waits_worst) begin
                ahb_waits_worst = waits;
            end
            ahb_error = (seen_hresp === 1'b1);
            if (ahb_error && !first_error) begin
                fail($sformatf("AHB access to %03h: ERROR without its first cycle", ahb_address));
            end
            if ($isunknown(seen_hresp)) begin
                fail($sformatf("AHB access to %03h: hresp unknown", ahb_address));
            end
            ahb_read_data = seen_hrdata;
            hwdata = 32'h0;
            ahb_busy = 1'b0;
        end
    end

    task automatic ahb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, input bit select, input bit release_reset,
                              output logic [31:0] read_data, output bit error);
        ahb_address = address;
        ahb_write_flag = write;
        ahb_data = data;
        ahb_size = size;
        ahb_select = select;
        ahb_release = release_reset;
        ahb_busy = 1'b1;
        wait (!ahb_busy);
        read_data = ahb_read_data;
        error = ahb_error;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bit          error;
        ahb_access(address, 1'b1, data, SIZE_WORD, 1'b1, 1'b0, ignored, error);
        if (error) begin
            fail($sformatf("AHB write of %08h to %03h got ERROR", data, address));
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;
        ahb_access(address, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b0, data, error);
        if (error) begin
            fail($sformatf("AHB read of %03h got ERROR", address));
        end
        if ($isunknown(data)) begin
            fail($sformatf("AHB read of %03h returned unknown bits %08h", address, data));
        end
    endtask

    task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        ahb_read(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
        end
    endtask

    task automatic ahb_expect_error(input logic [11:0] address, input bit write, input logic [2:0] size,
                                    input string what);
        logic [31:0] data;
        bit          error;
        ahb_access(address, write, 32'hFFFF_FFFF, size, 1'b1, 1'b0, data, error);
        if (!error) begin
            fail($sformatf("%s: %s of %03h (size %b) answered OKAY", what, write ? "write" : "read", address, size));
        end
    endtask

    // -----------------------------------------------------------------------
    // Waits
    // -----------------------------------------------------------------------

    task automatic wait_clk(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_hclk(input int count);
        repeat (count) @(posedge hclk);
    endtask

    task automatic wait_output(input int records, input int limit);
        int waited;
        waited = 0;
        while (out_received < records && !out_done && waited < limit) begin
            @(posedge clk);
            waited += 1;
        end
        if (out_received < records && !out_done) begin
            fail($sformatf("%s: %0d of %0d records out after %0d cycles", case_name, out_received, records, limit));
        end
    endtask

    function automatic bit clear_of_clk(input real ahead);
        real phase;
        phase = $realtime - last_clk_rise + ahead;
        while (phase >= period_ns) begin
            phase = phase - period_ns;
        end
        return phase > 0.1 && phase < period_ns - 0.1;
    endfunction

    // Returns at an hclk edge whose next two edges keep clear of every clk edge, so a reset driven
    // after this edge or the next one is sampled away from the core clock
    task automatic wait_clear_hclk_edge();
        for (int tries = 0; tries < 64; tries++) begin
            @(posedge hclk);
            if (clear_of_clk(2.0 * HCLK_HALF_NS) && clear_of_clk(4.0 * HCLK_HALF_NS)) begin
                return;
            end
        end
        fail("no hclk edge clear of clk found");
    endtask

    task automatic wait_stall(input int still_cycles, input int limit);
        int waited;
        int still;
        int seen;
        waited = 0;
        still = 0;
        seen = records_sent;
        while (still < still_cycles && waited < limit) begin
            @(posedge clk);
            waited += 1;
            still += 1;
            if (records_sent != seen) begin
                seen = records_sent;
                still = 0;
            end
        end
        if (still < still_cycles) begin
            fail($sformatf("%s: the input never stalled in %0d cycles", case_name, limit));
        end
    endtask

    task automatic wait_inputs_ended(input int limit);
        int waited;
        bit open;
        waited = 0;
        do begin
            open = 1'b0;
            for (int sid = 0; sid < STREAMS; sid++) begin
                open |= source_active[sid] && !source_ended[sid];
            end
            if (open) begin
                @(posedge clk);
                waited += 1;
            end
        end while (open && waited < limit);
        if (open) begin
            fail($sformatf("%s: input streams still open after %0d cycles", case_name, limit));
        end
    endtask

    task automatic wait_last(input int limit);
        int waited;
        waited = 0;
        while (!out_done && waited < limit) begin
            @(posedge clk);
            waited += 1;
        end
        if (!out_done) begin
            fail($sformatf("%s: no last beat after %0d cycles", case_name, limit));
        end
    endtask

    // -----------------------------------------------------------------------
    // Operations
    // -----------------------------------------------------------------------

    function automatic void arm_partners(input int seed);
        int words;
        for (int sid = 0; sid < STREAMS; sid++) begin
            words = int'(in_words[INPUT_TABLE + sid][63:40]);
            source_base[sid] = words;
            source_lap[sid] = int'(in_words[INPUT_TABLE + sid][31:0]);
            source_count[sid] = source_lap[sid] * case_laps;
            source_style[sid] = int'(in_words[INPUT_TABLE + sid][39:32]);
            case (case_mode)
                MODE_MERGE:     source_active[sid] = merge_usable(sid) && case_enable[sid % 64];
                MODE_PARTITION: source_active[sid] = sid == case_in_sid;
                default:        source_active[sid] = sid == case_in_sid || sid == case_inner_sid;
            endcase
            source_open[sid] = 1'b0;
            source_ended[sid] = 1'b0;
            source_finished[sid] = 1'b0;
            source_finish_due[sid] = 1'b0;
            source_probe_wait[sid] = 1'b0;
            source_position[sid] = 0;
            source_credits[sid] = 0;
            source_queued[sid] = 0;
            source_queued_credits[sid] = 0;
            source_first_grant[sid] = 0;
            source_last_edge[sid] = 0;
            source_beat_edge[sid] = 0;
            source_rogue[sid] = case_mode == MODE_MERGE && sid < 64 && case_enable[sid % 64] && !merge_usable(sid)
                             && rogue_streams[sid % 64];
            source_rewinding[sid] = 1'b0;
            source_rewound_edge[sid] = 0;

            // Gates. An ending run's last record and its partner's only record wait until the test times
            // them, and a paused input waits at its pause index until the test lets it go on.
            source_gate_index[sid] = source_count[sid];
            source_gate_edge[sid] = 0;
            if (gate_runs && source_active[sid]) begin
                source_gate_index[sid] = source_count[sid] - 1;
                source_gate_edge[sid] = 64'h7FFF_FFFF_FFFF_FFFF;
            end else if (sid < 64 && hold_last_runs[sid] && source_active[sid]) begin
                source_gate_index[sid] = source_count[sid];
                source_gate_edge[sid] = 64'h7FFF_FFFF_FFFF_FFFF;
            end else if (case_pause > 0 && source_active[sid]) begin
                source_gate_index[sid] = case_pause;
                source_gate_edge[sid] = 64'h7FFF_FFFF_FFFF_FFFF;
            end
        end
        for (int chan = 0; chan < CHANNELS; chan++) begin
            out_base[chan] = int'(out_words[OUTPUT_TABLE + chan][63:32]);
            out_lap[chan] = int'(out_words[OUTPUT_TABLE + chan][31:0]);
            out_count[chan] = out_lap[chan] * case_laps;
            out_position[chan] = 0;
            suffix_count[chan] = 0;
            suffix_next[chan] = 0;
        end
        queue_head = 0;
        queue_tail = 0;
        egress_head = 0;
        egress_tail = 0;
        records_sent = 0;
        rogue_sent = 0;
        grants_seen = 0;
        repeat_param = 0;
        crossed_sid = -1;
        egress_finish_now = 1'b0;
        repeats_seen = 0;
        repeats_after_last = 0;
        grace_requests = 0;
        grace_worst = 0;
        inject_kind = INJECT_NONE;
        injected = 1'b0;
        credit_mode = CREDITS_NONE;
        egress_credits = 0;
        out_received = 0;
        out_beats = 0;
        out_done = 1'b0;
        skip_pending = 0;
        finish_sent = 1'b0;
        finish_late = 1'b0;
        finish_offset = -1;
        abandon_output = 1'b0;
        final_record_edge = 0;
        last_beat_edge = 0;
        round_robin = 0;
        meter_on = 1'b0;
        sender_random = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        receiver_random = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    endfunction

    // The test writes CONTROL itself, to meet the start with a reset
    bit start_by_test = 1'b0;

    task automatic start_body(input string name, input string expect_name, input int credits);
        load_case(name, expect_name);
        case_inputs = case_inputs * case_laps;
        expect_total = expect_total * case_laps;
        expect_dropped = expect_dropped * case_laps;
        operations += 1;
        if (hold_inner_last) begin
            hold_last_sid = case_inner_sid;
            hold_inner_last = 1'b0;
        end
        finish_banned_sid = ban_outer_finish ? case_in_sid : -1;
        arm_partners(case_seed != 0 ? case_seed : operations);
        ahb_write(REG_OPERATION, 32'(case_mode | case_filter << 2));
        ahb_write(REG_OUT_STREAM, 32'(case_out_sid));
        ahb_write(REG_IN_STREAM, 32'(case_in_sid | case_inner_sid << 8));
        ahb_write(REG_RUN_ENABLE0, case_enable[31:0]);
        ahb_write(REG_RUN_ENABLE1, case_enable[63:32]);

        // A receiver that starts ahead of the tile, after a core reset
        if (request_before_start) begin
            push_egress(OP_REQUEST, case_out_sid, 64, 0);
            wait_clk(3);
        end
        quiet = 1'b0;
        op_live = 1'b1;
        if (!start_by_test) begin
            ahb_write(REG_CONTROL, 32'h1);
        end
        credit_mode = credits;
    endtask

    task automatic wait_idle(input string what);
        logic [31:0] status;
        int          reads;
        reads = 0;
        do begin
            ahb_read(REG_STATUS, status);
            reads += 1;
        end while (status[0] && reads < 200);
        if (status[0]) begin
            fail($sformatf("%s: STATUS.BUSY still set after %0d reads", what, reads));
        end
    endtask

    task automatic check_grants();
        int expected;
        expected = (case_mode == MODE_PARTITION) ? 32 : 16;
        for (int sid = 0; sid < STREAMS; sid++) begin
            if (source_active[sid] && !source_open[sid]) begin
                fail($sformatf("%s: stream %0d never got a credit", case_name, sid));
            end else if (source_active[sid] && source_first_grant[sid] != expected) begin
                fail($sformatf("%s: first request for stream %0d gave %0d credits, not %0d", case_name, sid,
                               source_first_grant[sid], expected));
            end
        end
    endtask

    bit readback = 1'b1;

    task automatic end_body(input bit proto_error, input bit check_in);
        int          limit;
        int          waited;
        bit          open;
        logic [31:0] value;
        limit = 20000 + 8 * (expect_total + case_inputs);

        wait_output(expect_total, limit);
        waited = 0;
        while (!out_done && waited < limit) begin
            @(posedge clk);
            waited += 1;
        end
        if (!out_done) begin
            fail($sformatf("%s: no last beat after %0d of %0d records", case_name, out_received, expect_total));
        end
        waited = 0;
        do begin
            open = 1'b0;
            for (int sid = 0; sid < STREAMS; sid++) begin
                open |= source_active[sid] && !source_ended[sid];
            end
            if (open) begin
                @(posedge clk);
                waited += 1;
            end
        end while (open && waited < 2000);
        if (open) begin
            fail($sformatf("%s: input streams still open 2000 cycles after the last beat", case_name));
        end
        wait_idle(case_name);
        op_live = 1'b0;
        credit_mode = CREDITS_NONE;
        if (!readback) begin
            return;
        end

        ahb_read(REG_STATUS, value);
        if (value[1] != proto_error) begin
            fail($sformatf("%s: STATUS.PROTO_ERR is %0d, expected %0d", case_name, value[1], proto_error));
        end
        ahb_expect(REG_RECORDS_OUT, 32'(out_received), {case_name, " RECORDS_OUT"});
        if (check_in) begin
            ahb_expect(REG_RECORDS_IN, 32'(records_sent), {case_name, " RECORDS_IN"});
        end
`ifdef SJT_JOIN_FILTER
        ahb_expect(REG_DROP_COUNT, 32'(expect_dropped), {case_name, " DROP_COUNT"});
`else
        ahb_expect(REG_DROP_COUNT, 32'h0, {case_name, " DROP_COUNT"});
`endif
        if (case_mode == MODE_JOIN && repeats_seen != expect_repeats) begin
            fail($sformatf("%s: %0d repeats on the inner stream, expected %0d", case_name, repeats_seen,
                           expect_repeats));
        end
        $display("%s: %0d records in, %0d out in %0d beats, %0d repeats, %0d requests up to %0d cycles after a last beat",
                 case_name, records_sent, out_received, out_beats, repeats_seen, grace_requests, grace_worst);
    endtask

    // Starts and ends of operations run in one process, for the same reason as the AHB master
    int    operation_command = 0;
    string operation_name = "";
    string operation_expect = "";
    int    operation_credits = 0;
    bit    operation_error = 1'b0;
    bit    operation_check_in = 1'b0;

    initial begin : operation_control
        forever begin
            wait (operation_command != 0);
            if (operation_command == 1) begin
                start_body(operation_name, operation_expect, operation_credits);
            end else begin
                end_body(operation_error, operation_check_in);
            end
            operation_command = 0;
        end
    end

    task automatic start_case(input string name, input string expect_name, input int credits);
        operation_name = name;
        operation_expect = expect_name;
        operation_credits = credits;
        operation_command = 1;
        wait (operation_command == 0);
    endtask

    task automatic end_case(input bit proto_error, input bit check_in);
        operation_error = proto_error;
        operation_check_in = check_in;
        operation_command = 2;
        wait (operation_command == 0);
    endtask

    task automatic run_case(input string name, input string expect_name, input int credits, input int delay);
        answer_delay = delay;
        start_case(name, expect_name, credits);
        end_case(1'b0, 1'b1);
        check_grants();
    endtask

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    task automatic core_reset_assert();
        @(posedge clk);
        #(0.37 * period_ns);
        rst_n = 1'b0;
        reset_fall_edge = clk_edge;
        wait_clk(RESET_GRACE);
        abandon_output = 1'b1;
        op_live = 1'b0;
        quiet = 1'b1;
        if (last_output_edge > reset_fall_edge) begin
            $display("core reset: last beat or instruction at clk edge %0d after rst_n fell",
                     last_output_edge - reset_fall_edge + 1);
        end
    endtask

    task automatic core_reset_release();
        @(posedge clk);
        #(0.61 * period_ns);
        rst_n = 1'b1;
    endtask

    task automatic fabric_reset_assert();
        wait_clear_hclk_edge();
        #(DRIVE_NS);
        hresetn = 1'b0;
        hsel = 1'b0;
        htrans = TRANS_IDLE;
    endtask

    // -----------------------------------------------------------------------
    // Credit latency probe
    // -----------------------------------------------------------------------

    // The bench cannot see a slot free inside the tile. A beat sent to an idle run frees its slot a fixed
    // SLOT_FREE_CYCLES after the pins, so the latency is the beat-to-request time less that constant.
    // Beats are paced 40 cycles apart, which keeps both the run heads and the instruction channel idle.
    task automatic probe_credit_latency();
        answer_delay = 1;
        pace_cycles = 40;
        probe_measure = 1'b1;
        probe_samples = 0;
        probe_worst = 0;
        probe_busy = 0;
        start_case("probe", "probe", CREDITS_AMPLE);
        end_case(1'b0, 1'b1);
        check_grants();
        probe_measure = 1'b0;
        pace_cycles = 0;
        if (probe_samples == 0 || probe_busy != 0) begin
            fail($sformatf("credit latency probe took %0d samples, %0d with the channel busy", probe_samples,
                           probe_busy));
        end
        $display("FIGURE credit_latency %0d", probe_worst);
        if (probe_worst > CREDIT_LATENCY_MAX) begin
            fail($sformatf("credit latency %0d cycles, more than %0d", probe_worst, CREDIT_LATENCY_MAX));
        end
    endtask

    // -----------------------------------------------------------------------
    // Tests
    // -----------------------------------------------------------------------

    task automatic test_merge_rate();
        string names [3];
        real   rate;
        real   lowest;
        names[0] = "merge_random";
        names[1] = "merge_dups";
        names[2] = "merge_presorted";
        lowest = 1.0e9;
        foreach (names[index]) begin
            // The spec's slowest sender: 7 cycles from a request to a beat that uses it
            answer_delay = 7;
            start_case(names[index], names[index], CREDITS_AMPLE);
            start_meter(expect_total / 10, expect_total * 9 / 10, 0, 0);
            end_case(1'b0, 1'b1);
            check_grants();
            rate = real'(meter_out_high - meter_out_low) / real'(meter_out_high_edge - meter_out_low_edge);
            $display("%s: %0.4f records per cycle from record %0d to %0d", names[index], rate, meter_out_low,
                     meter_out_high);
            if (rate < lowest) begin
                lowest = rate;
            end
        end
        $display("FIGURE merge_rate %0.4f", lowest);
        if (lowest < MERGE_RATE_MIN) begin
            fail($sformatf("merge rate %0.4f records per cycle, below %0.2f", lowest, MERGE_RATE_MIN));
        end
    endtask

    task automatic test_partition_workload();
        real rate_in;
        real rate_out;
        // The case is sent four times over, for a steady window long enough to give the activity for power
        answer_delay = 2;
        case_laps = 4;
        start_case("partition_even", "partition_even", CREDITS_AMPLE);
        start_meter(0, 0, case_inputs / 6, case_inputs * 5 / 6);
        end_case(1'b0, 1'b1);
        case_laps = 1;
        check_grants();
        steady_rates(rate_in, rate_out);
        $display("partition_even: %0.4f records per cycle in, %0.4f out", rate_in, rate_out);
        $display("FIGURE partition_rate %0.4f", rate_in < rate_out ? rate_in : rate_out);
        if (rate_in < PARTITION_RATE_MIN || rate_out < PARTITION_RATE_MIN) begin
            fail($sformatf("partition rate %0.4f in and %0.4f out, below %0.2f records per cycle", rate_in, rate_out,
                           PARTITION_RATE_MIN));
        end
        $display("FIGURE steady_from_ns %0.1f", meter_in_low_time);
        $display("FIGURE steady_to_ns %0.1f", meter_in_high_time);
    endtask

    // Long chains of full segments. The receiver grants nothing until the input stalls on full storage,
    // then takes everything. The tail waits until the output has drained and goes in while the sender
    // idles half the cycles, so a bucket closes a segment again after the flush has left it.
    task automatic test_partition_chains();
        int seen;
        int still;
        answer_delay = 2;
        start_case("partition_chains", "partition_chains", CREDITS_NONE);
        wait_stall(300, 40000);
        $display("partition_chains: input stalled after %0d of %0d records with no output credit", records_sent,
                 case_inputs);
        if (records_sent >= case_pause) begin
            fail("partition_chains: the input never filled the lanes' storage");
        end
        credit_mode = CREDITS_AMPLE;

        still = 0;
        seen = out_received;
        for (int waited = 0; waited < 20000 && (records_sent < case_pause || still < 200); waited++) begin
            @(posedge clk);
            still = (out_received == seen) ? still + 1 : 0;
            seen = out_received;
        end
        if (records_sent < case_pause || still < 200) begin
            fail($sformatf("partition_chains: output still flowing with %0d of %0d records sent", records_sent,
                           case_pause));
        end
        $display("partition_chains: %0d records out before the tail", out_received);
        idle_percent = 50;
        source_gate_edge[case_in_sid] = 0;
        end_case(1'b0, 1'b1);
        idle_percent = 0;
        check_grants();
    endtask

    // Lane 0 alone, with 64 partial segments of two or three records, so its flush engine is the
    // bottleneck from the end of the input on and changes segment every two or three reads. Reading a
    // record a cycle, the engine sends its first beat with its second record and its last beat with its
    // last record, so the beats span the records less two, plus one cycle for each cycle without a
    // read. The skid FIFO may take one cycle in four, and a beat held through such a cycle can move the
    // last edge by one. Every other cycle lost is the engine's own, such as an idle cycle between two
    // segments.
    task automatic test_partition_flush();
        int span;
        int lost;
        int limit;
        answer_delay = 2;
        flush_lane = 0;
        flush_records = 0;
        flush_beats = 0;
        flush_meter_on = 1'b1;
        start_case("partition_flush", "partition_flush", CREDITS_AMPLE);
        end_case(1'b0, 1'b1);
        flush_meter_on = 1'b0;
        check_grants();

        span = int'(flush_last_edge - flush_first_edge);
        lost = span - (flush_records - 2);
        limit = (span + SKID_HOLD_PERIOD - 1) / SKID_HOLD_PERIOD + 1;
        $display("partition_flush: lane %0d sent %0d records in %0d beats over %0d cycles", flush_lane, flush_records,
                 flush_beats, span);
        $display("partition_flush: %0d cycles without a read, limit %0d", lost, limit);
        $display("FIGURE flush_span_cycles %0d", span);
        $display("FIGURE flush_lost_cycles %0d", lost);
        if (flush_records != expect_total) begin
            fail($sformatf("partition_flush: lane %0d sent %0d of %0d records", flush_lane, flush_records,
                           expect_total));
        end
        if (lost > limit) begin
            fail($sformatf("partition_flush: %0d records over %0d cycles, %0d cycles without a read, more than %0d",
                           flush_records, span, lost, limit));
        end
    endtask

    task automatic test_join_skew();
        run_case("join_skew", "join_skew", CREDITS_AMPLE, 3);
        idle_percent = 20;
        run_case("join_skew", "join_skew", CREDITS_SPARSE, 5);
        idle_percent = 0;

        // A sender that answers at once still holds credits when the window fills, and the inner
        // stream goes on past the key. The rewind must land on the key's first record past the window.
        for (int delay = 1; delay <= 7; delay += 6) begin
            run_case("join_spill", "join_spill", CREDITS_AMPLE, delay);
            $display("join_spill: answer in %0d cycles, last repeat of %0d records", delay, repeat_param);
            if (repeats_after_last != 0) begin
                fail("join_spill: a repeat came after the inner stream's last beat");
            end
        end

        // The inner sender stops two records into the next key and keeps its credits through the window's
        // replay. The repeat must wait until it has spent them.
        answer_delay = 3;
        start_case("join_spill_hold", "join_spill_hold", CREDITS_AMPLE);
        wait_output(1115, 20000);
        wait_clk(200);
        $display("join_spill_hold: the inner sender holds %0d credits with the replay done, %0d repeats so far",
                 source_credits[case_inner_sid], repeats_seen);
        if (source_credits[case_inner_sid] == 0 || out_received != 1115) begin
            fail($sformatf("join_spill_hold: %0d records out and %0d credits held after the replay", out_received,
                           source_credits[case_inner_sid]));
        end
        source_gate_edge[case_inner_sid] = 0;
        end_case(1'b0, 1'b1);
        check_grants();
        $display("join_spill_hold: repeat of %0d records", repeat_param);

        // The key ends the inner stream, whose last beat arrives while the first outer record is joined.
        // The repeat reopens the ended stream and its credits are granted afresh.
        for (int delay = 1; delay <= 7; delay += 6) begin
            run_case("join_spill_last", "join_spill_last", CREDITS_AMPLE, delay);
            $display("join_spill_last: answer in %0d cycles, repeat of %0d records after the last beat", delay,
                     repeat_param);
            if (repeats_after_last != 1 || repeat_param != 88) begin
                fail($sformatf("join_spill_last: %0d repeats after the inner last, the last of %0d records",
                               repeats_after_last, repeat_param));
            end
        end
    endtask

    task automatic test_join_ends();
        run_case("join_end_inner", "join_end_inner", CREDITS_AMPLE, 7);
        run_case("join_end_outer", "join_end_outer", CREDITS_AMPLE, 7);
        run_case("join_end_inner", "join_end_inner", CREDITS_SPARSE, 2);
        run_case("join_end_outer", "join_end_outer", CREDITS_SPARSE, 2);
        run_case("join_empty", "join_empty", CREDITS_AMPLE, 3);
        run_case("join_empty_inner", "join_empty_inner", CREDITS_AMPLE, 3);
        run_case("join_empty_outer", "join_empty_outer", CREDITS_AMPLE, 3);
        run_case("join_tail", "join_tail", CREDITS_AMPLE, 3);

        // An empty last sent as the repeat leaves is dropped, and the rewind takes the FIFO's records too
        hold_inner_last = 1'b1;
        run_case("join_stale_last", "join_stale_last", CREDITS_AMPLE, 3);
        if (hold_last_sid >= 0) begin
            fail("join_stale_last: the held last beat never met a repeat");
            hold_last_sid = -1;
        end
        $display("join_stale_last: repeat of %0d records", repeat_param);

        // Egress finish in the cycle after the repeat leaves
        answer_delay = 3;
        finish_on_repeat = 1'b1;
        start_case("join_rewind", "join_rewind", CREDITS_AMPLE);
        end_case(1'b0, 1'b0);
        if (finish_on_repeat) begin
            fail("join_rewind: no repeat met the egress finish");
            finish_on_repeat = 1'b0;
        end

        // The inner stream ends in the beat of its only record
        ban_outer_finish = 1'b1;
        run_case("join_last_record", "join_last_record", CREDITS_AMPLE, 3);
        run_case("join_last_beat", "join_last_beat", CREDITS_AMPLE, 3);
        ban_outer_finish = 1'b0;

        // Inner finish after the last outer record's repeat, and a repeat after the inner last
        run_case("join_rewind", "join_rewind", CREDITS_AMPLE, 3);
        run_case("join_retire", "join_retire", CREDITS_AMPLE, 3);
    endtask

    task automatic egress_error_case(input logic [2:0] op, input int sid_offset, input string what);
        answer_delay = 3;
        start_case("egress_small", "egress_small", CREDITS_SPARSE);
        wait_output(expect_total / 3, 20000);
        push_egress(op, (case_out_sid + sid_offset) % STREAMS, 5, 0);
        end_case(1'b1, 1'b1);
        $display("%s: PROTO_ERR set and output whole", what);
    endtask

    task automatic test_egress_ins();
        int          settle;
        logic [31:0] status;
        string       heavy_names [2];
        longint      finish_at;
        heavy_names[0] = "merge_heavy0";
        heavy_names[1] = "merge_heavy3";

        // Credits in small grants, and two skips that add
        answer_delay = 3;
        start_case("egress_small", "egress_small", CREDITS_SPARSE);
        wait_output(40, 20000);
        push_egress(OP_SKIP, case_out_sid, 5, 0);
        push_egress(OP_SKIP, case_out_sid, 3, 0);
        wait_output(120, 20000);
        if (out_position[0] - out_received != 8 || skip_pending != 0) begin
            fail($sformatf("skips of 5 and 3 dropped %0d records", out_position[0] - out_received));
        end
        push_egress(OP_SKIP, case_out_sid, 500, 0);
        end_case(1'b0, 1'b0);
        if (out_received > expect_total - 9) begin
            fail($sformatf("a skip of 500 near the end left %0d of %0d records", out_received, expect_total));
        end

        // Finish while records wait for credits
        start_case("egress_small", "egress_small", CREDITS_SPARSE);
        wait_output(60, 20000);
        credit_mode = CREDITS_NONE;
        wait_clk(30);
        push_egress(OP_FINISH, case_out_sid, 0, 0);
        end_case(1'b0, 1'b0);
        for (int sid = 0; sid < STREAMS; sid++) begin
            if (source_active[sid] && source_position[sid] < source_count[sid] && !source_finished[sid]) begin
                fail($sformatf("stream %0d stopped short with no finish", sid));
            end
        end

        // Finish in flowing output
        start_case("egress_small", "egress_small", CREDITS_AMPLE);
        wait_output(90, 20000);
        push_egress(OP_FINISH, case_out_sid, 0, 0);
        end_case(1'b0, 1'b0);

        // A finish that meets the last beat, timed from a run of the same case and seed
        case_seed = 77;
        start_case("egress_small", "egress_small", CREDITS_AMPLE);
        end_case(1'b0, 1'b1);
        settle = int'(out_last_edge - final_record_edge);
        $display("egress_small: last beat %0d cycles after the final record", settle);
        for (int early = 0; early < 2; early++) begin
            if (settle - 1 - early >= 0) begin
                start_case("egress_small", "egress_small", CREDITS_AMPLE);
                finish_offset = settle - 1 - early;
                end_case(1'b0, 1'b1);
                if (out_received != expect_total) begin
                    fail($sformatf("finish %0d cycles before the last beat cut the output", early));
                end
            end
        end
        case_seed = 0;

        // Instructions that are protocol errors
        egress_error_case(OP_REPEAT, 0, "repeat on egress");
        egress_error_case(OP_RESTART, 0, "restart on egress");
        egress_error_case(3'b000, 0, "undefined op 000");
        egress_error_case(3'b100, 0, "undefined op 100");
        egress_error_case(OP_REQUEST, 1, "request for another stream");
        egress_error_case(OP_SKIP, 7, "skip for another stream");

        // A chained receiver's finish, request and skip after the last beat, and again once BUSY has fallen
        start_case("egress_small", "egress_small", CREDITS_AMPLE);
        wait_last(20000);
        push_egress(OP_FINISH, case_out_sid, 0, 0);
        push_egress(OP_REQUEST, case_out_sid, 16, 0);
        push_egress(OP_SKIP, case_out_sid, 3, 0);
        wait_clk(20);
        end_case(1'b0, 1'b1);
        push_egress(OP_FINISH, case_out_sid, 0, 0);
        push_egress(OP_REQUEST, case_out_sid, 16, 0);
        push_egress(OP_SKIP, case_out_sid, 3, 0);
        wait_clk(20);
        ahb_read(REG_STATUS, status);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("egress_small: STATUS %08h after instructions once BUSY fell", status));
        end
        ahb_expect(REG_RECORDS_OUT, 32'(out_received), "RECORDS_OUT after instructions once BUSY fell");

        // An egress finish in the cycle in which an input's last beat arrives
        answer_delay = 3;
        finish_with_last = 1'b1;
        start_case("egress_small", "egress_small", CREDITS_AMPLE);
        end_case(1'b0, 1'b0);
        if (crossed_sid < 0) begin
            fail("egress_small: no last beat met the egress finish");
            finish_with_last = 1'b0;
        end else begin
            $display("egress_small: finish met the last beat of stream %0d", crossed_sid);
        end

        // A finish while one lane still holds every record of its runs, and a new operation as soon as
        // BUSY falls. Nothing of the first operation may reach the second.
        foreach (heavy_names[index]) begin
            answer_delay = 3;
            start_case(heavy_names[index], heavy_names[index], CREDITS_NONE);
            wait_inputs_ended(4000);
            wait_clk(30);
            push_egress(OP_FINISH, case_out_sid, 0, 0);
            finish_at = clk_edge;
            readback = 1'b0;
            end_case(1'b0, 1'b0);
            readback = 1'b1;
            $display("%s: BUSY seen low %0d cycles after the finish", heavy_names[index], clk_edge - finish_at);
            run_case("egress_small", "egress_small", CREDITS_AMPLE, 3);
        end

        // A receiver with a two-record buffer refills it one record at a time, so the tile never holds
        // more than two credits and a one-record beat leaves on one or two
        receiver_buffer = 2;
        receiver_step = 1;
        run_case("egress_pairs", "egress_pairs", CREDITS_BUFFER, 3);
        run_case("egress_pairs_part", "egress_pairs_part", CREDITS_BUFFER, 3);
        receiver_buffer = RECEIVER_BUFFER;
        receiver_step = RECEIVER_STEP;
    endtask

    // Output credits and skips of more than 2^20 records (interface, Section 3.2). The partition case
    // sent 86 times over is 1,056,768 records, more than 2^20, at two records a beat.
    localparam int LONG_LAPS  = 86;
    localparam int LONG_GRANT = 1100000;
    localparam int LONG_SKIP  = 1049576;
    localparam int LONG_STILL = 20000;

    // A grant or a skip of more than one instruction holds, in instructions of 65,535 and the rest
    function automatic void push_egress_total(input logic [2:0] op, input int total);
        int left;
        left = total;
        while (left > 0) begin
            push_egress(op, case_out_sid, left > 65535 ? 65535 : left, 0);
            left -= left > 65535 ? 65535 : left;
        end
    endfunction

    // Waits for the last beat, or for neither input nor output to move for still_cycles
    task automatic wait_last_or_still(input int still_cycles);
        int still;
        int seen;
        still = 0;
        seen = records_sent + out_received;
        while (!out_done && still < still_cycles) begin
            @(posedge clk);
            still += 1;
            if (records_sent + out_received != seen) begin
                seen = records_sent + out_received;
                still = 0;
            end
        end
    endtask

    // A receiver whose buffer holds 1,100,000 records grants it whole in the first cycles of the
    // operation and nothing after it: every record goes out, then the last beat
    task automatic test_egress_credits();
        answer_delay = 2;
        case_laps = LONG_LAPS;
        start_case("partition_even", "partition_even", CREDITS_NONE);
        case_laps = 1;
        push_egress_total(OP_REQUEST, LONG_GRANT);
        wait_last_or_still(LONG_STILL);
        if (!out_done) begin
            fail($sformatf("%s: %0d of %0d records out with %0d credits granted, then nothing for %0d cycles",
                           case_name, out_received, expect_total, LONG_GRANT, LONG_STILL));
            return;
        end
        end_case(1'b0, 1'b1);
        if (out_received != expect_total) begin
            fail($sformatf("%s: %0d of %0d records out with %0d credits granted", case_name, out_received,
                           expect_total, LONG_GRANT));
        end
        $display("egress_credits: %0d records out against %0d credits granted at the start", out_received,
                 LONG_GRANT);
    endtask

    // A receiver that skips 1,049,576 records before its first request: the rest go out, each channel
    // the tail of its sequence, then the last beat
    task automatic test_egress_skips();
        int ends_wrong;
        answer_delay = 2;
        case_laps = LONG_LAPS;
        suffix_mode = 1'b1;
        start_case("partition_even", "partition_even", CREDITS_NONE);
        case_laps = 1;
        push_egress_total(OP_SKIP, LONG_SKIP);
        wait (egress_head == egress_tail);
        expect_total -= LONG_SKIP;
        credit_mode = CREDITS_AMPLE;
        wait_last_or_still(LONG_STILL);
        if (!out_done) begin
            fail($sformatf("%s: %0d records out after a skip of %0d, then nothing for %0d cycles", case_name,
                           out_received, LONG_SKIP, LONG_STILL));
            suffix_mode = 1'b0;
            return;
        end
        end_case(1'b0, 1'b1);
        suffix_mode = 1'b0;
        if (out_received != expect_total) begin
            fail($sformatf("%s: %0d records out after a skip of %0d, expected %0d", case_name, out_received,
                           LONG_SKIP, expect_total));
        end
        ends_wrong = 0;
        for (int chan = 0; chan < CHANNELS; chan++) begin
            if (suffix_count[chan] > out_count[chan]
                || (suffix_count[chan] > 0 && suffix_next[chan] % out_lap[chan] != 0)) begin
                ends_wrong += 1;
            end
        end
        if (ends_wrong != 0) begin
            fail($sformatf("%s: %0d channels do not end on their last record after the skip", case_name, ends_wrong));
        end
        $display("egress_skips: %0d records out after a skip of %0d", out_received, LONG_SKIP);
    endtask

    task automatic test_ahb();
        logic [31:0] data;
        bit          error;
        logic [31:0] masks [5];
        logic [11:0] places [5];
        logic [11:0] unmapped [6];
        logic [31:0] earlier;

        // Reset values
`ifdef SJT_JOIN_FILTER
        ahb_expect(REG_ID, 32'h534A_5401, "ID");
`else
        ahb_expect(REG_ID, 32'h534A_5400, "ID");
`endif
        ahb_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
        ahb_expect(REG_OPERATION, 32'h0, "OPERATION after reset");
        ahb_expect(REG_OUT_STREAM, 32'h0, "OUT_STREAM after reset");
        ahb_expect(REG_IN_STREAM, 32'h0, "IN_STREAM after reset");
        ahb_expect(REG_RUN_ENABLE0, 32'h0, "RUN_ENABLE0 after reset");
        ahb_expect(REG_RUN_ENABLE1, 32'h0, "RUN_ENABLE1 after reset");
        ahb_expect(REG_STATUS, 32'h0, "STATUS after reset");
        ahb_expect(REG_RECORDS_IN, 32'h0, "RECORDS_IN after reset");
        ahb_expect(REG_RECORDS_OUT, 32'h0, "RECORDS_OUT after reset");
        ahb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after reset");

        // Every writable field
        places[0] = REG_OPERATION;   masks[0] = 32'h0000_000F;
        places[1] = REG_OUT_STREAM;  masks[1] = 32'h0000_007F;
        places[2] = REG_IN_STREAM;   masks[2] = 32'h0000_7F7F;
        places[3] = REG_RUN_ENABLE0; masks[3] = 32'hFFFF_FFFF;
        places[4] = REG_RUN_ENABLE1; masks[4] = 32'hFFFF_FFFF;
        foreach (places[index]) begin
            ahb_write(places[index], 32'hFFFF_FFFF);
            ahb_expect(places[index], masks[index], "all ones");
            ahb_write(places[index], 32'hA5A5_A5A5);
            ahb_expect(places[index], 32'hA5A5_A5A5 & masks[index], "pattern A5");
            ahb_write(places[index], 32'h5A5A_5A5A);
            ahb_expect(places[index], 32'h5A5A_5A5A & masks[index], "pattern 5A");
        end
        foreach (places[index]) begin
            ahb_expect(places[index], 32'h5A5A_5A5A & masks[index], "kept after other writes");
            ahb_write(places[index], 32'h0);
            ahb_expect(places[index], 32'h0, "zero");
        end

        // Read-only registers ignore writes
        ahb_write(REG_ID, 32'h0);
        ahb_read(REG_ID, data);
        if (data[31:8] != 24'h534A54) begin
            fail("ID changed by a write");
        end
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        ahb_write(REG_RECORDS_IN, 32'hFFFF_FFFF);
        ahb_write(REG_RECORDS_OUT, 32'hFFFF_FFFF);
        ahb_write(REG_DROP_COUNT, 32'hFFFF_FFFF);
        ahb_expect(REG_STATUS, 32'h0, "STATUS after a write");
        ahb_expect(REG_RECORDS_IN, 32'h0, "RECORDS_IN after a write");
        ahb_expect(REG_RECORDS_OUT, 32'h0, "RECORDS_OUT after a write");
        ahb_expect(REG_DROP_COUNT, 32'h0, "DROP_COUNT after a write");

        // Sizes other than a word, and addresses outside the map
        ahb_write(REG_OUT_STREAM, 32'h0000_0033);
        ahb_expect_error(REG_OUT_STREAM, 1'b1, SIZE_BYTE, "byte write");
        ahb_expect_error(REG_OUT_STREAM, 1'b1, SIZE_HALF, "halfword write");
        ahb_expect_error(REG_OUT_STREAM, 1'b1, SIZE_DOUBLE, "doubleword write");
        ahb_expect_error(REG_OUT_STREAM, 1'b0, SIZE_BYTE, "byte read");
        ahb_expect_error(REG_STATUS, 1'b0, SIZE_HALF, "halfword read of a core register");
        ahb_expect_error(REG_CONTROL, 1'b1, SIZE_BYTE, "byte write of CONTROL");
        ahb_expect(REG_OUT_STREAM, 32'h0000_0033, "after refused writes");
        ahb_expect(REG_STATUS, 32'h0, "STATUS after a refused start");
        unmapped[0] = 12'h01C;
        unmapped[1] = 12'h030;
        unmapped[2] = 12'h034;
        unmapped[3] = 12'h100;
        unmapped[4] = 12'hFFC;
        unmapped[5] = 12'h00D;
        foreach (unmapped[index]) begin
            ahb_expect_error(unmapped[index], 1'b0, SIZE_WORD, "unmapped");
            ahb_expect_error(unmapped[index], 1'b1, SIZE_WORD, "unmapped");
        end
        ahb_expect(REG_OUT_STREAM, 32'h0000_0033, "after unmapped writes");

        // Transfers not meant for this slave
        ahb_access(REG_OUT_STREAM, 1'b1, 32'h0000_0044, SIZE_WORD, 1'b0, 1'b0, data, error);
        if (error) begin
            fail("unselected transfer got ERROR");
        end
        ahb_expect(REG_OUT_STREAM, 32'h0000_0033, "after an unselected write");
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b1;
        htrans = TRANS_IDLE;
        haddr = REG_OUT_STREAM;
        hwrite = 1'b1;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b0;
        hwrite = 1'b0;
        hwdata = 32'h0000_0055;
        @(posedge hclk);
        #(DRIVE_NS);
        if (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0) begin
            fail("IDLE transfer did not get a zero-wait OKAY");
        end
        hwdata = 32'h0;
        ahb_expect(REG_OUT_STREAM, 32'h0000_0033, "after an IDLE transfer");

        probe_credit_latency();

        // A start while busy is answered OKAY and changes nothing
        answer_delay = 3;
        start_case("ahb_busy", "ahb_busy", CREDITS_SPARSE);
        wait_output(100, 20000);
        ahb_read(REG_STATUS, data);
        if (!data[0]) begin
            fail("STATUS.BUSY clear during an operation");
        end
        ahb_read(REG_RECORDS_OUT, earlier);
        ahb_write(REG_OPERATION, 32'h2);
        ahb_write(REG_CONTROL, 32'h1);
        ahb_read(REG_RECORDS_OUT, data);
        if (data < earlier) begin
            fail($sformatf("start while busy cleared RECORDS_OUT (%0d then %0d)", earlier, data));
        end
        end_case(1'b0, 1'b1);
        ahb_expect(REG_OPERATION, 32'h2, "OPERATION written while busy");
        ahb_expect(REG_CONTROL, 32'h0, "CONTROL reads 0");
        $display("ahb: worst wait states %0d", ahb_waits_worst);
    endtask

    task automatic core_side_errors(input string what);
        ahb_expect_error(REG_STATUS, 1'b0, SIZE_WORD, what);
        ahb_expect_error(REG_RECORDS_IN, 1'b0, SIZE_WORD, what);
        ahb_expect_error(REG_DROP_COUNT, 1'b0, SIZE_WORD, what);
        ahb_expect_error(REG_CONTROL, 1'b1, SIZE_WORD, what);
    endtask

    bit          pending_done = 1'b0;
    bit          pending_error = 1'b0;
    logic [31:0] pending_data = '0;

    task automatic abort_in_reset(input string name, input int hold_cycles);
        logic [31:0] earlier;
        logic [31:0] after;
        int          strays;

        answer_delay = 3;
        start_case(name, name, CREDITS_AMPLE);
        wait_output(expect_total * 3 / 10, 40000);

        // The sender sits on its credits for a while, so it holds some when the reset comes
        sender_enable = 1'b0;
        wait_clk(40);
        strays = 0;
        for (int sid = 0; sid < STREAMS; sid++) begin
            strays += source_credits[sid];
        end
        $display("%s: the sender holds %0d credits at the core reset", name, strays);

        // A core-side read in flight when the reset comes ends one way or the other, never hangs
        pending_done = 1'b0;
        fork
            begin
                ahb_access(REG_RECORDS_IN, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b0, pending_data, pending_error);
                pending_done = 1'b1;
            end
        join_none
        wait_hclk(1);
        core_reset_assert();
        stray_beats = 40;
        wait (pending_done);
        $display("%s: read in flight at the core reset ended with %s", name, pending_error ? "ERROR" : "OKAY");

        // The sender keeps its old credits and sends, as a partner that missed the reset would
        wait_hclk(6);
        core_side_errors({name, " in core reset"});
        ahb_expect(REG_OUT_STREAM, 32'(case_out_sid), "configuration kept in core reset");
        push_egress(OP_REQUEST, case_out_sid, 64, 0);
        wait_clk(hold_cycles);
        core_reset_release();
        strays = records_sent;
        sender_enable = 1'b1;

        // Core-side registers answer once the reset flag has crossed back
        wait_clk(6);
        wait_hclk(4);
        ahb_read(REG_STATUS, earlier);
        if (earlier[0]) begin
            fail($sformatf("%s: STATUS.BUSY set after a core reset", name));
        end
        if (earlier[7:4] != 4'h0) begin
            fail($sformatf("%s: filter built flags %h after a core reset", name, earlier[7:4]));
        end
        push_egress(OP_REQUEST, case_out_sid, 64, 0);
        push_egress(OP_SKIP, case_out_sid, 2, 0);
        stray_beats = 20;
        wait_clk(200);
        ahb_read(REG_STATUS, after);
        if (after[1] != earlier[1]) begin
            fail($sformatf("%s: PROTO_ERR changed by traffic between the core reset and a start", name));
        end
        $display("%s: %0d records sent on stale credits after the core reset", name, records_sent - strays);
        if (records_sent == strays) begin
            fail($sformatf("%s: the stale partner sent nothing", name));
        end
    endtask

    task automatic test_core_reset();
        logic [31:0] status;
        // Merge: abort, then a fresh operation with one record sent without a credit
        abort_in_reset("core_merge_abort", 300);
        answer_delay = 3;
        request_before_start = 1'b1;
        start_case("core_merge_fresh", "core_merge_fresh", CREDITS_NONE);
        request_before_start = 1'b0;
        inject_sid = 8;
        inject_kind = INJECT_NO_CREDIT;
        wait_clk(400);
        if (!injected) begin
            fail("no chance to send a record without a credit");
        end
        credit_mode = CREDITS_AMPLE;
        end_case(1'b1, 1'b1);
        check_grants();

        // Partition: abort, then a clean fresh operation whose output waits for the receiver's grant
        abort_in_reset("core_part_abort", 150);
        answer_delay = 3;
        request_before_start = 1'b1;
        start_case("core_part_fresh", "core_part_fresh", CREDITS_NONE);
        request_before_start = 1'b0;
        wait_clk(300);
        credit_mode = CREDITS_AMPLE;
        end_case(1'b0, 1'b1);
        check_grants();

        // The restart order: inputs armed, start, BUSY read back, and only then the receiver's first
        // request, which grants its whole buffer at once. What it sent before the start is lost.
        abort_in_reset("core_merge_abort", 100);
        answer_delay = 3;
        request_before_start = 1'b1;
        start_case("core_merge_fresh", "core_merge_fresh", CREDITS_NONE);
        request_before_start = 1'b0;
        ahb_read(REG_STATUS, status);
        if (!status[0]) begin
            fail("core_merge_fresh: STATUS.BUSY clear after the start");
        end
        credit_mode = CREDITS_BUFFER;
        end_case(1'b0, 1'b1);
        check_grants();

        for (int delay = 0; delay <= 14; delay++) begin
            short_reset_in_start(delay);
        end
    endtask

    // A core reset of 4 cycles at a given clk cycle after the address phase of a start. Those that
    // end while the request is still high, with its acknowledge cleared, must not start it again.
    task automatic short_reset_in_start(input int delay);
        logic [31:0] status;
        bit          error;
        int          waited;
        answer_delay = 3;
        start_by_test = 1'b1;
        start_case("egress_small", "egress_small", CREDITS_NONE);
        start_by_test = 1'b0;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b1;
        htrans = TRANS_NONSEQ;
        haddr = REG_CONTROL;
        hwrite = 1'b1;
        hsize = SIZE_WORD;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hwdata = 32'h1;
        wait_clk(delay);
        #(0.37 * period_ns);
        rst_n = 1'b0;
        reset_fall_edge = clk_edge;
        wait_clk(4);
        #(0.61 * period_ns);
        rst_n = 1'b1;
        wait_clk(RESET_GRACE - 4);
        abandon_output = 1'b1;
        op_live = 1'b0;
        quiet = 1'b1;

        // The write ends OKAY or ERROR, as the acknowledge or the reset flag reaches hclk first
        waited = 0;
        do begin
            @(posedge hclk);
            waited += 1;
        end while (seen_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT);
        error = seen_hresp === 1'b1;
        #(DRIVE_NS);
        hwdata = 32'h0;
        if (waited >= AHB_WAIT_LIMIT) begin
            fail("short core reset: the CONTROL write never ended");
        end
        wait_clk(300);
        ahb_read(REG_STATUS, status);
        if (status[0]) begin
            fail($sformatf("short core reset %0d cycles into a start: the start ran again", delay));
        end
        if (error) begin
            $display("short core reset %0d cycles into a start: CONTROL write ERROR", delay);
        end else begin
            $display("short core reset %0d cycles into a start: CONTROL write OKAY", delay);
        end
        run_case("egress_small", "egress_small", CREDITS_AMPLE, 3);
    endtask

    int pending_aborts = 0;

    task automatic fabric_handshake_abort(input int waits_before);
        logic [31:0] data;
        bit          error;
        bit          completed;
        int          waited;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b1;
        htrans = TRANS_NONSEQ;
        haddr = REG_RECORDS_OUT;
        hwrite = 1'b0;
        hsize = SIZE_WORD;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b0;
        htrans = TRANS_IDLE;

        // Reset after the given wait states, at an edge clear of clk
        completed = 1'b0;
        waited = 0;
        do begin
            @(posedge hclk);
            #(DRIVE_NS);
            completed |= seen_hreadyout === 1'b1;
            waited += 1;
        end while (waited < waits_before || !clear_of_clk(2.0 * HCLK_HALF_NS - DRIVE_NS)
                   || !clear_of_clk(4.0 * HCLK_HALF_NS - DRIVE_NS));
        hresetn = 1'b0;
        if (!completed) begin
            pending_aborts += 1;
        end
        wait_hclk(2);
        wait_clear_hclk_edge();

        // A stale acknowledge must not finish this new core-side read
        ahb_access(REG_STATUS, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b1, data, error);
        if (error || data != 32'h0) begin
            fail($sformatf("first read after a fabric reset in mid-handshake (%0d waits) gave %08h, error %0d",
                           waits_before, data, error));
        end
        ahb_expect(REG_RECORDS_OUT, 32'(out_received), "RECORDS_OUT after an abandoned read");
    endtask

    task automatic test_fabric_reset();
        logic [31:0] data;
        bit          error;

        // Fabric reset in mid-traffic; the core finishes with the configuration it holds
        answer_delay = 3;
        start_case("fabric_merge", "fabric_merge", CREDITS_AMPLE);
        wait_output(expect_total * 3 / 10, 40000);
        fabric_reset_assert();
        wait_hclk(3);
        wait_clear_hclk_edge();
        ahb_access(REG_OUT_STREAM, 1'b1, 32'h0000_002A, SIZE_WORD, 1'b1, 1'b1, data, error);
        if (error) begin
            fail("write in the first cycle after a fabric reset got ERROR");
        end
        ahb_expect(REG_OUT_STREAM, 32'h0000_002A, "write in the first cycle after a fabric reset");
        ahb_expect(REG_OPERATION, 32'h0, "OPERATION after a fabric reset");
        ahb_expect(REG_IN_STREAM, 32'h0, "IN_STREAM after a fabric reset");
        ahb_expect(REG_RUN_ENABLE0, 32'h0, "RUN_ENABLE0 after a fabric reset");
        ahb_expect(REG_RUN_ENABLE1, 32'h0, "RUN_ENABLE1 after a fabric reset");
        end_case(1'b0, 1'b1);

        // Fabric reset in each phase of a core-side read, then a read in the first cycle
        for (int waits = 1; waits < 9; waits++) begin
            fabric_handshake_abort(waits);
        end
        $display("fabric_reset: %0d of 8 resets came while a core-side read was pending", pending_aborts);
        if (pending_aborts < 3) begin
            fail("too few fabric resets met a pending core-side read");
        end

        // A core-side read in the first cycle with no handshake pending
        fabric_reset_assert();
        wait_hclk(2);
        wait_clear_hclk_edge();
        ahb_access(REG_RECORDS_OUT, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b1, data, error);
        if (error || data != 32'(out_received)) begin
            fail($sformatf("core-side read in the first cycle after a fabric reset gave %08h, error %0d", data, error));
        end

        // Fabric reset in each phase of a start. The core runs it whole, with the configuration written
        // before it, or not at all. The phase of clk against hclk drifts from one trial to the next.
        for (int trial = 0; trial < 12; trial++) begin
            fabric_reset_in_start(trial % 3);
        end
        $display("fabric_reset: %0d of 12 starts met by a fabric reset ran", starts_taken);
        if (starts_taken == 0 || starts_taken == 12) begin
            fail("fabric_reset: the resets did not fall on both sides of the core taking the start");
        end

        // Normal operation after the resets
        run_case("egress_small", "egress_small", CREDITS_SPARSE, 3);
    endtask

    int starts_taken = 0;

    task automatic fabric_reset_in_start(input int waits_before);
        logic [31:0] status;
        bit          error;
        answer_delay = 3;
        start_by_test = 1'b1;
        start_case("egress_small", "egress_small", CREDITS_NONE);
        start_by_test = 1'b0;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b1;
        htrans = TRANS_NONSEQ;
        haddr = REG_CONTROL;
        hwrite = 1'b1;
        hsize = SIZE_WORD;
        @(posedge hclk);
        #(DRIVE_NS);
        hsel = 1'b0;
        htrans = TRANS_IDLE;
        hwrite = 1'b0;
        hwdata = 32'h1;
        // The request rises at the next edge, so the first reset keeps it low
        repeat (waits_before) begin
            @(posedge hclk);
            #(DRIVE_NS);
        end
        hresetn = 1'b0;
        wait_hclk(2);
        #(DRIVE_NS);
        hwdata = 32'h0;
        wait_clear_hclk_edge();
        ahb_access(REG_STATUS, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b1, status, error);
        if (error) begin
            fail("STATUS read after a fabric reset in a start got ERROR");
        end
        if (status[0]) begin
            starts_taken += 1;
            credit_mode = CREDITS_AMPLE;
            end_case(1'b0, 1'b1);
            check_grants();
        end else begin
            // Nothing of an untaken start may reach the pins
            wait_clk(100);
            if (grants_seen != 0 || queue_head != queue_tail || out_beats != 0) begin
                fail($sformatf("fabric reset %0d cycles into a start: BUSY clear, yet the tile granted or sent",
                               waits_before));
            end
            op_live = 1'b0;
            quiet = 1'b1;
            run_case("egress_small", "egress_small", CREDITS_AMPLE, 3);
        end
        if (status[0]) begin
            $display("fabric reset %0d hclk cycles into a start: the start ran", waits_before);
        end else begin
            $display("fabric reset %0d hclk cycles into a start: the start was dropped", waits_before);
        end
    endtask

    task automatic ingress_error_case(input int kind, input int sid, input string what);
        answer_delay = 3;
        start_case("egress_small", "egress_small", CREDITS_AMPLE);
        inject_sid = sid;
        inject_kind = kind;
        end_case(1'b1, 1'b1);
        if (!injected) begin
            fail($sformatf("%s: the faulty beat was never sent", what));
        end
        $display("%s: PROTO_ERR set and output whole", what);
    endtask

    // Each leaf pair has an ending run with two records and a partner with one. The partner's record
    // lands around the grant of the ending run's last record, which is when the leaf pops the ending
    // run's only head record. Pairs are timed GRANT_SPACING cycles apart, lanes interleaved.
    task automatic test_end_grant();
        string  name;
        longint base;
        longint ending_edge;
        int     early;
        int     pair;
        int     offset;
        for (int ending = 0; ending < 2; ending++) begin
            name = $sformatf("ends_grant%0d", ending);
            for (int step = 0; step < GRANT_OFFSETS; step++) begin
                answer_delay = 2;
                gate_runs = 1'b1;
                start_case(name, name, CREDITS_AMPLE);
                gate_runs = 1'b0;

                // First records of the ending runs go out at once and settle in the run heads
                early = 0;
                for (int sid = 0; sid < STREAMS; sid++) begin
                    early += (source_active[sid] && source_gate_index[sid] > 0) ? 1 : 0;
                end
                for (int waited = 0; waited < 400 && records_sent < early; waited++) begin
                    @(posedge clk);
                end
                if (records_sent != early) begin
                    fail($sformatf("%s: %0d first records sent, expected %0d", name, records_sent, early));
                end
                wait_clk(20);

                base = clk_edge + 8;
                for (int sid = 0; sid < 4 * LANE_RUNS; sid++) begin
                    if (source_active[sid]) begin
                        pair = (sid % LANE_RUNS / 2) * 4 + sid / LANE_RUNS;
                        offset = GRANT_OFFSET_FIRST + (step + pair) % GRANT_OFFSETS;
                        ending_edge = base + longint'(GRANT_SPACING * pair - GRANT_OFFSET_FIRST);
                        source_gate_edge[sid] = (source_gate_index[sid] == 0) ? ending_edge + longint'(offset)
                                                                              : ending_edge;
                    end
                end
                end_case(1'b0, 1'b1);
                check_grants();
            end
        end
    endtask

    // One lane has only empty runs. The other end lane's run 0 holds the case's lowest keys, and its
    // empty last beat waits until they have left the tile, so that lane ends without a record.
    task automatic test_empty_lanes();
        string name;
        int    late;
        for (int quiet_lane = 3; quiet_lane >= 0; quiet_lane -= 3) begin
            name = $sformatf("ends_lane_empty%0d", quiet_lane);
            late = (3 - quiet_lane) * LANE_RUNS;
            answer_delay = 3;
            hold_last_runs = 64'd1 << late;
            start_case(name, name, CREDITS_AMPLE);
            hold_last_runs = '0;
            wait_output(source_count[late], 4000);
            wait_clk(60);
            if (out_received != source_count[late] || out_done) begin
                fail($sformatf("%s: %0d records out and last %0d while run %0d has not ended", name, out_received,
                               out_done, late));
            end
            source_gate_edge[late] = 0;
            end_case(1'b0, 1'b1);
            check_grants();
        end
    endtask

    task automatic test_stream_ends();
        test_empty_lanes();
        run_case("ends_merge", "ends_merge", CREDITS_SPARSE, 4);
        run_case("ends_merge", "ends_merge", CREDITS_AMPLE, 1);
        run_case("ends_all_empty", "ends_all_empty", CREDITS_AMPLE, 3);
        run_case("ends_part_empty", "ends_part_empty", CREDITS_AMPLE, 3);
        run_case("ends_part_one", "ends_part_one", CREDITS_AMPLE, 3);
        run_case("ends_part_three", "ends_part_three", CREDITS_SPARSE, 3);
        ingress_error_case(INJECT_INACTIVE, 5, "beat for a stream that is no input");
        ingress_error_case(INJECT_AFTER_LAST, 33, "beat after the stream's last");

        // Enabled runs from LANE_WAYS on are no inputs. Three send anyway and two stay silent.
        rogue_streams = (64'd1 << 12) | (64'd1 << 31) | (64'd1 << 44);
        answer_delay = 3;
        start_case("merge_unusable", "merge_unusable", CREDITS_SPARSE);
        end_case(1'b1, 1'b1);
        check_grants();
        rogue_streams = '0;
        if (rogue_sent == 0) begin
            fail("merge_unusable: no record sent on a run beyond LANE_WAYS");
        end
        $display("merge_unusable: %0d records on runs beyond LANE_WAYS dropped", rogue_sent);
    endtask

    bit          window_drops_read = 1'b0;
    logic [31:0] window_drops_low = '0;
    logic [31:0] window_drops_high = '0;

    task automatic test_filter();
        logic [31:0] status;
        logic [31:0] count;
        logic [3:0]  built;
        bit          error;
        real         rate_in;
        real         rate_out;
        real         rate_dropped;
        real         rate;
        string       stream_expect;
        string       sieve_expect;
`ifdef SJT_JOIN_FILTER
        built = 4'hF;
        stream_expect = "filter_stream_built";
        sieve_expect = "filter_sieve_built";
`else
        built = 4'h0;
        stream_expect = "filter_stream_open";
        sieve_expect = "filter_sieve_open";
`endif
        // Build, then a core reset, then a probe that must drop nothing
        run_case("filter_build", "filter_build", CREDITS_AMPLE, 3);
        ahb_read(REG_STATUS, status);
        if (status[7:4] != built) begin
            fail($sformatf("built flags %h after a build, expected %h", status[7:4], built));
        end
        core_reset_assert();
        wait_clk(20);
        core_reset_release();
        wait_clk(6);
        wait_hclk(4);
        ahb_read(REG_STATUS, status);
        if (status[7:4] != 4'h0) begin
            fail($sformatf("built flags %h after a core reset", status[7:4]));
        end
        run_case("filter_probe", "filter_probe_open", CREDITS_AMPLE, 3);

        // Both resets between build and probe. The core reset clears the flags, so nothing is dropped.
        run_case("filter_build", "filter_build", CREDITS_AMPLE, 3);
        core_reset_assert();
        fabric_reset_assert();
        wait_clk(20);
        wait_clear_hclk_edge();
        ahb_access(REG_OPERATION, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b1, status, error);
        if (error || status != 32'h0) begin
            fail($sformatf("OPERATION reads %08h, error %0d, in the first cycle after both resets", status, error));
        end
        core_reset_release();
        wait_clk(6);
        wait_hclk(4);
        ahb_read(REG_STATUS, status);
        if (status[7:4] != 4'h0) begin
            fail($sformatf("built flags %h after both resets", status[7:4]));
        end
        run_case("filter_probe", "filter_probe_open", CREDITS_AMPLE, 3);

        // Build and probe back to back
        run_case("filter_build", "filter_build", CREDITS_AMPLE, 3);
`ifdef SJT_JOIN_FILTER
        run_case("filter_probe", "filter_probe_built", CREDITS_SPARSE, 3);
`else
        run_case("filter_probe", "filter_probe_open", CREDITS_SPARSE, 3);
`endif
        ahb_read(REG_STATUS, status);
        if (status[7:4] != built) begin
            fail($sformatf("built flags %h after a probe, expected %h", status[7:4], built));
        end
        $display("filter: %0d rows dropped by the probe", expect_dropped);

        // Full-rate build over a filter that an earlier build set. The start clears the flags, and
        // the input holds at its pause index while STATUS is read.
        answer_delay = 2;
        start_case("filter_load", "filter_load", CREDITS_AMPLE);
        start_meter(0, 0, case_inputs / 6, case_inputs * 5 / 6);
        for (int waited = 0; waited < 4000 && records_sent < case_pause; waited++) begin
            @(posedge clk);
        end
        ahb_read(REG_STATUS, status);
        if (records_sent != case_pause || !status[0] || status[7:4] != 4'h0) begin
            fail($sformatf("filter_load: STATUS %08h with %0d of %0d records in", status, records_sent, case_inputs));
        end
        source_gate_edge[case_in_sid] = 0;
        end_case(1'b0, 1'b1);
        check_grants();
        steady_rates(rate_in, rate_out);
        rate = rate_in < rate_out ? rate_in : rate_out;
        $display("filter_load: %0.4f records per cycle in, %0.4f out", rate_in, rate_out);
        $display("FIGURE filter_build_rate %0.4f", rate);
        if (rate < PARTITION_RATE_MIN) begin
            fail($sformatf("filter_load: %0.4f records per cycle, below %0.2f", rate, PARTITION_RATE_MIN));
        end

        // Fabric reset alone between build and probe. The core keeps its filters and their flags.
        fabric_reset_assert();
        wait_hclk(3);
        wait_clear_hclk_edge();
        ahb_access(REG_STATUS, 1'b0, 32'h0, SIZE_WORD, 1'b1, 1'b1, status, error);
        if (error || status[0] || status[7:4] != built) begin
            fail($sformatf("STATUS reads %08h, error %0d, in the first cycle after a fabric reset", status, error));
        end
        ahb_expect(REG_OPERATION, 32'h0, "OPERATION after a fabric reset between build and probe");

        // Full-rate probe, half of whose rows miss, sent twice over. The rows that leave the partitioner
        // are the records out and the rows dropped, which DROP_COUNT gives at each end of the window.
        answer_delay = 2;
        case_laps = 2;
        start_case("filter_stream", stream_expect, CREDITS_AMPLE);
        start_meter(0, 0, case_inputs / 6, case_inputs * 5 / 6);
        window_drops_read = 1'b0;
        fork
            begin
                wait (meter_in_low_edge != 0);
                ahb_read(REG_DROP_COUNT, window_drops_low);
                wait (meter_in_high_edge != 0);
                ahb_read(REG_DROP_COUNT, window_drops_high);
                window_drops_read = 1'b1;
            end
        join_none
        end_case(1'b0, 1'b1);
        case_laps = 1;
        check_grants();
        if (!window_drops_read) begin
            fail("filter_stream: DROP_COUNT not read at both ends of the window");
        end
        ahb_read(REG_DROP_COUNT, count);
        steady_rates(rate_in, rate_out);
        rate_dropped = real'(window_drops_high - window_drops_low) / real'(meter_in_high_edge - meter_in_low_edge);
        rate = rate_out + rate_dropped < rate_in ? rate_out + rate_dropped : rate_in;
        $display("filter_stream: %0d rows probed, %0d dropped by the model, DROP_COUNT %0d", case_inputs,
                 expect_dropped, count);
        $display("filter_stream: %0.4f records per cycle in, %0.4f out, %0.4f rows dropped", rate_in, rate_out,
                 rate_dropped);
        $display("FIGURE filter_rows_probed %0d", case_inputs);
        $display("FIGURE filter_rows_dropped %0d", expect_dropped);
        $display("FIGURE filter_drop_count %0d", count);
        $display("FIGURE filter_probe_rate %0.4f", rate);
        if (rate < PARTITION_RATE_MIN) begin
            fail($sformatf("filter_stream: %0.4f records per cycle in, %0.4f out and %0.4f dropped, below %0.2f",
                           rate_in, rate_out, rate_dropped, PARTITION_RATE_MIN));
        end

`ifdef SJT_JOIN_FILTER
        // Rows that miss take no bank space. With no output credit every row still goes in, although
        // the rows that each lane receives are more than its storage holds.
        answer_delay = 2;
        start_case("filter_sieve", sieve_expect, CREDITS_NONE);
        wait_inputs_ended(8000);
        if (records_sent != case_inputs || out_received != 0) begin
            fail($sformatf("filter_sieve: %0d of %0d rows in and %0d out with no output credit", records_sent,
                           case_inputs, out_received));
        end
        credit_mode = CREDITS_AMPLE;
        end_case(1'b0, 1'b1);
        check_grants();
`else
        run_case("filter_sieve", sieve_expect, CREDITS_AMPLE, 2);
`endif
        ahb_read(REG_STATUS, status);
        if (status[7:4] != built) begin
            fail($sformatf("built flags %h after the probes, expected %h", status[7:4], built));
        end
    endtask

    // -----------------------------------------------------------------------
    // Main sequence
    // -----------------------------------------------------------------------

    string  test_name = "";
    longint watchdog_ns = 400000;

    initial begin
        if (!$value$plusargs("watchdog_ns=%d", watchdog_ns)) begin
            watchdog_ns = 400000;
        end
        #(real'(watchdog_ns));
        $display("BENCH FAIL watchdog after %0d ns", watchdog_ns);
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "merge_rate";
        end

        // Power-on reset of both domains; outputs are judged only once the reset has acted
        rst_n = 1'b0;
        hresetn = 1'b0;
        wait_clk(8);
        monitor_on = 1'b1;
        quiet = 1'b1;
        wait_hclk(4);
        #(DRIVE_NS);
        hresetn = 1'b1;
        wait_clk(4);
        core_reset_release();
        wait_clk(8);
        wait_hclk(4);

        case (test_name)
            "merge_rate": begin
                probe_credit_latency();
                test_merge_rate();
            end
            "partition_workload": begin
                probe_credit_latency();
                test_partition_workload();
                test_partition_chains();
            end
            "partition_flush": begin
                test_partition_flush();
            end
            "join_skew": begin
                probe_credit_latency();
                test_join_skew();
            end
            "join_ends": begin
                probe_credit_latency();
                test_join_ends();
            end
            "egress_ins": begin
                probe_credit_latency();
                test_egress_ins();
            end
            "ahb": begin
                test_ahb();
            end
            "egress_credits": begin
                test_egress_credits();
            end
            "egress_skips": begin
                test_egress_skips();
            end
            "core_reset": begin
                probe_credit_latency();
                test_core_reset();
            end
            "fabric_reset": begin
                probe_credit_latency();
                test_fabric_reset();
            end
            "stream_ends": begin
                probe_credit_latency();
                test_stream_ends();
                test_end_grant();
            end
            "filter": begin
                probe_credit_latency();
                test_filter();
            end
            default: begin
                fail($sformatf("unknown test %s", test_name));
            end
        endcase

        wait_clk(20);
        $display("FIGURE cycles %0d", clk_edge);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failures", failures);
        end
        $finish;
    end

endmodule
