module khdr_egress_joiner
  import khdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                rst_n_sync,
  input  logic                                test_mode,

  // header reader port of the copy queue
  input  logic                                read_valid,
  input  logic                                read_discard,
  input  logic [SLOT_WIDTH-1:0]               read_slot,
  input  logic [$clog2(COPY_QUEUE_DEPTH)-1:0] read_position,
  output logic                                read_take,

  // payload pairing port of the copy queue
  input  logic                                pair_valid,
  input  logic                                pair_discard,
  input  logic [POINTER_WIDTH-1:0]            pair_pointer,
  input  logic [$clog2(COPY_QUEUE_DEPTH)-1:0] pair_position,
  output logic                                pair_take,

  // finished copies and events
  output logic                                sent_done,
  output logic [$clog2(COPY_QUEUE_DEPTH)-1:0] sent_position,
  output logic                                discard_done,
  output logic [$clog2(COPY_QUEUE_DEPTH)-1:0] discard_position,
  output logic                                mismatch_event,
  input  logic                                queue_occupied_next,

  // header store
  input  logic                                write_valid,
  input  logic                                write_bank,
  output logic                                store_read_valid,
  output logic                                store_read_bank,
  output logic [SLOT_WIDTH-1:0]               store_read_row,
  input  logic [DATA_WIDTH-1:0]               store_read_data,

  // payload in
  input  logic                                pay_valid,
  output logic                                pay_ready,
  input  logic [DATA_WIDTH-1:0]               pay_data,
  input  logic                                pay_eop,
  input  logic [EMPTY_WIDTH-1:0]              pay_empty,
  input  logic [EMPTY_WIDTH-1:0]              pay_offset,
  input  logic [POINTER_WIDTH-1:0]            pay_tag,

  // egress out
  output logic                                egr_valid,
  output logic [DATA_WIDTH-1:0]               egr_data,
  output logic                                egr_sop,
  output logic                                egr_eop,
  output logic [EMPTY_WIDTH-1:0]              egr_empty
);

  localparam int POSITION_WIDTH = $clog2(COPY_QUEUE_DEPTH);

  localparam logic [1:0] SEND_HEADER0 = 2'd0;
  localparam logic [1:0] SEND_HEADER1 = 2'd1;
  localparam logic [1:0] SEND_PAYLOAD = 2'd2;

  localparam logic [1:0] STREAM_WAIT = 2'd0;
  localparam logic [1:0] STREAM_WINDOW = 2'd1;
  localparam logic [1:0] STREAM_DROP = 2'd2;

  // header reader
  logic                      read_second;
  logic                      read_blocked;
  logic                      read_issue;
  logic [1:0]                row_free;
  logic [1:0]                header_load;
  logic [1:0]                header_valid;
  logic [1:0]                header_pop;
  logic [DATA_WIDTH-1:0]     header_beat0;
  logic [DATA_WIDTH-1:0]     header_beat1;
  logic [POSITION_WIDTH-1:0] header_position;
  logic [1:0]                header_gated_clk;

  // egress sequence
  logic [1:0]                send_state;
  logic                      payload_send;
  logic                      payload_last;
  logic                      beat_send;
  logic [DATA_WIDTH-1:0]     beat_data;
  logic [POSITION_WIDTH-1:0] copy_position;
  logic                      egress_gated_clk;

  // payload input and skid register
  logic                      pay_ready_q;
  logic                      arrival;
  logic                      input_valid;
  logic [DATA_WIDTH-1:0]     input_data;
  logic                      input_eop;
  logic [EMPTY_WIDTH-1:0]    input_empty;
  logic [EMPTY_WIDTH-1:0]    input_offset;
  logic [POINTER_WIDTH-1:0]  input_tag;
  logic                      input_gated_clk;
  logic                      skid_valid;
  logic [DATA_WIDTH-1:0]     skid_data;
  logic                      skid_eop;
  logic [EMPTY_WIDTH-1:0]    skid_empty;
  logic [EMPTY_WIDTH-1:0]    skid_offset;
  logic [POINTER_WIDTH-1:0]  skid_tag;
  logic                      skid_gated_clk;
  logic                      input_keep;
  logic                      skid_keep;
  logic                      skid_load;
  logic [1:0]                remaining;

  logic                      head_valid;
  logic [DATA_WIDTH-1:0]     head_data;
  logic                      head_eop;
  logic [EMPTY_WIDTH-1:0]    head_empty;
  logic [EMPTY_WIDTH-1:0]    head_offset;
  logic [POINTER_WIDTH-1:0]  head_tag;
  logic                      pop;

  // pairing
  logic [1:0]                stream_mode;
  logic                      checked;
  logic                      matched;
  logic                      check;
  logic                      act_send;
  logic                      act_discard;
  logic                      act_mismatch;
  logic                      act_pop;
  logic                      drop_pop;
  logic                      drop_discard;
  logic [POSITION_WIDTH-1:0] drop_position;

  // alignment window
  logic                      window_valid;
  logic [DATA_WIDTH-1:0]     window_data;
  logic                      window_eop;
  logic [EMPTY_WIDTH-1:0]    window_empty;
  logic [EMPTY_WIDTH-1:0]    payload_offset;
  logic                      window_ready;
  logic                      window_pop;
  logic                      window_load;
  logic                      window_gated_clk;
  logic                      carry;
  logic [EMPTY_WIDTH-1:0]    empty_sum;
  logic [DATA_WIDTH-1:0]     shift_second;
  logic [DATA_WIDTH-1:0]     shifted;
  logic [BEAT_BYTES-1:0]     byte_keep;

  // header reads, deferred while a write holds the bank
  assign read_blocked = write_valid && write_bank == read_slot[0];
  assign row_free[0] = !header_load[0] && (!header_valid[0] || header_pop[0]);
  assign row_free[1] = !header_load[1] && (!header_valid[1] || header_pop[1]);
  assign read_issue = read_valid && !read_discard && !read_blocked && row_free[read_second];
  assign read_take = read_valid && (read_discard || (read_issue && read_second));

  assign store_read_valid = read_issue;
  assign store_read_bank = read_slot[0];
  assign store_read_row = {read_slot[SLOT_WIDTH-1:1], read_second};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_second <= 1'b0;
      header_load <= '0;
      header_valid <= '0;
    end else begin
      if (read_issue) begin
        read_second <= !read_second;
      end
      header_load[0] <= read_issue && !read_second;
      header_load[1] <= read_issue && read_second;
      header_valid <= header_load | (header_valid & ~header_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue && !read_second) begin
      header_position <= read_position;
    end
  end

  khdr_clock_gate u_header0_gate (
    .clk         (clk),
    .enable      (header_load[0] || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (header_gated_clk[0])
  );

  khdr_clock_gate u_header1_gate (
    .clk         (clk),
    .enable      (header_load[1] || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (header_gated_clk[1])
  );

  always_ff @(posedge header_gated_clk[0]) begin
    header_beat0 <= store_read_data;
  end

  always_ff @(posedge header_gated_clk[1]) begin
    header_beat1 <= store_read_data;
  end

  // payload pins and skid register
  assign arrival = pay_valid && pay_ready_q;
  assign pay_ready = pay_ready_q && rst_n;

  assign head_valid = skid_valid || input_valid;
  assign head_data = skid_valid ? skid_data : input_data;
  assign head_eop = skid_valid ? skid_eop : input_eop;
  assign head_empty = skid_valid ? skid_empty : input_empty;
  assign head_offset = skid_valid ? skid_offset : input_offset;
  assign head_tag = skid_valid ? skid_tag : input_tag;

  assign input_keep = input_valid && !(pop && !skid_valid);
  assign skid_keep = skid_valid && !pop;
  assign skid_load = arrival && input_keep;
  assign remaining = {1'b0, input_keep} + {1'b0, skid_keep};

  khdr_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (arrival || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    input_data <= pay_data;
    input_eop <= pay_eop;
    input_empty <= pay_empty;
    input_offset <= pay_offset;
    input_tag <= pay_tag;
  end

  khdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_data <= input_data;
    skid_eop <= input_eop;
    skid_empty <= input_empty;
    skid_offset <= input_offset;
    skid_tag <= input_tag;
  end

  // ready is registered without looking at pay_valid and assumes that a beat
  // arrives at every edge where it is high
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      pay_ready_q <= 1'b0;
    end else begin
      input_valid <= arrival || input_keep;
      skid_valid <= skid_keep || skid_load;
      pay_ready_q <= queue_occupied_next && (remaining + {1'b0, pay_ready_q}) <= 2'd1;
    end
  end

  // pairing, with the tag compared one cycle ahead of its use
  assign check = stream_mode == STREAM_WAIT && head_valid && pair_valid && !checked;
  assign act_send = checked && matched && !pair_discard && !window_valid;
  assign act_discard = checked && matched && pair_discard;
  assign act_mismatch = checked && !matched;
  assign act_pop = act_send || act_discard || act_mismatch;
  assign drop_pop = stream_mode == STREAM_DROP && head_valid;
  assign pair_take = act_send || act_discard;
  assign mismatch_event = act_mismatch;

  assign discard_done = (act_discard || (drop_pop && drop_discard)) && head_eop;
  assign discard_position = act_discard ? pair_position : drop_position;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stream_mode <= STREAM_WAIT;
      checked <= 1'b0;
      drop_discard <= 1'b0;
    end else begin
      checked <= check || (checked && !act_pop);
      case (stream_mode)
        STREAM_WAIT: begin
          if (act_send && !head_eop) begin
            stream_mode <= STREAM_WINDOW;
          end
          if ((act_discard || act_mismatch) && !head_eop) begin
            stream_mode <= STREAM_DROP;
          end
        end
        STREAM_WINDOW: begin
          if (window_pop && head_eop) begin
            stream_mode <= STREAM_WAIT;
          end
        end
        default: begin
          if (drop_pop && head_eop) begin
            stream_mode <= STREAM_WAIT;
          end
        end
      endcase
      if (act_pop) begin
        drop_discard <= act_discard;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check) begin
      matched <= head_tag == pair_pointer;
    end
    if (act_discard) begin
      drop_position <= pair_position;
    end
  end

  // alignment window over payload beats j and j + 1
  assign {carry, empty_sum} = {1'b0, payload_offset} + {1'b0, window_eop ? window_empty : head_empty};
  assign window_ready = window_valid && (window_eop || head_valid);
  assign payload_last = window_eop || (head_eop && carry);
  assign window_pop = payload_send && !window_eop;
  assign window_load = act_send || (window_pop && !(head_eop && carry));
  assign pop = act_pop || drop_pop || window_pop;

  khdr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (window_gated_clk)
  );

  always_ff @(posedge window_gated_clk) begin
    window_data <= head_data;
    window_eop <= head_eop;
    window_empty <= head_empty;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      window_valid <= 1'b0;
    end else if (act_send) begin
      window_valid <= 1'b1;
    end else if (payload_send && payload_last) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (act_send) begin
      payload_offset <= head_offset;
    end
  end

  assign shift_second = window_eop ? '0 : head_data;

  khdr_byte_shifter u_shifter (
    .first  (window_data),
    .second (shift_second),
    .amount (payload_offset),
    .result (shifted)
  );

  // zero the unused bytes of the last beat
  assign byte_keep = payload_last ? {BEAT_BYTES{1'b1}} << empty_sum : {BEAT_BYTES{1'b1}};

  for (genvar index = 0; index < BEAT_BYTES; index++) begin : g_byte
    assign beat_data[8*index +: 8] = header_pop[0] ? header_beat0[8*index +: 8]
                                   : header_pop[1] ? header_beat1[8*index +: 8]
                                   : shifted[8*index +: 8] & {8{byte_keep[index]}};
  end

  // egress sequence
  assign header_pop[0] = send_state == SEND_HEADER0 && header_valid[0];
  assign header_pop[1] = send_state == SEND_HEADER1 && header_valid[1];
  assign payload_send = send_state == SEND_PAYLOAD && window_ready;
  assign beat_send = header_pop[0] || header_pop[1] || payload_send;
  assign sent_done = payload_send && payload_last;
  assign sent_position = copy_position;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      send_state <= SEND_HEADER0;
      egr_valid <= 1'b0;
      egr_sop <= 1'b0;
      egr_eop <= 1'b0;
      egr_empty <= '0;
    end else begin
      if (header_pop[0]) begin
        send_state <= SEND_HEADER1;
      end
      if (header_pop[1]) begin
        send_state <= SEND_PAYLOAD;
      end
      if (sent_done) begin
        send_state <= SEND_HEADER0;
      end
      egr_valid <= beat_send;
      egr_sop <= header_pop[0];
      egr_eop <= sent_done;
      egr_empty <= sent_done ? empty_sum : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop[0]) begin
      copy_position <= header_position;
    end
  end

  khdr_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (beat_send || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (egress_gated_clk)
  );

  always_ff @(posedge egress_gated_clk) begin
    egr_data <= beat_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n_sync)
    !(skid_keep && input_keep && arrival));

endmodule
