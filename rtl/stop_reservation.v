// ============================================================================
// stop_reservation.v
// Starvation counts and outstanding reservations per class
// ============================================================================

module stop_reservation (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       r3_enabled,
    input  wire       reload,
    input  wire [9:0] starve_limit,

    input  wire [1:0] head_valid,
    input  wire [1:0] insert,
    input  wire [1:0] mark,
    input  wire [1:0] release_mark,

    output wire [1:0] starving,
    output wire [1:0] outstanding
);

    // Registered, so that the limit reaches only the wait compare. The counts
    // are cleared while the limit settles after a reload.
    reg limit_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            limit_set <= 1'b0;
        end else begin
            limit_set <= (starve_limit != 10'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Per class, 0 request and 1 reply
    // ------------------------------------------------------------------------

    genvar c;

    generate
        for (c = 0; c < 2; c = c + 1) begin : class_state
            reg  [9:0] wait_count;
            reg        starve;
            reg        pending;

            // The count stops at the limit and clears on any insertion of
            // this class. Insertions and marks are made at R3, so the count
            // is cleared by the enable of the slot at R3.
            wire       counting = limit_set & head_valid[c] & ~insert[c] & ~starve;
            wire [9:0] wait_count_next = insert[c] ? 10'd0 :
                                         counting ? wait_count + 10'd1 :
                                         wait_count;

            always @(posedge clk) begin
                if (!rst_n || !r3_enabled || reload) begin
                    wait_count <= 10'd0;
                    starve <= 1'b0;
                end else begin
                    wait_count <= wait_count_next;
                    starve <= limit_set & (wait_count_next == starve_limit);
                end
            end

            // The reservation stays on the ring across a disable and a
            // reload, so only its release clears the flag.
            always @(posedge clk) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                end else begin
                    pending <= mark[c] | (pending & ~release_mark[c]);
                end
            end

            assign starving[c] = starve;
            assign outstanding[c] = pending;
        end
    endgenerate

endmodule
