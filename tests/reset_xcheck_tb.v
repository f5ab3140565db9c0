// ============================================================================
// reset_xcheck_tb.v
// Four-state reset check of torus_interface
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg core_clk   = 1'b0;
    reg apb_clk    = 1'b0;
    reg core_rst_n = 1'b0;
    reg apb_rst_n  = 1'b0;

    always #0.5 core_clk = ~core_clk;
    always #5.0 apb_clk  = ~apb_clk;

    // ------------------------------------------------------------------------
    // Inputs, all held idle
    // ------------------------------------------------------------------------

    reg         ring_xp_in_valid = 1'b0;
    reg [1:0]   ring_xp_in_class = 2'd0;
    reg [5:0]   ring_xp_in_token = 6'd0;
    reg [239:0] ring_xp_in_flit  = 240'd0;
    reg         ring_xm_in_valid = 1'b0;
    reg [1:0]   ring_xm_in_class = 2'd0;
    reg [5:0]   ring_xm_in_token = 6'd0;
    reg [239:0] ring_xm_in_flit  = 240'd0;
    reg         ring_yp_in_valid = 1'b0;
    reg [1:0]   ring_yp_in_class = 2'd0;
    reg [5:0]   ring_yp_in_token = 6'd0;
    reg [239:0] ring_yp_in_flit  = 240'd0;
    reg         ring_ym_in_valid = 1'b0;
    reg [1:0]   ring_ym_in_class = 2'd0;
    reg [5:0]   ring_ym_in_token = 6'd0;
    reg [239:0] ring_ym_in_flit  = 240'd0;

    reg         agent_in_valid   = 1'b0;
    reg         agent_in_class   = 1'b0;
    reg [239:0] agent_in_flit    = 240'd0;
    reg [1:0]   agent_out_ready  = 2'b11;

    reg         apb_psel         = 1'b0;
    reg         apb_penable      = 1'b0;
    reg         apb_pwrite       = 1'b0;
    reg [11:0]  apb_paddr        = 12'd0;
    reg [31:0]  apb_pwdata       = 32'd0;
    reg [3:0]   apb_pstrb        = 4'd0;

    reg         scan_en          = 1'b0;
    reg         scan_mode        = 1'b0;
    reg [15:0]  scan_in          = 16'd0;

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    wire         ring_xp_out_valid;
    wire [1:0]   ring_xp_out_class;
    wire [5:0]   ring_xp_out_token;
    wire [239:0] ring_xp_out_flit;
    wire         ring_xm_out_valid;
    wire [1:0]   ring_xm_out_class;
    wire [5:0]   ring_xm_out_token;
    wire [239:0] ring_xm_out_flit;
    wire         ring_yp_out_valid;
    wire [1:0]   ring_yp_out_class;
    wire [5:0]   ring_yp_out_token;
    wire [239:0] ring_yp_out_flit;
    wire         ring_ym_out_valid;
    wire [1:0]   ring_ym_out_class;
    wire [5:0]   ring_ym_out_token;
    wire [239:0] ring_ym_out_flit;

    wire [1:0]   agent_in_ready;
    wire         agent_out_valid;
    wire         agent_out_class;
    wire         agent_out_error;
    wire [239:0] agent_out_flit;

    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    wire [15:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    torus_interface u_dut (
        .ring_xp_in_valid  (ring_xp_in_valid),
        .ring_xp_in_class  (ring_xp_in_class),
        .ring_xp_in_token  (ring_xp_in_token),
        .ring_xp_in_flit   (ring_xp_in_flit),
        .ring_xp_out_valid (ring_xp_out_valid),
        .ring_xp_out_class (ring_xp_out_class),
        .ring_xp_out_token (ring_xp_out_token),
        .ring_xp_out_flit  (ring_xp_out_flit),
        .ring_xm_in_valid  (ring_xm_in_valid),
        .ring_xm_in_class  (ring_xm_in_class),
        .ring_xm_in_token  (ring_xm_in_token),
        .ring_xm_in_flit   (ring_xm_in_flit),
        .ring_xm_out_valid (ring_xm_out_valid),
        .ring_xm_out_class (ring_xm_out_class),
        .ring_xm_out_token (ring_xm_out_token),
        .ring_xm_out_flit  (ring_xm_out_flit),
        .ring_yp_in_valid  (ring_yp_in_valid),
        .ring_yp_in_class  (ring_yp_in_class),
        .ring_yp_in_token  (ring_yp_in_token),
        .ring_yp_in_flit   (ring_yp_in_flit),
        .ring_yp_out_valid (ring_yp_out_valid),
        .ring_yp_out_class (ring_yp_out_class),
        .ring_yp_out_token (ring_yp_out_token),
        .ring_yp_out_flit  (ring_yp_out_flit),
        .ring_ym_in_valid  (ring_ym_in_valid),
        .ring_ym_in_class  (ring_ym_in_class),
        .ring_ym_in_token  (ring_ym_in_token),
        .ring_ym_in_flit   (ring_ym_in_flit),
        .ring_ym_out_valid (ring_ym_out_valid),
        .ring_ym_out_class (ring_ym_out_class),
        .ring_ym_out_token (ring_ym_out_token),
        .ring_ym_out_flit  (ring_ym_out_flit),
        .agent_in_valid    (agent_in_valid),
        .agent_in_class    (agent_in_class),
        .agent_in_flit     (agent_in_flit),
        .agent_in_ready    (agent_in_ready),
        .agent_out_valid   (agent_out_valid),
        .agent_out_class   (agent_out_class),
        .agent_out_error   (agent_out_error),
        .agent_out_flit    (agent_out_flit),
        .agent_out_ready   (agent_out_ready),
        .apb_psel          (apb_psel),
        .apb_penable       (apb_penable),
        .apb_pwrite        (apb_pwrite),
        .apb_paddr         (apb_paddr),
        .apb_pwdata        (apb_pwdata),
        .apb_pstrb         (apb_pstrb),
        .apb_prdata        (apb_prdata),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .apb_clk           (apb_clk),
        .apb_rst_n         (apb_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    string  phase    = "power-up";
    reg     checking = 1'b0;
    integer samples  = 0;
    integer errors   = 0;
    integer reported = 0;

    task report(input string message);
        begin
            errors = errors + 1;
            if (reported < 20) begin
                reported = reported + 1;
                $display("ERROR %0t ns %s: %s", $realtime, phase, message);
            end
        end
    endtask

    task expect_known(input string name, input [31:0] value);
        begin
            if ($isunknown(value))
                report($sformatf("%s is %0b", name, value));
        end
    endtask

    task expect_value(input string name, input [31:0] value, input [31:0] expected);
        begin
            if (value !== expected)
                report($sformatf("%s is %0b, reset value %0b", name, value, expected));
        end
    endtask

    // Sampled on the falling core edge, away from every register update
    always @(negedge core_clk) begin
        if (checking) begin
            samples = samples + 1;

            expect_known("ring_xp_out_valid", ring_xp_out_valid);
            expect_known("ring_xp_out_class", ring_xp_out_class);
            expect_known("ring_xp_out_token", ring_xp_out_token);
            expect_known("ring_xm_out_valid", ring_xm_out_valid);
            expect_known("ring_xm_out_class", ring_xm_out_class);
            expect_known("ring_xm_out_token", ring_xm_out_token);
            expect_known("ring_yp_out_valid", ring_yp_out_valid);
            expect_known("ring_yp_out_class", ring_yp_out_class);
            expect_known("ring_yp_out_token", ring_yp_out_token);
            expect_known("ring_ym_out_valid", ring_ym_out_valid);
            expect_known("ring_ym_out_class", ring_ym_out_class);
            expect_known("ring_ym_out_token", ring_ym_out_token);
            expect_known("agent_in_ready",    agent_in_ready);
            expect_known("agent_out_valid",   agent_out_valid);
            expect_known("agent_out_class",   agent_out_class);
            expect_known("agent_out_error",   agent_out_error);
            expect_known("apb_prdata",        apb_prdata);
            expect_known("apb_pready",        apb_pready);
            expect_known("apb_pslverr",       apb_pslverr);
            expect_known("scan_out",          scan_out);

            expect_value("ring_xp_out_valid", ring_xp_out_valid, 0);
            expect_value("ring_xm_out_valid", ring_xm_out_valid, 0);
            expect_value("ring_yp_out_valid", ring_yp_out_valid, 0);
            expect_value("ring_ym_out_valid", ring_ym_out_valid, 0);
            expect_value("agent_out_valid",   agent_out_valid,   0);
            expect_value("agent_in_ready",    agent_in_ready,    0);
            expect_value("apb_pready",        apb_pready,        0);
        end
    end

    // ------------------------------------------------------------------------
    // Reset phases
    // ------------------------------------------------------------------------

    // Checking starts three APB cycles into a reset, once both synchronous
    // domains have taken their reset edges, and runs on for ten APB cycles
    // after the release.
    task reset_phase(input string name, input reg core, input reg apb);
        integer errors_before;
        integer samples_before;
        begin
            errors_before  = errors;
            samples_before = samples;

            @(negedge apb_clk);
            if (core)
                core_rst_n = 1'b0;
            if (apb)
                apb_rst_n = 1'b0;

            phase = {name, " asserted"};
            repeat (3) @(posedge apb_clk);
            checking = 1'b1;
            repeat (3) @(posedge apb_clk);

            @(negedge apb_clk);
            core_rst_n = 1'b1;
            apb_rst_n  = 1'b1;
            phase = {name, " released"};
            repeat (10) @(posedge apb_clk);
            checking = 1'b0;

            $display("phase %-12s %5d samples %5d errors", name,
                     samples - samples_before, errors - errors_before);
        end
    endtask

    initial begin
        reset_phase("both resets", 1'b1, 1'b1);
        reset_phase("core reset",  1'b1, 1'b0);
        reset_phase("apb reset",   1'b0, 1'b1);

        if (samples == 0)
            $display("RESET XCHECK FAIL: nothing was sampled");
        else if (errors != 0)
            $display("RESET XCHECK FAIL: %0d errors", errors);
        else
            $display("RESET XCHECK PASS");
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $display("RESET XCHECK FAIL: watchdog expired");
        $finish;
    end

endmodule
