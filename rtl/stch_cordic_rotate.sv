// ===========================================================================
// stch_cordic_rotate.sv : rotation CORDIC, three steps per stage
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
    localparam int FOLD    = 3;
    localparam int STAGES  = STEPS / FOLD;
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
    // step 0 is 2^17 and each step leaves max(bound - A[n], A[n]).  The
    // angle after step 0 is kept in A_WIDTH bits.
    function automatic int angle_width(input int n);
        int bound;
        int width;
        if (n == 0) begin
            return A_WIDTH;
        end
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
    // Pre-rotation
    // -----------------------------------------------------------------------
    // With y = 0 the first step only copies +/-x into y.  The half-turn flip
    // is phi[15] ^ phi[14], the step direction is phi[14], and the angle left
    // after both is phi[13:0] * 16 - 2^17.  Stage 0 adds each to zero, so
    // that it shares the adders of steps 1 and 2.
    logic [XY_WIDTH-1:0] radius_4;
    logic [A_WIDTH-1:0]  first_angle;

    assign radius_4    = XY_WIDTH'(in_radius) <<< 2;
    assign first_angle = {~in_phi[13], in_phi[12:0], 4'b0000};

    // -----------------------------------------------------------------------
    // Stage chain
    // -----------------------------------------------------------------------
    logic signed [XY_WIDTH-1:0] x     [STAGES+1];
    logic signed [XY_WIDTH-1:0] y     [STAGES+1];
    logic signed [A_WIDTH-1:0]  angle [STAGES];
    logic [SIDE_WIDTH-1:0]      side  [STAGES+1];

    assign x[0]     = '0;
    assign y[0]     = '0;
    assign angle[0] = '0;
    assign side[0]  = in_side;

    for (genvar m = 0; m < STAGES; m++) begin : g_stage
        localparam int FIRST = FOLD * m;
        localparam int LAST  = FIRST + FOLD - 1;
        localparam int W     = angle_width(FIRST);
        localparam int W1    = angle_width(FIRST + 1);

        logic [FOLD-1:0]            select;
        logic                       stage_clk;
        logic                       load_clk;
        logic signed [XY_WIDTH-1:0] x_q;
        logic signed [XY_WIDTH-1:0] y_q;
        logic signed [W-1:0]        angle_q;
        logic [SIDE_WIDTH-1:0]      side_q;

        logic signed [XY_WIDTH-1:0] x_source     [FOLD];
        logic signed [XY_WIDTH-1:0] y_source     [FOLD];
        logic signed [A_WIDTH-1:0]  angle_source [FOLD];
        logic [XY_WIDTH-1:0]        y_shift      [FOLD];
        logic [XY_WIDTH-1:0]        x_shift      [FOLD];
        logic [W-1:0]               angle_step   [FOLD];
        logic [FOLD-1:0]            y_round_at;
        logic [FOLD-1:0]            x_round_at;
        logic [FOLD-1:0]            x_invert_at;
        logic [FOLD-1:0]            y_invert_at;
        logic [FOLD-1:0]            angle_invert_at;

        logic [XY_WIDTH-1:0]        x_addend;
        logic [XY_WIDTH-1:0]        y_addend;
        logic [W-1:0]               angle_addend;
        logic                       angle_invert;
        logic                       x_carry;
        logic                       y_carry;
        logic [XY_WIDTH-1:0]        x_base;
        logic [XY_WIDTH-1:0]        y_base;
        logic [W-1:0]               angle_base;
        logic [XY_WIDTH-1:0]        x_next;
        logic [XY_WIDTH-1:0]        y_next;
        logic [W-1:0]               angle_next;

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

        // Step operands.  The angle after the second step is kept in W1
        // bits, so the third step reads it sign-extended from there.
        assign x_source[0]     = x[m];
        assign x_source[1]     = x_q;
        assign x_source[2]     = x_q;
        assign y_source[0]     = y[m];
        assign y_source[1]     = y_q;
        assign y_source[2]     = y_q;
        assign angle_source[0] = angle[m];
        assign angle_source[1] = A_WIDTH'(angle_q);
        assign angle_source[2] = A_WIDTH'($signed(angle_q[W1-1:0]));

        // rsh(v, n) is (v >>> n) plus bit n-1, taken here as the carry-in
        for (genvar j = 0; j < FOLD; j++) begin : g_operand
            localparam int N = FIRST + j;

            if (N == 0) begin : g_first
                assign y_shift[j]         = radius_4;
                assign x_shift[j]         = radius_4;
                assign angle_step[j]      = first_angle;
                assign y_round_at[j]      = 1'b0;
                assign x_round_at[j]      = 1'b0;
                assign x_invert_at[j]     = in_phi[15] ^ in_phi[14];
                assign y_invert_at[j]     = in_phi[15];
                assign angle_invert_at[j] = 1'b0;
            end else begin : g_step
                logic positive;

                // a >= 0: x -= rsh(y, n), y += rsh(x, n), angle -= A[n]
                assign positive           = ~angle_source[j][A_WIDTH-1];
                assign y_shift[j]         = y_source[j] >>> N;
                assign x_shift[j]         = x_source[j] >>> N;
                assign y_round_at[j]      = y_source[j][N-1];
                assign x_round_at[j]      = x_source[j][N-1];
                assign x_invert_at[j]     = positive;
                assign y_invert_at[j]     = ~positive;
                assign angle_invert_at[j] = positive;

                // the angle after the last step is not needed
                if (N < STEPS - 1) begin : g_angle
                    assign angle_step[j] = W'(step_angle(N));
                end else begin : g_none
                    assign angle_step[j] = '0;
                end
            end
        end

        // Selected operands.  Each step's addend is inverted by its own
        // direction and then chosen in one AND-OR level, and the unshifted
        // operand by one 2:1 select.
        always_comb begin
            x_addend     = '0;
            y_addend     = '0;
            angle_addend = '0;
            for (int j = 0; j < FOLD; j++) begin
                x_addend     = x_addend | ({XY_WIDTH{select[j]}} & (y_shift[j] ^ {XY_WIDTH{x_invert_at[j]}}));
                y_addend     = y_addend | ({XY_WIDTH{select[j]}} & (x_shift[j] ^ {XY_WIDTH{y_invert_at[j]}}));
                angle_addend = angle_addend | ({W{select[j]}} & (angle_step[j] ^ {W{angle_invert_at[j]}}));
            end
        end

        assign x_carry      = |(select & (y_round_at ^ x_invert_at));
        assign y_carry      = |(select & (x_round_at ^ y_invert_at));
        assign angle_invert = |(select & angle_invert_at);
        assign x_base       = select[0] ? x_source[0] : x_q;
        assign y_base       = select[0] ? y_source[0] : y_q;
        assign angle_base   = select[0] ? W'(angle_source[0]) : angle_q;

        assign x_next     = x_base + x_addend + XY_WIDTH'(x_carry);
        assign y_next     = y_base + y_addend + XY_WIDTH'(y_carry);
        assign angle_next = angle_base + angle_addend + W'(angle_invert);

        always_ff @(posedge stage_clk) begin
            x_q     <= x_next;
            y_q     <= y_next;
            angle_q <= angle_next;
        end

        // side data is taken on the first step and held for the other two
        always_ff @(posedge load_clk) begin
            side_q <= side[m];
        end

        assign x[m+1]    = x_q;
        assign y[m+1]    = y_q;
        assign side[m+1] = side_q;

        if (m < STAGES - 1) begin : g_next
            assign angle[m+1] = A_WIDTH'($signed(angle_q[angle_width(LAST)-1:0]));
        end
    end

    assign out_valid = valid[STEPS];
    assign out_x     = x[STAGES];
    assign out_y     = y[STAGES];
    assign out_side  = side[STAGES];

endmodule
