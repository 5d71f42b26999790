// Tracker entries
//
// Entry lane * 4 + slot holds the operation of that lane's tracker slot from its header to its
// completion. At acceptance the tag is compared against all 32 entries and the new entry is linked
// behind the youngest live entry of its tag (the tail); it waits until that entry closes, whatever
// its status. Only the oldest entry of a tag closes, so a close wakes exactly its successor. The
// sequencers take entries from the request vectors below and hand them back with their next state.
module cpe_tracker_table (
    input  wire         clk,
    input  wire         rst_n,

    // lane commands
    input  wire [7:0]   cmd_valid,
    input  wire [15:0]  cmd_slot,
    input  wire [15:0]  cmd_op,
    input  wire [159:0] cmd_tag,
    input  wire [47:0]  cmd_line,

    // acceptance, and the tag lookup it shares with the map sequencer
    input  wire         accept_valid,
    input  wire [4:0]   accept_entry,
    input  wire [20:0]  map_entries,
    input  wire         lookup_valid,
    input  wire [4:0]   lookup_entry,
    output wire         lookup_ready,
    output reg  [19:0]  lookup_tag,

    // segment events
    input  wire         drained_valid,
    input  wire [4:0]   drained_entry,
    input  wire [2:0]   drained_status,
    input  wire         drained_last,

    // sequencers
    input  wire         take_valid,
    input  wire [4:0]   take_entry,
    input  wire         hand_valid,
    input  wire [4:0]   hand_entry,
    input  wire         hand_release,
    input  wire [2:0]   hand_status,
    input  wire         close_valid,
    input  wire [4:0]   close_entry,

    // entry view
    output wire         empty,
    output reg  [31:0]  accepted,
    output reg  [31:0]  failed,
    output reg  [31:0]  map_request,
    output reg  [31:0]  release_request,
    output reg  [31:0]  close_request,
    output wire [63:0]  op,
    output reg  [95:0]  status,
    output wire [63:0]  segment
);

    localparam [2:0] FREE    = 3'd0;
    localparam [2:0] PENDING = 3'd1;
    localparam [2:0] ACTIVE  = 3'd2;
    localparam [2:0] DRAINED = 3'd3;
    localparam [2:0] MAPPING = 3'd4;
    localparam [2:0] RELEASE = 3'd5;
    localparam [2:0] FINISH  = 3'd6;

    localparam [1:0] EVICT = 2'd1;

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] TAG_RANGE   = 3'd2;
    localparam [2:0] MALFORMED   = 3'd6;

    reg  [95:0]  state;
    wire [639:0] tag;
    reg  [31:0]  waiting;
    reg  [31:0]  tail;
    wire [159:0] successor;
    integer     i;
    integer     j;
    integer     k;
    integer     m;
    integer     n;
    integer     p;

    // commands of this cycle
    reg  [31:0]  arrive;
    reg  [31:0]  abort;

    always @(*) begin
        for (i = 0; i < 32; i = i + 1) begin
            arrive[i] = cmd_valid[i / 4] && (cmd_slot[2 * (i / 4) +: 2] == i[1:0])
                        && (cmd_op[2 * (i / 4) +: 2] != 2'd0);
            abort[i] = cmd_valid[i / 4] && (cmd_slot[2 * (i / 4) +: 2] == i[1:0])
                       && (cmd_op[2 * (i / 4) +: 2] == 2'd0);
        end
    end

    // acceptance, first stage: the entry's tag, range and operation
    reg  [4:0]   read_entry;
    reg  [19:0]  read_tag;
    reg  [1:0]   read_op;
    reg          linking;
    reg  [4:0]   linking_entry;
    reg          linking_range;
    reg          linking_evict;

    assign lookup_ready = !accept_valid;

    always @(*) begin
        read_entry = accept_valid ? accept_entry : lookup_entry;
        read_tag = 20'd0;
        read_op = 2'd0;
        for (j = 0; j < 32; j = j + 1)
            if (read_entry == j[4:0]) begin
                read_tag = tag[20 * j +: 20];
                read_op = op[2 * j +: 2];
            end
    end

    always @(posedge clk) begin
        if (!rst_n)
            linking <= 1'b0;
        else
            linking <= accept_valid;
        linking_entry <= accept_entry;
        if (accept_valid || lookup_valid)
            lookup_tag <= read_tag;
        linking_range <= {1'b0, read_tag} >= map_entries;
        linking_evict <= read_op == EVICT;
    end

    // acceptance, second stage: tag compare and link
    reg  [31:0]  match;
    reg  [4:0]   close_successor;
    reg          close_tail;
    wire [31:0]  close_hit = close_valid ? (32'd1 << close_entry) : 32'd0;
    wire [31:0]  link_hit = linking ? (match & ~close_hit) : 32'd0;
    wire [31:0]  accept_hit = linking ? (32'd1 << linking_entry) : 32'd0;
    wire [31:0]  wake_hit = (close_valid && !close_tail) ? (32'd1 << close_successor) : 32'd0;

    always @(*) begin
        close_successor = 5'd0;
        close_tail = 1'b0;
        for (k = 0; k < 32; k = k + 1) begin
            match[k] = tail[k] && (tag[20 * k +: 20] == lookup_tag);
            if (close_entry == k[4:0]) begin
                close_successor = successor[5 * k +: 5];
                close_tail = tail[k];
            end
        end
    end

    // event decode
    wire [31:0]  drained_hit = drained_valid ? (32'd1 << drained_entry) : 32'd0;
    wire [31:0]  take_hit    = take_valid ? (32'd1 << take_entry) : 32'd0;
    wire [31:0]  hand_hit    = hand_valid ? (32'd1 << hand_entry) : 32'd0;

    // status
    always @(posedge clk) begin
        for (m = 0; m < 32; m = m + 1) begin
            // the first failure decides the status; an abort counts only for an EVICT still collecting
            if (arrive[m])
                status[3 * m +: 3] <= OK;
            else if (status[3 * m +: 3] == OK) begin
                if (abort[m] && op[2 * m +: 2] == EVICT && state[3 * m + 2] == 1'b0 && state[3 * m +: 3] != FREE)
                    status[3 * m +: 3] <= MALFORMED;
                else if (accept_hit[m] && linking_range)
                    status[3 * m +: 3] <= TAG_RANGE;
                else if (drained_hit[m])
                    status[3 * m +: 3] <= drained_status;
                else if (hand_hit[m])
                    status[3 * m +: 3] <= hand_status;
            end
        end
    end

    // header fields and successor, each entry's on a gated clock
    // The gates' test pins are tied low here, and the scan stage connects them to scan_en.
    genvar e;

    generate
        for (e = 0; e < 32; e = e + 1) begin : header
            cpe_gated_register #(
                .WIDTH (24)
            ) u_fields (
                .clk         (clk),
                .load        (arrive[e]),
                .test_enable (1'b0),
                .data_in     ({cmd_tag[20 * (e / 4) +: 20], cmd_op[2 * (e / 4) +: 2], cmd_line[6 * (e / 4) + 4 +: 2]}),
                .data_out    ({tag[20 * e +: 20], op[2 * e +: 2], segment[2 * e +: 2]})
            );

            cpe_gated_register #(
                .WIDTH (5)
            ) u_successor (
                .clk         (clk),
                .load        (link_hit[e]),
                .test_enable (1'b0),
                .data_in     (linking_entry),
                .data_out    (successor[5 * e +: 5])
            );
        end
    endgenerate

    // states and links
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= 96'd0;
            waiting <= 32'd0;
            tail <= 32'd0;
        end else begin
            for (n = 0; n < 32; n = n + 1) begin
                if (arrive[n])
                    state[3 * n +: 3] <= PENDING;
                else if (accept_hit[n])
                    state[3 * n +: 3] <= (linking_range && !linking_evict) ? FINISH : ACTIVE;
                else if (drained_hit[n] && drained_last)
                    state[3 * n +: 3] <= DRAINED;
                else if (take_hit[n])
                    state[3 * n +: 3] <= MAPPING;
                else if (hand_hit[n])
                    state[3 * n +: 3] <= hand_release ? RELEASE : FINISH;
                else if (close_hit[n])
                    state[3 * n +: 3] <= FREE;

                if (close_hit[n]) begin
                    waiting[n] <= 1'b0;
                    tail[n] <= 1'b0;
                end else if (accept_hit[n]) begin
                    waiting[n] <= |link_hit;
                    tail[n] <= 1'b1;
                end else begin
                    if (link_hit[n])
                        tail[n] <= 1'b0;
                    if (wake_hit[n])
                        waiting[n] <= 1'b0;
                end
            end
        end
    end

    // request vectors
    reg  [2:0]   view_state;
    reg  [2:0]   view_status;
    reg  [31:0]  live;

    always @(*) begin
        for (p = 0; p < 32; p = p + 1) begin
            view_state = state[3 * p +: 3];
            view_status = status[3 * p +: 3];
            live[p] = view_state != FREE;
            accepted[p] = view_state != FREE && view_state != PENDING;
            failed[p] = view_status != OK;
            map_request[p] = !waiting[p] && view_status == OK
                             && ((view_state == ACTIVE && op[2 * p +: 2] != EVICT)
                                 || view_state == DRAINED);
            release_request[p] = view_state == RELEASE
                                 || (view_state == DRAINED && view_status != OK);
            close_request[p] = !waiting[p] && view_state == FINISH;
        end
    end

    assign empty = !(|live);

endmodule
