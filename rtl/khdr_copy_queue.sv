module khdr_copy_queue
  import khdr_pkg::*;
(
  input  logic                                clk,
  input  logic                                queue_clk,
  input  logic                                rst_n_sync,
  input  logic                                test_mode,
  input  logic                                init_done,
  output logic                                active,

  // entries from the receive stage
  input  logic                                push_valid,
  input  logic                                push_discard,
  input  logic [SLOT_WIDTH-1:0]               push_slot,
  input  logic [HANDLE_WIDTH-1:0]             push_handle,
  input  logic [POINTER_WIDTH-1:0]            push_pointer,
  output logic                                occupied_next,

  // header reader
  output logic                                read_valid,
  output logic                                read_discard,
  output logic [SLOT_WIDTH-1:0]               read_slot,
  output logic [$clog2(COPY_QUEUE_DEPTH)-1:0] read_position,
  input  logic                                read_take,
  output logic                                read_ahead_valid,
  output logic                                read_ahead_bank,

  // payload pairing
  output logic                                pair_valid,
  output logic                                pair_discard,
  output logic [POINTER_WIDTH-1:0]            pair_pointer,
  output logic [$clog2(COPY_QUEUE_DEPTH)-1:0] pair_position,
  input  logic                                pair_take,

  // finished copies
  input  logic                                sent_done,
  input  logic [$clog2(COPY_QUEUE_DEPTH)-1:0] sent_position,
  input  logic                                discard_done,
  input  logic [$clog2(COPY_QUEUE_DEPTH)-1:0] discard_position,

  // partition pins
  output logic                                cr_valid,
  output logic                                cd_valid,
  output logic [HANDLE_WIDTH-1:0]             cd_handle,
  input  logic                                cd_credit
);

  localparam int POSITION_WIDTH = $clog2(COPY_QUEUE_DEPTH);
  localparam int COUNT_WIDTH_QUEUE = $clog2(COPY_QUEUE_DEPTH + 1);
  localparam int DECREMENT_CREDIT_WIDTH = $clog2(DECREMENT_BUFFER_DEPTH + 1);
  localparam int ADDRESSED_ENTRIES = 2 ** POSITION_WIDTH;

  function automatic logic [POSITION_WIDTH-1:0] advance(input logic [POSITION_WIDTH-1:0] position);
    if (position == POSITION_WIDTH'(COPY_QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return position + 1'b1;
  endfunction

  logic [ADDRESSED_ENTRIES-1:0]                    entry_discard;
  logic [ADDRESSED_ENTRIES-1:0][SLOT_WIDTH-1:0]    entry_slot;
  logic [ADDRESSED_ENTRIES-1:0][HANDLE_WIDTH-1:0]  entry_handle;
  logic [ADDRESSED_ENTRIES-1:0][POINTER_WIDTH-1:0] entry_pointer;
  logic [COPY_QUEUE_DEPTH-1:0]                     done;
  logic [ADDRESSED_ENTRIES-1:0]                    done_by_position;

  logic [POSITION_WIDTH-1:0]         write_position;
  logic [POSITION_WIDTH-1:0]         head_position;
  logic [COUNT_WIDTH_QUEUE-1:0]      occupied;
  logic [COUNT_WIDTH_QUEUE-1:0]      occupied_after;
  logic                              release_head;

  logic [POSITION_WIDTH-1:0]         read_source;
  logic [COUNT_WIDTH_QUEUE-1:0]      read_waiting;
  logic                              read_load;
  logic [POSITION_WIDTH-1:0]         pair_source;
  logic [COUNT_WIDTH_QUEUE-1:0]      pair_waiting;
  logic                              pair_load;

  logic                              cd_credit_q;
  logic [DECREMENT_CREDIT_WIDTH-1:0] decrement_credits;
  logic [COUNT_WIDTH_QUEUE-1:0]      credits_owed;
  logic                              credit_send;

  // entry storage
  for (genvar entry = 0; entry < COPY_QUEUE_DEPTH; entry++) begin : g_entry
    logic                     load;
    logic                     gated_clk;
    logic                     stored_discard;
    logic [SLOT_WIDTH-1:0]    stored_slot;
    logic [HANDLE_WIDTH-1:0]  stored_handle;
    logic [POINTER_WIDTH-1:0] stored_pointer;

    assign load = push_valid && write_position == POSITION_WIDTH'(entry);

    khdr_clock_gate u_gate (
      .clk         (queue_clk),
      .enable      (load || !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_discard <= push_discard;
      stored_slot <= push_slot;
      stored_handle <= push_handle;
      stored_pointer <= push_pointer;
    end

    assign entry_discard[entry] = stored_discard;
    assign entry_slot[entry] = stored_slot;
    assign entry_handle[entry] = stored_handle;
    assign entry_pointer[entry] = stored_pointer;
  end

  // a depth short of a power of two leaves positions that are never reached;
  // they read as zero, so that every read of the queue is defined
  for (genvar entry = COPY_QUEUE_DEPTH; entry < ADDRESSED_ENTRIES; entry++) begin : g_unused
    assign entry_discard[entry] = 1'b0;
    assign entry_slot[entry] = '0;
    assign entry_handle[entry] = '0;
    assign entry_pointer[entry] = '0;
  end

  assign done_by_position = ADDRESSED_ENTRIES'(done);

  always_ff @(posedge queue_clk) begin
    if (!rst_n_sync) begin
      write_position <= '0;
    end else if (push_valid) begin
      write_position <= advance(write_position);
    end
  end

  // header reader port
  assign read_load = (!read_valid || read_take) && read_waiting != '0;

  always_ff @(posedge queue_clk) begin
    if (!rst_n_sync) begin
      read_valid <= 1'b0;
      read_source <= '0;
      read_waiting <= '0;
    end else begin
      read_valid <= read_load || (read_valid && !read_take);
      read_waiting <= read_waiting + COUNT_WIDTH_QUEUE'(push_valid) - COUNT_WIDTH_QUEUE'(read_load);
      if (read_load) begin
        read_source <= advance(read_source);
      end
    end
  end

  // bank of the next header read, for the slot allocator
  assign read_ahead_valid = read_take ? read_waiting != '0 && !entry_discard[read_source] : read_valid && !read_discard;
  assign read_ahead_bank = read_take ? entry_slot[read_source][0] : read_slot[0];

  always_ff @(posedge queue_clk) begin
    if (read_load) begin
      read_discard <= entry_discard[read_source];
      read_slot <= entry_slot[read_source];
      read_position <= read_source;
    end
  end

  // payload pairing port
  assign pair_load = (!pair_valid || pair_take) && pair_waiting != '0;

  always_ff @(posedge queue_clk) begin
    if (!rst_n_sync) begin
      pair_valid <= 1'b0;
      pair_source <= '0;
      pair_waiting <= '0;
    end else begin
      pair_valid <= pair_load || (pair_valid && !pair_take);
      pair_waiting <= pair_waiting + COUNT_WIDTH_QUEUE'(push_valid) - COUNT_WIDTH_QUEUE'(pair_load);
      if (pair_load) begin
        pair_source <= advance(pair_source);
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (pair_load) begin
      pair_discard <= entry_discard[pair_source];
      pair_pointer <= entry_pointer[pair_source];
      pair_position <= pair_source;
    end
  end

  // release in queue order
  assign release_head = done_by_position[head_position] && decrement_credits != '0;
  assign occupied_after = occupied + COUNT_WIDTH_QUEUE'(push_valid) - COUNT_WIDTH_QUEUE'(release_head);
  assign occupied_next = occupied_after != '0;

  always_ff @(posedge queue_clk) begin
    if (!rst_n_sync) begin
      done <= '0;
      head_position <= '0;
      occupied <= '0;
    end else begin
      for (int entry = 0; entry < COPY_QUEUE_DEPTH; entry++) begin
        if (release_head && head_position == POSITION_WIDTH'(entry)) begin
          done[entry] <= 1'b0;
        end
        if (sent_done && sent_position == POSITION_WIDTH'(entry)) begin
          done[entry] <= 1'b1;
        end
        if (discard_done && discard_position == POSITION_WIDTH'(entry)) begin
          done[entry] <= 1'b1;
        end
      end
      occupied <= occupied_after;
      if (release_head) begin
        head_position <= advance(head_position);
      end
    end
  end

  // decrements, one credit each
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      cd_credit_q <= 1'b0;
    end else begin
      cd_credit_q <= cd_credit;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n_sync) begin
      cd_valid <= 1'b0;
      decrement_credits <= DECREMENT_CREDIT_WIDTH'(DECREMENT_BUFFER_DEPTH);
    end else begin
      cd_valid <= release_head;
      decrement_credits <= decrement_credits + DECREMENT_CREDIT_WIDTH'(cd_credit_q) - DECREMENT_CREDIT_WIDTH'(release_head);
    end
  end

  always_ff @(posedge queue_clk) begin
    if (release_head) begin
      cd_handle <= entry_handle[head_position];
    end
  end

  // queue credits, handed out once the count table is clear
  assign credit_send = init_done && credits_owed != '0;

  always_ff @(posedge queue_clk) begin
    if (!rst_n_sync) begin
      credits_owed <= COUNT_WIDTH_QUEUE'(COPY_QUEUE_DEPTH);
      cr_valid <= 1'b0;
    end else begin
      credits_owed <= credits_owed + COUNT_WIDTH_QUEUE'(release_head) - COUNT_WIDTH_QUEUE'(credit_send);
      cr_valid <= credit_send;
    end
  end

  // queue_clk enable
  assign active = occupied != '0
               || push_valid
               || cd_credit_q
               || cd_valid
               || credits_owed != '0
               || cr_valid;

  assert property (@(posedge clk) disable iff (!rst_n_sync)
    occupied_after <= COUNT_WIDTH_QUEUE'(COPY_QUEUE_DEPTH));

endmodule
