// ===========================================================================
// map_pipe_tb.sv : mapping pipeline checked against model vectors
// ===========================================================================
`timescale 1ps/1ps

module map_pipe_tb;

    // -----------------------------------------------------------------------
    // Records
    // -----------------------------------------------------------------------
    typedef struct packed {
        logic [15:0]        center_x;
        logic [15:0]        center_y;
        logic signed [17:0] k1;
        logic signed [17:0] k3;
        logic signed [17:0] k5;
        logic signed [17:0] k7;
        logic [7:0]         frame_w;
        logic [7:0]         frame_h;
    } lens_t;

    typedef struct packed {
        logic [31:0]        lens_set;
        logic [31:0]        line;
        logic signed [19:0] x;
        logic signed [19:0] y;
        logic signed [19:0] z;
        logic [2:0]         flags;
        logic [15:0]        pt_x;
        logic [15:0]        pt_y;
        logic [15:0]        pt_theta;
        logic [15:0]        pt_phi;
        logic [2:0]         pt_flags;
    } point_t;

    typedef struct packed {
        point_t      point;
        logic [31:0] entry;
    } flight_t;

    lens_t   lenses [$];
    point_t  points [$];
    flight_t flight [$];

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------
    logic               clk = 1'b0;
    logic               reset = 1'b1;
    lens_t              regs;
    logic               in_valid = 1'b0;
    logic signed [19:0] in_x = '0;
    logic signed [19:0] in_y = '0;
    logic signed [19:0] in_z = '0;
    logic [2:0]         in_flags = '0;
    logic               pt_valid;
    logic [15:0]        pt_x;
    logic [15:0]        pt_y;
    logic [15:0]        pt_theta;
    logic [15:0]        pt_phi;
    logic [2:0]         pt_flags;

    stch_map_pipe dut (
        .clk      (clk),
        .reset    (reset),
        .scan_en  (1'b0),
        .center_x (regs.center_x),
        .center_y (regs.center_y),
        .k1       (regs.k1),
        .k3       (regs.k3),
        .k5       (regs.k5),
        .k7       (regs.k7),
        .frame_w  (regs.frame_w),
        .frame_h  (regs.frame_h),
        .in_valid (in_valid),
        .in_x     (in_x),
        .in_y     (in_y),
        .in_z     (in_z),
        .in_flags (in_flags),
        .pt_valid (pt_valid),
        .pt_x     (pt_x),
        .pt_y     (pt_y),
        .pt_theta (pt_theta),
        .pt_phi   (pt_phi),
        .pt_flags (pt_flags)
    );

    always #500 clk = ~clk;

    // cycle counts rising edges since reset was released
    logic [31:0] cycle = '0;

    always @(posedge clk) begin
        if (!reset) begin
            cycle <= cycle + 1;
        end
    end

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------
    string       path;
    int unsigned step;
    int unsigned phase;
    int unsigned seed;
    int unsigned idle_limit;
    int unsigned cycle_limit;
    int          errors = 0;

    task automatic read_settings();
        if (!$value$plusargs("vectors=%s", path)) path = "build/map_pipe/vectors.txt";
        if (!$value$plusargs("step=%d", step)) step = 3;
        if (!$value$plusargs("phase=%d", phase)) phase = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("idle_limit=%d", idle_limit)) idle_limit = 4000;
        if (!$value$plusargs("cycle_limit=%d", cycle_limit)) cycle_limit = 20000000;
        if (step == 0) step = 1;
    endtask

    // xorshift32 keeps the spacing the same under any simulator seed
    logic [31:0] random_state;

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    // mostly back to back, with a tail of long gaps
    function automatic int unsigned gap();
        logic [31:0] draw;
        draw = next_random() % 100;
        if (draw < 55) return step;
        if (draw < 75) return 2 * step;
        if (draw < 87) return step * (3 + next_random() % 3);
        if (draw < 97) return step * (6 + next_random() % 15);
        return step * (21 + next_random() % 180);
    endfunction

    // -----------------------------------------------------------------------
    // Vector file
    // -----------------------------------------------------------------------
    task automatic fail_read(input string reason);
        $display("map_pipe_tb: %s", reason);
        $display("MAP_PIPE FAIL");
        $fatal(1, "vector file %s not usable", path);
    endtask

    task automatic read_vectors();
        int          fd;
        int          count;
        int          number;
        int          declared;
        bit          ended;
        string       text;
        lens_t       lens;
        point_t      point;
        logic [31:0] total;
        logic [31:0] word [9];

        fd = $fopen(path, "r");
        if (fd == 0) fail_read($sformatf("cannot open %s", path));
        number = 0;
        ended = 1'b0;

        while (!$feof(fd)) begin
            text = "";
            if ($fgets(text, fd) == 0) break;
            number++;
            if (text.len() > 0 && text[text.len() - 1] == "\n") begin
                text = text.substr(0, text.len() - 2);
            end

            // blank and comment lines
            if (text.len() == 0 || text[0] == "/") continue;
            if (ended) fail_read($sformatf("line %0d follows the end record", number));

            case (text[0])
                "L": begin
                    count = $sscanf(text, "L %h %h %h %h %h %h %h %h", word[0], word[1],
                                    word[2], word[3], word[4], word[5], word[6], word[7]);
                    if (count != 8) fail_read($sformatf("line %0d unparsed: %s", number, text));
                    lens.center_x = 16'(word[0]);
                    lens.center_y = 16'(word[1]);
                    lens.k1 = 18'(word[2]);
                    lens.k3 = 18'(word[3]);
                    lens.k5 = 18'(word[4]);
                    lens.k7 = 18'(word[5]);
                    lens.frame_w = 8'(word[6]);
                    lens.frame_h = 8'(word[7]);
                    lenses.push_back(lens);
                end
                "P": begin
                    count = $sscanf(text, "P %h %h %h %h %h %h %h %h %h", word[0], word[1],
                                    word[2], word[3], word[4], word[5], word[6], word[7],
                                    word[8]);
                    if (count != 9) fail_read($sformatf("line %0d unparsed: %s", number, text));
                    point.x = 20'(word[0]);
                    point.y = 20'(word[1]);
                    point.z = 20'(word[2]);
                    point.flags = 3'(word[3]);
                    point.pt_x = 16'(word[4]);
                    point.pt_y = 16'(word[5]);
                    point.pt_theta = 16'(word[6]);
                    point.pt_phi = 16'(word[7]);
                    point.pt_flags = 3'(word[8]);
                    if (lenses.size() == 0) begin
                        fail_read($sformatf("line %0d has no lens set", number));
                    end
                    point.lens_set = 32'(lenses.size() - 1);
                    point.line = 32'(number);
                    points.push_back(point);
                end
                "E": begin
                    count = $sscanf(text, "E %h", total);
                    if (count != 1) fail_read($sformatf("line %0d unparsed: %s", number, text));
                    declared = int'(total);
                    ended = 1'b1;
                end
                default: fail_read($sformatf("line %0d unparsed: %s", number, text));
            endcase
        end
        $fclose(fd);

        if (!ended) fail_read("no end record");
        if (declared != points.size()) begin
            fail_read($sformatf("end record counts %0d points, file holds %0d", declared,
                                points.size()));
        end
        if (points.size() == 0) fail_read("no points");
    endtask

    // -----------------------------------------------------------------------
    // Output check
    // -----------------------------------------------------------------------
    int unsigned outputs = 0;
    int unsigned latency = 0;
    int unsigned latency_low = 0;
    int unsigned latency_high = 0;
    int unsigned last_output = 0;
    int unsigned spacing_low = 0;
    int unsigned spacing_high = 0;
    int unsigned spacing_off = 0;

    task automatic report(input string what, input point_t point);
        errors++;
        if (errors <= 10) begin
            $display("map_pipe_tb: line %0d, set %0d, in %05x %05x %05x %x: %s", point.line,
                     point.lens_set, point.x & 20'hFFFFF, point.y & 20'hFFFFF, point.z & 20'hFFFFF,
                     point.flags, what);
        end
    endtask

    task automatic check_output();
        flight_t     front;
        int unsigned measured;

        if (!pt_valid) return;
        outputs++;
        last_output = cycle;

        if (flight.size() == 0) begin
            errors++;
            if (errors <= 10) begin
                $display("map_pipe_tb: output %0d in cycle %0d with no point in flight", outputs,
                         cycle);
            end
            return;
        end
        front = flight.pop_front();

        measured = cycle - front.entry;
        if (outputs == 1) begin
            latency = measured;
            latency_low = measured;
            latency_high = measured;
        end
        if (measured < latency_low) latency_low = measured;
        if (measured > latency_high) latency_high = measured;
        if (measured != latency) begin
            report($sformatf("latency %0d, first point's %0d", measured, latency), front.point);
        end

        if (pt_x !== front.point.pt_x || pt_y !== front.point.pt_y
                || pt_theta !== front.point.pt_theta || pt_phi !== front.point.pt_phi
                || pt_flags !== front.point.pt_flags) begin
            report($sformatf("expected %04x %04x %04x %04x %x, got %04x %04x %04x %04x %x",
                             front.point.pt_x, front.point.pt_y, front.point.pt_theta,
                             front.point.pt_phi, front.point.pt_flags, pt_x, pt_y, pt_theta,
                             pt_phi, pt_flags), front.point);
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    // Inputs change on the falling edge, and outputs are sampled there.  A
    // point driven while cycle is c enters on rising edge c, and an output
    // seen while cycle is c left on edge c - 1, so the latency is the
    // difference of the two counts.
    initial begin
        int          index;
        int          active_set;
        int unsigned next_entry;
        int unsigned last_entry;
        int unsigned spacing;
        logic [31:0] junk;
        bit          done;

        read_settings();
        read_vectors();
        random_state = (seed == 0) ? 32'h2545F491 : 32'(seed);
        $display("map_pipe_tb: %0d points in %0d register sets from %s, step %0d, phase %0d",
                 points.size(), lenses.size(), path, step, phase);

        regs = lenses[0];
        repeat (10) @(negedge clk);
        reset = 1'b0;

        index = 0;
        active_set = 0;
        next_entry = 3 * step + phase;
        done = 1'b0;

        while (!done) begin
            @(negedge clk);
            check_output();

            // register set changes only on an empty pipeline
            if (index < points.size() && int'(points[index].lens_set) != active_set
                    && flight.size() == 0 && cycle >= last_output + 8) begin
                active_set = int'(points[index].lens_set);
                regs = lenses[active_set];
                next_entry = cycle + 8 * step;
                next_entry = next_entry + (step + phase - next_entry % step) % step;
            end

            if (index < points.size() && int'(points[index].lens_set) == active_set
                    && cycle == next_entry) begin
                in_valid = 1'b1;
                in_x = points[index].x;
                in_y = points[index].y;
                in_z = points[index].z;
                in_flags = points[index].flags;
                if (index > 0) begin
                    spacing = cycle - last_entry;
                    if (index == 1 || spacing < spacing_low) spacing_low = spacing;
                    if (spacing > spacing_high) spacing_high = spacing;
                    if (spacing % 3 != 0) spacing_off++;
                end
                last_entry = cycle;
                flight.push_back('{point: points[index], entry: cycle});
                index++;
                next_entry = cycle + gap();
            end else begin
                // idle inputs carry junk, which the design must ignore
                junk = next_random();
                in_valid = 1'b0;
                in_x = 20'(junk);
                in_y = 20'(junk >> 7);
                in_z = 20'(junk >> 12);
                in_flags = 3'(junk >> 29);
            end

            // watchdog
            if (flight.size() != 0 && cycle - last_output > idle_limit
                    && cycle - flight[0].entry > idle_limit) begin
                errors++;
                $display("map_pipe_tb: no output for %0d cycles with %0d points in flight",
                         idle_limit, flight.size());
                done = 1'b1;
            end
            if (cycle > cycle_limit) begin
                errors++;
                $display("map_pipe_tb: cycle limit %0d reached", cycle_limit);
                done = 1'b1;
            end

            // a quiet tail catches outputs beyond the last point
            if (index == points.size() && flight.size() == 0
                    && cycle >= last_output + idle_limit) begin
                done = 1'b1;
            end
        end

        // -------------------------------------------------------------------
        // Result
        // -------------------------------------------------------------------
        if (outputs != points.size()) begin
            errors++;
            $display("map_pipe_tb: %0d outputs for %0d points", outputs, points.size());
        end
        $display("map_pipe_tb: entries %0d to %0d cycles apart, %0d of them not a multiple of 3",
                 spacing_low, spacing_high, spacing_off);
        if (latency_low != latency_high) begin
            $display("map_pipe_tb: latency varies from %0d to %0d cycles", latency_low,
                     latency_high);
        end
        $display("map_pipe_tb: %0d points fed, %0d checked, latency %0d, %0d cycles, %0d errors",
                 index, outputs, latency, cycle, errors);
        if (errors == 0) begin
            $display("MAP_PIPE PASS");
            $finish;
        end else begin
            $display("MAP_PIPE FAIL");
            $fatal(1, "map_pipe_tb: %0d errors", errors);
        end
    end

endmodule
