// ===========================================================================
// stch.sv : stitching engine top level
// ===========================================================================
module stch (
    // clocks, resets and test
    input  logic         core_clk,
    input  logic         cfg_clk,
    input  logic         core_rst_n,
    input  logic         cfg_rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    // The scan flow stitches the chains onto these ports later.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    // AXI4 read master
    output logic [31:0]  axi_rd_araddr,
    output logic [7:0]   axi_rd_arlen,
    output logic [2:0]   axi_rd_arsize,
    output logic [1:0]   axi_rd_arburst,
    output logic         axi_rd_arvalid,
    input  logic         axi_rd_arready,
    input  logic [127:0] axi_rd_rdata,
    input  logic [1:0]   axi_rd_rresp,
    // Bursts are framed by counting 16 beats.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         axi_rd_rlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         axi_rd_rvalid,
    output logic         axi_rd_rready,

    // AXI4 write master
    output logic [31:0]  axi_wr_awaddr,
    output logic [7:0]   axi_wr_awlen,
    output logic [2:0]   axi_wr_awsize,
    output logic [1:0]   axi_wr_awburst,
    output logic         axi_wr_awvalid,
    input  logic         axi_wr_awready,
    output logic [127:0] axi_wr_wdata,
    output logic [15:0]  axi_wr_wstrb,
    output logic         axi_wr_wlast,
    output logic         axi_wr_wvalid,
    input  logic         axi_wr_wready,
    input  logic [1:0]   axi_wr_bresp,
    input  logic         axi_wr_bvalid,
    output logic         axi_wr_bready,

    // register port
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    output logic         cfg_irq
);

    localparam int W = 8;

    assign scan_out = 8'd0;

    // =======================================================================
    // Resets
    // =======================================================================
    logic core_reset;
    logic core_reset_n_async;
    logic cfg_reset;
    logic cfg_reset_n_async;

    stch_reset_sync u_core_reset (
        .clk           (core_clk),
        .rst_n_in      (core_rst_n),
        .test_mode     (test_mode),
        .reset_n_async (core_reset_n_async),
        .reset         (core_reset)
    );

    stch_reset_sync u_cfg_reset (
        .clk           (cfg_clk),
        .rst_n_in      (cfg_rst_n),
        .test_mode     (test_mode),
        .reset_n_async (cfg_reset_n_async),
        .reset         (cfg_reset)
    );

    // =======================================================================
    // Register port and register bank
    // =======================================================================
    logic        xfer_req;
    logic        xfer_we;
    logic [7:0]  xfer_addr;
    logic [31:0] xfer_wdata;
    logic        xfer_ack;
    logic [31:0] xfer_rdata;
    logic        irq_level;

    stch_cfg_port u_cfg_port (
        .cfg_clk            (cfg_clk),
        .cfg_reset          (cfg_reset),
        .cfg_reset_n_async  (cfg_reset_n_async),
        .scan_en            (scan_en),
        .core_reset_n_async (core_reset_n_async),
        .cfg_req            (cfg_req),
        .cfg_we             (cfg_we),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata),
        .cfg_irq            (cfg_irq),
        .xfer_req           (xfer_req),
        .xfer_we            (xfer_we),
        .xfer_addr          (xfer_addr),
        .xfer_wdata         (xfer_wdata),
        .xfer_ack           (xfer_ack),
        .xfer_rdata         (xfer_rdata),
        .irq_level          (irq_level)
    );

    // job control
    logic        job_start;
    logic [1:0]  job_mode;
    logic        face_done;
    logic        ring_done;
    logic        solve_done;
    logic        rd_error;
    logic        wr_error;
    logic        gain_we;
    logic [11:0] gain0_new;
    logic [11:0] gain1_new;
    logic [23:0] sum0;
    logic [23:0] sum1;
    logic [13:0] sum_count;
    logic        offset_reg_we;
    logic [5:0]  offset_reg_addr;
    logic [31:0] offset_reg_wdata;
    logic [31:0] offset_reg_rdata;

    // job parameters
    logic [7:0]  face_blocks_x;
    logic [7:0]  face_blocks_y;
    logic [7:0]  frame_w;
    logic [7:0]  frame_h;
    logic [31:0] out_base;
    logic [31:0] out_stride;
    logic [3:0]  ring_segment;
    logic [15:0] ring_theta0;
    logic [15:0] ring_step;
    logic [15:0] feather;
    logic [29:0] fill;
    logic [7:0]  loop_gain;
    logic [11:0] gain0;
    logic [11:0] gain1;

    logic [31:0] frame_base_l0;
    logic [15:0] center_x_l0;
    logic [15:0] center_y_l0;
    logic [15:0] theta_max_l0;
    logic [17:0] k1_l0;
    logic [17:0] k3_l0;
    logic [17:0] k5_l0;
    logic [17:0] k7_l0;
    logic [31:0] origin_x_l0;
    logic [31:0] origin_y_l0;
    logic [31:0] origin_z_l0;
    logic [31:0] step_u_x_l0;
    logic [31:0] step_u_y_l0;
    logic [31:0] step_u_z_l0;
    logic [31:0] step_v_x_l0;
    logic [31:0] step_v_y_l0;
    logic [31:0] step_v_z_l0;

    logic [31:0] frame_base_l1;
    logic [15:0] center_x_l1;
    logic [15:0] center_y_l1;
    logic [15:0] theta_max_l1;
    logic [17:0] k1_l1;
    logic [17:0] k3_l1;
    logic [17:0] k5_l1;
    logic [17:0] k7_l1;
    logic [31:0] origin_x_l1;
    logic [31:0] origin_y_l1;
    logic [31:0] origin_z_l1;
    logic [31:0] step_u_x_l1;
    logic [31:0] step_u_y_l1;
    logic [31:0] step_u_z_l1;
    logic [31:0] step_v_x_l1;
    logic [31:0] step_v_y_l1;
    logic [31:0] step_v_z_l1;

    stch_reg_bank u_reg_bank (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .xfer_req         (xfer_req),
        .xfer_we          (xfer_we),
        .xfer_addr        (xfer_addr),
        .xfer_wdata       (xfer_wdata),
        .xfer_ack         (xfer_ack),
        .xfer_rdata       (xfer_rdata),
        .irq_level        (irq_level),
        .job_start        (job_start),
        .job_mode         (job_mode),
        .face_done        (face_done),
        .ring_done        (ring_done),
        .solve_done       (solve_done),
        .rd_error         (rd_error),
        .wr_error         (wr_error),
        .gain_we          (gain_we),
        .gain0_new        (gain0_new),
        .gain1_new        (gain1_new),
        .sum0             (sum0),
        .sum1             (sum1),
        .sum_count        (sum_count),
        .offset_reg_we    (offset_reg_we),
        .offset_reg_addr  (offset_reg_addr),
        .offset_reg_wdata (offset_reg_wdata),
        .offset_reg_rdata (offset_reg_rdata),
        .face_blocks_x    (face_blocks_x),
        .face_blocks_y    (face_blocks_y),
        .frame_w          (frame_w),
        .frame_h          (frame_h),
        .out_base         (out_base),
        .out_stride       (out_stride),
        .ring_segment     (ring_segment),
        .ring_theta0      (ring_theta0),
        .ring_step        (ring_step),
        .feather          (feather),
        .fill             (fill),
        .loop_gain        (loop_gain),
        .gain0            (gain0),
        .gain1            (gain1),
        .frame_base_l0    (frame_base_l0),
        .center_x_l0      (center_x_l0),
        .center_y_l0      (center_y_l0),
        .theta_max_l0     (theta_max_l0),
        .k1_l0            (k1_l0),
        .k3_l0            (k3_l0),
        .k5_l0            (k5_l0),
        .k7_l0            (k7_l0),
        .origin_x_l0      (origin_x_l0),
        .origin_y_l0      (origin_y_l0),
        .origin_z_l0      (origin_z_l0),
        .step_u_x_l0      (step_u_x_l0),
        .step_u_y_l0      (step_u_y_l0),
        .step_u_z_l0      (step_u_z_l0),
        .step_v_x_l0      (step_v_x_l0),
        .step_v_y_l0      (step_v_y_l0),
        .step_v_z_l0      (step_v_z_l0),
        .frame_base_l1    (frame_base_l1),
        .center_x_l1      (center_x_l1),
        .center_y_l1      (center_y_l1),
        .theta_max_l1     (theta_max_l1),
        .k1_l1            (k1_l1),
        .k3_l1            (k3_l1),
        .k5_l1            (k5_l1),
        .k7_l1            (k7_l1),
        .origin_x_l1      (origin_x_l1),
        .origin_y_l1      (origin_y_l1),
        .origin_z_l1      (origin_z_l1),
        .step_u_x_l1      (step_u_x_l1),
        .step_u_y_l1      (step_u_y_l1),
        .step_u_z_l1      (step_u_z_l1),
        .step_v_x_l1      (step_v_x_l1),
        .step_v_y_l1      (step_v_y_l1),
        .step_v_z_l1      (step_v_z_l1)
    );

    // =======================================================================
    // Direction generator and mapping pipelines
    // =======================================================================
    logic        gen_valid;
    logic [19:0] gen_x_l0;
    logic [19:0] gen_y_l0;
    logic [19:0] gen_z_l0;
    logic [19:0] gen_x_l1;
    logic [19:0] gen_y_l1;
    logic [19:0] gen_z_l1;
    logic [2:0]  gen_flags;
    logic        point_credit_l0;
    logic        point_credit_l1;

    // Ring and face jobs end at the cost unit and the packer.
    /* verilator lint_off PINCONNECTEMPTY */
    stch_dir_gen u_dir_gen (
        .clk             (core_clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .job_start       (job_start),
        .job_mode        (job_mode),
        .face_blocks_x   (face_blocks_x),
        .face_blocks_y   (face_blocks_y),
        .origin_x_l0     (origin_x_l0),
        .origin_y_l0     (origin_y_l0),
        .origin_z_l0     (origin_z_l0),
        .step_u_x_l0     (step_u_x_l0),
        .step_u_y_l0     (step_u_y_l0),
        .step_u_z_l0     (step_u_z_l0),
        .step_v_x_l0     (step_v_x_l0),
        .step_v_y_l0     (step_v_y_l0),
        .step_v_z_l0     (step_v_z_l0),
        .origin_x_l1     (origin_x_l1),
        .origin_y_l1     (origin_y_l1),
        .origin_z_l1     (origin_z_l1),
        .step_u_x_l1     (step_u_x_l1),
        .step_u_y_l1     (step_u_y_l1),
        .step_u_z_l1     (step_u_z_l1),
        .step_v_x_l1     (step_v_x_l1),
        .step_v_y_l1     (step_v_y_l1),
        .step_v_z_l1     (step_v_z_l1),
        .point_credit_l0 (point_credit_l0),
        .point_credit_l1 (point_credit_l1),
        .gen_valid       (gen_valid),
        .gen_x_l0        (gen_x_l0),
        .gen_y_l0        (gen_y_l0),
        .gen_z_l0        (gen_z_l0),
        .gen_x_l1        (gen_x_l1),
        .gen_y_l1        (gen_y_l1),
        .gen_z_l1        (gen_z_l1),
        .gen_flags       (gen_flags),
        .gen_done        ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic        pt_valid_l0;
    logic [15:0] pt_x_l0;
    logic [15:0] pt_y_l0;
    logic [15:0] pt_theta_l0;
    logic [15:0] pt_phi_l0;
    logic [2:0]  pt_flags_l0;

    stch_map_pipe u_map_l0 (
        .clk      (core_clk),
        .reset    (core_reset),
        .scan_en  (scan_en),
        .center_x (center_x_l0),
        .center_y (center_y_l0),
        .k1       (k1_l0),
        .k3       (k3_l0),
        .k5       (k5_l0),
        .k7       (k7_l0),
        .frame_w  (frame_w),
        .frame_h  (frame_h),
        .in_valid (gen_valid),
        .in_x     (gen_x_l0),
        .in_y     (gen_y_l0),
        .in_z     (gen_z_l0),
        .in_flags (gen_flags),
        .pt_valid (pt_valid_l0),
        .pt_x     (pt_x_l0),
        .pt_y     (pt_y_l0),
        .pt_theta (pt_theta_l0),
        .pt_phi   (pt_phi_l0),
        .pt_flags (pt_flags_l0)
    );

    logic        pt_valid_l1;
    logic [15:0] pt_x_l1;
    logic [15:0] pt_y_l1;
    logic [15:0] pt_theta_l1;
    logic [15:0] pt_phi_l1;
    logic [2:0]  pt_flags_l1;

    stch_map_pipe u_map_l1 (
        .clk      (core_clk),
        .reset    (core_reset),
        .scan_en  (scan_en),
        .center_x (center_x_l1),
        .center_y (center_y_l1),
        .k1       (k1_l1),
        .k3       (k3_l1),
        .k5       (k5_l1),
        .k7       (k7_l1),
        .frame_w  (frame_w),
        .frame_h  (frame_h),
        .in_valid (gen_valid),
        .in_x     (gen_x_l1),
        .in_y     (gen_y_l1),
        .in_z     (gen_z_l1),
        .in_flags (gen_flags),
        .pt_valid (pt_valid_l1),
        .pt_x     (pt_x_l1),
        .pt_y     (pt_y_l1),
        .pt_theta (pt_theta_l1),
        .pt_phi   (pt_phi_l1),
        .pt_flags (pt_flags_l1)
    );

    // =======================================================================
    // Point buffers and tag stages
    // =======================================================================
    logic        point_valid_l0;
    logic        point_ready_l0;
    logic [15:0] point_x_l0;
    logic [15:0] point_y_l0;
    logic [15:0] point_theta_l0;
    logic [15:0] point_phi_l0;
    logic [2:0]  point_flags_l0;

    stch_point_fifo u_point_fifo_l0 (
        .clk          (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .pt_valid     (pt_valid_l0),
        .pt_x         (pt_x_l0),
        .pt_y         (pt_y_l0),
        .pt_theta     (pt_theta_l0),
        .pt_phi       (pt_phi_l0),
        .pt_flags     (pt_flags_l0),
        .point_valid  (point_valid_l0),
        .point_ready  (point_ready_l0),
        .point_x      (point_x_l0),
        .point_y      (point_y_l0),
        .point_theta  (point_theta_l0),
        .point_phi    (point_phi_l0),
        .point_flags  (point_flags_l0),
        .point_credit (point_credit_l0)
    );

    logic        point_valid_l1;
    logic        point_ready_l1;
    logic [15:0] point_x_l1;
    logic [15:0] point_y_l1;
    logic [15:0] point_theta_l1;
    logic [15:0] point_phi_l1;
    logic [2:0]  point_flags_l1;

    stch_point_fifo u_point_fifo_l1 (
        .clk          (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .pt_valid     (pt_valid_l1),
        .pt_x         (pt_x_l1),
        .pt_y         (pt_y_l1),
        .pt_theta     (pt_theta_l1),
        .pt_phi       (pt_phi_l1),
        .pt_flags     (pt_flags_l1),
        .point_valid  (point_valid_l1),
        .point_ready  (point_ready_l1),
        .point_x      (point_x_l1),
        .point_y      (point_y_l1),
        .point_theta  (point_theta_l1),
        .point_phi    (point_phi_l1),
        .point_flags  (point_flags_l1),
        .point_credit (point_credit_l1)
    );

    logic        span_valid_l0;
    logic        span_ready_l0;
    logic [63:0] span_start_l0;
    logic [63:0] span_end_l0;
    logic [5:0]  span_flags_l0;
    logic        req_valid_l0;
    logic        req_ready_l0;
    logic [7:0]  req_tx_l0;
    logic [7:0]  req_ty_l0;
    logic [4:0]  req_slot_l0;
    logic        fill_done_l0;
    logic [4:0]  fill_done_slot_l0;
    logic [31:0] slot_valid_l0;
    logic        release_valid_l0;
    logic [7:0]  release_tx0_l0;
    logic [7:0]  release_tx1_l0;
    logic [7:0]  release_ty0_l0;
    logic [7:0]  release_ty1_l0;

    stch_tag_stage u_tag_l0 (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .job_start      (job_start),
        .frame_h        (frame_h),
        .theta_max      (theta_max_l0),
        .point_valid    (point_valid_l0),
        .point_ready    (point_ready_l0),
        .point_x        (point_x_l0),
        .point_y        (point_y_l0),
        .point_theta    (point_theta_l0),
        .point_phi      (point_phi_l0),
        .point_flags    (point_flags_l0),
        .span_valid     (span_valid_l0),
        .span_ready     (span_ready_l0),
        .span_start     (span_start_l0),
        .span_end       (span_end_l0),
        .span_flags     (span_flags_l0),
        .req_valid      (req_valid_l0),
        .req_ready      (req_ready_l0),
        .req_tx         (req_tx_l0),
        .req_ty         (req_ty_l0),
        .req_slot       (req_slot_l0),
        .fill_done      (fill_done_l0),
        .fill_done_slot (fill_done_slot_l0),
        .slot_valid     (slot_valid_l0),
        .release_valid  (release_valid_l0),
        .release_tx0    (release_tx0_l0),
        .release_tx1    (release_tx1_l0),
        .release_ty0    (release_ty0_l0),
        .release_ty1    (release_ty1_l0)
    );

    logic        span_valid_l1;
    logic        span_ready_l1;
    logic [63:0] span_start_l1;
    logic [63:0] span_end_l1;
    logic [5:0]  span_flags_l1;
    logic        req_valid_l1;
    logic        req_ready_l1;
    logic [7:0]  req_tx_l1;
    logic [7:0]  req_ty_l1;
    logic [4:0]  req_slot_l1;
    logic        fill_done_l1;
    logic [4:0]  fill_done_slot_l1;
    logic [31:0] slot_valid_l1;
    logic        release_valid_l1;
    logic [7:0]  release_tx0_l1;
    logic [7:0]  release_tx1_l1;
    logic [7:0]  release_ty0_l1;
    logic [7:0]  release_ty1_l1;

    stch_tag_stage u_tag_l1 (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .job_start      (job_start),
        .frame_h        (frame_h),
        .theta_max      (theta_max_l1),
        .point_valid    (point_valid_l1),
        .point_ready    (point_ready_l1),
        .point_x        (point_x_l1),
        .point_y        (point_y_l1),
        .point_theta    (point_theta_l1),
        .point_phi      (point_phi_l1),
        .point_flags    (point_flags_l1),
        .span_valid     (span_valid_l1),
        .span_ready     (span_ready_l1),
        .span_start     (span_start_l1),
        .span_end       (span_end_l1),
        .span_flags     (span_flags_l1),
        .req_valid      (req_valid_l1),
        .req_ready      (req_ready_l1),
        .req_tx         (req_tx_l1),
        .req_ty         (req_ty_l1),
        .req_slot       (req_slot_l1),
        .fill_done      (fill_done_l1),
        .fill_done_slot (fill_done_slot_l1),
        .slot_valid     (slot_valid_l1),
        .release_valid  (release_valid_l1),
        .release_tx0    (release_tx0_l1),
        .release_tx1    (release_tx1_l1),
        .release_ty0    (release_ty0_l1),
        .release_ty1    (release_ty1_l1)
    );

    // =======================================================================
    // Tile fetcher and tile caches
    // =======================================================================
    logic         arvalid_q;
    logic         rready_q;
    logic         fill_valid_l0;
    logic         fill_ready_l0;
    logic         fill_valid_l1;
    logic         fill_ready_l1;
    logic [127:0] fill_data;
    logic [4:0]   fill_slot;
    logic [3:0]   fill_beat;

    stch_fetch u_fetch (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .frame_w        (frame_w),
        .frame_base_l0  (frame_base_l0),
        .frame_base_l1  (frame_base_l1),
        .req_valid_l0   (req_valid_l0),
        .req_ready_l0   (req_ready_l0),
        .req_tx_l0      (req_tx_l0),
        .req_ty_l0      (req_ty_l0),
        .req_slot_l0    (req_slot_l0),
        .req_valid_l1   (req_valid_l1),
        .req_ready_l1   (req_ready_l1),
        .req_tx_l1      (req_tx_l1),
        .req_ty_l1      (req_ty_l1),
        .req_slot_l1    (req_slot_l1),
        .axi_rd_araddr  (axi_rd_araddr),
        .axi_rd_arlen   (axi_rd_arlen),
        .axi_rd_arsize  (axi_rd_arsize),
        .axi_rd_arburst (axi_rd_arburst),
        .arvalid_q      (arvalid_q),
        .axi_rd_arready (axi_rd_arready),
        .axi_rd_rdata   (axi_rd_rdata),
        .axi_rd_rresp   (axi_rd_rresp),
        .axi_rd_rvalid  (axi_rd_rvalid),
        .rready_q       (rready_q),
        .fill_valid_l0  (fill_valid_l0),
        .fill_ready_l0  (fill_ready_l0),
        .fill_valid_l1  (fill_valid_l1),
        .fill_ready_l1  (fill_ready_l1),
        .fill_data      (fill_data),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .rd_error       (rd_error)
    );

    // handshake outputs fall as soon as the core reset is asserted
    assign axi_rd_arvalid = arvalid_q && core_reset_n_async;
    assign axi_rd_rready  = rready_q && core_reset_n_async;

    logic         load_valid_l0;
    logic [10:0]  load_col_l0;
    logic [10:0]  load_base_l0;
    logic [3:0]   load_slot_l0;
    logic         col_valid_l0;
    logic [3:0]   col_slot_l0;
    logic [119:0] col_data_l0;

    stch_tile_cache u_cache_l0 (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .fill_valid     (fill_valid_l0),
        .fill_ready     (fill_ready_l0),
        .fill_data      (fill_data),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .fill_done      (fill_done_l0),
        .fill_done_slot (fill_done_slot_l0),
        .load_valid     (load_valid_l0),
        .load_col       (load_col_l0),
        .load_base      (load_base_l0),
        .load_slot      (load_slot_l0),
        .col_valid      (col_valid_l0),
        .col_slot       (col_slot_l0),
        .col_data       (col_data_l0)
    );

    logic         load_valid_l1;
    logic [10:0]  load_col_l1;
    logic [10:0]  load_base_l1;
    logic [3:0]   load_slot_l1;
    logic         col_valid_l1;
    logic [3:0]   col_slot_l1;
    logic [119:0] col_data_l1;

    stch_tile_cache u_cache_l1 (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .fill_valid     (fill_valid_l1),
        .fill_ready     (fill_ready_l1),
        .fill_data      (fill_data),
        .fill_slot      (fill_slot),
        .fill_beat      (fill_beat),
        .fill_done      (fill_done_l1),
        .fill_done_slot (fill_done_slot_l1),
        .load_valid     (load_valid_l1),
        .load_col       (load_col_l1),
        .load_base      (load_base_l1),
        .load_slot      (load_slot_l1),
        .col_valid      (col_valid_l1),
        .col_slot       (col_slot_l1),
        .col_data       (col_data_l1)
    );

    // =======================================================================
    // Lookahead queues and interpolators
    // =======================================================================
    logic        queue_valid_l0;
    logic        queue_ready_l0;
    logic [63:0] queue_start_l0;
    logic [63:0] queue_end_l0;
    logic [5:0]  queue_flags_l0;

    stch_span_queue u_queue_l0 (
        .clk         (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .span_valid  (span_valid_l0),
        .span_ready  (span_ready_l0),
        .span_start  (span_start_l0),
        .span_end    (span_end_l0),
        .span_flags  (span_flags_l0),
        .queue_valid (queue_valid_l0),
        .queue_ready (queue_ready_l0),
        .queue_start (queue_start_l0),
        .queue_end   (queue_end_l0),
        .queue_flags (queue_flags_l0)
    );

    logic        queue_valid_l1;
    logic        queue_ready_l1;
    logic [63:0] queue_start_l1;
    logic [63:0] queue_end_l1;
    logic [5:0]  queue_flags_l1;

    stch_span_queue u_queue_l1 (
        .clk         (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .span_valid  (span_valid_l1),
        .span_ready  (span_ready_l1),
        .span_start  (span_start_l1),
        .span_end    (span_end_l1),
        .span_flags  (span_flags_l1),
        .queue_valid (queue_valid_l1),
        .queue_ready (queue_ready_l1),
        .queue_start (queue_start_l1),
        .queue_end   (queue_end_l1),
        .queue_flags (queue_flags_l1)
    );

    logic        tx_valid_l0;
    logic        tx_ready_l0;
    logic [15:0] tx_x_l0;
    logic [15:0] tx_y_l0;
    logic [15:0] tx_theta_l0;
    logic [15:0] tx_phi_l0;
    logic [3:0]  tx_flags_l0;

    stch_interp u_interp_l0 (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .span_valid (queue_valid_l0),
        .span_ready (queue_ready_l0),
        .span_start (queue_start_l0),
        .span_end   (queue_end_l0),
        .span_flags (queue_flags_l0),
        .tx_valid   (tx_valid_l0),
        .tx_ready   (tx_ready_l0),
        .tx_x       (tx_x_l0),
        .tx_y       (tx_y_l0),
        .tx_theta   (tx_theta_l0),
        .tx_phi     (tx_phi_l0),
        .tx_flags   (tx_flags_l0)
    );

    logic        tx_valid_l1;
    logic        tx_ready_l1;
    logic [15:0] tx_x_l1;
    logic [15:0] tx_y_l1;
    logic [15:0] tx_theta_l1;
    logic [15:0] tx_phi_l1;
    logic [3:0]  tx_flags_l1;

    stch_interp u_interp_l1 (
        .clk        (core_clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .span_valid (queue_valid_l1),
        .span_ready (queue_ready_l1),
        .span_start (queue_start_l1),
        .span_end   (queue_end_l1),
        .span_flags (queue_flags_l1),
        .tx_valid   (tx_valid_l1),
        .tx_ready   (tx_ready_l1),
        .tx_x       (tx_x_l1),
        .tx_y       (tx_y_l1),
        .tx_theta   (tx_theta_l1),
        .tx_phi     (tx_phi_l1),
        .tx_flags   (tx_flags_l1)
    );

    // =======================================================================
    // Window controllers, texel register file and bilinear filters
    // =======================================================================
    // Lens 0 carries {theta, phi, last, ring} to the join, lens 1
    // {theta, last, ring}.
    localparam int SIDE_L0 = 34;
    localparam int SIDE_L1 = 18;

    logic               rd_valid_l0;
    logic [5:0]         rd_addr_l0_p00;
    logic [5:0]         rd_addr_l0_p10;
    logic [5:0]         rd_addr_l0_p01;
    logic [5:0]         rd_addr_l0_p11;
    logic [4:0]         fx_l0;
    logic [4:0]         fy_l0;
    logic [SIDE_L0-1:0] side_l0;
    logic               join_credit_l0;

    stch_window_ctrl #(
        .W          (W),
        .SIDE_WIDTH (SIDE_L0)
    ) u_window_l0 (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .job_start     (job_start),
        .frame_h       (frame_h),
        .tx_valid      (tx_valid_l0),
        .tx_ready      (tx_ready_l0),
        .tx_x          (tx_x_l0),
        .tx_y          (tx_y_l0),
        .tx_theta      (tx_theta_l0),
        .tx_phi        (tx_phi_l0),
        .tx_flags      (tx_flags_l0),
        .slot_valid    (slot_valid_l0),
        .release_valid (release_valid_l0),
        .release_tx0   (release_tx0_l0),
        .release_tx1   (release_tx1_l0),
        .release_ty0   (release_ty0_l0),
        .release_ty1   (release_ty1_l0),
        .load_valid    (load_valid_l0),
        .load_col      (load_col_l0),
        .load_base     (load_base_l0),
        .load_slot     (load_slot_l0),
        .rd_valid      (rd_valid_l0),
        .rd_addr_p00   (rd_addr_l0_p00),
        .rd_addr_p10   (rd_addr_l0_p10),
        .rd_addr_p01   (rd_addr_l0_p01),
        .rd_addr_p11   (rd_addr_l0_p11),
        .fx            (fx_l0),
        .fy            (fy_l0),
        .side          (side_l0),
        .join_credit   (join_credit_l0)
    );

    logic               rd_valid_l1;
    logic [5:0]         rd_addr_l1_p00;
    logic [5:0]         rd_addr_l1_p10;
    logic [5:0]         rd_addr_l1_p01;
    logic [5:0]         rd_addr_l1_p11;
    logic [4:0]         fx_l1;
    logic [4:0]         fy_l1;
    logic [SIDE_L1-1:0] side_l1;
    logic               join_credit_l1;

    stch_window_ctrl #(
        .W          (W),
        .SIDE_WIDTH (SIDE_L1)
    ) u_window_l1 (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .job_start     (job_start),
        .frame_h       (frame_h),
        .tx_valid      (tx_valid_l1),
        .tx_ready      (tx_ready_l1),
        .tx_x          (tx_x_l1),
        .tx_y          (tx_y_l1),
        .tx_theta      (tx_theta_l1),
        .tx_phi        (tx_phi_l1),
        .tx_flags      (tx_flags_l1),
        .slot_valid    (slot_valid_l1),
        .release_valid (release_valid_l1),
        .release_tx0   (release_tx0_l1),
        .release_tx1   (release_tx1_l1),
        .release_ty0   (release_ty0_l1),
        .release_ty1   (release_ty1_l1),
        .load_valid    (load_valid_l1),
        .load_col      (load_col_l1),
        .load_base     (load_base_l1),
        .load_slot     (load_slot_l1),
        .rd_valid      (rd_valid_l1),
        .rd_addr_p00   (rd_addr_l1_p00),
        .rd_addr_p10   (rd_addr_l1_p10),
        .rd_addr_p01   (rd_addr_l1_p01),
        .rd_addr_p11   (rd_addr_l1_p11),
        .fx            (fx_l1),
        .fy            (fy_l1),
        .side          (side_l1),
        .join_credit   (join_credit_l1)
    );

    logic [29:0] rd_data_l0_p00;
    logic [29:0] rd_data_l0_p10;
    logic [29:0] rd_data_l0_p01;
    logic [29:0] rd_data_l0_p11;
    logic [29:0] rd_data_l1_p00;
    logic [29:0] rd_data_l1_p10;
    logic [29:0] rd_data_l1_p01;
    logic [29:0] rd_data_l1_p11;

    stch_texel_rf #(
        .W (W)
    ) u_texel_rf (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .wr_en_l0       (col_valid_l0),
        .wr_slot_l0     (col_slot_l0),
        .wr_data_l0     (col_data_l0),
        .wr_en_l1       (col_valid_l1),
        .wr_slot_l1     (col_slot_l1),
        .wr_data_l1     (col_data_l1),
        .rd_addr_l0_p00 (rd_addr_l0_p00),
        .rd_addr_l0_p10 (rd_addr_l0_p10),
        .rd_addr_l0_p01 (rd_addr_l0_p01),
        .rd_addr_l0_p11 (rd_addr_l0_p11),
        .rd_addr_l1_p00 (rd_addr_l1_p00),
        .rd_addr_l1_p10 (rd_addr_l1_p10),
        .rd_addr_l1_p01 (rd_addr_l1_p01),
        .rd_addr_l1_p11 (rd_addr_l1_p11),
        .rd_data_l0_p00 (rd_data_l0_p00),
        .rd_data_l0_p10 (rd_data_l0_p10),
        .rd_data_l0_p01 (rd_data_l0_p01),
        .rd_data_l0_p11 (rd_data_l0_p11),
        .rd_data_l1_p00 (rd_data_l1_p00),
        .rd_data_l1_p10 (rd_data_l1_p10),
        .rd_data_l1_p01 (rd_data_l1_p01),
        .rd_data_l1_p11 (rd_data_l1_p11)
    );

    logic               filt_valid_l0;
    logic [29:0]        filt_texel_l0;
    logic [SIDE_L0-1:0] filt_side_l0;

    stch_bilinear #(
        .SIDE_WIDTH (SIDE_L0)
    ) u_bilinear_l0 (
        .clk         (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .rd_valid    (rd_valid_l0),
        .rd_data_p00 (rd_data_l0_p00),
        .rd_data_p10 (rd_data_l0_p10),
        .rd_data_p01 (rd_data_l0_p01),
        .rd_data_p11 (rd_data_l0_p11),
        .fx          (fx_l0),
        .fy          (fy_l0),
        .side        (side_l0),
        .filt_valid  (filt_valid_l0),
        .filt_texel  (filt_texel_l0),
        .filt_side   (filt_side_l0)
    );

    logic               filt_valid_l1;
    logic [29:0]        filt_texel_l1;
    logic [SIDE_L1-1:0] filt_side_l1;

    stch_bilinear #(
        .SIDE_WIDTH (SIDE_L1)
    ) u_bilinear_l1 (
        .clk         (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .rd_valid    (rd_valid_l1),
        .rd_data_p00 (rd_data_l1_p00),
        .rd_data_p10 (rd_data_l1_p10),
        .rd_data_p01 (rd_data_l1_p01),
        .rd_data_p11 (rd_data_l1_p11),
        .fx          (fx_l1),
        .fy          (fy_l1),
        .side        (side_l1),
        .filt_valid  (filt_valid_l1),
        .filt_texel  (filt_texel_l1),
        .filt_side   (filt_side_l1)
    );

    // =======================================================================
    // Join, gain and blend, output packer
    // =======================================================================
    logic        join_valid;
    logic        join_ready;
    logic [29:0] join_texel_l0;
    logic [15:0] join_theta_l0;
    logic [7:0]  join_col;
    logic        join_last;
    logic        join_ring;
    logic [29:0] join_texel_l1;
    logic [15:0] join_theta_l1;

    stch_join u_join (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .filt_valid_l0  (filt_valid_l0),
        .filt_texel_l0  (filt_texel_l0),
        .filt_side_l0   (filt_side_l0),
        .filt_valid_l1  (filt_valid_l1),
        .filt_texel_l1  (filt_texel_l1),
        .filt_side_l1   (filt_side_l1),
        .join_credit_l0 (join_credit_l0),
        .join_credit_l1 (join_credit_l1),
        .join_valid     (join_valid),
        .join_ready     (join_ready),
        .join_texel_l0  (join_texel_l0),
        .join_theta_l0  (join_theta_l0),
        .join_col       (join_col),
        .join_last      (join_last),
        .join_ring      (join_ring),
        .join_texel_l1  (join_texel_l1),
        .join_theta_l1  (join_theta_l1)
    );

    logic [7:0]  blend_col;
    logic [4:0]  blend_offset;
    logic        pack_valid;
    logic [29:0] pack_texel;
    logic        pack_last;
    logic        pack_ready;
    logic        ring_valid;
    logic [9:0]  ring_luma0;
    logic [9:0]  ring_luma1;
    logic        ring_cover0;
    logic        ring_cover1;
    logic        ring_last;

    stch_gain_blend u_gain_blend (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .gain0         (gain0),
        .gain1         (gain1),
        .theta_max_l0  (theta_max_l0),
        .theta_max_l1  (theta_max_l1),
        .ring_theta0   (ring_theta0),
        .ring_step     (ring_step),
        .feather       (feather),
        .fill          (fill),
        .join_valid    (join_valid),
        .join_ready    (join_ready),
        .join_texel_l0 (join_texel_l0),
        .join_theta_l0 (join_theta_l0),
        .join_col      (join_col),
        .join_last     (join_last),
        .join_ring     (join_ring),
        .join_texel_l1 (join_texel_l1),
        .join_theta_l1 (join_theta_l1),
        .blend_col     (blend_col),
        .blend_offset  (blend_offset),
        .pack_valid    (pack_valid),
        .pack_texel    (pack_texel),
        .pack_last     (pack_last),
        .pack_ready    (pack_ready),
        .ring_valid    (ring_valid),
        .ring_luma0    (ring_luma0),
        .ring_luma1    (ring_luma1),
        .ring_cover0   (ring_cover0),
        .ring_cover1   (ring_cover1),
        .ring_last     (ring_last)
    );

    logic awvalid_q;
    logic wvalid_q;
    logic bready_q;

    stch_out_pack u_out_pack (
        .clk           (core_clk),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .job_start     (job_start),
        .face_blocks_x (face_blocks_x),
        .out_base      (out_base),
        .out_stride    (out_stride),
        .pack_valid    (pack_valid),
        .pack_texel    (pack_texel),
        .pack_last     (pack_last),
        .pack_ready    (pack_ready),
        .awaddr        (axi_wr_awaddr),
        .awlen         (axi_wr_awlen),
        .awsize        (axi_wr_awsize),
        .awburst       (axi_wr_awburst),
        .awvalid_q     (awvalid_q),
        .awready       (axi_wr_awready),
        .wdata         (axi_wr_wdata),
        .wstrb         (axi_wr_wstrb),
        .wlast         (axi_wr_wlast),
        .wvalid_q      (wvalid_q),
        .wready        (axi_wr_wready),
        .bresp         (axi_wr_bresp),
        .bvalid        (axi_wr_bvalid),
        .bready_q      (bready_q),
        .wr_error      (wr_error),
        .face_done     (face_done)
    );

    // handshake outputs fall as soon as the core reset is asserted
    assign axi_wr_awvalid = awvalid_q && core_reset_n_async;
    assign axi_wr_wvalid  = wvalid_q && core_reset_n_async;
    assign axi_wr_bready  = bready_q && core_reset_n_async;

    // =======================================================================
    // Seam pass
    // =======================================================================
    logic         cost_we;
    logic         cost_sel;
    logic [7:0]   cost_addr;
    logic [127:0] cost_wdata;

    stch_seam_cost u_seam_cost (
        .clk          (core_clk),
        .reset        (core_reset),
        .scan_en      (scan_en),
        .job_start    (job_start),
        .job_mode     (job_mode),
        .ring_segment (ring_segment),
        .ring_valid   (ring_valid),
        .ring_luma0   (ring_luma0),
        .ring_luma1   (ring_luma1),
        .ring_cover0  (ring_cover0),
        .ring_cover1  (ring_cover1),
        .ring_last    (ring_last),
        .cost_we      (cost_we),
        .cost_sel     (cost_sel),
        .cost_addr    (cost_addr),
        .cost_wdata   (cost_wdata),
        .sum0         (sum0),
        .sum1         (sum1),
        .sum_count    (sum_count),
        .ring_done    (ring_done)
    );

    logic        trace_we;
    logic [5:0]  trace_group;
    logic [19:0] trace_data;

    stch_seam_solve u_seam_solve (
        .clk         (core_clk),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .job_start   (job_start),
        .job_mode    (job_mode),
        .loop_gain   (loop_gain),
        .gain0       (gain0),
        .gain1       (gain1),
        .sum0        (sum0),
        .sum1        (sum1),
        .cost_we     (cost_we),
        .cost_sel    (cost_sel),
        .cost_addr   (cost_addr),
        .cost_wdata  (cost_wdata),
        .trace_we    (trace_we),
        .trace_group (trace_group),
        .trace_data  (trace_data),
        .gain_we     (gain_we),
        .gain0_new   (gain0_new),
        .gain1_new   (gain1_new),
        .solve_done  (solve_done)
    );

    stch_offset_table u_offset_table (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .blend_col        (blend_col),
        .blend_offset     (blend_offset),
        .trace_we         (trace_we),
        .trace_group      (trace_group),
        .trace_data       (trace_data),
        .offset_reg_we    (offset_reg_we),
        .offset_reg_addr  (offset_reg_addr),
        .offset_reg_wdata (offset_reg_wdata),
        .offset_reg_rdata (offset_reg_rdata)
    );

endmodule
