// Hit request checker at the cluster ports of the spine

module rem_hit_check (
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       hit_valid,
  input logic [3:0][1:0]  hit_action,
  input logic [3:0][15:0] hit_rule,
  input logic [3:0][8:0]  hit_counter,
  input logic [3:0][15:0] hit_flow,
  input logic [3:0][30:0] hit_packet,
  input logic [3:0][15:0] hit_offset,
  input logic [3:0]       hit_ready,
  input logic [3:0]       bank_valid,
  input logic [3:0]       bank_suffix,
  input logic [3:0][6:0]  bank_entry,
  input logic [3:0][30:0] bank_packet,
  input logic [3:0][15:0] bank_offset,
  input logic [3:0][15:0] bank_flow,
  input logic [3:0][15:0] bank_rule,
  input logic [3:0]       report_valid,
  input logic [3:0][47:0] report_data,
  input logic [3:0]       report_taken
);

  localparam int INPUT_ENTRIES = 8;
  localparam int REPORT_ENTRIES = 4;

  typedef struct packed {
    logic        suffix;
    logic [8:0]  counter;
    logic [30:0] packet;
    logic [15:0] offset;
    logic [15:0] flow;
    logic [15:0] rule;
  } request_t;

  request_t counter_waiting[4][$];
  logic [47:0] report_waiting[4][$];
  int deepest[4];
  logic [3:0] ready_one = '0;
  logic [3:0] ready_two = '0;
  bit armed = 0;

  function automatic string request_text(request_t request);
    return $sformatf("{%s, counter 0x%03h, packet 0x%08h, offset %0d, flow 0x%04h, rule 0x%04h}",
                     request.suffix ? "suffix" : "prefix", request.counter, request.packet, request.offset,
                     request.flow, request.rule);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        counter_waiting[c].delete();
        report_waiting[c].delete();
      end
      armed = 1;
    end else if (armed) begin

      // Match each bank request with the oldest waiting request of one cluster
      for (int b = 0; b < 4; b++) begin
        if (bank_valid[b]) begin
          request_t seen;
          int source;
          seen = '{suffix: bank_suffix[b], counter: {2'(b), bank_entry[b]}, packet: bank_packet[b],
                   offset: bank_offset[b], flow: bank_flow[b], rule: bank_rule[b]};
          source = -1;
          for (int c = 0; c < 4 && source < 0; c++)
            if (counter_waiting[c].size() > 0 && counter_waiting[c][0] == seen) source = c;
          if (source < 0) begin
            $error("hit check: bank %0d took %s, which is not the oldest waiting request of any cluster", b,
                   request_text(seen));
          end else begin
            void'(counter_waiting[source].pop_front());
          end
        end
      end

      // Match each report taken by the merge with its cluster's oldest report request
      for (int c = 0; c < 4; c++) begin
        if (report_valid[c] && report_taken[c]) begin
          if (report_waiting[c].size() == 0 || report_waiting[c][0] != report_data[c]) begin
            $error("hit check: cluster %0d report 0x%012h left the spine without its request", c, report_data[c]);
          end else begin
            void'(report_waiting[c].pop_front());
          end
        end
      end

      for (int c = 0; c < 4; c++) begin

        // Check that the waiting requests fit the queues
        if (counter_waiting[c].size() > INPUT_ENTRIES)
          $error("hit check: cluster %0d has %0d counter requests waiting, more than the %0d-entry input queue",
                 c, counter_waiting[c].size(), INPUT_ENTRIES);
        if (report_waiting[c].size() > REPORT_ENTRIES)
          $error("hit check: cluster %0d has %0d reports waiting, more than the %0d-entry report queue", c,
                 report_waiting[c].size(), REPORT_ENTRIES);
        if (counter_waiting[c].size() > deepest[c]) begin
          deepest[c] = counter_waiting[c].size();
          $display("hit check: cluster %0d input queue reached %0d of %0d entries", c, deepest[c], INPUT_ENTRIES);
        end

        // Check the launch against the registered copy of hit_ready
        if (hit_valid[c] && !ready_two[c])
          $error("hit check: cluster %0d sent a request although hit_ready was low two cycles before", c);

        // Take the new request
        if (hit_valid[c] && hit_action[c] == 2'd1) begin
          report_waiting[c].push_back({hit_flow[c], hit_rule[c], hit_offset[c]});
        end else if (hit_valid[c] && hit_action[c][1]) begin
          counter_waiting[c].push_back('{suffix: hit_action[c][0], counter: hit_counter[c], packet: hit_packet[c],
                                         offset: hit_offset[c], flow: hit_flow[c], rule: hit_rule[c]});
        end else if (hit_valid[c]) begin
          $error("hit check: cluster %0d sent action code 0", c);
        end
      end
    end
    ready_two <= ready_one;
    ready_one <= hit_ready;
  end

  // Report requests still waiting at the end, since every run ends drained
  final begin
    for (int c = 0; c < 4; c++) begin
      if (counter_waiting[c].size() != 0)
        $error("hit check: cluster %0d request %s never reached its bank", c, request_text(counter_waiting[c][0]));
      if (report_waiting[c].size() != 0)
        $error("hit check: cluster %0d report request 0x%012h never left the spine", c, report_waiting[c][0]);
    end
  end

endmodule

bind rem_hit_crossbar rem_hit_check u_hit_check (.*);
