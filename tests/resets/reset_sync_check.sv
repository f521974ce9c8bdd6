module khdr_reset_sync_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic rst_n_sync
);

  realtime edge_at = -1.0;

  always @(posedge clk)
    edge_at = $realtime;

  // In function the synchronized reset may change only at a rising edge of its own clock, so that every
  // path from it is timed. A change between edges means that the raw reset reached the domain directly.
  always @(rst_n_sync)
    if (test_mode === 1'b0 && $realtime > 0 && $realtime != edge_at) begin
      $display("BENCH FAIL (%0t): %m: rst_n_sync went to %b between edges of its clock, with rst_n %b",
               $realtime, rst_n_sync, rst_n);
      $error("synchronized reset changed between clock edges");
    end

endmodule

bind khdr_reset_sync khdr_reset_sync_check u_edge_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .rst_n_sync (rst_n_sync)
);
