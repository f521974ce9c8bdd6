module khdr_copy_sequencer
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_sync,
  input  logic                      test_mode,

  // head of the ingress buffer
  input  logic                      head_valid,
  input  logic [1:0]                head_kind,
  input  logic [DATA_WIDTH-1:0]     head_data,
  input  logic [PIPE_WIDTH-1:0]     head_pipe,
  input  logic [NEIGHBOR_WIDTH-1:0] head_neighbor,
  input  logic                      head_last,
  input  logic [POINTER_WIDTH-1:0]  head_pointer,
  input  logic [LENGTH_WIDTH-1:0]   head_length,
  output logic                      head_pop,

  // payload handle
  input  logic                      handle_valid,
  input  logic [HANDLE_WIDTH-1:0]   handle,
  output logic                      handle_take,

  // copy queue credits from each partition
  input  logic [NUM_PIPES-1:0]      cr_valid,

  // to the west bus register
  output logic                      bus_load,
  output logic [NUM_PIPES-1:0]      bus_select,
  output logic                      bus_first,
  output logic                      bus_discard,
  output logic [NEIGHBOR_WIDTH-1:0] bus_neighbor,
  output logic [HANDLE_WIDTH-1:0]   bus_handle,
  output logic [POINTER_WIDTH-1:0]  bus_pointer,
  output logic [DATA_WIDTH-1:0]     bus_data,

  // SET to the count router
  output logic                      set_valid,
  input  logic                      set_ready,
  output logic [HANDLE_WIDTH-1:0]   set_handle,
  output logic [AMOUNT_WIDTH-1:0]   set_copies,
  output logic [POINTER_WIDTH-1:0]  set_pointer,
  output logic [LENGTH_WIDTH-1:0]   set_length,

  // counter events
  output logic                      packet_event,
  output logic                      copy_event,
  output logic                      discard_event
);

  localparam int CREDIT_WIDTH = $clog2(COPY_QUEUE_DEPTH + 1);

  logic                                     second_cycle_q;
  logic                                     discard_q;
  logic [NUM_PIPES-1:0]                     credit_pulse_q;
  logic [NUM_PIPES-1:0][CREDIT_WIDTH-1:0]   credits_q;
  logic [AMOUNT_WIDTH-1:0]                  copies_q;
  logic                                     set_valid_q;
  logic [DATA_WIDTH-1:0]                    header_data_q;
  logic [POINTER_WIDTH-1:0]                 header_pointer_q;
  logic [LENGTH_WIDTH-1:0]                  header_length_q;
  logic [HANDLE_WIDTH-1:0]                  header_handle_q;
  logic [DATA_WIDTH-1:0]                    remaining_q;

  // credit check
  logic [NUM_PIPES-1:0] credit_available;
  logic [NUM_PIPES-1:0] pipe_select;

  always_comb begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      credit_available[pipe] = |credits_q[pipe];
      pipe_select[pipe] = (head_pipe == PIPE_WIDTH'(pipe));
    end
  end

  // a copy holds the head for two cycles, beat 0 then beat 1
  logic take_beat0;
  logic take_beat1;
  logic copy_start;
  logic copy_finish;

  assign take_beat0 = head_valid & (head_kind == KIND_BEAT0) & handle_valid;
  assign take_beat1 = head_valid & (head_kind == KIND_BEAT1);
  assign copy_start = head_valid & (head_kind == KIND_COPY) & !second_cycle_q
                    & |(credit_available & pipe_select)
                    & !(head_last & set_valid_q);
  assign copy_finish = second_cycle_q;

  assign head_pop = take_beat0 | take_beat1 | copy_finish;
  assign handle_take = take_beat0;

  // new BitString and discard
  logic [DATA_WIDTH-1:0] copy_bitstring;
  logic                  discard;

  assign copy_bitstring = remaining_q & head_data;
  assign discard = ~|copy_bitstring;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      second_cycle_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      second_cycle_q <= copy_start;
      if (copy_start) begin
        discard_q <= discard;
      end
    end
  end

  // bus beats
  logic send_beat1;

  assign send_beat1 = copy_finish & !discard_q;
  assign bus_load = copy_start | send_beat1;
  assign bus_select = pipe_select & {NUM_PIPES{bus_load}};
  assign bus_first = !second_cycle_q;
  assign bus_discard = discard;
  assign bus_neighbor = head_neighbor;
  assign bus_handle = header_handle_q;
  assign bus_pointer = header_pointer_q;
  assign bus_data = second_cycle_q ? copy_bitstring : header_data_q;

  // copy queue credits
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_pulse_q <= '0;
    end else begin
      credit_pulse_q <= cr_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (!rst_n_sync) begin
        credits_q[pipe] <= '0;
      end else begin
        credits_q[pipe] <= credits_q[pipe]
                         + CREDIT_WIDTH'(credit_pulse_q[pipe])
                         - CREDIT_WIDTH'(copy_start & pipe_select[pipe]);
      end
    end
  end

  // stored beat 0 and handle
  logic header_clk;

  khdr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (take_beat0 | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_data_q <= head_data;
    header_pointer_q <= head_pointer;
    header_length_q <= head_length;
    header_handle_q <= handle;
  end

  // remaining BitString, left alone by a discarded copy, which clears no bits
  logic remaining_clk;

  khdr_clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (take_beat1 | send_beat1 | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    remaining_q <= take_beat1 ? head_data : remaining_q & ~head_data;
  end

  // copy transfers of the packet, counted from one
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      copies_q <= '0;
    end else if (take_beat0) begin
      copies_q <= AMOUNT_WIDTH'(1);
    end else if (copy_finish) begin
      copies_q <= copies_q + AMOUNT_WIDTH'(1);
    end
  end

  // SET register
  logic set_load;
  logic set_clk;

  assign set_load = copy_finish & head_last;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      set_valid_q <= 1'b0;
    end else if (set_load) begin
      set_valid_q <= 1'b1;
    end else if (set_ready) begin
      set_valid_q <= 1'b0;
    end
  end

  khdr_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_load | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_handle <= header_handle_q;
    set_copies <= copies_q;
    set_pointer <= header_pointer_q;
    set_length <= header_length_q;
  end

  assign set_valid = set_valid_q;

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      packet_event <= 1'b0;
      copy_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      packet_event <= take_beat0;
      copy_event <= copy_finish;
      discard_event <= copy_finish & discard_q;
    end
  end

  // a partition never returns more credits than its queue holds
  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_credit_check
    credits_within_depth: assert property (
      @(posedge clk) disable iff (!rst_n_sync)
      credits_q[pipe] <= CREDIT_WIDTH'(COPY_QUEUE_DEPTH)
    );
  end

endmodule
