// ===========================================================================
// stch_cordic_rotate.sv : 15-stage rotation CORDIC from radius and azimuth
// ===========================================================================
module stch_cordic_rotate #(
    parameter int R_WIDTH    = 19,
    parameter int XY_WIDTH   = 22,
    parameter int SIDE_WIDTH = 1
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,

    input  logic                       in_valid,
    input  logic signed [R_WIDTH-1:0]  in_radius,
    input  logic [15:0]                in_phi,
    input  logic [SIDE_WIDTH-1:0]      in_side,

    output logic                       out_valid,
    output logic signed [XY_WIDTH-1:0] out_x,
    output logic signed [XY_WIDTH-1:0] out_y,
    output logic [SIDE_WIDTH-1:0]      out_side
);

    // -----------------------------------------------------------------------
    // Angle table and widths
    // -----------------------------------------------------------------------
    localparam int STEPS   = 15;
    localparam int A_WIDTH = 18;

    function automatic int step_angle(input int n);
        case (n)
            0:       return 131072;
            1:       return 77376;
            2:       return 40884;
            3:       return 20753;
            4:       return 10417;
            5:       return 5213;
            6:       return 2607;
            7:       return 1304;
            8:       return 652;
            9:       return 326;
            10:      return 163;
            11:      return 81;
            12:      return 41;
            13:      return 20;
            default: return 10;
        endcase
    endfunction

    // The angle after step n lies within +/-bound, where the bound after
    // step 0 is 2^17 and each step leaves max(bound - A[n], A[n]).
    function automatic int angle_width(input int n);
        int bound;
        int width;
        bound = 131072;
        for (int k = 1; k <= n; k++) begin
            bound = (bound - step_angle(k) > step_angle(k)) ? bound - step_angle(k) : step_angle(k);
        end
        width = 1;
        while ((1 << (width - 1)) <= bound) begin
            width = width + 1;
        end
        return width;
    endfunction

    // -----------------------------------------------------------------------
    // Stage chain
    // -----------------------------------------------------------------------
    logic                       valid [1:STEPS];
    logic signed [XY_WIDTH-1:0] x     [1:STEPS];
    logic signed [XY_WIDTH-1:0] y     [1:STEPS];
    logic signed [A_WIDTH-1:0]  angle [1:STEPS-1];
    logic [SIDE_WIDTH-1:0]      side  [1:STEPS];

    // -----------------------------------------------------------------------
    // Pre-rotation and step 0
    // -----------------------------------------------------------------------
    // With y = 0 the first step only copies +/-x into y.  The half-turn flip
    // is phi[15] ^ phi[14], the step direction is phi[14], and the angle left
    // after both is phi[13:0] * 16 - 2^17.
    logic signed [XY_WIDTH-1:0] radius_4;
    logic signed [XY_WIDTH-1:0] first_x;
    logic signed [XY_WIDTH-1:0] first_y;
    logic signed [XY_WIDTH-1:0] first_x_q;
    logic signed [XY_WIDTH-1:0] first_y_q;
    logic signed [A_WIDTH-1:0]  first_angle_q;
    logic [SIDE_WIDTH-1:0]      first_side_q;
    logic                       first_valid_q;
    logic                       first_clk;

    assign radius_4 = XY_WIDTH'(in_radius) <<< 2;
    assign first_x  = (in_phi[15] ^ in_phi[14]) ? -radius_4 : radius_4;
    assign first_y  = in_phi[15] ? -radius_4 : radius_4;

    stch_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_x_q     <= first_x;
        first_y_q     <= first_y;
        first_angle_q <= {~in_phi[13], in_phi[12:0], 4'b0000};
        first_side_q  <= in_side;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            first_valid_q <= 1'b0;
        end else begin
            first_valid_q <= in_valid;
        end
    end

    assign valid[1] = first_valid_q;
    assign x[1]     = first_x_q;
    assign y[1]     = first_y_q;
    assign angle[1] = first_angle_q;
    assign side[1]  = first_side_q;

    // -----------------------------------------------------------------------
    // Steps 1 to 14
    // -----------------------------------------------------------------------
    for (genvar n = 1; n < STEPS; n++) begin : g_step
        localparam int W = angle_width(n);

        logic                       positive;
        logic [XY_WIDTH-1:0]        y_shift;
        logic [XY_WIDTH-1:0]        x_shift;
        logic                       x_carry;
        logic                       y_carry;
        logic [XY_WIDTH-1:0]        x_next;
        logic [XY_WIDTH-1:0]        y_next;
        logic signed [XY_WIDTH-1:0] x_q;
        logic signed [XY_WIDTH-1:0] y_q;
        logic [SIDE_WIDTH-1:0]      side_q;
        logic                       valid_q;
        logic                       stage_clk;

        // a >= 0: x -= rsh(y, n), y += rsh(x, n), angle -= A[n]
        assign positive = ~angle[n][A_WIDTH-1];
        assign y_shift  = y[n] >>> n;
        assign x_shift  = x[n] >>> n;
        assign x_carry  = y[n][n-1] ^ positive;
        assign y_carry  = x[n][n-1] ^ ~positive;
        assign x_next   = x[n] + (y_shift ^ {XY_WIDTH{positive}}) + XY_WIDTH'(x_carry);
        assign y_next   = y[n] + (x_shift ^ {XY_WIDTH{~positive}}) + XY_WIDTH'(y_carry);

        stch_clock_gate u_gate (
            .clk         (clk),
            .enable      (valid[n]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            x_q    <= x_next;
            y_q    <= y_next;
            side_q <= side[n];
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                valid_q <= 1'b0;
            end else begin
                valid_q <= valid[n];
            end
        end

        assign valid[n+1] = valid_q;
        assign x[n+1]     = x_q;
        assign y[n+1]     = y_q;
        assign side[n+1]  = side_q;

        // the angle after the last step is not needed
        if (n < STEPS - 1) begin : g_angle
            logic [W-1:0]        angle_next;
            logic signed [W-1:0] angle_q;

            assign angle_next = positive ? W'(angle[n]) - W'(step_angle(n))
                                         : W'(angle[n]) + W'(step_angle(n));

            always_ff @(posedge stage_clk) begin
                angle_q <= angle_next;
            end

            assign angle[n+1] = A_WIDTH'(angle_q);
        end
    end

    assign out_valid = valid[STEPS];
    assign out_x     = x[STEPS];
    assign out_y     = y[STEPS];
    assign out_side  = side[STEPS];

endmodule
