`timescale 1ns/1ps
// Lost cycles of one lane inside the bench's measurement window, by cause.
// This monitor looks inside the lane, so it is bound in only for rate studies and is not part of the sign-off bench.
module cpe_tb_lost_cycles (
  input logic       clk,
  input logic       rst_n,

  // receive: parser and compressor
  input logic       flit_valid,
  input logic       flit_pop,
  input logic [2:0] parser_state,
  input logic       skid_valid,
  input logic       overwrite_stop,
  input logic       first_stop,
  input logic       output_stop,
  input logic       packer_stop,
  input logic       readback_busy,
  input logic       buffer_head_present,
  input logic       buffer_head_free,
  input logic [7:0] buffer_credits,
  input logic       credit_in,

  // transmit: link and decompressor
  input logic       sending,
  input logic       can_send,
  input logic [1:0] tx_state,
  input logic       answer_empty,
  input logic       message_page,
  input logic       input_empty,
  input logic       cmd_valid,
  input logic [1:0] cmd_op,
  input logic       rsp_valid,
  input logic [1:0] rsp_op
);
  import cpe_tb_common::*;

  localparam int RX_CAUSES = 9;
  localparam int TX_CAUSES = 8;

  // receive causes
  localparam int RX_READBACK_AHEAD = 0;
  localparam int RX_READBACK_QUEUE = 1;
  localparam int RX_STAGING_CREDIT = 2;
  localparam int RX_WORDS_HELD = 3;
  localparam int RX_GRANT = 4;
  localparam int RX_HEADER_WAIT = 5;
  localparam int RX_BUFFER_EMPTY = 6;
  localparam int RX_COMPRESSOR_OTHER = 7;
  localparam int RX_OTHER = 8;

  // transmit causes
  localparam int TX_FAR_CREDIT = 0;
  localparam int TX_NO_FAULT = 1;
  localparam int TX_FAULT_IN_TOP = 2;
  localparam int TX_FIRST_WORDS = 3;
  localparam int TX_FIRST_DECODE = 4;
  localparam int TX_SEGMENT_WORDS = 5;
  localparam int TX_PAGE_OTHER = 6;
  localparam int TX_TRAILER = 7;

  localparam logic [2:0] PARSE_HEAD0 = 3'd0;
  localparam logic [2:0] PARSE_DATA = 3'd2;
  localparam logic [1:0] SEND_HEAD0 = 2'd0;
  localparam logic [1:0] SEND_DATA = 2'd2;
  localparam logic [1:0] SEND_TRAIL = 2'd3;
  localparam logic [1:0] OP_FAULT = 2'd2;

  longint cycles = 0;
  longint rx_moved = 0;
  longint tx_moved = 0;
  longint rx_lost[RX_CAUSES] = '{default: 0};
  longint tx_lost[TX_CAUSES] = '{default: 0};
  bit reported = 0;

  // FAULTs sent to the top and not yet answered
  int faults_open = 0;

  int lane = -1;

  initial begin
    string path = $sformatf("%m");
    for (int n = 0; n < path.len(); n++)
      if (path.substr(n, n + 6) == "u_lane_") lane = path.substr(n + 7, n + 7).atoi();
  end

  function automatic int receive_cause();
    if (!flit_valid) return RX_BUFFER_EMPTY;
    if (parser_state == PARSE_HEAD0) return RX_HEADER_WAIT;
    if (parser_state != PARSE_DATA || !skid_valid) return RX_OTHER;
    if (overwrite_stop || first_stop) return RX_READBACK_AHEAD;
    if (output_stop) begin
      if (readback_busy) return RX_READBACK_QUEUE;
      if (buffer_head_present && !buffer_head_free) return RX_WORDS_HELD;
      if (buffer_credits == 0 && !credit_in) return RX_STAGING_CREDIT;
      return RX_COMPRESSOR_OTHER;
    end
    if (packer_stop) return RX_GRANT;
    return RX_COMPRESSOR_OTHER;
  endfunction

  function automatic int transmit_cause();
    if (!can_send) return TX_FAR_CREDIT;
    if (tx_state == SEND_TRAIL) return TX_TRAILER;
    if (tx_state == SEND_DATA) return input_empty ? TX_SEGMENT_WORDS : TX_PAGE_OTHER;
    if (answer_empty) return faults_open > 0 ? TX_FAULT_IN_TOP : TX_NO_FAULT;
    if (message_page) return input_empty ? TX_FIRST_WORDS : TX_FIRST_DECODE;
    return TX_PAGE_OTHER;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      faults_open = 0;
    end else begin
      if ($realtime >= window_start && $realtime < window_end) begin
        cycles++;
        if (flit_pop) rx_moved++;
        else rx_lost[receive_cause()]++;
        if (sending) tx_moved++;
        else tx_lost[transmit_cause()]++;
      end
      if (cmd_valid && cmd_op == OP_FAULT) faults_open++;
      if (rsp_valid && rsp_op == OP_FAULT) faults_open--;
    end
    if (!reported && $realtime >= window_end && lane >= 0) begin
      reported = 1;
      $display("LOST lane %0d cycles %0d rx moved %0d readback_ahead %0d readback_queue %0d staging_credit %0d words_held %0d grant %0d header_wait %0d buffer_empty %0d compressor_other %0d other %0d",
               lane, cycles, rx_moved, rx_lost[RX_READBACK_AHEAD], rx_lost[RX_READBACK_QUEUE], rx_lost[RX_STAGING_CREDIT], rx_lost[RX_WORDS_HELD], rx_lost[RX_GRANT], rx_lost[RX_HEADER_WAIT],
               rx_lost[RX_BUFFER_EMPTY], rx_lost[RX_COMPRESSOR_OTHER], rx_lost[RX_OTHER]);
      $display("LOST lane %0d cycles %0d tx moved %0d far_credit %0d no_fault %0d fault_in_top %0d first_words %0d first_decode %0d segment_words %0d page_other %0d trailer %0d",
               lane, cycles, tx_moved, tx_lost[TX_FAR_CREDIT], tx_lost[TX_NO_FAULT], tx_lost[TX_FAULT_IN_TOP],
               tx_lost[TX_FIRST_WORDS], tx_lost[TX_FIRST_DECODE], tx_lost[TX_SEGMENT_WORDS], tx_lost[TX_PAGE_OTHER],
               tx_lost[TX_TRAILER]);
    end
  end

endmodule

bind cpe_lane cpe_tb_lost_cycles u_lost_cycles (
  .clk                 (clk),
  .rst_n               (rst_n),
  .flit_valid          (flit_valid),
  .flit_pop            (flit_pop),
  .parser_state        (u_cmd_parser.state),
  .skid_valid          (u_cmd_parser.skid_valid),
  .overwrite_stop      (u_compressor.overwrite_stop),
  .first_stop          (u_compressor.first_stop),
  .output_stop         (u_compressor.output_stop),
  .packer_stop         (u_compressor.packer_stop),
  .readback_busy       (u_compressor.u_buffer.readback_busy),
  .buffer_head_present (u_compressor.u_buffer.head_present),
  .buffer_head_free    (u_compressor.u_buffer.head_free),
  .buffer_credits      (u_compressor.u_buffer.credits),
  .credit_in           (cz_credit_q),
  .sending             (u_link_tx.sending),
  .can_send            (u_link_tx.can_send),
  .tx_state            (u_link_tx.state),
  .answer_empty        (u_link_tx.answer_empty),
  .message_page        (u_link_tx.message_page),
  .input_empty         (u_decompressor.fifo_empty),
  .cmd_valid           (cmd_valid),
  .cmd_op              (cmd_op),
  .rsp_valid           (rsp_valid_q),
  .rsp_op              (slot_op[2 * rsp_slot_q +: 2])
);
