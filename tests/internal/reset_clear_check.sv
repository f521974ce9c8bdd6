module khdr_gate_reset_check (
  input logic clk,
  input logic rst_n_sync,
  input logic enable
);

  bit failed = 1'b0;

  // gated registers are cleared or loaded at every edge of the domain's reset
  always @(posedge clk)
    if (!failed && rst_n_sync === 1'b0 && enable !== 1'b1) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: clock gate enable is %b at a clock edge in reset", $realtime, enable);
      $error("clock gate closed in reset");
    end

endmodule

module khdr_valid_reset_check (
  input logic clk,
  input logic rst_n_sync,
  input logic valid
);

  bit   failed = 1'b0;
  logic in_reset = 1'b0;

  // a valid register is 0 from the first edge at which its domain is in reset
  always @(posedge clk) begin
    if (!failed && in_reset && valid !== 1'b0) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: valid is %b after a clock edge in reset", $realtime, valid);
      $error("valid register not cleared by the reset");
    end
    in_reset = (rst_n_sync === 1'b0);
  end

endmodule

// receive stages
bind khdr_receive khdr_gate_reset_check u_pin_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_pin_gate.enable));
bind khdr_receive khdr_gate_reset_check u_lookup_stage_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_lookup_stage_gate.enable));
bind khdr_receive khdr_gate_reset_check u_write_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_write_gate.enable));
bind khdr_receive khdr_valid_reset_check u_pin_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (pin_valid));
bind khdr_receive khdr_valid_reset_check u_lookup_stage_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (lookup_stage_valid));
bind khdr_receive khdr_valid_reset_check u_write_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (write_valid));

// count unit
bind khdr_count_unit khdr_gate_reset_check u_operation_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_operation_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_buffer0_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_buffer[0].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_buffer1_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_buffer[1].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_buffer2_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_buffer[2].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_buffer3_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_buffer[3].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_read_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_read_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_update_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_update_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_last_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_last_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_free0_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_free[0].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_free1_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_free[1].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_free2_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_free[2].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_free3_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (g_free[3].u_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_free_pin_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_free_pin_gate.enable));
bind khdr_count_unit khdr_gate_reset_check u_count_gate_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .enable (u_count_gate.enable));
bind khdr_count_unit khdr_valid_reset_check u_operation_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (operation_valid_q));
bind khdr_count_unit khdr_valid_reset_check u_read_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (read_valid_q));
bind khdr_count_unit khdr_valid_reset_check u_update_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (update_valid_q));
bind khdr_count_unit khdr_valid_reset_check u_free_valid_check (
  .clk (clk), .rst_n_sync (rst_n_sync), .valid (pf_valid));
