// ===========================================================================
// stch_cordic_vector.sv : vectoring CORDIC, three steps per stage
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
    localparam int STEPS  = 15;
    localparam int FOLD   = 3;
    localparam int STAGES = STEPS / FOLD;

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
    // direction bit per step instead of an accumulator.  The sum of +/-A[n]
    // is 2 * (sum of A[n] over the steps taken with y >= 0) - sum(A), formed
    // for all but the last step in the second to last step.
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
    // Valid chain
    // -----------------------------------------------------------------------
    // Points enter three cycles apart or more, so at most one of the three
    // valid bits of a stage is set, and that bit names the step it performs.
    logic [STEPS:0] valid;

    assign valid[0] = in_valid;

    for (genvar n = 0; n < STEPS; n++) begin : g_valid
        always_ff @(posedge clk) begin
            if (reset) begin
                valid[n+1] <= 1'b0;
            end else begin
                valid[n+1] <= valid[n];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stage chain
    // -----------------------------------------------------------------------
    logic [X_WIDTH-1:0]        x         [STAGES+1];
    logic signed [Y_WIDTH-1:0] y         [STAGES];
    logic [STEPS:0]            direction [STAGES];
    logic [SIDE_WIDTH-1:0]     side      [STAGES+1];
    logic [A_WIDTH-1:0]        partial_q;
    logic [A_WIDTH-1:0]        angle_q;

    assign x[0]         = in_x;
    assign y[0]         = in_y;
    assign direction[0] = {in_turn, STEPS'(0)};
    assign side[0]      = in_side;

    for (genvar m = 0; m < STAGES; m++) begin : g_stage
        localparam int FIRST = FOLD * m;
        localparam int LAST  = FIRST + FOLD - 1;
        localparam int W     = y_width(FIRST);
        localparam int W1    = y_width(FIRST + 1);

        logic [FOLD-1:0]           select;
        logic                      stage_clk;
        logic                      load_clk;
        logic [X_WIDTH-1:0]        x_q;
        logic signed [W-1:0]       y_q;
        logic [STEPS:0]            direction_q;
        logic [SIDE_WIDTH-1:0]     side_q;

        logic [X_WIDTH-1:0]        x_source [FOLD];
        logic signed [Y_WIDTH-1:0] y_source [FOLD];
        logic [FOLD-1:0]           negative_at;
        logic [X_WIDTH-1:0]        y_shift  [FOLD];
        logic [FOLD-1:0]           y_round_at;
        logic [W-1:0]              x_shift  [FOLD];
        logic [FOLD-1:0]           x_round_at;

        logic                      negative;
        logic                      positive;
        logic [X_WIDTH-1:0]        y_term;
        logic                      y_round;
        logic [W-1:0]              x_term;
        logic                      x_round;
        logic                      x_carry;
        logic                      y_carry;
        logic [X_WIDTH-1:0]        x_base;
        logic [W-1:0]              y_base;
        logic [X_WIDTH-1:0]        x_next;
        logic [W-1:0]              y_next;

        // Step select.  Stage 0 forms its first-step select from its own
        // registered bits, so that in_valid drives only the clock gates.
        if (m == 0) begin : g_select_input
            assign select = {valid[2], valid[1], ~(valid[1] | valid[2])};
        end else begin : g_select_chain
            assign select = valid[LAST:FIRST];
        end

        stch_clock_gate u_gate (
            .clk         (clk),
            .enable      (|valid[LAST:FIRST]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        stch_clock_gate u_gate_load (
            .clk         (clk),
            .enable      (valid[FIRST]),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (load_clk)
        );

        // Step operands.  y after the second step is kept in W1 bits, so
        // the third step reads it sign-extended from there.
        assign x_source[0] = x[m];
        assign x_source[1] = x_q;
        assign x_source[2] = x_q;
        assign y_source[0] = y[m];
        assign y_source[1] = Y_WIDTH'(y_q);
        assign y_source[2] = Y_WIDTH'($signed(y_q[W1-1:0]));

        // rsh(v, n) is (v >>> n) plus bit n-1, taken here as the carry-in
        for (genvar j = 0; j < FOLD; j++) begin : g_operand
            localparam int N = FIRST + j;

            assign negative_at[j] = y_source[j][Y_WIDTH-1];
            assign y_shift[j]     = X_WIDTH'(y_source[j] >>> N);

            // the last step leaves y alone
            if (N < STEPS - 1) begin : g_shift
                assign x_shift[j] = W'(x_source[j] >> N);
            end else begin : g_none
                assign x_shift[j] = '0;
            end

            if (N == 0) begin : g_exact
                assign y_round_at[j] = 1'b0;
                assign x_round_at[j] = 1'b0;
            end else begin : g_round
                assign y_round_at[j] = y_source[j][N-1];
                assign x_round_at[j] = x_source[j][N-1];
            end
        end

        // Selected operands.  The shift is chosen in the same AND-OR level
        // as the source, and the unshifted operand by one 2:1 select.
        always_comb begin
            y_term = '0;
            x_term = '0;
            for (int j = 0; j < FOLD; j++) begin
                y_term = y_term | ({X_WIDTH{select[j]}} & y_shift[j]);
                x_term = x_term | ({W{select[j]}} & x_shift[j]);
            end
        end

        assign negative = |(select & negative_at);
        assign positive = ~negative;
        assign y_round  = |(select & y_round_at);
        assign x_round  = |(select & x_round_at);
        assign x_base   = select[0] ? x_source[0] : x_q;
        assign y_base   = select[0] ? W'(y_source[0]) : y_q;

        // y >= 0: x += rsh(y, n), y -= rsh(x, n)
        assign x_carry = y_round ^ negative;
        assign y_carry = x_round ^ positive;
        assign x_next  = x_base + (y_term ^ {X_WIDTH{negative}}) + X_WIDTH'(x_carry);
        assign y_next  = y_base + (x_term ^ {W{positive}}) + W'(y_carry);

        always_ff @(posedge stage_clk) begin
            x_q <= x_next;
            y_q <= y_next;
        end

        // Side data and the direction bits of earlier stages are taken on
        // the first step and held for the other two.
        always_ff @(posedge load_clk) begin
            direction_q <= direction[m] | ((STEPS+1)'(positive) << FIRST);
            side_q      <= side[m];
        end

        assign x[m+1]    = x_q;
        assign side[m+1] = side_q;

        if (m < STAGES - 1) begin : g_next
            logic second_q;
            logic third_q;

            always_ff @(posedge stage_clk) begin
                if (select[1]) begin
                    second_q <= positive;
                end
                third_q <= positive;
            end

            assign y[m+1]         = Y_WIDTH'($signed(y_q[y_width(LAST)-1:0]));
            assign direction[m+1] = direction_q
                                  | ((STEPS+1)'(second_q) << (FIRST + 1))
                                  | ((STEPS+1)'(third_q) << LAST);
        end else begin : g_angle
            logic second_positive;
            logic third_positive;

            // The second step forms the partial angle and the third adds its
            // own term.  Both take the direction straight from y, because
            // each is read only after its own step.
            assign second_positive = ~y_q[W-1];
            assign third_positive  = ~y_q[W1-1];

            always_ff @(posedge stage_clk) begin
                partial_q <= partial_angle(direction_q | ((STEPS+1)'(second_positive) << (FIRST + 1)));
                angle_q   <= limit_angle(partial_q + (A_WIDTH'(2 * step_angle(LAST)) & {A_WIDTH{third_positive}}));
            end
        end
    end

    assign out_valid = valid[STEPS];
    assign out_x     = x[STAGES];
    assign out_angle = angle_q;
    assign out_side  = side[STAGES];

endmodule
