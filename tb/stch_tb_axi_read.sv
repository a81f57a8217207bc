// ===========================================================================
// stch_tb_axi_read.sv : AXI4 read slave serving the sensor test pattern
// ===========================================================================
`timescale 1ns/1ps

module stch_tb_axi_read (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic [31:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic         arvalid,
    output logic         arready,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready
);

    // -----------------------------------------------------------------------
    // Settings, written by the test before traffic
    // -----------------------------------------------------------------------
    int           latency             = 64;
    int           latency_spread      = 0;
    int           gap_percent         = 0;
    int           stall_percent       = 0;
    int           long_stall_permille = 0;
    int           error_period        = 0;
    int           error_first         = 0;
    int           max_outstanding     = 16;
    bit           hold                = 1'b0;
    bit           corrupt             = 1'b0;
    logic [31:0]  frame_base [2]      = '{32'h0, 32'h0};
    int           frame_w             = 0;
    int           frame_h             = 0;
    logic [31:0]  random_state        = 32'h1234_5678;

    // -----------------------------------------------------------------------
    // Results, read by the test
    // -----------------------------------------------------------------------
    int           errors              = 0;
    int           bursts_accepted     = 0;
    int           beats_sent          = 0;
    int           error_beats         = 0;
    int           outstanding         = 0;
    int           most_outstanding    = 0;
    longint       cycle               = 0;

    typedef struct {
        logic [31:0] address;
        int          lens;
        int          tile_x;
        int          tile_y;
        longint      first_cycle;
    } burst_t;

    burst_t       bursts [$];
    int           beat                = 0;
    int           long_stall          = 0;
    int           gap_stall           = 0;

    // AR and R values presented before the edge that just passed
    logic         seen_arvalid        = 1'b0;
    logic [31:0]  seen_araddr         = '0;
    logic [7:0]   seen_arlen          = '0;
    logic [2:0]   seen_arsize         = '0;
    logic [1:0]   seen_arburst        = '0;
    logic         seen_rready         = 1'b0;

    initial begin
        arready = 1'b0;
        rvalid  = 1'b0;
        rdata   = '0;
        rresp   = 2'd0;
        rlast   = 1'b0;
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
            $display("BENCH FAIL axi read @%0.3f ns: %s", $realtime, text);
        end
    endtask

    // -----------------------------------------------------------------------
    // Sensor test pattern
    // -----------------------------------------------------------------------
    function automatic logic [31:0] texel(int lens, int x, int y);
        int luma;
        int blue;
        int red;
        luma = (4 * x + 3 * y + ((x * y) >>> 6) + 200 * lens) & 1023;
        blue = (512 + 2 * x - y + 37 * lens) & 1023;
        red  = (x ^ (2 * y) ^ (341 * lens)) & 1023;
        return {2'b00, red[9:0], blue[9:0], luma[9:0]};
    endfunction

    function automatic logic [127:0] pattern_beat(burst_t burst, int index);
        logic [127:0] data;
        int column;
        int row;
        column = index >> 1;
        row    = (index & 1) * 4;
        for (int q = 0; q < 4; q++) begin
            data[32*q +: 32] = texel(burst.lens, 8 * burst.tile_x + column, 8 * burst.tile_y + row + q);
            if (corrupt) data[32*q +: 32] ^= 32'h0802_0080;
        end
        return data;
    endfunction

    // -----------------------------------------------------------------------
    // Address decode and checks
    // -----------------------------------------------------------------------
    function automatic burst_t decode(logic [31:0] address);
        burst_t burst;
        logic [31:0] offset;
        longint tiles;
        burst.address     = address;
        burst.lens        = -1;
        burst.tile_x      = 0;
        burst.tile_y      = 0;
        burst.first_cycle = 0;
        tiles = longint'(frame_w) * longint'(frame_h);
        for (int lens = 0; lens < 2; lens++) begin
            offset = address - frame_base[lens];
            if (burst.lens < 0 && frame_w > 0 && longint'(offset >> 8) < tiles) begin
                burst.lens   = lens;
                burst.tile_x = int'(offset >> 8) % frame_w;
                burst.tile_y = int'(offset >> 8) / frame_w;
            end
        end
        return burst;
    endfunction

    task automatic accept(longint edge_cycle);
        burst_t burst;
        if (seen_arlen != 8'd15) report($sformatf("arlen %0d, expected 15", seen_arlen));
        if (seen_arsize != 3'd4) report($sformatf("arsize %0d, expected 4", seen_arsize));
        if (seen_arburst != 2'd1) report($sformatf("arburst %0d, expected 1 (INCR)", seen_arburst));
        if (seen_araddr[7:0] != 8'h00) report($sformatf("araddr %h is not 256-byte aligned", seen_araddr));
        burst = decode(seen_araddr);
        if (burst.lens < 0) report($sformatf("araddr %h lies outside both programmed frames", seen_araddr));
        burst.first_cycle = edge_cycle + latency;
        if (latency_spread > 0) burst.first_cycle += next_random() % (latency_spread + 1);
        bursts.push_back(burst);
        bursts_accepted++;
    endtask

    // -----------------------------------------------------------------------
    // Channel logic
    // -----------------------------------------------------------------------
    // Inputs are driven on the falling edge, so that the design samples them
    // half a cycle later without any race against its own clock tree.  The
    // handshakes of the rising edge that just passed are rebuilt from the
    // values saved at the previous falling edge.
    always @(negedge clk or negedge rst_n) begin
        if (!rst_n || !enable) begin
            bursts.delete();
            beat         = 0;
            outstanding  = 0;
            long_stall   = 0;
            gap_stall    = 0;
            arready      = 1'b0;
            rvalid       = 1'b0;
            rlast        = 1'b0;
            rresp        = 2'd0;
            seen_arvalid = 1'b0;
            seen_rready  = 1'b0;
        end else begin
            logic ar_fire;
            logic r_fire;
            cycle++;
            ar_fire = seen_arvalid && arready;
            r_fire  = rvalid && seen_rready;

            // AR stability while waiting
            if (seen_arvalid && !arready) begin
                if (!arvalid) begin
                    report("arvalid fell before arready");
                end else if (araddr != seen_araddr || arlen != seen_arlen || arsize != seen_arsize || arburst != seen_arburst) begin
                    report($sformatf("AR changed while waiting: %h -> %h", seen_araddr, araddr));
                end
            end

            if (ar_fire) begin
                accept(cycle);
            end

            if (r_fire) begin
                beats_sent++;
                beat++;
                if (beat == 16) begin
                    beat = 0;
                    void'(bursts.pop_front());
                end
            end

            outstanding = bursts.size();
            if (outstanding > most_outstanding) most_outstanding = outstanding;

            // next beat
            if (!rvalid || r_fire) begin
                rvalid = 1'b0;
                rlast  = 1'b0;
                rresp  = 2'd0;
                if (gap_stall > 0) begin
                    gap_stall--;
                end else if (!hold && bursts.size() > 0 && cycle + 1 >= bursts[0].first_cycle) begin
                    if (chance_percent(gap_percent)) begin
                        gap_stall = next_random() % 4;
                    end else begin
                        rvalid = 1'b1;
                        rdata  = pattern_beat(bursts[0], beat);
                        rlast  = (beat == 15);
                        if (error_period > 0 && beats_sent + 1 >= error_first && (beats_sent + 1 - error_first) % error_period == 0) begin
                            rresp = 2'd2;
                            error_beats++;
                        end
                    end
                end
            end

            // address ready
            if (long_stall > 0) begin
                long_stall--;
                arready = 1'b0;
            end else if (long_stall_permille > 0 && (next_random() % 1000) < long_stall_permille) begin
                long_stall = 50 + next_random() % 100;
                arready = 1'b0;
            end else begin
                arready = (outstanding < max_outstanding) && !chance_percent(stall_percent);
            end

            seen_arvalid = arvalid;
            seen_araddr  = araddr;
            seen_arlen   = arlen;
            seen_arsize  = arsize;
            seen_arburst = arburst;
            seen_rready  = rready;
        end
    end

endmodule
