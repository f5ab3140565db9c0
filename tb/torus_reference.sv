// ============================================================================
// torus_reference.sv
// Reference model of the torus interface
// ============================================================================

`timescale 1ns/1ps

package torus_reference;

  // ==========================================================================
  // Rings, slots and stop destinations
  // ==========================================================================

  localparam int RING_XP = 0;
  localparam int RING_XM = 1;
  localparam int RING_YP = 2;
  localparam int RING_YM = 3;

  localparam int DEST_NONE  = -1;
  localparam int DEST_EJECT = 0;
  localparam int DEST_PLUS  = 1;
  localparam int DEST_MINUS = 2;

  typedef struct packed {
    logic         valid;
    logic [1:0]   slot_class;
    logic [5:0]   token;
    logic [239:0] flit;
  } slot_t;

  function automatic string ring_name(int ring);
    case (ring)
      RING_XP: return "X+";
      RING_XM: return "X-";
      RING_YP: return "Y+";
      default: return "Y-";
    endcase
  endfunction

  function automatic bit is_x_ring(int ring);
    return ring == RING_XP || ring == RING_XM;
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] ADDR_ID            = 12'h000;
  localparam bit [11:0] ADDR_CTRL          = 12'h004;
  localparam bit [11:0] ADDR_STATUS        = 12'h008;
  localparam bit [11:0] ADDR_NODE          = 12'h010;
  localparam bit [11:0] ADDR_RING_LEN      = 12'h014;
  localparam bit [11:0] ADDR_STARVE        = 12'h018;
  localparam bit [11:0] ADDR_SHARE         = 12'h020;
  localparam bit [11:0] ADDR_INJ_SHARE_LO  = 12'h040;
  localparam bit [11:0] ADDR_INJ_SHARE_HI  = 12'h044;
  localparam bit [11:0] ADDR_EJ_SHARE_LO   = 12'h048;
  localparam bit [11:0] ADDR_EJ_SHARE_HI   = 12'h04C;
  localparam bit [11:0] ADDR_ECC_INJECT    = 12'h050;
  localparam bit [11:0] ADDR_CNT_CORRECTED = 12'h060;
  localparam bit [11:0] ADDR_CNT_POISONED  = 12'h064;
  localparam bit [11:0] ADDR_CNT_DISCARDED = 12'h068;
  localparam bit [11:0] ADDR_CNT_UNROUTED  = 12'h06C;
  localparam bit [11:0] ADDR_TABLE         = 12'h400;

  localparam bit [31:0] ID_VALUE = 32'h4352_0100;

  localparam int BUFFER_INJECTION = 4;
  localparam int BUFFER_EJECTION  = 5;

  bit [31:0] image [1024];

  // Set by the tests while the node holds flits (STATUS.idle low)
  bit        node_busy;

  function automatic int word_index(bit [11:0] address);
    return int'(address[11:2]);
  endfunction

  function automatic bit is_table(bit [11:0] address);
    return address >= ADDR_TABLE && address < ADDR_TABLE + 12'h100;
  endfunction

  function automatic bit is_counter(bit [11:0] address);
    return address >= ADDR_CNT_CORRECTED && address <= ADDR_CNT_UNROUTED;
  endfunction

  function automatic bit is_share(bit [11:0] address);
    return address >= ADDR_SHARE && address <= ADDR_EJ_SHARE_HI;
  endfunction

  // Registers that only take writes while the node is disabled
  function automatic bit is_guarded(bit [11:0] address);
    return address == ADDR_NODE || address == ADDR_RING_LEN || address == ADDR_STARVE || is_share(address);
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    if (is_table(address) || is_counter(address) || is_share(address)) return 1;
    case (address)
      ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_NODE, ADDR_RING_LEN, ADDR_STARVE, ADDR_ECC_INJECT: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit [31:0] writable_mask(bit [11:0] address);
    if (is_table(address)) return 32'h8000_0377;
    if (address >= ADDR_SHARE && address < ADDR_INJ_SHARE_LO) return address[2] ? 32'h0000_7F7F : 32'h7F7F_7F7F;
    case (address)
      ADDR_CTRL:         return 32'h0000_01F1;
      ADDR_NODE:         return 32'h00FF_773F;
      ADDR_RING_LEN:     return 32'h0000_FFFF;
      ADDR_STARVE:       return 32'h0000_03FF;
      ADDR_INJ_SHARE_LO: return 32'h7F7F_7F7F;
      ADDR_INJ_SHARE_HI: return 32'h7F7F_7F7F;
      ADDR_EJ_SHARE_LO:  return 32'hFFFF_FFFF;
      ADDR_EJ_SHARE_HI:  return 32'hFFFF_FFFF;
      ADDR_ECC_INJECT:   return 32'h0000_0037;
      default:           return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(bit [11:0] address);
    if (address >= ADDR_SHARE && address < ADDR_INJ_SHARE_LO) return address[2] ? 32'h0000_0808 : 32'h0808_1010;
    case (address)
      ADDR_ID:           return ID_VALUE;
      ADDR_NODE:         return 32'h0088_0000;
      ADDR_RING_LEN:     return 32'h0000_2828;
      ADDR_STARVE:       return 32'h0000_0040;
      ADDR_INJ_SHARE_LO: return 32'h0808_0808;
      ADDR_INJ_SHARE_HI: return 32'h0808_0808;
      ADDR_EJ_SHARE_LO:  return 32'h1010_1010;
      ADDR_EJ_SHARE_HI:  return 32'h1010_1010;
      default:           return 32'h0;
    endcase
  endfunction

  function automatic void reset_registers();
    node_busy = 0;
    for (int index = 0; index < 1024; index++)
      image[index] = reset_value(12'(index * 4));
  endfunction

  // ==========================================================================
  // Configuration fields
  // ==========================================================================

  function automatic bit enabled();
    return image[word_index(ADDR_CTRL)][0];
  endfunction

  function automatic bit [5:0] node_id();
    return image[word_index(ADDR_NODE)][5:0];
  endfunction

  function automatic int node_x();
    return int'(image[word_index(ADDR_NODE)][10:8]);
  endfunction

  function automatic int node_y();
    return int'(image[word_index(ADDR_NODE)][14:12]);
  endfunction

  function automatic int x_size();
    return int'(image[word_index(ADDR_NODE)][19:16]);
  endfunction

  function automatic int y_size();
    return int'(image[word_index(ADDR_NODE)][23:20]);
  endfunction

  function automatic int ring_length(int ring);
    bit [31:0] value = image[word_index(ADDR_RING_LEN)];
    return is_x_ring(ring) ? int'(value[7:0]) : int'(value[15:8]);
  endfunction

  function automatic int starve_limit();
    return int'(image[word_index(ADDR_STARVE)][9:0]);
  endfunction

  function automatic int stop_share(int stop, int region);
    bit [31:0] value = image[word_index(ADDR_SHARE + 12'(8 * stop + (region >= 4 ? 4 : 0)))];
    return int'(value[8 * (region % 4) +: 7]);
  endfunction

  function automatic int inject_share(int region);
    bit [31:0] value = image[word_index(region >= 4 ? ADDR_INJ_SHARE_HI : ADDR_INJ_SHARE_LO)];
    return int'(value[8 * (region % 4) +: 7]);
  endfunction

  function automatic int eject_share(int region);
    bit [31:0] value = image[word_index(region >= 4 ? ADDR_EJ_SHARE_HI : ADDR_EJ_SHARE_LO)];
    return int'(value[8 * (region % 4) +: 8]);
  endfunction

  function automatic bit shares_fit();
    int total;
    for (int stop = 0; stop < 4; stop++) begin
      total = 0;
      for (int region = 0; region < 6; region++) total += stop_share(stop, region);
      if (total > 64) return 0;
    end
    total = 0;
    for (int region = 0; region < 8; region++) total += inject_share(region);
    if (total > 64) return 0;
    total = 0;
    for (int region = 0; region < 8; region++) total += eject_share(region);
    return total <= 128;
  endfunction

  // Table entry as {valid, ydir, xdir, y, x}
  function automatic bit [8:0] table_entry(bit [5:0] node);
    bit [31:0] value = image[word_index(ADDR_TABLE + 12'(4 * node))];
    return {value[31], value[9], value[8], value[6:4], value[2:0]};
  endfunction

  function automatic bit [31:0] table_word(bit valid, int x, int y, bit xdir, bit ydir);
    return {valid, 21'b0, ydir, xdir, 1'b0, 3'(y), 1'b0, 3'(x)};
  endfunction

  // ==========================================================================
  // Register access prediction
  // ==========================================================================

  typedef struct {
    bit        error;
    bit        error_known;
    bit [31:0] read_value;
    bit [31:0] read_mask;
  } apb_answer_t;

  function automatic bit node_word_legal(bit [31:0] value);
    int xs = int'(value[19:16]);
    int ys = int'(value[23:20]);
    if (xs == 0 || xs > 8 || ys == 0 || ys > 8) return 0;
    return int'(value[10:8]) < xs && int'(value[14:12]) < ys;
  endfunction

  function automatic bit table_word_legal(bit [31:0] value);
    if (!value[31]) return 1;
    return int'(value[2:0]) < x_size() && int'(value[6:4]) < y_size();
  endfunction

  // Predicts the answer to one access and applies an accepted write. A CTRL
  // write that sets enable is predicted on the assumption that STATUS.idle is 1.
  function automatic apb_answer_t apb_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    apb_answer_t answer;
    bit [31:0]   lanes;
    bit [31:0]   merged;
    bit [31:0]   saved;
    int          index;

    address     = {address[11:2], 2'b00};
    index       = word_index(address);
    answer.error       = 0;
    answer.error_known = 1;
    answer.read_value  = 0;
    answer.read_mask  = 32'hFFFF_FFFF;

    if (!is_mapped(address)) begin
      answer.error = 1;
      return answer;
    end

    // Reads
    if (!write) begin
      answer.read_value = image[index];
      if (address == ADDR_STATUS) begin
        answer.read_value = {31'b0, enabled()};
        answer.read_mask  = 32'h0000_0001;
      end
      if (address == ADDR_ECC_INJECT) answer.read_mask = 32'hFFFF_FEFF;
      if (is_counter(address)) answer.read_mask = 32'h0;
      return answer;
    end

    // Writes
    for (int lane = 0; lane < 4; lane++) lanes[8 * lane +: 8] = {8{strobe[lane]}};
    merged = (image[index] & ~lanes) | (data & lanes);
    merged = merged & writable_mask(address);

    if (address == ADDR_ID || address == ADDR_STATUS || is_counter(address)) return answer;

    if (is_guarded(address) && (enabled() || node_busy)) begin
      answer.error = 1;
      return answer;
    end
    if (address == ADDR_NODE && !node_word_legal(merged)) begin
      answer.error = 1;
      return answer;
    end
    if (is_table(address) && !table_word_legal(merged)) begin
      answer.error = 1;
      return answer;
    end
    if (address == ADDR_CTRL && merged[0] && !enabled()) begin
      saved = image[index];
      image[index] = merged;
      if (!shares_fit()) begin
        image[index] = saved;
        answer.error = 1;
      end
      return answer;
    end

    image[index] = merged;
    return answer;
  endfunction

  // Applies a write that the design took against the prediction, so that one
  // wrong answer is reported once
  function automatic void force_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] lanes;
    int        index = word_index({address[11:2], 2'b00});
    for (int lane = 0; lane < 4; lane++) lanes[8 * lane +: 8] = {8{strobe[lane]}};
    image[index] = ((image[index] & ~lanes) | (data & lanes)) & writable_mask({address[11:2], 2'b00});
  endfunction

  // ==========================================================================
  // Routing
  // ==========================================================================

  function automatic int stop_coordinate(int ring);
    return is_x_ring(ring) ? node_x() : node_y();
  endfunction

  // Ring that the node port sends an agent flit to, or -1 for an invalid entry
  function automatic int agent_ring(bit [5:0] destination);
    bit [8:0] entry = table_entry(destination);
    if (!entry[8]) return -1;
    if (int'(entry[2:0]) != node_x()) return entry[6] ? RING_XM : RING_XP;
    return entry[7] ? RING_YM : RING_YP;
  endfunction

  // Header on the ring: table fields, agent index, poison flag in bit 0
  function automatic bit [15:0] ring_header(bit [15:0] agent_header, bit poison);
    bit [8:0] entry = table_entry(agent_header[5:0]);
    return {agent_header[15:14], entry[7], entry[6], entry[5:3], entry[2:0], 5'b0, poison};
  endfunction

  function automatic int stop_destination(int ring, bit [239:0] flit);
    if (is_x_ring(ring)) begin
      if (int'(flit[8:6]) != node_x()) return DEST_NONE;
      if (int'(flit[11:9]) == node_y()) return DEST_EJECT;
      return flit[13] ? DEST_MINUS : DEST_PLUS;
    end
    if (int'(flit[11:9]) != node_y()) return DEST_NONE;
    return DEST_EJECT;
  endfunction

  function automatic int turn_ring(int destination);
    return destination == DEST_MINUS ? RING_YM : RING_YP;
  endfunction

  function automatic bit [239:0] agent_view(bit [239:0] ring_flit);
    return {ring_flit[239:6], node_id()};
  endfunction

endpackage
