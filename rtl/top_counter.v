// ============================================================================
// top_counter.v
// Saturating 32-bit event counter
// ============================================================================

module top_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [2:0]  increment,
    output reg  [31:0] count
);

    wire [32:0] sum = {1'b0, count} + {30'd0, increment};

    // Events that arrive with a clear are kept, so the count restarts at them
    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else if (clear) begin
            count <= {29'd0, increment};
        end else if (sum[32]) begin
            count <= 32'hffff_ffff;
        end else begin
            count <= sum[31:0];
        end
    end

endmodule
