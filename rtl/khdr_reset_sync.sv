module khdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;
  logic functional_mode;

  // clears at once, releases on the second edge after rst_n rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The domain's reset comes from two more stages without a clear, so it
  // asserts on a clock edge as well and every path from it is timed. An
  // asynchronous assertion would reach some registers of a transfer before
  // the edge and others after it.
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    fourth_stage <= third_stage;
  end

  // scan and capture drive the raw reset straight in. The bypass is built
  // from kit cells so that synthesis adds no consensus term, which would
  // keep a functional timing arc from rst_n to every synchronous reset.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional_mode),
    .B2 (fourth_stage),
    .Y  (rst_n_sync)
  );

endmodule
