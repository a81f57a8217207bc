// ===========================================================================
// stch_lens_poly.sv : odd degree-7 lens polynomial in theta
// ===========================================================================
module stch_lens_poly #(
    parameter int SIDE_WIDTH = 1
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    input  logic signed [17:0]    k1,
    input  logic signed [17:0]    k3,
    input  logic signed [17:0]    k5,
    input  logic signed [17:0]    k7,

    input  logic                  in_valid,
    input  logic [15:0]           in_theta,
    input  logic [SIDE_WIDTH-1:0] in_side,

    output logic                  out_valid,
    output logic signed [18:0]    out_radius,
    output logic [15:0]           out_theta,
    output logic [SIDE_WIDTH-1:0] out_side
);

    // every multiplier adds 2^13, so rsh(v, 14) is its bits 14 and up
    localparam int ROUND   = 1 << 13;
    localparam int LATENCY = 15;
    localparam int STAGES  = 5;

    // -----------------------------------------------------------------------
    // Schedule
    // -----------------------------------------------------------------------
    // Points arrive a multiple of three cycles apart, so two multiplies of
    // one multiplier never meet when their cycles after entry differ
    // modulo 3.  The five multiplies share two multipliers as below.
    //
    //   cycle  front multiplier   back multiplier   other
    //   0      theta * theta
    //   2      K7 * s
    //   4                                           K5 sum, operand load
    //   5                         p * s
    //   7                                           K3 sum
    //   8                                           operand load
    //   9                         p * s
    //   11                                          K1 sum
    //   12                                          operand load
    //   13                        p * theta
    //   15                                          radius out
    //
    // The back multiplier takes the three multiplies that start from a
    // saturated sum, always from its own operand register, which is loaded
    // after the select.  The K5 sum goes into it directly, and the two added
    // cycles are that register ahead of the second and third multiply.  The
    // back Booth stage therefore starts from a flop, as before, and the
    // select sits on the sum path.  The front multiplier's operands come
    // from the input and from its own product with no cycle to spare, so
    // they are selected ahead of its Booth stage.

    // -----------------------------------------------------------------------
    // Point valid by cycle after entry
    // -----------------------------------------------------------------------
    // The valid bits steer every select.  They are one-hot at each
    // multiplier by the spacing rule, and zero operands keep an idle
    // multiplier still.
    logic [LATENCY:1] valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[LATENCY-1:1], in_valid};
        end
    end

    assign out_valid = valid[LATENCY];

    // -----------------------------------------------------------------------
    // Side data
    // -----------------------------------------------------------------------
    // A register written once per point holds it for three cycles, so theta
    // and the side data move on in cycles 0, 3, 6, 9 and 12, and s in 3 and 6.
    logic [STAGES-1:0]     stage_enable;
    logic [STAGES-1:0]     stage_clk;
    logic [15:0]           feed_theta  [STAGES];
    logic [SIDE_WIDTH-1:0] feed_side   [STAGES];
    logic [15:0]           stage_theta [STAGES];
    logic [SIDE_WIDTH-1:0] stage_side  [STAGES];
    logic [16:0]           s;
    logic [16:0]           s_first;
    logic [16:0]           s_second;

    assign stage_enable = {valid[12], valid[9], valid[6], valid[3], in_valid};
    assign feed_theta[0] = in_theta;
    assign feed_side[0]  = in_side;

    for (genvar k = 1; k < STAGES; k++) begin : g_feed
        assign feed_theta[k] = stage_theta[k-1];
        assign feed_side[k]  = stage_side[k-1];
    end

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        logic [15:0]           theta_q;
        logic [SIDE_WIDTH-1:0] side_q;

        stch_clock_gate u_gate (
            .clk         (clk),
            .enable      (stage_enable[k]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[k])
        );

        always_ff @(posedge stage_clk[k]) begin
            theta_q <= feed_theta[k];
            side_q  <= feed_side[k];
        end

        assign stage_theta[k] = theta_q;
        assign stage_side[k]  = side_q;
    end

    always_ff @(posedge stage_clk[1]) begin
        s_first <= s;
    end

    always_ff @(posedge stage_clk[2]) begin
        s_second <= s_first;
    end

    assign out_theta = stage_theta[STAGES-1];
    assign out_side  = stage_side[STAGES-1];

    // -----------------------------------------------------------------------
    // Front multiplier: theta * theta, then K7 * s
    // -----------------------------------------------------------------------
    logic [17:0]        theta_operand;
    logic signed [17:0] front_a;
    logic signed [17:0] front_b;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] front_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign theta_operand = 18'(in_theta);
    assign front_a       = ({18{in_valid}} & theta_operand) | ({18{valid[2]}} & k7);
    assign front_b       = ({18{in_valid}} & theta_operand) | ({18{valid[2]}} & {1'b0, s});

    /* verilator lint_off PINCONNECTEMPTY */
    stch_mult_2stage #(
        .A_WIDTH    (18),
        .B_WIDTH    (18),
        .P_WIDTH    (36),
        .CONSTANT   (36'(ROUND)),
        .SIDE_WIDTH (1)
    ) u_front (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .in_valid    (in_valid | valid[2]),
        .in_a        (front_a),
        .in_b        (front_b),
        .in_side     (1'b0),
        .out_valid   (),
        .out_product (front_product),
        .out_side    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // s = rsh(theta * theta, 14), held in the product in cycles 2 and 3
    assign s = front_product[30:14];

    // -----------------------------------------------------------------------
    // Horner sums: p = sat_18(K + rsh(p * s, 14))
    // -----------------------------------------------------------------------
    function automatic logic signed [17:0] saturate_sum(input logic signed [21:0] scaled,
                                                        input logic signed [17:0] coefficient);
        logic signed [22:0] total;
        logic signed [17:0] result;
        total = 23'(scaled) + 23'(coefficient);
        if (total > 23'sd131071) begin
            result = 18'sd131071;
        end else if (total < -23'sd131072) begin
            result = -18'sd131072;
        end else begin
            result = total[17:0];
        end
        return result;
    endfunction

    logic signed [17:0] k5_sum;
    logic signed [17:0] coefficient;
    logic signed [17:0] sum_q;
    logic               sum_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] back_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign k5_sum      = saturate_sum(front_product[35:14], k5);
    assign coefficient = ({18{valid[7]}} & k3) | ({18{valid[11]}} & k1);

    stch_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (valid[7] | valid[11]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_q <= saturate_sum(back_product[35:14], coefficient);
    end

    // -----------------------------------------------------------------------
    // Back multiplier: p * s twice, then r = rsh(p * theta, 14)
    // -----------------------------------------------------------------------
    logic               operand_clk;
    logic signed [17:0] back_a;
    logic signed [17:0] back_b;

    stch_clock_gate u_gate_operand (
        .clk         (clk),
        .enable      (valid[4] | valid[8] | valid[12]),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        back_a <= ({18{valid[4]}} & k5_sum)
                | ({18{valid[8] | valid[12]}} & sum_q);
        back_b <= ({18{valid[4]}} & {1'b0, s_first})
                | ({18{valid[8]}} & {1'b0, s_second})
                | ({18{valid[12]}} & 18'(stage_theta[3]));
    end

    /* verilator lint_off PINCONNECTEMPTY */
    stch_mult_2stage #(
        .A_WIDTH    (18),
        .B_WIDTH    (18),
        .P_WIDTH    (36),
        .CONSTANT   (36'(ROUND)),
        .SIDE_WIDTH (1)
    ) u_back (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .in_valid    (valid[5] | valid[9] | valid[13]),
        .in_a        (back_a),
        .in_b        (back_b),
        .in_side     (1'b0),
        .out_valid   (),
        .out_product (back_product),
        .out_side    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign out_radius = back_product[32:14];

endmodule
