// ============================================================================
// port_route_table.v
// 64-entry destination table with two lookup ports
// ============================================================================

module port_route_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        gate_reset,

    input  wire [2:0]  node_x,
    input  wire        cfg_table_we,
    input  wire [5:0]  cfg_table_addr,
    input  wire [8:0]  cfg_table_wdata,
    output reg  [8:0]  stat_table_rdata,

    input  wire [5:0]  request_node,
    output wire [10:0] request_route,
    input  wire [5:0]  reply_node,
    output wire [10:0] reply_route
);

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Writes are registered first and land one cycle later, so the table
    // inputs reach no gate enable. The gates' reset term writes zero.
    reg         write_enable;
    reg  [5:0]  write_address;
    reg  [8:0]  write_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= cfg_table_we;
        end
    end

    always @(posedge clk) begin
        write_address <= cfg_table_addr;
        write_data    <= cfg_table_wdata;
    end

    // Entry format {valid, ydir, xdir, y[2:0], x[2:0]}
    wire [575:0] entries;
    wire [703:0] routes;
    wire [8:0]   write_value = gate_reset ? 9'd0 : write_data;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : entry_slot
            wire      entry_clk;
            reg [8:0] value;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (gate_reset | (write_enable & (write_address == e))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_value;
            end

            // The ring is formed for every entry ahead of the lookup, which
            // keeps the compare with node_x off the landing path
            wire [1:0] ring = (value[2:0] != node_x) ? {1'b0, value[6]} : {1'b1, value[7]};

            assign entries[9*e +: 9]  = value;
            assign routes[11*e +: 11] = {value[8], ring, value[7:0]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    // Route format {valid, ring[1:0], ydir, xdir, y[2:0], x[2:0]}
    assign request_route = routes[11*request_node +: 11];
    assign reply_route   = routes[11*reply_node +: 11];

    // ------------------------------------------------------------------------
    // Register read port
    // ------------------------------------------------------------------------

    // The address is registered ahead of the 64-way select, which keeps the
    // input delay off it. The register block waits for the extra stage.
    reg [5:0] read_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_address     <= 6'd0;
            stat_table_rdata <= 9'd0;
        end else begin
            read_address     <= cfg_table_addr;
            stat_table_rdata <= entries[9*read_address +: 9];
        end
    end

endmodule
