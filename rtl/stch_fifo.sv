// ===========================================================================
// stch_fifo.sv : clock-gated flop FIFO
// ===========================================================================
module stch_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,
    input  logic                       push_valid,
    output logic                       push_ready,
    input  logic [WIDTH-1:0]           push_data,
    output logic                       pop_valid,
    input  logic                       pop_ready,
    output logic [WIDTH-1:0]           pop_data,
    output logic [$clog2(DEPTH+1)-1:0] count
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [DEPTH-1:0]         read_select;
    logic                     push;
    logic                     pop;
    logic [WIDTH-1:0]         entry [DEPTH];
    logic [DEPTH-1:0]         entry_clk;

    assign push_ready = (count != COUNT_WIDTH'(DEPTH));
    assign pop_valid  = (count != '0);
    assign push       = push_valid & push_ready;
    assign pop        = pop_valid & pop_ready;

    // one-hot read select, so the read is a single AND-OR level
    always_comb begin
        pop_data = '0;
        for (int i = 0; i < DEPTH; i++) begin
            pop_data = pop_data | (entry[i] & {WIDTH{read_select[i]}});
        end
    end

    // pointers and fill level
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_select   <= DEPTH'(1);
            count         <= '0;
        end else begin
            if (push) begin
                if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
                    write_pointer <= '0;
                end else begin
                    write_pointer <= write_pointer + 1'b1;
                end
            end
            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            if (push && !pop) begin
                count <= count + 1'b1;
            end else if (pop && !push) begin
                count <= count - 1'b1;
            end
        end
    end

    // storage, one gate per entry
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        stch_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (push && (write_pointer == POINTER_WIDTH'(i))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[i])
        );

        logic [WIDTH-1:0] data;

        always_ff @(posedge entry_clk[i]) begin
            data <= push_data;
        end

        assign entry[i] = data;
    end

endmodule
