// ===========================================================================
// mult_out_gate.sv : miter for the radius multiply's output gate
// ===========================================================================
module mult_out_gate (
    input  logic               clk,
    input  logic               reset,
    input  logic               in_valid,
    input  logic signed [17:0] in_a,
    input  logic signed [16:0] in_b,
    input  logic [34:0]        in_side
);

    logic        gold_valid;
    logic [34:0] gold_product;
    logic [34:0] gold_side;
    logic        mutant_valid;
    logic [34:0] mutant_product;
    logic [34:0] mutant_side;

    // parameters of u_map_l1.u_poly.u_radius
    stch_mult_2stage #(
        .A_WIDTH    (18),
        .B_WIDTH    (17),
        .P_WIDTH    (35),
        .CONSTANT   (35'(1 << 13)),
        .SIDE_WIDTH (35)
    ) u_gold (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_a        (in_a),
        .in_b        (in_b),
        .in_side     (in_side),
        .out_valid   (gold_valid),
        .out_product (gold_product),
        .out_side    (gold_side)
    );

    stch_mult_2stage_mutant #(
        .A_WIDTH    (18),
        .B_WIDTH    (17),
        .P_WIDTH    (35),
        .CONSTANT   (35'(1 << 13)),
        .SIDE_WIDTH (35)
    ) u_mutant (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_a        (in_a),
        .in_b        (in_b),
        .in_side     (in_side),
        .out_valid   (mutant_valid),
        .out_product (mutant_product),
        .out_side    (mutant_side)
    );

    // Product and side are compared only where out_valid marks them, because
    // the mutant reloads them from the held carry-save pair in idle cycles.
    always_comb begin
        assert (gold_valid == mutant_valid);
        if (gold_valid) begin
            assert (gold_product == mutant_product);
            assert (gold_side == mutant_side);
        end
    end

endmodule
