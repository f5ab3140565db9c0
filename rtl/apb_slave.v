// ============================================================================
// apb_slave.v
// APB slave with request handshake to the core
// ============================================================================

module apb_slave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    output reg         request,
    output reg  [9:0]  request_address,
    output reg  [31:0] request_wdata,
    output reg  [3:0]  request_strobe,
    output reg         request_write,

    input  wire        core_acknowledge,
    input  wire [31:0] core_rdata,
    input  wire        core_error,
    input  wire        core_reset_state
);

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_START = 2'd1;
    localparam STATE_WAIT  = 2'd2;

    // ------------------------------------------------------------------------
    // Synchronizers from the core
    // ------------------------------------------------------------------------

    wire acknowledge_sync;
    wire core_in_reset;

    sync_2ff #(.WIDTH(2)) u_core_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({core_reset_state, core_acknowledge}),
        .q     ({core_in_reset, acknowledge_sync})
    );

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------

    reg [1:0]  state;
    reg        ready;
    reg        error;
    reg [31:0] rdata;

    // A transfer starts on apb_psel alone, so one whose setup phase fell in
    // the reset is still served. The next request waits for the previous
    // acknowledge to fall, which keeps the four phases in order after an
    // access cut short by an APB reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            request         <= 1'b0;
            request_address <= 10'd0;
            request_wdata   <= 32'd0;
            request_strobe  <= 4'd0;
            request_write   <= 1'b0;
            ready           <= 1'b0;
            error           <= 1'b0;
            rdata           <= 32'd0;
        end else begin
            ready <= 1'b0;
            error <= 1'b0;
            rdata <= 32'd0;

            case (state)
                STATE_IDLE: begin
                    if (apb_psel && !ready) begin
                        if (core_in_reset) begin
                            ready <= 1'b1;
                            error <= 1'b1;
                        end else begin
                            request_address <= apb_paddr[11:2];
                            request_wdata   <= apb_pwdata;
                            request_strobe  <= apb_pstrb;
                            request_write   <= apb_pwrite;
                            state           <= STATE_START;
                        end
                    end
                end

                STATE_START: begin
                    if (core_in_reset) begin
                        ready <= 1'b1;
                        error <= 1'b1;
                        state <= STATE_IDLE;
                    end else if (!acknowledge_sync) begin
                        request <= 1'b1;
                        state   <= STATE_WAIT;
                    end
                end

                // Once the request is up only the core answers it, with an
                // error if a core reset cut or preceded the access there. The
                // reset state seen here may be older than the request.
                STATE_WAIT: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        ready   <= 1'b1;
                        error   <= core_error;
                        rdata   <= core_rdata;
                        state   <= STATE_IDLE;
                    end
                end

                default: begin
                    request <= 1'b0;
                    state   <= STATE_IDLE;
                end
            endcase
        end
    end

    // A transfer starts on apb_psel and the byte offset is ignored
    wire unused_bus = &{1'b0, apb_penable, apb_paddr[1:0]};

    // ------------------------------------------------------------------------
    // Bus outputs
    // ------------------------------------------------------------------------

    // The synchronized reset asserts asynchronously, so it also masks the
    // answer registers until their first reset edge
    assign apb_pready  = ready & rst_n;
    assign apb_pslverr = error & rst_n;
    assign apb_prdata  = rdata & {32{rst_n}};

endmodule
