// Synchronous FIFO with gated entries

module rem_fifo #(
  parameter int unsigned WIDTH = 8,
  parameter int unsigned DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       write,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int unsigned COUNT_WIDTH = $clog2(DEPTH+1);

  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            read_select;
  logic [COUNT_WIDTH-1:0]      entry_count;
  logic                        entry_empty;
  logic                        entry_full;
  logic [DEPTH-1:0][WIDTH-1:0] storage;
  logic [DEPTH-1:0]            entry_clk;

  // Rotate one-hot pointers and move the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      entry_count <= '0;
      entry_empty <= 1'b1;
      entry_full <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        entry_count <= entry_count + 1'b1;
        entry_empty <= 1'b0;
        entry_full <= (entry_count == COUNT_WIDTH'(DEPTH - 1));
      end else if (pop && !push) begin
        entry_count <= entry_count - 1'b1;
        entry_empty <= (entry_count == COUNT_WIDTH'(1));
        entry_full <= 1'b0;
      end
    end
  end

  // Write the free entry on every offered word and advance only on a push.
  // The entry gates then wait for the offer alone, never for the grant that
  // decides the push in the same cycle.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    rem_clock_gate u_gate (
      .clk       (clk),
      .enable    ((write && !entry_full && write_select[entry]) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= push_data;
    end

    assign storage[entry] = word;
  end

  // Select the head with the one-hot read pointer
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_data = head_data | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  assign empty = entry_empty;
  assign full = entry_full;
  assign count = entry_count;

  // Start checking once a reset has acted, since a random start may hold any state before it
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Push only a written word, and never into a full queue
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && (!write || entry_full)));
    end
  end

endmodule
