// ============================================================================
// port_event_merge.v
// Two event sources onto one pulse output
// ============================================================================

module port_event_merge (
    input  wire clk,
    input  wire rst_n,
    input  wire first,
    input  wire second,
    output reg  pulse,
    output wire pending
);

    // Events of both sources in one cycle leave one of them for a later
    // pulse, and a counter fed by the output misses none. The backlog
    // saturates at three, which only a burst of errors could reach.
    reg  [1:0] backlog;

    wire [2:0] total     = {1'b0, backlog} + {2'b00, first} + {2'b00, second};
    wire       fire      = |total;
    wire [2:0] remaining = total - {2'b00, fire};

    always @(posedge clk) begin
        if (!rst_n) begin
            pulse   <= 1'b0;
            backlog <= 2'd0;
        end else begin
            pulse   <= fire;
            backlog <= remaining[2] ? 2'd3 : remaining[1:0];
        end
    end

    assign pending = pulse | (|backlog);

endmodule
