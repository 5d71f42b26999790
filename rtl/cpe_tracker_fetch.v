// Segment fetches
//
// FAULTs whose map entry was found present are marked here. A lane takes one of them at a time:
// we ask for its OK answer to the lane, then fetch its four segments, the faulting segment first
// and the others in ascending order. Each lane has one fetch out at a time and the next follows its
// completion, so the read return can take every fetch at once and a slow lane holds up no other.
// The fourth completion ends the FAULT for ordering: we close it at once, before the lane can
// reuse the slot, and an answer waits a cycle for that close. A completion with an error closes the
// FAULT at once too, since its reads are back by then, and the segments left go to the read return
// marked skip, with no wait for a completion, so that the lane still gets every word.
module cpe_tracker_fetch (
    input  wire        clk,
    input  wire        rst_n,

    // FAULTs from the map sequencer
    input  wire        push,
    input  wire [4:0]  push_entry,
    input  wire [63:0] segment,

    // answers and quiet closes
    output reg         notice_valid,
    output reg  [4:0]  notice_entry,
    output reg         notice_answer,

    // descriptors and slot address
    output wire        descriptor_request,
    output wire [7:0]  descriptor_address,
    input  wire        descriptor_acknowledge,
    input  wire        read_valid,
    input  wire        read_raw,
    input  wire [10:0] read_length,
    input  wire        address_valid,
    input  wire [33:0] address,

    // read return
    output reg         fetch_valid,
    input  wire        fetch_ready,
    output wire [2:0]  fetch_lane,
    output wire [33:0] fetch_address,
    output wire [4:0]  fetch_lines,
    output wire        fetch_raw,
    output wire [10:0] fetch_len,
    output wire        fetch_last_segment,
    output wire        fetch_skip,
    input  wire        fetch_done_valid,
    input  wire [2:0]  fetch_done_lane,
    input  wire        fetch_done_error,

    // a FAULT's skipped segments can still be on their way after its close
    output wire        busy
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ANSWER = 3'd1;
    localparam [2:0] READ   = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] FETCH  = 3'd4;

    reg  [2:0]  state;
    reg  [31:0] marked;
    reg  [2:0]  scan;
    reg  [4:0]  entry;
    reg  [1:0]  step;

    // per lane: the FAULT being fetched, its faulting segment, fetches issued, one out
    reg  [7:0]  fetching;
    reg  [15:0] fetching_slot;
    reg  [15:0] faulting;
    reg  [23:0] issued;
    reg  [7:0]  outstanding;
    reg  [7:0]  failing;
    integer     i;
    integer     j;
    integer     k;

    // one lane per cycle: its next fetch, or else its first marked FAULT
    reg  [3:0]  group;
    reg  [1:0]  group_slot;
    reg  [1:0]  scan_slot;
    reg  [1:0]  scan_faulting;
    reg  [2:0]  scan_issued;
    reg         scan_fetching;
    reg         scan_outstanding;
    reg  [1:0]  entry_segment;
    reg         done_last;
    reg  [1:0]  done_slot;
    reg  [1:0]  word;
    reg  [2:0]  entry_issued;
    reg         entry_failing;

    always @(*) begin
        group = 4'd0;
        entry_segment = 2'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (scan == i[4:2])
                group[i % 4] = marked[i];
            if (entry == i[4:0])
                entry_segment = segment[2 * i +: 2];
        end

        group_slot = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (group[i])
                group_slot = i[1:0];

        scan_slot = 2'd0;
        scan_faulting = 2'd0;
        scan_issued = 3'd0;
        scan_fetching = 1'b0;
        scan_outstanding = 1'b0;
        done_last = 1'b0;
        done_slot = 2'd0;
        entry_issued = 3'd0;
        entry_failing = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            if (entry[4:2] == i[2:0]) begin
                entry_issued = issued[3 * i +: 3];
                entry_failing = failing[i];
            end
            if (scan == i[2:0]) begin
                scan_slot = fetching_slot[2 * i +: 2];
                scan_faulting = faulting[2 * i +: 2];
                scan_issued = issued[3 * i +: 3];
                scan_fetching = fetching[i];
                scan_outstanding = outstanding[i];
            end
            if (fetch_done_lane == i[2:0]) begin
                done_last = issued[3 * i +: 3] == 3'd4;
                done_slot = fetching_slot[2 * i +: 2];
            end
        end

        // the faulting segment, then the others in ascending order
        if (scan_issued[1:0] == 2'd0)
            word = scan_faulting;
        else if (scan_issued[1:0] - 2'd1 < scan_faulting)
            word = scan_issued[1:0] - 2'd1;
        else
            word = scan_issued[1:0];
    end

    wire closing = fetch_done_valid && (done_last || fetch_done_error);
    wire next_fetch = scan_fetching && !scan_outstanding && !scan_issued[2];
    wire start = !scan_fetching && |group;

    assign descriptor_request = state == READ;
    assign descriptor_address = {entry, 1'b0, step};
    assign fetch_lane = entry[4:2];
    assign fetch_last_segment = entry_issued == 3'd3;
    assign fetch_skip = entry_failing;
    assign busy = |fetching;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            scan <= 3'd0;
            marked <= 32'd0;
            fetching <= 8'd0;
            issued <= 24'd0;
            outstanding <= 8'd0;
            failing <= 8'd0;
            notice_valid <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            notice_valid <= closing || (state == ANSWER);

            case (state)
                IDLE: begin
                    if (next_fetch)
                        state <= READ;
                    else if (start)
                        state <= ANSWER;
                    else
                        scan <= scan + 3'd1;
                end

                ANSWER: begin
                    if (!closing)
                        state <= IDLE;
                end

                READ: begin
                    if (descriptor_acknowledge)
                        state <= WAIT;
                end

                WAIT: begin
                    if (address_valid) begin
                        fetch_valid <= 1'b1;
                        state <= FETCH;
                    end
                end

                FETCH: begin
                    if (fetch_ready) begin
                        fetch_valid <= 1'b0;
                        scan <= scan + 3'd1;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase

            for (j = 0; j < 32; j = j + 1)
                if (push && push_entry == j[4:0])
                    marked[j] <= 1'b1;
                else if (state == IDLE && !next_fetch && start && {scan, group_slot} == j[4:0])
                    marked[j] <= 1'b0;

            for (j = 0; j < 8; j = j + 1) begin
                if (state == IDLE && !next_fetch && start && scan == j[2:0]) begin
                    fetching[j] <= 1'b1;
                    issued[3 * j +: 3] <= 3'd0;
                end else if (fetch_done_valid && done_last && fetch_done_lane == j[2:0])
                    fetching[j] <= 1'b0;
                else if (state == FETCH && fetch_ready && entry[4:2] == j[2:0] && failing[j]
                         && issued[3 * j +: 3] == 3'd3)
                    fetching[j] <= 1'b0;

                if (state == IDLE && !next_fetch && start && scan == j[2:0])
                    failing[j] <= 1'b0;
                else if (fetch_done_valid && fetch_done_error && fetch_done_lane == j[2:0])
                    failing[j] <= 1'b1;

                // a skipped segment has no completion to wait for
                if (state == FETCH && fetch_ready && entry[4:2] == j[2:0]) begin
                    outstanding[j] <= !failing[j];
                    issued[3 * j +: 3] <= issued[3 * j +: 3] + 3'd1;
                end else if (fetch_done_valid && fetch_done_lane == j[2:0])
                    outstanding[j] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            entry <= next_fetch ? {scan, scan_slot} : {scan, group_slot};
            step <= word;
        end

        for (k = 0; k < 8; k = k + 1) begin
            if (state == ANSWER && scan == k[2:0])
                faulting[2 * k +: 2] <= entry_segment;

            if (state == IDLE && !next_fetch && start && scan == k[2:0])
                fetching_slot[2 * k +: 2] <= group_slot;
        end

        if (closing) begin
            notice_entry <= {fetch_done_lane, done_slot};
            notice_answer <= 1'b0;
        end else begin
            notice_entry <= entry;
            notice_answer <= 1'b1;
        end

    end

    // fetch fields
    // The gates' test pins are tied low here, and the scan stage connects them to scan_en.
    cpe_gated_register #(
        .WIDTH (17)
    ) u_segment (
        .clk         (clk),
        .load        (state == WAIT && read_valid),
        .test_enable (1'b0),
        .data_in     ({read_raw, read_length, read_length[10:6] + {4'd0, read_length[5:0] != 6'd0}}),
        .data_out    ({fetch_raw, fetch_len, fetch_lines})
    );

    cpe_gated_register #(
        .WIDTH (34)
    ) u_address (
        .clk         (clk),
        .load        (state == WAIT && address_valid),
        .test_enable (1'b0),
        .data_in     (address),
        .data_out    (fetch_address)
    );

endmodule
