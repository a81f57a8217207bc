// ===========================================================================
// stch_cfg_port.sv : register port handshake and interrupt, cfg_clk side
// ===========================================================================
module stch_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_reset,
    input  logic        cfg_reset_n_async,
    input  logic        scan_en,
    input  logic        core_reset_n_async,

    // register port
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        cfg_irq,

    // crossing to the register bank
    output logic        xfer_req,
    output logic        xfer_we,
    output logic [7:0]  xfer_addr,
    output logic [31:0] xfer_wdata,
    input  logic        xfer_ack,
    input  logic [31:0] xfer_rdata,
    input  logic        irq_level
);

    // -----------------------------------------------------------------------
    // Register crossing
    // -----------------------------------------------------------------------
    // Four-phase level handshake with the register bank in core_clk:
    //   1. With xfer_req low and ack_seen low, a request loads xfer_we,
    //      xfer_addr and xfer_wdata and raises xfer_req at the same edge.
    //   2. The bank synchronizes xfer_req, copies the held fields, performs
    //      the access, loads its read data and then raises xfer_ack.
    //   3. When ack_seen rises while core_running is high, cfg_rdata is
    //      loaded from the bank's held read data, cfg_ack rises and xfer_req
    //      falls.
    //   4. The bank sees xfer_req low and lowers xfer_ack.  cfg_ack stays up
    //      until cfg_req falls, so it never depends on the core after step 3.
    //
    // Core reset: core_running is the core synchronizer's reset_n_async
    // through two flops, the same depth as ack_seen.  It only blocks step 3,
    // so a request that waits in reset is served again by the bank after
    // reset, with post-reset data, and an acknowledge already raised ends
    // normally.  The bank's read data has no reset and changes only in
    // step 2, so it is stable whenever step 3 samples it.
    //
    // Register port reset: only xfer_req and ack_held reset, from the
    // synchronized cfg_reset.  The held fields have no reset and change only
    // in step 1, so a write that the bank still copies after xfer_req fell
    // is taken whole.  Step 1 also waits for ack_seen low, so that an
    // acknowledge of the dropped request cannot complete a new one.
    // cfg_ack is gated by cfg_reset_n_async and falls as soon as cfg_rst_n
    // is asserted, even with cfg_clk stopped.

    logic ack_seen;
    logic core_running;
    logic irq_seen;
    logic ack_held;
    logic capture;
    logic take;

    stch_sync u_sync_ack (
        .clk (cfg_clk),
        .d   (xfer_ack),
        .q   (ack_seen)
    );

    stch_sync u_sync_core_reset (
        .clk (cfg_clk),
        .d   (core_reset_n_async),
        .q   (core_running)
    );

    assign capture = cfg_req && !cfg_reset && !xfer_req && !ack_held && !ack_seen;
    assign take    = xfer_req && ack_seen && core_running;

    // handshake state
    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            xfer_req <= 1'b0;
            ack_held <= 1'b0;
        end else begin
            if (capture) begin
                xfer_req <= 1'b1;
            end else if (take) begin
                xfer_req <= 1'b0;
            end

            if (take) begin
                ack_held <= 1'b1;
            end else if (!cfg_req) begin
                ack_held <= 1'b0;
            end
        end
    end

    assign cfg_ack = ack_held && cfg_reset_n_async;

    // held request fields
    logic capture_clk;

    // The gate takes no reset, so that a cfg reset never reloads fields
    // that the bank may still be copying.
    stch_clock_gate u_gate_capture (
        .clk         (cfg_clk),
        .enable      (capture),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        xfer_we    <= cfg_we;
        xfer_addr  <= cfg_addr;
        xfer_wdata <= cfg_wdata;
    end

    // returned read data
    logic rdata_clk;

    stch_clock_gate u_gate_rdata (
        .clk         (cfg_clk),
        .enable      (take && !xfer_we),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        cfg_rdata <= xfer_rdata;
    end

    // -----------------------------------------------------------------------
    // Interrupt
    // -----------------------------------------------------------------------
    stch_sync u_sync_irq (
        .clk (cfg_clk),
        .d   (irq_level),
        .q   (irq_seen)
    );

    always_ff @(posedge cfg_clk) begin
        if (cfg_reset) begin
            cfg_irq <= 1'b0;
        end else begin
            cfg_irq <= irq_seen;
        end
    end

endmodule
