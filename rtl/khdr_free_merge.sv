module khdr_free_merge
  import khdr_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n_sync,
  input  logic                                      test_mode,

  // frees from each home
  input  logic [NUM_PIPES-1:0]                      pf_valid,
  input  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0]   pf_pointer,
  input  logic [NUM_PIPES-1:0][LENGTH_WIDTH-1:0]    pf_length,
  output logic [NUM_PIPES-1:0]                      pf_credit,

  // to the buffer manager
  output logic                                      free_valid,
  input  logic                                      free_ready,
  output logic [POINTER_WIDTH-1:0]                  free_pointer,
  output logic [LENGTH_WIDTH-1:0]                   free_length,
  output logic                                      free_event
);

  localparam int FREE_WIDTH = POINTER_WIDTH + LENGTH_WIDTH;

  // free link, top end
  logic [NUM_PIPES-1:0]                 link_valid_q;
  logic [NUM_PIPES-1:0][FREE_WIDTH-1:0] link_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      link_valid_q <= '0;
    end else begin
      link_valid_q <= pf_valid;
    end
  end

  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_link
    logic                  link_clk;
    logic [FREE_WIDTH-1:0] data_q;

    khdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (pf_valid[home] | !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      data_q <= {pf_pointer[home], pf_length[home]};
    end

    assign link_data_q[home] = data_q;
  end

  // free FIFO per home
  logic [NUM_PIPES-1:0]                 waiting;
  logic [NUM_PIPES-1:0][FREE_WIDTH-1:0] head;
  logic [NUM_PIPES-1:0]                 queue_space;
  logic [NUM_PIPES-1:0]                 pop;

  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_queue
    khdr_link_fifo #(
      .WIDTH (FREE_WIDTH),
      .DEPTH (FREE_FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n_sync (rst_n_sync),
      .test_mode  (test_mode),
      .push       (link_valid_q[home]),
      .push_data  (link_data_q[home]),
      .ready      (queue_space[home]),
      .pop        (pop[home]),
      .head_valid (waiting[home]),
      .head_data  (head[home])
    );

    free_within_credit: assert property (
      @(posedge clk) disable iff (!rst_n_sync)
      link_valid_q[home] |-> queue_space[home]
    );
  end

  // round robin into an output register with a skid register behind it
  // free_ready arrives late, so it only steers the output register, and the
  // pops and the home choice follow the skid register's state
  logic                  take;
  logic                  arriving;
  logic                  advance;
  logic                  skid_valid;
  logic [FREE_WIDTH-1:0] skid;
  logic [NUM_PIPES-1:0]  grant;
  logic [FREE_WIDTH-1:0] selected;

  assign take = !skid_valid;
  assign arriving = take & |waiting;
  assign advance = free_ready | !free_valid;

  khdr_rr_arbiter #(
    .WIDTH (NUM_PIPES)
  ) u_arbiter (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .request    (waiting),
    .advance    (take),
    .grant      (grant)
  );

  assign pop = grant & {NUM_PIPES{take}};

  always_comb begin
    selected = '0;
    for (int home = 0; home < NUM_PIPES; home++) begin
      selected = selected | (head[home] & {FREE_WIDTH{grant[home]}});
    end
  end

  // free_ output, skid and credits
  logic output_clk;
  logic skid_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      free_valid <= 1'b0;
      skid_valid <= 1'b0;
      free_event <= 1'b0;
      pf_credit <= '0;
    end else begin
      if (advance) begin
        free_valid <= skid_valid | arriving;
        skid_valid <= 1'b0;
      end else if (arriving) begin
        skid_valid <= 1'b1;
      end
      free_event <= free_valid & free_ready;
      pf_credit <= pop;
    end
  end

  khdr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (skid_valid | arriving | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance) begin
      {free_pointer, free_length} <= skid_valid ? skid : selected;
    end
  end

  khdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (arriving | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= selected;
  end

endmodule
