// ============================================================================
// secded_decode.v
// Hsiao SEC-DED syndrome, correction and error flags
// ============================================================================

module secded_decode (
    input  wire [119:0] data,
    input  wire [7:0]   check,
    output wire [119:0] corrected,
    output wire         single_error,
    output wire         double_error
);

    // ------------------------------------------------------------------------
    // Parity-check matrix
    // ------------------------------------------------------------------------

    // Must stay identical to the column order in secded_encode.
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
    // Syndrome
    // ------------------------------------------------------------------------

    wire [7:0] expected_check;
    wire [7:0] syndrome;

    secded_encode u_encode (
        .data  (data),
        .check (expected_check)
    );

    assign syndrome = expected_check ^ check;

    // ------------------------------------------------------------------------
    // Correction
    // ------------------------------------------------------------------------

    wire [119:0] flip;

    genvar index;
    generate
        for (index = 0; index < 120; index = index + 1) begin : g_flip
            localparam [7:0] COLUMN = COLUMNS[index*8 +: 8];
            assign flip[index] = (syndrome == COLUMN);
        end
    endgenerate

    assign corrected = data ^ flip;

    // ------------------------------------------------------------------------
    // Error flags
    // ------------------------------------------------------------------------

    // Every odd-weight syndrome names a data or check column, so odd parity
    // means one correctable error. Because every column has odd weight, the
    // syndrome parity equals the parity of the whole code word, which is taken
    // straight from the inputs to keep it off the end of the syndrome tree.
    wire word_parity;

    assign word_parity = ^{check, data};
    assign single_error = word_parity;
    assign double_error = (|syndrome) & ~word_parity;

endmodule
