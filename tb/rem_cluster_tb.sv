// Moray-REM cluster slot testbench
`timescale 1ns/1ps

module rem_cluster_tb;

  localparam int RISE_CYCLES = 4;
  localparam int ARRAY_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 2000;

  // Run control
  string test_name = "bubble";
  real clk_period_ns = 1.0;
  longint unsigned cycle = 0;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot_valid = 1'b0;
  logic [1:0]  slot_kind = 2'd0;
  logic        slot_sop = 1'b0;
  logic [7:0]  slot_byte = 8'd0;
  logic [15:0] slot_offset = 16'd0;
  logic [15:0] slot_flow = 16'd0;
  logic [31:0] slot_packet = 32'd0;
  logic [10:0] slot_cfg_addr = 11'd0;
  logic [33:0] slot_cfg_wdata = 34'd0;
  wire  [3:0]  scan_out;
  wire         cfg_rvalid;
  wire  [33:0] cfg_rdata;
  wire         hit_valid;
  wire  [1:0]  hit_action;
  wire  [15:0] hit_rule;
  wire  [8:0]  hit_counter;
  wire  [15:0] hit_flow;
  wire  [31:0] hit_packet;
  wire  [15:0] hit_offset;
  wire         hit_busy;
  wire         hit_hiwater;

  rem_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clk_active     (1'b1),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .slot_valid     (slot_valid),
    .slot_kind      (slot_kind),
    .slot_sop       (slot_sop),
    .slot_byte      (slot_byte),
    .slot_offset    (slot_offset),
    .slot_flow      (slot_flow),
    .slot_packet    (slot_packet),
    .slot_cfg_addr  (slot_cfg_addr),
    .slot_cfg_wdata (slot_cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .hit_valid      (hit_valid),
    .hit_ready      (1'b1),
    .hit_action     (hit_action),
    .hit_rule       (hit_rule),
    .hit_counter    (hit_counter),
    .hit_flow       (hit_flow),
    .hit_packet     (hit_packet),
    .hit_offset     (hit_offset),
    .hit_busy       (hit_busy),
    .hit_hiwater    (hit_hiwater)
  );

  // Stop at the first failure
  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    $finish;
  endfunction

  // Clock and watchdog
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, WATCHDOG_CYCLES));
    end
  end

  // No configuration answer without a configuration slot, and no hit without an enabled cell
  always @(posedge clk) begin
    if (rst_n && cfg_rvalid) fail("cfg_rvalid without a configuration slot");
    if (rst_n && hit_valid) fail("hit_valid with every cell disabled");
  end

  // Offer slots of one kind in consecutive cycles
  task automatic offer(input logic [1:0] kind, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      slot_valid <= 1'b1;
      slot_kind <= kind;
      slot_sop <= (i == 0);
      slot_byte <= 8'($urandom());
      slot_offset <= 16'(i);
      slot_flow <= 16'($urandom());
      slot_packet <= $urandom();
      slot_cfg_addr <= 11'($urandom());
      slot_cfg_wdata <= {2'($urandom()), $urandom()};
    end
    @(posedge clk);
    slot_valid <= 1'b0;
  endtask

  // Count the cycles in which hit_busy is high over a window
  task automatic busy_cycles(input int window, output int high, output int last_high);
    high = 0;
    last_high = -1;
    for (int i = 0; i < window; i++) begin
      @(posedge clk);
      if (hit_busy) begin
        high++;
        last_high = i;
      end
    end
  endtask

  initial begin
    int high;
    int last_high;
    if (!$value$plusargs("test=%s", test_name)) test_name = "bubble";
    $display("[%0.1f ns] run %s, clock %0.3f ns", $realtime, test_name, clk_period_ns);

    // Reset
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    busy_cycles(20, high, last_high);
    if (last_high >= 2) fail($sformatf("hit_busy still high %0d cycles after reset", last_high));

    // Idle cluster
    busy_cycles(ARRAY_CYCLES, high, last_high);
    $display("[%0.1f ns] idle: hit_busy high in %0d of %0d cycles", $realtime, high, ARRAY_CYCLES);
    if (high != 0) fail("hit_busy high while the cluster holds nothing");

    // Kind 3 is a bubble
    offer(2'd3, 8);
    busy_cycles(ARRAY_CYCLES, high, last_high);
    $display("[%0.1f ns] eight slots of kind 3: hit_busy high in %0d of %0d cycles", $realtime, high, ARRAY_CYCLES);
    if (high != 0) fail("hit_busy rose for slots of kind 3, which are bubbles");

    // Byte slots pass the array and leave it empty
    offer(2'd0, 8);
    busy_cycles(RISE_CYCLES, high, last_high);
    if (high == 0) fail($sformatf("hit_busy not high within %0d cycles of a byte slot", RISE_CYCLES));
    busy_cycles(ARRAY_CYCLES, high, last_high);
    $display("[%0.1f ns] eight byte slots: hit_busy last high %0d cycles after the check began", $realtime,
             last_high);
    if (last_high >= ARRAY_CYCLES - 8) fail("hit_busy did not fall after the byte slots left the array");

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
