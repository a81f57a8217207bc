// ===========================================================================
// stch_out_pack.sv : texel packing and AXI write master
// ===========================================================================
module stch_out_pack (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // job parameters
    input  logic         job_start,
    input  logic [7:0]   face_blocks_x,
    input  logic [31:0]  out_base,
    input  logic [31:0]  out_stride,

    // texel stream
    input  logic         pack_valid,
    input  logic [29:0]  pack_texel,
    input  logic         pack_last,
    output logic         pack_ready,

    // AXI4 write master
    output logic [31:0]  awaddr,
    output logic [7:0]   awlen,
    output logic [2:0]   awsize,
    output logic [1:0]   awburst,
    output logic         awvalid_q,
    input  logic         awready,
    output logic [127:0] wdata,
    output logic [15:0]  wstrb,
    output logic         wlast,
    output logic         wvalid_q,
    input  logic         wready,
    input  logic [1:0]   bresp,
    input  logic         bvalid,
    output logic         bready_q,

    // status
    output logic         wr_error,
    output logic         face_done
);

    // ------------------------------------------------------------------------
    // Fixed burst shape
    // ------------------------------------------------------------------------
    assign awlen   = 8'd3;
    assign awsize  = 3'd4;
    assign awburst = 2'd1;
    assign wstrb   = 16'hFFFF;

    // ------------------------------------------------------------------------
    // Stream position
    // ------------------------------------------------------------------------
    logic       take;
    logic       row_end;
    logic       last_block;
    logic [3:0] texel_q;
    logic [3:0] row_q;
    logic [7:0] block_x_q;
    logic       fill_slot_q;
    logic       last_seen_q;
    logic [1:0] slot_full_q;
    logic       done_now;

    assign pack_ready = !slot_full_q[fill_slot_q];
    assign take       = pack_valid && pack_ready;
    assign row_end    = take && ((texel_q == 4'd15) || pack_last);
    assign last_block = (block_x_q == face_blocks_x - 8'd1);

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            texel_q     <= 4'd0;
            row_q       <= 4'd0;
            block_x_q   <= 8'd0;
            fill_slot_q <= 1'b0;
            last_seen_q <= 1'b0;
        end else begin
            if (take) begin
                texel_q <= texel_q + 4'd1;
            end
            if (take && pack_last) begin
                last_seen_q <= 1'b1;
            end else if (done_now) begin
                last_seen_q <= 1'b0;
            end
            if (row_end) begin
                texel_q     <= 4'd0;
                fill_slot_q <= !fill_slot_q;
                row_q       <= row_q + 4'd1;
                if (row_q == 4'd15) begin
                    block_x_q <= last_block ? 8'd0 : block_x_q + 8'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block row address
    // ------------------------------------------------------------------------
    // OUT_BASE + j * OUT_STRIDE + 64 * bx, kept as three running addresses so
    // that one adder serves the next row, the next block and the next band.
    logic [31:0] row_addr_q;
    logic [31:0] block_addr_q;
    logic [31:0] band_addr_q;
    logic [31:0] addr_from;
    logic [31:0] addr_step;
    logic [31:0] addr_next;
    logic        gclk_addr;

    always_comb begin
        if (row_q != 4'd15) begin
            addr_from = row_addr_q;
            addr_step = out_stride;
        end else if (!last_block) begin
            addr_from = block_addr_q;
            addr_step = 32'd64;
        end else begin
            addr_from = band_addr_q;
            addr_step = {out_stride[27:0], 4'd0};
        end
        addr_next = addr_from + addr_step;
    end

    stch_clock_gate u_gate_addr (
        .clk         (clk),
        .enable      (job_start || row_end),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_addr)
    );

    always_ff @(posedge gclk_addr) begin
        if (job_start) begin
            row_addr_q   <= out_base;
            block_addr_q <= out_base;
            band_addr_q  <= out_base;
        end else begin
            row_addr_q <= addr_next;
            if (row_q == 4'd15) begin
                block_addr_q <= addr_next;
            end
            if (row_q == 4'd15 && last_block) begin
                band_addr_q <= addr_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Burst buffer, two block rows
    // ------------------------------------------------------------------------
    logic [29:0] lane_q [2][16];
    logic [31:0] slot_addr_q [2];

    for (genvar s = 0; s < 2; s++) begin : g_slot
        logic        gclk_slot_addr;
        logic [31:0] addr_data;

        stch_clock_gate u_gate_slot_addr (
            .clk         (clk),
            .enable      (row_end && (fill_slot_q == 1'(s))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_slot_addr)
        );

        always_ff @(posedge gclk_slot_addr) begin
            addr_data <= row_addr_q;
        end

        assign slot_addr_q[s] = addr_data;

        for (genvar t = 0; t < 16; t++) begin : g_lane
            logic        gclk_lane;
            logic [29:0] lane_data;

            stch_clock_gate u_gate_lane (
                .clk         (clk),
                .enable      (take && (fill_slot_q == 1'(s)) && (texel_q == 4'(t))),
                .reset       (reset),
                .test_enable (scan_en),
                .gated_clk   (gclk_lane)
            );

            always_ff @(posedge gclk_lane) begin
                lane_data <= pack_texel;
            end

            assign lane_q[s][t] = lane_data;
        end
    end

    // ------------------------------------------------------------------------
    // Slot and burst state
    // ------------------------------------------------------------------------
    // AWREADY and WREADY only enable the loads of the AW and W output
    // registers.  A master that saw them a cycle late would hold an accepted
    // beat on the bus for one more cycle, and a ready slave would take it twice.
    // A slot's beats follow once its address has been presented, since a
    // slave may wait for WVALID before it raises AWREADY.
    logic       aw_slot_q;
    logic [1:0] aw_issued_q;
    logic [4:0] outstanding_q;
    logic       w_slot_q;
    logic [1:0] w_beat_q;
    logic       b_take_q;
    logic [1:0] bresp_q;
    logic       aw_avail;
    logic       aw_load;
    logic       w_avail;
    logic       w_load;
    logic       release_slot;

    assign aw_avail     = slot_full_q[aw_slot_q] && !aw_issued_q[aw_slot_q]
                       && (outstanding_q != 5'd16);
    assign aw_load      = aw_avail && (!awvalid_q || awready);
    assign w_avail      = aw_issued_q[w_slot_q];
    assign w_load       = w_avail && (!wvalid_q || wready);
    assign release_slot = w_load && (w_beat_q == 2'd3);

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_full_q   <= 2'b00;
            aw_slot_q     <= 1'b0;
            aw_issued_q   <= 2'b00;
            outstanding_q <= 5'd0;
            w_slot_q      <= 1'b0;
            w_beat_q      <= 2'd0;
            awvalid_q     <= 1'b0;
            wvalid_q      <= 1'b0;
        end else begin
            if (row_end) begin
                slot_full_q[fill_slot_q] <= 1'b1;
            end
            if (release_slot) begin
                slot_full_q[w_slot_q] <= 1'b0;
                aw_issued_q[w_slot_q] <= 1'b0;
                w_slot_q              <= !w_slot_q;
            end
            if (aw_load) begin
                aw_issued_q[aw_slot_q] <= 1'b1;
                aw_slot_q              <= !aw_slot_q;
            end
            if (aw_load && !b_take_q) begin
                outstanding_q <= outstanding_q + 5'd1;
            end else if (!aw_load && b_take_q) begin
                outstanding_q <= outstanding_q - 5'd1;
            end
            if (w_load) begin
                w_beat_q <= w_beat_q + 2'd1;
            end
            if (!awvalid_q || awready) begin
                awvalid_q <= aw_avail;
            end
            if (!wvalid_q || wready) begin
                wvalid_q <= w_avail;
            end
        end
    end

    // ------------------------------------------------------------------------
    // AW and W output registers
    // ------------------------------------------------------------------------
    logic [31:0] awaddr_q;
    logic [29:0] wlane_q [4];
    logic        wlast_q;
    logic        gclk_aw;
    logic        gclk_w;

    stch_clock_gate u_gate_aw (
        .clk         (clk),
        .enable      (aw_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_aw)
    );

    stch_clock_gate u_gate_w (
        .clk         (clk),
        .enable      (w_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_w)
    );

    always_ff @(posedge gclk_aw) begin
        awaddr_q <= slot_addr_q[aw_slot_q];
    end

    always_ff @(posedge gclk_w) begin
        for (int m = 0; m < 4; m++) begin
            wlane_q[m] <= lane_q[w_slot_q][{w_beat_q, 2'(m)}];
        end
        wlast_q <= (w_beat_q == 2'd3);
    end

    assign awaddr = awaddr_q;
    assign wdata  = {2'b00, wlane_q[3], 2'b00, wlane_q[2], 2'b00, wlane_q[1], 2'b00, wlane_q[0]};
    assign wlast  = wlast_q;

    // ------------------------------------------------------------------------
    // Write responses
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (reset) begin
            bready_q <= 1'b0;
            b_take_q <= 1'b0;
        end else begin
            bready_q <= 1'b1;
            b_take_q <= bvalid && bready_q;
        end
    end

    always_ff @(posedge clk) begin
        bresp_q <= bresp;
    end

    assign wr_error = b_take_q && (bresp_q != 2'b00);

    // ------------------------------------------------------------------------
    // Job completion
    // ------------------------------------------------------------------------
    assign done_now = last_seen_q && (slot_full_q == 2'b00) && !awvalid_q && !wvalid_q
                   && (outstanding_q == 5'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            face_done <= 1'b0;
        end else begin
            face_done <= done_now;
        end
    end

endmodule
