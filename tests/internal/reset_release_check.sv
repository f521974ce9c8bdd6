module khdr_reset_release_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic rst_n_sync
);

  realtime edge_at = -1.0;
  realtime fall_at = -1.0;
  realtime rise_at = -1.0;
  int      edges_low = 0;
  int      edges_high = 0;
  bit      fall_unclear = 1'b0;
  bit      rise_unclear = 1'b0;
  bit      running_at_fall = 1'b0;
  logic    expected = 1'bx;
  bit      failed = 1'b0;

  // raw reset changes
  always @(negedge rst_n) begin
    fall_at = $realtime;
    fall_unclear = (edge_at == $realtime);
    running_at_fall = (rst_n_sync === 1'b1);
    edges_low = 0;
  end

  always @(posedge rst_n) begin
    rise_at = $realtime;
    rise_unclear = (edge_at == $realtime);
    edges_high = 0;
  end

  // Each edge first judges the value that the previous edge left, then sets the value expected after
  // this one. A raw reset change at the time of an edge may be taken at that edge or the next, so the
  // events are counted from the next edge and the one edge that depends on the order is not judged.
  always @(posedge clk) begin
    if (!failed && test_mode === 1'b0 && expected !== 1'bx && rst_n_sync !== expected) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: rst_n_sync is %b after %0d edges with rst_n high and %0d since it fell, expected %b",
               $realtime, rst_n_sync, edges_high, edges_low, expected);
      $error("reset synchronizer released or asserted on the wrong edge");
    end

    edge_at = $realtime;
    if (fall_at == $realtime)
      fall_unclear = 1'b1;
    if (rise_at == $realtime)
      rise_unclear = 1'b1;
    if (fall_at >= 0.0 && fall_at != $realtime)
      edges_low++;
    if (rst_n === 1'b1 && rise_at > fall_at && rise_at != $realtime)
      edges_high++;

    // still released at the first edge after the fall, cleared from the second, released at the fourth after the rise
    expected = 1'bx;
    if (test_mode === 1'b0 && fall_at >= 0.0) begin
      if (edges_low == 1 && !fall_unclear && running_at_fall)
        expected = 1'b1;
      else if (rst_n === 1'b1 && rise_at > fall_at && edges_high >= 4)
        expected = 1'b1;
      else if (rst_n === 1'b1 && rise_at > fall_at && edges_high >= 1 && (edges_high <= 2 || !rise_unclear))
        expected = 1'b0;
      else if (rst_n === 1'b0 && edges_low >= 2)
        expected = 1'b0;
    end
  end

endmodule

bind khdr_reset_sync khdr_reset_release_check u_release_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .rst_n_sync (rst_n_sync)
);
