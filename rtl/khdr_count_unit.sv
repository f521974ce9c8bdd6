module khdr_count_unit
  import khdr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n_sync,
  input  logic                     test_mode,
  output logic                     init_done,

  // count operations from the top
  input  logic                     co_valid,
  input  logic                     co_set,
  input  logic [INDEX_WIDTH-1:0]   co_index,
  input  logic [AMOUNT_WIDTH-1:0]  co_amount,
  input  logic [POINTER_WIDTH-1:0] co_pointer,
  input  logic [LENGTH_WIDTH-1:0]  co_length,
  output logic                     co_credit,

  // handle grants
  output logic                     hg_valid,
  output logic [INDEX_WIDTH-1:0]   hg_index,
  input  logic                     hg_credit,

  // frees
  output logic                     pf_valid,
  output logic [POINTER_WIDTH-1:0] pf_pointer,
  output logic [LENGTH_WIDTH-1:0]  pf_length,
  input  logic                     pf_credit,
  output logic                     free_event
);

  localparam int FREE_QUEUE_DEPTH = 8;
  localparam int BUFFER_POSITION_WIDTH = $clog2(OPERATION_BUFFER_DEPTH);
  localparam int BUFFER_FILL_WIDTH = $clog2(OPERATION_BUFFER_DEPTH + 1);
  localparam int FREE_POSITION_WIDTH = $clog2(FREE_QUEUE_DEPTH);
  localparam int FREE_FILL_WIDTH = $clog2(FREE_QUEUE_DEPTH + 1);
  localparam int FREE_CREDIT_WIDTH = $clog2(FREE_FIFO_DEPTH + 1);
  localparam int ENTRY_WIDTH = COUNT_WIDTH + 1 + POINTER_WIDTH + LENGTH_WIDTH;

  typedef struct packed {
    logic                     set;
    logic [INDEX_WIDTH-1:0]   index;
    logic [AMOUNT_WIDTH-1:0]  amount;
    logic [POINTER_WIDTH-1:0] pointer;
    logic [LENGTH_WIDTH-1:0]  length;
  } operation_t;

  // table row, bits 63:52 unused and written 0
  typedef struct packed {
    logic [COUNT_WIDTH-1:0]   count;
    logic                     set;
    logic [POINTER_WIDTH-1:0] pointer;
    logic [LENGTH_WIDTH-1:0]  length;
  } entry_t;

  typedef struct packed {
    logic [POINTER_WIDTH-1:0] pointer;
    logic [LENGTH_WIDTH-1:0]  length;
  } free_t;

  logic count_clk;

  // co_ pin registers
  logic       operation_valid_q;
  operation_t operation_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      operation_valid_q <= 1'b0;
    end else begin
      operation_valid_q <= co_valid;
    end
  end

  logic operation_gated_clk;

  khdr_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (co_valid || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (operation_gated_clk)
  );

  always_ff @(posedge operation_gated_clk) begin
    operation_q <= {co_set, co_index, co_amount, co_pointer, co_length};
  end

  // table clear after reset, one row a cycle
  logic                   clearing_q;
  logic [INDEX_WIDTH-1:0] clear_index_q;
  logic                   init_done_q;

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      clearing_q <= 1'b1;
      clear_index_q <= '0;
      init_done_q <= 1'b0;
    end else if (clearing_q) begin
      clear_index_q <= clear_index_q + INDEX_WIDTH'(1);
      if (clear_index_q == INDEX_WIDTH'(HANDLES_PER_HOME - 1)) begin
        clearing_q <= 1'b0;
        init_done_q <= 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // input buffer, filled within the credits handed to the top
  operation_t                     buffer_q [OPERATION_BUFFER_DEPTH];
  logic [BUFFER_POSITION_WIDTH-1:0] buffer_write_q;
  logic [BUFFER_POSITION_WIDTH-1:0] buffer_read_q;
  logic [BUFFER_FILL_WIDTH-1:0]     buffer_fill_q;
  operation_t                     buffer_head;
  logic                           take;

  logic                       read_valid_q;
  logic                       update_valid_q;
  logic [FREE_FILL_WIDTH-1:0] free_fill_q;

  assign buffer_head = buffer_q[buffer_read_q];

  for (genvar entry = 0; entry < OPERATION_BUFFER_DEPTH; entry++) begin : g_buffer
    logic       gated_clk;
    operation_t stored;

    khdr_clock_gate u_gate (
      .clk         (count_clk),
      .enable      ((operation_valid_q && buffer_write_q == BUFFER_POSITION_WIDTH'(entry)) || !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= operation_q;
    end

    assign buffer_q[entry] = stored;
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_fill_q <= '0;
    end else begin
      if (operation_valid_q) begin
        buffer_write_q <= buffer_write_q + BUFFER_POSITION_WIDTH'(1);
      end
      if (take) begin
        buffer_read_q <= buffer_read_q + BUFFER_POSITION_WIDTH'(1);
      end
      buffer_fill_q <= buffer_fill_q
                     + BUFFER_FILL_WIDTH'(operation_valid_q)
                     - BUFFER_FILL_WIDTH'(take);
    end
  end

  // take an operation only while the free queue has room for a free from
  // every operation in the pipeline as well, because a free cannot wait
  logic [FREE_FILL_WIDTH:0]   frees_reserved;

  assign frees_reserved = (FREE_FILL_WIDTH + 1)'(free_fill_q)
                        + (FREE_FILL_WIDTH + 1)'(read_valid_q)
                        + (FREE_FILL_WIDTH + 1)'(update_valid_q);
  assign take = init_done_q
              & (buffer_fill_q != '0)
              & (frees_reserved < (FREE_FILL_WIDTH + 1)'(FREE_QUEUE_DEPTH));

  // co_ credits: OPERATION_BUFFER_DEPTH handed out after the clear, then one per operation
  // taken; a take in the hand-out window delays the hand-out by a cycle
  logic [BUFFER_FILL_WIDTH-1:0] handout_q;
  logic                         handout;

  assign handout = init_done_q & (handout_q != '0);

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      handout_q <= BUFFER_FILL_WIDTH'(OPERATION_BUFFER_DEPTH);
      co_credit <= 1'b0;
    end else begin
      if (handout & !take) begin
        handout_q <= handout_q - BUFFER_FILL_WIDTH'(1);
      end
      co_credit <= take | handout;
    end
  end

  // read stage: the table address is registered here
  operation_t             read_operation_q;
  logic [COUNT_WIDTH-1:0] read_amount;
  logic [COUNT_WIDTH-1:0] read_amount_negated;

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= take;
    end
  end

  logic read_gated_clk;

  khdr_clock_gate u_read_gate (
    .clk         (count_clk),
    .enable      (take || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_operation_q <= buffer_head;
  end

  assign read_amount = COUNT_WIDTH'(read_operation_q.amount);
  assign read_amount_negated = -read_amount;

  // update stage operands: the addend, and the count at which the result
  // is zero, prepared here to keep the adder off the free decision
  logic                     update_set_q;
  logic [INDEX_WIDTH-1:0]   update_index_q;
  logic [POINTER_WIDTH-1:0] update_pointer_q;
  logic [LENGTH_WIDTH-1:0]  update_length_q;
  logic [COUNT_WIDTH-1:0]   update_addend_q;
  logic [COUNT_WIDTH-1:0]   update_zero_count_q;

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= read_valid_q;
    end
  end

  logic update_gated_clk;

  khdr_clock_gate u_update_gate (
    .clk         (count_clk),
    .enable      (read_valid_q || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (update_gated_clk)
  );

  always_ff @(posedge update_gated_clk) begin
    update_set_q <= read_operation_q.set;
    update_index_q <= read_operation_q.index;
    update_pointer_q <= read_operation_q.pointer;
    update_length_q <= read_operation_q.length;
    update_addend_q <= read_operation_q.set ? read_amount : read_amount_negated;
    update_zero_count_q <= read_operation_q.set ? read_amount_negated : read_amount;
  end

  // count table
  logic [63:0] table_read_data;
  logic        table_write_enable;
  logic [INDEX_WIDTH-1:0] table_write_address;
  entry_t      write_entry;
  logic [63:0] table_write_data;

  assign table_write_enable = update_valid_q | clearing_q;
  assign table_write_address = clearing_q ? clear_index_q : update_index_q;
  assign table_write_data = clearing_q ? 64'd0 : {{(64 - ENTRY_WIDTH){1'b0}}, write_entry};

  khdr_rf_128x64 u_table (
    .clk           (clk),
    .read_enable   (read_valid_q),
    .read_address  (read_operation_q.index),
    .read_data     (table_read_data),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data)
  );

  // update stage
  // a read of the row written at the same edge is taken as unknown, so the
  // previous result is forwarded to an operation on the same index; the
  // index match is registered as the operation enters the stage
  logic                   forward_q;
  entry_t                 last_entry_q;
  entry_t                 read_entry;
  entry_t                 base;
  logic                   forward;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     set_next;
  logic [POINTER_WIDTH-1:0] pointer_next;
  logic [LENGTH_WIDTH-1:0]  length_next;
  logic                     frees;
  logic [11:0]            unused_read_bits;

  assign read_entry = table_read_data[ENTRY_WIDTH-1:0];
  assign unused_read_bits = table_read_data[63:ENTRY_WIDTH];
  assign forward = forward_q;
  assign base = forward ? last_entry_q : read_entry;

  assign count_next = base.count + update_addend_q;
  assign set_next = base.set | update_set_q;
  assign pointer_next = update_set_q ? update_pointer_q : base.pointer;
  assign length_next = update_set_q ? update_length_q : base.length;
  assign frees = update_valid_q & set_next & (base.count == update_zero_count_q);

  assign write_entry = frees ? '0 : {count_next, set_next, pointer_next, length_next};

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= read_valid_q & update_valid_q & (read_operation_q.index == update_index_q);
    end
  end

  logic last_gated_clk;

  khdr_clock_gate u_last_gate (
    .clk         (count_clk),
    .enable      (update_valid_q || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (last_gated_clk)
  );

  always_ff @(posedge last_gated_clk) begin
    last_entry_q <= write_entry;
  end

  // free queue
  free_t                          free_queue_q [FREE_QUEUE_DEPTH];
  logic [FREE_POSITION_WIDTH-1:0] free_write_q;
  logic [FREE_POSITION_WIDTH-1:0] free_read_q;
  logic [FREE_CREDIT_WIDTH-1:0]   free_credits_q;
  logic                           free_credit_q;
  logic                           send_free;
  free_t                          free_head;

  assign free_head = free_queue_q[free_read_q];
  assign send_free = (free_fill_q != '0) & (free_credits_q != '0);

  // the gate opens on every update, not on the free itself, to keep the
  // late table read data off the gate enable
  for (genvar entry = 0; entry < FREE_QUEUE_DEPTH; entry++) begin : g_free
    logic  gated_clk;
    free_t stored;

    khdr_clock_gate u_gate (
      .clk         (count_clk),
      .enable      ((update_valid_q && free_write_q == FREE_POSITION_WIDTH'(entry)) || !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (frees) begin
        stored <= {pointer_next, length_next};
      end
    end

    assign free_queue_q[entry] = stored;
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      free_write_q <= '0;
      free_read_q <= '0;
      free_fill_q <= '0;
    end else begin
      if (frees) begin
        free_write_q <= free_write_q + FREE_POSITION_WIDTH'(1);
      end
      if (send_free) begin
        free_read_q <= free_read_q + FREE_POSITION_WIDTH'(1);
      end
      free_fill_q <= free_fill_q
                   + FREE_FILL_WIDTH'(frees)
                   - FREE_FILL_WIDTH'(send_free);
    end
  end

  // pf_ credits, held here from reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      free_credit_q <= 1'b0;
    end else begin
      free_credit_q <= pf_credit;
    end
  end

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      free_credits_q <= FREE_CREDIT_WIDTH'(FREE_FIFO_DEPTH);
    end else begin
      free_credits_q <= free_credits_q
                      - FREE_CREDIT_WIDTH'(send_free)
                      + FREE_CREDIT_WIDTH'(free_credit_q);
    end
  end

  // pf_ pin registers
  logic free_pin_gated_clk;

  always_ff @(posedge count_clk) begin
    if (!rst_n_sync) begin
      pf_valid <= 1'b0;
    end else begin
      pf_valid <= send_free;
    end
  end

  khdr_clock_gate u_free_pin_gate (
    .clk         (count_clk),
    .enable      (send_free || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (free_pin_gated_clk)
  );

  always_ff @(posedge free_pin_gated_clk) begin
    if (!rst_n_sync) begin
      pf_pointer <= '0;
      pf_length <= '0;
    end else begin
      pf_pointer <= free_head.pointer;
      pf_length <= free_head.length;
    end
  end

  assign free_event = pf_valid;

  // count_clk runs while an operation, a free or a credit is on its way,
  // and during the table clear and the hand-out
  logic count_active;

  assign count_active = operation_valid_q
                      | (buffer_fill_q != '0)
                      | read_valid_q
                      | update_valid_q
                      | (free_fill_q != '0)
                      | clearing_q
                      | (handout_q != '0)
                      | co_credit
                      | pf_valid
                      | free_credit_q;

  khdr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_active || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  // handle list
  khdr_handle_list u_handle_list (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .test_mode  (test_mode),
    .enable     (init_done_q),
    .free_valid (frees),
    .free_index (update_index_q),
    .hg_valid   (hg_valid),
    .hg_index   (hg_index),
    .hg_credit  (hg_credit)
  );

  // checks
  operation_within_credit: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    operation_valid_q |-> (buffer_fill_q != BUFFER_FILL_WIDTH'(OPERATION_BUFFER_DEPTH)) | take
  );

  free_within_queue: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    frees |-> (free_fill_q != FREE_FILL_WIDTH'(FREE_QUEUE_DEPTH))
  );

  free_credit_within_depth: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    free_credit_q |-> (free_credits_q != FREE_CREDIT_WIDTH'(FREE_FIFO_DEPTH))
  );

  second_set: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    (update_valid_q & update_set_q) |-> !base.set
  );

endmodule
