`timescale 1ns/1ps
// Scan shift through every chain of a netlist, printing scan_in and scan_out each cycle
module scan_shift_tb;
  parameter CHAINS = 4;
  parameter CYCLES = 64;

  reg scan_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg [63:0] pattern;
  integer cycle;

  `SCAN_DUT dut (
      .core_rst_n (1'b1),
      .scan_clk   (scan_clk),
      .test_mode  (1'b1),
      .scan_en    (1'b1),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
  );

  // New bits in the middle of the low phase, scan_out read just before the rising edge
  initial begin
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #2.5;
      pattern = {$random, $random};
      scan_in = pattern[CHAINS-1:0];
      #2.5;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
