// ===========================================================================
// stch_map_pipe.sv : direction to sensor point mapping of one lens
// ===========================================================================
module stch_map_pipe (
    input  logic               clk,
    input  logic               reset,
    input  logic               scan_en,

    input  logic [15:0]        center_x,
    input  logic [15:0]        center_y,
    input  logic signed [17:0] k1,
    input  logic signed [17:0] k3,
    input  logic signed [17:0] k5,
    input  logic signed [17:0] k7,
    input  logic [7:0]         frame_w,
    input  logic [7:0]         frame_h,

    input  logic               in_valid,
    input  logic signed [19:0] in_x,
    input  logic signed [19:0] in_y,
    input  logic signed [19:0] in_z,
    input  logic [2:0]         in_flags,

    output logic               pt_valid,
    output logic [15:0]        pt_x,
    output logic [15:0]        pt_y,
    output logic [15:0]        pt_theta,
    output logic [15:0]        pt_phi,
    output logic [2:0]         pt_flags
);

    // -----------------------------------------------------------------------
    // Entry slot check
    // -----------------------------------------------------------------------
    // A copy of the generator's slot count, from the same reset.  Points are
    // issued in slot 0 and leave the generator's output registers two cycles
    // later, so every point must arrive in slot 2.  Only the assertion reads
    // the count, so synthesis leaves no cells of it.
    localparam logic [1:0] ENTRY_SLOT = 2'd2;

    logic [1:0] slot;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 2'd0;
        end else if (slot == 2'd2) begin
            slot <= 2'd0;
        end else begin
            slot <= slot + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset && in_valid) begin
            assert (slot == ENTRY_SLOT);
        end
    end

    // -----------------------------------------------------------------------
    // Azimuth pre-rotation
    // -----------------------------------------------------------------------
    // Both vectoring angles start at 8, the rounding term of rsh(a, 4).
    logic               azimuth_clk;
    logic               azimuth_valid;
    logic [22:0]        azimuth_x;
    logic signed [22:0] azimuth_y;
    logic               azimuth_turn;
    logic signed [19:0] azimuth_z;
    logic [2:0]         azimuth_flags;

    stch_clock_gate u_gate_azimuth (
        .clk         (clk),
        .enable      (in_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (azimuth_clk)
    );

    always_ff @(posedge azimuth_clk) begin
        if (in_x[19]) begin
            azimuth_x <= 23'(-(21'(in_x))) << 2;
            azimuth_y <= 23'(-(21'(in_y))) << 2;
        end else begin
            azimuth_x <= 23'(in_x) << 2;
            azimuth_y <= 23'(in_y) << 2;
        end
        azimuth_turn  <= in_x[19];
        azimuth_z     <= in_z;
        azimuth_flags <= in_flags;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            azimuth_valid <= 1'b0;
        end else begin
            azimuth_valid <= in_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Azimuth vectoring
    // -----------------------------------------------------------------------
    logic               rho_valid;
    logic [22:0]        rho;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0]        phi_angle;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] rho_z;
    logic [2:0]         rho_flags;

    stch_cordic_vector #(
        .X_WIDTH    (23),
        .Y_WIDTH    (23),
        .Y_BOUND    (25),
        .A_WIDTH    (20),
        .ANGLE_BASE (8),
        .ANGLE_TURN (1 << 19),
        .SIDE_WIDTH (23)
    ) u_azimuth (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (azimuth_valid),
        .in_x      (azimuth_x),
        .in_y      (azimuth_y),
        .in_turn   (azimuth_turn),
        .in_side   ({azimuth_z, azimuth_flags}),
        .out_valid (rho_valid),
        .out_x     (rho),
        .out_angle (phi_angle),
        .out_side  ({rho_z, rho_flags})
    );

    // -----------------------------------------------------------------------
    // Off-axis pre-rotation
    // -----------------------------------------------------------------------
    logic               axis_clk;
    logic               axis_valid;
    logic [23:0]        axis_x;
    logic signed [23:0] axis_y;
    logic               axis_turn;
    logic [15:0]        axis_phi;
    logic [2:0]         axis_flags;

    stch_clock_gate u_gate_axis (
        .clk         (clk),
        .enable      (rho_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (axis_clk)
    );

    always_ff @(posedge axis_clk) begin
        if (rho_z[19]) begin
            axis_x <= 24'(rho);
            axis_y <= 24'(-(21'(rho_z))) << 2;
        end else begin
            axis_x <= 24'(rho_z) << 2;
            axis_y <= 24'(rho);
        end
        axis_turn  <= rho_z[19];
        axis_phi   <= phi_angle[19:4];
        axis_flags <= rho_flags;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            axis_valid <= 1'b0;
        end else begin
            axis_valid <= rho_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Off-axis vectoring
    // -----------------------------------------------------------------------
    logic               theta_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0]        theta_angle;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        theta;
    logic [15:0]        theta_phi;
    logic [2:0]         theta_flags;

    /* verilator lint_off PINCONNECTEMPTY */
    stch_cordic_vector #(
        .X_WIDTH    (24),
        .Y_WIDTH    (24),
        .Y_BOUND    (26),
        .A_WIDTH    (21),
        .ANGLE_BASE (8),
        .ANGLE_TURN  (1 << 18),
        .ANGLE_LIMIT (1 << 19),
        .SIDE_WIDTH  (19)
    ) u_axis (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (axis_valid),
        .in_x      (axis_x),
        .in_y      (axis_y),
        .in_turn   (axis_turn),
        .in_side   ({axis_phi, axis_flags}),
        .out_valid (theta_valid),
        .out_x     (),
        .out_angle (theta_angle),
        .out_side  ({theta_phi, theta_flags})
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // the clamped angle holds the +8 of rsh(a, 4), so theta is bits 19:4
    assign theta = theta_angle[19:4];

    // -----------------------------------------------------------------------
    // Lens polynomial
    // -----------------------------------------------------------------------
    logic               radius_valid;
    logic signed [18:0] radius;
    logic [15:0]        radius_theta;
    logic [15:0]        radius_phi;
    logic [2:0]         radius_flags;

    stch_lens_poly #(
        .SIDE_WIDTH (19)
    ) u_poly (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .k1         (k1),
        .k3         (k3),
        .k5         (k5),
        .k7         (k7),
        .in_valid   (theta_valid),
        .in_theta   (theta),
        .in_side    ({theta_phi, theta_flags}),
        .out_valid  (radius_valid),
        .out_radius (radius),
        .out_theta  (radius_theta),
        .out_side   ({radius_phi, radius_flags})
    );

    // -----------------------------------------------------------------------
    // Rotation to sensor offsets
    // -----------------------------------------------------------------------
    logic               offset_valid;
    logic signed [21:0] offset_x;
    logic signed [21:0] offset_y;
    logic [15:0]        offset_theta;
    logic [15:0]        offset_phi;
    logic [2:0]         offset_flags;

    stch_cordic_rotate #(
        .R_WIDTH    (19),
        .XY_WIDTH   (22),
        .SIDE_WIDTH (35)
    ) u_rotate (
        .clk       (clk),
        .reset     (reset),
        .scan_en   (scan_en),
        .in_valid  (radius_valid),
        .in_radius (radius),
        .in_phi    (radius_phi),
        .in_side   ({radius_theta, radius_phi, radius_flags}),
        .out_valid (offset_valid),
        .out_x     (offset_x),
        .out_y     (offset_y),
        .out_side  ({offset_theta, offset_phi, offset_flags})
    );

    // -----------------------------------------------------------------------
    // Centre add
    // -----------------------------------------------------------------------
    // CENTER + rsh(v, 2) is (4 * CENTER + 2 + v) >>> 2.
    logic               sum_clk;
    logic               sum_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] sum_x;
    logic signed [23:0] sum_y;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]        sum_theta;
    logic [15:0]        sum_phi;
    logic [2:0]         sum_flags;

    assign sum_x = 24'({center_x, 2'b10}) + 24'(offset_x);
    assign sum_y = 24'({center_y, 2'b10}) + 24'(offset_y);

    stch_clock_gate u_gate_sum (
        .clk         (clk),
        .enable      (offset_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    logic signed [21:0] point_x;
    logic signed [21:0] point_y;

    always_ff @(posedge sum_clk) begin
        point_x   <= sum_x[23:2];
        point_y   <= sum_y[23:2];
        sum_theta <= offset_theta;
        sum_phi   <= offset_phi;
        sum_flags <= offset_flags;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= offset_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Frame clamp
    // -----------------------------------------------------------------------
    // The upper limit 32 * (8 * FRAME - 1) - 1 is 256 * FRAME - 33.
    logic signed [21:0] limit_x;
    logic signed [21:0] limit_y;
    logic [15:0]        clamp_x;
    logic [15:0]        clamp_y;
    logic               point_clk;

    assign limit_x = 22'({frame_w, 8'h00}) - 22'sd33;
    assign limit_y = 22'({frame_h, 8'h00}) - 22'sd33;

    always_comb begin
        if (point_x < 0) begin
            clamp_x = 16'd0;
        end else if (point_x > limit_x) begin
            clamp_x = limit_x[15:0];
        end else begin
            clamp_x = point_x[15:0];
        end

        if (point_y < 0) begin
            clamp_y = 16'd0;
        end else if (point_y > limit_y) begin
            clamp_y = limit_y[15:0];
        end else begin
            clamp_y = point_y[15:0];
        end
    end

    stch_clock_gate u_gate_point (
        .clk         (clk),
        .enable      (sum_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk) begin
        pt_x     <= clamp_x;
        pt_y     <= clamp_y;
        pt_theta <= sum_theta;
        pt_phi   <= sum_phi;
        pt_flags <= sum_flags;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pt_valid <= 1'b0;
        end else begin
            pt_valid <= sum_valid;
        end
    end

endmodule
