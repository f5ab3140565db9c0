// ============================================================================
// tb_ring_model.sv
// Other stops of one ring, and slot checks
// ============================================================================

`timescale 1ns/1ps

package tb_ring_control;

  import torus_reference::*;

  // ==========================================================================
  // Traffic settings, one entry per ring
  // ==========================================================================

  int    lap                [4] = '{40, 40, 40, 40};
  int    accept_percent     [4] = '{100, 100, 100, 100};
  int    node_backlog       [4] = '{default: 0};
  int    node_reply_percent [4] = '{50, 50, 50, 50};
  int    node_turn_percent  [4] = '{default: 0};
  int    node_stride        [4] = '{1, 1, 1, 1};
  int    pass_percent       [4] = '{default: 0};
  int    pass_reply_percent [4] = '{50, 50, 50, 50};
  bit    reply_mark_off     [4] = '{default: 0};
  int    reserve_percent    [4] = '{default: 0};
  int    gap_period         [4] = '{default: 0};
  bit    drop_reply_mark    [4] = '{default: 0};
  bit    free_own_request   [4] = '{default: 0};
  bit    free_own_reply     [4] = '{default: 0};
  int    release_fill       [4] = '{default: 0};
  slot_t directed           [4][$];

  // ==========================================================================
  // Status seen by the tests
  // ==========================================================================

  bit     strict_reservations [4] = '{1, 1, 1, 1};
  bit     reply_slot_passed   [4] = '{default: 0};
  int     own_reservations    [4][2];
  longint last_mark_out       [4] = '{-100000, -100000, -100000, -100000};
  int     dut_marks           [4] = '{default: 0};
  int     dut_reservations    [4] = '{default: 0};
  int     refused             [4] = '{default: 0};
  int     candidate_passes    [4] = '{default: 0};
  int     node_inflight       [4] = '{default: 0};

  // Own reservations leaving the stop, per ring and class, and insertions
  // by the other stops into the reply slot
  longint own_reserved_out    [4][2];
  int     reply_slot_fills    [4] = '{default: 0};

  // Slot of an own reservation emptied on request of a test, as it next
  // entered and left the stop
  slot_t  freed_entered [4];
  slot_t  freed_left    [4];
  longint freed_seen    [4] = '{-1, -1, -1, -1};

  // Slots that a test places by the cycle at which they enter the stop,
  // the slots that then entered and left, and the cycles since a slot
  // without a flit or with the reply-slot bit entered before each
  slot_t  placed       [4][longint];
  slot_t  placed_in    [4][longint];
  slot_t  placed_out   [4][longint];
  longint placed_quiet [4][longint];
  longint last_open_in [4] = '{default: 0};

  // Passes of watched flits at their destination stop
  int     watched_passes [int unsigned];

  // Credit holds, checked while a test returns credits at a fixed interval,
  // and the entry cycle of the slot that started the last one
  bit     hold_check          [4] = '{default: 0};
  int     hold_misses_allowed [4] = '{default: 0};
  int     hold_handoffs       [4] = '{default: 0};
  longint hold_started        [4] = '{-1, -1, -1, -1};

  // Cycles from an insertion to the next reservation of that class, per
  // ring and class
  int     reserve_delays [4][2][$];
  bit     reserve_exact  [4][2][$];
  bit     insert_stale   [4] = '{default: 0};
  int     dut_class_reservations [4][2];

  function automatic void forget_reservations();
    for (int ring = 0; ring < 4; ring++) begin
      own_reservations[ring][0] = 0;
      own_reservations[ring][1] = 0;
      strict_reservations[ring] = 0;
    end
  endfunction

  function automatic void clear_reserve_delays();
    for (int ring = 0; ring < 4; ring++)
      for (int kind = 0; kind < 2; kind++) begin
        reserve_delays[ring][kind].delete();
        reserve_exact[ring][kind].delete();
        dut_class_reservations[ring][kind] = 0;
        insert_stale[ring] = 1;
      end
  endfunction

  // Reservation counts that start from a drained ring, where every own
  // reservation has come home
  function automatic void trust_reservations();
    for (int ring = 0; ring < 4; ring++) begin
      own_reservations[ring][0] = 0;
      own_reservations[ring][1] = 0;
      strict_reservations[ring] = 1;
    end
  endfunction

  // Called at every enable: the node inserts no request before a reply slot
  // has passed each stop
  function automatic void await_reply_slot();
    for (int ring = 0; ring < 4; ring++) reply_slot_passed[ring] = 0;
  endfunction

endpackage

module tb_ring_model #(
  parameter int RING = 0
) (
  input  logic         clk,
  input  logic         reset_active,
  output logic         ring_in_valid,
  output logic [1:0]   ring_in_class,
  output logic [5:0]   ring_in_token,
  output logic [239:0] ring_in_flit,
  input  logic         ring_out_valid,
  input  logic [1:0]   ring_out_class,
  input  logic [5:0]   ring_out_token,
  input  logic [239:0] ring_out_flit
);

  import torus_reference::*;
  import tb_scoreboard::*;
  import tb_ring_control::*;

  // ==========================================================================
  // State
  // ==========================================================================

  slot_t  loop_slots [$];
  slot_t  sent       [8];
  bit     sent_reset [8];
  int     sent_state [8];
  slot_t  drive;
  longint now;

  bit     node_flits [int unsigned];
  longint entry_cycle [int unsigned];
  longint last_mark_in;
  longint last_mark_model;
  longint freed_return;

  bit          hold_active  [3];
  int unsigned held_flit    [3];
  int          handoff_left [3];
  int          held_misses  [3];
  bit          gap_due;
  longint      own_insert   [2];
  bit          previous_eligible [2];

  initial begin
    drive = '0;
    for (int index = 0; index < 8; index++) begin
      sent[index]       = '0;
      sent_reset[index] = 1;
      sent_state[index] = NODE_DISABLED;
    end
    now                 = 0;
    last_mark_in        = -100000;
    last_mark_model     = -100000;
    freed_return        = -1;
    gap_due             = 0;
    clear_holds();
    own_insert[0] = -1;
    own_insert[1] = -1;
  end

  function automatic void clear_holds();
    for (int destination = 0; destination < 3; destination++) begin
      hold_active[destination]  = 0;
      handoff_left[destination] = 0;
    end
  endfunction

  // ==========================================================================
  // Flit generation
  // ==========================================================================

  function automatic int other_coordinate(int own, int size);
    int value;
    if (size < 2) return own;
    value = int'($urandom_range(size - 2));
    return value >= own ? value + 1 : value;
  endfunction

  function automatic slot_t new_flit(bit for_node, bit reply);
    slot_t      slot;
    int         x = node_x();
    int         y = node_y();
    bit         xdir = $urandom_range(1);
    bit         ydir = $urandom_range(1);
    bit [1:0]   index = reply ? 2'($urandom_range(2)) : 2'd0;
    if (is_x_ring(RING)) begin
      xdir = RING == RING_XM;
      if (!for_node) begin
        x = other_coordinate(node_x(), x_size());
        y = int'($urandom_range(y_size() - 1));
      end else if (int'($urandom_range(99)) < node_turn_percent[RING]) begin
        y = other_coordinate(node_y(), y_size());
      end
    end else begin
      ydir = RING == RING_YM;
      if (!for_node) y = other_coordinate(node_y(), y_size());
    end
    slot.valid      = 1;
    slot.slot_class = {1'b0, reply};
    slot.token      = 0;
    slot.flit       = make_flit(new_id(), {index, ydir, xdir, 3'(y), 3'(x), 6'b0});
    return slot;
  endfunction

  function automatic bit for_dut(bit [239:0] flit);
    return stop_destination(RING, flit) != DEST_NONE;
  endfunction

  // ==========================================================================
  // Other stops
  // ==========================================================================

  // Acts for every other stop of the ring where the slot leaves the node
  function automatic slot_t other_stops(slot_t slot);
    int     coordinate = stop_coordinate(RING);
    bit     dut_reserved;
    slot_t  fresh;
    bit     fresh_ready = 0;
    longint entry;

    // Destination stops. A test may have the slot of one of the node's own
    // reservations emptied on one chosen lap.
    dut_reserved = slot.token[2] && int'(slot.token[5:3]) == coordinate;
    if (dut_reserved && slot.valid && !for_dut(slot.flit) &&
        (slot.token[1] ? free_own_reply[RING] : free_own_request[RING])) begin
      if (slot.token[1]) free_own_reply[RING] = 0;
      else free_own_request[RING] = 0;
      freed_return = now + lap[RING];
      model_extracted(RING, slot);
      slot.valid      = 0;
      slot.slot_class = 0;
      slot.token[0]   = 0;
      slot.flit       = 0;
    end
    if (slot.valid && !for_dut(slot.flit)) begin
      if (int'($urandom_range(99)) < accept_percent[RING]) begin
        model_extracted(RING, slot);
        slot.valid      = 0;
        slot.slot_class = 0;
        slot.token[0]   = 0;
        slot.flit       = 0;
      end else begin
        slot.token[0] = 1;
        refused[RING]++;
      end
    end

    // Reply slot, kept by this model while the node is not at coordinate 0
    if (slot.token[1]) begin
      if (drop_reply_mark[RING] && coordinate == 0) begin
        slot.token[1]   = 0;
        drop_reply_mark[RING] = 0;
      end else begin
        last_mark_model = now;
      end
    end
    if (coordinate != 0 && !reply_mark_off[RING] && !slot.valid && !slot.token[1] && now - last_mark_model > lap[RING]) begin
      slot.token[1]   = 1;
      last_mark_model = now;
    end

    // Reservations of the other stops
    if (slot.token[2] && !dut_reserved && !slot.valid) slot.token[5:2] = 0;
    if (!slot.token[2] && reserve_percent[RING] > 0 && int'($urandom_range(99)) < reserve_percent[RING]) begin
      slot.token[2]   = 1;
      slot.token[5:3] = 3'(other_coordinate(coordinate, 8));
      return slot;
    end

    // Slot placed by a test, which enters the stop lap - 5 cycles from now.
    // A placed slot without a flit leaves this one empty.
    entry = now + lap[RING] - 5;
    if (placed[RING].exists(entry) && !slot.valid && !slot.token[2]) begin
      fresh = placed[RING][entry];
      if (!fresh.valid || (slot.token[1] && !fresh.slot_class[0])) return slot;
      if (slot.token[1]) reply_slot_fills[RING]++;
      if (for_dut(fresh.flit)) node_flits[flit_id(fresh.flit)] = 1;
      fresh.token = {slot.token[5:1], 1'b0};
      model_inserted(RING, fresh);
      return fresh;
    end

    // Insertion by the other stops
    if (slot.valid || dut_reserved) return slot;

    // An empty directed entry leaves the slot empty for the node, with the
    // entry's reply-slot bit. The ring's own reply slot is not used for it.
    if (directed[RING].size() > 0 && !directed[RING][0].valid && !slot.token[1]) begin
      fresh         = directed[RING].pop_front();
      slot.token[1] = fresh.token[1];
      if (slot.token[1]) last_mark_model = now;
      return slot;
    end

    // Full ring with one empty ordinary slot every gap_period cycles
    if (gap_period[RING] > 0 && directed[RING].size() == 0 && node_flits.size() >= node_backlog[RING]) begin
      if (now % gap_period[RING] == 0) gap_due = 1;
      if (gap_due && !slot.token[1]) begin
        gap_due = 0;
        return slot;
      end
      fresh = new_flit(0, slot.token[1] || int'($urandom_range(99)) < pass_reply_percent[RING]);
      if ((is_x_ring(RING) ? x_size() : y_size()) < 2) return slot;
      fresh.token = {slot.token[5:1], 1'b0};
      model_inserted(RING, fresh);
      return fresh;
    end

    if (directed[RING].size() > 0 && directed[RING][0].valid && (directed[RING][0].slot_class[0] || !slot.token[1])) begin
      fresh       = directed[RING].pop_front();
      fresh_ready = 1;
    end else if (node_flits.size() < node_backlog[RING] && now % node_stride[RING] == RING % node_stride[RING]) begin
      fresh       = new_flit(1, (slot.token[1] && node_reply_percent[RING] > 0) ||
                                 int'($urandom_range(99)) < node_reply_percent[RING]);
      fresh_ready = !(slot.token[1] && !fresh.slot_class[0]);
    end else if (pass_percent[RING] > 0 && int'($urandom_range(99)) < pass_percent[RING]) begin
      fresh       = new_flit(0, int'($urandom_range(99)) < pass_reply_percent[RING]);
      fresh_ready = !(slot.token[1] && !fresh.slot_class[0]) && (is_x_ring(RING) ? x_size() : y_size()) > 1;
    end
    if (!fresh_ready) return slot;
    if (slot.token[1]) reply_slot_fills[RING]++;
    if (for_dut(fresh.flit)) node_flits[flit_id(fresh.flit)] = 1;
    fresh.token = {slot.token[5:1], 1'b0};
    model_inserted(RING, fresh);
    return fresh;
  endfunction

  // Fills an empty, unreserved slot with a passing flit while a core reset
  // release is under way
  function automatic slot_t release_slot(slot_t slot);
    slot_t fresh;
    if (release_fill[RING] == 0) return slot;
    release_fill[RING]--;
    if (slot.valid || slot.token[2]) return slot;
    if ((is_x_ring(RING) ? x_size() : y_size()) < 2) return slot;
    fresh       = new_flit(0, slot.token[1] || int'($urandom_range(99)) < pass_reply_percent[RING]);
    fresh.token = {slot.token[5:1], 1'b0};
    model_inserted(RING, fresh);
    return fresh;
  endfunction

  // ==========================================================================
  // Slot checks
  // ==========================================================================

  function automatic void lose(slot_t slot);
    if (!slot.valid) return;
    entry_cycle.delete(flit_id(slot.flit));
    node_flits.delete(flit_id(slot.flit));
    drop(flit_id(slot.flit));
  endfunction

  // Bench copy of the credit hold of each destination. A candidate refused
  // while no hold is active is held. When the held flit is extracted, the
  // nearer of the next two slots that was refused for the same destination
  // takes the hold over.
  function automatic void follow_holds(slot_t entered, bit candidate, bit refused);
    string       name = $sformatf("ring %s", ring_name(RING));
    int          destination = candidate ? stop_destination(RING, entered.flit) : DEST_NONE;
    int unsigned id = flit_id(entered.flit);
    bit          mine;

    for (int index = 0; index < 3; index++) begin
      mine = candidate && destination == index;

      // Hand-off window behind an extracted held flit
      if (handoff_left[index] > 0) begin
        handoff_left[index]--;
        if (mine && refused) begin
          held_flit[index]     = id;
          held_misses[index]   = 0;
          handoff_left[index]  = 0;
          hold_handoffs[RING]++;
        end else if (handoff_left[index] == 0) begin
          hold_active[index] = 0;
        end
        continue;
      end
      if (!mine) continue;

      if (hold_active[index] && id == held_flit[index]) begin
        if (!refused) begin
          handoff_left[index] = 2;
        end else begin
          held_misses[index]++;
          if (hold_check[RING] && held_misses[index] > hold_misses_allowed[RING])
            error($sformatf("%s held flit %0d passed its stop %0d times after it was held, %0d allowed", name, id,
                            held_misses[index], hold_misses_allowed[RING]));
        end
      end else if (refused && !hold_active[index]) begin
        hold_active[index] = 1;
        held_flit[index]   = id;
        held_misses[index] = 0;
        hold_started[RING] = now - 5;
      end
    end
  endfunction

  // Compares the slot that left the stop with the one that entered it five
  // cycles earlier (four register stages behind the input register).
  function automatic void check_slot(slot_t entered, slot_t left, bit forced, bit lost, int state);
    string name = $sformatf("ring %s", ring_name(RING));
    int    coordinate = stop_coordinate(RING);
    bit    candidate;
    bit    inserted = 0;
    bit    own_in;
    bit    reply_kind;
    bit    released;

    if (insert_stale[RING]) begin
      own_insert[0]      = -1;
      own_insert[1]      = -1;
      insert_stale[RING] = 0;
    end

    // Reset
    if (forced) begin
      if (left != '0) error($sformatf("%s output not empty during core reset", name));
      lose(entered);
      clear_holds();
      return;
    end
    if (lost) begin
      if (left.valid || left.slot_class != 0 || left.token != 0)
        error($sformatf("%s output carries a slot that arrived during core reset", name));
      lose(entered);
      return;
    end

    if (now == freed_return) begin
      freed_entered[RING] = entered;
      freed_left[RING]    = left;
      freed_seen[RING]    = cycle;
    end

    if (placed[RING].exists(now - 5)) begin
      placed_in[RING][now - 5]    = entered;
      placed_out[RING][now - 5]   = left;
      placed_quiet[RING][now - 5] = now - 5 - last_open_in[RING];
    end
    if (!entered.valid || entered.token[1]) last_open_in[RING] = now - 5;

    if (!left.valid && (left.slot_class != 0 || left.token[0]))
      error($sformatf("%s empty slot with class %0d token %02h", name, left.slot_class, left.token));

    // Bench self-check: a flit for this stop comes back after exactly one lap
    if (entered.valid && for_dut(entered.flit)) begin
      if (entry_cycle.exists(flit_id(entered.flit)) && now - 5 - entry_cycle[flit_id(entered.flit)] != lap[RING])
        error($sformatf("%s bench lap of %0d cycles, set to %0d", name, now - 5 - entry_cycle[flit_id(entered.flit)], lap[RING]));
      entry_cycle[flit_id(entered.flit)] = now - 5;
    end

    if (state != NODE_ENABLED) clear_holds();

    // Disabled node: every slot passes unchanged, except that the stop
    // releases its own reservations
    own_in     = entered.token[2] && int'(entered.token[5:3]) == coordinate;
    reply_kind = entered.token[1];
    if (state == NODE_DISABLED) begin
      released = own_in && !left.token[2] && left.token[1:0] == entered.token[1:0] &&
                 (left.token[5:3] == entered.token[5:3] || left.token[5:3] == 0);
      if (left.valid != entered.valid || (left.token != entered.token && !released) ||
          (entered.valid && (left.slot_class != entered.slot_class || left.flit != entered.flit)))
        error($sformatf("%s slot changed by a disabled node (in %0d/%02h, out %0d/%02h)", name,
                        entered.valid, entered.token, left.valid, left.token));
      if (released) begin
        if (own_reservations[RING][reply_kind] > 0) own_reservations[RING][reply_kind]--;
      end else if (own_in && own_reservations[RING][reply_kind] > 0) begin
        error($sformatf("%s %s reservation of this stop passed it while disabled and was not released", name,
                        class_name(reply_kind)));
      end
      if (entered.token[1]) last_mark_in = now - 5;
      if (left.token[1]) last_mark_out[RING] = cycle;
      return;
    end

    // Flit in the slot
    candidate = entered.valid && for_dut(entered.flit);
    if (entered.valid) begin
      if (left.valid && flit_id(left.flit) == flit_id(entered.flit)) begin
        if (left.flit != entered.flit || left.slot_class != entered.slot_class)
          error($sformatf("%s flit %0d changed while passing", name, flit_id(entered.flit)));
        if (state == NODE_ENABLED && left.token[0] != (entered.token[0] | candidate))
          error($sformatf("%s flit %0d retry %0d, expected %0d", name, flit_id(entered.flit), left.token[0],
                          entered.token[0] | candidate));
        if (left.token[0] < entered.token[0])
          error($sformatf("%s flit %0d lost its retry bit", name, flit_id(entered.flit)));
        // Around an enable change a candidate that the stop marks or reserves
        // was handled by an enabled stop, so it must carry retry as well
        if (state == NODE_CHANGING && candidate && !left.token[0] &&
            ((left.token[2] && !entered.token[2]) || (left.token[1] && !entered.token[1])))
          error($sformatf("%s flit %0d left with token %02h (in %02h) but without retry: slot handled with both values of the enable",
                          name, flit_id(entered.flit), left.token, entered.token));
        if (candidate) begin
          candidate_passes[RING]++;
          if (watched_passes.exists(flit_id(entered.flit))) watched_passes[flit_id(entered.flit)]++;
        end
      end else begin
        if (!candidate)
          error($sformatf("%s flit %0d extracted by a stop that is not its destination", name, flit_id(entered.flit)));
        else begin
          node_flits.delete(flit_id(entered.flit));
          entry_cycle.delete(flit_id(entered.flit));
          dut_extracted(RING, entered);
        end
        inserted = left.valid;
      end
    end else begin
      inserted = left.valid;
    end
    if (state == NODE_ENABLED) follow_holds(entered, candidate, candidate && !extracted_here(entered, left));

    // Insertion rules
    own_in = entered.token[2] && int'(entered.token[5:3]) == coordinate;
    if (inserted) begin
      if (left.token[0]) error($sformatf("%s inserted flit with retry set", name));
      if (entered.token[2] && !own_in)
        error($sformatf("%s flit %0d inserted into the reservation of stop %0d", name, flit_id(left.flit),
                        entered.token[5:3]));
      if ((entered.token[1] || left.token[1]) && !left.slot_class[0])
        error($sformatf("%s request %0d inserted into the reply slot", name, flit_id(left.flit)));
      if (!left.slot_class[0] && !reply_slot_passed[RING] && state == NODE_ENABLED)
        error($sformatf("%s request %0d inserted before a reply slot passed the stop", name, flit_id(left.flit)));
      if (own_in) begin
        if (left.token[2]) error($sformatf("%s flit %0d inserted into the stop's own reservation, which it kept", name,
                                           flit_id(left.flit)));
        if (left.slot_class[0] != entered.token[1])
          error($sformatf("%s reserved slot took class %0d", name, left.slot_class[0]));
      end
      own_insert[left.slot_class[0]] = now;
      dut_inserted(RING, left);
    end

    // Reply-slot mark, also after an enable only when no mark has passed for
    // a lap, so that a ring keeps one reply slot
    if (entered.token[1] && !left.token[1]) error($sformatf("%s reply-slot mark removed", name));
    if (!entered.token[1] && left.token[1]) begin
      dut_marks[RING]++;
      if (coordinate != 0)
        error($sformatf("%s reply slot marked by a stop at coordinate %0d", name, coordinate));
      else if (now - 5 - last_mark_in < lap[RING])
        error($sformatf("%s extra reply slot marked %0d cycles after the last mark passed", name, now - 5 - last_mark_in));
    end
    if (entered.token[1]) last_mark_in = now - 5;
    if (left.token[1]) reply_slot_passed[RING] = 1;
    if (left.token[1]) last_mark_out[RING] = cycle;

    // Reservations
    reply_kind = left.token[1];
    if (left.token[2] && int'(left.token[5:3]) == coordinate) own_reserved_out[RING][reply_kind] = cycle;
    if (entered.token[2] && !own_in) begin
      if (left.token[5:2] != entered.token[5:2])
        error($sformatf("%s reservation of stop %0d changed to %02h", name, entered.token[5:3], left.token));
    end else if (own_in) begin
      if (left.token[2] && int'(left.token[5:3]) != coordinate)
        error($sformatf("%s own reservation changed owner", name));
      if (!left.token[2] && own_reservations[RING][reply_kind] > 0) own_reservations[RING][reply_kind]--;
    end else if (left.token[2]) begin
      if (int'(left.token[5:3]) != coordinate)
        error($sformatf("%s reservation placed with owner %0d", name, left.token[5:3]));
      if (strict_reservations[RING] && own_reservations[RING][reply_kind] > 0)
        error($sformatf("%s second %s reservation placed while the first is on the ring", name,
                        class_name(reply_kind)));
      own_reservations[RING][reply_kind]++;
      dut_reservations[RING]++;
      dut_class_reservations[RING][reply_kind]++;
      if (own_insert[reply_kind] >= 0) begin
        reserve_delays[RING][reply_kind].push_back(int'(now - own_insert[reply_kind]));
        reserve_exact[RING][reply_kind].push_back(previous_eligible[reply_kind]);
      end
      own_insert[reply_kind] = -1;
    end

    // A slot passed over for a reservation delays the mark, so a delay
    // counts as exact only when the slot before the marked one was eligible
    previous_eligible[0] = !entered.token[1] && !entered.token[2];
    previous_eligible[1] = entered.token[1] && !entered.token[2];
  endfunction

  function automatic string class_name(bit reply);
    return reply ? "reply" : "request";
  endfunction

  function automatic bit extracted_here(slot_t entered, slot_t left);
    return !(left.valid && flit_id(left.flit) == flit_id(entered.flit));
  endfunction

  // ==========================================================================
  // Ring loop
  // ==========================================================================

  always @(posedge clk) begin
    slot_t left;
    slot_t entering;
    int    index;
    int    state;
    bit    lost;

    index = int'(now % 8);
    lost  = 0;

    left.valid      = ring_out_valid;
    left.slot_class = ring_out_class;
    left.token      = ring_out_token;
    left.flit       = ring_out_flit;

    sent_reset[index] = reset_active;
    sent_state[index] = node_state;

    if (now >= 6) begin
      state = sent_state[index];
      for (int back = 1; back <= 5; back++) begin
        if (sent_reset[(now - back) % 8]) lost = 1;
        if (sent_state[(now - back) % 8] != state) state = NODE_CHANGING;
      end
      check_slot(sent[(now - 5) % 8], left, reset_active, lost, state);
    end

    entering = other_stops(left);
    loop_slots.push_back(entering);
    while (loop_slots.size() < lap[RING] - 5) loop_slots.push_front('0);
    while (loop_slots.size() > lap[RING] - 5) lose(loop_slots.pop_front());
    drive = release_slot(loop_slots.pop_front());
    sent[(now + 1) % 8] = drive;
    node_inflight[RING] = node_flits.size();
    now++;
  end

  // Inputs change on the falling edge, away from the stop's sampling edge
  always @(negedge clk) begin
    ring_in_valid <= drive.valid;
    ring_in_class <= drive.slot_class;
    ring_in_token <= drive.token;
    ring_in_flit  <= drive.flit;
  end

endmodule
