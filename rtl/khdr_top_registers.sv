module khdr_top_registers
  import khdr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n_sync,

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

  // counters
  logic [31:0] packets_q;
  logic [31:0] copies_q;
  logic [31:0] discards_q;
  logic [31:0] frees_q;
  logic [31:0] ingress_errors_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      packets_q <= '0;
      copies_q <= '0;
      discards_q <= '0;
      frees_q <= '0;
      ingress_errors_q <= '0;
    end else begin
      if (packet_event_q) begin
        packets_q <= packets_q + 32'd1;
      end
      if (copy_event_q) begin
        copies_q <= copies_q + 32'd1;
      end
      if (discard_event_q) begin
        discards_q <= discards_q + 32'd1;
      end
      if (free_event_q) begin
        frees_q <= frees_q + 32'd1;
      end
      if (ingress_error_event_q) begin
        ingress_errors_q <= ingress_errors_q + 32'd1;
      end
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

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_read_data <= read_value;
    end
  end

endmodule
