// ---------------------------------------------------------------------------
// sjt_lane_input_mutant.sv : lane input with run_enable loaded outside the start
// ---------------------------------------------------------------------------
module sjt_lane_input_mutant
    import sjt_pkg::*;
(
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic                          cfg_start,
    input  logic [1:0]                    cfg_mode,
    input  logic [LANE_WAYS-1:0]          cfg_run_en,
    input  logic [1:0]                    flt_mode,
    input  logic                          in_valid,
    input  logic [1:0]                    in_keep,
    input  logic                          in_last,
    input  logic [RUN_BITS-1:0]           in_run,
    input  logic [2*RECORD_BITS-1:0]      in_data,
    input  logic                          mrg_ready,
    input  logic                          prt_ready,

    output logic                          lane_rst_n,
    output logic                          start,
    output logic                          merge_mode,
    output logic                          partition_mode,
    output logic [LANE_WAYS-1:0]          run_enable,
    output logic [1:0]                    filter_mode,
    output logic                          beat_valid,
    output logic [1:0]                    beat_keep,
    output logic                          beat_last,
    output logic [RUN_BITS-1:0]           beat_run,
    output logic [2*RECORD_BITS-1:0]      beat_data,
    output logic                          mrg_ready_q,
    output logic                          prt_ready_q
);

    logic                      start_q;
    logic [1:0]                mode_q;
    logic [LANE_WAYS-1:0]      run_enable_q;
    logic [1:0]                filter_mode_q;

    // Reset distribution
    always_ff @(posedge clk) begin
        lane_rst_n <= rst_n;
    end

    // Entry registers
    // They carry no reset, to keep logic off the input budget. The lane
    // leaves reset one cycle after the top, so by then they hold the idle
    // values of the top's output registers.
    always_ff @(posedge clk) begin
        start_q       <= cfg_start;
        beat_valid    <= in_valid;
        mrg_ready_q   <= mrg_ready;
        prt_ready_q   <= prt_ready;
        mode_q        <= cfg_mode;
        run_enable_q  <= cfg_run_en;
        filter_mode_q <= flt_mode;
        beat_keep     <= in_keep;
        beat_last     <= in_last;
        beat_run      <= in_run;
        beat_data     <= in_data;
    end

    // Configuration held from the start
    // The operation starts one cycle after the entry register, so that the
    // held configuration is already valid in the cycle of the start pulse.
    always_ff @(posedge clk) begin
        if (!lane_rst_n) begin
            start          <= 1'b0;
            merge_mode     <= 1'b0;
            partition_mode <= 1'b0;
            run_enable     <= '0;
            filter_mode    <= FILTER_OFF;
        end else begin
            start <= start_q;
            if (start_q) begin
                merge_mode     <= (mode_q == MODE_MERGE);
                partition_mode <= (mode_q == MODE_PARTITION);
                filter_mode    <= filter_mode_q;
            end

            // Inverted load condition
            if (!start_q) begin
                run_enable     <= run_enable_q;
            end
        end
    end

endmodule
