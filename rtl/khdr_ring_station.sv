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

  localparam logic [1:0] HANDSHAKE_IDLE = 2'd0;
  localparam logic [1:0] HANDSHAKE_REQUEST = 2'd1;
  localparam logic [1:0] HANDSHAKE_RELEASE = 2'd2;

  localparam logic [1:0] CORE_IDLE = 2'd0;
  localparam logic [1:0] CORE_ACCESS = 2'd1;
  localparam logic [1:0] CORE_ANSWER = 2'd2;

  // ring side
  logic                  core_reset_n_ring;
  logic                  core_in_reset;
  logic                  acknowledge_ring;
  logic                  request;
  logic [1:0]            handshake_state;
  logic                  low_seen;
  logic                  held;
  logic                  addressed;
  logic                  capture;
  logic                  answer_abort;
  logic                  answer_result;
  logic                  frame_load;
  logic [1:0]            answer_status;
  logic [RING_WIDTH-1:0] incoming_frame;
  logic [RING_WIDTH-1:0] answered_frame;
  logic                  frame_gated_clk;

  // core side
  logic                  request_core;
  logic [1:0]            core_state;
  logic                  access_start;
  logic                  dropped;
  logic                  acknowledge;
  logic                  result_error;
  logic [31:0]           result_data;
  logic                  fields_gated_clk;
  logic                  result_gated_clk;

  // core reset and acknowledge as seen from the ring
  khdr_reset_sync u_core_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n_ring)
  );

  // the reset synchronizer asserts at any time and is resampled before the
  // frame logic uses it as data
  khdr_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (!core_reset_n_ring),
    .q     (core_in_reset)
  );

  khdr_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n_sync),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // frame decode
  assign addressed = ring_i_valid
                  && ring_i_data[RING_STATUS_MSB:RING_STATUS_LSB] == STATUS_REQUEST
                  && ring_i_data[RING_HOP_MSB:RING_HOP_LSB] == '0;
  assign capture = addressed && !held;
  assign answer_abort = held && core_in_reset;
  assign answer_result = held && handshake_state == HANDSHAKE_REQUEST && acknowledge_ring && !core_in_reset;

  always_comb begin
    incoming_frame = ring_i_data;
    if (addressed) begin
      if (core_in_reset) begin
        incoming_frame[RING_STATUS_MSB:RING_STATUS_LSB] = STATUS_RESET_ERROR;
      end
    end else if (ring_i_data[RING_STATUS_MSB:RING_STATUS_LSB] == STATUS_REQUEST) begin
      incoming_frame[RING_HOP_MSB:RING_HOP_LSB] = ring_i_data[RING_HOP_MSB:RING_HOP_LSB] - 1'b1;
    end
  end

  always_comb begin
    answered_frame = ring_o_data;
    if (answer_abort) begin
      answer_status = STATUS_RESET_ERROR;
    end else if (result_error) begin
      answer_status = STATUS_ADDRESS_ERROR;
    end else begin
      answer_status = STATUS_DONE;
    end
    answered_frame[RING_STATUS_MSB:RING_STATUS_LSB] = answer_status;
    if (answer_status == STATUS_DONE && !ring_o_data[RING_WRITE_BIT]) begin
      answered_frame[RING_DATA_MSB:RING_DATA_LSB] = result_data;
    end
  end

  // one register stage, which also holds the addressed frame
  assign frame_load = held ? (answer_abort || answer_result) : ring_i_valid;

  khdr_clock_gate u_frame_gate (
    .clk         (ring_clk),
    .enable      (frame_load || !ring_rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (frame_gated_clk)
  );

  always_ff @(posedge frame_gated_clk) begin
    if (held) begin
      ring_o_data <= answered_frame;
    end else begin
      ring_o_data <= incoming_frame;
    end
  end

  // a frame that arrives while another is held is lost
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      ring_o_valid <= 1'b0;
      held <= 1'b0;
    end else if (held) begin
      ring_o_valid <= answer_abort || answer_result;
      held <= !(answer_abort || answer_result);
    end else begin
      ring_o_valid <= ring_i_valid && !(capture && !core_in_reset);
      held <= capture && !core_in_reset;
    end
  end

  // request handshake, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n_sync) begin
      request <= 1'b0;
      handshake_state <= HANDSHAKE_IDLE;
      low_seen <= 1'b0;
    end else begin
      case (handshake_state)
        HANDSHAKE_IDLE: begin
          if (held && !core_in_reset && !acknowledge_ring) begin
            request <= 1'b1;
            handshake_state <= HANDSHAKE_REQUEST;
          end
        end
        HANDSHAKE_REQUEST: begin
          if (core_in_reset || acknowledge_ring) begin
            request <= 1'b0;
            low_seen <= 1'b0;
            handshake_state <= HANDSHAKE_RELEASE;
          end
        end
        default: begin
          // two low samples in a row let any acknowledge of an abandoned
          // access drain from the synchronizer before the next request
          low_seen <= !acknowledge_ring;
          if (low_seen && !acknowledge_ring && !core_in_reset) begin
            handshake_state <= HANDSHAKE_IDLE;
          end
        end
      endcase
    end
  end

  // request handshake, core side
  khdr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n_sync),
    .d     (request),
    .q     (request_core)
  );

  assign access_start = core_state == CORE_IDLE && request_core;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      dropped <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= access_start;
      case (core_state)
        CORE_IDLE: begin
          dropped <= 1'b0;
          if (request_core) begin
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!request_core) begin
            dropped <= 1'b1;
          end
          // an access whose request fell while it ran is never acknowledged
          if (access_done) begin
            acknowledge <= request_core && !dropped;
            core_state <= (request_core && !dropped) ? CORE_ANSWER : CORE_IDLE;
          end
        end
        default: begin
          if (!request_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // the held frame is stable while the request is high
  khdr_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (access_start || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (fields_gated_clk)
  );

  always_ff @(posedge fields_gated_clk) begin
    access_write <= ring_o_data[RING_WRITE_BIT];
    access_address <= ring_o_data[RING_ADDRESS_MSB:RING_ADDRESS_LSB];
    access_write_data <= ring_o_data[RING_DATA_MSB:RING_DATA_LSB];
  end

  // the result gate has no reset term because a core reset must not
  // overwrite a result that the ring side may still take
  khdr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (test_mode),
    .gated_clk   (result_gated_clk)
  );

  always_ff @(posedge result_gated_clk) begin
    result_error <= access_error;
    result_data <= access_read_data;
  end

endmodule
