module xcheck_tb;

  import khdr_pkg::*;

  localparam int PACKETS = 6;
  localparam int RUN_LIMIT = 6000;
  localparam int SYNC_EDGES = 2;
  localparam logic [RING_WIDTH-1:0] ID_READ = 64'h0000_0500_0000_0000;

  typedef struct {
    logic [1:0]                kind;
    logic [DATA_WIDTH-1:0]     data;
    logic [PIPE_WIDTH-1:0]     pipe;
    logic [NEIGHBOR_WIDTH-1:0] neighbor;
    logic                      last;
    logic [POINTER_WIDTH-1:0]  pointer;
    logic [LENGTH_WIDTH-1:0]   length;
  } item_t;

  typedef struct {
    logic [DATA_WIDTH-1:0]    data;
    logic                     sop;
    logic                     eop;
    logic [EMPTY_WIDTH-1:0]   empty;
    logic [EMPTY_WIDTH-1:0]   offset;
    logic [POINTER_WIDTH-1:0] tag;
  } beat_t;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // 1.06 GHz core; the ring clock starts out of phase with it
  always #0.4715 clk = !clk;

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  logic                      ing_valid = 1'b0;
  logic                      ing_ready;
  logic [1:0]                ing_kind = '0;
  logic [DATA_WIDTH-1:0]     ing_data = '0;
  logic [PIPE_WIDTH-1:0]     ing_pipe = '0;
  logic [NEIGHBOR_WIDTH-1:0] ing_neighbor = '0;
  logic                      ing_last = 1'b0;
  logic [POINTER_WIDTH-1:0]  ing_pointer = '0;
  logic [LENGTH_WIDTH-1:0]   ing_length = '0;

  logic [NUM_PIPES-1:0]                    pay_valid = '0;
  logic [NUM_PIPES-1:0]                    pay_ready;
  logic [NUM_PIPES-1:0][DATA_WIDTH-1:0]    pay_data = '0;
  logic [NUM_PIPES-1:0]                    pay_sop = '0;
  logic [NUM_PIPES-1:0]                    pay_eop = '0;
  logic [NUM_PIPES-1:0][EMPTY_WIDTH-1:0]   pay_empty = '0;
  logic [NUM_PIPES-1:0][EMPTY_WIDTH-1:0]   pay_offset = '0;
  logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0] pay_tag = '0;
  logic [NUM_PIPES-1:0]                    egr_valid;
  logic [NUM_PIPES-1:0]                    egr_sop;
  logic [NUM_PIPES-1:0]                    egr_eop;

  logic                       free_valid;
  logic [POINTER_WIDTH-1:0]   free_pointer;
  logic [LENGTH_WIDTH-1:0]    free_length;
  logic                       ring_i_valid = 1'b0;
  logic [RING_WIDTH-1:0]      ring_i_data = '0;
  logic                       ring_o_valid;
  logic [RING_WIDTH-1:0]      ring_o_data;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

`define PIPE_PORTS(n) \
    .pay``n``_valid  (pay_valid[n]), \
    .pay``n``_ready  (pay_ready[n]), \
    .pay``n``_data   (pay_data[n]), \
    .pay``n``_sop    (pay_sop[n]), \
    .pay``n``_eop    (pay_eop[n]), \
    .pay``n``_empty  (pay_empty[n]), \
    .pay``n``_offset (pay_offset[n]), \
    .pay``n``_tag    (pay_tag[n]), \
    .egr``n``_valid  (egr_valid[n]), \
    .egr``n``_data   (), \
    .egr``n``_sop    (egr_sop[n]), \
    .egr``n``_eop    (egr_eop[n]), \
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
    .ring_i_valid (ring_i_valid),
    .ring_i_data  (ring_i_data),
    .ring_o_valid (ring_o_valid),
    .ring_o_data  (ring_o_data)
  );

`undef PIPE_PORTS

  // control outputs of the core domain, in a fixed order for the report
  logic [4*NUM_PIPES+1:0] core_controls;
  string                  core_names [4*NUM_PIPES+2];

  assign core_controls = {free_valid, ing_ready, egr_eop, egr_sop, egr_valid, pay_ready};

  initial begin
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      core_names[pipe] = $sformatf("pay%0d_ready", pipe);
      core_names[NUM_PIPES + pipe] = $sformatf("egr%0d_valid", pipe);
      core_names[2 * NUM_PIPES + pipe] = $sformatf("egr%0d_sop", pipe);
      core_names[3 * NUM_PIPES + pipe] = $sformatf("egr%0d_eop", pipe);
    end
    core_names[4 * NUM_PIPES] = "ing_ready";
    core_names[4 * NUM_PIPES + 1] = "free_valid";
  end

  int  errors = 0;
  int  core_checks = 0;
  int  ring_checks = 0;
  int  core_edges_after_release = 0;
  int  ring_edges_after_release = 0;
  bit  running = 1'b1;

  function automatic void fail(string reason);
    $error("%s", reason);
    errors++;
  endfunction

  // the first unknown sample of each output is reported, and all are counted
  bit  reported [4*NUM_PIPES+3];
  int  unknown_samples = 0;

  function automatic void unknown(int index, string name, int edges);
    unknown_samples++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      fail($sformatf("%s unknown at %0.3f ns, %0d edges after its reset rose", name, $realtime, edges));
    end
  endfunction

  // edges since each release, and a check at every falling edge from the first edge after the synchronizers
  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_after_release = 0;
    end else begin
      core_edges_after_release++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_after_release = 0;
    end else begin
      ring_edges_after_release++;
    end
  end

  bit reset_done = 1'b0;

  always @(negedge clk) begin
    if (reset_done && running && core_edges_after_release >= 1 + SYNC_EDGES) begin
      core_checks++;
      for (int index = 0; index < $bits(core_controls); index++) begin
        if ($isunknown(core_controls[index])) begin
          unknown(index, core_names[index], core_edges_after_release);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (reset_done && running && ring_edges_after_release >= 1 + SYNC_EDGES) begin
      ring_checks++;
      if ($isunknown(ring_o_valid)) begin
        unknown($bits(core_controls), "ring_o_valid", ring_edges_after_release);
      end
    end
  end

  // traffic: ingress items, one payload per copy transfer, and the egress and free counts
  item_t items [$];
  beat_t beats [NUM_PIPES][$];
  int    sent_copies = 0;
  int    egress_copies = 0;
  int    frees = 0;
  logic [DATA_WIDTH-1:0] remaining = '0;

  function automatic int payload_length(int pointer);
    return 40 + 53 * pointer;
  endfunction

  function automatic int payload_offset(int pointer);
    return (7 * pointer) % BEAT_BYTES;
  endfunction

  function automatic void push_payload(int pipe, int pointer, int length, int offset);
    int bytes = offset + length;
    int count = (bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    for (int beat = 0; beat < count; beat++) begin
      beats[pipe].push_back('{data: {8{$urandom()}}, sop: beat == 0, eop: beat == count - 1,
                              empty: EMPTY_WIDTH'((BEAT_BYTES - bytes % BEAT_BYTES) % BEAT_BYTES),
                              offset: EMPTY_WIDTH'(offset), tag: POINTER_WIDTH'(pointer)});
    end
  endfunction

  always @(posedge clk) begin
    if (ing_valid && ing_ready) begin
      if (ing_kind == KIND_BEAT1) begin
        remaining = ing_data;
      end else if (ing_kind == KIND_COPY) begin
        sent_copies += (|(remaining & ing_data)) ? 1 : 0;
        remaining &= ~ing_data;
        push_payload(ing_pipe, ing_pointer, payload_length(ing_pointer), payload_offset(ing_pointer));
      end
      void'(items.pop_front());
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (pay_valid[pipe] && pay_ready[pipe]) begin
        void'(beats[pipe].pop_front());
      end
      if (egr_valid[pipe] === 1'b1 && egr_sop[pipe] === 1'b1) begin
        egress_copies++;
      end
    end
    if (free_valid === 1'b1) begin
      frees++;
    end
  end

  always @(negedge clk) begin
    ing_valid <= items.size() > 0;
    if (items.size() > 0) begin
      ing_kind <= items[0].kind;
      ing_data <= items[0].data;
      ing_pipe <= items[0].pipe;
      ing_neighbor <= items[0].neighbor;
      ing_last <= items[0].last;
      ing_pointer <= items[0].pointer;
      ing_length <= items[0].length;
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      pay_valid[pipe] <= beats[pipe].size() > 0;
      if (beats[pipe].size() > 0) begin
        pay_data[pipe] <= beats[pipe][0].data;
        pay_sop[pipe] <= beats[pipe][0].sop;
        pay_eop[pipe] <= beats[pipe][0].eop;
        pay_empty[pipe] <= beats[pipe][0].empty;
        pay_offset[pipe] <= beats[pipe][0].offset;
        pay_tag[pipe] <= beats[pipe][0].tag;
      end
    end
  end

  // copies to every pipe, and in odd packets a second round of copies whose bits are gone, so they are discarded
  function automatic void push_packet(int pointer);
    int pipes [$];
    int copies = (pointer % 2) ? 2 * NUM_PIPES : NUM_PIPES;
    for (int index = 0; index < copies; index++) begin
      pipes.push_back(index % NUM_PIPES);
    end
    pipes.shuffle();
    items.push_back('{kind: KIND_BEAT0, data: {8{$urandom()}}, pipe: '0, neighbor: '0, last: 1'b0,
                      pointer: POINTER_WIDTH'(pointer), length: LENGTH_WIDTH'(payload_length(pointer))});
    items.push_back('{kind: KIND_BEAT1, data: {8{$urandom()}} | {DATA_WIDTH/8{8'h01}}, pipe: '0, neighbor: '0,
                      last: 1'b0, pointer: POINTER_WIDTH'(pointer), length: '0});
    foreach (pipes[index]) begin
      items.push_back('{kind: KIND_COPY, data: DATA_WIDTH'({8{8'(1 << (index % 8))}}),
                        pipe: PIPE_WIDTH'(pipes[index]), neighbor: NEIGHBOR_WIDTH'($urandom()),
                        last: index == pipes.size() - 1, pointer: POINTER_WIDTH'(pointer), length: '0});
    end
  endfunction

  task automatic ring_read(logic [RING_WIDTH-1:0] frame, output logic [RING_WIDTH-1:0] answer);
    int waited = 0;
    @(negedge ring_clk);
    ring_i_valid = 1'b1;
    ring_i_data = frame;
    @(negedge ring_clk);
    ring_i_valid = 1'b0;
    while (ring_o_valid !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    answer = ring_o_data;
    if (ring_o_valid !== 1'b1) begin
      fail("no ring answer in 100 ring_clk cycles");
    end
  endtask

  initial begin
    logic [RING_WIDTH-1:0] answer;
    int waited;

    if (!$isunknown(u_dut.u_ingress.ready_q) || !$isunknown(u_dut.u_part7.u_egress_joiner.egr_valid)) begin
      $fatal(1, "the simulation does not start from unknown registers");
    end

    // the design's own assertions sample unknown resets until the first reset
    $assertoff;

    // both resets at their minimum length, with both clocks running
    #4;
    rst_n = 1'b0;
    #2;
    ring_rst_n = 1'b0;
    #20;
    ring_rst_n = 1'b1;
    #18;
    rst_n = 1'b1;
    reset_done = 1'b1;
    $asserton;

    waited = 0;
    while (ing_ready !== 1'b1 && waited < RUN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (ing_ready !== 1'b1) begin
      fail($sformatf("ing_ready not high %0d cycles after reset", RUN_LIMIT));
    end

    for (int packet = 1; packet <= PACKETS; packet++) begin
      push_packet(packet);
    end
    ring_read(ID_READ, answer);
    if (answer[RING_STATUS_MSB:RING_STATUS_LSB] !== STATUS_DONE || answer[31:0] !== TOP_ID_VALUE) begin
      fail($sformatf("ID read answered %h", answer));
    end

    waited = 0;
    while ((items.size() > 0 || frees < PACKETS) && waited < RUN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (64) @(posedge clk);
    running = 1'b0;

    if (frees != PACKETS || egress_copies != sent_copies) begin
      fail($sformatf("traffic incomplete: %0d of %0d copies out, %0d of %0d frees", egress_copies, sent_copies, frees,
                     PACKETS));
    end
    $display("traffic: %0d packets, %0d copies out, %0d frees, ID read %h", PACKETS, egress_copies, frees, answer);
    $display("checked %0d core outputs at %0d clk cycles and ring_o_valid at %0d ring_clk cycles", $bits(core_controls),
             core_checks, ring_checks);
    if (unknown_samples > 0) begin
      $display("%0d unknown samples", unknown_samples);
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
