// ============================================================================
// top_share_check.v
// Region shares against buffer depth
// ============================================================================

module top_share_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] region_size,
    input  wire [7:0]  depth,
    output reg         fits
);

    // Pairs are summed a cycle ahead of the total to keep both adders short.
    // The flag trails a share write by two cycles, far less than one APB access.
    reg [35:0] pair_sum;

    integer k;

    always @(posedge clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (!rst_n) begin
                pair_sum[9*k +: 9] <= 9'd0;
            end else begin
                pair_sum[9*k +: 9] <= {1'b0, region_size[16*k +: 8]} + {1'b0, region_size[16*k+8 +: 8]};
            end
        end
    end

    wire [10:0] total = {2'd0, pair_sum[8:0]}
                      + {2'd0, pair_sum[17:9]}
                      + {2'd0, pair_sum[26:18]}
                      + {2'd0, pair_sum[35:27]};

    always @(posedge clk) begin
        if (!rst_n) begin
            fits <= 1'b0;
        end else begin
            fits <= total <= {3'd0, depth};
        end
    end

endmodule
