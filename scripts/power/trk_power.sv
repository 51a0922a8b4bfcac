// Activity dump of one testbench run

`timescale 1ns/1ps

module trk_power;

  trk_tb bench ();

  string dump_file;
  real   dump_from_ns;

  // Dump the design from the start of the window
  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) begin
        dump_from_ns = 0.0;
      end
      $dumpfile(dump_file);
      #(dump_from_ns);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
