// ===========================================================================
// stch_cordic_vector.sv : 15-stage vectoring CORDIC
// ===========================================================================
module stch_cordic_vector #(
    parameter int X_WIDTH     = 23,
    parameter int Y_WIDTH     = 23,
    parameter int Y_BOUND     = 25,
    parameter int A_WIDTH     = 20,
    parameter int ANGLE_BASE  = 8,
    parameter int ANGLE_TURN  = 1 << 19,
    parameter int ANGLE_LIMIT = 0,
    parameter int SIDE_WIDTH  = 1
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,

    input  logic                      in_valid,
    input  logic [X_WIDTH-1:0]        in_x,
    input  logic signed [Y_WIDTH-1:0] in_y,
    input  logic                      in_turn,
    input  logic [SIDE_WIDTH-1:0]     in_side,

    output logic                      out_valid,
    output logic [X_WIDTH-1:0]        out_x,
    output logic [A_WIDTH-1:0]        out_angle,
    output logic [SIDE_WIDTH-1:0]     out_side
);

    // -----------------------------------------------------------------------
    // Angle table and widths
    // -----------------------------------------------------------------------
    localparam int STEPS = 15;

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

    function automatic int angle_sum();
        int total;
        total = 0;
        for (int n = 0; n < STEPS; n++) begin
            total = total + step_angle(n);
        end
        return total;
    endfunction

    // x never decreases and stays below 2^X_WIDTH.  y after step n is below
    // x * 2^-n in magnitude, so it is kept in Y_BOUND - n bits, one bit more
    // than that bound needs.
    function automatic int y_width(input int n);
        return (Y_BOUND - n < Y_WIDTH) ? Y_BOUND - n : Y_WIDTH;
    endfunction

    // The angle depends only on the step directions, so the stages carry one
    // direction bit each instead of an accumulator.  The sum of +/-A[n] is
    // 2 * (sum of A[n] over the steps taken with y >= 0) - sum(A), formed
    // for all but the last step in the second to last stage.
    function automatic logic [A_WIDTH-1:0] partial_angle(input logic [STEPS:0] direction);
        logic [A_WIDTH-1:0] total;
        total = A_WIDTH'(ANGLE_BASE - angle_sum());
        total = total + (A_WIDTH'(ANGLE_TURN) & {A_WIDTH{direction[STEPS]}});
        for (int n = 0; n < STEPS - 1; n++) begin
            total = total + (A_WIDTH'(2 * step_angle(n)) & {A_WIDTH{direction[n]}});
        end
        return total;
    endfunction

    // ANGLE_LIMIT above zero clamps the angle to 0..ANGLE_LIMIT
    function automatic logic [A_WIDTH-1:0] limit_angle(input logic signed [A_WIDTH-1:0] angle);
        if (ANGLE_LIMIT == 0) begin
            return angle;
        end else if (angle < 0) begin
            return '0;
        end else if (angle > A_WIDTH'(ANGLE_LIMIT)) begin
            return A_WIDTH'(ANGLE_LIMIT);
        end else begin
            return angle;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stage chain
    // -----------------------------------------------------------------------
    logic                      valid     [STEPS+1];
    logic [X_WIDTH-1:0]        x         [STEPS+1];
    logic signed [Y_WIDTH-1:0] y         [STEPS];
    logic [STEPS:0]            direction [STEPS-1];
    logic [SIDE_WIDTH-1:0]     side      [STEPS+1];
    logic [A_WIDTH-1:0]        partial_q;
    logic [A_WIDTH-1:0]        angle_q;

    assign valid[0]     = in_valid;
    assign x[0]         = in_x;
    assign y[0]         = in_y;
    assign direction[0] = {in_turn, STEPS'(0)};
    assign side[0]      = in_side;

    for (genvar n = 0; n < STEPS; n++) begin : g_step
        localparam int W = y_width(n);

        logic                  positive;
        logic [X_WIDTH-1:0]    y_shift;
        logic                  y_round;
        logic                  x_carry;
        logic [X_WIDTH-1:0]    x_next;
        logic [X_WIDTH-1:0]    x_q;
        logic [SIDE_WIDTH-1:0] side_q;
        logic                  valid_q;
        logic                  stage_clk;

        // rsh(v, n) is (v >>> n) plus bit n-1, taken here as the carry-in
        assign positive = ~y[n][Y_WIDTH-1];
        assign y_shift  = X_WIDTH'(y[n] >>> n);
        if (n == 0) begin : g_exact
            assign y_round = 1'b0;
        end else begin : g_round
            assign y_round = y[n][n-1];
        end

        // y >= 0: x += rsh(y, n), y -= rsh(x, n), angle += A[n]
        assign x_carry = y_round ^ ~positive;
        assign x_next  = x[n] + (y_shift ^ {X_WIDTH{~positive}}) + X_WIDTH'(x_carry);

        stch_clock_gate u_gate (
            .clk         (clk),
            .enable      (valid[n]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            x_q    <= x_next;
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
        assign side[n+1]  = side_q;
        assign x[n+1]     = x_q;

        if (n < STEPS - 1) begin : g_next
            logic [STEPS:0]      direction_next;
            logic [W-1:0]        x_shift;
            logic                x_round;
            logic                y_carry;
            logic [W-1:0]        y_next;
            logic signed [W-1:0] y_q;

            assign x_shift = W'(x[n] >> n);
            if (n == 0) begin : g_exact
                assign x_round = 1'b0;
            end else begin : g_round
                assign x_round = x[n][n-1];
            end
            assign y_carry        = x_round ^ positive;
            assign y_next         = W'(y[n]) + (x_shift ^ {W{positive}}) + W'(y_carry);
            assign direction_next = direction[n] | ((STEPS+1)'(positive) << n);

            always_ff @(posedge stage_clk) begin
                y_q <= y_next;
            end

            assign y[n+1] = Y_WIDTH'(y_q);

            if (n < STEPS - 2) begin : g_direction
                logic [STEPS:0] direction_q;

                always_ff @(posedge stage_clk) begin
                    direction_q <= direction_next;
                end

                assign direction[n+1] = direction_q;
            end else begin : g_partial
                always_ff @(posedge stage_clk) begin
                    partial_q <= partial_angle(direction_next);
                end
            end
        end else begin : g_last
            logic [A_WIDTH-1:0] angle_next;

            assign angle_next = partial_q + (A_WIDTH'(2 * step_angle(n)) & {A_WIDTH{positive}});

            always_ff @(posedge stage_clk) begin
                angle_q <= limit_angle(angle_next);
            end
        end
    end

    assign out_valid = valid[STEPS];
    assign out_x     = x[STEPS];
    assign out_angle = angle_q;
    assign out_side  = side[STEPS];

endmodule
