// ===========================================================================
// stch_scan_cells.v : two-state ASAP7 sequential cell models
// ===========================================================================

// The kit builds its flops and latches from UDP tables.  The simulator
// updates their outputs at once, so a flop on a later clock branch can
// capture its neighbour's new value.  These models update flops with
// nonblocking assignments instead, and keep the kit's pin names and
// functions.

// ---------------------------------------------------------------------------
// Flops, rising edge
// ---------------------------------------------------------------------------
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(posedge CLK) Q <= D;
endmodule

// SETN wins over RESETN, as in the kit's table.  A release of SETN while
// RESETN is still low keeps QN at 0 until the next event, where the kit
// goes to 1.  The reset synchronizers tie SETN high, so this never occurs.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
endmodule

// ---------------------------------------------------------------------------
// Flops, falling edge
// ---------------------------------------------------------------------------
module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
    always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
    always @(negedge CLK) Q <= D;
endmodule

// ---------------------------------------------------------------------------
// Scan flops
// ---------------------------------------------------------------------------
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
    always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// ---------------------------------------------------------------------------
// Latches
// ---------------------------------------------------------------------------
module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
    always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
    always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
    always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
    always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
    always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
    always_latch if (!CLK) Q = D;
endmodule

// ---------------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------------
module stch_scan_icg (output GCLK, input ENA, input SE, input CLK);
    reg open;
    always_latch if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
    stch_scan_icg gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
