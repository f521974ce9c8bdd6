module latency_tb;

  import khdr_pkg::*;

  localparam int PACKETS_PER_PHASE = 32;
  localparam int FREE_GAP = 4;
  localparam int DRAIN_LIMIT = 4000;

  typedef enum int {BUS_FREE, BUS_BUSY} phase_t;

  string phase_name [2] = '{"bus free", "bus busy"};

  typedef struct {
    logic [1:0]                kind;
    logic [DATA_WIDTH-1:0]     data;
    logic [PIPE_WIDTH-1:0]     pipe;
    logic [NEIGHBOR_WIDTH-1:0] neighbor;
    logic                      last;
    logic [POINTER_WIDTH-1:0]  pointer;
    int                        gap;
  } item_t;

  typedef struct {
    int     accepted;
    phase_t phase;
  } copy_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // 1.06 GHz core, 100 MHz ring
  always #0.4715 clk = !clk;
  always #5 ring_clk = !ring_clk;

  logic                      ing_valid = 1'b0;
  logic                      ing_ready;
  logic [1:0]                ing_kind = '0;
  logic [DATA_WIDTH-1:0]     ing_data = '0;
  logic [PIPE_WIDTH-1:0]     ing_pipe = '0;
  logic [NEIGHBOR_WIDTH-1:0] ing_neighbor = '0;
  logic                      ing_last = 1'b0;
  logic [POINTER_WIDTH-1:0]  ing_pointer = '0;
  logic [LENGTH_WIDTH-1:0]   ing_length = LENGTH_WIDTH'(BEAT_BYTES);

  logic [NUM_PIPES-1:0]                    pay_valid = '0;
  logic [NUM_PIPES-1:0]                    pay_ready;
  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0] pay_tag = '0;
  logic [NUM_PIPES-1:0]                    egr_valid;

  logic                     free_valid;
  logic [POINTER_WIDTH-1:0] free_pointer;
  logic [LENGTH_WIDTH-1:0]  free_length;
  logic                     ring_o_valid;
  logic [RING_WIDTH-1:0]    ring_o_data;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  // every payload is one full beat
`define PIPE_PORTS(n) \
    .pay``n``_valid  (pay_valid[n]), \
    .pay``n``_ready  (pay_ready[n]), \
    .pay``n``_data   ({DATA_WIDTH{1'b0}}), \
    .pay``n``_sop    (1'b1), \
    .pay``n``_eop    (1'b1), \
    .pay``n``_empty  ({EMPTY_WIDTH{1'b0}}), \
    .pay``n``_offset ({EMPTY_WIDTH{1'b0}}), \
    .pay``n``_tag    (pay_tag[n]), \
    .egr``n``_valid  (egr_valid[n]), \
    .egr``n``_data   (), \
    .egr``n``_sop    (), \
    .egr``n``_eop    (), \
    .egr``n``_empty  (),

  khdr_top u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ({ALL_SCAN_CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_kind     (ing_kind),
    .ing_data     (ing_data),
    .ing_pipe     (ing_pipe),
    .ing_neighbor (ing_neighbor),
    .ing_last     (ing_last),
    .ing_pointer  (ing_pointer),
    .ing_length   (ing_length),
    `PIPE_PORTS(0)
    `PIPE_PORTS(1)
    `PIPE_PORTS(2)
    `PIPE_PORTS(3)
    `PIPE_PORTS(4)
    `PIPE_PORTS(5)
    `PIPE_PORTS(6)
    `PIPE_PORTS(7)
    .free_valid   (free_valid),
    .free_ready   (1'b1),
    .free_pointer (free_pointer),
    .free_length  (free_length),
    .ring_i_valid (1'b0),
    .ring_i_data  ({RING_WIDTH{1'b0}}),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data)
  );

`undef PIPE_PORTS

  // header store writes of each partition
  logic [NUM_PIPES-1:0]                 store_write;
  logic [NUM_PIPES-1:0]                 store_beat;
  logic [NUM_PIPES-1:0][SLOT_WIDTH-1:0] store_slot;

`define WATCH_STORE(n) \
  assign store_write[n] = u_dut.u_part``n``.u_header_store.write_valid; \
  assign store_beat[n] = u_dut.u_part``n``.u_header_store.write_row[0]; \
  assign store_slot[n] = {u_dut.u_part``n``.u_header_store.write_row[SLOT_WIDTH-1:1], \
                          u_dut.u_part``n``.u_header_store.write_bank};

  `WATCH_STORE(0)
  `WATCH_STORE(1)
  `WATCH_STORE(2)
  `WATCH_STORE(3)
  `WATCH_STORE(4)
  `WATCH_STORE(5)
  `WATCH_STORE(6)
  `WATCH_STORE(7)

`undef WATCH_STORE

  // a copy at the sequencer's head that may not start
  logic sequencer_copy_waiting;
  logic sequencer_has_credit;
  logic sequencer_set_blocked;

  assign sequencer_copy_waiting = u_dut.u_copy_sequencer.head_valid
                                && u_dut.u_copy_sequencer.head_kind == KIND_COPY
                                && !u_dut.u_copy_sequencer.second_cycle_q
                                && !u_dut.u_copy_sequencer.copy_start;
  assign sequencer_has_credit = |(u_dut.u_copy_sequencer.credit_available & u_dut.u_copy_sequencer.pipe_select);
  assign sequencer_set_blocked = u_dut.u_copy_sequencer.head_last && u_dut.u_copy_sequencer.set_valid_q;

  int     limit;
  int     cycle = 0;
  int     errors = 0;
  phase_t phase = BUS_FREE;

  item_t  items [$];
  int     gap_left = 0;
  logic [DATA_WIDTH-1:0] remaining = '0;

  copy_t  pending [NUM_PIPES][$];
  logic [POINTER_WIDTH-1:0] payloads [NUM_PIPES][$];
  int     beat0_cycle [NUM_PIPES];
  logic [SLOT_WIDTH-1:0] beat0_slot [NUM_PIPES];
  bit     beat0_seen [NUM_PIPES];

  int     measured [2];
  int     discarded [2];
  int     worst [2][NUM_PIPES];
  int     credit_waits [2];
  int     set_waits [2];
  int     sequencer_waits [2];
  int     histogram [2][int];

  function automatic void fail(string reason);
    $error("%s", reason);
    errors++;
  endfunction

  // acceptance, payload handshakes and header writes, all sampled before the edge takes effect
  always @(posedge clk) begin
    cycle++;

    if (ing_valid && ing_ready) begin
      if (ing_kind == KIND_BEAT1) begin
        remaining = ing_data;
      end else if (ing_kind == KIND_COPY) begin
        payloads[ing_pipe].push_back(ing_pointer);
        if (|(remaining & ing_data)) begin
          pending[ing_pipe].push_back('{accepted: cycle, phase: phase});
        end else begin
          discarded[phase]++;
        end
        remaining &= ~ing_data;
      end
      void'(items.pop_front());
      gap_left = (items.size() > 0) ? items[0].gap : 0;
    end else if (!ing_valid && gap_left > 0) begin
      gap_left--;
    end

    if (rst_n && u_dut.u_copy_sequencer.rst_n_sync && sequencer_copy_waiting) begin
      sequencer_waits[phase]++;
      if (!sequencer_has_credit) begin
        credit_waits[phase]++;
      end else if (sequencer_set_blocked) begin
        set_waits[phase]++;
      end
    end

    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (pay_valid[pipe] && pay_ready[pipe]) begin
        void'(payloads[pipe].pop_front());
      end

      if (store_write[pipe] && !store_beat[pipe]) begin
        beat0_seen[pipe] = 1'b1;
        beat0_cycle[pipe] = cycle;
        beat0_slot[pipe] = store_slot[pipe];
      end else if (store_write[pipe]) begin
        if (!beat0_seen[pipe] || beat0_cycle[pipe] != cycle - 1 || beat0_slot[pipe] != store_slot[pipe]) begin
          fail($sformatf("partition %0d: beat 1 into slot %0d at edge %0d does not follow its beat 0", pipe,
                         store_slot[pipe], cycle));
        end
        beat0_seen[pipe] = 1'b0;
        if (pending[pipe].size() == 0) begin
          fail($sformatf("partition %0d: header write at edge %0d for no copy", pipe, cycle));
        end else begin
          automatic copy_t copy = pending[pipe].pop_front();
          automatic int edges = cycle - copy.accepted;

          measured[copy.phase]++;
          histogram[copy.phase][edges]++;
          if (edges > worst[copy.phase][pipe]) begin
            worst[copy.phase][pipe] = edges;
          end
          if (edges > limit) begin
            fail($sformatf("partition %0d: copy accepted at edge %0d written at edge %0d, %0d edges", pipe,
                           copy.accepted, cycle, edges));
          end
        end
      end
    end
  end

  // drive after the falling edge
  always @(negedge clk) begin
    if (items.size() > 0 && gap_left == 0) begin
      ing_valid <= 1'b1;
      ing_kind <= items[0].kind;
      ing_data <= items[0].data;
      ing_pipe <= items[0].pipe;
      ing_neighbor <= items[0].neighbor;
      ing_last <= items[0].last;
      ing_pointer <= items[0].pointer;
    end else begin
      ing_valid <= 1'b0;
    end

    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      pay_valid[pipe] <= payloads[pipe].size() > 0;
      pay_tag[pipe] <= (payloads[pipe].size() > 0) ? payloads[pipe][0] : '0;
    end
  end

  // packets
  function automatic logic [DATA_WIDTH-1:0] one_bit(int position);
    logic [DATA_WIDTH-1:0] value = '0;
    value[position] = 1'b1;
    return value;
  endfunction

  function automatic void push_packet(int pointer, int copies_per_pipe, bit with_discard, int gap);
    logic [DATA_WIDTH-1:0] bitstring = '0;
    int pipes [$];
    int position = 0;
    item_t item;

    for (int round = 0; round < copies_per_pipe; round++) begin
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        pipes.push_back(pipe);
      end
    end
    pipes.shuffle();
    if (with_discard) begin
      pipes.insert($urandom_range(0, pipes.size()), -1 - int'($urandom_range(0, NUM_PIPES - 1)));
    end

    item = '{kind: KIND_BEAT0, data: {8{$urandom()}}, pipe: '0, neighbor: '0, last: 1'b0,
             pointer: POINTER_WIDTH'(pointer), gap: (gap < 0) ? 0 : gap};
    items.push_back(item);
    item.gap = (gap < 0) ? $urandom_range(0, 1) : gap;
    foreach (pipes[index]) begin
      bitstring |= one_bit(index);
    end
    item.kind = KIND_BEAT1;
    item.data = bitstring;
    items.push_back(item);

    // a discarded copy asks for bits that earlier copies have already cleared
    foreach (pipes[index]) begin
      item.kind = KIND_COPY;
      item.last = (index == pipes.size() - 1);
      item.neighbor = NEIGHBOR_WIDTH'($urandom());
      item.gap = (gap < 0) ? $urandom_range(0, 1) : gap;
      if (pipes[index] < 0) begin
        item.pipe = PIPE_WIDTH'(-1 - pipes[index]);
        item.data = (position > 0) ? one_bit(position - 1) : one_bit(DATA_WIDTH - 1);
      end else begin
        item.pipe = PIPE_WIDTH'(pipes[index]);
        item.data = one_bit(position);
        position++;
      end
      items.push_back(item);
    end
  endfunction

  task automatic run_phase(phase_t which, int gap);
    int waited;

    phase = which;
    waited = 0;
    for (int packet = 0; packet < PACKETS_PER_PHASE; packet++) begin
      push_packet(int'(which) * 1000 + packet + 1, (packet % 2) + 1, packet % 4 == 3, gap);
    end
    gap_left = items[0].gap;
    while (waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
      if (items.size() == 0 && !(|egr_valid) && settled()) begin
        break;
      end
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles", phase_name[which], DRAIN_LIMIT));
    end
  endtask

  function automatic bit settled();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (pending[pipe].size() > 0 || payloads[pipe].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report(phase_t which);
    string line = "";
    string spread = "";
    int counts [int] = histogram[which];
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      line = {line, $sformatf(" %0d:%0d", pipe, worst[which][pipe])};
    end
    foreach (counts[edges]) begin
      spread = {spread, $sformatf(" %0d:%0d", edges, counts[edges])};
    end
    $display("%s: %0d copies measured, %0d discarded, worst edges by partition%s", phase_name[which], measured[which],
             discarded[which], line);
    $display("%s: copies by edges%s", phase_name[which], spread);
    $display("%s: a copy at the sequencer's head waited %0d cycles, %0d for a credit and %0d for SET",
             phase_name[which], sequencer_waits[which], credit_waits[which], set_waits[which]);
  endfunction

  initial begin
    int waited;
    int overall;

    if (!$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "no +limit=");
    end

    // The synchronized resets start unknown and take two edges to assert, so the design's assertions stay
    // off until the reset has cleared every domain.
    $assertoff;

    // both resets at their minimum length
    waited = 0;
    overall = 0;
    #20;
    ring_rst_n = 1'b1;
    #20;
    rst_n = 1'b1;
    $asserton;
    while (!ing_ready && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!ing_ready) begin
      $fatal(1, "ing_ready still low %0d cycles after reset", DRAIN_LIMIT);
    end
    repeat (64) @(posedge clk);

    run_phase(BUS_FREE, FREE_GAP);
    run_phase(BUS_BUSY, -1);

    report(BUS_FREE);
    report(BUS_BUSY);
    for (int which = 0; which < 2; which++) begin
      if (credit_waits[which] > 0) begin
        fail($sformatf("%s: a copy waited for a credit, which the limit does not cover", phase_name[which]));
      end
      if (measured[which] == 0) begin
        fail($sformatf("%s: no copy measured", phase_name[which]));
      end
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        overall = (worst[which][pipe] > overall) ? worst[which][pipe] : overall;
        if (worst[which][pipe] == 0) begin
          fail($sformatf("%s: no copy measured in partition %0d", phase_name[which], pipe));
        end
      end
    end

    if (errors == 0) begin
      $display("LATENCY PASS %0d copies, worst %0d edges, limit %0d", measured[0] + measured[1], overall, limit);
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
