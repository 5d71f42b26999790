// Page tracker
//
// Holds every EVICT, FAULT and DISCARD from header acceptance to completion in 32 entries, four
// per lane, and orders the operations on one tag by acceptance. It records grants in the
// descriptor RAM, drains and fetches segments, reads and writes map entries, returns slots and
// answers the lanes. After reset it clears the map once ENABLE is first set, and accepts commands
// only after that.
module cpe_tracker (
    input  wire             clk,
    input  wire             rst_n,

    // lanes
    input  wire [7:0]       cmd_valid,
    input  wire [15:0]      cmd_slot,
    input  wire [15:0]      cmd_op,
    input  wire [159:0]     cmd_tag,
    input  wire [47:0]      cmd_line,
    output wire [7:0]       rsp_valid,
    output wire [15:0]      rsp_slot,
    output wire [31:0]      rsp_status,

    // allocator
    input  wire             grant_valid,
    input  wire [2:0]       grant_lane,
    input  wire [1:0]       grant_slot,
    input  wire [1:0]       grant_seg,
    input  wire             grant_ok,
    input  wire             grant_read_error,
    input  wire [3:0]       grant_class,
    input  wire [19:0]      grant_index,
    input  wire             grant_raw,
    input  wire [10:0]      grant_len,
    input  wire [10:0]      grant_tokens,
    output wire             free_valid,
    input  wire             free_ready,
    output wire [3:0]       free_class,
    output wire [19:0]      free_index,

    // write staging
    output wire             drain_valid,
    input  wire             drain_ready,
    output wire [2:0]       drain_lane,
    output wire [39:6]      drain_address,
    output wire [4:0]       drain_lines,
    output wire             drain_drop,
    input  wire             drain_done_valid,
    input  wire [2:0]       drain_done_lane,
    input  wire             drain_done_error,

    // read return
    output wire             fetch_valid,
    input  wire             fetch_ready,
    output wire [2:0]       fetch_lane,
    output wire [39:6]      fetch_address,
    output wire [4:0]       fetch_lines,
    output wire             fetch_raw,
    output wire [10:0]      fetch_len,
    output wire             fetch_last_segment,
    output wire             fetch_skip,
    input  wire             fetch_done_valid,
    input  wire [2:0]       fetch_done_lane,
    input  wire             fetch_done_error,

    // map read and write clients
    output wire             mr_valid,
    input  wire             mr_ready,
    output wire [39:5]      mr_address,
    input  wire             mr_resp_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]     mr_resp_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire             mr_resp_error,
    output wire             mw_valid,
    input  wire             mw_ready,
    output wire [39:5]      mw_address,
    output wire [255:0]     mw_data,
    input  wire             mw_resp_valid,
    input  wire             mw_resp_error,

    // registers
    input  wire [39:5]      map_base,
    input  wire [20:0]      map_entries,
    input  wire [16*34-1:0] slot_base,
    input  wire             enable,
    output wire             ready,
    output wire             clearing,
    output reg              idle,
    output wire             evict_ok,
    output wire             fault_ok,
    output wire             discard_ok,
    output wire             failure,
    output reg              lane_enable
);

    // entry view
    wire         empty;
    wire [31:0]  accepted;
    wire [31:0]  failed;
    wire [31:0]  map_request;
    wire [31:0]  release_request;
    wire [31:0]  close_request;
    wire [63:0]  op;
    wire [95:0]  status;
    wire [63:0]  segment;

    // hand-offs
    wire         accept_valid;
    wire [4:0]   accept_entry;
    wire         lookup_valid;
    wire [4:0]   lookup_entry;
    wire         lookup_ready;
    wire [19:0]  lookup_tag;
    wire         drained_valid;
    wire [4:0]   drained_entry;
    wire [2:0]   drained_status;
    wire         drained_last;
    wire         take_valid;
    wire [4:0]   take_entry;
    wire         hand_valid;
    wire [4:0]   hand_entry;
    wire         hand_release;
    wire [2:0]   hand_status;
    wire         close_valid;
    wire [4:0]   close_entry;
    wire         notice_valid;
    wire [4:0]   notice_entry;
    wire         notice_answer;
    wire         fetch_push;
    wire [4:0]   fetch_push_entry;
    wire         fetch_busy;

    // descriptor port
    wire         map_descriptor_request;
    wire         map_descriptor_write;
    wire [7:0]   map_descriptor_address;
    wire [47:0]  map_descriptor_data;
    wire         map_descriptor_acknowledge;
    wire         fetch_descriptor_request;
    wire [7:0]   fetch_descriptor_address;
    wire         fetch_descriptor_acknowledge;
    wire         drain_descriptor_request;
    wire [7:0]   drain_descriptor_address;
    wire         drain_descriptor_acknowledge;
    wire         map_read;
    wire         fetch_read;
    wire         drain_read;
    wire [47:0]  read_data;
    wire         read_error;

    // slot address
    wire         address_busy;
    wire         address_done;
    wire         address_owner;
    wire [33:0]  address;

    // responses
    wire [1:0]   reply_slot;
    wire [3:0]   reply_status;

    cpe_tracker_order u_order (
        .clk          (clk),
        .rst_n        (rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_slot     (cmd_slot),
        .cmd_op       (cmd_op),
        .accept_valid (accept_valid),
        .accept_entry (accept_entry)
    );

    cpe_tracker_table u_table (
        .clk             (clk),
        .rst_n           (rst_n),
        .cmd_valid       (cmd_valid),
        .cmd_slot        (cmd_slot),
        .cmd_op          (cmd_op),
        .cmd_tag         (cmd_tag),
        .cmd_line        (cmd_line),
        .accept_valid    (accept_valid),
        .accept_entry    (accept_entry),
        .map_entries     (map_entries),
        .lookup_valid    (lookup_valid),
        .lookup_entry    (lookup_entry),
        .lookup_ready    (lookup_ready),
        .lookup_tag      (lookup_tag),
        .drained_valid   (drained_valid),
        .drained_entry   (drained_entry),
        .drained_status  (drained_status),
        .drained_last    (drained_last),
        .take_valid      (take_valid),
        .take_entry      (take_entry),
        .hand_valid      (hand_valid),
        .hand_entry      (hand_entry),
        .hand_release    (hand_release),
        .hand_status     (hand_status),
        .close_valid     (close_valid),
        .close_entry     (close_entry),
        .empty           (empty),
        .accepted        (accepted),
        .failed          (failed),
        .map_request     (map_request),
        .release_request (release_request),
        .close_request   (close_request),
        .op              (op),
        .status          (status),
        .segment         (segment)
    );

    // grants are stored in map entry format, the present bit telling whether the grant succeeded
    cpe_descriptors u_descriptors (
        .clk               (clk),
        .rst_n             (rst_n),
        .grant_write       (grant_valid),
        .grant_address     ({grant_lane, grant_slot, 1'b0, grant_seg}),
        .grant_data        ({grant_tokens, grant_len, grant_index, grant_class, grant_raw, grant_ok}),
        .grant_read_error  (grant_read_error),
        .map_request       (map_descriptor_request),
        .map_write         (map_descriptor_write),
        .map_address       (map_descriptor_address),
        .map_data          (map_descriptor_data),
        .map_acknowledge   (map_descriptor_acknowledge),
        .fetch_request     (fetch_descriptor_request),
        .fetch_address     (fetch_descriptor_address),
        .fetch_acknowledge (fetch_descriptor_acknowledge),
        .drain_request     (drain_descriptor_request),
        .drain_address     (drain_descriptor_address),
        .drain_acknowledge (drain_descriptor_acknowledge),
        .address_busy      (address_busy),
        .map_read          (map_read),
        .fetch_read        (fetch_read),
        .drain_read        (drain_read),
        .read_data         (read_data),
        .read_error        (read_error)
    );

    cpe_slot_address u_slot_address (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (fetch_read || drain_read),
        .start_owner (fetch_read),
        .start_class (read_data[5:2]),
        .start_index (read_data[25:6]),
        .slot_base   (slot_base),
        .busy        (address_busy),
        .done        (address_done),
        .owner       (address_owner),
        .address     (address)
    );

    cpe_tracker_map u_map (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .enable                 (enable),
        .map_base               (map_base),
        .map_entries            (map_entries),
        .ready                  (ready),
        .clearing               (clearing),
        .map_request            (map_request),
        .release_request        (release_request),
        .op                     (op),
        .failed                 (failed),
        .take_valid             (take_valid),
        .take_entry             (take_entry),
        .hand_valid             (hand_valid),
        .hand_entry             (hand_entry),
        .hand_release           (hand_release),
        .hand_status            (hand_status),
        .lookup_valid           (lookup_valid),
        .lookup_entry           (lookup_entry),
        .lookup_ready           (lookup_ready),
        .lookup_tag             (lookup_tag),
        .descriptor_request     (map_descriptor_request),
        .descriptor_write       (map_descriptor_write),
        .descriptor_address     (map_descriptor_address),
        .descriptor_data        (map_descriptor_data),
        .descriptor_acknowledge (map_descriptor_acknowledge),
        .read_valid             (map_read),
        .read_data              (read_data),
        .fetch_push             (fetch_push),
        .fetch_entry            (fetch_push_entry),
        .free_valid             (free_valid),
        .free_ready             (free_ready),
        .free_class             (free_class),
        .free_index             (free_index),
        .mr_valid               (mr_valid),
        .mr_ready               (mr_ready),
        .mr_address             (mr_address),
        .mr_resp_valid          (mr_resp_valid),
        .mr_resp_data           ({mr_resp_data[239:192], mr_resp_data[175:128], mr_resp_data[111:64],
                                  mr_resp_data[47:0]}),
        .mr_resp_error          (mr_resp_error),
        .mw_valid               (mw_valid),
        .mw_ready               (mw_ready),
        .mw_address             (mw_address),
        .mw_data                (mw_data),
        .mw_resp_valid          (mw_resp_valid),
        .mw_resp_error          (mw_resp_error)
    );

    cpe_tracker_fetch u_fetch (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .push                   (fetch_push),
        .push_entry             (fetch_push_entry),
        .segment                (segment),
        .notice_valid           (notice_valid),
        .notice_entry           (notice_entry),
        .notice_answer          (notice_answer),
        .descriptor_request     (fetch_descriptor_request),
        .descriptor_address     (fetch_descriptor_address),
        .descriptor_acknowledge (fetch_descriptor_acknowledge),
        .read_valid             (fetch_read),
        .read_raw               (read_data[1]),
        .read_length            (read_data[36:26]),
        .address_valid          (address_done && address_owner),
        .address                (address),
        .fetch_valid            (fetch_valid),
        .fetch_ready            (fetch_ready),
        .fetch_lane             (fetch_lane),
        .fetch_address          (fetch_address),
        .fetch_lines            (fetch_lines),
        .fetch_raw              (fetch_raw),
        .fetch_len              (fetch_len),
        .fetch_last_segment     (fetch_last_segment),
        .fetch_skip             (fetch_skip),
        .fetch_done_valid       (fetch_done_valid),
        .fetch_done_lane        (fetch_done_lane),
        .fetch_done_error       (fetch_done_error),
        .busy                   (fetch_busy)
    );

    cpe_tracker_drain u_drain (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .cmd_valid              (cmd_valid),
        .cmd_slot               (cmd_slot),
        .cmd_op                 (cmd_op),
        .grant_valid            (grant_valid),
        .grant_lane             (grant_lane),
        .accepted               (accepted),
        .failed                 (failed),
        .descriptor_request     (drain_descriptor_request),
        .descriptor_address     (drain_descriptor_address),
        .descriptor_acknowledge (drain_descriptor_acknowledge),
        .read_valid             (drain_read),
        .read_present           (read_data[0]),
        .read_error             (read_error),
        .read_length            (read_data[36:26]),
        .address_valid          (address_done && !address_owner),
        .address                (address),
        .drain_valid            (drain_valid),
        .drain_ready            (drain_ready),
        .drain_lane             (drain_lane),
        .drain_address          (drain_address),
        .drain_lines            (drain_lines),
        .drain_drop             (drain_drop),
        .drain_done_valid       (drain_done_valid),
        .drain_done_lane        (drain_done_lane),
        .drain_done_error       (drain_done_error),
        .drained_valid          (drained_valid),
        .drained_entry          (drained_entry),
        .drained_status         (drained_status),
        .drained_last           (drained_last)
    );

    cpe_tracker_complete u_complete (
        .clk           (clk),
        .rst_n         (rst_n),
        .notice_valid  (notice_valid),
        .notice_entry  (notice_entry),
        .notice_answer (notice_answer),
        .close_request (close_request),
        .op            (op),
        .status        (status),
        .close_valid   (close_valid),
        .close_entry   (close_entry),
        .rsp_valid     (rsp_valid),
        .rsp_slot      (reply_slot),
        .rsp_status    (reply_status),
        .evict_ok      (evict_ok),
        .fault_ok      (fault_ok),
        .discard_ok    (discard_ok),
        .failure       (failure)
    );

    // one response per cycle, so every lane sees the same slot and status
    assign rsp_slot = {8{reply_slot}};
    assign rsp_status = {8{reply_status}};

    always @(posedge clk) begin
        if (!rst_n) begin
            idle <= 1'b1;
            lane_enable <= 1'b0;
        end else begin
            idle <= empty && !clearing && !fetch_busy;
            lane_enable <= enable && ready;
        end
    end

endmodule
