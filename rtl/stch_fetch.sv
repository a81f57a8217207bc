// ===========================================================================
// stch_fetch.sv : AXI read master and tile fill routing
// ===========================================================================
module stch_fetch (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [7:0]   frame_w,
    input  logic [31:0]  frame_base_l0,
    input  logic [31:0]  frame_base_l1,

    // tile requests
    input  logic         req_valid_l0,
    output logic         req_ready_l0,
    input  logic [7:0]   req_tx_l0,
    input  logic [7:0]   req_ty_l0,
    input  logic [4:0]   req_slot_l0,
    input  logic         req_valid_l1,
    output logic         req_ready_l1,
    input  logic [7:0]   req_tx_l1,
    input  logic [7:0]   req_ty_l1,
    input  logic [4:0]   req_slot_l1,

    // AXI4 read master
    output logic [31:0]  axi_rd_araddr,
    output logic [7:0]   axi_rd_arlen,
    output logic [2:0]   axi_rd_arsize,
    output logic [1:0]   axi_rd_arburst,
    output logic         arvalid_q,
    input  logic         axi_rd_arready,
    input  logic [127:0] axi_rd_rdata,
    input  logic [1:0]   axi_rd_rresp,
    input  logic         axi_rd_rvalid,
    output logic         rready_q,

    // tile cache fills
    output logic         fill_valid_l0,
    input  logic         fill_ready_l0,
    output logic         fill_valid_l1,
    input  logic         fill_ready_l1,
    output logic [127:0] fill_data,
    output logic [4:0]   fill_slot,
    output logic [3:0]   fill_beat,

    output logic         rd_error
);

    // =======================================================================
    // Request arbitration
    // =======================================================================
    logic       list_ready;
    logic       address_busy;
    logic       grant_l0;
    logic       grant_l1;
    logic       grant;
    logic       last_lens;
    logic       request_clk;
    logic       lens;
    logic [7:0] tile_tx;
    logic [7:0] tile_ty;
    logic [4:0] grant_slot;

    assign grant_l0 = req_valid_l0 & (!req_valid_l1 | last_lens);
    assign grant_l1 = req_valid_l1 & (!req_valid_l0 | !last_lens);

    assign req_ready_l0 = !address_busy & list_ready & grant_l0;
    assign req_ready_l1 = !address_busy & list_ready & grant_l1;
    assign grant        = req_ready_l0 | req_ready_l1;
    assign grant_slot   = grant_l1 ? req_slot_l1 : req_slot_l0;

    always_ff @(posedge clk) begin
        if (reset) begin
            last_lens <= 1'b0;
        end else if (grant) begin
            last_lens <= grant_l1;
        end
    end

    stch_clock_gate u_gate_request (
        .clk         (clk),
        .enable      (grant),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
        lens    <= grant_l1;
        tile_tx <= grant_l1 ? req_tx_l1 : req_tx_l0;
        tile_ty <= grant_l1 ? req_ty_l1 : req_ty_l0;
    end

    // =======================================================================
    // Address, one burst at a time
    // =======================================================================
    // FRAME_BASE + 256 * (ty * FRAME_W + tx) over three stages: two 4 x 8
    // partial products, the tile index, then the address register.
    logic        stage_product;
    logic        stage_index;
    logic        stage_address;
    logic        product_clk;
    logic        index_clk;
    logic        address_clk;
    logic [11:0] product_low;
    logic [11:0] product_high;
    logic [15:0] tile_index;
    logic [23:0] frame_base;
    logic [23:0] address_high;

    assign address_busy = stage_product | stage_index | stage_address | arvalid_q;

    // Once arvalid is up, only the handshake edge may drop it, so arready
    // feeds this one flop directly. A captured arready would arrive a cycle
    // late and either repeat or drop an address.
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_product <= 1'b0;
            stage_index   <= 1'b0;
            stage_address <= 1'b0;
            arvalid_q     <= 1'b0;
        end else begin
            stage_product <= grant;
            stage_index   <= stage_product;
            stage_address <= stage_index;
            arvalid_q     <= stage_address | (arvalid_q & !axi_rd_arready);
        end
    end

    stch_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (stage_product),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_low  <= tile_ty[3:0] * frame_w;
        product_high <= tile_ty[7:4] * frame_w;
    end

    stch_clock_gate u_gate_index (
        .clk         (clk),
        .enable      (stage_index),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        tile_index <= {4'd0, product_low} + {product_high, 4'd0} + {8'd0, tile_tx};
    end

    assign frame_base = lens ? frame_base_l1[31:8] : frame_base_l0[31:8];

    stch_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (stage_address),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address_high <= frame_base + {8'd0, tile_index};
    end

    // tiles are 256-byte aligned, burst shape is fixed
    assign axi_rd_araddr  = {address_high, 8'h00};
    assign axi_rd_arlen   = 8'd15;
    assign axi_rd_arsize  = 3'd4;
    assign axi_rd_arburst = 2'd1;

    // =======================================================================
    // Outstanding bursts
    // =======================================================================
    // Bursts return in order, so the list is a FIFO of {lens, slot}. An
    // entry is taken at the grant and freed by the burst's last fill, so at
    // most 16 bursts are ever outstanding.
    logic       list_valid;
    logic       list_pop;
    logic       head_lens;
    logic [4:0] head_slot;

    stch_fifo #(
        .WIDTH (6),
        .DEPTH (16)
    ) u_burst_list (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (grant),
        .push_ready (list_ready),
        .push_data  ({grant_l1, grant_slot}),
        .pop_valid  (list_valid),
        .pop_ready  (list_pop),
        .pop_data   ({head_lens, head_slot}),
        .count      ()
    );

    // =======================================================================
    // Read data capture
    // =======================================================================
    logic         rvalid_q;
    logic         rready_seen;
    logic         capture_clk;
    logic [127:0] rdata_q;
    logic [1:0]   rresp_q;
    logic         beat_new;
    logic         capture_held;
    logic         capture_valid;
    logic         capture_move;

    always_ff @(posedge clk) begin
        if (reset) begin
            rvalid_q    <= 1'b0;
            rready_seen <= 1'b0;
        end else begin
            rvalid_q    <= axi_rd_rvalid;
            rready_seen <= rready_q;
        end
    end

    // the capture register only loads while rready is up
    stch_clock_gate u_gate_capture (
        .clk         (clk),
        .enable      (rready_q),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rdata_q <= axi_rd_rdata;
        rresp_q <= axi_rd_rresp;
    end

    // a beat was taken at the edge that captured it
    assign beat_new      = rvalid_q & rready_seen;
    assign capture_valid = beat_new | capture_held;

    always_ff @(posedge clk) begin
        if (reset) begin
            capture_held <= 1'b0;
            rd_error     <= 1'b0;
        end else begin
            capture_held <= capture_valid & !capture_move;
            rd_error     <= beat_new & (rresp_q != 2'd0);
        end
    end

    // =======================================================================
    // Skid buffer
    // =======================================================================
    // rready reaches the interconnect a cycle after it is decided, and the
    // beat taken under it is seen a cycle later still. rready is therefore
    // raised only when the capture register and the two-entry buffer can
    // take every beat that may still arrive, so the capture register never
    // has to hold a beat while rready is up.
    logic         skid_valid;
    logic         skid_ready;
    logic         skid_pop;
    logic [127:0] skid_data;
    logic [1:0]   skid_level;
    logic [1:0]   skid_next;
    logic         capture_next;
    logic         fill_ready;

    assign capture_move = capture_valid & skid_ready;

    stch_fifo #(
        .WIDTH (128),
        .DEPTH (2)
    ) u_skid (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (capture_valid),
        .push_ready (skid_ready),
        .push_data  (rdata_q),
        .pop_valid  (skid_valid),
        .pop_ready  (skid_pop),
        .pop_data   (skid_data),
        .count      (skid_level)
    );

    assign skid_next    = skid_level + {1'b0, capture_move} - {1'b0, skid_pop};
    assign capture_next = rready_q | (capture_valid & !capture_move);

    always_ff @(posedge clk) begin
        if (reset) begin
            rready_q <= 1'b0;
        end else begin
            rready_q <= ({1'b0, skid_next} + {2'b00, capture_next}) <= 3'd2;
        end
    end

    // =======================================================================
    // Fill routing
    // =======================================================================
    logic [3:0] beat_count;

    assign fill_valid_l0 = skid_valid & list_valid & !head_lens;
    assign fill_valid_l1 = skid_valid & list_valid & head_lens;
    assign fill_ready    = head_lens ? fill_ready_l1 : fill_ready_l0;
    assign fill_data     = skid_data;
    assign fill_slot     = head_slot;
    assign fill_beat     = beat_count;

    assign skid_pop = skid_valid & list_valid & fill_ready;
    assign list_pop = skid_pop & (beat_count == 4'd15);

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_count <= 4'd0;
        end else if (skid_pop) begin
            beat_count <= beat_count + 4'd1;
        end
    end

endmodule
