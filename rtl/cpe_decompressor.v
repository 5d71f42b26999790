// Decompressor: decodes the stored segments of a faulted page and sends its lines in response order.
// Words from the top wait in an 8-word buffer (6 entries and the two words staged in the token
// decoder). The token decoder turns them into ops of up to four bytes, and the window pipeline writes
// those into a 1 KiB decode window that holds one segment. The sender reads finished lines out of the
// window in response order, and a line is written again only after the sender has read it.
module cpe_decompressor (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        page_start,
    input  wire [5:0]  page_line,
    output wire        ready_for_page,

    input  wire        dz_valid,
    input  wire [63:0] dz_data,
    input  wire        dz_first,
    input  wire        dz_last,
    input  wire        dz_raw,
    input  wire [10:0] dz_len,
    input  wire        dz_error,
    output wire        dz_credit,

    output wire        d_valid,
    input  wire        d_ready,
    output wire [15:0] d_data,
    output wire        page_done,
    output wire [3:0]  page_status,
    output wire        busy
);

    wire         fifo_valid;
    wire [70:0]  fifo_word;
    wire         fifo_pop;
    wire         word_done;
    wire         fifo_empty;

    wire         op_valid;
    wire         op_match;
    wire [2:0]   op_count;
    wire [9:0]   op_position;
    wire [9:0]   op_distance;
    wire [31:0]  op_literal;
    wire         op_stop;
    wire         op_corrupt;
    wire         token_idle;
    wire         hold_match;

    wire         read_request;
    wire [5:0]   read_pair;
    wire         read_grant;
    wire [127:0] read_data;
    wire         line_done;
    wire [3:0]   line_done_index;
    wire         stop_valid;
    wire         stop_corrupt;
    wire         window_empty;
    wire [15:0]  line_full;
    wire         page_room;
    wire         sender_active;

    // A page is taken once the previous one is decoded, so the decoder may run one page ahead.
    assign ready_for_page = token_idle && window_empty && page_room;
    wire page_go = page_start && ready_for_page;

    assign busy = !fifo_empty || dz_credit || !token_idle || !window_empty || sender_active;

    cpe_dz_input u_input (
        .clk        (clk),
        .rst_n      (rst_n),
        .dz_valid   (dz_valid),
        .dz_data    (dz_data),
        .dz_first   (dz_first),
        .dz_last    (dz_last),
        .dz_raw     (dz_raw),
        .dz_len     (dz_len),
        .dz_error   (dz_error),
        .dz_credit  (dz_credit),
        .pop        (fifo_pop),
        .word_done  (word_done),
        .head_valid (fifo_valid),
        .head_word  (fifo_word),
        .empty      (fifo_empty)
    );

    cpe_dz_token u_token (
        .clk         (clk),
        .rst_n       (rst_n),
        .page_go     (page_go),
        .fifo_valid  (fifo_valid),
        .fifo_word   (fifo_word),
        .fifo_pop    (fifo_pop),
        .word_done   (word_done),
        .line_full   (line_full),
        .hold_match  (hold_match),
        .op_valid    (op_valid),
        .op_match    (op_match),
        .op_count    (op_count),
        .op_position (op_position),
        .op_distance (op_distance),
        .op_literal  (op_literal),
        .op_stop     (op_stop),
        .op_corrupt  (op_corrupt),
        .idle        (token_idle)
    );

    cpe_dz_window u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .op_valid        (op_valid),
        .op_match        (op_match),
        .op_count        (op_count),
        .op_position     (op_position),
        .op_distance     (op_distance),
        .op_literal      (op_literal),
        .op_stop         (op_stop),
        .op_corrupt      (op_corrupt),
        .hold_match      (hold_match),
        .read_request    (read_request),
        .read_pair       (read_pair),
        .read_grant      (read_grant),
        .read_data       (read_data),
        .line_done       (line_done),
        .line_done_index (line_done_index),
        .stop_valid      (stop_valid),
        .stop_corrupt    (stop_corrupt),
        .empty           (window_empty)
    );

    cpe_dz_sender u_sender (
        .clk             (clk),
        .rst_n           (rst_n),
        .page_go         (page_go),
        .page_fault_line (page_line[3:0]),
        .page_room       (page_room),
        .line_done       (line_done),
        .line_done_index (line_done_index),
        .stop_valid      (stop_valid),
        .stop_corrupt    (stop_corrupt),
        .line_full       (line_full),
        .read_request    (read_request),
        .read_pair       (read_pair),
        .read_grant      (read_grant),
        .read_data       (read_data),
        .d_valid         (d_valid),
        .d_ready         (d_ready),
        .d_data          (d_data),
        .page_done       (page_done),
        .page_status     (page_status),
        .active          (sender_active)
    );

endmodule
