// ============================================================================
// port_receive.v
// Crossbar input register for the ejection buffer
// ============================================================================

module port_receive (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         gate_reset,

    input  wire         recv_valid,
    input  wire [1:0]   recv_source,
    input  wire [1:0]   recv_class,
    input  wire [239:0] recv_flit,

    output reg          write_valid,
    output reg  [2:0]   write_region,
    output reg  [239:0] write_flit
);

    // class[1] repeats the poison flag in flit[0] and is not kept
    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (recv_valid | gate_reset),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= recv_valid;
        end
    end

    always @(posedge data_clk) begin
        write_region <= {recv_source, recv_class[0]};
        write_flit   <= recv_flit;
    end

endmodule
