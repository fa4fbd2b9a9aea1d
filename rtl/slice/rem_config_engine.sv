// Core-side configuration engine

module rem_config_engine (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request,
  input  logic [2:0]      hold_target,
  input  logic [1:0]      hold_unit,
  input  logic [10:0]     hold_index,
  input  logic            hold_write,
  input  logic [31:0]     hold_wdata,
  input  logic            hold_inject,
  output logic            acknowledge,
  output logic [31:0]     response_data,
  output logic            response_error,

  output logic            config_slot_valid,
  output logic [1:0]      config_slot_kind,
  output logic [1:0]      config_slot_cluster,
  output logic [10:0]     config_address,
  output logic [33:0]     config_wdata,
  input  logic [3:0]      cluster_rvalid,
  input  logic [3:0][33:0] cluster_rdata,

  output logic [3:0]      bounds_request,
  output logic            bounds_write,
  output logic [6:0]      bounds_entry,
  output logic [30:0]     bounds_wdata,
  input  logic [3:0]      bounds_done,
  input  logic [3:0][31:0] bounds_rdata,

  output logic            clear_start,
  output logic            packet_write,
  output logic [31:0]     packet_write_value,
  input  logic [31:0]     packet_number,
  input  logic            clear_busy,
  input  logic            throttle,
  input  logic            report_empty,

  output logic            busy
);

  localparam logic [2:0]  TARGET_ID      = 3'd1;
  localparam logic [2:0]  TARGET_CONTROL = 3'd2;
  localparam logic [2:0]  TARGET_STATUS  = 3'd3;
  localparam logic [2:0]  TARGET_PACKET  = 3'd4;
  localparam logic [2:0]  TARGET_BOUNDS  = 3'd5;
  localparam logic [2:0]  TARGET_CLUSTER = 3'd6;
  localparam logic [31:0] ID_VALUE = 32'h52454D01;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_BANK,
    WAIT_CLUSTER,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        request_seen_low;
  logic        request_dropped;
  logic [2:0]  target;
  logic [1:0]  unit;
  logic [10:0] index;
  logic        write;
  logic [31:0] wdata;
  logic        inject;
  logic [5:0]  check_bits;
  logic [33:0] cluster_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] answer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] cluster_answer;
  logic        finish;
  logic [31:0] finish_data;
  logic        finish_error;

  rem_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Compute the action entry check bits
  always_comb begin
    check_bits = '0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      check_bits[bit_index % 6] = check_bits[bit_index % 6] ^ wdata[bit_index];
    end
    check_bits[0] = check_bits[0] ^ inject;
  end

  // Shape the cluster write data by target
  always_comb begin
    case (index[10:9])
      2'd0: cluster_wdata = {18'd0, wdata[15:0]};
      2'd2: cluster_wdata = {check_bits, wdata[27:0]};
      default: cluster_wdata = {2'd0, wdata};
    endcase
  end

  // Mask the cluster read data by target
  assign answer = cluster_rdata[unit];

  always_comb begin
    case (index[10:9])
      2'd0: cluster_answer = {16'd0, answer[15:0]};
      2'd1: cluster_answer = answer[31:0];
      2'd2: cluster_answer = {4'd0, answer[27:0]};
      default: cluster_answer = {16'd0, answer[15:0]};
    endcase
  end

  // Decide when and how the access finishes
  always_comb begin
    finish = 1'b0;
    finish_data = '0;
    finish_error = 1'b0;
    case (state)
      EXECUTE: begin
        case (target)
          TARGET_ID: begin
            finish = 1'b1;
            finish_data = ID_VALUE;
          end
          TARGET_CONTROL: begin
            finish = 1'b1;
          end
          TARGET_STATUS: begin
            finish = 1'b1;
            finish_data = {29'd0, report_empty, throttle, clear_busy};
          end
          TARGET_PACKET: begin
            finish = 1'b1;
            finish_data = packet_number;
          end
          TARGET_BOUNDS: begin
            finish = 1'b0;
          end
          TARGET_CLUSTER: begin
            finish = write && index == {2'd3, 9'd3};
          end
          default: begin
            finish = 1'b1;
            finish_error = 1'b1;
          end
        endcase
      end
      WAIT_BANK: begin
        finish = bounds_done[unit];
        finish_data = bounds_rdata[unit];
      end
      WAIT_CLUSTER: begin
        finish = cluster_rvalid[unit];
        finish_data = cluster_answer;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // Run the access; answer only while the request is still up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      request_seen_low <= 1'b0;
      request_dropped <= 1'b0;
      config_slot_valid <= 1'b0;
      bounds_request <= '0;
      clear_start <= 1'b0;
      packet_write <= 1'b0;
    end else begin
      config_slot_valid <= 1'b0;
      bounds_request <= '0;
      clear_start <= 1'b0;
      packet_write <= 1'b0;

      if (!request_sync) begin
        request_seen_low <= 1'b1;
        request_dropped <= 1'b1;
      end

      case (state)
        // A request already up when the core leaves reset is refused
        IDLE: begin
          if (request_sync) begin
            if (!request_seen_low) begin
              acknowledge <= 1'b1;
              response_data <= '0;
              response_error <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              request_dropped <= 1'b0;
              state <= EXECUTE;
            end
          end
        end

        EXECUTE: begin
          if (target == TARGET_CONTROL && write && wdata[0]) begin
            clear_start <= 1'b1;
          end
          if (target == TARGET_PACKET && write) begin
            packet_write <= 1'b1;
          end
          if (target == TARGET_BOUNDS) begin
            bounds_request[unit] <= 1'b1;
            state <= WAIT_BANK;
          end
          if (target == TARGET_CLUSTER && !finish) begin
            config_slot_valid <= 1'b1;
            state <= WAIT_CLUSTER;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      if (finish) begin
        if (request_dropped || !request_sync) begin
          state <= IDLE;
        end else begin
          acknowledge <= 1'b1;
          response_data <= finish_data;
          response_error <= finish_error;
          state <= ACKNOWLEDGE;
        end
      end
    end
  end

  // Capture the held access once the request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      target <= hold_target;
      unit <= hold_unit;
      index <= hold_index;
      write <= hold_write;
      wdata <= hold_wdata;
      inject <= hold_inject;
    end
  end

  // Hold the configuration bus from slot issue until the answer
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      config_address <= index;
      config_wdata <= cluster_wdata;
    end
  end

  assign config_slot_kind = write ? 2'd1 : 2'd2;
  assign config_slot_cluster = unit;
  assign bounds_write = write;
  assign bounds_entry = index[6:0];
  assign bounds_wdata = {wdata[30:16], 1'b0, wdata[14:0]};
  assign packet_write_value = wdata;
  assign busy = (state != IDLE);

endmodule
