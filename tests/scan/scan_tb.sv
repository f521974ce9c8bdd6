`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 16;
  localparam int PATTERN_EXTRA = 64;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_DESIGN u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks shift at 100 MHz, in phase
  always #5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  int netlist_flops [CHAINS];
  int netlist_inversions [CHAINS];
  int measured_length [CHAINS];
  logic resting [CHAINS];
  int errors = 0;

  function automatic void fail(string reason);
    $error("%s", reason);
    errors++;
  endfunction

  // scan_out is read and scan_in driven at the falling edge, half a cycle clear of the shift
  task automatic step(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    @(negedge clk);
    seen = scan_out;
    scan_in = value;
  endtask

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inversions;
    int lines = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= list");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, inversions) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "%s names chain %0d of %0d", path, chain, CHAINS);
      end
      netlist_flops[chain] = flops;
      netlist_inversions[chain] = inversions;
      lines++;
    end
    if (!$feof(file) || lines != CHAINS) begin
      $fatal(1, "%s: %0d chains read, %0d expected", path, lines, CHAINS);
    end
    $fclose(file);
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] value;
    bit found [CHAINS];
    bit history [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int longest;
    int pattern_cycles;
    logic [31:0] lfsr [CHAINS];

    read_chains();
    longest = 0;
    foreach (netlist_flops[chain]) begin
      longest = (netlist_flops[chain] > longest) ? netlist_flops[chain] : longest;
    end

    // flush with zeros
    repeat (longest + MARGIN) begin
      step('0, seen);
    end
    foreach (resting[chain]) begin
      resting[chain] = seen[chain];
      if ($isunknown(seen[chain])) begin
        fail($sformatf("chain %0d: scan_out unknown after %0d zeros", chain, longest + MARGIN));
      end else if (seen[chain] !== 1'(netlist_inversions[chain] % 2)) begin
        fail($sformatf("chain %0d: rests at %b, %0d inversions expect %b", chain, seen[chain],
                       netlist_inversions[chain], 1'(netlist_inversions[chain] % 2)));
      end
    end

    // one marker bit finds each length
    step('1, seen);
    for (int cycle = 1; cycle <= longest + MARGIN; cycle++) begin
      step('0, seen);
      foreach (found[chain]) begin
        if ($isunknown(seen[chain])) begin
          fail($sformatf("chain %0d: scan_out unknown %0d cycles after the marker", chain, cycle));
        end else if (found[chain] && cycle == measured_length[chain] + 1 && seen[chain] !== resting[chain]) begin
          fail($sformatf("chain %0d: marker wider than one cycle", chain));
        end else if (!found[chain] && seen[chain] !== resting[chain]) begin
          found[chain] = 1'b1;
          measured_length[chain] = cycle;
        end
      end
    end
    foreach (found[chain]) begin
      if (!found[chain]) begin
        fail($sformatf("chain %0d: marker not out after %0d cycles", chain, longest + MARGIN));
        measured_length[chain] = 0;
      end else if (measured_length[chain] != netlist_flops[chain]) begin
        fail($sformatf("chain %0d: %0d cycles long, %0d flops in the netlist", chain, measured_length[chain],
                       netlist_flops[chain]));
      end
    end

    // a pseudo-random pattern longer than every chain, then zeros until it is out
    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain) * 32'h9E37_79B9);
    end
    pattern_cycles = longest + PATTERN_EXTRA;
    for (int cycle = 0; cycle < pattern_cycles + longest; cycle++) begin
      foreach (lfsr[chain]) begin
        value[chain] = (cycle < pattern_cycles) ? lfsr[chain][0] : 1'b0;
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      step(value, seen);
      foreach (history[chain]) begin
        history[chain].push_back(value[chain]);
        if (measured_length[chain] > 0 && cycle >= measured_length[chain]
            && cycle - measured_length[chain] < pattern_cycles) begin
          compared[chain]++;
          if (seen[chain] !== (history[chain][cycle - measured_length[chain]] ^ resting[chain])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    foreach (measured_length[chain]) begin
      if (measured_length[chain] > 0 && (mismatches[chain] > 0 || compared[chain] < measured_length[chain])) begin
        fail($sformatf("chain %0d: %0d of %0d pattern bits wrong", chain, mismatches[chain], compared[chain]));
      end
      $display("chain %0d: length %0d, netlist %0d flops, output %s, pattern %0d of %0d bits intact", chain,
               measured_length[chain], netlist_flops[chain], resting[chain] ? "inverted" : "true",
               compared[chain] - mismatches[chain], compared[chain]);
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
