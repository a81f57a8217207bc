// ===========================================================================
// stch_join.sv : filter output buffers and lens join
// ===========================================================================
module stch_join (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // filter outputs, credit based
    input  logic        filt_valid_l0,
    input  logic [29:0] filt_texel_l0,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [33:0] filt_side_l0,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        filt_valid_l1,
    input  logic [29:0] filt_texel_l1,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [17:0] filt_side_l1,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        join_credit_l0,
    output logic        join_credit_l1,

    // joined pair
    output logic        join_valid,
    input  logic        join_ready,
    output logic [29:0] join_texel_l0,
    output logic [15:0] join_theta_l0,
    output logic [7:0]  join_col,
    output logic        join_last,
    output logic        join_ring,
    output logic [29:0] join_texel_l1,
    output logic [15:0] join_theta_l1
);

    // Ten entries against the eight-cycle credit loop, so that one lens can
    // run ahead of the other.
    localparam int DEPTH = 10;

    logic [55:0] entry_l0 [DEPTH];
    logic [45:0] entry_l1 [DEPTH];
    logic [3:0]  write_ptr_l0;
    logic [3:0]  write_ptr_l1;
    logic [3:0]  read_ptr_l0;
    logic [3:0]  read_ptr_l1;
    logic [3:0]  write_next_l0;
    logic [3:0]  write_next_l1;
    logic [3:0]  read_next_l0;
    logic [3:0]  read_next_l1;
    logic [3:0]  count_l0;
    logic [3:0]  count_l1;
    logic        pop;

    // ------------------------------------------------------------------------
    // Pop both lenses together
    // ------------------------------------------------------------------------
    assign join_valid = (count_l0 != 4'd0) && (count_l1 != 4'd0);
    assign pop        = join_valid && join_ready;

    assign join_texel_l0 = entry_l0[read_ptr_l0][29:0];
    assign join_theta_l0 = entry_l0[read_ptr_l0][55:40];
    assign join_col      = entry_l0[read_ptr_l0][39:32];
    assign join_last     = entry_l0[read_ptr_l0][31];
    assign join_ring     = entry_l0[read_ptr_l0][30];
    assign join_texel_l1 = entry_l1[read_ptr_l1][29:0];
    assign join_theta_l1 = entry_l1[read_ptr_l1][45:30];

    // ------------------------------------------------------------------------
    // Pointers, counts and credits
    // ------------------------------------------------------------------------
    function automatic logic [3:0] next_index(input logic [3:0] index);
        return (index == 4'(DEPTH - 1)) ? 4'd0 : index + 4'd1;
    endfunction

    assign write_next_l0 = next_index(write_ptr_l0);
    assign write_next_l1 = next_index(write_ptr_l1);
    assign read_next_l0  = next_index(read_ptr_l0);
    assign read_next_l1  = next_index(read_ptr_l1);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_ptr_l0   <= 4'd0;
            write_ptr_l1   <= 4'd0;
            read_ptr_l0    <= 4'd0;
            read_ptr_l1    <= 4'd0;
            count_l0       <= 4'd0;
            count_l1       <= 4'd0;
            join_credit_l0 <= 1'b0;
            join_credit_l1 <= 1'b0;
        end else begin
            if (filt_valid_l0) begin
                write_ptr_l0 <= write_next_l0;
            end
            if (filt_valid_l1) begin
                write_ptr_l1 <= write_next_l1;
            end
            if (pop) begin
                read_ptr_l0 <= read_next_l0;
                read_ptr_l1 <= read_next_l1;
            end
            if (filt_valid_l0 && !pop) begin
                count_l0 <= count_l0 + 4'd1;
            end else if (!filt_valid_l0 && pop) begin
                count_l0 <= count_l0 - 4'd1;
            end
            if (filt_valid_l1 && !pop) begin
                count_l1 <= count_l1 + 4'd1;
            end else if (!filt_valid_l1 && pop) begin
                count_l1 <= count_l1 - 4'd1;
            end
            join_credit_l0 <= pop;
            join_credit_l1 <= pop;
        end
    end

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------
    // Only the ring column of lens 0's azimuth is kept.  The last and ring
    // flags of lens 1 repeat those of lens 0, so lens 1 keeps only its theta.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        gclk_l0;
        logic        gclk_l1;
        logic [55:0] data_l0;
        logic [45:0] data_l1;

        stch_clock_gate u_gate_l0 (
            .clk         (clk),
            .enable      (filt_valid_l0 && (write_ptr_l0 == 4'(e))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_l0)
        );

        stch_clock_gate u_gate_l1 (
            .clk         (clk),
            .enable      (filt_valid_l1 && (write_ptr_l1 == 4'(e))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_l1)
        );

        always_ff @(posedge gclk_l0) begin
            data_l0 <= {filt_side_l0[33:18], filt_side_l0[17:10], filt_side_l0[1:0], filt_texel_l0};
        end

        always_ff @(posedge gclk_l1) begin
            data_l1 <= {filt_side_l1[17:2], filt_texel_l1};
        end

        assign entry_l0[e] = data_l0;
        assign entry_l1[e] = data_l1;
    end

endmodule
