// ===========================================================================
// stch_tile_cache.sv : tile cache macros, fill buffer and column assembly
// ===========================================================================
module stch_tile_cache (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    // fills from the fetcher
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [127:0] fill_data,
    input  logic [4:0]   fill_slot,
    input  logic [3:0]   fill_beat,
    output logic         fill_done,
    output logic [4:0]   fill_done_slot,

    // window column loads
    input  logic         load_valid,
    input  logic [10:0]  load_col,
    input  logic [10:0]  load_base,
    input  logic [3:0]   load_slot,
    output logic         col_valid,
    output logic [3:0]   col_slot,
    output logic [119:0] col_data
);

    // =======================================================================
    // Load address stage
    // =======================================================================
    // A reads the tile below for bases 5 to 7 of a tile row. Both addresses
    // are {ty[1:0], tx[2:0], column}, and tx[2:0] with the column is
    // load_col[5:0].
    logic       address_valid;
    logic       address_clk;
    logic [7:0] address_a;
    logic [7:0] address_b;
    logic [2:0] address_row;
    logic [3:0] address_slot;
    logic [1:0] below_ty;

    assign below_ty = load_base[4:3] + {1'b0, load_base[2:0] >= 3'd5};

    always_ff @(posedge clk) begin
        if (reset) begin
            address_valid <= 1'b0;
        end else begin
            address_valid <= load_valid;
        end
    end

    stch_clock_gate u_gate_address (
        .clk         (clk),
        .enable      (load_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address_a    <= {below_ty, load_col[5:0]};
        address_b    <= {load_base[4:3], load_col[5:0]};
        address_row  <= load_base[2:0];
        address_slot <= load_slot;
    end

    // =======================================================================
    // Fill buffer and write
    // =======================================================================
    logic         beat_a;
    logic         write_pair;
    logic         buffer_clk;
    logic [127:0] buffer_a;

    // loads win the macros, so only a B beat can be held off
    assign beat_a     = fill_valid & !fill_beat[0];
    assign write_pair = fill_valid & fill_beat[0] & !address_valid;
    assign fill_ready = !fill_beat[0] | !address_valid;

    stch_clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (beat_a),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer_a <= fill_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fill_done <= 1'b0;
        end else begin
            fill_done <= write_pair & (fill_beat == 4'd15);
        end
    end

    always_ff @(posedge clk) begin
        fill_done_slot <= fill_slot;
    end

    // =======================================================================
    // Macros
    // =======================================================================
    logic         macro_ce;
    logic [7:0]   macro_addr_a;
    logic [7:0]   macro_addr_b;
    logic [127:0] rdata_a;
    logic [127:0] rdata_b;

    assign macro_ce     = address_valid | write_pair;
    assign macro_addr_a = address_valid ? address_a : {fill_slot, fill_beat[3:1]};
    assign macro_addr_b = address_valid ? address_b : {fill_slot, fill_beat[3:1]};

    stch_sram_256x128 u_sram_a (
        .clk   (clk),
        .ce    (macro_ce),
        .we    (write_pair),
        .addr  (macro_addr_a),
        .wdata (buffer_a),
        .rdata (rdata_a)
    );

    stch_sram_256x128 u_sram_b (
        .clk   (clk),
        .ce    (macro_ce),
        .we    (write_pair),
        .addr  (macro_addr_b),
        .wdata (fill_data),
        .rdata (rdata_b)
    );

    // =======================================================================
    // Column assembly
    // =======================================================================
    // Rows 0..3 of the tile come from A, rows 4..7 from B and rows 8..10
    // from A again (the tile below), so row n of the column is word
    // (base + n) mod 8 of {B, A}. The base is kept one-hot to make each
    // output bit a single AND-OR over the eight words.
    logic         data_valid;
    logic         data_clk;
    logic [7:0]   data_row;
    logic [29:0]  word [8];

    always_ff @(posedge clk) begin
        if (reset) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= address_valid;
        end
    end

    stch_clock_gate u_gate_data (
        .clk         (clk),
        .enable      (address_valid),
        .reset       (reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        data_row <= 8'd1 << address_row;
        col_slot <= address_slot;
    end

    for (genvar q = 0; q < 4; q++) begin : g_word
        assign word[q]     = rdata_a[32*q +: 30];
        assign word[q + 4] = rdata_b[32*q +: 30];
    end

    always_comb begin
        col_data = '0;
        for (int n = 0; n < 4; n++) begin
            for (int k = 0; k < 8; k++) begin
                col_data[30*n +: 30] = col_data[30*n +: 30] | (word[k] & {30{data_row[(k - n + 8) % 8]}});
            end
        end
    end

    assign col_valid = data_valid;

endmodule
