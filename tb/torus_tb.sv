// ============================================================================
// torus_tb.sv
// Top-level testbench of the torus interface
// ============================================================================

`timescale 1ns/1ps

module torus_tb;

  import torus_reference::*;
  import tb_scoreboard::*;
  import tb_ring_control::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  apb_period = 10.0;
  real  core_period;
  logic core_clk;
  logic apb_clk;
  logic core_rst_n;
  logic apb_rst_n;
  int   core_release_edges;
  logic core_reset_active;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts off the core grid, as the two are asynchronous
  initial begin
    apb_clk = 0;
    #(0.3);
    forever #(apb_period / 2.0) apb_clk = ~apb_clk;
  end

  // Core reset release, three core_clk edges after core_rst_n rises
  localparam int CORE_RELEASE_EDGES = 3;

  initial core_release_edges = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) core_release_edges <= 0;
    else if (core_release_edges < CORE_RELEASE_EDGES) core_release_edges <= core_release_edges + 1;
  end

  // Asserted with no clock. The models sample it before each edge, so the
  // release edge itself still counts as a reset edge.
  assign core_reset_active = !core_rst_n || core_release_edges < CORE_RELEASE_EDGES;

  initial cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         ring_in_valid  [4];
  logic [1:0]   ring_in_class  [4];
  logic [5:0]   ring_in_token  [4];
  logic [239:0] ring_in_flit   [4];
  logic         ring_out_valid [4];
  logic [1:0]   ring_out_class [4];
  logic [5:0]   ring_out_token [4];
  logic [239:0] ring_out_flit  [4];

  logic         agent_in_valid;
  logic         agent_in_class;
  logic [239:0] agent_in_flit;
  logic [1:0]   agent_in_ready;
  logic         agent_out_valid;
  logic         agent_out_class;
  logic         agent_out_error;
  logic [239:0] agent_out_flit;
  logic [1:0]   agent_out_ready;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  torus_interface dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .ring_xp_in_valid  (ring_in_valid[0]),
    .ring_xp_in_class  (ring_in_class[0]),
    .ring_xp_in_token  (ring_in_token[0]),
    .ring_xp_in_flit   (ring_in_flit[0]),
    .ring_xp_out_valid (ring_out_valid[0]),
    .ring_xp_out_class (ring_out_class[0]),
    .ring_xp_out_token (ring_out_token[0]),
    .ring_xp_out_flit  (ring_out_flit[0]),
    .ring_xm_in_valid  (ring_in_valid[1]),
    .ring_xm_in_class  (ring_in_class[1]),
    .ring_xm_in_token  (ring_in_token[1]),
    .ring_xm_in_flit   (ring_in_flit[1]),
    .ring_xm_out_valid (ring_out_valid[1]),
    .ring_xm_out_class (ring_out_class[1]),
    .ring_xm_out_token (ring_out_token[1]),
    .ring_xm_out_flit  (ring_out_flit[1]),
    .ring_yp_in_valid  (ring_in_valid[2]),
    .ring_yp_in_class  (ring_in_class[2]),
    .ring_yp_in_token  (ring_in_token[2]),
    .ring_yp_in_flit   (ring_in_flit[2]),
    .ring_yp_out_valid (ring_out_valid[2]),
    .ring_yp_out_class (ring_out_class[2]),
    .ring_yp_out_token (ring_out_token[2]),
    .ring_yp_out_flit  (ring_out_flit[2]),
    .ring_ym_in_valid  (ring_in_valid[3]),
    .ring_ym_in_class  (ring_in_class[3]),
    .ring_ym_in_token  (ring_in_token[3]),
    .ring_ym_in_flit   (ring_in_flit[3]),
    .ring_ym_out_valid (ring_out_valid[3]),
    .ring_ym_out_class (ring_out_class[3]),
    .ring_ym_out_token (ring_out_token[3]),
    .ring_ym_out_flit  (ring_out_flit[3]),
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
    .apb_pslverr       (apb_pslverr)
  );

  // ==========================================================================
  // Bench components
  // ==========================================================================

  tb_ring_model #(.RING(0)) ring_xp (
    .clk            (core_clk),
    .reset_active   (core_reset_active),
    .ring_in_valid  (ring_in_valid[0]),
    .ring_in_class  (ring_in_class[0]),
    .ring_in_token  (ring_in_token[0]),
    .ring_in_flit   (ring_in_flit[0]),
    .ring_out_valid (ring_out_valid[0]),
    .ring_out_class (ring_out_class[0]),
    .ring_out_token (ring_out_token[0]),
    .ring_out_flit  (ring_out_flit[0])
  );

  tb_ring_model #(.RING(1)) ring_xm (
    .clk            (core_clk),
    .reset_active   (core_reset_active),
    .ring_in_valid  (ring_in_valid[1]),
    .ring_in_class  (ring_in_class[1]),
    .ring_in_token  (ring_in_token[1]),
    .ring_in_flit   (ring_in_flit[1]),
    .ring_out_valid (ring_out_valid[1]),
    .ring_out_class (ring_out_class[1]),
    .ring_out_token (ring_out_token[1]),
    .ring_out_flit  (ring_out_flit[1])
  );

  tb_ring_model #(.RING(2)) ring_yp (
    .clk            (core_clk),
    .reset_active   (core_reset_active),
    .ring_in_valid  (ring_in_valid[2]),
    .ring_in_class  (ring_in_class[2]),
    .ring_in_token  (ring_in_token[2]),
    .ring_in_flit   (ring_in_flit[2]),
    .ring_out_valid (ring_out_valid[2]),
    .ring_out_class (ring_out_class[2]),
    .ring_out_token (ring_out_token[2]),
    .ring_out_flit  (ring_out_flit[2])
  );

  tb_ring_model #(.RING(3)) ring_ym (
    .clk            (core_clk),
    .reset_active   (core_reset_active),
    .ring_in_valid  (ring_in_valid[3]),
    .ring_in_class  (ring_in_class[3]),
    .ring_in_token  (ring_in_token[3]),
    .ring_in_flit   (ring_in_flit[3]),
    .ring_out_valid (ring_out_valid[3]),
    .ring_out_class (ring_out_class[3]),
    .ring_out_token (ring_out_token[3]),
    .ring_out_flit  (ring_out_flit[3])
  );

  tb_agent agent (
    .clk             (core_clk),
    .reset_active    (core_reset_active),
    .agent_in_valid  (agent_in_valid),
    .agent_in_class  (agent_in_class),
    .agent_in_flit   (agent_in_flit),
    .agent_in_ready  (agent_in_ready),
    .agent_out_valid (agent_out_valid),
    .agent_out_class (agent_out_class),
    .agent_out_error (agent_out_error),
    .agent_out_flit  (agent_out_flit),
    .agent_out_ready (agent_out_ready)
  );

  tb_apb_driver apb (
    .clk     (apb_clk),
    .reset_n (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint max_cycles  = 40000;
  longint stall_limit = 6000;

  always @(posedge core_clk) begin
    if (cycle > max_cycles) begin
      error($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (records.size() > 0 && cycle - last_progress > stall_limit) begin
      error($sformatf("watchdog: no flit moved for %0d cycles", stall_limit));
      show_outstanding(8);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              output bit [31:0] read_data, output bit slave_error);
    int ticket;
    ticket = apb.submit(write, address, data, strobe);
    wait (apb.served > ticket);
    read_data   = apb.served_data;
    slave_error = apb.served_error;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    apb_answer_t expected;
    bit [31:0]   read_data;
    bit          slave_error;
    bit [31:0]   saved = image[word_index({address[11:2], 2'b00})];
    expected = apb_access(1, address, data, strobe);
    apb_transfer(1, address, data, strobe, read_data, slave_error);
    if (expected.error_known && slave_error != expected.error) begin
      error($sformatf("APB write %03h = %08h strobe %b: PSLVERR %0d, expected %0d", address, data, strobe,
                      slave_error, expected.error));
      if (slave_error) image[word_index({address[11:2], 2'b00})] = saved;
      else if (is_mapped(address)) force_write(address, data, strobe);
    end
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    apb_answer_t expected;
    bit          slave_error;
    expected = apb_access(0, address, 32'h0, 4'h0);
    apb_transfer(0, address, 32'h0, 4'h0, value, slave_error);
    if (slave_error != expected.error)
      error($sformatf("APB read %03h: PSLVERR %0d, expected %0d", address, slave_error, expected.error));
    if (((value ^ expected.read_value) & expected.read_mask) != 0)
      error($sformatf("APB read %03h = %08h, expected %08h (mask %08h)", address, value, expected.read_value,
                      expected.read_mask));
  endtask

  task automatic reg_check(input bit [11:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  // ==========================================================================
  // Node setup
  // ==========================================================================

  int destinations_by_ring [4][$];
  int remote_destinations [$];
  int self_plus = 0;
  int self_minus = 0;
  int unrouted_node = 63;

  function automatic bit [31:0] node_word(int node, int x, int y, int xs, int ys);
    return {8'b0, 4'(ys), 4'(xs), 1'b0, 3'(y), 1'b0, 3'(x), 2'b0, 6'(node)};
  endfunction

  // Three entries for each ring, and two for the node itself (one per Y ring)
  task automatic fill_table(int node);
    int xs = x_size();
    int ys = y_size();
    int x;
    int y;
    int ring;
    for (int index = 0; index < 4; index++) destinations_by_ring[index].delete();
    remote_destinations.delete();
    for (int entry = 0; entry < 60; entry++) begin
      if (entry == node) continue;
      x = entry % xs;
      y = (entry / xs) % ys;
      if (x != node_x()) ring = destinations_by_ring[RING_XP].size() <= destinations_by_ring[RING_XM].size() ? RING_XP : RING_XM;
      else if (y != node_y()) ring = destinations_by_ring[RING_YP].size() <= destinations_by_ring[RING_YM].size() ? RING_YP : RING_YM;
      else continue;
      if (destinations_by_ring[ring].size() >= 3) continue;
      reg_write(ADDR_TABLE + 12'(4 * entry), table_word(1, x, y, ring == RING_XM, ring == RING_YM || (ring < 2 && entry[1])));
      destinations_by_ring[ring].push_back(entry);
      remote_destinations.push_back(entry);
    end
    self_plus  = node;
    self_minus = node == 62 ? 61 : 62;
    reg_write(ADDR_TABLE + 12'(4 * self_plus), table_word(1, node_x(), node_y(), 0, 0));
    reg_write(ADDR_TABLE + 12'(4 * self_minus), table_word(1, node_x(), node_y(), 1, 1));
  endtask

  task automatic configure(int x, int y, int xs, int ys, int x_length, int y_length, int starve);
    int node = y * xs + x;
    reg_write(ADDR_NODE, node_word(node, x, y, xs, ys));
    reg_write(ADDR_RING_LEN, {16'b0, 8'(y_length), 8'(x_length)});
    reg_write(ADDR_STARVE, 32'(starve));
    lap[RING_XP] = x_length;
    lap[RING_XM] = x_length;
    lap[RING_YP] = y_length;
    lap[RING_YM] = y_length;
    fill_table(node);
  endtask

  // The reference mirror follows the answer of the design, so that one
  // refused enable does not turn into a flood of slot errors
  task automatic enable_node(bit [4:0] gate_force = 5'b0);
    apb_answer_t expected;
    bit [31:0]   data = {23'b0, gate_force, 3'b0, 1'b1};
    bit [31:0]   saved = image[word_index(ADDR_CTRL)];
    bit [31:0]   read_data;
    bit          slave_error;
    node_state = NODE_CHANGING;
    await_reply_slot();
    expected = apb_access(1, ADDR_CTRL, data, 4'hF);
    apb_transfer(1, ADDR_CTRL, data, 4'hF, read_data, slave_error);
    if (slave_error != expected.error) begin
      error($sformatf("CTRL enable write: PSLVERR %0d, expected %0d", slave_error, expected.error));
      image[word_index(ADDR_CTRL)] = slave_error ? saved : data;
    end
    wait_cycles(10);
    node_state = enabled() ? NODE_ENABLED : NODE_DISABLED;
  endtask

  task automatic disable_node(bit [4:0] gate_force = 5'b0);
    node_state = NODE_CHANGING;
    reg_write(ADDR_CTRL, {23'b0, gate_force, 4'b0});
    wait_cycles(10);
    node_state = NODE_DISABLED;
  endtask

  task automatic start_node(int x, int y, int xs, int ys, int x_length, int y_length, int starve);
    configure(x, y, xs, ys, x_length, y_length, starve);
    enable_node();
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic traffic_off();
    agent.inject_percent = 0;
    agent.ready_mode[0]  = READY_ALWAYS;
    agent.ready_mode[1]  = READY_ALWAYS;
    for (int ring = 0; ring < 4; ring++) begin
      node_backlog[ring]    = 0;
      pass_percent[ring]    = 0;
      gap_period[ring]      = 0;
      reserve_percent[ring] = 0;
      accept_percent[ring]  = 100;
      node_stride[ring]     = 1;
    end
  endtask

  task automatic mixed_traffic(int inject, int backlog, int turn, int pass, int reserve, int accept);
    agent.destinations = remote_destinations;
    agent.destinations.push_back(self_plus);
    agent.destinations.push_back(self_minus);
    agent.inject_percent = inject;
    agent.reply_percent  = 50;
    for (int ring = 0; ring < 4; ring++) begin
      node_backlog[ring]       = backlog;
      node_reply_percent[ring] = 50;
      node_turn_percent[ring]  = turn;
      pass_percent[ring]       = pass;
      reserve_percent[ring]    = reserve;
      accept_percent[ring]     = accept;
    end
  endtask

  function automatic int directed_count();
    int count = 0;
    for (int ring = 0; ring < 4; ring++) count += directed[ring].size();
    return count;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    traffic_off();
    while ((outstanding() > 0 || agent.pending.size() > 0 || directed_count() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      error($sformatf("drain: %0d flits outstanding and %0d waiting at the agent after %0d cycles", outstanding(),
                      agent.pending.size(), limit));
      show_outstanding(8);
    end
  endtask

  // For-node flit that a ring model places on its ring
  function automatic slot_t node_flit(int ring, int destination, bit reply);
    slot_t slot;
    int    y = node_y();
    bit    ydir = ring == RING_YM;
    if (destination != DEST_EJECT) begin
      y    = (node_y() + 1) % y_size();
      ydir = destination == DEST_MINUS;
    end
    slot.valid      = 1;
    slot.slot_class = {1'b0, reply};
    slot.token      = 0;
    slot.flit       = make_flit(new_id(), {reply ? 2'd2 : 2'd0, ydir, ring == RING_XM, 3'(y), 3'(node_x()), 6'b0});
    return slot;
  endfunction

  task automatic wait_delivered(int unsigned ids [$], int limit, string what);
    int  waited = 0;
    bit  busy = 1;
    while (busy && waited < limit) begin
      @(posedge core_clk);
      waited++;
      busy = agent.pending.size() > 0;
      foreach (ids[index]) if (is_outstanding(ids[index])) busy = 1;
    end
    if (busy) begin
      error($sformatf("%s: flits not delivered after %0d cycles", what, limit));
      show_outstanding(8);
    end
  endtask

  task automatic check_counter(bit [11:0] address, int low, int high, int base, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (int'(value) - base < low || int'(value) - base > high)
      error($sformatf("%s counter rose by %0d, expected %0d..%0d", what, int'(value) - base, low, high));
  endtask

  // ==========================================================================
  // Run: sustained workload and throughput figures
  // ==========================================================================

  task automatic test_workload();
    int inserted [4];
    int extracted [4];
    int inserted_port [4];
    int extracted_port [4];
    int passed_port [4];
    int injected;
    int ejected;
    int start;
    int start_ejected;
    int ring_figure;
    int port_figure;

    max_cycles = 30000;
    start_node(5, 2, 8, 8, 40, 40, 64);

    // Insertion into each ring
    for (int ring = 0; ring < 4; ring++) begin
      traffic_off();
      agent.destinations   = destinations_by_ring[ring];
      agent.reply_percent  = 50;
      agent.inject_percent = 100;
      wait_cycles(300);
      start         = dut_inserts[ring];
      start_ejected = agent_injections;
      wait_cycles(1000);
      inserted[ring] = dut_inserts[ring] - start;
      note($sformatf("insertion phase, ring %s: %0d taken from the agent", ring_name(ring), agent_injections - start_ejected));
      drain(3000);
    end

    // Extraction from each ring
    for (int ring = 0; ring < 4; ring++) begin
      traffic_off();
      node_backlog[ring]       = lap[ring];
      node_reply_percent[ring] = 50;
      node_turn_percent[ring]  = 0;
      wait_cycles(300);
      start = dut_extracts[ring];
      wait_cycles(1000);
      extracted[ring] = dut_extracts[ring] - start;
      drain(3000);
    end

    // Agent port both ways. Each ring offers its flits in every fourth slot,
    // in its own phase, so that one candidate a cycle reaches the ejection
    // arbiter. In one phase the four rings' flits would meet there in the
    // same cycles, and the figure would measure the bench.
    traffic_off();
    agent.destinations   = remote_destinations;
    agent.reply_percent  = 50;
    agent.inject_percent = 100;
    for (int ring = 0; ring < 4; ring++) begin
      node_backlog[ring]       = lap[ring];
      node_reply_percent[ring] = 50;
      node_turn_percent[ring]  = 0;
      node_stride[ring]        = 4;
    end
    wait_cycles(300);
    start         = agent_injections;
    start_ejected = agent_ejections;
    for (int ring = 0; ring < 4; ring++) begin
      inserted_port[ring]  = dut_inserts[ring];
      extracted_port[ring] = dut_extracts[ring];
      passed_port[ring]    = candidate_passes[ring];
    end
    wait_cycles(1000);
    injected = agent_injections - start;
    ejected  = agent_ejections - start_ejected;
    for (int ring = 0; ring < 4; ring++)
      note($sformatf("agent port phase, ring %s: %0d inserted, %0d extracted, %0d candidates passed", ring_name(ring),
                     dut_inserts[ring] - inserted_port[ring], dut_extracts[ring] - extracted_port[ring], candidate_passes[ring] - passed_port[ring]));
    drain(3000);

    // Mixed traffic with turns, refusals and foreign reservations
    mixed_traffic(60, 4, 40, 30, 3, 80);
    agent.ready_mode[0]    = READY_RANDOM;
    agent.ready_mode[1]    = READY_RANDOM;
    agent.ready_percent[0] = 70;
    agent.ready_percent[1] = 90;
    wait_cycles(2500);
    drain(4000);

    ring_figure = inserted[0];
    for (int ring = 0; ring < 4; ring++) begin
      note($sformatf("ring %s: %0d inserted, %0d extracted per 1000 cycles", ring_name(ring), inserted[ring], extracted[ring]));
      if (inserted[ring] < ring_figure) ring_figure = inserted[ring];
      if (extracted[ring] < ring_figure) ring_figure = extracted[ring];
    end
    note($sformatf("agent port: %0d injected, %0d ejected per 1000 cycles", injected, ejected));
    port_figure = injected < ejected ? injected : ejected;

    // Lower bound only. The goal of 995 is reported with the figures, while
    // a stop that holds back its requests falls far below 950.
    for (int ring = 0; ring < 4; ring++)
      if (inserted[ring] < 950 || extracted[ring] < 950)
        error($sformatf("ring %s: %0d inserted and %0d extracted per 1000 cycles, expected at least 950",
                        ring_name(ring), inserted[ring], extracted[ring]));
    if (port_figure < 950) error($sformatf("agent port: %0d flits per 1000 cycles, expected at least 950", port_figure));
    $display("FIGURE ring_flits_per_kcycle %0d", ring_figure);
    $display("FIGURE port_flits_per_kcycle %0d", port_figure);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Rate checks
  // ==========================================================================

  // Flits for the node placed by a ring model. With all ten bits of the
  // pattern set the queue is kept four deep, so every empty slot takes one.
  // Otherwise one flit is queued in each cycle whose bit (cycle modulo 10)
  // is set, which fixes the offered rate whatever the ring does with it.
  int       stream_destination [4] = '{-1, -1, -1, -1};
  bit       stream_reply       [4] = '{default: 1};
  bit [9:0] stream_pattern     [4] = '{default: '1};

  always @(posedge core_clk)
    for (int ring = 0; ring < 4; ring++) begin
      if (stream_destination[ring] < 0) continue;
      if (stream_pattern[ring] == '1) begin
        while (directed[ring].size() < 4)
          directed[ring].push_back(node_flit(ring, stream_destination[ring], stream_reply[ring]));
      end else if (stream_pattern[ring][cycle % 10]) begin
        directed[ring].push_back(node_flit(ring, stream_destination[ring], stream_reply[ring]));
      end
    end

  // Agent flits to the destinations of one ring, presented in every cycle,
  // each a reply with the given chance
  int agent_stream_ring  = -1;
  int agent_stream_reply = 50;

  always @(posedge core_clk)
    if (agent_stream_ring >= 0)
      while (agent.pending.size() < 4)
        void'(agent.send(6'(destinations_by_ring[agent_stream_ring][$urandom_range(destinations_by_ring[agent_stream_ring].size() - 1)]),
                         int'($urandom_range(99)) < agent_stream_reply, 2'd0));

  localparam int COUNT_INSERTS   = 0;
  localparam int COUNT_EXTRACTS  = 1;
  localparam int COUNT_EJECTIONS = 2;

  function automatic int event_count(int kind, int ring);
    case (kind)
      COUNT_INSERTS:  return dut_inserts[ring];
      COUNT_EXTRACTS: return dut_extracts[ring];
      default:        return agent_ejections;
    endcase
  endfunction

  // Least count of two events over every window of 1000 cycles in the next
  // span. Counts are sampled at the falling edge, after the models have
  // taken the rising one.
  task automatic least_per_kcycle(int span, int kind [2], int ring [2], output int least [2]);
    int history [2][$];
    least = '{1000000, 1000000};
    for (int index = 0; index <= span; index++) begin
      @(negedge core_clk);
      for (int which = 0; which < 2; which++) begin
        history[which].push_back(event_count(kind[which], ring[which]));
        if (history[which].size() > 1000) begin
          if (history[which][1000] - history[which][0] < least[which])
            least[which] = history[which][1000] - history[which][0];
          void'(history[which].pop_front());
        end
      end
    end
  endtask

  // ==========================================================================
  // Run: turn and ejection regions at share 8
  // ==========================================================================

  // Every slot arriving on X+ holds a reply that turns to Y+ (or, in the
  // second phase, one for the node), so the stop extracts one flit per cycle
  // only if a share of eight covers the credit loop. The ejection region of
  // X+ replies is set to 8 for the second phase.
  task automatic test_turn_rate();
    int least [2];
    int turn_figure;
    int eject_figure;

    max_cycles = cycle + 12000;
    configure(1, 2, 4, 4, 20, 24, 64);
    reg_write(ADDR_EJ_SHARE_LO, 32'h1010_0810);
    enable_node();

    // Turn to Y+
    traffic_off();
    stream_destination[RING_XP] = DEST_PLUS;
    wait_cycles(200);
    least_per_kcycle(2000, '{COUNT_EXTRACTS, COUNT_INSERTS}, '{RING_XP, RING_YP}, least);
    stream_destination[RING_XP] = -1;
    note($sformatf("turn X+ to Y+: least %0d extracted from X+ and %0d inserted on Y+ per 1000 cycles", least[0],
                   least[1]));
    turn_figure = least[0] < least[1] ? least[0] : least[1];
    if (turn_figure < 995)
      error($sformatf("turn X+ to Y+ at share 8: %0d flits per 1000 cycles, expected at least 995", turn_figure));
    drain(2000);

    // Ejection of replies
    stream_destination[RING_XP] = DEST_EJECT;
    wait_cycles(200);
    least_per_kcycle(2000, '{COUNT_EXTRACTS, COUNT_EJECTIONS}, '{RING_XP, RING_XP}, least);
    stream_destination[RING_XP] = -1;
    note($sformatf("eject X+ replies: least %0d extracted from X+ and %0d taken by the agent per 1000 cycles",
                   least[0], least[1]));
    eject_figure = least[0] < least[1] ? least[0] : least[1];
    if (eject_figure < 995)
      error($sformatf("ejection of X+ replies at share 8: %0d flits per 1000 cycles, expected at least 995",
                      eject_figure));
    drain(2000);

    $display("FIGURE turn_flits_per_kcycle %0d", turn_figure);
    $display("FIGURE eject_share8_flits_per_kcycle %0d", eject_figure);
  endtask

  // ==========================================================================
  // Run: insertion with a mix of classes
  // ==========================================================================

  // The X rings arrive empty and the agent presents one flit per cycle to
  // the destinations of one of them, each a request or a reply at random.
  // The least count in any window of 1000 cycles must reach 995. The reply
  // slot must take a reply whenever one waits behind the staged requests,
  // which the read staging depth of 4 puts to the test.
  task automatic test_insert_rate();
    int least [2];
    int figure = 1000;

    max_cycles = cycle + 20000;
    start_node(1, 2, 4, 4, 20, 24, 64);

    for (int ring = RING_XP; ring <= RING_XM; ring++) begin
      traffic_off();
      agent_stream_ring = ring;
      wait_cycles(300);
      least_per_kcycle(4000, '{COUNT_INSERTS, COUNT_INSERTS}, '{ring, ring}, least);
      agent_stream_ring = -1;
      note($sformatf("ring %s: least %0d insertions per 1000 cycles", ring_name(ring), least[0]));
      if (least[0] < 995)
        error($sformatf("ring %s: %0d insertions per 1000 cycles from a mixed agent stream, expected at least 995",
                        ring_name(ring), least[0]));
      if (least[0] < figure) figure = least[0];
      drain(3000);
    end

    $display("FIGURE insert_flits_per_kcycle %0d", figure);
  endtask

  // ==========================================================================
  // Run: replies past requests that wait for a reply slot
  // ==========================================================================

  // Y+ has no reply slot, as when its coordinate 0 node is not enabled, so
  // the stop inserts no request there. Replies from both X rings turn to Y+
  // at 0.6 per cycle, three in every ten cycles from each. The turned
  // replies are counted once alone and once while the agent presents a
  // request for Y+ in every cycle. The offered stream is the same in both
  // phases, so requests that never hold back a reply leave the count
  // unchanged but for the flits in flight at the window's ends. The bar is
  // the reference count less 1%.
  task automatic reply_phase(bit requests, output int least);
    int window [2];
    traffic_off();
    if (requests) begin
      agent_stream_ring  = RING_YP;
      agent_stream_reply = 0;
      wait_cycles(200);
    end
    stream_pattern[RING_XP]     = 10'b0001001001;
    stream_pattern[RING_XM]     = 10'b0100100100;
    stream_destination[RING_XP] = DEST_PLUS;
    stream_destination[RING_XM] = DEST_PLUS;
    wait_cycles(300);
    least_per_kcycle(2000, '{COUNT_INSERTS, COUNT_INSERTS}, '{RING_YP, RING_YP}, window);
    stream_destination[RING_XP] = -1;
    stream_destination[RING_XM] = -1;
    least = window[0];
  endtask

  task automatic test_reply_pass();
    int alone;
    int beside;

    max_cycles = cycle + 15000;
    reply_mark_off[RING_YP] = 1;
    start_node(1, 2, 4, 4, 20, 24, 0);

    reply_phase(0, alone);
    drain(2000);
    reply_phase(1, beside);
    note($sformatf("turned replies on Y+: least %0d per 1000 cycles alone, %0d beside waiting requests", alone,
                   beside));
    if (alone < 600 - 600 / 100)
      error($sformatf("turned replies on Y+: %0d per 1000 cycles with no request waiting, 600 offered", alone));
    if (beside < alone - alone / 100)
      error($sformatf("turned replies on Y+: %0d per 1000 cycles beside waiting requests, expected at least %0d",
                      beside, alone - alone / 100));

    // The reply slot comes back and the requests leave
    agent_stream_ring       = -1;
    agent_stream_reply      = 50;
    reply_mark_off[RING_YP] = 0;
    drain(4000);
    stream_pattern = '{default: '1};

    $display("FIGURE turned_replies_per_kcycle %0d", beside);
  endtask

  // Both runs in one process, so that they take a single run of the
  // sign-off bench. Y+ must start without a reply slot, so the reply run
  // goes first.
  task automatic test_rates();
    test_reply_pass();
    disable_node();
    test_turn_rate();
  endtask

  // ==========================================================================
  // Run: agent refusing requests while waiting for a reply
  // ==========================================================================

  task automatic test_refuse();
    int unsigned replies [$];
    int unsigned own [$];
    slot_t       slot;
    int          waited = 0;

    max_cycles = 60000;
    start_node(5, 2, 8, 8, 40, 40, 64);

    // Own request goes out first
    own.push_back(agent.send(6'(destinations_by_ring[RING_XP][0]), 0, 2'd0));
    wait_delivered(own, 500, "outgoing request");

    // Requests to the node fill every ring while the agent refuses them
    agent.requests_after_replies = 3;
    agent.replies_received       = 0;
    for (int ring = 0; ring < 4; ring++) begin
      node_backlog[ring]       = lap[ring];
      node_reply_percent[ring] = 0;
      node_turn_percent[ring]  = 0;
    end
    wait_cycles(1500);
    for (int ring = 0; ring < 4; ring++)
      if (node_inflight[ring] < lap[ring] / 2)
        error($sformatf("ring %s not saturated (%0d requests lapping)", ring_name(ring), node_inflight[ring]));
    if (agent.replies_received != 0) error("reply seen before it was sent");

    // The node's own reply must still find the reply slot
    own.delete();
    for (int index = 0; index < 3; index++) own.push_back(agent.send(6'(destinations_by_ring[RING_XM][0]), 1, 2'(index)));

    // The awaited reply arrives on X+
    for (int index = 0; index < 3; index++) begin
      slot = node_flit(RING_XP, DEST_EJECT, 1);
      slot.flit[15:14] = 2'(index);
      replies.push_back(flit_id(slot.flit));
      directed[RING_XP].push_back(slot);
    end
    while (agent.replies_received < 3 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (agent.replies_received < 3) error($sformatf("awaited reply not delivered, %0d of 3 flits", agent.replies_received));
    else note($sformatf("awaited reply delivered after %0d cycles", waited));
    wait_delivered(own, 3000, "own reply into a saturated ring");

    agent.requests_after_replies = 0;
    drain(8000);

    replies_held_off();
    reply_pressure();

    // Reservations across a disable. Y rings of 250 slots keep a reservation
    // away for longer than a disable and an enable take.
    ring_lengths(41, 250);
    reservation_across_disable();
    disabled_reply_reservation();

    // Credit hold against a disable, on the same Y rings
    holds_at_disable();

    // Enable falling as a reserved slot comes home. Rings of 41 slots move a
    // slot's arrival against the 10-cycle APB grid by one cycle each lap.
    ring_lengths(41, 41);
    return_at_disable(RING_XP, 0);
    return_at_disable(RING_XM, 0);
    return_at_disable(RING_YP, 0);
    return_at_disable(RING_YM, 0);
    return_at_disable(RING_XP, 1);

    // Enable rising as candidates arrive
    enable_at_candidates();
  endtask

  // The agent takes no reply for a while as replies for the node keep
  // arriving on both X rings. The ejection side must hold them in the
  // buffer and deliver every one once the agent takes replies again.
  task automatic replies_held_off();
    traffic_off();
    agent.ready_mode[1] = READY_NEVER;
    for (int ring = RING_XP; ring <= RING_XM; ring++) begin
      node_backlog[ring]       = lap[ring];
      node_reply_percent[ring] = 100;
      node_turn_percent[ring]  = 0;
    end
    wait_cycles(400);
    drain(4000);
  endtask

  // Injected replies to Y+ share the Y+ write port with streams of turn
  // flits from both X rings, so the node port's reply sends wait for
  // grants while the agent keeps injecting. Every flit must arrive.
  task automatic reply_pressure();
    traffic_off();
    agent.destinations   = destinations_by_ring[RING_YP];
    agent.reply_percent  = 100;
    agent.inject_percent = 100;
    for (int index = 0; index < 80; index++) begin
      directed[RING_XP].push_back(node_flit(RING_XP, DEST_PLUS, index[0]));
      directed[RING_XM].push_back(node_flit(RING_XM, DEST_PLUS, index[1]));
    end
    wait_cycles(300);
    drain(4000);
  endtask

  // ==========================================================================
  // Run: error injection into every buffer
  // ==========================================================================

  int ecc_counts [4] = '{default: 0};

  task automatic read_counters(output int counts [4]);
    bit [31:0] value;
    for (int index = 0; index < 4; index++) begin
      reg_read(ADDR_CNT_CORRECTED + 12'(4 * index), value);
      counts[index] = int'(value);
    end
  endtask

  // Destination whose path writes the given buffer
  function automatic int ecc_destination(int buffer);
    if (buffer < 4) return destinations_by_ring[buffer][0];
    return self_plus;
  endfunction

  task automatic ecc_case(int buffer, bit word, bit double);
    int          earlier [4];
    int          later [4];
    int          wait_limit = buffer == BUFFER_EJECTION ? 3 * lap[RING_YP] : 150;
    int unsigned ids [$];
    int unsigned id;
    bit [31:0]   value;
    string       what = $sformatf("buffer %0d code word %0d %s error", buffer, word, double ? "double" : "single");

    earlier = ecc_counts;
    reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, double, word, 1'b0, 3'(buffer)});
    reg_read(ADDR_ECC_INJECT, value);
    if (!value[8]) error($sformatf("%s: ECC_INJECT not pending after arming", what));

    id = agent.send(6'(ecc_destination(buffer)), 0, 2'd0);
    if (double && !word) plan(id, POISON_NO, POISON_NO, 1);
    else if (double && buffer == BUFFER_EJECTION) plan(id, POISON_NO, POISON_YES, 0);
    else if (double) plan(id, POISON_YES, POISON_YES, 0);
    ids.push_back(id);
    if (double && !word) begin
      wait_cycles(wait_limit);
      if (!is_outstanding(id)) error($sformatf("%s: flit lost its record", what));
      retire(id);
    end else begin
      wait_delivered(ids, 3 * lap[RING_YP], what);
    end

    reg_read(ADDR_ECC_INJECT, value);
    if (value[8]) error($sformatf("%s: injection still pending after the flit passed", what));
    read_counters(later);
    ecc_counts = later;
    if (!double) begin
      if (later[0] - earlier[0] != 1) error($sformatf("%s: CNT_CORRECTED rose by %0d", what, later[0] - earlier[0]));
      if (later[1] != earlier[1] || later[2] != earlier[2]) error($sformatf("%s: poison or discard counted", what));
    end else if (word) begin
      if (later[1] - earlier[1] != 1)
        error($sformatf("%s: CNT_POISONED rose by %0d", what, later[1] - earlier[1]));
      if (later[0] != earlier[0] || later[2] != earlier[2]) error($sformatf("%s: correction or discard counted", what));
    end else begin
      if (later[2] - earlier[2] != 1) error($sformatf("%s: CNT_DISCARDED rose by %0d", what, later[2] - earlier[2]));
      if (later[0] != earlier[0] || later[1] != earlier[1]) error($sformatf("%s: correction or poison counted", what));
    end
  endtask

  task automatic test_ecc();
    int unsigned ids [$];
    int unsigned id;
    bit [31:0]   value;

    max_cycles = 60000;
    start_node(5, 2, 8, 8, 40, 200, 64);
    read_counters(ecc_counts);

    for (int buffer = 0; buffer < 6; buffer++)
      for (int kind = 0; kind < 4; kind++)
        ecc_case(buffer, kind[0], kind[1]);

    // Poisoned in the injection buffer, then a single error in the ejection buffer
    reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, 1'b1, 1'b1, 1'b0, 3'(BUFFER_INJECTION)});
    id = agent.send(6'(self_plus), 1, 2'd1);
    plan(id, POISON_YES, POISON_YES, 0);
    ids.push_back(id);
    while (agent.pending.size() > 0) @(posedge core_clk);
    reg_read(ADDR_ECC_INJECT, value);
    if (value[8]) error("second injection: first one still pending");
    reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, 1'b0, 1'b1, 1'b0, 3'(BUFFER_EJECTION)});
    wait_delivered(ids, 1000, "poisoned flit with a later single error");
    reg_read(ADDR_ECC_INJECT, value);
    if (value[8]) error("second injection never applied");

    // Counters clear on write
    for (int index = 0; index < 4; index++) begin
      reg_write(ADDR_CNT_CORRECTED + 12'(4 * index), 32'h0);
      reg_read(ADDR_CNT_CORRECTED + 12'(4 * index), value);
      if (value != 0) error($sformatf("counter %03h reads %0d after a write", ADDR_CNT_CORRECTED + 12'(4 * index), value));
    end
    drain(2000);

    for (int unit = 0; unit < tb_register_files::UNITS; unit++) error_patterns(unit);
    for (int stop = 0; stop < 4; stop++) discard_beside_insertion(stop);
    staging_after_discard();
    injection_budget();
    fill_injection(RING_YM, 0);
    fill_injection(RING_YP, 0);
    fill_injection(RING_YM, 1);
  endtask

  // ==========================================================================
  // Error patterns through the register-file backdoor
  // ==========================================================================

  // Parity-check column of each data bit: the 8-bit values of odd weight 3
  // or more in ascending order. A check bit's column is its own bit.
  function automatic bit [7:0] data_column(int position);
    int count = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) % 2 == 1 && $countones(value) > 1) begin
        if (count == position) return 8'(value);
        count++;
      end
    end
    return 8'h0;
  endfunction

  function automatic int data_position(bit [7:0] column);
    for (int position = 0; position < 120; position++) if (data_column(position) == column) return position;
    return -1;
  endfunction

  // Two data bits whose columns add up to the syndrome, which every even
  // syndrome has
  function automatic bit [119:0] double_error(bit [7:0] syndrome);
    bit [119:0] pattern = '0;
    int         other;
    for (int position = 0; position < 120; position++) begin
      other = data_position(data_column(position) ^ syndrome);
      if (other >= 0 && other != position) begin
        pattern[position] = 1;
        pattern[other]    = 1;
        return pattern;
      end
    end
    return pattern;
  endfunction

  // Code word 0 is stored in word bits 127:0 and code word 1 in 255:128,
  // each as 120 data bits below 8 check bits
  function automatic bit [255:0] stored_damage(bit word, bit [127:0] code_damage);
    return word ? {code_damage, 128'b0} : {128'b0, code_damage};
  endfunction

  function automatic string buffer_name(int unit);
    if (unit < 4) return $sformatf("%s transfer buffer", ring_name(unit));
    return unit == tb_register_files::UNIT_EJECTION ? "ejection buffer" : "injection buffer";
  endfunction

  // One request whose path writes the given buffer once. The ejection
  // buffer takes flits that the Y+ ring brings to the node.
  function automatic int unsigned buffer_flit(int unit);
    slot_t slot;
    if (unit == tb_register_files::UNIT_EJECTION) begin
      slot = node_flit(RING_YP, DEST_EJECT, 0);
      directed[RING_YP].push_back(slot);
      return flit_id(slot.flit);
    end
    return agent.send(6'(destinations_by_ring[unit < 4 ? unit : RING_XP][0]), 0, 2'd0);
  endfunction

  // Every single error and a double error of every even syndrome in both
  // code words, written into one buffer through the backdoor. Singles must
  // be corrected, doubles discarded or poisoned with exactly the stored bits
  // wrong, and the counters must take each one once.
  task automatic error_patterns(int unit);
    int unsigned ids [$];
    int unsigned kept [$];
    int unsigned discards [$];
    int unsigned id;
    int          earlier [4];
    int          later [4];
    int          expected [3] = '{0, 0, 0};
    int          ring_poison = unit == tb_register_files::UNIT_EJECTION ? POISON_NO : POISON_YES;
    int          waited = 0;
    string       what = $sformatf("error patterns through the %s", buffer_name(unit));
    bit [119:0]  pair;
    bit [127:0]  code_damage;

    require_backdoor();
    traffic_off();
    read_counters(earlier);
    tb_register_files::start_damage(unit);

    for (int word = 0; word < 2; word++) begin
      // Singles
      for (int position = 0; position < 128; position++) begin
        code_damage = '0;
        code_damage[position] = 1;
        tb_register_files::damage_next_write(stored_damage(word, code_damage));
        id = buffer_flit(unit);
        plan_damage(id, POISON_NO, POISON_NO, 0, '0);
        ids.push_back(id);
        kept.push_back(id);
        expected[0]++;
      end

      // Doubles
      for (int syndrome = 1; syndrome < 256; syndrome++) begin
        if ($countones(syndrome) % 2 == 1) continue;
        pair = double_error(8'(syndrome));
        tb_register_files::damage_next_write(stored_damage(word, {8'b0, pair}));
        id = buffer_flit(unit);
        ids.push_back(id);
        if (word) begin
          plan_damage(id, ring_poison, POISON_YES, 0, {pair, 120'b0});
          kept.push_back(id);
          expected[1]++;
        end else begin
          plan_damage(id, POISON_NO, POISON_NO, 1, '0);
          discards.push_back(id);
          expected[2]++;
        end
      end
    end

    // Order of the writes. A directed flit has no record before its ring
    // takes it, so the ring must have taken them all first.
    while (directed_count() > 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_delivered(kept, 4000, what);
    waited = 0;
    while (tb_register_files::damage_pending() && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (tb_register_files::damage_pending())
      error($sformatf("%s: %0d of %0d damaged writes never reached the buffer", what,
                      tb_register_files::damage_list.size() - tb_register_files::damage_taken[0],
                      tb_register_files::damage_list.size()));
    else if (tb_register_files::damaged_ids != ids)
      error($sformatf("%s: the buffer took the flits in another order than sent", what));
    tb_register_files::start_damage(-1);
    wait_cycles(100);
    foreach (discards[index]) retire(discards[index]);

    // Counters
    read_counters(later);
    ecc_counts = later;
    for (int index = 0; index < 3; index++)
      if (later[index] - earlier[index] != expected[index])
        error($sformatf("%s: counter %03h rose by %0d, expected %0d", what, ADDR_CNT_CORRECTED + 12'(4 * index),
                        later[index] - earlier[index], expected[index]));
  endtask

  // The X+ injection request share is one flit, so the node port holds a
  // single credit for it. A request discarded in the injection buffer must
  // give that flit's place back to the send side.
  task automatic injection_budget();
    int unsigned ids [$];
    int unsigned id;
    int          destination = destinations_by_ring[RING_XP][0];

    disable_node();
    reg_write(ADDR_SHARE, 32'h0808_1001);
    enable_node();
    traffic_off();
    reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, 1'b1, 1'b0, 1'b0, 3'(BUFFER_INJECTION)});
    id = agent.send(6'(destination), 0, 2'd0);
    plan(id, POISON_NO, POISON_NO, 1);
    wait_cycles(100);
    if (is_outstanding(id)) retire(id);
    for (int index = 0; index < 3; index++) ids.push_back(agent.send(6'(destination), 0, 2'd0));
    wait_delivered(ids, 300, "requests on a one-flit share after a discard in the injection buffer");
  endtask

  // The ring is full and reservations are off, so the stop takes nothing
  // from its staging. More flits are sent than the stop, the node port and
  // its landing register can hold, so the injection region of that ring and
  // class must fill and hold the agent off. Every flit arrives once the ring
  // opens.
  task automatic fill_injection(int ring, bit reply);
    int unsigned ids [$];
    string       what = $sformatf("%0d %s to ring %s behind a full injection region", 48, reply ? "replies" : "requests",
                                  ring_name(ring));

    traffic_off();
    pass_percent[ring]       = 100;
    pass_reply_percent[ring] = reply ? 100 : 0;
    wait_cycles(lap[ring] + 10);
    for (int index = 0; index < 48; index++)
      ids.push_back(agent.send(6'(destinations_by_ring[ring][index % 3]), reply, reply ? 2'(index % 3) : 2'd0));
    wait_cycles(400);
    if (agent.pending.size() == 0) error($sformatf("%s: agent never held off", what));
    traffic_off();
    wait_delivered(ids, 3000, what);
  endtask

  // The X+ ring is full of passing requests and reservations are off, so
  // requests stay in the read staging. A request discarded for a header
  // error must give back exactly its own staging place, and a reply must
  // still find the entry kept open for replies.
  task automatic staging_after_discard();
    int unsigned requests [$];
    int unsigned replies [$];
    int unsigned id;
    int          destination = destinations_by_ring[RING_XP][0];

    disable_node();
    reg_write(ADDR_STARVE, 32'd0);
    enable_node();
    traffic_off();
    pass_percent[RING_XP]       = 100;
    pass_reply_percent[RING_XP] = 0;
    wait_cycles(2 * lap[RING_XP]);

    for (int index = 0; index < 4; index++) requests.push_back(agent.send(6'(destination), 0, 2'd0));
    wait_cycles(40);
    reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, 1'b1, 1'b0, 1'b0, 3'(RING_XP)});
    id = agent.send(6'(destination), 0, 2'd0);
    plan(id, POISON_NO, POISON_NO, 1);
    wait_cycles(60);
    if (is_outstanding(id)) retire(id);
    for (int index = 0; index < 10; index++) requests.push_back(agent.send(6'(destination), 0, 2'd0));
    wait_cycles(80);

    replies.push_back(agent.send(6'(destination), 1, 2'd0));
    wait_delivered(replies, 3 * lap[RING_XP], "reply behind a full request staging after a discard");
    foreach (requests[index])
      if (!is_outstanding(requests[index])) error($sformatf("request %0d inserted into a full ring without a reservation", requests[index]));
    drain(3000);
  endtask

  // A request or reply read from a transfer buffer is followed by one with a
  // double error in code word 0, so the stop discards the second flit while
  // it inserts the first. The read staging must count both out, or the stop
  // never goes idle again. The gap between the two is swept, because the
  // meeting cycle depends on the stop's pipeline.
  task automatic discard_beside_insertion(int stop);
    int unsigned ids [$];
    int unsigned kept [$];
    int unsigned id;
    int          earlier [4];
    int          later [4];
    int          destination = destinations_by_ring[stop][0];
    int          trials = 0;
    string       what = $sformatf("discards beside insertions at stop %s", ring_name(stop));

    require_backdoor();
    traffic_off();
    wait_cycles(lap[stop]);
    read_counters(earlier);
    tb_register_files::start_damage(stop);

    for (int gap = 0; gap < 6; gap++) begin
      for (int reply = 0; reply < 2; reply++) begin
        tb_register_files::damage_next_write('0);
        id = agent.send(6'(destination), reply[0], 2'd0);
        ids.push_back(id);
        kept.push_back(id);
        if (gap > 0) begin
          while (agent.pending.size() > 0) @(posedge core_clk);
          wait_cycles(gap - 1);
        end
        tb_register_files::damage_next_write(stored_damage(0, {8'b0, double_error(8'h03)}));
        id = agent.send(6'(destination), reply[0], 2'd0);
        plan_damage(id, POISON_NO, POISON_NO, 1, '0);
        ids.push_back(id);
        trials++;
        wait_cycles(lap[stop]);
        retire(id);
      end
    end

    wait_delivered(kept, 4 * lap[stop], what);
    if (tb_register_files::damage_pending() || tb_register_files::damaged_ids != ids)
      error($sformatf("%s: the transfer buffer did not take the flits in the order sent", what));
    tb_register_files::start_damage(-1);
    read_counters(later);
    ecc_counts = later;
    if (later[2] - earlier[2] != trials)
      error($sformatf("%s: CNT_DISCARDED rose by %0d, expected %0d", what, later[2] - earlier[2], trials));
    drain(2000);
    wait_cycles(40);
    check_idle($sformatf("after %s", what));
  endtask

  // ==========================================================================
  // Root clock gates, seen at the register-file clocks
  // ==========================================================================

  // A stop's root gate closes one cycle after its last busy term clears. An
  // outstanding reservation is such a term until its slot comes round, so
  // the bound is one lap and the pipeline beyond the bench's drain.
  localparam int GATE_CLOSE_LIMIT = 64;

  int unsigned gate_edges     [5] = '{default: 0};
  longint      gate_last_open [5] = '{default: 0};

  // Sampled at the falling edge, after the models have counted the rising one
  always @(negedge core_clk) begin
    for (int unit = 0; unit < 5; unit++) begin
      if (tb_register_files::clock_edges[unit] != gate_edges[unit]) gate_last_open[unit] = cycle;
      gate_edges[unit] = tb_register_files::clock_edges[unit];
    end
  end

  function automatic string unit_name(int unit);
    return unit == tb_register_files::UNIT_NODE_PORT ? "node port" : $sformatf("stop %s", ring_name(unit));
  endfunction

  // Every check through the backdoor needs all four macros of each buffer
  function automatic void require_backdoor();
    for (int unit = 0; unit < tb_register_files::UNITS; unit++)
      if (tb_register_files::registered[unit] != 4)
        error($sformatf("%s: %0d of 4 register-file models found, backdoor checks cannot run", buffer_name(unit),
                        tb_register_files::registered[unit]));
  endfunction

  // Over the window the forced gates pass every clock edge, and the others
  // stay closed from GATE_CLOSE_LIMIT cycles after idle_from
  task automatic check_gates_idle(bit [4:0] forced, longint idle_from, int window, string when);
    int unsigned edges [5];
    longint      start;

    @(negedge core_clk);
    edges = gate_edges;
    start = cycle;
    repeat (window) @(negedge core_clk);
    for (int unit = 0; unit < 5; unit++) begin
      if (forced[unit]) begin
        if (gate_edges[unit] - edges[unit] != cycle - start)
          error($sformatf("%s %s: root gate passed %0d of %0d clock edges with gate_force set", unit_name(unit), when,
                          gate_edges[unit] - edges[unit], cycle - start));
      end else if (gate_last_open[unit] > idle_from + GATE_CLOSE_LIMIT) begin
        error($sformatf("%s %s: root gate open in cycle %0d, %0d cycles after the node went idle", unit_name(unit), when,
                        gate_last_open[unit], gate_last_open[unit] - idle_from));
      end
    end
  endtask

  // ==========================================================================
  // Run: links going idle and busy with clock gating
  // ==========================================================================

  task automatic test_idle();
    bit [31:0]   value;
    bit [4:0]    gate_force = 5'b0;
    int unsigned edges [5];
    longint      idle_from;

    max_cycles = 30000;
    require_backdoor();
    start_node(0, 2, 8, 8, 40, 40, 48);

    for (int round = 0; round < 4; round++) begin
      if (round == 3) begin
        gate_force = 5'h1F;
        reg_write(ADDR_CTRL, {23'b0, gate_force, 3'b0, 1'b1});
      end

      // Busy
      edges = gate_edges;
      mixed_traffic(60, 4, 40, 40, 5, 80);
      wait_cycles(700);
      for (int unit = 0; unit < 5; unit++)
        if (gate_edges[unit] == edges[unit])
          error($sformatf("round %0d: %s root gate never opened for traffic", round, unit_name(unit)));

      // Idle links: only empty slots, still carrying reply marks and reservations
      drain(3000);
      idle_from = cycle;
      for (int ring = 0; ring < 4; ring++) reserve_percent[ring] = 10;
      check_gates_idle(gate_force, idle_from, 400, $sformatf("in idle round %0d", round));
      reg_read(ADDR_STATUS, value);
      if (!value[1]) error($sformatf("round %0d: STATUS.idle low on an idle node", round));
      for (int ring = 0; ring < 4; ring++)
        if (!mark_seen_recently(ring)) error($sformatf("ring %s: no reply slot passed the idle stop", ring_name(ring)));
    end
    drain(2000);

    // One partition forced open at a time, then all released
    for (int unit = 0; unit < 5; unit++) begin
      gate_force = 5'(1 << unit);
      reg_write(ADDR_CTRL, {23'b0, gate_force, 3'b0, 1'b1});
      idle_from = cycle;
      check_gates_idle(gate_force, idle_from, 100, $sformatf("with gate_force %05b", gate_force));
    end
    reg_write(ADDR_CTRL, 32'h1);
    idle_from = cycle;
    check_gates_idle(5'b0, idle_from, 100, "after gate_force cleared");
  endtask

  function automatic bit mark_seen_recently(int ring);
    return cycle - last_mark_out[ring] <= 2 * lap[ring];
  endfunction

  task automatic check_idle(string when);
    bit [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (!value[1]) error($sformatf("STATUS.idle low on a drained node %s", when));
  endtask

  // ==========================================================================
  // Run: share reprogramming
  // ==========================================================================

  task automatic test_shares();
    bit [31:0] value;

    max_cycles = 30000;
    start_node(5, 2, 8, 8, 40, 40, 64);

    mixed_traffic(60, 4, 50, 30, 3, 80);
    wait_cycles(1000);
    drain(4000);

    // Guarded registers refuse writes while enabled
    reg_write(ADDR_SHARE, 32'h0404_0404);
    reg_write(ADDR_SHARE + 12'h14, 32'h0000_0303);
    reg_write(ADDR_INJ_SHARE_LO, 32'h0202_0202);
    reg_write(ADDR_EJ_SHARE_HI, 32'h0505_0505);
    reg_write(ADDR_NODE, node_word(0, 1, 1, 4, 4));
    reg_write(ADDR_RING_LEN, 32'h0000_3030);
    reg_write(ADDR_STARVE, 32'h0000_0010);
    reg_check(ADDR_SHARE);
    reg_check(ADDR_SHARE + 12'h14);
    reg_check(ADDR_INJ_SHARE_LO);
    reg_check(ADDR_EJ_SHARE_HI);
    reg_check(ADDR_NODE);
    reg_check(ADDR_RING_LEN);
    reg_check(ADDR_STARVE);

    disable_node();

    // Enable refused while a buffer's shares overflow, with no effect
    check_idle("after the disable");
    reg_write(ADDR_SHARE + 12'h10, 32'h1010_1010);
    reg_write(ADDR_SHARE + 12'h14, 32'h0000_0101);
    check_idle("after an overflowing transfer-buffer share");
    enable_node();
    reg_check(ADDR_CTRL);
    check_idle("after a refused enable");
    reg_write(ADDR_SHARE + 12'h10, 32'h0203_0405);
    reg_write(ADDR_SHARE + 12'h14, 32'h0000_0203);
    reg_write(ADDR_INJ_SHARE_LO, 32'h1010_1010);
    reg_write(ADDR_INJ_SHARE_HI, 32'h1010_1011);
    check_idle("after an overflowing injection share");
    enable_node();
    reg_check(ADDR_CTRL);
    reg_write(ADDR_INJ_SHARE_LO, 32'h0203_0203);
    reg_write(ADDR_INJ_SHARE_HI, 32'h0203_0203);
    reg_write(ADDR_EJ_SHARE_LO, 32'h2020_2020);
    reg_write(ADDR_EJ_SHARE_HI, 32'h2020_2021);
    check_idle("after an overflowing ejection share");
    enable_node();
    reg_check(ADDR_CTRL);

    // New shares: X stops use only their injection regions
    reg_write(ADDR_EJ_SHARE_LO, 32'h0405_0405);
    reg_write(ADDR_EJ_SHARE_HI, 32'h0306_0306);
    check_idle("after new ejection shares");
    for (int stop = 0; stop < 2; stop++) begin
      reg_write(ADDR_SHARE + 12'(8 * stop), 32'h0000_0506);
      reg_write(ADDR_SHARE + 12'(8 * stop + 4), 32'h0000_0000);
    end
    check_idle("after new X stop shares");
    for (int stop = 2; stop < 4; stop++) begin
      reg_write(ADDR_SHARE + 12'(8 * stop), 32'h0203_0405);
      reg_write(ADDR_SHARE + 12'(8 * stop + 4), 32'h0000_0203);
    end
    check_idle("after new Y stop shares");
    enable_node();
    reg_read(ADDR_CTRL, value);
    if (!value[0]) error("enable refused with legal shares");

    mixed_traffic(70, 5, 50, 30, 3, 70);
    wait_cycles(1500);
    drain(5000);
  endtask

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  task automatic core_reset_pulse(int length);
    int unsigned edges [5];
    longint      start;

    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 0;
    edges = tb_register_files::clock_edges;
    start = cycle;
    node_state = NODE_DISABLED;
    reset_registers();
    forget_reservations();
    wait_cycles(3);
    drop_inside_node();
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1;

    // Every slot taken in from the second to the sixth edge after the rise
    // carries a flit. A stop released one edge early then passes a slot that
    // the bench drops, and one released late drops a slot the bench passes.
    for (int ring = 0; ring < 4; ring++) release_fill[ring] = CORE_RELEASE_EDGES + 2;

    repeat (CORE_RELEASE_EDGES) @(posedge core_clk);
    check_gates_in_reset(edges, start);
  endtask

  // The stops' synchronous resets need every root gate open from the first
  // reset edge to the release edge, whatever the gate did before. The count
  // is read at the next falling edge, after the models have seen the
  // release edge, while the caller goes on.
  task automatic check_gates_in_reset(int unsigned edges [5], longint start);
    fork
      begin
        @(negedge core_clk);
        for (int unit = 0; unit < 4; unit++)
          if (tb_register_files::clock_edges[unit] - edges[unit] != cycle - start)
            error($sformatf("%s: root gate passed %0d of the %0d clock edges of a core reset", unit_name(unit),
                            tb_register_files::clock_edges[unit] - edges[unit], cycle - start));
      end
    join_none
  endtask

  // Place and table only, so every other setting keeps its reset value
  task automatic rejoin_at_reset_settings(int x, int y, int xs, int ys);
    int node = y * xs + x;
    reg_write(ADDR_NODE, node_word(node, x, y, xs, ys));
    fill_table(node);
    enable_node();
  endtask

  task automatic test_core_reset();
    bit [31:0] value;
    bit        slave_error;
    bit [31:0] first_node;
    int        offset;

    max_cycles = 50000;
    require_backdoor();

    // STARVE away from its reset value of 64, for the check after the reset
    start_node(5, 2, 8, 8, 40, 40, 24);
    agent.perturb_period = 5;
    mixed_traffic(60, 4, 40, 30, 3, 80);
    wait_cycles(800);

    // Reset with every kind of traffic under way, APB access while it is held
    void'(agent.send(6'(remote_destinations[0]), 0, 2'd0));
    fork
      core_reset_pulse(200);
      begin
        wait_cycles(60);
        apb.access(0, ADDR_NODE, 32'h0, 4'h0, value, slave_error);
        if (!slave_error || value != 0)
          error($sformatf("APB read during core reset: PSLVERR %0d data %08h, expected 1 and 0", slave_error, value));
      end
    join

    // First cycle after the reset ends: agent flit presented, APB write issued
    first_node = node_word(21, 5, 2, 8, 8);
    fork
      begin
        @(posedge core_clk);
        if (!agent_in_valid || agent_in_ready != 2'b00)
          error($sformatf("first cycle after core reset: agent_in_valid %0d agent_in_ready %b", agent_in_valid, agent_in_ready));
      end
      apb.access(1, ADDR_NODE, first_node, 4'hF, value, slave_error);
    join
    if (!slave_error) begin
      error("APB write in the first cycle after core reset accepted before the APB side saw the reset end");
      void'(apb_access(1, ADDR_NODE, first_node, 4'hF));
    end
    wait_cycles(30);

    // Configuration and table cleared
    reg_check(ADDR_NODE);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_RING_LEN);
    reg_check(ADDR_TABLE + 12'(4 * remote_destinations[0]));
    reg_check(ADDR_TABLE + 12'(4 * self_plus));
    reg_check(ADDR_CNT_UNROUTED);
    reg_check(ADDR_STARVE);

    // Passing traffic crosses the disabled node, then the node rejoins
    wait_cycles(300);
    rejoin_at_reset_settings(5, 2, 8, 8);
    wait_cycles(800);

    // A stop still on the limit of 24 reserves some 40 cycles early
    drain(4000);
    starved_rings(offset);
    if (offset < 0) error($sformatf("no request reservation timed after the core reset, limit %0d", starve_limit()));
    mixed_traffic(60, 4, 40, 30, 3, 80);
    wait_cycles(800);

    // Disabled with flits inside: guarded registers refuse writes, and the
    // node resumes with its flits when enabled again
    disable_node();
    reg_read(ADDR_STATUS, value);
    if (!value[1]) begin
      node_busy = 1;
      reg_write(ADDR_STARVE, 32'h0000_0020);
      reg_write(ADDR_NODE, image[word_index(ADDR_NODE)]);
      reg_check(ADDR_STARVE);
      reg_check(ADDR_NODE);
      node_busy = 0;
    end else begin
      note("node idle right after the disable, busy rules not exercised");
    end
    wait_cycles(200);
    enable_node();
    wait_cycles(600);

    // Second reset, again under traffic
    core_reset_pulse(40);
    wait_cycles(20);
    start_node(5, 2, 8, 8, 40, 40, 64);
    mixed_traffic(60, 4, 40, 30, 3, 80);
    wait_cycles(800);
    drain(5000);

    // Short reset of an enabled, idle node whose clock gates have closed: the
    // monitors check agent_in_ready and the ring outputs, the registers must
    // come back cleared
    wait_cycles(200);
    core_reset_pulse(2);
    wait_cycles(30);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_NODE);
    reg_check(ADDR_TABLE + 12'(4 * remote_destinations[0]));

    // APB accesses that a core reset meets
    write_across_reset();
    read_across_reset();
  endtask

  // ==========================================================================
  // Run: APB reset alone in mid-traffic
  // ==========================================================================

  task automatic test_apb_reset();
    bit [31:0] value;
    bit        slave_error;
    int        inserted;
    apb_answer_t expected;

    max_cycles = 20000;
    start_node(5, 2, 8, 8, 40, 40, 64);
    mixed_traffic(60, 4, 40, 30, 3, 80);
    wait_cycles(500);

    // Reset lands in the middle of a read
    inserted = dut_inserts[0] + dut_inserts[1] + dut_inserts[2] + dut_inserts[3];
    fork
      apb.access(0, ADDR_STARVE, 32'h0, 4'h0, value, slave_error);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #(1.0);
        apb_rst_n = 0;
      end
    join
    repeat (5) @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1;
    @(posedge apb_clk);
    @(posedge apb_clk);

    // First cycle after the reset ends
    expected = apb_access(0, ADDR_NODE, 32'h0, 4'h0);
    apb.access(0, ADDR_NODE, 32'h0, 4'h0, value, slave_error);
    if (slave_error) error("APB read in the first cycle after APB reset answered with PSLVERR");
    else if (value != expected.read_value)
      error($sformatf("first APB read after APB reset: NODE %08h, expected %08h", value, expected.read_value));
    if (dut_inserts[0] + dut_inserts[1] + dut_inserts[2] + dut_inserts[3] == inserted)
      error("core stopped inserting during the APB reset");

    // Core kept its configuration
    reg_check(ADDR_NODE);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_RING_LEN);
    reg_check(ADDR_STARVE);
    reg_check(ADDR_SHARE);
    reg_check(ADDR_EJ_SHARE_LO);
    reg_check(ADDR_TABLE + 12'(4 * remote_destinations[0]));
    reg_check(ADDR_TABLE + 12'(4 * self_minus));
    wait_cycles(500);
    drain(4000);
  endtask

  // ==========================================================================
  // Share sums at the buffer depth
  // ==========================================================================

  // Buffers 0 to 3 are the stops' transfer buffers, 4 the injection buffer
  // and 5 the ejection buffer
  function automatic bit [11:0] low_address(int buffer);
    if (buffer < 4) return ADDR_SHARE + 12'(8 * buffer);
    return buffer == 4 ? ADDR_INJ_SHARE_LO : ADDR_EJ_SHARE_LO;
  endfunction

  task automatic try_shares(int buffer, int shares [8]);
    bit [31:0] low = {8'(shares[3]), 8'(shares[2]), 8'(shares[1]), 8'(shares[0])};
    bit [31:0] high = {8'(shares[7]), 8'(shares[6]), 8'(shares[5]), 8'(shares[4])};

    reg_write(low_address(buffer), low);
    reg_write(low_address(buffer) + 12'h4, buffer < 4 ? {16'b0, high[15:0]} : high);
    enable_node();
    if (enabled()) disable_node();
  endtask

  // Each region pair at the depth and one above, every low bit of a pair
  // sum above the depth, the shares spread evenly, and totals past 255
  task automatic share_boundaries();
    int shares [8];
    int regions;
    int depth;
    int widest;

    for (int buffer = 0; buffer < 6; buffer++) begin
      regions = buffer < 4 ? 6 : 8;
      depth   = buffer < 5 ? 64 : 128;
      widest  = buffer < 5 ? 127 : 255;

      for (int pair = 0; pair < regions / 2; pair++) begin
        shares = '{default: 0};
        shares[2 * pair] = depth;
        try_shares(buffer, shares);
        shares = '{default: 0};
        shares[2 * pair + 1] = depth + 1;
        try_shares(buffer, shares);
      end

      for (int bit_index = 1; (1 << bit_index) < depth; bit_index++) begin
        shares = '{default: 0};
        shares[0] = depth / 2;
        shares[1] = depth / 2 + (1 << bit_index);
        try_shares(buffer, shares);
      end

      for (int extra = 0; extra < 2; extra++) begin
        shares = '{default: 0};
        for (int region = 0; region < regions; region++) shares[region] = depth / regions + (region < depth % regions);
        shares[regions - 1] += extra;
        try_shares(buffer, shares);
      end

      shares = '{default: 0};
      shares[0] = widest;
      shares[1] = widest;
      shares[2] = 2;
      try_shares(buffer, shares);
      shares = '{default: widest};
      try_shares(buffer, shares);

      // Back to the reset shares
      reg_write(low_address(buffer), reset_value(low_address(buffer)));
      reg_write(low_address(buffer) + 12'h4, reset_value(low_address(buffer) + 12'h4));
    end
  endtask

  // ==========================================================================
  // Run: register map
  // ==========================================================================

  task automatic test_registers();
    bit [11:0] address;
    bit [11:0] unmapped [$] = '{12'h00C, 12'h01C, 12'h054, 12'h05C, 12'h070, 12'h100, 12'h3FC, 12'h500, 12'hFFC};
    bit [11:0] plain [$];
    bit [31:0] value;

    max_cycles = 90000;

    // Reset values
    for (int index = 0; index < 28; index++) begin
      address = 12'(4 * index);
      if (is_mapped(address)) reg_check(address);
    end
    reg_check(ADDR_TABLE);
    reg_check(ADDR_TABLE + 12'h0FC);
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b010) error($sformatf("STATUS after reset %08h, expected idle only", value));

    // Unmapped addresses
    foreach (unmapped[index]) begin
      reg_check(unmapped[index]);
      reg_write(unmapped[index], 32'hFFFF_FFFF);
    end

    // NODE range checks
    reg_write(ADDR_NODE, node_word(3, 0, 0, 0, 4));
    reg_write(ADDR_NODE, node_word(3, 0, 0, 4, 0));
    reg_write(ADDR_NODE, node_word(3, 0, 0, 9, 4));
    reg_write(ADDR_NODE, node_word(3, 0, 0, 4, 15));
    reg_write(ADDR_NODE, node_word(3, 4, 0, 4, 4));
    reg_write(ADDR_NODE, node_word(3, 0, 4, 4, 4));
    reg_write(ADDR_NODE, node_word(3, 7, 2, 8, 3));
    reg_check(ADDR_NODE);
    reg_write(ADDR_NODE, node_word(9, 3, 2, 4, 3));
    reg_check(ADDR_NODE);

    // Table coordinates against the ring sizes
    reg_write(ADDR_TABLE + 12'h020, table_word(1, 4, 0, 0, 0));
    reg_write(ADDR_TABLE + 12'h020, table_word(1, 0, 3, 0, 0));
    reg_write(ADDR_TABLE + 12'h020, table_word(1, 3, 2, 1, 0));
    reg_write(ADDR_TABLE + 12'h024, table_word(0, 7, 7, 0, 1));
    reg_write(ADDR_TABLE + 12'h024, table_word(1, 7, 1, 0, 1));
    reg_check(ADDR_TABLE + 12'h020);
    reg_check(ADDR_TABLE + 12'h024);

    // Byte strobes
    reg_write(ADDR_RING_LEN, 32'h0000_1234);
    reg_write(ADDR_RING_LEN, 32'h0000_AB99, 4'b0010);
    reg_check(ADDR_RING_LEN);
    reg_write(ADDR_NODE, 32'hFFFF_FF00, 4'b0001);
    reg_check(ADDR_NODE);
    reg_write(ADDR_TABLE + 12'h010, 32'h8000_0000, 4'b0111);
    reg_check(ADDR_TABLE + 12'h010);
    reg_write(ADDR_TABLE + 12'h010, 32'h8000_0243, 4'b1001);
    reg_check(ADDR_TABLE + 12'h010);

    // Address bits 1:0 are ignored
    reg_check(ADDR_ID + 12'h3);
    reg_write(ADDR_STARVE + 12'h2, 32'h0000_0155);
    reg_check(ADDR_STARVE);
    reg_check(ADDR_STARVE + 12'h1);

    // Read-only registers keep their value
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID);
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS);

    // Enabled: guarded registers refuse writes, the others take them
    for (int index = 0; index < 12; index++) begin
      address = ADDR_SHARE + 12'(4 * index);
      reg_write(address, reset_value(address));
    end
    reg_write(ADDR_RING_LEN, 32'h0000_2828);
    reg_write(ADDR_ECC_INJECT, 32'h0);
    enable_node();
    reg_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b11) error($sformatf("STATUS %08h with the node enabled and idle", value));
    reg_write(ADDR_NODE, node_word(1, 1, 1, 4, 3));
    reg_write(ADDR_RING_LEN, 32'h0000_1010);
    reg_write(ADDR_STARVE, 32'h0000_0001);
    for (int stop = 0; stop < 8; stop++) reg_write(ADDR_SHARE + 12'(4 * stop), 32'h0101_0101);
    reg_write(ADDR_INJ_SHARE_HI, 32'h0101_0101);
    reg_write(ADDR_EJ_SHARE_LO, 32'h0101_0101);
    reg_write(ADDR_TABLE + 12'h028, table_word(1, 2, 2, 1, 1));
    reg_write(ADDR_CTRL, 32'h0000_01F1);
    for (int index = 0; index < 28; index++) begin
      address = 12'(4 * index);
      if (is_mapped(address)) reg_check(address);
    end
    reg_check(ADDR_TABLE + 12'h028);
    disable_node();

    // Every writable field, both polarities
    plain = '{ADDR_CTRL, ADDR_RING_LEN, ADDR_STARVE, ADDR_INJ_SHARE_LO, ADDR_INJ_SHARE_HI, ADDR_EJ_SHARE_LO,
              ADDR_EJ_SHARE_HI, ADDR_ECC_INJECT};
    for (int stop = 0; stop < 8; stop++) plain.push_back(ADDR_SHARE + 12'(4 * stop));
    foreach (plain[index]) begin
      reg_write(plain[index], plain[index] == ADDR_CTRL ? 32'hFFFF_FFFE : plain[index] == ADDR_ECC_INJECT ? 32'hFFFF_FEFF : 32'hFFFF_FFFF);
      reg_check(plain[index]);
      reg_write(plain[index], plain[index] == ADDR_ECC_INJECT ? 32'h5A5A_A4A4 : 32'h5A5A_A5A4);
      reg_check(plain[index]);
    end
    reg_write(ADDR_NODE, node_word(45, 5, 6, 8, 7));
    reg_check(ADDR_NODE);
    reg_write(ADDR_EJ_SHARE_LO, 32'h1122_3344, 4'b0101);
    reg_check(ADDR_EJ_SHARE_LO);
    reg_write(ADDR_TABLE + 12'h0AC, 32'h8000_0366);
    reg_check(ADDR_TABLE + 12'h0AC);
    reg_write(ADDR_TABLE + 12'h0AC, 32'h7FFF_FC88);
    reg_check(ADDR_TABLE + 12'h0AC);

    for (int index = 0; index < 12; index++) begin
      address = ADDR_SHARE + 12'(4 * index);
      reg_write(address, reset_value(address));
    end

    // Enable refused on share overflow, one buffer at a time
    reg_write(ADDR_SHARE + 12'h08, 32'h7F7F_7F7F);
    enable_node();
    reg_check(ADDR_CTRL);
    reg_write(ADDR_SHARE + 12'h08, 32'h0808_1010);
    reg_write(ADDR_INJ_SHARE_HI, 32'h7F7F_7F7F);
    enable_node();
    reg_check(ADDR_CTRL);
    reg_write(ADDR_INJ_SHARE_HI, 32'h0808_0808);
    reg_write(ADDR_EJ_SHARE_HI, 32'hFFFF_FFFF);
    enable_node();
    reg_check(ADDR_CTRL);
    reg_write(ADDR_EJ_SHARE_HI, 32'h1010_1010);
    enable_node();
    reg_read(ADDR_CTRL, value);
    if (!value[0]) error("enable refused after the shares were restored");

    // A refused enable leaves gate_force alone
    disable_node();
    reg_write(ADDR_INJ_SHARE_LO, 32'h7F7F_7F7F);
    reg_write(ADDR_CTRL, 32'h0000_01F1);
    reg_check(ADDR_CTRL);
    reg_write(ADDR_INJ_SHARE_LO, 32'h0808_0808);

    // Share sums at the depth of every buffer
    share_boundaries();
    for (int index = 0; index < 12; index++) reg_check(ADDR_SHARE + 12'(4 * index));
  endtask

  // ==========================================================================
  // Retried request against ordinary ones
  // ==========================================================================

  function automatic int unsigned watch(slot_t slot);
    watched_passes[flit_id(slot.flit)] = 0;
    return flit_id(slot.flit);
  endfunction

  // Flits from X+ and X- meet at one write port, and the loser is held. It
  // comes back at retry priority together with a fresh X+ flit and must win.
  // A lone X- flit ahead of each meeting turns the round robin of the
  // ordinary level towards X+, so that a lost priority shows.
  task automatic retry_race(int destination);
    slot_t       slot;
    int unsigned pair [2];
    int unsigned lone [2];
    int unsigned fresh;
    int unsigned ids [$];
    string       what = $sformatf("retry race to destination %0d", destination);

    @(negedge core_clk);
    slot    = node_flit(RING_XM, destination, 1);
    lone[0] = watch(slot);
    directed[RING_XM].push_back(slot);
    repeat (lap[RING_XP]) @(negedge core_clk);

    slot    = node_flit(RING_XP, destination, 1);
    pair[0] = watch(slot);
    directed[RING_XP].push_back(slot);
    slot    = node_flit(RING_XM, destination, 1);
    pair[1] = watch(slot);
    directed[RING_XM].push_back(slot);
    repeat (10) @(negedge core_clk);

    slot    = node_flit(RING_XM, destination, 1);
    lone[1] = watch(slot);
    directed[RING_XM].push_back(slot);
    repeat (lap[RING_XP] - 10) @(negedge core_clk);

    // Arrives with the held flit, one lap after the meeting
    slot  = node_flit(RING_XP, destination, 1);
    fresh = watch(slot);
    directed[RING_XP].push_back(slot);

    ids = '{lone[0], pair[0], pair[1], lone[1], fresh};
    wait_delivered(ids, 8 * lap[RING_XP], what);
    if (watched_passes[pair[0]] + watched_passes[pair[1]] == 0)
      error($sformatf("%s: flits %0d and %0d both taken at one write port", what, pair[0], pair[1]));
    foreach (pair[index])
      if (watched_passes[pair[index]] > 1)
        error($sformatf("%s: held flit %0d passed %0d times, lost to an ordinary request", what, pair[index],
                        watched_passes[pair[index]]));
    foreach (lone[index])
      if (watched_passes[lone[index]] != 0)
        error($sformatf("%s: lone flit %0d passed %0d times", what, lone[index], watched_passes[lone[index]]));
    note($sformatf("%s: passes %0d and %0d at the meeting, %0d for the fresh flit", what, watched_passes[pair[0]],
                   watched_passes[pair[1]], watched_passes[fresh]));
    foreach (ids[index]) watched_passes.delete(ids[index]);
  endtask

  // One injection flit to Y+ is granted alone. After a pause of either
  // parity a second one may meet a fresh X+ turn flit at the Y+ write port.
  // The round-robin pointer stays past the injection source through idle
  // cycles, so the turn flit wins. Its send time is swept, because the
  // meeting cycle depends on the node port's pipeline.
  task automatic fresh_after_pause();
    slot_t       slot;
    int unsigned ids [$];

    traffic_off();
    for (int trial = 0; trial < 32; trial++) begin
      void'(agent.send(6'(destinations_by_ring[RING_YP][0]), 0, 2'd0));
      wait_cycles(15 + trial / 16);
      slot = node_flit(RING_XP, DEST_PLUS, 0);
      ids.push_back(watch(slot));
      directed[RING_XP].push_back(slot);
      wait_cycles(18 + trial % 16);
      void'(agent.send(6'(destinations_by_ring[RING_YP][1]), 0, 2'd0));
      wait_cycles(45);
    end
    wait_delivered(ids, 4 * lap[RING_XP], "turn flits against injection requests after a pause");
    foreach (ids[index])
      if (watched_passes[ids[index]] != 0)
        error($sformatf("turn flit %0d lost the Y+ write port %0d times to an injection request after a pause", ids[index],
                        watched_passes[ids[index]]));
    foreach (ids[index]) watched_passes.delete(ids[index]);
    drain(3000);
  endtask

  // The agent streams requests or replies to a Y ring, so the node port asks
  // the Y stop's write port for a flit in every cycle. A turn flit from X+
  // meets one of those requests and wins by the round robin, since the node
  // port was granted last. The node port's request two cycles later, the
  // first one after the lost grant is registered, is at retry priority, so a
  // turn flit from X- two slots behind the X+ one loses to it and passes once.
  task automatic retried_injection(int ring, bit reply);
    slot_t       slot;
    int unsigned winners [$];
    int unsigned losers [$];
    int unsigned ids [$];
    int          destination = ring == RING_YP ? DEST_PLUS : DEST_MINUS;
    string       what = $sformatf("turn flits against a retried injection %s to ring %s", reply ? "reply" : "request",
                                  ring_name(ring));

    traffic_off();
    agent.destinations   = destinations_by_ring[ring];
    agent.reply_percent  = reply ? 100 : 0;
    agent.inject_percent = 100;
    wait_cycles(100);
    for (int trial = 0; trial < 4; trial++) begin
      @(negedge core_clk);
      slot = node_flit(RING_XP, destination, 1);
      winners.push_back(watch(slot));
      directed[RING_XP].push_back(slot);
      repeat (2) @(negedge core_clk);
      slot = node_flit(RING_XM, destination, 1);
      losers.push_back(watch(slot));
      directed[RING_XM].push_back(slot);
      repeat (lap[RING_XP] + 10) @(negedge core_clk);
    end
    agent.inject_percent = 0;
    ids = {winners, losers};
    wait_delivered(ids, 4 * lap[RING_XP], what);
    foreach (winners[index])
      if (watched_passes[winners[index]] != 0)
        error($sformatf("%s: X+ flit %0d passed %0d times", what, winners[index], watched_passes[winners[index]]));
    foreach (losers[index])
      if (watched_passes[losers[index]] != 1)
        error($sformatf("%s: X- flit %0d passed %0d times, expected once", what, losers[index],
                        watched_passes[losers[index]]));
    foreach (ids[index]) watched_passes.delete(ids[index]);
    drain(3000);
  endtask

  // Every slot of X+ carries another stop's reservation while one request
  // waits past the limit, so the stop cannot reserve. The stop must stay
  // starving and reserve the first free slot once the reservations lift.
  task automatic late_reservation();
    int unsigned ids [$];
    int          earlier;
    int          limit = starve_limit();

    traffic_off();
    pass_percent[RING_XP]       = 100;
    pass_reply_percent[RING_XP] = 100;
    reserve_percent[RING_XP]    = 100;
    wait_cycles(2 * lap[RING_XP]);
    earlier = dut_class_reservations[RING_XP][0];
    ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][0]), 0, 2'd0));
    wait_cycles(limit + 60);
    if (dut_class_reservations[RING_XP][0] != earlier) error("ring X+: request reservation placed into a reserved slot");

    reserve_percent[RING_XP] = 0;
    wait_cycles(lap[RING_XP] + 20);
    if (dut_class_reservations[RING_XP][0] == earlier)
      error($sformatf("ring X+: no request reservation within a lap of the reservations lifting, limit %0d", limit));
    wait_delivered(ids, 4 * lap[RING_XP], "request behind lifted reservations");
    drain(3000);
  endtask

  // ==========================================================================
  // Reservations on rings full of replies
  // ==========================================================================

  // Every slot of every ring carries another node's reply, the reply slot
  // included, so the node inserts only into its own reservations. Returns the
  // request reservation delay less the limit, or -1 when none was exact.
  task automatic starved_rings(output int offset);
    int unsigned ids [$];
    int          limit = starve_limit();
    int          delay;

    traffic_off();
    clear_reserve_delays();
    for (int ring = 0; ring < 4; ring++) begin
      pass_percent[ring]       = 100;
      pass_reply_percent[ring] = 100;
    end
    wait_cycles(100);
    for (int index = 0; index < 6; index++)
      for (int ring = 0; ring < 4; ring++)
        ids.push_back(agent.send(6'(destinations_by_ring[ring][index % 3]), 0, 2'd0));
    for (int index = 0; index < 2; index++)
      for (int ring = 0; ring < 4; ring++)
        ids.push_back(agent.send(6'(destinations_by_ring[ring][index]), 1, 2'(index)));
    wait_delivered(ids, 8000, $sformatf("insertion into rings full of replies, limit %0d", limit));

    offset = -1;
    for (int ring = 0; ring < 4; ring++) begin
      note($sformatf("limit %0d: ring %s took %0d request and %0d reply reservations", limit, ring_name(ring),
                     dut_class_reservations[ring][0], dut_class_reservations[ring][1]));
      if (dut_class_reservations[ring][0] == 0 || dut_class_reservations[ring][1] == 0)
        error($sformatf("ring %s: a class without reservations on a ring full of replies", ring_name(ring)));
      for (int kind = 0; kind < 2; kind++)
        foreach (reserve_delays[ring][kind][sample]) begin
          delay = reserve_delays[ring][kind][sample];
          if (delay < limit)
            error($sformatf("ring %s: %s reservation %0d cycles after the last insertion, limit %0d", ring_name(ring),
                            kind ? "reply" : "request", delay, limit));
          if (kind == 0 && reserve_exact[ring][kind][sample]) begin
            if (offset < 0) offset = delay - limit;
            else if (delay - limit != offset)
              error($sformatf("ring %s: request reservation %0d cycles after the last insertion, earlier %0d, limit %0d",
                              ring_name(ring), delay, offset + limit, limit));
          end
        end
    end
    drain(4000);
  endtask

  // Every table entry but the unrouted one, each used by one request
  task automatic whole_table();
    int unsigned ids [$];
    int          x;
    int          y;

    for (int entry = 0; entry < 64; entry++) begin
      if (entry == unrouted_node) continue;
      x = entry % x_size();
      y = (entry / x_size()) % y_size();
      reg_write(ADDR_TABLE + 12'(4 * entry), table_word(1, x, y, entry[0], entry[1]));
    end
    for (int entry = 0; entry < 64; entry++)
      if (entry != unrouted_node) ids.push_back(agent.send(6'(entry), 0, 2'd0));
    wait_delivered(ids, 6000, "one request through every table entry");
  endtask

  // ==========================================================================
  // Run: routes, reply slots and reservations
  // ==========================================================================

  task automatic test_routing();
    bit          origin = $test$plusargs("origin");
    int unsigned ids [$];
    bit [31:0]   value;
    int          marks [4];
    int          offsets [2];
    longint      start;

    max_cycles = 40000;
    if (origin) start_node(0, 0, 8, 8, 40, 40, 24);
    else start_node(5, 3, 6, 5, 40, 40, 24);
    agent.perturb_period = 3;

    // Reply slots: this node keeps them only at coordinate 0
    wait_cycles(130);
    for (int ring = 0; ring < 4; ring++) begin
      if (!mark_seen_recently(ring)) error($sformatf("ring %s: no reply slot after enable", ring_name(ring)));
      if (origin && dut_marks[ring] != 1)
        error($sformatf("ring %s: node at coordinate 0 marked %0d reply slots", ring_name(ring), dut_marks[ring]));
    end

    // Every route and class
    for (int ring = 0; ring < 4; ring++) begin
      agent.send_message(6'(destinations_by_ring[ring][0]), 0);
      agent.send_message(6'(destinations_by_ring[ring][1]), 1);
      for (int reply = 0; reply < 2; reply++) begin
        directed[ring].push_back(node_flit(ring, DEST_EJECT, reply[0]));
        if (is_x_ring(ring)) begin
          directed[ring].push_back(node_flit(ring, DEST_PLUS, reply[0]));
          directed[ring].push_back(node_flit(ring, DEST_MINUS, reply[0]));
        end
      end
    end
    agent.send_message(6'(self_plus), 0);
    agent.send_message(6'(self_plus), 1);
    agent.send_message(6'(self_minus), 0);
    agent.send_message(6'(self_minus), 1);
    for (int index = 0; index < 4; index++) void'(agent.send(6'(unrouted_node), index[0], 2'd0));
    drain(3000);
    for (int ring = 0; ring < 4; ring++)
      for (int destination = 0; destination < (is_x_ring(ring) ? 3 : 1); destination++)
        for (int reply = 0; reply < 2; reply++)
          if (route_seen[ring][destination][reply] == 0)
            error($sformatf("ring %s: no class %0d flit taken to destination %0d", ring_name(ring), reply, destination));
    reg_read(ADDR_CNT_UNROUTED, value);
    if (value != 4) error($sformatf("CNT_UNROUTED %0d, expected 4", value));
    if (unrouted_flits != 4) error($sformatf("bench sent %0d unrouted flits, expected 4", unrouted_flits));

    // Retried requests at the ejection and turn write ports
    for (int destination = 0; destination < 3; destination++) retry_race(destination);
    fresh_after_pause();
    for (int ring = RING_YP; ring <= RING_YM; ring++)
      for (int reply = 0; reply < 2; reply++) retried_injection(ring, reply[0]);

    // Foreign reservations on busy rings
    mixed_traffic(70, 3, 50, 30, 25, 70);
    wait_cycles(1500);
    drain(4000);

    // Saturated X+ and Y- rings: only reservations let the node insert
    traffic_off();
    pass_percent[RING_XP]       = 100;
    pass_percent[RING_YM]       = 100;
    pass_reply_percent[RING_XP] = 50;
    pass_reply_percent[RING_YM] = 50;
    wait_cycles(100);
    start = cycle;
    for (int index = 0; index < 4; index++) begin
      ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][index % 3]), 0, 2'd0));
      ids.push_back(agent.send(6'(destinations_by_ring[RING_YM][index % 3]), 0, 2'd0));
      ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][index % 3]), 1, 2'd0));
      ids.push_back(agent.send(6'(destinations_by_ring[RING_YM][index % 3]), 1, 2'd1));
    end
    wait_delivered(ids, 6000, "insertion into a saturated ring");
    note($sformatf("saturated rings served in %0d cycles, reservations X+ %0d Y- %0d", cycle - start,
                   dut_reservations[RING_XP], dut_reservations[RING_YM]));
    if (dut_reservations[RING_XP] == 0 || dut_reservations[RING_YM] == 0) error("no reservation placed on a saturated ring");
    drain(4000);

    // A lost reply slot is marked again by the node at coordinate 0
    if (origin) begin
      for (int ring = 0; ring < 4; ring++) begin
        marks[ring] = dut_marks[ring];
        drop_reply_mark[ring] = 1;
      end
      wait_cycles(4 * 40);
      for (int ring = 0; ring < 4; ring++)
        if (dut_marks[ring] != marks[ring] + 1)
          error($sformatf("ring %s: %0d reply slots marked after the mark was lost", ring_name(ring), dut_marks[ring] - marks[ring]));
    end

    // Reservation timing at two limits
    starved_rings(offsets[0]);
    disable_node();
    reg_write(ADDR_STARVE, origin ? 32'd90 : 32'd45);
    enable_node();
    wait_cycles(2 * lap[RING_XP]);
    starved_rings(offsets[1]);
    if (offsets[0] < 0 || offsets[1] < 0) error("no request reservation timed from an insertion");
    else if (offsets[0] != offsets[1])
      error($sformatf("request reservation %0d cycles past the limit at limit 24, %0d at limit %0d", offsets[0], offsets[1],
                      starve_limit()));

    // Limits that need the upper bits of the starvation count
    disable_node();
    reg_write(ADDR_STARVE, origin ? 32'd700 : 32'd200);
    enable_node();
    wait_cycles(2 * lap[RING_XP]);
    starved_rings(offsets[1]);
    late_reservation();
    if (offsets[1] < 0) error($sformatf("no request reservation timed from an insertion at limit %0d", starve_limit()));
    else if (offsets[0] >= 0 && offsets[0] != offsets[1])
      error($sformatf("request reservation %0d cycles past the limit at limit 24, %0d at limit %0d", offsets[0], offsets[1],
                      starve_limit()));

    whole_table();
    drain(4000);

    // Repeated enables at the origin of a small torus, and disables against
    // a due reply-slot mark
    if (origin) begin
      enable_toggles();
      mark_at_disable();
    end
  endtask

  // ==========================================================================
  // Run: lapping flit with credit hold
  // ==========================================================================

  // With turn set, every flit for the node turns to a Y ring, and the Y
  // rings are full of passing flits, so the turn regions take nothing until
  // the Y rings open one slot every gap cycles. Otherwise the flits are
  // ejected and the agent takes one request in eight cycles.
  task automatic lapping_phase(int ring, bit turn = 0, bit reply = 0, int gap = 8, int misses = 0);
    int unsigned waiting [$];
    longint      start;
    int          remaining;
    int          handoffs;
    int          limit = turn ? 3200 + 40 * gap : 3200;

    // Every slot holds a flit for the node, and none is taken
    agent.ready_mode[0]      = READY_NEVER;
    node_backlog[ring]       = lap[ring];
    node_reply_percent[ring] = reply ? 100 : 0;
    node_turn_percent[ring]  = turn ? 100 : 0;
    if (turn) begin
      for (int y_ring = RING_YP; y_ring <= RING_YM; y_ring++) begin
        pass_percent[y_ring]       = 100;
        pass_reply_percent[y_ring] = reply ? 100 : 0;
      end
    end
    wait_cycles(800);
    foreach (records[id])
      if (!turn || (records[id].origin == ring && records[id].ring == ring && records[id].state == STATE_ON_RING))
        waiting.push_back(id);
    note($sformatf("ring %s: %0d flits waiting, %0d of them lapping", ring_name(ring), waiting.size(), node_inflight[ring]));

    // Credits start to return at a fixed interval while the ring stays full
    if (turn) begin
      for (int y_ring = RING_YP; y_ring <= RING_YM; y_ring++) begin
        pass_percent[y_ring] = 0;
        gap_period[y_ring]   = gap;
      end
    end else begin
      agent.ready_mode[0]   = READY_PERIODIC;
      agent.ready_period[0] = gap;
    end
    hold_misses_allowed[ring] = misses;
    // With a credit every eight cycles the hold serves one slot position per
    // lap, so the last of 40 positions waits about 36 laps. 80 laps are allowed.
    start    = cycle;
    handoffs = hold_handoffs[ring];
    while (cycle - start < limit) begin
      remaining = 0;
      foreach (waiting[index]) if (is_outstanding(waiting[index])) remaining++;
      if (remaining == 0) break;
      // From here on a credit returns at least once in every gap cycles, so
      // a held flit is taken when it comes round, or one lap later when the
      // gap is longer than the lap
      if (cycle - start == 2 * lap[ring] + gap) hold_check[ring] = 1;
      @(posedge core_clk);
    end
    hold_check[ring] = 0;
    hold_misses_allowed[ring] = 0;
    if (remaining > 0) begin
      error($sformatf("ring %s: %0d of %0d lapping flits still waiting %0d cycles after the credits started", ring_name(ring),
                      remaining, waiting.size(), limit));
      show_outstanding(4);
    end else begin
      note($sformatf("ring %s: last waiting flit delivered %0d cycles after the credits started, %0d holds handed on",
                     ring_name(ring), cycle - start, hold_handoffs[ring] - handoffs));
    end
    if (hold_handoffs[ring] == handoffs) error($sformatf("ring %s: no credit hold handed on", ring_name(ring)));
    wait_cycles(500);
    node_backlog[ring] = 0;
    drain(4000);
  endtask

  // ==========================================================================
  // Two replies and two reply slots
  // ==========================================================================

  // The X+ ring is full except for an ordinary slot followed by two reply
  // slots. With one request and exactly two replies staged, the ordinary
  // slot must take the request, so that all three leave in one pass.
  task automatic reply_lookahead();
    int unsigned ids [$];
    slot_t       empty_slot = '0;

    traffic_off();
    pass_percent[RING_XP]       = 100;
    pass_reply_percent[RING_XP] = 100;
    wait_cycles(2 * lap[RING_XP]);

    ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][0]), 0, 2'd0));
    ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][1]), 1, 2'd0));
    ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][2]), 1, 2'd1));
    directed[RING_XP].push_back(empty_slot);
    empty_slot.token[1] = 1;
    directed[RING_XP].push_back(empty_slot);
    directed[RING_XP].push_back(empty_slot);
    wait_delivered(ids, lap[RING_XP] + 20, "request and two replies into one slot and two reply slots");
    drain(4000);
  endtask

  task automatic test_lapping();
    max_cycles = 30000;
    start_node(5, 2, 8, 8, 40, 40, 64);
    lapping_phase(RING_XP);
    lapping_phase(RING_XM);
    lapping_phase(RING_XP, 1, 0, 8, 0);
    lapping_phase(RING_XM, 1, 1, 56, 1);
    reply_lookahead();
  endtask

  // ==========================================================================
  // Run: error events that meet in one cycle
  // ==========================================================================

  task automatic wait_injection_taken(string what);
    bit [31:0] value;
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(ADDR_ECC_INJECT, value);
      if (!value[8]) return;
      wait_cycles(20);
    end
    error($sformatf("%s: armed injection never taken", what));
  endtask

  task automatic block_rings();
    traffic_off();
    for (int ring = 0; ring < 4; ring++) begin
      pass_percent[ring]       = 100;
      pass_reply_percent[ring] = 100;
    end
    wait_cycles(2 * lap[RING_XP]);
  endtask

  // The rings carry passing flits in every slot and reservations are off, so
  // each stop fills its read staging with eight replies and keeps the ninth in
  // its transfer buffer. The ninth carries the error. All rings open at one
  // falling edge, so the four stops read their ninth replies in one cycle.
  task automatic stops_together(bit double);
    int unsigned ids [$];
    int unsigned none [$];
    int unsigned id;
    int          earlier [4];
    int          later [4];
    int          counter = double ? 1 : 0;
    string       what = $sformatf("%s errors in four stops at once", double ? "double" : "single");

    block_rings();
    read_counters(earlier);

    // Read staging full
    for (int index = 0; index < 8; index++)
      for (int ring = 0; ring < 4; ring++)
        ids.push_back(agent.send(6'(destinations_by_ring[ring][index % 3]), 1, 2'(index % 3)));
    wait_delivered(none, 200, "replies into the read staging");
    wait_cycles(40);

    // One flit with an error behind each staging
    for (int ring = 0; ring < 4; ring++) begin
      reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, double, 1'b1, 1'b0, 3'(ring)});
      id = agent.send(6'(destinations_by_ring[ring][0]), 1, 2'd0);
      if (double) plan(id, POISON_YES, POISON_YES, 0);
      ids.push_back(id);
      wait_injection_taken(what);
    end
    foreach (ids[index])
      if (!is_outstanding(ids[index])) error($sformatf("%s: flit %0d left a full ring", what, ids[index]));

    @(negedge core_clk);
    for (int ring = 0; ring < 4; ring++) pass_percent[ring] = 0;
    wait_delivered(ids, 4 * lap[RING_XP], what);

    read_counters(later);
    for (int index = 0; index < 3; index++)
      if (later[index] - earlier[index] != (index == counter ? 4 : 0))
        error($sformatf("%s: counter %03h rose by %0d, expected %0d", what, ADDR_CNT_CORRECTED + 12'(4 * index),
                        later[index] - earlier[index], index == counter ? 4 : 0));
    drain(2000);
  endtask

  // The node port reads two poisoned replies from its injection buffer once
  // the X+ ring opens, and two poisoned requests from its ejection buffer once
  // the agent takes requests again. The agent's start is swept across the
  // ring's opening, so that in one trial the reads meet in two successive
  // cycles. Two events meeting only once can be counted right by a merge
  // that loses events, so each buffer gets two.
  task automatic port_together(int delay, int replies);
    int unsigned ids [$];
    int unsigned none [$];
    int unsigned id;
    int          earlier [4];
    int          later [4];
    slot_t       slot;
    string       what = $sformatf("poisoned flits from both node port buffers, agent %0d cycles after the ring", delay);

    block_rings();
    agent.ready_mode[0] = READY_NEVER;
    read_counters(earlier);

    // Requests for the agent fill its ejection queue
    for (int index = 0; index < 8; index++) begin
      slot = node_flit(RING_YP, DEST_EJECT, 0);
      ids.push_back(flit_id(slot.flit));
      directed[RING_YP].push_back(slot);
    end

    // Replies for X+ fill the stop and the node port's send staging
    for (int index = 0; index < replies; index++)
      ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][index % 3]), 1, 2'(index % 3)));
    wait_delivered(none, 200, "replies behind a full X+ ring");
    wait_cycles(40);

    // Two poisoned flits behind each queue
    for (int index = 0; index < 2; index++) begin
      reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, 1'b1, 1'b1, 1'b0, 3'(BUFFER_INJECTION)});
      id = agent.send(6'(destinations_by_ring[RING_XP][index]), 1, 2'(index));
      plan(id, POISON_YES, POISON_YES, 0);
      ids.push_back(id);
      wait_injection_taken(what);
    end
    for (int index = 0; index < 2; index++) begin
      reg_write(ADDR_ECC_INJECT, {23'b0, 1'b1, 2'b0, 1'b1, 1'b1, 1'b0, 3'(BUFFER_EJECTION)});
      slot = node_flit(RING_YP, DEST_EJECT, 0);
      plan(flit_id(slot.flit), POISON_NO, POISON_YES, 0);
      ids.push_back(flit_id(slot.flit));
      directed[RING_YP].push_back(slot);
      wait_injection_taken(what);
    end

    @(negedge core_clk);
    pass_percent[RING_XP] = 0;
    wait_cycles(delay);
    agent.ready_mode[0] = READY_ALWAYS;
    wait_delivered(ids, 4 * lap[RING_XP], what);

    read_counters(later);
    for (int index = 0; index < 3; index++)
      if (later[index] - earlier[index] != (index == 1 ? 4 : 0))
        error($sformatf("%s: counter %03h rose by %0d, expected %0d", what, ADDR_CNT_CORRECTED + 12'(4 * index),
                        later[index] - earlier[index], index == 1 ? 4 : 0));
    drain(2000);
  endtask

  // The stop's staging depth is a synthesis parameter that the bench cannot
  // read. X+ replies are offered until the agent is held off, and the count
  // taken is 25 + STAGING_DEPTH: the landing register, the injection region
  // of 8, the transfer buffer region of 16 and the read staging.
  task automatic reply_capacity(output int taken);
    int unsigned ids [$];

    block_rings();
    for (int index = 0; index < 40; index++)
      ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][index % 3]), 1, 2'(index % 3)));
    wait_cycles(200);
    taken = ids.size() - agent.pending.size();
    note($sformatf("ring X+: %0d replies taken from the agent behind a full ring", taken));
    if (taken < 29 || taken > 33)
      error($sformatf("replies behind a full X+ ring: %0d taken from the agent, expected 29 to 33", taken));

    pass_percent[RING_XP] = 0;
    wait_delivered(ids, 400, "replies behind a full X+ ring after it opens");
    drain(2000);
  endtask

  task automatic test_counters();
    int taken;

    max_cycles = cycle + 25000;
    start_node(5, 2, 8, 8, 40, 40, 0);
    stops_together(0);
    stops_together(1);

    // Two places of the injection region are left for the poisoned replies,
    // so that their read follows the ring's opening by the same count at
    // every depth. Both reads meet at a delay of 44 cycles.
    reply_capacity(taken);
    for (int delay = 41; delay <= 47; delay++) port_together(delay, taken - 3);
  endtask

  // ==========================================================================
  // APB accesses across a short core reset
  // ==========================================================================

  // Keeps a reset edge a tenth of a period away from every core_clk edge, so
  // that the bench's release count and the design's see the same edges
  function automatic real off_edge(real delay);
    real half = core_period / 2.0;
    real when = $realtime + delay;
    real phase = when - half * $floor(when / half);
    if (phase < 0.2 * half || phase > 0.8 * half) return delay + 0.5 * half;
    return delay;
  endfunction

  task automatic reset_pulse(real delay, real length);
    #(off_edge(delay));
    core_rst_n = 0;
    node_state = NODE_DISABLED;
    reset_registers();
    forget_reservations();
    drop_inside_node();
    #(off_edge(length));
    core_rst_n = 1;
  endtask

  // The APB side sees the end of a core reset at most three apb_clk cycles
  // after the fourth core_clk edge
  task automatic settle_after_reset();
    repeat (CORE_RELEASE_EDGES + 1) @(posedge core_clk);
    repeat (4) @(posedge apb_clk);
  endtask

  // One APB access whose setup phase starts at an apb_clk falling edge, with
  // core_rst_n low from delay ns after that edge for length ns
  task automatic access_across_reset(input bit write, input bit [11:0] address, input bit [31:0] data, input real delay,
                                     input real length, output bit [31:0] read_data, output bit slave_error);
    @(posedge apb_clk);
    fork
      apb.access(write, address, data, write ? 4'hF : 4'h0, read_data, slave_error);
      begin
        @(negedge apb_clk);
        reset_pulse(delay, length);
      end
    join
    settle_after_reset();
  endtask

  // A write answered with PSLVERR must leave the configuration as the reset
  // left it. Node disabled and idle, STARVE at its reset value of 64.
  task automatic write_across_reset();
    real       lengths [3] = '{1.5, 6.0, 24.0};
    bit [31:0] value;
    bit        slave_error;
    bit        read_error;
    int        refused = 0;
    int        trials = 0;

    traffic_off();
    foreach (lengths[index]) begin
      for (real delay = 1.0; delay < 40.0; delay += 4.0) begin
        access_across_reset(1, ADDR_STARVE, 32'd740, delay, lengths[index], value, slave_error);
        apb.access(0, ADDR_STARVE, 32'h0, 4'h0, value, read_error);
        trials++;
        if (slave_error) refused++;
        if (read_error)
          error("STARVE read after a core reset answered with PSLVERR");
        else if (slave_error && value != 32'd64)
          error($sformatf("APB write of 740 to STARVE across a core reset (low %0.1f ns after setup for %0.1f ns): PSLVERR, but STARVE reads %0d after the reset, expected 64",
                          delay, lengths[index], value));
        else if (!slave_error && value != 32'd740 && value != 32'd64)
          error($sformatf("APB write of 740 to STARVE across a core reset (low %0.1f ns after setup for %0.1f ns): STARVE reads %0d",
                          delay, lengths[index], value));
        image[word_index(ADDR_STARVE)] = value;
      end
    end
    note($sformatf("STARVE writes across a core reset: %0d of %0d answered with PSLVERR", refused, trials));
    reg_write(ADDR_STARVE, 32'd64);
  endtask

  // A read is answered with the register's value, or with PSLVERR and 0. The
  // APB clock runs slightly slow, so that the reset meets the handshake at
  // many phases of the two clocks.
  task automatic read_across_reset();
    real       lengths [3] = '{1.1, 6.0, 40.0};
    bit [31:0] value;
    bit        slave_error;
    int        refused = 0;
    int        trials = 0;

    traffic_off();
    apb_period = 10.034;
    foreach (lengths[index]) begin
      for (real delay = 30.0; delay < 52.0; delay += 2.5) begin
        access_across_reset(0, ADDR_ID, 32'h0, delay, lengths[index], value, slave_error);
        trials++;
        if (slave_error) refused++;
        if (slave_error ? value != 32'h0 : value != ID_VALUE)
          error($sformatf("APB read of ID across a core reset (low %0.1f ns after setup for %0.1f ns): PRDATA %08h with PSLVERR %0d, expected %08h without PSLVERR or 0 with it",
                          delay, lengths[index], value, slave_error, ID_VALUE));
      end
    end
    apb_period = 10.0;
    note($sformatf("ID reads across a core reset: %0d of %0d answered with PSLVERR", refused, trials));
  endtask

  // ==========================================================================
  // Reservations and the enable
  // ==========================================================================

  function automatic bit waiting_at_stop(int unsigned id);
    return records.exists(id) && records[id].state == STATE_TO_RING;
  endfunction

  // Waits for the stop's own reservation of one class to leave it, and
  // returns the cycle, or -1 after limit cycles
  task automatic own_reservation_leaves(int ring, bit reply, longint since, int limit, output longint seen);
    int waited = 0;
    while (own_reserved_out[ring][reply] <= since && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    seen = own_reserved_out[ring][reply] > since ? own_reserved_out[ring][reply] : -1;
  endtask

  task automatic ring_lengths(int x_length, int y_length);
    traffic_off();
    drain(4000);
    disable_node();
    reg_write(ADDR_RING_LEN, {16'b0, 8'(y_length), 8'(x_length)});
    reg_write(ADDR_STARVE, 32'd8);
    lap[RING_XP] = x_length;
    lap[RING_XM] = x_length;
    lap[RING_YP] = y_length;
    lap[RING_YM] = y_length;
    enable_node();
    wait_cycles(lap[RING_YP] + 10);
    trust_reservations();
  endtask

  // Y- full of passing flits and one request waiting. The enable is cleared
  // and set again while the request reservation is on the rest of the ring,
  // and the stop must not place a second one before the first comes home.
  task automatic reservation_across_disable();
    int unsigned ids [$];
    longint      seen;

    traffic_off();
    pass_percent[RING_YM]       = 100;
    pass_reply_percent[RING_YM] = 50;
    wait_cycles(lap[RING_YM] + 10);
    ids.push_back(agent.send(6'(destinations_by_ring[RING_YM][0]), 0, 2'd0));
    own_reservation_leaves(RING_YM, 0, cycle, 200, seen);
    if (seen < 0) error("ring Y-: no request reservation on a full ring");
    disable_node();
    enable_node();
    if (cycle - seen >= lap[RING_YM]) error($sformatf("ring Y-: disable and enable took %0d cycles, longer than a lap", cycle - seen));
    wait_delivered(ids, 2 * lap[RING_YM], "request reserved before a disable and an enable");
    drain(4000);
  endtask

  // Start of the write that clears the enable, in cycles before the reserved
  // slot would leave with its flit. The range spans the time the write takes
  // to reach the stop.
  localparam int FIRST_OFFSET = 23;
  localparam int OFFSETS      = 14;

  // The slot of the stop's own reservation of one class is emptied on its
  // next pass and comes back two laps after it was seen. The setup phase
  // starts five core cycles after an apb_clk rising edge, and the first
  // offset not yet tried that this lap allows is taken. Returns offset -1
  // when the reservation is lost.
  task automatic disable_before_return(int ring, bit reply, inout bit tried [OFFSETS], output int offset);
    longint    seen;
    longint    apb_edges;
    int        apb_cycles = int'(apb_period / core_period);
    int        candidate;
    bit [31:0] value;
    bit        slave_error;

    offset = -1;
    for (int edge_count = 0; edge_count < 150 && offset < 0; edge_count++) begin
      @(posedge apb_clk);
      seen = own_reserved_out[ring][reply];
      if (cycle + 2 >= seen + lap[ring]) continue;
      for (apb_edges = 0; apb_edges <= 2 * lap[ring]; apb_edges += apb_cycles) begin
        candidate = int'(seen + 2 * lap[ring] - 5 - cycle - apb_edges);
        if (candidate >= FIRST_OFFSET && candidate < FIRST_OFFSET + OFFSETS && !tried[candidate - FIRST_OFFSET]) begin
          offset = candidate;
          break;
        end
      end
    end
    if (offset < 0) return;

    tried[offset - FIRST_OFFSET] = 1;
    if (reply) free_own_reply[ring] = 1;
    else free_own_request[ring] = 1;
    repeat (apb_edges / apb_cycles) @(posedge apb_clk);
    node_state = NODE_CHANGING;
    apb.access(1, ADDR_CTRL, 32'h0, 4'hF, value, slave_error);
    if (slave_error) error("CTRL write clearing the enable answered with PSLVERR");
    image[word_index(ADDR_CTRL)] = 32'h0;
    wait_cycles(10);
    node_state = NODE_DISABLED;
  endtask

  // X+ full of passing replies, so this stop's waiting reply reserves the
  // reply slot. Once the node is disabled the reservation must be released
  // when it passes, and the other stops must then use the reply slot.
  task automatic disabled_reply_reservation();
    int unsigned ids [$];
    longint      seen;
    int          fills;

    traffic_off();
    pass_percent[RING_XP]       = 100;
    pass_reply_percent[RING_XP] = 100;
    accept_percent[RING_XP]     = 0;
    wait_cycles(lap[RING_XP] + 10);
    ids.push_back(agent.send(6'(destinations_by_ring[RING_XP][0]), 1, 2'd0));
    own_reservation_leaves(RING_XP, 1, cycle, 4 * lap[RING_XP], seen);
    if (seen < 0) error("ring X+: no reply reservation on a ring full of replies");
    disable_node();
    fills = reply_slot_fills[RING_XP];
    accept_percent[RING_XP] = 50;
    wait_cycles(4 * lap[RING_XP]);
    if (own_reservations[RING_XP][1] > 0)
      error("ring X+: reply reservation of the disabled stop still on the ring after 4 laps");

    // The reply slot is free only on laps where its destination takes the
    // flit, one in two, so four laps can pass without a fill by chance
    for (int laps = 4; laps < 32 && reply_slot_fills[RING_XP] == fills; laps++)
      wait_cycles(lap[RING_XP]);
    if (reply_slot_fills[RING_XP] == fills)
      error("ring X+: no other stop inserted into the reply slot in 32 laps while the node was disabled");
    enable_node();
    traffic_off();
    wait_delivered(ids, 4 * lap[RING_XP], "reply reserved before a disable");
    drain(4000);
  endtask

  typedef enum int {RETURN_UNTRIED, RETURN_INSERTED, RETURN_RELEASED, RETURN_KEPT, RETURN_WRONG} return_t;

  // One ring full of passing flits, one flit of the class waiting (with a
  // reply beside a request) and its reservation out on a slot that the
  // destination empties on a chosen lap. The write that clears the enable is
  // swept across the slot's return, one offset a trial. A stop that
  // samples the slot enabled must insert the flit and clear the reservation
  // even when its enable falls on the next edge, and a disabled stop clears
  // the reservation. The slot never leaves empty and still reserved, and the
  // offsets that insert all lie before those that release.
  task automatic return_at_disable(int ring, bit reply);
    string       kind [2] = '{"request", "reply"};
    string       name = $sformatf("ring %s %s", ring_name(ring), kind[reply]);
    int unsigned waiting;
    longint      seen;
    longint      written;
    int          offset;
    bit          tried [OFFSETS];
    return_t     outcome [OFFSETS];
    int          counts [5];
    int          edge_hits = 0;
    string       letters = "-irkw";
    string       pattern = "";
    slot_t       entered;
    slot_t       left;

    tried   = '{default: 0};
    outcome = '{default: RETURN_UNTRIED};
    traffic_off();
    pass_percent[ring]       = 100;
    pass_reply_percent[ring] = reply ? 100 : 50;
    accept_percent[ring]     = 0;
    wait_cycles(lap[ring] + 10);
    waiting = agent.send(6'(destinations_by_ring[ring][0]), reply, 2'd0);
    if (!reply) void'(agent.send(6'(destinations_by_ring[ring][1]), 1, 2'd0));

    for (int trial = 0; trial < OFFSETS; trial++) begin
      own_reservation_leaves(ring, reply, cycle, 4 * lap[ring], seen);
      if (seen < 0) begin
        error($sformatf("%s: no reservation on a full ring", name));
        break;
      end
      written = cycle;
      disable_before_return(ring, reply, tried, offset);
      if (offset < 0) begin
        error($sformatf("%s: reservation lost between trials of a disable against its return", name));
        break;
      end
      wait_cycles(lap[ring] + 10);
      free_own_request[ring] = 0;
      free_own_reply[ring]   = 0;

      // Slot at the ring output
      entered = freed_entered[ring];
      left    = freed_left[ring];
      if (freed_seen[ring] <= written) begin
        error($sformatf("%s: offset %0d, reserved slot not emptied on the chosen lap", name, offset));
        outcome[offset - FIRST_OFFSET] = RETURN_WRONG;
      end else if (entered.valid || !entered.token[2] || int'(entered.token[5:3]) != stop_coordinate(ring) ||
                   entered.token[1] != reply) begin
        error($sformatf("%s: offset %0d, emptied slot came back as %0d/%02h", name, offset, entered.valid, entered.token));
        outcome[offset - FIRST_OFFSET] = RETURN_WRONG;
      end else if (left.valid && !left.token[2] && left.slot_class[0] == reply && flit_id(left.flit) == waiting) begin
        outcome[offset - FIRST_OFFSET] = RETURN_INSERTED;
      end else if (!left.valid && !left.token[2]) begin
        outcome[offset - FIRST_OFFSET] = RETURN_RELEASED;
      end else if (!left.valid) begin
        error($sformatf("%s: offset %0d, own reservation came home empty and left empty with token %02h (in %02h), flit %0d still waiting",
                        name, offset, left.token, entered.token, waiting));
        outcome[offset - FIRST_OFFSET] = RETURN_KEPT;
      end else begin
        error($sformatf("%s: offset %0d, own reservation came home empty and left with flit %0d class %0d token %02h", name,
                        offset, flit_id(left.flit), left.slot_class, left.token));
        outcome[offset - FIRST_OFFSET] = RETURN_WRONG;
      end
      enable_node();
      if (outcome[offset - FIRST_OFFSET] == RETURN_INSERTED)
        waiting = agent.send(6'(destinations_by_ring[ring][0]), reply, 2'd0);
    end

    // Later offsets clear the enable earlier, so releases follow insertions.
    // The last offset before the first release is the one at which the
    // enable falls on the edge after the slot is sampled.
    counts = '{default: 0};
    for (int index = 0; index < OFFSETS; index++) begin
      counts[int'(outcome[index])]++;
      pattern = {pattern, letters.substr(int'(outcome[index]), int'(outcome[index]))};
      if (index + 1 < OFFSETS && outcome[index] inside {RETURN_INSERTED, RETURN_KEPT} && outcome[index + 1] == RETURN_RELEASED)
        edge_hits++;
      if (index > 0 && outcome[index - 1] == RETURN_RELEASED && outcome[index] == RETURN_INSERTED)
        error($sformatf("%s: inserted at offset %0d after a release at offset %0d", name, FIRST_OFFSET + index,
                        FIRST_OFFSET + index - 1));
    end
    if (counts[RETURN_UNTRIED] == 0 && edge_hits == 0)
      error($sformatf("%s: no offset of %0d to %0d met the edge on which the enable falls", name, FIRST_OFFSET,
                      FIRST_OFFSET + OFFSETS - 1));
    note($sformatf("%s: %0d offsets of a disable against a reserved slot's return, %0d inserted, %0d released, %0d left reserved, %0d with the enable falling on the edge after the slot entered (offsets %0d up: %s)",
                   name, OFFSETS - counts[RETURN_UNTRIED], counts[RETURN_INSERTED], counts[RETURN_RELEASED],
                   counts[RETURN_KEPT], edge_hits, FIRST_OFFSET, pattern));
    traffic_off();
    drain(4000);
  endtask

  // ==========================================================================
  // Credit hold against a disable
  // ==========================================================================

  // Requests in a train, and the start of the write that clears the enable
  // in cycles after the held slot entered the stop
  localparam int HOLD_TRAIN       = 26;
  localparam int HOLD_FIRST_DELAY = 0;
  localparam int HOLD_DELAYS      = 3;
  localparam int HOLD_DELAY_STEP  = 25;

  function automatic int flits_inside();
    int count = 0;
    foreach (records[id]) if (records[id].state != STATE_ON_RING) count++;
    return count;
  endfunction

  // A train of requests for the agent arrives on Y+ while the agent takes
  // none, so the ejection region and the output stages fill and the first
  // request refused is held. With a negative delay the agent empties the
  // node while the held slot is on the rest of the ring, and STATUS.idle
  // must read low because of the hold alone. Otherwise the write that clears
  // the enable starts that many cycles after the held slot entered the stop,
  // the agent empties the node once the enable has fallen, and STATUS.idle
  // must read high long before the slot comes back and stay high as the
  // slot passes the disabled stop. Returns whether the disable and the read
  // fell inside the held slot's lap.
  task automatic hold_at_disable(int delay, output bit hit);
    int          ring = RING_YP;
    string       name = delay < 0 ? "ring Y+ credit hold" : $sformatf("ring Y+ credit hold, disable at %0d", delay);
    int unsigned train [$];
    slot_t       slot;
    longint      since = cycle;
    longint      entry;
    longint      comeback;
    longint      fell = -1;
    longint      checked = -1;
    longint      idle_seen = -1;
    bit [31:0]   value;
    string       side;

    hit = 0;
    traffic_off();
    agent.ready_mode[0] = READY_NEVER;
    for (int index = 0; index < HOLD_TRAIN; index++) begin
      slot = node_flit(ring, DEST_EJECT, 0);
      train.push_back(flit_id(slot.flit));
      directed[ring].push_back(slot);
    end

    // First refusal
    while (hold_started[ring] <= since && cycle - since < 3 * lap[ring]) @(posedge core_clk);
    if (hold_started[ring] <= since) begin
      error($sformatf("%s: no request of a train of %0d refused", name, HOLD_TRAIN));
      drain(4000);
      return;
    end
    entry    = hold_started[ring];
    comeback = entry + lap[ring];

    // Hold left alone on an empty node. A credit reaches its holder at most
    // four cycles after the read that frees it.
    if (delay < 0) begin
      agent.ready_mode[0] = READY_ALWAYS;
      while (flits_inside() > 0 && cycle < comeback) @(posedge core_clk);
      wait_cycles(5);
      reg_read(ADDR_STATUS, value);
      checked = cycle;
      hit     = checked < comeback;
      if (hit && value[1])
        error($sformatf("%s: STATUS.idle high with a credit hold active, %0d cycles before the held slot's return", name,
                        comeback - checked));
      wait_delivered(train, 2 * lap[ring], name);
      wait_cycles(5);
      reg_read(ADDR_STATUS, value);
      if (!value[1]) error($sformatf("%s: STATUS.idle low after the held request was granted and delivered", name));
      note($sformatf("%s: STATUS.idle read low %0d cycles before the held slot's return", name, comeback - checked));
      drain(4000);
      return;
    end

    // Disable while the held slot is away. The read is queued behind the
    // write as soon as the node is empty, to leave the widest margin before
    // the slot's return.
    if (cycle < entry + delay) wait_cycles(int'(entry + delay - cycle));
    fork
      disable_node();
      begin
        while (agent_in_ready != 2'b00 && cycle < comeback) @(posedge core_clk);
        fell = cycle;
        agent.ready_mode[0] = READY_ALWAYS;
        while (flits_inside() > 0 && cycle < comeback) @(posedge core_clk);
        wait_cycles(5);
        reg_read(ADDR_STATUS, value);
        checked = cycle;
      end
    join
    hit = fell >= entry + 5 && checked < comeback;
    if (hit && !value[1])
      error($sformatf("%s: STATUS.idle low %0d cycles after the enable fell, %0d cycles before the held slot's return",
                      name, checked - fell, comeback - checked));

    // Rise of STATUS.idle
    if (value[1]) idle_seen = checked;
    while (idle_seen < 0 && cycle < comeback + lap[ring]) begin
      reg_read(ADDR_STATUS, value);
      if (value[1]) idle_seen = cycle;
    end
    if (idle_seen < 0) error($sformatf("%s: STATUS.idle still low a lap after the held slot's return", name));
    side = idle_seen < comeback ? "before" : "after";
    note($sformatf("%s: enable fell %0d cycles after the held slot entered, STATUS.idle read high %0d cycles later, %0d cycles %s the slot's return",
                   name, fell - entry, idle_seen - fell, idle_seen < comeback ? comeback - idle_seen : idle_seen - comeback,
                   side));

    // No hold restarts as the lapping requests pass the disabled stop
    if (cycle < comeback + HOLD_TRAIN + 5) wait_cycles(int'(comeback + HOLD_TRAIN + 5 - cycle));
    reg_read(ADDR_STATUS, value);
    if (!value[1]) error($sformatf("%s: STATUS.idle low after the lapping requests passed the disabled stop", name));

    // Lapping requests taken on their next pass
    enable_node();
    wait_delivered(train, lap[ring] + 30, $sformatf("%s, after the enable", name));
    drain(4000);
  endtask

  task automatic holds_at_disable();
    bit hit;
    int hits = 0;

    hold_at_disable(-1, hit);
    if (!hit) error("ring Y+ credit hold: STATUS.idle not read within the held slot's lap");
    for (int index = 0; index < HOLD_DELAYS; index++) begin
      hold_at_disable(HOLD_FIRST_DELAY + index * HOLD_DELAY_STEP, hit);
      if (hit) hits++;
    end
    if (hits < HOLD_DELAYS)
      error($sformatf("ring Y+ credit hold: %0d of %0d delays met the held slot away from the stop", hits, HOLD_DELAYS));
    note($sformatf("ring Y+ credit hold: %0d of %0d delays met the held slot away from the stop", hits, HOLD_DELAYS));
  endtask

  // ==========================================================================
  // Enable rising against candidates
  // ==========================================================================

  // Start of the write that sets the enable, in cycles before the reply slot
  // enters the stop, and the candidates placed around the reply slot
  localparam int RISE_FIRST_OFFSET = 27;
  localparam int RISE_OFFSETS      = 9;
  localparam int TRAIN_FIRST       = -3;
  localparam int TRAIN_LAST        = 4;

  typedef enum int {RISE_UNTRIED, RISE_ENABLED, RISE_SPLIT, RISE_DISABLED, RISE_WRONG} rise_t;

  // X+ full of passing flits, and a reply held at the stop while the node is
  // disabled. Candidates for ejection and both turns fill the slots around
  // the reply slot, which carries one of them, and the write that sets the
  // enable is swept across their arrival. A candidate that entered disabled
  // leaves unchanged, and one that entered enabled leaves extracted or with
  // retry. STARVE.limit is 1, so a starvation count that ran from the live
  // enable would reach its limit while slots that entered disabled are still
  // in the stop. The offsets that count are those at which the enable rises
  // while the reply slot is between R0 and R3.
  task automatic enable_at_candidates();
    int          ring = RING_XP;
    int          apb_cycles = int'(apb_period / core_period);
    int          kinds [3] = '{DEST_EJECT, DEST_PLUS, DEST_MINUS};
    int          offset;
    int          candidate;
    int          count;
    int          counts [5];
    int unsigned reply;
    int unsigned ids [$];
    longint      arrival;
    longint      first_arrival;
    longint      apb_edges;
    longint      entry;
    longint      first_enabled;
    bit          tried [RISE_OFFSETS];
    rise_t       outcome [RISE_OFFSETS];
    slot_t       plans [TRAIN_LAST - TRAIN_FIRST + 1];
    slot_t       entered;
    slot_t       left;
    bit          complete;
    bit          ordered;
    apb_answer_t expected;
    bit [31:0]   value;
    bit          slave_error;
    string       letters = "-esdw";
    string       pattern = "";

    tried   = '{default: 0};
    outcome = '{default: RISE_UNTRIED};

    // STARVE.limit 1, written on a drained node
    traffic_off();
    drain(4000);
    disable_node();
    reg_write(ADDR_STARVE, 32'd1);
    enable_node();
    wait_cycles(lap[ring] + 10);
    trust_reservations();
    pass_percent[ring]       = 100;
    pass_reply_percent[ring] = 50;

    for (int trial = 0; trial < RISE_OFFSETS; trial++) begin

      // Reply held at the stop while every slot carries a lapping flit or
      // another stop's reservation, then the node disabled
      accept_percent[ring]  = 0;
      reserve_percent[ring] = 100;
      wait_cycles(lap[ring] + 10);
      reply = agent.send(6'(destinations_by_ring[ring][0]), 1, 2'd0);
      wait_cycles(2 * lap[ring]);
      disable_node();
      reserve_percent[ring] = 0;
      accept_percent[ring]  = 100;
      wait_cycles(2 * lap[ring]);
      if (!waiting_at_stop(reply) || own_reservations[ring][1] > 0) begin
        error("ring X+: reply not held at the disabled stop without a reservation");
        break;
      end

      // Reply-slot arrival a lap or more ahead, and the first offset not yet
      // tried that it allows
      offset = -1;
      for (int edge_count = 0; edge_count < 150 && offset < 0; edge_count++) begin
        @(posedge apb_clk);
        first_arrival = last_mark_out[ring] + lap[ring] - 5;
        while (first_arrival + TRAIN_FIRST <= cycle + lap[ring]) first_arrival += lap[ring];
        for (apb_edges = 0; apb_edges <= 2 * lap[ring]; apb_edges += apb_cycles) begin
          for (arrival = first_arrival; arrival <= first_arrival + 4 * lap[ring]; arrival += lap[ring]) begin
            candidate = int'(arrival - cycle - apb_edges);
            if (candidate >= RISE_FIRST_OFFSET && candidate < RISE_FIRST_OFFSET + RISE_OFFSETS &&
                !tried[candidate - RISE_FIRST_OFFSET]) begin
              offset = candidate;
              break;
            end
          end
          if (offset >= 0) break;
        end
      end
      if (offset < 0) begin
        error("ring X+: no offset left for the enable against the reply slot");
        break;
      end
      tried[offset - RISE_FIRST_OFFSET] = 1;

      // Candidates around the reply slot, a reply in the reply slot itself
      for (int step = TRAIN_FIRST; step <= TRAIN_LAST; step++) begin
        plans[step - TRAIN_FIRST] = node_flit(ring, kinds[(step - TRAIN_FIRST) % 3], step == 0 || step[0]);
        placed[ring][arrival + step] = plans[step - TRAIN_FIRST];
      end

      // Write setting the enable, starting offset cycles before the reply slot
      repeat (apb_edges / apb_cycles) @(posedge apb_clk);
      node_state = NODE_CHANGING;
      await_reply_slot();
      expected = apb_access(1, ADDR_CTRL, 32'h1, 4'hF);
      apb.access(1, ADDR_CTRL, 32'h1, 4'hF, value, slave_error);
      if (slave_error != expected.error) error($sformatf("CTRL write setting the enable: PSLVERR %0d, expected %0d",
                                                         slave_error, expected.error));
      wait_cycles(10);
      node_state = enabled() ? NODE_ENABLED : NODE_DISABLED;
      while (cycle < arrival + TRAIN_LAST + 10) @(posedge core_clk);

      // Candidates at the ring output
      complete = 1;
      for (int step = TRAIN_FIRST; step <= TRAIN_LAST; step++)
        if (!placed_as(ring, arrival + step, plans[step - TRAIN_FIRST])) complete = 0;
      if (!complete) begin
        error($sformatf("ring X+ offset %0d: candidates not placed around the reply slot", offset));
        outcome[offset - RISE_FIRST_OFFSET] = RISE_WRONG;
      end else begin
        if (!placed_in[ring][arrival].token[1])
          error($sformatf("ring X+ offset %0d: candidate due in the reply slot entered with token %02h", offset,
                          placed_in[ring][arrival].token));
        count   = 0;
        ordered = 1;
        for (int step = TRAIN_FIRST; step <= TRAIN_LAST; step++) begin
          entry   = arrival + step;
          entered = placed_in[ring][entry];
          left    = placed_out[ring][entry];
          if (handled(ring, entry)) continue;
          if (left.token != entered.token || left.slot_class != entered.slot_class || left.flit != entered.flit)
            error($sformatf("ring X+ offset %0d: candidate %0d cycles from the reply slot left with token %02h (in %02h) and no retry",
                            offset, step, left.token, entered.token));
          if (count != step - TRAIN_FIRST) ordered = 0;
          count++;
        end
        if (!ordered)
          error($sformatf("ring X+ offset %0d: a candidate passed unchanged behind one that was extracted or retried", offset));
        first_enabled = arrival + TRAIN_FIRST + count;
        if (first_enabled <= arrival) outcome[offset - RISE_FIRST_OFFSET] = RISE_ENABLED;
        else if (first_enabled <= arrival + 3) outcome[offset - RISE_FIRST_OFFSET] = RISE_SPLIT;
        else outcome[offset - RISE_FIRST_OFFSET] = RISE_DISABLED;
      end
      placed[ring].delete();
      placed_in[ring].delete();
      placed_out[ring].delete();
      placed_quiet[ring].delete();

      // Reply and candidates taken before the next trial
      ids.delete();
      ids.push_back(reply);
      wait_delivered(ids, 4 * lap[ring], "reply held while the node was disabled");
      for (int waited = 0; waited < 8 * lap[ring] && node_inflight[ring] > 0; waited++) @(posedge core_clk);
    end

    counts = '{default: 0};
    for (int index = 0; index < RISE_OFFSETS; index++) begin
      counts[int'(outcome[index])]++;
      pattern = {pattern, letters.substr(int'(outcome[index]), int'(outcome[index]))};
    end
    note($sformatf("ring X+: %0d offsets of an enable against candidates, %0d with the enable rising while the reply slot was in R0 to R3 (offsets %0d up: %s)",
                   RISE_OFFSETS - counts[RISE_UNTRIED], counts[RISE_SPLIT], RISE_FIRST_OFFSET, pattern));
    if (counts[RISE_SPLIT] == 0)
      error($sformatf("ring X+: no offset of %0d to %0d had the enable rise while the reply slot was in R0 to R3",
                      RISE_FIRST_OFFSET, RISE_FIRST_OFFSET + RISE_OFFSETS - 1));
    traffic_off();
    drain(4000);
  endtask

  // ==========================================================================
  // Reply slots over repeated enables
  // ==========================================================================

  // Slots carrying token bit 1 over one lap at each ring output
  task automatic count_reply_slots(output int counts [4]);
    int longest = 0;
    counts = '{default: 0};
    for (int ring = 0; ring < 4; ring++) if (lap[ring] > longest) longest = lap[ring];
    for (int index = 0; index < longest; index++) begin
      @(posedge core_clk);
      for (int ring = 0; ring < 4; ring++)
        if (index < lap[ring] && ring_out_token[ring][1]) counts[ring]++;
    end
  endtask

  // Node at the origin of a 2 x 2 torus on short rings, enabled fifteen times
  // with the other stops passing empty slots. Each ring must keep one reply
  // slot, and requests must still go in.
  task automatic enable_toggles();
    int unsigned ids [$];
    int          counts [4];

    traffic_off();
    drain(4000);
    disable_node();
    configure(0, 0, 2, 2, 10, 12, 24);
    enable_node();
    wait_cycles(36);
    for (int toggle = 0; toggle < 14; toggle++) begin
      disable_node();
      wait_cycles(10);
      enable_node();
      wait_cycles(26);
    end
    count_reply_slots(counts);
    for (int ring = 0; ring < 4; ring++)
      if (counts[ring] != 1) error($sformatf("ring %s: %0d reply slots after 15 enables, expected 1", ring_name(ring), counts[ring]));
    for (int ring = 0; ring < 4; ring++) ids.push_back(agent.send(6'(destinations_by_ring[ring][0]), 0, 2'd0));
    wait_delivered(ids, 200, "one request to each ring after 15 enables");
    drain(2000);
  endtask

  // ==========================================================================
  // Reply-slot mark against a disable
  // ==========================================================================

  localparam int MARK_FIRST_OFFSET = 28;
  localparam int MARK_OFFSETS      = 8;

  // A candidate that entered an enabled stop leaves extracted or with retry
  // set, and a disabled stop passes it unchanged
  function automatic bit handled(int ring, longint entry);
    slot_t entered = placed_in[ring][entry];
    slot_t left    = placed_out[ring][entry];
    return !(left.valid && flit_id(left.flit) == flit_id(entered.flit)) || (left.token[0] && !entered.token[0]);
  endfunction

  function automatic bit placed_as(int ring, longint entry, slot_t slot);
    slot_t entered;
    if (!placed_in[ring].exists(entry)) return 0;
    entered = placed_in[ring][entry];
    if (!slot.valid) return !entered.valid && !entered.token[2] && !entered.token[1];
    return entered.valid && flit_id(entered.flit) == flit_id(slot.flit);
  endfunction

  // X+ full of passing flits and without a reply slot for more than a lap,
  // so its stop marks the next blank slot that enters enabled. The write
  // that clears the enable is swept across one blank slot, with candidates
  // around it on X+ and beside it on X-. The marker is still armed when the
  // first slot after the enable falls reaches R3, and that slot must leave
  // unmarked when it is blank.
  task automatic mark_at_disable();
    int        rings [2] = '{RING_XP, RING_XM};
    int        apb_cycles = int'(apb_period / core_period);
    int        longest = lap[RING_XP] > lap[RING_XM] ? lap[RING_XP] : lap[RING_XM];
    int        lead;
    int        offset;
    int        count;
    int        hits_first = 0;
    int        hits_last = 0;
    int        counts [4];
    longint    blank;
    longint    entry;
    longint    first_disabled;
    longint    quiet;
    slot_t     plans [2][5];
    bit        ordered;
    bit        complete;
    bit        marked;
    bit [31:0] value;
    bit        slave_error;
    string     pattern = "";
    string     letter;

    traffic_off();
    pass_percent[RING_XP]       = 100;
    pass_reply_percent[RING_XP] = 50;

    for (int trial = 0; trial < MARK_OFFSETS; trial++) begin
      offset = MARK_FIRST_OFFSET + trial;

      // Reply slot taken off X+
      drop_reply_mark[RING_XP] = 1;
      wait_cycles(2 * lap[RING_XP]);
      drop_reply_mark[RING_XP] = 0;
      wait_cycles(2 * lap[RING_XP]);

      // Blank slot and candidates, placed at least a lap ahead
      @(posedge apb_clk);
      lead = 0;
      while (lead * apb_cycles + offset - 2 < longest) lead++;
      blank = cycle + lead * apb_cycles + offset;
      for (int step = 0; step < 5; step++) begin
        plans[0][step] = step == 2 ? slot_t'(0) : node_flit(RING_XP, DEST_EJECT, 1);
        plans[1][step] = node_flit(RING_XM, DEST_EJECT, 1);
        for (int index = 0; index < 2; index++) placed[rings[index]][blank + step - 2] = plans[index][step];
      end

      // Write clearing the enable, starting offset cycles before the blank slot
      repeat (lead) @(posedge apb_clk);
      node_state = NODE_CHANGING;
      apb.access(1, ADDR_CTRL, 32'h0, 4'hF, value, slave_error);
      if (slave_error) error("CTRL write clearing the enable answered with PSLVERR");
      image[word_index(ADDR_CTRL)] = 32'h0;
      wait_cycles(10);
      node_state = NODE_DISABLED;
      while (cycle < blank + 10) @(posedge core_clk);

      complete = 1;
      for (int index = 0; index < 2; index++)
        for (int step = 0; step < 5; step++)
          if (!placed_as(rings[index], blank + step - 2, plans[index][step])) complete = 0;
      letter = "-";
      if (!complete) begin
        error($sformatf("ring X+ offset %0d: blank slot or candidates not placed", offset));
      end else begin

        // First slot that entered disabled, from the X- candidates
        count   = 0;
        ordered = 1;
        for (int step = 0; step < 5; step++)
          if (handled(RING_XM, blank + step - 2)) begin
            if (count != step) ordered = 0;
            count++;
          end
        first_disabled = blank - 2 + count;
        if (!ordered) error($sformatf("ring X- offset %0d: a candidate passed unchanged ahead of one that was handled", offset));
        for (int step = 0; step < 5; step++) begin
          entry = blank + step - 2;
          if (entry != blank && handled(RING_XP, entry) != (entry < first_disabled))
            error($sformatf("ring X+ offset %0d: candidate %0d cycles from the blank slot %s, unlike the X- candidate beside it",
                            offset, step - 2, handled(RING_XP, entry) ? "handled" : "passed"));
        end

        // Blank slot
        quiet  = placed_quiet[RING_XP][blank];
        marked = placed_out[RING_XP][blank].token[1];
        if (quiet <= lap[RING_XP]) begin
          error($sformatf("ring X+ offset %0d: blank slot only %0d cycles after an open slot", offset, quiet));
        end else if (blank < first_disabled) begin
          letter = "m";
          if (!marked)
            error($sformatf("ring X+ offset %0d: blank slot entered enabled %0d cycles after an open slot and left unmarked",
                            offset, quiet));
          if (blank == first_disabled - 1) hits_last++;
        end else if (blank == first_disabled) begin
          letter = "f";
          if (marked)
            error($sformatf("ring X+ offset %0d: blank slot was the first to enter after the enable fell and left with the reply-slot mark",
                            offset));
          hits_first++;
        end else begin
          letter = "d";
          if (marked)
            error($sformatf("ring X+ offset %0d: blank slot entered %0d cycles after the enable fell and left with the reply-slot mark",
                            offset, blank - first_disabled));
        end
      end
      pattern = {pattern, letter};
      for (int index = 0; index < 2; index++) begin
        placed[rings[index]].delete();
        placed_in[rings[index]].delete();
        placed_out[rings[index]].delete();
        placed_quiet[rings[index]].delete();
      end

      // Candidates left on the rings are taken before the next trial
      enable_node();
      for (int waited = 0; waited < 8 * longest && (node_inflight[RING_XP] > 0 || node_inflight[RING_XM] > 0); waited++)
        @(posedge core_clk);
    end

    note($sformatf("ring X+: %0d offsets of a disable against a blank slot due for the reply-slot mark (offsets %0d up: %s)",
                   MARK_OFFSETS, MARK_FIRST_OFFSET, pattern));
    if (hits_first == 0)
      error($sformatf("ring X+: no offset of %0d to %0d had the blank slot enter first after the enable fell",
                      MARK_FIRST_OFFSET, MARK_FIRST_OFFSET + MARK_OFFSETS - 1));
    if (hits_last == 0)
      error($sformatf("ring X+: no offset of %0d to %0d had the blank slot enter last before the enable fell",
                      MARK_FIRST_OFFSET, MARK_FIRST_OFFSET + MARK_OFFSETS - 1));

    // One reply slot on every ring
    traffic_off();
    drain(2000);
    wait_cycles(2 * lap[RING_YP]);
    count_reply_slots(counts);
    for (int ring = 0; ring < 4; ring++)
      if (counts[ring] != 1) error($sformatf("ring %s: %0d reply slots after the disables, expected 1", ring_name(ring), counts[ring]));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Each run is its own process, which keeps the generated code of any one
  // process small enough to compile quickly.
  string test_name;
  int    seed = 0;
  bit    bench_ready;
  bit    run_done;

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "refuse") begin
      test_refuse();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ecc") begin
      test_ecc();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "idle") begin
      test_idle();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "shares") begin
      test_shares();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "routing") begin
      test_routing();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "lapping") begin
      test_lapping();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "counters") begin
      test_rates();
      disable_node();
      test_counters();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "turn_rate") begin
      test_turn_rate();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "insert_rate") begin
      test_insert_rate();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reply_pass") begin
      test_reply_pass();
      run_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rates") begin
      test_rates();
      run_done = 1;
    end
  end

  initial begin
    bench_ready = 0;
    run_done    = 0;
    core_rst_n  = 1;
    apb_rst_n   = 1;
    reset_registers();
    clear_route_counts();
    trust_reservations();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    #(0.1);
    core_rst_n = 0;
    apb_rst_n  = 0;
    repeat (3) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (3) @(posedge apb_clk);
    tb_register_files::access_check = 1;
    if (!(test_name inside {"workload", "refuse", "ecc", "idle", "shares", "core_reset", "apb_reset", "registers",
                            "routing", "lapping", "counters", "turn_rate", "insert_rate", "reply_pass",
                            "rates"})) begin
      error($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
    bench_ready = 1;
    wait (run_done);

    if (outstanding() > 0) begin
      error($sformatf("%0d flits never delivered", outstanding()));
      show_outstanding(8);
    end
    if (tb_register_files::split_accesses > 0)
      error($sformatf("%0d register-file accesses differ between the macros of one word, the first in the %s at %s",
                      tb_register_files::split_accesses, buffer_name(tb_register_files::first_split_unit),
                      tb_register_files::first_split));
    note($sformatf("%0d cycles, %0d injected, %0d ejected, %0d dropped by reset, %0d unrouted", cycle,
                   agent_injections, agent_ejections, dropped_flits, unrouted_flits));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
