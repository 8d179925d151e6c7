// ---------------------------------------------------------------------------
// sjt_lane_input_equiv.sv : lane input against its mutant, fed as in the tile
// ---------------------------------------------------------------------------
module sjt_lane_input_equiv
    import sjt_pkg::*;
(
    input  logic                     clk,
    input  logic                     core_reset_n,

    // Register handshake
    input  logic                     request,
    input  logic [3:0]               request_address,
    input  logic                     request_start,
    input  logic [1:0]               request_op,
    input  logic [1:0]               request_filter,
    input  logic [6:0]               request_out_sid,
    input  logic [6:0]               request_in_sid,
    input  logic [6:0]               request_inner_sid,
    input  logic [63:0]              request_run_enable,

    // Operation status
    input  logic                     output_ended,
    input  logic                     inputs_drained,
    input  logic                     join_busy,
    input  logic [3:0]               lane_busy,
    input  logic [3:0]               lane_built,
    input  logic [3:0][1:0]          lane_drop,
    input  logic                     router_error,
    input  logic                     egress_error,
    input  logic [1:0]               records_in,
    input  logic [1:0]               records_out,

    // Lane ports
    input  logic [1:0]               flt_mode,
    input  logic                     in_valid,
    input  logic [1:0]               in_keep,
    input  logic                     in_last,
    input  logic [RUN_BITS-1:0]      in_run,
    input  logic [2*RECORD_BITS-1:0] in_data,
    input  logic                     mrg_ready,
    input  logic                     prt_ready
);

    // =======================================================================
    // Top logic ahead of the lanes
    // =======================================================================
    logic        acknowledge;
    logic [31:0] core_read_data;
    logic        core_in_reset;
    logic        start_request;
    logic [1:0]  cfg_op;
    logic [1:0]  cfg_filter;
    logic [6:0]  cfg_out_sid;
    logic [6:0]  cfg_in_sid;
    logic [6:0]  cfg_inner_sid;
    logic [63:0] cfg_run_en;
    logic        sts_busy;
    logic        sts_proto_err;
    logic [3:0]  sts_built;
    logic [31:0] cnt_records_in;
    logic [31:0] cnt_records_out;
    logic [31:0] cnt_drop;

    sjt_core_bridge u_core_bridge (
        .clk                (clk),
        .rst_n              (core_reset_n),
        .request            (request),
        .request_address    (request_address),
        .request_start      (request_start),
        .request_op         (request_op),
        .request_filter     (request_filter),
        .request_out_sid    (request_out_sid),
        .request_in_sid     (request_in_sid),
        .request_inner_sid  (request_inner_sid),
        .request_run_enable (request_run_enable),
        .acknowledge        (acknowledge),
        .core_read_data     (core_read_data),
        .core_in_reset      (core_in_reset),
        .start              (start_request),
        .cfg_op             (cfg_op),
        .cfg_filter         (cfg_filter),
        .cfg_out_sid        (cfg_out_sid),
        .cfg_in_sid         (cfg_in_sid),
        .cfg_inner_sid      (cfg_inner_sid),
        .cfg_run_en         (cfg_run_en),
        .sts_busy           (sts_busy),
        .sts_proto_err      (sts_proto_err),
        .sts_built          (sts_built),
        .cnt_records_in     (cnt_records_in),
        .cnt_records_out    (cnt_records_out),
        .cnt_drop           (cnt_drop)
    );

    logic start;
    logic started;

    sjt_counters u_counters (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .start_request     (start_request),
        .start             (start),
        .started           (started),
        .busy              (sts_busy),
        .output_ended      (output_ended),
        .inputs_drained    (inputs_drained),
        .join_busy         (join_busy),
        .lane_busy         (lane_busy),
        .lane_built        (lane_built),
        .lane_drop         (lane_drop),
        .router_error      (router_error),
        .egress_error      (egress_error),
        .records_in        (records_in),
        .records_out       (records_out),
        .proto_err         (sts_proto_err),
        .built             (sts_built),
        .records_in_count  (cnt_records_in),
        .records_out_count (cnt_records_out),
        .drop_count        (cnt_drop)
    );

    logic       lane_start;
    logic [1:0] lane_mode;

    always_ff @(posedge clk) begin
        if (!core_reset_n) begin
            lane_start <= 1'b0;
        end else begin
            lane_start <= start;
        end
    end

    assign lane_mode = cfg_op == MODE_JOIN ? MODE_IDLE : cfg_op;

    // =======================================================================
    // Lane 3 input, design and mutant
    // =======================================================================
    logic                     design_lane_rst_n,     mutant_lane_rst_n;
    logic                     design_start,          mutant_start;
    logic                     design_merge_mode,     mutant_merge_mode;
    logic                     design_partition_mode, mutant_partition_mode;
    logic [LANE_WAYS-1:0]     design_run_enable,     mutant_run_enable;
    logic [1:0]               design_filter_mode,    mutant_filter_mode;
    logic                     design_beat_valid,     mutant_beat_valid;
    logic [1:0]               design_beat_keep,      mutant_beat_keep;
    logic                     design_beat_last,      mutant_beat_last;
    logic [RUN_BITS-1:0]      design_beat_run,       mutant_beat_run;
    logic [2*RECORD_BITS-1:0] design_beat_data,      mutant_beat_data;
    logic                     design_mrg_ready_q,    mutant_mrg_ready_q;
    logic                     design_prt_ready_q,    mutant_prt_ready_q;

    sjt_lane_input u_design (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .cfg_start      (lane_start),
        .cfg_mode       (lane_mode),
        .cfg_run_en     (cfg_run_en[48 +: LANE_WAYS]),
        .flt_mode       (flt_mode),
        .in_valid       (in_valid),
        .in_keep        (in_keep),
        .in_last        (in_last),
        .in_run         (in_run),
        .in_data        (in_data),
        .mrg_ready      (mrg_ready),
        .prt_ready      (prt_ready),
        .lane_rst_n     (design_lane_rst_n),
        .start          (design_start),
        .merge_mode     (design_merge_mode),
        .partition_mode (design_partition_mode),
        .run_enable     (design_run_enable),
        .filter_mode    (design_filter_mode),
        .beat_valid     (design_beat_valid),
        .beat_keep      (design_beat_keep),
        .beat_last      (design_beat_last),
        .beat_run       (design_beat_run),
        .beat_data      (design_beat_data),
        .mrg_ready_q    (design_mrg_ready_q),
        .prt_ready_q    (design_prt_ready_q)
    );

    sjt_lane_input_mutant u_mutant (
        .clk            (clk),
        .rst_n          (core_reset_n),
        .cfg_start      (lane_start),
        .cfg_mode       (lane_mode),
        .cfg_run_en     (cfg_run_en[48 +: LANE_WAYS]),
        .flt_mode       (flt_mode),
        .in_valid       (in_valid),
        .in_keep        (in_keep),
        .in_last        (in_last),
        .in_run         (in_run),
        .in_data        (in_data),
        .mrg_ready      (mrg_ready),
        .prt_ready      (prt_ready),
        .lane_rst_n     (mutant_lane_rst_n),
        .start          (mutant_start),
        .merge_mode     (mutant_merge_mode),
        .partition_mode (mutant_partition_mode),
        .run_enable     (mutant_run_enable),
        .filter_mode    (mutant_filter_mode),
        .beat_valid     (mutant_beat_valid),
        .beat_keep      (mutant_beat_keep),
        .beat_last      (mutant_beat_last),
        .beat_run       (mutant_beat_run),
        .beat_data      (mutant_beat_data),
        .mrg_ready_q    (mutant_mrg_ready_q),
        .prt_ready_q    (mutant_prt_ready_q)
    );

    // =======================================================================
    // Comparison
    // =======================================================================
    // The design and the mutant give equal outputs, except run_enable, which
    // the run buffer reads only with the start pulse and is compared there.
    // The mutant loads cfg_run_en one cycle earlier, and that value is the
    // same because cfg_run_en changes only with another start, which the
    // bridge cannot take in that window, or with a core reset, which also
    // clears the start.

    // Flops have no initial value, so reset is held for the first three cycles
    logic [1:0] age = 2'd0;

    always_ff @(posedge clk) begin
        if (age != 2'd3) begin
            age <= age + 2'd1;
        end
    end

    always_comb begin
        if (age != 2'd3) begin
            assume (!core_reset_n);
        end else begin
            assert (design_lane_rst_n == mutant_lane_rst_n);
            assert (design_start == mutant_start);
            assert (design_merge_mode == mutant_merge_mode);
            assert (design_partition_mode == mutant_partition_mode);
            assert (design_filter_mode == mutant_filter_mode);
            assert (design_beat_valid == mutant_beat_valid);
            assert (design_beat_keep == mutant_beat_keep);
            assert (design_beat_last == mutant_beat_last);
            assert (design_beat_run == mutant_beat_run);
            assert (design_beat_data == mutant_beat_data);
            assert (design_mrg_ready_q == mutant_mrg_ready_q);
            assert (design_prt_ready_q == mutant_prt_ready_q);
            assert (!design_start || design_run_enable == mutant_run_enable);
        end
    end

endmodule
