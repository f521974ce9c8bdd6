module khdr_receive_miter
  import khdr_pkg::*;
#(
  parameter int RESET_CYCLES = 2
) (
  input logic                      clk,
  input logic                      reset_next,
  input logic                      hb_valid_next,
  input logic                      hb_first_next,
  input logic                      hb_discard_next,
  input logic [NEIGHBOR_WIDTH-1:0] hb_neighbor_next,
  input logic [HANDLE_WIDTH-1:0]   hb_handle_next,
  input logic [POINTER_WIDTH-1:0]  hb_pointer_next,
  input logic [DATA_WIDTH-1:0]     hb_data_next,
  input logic [LABEL_WIDTH-1:0]    lookup_label_next,
  input logic [SLOT_WIDTH-1:0]     allocated_slot_next
);

  // inputs change only at rising edges of clk, as the registers that drive them do
  logic                      rst_n_sync;
  logic                      hb_valid;
  logic                      hb_first;
  logic                      hb_discard;
  logic [NEIGHBOR_WIDTH-1:0] hb_neighbor;
  logic [HANDLE_WIDTH-1:0]   hb_handle;
  logic [POINTER_WIDTH-1:0]  hb_pointer;
  logic [DATA_WIDTH-1:0]     hb_data;
  logic [LABEL_WIDTH-1:0]    lookup_label;
  logic [SLOT_WIDTH-1:0]     allocated_slot;

  always_ff @(posedge clk) begin
    rst_n_sync <= !reset_next;
    hb_valid <= hb_valid_next;
    hb_first <= hb_first_next;
    hb_discard <= hb_discard_next;
    hb_neighbor <= hb_neighbor_next;
    hb_handle <= hb_handle_next;
    hb_pointer <= hb_pointer_next;
    hb_data <= hb_data_next;
    lookup_label <= lookup_label_next;
    allocated_slot <= allocated_slot_next;
  end

  // every reset lasts at least RESET_CYCLES edges, the first one included
  logic [7:0] reset_edges = '0;
  logic       started = 1'b0;

  initial assume (!rst_n_sync);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      started <= 1'b1;
      if (reset_edges < 8'(RESET_CYCLES))
        reset_edges <= reset_edges + 8'd1;
    end else begin
      reset_edges <= '0;
    end
  end

  always_comb
    if (!rst_n_sync && reset_edges < 8'(RESET_CYCLES) - 8'd1)
      assume (reset_next);

  // outside reset the top sends beat 1 of a copy at the edge after its beat 0, and a discarded copy as beat 0 alone
  logic beat1_due = 1'b0;

  always_ff @(posedge clk)
    beat1_due <= rst_n_sync && hb_valid && hb_first && !hb_discard;

  always_comb
    if (rst_n_sync)
      assume ((hb_valid && !hb_first) == beat1_due);

  // the design and the mutant, each with the partition's receive clock gate
  logic                      active [2];
  logic                      stage_clk [2];
  logic                      lookup_valid [2];
  logic [NEIGHBOR_WIDTH-1:0] lookup_neighbor [2];
  logic                      allocate [2];
  logic                      push_valid [2];
  logic                      push_discard [2];
  logic [SLOT_WIDTH-1:0]     push_slot [2];
  logic [HANDLE_WIDTH-1:0]   push_handle [2];
  logic [POINTER_WIDTH-1:0]  push_pointer [2];
  logic                      write_valid [2];
  logic                      write_bank [2];
  logic [SLOT_WIDTH-1:0]     write_row [2];
  logic [DATA_WIDTH-1:0]     write_data [2];

  khdr_clock_gate u_design_gate (
    .clk         (clk),
    .enable      (active[0] || !rst_n_sync),
    .test_enable (1'b0),
    .gated_clk   (stage_clk[0])
  );

  khdr_receive u_design (
    .clk             (clk),
    .stage_clk       (stage_clk[0]),
    .rst_n_sync      (rst_n_sync),
    .test_mode       (1'b0),
    .active          (active[0]),
    .hb_valid        (hb_valid),
    .hb_first        (hb_first),
    .hb_discard      (hb_discard),
    .hb_neighbor     (hb_neighbor),
    .hb_handle       (hb_handle),
    .hb_pointer      (hb_pointer),
    .hb_data         (hb_data),
    .lookup_valid    (lookup_valid[0]),
    .lookup_neighbor (lookup_neighbor[0]),
    .lookup_label    (lookup_label),
    .allocate        (allocate[0]),
    .allocated_slot  (allocated_slot),
    .push_valid      (push_valid[0]),
    .push_discard    (push_discard[0]),
    .push_slot       (push_slot[0]),
    .push_handle     (push_handle[0]),
    .push_pointer    (push_pointer[0]),
    .write_valid     (write_valid[0]),
    .write_bank      (write_bank[0]),
    .write_row       (write_row[0]),
    .write_data      (write_data[0])
  );

  khdr_clock_gate u_mutant_gate (
    .clk         (clk),
    .enable      (active[1] || !rst_n_sync),
    .test_enable (1'b0),
    .gated_clk   (stage_clk[1])
  );

  khdr_receive_mutant u_mutant (
    .clk             (clk),
    .stage_clk       (stage_clk[1]),
    .rst_n_sync      (rst_n_sync),
    .test_mode       (1'b0),
    .active          (active[1]),
    .hb_valid        (hb_valid),
    .hb_first        (hb_first),
    .hb_discard      (hb_discard),
    .hb_neighbor     (hb_neighbor),
    .hb_handle       (hb_handle),
    .hb_pointer      (hb_pointer),
    .hb_data         (hb_data),
    .lookup_valid    (lookup_valid[1]),
    .lookup_neighbor (lookup_neighbor[1]),
    .lookup_label    (lookup_label),
    .allocate        (allocate[1]),
    .allocated_slot  (allocated_slot),
    .push_valid      (push_valid[1]),
    .push_discard    (push_discard[1]),
    .push_slot       (push_slot[1]),
    .push_handle     (push_handle[1]),
    .push_pointer    (push_pointer[1]),
    .write_valid     (write_valid[1]),
    .write_bank      (write_bank[1]),
    .write_row       (write_row[1]),
    .write_data      (write_data[1])
  );

  // Outside reset every user of these outputs samples them at the next rising edge, and reads each field
  // only with its valid. In reset the users clear themselves and read nothing.
  always_comb
    if (started && rst_n_sync && !clk) begin
      assert (active[0] == active[1]);
      assert (lookup_valid[0] == lookup_valid[1]);
      assert (!lookup_valid[0] || lookup_neighbor[0] == lookup_neighbor[1]);
      assert (allocate[0] == allocate[1]);
      assert (push_valid[0] == push_valid[1]);
      assert (!push_valid[0] || push_discard[0] == push_discard[1]);
      assert (!push_valid[0] || push_slot[0] == push_slot[1]);
      assert (!push_valid[0] || push_handle[0] == push_handle[1]);
      assert (!push_valid[0] || push_pointer[0] == push_pointer[1]);
      assert (write_valid[0] == write_valid[1]);
      assert (!write_valid[0] || write_bank[0] == write_bank[1]);
      assert (!write_valid[0] || write_row[0] == write_row[1]);
      assert (!write_valid[0] || write_data[0] == write_data[1]);
      cover (write_valid[0] && push_valid[0]);
    end

endmodule
