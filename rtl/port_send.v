// ============================================================================
// port_send.v
// Injection read, send staging, credits and stop requests
// ============================================================================

module port_send (
    input  wire         clk,
    input  wire         root_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         gate_reset,
    input  wire         root_enable,

    input  wire         load,
    input  wire [55:0]  cfg_inject_credit,
    input  wire [7:0]   credit_return,

    input  wire [7:0]   region_empty,
    output wire         read_valid,
    output wire [2:0]   read_region,
    input  wire         read_data_valid,
    input  wire [2:0]   read_data_region,
    input  wire [239:0] read_data_flit,
    input  wire         read_data_discard,

    output reg  [3:0]   arb_req_out,
    output reg  [3:0]   arb_retry_out,
    input  wire [3:0]   arb_gnt_in,

    output reg  [3:0]   extract_valid,
    output wire [7:0]   extract_class,
    output wire [959:0] extract_flit,

    output wire         busy,
    output wire         credits_home
);

    // ------------------------------------------------------------------------
    // Grant stage
    // ------------------------------------------------------------------------

    reg  [3:0] request_class;
    reg  [3:0] granted;
    reg  [3:0] lost;
    reg  [3:0] grant_class;

    always @(posedge root_clk) begin
        if (!rst_n) begin
            granted     <= 4'd0;
            lost        <= 4'd0;
            grant_class <= 4'd0;
        end else begin
            granted     <= arb_req_out & arb_gnt_in;
            lost        <= arb_req_out & ~arb_gnt_in;
            grant_class <= request_class;
        end
    end

    // ------------------------------------------------------------------------
    // Arrivals from the buffer
    // ------------------------------------------------------------------------

    wire arrival_valid = read_data_valid & ~read_data_discard;
    wire dropped_valid = read_data_valid & read_data_discard;

    // ------------------------------------------------------------------------
    // Counters per stop and class
    // ------------------------------------------------------------------------

    // Index 2 * stop + class, the same as the buffer region. credit holds
    // the stop's free slots, taken at request and given back without a
    // grant. budget is the part of credit not yet claimed by a prefetched
    // flit, and staging takes only flits that can be sent. waiting counts
    // staged flits with no request out.
    wire       credit_clk;
    wire [7:0] granted_now;
    wire [7:0] lost_now;
    wire [7:0] available;
    wire [7:0] request;
    wire [7:0] issue;
    wire [7:0] funded;
    wire [7:0] retry_flag;
    wire [7:0] at_home;

    clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (root_enable | (|credit_return)),
        .test_enable (scan_en),
        .gated_clk   (credit_clk)
    );

    // Credits are home when they equal the values of the last reset or
    // cfg_load. Software writes new values into cfg_inject_credit while the
    // node is idle, and these must not make the node look busy.
    wire        loaded_clk;
    reg  [55:0] loaded_credit;

    clock_gate u_loaded_gate (
        .clk         (clk),
        .enable      (root_enable & (load | gate_reset)),
        .test_enable (scan_en),
        .gated_clk   (loaded_clk)
    );

    always @(posedge loaded_clk) begin
        loaded_credit <= cfg_inject_credit;
    end

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : region_credit
            reg  [6:0] credit;
            reg  [6:0] budget;
            reg  [2:0] waiting;
            reg        retry;

            wire [6:0] initial_credit = cfg_inject_credit[7*r +: 7];
            wire       class_match    = (r % 2 == 1) ? grant_class[r/2] : ~grant_class[r/2];
            wire       arrival        = arrival_valid & (read_data_region == r);
            wire       dropped        = dropped_valid & (read_data_region == r);

            assign granted_now[r] = granted[r/2] & class_match;
            assign lost_now[r]    = lost[r/2] & class_match;
            assign available[r]   = (|waiting) | arrival;
            assign funded[r]      = |budget;
            assign retry_flag[r]  = retry | lost_now[r];
            assign at_home[r]     = credit == loaded_credit[7*r +: 7];

            always @(posedge credit_clk) begin
                if (!rst_n || load) begin
                    credit <= initial_credit;
                    budget <= initial_credit;
                end else begin
                    credit <= credit + {6'd0, credit_return[r]} + {6'd0, lost_now[r]} - {6'd0, request[r]};
                    budget <= budget + {6'd0, credit_return[r]} + {6'd0, dropped} - {6'd0, issue[r]};
                end
            end

            always @(posedge root_clk) begin
                if (!rst_n || load) begin
                    waiting <= 3'd0;
                    retry   <= 1'b0;
                end else begin
                    waiting <= waiting + {2'd0, arrival} + {2'd0, lost_now[r]} - {2'd0, request[r]};
                    retry   <= lost_now[r] | (retry & ~granted_now[r]);
                end
            end
        end
    endgenerate

    assign credits_home = &at_home;

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // One request per stop per cycle, a reply first. A flit that arrives in
    // this cycle can be asked for, because it is staged before the grant.
    wire [3:0] want;
    wire [3:0] want_reply;
    wire [3:0] want_retry;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : stop_request
            assign want_reply[s]     = available[2*s + 1];
            assign want[s]           = available[2*s + 1] | available[2*s];
            assign request[2*s + 1]  = available[2*s + 1];
            assign request[2*s]      = available[2*s] & ~available[2*s + 1];
            assign want_retry[s]     = want_reply[s] ? retry_flag[2*s + 1] : retry_flag[2*s];
        end
    endgenerate

    always @(posedge root_clk) begin
        if (!rst_n) begin
            arb_req_out   <= 4'd0;
            arb_retry_out <= 4'd0;
            request_class <= 4'd0;
        end else begin
            arb_req_out   <= want;
            arb_retry_out <= want & want_retry;
            request_class <= want_reply;
        end
    end

    // ------------------------------------------------------------------------
    // Staging pools
    // ------------------------------------------------------------------------

    wire [3:0]   take_request = granted & ~grant_class;
    wire [3:0]   take_reply   = granted & grant_class;
    wire [959:0] request_take_flit;
    wire [959:0] reply_take_flit;
    wire [2:0]   request_count;
    wire [2:0]   reply_count;
    wire [3:0]   request_found;
    wire [3:0]   reply_found;

    port_send_pool u_request_pool (
        .clk         (root_clk),
        .free_clk    (clk),
        .root_enable (root_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .gate_reset  (gate_reset),
        .write_valid (arrival_valid & ~read_data_region[0]),
        .write_stop  (read_data_region[2:1]),
        .write_flit  (read_data_flit),
        .take        (take_request),
        .take_flit   (request_take_flit),
        .found       (request_found),
        .count       (request_count)
    );

    port_send_pool u_reply_pool (
        .clk         (root_clk),
        .free_clk    (clk),
        .root_enable (root_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .gate_reset  (gate_reset),
        .write_valid (arrival_valid & read_data_region[0]),
        .write_stop  (read_data_region[2:1]),
        .write_flit  (read_data_flit),
        .take        (take_reply),
        .take_flit   (reply_take_flit),
        .found       (reply_found),
        .count       (reply_count)
    );

    // ------------------------------------------------------------------------
    // Prefetch
    // ------------------------------------------------------------------------

    reg        issued_valid;
    reg        issued_class;

    function [2:0] ones;
        input [3:0] bits;
        begin
            ones = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
        end
    endfunction

    // A pool takes a read only when its entries, the reads in flight and
    // this one fit in four after the sends of this cycle.
    wire [1:0] request_flight = {1'b0, issued_valid & ~issued_class}
                              + {1'b0, read_data_valid & ~read_data_region[0]};
    wire [1:0] reply_flight   = {1'b0, issued_valid & issued_class}
                              + {1'b0, read_data_valid & read_data_region[0]};

    wire [3:0] request_claim = {1'b0, request_count} + {2'b00, request_flight};
    wire [3:0] reply_claim   = {1'b0, reply_count} + {2'b00, reply_flight};

    wire       request_room = request_claim < (4'd4 + {1'b0, ones(take_request)});
    wire       reply_room   = reply_claim < (4'd4 + {1'b0, ones(take_reply)});

    wire [7:0] eligible = ~region_empty & funded;

    port_region_arbiter u_read_arbiter (
        .clk      (root_clk),
        .rst_n    (rst_n),
        .eligible (eligible),
        .room     ({reply_room, request_room}),
        .issue    (read_valid),
        .region   (read_region)
    );

    generate
        for (r = 0; r < 8; r = r + 1) begin : region_issue
            assign issue[r] = read_valid & (read_region == r);
        end
    endgenerate

    always @(posedge root_clk) begin
        if (!rst_n) begin
            issued_valid  <= 1'b0;
            issued_class  <= 1'b0;
        end else begin
            issued_valid  <= read_valid;
            issued_class  <= read_region[0];
        end
    end

    // ------------------------------------------------------------------------
    // Send registers
    // ------------------------------------------------------------------------

    always @(posedge root_clk) begin
        if (!rst_n) begin
            extract_valid <= 4'd0;
        end else begin
            extract_valid <= granted;
        end
    end

    // The crossbar masks the flit with its valid. The data stays in place
    // after a send.
    generate
        for (s = 0; s < 4; s = s + 1) begin : send_register
            wire         send_clk;
            wire [239:0] send_flit = request_take_flit[240*s +: 240] | reply_take_flit[240*s +: 240];
            reg  [239:0] flit;
            reg  [1:0]   flit_class;

            clock_gate u_send_gate (
                .clk         (clk),
                .enable      (root_enable & (granted[s] | gate_reset)),
                .test_enable (scan_en),
                .gated_clk   (send_clk)
            );

            always @(posedge send_clk) begin
                flit       <= send_flit;
                flit_class <= {send_flit[0], grant_class[s]};
            end

            assign extract_flit[240*s +: 240] = flit;
            assign extract_class[2*s +: 2]    = flit_class;
        end
    endgenerate

    // A registered grant must find its flit staged, so the send register
    // of that stop loads it at the end of the cycle
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((granted & ~(request_found | reply_found)) == 4'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    assign busy = (|arb_req_out) | (|granted) | (|lost) | (|extract_valid)
                | issued_valid | read_data_valid
                | (|request_count) | (|reply_count);

endmodule
