// ===========================================================================
// stch_bilinear.sv : bilinear filter of one lens
// ===========================================================================
module stch_bilinear #(
    parameter int SIDE_WIDTH = 34
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,

    // register-file read and window sideband
    input  logic                  rd_valid,
    input  logic [29:0]           rd_data_p00,
    input  logic [29:0]           rd_data_p10,
    input  logic [29:0]           rd_data_p01,
    input  logic [29:0]           rd_data_p11,
    input  logic [4:0]            fx,
    input  logic [4:0]            fy,
    input  logic [SIDE_WIDTH-1:0] side,

    // filtered texel to the join
    output logic                  filt_valid,
    output logic [29:0]           filt_texel,
    output logic [SIDE_WIDTH-1:0] filt_side
);

    // (32 - w) * a + w * b as a sum of one row per weight bit, each row
    // taking b where the bit is set and a where it is clear, plus a
    function automatic logic [14:0] lerp_row(input logic [9:0] a, input logic [9:0] b, input logic [4:0] w);
        logic [14:0] sum;
        sum = 15'(a);
        for (int j = 0; j < 5; j++) begin
            sum = sum + (15'(w[j] ? b : a) << j);
        end
        return sum;
    endfunction

    // 3:2 compressor, {sum, carry}
    function automatic logic [39:0] carry_save(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
        logic [19:0] sum;
        logic [19:0] carry;
        sum   = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;
        return {sum, carry};
    endfunction

    // The same rows down the column with the rounding constant of the
    // >> 10, reduced to a sum and carry pair. The carry-propagate add
    // follows in the next stage.
    function automatic logic [39:0] lerp_column(input logic [14:0] a, input logic [14:0] b, input logic [4:0] w);
        logic [19:0] row [7];
        logic [39:0] level1;
        logic [39:0] level2;
        logic [39:0] level3;
        logic [39:0] level4;
        logic [39:0] level5;
        row[0] = 20'(a);
        row[1] = 20'd512;
        for (int j = 0; j < 5; j++) begin
            row[j + 2] = 20'(w[j] ? b : a) << j;
        end
        level1 = carry_save(row[0], row[1], row[2]);
        level2 = carry_save(row[3], row[4], row[5]);
        level3 = carry_save(level1[39:20], level1[19:0], level2[39:20]);
        level4 = carry_save(level3[39:20], level3[19:0], level2[19:0]);
        level5 = carry_save(level4[39:20], level4[19:0], row[6]);
        return level5;
    endfunction

    // =======================================================================
    // Filter input register
    // =======================================================================
    logic                  in_valid;
    logic [29:0]           in_p00;
    logic [29:0]           in_p10;
    logic [29:0]           in_p01;
    logic [29:0]           in_p11;
    logic [4:0]            in_fx;
    logic [4:0]            in_fy;
    logic [SIDE_WIDTH-1:0] in_side;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rd_valid;
        end
    end

    logic gclk_in;

    stch_clock_gate u_gate_in (
        .clk         (clk),
        .enable      (rd_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_in)
    );

    always_ff @(posedge gclk_in) begin
        in_p00  <= rd_data_p00;
        in_p10  <= rd_data_p10;
        in_p01  <= rd_data_p01;
        in_p11  <= rd_data_p11;
        in_fx   <= fx;
        in_fy   <= fy;
        in_side <= side;
    end

    // =======================================================================
    // Horizontal stage
    // =======================================================================
    logic                  row_valid;
    logic [14:0]           row_top    [3];
    logic [14:0]           row_bottom [3];
    logic [4:0]            row_fy;
    logic [SIDE_WIDTH-1:0] row_side;

    always_ff @(posedge clk) begin
        if (reset) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= in_valid;
        end
    end

    logic gclk_row;

    stch_clock_gate u_gate_row (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_row)
    );

    always_ff @(posedge gclk_row) begin
        for (int c = 0; c < 3; c++) begin
            row_top[c]    <= lerp_row(in_p00[10*c +: 10], in_p10[10*c +: 10], in_fx);
            row_bottom[c] <= lerp_row(in_p01[10*c +: 10], in_p11[10*c +: 10], in_fx);
        end
        row_fy   <= in_fy;
        row_side <= in_side;
    end

    // =======================================================================
    // Vertical stage
    // =======================================================================
    logic                  pair_valid;
    logic [19:0]           pair_sum   [3];
    logic [19:0]           pair_carry [3];
    logic [SIDE_WIDTH-1:0] pair_side;

    always_ff @(posedge clk) begin
        if (reset) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= row_valid;
        end
    end

    logic gclk_pair;

    stch_clock_gate u_gate_pair (
        .clk         (clk),
        .enable      (row_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_pair)
    );

    always_ff @(posedge gclk_pair) begin
        for (int c = 0; c < 3; c++) begin
            {pair_sum[c], pair_carry[c]} <= lerp_column(row_top[c], row_bottom[c], row_fy);
        end
        pair_side <= row_side;
    end

    // =======================================================================
    // Output stage
    // =======================================================================
    always_ff @(posedge clk) begin
        if (reset) begin
            filt_valid <= 1'b0;
        end else begin
            filt_valid <= pair_valid;
        end
    end

    logic gclk_out;

    stch_clock_gate u_gate_out (
        .clk         (clk),
        .enable      (pair_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_out)
    );

    always_ff @(posedge gclk_out) begin
        for (int c = 0; c < 3; c++) begin
            filt_texel[10*c +: 10] <= 10'((pair_sum[c] + pair_carry[c]) >> 10);
        end
        filt_side <= pair_side;
    end

endmodule
