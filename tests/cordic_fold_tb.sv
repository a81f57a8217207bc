// ===========================================================================
// cordic_fold_tb.sv : folded CORDICs against their release 1.1 copies
// ===========================================================================
`timescale 1ns/1ps

module cordic_fold_tb;

    // Points are issued SPACING cycles apart or a multiple of that.
    localparam int SPACING = 3;

    // -----------------------------------------------------------------------
    // Run settings
    // -----------------------------------------------------------------------
    int unsigned     points;
    int unsigned     reset_every;
    longint unsigned state;

    initial begin
        if (!$value$plusargs("points=%d", points)) begin
            points = 400000;
        end
        if (!$value$plusargs("seed=%d", state)) begin
            state = 1;
        end
        if (!$value$plusargs("reset_every=%d", reset_every)) begin
            reset_every = 40000;
        end
        state = state * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    end

    // xorshift64*, so that a seed gives the same run in any simulator
    function automatic longint unsigned draw();
        state = state ^ (state >> 12);
        state = state ^ (state << 25);
        state = state ^ (state >> 27);
        return state * 64'h2545F4914F6CDD1D;
    endfunction

    function automatic int unsigned below(input int unsigned limit);
        return int'(draw() >> 33) % limit;
    endfunction

    // -----------------------------------------------------------------------
    // Clock and shared controls
    // -----------------------------------------------------------------------
    logic clk = 1'b0;
    logic reset;
    logic in_valid;

    always #0.5 clk = ~clk;

    // -----------------------------------------------------------------------
    // Azimuth set
    // -----------------------------------------------------------------------
    logic [22:0]        azimuth_x;
    logic signed [22:0] azimuth_y;
    logic               azimuth_turn;
    logic [22:0]        azimuth_side;

    logic               azimuth_valid_released;
    logic [22:0]        azimuth_out_x_released;
    logic [19:0]        azimuth_angle_released;
    logic [22:0]        azimuth_side_released;
    logic               azimuth_valid_folded;
    logic [22:0]        azimuth_out_x_folded;
    logic [19:0]        azimuth_angle_folded;
    logic [22:0]        azimuth_side_folded;

    stch_cordic_vector_released #(
        .X_WIDTH    (23),
        .Y_WIDTH    (23),
        .Y_BOUND    (25),
        .A_WIDTH    (20),
        .ANGLE_BASE (8),
        .ANGLE_TURN (1 << 19),
        .SIDE_WIDTH (23)
    ) u_azimuth_released (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_x      (azimuth_x),
        .in_y      (azimuth_y),
        .in_turn   (azimuth_turn),
        .in_side   (azimuth_side),
        .out_valid (azimuth_valid_released),
        .out_x     (azimuth_out_x_released),
        .out_angle (azimuth_angle_released),
        .out_side  (azimuth_side_released)
    );

    stch_cordic_vector #(
        .X_WIDTH    (23),
        .Y_WIDTH    (23),
        .Y_BOUND    (25),
        .A_WIDTH    (20),
        .ANGLE_BASE (8),
        .ANGLE_TURN (1 << 19),
        .SIDE_WIDTH (23)
    ) u_azimuth_folded (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_x      (azimuth_x),
        .in_y      (azimuth_y),
        .in_turn   (azimuth_turn),
        .in_side   (azimuth_side),
        .out_valid (azimuth_valid_folded),
        .out_x     (azimuth_out_x_folded),
        .out_angle (azimuth_angle_folded),
        .out_side  (azimuth_side_folded)
    );

    // -----------------------------------------------------------------------
    // Off-axis set
    // -----------------------------------------------------------------------
    logic [23:0]        axis_x;
    logic signed [23:0] axis_y;
    logic               axis_turn;
    logic [18:0]        axis_side;

    logic               axis_valid_released;
    logic [23:0]        axis_out_x_released;
    logic [20:0]        axis_angle_released;
    logic [18:0]        axis_side_released;
    logic               axis_valid_folded;
    logic [23:0]        axis_out_x_folded;
    logic [20:0]        axis_angle_folded;
    logic [18:0]        axis_side_folded;

    stch_cordic_vector_released #(
        .X_WIDTH     (24),
        .Y_WIDTH     (24),
        .Y_BOUND     (26),
        .A_WIDTH     (21),
        .ANGLE_BASE  (8),
        .ANGLE_TURN  (1 << 18),
        .ANGLE_LIMIT (1 << 19),
        .SIDE_WIDTH  (19)
    ) u_axis_released (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_x      (axis_x),
        .in_y      (axis_y),
        .in_turn   (axis_turn),
        .in_side   (axis_side),
        .out_valid (axis_valid_released),
        .out_x     (axis_out_x_released),
        .out_angle (axis_angle_released),
        .out_side  (axis_side_released)
    );

    stch_cordic_vector #(
        .X_WIDTH     (24),
        .Y_WIDTH     (24),
        .Y_BOUND     (26),
        .A_WIDTH     (21),
        .ANGLE_BASE  (8),
        .ANGLE_TURN  (1 << 18),
        .ANGLE_LIMIT (1 << 19),
        .SIDE_WIDTH  (19)
    ) u_axis_folded (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_x      (axis_x),
        .in_y      (axis_y),
        .in_turn   (axis_turn),
        .in_side   (axis_side),
        .out_valid (axis_valid_folded),
        .out_x     (axis_out_x_folded),
        .out_angle (axis_angle_folded),
        .out_side  (axis_side_folded)
    );

    // -----------------------------------------------------------------------
    // Rotation set
    // -----------------------------------------------------------------------
    logic signed [18:0] rotate_radius;
    logic [15:0]        rotate_phi;
    logic [34:0]        rotate_side;

    logic               rotate_valid_released;
    logic signed [21:0] rotate_x_released;
    logic signed [21:0] rotate_y_released;
    logic [34:0]        rotate_side_released;
    logic               rotate_valid_folded;
    logic signed [21:0] rotate_x_folded;
    logic signed [21:0] rotate_y_folded;
    logic [34:0]        rotate_side_folded;

    stch_cordic_rotate_released #(
        .R_WIDTH    (19),
        .XY_WIDTH   (22),
        .SIDE_WIDTH (35)
    ) u_rotate_released (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_radius (rotate_radius),
        .in_phi    (rotate_phi),
        .in_side   (rotate_side),
        .out_valid (rotate_valid_released),
        .out_x     (rotate_x_released),
        .out_y     (rotate_y_released),
        .out_side  (rotate_side_released)
    );

    stch_cordic_rotate #(
        .R_WIDTH    (19),
        .XY_WIDTH   (22),
        .SIDE_WIDTH (35)
    ) u_rotate_folded (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (1'b0),
        .in_valid  (in_valid),
        .in_radius (rotate_radius),
        .in_phi    (rotate_phi),
        .in_side   (rotate_side),
        .out_valid (rotate_valid_folded),
        .out_x     (rotate_x_folded),
        .out_y     (rotate_y_folded),
        .out_side  (rotate_side_folded)
    );

    // -----------------------------------------------------------------------
    // Operand makers
    // -----------------------------------------------------------------------
    // Each point is one of four kinds: as the mapping pipeline forms it,
    // any bits at all (overflowing x too), edge values, or small values
    // whose rounding bits decide the result.
    int unsigned kinds [4];
    int unsigned turns;
    int unsigned quadrants [4];

    function automatic logic signed [19:0] direction_component();
        case (below(8))
            0:       return 20'sh80000;
            1:       return 20'sh7FFFF;
            2:       return 20'sd0;
            3:       return 20'(signed'(below(33)) - 16);
            default: return 20'(draw());
        endcase
    endfunction

    function automatic logic signed [23:0] edge_value();
        case (below(10))
            0:       return 24'sd0;
            1:       return 24'sd1;
            2:       return -24'sd1;
            3:       return 24'sh7FFFFF;
            4:       return 24'sh800000;
            5:       return 24'sh3FFFFF;
            6:       return 24'shC00000;
            7:       return 24'sh200000;
            8:       return 24'shE00000;
            default: return 24'hFFFFFF;
        endcase
    endfunction

    task automatic make_azimuth(input int kind);
        logic signed [19:0] gx;
        logic signed [19:0] gy;
        case (kind)
            0: begin
                gx = direction_component();
                gy = direction_component();
                azimuth_turn = gx[19];
                if (gx[19]) begin
                    azimuth_x = 23'(-(21'(gx))) << 2;
                    azimuth_y = 23'(-(21'(gy))) << 2;
                end else begin
                    azimuth_x = 23'(gx) << 2;
                    azimuth_y = 23'(gy) << 2;
                end
            end
            1: begin
                azimuth_x    = 23'(draw());
                azimuth_y    = 23'(draw());
                azimuth_turn = draw() & 1;
            end
            2: begin
                azimuth_x    = 23'(edge_value());
                azimuth_y    = 23'(edge_value());
                azimuth_turn = draw() & 1;
            end
            default: begin
                azimuth_x    = 23'(below(64));
                azimuth_y    = 23'(signed'(below(129)) - 64);
                azimuth_turn = draw() & 1;
            end
        endcase
        azimuth_side = 23'(draw());
        turns += azimuth_turn;
    endtask

    task automatic make_axis(input int kind);
        logic [22:0]        rho;
        logic signed [19:0] gz;
        case (kind)
            0: begin
                rho       = 23'(below(5000000));
                gz        = direction_component();
                axis_turn = gz[19];
                if (gz[19]) begin
                    axis_x = 24'(rho);
                    axis_y = 24'(-(21'(gz))) << 2;
                end else begin
                    axis_x = 24'(gz) << 2;
                    axis_y = 24'(rho);
                end
            end
            1: begin
                axis_x    = 24'(draw());
                axis_y    = 24'(draw());
                axis_turn = draw() & 1;
            end
            2: begin
                axis_x    = 24'(edge_value());
                axis_y    = edge_value();
                axis_turn = draw() & 1;
            end
            default: begin
                axis_x    = 24'(below(64));
                axis_y    = 24'(signed'(below(129)) - 64);
                axis_turn = draw() & 1;
            end
        endcase
        axis_side = 19'(draw());
    endtask

    task automatic make_rotate(input int kind);
        case (kind)
            0: begin
                rotate_radius = 19'(draw());
                rotate_phi    = 16'(draw());
            end
            1: begin
                rotate_radius = 19'(draw());
                rotate_phi    = 16'(below(4) << 14) + 16'(below(3)) - 16'd1;
            end
            2: begin
                case (below(5))
                    0:       rotate_radius = 19'sd0;
                    1:       rotate_radius = 19'sh3FFFF;
                    2:       rotate_radius = 19'sh40000;
                    3:       rotate_radius = -19'sd1;
                    default: rotate_radius = 19'sd1;
                endcase
                rotate_phi = 16'(below(8) << 13) + 16'(below(3)) - 16'd1;
            end
            default: begin
                rotate_radius = 19'(signed'(below(257)) - 128);
                rotate_phi    = 16'(draw());
            end
        endcase
        rotate_side = 35'(draw());
        quadrants[rotate_phi[15:14]] += 1;
    endtask

    // idle cycles carry garbage, which must never reach an output
    task automatic make_garbage();
        azimuth_x     = 23'(draw());
        azimuth_y     = 23'(draw());
        azimuth_turn  = draw() & 1;
        azimuth_side  = 23'(draw());
        axis_x        = 24'(draw());
        axis_y        = 24'(draw());
        axis_turn     = draw() & 1;
        axis_side     = 19'(draw());
        rotate_radius = 19'(draw());
        rotate_phi    = 16'(draw());
        rotate_side   = 35'(draw());
    endtask

    // -----------------------------------------------------------------------
    // Comparison
    // -----------------------------------------------------------------------
    // out_valid is compared in every cycle and the data whenever it is set.
    // The folded stages reuse their registers, so data between points is
    // not held as before.
    longint unsigned cycle;
    int unsigned     errors;
    int unsigned     compared [3];

    task automatic report(input string name, input string text);
        errors += 1;
        if (errors <= 10) begin
            $display("cordic_fold: cycle %0d, %s: %s", cycle, name, text);
        end
    endtask

    task automatic compare();
        if (azimuth_valid_released !== azimuth_valid_folded) begin
            report("azimuth", $sformatf("out_valid %b, folded %b",
                                        azimuth_valid_released, azimuth_valid_folded));
        end else if (azimuth_valid_released) begin
            compared[0] += 1;
            if (azimuth_out_x_released !== azimuth_out_x_folded
                    || azimuth_angle_released !== azimuth_angle_folded
                    || azimuth_side_released !== azimuth_side_folded) begin
                report("azimuth", $sformatf("x %h angle %h side %h, folded %h %h %h",
                                            azimuth_out_x_released, azimuth_angle_released,
                                            azimuth_side_released, azimuth_out_x_folded,
                                            azimuth_angle_folded, azimuth_side_folded));
            end
        end

        if (axis_valid_released !== axis_valid_folded) begin
            report("axis", $sformatf("out_valid %b, folded %b",
                                     axis_valid_released, axis_valid_folded));
        end else if (axis_valid_released) begin
            compared[1] += 1;
            if (axis_out_x_released !== axis_out_x_folded
                    || axis_angle_released !== axis_angle_folded
                    || axis_side_released !== axis_side_folded) begin
                report("axis", $sformatf("x %h angle %h side %h, folded %h %h %h",
                                         axis_out_x_released, axis_angle_released,
                                         axis_side_released, axis_out_x_folded,
                                         axis_angle_folded, axis_side_folded));
            end
        end

        if (rotate_valid_released !== rotate_valid_folded) begin
            report("rotate", $sformatf("out_valid %b, folded %b",
                                       rotate_valid_released, rotate_valid_folded));
        end else if (rotate_valid_released) begin
            compared[2] += 1;
            if (rotate_x_released !== rotate_x_folded
                    || rotate_y_released !== rotate_y_folded
                    || rotate_side_released !== rotate_side_folded) begin
                report("rotate", $sformatf("x %h y %h side %h, folded %h %h %h",
                                           rotate_x_released, rotate_y_released,
                                           rotate_side_released, rotate_x_folded,
                                           rotate_y_folded, rotate_side_folded));
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------
    // Every cycle compares the outputs and then drives the next inputs on
    // the falling edge.  A reset now and then drops the points in flight,
    // after which the next point may come at any cycle.
    int unsigned issued;
    int unsigned lost;
    int unsigned resets;
    int unsigned wait_cycles;
    int unsigned reset_cycles;

    initial begin
        reset        = 1'b1;
        in_valid     = 1'b0;
        issued       = 0;
        lost         = 0;
        resets       = 0;
        errors       = 0;
        cycle        = 0;
        turns        = 0;
        wait_cycles  = 0;
        reset_cycles = 4;
        make_garbage();

        while (issued < points || wait_cycles > 0 || cycle < 40) begin
            @(negedge clk);
            cycle += 1;
            compare();

            in_valid = 1'b0;
            make_garbage();
            if (reset_cycles > 0) begin
                reset_cycles -= 1;
                reset = 1'b1;
            end else if (issued > 0 && issued < points && below(reset_every) == 0) begin
                lost = issued - compared[0];
                resets += 1;
                reset_cycles = below(3);
                reset = 1'b1;
                wait_cycles = below(SPACING);
            end else begin
                reset = 1'b0;
                if (wait_cycles > 0) begin
                    wait_cycles -= 1;
                end else if (issued < points) begin
                    automatic int kind = below(8);
                    kind = (kind > 3) ? 0 : kind;
                    kinds[kind] += 1;
                    in_valid = 1'b1;
                    make_azimuth(kind);
                    make_axis(kind);
                    make_rotate(kind);
                    issued += 1;
                    case (below(16))
                        0:       wait_cycles = SPACING * (2 + below(10)) - 1;
                        1, 2, 3: wait_cycles = SPACING * 2 - 1;
                        default: wait_cycles = SPACING - 1;
                    endcase
                end
            end
        end

        // drain
        repeat (40) begin
            @(negedge clk);
            cycle += 1;
            compare();
        end

        $display("cordic_fold: %0d points issued in %0d cycles, %0d resets dropped %0d in flight",
                 issued, cycle, resets, lost);
        $display("cordic_fold: kinds %0d mapped, %0d any bits, %0d edge, %0d small",
                 kinds[0], kinds[1], kinds[2], kinds[3]);
        $display("cordic_fold: %0d azimuth turns, phi quadrants %0d %0d %0d %0d",
                 turns, quadrants[0], quadrants[1], quadrants[2], quadrants[3]);
        $display("cordic_fold: outputs compared, azimuth %0d, axis %0d, rotate %0d",
                 compared[0], compared[1], compared[2]);
        for (int set = 0; set < 3; set++) begin
            if (compared[set] != issued - lost) begin
                report("count", $sformatf("set %0d gave %0d outputs, expected %0d",
                                          set, compared[set], issued - lost));
            end
        end
        if (errors == 0) begin
            $display("cordic_fold: PASS");
        end else begin
            $display("cordic_fold: FAIL (%0d mismatches)", errors);
        end
        $finish;
    end

endmodule
