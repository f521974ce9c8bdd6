module khdr_count_handout_check
  import khdr_pkg::*;
#(
  parameter int RESET_CYCLES = 2
) (
  input logic                     clk,
  input logic                     reset_next,
  input logic                     send_next,
  input logic                     co_set_next,
  input logic [INDEX_WIDTH-1:0]   co_index_next,
  input logic [AMOUNT_WIDTH-1:0]  co_amount_next,
  input logic [POINTER_WIDTH-1:0] co_pointer_next,
  input logic [LENGTH_WIDTH-1:0]  co_length_next,
  input logic                     hg_credit_next,
  input logic                     pf_credit_next
);

  logic                     rst_n_sync;
  logic                     co_set;
  logic [INDEX_WIDTH-1:0]   co_index;
  logic [AMOUNT_WIDTH-1:0]  co_amount;
  logic [POINTER_WIDTH-1:0] co_pointer;
  logic [LENGTH_WIDTH-1:0]  co_length;
  logic                     hg_credit;
  logic                     pf_credit;

  always_ff @(posedge clk) begin
    rst_n_sync <= !reset_next;
    co_set <= co_set_next;
    co_index <= co_index_next;
    co_amount <= co_amount_next;
    co_pointer <= co_pointer_next;
    co_length <= co_length_next;
    hg_credit <= hg_credit_next;
    pf_credit <= pf_credit_next;
  end

  // every reset lasts at least RESET_CYCLES edges, the first one included
  logic [7:0] reset_edges = '0;
  logic       started = 1'b0;

  initial assume (!rst_n_sync);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      started <= 1'b1;
      if (reset_edges < 8'(RESET_CYCLES))
        reset_edges <= reset_edges + 8'd1;
    end else begin
      reset_edges <= '0;
    end
  end

  always_comb
    if (!rst_n_sync && reset_edges < 8'(RESET_CYCLES) - 8'd1)
      assume (reset_next);

  // The top's end of the co_ link has a pin register on the credit and a registered operation, and sends
  // against the credits counted so far and the one in the pin register.
  logic       co_valid;
  logic       co_valid_q;
  logic       co_credit;
  logic       credit_seen;
  logic [3:0] credits;
  logic       send;

  assign send = send_next && (credits != '0 || credit_seen);
  assign co_valid = co_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_seen <= 1'b0;
      credits <= '0;
      co_valid_q <= 1'b0;
    end else begin
      credit_seen <= co_credit;
      credits <= credits + 4'(credit_seen) - 4'(send);
      co_valid_q <= send;
    end
  end

  // the unit, with its take, hand-out and credit holders brought out as ports
  logic                                     take;
  logic                                     handout;
  logic [$clog2(OPERATION_BUFFER_DEPTH + 1)-1:0] handout_q;
  logic [$clog2(OPERATION_BUFFER_DEPTH + 1)-1:0] buffer_fill_q;
  logic                                     operation_valid_q;
  logic                     init_done;
  logic                     hg_valid;
  logic [INDEX_WIDTH-1:0]   hg_index;
  logic                     pf_valid;
  logic [POINTER_WIDTH-1:0] pf_pointer;
  logic [LENGTH_WIDTH-1:0]  pf_length;
  logic                     free_event;

  khdr_count_unit u_unit (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .test_mode  (1'b0),
    .init_done  (init_done),
    .co_valid   (co_valid),
    .co_set     (co_set),
    .co_index   (co_index),
    .co_amount  (co_amount),
    .co_pointer (co_pointer),
    .co_length  (co_length),
    .co_credit  (co_credit),
    .hg_valid   (hg_valid),
    .hg_index   (hg_index),
    .hg_credit  (hg_credit),
    .pf_valid   (pf_valid),
    .pf_pointer (pf_pointer),
    .pf_length  (pf_length),
    .pf_credit  (pf_credit),
    .free_event (free_event),
    .take              (take),
    .handout           (handout),
    .handout_q         (handout_q),
    .buffer_fill_q     (buffer_fill_q),
    .operation_valid_q (operation_valid_q)
  );

  // every credit of the link is in one place at each edge outside reset: not yet handed out, on its way to the
  // top, held by the top, on its way back as an operation, or in the unit's pin register or buffer
  always_comb
    if (started && rst_n_sync && !clk)
      assert (6'(handout_q) + 6'(co_credit) + 6'(credit_seen) + 6'(credits) + 6'(co_valid_q)
              + 6'(operation_valid_q) + 6'(buffer_fill_q) == 6'(OPERATION_BUFFER_DEPTH));

endmodule
