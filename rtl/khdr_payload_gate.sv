module khdr_payload_gate
  import khdr_pkg::*;
(
  input  logic                     ready,

  input  logic [DATA_WIDTH-1:0]    data,
  input  logic                     sop,
  input  logic                     eop,
  input  logic [EMPTY_WIDTH-1:0]   empty,
  input  logic [EMPTY_WIDTH-1:0]   offset,
  input  logic [POINTER_WIDTH-1:0] tag,

  output logic [DATA_WIDTH-1:0]    gated_data,
  output logic                     gated_sop,
  output logic                     gated_eop,
  output logic [EMPTY_WIDTH-1:0]   gated_empty,
  output logic [EMPTY_WIDTH-1:0]   gated_offset,
  output logic [POINTER_WIDTH-1:0] gated_tag
);

  assign gated_data = data & {DATA_WIDTH{ready}};
  assign gated_sop = sop & ready;
  assign gated_eop = eop & ready;
  assign gated_empty = empty & {EMPTY_WIDTH{ready}};
  assign gated_offset = offset & {EMPTY_WIDTH{ready}};
  assign gated_tag = tag & {POINTER_WIDTH{ready}};

endmodule
