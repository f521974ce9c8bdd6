module khdr_slot_allocator
  import khdr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  allocate,
  input  logic                  avoid_valid,
  input  logic                  avoid_bank,
  output logic [SLOT_WIDTH-1:0] slot
);

  // slots come back in the order they were taken, because the copy queue
  // releases in order, and one ring pointer per bank is the whole free list
  logic [1:0][SLOT_WIDTH-2:0] next_index;
  logic                       last_bank;
  logic                       bank;

  assign bank = avoid_valid ? !avoid_bank : !last_bank;
  assign slot = {next_index[bank], bank};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      next_index <= '0;
      last_bank <= 1'b1;
    end else if (allocate) begin
      next_index[bank] <= next_index[bank] + 1'b1;
      last_bank <= bank;
    end
  end

endmodule
