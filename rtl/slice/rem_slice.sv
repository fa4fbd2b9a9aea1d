// Moray-REM match slice

module rem_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [15:0] s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [47:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,

  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  // Must equal the default of rem_cluster, which is instantiated without override
  localparam int unsigned CELLS_PER_CLUSTER = 192;
  localparam logic [3:0] ACTIVE_TAIL = 4'd8;

  // Resets
  logic reset_async_n;
  logic core_rst_n;
  logic apb_rst_n;

  // APB handshake
  logic        apb_request;
  logic [2:0]  hold_target;
  logic [1:0]  hold_unit;
  logic [10:0] hold_index;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic        hold_inject;
  logic        core_acknowledge;
  logic [31:0] core_response_data;
  logic        core_response_error;

  // Configuration
  logic             config_slot_valid;
  logic [1:0]       config_slot_kind;
  logic [1:0]       config_slot_cluster;
  logic [10:0]      config_address;
  logic [33:0]      config_wdata;
  logic [3:0]       bounds_request;
  logic             bounds_write;
  logic [6:0]       bounds_entry;
  logic [30:0]      bounds_wdata;
  logic [3:0]       bounds_done;
  logic [3:0][31:0] bounds_rdata;
  logic             clear_start;
  logic             clear_busy;
  logic             clear_write;
  logic [6:0]       clear_index;
  logic             packet_write;
  logic [31:0]      packet_write_value;
  logic [31:0]      packet_number;
  logic [30:0]      issued_packet;
  logic [15:0]      issued_offset;
  logic             config_busy;

  // Slots
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic        slot_sop;
  logic [7:0]  slot_byte;
  logic [15:0] slot_offset;
  logic [15:0] slot_flow;
  logic [31:0] slot_packet;
  logic [1:0]  slot_cluster;
  logic        ingress_busy;
  logic [3:0]       port_valid;
  logic [3:0][1:0]  port_kind;
  logic [3:0]       port_sop;
  logic [3:0][7:0]  port_byte;
  logic [3:0][15:0] port_offset;
  logic [3:0][15:0] port_flow;
  logic [3:0][31:0] port_packet;
  logic             fanout_busy;

  // Cluster outputs
  logic [3:0]       cluster_cfg_rvalid;
  logic [3:0][33:0] cluster_cfg_rdata;
  logic [3:0]       cluster_hit_valid;
  logic [3:0][1:0]  cluster_hit_action;
  logic [3:0][15:0] cluster_hit_rule;
  logic [3:0][8:0]  cluster_hit_counter;
  logic [3:0][15:0] cluster_hit_flow;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0] cluster_hit_packet;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][15:0] cluster_hit_offset;
  logic [3:0]       cluster_hit_busy;
  logic [3:0]       cluster_hit_hiwater;
  logic [3:0]       hit_ready;
  logic [3:0][30:0] hit_packet;

  // Top side of the cluster ports
  logic [3:0]       cfg_rvalid_register;
  logic [3:0][33:0] cfg_rdata_register;
  logic [3:0]       cfg_rdata_clk;
  logic [3:0]       busy_register;
  logic [3:0]       hiwater_register;
  logic             hiwater_any;
  logic             report_full;
  logic             report_full_register;
  logic             throttle;
  logic             clk_active;
  logic [3:0]       active_tail;

  // Crossbar and banks
  logic [3:0]       bank_accept;
  logic [3:0]       bank_valid;
  logic [3:0]       bank_suffix;
  logic [3:0][6:0]  bank_entry;
  logic [3:0][30:0] bank_packet;
  logic [3:0][15:0] bank_offset;
  logic [3:0][15:0] bank_flow;
  logic [3:0][15:0] bank_rule;
  logic [3:0]       bank_idle;
  logic             expiry_clk;
  logic [30:0]      expiry_packet;
  logic [15:0]      expiry_offset;
  logic [15:0]      expiry_limit;
  logic             expiry_wrap;
  logic [7:0]       source_valid;
  logic [7:0][47:0] source_data;
  logic [7:0]       source_taken;
  logic             report_empty;

  // Resets
  rem_core_reset u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_async_n (reset_async_n),
    .core_rst_n    (core_rst_n)
  );

  rem_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .rst_n_sync (apb_rst_n)
  );

  // Configuration port
  rem_apb_slave #(
    .CELLS_PER_CLUSTER (CELLS_PER_CLUSTER)
  ) u_apb (
    .pclk                (pclk),
    .apb_rst_n           (apb_rst_n),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_rdata           (apb_rdata),
    .apb_ready           (apb_ready),
    .apb_slverr          (apb_slverr),
    .request             (apb_request),
    .hold_target         (hold_target),
    .hold_unit           (hold_unit),
    .hold_index          (hold_index),
    .hold_write          (hold_write),
    .hold_wdata          (hold_wdata),
    .hold_inject         (hold_inject),
    .core_acknowledge    (core_acknowledge),
    .core_response_data  (core_response_data),
    .core_response_error (core_response_error),
    .core_reset_released (reset_async_n),
    .core_ready          (core_rst_n)
  );

  rem_config_engine u_config (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .request             (apb_request),
    .hold_target         (hold_target),
    .hold_unit           (hold_unit),
    .hold_index          (hold_index),
    .hold_write          (hold_write),
    .hold_wdata          (hold_wdata),
    .hold_inject         (hold_inject),
    .acknowledge         (core_acknowledge),
    .response_data       (core_response_data),
    .response_error      (core_response_error),
    .config_slot_valid   (config_slot_valid),
    .config_slot_kind    (config_slot_kind),
    .config_slot_cluster (config_slot_cluster),
    .config_address      (config_address),
    .config_wdata        (config_wdata),
    .cluster_rvalid      (cfg_rvalid_register),
    .cluster_rdata       (cfg_rdata_register),
    .bounds_request      (bounds_request),
    .bounds_write        (bounds_write),
    .bounds_entry        (bounds_entry),
    .bounds_wdata        (bounds_wdata),
    .bounds_done         (bounds_done),
    .bounds_rdata        (bounds_rdata),
    .clear_start         (clear_start),
    .packet_write        (packet_write),
    .packet_write_value  (packet_write_value),
    .packet_number       (packet_number),
    .clear_busy          (clear_busy),
    .throttle            (throttle),
    .report_empty        (report_empty),
    .busy                (config_busy)
  );

  // Ingress and fanout
  rem_ingress u_ingress (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reset_async_n       (reset_async_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .throttle            (throttle),
    .clear_busy          (clear_busy),
    .config_slot_valid   (config_slot_valid),
    .config_slot_kind    (config_slot_kind),
    .config_slot_cluster (config_slot_cluster),
    .packet_write        (packet_write),
    .packet_write_value  (packet_write_value),
    .packet_number       (packet_number),
    .issued_packet       (issued_packet),
    .issued_offset       (issued_offset),
    .slot_valid          (slot_valid),
    .slot_kind           (slot_kind),
    .slot_sop            (slot_sop),
    .slot_byte           (slot_byte),
    .slot_offset         (slot_offset),
    .slot_flow           (slot_flow),
    .slot_packet         (slot_packet),
    .slot_cluster        (slot_cluster),
    .busy                (ingress_busy)
  );

  rem_slot_fanout u_fanout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot_valid   (slot_valid),
    .slot_kind    (slot_kind),
    .slot_sop     (slot_sop),
    .slot_byte    (slot_byte),
    .slot_offset  (slot_offset),
    .slot_flow    (slot_flow),
    .slot_packet  (slot_packet),
    .slot_cluster (slot_cluster),
    .port_valid   (port_valid),
    .port_kind    (port_kind),
    .port_sop     (port_sop),
    .port_byte    (port_byte),
    .port_offset  (port_offset),
    .port_flow    (port_flow),
    .port_packet  (port_packet),
    .busy         (fanout_busy)
  );

  // Keep the clusters clocked from two cycles before a slot arrives until their busy flags take over
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clk_active <= 1'b1;
      active_tail <= '0;
    end else begin
      if (fanout_busy) begin
        active_tail <= ACTIVE_TAIL;
      end else if (active_tail != 4'd0) begin
        active_tail <= active_tail - 4'd1;
      end
      clk_active <= ingress_busy || fanout_busy || (active_tail != 4'd0) || config_busy || (busy_register != 4'd0);
    end
  end

  // Clusters
  rem_cluster u_cluster0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_active     (clk_active),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .slot_valid     (port_valid[0]),
    .slot_kind      (port_kind[0]),
    .slot_sop       (port_sop[0]),
    .slot_byte      (port_byte[0]),
    .slot_offset    (port_offset[0]),
    .slot_flow      (port_flow[0]),
    .slot_packet    (port_packet[0]),
    .slot_cfg_addr  (config_address),
    .slot_cfg_wdata (config_wdata),
    .cfg_rvalid     (cluster_cfg_rvalid[0]),
    .cfg_rdata      (cluster_cfg_rdata[0]),
    .hit_valid      (cluster_hit_valid[0]),
    .hit_ready      (hit_ready[0]),
    .hit_action     (cluster_hit_action[0]),
    .hit_rule       (cluster_hit_rule[0]),
    .hit_counter    (cluster_hit_counter[0]),
    .hit_flow       (cluster_hit_flow[0]),
    .hit_packet     (cluster_hit_packet[0]),
    .hit_offset     (cluster_hit_offset[0]),
    .hit_busy       (cluster_hit_busy[0]),
    .hit_hiwater    (cluster_hit_hiwater[0])
  );

  rem_cluster u_cluster1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_active     (clk_active),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .slot_valid     (port_valid[1]),
    .slot_kind      (port_kind[1]),
    .slot_sop       (port_sop[1]),
    .slot_byte      (port_byte[1]),
    .slot_offset    (port_offset[1]),
    .slot_flow      (port_flow[1]),
    .slot_packet    (port_packet[1]),
    .slot_cfg_addr  (config_address),
    .slot_cfg_wdata (config_wdata),
    .cfg_rvalid     (cluster_cfg_rvalid[1]),
    .cfg_rdata      (cluster_cfg_rdata[1]),
    .hit_valid      (cluster_hit_valid[1]),
    .hit_ready      (hit_ready[1]),
    .hit_action     (cluster_hit_action[1]),
    .hit_rule       (cluster_hit_rule[1]),
    .hit_counter    (cluster_hit_counter[1]),
    .hit_flow       (cluster_hit_flow[1]),
    .hit_packet     (cluster_hit_packet[1]),
    .hit_offset     (cluster_hit_offset[1]),
    .hit_busy       (cluster_hit_busy[1]),
    .hit_hiwater    (cluster_hit_hiwater[1])
  );

  rem_cluster u_cluster2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_active     (clk_active),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .slot_valid     (port_valid[2]),
    .slot_kind      (port_kind[2]),
    .slot_sop       (port_sop[2]),
    .slot_byte      (port_byte[2]),
    .slot_offset    (port_offset[2]),
    .slot_flow      (port_flow[2]),
    .slot_packet    (port_packet[2]),
    .slot_cfg_addr  (config_address),
    .slot_cfg_wdata (config_wdata),
    .cfg_rvalid     (cluster_cfg_rvalid[2]),
    .cfg_rdata      (cluster_cfg_rdata[2]),
    .hit_valid      (cluster_hit_valid[2]),
    .hit_ready      (hit_ready[2]),
    .hit_action     (cluster_hit_action[2]),
    .hit_rule       (cluster_hit_rule[2]),
    .hit_counter    (cluster_hit_counter[2]),
    .hit_flow       (cluster_hit_flow[2]),
    .hit_packet     (cluster_hit_packet[2]),
    .hit_offset     (cluster_hit_offset[2]),
    .hit_busy       (cluster_hit_busy[2]),
    .hit_hiwater    (cluster_hit_hiwater[2])
  );

  rem_cluster u_cluster3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_active     (clk_active),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .slot_valid     (port_valid[3]),
    .slot_kind      (port_kind[3]),
    .slot_sop       (port_sop[3]),
    .slot_byte      (port_byte[3]),
    .slot_offset    (port_offset[3]),
    .slot_flow      (port_flow[3]),
    .slot_packet    (port_packet[3]),
    .slot_cfg_addr  (config_address),
    .slot_cfg_wdata (config_wdata),
    .cfg_rvalid     (cluster_cfg_rvalid[3]),
    .cfg_rdata      (cluster_cfg_rdata[3]),
    .hit_valid      (cluster_hit_valid[3]),
    .hit_ready      (hit_ready[3]),
    .hit_action     (cluster_hit_action[3]),
    .hit_rule       (cluster_hit_rule[3]),
    .hit_counter    (cluster_hit_counter[3]),
    .hit_flow       (cluster_hit_flow[3]),
    .hit_packet     (cluster_hit_packet[3]),
    .hit_offset     (cluster_hit_offset[3]),
    .hit_busy       (cluster_hit_busy[3]),
    .hit_hiwater    (cluster_hit_hiwater[3])
  );

  // Top-level scan chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  // Register the cluster status and answers on the top side
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_rvalid_register <= '0;
      busy_register <= '0;
      hiwater_register <= '0;
      report_full_register <= 1'b0;
    end else begin
      cfg_rvalid_register <= cluster_cfg_rvalid;
      busy_register <= cluster_hit_busy;
      hiwater_register <= cluster_hit_hiwater;
      report_full_register <= report_full;
    end
  end

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_answer
    rem_clock_gate u_answer_gate (
      .clk       (clk),
      .enable    (cluster_cfg_rvalid[cluster] || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (cfg_rdata_clk[cluster])
    );

    logic [33:0] answer;

    always_ff @(posedge cfg_rdata_clk[cluster]) begin
      answer <= cluster_cfg_rdata[cluster];
    end

    assign cfg_rdata_register[cluster] = answer;

    assign hit_packet[cluster] = cluster_hit_packet[cluster][30:0];
  end

  assign hiwater_any = (hiwater_register != 4'd0);

  // Hold the stream while the report FIFO is full
  // A counter request stuck behind a stalled report port must not fall far
  // behind the issued byte, which the scrubber's offset expiry measures from.
  assign throttle = hiwater_any || report_full_register;

  // Counter crossbar
  rem_hit_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .hit_valid    (cluster_hit_valid),
    .hit_action   (cluster_hit_action),
    .hit_rule     (cluster_hit_rule),
    .hit_counter  (cluster_hit_counter),
    .hit_flow     (cluster_hit_flow),
    .hit_packet   (hit_packet),
    .hit_offset   (cluster_hit_offset),
    .hit_ready    (hit_ready),
    .bank_accept  (bank_accept),
    .bank_valid   (bank_valid),
    .bank_suffix  (bank_suffix),
    .bank_entry   (bank_entry),
    .bank_packet  (bank_packet),
    .bank_offset  (bank_offset),
    .bank_flow    (bank_flow),
    .bank_rule    (bank_rule),
    .report_valid (source_valid[7:4]),
    .report_data  (source_data[7:4]),
    .report_taken (source_taken[7:4])
  );

  // Register the issued position for the scrubbers once a slot has left the serializer.
  // It reaches the banks one edge after the slot register, more than ten edges ahead of
  // any hit of that byte, so a stored offset is never ahead of it.
  rem_clock_gate u_expiry_gate (
    .clk       (clk),
    .enable    (slot_valid || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (expiry_clk)
  );

  // An offset 40,001 to 65,535 bytes behind lies in (issued, issued + 25,535] modulo 65,536,
  // and the carry marks a window that wraps
  always_ff @(posedge expiry_clk) begin
    expiry_packet <= issued_packet;
    expiry_offset <= issued_offset;
    {expiry_wrap, expiry_limit} <= {1'b0, issued_offset} + 17'd25535;
  end

  // Counter banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rem_counter_bank u_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .request_valid  (bank_valid[bank]),
      .request_suffix (bank_suffix[bank]),
      .request_entry  (bank_entry[bank]),
      .request_packet (bank_packet[bank]),
      .request_offset (bank_offset[bank]),
      .request_flow   (bank_flow[bank]),
      .request_rule   (bank_rule[bank]),
      .accept         (bank_accept[bank]),
      .bounds_request (bounds_request[bank]),
      .bounds_write   (bounds_write),
      .bounds_entry   (bounds_entry),
      .bounds_wdata   (bounds_wdata),
      .bounds_done    (bounds_done[bank]),
      .bounds_rdata   (bounds_rdata[bank]),
      .clear_busy     (clear_busy),
      .clear_write    (clear_write),
      .clear_index    (clear_index),
      .packet_counter (packet_number[30:0]),
      .expiry_packet  (expiry_packet),
      .expiry_offset  (expiry_offset),
      .expiry_limit   (expiry_limit),
      .expiry_wrap    (expiry_wrap),
      .result_valid   (source_valid[bank]),
      .result_data    (source_data[bank]),
      .result_taken   (source_taken[bank]),
      .idle           (bank_idle[bank])
    );
  end

  rem_clear_control u_clear (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .clear_start (clear_start),
    .bank_idle   (bank_idle),
    .clear_busy  (clear_busy),
    .clear_write (clear_write),
    .clear_index (clear_index)
  );

  // Report merge
  rem_report_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reset_async_n (reset_async_n),
    .scan_en       (scan_en),
    .source_valid  (source_valid),
    .source_data   (source_data),
    .source_taken  (source_taken),
    .report_valid  (report_valid),
    .report_data   (report_data),
    .report_ready  (report_ready),
    .empty         (report_empty),
    .full          (report_full)
  );

endmodule
