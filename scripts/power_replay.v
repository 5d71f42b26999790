`timescale 1ps/1ps
// Netlist replay of a recorded workload run: applies the recorded inputs,
// compares the handshake outputs, and records switching activity from
// +dump_from_ns to +dump_to_ns into +dump_file, where the run stops
module power_replay;
  reg [526:0] inputs = 527'd0;
  reg [30:0] expected;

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
  wire [30:0] handshakes = {tx_valid, tx_last & tx_valid, tx_credit, m_axi_awvalid, m_axi_wvalid,
                            m_axi_wlast & m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, reg_ack};

  cpe_top dut (
      .core_clk      (inputs[526]),
      .core_rst_n    (inputs[525]),
      .rx_fwd_clk    (inputs[524:517]),
      .rx_data       (inputs[516:389]),
      .rx_valid      (inputs[388:381]),
      .rx_last       (inputs[380:373]),
      .rx_credit     (inputs[372:365]),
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
      .m_axi_awready (inputs[364]),
      .m_axi_wdata   (),
      .m_axi_wstrb   (),
      .m_axi_wlast   (m_axi_wlast),
      .m_axi_wvalid  (m_axi_wvalid),
      .m_axi_wready  (inputs[363]),
      .m_axi_bid     (inputs[362:357]),
      .m_axi_bresp   (inputs[356:355]),
      .m_axi_bvalid  (inputs[354]),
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
      .m_axi_arready (inputs[353]),
      .m_axi_rid     (inputs[352:347]),
      .m_axi_rdata   (inputs[346:91]),
      .m_axi_rresp   (inputs[90:89]),
      .m_axi_rlast   (inputs[88]),
      .m_axi_rvalid  (inputs[87]),
      .m_axi_rready  (m_axi_rready),
      .reg_clk       (inputs[86]),
      .reg_rst_n     (inputs[85]),
      .reg_req       (inputs[84]),
      .reg_we        (inputs[83]),
      .reg_addr      (inputs[82:71]),
      .reg_wdata     (inputs[70:39]),
      .reg_ack       (reg_ack),
      .reg_rdata     (),
      .scan_clk      (inputs[38]),
      .test_mode     (inputs[37]),
      .scan_en       (inputs[36]),
      .scan_in       (inputs[35:0]),
      .scan_out      ()
  );

  reg [8*512:1] replay_file;
  reg [8*512:1] dump_file;
  real dump_from_ns;
  real dump_to_ns;
  integer file;
  integer fields;
  integer mismatches = 0;
  reg [7:0] kind;
  reg [63:0] when;
  reg [526:0] value;

  // Activity window
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
        $display("REPLAY FAIL: +dump_from_ns and +dump_to_ns are needed");
        $finish;
      end
      #(dump_from_ns * 1000.0);
      $dumpfile(dump_file);
      $dumpvars(0, dut);
      #((dump_to_ns - dump_from_ns) * 1000.0);
      $dumpflush;
      $display("REPLAY DONE %0t ps, %0d handshake mismatches", $time, mismatches);
      $finish;
    end
  end

  // Recorded inputs and handshakes, in time order
  initial begin
    if (!$value$plusargs("replay_file=%s", replay_file)) begin
      $display("REPLAY FAIL: +replay_file is needed");
      $finish;
    end
    file = $fopen(replay_file, "r");
    if (file == 0) begin
      $display("REPLAY FAIL: cannot open the recording");
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%c %d %h\n", kind, when, value);
      if (fields == 3) begin
        if (when > $time) #(when - $time);
        if (kind == "I") begin
          // Changes within one time step keep their recorded order, so a
          // flop sees what the testbench drove after a clock edge only on
          // the next edge.
          inputs = value;
          #0;
        end else if (handshakes !== value[30:0]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10)
            $display("REPLAY MISMATCH at %0d ps: handshakes %h, recorded %h", when, handshakes, value[30:0]);
        end
      end
    end
    $display("REPLAY DONE %0t ps, %0d handshake mismatches", $time, mismatches);
    $finish;
  end
endmodule
