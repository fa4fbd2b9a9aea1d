// Report merge and report FIFO

module rem_report_merge #(
  parameter int unsigned FIFO_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_async_n,
  input  logic             scan_en,

  input  logic [7:0]       source_valid,
  input  logic [7:0][47:0] source_data,
  output logic [7:0]       source_taken,

  output logic             report_valid,
  output logic [47:0]      report_data,
  input  logic             report_ready,

  output logic             empty,
  output logic             full
);

  logic        merged_valid;
  logic [47:0] merged_data;
  logic        output_valid;
  logic        output_free;
  logic        output_load;
  logic        output_clk;
  logic        from_fifo;
  logic        bypass;
  logic        fifo_push;
  logic        fifo_pop;
  logic [47:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(FIFO_DEPTH+1)-1:0] fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // Take one source a cycle while the FIFO has room
  rem_round_robin #(
    .WIDTH (8)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (!fifo_full),
    .request (source_valid),
    .grant   (source_taken)
  );

  always_comb begin
    merged_data = '0;
    for (int source = 0; source < 8; source++) begin
      merged_data = merged_data | (source_data[source] & {48{source_taken[source]}});
    end
  end

  // Take the valid from the requests, so that the FIFO's gate enables skip the arbiter
  assign merged_valid = !fifo_full && (source_valid != 8'd0);

  // Pass straight to the output register when nothing waits
  assign output_free = !output_valid || report_ready;
  assign from_fifo = output_free && !fifo_empty;
  assign bypass = output_free && fifo_empty && merged_valid;
  assign output_load = from_fifo || bypass;
  assign fifo_push = merged_valid && !bypass;
  assign fifo_pop = from_fifo;

  rem_fifo #(
    .WIDTH (48),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (merged_valid),
    .push      (fifo_push),
    .push_data (merged_data),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= output_load || (output_valid && !report_ready);
    end
  end

  rem_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    report_data <= from_fifo ? fifo_head : merged_data;
  end

  assign report_valid = output_valid && reset_async_n;
  assign empty = fifo_empty && !output_valid;
  assign full = fifo_full;

endmodule
