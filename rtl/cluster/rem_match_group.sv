// Match group of eight cells

module rem_match_group #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Arriving slot
  input  logic        arrive_valid,
  input  logic [1:0]  arrive_kind,
  input  logic        arrive_sop,
  input  logic [7:0]  arrive_byte,
  input  logic [31:0] arrive_class,
  input  logic [3:0]  arrive_carry,
  input  logic [1:0]  arrive_count,
  input  logic        arrive_hit0_valid,
  input  logic        arrive_hit0_held,
  input  logic [7:0]  arrive_hit0,
  input  logic        arrive_hit1_valid,
  input  logic        arrive_hit1_held,
  input  logic [7:0]  arrive_hit1,
  input  logic [15:0] arrive_offset,
  input  logic [47:0] arrive_context,

  // Last four cells of the group before
  input  logic [3:0]  previous_skip,
  input  logic [3:0]  previous_start,

  // Column copy of the configuration bus
  input  logic        config_cell,
  input  logic [8:0]  config_index,
  input  logic [15:0] config_data,

  // Eject
  input  logic        take,
  output logic        has_hit,
  output logic        kept_hit,
  output logic [7:0]  eject_hit,
  output logic [15:0] eject_offset,
  output logic [47:0] packet_context,

  // Leaving slot
  output logic        leave_valid,
  output logic [1:0]  leave_kind,
  output logic        leave_sop,
  output logic [7:0]  leave_byte,
  output logic [31:0] leave_class,
  output logic [3:0]  leave_carry,
  output logic [1:0]  leave_count,
  output logic        leave_hit0_valid,
  output logic        leave_hit0_held,
  output logic [7:0]  leave_hit0,
  output logic        leave_hit1_valid,
  output logic        leave_hit1_held,
  output logic [7:0]  leave_hit1,
  output logic [15:0] leave_offset,

  // Last four cells of this group
  output logic [3:0]  last_skip,
  output logic [3:0]  last_start,

  // Third-hit drops of the byte that left last cycle
  input  logic        next_is_byte,
  output logic [3:0]  drop_count,

  output logic        holds_byte,
  output logic        busy
);

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [4:0] HIT_BASE = 5'(GROUP % 32);

  // Slot register
  logic        slot_clk;
  logic        valid_q;
  logic [1:0]  kind_q;
  logic        sop_q;
  logic [7:0]  byte_q;
  logic [31:0] class_q;
  logic [3:0]  carry_q;
  logic [1:0]  count_q;
  logic        hit0_valid_q;
  logic        hit0_held_q;
  logic [7:0]  hit0_q;
  logic        hit1_valid_q;
  logic        hit1_held_q;
  logic [7:0]  hit1_q;
  logic [15:0] offset_q;

  // Context register
  logic        context_clk;
  logic [47:0] context_q;

  // Cells
  logic        state_clk;
  logic        is_byte;
  logic        group_write;
  logic        group_read;
  logic [7:0]  cell_write;
  logic [7:0]  state;
  logic [7:0]  next_state;
  logic [7:0]  skip;
  logic [7:0]  start;
  logic [7:0]  last;
  logic [7:0]  suffix;
  logic [7:0]  hold;
  logic [15:0] word [8];
  logic [7:0]  enabled;
  logic [11:0] state_ext;
  logic [7:0]  reach1;
  logic [7:0]  reach2;
  logic [7:0]  reach3;
  logic [11:0] skip_ext;
  logic [11:0] start_ext;
  logic [15:0] read_word;

  // Hit insertion
  typedef struct packed {
    logic       first_any;
    logic [2:0] first_cell;
    logic       second_any;
    logic [2:0] second_cell;
  } pick_t;

  logic [7:0]  hit;
  pick_t       suffix_pick;
  pick_t       other_pick;
  logic        first_any;
  logic        first_suffix;
  logic [2:0]  first_cell;
  logic        first_held;
  logic        second_any;
  logic [2:0]  second_cell;
  logic        second_held;
  logic        release_held;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        hit0_kept;
  logic        hit1_kept;
  logic        hit0_still_held;
  logic        hit1_still_held;

  // Drop count
  logic [1:0]  count_before_q;
  logic [3:0]  end_states;
  logic [4:0]  drop_total;
  logic [3:0]  drop_q;

  // Open the slot register for a valid slot arriving or leaving
  rem_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (arrive_valid | valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  // Load the slot, so a bubble clears valid
  always_ff @(posedge slot_clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      count_q <= 2'd0;
      hit0_valid_q <= 1'b0;
      hit1_valid_q <= 1'b0;
    end else begin
      valid_q <= arrive_valid;
      count_q <= arrive_count;
      hit0_valid_q <= arrive_hit0_valid;
      hit1_valid_q <= arrive_hit1_valid;
    end
  end

  always_ff @(posedge slot_clk) begin
    kind_q <= arrive_kind;
    sop_q <= arrive_sop;
    byte_q <= arrive_byte;
    class_q <= arrive_class;
    carry_q <= arrive_carry;
    hit0_held_q <= arrive_hit0_held;
    hit0_q <= arrive_hit0;
    hit1_held_q <= arrive_hit1_held;
    hit1_q <= arrive_hit1;
    offset_q <= arrive_offset;
  end

  // Load the context when a packet starts in this group
  rem_clock_gate u_context_gate (
    .clk       (clk),
    .enable    ((arrive_valid & (arrive_kind == KIND_BYTE) & arrive_sop) | reset),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_q <= arrive_context;
  end

  assign packet_context = context_q;

  // Decode the held slot
  assign is_byte = valid_q & (kind_q == KIND_BYTE);
  assign group_write = valid_q & (kind_q == KIND_WRITE) & config_cell & (config_index[8:3] == 6'(GROUP));
  assign group_read = valid_q & (kind_q == KIND_READ) & config_cell & (config_index[8:3] == 6'(GROUP));

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      cell_write[j] = group_write & (config_index[2:0] == 3'(j));
    end
  end

  // Open the state registers for a byte or a cell write
  rem_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (is_byte | group_write | reset),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  // Resolve the epsilon path over up to three skippable cells
  assign state_ext = {state, carry_q} & {12{~sop_q}};
  assign skip_ext = {skip, previous_skip};
  assign start_ext = {start, previous_start};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      reach3[j] = skip_ext[j + 1] & (start_ext[j + 1] | state_ext[j]);
      reach2[j] = skip_ext[j + 2] & (start_ext[j + 2] | state_ext[j + 1] | reach3[j]);
      reach1[j] = skip_ext[j + 3] & (start_ext[j + 3] | state_ext[j + 2] | reach2[j]);
      enabled[j] = start_ext[j + 4] | state_ext[j + 3] | reach1[j];
    end
  end

  // Cells
  for (genvar j = 0; j < 8; j++) begin : g_cell
    rem_match_cell u_cell (
      .clk          (clk),
      .state_clk    (state_clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .write        (cell_write[j]),
      .write_data   (config_data),
      .is_byte      (is_byte),
      .sop          (sop_q),
      .data_byte    (byte_q),
      .class_vector (class_q),
      .enabled_in   (enabled[j]),
      .state        (state[j]),
      .next_state   (next_state[j]),
      .skip         (skip[j]),
      .start        (start[j]),
      .last         (last[j]),
      .suffix       (suffix[j]),
      .hold         (hold[j]),
      .config_word  (word[j])
    );
  end

  assign last_skip = skip[7:4];
  assign last_start = start[7:4];

  // Find the first two set bits of a vector of end cells
  function automatic pick_t first_two(input logic [7:0] cells);
    logic [7:0] below_any;
    logic [7:0] below_two;
    pick_t      pick;

    for (int j = 0; j < 8; j++) begin
      below_any[j] = 1'b0;
      below_two[j] = 1'b0;
      for (int a = 0; a < j; a++) begin
        below_any[j] = below_any[j] | cells[a];
        for (int b = a + 1; b < j; b++) begin
          below_two[j] = below_two[j] | (cells[a] & cells[b]);
        end
      end
    end

    pick = '0;
    pick.first_any = |cells;
    for (int j = 0; j < 8; j++) begin
      pick.first_cell = pick.first_cell | ({3{cells[j] & ~below_any[j]}} & 3'(j));
      pick.second_any = pick.second_any | (cells[j] & below_any[j] & ~below_two[j]);
      pick.second_cell = pick.second_cell | ({3{cells[j] & below_any[j] & ~below_two[j]}} & 3'(j));
    end
    return pick;
  endfunction

  // Order the matching end cells, suffix ends first
  assign hit = next_state & last & {8{is_byte}};
  assign suffix_pick = first_two(hit & suffix);
  assign other_pick = first_two(hit & ~suffix);

  assign first_suffix = suffix_pick.first_any;
  assign first_any = suffix_pick.first_any | other_pick.first_any;
  assign first_cell = first_suffix ? suffix_pick.first_cell : other_pick.first_cell;
  assign first_held = ~first_suffix & hold[other_pick.first_cell];

  always_comb begin
    if (suffix_pick.second_any) begin
      second_any = 1'b1;
      second_cell = suffix_pick.second_cell;
      second_held = 1'b0;
    end else if (suffix_pick.first_any) begin
      second_any = other_pick.first_any;
      second_cell = other_pick.first_cell;
      second_held = hold[other_pick.first_cell];
    end else begin
      second_any = other_pick.second_any;
      second_cell = other_pick.second_cell;
      second_held = hold[other_pick.second_cell];
    end
  end

  // Remove the field taken by the eject, the first one not held
  assign hit0_ready = hit0_valid_q & ~hit0_held_q;
  assign hit1_ready = hit1_valid_q & ~hit1_held_q;
  assign hit0_kept = hit0_valid_q & ~(take & hit0_ready);
  assign hit1_kept = hit1_valid_q & ~(take & ~hit0_ready);

  // Release the held fields in a group that ends a suffix rule
  assign release_held = |suffix;
  assign hit0_still_held = hit0_held_q & ~release_held;
  assign hit1_still_held = hit1_held_q & ~release_held;

  // Write new hits into the unused fields. A suffix hit pushes an earlier hit
  // that has not left into the second field. The push is decided on the valid
  // register and not on the eject, to keep the eject off these multiplexers,
  // and a field taken in this cycle moves with its valid bit cleared.
  always_comb begin
    leave_hit0_valid = hit0_kept;
    leave_hit0_held = hit0_still_held;
    leave_hit0 = hit0_q;
    leave_hit1_valid = hit1_kept;
    leave_hit1_held = hit1_still_held;
    leave_hit1 = hit1_q;
    leave_count = count_q;
    if (count_q == 2'd0) begin
      leave_hit0_valid = first_any;
      leave_hit0_held = first_held;
      leave_hit0 = {HIT_BASE, first_cell};
      leave_hit1_valid = second_any;
      leave_hit1_held = second_held;
      leave_hit1 = {HIT_BASE, second_cell};
      leave_count = {second_any, first_any & ~second_any};
    end else if ((count_q == 2'd1) & first_suffix & hit0_valid_q) begin
      leave_hit0_valid = 1'b1;
      leave_hit0_held = 1'b0;
      leave_hit0 = {HIT_BASE, first_cell};
      leave_hit1_valid = hit0_kept;
      leave_hit1_held = hit0_still_held;
      leave_hit1 = hit0_q;
      leave_count = 2'd2;
    end else if (count_q == 2'd1) begin
      leave_hit1_valid = first_any;
      leave_hit1_held = first_held;
      leave_hit1 = {HIT_BASE, first_cell};
      leave_count = first_any ? 2'd2 : 2'd1;
    end
  end

  // Return a cell word in the class field of a read slot
  always_comb begin
    read_word = 16'd0;
    for (int j = 0; j < 8; j++) begin
      if (group_read & (config_index[2:0] == 3'(j))) begin
        read_word = word[j];
      end
    end
  end

  // Pass the slot on
  assign leave_valid = valid_q;
  assign leave_kind = kind_q;
  assign leave_sop = sop_q;
  assign leave_byte = byte_q;
  assign leave_class = class_q | {16'd0, read_word};
  assign leave_carry = state[7:4];
  assign leave_offset = offset_q;

  // Offer the first field that is not held
  assign has_hit = hit0_ready | hit1_ready;
  assign eject_hit = hit0_ready ? hit0_q : hit1_q;
  assign eject_offset = offset_q;

  // Keep the count each byte arrived with
  always_ff @(posedge state_clk) begin
    count_before_q <= count_q;
  end

  // Count hits beyond the second one of the byte just processed
  assign end_states = 4'(state[0] & last[0])
                    + 4'(state[1] & last[1])
                    + 4'(state[2] & last[2])
                    + 4'(state[3] & last[3])
                    + 4'(state[4] & last[4])
                    + 4'(state[5] & last[5])
                    + 4'(state[6] & last[6])
                    + 4'(state[7] & last[7]);
  assign drop_total = 5'(end_states) + 5'(count_before_q);

  always_ff @(posedge clk) begin
    if (reset | ~next_is_byte | (drop_total < 5'd3)) begin
      drop_q <= 4'd0;
    end else begin
      drop_q <= 4'(drop_total - 5'd2);
    end
  end

  assign drop_count = drop_q;
  assign kept_hit = hit0_kept | hit1_kept;
  assign holds_byte = is_byte;
  assign busy = valid_q | (drop_q != 4'd0);

endmodule
