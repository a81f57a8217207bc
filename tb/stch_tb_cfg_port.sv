// ===========================================================================
// stch_tb_cfg_port.sv : register port requester and register shadow
// ===========================================================================
`timescale 1ns/1ps

module stch_tb_cfg_port (
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    output logic        cfg_req,
    output logic        cfg_we,
    output logic [7:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata
);

    localparam int HANDSHAKE_LIMIT = 2000;

    int          errors        = 0;
    int          transfers     = 0;
    int          last_cycles   = 0;
    int          busy          = 0;
    bit          aborted       = 1'b0;
    bit          acknowledged  = 1'b0;
    realtime     request_time  = 0.0;
    logic [31:0] shadow [256];

    initial begin
        cfg_req   = 1'b0;
        cfg_we    = 1'b0;
        cfg_addr  = '0;
        cfg_wdata = '0;
        for (int index = 0; index < 256; index++) begin
            shadow[index] = '0;
        end
    end

    task automatic report(string text);
        errors++;
        if (errors <= 10) begin
            $display("BENCH FAIL register port @%0.3f ns: %s", $realtime, text);
        end
    endtask

    // The requester belongs to the register port's own reset domain, so it
    // drops a request as soon as cfg_rst_n is asserted.
    always @(negedge cfg_rst_n) begin
        if (busy > 0) aborted = 1'b1;
        cfg_req = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------
    function automatic logic [31:0] write_mask(logic [7:0] address);
        if (address >= 8'h10 && address <= 8'h2F) begin
            case (address[3:0])
                4'h0:                      return 32'hFFFF_FF00;
                4'h1:                      return 32'hFFFF_FFFF;
                4'h2:                      return 32'h0000_FFFF;
                4'h3, 4'h4, 4'h5, 4'h6:    return 32'h0003_FFFF;
                default:                   return 32'hFFFF_FFFF;
            endcase
        end
        if (address >= 8'h40 && address <= 8'h7F) return 32'h1F1F_1F1F;
        case (address)
            8'h03:                         return 32'h0000_003E;
            8'h04, 8'h05:                  return 32'h0000_FFFF;
            8'h06, 8'h07:                  return 32'hFFFF_FFC0;
            8'h08:                         return 32'h0000_000F;
            8'h09, 8'h0A, 8'h0B:           return 32'h0000_FFFF;
            8'h0C:                         return 32'h3FFF_FFFF;
            8'h0D:                         return 32'h0000_00FF;
            8'h0E, 8'h0F:                  return 32'h0000_0FFF;
            default:                       return 32'h0000_0000;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(logic [7:0] address);
        if (address >= 8'h40 && address <= 8'h7F) return 32'h1010_1010;
        case (address)
            8'h00:                         return 32'h5354_4301;
            8'h04:                         return 32'h0000_0101;
            8'h05:                         return 32'h0000_F0F0;
            8'h0E, 8'h0F:                  return 32'h0000_0400;
            default:                       return 32'h0000_0000;
        endcase
    endfunction

    // read/write registers whose shadow gives the value read back
    function automatic bit is_plain(logic [7:0] address);
        return write_mask(address) != 0;
    endfunction

    task automatic reset_shadow();
        for (int index = 0; index < 256; index++) begin
            shadow[index] = reset_value(8'(index));
        end
    endtask

    task automatic note_write(logic [7:0] address, logic [31:0] data);
        if (is_plain(address)) shadow[address] = data & write_mask(address);
    endtask

    // -----------------------------------------------------------------------
    // Four-phase transfer
    // -----------------------------------------------------------------------
    // The request is raised on a falling edge of cfg_clk and the
    // acknowledge is sampled on falling edges, half a cycle away from the
    // edges on which the port's flops change.  With aligned set, the caller
    // is already on a falling edge and the request is raised at once.
    task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                          input bit aligned, output logic [31:0] read_data, output bit completed);
        int    cycles;
        string kind;
        kind = write ? "write" : "read";
        busy++;
        aborted      = 1'b0;
        acknowledged = 1'b0;
        completed    = 1'b0;
        read_data    = '0;
        if (!aligned) @(negedge cfg_clk);
        while (!cfg_rst_n) @(negedge cfg_clk);
        cfg_we       = write;
        cfg_addr     = address;
        cfg_wdata    = write ? data : 32'h0;
        cfg_req      = 1'b1;
        request_time = $realtime;
        aborted      = 1'b0;
        cycles       = 0;

        // wait for the acknowledge
        while (!aborted) begin
            @(negedge cfg_clk);
            cycles++;
            if (aborted) break;
            if (cfg_ack) begin
                read_data    = cfg_rdata;
                acknowledged = 1'b1;
                cfg_req      = 1'b0;
                break;
            end
            if (cycles > HANDSHAKE_LIMIT) begin
                report($sformatf("no acknowledge for %s of %h", kind, address));
                $display("BENCH FAIL handshake time-out");
                $finish;
            end
        end

        // wait for the acknowledge to fall
        while (!aborted) begin
            @(negedge cfg_clk);
            cycles++;
            if (aborted) break;
            if (!cfg_ack) begin
                completed = 1'b1;
                break;
            end
            if (cycles > HANDSHAKE_LIMIT) begin
                report($sformatf("acknowledge stuck high after %s of %h", kind, address));
                $display("BENCH FAIL handshake time-out");
                $finish;
            end
        end
        cfg_req     = 1'b0;
        last_cycles = cycles;
        if (completed) transfers++;
        busy--;
    endtask

    task automatic write(logic [7:0] address, logic [31:0] data);
        logic [31:0] unused;
        bit completed;
        access(1'b1, address, data, 1'b0, unused, completed);
        if (!completed) report($sformatf("write of %h to %h did not complete", data, address));
        note_write(address, data);
    endtask

    task automatic read(input logic [7:0] address, output logic [31:0] data);
        bit completed;
        access(1'b0, address, 32'h0, 1'b0, data, completed);
        if (!completed) report($sformatf("read of %h did not complete", address));
    endtask

    task automatic check(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read(address, data);
        if ((data & mask) != (expected & mask)) begin
            report($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
        end
    endtask

endmodule
