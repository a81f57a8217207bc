// ===========================================================================
// stch_clock_gate.sv : integrated clock gate wrapper
// ===========================================================================
module stch_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic test_enable,
    output logic gated_clk
);

    // reset opens the gate, so that gated registers see their reset
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable | reset),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
