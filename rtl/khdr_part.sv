module khdr_part
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // header bus
  input  logic                      hb_valid,
  input  logic                      hb_first,
  input  logic                      hb_discard,
  input  logic [NEIGHBOR_WIDTH-1:0] hb_neighbor,
  input  logic [HANDLE_WIDTH-1:0]   hb_handle,
  input  logic [POINTER_WIDTH-1:0]  hb_pointer,
  input  logic [DATA_WIDTH-1:0]     hb_data,

  // copy queue credits
  output logic                      cr_valid,

  // decrements
  output logic                      cd_valid,
  output logic [HANDLE_WIDTH-1:0]   cd_handle,
  input  logic                      cd_credit,

  // count operations
  input  logic                      co_valid,
  input  logic                      co_set,
  input  logic [INDEX_WIDTH-1:0]    co_index,
  input  logic [AMOUNT_WIDTH-1:0]   co_amount,
  input  logic [POINTER_WIDTH-1:0]  co_pointer,
  input  logic [LENGTH_WIDTH-1:0]   co_length,
  output logic                      co_credit,

  // handle grants
  output logic                      hg_valid,
  output logic [INDEX_WIDTH-1:0]    hg_index,
  input  logic                      hg_credit,

  // frees
  output logic                      pf_valid,
  output logic [POINTER_WIDTH-1:0]  pf_pointer,
  output logic [LENGTH_WIDTH-1:0]   pf_length,
  input  logic                      pf_credit,

  // register ring
  input  logic                      ring_i_valid,
  input  logic [RING_WIDTH-1:0]     ring_i_data,
  output logic                      ring_o_valid,
  output logic [RING_WIDTH-1:0]     ring_o_data,

  // payload in
  input  logic                      pay_valid,
  output logic                      pay_ready,
  input  logic [DATA_WIDTH-1:0]     pay_data,
  input  logic                      pay_sop,
  input  logic                      pay_eop,
  input  logic [EMPTY_WIDTH-1:0]    pay_empty,
  input  logic [EMPTY_WIDTH-1:0]    pay_offset,
  input  logic [POINTER_WIDTH-1:0]  pay_tag,

  // egress out
  output logic                      egr_valid,
  output logic [DATA_WIDTH-1:0]     egr_data,
  output logic                      egr_sop,
  output logic                      egr_eop,
  output logic [EMPTY_WIDTH-1:0]    egr_empty
);

endmodule
