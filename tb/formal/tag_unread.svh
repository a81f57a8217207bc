// ===========================================================================
// tag_unread.svh : slot allocation before the first job start
// ===========================================================================
// Inserted before endmodule of a proof copy of stch_tag_stage.

    // No point, fill or release reaches the stage between a reset and the
    // first job start after it.
    logic proof_started;

    always_ff @(posedge clk) begin
        if (reset) begin
            proof_started <= 1'b0;
        end else if (job_start) begin
            proof_started <= 1'b1;
        end
    end

    always_comb begin
        if (!proof_started) begin
            assume (!point_valid);
            assume (!fill_done);
            assume (!release_valid);
        end
    end

    // slot allocation with a reset value of zero
    logic [31:0] proof_allocated;

    always_ff @(posedge clk) begin
        if (reset || job_start) begin
            proof_allocated <= '0;
        end else if (update_claim) begin
            proof_allocated[update_slot] <= 1'b1;
        end
    end

    // Until the first job start no lookup reads slot_allocated, and no
    // request or span leaves that a fill or release could answer. From then
    // on slot_allocated holds the value above.
    always_comb begin
        if (!proof_started) begin
            assert (!lookup_active);
            assert (!req_valid);
            assert (!span_valid);
        end else begin
            assert (slot_allocated == proof_allocated);
        end
    end
