// ============================================================================
// port_send_pool.v
// Send staging of one class for the four stops
// ============================================================================

module port_send_pool (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         root_enable,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         gate_reset,

    input  wire         write_valid,
    input  wire [1:0]   write_stop,
    input  wire [239:0] write_flit,

    input  wire [3:0]   take,
    output wire [959:0] take_flit,
    output wire [3:0]   found,

    output wire [2:0]   count
);

    // ------------------------------------------------------------------------
    // Age order
    // ------------------------------------------------------------------------

    // One bit per pair of entries (i < j): set when entry i is the older
    function integer pair_index;
        input integer i;
        input integer j;
        begin
            pair_index = (i * (7 - i)) / 2 + (j - i - 1);
        end
    endfunction

    reg  [5:0] older_pair;
    reg  [3:0] valid;

    wire [15:0] older;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : older_row
            for (j = 0; j < 4; j = j + 1) begin : older_column
                if (i < j) begin : upper
                    assign older[4*i + j] = older_pair[pair_index(i, j)];
                end else if (i > j) begin : lower
                    assign older[4*i + j] = ~older_pair[pair_index(j, i)];
                end else begin : diagonal
                    assign older[4*i + j] = 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Allocation
    // ------------------------------------------------------------------------

    // The read side counts entries ahead and never finds the pool full
    wire [3:0] allocate;

    assign allocate[0] = write_valid & ~valid[0];
    assign allocate[1] = write_valid & ~valid[1] & valid[0];
    assign allocate[2] = write_valid & ~valid[2] & (&valid[1:0]);
    assign allocate[3] = write_valid & ~valid[3] & (&valid[2:0]);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [959:0] entry_flit;
    wire [7:0]   entry_stop;

    generate
        for (i = 0; i < 4; i = i + 1) begin : entry
            wire         entry_clk;
            reg  [239:0] flit;
            reg  [1:0]   stop;

            clock_gate u_entry_gate (
                .clk         (free_clk),
                .enable      (root_enable & (allocate[i] | gate_reset)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                flit <= write_flit;
                stop <= write_stop;
            end

            assign entry_flit[240*i +: 240] = flit;
            assign entry_stop[2*i +: 2]     = stop;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Oldest entry per stop
    // ------------------------------------------------------------------------

    wire [15:0] select;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : stop_take
            wire [3:0] match;

            for (i = 0; i < 4; i = i + 1) begin : match_entry
                assign match[i] = take[s] & valid[i] & (entry_stop[2*i +: 2] == s);
                assign select[4*s + i] = match[i] & ~(|(match & {older[12 + i], older[8 + i], older[4 + i], older[i]}));
            end

            assign found[s] = |match;

            assign take_flit[240*s +: 240] = (entry_flit[239:0]   & {240{select[4*s + 0]}})
                                           | (entry_flit[479:240] & {240{select[4*s + 1]}})
                                           | (entry_flit[719:480] & {240{select[4*s + 2]}})
                                           | (entry_flit[959:720] & {240{select[4*s + 3]}});
        end
    endgenerate

    wire [3:0] taken = select[3:0] | select[7:4] | select[11:8] | select[15:12];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 4'd0;
        end else begin
            valid <= (valid & ~taken) | allocate;
        end
    end

    // The new entry becomes the youngest
    integer a;
    integer b;

    always @(posedge clk) begin
        if (!rst_n) begin
            older_pair <= 6'd0;
        end else begin
            for (a = 0; a < 4; a = a + 1) begin
                for (b = a + 1; b < 4; b = b + 1) begin
                    if (allocate[b]) begin
                        older_pair[pair_index(a, b)] <= 1'b1;
                    end else if (allocate[a]) begin
                        older_pair[pair_index(a, b)] <= 1'b0;
                    end
                end
            end
        end
    end

    assign count = {2'b00, valid[0]} + {2'b00, valid[1]} + {2'b00, valid[2]} + {2'b00, valid[3]};

endmodule
