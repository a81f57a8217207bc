// ===========================================================================
// stch_offset_table.sv : 256-entry seam offset table
// ===========================================================================
module stch_offset_table (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // blend read, combinational
    input  logic [7:0]  blend_col,
    output logic [4:0]  blend_offset,

    // traceback write, four offsets of one group
    input  logic        trace_we,
    input  logic [5:0]  trace_group,
    input  logic [19:0] trace_data,

    // register port, OFFSET_n at 0x40 + n
    input  logic        offset_reg_we,
    input  logic [5:0]  offset_reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] offset_reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] offset_reg_rdata
);

    // ------------------------------------------------------------------------
    // Write bus
    // ------------------------------------------------------------------------
    // Group n holds offsets 4n..4n+3, offset 4n+k in bits 5k+4:5k.  Reset
    // opens every group's clock gate and drives 16 onto the bus.
    logic [19:0] write_bus;
    logic [19:0] group_q [64];

    always_comb begin
        if (reset) begin
            write_bus = {4{5'd16}};
        end else if (trace_we) begin
            write_bus = trace_data;
        end else begin
            write_bus = {offset_reg_wdata[28:24], offset_reg_wdata[20:16],
                         offset_reg_wdata[12:8], offset_reg_wdata[4:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Storage, one clock gate per group
    // ------------------------------------------------------------------------
    for (genvar n = 0; n < 64; n++) begin : g_group
        logic        gclk_group;
        logic [19:0] group_data;

        stch_clock_gate u_gate_group (
            .clk         (clk),
            .enable      ((trace_we && (trace_group == 6'(n)))
                       || (!trace_we && offset_reg_we && (offset_reg_addr == 6'(n)))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_group)
        );

        always_ff @(posedge gclk_group) begin
            group_data <= write_bus;
        end

        assign group_q[n] = group_data;
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------
    logic [19:0] blend_group;
    logic [19:0] reg_group;

    assign blend_group  = group_q[blend_col[7:2]];
    assign blend_offset = blend_group[5*blend_col[1:0] +: 5];

    assign reg_group        = group_q[offset_reg_addr];
    assign offset_reg_rdata = {3'd0, reg_group[19:15], 3'd0, reg_group[14:10],
                               3'd0, reg_group[9:5], 3'd0, reg_group[4:0]};

endmodule
