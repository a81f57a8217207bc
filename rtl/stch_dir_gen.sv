// ===========================================================================
// stch_dir_gen.sv : direction generator with point buffer credits
// ===========================================================================
module stch_dir_gen (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  logic               job_start,
    input  logic [1:0]         job_mode,
    input  logic [7:0]         face_blocks_x,
    input  logic [7:0]         face_blocks_y,

    input  logic [31:0]        origin_x_l0,
    input  logic [31:0]        origin_y_l0,
    input  logic [31:0]        origin_z_l0,
    input  logic [31:0]        step_u_x_l0,
    input  logic [31:0]        step_u_y_l0,
    input  logic [31:0]        step_u_z_l0,
    input  logic [31:0]        step_v_x_l0,
    input  logic [31:0]        step_v_y_l0,
    input  logic [31:0]        step_v_z_l0,
    input  logic [31:0]        origin_x_l1,
    input  logic [31:0]        origin_y_l1,
    input  logic [31:0]        origin_z_l1,
    input  logic [31:0]        step_u_x_l1,
    input  logic [31:0]        step_u_y_l1,
    input  logic [31:0]        step_u_z_l1,
    input  logic [31:0]        step_v_x_l1,
    input  logic [31:0]        step_v_y_l1,
    input  logic [31:0]        step_v_z_l1,

    input  logic               point_credit_l0,
    input  logic               point_credit_l1,

    output logic               gen_valid,
    output logic signed [19:0] gen_x_l0,
    output logic signed [19:0] gen_y_l0,
    output logic signed [19:0] gen_z_l0,
    output logic signed [19:0] gen_x_l1,
    output logic signed [19:0] gen_y_l1,
    output logic signed [19:0] gen_z_l1,
    output logic [2:0]         gen_flags,
    output logic               gen_done
);

    localparam int          COMPONENTS = 6;
    localparam logic [4:0]  CREDITS    = 5'd24;

    // -----------------------------------------------------------------------
    // Credits and issue slot
    // -----------------------------------------------------------------------
    logic       active;
    logic       issue;
    logic [1:0] slot;
    logic [4:0] credit_l0;
    logic [4:0] credit_l1;

    // Points are issued in slot 0 only, so that they enter the mapping
    // pipelines a multiple of three cycles apart.  The lens polynomial's
    // shared multipliers depend on that spacing.
    assign issue = active && !job_start && (slot == 2'd0) && (credit_l0 != '0) && (credit_l1 != '0);

    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 2'd0;
        end else if (slot == 2'd2) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    // Credits are only loaded at reset, so that entries still held from an
    // earlier job are never counted twice.
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_l0 <= CREDITS;
            credit_l1 <= CREDITS;
        end else begin
            credit_l0 <= credit_l0 - 5'(issue) + 5'(point_credit_l0);
            credit_l1 <= credit_l1 - 5'(issue) + 5'(point_credit_l1);
        end
    end

    // -----------------------------------------------------------------------
    // Step selection
    // -----------------------------------------------------------------------
    // Every move is base + first + second.  A job start loads the origin
    // through the same adder.  A row or a block moves back along the face
    // with second = -16U or -16V.
    typedef struct packed {
        logic base_point;
        logic base_line;
        logic base_origin;
        logic first_u;
        logic first_4u;
        logic first_v;
        logic first_16v;
        logic second_u;
        logic second_v;
        logic line_load;
    } select_t;

    localparam select_t SELECT_ORIGIN = '{base_origin: 1'b1, line_load: 1'b1, default: 1'b0};

    function automatic select_t move_select(input logic ring_mode, input logic inner_last,
                                            input logic row_last, input logic block_last);
        select_t result;
        result = '0;
        if (ring_mode && !inner_last) begin
            result.base_point = 1'b1;
            result.first_u    = 1'b1;
        end else if (ring_mode) begin
            result.base_line = 1'b1;
            result.first_v   = 1'b1;
            result.line_load = 1'b1;
        end else if (!inner_last) begin
            result.base_point = 1'b1;
            result.first_4u   = 1'b1;
        end else if (!row_last) begin
            result.base_point = 1'b1;
            result.first_v    = 1'b1;
            result.second_u   = 1'b1;
        end else if (!block_last) begin
            result.base_point = 1'b1;
            result.first_v    = 1'b1;
            result.second_v   = 1'b1;
        end else begin
            result.base_line = 1'b1;
            result.first_16v = 1'b1;
            result.line_load = 1'b1;
        end
        return result;
    endfunction

    // -----------------------------------------------------------------------
    // Point counters
    // -----------------------------------------------------------------------
    // Face mode: inner is k (0..4), row is r, then blocks across and down.
    // Ring mode: inner is the offset (0..31), row is the column.  The end
    // flags and the next move are registered with the counters, because
    // the move selects the accumulator operands of all six components.
    logic       ring;
    logic [4:0] inner;
    logic [3:0] row;
    logic [7:0] block_x;
    logic [7:0] block_y;
    logic       inner_end;
    logic       row_end;
    logic       block_x_end;
    logic       block_y_end;
    logic       last;
    logic       ring_next;
    logic [4:0] inner_next;
    logic [3:0] row_next;
    logic [7:0] block_x_next;
    logic [7:0] block_y_next;
    logic       inner_end_next;
    logic       row_end_next;
    logic       block_x_end_next;
    logic       block_y_end_next;
    select_t    select_q;
    select_t    select;

    assign last = inner_end && row_end && block_x_end && block_y_end;

    always_comb begin
        ring_next        = ring;
        inner_next       = inner;
        row_next         = row;
        block_x_next     = block_x;
        block_y_next     = block_y;
        inner_end_next   = inner_end;
        row_end_next     = row_end;
        block_x_end_next = block_x_end;
        block_y_end_next = block_y_end;
        if (job_start) begin
            ring_next        = (job_mode == 2'd1);
            inner_next       = '0;
            row_next         = '0;
            block_x_next     = '0;
            block_y_next     = '0;
            inner_end_next   = 1'b0;
            row_end_next     = 1'b0;
            block_x_end_next = (job_mode == 2'd1) || (face_blocks_x == 8'd1);
            block_y_end_next = (job_mode == 2'd1) || (face_blocks_y == 8'd1);
        end else if (issue) begin
            if (!inner_end) begin
                inner_next     = inner + 5'd1;
                inner_end_next = ring ? (inner == 5'd30) : (inner == 5'd3);
            end else begin
                inner_next     = '0;
                inner_end_next = 1'b0;
                if (!row_end) begin
                    row_next     = row + 4'd1;
                    row_end_next = (row == 4'd14);
                end else begin
                    row_next     = '0;
                    row_end_next = 1'b0;
                    if (!block_x_end) begin
                        block_x_next     = block_x + 8'd1;
                        block_x_end_next = (block_x + 8'd2 == face_blocks_x);
                    end else begin
                        block_x_next     = '0;
                        block_x_end_next = ring || (face_blocks_x == 8'd1);
                        block_y_next     = block_y + 8'd1;
                        block_y_end_next = ring || (block_y + 8'd2 == face_blocks_y);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            active      <= 1'b0;
            ring        <= 1'b0;
            inner       <= '0;
            row         <= '0;
            block_x     <= '0;
            block_y     <= '0;
            inner_end   <= 1'b0;
            row_end     <= 1'b0;
            block_x_end <= 1'b0;
            block_y_end <= 1'b0;
            select_q    <= '0;
        end else begin
            if (job_start) begin
                active <= (job_mode == 2'd0) || (job_mode == 2'd1);
            end else if (issue && last) begin
                active <= 1'b0;
            end
            ring        <= ring_next;
            inner       <= inner_next;
            row         <= row_next;
            block_x     <= block_x_next;
            block_y     <= block_y_next;
            inner_end   <= inner_end_next;
            row_end     <= row_end_next;
            block_x_end <= block_x_end_next;
            block_y_end <= block_y_end_next;
            select_q    <= move_select(ring_next, inner_end_next, row_end_next, block_x_end_next);
        end
    end

    assign select = job_start ? SELECT_ORIGIN : select_q;

    // -----------------------------------------------------------------------
    // Move timing
    // -----------------------------------------------------------------------
    // Each accumulator is split at bit 16 to keep the carry chain short.  The
    // low half makes a move in the cycle of its event (job start or issue),
    // and the high half makes the same move one cycle later with the low
    // half's carries.
    logic    event_now;
    logic    event_late;
    select_t select_late;
    logic    select_clk;

    assign event_now = job_start || issue;

    stch_clock_gate u_gate_select (
        .clk         (clk),
        .enable      (event_now),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always_ff @(posedge select_clk) begin
        select_late <= select;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            event_late <= 1'b0;
        end else begin
            event_late <= event_now;
        end
    end

    // -----------------------------------------------------------------------
    // Direction accumulators
    // -----------------------------------------------------------------------
    logic [31:0] origin [COMPONENTS];
    logic [31:0] step_u [COMPONENTS];
    logic [31:0] step_v [COMPONENTS];
    logic [15:0] point_low  [COMPONENTS];
    logic [15:0] point_high [COMPONENTS];
    logic        low_clk;
    logic        low_line_clk;
    logic        high_clk;
    logic        high_line_clk;

    assign origin[0] = origin_x_l0;
    assign origin[1] = origin_y_l0;
    assign origin[2] = origin_z_l0;
    assign origin[3] = origin_x_l1;
    assign origin[4] = origin_y_l1;
    assign origin[5] = origin_z_l1;
    assign step_u[0] = step_u_x_l0;
    assign step_u[1] = step_u_y_l0;
    assign step_u[2] = step_u_z_l0;
    assign step_u[3] = step_u_x_l1;
    assign step_u[4] = step_u_y_l1;
    assign step_u[5] = step_u_z_l1;
    assign step_v[0] = step_v_x_l0;
    assign step_v[1] = step_v_y_l0;
    assign step_v[2] = step_v_z_l0;
    assign step_v[3] = step_v_x_l1;
    assign step_v[4] = step_v_y_l1;
    assign step_v[5] = step_v_z_l1;

    stch_clock_gate u_gate_low (
        .clk         (clk),
        .enable      (event_now),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    stch_clock_gate u_gate_low_line (
        .clk         (clk),
        .enable      (event_now && select.line_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (low_line_clk)
    );

    stch_clock_gate u_gate_high (
        .clk         (clk),
        .enable      (event_late),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
    );

    stch_clock_gate u_gate_high_line (
        .clk         (clk),
        .enable      (event_late && select_late.line_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (high_line_clk)
    );

    for (genvar c = 0; c < COMPONENTS; c++) begin : g_component
        logic [15:0] first_low;
        logic [15:0] second_low;
        logic [15:0] first_high;
        logic [15:0] second_high;

        assign first_low   = ({16{select.first_u}} & step_u[c][15:0])
                           | ({16{select.first_4u}} & {step_u[c][13:0], 2'b00})
                           | ({16{select.first_v}} & step_v[c][15:0])
                           | ({16{select.first_16v}} & {step_v[c][11:0], 4'b0000});
        assign second_low  = ({16{select.second_u}} & ~{step_u[c][11:0], 4'b0000})
                           | ({16{select.second_v}} & ~{step_v[c][11:0], 4'b0000});

        assign first_high  = ({16{select_late.first_u}} & step_u[c][31:16])
                           | ({16{select_late.first_4u}} & step_u[c][29:14])
                           | ({16{select_late.first_v}} & step_v[c][31:16])
                           | ({16{select_late.first_16v}} & step_v[c][27:12]);
        assign second_high = ({16{select_late.second_u}} & ~step_u[c][27:12])
                           | ({16{select_late.second_v}} & ~step_v[c][27:12]);

        // low half: carry-save row with the +1 of the negation in the free
        // carry bit, then a 16-bit add whose carry goes to the high half
        logic [15:0] low_q;
        logic [15:0] low_line_q;
        logic [15:0] low_base;
        logic [15:0] low_sum;
        logic [15:0] low_majority;
        logic [16:0] low_next;
        logic [1:0]  carry_q;

        assign low_base     = ({16{select.base_point}} & low_q)
                            | ({16{select.base_line}} & low_line_q)
                            | ({16{select.base_origin}} & origin[c][15:0]);
        assign low_sum      = low_base ^ first_low ^ second_low;
        assign low_majority = (low_base & first_low)
                            | (low_base & second_low)
                            | (first_low & second_low);
        assign low_next     = 17'(low_sum) + 17'({low_majority[14:0], select.second_u || select.second_v});

        always_ff @(posedge low_clk) begin
            low_q   <= low_next[15:0];
            carry_q <= {low_majority[15], low_next[16]};
        end

        always_ff @(posedge low_line_clk) begin
            low_line_q <= low_next[15:0];
        end

        // high half: the same move one cycle later
        logic [15:0] high_q;
        logic [15:0] high_line_q;
        logic [15:0] high_base;
        logic [15:0] high_sum;
        logic [14:0] high_majority;
        logic [15:0] high_next;

        assign high_base     = ({16{select_late.base_point}} & high_q)
                             | ({16{select_late.base_line}} & high_line_q)
                             | ({16{select_late.base_origin}} & origin[c][31:16]);
        assign high_sum      = high_base ^ first_high ^ second_high;
        assign high_majority = (high_base[14:0] & first_high[14:0])
                             | (high_base[14:0] & second_high[14:0])
                             | (first_high[14:0] & second_high[14:0]);
        assign high_next     = high_sum + {high_majority, carry_q[1]} + 16'(carry_q[0]);

        always_ff @(posedge high_clk) begin
            high_q <= high_next;
        end

        always_ff @(posedge high_line_clk) begin
            high_line_q <= high_next;
        end

        assign point_low[c]  = low_q;
        assign point_high[c] = high_q;
    end

    // -----------------------------------------------------------------------
    // Output rounding
    // -----------------------------------------------------------------------
    // An issued point's low half is taken in the issue cycle and its high
    // half in the next, once the high half has caught up.  sat_20(rsh(d, 12))
    // only saturates when d[31:12] is already 0x7FFFF.
    logic        issue_late;
    logic        capture_clk;
    logic [2:0]  flags_late;
    logic        output_clk;
    logic [19:0] rounded [COMPONENTS];

    stch_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (issue),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    for (genvar c = 0; c < COMPONENTS; c++) begin : g_round
        logic [4:0]  low_bits_q;
        logic [19:0] upper;
        logic        increment;

        always_ff @(posedge capture_clk) begin
            low_bits_q <= point_low[c][15:11];
        end

        assign upper      = {point_high[c], low_bits_q[4:1]};
        assign increment  = low_bits_q[0] && (upper != 20'h7FFFF);
        assign rounded[c] = upper + 20'(increment);
    end

    always_ff @(posedge capture_clk) begin
        flags_late <= {last, ring, !ring && (inner == '0)};
    end

    stch_clock_gate u_gate_output (
        .clk         (clk),
        .enable      (issue_late),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        gen_x_l0  <= rounded[0];
        gen_y_l0  <= rounded[1];
        gen_z_l0  <= rounded[2];
        gen_x_l1  <= rounded[3];
        gen_y_l1  <= rounded[4];
        gen_z_l1  <= rounded[5];
        gen_flags <= flags_late;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            issue_late <= 1'b0;
            gen_valid  <= 1'b0;
            gen_done   <= 1'b0;
        end else begin
            issue_late <= issue;
            gen_valid  <= issue_late;
            gen_done   <= gen_valid && gen_flags[2];
        end
    end

endmodule
