module khdr_part
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // header bus
  input  logic                      hb_valid,
  input  logic                      hb_first,
  input  logic                      hb_discard,
  input  logic [NEIGHBOR_WIDTH-1:0] hb_neighbor,
  input  logic [HANDLE_WIDTH-1:0]   hb_handle,
  input  logic [POINTER_WIDTH-1:0]  hb_pointer,
  input  logic [DATA_WIDTH-1:0]     hb_data,

  // copy queue credits
  output logic                      cr_valid,

  // decrements
  output logic                      cd_valid,
  output logic [HANDLE_WIDTH-1:0]   cd_handle,
  input  logic                      cd_credit,

  // count operations
  input  logic                      co_valid,
  input  logic                      co_set,
  input  logic [INDEX_WIDTH-1:0]    co_index,
  input  logic [AMOUNT_WIDTH-1:0]   co_amount,
  input  logic [POINTER_WIDTH-1:0]  co_pointer,
  input  logic [LENGTH_WIDTH-1:0]   co_length,
  output logic                      co_credit,

  // handle grants
  output logic                      hg_valid,
  output logic [INDEX_WIDTH-1:0]    hg_index,
  input  logic                      hg_credit,

  // frees
  output logic                      pf_valid,
  output logic [POINTER_WIDTH-1:0]  pf_pointer,
  output logic [LENGTH_WIDTH-1:0]   pf_length,
  input  logic                      pf_credit,

  // register ring
  input  logic                      ring_i_valid,
  input  logic [RING_WIDTH-1:0]     ring_i_data,
  output logic                      ring_o_valid,
  output logic [RING_WIDTH-1:0]     ring_o_data,

  // payload in
  input  logic                      pay_valid,
  output logic                      pay_ready,
  input  logic [DATA_WIDTH-1:0]     pay_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      pay_sop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      pay_eop,
  input  logic [EMPTY_WIDTH-1:0]    pay_empty,
  input  logic [EMPTY_WIDTH-1:0]    pay_offset,
  input  logic [POINTER_WIDTH-1:0]  pay_tag,

  // egress out
  output logic                      egr_valid,
  output logic [DATA_WIDTH-1:0]     egr_data,
  output logic                      egr_sop,
  output logic                      egr_eop,
  output logic [EMPTY_WIDTH-1:0]    egr_empty
);

  localparam int POSITION_WIDTH = $clog2(COPY_QUEUE_DEPTH);

  logic                      rst_n_sync;
  logic                      ring_rst_n_sync;
  logic                      init_done;

  logic                      lookup_valid;
  logic [NEIGHBOR_WIDTH-1:0] lookup_neighbor;
  logic [LABEL_WIDTH-1:0]    lookup_label;
  logic                      allocate;
  logic [SLOT_WIDTH-1:0]     allocated_slot;

  logic                      push_valid;
  logic                      push_discard;
  logic [SLOT_WIDTH-1:0]     push_slot;
  logic [HANDLE_WIDTH-1:0]   push_handle;
  logic [POINTER_WIDTH-1:0]  push_pointer;
  logic                      queue_occupied_next;
  logic                      queue_active;
  logic                      egress_clk;
  logic                      receive_active;
  logic                      receive_clk;

  logic                      write_valid;
  logic                      write_bank;
  logic [SLOT_WIDTH-1:0]     write_row;
  logic [DATA_WIDTH-1:0]     write_data;
  logic                      store_read_valid;
  logic                      store_read_bank;
  logic [SLOT_WIDTH-1:0]     store_read_row;
  logic [DATA_WIDTH-1:0]     store_read_data;

  logic                      read_valid;
  logic                      read_discard;
  logic [SLOT_WIDTH-1:0]     read_slot;
  logic [POSITION_WIDTH-1:0] read_position;
  logic                      read_take;
  logic                      read_ahead_valid;
  logic                      read_ahead_bank;
  logic                      pair_valid;
  logic                      pair_discard;
  logic [POINTER_WIDTH-1:0]  pair_pointer;
  logic [POSITION_WIDTH-1:0] pair_position;
  logic                      pair_take;
  logic                      sent_done;
  logic [POSITION_WIDTH-1:0] sent_position;
  logic                      discard_done;
  logic [POSITION_WIDTH-1:0] discard_position;
  logic                      mismatch_event;
  logic                      free_event;

  logic                      access_valid;
  logic                      access_write;
  logic [7:0]                access_address;
  logic [31:0]               access_write_data;
  logic                      access_done;
  logic                      access_error;
  logic [31:0]               access_read_data;
  logic                      label_request;
  logic                      label_write;
  logic [NEIGHBOR_WIDTH-1:0] label_neighbor;
  logic [LABEL_WIDTH-1:0]    label_write_data;
  logic                      label_done;
  logic [LABEL_WIDTH-1:0]    label_read_data;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // resets
  khdr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  khdr_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // header path
  khdr_clock_gate u_receive_clock_gate (
    .clk         (clk),
    .enable      (receive_active || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (receive_clk)
  );

  khdr_receive u_receive (
    .clk             (clk),
    .stage_clk       (receive_clk),
    .rst_n_sync      (rst_n_sync),
    .test_mode       (test_mode),
    .active          (receive_active),
    .hb_valid        (hb_valid),
    .hb_first        (hb_first),
    .hb_discard      (hb_discard),
    .hb_neighbor     (hb_neighbor),
    .hb_handle       (hb_handle),
    .hb_pointer      (hb_pointer),
    .hb_data         (hb_data),
    .lookup_valid    (lookup_valid),
    .lookup_neighbor (lookup_neighbor),
    .lookup_label    (lookup_label),
    .allocate        (allocate),
    .allocated_slot  (allocated_slot),
    .push_valid      (push_valid),
    .push_discard    (push_discard),
    .push_slot       (push_slot),
    .push_handle     (push_handle),
    .push_pointer    (push_pointer),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_data      (write_data)
  );

  khdr_label_table u_label_table (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .test_mode         (test_mode),
    .lookup_valid      (lookup_valid),
    .lookup_neighbor   (lookup_neighbor),
    .lookup_label      (lookup_label),
    .access_request    (label_request),
    .access_write      (label_write),
    .access_neighbor   (label_neighbor),
    .access_write_data (label_write_data),
    .access_done       (label_done),
    .access_read_data  (label_read_data)
  );

  // the write goes to the bank that the next header read does not use
  khdr_slot_allocator u_slot_allocator (
    .clk         (receive_clk),
    .rst_n_sync  (rst_n_sync),
    .allocate    (allocate),
    .avoid_valid (read_ahead_valid),
    .avoid_bank  (read_ahead_bank),
    .slot        (allocated_slot)
  );

  khdr_header_store u_header_store (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .write_valid (write_valid),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .read_valid  (store_read_valid),
    .read_bank   (store_read_bank),
    .read_row    (store_read_row),
    .read_data   (store_read_data)
  );

  // copies
  // egress_clk stops while the copy queue is empty and its credit links are
  // idle. Payload is accepted only while the queue holds a copy, so no input
  // can change the joiner while it is stopped. Gate enables take no port
  // directly, because a gate near the clock root has little latency to
  // meet the spine input delay with.
  khdr_clock_gate u_egress_clock_gate (
    .clk         (clk),
    .enable      (queue_active || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

  khdr_copy_queue u_copy_queue (
    .clk              (clk),
    .queue_clk        (egress_clk),
    .rst_n_sync       (rst_n_sync),
    .test_mode        (test_mode),
    .init_done        (init_done),
    .active           (queue_active),
    .push_valid       (push_valid),
    .push_discard     (push_discard),
    .push_slot        (push_slot),
    .push_handle      (push_handle),
    .push_pointer     (push_pointer),
    .occupied_next    (queue_occupied_next),
    .read_valid       (read_valid),
    .read_discard     (read_discard),
    .read_slot        (read_slot),
    .read_position    (read_position),
    .read_take        (read_take),
    .read_ahead_valid (read_ahead_valid),
    .read_ahead_bank  (read_ahead_bank),
    .pair_valid       (pair_valid),
    .pair_discard     (pair_discard),
    .pair_pointer     (pair_pointer),
    .pair_position    (pair_position),
    .pair_take        (pair_take),
    .sent_done        (sent_done),
    .sent_position    (sent_position),
    .discard_done     (discard_done),
    .discard_position (discard_position),
    .cr_valid         (cr_valid),
    .cd_valid         (cd_valid),
    .cd_handle        (cd_handle),
    .cd_credit        (cd_credit)
  );

  khdr_egress_joiner u_egress_joiner (
    .clk                 (egress_clk),
    .rst_n               (rst_n),
    .rst_n_sync          (rst_n_sync),
    .test_mode           (test_mode),
    .read_valid          (read_valid),
    .read_discard        (read_discard),
    .read_slot           (read_slot),
    .read_position       (read_position),
    .read_take           (read_take),
    .pair_valid          (pair_valid),
    .pair_discard        (pair_discard),
    .pair_pointer        (pair_pointer),
    .pair_position       (pair_position),
    .pair_take           (pair_take),
    .sent_done           (sent_done),
    .sent_position       (sent_position),
    .discard_done        (discard_done),
    .discard_position    (discard_position),
    .mismatch_event      (mismatch_event),
    .queue_occupied_next (queue_occupied_next),
    .write_valid         (write_valid),
    .write_bank          (write_bank),
    .store_read_valid    (store_read_valid),
    .store_read_bank     (store_read_bank),
    .store_read_row      (store_read_row),
    .store_read_data     (store_read_data),
    .pay_valid           (pay_valid),
    .pay_ready           (pay_ready),
    .pay_data            (pay_data),
    .pay_eop             (pay_eop),
    .pay_empty           (pay_empty),
    .pay_offset          (pay_offset),
    .pay_tag             (pay_tag),
    .egr_valid           (egr_valid),
    .egr_data            (egr_data),
    .egr_sop             (egr_sop),
    .egr_eop             (egr_eop),
    .egr_empty           (egr_empty)
  );

  // counts
  khdr_count_unit u_count_unit (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .test_mode  (test_mode),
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
    .free_event (free_event)
  );

  // register ring
  khdr_ring_station u_ring_station (
    .ring_clk          (ring_clk),
    .ring_rst_n_sync   (ring_rst_n_sync),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ring_i_valid      (ring_i_valid),
    .ring_i_data       (ring_i_data),
    .ring_o_valid      (ring_o_valid),
    .ring_o_data       (ring_o_data),
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  khdr_part_registers u_part_registers (
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .test_mode         (test_mode),
    .sent_event        (sent_done),
    .discard_event     (discard_done),
    .mismatch_event    (mismatch_event),
    .free_event        (free_event),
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
    .label_read_data   (label_read_data)
  );

endmodule
