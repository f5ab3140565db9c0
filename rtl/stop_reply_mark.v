// ============================================================================
// stop_reply_mark.v
// Reply slot marker and request release
// ============================================================================

module stop_reply_mark (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       r3_enabled,
    input  wire       reload,
    input  wire [2:0] coord,
    input  wire [7:0] ring_len,

    input  wire       r3_blank,
    input  wire       r3_reply_slot,

    output wire       mark,
    output reg        reply_seen
);

    // ------------------------------------------------------------------------
    // Mark state
    // ------------------------------------------------------------------------

    // Runs on the free clock, so a lost reply slot is replaced while the rest
    // of the stop is gated. Both the count and the mark follow the enable of
    // the slot at R3. armed still holds for the first disabled slot after the
    // enable falls, so the mark is gated by that slot's enable as well.
    wire active = r3_enabled & (coord == 3'd0);

    reg  [7:0] since_mark;
    reg        armed;

    // Only a slot without a reservation is marked, so a reservation never
    // changes class on its way round.
    assign mark = armed & r3_enabled & r3_blank;

    // The count starts at the enable as well. The reply slot of the last
    // enable is still on the ring, and marking at every enable would add one.
    wire passed = r3_reply_slot | mark;
    wire lost = (since_mark == ring_len);

    always @(posedge clk) begin
        if (!rst_n) begin
            since_mark <= 8'd0;
            armed <= 1'b0;
        end else begin
            if (!active || passed) begin
                since_mark <= 8'd0;
            end else if (!lost) begin
                since_mark <= since_mark + 8'd1;
            end
            armed <= active & ~mark & (armed | lost);
        end
    end

    // ------------------------------------------------------------------------
    // Request release
    // ------------------------------------------------------------------------

    // Requests wait after enable and after a reload until a reply slot has
    // passed R3, so a ring full of refused requests still carries one slot
    // that a reply can take. A slot marked here counts. The flag is read for
    // the slot at R3, so it is cleared by that slot's enable.
    always @(posedge clk) begin
        if (!rst_n || !r3_enabled || reload) begin
            reply_seen <= 1'b0;
        end else if (passed) begin
            reply_seen <= 1'b1;
        end
    end

endmodule
