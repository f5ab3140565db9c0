// ============================================================================
// gate_sim_top.sv
// Testbench wrapper for gate-level runs and activity dumps
// ============================================================================

`timescale 1ns/1ps

module gate_sim_top;

  torus_tb bench ();

  // ==========================================================================
  // Quiet stretches on every link
  // ==========================================================================

  // A cycle is quiet when no ring port carries a valid slot and the agent bus
  // carries no flit. Empty slots still pass with their tokens, and the APB
  // side may be accessed. Only stretches after the first traffic are printed,
  // so that the node's configuration is never taken for a standby window.
  int      quiet_cycles = 200;
  int      quiet_count  = 0;
  bit      traffic_seen = 0;
  realtime quiet_start  = 0;

  function automatic bit link_busy();
    bit busy = bench.agent_in_valid || bench.agent_out_valid;
    for (int ring = 0; ring < 4; ring++)
      busy = busy || bench.ring_in_valid[ring] || bench.ring_out_valid[ring];
    return busy;
  endfunction

  initial void'($value$plusargs("quiet_cycles=%d", quiet_cycles));

  always @(posedge bench.core_clk) begin
    if (!bench.core_rst_n || link_busy()) begin
      if (traffic_seen && quiet_count >= quiet_cycles)
        $display("QUIET %0.3f %0.3f %0d", quiet_start, $realtime, quiet_count);
      traffic_seen = traffic_seen || bench.core_rst_n;
      quiet_count  = 0;
    end else begin
      if (quiet_count == 0) quiet_start = $realtime;
      quiet_count++;
    end
  end

  final begin
    if (traffic_seen && quiet_count >= quiet_cycles)
      $display("QUIET %0.3f %0.3f %0d", quiet_start, $realtime, quiet_count);
  end

  // ==========================================================================
  // Activity dump of the design in one window
  // ==========================================================================

  // The run stops at the end of the window, since only its activity is used
  string dump_file;
  real   dump_from_ns;
  real   dump_to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)
          || dump_to_ns <= dump_from_ns)
        $fatal(1, "dump window needs +dump_from_ns and a later +dump_to_ns");
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("DUMP %0.3f %0.3f %s", dump_from_ns, dump_to_ns, dump_file);
      $finish;
    end
  end

endmodule
