module khdr_count_router
  import khdr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n_sync,
  input  logic                                      test_mode,

  // SET from the copy sequencer
  input  logic                                      set_valid,
  output logic                                      set_ready,
  input  logic [HANDLE_WIDTH-1:0]                   set_handle,
  input  logic [AMOUNT_WIDTH-1:0]                   set_copies,
  input  logic [POINTER_WIDTH-1:0]                  set_pointer,
  input  logic [LENGTH_WIDTH-1:0]                   set_length,

  // decrements from each partition
  input  logic [NUM_PIPES-1:0]                      cd_valid,
  input  logic [NUM_PIPES-1:0][HANDLE_WIDTH-1:0]    cd_handle,
  output logic [NUM_PIPES-1:0]                      cd_credit,

  // operations to each home
  output logic [NUM_PIPES-1:0]                      co_valid,
  output logic [NUM_PIPES-1:0]                      co_set,
  output logic [NUM_PIPES-1:0][INDEX_WIDTH-1:0]     co_index,
  output logic [NUM_PIPES-1:0][AMOUNT_WIDTH-1:0]    co_amount,
  output logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0]   co_pointer,
  output logic [NUM_PIPES-1:0][LENGTH_WIDTH-1:0]    co_length,
  input  logic [NUM_PIPES-1:0]                      co_credit
);

  localparam int SOURCES = NUM_PIPES + 1;
  localparam int SET_SOURCE = NUM_PIPES;
  localparam int MERGED_WIDTH = $clog2(NUM_PIPES + 1);
  localparam int DECREMENT_ENTRY_WIDTH = HANDLE_WIDTH + MERGED_WIDTH;
  localparam int SET_ENTRY_WIDTH = HANDLE_WIDTH + AMOUNT_WIDTH + POINTER_WIDTH + LENGTH_WIDTH;
  localparam int OWED_WIDTH = $clog2(DECREMENT_BUFFER_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(OPERATION_BUFFER_DEPTH + 1);

  // decrement link, top end
  logic [NUM_PIPES-1:0]                   decrement_valid_q;
  logic [NUM_PIPES-1:0][HANDLE_WIDTH-1:0] decrement_handle_q;
  logic                                   decrement_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      decrement_valid_q <= '0;
    end else begin
      decrement_valid_q <= cd_valid;
    end
  end

  khdr_clock_gate u_decrement_gate (
    .clk         (clk),
    .enable      (|cd_valid | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (decrement_clk)
  );

  always_ff @(posedge decrement_clk) begin
    decrement_handle_q <= cd_handle;
  end

  // same-cycle merge
  // the lowest source of a group of equal handles queues the merged decrement, and the
  // others of the group get their credits back at once
  logic [NUM_PIPES-1:0][NUM_PIPES-1:0]    same_handle;
  logic [NUM_PIPES-1:0]                   leader;
  logic [NUM_PIPES-1:0]                   merged_away;
  logic [NUM_PIPES-1:0][MERGED_WIDTH-1:0] merged_amount;

  always_comb begin
    for (int row = 0; row < NUM_PIPES; row++) begin
      for (int column = 0; column < NUM_PIPES; column++) begin
        int low;
        int high;
        low = (row < column) ? row : column;
        high = (row < column) ? column : row;
        same_handle[row][column] = decrement_valid_q[row]
                                 & decrement_valid_q[column]
                                 & (decrement_handle_q[low] == decrement_handle_q[high]);
      end
    end
  end

  always_comb begin
    for (int source = 0; source < NUM_PIPES; source++) begin
      leader[source] = decrement_valid_q[source];
      merged_amount[source] = '0;
      for (int other = 0; other < NUM_PIPES; other++) begin
        if (other < source) begin
          leader[source] = leader[source] & !same_handle[source][other];
        end else begin
          merged_amount[source] = merged_amount[source] + MERGED_WIDTH'(same_handle[source][other]);
        end
      end
    end
  end

  assign merged_away = decrement_valid_q & ~leader;

  // source buffers
  logic [SOURCES-1:0]                    head_valid;
  logic [SOURCES-1:0][HOME_WIDTH-1:0]    head_home;
  logic [SOURCES-1:0][INDEX_WIDTH-1:0]   head_index;
  logic [SOURCES-1:0][AMOUNT_WIDTH-1:0]  head_amount;
  logic [POINTER_WIDTH-1:0]              set_head_pointer;
  logic [LENGTH_WIDTH-1:0]               set_head_length;
  logic [SOURCES-1:0]                    pop;
  logic [NUM_PIPES-1:0]                  decrement_space;

  for (genvar source = 0; source < NUM_PIPES; source++) begin : g_decrement_buffer
    logic [DECREMENT_ENTRY_WIDTH-1:0] head_entry;
    logic [MERGED_WIDTH-1:0]          head_merged;

    khdr_link_fifo #(
      .WIDTH (DECREMENT_ENTRY_WIDTH),
      .DEPTH (DECREMENT_BUFFER_DEPTH)
    ) u_buffer (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .test_mode  (test_mode),
      .push       (leader[source]),
      .push_data  ({decrement_handle_q[source], merged_amount[source]}),
      .ready      (decrement_space[source]),
      .pop        (pop[source]),
      .head_valid (head_valid[source]),
      .head_data  (head_entry)
    );

    assign {head_home[source], head_index[source], head_merged} = head_entry;
    assign head_amount[source] = AMOUNT_WIDTH'(head_merged);

    decrement_within_credit: assert property (
      @(posedge clk) disable iff (!rst_n_sync)
      leader[source] |-> decrement_space[source]
    );
  end

  // SET buffer
  logic [SET_ENTRY_WIDTH-1:0] set_head_entry;

  khdr_link_fifo #(
    .WIDTH (SET_ENTRY_WIDTH),
    .DEPTH (DECREMENT_BUFFER_DEPTH)
  ) u_set_buffer (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .test_mode  (test_mode),
    .push       (set_valid & set_ready),
    .push_data  ({set_handle, set_copies, set_pointer, set_length}),
    .ready      (set_ready),
    .pop        (pop[SET_SOURCE]),
    .head_valid (head_valid[SET_SOURCE]),
    .head_data  (set_head_entry)
  );

  assign {head_home[SET_SOURCE], head_index[SET_SOURCE], head_amount[SET_SOURCE],
          set_head_pointer, set_head_length} = set_head_entry;

  // operation credits per home
  logic [NUM_PIPES-1:0]                   credit_pulse_q;
  logic [NUM_PIPES-1:0][CREDIT_WIDTH-1:0] credits_q;
  logic [NUM_PIPES-1:0]                   send;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_pulse_q <= '0;
    end else begin
      credit_pulse_q <= co_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int home = 0; home < NUM_PIPES; home++) begin
      if (!rst_n_sync) begin
        credits_q[home] <= '0;
      end else begin
        credits_q[home] <= credits_q[home]
                         + CREDIT_WIDTH'(credit_pulse_q[home])
                         - CREDIT_WIDTH'(send[home]);
      end
    end
  end

  // round robin per home
  logic [NUM_PIPES-1:0][SOURCES-1:0] request;
  logic [NUM_PIPES-1:0][SOURCES-1:0] grant;

  always_comb begin
    for (int home = 0; home < NUM_PIPES; home++) begin
      for (int source = 0; source < SOURCES; source++) begin
        request[home][source] = head_valid[source]
                              & (head_home[source] == HOME_WIDTH'(home))
                              & (credits_q[home] != '0);
      end
      send[home] = |request[home];
    end
  end

  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_arbiter
    khdr_rr_arbiter #(
      .WIDTH (SOURCES)
    ) u_arbiter (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .request    (request[home]),
      .advance    (1'b1),
      .grant      (grant[home])
    );
  end

  // a head targets one home, so it is granted by one arbiter at most
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      pop[source] = 1'b0;
      for (int home = 0; home < NUM_PIPES; home++) begin
        pop[source] = pop[source] | grant[home][source];
      end
    end
  end

  // operation select
  logic [NUM_PIPES-1:0][INDEX_WIDTH-1:0]  selected_index;
  logic [NUM_PIPES-1:0][AMOUNT_WIDTH-1:0] selected_amount;

  always_comb begin
    for (int home = 0; home < NUM_PIPES; home++) begin
      selected_index[home] = '0;
      selected_amount[home] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        selected_index[home] = selected_index[home] | (head_index[source] & {INDEX_WIDTH{grant[home][source]}});
        selected_amount[home] = selected_amount[home] | (head_amount[source] & {AMOUNT_WIDTH{grant[home][source]}});
      end
    end
  end

  // co_ link, top end
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      co_valid <= '0;
    end else begin
      co_valid <= send;
    end
  end

  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_operation
    logic                     operation_clk;
    logic                     is_set;
    logic                     set_q;
    logic [INDEX_WIDTH-1:0]   index_q;
    logic [AMOUNT_WIDTH-1:0]  amount_q;
    logic [POINTER_WIDTH-1:0] pointer_q;
    logic [LENGTH_WIDTH-1:0]  length_q;

    assign is_set = grant[home][SET_SOURCE];

    khdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (send[home] | !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (operation_clk)
    );

    always_ff @(posedge operation_clk) begin
      set_q <= is_set;
      index_q <= selected_index[home];
      amount_q <= selected_amount[home];
      pointer_q <= set_head_pointer & {POINTER_WIDTH{is_set}};
      length_q <= set_head_length & {LENGTH_WIDTH{is_set}};
    end

    assign co_set[home] = set_q;
    assign co_index[home] = index_q;
    assign co_amount[home] = amount_q;
    assign co_pointer[home] = pointer_q;
    assign co_length[home] = length_q;

    operation_credits_within_depth: assert property (
      @(posedge clk) disable iff (!rst_n_sync)
      credit_pulse_q[home] |-> (credits_q[home] != CREDIT_WIDTH'(OPERATION_BUFFER_DEPTH))
    );
  end

  // decrement credits
  // a source can earn two credits in one cycle (a merged-away decrement and a pop of its
  // own buffer), so unpaid credits are counted and returned one a cycle
  logic [NUM_PIPES-1:0]                 popped_q;
  logic [NUM_PIPES-1:0][OWED_WIDTH-1:0] owed_q;
  logic [NUM_PIPES-1:0][OWED_WIDTH-1:0] owed_total;

  // the pop is registered to keep the arbiter out of the credit path, and its credit
  // returns one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      popped_q <= '0;
    end else begin
      popped_q <= pop[NUM_PIPES-1:0];
    end
  end

  always_comb begin
    for (int source = 0; source < NUM_PIPES; source++) begin
      owed_total[source] = owed_q[source]
                         + OWED_WIDTH'(merged_away[source])
                         + OWED_WIDTH'(popped_q[source]);
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < NUM_PIPES; source++) begin
      if (!rst_n_sync) begin
        owed_q[source] <= '0;
        cd_credit[source] <= 1'b0;
      end else begin
        owed_q[source] <= owed_total[source] - OWED_WIDTH'(owed_total[source] != '0);
        cd_credit[source] <= (owed_total[source] != '0);
      end
    end
  end

  for (genvar source = 0; source < NUM_PIPES; source++) begin : g_owed_check
    owed_within_depth: assert property (
      @(posedge clk) disable iff (!rst_n_sync)
      owed_total[source] <= OWED_WIDTH'(DECREMENT_BUFFER_DEPTH)
    );
  end

endmodule
