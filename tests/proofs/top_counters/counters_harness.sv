module khdr_top_counters_check (
  input logic       clk,
  input logic       reset_next,
  input logic [4:0] events_next,
  input logic       access_valid_next,
  input logic       access_write_next,
  input logic [7:0] access_address_next
);

  logic       rst_n_sync;
  logic [4:0] events;
  logic       access_valid;
  logic       access_write;
  logic [7:0] access_address;

  always_ff @(posedge clk) begin
    rst_n_sync <= !reset_next;
    events <= events_next;
    access_valid <= access_valid_next;
    access_write <= access_write_next;
    access_address <= access_address_next;
  end

  // the counters and their registered events, brought out as ports
  logic [31:0] packets_q;
  logic [31:0] copies_q;
  logic [31:0] discards_q;
  logic [31:0] frees_q;
  logic [31:0] ingress_errors_q;
  logic [4:0]  count_events;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_read_data;

  khdr_top_registers u_registers (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .test_mode           (1'b0),
    .packet_event        (events[0]),
    .copy_event          (events[1]),
    .discard_event       (events[2]),
    .free_event          (events[3]),
    .ingress_error_event (events[4]),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data),
    .packets_q           (packets_q),
    .copies_q            (copies_q),
    .discards_q          (discards_q),
    .frees_q             (frees_q),
    .ingress_errors_q    (ingress_errors_q),
    .count_events        (count_events)
  );

  // From any state, every edge outside reset adds its registered event to each counter and nothing else, so
  // that a count is right however long the run.
  logic [4:0][31:0] counts;
  logic [4:0][31:0] counts_before;
  logic [4:0]       events_before;
  logic             counting_before;
  logic             started = 1'b0;

  assign counts = {ingress_errors_q, frees_q, discards_q, copies_q, packets_q};

  always_ff @(posedge clk) begin
    counts_before <= counts;
    events_before <= count_events;
    counting_before <= rst_n_sync;
    started <= 1'b1;
  end

  always_comb
    if (started && counting_before && !clk)
      for (int counter = 0; counter < 5; counter++)
        assert (counts[counter] == counts_before[counter] + 32'(events_before[counter]));

endmodule
