// ============================================================================
// secded_encode.v
// Hsiao SEC-DED check bits for 120 data bits
// ============================================================================

module secded_encode (
    input  wire [119:0] data,
    output wire [7:0]   check
);

    // ------------------------------------------------------------------------
    // Parity-check matrix
    // ------------------------------------------------------------------------

    // Data columns are every 8-bit value of odd weight 3, 5 or 7, in ascending
    // order. That uses all 120 of them, so every row has exactly 63 taps.
    function [8*120-1:0] column_table;
        input integer columns;
        integer value;
        integer position;
        integer weight;
        integer count;
        begin
            column_table = {8*120{1'b0}};
            count = 0;
            for (value = 0; value < 256; value = value + 1) begin
                weight = 0;
                for (position = 0; position < 8; position = position + 1) begin
                    weight = weight + ((value >> position) & 1);
                end
                if ((weight % 2 == 1) && (weight > 1) && (count < columns)) begin
                    column_table[count*8 +: 8] = value[7:0];
                    count = count + 1;
                end
            end
        end
    endfunction

    localparam [8*120-1:0] COLUMNS = column_table(120);

    // ------------------------------------------------------------------------
    // Row taps
    // ------------------------------------------------------------------------

    wire [8*120-1:0] taps;

    genvar index;
    genvar row;
    generate
        for (index = 0; index < 120; index = index + 1) begin : g_column
            localparam [7:0] COLUMN = COLUMNS[index*8 +: 8];
            for (row = 0; row < 8; row = row + 1) begin : g_row
                assign taps[row*120+index] = COLUMN[row] & data[index];
            end
        end

        for (row = 0; row < 8; row = row + 1) begin : g_check
            assign check[row] = ^taps[row*120 +: 120];
        end
    endgenerate

endmodule
