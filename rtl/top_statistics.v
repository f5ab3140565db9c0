// ============================================================================
// top_statistics.v
// Partition status collection and error counters
// ============================================================================

module top_statistics (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [4:0]  stat_idle,
    input  wire [4:0]  stat_inject_pending,
    input  wire [4:0]  stat_corrected,
    input  wire [4:0]  stat_poisoned,
    input  wire [4:0]  stat_discarded,
    input  wire        stat_unrouted,
    input  wire [4:0]  crossbar_valid,

    input  wire [3:0]  count_clear,

    output reg         idle,
    output reg  [4:0]  inject_pending,
    output wire [31:0] count_corrected,
    output wire [31:0] count_poisoned,
    output wire [31:0] count_discarded,
    output wire [31:0] count_unrouted
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg [4:0] idle_in;
    reg [4:0] corrected_in;
    reg [4:0] poisoned_in;
    reg [4:0] discarded_in;
    reg       unrouted_in;
    reg       crossbar_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_in        <= 5'd0;
            inject_pending <= 5'd0;
            corrected_in   <= 5'd0;
            poisoned_in    <= 5'd0;
            discarded_in   <= 5'd0;
            unrouted_in    <= 1'b0;
            crossbar_busy  <= 1'b0;
        end else begin
            idle_in        <= stat_idle;
            inject_pending <= stat_inject_pending;
            corrected_in   <= stat_corrected;
            poisoned_in    <= stat_poisoned;
            discarded_in   <= stat_discarded;
            unrouted_in    <= stat_unrouted;
            crossbar_busy  <= |crossbar_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Idle flag
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= (&idle_in) & ~crossbar_busy;
        end
    end

    // ------------------------------------------------------------------------
    // Event sums
    // ------------------------------------------------------------------------

    reg [2:0] corrected_sum;
    reg [2:0] poisoned_sum;
    reg [2:0] discarded_sum;

    always @(posedge clk) begin
        if (!rst_n) begin
            corrected_sum <= 3'd0;
            poisoned_sum  <= 3'd0;
            discarded_sum <= 3'd0;
        end else begin
            corrected_sum <= population(corrected_in);
            poisoned_sum  <= population(poisoned_in);
            discarded_sum <= population(discarded_in);
        end
    end

    function [2:0] population;
        input [4:0] pulses;
        begin
            population = {2'd0, pulses[0]}
                       + {2'd0, pulses[1]}
                       + {2'd0, pulses[2]}
                       + {2'd0, pulses[3]}
                       + {2'd0, pulses[4]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    top_counter u_count_corrected (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (count_clear[0]),
        .increment (corrected_sum),
        .count     (count_corrected)
    );

    top_counter u_count_poisoned (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (count_clear[1]),
        .increment (poisoned_sum),
        .count     (count_poisoned)
    );

    top_counter u_count_discarded (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (count_clear[2]),
        .increment (discarded_sum),
        .count     (count_discarded)
    );

    top_counter u_count_unrouted (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (count_clear[3]),
        .increment ({2'd0, unrouted_in}),
        .count     (count_unrouted)
    );

endmodule
