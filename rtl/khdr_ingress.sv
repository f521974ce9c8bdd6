module khdr_ingress
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_sync,
  input  logic                      test_mode,

  // ingress port
  input  logic                      ing_valid,
  output logic                      ing_ready,
  input  logic [1:0]                ing_kind,
  input  logic [DATA_WIDTH-1:0]     ing_data,
  input  logic [PIPE_WIDTH-1:0]     ing_pipe,
  input  logic [NEIGHBOR_WIDTH-1:0] ing_neighbor,
  input  logic                      ing_last,
  input  logic [POINTER_WIDTH-1:0]  ing_pointer,
  input  logic [LENGTH_WIDTH-1:0]   ing_length,

  // low until the homes grant handles after reset
  input  logic                      handles_ready,

  // head of the buffer
  output logic                      head_valid,
  output logic [1:0]                head_kind,
  output logic [DATA_WIDTH-1:0]     head_data,
  output logic [PIPE_WIDTH-1:0]     head_pipe,
  output logic [NEIGHBOR_WIDTH-1:0] head_neighbor,
  output logic                      head_last,
  output logic [POINTER_WIDTH-1:0]  head_pointer,
  output logic [LENGTH_WIDTH-1:0]   head_length,
  input  logic                      head_pop,

  output logic                      error_event
);

  typedef struct packed {
    logic [1:0]                kind;
    logic [PIPE_WIDTH-1:0]     pipe;
    logic [NEIGHBOR_WIDTH-1:0] neighbor;
    logic                      last;
    logic [POINTER_WIDTH-1:0]  pointer;
    logic [LENGTH_WIDTH-1:0]   length;
    logic [DATA_WIDTH-1:0]     data;
  } entry_t;

  logic       ready_q;
  logic [1:0] expected_kind_q;
  logic       head_valid_q;
  logic       skid_valid_q;
  logic       error_event_q;
  entry_t     input_entry;
  entry_t     head_entry_q;
  entry_t     skid_entry_q;

  // The lines are held at zero while valid is low, so that random data on an idle
  // ingress moves nothing past the port buffers (Koyukuk-HDR design review, R24).
  logic [1:0]                kind;
  logic [PIPE_WIDTH-1:0]     pipe;
  logic [NEIGHBOR_WIDTH-1:0] neighbor;
  logic                      last;
  logic [POINTER_WIDTH-1:0]  pointer;
  logic [LENGTH_WIDTH-1:0]   length;
  logic [DATA_WIDTH-1:0]     data;

  assign kind = ing_kind & {2{ing_valid}};
  assign pipe = ing_pipe & {PIPE_WIDTH{ing_valid}};
  assign neighbor = ing_neighbor & {NEIGHBOR_WIDTH{ing_valid}};
  assign last = ing_last & ing_valid;
  assign pointer = ing_pointer & {POINTER_WIDTH{ing_valid}};
  assign length = ing_length & {LENGTH_WIDTH{ing_valid}};
  assign data = ing_data & {DATA_WIDTH{ing_valid}};

  // packet state
  logic accept;
  logic store;

  // the registered ready, not the port's, which the raw reset forces low at
  // any moment; a transfer taken as the reset asserts is cleared with the domain
  assign accept = ing_valid & ready_q;
  assign store = accept & (kind == expected_kind_q);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      expected_kind_q <= KIND_BEAT0;
    end else if (store) begin
      case (kind)
        KIND_BEAT0: expected_kind_q <= KIND_BEAT1;
        KIND_BEAT1: expected_kind_q <= KIND_COPY;
        default:    expected_kind_q <= last ? KIND_BEAT0 : KIND_COPY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      error_event_q <= 1'b0;
    end else begin
      error_event_q <= accept & !store;
    end
  end

  assign error_event = error_event_q;

  // two-entry skid buffer
  logic head_free;
  logic head_from_skid;
  logic head_from_input;
  logic skid_load;
  logic skid_valid_next;

  assign head_free = !head_valid_q | head_pop;
  assign head_from_skid = skid_valid_q & head_free;
  assign head_from_input = store & !skid_valid_q & head_free;
  assign skid_load = store & !head_from_input;
  assign skid_valid_next = skid_load | (skid_valid_q & !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      head_valid_q <= head_from_skid | head_from_input | (head_valid_q & !head_pop);
      skid_valid_q <= skid_valid_next;
    end
  end

  // ready only while the skid entry will be empty
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= handles_ready & !skid_valid_next;
    end
  end

  assign ing_ready = ready_q & rst_n;

  // entry registers
  logic head_clk;
  logic skid_clk;

  assign input_entry.kind = kind;
  assign input_entry.pipe = pipe;
  assign input_entry.neighbor = neighbor;
  assign input_entry.last = last;
  assign input_entry.pointer = pointer;
  assign input_entry.length = length;
  assign input_entry.data = data;

  khdr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_skid | head_from_input | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  khdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry_q <= skid_valid_q ? skid_entry_q : input_entry;
  end

  always_ff @(posedge skid_clk) begin
    skid_entry_q <= input_entry;
  end

  assign head_valid = head_valid_q;
  assign head_kind = head_entry_q.kind;
  assign head_data = head_entry_q.data;
  assign head_pipe = head_entry_q.pipe;
  assign head_neighbor = head_entry_q.neighbor;
  assign head_last = head_entry_q.last;
  assign head_pointer = head_entry_q.pointer;
  assign head_length = head_entry_q.length;

  // ready keeps the skid entry from being overwritten
  skid_never_overwritten: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    !(store & skid_valid_q & !head_free)
  );

endmodule
