// Moray-REM slice testbench
`timescale 1ns/1ps

module rem_slice_tb;
  import rem_tb_pkg::*;

  localparam int CASE_WORDS = 1 << 16;
  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int CORE_READY_MIN_CYCLES = 144;
  localparam int CORE_READY_MAX_CYCLES = 600;
  localparam int SETTLE_CYCLES = 40;

  localparam int MODE_FULL = 0;
  localparam int MODE_SPARSE = 1;
  localparam int MODE_SINGLE = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = -1;
  localparam int READY_RANDOM = -2;

  // Commands 1 to 10 and 255 share the case-file opcodes; case opcodes 11 to 13 run beside the stream
  localparam int OP_APB_WRITE = 1;
  localparam int OP_APB_READ = 2;
  localparam int OP_APB_READ_ERR = 3;
  localparam int OP_BEAT = 4;
  localparam int OP_IDLE = 5;
  localparam int OP_EXPECT = 6;
  localparam int OP_DRAIN = 7;
  localparam int OP_READY = 8;
  localparam int OP_EXPECT_COUNT = 9;
  localparam int OP_APB_WRITE_ERR = 10;
  localparam int CASE_DELAY = 11;
  localparam int CASE_READY_NOW = 12;
  localparam int CASE_EXPECT_HELD = 13;
  localparam int OP_NOTE = 32;
  localparam int OP_DELAY = 33;
  localparam int OP_CORE_RESET = 34;
  localparam int OP_CORE_ASSERT = 35;
  localparam int OP_WAIT_CORE_READY = 36;
  localparam int OP_RESET_WITH_BEAT = 37;
  localparam int OP_FIRST_ACCESS = 38;
  localparam int OP_CHECK_FIRST_ACCESS = 39;
  localparam int OP_CORE_RESET_IN_ACCESS = 40;
  localparam int OP_APB_RESET_IN_READ = 41;
  localparam int OP_APB_RESET = 42;
  localparam int OP_APB_RESET_IN_WRITE = 43;
  localparam int OP_EXPECT_WAITING = 44;
  localparam int OP_POLL_CLEAR = 45;
  localparam int OP_SLED_BEGIN = 46;
  localparam int OP_SLED_END = 47;
  localparam int OP_LATENCY = 48;
  localparam int OP_WORKLOAD_FIGURES = 49;
  localparam int OP_WAIT_TX = 50;
  localparam int OP_CLEAR_EXPECTED = 51;
  localparam int OP_LATENCY_FIGURE = 52;
  localparam int OP_POLL_THROTTLE = 53;
  localparam int OP_CORE_RESET_UNSEEN = 54;
  localparam int OP_THROUGHPUT = 55;
  localparam int OP_EXPECT_HELD = 56;
  localparam int OP_END = 255;

  // Run control
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 1.0;
  real pclk_period_ns = 10.0;
  longint unsigned cycle = 0;
  bit checks_on = 0;
  int error_count = 0;
  int max_errors = 1;
  longint unsigned watchdog_cycles = 0;
  int cells_per_cluster = 256;
  rem_model model;

  // Ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [15:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [47:0] report_data;
  wire report_valid;
  logic report_ready = 1'b0;
  logic [15:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  rem_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .report_data(report_data),
    .report_valid(report_valid),
    .report_ready(report_ready),
    .apb_addr(apb_addr),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // Failure reporting
  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
    error_count++;
    if (error_count >= max_errors) $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(pclk_period_ns / 4.0);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // Watchdog
  always @(posedge clk) begin
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      max_errors = 1;
      fail($sformatf("watchdog: run %s passed %0d core cycles", test_name, watchdog_cycles));
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard

  int unsigned expected_reports[logic [47:0]];
  logic [47:0] unmatched_reports[$];
  int outstanding_reports = 0;
  int received_reports = 0;

  function automatic void expect_report(logic [47:0] report);
    foreach (unmatched_reports[i]) begin
      if (unmatched_reports[i] == report) begin
        unmatched_reports.delete(i);
        return;
      end
    end
    if (expected_reports.exists(report)) expected_reports[report]++;
    else expected_reports[report] = 1;
    outstanding_reports++;
  endfunction

  function automatic void receive_report(logic [47:0] report);
    received_reports++;
    if (expected_reports.exists(report)) begin
      expected_reports[report]--;
      if (expected_reports[report] == 0) expected_reports.delete(report);
      outstanding_reports--;
    end else begin
      unmatched_reports.push_back(report);
    end
  endfunction

  function automatic void clear_scoreboard();
    expected_reports.delete();
    unmatched_reports.delete();
    outstanding_reports = 0;
  endfunction

  function automatic string report_text(logic [47:0] report);
    return $sformatf("{flow 0x%04h, rule 0x%04h, offset %0d}", report[47:32], report[31:16], report[15:0]);
  endfunction

  function automatic void check_no_unexpected(string context_text);
    if (unmatched_reports.size() != 0)
      fail($sformatf("%s: %0d unexpected reports, first %s", context_text, unmatched_reports.size(),
                     report_text(unmatched_reports[0])));
  endfunction

  function automatic void check_none_missing(string context_text);
    int shown = 0;
    if (outstanding_reports == 0) return;
    foreach (expected_reports[report]) begin
      if (shown < 4) note($sformatf("  missing %s x%0d", report_text(report), expected_reports[report]));
      shown++;
    end
    fail($sformatf("%s: %0d expected reports never arrived", context_text, outstanding_reports));
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Stream source, report sink and port monitors

  typedef struct {
    beat_t beat;
    int gap;
  } tx_item_t;

  tx_item_t tx_queue[$];
  bit tx_presenting = 0;
  bit tx_flush = 0;
  bit tx_since_settle = 0;
  longint unsigned accept_edge[$];
  int accept_bytes[$];
  realtime accept_time[$];
  longint unsigned last_accept_edge = 0;
  longint unsigned accepted_beats = 0;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;

  logic previous_report_valid = 1'b0;
  logic previous_report_ready = 1'b0;
  logic [47:0] previous_report_data = '0;
  logic previous_rst_n = 1'b0;
  longint unsigned report_rise_edge = 0;
  int report_rises = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Check the ports
    if (checks_on) begin
      if (s_axis_tvalid && s_axis_tready && !rst_n) fail("s_axis transfer accepted while rst_n is low");
      if (report_valid && !rst_n) fail("report_valid high while rst_n is low");
      if (report_valid && report_ready && rst_n) receive_report(report_data);
      if (rst_n && previous_rst_n && previous_report_valid && !previous_report_ready) begin
        if (!report_valid) fail("report_valid fell before report_ready");
        else if (report_data != previous_report_data)
          fail($sformatf("report_data changed from %s to %s while report_ready was low",
                         report_text(previous_report_data), report_text(report_data)));
      end
      if (report_valid && !previous_report_valid) begin
        report_rise_edge = cycle - 1;
        report_rises++;
      end
    end
    previous_report_valid <= report_valid;
    previous_report_ready <= report_ready;
    previous_report_data <= report_data;
    previous_rst_n <= rst_n;

    // Drive beats
    if (s_axis_tvalid && s_axis_tready) begin
      accept_edge.push_back(cycle);
      accept_bytes.push_back($countones(s_axis_tkeep));
      accept_time.push_back($realtime);
      last_accept_edge = cycle;
      accepted_beats++;
      if (tx_queue.size() > 0) void'(tx_queue.pop_front());
      tx_presenting = 0;
    end
    if (tx_flush) begin
      tx_queue.delete();
      tx_presenting = 0;
      tx_flush = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!tx_presenting) begin
      if (tx_queue.size() > 0 && tx_queue[0].gap > 0) begin
        tx_queue[0].gap--;
        s_axis_tvalid <= 1'b0;
      end else if (tx_queue.size() > 0) begin
        s_axis_tdata <= tx_queue[0].beat.data;
        s_axis_tkeep <= tx_queue[0].beat.keep;
        s_axis_tlast <= tx_queue[0].beat.last;
        s_axis_tuser <= tx_queue[0].beat.user;
        s_axis_tvalid <= 1'b1;
        tx_presenting = 1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    // Drive report_ready
    case (ready_mode)
      READY_ALWAYS: report_ready <= 1'b1;
      READY_LOW: report_ready <= 1'b0;
      READY_RANDOM: report_ready <= ($urandom_range(99) < ready_percent);
      default: report_ready <= ((cycle % ready_mode) == 0);
    endcase
  end

  always @(posedge pclk) begin
    if (checks_on && !presetn && apb_ready) fail("apb_ready high while presetn is low");
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Give up when no beat is taken for a long time
  task automatic wait_tx_idle();
    longint unsigned beats;
    longint unsigned since;
    beats = accepted_beats;
    since = cycle;
    while (tx_queue.size() != 0 || s_axis_tvalid) begin
      @(posedge clk);
      if (accepted_beats != beats) begin
        beats = accepted_beats;
        since = cycle;
      end else if (cycle - since > 20000) begin
        fail("no beat taken for 20,000 cycles");
        since = cycle;
      end
    end
  endtask

  // Let the skid buffer and serializer empty before a configuration access
  task automatic settle();
    wait_tx_idle();
    if (tx_since_settle) wait_cycles(SETTLE_CYCLES);
    tx_since_settle = 0;
  endtask

  // ---------------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit now);
    int waits;
    rdata = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    // Drive a quarter period after the edge, so no input changes with pclk
    if (!now) begin
      @(posedge pclk);
      #(pclk_period_ns / 4.0);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
    end else begin
      #(pclk_period_ns / 4.0);
      apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (apb_ready) begin
          rdata = apb_rdata;
          error = apb_slverr;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT_CYCLES) begin
          fail($sformatf("APB %s of 0x%04h got no apb_ready in %0d pclk cycles",
                         write ? "write" : "read", address, waits));
          aborted = 1;
          break;
        end
      end
    end
    #(pclk_period_ns / 4.0);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Command program

  typedef struct {
    int op;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [47:0] report;
    beat_t beat;
    int count;
    int value;
    bit concurrent;
    string text;
  } command_t;

  command_t commands[$];

  function automatic command_t new_command(int op);
    command_t command;
    command.op = op;
    command.address = '0;
    command.data = '0;
    command.mask = '1;
    command.report = '0;
    command.beat = '0;
    command.count = 0;
    command.value = 0;
    command.concurrent = 0;
    command.text = "";
    return command;
  endfunction

  function automatic void push(command_t command);
    commands.push_back(command);
  endfunction

  function automatic void do_write(logic [15:0] address, logic [31:0] data, bit concurrent = 0);
    command_t command = new_command(OP_APB_WRITE);
    command.address = address;
    command.data = data;
    command.concurrent = concurrent;
    push(command);
    model.apb_write(address, data);
  endfunction

  function automatic void do_check(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                                   string text = "", bit concurrent = 0);
    command_t command = new_command(OP_APB_READ);
    command.address = address;
    command.mask = mask;
    command.data = expected;
    command.text = text;
    command.concurrent = concurrent;
    push(command);
  endfunction

  function automatic void do_error(bit write, logic [15:0] address, logic [31:0] data = '0);
    command_t command = new_command(write ? OP_APB_WRITE_ERR : OP_APB_READ_ERR);
    command.address = address;
    command.data = data;
    push(command);
  endfunction

  function automatic void do_op(int op, int count = 0, string text = "");
    command_t command = new_command(op);
    command.count = count;
    command.text = text;
    push(command);
  endfunction

  function automatic void do_idle(int count);
    do_op(OP_IDLE, count);
  endfunction

  function automatic void do_drain(int timeout, string text);
    do_op(OP_DRAIN, timeout, text);
  endfunction

  function automatic void do_note(string text);
    do_op(OP_NOTE, 0, text);
  endfunction

  function automatic void do_ready(int mode, int percent = 50, bit concurrent = 0);
    command_t command = new_command(OP_READY);
    command.value = mode;
    command.count = percent;
    command.concurrent = concurrent;
    push(command);
  endfunction

  // Check that the stream stays stopped while beats wait
  function automatic void do_expect_held(int cycles, string text);
    command_t command = new_command(OP_EXPECT_HELD);
    command.count = cycles;
    command.text = text;
    command.concurrent = 1;
    push(command);
  endfunction

  function automatic void take_model_reports();
    while (model.reports.size() > 0) begin
      command_t command = new_command(OP_EXPECT);
      command.report = model.reports.pop_front();
      push(command);
    end
  endfunction

  function automatic void do_beat(beat_t b, int gap = 0);
    command_t command = new_command(OP_BEAT);
    command.beat = b;
    command.count = gap;
    push(command);
    model.beat(b);
    take_model_reports();
  endfunction

  // Check the status counters against the model
  function automatic void do_check_counters(string text);
    for (int c = 0; c < CLUSTERS; c++) begin
      do_check(status_addr(c, STATUS_THIRD_HIT_DROPS), '1, 32'(model.third_hit_drops[c]), {text, " THIRD_HIT_DROPS"});
      do_check(status_addr(c, STATUS_QUEUE_DROPS), '1, 0, {text, " QUEUE_DROPS"});
      do_check(status_addr(c, STATUS_CHECK_ERRORS), '1, 32'(model.check_errors[c]), {text, " CHECK_ERRORS"});
    end
  endfunction

  // Append a generated case; its expectations come with it
  logic [127:0] words[CASE_WORDS];

  function automatic void do_case(string name);
    string path;
    int handle;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < CASE_WORDS; i++) words[i] = {8'hFF, 120'h0};
    $readmemh(path, words);
    do_note({"case ", name});
    for (int i = 0; i < CASE_WORDS; i++) begin
      command_t command = new_command(int'(words[i][127:120]));
      command.address = words[i][111:96];
      command.mask = words[i][95:64];
      command.data = words[i][31:0];
      command.count = int'(words[i][31:0]);
      command.value = int'(words[i][31:0]);
      command.report = words[i][47:0];
      command.beat.data = words[i][63:0];
      command.beat.keep = words[i][71:64];
      command.beat.last = words[i][72];
      command.beat.user = words[i][91:76];
      command.text = $sformatf("%s word %0d", name, i);
      if (command.op == OP_EXPECT_COUNT) begin
        command.op = OP_APB_READ;
        command.mask = '1;
      end
      if (command.op == OP_END) break;
      if (command.op == OP_BEAT) command.count = 0;

      // Map the case opcodes that run beside the stream
      case (command.op)
        CASE_DELAY: begin
          command.op = OP_DELAY;
          command.concurrent = 1;
        end
        CASE_READY_NOW: begin
          command.op = OP_READY;
          command.concurrent = 1;
        end
        CASE_EXPECT_HELD: begin
          command.op = OP_EXPECT_HELD;
          command.concurrent = 1;
        end
        default: ;
      endcase
      if (command.op == OP_READY && (command.value == 0 || command.value == 1)) command.value = READY_ALWAYS;
      push(command);
    end
    do_note({"case ", name, " done"});
  endfunction

  // ---------------------------------------------------------------------------
  // Payload builders

  typedef byte unsigned byte_queue_t[$];

  function automatic byte_queue_t text_bytes(string text);
    byte_queue_t result;
    for (int i = 0; i < text.len(); i++) result.push_back(text[i]);
    return result;
  endfunction

  // Split one packet part into beats
  function automatic void send_bytes(byte_queue_t payload, int flow, int mode = MODE_FULL, int gap = 0,
                                     bit last = 1);
    int index = 0;
    while (index < payload.size()) begin
      beat_t b;
      b.data = {$urandom(), $urandom()};
      b.keep = '0;
      b.user = 16'(flow);
      b.last = 1'b0;
      case (mode)
        MODE_FULL: begin
          for (int lane = 0; lane < 8 && index < payload.size(); lane++) begin
            b.data[8*lane +: 8] = payload[index++];
            b.keep[lane] = 1'b1;
          end
        end
        MODE_SINGLE: begin
          int lane = $urandom_range(7);
          b.data[8*lane +: 8] = payload[index++];
          b.keep[lane] = 1'b1;
        end
        default: begin
          logic [7:0] pattern;
          pattern = 8'($urandom());
          if ($urandom_range(9) == 0) pattern = '0;
          for (int lane = 0; lane < 8 && index < payload.size(); lane++) begin
            if (pattern[lane]) begin
              b.data[8*lane +: 8] = payload[index++];
              b.keep[lane] = 1'b1;
            end
          end
        end
      endcase
      if (index >= payload.size() && last) b.last = 1'b1;
      do_beat(b, gap);
    end
  endfunction

  function automatic void send_text(string text, int flow, int mode = MODE_FULL, int gap = 0, bit last = 1);
    send_bytes(text_bytes(text), flow, mode, gap, last);
  endfunction

  function automatic void send_empty_beat(int flow, bit last, int gap = 0);
    beat_t b;
    b.data = {$urandom(), $urandom()};
    b.keep = '0;
    b.last = last;
    b.user = 16'(flow);
    do_beat(b, gap);
  endfunction

  // ---------------------------------------------------------------------------
  // Rule loader

  typedef struct {
    int value;
    bit is_class;
    int quant;
  } element_t;

  typedef element_t element_queue_t[$];

  typedef struct {
    int cluster;
    int index;
    logic [31:0] word;
  } loaded_cell_t;

  loaded_cell_t loaded_cells[$];

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return 0;
  endfunction

  // Elements: a literal, \xHH, or [N] for class N, each with an optional ?, * or +
  function automatic element_queue_t parse_rule(string pattern);
    element_queue_t elements;
    int i = 0;
    while (i < pattern.len()) begin
      element_t element;
      element.is_class = 0;
      element.quant = QUANT_ONE;
      if (pattern[i] == "\\" && pattern[i + 1] == "x") begin
        element.value = hex_digit(pattern[i + 2]) * 16 + hex_digit(pattern[i + 3]);
        i += 4;
      end else if (pattern[i] == "[") begin
        element.value = 0;
        i++;
        while (pattern[i] != "]") begin
          element.value = element.value * 10 + (pattern[i] - "0");
          i++;
        end
        element.is_class = 1;
        i++;
      end else begin
        element.value = pattern[i];
        i++;
      end
      if (i < pattern.len()) begin
        if (pattern[i] == "?") begin element.quant = QUANT_OPTIONAL; i++; end
        else if (pattern[i] == "*") begin element.quant = QUANT_STAR; i++; end
        else if (pattern[i] == "+") begin element.quant = QUANT_PLUS; i++; end
      end
      elements.push_back(element);
    end
    return elements;
  endfunction

  // Write one rule from first_cell on and return its last cell
  function automatic int add_rule(int cluster, int first_cell, string pattern, int rule, int code = ACTION_REPORT,
                                  int counter = 0);
    element_queue_t elements;
    bit tail_skippable;
    bit is_end[$];
    elements = parse_rule(pattern);
    tail_skippable = 1;
    for (int e = elements.size() - 1; e >= 0; e--) begin
      is_end.push_front(tail_skippable);
      if (!(elements[e].quant == QUANT_OPTIONAL || elements[e].quant == QUANT_STAR)) tail_skippable = 0;
    end
    foreach (elements[e]) begin
      loaded_cell_t entry;
      entry.cluster = cluster;
      entry.index = first_cell + e;
      entry.word = cell_word(elements[e].value, elements[e].is_class, elements[e].quant, e == 0, is_end[e], 1,
                             is_end[e] && code == ACTION_SUFFIX);
      do_write(cell_addr(cluster, entry.index), entry.word);
      loaded_cells.push_back(entry);
      if (is_end[e]) do_write(action_addr(cluster, entry.index % 256), action_word(code, counter, rule));
    end
    return first_cell + elements.size() - 1;
  endfunction

  // Suffix end cell below the prefix end cell, both in one group
  function automatic void add_counter_pair(int cluster, int suffix_cell, string suffix, int prefix_cell,
                                           string prefix, int rule, int counter, int minimum, int maximum);
    void'(add_rule(cluster, suffix_cell, suffix, rule, ACTION_SUFFIX, counter));
    void'(add_rule(cluster, prefix_cell, prefix, rule + 1, ACTION_PREFIX, counter));
    do_write(bounds_addr(counter >> 7, counter & 127), bounds_word(minimum, maximum));
  endfunction

  function automatic void unload_rules();
    foreach (loaded_cells[i]) do_write(cell_addr(loaded_cells[i].cluster, loaded_cells[i].index), '0);
    loaded_cells.delete();
  endfunction

  function automatic void reload_cells(bit concurrent = 0);
    foreach (loaded_cells[i])
      do_write(cell_addr(loaded_cells[i].cluster, loaded_cells[i].index), loaded_cells[i].word, concurrent);
  endfunction

  function automatic void check_cells_disabled(string text);
    foreach (loaded_cells[i])
      do_check(cell_addr(loaded_cells[i].cluster, loaded_cells[i].index), '1, loaded_cells[i].word & ~32'h2000,
               $sformatf("(cell %0d.%0d %s)", loaded_cells[i].cluster, loaded_cells[i].index, text));
  endfunction

  // Class 1 digits, class 2 letters a to d, class 3 every byte of the alphabet
  function automatic void load_classes(int cluster, string alphabet);
    for (int i = 0; i < alphabet.len(); i++) begin
      logic [31:0] vector;
      byte value;
      value = alphabet[i];
      vector = 32'h0000_0008;
      if (value >= "0" && value <= "9") vector[1] = 1'b1;
      if (value >= "a" && value <= "d") vector[2] = 1'b1;
      do_write(class_addr(cluster, value), vector);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Executor

  typedef struct {
    longint unsigned first_beat;
    longint unsigned last_beat;
  } section_t;

  section_t sections[$];
  bit in_section = 0;
  section_t open_section;
  longint unsigned core_release_edge = 0;
  int worst_latency = 0;
  int sled_received = 0;
  longint unsigned sled_first_beat = 0;
  bit sled_throttle_seen = 0;
  bit first_access_error = 0;
  longint unsigned beats_at_release = 0;
  int longest_idle_cycles = 0;
  realtime idle_window_start = 0;
  realtime idle_window_end = 0;
  bit trace = 0;

  task automatic assert_core_reset();
    rst_n = 1'b0;
    #0.001;
    if (s_axis_tready) fail("s_axis_tready not forced low by rst_n");
    if (report_valid) fail("report_valid not forced low by rst_n");
    tx_flush = 1;
    clear_scoreboard();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
    core_release_edge = cycle;
  endtask

  // s_axis_tready stays low through the internal reset and the clear
  task automatic wait_core_ready();
    longint unsigned start;
    start = core_release_edge;
    while (!s_axis_tready && cycle - start <= CORE_READY_MAX_CYCLES) @(posedge clk);
    if (!s_axis_tready)
      fail($sformatf("s_axis_tready still low %0d cycles after rst_n release", cycle - start));
    else if (cycle - start < CORE_READY_MIN_CYCLES)
      fail($sformatf("s_axis_tready rose %0d cycles after rst_n release, before the position-store clear ended",
                     cycle - start));
    else
      note($sformatf("s_axis_tready rose %0d cycles after rst_n release", cycle - start));
  endtask

  // Place a reset edge away from both clocks
  task automatic off_edge();
    @(posedge clk);
    #(clk_period_ns * 0.37);
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  // One APB command from the program
  task automatic run_apb(command_t command);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit write;
    write = command.op == OP_APB_WRITE || command.op == OP_APB_WRITE_ERR;
    if (!command.concurrent) settle();

    // Drive a read with the inverse of the expected data, so a read that writes is seen
    apb_access(write, command.address, write ? command.data : ~command.data, rdata, error, aborted, 0);
    if (aborted) begin
      fail($sformatf("APB access to 0x%04h aborted %s", command.address, command.text));
    end else if (command.op == OP_APB_WRITE_ERR || command.op == OP_APB_READ_ERR) begin
      if (!error) fail($sformatf("APB %s of 0x%04h completed without apb_slverr %s", write ? "write" : "read",
                                 command.address, command.text));
    end else if (error) begin
      fail($sformatf("APB %s of 0x%04h answered apb_slverr %s", write ? "write" : "read", command.address,
                     command.text));
    end else if (!write && ((rdata & command.mask) != (command.data & command.mask))) begin
      fail($sformatf("APB read of 0x%04h %s: 0x%08h, expected 0x%08h under mask 0x%08h", command.address,
                     command.text, rdata, command.data, command.mask));
    end
  endtask

  // Wait for every expected report, then a quiet window for strays
  task automatic drain(int timeout, string text);
    longint unsigned start;
    wait_tx_idle();
    start = cycle;
    while (outstanding_reports > 0 && cycle - start < timeout) @(posedge clk);
    wait_cycles(60);
    check_none_missing(text);
    check_no_unexpected(text);
  endtask

  // Offer one beat on an idle slice and time its first report
  task automatic measure_latency(command_t command);
    longint unsigned start;
    int rises;
    int latency;
    int lane;
    int group;
    lane = command.value;
    group = command.count;
    wait_tx_idle();
    wait_cycles(40);
    rises = report_rises;
    tx_queue.push_back('{beat: command.beat, gap: 0});
    wait_tx_idle();
    start = cycle;
    while (report_rises == rises && cycle - start < 100) @(posedge clk);
    if (report_rises == rises) begin
      fail($sformatf("latency %s: no report", command.text));
      return;
    end
    latency = int'(report_rise_edge - (last_accept_edge + 7 + lane + group)) + 1;
    note($sformatf("latency %s, lane %0d, group %0d: %0d cycles", command.text, lane, group, latency));
    if (latency > worst_latency) worst_latency = latency;
    if (latency != int'(command.data))
      fail($sformatf("latency %s (lane %0d, group %0d): %0d cycles, specified %0d", command.text, lane, group,
                     latency, command.data));
  endtask

  // No beat is taken while the stream is held, and beats are waiting throughout
  task automatic expect_held(command_t command);
    longint unsigned beats;
    int ready_cycles;
    beats = accepted_beats;
    ready_cycles = 0;
    if (tx_queue.size() == 0 && !s_axis_tvalid) begin
      fail($sformatf("%s: no beat waiting to be held", command.text));
      return;
    end
    repeat (command.count) begin
      @(posedge clk);
      if (s_axis_tready) ready_cycles++;
    end
    if (ready_cycles != 0 || accepted_beats != beats)
      fail($sformatf("%s: s_axis_tready high in %0d of %0d cycles and %0d beats taken while the stream should be held",
                     command.text, ready_cycles, command.count, accepted_beats - beats));
    else
      note($sformatf("%s: stream held for %0d cycles with %0d beats waiting", command.text, command.count,
                     tx_queue.size()));
  endtask

  // Read the drop counters of every cluster
  task automatic read_drops(output int total);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 2; k++) begin
        apb_access(1'b0, status_addr(c, k), '0, rdata, error, aborted, 0);
        if (error || aborted) fail("drop counter read failed");
        total += int'(rdata);
      end
    end
  endtask

  // Reports plus counted drops must equal the hits of the burst
  task automatic check_sled(command_t command);
    int drops;
    int received;
    longint unsigned widest_gap;
    wait_tx_idle();
    widest_gap = 0;
    for (longint unsigned i = sled_first_beat + 3; i < accepted_beats; i++)
      if (accept_edge[i] - accept_edge[i - 1] > widest_gap) widest_gap = accept_edge[i] - accept_edge[i - 1];
    wait_cycles(command.count);
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    read_drops(drops);
    received = received_reports - sled_received;
    note($sformatf("%s: %0d hits, %0d reports, %0d counted drops, widest gap between beats %0d cycles", command.text,
                   command.value, received, drops, widest_gap));
    if (received + drops != command.value)
      fail($sformatf("%s: %0d reports plus %0d counted drops differ from %0d hits", command.text, received, drops,
                     command.value));
    if (outstanding_reports != drops)
      fail($sformatf("%s: %0d reports missing but %0d drops counted", command.text, outstanding_reports, drops));
    if (command.mask[0] && widest_gap <= 8) fail($sformatf("%s: s_axis_tready never fell for the throttle",
                                                          command.text));
    check_no_unexpected(command.text);
    clear_scoreboard();
  endtask

  // Core reset in the middle of a long cell read
  task automatic core_reset_in_access(command_t command);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    settle();
    fork
      apb_access(1'b0, command.address, '0, rdata, error, aborted, 0);
      begin
        repeat (2) @(posedge pclk);
        #(13.0);
        assert_core_reset();
        #(12.0);
        release_core_reset();
      end
    join
    if (aborted) fail("access interrupted by core reset never completed");
    else if (!error) fail("access interrupted by core reset completed without apb_slverr");
    else note("access interrupted by core reset answered apb_slverr");
  endtask

  // Core reset pulse that falls between two pclk edges, just after the request rises
  task automatic core_reset_unseen(command_t command);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    settle();
    fork
      apb_access(1'b1, command.address, command.data, rdata, error, aborted, 0);
      begin
        repeat (2) @(posedge pclk);
        #(1.2);
        assert_core_reset();
        #(1.5);
        release_core_reset();
      end
    join
    if (aborted) fail("write across a short core reset never completed");
    else if (!error) fail("write whose request was up when the core left reset completed without apb_slverr");
    else note("request up when the core left reset answered apb_slverr");
  endtask

  // APB reset during a long cell read, an access attempt during the reset, then a write at once
  task automatic apb_reset_in_read(command_t command);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    settle();
    fork
      apb_access(1'b0, command.address, '0, rdata, error, aborted, 0);
      begin
        repeat (3) @(posedge pclk);
        #(3.3);
        assert_apb_reset();
        @(posedge pclk);
        #(1.0);
        apb_sel = 1'b1;
        apb_write = 1'b1;
        apb_addr = command.mask[15:0];
        apb_wdata = ~command.data;
        @(posedge pclk);
        #(1.0);
        apb_enable = 1'b1;
        repeat (3) @(posedge pclk);
        #(1.0);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        #(2.0);
      end
    join
    if (!aborted) note("cell read completed before the APB reset");
    presetn = 1'b1;
    apb_access(1'b1, command.mask[15:0], command.data, rdata, error, aborted, 1);
    if (aborted || error) fail("write in the first cycle after APB reset failed");
  endtask

  task automatic apb_reset_in_write(command_t command);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    settle();
    fork
      apb_access(1'b1, command.address, command.data, rdata, error, aborted, 0);
      begin
        repeat (2) @(posedge pclk);
        #(6.0);
        assert_apb_reset();
        #(20.0);
        presetn = 1'b1;
      end
    join
  endtask

  // Access whose setup phase is in the first pclk cycle after rst_n release
  task automatic first_access(command_t command);
    logic [31:0] rdata;
    bit aborted;
    @(posedge pclk);
    #(pclk_period_ns * 0.4);
    release_core_reset();
    apb_access(1'b1, command.address, command.data, rdata, first_access_error, aborted, 1);
    if (aborted) fail("access in the first cycle after core reset aborted");
    note($sformatf("first access after core reset answered %s", first_access_error ? "apb_slverr" : "OKAY"));
  endtask

  task automatic check_first_access(command_t command);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    apb_access(1'b0, command.address, '0, rdata, error, aborted, 0);
    if (error || aborted) fail("read-back after the first access failed");
    else if (!first_access_error && rdata != command.data)
      fail($sformatf("first access after core reset completed without error, but 0x%04h reads 0x%08h",
                     command.address, rdata));
    else if (first_access_error && rdata == command.data)
      fail("first access after core reset answered apb_slverr, but its write took effect");
  endtask

  // The beat offered at the release is taken once the clear has ended
  task automatic wait_first_beat();
    while (accepted_beats == beats_at_release && cycle - core_release_edge <= CORE_READY_MAX_CYCLES)
      @(posedge clk);
    if (accepted_beats == beats_at_release)
      fail("beat offered in the first cycle after reset was not taken");
    else if (accept_edge[beats_at_release] - core_release_edge < CORE_READY_MIN_CYCLES)
      fail($sformatf("beat offered at reset release taken %0d cycles after it, before the clear ended",
                     accept_edge[beats_at_release] - core_release_edge));
    else
      note($sformatf("beat offered at reset release taken %0d cycles after it",
                     accept_edge[beats_at_release] - core_release_edge));
  endtask

  task automatic reset_with_beat(command_t command);
    settle();
    off_edge();
    assert_core_reset();
    #(9.0);
    release_core_reset();
    beats_at_release = accepted_beats;
    tx_flush = 0;
    tx_queue.delete();
    tx_queue.push_back('{beat: command.beat, gap: 0});
    s_axis_tdata = command.beat.data;
    s_axis_tkeep = command.beat.keep;
    s_axis_tlast = command.beat.last;
    s_axis_tuser = command.beat.user;
    s_axis_tvalid = 1'b1;
    tx_presenting = 1;
    tx_since_settle = 1;
  endtask

  // Rate of one stream: beat j+2 is taken when beat j leaves the two-entry skid buffer, so count bytes two beats back
  task automatic stream_rate(section_t section, output longint unsigned throughput);
    longint unsigned start_edge;
    longint unsigned end_edge;
    longint unsigned bytes = 0;
    start_edge = accept_edge[section.first_beat + 4];
    end_edge = accept_edge[section.last_beat - 1];
    for (longint unsigned i = section.first_beat + 2; i < section.last_beat - 3; i++) bytes += accept_bytes[i];
    throughput = (bytes * 8 * 1000 * 1000) / ((end_edge - start_edge) * longint'(clk_period_ns * 1000.0));
    note($sformatf("stream: %0d beats, %0d bytes in %0d cycles", section.last_beat - section.first_beat, bytes,
                   end_edge - start_edge));
  endtask

  task automatic workload_figures();
    int best = -1;
    longint unsigned best_beats = 0;
    longint unsigned throughput;
    foreach (sections[s]) begin
      if (sections[s].last_beat - sections[s].first_beat > best_beats) begin
        best_beats = sections[s].last_beat - sections[s].first_beat;
        best = s;
      end
    end
    if (best < 0 || best_beats < 64) begin
      fail("workload has no stream of at least 64 beats");
      return;
    end
    stream_rate(sections[best], throughput);
    $display("FIGURE throughput_mbps %0d", throughput);
    $display("FIGURE full_start_ns %0d", longint'(accept_time[sections[best].first_beat + 4]));
    $display("FIGURE full_end_ns %0d", longint'(accept_time[sections[best].last_beat - 1]));
    if (throughput < 7920) fail($sformatf("throughput %0d Mb/s is below the 7,920 Mb/s limit", throughput));
    if (received_reports == 0) fail("workload produced no report");

    // Idle with the configuration loaded, after the last report
    if (longest_idle_cycles < 1000) begin
      wait_cycles(200);
      idle_window_start = $realtime;
      wait_cycles(1000);
      idle_window_end = $realtime;
    end
    $display("FIGURE idle_start_ns %0d", longint'(idle_window_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_window_end));
  endtask

  // Rate of the stream just offered, under a figure name of its own
  task automatic stream_figure(command_t command);
    longint unsigned throughput;
    if (sections.size() == 0 || sections[$].last_beat - sections[$].first_beat < 64) begin
      fail($sformatf("%s: no stream of at least 64 beats", command.text));
      return;
    end
    stream_rate(sections[$], throughput);
    $display("FIGURE %s %0d", command.text, throughput);
    if (throughput < 7920)
      fail($sformatf("%s: %0d Mb/s is below the 7,920 Mb/s limit", command.text, throughput));
  endtask

  task automatic execute();
    for (int pc = 0; pc < commands.size() && error_count < max_errors; pc++) begin
      command_t command;
      command = commands[pc];
      if (trace) note($sformatf("command %0d: op %0d 0x%04h 0x%08h %0d %s", pc, command.op, command.address,
                                command.data, command.count, command.text));
      if (command.op != OP_BEAT && command.op != OP_EXPECT && !command.concurrent && in_section) begin
        wait_tx_idle();
        open_section.last_beat = accepted_beats;
        sections.push_back(open_section);
        in_section = 0;
      end
      case (command.op)
        OP_APB_WRITE, OP_APB_READ, OP_APB_READ_ERR, OP_APB_WRITE_ERR: run_apb(command);
        OP_BEAT: begin
          if (!in_section) begin
            wait_tx_idle();
            open_section.first_beat = accepted_beats;
            in_section = 1;
          end
          tx_queue.push_back('{beat: command.beat, gap: command.count});
          tx_since_settle = 1;
        end
        OP_IDLE: begin
          realtime start_time;
          wait_tx_idle();
          start_time = $realtime;
          wait_cycles(command.count);
          if (sections.size() > 0 && command.count > longest_idle_cycles && outstanding_reports == 0) begin
            longest_idle_cycles = command.count;
            idle_window_start = start_time;
            idle_window_end = $realtime;
          end
        end
        OP_EXPECT: expect_report(command.report);
        OP_DRAIN: drain(command.count, command.text);
        OP_READY: begin
          ready_mode = command.value;
          ready_percent = command.count;
        end
        OP_NOTE: note(command.text);
        OP_DELAY: wait_cycles(command.count);
        OP_WAIT_TX: wait_tx_idle();
        OP_CORE_RESET: begin
          if (!command.concurrent) settle();
          off_edge();
          assert_core_reset();
          #(real'(command.count) / 1000.0);
          release_core_reset();
          wait_core_ready();
        end
        OP_CORE_ASSERT: begin
          settle();
          off_edge();
          assert_core_reset();
          #(real'(command.count) / 1000.0);
        end
        OP_WAIT_CORE_READY: begin
          if (command.value != 0) wait_first_beat();
          else wait_core_ready();
        end
        OP_RESET_WITH_BEAT: reset_with_beat(command);
        OP_FIRST_ACCESS: first_access(command);
        OP_CHECK_FIRST_ACCESS: check_first_access(command);
        OP_CORE_RESET_IN_ACCESS: begin
          core_reset_in_access(command);
          wait_core_ready();
        end
        OP_APB_RESET_IN_READ: apb_reset_in_read(command);
        OP_APB_RESET: begin
          @(posedge pclk);
          #(4.1);
          assert_apb_reset();
          #(real'(command.count));
          presetn = 1'b1;
        end
        OP_APB_RESET_IN_WRITE: apb_reset_in_write(command);
        OP_CORE_RESET_UNSEEN: begin
          core_reset_unseen(command);
          wait_core_ready();
        end
        OP_EXPECT_WAITING: begin
          wait_tx_idle();
          wait_cycles(command.count);
          if (!report_valid) fail("no report waiting under back-pressure");
        end
        OP_POLL_CLEAR: begin
          logic [31:0] rdata;
          bit error;
          bit aborted;
          rdata = 32'h1;
          for (int i = 0; i < 40 && rdata[0]; i++) apb_access(1'b0, ADDR_STATUS, '0, rdata, error, aborted, 0);
          if (rdata[0]) fail("STATUS.CLEAR_BUSY still set long after CONTROL.CLEAR");
        end
        OP_POLL_THROTTLE: begin
          logic [31:0] rdata;
          bit error;
          bit aborted;
          bit seen;
          seen = 0;
          for (int i = 0; i < 40 && !seen && (tx_queue.size() != 0 || s_axis_tvalid); i++) begin
            apb_access(1'b0, ADDR_STATUS, '0, rdata, error, aborted, 0);
            seen = rdata[1];
          end
          if (!seen) fail("STATUS.THROTTLED never read as 1 while the sled streamed");
        end
        OP_SLED_BEGIN: begin
          settle();
          sled_received = received_reports;
          sled_first_beat = accepted_beats;
        end
        OP_SLED_END: check_sled(command);
        OP_LATENCY: measure_latency(command);
        OP_LATENCY_FIGURE: $display("FIGURE report_latency_cycles %0d", worst_latency);
        OP_WORKLOAD_FIGURES: workload_figures();
        OP_THROUGHPUT: stream_figure(command);
        OP_EXPECT_HELD: expect_held(command);
        OP_CLEAR_EXPECTED: begin
          wait_tx_idle();
          clear_scoreboard();
        end
        default: fail($sformatf("unknown command %0d %s", command.op, command.text));
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start-up

  task automatic start_up();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4.0 * pclk_period_ns - 2.0);
    checks_on = 1;
    #(2.0 + 0.33 * pclk_period_ns);
    presetn = 1'b1;
    #(1.77 * clk_period_ns);
    release_core_reset();
    wait_core_ready();
    apb_access(1'b0, status_addr(0, STATUS_CELLS), '0, rdata, error, aborted, 0);
    cells_per_cluster = int'(rdata);
    if (error || aborted || cells_per_cluster < 192 || cells_per_cluster > 288 || cells_per_cluster % 8 != 0) begin
      fail($sformatf("CELLS status reads %0d", cells_per_cluster));
      cells_per_cluster = 256;
    end
    model = new(cells_per_cluster);
    note($sformatf("slice up: %0d cells per cluster", cells_per_cluster));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  `include "rem_slice_tb_runs.svh"

  initial begin
    longint unsigned limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("max_errors=%d", max_errors)) ;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    limit = 300000;
    if ($value$plusargs("watchdog=%d", limit)) ;
    watchdog_cycles = limit;
    model = new(256);
    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, clk_period_ns));
    start_up();
    case (test_name)
      "workload": build_workload();
      "latency": build_latency();
      "operators": build_operators();
      "gaps": build_gaps();
      "counters": build_counters();
      "drops": build_drops();
      "core_reset": build_core_reset();
      "apb_reset": build_apb_reset();
      "config": build_config();
      "random": build_random();
      "offset_wrap": build_offset_wrap();
      "long_hold": build_long_hold();
      "hit_order": build_hit_order();
      "group_hits": build_group_hits();
      "group_sweep": build_group_sweep();
      "held_prefixes": build_held_prefixes();
      "backlog": build_backlog();
      "throughput": build_throughput();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d commands", commands.size()));
    execute();
    wait_tx_idle();
    wait_cycles(20);
    check_no_unexpected("end of run");
    check_none_missing("end of run");
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
