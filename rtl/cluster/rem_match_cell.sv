// Match cell

module rem_match_cell (
  input  logic        clk,
  input  logic        state_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write,
  input  logic [15:0] write_data,
  input  logic        is_byte,
  input  logic        sop,
  input  logic [7:0]  data_byte,
  input  logic [31:0] class_vector,
  input  logic        enabled_in,
  output logic        state,
  output logic        next_state,
  output logic        skip,
  output logic        start,
  output logic        last,
  output logic        suffix,
  output logic        hold,
  output logic [15:0] config_word
);

  logic        config_clk;
  logic [12:0] config_q;
  logic        suffix_q;
  logic        hold_q;
  logic        enable_q;
  logic        state_q;
  logic        class_hit;
  logic        char_hit;
  logic        match;
  logic        self_loop;

  // Gate the rule fields on their own write only. They have no reset and
  // keep their value through a core reset, so this gate is not forced open.
  rem_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_q <= write_data[12:0];
    suffix_q <= write_data[14];
    hold_q <= write_data[15];
  end

  // Keep the enable bit on the state clock, which is open during reset
  always_ff @(posedge state_clk) begin
    if (reset) begin
      enable_q <= 1'b0;
    end else if (write) begin
      enable_q <= write_data[13];
    end
  end

  // Decode the quantifier
  assign self_loop = config_q[10];
  assign skip = enable_q & (config_q[10] ^ config_q[9]);
  assign start = config_q[11];
  assign last = config_q[12];
  assign config_word = {hold_q, suffix_q, enable_q, config_q};

  // Decode the end flags, a suffix overriding the hold
  assign suffix = enable_q & config_q[12] & suffix_q;
  assign hold = hold_q & ~suffix_q;

  // Match the byte or its class
  assign class_hit = class_vector[config_q[4:0]];
  assign char_hit = data_byte == config_q[7:0];
  assign match = config_q[8] ? class_hit : char_hit;
  assign next_state = enable_q & match & (enabled_in | (self_loop & state_q & ~sop));

  // Update the state on a byte, clear it on a write
  always_ff @(posedge state_clk) begin
    if (reset | write) begin
      state_q <= 1'b0;
    end else if (is_byte) begin
      state_q <= next_state;
    end
  end

  assign state = state_q;

endmodule
