// Payload ingress and byte serializer

module rem_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_async_n,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        throttle,
  input  logic        clear_busy,

  input  logic        config_slot_valid,
  input  logic [1:0]  config_slot_kind,
  input  logic [1:0]  config_slot_cluster,

  input  logic        packet_write,
  input  logic [31:0] packet_write_value,
  output logic [31:0] packet_number,
  output logic [30:0] issued_packet,
  output logic [15:0] issued_offset,

  output logic        slot_valid,
  output logic [1:0]  slot_kind,
  output logic        slot_sop,
  output logic [7:0]  slot_byte,
  output logic [15:0] slot_offset,
  output logic [15:0] slot_flow,
  output logic [31:0] slot_packet,
  output logic [1:0]  slot_cluster,

  output logic        busy
);

  // Skid buffer
  logic [1:0][63:0] entry_data;
  logic [1:0][15:0] entry_flow;
  logic [1:0]       entry_last;
  logic [7:0]       entry_keep [2];
  logic [1:0]       entry_clk;
  logic [1:0]       entry_count;
  logic             read_pointer;
  logic             space_available;
  logic             accept;
  logic             push;
  logic             absorb_last;
  logic             write_index;
  logic             newest_index;
  logic             packet_open;
  logic [15:0]      open_flow;
  logic [15:0]      beat_flow;

  // Serializer
  logic        head_valid;
  logic [7:0]  head_keep;
  logic [7:0]  head_lane;
  logic [7:0]  head_rest;
  logic [63:0] head_data;
  logic        emit;
  logic        pop;
  logic        packet_seen;
  logic [15:0] packet_offset;
  logic        seen_next;
  logic        emit_sop;
  logic [15:0] emit_offset;
  logic [31:0] packet_counter;
  logic [1:0]  count_next;
  logic [7:0]  source_byte;
  logic        slot_load;
  logic        slot_clk;

  // Accept beats while space is left and nothing throttles
  assign s_axis_tready = space_available && !throttle && !clear_busy && rst_n && reset_async_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  // A beat without kept bytes takes no entry; its last flag closes the packet at once
  assign push = accept && (s_axis_tkeep != 8'd0);
  assign absorb_last = accept && (s_axis_tkeep == 8'd0) && s_axis_tlast;
  assign write_index = read_pointer ^ entry_count[0];
  assign newest_index = read_pointer ^ entry_count[1];

  // Resolve the flow ID of each beat from the first beat of its packet
  assign beat_flow = packet_open ? open_flow : s_axis_tuser;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      open_flow <= '0;
    end else if (accept) begin
      packet_open <= !s_axis_tlast;
      open_flow <= beat_flow;
    end
  end

  // Store beats, one gated clock per entry
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [63:0] data;
    logic [15:0] flow;

    rem_clock_gate u_gate (
      .clk       (clk),
      .enable    ((push && write_index == 1'(entry)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= s_axis_tdata;
      flow <= beat_flow;
    end

    assign entry_data[entry] = data;
    assign entry_flow[entry] = flow;
  end

  // Take the lowest kept lane of the head beat
  assign head_valid = (entry_count != 2'd0);
  assign head_keep = entry_keep[read_pointer];
  assign head_lane = head_keep & (~head_keep + 8'd1);
  assign head_rest = head_keep & ~head_lane;

  // A configuration slot takes the cycle, so the serializer holds still
  assign emit = head_valid && !config_slot_valid;
  assign pop = emit && (head_rest == 8'd0);
  assign emit_sop = !packet_seen;
  assign emit_offset = packet_seen ? packet_offset : 16'd0;

  always_comb begin
    seen_next = packet_seen;
    if (emit) begin
      seen_next = !(pop && entry_last[read_pointer]);
    end
    if (absorb_last && entry_count == 2'(pop)) begin
      seen_next = 1'b0;
    end
  end

  // Track skid occupancy, keep and last bits
  assign count_next = entry_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      read_pointer <= 1'b0;
      space_available <= 1'b0;
      entry_keep[0] <= '0;
      entry_keep[1] <= '0;
      entry_last <= '0;
    end else begin
      entry_count <= count_next;
      read_pointer <= read_pointer ^ pop;
      space_available <= (count_next != 2'd2);
      if (emit) begin
        entry_keep[read_pointer] <= head_rest;
      end
      if (push) begin
        entry_keep[write_index] <= s_axis_tkeep;
        entry_last[write_index] <= s_axis_tlast;
      end
      if (absorb_last && entry_count != 2'(pop)) begin
        entry_last[newest_index] <= 1'b1;
      end
    end
  end

  // Track the packet being serialized
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_seen <= 1'b0;
      packet_offset <= '0;
      packet_counter <= '0;
    end else begin
      packet_seen <= seen_next;
      if (emit) begin
        packet_offset <= emit_offset + 16'd1;
      end
      if (packet_write) begin
        packet_counter <= packet_write_value;
      end else if (emit && emit_sop) begin
        packet_counter <= packet_counter + 32'd1;
      end
    end
  end

  assign packet_number = packet_counter;

  // Keep the packet number and offset of the last byte issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_packet <= '0;
      issued_offset <= '0;
    end else if (emit) begin
      if (emit_sop) begin
        issued_packet <= packet_counter[30:0];
      end
      issued_offset <= emit_offset;
    end
  end

  // Pick the byte
  assign head_data = entry_data[read_pointer];

  always_comb begin
    source_byte = '0;
    for (int lane = 0; lane < 8; lane++) begin
      source_byte = source_byte | (head_data[8*lane +: 8] & {8{head_lane[lane]}});
    end
  end

  // Load the slot register
  assign slot_load = emit || config_slot_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= slot_load;
    end
  end

  rem_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_kind <= config_slot_valid ? config_slot_kind : 2'd0;
    slot_cluster <= config_slot_cluster;
    slot_sop <= emit_sop;
    slot_byte <= source_byte;
    slot_offset <= emit_offset;
    slot_flow <= entry_flow[read_pointer];
    slot_packet <= packet_counter;
  end

  assign busy = head_valid || slot_valid;

endmodule
