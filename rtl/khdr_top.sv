module khdr_top
  import khdr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [ALL_SCAN_CHAINS-1:0]  scan_in,
  output logic [ALL_SCAN_CHAINS-1:0]  scan_out,

  // ingress
  input  logic                       ing_valid,
  output logic                       ing_ready,
  input  logic [1:0]                  ing_kind,
  input  logic [DATA_WIDTH-1:0]       ing_data,
  input  logic [PIPE_WIDTH-1:0]       ing_pipe,
  input  logic [NEIGHBOR_WIDTH-1:0]   ing_neighbor,
  input  logic                       ing_last,
  input  logic [POINTER_WIDTH-1:0]    ing_pointer,
  input  logic [LENGTH_WIDTH-1:0]     ing_length,

  // pipe 0
  input  logic                       pay0_valid,
  output logic                       pay0_ready,
  input  logic [DATA_WIDTH-1:0]       pay0_data,
  input  logic                       pay0_sop,
  input  logic                       pay0_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay0_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay0_offset,
  input  logic [POINTER_WIDTH-1:0]    pay0_tag,
  output logic                       egr0_valid,
  output logic [DATA_WIDTH-1:0]       egr0_data,
  output logic                       egr0_sop,
  output logic                       egr0_eop,
  output logic [EMPTY_WIDTH-1:0]      egr0_empty,

  // pipe 1
  input  logic                       pay1_valid,
  output logic                       pay1_ready,
  input  logic [DATA_WIDTH-1:0]       pay1_data,
  input  logic                       pay1_sop,
  input  logic                       pay1_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay1_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay1_offset,
  input  logic [POINTER_WIDTH-1:0]    pay1_tag,
  output logic                       egr1_valid,
  output logic [DATA_WIDTH-1:0]       egr1_data,
  output logic                       egr1_sop,
  output logic                       egr1_eop,
  output logic [EMPTY_WIDTH-1:0]      egr1_empty,

  // pipe 2
  input  logic                       pay2_valid,
  output logic                       pay2_ready,
  input  logic [DATA_WIDTH-1:0]       pay2_data,
  input  logic                       pay2_sop,
  input  logic                       pay2_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay2_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay2_offset,
  input  logic [POINTER_WIDTH-1:0]    pay2_tag,
  output logic                       egr2_valid,
  output logic [DATA_WIDTH-1:0]       egr2_data,
  output logic                       egr2_sop,
  output logic                       egr2_eop,
  output logic [EMPTY_WIDTH-1:0]      egr2_empty,

  // pipe 3
  input  logic                       pay3_valid,
  output logic                       pay3_ready,
  input  logic [DATA_WIDTH-1:0]       pay3_data,
  input  logic                       pay3_sop,
  input  logic                       pay3_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay3_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay3_offset,
  input  logic [POINTER_WIDTH-1:0]    pay3_tag,
  output logic                       egr3_valid,
  output logic [DATA_WIDTH-1:0]       egr3_data,
  output logic                       egr3_sop,
  output logic                       egr3_eop,
  output logic [EMPTY_WIDTH-1:0]      egr3_empty,

  // pipe 4
  input  logic                       pay4_valid,
  output logic                       pay4_ready,
  input  logic [DATA_WIDTH-1:0]       pay4_data,
  input  logic                       pay4_sop,
  input  logic                       pay4_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay4_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay4_offset,
  input  logic [POINTER_WIDTH-1:0]    pay4_tag,
  output logic                       egr4_valid,
  output logic [DATA_WIDTH-1:0]       egr4_data,
  output logic                       egr4_sop,
  output logic                       egr4_eop,
  output logic [EMPTY_WIDTH-1:0]      egr4_empty,

  // pipe 5
  input  logic                       pay5_valid,
  output logic                       pay5_ready,
  input  logic [DATA_WIDTH-1:0]       pay5_data,
  input  logic                       pay5_sop,
  input  logic                       pay5_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay5_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay5_offset,
  input  logic [POINTER_WIDTH-1:0]    pay5_tag,
  output logic                       egr5_valid,
  output logic [DATA_WIDTH-1:0]       egr5_data,
  output logic                       egr5_sop,
  output logic                       egr5_eop,
  output logic [EMPTY_WIDTH-1:0]      egr5_empty,

  // pipe 6
  input  logic                       pay6_valid,
  output logic                       pay6_ready,
  input  logic [DATA_WIDTH-1:0]       pay6_data,
  input  logic                       pay6_sop,
  input  logic                       pay6_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay6_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay6_offset,
  input  logic [POINTER_WIDTH-1:0]    pay6_tag,
  output logic                       egr6_valid,
  output logic [DATA_WIDTH-1:0]       egr6_data,
  output logic                       egr6_sop,
  output logic                       egr6_eop,
  output logic [EMPTY_WIDTH-1:0]      egr6_empty,

  // pipe 7
  input  logic                       pay7_valid,
  output logic                       pay7_ready,
  input  logic [DATA_WIDTH-1:0]       pay7_data,
  input  logic                       pay7_sop,
  input  logic                       pay7_eop,
  input  logic [EMPTY_WIDTH-1:0]      pay7_empty,
  input  logic [EMPTY_WIDTH-1:0]      pay7_offset,
  input  logic [POINTER_WIDTH-1:0]    pay7_tag,
  output logic                       egr7_valid,
  output logic [DATA_WIDTH-1:0]       egr7_data,
  output logic                       egr7_sop,
  output logic                       egr7_eop,
  output logic [EMPTY_WIDTH-1:0]      egr7_empty,

  // frees to the buffer manager
  output logic                       free_valid,
  input  logic                       free_ready,
  output logic [POINTER_WIDTH-1:0]    free_pointer,
  output logic [LENGTH_WIDTH-1:0]     free_length,

  // register ring
  input  logic                       ring_i_valid,
  input  logic [RING_WIDTH-1:0]       ring_i_data,
  output logic                       ring_o_valid,
  output logic [RING_WIDTH-1:0]       ring_o_data
);

  // reset synchronizers
  logic rst_n_sync;
  logic ring_rst_n_sync;

  khdr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  khdr_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  // top chains are stitched in layout
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // ingress
  logic                      handles_ready;
  logic                      head_valid;
  logic [1:0]                head_kind;
  logic [DATA_WIDTH-1:0]     head_data;
  logic [PIPE_WIDTH-1:0]     head_pipe;
  logic [NEIGHBOR_WIDTH-1:0] head_neighbor;
  logic                      head_last;
  logic [POINTER_WIDTH-1:0]  head_pointer;
  logic [LENGTH_WIDTH-1:0]   head_length;
  logic                      head_pop;
  logic                      ingress_error_event;

  khdr_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_sync    (rst_n_sync),
    .test_mode     (test_mode),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_kind      (ing_kind),
    .ing_data      (ing_data),
    .ing_pipe      (ing_pipe),
    .ing_neighbor  (ing_neighbor),
    .ing_last      (ing_last),
    .ing_pointer   (ing_pointer),
    .ing_length    (ing_length),
    .handles_ready (handles_ready),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_data     (head_data),
    .head_pipe     (head_pipe),
    .head_neighbor (head_neighbor),
    .head_last     (head_last),
    .head_pointer  (head_pointer),
    .head_length   (head_length),
    .head_pop      (head_pop),
    .error_event   (ingress_error_event)
  );

  // payload handles
  logic [NUM_PIPES-1:0]                  hg_valid;
  logic [NUM_PIPES-1:0][INDEX_WIDTH-1:0] hg_index;
  logic [NUM_PIPES-1:0]                  hg_credit;
  logic                                  handle_valid;
  logic [HANDLE_WIDTH-1:0]               handle;
  logic                                  handle_take;

  khdr_handle_grants u_handle_grants (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .test_mode     (test_mode),
    .hg_valid      (hg_valid),
    .hg_index      (hg_index),
    .hg_credit     (hg_credit),
    .handle_valid  (handle_valid),
    .handle        (handle),
    .handle_take   (handle_take),
    .handles_ready (handles_ready)
  );

  // copy sequencer
  logic [NUM_PIPES-1:0]      cr_valid;
  logic                      bus_load;
  logic [NUM_PIPES-1:0]      bus_select;
  logic                      bus_first;
  logic                      bus_discard;
  logic [NEIGHBOR_WIDTH-1:0] bus_neighbor;
  logic [HANDLE_WIDTH-1:0]   bus_handle;
  logic [POINTER_WIDTH-1:0]  bus_pointer;
  logic [DATA_WIDTH-1:0]     bus_data;
  logic                      set_valid;
  logic                      set_ready;
  logic [HANDLE_WIDTH-1:0]   set_handle;
  logic [AMOUNT_WIDTH-1:0]   set_copies;
  logic [POINTER_WIDTH-1:0]  set_pointer;
  logic [LENGTH_WIDTH-1:0]   set_length;
  logic                      packet_event;
  logic                      copy_event;
  logic                      discard_event;

  khdr_copy_sequencer u_copy_sequencer (
    .clk           (clk),
    .rst_n_sync    (rst_n_sync),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_data     (head_data),
    .head_pipe     (head_pipe),
    .head_neighbor (head_neighbor),
    .head_last     (head_last),
    .head_pointer  (head_pointer),
    .head_length   (head_length),
    .head_pop      (head_pop),
    .handle_valid  (handle_valid),
    .handle        (handle),
    .handle_take   (handle_take),
    .cr_valid      (cr_valid),
    .bus_load      (bus_load),
    .bus_select    (bus_select),
    .bus_first     (bus_first),
    .bus_discard   (bus_discard),
    .bus_neighbor  (bus_neighbor),
    .bus_handle    (bus_handle),
    .bus_pointer   (bus_pointer),
    .bus_data      (bus_data),
    .set_valid     (set_valid),
    .set_ready     (set_ready),
    .set_handle    (set_handle),
    .set_copies    (set_copies),
    .set_pointer   (set_pointer),
    .set_length    (set_length),
    .packet_event  (packet_event),
    .copy_event    (copy_event),
    .discard_event (discard_event)
  );

  // header bus
  logic [NUM_PIPES-1:0]                     hb_valid;
  logic [NUM_PIPES-1:0]                     hb_first;
  logic [NUM_PIPES-1:0]                     hb_discard;
  logic [NUM_PIPES-1:0][NEIGHBOR_WIDTH-1:0] hb_neighbor;
  logic [NUM_PIPES-1:0][HANDLE_WIDTH-1:0]   hb_handle;
  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0]  hb_pointer;
  logic [NUM_PIPES-1:0][DATA_WIDTH-1:0]     hb_data;

  khdr_header_bus u_header_bus (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .test_mode   (test_mode),
    .load        (bus_load),
    .select      (bus_select),
    .first       (bus_first),
    .discard     (bus_discard),
    .neighbor    (bus_neighbor),
    .handle      (bus_handle),
    .pointer     (bus_pointer),
    .data        (bus_data),
    .hb_valid    (hb_valid),
    .hb_first    (hb_first),
    .hb_discard  (hb_discard),
    .hb_neighbor (hb_neighbor),
    .hb_handle   (hb_handle),
    .hb_pointer  (hb_pointer),
    .hb_data     (hb_data)
  );

  // count router
  logic [NUM_PIPES-1:0]                     cd_valid;
  logic [NUM_PIPES-1:0][HANDLE_WIDTH-1:0]   cd_handle;
  logic [NUM_PIPES-1:0]                     cd_credit;
  logic [NUM_PIPES-1:0]                     co_valid;
  logic [NUM_PIPES-1:0]                     co_set;
  logic [NUM_PIPES-1:0][INDEX_WIDTH-1:0]    co_index;
  logic [NUM_PIPES-1:0][AMOUNT_WIDTH-1:0]   co_amount;
  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0]  co_pointer;
  logic [NUM_PIPES-1:0][LENGTH_WIDTH-1:0]   co_length;
  logic [NUM_PIPES-1:0]                     co_credit;

  khdr_count_router u_count_router (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .test_mode   (test_mode),
    .set_valid   (set_valid),
    .set_ready   (set_ready),
    .set_handle  (set_handle),
    .set_copies  (set_copies),
    .set_pointer (set_pointer),
    .set_length  (set_length),
    .cd_valid    (cd_valid),
    .cd_handle   (cd_handle),
    .cd_credit   (cd_credit),
    .co_valid    (co_valid),
    .co_set      (co_set),
    .co_index    (co_index),
    .co_amount   (co_amount),
    .co_pointer  (co_pointer),
    .co_length   (co_length),
    .co_credit   (co_credit)
  );

  // free merge
  logic [NUM_PIPES-1:0]                    pf_valid;
  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0] pf_pointer;
  logic [NUM_PIPES-1:0][LENGTH_WIDTH-1:0]  pf_length;
  logic [NUM_PIPES-1:0]                    pf_credit;
  logic                                    free_event;

  khdr_free_merge u_free_merge (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .test_mode    (test_mode),
    .pf_valid     (pf_valid),
    .pf_pointer   (pf_pointer),
    .pf_length    (pf_length),
    .pf_credit    (pf_credit),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_pointer (free_pointer),
    .free_length  (free_length),
    .free_event   (free_event)
  );

  // top station and its registers
  logic [NUM_PIPES:0]                 ring_valid;
  logic [NUM_PIPES:0][RING_WIDTH-1:0] ring_data;
  logic                               access_valid;
  logic                               access_write;
  logic [7:0]                         access_address;
  logic                               access_done;
  logic                               access_error;
  logic [31:0]                        access_read_data;

  khdr_ring_station u_ring_station (
    .ring_clk          (ring_clk),
    .ring_rst_n_sync   (ring_rst_n_sync),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ring_i_valid      (ring_i_valid),
    .ring_i_data       (ring_i_data),
    .ring_o_valid      (ring_valid[0]),
    .ring_o_data       (ring_data[0]),
    .clk               (clk),
    .rst_n_sync        (rst_n_sync),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  khdr_top_registers u_top_registers (
    .clk                 (clk),
    .rst_n_sync          (rst_n_sync),
    .test_mode           (test_mode),
    .packet_event        (packet_event),
    .copy_event          (copy_event),
    .discard_event       (discard_event),
    .free_event          (free_event),
    .ingress_error_event (ingress_error_event),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_read_data    (access_read_data)
  );

  assign ring_o_valid = ring_valid[NUM_PIPES];
  assign ring_o_data = ring_data[NUM_PIPES];

  // The payload lines pass to a partition only while its registered ready is high,
  // which is the only time it takes a beat, so random data on an idle pipe stops at
  // the port buffers (Koyukuk-HDR design review, R24).
  logic [NUM_PIPES-1:0][DATA_WIDTH-1:0]    pay_data;
  logic [NUM_PIPES-1:0]                    pay_sop;
  logic [NUM_PIPES-1:0]                    pay_eop;
  logic [NUM_PIPES-1:0][EMPTY_WIDTH-1:0]   pay_empty;
  logic [NUM_PIPES-1:0][EMPTY_WIDTH-1:0]   pay_offset;
  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0] pay_tag;

  khdr_payload_gate u_pay_gate0 (
    .ready        (pay0_ready),
    .data         (pay0_data),
    .sop          (pay0_sop),
    .eop          (pay0_eop),
    .empty        (pay0_empty),
    .offset       (pay0_offset),
    .tag          (pay0_tag),
    .gated_data   (pay_data[0]),
    .gated_sop    (pay_sop[0]),
    .gated_eop    (pay_eop[0]),
    .gated_empty  (pay_empty[0]),
    .gated_offset (pay_offset[0]),
    .gated_tag    (pay_tag[0])
  );

  khdr_payload_gate u_pay_gate1 (
    .ready        (pay1_ready),
    .data         (pay1_data),
    .sop          (pay1_sop),
    .eop          (pay1_eop),
    .empty        (pay1_empty),
    .offset       (pay1_offset),
    .tag          (pay1_tag),
    .gated_data   (pay_data[1]),
    .gated_sop    (pay_sop[1]),
    .gated_eop    (pay_eop[1]),
    .gated_empty  (pay_empty[1]),
    .gated_offset (pay_offset[1]),
    .gated_tag    (pay_tag[1])
  );

  khdr_payload_gate u_pay_gate2 (
    .ready        (pay2_ready),
    .data         (pay2_data),
    .sop          (pay2_sop),
    .eop          (pay2_eop),
    .empty        (pay2_empty),
    .offset       (pay2_offset),
    .tag          (pay2_tag),
    .gated_data   (pay_data[2]),
    .gated_sop    (pay_sop[2]),
    .gated_eop    (pay_eop[2]),
    .gated_empty  (pay_empty[2]),
    .gated_offset (pay_offset[2]),
    .gated_tag    (pay_tag[2])
  );

  khdr_payload_gate u_pay_gate3 (
    .ready        (pay3_ready),
    .data         (pay3_data),
    .sop          (pay3_sop),
    .eop          (pay3_eop),
    .empty        (pay3_empty),
    .offset       (pay3_offset),
    .tag          (pay3_tag),
    .gated_data   (pay_data[3]),
    .gated_sop    (pay_sop[3]),
    .gated_eop    (pay_eop[3]),
    .gated_empty  (pay_empty[3]),
    .gated_offset (pay_offset[3]),
    .gated_tag    (pay_tag[3])
  );

  khdr_payload_gate u_pay_gate4 (
    .ready        (pay4_ready),
    .data         (pay4_data),
    .sop          (pay4_sop),
    .eop          (pay4_eop),
    .empty        (pay4_empty),
    .offset       (pay4_offset),
    .tag          (pay4_tag),
    .gated_data   (pay_data[4]),
    .gated_sop    (pay_sop[4]),
    .gated_eop    (pay_eop[4]),
    .gated_empty  (pay_empty[4]),
    .gated_offset (pay_offset[4]),
    .gated_tag    (pay_tag[4])
  );

  khdr_payload_gate u_pay_gate5 (
    .ready        (pay5_ready),
    .data         (pay5_data),
    .sop          (pay5_sop),
    .eop          (pay5_eop),
    .empty        (pay5_empty),
    .offset       (pay5_offset),
    .tag          (pay5_tag),
    .gated_data   (pay_data[5]),
    .gated_sop    (pay_sop[5]),
    .gated_eop    (pay_eop[5]),
    .gated_empty  (pay_empty[5]),
    .gated_offset (pay_offset[5]),
    .gated_tag    (pay_tag[5])
  );

  khdr_payload_gate u_pay_gate6 (
    .ready        (pay6_ready),
    .data         (pay6_data),
    .sop          (pay6_sop),
    .eop          (pay6_eop),
    .empty        (pay6_empty),
    .offset       (pay6_offset),
    .tag          (pay6_tag),
    .gated_data   (pay_data[6]),
    .gated_sop    (pay_sop[6]),
    .gated_eop    (pay_eop[6]),
    .gated_empty  (pay_empty[6]),
    .gated_offset (pay_offset[6]),
    .gated_tag    (pay_tag[6])
  );

  khdr_payload_gate u_pay_gate7 (
    .ready        (pay7_ready),
    .data         (pay7_data),
    .sop          (pay7_sop),
    .eop          (pay7_eop),
    .empty        (pay7_empty),
    .offset       (pay7_offset),
    .tag          (pay7_tag),
    .gated_data   (pay_data[7]),
    .gated_sop    (pay_sop[7]),
    .gated_eop    (pay_eop[7]),
    .gated_empty  (pay_empty[7]),
    .gated_offset (pay_offset[7]),
    .gated_tag    (pay_tag[7])
  );

  // partitions, ring in pipe order
  khdr_part u_part0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 0 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[0]),
    .hb_first     (hb_first[0]),
    .hb_discard   (hb_discard[0]),
    .hb_neighbor  (hb_neighbor[0]),
    .hb_handle    (hb_handle[0]),
    .hb_pointer   (hb_pointer[0]),
    .hb_data      (hb_data[0]),
    .cr_valid     (cr_valid[0]),
    .cd_valid     (cd_valid[0]),
    .cd_handle    (cd_handle[0]),
    .cd_credit    (cd_credit[0]),
    .co_valid     (co_valid[0]),
    .co_set       (co_set[0]),
    .co_index     (co_index[0]),
    .co_amount    (co_amount[0]),
    .co_pointer   (co_pointer[0]),
    .co_length    (co_length[0]),
    .co_credit    (co_credit[0]),
    .hg_valid     (hg_valid[0]),
    .hg_index     (hg_index[0]),
    .hg_credit    (hg_credit[0]),
    .pf_valid     (pf_valid[0]),
    .pf_pointer   (pf_pointer[0]),
    .pf_length    (pf_length[0]),
    .pf_credit    (pf_credit[0]),
    .ring_i_valid (ring_valid[0]),
    .ring_i_data  (ring_data[0]),
    .ring_o_valid (ring_valid[1]),
    .ring_o_data  (ring_data[1]),
    .pay_valid    (pay0_valid),
    .pay_ready    (pay0_ready),
    .pay_data     (pay_data[0]),
    .pay_sop      (pay_sop[0]),
    .pay_eop      (pay_eop[0]),
    .pay_empty    (pay_empty[0]),
    .pay_offset   (pay_offset[0]),
    .pay_tag      (pay_tag[0]),
    .egr_valid    (egr0_valid),
    .egr_data     (egr0_data),
    .egr_sop      (egr0_sop),
    .egr_eop      (egr0_eop),
    .egr_empty    (egr0_empty)
  );

  khdr_part u_part1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 1 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[1]),
    .hb_first     (hb_first[1]),
    .hb_discard   (hb_discard[1]),
    .hb_neighbor  (hb_neighbor[1]),
    .hb_handle    (hb_handle[1]),
    .hb_pointer   (hb_pointer[1]),
    .hb_data      (hb_data[1]),
    .cr_valid     (cr_valid[1]),
    .cd_valid     (cd_valid[1]),
    .cd_handle    (cd_handle[1]),
    .cd_credit    (cd_credit[1]),
    .co_valid     (co_valid[1]),
    .co_set       (co_set[1]),
    .co_index     (co_index[1]),
    .co_amount    (co_amount[1]),
    .co_pointer   (co_pointer[1]),
    .co_length    (co_length[1]),
    .co_credit    (co_credit[1]),
    .hg_valid     (hg_valid[1]),
    .hg_index     (hg_index[1]),
    .hg_credit    (hg_credit[1]),
    .pf_valid     (pf_valid[1]),
    .pf_pointer   (pf_pointer[1]),
    .pf_length    (pf_length[1]),
    .pf_credit    (pf_credit[1]),
    .ring_i_valid (ring_valid[1]),
    .ring_i_data  (ring_data[1]),
    .ring_o_valid (ring_valid[2]),
    .ring_o_data  (ring_data[2]),
    .pay_valid    (pay1_valid),
    .pay_ready    (pay1_ready),
    .pay_data     (pay_data[1]),
    .pay_sop      (pay_sop[1]),
    .pay_eop      (pay_eop[1]),
    .pay_empty    (pay_empty[1]),
    .pay_offset   (pay_offset[1]),
    .pay_tag      (pay_tag[1]),
    .egr_valid    (egr1_valid),
    .egr_data     (egr1_data),
    .egr_sop      (egr1_sop),
    .egr_eop      (egr1_eop),
    .egr_empty    (egr1_empty)
  );

  khdr_part u_part2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 2 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[2]),
    .hb_first     (hb_first[2]),
    .hb_discard   (hb_discard[2]),
    .hb_neighbor  (hb_neighbor[2]),
    .hb_handle    (hb_handle[2]),
    .hb_pointer   (hb_pointer[2]),
    .hb_data      (hb_data[2]),
    .cr_valid     (cr_valid[2]),
    .cd_valid     (cd_valid[2]),
    .cd_handle    (cd_handle[2]),
    .cd_credit    (cd_credit[2]),
    .co_valid     (co_valid[2]),
    .co_set       (co_set[2]),
    .co_index     (co_index[2]),
    .co_amount    (co_amount[2]),
    .co_pointer   (co_pointer[2]),
    .co_length    (co_length[2]),
    .co_credit    (co_credit[2]),
    .hg_valid     (hg_valid[2]),
    .hg_index     (hg_index[2]),
    .hg_credit    (hg_credit[2]),
    .pf_valid     (pf_valid[2]),
    .pf_pointer   (pf_pointer[2]),
    .pf_length    (pf_length[2]),
    .pf_credit    (pf_credit[2]),
    .ring_i_valid (ring_valid[2]),
    .ring_i_data  (ring_data[2]),
    .ring_o_valid (ring_valid[3]),
    .ring_o_data  (ring_data[3]),
    .pay_valid    (pay2_valid),
    .pay_ready    (pay2_ready),
    .pay_data     (pay_data[2]),
    .pay_sop      (pay_sop[2]),
    .pay_eop      (pay_eop[2]),
    .pay_empty    (pay_empty[2]),
    .pay_offset   (pay_offset[2]),
    .pay_tag      (pay_tag[2]),
    .egr_valid    (egr2_valid),
    .egr_data     (egr2_data),
    .egr_sop      (egr2_sop),
    .egr_eop      (egr2_eop),
    .egr_empty    (egr2_empty)
  );

  khdr_part u_part3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 3 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[3]),
    .hb_first     (hb_first[3]),
    .hb_discard   (hb_discard[3]),
    .hb_neighbor  (hb_neighbor[3]),
    .hb_handle    (hb_handle[3]),
    .hb_pointer   (hb_pointer[3]),
    .hb_data      (hb_data[3]),
    .cr_valid     (cr_valid[3]),
    .cd_valid     (cd_valid[3]),
    .cd_handle    (cd_handle[3]),
    .cd_credit    (cd_credit[3]),
    .co_valid     (co_valid[3]),
    .co_set       (co_set[3]),
    .co_index     (co_index[3]),
    .co_amount    (co_amount[3]),
    .co_pointer   (co_pointer[3]),
    .co_length    (co_length[3]),
    .co_credit    (co_credit[3]),
    .hg_valid     (hg_valid[3]),
    .hg_index     (hg_index[3]),
    .hg_credit    (hg_credit[3]),
    .pf_valid     (pf_valid[3]),
    .pf_pointer   (pf_pointer[3]),
    .pf_length    (pf_length[3]),
    .pf_credit    (pf_credit[3]),
    .ring_i_valid (ring_valid[3]),
    .ring_i_data  (ring_data[3]),
    .ring_o_valid (ring_valid[4]),
    .ring_o_data  (ring_data[4]),
    .pay_valid    (pay3_valid),
    .pay_ready    (pay3_ready),
    .pay_data     (pay_data[3]),
    .pay_sop      (pay_sop[3]),
    .pay_eop      (pay_eop[3]),
    .pay_empty    (pay_empty[3]),
    .pay_offset   (pay_offset[3]),
    .pay_tag      (pay_tag[3]),
    .egr_valid    (egr3_valid),
    .egr_data     (egr3_data),
    .egr_sop      (egr3_sop),
    .egr_eop      (egr3_eop),
    .egr_empty    (egr3_empty)
  );

  khdr_part u_part4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 4 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 4 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[4]),
    .hb_first     (hb_first[4]),
    .hb_discard   (hb_discard[4]),
    .hb_neighbor  (hb_neighbor[4]),
    .hb_handle    (hb_handle[4]),
    .hb_pointer   (hb_pointer[4]),
    .hb_data      (hb_data[4]),
    .cr_valid     (cr_valid[4]),
    .cd_valid     (cd_valid[4]),
    .cd_handle    (cd_handle[4]),
    .cd_credit    (cd_credit[4]),
    .co_valid     (co_valid[4]),
    .co_set       (co_set[4]),
    .co_index     (co_index[4]),
    .co_amount    (co_amount[4]),
    .co_pointer   (co_pointer[4]),
    .co_length    (co_length[4]),
    .co_credit    (co_credit[4]),
    .hg_valid     (hg_valid[4]),
    .hg_index     (hg_index[4]),
    .hg_credit    (hg_credit[4]),
    .pf_valid     (pf_valid[4]),
    .pf_pointer   (pf_pointer[4]),
    .pf_length    (pf_length[4]),
    .pf_credit    (pf_credit[4]),
    .ring_i_valid (ring_valid[4]),
    .ring_i_data  (ring_data[4]),
    .ring_o_valid (ring_valid[5]),
    .ring_o_data  (ring_data[5]),
    .pay_valid    (pay4_valid),
    .pay_ready    (pay4_ready),
    .pay_data     (pay_data[4]),
    .pay_sop      (pay_sop[4]),
    .pay_eop      (pay_eop[4]),
    .pay_empty    (pay_empty[4]),
    .pay_offset   (pay_offset[4]),
    .pay_tag      (pay_tag[4]),
    .egr_valid    (egr4_valid),
    .egr_data     (egr4_data),
    .egr_sop      (egr4_sop),
    .egr_eop      (egr4_eop),
    .egr_empty    (egr4_empty)
  );

  khdr_part u_part5 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 5 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 5 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[5]),
    .hb_first     (hb_first[5]),
    .hb_discard   (hb_discard[5]),
    .hb_neighbor  (hb_neighbor[5]),
    .hb_handle    (hb_handle[5]),
    .hb_pointer   (hb_pointer[5]),
    .hb_data      (hb_data[5]),
    .cr_valid     (cr_valid[5]),
    .cd_valid     (cd_valid[5]),
    .cd_handle    (cd_handle[5]),
    .cd_credit    (cd_credit[5]),
    .co_valid     (co_valid[5]),
    .co_set       (co_set[5]),
    .co_index     (co_index[5]),
    .co_amount    (co_amount[5]),
    .co_pointer   (co_pointer[5]),
    .co_length    (co_length[5]),
    .co_credit    (co_credit[5]),
    .hg_valid     (hg_valid[5]),
    .hg_index     (hg_index[5]),
    .hg_credit    (hg_credit[5]),
    .pf_valid     (pf_valid[5]),
    .pf_pointer   (pf_pointer[5]),
    .pf_length    (pf_length[5]),
    .pf_credit    (pf_credit[5]),
    .ring_i_valid (ring_valid[5]),
    .ring_i_data  (ring_data[5]),
    .ring_o_valid (ring_valid[6]),
    .ring_o_data  (ring_data[6]),
    .pay_valid    (pay5_valid),
    .pay_ready    (pay5_ready),
    .pay_data     (pay_data[5]),
    .pay_sop      (pay_sop[5]),
    .pay_eop      (pay_eop[5]),
    .pay_empty    (pay_empty[5]),
    .pay_offset   (pay_offset[5]),
    .pay_tag      (pay_tag[5]),
    .egr_valid    (egr5_valid),
    .egr_data     (egr5_data),
    .egr_sop      (egr5_sop),
    .egr_eop      (egr5_eop),
    .egr_empty    (egr5_empty)
  );

  khdr_part u_part6 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 6 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 6 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[6]),
    .hb_first     (hb_first[6]),
    .hb_discard   (hb_discard[6]),
    .hb_neighbor  (hb_neighbor[6]),
    .hb_handle    (hb_handle[6]),
    .hb_pointer   (hb_pointer[6]),
    .hb_data      (hb_data[6]),
    .cr_valid     (cr_valid[6]),
    .cd_valid     (cd_valid[6]),
    .cd_handle    (cd_handle[6]),
    .cd_credit    (cd_credit[6]),
    .co_valid     (co_valid[6]),
    .co_set       (co_set[6]),
    .co_index     (co_index[6]),
    .co_amount    (co_amount[6]),
    .co_pointer   (co_pointer[6]),
    .co_length    (co_length[6]),
    .co_credit    (co_credit[6]),
    .hg_valid     (hg_valid[6]),
    .hg_index     (hg_index[6]),
    .hg_credit    (hg_credit[6]),
    .pf_valid     (pf_valid[6]),
    .pf_pointer   (pf_pointer[6]),
    .pf_length    (pf_length[6]),
    .pf_credit    (pf_credit[6]),
    .ring_i_valid (ring_valid[6]),
    .ring_i_data  (ring_data[6]),
    .ring_o_valid (ring_valid[7]),
    .ring_o_data  (ring_data[7]),
    .pay_valid    (pay6_valid),
    .pay_ready    (pay6_ready),
    .pay_data     (pay_data[6]),
    .pay_sop      (pay_sop[6]),
    .pay_eop      (pay_eop[6]),
    .pay_empty    (pay_empty[6]),
    .pay_offset   (pay_offset[6]),
    .pay_tag      (pay_tag[6]),
    .egr_valid    (egr6_valid),
    .egr_data     (egr6_data),
    .egr_sop      (egr6_sop),
    .egr_eop      (egr6_eop),
    .egr_empty    (egr6_empty)
  );

  khdr_part u_part7 (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 7 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 7 * PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .hb_valid     (hb_valid[7]),
    .hb_first     (hb_first[7]),
    .hb_discard   (hb_discard[7]),
    .hb_neighbor  (hb_neighbor[7]),
    .hb_handle    (hb_handle[7]),
    .hb_pointer   (hb_pointer[7]),
    .hb_data      (hb_data[7]),
    .cr_valid     (cr_valid[7]),
    .cd_valid     (cd_valid[7]),
    .cd_handle    (cd_handle[7]),
    .cd_credit    (cd_credit[7]),
    .co_valid     (co_valid[7]),
    .co_set       (co_set[7]),
    .co_index     (co_index[7]),
    .co_amount    (co_amount[7]),
    .co_pointer   (co_pointer[7]),
    .co_length    (co_length[7]),
    .co_credit    (co_credit[7]),
    .hg_valid     (hg_valid[7]),
    .hg_index     (hg_index[7]),
    .hg_credit    (hg_credit[7]),
    .pf_valid     (pf_valid[7]),
    .pf_pointer   (pf_pointer[7]),
    .pf_length    (pf_length[7]),
    .pf_credit    (pf_credit[7]),
    .ring_i_valid (ring_valid[7]),
    .ring_i_data  (ring_data[7]),
    .ring_o_valid (ring_valid[8]),
    .ring_o_data  (ring_data[8]),
    .pay_valid    (pay7_valid),
    .pay_ready    (pay7_ready),
    .pay_data     (pay_data[7]),
    .pay_sop      (pay_sop[7]),
    .pay_eop      (pay_eop[7]),
    .pay_empty    (pay_empty[7]),
    .pay_offset   (pay_offset[7]),
    .pay_tag      (pay_tag[7]),
    .egr_valid    (egr7_valid),
    .egr_data     (egr7_data),
    .egr_sop      (egr7_sop),
    .egr_eop      (egr7_eop),
    .egr_empty    (egr7_empty)
  );

endmodule
