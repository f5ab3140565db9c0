// ============================================================================
// flit_store.v
// ECC-protected flit buffer with per-region circular queues
// ============================================================================

module flit_store #(
    parameter ADDRESS_BITS = 6,
    parameter REGIONS      = 6,
    parameter SIZE_BITS    = 7,
    parameter REGION_BITS  = 3
) (
    input  wire                         clk,
    input  wire                         free_clk,
    input  wire                         root_enable,
    input  wire                         rst_n,
    input  wire                         scan_en,
    input  wire [REGIONS*SIZE_BITS-1:0] region_size,
    input  wire                         write_valid,
    input  wire [REGION_BITS-1:0]       write_region,
    input  wire [239:0]                 write_flit,
    input  wire                         inject_arm,
    input  wire                         inject_word,
    input  wire                         inject_double,
    output wire                         inject_pending,
    output wire [REGIONS-1:0]           region_empty,
    output wire                         empty,
    input  wire                         read_valid,
    input  wire [REGION_BITS-1:0]       read_region,
    output reg                          read_data_valid,
    output reg  [REGION_BITS-1:0]       read_data_region,
    output wire [239:0]                 read_data_flit,
    output reg                          read_data_discard,
    output reg                          corrected,
    output reg                          poisoned,
    output wire                         discarded
);

    // ------------------------------------------------------------------------
    // Region layout
    // ------------------------------------------------------------------------

    // A new size reaches the pointers on the third edge of clk (size copy,
    // region ends, pointers), so the clock must run for three cycles after
    // a change before the first write. Sizes change only while every region
    // is empty. prefix[r] is one past the last address of region r, kept
    // SIZE_BITS wide (which must be ADDRESS_BITS + 1) so that a region
    // ending at the top of the buffer still compares correctly.
    function integer prefix_levels;
        input integer count;
        integer level;
        begin
            prefix_levels = 0;
            for (level = 0; level < 16; level = level + 1) begin
                if ((1 << level) < count) begin
                    prefix_levels = level + 1;
                end
            end
        end
    endfunction

    localparam LEVELS = prefix_levels(REGIONS);
    localparam SPAN   = REGIONS * SIZE_BITS;

    reg  [SPAN-1:0]            size_copy;
    wire [(LEVELS+1)*SPAN-1:0] partial;
    wire [SPAN-1:0]            prefix;
    reg  [SPAN-1:0]            region_end;

    always @(posedge clk) begin
        size_copy <= region_size;
    end

    assign partial[SPAN-1:0] = size_copy;

    genvar level;
    genvar r;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (r = 0; r < REGIONS; r = r + 1) begin : g_sum
                if (r >= (1 << level)) begin : g_add
                    assign partial[(level+1)*SPAN + r*SIZE_BITS +: SIZE_BITS] = partial[level*SPAN + r*SIZE_BITS +: SIZE_BITS] + partial[level*SPAN + (r-(1<<level))*SIZE_BITS +: SIZE_BITS];
                end else begin : g_keep
                    assign partial[(level+1)*SPAN + r*SIZE_BITS +: SIZE_BITS] = partial[level*SPAN + r*SIZE_BITS +: SIZE_BITS];
                end
            end
        end
    endgenerate

    assign prefix = partial[LEVELS*SPAN +: SPAN];

    always @(posedge clk) begin
        region_end <= prefix;
    end

    // ------------------------------------------------------------------------
    // Head and tail pointers
    // ------------------------------------------------------------------------

    wire [REGIONS*ADDRESS_BITS-1:0] head_pointers;
    wire [REGIONS*ADDRESS_BITS-1:0] tail_pointers;

    generate
        for (r = 0; r < REGIONS; r = r + 1) begin : g_region
            localparam [REGION_BITS-1:0] INDEX = r;

            wire [SIZE_BITS-1:0]    start;
            wire [ADDRESS_BITS-1:0] base;
            wire [SIZE_BITS-1:0]    limit;
            wire [SIZE_BITS-1:0]    capacity;
            wire                    write_here;
            wire                    read_here;
            reg  [ADDRESS_BITS-1:0] head;
            reg  [ADDRESS_BITS-1:0] tail;
            reg                     is_empty;
            reg  [SIZE_BITS-1:0]    stored;
            wire [SIZE_BITS-1:0]    head_step;
            wire [SIZE_BITS-1:0]    tail_step;
            wire [ADDRESS_BITS-1:0] head_next;
            wire [ADDRESS_BITS-1:0] tail_next;

            if (r == 0) begin : g_first
                assign start = {SIZE_BITS{1'b0}};
            end else begin : g_next
                assign start = region_end[(r-1)*SIZE_BITS +: SIZE_BITS];
            end

            assign base = start[ADDRESS_BITS-1:0];
            assign limit = region_end[r*SIZE_BITS +: SIZE_BITS];
            assign capacity = limit - start;
            assign write_here = write_valid & (write_region == INDEX);
            assign read_here = read_valid & (read_region == INDEX);

            // wrap inside the region
            assign head_step = {{(SIZE_BITS-ADDRESS_BITS){1'b0}}, head} + 1'b1;
            assign tail_step = {{(SIZE_BITS-ADDRESS_BITS){1'b0}}, tail} + 1'b1;
            assign head_next = (head_step == limit) ? base : head_step[ADDRESS_BITS-1:0];
            assign tail_next = (tail_step == limit) ? base : tail_step[ADDRESS_BITS-1:0];

            // An empty region keeps both pointers on its base, which takes a
            // new layout without a load. The first write after the last read
            // may still use the old tail, which lies inside the region.
            always @(posedge clk) begin
                if (!rst_n || (is_empty && !write_here)) begin
                    head <= base;
                    tail <= base;
                end else begin
                    if (write_here) begin
                        tail <= tail_next;
                    end
                    if (read_here) begin
                        head <= head_next;
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    is_empty <= 1'b1;
                end else if (write_here) begin
                    is_empty <= 1'b0;
                end else if (read_here) begin
                    is_empty <= (head_next == tail);
                end
            end

            // occupancy checks
            always @(posedge clk) begin
                if (!rst_n) begin
                    stored <= {SIZE_BITS{1'b0}};
                end else if (write_here && !read_here) begin
                    stored <= stored + 1'b1;
                end else if (read_here && !write_here) begin
                    stored <= stored - 1'b1;
                end
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (stored <= capacity);
                    assert (!(write_here && (stored >= capacity)));
                    assert (!(read_here && is_empty));
                end
            end

            assign head_pointers[r*ADDRESS_BITS +: ADDRESS_BITS] = head;
            assign tail_pointers[r*ADDRESS_BITS +: ADDRESS_BITS] = tail;
            assign region_empty[r] = is_empty;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Address select
    // ------------------------------------------------------------------------

    reg [ADDRESS_BITS-1:0] write_address;
    reg [ADDRESS_BITS-1:0] read_address;
    integer                index;

    always @(*) begin
        write_address = {ADDRESS_BITS{1'b0}};
        read_address = {ADDRESS_BITS{1'b0}};
        for (index = 0; index < REGIONS; index = index + 1) begin
            if (write_region == index[REGION_BITS-1:0]) begin
                write_address = tail_pointers[index*ADDRESS_BITS +: ADDRESS_BITS];
            end
            if (read_region == index[REGION_BITS-1:0]) begin
                read_address = head_pointers[index*ADDRESS_BITS +: ADDRESS_BITS];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error injection
    // ------------------------------------------------------------------------

    reg inject_armed;
    reg armed_word;
    reg armed_double;

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_armed <= 1'b0;
            armed_word <= 1'b0;
            armed_double <= 1'b0;
        end else if (inject_arm) begin
            inject_armed <= 1'b1;
            armed_word <= inject_word;
            armed_double <= inject_double;
        end else if (write_valid) begin
            inject_armed <= 1'b0;
        end
    end

    assign inject_pending = inject_armed;

    // data bit 17, and bit 18 for a double error
    wire [119:0] flip_pattern;
    wire [119:0] low_flip;
    wire [119:0] high_flip;

    assign flip_pattern = {{101{1'b0}}, armed_double, 1'b1, {17{1'b0}}};
    assign low_flip = (inject_armed & ~armed_word) ? flip_pattern : {120{1'b0}};
    assign high_flip = (inject_armed & armed_word) ? flip_pattern : {120{1'b0}};

    // ------------------------------------------------------------------------
    // Encode
    // ------------------------------------------------------------------------

    // The check bits are taken from the flit before the flip, so the flip
    // reads back as a genuine data error.
    wire [7:0]   low_check;
    wire [7:0]   high_check;
    wire [255:0] write_word;

    secded_encode u_encode_low (
        .data  (write_flit[119:0]),
        .check (low_check)
    );

    secded_encode u_encode_high (
        .data  (write_flit[239:120]),
        .check (high_check)
    );

    assign write_word = {high_check, write_flit[239:120] ^ high_flip, low_check, write_flit[119:0] ^ low_flip};

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    wire [255:0] read_word;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_word
            if (ADDRESS_BITS == 6) begin : g_sram64
                sram_64x64 u_sram (
                    .clk           (clk),
                    .read_enable   (read_valid),
                    .read_address  (read_address),
                    .read_data     (read_word[64*k +: 64]),
                    .write_enable  (write_valid),
                    .write_address (write_address),
                    .write_data    (write_word[64*k +: 64])
                );
            end else begin : g_sram128
                sram_128x64 u_sram (
                    .clk           (clk),
                    .read_enable   (read_valid),
                    .read_address  (read_address),
                    .read_data     (read_word[64*k +: 64]),
                    .write_enable  (write_valid),
                    .write_address (write_address),
                    .write_data    (write_word[64*k +: 64])
                );
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    reg                   stage_valid;
    reg [REGION_BITS-1:0] stage_region;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_region <= {REGION_BITS{1'b0}};
        end else begin
            stage_valid <= read_valid;
            if (read_valid) begin
                stage_region <= read_region;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    wire [119:0] low_data;
    wire [119:0] high_data;
    wire         low_single;
    wire         low_double;
    wire         high_single;
    wire         high_double;

    secded_decode u_decode_low (
        .data         (read_word[119:0]),
        .check        (read_word[127:120]),
        .corrected    (low_data),
        .single_error (low_single),
        .double_error (low_double)
    );

    secded_decode u_decode_high (
        .data         (read_word[247:128]),
        .check        (read_word[255:248]),
        .corrected    (high_data),
        .single_error (high_single),
        .double_error (high_double)
    );

    // ------------------------------------------------------------------------
    // Read data register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            read_data_valid <= 1'b0;
            read_data_discard <= 1'b0;
            corrected <= 1'b0;
            poisoned <= 1'b0;
        end else begin
            read_data_valid <= stage_valid;
            read_data_discard <= stage_valid & low_double;
            corrected <= stage_valid & (low_single | high_single);
            poisoned <= stage_valid & high_double & ~low_double;
        end
    end

    // The data register has no reset and no hold mux, so the decode ends at
    // its D pins. The poison flag of an uncorrectable high word is kept in
    // its own flop and joined to flit bit 0 after the register, which keeps
    // the OR off the decode path. A flag already set in the stored flit
    // passes through.
    wire         data_clk;
    reg  [239:0] data_word;
    reg          data_poison;

    clock_gate u_data_gate (
        .clk         (free_clk),
        .enable      (root_enable & (stage_valid | ~rst_n)),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        read_data_region <= stage_region;
        data_word <= {high_data, low_data};
        data_poison <= high_double;
    end

    assign read_data_flit = {data_word[239:1], data_word[0] | data_poison};
    assign discarded = read_data_discard;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign empty = (&region_empty) & ~stage_valid & ~read_data_valid;

endmodule
