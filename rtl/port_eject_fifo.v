// ============================================================================
// port_eject_fifo.v
// Three-flit ejection queue of one class
// ============================================================================

module port_eject_fifo (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire [239:0] push_flit,
    input  wire         pop,

    output wire [1:0]   count,
    output wire [239:0] head_flit
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Entry 0 is the head. A pop shifts the queue down, and a push fills the
    // first free entry after the shift.
    reg  [1:0]   fill;
    wire [719:0] entries;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : entry
            wire         entry_clk;
            wire [239:0] above;
            reg  [239:0] flit;

            if (i < 2) begin : inner
                assign above = entries[240*(i + 1) +: 240];
            end else begin : last
                assign above = push_flit;
            end

            wire shift  = pop & (fill > i + 1);
            wire filled = push & (pop ? (fill == i + 1) : (fill == i));

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (shift | filled | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                flit <= (fill > i + 1) ? above : push_flit;
            end

            assign entries[240*i +: 240] = flit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill level
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            fill <= 2'd0;
        end else begin
            fill <= fill + {1'b0, push} - {1'b0, pop};
        end
    end

    assign count     = fill;
    assign head_flit = entries[239:0];

endmodule
