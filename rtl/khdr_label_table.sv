module khdr_label_table
  import khdr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n_sync,
  input  logic                      test_mode,

  // lookups, answered in the next cycle
  input  logic                      lookup_valid,
  input  logic [NEIGHBOR_WIDTH-1:0] lookup_neighbor,
  output logic [LABEL_WIDTH-1:0]    lookup_label,

  // register accesses, fields held until access_done
  input  logic                      access_request,
  input  logic                      access_write,
  input  logic [NEIGHBOR_WIDTH-1:0] access_neighbor,
  input  logic [LABEL_WIDTH-1:0]    access_write_data,
  output logic                      access_done,
  output logic [LABEL_WIDTH-1:0]    access_read_data
);

  logic                      pending;
  logic                      granted;
  logic                      granted_q;
  logic                      enable;
  logic [NEIGHBOR_WIDTH-1:0] address;
  logic [LABEL_WIDTH-1:0]    read_data;

  // lookups first
  assign granted = pending && !lookup_valid;
  assign enable = lookup_valid || granted;
  assign address = lookup_valid ? lookup_neighbor : access_neighbor;

  khdr_sram_64x28 u_table (
    .clk        (clk),
    .enable     (enable),
    .write      (granted && access_write),
    .address    (address),
    .write_data (access_write_data),
    .read_data  (read_data)
  );

  assign lookup_label = read_data;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      pending <= 1'b0;
      granted_q <= 1'b0;
      access_done <= 1'b0;
    end else begin
      pending <= (pending && !granted) || access_request;
      granted_q <= granted;
      access_done <= granted_q;
    end
  end

  logic read_gated_clk;

  khdr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (granted_q || !rst_n_sync),
    .test_enable (test_mode),
    .gated_clk   (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    access_read_data <= read_data;
  end

endmodule
