// Workload run of rdc_tb with the netlist's nets dumped for power
`timescale 1ns/1ps

module power_tb;

  rdc_tb bench ();

  initial begin : dump
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
