`timescale 1ns/1ps
// Four-state check of cpe_top's control outputs after reset, data inputs held at 0
module four_state_tb;
  parameter RESET_CYCLES = 48;
  parameter CHECK_CYCLES = 160;

  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg [7:0] rx_fwd_clk = 8'd0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  integer cycle;

  wire [7:0] tx_fwd_clk;
  wire [7:0] tx_valid;
  wire [7:0] tx_last;
  wire [7:0] tx_credit;
  wire m_axi_awvalid;
  wire m_axi_wvalid;
  wire m_axi_wlast;
  wire m_axi_bready;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire reg_ack;

  // core_clk and the forwarded clocks at 1.25 ns, each link at its own phase, reg_clk at 20 ns
  always #0.625 core_clk = ~core_clk;
  always #10 reg_clk = ~reg_clk;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_link
      initial begin
        #(0.1 * lane);
        forever #0.625 rx_fwd_clk[lane] = ~rx_fwd_clk[lane];
      end
    end
  endgenerate

  cpe_top dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .rx_fwd_clk    (rx_fwd_clk),
      .rx_data       (128'd0),
      .rx_valid      (8'd0),
      .rx_last       (8'd0),
      .rx_credit     (8'd0),
      .tx_fwd_clk    (tx_fwd_clk),
      .tx_data       (),
      .tx_valid      (tx_valid),
      .tx_last       (tx_last),
      .tx_credit     (tx_credit),
      .m_axi_awid    (),
      .m_axi_awaddr  (),
      .m_axi_awlen   (),
      .m_axi_awsize  (),
      .m_axi_awburst (),
      .m_axi_awlock  (),
      .m_axi_awcache (),
      .m_axi_awprot  (),
      .m_axi_awqos   (),
      .m_axi_awvalid (m_axi_awvalid),
      .m_axi_awready (1'b0),
      .m_axi_wdata   (),
      .m_axi_wstrb   (),
      .m_axi_wlast   (m_axi_wlast),
      .m_axi_wvalid  (m_axi_wvalid),
      .m_axi_wready  (1'b0),
      .m_axi_bid     (6'd0),
      .m_axi_bresp   (2'd0),
      .m_axi_bvalid  (1'b0),
      .m_axi_bready  (m_axi_bready),
      .m_axi_arid    (),
      .m_axi_araddr  (),
      .m_axi_arlen   (),
      .m_axi_arsize  (),
      .m_axi_arburst (),
      .m_axi_arlock  (),
      .m_axi_arcache (),
      .m_axi_arprot  (),
      .m_axi_arqos   (),
      .m_axi_arvalid (m_axi_arvalid),
      .m_axi_arready (1'b0),
      .m_axi_rid     (6'd0),
      .m_axi_rdata   (256'd0),
      .m_axi_rresp   (2'd0),
      .m_axi_rlast   (1'b0),
      .m_axi_rvalid  (1'b0),
      .m_axi_rready  (m_axi_rready),
      .reg_clk       (reg_clk),
      .reg_rst_n     (reg_rst_n),
      .reg_req       (1'b0),
      .reg_we        (1'b0),
      .reg_addr      (12'd0),
      .reg_wdata     (32'd0),
      .reg_ack       (reg_ack),
      .reg_rdata     (),
      .scan_clk      (1'b0),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (36'd0),
      .scan_out      ()
  );

  // Both resets asserted from time zero and released together, then every
  // control output printed at each falling edge of core_clk
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(posedge reg_clk);
    #1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      $display("CONTROLS %0d tx_fwd_clk=%b tx_valid=%b tx_last=%b tx_credit=%b m_axi_awvalid=%b m_axi_wvalid=%b m_axi_wlast=%b m_axi_bready=%b m_axi_arvalid=%b m_axi_rready=%b reg_ack=%b",
               cycle, tx_fwd_clk, tx_valid, tx_last, tx_credit, m_axi_awvalid, m_axi_wvalid, m_axi_wlast,
               m_axi_bready, m_axi_arvalid, m_axi_rready, reg_ack);
    end
    $display("CONTROLS DONE");
    $finish;
  end
endmodule
