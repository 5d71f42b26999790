// Two stitched scan chains of kit cells, for the scan shift script
module scan_case (core_rst_n, scan_clk, test_mode, scan_en, scan_in, scan_out, data_in);
  input core_rst_n;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire clock;
  wire stage_0;
  wire stage_1;
  wire stage_1_n;
  wire stage_2;
  wire stage_3;
  wire stage_3_buffered;
  wire stage_4;
  wire stage_5;
  wire capture;

  BUFx4_ASAP7_75t_R clock_buffer (.A(scan_clk), .Y(clock));
  AND2x2_ASAP7_75t_R capture_gate (.A(data_in), .B(core_rst_n), .Y(capture));

  // chain 0: three flops and an inverter
  SDFHx1_ASAP7_75t_R chain_0_flop_0 (.CLK(clock), .D(capture), .SE(scan_en), .SI(scan_in[0]), .QN(stage_0));
  SDFHx1_ASAP7_75t_L chain_0_flop_1 (.CLK(clock), .D(capture), .SE(scan_en), .SI(stage_0), .QN(stage_1));
  INVx1_ASAP7_75t_R chain_0_inverter (.A(stage_1), .Y(stage_1_n));
  SDFHx2_ASAP7_75t_SL chain_0_flop_2 (.CLK(clock), .D(capture), .SE(scan_en), .SI(stage_1_n), .QN(stage_2));
  assign scan_out[0] = stage_2;

  // chain 1: two flops through a buffer, then a falling-edge flop, which
  // adds no cycle behind a rising-edge one
  SDFHx1_ASAP7_75t_R chain_1_flop_0 (.CLK(clock), .D(capture), .SE(scan_en), .SI(scan_in[1]), .QN(stage_3));
  BUFx2_ASAP7_75t_R chain_1_buffer (.A(stage_3), .Y(stage_3_buffered));
  SDFHx1_ASAP7_75t_R chain_1_flop_1 (.CLK(clock), .D(stage_3), .SE(scan_en), .SI(stage_3_buffered), .QN(stage_4));
  SDFLx1_ASAP7_75t_R chain_1_flop_2 (.CLK(clock), .D(capture), .SE(scan_en), .SI(stage_4), .QN(stage_5));
  assign scan_out[1] = stage_5;
endmodule
