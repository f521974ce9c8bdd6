module khdr_top_registers
  import khdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        test_mode,

  // events
  input  logic        packet_event,
  input  logic        copy_event,
  input  logic        discard_event,
  input  logic        free_event,
  input  logic        ingress_error_event,

  // access from the ring station
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data
);

  // events from across the spine are registered here, so their wires and the 32-bit
  // increments are in different cycles
  logic packet_event_q;
  logic copy_event_q;
  logic discard_event_q;
  logic free_event_q;
  logic ingress_error_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      packet_event_q <= 1'b0;
      copy_event_q <= 1'b0;
      discard_event_q <= 1'b0;
      free_event_q <= 1'b0;
      ingress_error_event_q <= 1'b0;
    end else begin
      packet_event_q <= packet_event;
      copy_event_q <= copy_event;
      discard_event_q <= discard_event;
      free_event_q <= free_event;
      ingress_error_event_q <= ingress_error_event;
    end
  end

  // counters, each clocked only on its event (Koyukuk-HDR design review, R24)
  logic [31:0] packets_q;
  logic [31:0] copies_q;
  logic [31:0] discards_q;
  logic [31:0] frees_q;
  logic [31:0] ingress_errors_q;
  logic [4:0]  count_events;
  logic [4:0]  count_clk;

  assign count_events = {ingress_error_event_q, free_event_q, discard_event_q, copy_event_q, packet_event_q};

  for (genvar counter = 0; counter < 5; counter++) begin : g_count_gate
    khdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_events[counter] | !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (count_clk[counter])
    );
  end

  always_ff @(posedge count_clk[0]) begin
    if (!rst_n_sync) begin
      packets_q <= '0;
    end else begin
      packets_q <= packets_q + 32'd1;
    end
  end

  always_ff @(posedge count_clk[1]) begin
    if (!rst_n_sync) begin
      copies_q <= '0;
    end else begin
      copies_q <= copies_q + 32'd1;
    end
  end

  always_ff @(posedge count_clk[2]) begin
    if (!rst_n_sync) begin
      discards_q <= '0;
    end else begin
      discards_q <= discards_q + 32'd1;
    end
  end

  always_ff @(posedge count_clk[3]) begin
    if (!rst_n_sync) begin
      frees_q <= '0;
    end else begin
      frees_q <= frees_q + 32'd1;
    end
  end

  always_ff @(posedge count_clk[4]) begin
    if (!rst_n_sync) begin
      ingress_errors_q <= '0;
    end else begin
      ingress_errors_q <= ingress_errors_q + 32'd1;
    end
  end

  // read decode
  logic        address_known;
  logic [31:0] read_value;

  always_comb begin
    address_known = 1'b1;
    read_value = '0;
    case (access_address)
      TOP_REG_PACKETS:        read_value = packets_q;
      TOP_REG_COPIES:         read_value = copies_q;
      TOP_REG_DISCARDS:       read_value = discards_q;
      TOP_REG_FREES:          read_value = frees_q;
      TOP_REG_INGRESS_ERRORS: read_value = ingress_errors_q;
      TOP_REG_ID:             read_value = TOP_ID_VALUE;
      TOP_REG_REVISION:       read_value = REVISION_VALUE;
      default:                address_known = 1'b0;
    endcase
  end

  // answer in the next cycle, writes refused
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= access_valid;
      access_error <= access_valid & (access_write | !address_known);
    end
  end

  logic read_clk;

  khdr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_read_data <= read_value;
  end

endmodule
