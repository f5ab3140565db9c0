// ============================================================================
// port_receive.v
// Crossbar input register for the ejection buffer
// ============================================================================

module port_receive (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         gate_reset,

    input  wire         recv_valid,
    input  wire [1:0]   recv_source,
    input  wire [1:0]   recv_class,
    input  wire [239:0] recv_flit,

    output reg          write_valid,
    output reg  [2:0]   write_region,
    output reg  [239:0] write_flit
);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= recv_valid;
        end
    end

    // class[1] repeats the poison flag in flit[0] and is not kept. No
    // partition input may reach a gate enable, so the data runs on the free
    // clock with a hold mux on recv_valid.
    always @(posedge clk) begin
        if (recv_valid | gate_reset) begin
            write_region <= {recv_source, recv_class[0]};
            write_flit   <= recv_flit;
        end
    end

endmodule
