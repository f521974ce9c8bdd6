module khdr_receive
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      stage_clk,
  input  logic                      rst_n_sync,
  input  logic                      test_mode,
  output logic                      active,

  // header bus pins
  input  logic                      hb_valid,
  input  logic                      hb_first,
  input  logic                      hb_discard,
  input  logic [NEIGHBOR_WIDTH-1:0] hb_neighbor,
  input  logic [HANDLE_WIDTH-1:0]   hb_handle,
  input  logic [POINTER_WIDTH-1:0]  hb_pointer,
  input  logic [DATA_WIDTH-1:0]     hb_data,

  // label lookup
  output logic                      lookup_valid,
  output logic [NEIGHBOR_WIDTH-1:0] lookup_neighbor,
  input  logic [LABEL_WIDTH-1:0]    lookup_label,

  // slot allocation
  output logic                      allocate,
  input  logic [SLOT_WIDTH-1:0]     allocated_slot,

  // copy queue
  output logic                      push_valid,
  output logic                      push_discard,
  output logic [SLOT_WIDTH-1:0]     push_slot,
  output logic [HANDLE_WIDTH-1:0]   push_handle,
  output logic [POINTER_WIDTH-1:0]  push_pointer,

  // header store
  output logic                      write_valid,
  output logic                      write_bank,
  output logic [SLOT_WIDTH-1:0]     write_row,
  output logic [DATA_WIDTH-1:0]     write_data
);

  logic                      pin_valid;
  logic                      pin_first;
  logic                      pin_discard;
  logic [NEIGHBOR_WIDTH-1:0] pin_neighbor;
  logic [HANDLE_WIDTH-1:0]   pin_handle;
  logic [POINTER_WIDTH-1:0]  pin_pointer;
  logic [DATA_WIDTH-1:0]     pin_data;
  logic                      pin_gated_clk;

  logic                      lookup_stage_valid;
  logic                      lookup_stage_first;
  logic                      lookup_stage_discard;
  logic [HANDLE_WIDTH-1:0]   lookup_stage_handle;
  logic [POINTER_WIDTH-1:0]  lookup_stage_pointer;
  logic [DATA_WIDTH-1:0]     lookup_stage_data;
  logic                      lookup_stage_gated_clk;

  logic                      write_load;
  logic                      write_beat;
  logic [SLOT_WIDTH-1:0]     write_slot;
  logic                      write_gated_clk;

  // stage_clk enable
  assign active = pin_valid || lookup_stage_valid || write_valid;

  // pin registers
  khdr_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (hb_valid || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (pin_gated_clk)
  );

  always_ff @(posedge pin_gated_clk) begin
    pin_first <= hb_first;
    pin_discard <= hb_discard;
    pin_neighbor <= hb_neighbor;
    pin_handle <= hb_handle;
    pin_pointer <= hb_pointer;
    pin_data <= hb_data;
  end

  // label lookup from the pin register
  assign lookup_valid = pin_valid && pin_first && !pin_discard;
  assign lookup_neighbor = pin_neighbor;

  khdr_clock_gate u_lookup_stage_gate (
    .clk         (stage_clk),
    .enable      (pin_valid || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (lookup_stage_gated_clk)
  );

  always_ff @(posedge lookup_stage_gated_clk) begin
    lookup_stage_first <= pin_first;
    lookup_stage_discard <= pin_discard;
    lookup_stage_handle <= pin_handle;
    lookup_stage_pointer <= pin_pointer;
    lookup_stage_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= hb_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n_sync) begin
      lookup_stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      lookup_stage_valid <= pin_valid;
      write_valid <= write_load;
    end
  end

  // slot and queue entry on beat 0
  assign push_valid = lookup_stage_valid && lookup_stage_first;
  assign push_discard = lookup_stage_discard;
  assign push_slot = allocated_slot;
  assign push_handle = lookup_stage_handle;
  assign push_pointer = lookup_stage_pointer;
  assign allocate = push_valid && !lookup_stage_discard;

  // label merge into the bank write register
  assign write_load = allocate || (lookup_stage_valid && !lookup_stage_first);

  always_ff @(posedge stage_clk) begin
    if (write_load) begin
      write_beat <= !lookup_stage_first;
    end
    if (allocate) begin
      write_slot <= allocated_slot;
    end
  end

  khdr_clock_gate u_write_gate (
    .clk         (stage_clk),
    .enable      (write_load || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (write_gated_clk)
  );

  always_ff @(posedge write_gated_clk) begin
    if (lookup_stage_first) begin
      write_data <= {lookup_label, lookup_stage_data[LABEL_LSB-1:0]};
    end else begin
      write_data <= lookup_stage_data;
    end
  end

  assign write_bank = write_slot[0];
  assign write_row = {write_slot[SLOT_WIDTH-1:1], write_beat};

endmodule
