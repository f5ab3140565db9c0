// ============================================================================
// port_eject_output.v
// Ejection read, per-class queues and agent output
// ============================================================================

module port_eject_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [5:0]   node_id,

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
    // Sources
    // ------------------------------------------------------------------------

    reg          out_valid;
    reg          parked_valid;
    reg  [234:0] parked_flit;

    wire         arrival_valid = read_data_valid & ~read_data_discard;
    wire [1:0]   arrive = {arrival_valid & read_data_class, arrival_valid & ~read_data_class};

    wire [1:0]   request_count;
    wire [239:0] request_head;
    wire [1:0]   reply_count;
    wire [239:0] reply_head;

    wire request_queued = |request_count;
    wire reply_queued   = |reply_count;

    // A reply comes first, then a parked request, then the request queue
    wire has_reply   = reply_queued | arrive[1];
    wire has_request = parked_valid | request_queued | arrive[0];

    wire select_reply_head   = has_reply & reply_queued;
    wire select_parked       = ~has_reply & parked_valid;
    wire select_request_head = ~has_reply & ~parked_valid & request_queued;
    wire select_new          = (has_reply & ~reply_queued)
                             | (~has_reply & ~parked_valid & ~request_queued & arrive[0]);

    wire [239:0] parked_view = {parked_flit[234:1], 5'b00000, parked_flit[0]};

    wire [239:0] shown = (reply_head     & {240{select_reply_head}})
                       | (parked_view    & {240{select_parked}})
                       | (request_head   & {240{select_request_head}})
                       | (read_data_flit & {240{select_new}});

    // ------------------------------------------------------------------------
    // Presentation
    // ------------------------------------------------------------------------

    // The output register owns the presented flit. A presented reply stays
    // until it moves. A presented request that a reply displaces is parked
    // and presented again before the queued requests. agent_out_ready only
    // reaches clock gate enables and the queue pointers, because it arrives
    // late in the cycle.
    wire move = out_valid & (agent_out_class ? agent_out_ready[1] : agent_out_ready[0]);
    wire park = out_valid & ~agent_out_class & ~move & has_reply;
    wire load = (~out_valid & has_request) | (~out_valid & has_reply) | move | park;

    wire [1:0] pop;
    wire [1:0] push;

    assign pop[1]  = load & select_reply_head;
    assign pop[0]  = load & select_request_head;
    assign push[1] = arrive[1] & ~(load & has_reply & ~reply_queued);
    assign push[0] = arrive[0] & ~(load & select_new & ~has_reply);

    port_eject_fifo u_request_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[0]),
        .push_flit (read_data_flit),
        .pop       (pop[0]),
        .count     (request_count),
        .head_flit (request_head)
    );

    port_eject_fifo u_reply_fifo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (push[1]),
        .push_flit (read_data_flit),
        .pop       (pop[1]),
        .count     (reply_count),
        .head_flit (reply_head)
    );

    // ------------------------------------------------------------------------
    // Output and parked registers
    // ------------------------------------------------------------------------

    wire out_clk;
    wire parked_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    clock_gate u_parked_gate (
        .clk         (clk),
        .enable      (park | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (parked_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            parked_valid <= 1'b0;
        end else begin
            out_valid    <= load ? (has_reply | has_request) : out_valid;
            parked_valid <= park | (parked_valid & ~(load & select_parked));
        end
    end

    // The destination node field goes back to this node's number, and the
    // poison flag in bit 0 becomes the error output
    always @(posedge out_clk) begin
        agent_out_class <= has_reply;
        agent_out_error <= shown[0];
        agent_out_flit  <= {shown[239:6], node_id};
    end

    always @(posedge parked_clk) begin
        parked_flit <= {agent_out_flit[239:6], agent_out_error};
    end

    assign agent_out_valid = out_valid & rst_n;

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // A class takes a read while its queue, with the reads in flight, stays
    // within three entries and all its flits, the presented and parked ones
    // included, within four. Moves are not counted ahead because
    // agent_out_ready arrives late in the cycle.
    reg        issued_valid;
    reg        issued_class;

    wire [1:0] request_flight = {1'b0, issued_valid & ~issued_class}
                              + {1'b0, read_data_valid & ~read_data_class};
    wire [1:0] reply_flight   = {1'b0, issued_valid & issued_class}
                              + {1'b0, read_data_valid & read_data_class};

    wire [2:0] request_queue = {1'b0, request_count} + {1'b0, request_flight};
    wire [2:0] reply_queue   = {1'b0, reply_count} + {1'b0, reply_flight};

    wire [1:0] request_held = {1'b0, out_valid & ~agent_out_class} + {1'b0, parked_valid};
    wire [1:0] reply_held   = {1'b0, out_valid & agent_out_class};

    wire request_room = (request_queue < 3'd3) & ((request_queue + {1'b0, request_held}) < 3'd4);
    wire reply_room   = (reply_queue < 3'd3) & ((reply_queue + {1'b0, reply_held}) < 3'd4);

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
            issued_valid <= 1'b0;
            issued_class <= 1'b0;
            credit_out   <= 8'd0;
        end else begin
            issued_valid <= read_valid;
            issued_class <= read_region[0];
            credit_out   <= {7'd0, read_valid} << read_region;
        end
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    assign busy = out_valid | parked_valid | request_queued | reply_queued
                | issued_valid | read_data_valid | (|credit_out);

endmodule
