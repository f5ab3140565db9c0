// ============================================================================
// stop_slot_pipeline.v
// Ring stop R0 to R4 slot registers
// ============================================================================

module stop_slot_pipeline (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enabled,
    input  wire [2:0]   coord,

    input  wire         ring_in_valid,
    input  wire [1:0]   ring_in_class,
    input  wire [5:0]   ring_in_token,
    input  wire [239:0] ring_in_flit,

    output reg          r0_valid,
    output wire [5:0]   r0_coordinates,
    output wire         r0_y_minus,
    output wire         r1_reply,
    output reg          r3_valid,
    output reg          r3_enabled,
    output reg  [1:0]   r3_class,
    output reg  [5:0]   r3_token,
    output reg  [239:0] r3_flit,
    output reg          r3_own_reservation,
    output reg          r3_blank,
    output reg          r3_open_empty,
    output reg          r3_open_full,
    output reg  [1:0]   reply_window,

    input  wire         next_valid,
    input  wire [1:0]   next_class,
    input  wire [5:0]   next_token,
    input  wire         next_flit_load,
    input  wire [239:0] next_flit,

    output wire         ring_out_valid,
    output wire [1:0]   ring_out_class,
    output wire [5:0]   ring_out_token,
    output wire [239:0] ring_out_flit,

    output wire         upstream_valid
);

    // ------------------------------------------------------------------------
    // Valid, class and token (free clock)
    // ------------------------------------------------------------------------

    reg  [1:0]   r0_class;
    reg  [5:0]   r0_token;
    reg  [1:0]   r1_class;
    reg  [5:0]   r1_token;
    reg          r1_valid;
    reg          r2_valid;
    reg  [1:0]   r2_class;
    reg  [5:0]   r2_token;
    reg          r4_valid;
    reg  [1:0]   r4_class;
    reg  [5:0]   r4_token;

    always @(posedge clk) begin
        if (!rst_n) begin
            r0_valid <= 1'b0;
            r0_class <= 2'b00;
            r0_token <= 6'd0;
            r1_valid <= 1'b0;
            r1_class <= 2'b00;
            r1_token <= 6'd0;
            r2_valid <= 1'b0;
            r2_class <= 2'b00;
            r2_token <= 6'd0;
            r3_valid <= 1'b0;
            r3_class <= 2'b00;
            r3_token <= 6'd0;
            r4_valid <= 1'b0;
            r4_class <= 2'b00;
            r4_token <= 6'd0;
        end else begin
            r0_valid <= ring_in_valid;
            r0_class <= ring_in_class;
            r0_token <= ring_in_token;
            r1_valid <= r0_valid;
            r1_class <= r0_class;
            r1_token <= r0_token;
            r2_valid <= r1_valid;
            r2_class <= r1_class;
            r2_token <= r1_token;
            r3_valid <= r2_valid;
            r3_class <= r2_class;
            r3_token <= r2_token;
            r4_valid <= next_valid;
            r4_class <= next_class;
            r4_token <= next_token;
        end
    end

    // ------------------------------------------------------------------------
    // Slot enable
    // ------------------------------------------------------------------------

    // The enable seen by the decode at R0 travels with the slot, so every
    // decision on the slot up to R3 acts on the same value even when
    // CTRL.enable changes while the slot is in the stop.
    reg r1_enabled;
    reg r2_enabled;

    always @(posedge clk) begin
        if (!rst_n) begin
            r1_enabled <= 1'b0;
            r2_enabled <= 1'b0;
            r3_enabled <= 1'b0;
        end else begin
            r1_enabled <= enabled;
            r2_enabled <= r1_enabled;
            r3_enabled <= r2_enabled;
        end
    end

    // ------------------------------------------------------------------------
    // Token flags for the slot grab
    // ------------------------------------------------------------------------

    // Taken from R2 so that the decision at R3 starts from flops. They sit on
    // the free clock with the tokens they are derived from.
    wire r2_owner_match = (r2_token[5:3] == coord);
    wire r2_open = r2_enabled & ~(r2_token[2] & ~r2_owner_match);

    always @(posedge clk) begin
        if (!rst_n) begin
            r3_own_reservation <= 1'b0;
            r3_blank <= 1'b0;
            r3_open_empty <= 1'b0;
            r3_open_full <= 1'b0;
        end else begin
            r3_own_reservation <= r2_token[2] & r2_owner_match;
            r3_blank <= ~r2_valid & ~r2_token[1] & ~r2_token[2];
            r3_open_empty <= r2_open & ~r2_valid;
            r3_open_full <= r2_open & r2_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Reply slots in R0 to R2
    // ------------------------------------------------------------------------

    // An empty reply slot that no other stop has reserved stays open to this
    // stop until R3. reply_window[1] is set when two or more such slots are
    // in R0 to R2. reply_window[0] is set when one is, and also for the whole
    // lap after the reply slot last passed R2 open to this stop, so that a
    // lone reply waits for it while requests take the ordinary slots. Both
    // are taken a stage early so that the slot grab reads flops only.
    wire in_owner_match = (ring_in_token[5:3] == coord);
    wire in_free_reply = ring_in_token[1] & ~ring_in_valid & ~(ring_in_token[2] & ~in_owner_match);

    reg r0_free_reply;
    reg r1_free_reply;
    reg reply_slot_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            r0_free_reply <= 1'b0;
            r1_free_reply <= 1'b0;
            reply_slot_open <= 1'b0;
            reply_window <= 2'b00;
        end else begin
            r0_free_reply <= in_free_reply;
            r1_free_reply <= r0_free_reply;
            if (r2_token[1]) begin
                reply_slot_open <= r2_open & ~r2_valid;
            end
            reply_window[0] <= in_free_reply | r0_free_reply | r1_free_reply | reply_slot_open;
            reply_window[1] <= (in_free_reply & r0_free_reply) | (in_free_reply & r1_free_reply) | (r0_free_reply & r1_free_reply);
        end
    end

    // ------------------------------------------------------------------------
    // Flit registers
    // ------------------------------------------------------------------------

    // Each stage's flit is clocked only when a flit moves into it. The gates
    // take the free clock, so an arriving slot never waits for the root gate.
    wire       r0_flit_clk;
    wire       r1_flit_clk;
    wire       r2_flit_clk;
    wire       r3_flit_clk;
    wire       r4_flit_clk;
    reg [239:0] r0_flit;
    reg [239:0] r1_flit;
    reg [239:0] r2_flit;
    reg [239:0] r4_flit;

    clock_gate u_r0_gate (
        .clk         (clk),
        .enable      (ring_in_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (r0_flit_clk)
    );

    clock_gate u_r1_gate (
        .clk         (clk),
        .enable      (r0_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (r1_flit_clk)
    );

    clock_gate u_r2_gate (
        .clk         (clk),
        .enable      (r1_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (r2_flit_clk)
    );

    clock_gate u_r3_gate (
        .clk         (clk),
        .enable      (r2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (r3_flit_clk)
    );

    clock_gate u_r4_gate (
        .clk         (clk),
        .enable      (next_flit_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (r4_flit_clk)
    );

    always @(posedge r0_flit_clk) begin
        r0_flit <= ring_in_flit;
    end

    always @(posedge r1_flit_clk) begin
        r1_flit <= r0_flit;
    end

    always @(posedge r2_flit_clk) begin
        r2_flit <= r1_flit;
    end

    always @(posedge r3_flit_clk) begin
        r3_flit <= r2_flit;
    end

    always @(posedge r4_flit_clk) begin
        if (!rst_n) begin
            r4_flit <= 240'd0;
        end else begin
            r4_flit <= next_flit;
        end
    end

    // ------------------------------------------------------------------------
    // Fields for decode and request
    // ------------------------------------------------------------------------

    assign r0_coordinates = r0_flit[11:6];
    assign r0_y_minus = r0_flit[13];
    assign r1_reply = r1_class[0];

    // ------------------------------------------------------------------------
    // Ring output
    // ------------------------------------------------------------------------

    // The synchronized reset asserts without a clock, so the empty slot is
    // forced here rather than waiting for the R4 reset. R4 is all zeros from
    // the first edge in reset, so the release changes no output, which the
    // top's constraints rely on.
    assign ring_out_valid = r4_valid & rst_n;
    assign ring_out_class = r4_class & {2{rst_n}};
    assign ring_out_token = r4_token & {6{rst_n}};
    assign ring_out_flit  = r4_flit & {240{rst_n}};

    // Two edges in reset, so gates that open a cycle late have acted
    reg [1:0] reset_seen;

    // The check's own history starts clear in simulation, whatever state the
    // flops start in, so that it never looks at a register before its reset
    initial reset_seen = 2'b00;

    always @(posedge clk) begin
        reset_seen <= {reset_seen[0], ~rst_n};
        if (reset_seen[1] & ~rst_n) begin
            assert (~r4_valid & ~|r4_class & ~|r4_token & ~|r4_flit);
        end
    end

    // R4 is left out, so r4_valid drives only its pin. The root gate counts
    // the slot entering R4 instead.
    assign upstream_valid = r0_valid | r1_valid | r2_valid | r3_valid;

endmodule
