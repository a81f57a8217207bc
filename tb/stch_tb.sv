// ===========================================================================
// stch_tb.sv : self-checking top-level testbench of stch
// ===========================================================================
`timescale 1ns/1ps

module stch_tb;

    localparam int     COMMAND_MAX  = 8192;
    localparam int     IDLE_LIMIT   = 10000;
    localparam int     STATUS_BUSY  = 32'h01;
    localparam int     STATUS_DONE  = 32'h02;
    localparam int     STATUS_RD    = 32'h04;
    localparam int     STATUS_WR    = 32'h08;
    localparam int     STATUS_START = 32'h10;
    localparam int     STATUS_WRITE = 32'h20;

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_CTRL       = 8'h01;
    localparam logic [7:0] ADDR_STATUS     = 8'h02;
    localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h03;
    localparam logic [7:0] ADDR_FACE       = 8'h04;
    localparam logic [7:0] ADDR_FRAME_SIZE = 8'h05;
    localparam logic [7:0] ADDR_OUT_BASE   = 8'h06;
    localparam logic [7:0] ADDR_GAIN0      = 8'h0E;
    localparam logic [7:0] ADDR_GAIN1      = 8'h0F;
    localparam logic [7:0] ADDR_FRAME_0    = 8'h10;
    localparam logic [7:0] ADDR_CENTER_0   = 8'h11;
    localparam logic [7:0] ADDR_FRAME_1    = 8'h20;
    localparam logic [7:0] ADDR_OFFSET     = 8'h40;

    // =======================================================================
    // Clocks and resets
    // =======================================================================
    logic    core_clk         = 1'b0;
    logic    cfg_clk          = 1'b0;
    logic    core_rst_n       = 1'b1;
    logic    cfg_rst_n        = 1'b1;
    real     period_ns        = 0.941;
    real     core_high_ns     = 0.470;
    real     core_low_ns      = 0.471;
    bit      core_clk_stopped = 1'b0;
    bit      cfg_clk_stopped  = 1'b0;
    bit      reset_seen       = 1'b0;
    bit      reset_done       = 1'b0;

    // The half periods are rounded to whole picoseconds, and the low phase
    // takes the remainder, so that the period itself is exact.
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        core_high_ns = $floor(period_ns * 500.0) / 1000.0;
        core_low_ns  = period_ns - core_high_ns;
        forever begin
            #(core_low_ns);
            while (core_clk_stopped) #(core_low_ns);
            core_clk = 1'b1;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever begin
            #2.5;
            while (cfg_clk_stopped) #2.5;
            cfg_clk = 1'b1;
            #2.5 cfg_clk = 1'b0;
        end
    end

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
    logic         axi_wr_awready;
    logic [127:0] axi_wr_wdata;
    logic [15:0]  axi_wr_wstrb;
    logic         axi_wr_wlast;
    logic         axi_wr_wvalid;
    logic         axi_wr_wready;
    logic [1:0]   axi_wr_bresp;
    logic         axi_wr_bvalid;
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
    // Memory and register port models
    // =======================================================================
    stch_tb_axi_read u_read (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .enable  (reset_seen),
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

    stch_tb_axi_write u_write (
        .clk     (core_clk),
        .rst_n   (core_rst_n),
        .enable  (reset_seen),
        .awaddr  (axi_wr_awaddr),
        .awlen   (axi_wr_awlen),
        .awsize  (axi_wr_awsize),
        .awburst (axi_wr_awburst),
        .awvalid (axi_wr_awvalid),
        .awready (axi_wr_awready),
        .wdata   (axi_wr_wdata),
        .wstrb   (axi_wr_wstrb),
        .wlast   (axi_wr_wlast),
        .wvalid  (axi_wr_wvalid),
        .wready  (axi_wr_wready),
        .bresp   (axi_wr_bresp),
        .bvalid  (axi_wr_bvalid),
        .bready  (axi_wr_bready)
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
    string        test_name        = "";
    string        step             = "";
    realtime      core_reset_time  = 0.0;
    string        case_dir         = "tests/cases";
    int           seed             = 1;
    int           errors           = 0;
    bit           use_irq          = 1'b0;
    bit           job_running      = 1'b0;
    int           idle_cycles      = 0;
    longint       activity         = 0;
    longint       last_activity    = 0;
    logic [43:0]  commands [COMMAND_MAX];
    logic [43:0]  held_commands [COMMAND_MAX];
    logic [31:0]  done_status      = STATUS_DONE;
    longint       job_start_cycle  = 0;
    longint       face_texels      = 0;
    longint       face_cycles      = 0;
    int           face_jobs        = 0;
    int           jobs_run         = 0;
    logic [31:0]  irq_enable_seen  = '0;
    int           irq_settle       = 0;
    logic [31:0]  random_state     = 32'h2468_ACE1;

    initial begin
        for (int index = 0; index < COMMAND_MAX; index++) begin
            commands[index]      = 44'hF_00_0000_0000;
            held_commands[index] = 44'hF_00_0000_0000;
        end
    end

    function automatic logic [31:0] next_random();
        logic [31:0] x;
        x = random_state;
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        random_state = x;
        return x;
    endfunction

    task automatic fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("BENCH FAIL %s @%0.3f ns: %s%s", test_name, $realtime, text, step == "" ? "" : {" (", step, ")"});
        end
    endtask

    task automatic finish_run();
        int total;
        total = errors + u_read.errors + u_write.errors + u_cfg.errors;
        $display("bench: %0d register transfers, %0d read bursts (most outstanding %0d), %0d write bursts, %0d jobs",
                 u_cfg.transfers, u_read.bursts_accepted, u_read.most_outstanding, u_write.bursts_accepted, jobs_run);
        $display("bench: simulated %0.3f us", $realtime / 1000.0);
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test_name, total);
        end
        $finish;
    endtask

    // =======================================================================
    // Checks that stand in every run
    // =======================================================================
    // Handshake outputs must fall as soon as their domain's reset is
    // asserted, also between clock edges and with the clock stopped.  The
    // check looks 10 ps after the rising edge of the violation, so that the
    // asynchronous gating inside the design has settled.
    wire core_handshake = axi_rd_arvalid | axi_rd_rready | axi_wr_awvalid | axi_wr_wvalid | axi_wr_bready;
    wire core_leak      = reset_seen && !core_rst_n && core_handshake;
    wire cfg_leak       = reset_seen && !cfg_rst_n && cfg_ack;

    always @(posedge core_leak) begin
        #0.01;
        if (core_leak) begin
            fail($sformatf("AXI handshake output high while core_rst_n is low (arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                           axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bready));
        end
    end

    always @(posedge cfg_leak) begin
        #0.01;
        if (cfg_leak) fail("cfg_ack high while cfg_rst_n is low");
    end

    // acknowledge protocol
    always @(posedge cfg_ack) begin
        if (reset_seen && !cfg_req) fail("cfg_ack rose without a request");
        // An access the core finished before its reset may still be
        // acknowledged within two cfg_clk periods, with pre-reset data.
        if (reset_seen && !core_rst_n && $realtime - core_reset_time > 10.0) begin
            fail($sformatf("cfg_ack rose %0.3f ns after core_rst_n fell", $realtime - core_reset_time));
        end
    end

    always @(negedge cfg_ack) begin
        if (reset_seen && cfg_req && cfg_rst_n) fail("cfg_ack fell while cfg_req is high");
    end

    // known control outputs after reset
    always @(negedge core_clk) begin
        if (reset_done) begin
            if ($isunknown({axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bready, axi_wr_wlast})) begin
                fail("unknown value on an AXI control output");
            end
            if (axi_rd_arvalid && $isunknown(axi_rd_araddr)) fail("unknown araddr");
            if (axi_wr_awvalid && $isunknown(axi_wr_awaddr)) fail("unknown awaddr");
            if (axi_wr_wvalid && $isunknown(axi_wr_wdata)) fail("unknown wdata");
        end
    end

    // Interrupt stays low while IRQ_ENABLE is clear.  Eight cfg_clk cycles
    // after each change of the enable or a reset are left for the crossing.
    always @(negedge cfg_clk) begin
        if (reset_done) begin
            if ($isunknown({cfg_ack, cfg_irq})) fail("unknown value on cfg_ack or cfg_irq");
            if (!core_rst_n || !cfg_rst_n || u_cfg.shadow[ADDR_IRQ_ENABLE] != irq_enable_seen
                    || (cfg_req && cfg_we && cfg_addr == ADDR_IRQ_ENABLE)) begin
                irq_enable_seen = u_cfg.shadow[ADDR_IRQ_ENABLE];
                irq_settle      = 0;
            end else if (irq_settle < 8) begin
                irq_settle++;
            end else if (irq_enable_seen == 0 && cfg_irq) begin
                fail("cfg_irq high while IRQ_ENABLE is clear");
            end
        end
    end

    // =======================================================================
    // Watchdogs
    // =======================================================================
    always @(posedge core_clk) begin
        activity = longint'(u_read.bursts_accepted) + longint'(u_read.beats_sent) + longint'(u_write.bursts_accepted)
                 + longint'(u_write.beats_received) + longint'(u_write.responses_sent);
        if (!job_running || activity != last_activity) begin
            idle_cycles = 0;
        end else begin
            idle_cycles++;
        end
        last_activity = activity;
        if (idle_cycles > IDLE_LIMIT) begin
            fail($sformatf("no AXI transfer for %0d core cycles while a job runs", IDLE_LIMIT));
            $display("bench: arvalid %b rready %b awvalid %b wvalid %b bready %b, %0d read and %0d write bursts open",
                     axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid, axi_wr_bready,
                     u_read.outstanding, u_write.outstanding);
            $display("bench: write slave holds %0d addresses, %0d data bursts and %0d responses",
                     u_write.addresses.size(), u_write.data_bursts.size(), u_write.responses.size());
            finish_run();
        end
    end

    // Each limit is about three times the run's length, so that a design
    // that hangs while still moving data fails in seconds.
    initial begin
        real   limit_us;
        string name;
        if (!$value$plusargs("test=%s", name)) name = "workload";
        case (name)
            "workload", "collide", "outside", "wrap": limit_us = 200.0;
            "stalls":                                limit_us = 400.0;
            "seam_overlap":                          limit_us = 500.0;
            "regport":                               limit_us = 60.0;
            default:                                 limit_us = 40.0;
        endcase
        void'($value$plusargs("timeout_us=%f", limit_us));
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run longer than %0.1f us", limit_us));
        finish_run();
    end

    // =======================================================================
    // Reset helpers
    // =======================================================================
    // Reset edges are placed 0.3 ns after a core_clk rising edge, between
    // the edges of both clocks.
    task automatic between_edges();
        @(posedge core_clk);
        #0.3;
    endtask

    task automatic assert_resets(bit core, bit cfg);
        if (core) begin
            core_rst_n      = 1'b0;
            core_reset_time = $realtime;
            u_cfg.reset_shadow();
        end
        if (cfg) cfg_rst_n = 1'b0;
        reset_seen = 1'b1;
    endtask

    task automatic pulse_resets(bit core, bit cfg, real length_ns);
        assert_resets(core, cfg);
        #(length_ns);
        if (core) core_rst_n = 1'b1;
        if (cfg) cfg_rst_n = 1'b1;
    endtask

    // Both resets from power-up.  The bench starts with both high, so that
    // the design sees a real falling edge, and judges nothing before it.
    task automatic power_up(real length_ns);
        #1.0;
        pulse_resets(1'b1, 1'b1, length_ns);
        reset_done = 1'b1;
    endtask

    // =======================================================================
    // Command files
    // =======================================================================
    task automatic load_commands(string name);
        string path;
        int    file;
        path = {case_dir, "/", name, ".cmd.hex"};
        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("cannot read %s", path));
            finish_run();
        end
        $fclose(file);
        for (int index = 0; index < COMMAND_MAX; index++) begin
            commands[index] = 44'hF_00_0000_0000;
        end
        $readmemh(path, commands);
        if (commands[0][43:40] == 4'hF) fail($sformatf("no commands in %s", path));
    endtask

    task automatic compare_output(string name);
        int mismatches;
        int compared;
        u_write.compare({case_dir, "/", name, ".out.hex"}, mismatches, compared);
        $display("bench: case %s, %0d expected beats, %0d written, %0d mismatches", name, compared, u_write.written.num(), mismatches);
        if (mismatches > 0) fail($sformatf("output of case %s differs in %0d beats", name, mismatches));
    endtask

    // =======================================================================
    // Jobs
    // =======================================================================
    task automatic set_frames();
        u_read.frame_base[0] = u_cfg.shadow[ADDR_FRAME_0];
        u_read.frame_base[1] = u_cfg.shadow[ADDR_FRAME_1];
        u_read.frame_w       = int'(u_cfg.shadow[ADDR_FRAME_SIZE][7:0]);
        u_read.frame_h       = int'(u_cfg.shadow[ADDR_FRAME_SIZE][15:8]);
    endtask

    task automatic start_job(logic [7:0] address, logic [31:0] data);
        set_frames();
        if (use_irq) u_cfg.write(ADDR_IRQ_ENABLE, u_cfg.shadow[ADDR_IRQ_ENABLE] | STATUS_DONE);
        job_running = 1'b1;
        fork
            begin
                @(posedge cfg_req);
                job_start_cycle = u_write.cycle;
            end
        join_none
        u_cfg.write(address, data);
        jobs_run++;
    endtask

    task automatic wait_done();
        logic [31:0] status;
        if (use_irq) begin
            while (!cfg_irq) @(negedge cfg_clk);
            u_cfg.read(ADDR_STATUS, status);
            if (!status[1]) fail($sformatf("cfg_irq high but STATUS %h has no DONE", status));
        end else begin
            do begin
                u_cfg.read(ADDR_STATUS, status);
            end while (!status[1]);
        end
    endtask

    task automatic finish_job(logic [31:0] data, int beats_before);
        logic [31:0] status;
        int beats;
        wait_done();
        job_running = 1'b0;

        u_cfg.read(ADDR_STATUS, status);
        if (status != done_status) fail($sformatf("STATUS %h after the job, expected %h", status, done_status));
        if (cfg_irq != |(status[5:1] & u_cfg.shadow[ADDR_IRQ_ENABLE][5:1])) begin
            fail($sformatf("cfg_irq %b with STATUS %h and IRQ_ENABLE %h", cfg_irq, status, u_cfg.shadow[ADDR_IRQ_ENABLE]));
        end
        if (u_read.outstanding != 0) fail($sformatf("DONE with %0d read bursts outstanding", u_read.outstanding));
        if (u_write.outstanding != 0) fail($sformatf("DONE with %0d write bursts unanswered", u_write.outstanding));

        $display("bench: job %0d (mode %0d) done after %0d cycles", jobs_run, data[2:1], u_write.cycle - job_start_cycle);

        // throughput of face jobs
        if (data[2:1] == 2'd0) begin
            beats = u_write.beats_received - beats_before;
            face_jobs++;
            face_texels += 4 * beats;
            face_cycles += u_write.last_response_cycle - job_start_cycle;
            $display("bench: face job %0d, %0d texels in %0d cycles", face_jobs, 4 * beats,
                     u_write.last_response_cycle - job_start_cycle);
        end

        u_cfg.write(ADDR_STATUS, done_status);
        if (use_irq) begin
            repeat (8) @(negedge cfg_clk);
            if (cfg_irq) fail("cfg_irq still high after STATUS was cleared");
            u_cfg.write(ADDR_IRQ_ENABLE, u_cfg.shadow[ADDR_IRQ_ENABLE] & ~STATUS_DONE);
        end
        u_cfg.check(ADDR_STATUS, 32'h0);
    endtask

    task automatic run_job(logic [7:0] address, logic [31:0] data);
        int beats_before;
        beats_before = u_write.beats_received;
        start_job(address, data);
        if (test_name == "regport") regport_busy_checks(data);
        finish_job(data, beats_before);
    endtask

    // Runs commands from entry first on.  With stop_at_job set, it returns
    // the index of the next job command without running it.
    task automatic execute(int first, bit stop_at_job, output int stopped_at);
        logic [3:0]  command;
        logic [7:0]  address;
        logic [31:0] data;
        stopped_at = -1;
        for (int index = first; index < COMMAND_MAX; index++) begin
            command = commands[index][43:40];
            address = commands[index][39:32];
            data    = commands[index][31:0];
            case (command)
                4'h0: u_cfg.write(address, data);
                4'h1: begin
                    if (stop_at_job) begin
                        stopped_at = index;
                        return;
                    end
                    run_job(address, data);
                end
                4'h2: u_cfg.check(address, data);
                4'hF: return;
                default: fail($sformatf("unknown command %h at entry %0d", command, index));
            endcase
        end
    endtask

    task automatic run_case(string name);
        int unused;
        load_commands(name);
        u_write.clear_store();
        execute(0, 1'b0, unused);
        compare_output(name);
    endtask

    // =======================================================================
    // Register port tests
    // =======================================================================
    function automatic logic [31:0] sweep_value(int address);
        return 32'h9E37_79B9 * (address + 1);
    endfunction

    function automatic bit is_unmapped(int address);
        return (address >= 8'h33 && address <= 8'h3F) || address >= 8'h80;
    endfunction

    // Every register at its reset value, then each writable one with its
    // own value, read back through its mask, then restored.
    task automatic register_sweep();
        int unmapped [] = '{8'h33, 8'h3A, 8'h3F, 8'h80, 8'h9C, 8'hC3, 8'hFF};

        for (int address = 0; address < 8'h80; address++) begin
            if (!is_unmapped(address)) u_cfg.check(8'(address), u_cfg.reset_value(8'(address)));
        end
        foreach (unmapped[index]) u_cfg.check(8'(unmapped[index]), 32'h0);

        for (int address = 3; address < 8'h80; address++) begin
            if (u_cfg.is_plain(8'(address))) u_cfg.write(8'(address), sweep_value(address));
        end
        foreach (unmapped[index]) u_cfg.write(8'(unmapped[index]), 32'hFFFF_FFFF);
        u_cfg.write(ADDR_ID, 32'h0);
        u_cfg.write(8'h30, 32'hFFFF_FFFF);
        u_cfg.write(8'h31, 32'hFFFF_FFFF);
        u_cfg.write(8'h32, 32'hFFFF_FFFF);
        u_cfg.write(ADDR_STATUS, 32'hFFFF_FFFF);
        u_cfg.write(ADDR_CTRL, 32'h0000_0006);

        for (int address = 0; address < 8'h80; address++) begin
            if (u_cfg.is_plain(8'(address))) begin
                u_cfg.check(8'(address), u_cfg.shadow[address]);
            end else if (!is_unmapped(address)) begin
                u_cfg.check(8'(address), u_cfg.reset_value(8'(address)));
            end
        end
        foreach (unmapped[index]) u_cfg.check(8'(unmapped[index]), 32'h0);

        for (int address = 3; address < 8'h80; address++) begin
            if (u_cfg.is_plain(8'(address))) u_cfg.write(8'(address), u_cfg.reset_value(8'(address)));
        end
        u_cfg.check(ADDR_OFFSET + 8'd17, 32'h1010_1010);
        u_cfg.check(ADDR_GAIN0, 32'h400);
        if (u_read.bursts_accepted != 0 || u_write.bursts_accepted != 0) fail("AXI traffic without a job");
    endtask

    // The job has just been started: a second START, parameter writes and a
    // STATUS clear while it runs.  Read data is withheld until STATUS has
    // been read, so that the job is certain to be running.
    task automatic regport_busy_checks(logic [31:0] data);
        logic [31:0] status;
        logic [31:0] unused;
        logic [31:0] gain;
        logic [31:0] base;
        bit completed;

        gain = u_cfg.shadow[ADDR_GAIN0];
        base = u_cfg.shadow[ADDR_OUT_BASE];
        u_read.hold = 1'b1;
        u_cfg.write(ADDR_CTRL, data);
        u_cfg.access(1'b1, ADDR_GAIN0, gain ^ 32'h2AA, 1'b0, unused, completed);
        if (!completed) fail("write to GAIN0 while busy not acknowledged");
        u_cfg.access(1'b1, ADDR_OUT_BASE, base ^ 32'h0001_0000, 1'b0, unused, completed);
        if (!completed) fail("write to OUT_BASE while busy not acknowledged");
        u_cfg.access(1'b1, ADDR_FRAME_0, u_cfg.shadow[ADDR_FRAME_0] ^ 32'h0010_0000, 1'b0, unused, completed);
        if (!completed) fail("write to FRAME_BASE_0 while busy not acknowledged");
        u_cfg.read(ADDR_STATUS, status);
        u_read.hold = 1'b0;
        if (!status[0]) begin
            fail($sformatf("job finished before the busy checks (STATUS %h)", status));
            return;
        end
        if ((status & 32'h3F) != (STATUS_BUSY | STATUS_START | STATUS_WRITE)) begin
            fail($sformatf("STATUS %h while busy after START and writes, expected %h", status,
                           STATUS_BUSY | STATUS_START | STATUS_WRITE));
        end
        u_cfg.check(ADDR_GAIN0, gain);
        u_cfg.check(ADDR_OUT_BASE, base);

        // interrupt from WRITE_IGNORED, then its clear
        u_cfg.write(ADDR_IRQ_ENABLE, STATUS_WRITE);
        repeat (8) @(negedge cfg_clk);
        if (!cfg_irq) fail("cfg_irq low with WRITE_IGNORED set and enabled");
        u_cfg.write(ADDR_STATUS, STATUS_WRITE);
        repeat (8) @(negedge cfg_clk);
        if (cfg_irq) fail("cfg_irq high after WRITE_IGNORED was cleared");
        u_cfg.read(ADDR_STATUS, status);
        if ((status & (STATUS_START | STATUS_WRITE)) != STATUS_START) begin
            fail($sformatf("STATUS %h after clearing WRITE_IGNORED, expected START_IGNORED only", status));
        end
        u_cfg.write(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_regport();
        logic [31:0] status;
        longint bursts;
        register_sweep();

        // START with the bit clear does nothing
        u_cfg.write(ADDR_CTRL, 32'h0000_0000);
        repeat (20) @(negedge cfg_clk);
        u_cfg.check(ADDR_STATUS, 32'h0);

        done_status = STATUS_DONE | STATUS_START;
        run_case("small");
        done_status = STATUS_DONE;

        // idle again: registers take writes, and the job left nothing set
        u_cfg.write(ADDR_GAIN1, 32'h0000_0ABC);
        u_cfg.check(ADDR_GAIN1, 32'h0000_0ABC);
        u_cfg.write(ADDR_GAIN1, 32'h0000_0400);
        bursts = u_read.bursts_accepted;
        repeat (20) @(negedge cfg_clk);
        if (u_read.bursts_accepted != bursts) fail("AXI reads after the job ended");
    endtask

    // =======================================================================
    // Error responses
    // =======================================================================
    // A first job gets altered texels and its output is dropped.  The
    // second must still be exact, which it is only if the tile caches were
    // invalidated when it started.
    task automatic test_errors();
        int unused;
        u_read.error_period  = 13;
        u_read.error_first   = 5;
        u_write.error_period = 3;
        u_write.error_first  = 2;
        u_cfg.write(ADDR_IRQ_ENABLE, STATUS_RD | STATUS_WR);
        done_status = STATUS_DONE | STATUS_RD | STATUS_WR;
        u_read.corrupt = 1'b1;
        load_commands("small");
        execute(0, 1'b0, unused);
        u_read.corrupt = 1'b0;
        run_case("small");
        done_status = STATUS_DONE;
        if (u_read.error_beats == 0) fail("no read error response was given");
        if (u_write.error_responses == 0) fail("no write error response was given");
        repeat (8) @(negedge cfg_clk);
        if (cfg_irq) fail("cfg_irq high after RD_ERR and WR_ERR were cleared");
        u_cfg.write(ADDR_IRQ_ENABLE, 32'h0);
    endtask

    // The small case, loaded and started with a fresh write store.  index
    // is the command that started the job, or -1.
    task automatic start_small_job(output int index);
        load_commands("small");
        u_write.clear_store();
        execute(0, 1'b1, index);
        if (index < 0) begin
            fail("the small case starts no job");
            return;
        end
        start_job(commands[index][39:32], commands[index][31:0]);
    endtask

    // =======================================================================
    // Core reset in mid-traffic
    // =======================================================================
    task automatic test_reset_core();
        int          index;
        int          waited;
        logic [31:0] status;
        longint      bursts;

        start_small_job(index);
        if (index < 0) return;

        // both links busy
        waited = 0;
        while (!(u_read.outstanding > 0 && u_write.outstanding > 0)) begin
            @(negedge core_clk);
            waited++;
            if (waited > 200000) begin
                fail("no cycle with bursts outstanding on both links");
                return;
            end
        end
        $display("bench: core reset with %0d read and %0d write bursts outstanding", u_read.outstanding, u_write.outstanding);

        // assert between edges, stop the clock for a while, then hold
        // the minimum length with both clocks running
        between_edges();
        assert_resets(1'b1, 1'b0);
        job_running      = 1'b0;
        core_clk_stopped = 1'b1;
        #12.0;
        core_clk_stopped = 1'b0;
        #23.7;
        core_rst_n = 1'b1;

        // first cfg_clk cycle after the reset
        u_cfg.read(ADDR_STATUS, status);
        if (status != 32'h0) fail($sformatf("STATUS %h right after the core reset, expected 0", status));
        u_cfg.write(ADDR_GAIN1, 32'h0000_0123);
        u_cfg.check(ADDR_GAIN1, 32'h0000_0123);
        u_cfg.write(ADDR_GAIN1, 32'h0000_0400);
        u_cfg.check(ADDR_GAIN0, 32'h0000_0400);
        u_cfg.check(ADDR_OFFSET, 32'h1010_1010);
        u_cfg.check(ADDR_OFFSET + 8'd63, 32'h1010_1010);
        u_cfg.check(ADDR_FACE, 32'h0000_0101);

        // the abandoned job stays quiet
        bursts = u_read.bursts_accepted + u_write.bursts_accepted;
        repeat (40) @(negedge cfg_clk);
        if (u_read.bursts_accepted + u_write.bursts_accepted != bursts) fail("AXI traffic after the core reset");
        if (cfg_irq) fail("cfg_irq high after the core reset");

        run_case("small");
    endtask

    // =======================================================================
    // Resets during a register transfer
    // =======================================================================
    function automatic string reset_name(int kind);
        case (kind)
            1:       return "core";
            2:       return "cfg";
            default: return "both";
        endcase
    endfunction

    // kind: 1 core alone, 2 cfg alone, 3 both.  A transfer is raised on a
    // falling edge of cfg_clk, and the reset is asserted after delay cfg_clk
    // cycles, between edges.
    task automatic reset_in_transfer(int kind, bit write, int delay, real length_ns,
                                     logic [7:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                     bit stop_cfg_clk = 1'b0);
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] cleared;
        bit          completed;
        bit          finished;
        bit          core;
        bit          cfg;

        core    = kind != 2;
        cfg     = kind != 1;
        step    = $sformatf("%s reset %0d cfg_clk cycles into a read", reset_name(kind), delay);
        if (write) step = $sformatf("%s reset %0d cfg_clk cycles into a write", reset_name(kind), delay);
        cleared = u_cfg.reset_value(address);
        u_cfg.write(address, old_value);

        finished = 1'b0;
        @(negedge cfg_clk);
        fork
            begin
                u_cfg.access(write, address, new_value, 1'b1, data, completed);
                finished = 1'b1;
            end
        join_none
        repeat (delay) @(negedge cfg_clk);
        between_edges();
        if (stop_cfg_clk) begin
            assert_resets(core, cfg);
            cfg_clk_stopped = 1'b1;
            #10.0;
            cfg_clk_stopped = 1'b0;
            #(length_ns);
            if (core) core_rst_n = 1'b1;
            if (cfg) cfg_rst_n = 1'b1;
        end else begin
            pulse_resets(core, cfg, length_ns);
        end
        wait (finished);

        if (kind == 1 && !completed) fail($sformatf("transfer not completed across a core reset (delay %0d)", delay));
        if (!write && u_cfg.acknowledged) begin
            if (!(data == old_value || (core && data == cleared))) begin
                fail($sformatf("read across reset kind %0d delay %0d returned %h", kind, delay, data));
            end
        end

        // first cfg_clk cycle after the reset, unless the transfer ran on
        u_cfg.read(address, value);
        if (write) begin
            if (core && !(value == cleared || value == new_value)) begin
                fail($sformatf("write across reset kind %0d delay %0d left %h, expected %h or %h", kind, delay, value, cleared, new_value));
            end
            if (!core && !(value == old_value || value == new_value)) begin
                fail($sformatf("write across cfg reset delay %0d left %h, expected %h or %h", delay, value, old_value, new_value));
            end
        end else begin
            if (value != (core ? cleared : old_value)) begin
                fail($sformatf("register %h reads %h after reset kind %0d delay %0d", address, value, kind, delay));
            end
        end
        u_cfg.shadow[address] = value;
        step = "";
    endtask

    // cfg_clk cycles of one undisturbed transfer, plus one
    task automatic transfer_length(output int cycles);
        logic [31:0] unused;
        u_cfg.read(ADDR_ID, unused);
        cycles = u_cfg.last_cycles + 1;
        $display("bench: a register transfer takes %0d cfg_clk cycles", cycles - 1);
    endtask

    task automatic test_reset_cfg();
        int          index;
        int          unused;
        int          cycles;
        int          written;
        logic [31:0] status;

        start_small_job(index);
        if (index < 0) return;
        transfer_length(cycles);

        // IRQ_ENABLE is always writable, also while the job runs.  cfg_clk
        // stops for the first 10 ns of each reset.  Read data is withheld
        // meanwhile, so that the job is certain to be running.
        u_read.hold = 1'b1;
        for (int delay = 0; delay <= cycles; delay++) begin
            reset_in_transfer(2, 1'b1, delay, 30.0, ADDR_IRQ_ENABLE, 32'h14, 32'h2A, 1'b1);
        end
        for (int delay = 0; delay <= cycles; delay++) begin
            reset_in_transfer(2, 1'b0, delay, 30.0, ADDR_IRQ_ENABLE, 32'h14, 32'h2A, 1'b1);
        end
        u_cfg.write(ADDR_IRQ_ENABLE, 32'h0);
        u_cfg.read(ADDR_STATUS, status);
        if (!status[0]) fail($sformatf("job ended during the cfg resets (STATUS %h)", status));
        u_read.hold = 1'b0;

        finish_job(commands[index][31:0], 0);
        execute(index + 1, 1'b0, unused);
        compare_output("small");

        // every bit of a wide register, between jobs
        written = u_write.written.num();
        for (int delay = 0; delay <= cycles; delay++) begin
            reset_in_transfer(2, 1'b1, delay, 20.0, ADDR_CENTER_0, 32'h5555_AAAA, 32'hAAAA_5555);
        end
        if (u_write.written.num() != written) fail("output written while idle");
    endtask

    task automatic test_reset_min();
        int          index;
        int          cycles;
        int          delay;
        logic [31:0] status;

        u_cfg.check(ADDR_ID, 32'h5354_4301);

        // both resets in the middle of a job, from wherever it stands
        start_small_job(index);
        if (index < 0) return;
        delay = 200 + int'(next_random() % 1000);
        repeat (delay) @(negedge core_clk);
        between_edges();
        job_running = 1'b0;
        pulse_resets(1'b1, 1'b1, 20.0);
        u_cfg.read(ADDR_STATUS, status);
        if (status != 32'h0) fail($sformatf("STATUS %h after both resets in a job, expected 0", status));

        // each kind, in each cfg_clk cycle of a write and of a read
        transfer_length(cycles);
        for (int kind = 1; kind <= 3; kind++) begin
            for (int cycle = 0; cycle <= cycles; cycle++) begin
                reset_in_transfer(kind, 1'b1, cycle, 20.0, ADDR_GAIN0, 32'h155, 32'h2AA);
            end
            for (int cycle = 0; cycle <= cycles; cycle++) begin
                reset_in_transfer(kind, 1'b0, cycle, 20.0, ADDR_GAIN0, 32'h155, 32'h2AA);
            end
        end
        u_cfg.write(ADDR_GAIN0, 32'h400);

        run_case("small");
    endtask

    // =======================================================================
    // Latency of the core reset release
    // =======================================================================
    localparam int RELEASE_EDGES = 4;

    // The release is placed at a fraction of the period after a rising
    // edge of core_clk, so that it is clear of the synchronizer's recovery
    // and removal window and the count is exact.  Outputs are sampled on
    // the falling edge after each rising edge.
    task automatic release_core(real fraction, bit both, bit pending_write);
        int          rd_edge;
        int          wr_edge;
        realtime     ready_time;
        realtime     ack_time;
        bit          written;
        logic [31:0] value;

        step = $sformatf("core_rst_n released %0.3f of a period after an edge", fraction);
        if (both) step = {step, ", cfg_rst_n with it"};
        if (pending_write) step = {step, ", a write waiting"};
        between_edges();
        job_running = 1'b0;
        assert_resets(1'b1, both);

        // write raised in reset, served after it
        value    = 32'h0000_0321;
        ack_time = 0.0;
        written  = 1'b0;
        if (pending_write) begin
            fork
                begin
                    @(posedge cfg_ack);
                    ack_time = $realtime;
                end
                begin
                    u_cfg.write(ADDR_GAIN1, value);
                    written = 1'b1;
                end
            join_none
        end

        // minimum length, then the placed release
        #20.0;
        @(posedge core_clk);
        #(fraction * period_ns);
        core_rst_n = 1'b1;
        if (both) cfg_rst_n = 1'b1;

        rd_edge    = 0;
        wr_edge    = 0;
        ready_time = 0.0;
        for (int count = 1; count <= RELEASE_EDGES + 4; count++) begin
            @(posedge core_clk);
            @(negedge core_clk);
            if (rd_edge == 0 && axi_rd_rready) rd_edge = count;
            if (wr_edge == 0 && axi_wr_bready) begin
                wr_edge    = count;
                ready_time = $realtime;
            end
            if (axi_rd_arvalid || axi_wr_awvalid || axi_wr_wvalid) begin
                fail($sformatf("AXI valid output high %0d core_clk edges after the core reset, with no job", count));
            end
        end
        $display("bench: %s: axi_rd_rready on edge %0d, axi_wr_bready on edge %0d", step, rd_edge, wr_edge);
        if (rd_edge != RELEASE_EDGES) begin
            fail($sformatf("axi_rd_rready rose on core_clk edge %0d after core_rst_n rose, expected %0d", rd_edge, RELEASE_EDGES));
        end
        if (wr_edge != RELEASE_EDGES) begin
            fail($sformatf("axi_wr_bready rose on core_clk edge %0d after core_rst_n rose, expected %0d", wr_edge, RELEASE_EDGES));
        end

        if (pending_write) begin
            wait (written);
            if (ack_time <= ready_time) fail("cfg_ack of a write waiting in reset rose before the core left reset");
            u_cfg.check(ADDR_GAIN1, value);
            u_cfg.write(ADDR_GAIN1, 32'h0000_0400);
        end
        step = "";
    endtask

    task automatic test_reset_release();
        int index;

        // idle, released at four places in the period
        release_core(0.125, 1'b0, 1'b0);
        release_core(0.375, 1'b0, 1'b0);
        release_core(0.625, 1'b0, 1'b0);
        release_core(0.875, 1'b0, 1'b0);

        release_core(0.375, 1'b1, 1'b0);
        release_core(0.625, 1'b0, 1'b1);

        // with bursts outstanding on both links
        start_small_job(index);
        if (index < 0) return;
        while (!(u_read.outstanding > 0 && u_write.outstanding > 0)) @(negedge core_clk);
        release_core(0.875, 1'b0, 1'b0);

        run_case("small");
    endtask

    // =======================================================================
    // Seam pass, its results, then a face through the overlap band
    // =======================================================================
    // The overlap case starts with the same seam pass as the seam case,
    // which also reads back every offset, the gains and the sums.  The seam
    // case runs whole, and the overlap case goes on from its own solve job.
    task automatic test_seam_overlap();
        int solve_entry;
        int unused;

        load_commands("overlap");
        held_commands = commands;
        load_commands("seam");
        solve_entry = -1;
        for (int index = 0; index < COMMAND_MAX && commands[index][43:40] != 4'hF; index++) begin
            if (commands[index][43:40] == 4'h1 && commands[index][2:1] == 2'd2) solve_entry = index;
        end
        if (solve_entry < 0) begin
            fail("the seam case has no solve job");
            return;
        end
        for (int index = 0; index <= solve_entry; index++) begin
            if (commands[index] != held_commands[index]) begin
                fail($sformatf("seam and overlap cases differ at entry %0d", index));
                return;
            end
        end

        u_write.clear_store();
        execute(0, 1'b0, unused);
        compare_output("seam");

        commands = held_commands;
        execute(solve_entry + 1, 1'b0, unused);
        compare_output("overlap");
    endtask

    // =======================================================================
    // Run selection
    // =======================================================================
    task automatic configure();
        u_read.random_state  = 32'h1357_9BDF ^ seed;
        u_write.random_state = 32'h0F1E_2D3C ^ (seed << 8);
        random_state         = 32'h2468_ACE1 ^ (seed << 16);
        case (test_name)
            "stalls": begin
                u_read.latency               = 200;
                u_read.latency_spread        = 150;
                u_read.gap_percent           = 30;
                u_read.stall_percent         = 40;
                u_read.long_stall_permille   = 5;
                u_write.aw_stall_percent     = 40;
                u_write.w_stall_percent      = 40;
                u_write.long_stall_permille  = 5;
                u_write.response_spread      = 24;
            end
            "collide": begin
                u_read.latency               = 8;
                u_read.latency_spread        = 200;
                use_irq                      = 1'b1;
            end
            "reset_core": begin
                u_read.latency_spread        = 64;
                u_read.gap_percent           = 50;
                u_write.response_delay       = 48;
                u_write.w_stall_percent      = 30;
            end
            "wrap": begin
                u_read.gap_percent           = 10;
                u_read.stall_percent         = 10;
                u_write.w_stall_percent      = 10;
                use_irq                      = 1'b1;
            end
            "workload", "seam_overlap", "outside": begin
                use_irq                      = 1'b1;
            end
            default: begin
            end
        endcase

        // overrides for investigation
        void'($value$plusargs("rd_latency=%d", u_read.latency));
        void'($value$plusargs("rd_latency_spread=%d", u_read.latency_spread));
        void'($value$plusargs("rd_gap=%d", u_read.gap_percent));
        void'($value$plusargs("rd_stall=%d", u_read.stall_percent));
        void'($value$plusargs("rd_long_stall=%d", u_read.long_stall_permille));
        void'($value$plusargs("rd_error_period=%d", u_read.error_period));
        void'($value$plusargs("wr_delay=%d", u_write.response_delay));
        void'($value$plusargs("wr_delay_spread=%d", u_write.response_spread));
        void'($value$plusargs("wr_aw_stall=%d", u_write.aw_stall_percent));
        void'($value$plusargs("wr_w_stall=%d", u_write.w_stall_percent));
        void'($value$plusargs("wr_long_stall=%d", u_write.long_stall_permille));
        void'($value$plusargs("wr_error_period=%d", u_write.error_period));
        if ($test$plusargs("irq")) use_irq = 1'b1;
    endtask

    initial begin
        string case_name;
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_dir));
        configure();
        $display("bench: test %s, core_clk %0.3f ns, cases in %s", test_name, period_ns, case_dir);

        if (test_name == "reset_min") begin
            power_up(20.0);
        end else begin
            power_up(40.0);
        end

        case (test_name)
            "workload": begin
                run_case("workload");
                if (face_cycles > 0) begin
                    $display("FIGURE texels_per_cycle %0.4f", real'(face_texels) / real'(face_cycles));
                    $display("FIGURE cycles %0d", face_cycles);
                end else begin
                    fail("no face job measured");
                end
            end
            "stalls", "collide":    run_case("drift");
            "seam_overlap":         test_seam_overlap();
            "outside":              run_case("outside");
            "wrap":                 run_case("wrap");
            "regport":              test_regport();
            "errors":               test_errors();
            "reset_core":           test_reset_core();
            "reset_cfg":            test_reset_cfg();
            "reset_min":            test_reset_min();
            "reset_release":        test_reset_release();
            "case": begin
                if ($value$plusargs("case=%s", case_name)) begin
                    run_case(case_name);
                end else begin
                    fail("+test=case needs +case=NAME");
                end
            end
            default:                fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
