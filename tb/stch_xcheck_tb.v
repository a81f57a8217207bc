// ===========================================================================
// stch_xcheck_tb.v : four-state reset check of the stch netlist
// ===========================================================================
`timescale 1ps/1ps

module stch_xcheck_tb;

    localparam integer CORE_HIGH_PS  = 470;
    localparam integer CORE_LOW_PS   = 471;
    localparam integer CFG_HALF_PS   = 2500;
    localparam integer RESET_PS      = 4 * 2 * CFG_HALF_PS;
    localparam integer IDLE_CYCLES   = 400;
    localparam integer SETTLE_CYCLES = 40;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    reg core_clk = 1'b0;
    reg cfg_clk  = 1'b0;

    always begin
        #CORE_LOW_PS  core_clk = 1'b1;
        #CORE_HIGH_PS core_clk = 1'b0;
    end

    always #CFG_HALF_PS cfg_clk = ~cfg_clk;

    // -----------------------------------------------------------------------
    // Inputs: handshakes idle, everything else unknown
    // -----------------------------------------------------------------------
    reg          core_rst_n     = 1'bx;
    reg          cfg_rst_n      = 1'bx;
    reg          test_mode      = 1'b0;
    reg          scan_en        = 1'b0;
    reg  [7:0]   scan_in        = 8'bx;

    reg          axi_rd_arready = 1'b0;
    reg  [127:0] axi_rd_rdata   = 128'bx;
    reg  [1:0]   axi_rd_rresp   = 2'bx;
    reg          axi_rd_rlast   = 1'bx;
    reg          axi_rd_rvalid  = 1'b0;

    reg          axi_wr_awready = 1'b0;
    reg          axi_wr_wready  = 1'b0;
    reg  [1:0]   axi_wr_bresp   = 2'bx;
    reg          axi_wr_bvalid  = 1'b0;

    reg          cfg_req        = 1'b0;
    reg          cfg_we         = 1'bx;
    reg  [7:0]   cfg_addr       = 8'bx;
    reg  [31:0]  cfg_wdata      = 32'bx;

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------
    wire [7:0]   scan_out;
    wire [31:0]  axi_rd_araddr;
    wire [7:0]   axi_rd_arlen;
    wire [2:0]   axi_rd_arsize;
    wire [1:0]   axi_rd_arburst;
    wire         axi_rd_arvalid;
    wire         axi_rd_rready;
    wire [31:0]  axi_wr_awaddr;
    wire [7:0]   axi_wr_awlen;
    wire [2:0]   axi_wr_awsize;
    wire [1:0]   axi_wr_awburst;
    wire         axi_wr_awvalid;
    wire [127:0] axi_wr_wdata;
    wire [15:0]  axi_wr_wstrb;
    wire         axi_wr_wlast;
    wire         axi_wr_wvalid;
    wire         axi_wr_bready;
    wire         cfg_ack;
    wire [31:0]  cfg_rdata;
    wire         cfg_irq;

    stch dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .axi_rd_araddr  (axi_rd_araddr),
        .axi_rd_arlen   (axi_rd_arlen),
        .axi_rd_arsize  (axi_rd_arsize),
        .axi_rd_arburst (axi_rd_arburst),
        .axi_rd_arvalid (axi_rd_arvalid),
        .axi_rd_arready (axi_rd_arready),
        .axi_rd_rdata   (axi_rd_rdata),
        .axi_rd_rresp   (axi_rd_rresp),
        .axi_rd_rlast   (axi_rd_rlast),
        .axi_rd_rvalid  (axi_rd_rvalid),
        .axi_rd_rready  (axi_rd_rready),
        .axi_wr_awaddr  (axi_wr_awaddr),
        .axi_wr_awlen   (axi_wr_awlen),
        .axi_wr_awsize  (axi_wr_awsize),
        .axi_wr_awburst (axi_wr_awburst),
        .axi_wr_awvalid (axi_wr_awvalid),
        .axi_wr_awready (axi_wr_awready),
        .axi_wr_wdata   (axi_wr_wdata),
        .axi_wr_wstrb   (axi_wr_wstrb),
        .axi_wr_wlast   (axi_wr_wlast),
        .axi_wr_wvalid  (axi_wr_wvalid),
        .axi_wr_wready  (axi_wr_wready),
        .axi_wr_bresp   (axi_wr_bresp),
        .axi_wr_bvalid  (axi_wr_bvalid),
        .axi_wr_bready  (axi_wr_bready),
        .cfg_req        (cfg_req),
        .cfg_we         (cfg_we),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .cfg_irq        (cfg_irq)
    );

    // -----------------------------------------------------------------------
    // Control outputs
    // -----------------------------------------------------------------------
    wire [5:0] handshakes = {axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid,
                             axi_wr_wvalid, axi_wr_bready, cfg_ack};

    reg  [13:0] unknown = 14'b0;
    reg         handshake_in_reset = 1'b0;

    task sample_outputs;
        begin
            unknown[0]  = unknown[0]  | (^axi_rd_arvalid === 1'bx);
            unknown[1]  = unknown[1]  | (^axi_rd_rready  === 1'bx);
            unknown[2]  = unknown[2]  | (^axi_wr_awvalid === 1'bx);
            unknown[3]  = unknown[3]  | (^axi_wr_wvalid  === 1'bx);
            unknown[4]  = unknown[4]  | (^axi_wr_bready  === 1'bx);
            unknown[5]  = unknown[5]  | (^cfg_ack        === 1'bx);
            unknown[6]  = unknown[6]  | (^cfg_irq        === 1'bx);
            unknown[7]  = unknown[7]  | (^axi_rd_arlen   === 1'bx);
            unknown[8]  = unknown[8]  | (^axi_rd_arsize  === 1'bx);
            unknown[9]  = unknown[9]  | (^axi_rd_arburst === 1'bx);
            unknown[10] = unknown[10] | (^axi_wr_awlen   === 1'bx);
            unknown[11] = unknown[11] | (^axi_wr_awsize  === 1'bx);
            unknown[12] = unknown[12] | (^axi_wr_awburst === 1'bx);
            unknown[13] = unknown[13] | (^axi_wr_wstrb   === 1'bx);
        end
    endtask

    task report(input integer index, input [8*16-1:0] name, input [127:0] value);
        begin
            if (unknown[index]) begin
                $display("  X  %0s (last %0b)", name, value);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------
    integer cycle;

    initial begin
        // Both resets start unknown and are then asserted between clock
        // edges for exactly their minimum length.
        #(3 * CFG_HALF_PS + 123);
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        #(RESET_PS - 1000);
        if (handshakes !== 6'b0) begin
            handshake_in_reset = 1'b1;
            $display("handshake outputs in reset: %b (arvalid rready awvalid wvalid bready ack)", handshakes);
        end
        #1000;
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;

        // idle, sampling after the synchronizers have let go
        for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            if (cycle >= SETTLE_CYCLES) begin
                sample_outputs;
            end
        end

        $display("control outputs unknown in idle core cycles %0d to %0d:", SETTLE_CYCLES, IDLE_CYCLES);
        if (unknown == 0) begin
            $display("  none");
        end
        report(0,  "axi_rd_arvalid", axi_rd_arvalid);
        report(1,  "axi_rd_rready",  axi_rd_rready);
        report(2,  "axi_wr_awvalid", axi_wr_awvalid);
        report(3,  "axi_wr_wvalid",  axi_wr_wvalid);
        report(4,  "axi_wr_bready",  axi_wr_bready);
        report(5,  "cfg_ack",        cfg_ack);
        report(6,  "cfg_irq",        cfg_irq);
        report(7,  "axi_rd_arlen",   axi_rd_arlen);
        report(8,  "axi_rd_arsize",  axi_rd_arsize);
        report(9,  "axi_rd_arburst", axi_rd_arburst);
        report(10, "axi_wr_awlen",   axi_wr_awlen);
        report(11, "axi_wr_awsize",  axi_wr_awsize);
        report(12, "axi_wr_awburst", axi_wr_awburst);
        report(13, "axi_wr_wstrb",   axi_wr_wstrb);
        $display("FIGURE unknown_control_outputs %0d", $countones(unknown));

        if (unknown != 0 || handshake_in_reset) begin
            $display("XCHECK FAIL");
            $fatal(1);
        end
        $display("XCHECK PASS");
        $finish;
    end

endmodule
