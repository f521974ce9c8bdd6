module khdr_part_counters_check
  import khdr_pkg::*;
(
  input logic                   clk,
  input logic                   reset_next,
  input logic [3:0]             events_next,
  input logic                   access_valid_next,
  input logic                   access_write_next,
  input logic [7:0]             access_address_next,
  input logic [31:0]            access_write_data_next,
  input logic                   label_done_next,
  input logic [LABEL_WIDTH-1:0] label_read_data_next
);

  logic                   rst_n_sync;
  logic [3:0]             events;
  logic                   access_valid;
  logic                   access_write;
  logic [7:0]             access_address;
  logic [31:0]            access_write_data;
  logic                   label_done;
  logic [LABEL_WIDTH-1:0] label_read_data;

  always_ff @(posedge clk) begin
    rst_n_sync <= !reset_next;
    events <= events_next;
    access_valid <= access_valid_next;
    access_write <= access_write_next;
    access_address <= access_address_next;
    access_write_data <= access_write_data_next;
    label_done <= label_done_next;
    label_read_data <= label_read_data_next;
  end

  // counters brought out as ports
  logic [31:0]               sent_count;
  logic [31:0]               discarded_count;
  logic [31:0]               mismatch_count;
  logic [31:0]               free_count;
  logic                      access_done;
  logic                      access_error;
  logic [31:0]               access_read_data;
  logic                      label_request;
  logic                      label_write;
  logic [NEIGHBOR_WIDTH-1:0] label_neighbor;
  logic [LABEL_WIDTH-1:0]    label_write_data;

  khdr_part_registers u_part_registers (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .test_mode         (1'b0),
    .sent_event        (events[0]),
    .discard_event     (events[1]),
    .mismatch_event    (events[2]),
    .free_event        (events[3]),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .label_request     (label_request),
    .label_write       (label_write),
    .label_neighbor    (label_neighbor),
    .label_write_data  (label_write_data),
    .label_done        (label_done),
    .label_read_data   (label_read_data),
    .sent_count        (sent_count),
    .discarded_count   (discarded_count),
    .mismatch_count    (mismatch_count),
    .free_count        (free_count)
  );

  // every edge outside reset adds each counter's own event and nothing else, from any start state, because
  // the high bits change only after more events than a testbench run gives
  logic [3:0][31:0] counts;
  logic [3:0][31:0] counts_before;
  logic [3:0]       events_before;
  logic             counting_before;
  logic             started = 1'b0;

  assign counts = {free_count, mismatch_count, discarded_count, sent_count};

  always_ff @(posedge clk) begin
    counts_before <= counts;
    events_before <= events;
    counting_before <= rst_n_sync;
    started <= 1'b1;
  end

  always_comb
    if (started && counting_before && !clk)
      for (int counter = 0; counter < 4; counter++)
        assert (counts[counter] == counts_before[counter] + 32'(events_before[counter]));

endmodule
