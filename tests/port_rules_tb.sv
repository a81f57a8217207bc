// ===========================================================================
// port_rules_tb.sv : write handshake and wide span box runs
// ===========================================================================
`timescale 1ns/1ps

module port_rules_tb;

    localparam int     COMMAND_MAX  = 1024;
    localparam int     EXPECTED_MAX = 8192;
    localparam int     STATUS_DONE  = 32'h02;

    localparam logic [7:0] ADDR_STATUS     = 8'h02;
    localparam logic [7:0] ADDR_FRAME_SIZE = 8'h05;
    localparam logic [7:0] ADDR_FRAME_0    = 8'h10;
    localparam logic [7:0] ADDR_FRAME_1    = 8'h20;

    // write slave rules
    localparam int     RULE_READY      = 0;
    localparam int     RULE_BOTH_VALID = 1;
    localparam int     RULE_DATA_FIRST = 2;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    logic    core_clk     = 1'b0;
    logic    cfg_clk      = 1'b0;
    logic    core_rst_n   = 1'b1;
    logic    cfg_rst_n    = 1'b1;
    real     period_ns    = 0.941;
    real     core_high_ns = 0.470;
    real     core_low_ns  = 0.471;
    bit      reset_done   = 1'b0;
    longint  cycle        = 0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high_ns = $floor(period_ns * 500.0) / 1000.0;
        core_low_ns  = period_ns - core_high_ns;
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever begin
            #2.5 cfg_clk = 1'b1;
            #2.5 cfg_clk = 1'b0;
        end
    end

    always @(posedge core_clk) cycle++;

    // =======================================================================
    // Design under test
    // =======================================================================
    logic         axi_rd_arvalid;
    logic         axi_rd_arready;
    logic [31:0]  axi_rd_araddr;
    logic [7:0]   axi_rd_arlen;
    logic [2:0]   axi_rd_arsize;
    logic [1:0]   axi_rd_arburst;
    logic [127:0] axi_rd_rdata;
    logic [1:0]   axi_rd_rresp;
    logic         axi_rd_rlast;
    logic         axi_rd_rvalid;
    logic         axi_rd_rready;
    logic [31:0]  axi_wr_awaddr;
    logic [7:0]   axi_wr_awlen;
    logic [2:0]   axi_wr_awsize;
    logic [1:0]   axi_wr_awburst;
    logic         axi_wr_awvalid;
    logic         axi_wr_awready = 1'b0;
    logic [127:0] axi_wr_wdata;
    logic [15:0]  axi_wr_wstrb;
    logic         axi_wr_wlast;
    logic         axi_wr_wvalid;
    logic         axi_wr_wready  = 1'b0;
    logic [1:0]   axi_wr_bresp   = 2'd0;
    logic         axi_wr_bvalid  = 1'b0;
    logic         axi_wr_bready;
    logic         cfg_req;
    logic         cfg_we;
    logic [7:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         cfg_irq;
    logic [7:0]   scan_out;

    stch dut (
        .core_clk       (core_clk),
        .cfg_clk        (cfg_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'h00),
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

    // =======================================================================
    // Read slave and register port
    // =======================================================================
    stch_tb_axi_read u_read (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .enable  (reset_done),
        .araddr  (axi_rd_araddr),
        .arlen   (axi_rd_arlen),
        .arsize  (axi_rd_arsize),
        .arburst (axi_rd_arburst),
        .arvalid (axi_rd_arvalid),
        .arready (axi_rd_arready),
        .rdata   (axi_rd_rdata),
        .rresp   (axi_rd_rresp),
        .rlast   (axi_rd_rlast),
        .rvalid  (axi_rd_rvalid),
        .rready  (axi_rd_rready)
    );

    stch_tb_cfg_port u_cfg (
        .cfg_clk   (cfg_clk),
        .cfg_rst_n (cfg_rst_n),
        .cfg_req   (cfg_req),
        .cfg_we    (cfg_we),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_ack   (cfg_ack),
        .cfg_rdata (cfg_rdata)
    );

    // =======================================================================
    // Run state
    // =======================================================================
    string        test_name      = "";
    string        case_name      = "";
    string        case_dir       = "tests/cases";
    int           errors         = 0;
    int           shown          = 0;
    bit           job_running    = 1'b0;
    longint       limit_cycles   = 300000;
    int           idle_limit     = 20000;
    longint       job_start      = 0;
    logic [31:0]  last_status    = '0;
    logic [43:0]  commands [COMMAND_MAX];
    logic [159:0] expected [EXPECTED_MAX];
    logic [127:0] expected_beats [bit [31:0]][$];
    int           expected_count = 0;

    // the first few beat mismatches are printed
    function automatic bit show_beat();
        shown++;
        return shown <= 8;
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("BENCH FAIL %s @%0.3f ns: %s", test_name, $realtime, text);
        end
    endtask

    // =======================================================================
    // AXI write slave
    // =======================================================================
    // Inputs change on the falling edge and the handshakes of the rising
    // edge are rebuilt from the values seen half a cycle earlier, as in the
    // read slave.  Write bursts are counted in AXI order, so that a ready
    // can wait for the valid of its own burst on the other channel.
    int           write_rule     = RULE_READY;
    int           response_delay = 16;
    int           aw_taken       = 0;
    int           w_done         = 0;
    int           w_beat         = 0;
    int           beats_taken    = 0;
    int           responses_sent = 0;
    int           write_open     = 0;
    logic [31:0]  aw_queue [$];
    longint       aw_cycles [$];
    logic [511:0] w_queue [$];
    longint       w_cycles [$];
    longint       response_due [$];
    logic [511:0] collecting     = '0;

    logic         seen_awvalid   = 1'b0;
    logic [31:0]  seen_awaddr    = '0;
    logic [7:0]   seen_awlen     = '0;
    logic [2:0]   seen_awsize    = '0;
    logic [1:0]   seen_awburst   = '0;
    logic         seen_wvalid    = 1'b0;
    logic [127:0] seen_wdata     = '0;
    logic [15:0]  seen_wstrb     = '0;
    logic         seen_wlast     = 1'b0;
    logic         seen_bready    = 1'b0;

    task automatic take_beat(logic [31:0] address, logic [127:0] data);
        logic [127:0] want;
        beats_taken++;
        if (!expected_beats.exists(address) || expected_beats[address].size() == 0) begin
            errors++;
            if (show_beat()) $display("BENCH FAIL output %h written but not expected (%h)", address, data);
            return;
        end
        want = expected_beats[address].pop_front();
        if (data != want) begin
            errors++;
            if (show_beat()) $display("BENCH FAIL output %h is %h, expected %h", address, data, want);
        end
    endtask

    always @(negedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n || !reset_done) begin
            aw_queue.delete();
            aw_cycles.delete();
            w_queue.delete();
            w_cycles.delete();
            response_due.delete();
            w_beat         = 0;
            axi_wr_awready = 1'b0;
            axi_wr_wready  = 1'b0;
            axi_wr_bvalid  = 1'b0;
            axi_wr_bresp   = 2'd0;
            seen_awvalid   = 1'b0;
            seen_wvalid    = 1'b0;
            seen_bready    = 1'b0;
        end else begin
            logic   aw_fire;
            logic   w_fire;
            logic   b_fire;
            int     w_started;
            longint due;
            aw_fire = seen_awvalid && axi_wr_awready;
            w_fire  = seen_wvalid && axi_wr_wready;
            b_fire  = axi_wr_bvalid && seen_bready;

            // AW and W held while waiting
            if (seen_awvalid && !axi_wr_awready) begin
                if (!axi_wr_awvalid) begin
                    fail("awvalid fell before awready");
                end else if ({axi_wr_awaddr, axi_wr_awlen, axi_wr_awsize, axi_wr_awburst}
                             != {seen_awaddr, seen_awlen, seen_awsize, seen_awburst}) begin
                    fail($sformatf("AW changed while waiting: %h -> %h", seen_awaddr, axi_wr_awaddr));
                end
            end
            if (seen_wvalid && !axi_wr_wready) begin
                if (!axi_wr_wvalid) begin
                    fail("wvalid fell before wready");
                end else if ({axi_wr_wdata, axi_wr_wstrb, axi_wr_wlast} != {seen_wdata, seen_wstrb, seen_wlast}) begin
                    fail("W changed while waiting");
                end
            end

            // address
            if (aw_fire) begin
                if (seen_awlen != 8'd3) fail($sformatf("awlen %0d, expected 3", seen_awlen));
                if (seen_awsize != 3'd4) fail($sformatf("awsize %0d, expected 4", seen_awsize));
                if (seen_awburst != 2'd1) fail($sformatf("awburst %0d, expected 1 (INCR)", seen_awburst));
                if (seen_awaddr[5:0] != 6'd0) fail($sformatf("awaddr %h is not 64-byte aligned", seen_awaddr));
                aw_queue.push_back(seen_awaddr);
                aw_cycles.push_back(cycle);
                aw_taken++;
            end

            // data
            if (w_fire) begin
                if (seen_wstrb != 16'hFFFF) fail($sformatf("wstrb %h, expected all ones", seen_wstrb));
                if (seen_wlast != (w_beat == 3)) fail($sformatf("wlast %0d on beat %0d of a burst", seen_wlast, w_beat));
                collecting[128*w_beat +: 128] = seen_wdata;
                w_beat++;
                if (w_beat == 4) begin
                    w_beat = 0;
                    w_done++;
                    w_queue.push_back(collecting);
                    w_cycles.push_back(cycle);
                end
            end

            // pair address and data, then the response
            while (aw_queue.size() > 0 && w_queue.size() > 0) begin
                logic [31:0]  address;
                logic [511:0] data;
                longint       aw_cycle;
                longint       w_cycle;
                address  = aw_queue.pop_front();
                data     = w_queue.pop_front();
                aw_cycle = aw_cycles.pop_front();
                w_cycle  = w_cycles.pop_front();
                for (int k = 0; k < 4; k++) take_beat(address + 32'(16 * k), data[128*k +: 128]);
                due = (w_cycle > aw_cycle ? w_cycle : aw_cycle) + longint'(response_delay);
                response_due.push_back(due);
            end
            if (b_fire) begin
                void'(response_due.pop_front());
                responses_sent++;
            end
            if (!axi_wr_bvalid || b_fire) begin
                axi_wr_bvalid = response_due.size() > 0 && cycle + 1 >= response_due[0];
            end
            write_open = aw_queue.size() + w_queue.size() + response_due.size() + (w_beat > 0 ? 1 : 0);

            // Readies for the next edge.  The address on AW belongs to burst
            // aw_taken and the beat on W to burst w_done.  WREADY waits for
            // the address of its own burst only, because a master need not
            // raise the next AWVALID while it sends the later beats of a burst.
            w_started = w_done + (w_beat > 0 ? 1 : 0);
            case (write_rule)
                RULE_BOTH_VALID: begin
                    axi_wr_awready = axi_wr_awvalid && (w_started > aw_taken || (axi_wr_wvalid && w_done == aw_taken));
                    axi_wr_wready  = axi_wr_wvalid && (aw_taken > w_done || (axi_wr_awvalid && aw_taken == w_done));
                end
                RULE_DATA_FIRST: begin
                    axi_wr_awready = w_started > aw_taken;
                    axi_wr_wready  = 1'b1;
                end
                default: begin
                    axi_wr_awready = 1'b1;
                    axi_wr_wready  = 1'b1;
                end
            endcase

            seen_awvalid = axi_wr_awvalid;
            seen_awaddr  = axi_wr_awaddr;
            seen_awlen   = axi_wr_awlen;
            seen_awsize  = axi_wr_awsize;
            seen_awburst = axi_wr_awburst;
            seen_wvalid  = axi_wr_wvalid;
            seen_wdata   = axi_wr_wdata;
            seen_wstrb   = axi_wr_wstrb;
            seen_wlast   = axi_wr_wlast;
            seen_bready  = axi_wr_bready;
        end
    end

    // =======================================================================
    // End of a run
    // =======================================================================
    task automatic finish_run();
        int total;
        total = errors + u_read.errors + u_cfg.errors;
        $display("bench: %0d register transfers, %0d read bursts, %0d write bursts, %0d beats, %0d responses",
                 u_cfg.transfers, u_read.bursts_accepted, aw_taken, beats_taken, responses_sent);
        $display("bench: simulated %0.3f us, %0d core cycles", $realtime / 1000.0, cycle);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, total);
        end
        $finish;
    endtask

    task automatic show_ports();
        $display("bench: arvalid %b rready %b awvalid %b awready %b wvalid %b wready %b bvalid %b bready %b",
                 axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_awready, axi_wr_wvalid,
                 axi_wr_wready, axi_wr_bvalid, axi_wr_bready);
        $display("bench: %0d read bursts taken, %0d open; %0d write addresses and %0d data bursts taken; last STATUS %h",
                 u_read.bursts_accepted, u_read.outstanding, aw_taken, w_done, last_status);
        if (axi_wr_awvalid && !axi_wr_awready && !axi_wr_wvalid) begin
            $display("bench: the write master holds awvalid with wvalid low while the slave waits for wvalid");
        end
    endtask

    // =======================================================================
    // Watchdogs
    // =======================================================================
    longint activity      = 0;
    longint last_activity = 0;
    int     idle_cycles   = 0;

    always @(posedge core_clk) begin
        activity = longint'(u_read.bursts_accepted) + longint'(u_read.beats_sent) + longint'(aw_taken)
                 + longint'(4 * w_done) + longint'(w_beat) + longint'(responses_sent);
        if (!job_running || activity != last_activity) begin
            idle_cycles = 0;
        end else begin
            idle_cycles++;
        end
        last_activity = activity;
        if (idle_cycles > idle_limit) begin
            fail($sformatf("no AXI transfer for %0d core cycles while the job runs (%0d cycles since START)",
                           idle_limit, cycle - job_start));
            show_ports();
            finish_run();
        end
    end

    initial begin
        void'($value$plusargs("timeout_cycles=%d", limit_cycles));
        void'($value$plusargs("idle_cycles=%d", idle_limit));
        wait (period_ns > 0.0);
        #(real'(limit_cycles) * period_ns);
        fail($sformatf("watchdog: run longer than %0d core cycles", limit_cycles));
        show_ports();
        finish_run();
    end

    // =======================================================================
    // Case files
    // =======================================================================
    task automatic load_case(string name);
        string path;
        int    file;
        logic [31:0] address;

        path = {case_dir, "/", name, ".cmd.hex"};
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            finish_run();
        end
        $fclose(file);
        for (int index = 0; index < COMMAND_MAX; index++) commands[index] = 44'hF_00_0000_0000;
        $readmemh(path, commands);

        // Expected beats are kept per address in the order written, because
        // a zero OUT_STRIDE writes one address once for every block row.
        path = {case_dir, "/", name, ".out.hex"};
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            finish_run();
        end
        $fclose(file);
        for (int index = 0; index < EXPECTED_MAX; index++) expected[index] = '1;
        $readmemh(path, expected);
        expected_beats.delete();
        expected_count = 0;
        for (int index = 0; index < EXPECTED_MAX; index++) begin
            address = expected[index][159:128];
            if (address == 32'hFFFF_FFFF) break;
            expected_beats[address].push_back(expected[index][127:0]);
            expected_count++;
        end
        if (commands[0][43:40] == 4'hF || expected_count == 0) fail($sformatf("case %s is empty", name));
    endtask

    task automatic check_output();
        int missing;
        missing = 0;
        foreach (expected_beats[address]) begin
            missing += expected_beats[address].size();
            if (expected_beats[address].size() > 0 && show_beat()) begin
                $display("BENCH FAIL output %h: %0d expected beats never written", address,
                         expected_beats[address].size());
            end
        end
        $display("bench: case %s, %0d expected beats, %0d written, %0d never written", case_name,
                 expected_count, beats_taken, missing);
        if (missing > 0) fail($sformatf("%0d expected beats never written", missing));
    endtask

    // =======================================================================
    // Jobs
    // =======================================================================
    task automatic run_job(logic [7:0] address, logic [31:0] data);
        logic [31:0] status;

        u_read.frame_base[0] = u_cfg.shadow[ADDR_FRAME_0];
        u_read.frame_base[1] = u_cfg.shadow[ADDR_FRAME_1];
        u_read.frame_w       = int'(u_cfg.shadow[ADDR_FRAME_SIZE][7:0]);
        u_read.frame_h       = int'(u_cfg.shadow[ADDR_FRAME_SIZE][15:8]);
        job_running = 1'b1;
        job_start   = cycle;
        u_cfg.write(address, data);

        do begin
            u_cfg.read(ADDR_STATUS, status);
            last_status = status;
        end while (!status[1]);
        job_running = 1'b0;
        $display("bench: job done after %0d core cycles", cycle - job_start);

        if (status != STATUS_DONE) fail($sformatf("STATUS %h at the end of the job, expected %h", status, STATUS_DONE));
        if (u_read.outstanding != 0) fail($sformatf("DONE with %0d read bursts outstanding", u_read.outstanding));
        if (write_open != 0) fail($sformatf("DONE with %0d write bursts open or unanswered", write_open));
        u_cfg.write(ADDR_STATUS, STATUS_DONE);
        u_cfg.check(ADDR_STATUS, 32'h0);
    endtask

    task automatic run_case(string name);
        logic [3:0]  command;
        logic [7:0]  address;
        logic [31:0] data;

        load_case(name);
        for (int index = 0; index < COMMAND_MAX; index++) begin
            command = commands[index][43:40];
            address = commands[index][39:32];
            data    = commands[index][31:0];
            case (command)
                4'h0: u_cfg.write(address, data);
                4'h1: run_job(address, data);
                4'h2: u_cfg.check(address, data);
                4'hF: break;
                default: fail($sformatf("unknown command %h at entry %0d", command, index));
            endcase
        end
        check_output();
    endtask

    // =======================================================================
    // Run selection
    // =======================================================================
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "write_both_valid";
        case (test_name)
            "write_both_valid": begin
                case_name  = "small";
                write_rule = RULE_BOTH_VALID;
            end
            "write_data_first": begin
                case_name  = "small";
                write_rule = RULE_DATA_FIRST;
            end
            "span_rows":    case_name = "span_rows";
            "span_columns": case_name = "span_columns";
            // control run with an always-ready slave, not in the sign-off list
            "plain":        case_name = "small";
            default: begin
                fail($sformatf("unknown test %s", test_name));
                finish_run();
            end
        endcase

        // overrides for investigation
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_dir));
        void'($value$plusargs("write_rule=%d", write_rule));
        void'($value$plusargs("rd_latency=%d", u_read.latency));
        void'($value$plusargs("wr_delay=%d", response_delay));
        $display("bench: test %s, case %s, write rule %0d, core_clk %0.3f ns", test_name, case_name, write_rule, period_ns);

        // both resets from power-up
        #1.0;
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        u_cfg.reset_shadow();
        #40.0;
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        reset_done = 1'b1;

        run_case(case_name);
        finish_run();
    end

endmodule
