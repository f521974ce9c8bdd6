module khdr_header_store
  import khdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_sync,

  input  logic                  write_valid,
  input  logic                  write_bank,
  input  logic [SLOT_WIDTH-1:0] write_row,
  input  logic [DATA_WIDTH-1:0] write_data,

  input  logic                  read_valid,
  input  logic                  read_bank,
  input  logic [SLOT_WIDTH-1:0] read_row,
  output logic [DATA_WIDTH-1:0] read_data
);

  logic [1:0]                 bank_write;
  logic [1:0]                 bank_enable;
  logic [1:0][SLOT_WIDTH-1:0] bank_address;
  logic [1:0][DATA_WIDTH-1:0] bank_read_data;
  logic                       read_bank_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_valid && write_bank == bank[0];
    assign bank_enable[bank] = bank_write[bank] || (read_valid && read_bank == bank[0]);
    assign bank_address[bank] = bank_write[bank] ? write_row : read_row;

    khdr_sram_256x128 u_high (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data[DATA_WIDTH-1:DATA_WIDTH/2]),
      .read_data  (bank_read_data[bank][DATA_WIDTH-1:DATA_WIDTH/2])
    );

    khdr_sram_256x128 u_low (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (write_data[DATA_WIDTH/2-1:0]),
      .read_data  (bank_read_data[bank][DATA_WIDTH/2-1:0])
    );
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_read_data[read_bank_q];

  // the slot allocator and the joiner keep writes and reads in different banks
  assert property (@(posedge clk) disable iff (!rst_n_sync)
    !(write_valid && read_valid && write_bank == read_bank));

endmodule
