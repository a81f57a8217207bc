// ===========================================================================
// reset_stage1.sv : miter for the core reset synchronizer
// ===========================================================================
module reset_stage1 (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode
);

    logic gold_reset_n_async;
    logic gold_reset;
    logic mutant_reset_n_async;
    logic mutant_reset;

    stch_reset_sync u_gold (
        .clk           (clk),
        .rst_n_in      (rst_n_in),
        .test_mode     (test_mode),
        .reset_n_async (gold_reset_n_async),
        .reset         (gold_reset)
    );

    stch_reset_sync_mutant u_mutant (
        .clk           (clk),
        .rst_n_in      (rst_n_in),
        .test_mode     (test_mode),
        .reset_n_async (mutant_reset_n_async),
        .reset         (mutant_reset)
    );

    always_comb begin
        assert (gold_reset_n_async == mutant_reset_n_async);
        assert (gold_reset == mutant_reset);
    end

endmodule
