// ============================================================================
// port_eject_fifo.v
// Three-flit ejection queue of one class
// ============================================================================

module port_eject_fifo (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         root_enable,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         gate_reset,

    input  wire         push,
    input  wire [234:0] push_flit,
    input  wire         pop,

    output wire [1:0]   count,
    output wire [234:0] head_flit
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // Every arrival is written, also one that the next register takes in the
    // same cycle, which pops it at once. The entry gates see only push and
    // the write pointer, so agent_out_ready reaches nothing here but the read
    // pointer and the fill level.
    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [1:0] fill;

    // The pop comes late, so it only picks between two prepared fill levels
    wire [1:0] fill_kept   = fill + {1'b0, push};
    wire [1:0] fill_popped = fill_kept - 2'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'b001;
            read_pointer  <= 3'b001;
            fill          <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= {write_pointer[1:0], write_pointer[2]};
            end
            if (pop) begin
                read_pointer <= {read_pointer[1:0], read_pointer[2]};
            end
            fill <= pop ? fill_popped : fill_kept;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [704:0] entries;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : entry
            wire         entry_clk;
            reg  [234:0] flit;

            clock_gate u_entry_gate (
                .clk         (free_clk),
                .enable      (root_enable & ((push & write_pointer[i]) | gate_reset)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                flit <= push_flit;
            end

            assign entries[235*i +: 235] = flit;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    assign count     = fill;
    assign head_flit = (entries[234:0]   & {235{read_pointer[0]}})
                     | (entries[469:235] & {235{read_pointer[1]}})
                     | (entries[704:470] & {235{read_pointer[2]}});

endmodule
