// ===========================================================================
// stch_tb_axi_write.sv : AXI4 write slave and output comparison
// ===========================================================================
`timescale 1ns/1ps

module stch_tb_axi_write (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic [31:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic         awvalid,
    output logic         awready,
    input  logic [127:0] wdata,
    input  logic [15:0]  wstrb,
    input  logic         wlast,
    input  logic         wvalid,
    output logic         wready,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready
);

    localparam int EXPECTED_MAX = 1 << 18;

    // -----------------------------------------------------------------------
    // Settings, written by the test before traffic
    // -----------------------------------------------------------------------
    int           response_delay      = 16;
    int           response_spread     = 0;
    int           aw_stall_percent    = 0;
    int           w_stall_percent     = 0;
    int           long_stall_permille = 0;
    int           error_period        = 0;
    int           error_first         = 0;
    logic [31:0]  random_state        = 32'h8765_4321;

    // -----------------------------------------------------------------------
    // Results, read by the test
    // -----------------------------------------------------------------------
    int           errors              = 0;
    int           bursts_accepted     = 0;
    int           beats_received      = 0;
    int           responses_sent      = 0;
    int           error_responses     = 0;
    int           outstanding         = 0;
    longint       cycle               = 0;
    longint       last_response_cycle = 0;

    // written beats by address, and how often each was written
    logic [127:0] written [bit [31:0]];
    int unsigned  write_count [bit [31:0]];

    typedef struct {
        logic [127:0] data [4];
        longint       last_cycle;
    } data_burst_t;

    typedef struct {
        logic [31:0] address;
        longint      cycle;
    } address_t;

    address_t     addresses [$];
    data_burst_t  data_bursts [$];
    longint       responses [$];
    data_burst_t  collecting;
    int           beat                = 0;
    int           aw_long_stall       = 0;
    int           w_long_stall        = 0;

    // AW and W values presented before the edge that just passed
    logic         seen_awvalid        = 1'b0;
    logic [31:0]  seen_awaddr         = '0;
    logic [7:0]   seen_awlen          = '0;
    logic [2:0]   seen_awsize         = '0;
    logic [1:0]   seen_awburst        = '0;
    logic         seen_wvalid         = 1'b0;
    logic [127:0] seen_wdata          = '0;
    logic [15:0]  seen_wstrb          = '0;
    logic         seen_wlast          = 1'b0;
    logic         seen_bready         = 1'b0;

    logic [159:0] expected [EXPECTED_MAX];

    initial begin
        awready = 1'b0;
        wready  = 1'b0;
        bvalid  = 1'b0;
        bresp   = 2'd0;
        collecting.last_cycle = 0;
        for (int k = 0; k < 4; k++) collecting.data[k] = '0;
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

    function automatic bit chance_percent(int percent);
        return percent > 0 && (next_random() % 100) < percent;
    endfunction

    task automatic report(string text);
        errors++;
        if (errors <= 10) begin
            $display("BENCH FAIL axi write @%0.3f ns: %s", $realtime, text);
        end
    endtask

    function automatic int random_long_stall();
        return 50 + next_random() % 100;
    endfunction

    // -----------------------------------------------------------------------
    // Store of written beats
    // -----------------------------------------------------------------------
    task automatic clear_store();
        written.delete();
        write_count.delete();
        beats_received = 0;
    endtask

    task automatic store_burst(logic [31:0] address, data_burst_t burst);
        logic [31:0] beat_address;
        for (int k = 0; k < 4; k++) begin
            beat_address = address + 32'(16 * k);
            written[beat_address] = burst.data[k];
            if (write_count.exists(beat_address)) begin
                write_count[beat_address]++;
            end else begin
                write_count[beat_address] = 1;
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Channel logic
    // -----------------------------------------------------------------------
    // Driven on the falling edge, as in the read slave.
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n || !enable) begin
            addresses.delete();
            data_bursts.delete();
            responses.delete();
            beat          = 0;
            outstanding   = 0;
            aw_long_stall = 0;
            w_long_stall  = 0;
            awready       = 1'b0;
            wready        = 1'b0;
            bvalid        = 1'b0;
            bresp         = 2'd0;
            seen_awvalid  = 1'b0;
            seen_wvalid   = 1'b0;
            seen_bready   = 1'b0;
        end else begin
            logic aw_fire;
            logic w_fire;
            logic b_fire;
            address_t    address;
            data_burst_t burst;
            longint      due;
            cycle++;
            aw_fire = seen_awvalid && awready;
            w_fire  = seen_wvalid && wready;
            b_fire  = bvalid && seen_bready;

            // AW and W stability while waiting
            if (seen_awvalid && !awready) begin
                if (!awvalid) begin
                    report("awvalid fell before awready");
                end else if (awaddr != seen_awaddr || awlen != seen_awlen || awsize != seen_awsize || awburst != seen_awburst) begin
                    report($sformatf("AW changed while waiting: %h -> %h", seen_awaddr, awaddr));
                end
            end
            if (seen_wvalid && !wready) begin
                if (!wvalid) begin
                    report("wvalid fell before wready");
                end else if (wdata != seen_wdata || wlast != seen_wlast || wstrb != seen_wstrb) begin
                    report("W changed while waiting");
                end
            end

            // address
            if (aw_fire) begin
                if (seen_awlen != 8'd3) report($sformatf("awlen %0d, expected 3", seen_awlen));
                if (seen_awsize != 3'd4) report($sformatf("awsize %0d, expected 4", seen_awsize));
                if (seen_awburst != 2'd1) report($sformatf("awburst %0d, expected 1 (INCR)", seen_awburst));
                if (seen_awaddr[5:0] != 6'd0) report($sformatf("awaddr %h is not 64-byte aligned", seen_awaddr));
                address.address = seen_awaddr;
                address.cycle   = cycle;
                addresses.push_back(address);
                bursts_accepted++;
            end

            // data
            if (w_fire) begin
                if (seen_wstrb != 16'hFFFF) report($sformatf("wstrb %h, expected all ones", seen_wstrb));
                if (seen_wlast != (beat == 3)) report($sformatf("wlast %0d on beat %0d of a burst", seen_wlast, beat));
                collecting.data[beat] = seen_wdata;
                beats_received++;
                beat++;
                if (beat == 4) begin
                    beat = 0;
                    collecting.last_cycle = cycle;
                    data_bursts.push_back(collecting);
                end
            end

            // pair address and data, schedule the response
            while (addresses.size() > 0 && data_bursts.size() > 0) begin
                address = addresses.pop_front();
                burst   = data_bursts.pop_front();
                store_burst(address.address, burst);
                due = (burst.last_cycle > address.cycle ? burst.last_cycle : address.cycle) + response_delay;
                if (response_spread > 0) due += next_random() % (response_spread + 1);
                responses.push_back(due);
            end

            // response
            if (b_fire) begin
                void'(responses.pop_front());
                responses_sent++;
                last_response_cycle = cycle;
            end
            if (!bvalid || b_fire) begin
                bvalid = 1'b0;
                bresp  = 2'd0;
                if (responses.size() > 0 && cycle + 1 >= responses[0]) begin
                    bvalid = 1'b1;
                    if (error_period > 0 && responses_sent + 1 >= error_first && (responses_sent + 1 - error_first) % error_period == 0) begin
                        bresp = 2'd2;
                        error_responses++;
                    end
                end
            end

            outstanding = addresses.size() + data_bursts.size() + responses.size() + (beat > 0 ? 1 : 0);

            // ready
            if (aw_long_stall > 0) begin
                aw_long_stall--;
                awready = 1'b0;
            end else if (long_stall_permille > 0 && (next_random() % 1000) < long_stall_permille) begin
                aw_long_stall = random_long_stall();
                awready = 1'b0;
            end else begin
                awready = !chance_percent(aw_stall_percent);
            end
            if (w_long_stall > 0) begin
                w_long_stall--;
                wready = 1'b0;
            end else if (long_stall_permille > 0 && (next_random() % 1000) < long_stall_permille) begin
                w_long_stall = random_long_stall();
                wready = 1'b0;
            end else begin
                wready = !chance_percent(w_stall_percent);
            end

            seen_awvalid = awvalid;
            seen_awaddr  = awaddr;
            seen_awlen   = awlen;
            seen_awsize  = awsize;
            seen_awburst = awburst;
            seen_wvalid  = wvalid;
            seen_wdata   = wdata;
            seen_wstrb   = wstrb;
            seen_wlast   = wlast;
            seen_bready  = bready;
        end
    end

    // -----------------------------------------------------------------------
    // Comparison against the expected beats
    // -----------------------------------------------------------------------
    task automatic compare(string path, output int mismatches, output int compared);
        logic [31:0]  address;
        logic [127:0] data;
        int           count;
        int           shown;
        bit           listed [bit [31:0]];
        int           file;
        mismatches = 0;
        compared   = 0;
        shown      = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot read %s", path);
            mismatches = 1;
            return;
        end
        $fclose(file);
        for (int index = 0; index < EXPECTED_MAX; index++) begin
            expected[index] = '1;
        end
        $readmemh(path, expected);

        for (int index = 0; index < EXPECTED_MAX; index++) begin
            address = expected[index][159:128];
            data    = expected[index][127:0];
            if (address == 32'hFFFF_FFFF) break;
            compared++;
            listed[address] = 1'b1;
            count = write_count.exists(address) ? int'(write_count[address]) : 0;
            if (count != 1 || written[address] != data) begin
                mismatches++;
                if (shown < 8) begin
                    shown++;
                    if (count == 0) begin
                        $display("BENCH FAIL output %h never written, expected %h", address, data);
                    end else if (count > 1) begin
                        $display("BENCH FAIL output %h written %0d times", address, count);
                    end else begin
                        $display("BENCH FAIL output %h is %h, expected %h", address, written[address], data);
                    end
                end
            end
        end

        foreach (written[key]) begin
            if (!listed.exists(key)) begin
                mismatches++;
                if (shown < 8) begin
                    shown++;
                    $display("BENCH FAIL output %h written but not expected (%h)", key, written[key]);
                end
            end
        end
    endtask

endmodule
