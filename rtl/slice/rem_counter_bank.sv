// Counter bank: position store, bounds check and scrubber

module rem_counter_bank #(
  parameter int unsigned RESULT_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        request_suffix,
  input  logic [6:0]  request_entry,
  input  logic [30:0] request_packet,
  input  logic [15:0] request_offset,
  input  logic [15:0] request_flow,
  input  logic [15:0] request_rule,
  output logic        accept,

  input  logic        bounds_request,
  input  logic        bounds_write,
  input  logic [6:0]  bounds_entry,
  input  logic [30:0] bounds_wdata,
  output logic        bounds_done,
  output logic [31:0] bounds_rdata,

  input  logic        clear_busy,
  input  logic        clear_write,
  input  logic [6:0]  clear_index,
  input  logic [30:0] packet_counter,
  input  logic [30:0] expiry_packet,
  input  logic [15:0] expiry_offset,
  input  logic [15:0] expiry_limit,
  input  logic        expiry_wrap,

  output logic        result_valid,
  output logic [47:0] result_data,
  input  logic        result_taken,

  output logic        idle
);

  localparam int unsigned COUNT_WIDTH = $clog2(RESULT_DEPTH+1);

  // Request register
  logic        request_prefix;
  logic        take_bounds;
  logic        take_scrub;
  logic        request_load;
  logic        request_clk;
  logic        r0_prefix;
  logic        r0_suffix;
  logic        r0_scrub;
  logic        r0_bounds;
  logic        r0_bounds_write;
  logic        r0_valid;
  logic [6:0]  r0_entry;
  logic [30:0] r0_packet;
  logic [15:0] r0_offset;
  logic [15:0] r0_flow;
  logic [15:0] r0_rule;

  // Memories
  logic [63:0] position_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bounds_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // Sample stage
  logic        s1_clk;
  logic        s1_prefix;
  logic        s1_suffix;
  logic        s1_scrub;
  logic        s1_bounds;
  logic [6:0]  s1_entry;
  logic [30:0] s1_packet;
  logic [15:0] s1_offset;
  logic [15:0] s1_flow;
  logic [15:0] s1_rule;
  logic        s1_forward_write;
  logic        s1_forward_previous;
  logic        write_next;
  logic [6:0]  write_entry_next;
  logic [63:0] position;
  logic        same_packet;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] packet_age;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stale;
  logic        in_issued_packet;
  logic        oldest_expired;
  logic        newest_expired;
  logic        scrub_invalidate;
  logic        scrub_change;
  logic [63:0] scrub_data;
  logic [63:0] prefix_data;

  // In-flight write and the write just done
  logic        write_load;
  logic        write_open;
  logic        write_clk;
  logic        w_valid;
  logic [6:0]  w_entry;
  logic [63:0] w_data;
  logic        previous_clk;
  logic [63:0] w2_data;

  // Distance stage
  logic        s2_clk;
  logic        s2_valid;
  logic        s2_same;
  logic [15:0] s2_distance_oldest;
  logic [15:0] s2_distance_newest;
  logic [14:0] s2_minimum;
  logic [14:0] s2_maximum;
  logic [15:0] s2_flow;
  logic [15:0] s2_rule;
  logic [15:0] s2_offset;
  logic        oldest_fits;
  logic        newest_fits;
  logic        match;

  // Result register and queue
  logic        r3_clk;
  logic        r3_valid;
  logic [47:0] r3_data;
  logic        queue_push;
  logic        queue_pop;
  logic [47:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic [COUNT_WIDTH-1:0] queue_count;
  logic [2:0]  in_flight;

  // Scrubber
  logic [3:0]  scrub_timer;
  logic        scrub_pending;
  logic [6:0]  scrub_pointer;
  logic        scrub_force;
  logic        bounds_clk;

  // An offset expires in the window (issued offset, limit], which wraps past 65,535 with the limit
  function automatic logic offset_expired(input logic [15:0] offset);
    logic after_issued;
    logic up_to_limit;
    after_issued = offset > expiry_offset;
    up_to_limit = offset <= expiry_limit;
    return expiry_wrap ? (after_issued || up_to_limit) : (after_issued && up_to_limit);
  endfunction

  // Reserve a result slot for every suffix in flight
  assign in_flight = 3'(r0_suffix) + 3'(s1_suffix) + 3'(s2_valid) + 3'(r3_valid);
  assign scrub_force = scrub_pending && (scrub_timer == 4'd15);
  assign accept = !clear_busy && !bounds_request && !scrub_force && ((COUNT_WIDTH+1)'(queue_count) + (COUNT_WIDTH+1)'(in_flight) < (COUNT_WIDTH+1)'(RESULT_DEPTH));

  // Load the request register: configuration first, then the crossbar, then the scrubber
  assign request_prefix = request_valid && !request_suffix;
  assign take_bounds = bounds_request;
  assign take_scrub = scrub_pending && !bounds_request && !request_valid && !clear_busy;
  assign request_load = take_bounds || request_valid || take_scrub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_prefix <= 1'b0;
      r0_suffix <= 1'b0;
      r0_scrub <= 1'b0;
      r0_bounds <= 1'b0;
      r0_bounds_write <= 1'b0;
    end else begin
      r0_prefix <= !take_bounds && request_prefix;
      r0_suffix <= !take_bounds && request_valid && request_suffix;
      r0_scrub <= take_scrub;
      r0_bounds <= take_bounds;
      r0_bounds_write <= take_bounds && bounds_write;
    end
  end

  assign r0_valid = r0_prefix || r0_suffix || r0_scrub || r0_bounds;

  rem_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    r0_entry <= take_bounds ? bounds_entry : request_valid ? request_entry : scrub_pointer;
    r0_packet <= take_bounds ? bounds_wdata : request_packet;
    r0_offset <= request_offset;
    r0_flow <= request_flow;
    r0_rule <= request_rule;
  end

  // Visit one entry in every 16 cycles, in a spare cycle if one comes, else forced at the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_timer <= '0;
      scrub_pending <= 1'b0;
      scrub_pointer <= '0;
    end else begin
      scrub_timer <= scrub_timer + 4'd1;
      scrub_pending <= (scrub_timer == 4'd15) || (scrub_pending && !take_scrub);
      if (take_scrub) begin
        scrub_pointer <= scrub_pointer + 7'd1;
      end
    end
  end

  // Memories
  rem_regfile_position u_position (
    .clk           (clk),
    .read_enable   (r0_prefix || r0_suffix || r0_scrub),
    .read_address  (r0_entry),
    .read_data     (position_rdata),
    .write_enable  (w_valid),
    .write_address (w_entry),
    .write_data    (w_data)
  );

  rem_ram_bounds u_bounds (
    .clk        (clk),
    .enable     (r0_suffix || r0_bounds),
    .write      (r0_bounds_write),
    .address    (r0_entry),
    .write_data ({32'd0, 1'b0, r0_packet[30:16], 1'b0, r0_packet[14:0]}),
    .read_data  (bounds_read)
  );

  // Sample stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_prefix <= 1'b0;
      s1_suffix <= 1'b0;
      s1_scrub <= 1'b0;
      s1_bounds <= 1'b0;
    end else begin
      s1_prefix <= r0_prefix;
      s1_suffix <= r0_suffix;
      s1_scrub <= r0_scrub;
      s1_bounds <= r0_bounds;
    end
  end

  rem_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (r0_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  // Compare the read with the writes ahead of it one stage early, so the
  // forwarding select leaves a register instead of an entry comparator
  assign write_next = clear_write || s1_prefix || s1_scrub;
  assign write_entry_next = clear_write ? clear_index : s1_entry;

  always_ff @(posedge s1_clk) begin
    s1_forward_write <= write_next && (write_entry_next == r0_entry);
    s1_forward_previous <= w_valid && (w_entry == r0_entry);
    s1_entry <= r0_entry;
    s1_packet <= r0_packet;
    s1_offset <= r0_offset;
    s1_flow <= r0_flow;
    s1_rule <= r0_rule;
  end

  // Forward from the write in flight, then from the write that landed with this read
  always_comb begin
    if (w_valid && s1_forward_write) begin
      position = w_data;
    end else if (s1_forward_previous) begin
      position = w2_data;
    end else begin
      position = position_rdata;
    end
  end

  assign same_packet = position[63] && (position[62:32] == s1_packet);
  assign packet_age = packet_counter - position[62:32];
  assign stale = position[63] && packet_age[30];
  assign prefix_data = {1'b1, s1_packet, same_packet ? position[31:16] : s1_offset, s1_offset};

  // Expire offsets of the issued packet that lie more than 40,000 bytes behind
  assign in_issued_packet = position[63] && (position[62:32] == expiry_packet);
  assign oldest_expired = in_issued_packet && offset_expired(position[31:16]);
  assign newest_expired = in_issued_packet && offset_expired(position[15:0]);

  // Invalidate a stale entry or one whose newest offset expired, else move the newest into the oldest.
  // Clear only the valid bit, since no field of an invalid entry is read, to keep the late select off 63 bits.
  assign scrub_invalidate = stale || newest_expired;
  assign scrub_change = scrub_invalidate || oldest_expired;
  assign scrub_data = {!scrub_invalidate, position[62:32], position[15:0], position[15:0]};

  // Write a prefix, a scrub change or a clear.
  // A scrub decides on the forwarded entry and writes through the same register as a prefix,
  // so it never undoes a prefix in flight, and a request behind it forwards its write.
  assign write_load = clear_write || s1_prefix || (s1_scrub && scrub_change);

  // Open the write register on every scrub visit, because the scrub tests
  // come from the position read too late for a gate enable
  assign write_open = clear_write || s1_prefix || s1_scrub;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= write_load;
    end
  end

  rem_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_open || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    w_entry <= write_entry_next;
    if (clear_write) begin
      w_data <= 64'd0;
    end else if (s1_prefix) begin
      w_data <= prefix_data;
    end else begin
      w_data <= scrub_data;
    end
  end

  rem_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (w_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    w2_data <= w_data;
  end

  // Return bounds table accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bounds_done <= 1'b0;
    end else begin
      bounds_done <= s1_bounds;
    end
  end

  rem_clock_gate u_bounds_gate (
    .clk       (clk),
    .enable    (s1_bounds || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    bounds_rdata <= {1'b0, bounds_read[30:16], 1'b0, bounds_read[14:0]};
  end

  // Distance stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_suffix;
    end
  end

  rem_clock_gate u_distance_gate (
    .clk       (clk),
    .enable    (s1_suffix || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_same <= same_packet;
    s2_distance_oldest <= s1_offset - position[31:16];
    s2_distance_newest <= s1_offset - position[15:0];
    s2_minimum <= bounds_read[14:0];
    s2_maximum <= bounds_read[30:16];
    s2_flow <= s1_flow;
    s2_rule <= s1_rule;
    s2_offset <= s1_offset;
  end

  // Compare against the bounds
  assign oldest_fits = ({1'b0, s2_minimum} <= s2_distance_oldest) && (s2_distance_oldest <= {1'b0, s2_maximum});
  assign newest_fits = ({1'b0, s2_minimum} <= s2_distance_newest) && (s2_distance_newest <= {1'b0, s2_maximum});
  assign match = s2_valid && s2_same && (oldest_fits || newest_fits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= match;
    end
  end

  // Load the result register on every suffix and let the valid bit carry the match
  rem_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (s2_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_data <= {s2_flow, s2_rule, s2_offset};
  end

  // Queue results that the merge cannot take at once
  assign queue_push = r3_valid && !(queue_empty && result_taken);
  assign queue_pop = !queue_empty && result_taken;

  rem_fifo #(
    .WIDTH (48),
    .DEPTH (RESULT_DEPTH)
  ) u_result_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (r3_valid),
    .push      (queue_push),
    .push_data (r3_data),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  assign result_valid = !queue_empty || r3_valid;
  assign result_data = queue_empty ? r3_data : queue_head;
  assign idle = !r0_valid && !s1_prefix && !s1_scrub && !w_valid;

  // Start checking once a reset has acted, since a random start may hold any state before it
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Never push into a full result queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(queue_push && queue_full && !queue_pop));
    end
  end

endmodule
