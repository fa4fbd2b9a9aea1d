// Match cluster

module rem_cluster #(
  parameter int CELLS_PER_CLUSTER = 192
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_active,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  // Slots
  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic        slot_sop,
  input  logic [7:0]  slot_byte,
  input  logic [15:0] slot_offset,
  input  logic [15:0] slot_flow,
  input  logic [31:0] slot_packet,
  input  logic [10:0] slot_cfg_addr,
  input  logic [33:0] slot_cfg_wdata,

  // Configuration answers
  output logic        cfg_rvalid,
  output logic [33:0] cfg_rdata,

  // Action requests
  output logic        hit_valid,
  input  logic        hit_ready,
  output logic [1:0]  hit_action,
  output logic [15:0] hit_rule,
  output logic [8:0]  hit_counter,
  output logic [15:0] hit_flow,
  output logic [31:0] hit_packet,
  output logic [15:0] hit_offset,
  output logic        hit_busy,
  output logic        hit_hiwater
);

  localparam int GROUPS = CELLS_PER_CLUSTER / 8;
  localparam int COLUMNS = (GROUPS + 7) / 8;

  localparam logic [1:0] KIND_BYTE = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Capture reset and the root-gate enable on the free-running clock. The
  // cluster therefore enters and leaves reset one cycle after its rst_n port.
  logic rst_n_q;
  logic active_q;
  logic reset;
  logic core_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    active_q <= clk_active;
  end

  assign reset = ~rst_n_q;

  // Gate the cluster clock, open throughout reset
  rem_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (active_q | reset),
    .scan_en   (scan_en),
    .gated_clk (core_clk)
  );

  // Input registers, loaded every cycle
  logic        input_valid_q;
  logic [1:0]  input_kind_q;
  logic        input_sop_q;
  logic [7:0]  input_byte_q;
  logic [15:0] input_offset_q;
  logic [47:0] input_context_q;
  logic [10:0] config_address_q;
  logic [33:0] config_wdata_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= slot_valid & (slot_kind != 2'd3);
    end
  end

  // Keep the configuration bus copy current, since the top holds it until the answer
  always_ff @(posedge core_clk) begin
    input_kind_q <= slot_kind;
    input_sop_q <= slot_sop;
    input_byte_q <= slot_byte;
    input_offset_q <= slot_offset;
    input_context_q <= {slot_flow, slot_packet};
    config_address_q <= slot_cfg_addr;
    config_wdata_q <= slot_cfg_wdata;
  end

  // Class table access at the head
  logic        input_config;
  logic        class_target;
  logic [31:0] class_data;
  logic        head_clk;
  logic        head_valid_q;
  logic [1:0]  head_kind_q;
  logic        head_sop_q;
  logic [7:0]  head_byte_q;
  logic [15:0] head_offset_q;
  logic        head_class_q;
  logic        head_context_clk;
  logic [47:0] head_context_q;

  assign input_config = input_valid_q & ((input_kind_q == KIND_WRITE) | (input_kind_q == KIND_READ));
  assign class_target = config_address_q[10:9] == 2'd1;

  rem_ram_class u_class_table (
    .clk        (core_clk),
    .enable     (input_valid_q & ((input_kind_q == KIND_BYTE) | class_target)),
    .write      (input_valid_q & (input_kind_q == KIND_WRITE) & class_target),
    .address    ((input_kind_q == KIND_BYTE) ? input_byte_q : config_address_q[7:0]),
    .write_data (config_wdata_q[31:0]),
    .read_data  (class_data)
  );

  rem_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (input_valid_q | head_valid_q | reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= input_valid_q;
    end
  end

  always_ff @(posedge head_clk) begin
    head_kind_q <= input_kind_q;
    head_sop_q <= input_sop_q;
    head_byte_q <= input_byte_q;
    head_offset_q <= input_offset_q;
    head_class_q <= (input_kind_q == KIND_BYTE) | ((input_kind_q == KIND_READ) & class_target);
  end

  rem_clock_gate u_head_context_gate (
    .clk       (core_clk),
    .enable    ((input_valid_q & (input_kind_q == KIND_BYTE) & input_sop_q) | reset),
    .scan_en   (scan_en),
    .gated_clk (head_context_clk)
  );

  always_ff @(posedge head_context_clk) begin
    head_context_q <= input_context_q;
  end

  // Copy the configuration bus once per column
  logic [COLUMNS-1:0]       column_cell_q;
  logic [COLUMNS-1:0][8:0]  column_index_q;
  logic [COLUMNS-1:0][15:0] column_data_q;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_config_copy
    logic copy_clk;

    rem_clock_gate u_copy_gate (
      .clk       (core_clk),
      .enable    (input_config | reset),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      if (reset) begin
        column_cell_q[c] <= 1'b0;
      end else begin
        column_cell_q[c] <= config_address_q[10:9] == 2'd0;
      end
    end

    always_ff @(posedge copy_clk) begin
      column_index_q[c] <= config_address_q[8:0];
      column_data_q[c] <= config_wdata_q[15:0];
    end
  end

  // Slot pipeline through the groups, index g arriving at group g
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS:0]        slot_valid_p;
  logic [GROUPS:0][1:0]   slot_kind_p;
  logic [GROUPS:0]        slot_sop_p;
  logic [GROUPS:0][7:0]   slot_byte_p;
  logic [GROUPS:0][31:0]  slot_class_p;
  logic [GROUPS:0][3:0]   slot_carry_p;
  logic [GROUPS:0][1:0]   slot_count_p;
  logic [GROUPS:0]        slot_hit0_valid_p;
  logic [GROUPS:0]        slot_hit0_held_p;
  logic [GROUPS:0][7:0]   slot_hit0_p;
  logic [GROUPS:0]        slot_hit1_valid_p;
  logic [GROUPS:0]        slot_hit1_held_p;
  logic [GROUPS:0][7:0]   slot_hit1_p;
  logic [GROUPS:0][15:0]  slot_offset_p;

  /* verilator lint_on UNUSEDSIGNAL */

  logic [GROUPS-1:0][47:0] group_context;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0][3:0]  group_last_skip;
  logic [GROUPS-1:0][3:0]  group_last_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0]       group_has_hit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS-1:0]       group_kept_hit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [GROUPS-1:0][7:0]  group_hit;
  logic [GROUPS-1:0][15:0] group_offset;
  logic [GROUPS-1:0]       group_take;
  logic [GROUPS-1:0][3:0]  group_drops;
  logic [GROUPS-1:0]       group_holds_byte;
  logic [GROUPS-1:0]       group_busy;
  logic                    tail_is_byte;

  // Load group 0 from the head one cycle after the table read
  assign slot_valid_p[0] = head_valid_q;
  assign slot_kind_p[0] = head_kind_q;
  assign slot_sop_p[0] = head_sop_q;
  assign slot_byte_p[0] = head_byte_q;
  assign slot_class_p[0] = class_data & {32{head_class_q}};
  assign slot_carry_p[0] = 4'd0;
  assign slot_count_p[0] = 2'd0;
  assign slot_hit0_valid_p[0] = 1'b0;
  assign slot_hit0_held_p[0] = 1'b0;
  assign slot_hit0_p[0] = 8'd0;
  assign slot_hit1_valid_p[0] = 1'b0;
  assign slot_hit1_held_p[0] = 1'b0;
  assign slot_hit1_p[0] = 8'd0;
  assign slot_offset_p[0] = head_offset_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COLUMN = g / 8;

    rem_match_group #(
      .GROUP (g)
    ) u_group (
      .clk               (core_clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .arrive_valid      (slot_valid_p[g]),
      .arrive_kind       (slot_kind_p[g]),
      .arrive_sop        (slot_sop_p[g]),
      .arrive_byte       (slot_byte_p[g]),
      .arrive_class      (slot_class_p[g]),
      .arrive_carry      (slot_carry_p[g]),
      .arrive_count      (slot_count_p[g]),
      .arrive_hit0_valid (slot_hit0_valid_p[g]),
      .arrive_hit0_held  (slot_hit0_held_p[g]),
      .arrive_hit0       (slot_hit0_p[g]),
      .arrive_hit1_valid (slot_hit1_valid_p[g]),
      .arrive_hit1_held  (slot_hit1_held_p[g]),
      .arrive_hit1       (slot_hit1_p[g]),
      .arrive_offset     (slot_offset_p[g]),
      .arrive_context    ((g == 0) ? head_context_q : group_context[(g == 0) ? 0 : g - 1]),
      .previous_skip     ((g == 0) ? 4'd0 : group_last_skip[(g == 0) ? 0 : g - 1]),
      .previous_start    ((g == 0) ? 4'd0 : group_last_start[(g == 0) ? 0 : g - 1]),
      .config_cell       (column_cell_q[COLUMN]),
      .config_index      (column_index_q[COLUMN]),
      .config_data       (column_data_q[COLUMN]),
      .take              (group_take[g]),
      .has_hit           (group_has_hit[g]),
      .kept_hit          (group_kept_hit[g]),
      .eject_hit         (group_hit[g]),
      .eject_offset      (group_offset[g]),
      .packet_context    (group_context[g]),
      .leave_valid       (slot_valid_p[g + 1]),
      .leave_kind        (slot_kind_p[g + 1]),
      .leave_sop         (slot_sop_p[g + 1]),
      .leave_byte        (slot_byte_p[g + 1]),
      .leave_class       (slot_class_p[g + 1]),
      .leave_carry       (slot_carry_p[g + 1]),
      .leave_count       (slot_count_p[g + 1]),
      .leave_hit0_valid  (slot_hit0_valid_p[g + 1]),
      .leave_hit0_held   (slot_hit0_held_p[g + 1]),
      .leave_hit0        (slot_hit0_p[g + 1]),
      .leave_hit1_valid  (slot_hit1_valid_p[g + 1]),
      .leave_hit1_held   (slot_hit1_held_p[g + 1]),
      .leave_hit1        (slot_hit1_p[g + 1]),
      .leave_offset      (slot_offset_p[g + 1]),
      .last_skip         (group_last_skip[g]),
      .last_start        (group_last_start[g]),
      .next_is_byte      ((g == GROUPS - 1) ? tail_is_byte : group_holds_byte[(g == GROUPS - 1) ? g : g + 1]),
      .drop_count        (group_drops[g]),
      .holds_byte        (group_holds_byte[g]),
      .busy              (group_busy[g])
    );
  end

  // Eject registers, one per column of eight groups
  logic [COLUMNS-1:0]       column_any;
  logic [COLUMNS-1:0]       column_later;
  logic [COLUMNS-1:0]       column_valid;
  logic [COLUMNS-1:0][7:0]  column_index;
  logic [COLUMNS-1:0][15:0] column_offset;
  logic [COLUMNS-1:0][47:0] column_context;
  logic [COLUMNS-1:0][6:0]  column_drops;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_later[c] = 1'b0;
      for (int d = c + 1; d < COLUMNS; d++) begin
        column_later[c] = column_later[c] | column_any[d];
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int FIRST = 8 * c;
    localparam int COUNT = (GROUPS - FIRST < 8) ? GROUPS - FIRST : 8;

    rem_eject_column #(
      .GROUPS (COUNT)
    ) u_column (
      .clk           (core_clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .has_hit       (group_has_hit[FIRST +: COUNT]),
      .group_hit     (group_hit[FIRST +: COUNT]),
      .group_offset  (group_offset[FIRST +: COUNT]),
      .group_context (group_context[FIRST +: COUNT]),
      .group_drops   (group_drops[FIRST +: COUNT]),
      .later_hit     (column_later[c]),
      .column_hit    (column_any[c]),
      .take          (group_take[FIRST +: COUNT]),
      .hit_valid     (column_valid[c]),
      .hit_index     (column_index[c]),
      .hit_offset    (column_offset[c]),
      .hit_context   (column_context[c]),
      .drops         (column_drops[c])
    );
  end

  // Merge the column registers, at most one of which holds a hit
  logic        merged_valid;
  logic [7:0]  merged_index;
  logic [15:0] merged_offset;
  logic [47:0] merged_context;

  always_comb begin
    merged_valid = 1'b0;
    merged_index = 8'd0;
    merged_offset = 16'd0;
    merged_context = 48'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      merged_valid = merged_valid | column_valid[c];
      merged_index = merged_index | ({8{column_valid[c]}} & column_index[c]);
      merged_offset = merged_offset | ({16{column_valid[c]}} & column_offset[c]);
      merged_context = merged_context | ({48{column_valid[c]}} & column_context[c]);
    end
  end

  // Add the third-hit drops of all columns
  logic [8:0] third_sum;
  logic [8:0] third_drops_q;

  always_comb begin
    third_sum = 9'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      third_sum = third_sum + 9'(column_drops[c]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      third_drops_q <= 9'd0;
    end else begin
      third_drops_q <= third_sum;
    end
  end

  // Tail of the array
  logic        tail0_valid;
  logic [7:0]  tail0_index;
  logic        tail1_valid;
  logic [7:0]  tail1_index;
  logic [15:0] tail_offset;
  logic [47:0] tail_context;
  logic        tail_holds_hit;

  rem_hit_tail u_tail (
    .clk              (core_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .leave_valid      (slot_valid_p[GROUPS]),
    .leave_kind       (slot_kind_p[GROUPS]),
    .leave_hit0_valid (slot_hit0_valid_p[GROUPS]),
    .leave_hit0       (slot_hit0_p[GROUPS]),
    .leave_hit1_valid (slot_hit1_valid_p[GROUPS]),
    .leave_hit1       (slot_hit1_p[GROUPS]),
    .leave_offset     (slot_offset_p[GROUPS]),
    .leave_context    (group_context[GROUPS - 1]),
    .tail_is_byte     (tail_is_byte),
    .hit0_valid       (tail0_valid),
    .hit0_index       (tail0_index),
    .hit1_valid       (tail1_valid),
    .hit1_index       (tail1_index),
    .hit_offset       (tail_offset),
    .hit_context      (tail_context),
    .holds_hit        (tail_holds_hit)
  );

  // Hit queue
  logic        issue;
  logic        eject_valid;
  logic [71:0] eject_hit;
  logic [1:0]  queue_drops;
  logic        queue_above_mark;
  logic        queue_busy;

  rem_hit_queue u_queue (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .tail0_valid    (tail0_valid),
    .tail0_index    (tail0_index),
    .tail1_valid    (tail1_valid),
    .tail1_index    (tail1_index),
    .tail_offset    (tail_offset),
    .tail_context   (tail_context),
    .column_valid   (merged_valid),
    .column_index   (merged_index),
    .column_offset  (merged_offset),
    .column_context (merged_context),
    .issue          (issue),
    .eject_valid    (eject_valid),
    .eject_hit      (eject_hit),
    .drops          (queue_drops),
    .above_mark     (queue_above_mark),
    .busy           (queue_busy)
  );

  // Action path
  logic        table_access;
  logic        table_write;
  logic [7:0]  table_index;
  logic [33:0] table_wdata;
  logic [33:0] table_data;
  logic        check_error;
  logic        action_busy;

  rem_action_path u_action (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .eject_valid   (eject_valid),
    .eject_hit     (eject_hit),
    .issue         (issue),
    .config_access (table_access),
    .config_write  (table_write),
    .config_index  (table_index),
    .config_data   (table_wdata),
    .table_data    (table_data),
    .hit_ready     (hit_ready),
    .hit_valid     (hit_valid),
    .hit_action    (hit_action),
    .hit_rule      (hit_rule),
    .hit_counter   (hit_counter),
    .hit_flow      (hit_flow),
    .hit_packet    (hit_packet),
    .hit_offset    (hit_offset),
    .check_error   (check_error),
    .busy          (action_busy)
  );

  // Configuration answers and status
  logic config_busy;

  rem_cluster_config #(
    .CELLS_PER_CLUSTER (CELLS_PER_CLUSTER)
  ) u_config (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .config_address (config_address_q),
    .config_wdata   (config_wdata_q),
    .last_config    (slot_valid_p[GROUPS] & (slot_kind_p[GROUPS] != KIND_BYTE)),
    .last_write     (slot_kind_p[GROUPS] == KIND_WRITE),
    .last_class     (slot_class_p[GROUPS]),
    .table_access   (table_access),
    .table_write    (table_write),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_data     (table_data),
    .third_drops    (third_drops_q),
    .queue_drops    (queue_drops),
    .check_error    (check_error),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .busy           (config_busy)
  );

  // Report activity and the high-water mark
  logic busy_q;
  logic hiwater_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      hiwater_q <= 1'b0;
    end else begin
      busy_q <= input_valid_q
              | head_valid_q
              | (|group_busy)
              | tail_is_byte
              | (|column_valid)
              | (|column_drops)
              | (third_drops_q != 9'd0)
              | tail_holds_hit
              | queue_busy
              | action_busy
              | config_busy;
      hiwater_q <= (|group_kept_hit[GROUPS - 1:GROUPS - 8]) | queue_above_mark;
    end
  end

  assign hit_busy = busy_q;
  assign hit_hiwater = hiwater_q;

endmodule
