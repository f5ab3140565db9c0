// ============================================================================
// write_arbiter.v
// Buffer write-port arbiter, retries first, round robin
// ============================================================================

module write_arbiter #(
    parameter SOURCES = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [SOURCES-1:0] request,
    input  wire [SOURCES-1:0] retry,
    output wire [SOURCES-1:0] grant
);

    // ------------------------------------------------------------------------
    // Level masks
    // ------------------------------------------------------------------------

    function [SOURCES-1:0] lowest;
        input [SOURCES-1:0] vector;
        integer position;
        reg     found;
        begin
            lowest = {SOURCES{1'b0}};
            found = 1'b0;
            for (position = 0; position < SOURCES; position = position + 1) begin
                if (vector[position] && !found) begin
                    lowest[position] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // sources strictly after the one-hot winner
    function [SOURCES-1:0] after;
        input [SOURCES-1:0] winner;
        integer position;
        reg     seen;
        begin
            after = {SOURCES{1'b0}};
            seen = 1'b0;
            for (position = 0; position < SOURCES; position = position + 1) begin
                after[position] = seen;
                seen = seen | winner[position];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Round-robin state
    // ------------------------------------------------------------------------

    // One pointer per level, kept as a mask of the sources at or after it.
    reg [SOURCES-1:0] retry_mask;
    reg [SOURCES-1:0] fresh_mask;

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // Both levels are resolved side by side and the retry level picked last,
    // which keeps the request-to-grant path short.
    wire [SOURCES-1:0] retried;
    wire [SOURCES-1:0] retried_ahead;
    wire [SOURCES-1:0] fresh_ahead;
    wire [SOURCES-1:0] retry_grant;
    wire [SOURCES-1:0] fresh_grant;
    wire               retry_level;

    assign retried = request & retry;
    assign retried_ahead = retried & retry_mask;
    assign fresh_ahead = request & fresh_mask;
    assign retry_grant = (|retried_ahead) ? lowest(retried_ahead) : lowest(retried);
    assign fresh_grant = (|fresh_ahead) ? lowest(fresh_ahead) : lowest(request);
    assign retry_level = |retried;
    assign grant = retry_level ? retry_grant : fresh_grant;

    // ------------------------------------------------------------------------
    // Pointer update
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            retry_mask <= {SOURCES{1'b1}};
            fresh_mask <= {SOURCES{1'b1}};
        end else if (retry_level) begin
            retry_mask <= after(retry_grant);
        end else if (|request) begin
            fresh_mask <= after(fresh_grant);
        end
    end

endmodule
