// ===========================================================================
// stch_reset_sync.sv : reset synchronizer with scan bypass
// ===========================================================================
module stch_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic reset_n_async,
    output logic reset
);

    logic stage1_n;
    logic stage2_n;

    // asynchronous assertion, synchronous release
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // scan shift drives the reset straight from the pin
    assign reset_n_async = test_mode ? rst_n_in : stage2_n;

    // One more flop, so that every register of the domain sees reset
    // assertion on a clock edge and never mid-cycle.
    always_ff @(posedge clk) begin
        reset <= !reset_n_async;
    end

endmodule
