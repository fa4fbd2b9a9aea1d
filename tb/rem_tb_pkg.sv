// Moray-REM testbench reference
package rem_tb_pkg;

  localparam int CLUSTERS = 4;
  localparam int BANKS = 4;
  localparam int MAX_CELLS = 288;
  localparam int BANK_ENTRIES = 128;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_PACKET_NUMBER = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h52454D01;

  localparam int QUANT_ONE = 0;
  localparam int QUANT_OPTIONAL = 1;
  localparam int QUANT_STAR = 2;
  localparam int QUANT_PLUS = 3;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_REPORT = 1;
  localparam int ACTION_PREFIX = 2;
  localparam int ACTION_SUFFIX = 3;

  localparam int STATUS_THIRD_HIT_DROPS = 0;
  localparam int STATUS_QUEUE_DROPS = 1;
  localparam int STATUS_CHECK_ERRORS = 2;
  localparam int STATUS_CELLS = 3;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic [15:0] user;
  } beat_t;

  // Address helpers
  function automatic logic [15:0] cell_addr(int cluster, int index);
    return 16'(32'h4000 + 32'h1000 * cluster + 4 * index);
  endfunction

  function automatic logic [15:0] status_addr(int cluster, int index);
    return 16'(32'h4000 + 32'h1000 * cluster + 32'h600 + 4 * index);
  endfunction

  function automatic logic [15:0] class_addr(int cluster, int value);
    return 16'(32'h4000 + 32'h1000 * cluster + 32'h800 + 4 * value);
  endfunction

  function automatic logic [15:0] action_addr(int cluster, int index);
    return 16'(32'h4000 + 32'h1000 * cluster + 32'hC00 + 4 * index);
  endfunction

  function automatic logic [15:0] bounds_addr(int bank, int entry);
    return 16'(32'h2000 + 32'h200 * bank + 4 * entry);
  endfunction

  function automatic logic [31:0] cell_word(int character, bit is_class, int quant, bit start, bit last, bit enable,
                                             bit suffix = 0, bit hold = 0);
    logic [31:0] word;
    word = '0;
    word[7:0] = 8'(character);
    word[8] = is_class;
    word[10:9] = 2'(quant);
    word[11] = start;
    word[12] = last;
    word[13] = enable;
    word[14] = suffix;
    word[15] = hold;
    return word;
  endfunction

  function automatic logic [31:0] action_word(int code, int counter, int rule);
    logic [31:0] word;
    word = '0;
    word[15:0] = 16'(rule);
    word[24:16] = 9'(counter);
    word[27:25] = 3'(code);
    return word;
  endfunction

  function automatic logic [31:0] bounds_word(int minimum, int maximum);
    return {1'b0, 15'(maximum), 1'b0, 15'(minimum)};
  endfunction

  function automatic logic [47:0] report_word(int flow, int rule, int offset);
    return {16'(flow), 16'(rule), 16'(offset)};
  endfunction

  typedef int int_queue_t[$];

  // Behavioural model of the slice, byte by byte, without drops or timing
  class rem_model;
    int cells_per_cluster;
    logic [15:0] cell_config[CLUSTERS][MAX_CELLS];
    bit state[CLUSTERS][MAX_CELLS];
    logic [31:0] class_vector[CLUSTERS][256];
    logic [27:0] action[CLUSTERS][256];
    bit action_bad[CLUSTERS][256];
    int bound_min[BANKS][BANK_ENTRIES];
    int bound_max[BANKS][BANK_ENTRIES];
    bit position_valid[BANKS][BANK_ENTRIES];
    logic [30:0] position_packet[BANKS][BANK_ENTRIES];
    logic [15:0] position_oldest[BANKS][BANK_ENTRIES];
    logic [15:0] position_newest[BANKS][BANK_ENTRIES];
    bit inject;
    logic [31:0] packet_counter;
    int check_errors[CLUSTERS];
    int third_hit_drops[CLUSTERS];
    int hits;
    int max_hits_per_byte;

    bit in_packet;
    bit packet_has_byte;
    logic [15:0] flow;
    logic [31:0] packet;
    logic [15:0] offset;

    logic [47:0] reports[$];

    function new(int cells);
      cells_per_cluster = cells;
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int i = 0; i < MAX_CELLS; i++) begin
          cell_config[c][i] = '0;
          state[c][i] = 0;
        end
        for (int a = 0; a < 256; a++) begin
          class_vector[c][a] = '0;
          action[c][a] = '0;
          action_bad[c][a] = 0;
        end
        check_errors[c] = 0;
        third_hit_drops[c] = 0;
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < BANK_ENTRIES; e++) begin
          bound_min[b][e] = 0;
          bound_max[b][e] = 0;
        end
      end
      clear_positions();
      inject = 0;
      packet_counter = '0;
      hits = 0;
      max_hits_per_byte = 0;
      in_packet = 0;
      packet_has_byte = 0;
      flow = '0;
      packet = '0;
      offset = '0;
    endfunction

    function void clear_positions();
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < BANK_ENTRIES; e++) begin
          position_valid[b][e] = 0;
          position_packet[b][e] = '0;
          position_oldest[b][e] = '0;
          position_newest[b][e] = '0;
        end
      end
    endfunction

    // Core reset: states, enables, positions and counters
    function void core_reset();
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int i = 0; i < MAX_CELLS; i++) begin
          state[c][i] = 0;
          cell_config[c][i][13] = 1'b0;
        end
        check_errors[c] = 0;
        third_hit_drops[c] = 0;
      end
      clear_positions();
      packet_counter = '0;
      in_packet = 0;
      packet_has_byte = 0;
    endfunction

    // APB reset clears the injection flag only
    function void apb_reset();
      inject = 0;
    endfunction

    // Invalidate entries at least 2^30 packets behind the counter
    function void scrub();
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < BANK_ENTRIES; e++) begin
          logic [30:0] distance;
          distance = packet_counter[30:0] - position_packet[b][e];
          if (distance[30]) position_valid[b][e] = 0;
        end
      end
    endfunction

    function void apb_write(logic [15:0] address, logic [31:0] data);
      int offset_in_cluster;
      int c;
      if (address == ADDR_CONTROL) begin
        inject = data[1];
        if (data[0]) clear_positions();
      end else if (address == ADDR_PACKET_NUMBER) begin
        packet_counter = data;
      end else if (address >= 16'h2000 && address < 16'h2800) begin
        bound_min[(address - 16'h2000) >> 9][(address >> 2) & 127] = int'(data[14:0]);
        bound_max[(address - 16'h2000) >> 9][(address >> 2) & 127] = int'(data[30:16]);
      end else if (address >= 16'h4000 && address < 16'h8000) begin
        c = (address - 16'h4000) >> 12;
        offset_in_cluster = address & 16'h0FFC;
        if (offset_in_cluster < 16'h600) begin
          if ((offset_in_cluster >> 2) < cells_per_cluster) begin
            cell_config[c][offset_in_cluster >> 2] = data[15:0];
            state[c][offset_in_cluster >> 2] = 0;
          end
        end else if (offset_in_cluster >= 16'h600 && offset_in_cluster < 16'h60C) begin
          if (((offset_in_cluster - 16'h600) >> 2) == STATUS_CHECK_ERRORS) check_errors[c] = 0;
          if (((offset_in_cluster - 16'h600) >> 2) == STATUS_THIRD_HIT_DROPS) third_hit_drops[c] = 0;
        end else if (offset_in_cluster >= 16'h800 && offset_in_cluster < 16'hC00) begin
          class_vector[c][(offset_in_cluster - 16'h800) >> 2] = data;
        end else if (offset_in_cluster >= 16'hC00) begin
          action[c][(offset_in_cluster - 16'hC00) >> 2] = data[27:0];
          action_bad[c][(offset_in_cluster - 16'hC00) >> 2] = inject;
        end
      end
    endfunction

    function bit cell_enabled(int c, int i);
      if (i < 0) return 0;
      return cell_config[c][i][13];
    endfunction

    function bit cell_skip(int c, int i);
      if (i < 0) return 0;
      return cell_config[c][i][13] && (cell_config[c][i][10:9] == QUANT_OPTIONAL || cell_config[c][i][10:9] == QUANT_STAR);
    endfunction

    function bit cell_start(int c, int i);
      if (i < 0) return 0;
      return cell_config[c][i][11];
    endfunction

    function bit previous_state(int c, int i, bit sop);
      if (i < 0 || sop) return 0;
      return state[c][i];
    endfunction

    function bit byte_match(int c, int i, logic [7:0] value);
      if (cell_config[c][i][8]) return class_vector[c][value][cell_config[c][i][4:0]];
      return cell_config[c][i][7:0] == value;
    endfunction

    // One kept byte through every cluster
    function void step(logic [7:0] value, bit sop);
      bit next_state[MAX_CELLS];
      int_queue_t hit_cells;
      for (int c = 0; c < CLUSTERS; c++) begin
        hit_cells.delete();
        for (int i = 0; i < cells_per_cluster; i++) begin
          bit enabled;
          bit self_loop;
          enabled = cell_start(c, i) | previous_state(c, i - 1, sop) |
                    (cell_skip(c, i - 1) & (cell_start(c, i - 1) | previous_state(c, i - 2, sop) |
                    (cell_skip(c, i - 2) & (cell_start(c, i - 2) | previous_state(c, i - 3, sop) |
                    (cell_skip(c, i - 3) & (cell_start(c, i - 3) | previous_state(c, i - 4, sop)))))));
          self_loop = cell_config[c][i][10:9] == QUANT_STAR || cell_config[c][i][10:9] == QUANT_PLUS;
          next_state[i] = cell_enabled(c, i) & byte_match(c, i, value) &
                          (enabled | (self_loop & previous_state(c, i, sop)));
          if (next_state[i] && cell_config[c][i][12]) hit_cells.push_back(i);
        end
        for (int i = 0; i < cells_per_cluster; i++) state[c][i] = next_state[i];
        if (hit_cells.size() > max_hits_per_byte) max_hits_per_byte = hit_cells.size();
        hits += hit_cells.size();

        // Keep the first two hits that the array writes
        hit_cells = write_order(c, hit_cells);
        while (hit_cells.size() > 2) begin
          void'(hit_cells.pop_back());
          third_hit_drops[c]++;
        end

        // Resolve them in the order they leave, a suffix ahead of the others of its group
        if (hit_cells.size() == 2 && leave_key(c, hit_cells[1]) < leave_key(c, hit_cells[0])) begin
          int first;
          first = hit_cells[0];
          hit_cells[0] = hit_cells[1];
          hit_cells[1] = first;
        end
        foreach (hit_cells[h]) begin
          int index;
          index = hit_cells[h] % 256;
          if (action_bad[c][index]) check_errors[c]++;
          else do_action(c, index);
        end
      end
    endfunction

    function bit suffix_end(int c, int i);
      return cell_config[c][i][13] && cell_config[c][i][12] && cell_config[c][i][14];
    endfunction

    // Group by group, the suffix end cells of a group ahead of its other end cells
    function int_queue_t write_order(int c, int_queue_t cells);
      int_queue_t ordered;
      for (int g = 0; g < cells_per_cluster / 8; g++) begin
        foreach (cells[h]) if (cells[h] / 8 == g && cell_config[c][cells[h]][14]) ordered.push_back(cells[h]);
        foreach (cells[h]) if (cells[h] / 8 == g && !cell_config[c][cells[h]][14]) ordered.push_back(cells[h]);
      end
      return ordered;
    endfunction

    // A held hit leaves from the next later group with a suffix end cell
    function int leave_key(int c, int i);
      int group;
      bit suffix;
      group = i / 8;
      suffix = cell_config[c][i][14];
      if (cell_config[c][i][15] && !suffix) begin
        group = cells_per_cluster / 8;
        for (int j = (i / 8 + 1) * 8; j < cells_per_cluster; j++) begin
          if (suffix_end(c, j)) begin
            group = j / 8;
            break;
          end
        end
      end
      return group * 1024 + (suffix ? 0 : 512) + i;
    endfunction

    function void do_action(int c, int index);
      int code;
      int bank;
      int entry;
      logic [15:0] rule;
      logic [15:0] distance_oldest;
      logic [15:0] distance_newest;
      code = int'(action[c][index][27:25]);
      rule = action[c][index][15:0];
      bank = int'(action[c][index][24:23]);
      entry = int'(action[c][index][22:16]);
      case (code)
        ACTION_REPORT: reports.push_back({flow, rule, offset});
        ACTION_PREFIX: begin
          if (position_valid[bank][entry] && position_packet[bank][entry] == packet[30:0]) begin
            position_newest[bank][entry] = offset;
          end else begin
            position_valid[bank][entry] = 1;
            position_packet[bank][entry] = packet[30:0];
            position_oldest[bank][entry] = offset;
            position_newest[bank][entry] = offset;
          end
        end
        ACTION_SUFFIX: begin
          distance_oldest = offset - position_oldest[bank][entry];
          distance_newest = offset - position_newest[bank][entry];
          if (position_valid[bank][entry] && position_packet[bank][entry] == packet[30:0] &&
              ((int'(distance_oldest) >= bound_min[bank][entry] && int'(distance_oldest) <= bound_max[bank][entry]) ||
               (int'(distance_newest) >= bound_min[bank][entry] && int'(distance_newest) <= bound_max[bank][entry])))
            reports.push_back({flow, rule, offset});
        end
        default: ;
      endcase
    endfunction

    // One accepted beat
    function void beat(beat_t b);
      if (!in_packet) begin
        in_packet = 1;
        packet_has_byte = 0;
        flow = b.user;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (b.keep[lane]) begin
          bit sop;
          sop = !packet_has_byte;
          if (sop) begin
            packet_has_byte = 1;
            packet = packet_counter;
            packet_counter++;
            offset = '0;
          end else begin
            offset++;
          end
          step(b.data[8*lane +: 8], sop);
        end
      end
      if (b.last) in_packet = 0;
    endfunction
  endclass

endpackage
