// quartzsite-cpe top level: eight lanes and the shared services
module cpe_top (
    input  wire         core_clk,
    input  wire         core_rst_n,

    // links
    input  wire [7:0]   rx_fwd_clk,
    input  wire [127:0] rx_data,
    input  wire [7:0]   rx_valid,
    input  wire [7:0]   rx_last,
    input  wire [7:0]   rx_credit,
    output wire [7:0]   tx_fwd_clk,
    output wire [127:0] tx_data,
    output wire [7:0]   tx_valid,
    output wire [7:0]   tx_last,
    output wire [7:0]   tx_credit,

    // AXI4 manager
    output wire [5:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_awlock,
    output wire [3:0]   m_axi_awcache,
    output wire [2:0]   m_axi_awprot,
    output wire [3:0]   m_axi_awqos,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [255:0] m_axi_wdata,
    output wire [31:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    input  wire [5:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    output wire [5:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arlock,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    output wire [3:0]   m_axi_arqos,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    input  wire [5:0]   m_axi_rid,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,

    // register port
    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    // test
    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // Clock roots and resets. The lanes take core_clk after the top's mux,
    // so that one trunk serves both levels, and select their own roots.
    wire clk;
    wire register_clk;
    wire rst_n;
    wire register_rst_n;

    cpe_clock_mux u_core_clock_mux (
        .clk_a    (core_clk),
        .clk_b    (scan_clk),
        .select_b (test_mode),
        .clk_out  (clk)
    );

    cpe_clock_mux u_reg_clock_mux (
        .clk_a    (reg_clk),
        .clk_b    (scan_clk),
        .select_b (test_mode),
        .clk_out  (register_clk)
    );

    cpe_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (rst_n)
    );

    cpe_reset_sync u_reg_reset_sync (
        .clk       (register_clk),
        .rst_in_n  (reg_rst_n),
        .rst_out_n (register_rst_n)
    );

    // The top's own chains 32 to 35 are stitched by the flow
    assign scan_out[35:32] = 4'd0;

    // Lane ports
    wire [7:0]   lane_cmd_valid;
    wire [15:0]  lane_cmd_slot;
    wire [15:0]  lane_cmd_op;
    wire [159:0] lane_cmd_tag;
    wire [47:0]  lane_cmd_line;
    wire [7:0]   lane_al_valid;
    wire [15:0]  lane_al_slot;
    wire [15:0]  lane_al_seg;
    wire [31:0]  lane_al_class;
    wire [7:0]   lane_al_raw;
    wire [87:0]  lane_al_len;
    wire [87:0]  lane_al_tokens;
    wire [7:0]   lane_cz_valid;
    wire [511:0] lane_cz_data;
    wire [7:0]   lane_cz_last;
    wire [7:0]   lane_cz_restart;
    wire [7:0]   lane_dz_credit;
    wire [7:0]   lane_link_up;
    wire [7:0]   lane_link_fault;

    reg  [7:0]   lane_rsp_valid;
    wire [15:0]  lane_rsp_slot;
    wire [31:0]  lane_rsp_status;
    reg  [7:0]   lane_gr_valid;
    wire [7:0]   lane_gr_ok;
    reg  [7:0]   lane_cz_credit;
    reg  [7:0]   lane_dz_valid;
    wire [511:0] lane_dz_data;
    wire [7:0]   lane_dz_first;
    wire [7:0]   lane_dz_last;
    wire [7:0]   lane_dz_raw;
    wire [87:0]  lane_dz_len;
    wire [7:0]   lane_dz_error;
    reg  [7:0]   lane_enable_q;

    // Lanes
    cpe_lane u_lane_0 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[0]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .rx_data     (rx_data[15:0]),
        .rx_valid    (rx_valid[0]),
        .rx_last     (rx_last[0]),
        .rx_credit   (rx_credit[0]),
        .tx_fwd_clk  (tx_fwd_clk[0]),
        .tx_data     (tx_data[15:0]),
        .tx_valid    (tx_valid[0]),
        .tx_last     (tx_last[0]),
        .tx_credit   (tx_credit[0]),
        .cmd_valid   (lane_cmd_valid[0]),
        .cmd_slot    (lane_cmd_slot[1:0]),
        .cmd_op      (lane_cmd_op[1:0]),
        .cmd_tag     (lane_cmd_tag[19:0]),
        .cmd_line    (lane_cmd_line[5:0]),
        .rsp_valid   (lane_rsp_valid[0]),
        .rsp_slot    (lane_rsp_slot[1:0]),
        .rsp_status  (lane_rsp_status[3:0]),
        .al_valid    (lane_al_valid[0]),
        .al_slot     (lane_al_slot[1:0]),
        .al_seg      (lane_al_seg[1:0]),
        .al_class    (lane_al_class[3:0]),
        .al_raw      (lane_al_raw[0]),
        .al_len      (lane_al_len[10:0]),
        .al_tokens   (lane_al_tokens[10:0]),
        .gr_valid    (lane_gr_valid[0]),
        .gr_ok       (lane_gr_ok[0]),
        .cz_valid    (lane_cz_valid[0]),
        .cz_data     (lane_cz_data[63:0]),
        .cz_last     (lane_cz_last[0]),
        .cz_restart  (lane_cz_restart[0]),
        .cz_credit   (lane_cz_credit[0]),
        .dz_valid    (lane_dz_valid[0]),
        .dz_data     (lane_dz_data[63:0]),
        .dz_first    (lane_dz_first[0]),
        .dz_last     (lane_dz_last[0]),
        .dz_raw      (lane_dz_raw[0]),
        .dz_len      (lane_dz_len[10:0]),
        .dz_error    (lane_dz_error[0]),
        .dz_credit   (lane_dz_credit[0]),
        .lane_enable (lane_enable_q[0]),
        .link_up     (lane_link_up[0]),
        .link_fault  (lane_link_fault[0])
    );

    cpe_lane u_lane_1 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[1]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .rx_data     (rx_data[31:16]),
        .rx_valid    (rx_valid[1]),
        .rx_last     (rx_last[1]),
        .rx_credit   (rx_credit[1]),
        .tx_fwd_clk  (tx_fwd_clk[1]),
        .tx_data     (tx_data[31:16]),
        .tx_valid    (tx_valid[1]),
        .tx_last     (tx_last[1]),
        .tx_credit   (tx_credit[1]),
        .cmd_valid   (lane_cmd_valid[1]),
        .cmd_slot    (lane_cmd_slot[3:2]),
        .cmd_op      (lane_cmd_op[3:2]),
        .cmd_tag     (lane_cmd_tag[39:20]),
        .cmd_line    (lane_cmd_line[11:6]),
        .rsp_valid   (lane_rsp_valid[1]),
        .rsp_slot    (lane_rsp_slot[3:2]),
        .rsp_status  (lane_rsp_status[7:4]),
        .al_valid    (lane_al_valid[1]),
        .al_slot     (lane_al_slot[3:2]),
        .al_seg      (lane_al_seg[3:2]),
        .al_class    (lane_al_class[7:4]),
        .al_raw      (lane_al_raw[1]),
        .al_len      (lane_al_len[21:11]),
        .al_tokens   (lane_al_tokens[21:11]),
        .gr_valid    (lane_gr_valid[1]),
        .gr_ok       (lane_gr_ok[1]),
        .cz_valid    (lane_cz_valid[1]),
        .cz_data     (lane_cz_data[127:64]),
        .cz_last     (lane_cz_last[1]),
        .cz_restart  (lane_cz_restart[1]),
        .cz_credit   (lane_cz_credit[1]),
        .dz_valid    (lane_dz_valid[1]),
        .dz_data     (lane_dz_data[127:64]),
        .dz_first    (lane_dz_first[1]),
        .dz_last     (lane_dz_last[1]),
        .dz_raw      (lane_dz_raw[1]),
        .dz_len      (lane_dz_len[21:11]),
        .dz_error    (lane_dz_error[1]),
        .dz_credit   (lane_dz_credit[1]),
        .lane_enable (lane_enable_q[1]),
        .link_up     (lane_link_up[1]),
        .link_fault  (lane_link_fault[1])
    );

    cpe_lane u_lane_2 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[2]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .rx_data     (rx_data[47:32]),
        .rx_valid    (rx_valid[2]),
        .rx_last     (rx_last[2]),
        .rx_credit   (rx_credit[2]),
        .tx_fwd_clk  (tx_fwd_clk[2]),
        .tx_data     (tx_data[47:32]),
        .tx_valid    (tx_valid[2]),
        .tx_last     (tx_last[2]),
        .tx_credit   (tx_credit[2]),
        .cmd_valid   (lane_cmd_valid[2]),
        .cmd_slot    (lane_cmd_slot[5:4]),
        .cmd_op      (lane_cmd_op[5:4]),
        .cmd_tag     (lane_cmd_tag[59:40]),
        .cmd_line    (lane_cmd_line[17:12]),
        .rsp_valid   (lane_rsp_valid[2]),
        .rsp_slot    (lane_rsp_slot[5:4]),
        .rsp_status  (lane_rsp_status[11:8]),
        .al_valid    (lane_al_valid[2]),
        .al_slot     (lane_al_slot[5:4]),
        .al_seg      (lane_al_seg[5:4]),
        .al_class    (lane_al_class[11:8]),
        .al_raw      (lane_al_raw[2]),
        .al_len      (lane_al_len[32:22]),
        .al_tokens   (lane_al_tokens[32:22]),
        .gr_valid    (lane_gr_valid[2]),
        .gr_ok       (lane_gr_ok[2]),
        .cz_valid    (lane_cz_valid[2]),
        .cz_data     (lane_cz_data[191:128]),
        .cz_last     (lane_cz_last[2]),
        .cz_restart  (lane_cz_restart[2]),
        .cz_credit   (lane_cz_credit[2]),
        .dz_valid    (lane_dz_valid[2]),
        .dz_data     (lane_dz_data[191:128]),
        .dz_first    (lane_dz_first[2]),
        .dz_last     (lane_dz_last[2]),
        .dz_raw      (lane_dz_raw[2]),
        .dz_len      (lane_dz_len[32:22]),
        .dz_error    (lane_dz_error[2]),
        .dz_credit   (lane_dz_credit[2]),
        .lane_enable (lane_enable_q[2]),
        .link_up     (lane_link_up[2]),
        .link_fault  (lane_link_fault[2])
    );

    cpe_lane u_lane_3 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[3]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .rx_data     (rx_data[63:48]),
        .rx_valid    (rx_valid[3]),
        .rx_last     (rx_last[3]),
        .rx_credit   (rx_credit[3]),
        .tx_fwd_clk  (tx_fwd_clk[3]),
        .tx_data     (tx_data[63:48]),
        .tx_valid    (tx_valid[3]),
        .tx_last     (tx_last[3]),
        .tx_credit   (tx_credit[3]),
        .cmd_valid   (lane_cmd_valid[3]),
        .cmd_slot    (lane_cmd_slot[7:6]),
        .cmd_op      (lane_cmd_op[7:6]),
        .cmd_tag     (lane_cmd_tag[79:60]),
        .cmd_line    (lane_cmd_line[23:18]),
        .rsp_valid   (lane_rsp_valid[3]),
        .rsp_slot    (lane_rsp_slot[7:6]),
        .rsp_status  (lane_rsp_status[15:12]),
        .al_valid    (lane_al_valid[3]),
        .al_slot     (lane_al_slot[7:6]),
        .al_seg      (lane_al_seg[7:6]),
        .al_class    (lane_al_class[15:12]),
        .al_raw      (lane_al_raw[3]),
        .al_len      (lane_al_len[43:33]),
        .al_tokens   (lane_al_tokens[43:33]),
        .gr_valid    (lane_gr_valid[3]),
        .gr_ok       (lane_gr_ok[3]),
        .cz_valid    (lane_cz_valid[3]),
        .cz_data     (lane_cz_data[255:192]),
        .cz_last     (lane_cz_last[3]),
        .cz_restart  (lane_cz_restart[3]),
        .cz_credit   (lane_cz_credit[3]),
        .dz_valid    (lane_dz_valid[3]),
        .dz_data     (lane_dz_data[255:192]),
        .dz_first    (lane_dz_first[3]),
        .dz_last     (lane_dz_last[3]),
        .dz_raw      (lane_dz_raw[3]),
        .dz_len      (lane_dz_len[43:33]),
        .dz_error    (lane_dz_error[3]),
        .dz_credit   (lane_dz_credit[3]),
        .lane_enable (lane_enable_q[3]),
        .link_up     (lane_link_up[3]),
        .link_fault  (lane_link_fault[3])
    );

    cpe_lane u_lane_4 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[4]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16]),
        .rx_data     (rx_data[79:64]),
        .rx_valid    (rx_valid[4]),
        .rx_last     (rx_last[4]),
        .rx_credit   (rx_credit[4]),
        .tx_fwd_clk  (tx_fwd_clk[4]),
        .tx_data     (tx_data[79:64]),
        .tx_valid    (tx_valid[4]),
        .tx_last     (tx_last[4]),
        .tx_credit   (tx_credit[4]),
        .cmd_valid   (lane_cmd_valid[4]),
        .cmd_slot    (lane_cmd_slot[9:8]),
        .cmd_op      (lane_cmd_op[9:8]),
        .cmd_tag     (lane_cmd_tag[99:80]),
        .cmd_line    (lane_cmd_line[29:24]),
        .rsp_valid   (lane_rsp_valid[4]),
        .rsp_slot    (lane_rsp_slot[9:8]),
        .rsp_status  (lane_rsp_status[19:16]),
        .al_valid    (lane_al_valid[4]),
        .al_slot     (lane_al_slot[9:8]),
        .al_seg      (lane_al_seg[9:8]),
        .al_class    (lane_al_class[19:16]),
        .al_raw      (lane_al_raw[4]),
        .al_len      (lane_al_len[54:44]),
        .al_tokens   (lane_al_tokens[54:44]),
        .gr_valid    (lane_gr_valid[4]),
        .gr_ok       (lane_gr_ok[4]),
        .cz_valid    (lane_cz_valid[4]),
        .cz_data     (lane_cz_data[319:256]),
        .cz_last     (lane_cz_last[4]),
        .cz_restart  (lane_cz_restart[4]),
        .cz_credit   (lane_cz_credit[4]),
        .dz_valid    (lane_dz_valid[4]),
        .dz_data     (lane_dz_data[319:256]),
        .dz_first    (lane_dz_first[4]),
        .dz_last     (lane_dz_last[4]),
        .dz_raw      (lane_dz_raw[4]),
        .dz_len      (lane_dz_len[54:44]),
        .dz_error    (lane_dz_error[4]),
        .dz_credit   (lane_dz_credit[4]),
        .lane_enable (lane_enable_q[4]),
        .link_up     (lane_link_up[4]),
        .link_fault  (lane_link_fault[4])
    );

    cpe_lane u_lane_5 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[5]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:20]),
        .scan_out    (scan_out[23:20]),
        .rx_data     (rx_data[95:80]),
        .rx_valid    (rx_valid[5]),
        .rx_last     (rx_last[5]),
        .rx_credit   (rx_credit[5]),
        .tx_fwd_clk  (tx_fwd_clk[5]),
        .tx_data     (tx_data[95:80]),
        .tx_valid    (tx_valid[5]),
        .tx_last     (tx_last[5]),
        .tx_credit   (tx_credit[5]),
        .cmd_valid   (lane_cmd_valid[5]),
        .cmd_slot    (lane_cmd_slot[11:10]),
        .cmd_op      (lane_cmd_op[11:10]),
        .cmd_tag     (lane_cmd_tag[119:100]),
        .cmd_line    (lane_cmd_line[35:30]),
        .rsp_valid   (lane_rsp_valid[5]),
        .rsp_slot    (lane_rsp_slot[11:10]),
        .rsp_status  (lane_rsp_status[23:20]),
        .al_valid    (lane_al_valid[5]),
        .al_slot     (lane_al_slot[11:10]),
        .al_seg      (lane_al_seg[11:10]),
        .al_class    (lane_al_class[23:20]),
        .al_raw      (lane_al_raw[5]),
        .al_len      (lane_al_len[65:55]),
        .al_tokens   (lane_al_tokens[65:55]),
        .gr_valid    (lane_gr_valid[5]),
        .gr_ok       (lane_gr_ok[5]),
        .cz_valid    (lane_cz_valid[5]),
        .cz_data     (lane_cz_data[383:320]),
        .cz_last     (lane_cz_last[5]),
        .cz_restart  (lane_cz_restart[5]),
        .cz_credit   (lane_cz_credit[5]),
        .dz_valid    (lane_dz_valid[5]),
        .dz_data     (lane_dz_data[383:320]),
        .dz_first    (lane_dz_first[5]),
        .dz_last     (lane_dz_last[5]),
        .dz_raw      (lane_dz_raw[5]),
        .dz_len      (lane_dz_len[65:55]),
        .dz_error    (lane_dz_error[5]),
        .dz_credit   (lane_dz_credit[5]),
        .lane_enable (lane_enable_q[5]),
        .link_up     (lane_link_up[5]),
        .link_fault  (lane_link_fault[5])
    );

    cpe_lane u_lane_6 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[6]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[27:24]),
        .scan_out    (scan_out[27:24]),
        .rx_data     (rx_data[111:96]),
        .rx_valid    (rx_valid[6]),
        .rx_last     (rx_last[6]),
        .rx_credit   (rx_credit[6]),
        .tx_fwd_clk  (tx_fwd_clk[6]),
        .tx_data     (tx_data[111:96]),
        .tx_valid    (tx_valid[6]),
        .tx_last     (tx_last[6]),
        .tx_credit   (tx_credit[6]),
        .cmd_valid   (lane_cmd_valid[6]),
        .cmd_slot    (lane_cmd_slot[13:12]),
        .cmd_op      (lane_cmd_op[13:12]),
        .cmd_tag     (lane_cmd_tag[139:120]),
        .cmd_line    (lane_cmd_line[41:36]),
        .rsp_valid   (lane_rsp_valid[6]),
        .rsp_slot    (lane_rsp_slot[13:12]),
        .rsp_status  (lane_rsp_status[27:24]),
        .al_valid    (lane_al_valid[6]),
        .al_slot     (lane_al_slot[13:12]),
        .al_seg      (lane_al_seg[13:12]),
        .al_class    (lane_al_class[27:24]),
        .al_raw      (lane_al_raw[6]),
        .al_len      (lane_al_len[76:66]),
        .al_tokens   (lane_al_tokens[76:66]),
        .gr_valid    (lane_gr_valid[6]),
        .gr_ok       (lane_gr_ok[6]),
        .cz_valid    (lane_cz_valid[6]),
        .cz_data     (lane_cz_data[447:384]),
        .cz_last     (lane_cz_last[6]),
        .cz_restart  (lane_cz_restart[6]),
        .cz_credit   (lane_cz_credit[6]),
        .dz_valid    (lane_dz_valid[6]),
        .dz_data     (lane_dz_data[447:384]),
        .dz_first    (lane_dz_first[6]),
        .dz_last     (lane_dz_last[6]),
        .dz_raw      (lane_dz_raw[6]),
        .dz_len      (lane_dz_len[76:66]),
        .dz_error    (lane_dz_error[6]),
        .dz_credit   (lane_dz_credit[6]),
        .lane_enable (lane_enable_q[6]),
        .link_up     (lane_link_up[6]),
        .link_fault  (lane_link_fault[6])
    );

    cpe_lane u_lane_7 (
        .core_clk    (clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk[7]),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:28]),
        .scan_out    (scan_out[31:28]),
        .rx_data     (rx_data[127:112]),
        .rx_valid    (rx_valid[7]),
        .rx_last     (rx_last[7]),
        .rx_credit   (rx_credit[7]),
        .tx_fwd_clk  (tx_fwd_clk[7]),
        .tx_data     (tx_data[127:112]),
        .tx_valid    (tx_valid[7]),
        .tx_last     (tx_last[7]),
        .tx_credit   (tx_credit[7]),
        .cmd_valid   (lane_cmd_valid[7]),
        .cmd_slot    (lane_cmd_slot[15:14]),
        .cmd_op      (lane_cmd_op[15:14]),
        .cmd_tag     (lane_cmd_tag[159:140]),
        .cmd_line    (lane_cmd_line[47:42]),
        .rsp_valid   (lane_rsp_valid[7]),
        .rsp_slot    (lane_rsp_slot[15:14]),
        .rsp_status  (lane_rsp_status[31:28]),
        .al_valid    (lane_al_valid[7]),
        .al_slot     (lane_al_slot[15:14]),
        .al_seg      (lane_al_seg[15:14]),
        .al_class    (lane_al_class[31:28]),
        .al_raw      (lane_al_raw[7]),
        .al_len      (lane_al_len[87:77]),
        .al_tokens   (lane_al_tokens[87:77]),
        .gr_valid    (lane_gr_valid[7]),
        .gr_ok       (lane_gr_ok[7]),
        .cz_valid    (lane_cz_valid[7]),
        .cz_data     (lane_cz_data[511:448]),
        .cz_last     (lane_cz_last[7]),
        .cz_restart  (lane_cz_restart[7]),
        .cz_credit   (lane_cz_credit[7]),
        .dz_valid    (lane_dz_valid[7]),
        .dz_data     (lane_dz_data[511:448]),
        .dz_first    (lane_dz_first[7]),
        .dz_last     (lane_dz_last[7]),
        .dz_raw      (lane_dz_raw[7]),
        .dz_len      (lane_dz_len[87:77]),
        .dz_error    (lane_dz_error[7]),
        .dz_credit   (lane_dz_credit[7]),
        .lane_enable (lane_enable_q[7]),
        .link_up     (lane_link_up[7]),
        .link_fault  (lane_link_fault[7])
    );

    // Lane-to-top input registers. The cz_ signals have theirs in the write
    // staging, whose word slots load straight from the lanes.
    reg [7:0]   cmd_valid;
    reg [15:0]  cmd_slot;
    reg [15:0]  cmd_op;
    reg [159:0] cmd_tag;
    reg [47:0]  cmd_line;
    reg [7:0]   al_valid;
    wire [15:0] al_slot;
    wire [15:0] al_seg;
    wire [31:0] al_class;
    wire [7:0]  al_raw;
    wire [87:0] al_len;
    wire [87:0] al_tokens;
    reg [7:0]   dz_credit;
    reg [7:0]   link_up;
    reg [7:0]   link_fault;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid  <= 8'd0;
            al_valid   <= 8'd0;
            dz_credit  <= 8'd0;
            link_up    <= 8'd0;
            link_fault <= 8'd0;
        end else begin
            cmd_valid  <= lane_cmd_valid;
            al_valid   <= lane_al_valid;
            dz_credit  <= lane_dz_credit;
            link_up    <= lane_link_up;
            link_fault <= lane_link_fault;
        end
    end

    always @(posedge clk) begin
        cmd_slot  <= lane_cmd_slot;
        cmd_op    <= lane_cmd_op;
        cmd_tag   <= lane_cmd_tag;
        cmd_line  <= lane_cmd_line;
    end

    // A request's fields load with its valid and stay until the next one,
    // since the allocator reads them again for the grant
    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : request_input
            cpe_gated_register #(
                .WIDTH (31)
            ) u_fields (
                .clk         (clk),
                .load        (lane_al_valid[lane]),
                .test_enable (scan_en),
                .data_in     ({lane_al_slot[2 * lane +: 2], lane_al_seg[2 * lane +: 2], lane_al_class[4 * lane +: 4],
                               lane_al_raw[lane], lane_al_len[11 * lane +: 11], lane_al_tokens[11 * lane +: 11]}),
                .data_out    ({al_slot[2 * lane +: 2], al_seg[2 * lane +: 2], al_class[4 * lane +: 4],
                               al_raw[lane], al_len[11 * lane +: 11], al_tokens[11 * lane +: 11]})
            );
        end
    endgenerate

    // Unit outputs toward the lanes
    wire [7:0]   rsp_valid;
    wire [15:0]  rsp_slot;
    wire [31:0]  rsp_status;
    wire [7:0]   gr_valid;
    wire [7:0]   gr_ok;
    wire [7:0]   cz_credit;
    wire [7:0]   dz_valid;
    wire [511:0] dz_data;
    wire [7:0]   dz_first;
    wire [7:0]   dz_last;
    wire [7:0]   dz_raw;
    wire [87:0]  dz_len;
    wire [7:0]   dz_error;
    wire         lane_enable;

    // Top-to-lane output registers
    always @(posedge clk) begin
        if (!rst_n) begin
            lane_rsp_valid <= 8'd0;
            lane_gr_valid  <= 8'd0;
            lane_cz_credit <= 8'd0;
            lane_dz_valid  <= 8'd0;
            lane_enable_q  <= 8'd0;
        end else begin
            lane_rsp_valid <= rsp_valid;
            lane_gr_valid  <= gr_valid;
            lane_cz_credit <= cz_credit;
            lane_dz_valid  <= dz_valid;
            lane_enable_q  <= {8{lane_enable}};
        end
    end

    // The data registers hold inverted values, so the lane ports take the
    // flops' inverted outputs without an inverter on each bit.
    reg [687:0] lane_data_n;

    always @(posedge clk) begin
        lane_data_n <= ~{rsp_slot, rsp_status, gr_ok, dz_data, dz_first, dz_last, dz_raw, dz_len, dz_error};
    end

    assign {lane_rsp_slot, lane_rsp_status, lane_gr_ok, lane_dz_data, lane_dz_first, lane_dz_last, lane_dz_raw,
            lane_dz_len, lane_dz_error} = ~lane_data_n;

    // Allocator to tracker
    wire         grant_valid;
    wire [2:0]   grant_lane;
    wire [1:0]   grant_slot;
    wire [1:0]   grant_seg;
    wire         grant_ok;
    wire         grant_read_error;
    wire [3:0]   grant_class;
    wire [19:0]  grant_index;
    wire         grant_raw;
    wire [10:0]  grant_len;
    wire [10:0]  grant_tokens;
    wire         free_valid;
    wire         free_ready;
    wire [3:0]   free_class;
    wire [19:0]  free_index;

    // Tracker to staging and read return
    wire         drain_valid;
    wire         drain_ready;
    wire [2:0]   drain_lane;
    wire [33:0]  drain_address;
    wire [4:0]   drain_lines;
    wire         drain_drop;
    wire         drain_done_valid;
    wire [2:0]   drain_done_lane;
    wire         drain_done_error;
    wire         fetch_valid;
    wire         fetch_ready;
    wire [2:0]   fetch_lane;
    wire [33:0]  fetch_address;
    wire [4:0]   fetch_lines;
    wire         fetch_raw;
    wire [10:0]  fetch_len;
    wire         fetch_skip;
    wire         fetch_done_valid;
    wire [2:0]   fetch_done_lane;
    wire         fetch_done_error;

    // AXI clients
    wire         mr_valid;
    wire         mr_ready;
    wire [34:0]  mr_address;
    wire         mr_resp_valid;
    wire         mr_resp_error;
    wire         mw_valid;
    wire         mw_ready;
    wire [34:0]  mw_address;
    wire [255:0] mw_data;
    wire         mw_resp_valid;
    wire         mw_resp_error;
    wire         sf_valid;
    wire         sf_ready;
    wire [34:0]  sf_address;
    wire         sf_resp_valid;
    wire         sf_resp_error;
    wire         ss_valid;
    wire         ss_ready;
    wire [34:0]  ss_address;
    wire [255:0] ss_data;
    wire         ss_resp_valid;
    wire         ss_resp_error;
    wire [255:0] read_data;
    wire         sw_valid;
    wire         sw_ready;
    wire [2:0]   sw_lane;
    wire [33:0]  sw_address;
    wire         wbeat_valid;
    wire         wbeat_ready;
    wire [255:0] wbeat_data;
    wire         wbeat_last;
    wire         swb_valid;
    wire [2:0]   swb_lane;
    wire         swb_error;
    wire         sr_valid;
    wire         sr_ready;
    wire [2:0]   sr_lane;
    wire [33:0]  sr_address;
    wire         srd_valid;
    wire [2:0]   srd_lane;
    wire         srd_error;

    // Registers
    wire         enable;
    wire [34:0]  map_base;
    wire [20:0]  map_entries;
    wire [543:0] slot_base;
    wire [3:0]   view_class;
    wire [20:0]  view_free_count;
    wire [20:0]  view_bump;
    wire [20:0]  view_stack_depth;
    wire [19:0]  view_slot_count;
    wire [319:0] slot_count;
    wire [15:0]  slot_count_written;
    wire [559:0] stack_base;
    wire         ready;
    wire         clearing;
    wire         tracker_idle;
    wire         evict_ok;
    wire         fault_ok;
    wire         discard_ok;
    wire         failure;
    wire         write_error;
    wire         read_error;
    wire         staging_idle;
    wire         return_idle;
    wire         manager_idle;
    wire         allocator_idle;

    cpe_tracker u_tracker (
        .clk                (clk),
        .rst_n              (rst_n),
        .cmd_valid          (cmd_valid),
        .cmd_slot           (cmd_slot),
        .cmd_op             (cmd_op),
        .cmd_tag            (cmd_tag),
        .cmd_line           (cmd_line),
        .rsp_valid          (rsp_valid),
        .rsp_slot           (rsp_slot),
        .rsp_status         (rsp_status),
        .grant_valid        (grant_valid),
        .grant_lane         (grant_lane),
        .grant_slot         (grant_slot),
        .grant_seg          (grant_seg),
        .grant_ok           (grant_ok),
        .grant_read_error   (grant_read_error),
        .grant_class        (grant_class),
        .grant_index        (grant_index),
        .grant_raw          (grant_raw),
        .grant_len          (grant_len),
        .grant_tokens       (grant_tokens),
        .free_valid         (free_valid),
        .free_ready         (free_ready),
        .free_class         (free_class),
        .free_index         (free_index),
        .drain_valid        (drain_valid),
        .drain_ready        (drain_ready),
        .drain_lane         (drain_lane),
        .drain_address      (drain_address),
        .drain_lines        (drain_lines),
        .drain_drop         (drain_drop),
        .drain_done_valid   (drain_done_valid),
        .drain_done_lane    (drain_done_lane),
        .drain_done_error   (drain_done_error),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_lane         (fetch_lane),
        .fetch_address      (fetch_address),
        .fetch_lines        (fetch_lines),
        .fetch_raw          (fetch_raw),
        .fetch_len          (fetch_len),
        .fetch_last_segment (),
        .fetch_skip         (fetch_skip),
        .fetch_done_valid   (fetch_done_valid),
        .fetch_done_lane    (fetch_done_lane),
        .fetch_done_error   (fetch_done_error),
        .mr_valid           (mr_valid),
        .mr_ready           (mr_ready),
        .mr_address         (mr_address),
        .mr_resp_valid      (mr_resp_valid),
        .mr_resp_data       (read_data),
        .mr_resp_error      (mr_resp_error),
        .mw_valid           (mw_valid),
        .mw_ready           (mw_ready),
        .mw_address         (mw_address),
        .mw_data            (mw_data),
        .mw_resp_valid      (mw_resp_valid),
        .mw_resp_error      (mw_resp_error),
        .map_base           (map_base),
        .map_entries        (map_entries),
        .slot_base          (slot_base),
        .enable             (enable),
        .ready              (ready),
        .clearing           (clearing),
        .idle               (tracker_idle),
        .evict_ok           (evict_ok),
        .fault_ok           (fault_ok),
        .discard_ok         (discard_ok),
        .failure            (failure),
        .lane_enable        (lane_enable)
    );

    cpe_allocator u_allocator (
        .clk           (clk),
        .rst_n         (rst_n),
        .al_valid      (al_valid),
        .al_slot       (al_slot),
        .al_seg        (al_seg),
        .al_class      (al_class),
        .al_raw        (al_raw),
        .al_len        (al_len),
        .al_tokens     (al_tokens),
        .gr_valid      (gr_valid),
        .gr_ok         (gr_ok),
        .grant_valid   (grant_valid),
        .grant_lane    (grant_lane),
        .grant_slot    (grant_slot),
        .grant_seg     (grant_seg),
        .grant_ok      (grant_ok),
        .grant_read_error (grant_read_error),
        .grant_class   (grant_class),
        .grant_index   (grant_index),
        .grant_raw     (grant_raw),
        .grant_len     (grant_len),
        .grant_tokens  (grant_tokens),
        .free_valid    (free_valid),
        .free_ready    (free_ready),
        .free_class    (free_class),
        .free_index    (free_index),
        .sf_valid      (sf_valid),
        .sf_ready      (sf_ready),
        .sf_address    (sf_address),
        .sf_resp_valid (sf_resp_valid),
        .sf_resp_data  (read_data),
        .sf_resp_error (sf_resp_error),
        .ss_valid      (ss_valid),
        .ss_ready      (ss_ready),
        .ss_address    (ss_address),
        .ss_data       (ss_data),
        .ss_resp_valid (ss_resp_valid),
        .ss_resp_error (ss_resp_error),
        .view_class       (view_class),
        .view_free_count  (view_free_count),
        .view_bump        (view_bump),
        .view_stack_depth (view_stack_depth),
        .view_slot_count  (view_slot_count),
        .slot_count    (slot_count),
        .slot_count_written (slot_count_written),
        .stack_base    (stack_base),
        .engine_idle   (allocator_idle)
    );

    // Staging and read return run on gated clocks, open while busy and
    // throughout reset.
    wire staging_clk;
    wire staging_clock_request;
    wire staging_drain_ready;
    wire return_clk;
    wire return_clock_request;
    wire return_fetch_ready;

    // Root gate enables. The gates sit at the root, so each enable comes from
    // a flop beside its gate and sees a request one cycle late. To cover that
    // cycle, the staging takes lane words on the free clock, the credits come
    // from the lane pins, and a drain or fetch is accepted only with the gate open.
    reg gate_reset_n_q;
    reg staging_gate_enable_q;
    reg return_gate_enable_q;

    always @(posedge clk) begin
        gate_reset_n_q        <= rst_n;
        staging_gate_enable_q <= staging_clock_request || !gate_reset_n_q;
        return_gate_enable_q  <= return_clock_request || (|lane_dz_credit) || !gate_reset_n_q;
    end

    assign drain_ready = staging_drain_ready && staging_gate_enable_q;
    assign fetch_ready = return_fetch_ready && return_gate_enable_q;

    cpe_clock_gate u_staging_clock_gate (
        .clk_in      (clk),
        .enable      (staging_gate_enable_q),
        .test_enable (scan_en),
        .clk_out     (staging_clk)
    );

    cpe_clock_gate u_return_clock_gate (
        .clk_in      (clk),
        .enable      (return_gate_enable_q),
        .test_enable (scan_en),
        .clk_out     (return_clk)
    );

    cpe_write_staging u_write_staging (
        .clk              (staging_clk),
        .free_clk         (clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .cz_valid         (lane_cz_valid),
        .cz_data          (lane_cz_data),
        .cz_last          (lane_cz_last),
        .cz_restart       (lane_cz_restart),
        .cz_credit        (cz_credit),
        .drain_valid      (drain_valid),
        .drain_ready      (staging_drain_ready),
        .drain_lane       (drain_lane),
        .drain_address    (drain_address),
        .drain_lines      (drain_lines),
        .drain_drop       (drain_drop),
        .drain_done_valid (drain_done_valid),
        .drain_done_lane  (drain_done_lane),
        .drain_done_error (drain_done_error),
        .sw_valid         (sw_valid),
        .sw_ready         (sw_ready),
        .sw_lane          (sw_lane),
        .sw_address       (sw_address),
        .wbeat_valid      (wbeat_valid),
        .wbeat_ready      (wbeat_ready),
        .wbeat_data       (wbeat_data),
        .wbeat_last       (wbeat_last),
        .swb_valid        (swb_valid),
        .swb_lane         (swb_lane),
        .swb_error        (swb_error),
        .clock_request    (staging_clock_request),
        .idle             (staging_idle)
    );

    cpe_read_return u_read_return (
        .clk              (return_clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .fetch_valid      (fetch_valid),
        .fetch_ready      (return_fetch_ready),
        .fetch_lane       (fetch_lane),
        .fetch_address    (fetch_address),
        .fetch_lines      (fetch_lines),
        .fetch_raw        (fetch_raw),
        .fetch_len        (fetch_len),
        .fetch_skip       (fetch_skip),
        .fetch_done_valid (fetch_done_valid),
        .fetch_done_lane  (fetch_done_lane),
        .fetch_done_error (fetch_done_error),
        .sr_valid         (sr_valid),
        .sr_ready         (sr_ready),
        .sr_lane          (sr_lane),
        .sr_address       (sr_address),
        .srd_valid        (srd_valid),
        .srd_lane         (srd_lane),
        .srd_error        (srd_error),
        .read_data        (read_data),
        .dz_valid         (dz_valid),
        .dz_data          (dz_data),
        .dz_first         (dz_first),
        .dz_last          (dz_last),
        .dz_raw           (dz_raw),
        .dz_len           (dz_len),
        .dz_error         (dz_error),
        .dz_credit        (dz_credit),
        .clock_request    (return_clock_request),
        .idle             (return_idle)
    );

    cpe_axi_manager u_axi_manager (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .sw_valid       (sw_valid),
        .sw_ready       (sw_ready),
        .sw_lane        (sw_lane),
        .sw_address     (sw_address),
        .wbeat_valid    (wbeat_valid),
        .wbeat_ready    (wbeat_ready),
        .wbeat_data     (wbeat_data),
        .wbeat_last     (wbeat_last),
        .swb_valid      (swb_valid),
        .swb_lane       (swb_lane),
        .swb_error      (swb_error),
        .mw_valid       (mw_valid),
        .mw_ready       (mw_ready),
        .mw_address     (mw_address),
        .mw_data        (mw_data),
        .mw_resp_valid  (mw_resp_valid),
        .mw_resp_error  (mw_resp_error),
        .ss_valid       (ss_valid),
        .ss_ready       (ss_ready),
        .ss_address     (ss_address),
        .ss_data        (ss_data),
        .ss_resp_valid  (ss_resp_valid),
        .ss_resp_error  (ss_resp_error),
        .sr_valid       (sr_valid),
        .sr_ready       (sr_ready),
        .sr_lane        (sr_lane),
        .sr_address     (sr_address),
        .srd_valid      (srd_valid),
        .srd_lane       (srd_lane),
        .srd_error      (srd_error),
        .mr_valid       (mr_valid),
        .mr_ready       (mr_ready),
        .mr_address     (mr_address),
        .mr_resp_valid  (mr_resp_valid),
        .mr_resp_error  (mr_resp_error),
        .sf_valid       (sf_valid),
        .sf_ready       (sf_ready),
        .sf_address     (sf_address),
        .sf_resp_valid  (sf_resp_valid),
        .sf_resp_error  (sf_resp_error),
        .read_data      (read_data),
        .write_error    (write_error),
        .read_error     (read_error),
        .idle           (manager_idle),
        .m_axi_awid     (m_axi_awid),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_awsize   (m_axi_awsize),
        .m_axi_awburst  (m_axi_awburst),
        .m_axi_awlock   (m_axi_awlock),
        .m_axi_awcache  (m_axi_awcache),
        .m_axi_awprot   (m_axi_awprot),
        .m_axi_awqos    (m_axi_awqos),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_bid      (m_axi_bid),
        .m_axi_bresp    (m_axi_bresp),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .m_axi_arid     (m_axi_arid),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arlock   (m_axi_arlock),
        .m_axi_arcache  (m_axi_arcache),
        .m_axi_arprot   (m_axi_arprot),
        .m_axi_arqos    (m_axi_arqos),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_rid      (m_axi_rid),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready)
    );

    // Register port
    wire        access_valid;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    cpe_reg_port u_reg_port (
        .reg_clk        (register_clk),
        .reg_rst_n      (register_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (clk),
        .rst_n          (rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata)
    );

    cpe_registers u_registers (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .access_rdata     (access_rdata),
        .enable           (enable),
        .map_base         (map_base),
        .map_entries      (map_entries),
        .slot_base        (slot_base),
        .slot_count       (slot_count),
        .slot_count_written (slot_count_written),
        .stack_base       (stack_base),
        .ready            (ready),
        .clearing         (clearing),
        .tracker_idle     (tracker_idle),
        .datapath_idle    (staging_idle && return_idle && manager_idle && allocator_idle),
        .link_up          (link_up),
        .link_fault       (link_fault),
        .view_class       (view_class),
        .view_free_count  (view_free_count),
        .view_bump        (view_bump),
        .view_stack_depth (view_stack_depth),
        .view_slot_count  (view_slot_count),
        .write_error      (write_error),
        .read_error       (read_error),
        .evict_ok         (evict_ok),
        .fault_ok         (fault_ok),
        .discard_ok       (discard_ok),
        .failure          (failure)
    );

endmodule
