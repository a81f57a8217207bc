// ===========================================================================
// stch_gain_blend.sv : lens gains, coverage and seam blend
// ===========================================================================
module stch_gain_blend (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // job parameters
    input  logic [11:0] gain0,
    input  logic [11:0] gain1,
    input  logic [15:0] theta_max_l0,
    input  logic [15:0] theta_max_l1,
    input  logic [15:0] ring_theta0,
    input  logic [15:0] ring_step,
    input  logic [15:0] feather,
    input  logic [29:0] fill,

    // joined pair
    input  logic        join_valid,
    output logic        join_ready,
    input  logic [29:0] join_texel_l0,
    input  logic [15:0] join_theta_l0,
    input  logic [7:0]  join_col,
    input  logic        join_last,
    input  logic        join_ring,
    input  logic [29:0] join_texel_l1,
    input  logic [15:0] join_theta_l1,

    // offset table read
    output logic [7:0]  blend_col,
    input  logic [4:0]  blend_offset,

    // face texels to the packer
    output logic        pack_valid,
    output logic [29:0] pack_texel,
    output logic        pack_last,
    input  logic        pack_ready,

    // ring samples to the cost unit
    output logic        ring_valid,
    output logic [9:0]  ring_luma0,
    output logic [9:0]  ring_luma1,
    output logic        ring_cover0,
    output logic        ring_cover1,
    output logic        ring_last
);

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------
    // One stall for the whole pipeline.  Ring samples are never held, because
    // the cost unit takes one every cycle.
    logic valid_s0;
    logic valid_s1;
    logic valid_s2;
    logic valid_s3;
    logic valid_s4;
    logic out_valid;
    logic out_ring;
    logic advance;

    assign advance    = !out_valid || out_ring || pack_ready;
    assign join_ready = advance;

    always_ff @(posedge clk) begin
        if (reset) begin
            valid_s0  <= 1'b0;
            valid_s1  <= 1'b0;
            valid_s2  <= 1'b0;
            valid_s3  <= 1'b0;
            valid_s4  <= 1'b0;
            out_valid <= 1'b0;
        end else if (advance) begin
            valid_s0  <= join_valid;
            valid_s1  <= valid_s0;
            valid_s2  <= valid_s1;
            valid_s3  <= valid_s2;
            valid_s4  <= valid_s3;
            out_valid <= valid_s4;
        end
    end

    logic gclk_s0;
    logic gclk_s1;
    logic gclk_s2;
    logic gclk_s3;
    logic gclk_s4;
    logic gclk_s5;

    stch_clock_gate u_gate_s0 (
        .clk         (clk),
        .enable      (advance && join_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_s0)
    );

    stch_clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (advance && valid_s0),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_s1)
    );

    stch_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (advance && valid_s1),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_s2)
    );

    stch_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (advance && valid_s2),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_s3)
    );

    stch_clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (advance && valid_s3),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_s4)
    );

    stch_clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (advance && valid_s4),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_s5)
    );

    // ------------------------------------------------------------------------
    // Carry-save reduction
    // ------------------------------------------------------------------------
    // Reduces the first count rows to a sum row and a carry row with 3:2
    // compressors, {carry, sum}.  Each level takes rows in groups of three
    // from the front and writes the results in place, so no row is
    // overwritten before it is read.  Callers register the pair and add it
    // in the next stage.
    function automatic logic [65:0] carry_save(input logic [10:0][32:0] rows, input int count);
        logic [10:0][32:0] row;
        logic [32:0]       a;
        logic [32:0]       b;
        logic [32:0]       c;
        int                total;
        int                groups;
        int                rest;

        row   = rows;
        total = count;
        for (int level = 0; level < 5; level++) begin
            groups = total / 3;
            rest   = total % 3;
            for (int group = 0; group < 3; group++) begin
                if (group < groups) begin
                    a              = row[3*group];
                    b              = row[3*group+1];
                    c              = row[3*group+2];
                    row[2*group]   = a ^ b ^ c;
                    row[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
                end
            end
            for (int k = 0; k < 2; k++) begin
                if (k < rest) begin
                    row[2*groups+k] = row[3*groups+k];
                end
            end
            total = 2 * groups + rest;
        end
        return {row[1], row[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Static multiples
    // ------------------------------------------------------------------------
    // Products by a static register take radix-4 digits of the other operand
    // and select 0, 1, 2 or 3 times the register, so 3x is kept here.
    // RING_THETA0 + rsh((2o + 1) * RING_STEP, 1) is split into seam_base and
    // o * RING_STEP.  The registers are static during a job.
    logic [1:0][13:0] gain3;
    logic [17:0]      step3;
    logic [17:0]      feather3;
    logic [16:0]      seam_base;

    always_ff @(posedge clk) begin
        gain3[0]  <= {2'b00, gain0} + {1'b0, gain0, 1'b0};
        gain3[1]  <= {2'b00, gain1} + {1'b0, gain1, 1'b0};
        step3     <= {2'b00, ring_step} + {1'b0, ring_step, 1'b0};
        feather3  <= {2'b00, feather} + {1'b0, feather, 1'b0};
        seam_base <= {1'b0, ring_theta0} + ((17'(ring_step) + 17'd1) >> 1);
    end

    // ------------------------------------------------------------------------
    // Stage 0: input register
    // ------------------------------------------------------------------------
    logic [59:0] texel_s0;
    logic [15:0] theta0_s0;
    logic [7:0]  col_s0;
    logic [15:0] theta1_s0;
    logic        last_s0;
    logic        ring_s0;

    always_ff @(posedge gclk_s0) begin
        texel_s0  <= {join_texel_l1, join_texel_l0};
        theta0_s0 <= join_theta_l0;
        col_s0    <= join_col;
        theta1_s0 <= join_theta_l1;
        last_s0   <= join_last;
        ring_s0   <= join_ring;
    end

    // ------------------------------------------------------------------------
    // Stage 1: gain products, coverage, offset lookup
    // ------------------------------------------------------------------------
    // A chroma value C - 512 is taken as sign and magnitude, with the
    // magnitude in one's complement for negative values (~c = |c| - 1).  The
    // missing G joins the sum as one more row, and the rounding constant
    // becomes 511 because rsh rounds a negative product towards +inf.  Only
    // bits 21:10 of a product are used, so the low bits are added here and
    // only their carry is kept.  Component c of lens l is product 3l + c.
    logic [5:0][11:0] gain_sum;
    logic [5:0][11:0] gain_carry;
    logic [5:0]       gain_low_carry;
    logic [5:0]       gain_negative;
    logic [5:0][11:0] gain_sum_s1;
    logic [5:0][11:0] gain_carry_s1;
    logic [5:0]       gain_low_carry_s1;
    logic [5:0]       gain_negative_s1;
    logic [4:0]       offset_s1;
    logic [17:0]      theta_rel_s1;
    logic             cover0_s1;
    logic             cover1_s1;
    logic             last_s1;
    logic             ring_s1;

    assign blend_col = col_s0;

    always_comb begin
        logic [3:0][13:0]  multiple;
        logic [10:0][32:0] rows;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [65:0] pair;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [9:0] value;
        logic [9:0] magnitude;
        logic       negative;

        for (int l = 0; l < 2; l++) begin
            multiple[0] = 14'd0;
            multiple[1] = {2'b00, (l == 0) ? gain0 : gain1};
            multiple[2] = {1'b0, (l == 0) ? gain0 : gain1, 1'b0};
            multiple[3] = gain3[l];

            for (int c = 0; c < 3; c++) begin
                value     = texel_s0[30*l+10*c +: 10];
                negative  = (c != 0) && !value[9];
                magnitude = (c == 0) ? value : {1'b0, value[8:0] ^ {9{negative}}};

                for (int k = 0; k < 11; k++) begin
                    rows[k] = 33'd0;
                end
                for (int k = 0; k < 5; k++) begin
                    rows[k] = 33'(multiple[magnitude[2*k +: 2]]) << (2 * k);
                end
                rows[5] = negative ? 33'(multiple[1]) : 33'd0;
                rows[6] = negative ? 33'd511 : 33'd512;

                pair                   = carry_save(rows, 7);
                gain_sum[3*l+c]        = pair[21:10];
                gain_carry[3*l+c]      = pair[54:43];
                gain_low_carry[3*l+c]  = 1'(({1'b0, pair[9:0]} + {1'b0, pair[42:33]}) >> 10);
                gain_negative[3*l+c]   = negative;
            end
        end
    end

    always_ff @(posedge gclk_s1) begin
        gain_sum_s1       <= gain_sum;
        gain_carry_s1     <= gain_carry;
        gain_low_carry_s1 <= gain_low_carry;
        gain_negative_s1  <= gain_negative;
        offset_s1         <= blend_offset;
        theta_rel_s1      <= {2'b00, theta0_s0} - {1'b0, seam_base};
        cover0_s1         <= (theta0_s0 <= theta_max_l0);
        cover1_s1         <= (theta1_s0 <= theta_max_l1);
        last_s1           <= last_s0;
        ring_s1           <= ring_s0;
    end

    // ------------------------------------------------------------------------
    // Stage 2: gained texels, seam distance
    // ------------------------------------------------------------------------
    // d = theta_0 - theta_s leaves as a sign and a one's complement
    // magnitude, saturated to 17 bits.  Any larger distance gives a product
    // beyond the weight clamp for every FEATHER except 0.
    logic [59:0]      gained;
    logic [3:0][17:0] step_multiple;
    logic [23:0]      seam_dist;
    logic [22:0]      dist_magnitude;
    logic [16:0]      magnitude_s2;
    logic             negative_s2;
    logic [59:0]      gained_s2;
    logic             cover0_s2;
    logic             cover1_s2;
    logic             last_s2;
    logic             ring_s2;

    always_comb begin
        logic [11:0] scaled;

        for (int l = 0; l < 2; l++) begin
            for (int c = 0; c < 3; c++) begin
                scaled = gain_sum_s1[3*l+c] + gain_carry_s1[3*l+c] + 12'(gain_low_carry_s1[3*l+c]);
                if (c == 0) begin
                    gained[30*l +: 10] = (scaled >= 12'd1024) ? 10'd1023 : scaled[9:0];
                end else if (gain_negative_s1[3*l+c]) begin
                    gained[30*l+10*c +: 10] = (scaled >= 12'd512) ? 10'd0 : 10'd512 - scaled[9:0];
                end else begin
                    gained[30*l+10*c +: 10] = (scaled >= 12'd512) ? 10'd1023 : 10'd512 + scaled[9:0];
                end
            end
        end
    end

    assign step_multiple[0] = 18'd0;
    assign step_multiple[1] = {2'b00, ring_step};
    assign step_multiple[2] = {1'b0, ring_step, 1'b0};
    assign step_multiple[3] = step3;

    // theta_rel - m0 - 4 m1 - 16 m2, each subtrahend as its complement + 1
    always_comb begin
        logic [10:0][32:0] rows;
        logic [2:0][23:0]  part;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [65:0] pair;
        /* verilator lint_on UNUSEDSIGNAL */

        part[0] = 24'(step_multiple[offset_s1[1:0]]);
        part[1] = 24'(step_multiple[offset_s1[3:2]]) << 2;
        part[2] = offset_s1[4] ? (24'(ring_step) << 4) : 24'd0;
        for (int k = 0; k < 11; k++) begin
            rows[k] = 33'd0;
        end
        rows[0] = 33'({{6{theta_rel_s1[17]}}, theta_rel_s1});
        rows[1] = 33'(~part[0]);
        rows[2] = 33'(~part[1]);
        rows[3] = 33'(~part[2]);
        rows[4] = 33'd3;
        pair      = carry_save(rows, 5);
        seam_dist = pair[23:0] + pair[56:33];
    end

    assign dist_magnitude = seam_dist[22:0] ^ {23{seam_dist[23]}};

    always_ff @(posedge gclk_s2) begin
        magnitude_s2 <= (dist_magnitude[22:17] != 6'd0) ? 17'h1FFFF : dist_magnitude[16:0];
        negative_s2  <= seam_dist[23];
        gained_s2    <= gained;
        cover0_s2    <= cover0_s1;
        cover1_s2    <= cover1_s1;
        last_s2      <= last_s1;
        ring_s2      <= ring_s1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: feather product, lens difference
    // ------------------------------------------------------------------------
    // |d| * FEATHER + rounding in 11 rows to a carry-save pair.  A negative d
    // adds FEATHER once more for the one's complement and rounds with 2047.
    // Bits 11:0 only give their carry to q, which is added here.
    // The blend w0 * a0 + (32 - w0) * a1 is later formed as
    // 32 * a1 + w0 * (a0 - a1).
    logic [3:0][17:0] feather_multiple;
    logic [20:0]      slope_sum;
    logic [20:0]      slope_carry;
    logic             slope_low_carry;
    logic [32:0]      diff;
    logic [20:0]      slope_sum_s3;
    logic [20:0]      slope_carry_s3;
    logic             slope_low_carry_s3;
    logic             negative_s3;
    logic [32:0]      diff_s3;
    logic [29:0]      base_s3;
    logic             cover0_s3;
    logic             cover1_s3;
    logic             last_s3;
    logic             ring_s3;

    assign feather_multiple[0] = 18'd0;
    assign feather_multiple[1] = {2'b00, feather};
    assign feather_multiple[2] = {1'b0, feather, 1'b0};
    assign feather_multiple[3] = feather3;

    always_comb begin
        logic [10:0][32:0] rows;
        logic [65:0]       pair;

        for (int k = 0; k < 8; k++) begin
            rows[k] = 33'(feather_multiple[magnitude_s2[2*k +: 2]]) << (2 * k);
        end
        rows[8]     = magnitude_s2[16] ? (33'(feather) << 16) : 33'd0;
        rows[9]     = negative_s2 ? 33'(feather) : 33'd0;
        rows[10]    = negative_s2 ? 33'd2047 : 33'd2048;
        pair            = carry_save(rows, 11);
        slope_sum       = pair[32:12];
        slope_carry     = pair[65:45];
        slope_low_carry = 1'(({1'b0, pair[11:0]} + {1'b0, pair[44:33]}) >> 12);

        for (int c = 0; c < 3; c++) begin
            diff[11*c +: 11] = {1'b0, gained_s2[10*c +: 10]} - {1'b0, gained_s2[30+10*c +: 10]};
        end
    end

    always_ff @(posedge gclk_s3) begin
        slope_sum_s3       <= slope_sum;
        slope_carry_s3     <= slope_carry;
        slope_low_carry_s3 <= slope_low_carry;
        negative_s3        <= negative_s2;
        diff_s3            <= diff;
        base_s3            <= gained_s2[59:30];
        cover0_s3          <= cover0_s2;
        cover1_s3          <= cover1_s2;
        last_s3            <= last_s2;
        ring_s3            <= ring_s2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: blend weight
    // ------------------------------------------------------------------------
    // With q = rsh(|d| * FEATHER, 12), w0 is 16 - min(q, 16) for d >= 0 and
    // 16 + min(q, 16) for d < 0.  Ring samples take w0 = 32, so that the
    // blend returns lens 0's luma.
    logic [20:0] slope;
    logic [4:0]  slope_limited;
    logic [5:0]  weight0;
    logic [5:0]  weight0_s4;
    logic [32:0] diff_s4;
    logic [29:0] base_s4;
    logic        fill_s4;
    logic        cover0_s4;
    logic        cover1_s4;
    logic        last_s4;
    logic        ring_s4;

    assign slope         = slope_sum_s3 + slope_carry_s3 + 21'(slope_low_carry_s3);
    assign slope_limited = (slope[20:4] != 17'd0) ? 5'd16 : slope[4:0];

    always_comb begin
        if (ring_s3 || (cover0_s3 && !cover1_s3)) begin
            weight0 = 6'd32;
        end else if (!cover0_s3) begin
            weight0 = 6'd0;
        end else if (negative_s3) begin
            weight0 = 6'd16 + {1'b0, slope_limited};
        end else begin
            weight0 = 6'd16 - {1'b0, slope_limited};
        end
    end

    always_ff @(posedge gclk_s4) begin
        weight0_s4 <= weight0;
        diff_s4    <= diff_s3;
        base_s4    <= base_s3;
        fill_s4    <= !cover0_s3 && !cover1_s3;
        cover0_s4  <= cover0_s3;
        cover1_s4  <= cover1_s3;
        last_s4    <= last_s3;
        ring_s4    <= ring_s3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: blend and output register
    // ------------------------------------------------------------------------
    logic [29:0] blended;
    logic [29:0] out_texel;
    logic        out_last;
    logic        out_cover0;
    logic        out_cover1;

    always_comb begin
        logic [10:0][32:0] rows;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [65:0] pair;
        /* verilator lint_on UNUSEDSIGNAL */

        for (int c = 0; c < 3; c++) begin
            for (int k = 0; k < 11; k++) begin
                rows[k] = 33'd0;
            end
            for (int k = 0; k < 6; k++) begin
                rows[k] = weight0_s4[k] ? (33'($signed(diff_s4[11*c +: 11])) << k) : 33'd0;
            end
            rows[6] = 33'({base_s4[10*c +: 10], 5'd16});
            pair    = carry_save(rows, 7);
            blended[10*c +: 10] = 10'((pair[16:0] + pair[49:33]) >> 5);
        end
    end

    always_ff @(posedge gclk_s5) begin
        if (ring_s4) begin
            out_texel <= {10'd0, base_s4[9:0], blended[9:0]};
        end else if (fill_s4) begin
            out_texel <= fill;
        end else begin
            out_texel <= blended;
        end
        out_last   <= last_s4;
        out_ring   <= ring_s4;
        out_cover0 <= cover0_s4;
        out_cover1 <= cover1_s4;
    end

    assign pack_valid  = out_valid && !out_ring;
    assign pack_texel  = out_texel;
    assign pack_last   = out_last;
    assign ring_valid  = out_valid && out_ring;
    assign ring_luma0  = out_texel[9:0];
    assign ring_luma1  = out_texel[19:10];
    assign ring_cover0 = out_cover0;
    assign ring_cover1 = out_cover1;
    assign ring_last   = out_last;

endmodule
