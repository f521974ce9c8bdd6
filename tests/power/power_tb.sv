module power_tb;

  khdr_tb bench ();

  initial begin
    string dump;
    if (!$value$plusargs("dump=%s", dump))
      dump = "workload.vcd";
    $dumpfile(dump);
    $dumpvars;
  end

endmodule
