// ===========================================================================
// stch_texel_rf.sv : texel register file of both lenses
// ===========================================================================
module stch_texel_rf #(
    parameter int W = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // column writes from the tile caches
    input  logic         wr_en_l0,
    input  logic [3:0]   wr_slot_l0,
    input  logic [119:0] wr_data_l0,
    input  logic         wr_en_l1,
    input  logic [3:0]   wr_slot_l1,
    input  logic [119:0] wr_data_l1,

    // read addresses {slot, row} from the windows
    input  logic [5:0]   rd_addr_l0_p00,
    input  logic [5:0]   rd_addr_l0_p10,
    input  logic [5:0]   rd_addr_l0_p01,
    input  logic [5:0]   rd_addr_l0_p11,
    input  logic [5:0]   rd_addr_l1_p00,
    input  logic [5:0]   rd_addr_l1_p10,
    input  logic [5:0]   rd_addr_l1_p01,
    input  logic [5:0]   rd_addr_l1_p11,

    // read data to the filter input registers
    output logic [29:0]  rd_data_l0_p00,
    output logic [29:0]  rd_data_l0_p10,
    output logic [29:0]  rd_data_l0_p01,
    output logic [29:0]  rd_data_l0_p11,
    output logic [29:0]  rd_data_l1_p00,
    output logic [29:0]  rd_data_l1_p10,
    output logic [29:0]  rd_data_l1_p01,
    output logic [29:0]  rd_data_l1_p11
);

    logic [W-1:0][119:0] column_l0;
    logic [W-1:0][119:0] column_l1;

    // one-hot column select, then row select inside the column
    function automatic logic [29:0] read_texel(input logic [W-1:0][119:0] columns, input logic [5:0] addr);
        logic [119:0] column;
        column = '0;
        for (int c = 0; c < W; c++) begin
            column = column | ({120{addr[5:2] == 4'(c)}} & columns[c]);
        end
        return column[30*addr[1:0] +: 30];
    endfunction

    // =======================================================================
    // Column banks
    // =======================================================================
    for (genvar c = 0; c < W; c++) begin : g_column
        logic         gclk_l0;
        logic         gclk_l1;
        logic [119:0] bank_l0;
        logic [119:0] bank_l1;

        stch_clock_gate u_gate_l0 (
            .clk         (clk),
            .enable      (wr_en_l0 && (wr_slot_l0 == 4'(c))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_l0)
        );

        stch_clock_gate u_gate_l1 (
            .clk         (clk),
            .enable      (wr_en_l1 && (wr_slot_l1 == 4'(c))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_l1)
        );

        always_ff @(posedge gclk_l0) begin
            bank_l0 <= wr_data_l0;
        end

        always_ff @(posedge gclk_l1) begin
            bank_l1 <= wr_data_l1;
        end

        assign column_l0[c] = bank_l0;
        assign column_l1[c] = bank_l1;
    end

    // =======================================================================
    // Read ports
    // =======================================================================
    assign rd_data_l0_p00 = read_texel(column_l0, rd_addr_l0_p00);
    assign rd_data_l0_p10 = read_texel(column_l0, rd_addr_l0_p10);
    assign rd_data_l0_p01 = read_texel(column_l0, rd_addr_l0_p01);
    assign rd_data_l0_p11 = read_texel(column_l0, rd_addr_l0_p11);
    assign rd_data_l1_p00 = read_texel(column_l1, rd_addr_l1_p00);
    assign rd_data_l1_p10 = read_texel(column_l1, rd_addr_l1_p10);
    assign rd_data_l1_p01 = read_texel(column_l1, rd_addr_l1_p01);
    assign rd_data_l1_p11 = read_texel(column_l1, rd_addr_l1_p11);

endmodule
