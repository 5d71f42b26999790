`timescale 1ps/1ps
// Second top beside the top-level testbench: writes every change of the
// design's inputs, and its handshake outputs at each falling edge of core_clk,
// to +record_file, for the netlist replay in scripts/power_replay.v
module power_record;
  wire [526:0] inputs = {
      cpe_tb.core_clk, cpe_tb.core_rst_n, cpe_tb.rx_fwd_clk, cpe_tb.rx_data, cpe_tb.rx_valid, cpe_tb.rx_last,
      cpe_tb.rx_credit, cpe_tb.m_axi_awready, cpe_tb.m_axi_wready, cpe_tb.m_axi_bid, cpe_tb.m_axi_bresp,
      cpe_tb.m_axi_bvalid, cpe_tb.m_axi_arready, cpe_tb.m_axi_rid, cpe_tb.m_axi_rdata, cpe_tb.m_axi_rresp,
      cpe_tb.m_axi_rlast, cpe_tb.m_axi_rvalid, cpe_tb.reg_clk, cpe_tb.reg_rst_n, cpe_tb.reg_req, cpe_tb.reg_we,
      cpe_tb.reg_addr, cpe_tb.reg_wdata, cpe_tb.scan_clk, cpe_tb.test_mode, cpe_tb.scan_en, cpe_tb.scan_in};

  // last and wlast count only beside their valid
  wire [30:0] handshakes = {
      cpe_tb.tx_valid, cpe_tb.tx_last & cpe_tb.tx_valid, cpe_tb.tx_credit, cpe_tb.m_axi_awvalid,
      cpe_tb.m_axi_wvalid, cpe_tb.m_axi_wlast & cpe_tb.m_axi_wvalid, cpe_tb.m_axi_bready, cpe_tb.m_axi_arvalid,
      cpe_tb.m_axi_rready, cpe_tb.reg_ack};

  reg [8*512:1] record_file;
  integer file = 0;

  initial begin
    if ($value$plusargs("record_file=%s", record_file)) file = $fopen(record_file, "w");
  end

  always @(inputs) begin
    if (file != 0) $fwrite(file, "I %0d %h\n", $time, inputs);
  end

  // Handshakes are compared only with both resets released, since before
  // the first clock edges in reset they hold whatever each model started with.
  always @(negedge cpe_tb.core_clk) begin
    if (file != 0 && cpe_tb.core_rst_n && cpe_tb.reg_rst_n) begin
      #1;
      $fwrite(file, "O %0d %h\n", $time, handshakes);
    end
  end
endmodule
