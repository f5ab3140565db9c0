// ============================================================================
// port_region_arbiter.v
// Buffer read choice, replies first, rings in rotation
// ============================================================================

module port_region_arbiter (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] eligible,
    input  wire [1:0] room,
    output wire       issue,
    output wire [2:0] region
);

    // ------------------------------------------------------------------------
    // Rotating pick within a class
    // ------------------------------------------------------------------------

    // Returns {found, ring}. The ring after the last winner ranks first.
    function [2:0] rotate_pick;
        input [3:0] rings;
        input [1:0] last;
        integer     step;
        reg   [1:0] ring;
        begin
            rotate_pick = 3'b000;
            for (step = 4; step >= 1; step = step - 1) begin
                ring = last + step[1:0];
                if (rings[ring]) begin
                    rotate_pick = {1'b1, ring};
                end
            end
        end
    endfunction

    reg  [1:0] reply_last;
    reg  [1:0] request_last;

    wire [3:0] reply_rings   = {eligible[7], eligible[5], eligible[3], eligible[1]};
    wire [3:0] request_rings = {eligible[6], eligible[4], eligible[2], eligible[0]};

    wire [2:0] reply_pick   = rotate_pick(reply_rings, reply_last);
    wire [2:0] request_pick = rotate_pick(request_rings, request_last);

    // ------------------------------------------------------------------------
    // Choice
    // ------------------------------------------------------------------------

    // Room is applied after the picks, which keeps the room arithmetic of
    // the caller in parallel with the rotation
    wire take_reply   = reply_pick[2] & room[1];
    wire take_request = ~take_reply & request_pick[2] & room[0];

    assign issue  = take_reply | take_request;
    assign region = take_reply ? {reply_pick[1:0], 1'b1} : {request_pick[1:0], 1'b0};

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_last   <= 2'd3;
            request_last <= 2'd3;
        end else if (take_reply) begin
            reply_last   <= reply_pick[1:0];
        end else if (take_request) begin
            request_last <= request_pick[1:0];
        end
    end

endmodule
