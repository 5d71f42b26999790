`timescale 1ns/1ps
// Second top beside the top-level testbench, recording the design's switching
// activity from +dump_from_ns to +dump_to_ns into +dump_file, then stopping
// the run. The testbench is not instantiated here, because Verilator fails
// to build it below another module.
module power_dump;
  reg [8*512:1] dump_file;
  real dump_from_ns;
  real dump_to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("POWER DUMP FAIL: +dump_from_ns and +dump_to_ns are needed");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, cpe_tb.dut);
      #(dump_to_ns - dump_from_ns);
      $dumpflush;
      $display("POWER DUMP DONE %0t", $realtime);
      $finish;
    end
  end
endmodule
