// Lane partition: link, command parser, compressor and decompressor.
// Every signal to and from the top is registered at the lane's edge. The
// compressor, the decompressor and the receive buffer's write side run on
// gated clocks that open for work and stay open while their domain is in
// reset, so that their synchronous resets always take effect.
module cpe_lane #(
    parameter CANDIDATES = 2
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        rx_fwd_clk,
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    input  wire        rx_credit,
    output wire        tx_fwd_clk,
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    output wire        tx_credit,

    output reg         cmd_valid,
    output reg  [1:0]  cmd_slot,
    output reg  [1:0]  cmd_op,
    output reg  [19:0] cmd_tag,
    output reg  [5:0]  cmd_line,
    input  wire        rsp_valid,
    input  wire [1:0]  rsp_slot,
    input  wire [3:0]  rsp_status,

    output reg         al_valid,
    output reg  [1:0]  al_slot,
    output reg  [1:0]  al_seg,
    output reg  [3:0]  al_class,
    output reg         al_raw,
    output reg  [10:0] al_len,
    output reg  [10:0] al_tokens,
    input  wire        gr_valid,
    input  wire        gr_ok,

    output reg         cz_valid,
    output reg  [63:0] cz_data,
    output reg         cz_last,
    output reg         cz_restart,
    input  wire        cz_credit,

    input  wire        dz_valid,
    input  wire [63:0] dz_data,
    input  wire        dz_first,
    input  wire        dz_last,
    input  wire        dz_raw,
    input  wire [10:0] dz_len,
    input  wire        dz_error,
    output reg         dz_credit,

    input  wire        lane_enable,
    output reg         link_up,
    output reg         link_fault
);

    // Scan chains are stitched by the flow
    assign scan_out = 4'd0;

    // Clock roots
    wire clk;
    wire rx_clk;

    cpe_clock_mux u_core_clock_mux (
        .clk_a    (core_clk),
        .clk_b    (scan_clk),
        .select_b (test_mode),
        .clk_out  (clk)
    );

    cpe_clock_mux u_rx_clock_mux (
        .clk_a    (rx_fwd_clk),
        .clk_b    (scan_clk),
        .select_b (test_mode),
        .clk_out  (rx_clk)
    );

    // Resets. The receive domain is released four rx_fwd_clk edges after
    // core_rst_n, through two synchronizers in a row.
    wire rst_n;
    wire rx_rst_early_n;
    wire rx_rst_n;

    cpe_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (rst_n)
    );

    cpe_reset_sync u_rx_reset_sync_0 (
        .clk       (rx_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (rx_rst_early_n)
    );

    cpe_reset_sync u_rx_reset_sync_1 (
        .clk       (rx_clk),
        .rst_in_n  (rx_rst_early_n),
        .rst_out_n (rx_rst_n)
    );

    // Input registers
    reg        rsp_valid_q;
    reg [1:0]  rsp_slot_q;
    reg [3:0]  rsp_status_q;
    reg        gr_valid_q;
    reg        gr_ok_q;
    reg        cz_credit_q;
    reg        dz_valid_q;
    reg [63:0] dz_data_q;
    reg        dz_first_q;
    reg        dz_last_q;
    reg        dz_raw_q;
    reg [10:0] dz_len_q;
    reg        dz_error_q;
    reg        lane_enable_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_valid_q   <= 1'b0;
            gr_valid_q    <= 1'b0;
            cz_credit_q   <= 1'b0;
            dz_valid_q    <= 1'b0;
            lane_enable_q <= 1'b0;
        end else begin
            rsp_valid_q   <= rsp_valid;
            gr_valid_q    <= gr_valid;
            cz_credit_q   <= cz_credit;
            dz_valid_q    <= dz_valid;
            lane_enable_q <= lane_enable;
        end
    end

    always @(posedge clk) begin
        rsp_slot_q   <= rsp_slot;
        rsp_status_q <= rsp_status;
        gr_ok_q      <= gr_ok;
        dz_data_q    <= dz_data;
        dz_first_q   <= dz_first;
        dz_last_q    <= dz_last;
        dz_raw_q     <= dz_raw;
        dz_len_q     <= dz_len;
        dz_error_q   <= dz_error;
    end

    // Link receive
    wire        rx_write_clk;
    wire        flit_valid;
    wire [15:0] flit_data;
    wire        flit_last;
    wire        flit_pop;
    wire        link_ready;
    wire        link_down_fault;
    wire [3:0]  far_credits;

    // The receive write gate's enable flop takes the pins, as the capture
    // flops do, so it opens in the cycle that a captured flit is written.
    reg rx_write_gate_enable_q;

    always @(posedge rx_clk) begin
        rx_write_gate_enable_q <= rx_valid || rx_credit || !rx_rst_n;
    end

    cpe_clock_gate u_rx_write_gate (
        .clk_in      (rx_clk),
        .enable      (rx_write_gate_enable_q),
        .test_enable (scan_en),
        .clk_out     (rx_write_clk)
    );

    cpe_link_rx u_link_rx (
        .rx_clk              (rx_clk),
        .rx_write_clk        (rx_write_clk),
        .rx_rst_n            (rx_rst_n),
        .clk                 (clk),
        .rst_n               (rst_n),
        .rx_data             (rx_data),
        .rx_valid            (rx_valid),
        .rx_last             (rx_last),
        .rx_credit           (rx_credit),
        .write_clock_request (),
        .flit_valid          (flit_valid),
        .flit_data           (flit_data),
        .flit_last           (flit_last),
        .flit_pop            (flit_pop),
        .link_up             (link_ready),
        .link_fault          (link_down_fault),
        .far_credits         (far_credits)
    );

    // Command parser
    wire        parser_cmd_valid;
    wire [1:0]  parser_cmd_slot;
    wire [1:0]  parser_cmd_op;
    wire [19:0] parser_cmd_tag;
    wire [5:0]  parser_cmd_line;
    wire        s_valid;
    wire        s_ready;
    wire [15:0] s_data;
    wire        s_first;
    wire        s_last;
    wire [1:0]  s_slot;
    wire        malformed_valid;
    wire [1:0]  malformed_op;
    wire [19:0] malformed_tag;
    wire        malformed_free;
    wire [3:0]  slot_release;
    wire [3:0]  answers_waiting;
    wire [79:0] slot_tag;
    wire [7:0]  slot_op;
    wire [23:0] slot_line;
    wire [3:0]  slot_framed;

    cpe_cmd_parser u_cmd_parser (
        .clk             (clk),
        .rst_n           (rst_n),
        .flit_valid      (flit_valid),
        .flit_data       (flit_data),
        .flit_last       (flit_last),
        .flit_pop        (flit_pop),
        .lane_enable     (lane_enable_q),
        .cmd_valid       (parser_cmd_valid),
        .cmd_slot        (parser_cmd_slot),
        .cmd_op          (parser_cmd_op),
        .cmd_tag         (parser_cmd_tag),
        .cmd_line        (parser_cmd_line),
        .s_valid         (s_valid),
        .s_ready         (s_ready),
        .s_data          (s_data),
        .s_first         (s_first),
        .s_last          (s_last),
        .s_slot          (s_slot),
        .malformed_valid (malformed_valid),
        .malformed_op    (malformed_op),
        .malformed_tag   (malformed_tag),
        .malformed_free  (malformed_free),
        .slot_release    (slot_release),
        .answers_waiting (answers_waiting),
        .slot_tag        (slot_tag),
        .slot_op         (slot_op),
        .slot_line       (slot_line),
        .slot_framed     (slot_framed)
    );

    // Compressor. Its clock also stays open while a one-cycle output is up,
    // so that the output is cleared on the next edge.
    wire        compressor_clk;
    wire        compressor_busy;
    wire        compressor_al_valid;
    wire [1:0]  compressor_al_slot;
    wire [1:0]  compressor_al_seg;
    wire [3:0]  compressor_al_class;
    wire        compressor_al_raw;
    wire [10:0] compressor_al_len;
    wire [10:0] compressor_al_tokens;
    wire        compressor_cz_valid;
    wire [63:0] compressor_cz_data;
    wire        compressor_cz_last;
    wire        compressor_cz_restart;

    // Root gate enables. Each enable comes from a flop beside its gate and sees
    // a request one cycle late, so the top's credit and word valid are taken
    // from the pins, and a page flit or page start only with the gate open.
    reg  gate_reset_n_q;
    reg  compressor_gate_enable_q;
    wire compressor_s_ready;

    always @(posedge clk) begin
        gate_reset_n_q           <= rst_n;
        compressor_gate_enable_q <= compressor_busy || s_valid || cz_credit ||
                                    compressor_al_valid || compressor_cz_valid || compressor_cz_restart ||
                                    !gate_reset_n_q;
    end

    assign s_ready = compressor_s_ready && compressor_gate_enable_q;

    cpe_clock_gate u_compressor_gate (
        .clk_in      (clk),
        .enable      (compressor_gate_enable_q),
        .test_enable (scan_en),
        .clk_out     (compressor_clk)
    );

    cpe_compressor #(
        .CANDIDATES (CANDIDATES)
    ) u_compressor (
        .clk         (compressor_clk),
        .free_clk    (clk),
        .clock_enable (compressor_gate_enable_q),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .s_valid     (s_valid),
        .s_ready     (compressor_s_ready),
        .s_data      (s_data),
        .s_first     (s_first),
        .s_last      (s_last),
        .s_slot      (s_slot),
        .al_valid    (compressor_al_valid),
        .al_slot     (compressor_al_slot),
        .al_seg      (compressor_al_seg),
        .al_class    (compressor_al_class),
        .al_raw      (compressor_al_raw),
        .al_len      (compressor_al_len),
        .al_tokens   (compressor_al_tokens),
        .cz_valid    (compressor_cz_valid),
        .cz_data     (compressor_cz_data),
        .cz_last     (compressor_cz_last),
        .cz_restart  (compressor_cz_restart),
        .cz_credit   (cz_credit_q),
        .gr_valid    (gr_valid_q),
        .gr_ok       (gr_ok_q),
        .busy        (compressor_busy)
    );

    // Decompressor, gated the same way
    wire        decompressor_clk;
    wire        decompressor_busy;
    wire        page_start;
    wire [5:0]  page_line;
    wire        ready_for_page;
    wire        decompressor_dz_credit;
    wire        d_valid;
    wire        d_ready;
    wire [15:0] d_data;
    wire        page_done;
    wire [3:0]  page_status;

    reg  decompressor_gate_enable_q;
    wire decompressor_ready_for_page;

    always @(posedge clk) begin
        decompressor_gate_enable_q <= decompressor_busy || page_start || dz_valid ||
                                      decompressor_dz_credit || d_valid || page_done ||
                                      !gate_reset_n_q;
    end

    assign ready_for_page = decompressor_ready_for_page && decompressor_gate_enable_q;

    cpe_clock_gate u_decompressor_gate (
        .clk_in      (clk),
        .enable      (decompressor_gate_enable_q),
        .test_enable (scan_en),
        .clk_out     (decompressor_clk)
    );

    cpe_decompressor u_decompressor (
        .clk            (decompressor_clk),
        .rst_n          (rst_n),
        .page_start     (page_start),
        .page_line      (page_line),
        .ready_for_page (decompressor_ready_for_page),
        .dz_valid       (dz_valid_q),
        .dz_data        (dz_data_q),
        .dz_first       (dz_first_q),
        .dz_last        (dz_last_q),
        .dz_raw         (dz_raw_q),
        .dz_len         (dz_len_q),
        .dz_error       (dz_error_q),
        .dz_credit      (decompressor_dz_credit),
        .d_valid        (d_valid),
        .d_ready        (d_ready),
        .d_data         (d_data),
        .page_done      (page_done),
        .page_status    (page_status),
        .busy           (decompressor_busy)
    );

    // Link transmit
    cpe_link_tx u_link_tx (
        .clk             (clk),
        .rst_n           (rst_n),
        .link_up         (link_ready),
        .far_credits     (far_credits),
        .flit_pop        (flit_pop),
        .rsp_valid       (rsp_valid_q),
        .rsp_slot        (rsp_slot_q),
        .rsp_status      (rsp_status_q),
        .slot_tag        (slot_tag),
        .slot_op         (slot_op),
        .slot_line       (slot_line),
        .slot_release    (slot_release),
        .answers_waiting (answers_waiting),
        .malformed_valid (malformed_valid),
        .malformed_op    (malformed_op),
        .malformed_tag   (malformed_tag),
        .malformed_free  (malformed_free),
        .page_start      (page_start),
        .page_line       (page_line),
        .ready_for_page  (ready_for_page),
        .d_valid         (d_valid),
        .d_ready         (d_ready),
        .d_data          (d_data),
        .page_done       (page_done),
        .page_status     (page_status),
        .segment_end     (dz_valid_q && dz_last_q),
        .tx_fwd_clk      (tx_fwd_clk),
        .tx_data         (tx_data),
        .tx_valid        (tx_valid),
        .tx_last         (tx_last),
        .tx_credit       (tx_credit)
    );

    // An EVICT's last allocation request waits in the output registers until
    // the parser has judged the EVICT's last data flit, because a raw switch
    // can send it before that flit, and any abort must reach the top first.
    // The packer sends no other request until this one is granted.
    reg  held_valid;
    wire request_held;
    wire request_release;

    assign request_held    = compressor_al_valid && (compressor_al_seg == 2'd3) &&
                             !slot_framed[compressor_al_slot];
    assign request_release = held_valid && slot_framed[al_slot];

    always @(posedge clk) begin
        if (!rst_n)
            held_valid <= 1'b0;
        else
            held_valid <= request_held || (held_valid && !request_release);
    end

    // Output registers
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid  <= 1'b0;
            al_valid   <= 1'b0;
            cz_valid   <= 1'b0;
            cz_restart <= 1'b0;
            dz_credit  <= 1'b0;
            link_up    <= 1'b0;
            link_fault <= 1'b0;
        end else begin
            cmd_valid  <= parser_cmd_valid;
            al_valid   <= (compressor_al_valid && !request_held) || request_release;
            cz_valid   <= compressor_cz_valid;
            cz_restart <= compressor_cz_restart;
            dz_credit  <= decompressor_dz_credit;
            link_up    <= link_ready;
            link_fault <= link_down_fault;
        end
    end

    always @(posedge clk) begin
        cmd_slot  <= parser_cmd_slot;
        cmd_op    <= parser_cmd_op;
        cmd_tag   <= parser_cmd_tag;
        cmd_line  <= parser_cmd_line;
        if (!held_valid) begin
            al_slot   <= compressor_al_slot;
            al_seg    <= compressor_al_seg;
            al_class  <= compressor_al_class;
            al_raw    <= compressor_al_raw;
            al_len    <= compressor_al_len;
            al_tokens <= compressor_al_tokens;
        end
        cz_data   <= compressor_cz_data;
        cz_last   <= compressor_cz_last;
    end

endmodule
