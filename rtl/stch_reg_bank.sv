// ===========================================================================
// stch_reg_bank.sv : job registers, control and status in core_clk
// ===========================================================================
module stch_reg_bank (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // crossing from the register port
    input  logic        xfer_req,
    input  logic        xfer_we,
    input  logic [7:0]  xfer_addr,
    input  logic [31:0] xfer_wdata,
    output logic        xfer_ack,
    output logic [31:0] xfer_rdata,
    output logic        irq_level,

    // job control
    output logic        job_start,
    output logic [1:0]  job_mode,
    input  logic        face_done,
    input  logic        ring_done,
    input  logic        solve_done,
    input  logic        rd_error,
    input  logic        wr_error,

    // seam results
    input  logic        gain_we,
    input  logic [11:0] gain0_new,
    input  logic [11:0] gain1_new,
    input  logic [23:0] sum0,
    input  logic [23:0] sum1,
    input  logic [13:0] sum_count,

    // offset table register port
    output logic        offset_reg_we,
    output logic [5:0]  offset_reg_addr,
    output logic [31:0] offset_reg_wdata,
    input  logic [31:0] offset_reg_rdata,

    // job parameters
    output logic [7:0]  face_blocks_x,
    output logic [7:0]  face_blocks_y,
    output logic [7:0]  frame_w,
    output logic [7:0]  frame_h,
    output logic [31:0] out_base,
    output logic [31:0] out_stride,
    output logic [3:0]  ring_segment,
    output logic [15:0] ring_theta0,
    output logic [15:0] ring_step,
    output logic [15:0] feather,
    output logic [29:0] fill,
    output logic [7:0]  loop_gain,
    output logic [11:0] gain0,
    output logic [11:0] gain1,

    // lens 0
    output logic [31:0] frame_base_l0,
    output logic [15:0] center_x_l0,
    output logic [15:0] center_y_l0,
    output logic [15:0] theta_max_l0,
    output logic [17:0] k1_l0,
    output logic [17:0] k3_l0,
    output logic [17:0] k5_l0,
    output logic [17:0] k7_l0,
    output logic [31:0] origin_x_l0,
    output logic [31:0] origin_y_l0,
    output logic [31:0] origin_z_l0,
    output logic [31:0] step_u_x_l0,
    output logic [31:0] step_u_y_l0,
    output logic [31:0] step_u_z_l0,
    output logic [31:0] step_v_x_l0,
    output logic [31:0] step_v_y_l0,
    output logic [31:0] step_v_z_l0,

    // lens 1
    output logic [31:0] frame_base_l1,
    output logic [15:0] center_x_l1,
    output logic [15:0] center_y_l1,
    output logic [15:0] theta_max_l1,
    output logic [17:0] k1_l1,
    output logic [17:0] k3_l1,
    output logic [17:0] k5_l1,
    output logic [17:0] k7_l1,
    output logic [31:0] origin_x_l1,
    output logic [31:0] origin_y_l1,
    output logic [31:0] origin_z_l1,
    output logic [31:0] step_u_x_l1,
    output logic [31:0] step_u_y_l1,
    output logic [31:0] step_u_z_l1,
    output logic [31:0] step_v_x_l1,
    output logic [31:0] step_v_y_l1,
    output logic [31:0] step_v_z_l1
);

    // -----------------------------------------------------------------------
    // Addresses
    // -----------------------------------------------------------------------
    localparam logic [7:0]  ADDR_ID         = 8'h00;
    localparam logic [7:0]  ADDR_CTRL       = 8'h01;
    localparam logic [7:0]  ADDR_STATUS     = 8'h02;
    localparam logic [7:0]  ADDR_IRQ_ENABLE = 8'h03;
    localparam logic [7:0]  ADDR_SUM0       = 8'h30;
    localparam logic [7:0]  ADDR_SUM1       = 8'h31;
    localparam logic [7:0]  ADDR_SUM_COUNT  = 8'h32;
    localparam logic [31:0] BLOCK_ID        = 32'h5354_4301;

    localparam int WORD_FIRST = 'h04;
    localparam int WORD_LAST  = 'h2F;
    localparam int WORD_GAIN0 = 'h0E;
    localparam int WORD_GAIN1 = 'h0F;

    localparam logic [1:0] MODE_FACE  = 2'd0;
    localparam logic [1:0] MODE_RING  = 2'd1;
    localparam logic [1:0] MODE_SOLVE = 2'd2;

    // writable bits of each parameter word
    function automatic logic [31:0] word_mask(input int address);
        case (address)
            'h04, 'h05, 'h09, 'h0A, 'h0B:  word_mask = 32'h0000_FFFF;
            'h06, 'h07:                    word_mask = 32'hFFFF_FFC0;
            'h08:                          word_mask = 32'h0000_000F;
            'h0C:                          word_mask = 32'h3FFF_FFFF;
            'h0D:                          word_mask = 32'h0000_00FF;
            'h0E, 'h0F:                    word_mask = 32'h0000_0FFF;
            'h10, 'h20:                    word_mask = 32'hFFFF_FF00;
            'h12, 'h22:                    word_mask = 32'h0000_FFFF;
            'h13, 'h14, 'h15, 'h16,
            'h23, 'h24, 'h25, 'h26:        word_mask = 32'h0003_FFFF;
            default:                       word_mask = 32'hFFFF_FFFF;
        endcase
    endfunction

    function automatic logic [31:0] word_reset(input int address);
        case (address)
            'h04:                          word_reset = 32'h0000_0101;
            'h05:                          word_reset = 32'h0000_F0F0;
            'h0E, 'h0F:                    word_reset = 32'h0000_0400;
            default:                       word_reset = 32'h0000_0000;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Access sequence
    // -----------------------------------------------------------------------
    // The held fields from the register port are stable from before xfer_req
    // rises until xfer_ack is seen low there, so they are copied once, on
    // the synchronized request.  The write happens in the following cycle
    // and the read data is loaded in the one after, so that the wide read
    // select starts from flops.  xfer_rdata has no reset and changes only
    // with the load that precedes xfer_ack.
    logic        request_seen;
    logic        capture;
    logic        step_write;
    logic        step_read;
    logic        access_we;
    logic [7:0]  access_addr;
    logic [31:0] access_wdata;
    logic [31:0] read_data;

    stch_sync u_sync_request (
        .clk (clk),
        .d   (xfer_req),
        .q   (request_seen)
    );

    assign capture = request_seen && !xfer_ack && !step_write && !step_read;

    always_ff @(posedge clk) begin
        if (reset) begin
            step_write <= 1'b0;
            step_read  <= 1'b0;
            xfer_ack   <= 1'b0;
        end else begin
            step_write <= capture;
            step_read  <= step_write;
            if (step_read) begin
                xfer_ack <= 1'b1;
            end else if (!request_seen) begin
                xfer_ack <= 1'b0;
            end
        end
    end

    // access copy
    logic access_clk;

    stch_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (capture),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        access_we    <= xfer_we;
        access_addr  <= xfer_addr;
        access_wdata <= xfer_wdata;
    end

    // read data held for the register port
    logic rdata_clk;

    // The gate takes no reset, so that the value under a pending
    // acknowledge is not disturbed by a core reset.
    stch_clock_gate u_gate_rdata (
        .clk         (clk),
        .enable      (step_read && !access_we),
        .reset       (1'b0),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        xfer_rdata <= read_data;
    end

    // -----------------------------------------------------------------------
    // Write decode
    // -----------------------------------------------------------------------
    logic write;
    logic guarded_write;
    logic start_request;
    logic start_accept;
    logic start_ignored;
    logic write_ignored;
    logic busy;

    assign write         = step_write && access_we;
    assign guarded_write = write && (access_addr >= 8'h04) && (access_addr <= 8'h7F);
    assign start_request = write && (access_addr == ADDR_CTRL) && access_wdata[0];

    // MODE 3 names no job, so such a START is refused like one while BUSY.
    assign start_accept  = start_request && !busy && (access_wdata[2:1] != 2'd3);
    assign start_ignored = start_request && !start_accept;
    assign write_ignored = guarded_write && busy;

    // -----------------------------------------------------------------------
    // Job control and status
    // -----------------------------------------------------------------------
    logic       job_done;
    logic [5:1] status_flags;
    logic [5:1] status_set;
    logic [5:1] status_clear;
    logic [5:1] irq_enable;

    assign job_done = busy && ((job_mode == MODE_FACE && face_done) ||
                               (job_mode == MODE_RING && ring_done) ||
                               (job_mode == MODE_SOLVE && solve_done));

    assign status_set   = {write_ignored, start_ignored, wr_error, rd_error, job_done};
    assign status_clear = (write && access_addr == ADDR_STATUS) ? access_wdata[5:1] : 5'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            busy         <= 1'b0;
            job_start    <= 1'b0;
            job_mode     <= MODE_FACE;
            status_flags <= 5'd0;
            irq_enable   <= 5'd0;
            irq_level    <= 1'b0;
        end else begin
            job_start <= start_accept;
            if (start_accept) begin
                busy     <= 1'b1;
                job_mode <= access_wdata[2:1];
            end else if (job_done) begin
                busy <= 1'b0;
            end

            // a flag set in the cycle of its clear stays set
            status_flags <= (status_flags & ~status_clear) | status_set;

            if (write && access_addr == ADDR_IRQ_ENABLE) begin
                irq_enable <= access_wdata[5:1];
            end

            irq_level <= |(status_flags & irq_enable);
        end
    end

    // -----------------------------------------------------------------------
    // Parameter words
    // -----------------------------------------------------------------------
    logic [31:0] word_value [64];

    for (genvar a = 0; a < 64; a++) begin : g_word
        if (a >= WORD_FIRST && a <= WORD_LAST) begin : g_stored
            logic        word_clk;
            logic        word_write;
            logic        word_enable;
            logic [31:0] word_next;
            logic [31:0] stored;

            assign word_write = write && !busy && (access_addr == 8'(a));

            // The solve unit writes the gains only inside its own job, while
            // register writes are refused.
            if (a == WORD_GAIN0 || a == WORD_GAIN1) begin : g_gain
                assign word_enable = word_write || gain_we;
                if (a == WORD_GAIN0) begin : g_lens0
                    assign word_next = gain_we ? {20'd0, gain0_new} : access_wdata;
                end else begin : g_lens1
                    assign word_next = gain_we ? {20'd0, gain1_new} : access_wdata;
                end
            end else begin : g_plain
                assign word_enable = word_write;
                assign word_next   = access_wdata;
            end

            stch_clock_gate u_gate_word (
                .clk         (clk),
                .enable      (word_enable),
                .reset       (reset),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always_ff @(posedge word_clk) begin
                if (reset) begin
                    stored <= word_reset(a) & word_mask(a);
                end else begin
                    stored <= word_next & word_mask(a);
                end
            end

            assign word_value[a] = stored;
        end else begin : g_none
            assign word_value[a] = 32'd0;
        end
    end

    // offset table
    assign offset_reg_we    = write && !busy && (access_addr[7:6] == 2'b01);
    assign offset_reg_addr  = access_addr[5:0];
    assign offset_reg_wdata = access_wdata & 32'h1F1F_1F1F;

    // -----------------------------------------------------------------------
    // Read multiplexer
    // -----------------------------------------------------------------------
    always_comb begin
        read_data = 32'd0;
        if (access_addr[7:6] == 2'b01) begin
            read_data = offset_reg_rdata & 32'h1F1F_1F1F;
        end else if (access_addr[7:6] == 2'b00) begin
            case (access_addr)
                ADDR_ID:         read_data = BLOCK_ID;
                ADDR_STATUS:     read_data = {26'd0, status_flags, busy};
                ADDR_IRQ_ENABLE: read_data = {26'd0, irq_enable, 1'b0};
                ADDR_SUM0:       read_data = {8'd0, sum0};
                ADDR_SUM1:       read_data = {8'd0, sum1};
                ADDR_SUM_COUNT:  read_data = {18'd0, sum_count};
                default:         read_data = word_value[access_addr[5:0]];
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Field exports
    // -----------------------------------------------------------------------
    assign face_blocks_x = word_value['h04][7:0];
    assign face_blocks_y = word_value['h04][15:8];
    assign frame_w       = word_value['h05][7:0];
    assign frame_h       = word_value['h05][15:8];
    assign out_base      = word_value['h06];
    assign out_stride    = word_value['h07];
    assign ring_segment  = word_value['h08][3:0];
    assign ring_theta0   = word_value['h09][15:0];
    assign ring_step     = word_value['h0A][15:0];
    assign feather       = word_value['h0B][15:0];
    assign fill          = word_value['h0C][29:0];
    assign loop_gain     = word_value['h0D][7:0];
    assign gain0         = word_value['h0E][11:0];
    assign gain1         = word_value['h0F][11:0];

    assign frame_base_l0 = word_value['h10];
    assign center_x_l0   = word_value['h11][15:0];
    assign center_y_l0   = word_value['h11][31:16];
    assign theta_max_l0  = word_value['h12][15:0];
    assign k1_l0         = word_value['h13][17:0];
    assign k3_l0         = word_value['h14][17:0];
    assign k5_l0         = word_value['h15][17:0];
    assign k7_l0         = word_value['h16][17:0];
    assign origin_x_l0   = word_value['h17];
    assign origin_y_l0   = word_value['h18];
    assign origin_z_l0   = word_value['h19];
    assign step_u_x_l0   = word_value['h1A];
    assign step_u_y_l0   = word_value['h1B];
    assign step_u_z_l0   = word_value['h1C];
    assign step_v_x_l0   = word_value['h1D];
    assign step_v_y_l0   = word_value['h1E];
    assign step_v_z_l0   = word_value['h1F];

    assign frame_base_l1 = word_value['h20];
    assign center_x_l1   = word_value['h21][15:0];
    assign center_y_l1   = word_value['h21][31:16];
    assign theta_max_l1  = word_value['h22][15:0];
    assign k1_l1         = word_value['h23][17:0];
    assign k3_l1         = word_value['h24][17:0];
    assign k5_l1         = word_value['h25][17:0];
    assign k7_l1         = word_value['h26][17:0];
    assign origin_x_l1   = word_value['h27];
    assign origin_y_l1   = word_value['h28];
    assign origin_z_l1   = word_value['h29];
    assign step_u_x_l1   = word_value['h2A];
    assign step_u_y_l1   = word_value['h2B];
    assign step_u_z_l1   = word_value['h2C];
    assign step_v_x_l1   = word_value['h2D];
    assign step_v_y_l1   = word_value['h2E];
    assign step_v_z_l1   = word_value['h2F];

endmodule
