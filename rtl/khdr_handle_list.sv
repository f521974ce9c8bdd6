module khdr_handle_list
  import khdr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n_sync,
  input  logic                   test_mode,
  input  logic                   enable,

  // index returned by a free
  input  logic                   free_valid,
  input  logic [INDEX_WIDTH-1:0] free_index,

  // grants to the top
  output logic                   hg_valid,
  output logic [INDEX_WIDTH-1:0] hg_index,
  input  logic                   hg_credit
);

  localparam int GROUPS = 8;
  localparam int GROUP_SIZE = HANDLES_PER_HOME / GROUPS;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int MEMBER_WIDTH = $clog2(GROUP_SIZE);
  localparam int CREDIT_WIDTH = $clog2(GRANT_FIFO_DEPTH + 1);

  logic [HANDLES_PER_HOME-1:0]          free_q;
  logic [GROUPS-1:0]                    group_any_q;
  logic [GROUPS-1:0][MEMBER_WIDTH-1:0]  group_lowest_q;
  logic [CREDIT_WIDTH-1:0]              credits_q;
  logic                                 credit_q;

  // list clock
  logic list_clk;
  logic grant;

  khdr_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (grant || free_valid || credit_q || hg_valid || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (list_clk)
  );

  // credit pin register
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= hg_credit;
    end
  end

  // lowest free index from the group summaries
  logic [GROUPS-1:0]       group_select;
  logic [GROUP_WIDTH-1:0]  group_number;
  logic [MEMBER_WIDTH-1:0] member;

  assign grant = enable & (credits_q != '0) & (|group_any_q);

  always_comb begin
    group_select = '0;
    group_number = '0;
    member = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any_q[group]) begin
        group_select = '0;
        group_select[group] = 1'b1;
        group_number = GROUP_WIDTH'(group);
        member = group_lowest_q[group];
      end
    end
  end

  // next free vector
  logic [HANDLES_PER_HOME-1:0] taken;
  logic [HANDLES_PER_HOME-1:0] returned;
  logic [HANDLES_PER_HOME-1:0] free_next;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int position = 0; position < GROUP_SIZE; position++) begin
        taken[group * GROUP_SIZE + position] = grant
                                             & group_select[group]
                                             & (group_lowest_q[group] == MEMBER_WIDTH'(position));
      end
    end
  end

  always_comb begin
    for (int index = 0; index < HANDLES_PER_HOME; index++) begin
      returned[index] = free_valid & (free_index == INDEX_WIDTH'(index));
    end
  end

  assign free_next = (free_q & ~taken) | returned;

  // group summaries of the next vector, so that a grant always sees the
  // current list and an index returned at one edge is granted from the next
  logic [GROUPS-1:0]                   group_any_next;
  logic [GROUPS-1:0][MEMBER_WIDTH-1:0] group_lowest_next;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any_next[group] = |free_next[group * GROUP_SIZE +: GROUP_SIZE];
      group_lowest_next[group] = '0;
      for (int position = GROUP_SIZE - 1; position >= 0; position--) begin
        if (free_next[group * GROUP_SIZE + position]) begin
          group_lowest_next[group] = MEMBER_WIDTH'(position);
        end
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (!rst_n_sync) begin
      free_q <= '1;
      group_any_q <= '1;
      group_lowest_q <= '0;
    end else begin
      free_q <= free_next;
      group_any_q <= group_any_next;
      group_lowest_q <= group_lowest_next;
    end
  end

  // grant credits, held here from reset
  always_ff @(posedge list_clk) begin
    if (!rst_n_sync) begin
      credits_q <= CREDIT_WIDTH'(GRANT_FIFO_DEPTH);
    end else begin
      credits_q <= credits_q - CREDIT_WIDTH'(grant) + CREDIT_WIDTH'(credit_q);
    end
  end

  // grant pin registers
  always_ff @(posedge list_clk) begin
    if (!rst_n_sync) begin
      hg_valid <= 1'b0;
      hg_index <= '0;
    end else begin
      hg_valid <= grant;
      if (grant) begin
        hg_index <= {group_number, member};
      end
    end
  end

  free_of_a_free_index: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    free_valid |-> !free_q[free_index]
  );

  grant_credit_within_depth: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    credit_q |-> (credits_q != CREDIT_WIDTH'(GRANT_FIFO_DEPTH))
  );

endmodule
