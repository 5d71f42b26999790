// Segment fetches
//
// FAULTs whose map entry was found present are marked here. For each we first ask for the OK
// answer to its lane, then fetch its four segments, the faulting segment first and the others in
// ascending order. A lane has one FAULT fetching at a time, from its answer to the fourth fetch
// completion, so the read return never holds more than one page's fetches for a lane and the
// fetch completions of a lane need no queue. The fourth completion ends the FAULT for ordering:
// we close it at once, before the lane can reuse the slot, and an answer waits a cycle for it.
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
    output reg  [33:0] fetch_address,
    output reg  [4:0]  fetch_lines,
    output reg         fetch_raw,
    output reg  [10:0] fetch_len,
    output wire        fetch_last_segment,
    input  wire        fetch_done_valid,
    input  wire [2:0]  fetch_done_lane
);

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] ANSWER = 3'd1;
    localparam [2:0] READ   = 3'd2;
    localparam [2:0] WAIT   = 3'd3;
    localparam [2:0] FETCH  = 3'd4;

    reg  [2:0]  state;
    reg  [31:0] waiting;
    reg  [7:0]  fetching;
    reg  [15:0] fetching_slot;
    reg  [15:0] done_count;
    reg  [2:0]  scan;
    reg  [4:0]  entry;
    reg  [1:0]  faulting;
    reg  [1:0]  step;
    reg  [1:0]  word;
    integer     i;
    integer     j;

    // one lane per cycle: its first marked FAULT, unless the lane is fetching
    reg  [3:0]  group;
    reg  [1:0]  group_slot;
    reg  [1:0]  entry_segment;
    reg         last_done;
    reg  [1:0]  done_slot;

    always @(*) begin
        group = 4'd0;
        entry_segment = 2'd0;
        for (i = 0; i < 32; i = i + 1) begin
            if (scan == i[4:2])
                group[i % 4] = waiting[i] && !fetching[i / 4];
            if (entry == i[4:0])
                entry_segment = segment[2 * i +: 2];
        end

        group_slot = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (group[i])
                group_slot = i[1:0];

        last_done = 1'b0;
        done_slot = 2'd0;
        for (i = 0; i < 8; i = i + 1)
            if (fetch_done_lane == i[2:0]) begin
                last_done = done_count[2 * i +: 2] == 2'd3;
                done_slot = fetching_slot[2 * i +: 2];
            end

        if (step == 2'd0)
            word = faulting;
        else if (step - 2'd1 < faulting)
            word = step - 2'd1;
        else
            word = step;
    end

    wire closing = fetch_done_valid && last_done;
    wire start = state == IDLE && |group;

    assign descriptor_request = state == READ;
    assign descriptor_address = {entry, 1'b0, word};
    assign fetch_lane = entry[4:2];
    assign fetch_last_segment = step == 2'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            scan <= 3'd0;
            waiting <= 32'd0;
            fetching <= 8'd0;
            done_count <= 16'd0;
            notice_valid <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            notice_valid <= closing || (state == ANSWER);

            case (state)
                IDLE: begin
                    scan <= scan + 3'd1;
                    if (start)
                        state <= ANSWER;
                end

                ANSWER: begin
                    if (!closing)
                        state <= READ;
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
                        state <= (step == 2'd3) ? IDLE : READ;
                    end
                end

                default: state <= IDLE;
            endcase

            for (j = 0; j < 32; j = j + 1)
                if (push && push_entry == j[4:0])
                    waiting[j] <= 1'b1;
                else if (start && {scan, group_slot} == j[4:0])
                    waiting[j] <= 1'b0;

            for (j = 0; j < 8; j = j + 1) begin
                if (start && scan == j[2:0])
                    fetching[j] <= 1'b1;
                else if (closing && fetch_done_lane == j[2:0])
                    fetching[j] <= 1'b0;
                if (fetch_done_valid && fetch_done_lane == j[2:0])
                    done_count[2 * j +: 2] <= done_count[2 * j +: 2] + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (start)
            fetching_slot[2 * scan +: 2] <= group_slot;

        if (closing) begin
            notice_entry <= {fetch_done_lane, done_slot};
            notice_answer <= 1'b0;
        end else begin
            notice_entry <= entry;
            notice_answer <= 1'b1;
        end

        if (state == IDLE) begin
            entry <= {scan, group_slot};
            step <= 2'd0;
        end

        if (state == ANSWER)
            faulting <= entry_segment;

        if (state == FETCH && fetch_ready)
            step <= step + 2'd1;

        if (state == WAIT && read_valid) begin
            fetch_raw <= read_raw;
            fetch_len <= read_length;
            fetch_lines <= read_length[10:6] + {4'd0, read_length[5:0] != 6'd0};
        end

        if (state == WAIT && address_valid)
            fetch_address <= address;
    end

endmodule
