module khdr_header_bus
  import khdr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n_sync,
  input  logic                                     test_mode,

  // from the copy sequencer
  input  logic                                     load,
  input  logic [NUM_PIPES-1:0]                     select,
  input  logic                                     first,
  input  logic                                     discard,
  input  logic [NEIGHBOR_WIDTH-1:0]                neighbor,
  input  logic [HANDLE_WIDTH-1:0]                  handle,
  input  logic [POINTER_WIDTH-1:0]                 pointer,
  input  logic [DATA_WIDTH-1:0]                    data,

  // to each partition
  output logic [NUM_PIPES-1:0]                     hb_valid,
  output logic [NUM_PIPES-1:0]                     hb_first,
  output logic [NUM_PIPES-1:0]                     hb_discard,
  output logic [NUM_PIPES-1:0][NEIGHBOR_WIDTH-1:0] hb_neighbor,
  output logic [NUM_PIPES-1:0][HANDLE_WIDTH-1:0]   hb_handle,
  output logic [NUM_PIPES-1:0][POINTER_WIDTH-1:0]  hb_pointer,
  output logic [NUM_PIPES-1:0][DATA_WIDTH-1:0]     hb_data
);

  // partitions 2, 3, 6 and 7 lie east of mid-spine
  localparam logic [NUM_PIPES-1:0] EAST_HALF = 8'b1100_1100;

  // west register
  logic [NUM_PIPES-1:0]      west_select_q;
  logic                      west_first_q;
  logic                      west_discard_q;
  logic [NEIGHBOR_WIDTH-1:0] west_neighbor_q;
  logic [HANDLE_WIDTH-1:0]   west_handle_q;
  logic [POINTER_WIDTH-1:0]  west_pointer_q;
  logic [DATA_WIDTH-1:0]     west_data_q;
  logic                      west_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      west_select_q <= '0;
    end else begin
      west_select_q <= select;
    end
  end

  khdr_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (load | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    if (!rst_n_sync) begin
      west_first_q <= 1'b0;
      west_discard_q <= 1'b0;
    end else begin
      west_first_q <= first;
      west_discard_q <= discard;
    end
  end

  always_ff @(posedge west_clk) begin
    west_neighbor_q <= neighbor;
    west_handle_q <= handle;
    west_pointer_q <= pointer;
    west_data_q <= data;
  end

  // mid-spine register, loaded only for the east half
  logic [NUM_PIPES-1:0]      east_select;
  logic                      mid_first_q;
  logic                      mid_discard_q;
  logic [NEIGHBOR_WIDTH-1:0] mid_neighbor_q;
  logic [HANDLE_WIDTH-1:0]   mid_handle_q;
  logic [POINTER_WIDTH-1:0]  mid_pointer_q;
  logic [DATA_WIDTH-1:0]     mid_data_q;
  logic                      mid_clk;

  assign east_select = west_select_q & EAST_HALF;

  khdr_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (|east_select | !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    if (!rst_n_sync) begin
      mid_first_q <= 1'b0;
      mid_discard_q <= 1'b0;
    end else begin
      mid_first_q <= west_first_q;
      mid_discard_q <= west_discard_q;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_neighbor_q <= west_neighbor_q;
    mid_handle_q <= west_handle_q;
    mid_pointer_q <= west_pointer_q;
    mid_data_q <= west_data_q;
  end

  // taps
  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_tap
    if (EAST_HALF[pipe]) begin : g_east
      logic mid_valid_q;

      always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
          mid_valid_q <= 1'b0;
        end else begin
          mid_valid_q <= west_select_q[pipe];
        end
      end

      assign hb_valid[pipe] = mid_valid_q;
      assign hb_first[pipe] = mid_first_q;
      assign hb_discard[pipe] = mid_discard_q;
      assign hb_neighbor[pipe] = mid_neighbor_q;
      assign hb_handle[pipe] = mid_handle_q;
      assign hb_pointer[pipe] = mid_pointer_q;
      assign hb_data[pipe] = mid_data_q;
    end else begin : g_west
      assign hb_valid[pipe] = west_select_q[pipe];
      assign hb_first[pipe] = west_first_q;
      assign hb_discard[pipe] = west_discard_q;
      assign hb_neighbor[pipe] = west_neighbor_q;
      assign hb_handle[pipe] = west_handle_q;
      assign hb_pointer[pipe] = west_pointer_q;
      assign hb_data[pipe] = west_data_q;
    end
  end

endmodule
