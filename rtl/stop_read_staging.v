// ============================================================================
// stop_read_staging.v
// Transfer buffer read issue and read staging
// ============================================================================

module stop_read_staging #(
    parameter STAGING_DEPTH = 8
) (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         root_enable,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [5:0]   region_empty,
    output wire         read_valid,
    output wire [2:0]   read_region,
    input  wire         read_data_valid,
    input  wire         read_data_reply,
    input  wire [239:0] read_data_flit,
    input  wire         read_data_discard,

    input  wire         requests_blocked,
    input  wire         pop_reply,
    input  wire         pop_request,
    output reg          reply_head_valid,
    output reg          reply_single,
    output reg          reply_double,
    output reg          request_head_valid,
    output reg  [239:0] reply_head_flit,
    output reg  [239:0] request_head_flit,

    output wire [5:0]   credit_next,
    output reg  [5:0]   credit_sent,
    output wire         busy
);

    localparam INDEX_BITS = (STAGING_DEPTH > 4) ? 3 : 2;
    localparam REPLY_BITS = INDEX_BITS * STAGING_DEPTH;
    localparam REQUEST_BITS = INDEX_BITS * (STAGING_DEPTH - 1);

    integer i;
    integer j;
    integer k;
    integer m;
    integer n;

    // ------------------------------------------------------------------------
    // Staging load, entries held plus reads in flight
    // ------------------------------------------------------------------------

    // Loads are kept as thermometer codes (bit j set when the load exceeds j),
    // so the late pop and issue signals only select a shift.
    reg  [STAGING_DEPTH-1:0] total_level;
    reg  [STAGING_DEPTH-2:0] request_level;

    // Requests that may not be inserted yet leave three entries to replies,
    // because a reply takes three cycles from its read to its insertion.
    wire total_below = ~total_level[STAGING_DEPTH-1];
    wire request_below = requests_blocked ? ~request_level[STAGING_DEPTH-4] : ~request_level[STAGING_DEPTH-2];

    // An insertion in this cycle frees its entry before the read issued now
    // returns, so the pop is counted here. Without it a depth of 4 cannot
    // stream requests at one per cycle.
    wire pop_any = pop_reply | pop_request;

    // ------------------------------------------------------------------------
    // Region rotation
    // ------------------------------------------------------------------------

    // Even regions hold requests, odd regions replies. The pops arrive late
    // from the slot-grab decision, so both picks are made from registers and
    // the pops only select one. Any pop makes room for a reply, and a popped
    // request also for a request past the request limit.
    localparam [5:0] REQUEST_REGIONS = 6'b010101;
    localparam [5:0] REPLY_REGIONS   = 6'b101010;

    function [5:0] rotate_pick;
        input [5:0] ready;
        input [5:0] mask;
        reg   [5:0] candidates;
        reg         lower;
        integer     r;
        begin
            candidates = (|(ready & mask)) ? (ready & mask) : ready;
            lower = 1'b0;
            for (r = 0; r < 6; r = r + 1) begin
                rotate_pick[r] = candidates[r] & ~lower;
                lower = lower | candidates[r];
            end
        end
    endfunction

    function [2:0] region_number;
        input [5:1] one_hot;
        begin
            region_number = {one_hot[4] | one_hot[5], one_hot[2] | one_hot[3], one_hot[1] | one_hot[3] | one_hot[5]};
        end
    endfunction

    reg  [5:0] rotate_mask;

    wire [5:0] occupied = ~region_empty;
    wire [5:0] pick_any = rotate_pick(occupied, rotate_mask);
    wire [5:0] pick_reply = rotate_pick(occupied & REPLY_REGIONS, rotate_mask);
    wire       request_ready = |(occupied & REQUEST_REGIONS);
    wire       reply_ready = |(occupied & REPLY_REGIONS);

    wire [2:0] region_any = region_number(pick_any[5:1]);
    wire [2:0] region_reply = region_number(pick_reply[5:1]);

    wire       room = total_below | pop_any;
    wire       either_class = pop_request | request_below;
    wire [5:0] pick = {6{room}} & (either_class ? pick_any : pick_reply);

    reg  [5:0] after_pick;

    always @(*) begin
        after_pick[0] = 1'b0;
        for (i = 1; i < 6; i = i + 1) begin
            after_pick[i] = after_pick[i-1] | pick[i-1];
        end
    end

    assign read_valid = room & (reply_ready | (either_class & request_ready));
    assign read_region = either_class ? region_any : region_reply;
    assign credit_next = pick;

    always @(posedge clk) begin
        if (!rst_n) begin
            rotate_mask <= 6'b111111;
            credit_sent <= 6'b000000;
        end else begin
            if (read_valid) begin
                rotate_mask <= after_pick;
            end
            credit_sent <= pick;
        end
    end

    // ------------------------------------------------------------------------
    // Load update
    // ------------------------------------------------------------------------

    // One step up for an issue, one down for each pop or discard.
    wire issue_request = pick[0] | pick[2] | pick[4];

    wire discard = read_data_valid & read_data_discard;
    wire discard_request = discard & ~read_data_reply;

    wire [STAGING_DEPTH-1:0] total_up = {total_level[STAGING_DEPTH-2:0], 1'b1};
    wire [STAGING_DEPTH-1:0] total_down = {1'b0, total_level[STAGING_DEPTH-1:1]};
    wire [STAGING_DEPTH-1:0] total_down_two = {2'b00, total_level[STAGING_DEPTH-1:2]};

    wire [STAGING_DEPTH-2:0] request_up = {request_level[STAGING_DEPTH-3:0], 1'b1};
    wire [STAGING_DEPTH-2:0] request_down = {1'b0, request_level[STAGING_DEPTH-2:1]};
    wire [STAGING_DEPTH-2:0] request_down_two = {2'b00, request_level[STAGING_DEPTH-2:2]};

    reg  [STAGING_DEPTH-1:0] total_next;
    reg  [STAGING_DEPTH-2:0] request_next;

    always @(*) begin
        case ({read_valid, pop_any, discard})
            3'b100:  total_next = total_up;
            3'b000,
            3'b110,
            3'b101:  total_next = total_level;
            3'b011:  total_next = total_down_two;
            default: total_next = total_down;
        endcase
        case ({issue_request, pop_request, discard_request})
            3'b100:  request_next = request_up;
            3'b000,
            3'b110,
            3'b101:  request_next = request_level;
            3'b011:  request_next = request_down_two;
            default: request_next = request_down;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            total_level <= {STAGING_DEPTH{1'b0}};
            request_level <= {(STAGING_DEPTH-1){1'b0}};
        end else begin
            total_level <= total_next;
            request_level <= request_next;
        end
    end

    assign busy = total_level[0];

    // ------------------------------------------------------------------------
    // Entry allocation
    // ------------------------------------------------------------------------

    wire push = read_data_valid & ~read_data_discard;
    wire push_reply = push & read_data_reply;
    wire push_request = push & ~read_data_reply;

    reg  [STAGING_DEPTH-1:0] used;
    reg  [STAGING_DEPTH-1:0] allocate;
    reg  [INDEX_BITS-1:0]    allocate_index;
    reg                      taken;

    always @(*) begin
        taken = 1'b0;
        allocate_index = {INDEX_BITS{1'b0}};
        for (j = 0; j < STAGING_DEPTH; j = j + 1) begin
            allocate[j] = ~used[j] & ~taken;
            if (allocate[j]) begin
                allocate_index = j[INDEX_BITS-1:0];
            end
            taken = taken | ~used[j];
        end
    end

    // ------------------------------------------------------------------------
    // Class order
    // ------------------------------------------------------------------------

    // Each class keeps the entry numbers of its flits in arrival order, with
    // the head at position 0.
    reg  [REPLY_BITS-1:0]   reply_order;
    reg  [REQUEST_BITS-1:0] request_order;
    reg  [3:0]              reply_count;
    reg  [3:0]              request_count;

    wire [REPLY_BITS-1:0]   reply_order_shifted = {{INDEX_BITS{1'b0}}, reply_order[REPLY_BITS-1:INDEX_BITS]};
    wire [REQUEST_BITS-1:0] request_order_shifted = {{INDEX_BITS{1'b0}}, request_order[REQUEST_BITS-1:INDEX_BITS]};

    wire [3:0] reply_position = pop_reply ? reply_count - 4'd1 : reply_count;
    wire [3:0] request_position = pop_request ? request_count - 4'd1 : request_count;

    wire [3:0] reply_count_next = reply_count + {3'd0, push_reply} - {3'd0, pop_reply};
    wire [3:0] request_count_next = request_count + {3'd0, push_request} - {3'd0, pop_request};

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_order <= {REPLY_BITS{1'b0}};
            reply_count <= 4'd0;
            reply_head_valid <= 1'b0;
            reply_single <= 1'b0;
            reply_double <= 1'b0;
        end else begin
            for (m = 0; m < STAGING_DEPTH; m = m + 1) begin
                if (push_reply && reply_position == m[3:0]) begin
                    reply_order[m*INDEX_BITS +: INDEX_BITS] <= allocate_index;
                end else if (pop_reply) begin
                    reply_order[m*INDEX_BITS +: INDEX_BITS] <= reply_order_shifted[m*INDEX_BITS +: INDEX_BITS];
                end
            end
            reply_count <= reply_count_next;
            reply_head_valid <= (reply_count_next != 4'd0);
            reply_single <= (reply_count_next == 4'd1);
            reply_double <= (reply_count_next == 4'd2);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_order <= {REQUEST_BITS{1'b0}};
            request_count <= 4'd0;
            request_head_valid <= 1'b0;
        end else begin
            for (n = 0; n < STAGING_DEPTH - 1; n = n + 1) begin
                if (push_request && request_position == n[3:0]) begin
                    request_order[n*INDEX_BITS +: INDEX_BITS] <= allocate_index;
                end else if (pop_request) begin
                    request_order[n*INDEX_BITS +: INDEX_BITS] <= request_order_shifted[n*INDEX_BITS +: INDEX_BITS];
                end
            end
            request_count <= request_count_next;
            request_head_valid <= (request_count_next != 4'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Heads
    // ------------------------------------------------------------------------

    wire [INDEX_BITS-1:0] reply_head_index = reply_order[INDEX_BITS-1:0];
    wire [INDEX_BITS-1:0] request_head_index = request_order[INDEX_BITS-1:0];

    reg  [STAGING_DEPTH-1:0] reply_head_select;
    reg  [STAGING_DEPTH-1:0] request_head_select;
    wire [STAGING_DEPTH*240-1:0] entry_flits;

    always @(*) begin
        reply_head_flit = 240'd0;
        request_head_flit = 240'd0;
        for (k = 0; k < STAGING_DEPTH; k = k + 1) begin
            reply_head_select[k] = (reply_head_index == k[INDEX_BITS-1:0]);
            request_head_select[k] = (request_head_index == k[INDEX_BITS-1:0]);
            reply_head_flit = reply_head_flit | (entry_flits[k*240 +: 240] & {240{reply_head_select[k]}});
            request_head_flit = request_head_flit | (entry_flits[k*240 +: 240] & {240{request_head_select[k]}});
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    wire [STAGING_DEPTH-1:0] release_entry = ({STAGING_DEPTH{pop_reply}} & reply_head_select)
                                           | ({STAGING_DEPTH{pop_request}} & request_head_select);

    always @(posedge clk) begin
        if (!rst_n) begin
            used <= {STAGING_DEPTH{1'b0}};
        end else begin
            used <= (used & ~release_entry) | ({STAGING_DEPTH{push}} & allocate);
        end
    end

    // Each entry is written once per flit, through its own gate.
    genvar e;

    generate
        for (e = 0; e < STAGING_DEPTH; e = e + 1) begin : entry
            wire        flit_clk;
            reg [239:0] flit;

            clock_gate u_gate (
                .clk         (free_clk),
                .enable      (root_enable & ((push & allocate[e]) | ~rst_n)),
                .test_enable (scan_en),
                .gated_clk   (flit_clk)
            );

            always @(posedge flit_clk) begin
                flit <= read_data_flit;
            end

            assign entry_flits[e*240 +: 240] = flit;
        end
    endgenerate

endmodule
