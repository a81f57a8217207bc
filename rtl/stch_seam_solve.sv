// ===========================================================================
// stch_seam_solve.sv : seam recursion, traceback and gain loop
// ===========================================================================
module stch_seam_solve (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // job parameters
    input  logic         job_start,
    input  logic [1:0]   job_mode,
    input  logic [7:0]   loop_gain,
    input  logic [11:0]  gain0,
    input  logic [11:0]  gain1,
    input  logic [23:0]  sum0,
    input  logic [23:0]  sum1,

    // cost words from the cost unit
    input  logic         cost_we,
    input  logic         cost_sel,
    input  logic [7:0]   cost_addr,
    input  logic [127:0] cost_wdata,

    // traceback writes to the offset table
    output logic         trace_we,
    output logic [5:0]   trace_group,
    output logic [19:0]  trace_data,

    // gain update
    output logic         gain_we,
    output logic [11:0]  gain0_new,
    output logic [11:0]  gain1_new,

    output logic         solve_done
);

    typedef enum logic [2:0] {
        IDLE,
        RECUR,
        ARGMIN,
        TRACE,
        GAIN
    } state_t;

    state_t      state_q;
    logic [7:0]  col_q;
    logic        phase_q;
    logic [5:0]  step_q;
    logic [7:0]  read_col_q;
    logic [7:0]  write_col_q;
    logic        reading_q;
    logic        fetch_q;
    logic        bp_valid_q;
    logic [4:0]  offset_q;
    logic [14:0] group_q;

    logic        cost_read;
    logic        bp_write;
    logic        bp_read;
    logic        record;
    logic        argmin_take;

    assign cost_read = (state_q == RECUR) && !phase_q;
    assign bp_write  = (state_q == RECUR) && phase_q;
    assign bp_read   = (state_q == TRACE) && reading_q;
    assign record    = (state_q == TRACE) && (bp_valid_q || (write_col_q == 8'd0));

    // ------------------------------------------------------------------------
    // Seam macros
    // ------------------------------------------------------------------------
    logic [127:0] cost_rdata [2];
    logic [63:0]  bp_rdata;
    logic [63:0]  bp_wdata;

    stch_sram_256x128 u_cost_0 (
        .clk   (clk),
        .ce    ((cost_we && !cost_sel) || cost_read),
        .we    (cost_we && !cost_sel),
        .addr  (cost_we ? cost_addr : col_q),
        .wdata (cost_wdata),
        .rdata (cost_rdata[0])
    );

    stch_sram_256x128 u_cost_1 (
        .clk   (clk),
        .ce    ((cost_we && cost_sel) || cost_read),
        .we    (cost_we && cost_sel),
        .addr  (cost_we ? cost_addr : col_q),
        .wdata (cost_wdata),
        .rdata (cost_rdata[1])
    );

    stch_sram_256x64 u_seam_bp (
        .clk   (clk),
        .ce    (bp_write || bp_read),
        .we    (bp_write),
        .addr  (bp_write ? col_q : read_col_q),
        .wdata (bp_wdata),
        .rdata (bp_rdata)
    );

    // ------------------------------------------------------------------------
    // Recursion, stage A: neighbour compares
    // ------------------------------------------------------------------------
    // Column c is read and compared in phase 0 and added in phase 1, so the
    // accumulators still hold column c - 1 during both phases.  One compare
    // per adjacent pair gives both "left is smaller" and "right is smaller".
    logic [15:0] total_q [32];
    logic [30:0] pair_up_lt;
    logic [30:0] pair_up_gt;
    logic [31:0] left_lt;
    logic [31:0] right_lt;
    logic [31:0] cross_lt;
    logic [31:0] left_q;
    logic [31:0] right_q;
    logic [31:0] cross_q;
    logic        gclk_flags;

    always_comb begin
        for (int p = 0; p < 31; p++) begin
            pair_up_lt[p] = total_q[p+1] < total_q[p];
            pair_up_gt[p] = total_q[p+1] > total_q[p];
        end
        left_lt  = {pair_up_gt, 1'b0};
        right_lt = {1'b0, pair_up_lt};
        cross_lt = 32'd0;
        for (int o = 1; o < 31; o++) begin
            cross_lt[o] = total_q[o+1] < total_q[o-1];
        end
    end

    stch_clock_gate u_gate_flags (
        .clk         (clk),
        .enable      (cost_read),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_flags)
    );

    // column 0 has no previous column, and clear flags give back-pointer 1
    always_ff @(posedge gclk_flags) begin
        if (col_q == 8'd0) begin
            left_q  <= 32'd0;
            right_q <= 32'd0;
            cross_q <= 32'd0;
        end else begin
            left_q  <= left_lt;
            right_q <= right_lt;
            cross_q <= cross_lt;
        end
    end

    // ------------------------------------------------------------------------
    // Recursion, stage B: select and add
    // ------------------------------------------------------------------------
    // Ties keep o, then o - 1, then o + 1, so "right" wins only when strictly
    // below the winner of o and o - 1.
    logic [31:0] pick_left;
    logic [31:0] pick_right;
    logic [15:0] total_next [32];

    always_comb begin
        logic [15:0] best;
        logic [7:0]  cost;

        for (int o = 0; o < 32; o++) begin
            pick_left[o]  = left_q[o] && !cross_q[o];
            pick_right[o] = left_q[o] ? cross_q[o] : right_q[o];

            if (col_q == 8'd0) begin
                best = 16'd0;
            end else if (pick_right[o]) begin
                best = total_q[(o+1) % 32];
            end else if (pick_left[o]) begin
                best = total_q[(o+31) % 32];
            end else begin
                best = total_q[o];
            end

            cost          = cost_rdata[o / 16][8*(o%16) +: 8];
            total_next[o] = best + {8'd0, cost};

            bp_wdata[2*o +: 2] = {pick_right[o], !pick_left[o] && !pick_right[o]};
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_total
        logic gclk_total;

        stch_clock_gate u_gate_total (
            .clk         (clk),
            .enable      (bp_write),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_total)
        );

        // One register per lane, so that netlist and RTL name its bits alike
        for (genvar k = 0; k < 8; k++) begin : g_lane
            logic [15:0] total_data;

            always_ff @(posedge gclk_total) begin
                total_data <= total_next[8*g+k];
            end

            assign total_q[8*g+k] = total_data;
        end
    end

    // ------------------------------------------------------------------------
    // Argmin of column 255
    // ------------------------------------------------------------------------
    // One candidate a cycle through a 32:1 select, lowest offset on a tie.
    logic [15:0] cand_q;
    logic [4:0]  cand_index_q;
    logic        cand_valid_q;
    logic [15:0] best_q;
    logic        gclk_argmin;

    assign argmin_take = cand_valid_q && ((cand_index_q == 5'd0) || (cand_q < best_q));

    stch_clock_gate u_gate_argmin (
        .clk         (clk),
        .enable      (state_q == ARGMIN),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_argmin)
    );

    always_ff @(posedge gclk_argmin) begin
        cand_q       <= total_q[step_q[4:0]];
        cand_index_q <= step_q[4:0];
        if (argmin_take) begin
            best_q <= cand_q;
        end
    end

    // ------------------------------------------------------------------------
    // Traceback
    // ------------------------------------------------------------------------
    // Back-pointer words are read one a cycle from column 255 down and used
    // two cycles later.  Offsets are written to the table four at a time.
    logic [63:0] bp_q;
    logic [1:0]  bp_step;
    logic        gclk_bp;

    stch_clock_gate u_gate_bp (
        .clk         (clk),
        .enable      (fetch_q),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_bp)
    );

    always_ff @(posedge gclk_bp) begin
        bp_q <= bp_rdata;
    end

    assign bp_step = bp_q[{offset_q, 1'b0} +: 2];

    assign trace_we    = record && (write_col_q[1:0] == 2'd0);
    assign trace_group = write_col_q[7:2];
    assign trace_data  = {group_q, offset_q};

    // ------------------------------------------------------------------------
    // Gain loop
    // ------------------------------------------------------------------------
    // m * LOOP_GAIN is formed by shift and add over eight cycles, most
    // significant bit of LOOP_GAIN first.
    logic [12:0] loop_m;
    logic [12:0] loop_m_q;
    logic [20:0] loop_prod_q;
    logic [12:0] delta;
    logic [12:0] delta_q;
    logic [13:0] gain0_sum;
    logic [13:0] gain1_sum;
    logic        gclk_gain;

    assign loop_m    = 13'(({2'b00, sum1} - {2'b00, sum0} + 26'd4096) >> 13);
    assign delta     = 13'((loop_prod_q + 21'd128) >> 8);
    assign gain0_sum = {2'b00, gain0} + {delta_q[12], delta_q};
    assign gain1_sum = {2'b00, gain1} - {delta_q[12], delta_q};

    stch_clock_gate u_gate_gain (
        .clk         (clk),
        .enable      (state_q == GAIN),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_gain)
    );

    always_ff @(posedge gclk_gain) begin
        if (step_q == 6'd0) begin
            loop_m_q    <= loop_m;
            loop_prod_q <= 21'd0;
        end else if (step_q <= 6'd8) begin
            loop_prod_q <= {loop_prod_q[19:0], 1'b0}
                         + (loop_gain[3'(4'd8 - step_q[3:0])] ? {{8{loop_m_q[12]}}, loop_m_q} : 21'd0);
        end
        if (step_q == 6'd9) begin
            delta_q <= delta;
        end
        if (step_q == 6'd10) begin
            if (gain0_sum[13]) begin
                gain0_new <= 12'd0;
            end else if (gain0_sum[12]) begin
                gain0_new <= 12'd4095;
            end else begin
                gain0_new <= gain0_sum[11:0];
            end
            if (gain1_sum[13]) begin
                gain1_new <= 12'd0;
            end else if (gain1_sum[12]) begin
                gain1_new <= 12'd4095;
            end else begin
                gain1_new <= gain1_sum[11:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            state_q      <= IDLE;
            col_q        <= 8'd0;
            phase_q      <= 1'b0;
            step_q       <= 6'd0;
            read_col_q   <= 8'd0;
            write_col_q  <= 8'd0;
            reading_q    <= 1'b0;
            fetch_q      <= 1'b0;
            bp_valid_q   <= 1'b0;
            cand_valid_q <= 1'b0;
            gain_we      <= 1'b0;
            solve_done   <= 1'b0;
        end else begin
            fetch_q      <= bp_read;
            bp_valid_q   <= fetch_q;
            cand_valid_q <= 1'b0;
            gain_we      <= 1'b0;
            solve_done   <= 1'b0;

            case (state_q)
                IDLE: begin
                    if (job_start && (job_mode == 2'd2)) begin
                        state_q <= RECUR;
                        col_q   <= 8'd0;
                        phase_q <= 1'b0;
                    end
                end

                RECUR: begin
                    phase_q <= !phase_q;
                    if (phase_q) begin
                        col_q <= col_q + 8'd1;
                        if (col_q == 8'd255) begin
                            state_q <= ARGMIN;
                            step_q  <= 6'd0;
                        end
                    end
                end

                ARGMIN: begin
                    step_q       <= step_q + 6'd1;
                    cand_valid_q <= !step_q[5];
                    if (step_q == 6'd32) begin
                        state_q     <= TRACE;
                        read_col_q  <= 8'd255;
                        write_col_q <= 8'd255;
                        reading_q   <= 1'b1;
                    end
                end

                TRACE: begin
                    if (reading_q) begin
                        read_col_q <= read_col_q - 8'd1;
                        if (read_col_q == 8'd1) begin
                            reading_q <= 1'b0;
                        end
                    end
                    if (record) begin
                        write_col_q <= write_col_q - 8'd1;
                        if (write_col_q == 8'd0) begin
                            state_q <= GAIN;
                            step_q  <= 6'd0;
                        end
                    end
                end

                GAIN: begin
                    step_q <= step_q + 6'd1;
                    if (step_q == 6'd10) begin
                        gain_we <= 1'b1;
                    end
                    if (step_q == 6'd11) begin
                        solve_done <= 1'b1;
                        state_q    <= IDLE;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // best offset during the argmin, then the traced offset
    always_ff @(posedge clk) begin
        if (argmin_take) begin
            offset_q <= cand_index_q;
        end else if (record && bp_valid_q) begin
            offset_q <= offset_q + 5'(bp_step) - 5'd1;
        end
        if (record) begin
            group_q <= {group_q[9:0], offset_q};
        end
    end

endmodule
