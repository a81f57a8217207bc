// ===========================================================================
// stch_scan_tb.sv : scan shift bench of the stch netlist
// ===========================================================================
`timescale 1ps/1ps

module stch_scan_tb;

    localparam int CHAINS     = 8;
    localparam int MAX_CYCLES = 1 << 17;
    localparam int PERIOD     = 10000;
    localparam int PROBE      = 64;

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------
    logic         core_clk = 1'b0;
    logic         cfg_clk  = 1'b0;
    logic [7:0]   scan_in  = '0;
    wire  [7:0]   scan_out;

    // functional outputs, unused in shift
    /* verilator lint_off UNUSEDSIGNAL */
    wire          axi_rd_arvalid;
    wire          axi_rd_rready;
    wire  [31:0]  axi_rd_araddr;
    wire  [1:0]   axi_rd_arburst;
    wire  [7:0]   axi_rd_arlen;
    wire  [2:0]   axi_rd_arsize;
    wire          axi_wr_awvalid;
    wire          axi_wr_bready;
    wire          axi_wr_wlast;
    wire          axi_wr_wvalid;
    wire  [31:0]  axi_wr_awaddr;
    wire  [1:0]   axi_wr_awburst;
    wire  [7:0]   axi_wr_awlen;
    wire  [2:0]   axi_wr_awsize;
    wire  [127:0] axi_wr_wdata;
    wire  [15:0]  axi_wr_wstrb;
    wire          cfg_ack;
    wire          cfg_irq;
    wire  [31:0]  cfg_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    // Shift mode holds test_mode and scan_en high, and the resets released.
    stch dut (
        .core_clk        (core_clk),
        .cfg_clk         (cfg_clk),
        .core_rst_n      (1'b1),
        .cfg_rst_n       (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .axi_rd_araddr   (axi_rd_araddr),
        .axi_rd_arlen    (axi_rd_arlen),
        .axi_rd_arsize   (axi_rd_arsize),
        .axi_rd_arburst  (axi_rd_arburst),
        .axi_rd_arvalid  (axi_rd_arvalid),
        .axi_rd_arready  (1'b0),
        .axi_rd_rdata    (128'd0),
        .axi_rd_rresp    (2'd0),
        .axi_rd_rlast    (1'b0),
        .axi_rd_rvalid   (1'b0),
        .axi_rd_rready   (axi_rd_rready),
        .axi_wr_awaddr   (axi_wr_awaddr),
        .axi_wr_awlen    (axi_wr_awlen),
        .axi_wr_awsize   (axi_wr_awsize),
        .axi_wr_awburst  (axi_wr_awburst),
        .axi_wr_awvalid  (axi_wr_awvalid),
        .axi_wr_awready  (1'b0),
        .axi_wr_wdata    (axi_wr_wdata),
        .axi_wr_wstrb    (axi_wr_wstrb),
        .axi_wr_wlast    (axi_wr_wlast),
        .axi_wr_wvalid   (axi_wr_wvalid),
        .axi_wr_wready   (1'b0),
        .axi_wr_bresp    (2'd0),
        .axi_wr_bvalid   (1'b0),
        .axi_wr_bready   (axi_wr_bready),
        .cfg_req         (1'b0),
        .cfg_we          (1'b0),
        .cfg_addr        (8'd0),
        .cfg_wdata       (32'd0),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_irq         (cfg_irq)
    );

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------
    int length [CHAINS];
    int invert [CHAINS];
    int skew_ps;
    int margin;
    int seed;
    int longest;
    int pattern_bits;
    int cycles;

    initial begin
        skew_ps = 0;
        margin  = 64;
        seed    = 1;
        void'($value$plusargs("skew_ps=%d", skew_ps));
        void'($value$plusargs("margin=%d", margin));
        void'($value$plusargs("seed=%d", seed));
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            length[chain] = 0;
            invert[chain] = 0;
            name = $sformatf("length%0d=%%d", chain);
            void'($value$plusargs(name, length[chain]));
            name = $sformatf("invert%0d=%%d", chain);
            void'($value$plusargs(name, invert[chain]));
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        if (longest == 0) begin
            longest = 4096;
        end
        pattern_bits = longest + margin;
        cycles       = longest + pattern_bits;
    end

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------
    // One tester source drives both ports, cfg_clk skew_ps after core_clk.
    // A chain that crosses without a lockup latch fails at a skew of one
    // sign, so the check is run at both.
    initial begin
        #(PERIOD);
        forever begin
            core_clk = 1'b1;
            #(PERIOD / 2);
            core_clk = 1'b0;
            #(PERIOD / 2);
        end
    end

    initial begin
        #1;
        #(PERIOD - 1 + skew_ps);
        forever begin
            cfg_clk = 1'b1;
            #(PERIOD / 2);
            cfg_clk = 1'b0;
            #(PERIOD / 2);
        end
    end

    // -----------------------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------------------
    bit sent     [CHAINS][MAX_CYCLES];
    bit received [CHAINS][MAX_CYCLES];

    function automatic int unsigned xorshift(int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------
    // scan_in changes and scan_out is strobed 1 ns after the later of the
    // two rising edges, so that sample k follows rising edge k + 1.
    int failures;

    initial begin
        int unsigned state [CHAINS];
        int strobe;

        #1;
        if (skew_ps <= -PERIOD / 2 || skew_ps >= PERIOD / 2) begin
            $display("SCAN FAIL skew of %0d ps outside half a period", skew_ps);
            $finish;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL %0d cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain] = 32'h9E3779B9 * (seed * CHAINS + chain + 1);
            for (int k = 0; k < cycles + 1; k++) begin
                state[chain] = xorshift(state[chain]);
                sent[chain][k] = state[chain][7];
            end
            scan_in[chain] = sent[chain][0];
        end

        strobe = PERIOD + (skew_ps > 0 ? skew_ps : 0) + 1000;
        #(strobe - 1);
        for (int k = 0; k < cycles; k++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][k] = scan_out[chain];
                scan_in[chain]     = sent[chain][k + 1];
            end
            #(PERIOD);
        end

        // compare
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            check_chain(chain);
        end
        $display("SCAN %s skew %0d ps, %0d cycles, pattern of %0d bits",
                 failures == 0 ? "PASS" : "FAIL", skew_ps, cycles, pattern_bits);
        $finish;
    end

    // -----------------------------------------------------------------------
    // Comparison of one chain
    // -----------------------------------------------------------------------
    // Bit j of the pattern must come out at sample j + length - 1, inverted
    // when the chain has an odd count of inverting stages.  On a miss the
    // chain's own pattern and every other chain's are searched at any
    // delay, to name what arrived instead.
    task automatic check_chain(int chain);
        int first_miss;
        int misses;
        int found_source;
        int found_delay;
        int found_invert;

        first_miss = -1;
        misses     = 0;
        if (length[chain] > 0) begin
            for (int j = 0; j < pattern_bits; j++) begin
                if (received[chain][j + length[chain] - 1] != (sent[chain][j] ^ invert[chain][0])) begin
                    misses++;
                    if (first_miss < 0) begin
                        first_miss = j;
                    end
                end
            end
        end
        if (length[chain] > 0 && misses == 0) begin
            $display("chain %0d: %0d bits back after %0d shifts, %s", chain, pattern_bits,
                     length[chain], polarity_name(invert[chain]));
            return;
        end

        failures++;
        found_source = -1;
        found_delay  = 0;
        found_invert = 0;
        for (int source = 0; source < CHAINS && found_source < 0; source++) begin
            for (int delay = 1; delay + pattern_bits - 1 <= cycles && found_source < 0; delay++) begin
                for (int polarity = 0; polarity < 2 && found_source < 0; polarity++) begin
                    if (pattern_at(chain, source, delay, polarity, PROBE)
                        && pattern_at(chain, source, delay, polarity, pattern_bits)) begin
                        found_source = source;
                        found_delay  = delay;
                        found_invert = polarity;
                    end
                end
            end
        end

        if (length[chain] > 0) begin
            $display("chain %0d: %0d of %0d bits wrong after %0d shifts, first at bit %0d",
                     chain, misses, pattern_bits, length[chain], first_miss);
        end else begin
            $display("chain %0d: no traced length", chain);
        end
        if (found_source >= 0) begin
            $display("chain %0d: scan_out[%0d] gives the pattern of scan_in[%0d] after %0d shifts, %s",
                     chain, chain, found_source, found_delay, polarity_name(found_invert));
        end else begin
            $display("chain %0d: scan_out[%0d] gives no pattern at any delay", chain, chain);
        end
    endtask

    function automatic string polarity_name(int polarity);
        return polarity != 0 ? "inverted" : "true";
    endfunction

    function automatic bit pattern_at(int chain, int source, int delay, int polarity, int bits);
        for (int j = 0; j < bits; j++) begin
            if (received[chain][j + delay - 1] != (sent[source][j] ^ polarity[0])) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

endmodule
