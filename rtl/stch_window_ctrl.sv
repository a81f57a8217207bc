// ===========================================================================
// stch_window_ctrl.sv : window loads, slot state and texel reads
// ===========================================================================
module stch_window_ctrl #(
    parameter int W          = 8,
    parameter int SIDE_WIDTH = 34
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  scan_en,
    input  logic                  job_start,
    input  logic [7:0]            frame_h,

    // texels from the interpolator
    input  logic                  tx_valid,
    output logic                  tx_ready,
    input  logic [15:0]           tx_x,
    input  logic [15:0]           tx_y,
    input  logic [15:0]           tx_theta,
    input  logic [15:0]           tx_phi,
    input  logic [3:0]            tx_flags,

    // tile state and pin release
    input  logic [31:0]           slot_valid,
    output logic                  release_valid,
    output logic [7:0]            release_tx0,
    output logic [7:0]            release_tx1,
    output logic [7:0]            release_ty0,
    output logic [7:0]            release_ty1,

    // tile cache load port
    output logic                  load_valid,
    output logic [10:0]           load_col,
    output logic [10:0]           load_base,
    output logic [3:0]            load_slot,

    // register-file read and filter input
    output logic                  rd_valid,
    output logic [5:0]            rd_addr_p00,
    output logic [5:0]            rd_addr_p10,
    output logic [5:0]            rd_addr_p01,
    output logic [5:0]            rd_addr_p11,
    output logic [4:0]            fx,
    output logic [4:0]            fy,
    output logic [SIDE_WIDTH-1:0] side,
    input  logic                  join_credit
);

    localparam int SLOT_BITS   = $clog2(W);
    localparam int QUEUE_DEPTH = 4;
    // The join returns a credit eight cycles after the issue that used it,
    // so two credits beyond that let one lens run ahead of the other.
    localparam int CREDITS     = 10;

    // =======================================================================
    // Input skid register
    // =======================================================================
    // tx_ready comes straight from a flop, so that the slot lookup below
    // does not reach back through the interpolator into the span queue.
    logic        skid_valid;
    logic [15:0] skid_x;
    logic [15:0] skid_y;
    logic [15:0] skid_theta;
    logic [15:0] skid_phi;
    logic [3:0]  skid_flags;
    logic        skid_load;

    logic        in_valid;
    logic [15:0] in_x;
    logic [15:0] in_y;
    logic [15:0] in_theta;
    logic [15:0] in_phi;
    logic [3:0]  in_flags;

    logic        lookup_valid;
    logic        lookup_accept;
    logic        lookup_load;
    logic        push;

    assign tx_ready  = ~skid_valid;
    assign skid_load = tx_valid & ~skid_valid & ~lookup_accept;

    always_ff @(posedge clk) begin
        if (reset) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= ~lookup_accept;
        end else begin
            skid_valid <= skid_load;
        end
    end

    logic gclk_skid;

    stch_clock_gate u_gate_skid (
        .clk         (clk),
        .enable      (skid_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_skid)
    );

    always_ff @(posedge gclk_skid) begin
        skid_x     <= tx_x;
        skid_y     <= tx_y;
        skid_theta <= tx_theta;
        skid_phi   <= tx_phi;
        skid_flags <= tx_flags;
    end

    assign in_valid = skid_valid | tx_valid;
    assign in_x     = skid_valid ? skid_x : tx_x;
    assign in_y     = skid_valid ? skid_y : tx_y;
    assign in_theta = skid_valid ? skid_theta : tx_theta;
    assign in_phi   = skid_valid ? skid_phi : tx_phi;
    assign in_flags = skid_valid ? skid_flags : tx_flags;

    // =======================================================================
    // Texel columns, row base and tiles
    // =======================================================================
    logic [10:0]           in_col_a;
    logic [10:0]           in_col_b;
    logic [10:0]           in_iy;
    logic [10:0]           in_iy_minus1;
    logic [10:0]           in_iy_minus2;
    logic [7:0]            in_tile_next;
    logic [7:0]            last_tile_row;
    logic                  at_top;
    logic                  at_bottom;
    logic [10:0]           in_base;
    logic [7:0]            in_tile_end;
    logic [1:0]            in_row_load;
    logic [SLOT_BITS-1:0]  in_slot_a;
    logic [SLOT_BITS-1:0]  in_slot_b;
    logic [SIDE_WIDTH-1:0] in_side;

    assign in_col_a     = in_x[15:5];
    assign in_col_b     = in_col_a + 11'd1;
    assign in_iy        = in_y[15:5];
    assign in_iy_minus1 = in_iy - 11'd1;
    assign in_iy_minus2 = in_iy - 11'd2;
    assign in_tile_next = 8'((in_iy + 11'd2) >> 3);

    // last tile row of the frame, static during a job
    always_ff @(posedge clk) begin
        last_tile_row <= frame_h - 8'd1;
    end

    // Base iy - 1 clamped to 0 .. 8 * frame_h - 4, with the tile row of its
    // last row (base + 3) taken from iy + 2 so that no add follows the clamp.
    assign at_top    = (in_iy == 11'd0);
    assign at_bottom = (in_iy > {last_tile_row, 3'b101});

    always_comb begin
        if (at_top) begin
            in_base     = 11'd0;
            in_tile_end = 8'd0;
        end else if (at_bottom) begin
            in_base     = {last_tile_row, 3'b100};
            in_tile_end = last_tile_row;
        end else begin
            in_base     = in_iy_minus1;
            in_tile_end = in_tile_next;
        end
    end

    assign in_row_load = in_iy[1:0] - in_base[1:0];
    assign in_slot_a   = SLOT_BITS'(in_col_a % 11'(W));
    assign in_slot_b   = (in_slot_a == SLOT_BITS'(W - 1)) ? '0 : in_slot_a + 1'b1;

    if (SIDE_WIDTH >= 34) begin : g_side_phi
        assign in_side = SIDE_WIDTH'({in_theta, in_phi, in_flags[1], in_flags[0]});
    end else begin : g_side_theta
        assign in_side = SIDE_WIDTH'({in_theta, in_flags[1], in_flags[0]});
    end

    // =======================================================================
    // Lookup register
    // =======================================================================
    logic [10:0]           lookup_col_a;
    logic [10:0]           lookup_col_b;
    logic [SLOT_BITS-1:0]  lookup_slot_a;
    logic [SLOT_BITS-1:0]  lookup_slot_b;
    logic [10:0]           lookup_iy;
    logic [10:0]           lookup_iy_minus1;
    logic [10:0]           lookup_iy_minus2;
    logic [10:0]           lookup_base;
    logic [7:0]            lookup_tile_end;
    logic [1:0]            lookup_row_load;
    logic [4:0]            lookup_fx;
    logic [4:0]            lookup_fy;
    logic [SIDE_WIDTH-1:0] lookup_side;
    logic                  lookup_span_end;
    logic                  lookup_blind;

    assign lookup_accept = ~lookup_valid | push;
    assign lookup_load   = lookup_accept & in_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else if (lookup_accept) begin
            lookup_valid <= in_valid;
        end
    end

    logic gclk_lookup;

    stch_clock_gate u_gate_lookup (
        .clk         (clk),
        .enable      (lookup_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_lookup)
    );

    always_ff @(posedge gclk_lookup) begin
        lookup_col_a     <= in_col_a;
        lookup_col_b     <= in_col_b;
        lookup_slot_a    <= in_slot_a;
        lookup_slot_b    <= in_slot_b;
        lookup_iy        <= in_iy;
        lookup_iy_minus1 <= in_iy_minus1;
        lookup_iy_minus2 <= in_iy_minus2;
        lookup_base      <= in_base;
        lookup_tile_end  <= in_tile_end;
        lookup_row_load  <= in_row_load;
        lookup_fx        <= in_x[4:0];
        lookup_fy        <= in_y[4:0];
        lookup_side      <= in_side;
        lookup_span_end  <= in_flags[2];
        lookup_blind     <= in_flags[3];
    end

    // =======================================================================
    // Slot views
    // =======================================================================
    // The state of the texel's two slots and its cache tiles are selected a
    // cycle ahead, so that the lookup starts from flops. A load issued to one
    // of the new texel's slots in the same cycle is bypassed into the view.
    // While the texel waits, its own loads are kept as flags instead.
    logic [10:0]          slot_col  [W];
    logic [10:0]          slot_base [W];
    logic [W-1:0]         slot_filled;

    logic                 load_go;
    logic                 want_a;
    logic [SLOT_BITS-1:0] target_slot;
    logic [10:0]          target_col;

    logic                 view_filled_a;
    logic                 view_filled_b;
    logic [10:0]          view_col_a;
    logic [10:0]          view_col_b;
    logic [10:0]          view_base_a;
    logic [10:0]          view_base_b;
    logic                 bypass_a;
    logic                 bypass_b;
    logic                 loaded_a;
    logic                 loaded_b;

    assign bypass_a = load_go & (want_a ? (in_slot_a == lookup_slot_a) : (in_slot_a == lookup_slot_b));
    assign bypass_b = load_go & (want_a ? (in_slot_b == lookup_slot_a) : (in_slot_b == lookup_slot_b));

    logic gclk_view;

    stch_clock_gate u_gate_view (
        .clk         (clk),
        .enable      (lookup_load),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_view)
    );

    always_ff @(posedge gclk_view) begin
        view_filled_a <= slot_filled[in_slot_a] | bypass_a;
        view_filled_b <= slot_filled[in_slot_b] | bypass_b;
        view_col_a    <= bypass_a ? target_col : slot_col[in_slot_a];
        view_col_b    <= bypass_b ? target_col : slot_col[in_slot_b];
        view_base_a   <= bypass_a ? lookup_base : slot_base[in_slot_a];
        view_base_b   <= bypass_b ? lookup_base : slot_base[in_slot_b];
    end

    // A texel of a blind span is never used, so it starts with both columns
    // marked as loaded and loads nothing.
    always_ff @(posedge clk) begin
        if (reset) begin
            loaded_a <= 1'b0;
            loaded_b <= 1'b0;
        end else if (lookup_load) begin
            loaded_a <= in_flags[3];
            loaded_b <= in_flags[3];
        end else if (load_go) begin
            loaded_a <= loaded_a | want_a;
            loaded_b <= loaded_b | ~want_a;
        end
    end

    // Cache tile flags, resampled every cycle. They only rise while the
    // texel's span holds its pins, so a flag one cycle old is safe.
    function automatic logic tiles_ready(input logic [31:0] valid, input logic [2:0] tx, input logic [1:0] ty_top,
                                         input logic [1:0] ty_end);
        logic [3:0] column;
        for (int k = 0; k < 4; k++) begin
            column[k] = valid[{2'(k), tx}];
        end
        return column[ty_top] & column[ty_end];
    endfunction

    logic tiles_a;
    logic tiles_b;
    logic tiles_new_a;
    logic tiles_new_b;
    logic tiles_kept_a;
    logic tiles_kept_b;

    assign tiles_new_a  = tiles_ready(slot_valid, in_col_a[5:3], in_base[4:3], in_tile_end[1:0]);
    assign tiles_new_b  = tiles_ready(slot_valid, in_col_b[5:3], in_base[4:3], in_tile_end[1:0]);
    assign tiles_kept_a = tiles_ready(slot_valid, lookup_col_a[5:3], lookup_base[4:3], lookup_tile_end[1:0]);
    assign tiles_kept_b = tiles_ready(slot_valid, lookup_col_b[5:3], lookup_base[4:3], lookup_tile_end[1:0]);

    always_ff @(posedge clk) begin
        tiles_a <= lookup_load ? tiles_new_a : tiles_kept_a;
        tiles_b <= lookup_load ? tiles_new_b : tiles_kept_b;
    end

    // =======================================================================
    // Lookup and load decision
    // =======================================================================
    logic       row0_a;
    logic       row1_a;
    logic       row2_a;
    logic       row0_b;
    logic       row1_b;
    logic       row2_b;
    logic       hit_a;
    logic       hit_b;
    logic       busy_a;
    logic       busy_b;
    logic       go_a;
    logic       go_b;
    logic       queue_free;
    logic [1:0] row_a;
    logic [1:0] row_b;

    // the slot holds the column with its base at iy, iy - 1 or iy - 2
    assign row0_a = (view_base_a == lookup_iy);
    assign row1_a = (view_base_a == lookup_iy_minus1);
    assign row2_a = (view_base_a == lookup_iy_minus2);
    assign row0_b = (view_base_b == lookup_iy);
    assign row1_b = (view_base_b == lookup_iy_minus1);
    assign row2_b = (view_base_b == lookup_iy_minus2);
    assign hit_a  = loaded_a | (view_filled_a & (view_col_a == lookup_col_a) & (row0_a | row1_a | row2_a));
    assign hit_b  = loaded_b | (view_filled_b & (view_col_b == lookup_col_b) & (row0_b | row1_b | row2_b));

    assign go_a   = tiles_a & ~busy_a;
    assign go_b   = tiles_b & ~busy_b;
    // column a first, unless only b can be loaded now
    assign want_a = ~hit_a & (go_a | hit_b | ~go_b);

    assign target_slot = want_a ? lookup_slot_a : lookup_slot_b;
    assign target_col  = want_a ? lookup_col_a : lookup_col_b;
    assign load_go     = lookup_valid & (want_a ? go_a : (~hit_b & go_b));

    // a texel leaves with its last load
    assign push = lookup_valid & queue_free & ((hit_a & hit_b) | (~hit_a & hit_b & go_a) | (hit_a & ~hit_b & go_b));

    assign row_a = (hit_a & ~loaded_a) ? {row2_a, row1_a} : lookup_row_load;
    assign row_b = (hit_b & ~loaded_b) ? {row2_b, row1_b} : lookup_row_load;

    // =======================================================================
    // Slot state
    // =======================================================================
    for (genvar s = 0; s < W; s++) begin : g_slot
        logic        slot_load;
        logic        gclk_slot;
        logic [10:0] column;
        logic [10:0] base;

        assign slot_load = load_go & (target_slot == SLOT_BITS'(s));

        always_ff @(posedge clk) begin
            if (reset || job_start) begin
                slot_filled[s] <= 1'b0;
            end else if (slot_load) begin
                slot_filled[s] <= 1'b1;
            end
        end

        stch_clock_gate u_gate_slot (
            .clk         (clk),
            .enable      (slot_load),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_slot)
        );

        always_ff @(posedge gclk_slot) begin
            column <= target_col;
            base   <= lookup_base;
        end

        assign slot_col[s]  = column;
        assign slot_base[s] = base;
    end

    // =======================================================================
    // Load port
    // =======================================================================
    always_ff @(posedge clk) begin
        if (reset) begin
            load_valid <= 1'b0;
        end else begin
            load_valid <= load_go;
        end
    end

    logic gclk_load;

    stch_clock_gate u_gate_load (
        .clk         (clk),
        .enable      (load_go),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_load)
    );

    always_ff @(posedge gclk_load) begin
        load_col  <= target_col;
        load_base <= lookup_base;
        load_slot <= 4'(target_slot);
    end

    // =======================================================================
    // Pin release
    // =======================================================================
    logic       span_open;
    logic [7:0] next_tx0;
    logic [7:0] next_tx1;
    logic [7:0] next_ty0;
    logic [7:0] next_ty1;

    // box of the span so far, in tiles
    always_comb begin
        next_tx0 = lookup_col_a[10:3];
        next_tx1 = lookup_col_b[10:3];
        next_ty0 = lookup_base[10:3];
        next_ty1 = lookup_tile_end;
        if (span_open) begin
            if (release_tx0 < next_tx0) begin
                next_tx0 = release_tx0;
            end
            if (release_tx1 > next_tx1) begin
                next_tx1 = release_tx1;
            end
            if (release_ty0 < next_ty0) begin
                next_ty0 = release_ty0;
            end
            if (release_ty1 > next_ty1) begin
                next_ty1 = release_ty1;
            end
        end
    end

    // The box is released as the span's last texel leaves the lookup, which
    // is the cycle in which its last load is presented to the cache.
    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            span_open     <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            release_valid <= push & lookup_span_end & ~lookup_blind;
            if (push) begin
                span_open <= ~lookup_span_end;
            end
        end
    end

    logic gclk_box;

    stch_clock_gate u_gate_box (
        .clk         (clk),
        .enable      (push),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_box)
    );

    always_ff @(posedge gclk_box) begin
        release_tx0 <= next_tx0;
        release_tx1 <= next_tx1;
        release_ty0 <= next_ty0;
        release_ty1 <= next_ty1;
    end

    // =======================================================================
    // Read queue
    // =======================================================================
    logic [SLOT_BITS-1:0]   queue_slot_a [QUEUE_DEPTH];
    logic [SLOT_BITS-1:0]   queue_slot_b [QUEUE_DEPTH];
    logic [1:0]             queue_row_a  [QUEUE_DEPTH];
    logic [1:0]             queue_row_b  [QUEUE_DEPTH];
    logic [4:0]             queue_fx     [QUEUE_DEPTH];
    logic [4:0]             queue_fy     [QUEUE_DEPTH];
    logic [SIDE_WIDTH-1:0]  queue_side   [QUEUE_DEPTH];
    logic [1:0]             queue_wait   [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_valid;
    logic [QUEUE_DEPTH-1:0] queue_settled;
    logic [1:0]             queue_write;
    logic [1:0]             queue_read;
    logic [3:0]             credit;
    logic                   issue;
    logic [1:0]             push_wait;

    assign queue_free = ~queue_valid[queue_write];

    // A texel that leaves with a load may be read two cycles later. Columns
    // loaded earlier need no count: reads are issued in order, one a cycle,
    // and every texel that still waits for such a column has its loader or
    // three queued texels ahead of it.
    assign push_wait = load_go ? 2'd2 : 2'd0;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
        logic                  gclk_entry;
        logic [SLOT_BITS-1:0]  slot_a;
        logic [SLOT_BITS-1:0]  slot_b;
        logic [1:0]            row_a_held;
        logic [1:0]            row_b_held;
        logic [4:0]            fx_held;
        logic [4:0]            fy_held;
        logic [SIDE_WIDTH-1:0] side_held;

        stch_clock_gate u_gate_entry (
            .clk         (clk),
            .enable      (push && (queue_write == 2'(e))),
            .reset       (reset),
            .test_enable (scan_en),
            .gated_clk   (gclk_entry)
        );

        always_ff @(posedge gclk_entry) begin
            slot_a     <= lookup_slot_a;
            row_a_held <= row_a;
            slot_b     <= lookup_slot_b;
            row_b_held <= row_b;
            fx_held    <= lookup_fx;
            fy_held    <= lookup_fy;
            side_held  <= lookup_side;
        end

        assign queue_slot_a[e] = slot_a;
        assign queue_row_a[e]  = row_a_held;
        assign queue_slot_b[e] = slot_b;
        assign queue_row_b[e]  = row_b_held;
        assign queue_fx[e]     = fx_held;
        assign queue_fy[e]     = fy_held;
        assign queue_side[e]   = side_held;

        always_ff @(posedge clk) begin
            if (reset) begin
                queue_valid[e] <= 1'b0;
                queue_wait[e]  <= 2'd0;
            end else if (push && (queue_write == 2'(e))) begin
                queue_valid[e] <= 1'b1;
                queue_wait[e]  <= push_wait;
            end else begin
                if (issue && (queue_read == 2'(e))) begin
                    queue_valid[e] <= 1'b0;
                end
                if (queue_wait[e] != 2'd0) begin
                    queue_wait[e] <= queue_wait[e] - 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
        end else begin
            if (push) begin
                queue_write <= queue_write + 2'd1;
            end
            if (issue) begin
                queue_read <= queue_read + 2'd1;
            end
        end
    end

    // =======================================================================
    // Overwrite check
    // =======================================================================
    // A load decided now writes the register file four edges later, so a
    // queued texel that still reads the old column is no obstacle if it is
    // certain to be issued within two cycles: every entry up to it must
    // become readable in turn, and enough credits must be in hand.
    always_comb begin
        logic [2:0] ready;
        logic [3:0] settled;
        logic [1:0] position;
        for (int p = 0; p < 3; p++) begin
            ready[p] = queue_valid[queue_read + 2'(p)] & (queue_wait[queue_read + 2'(p)] <= 2'(p));
        end
        settled[0] = ready[0] & (credit > 4'd0);
        settled[1] = ready[0] & ready[1] & (credit > 4'd1);
        settled[2] = ready[0] & ready[1] & ready[2] & (credit > 4'd2);
        settled[3] = 1'b0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            position         = 2'(e) - queue_read;
            queue_settled[e] = settled[position];
        end
    end

    always_comb begin
        busy_a = 1'b0;
        busy_b = 1'b0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            if (queue_valid[e] && !queue_settled[e] && ((queue_slot_a[e] == lookup_slot_a) || (queue_slot_b[e] == lookup_slot_a))) begin
                busy_a = 1'b1;
            end
            if (queue_valid[e] && !queue_settled[e] && ((queue_slot_a[e] == lookup_slot_b) || (queue_slot_b[e] == lookup_slot_b))) begin
                busy_b = 1'b1;
            end
        end
    end

    // =======================================================================
    // Texel read issue
    // =======================================================================
    logic [SLOT_BITS-1:0] head_slot_a;
    logic [SLOT_BITS-1:0] head_slot_b;
    logic [1:0]           head_row_a;
    logic [1:0]           head_row_b;

    assign head_slot_a = queue_slot_a[queue_read];
    assign head_slot_b = queue_slot_b[queue_read];
    assign head_row_a  = queue_row_a[queue_read];
    assign head_row_b  = queue_row_b[queue_read];

    // one read per credit from the join
    assign issue = queue_valid[queue_read] & (queue_wait[queue_read] == 2'd0) & (credit != 4'd0);

    always_ff @(posedge clk) begin
        if (reset) begin
            credit <= 4'(CREDITS);
        end else if (join_credit && !issue) begin
            credit <= credit + 4'd1;
        end else if (issue && !join_credit) begin
            credit <= credit - 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= issue;
        end
    end

    logic gclk_read;

    stch_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (issue),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (gclk_read)
    );

    always_ff @(posedge gclk_read) begin
        rd_addr_p00 <= {4'(head_slot_a), head_row_a};
        rd_addr_p01 <= {4'(head_slot_a), head_row_a + 2'd1};
        rd_addr_p10 <= {4'(head_slot_b), head_row_b};
        rd_addr_p11 <= {4'(head_slot_b), head_row_b + 2'd1};
        fx          <= queue_fx[queue_read];
        fy          <= queue_fy[queue_read];
        side        <= queue_side[queue_read];
    end

endmodule
