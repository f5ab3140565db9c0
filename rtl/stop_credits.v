// ============================================================================
// stop_credits.v
// Destination credits, credit holds and requests
// ============================================================================

module stop_credits (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        root_enable,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enabled,
    input  wire        reload,
    input  wire [15:0] credit_eject,
    input  wire [13:0] credit_plus,
    input  wire [13:0] credit_minus,
    input  wire [7:0]  ring_len,

    input  wire [2:0]  r1_destination,
    input  wire        r1_class,
    input  wire        r3_class,

    input  wire [5:0]  credit_return,
    input  wire [2:0]  arb_gnt_in,
    output wire [2:0]  request_next,
    output wire [2:0]  retry_next,
    output reg  [2:0]  requested,

    output reg  [2:0]  r3_request,
    output reg         r3_granted,

    output wire        credits_away,
    output wire        holding
);

    // ------------------------------------------------------------------------
    // Counter index 2d + c
    // ------------------------------------------------------------------------

    // The turn counters are 7 bits wide. Bit 7 of their next value is forced
    // to 0, so synthesis removes those flops.
    wire [47:0] initial_credit = {1'b0, credit_minus[13:7],
                                  1'b0, credit_minus[6:0],
                                  1'b0, credit_plus[13:7],
                                  1'b0, credit_plus[6:0],
                                  credit_eject[15:8],
                                  credit_eject[7:0]};

    wire [5:0] select;
    wire [5:0] take;
    wire [5:0] nonzero_flag;
    wire [5:0] available_flag;
    wire [5:0] away_flag;
    wire [2:0] hold_flag;
    wire [2:0] hold_class_flag;
    wire [2:0] hold_next_flag;
    wire [2:0] hold_class_next_flag;
    wire [2:0] due_flag;
    wire [2:0] held_request;
    wire [2:0] lent_next_flag;

    // ------------------------------------------------------------------------
    // Request decision at R1
    // ------------------------------------------------------------------------

    // The held slot asks with the whole counter, every other candidate with
    // the counter less the credit kept back for the held slot. r1_destination
    // was decoded with the slot's own enable, so a slot that entered enabled
    // still asks after the enable falls.
    genvar k;

    generate
        for (k = 0; k < 6; k = k + 1) begin : decision
            wire class_match = (k % 2 == 1) ? r1_class : ~r1_class;
            wire held_class = (k % 2 == 1) ? hold_class_flag[k/2] : ~hold_class_flag[k/2];

            assign select[k] = r1_destination[k/2] & class_match;
            assign take[k] = select[k] & ((due_flag[k/2] & held_class) ? nonzero_flag[k] : available_flag[k]);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Credit hold per destination
    // ------------------------------------------------------------------------

    // A hold started by a missed grant is taken at R3, two stages after R1,
    // so its first lap is two cycles shorter. A hold handed on at R3 to a
    // slot that missed at R2 time is one cycle shorter. The lap lengths and
    // the compares for the due flag are loaded values, defined below.
    reg  [7:0] lap_from_r1;
    reg  [7:0] lap_from_r2;
    reg  [7:0] lap_from_r3;
    reg        ring_len_one;
    reg        ring_len_two;
    reg        ring_len_three;

    reg  [2:0] r2_held;
    reg  [2:0] r3_held;

    genvar d;

    generate
        for (d = 0; d < 3; d = d + 1) begin : destination
            reg        hold;
            reg        hold_class;
            reg  [7:0] countdown;
            reg        due;
            reg        successor;
            reg        successor_class;

            wire [1:0] pair_select = select[2*d+1:2*d];
            wire [1:0] pair_take = take[2*d+1:2*d];

            // hold start, lap and end
            wire held_slot = due & (hold_class ? pair_select[1] : pair_select[0]);
            wire expired = due & ~held_slot;
            wire missed_credit = |(pair_select & ~pair_take);
            wire missed_grant = r3_request[d] & ~r3_granted;
            wire start = ~hold & (missed_grant | missed_credit);
            wire won = r3_held[d] & r3_granted;
            wire finish = won | expired | ~enabled;

            // A grant to the held slot hands the hold to the first slot
            // behind it that missed a credit meanwhile, so the holds walk
            // the ring slot by slot. Restarting at the next miss lets the
            // credit phase pick the same few positions on every lap when the
            // ring length is a multiple of the credit interval.
            wire handoff = enabled & won & (successor | missed_credit);
            wire hold_next = handoff | (~finish & (hold | start));

            // A missed grant and a missed credit can start together. The
            // slot at R3 is ahead on the ring and takes the hold.
            wire hold_class_next = handoff ? (successor ? successor_class : r1_class) :
                                   ~start ? hold_class :
                                   missed_grant ? r3_class :
                                   r1_class;

            wire [7:0] countdown_next = handoff ? (successor ? lap_from_r2 : lap_from_r1) :
                                        (start & missed_grant) ? lap_from_r3 :
                                        (start | held_slot) ? lap_from_r1 :
                                        hold ? countdown - 8'd1 :
                                        countdown;

            wire last_next = handoff ? (successor ? ring_len_two : ring_len_one) :
                             (start & missed_grant) ? ring_len_three :
                             (start | held_slot) ? ring_len_one :
                             hold ? (countdown == 8'd2) :
                             (countdown == 8'd1);

            always @(posedge clk) begin
                if (!rst_n || reload) begin
                    hold <= 1'b0;
                    hold_class <= 1'b0;
                    countdown <= 8'd0;
                    due <= 1'b0;
                    successor <= 1'b0;
                    successor_class <= 1'b0;
                end else begin
                    hold <= hold_next;
                    hold_class <= hold_class_next;
                    countdown <= countdown_next;
                    due <= hold_next & last_next;
                    successor <= r2_held[d] & missed_credit;
                    successor_class <= r1_class;
                end
            end

            assign hold_flag[d] = hold;
            assign hold_class_flag[d] = hold_class;
            assign hold_next_flag[d] = hold_next;
            assign hold_class_next_flag[d] = hold_class_next;
            assign due_flag[d] = due;
            assign held_request[d] = held_slot & (|pair_take);

            // No credit is kept back while the held request is in flight,
            // because the held slot already has one. A missed grant gives it
            // back at R3, where it is kept again. Keeping a second one would
            // make the next slot miss and hand the hold on for ever, at seven
            // flits in eight cycles. held_taking is formed from the nonzero
            // flag to keep it off the take path.
            wire held_taking = held_slot & (hold_class ? nonzero_flag[2*d+1] : nonzero_flag[2*d]);

            assign lent_next_flag[d] = held_taking | r2_held[d];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Loaded values
    // ------------------------------------------------------------------------

    // The configuration copies follow software while the node is disabled,
    // so the credits-home check compares against the values taken at reset
    // and at the last reload. The gate is open in reset, so no reset term is
    // needed. The lap lengths are taken at the same edges, which keeps the
    // subtractors off the countdown and due paths. Holds are cleared during
    // the reload cycle, so none starts before these values are loaded.
    wire        loaded_clk;
    reg  [47:0] loaded_credit;

    clock_gate u_loaded_gate (
        .clk         (free_clk),
        .enable      (root_enable & (reload | ~rst_n)),
        .test_enable (scan_en),
        .gated_clk   (loaded_clk)
    );

    always @(posedge loaded_clk) begin
        loaded_credit <= initial_credit;
        lap_from_r1 <= ring_len;
        lap_from_r2 <= ring_len - 8'd1;
        lap_from_r3 <= ring_len - 8'd2;
        ring_len_one <= (ring_len == 8'd1);
        ring_len_two <= (ring_len == 8'd2);
        ring_len_three <= (ring_len == 8'd3);
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    generate
        for (k = 0; k < 6; k = k + 1) begin : share
            localparam [7:0] WIDTH_MASK = (k < 2) ? 8'hFF : 8'h7F;

            wire [7:0] initial_value = initial_credit[8*k +: 8] & WIDTH_MASK;
            wire [7:0] loaded_value = loaded_credit[8*k +: 8] & WIDTH_MASK;
            wire       r3_match = (k % 2 == 1) ? r3_class : ~r3_class;
            wire       kept_next = hold_next_flag[k/2] & ~lent_next_flag[k/2]
                                 & ((k % 2 == 1) ? hold_class_next_flag[k/2] : ~hold_class_next_flag[k/2]);

            reg  [7:0] count;
            reg        away;
            reg        nonzero;
            reg        available;

            // A request that comes back without a grant returns its credit
            // at R3.
            wire       giveback = r3_request[k/2] & ~r3_granted & r3_match;

            wire [7:0] settled = count + {7'd0, giveback} - {7'd0, take[k]};
            wire [7:0] count_next = (settled + {7'd0, credit_return[k]}) & WIDTH_MASK;
            wire       next_nonzero = |count_next;
            wire       next_above_one = |count_next[7:1];

            always @(posedge clk) begin
                if (!rst_n || reload) begin
                    count <= initial_value;
                    nonzero <= |initial_value;
                    available <= |initial_value;
                    away <= 1'b0;
                end else begin
                    count <= count_next;
                    nonzero <= next_nonzero;
                    available <= kept_next ? next_above_one : next_nonzero;
                    away <= (count_next != loaded_value);
                end
            end

            always @(posedge clk) begin
                if (rst_n && !reload) begin
                    assert (count <= loaded_value);
                end
            end

            assign nonzero_flag[k] = nonzero;
            assign available_flag[k] = available;
            assign away_flag[k] = away;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request and grant registers
    // ------------------------------------------------------------------------

    // The pin registers sit in ring_stop and load request_next and
    // retry_next. requested and r2_held are the internal copies.
    assign request_next[0] = take[0] | take[1];
    assign request_next[1] = take[2] | take[3];
    assign request_next[2] = take[4] | take[5];
    assign retry_next = held_request;

    always @(posedge clk) begin
        if (!rst_n) begin
            requested <= 3'b000;
            r2_held <= 3'b000;
            r3_request <= 3'b000;
            r3_granted <= 1'b0;
            r3_held <= 3'b000;
        end else begin
            requested <= request_next;
            r2_held <= held_request;
            r3_request <= requested;
            r3_granted <= |(arb_gnt_in & requested);
            r3_held <= r2_held;
        end
    end

    assign credits_away = |away_flag;
    assign holding = |hold_flag;

endmodule
