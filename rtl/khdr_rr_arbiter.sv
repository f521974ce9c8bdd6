module khdr_rr_arbiter
  import khdr_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requesters above the last one granted go first
  logic [WIDTH-1:0] after_last_q;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;
  logic [WIDTH-1:0] after_grant;

  assign upper_request = request & after_last_q;

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      logic [WIDTH-1:0] below;
      below = (WIDTH'(1) << bit_index) - WIDTH'(1);
      upper_grant[bit_index] = upper_request[bit_index] & ~|(upper_request & below);
      lower_grant[bit_index] = request[bit_index] & ~|(request & below);
      after_grant[bit_index] = |(grant & below);
    end
  end

  assign grant = (|upper_request) ? upper_grant : lower_grant;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      after_last_q <= '0;
    end else if (advance & |request) begin
      after_last_q <= after_grant;
    end
  end

endmodule
