module khdr_handle_grants
  import khdr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n_sync,
  input  logic                                  test_mode,

  // grants from each home
  input  logic [NUM_PIPES-1:0]                  hg_valid,
  input  logic [NUM_PIPES-1:0][INDEX_WIDTH-1:0] hg_index,
  output logic [NUM_PIPES-1:0]                  hg_credit,

  // to the copy sequencer
  output logic                                  handle_valid,
  output logic [HANDLE_WIDTH-1:0]               handle,
  input  logic                                  handle_take,
  output logic                                  handles_ready
);

  localparam int POSITION_WIDTH = $clog2(GRANT_FIFO_DEPTH);
  localparam int FILL_WIDTH = $clog2(GRANT_FIFO_DEPTH + 1);

  typedef logic [POSITION_WIDTH-1:0] position_t;

  logic [NUM_PIPES-1:0]                                         grant_valid_q;
  logic [NUM_PIPES-1:0][INDEX_WIDTH-1:0]                        grant_index_q;
  logic [NUM_PIPES-1:0][GRANT_FIFO_DEPTH-1:0][INDEX_WIDTH-1:0]  fifo_q;
  logic [NUM_PIPES-1:0][POSITION_WIDTH-1:0]                     write_position_q;
  logic [NUM_PIPES-1:0][POSITION_WIDTH-1:0]                     read_position_q;
  logic [NUM_PIPES-1:0][FILL_WIDTH-1:0]                         fill_q;
  logic [NUM_PIPES-1:0]                                         credit_q;
  logic [HOME_WIDTH-1:0]                                        last_home_q;
  logic                                                         handle_valid_q;
  logic [HANDLE_WIDTH-1:0]                                      handle_q;
  logic                                                         handles_ready_q;

  // link registers
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= hg_valid;
    end
  end

  // each home's index register and FIFO entries are clocked only when written (Koyukuk-HDR design review, R24)
  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_index
    logic                   index_clk;
    logic [INDEX_WIDTH-1:0] index_q;

    khdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (hg_valid[home]),
      .test_enable (test_mode),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      index_q <= hg_index[home];
    end

    assign grant_index_q[home] = index_q;
  end

  // one FIFO a home
  logic [NUM_PIPES-1:0] pop;

  always_comb begin
    for (int home = 0; home < NUM_PIPES; home++) begin
      pop[home] = handle_take & (handle_q[HANDLE_WIDTH-1 -: HOME_WIDTH] == HOME_WIDTH'(home));
    end
  end

  always_ff @(posedge clk) begin
    for (int home = 0; home < NUM_PIPES; home++) begin
      if (!rst_n_sync) begin
        write_position_q[home] <= '0;
        read_position_q[home] <= '0;
        fill_q[home] <= '0;
      end else begin
        if (grant_valid_q[home]) begin
          write_position_q[home] <= write_position_q[home] + position_t'(1);
        end
        if (pop[home]) begin
          read_position_q[home] <= read_position_q[home] + position_t'(1);
        end
        fill_q[home] <= fill_q[home]
                      + FILL_WIDTH'(grant_valid_q[home])
                      - FILL_WIDTH'(pop[home]);
      end
    end
  end

  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_fifo
    for (genvar entry = 0; entry < GRANT_FIFO_DEPTH; entry++) begin : g_entry
      logic                   entry_clk;
      logic [INDEX_WIDTH-1:0] entry_q;

      khdr_clock_gate u_gate (
        .clk         (clk),
        .enable      (grant_valid_q[home] & (write_position_q[home] == position_t'(entry))),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= grant_index_q[home];
      end

      assign fifo_q[home][entry] = entry_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_q <= '0;
    end else begin
      credit_q <= pop;
    end
  end

  assign hg_credit = credit_q;

  // round-robin choice of home, lowest home above the last one first
  logic [NUM_PIPES-1:0]   waiting;
  logic [NUM_PIPES-1:0]   waiting_above;
  logic [HOME_WIDTH-1:0]  chosen_home;
  logic [INDEX_WIDTH-1:0] chosen_index;

  always_comb begin
    for (int home = 0; home < NUM_PIPES; home++) begin
      waiting[home] = |fill_q[home];
      waiting_above[home] = waiting[home] & (HOME_WIDTH'(home) > last_home_q);
    end
  end

  always_comb begin
    chosen_home = '0;
    for (int home = NUM_PIPES - 1; home >= 0; home--) begin
      if (waiting[home]) begin
        chosen_home = HOME_WIDTH'(home);
      end
    end
    for (int home = NUM_PIPES - 1; home >= 0; home--) begin
      if (waiting_above[home]) begin
        chosen_home = HOME_WIDTH'(home);
      end
    end
    chosen_index = fifo_q[chosen_home][read_position_q[chosen_home]];
  end

  // the offer drops for one cycle after a take, while the FIFO state settles
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      handle_valid_q <= 1'b0;
      last_home_q <= HOME_WIDTH'(NUM_PIPES - 1);
    end else begin
      handle_valid_q <= |waiting & !handle_take;
      if (handle_take) begin
        last_home_q <= handle_q[HANDLE_WIDTH-1 -: HOME_WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    handle_q <= {chosen_home, chosen_index};
  end

  assign handle_valid = handle_valid_q;
  assign handle = handle_q;

  // ingress opens once the homes have finished their own reset
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      handles_ready_q <= 1'b0;
    end else if (handle_valid_q) begin
      handles_ready_q <= 1'b1;
    end
  end

  assign handles_ready = handles_ready_q;

  // a home grants only against its credits
  for (genvar home = 0; home < NUM_PIPES; home++) begin : g_fifo_check
    fifo_never_overfills: assert property (
      @(posedge clk) disable iff (!rst_n_sync)
      !(grant_valid_q[home] & (fill_q[home] == FILL_WIDTH'(GRANT_FIFO_DEPTH)) & !pop[home])
    );
  end

endmodule
