// ============================================================================
// ring_stop.v
// Ring stop partition
// ============================================================================

module ring_stop #(
    parameter STAGING_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   scan_in,
    output wire [2:0]   scan_out,

    input  wire         ring_in_valid,
    input  wire [1:0]   ring_in_class,
    input  wire [5:0]   ring_in_token,
    input  wire [239:0] ring_in_flit,
    output wire         ring_out_valid,
    output wire [1:0]   ring_out_class,
    output wire [5:0]   ring_out_token,
    output wire [239:0] ring_out_flit,

    input  wire         recv_valid,
    input  wire [1:0]   recv_source,
    input  wire [1:0]   recv_class,
    input  wire [239:0] recv_flit,

    output reg  [2:0]   extract_valid,
    output wire [1:0]   extract_class,
    output wire [239:0] extract_flit,

    input  wire [2:0]   arb_req_in,
    input  wire [2:0]   arb_retry_in,
    output wire [2:0]   arb_gnt_out,
    output reg  [2:0]   arb_req_out,
    output reg  [2:0]   arb_retry_out,
    input  wire [2:0]   arb_gnt_in,

    output reg  [5:0]   credit_out,
    input  wire [5:0]   credit_in,

    input  wire         cfg_enable,
    input  wire         cfg_load,
    input  wire         cfg_dim,
    input  wire [2:0]   cfg_coord,
    input  wire [2:0]   cfg_cross_coord,
    input  wire [7:0]   cfg_ring_len,
    input  wire [9:0]   cfg_starve_limit,
    input  wire [41:0]  cfg_share,
    input  wire [15:0]  cfg_credit_eject,
    input  wire [13:0]  cfg_credit_plus,
    input  wire [13:0]  cfg_credit_minus,
    input  wire         cfg_gate_force,
    input  wire         cfg_inject_arm,
    input  wire         cfg_inject_word,
    input  wire         cfg_inject_double,

    output reg          stat_idle,
    output reg          stat_inject_pending,
    output reg          stat_corrected,
    output reg          stat_poisoned,
    output reg          stat_discarded
);

    // Chains are stitched by the flow.
    assign scan_out = 3'b000;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // Enable, reload and arm are taken on the free clock and used one cycle
    // later. The injection word and type pass through one flop as well, so
    // they line up with the registered arm pulse. Credit returns go straight
    // to the counters, which keeps the credit loop at eight cycles. The root
    // gate is open whenever a credit arrives, because the credit is away
    // until it is counted.
    reg       enabled;
    reg       reload;
    reg       reload_delayed;
    reg       inject_arm;
    reg       inject_word;
    reg       inject_double;

    always @(posedge clk) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            reload <= 1'b0;
            reload_delayed <= 1'b0;
            inject_arm <= 1'b0;
        end else begin
            enabled <= cfg_enable;
            reload <= cfg_load;
            reload_delayed <= reload;
            inject_arm <= cfg_inject_arm;
        end
    end

    always @(posedge clk) begin
        inject_word <= cfg_inject_word;
        inject_double <= cfg_inject_double;
    end

    // ------------------------------------------------------------------------
    // Configuration copies
    // ------------------------------------------------------------------------

    // Static settings are copied while the node is disabled and held while it
    // is enabled. Software writes them only on a disabled, idle node, many
    // cycles ahead of the enable, so the copies have settled when cfg_load
    // arrives and no path from these inputs needs a second cycle. cfg_share
    // goes straight to the size register of the transfer buffer.
    wire        config_clk;
    reg         dim;
    reg  [2:0]  coord;
    reg  [2:0]  cross_coord;
    reg  [7:0]  ring_len;
    reg  [9:0]  starve_limit;
    reg  [15:0] credit_eject;
    reg  [13:0] credit_plus;
    reg  [13:0] credit_minus;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (~enabled | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        dim <= cfg_dim;
        coord <= cfg_coord;
        cross_coord <= cfg_cross_coord;
        ring_len <= cfg_ring_len;
        starve_limit <= cfg_starve_limit;
        credit_eject <= cfg_credit_eject;
        credit_plus <= cfg_credit_plus;
        credit_minus <= cfg_credit_minus;
    end

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

    // The fine gates of the root-clocked blocks take clk, with root_enable
    // ANDed into their own enables. A gate clocked by root_clk would add its
    // delay to the insertion delay of every register behind it.
    wire root_clk;
    wire root_enable;

    clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    // ------------------------------------------------------------------------
    // Slot pipeline
    // ------------------------------------------------------------------------

    wire         r0_valid;
    wire [5:0]   r0_coordinates;
    wire         r0_y_minus;
    wire         r1_reply;
    wire         r3_valid;
    wire         r3_enabled;
    wire [1:0]   r3_class;
    wire [5:0]   r3_token;
    wire [239:0] r3_flit;
    wire         r3_own_reservation;
    wire         r3_blank;
    wire         r3_open_empty;
    wire         r3_open_full;
    wire [1:0]   reply_window;
    wire         upstream_valid;

    wire         next_valid;
    wire [1:0]   next_class;
    wire [5:0]   next_token;
    wire         next_flit_load;
    wire [239:0] next_flit;

    stop_slot_pipeline u_pipeline (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .enabled                (enabled),
        .coord                  (coord),
        .ring_in_valid          (ring_in_valid),
        .ring_in_class          (ring_in_class),
        .ring_in_token          (ring_in_token),
        .ring_in_flit           (ring_in_flit),
        .r0_valid               (r0_valid),
        .r0_coordinates         (r0_coordinates),
        .r0_y_minus             (r0_y_minus),
        .r1_reply               (r1_reply),
        .r3_valid               (r3_valid),
        .r3_enabled             (r3_enabled),
        .r3_class               (r3_class),
        .r3_token               (r3_token),
        .r3_flit                (r3_flit),
        .r3_own_reservation     (r3_own_reservation),
        .r3_blank               (r3_blank),
        .r3_open_empty          (r3_open_empty),
        .r3_open_full           (r3_open_full),
        .reply_window           (reply_window),
        .next_valid             (next_valid),
        .next_class             (next_class),
        .next_token             (next_token),
        .next_flit_load         (next_flit_load),
        .next_flit              (next_flit),
        .ring_out_valid         (ring_out_valid),
        .ring_out_class         (ring_out_class),
        .ring_out_token         (ring_out_token),
        .ring_out_flit          (ring_out_flit),
        .upstream_valid         (upstream_valid)
    );

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [2:0] r1_destination;
    wire       r3_candidate;

    stop_slot_decode u_decode (
        .clk             (root_clk),
        .rst_n           (rst_n),
        .enabled         (enabled),
        .dim             (dim),
        .coord           (coord),
        .cross_coord     (cross_coord),
        .r0_valid        (r0_valid),
        .r0_coordinates  (r0_coordinates),
        .r0_y_minus      (r0_y_minus),
        .r1_destination  (r1_destination),
        .r3_candidate    (r3_candidate)
    );

    // ------------------------------------------------------------------------
    // Credits and requests
    // ------------------------------------------------------------------------

    wire [2:0] request_next;
    wire [2:0] retry_next;
    wire [2:0] requested;
    wire [2:0] r3_request;
    wire       r3_granted;
    wire       credits_away;
    wire       holding;

    stop_credits u_credits (
        .clk              (root_clk),
        .free_clk         (clk),
        .root_enable      (root_enable),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .enabled          (enabled),
        .reload           (reload),
        .credit_eject     (credit_eject),
        .credit_plus      (credit_plus),
        .credit_minus     (credit_minus),
        .ring_len         (ring_len),
        .r1_destination   (r1_destination),
        .r1_class         (r1_reply),
        .r3_class         (r3_class[0]),
        .credit_return    (credit_in),
        .arb_gnt_in       (arb_gnt_in),
        .request_next     (request_next),
        .retry_next       (retry_next),
        .requested        (requested),
        .r3_request       (r3_request),
        .r3_granted       (r3_granted),
        .credits_away     (credits_away),
        .holding          (holding)
    );

    // ------------------------------------------------------------------------
    // Reply slot marker
    // ------------------------------------------------------------------------

    wire reply_mark;
    wire reply_seen;

    stop_reply_mark u_reply_mark (
        .clk           (clk),
        .rst_n         (rst_n),
        .r3_enabled    (r3_enabled),
        .reload        (reload),
        .coord         (coord),
        .ring_len      (ring_len),
        .r3_blank      (r3_blank),
        .r3_reply_slot (r3_token[1]),
        .mark          (reply_mark),
        .reply_seen    (reply_seen)
    );

    // ------------------------------------------------------------------------
    // Slot grab
    // ------------------------------------------------------------------------

    wire         reply_head_valid;
    wire         reply_single;
    wire         reply_double;
    wire [239:0] reply_head_flit;
    wire         request_head_valid;
    wire [239:0] request_head_flit;
    wire [1:0]   starving;
    wire [1:0]   outstanding;
    wire [1:0]   insert;
    wire [1:0]   reserve_mark;
    wire [1:0]   release_mark;
    wire [2:0]   extract_next;
    wire [2:0]   extracted;

    stop_slot_grab u_slot_grab (
        .clk                    (root_clk),
        .free_clk               (clk),
        .root_enable            (root_enable),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .coord                  (coord),
        .r3_valid               (r3_valid),
        .r3_enabled             (r3_enabled),
        .r3_class               (r3_class),
        .r3_token               (r3_token),
        .r3_flit                (r3_flit),
        .r3_candidate           (r3_candidate),
        .r3_own_reservation     (r3_own_reservation),
        .r3_open_empty          (r3_open_empty),
        .r3_open_full           (r3_open_full),
        .r3_request             (r3_request),
        .r3_granted             (r3_granted),
        .reply_mark             (reply_mark),
        .reply_seen             (reply_seen),
        .reply_head_valid       (reply_head_valid),
        .reply_single           (reply_single),
        .reply_double           (reply_double),
        .reply_window           (reply_window),
        .reply_head_flit        (reply_head_flit),
        .request_head_valid     (request_head_valid),
        .request_head_flit      (request_head_flit),
        .starving               (starving),
        .outstanding            (outstanding),
        .next_valid             (next_valid),
        .next_class             (next_class),
        .next_token             (next_token),
        .next_flit_load         (next_flit_load),
        .next_flit              (next_flit),
        .insert                 (insert),
        .mark                   (reserve_mark),
        .release_mark           (release_mark),
        .extract_next           (extract_next),
        .extracted              (extracted),
        .extract_class          (extract_class),
        .extract_flit           (extract_flit)
    );

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    stop_reservation u_reservation (
        .clk              (root_clk),
        .rst_n            (rst_n),
        .r3_enabled       (r3_enabled),
        .reload           (reload),
        .starve_limit     (starve_limit),
        .head_valid       ({reply_head_valid, request_head_valid & reply_seen}),
        .insert           (insert),
        .mark             (reserve_mark),
        .release_mark     (release_mark),
        .starving         (starving),
        .outstanding      (outstanding)
    );

    // ------------------------------------------------------------------------
    // Transfer buffer write
    // ------------------------------------------------------------------------

    wire         recv_clk;
    reg          write_valid;
    reg  [2:0]   write_region;
    reg  [239:0] write_flit;

    // The data register has its own gate on the free clock, placed next to
    // the recv pins. recv_valid reaches no other gate enable.
    clock_gate u_recv_gate (
        .clk         (clk),
        .enable      (recv_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (recv_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= recv_valid;
        end
    end

    // region 2 * source + class
    always @(posedge recv_clk) begin
        write_region <= {recv_source, recv_class[0]};
        write_flit <= recv_flit;
    end

    // ------------------------------------------------------------------------
    // Transfer buffer
    // ------------------------------------------------------------------------

    wire [5:0]   region_empty;
    wire         store_empty;
    wire         read_valid;
    wire [2:0]   read_region;
    wire         read_data_valid;
    wire [2:0]   read_data_region;
    wire [239:0] read_data_flit;
    wire         read_data_discard;
    wire         store_corrected;
    wire         store_poisoned;
    wire         store_discarded;
    wire         inject_pending;

    flit_store u_flit_store (
        .clk               (root_clk),
        .free_clk          (clk),
        .root_enable       (root_enable),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .region_size       (cfg_share),
        .write_valid       (write_valid),
        .write_region      (write_region),
        .write_flit        (write_flit),
        .inject_arm        (inject_arm),
        .inject_word       (inject_word),
        .inject_double     (inject_double),
        .inject_pending    (inject_pending),
        .region_empty      (region_empty),
        .empty             (store_empty),
        .read_valid        (read_valid),
        .read_region       (read_region),
        .read_data_valid   (read_data_valid),
        .read_data_region  (read_data_region),
        .read_data_flit    (read_data_flit),
        .read_data_discard (read_data_discard),
        .corrected         (store_corrected),
        .poisoned          (store_poisoned),
        .discarded         (store_discarded)
    );

    // ------------------------------------------------------------------------
    // Read staging
    // ------------------------------------------------------------------------

    wire       staging_busy;
    wire [5:0] credit_next;
    wire [5:0] credit_sent;

    stop_read_staging #(
        .STAGING_DEPTH (STAGING_DEPTH)
    ) u_read_staging (
        .clk                (root_clk),
        .free_clk           (clk),
        .root_enable        (root_enable),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .region_empty       (region_empty),
        .read_valid         (read_valid),
        .read_region        (read_region),
        .read_data_valid    (read_data_valid),
        .read_data_reply    (read_data_region[0]),
        .read_data_flit     (read_data_flit),
        .read_data_discard  (read_data_discard),
        .requests_blocked   (~reply_seen),
        .pop_reply          (insert[1]),
        .pop_request        (insert[0]),
        .reply_head_valid   (reply_head_valid),
        .reply_single       (reply_single),
        .reply_double       (reply_double),
        .request_head_valid (request_head_valid),
        .reply_head_flit    (reply_head_flit),
        .request_head_flit  (request_head_flit),
        .credit_next        (credit_next),
        .credit_sent        (credit_sent),
        .busy               (staging_busy)
    );

    // ------------------------------------------------------------------------
    // Write arbiter
    // ------------------------------------------------------------------------

    // On the free clock, so a request never waits for the root gate
    write_arbiter u_write_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (arb_req_in),
        .retry   (arb_retry_in),
        .grant   (arb_gnt_out)
    );

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    wire requests_busy = (|requested) | (|r3_request);

    wire idle = store_empty & ~write_valid & ~staging_busy & ~credits_away & ~holding
              & ~requests_busy & ~(|extracted) & ~(|outstanding);

    reg stopped;
    reg corrected;
    reg poisoned;
    reg discarded;

    always @(posedge root_clk) begin
        if (!rst_n) begin
            stopped <= 1'b1;
            corrected <= 1'b0;
            poisoned <= 1'b0;
            discarded <= 1'b0;
        end else begin
            stopped <= idle;
            corrected <= store_corrected;
            poisoned <= store_poisoned;
            discarded <= store_discarded;
        end
    end

    // ------------------------------------------------------------------------
    // Output port registers
    // ------------------------------------------------------------------------

    // Each of these drives only its pin, so it can be placed at the pin while
    // the internal copy stays with its loads. They run on the free clock,
    // which also keeps synthesis from merging them with the root-gated
    // copies. Their inputs are quiet whenever the root gate is closed, so
    // both copies always agree.
    always @(posedge clk) begin
        if (!rst_n) begin
            arb_req_out <= 3'b000;
            arb_retry_out <= 3'b000;
            extract_valid <= 3'b000;
            credit_out <= 6'b000000;
            stat_idle <= 1'b1;
            stat_inject_pending <= 1'b0;
            stat_corrected <= 1'b0;
            stat_poisoned <= 1'b0;
            stat_discarded <= 1'b0;
        end else begin
            arb_req_out <= request_next;
            arb_retry_out <= retry_next;
            extract_valid <= extract_next;
            credit_out <= credit_next;
            stat_idle <= idle;
            stat_inject_pending <= inject_arm | (stat_inject_pending & ~write_valid);
            stat_corrected <= store_corrected;
            stat_poisoned <= store_poisoned;
            stat_discarded <= store_discarded;
        end
    end

    // ------------------------------------------------------------------------
    // Root gate enable
    // ------------------------------------------------------------------------

    // The enable comes from two flops. wake takes the input pulses at the
    // same edge as the input registers, and busy takes the internal terms,
    // with slots counted as they enter R1 to R4. A root-clocked term can only
    // rise from a term in these sets, so the gate opens in time and closes
    // one cycle after the last term clears. The transfer buffer takes new
    // region sizes through three register stages, so the gate stays open for
    // three cycles from a reload.
    reg wake;
    reg busy;

    wire wake_next = ring_in_valid | recv_valid | (|credit_in) | (|arb_req_in)
                   | cfg_load | cfg_inject_arm | cfg_gate_force;

    wire arriving = upstream_valid | next_valid | write_valid | inject_arm | reload | reload_delayed;

    wire working = ~store_empty | staging_busy | inject_pending | credits_away | holding
                 | requests_busy | (|outstanding);

    wire outputs_busy = (|extracted) | (|credit_sent) | corrected | poisoned | discarded
                      | ~stopped;

    always @(posedge clk) begin
        if (!rst_n) begin
            wake <= 1'b1;
            busy <= 1'b1;
        end else begin
            wake <= wake_next;
            busy <= arriving | working | outputs_busy;
        end
    end

    assign root_enable = ~rst_n | wake | busy;

endmodule
