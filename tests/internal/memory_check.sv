module khdr_macro_enable_check (
  input logic clk,
  input logic requested,
  input logic enable
);

  bit failed = 1'b0;

  // a macro is enabled only in a cycle that asks for its access
  always @(posedge clk)
    if (!failed && requested === 1'b0 && enable !== 1'b0) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: enable is %b with no access requested", $realtime, enable);
      $error("memory enabled while idle");
    end

endmodule

module khdr_read_bank_check (
  input logic clk,
  input logic read_valid,
  input logic read_bank,
  input logic read_bank_q
);

  bit   failed = 1'b0;
  logic read_before = 1'bx;
  logic bank_before = 1'bx;
  logic held_before = 1'bx;

  // the read-bank register loads at a read and holds otherwise
  always @(posedge clk) begin
    if (!failed && read_before === 1'b1 && read_bank_q !== bank_before) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: read-bank register is %b after a read of bank %b", $realtime, read_bank_q,
               bank_before);
      $error("read-bank register not loaded at a read");
    end
    if (!failed && read_before === 1'b0 && read_bank_q !== held_before) begin
      failed = 1'b1;
      $display("INTERNAL FAIL (%0t): %m: read-bank register changed from %b to %b with no read", $realtime, held_before,
               read_bank_q);
      $error("read-bank register loaded with no read");
    end
    read_before = read_valid;
    bank_before = read_bank;
    held_before = read_bank_q;
  end

endmodule

// macro pins against each wrapper's own request
bind khdr_sram_256x128 khdr_macro_enable_check u_enable_check (
  .clk (clk), .requested (enable), .enable (u_macro.ce_in));
bind khdr_sram_256x128 khdr_macro_enable_check u_write_check (
  .clk (clk), .requested (write), .enable (u_macro.we_in));
bind khdr_sram_64x28 khdr_macro_enable_check u_enable_check (
  .clk (clk), .requested (enable), .enable (u_macro.ce_in));
bind khdr_sram_64x28 khdr_macro_enable_check u_write_check (
  .clk (clk), .requested (write), .enable (u_macro.we_in));
bind khdr_rf_128x64 khdr_macro_enable_check u_read_check (
  .clk (clk), .requested (read_enable), .enable (u_macro.ren_in));
bind khdr_rf_128x64 khdr_macro_enable_check u_write_check (
  .clk (clk), .requested (write_enable), .enable (u_macro.wen_in));

// wrapper enables against the accesses of their users
bind khdr_header_store khdr_macro_enable_check u_bank0_check (
  .clk (clk),
  .requested ((write_valid && write_bank == 1'b0) || (read_valid && read_bank == 1'b0)),
  .enable (bank_enable[0]));
bind khdr_header_store khdr_macro_enable_check u_bank1_check (
  .clk (clk),
  .requested ((write_valid && write_bank == 1'b1) || (read_valid && read_bank == 1'b1)),
  .enable (bank_enable[1]));
bind khdr_header_store khdr_read_bank_check u_read_bank_check (
  .clk (clk), .read_valid (read_valid), .read_bank (read_bank), .read_bank_q (read_bank_q));
bind khdr_label_table khdr_macro_enable_check u_table_check (
  .clk (clk), .requested (lookup_valid || pending), .enable (enable));
bind khdr_count_unit khdr_macro_enable_check u_table_read_check (
  .clk (clk), .requested (read_valid_q), .enable (u_table.read_enable));
bind khdr_count_unit khdr_macro_enable_check u_table_write_check (
  .clk (clk), .requested (update_valid_q || clearing_q), .enable (u_table.write_enable));
