// ===========================================================================
// stch_tag_stage.sv : span forming, boxes, tile tags and pinning
// ===========================================================================
module stch_tag_stage (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        job_start,
    input  logic [7:0]  frame_h,
    input  logic [15:0] theta_max,

    // point buffer
    input  logic        point_valid,
    output logic        point_ready,
    input  logic [15:0] point_x,
    input  logic [15:0] point_y,
    input  logic [15:0] point_theta,
    input  logic [15:0] point_phi,
    input  logic [2:0]  point_flags,

    // span queue
    output logic        span_valid,
    input  logic        span_ready,
    output logic [63:0] span_start,
    output logic [63:0] span_end,
    output logic [5:0]  span_flags,

    // fetch requests
    output logic        req_valid,
    input  logic        req_ready,
    output logic [7:0]  req_tx,
    output logic [7:0]  req_ty,
    output logic [4:0]  req_slot,

    // fill completion and slot state
    input  logic        fill_done,
    input  logic [4:0]  fill_done_slot,
    output logic [31:0] slot_valid,

    // release from the window
    input  logic        release_valid,
    input  logic [7:0]  release_tx0,
    input  logic [7:0]  release_tx1,
    input  logic [7:0]  release_ty0,
    input  logic [7:0]  release_ty1
);

    // =======================================================================
    // Span forming
    // =======================================================================
    logic        head_row_start;
    logic        head_ring;
    logic        head_last;
    logic        head_closes;
    logic        head_opens;
    logic        ring_copy;
    logic        previous_is_head;
    logic        point_pop;
    logic        span_move;
    logic [15:0] previous_x;
    logic [15:0] previous_y;
    logic [15:0] previous_theta;
    logic [15:0] previous_phi;
    logic        previous_clk;
    logic        span_last_part;

    assign head_row_start = point_flags[0];
    assign head_ring      = point_flags[1];
    assign head_last      = point_flags[2];

    // A ring point is first copied into the previous-point register, so
    // that every span starts there and no start select is needed.
    assign ring_copy   = point_valid & head_ring & !previous_is_head;
    assign head_closes = point_valid & (head_ring ? previous_is_head : !head_row_start);
    assign head_opens  = point_valid & !head_ring & head_row_start;

    assign point_ready = (span_move & span_last_part) | head_opens;
    assign point_pop   = point_valid & point_ready;

    always_ff @(posedge clk) begin
        if (reset || job_start || point_pop) begin
            previous_is_head <= 1'b0;
        end else if (ring_copy) begin
            previous_is_head <= 1'b1;
        end
    end

    stch_clock_gate u_gate_previous (
        .clk         (clk),
        .enable      (point_pop | ring_copy),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_x     <= point_x;
        previous_y     <= point_y;
        previous_theta <= point_theta;
        previous_phi   <= point_phi;
    end

    // =======================================================================
    // Box of the span at the head
    // =======================================================================
    // The texel coordinates are monotonic in m, so the box is set by texels
    // 0 and 3 alone. Texel 3 is (s + 3e + 2) >> 2, which equals
    // s + rsh(3(e - s), 2) exactly.
    //
    // Both source points stay put (previous point and FIFO head) until the
    // span moves on, so the box stages see stable inputs. The last stage is
    // combinational into the lookup registers, and the box is ready after
    // the second edge.
    //
    // A box of more than 8 tile columns or 4 tile rows would hold two tiles
    // of one slot, and its lookup would wait on its own pin. Such a span is
    // split and taken one texel at a time: the box stages run again for each
    // texel m, with the sum (4 - m)s + me + 2 in place of texel 3's.
    logic [1:0]  box_age;
    logic        box_ready;
    logic        box_clk;
    logic [17:0] sum_x;
    logic [17:0] sum_y;
    logic [10:0] start_ix;
    logic [10:0] start_iy;
    logic [10:0] end_ix;
    logic [10:0] end_iy;
    logic [7:0]  min_tx;
    logic [10:0] max_ix;
    logic [10:0] min_iy;
    logic [10:0] max_iy;
    logic [10:0] base_limit;
    logic [10:0] min_base;
    logic [10:0] max_base;
    logic [7:0]  box_tx0;
    logic [7:0]  box_tx1;
    logic [7:0]  box_ty0;
    logic [7:0]  box_ty1;
    logic        box_blind;
    logic        box_wide;
    logic        split;
    logic [1:0]  part;
    logic [1:0]  sum_part;
    logic        split_start;
    logic [15:0] weight_x;
    logic [15:0] weight_y;
    logic [15:0] single_x;
    logic [15:0] single_y;
    logic [11:0] reach_x;
    logic [11:0] reach_y;

    assign box_ready = head_closes & (box_age == 2'd2);

    always_ff @(posedge clk) begin
        if (reset || job_start || point_pop || split_start || span_move) begin
            box_age <= 2'd0;
        end else if (head_closes && box_age != 2'd2) begin
            box_age <= box_age + 2'd1;
        end
    end

    stch_clock_gate u_gate_box (
        .clk         (clk),
        .enable      (head_closes && box_age != 2'd2),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (box_clk)
    );

    // Neither end covered, so no texel of the span is used. The span takes
    // no tile lookups and its texels load nothing.
    logic        span_blind;

    assign span_blind = (previous_theta > theta_max) & (point_theta > theta_max);

    // texel 3, or texel m of a split span
    assign sum_part = split ? part : 2'd3;
    assign weight_x = sum_part[1] ? point_x : previous_x;
    assign weight_y = sum_part[1] ? point_y : previous_y;
    assign single_x = sum_part[0] ? point_x : previous_x;
    assign single_y = sum_part[0] ? point_y : previous_y;

    assign sum_x = {2'b00, previous_x} + {1'b0, weight_x, 1'b0} + {2'b00, single_x} + 18'd2;
    assign sum_y = {2'b00, previous_y} + {1'b0, weight_y, 1'b0} + {2'b00, single_y} + 18'd2;

    assign start_ix = split ? end_ix : previous_x[15:5];
    assign start_iy = split ? end_iy : previous_y[15:5];

    // Conservative width test: 8 tile columns need texels 56 apart, and 4
    // tile rows need rows 22 apart before the row clamp.
    assign reach_x = {1'b0, end_ix} - {1'b0, start_ix};
    assign reach_y = {1'b0, end_iy} - {1'b0, start_iy};

    // row base clamp, 8 * FRAME_H - 4
    assign base_limit = {frame_h - 8'd1, 3'b100};

    function automatic logic [10:0] row_base(input logic [10:0] iy, input logic [10:0] limit);
        logic [10:0] above;
        above = iy - 11'd1;
        if (iy == 11'd0) begin
            row_base = 11'd0;
        end else if (above > limit) begin
            row_base = limit;
        end else begin
            row_base = above;
        end
    endfunction

    assign min_base = row_base(min_iy, base_limit);
    assign max_base = row_base(max_iy, base_limit);

    always_ff @(posedge box_clk) begin
        box_blind <= span_blind;
        box_wide  <= (reach_x[11] ? (reach_x <= 12'd4040) : (reach_x >= 12'd56))
                   | (reach_y[11] ? (reach_y <= 12'd4074) : (reach_y >= 12'd22));
        end_ix    <= sum_x[17:7];
        end_iy    <= sum_y[17:7];

        min_tx <= (end_ix < start_ix) ? end_ix[10:3] : start_ix[10:3];
        max_ix <= (end_ix < start_ix) ? start_ix : end_ix;
        min_iy <= (end_iy < start_iy) ? end_iy : start_iy;
        max_iy <= (end_iy < start_iy) ? start_iy : end_iy;
    end

    // tile range of the box
    assign box_tx0 = min_tx;
    assign box_tx1 = max_ix[10:3] + {7'd0, max_ix[2:0] == 3'd7};
    assign box_ty0 = min_base[10:3];
    assign box_ty1 = max_base[10:3] + {7'd0, max_base[2:0] >= 3'd5};

    // =======================================================================
    // Lookup, one tile a cycle
    // =======================================================================
    logic        lookup_active;
    logic        span_clk;
    logic [7:0]  range_tx0;
    logic [7:0]  range_tx1;
    logic [7:0]  range_ty1;
    logic [7:0]  tile_tx;
    logic [7:0]  tile_ty;
    logic [10:0] tile_tag;
    logic        last_tile;
    logic        row_end;
    logic [31:0] slot_select;
    logic [31:0] start_select;
    logic [31:0] step_select;
    logic [31:0] wrap_select;
    logic [10:0] selected_tag;
    logic        selected_allocated;
    logic        selected_idle;
    logic        selected_pending;
    logic        hit;
    logic        allocate;
    logic        advance;
    logic        request_room;
    logic [2:0]  request_level;
    logic        update_advance;
    logic        update_claim;
    logic [7:0]  update_tx;
    logic [7:0]  update_ty;
    logic [4:0]  update_slot;
    logic [10:0] update_tag;

    logic [31:0] slot_allocated;
    logic [31:0] slot_pending;
    logic [31:0] slot_idle;
    logic [10:0] slot_tag [32];

    // Take the next span once its box is settled and the output is free.
    assign split_start    = box_ready & box_wide & !box_blind & !split;
    assign span_move      = box_ready & !split_start
                          & ((!lookup_active & !span_valid) | (span_valid & span_ready));
    assign span_last_part = !split | (part == 2'd3);

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            split <= 1'b0;
            part  <= 2'd0;
        end else if (split_start) begin
            split <= 1'b1;
            part  <= 2'd0;
        end else if (span_move && split) begin
            split <= !span_last_part;
            part  <= part + 2'd1;
        end
    end

    stch_clock_gate u_gate_span (
        .clk         (clk),
        .enable      (span_move),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (span_clk)
    );

    always_ff @(posedge span_clk) begin
        span_start <= {previous_x, previous_y, previous_theta, previous_phi};
        span_end   <= {point_x, point_y, point_theta, point_phi};
        span_flags <= {split, part, box_blind, head_last & span_last_part, head_ring};
        range_tx0  <= box_tx0;
        range_tx1  <= box_tx1;
        range_ty1  <= box_ty1;
    end

    assign tile_tag  = {tile_tx[7:3], tile_ty[7:2]};
    assign row_end   = (tile_tx == range_tx1);
    assign last_tile = row_end & (tile_ty == range_ty1);

    // Slot of the current tile, one-hot. The next value is prepared for
    // each way the walk can go, so the late lookup result only selects.
    assign start_select = 32'd1 << {box_ty0[1:0], box_tx0[2:0]};
    assign wrap_select  = 32'd1 << {tile_ty[1:0] + 2'd1, range_tx0[2:0]};

    for (genvar i = 0; i < 32; i++) begin : g_step
        assign step_select[i] = slot_select[(i & 24) | ((i + 7) & 7)];
    end

    always_comb begin
        selected_tag       = '0;
        selected_allocated = 1'b0;
        selected_idle      = 1'b0;
        selected_pending   = 1'b0;
        for (int i = 0; i < 32; i++) begin
            selected_tag       = selected_tag | (slot_tag[i] & {11{slot_select[i]}});
            selected_allocated = selected_allocated | (slot_allocated[i] & slot_select[i]);
            selected_idle      = selected_idle | (slot_idle[i] & slot_select[i]);
            selected_pending   = selected_pending | (slot_pending[i] & slot_select[i]);
        end
    end

    // A slot is only replaced when no span holds it and no fill for it is
    // still on its way, so a late burst never lands on a new tile.
    //
    // The decision is registered and applied to the slot a cycle later, to
    // keep the 32-way fan-out off the lookup path. The next lookup never
    // reads that slot: tiles of one box map to distinct slots, since wide
    // spans are split, and the push cycle separates the last lookup of a span
    // from the first of the next.
    assign request_room = ({1'b0, request_level} + {3'd0, update_claim}) < 4'd4;

    assign hit      = lookup_active & selected_allocated & (selected_tag == tile_tag);
    assign allocate = lookup_active & !hit & selected_idle & !selected_pending & request_room;
    assign advance  = hit | allocate;

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            update_advance <= 1'b0;
            update_claim   <= 1'b0;
        end else begin
            update_advance <= advance;
            update_claim   <= allocate;
        end
    end

    always_ff @(posedge clk) begin
        update_tx <= tile_tx;
        update_ty <= tile_ty;
    end

    assign update_slot = {update_ty[1:0], update_tx[2:0]};
    assign update_tag  = {update_tx[7:3], update_ty[7:2]};

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            lookup_active <= 1'b0;
            span_valid    <= 1'b0;
        end else if (span_move) begin
            lookup_active <= !box_blind;
            span_valid    <= box_blind;
        end else if (advance && last_tile) begin
            lookup_active <= 1'b0;
            span_valid    <= 1'b1;
        end else if (span_ready) begin
            span_valid    <= 1'b0;
        end
    end

    // tile walk, row by row
    always_ff @(posedge clk) begin
        if (span_move) begin
            tile_tx     <= box_tx0;
            tile_ty     <= box_ty0;
            slot_select <= start_select;
        end else if (advance && !last_tile) begin
            if (row_end) begin
                tile_tx     <= range_tx0;
                tile_ty     <= tile_ty + 8'd1;
                slot_select <= wrap_select;
            end else begin
                tile_tx     <= tile_tx + 8'd1;
                slot_select <= step_select;
            end
        end
    end

    // =======================================================================
    // Fetch requests
    // =======================================================================
    stch_fifo #(
        .WIDTH (21),
        .DEPTH (4)
    ) u_request_fifo (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (update_claim),
        .push_ready (),
        .push_data  ({update_tx, update_ty, update_slot}),
        .pop_valid  (req_valid),
        .pop_ready  (req_ready),
        .pop_data   ({req_tx, req_ty, req_slot}),
        .count      (request_level)
    );

    // =======================================================================
    // Release decode
    // =======================================================================
    logic       release_active;
    logic       release_clk;
    logic [7:0] release_x0;
    logic [7:0] release_x1;
    logic [7:0] release_y0;
    logic [7:0] release_y1;
    logic [7:0] release_width;
    logic [7:0] release_height;
    logic [7:0] column_hit;
    logic [3:0] row_hit;

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            release_active <= 1'b0;
        end else begin
            release_active <= release_valid;
        end
    end

    stch_clock_gate u_gate_release (
        .clk         (clk),
        .enable      (release_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    always_ff @(posedge release_clk) begin
        release_x0 <= release_tx0;
        release_x1 <= release_tx1;
        release_y0 <= release_ty0;
        release_y1 <= release_ty1;
    end

    assign release_width  = release_x1 - release_x0;
    assign release_height = release_y1 - release_y0;

    for (genvar c = 0; c < 8; c++) begin : g_column_hit
        logic [2:0] offset;
        assign offset        = 3'(c) - release_x0[2:0];
        assign column_hit[c] = ({5'd0, offset} <= release_width);
    end

    for (genvar r = 0; r < 4; r++) begin : g_row_hit
        logic [1:0] offset;
        assign offset     = 2'(r) - release_y0[1:0];
        assign row_hit[r] = ({6'd0, offset} <= release_height);
    end

    // =======================================================================
    // Slot state
    // =======================================================================
    // Use counts run as 7-bit XNOR LFSRs (x^7 + x^6 + 1), stepped forward on
    // an increment and backward on a decrement, with the all-zero state as
    // count 0. Only that state is ever tested, and a reversible LFSR step is
    // much smaller than an up/down adder in each of the 32 slots.
    for (genvar i = 0; i < 32; i++) begin : g_slot
        logic       increment;
        logic       decrement;
        logic       claim;
        logic       filled;
        logic       count_clk;
        logic       tag_clk;
        logic [6:0] count;
        logic [6:0] count_up;
        logic [6:0] count_down;
        logic [10:0] tag;

        assign increment    = update_advance & (update_slot == 5'(i));
        assign claim        = update_claim & (update_slot == 5'(i));
        assign decrement    = release_active & column_hit[i % 8] & row_hit[i / 8];
        assign filled       = fill_done & (fill_done_slot == 5'(i));
        assign slot_idle[i] = (count == 7'd0);

        assign count_up   = {count[5:0], count[6] ~^ count[5]};
        assign count_down = {count[0] ~^ count[6], count[6:1]};

        // an increment and a decrement together leave the count alone
        stch_clock_gate u_gate_count (
            .clk         (clk),
            .enable      ((increment ^ decrement) | job_start),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            if (reset || job_start) begin
                count <= 7'd0;
            end else if (increment) begin
                count <= count_up;
            end else begin
                count <= count_down;
            end
        end

        // job_start leaves the pending bit, since the burst still arrives
        always_ff @(posedge clk) begin
            if (reset) begin
                slot_allocated[i] <= 1'b0;
                slot_valid[i]     <= 1'b0;
                slot_pending[i]   <= 1'b0;
            end else begin
                if (job_start) begin
                    slot_allocated[i] <= 1'b0;
                    slot_valid[i]     <= 1'b0;
                end else if (claim) begin
                    slot_allocated[i] <= 1'b1;
                    slot_valid[i]     <= 1'b0;
                end else if (filled) begin
                    slot_valid[i]     <= slot_allocated[i];
                end
                if (claim) begin
                    slot_pending[i] <= 1'b1;
                end else if (filled) begin
                    slot_pending[i] <= 1'b0;
                end
            end
        end

        stch_clock_gate u_gate_tag (
            .clk         (clk),
            .enable      (claim),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            tag <= update_tag;
        end

        assign slot_tag[i] = tag;
    end

endmodule
