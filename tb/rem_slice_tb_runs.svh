// Moray-REM testbench runs

  // Wait without letting the stream run dry
  function automatic void do_delay(int cycles);
    command_t command = new_command(OP_DELAY);
    command.count = cycles;
    command.concurrent = 1;
    push(command);
  endfunction

  // Return to a known state after a generated case
  function automatic void after_case();
    do_ready(READY_ALWAYS);
    do_write(ADDR_CONTROL, 0);
    core_reset(5000);
  endfunction

  function automatic void core_reset(int width_ps, bit concurrent = 0);
    command_t command = new_command(OP_CORE_RESET);
    command.count = width_ps;
    command.concurrent = concurrent;
    push(command);
    model.core_reset();
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload

  function automatic void build_workload();
    do_case("workload");
    do_op(OP_WORKLOAD_FIGURES);
  endfunction

  // ---------------------------------------------------------------------------
  // Rule-end hit to report port

  function automatic void add_latency(int lane, byte trigger, int prefix_lane, byte prefix, int end_cell,
                                      int expected, string text);
    command_t command = new_command(OP_LATENCY);
    beat_t b;
    b.data = {8{8'h7A}};
    b.keep = 8'hFF;
    b.last = 1'b1;
    b.user = 16'h1A7E;
    b.data[8*lane +: 8] = trigger;
    if (prefix_lane >= 0) b.data[8*prefix_lane +: 8] = prefix;
    command.beat = b;
    command.value = lane;
    command.count = end_cell / 8;
    command.data = expected;
    command.text = text;
    push(command);
    model.beat(b);
    take_model_reports();
    do_drain(200, text);
  endfunction

  function automatic void build_latency();
    int cells[4];
    byte triggers[4];
    cells = '{3, 61, 167, cells_per_cluster - 1};
    triggers = '{"L", "M", "N", "O"};

    // Report rules ending in groups 0, 7, 20 and the last, and in groups 18 and 6
    for (int c = 0; c < CLUSTERS; c++) void'(add_rule(c, cells[c], $sformatf("%c", triggers[c]), 16'h100 + c));
    void'(add_rule(0, 151, "A", 16'h104));
    void'(add_rule(3, 53, "B", 16'h105));

    // Suffix rules below their prefixes in one group
    add_counter_pair(0, 16, "S", 17, "P", 16'h200, 9'h005, 1, 100);
    add_counter_pair(1, 96, "U", 97, "V", 16'h210, 9'h094, 1, 100);
    add_counter_pair(3, cells_per_cluster - 8, "T", cells_per_cluster - 7, "Q", 16'h220, 9'h189, 1, 100);

    for (int c = 0; c < CLUSTERS; c++) begin
      add_latency(0, triggers[c], -1, 0, cells[c], 7, $sformatf("report cluster %0d", c));
      add_latency(7, triggers[c], -1, 0, cells[c], 7, $sformatf("report cluster %0d", c));
    end
    add_latency(3, "L", -1, 0, cells[0], 7, "report cluster 0");
    add_latency(2, "A", -1, 0, 151, 7, "report cluster 0 group 18");
    add_latency(6, "B", -1, 0, 53, 7, "report cluster 3 group 6");
    add_latency(5, "S", 0, "P", 16, 11, "suffix cluster 0");
    add_latency(1, "S", 0, "P", 16, 11, "suffix cluster 0 after adjacent prefix");
    add_latency(7, "U", 2, "V", 96, 11, "suffix cluster 1");
    add_latency(4, "T", 0, "Q", cells_per_cluster - 8, 11, "suffix cluster 3");
    add_latency(7, "T", 3, "Q", cells_per_cluster - 8, 11, "suffix cluster 3");
    do_op(OP_LATENCY_FIGURE);
  endfunction

  // ---------------------------------------------------------------------------
  // Operators, classes, epsilon chains, flows

  function automatic string random_text(string alphabet, int length);
    string text = "";
    for (int i = 0; i < length; i++) text = {text, $sformatf("%c", alphabet[$urandom_range(alphabet.len() - 1)])};
    return text;
  endfunction

  function automatic void random_traffic(string alphabet, int packets, int max_length, bit gaps, int flow);
    for (int p = 0; p < packets; p++) begin
      int mode;
      int length;
      string text;
      mode = $urandom_range(2);
      length = $urandom_range(max_length, 1);
      text = random_text(alphabet, length);
      if (gaps && length > 1 && $urandom_range(3) == 0) begin
        int split = $urandom_range(length - 2);
        send_text(text.substr(0, split), flow + p, mode, 0, 0);
        if ($urandom_range(1) == 0) send_empty_beat(flow + p, 0, $urandom_range(20));
        send_text(text.substr(split + 1, length - 1), flow + p, mode, $urandom_range(30), 1);
      end else begin
        send_text(text, flow + p, mode, gaps ? $urandom_range(2) : 0, 1);
      end
      if ($urandom_range(15) == 0) send_empty_beat(flow + 16'h100 + p, 1, 0);
    end
  endfunction

  function automatic void build_operators();
    string alphabet;
    alphabet = "abcdxyzq0123";
    do_case("operators");
    after_case();
    load_classes(0, alphabet);
    load_classes(3, alphabet);

    // Literals and quantifiers, some across group boundaries
    void'(add_rule(0, 0, "abc", 16'h0010));
    void'(add_rule(0, 5, "a?b?c?d", 16'h0011));
    void'(add_rule(0, 20, "xy+z", 16'h0013));
    void'(add_rule(0, 30, "q[1]+0", 16'h0014));
    void'(add_rule(1, 14, "za?b*c?d", 16'h0021));
    void'(add_rule(1, cells_per_cluster - 3, "3q+", 16'h0023));
    void'(add_rule(2, 71, "y2?", 16'h0031));
    void'(add_rule(0, cells_per_cluster - 40, "[2][2][2]3", 16'h0032));
    void'(add_rule(3, 1, "[1]?[1]*x", 16'h0040));
    void'(add_rule(3, 127, "qq*", 16'h0041));
    void'(add_rule(3, 122, "dz*y", 16'h0042));
    void'(add_rule(2, 154, "cab", 16'h0033));
    void'(add_rule(1, 97, "xq", 16'h0024));

    // Single cells and classes further down the array of cluster 0
    void'(add_rule(0, 53, "abc", 16'h0015));
    void'(add_rule(0, 56, "q", 16'h0016));
    void'(add_rule(0, 61, "bz", 16'h0017));
    void'(add_rule(0, 76, "q[1]", 16'h0018));
    void'(add_rule(0, 139, "x[1]y", 16'h0019));
    void'(add_rule(0, 159, "cd", 16'h001A));
    void'(add_rule(0, 166, "y[1]", 16'h001B));

    // Back-to-back one-byte packets, each with its own flow
    for (int p = 0; p < 16; p++) begin
      beat_t b;
      b.data = {$urandom(), $urandom()};
      b.keep = 8'h01 << (p % 8);
      b.data[8*(p % 8) +: 8] = (p % 3 == 0) ? "d" : "x";
      b.last = 1'b1;
      b.user = 16'hF000 + 16'(p);
      do_beat(b);
    end
    do_drain(2000, "one-byte packets");
    send_text("dy0dzy0dzzzy0cab0xq", 16'h0302, MODE_SPARSE);
    send_text("ac0abc0bz0q1y0x1y0xay0cd0y2yq", 16'h0303, MODE_FULL);
    do_drain(1000, "rules in later groups");

    // Random strings over the rule alphabet
    random_traffic(alphabet, 24, 24, 0, 16'h0300);
    do_drain(10000, "operators random");
    do_check_counters("operators");
  endfunction

  // ---------------------------------------------------------------------------
  // Gaps inside and between packets

  function automatic void build_gaps();
    do_case("gaps");
    after_case();
    void'(add_rule(0, 8, "bb", 16'h0050));
    void'(add_rule(0, 16, "ab", 16'h0051));
    void'(add_rule(1, cells_per_cluster - 12, "aab", 16'h0052));
    void'(add_rule(3, cells_per_cluster - 2, "ab", 16'h0054));

    // xb, gap, then a, gap, b
    send_text("xb", 16'h0201);
    send_text("a", 16'h0202, MODE_FULL, 50, 0);
    send_text("b", 16'h0202, MODE_FULL, 50, 1);
    do_idle(100);
    send_text("b", 16'h0203);
    do_idle(100);
    do_drain(1000, "gap sequence");

    // Empty-keep beats inside a packet
    send_text("a", 16'h0204, MODE_FULL, 0, 0);
    send_empty_beat(16'h0204, 0);
    send_empty_beat(16'h0204, 0, 7);
    send_text("b", 16'h0204, MODE_FULL, 0, 1);
    send_empty_beat(16'h0205, 1);
    send_text("b", 16'h0206, MODE_SINGLE, 40, 1);
    do_drain(1000, "empty beats");

    // Random gaps, stalls and empty beats
    random_traffic("abx", 50, 12, 1, 16'h0220);
    do_drain(10000, "gaps random");
  endfunction

  // ---------------------------------------------------------------------------
  // Bounded repetition

  function automatic void build_counters();
    do_case("counters");
    after_case();
    do_case("placement");
    after_case();

    // Back-to-back requests to one entry, suffix below prefix
    add_counter_pair(0, 100, "m", 101, "m", 16'h0450, 9'h010, 1, 1);
    add_counter_pair(2, 48, "cd", 50, "ab", 16'h0460, 9'h111, 5, 12);
    send_text("mmmmxmm", 16'h0506, MODE_SINGLE);
    send_text("abxabcd", 16'h0507, MODE_SPARSE);
    do_drain(2000, "back-to-back pairs");

    // Prefix and suffix split across a stream pause
    send_text("xxab", 16'h050A, MODE_FULL, 0, 0);
    send_text("xxxcd", 16'h050A, MODE_SPARSE, 40, 1);
    do_drain(2000, "split pair");

    // Clear between prefix and suffix of one packet
    send_text("ab", 16'h050B, MODE_FULL, 0, 0);
    do_write(ADDR_CONTROL, 32'h1);
    do_op(OP_POLL_CLEAR);
    send_text("cd", 16'h050B, MODE_FULL, 0, 1);
    do_drain(2000, "clear");

    // Clear while prefix requests stream into a bank: the bank drains first, then the pair starts afresh
    add_counter_pair(1, 120, "Q", 121, "K", 16'h0470, 9'h0A3, 1, 20);
    begin
      byte_queue_t payload;
      for (int i = 0; i < 300; i++) payload.push_back("K");
      send_bytes(payload, 16'h050C);
    end
    do_delay(80);
    do_write(ADDR_CONTROL, 32'h1, 1);
    do_op(OP_POLL_CLEAR);
    do_drain(2000, "clear against a prefix stream");
    do_write(status_addr(1, STATUS_QUEUE_DROPS), 0);
    send_text("xKxxQ", 16'h050D);
    do_drain(2000, "pair after the clear");

    // Prefix from the tail of one cluster, suffix from the first group of another, far enough
    // apart that the pipeline offsets fix their order at the bank
    void'(add_rule(3, cells_per_cluster - 1, "J", 16'h0481, ACTION_PREFIX, 9'h1C5));
    void'(add_rule(0, 5, "H", 16'h0480, ACTION_SUFFIX, 9'h1C5));
    void'(add_rule(0, 13, "G", 16'h0483, ACTION_PREFIX, 9'h046));
    void'(add_rule(1, cells_per_cluster - 1, "F", 16'h0482, ACTION_SUFFIX, 9'h046));
    do_write(bounds_addr(3, 8'h45), bounds_word(1, 200));
    do_write(bounds_addr(0, 8'h46), bounds_word(1, 200));
    do_write(ADDR_PACKET_NUMBER, 32'h0015_5555);
    begin
      byte_queue_t payload;
      payload.push_back("J");
      payload.push_back("G");
      for (int i = 0; i < 60; i++) payload.push_back("x");
      payload.push_back("H");
      payload.push_back("F");
      send_bytes(payload, 16'h050E);
    end
    do_drain(2000, "pair across the tail and a column");

    // Suffix matches in every bank under report back-pressure fill the bank result queues
    for (int c = 0; c < CLUSTERS; c++)
      add_counter_pair(c, 40, "d", 41, "b", 16'h0490 + 2 * c, (c << 7) | 9'h030, 1, 20);
    do_ready(6);
    send_text("bdddddddddddd", 16'h050F);
    do_drain(6000, "bank results under back-pressure");
    do_ready(READY_ALWAYS);
    do_check_counters("counters");
  endfunction

  // ---------------------------------------------------------------------------
  // Hit rate, drops and throttle

  function automatic void sled(int length, int ready, int mode, string text);
    byte_queue_t payload;
    command_t command;
    int hits;
    do_op(OP_SLED_BEGIN);
    do_ready(ready);
    hits = model.hits;
    for (int i = 0; i < length; i++) payload.push_back(8'h90);
    send_bytes(payload, 16'h0640, mode);
    if (ready != READY_ALWAYS) begin
      command = new_command(OP_POLL_THROTTLE);
      command.concurrent = 1;
      push(command);
    end
    command = new_command(OP_SLED_END);
    command.value = model.hits - hits;
    command.count = 800;
    command.mask = 32'h1;
    command.text = text;
    push(command);
  endfunction

  function automatic void build_drops();
    int last = cells_per_cluster - 1;
    do_case("hit_ready");
    after_case();
    do_case("hit_fields");
    after_case();

    // Two end cells of the last group on one byte
    void'(add_rule(0, last - 7, "Z", 16'h0600));
    void'(add_rule(0, last, "Z", 16'h0601));
    void'(add_rule(2, last - 1, "Y", 16'h0602));
    void'(add_rule(2, last, "Y", 16'h0603));
    void'(add_rule(1, last - 6, "Z", 16'h0604));
    void'(add_rule(1, last - 4, "Y", 16'h0605));
    void'(add_rule(1, last - 1, "Z", 16'h0606));
    void'(add_rule(3, last - 7, "Y", 16'h0607));
    void'(add_rule(3, last - 5, "Z", 16'h0608));
    void'(add_rule(3, last - 2, "Y", 16'h0609));
    send_text("Z", 16'h0610);
    send_text("aYb", 16'h0611);
    send_text("ZYZY", 16'h0612, MODE_SPARSE);
    send_text("ZZZYYYZ", 16'h0613, MODE_FULL);
    do_drain(1000, "two hits in the last group");

    // Two end cells of one early group on one byte, both carried and ejected
    void'(add_rule(0, 1, "U", 16'h0614));
    void'(add_rule(0, 4, "U", 16'h0615));
    void'(add_rule(0, 17, "T", 16'h0616));
    void'(add_rule(0, 20, "T", 16'h0617));
    void'(add_rule(0, 41, "E", 16'h061B));
    void'(add_rule(0, 47, "E", 16'h061C));
    void'(add_rule(0, 105, "D", 16'h061D));
    void'(add_rule(0, 107, "D", 16'h061E));
    void'(add_rule(0, 121, "C", 16'h061F));
    void'(add_rule(0, 125, "C", 16'h062A));
    do_check(cell_addr(0, 47), '1, cell_word("E", 0, QUANT_ONE, 1, 1, 1), "(cell 0.47 read back)");
    send_text("U", 16'h0618);
    send_text("T", 16'h0619);
    send_text("UT", 16'h061A);
    send_text("EDC", 16'h061B);
    do_drain(1000, "two hits in one group");

    // Third end cell on one byte, in one group and across groups
    void'(add_rule(1, 8, "W", 16'h0620));
    void'(add_rule(1, 10, "W", 16'h0621));
    void'(add_rule(1, 13, "W", 16'h0622));
    void'(add_rule(3, 30, "V", 16'h0623));
    void'(add_rule(3, 90, "V", 16'h0624));
    void'(add_rule(3, 140, "V", 16'h0625));
    void'(add_rule(3, 141, "V", 16'h0626));
    void'(add_rule(0, last - 6, "R", 16'h062B));
    void'(add_rule(0, last - 4, "R", 16'h062C));
    void'(add_rule(0, last - 2, "R", 16'h062D));
    send_text("W", 16'h0627);
    send_text("VxV", 16'h0628);
    send_text("RR", 16'h0629);
    do_drain(1000, "third hits");
    do_check(status_addr(0, STATUS_THIRD_HIT_DROPS), '1, 32'(model.third_hit_drops[0]), "(THIRD_HIT_DROPS 0)");
    do_check(status_addr(1, STATUS_THIRD_HIT_DROPS), '1, 32'(model.third_hit_drops[1]), "(THIRD_HIT_DROPS 1)");
    do_check(status_addr(3, STATUS_THIRD_HIT_DROPS), '1, 32'(model.third_hit_drops[3]), "(THIRD_HIT_DROPS 3)");
    do_write(status_addr(0, STATUS_THIRD_HIT_DROPS), 0);
    do_write(status_addr(1, STATUS_THIRD_HIT_DROPS), 0);
    do_write(status_addr(3, STATUS_THIRD_HIT_DROPS), 0);
    do_check(status_addr(1, STATUS_THIRD_HIT_DROPS), '1, 0, "(THIRD_HIT_DROPS 1 cleared)");
    do_check(status_addr(3, STATUS_THIRD_HIT_DROPS), '1, 0, "(THIRD_HIT_DROPS 3 cleared)");
    unload_rules();

    // NOP sled against \x90+ and \x90\x90\x90+ in the last group
    void'(add_rule(0, last - 4, "\\x90+", 16'h0630));
    void'(add_rule(0, last - 2, "\\x90\\x90\\x90+", 16'h0631));
    sled(240, 4, MODE_FULL, "sled under report back-pressure");
    do_write(status_addr(0, STATUS_QUEUE_DROPS), 0);
    do_check(status_addr(0, STATUS_QUEUE_DROPS), '1, 0, "(QUEUE_DROPS cleared)");
    sled(200, READY_ALWAYS, MODE_FULL, "sled");
    do_write(status_addr(0, STATUS_QUEUE_DROPS), 0);
    unload_rules();

    // Twelve reports held at the port fill the report FIFO, which must stop payload without hits
    void'(add_rule(2, 64, "K", 16'h0650));
    do_ready(READY_LOW);
    send_text("xKKKKKKKKKKKKx", 16'h0651);
    begin
      byte_queue_t payload;
      for (int i = 0; i < 320; i++) payload.push_back("y");
      send_bytes(payload, 16'h0652);
    end
    do_delay(200);
    do_check(ADDR_STATUS, 32'h7, 32'h2, "(THROTTLED with the report FIFO full)", 1);
    do_expect_held(600, "reports held at the port");
    do_ready(READY_ALWAYS, 50, 1);
    do_drain(3000, "reports held at the port");
    do_check(ADDR_STATUS, 32'h7, 32'h4, "(not THROTTLED once drained)");
    do_check(status_addr(2, STATUS_QUEUE_DROPS), '1, 0, "(QUEUE_DROPS 2 after the held reports)");
  endfunction

  // ---------------------------------------------------------------------------
  // Throughput with a hit on every byte

  function automatic void stream_hits(int end_cell, string figure, int flow);
    string alphabet = "abcd";
    byte_queue_t payload;
    void'(add_rule(0, end_cell, "[3]", 16'h0660));
    do_idle(40);
    for (int p = 0; p < 4; p++) begin
      payload.delete();
      for (int i = 0; i < 256; i++) payload.push_back(alphabet[$urandom_range(3)]);
      send_bytes(payload, flow + p);
    end
    do_op(OP_THROUGHPUT, 0, figure);
    do_drain(2000, figure);
    unload_rules();
  endfunction

  function automatic void build_throughput();
    load_classes(0, "abcd");

    // Group 0, then the last group before the last column, whose hits are written into it
    stream_hits(0, "first_group_mbps", 16'h0670);
    stream_hits(cells_per_cluster - 72, "last_column_entry_mbps", 16'h0680);
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset alone

  function automatic void load_reset_rules();
    void'(add_rule(0, 4, "ab", 16'h0700));
    void'(add_rule(1, 33, "XY", 16'h0701));
    void'(add_rule(2, 130, "c+d", 16'h0702));
    void'(add_rule(3, cells_per_cluster - 2, "ef", 16'h0703));
    add_counter_pair(3, 40, "gh", 42, "k", 16'h0704, 9'h1FF, 1, 20);
  endfunction

  function automatic void build_core_reset();
    command_t command;
    beat_t first;

    load_reset_rules();
    do_write(class_addr(2, 8'h41), 32'h1234_5678);
    send_text("abXYccdefkxgh", 16'h0710, MODE_SPARSE);
    do_drain(2000, "before reset");

    // Idle reset: enables cleared, tables kept, no report
    do_idle(100);
    core_reset(5300);
    check_cells_disabled("after idle reset");
    do_check(class_addr(2, 8'h41), '1, 32'h1234_5678, "(class entry kept)");
    do_check(action_addr(1, 34), '1, action_word(ACTION_REPORT, 0, 16'h0701), "(action entry kept)");
    do_check(bounds_addr(3, 127), '1, bounds_word(1, 20), "(bounds entry kept)");
    do_check(ADDR_PACKET_NUMBER, '1, 0, "(packet counter cleared)");
    send_text("abXYccdefkxgh", 16'h0711);
    do_drain(600, "rules disabled after idle reset");

    // Reset with hits queued behind a stalled report port
    reload_cells();
    do_ready(READY_LOW);
    for (int i = 0; i < 4; i++) send_text("abXYcdefkgh", 16'h0720 + i, MODE_FULL);
    do_op(OP_EXPECT_WAITING, 60);
    do_check(ADDR_STATUS, 32'h4, 32'h0, "(report FIFO holds reports)", 1);
    core_reset(7100, 1);
    do_ready(READY_ALWAYS);
    do_idle(200);
    do_drain(100, "stale reports after reset with queued hits");
    check_cells_disabled("after reset with queued hits");

    // Beat offered in the first cycle after the reset ends
    command = new_command(OP_RESET_WITH_BEAT);
    first.data = {8'h58, 8'h11, 8'h59, 8'h22, 8'h58, 8'h33, 8'h59, 8'h44};
    first.keep = 8'b1011_0101;
    first.last = 1'b0;
    first.user = 16'h0730;
    command.beat = first;
    push(command);
    model.core_reset();
    model.beat(first);
    take_model_reports();
    reload_cells(1);
    command = new_command(OP_WAIT_CORE_READY);
    command.value = 1;
    push(command);
    send_text("zXY", 16'h0731, MODE_FULL, 0, 1);
    do_drain(1000, "first beat after reset");

    // Reset in mid-traffic
    for (int i = 0; i < 16; i++) send_text("ab XY cccd ef k gh", 16'h0740 + i, MODE_SPARSE);
    do_delay(100);
    core_reset(6600, 1);
    do_idle(150);
    do_drain(100, "reset in mid-traffic");
    reload_cells();
    for (int i = 0; i < 4; i++) send_text("ab XY cccd ef kxgh", 16'h0750 + i, MODE_SPARSE);
    do_drain(3000, "traffic after mid-traffic reset");

    // Accesses during the reset fail without effect, the first after it is consistent
    do_op(OP_CORE_ASSERT, 30000);
    model.core_reset();
    do_error(0, cell_addr(0, 4));
    do_error(0, ADDR_ID);
    do_error(1, class_addr(2, 8'h41), 32'hDEAD_BEEF);
    command = new_command(OP_FIRST_ACCESS);
    command.address = class_addr(2, 8'h42);
    command.data = 32'h0BAD_F00D;
    push(command);
    do_op(OP_WAIT_CORE_READY);
    do_check(class_addr(2, 8'h41), '1, 32'h1234_5678, "(write during reset had no effect)");
    command.op = OP_CHECK_FIRST_ACCESS;
    push(command);
    do_write(class_addr(2, 8'h42), 32'h0000_0042);
    do_check(class_addr(2, 8'h42), '1, 32'h0000_0042, "(access after the first)");

    // Core reset during a long APB access: that access fails, the next one works
    command = new_command(OP_CORE_RESET_IN_ACCESS);
    command.address = cell_addr(3, cells_per_cluster - 1);
    push(command);
    model.core_reset();
    do_write(cell_addr(3, 5), cell_word("q", 0, QUANT_ONE, 1, 0, 0));
    do_check(cell_addr(3, 5), '1, cell_word("q", 0, QUANT_ONE, 1, 0, 0), "(after interrupted access)");

    // Core reset that the APB side misses: the request is still up when the core leaves reset
    do_write(class_addr(2, 8'h43), 32'h0000_0043);
    command = new_command(OP_CORE_RESET_UNSEEN);
    command.address = class_addr(2, 8'h43);
    command.data = 32'h5A5A_0043;
    push(command);
    model.core_reset();
    do_check(class_addr(2, 8'h43), '1, 32'h0000_0043, "(write refused after the reset)");
    reload_cells();
    send_text("abXYcd", 16'h0760);
    do_drain(1000, "after interrupted access");
  endfunction

  // ---------------------------------------------------------------------------
  // APB reset alone

  function automatic void build_apb_reset();
    command_t command;
    int target;
    target = cells_per_cluster - 21;

    load_reset_rules();
    do_write(cell_addr(3, target), cell_word("v", 0, QUANT_ONE, 0, 0, 0));
    do_write(ADDR_PACKET_NUMBER, 32'h0000_0100);
    do_write(ADDR_CONTROL, 32'h2);

    // APB reset during a long cell read, then a write in the first cycle after
    command = new_command(OP_APB_RESET_IN_READ);
    command.address = cell_addr(3, target);
    command.mask = 32'(cell_addr(0, 101));
    command.data = cell_word("w", 0, QUANT_ONE, 1, 1, 0);
    push(command);
    model.apb_write(cell_addr(0, 101), cell_word("w", 0, QUANT_ONE, 1, 1, 0));
    model.apb_reset();
    do_check(cell_addr(0, 101), '1, cell_word("w", 0, QUANT_ONE, 1, 1, 0), "(write after APB reset)");
    do_check(cell_addr(3, target), '1, cell_word("v", 0, QUANT_ONE, 0, 0, 0), "(read after APB reset)");
    do_check(ADDR_PACKET_NUMBER, '1, 32'h0000_0100, "(packet counter kept)");
    do_check(ADDR_CONTROL, '1, 0, "(INJECT cleared)");

    // APB reset in mid-traffic leaves the core alone
    for (int i = 0; i < 12; i++) send_text("ab XY cccd ef kxgh", 16'h0800 + i, MODE_SPARSE);
    do_delay(60);
    command = new_command(OP_APB_RESET);
    command.count = 35;
    command.concurrent = 1;
    push(command);
    model.apb_reset();
    do_check(cell_addr(1, 34), '1, cell_word("Y", 0, QUANT_ONE, 0, 1, 1), "(first read after reset)", 1);
    do_drain(4000, "APB reset in mid-traffic");

    // APB reset during a write: the next accesses work
    command = new_command(OP_APB_RESET_IN_WRITE);
    command.address = bounds_addr(2, 7);
    command.data = bounds_word(3, 9);
    push(command);
    model.apb_reset();
    do_write(bounds_addr(2, 8), bounds_word(4, 11));
    do_check(bounds_addr(2, 8), '1, bounds_word(4, 11), "(after reset during write)");
    send_text("abXYcdef", 16'h0820);
    do_drain(1000, "after APB resets");
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration

  function automatic void build_config();
    do_case("config");
    after_case();

    // Rewrite a star rule in mid-packet
    void'(add_rule(2, 9, "a+b", 16'h0901));
    send_text("xaa", 16'h0910, MODE_FULL, 0, 0);
    do_write(cell_addr(2, 9), cell_word("a", 0, QUANT_PLUS, 1, 0, 1));
    send_text("b", 16'h0910, MODE_FULL, 0, 1);
    send_text("aab b", 16'h0911);
    do_drain(1000, "rewrite in mid-packet");

    // Configuration during traffic
    void'(add_rule(0, 16, "cfg", 16'h0920));
    void'(add_rule(3, 77, "ka*t", 16'h0921));
    for (int i = 0; i < 16; i++)
      send_text({random_text("cfgkat", 12), "cfg kaat"}, 16'h0930 + i, MODE_SPARSE, 1);
    for (int i = 0; i < 4; i++) begin
      do_write(cell_addr(2, 100 + i), cell_word(8'h6E + i, 0, QUANT_ONE, i == 0, i == 3, 0), 1);
      do_write(class_addr(0, 8'hC0 + i), 32'(i), 1);
      do_write(bounds_addr(1, 60 + i), bounds_word(i + 1, i + 20), 1);
      do_check(cell_addr(0, 17), '1, cell_word("f", 0, QUANT_ONE, 0, 0, 1), "(during traffic)", 1);
      do_check(action_addr(3, 79), '1, action_word(ACTION_REPORT, 0, 16'h0921), "(during traffic)", 1);
    end
    do_drain(8000, "configuration during traffic");
    for (int i = 0; i < 4; i++)
      do_write(cell_addr(2, 100 + i), cell_word(8'h6E + i, 0, QUANT_ONE, i == 0, i == 3, 1));
    do_write(action_addr(2, 103), action_word(ACTION_REPORT, 0, 16'h0922));
    send_text("nopqrs", 16'h0940, MODE_SINGLE);
    do_drain(1000, "rule enabled after traffic");

    // Keep a rule's words while other cells and tables are written
    void'(add_rule(2, 160, "mno", 16'h0924));
    void'(add_rule(1, 30, "cq", 16'h0925));

    // Class entries whose byte values differ only in bit 7
    for (int c = 0; c < CLUSTERS; c++) begin
      do_write(class_addr(c, 8'h2A), 32'h0000_2A00 | 32'(c));
      do_write(class_addr(c, 8'hAA), 32'h00AA_0000 | 32'(c));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      do_check(class_addr(c, 8'h2A), '1, 32'h0000_2A00 | 32'(c), "(class entry 0x2A)");
      do_check(class_addr(c, 8'hAA), '1, 32'h00AA_0000 | 32'(c), "(class entry 0xAA)");
    end
    do_check(cell_addr(2, 161), '1, cell_word("n", 0, QUANT_ONE, 0, 0, 1), "(cell 2.161 kept)");
    send_text("mno cq", 16'h0941, MODE_FULL);
    do_drain(1000, "rules kept");

    // Configuration slots of cluster 0 between two bytes of a rule in groups 21 and 22
    void'(add_rule(0, 168, "cd", 16'h0926));
    void'(add_rule(0, 176, "gh", 16'h0927));
    send_text("xc", 16'h0942, MODE_FULL, 0, 0);
    do_write(cell_addr(0, 170), cell_word("v", 0, QUANT_ONE, 0, 0, 0));
    send_text("d", 16'h0942, MODE_FULL, 40, 1);
    send_text("xg", 16'h0943, MODE_FULL, 0, 0);
    do_write(class_addr(0, 8'h7F), 32'h0);
    send_text("h", 16'h0943, MODE_FULL, 40, 1);
    do_drain(1000, "configuration slots inside a rule");

    // Read a cell whose read slot passes a group holding a written word at the same index
    do_write(cell_addr(0, 28), cell_word("w", 0, QUANT_ONE, 0, 0, 0));
    do_write(cell_addr(0, 172), cell_word("k", 0, QUANT_STAR, 0, 0, 0));
    do_check(cell_addr(0, 172), '1, cell_word("k", 0, QUANT_STAR, 0, 0, 0), "(cell 0.172 alone)");

    // Injected check errors in every cluster, then codes that are silent
    do_write(ADDR_CONTROL, 32'h2);
    do_write(action_addr(0, 18), action_word(ACTION_REPORT, 0, 16'h0950));
    do_write(action_addr(1, 31), action_word(ACTION_REPORT, 0, 16'h0951));
    do_write(action_addr(2, 103), action_word(ACTION_REPORT, 0, 16'h0953));
    do_write(action_addr(3, 79), action_word(ACTION_REPORT, 0, 16'h0954));
    do_write(ADDR_CONTROL, 32'h0);
    send_text("xcfgcfg nopq kat cq", 16'h0952, MODE_SPARSE);
    do_drain(1000, "injected check error");
    do_check_counters("injected check error");
    do_write(action_addr(0, 18), action_word(ACTION_NONE, 0, 16'h0955));
    do_write(action_addr(3, 79), {4'h0, 3'd5, 9'h0, 16'h0956});
    send_text("cfg kat", 16'h0957);
    do_drain(1000, "action none");
    do_check_counters("action none");

    // Rewrite cell 119 in mid-stream. The byte just ahead of the write slot is in group 15 at
    // the time, and its cell 120 must still see cell 119 enabled and not skippable.
    do_write(cell_addr(0, 119), cell_word("z", 0, QUANT_ONE, 1, 0, 1));
    do_write(cell_addr(0, 120), cell_word("c", 0, QUANT_ONE, 0, 1, 1));
    do_write(action_addr(0, 120), action_word(ACTION_REPORT, 0, 16'h0958));
    begin
      byte_queue_t payload;
      for (int i = 0; i < 240; i++) payload.push_back("c");
      send_bytes(payload, 16'h0959);
    end
    do_delay(40);
    do_write(cell_addr(0, 119), cell_word("z", 0, QUANT_OPTIONAL, 1, 0, 0), 1);
    do_drain(1000, "cell 119 rewritten behind a byte");
  endfunction

  // ---------------------------------------------------------------------------
  // Random rules and traffic

  function automatic void build_random();
    string alphabet;
    int next_cell[CLUSTERS];
    int rule = 16'h0A00;
    do_case("random");
    after_case();
    alphabet = "abcdefgh0123";
    load_classes(0, alphabet);
    load_classes(1, alphabet);
    for (int c = 0; c < CLUSTERS; c++) next_cell[c] = $urandom_range(7);

    // Random rules of two to six elements, classes in clusters 0 and 1
    for (int r = 0; r < 8; r++) begin
      int c;
      int length;
      int skippable_run;
      string pattern;
      c = r % CLUSTERS;
      length = $urandom_range(6, 2);
      pattern = "";
      skippable_run = 0;
      for (int e = 0; e < length; e++) begin
        int pick;
        pick = $urandom_range(9);
        if (c < 2 && pick == 0) pattern = {pattern, "[1]"};
        else if (c < 2 && pick == 1) pattern = {pattern, "[2]"};
        else pattern = {pattern, $sformatf("%c", alphabet[$urandom_range(alphabet.len() - 1)])};
        pick = $urandom_range(9);
        if (e == 0 || skippable_run == 3 || pick < 5) begin
          skippable_run = 0;
        end else if (pick < 7) begin
          pattern = {pattern, (pick == 5) ? "?" : "*"};
          skippable_run++;
        end else if (pick < 9) begin
          pattern = {pattern, "+"};
          skippable_run = 0;
        end
      end
      next_cell[c] = add_rule(c, next_cell[c], pattern, rule++) + 1 + $urandom_range(60);
    end

    // Counter pairs, each in one group
    for (int c = 2; c < CLUSTERS; c++) begin
      int group;
      group = (next_cell[c] + 7) / 8;
      if (group * 8 + 8 <= cells_per_cluster) begin
        add_counter_pair(c, group * 8, {$sformatf("%c", alphabet[$urandom_range(7)]),
                                        $sformatf("%c", alphabet[$urandom_range(7)])},
                         group * 8 + 3, $sformatf("%c", alphabet[$urandom_range(7)]), rule,
                         c * 128 + c * 3 + 1, $urandom_range(4, 2), $urandom_range(12, 5));
        rule += 2;
      end
    end

    // Traffic under random report back-pressure
    do_ready(READY_RANDOM, 40);
    random_traffic(alphabet, 24, 32, 1, 16'h0B00);
    do_drain(10000, "random");
    do_ready(READY_ALWAYS);
    do_check(status_addr(0, STATUS_QUEUE_DROPS), '1, 0, "(QUEUE_DROPS)");
    do_check(status_addr(0, STATUS_THIRD_HIT_DROPS), '1, 32'(model.third_hit_drops[0]), "(THIRD_HIT_DROPS)");
  endfunction

  // ---------------------------------------------------------------------------
  // Offsets across 65,536 bytes

  function automatic void build_offset_wrap();
    do_case("offset_wrap");
  endfunction

  function automatic void build_long_hold();
    do_case("long_hold");
  endfunction

  // ---------------------------------------------------------------------------
  // End cells of one group on one byte

  function automatic void build_hit_order();
    do_case("hit_order");
  endfunction

  // ---------------------------------------------------------------------------
  // Several end cells of one group on one byte, in every group of every cluster

  localparam int SWEEP_ENTRY = 7'h50;

  // One-byte rule of a class cell, on the sweep's counter entry of its cluster
  function automatic void add_class_end(int cluster, int index, int class_index, int code);
    do_write(cell_addr(cluster, index), cell_word(class_index, 1, QUANT_ONE, 1, 1, 1, code == ACTION_SUFFIX));
    do_write(action_addr(cluster, index % 256),
             action_word(code, (cluster << 7) | SWEEP_ENTRY, 16'h1000 + 16'h100 * cluster + index));
  endfunction

  // Load one group with class cells, slot k being a cell of class k. Eight slots take every position:
  // one prefix end at slot r (the group plus the cluster, modulo 8), suffix ends at r + 1, r + 3 and
  // r + 6, and report ends elsewhere, so that a lead byte on the prefix and the report end at r + 2
  // lets every later suffix end report. Three slots take positions that rotate with the group and
  // the cluster, and one of three layouts: a suffix, a prefix and a report end, three ends without
  // the suffix flag, or two suffix ends around a report end. Returns the first suffix slot, or -1,
  // and the slots of the lead byte.
  function automatic int load_sweep_group(int cluster, int group, int slots, output logic [7:0] lead_mask);
    int positions[$];
    int codes[$];
    int suffix_slot;
    int rotation;
    rotation = (group + cluster) % 3;
    lead_mask = '0;
    if (slots == 8) begin
      int prefix_slot;
      prefix_slot = (group + cluster) % 8;
      lead_mask = 8'(1 << prefix_slot) | 8'(1 << ((prefix_slot + 2) % 8));
      for (int j = 0; j < 8; j++) begin
        int step;
        step = (j + 8 - prefix_slot) % 8;
        positions.push_back(j);
        if (step == 0) codes.push_back(ACTION_PREFIX);
        else if (step == 1 || step == 3 || step == 6) codes.push_back(ACTION_SUFFIX);
        else codes.push_back(ACTION_REPORT);
      end
    end else begin
      int first;
      first = (group + 3 * cluster) % 8;
      positions.push_back(first);
      positions.push_back((first + 3) % 8);
      positions.push_back((first + 5) % 8);
      positions.sort();
      case (rotation)
        0: codes = '{ACTION_SUFFIX, ACTION_PREFIX, ACTION_REPORT};
        1: codes = '{ACTION_REPORT, ACTION_PREFIX, ACTION_REPORT};
        default: codes = '{ACTION_SUFFIX, ACTION_REPORT, ACTION_SUFFIX};
      endcase
    end
    suffix_slot = -1;
    foreach (positions[k]) begin
      if (codes[k] == ACTION_SUFFIX && suffix_slot < 0) suffix_slot = k;
      add_class_end(cluster, 8 * group + positions[k], k, codes[k]);
    end
    return suffix_slot;
  endfunction

  // Sweep groups from the last to the first, one group of every cluster a round. Every pattern hits
  // at least two cells of the group under test, so the groups loaded in earlier rounds, which lie
  // further down the array, only count third hits and never reach the banks.
  function automatic void sweep_groups(int groups[$], int slots, logic [7:0] masks[$], string pattern_text,
                                       int held_every, int flow);
    byte unsigned values[$];

    // Give each pattern a byte value whose class vector is its set of slots
    if (slots == 3) begin
      values = '{"w", "x", "y", "z"};
    end else begin
      foreach (masks[m]) values.push_back(8'hA0 + 8'(m));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      foreach (masks[m]) do_write(class_addr(c, values[m]), 32'(masks[m]));
      do_write(class_addr(c, "h"), 32'h0);
      if (slots == 8) do_write(class_addr(c, "l"), 32'h0);
      do_write(bounds_addr(c, SWEEP_ENTRY), bounds_word(1, 1));
    end

    foreach (groups[r]) begin
      int group;
      bit held;
      byte_queue_t payload;
      payload.delete();
      group = groups[r];
      held = group > 0 && held_every > 0 && (group % held_every) == held_every - 1;
      do_note($sformatf("group %0d of every cluster%s", group, held ? ", with a held prefix" : ""));

      // Load the group, and a held prefix just ahead of it whose byte also hits its first suffix end
      for (int c = 0; c < CLUSTERS; c++) begin
        int suffix_slot;
        logic [7:0] lead_mask;
        suffix_slot = load_sweep_group(c, group, slots, lead_mask);
        if (slots == 8) do_write(class_addr(c, "l"), 32'(lead_mask));
        if (held && suffix_slot >= 0) begin
          do_write(cell_addr(c, 8 * group - 1), cell_word("h", 0, QUANT_ONE, 1, 1, 1, 0, 1));
          do_write(action_addr(c, 8 * group - 1),
                   action_word(ACTION_PREFIX, (c << 7) | SWEEP_ENTRY, 16'h1000 + 16'h100 * c + 8 * group - 1));
          do_write(class_addr(c, "h"), 32'h1 << suffix_slot);
        end
      end

      // Send the patterns one byte at a time, so the hits of a byte leave before the next one arrives.
      // With eight slots each pattern follows the lead byte in a packet of its own.
      if (pattern_text.len() > 0) begin
        send_text(pattern_text, flow + 2 * r, MODE_SINGLE, 10);
      end else begin
        foreach (values[m]) begin
          payload.delete();
          payload.push_back("l");
          payload.push_back(values[m]);
          send_bytes(payload, flow + 2 * r, MODE_SINGLE, 10);
        end
      end

      // Send four h. From the third one on, a suffix pairs with the newest prefix only if its request
      // leaves ahead of the held prefix of its own byte.
      if (held) send_text("hhhh", flow + 2 * r + 1, MODE_SINGLE, 10);
      do_drain(3000, $sformatf("group %0d of every cluster", group));

      // Send eight patterns in one beat. At most 16 hits a cluster wait, so the hit queue never fills.
      payload.delete();
      for (int m = 0; m < 8; m++) payload.push_back(values[m % values.size()]);
      send_bytes(payload, flow + 2 * r + 1, MODE_FULL);
      do_drain(3000, $sformatf("group %0d of every cluster, back to back", group));
    end
    do_check_counters("group_hits");
  endfunction

  // Every end position of every group of every cluster

  localparam int SUFFIX_ENTRY = 7'h51;
  localparam int HELD_ENTRY = 7'h58;
  localparam int PREFIX_CLASS = 8;
  localparam byte unsigned LEAD_BYTE = "l";
  localparam byte unsigned ONE_SUFFIX_BYTE = "0";
  localparam byte unsigned PATTERN_BYTE = 8'h80;

  typedef logic [7:0] mask_queue_t[$];

  // Every three positions, then every pair with position 7. For each position j some pattern has
  // exactly one pair, or exactly one end, below j, and that pair or end is any one of them.
  function automatic mask_queue_t end_patterns();
    mask_queue_t masks;
    for (int j = 2; j < 8; j++)
      for (int b = 1; b < j; b++)
        for (int a = 0; a < b; a++) masks.push_back(8'((1 << a) | (1 << b) | (1 << j)));
    for (int a = 0; a < 7; a++) masks.push_back(8'((1 << a) | 8'h80));
    return masks;
  endfunction

  function automatic void load_patterns(mask_queue_t masks);
    for (int c = 0; c < CLUSTERS; c++)
      foreach (masks[m]) do_write(class_addr(c, PATTERN_BYTE + m), 32'(masks[m]));
  endfunction

  // Suffix end of class k at position k, on the cluster's own bank
  function automatic void add_suffix_end(int cluster, int index, int class_index, int entry);
    do_write(cell_addr(cluster, index), cell_word(class_index, 1, QUANT_ONE, 1, 1, 1, 1));
    do_write(action_addr(cluster, index % 256),
             action_word(ACTION_SUFFIX, (cluster << 7) | entry, 16'h2000 + 16'h100 * cluster + index));
  endfunction

  // Send every pattern behind the lead byte, then the lead byte and each end with the prefix, then
  // four patterns in one beat. An end at position 0 would meet an unheld prefix of its own byte in
  // group 0.
  function automatic void send_group_patterns(mask_queue_t masks, int round, bit first_group, int flow);
    byte_queue_t payload;
    foreach (masks[m]) begin
      payload.push_back(LEAD_BYTE);
      payload.push_back(PATTERN_BYTE + m);
    end
    payload.push_back(LEAD_BYTE);
    for (int k = first_group ? 1 : 0; k < 8; k++) payload.push_back(ONE_SUFFIX_BYTE + k);
    send_bytes(payload, flow, MODE_SINGLE, 3);

    payload.delete();
    for (int m = 0; m < 4; m++) begin
      payload.push_back(LEAD_BYTE);
      payload.push_back(PATTERN_BYTE + 8'((7 * round + 13 * m) % masks.size()));
    end
    send_bytes(payload, flow + 1, MODE_FULL, 20);
  endfunction

  // Group of one cluster in a round, or -1 past the last group
  function automatic int round_group(int column, int cluster, int round);
    int columns;
    int group;
    columns = (cells_per_cluster / 8 + 7) / 8;
    group = 8 * ((column + cluster) % columns) + round;
    return (group < cells_per_cluster / 8) ? group : -1;
  endfunction

  // Action entries of a round's ends, each a suffix request on the cluster's own entry. Written
  // beside the stream of the round before, since no loaded cell uses them yet.
  function automatic void load_round_actions(int column, int round, bit concurrent);
    for (int c = 0; c < CLUSTERS; c++) begin
      int group;
      group = round_group(column, c, round);
      if (group < 0) continue;
      for (int k = (group == 0) ? 1 : 0; k < 8; k++)
        do_write(action_addr(c, (8 * group + k) % 256),
                 action_word(ACTION_SUFFIX, (c << 7) | SUFFIX_ENTRY, 16'h2000 + 16'h100 * c + 8 * group + k), concurrent);
    end
  endfunction

  // Cells 1, 2, 4 and 7 of every other group of every cluster

  localparam byte unsigned END_PATTERN_BYTE = 8'hC0;
  localparam byte unsigned END_PREFIX_BYTE = 8'hD0;
  localparam int END_CELLS = 4;
  localparam int END_POSITIONS[END_CELLS] = '{1, 2, 4, 7};
  localparam int END_MASKS = 10;
  localparam int END_MASKS_IN_BEAT[3] = '{9, 4, 8};
  localparam logic [7:0] END_PATTERNS[END_MASKS] = '{8'h02, 8'h04, 8'h10, 8'h80, 8'h06, 8'h12, 8'h14, 8'h82,
                                                     8'h90, 8'h96};

  // Action entries of the end cells of one group of every cluster, suffix requests as in the rounds
  function automatic void load_end_actions(int group, bit concurrent);
    for (int c = 0; c < CLUSTERS; c++)
      foreach (END_POSITIONS[p])
        do_write(action_addr(c, (8 * group + END_POSITIONS[p]) % 256),
                 action_word(ACTION_SUFFIX, (c << 7) | SUFFIX_ENTRY,
                             16'h2000 + 16'h100 * c + 8 * group + END_POSITIONS[p]), concurrent);
  endfunction

  function automatic void load_end_cells(int group, bit suffix);
    for (int c = 0; c < CLUSTERS; c++)
      foreach (END_POSITIONS[p])
        do_write(cell_addr(c, 8 * group + END_POSITIONS[p]),
                 cell_word(END_POSITIONS[p], 1, QUANT_ONE, 1, 1, 1, suffix, !suffix));
  endfunction

  // Send each single end, pair and all four behind the lead byte, and each end with the prefix,
  // then three of them in one beat
  function automatic void send_end_patterns(int flow);
    byte_queue_t payload;
    for (int m = 0; m < END_MASKS; m++) begin
      payload.push_back(LEAD_BYTE);
      payload.push_back(END_PATTERN_BYTE + 8'(m));
    end
    payload.push_back(LEAD_BYTE);
    foreach (END_POSITIONS[p]) payload.push_back(END_PREFIX_BYTE + 8'(END_POSITIONS[p]));
    send_bytes(payload, flow, MODE_SINGLE, 3);

    payload.delete();
    foreach (END_MASKS_IN_BEAT[m]) begin
      payload.push_back(LEAD_BYTE);
      payload.push_back(END_PATTERN_BYTE + 8'(END_MASKS_IN_BEAT[m]));
    end
    payload.push_back(LEAD_BYTE);
    payload.push_back(END_PREFIX_BYTE + 7);
    send_bytes(payload, flow + 1, MODE_FULL, 20);
  endfunction

  // The rounds load all eight cells of a group, 24 APB accesses a group, so they reach a few
  // groups only. Here every group, from the last to the first, gets end cells at
  // positions 1, 2, 4 and 7, first as held ends and then as suffix ends, under the prefix, bounds
  // and checks of the rounds, for 12 accesses a group. A single end at 1, 2 or 4 is the first
  // position with its bit of the cell number set, so every stage of the first-cell pick passes
  // each bit at 0 and at 1, and the pairs do the same for the second pick up to position 7. A
  // group under test is the first one behind group 0 with suffix ends, so it releases the prefix
  // itself. Groups of earlier rounds, further down, take the later hits of a byte, which the model
  // orders and counts as third hits.
  function automatic void sweep_end_cells(int first_group, int flow);
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int m = 0; m < END_MASKS; m++) do_write(class_addr(c, END_PATTERN_BYTE + m), 32'(END_PATTERNS[m]));
      foreach (END_POSITIONS[p])
        do_write(class_addr(c, END_PREFIX_BYTE + END_POSITIONS[p]), (32'h1 << PREFIX_CLASS) | (32'h1 << END_POSITIONS[p]));
    end
    load_end_actions(first_group, 0);

    for (int group = first_group; group >= 0; group--) begin
      do_note($sformatf("group %0d of every cluster, held ends at 1, 2, 4 and 7", group));
      load_end_cells(group, 0);
      send_end_patterns(flow);
      do_drain(3000, $sformatf("group %0d, held ends", group));

      do_note($sformatf("group %0d of every cluster, suffix ends at 1, 2, 4 and 7", group));
      load_end_cells(group, 1);
      send_end_patterns(flow + 2);
      if (group > 0) load_end_actions(group - 1, 1);
      do_drain(3000, $sformatf("group %0d, suffix ends", group));
    end
    do_check_counters("end cells");
  endfunction

  // Every cell of one column of eight groups of each cluster, column N plus the cluster number, from
  // the column's last group to its first, so the groups of earlier rounds lie further down the array.
  // Every pattern hits two or three ends of the group under test, so those groups only count third
  // hits. Each pattern follows the lead byte, which hits a held prefix at cell 0 alone, and each end
  // is a suffix request on bounds of exactly 1, so an end reports only if its request reaches the
  // bank right behind the prefix of the byte before.
  //
  // A round loads the group's eight cells as held ends without the suffix flag first. They are
  // released with the prefix by the group of the round before, or at the tail, which leaves them in
  // the prefix's order, so a byte that hits the prefix and one end reports nothing. The same cells
  // then take the suffix flag and release the prefix themselves. A byte that hits the prefix and one
  // suffix end now reports, since the suffix moves ahead of the held prefix.
  //
  // A round costs about 100 APB accesses and 10,000 cycles, so by default no round runs and every
  // group gets end cells at positions 1, 2, 4 and 7 instead. With +end_cells=0 the rounds run in a
  // column, as the extra bench does for every column.
  function automatic void build_group_hits();
    mask_queue_t masks;
    int column;
    int first_round;
    int last_round;
    int end_cells;
    if (!$value$plusargs("column=%d", column)) column = 0;
    if (!$value$plusargs("first_round=%d", first_round)) first_round = 7;
    if (!$value$plusargs("last_round=%d", last_round)) last_round = 4;
    if (!$value$plusargs("end_cells=%d", end_cells)) end_cells = 1;
    if (!end_cells) begin
      masks = end_patterns();
      load_patterns(masks);
      for (int c = 0; c < CLUSTERS; c++)
        for (int k = 0; k < 8; k++) do_write(class_addr(c, ONE_SUFFIX_BYTE + k), (32'h1 << PREFIX_CLASS) | (32'h1 << k));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      do_write(class_addr(c, LEAD_BYTE), 32'h1 << PREFIX_CLASS);
      do_write(bounds_addr(c, SUFFIX_ENTRY), bounds_word(1, 1));
      do_write(cell_addr(c, 0), cell_word(PREFIX_CLASS, 1, QUANT_ONE, 1, 1, 1, 0, 1));
      do_write(action_addr(c, 0), action_word(ACTION_PREFIX, (c << 7) | SUFFIX_ENTRY, 16'h2000 + 16'h100 * c));
    end
    if (end_cells) begin
      sweep_end_cells(cells_per_cluster / 8 - 1, 16'h0E80);
      return;
    end
    load_round_actions(column, first_round, 0);

    for (int round = first_round; round >= last_round; round--) begin
      int groups[CLUSTERS];
      bit first_group = 0;
      for (int c = 0; c < CLUSTERS; c++) groups[c] = round_group(column, c, round);

      // Load one group of each cluster as held ends. Group 0 has its prefix at cell 0, so it is not
      // held there.
      for (int c = 0; c < CLUSTERS; c++) begin
        if (groups[c] < 0) continue;
        if (groups[c] == 0) begin
          first_group = 1;
          do_write(cell_addr(c, 0), cell_word(PREFIX_CLASS, 1, QUANT_ONE, 1, 1, 1));
        end
        for (int k = (groups[c] == 0) ? 1 : 0; k < 8; k++)
          do_write(cell_addr(c, 8 * groups[c] + k), cell_word(k, 1, QUANT_ONE, 1, 1, 1, 0, 1));
      end
      do_note($sformatf("groups %0d, %0d, %0d and %0d of clusters 0 to 3, held ends", groups[0], groups[1],
                        groups[2], groups[3]));
      send_group_patterns(masks, round, first_group, 16'h0F40 + 2 * round);
      do_drain(3000, $sformatf("round %0d, held ends", round));

      // Give the same cells the suffix flag
      for (int c = 0; c < CLUSTERS; c++) begin
        if (groups[c] < 0) continue;
        for (int k = (groups[c] == 0) ? 1 : 0; k < 8; k++)
          do_write(cell_addr(c, 8 * groups[c] + k), cell_word(k, 1, QUANT_ONE, 1, 1, 1, 1));
      end
      do_note($sformatf("groups %0d, %0d, %0d and %0d of clusters 0 to 3, suffix ends", groups[0], groups[1],
                        groups[2], groups[3]));
      send_group_patterns(masks, round, first_group, 16'h0F00 + 2 * round);
      if (round > last_round) load_round_actions(column, round - 1, 1);
      do_drain(3000, $sformatf("round %0d, suffix ends", round));
    end
    do_check_counters("group_hits");
  endfunction

  // ---------------------------------------------------------------------------
  // Every end position of every group of every cluster as a held prefix

  // First two positions of a pattern
  function automatic logic [7:0] first_two_of(logic [7:0] mask);
    logic [7:0] kept = '0;
    for (int k = 0; k < 8; k++) if (mask[k] && $countones(kept) < 2) kept[k] = 1'b1;
    return kept;
  endfunction

  // The last group holds suffix ends of classes 16 to 23, one counter entry each, and every other
  // group in turn, from the last but one to the first, holds eight held prefix ends of classes 0 to 7
  // on those entries. A pattern hits two or three of them, so the groups of earlier rounds, further
  // down, only count third hits. It writes the entries of its first two positions, and the next
  // byte, which hits exactly those two suffix ends, must report both. A prefix byte right behind a
  // suffix byte would overtake it if it were not held, except in the last two groups.
  function automatic void build_held_prefixes();
    mask_queue_t masks;
    int last;
    byte unsigned pair_byte[logic [7:0]];
    byte unsigned next_byte;
    watchdog_cycles = 600000;
    last = cells_per_cluster / 8 - 1;
    masks = end_patterns();
    load_patterns(masks);

    // Give each pair of suffix ends, each single one, each prefix and each skip test a byte value
    next_byte = 8'h40;
    foreach (masks[m]) begin
      logic [7:0] kept = first_two_of(masks[m]);
      if (!pair_byte.exists(kept)) pair_byte[kept] = next_byte++;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      foreach (pair_byte[kept]) do_write(class_addr(c, pair_byte[kept]), 32'(kept) << 16);
      for (int k = 0; k < 8; k++) begin
        do_write(class_addr(c, ONE_SUFFIX_BYTE + k), 32'h1 << (16 + k));
        do_write(class_addr(c, "h" + k), 32'h1 << k);
        do_write(bounds_addr(c, HELD_ENTRY + k), bounds_word(1, 1));
      end
      do_write(class_addr(c, "s"), 32'h1 << 11);
      do_write(class_addr(c, "t"), 32'h1 << 15);
      for (int k = 0; k < 8; k++) add_suffix_end(c, 8 * last + k, 16 + k, HELD_ENTRY + k);
    end

    for (int group = last - 1; group >= 0; group--) begin
      byte_queue_t payload;
      do_note($sformatf("group %0d of every cluster", group));

      // Load the prefix ends first as two rules of an optional start and two optional cells before
      // an end, so cells 3 and 7 match a byte only through the skips of the three cells ahead
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int k = 0; k < 8; k++) begin
          int index = 8 * group + k;
          do_write(action_addr(c, index % 256),
                   action_word(ACTION_PREFIX, (c << 7) | (HELD_ENTRY + k), 16'h2400 + 16'h100 * c + index));
          do_write(cell_addr(c, index), cell_word(8 + k, 1, (k % 4 == 3) ? QUANT_ONE : QUANT_OPTIONAL, k % 4 == 0,
                                                  k % 4 == 3, 1, 0, k % 4 == 3));
        end
      end
      send_text("s3t7", 16'h0D00 + 4 * group);
      do_drain(3000, $sformatf("group %0d of every cluster, skips", group));

      // Make every cell a held prefix end of its own
      for (int c = 0; c < CLUSTERS; c++)
        for (int k = 0; k < 8; k++) do_write(cell_addr(c, 8 * group + k), cell_word(k, 1, QUANT_ONE, 1, 1, 1, 0, 1));

      // Send every pattern, each followed by the pair of suffix ends of its first two positions
      payload.delete();
      foreach (masks[m]) begin
        payload.push_back(PATTERN_BYTE + m);
        payload.push_back(pair_byte[first_two_of(masks[m])]);
      end
      send_bytes(payload, 16'h0D00 + 4 * group + 1, MODE_SINGLE, 3);

      // Send each prefix right behind the suffix end that reads the prefix before it
      for (int k = 0; k < 8; k++) begin
        send_text($sformatf("%c", "h" + k), 16'h0D00 + 4 * group + 2, MODE_FULL, 10, 0);
        for (int i = 0; i < 3; i++)
          send_text($sformatf("%c%c", ONE_SUFFIX_BYTE + k, "h" + k), 16'h0D00 + 4 * group + 2, MODE_FULL, 10, 0);
        send_text($sformatf("%c", ONE_SUFFIX_BYTE + k), 16'h0D00 + 4 * group + 2, MODE_FULL, 10, 1);
      end
      do_drain(3000, $sformatf("group %0d of every cluster", group));
    end
    do_check_counters("held_prefixes");
  endfunction

  // Eight end cells in every group of one column of every cluster
  function automatic void build_group_sweep();
    int groups[$];
    logic [7:0] masks[$];
    int column;
    if (!$value$plusargs("column=%d", column)) column = 0;
    for (int g = 8 * column + 7; g >= 8 * column; g--) if (g < cells_per_cluster / 8) groups.push_back(g);

    // Pairs, triples, fours and all eight
    for (int k = 1; k < 8; k++) masks.push_back(8'h01 | (8'h01 << k));
    for (int k = 1; k < 7; k++) masks.push_back(8'h80 | (8'h01 << k));
    for (int k = 1; k < 6; k++) masks.push_back(8'h03 << k);
    for (int k = 1; k < 7; k++) masks.push_back(8'h81 | (8'h01 << k));
    for (int k = 0; k < 5; k++) masks.push_back(8'h0F << k);
    masks.push_back(8'hFF);
    sweep_groups(groups, 8, masks, "", 1, 16'h0E00 + 16'h40 * column);
  endfunction

  // ---------------------------------------------------------------------------
  // Counter and report traffic in every cluster under a slow report port

  function automatic void build_backlog();
    string alphabet = "psturxxxxxxxxxxx";
    add_counter_pair(0, 40, "s", 41, "p", 16'h0C00, 9'h001, 1, 4000);
    add_counter_pair(1, 80, "t", 81, "p", 16'h0C02, 9'h002, 1, 4000);
    add_counter_pair(3, 8, "u", 9, "p", 16'h0C04, 9'h003, 1, 4000);
    void'(add_rule(2, 16, "r", 16'h0C06));
    do_ready(16);
    for (int p = 0; p < 3; p++) send_text(random_text(alphabet, 1000), 16'h0C10 + p);
    do_drain(60000, "backlog");
    do_ready(READY_ALWAYS);
    do_check_counters("backlog");
  endfunction
