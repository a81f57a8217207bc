// ===========================================================================
// stch_interp.sv : span to texel interpolation of one lens
// ===========================================================================
module stch_interp (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // spans from the queue
    input  logic        span_valid,
    output logic        span_ready,
    input  logic [63:0] span_start,
    input  logic [63:0] span_end,
    input  logic [5:0]  span_flags,

    // texels to the window
    output logic        tx_valid,
    input  logic        tx_ready,
    output logic [15:0] tx_x,
    output logic [15:0] tx_y,
    output logic [15:0] tx_theta,
    output logic [15:0] tx_phi,
    output logic [3:0]  tx_flags
);

    // =======================================================================
    // Span stage
    // =======================================================================
    logic        span_held;
    logic [1:0]  step;
    logic        accept;
    logic        advance;
    logic        final_texel;
    logic        output_open;

    logic [15:0] start_x;
    logic [15:0] start_y;
    logic [15:0] start_theta;
    logic [15:0] start_phi;
    logic [16:0] delta_x;
    logic [16:0] delta_y;
    logic [16:0] delta_theta;
    logic [15:0] delta_phi;
    logic        span_blind;
    logic        span_last;
    logic        span_ring;
    logic        span_single;
    logic [1:0]  span_texel;
    logic        emit;

    // m * delta + 2 modulo 2^18, so that bits 17:2 are the rounded step
    logic [17:0] sum_x;
    logic [17:0] sum_y;
    logic [17:0] sum_theta;
    logic [17:0] sum_phi;

    assign output_open = ~tx_valid | tx_ready;
    assign advance     = span_held & output_open;
    // A split span gives only its texel m, and passes the steps before it.
    assign emit        = ~span_single | (step == span_texel);
    assign final_texel = span_ring | (span_single ? (step == span_texel) : (step == 2'd3));
    assign span_ready  = ~span_held | (advance & final_texel);
    assign accept      = span_valid & span_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            span_held <= 1'b0;
            step      <= 2'd0;
        end else if (accept) begin
            span_held <= 1'b1;
            step      <= 2'd0;
        end else if (advance) begin
            span_held <= ~final_texel;
            step      <= step + 2'd1;
        end
    end

    // span registers
    logic gclk_span;

    stch_clock_gate u_gate_span (
        .clk         (clk),
        .enable      (accept),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_span)
    );

    // The phi difference wraps to signed 16 bits, so that a span across
    // the azimuth cut steps the short way round.
    always_ff @(posedge gclk_span) begin
        start_x     <= span_start[63:48];
        start_y     <= span_start[47:32];
        start_theta <= span_start[31:16];
        start_phi   <= span_start[15:0];
        delta_x     <= {1'b0, span_end[63:48]} - {1'b0, span_start[63:48]};
        delta_y     <= {1'b0, span_end[47:32]} - {1'b0, span_start[47:32]};
        delta_theta <= {1'b0, span_end[31:16]} - {1'b0, span_start[31:16]};
        delta_phi   <= span_end[15:0] - span_start[15:0];
        span_blind  <= span_flags[2];
        span_last   <= span_flags[1];
        span_ring   <= span_flags[0];
        span_texel  <= span_flags[4:3];
        span_single <= span_flags[5];
    end

    // step sums
    logic gclk_sum;

    stch_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (accept | advance),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_sum)
    );

    always_ff @(posedge gclk_sum) begin
        if (accept) begin
            sum_x     <= 18'd2;
            sum_y     <= 18'd2;
            sum_theta <= 18'd2;
            sum_phi   <= 18'd2;
        end else begin
            sum_x     <= sum_x + {delta_x[16], delta_x};
            sum_y     <= sum_y + {delta_y[16], delta_y};
            sum_theta <= sum_theta + {delta_theta[16], delta_theta};
            sum_phi   <= sum_phi + {{2{delta_phi[15]}}, delta_phi};
        end
    end

    // =======================================================================
    // Output stage
    // =======================================================================
    always_ff @(posedge clk) begin
        if (reset) begin
            tx_valid <= 1'b0;
        end else if (output_open) begin
            tx_valid <= span_held & emit;
        end
    end

    logic gclk_out;

    stch_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (advance),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_out)
    );

    always_ff @(posedge gclk_out) begin
        tx_x     <= start_x + sum_x[17:2];
        tx_y     <= start_y + sum_y[17:2];
        tx_theta <= start_theta + sum_theta[17:2];
        tx_phi   <= start_phi + sum_phi[17:2];
        tx_flags <= {span_blind, final_texel, span_last & final_texel, span_ring};
    end

endmodule
