// ===========================================================================
// fetch_accounting.svh : read slave rule and beat accounting
// ===========================================================================
// Inserted before endmodule of a proof copy of stch_fetch.

    // -----------------------------------------------------------------------
    // Read slave
    // -----------------------------------------------------------------------
    // The slave owes 16 beats for each accepted address and sends none that
    // it does not owe. It is reset with the block.
    logic [8:0] proof_owed;

    always_ff @(posedge clk) begin
        if (reset) begin
            proof_owed <= 9'd0;
        end else begin
            proof_owed <= proof_owed
                        + ((arvalid_q & axi_rd_arready) ? 9'd16 : 9'd0)
                        - ((axi_rd_rvalid & rready_q) ? 9'd1 : 9'd0);
        end
    end

    always_comb begin
        if (proof_owed == 9'd0) begin
            assume (!axi_rd_rvalid);
        end
    end

    // -----------------------------------------------------------------------
    // Beat accounting
    // -----------------------------------------------------------------------
    // Each listed burst has 16 beats, each one still to be addressed, owed,
    // held in the capture register or skid buffer, or passed to a cache.
    logic [4:0] proof_listed;
    logic [9:0] proof_held;
    logic [2:0] proof_addressing;

    always_ff @(posedge clk) begin
        if (reset) begin
            proof_listed <= 5'd0;
        end else begin
            proof_listed <= proof_listed + 5'(grant) - 5'(list_pop);
        end
    end

    assign proof_addressing = 3'(stage_product) + 3'(stage_index) + 3'(stage_address) + 3'(arvalid_q);
    assign proof_held       = 10'(proof_owed) + 10'(capture_valid) + 10'(skid_level) + 10'(beat_count)
                            + 10'd16 * 10'(proof_addressing);

    always_comb begin
        assert (list_valid == (proof_listed != 5'd0));
        assert (proof_held == 10'd16 * 10'(proof_listed));
        assert (proof_addressing <= 3'd1);
    end
