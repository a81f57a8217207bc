// ===========================================================================
// stch_span_queue.sv : lookahead span queue of one lens
// ===========================================================================
module stch_span_queue (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // spans from the tag stage
    input  logic        span_valid,
    output logic        span_ready,
    input  logic [63:0] span_start,
    input  logic [63:0] span_end,
    input  logic [5:0]  span_flags,

    // spans to the interpolator
    output logic        queue_valid,
    input  logic        queue_ready,
    output logic [63:0] queue_start,
    output logic [63:0] queue_end,
    output logic [5:0]  queue_flags
);

    // 16 spans: 15 in the ring and one in the head register, which drives
    // the interpolator from flops
    localparam int RING  = 15;
    localparam int WIDTH = 134;

    function automatic logic [3:0] next_index(input logic [3:0] index);
        return (index == 4'(RING - 1)) ? 4'd0 : index + 4'd1;
    endfunction

    logic [3:0]       write_ptr;
    logic [3:0]       read_ptr;
    logic [3:0]       count;
    logic             push;
    logic             head_open;
    logic             head_fill;
    logic             head_bypass;
    logic             ring_write;
    logic [WIDTH-1:0] entry [RING];

    // =======================================================================
    // Ring pointers and count
    // =======================================================================
    assign push        = span_valid & span_ready;
    assign span_ready  = (count != 4'(RING));
    assign head_open   = ~queue_valid | queue_ready;
    assign head_fill   = head_open & (count != 4'd0);
    assign head_bypass = head_open & (count == 4'd0) & push;
    assign ring_write  = push & ~head_bypass;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_ptr <= 4'd0;
            read_ptr  <= 4'd0;
            count     <= 4'd0;
        end else begin
            if (ring_write) begin
                write_ptr <= next_index(write_ptr);
            end
            if (head_fill) begin
                read_ptr <= next_index(read_ptr);
            end
            if (ring_write && !head_fill) begin
                count <= count + 4'd1;
            end else if (head_fill && !ring_write) begin
                count <= count - 4'd1;
            end
        end
    end

    // =======================================================================
    // Ring storage
    // =======================================================================
    for (genvar e = 0; e < RING; e++) begin : g_entry
        logic             gclk;
        logic [WIDTH-1:0] data;

        stch_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (ring_write && (write_ptr == 4'(e))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk)
        );

        always_ff @(posedge gclk) begin
            data <= {span_start, span_end, span_flags};
        end

        assign entry[e] = data;
    end

    // =======================================================================
    // Head register
    // =======================================================================
    always_ff @(posedge clk) begin
        if (reset) begin
            queue_valid <= 1'b0;
        end else if (head_open) begin
            queue_valid <= head_fill | head_bypass;
        end
    end

    logic gclk_head;

    stch_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_fill | head_bypass),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_head)
    );

    always_ff @(posedge gclk_head) begin
        if (head_fill) begin
            {queue_start, queue_end, queue_flags} <= entry[read_ptr];
        end else begin
            {queue_start, queue_end, queue_flags} <= {span_start, span_end, span_flags};
        end
    end

endmodule
