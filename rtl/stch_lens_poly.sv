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
    localparam int ROUND = 1 << 13;

    // -----------------------------------------------------------------------
    // s = rsh(theta * theta, 14)
    // -----------------------------------------------------------------------
    logic                  square_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [33:0]           square;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]           square_theta;
    logic [SIDE_WIDTH-1:0] square_side;
    logic [16:0]           s;

    stch_mult_2stage #(
        .A_WIDTH    (17),
        .B_WIDTH    (17),
        .P_WIDTH    (34),
        .CONSTANT   (34'(ROUND)),
        .SIDE_WIDTH (16 + SIDE_WIDTH)
    ) u_square (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .in_valid    (in_valid),
        .in_a        ({1'b0, in_theta}),
        .in_b        ({1'b0, in_theta}),
        .in_side     ({in_theta, in_side}),
        .out_valid   (square_valid),
        .out_product (square),
        .out_side    ({square_theta, square_side})
    );

    assign s = square[30:14];

    // -----------------------------------------------------------------------
    // Horner steps: p = sat_18(K + rsh(p * s, 14))
    // -----------------------------------------------------------------------
    localparam int HORNER = 3;

    logic                  step_valid [HORNER+1];
    logic signed [17:0]    step_p     [HORNER+1];
    logic [16:0]           step_s     [HORNER+1];
    logic [15:0]           step_theta [HORNER+1];
    logic [SIDE_WIDTH-1:0] step_side  [HORNER+1];

    assign step_valid[0] = square_valid;
    assign step_p[0]     = k7;
    assign step_s[0]     = s;
    assign step_theta[0] = square_theta;
    assign step_side[0]  = square_side;

    for (genvar h = 0; h < HORNER; h++) begin : g_horner
        logic                  product_valid;
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [35:0]    product;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [16:0]           product_s;
        logic [15:0]           product_theta;
        logic [SIDE_WIDTH-1:0] product_side;
        logic signed [17:0]    coefficient;
        logic signed [21:0]    scaled;
        logic signed [22:0]    total;
        logic signed [17:0]    saturated;
        logic                  sum_clk;
        logic                  valid_q;
        logic signed [17:0]    p_q;
        logic [16:0]           s_q;
        logic [15:0]           theta_q;
        logic [SIDE_WIDTH-1:0] side_q;

        stch_mult_2stage #(
            .A_WIDTH    (18),
            .B_WIDTH    (18),
            .P_WIDTH    (36),
            .CONSTANT   (36'(ROUND)),
            .SIDE_WIDTH (17 + 16 + SIDE_WIDTH)
        ) u_mult (
            .clk         (clk),
            .reset       (reset),
            .scan_en     (scan_en),
            .in_valid    (step_valid[h]),
            .in_a        (step_p[h]),
            .in_b        ({1'b0, step_s[h]}),
            .in_side     ({step_s[h], step_theta[h], step_side[h]}),
            .out_valid   (product_valid),
            .out_product (product),
            .out_side    ({product_s, product_theta, product_side})
        );

        if (h == 0) begin : g_k5
            assign coefficient = k5;
        end else if (h == 1) begin : g_k3
            assign coefficient = k3;
        end else begin : g_k1
            assign coefficient = k1;
        end

        assign scaled = product[35:14];
        assign total  = 23'(scaled) + 23'(coefficient);

        always_comb begin
            if (total > 23'sd131071) begin
                saturated = 18'sd131071;
            end else if (total < -23'sd131072) begin
                saturated = -18'sd131072;
            end else begin
                saturated = total[17:0];
            end
        end

        stch_clock_gate u_gate_sum (
            .clk         (clk),
            .enable      (product_valid),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        always_ff @(posedge sum_clk) begin
            p_q     <= saturated;
            s_q     <= product_s;
            theta_q <= product_theta;
            side_q  <= product_side;
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= product_valid;
            end
        end

        assign step_valid[h+1] = valid_q;
        assign step_p[h+1]     = p_q;
        assign step_s[h+1]     = s_q;
        assign step_theta[h+1] = theta_q;
        assign step_side[h+1]  = side_q;
    end

    // -----------------------------------------------------------------------
    // r = rsh(p * theta, 14)
    // -----------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] radius_product;
    /* verilator lint_on UNUSEDSIGNAL */

    stch_mult_2stage #(
        .A_WIDTH    (18),
        .B_WIDTH    (17),
        .P_WIDTH    (35),
        .CONSTANT   (35'(ROUND)),
        .SIDE_WIDTH (16 + SIDE_WIDTH)
    ) u_radius (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .in_valid    (step_valid[HORNER]),
        .in_a        (step_p[HORNER]),
        .in_b        ({1'b0, step_theta[HORNER]}),
        .in_side     ({step_theta[HORNER], step_side[HORNER]}),
        .out_valid   (out_valid),
        .out_product (radius_product),
        .out_side    ({out_theta, out_side})
    );

    assign out_radius = radius_product[32:14];

endmodule
