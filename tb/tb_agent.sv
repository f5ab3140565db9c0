// ============================================================================
// tb_agent.sv
// Coherence agent driver and monitor
// ============================================================================

`timescale 1ns/1ps

module tb_agent (
  input  logic         clk,
  input  logic         reset_active,
  output logic         agent_in_valid,
  output logic         agent_in_class,
  output logic [239:0] agent_in_flit,
  input  logic [1:0]   agent_in_ready,
  input  logic         agent_out_valid,
  input  logic         agent_out_class,
  input  logic         agent_out_error,
  input  logic [239:0] agent_out_flit,
  output logic [1:0]   agent_out_ready
);

  import torus_reference::*;
  import tb_scoreboard::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int inject_percent  = 0;
  int reply_percent   = 50;
  int destinations [$];
  int ready_mode    [2] = '{READY_ALWAYS, READY_ALWAYS};
  int ready_percent [2] = '{100, 100};
  int ready_period  [2] = '{1, 1};
  int requests_after_replies = 0;
  int perturb_period  = 0;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    bit [239:0] flit;
    bit         reply;
  } agent_flit_t;

  agent_flit_t pending [$];

  logic         present_valid;
  logic         present_class;
  logic [239:0] present_flit;
  logic         next_valid;
  logic         next_class;
  logic [239:0] next_flit;
  logic [1:0]   next_ready;
  logic         perturb;

  bit           held_valid = 0;
  bit           held_reply = 0;
  bit           held_error = 0;
  bit [239:0]   held_flit;
  int           replies_received = 0;
  longint       now;
  int           refused_cycles = 0;
  real          period;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    present_valid = 0;
    present_class = 0;
    present_flit  = 0;
    next_valid    = 0;
    next_class    = 0;
    next_flit     = 0;
    next_ready    = 2'b11;
    perturb       = 0;
    now           = 0;
  end

  assign agent_in_valid = present_valid ^ perturb;
  assign agent_in_class = present_class ^ perturb;
  assign agent_in_flit  = {present_flit[239:6], present_flit[5:0] ^ {6{perturb}}};

  // ==========================================================================
  // Flit generation
  // ==========================================================================

  function automatic int unsigned send(bit [5:0] destination, bit reply, bit [1:0] index);
    agent_flit_t entry;
    int unsigned id = new_id();
    entry.flit  = make_flit(id, {index, 8'($urandom), destination});
    entry.reply = reply;
    pending.push_back(entry);
    return id;
  endfunction

  function automatic void send_message(bit [5:0] destination, bit reply);
    if (reply) for (int index = 0; index < 3; index++) void'(send(destination, 1, 2'(index)));
    else void'(send(destination, 0, 2'd0));
  endfunction

  function automatic void clear_pending();
    pending.delete();
  endfunction

  // ==========================================================================
  // Injection
  // ==========================================================================

  always @(posedge clk) begin
    if (present_valid && agent_in_ready[present_class]) begin
      if (reset_active) error("agent_in accepted a flit during core reset");
      agent_accepted(present_flit, present_class);
      void'(pending.pop_front());
    end

    if ((reset_active || node_state == NODE_DISABLED) && agent_in_ready != 2'b00)
      error($sformatf("agent_in_ready %b while the node is disabled or in reset", agent_in_ready));

    if (pending.size() == 0 && inject_percent > 0 && destinations.size() > 0 &&
        int'($urandom_range(99)) < inject_percent)
      send_message(6'(destinations[$urandom_range(destinations.size() - 1)]),
                   int'($urandom_range(99)) < reply_percent);

    next_valid = pending.size() > 0;
    next_class = next_valid ? pending[0].reply : 1'b0;
    next_flit  = next_valid ? pending[0].flit : '0;
  end

  // agent_in_ready is a register output, so flipping the presented flit in
  // mid-cycle must leave it unchanged. The flit is restored before the edge.
  always @(posedge clk) begin
    logic [1:0] ready_before;
    if (perturb_period > 0 && now % perturb_period == 0 && !reset_active) begin
      #(period * 0.2);
      ready_before = agent_in_ready;
      perturb = 1;
      #(period * 0.1);
      if (agent_in_ready != ready_before)
        error($sformatf("agent_in_ready changed from %b to %b with the presented flit", ready_before, agent_in_ready));
      perturb = 0;
    end
  end

  // ==========================================================================
  // Ejection
  // ==========================================================================

  function automatic bit ready_for(int class_index);
    if (class_index == 0 && requests_after_replies > 0 && replies_received < requests_after_replies) return 0;
    case (ready_mode[class_index])
      READY_ALWAYS:   return 1;
      READY_RANDOM:   return int'($urandom_range(99)) < ready_percent[class_index];
      READY_PERIODIC: return now % ready_period[class_index] == 0;
      default:        return 0;
    endcase
  endfunction

  always @(posedge clk) begin
    bit moved;

    moved = agent_out_valid && agent_out_ready[agent_out_class];

    if (reset_active) begin
      if (agent_out_valid) error("agent_out_valid high during core reset");
      held_valid = 0;
    end else begin
      if (held_valid && held_reply &&
          (!agent_out_valid || !agent_out_class || agent_out_flit != held_flit || agent_out_error != held_error))
        error($sformatf("presented reply %0d changed before it moved", flit_id(held_flit)));
      if (held_valid && !held_reply && !agent_out_valid)
        error($sformatf("presented request %0d withdrawn before it moved", flit_id(held_flit)));
      if (held_valid && !held_reply && agent_out_valid && !agent_out_class &&
          (agent_out_flit != held_flit || agent_out_error != held_error))
        error($sformatf("presented request %0d replaced by request %0d", flit_id(held_flit), flit_id(agent_out_flit)));
      if (moved) begin
        if (agent_out_class) replies_received++;
        agent_delivered(agent_out_flit, agent_out_class, agent_out_error);
      end
      held_valid = agent_out_valid && !moved;
      held_reply = agent_out_class;
      held_error = agent_out_error;
      held_flit  = agent_out_flit;
    end

    if (agent_out_valid && !moved) refused_cycles++;
    now++;
    next_ready = {ready_for(1), ready_for(0)};
  end

  always @(negedge clk) begin
    present_valid   <= next_valid;
    present_class   <= next_class;
    present_flit    <= next_flit;
    agent_out_ready <= next_ready;
  end

endmodule
