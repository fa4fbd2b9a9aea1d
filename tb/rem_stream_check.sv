// Stream, request lag and idle checker at the spine

module rem_stream_check #(
  parameter int LAG_LIMIT = 1024,
  parameter int QUIET_CYCLES = 64
) (
  input logic             clk,
  input logic             rst_n,
  input logic             s_axis_tready,
  input logic             report_full,
  input logic [30:0]      issued_packet,
  input logic [15:0]      issued_offset,
  input logic [3:0]       bank_valid,
  input logic [3:0][30:0] bank_packet,
  input logic [3:0][15:0] bank_offset,
  input logic [3:0]       slot_valid,
  input logic [3:0]       hit_valid,
  input logic [3:0]       hit_ready,
  input logic [3:0]       hit_busy
);

  bit armed = 0;
  bit full_seen = 0;
  int largest_lag = -1;
  longint unsigned requests = 0;
  longint unsigned full_cycles = 0;
  longint unsigned full_runs = 0;
  int quiet[4] = '{0, 0, 0, 0};
  int idle_checks = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed = 1;
      full_seen = 0;
      quiet = '{0, 0, 0, 0};
    end else if (armed) begin

      // Check the stream against the FIFO state registered at the last edge
      if (full_seen && s_axis_tready)
        $error("stream check: s_axis_tready is high in the cycle after the report FIFO was full");

      // Measure each request that reaches a bank against the last byte issued
      for (int b = 0; b < 4; b++) begin
        if (bank_valid[b] && bank_packet[b] == issued_packet) begin
          int lag;
          lag = int'(16'(issued_offset - bank_offset[b]));
          requests++;
          if (lag > largest_lag) begin
            largest_lag = lag;
            if (lag >= 64) $display("stream check: bank %0d request at offset %0d, %0d bytes behind the issued byte",
                                    b, bank_offset[b], lag);
          end
          if (lag > LAG_LIMIT)
            $error("stream check: bank %0d took a request at offset %0d, %0d bytes behind the issued byte %0d, more than %0d",
                   b, bank_offset[b], lag, issued_offset, LAG_LIMIT);
        end
      end

      // A cluster that took no slot and sent no hit for a while, with hit_ready high, holds nothing
      for (int c = 0; c < 4; c++) begin
        if (slot_valid[c] || hit_valid[c] || !hit_ready[c]) begin
          quiet[c] = 0;
        end else if (quiet[c] < QUIET_CYCLES) begin
          quiet[c]++;
          if (quiet[c] == QUIET_CYCLES) begin
            idle_checks++;
            if (hit_busy[c])
              $error("stream check: cluster %0d holds hit_busy high after %0d cycles without a slot or a hit",
                     c, QUIET_CYCLES);
          end
        end else if (hit_busy[c]) begin
          $error("stream check: cluster %0d raised hit_busy without a slot or a hit", c);
          quiet[c] = 0;
        end
      end

      if (report_full && !full_seen) full_runs++;
      if (report_full) full_cycles++;
      full_seen = report_full;
    end
  end

  final begin
    if (armed)
      $display("stream check: %0d requests in the issued packet, largest lag %0d bytes; report FIFO full %0d times for %0d cycles; %0d idle checks",
               requests, largest_lag, full_runs, full_cycles, idle_checks);
  end

endmodule

bind rem_slice rem_stream_check u_stream_check (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .s_axis_tready (s_axis_tready),
  .report_full   (report_full),
  .issued_packet (issued_packet),
  .issued_offset (issued_offset),
  .bank_valid    (bank_valid),
  .bank_packet   (bank_packet),
  .bank_offset   (bank_offset),
  .slot_valid    (port_valid),
  .hit_valid     (cluster_hit_valid),
  .hit_ready     (hit_ready),
  .hit_busy      (cluster_hit_busy)
);
