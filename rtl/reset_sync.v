// ============================================================================
// reset_sync.v
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // The only asynchronous flops of the design: a reset must assert with no clock
    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift and capture run with the internal reset released
    assign rst_n = stage2 | test_mode;

endmodule
