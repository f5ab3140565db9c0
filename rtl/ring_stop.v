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

    output wire [2:0]   extract_valid,
    output wire [1:0]   extract_class,
    output wire [239:0] extract_flit,

    input  wire [2:0]   arb_req_in,
    input  wire [2:0]   arb_retry_in,
    output wire [2:0]   arb_gnt_out,
    output wire [2:0]   arb_req_out,
    output wire [2:0]   arb_retry_out,
    input  wire [2:0]   arb_gnt_in,

    output wire [5:0]   credit_out,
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
    output wire         stat_inject_pending,
    output reg          stat_corrected,
    output reg          stat_poisoned,
    output reg          stat_discarded
);

    // Chains are stitched by the flow.
    assign scan_out = 3'b000;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    // Enable, reload, arm, gate force and credit returns are taken on the
    // free clock and used one cycle later, so no input reaches the root gate
    // enable.
    reg       enabled;
    reg       reload;
    reg [1:0] reload_tail;
    reg       inject_arm;
    reg       gate_force;
    reg [5:0] credit_return;

    always @(posedge clk) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            reload <= 1'b0;
            reload_tail <= 2'b00;
            inject_arm <= 1'b0;
            gate_force <= 1'b0;
            credit_return <= 6'b000000;
        end else begin
            enabled <= cfg_enable;
            reload <= cfg_load;
            reload_tail <= {reload_tail[0], reload};
            inject_arm <= cfg_inject_arm;
            gate_force <= cfg_gate_force;
            credit_return <= credit_in;
        end
    end

    // ------------------------------------------------------------------------
    // Root clock gate
    // ------------------------------------------------------------------------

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
    wire [1:0]   r3_class;
    wire [5:0]   r3_token;
    wire [239:0] r3_flit;
    wire         r3_own_reservation;
    wire         r3_blank;
    wire         r3_open_empty;
    wire         r3_open_full;
    wire         pipeline_valid;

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
        .cfg_coord              (cfg_coord),
        .ring_in_valid          (ring_in_valid),
        .ring_in_class          (ring_in_class),
        .ring_in_token          (ring_in_token),
        .ring_in_flit           (ring_in_flit),
        .r0_valid               (r0_valid),
        .r0_coordinates         (r0_coordinates),
        .r0_y_minus             (r0_y_minus),
        .r1_reply               (r1_reply),
        .r3_valid               (r3_valid),
        .r3_class               (r3_class),
        .r3_token               (r3_token),
        .r3_flit                (r3_flit),
        .r3_own_reservation     (r3_own_reservation),
        .r3_blank               (r3_blank),
        .r3_open_empty          (r3_open_empty),
        .r3_open_full           (r3_open_full),
        .next_valid             (next_valid),
        .next_class             (next_class),
        .next_token             (next_token),
        .next_flit_load         (next_flit_load),
        .next_flit              (next_flit),
        .ring_out_valid         (ring_out_valid),
        .ring_out_class         (ring_out_class),
        .ring_out_token         (ring_out_token),
        .ring_out_flit          (ring_out_flit),
        .any_valid              (pipeline_valid)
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
        .cfg_dim         (cfg_dim),
        .cfg_coord       (cfg_coord),
        .cfg_cross_coord (cfg_cross_coord),
        .r0_valid        (r0_valid),
        .r0_coordinates  (r0_coordinates),
        .r0_y_minus      (r0_y_minus),
        .r1_destination  (r1_destination),
        .r3_candidate    (r3_candidate)
    );

    // ------------------------------------------------------------------------
    // Credits and requests
    // ------------------------------------------------------------------------

    wire [2:0] r3_request;
    wire       r3_granted;
    wire       credits_away;
    wire       holding;

    stop_credits u_credits (
        .clk              (root_clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .enabled          (enabled),
        .reload           (reload),
        .cfg_credit_eject (cfg_credit_eject),
        .cfg_credit_plus  (cfg_credit_plus),
        .cfg_credit_minus (cfg_credit_minus),
        .cfg_ring_len     (cfg_ring_len),
        .r1_destination   (r1_destination),
        .r1_class         (r1_reply),
        .r3_class         (r3_class[0]),
        .credit_return    (credit_return),
        .arb_gnt_in       (arb_gnt_in),
        .arb_req_out      (arb_req_out),
        .arb_retry_out    (arb_retry_out),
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
        .enabled       (enabled),
        .reload        (reload),
        .cfg_coord     (cfg_coord),
        .cfg_ring_len  (cfg_ring_len),
        .r3_blank      (r3_blank),
        .r3_reply_slot (r3_token[1]),
        .mark          (reply_mark),
        .reply_seen    (reply_seen)
    );

    // ------------------------------------------------------------------------
    // Slot grab
    // ------------------------------------------------------------------------

    wire         reply_head_valid;
    wire [239:0] reply_head_flit;
    wire         request_head_valid;
    wire [239:0] request_head_flit;
    wire [1:0]   starving;
    wire [1:0]   outstanding;
    wire [1:0]   insert;
    wire [1:0]   reserve_mark;
    wire [1:0]   release_mark;

    stop_slot_grab u_slot_grab (
        .clk                    (root_clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .enabled                (enabled),
        .cfg_coord              (cfg_coord),
        .r3_valid               (r3_valid),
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
        .extract_valid          (extract_valid),
        .extract_class          (extract_class),
        .extract_flit           (extract_flit)
    );

    // ------------------------------------------------------------------------
    // Reservations
    // ------------------------------------------------------------------------

    stop_reservation u_reservation (
        .clk              (root_clk),
        .rst_n            (rst_n),
        .enabled          (enabled),
        .reload           (reload),
        .cfg_starve_limit (cfg_starve_limit),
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

    flit_store u_flit_store (
        .clk               (root_clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .region_size       (cfg_share),
        .write_valid       (write_valid),
        .write_region      (write_region),
        .write_flit        (write_flit),
        .inject_arm        (inject_arm),
        .inject_word       (cfg_inject_word),
        .inject_double     (cfg_inject_double),
        .inject_pending    (stat_inject_pending),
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

    wire staging_busy;

    stop_read_staging #(
        .STAGING_DEPTH (STAGING_DEPTH)
    ) u_read_staging (
        .clk                (root_clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .region_empty       (region_empty),
        .read_valid         (read_valid),
        .read_region        (read_region),
        .read_data_valid    (read_data_valid),
        .read_data_reply    (read_data_region[0]),
        .read_data_flit     (read_data_flit),
        .read_data_discard  (read_data_discard),
        .pop_reply          (insert[1]),
        .pop_request        (insert[0]),
        .reply_head_valid   (reply_head_valid),
        .request_head_valid (request_head_valid),
        .reply_head_flit    (reply_head_flit),
        .request_head_flit  (request_head_flit),
        .credit_out         (credit_out),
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

    wire requests_busy = (|arb_req_out) | (|r3_request);

    wire idle = store_empty & ~write_valid & ~staging_busy & ~credits_away & ~holding
              & ~requests_busy & ~(|extract_valid) & ~(|outstanding);

    always @(posedge root_clk) begin
        if (!rst_n) begin
            stat_idle <= 1'b1;
            stat_corrected <= 1'b0;
            stat_poisoned <= 1'b0;
            stat_discarded <= 1'b0;
        end else begin
            stat_idle <= idle;
            stat_corrected <= store_corrected;
            stat_poisoned <= store_poisoned;
            stat_discarded <= store_discarded;
        end
    end

    // ------------------------------------------------------------------------
    // Root gate enable
    // ------------------------------------------------------------------------

    // The transfer buffer takes new region sizes through three register
    // stages, so the gate stays open for three cycles from a reload.
    wire arriving = write_valid | (|credit_return) | reload | (|reload_tail) | inject_arm;

    wire working = pipeline_valid | ~store_empty | staging_busy
                 | stat_inject_pending | credits_away | holding | requests_busy
                 | (|outstanding);

    wire outputs_busy = (|extract_valid) | (|credit_out) | stat_corrected | stat_poisoned
                      | stat_discarded | ~stat_idle;

    assign root_enable = ~rst_n | gate_force | arriving | working | outputs_busy;

endmodule
