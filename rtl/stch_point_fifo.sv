// ===========================================================================
// stch_point_fifo.sv : 24-entry mapped point buffer of one lens
// ===========================================================================
module stch_point_fifo (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // mapping pipeline, never stalled
    input  logic        pt_valid,
    input  logic [15:0] pt_x,
    input  logic [15:0] pt_y,
    input  logic [15:0] pt_theta,
    input  logic [15:0] pt_phi,
    input  logic [2:0]  pt_flags,

    // tag stage
    output logic        point_valid,
    input  logic        point_ready,
    output logic [15:0] point_x,
    output logic [15:0] point_y,
    output logic [15:0] point_theta,
    output logic [15:0] point_phi,
    output logic [2:0]  point_flags,

    // one pulse per pop
    output logic        point_credit
);

    logic        queue_valid;
    logic        queue_ready;
    logic [66:0] queue_data;
    logic        head_load;
    logic        head_clk;
    logic [66:0] head;

    // The direction generator holds one credit per entry (23 in the queue
    // and one in the head register), so a push always finds room and the
    // queue's own push_ready is not needed.
    stch_fifo #(
        .WIDTH (67),
        .DEPTH (23)
    ) u_queue (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (pt_valid),
        .push_ready (),
        .push_data  ({pt_x, pt_y, pt_theta, pt_phi, pt_flags}),
        .pop_valid  (queue_valid),
        .pop_ready  (queue_ready),
        .pop_data   (queue_data),
        .count      ()
    );

    // Registered head, so that the tag stage's box arithmetic starts from a
    // flop and not from the 23-way read select.
    assign queue_ready = !point_valid | point_ready;
    assign head_load   = queue_valid & queue_ready;

    always_ff @(posedge clk) begin
        if (reset) begin
            point_valid <= 1'b0;
        end else if (queue_ready) begin
            point_valid <= queue_valid;
        end
    end

    stch_clock_gate u_gate_head (
        .clk         (clk),
        .enable      (head_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        head <= queue_data;
    end

    assign point_x     = head[66:51];
    assign point_y     = head[50:35];
    assign point_theta = head[34:19];
    assign point_phi   = head[18:3];
    assign point_flags = head[2:0];

    // credit return
    always_ff @(posedge clk) begin
        if (reset) begin
            point_credit <= 1'b0;
        end else begin
            point_credit <= point_valid & point_ready;
        end
    end

endmodule
