// ============================================================================
// port_eject_output.v
// Ejection read, per-class queues and agent output
// ============================================================================

module port_eject_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [5:0]   cfg_node_id,

    input  wire [7:0]   region_empty,
    output wire         read_valid,
    output wire [2:0]   read_region,
    input  wire         read_data_valid,
    input  wire         read_data_class,
    input  wire [239:0] read_data_flit,
    input  wire         read_data_discard,

    output reg  [7:0]   credit_out,

    output wire         agent_out_valid,
    output reg          agent_out_class,
    output reg          agent_out_error,
    output reg  [239:0] agent_out_flit,
    input  wire [1:0]   agent_out_ready,

    output wire         busy
);

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    reg          out_valid;

    wire         move = out_valid & (agent_out_class ? agent_out_ready[1] : agent_out_ready[0]);
    wire [1:0]   pop  = {move & agent_out_class, move & ~agent_out_class};

    wire         arrival_valid = read_data_valid & ~read_data_discard;
    wire [1:0]   arrive = {arrival_valid & read_data_class, arrival_valid & ~read_data_class};

    wire [2:0]   request_count;
    wire [239:0] request_head;
    wire [239:0] request_next;
    wire [2:0]   reply_count;
    wire [239:0] reply_head;
    wire [239:0] reply_next;

    // Every flit stays queued until it moves, and agent_out holds a copy of
    // the head of its class. A request that a reply replaces is therefore
    // still at its head when it is presented again.
    port_eject_fifo u_request_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (arrive[0]),
        .push_flit (read_data_flit),
        .pop       (pop[0]),
        .count     (request_count),
        .head_flit (request_head),
        .next_flit (request_next)
    );

    port_eject_fifo u_reply_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (arrive[1]),
        .push_flit (read_data_flit),
        .pop       (pop[1]),
        .count     (reply_count),
        .head_flit (reply_head),
        .next_flit (reply_next)
    );

    // ------------------------------------------------------------------------
    // Presentation
    // ------------------------------------------------------------------------

    // Heads at the next edge, without and with the pop of this cycle
    wire request_stay_entry = |request_count;
    wire request_pop_entry  = request_count > 3'd1;
    wire reply_stay_entry   = |reply_count;
    wire reply_pop_entry    = reply_count > 3'd1;

    wire request_has = (pop[0] ? request_pop_entry : request_stay_entry) | arrive[0];
    wire reply_has   = (pop[1] ? reply_pop_entry : reply_stay_entry) | arrive[1];

    // A presented reply waits for its move, a presented request only until
    // a reply is there
    wire hold         = out_valid & ~move & (agent_out_class | ~reply_has);
    wire show_reply   = ~hold & reply_has;
    wire show_request = ~hold & ~reply_has & request_has;

    wire select_reply_head   = show_reply & ~pop[1] & reply_stay_entry;
    wire select_reply_next   = show_reply & pop[1] & reply_pop_entry;
    wire select_reply_new    = show_reply & ~(pop[1] ? reply_pop_entry : reply_stay_entry);
    wire select_request_head = show_request & ~pop[0] & request_stay_entry;
    wire select_request_next = show_request & pop[0] & request_pop_entry;
    wire select_request_new  = show_request & ~(pop[0] ? request_pop_entry : request_stay_entry);
    wire select_new          = select_reply_new | select_request_new;

    wire [239:0] shown = (reply_head     & {240{select_reply_head}})
                       | (reply_next     & {240{select_reply_next}})
                       | (request_head   & {240{select_request_head}})
                       | (request_next   & {240{select_request_next}})
                       | (read_data_flit & {240{select_new}});

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (show_reply | show_request | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= hold | show_reply | show_request;
        end
    end

    // The destination node field goes back to this node's number, and the
    // poison flag in bit 0 becomes the error output
    always @(posedge out_clk) begin
        agent_out_class <= show_reply;
        agent_out_error <= shown[0];
        agent_out_flit  <= {shown[239:6], cfg_node_id};
    end

    assign agent_out_valid = out_valid & rst_n;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // A read is issued only when its class queue has room for it with the
    // reads in flight. Moves are not counted ahead because agent_out_ready
    // arrives late in the cycle.
    reg        issued_valid;
    reg        issued_class;

    wire [1:0] request_flight = {1'b0, issued_valid & ~issued_class}
                              + {1'b0, read_data_valid & ~read_data_class};
    wire [1:0] reply_flight   = {1'b0, issued_valid & issued_class}
                              + {1'b0, read_data_valid & read_data_class};

    wire       request_room = ({1'b0, request_count} + {2'b00, request_flight}) < 4'd4;
    wire       reply_room   = ({1'b0, reply_count} + {2'b00, reply_flight}) < 4'd4;

    port_region_arbiter u_read_arbiter (
        .clk      (clk),
        .rst_n    (rst_n),
        .eligible (~region_empty),
        .room     ({reply_room, request_room}),
        .issue    (read_valid),
        .region   (read_region)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            issued_valid  <= 1'b0;
            issued_class  <= 1'b0;
            credit_out    <= 8'd0;
        end else begin
            issued_valid  <= read_valid;
            issued_class  <= read_region[0];
            credit_out    <= {7'd0, read_valid} << read_region;
        end
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    assign busy = out_valid | (|request_count) | (|reply_count)
                | issued_valid | read_data_valid | (|credit_out);

endmodule
