module khdr_byte_shifter
  import khdr_pkg::*;
(
  input  logic [DATA_WIDTH-1:0]  first,
  input  logic [DATA_WIDTH-1:0]  second,
  input  logic [EMPTY_WIDTH-1:0] amount,
  output logic [DATA_WIDTH-1:0]  result
);

  // byte 0 is the most significant and a left shift drops leading bytes
  logic [EMPTY_WIDTH:0][2*DATA_WIDTH-1:0] stage;

  assign stage[0] = {first, second};

  for (genvar level = 0; level < EMPTY_WIDTH; level++) begin : g_level
    assign stage[level+1] = amount[level] ? stage[level] << (8 << level) : stage[level];
  end

  assign result = stage[EMPTY_WIDTH][2*DATA_WIDTH-1:DATA_WIDTH];

endmodule
