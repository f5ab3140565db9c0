// ============================================================================
// stop_slot_grab.v
// Slot-grab decision at R3 and extract register
// ============================================================================

module stop_slot_grab (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         root_enable,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   coord,

    input  wire         r3_valid,
    input  wire         r3_enabled,
    input  wire [1:0]   r3_class,
    input  wire [5:0]   r3_token,
    input  wire [239:0] r3_flit,
    input  wire         r3_candidate,
    input  wire         r3_own_reservation,
    input  wire         r3_open_empty,
    input  wire         r3_open_full,
    input  wire [2:0]   r3_request,
    input  wire         r3_granted,
    input  wire         reply_mark,
    input  wire         reply_seen,

    input  wire         reply_head_valid,
    input  wire         reply_single,
    input  wire         reply_double,
    input  wire [1:0]   reply_window,
    input  wire [239:0] reply_head_flit,
    input  wire         request_head_valid,
    input  wire [239:0] request_head_flit,
    input  wire [1:0]   starving,
    input  wire [1:0]   outstanding,

    output wire         next_valid,
    output wire [1:0]   next_class,
    output wire [5:0]   next_token,
    output wire         next_flit_load,
    output wire [239:0] next_flit,

    output wire [1:0]   insert,
    output wire [1:0]   mark,
    output wire [1:0]   release_mark,

    output wire [2:0]   extract_next,
    output reg  [2:0]   extracted,
    output reg  [1:0]   extract_class,
    output reg  [239:0] extract_flit
);

    // ------------------------------------------------------------------------
    // Extraction
    // ------------------------------------------------------------------------

    // A grant is only registered for a candidate that requested, and every
    // grant is used, even when the node was disabled since the request.
    wire extract = r3_granted;
    wire keep = r3_valid & ~extract;

    // ------------------------------------------------------------------------
    // Insertion
    // ------------------------------------------------------------------------

    // The slot is open to this stop when it is empty or extracted now and
    // carries no other stop's reservation.
    wire reply_slot = r3_token[1] | reply_mark;
    wire open_slot = r3_open_empty | (r3_open_full & extract);

    // An ordinary slot takes a request instead of the reply head when no more
    // replies are staged than empty reply slots are in R0 to R2, and takes it
    // instead of a lone reply for the lap after the reply slot passed open.
    // The reply then leaves in the reply slot, which is not lost to a staging
    // that holds only requests.
    wire reply_coming = (reply_window[0] & reply_single) | (reply_window[1] & reply_double);
    wire request_ready = request_head_valid & reply_seen;
    wire defer_reply = reply_coming & request_ready & ~reply_slot & ~r3_own_reservation;

    // An own reservation takes only its class, which the reply-slot bit gives.
    wire insert_reply = open_slot & reply_head_valid & (reply_slot | ~r3_own_reservation) & ~defer_reply;
    wire insert_request = open_slot & request_ready & ~reply_slot & (r3_own_reservation | ~reply_head_valid | reply_coming);
    wire inserting = insert_reply | insert_request;

    assign insert = {insert_reply, insert_request};

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    // A disabled stop can't use its reservation, so it clears the one it
    // has outstanding of that class when the slot passes. A slot of a
    // reservation that this stop doesn't hold (one set before a core reset)
    // is left to the stop that holds it.
    wire own_class_waiting = r3_token[1] ? reply_head_valid : request_head_valid;
    wire own_class_pending = r3_token[1] ? outstanding[1] : outstanding[0];
    wire release_unused = r3_enabled ? ~own_class_waiting : own_class_pending;
    wire release_own = r3_own_reservation & (inserting | release_unused);

    assign release_mark = {release_own & r3_token[1], release_own & ~r3_token[1]};

    wire unreserved = ~r3_token[2];
    wire mark_request = r3_enabled & starving[0] & ~outstanding[0] & unreserved & ~reply_slot & ~insert_request;
    wire mark_reply = r3_enabled & starving[1] & ~outstanding[1] & unreserved & reply_slot & ~insert_reply;
    wire reserve = mark_request | mark_reply;

    assign mark = {mark_reply, mark_request};

    // ------------------------------------------------------------------------
    // R4 slot
    // ------------------------------------------------------------------------

    // The candidate was decoded with this slot's enable
    wire retry = keep & (r3_token[0] | r3_candidate);

    assign next_valid = keep | inserting;

    assign next_class = ({2{insert_reply}} & {reply_head_flit[0], 1'b1})
                      | ({2{insert_request}} & {request_head_flit[0], 1'b0})
                      | ({2{keep}} & r3_class);

    assign next_token[0] = retry;
    assign next_token[1] = reply_slot;
    assign next_token[2] = reserve | (r3_token[2] & ~release_own);
    assign next_token[5:3] = reserve ? coord :
                             release_own ? 3'd0 :
                             r3_token[5:3];

    // Only a valid slot loads R4, so an empty slot shows the last flit.
    assign next_flit_load = next_valid;
    assign next_flit = ({240{insert_reply}} & reply_head_flit)
                     | ({240{insert_request}} & request_head_flit)
                     | ({240{~inserting}} & r3_flit);

    // ------------------------------------------------------------------------
    // Extract register
    // ------------------------------------------------------------------------

    wire extract_clk;

    clock_gate u_extract_gate (
        .clk         (free_clk),
        .enable      (root_enable & (extract | ~rst_n)),
        .test_enable (scan_en),
        .gated_clk   (extract_clk)
    );

    // extracted is the internal copy, the pin register loads extract_next
    assign extract_next = {3{extract}} & r3_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            extracted <= 3'b000;
        end else begin
            extracted <= extract_next;
        end
    end

    always @(posedge extract_clk) begin
        extract_class <= r3_class;
        extract_flit <= r3_flit;
    end

    // ------------------------------------------------------------------------
    // Grant use check
    // ------------------------------------------------------------------------

    // The destination has reserved a write cycle for every grant, so the
    // extract register must take a real candidate at this edge.
    always @(posedge clk) begin
        if (rst_n && r3_granted) begin
            assert (extract && r3_valid && r3_candidate && (|r3_request));
        end
    end

endmodule
