// ============================================================================
// port_eject_output.v
// Ejection read, per-class queues and agent output
// ============================================================================

module port_eject_output (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         root_enable,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         gate_reset,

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
    output wire [239:0] agent_out_flit,
    input  wire [1:0]   agent_out_ready,

    output wire         busy
);

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    // Queues, next registers and the parked register keep a flit without
    // its destination field, as {flit[239:6], poison}
    wire         arrival_valid = read_data_valid & ~read_data_discard;
    wire [1:0]   arrive        = {arrival_valid & read_data_class, arrival_valid & ~read_data_class};
    wire [234:0] arrival_flit  = {read_data_flit[239:6], read_data_flit[0]};

    wire [1:0]   request_count;
    wire [234:0] request_head;
    wire [1:0]   reply_count;
    wire [234:0] reply_head;

    wire request_queued = |request_count;
    wire reply_queued   = |reply_count;

    wire [1:0] pop;

    port_eject_fifo u_request_fifo (
        .clk         (clk),
        .free_clk    (free_clk),
        .root_enable (root_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .gate_reset  (gate_reset),
        .push        (arrive[0]),
        .push_flit   (arrival_flit),
        .pop         (pop[0]),
        .count       (request_count),
        .head_flit   (request_head)
    );

    port_eject_fifo u_reply_fifo (
        .clk         (clk),
        .free_clk    (free_clk),
        .root_enable (root_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .gate_reset  (gate_reset),
        .push        (arrive[1]),
        .push_flit   (arrival_flit),
        .pop         (pop[1]),
        .count       (reply_count),
        .head_flit   (reply_head)
    );

    // ------------------------------------------------------------------------
    // Presentation
    // ------------------------------------------------------------------------

    reg          present_request;
    reg          present_reply;
    reg          next_reply_valid;
    reg          next_request_valid;
    reg          parked_valid;
    wire [234:0] next_reply_flit;
    wire [234:0] next_request_flit;
    reg  [234:0] parked_flit;

    // Next source, replies first, then the parked request
    wire take_reply   = next_reply_valid;
    wire take_parked  = ~next_reply_valid & parked_valid;
    wire take_request = ~next_reply_valid & ~parked_valid & next_request_valid;
    wire next_any     = next_reply_valid | parked_valid | next_request_valid;

    wire [234:0] next_flit = (next_reply_flit   & {235{take_reply}})
                           | (parked_flit       & {235{take_parked}})
                           | (next_request_flit & {235{take_request}});

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    // Returns the next {present_request, present_reply, next_reply_valid,
    // next_request_valid, parked_valid} for a given move. A request displaced
    // by a reply is parked. No request is presented while one is parked, so
    // the parked register is always free then.
    function [4:0] control_next;
        input       move;
        input [4:0] state;
        input       reply_pending;
        input       request_pending;
        reg         presented_request;
        reg         presented_reply;
        reg         reply_valid;
        reg         request_valid;
        reg         parked;
        reg         loading;
        reg         request_taken;
        begin
            {presented_request, presented_reply, reply_valid, request_valid, parked} = state;
            request_taken = ~reply_valid & ~parked & request_valid;
            loading = move
                    | (~presented_request & ~presented_reply & (reply_valid | parked | request_valid))
                    | (presented_request & reply_valid);
            control_next[4] = loading ? (~reply_valid & (parked | request_valid)) : presented_request;
            control_next[3] = loading ? reply_valid : presented_reply;
            control_next[2] = (~reply_valid | loading) ? reply_pending : reply_valid;
            control_next[1] = (~request_valid | (loading & request_taken)) ? request_pending : request_valid;
            control_next[0] = (presented_request & reply_valid & ~move) | (parked & ~(loading & ~reply_valid));
        end
    endfunction

    // Returns {loading, reply_open, request_open, request_after_request,
    // request_after_reply} as seen before the move of that cycle
    function [4:0] control_early;
        input [4:0] state;
        reg         presented_request;
        reg         presented_reply;
        reg         reply_valid;
        reg         request_valid;
        reg         parked;
        reg         loading;
        reg         request_taken;
        begin
            {presented_request, presented_reply, reply_valid, request_valid, parked} = state;
            request_taken = ~reply_valid & ~parked & request_valid;
            loading = (~presented_request & ~presented_reply & (reply_valid | parked | request_valid))
                    | (presented_request & reply_valid);
            control_early = {loading,
                             ~reply_valid | loading,
                             ~request_valid | (loading & request_taken),
                             presented_request & request_taken,
                             presented_reply & request_taken};
        end
    endfunction

    wire reply_ready   = reply_queued | arrive[1];
    wire request_ready = request_queued | arrive[0];

    wire [4:0] control = {present_request, present_reply, next_reply_valid,
                          next_request_valid, parked_valid};

    wire [4:0] control_moved = control_next(1'b1, control, reply_ready, request_ready);
    wire [4:0] control_held  = control_next(1'b0, control, reply_ready, request_ready);

    // ------------------------------------------------------------------------
    // Moves
    // ------------------------------------------------------------------------

    // agent_out_ready is late. It reaches the control flops and the hold
    // muxes of the flit registers, never a flit select or a gate enable. The
    // early terms are kept in flops one cycle ahead for that reason.
    reg load_early;
    reg reply_early;
    reg request_early;
    reg request_after_request;
    reg request_after_reply;

    wire moved = (agent_out_ready[0] & present_request) | (agent_out_ready[1] & present_reply);

    wire reply_open   = moved | reply_early;
    wire request_open = (agent_out_ready[0] & request_after_request)
                      | (agent_out_ready[1] & request_after_reply)
                      | request_early;

    assign pop[1] = reply_open & reply_ready;
    assign pop[0] = request_open & request_ready;

    wire [234:0] reply_candidate   = reply_queued ? reply_head : arrival_flit;
    wire [234:0] request_candidate = request_queued ? request_head : arrival_flit;

    // ------------------------------------------------------------------------
    // Valid flags
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            {present_request, present_reply, next_reply_valid, next_request_valid, parked_valid} <= 5'b00000;
            {load_early, reply_early, request_early, request_after_request, request_after_reply} <= 5'b01100;
        end else if (moved) begin
            {present_request, present_reply, next_reply_valid, next_request_valid, parked_valid} <= control_moved;
            {load_early, reply_early, request_early, request_after_request, request_after_reply} <= control_early(control_moved);
        end else begin
            {present_request, present_reply, next_reply_valid, next_request_valid, parked_valid} <= control_held;
            {load_early, reply_early, request_early, request_after_request, request_after_reply} <= control_early(control_held);
        end
    end

    // Forced low as the reset asserts, and 0 from the first edge in reset
    assign agent_out_valid = (present_request | present_reply) & rst_n;

    // Two edges in reset, so gates that open a cycle late have acted
    reg [1:0] reset_seen;

    // The check's own history starts clear in simulation, whatever state the
    // flops start in, so that it never looks at a register before its reset
    initial reset_seen = 2'b00;

    always @(posedge clk) begin
        reset_seen <= {reset_seen[0], ~rst_n};
        if (reset_seen[1] & ~rst_n) begin
            assert (~present_request & ~present_reply);
        end
    end

    // ------------------------------------------------------------------------
    // Flit registers
    // ------------------------------------------------------------------------

    // Each flit register is split over four gates to keep the load on each
    // enable and gated clock small, and each is kept as three registers so
    // that agent_out_ready reaches no wide register. The new register loads
    // its candidate at every edge where its gate is open, which its gate's
    // registered terms decide. The select register takes the full load term,
    // agent_out_ready included, and picks the new register where the flit
    // moved and the old one where it was held. The old register takes the
    // new one's flit at every edge after a load, so it always holds the flit
    // that was presented before. The register's value is the same at every
    // edge as a single register with a hold mux, and agent_out_ready now
    // drives twelve select registers and the control flops, where it drove
    // 710 hold muxes across the partition's width on run R16.
    wire out_load = (agent_out_ready[0] & present_request & next_any)
                  | (agent_out_ready[1] & present_reply & next_any)
                  | load_early
                  | gate_reset;

    wire reply_load   = pop[1] | gate_reset;
    wire request_load = pop[0] | gate_reset;

    wire out_may_load     = ((present_request | present_reply) & next_any) | load_early | gate_reset;
    wire reply_may_load   = ((present_request | present_reply | reply_early) & reply_ready) | gate_reset;
    wire request_may_load = ((request_after_request | request_after_reply | request_early) & request_ready)
                          | gate_reset;

    wire [239:0] out_flit = {next_flit[234:1], node_id};

    wire [3:0] out_clk;
    wire [3:0] reply_clk;
    wire [3:0] request_clk;
    wire [3:0] out_old_clk;
    wire [3:0] reply_old_clk;
    wire [3:0] request_old_clk;
    wire       parked_clk;

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : flit_slice
            localparam LOW   = 60 * slice;
            localparam WIDTH = (slice == 3) ? 55 : 60;

            reg [59:0]      out_new;
            reg [59:0]      out_old;
            reg [WIDTH-1:0] reply_new;
            reg [WIDTH-1:0] reply_old;
            reg [WIDTH-1:0] request_new;
            reg [WIDTH-1:0] request_old;

            // One select register a slice and register, kept apart so that
            // each stays beside its slice
            (* keep *) reg out_select;
            (* keep *) reg reply_select;
            (* keep *) reg request_select;

            clock_gate u_out_gate (
                .clk         (free_clk),
                .enable      (root_enable & out_may_load),
                .test_enable (scan_en),
                .gated_clk   (out_clk[slice])
            );

            clock_gate u_reply_gate (
                .clk         (free_clk),
                .enable      (root_enable & reply_may_load),
                .test_enable (scan_en),
                .gated_clk   (reply_clk[slice])
            );

            clock_gate u_request_gate (
                .clk         (free_clk),
                .enable      (root_enable & request_may_load),
                .test_enable (scan_en),
                .gated_clk   (request_clk[slice])
            );

            clock_gate u_out_old_gate (
                .clk         (free_clk),
                .enable      (root_enable & (out_select | gate_reset)),
                .test_enable (scan_en),
                .gated_clk   (out_old_clk[slice])
            );

            clock_gate u_reply_old_gate (
                .clk         (free_clk),
                .enable      (root_enable & (reply_select | gate_reset)),
                .test_enable (scan_en),
                .gated_clk   (reply_old_clk[slice])
            );

            clock_gate u_request_old_gate (
                .clk         (free_clk),
                .enable      (root_enable & (request_select | gate_reset)),
                .test_enable (scan_en),
                .gated_clk   (request_old_clk[slice])
            );

            // A load term implies its gate's term, so a new register has
            // always taken its candidate where its select picks it
            always @(posedge clk) begin
                out_select     <= out_load;
                reply_select   <= reply_load;
                request_select <= request_load;
            end

            always @(posedge out_clk[slice]) begin
                out_new <= out_flit[LOW +: 60];
            end

            always @(posedge reply_clk[slice]) begin
                reply_new <= reply_candidate[LOW +: WIDTH];
            end

            always @(posedge request_clk[slice]) begin
                request_new <= request_candidate[LOW +: WIDTH];
            end

            // With the select low the old register already holds the value,
            // so it loads only after a load
            always @(posedge out_old_clk[slice]) begin
                out_old <= out_new;
            end

            always @(posedge reply_old_clk[slice]) begin
                reply_old <= reply_new;
            end

            always @(posedge request_old_clk[slice]) begin
                request_old <= request_new;
            end

            assign agent_out_flit[LOW +: 60]       = out_select ? out_new : out_old;
            assign next_reply_flit[LOW +: WIDTH]   = reply_select ? reply_new : reply_old;
            assign next_request_flit[LOW +: WIDTH] = request_select ? request_new : request_old;

            // Check: the selected value equals that of a single register
            // with a hold mux, as the design had it before. The copies are
            // simulation only: synthesis removes the check and so their
            // loads.
            reg [59:0]      out_single;
            reg [WIDTH-1:0] reply_single;
            reg [WIDTH-1:0] request_single;
            reg             single_known;

            initial single_known = 1'b0;

            always @(posedge clk) begin
                if (out_load) begin
                    out_single <= out_flit[LOW +: 60];
                end
                if (reply_load) begin
                    reply_single <= reply_candidate[LOW +: WIDTH];
                end
                if (request_load) begin
                    request_single <= request_candidate[LOW +: WIDTH];
                end
                if (gate_reset) begin
                    single_known <= 1'b1;
                end
                if (single_known & ~gate_reset) begin
                    assert (agent_out_flit[LOW +: 60] == out_single);
                    assert (next_reply_flit[LOW +: WIDTH] == reply_single);
                    assert (next_request_flit[LOW +: WIDTH] == request_single);
                end
            end
        end
    endgenerate

    // The parked register loads whenever a reply waits behind a presented
    // request. Its valid flag alone tells whether the request moved instead.
    clock_gate u_parked_gate (
        .clk         (free_clk),
        .enable      (root_enable & ((present_request & next_reply_valid) | gate_reset)),
        .test_enable (scan_en),
        .gated_clk   (parked_clk)
    );

    // Class and error are cleared in reset because the outputs must be known
    // then. The flit field restores this node's number.
    always @(posedge out_clk[0]) begin
        if (gate_reset) begin
            agent_out_class <= 1'b0;
            agent_out_error <= 1'b0;
        end else if (out_load) begin
            agent_out_class <= next_reply_valid;
            agent_out_error <= next_flit[0];
        end
    end

    always @(posedge parked_clk) begin
        parked_flit <= {agent_out_flit[239:6], agent_out_error};
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // A class takes a read while its queue, with the reads in flight, stays
    // within three entries. Moves are not counted ahead because
    // agent_out_ready arrives late in the cycle.
    reg        issued_valid;
    reg        issued_class;

    wire [1:0] request_flight = {1'b0, issued_valid & ~issued_class}
                              + {1'b0, read_data_valid & ~read_data_class};
    wire [1:0] reply_flight   = {1'b0, issued_valid & issued_class}
                              + {1'b0, read_data_valid & read_data_class};

    wire [2:0] request_queue = {1'b0, request_count} + {1'b0, request_flight};
    wire [2:0] reply_queue   = {1'b0, reply_count} + {1'b0, reply_flight};

    wire request_room = request_queue < 3'd3;
    wire reply_room   = reply_queue < 3'd3;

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

    assign busy = present_request | present_reply | next_reply_valid | next_request_valid
                | parked_valid | request_queued | reply_queued
                | issued_valid | read_data_valid | (|credit_out);

endmodule
