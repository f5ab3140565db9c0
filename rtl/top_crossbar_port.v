// ============================================================================
// top_crossbar_port.v
// Crossbar merge and register for one destination
// ============================================================================

module top_crossbar_port (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   source_valid,
    input  wire [7:0]   source_class,
    input  wire [959:0] source_flit,

    output reg          recv_valid,
    output reg  [1:0]   recv_source,
    output reg  [1:0]   recv_class,
    output reg  [239:0] recv_flit
);

    // ------------------------------------------------------------------------
    // Source selects
    // ------------------------------------------------------------------------

    // The arbiters make the sources exclusive. The reset is folded into the
    // selects, so the data registers clear without a gate after the merge.
    wire [3:0] select = source_valid & {4{rst_n}};

    wire       any_valid = |source_valid;
    wire       gate_enable = any_valid | ~rst_n;

    // ------------------------------------------------------------------------
    // AND-OR merge
    // ------------------------------------------------------------------------

    wire [1:0] merged_source = {select[3] | select[2], select[3] | select[1]};

    wire [1:0] merged_class = (source_class[1:0] & {2{select[0]}})
                            | (source_class[3:2] & {2{select[1]}})
                            | (source_class[5:4] & {2{select[2]}})
                            | (source_class[7:6] & {2{select[3]}});

    wire [239:0] merged_flit = (source_flit[239:0]   & {240{select[0]}})
                             | (source_flit[479:240] & {240{select[1]}})
                             | (source_flit[719:480] & {240{select[2]}})
                             | (source_flit[959:720] & {240{select[3]}});

    // ------------------------------------------------------------------------
    // Crossbar register
    // ------------------------------------------------------------------------

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            recv_valid <= 1'b0;
        end else begin
            recv_valid <= any_valid;
        end
    end

    always @(posedge data_clk) begin
        recv_source <= merged_source;
        recv_class  <= merged_class;
        recv_flit   <= merged_flit;
    end

endmodule
