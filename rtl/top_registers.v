// ============================================================================
// top_registers.v
// Core register block and APB access sequencer
// ============================================================================

module top_registers (
    input  wire         clk,
    input  wire         rst_n,

    // ------------------------------------------------------------------------
    // APB handshake
    // ------------------------------------------------------------------------

    input  wire         request,
    input  wire [9:0]   request_address,
    input  wire [31:0]  request_wdata,
    input  wire [3:0]   request_strobe,
    input  wire         request_write,
    output reg          acknowledge,
    output reg  [31:0]  response_rdata,
    output reg          response_error,
    output reg          reset_state,

    // ------------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------------

    input  wire         status_idle,
    input  wire [4:0]   status_inject_pending,
    input  wire [31:0]  count_corrected,
    input  wire [31:0]  count_poisoned,
    input  wire [31:0]  count_discarded,
    input  wire [31:0]  count_unrouted,
    output reg  [3:0]   count_clear,

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    output reg          cfg_enable,
    output reg          cfg_load,
    output reg  [4:0]   cfg_gate_force,
    output reg  [5:0]   cfg_node_id,
    output reg  [2:0]   cfg_x,
    output reg  [2:0]   cfg_y,
    output reg  [7:0]   cfg_x_ring_len,
    output reg  [7:0]   cfg_y_ring_len,
    output reg  [9:0]   cfg_starve_limit,
    output reg  [41:0]  cfg_share_xp,
    output reg  [41:0]  cfg_share_xm,
    output reg  [41:0]  cfg_share_yp,
    output reg  [41:0]  cfg_share_ym,
    output reg  [55:0]  cfg_inject_share,
    output reg  [63:0]  cfg_eject_share,
    output reg  [4:0]   cfg_inject_arm,
    output reg          cfg_inject_buffer,
    output reg          cfg_inject_word,
    output reg          cfg_inject_double,

    output reg          cfg_table_we,
    output reg  [5:0]   cfg_table_addr,
    output reg  [8:0]   cfg_table_wdata,
    input  wire [8:0]   stat_table_rdata
);

    // ------------------------------------------------------------------------
    // Register selects
    // ------------------------------------------------------------------------

    localparam SELECT_ID        = 0;
    localparam SELECT_CTRL      = 1;
    localparam SELECT_STATUS    = 2;
    localparam SELECT_NODE      = 3;
    localparam SELECT_RING_LEN  = 4;
    localparam SELECT_STARVE    = 5;
    localparam SELECT_SHARE     = 6;
    localparam SELECT_INJECT_LO = 14;
    localparam SELECT_INJECT_HI = 15;
    localparam SELECT_EJECT_LO  = 16;
    localparam SELECT_EJECT_HI  = 17;
    localparam SELECT_ECC       = 18;
    localparam SELECT_COUNT     = 19;
    localparam SELECT_TABLE     = 23;
    localparam SELECTS          = 24;

    localparam STEP_IDLE    = 3'd0;
    localparam STEP_DECODE  = 3'd1;
    localparam STEP_WAIT    = 3'd2;
    localparam STEP_READ    = 3'd3;
    localparam STEP_MERGE   = 3'd4;
    localparam STEP_CHECK   = 3'd5;
    localparam STEP_COMMIT  = 3'd6;
    localparam STEP_RESPOND = 3'd7;

    // ------------------------------------------------------------------------
    // Request synchronizer and access capture
    // ------------------------------------------------------------------------

    wire request_sync;

    // The handshake outlives a core reset, so the synchronizer is left out of
    // it. It fills with the APB side's request, which is low from apb_rst_n.
    sync_2ff #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_sync)
    );

    reg [2:0]  step;
    reg [1:0]  wait_count;
    reg [9:0]  access_address;
    reg [31:0] access_wdata;
    reg [3:0]  access_strobe;
    reg        access_write;

    // A request still up from before a core reset is refused, never run
    wire start = step == STEP_IDLE && request_sync && !acknowledge && !reset_state;

    // The APB side holds the request fields from before the request rises
    // until the acknowledge is seen, so they are taken once here.
    always @(posedge clk) begin
        if (!rst_n) begin
            access_address <= 10'd0;
            access_wdata   <= 32'd0;
            access_strobe  <= 4'd0;
            access_write   <= 1'b0;
        end else if (start) begin
            access_address <= request_address;
            access_wdata   <= request_wdata;
            access_strobe  <= request_strobe;
            access_write   <= request_write;
        end
    end

    // Core reset state for the APB side, taken from a flop to feed its
    // synchronizer cleanly. It stays up after the release until the request
    // is down, so that a request held across the reset is refused.
    always @(posedge clk) begin
        reset_state <= ~rst_n | (reset_state & request_sync);
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    // Every access takes the same steps. The wait lets the node port use up
    // to three register stages from cfg_table_addr to stat_table_rdata.
    always @(posedge clk) begin
        if (!rst_n) begin
            step       <= STEP_IDLE;
            wait_count <= 2'd0;
        end else begin
            case (step)
                STEP_IDLE: begin
                    if (start) begin
                        step <= STEP_DECODE;
                    end
                end

                STEP_DECODE: begin
                    wait_count <= 2'd3;
                    step       <= STEP_WAIT;
                end

                STEP_WAIT: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd0) begin
                        step <= STEP_READ;
                    end
                end

                STEP_READ: begin
                    step <= STEP_MERGE;
                end

                STEP_MERGE: begin
                    step <= STEP_CHECK;
                end

                STEP_CHECK: begin
                    step <= STEP_COMMIT;
                end

                STEP_COMMIT: begin
                    step <= STEP_RESPOND;
                end

                STEP_RESPOND: begin
                    if (!request_sync) begin
                        step <= STEP_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    reg [SELECTS-1:0] decoded;
    reg [SELECTS-1:0] select;

    integer d;

    always @(*) begin
        decoded = {SELECTS{1'b0}};
        decoded[SELECT_ID]        = access_address == 10'h000;
        decoded[SELECT_CTRL]      = access_address == 10'h001;
        decoded[SELECT_STATUS]    = access_address == 10'h002;
        decoded[SELECT_NODE]      = access_address == 10'h004;
        decoded[SELECT_RING_LEN]  = access_address == 10'h005;
        decoded[SELECT_STARVE]    = access_address == 10'h006;
        for (d = 0; d < 8; d = d + 1) begin
            decoded[SELECT_SHARE + d] = access_address == 10'h008 + d[9:0];
        end
        decoded[SELECT_INJECT_LO] = access_address == 10'h010;
        decoded[SELECT_INJECT_HI] = access_address == 10'h011;
        decoded[SELECT_EJECT_LO]  = access_address == 10'h012;
        decoded[SELECT_EJECT_HI]  = access_address == 10'h013;
        decoded[SELECT_ECC]       = access_address == 10'h014;
        for (d = 0; d < 4; d = d + 1) begin
            decoded[SELECT_COUNT + d] = access_address == 10'h018 + d[9:0];
        end
        decoded[SELECT_TABLE]     = access_address[9:6] == 4'b0100;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            select <= {SELECTS{1'b0}};
        end else if (step == STEP_DECODE) begin
            select <= decoded;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_table_addr <= 6'd0;
        end else if (step == STEP_DECODE && decoded[SELECT_TABLE]) begin
            cfg_table_addr <= access_address[5:0];
        end
    end

    reg [8:0] table_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            table_entry <= 9'd0;
        end else begin
            table_entry <= stat_table_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Register storage
    // ------------------------------------------------------------------------

    reg [3:0] x_size;
    reg [3:0] y_size;
    reg [2:0] inject_select;

    wire [41:0] share [0:3];

    assign share[0] = cfg_share_xp;
    assign share[1] = cfg_share_xm;
    assign share[2] = cfg_share_yp;
    assign share[3] = cfg_share_ym;

    // ------------------------------------------------------------------------
    // Read images
    // ------------------------------------------------------------------------

    reg selected_pending;

    always @(*) begin
        case (inject_select)
            3'd0:    selected_pending = status_inject_pending[0];
            3'd1:    selected_pending = status_inject_pending[1];
            3'd2:    selected_pending = status_inject_pending[2];
            3'd3:    selected_pending = status_inject_pending[3];
            3'd4:    selected_pending = status_inject_pending[4];
            3'd5:    selected_pending = status_inject_pending[4];
            default: selected_pending = 1'b0;
        endcase
    end

    wire [31:0] image [0:SELECTS-1];

    assign image[SELECT_ID]        = 32'h4352_0100;
    assign image[SELECT_CTRL]      = {23'd0, cfg_gate_force, 3'd0, cfg_enable};
    assign image[SELECT_STATUS]    = {29'd0, |status_inject_pending, status_idle, cfg_enable};
    assign image[SELECT_NODE]      = {8'd0, y_size, x_size, 1'b0, cfg_y, 1'b0, cfg_x, 2'd0, cfg_node_id};
    assign image[SELECT_RING_LEN]  = {16'd0, cfg_y_ring_len, cfg_x_ring_len};
    assign image[SELECT_STARVE]    = {22'd0, cfg_starve_limit};

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_share_image
            assign image[SELECT_SHARE + 2*g]     = {1'b0, share[g][27:21], 1'b0, share[g][20:14],
                                                    1'b0, share[g][13:7],  1'b0, share[g][6:0]};
            assign image[SELECT_SHARE + 2*g + 1] = {16'd0, 1'b0, share[g][41:35], 1'b0, share[g][34:28]};
        end
    endgenerate

    assign image[SELECT_INJECT_LO] = {1'b0, cfg_inject_share[27:21], 1'b0, cfg_inject_share[20:14],
                                      1'b0, cfg_inject_share[13:7],  1'b0, cfg_inject_share[6:0]};
    assign image[SELECT_INJECT_HI] = {1'b0, cfg_inject_share[55:49], 1'b0, cfg_inject_share[48:42],
                                      1'b0, cfg_inject_share[41:35], 1'b0, cfg_inject_share[34:28]};
    assign image[SELECT_EJECT_LO]  = cfg_eject_share[31:0];
    assign image[SELECT_EJECT_HI]  = cfg_eject_share[63:32];
    assign image[SELECT_ECC]       = {23'd0, selected_pending, 2'd0, cfg_inject_double, cfg_inject_word,
                                      1'b0, inject_select};
    assign image[SELECT_COUNT]     = count_corrected;
    assign image[SELECT_COUNT + 1] = count_poisoned;
    assign image[SELECT_COUNT + 2] = count_discarded;
    assign image[SELECT_COUNT + 3] = count_unrouted;
    assign image[SELECT_TABLE]     = {table_entry[8], 21'd0, table_entry[7], table_entry[6], 1'b0,
                                      table_entry[5:3], 1'b0, table_entry[2:0]};

    reg [31:0] read_value;

    integer r;

    always @(*) begin
        read_value = 32'd0;
        for (r = 0; r < SELECTS; r = r + 1) begin
            read_value = read_value | (image[r] & {32{select[r]}});
        end
    end

    // ------------------------------------------------------------------------
    // Read, merge and check
    // ------------------------------------------------------------------------

    reg [31:0] current_value;
    reg [31:0] new_value;
    reg        error;

    wire [31:0] write_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}},
                              {8{access_strobe[1]}}, {8{access_strobe[0]}}};

    wire mapped = |select;

    wire locked = select[SELECT_NODE]
                | select[SELECT_RING_LEN]
                | select[SELECT_STARVE]
                | (|select[SELECT_SHARE +: 8])
                | select[SELECT_INJECT_LO]
                | select[SELECT_INJECT_HI]
                | select[SELECT_EJECT_LO]
                | select[SELECT_EJECT_HI];

    wire [3:0] new_x_size = new_value[19:16];
    wire [3:0] new_y_size = new_value[23:20];

    wire node_bad = new_x_size == 4'd0
                  | new_x_size > 4'd8
                  | new_y_size == 4'd0
                  | new_y_size > 4'd8
                  | {1'b0, new_value[10:8]} >= new_x_size
                  | {1'b0, new_value[14:12]} >= new_y_size;

    wire table_bad = new_value[31]
                   & ({1'b0, new_value[2:0]} >= x_size | {1'b0, new_value[6:4]} >= y_size);

    wire [5:0] shares_fit;

    // A node disabled with flits inside may resume, so only an overflow refuses it
    wire enable_bad = ~cfg_enable
                    & new_value[0]
                    & ~(&shares_fit);

    // Configuration changes only on an empty node, so a reload is never needed
    // while flits are inside
    wire write_bad = (locked & (cfg_enable | ~status_idle))
                   | (select[SELECT_NODE] & node_bad)
                   | (select[SELECT_TABLE] & table_bad)
                   | (select[SELECT_CTRL] & enable_bad);

    always @(posedge clk) begin
        if (!rst_n) begin
            current_value <= 32'd0;
            new_value     <= 32'd0;
            error         <= 1'b0;
        end else begin
            if (step == STEP_READ) begin
                current_value <= read_value;
            end
            if (step == STEP_MERGE) begin
                new_value <= (current_value & ~write_mask) | (access_wdata & write_mask);
            end
            if (step == STEP_CHECK) begin
                error <= ~mapped | (access_write & write_bad);
            end
        end
    end

    wire commit = step == STEP_COMMIT && access_write && !error;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // The answer is cleared by the falling request, not by the core reset,
    // so that it is held until the APB side has taken it. An access that
    // committed before a reset keeps its answer, and one cut by the reset,
    // or still up after it, is answered with an error and read data 0.
    always @(posedge clk) begin
        if (!request_sync) begin
            acknowledge    <= 1'b0;
            response_rdata <= 32'd0;
            response_error <= 1'b0;
        end else if (!acknowledge && reset_state) begin
            acknowledge    <= 1'b1;
            response_rdata <= 32'd0;
            response_error <= 1'b1;
        end else if (!acknowledge && rst_n && step == STEP_COMMIT) begin
            acknowledge    <= 1'b1;
            response_rdata <= (access_write || error) ? 32'd0 : current_value;
            response_error <= error;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_enable       <= 1'b0;
            cfg_gate_force   <= 5'd0;
            cfg_node_id      <= 6'd0;
            cfg_x            <= 3'd0;
            cfg_y            <= 3'd0;
            x_size           <= 4'd8;
            y_size           <= 4'd8;
            cfg_x_ring_len   <= 8'd40;
            cfg_y_ring_len   <= 8'd40;
            cfg_starve_limit <= 10'd64;
            cfg_share_xp     <= {7'd8, 7'd8, 7'd8, 7'd8, 7'd16, 7'd16};
            cfg_share_xm     <= {7'd8, 7'd8, 7'd8, 7'd8, 7'd16, 7'd16};
            cfg_share_yp     <= {7'd8, 7'd8, 7'd8, 7'd8, 7'd16, 7'd16};
            cfg_share_ym     <= {7'd8, 7'd8, 7'd8, 7'd8, 7'd16, 7'd16};
            cfg_inject_share <= {8{7'd8}};
            cfg_eject_share  <= {8{8'd16}};
        end else if (commit) begin
            if (select[SELECT_CTRL]) begin
                cfg_enable     <= new_value[0];
                cfg_gate_force <= new_value[8:4];
            end
            if (select[SELECT_NODE]) begin
                cfg_node_id <= new_value[5:0];
                cfg_x       <= new_value[10:8];
                cfg_y       <= new_value[14:12];
                x_size      <= new_value[19:16];
                y_size      <= new_value[23:20];
            end
            if (select[SELECT_RING_LEN]) begin
                cfg_x_ring_len <= new_value[7:0];
                cfg_y_ring_len <= new_value[15:8];
            end
            if (select[SELECT_STARVE]) begin
                cfg_starve_limit <= new_value[9:0];
            end
            if (select[SELECT_SHARE + 0]) begin
                cfg_share_xp[27:0] <= {new_value[30:24], new_value[22:16], new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 1]) begin
                cfg_share_xp[41:28] <= {new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 2]) begin
                cfg_share_xm[27:0] <= {new_value[30:24], new_value[22:16], new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 3]) begin
                cfg_share_xm[41:28] <= {new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 4]) begin
                cfg_share_yp[27:0] <= {new_value[30:24], new_value[22:16], new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 5]) begin
                cfg_share_yp[41:28] <= {new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 6]) begin
                cfg_share_ym[27:0] <= {new_value[30:24], new_value[22:16], new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_SHARE + 7]) begin
                cfg_share_ym[41:28] <= {new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_INJECT_LO]) begin
                cfg_inject_share[27:0] <= {new_value[30:24], new_value[22:16], new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_INJECT_HI]) begin
                cfg_inject_share[55:28] <= {new_value[30:24], new_value[22:16], new_value[14:8], new_value[6:0]};
            end
            if (select[SELECT_EJECT_LO]) begin
                cfg_eject_share[31:0] <= new_value;
            end
            if (select[SELECT_EJECT_HI]) begin
                cfg_eject_share[63:32] <= new_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------

    // Bit 8 arms only when its byte lane is written, because the merged value
    // carries the pending flag read back in that bit
    wire arm = access_strobe[1] & access_wdata[8];

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_select     <= 3'd0;
            cfg_inject_buffer <= 1'b0;
            cfg_inject_word   <= 1'b0;
            cfg_inject_double <= 1'b0;
        end else if (commit && select[SELECT_ECC]) begin
            inject_select     <= new_value[2:0];
            cfg_inject_buffer <= new_value[2:0] == 3'd5;
            cfg_inject_word   <= new_value[4];
            cfg_inject_double <= new_value[5];
        end
    end

    // ------------------------------------------------------------------------
    // Pulses
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_load        <= 1'b0;
            cfg_inject_arm  <= 5'd0;
            cfg_table_we    <= 1'b0;
            cfg_table_wdata <= 9'd0;
            count_clear     <= 4'd0;
        end else begin
            cfg_load       <= commit & select[SELECT_CTRL] & new_value[0] & ~cfg_enable & status_idle;
            cfg_table_we   <= commit & select[SELECT_TABLE];
            count_clear    <= {4{commit}} & select[SELECT_COUNT +: 4];
            cfg_inject_arm <= {5{commit & select[SELECT_ECC] & arm}}
                            & {new_value[2:1] == 2'b10,
                               new_value[2:0] == 3'd3,
                               new_value[2:0] == 3'd2,
                               new_value[2:0] == 3'd1,
                               new_value[2:0] == 3'd0};
            if (commit && select[SELECT_TABLE]) begin
                cfg_table_wdata <= {new_value[31], new_value[9], new_value[8], new_value[6:4], new_value[2:0]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Share checks
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_stop_share
            top_share_check u_check (
                .clk         (clk),
                .rst_n       (rst_n),
                .region_size ({16'd0,
                               1'b0, share[g][41:35], 1'b0, share[g][34:28],
                               1'b0, share[g][27:21], 1'b0, share[g][20:14],
                               1'b0, share[g][13:7],  1'b0, share[g][6:0]}),
                .depth       (8'd64),
                .fits        (shares_fit[g])
            );
        end
    endgenerate

    top_share_check u_inject_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .region_size ({1'b0, cfg_inject_share[55:49], 1'b0, cfg_inject_share[48:42],
                       1'b0, cfg_inject_share[41:35], 1'b0, cfg_inject_share[34:28],
                       1'b0, cfg_inject_share[27:21], 1'b0, cfg_inject_share[20:14],
                       1'b0, cfg_inject_share[13:7],  1'b0, cfg_inject_share[6:0]}),
        .depth       (8'd64),
        .fits        (shares_fit[4])
    );

    top_share_check u_eject_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .region_size (cfg_eject_share),
        .depth       (8'd128),
        .fits        (shares_fit[5])
    );

endmodule
