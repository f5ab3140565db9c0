// ============================================================================
// stop_slot_decode.v
// Header decode and candidate registers R1 to R3
// ============================================================================

module stop_slot_decode (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       enabled,
    input  wire       dim,
    input  wire [2:0] coord,
    input  wire [2:0] cross_coord,

    input  wire       r0_valid,
    input  wire [5:0] r0_coordinates,
    input  wire       r0_y_minus,

    output reg  [2:0] r1_destination,
    output reg        r3_candidate
);

    // ------------------------------------------------------------------------
    // Header fields
    // ------------------------------------------------------------------------

    wire [2:0] destination_x = r0_coordinates[2:0];
    wire [2:0] destination_y = r0_coordinates[5:3];

    // ------------------------------------------------------------------------
    // Candidate and destination
    // ------------------------------------------------------------------------

    wire x_match     = (destination_x == coord);
    wire y_match     = (destination_y == coord);
    wire cross_match = (destination_y == cross_coord);

    wire candidate = r0_valid & enabled & (dim ? y_match : x_match);
    wire eject     = dim | cross_match;

    wire [2:0] destination;

    assign destination[0] = candidate & eject;
    assign destination[1] = candidate & ~eject & ~r0_y_minus;
    assign destination[2] = candidate & ~eject & r0_y_minus;

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------

    reg r2_candidate;

    always @(posedge clk) begin
        if (!rst_n) begin
            r1_destination <= 3'b000;
            r2_candidate <= 1'b0;
            r3_candidate <= 1'b0;
        end else begin
            r1_destination <= destination;
            r2_candidate <= |r1_destination;
            r3_candidate <= r2_candidate;
        end
    end

endmodule
