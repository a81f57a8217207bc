// ===========================================================================
// lens_poly_tb.sv : lens polynomial against the release 1.1 copy
// ===========================================================================
module lens_poly_tb;

    localparam int SIDE_WIDTH       = 19;
    localparam int LATENCY          = 15;
    localparam int RELEASED_LATENCY = 13;

    // -----------------------------------------------------------------------
    // Run settings
    // -----------------------------------------------------------------------
    // +seed, +points, and the spacing between points: +spacing_unit times
    // 1 most of the time, else times 2 to +spacing_most.
    int unsigned seed;
    int          points;
    int          spacing_unit;
    int          spacing_most;

    // -----------------------------------------------------------------------
    // Clock, reset and the two designs
    // -----------------------------------------------------------------------
    logic                  clk = 1'b0;
    logic                  reset = 1'b1;
    logic signed [17:0]    k1;
    logic signed [17:0]    k3;
    logic signed [17:0]    k5;
    logic signed [17:0]    k7;
    logic                  in_valid = 1'b0;
    logic [15:0]           in_theta;
    logic [SIDE_WIDTH-1:0] in_side;
    longint                cycle = 0;

    always #1 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    logic                  new_valid;
    logic signed [18:0]    new_radius;
    logic [15:0]           new_theta;
    logic [SIDE_WIDTH-1:0] new_side;
    logic                  old_valid;
    logic signed [18:0]    old_radius;
    logic [15:0]           old_theta;
    logic [SIDE_WIDTH-1:0] old_side;

    stch_lens_poly #(
        .SIDE_WIDTH (SIDE_WIDTH)
    ) u_new (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (1'b0),
        .k1         (k1),
        .k3         (k3),
        .k5         (k5),
        .k7         (k7),
        .in_valid   (in_valid),
        .in_theta   (in_theta),
        .in_side    (in_side),
        .out_valid  (new_valid),
        .out_radius (new_radius),
        .out_theta  (new_theta),
        .out_side   (new_side)
    );

    stch_lens_poly_released #(
        .SIDE_WIDTH (SIDE_WIDTH)
    ) u_old (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (1'b0),
        .k1         (k1),
        .k3         (k3),
        .k5         (k5),
        .k7         (k7),
        .in_valid   (in_valid),
        .in_theta   (in_theta),
        .in_side    (in_side),
        .out_valid  (old_valid),
        .out_radius (old_radius),
        .out_theta  (old_theta),
        .out_side   (old_side)
    );

    // -----------------------------------------------------------------------
    // Reference from the specification's formulas
    // -----------------------------------------------------------------------
    int saturated_high [3] = '{0, 0, 0};
    int saturated_low  [3] = '{0, 0, 0};

    function automatic longint sat_18(input longint value, inout int high, inout int low);
        if (value > 131071) begin
            high++;
            return 131071;
        end else if (value < -131072) begin
            low++;
            return -131072;
        end
        return value;
    endfunction

    function automatic logic [18:0] model_radius(input logic [15:0] theta, inout int high [3], inout int low [3]);
        longint s;
        longint p;
        longint r;
        // s keeps 17 bits, which only matters above the clamp of 32768
        s = ((longint'(theta) * longint'(theta) + 8192) >>> 14) & 64'h1FFFF;
        p = longint'(k7);
        p = sat_18(longint'(k5) + ((p * s + 8192) >>> 14), high[0], low[0]);
        p = sat_18(longint'(k3) + ((p * s + 8192) >>> 14), high[1], low[1]);
        p = sat_18(longint'(k1) + ((p * s + 8192) >>> 14), high[2], low[2]);
        r = (p * longint'(theta) + 8192) >>> 14;
        return r[18:0];
    endfunction

    // -----------------------------------------------------------------------
    // Expected outputs
    // -----------------------------------------------------------------------
    typedef struct {
        longint                cycle;
        logic [18:0]           radius;
        logic [15:0]           theta;
        logic [SIDE_WIDTH-1:0] side;
    } point_t;

    point_t new_expected [$];
    point_t old_expected [$];
    point_t old_outputs  [$];
    int     errors = 0;
    int     compared = 0;

    task automatic report(input string what);
        errors++;
        if (errors <= 10) begin
            $display("MISMATCH cycle %0d: %s", cycle, what);
        end
    endtask

    always @(negedge clk) begin
        point_t expected;
        if (!reset && new_valid) begin
            if (new_expected.size() == 0) begin
                report("new design: output with no point in flight");
            end else begin
                expected = new_expected.pop_front();
                if (cycle != expected.cycle + LATENCY) begin
                    report($sformatf("new design: latency %0d", cycle - expected.cycle));
                end
                if (new_radius !== expected.radius || new_theta !== expected.theta
                        || new_side !== expected.side) begin
                    report($sformatf("new design: radius %0d theta %0d side %h, expected %0d %0d %h",
                                     new_radius, new_theta, new_side,
                                     $signed(expected.radius), expected.theta, expected.side));
                end
                if (old_outputs.size() == 0) begin
                    report("new design: output ahead of the released design's");
                end else begin
                    expected = old_outputs.pop_front();
                    if (new_radius !== expected.radius || new_theta !== expected.theta
                            || new_side !== expected.side) begin
                        report($sformatf("new design: radius %0d, released design %0d",
                                         new_radius, $signed(expected.radius)));
                    end
                end
                compared++;
            end
        end
        if (!reset && old_valid) begin
            if (old_expected.size() == 0) begin
                report("released design: output with no point in flight");
            end else begin
                expected = old_expected.pop_front();
                old_outputs.push_back('{cycle, old_radius, old_theta, old_side});
                if (cycle != expected.cycle + RELEASED_LATENCY) begin
                    report($sformatf("released design: latency %0d", cycle - expected.cycle));
                end
                if (old_radius !== expected.radius || old_theta !== expected.theta
                        || old_side !== expected.side) begin
                    report($sformatf("released design: radius %0d, expected %0d",
                                     old_radius, $signed(expected.radius)));
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------------------
    // Coefficients change only while both designs are empty, as they are
    // static during a job.  Extremes are drawn often, so that every Horner
    // step saturates in both directions.
    function automatic logic signed [17:0] draw_coefficient();
        case ($urandom_range(7))
            0:       return 18'sd131071;
            1:       return -18'sd131072;
            2:       return 18'sd0;
            3:       return 18'(signed'($urandom_range(4095)) - 2048);
            default: return 18'($urandom());
        endcase
    endfunction

    function automatic logic [15:0] draw_theta();
        case ($urandom_range(9))
            0:       return 16'd0;
            1:       return 16'd32768;
            2:       return 16'd32767;
            3:       return 16'($urandom());
            default: return 16'($urandom_range(32768));
        endcase
    endfunction

    initial begin
        point_t point;
        int     burst;
        int     wait_cycles;
        int     issued;
        bit     every_step_saturated;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("points=%d", points)) begin
            points = 20000;
        end
        if (!$value$plusargs("spacing_unit=%d", spacing_unit)) begin
            spacing_unit = 3;
        end
        if (!$value$plusargs("spacing_most=%d", spacing_most)) begin
            spacing_most = 4;
        end
        void'($urandom(seed));
        k1 = '0;
        k3 = '0;
        k5 = '0;
        k7 = '0;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        issued = 0;

        while (issued < points) begin
            k1 = draw_coefficient();
            k3 = draw_coefficient();
            k5 = draw_coefficient();
            k7 = draw_coefficient();
            burst = $urandom_range(40, 1);
            wait_cycles = 0;
            while (burst > 0 && issued < points) begin
                @(negedge clk);
                if (wait_cycles == 0) begin
                    in_valid     = 1'b1;
                    in_theta     = draw_theta();
                    in_side      = SIDE_WIDTH'($urandom());
                    point.cycle  = cycle;
                    point.radius = model_radius(in_theta, saturated_high, saturated_low);
                    point.theta  = in_theta;
                    point.side   = in_side;
                    new_expected.push_back(point);
                    old_expected.push_back(point);
                    issued++;
                    burst--;
                    wait_cycles = spacing_unit - 1;
                    if (spacing_most >= 2 && $urandom_range(3) == 0) begin
                        wait_cycles = spacing_unit * $urandom_range(spacing_most, 2) - 1;
                    end
                end else begin
                    in_valid = 1'b0;
                    in_theta = 16'($urandom());
                    in_side  = SIDE_WIDTH'($urandom());
                    wait_cycles--;
                end
            end
            @(negedge clk);
            in_valid = 1'b0;
            repeat (LATENCY + 2) @(negedge clk);
        end

        if (new_expected.size() != 0 || old_expected.size() != 0) begin
            report($sformatf("%0d points never left the new design, %0d the released one",
                             new_expected.size(), old_expected.size()));
        end
        $display("points %0d, compared %0d, spacing %0d x 1..%0d, saturated high %0d %0d %0d, low %0d %0d %0d",
                 issued, compared, spacing_unit, spacing_most,
                 saturated_high[0], saturated_high[1], saturated_high[2],
                 saturated_low[0], saturated_low[1], saturated_low[2]);
        every_step_saturated = 1'b1;
        for (int step = 0; step < 3; step++) begin
            if (saturated_high[step] == 0 || saturated_low[step] == 0) begin
                every_step_saturated = 1'b0;
            end
        end
        if (errors == 0 && compared == points && old_outputs.size() == 0 && every_step_saturated) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL: %0d mismatches", errors);
            $fatal(1);
        end
    end

endmodule
