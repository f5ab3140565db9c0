// ============================================================================
// scan_flush_tb.v
// Scan shift testbench for a final netlist
// ============================================================================

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Scan flops with an output delay
// ----------------------------------------------------------------------------

// The platform cell models have zero delay, so a flop clocked through fewer
// tree buffers would change its QN before the next flop samples it. Under
// Icarus each scan flop of the netlist is read as one of these, whose QN lags
// the clock by 50 ps.
module scan_flush_SDFHx1 (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

module scan_flush_SDFHx2 (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx2_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

module scan_flush_SDFHx3 (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx3_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

module scan_flush_SDFHx4 (output QN, input D, input SE, input SI, input CLK);
    wire cell_qn;
    SDFHx4_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.05 QN = cell_qn;
endmodule

// ----------------------------------------------------------------------------
// Testbench
// ----------------------------------------------------------------------------

module scan_flush_tb;

    localparam CHAINS = `SCAN_CHAINS;
    localparam CYCLES = `SCAN_CYCLES;

    reg                clock   = 1'b0;
    reg                scan_en = 1'b1;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

    // Shift mode, both clocks at 10 ns
    always #5.0 clock = ~clock;

`ifdef SCAN_TOP_LEVEL
    `SCAN_DESIGN u_dut (
        .core_clk   (clock),
        .apb_clk    (clock),
        .core_rst_n (1'b1),
        .apb_rst_n  (1'b1),
        .scan_en    (scan_en),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    `SCAN_DESIGN u_dut (
        .clk      (clock),
        .rst_n    (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );
`endif

    // ------------------------------------------------------------------------
    // Chain figures from the trace
    // ------------------------------------------------------------------------

    integer length     [0:CHAINS-1];
    integer invert     [0:CHAINS-1];
    integer compared   [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_bad  [0:CHAINS-1];
    reg [31:0]       pattern [0:CHAINS-1];
    reg [CYCLES-1:0] history [0:CHAINS-1];

    integer chain;
    integer cycle;
    integer failed;
    integer figure;
    reg     expected;

    initial begin
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), figure)) begin
                $display("SCAN FLUSH FAIL: no length for chain %0d", chain);
                $finish;
            end
            length[chain] = figure;
            if (!$value$plusargs($sformatf("invert%0d=%%d", chain), figure)) begin
                $display("SCAN FLUSH FAIL: no inversion for chain %0d", chain);
                $finish;
            end
            invert[chain] = figure;
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
            pattern[chain]    = 32'h1234_5679 + chain * 32'h0101_0101;
        end

        // --------------------------------------------------------------------
        // Shift
        // --------------------------------------------------------------------

        // A bit driven before edge t leaves a chain of length L at scan_out
        // after edge t+L-1, so it is compared in cycle t+L.
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pattern[chain]        = {pattern[chain][30:0],
                                         pattern[chain][31] ^ pattern[chain][21] ^
                                         pattern[chain][1] ^ pattern[chain][0]};
                history[chain][cycle] = pattern[chain][0];
                scan_in[chain]        = pattern[chain][0];
            end

            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = history[chain][cycle - length[chain]] ^ invert[chain][0];
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end
            end
        end

        // --------------------------------------------------------------------
        // Results
        // --------------------------------------------------------------------

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (compared[chain] < 64 || mismatches[chain] != 0) begin
                failed = failed + 1;
                $display("chain %2d  length %6d  invert %0d  compared %6d  mismatches %6d  first at cycle %0d  FAIL",
                         chain, length[chain], invert[chain], compared[chain],
                         mismatches[chain], first_bad[chain]);
            end else begin
                $display("chain %2d  length %6d  invert %0d  compared %6d  mismatches %6d  PASS",
                         chain, length[chain], invert[chain], compared[chain],
                         mismatches[chain]);
            end
        end

        if (failed != 0)
            $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN FLUSH PASS");
        $finish;
    end

endmodule
