// Spine input registers, input queues and counter crossbar

module rem_hit_crossbar #(
  parameter int unsigned QUEUE_DEPTH = 8,
  parameter int unsigned QUEUE_LIMIT = 4,
  parameter int unsigned REPORT_DEPTH = 4,
  parameter int unsigned REPORT_LIMIT = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       hit_valid,
  input  logic [3:0][1:0]  hit_action,
  input  logic [3:0][15:0] hit_rule,
  input  logic [3:0][8:0]  hit_counter,
  input  logic [3:0][15:0] hit_flow,
  input  logic [3:0][30:0] hit_packet,
  input  logic [3:0][15:0] hit_offset,
  output logic [3:0]       hit_ready,

  input  logic [3:0]       bank_accept,
  output logic [3:0]       bank_valid,
  output logic [3:0]       bank_suffix,
  output logic [3:0][6:0]  bank_entry,
  output logic [3:0][30:0] bank_packet,
  output logic [3:0][15:0] bank_offset,
  output logic [3:0][15:0] bank_flow,
  output logic [3:0][15:0] bank_rule,

  output logic [3:0]       report_valid,
  output logic [3:0][47:0] report_data,
  input  logic [3:0]       report_taken
);

  localparam int unsigned PAYLOAD_WIDTH = 89;
  localparam int unsigned COUNT_WIDTH = $clog2(QUEUE_DEPTH+1);
  localparam int unsigned REPORT_WIDTH = $clog2(REPORT_DEPTH+1);

  logic [3:0]                    input_valid;
  logic [3:0][1:0]               input_action;
  logic [3:0][PAYLOAD_WIDTH-1:0] input_payload;
  logic [3:0]                    input_clk;
  logic [3:0]                    input_counter;
  logic [3:0]                    input_report;

  logic [3:0]                    queue_push;
  logic [3:0]                    queue_pop;
  logic [3:0][PAYLOAD_WIDTH-1:0] queue_head;
  logic [3:0]                    queue_empty;
  logic [3:0]                    queue_full;
  logic [3:0][COUNT_WIDTH-1:0]   queue_count;
  logic [3:0]                    candidate_valid;
  logic [3:0][PAYLOAD_WIDTH-1:0] candidate;
  logic [3:0][1:0]               candidate_bank;
  logic [3:0][3:0]               bank_grant;
  logic [3:0]                    granted;

  logic [3:0]                    report_push;
  logic [3:0]                    report_pop;
  logic [3:0][47:0]              report_head;
  logic [3:0][47:0]              input_report_data;
  logic [3:0]                    report_empty;
  logic [3:0]                    report_full;
  logic [3:0][REPORT_WIDTH-1:0]  report_count;

  // Payload layout: suffix, counter, packet, offset, flow, rule
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
    logic [COUNT_WIDTH:0] queue_next;
    logic [REPORT_WIDTH:0] report_next;

    // Spine input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[cluster] <= 1'b0;
      end else begin
        input_valid[cluster] <= hit_valid[cluster];
      end
    end

    rem_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (hit_valid[cluster] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (input_clk[cluster])
    );

    logic [1:0]               action;
    logic [PAYLOAD_WIDTH-1:0] payload;

    always_ff @(posedge input_clk[cluster]) begin
      action <= hit_action[cluster];
      payload <= {hit_action[cluster][0], hit_counter[cluster], hit_packet[cluster], hit_offset[cluster], hit_flow[cluster], hit_rule[cluster]};
    end

    assign input_action[cluster] = action;
    assign input_payload[cluster] = payload;

    assign input_counter[cluster] = input_valid[cluster] && input_action[cluster][1];
    assign input_report[cluster] = input_valid[cluster] && (input_action[cluster] == 2'd1);

    // Counter requests queue unless the bank takes them at once
    rem_fifo #(
      .WIDTH (PAYLOAD_WIDTH),
      .DEPTH (QUEUE_DEPTH)
    ) u_input_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (input_counter[cluster]),
      .push      (queue_push[cluster]),
      .push_data (input_payload[cluster]),
      .pop       (queue_pop[cluster]),
      .head_data (queue_head[cluster]),
      .empty     (queue_empty[cluster]),
      .full      (queue_full[cluster]),
      .count     (queue_count[cluster])
    );

    assign candidate_valid[cluster] = !queue_empty[cluster] || input_counter[cluster];
    assign candidate[cluster] = queue_empty[cluster] ? input_payload[cluster] : queue_head[cluster];
    assign candidate_bank[cluster] = candidate[cluster][87:86];
    assign granted[cluster] = bank_grant[0][cluster] || bank_grant[1][cluster] || bank_grant[2][cluster] || bank_grant[3][cluster];
    assign queue_push[cluster] = input_counter[cluster] && !(queue_empty[cluster] && granted[cluster]);
    assign queue_pop[cluster] = !queue_empty[cluster] && granted[cluster];

    // Report actions bypass the crossbar as {flow, rule, offset}
    assign input_report_data[cluster] = {input_payload[cluster][31:0], input_payload[cluster][47:32]};

    rem_fifo #(
      .WIDTH (48),
      .DEPTH (REPORT_DEPTH)
    ) u_report_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (input_report[cluster]),
      .push      (report_push[cluster]),
      .push_data (input_report_data[cluster]),
      .pop       (report_pop[cluster]),
      .head_data (report_head[cluster]),
      .empty     (report_empty[cluster]),
      .full      (report_full[cluster]),
      .count     (report_count[cluster])
    );

    assign report_valid[cluster] = !report_empty[cluster] || input_report[cluster];
    assign report_data[cluster] = report_empty[cluster] ? input_report_data[cluster] : report_head[cluster];
    assign report_push[cluster] = input_report[cluster] && !(report_empty[cluster] && report_taken[cluster]);
    assign report_pop[cluster] = !report_empty[cluster] && report_taken[cluster];

    // Lower hit_ready while too few entries are left to absorb the requests already launched
    assign queue_next = (COUNT_WIDTH+1)'(queue_count[cluster]) + (COUNT_WIDTH+1)'(queue_push[cluster]) - (COUNT_WIDTH+1)'(queue_pop[cluster]);
    assign report_next = (REPORT_WIDTH+1)'(report_count[cluster]) + (REPORT_WIDTH+1)'(report_push[cluster]) - (REPORT_WIDTH+1)'(report_pop[cluster]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_ready[cluster] <= 1'b0;
      end else begin
        hit_ready[cluster] <= (queue_next < (COUNT_WIDTH+1)'(QUEUE_DEPTH - QUEUE_LIMIT)) && (report_next < (REPORT_WIDTH+1)'(REPORT_DEPTH - REPORT_LIMIT));
      end
    end

    // Start checking once a reset has acted, since a random start may hold any state before it
    logic reset_seen = 1'b0;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    // Never push into a full queue
    always_ff @(posedge clk) begin
      if (rst_n && reset_seen) begin
        assert (!(queue_push[cluster] && queue_full[cluster]));
        assert (!(report_push[cluster] && report_full[cluster]));
      end
    end
  end

  // One round-robin arbiter per bank
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0] bank_request;

    for (genvar cluster = 0; cluster < 4; cluster++) begin : g_request
      assign bank_request[cluster] = candidate_valid[cluster] && (candidate_bank[cluster] == 2'(bank));
    end

    rem_round_robin #(
      .WIDTH (4)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (bank_accept[bank]),
      .request (bank_request),
      .grant   (bank_grant[bank])
    );

    // Select the winner's payload
    always_comb begin
      logic [PAYLOAD_WIDTH-1:0] selected;
      selected = '0;
      for (int cluster = 0; cluster < 4; cluster++) begin
        selected = selected | (candidate[cluster] & {PAYLOAD_WIDTH{bank_grant[bank][cluster]}});
      end
      bank_suffix[bank] = selected[88];
      bank_entry[bank] = selected[85:79];
      bank_packet[bank] = selected[78:48];
      bank_offset[bank] = selected[47:32];
      bank_flow[bank] = selected[31:16];
      bank_rule[bank] = selected[15:0];
    end

    // Take the request valid from the requests, so that the bank's gate enable skips the arbiter
    assign bank_valid[bank] = bank_accept[bank] && (bank_request != 4'd0);
  end

endmodule
