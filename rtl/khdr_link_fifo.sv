module khdr_link_fifo
  import khdr_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n_sync,
  input  logic             test_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             ready,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int ADDRESS_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int OCCUPANCY_WIDTH = $clog2(DEPTH + 1);
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ENTRY = ADDRESS_WIDTH'(DEPTH - 1);

  logic [ADDRESS_WIDTH-1:0]   write_pointer_q;
  logic [ADDRESS_WIDTH-1:0]   read_pointer_q;
  logic [OCCUPANCY_WIDTH-1:0] count_q;
  logic [OCCUPANCY_WIDTH-1:0] count_held;
  logic [OCCUPANCY_WIDTH-1:0] count_popped;
  logic [OCCUPANCY_WIDTH-1:0] count_next;

  // occupancy
  // pop can arrive late (free_ready at the free merge), so both outcomes are formed first
  // and pop only selects between them
  assign count_held = push ? count_q + OCCUPANCY_WIDTH'(1) : count_q;
  assign count_popped = push ? count_q : count_q - OCCUPANCY_WIDTH'(1);
  assign count_next = pop ? count_popped : count_held;

  logic valid_held;
  logic valid_popped;
  logic ready_held;
  logic ready_popped;

  assign valid_held = (count_held != '0);
  assign valid_popped = (count_popped != '0);
  assign ready_held = (count_held != OCCUPANCY_WIDTH'(DEPTH));
  assign ready_popped = (count_popped != OCCUPANCY_WIDTH'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      head_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? '0 : write_pointer_q + ADDRESS_WIDTH'(1);
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == LAST_ENTRY) ? '0 : read_pointer_q + ADDRESS_WIDTH'(1);
      end
      count_q <= count_next;
      head_valid <= pop ? valid_popped : valid_held;
      ready <= pop ? ready_popped : ready_held;
    end
  end

  // entries, each behind its own clock gate
  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data_q;

    khdr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer_q == ADDRESS_WIDTH'(entry))) | !rst_n_sync),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_data[entry] = data_q;
  end

  assign head_data = entry_data[read_pointer_q];

  pop_only_when_valid: assert property (
    @(posedge clk) disable iff (!rst_n_sync)
    pop |-> head_valid
  );

endmodule
