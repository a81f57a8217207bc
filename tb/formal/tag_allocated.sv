// ===========================================================================
// tag_allocated.sv : miter for the tag stage's allocation reset
// ===========================================================================
module tag_allocated (
    input  logic        clk,
    input  logic        reset,
    input  logic        job_start,
    input  logic [7:0]  frame_h,
    input  logic [15:0] theta_max,
    input  logic        point_valid,
    input  logic [15:0] point_x,
    input  logic [15:0] point_y,
    input  logic [15:0] point_theta,
    input  logic [15:0] point_phi,
    input  logic [2:0]  point_flags,
    input  logic        span_ready,
    input  logic        req_ready,
    input  logic        fill_done,
    input  logic [4:0]  fill_done_slot,
    input  logic        release_valid,
    input  logic [7:0]  release_tx0,
    input  logic [7:0]  release_tx1,
    input  logic [7:0]  release_ty0,
    input  logic [7:0]  release_ty1
);

    logic [186:0] gold_out;
    logic [186:0] mutant_out;

    stch_tag_stage_gold u_gold (
        .*,
        .scan_en     (1'b0),
        .point_ready (gold_out[0]),
        .span_valid  (gold_out[1]),
        .span_start  (gold_out[65:2]),
        .span_end    (gold_out[129:66]),
        .span_flags  (gold_out[132:130]),
        .req_valid   (gold_out[133]),
        .req_tx      (gold_out[141:134]),
        .req_ty      (gold_out[149:142]),
        .req_slot    (gold_out[154:150]),
        .slot_valid  (gold_out[186:155])
    );

    stch_tag_stage_mutant u_mutant (
        .*,
        .scan_en     (1'b0),
        .point_ready (mutant_out[0]),
        .span_valid  (mutant_out[1]),
        .span_start  (mutant_out[65:2]),
        .span_end    (mutant_out[129:66]),
        .span_flags  (mutant_out[132:130]),
        .req_valid   (mutant_out[133]),
        .req_tx      (mutant_out[141:134]),
        .req_ty      (mutant_out[149:142]),
        .req_slot    (mutant_out[154:150]),
        .slot_valid  (mutant_out[186:155])
    );


    // both copies carry the input rule and the proved invariants
    always_comb begin
        assert (gold_out == mutant_out);
    end

endmodule
