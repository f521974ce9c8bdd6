module khdr_ring_station
  import khdr_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n_sync,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  ring_i_valid,
  input  logic [RING_WIDTH-1:0] ring_i_data,
  output logic                  ring_o_valid,
  output logic [RING_WIDTH-1:0] ring_o_data,

  // core side
  input  logic                  clk,
  input  logic                  rst_n_sync,
  output logic                  access_valid,
  output logic                  access_write,
  output logic [7:0]            access_address,
  output logic [31:0]           access_write_data,
  input  logic                  access_done,
  input  logic                  access_error,
  input  logic [31:0]           access_read_data
);

endmodule
