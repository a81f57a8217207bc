// ===========================================================================
// fetch_list_valid.sv : miter for the fetch unit's fill routing
// ===========================================================================
module fetch_list_valid (
    input  logic         clk,
    input  logic         reset,
    input  logic [7:0]   frame_w,
    input  logic [31:0]  frame_base_l0,
    input  logic [31:0]  frame_base_l1,
    input  logic         req_valid_l0,
    input  logic [7:0]   req_tx_l0,
    input  logic [7:0]   req_ty_l0,
    input  logic [4:0]   req_slot_l0,
    input  logic         req_valid_l1,
    input  logic [7:0]   req_tx_l1,
    input  logic [7:0]   req_ty_l1,
    input  logic [4:0]   req_slot_l1,
    input  logic         axi_rd_arready,
    input  logic [127:0] axi_rd_rdata,
    input  logic [1:0]   axi_rd_rresp,
    input  logic         axi_rd_rvalid,
    input  logic         fill_ready_l0,
    input  logic         fill_ready_l1
);

    logic [188:0] gold_out;
    logic [188:0] mutant_out;

    // the gold copy carries the read slave's rule and the beat accounting
    stch_fetch_gold u_gold (
        .*,
        .scan_en        (1'b0),
        .req_ready_l0   (gold_out[0]),
        .req_ready_l1   (gold_out[1]),
        .axi_rd_araddr  (gold_out[33:2]),
        .axi_rd_arlen   (gold_out[41:34]),
        .axi_rd_arsize  (gold_out[44:42]),
        .axi_rd_arburst (gold_out[46:45]),
        .arvalid_q      (gold_out[47]),
        .rready_q       (gold_out[48]),
        .fill_valid_l0  (gold_out[49]),
        .fill_valid_l1  (gold_out[50]),
        .fill_data      (gold_out[178:51]),
        .fill_slot      (gold_out[183:179]),
        .fill_beat      (gold_out[187:184]),
        .rd_error       (gold_out[188])
    );

    stch_fetch_mutant u_mutant (
        .*,
        .scan_en        (1'b0),
        .req_ready_l0   (mutant_out[0]),
        .req_ready_l1   (mutant_out[1]),
        .axi_rd_araddr  (mutant_out[33:2]),
        .axi_rd_arlen   (mutant_out[41:34]),
        .axi_rd_arsize  (mutant_out[44:42]),
        .axi_rd_arburst (mutant_out[46:45]),
        .arvalid_q      (mutant_out[47]),
        .rready_q       (mutant_out[48]),
        .fill_valid_l0  (mutant_out[49]),
        .fill_valid_l1  (mutant_out[50]),
        .fill_data      (mutant_out[178:51]),
        .fill_slot      (mutant_out[183:179]),
        .fill_beat      (mutant_out[187:184]),
        .rd_error       (mutant_out[188])
    );

    always_comb begin
        assert (gold_out == mutant_out);
    end

endmodule
