// ===========================================================================
// stch_mult_2stage.sv : signed Booth multiplier over two stages
// ===========================================================================
module stch_mult_2stage #(
    parameter int                     A_WIDTH    = 18,
    parameter int                     B_WIDTH    = 18,
    parameter int                     P_WIDTH    = A_WIDTH + B_WIDTH,
    parameter logic [P_WIDTH-1:0]     CONSTANT   = '0,
    parameter int                     SIDE_WIDTH = 1
) (
    input  logic                      clk,
    input  logic                      reset,
    input  logic                      scan_en,

    input  logic                      in_valid,
    input  logic signed [A_WIDTH-1:0] in_a,
    input  logic signed [B_WIDTH-1:0] in_b,
    input  logic [SIDE_WIDTH-1:0]     in_side,

    output logic                      out_valid,
    output logic signed [P_WIDTH-1:0] out_product,
    output logic [SIDE_WIDTH-1:0]     out_side
);

    // -----------------------------------------------------------------------
    // Tree sizes
    // -----------------------------------------------------------------------
    localparam int DIGITS  = (B_WIDTH + 1) / 2;
    localparam int ROWS    = DIGITS + 1;
    localparam int LEVELS  = tree_levels(ROWS);

    localparam logic [P_WIDTH-1:0] SIGN_CORRECTION = sign_correction();

    function automatic int rows_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    // Inverting the sign bit s of a row adds 2^m for s = 0 and leaves it
    // for s = 1, where m is the sign position.  Subtracting 2^m for every
    // row restores the sign-extended sum.
    function automatic logic [P_WIDTH-1:0] sign_correction();
        logic [P_WIDTH-1:0] total;
        total = '0;
        for (int i = 0; i < DIGITS; i++) begin
            total = total - (P_WIDTH'(1) << (A_WIDTH + 2 * i));
        end
        return total;
    endfunction

    function automatic int tree_levels(input int rows);
        int count;
        int levels;
        count  = rows;
        levels = 0;
        while (count > 2) begin
            count  = 2 * (count / 3) + count % 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    // -----------------------------------------------------------------------
    // Radix-4 Booth partial products
    // -----------------------------------------------------------------------
    logic signed [2*DIGITS:0] multiplier;
    logic [P_WIDTH-1:0]       rows [ROWS];
    logic [DIGITS-1:0]        negate;

    assign multiplier = {(2*DIGITS)'(in_b), 1'b0};

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
        logic                    one;
        logic                    two;
        logic signed [A_WIDTH:0] select;
        logic signed [A_WIDTH:0] term;
        logic [P_WIDTH-1:0]      row;

        assign one       = multiplier[2*i+1] ^ multiplier[2*i];
        assign two       = (multiplier[2*i+2] & ~multiplier[2*i+1] & ~multiplier[2*i])
                         | (~multiplier[2*i+2] & multiplier[2*i+1] & multiplier[2*i]);
        assign negate[i] = multiplier[2*i+2];

        always_comb begin
            if (one) begin
                select = (A_WIDTH+1)'(in_a);
            end else if (two) begin
                select = {in_a, 1'b0};
            end else begin
                select = '0;
            end
        end

        assign term = select ^ {(A_WIDTH+1){negate[i]}};

        // The row's sign bit is inverted in place of a sign extension, and
        // the +1 of a negated row sits in the free low bits of the next row.
        if (i == 0) begin : g_first
            assign row = P_WIDTH'({~term[A_WIDTH], term[A_WIDTH-1:0]});
        end else begin : g_next
            assign row = (P_WIDTH'({~term[A_WIDTH], term[A_WIDTH-1:0]}) << (2 * i))
                       | (P_WIDTH'(negate[i-1]) << (2 * i - 2));
        end

        assign rows[i] = row;
    end

    // The last negation bit shares a row with the constants.  The sign
    // correction only has bits from A_WIDTH up, so CONSTANT must leave bit
    // 2 * (DIGITS - 1) clear.
    assign rows[DIGITS] = (P_WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2))
                        | (SIGN_CORRECTION + CONSTANT);

    // -----------------------------------------------------------------------
    // Carry-save reduction to two rows
    // -----------------------------------------------------------------------
    logic [P_WIDTH-1:0] pair_sum;
    logic [P_WIDTH-1:0] pair_carry;

    always_comb begin
        logic [P_WIDTH-1:0] level_rows [ROWS];
        logic [P_WIDTH-1:0] next_rows  [ROWS];
        logic [P_WIDTH-1:0] a;
        logic [P_WIDTH-1:0] b;
        logic [P_WIDTH-1:0] c;
        int                 groups;

        level_rows = rows;
        for (int level = 0; level < LEVELS; level++) begin
            groups = rows_after(ROWS, level) / 3;
            next_rows = level_rows;
            for (int group = 0; group < groups; group++) begin
                a = level_rows[3*group];
                b = level_rows[3*group+1];
                c = level_rows[3*group+2];
                next_rows[2*group]   = a ^ b ^ c;
                next_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
            end
            for (int rest = 0; rest < rows_after(ROWS, level) % 3; rest++) begin
                next_rows[2*groups+rest] = level_rows[3*groups+rest];
            end
            level_rows = next_rows;
        end
        pair_sum   = level_rows[0];
        pair_carry = level_rows[1];
    end

    // -----------------------------------------------------------------------
    // Stage 1: carry-save pair
    // -----------------------------------------------------------------------
    logic                  mid_valid;
    logic [P_WIDTH-1:0]    mid_sum;
    logic [P_WIDTH-1:0]    mid_carry;
    logic [SIDE_WIDTH-1:0] mid_side;
    logic                  mid_clk;

    stch_clock_gate u_gate_mid (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (mid_clk)
    );

    always_ff @(posedge mid_clk) begin
        mid_sum   <= pair_sum;
        mid_carry <= pair_carry;
        mid_side  <= in_side;
    end

    // -----------------------------------------------------------------------
    // Stage 2: carry-propagate add
    // -----------------------------------------------------------------------
    logic out_clk;

    stch_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (mid_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_product <= mid_sum + mid_carry;
        out_side    <= mid_side;
    end

    // -----------------------------------------------------------------------
    // Valid chain
    // -----------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            mid_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            mid_valid <= in_valid;
            out_valid <= mid_valid;
        end
    end

endmodule
