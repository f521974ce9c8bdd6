module khdr_part_registers
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_sync,
  input  logic                      test_mode,

  // events
  input  logic                      sent_event,
  input  logic                      discard_event,
  input  logic                      mismatch_event,
  input  logic                      free_event,

  // register access from the ring station
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [7:0]                access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      access_done,
  output logic                      access_error,
  output logic [31:0]               access_read_data,

  // label table
  output logic                      label_request,
  output logic                      label_write,
  output logic [NEIGHBOR_WIDTH-1:0] label_neighbor,
  output logic [LABEL_WIDTH-1:0]    label_write_data,
  input  logic                      label_done,
  input  logic [LABEL_WIDTH-1:0]    label_read_data
);

  logic [31:0] sent_count;
  logic [31:0] discarded_count;
  logic [31:0] mismatch_count;
  logic [31:0] free_count;
  logic        label_select;
  logic        counter_read;
  logic        revision_select;
  logic        revision_read;
  logic [31:0] counter_value;

  // address decode
  assign label_select = access_address <= PART_REG_LABEL_LAST;
  assign counter_read = !access_write && access_address >= PART_REG_SENT && access_address <= PART_REG_FREES;
  assign revision_select = access_address == PART_REG_REVISION;
  assign revision_read = !access_write && revision_select;

  assign label_request = access_valid && label_select;
  assign label_write = access_write;
  assign label_neighbor = access_address[NEIGHBOR_WIDTH-1:0];
  assign label_write_data = access_write_data[LABEL_WIDTH-1:0];

  always_comb begin
    case (access_address)
      PART_REG_SENT:       counter_value = sent_count;
      PART_REG_DISCARDED:  counter_value = discarded_count;
      PART_REG_MISMATCHES: counter_value = mismatch_count;
      default:             counter_value = free_count;
    endcase
  end

  // answers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= label_done || (access_valid && !label_select);
      access_error <= access_valid && !label_select && !counter_read && !revision_read;
    end
  end

  logic read_data_gated_clk;
  logic counter_gated_clk;

  khdr_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (label_done || access_valid || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (read_data_gated_clk)
  );

  always_ff @(posedge read_data_gated_clk) begin
    if (label_done) begin
      access_read_data <= {{(32-LABEL_WIDTH){1'b0}}, label_read_data};
    end else if (access_valid && revision_select) begin
      access_read_data <= REVISION_VALUE;
    end else if (access_valid) begin
      access_read_data <= counter_value;
    end
  end

  // counters
  khdr_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (sent_event || discard_event || mismatch_event || free_event || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (counter_gated_clk)
  );

  always_ff @(posedge counter_gated_clk) begin
    if (!rst_n_sync) begin
      sent_count <= '0;
      discarded_count <= '0;
      mismatch_count <= '0;
      free_count <= '0;
    end else begin
      if (sent_event) begin
        sent_count <= sent_count + 1'b1;
      end
      if (discard_event) begin
        discarded_count <= discarded_count + 1'b1;
      end
      if (mismatch_event) begin
        mismatch_count <= mismatch_count + 1'b1;
      end
      if (free_event) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

endmodule
