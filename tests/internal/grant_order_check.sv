module khdr_grant_order_check #(
  parameter int HANDLES = 128
) (
  input logic                       clk,
  input logic                       rst_n_sync,
  input logic                       grant,
  input logic [HANDLES-1:0]         free_list,
  input logic                       hg_valid,
  input logic [$clog2(HANDLES)-1:0] hg_index
);

  bit                         failed = 1'b0;
  logic                       granted = 1'b0;
  logic [$clog2(HANDLES)-1:0] lowest;

  // a home grants its lowest free index
  always @(posedge clk) begin
    if (!failed && rst_n_sync === 1'b1 && granted && (hg_valid !== 1'b1 || hg_index !== lowest)) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: granted index %0d (valid %b), lowest free index was %0d", $realtime,
               hg_index, hg_valid, lowest);
      $error("grant of a free index that is not the lowest");
    end
    granted = (rst_n_sync === 1'b1 && grant === 1'b1);
    lowest = '0;
    for (int index = HANDLES - 1; index >= 0; index--)
      if (free_list[index] === 1'b1)
        lowest = index[$clog2(HANDLES)-1:0];
  end

endmodule

bind khdr_handle_list khdr_grant_order_check #(.HANDLES (HANDLES_PER_HOME)) u_grant_order_check (
  .clk        (clk),
  .rst_n_sync (rst_n_sync),
  .grant      (grant),
  .free_list  (free_q),
  .hg_valid   (hg_valid),
  .hg_index   (hg_index)
);
