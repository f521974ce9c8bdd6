module power_tb;

  khdr_tb bench ();

  initial begin
    string dump;
    if (!$value$plusargs("dump=%s", dump))
      dump = "workload.vcd";
    $dumpfile(dump);
    $dumpvars;
  end

  // The bench drives every line whose valid is low from its noise generator. With +hold_idle_data the
  // generator's state is cleared when the workload window ends, so from then on it returns zero and
  // those lines stay at zero, as from an upstream that holds its data while idle.
  initial
    if ($test$plusargs("hold_idle_data")) begin
      @(negedge bench.measure);
      bench.noise.state = '0;
      $display("power bench: lines with valid low held at zero from %0t", $realtime);
    end

endmodule
