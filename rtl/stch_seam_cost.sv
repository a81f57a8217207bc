// ===========================================================================
// stch_seam_cost.sv : ring sample costs, cost words and luma sums
// ===========================================================================
module stch_seam_cost (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // job parameters
    input  logic         job_start,
    input  logic [1:0]   job_mode,
    input  logic [3:0]   ring_segment,

    // ring samples
    input  logic         ring_valid,
    input  logic [9:0]   ring_luma0,
    input  logic [9:0]   ring_luma1,
    input  logic         ring_cover0,
    input  logic         ring_cover1,
    input  logic         ring_last,

    // cost macro write
    output logic         cost_we,
    output logic         cost_sel,
    output logic [7:0]   cost_addr,
    output logic [127:0] cost_wdata,

    // sums for the register bank and the gain loop
    output logic [23:0]  sum0,
    output logic [23:0]  sum1,
    output logic [13:0]  sum_count,

    output logic         ring_done
);

    // ------------------------------------------------------------------------
    // Sample cost
    // ------------------------------------------------------------------------
    logic        both;
    logic [10:0] luma_diff;
    logic [9:0]  luma_abs;
    logic [8:0]  cost_wide;
    logic [7:0]  cost;

    assign both      = ring_cover0 && ring_cover1;
    assign luma_diff = {1'b0, ring_luma0} - {1'b0, ring_luma1};
    assign luma_abs  = luma_diff[10] ? 10'(-luma_diff) : luma_diff[9:0];
    assign cost_wide = 9'((11'(luma_abs) + 11'd2) >> 2);
    assign cost      = (!both || cost_wide[8]) ? 8'd255 : cost_wide[7:0];

    // ------------------------------------------------------------------------
    // Sample position
    // ------------------------------------------------------------------------
    // Samples come columns outer and offsets inner, so index bits 8:5 are the
    // column in the segment, bit 4 the macro and bits 3:0 the byte in the word.
    logic [8:0] index_q;
    logic       word_end;

    assign word_end = ring_valid && ((index_q[3:0] == 4'd15) || ring_last);

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            index_q <= 9'd0;
        end else if (ring_valid) begin
            index_q <= index_q + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Cost word
    // ------------------------------------------------------------------------
    // Offset k of the word enters at the top and reaches bits 8k+7:8k after
    // the sixteenth sample.
    logic [127:0] word_q;
    logic         gclk_word;

    stch_clock_gate u_gate_word (
        .clk         (clk),
        .enable      (ring_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_word)
    );

    always_ff @(posedge gclk_word) begin
        word_q <= {cost, word_q[127:8]};
    end

    assign cost_wdata = word_q;

    // ------------------------------------------------------------------------
    // Word write and job done
    // ------------------------------------------------------------------------
    logic write_last_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            cost_we      <= 1'b0;
            write_last_q <= 1'b0;
            ring_done    <= 1'b0;
        end else begin
            cost_we      <= word_end;
            write_last_q <= word_end && ring_last;
            ring_done    <= cost_we && write_last_q;
        end
    end

    always_ff @(posedge clk) begin
        if (word_end) begin
            cost_sel  <= index_q[4];
            cost_addr <= {ring_segment, index_q[8:5]};
        end
    end

    // ------------------------------------------------------------------------
    // Luma sums
    // ------------------------------------------------------------------------
    logic clear_sums;
    logic add_sums;
    logic gclk_sums;

    assign clear_sums = job_start && (job_mode == 2'd1) && (ring_segment == 4'd0);
    assign add_sums   = ring_valid && both;

    stch_clock_gate u_gate_sums (
        .clk         (clk),
        .enable      (clear_sums || add_sums),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_sums)
    );

    always_ff @(posedge gclk_sums) begin
        if (reset || clear_sums) begin
            sum0      <= 24'd0;
            sum1      <= 24'd0;
            sum_count <= 14'd0;
        end else begin
            sum0      <= sum0 + 24'(ring_luma0);
            sum1      <= sum1 + 24'(ring_luma1);
            sum_count <= sum_count + 14'd1;
        end
    end

endmodule
