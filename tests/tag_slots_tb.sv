// ===========================================================================
// tag_slots_tb.sv : tag stage slots, hits, refills and fill requests
// ===========================================================================
`timescale 1ps/1ps

module tag_slots_tb;

    localparam int          QUIET_CYCLES = 40;
    localparam int          CYCLE_LIMIT  = 200000;
    localparam logic [7:0]  FRAME_H      = 8'd240;
    localparam logic [15:0] THETA_MAX    = 16'd17658;

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------
    typedef struct packed {
        logic [15:0] x;
        logic [15:0] y;
        logic [15:0] theta;
        logic [15:0] phi;
        logic [2:0]  flags;
    } point_t;

    typedef struct packed {
        logic [63:0] start;
        logic [63:0] finish;
        logic [5:0]  flags;
    } span_t;

    typedef struct packed {
        logic [7:0] tx;
        logic [7:0] ty;
        logic [4:0] slot;
    } request_t;

    typedef struct packed {
        logic [7:0] tx0;
        logic [7:0] ty0;
        logic [7:0] tx1;
        logic [7:0] ty1;
    } box_t;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        job_start = 1'b0;
    logic        point_valid = 1'b0;
    logic        point_ready;
    logic [15:0] point_x = '0;
    logic [15:0] point_y = '0;
    logic [15:0] point_theta = '0;
    logic [15:0] point_phi = '0;
    logic [2:0]  point_flags = '0;
    logic        span_valid;
    logic        span_ready = 1'b0;
    logic [63:0] span_start;
    logic [63:0] span_end;
    logic [5:0]  span_flags;
    logic        req_valid;
    logic        req_ready = 1'b0;
    logic [7:0]  req_tx;
    logic [7:0]  req_ty;
    logic [4:0]  req_slot;
    logic        fill_done = 1'b0;
    logic [4:0]  fill_done_slot = '0;
    logic [31:0] slot_valid;
    logic        release_valid = 1'b0;
    logic [7:0]  release_tx0 = '0;
    logic [7:0]  release_tx1 = '0;
    logic [7:0]  release_ty0 = '0;
    logic [7:0]  release_ty1 = '0;

    stch_tag_stage dut (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .job_start      (job_start),
        .frame_h        (FRAME_H),
        .theta_max      (THETA_MAX),
        .point_valid    (point_valid),
        .point_ready    (point_ready),
        .point_x        (point_x),
        .point_y        (point_y),
        .point_theta    (point_theta),
        .point_phi      (point_phi),
        .point_flags    (point_flags),
        .span_valid     (span_valid),
        .span_ready     (span_ready),
        .span_start     (span_start),
        .span_end       (span_end),
        .span_flags     (span_flags),
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_tx         (req_tx),
        .req_ty         (req_ty),
        .req_slot       (req_slot),
        .fill_done      (fill_done),
        .fill_done_slot (fill_done_slot),
        .slot_valid     (slot_valid),
        .release_valid  (release_valid),
        .release_tx0    (release_tx0),
        .release_tx1    (release_tx1),
        .release_ty0    (release_ty0),
        .release_ty1    (release_ty1)
    );

    always #500 clk = !clk;

    // -----------------------------------------------------------------------
    // Settings and results
    // -----------------------------------------------------------------------
    int unsigned seed;
    int          ready_percent;
    int          cycle = 0;
    int          errors = 0;
    int          checked_requests = 0;
    int          checked_spans = 0;
    int          checked_hits = 0;
    int          checked_waits = 0;
    string       phase = "reset";

    // -----------------------------------------------------------------------
    // Reference slot state
    // -----------------------------------------------------------------------
    // The rules of the tag stage: a hit adds a use, a miss takes the slot
    // only when it has no use and no fill in flight, and otherwise waits.
    bit         model_allocated [32];
    logic [7:0] model_tx        [32];
    logic [7:0] model_ty        [32];
    int         model_count     [32];
    bit         model_pending   [32];
    bit         model_valid     [32];
    bit         model_requested [32];

    request_t   expected_requests [$];
    span_t      expected_spans    [$];
    request_t   seen_requests     [$];
    span_t      seen_spans        [$];
    point_t     points            [$];

    // span whose lookup waits on a slot
    bit         held = 1'b0;
    box_t       held_box;
    span_t      held_span;
    int         held_index;
    int         hits_now;

    function automatic logic [4:0] slot_of(input logic [7:0] tx, input logic [7:0] ty);
        return {ty[1:0], tx[2:0]};
    endfunction

    function automatic int box_tiles(input box_t box);
        return (int'(box.tx1) - int'(box.tx0) + 1) * (int'(box.ty1) - int'(box.ty0) + 1);
    endfunction

    // tiles in walk order, row by row
    function automatic void box_tile(input box_t box, input int index,
                                     output logic [7:0] tx, output logic [7:0] ty);
        int width;
        width = int'(box.tx1) - int'(box.tx0) + 1;
        tx = box.tx0 + 8'(index % width);
        ty = box.ty0 + 8'(index / width);
    endfunction

    // lookups of the held span until one must wait
    function automatic void walk();
        logic [7:0] tx;
        logic [7:0] ty;
        logic [4:0] slot;
        while (held_index < box_tiles(held_box)) begin
            box_tile(held_box, held_index, tx, ty);
            slot = slot_of(tx, ty);
            if (model_allocated[slot] && model_tx[slot] == tx && model_ty[slot] == ty) begin
                model_count[slot]++;
                hits_now++;
            end else if (model_count[slot] == 0 && !model_pending[slot]) begin
                model_allocated[slot] = 1'b1;
                model_tx[slot]        = tx;
                model_ty[slot]        = ty;
                model_valid[slot]     = 1'b0;
                model_pending[slot]   = 1'b1;
                model_count[slot]     = 1;
                expected_requests.push_back('{tx, ty, slot});
            end else begin
                return;
            end
            held_index++;
        end
        held = 1'b0;
        expected_spans.push_back(held_span);
    endfunction

    // -----------------------------------------------------------------------
    // One cycle
    // -----------------------------------------------------------------------
    // Inputs change on the falling edge, and the transfers of the next
    // rising edge are taken 1 ps later.  Idle inputs carry junk.
    bit       want_fill = 1'b0;
    bit [4:0] want_fill_slot;
    bit       want_release = 1'b0;
    box_t     want_release_box;
    bit       want_job_start = 1'b0;
    bit       activity;

    task automatic step();
        @(negedge clk);
        fill_done      = want_fill;
        fill_done_slot = want_fill ? want_fill_slot : 5'($urandom());
        release_valid  = want_release;
        {release_tx0, release_ty0, release_tx1, release_ty1} = want_release ? want_release_box
                                                                             : 32'($urandom());
        job_start      = want_job_start;
        want_fill      = 1'b0;
        want_release   = 1'b0;
        want_job_start = 1'b0;

        point_valid = (points.size() != 0);
        if (point_valid) begin
            {point_x, point_y, point_theta, point_phi, point_flags} = points[0];
        end else begin
            {point_x, point_y, point_theta, point_phi} = {$urandom(), $urandom()};
            point_flags = 3'($urandom());
        end
        req_ready  = ($urandom_range(99) < ready_percent);
        span_ready = ($urandom_range(99) < ready_percent);

        #1;
        activity = 1'b0;
        if (point_valid && point_ready) begin
            void'(points.pop_front());
            activity = 1'b1;
        end
        if (req_valid && req_ready) begin
            seen_requests.push_back('{req_tx, req_ty, req_slot});
            activity = 1'b1;
        end
        if (span_valid && span_ready) begin
            seen_spans.push_back('{span_start, span_end, span_flags});
            activity = 1'b1;
        end
        cycle++;
    endtask

    // visiting order of the slots
    int order [32];

    task automatic shuffle();
        int j;
        int keep;
        for (int i = 31; i > 0; i--) begin
            j = $urandom_range(i);
            keep = order[i];
            order[i] = order[j];
            order[j] = keep;
        end
    endtask

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------
    task automatic finish();
        $display("tag_slots_tb: %0d requests, %0d spans, %0d hits and %0d waits checked, %0d cycles, %0d errors",
                 checked_requests, checked_spans, checked_hits, checked_waits, cycle, errors);
        if (errors != 0) begin
            $display("TAG_SLOTS FAIL");
            $fatal(1, "tag stage differs from its rules");
        end
        $display("TAG_SLOTS PASS");
        $finish;
    endtask

    task automatic error(input string what);
        errors++;
        if (errors <= 10) begin
            $display("tag_slots_tb: cycle %0d, %s: %s", cycle, phase, what);
        end
    endtask

    // Steps until nothing has moved for QUIET_CYCLES, then compares
    // everything that left the stage.  The test stops at the first step
    // that fails, since later steps only repeat it.
    task automatic settle(input string what);
        int quiet;
        request_t request;
        span_t    span;
        quiet = 0;
        while (quiet < QUIET_CYCLES) begin
            step();
            quiet = activity ? 0 : quiet + 1;
            if (cycle > CYCLE_LIMIT) begin
                error($sformatf("%s: cycle limit reached", what));
                finish();
            end
        end
        if (points.size() != 0) begin
            error($sformatf("%s: %0d points not taken", what, points.size()));
        end

        while (seen_requests.size() != 0) begin
            request = seen_requests.pop_front();
            if (expected_requests.size() == 0) begin
                error($sformatf("%s: request for tile (%0d, %0d) in slot %0d, none expected",
                                what, request.tx, request.ty, request.slot));
            end else if (request != expected_requests[0]) begin
                error($sformatf("%s: request for tile (%0d, %0d) in slot %0d, expected (%0d, %0d) in slot %0d",
                                what, request.tx, request.ty, request.slot, expected_requests[0].tx,
                                expected_requests[0].ty, expected_requests[0].slot));
                void'(expected_requests.pop_front());
            end else begin
                void'(expected_requests.pop_front());
                model_requested[request.slot] = 1'b1;
                checked_requests++;
            end
        end
        foreach (expected_requests[i]) begin
            error($sformatf("%s: no request for tile (%0d, %0d) in slot %0d", what,
                            expected_requests[i].tx, expected_requests[i].ty,
                            expected_requests[i].slot));
        end
        expected_requests.delete();

        while (seen_spans.size() != 0) begin
            span = seen_spans.pop_front();
            if (expected_spans.size() == 0) begin
                error($sformatf("%s: span %h -> %h flags %b, none expected", what,
                                span.start, span.finish, span.flags));
            end else if (span != expected_spans[0]) begin
                error($sformatf("%s: span %h -> %h flags %b, expected %h -> %h flags %b", what,
                                span.start, span.finish, span.flags, expected_spans[0].start,
                                expected_spans[0].finish, expected_spans[0].flags));
                void'(expected_spans.pop_front());
            end else begin
                void'(expected_spans.pop_front());
                checked_spans++;
            end
        end
        foreach (expected_spans[i]) begin
            error($sformatf("%s: span %h -> %h not taken, its lookup is still waiting", what,
                            expected_spans[i].start, expected_spans[i].finish));
        end
        expected_spans.delete();

        for (int i = 0; i < 32; i++) begin
            if (slot_valid[i] !== model_valid[i]) begin
                error($sformatf("%s: slot_valid[%0d] is %b, expected %b", what, i, slot_valid[i],
                                model_valid[i]));
            end
        end

        checked_hits += hits_now;
        hits_now = 0;
        if (held) begin
            checked_waits++;
        end
        if (errors != 0) begin
            finish();
        end
    endtask

    // -----------------------------------------------------------------------
    // Transactions
    // -----------------------------------------------------------------------
    // A span from (x, y) to itself covers columns ix, ix + 1 and rows
    // iy - 1 to iy + 2, which stay in tile (tx, ty) at column 2 and row 3
    // of the tile, and reach the tiles right and below at column 7 and row 7.
    function automatic logic [15:0] texel_x(input logic [7:0] tx, input bit wide);
        return 16'((8 * int'(tx) + (wide ? 7 : 2)) * 32 + $urandom_range(31));
    endfunction

    function automatic logic [15:0] texel_y(input logic [7:0] ty, input bit tall);
        return 16'((8 * int'(ty) + (tall ? 7 : 3)) * 32 + $urandom_range(31));
    endfunction

    task automatic send_span(input logic [7:0] tx, input logic [7:0] ty, input bit wide,
                             input bit tall, input bit blind);
        point_t first;
        point_t second;
        first.x      = texel_x(tx, wide);
        first.y      = texel_y(ty, tall);
        first.theta  = blind ? 16'(THETA_MAX + 1 + $urandom_range(1000)) : 16'($urandom_range(THETA_MAX));
        first.phi    = 16'($urandom());
        first.flags  = 3'b001;
        second       = first;
        second.theta = blind ? 16'(THETA_MAX + 1 + $urandom_range(1000)) : 16'($urandom_range(THETA_MAX));
        second.phi   = 16'($urandom());
        second.flags = {1'($urandom()), 2'b00};
        points.push_back(first);
        points.push_back(second);

        held_span = '{{first.x, first.y, first.theta, first.phi},
                      {second.x, second.y, second.theta, second.phi},
                      {3'b000, blind, second.flags[2], 1'b0}};
        held_box  = '{tx, ty, tx + 8'(wide), ty + 8'(tall)};
        if (blind) begin
            expected_spans.push_back(held_span);
        end else begin
            held = 1'b1;
            held_index = 0;
            walk();
        end
    endtask

    function automatic box_t single(input logic [7:0] tx, input logic [7:0] ty);
        return '{tx, ty, tx, ty};
    endfunction

    task automatic release_box(input box_t box);
        logic [7:0] tx;
        logic [7:0] ty;
        logic [4:0] slot;
        want_release = 1'b1;
        want_release_box = box;
        for (int i = 0; i < box_tiles(box); i++) begin
            box_tile(box, i, tx, ty);
            slot = slot_of(tx, ty);
            if (model_count[slot] == 0) begin
                $fatal(1, "bench releases slot %0d with no use", slot);
            end
            model_count[slot]--;
        end
        step();
        if (held) begin
            walk();
        end
    endtask

    // A fill answers a request that has left the stage.
    task automatic fill(input logic [4:0] slot);
        if (!model_requested[slot]) begin
            $fatal(1, "bench fills slot %0d with no request out", slot);
        end
        model_requested[slot] = 1'b0;
        want_fill = 1'b1;
        want_fill_slot = slot;
        model_pending[slot] = 1'b0;
        model_valid[slot] = model_allocated[slot];
        step();
        if (held) begin
            walk();
        end
    endtask

    task automatic fill_requested(input string what);
        shuffle();
        foreach (order[i]) begin
            if (model_requested[order[i]]) begin
                fill(5'(order[i]));
            end
        end
        settle(what);
    endtask

    task automatic start_job();
        want_job_start = 1'b1;
        for (int i = 0; i < 32; i++) begin
            model_allocated[i] = 1'b0;
            model_count[i] = 0;
            model_valid[i] = 1'b0;
        end
        step();
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    // every slot gets two tiles of different tags
    logic [7:0] first_tx  [32];
    logic [7:0] first_ty  [32];
    logic [7:0] second_tx [32];
    logic [7:0] second_ty [32];

    initial begin
        logic [4:0] slot;
        logic [7:0] tx;
        logic [7:0] ty;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 70;
        void'($urandom(seed));
        for (int s = 0; s < 32; s++) begin
            order[s]     = s;
            first_tx[s]  = 8'(8 * (1 + (s * 7) % 28) + s % 8);
            first_ty[s]  = 8'(4 * (1 + (s * 11) % 56) + s / 8);
            second_tx[s] = 8'(8 * (1 + (s * 7 + 13) % 28) + s % 8);
            second_ty[s] = 8'(4 * (1 + (s * 11 + 29) % 56) + s / 8);
            model_pending[s] = 1'b0;
        end

        repeat (10) step();
        reset = 1'b0;
        repeat (4) step();
        phase = "job start";
        start_job();
        settle("after reset");

        // every slot missed and filled
        phase = "every slot";
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            send_span(first_tx[slot], first_ty[slot], 0, 0, 0);
            settle($sformatf("first tile of slot %0d", slot));
        end
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            fill(slot);
            settle($sformatf("fill of slot %0d", slot));
        end

        // every slot hit again, with no new fill
        phase = "every slot hit";
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            send_span(first_tx[slot], first_ty[slot], 0, 0, 0);
            settle($sformatf("first tile of slot %0d again", slot));
        end

        // every slot taken by a second tile once both uses are released
        phase = "every slot refilled";
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            send_span(second_tx[slot], second_ty[slot], 0, 0, 0);
            settle($sformatf("second tile of slot %0d, two uses held", slot));
            release_box(single(first_tx[slot], first_ty[slot]));
            settle($sformatf("second tile of slot %0d, one use held", slot));
            release_box(single(first_tx[slot], first_ty[slot]));
            settle($sformatf("second tile of slot %0d, no use held", slot));
            fill(slot);
            settle($sformatf("fill of slot %0d", slot));
            send_span(second_tx[slot], second_ty[slot], 0, 0, 0);
            settle($sformatf("second tile of slot %0d again", slot));
            send_span(first_tx[slot], first_ty[slot], 0, 0, 0);
            release_box(single(second_tx[slot], second_ty[slot]));
            release_box(single(second_tx[slot], second_ty[slot]));
            settle($sformatf("first tile of slot %0d back", slot));
        end

        // A slot whose fill is still in flight waits for it, even with no
        // use held.  Every slot now holds its first tile, filling.
        phase = "fill in flight";
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            release_box(single(first_tx[slot], first_ty[slot]));
            send_span(second_tx[slot], second_ty[slot], 0, 0, 0);
            settle($sformatf("second tile of slot %0d, first tile filling", slot));
            fill(slot);
            settle($sformatf("fill of the first tile of slot %0d", slot));
        end
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            fill(slot);
            release_box(single(second_tx[slot], second_ty[slot]));
            settle($sformatf("fill of the second tile of slot %0d", slot));
        end

        // boxes of two and four tiles, walked row by row
        phase = "boxes";
        for (int n = 0; n < 24; n++) begin
            tx = 8'(8 * $urandom_range(28) + $urandom_range(7));
            ty = 8'(4 * $urandom_range(58) + $urandom_range(3));
            send_span(tx, ty, n % 3 != 1, n % 3 != 0, 0);
            settle($sformatf("box at tile (%0d, %0d)", tx, ty));
            fill_requested($sformatf("fills of the box at tile (%0d, %0d)", tx, ty));
            release_box(held_box);
            settle($sformatf("release of the box at tile (%0d, %0d)", tx, ty));
        end

        // A four-tile box whose third tile waits on slot 9, first for its
        // use and then for its fill.
        tx = second_tx[9];
        ty = second_ty[9] - 8'd1;
        send_span(first_tx[9], first_ty[9], 0, 0, 0);
        settle("slot 9 held by its first tile");
        send_span(tx, ty, 1, 1, 0);
        settle("box waiting on slot 9");
        release_box(single(first_tx[9], first_ty[9]));
        settle("box after the release of slot 9");
        fill_requested("box after the fill of slot 9");
        fill_requested("box filled");
        release_box('{tx, ty, tx + 8'd1, ty + 8'd1});
        settle("box released");

        // blind spans take no lookup and wait on nothing
        phase = "blind spans";
        send_span(second_tx[4], second_ty[4], 0, 0, 0);
        settle("slot 4 held");
        for (int n = 0; n < 8; n++) begin
            send_span(first_tx[4], first_ty[4], n[0], n[1], 1);
        end
        settle("blind spans over slot 4");
        release_box(single(second_tx[4], second_ty[4]));
        fill_requested("slot 4 free");

        // A job start clears every tag, use and valid bit, and a fill still
        // in flight from before it marks nothing valid.
        phase = "job start";
        send_span(first_tx[20], first_ty[20], 0, 0, 0);
        settle("slot 20 filling");
        start_job();
        settle("job start");
        shuffle();
        foreach (order[i]) begin
            slot = 5'(order[i]);
            if (model_allocated[slot] || model_pending[slot] || model_count[slot] != 0) continue;
            send_span(first_tx[slot], first_ty[slot], 0, 0, 0);
            settle($sformatf("first tile of slot %0d after the job start", slot));
        end
        send_span(first_tx[20], first_ty[20], 0, 0, 0);
        settle("slot 20 after the job start, fill of the old job in flight");
        fill(5'd20);
        settle("old fill of slot 20");
        fill_requested("fills of the new job");

        finish();
    end

endmodule
