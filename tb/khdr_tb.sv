`define KHDR_PIPE_PORTS(n) \
    .pay``n``_valid  (pay_valid[n]), \
    .pay``n``_ready  (pay_ready[n]), \
    .pay``n``_data   (pay_data[n]), \
    .pay``n``_sop    (pay_sop[n]), \
    .pay``n``_eop    (pay_eop[n]), \
    .pay``n``_empty  (pay_empty[n]), \
    .pay``n``_offset (pay_offset[n]), \
    .pay``n``_tag    (pay_tag[n]), \
    .egr``n``_valid  (egr_valid[n]), \
    .egr``n``_data   (egr_data[n]), \
    .egr``n``_sop    (egr_sop[n]), \
    .egr``n``_eop    (egr_eop[n]), \
    .egr``n``_empty  (egr_empty[n]),

module khdr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import khdr_pkg::*;
  import khdr_model_pkg::*;

  localparam realtime CORE_RESET_MINIMUM_NS = 40.0;
  localparam realtime RING_RESET_MINIMUM_NS = 20.0;

  // A domain's registers clear at the third edge of its clock after its raw reset falls and run again from
  // the fifth edge after it rises. Frames that arrive in the first five ring edges after release may be lost.
  localparam int RESET_CLEAR_EDGE = 3;
  localparam int RESET_RUN_EDGE = 5;
  localparam int RING_LOSS_EDGES = 5;
  localparam int RING_TIMEOUT = 40;
  localparam int READY_DEADLINE = 400;
  localparam int FREE_LATENCY_LIMIT = 32;
  localparam int DRAIN_LIMIT = 8000;

  // handles that each home has in use at once in the capacity test, of 128, leaving room for four in
  // its grant FIFO
  localparam int HANDLE_LOAD = 116;

  // the exhaustion test keeps one home's first 52 handles lent out while the next four come back, so
  // that the rest of its list is handed out from the middle of a group
  localparam int EXHAUSTION_KEPT = 52;
  localparam int EXHAUSTION_RETURNED = 4;

  // packets of one home queued on pipe 0 in the count router fairness test, and how many of them
  // can free ahead of pipe 1's: the top's free FIFO, the home's free queue, its operation buffer and
  // update pipeline, and one more from the round robin
  localparam int FAIRNESS_STREAM = 32;
  localparam int FAIRNESS_AHEAD = FREE_FIFO_DEPTH + 8 + OPERATION_BUFFER_DEPTH + 2 + 1;

  // workload figures: a copy counts as queued this long after acceptance, and its payload as waiting
  // this long after it is first offered
  localparam int QUEUED_MARGIN = 14;
  localparam int OFFER_MARGIN = 3;

  // the copy interval is measured only while the next copy's pipe had this many queue entries to spare
  localparam int CREDIT_MARGIN = 8;

  // held payloads start this many cycles after the last copy was accepted, and one home's frees in the
  // free burst come from this many packets
  localparam int BURST_DELAY = 20;
  localparam int FREE_BURST_PACKETS = 16;

  typedef struct {
    bit [1:0] kind;
    beat_t data;
    bit [PIPE_WIDTH-1:0] pipe;
    bit [NEIGHBOR_WIDTH-1:0] neighbor;
    bit last;
    pointer_t pointer;
    length_t length;
  } ingress_item_t;

  typedef struct {
    int pipe;
    int neighbor;
    bit sent;
  } copy_plan_t;

  // ports

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [ALL_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [1:0] ing_kind = '0;
  logic [DATA_WIDTH-1:0] ing_data = '0;
  logic [PIPE_WIDTH-1:0] ing_pipe = '0;
  logic [NEIGHBOR_WIDTH-1:0] ing_neighbor = '0;
  logic ing_last = 1'b0;
  logic [POINTER_WIDTH-1:0] ing_pointer = '0;
  logic [LENGTH_WIDTH-1:0] ing_length = '0;

  logic pay_valid [NUM_PIPES];
  logic pay_ready [NUM_PIPES];
  logic [DATA_WIDTH-1:0] pay_data [NUM_PIPES];
  logic pay_sop [NUM_PIPES];
  logic pay_eop [NUM_PIPES];
  logic [EMPTY_WIDTH-1:0] pay_empty [NUM_PIPES];
  logic [EMPTY_WIDTH-1:0] pay_offset [NUM_PIPES];
  logic [POINTER_WIDTH-1:0] pay_tag [NUM_PIPES];
  logic egr_valid [NUM_PIPES];
  logic [DATA_WIDTH-1:0] egr_data [NUM_PIPES];
  logic egr_sop [NUM_PIPES];
  logic egr_eop [NUM_PIPES];
  logic [EMPTY_WIDTH-1:0] egr_empty [NUM_PIPES];

  logic free_valid;
  logic free_ready;
  logic [POINTER_WIDTH-1:0] free_pointer;
  logic [LENGTH_WIDTH-1:0] free_length;

  logic ring_i_valid = 1'b0;
  logic [RING_WIDTH-1:0] ring_i_data = '0;
  logic ring_o_valid;
  logic [RING_WIDTH-1:0] ring_o_data;

  khdr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_kind      (ing_kind),
    .ing_data      (ing_data),
    .ing_pipe      (ing_pipe),
    .ing_neighbor  (ing_neighbor),
    .ing_last      (ing_last),
    .ing_pointer   (ing_pointer),
    .ing_length    (ing_length),
    `KHDR_PIPE_PORTS(0)
    `KHDR_PIPE_PORTS(1)
    `KHDR_PIPE_PORTS(2)
    `KHDR_PIPE_PORTS(3)
    `KHDR_PIPE_PORTS(4)
    `KHDR_PIPE_PORTS(5)
    `KHDR_PIPE_PORTS(6)
    `KHDR_PIPE_PORTS(7)
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_pointer  (free_pointer),
    .free_length   (free_length),
    .ring_i_valid  (ring_i_valid),
    .ring_i_data   (ring_i_data),
    .ring_o_valid  (ring_o_valid),
    .ring_o_data   (ring_o_data)
  );

  // run state

  string test_name = "random";
  int seed = 1;
  realtime period_ns = 0.943;
  realtime clock_high_ns = 0.471;
  realtime clock_low_ns = 0.472;
  realtime ring_phase_ns = 1.0;
  bit running = 1'b0;
  bit clocks_running = 1'b0;
  bit failed = 1'b0;
  longint watchdog_cycles = 200000;

  khdr_model model;
  khdr_random stimulus;
  khdr_random noise;
  khdr_random ring_noise;

  // stimulus knobs

  int ingress_gap_pct = 0;
  int payload_gap_pct = 0;
  int free_ready_pct = 100;
  int free_ready_force = -1;
  int discard_pct = 0;
  int mismatch_pct = 0;
  int error_pct = 0;
  int min_copies = 1;
  int max_copies = 8;
  int length_min = 1;
  int short_max = 256;
  int long_max = 2048;
  int long_pct = 10;
  int hot_pipe = -1;
  int hot_pipe_pct = 0;
  int fixed_offset = -1;
  int build_home = -1;
  int offset_plan [$];
  int neighbor_pool [$];
  pointer_t next_pointer = '0;

  // ingress driver

  ingress_item_t ingress_queue [$];
  ingress_item_t ingress_current;
  bit ingress_busy = 1'b0;
  bit ingress_abandon = 1'b0;
  bit ingress_hold = 1'b0;
  int ingress_gap = 0;

  // payload sources and buffer manager

  khdr_payload source_queue [NUM_PIPES][$];
  int source_beat [NUM_PIPES];
  logic source_valid [NUM_PIPES];
  bit source_driving [NUM_PIPES];
  bit source_hold [NUM_PIPES];
  bit source_hold_eop [NUM_PIPES];
  int inject_mismatch [NUM_PIPES];
  int flood_left [NUM_PIPES];
  bit flood_beat [NUM_PIPES];
  bit source_keep_in_reset = 1'b0;
  bit lookup_keep_in_reset = 1'b0;
  longint ingress_accepted = 0;
  logic manager_ready = 1'b0;

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_source
    assign pay_valid[pipe] = source_valid[pipe] & (rst_n | source_keep_in_reset);
  end
  assign free_ready = manager_ready & rst_n;

  // reset tracking and timing figures

  int core_reset_edges = 0;
  int core_release_edges = 0;
  realtime core_fall_at = -1.0;
  realtime core_edge_at = -1.0;
  bit core_clear_late = 1'b0;
  bit core_run_early = 1'b0;
  bit ready_seen = 1'b0;
  int free_latency_limit = 0;
  bit record_frees = 1'b0;
  longint free_cycles [$];
  bit measure = 1'b0;
  longint copy_interval_max = 0;
  longint copy_intervals = 0;
  longint egress_idle = 0;
  longint last_copy_cycle = 0;
  int interval_snapshot [NUM_PIPES];
  int quiet_edges = 0;

  // register ring

  khdr_frame ring_queue [$];
  longint ring_queue_at [$];
  khdr_frame ring_flight [$];
  khdr_frame ring_driving;
  longint ring_cycle = 0;
  int ring_reset_edges = 0;
  int ring_release_edges = 0;
  realtime ring_fall_at = -1.0;
  bit ring_clear_late = 1'b0;
  bit ring_judged = 1'b0;
  bit ring_busy = 1'b0;
  int unsigned ring_identity = 0;
  bit ring_background_on = 1'b0;
  bit ring_background_done = 1'b1;
  bit traffic_on = 1'b0;
  bit labels_done = 1'b1;

  initial begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      source_beat[pipe] = 0;
      source_valid[pipe] = 1'b0;
      source_driving[pipe] = 1'b0;
      source_hold[pipe] = 1'b0;
      source_hold_eop[pipe] = 1'b0;
      inject_mismatch[pipe] = 0;
      flood_left[pipe] = 0;
      flood_beat[pipe] = 1'b0;
      interval_snapshot[pipe] = 0;
      pay_data[pipe] = '0;
      pay_sop[pipe] = 1'b0;
      pay_eop[pipe] = 1'b0;
      pay_empty[pipe] = '0;
      pay_offset[pipe] = '0;
      pay_tag[pipe] = '0;
    end
  end

  // reporting

  function automatic void fail(string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL cycle %0d (%0t): %s", model == null ? 0 : model.cycle, $realtime, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void check(string error);
    if (error != "")
      fail(error);
  endfunction

  // clocks

  initial begin
    wait (clocks_running);
    forever begin
      #(clock_low_ns) clk = 1'b1;
      #(clock_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2) ring_clk = 1'b0;
    end
  end

  // core domain: one pass per edge, sampling the values that the edge takes

  always @(posedge clk)
    if (running && !failed)
      core_edge();

  // A reset edge that meets a clock edge in the same time step may count from the next clock edge in the
  // synchronizer, so the windows below move by one edge where that happened.
  always @(negedge rst_n) begin
    core_fall_at = $realtime;
    if (running)
      model.core_reset($realtime);
  end

  always @(posedge rst_n) begin
    core_run_early = $realtime == core_edge_at;
    if (running)
      model.core_release($realtime);
  end

  function automatic void core_edge();
    core_edge_at = $realtime;
    if (rst_n !== 1'b1) begin
      if (core_reset_edges == 0)
        core_clear_late = $realtime == core_fall_at;
      reset_rules();
      core_reset_edges++;
      core_release_edges = 0;
      ready_seen = 1'b0;
      flush_sources();
      drive_free();
      model.end_cycle();
      return;
    end
    core_reset_edges = 0;
    core_release_edges++;
    release_rules();
    sample_frees();
    sample_ingress();
    sample_payloads();
    sample_egress();
    watch_timing();
    drive_ingress();
    drive_payloads();
    drive_free();
    model.end_cycle();
  endfunction

  function automatic void reset_rules();
    if (ing_ready !== 1'b0)
      fail($sformatf("ing_ready expected 0 while rst_n is 0, got %b", ing_ready));
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (pay_ready[pipe] !== 1'b0)
        fail($sformatf("pay%0d_ready expected 0 while rst_n is 0, got %b", pipe, pay_ready[pipe]));
    if (core_reset_edges < RESET_CLEAR_EDGE + core_clear_late)
      return;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (egr_valid[pipe] !== 1'b0)
        fail($sformatf("egr%0d_valid expected 0 from clk edge %0d of a core reset, got %b", pipe,
                       RESET_CLEAR_EDGE + core_clear_late, egr_valid[pipe]));
    if (free_valid !== 1'b0)
      fail($sformatf("free_valid expected 0 from clk edge %0d of a core reset, got %b", RESET_CLEAR_EDGE + core_clear_late,
                     free_valid));
  endfunction

  function automatic void release_rules();
    if (ing_ready !== 1'b0 && ing_ready !== 1'b1)
      fail($sformatf("ing_ready unknown: %b", ing_ready));
    if (free_valid !== 1'b0 && free_valid !== 1'b1)
      fail($sformatf("free_valid unknown: %b", free_valid));
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (pay_ready[pipe] !== 1'b0 && pay_ready[pipe] !== 1'b1)
        fail($sformatf("pay%0d_ready unknown: %b", pipe, pay_ready[pipe]));
      if (egr_valid[pipe] !== 1'b0 && egr_valid[pipe] !== 1'b1)
        fail($sformatf("egr%0d_valid unknown: %b", pipe, egr_valid[pipe]));
    end
    if (core_release_edges <= RESET_RUN_EDGE - core_run_early) begin
      if (ing_ready !== 1'b0)
        fail($sformatf("ing_ready was 1 at clk edge %0d after rst_n rose, while the core domain was still in reset",
                       core_release_edges));
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (pay_ready[pipe] !== 1'b0)
          fail($sformatf("pay%0d_ready was 1 at clk edge %0d after rst_n rose, while the partition was still in reset",
                         pipe, core_release_edges));
    end
    if (ing_ready === 1'b1)
      ready_seen = 1'b1;

    // with no packet awaiting its free the copy queues are empty and payN_ready must be 0
    quiet_edges = model.live.size() == 0 ? quiet_edges + 1 : 0;
    if (quiet_edges > 2)
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        if (pay_ready[pipe] === 1'b1)
          fail($sformatf("pay%0d_ready is 1 with no packet in flight, so with the copy queue empty", pipe));

    if (!ready_seen && core_release_edges > READY_DEADLINE)
      fail($sformatf("ing_ready did not rise within %0d clk cycles of the core reset", READY_DEADLINE));
    if (model.cycle > watchdog_cycles)
      fail($sformatf("watchdog: run exceeded %0d clk cycles", watchdog_cycles));
  endfunction

  function automatic void sample_frees();
    string error;
    longint latency;
    if (free_valid !== 1'b1 || free_ready !== 1'b1)
      return;
    if (^{free_pointer, free_length} === 1'bx)
      fail($sformatf("free_pointer %h or free_length %h unknown with free_valid", free_pointer, free_length));
    error = model.free(free_pointer, free_length, latency);
    check(error);
    if (record_frees)
      free_cycles.push_back(model.cycle);
    if (free_latency_limit > 0 && latency > free_latency_limit)
      fail($sformatf("free of pointer %h came %0d cycles after its last copy finished, limit %0d",
                     free_pointer, latency, free_latency_limit));
  endfunction

  function automatic void sample_ingress();
    khdr_copy copy;
    string error;
    if (ing_valid !== 1'b1 || ing_ready !== 1'b1)
      return;
    if (!ingress_busy)
      fail("ingress transfer taken while the driver held no item");
    ingress_accepted++;
    copy = model.ingress(ingress_current.kind, ingress_current.data, ingress_current.pipe, ingress_current.neighbor,
                         ingress_current.last, ingress_current.pointer, ingress_current.length, $realtime, error);
    check(error);
    ingress_busy = 1'b0;
    if (copy == null)
      return;
    measure_interval(copy);
    make_payloads(copy);
  endfunction

  function automatic void measure_interval(khdr_copy copy);
    if (measure && copy.packet.copies > 1 && interval_snapshot[copy.pipe] <= COPY_QUEUE_DEPTH - CREDIT_MARGIN) begin
      copy_intervals++;
      if (model.cycle - last_copy_cycle > copy_interval_max)
        copy_interval_max = model.cycle - last_copy_cycle;
    end
    last_copy_cycle = model.cycle;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      interval_snapshot[pipe] = model.outstanding[pipe];
  endfunction

  function automatic void sample_payloads();
    string error;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      khdr_payload head;
      if (pay_valid[pipe] !== 1'b1)
        continue;
      if (!source_driving[pipe] || source_queue[pipe].size() == 0) begin
        if (pay_ready[pipe] === 1'b1)
          fail($sformatf("pay%0d_ready took a beat that the payload source had withdrawn in reset", pipe));
        continue;
      end
      if (flood_beat[pipe]) begin
        if (pay_ready[pipe] === 1'b1) begin
          model.counters.mismatches[pipe]++;
          flood_left[pipe]--;
          flood_beat[pipe] = 1'b0;
          source_driving[pipe] = 1'b0;
        end
        continue;
      end
      head = source_queue[pipe][0];
      if (source_beat[pipe] == 0 && head.first_offer < 0)
        head.first_offer = model.cycle;
      if (pay_ready[pipe] !== 1'b1)
        continue;
      error = model.payload_taken(head, source_beat[pipe]);
      check(error);
      source_driving[pipe] = 1'b0;
      source_beat[pipe]++;
      if (source_beat[pipe] > head.last_beat()) begin
        void'(source_queue[pipe].pop_front());
        source_beat[pipe] = 0;
      end
    end
  endfunction

  function automatic void sample_egress();
    string error;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (egr_valid[pipe] === 1'b1) begin
        error = model.egress_beat(pipe, egr_data[pipe], egr_sop[pipe], egr_eop[pipe], egr_empty[pipe]);
        check(error);
      end else if (measure && model.egress[pipe].size() != 0) begin
        khdr_copy copy;
        copy = model.egress[pipe][0];
        if (copy.payload != null && copy.payload.first_offer >= 0 &&
            model.cycle >= copy.accepted_cycle + QUEUED_MARGIN &&
            model.cycle >= copy.payload.first_offer + OFFER_MARGIN)
          egress_idle++;
      end
    end
  endfunction

  function automatic void watch_timing();
    if (free_latency_limit == 0)
      return;
    foreach (model.live[pointer])
      if (model.live[pointer].finished_cycle >= 0 &&
          model.cycle - model.live[pointer].finished_cycle > free_latency_limit)
        fail($sformatf("free_valid for pointer %h did not follow within %0d cycles of its last copy finishing",
                       pointer, free_latency_limit));
  endfunction

  // drivers

  function automatic void drive_ingress();
    if (ingress_abandon) begin
      ingress_abandon = 1'b0;
      ingress_busy = 1'b0;
    end
    if (ingress_busy)
      return;
    if (ingress_gap > 0 || ingress_hold || ingress_queue.size() == 0) begin
      if (ingress_gap > 0)
        ingress_gap--;
      ing_valid <= 1'b0;
      ing_kind <= noise.below(4);
      ing_data <= noise.beat();
      ing_pipe <= noise.below(NUM_PIPES);
      ing_neighbor <= noise.below(NEIGHBORS);
      ing_last <= noise.below(2);
      ing_pointer <= noise.next();
      ing_length <= noise.next();
      return;
    end
    ingress_current = ingress_queue.pop_front();
    ingress_busy = 1'b1;
    ing_valid <= 1'b1;
    ing_kind <= ingress_current.kind;
    ing_data <= ingress_current.data;
    ing_pipe <= ingress_current.pipe;
    ing_neighbor <= ingress_current.neighbor;
    ing_last <= ingress_current.last;
    ing_pointer <= ingress_current.pointer;
    ing_length <= ingress_current.length;
    if (ingress_gap_pct > 0 && stimulus.chance(ingress_gap_pct))
      ingress_gap = stimulus.range(1, 3);
  endfunction

  function automatic void drive_payloads();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      khdr_payload head;
      int beat;
      if (core_release_edges == 1)
        source_driving[pipe] = 1'b0;
      if (source_driving[pipe])
        continue;
      head = source_queue[pipe].size() != 0 ? source_queue[pipe][0] : null;
      beat = source_beat[pipe];
      if (head == null || source_hold[pipe] || (source_hold_eop[pipe] && beat == head.last_beat()) ||
          (payload_gap_pct > 0 && stimulus.chance(payload_gap_pct))) begin
        source_valid[pipe] <= 1'b0;
        pay_data[pipe] <= noise.beat();
        pay_sop[pipe] <= noise.below(2);
        pay_eop[pipe] <= noise.below(2);
        pay_empty[pipe] <= noise.below(BEAT_BYTES);
        pay_offset[pipe] <= noise.below(BEAT_BYTES);
        pay_tag[pipe] <= noise.next();
        continue;
      end
      // a stray one-byte payload of the flood goes ahead of the copy's own payload
      if (flood_left[pipe] > 0 && beat == 0) begin
        source_driving[pipe] = 1'b1;
        flood_beat[pipe] = 1'b1;
        source_valid[pipe] <= 1'b1;
        pay_data[pipe] <= {(DATA_WIDTH / 32){32'(flood_left[pipe])}};
        pay_sop[pipe] <= 1'b1;
        pay_eop[pipe] <= 1'b1;
        pay_empty[pipe] <= EMPTY_WIDTH'(BEAT_BYTES - 1);
        pay_offset[pipe] <= '0;
        pay_tag[pipe] <= {1'b1, 23'(noise.next())};
        continue;
      end
      source_driving[pipe] = 1'b1;
      source_valid[pipe] <= 1'b1;
      pay_data[pipe] <= head.beats[beat];
      pay_sop[pipe] <= beat == 0;
      pay_eop[pipe] <= beat == head.last_beat();
      pay_empty[pipe] <= beat == head.last_beat() ? head.empty : noise.below(BEAT_BYTES);
      pay_offset[pipe] <= beat == 0 ? head.offset : noise.below(BEAT_BYTES);
      pay_tag[pipe] <= beat == 0 ? head.tag : pointer_t'(noise.next());
    end
  endfunction

  function automatic void drive_free();
    if (free_ready_force >= 0)
      manager_ready <= free_ready_force[0];
    else
      manager_ready <= stimulus.chance(free_ready_pct);
  endfunction

  // the payload sources and the buffer manager are reset with the core, and the lookup stage too unless
  // a test keeps it running
  function automatic void flush_sources();
    if (!lookup_keep_in_reset) begin
      ingress_queue.delete();
      if (ingress_busy)
        ingress_abandon = 1'b1;
      ingress_gap = 0;
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      source_queue[pipe].delete();
      source_beat[pipe] = 0;
      if (!source_keep_in_reset) begin
        source_driving[pipe] = 1'b0;
        source_valid[pipe] <= 1'b0;
      end
    end
  endfunction

  // payloads

  function automatic pointer_t allocate_pointer();
    next_pointer = (next_pointer + 1 + stimulus.below(3)) & 24'h7fffff;
    return next_pointer;
  endfunction

  function automatic khdr_payload make_payload(int pipe, pointer_t tag, int length);
    byte unsigned bytes [$];
    int offset;
    khdr_payload payload;
    for (int index = 0; index < length; index += 8) begin
      bit [63:0] word;
      word = noise.next();
      for (int part = 0; part < 8 && index + part < length; part++)
        bytes.push_back(word[8 * part +: 8]);
    end
    if (offset_plan.size() != 0)
      offset = offset_plan.pop_front();
    else if (fixed_offset >= 0)
      offset = fixed_offset;
    else
      offset = stimulus.below(BEAT_BYTES);
    payload = new(pipe, tag, offset, bytes, noise);
    return payload;
  endfunction

  function automatic void source_push(khdr_payload payload);
    source_queue[payload.pipe].push_back(payload);
    model.offer(payload);
  endfunction

  // a mismatched payload carries a tag with bit 23 set, which no packet pointer has
  function automatic void make_payloads(khdr_copy copy);
    int bogus;
    bogus = inject_mismatch[copy.pipe];
    inject_mismatch[copy.pipe] = 0;
    if (mismatch_pct > 0 && stimulus.chance(mismatch_pct))
      bogus++;
    repeat (bogus)
      source_push(make_payload(copy.pipe, {1'b1, 23'(noise.next())}, stimulus.range(1, 200)));
    source_push(make_payload(copy.pipe, copy.packet.pointer, copy.packet.length));
  endfunction

  // packets

  function automatic int pick_length();
    if (long_pct > 0 && stimulus.chance(long_pct))
      return stimulus.range(short_max + 1, long_max);
    return stimulus.range(length_min, short_max);
  endfunction

  function automatic int pick_pipe();
    if (hot_pipe >= 0 && stimulus.chance(hot_pipe_pct))
      return hot_pipe;
    return stimulus.below(NUM_PIPES);
  endfunction

  function automatic int pick_neighbor();
    if (neighbor_pool.size() == 0)
      return stimulus.below(NEIGHBORS);
    return neighbor_pool[stimulus.below(neighbor_pool.size())];
  endfunction

  function automatic ingress_item_t noise_item(bit [1:0] kind);
    ingress_item_t item;
    item.kind = kind;
    item.data = noise.beat();
    item.pipe = noise.below(NUM_PIPES);
    item.neighbor = noise.below(NEIGHBORS);
    item.last = noise.below(2);
    item.pointer = noise.next();
    item.length = noise.next();
    return item;
  endfunction

  function automatic void build_packet(copy_plan_t plan [$], int length, output ingress_item_t items [$],
                                       output pointer_t pointer);
    beat_t bitstring;
    beat_t owned [$];
    beat_t cleared;
    int ones [$];
    int sent_copies [$];
    int next;
    ingress_item_t item;

    items.delete();
    pointer = allocate_pointer();
    foreach (plan[index])
      if (plan[index].sent)
        sent_copies.push_back(index);

    bitstring = sent_copies.size() == 0 && stimulus.chance(50) ? '0 : stimulus.beat();
    while ($countones(bitstring) < sent_copies.size())
      bitstring[stimulus.below(DATA_WIDTH)] = 1'b1;
    for (int position = 0; position < DATA_WIDTH; position++)
      if (bitstring[position])
        ones.push_back(position);
    for (int index = ones.size() - 1; index > 0; index--) begin
      int other;
      int value;
      other = stimulus.below(index + 1);
      value = ones[index];
      ones[index] = ones[other];
      ones[other] = value;
    end

    // each sent copy owns at least one bit, and some bits stay with no copy
    foreach (plan[index])
      owned.push_back('0);
    next = 0;
    foreach (sent_copies[index])
      owned[sent_copies[index]][ones[next++]] = 1'b1;
    while (next < ones.size()) begin
      if (sent_copies.size() != 0 && !stimulus.chance(10))
        owned[sent_copies[stimulus.below(sent_copies.size())]][ones[next]] = 1'b1;
      next++;
    end

    item = noise_item(KIND_BEAT0);
    item.data = stimulus.beat();
    item.pointer = pointer;
    item.length = length;
    items.push_back(item);
    item = noise_item(KIND_BEAT1);
    item.data = bitstring;
    items.push_back(item);

    // masks add bits that are already clear, which must change nothing
    cleared = '0;
    foreach (plan[index]) begin
      beat_t extra;
      extra = stimulus.beat() & stimulus.beat() & stimulus.beat();
      item = noise_item(KIND_COPY);
      item.data = owned[index] | (extra & (~bitstring | cleared));
      item.pipe = plan[index].pipe;
      item.neighbor = plan[index].neighbor;
      item.last = index == plan.size() - 1;
      items.push_back(item);
      cleared |= owned[index];
    end
  endfunction

  function automatic pointer_t push_packet(copy_plan_t plan [$], int length);
    ingress_item_t items [$];
    pointer_t pointer;
    build_packet(plan, length, items, pointer);
    foreach (items[index])
      ingress_queue.push_back(items[index]);
    return pointer;
  endfunction

  function automatic copy_plan_t plan_copy(int pipe, int neighbor, bit sent);
    copy_plan_t copy;
    copy.pipe = pipe;
    copy.neighbor = neighbor;
    copy.sent = sent;
    return copy;
  endfunction

  // a stray transfer has a kind that the packet does not expect at that point
  function automatic void push_random_packet();
    copy_plan_t plan [$];
    ingress_item_t items [$];
    pointer_t pointer;
    int copies;
    copies = stimulus.range(min_copies, max_copies);
    repeat (copies)
      plan.push_back(plan_copy(pick_pipe(), pick_neighbor(), !stimulus.chance(discard_pct)));
    build_packet(plan, pick_length(), items, pointer);
    if (error_pct > 0 && stimulus.chance(error_pct)) begin
      int position;
      bit [1:0] kind;
      position = stimulus.below(items.size());
      case (position)
        0: kind = 2'(stimulus.range(1, 3));
        1: kind = stimulus.chance(50) ? KIND_BEAT0 : 2'd3;
        default: kind = 2'(stimulus.chance(50) ? stimulus.range(0, 1) : 3);
      endcase
      items.insert(position, noise_item(kind));
    end
    foreach (items[index])
      ingress_queue.push_back(items[index]);
  endfunction

  // waits

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  function automatic bit sources_empty();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (source_queue[pipe].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit settled();
    return model.quiescent() && ingress_queue.size() == 0 && !ingress_busy && sources_empty();
  endfunction

  task automatic drain(int limit = DRAIN_LIMIT);
    longint deadline;
    deadline = model.cycle + limit;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      source_hold[pipe] = 1'b0;
      source_hold_eop[pipe] = 1'b0;
    end
    ingress_hold = 1'b0;
    free_ready_force = -1;
    while (!settled()) begin
      if (model.cycle > deadline)
        fail($sformatf("traffic did not drain within %0d cycles: %s", limit, model.summary()));
      @(posedge clk);
    end
  endtask

  // while every home has a handle waiting the top takes the homes in turn, so each packet's home is known
  function automatic pointer_t push_homed(copy_plan_t plan [$], int length);
    build_home = (build_home + 1) % NUM_PIPES;
    return push_packet(plan, length);
  endfunction

  task automatic wait_accepted();
    while (ingress_queue.size() != 0 || ingress_busy)
      @(posedge clk);
  endtask

  task automatic wait_ready();
    while (ing_ready !== 1'b1)
      @(posedge clk);
  endtask

  task automatic traffic(int cycles);
    longint deadline;
    traffic_on = 1'b1;
    deadline = model.cycle + cycles;
    while (model.cycle < deadline && !failed) begin
      if (ingress_queue.size() < 6)
        push_random_packet();
      @(posedge clk);
    end
    traffic_on = 1'b0;
  endtask

  // register ring

  always @(posedge ring_clk)
    if (running && !failed)
      ring_edge();

  always @(negedge ring_rst_n) begin
    ring_fall_at = $realtime;
    foreach (ring_flight[index])
      ring_flight[index].may_be_lost = 1'b1;
  end

  function automatic void ring_edge();
    bit in_reset;
    in_reset = ring_rst_n !== 1'b1;
    ring_cycle++;
    if (in_reset && ring_reset_edges == 0)
      ring_clear_late = $realtime == ring_fall_at;
    if (in_reset)
      ring_release_edges = 0;
    else
      ring_release_edges++;
    if (ring_release_edges >= RESET_RUN_EDGE)
      ring_judged = 1'b1;

    // arrival at ring_i
    if (ring_i_valid === 1'b1 && ring_driving != null) begin
      ring_driving.arrival_time = $realtime;
      ring_driving.arrival_ring_cycle = ring_cycle;
      if (in_reset || ring_release_edges <= RING_LOSS_EDGES)
        ring_driving.may_be_lost = 1'b1;
      model.ring_sent(ring_driving, $realtime);
      ring_flight.push_back(ring_driving);
      ring_driving = null;
    end

    // departure at ring_o; the stations run on until the ring reset takes effect
    if (in_reset && ring_reset_edges >= RESET_CLEAR_EDGE + ring_clear_late) begin
      if (ring_o_valid !== 1'b0)
        fail($sformatf("ring_o_valid expected 0 from ring_clk edge %0d of a ring reset, got %b",
                       RESET_CLEAR_EDGE + ring_clear_late, ring_o_valid));
    end else if (ring_judged && ring_o_valid !== 1'b0)
      ring_departure();
    if (in_reset)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;

    // drive
    ring_i_valid <= 1'b0;
    ring_i_data <= ring_noise.next();
    if (ring_queue.size() != 0 && ring_queue_at[0] <= ring_cycle) begin
      ring_driving = ring_queue.pop_front();
      void'(ring_queue_at.pop_front());
      ring_i_valid <= 1'b1;
      ring_i_data <= ring_driving.request;
    end
  endfunction

  function automatic void ring_departure();
    khdr_frame frame;
    int unsigned identity;
    int latency;
    bit alone;
    string error;
    if (ring_o_valid !== 1'b1)
      fail($sformatf("ring_o_valid unknown: %b", ring_o_valid));
    if (^ring_o_data === 1'bx)
      fail($sformatf("ring_o_data unknown: %h", ring_o_data));
    identity = identity_of(ring_o_data);
    frame = null;
    foreach (ring_flight[index])
      if (ring_flight[index].identity == identity) begin
        frame = ring_flight[index];
        ring_flight.delete(index);
        break;
      end
    if (frame == null) begin
      fail($sformatf("ring_o frame %h matches no frame in the ring", ring_o_data));
      return;
    end
    latency = ring_cycle - frame.arrival_ring_cycle;
    alone = ring_flight.size() == 0 && ring_driving == null;
    frame.answer_time = $realtime;
    frame.answer_ring_cycle = ring_cycle;
    error = model.ring_answer(frame, ring_o_data, $realtime, latency, alone);
    check(error);
  endfunction

  function automatic frame_t frame_of(int hop, bit write, bit [7:0] address, bit [31:0] data);
    frame_t frame;
    frame = ring_noise.next();
    frame[RING_HOP_MSB:RING_HOP_LSB] = hop;
    frame[RING_WRITE_BIT] = write;
    frame[RING_STATUS_MSB:RING_STATUS_LSB] = STATUS_REQUEST;
    frame[RING_ADDRESS_MSB:RING_ADDRESS_LSB] = address;
    frame[RING_DATA_MSB:RING_DATA_LSB] = data;
    return frame;
  endfunction

  function automatic khdr_frame ring_post(frame_t request, longint drive_at = 0);
    khdr_frame frame;
    frame = new();
    frame.identity = ring_identity;
    ring_identity = (ring_identity + 1) % (1 << 17);
    frame.request = with_identity(request, frame.identity);
    ring_queue.push_back(frame);
    ring_queue_at.push_back(drive_at);
    return frame;
  endfunction

  task automatic ring_wait(khdr_frame frame, int timeout = RING_TIMEOUT);
    while (!frame.answered && !frame.lost && !failed) begin
      @(posedge ring_clk);
      if (!frame.answered && frame.arrival_ring_cycle >= 0 && ring_cycle - frame.arrival_ring_cycle > timeout) begin
        if (!frame.may_be_lost)
          fail($sformatf("ring frame %h was not answered within %0d ring cycles", frame.request, timeout));
        model.ring_lost(frame);
        foreach (ring_flight[index])
          if (ring_flight[index] == frame) begin
            ring_flight.delete(index);
            break;
          end
      end
    end
  endtask

  task automatic ring_claim();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_access(input frame_t request, output khdr_frame frame);
    ring_claim();
    frame = ring_post(request);
    ring_wait(frame);
    ring_busy = 1'b0;
  endtask

  task automatic read_register(int station, bit [7:0] address, output bit [31:0] data, output bit [1:0] status);
    khdr_frame frame;
    ring_access(frame_of(station, 1'b0, address, ring_noise.next()), frame);
    data = frame.answer[RING_DATA_MSB:RING_DATA_LSB];
    status = frame.answer[RING_STATUS_MSB:RING_STATUS_LSB];
    if (frame.lost)
      status = STATUS_REQUEST;
  endtask

  task automatic write_label(int pipe, int neighbor, label_t value);
    khdr_frame frame;
    ring_access(frame_of(pipe + 1, 1'b1, neighbor, {4'(ring_noise.next()), value}), frame);
  endtask

  task automatic read_label(int pipe, int neighbor);
    bit [31:0] data;
    bit [1:0] status;
    read_register(pipe + 1, neighbor, data, status);
  endtask

  task automatic setup_labels(int neighbors [$]);
    labels_done = 1'b0;
    foreach (neighbors[index])
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        write_label(pipe, neighbors[index], label_t'(ring_noise.next()) | 1);
    labels_done = 1'b1;
  endtask

  task automatic ring_random_access();
    int choice;
    int station;
    khdr_frame frame;
    frame_t request;
    choice = ring_noise.below(100);
    station = ring_noise.below(RING_STATIONS);
    if (choice < 30 && neighbor_pool.size() != 0)
      request = frame_of(ring_noise.range(1, NUM_PIPES), 1'b1, neighbor_pool[ring_noise.below(neighbor_pool.size())],
                         ring_noise.next());
    else if (choice < 45 && neighbor_pool.size() != 0) begin
      int pipe;
      int neighbor;

      // a label never written reads as unknown, so only written ones are read
      pipe = ring_noise.below(NUM_PIPES);
      neighbor = neighbor_pool[ring_noise.below(neighbor_pool.size())];
      request = frame_of(pipe + 1, !model.labels[pipe][neighbor].known, neighbor, ring_noise.next());
    end
    else if (choice < 75)
      request = frame_of(station, 1'b0, station == 0 ? ring_noise.range(0, 4) : ring_noise.range('h40, 'h43),
                         ring_noise.next());
    else if (choice < 80)
      request = frame_of(0, 1'b0, TOP_REG_ID, ring_noise.next());
    else if (choice < 83)
      request = frame_of(station, 1'b0, station == 0 ? TOP_REG_REVISION : PART_REG_REVISION, ring_noise.next());
    else if (choice < 92) begin
      bit write;
      int address;
      write = ring_noise.below(2);
      if (station == 0)
        address = write ? ring_noise.below(256) : ring_noise.range(7, 255);
      else
        address = write ? ring_noise.range('h40, 255) : ring_noise.range('h45, 255);
      request = frame_of(station, write, address, ring_noise.next());
    end else begin
      request = frame_of(ring_noise.range(RING_STATIONS, 15), ring_noise.below(2), ring_noise.below(256), ring_noise.next());
      if (ring_noise.chance(50))
        request[RING_STATUS_MSB:RING_STATUS_LSB] = 2'(ring_noise.range(1, 3));
      if (request[RING_STATUS_MSB:RING_STATUS_LSB] != STATUS_REQUEST)
        request[RING_HOP_MSB:RING_HOP_LSB] = ring_noise.below(16);
    end
    ring_access(request, frame);
  endtask

  task automatic ring_background();
    ring_background_done = 1'b0;
    while (ring_background_on && !failed) begin
      ring_random_access();
      repeat (ring_noise.below(8))
        @(posedge ring_clk);
    end
    ring_background_done = 1'b1;
  endtask

  task automatic ring_background_start();
    ring_background_on = 1'b1;
    fork
      ring_background();
    join_none
  endtask

  task automatic ring_background_stop();
    ring_background_on = 1'b0;
    wait (ring_background_done);
  endtask

  // counters at rest: every counter exact, and the homes' frees adding up to the top's
  task automatic check_counters(bit every_pipe);
    bit [31:0] data;
    bit [1:0] status;
    longint home_frees;
    wait_cycles(64);
    for (int address = TOP_REG_PACKETS; address <= TOP_REG_INGRESS_ERRORS; address++) begin
      read_register(0, address, data, status);
      check(model.check_counter_exact(0, address, data));
    end
    read_register(0, TOP_REG_ID, data, status);
    home_frees = 0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (!every_pipe && pipe != 0 && pipe != NUM_PIPES - 1)
        continue;
      for (int address = PART_REG_SENT; address <= PART_REG_MISMATCHES; address++) begin
        read_register(pipe + 1, address, data, status);
        check(model.check_counter_exact(pipe + 1, address, data));
      end
      read_register(pipe + 1, PART_REG_FREES, data, status);
      home_frees += data;
      if (model.next_home >= 0 && data != model.counters.home_frees[pipe])
        fail($sformatf("FREES of home %0d read %0d, expected %0d with the homes taken in turn", pipe, data,
                       model.counters.home_frees[pipe]));
    end
    if (every_pipe && home_frees != model.counters.frees)
      fail($sformatf("FREES of the eight homes add up to %0d, expected %0d", home_frees, model.counters.frees));
  endtask

  // resets

  task automatic core_reset_pulse(bit keep_sources);
    source_keep_in_reset = keep_sources;
    rst_n = 1'b0;
    #(CORE_RESET_MINIMUM_NS);
    rst_n = 1'b1;
    source_keep_in_reset = 1'b0;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(RING_RESET_MINIMUM_NS);
    ring_rst_n = 1'b1;
  endtask

  // a frame whose arrival is placed at the given ring edge after the ring reset is released
  task automatic ring_reset_with_frame(int edge_after, frame_t request, output khdr_frame frame);
    longint start;
    realtime delay;
    ring_claim();
    @(posedge ring_clk);
    #1;
    start = ring_cycle;
    delay = ring_noise.range(100, 800) / 100.0;
    frame = ring_post(request, start + int'(RING_RESET_MINIMUM_NS / RING_PERIOD_NS) - 1 + edge_after);
    #(delay);
    ring_reset_pulse();
    ring_wait(frame);
    ring_busy = 1'b0;
  endtask

  // scenarios

  task automatic use_defaults();
    ingress_gap_pct = 10;
    payload_gap_pct = 10;
    free_ready_pct = 80;
    discard_pct = 10;
    mismatch_pct = 2;
    error_pct = 2;
    min_copies = 1;
    max_copies = 6;
    length_min = 1;
    short_max = 256;
    long_max = 1024;
    long_pct = 10;
  endtask

  task automatic pick_neighbors(int count);
    neighbor_pool.delete();
    while (neighbor_pool.size() < count) begin
      int neighbor;
      bit seen;
      neighbor = stimulus.below(NEIGHBORS);
      seen = 0;
      foreach (neighbor_pool[index])
        if (neighbor_pool[index] == neighbor)
          seen = 1;
      if (!seen)
        neighbor_pool.push_back(neighbor);
    end
  endtask

  task automatic run_workload();
    realtime start_ns;
    realtime end_ns;
    realtime idle_ns;
    ingress_gap_pct = 0;
    payload_gap_pct = 0;
    free_ready_pct = 100;
    discard_pct = 0;
    mismatch_pct = 0;
    error_pct = 0;
    min_copies = 4;
    max_copies = 8;
    length_min = 200;
    short_max = 560;
    long_pct = 0;
    pick_neighbors(4);
    fork
      setup_labels(neighbor_pool);
    join_none
    measure = 1'b1;
    start_ns = $realtime;
    traffic(6000);
    drain();
    measure = 1'b0;
    end_ns = $realtime;
    wait (labels_done);
    wait_cycles(50);
    idle_ns = $realtime;
    wait_cycles(800);
    $display("FIGURE copy_interval_cycles %0d", copy_interval_max);
    $display("FIGURE egress_idle_cycles %0d", egress_idle);
    $display("FIGURE workload_start_ns %0d", longint'(start_ns));
    $display("FIGURE workload_end_ns %0d", longint'(end_ns));
    $display("FIGURE idle_start_ns %0d", longint'(idle_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("workload: %0d copy intervals measured, %0d packets", copy_intervals, model.packet_serial);
    if (copy_intervals == 0)
      fail("workload measured no copy interval");
    if (egress_idle != 0)
      fail($sformatf("egress was idle for %0d cycles while a queued copy's payload was offered", egress_idle));
  endtask

  task automatic run_random();
    use_defaults();
    ingress_gap_pct = stimulus.range(0, 40);
    payload_gap_pct = stimulus.range(0, 40);
    free_ready_pct = stimulus.range(30, 100);
    discard_pct = stimulus.range(0, 30);
    mismatch_pct = stimulus.range(0, 8);
    error_pct = stimulus.range(0, 5);
    max_copies = stimulus.chance(30) ? 16 : stimulus.range(2, 8);
    hot_pipe = stimulus.below(NUM_PIPES);
    hot_pipe_pct = stimulus.range(0, 50);
    short_max = stimulus.range(32, 512);
    long_pct = stimulus.range(0, 15);
    $display("random: seed %0d ingress gap %0d%% payload gap %0d%% free ready %0d%% discard %0d%% mismatch %0d%% error %0d%% copies up to %0d",
             seed, ingress_gap_pct, payload_gap_pct, free_ready_pct, discard_pct, mismatch_pct, error_pct, max_copies);
    pick_neighbors(6);
    setup_labels(neighbor_pool[0:1]);
    ring_background_start();
    traffic(3000);
    free_ready_force = 0;
    traffic(1200);
    free_ready_force = -1;
    traffic(3000);
    drain();
    ring_background_stop();
    check_counters(seed == 1);
  endtask

  task automatic directed_dropped_copies();
    pointer_t pointer;
    copy_plan_t plan [$];

    // a discarded copy between sent copies on one pipe
    plan = '{plan_copy(2, neighbor_pool[0], 1), plan_copy(2, neighbor_pool[1], 0), plan_copy(2, neighbor_pool[0], 1),
             plan_copy(5, neighbor_pool[1], 0), plan_copy(2, neighbor_pool[1], 1)};
    pointer = push_packet(plan, 100);
    drain();

    // every copy discarded, with a zero BitString or with masks that miss it
    plan = '{plan_copy(0, neighbor_pool[0], 0), plan_copy(3, neighbor_pool[0], 0), plan_copy(3, neighbor_pool[1], 0)};
    repeat (4)
      pointer = push_packet(plan, stimulus.range(1, 300));
    drain();
  endtask

  task automatic directed_mismatch();
    pointer_t pointer;
    copy_plan_t plan [$];

    // one stray payload ahead of a sent copy, two ahead of a discarded copy
    inject_mismatch[4] = 1;
    pointer = push_packet('{plan_copy(4, neighbor_pool[0], 1)}, 90);
    drain();
    inject_mismatch[4] = 2;
    pointer = push_packet('{plan_copy(4, neighbor_pool[0], 0)}, 40);
    drain();

    // a stray payload offered only after the copy's header has left
    source_hold[4] = 1'b1;
    inject_mismatch[4] = 1;
    pointer = push_packet('{plan_copy(4, neighbor_pool[1], 1), plan_copy(1, neighbor_pool[1], 1)}, 70);
    wait_cycles(60);
    source_hold[4] = 1'b0;
    drain();
  endtask

  // bit 17 of each partition's MISMATCHES: 2^17 stray one-byte payloads at every pipe ahead of a sent copy's
  // own, each a mismatch that the bench counts as the partition takes it; the counters are read back with the
  // others at the end of the run
  localparam int FLOOD_MISMATCHES = 1 << 17;

  task automatic directed_mismatch_flood();
    copy_plan_t plan [$];
    pointer_t pointer;
    int taken_before [NUM_PIPES];
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      taken_before[pipe] = model.counters.mismatches[pipe];
      flood_left[pipe] = FLOOD_MISMATCHES;
      plan.push_back(plan_copy(pipe, neighbor_pool[0], 1));
    end
    watchdog_cycles += 4 * FLOOD_MISMATCHES;
    pointer = push_packet(plan, 64);
    drain(4 * FLOOD_MISMATCHES);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (flood_left[pipe] != 0 || model.counters.mismatches[pipe] - taken_before[pipe] != FLOOD_MISMATCHES)
        fail($sformatf("mismatch flood: pipe %0d took %0d stray payloads of %0d", pipe,
                       model.counters.mismatches[pipe] - taken_before[pipe], FLOOD_MISMATCHES));
  endtask

  task automatic directed_free_order();
    pointer_t pointer;

    // the last payload beat of each copy is held back, and the free must wait for both
    source_hold_eop[1] = 1'b1;
    source_hold_eop[6] = 1'b1;
    pointer = push_packet('{plan_copy(1, neighbor_pool[0], 1), plan_copy(6, neighbor_pool[0], 0)}, 200);
    wait_cycles(200);
    if (!model.live.exists(pointer))
      fail("directed free order: packet left the model before its last payload beats were taken");
    source_hold_eop[6] = 1'b0;
    wait_cycles(100);
    source_hold_eop[1] = 1'b0;
    drain();
  endtask

  // all eight payloads are released on one edge, so the eight decrements meet at the count router
  task automatic directed_eight_pipes(int kind, int stagger);
    copy_plan_t plan [$];
    pointer_t pointer;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      source_hold[pipe] = 1'b1;
      plan.push_back(plan_copy(pipe, neighbor_pool[pipe % 2], kind == 0 ? 1 : kind == 1 ? 0 : pipe % 2));
    end
    fixed_offset = 5;
    pointer = push_packet(plan, 77);
    while (ingress_queue.size() != 0 || ingress_busy)
      @(posedge clk);
    wait_cycles(40);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      source_hold[pipe] = 1'b0;
      if (stagger > 0)
        wait_cycles(stagger);
    end
    drain();
    fixed_offset = -1;
  endtask

  // copies 0 to 6 finish before the last copy is accepted, so their decrements reach the home before SET
  task automatic directed_decrements_first();
    copy_plan_t plan [$];
    ingress_item_t items [$];
    pointer_t pointer;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      plan.push_back(plan_copy(pipe, neighbor_pool[0], pipe != 3));
    build_packet(plan, 64, items, pointer);
    for (int index = 0; index < items.size() - 1; index++)
      ingress_queue.push_back(items[index]);
    while (model.live.exists(pointer) ? model.live[pointer].finished < NUM_PIPES - 1 : 1)
      @(posedge clk);
    wait_cycles(30);
    ingress_queue.push_back(items[items.size() - 1]);
    drain();
  endtask

  // the second copy, which sends SET, is accepted at a sweep of delays after the first copy's payload is released
  task automatic directed_set_sweep(bit first_sent);
    for (int delay = 0; delay < 16; delay++) begin
      copy_plan_t plan [$];
      ingress_item_t items [$];
      pointer_t pointer;
      plan = '{plan_copy(0, neighbor_pool[0], first_sent), plan_copy(1, neighbor_pool[0], 1)};
      fixed_offset = 0;
      build_packet(plan, 20, items, pointer);
      source_hold[0] = 1'b1;
      for (int index = 0; index < 3; index++)
        ingress_queue.push_back(items[index]);
      while (ingress_queue.size() != 0 || ingress_busy)
        @(posedge clk);
      wait_cycles(30);
      source_hold[0] = 1'b0;
      wait_cycles(delay);
      ingress_queue.push_back(items[3]);
      drain();
    end
    fixed_offset = -1;
  endtask

  task automatic directed_credit_stall();
    copy_plan_t plan [$];
    pointer_t pointer;
    repeat (COPY_QUEUE_DEPTH + 8)
      plan.push_back(plan_copy(5, pick_neighbor(), 1));
    source_hold[5] = 1'b1;
    pointer = push_packet(plan, 48);
    wait_cycles(300);
    source_hold[5] = 1'b0;
    drain();
  endtask

  task automatic directed_ingress_errors();
    copy_plan_t plan [$];
    ingress_item_t items [$];
    pointer_t pointer;
    ingress_queue.push_back(noise_item(KIND_BEAT1));
    ingress_queue.push_back(noise_item(KIND_COPY));
    ingress_queue.push_back(noise_item(2'd3));
    plan = '{plan_copy(3, neighbor_pool[0], 1), plan_copy(6, neighbor_pool[1], 1)};
    build_packet(plan, 50, items, pointer);
    items.insert(1, noise_item(KIND_BEAT0));
    items.insert(3, noise_item(KIND_COPY));
    items.insert(3, noise_item(2'd3));
    items.insert(6, noise_item(KIND_BEAT1));
    items.insert(6, noise_item(KIND_BEAT0));
    foreach (items[index])
      ingress_queue.push_back(items[index]);
    drain();
  endtask

  task automatic directed_lengths();
    int lengths [$];
    int offsets [$];
    pointer_t pointer;
    lengths = '{1, 2, 31, 32, 33, 63, 64, 65, 95, 96, 97};
    offsets = '{0, 1, 17, 31};
    foreach (lengths[index]) begin
      copy_plan_t plan [$];
      foreach (offsets[place]) begin
        plan.push_back(plan_copy((index + place) % NUM_PIPES, neighbor_pool[0], 1));
        offset_plan.push_back(offsets[place]);
      end
      pointer = push_packet(plan, lengths[index]);
    end
    drain();
    pointer = push_packet('{plan_copy(6, neighbor_pool[0], 1), plan_copy(6, neighbor_pool[1], 1)}, (1 << LENGTH_WIDTH) - 1);
    drain();
  endtask

  task automatic directed_handle_churn();
    pointer_t pointer;
    free_ready_pct = 50;
    repeat (300)
      pointer = push_packet('{plan_copy(stimulus.below(NUM_PIPES), neighbor_pool[0], stimulus.chance(80))},
                            stimulus.range(1, 40));
    drain();
    free_ready_pct = 100;
  endtask

  task automatic run_directed();
    ingress_gap_pct = 0;
    payload_gap_pct = 0;
    free_ready_pct = 100;
    pick_neighbors(2);
    setup_labels(neighbor_pool);
    directed_dropped_copies();
    directed_mismatch();
    directed_free_order();
    directed_eight_pipes(0, 0);
    directed_eight_pipes(1, 0);
    directed_eight_pipes(2, 0);
    directed_eight_pipes(0, 1);
    directed_decrements_first();
    directed_set_sweep(1);
    directed_set_sweep(0);
    directed_credit_stall();
    directed_ingress_errors();
    directed_lengths();
    directed_handle_churn();
    directed_mismatch_flood();
    check_counters(1);
  endtask

  task automatic run_ring();
    khdr_frame frame;
    bit [31:0] data;
    bit [1:0] status;
    use_defaults();
    pick_neighbors(3);
    read_register(0, TOP_REG_ID, data, status);

    // back-to-back label writes and reads at one station
    for (int neighbor = 0; neighbor < 8; neighbor++)
      write_label(2, neighbor, label_t'(ring_noise.next()));
    for (int neighbor = 0; neighbor < 8; neighbor++)
      read_label(2, neighbor);
    setup_labels(neighbor_pool);

    // counter reads at neighbouring stations, with traffic running
    fork
      traffic(4000);
    join_none
    for (int round = 0; round < 3; round++)
      for (int station = 0; station < 4; station++)
        read_register(station, station == 0 ? TOP_REG_COPIES : PART_REG_SENT, data, status);

    // label writes against lookups of the same neighbor
    hot_pipe = 3;
    hot_pipe_pct = 60;
    neighbor_pool = '{neighbor_pool[0]};
    for (int round = 0; round < 6; round++) begin
      write_label(3, neighbor_pool[0], label_t'(ring_noise.next()));
      read_label(3, neighbor_pool[0]);
      write_label(2 + round % 3, neighbor_pool[0], label_t'(ring_noise.next()));
    end
    while (traffic_on)
      @(posedge clk);
    drain();
    hot_pipe = -1;

    // addresses that answer with status 3 and change nothing
    for (int address = TOP_REG_PACKETS; address <= TOP_REG_ID; address++)
      ring_access(frame_of(0, 1'b1, address, ring_noise.next()), frame);
    ring_access(frame_of(0, 1'b0, 8'h07, 0), frame);
    ring_access(frame_of(0, 1'b0, 8'hff, 0), frame);
    for (int address = PART_REG_SENT; address <= PART_REG_FREES; address++)
      ring_access(frame_of(1, 1'b1, address, ring_noise.next()), frame);
    ring_access(frame_of(1, 1'b0, 8'h45, 0), frame);
    ring_access(frame_of(8, 1'b1, 8'h80, ring_noise.next()), frame);
    ring_access(frame_of(8, 1'b0, 8'hff, 0), frame);

    // REVISION at every station, unchanged by a write
    for (int station = 0; station < RING_STATIONS; station++)
      check_revision(station);

    // frames that address no station, and answers passing through
    for (int hop = RING_STATIONS; hop < 16; hop++)
      ring_access(frame_of(hop, ring_noise.below(2), ring_noise.below(256), ring_noise.next()), frame);
    for (int status_in = 1; status_in < 4; status_in++) begin
      frame_t request;
      request = frame_of(ring_noise.below(16), ring_noise.below(2), ring_noise.below(256), ring_noise.next());
      request[RING_STATUS_MSB:RING_STATUS_LSB] = status_in;
      ring_access(request, frame);
    end

    // a second frame sent while the first is held at its station may be lost
    ring_claim();
    begin
      khdr_frame first;
      khdr_frame second;
      first = ring_post(frame_of(1, 1'b0, neighbor_pool[0], 0));
      second = ring_post(frame_of(1, 1'b0, neighbor_pool[0], 0));
      second.may_be_lost = 1'b1;
      ring_wait(first);
      ring_wait(second);
    end
    ring_busy = 1'b0;

    ring_back_to_back();
    for (int neighbor = 0; neighbor < 8; neighbor++)
      read_label(2, neighbor);
    check_counters(1);
  endtask

  task automatic check_revision(int station);
    khdr_frame frame;
    bit [7:0] address;
    bit [31:0] data;
    bit [1:0] status;
    string name;
    name = station == 0 ? "top" : $sformatf("pipe %0d", station - 1);
    address = station == 0 ? TOP_REG_REVISION : PART_REG_REVISION;
    read_register(station, address, data, status);
    if (status != STATUS_DONE || data != REVISION_VALUE)
      fail($sformatf("%s REVISION read %h with status %0d, expected %h with status 1", name, data, status,
                     REVISION_VALUE));
    ring_access(frame_of(station, 1'b1, address, ~REVISION_VALUE), frame);
    status = frame.answer[RING_STATUS_MSB:RING_STATUS_LSB];
    if (frame.lost || status != STATUS_ADDRESS_ERROR)
      fail($sformatf("%s REVISION write answered with status %0d, expected 3", name, status));
    read_register(station, address, data, status);
    if (status != STATUS_DONE || data != REVISION_VALUE)
      fail($sformatf("%s REVISION read %h with status %0d after a write, expected %h with status 1", name, data,
                     status, REVISION_VALUE));
  endtask

  // a second frame for the same station follows the first by one ring cycle less to one more than the
  // hold limit; it is lost only if it reaches the station before the first one's answer has left it
  task automatic ring_back_to_back();
    label_t first_label;
    first_label = label_t'(ring_noise.next());
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      write_label(pipe, 60, first_label);
      write_label(pipe, 61, ~first_label);
    end
    for (int station = 0; station < RING_STATIONS; station++)
      for (int gap = HOLD_LIMIT - 1; gap <= HOLD_LIMIT + 1; gap++) begin
        khdr_frame first;
        khdr_frame second;
        ring_claim();
        @(posedge ring_clk);
        #0.01;
        if (station == 0) begin
          first = ring_post(frame_of(0, 1'b0, TOP_REG_ID, 0), ring_cycle + 1);
          second = ring_post(frame_of(0, 1'b0, TOP_REG_COPIES, 0), ring_cycle + 1 + gap);
        end else begin
          first = ring_post(frame_of(station, 1'b0, 60, 0), ring_cycle + 1);
          second = ring_post(frame_of(station, 1'b0, 61, 0), ring_cycle + 1 + gap);
        end
        second.may_be_lost = 1'b1;
        ring_wait(first);
        ring_wait(second, RING_STATIONS + 2 * HOLD_LIMIT + 6);
        if (second.lost && second.arrival_ring_cycle > first.answer_ring_cycle - RING_STATIONS)
          fail($sformatf("frame %h reached station %0d %0d ring cycles after the previous answer left it, and was lost",
                         second.request, station, second.arrival_ring_cycle - first.answer_ring_cycle + RING_STATIONS));
        ring_busy = 1'b0;
      end
  endtask

  task automatic run_core_reset();
    use_defaults();
    pick_neighbors(4);
    setup_labels(neighbor_pool);
    ring_background_start();
    for (int round = 0; round < 5; round++) begin
      khdr_frame frame;
      fork
        traffic(700);
      join_none
      wait_cycles(stimulus.range(300, 600));
      ring_background_stop();

      // both an ingress and a payload transfer in flight when the reset asserts
      for (int tries = 0; tries < 300; tries++) begin
        bit payload_busy;
        @(posedge clk);
        #((0.1 + 0.2 * round) * period_ns);
        payload_busy = 0;
        for (int pipe = 0; pipe < NUM_PIPES; pipe++)
          payload_busy |= pay_valid[pipe] === 1'b1;
        if (ing_valid === 1'b1 && payload_busy)
          break;
      end
      core_reset_pulse(round % 2);

      // a register access in the first ring cycle after the reset ends
      ring_access(frame_of(0, 1'b0, TOP_REG_PACKETS, 0), frame);
      ring_background_start();
      while (traffic_on)
        @(posedge clk);
      wait_ready();
    end
    traffic(500);
    drain();
    ring_background_stop();
    check_counters(1);
    reset_tails();
  endtask

  task automatic run_ring_reset();
    khdr_frame frame;
    use_defaults();
    pick_neighbors(3);
    setup_labels(neighbor_pool);

    // ring resets in mid ring traffic, with core traffic running
    ring_background_start();
    fork
      traffic(3000);
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_cycles(stimulus.range(400, 800));
      #(stimulus.range(0, 900) / 1000.0);
      ring_reset_pulse();
    end
    ring_background_stop();

    // one frame in each of the first ring cycles after release
    for (int edge_after = 1; edge_after <= RING_LOSS_EDGES + 2; edge_after++)
      ring_reset_with_frame(edge_after, frame_of(edge_after % RING_STATIONS, 1'b0,
                                                 edge_after % RING_STATIONS == 0 ? TOP_REG_ID : neighbor_pool[0], 0), frame);

    // a ring reset in each ring cycle of one label write
    for (int delay = 0; delay < 12; delay++) begin
      ring_claim();
      frame = ring_post(frame_of(5, 1'b1, neighbor_pool[delay % 3], ring_noise.next()));
      while (frame.arrival_ring_cycle < 0)
        @(posedge ring_clk);
      repeat (delay)
        @(posedge ring_clk);
      #(ring_noise.range(100, 900) / 100.0);
      ring_reset_pulse();
      ring_wait(frame);
      repeat (4)
        @(posedge ring_clk);
      ring_busy = 1'b0;
    end
    while (traffic_on)
      @(posedge clk);
    drain();

    // labels and counters are untouched by the ring reset
    foreach (neighbor_pool[index])
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        read_label(pipe, neighbor_pool[index]);
    fork
      traffic(600);
    join_none
    wait_cycles(700);
    drain();
    check_counters(1);
  endtask

  // The lookup stage is left out of the core reset, so after the release it offers the rest of the packet
  // that the reset cut off, either from the transfer it held on the port through the reset or from the
  // release on. The ingress expects beat 0 after a reset, so every transfer of that tail is ignored and
  // counted, and nothing of it may reach a partition or the count router.
  task automatic reset_tail(int taken, bit offered);
    copy_plan_t plan [$];
    ingress_item_t items [$];
    pointer_t pointer;
    longint target;
    longint deadline;
    int tail;
    bit [31:0] data;
    bit [1:0] status;

    // copies of earlier packets in flight when the reset asserts
    repeat (stimulus.range(0, 2))
      push_random_packet();
    target = ingress_accepted + ingress_queue.size() + ingress_busy + taken;

    repeat (3)
      plan.push_back(plan_copy(pick_pipe(), pick_neighbor(), !stimulus.chance(30)));
    build_packet(plan, pick_length(), items, pointer);
    tail = items.size() - taken;
    for (int index = 0; index < items.size(); index++)
      if (index < taken || offered)
        ingress_queue.push_back(items[index]);

    // the reset asserts within the cycle after the last transfer before the cut is taken
    deadline = model.cycle + 2000;
    do begin
      @(posedge clk);
      #(0.3 * period_ns);
      if (model.cycle > deadline)
        fail($sformatf("reset tail: %0d transfers taken, expected %0d", ingress_accepted, target));
    end while (ingress_accepted < target);
    if (offered && ing_valid !== 1'b1)
      fail("reset tail: the next transfer of the packet is not on the port as the reset asserts");

    lookup_keep_in_reset = 1'b1;
    core_reset_pulse(0);
    lookup_keep_in_reset = 1'b0;
    if (!offered)
      for (int index = taken; index < items.size(); index++)
        ingress_queue.push_back(items[index]);
    wait_accepted();
    if (offered)
      $display("reset tail: core reset after %0d transfers of a packet, the next one held on the port, %0d ignored",
               taken, tail);
    else
      $display("reset tail: core reset after %0d transfers of a packet, %0d offered after release and ignored",
               taken, tail);
    if (model.counters.ingress_errors != tail || model.counters.packets != 0)
      fail($sformatf("reset tail: the model took %0d packets and ignored %0d transfers, expected none and %0d",
                     model.counters.packets, model.counters.ingress_errors, tail));

    wait_cycles(COUNTER_LAG_CYCLES);
    for (int address = TOP_REG_PACKETS; address <= TOP_REG_INGRESS_ERRORS; address++) begin
      read_register(0, address, data, status);
      check(model.check_counter_exact(0, address, data));
    end

    // the packets after the tail
    repeat (4)
      push_random_packet();
    drain();
  endtask

  // every copy queue still holds all its credits: with the payloads held back, a packet of
  // COPY_QUEUE_DEPTH copies to each pipe must be taken whole
  task automatic full_queues();
    longint deadline;
    pointer_t pointer;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      copy_plan_t plan [$];
      source_hold[pipe] = 1'b1;
      repeat (COPY_QUEUE_DEPTH)
        plan.push_back(plan_copy(pipe, pick_neighbor(), stimulus.chance(25)));
      pointer = push_packet(plan, stimulus.range(1, 64));
    end
    deadline = model.cycle + 4000;
    while (ingress_queue.size() != 0 || ingress_busy) begin
      if (model.cycle > deadline) begin
        for (int pipe = 0; pipe < NUM_PIPES; pipe++)
          if (model.outstanding[pipe] < COPY_QUEUE_DEPTH)
            fail($sformatf("pipe %0d took %0d of %0d copies with its payloads held back, so a queue credit was lost",
                           pipe, model.outstanding[pipe], COPY_QUEUE_DEPTH));
        fail("full queues: ingress stalled with every copy queue full");
      end
      @(posedge clk);
    end
    drain();
  endtask

  // with no stray transfers of its own, so that INGRESS_ERRORS counts exactly the tails
  task automatic reset_tails();
    ingress_gap_pct = 0;
    mismatch_pct = 0;
    error_pct = 0;
    max_copies = 4;
    for (int taken = 1; taken <= 4; taken++) begin
      reset_tail(taken, 1'b1);
      reset_tail(taken, 1'b0);
    end
    full_queues();
    check_counters(1);
  endtask

  task automatic run_both_resets();
    use_defaults();
    pick_neighbors(3);
    setup_labels(neighbor_pool);
    for (int round = 0; round < 4; round++) begin
      khdr_frame frame;
      realtime skew;
      ring_background_start();
      fork
        traffic(500);
      join_none
      wait_cycles(stimulus.range(200, 450));
      ring_background_stop();
      skew = stimulus.range(-1000, 1000) / 100.0;
      fork
        begin
          #(stimulus.range(0, 999) / 1000.0);
          if (skew > 0)
            #(skew);
          source_keep_in_reset = round % 2;
          rst_n = 1'b0;
          #(CORE_RESET_MINIMUM_NS);
          rst_n = 1'b1;
          source_keep_in_reset = 1'b0;
        end
        begin
          if (skew < 0)
            #(-skew);
          ring_rst_n = 1'b0;
          #(RING_RESET_MINIMUM_NS + stimulus.range(0, 999) / 1000.0);
          ring_rst_n = 1'b1;
        end
      join

      // the first frames after release, one of them inside the drop window
      ring_claim();
      frame = ring_post(frame_of(round % RING_STATIONS, 1'b0, round == 0 ? TOP_REG_ID : neighbor_pool[0], 0));
      ring_wait(frame);
      ring_busy = 1'b0;
      ring_access(frame_of(0, 1'b0, TOP_REG_COPIES, 0), frame);
      while (traffic_on)
        @(posedge clk);
      wait_ready();
    end
    traffic(400);
    drain();
    check_counters(1);
  endtask

  // the core reset swept over every core cycle of one ring access; the answer is right or status 2
  task automatic ring_core_sweep(frame_t request, int step, int packets = 0);
    khdr_frame frame;
    pointer_t pointer;
    int hop;
    int first;
    int last;
    ring_access(request, frame);

    // from a reset that ends as the frame reaches its station to one that begins a ring cycle after the
    // answer leaves it, counted in clk cycles from the frame's arrival at ring_i
    hop = request[RING_HOP_MSB:RING_HOP_LSB];
    first = int'((hop * RING_PERIOD_NS - CORE_RESET_MINIMUM_NS) / period_ns);
    last = int'((frame.answer_time - frame.arrival_time - (RING_STATIONS - hop - 1) * RING_PERIOD_NS) / period_ns);
    for (int delay = first; delay <= last; delay += step) begin
      realtime arrival;
      realtime start;

      // packets before each reset give the counter a value that the reset clears
      if (packets > 0) begin
        wait_ready();
        repeat (packets)
          pointer = push_packet('{plan_copy(0, 9, 1)}, 40);
        drain();
        wait_cycles(COUNTER_LAG_CYCLES);
      end

      if (request[RING_WRITE_BIT])
        request[RING_DATA_MSB:RING_DATA_LSB] = ring_noise.next();
      ring_claim();
      @(posedge ring_clk);
      #0.01;
      arrival = $realtime - 0.01 + 4 * RING_PERIOD_NS;
      frame = ring_post(request, ring_cycle + 3);
      start = arrival + (delay + ring_noise.range(5, 95) / 100.0) * period_ns;
      if (start > $realtime)
        #(start - $realtime);
      rst_n = 1'b0;
      #(CORE_RESET_MINIMUM_NS);
      rst_n = 1'b1;
      ring_wait(frame);
      ring_busy = 1'b0;
      if (request[RING_WRITE_BIT])
        read_label(request[RING_HOP_MSB:RING_HOP_LSB] - 1, request[RING_ADDRESS_MSB:RING_ADDRESS_LSB]);
    end
  endtask

  task automatic run_ring_core_reset();
    write_label(0, 9, label_t'(ring_noise.next()) | 1);
    write_label(NUM_PIPES - 1, 9, label_t'(ring_noise.next()) | 1);
    ring_core_sweep(frame_of(1, 1'b0, 9, 0), 1);
    ring_core_sweep(frame_of(NUM_PIPES, 1'b1, 9, ring_noise.next()), 3);
    ring_core_sweep(frame_of(0, 1'b0, TOP_REG_ID, 0), 4);
    ring_core_sweep(frame_of(0, 1'b0, TOP_REG_PACKETS, 0), 1, 4);
    wait_ready();
    pick_neighbors(2);
    neighbor_pool[0] = 9;
    traffic(400);
    drain();
    check_counters(1);
  endtask

  // one packet from rest, whose home is the one whose FREES reads 1
  task automatic calibrate_homes();
    pointer_t pointer;
    bit [31:0] data;
    bit [1:0] status;
    int found;
    pointer = push_packet('{plan_copy(4, neighbor_pool[0], 1)}, 20);
    drain();
    wait_cycles(64);
    found = -1;
    for (int home = 0; home < NUM_PIPES; home++) begin
      read_register(home + 1, PART_REG_FREES, data, status);
      if (data > 1 || (data == 1 && found >= 0))
        fail($sformatf("FREES of home %0d read %0d after one packet", home, data));
      if (data == 1)
        found = home;
    end
    if (found < 0)
      fail("no home counted the free of the first packet");
    model.counters.home_frees[found] = 1;
    model.next_home = (found + 1) % NUM_PIPES;
    build_home = found;
  endtask

  // each pair of homes in turn lends out HANDLE_LOAD handles at once: their packets wait on five held
  // pipes while the other homes' packets, each with three discarded copies, pass on the other three
  task automatic handle_capacity();
    int loaded [NUM_PIPES];
    int held [$];
    int open [$];
    int next_held;
    pointer_t pointer;
    for (int round = 0; round < NUM_PIPES / 2; round++) begin
      held.delete();
      open.delete();
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        loaded[pipe] = 0;
        if ((pipe - 3 * round + 2 * NUM_PIPES) % NUM_PIPES < 3)
          open.push_back(pipe);
        else begin
          held.push_back(pipe);
          source_hold[pipe] = 1'b1;
        end
      end
      next_held = 0;
      mismatch_pct = 35;
      while (loaded[2 * round] < HANDLE_LOAD || loaded[2 * round + 1] < HANDLE_LOAD) begin
        if (ingress_queue.size() < 6) begin
          int home;
          copy_plan_t plan [$];
          home = (build_home + 1) % NUM_PIPES;
          if (home / 2 == round && loaded[home] < HANDLE_LOAD) begin
            loaded[home]++;
            plan.push_back(plan_copy(held[next_held], pick_neighbor(), 1));
            next_held = (next_held + 1) % held.size();
            pointer = push_homed(plan, stimulus.range(1, 64));
          end else begin
            repeat (3)
              plan.push_back(plan_copy(open[stimulus.below(open.size())], pick_neighbor(), 0));
            pointer = push_homed(plan, stimulus.range(1, 32));
          end
        end
        @(posedge clk);
      end
      mismatch_pct = 0;
      wait_accepted();
      drain();
    end
  endtask

  // The home after the calibration packet's has lent out nothing since the reset, so its handles go
  // out in index order. Its first EXHAUSTION_KEPT packets wait on pipes 0, 1 and 3, and the next
  // EXHAUSTION_RETURNED on pipe 2 are released and free while those stay out. The home then lends out
  // every handle that it has left, and its last packet must still find one waiting, which its FREES
  // register shows once the packets have drained.
  task automatic handle_exhaustion();
    int home;
    int loaded;
    int kept_pipes [3] = '{0, 1, 3};
    pointer_t returned [$];
    pointer_t pointer;
    bit [31:0] data;
    bit [1:0] status;
    home = (build_home + 1) % NUM_PIPES;
    for (int pipe = 0; pipe < 4; pipe++)
      source_hold[pipe] = 1'b1;
    loaded = 0;
    while (loaded < HANDLES_PER_HOME + EXHAUSTION_RETURNED) begin
      if (loaded == EXHAUSTION_KEPT + EXHAUSTION_RETURNED && returned.size() != 0) begin
        wait_accepted();
        source_hold[2] = 1'b0;
        foreach (returned[index])
          while (model.live.exists(returned[index]))
            @(posedge clk);
        source_hold[2] = 1'b1;
        returned.delete();
      end
      if (ingress_queue.size() < 6) begin
        copy_plan_t plan [$];
        if ((build_home + 1) % NUM_PIPES == home) begin
          int pipe;
          if (loaded < EXHAUSTION_KEPT)
            pipe = kept_pipes[loaded % 3];
          else if (loaded < EXHAUSTION_KEPT + EXHAUSTION_RETURNED)
            pipe = 2;
          else
            pipe = loaded % 4;
          plan.push_back(plan_copy(pipe, neighbor_pool[0], 1));
          pointer = push_homed(plan, stimulus.range(1, 64));
          if (loaded >= EXHAUSTION_KEPT && loaded < EXHAUSTION_KEPT + EXHAUSTION_RETURNED)
            returned.push_back(pointer);
          loaded++;
        end else begin
          plan.push_back(plan_copy(4 + stimulus.below(4), neighbor_pool[0], 0));
          pointer = push_homed(plan, stimulus.range(1, 32));
        end
      end
      @(posedge clk);
    end
    wait_accepted();
    drain();
    wait_cycles(64);
    read_register(home + 1, PART_REG_FREES, data, status);
    if (data != model.counters.home_frees[home])
      fail($sformatf("FREES of home %0d read %0d after it lent out all %0d handles, expected %0d", home, data,
                     HANDLES_PER_HOME, model.counters.home_frees[home]));
  endtask

  task automatic run_grant_fifo();
    pointer_t pointer;
    copy_plan_t plan [$];
    ingress_gap_pct = 0;
    payload_gap_pct = 0;
    free_ready_pct = 100;
    pick_neighbors(1);
    wait_cycles(200);
    calibrate_homes();
    handle_exhaustion();
    handle_capacity();
    check_counters(1);
    model.next_home = -1;
    free_latency_limit = FREE_LATENCY_LIMIT;

    // one packet against full grant FIFOs, then idle
    pointer = push_packet('{plan_copy(3, neighbor_pool[0], 1)}, 64);
    drain();
    wait_cycles(100);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      plan.push_back(plan_copy(pipe, neighbor_pool[0], 1));
    pointer = push_packet(plan, 100);
    drain();
    wait_cycles(100);
    pointer = push_packet('{plan_copy(2, neighbor_pool[0], 0), plan_copy(2, neighbor_pool[0], 0),
                            plan_copy(7, neighbor_pool[0], 0)}, 30);
    drain();
    wait_cycles(100);

    // bursts that take handles from every home, then single packets with the ingress idle; the latency
    // limit holds only with no other traffic
    free_latency_limit = 0;
    repeat (12)
      pointer = push_packet('{plan_copy(stimulus.below(NUM_PIPES), neighbor_pool[0], 1)}, stimulus.range(1, 100));
    drain();
    free_latency_limit = FREE_LATENCY_LIMIT;
    pointer = push_packet('{plan_copy(5, neighbor_pool[0], 1)}, 33);
    drain();
    free_latency_limit = 0;
    repeat (150)
      pointer = push_packet('{plan_copy(stimulus.below(NUM_PIPES), neighbor_pool[0], stimulus.chance(80))},
                            stimulus.range(1, 64));
    drain();
    free_latency_limit = FREE_LATENCY_LIMIT;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      pointer = push_packet('{plan_copy(pipe, neighbor_pool[0], pipe != 2)}, stimulus.range(1, 64));
      drain();
      wait_cycles(20);
    end
    free_latency_limit = 0;
    check_counters(0);
  endtask

  task automatic wait_finished();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk);
      busy = ingress_queue.size() != 0 || ingress_busy;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        busy |= model.outstanding[pipe] != 0;
    end
  endtask

  // pipe 1's decrement for handle A is popped while merged decrements of pipes 0 and 1 arrive, which
  // owes pipe 1 two credits in one cycle
  task automatic count_double_credit(int shift);
    pointer_t pointer;
    fixed_offset = 0;
    free_ready_force = 0;

    // every home's free queue and the top's free FIFO fill, so the homes stop taking operations
    for (int index = 0; index < 9 * NUM_PIPES; index++)
      pointer = push_packet('{plan_copy(2 + index % 6, neighbor_pool[0], 1)}, 40);
    wait_finished();
    wait_cycles(50);
    pointer = push_packet('{plan_copy(1, neighbor_pool[0], 1)}, 40);
    wait_finished();
    wait_cycles(30);

    source_hold[0] = 1'b1;
    source_hold[1] = 1'b1;
    repeat (2)
      pointer = push_packet('{plan_copy(0, neighbor_pool[0], 1), plan_copy(1, neighbor_pool[0], 1)}, 40);
    while (ingress_queue.size() != 0 || ingress_busy)
      @(posedge clk);
    wait_cycles(30);
    free_ready_force = -1;
    wait_cycles(shift);
    source_hold[0] = 1'b0;
    source_hold[1] = 1'b0;
    drain();
    fixed_offset = -1;
  endtask

  // a stream of one-copy packets on every pipe with free_ready low fills every home's free queue
  task automatic count_free_overflow(int cycles, int length);
    longint deadline;
    pointer_t pointer;
    free_ready_force = 0;
    deadline = model.cycle + cycles;
    for (int index = 0; model.cycle < deadline; index++) begin
      if (ingress_queue.size() < 6)
        pointer = push_packet('{plan_copy(index % NUM_PIPES, neighbor_pool[0], !stimulus.chance(20))}, length);
      @(posedge clk);
    end
    free_ready_force = -1;
    drain();
  endtask

  // Pipe 0's decrements for one home back up at the count router behind the home's full free path,
  // and then one decrement for the same home arrives on pipe 1. Once free_ready returns, slowly, the
  // round robin lets at most one more of pipe 0's go first.
  task automatic count_fairness();
    pointer_t pointer;
    pointer_t single;
    pointer_t stream [$];
    int ahead;
    int ahead_most;
    ahead_most = 0;
    for (int home = 0; home < NUM_PIPES; home++) begin
      while ((build_home + 1) % NUM_PIPES != home)
        pointer = push_homed('{plan_copy(2 + build_home % 6, neighbor_pool[0], 0)}, 16);
      source_hold[0] = 1'b1;
      source_hold[1] = 1'b1;
      stream.delete();
      for (int index = 0; index < FAIRNESS_STREAM * NUM_PIPES; index++)
        if (index % NUM_PIPES == 0)
          stream.push_back(push_homed('{plan_copy(0, neighbor_pool[0], 0)}, stimulus.range(1, 32)));
        else
          pointer = push_homed('{plan_copy(2 + index % 6, neighbor_pool[0], 0)}, 16);
      single = push_homed('{plan_copy(1, neighbor_pool[0], 1)}, 40);
      wait_accepted();
      wait_cycles(40);

      free_ready_force = 0;
      source_hold[0] = 1'b0;
      wait_cycles(100);
      source_hold[1] = 1'b0;
      wait_cycles(40);
      free_ready_pct = 10;
      free_ready_force = -1;
      while (model.live.exists(single))
        @(posedge clk);
      ahead = 0;
      foreach (stream[index])
        ahead += !model.live.exists(stream[index]);
      if (ahead > FAIRNESS_AHEAD)
        fail($sformatf("home %0d freed %0d packets of pipe 0 ahead of pipe 1's, limit %0d", home, ahead, FAIRNESS_AHEAD));
      ahead_most = ahead > ahead_most ? ahead : ahead_most;
      drain();
      free_ready_pct = 100;
    end
    $display("count fairness: at most %0d packets of pipe 0 freed ahead of pipe 1's, limit %0d", ahead_most, FAIRNESS_AHEAD);
  endtask

  // a packet whose BitString is zero, so that every copy is discarded
  function automatic pointer_t push_discarded(copy_plan_t plan [$], int length);
    ingress_item_t items [$];
    pointer_t pointer;
    build_packet(plan, length, items, pointer);
    items[1].data = '0;
    foreach (items[index])
      ingress_queue.push_back(items[index]);
    return pointer;
  endfunction

  // copies on the first pipes in turn, at most a copy queue's worth on each
  function automatic void plan_alternating(int copies, int first, int pipes, output copy_plan_t plan [$]);
    plan.delete();
    if (copies > pipes * COPY_QUEUE_DEPTH)
      copies = pipes * COPY_QUEUE_DEPTH;
    for (int index = 0; index < copies; index++)
      plan.push_back(plan_copy(first + index % pipes, neighbor_pool[0], 0));
  endfunction

  // the held payload sources of pipes 0 to pipes - 1 start a cycle apart, BURST_DELAY cycles after the last
  // copy was accepted, and the run waits for the frees
  task automatic release_staggered(int pipes, output longint latency);
    wait_accepted();
    wait_cycles(BURST_DELAY);
    model.free_latency_max = 0;
    for (int pipe = 0; pipe < pipes; pipe++) begin
      source_hold[pipe] = 1'b0;
      @(posedge clk);
    end
    drain();
    latency = model.free_latency_max;
  endtask

  // Every copy of one packet is discarded, alternating between pipes 0 and 1, and the one-beat payloads
  // are held until the last copy is in. Pipe 0's then come back to back and pipe 1's a cycle later, so a
  // decrement of the one handle reaches the count router at every cycle. The same copies split into two
  // packets, one on each pipe, take two homes.
  task automatic count_burst(int copies, output longint one_home, output longint two_homes);
    copy_plan_t plan [$];
    pointer_t pointer;
    int length;
    length = stimulus.range(1, BEAT_BYTES);
    for (int pipe = 0; pipe < 2; pipe++) begin
      plan_alternating(copies / 2, pipe, 1, plan);
      source_hold[pipe] = 1'b1;
      pointer = push_discarded(plan, length);
    end
    release_staggered(2, two_homes);
    wait_cycles(20);
    plan_alternating(copies, 0, 2, plan);
    source_hold[0] = 1'b1;
    source_hold[1] = 1'b1;
    pointer = push_discarded(plan, length);
    release_staggered(2, one_home);
    wait_cycles(20);
  endtask

  task automatic count_bursts();
    longint one_home [$];
    longint two_homes [$];
    longint latency;
    longint two_latency;
    copy_plan_t plan [$];
    pointer_t pointer;
    free_latency_limit = FREE_LATENCY_LIMIT;
    for (int copies = 20; copies <= 80; copies += 20) begin
      count_burst(copies, latency, two_latency);
      one_home.push_back(latency);
      two_homes.push_back(two_latency);
      $display("count burst: %0d copies, freed %0d cycles after the last payload with one home, %0d with two",
               copies, latency, two_latency);
    end

    // 44 copies on each pipe, the pipes released a cycle apart, so that merged decrements of the one
    // handle reach the count router at every cycle
    plan_alternating(44 * NUM_PIPES, 0, NUM_PIPES, plan);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      source_hold[pipe] = 1'b1;
    pointer = push_discarded(plan, stimulus.range(1, BEAT_BYTES));
    release_staggered(NUM_PIPES, latency);
    $display("count burst: %0d copies, %0d on each pipe, freed %0d cycles after the last payload", plan.size(),
             plan.size() / NUM_PIPES, latency);
    free_latency_limit = 0;

    // one handle's decrements reach its home at one a cycle, so one home frees as soon as two do, and
    // two homes free alike at every copy count
    foreach (one_home[index]) begin
      if (one_home[index] > two_homes[index])
        fail($sformatf("count burst: %0d copies of one handle freed after %0d cycles, %0d with two homes",
                       20 * (index + 1), one_home[index], two_homes[index]));
      if (two_homes[index] != two_homes[0])
        fail($sformatf("count burst: two homes freed %0d copies after %0d cycles and 20 copies after %0d",
                       20 * (index + 1), two_homes[index], two_homes[0]));
    end
  endtask

  // Sixteen one-copy packets of one home, every eighth packet, wait on pipes 0 to 6 while the other
  // homes' packets pass on pipe 7. Once those have been freed the seven pipes are released together,
  // and the home's frees must be presented on free_ at one a cycle.
  task automatic free_burst();
    pointer_t pointer;
    for (int pipe = 0; pipe < NUM_PIPES - 1; pipe++)
      source_hold[pipe] = 1'b1;
    for (int index = 0; index < FREE_BURST_PACKETS * NUM_PIPES; index++)
      if (index % NUM_PIPES == 0)
        pointer = push_packet('{plan_copy(index / NUM_PIPES % (NUM_PIPES - 1), neighbor_pool[0], 1)},
                              stimulus.range(1, BEAT_BYTES));
      else
        pointer = push_packet('{plan_copy(NUM_PIPES - 1, neighbor_pool[0], 1)}, stimulus.range(1, BEAT_BYTES));
    wait_accepted();
    while (model.live.size() > FREE_BURST_PACKETS)
      @(posedge clk);
    wait_cycles(BURST_DELAY);

    free_cycles.delete();
    record_frees = 1'b1;
    drain();
    record_frees = 1'b0;
    if (free_cycles.size() != FREE_BURST_PACKETS)
      fail($sformatf("free burst: %0d frees after the release, expected %0d", free_cycles.size(), FREE_BURST_PACKETS));
    for (int index = 1; index < free_cycles.size(); index++)
      if (free_cycles[index] != free_cycles[index - 1] + 1)
        fail($sformatf("free burst: free %0d of one home came %0d cycles after free %0d, expected one a cycle",
                       index + 1, free_cycles[index] - free_cycles[index - 1], index));
    $display("free burst: %0d frees of one home on %0d consecutive cycles", free_cycles.size(),
             free_cycles[$] - free_cycles[0] + 1);
  endtask

  task automatic run_count_protocol();
    pointer_t pointer;
    ingress_gap_pct = 0;
    payload_gap_pct = 0;
    free_ready_pct = 100;
    pick_neighbors(1);
    calibrate_homes();
    count_fairness();
    check_counters(1);
    model.next_home = -1;
    for (int shift = 0; shift < 8; shift++)
      count_double_credit(shift);

    // no decrement credit was lost: single packets still free within the limit
    wait_cycles(50);
    free_latency_limit = FREE_LATENCY_LIMIT;
    for (int pipe = 0; pipe < 2; pipe++)
      repeat (5) begin
        pointer = push_packet('{plan_copy(pipe, neighbor_pool[0], 1)}, 40);
        drain();
        wait_cycles(10);
      end
    free_latency_limit = 0;

    count_free_overflow(400, 16);
    count_free_overflow(600, 1);

    // one handle's decrements and one home's frees at one a cycle, with the labels written and one-beat payloads
    setup_labels(neighbor_pool);
    fixed_offset = 0;
    count_bursts();
    free_burst();
    fixed_offset = -1;
    wait_cycles(50);
    check_counters(1);
  endtask

  // main

  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clock_high_ns = (period_ps / 2) / 1000.0;
    clock_low_ns = (period_ps - period_ps / 2) / 1000.0;

    model = new(period_ns);
    stimulus = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name.getc(0)));
    noise = new(64'(seed) + 64'd17);
    ring_noise = new(64'(seed) + 64'd29);
    next_pointer = pointer_t'(stimulus.next()) & 24'h3fffff;
    ring_phase_ns = stimulus.range(10, 990) / 100.0;
    $display("khdr_tb: test %s seed %0d clk %0.3f ns ring_clk %0.1f ns", test_name, seed, period_ns,
             RING_PERIOD_NS);

    // From a random start state a synchronized reset asserts only two edges after its raw reset falls,
    // and the design's assertions would judge registers that no reset has set, so they stay off until
    // the first reset has cleared every domain.
    $assertoff;

    // both resets fall before the first clock edge, so that their synchronizers see a falling edge, and
    // are released at a random phase
    clocks_running = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    running = 1'b1;
    #(CORE_RESET_MINIMUM_NS + stimulus.range(0, 999) / 100.0);
    ring_rst_n = 1'b1;
    #(stimulus.range(0, 999) / 1000.0);
    rst_n = 1'b1;
    $asserton;
    wait_ready();

    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "directed": run_directed();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "ring_core_reset": run_ring_core_reset();
      "grant_fifo": run_grant_fifo();
      "count_protocol": run_count_protocol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("khdr_tb: %0d packets, %0d copies, %0d frees since the last core reset, %0d core resets",
               model.counters.packets, model.counters.copies, model.counters.frees, model.resets);
      $display("FIGURE cycles %0d", model.cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`undef KHDR_PIPE_PORTS
