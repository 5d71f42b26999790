// Segment drains
//
// A lane stages its segments in the order of its EVICT headers, segments 0 to 3, and its grants
// come back in that order. Each lane keeps the slots of its open EVICTs in header order and a
// position in that list, and has one drain out at a time, so the drain completions of a lane name
// their segment without a queue. Every grant becomes one drain request, dropped when the grant
// failed or the EVICT has failed already. A failed grant is reported as EXHAUSTED with the
// completion of its drop, or as READ_ERROR when its class had stopped filling after a failed fill.
module cpe_tracker_drain (
    input  wire        clk,
    input  wire        rst_n,

    // EVICT headers and grants
    input  wire [7:0]  cmd_valid,
    input  wire [15:0] cmd_slot,
    input  wire [15:0] cmd_op,
    input  wire        grant_valid,
    input  wire [2:0]  grant_lane,
    input  wire [31:0] accepted,
    input  wire [31:0] failed,

    // descriptors and slot address
    output wire        descriptor_request,
    output wire [7:0]  descriptor_address,
    input  wire        descriptor_acknowledge,
    input  wire        read_valid,
    input  wire        read_present,
    input  wire        read_error,
    input  wire [10:0] read_length,
    input  wire        address_valid,
    input  wire [33:0] address,

    // write staging
    output reg         drain_valid,
    input  wire        drain_ready,
    output wire [2:0]  drain_lane,
    output wire [33:0] drain_address,
    output wire [4:0]  drain_lines,
    output wire        drain_drop,
    input  wire        drain_done_valid,
    input  wire [2:0]  drain_done_lane,
    input  wire        drain_done_error,

    // segment answered
    output reg         drained_valid,
    output reg  [4:0]  drained_entry,
    output reg  [2:0]  drained_status,
    output reg         drained_last
);

    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] READ  = 2'd1;
    localparam [1:0] WAIT  = 2'd2;
    localparam [1:0] DRAIN = 2'd3;

    localparam [1:0] EVICT = 2'd1;

    localparam [2:0] OK          = 3'd0;
    localparam [2:0] EXHAUSTED   = 3'd3;
    localparam [2:0] WRITE_ERROR = 3'd4;
    localparam [2:0] READ_ERROR  = 3'd5;

    // per lane: EVICT slots in header order, the current EVICT and segment, grants not yet drained
    reg  [63:0] order;
    reg  [15:0] head;
    reg  [15:0] tail;
    reg  [15:0] segment;
    reg  [39:0] granted;
    reg  [7:0]  draining;
    reg  [7:0]  refused;
    reg  [7:0]  refused_error;

    reg  [1:0]  state;
    reg  [2:0]  scan;
    reg  [4:0]  entry;
    reg  [1:0]  word;
    wire        present;
    wire        present_error;
    integer     l;
    integer     m;
    integer     n;

    // one lane per cycle
    reg  [4:0]  scan_entry;
    reg         scan_ready;
    reg  [1:0]  scan_segment;

    always @(*) begin
        scan_entry = 5'd0;
        scan_ready = 1'b0;
        scan_segment = 2'd0;
        for (l = 0; l < 8; l = l + 1)
            if (scan == l[2:0]) begin
                scan_entry = {l[2:0], order[8 * l + 2 * head[2 * l +: 2] +: 2]};
                scan_ready = granted[5 * l +: 5] != 5'd0 && !draining[l];
                scan_segment = segment[2 * l +: 2];
            end
    end

    wire start = state == IDLE && scan_ready && accepted[scan_entry];
    wire issued = state == DRAIN && drain_ready;

    assign descriptor_request = state == READ;
    assign descriptor_address = {entry, 1'b0, word};
    assign drain_lane = entry[4:2];

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            scan <= 3'd0;
            drain_valid <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    scan <= scan + 3'd1;
                    if (start)
                        state <= READ;
                end

                READ: begin
                    if (descriptor_acknowledge)
                        state <= WAIT;
                end

                WAIT: begin
                    if (address_valid) begin
                        drain_valid <= 1'b1;
                        state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (drain_ready) begin
                        drain_valid <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == IDLE) begin
            entry <= scan_entry;
            word <= scan_segment;
        end

    end

    // drain fields
    // The gates' test pins are tied low here, and the scan stage connects them to scan_en.
    cpe_gated_register #(
        .WIDTH (7)
    ) u_segment (
        .clk         (clk),
        .load        (state == WAIT && read_valid),
        .test_enable (1'b0),
        .data_in     ({read_present, read_error, read_length[10:6] + {4'd0, read_length[5:0] != 6'd0}}),
        .data_out    ({present, present_error, drain_lines})
    );

    cpe_gated_register #(
        .WIDTH (35)
    ) u_address (
        .clk         (clk),
        .load        (state == WAIT && address_valid),
        .test_enable (1'b0),
        .data_in     ({address, !present || failed[entry]}),
        .data_out    ({drain_address, drain_drop})
    );

    // lane positions
    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 16'd0;
            tail <= 16'd0;
            segment <= 16'd0;
            granted <= 40'd0;
            draining <= 8'd0;
            drained_valid <= 1'b0;
        end else begin
            drained_valid <= drain_done_valid;
            for (m = 0; m < 8; m = m + 1) begin
                if (cmd_valid[m] && cmd_op[2 * m +: 2] == EVICT)
                    tail[2 * m +: 2] <= tail[2 * m +: 2] + 2'd1;

                if (grant_valid && grant_lane == m[2:0] && !(issued && entry[4:2] == m[2:0]))
                    granted[5 * m +: 5] <= granted[5 * m +: 5] + 5'd1;
                else if (!(grant_valid && grant_lane == m[2:0]) && issued && entry[4:2] == m[2:0])
                    granted[5 * m +: 5] <= granted[5 * m +: 5] - 5'd1;

                if (issued && entry[4:2] == m[2:0]) begin
                    draining[m] <= 1'b1;
                    refused[m] <= !present;
                    refused_error[m] <= present_error;
                end
                else if (drain_done_valid && drain_done_lane == m[2:0])
                    draining[m] <= 1'b0;

                if (drain_done_valid && drain_done_lane == m[2:0]) begin
                    segment[2 * m +: 2] <= segment[2 * m +: 2] + 2'd1;
                    if (segment[2 * m +: 2] == 2'd3)
                        head[2 * m +: 2] <= head[2 * m +: 2] + 2'd1;
                    drained_entry <= {m[2:0], order[8 * m + 2 * head[2 * m +: 2] +: 2]};
                    drained_last <= segment[2 * m +: 2] == 2'd3;
                    drained_status <= drain_done_error ? WRITE_ERROR
                                    : (refused[m] ? (refused_error[m] ? READ_ERROR : EXHAUSTED) : OK);
                end
            end
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 32; n = n + 1)
            if (cmd_valid[n / 4] && cmd_op[2 * (n / 4) +: 2] == EVICT && tail[2 * (n / 4) +: 2] == n[1:0])
                order[2 * n +: 2] <= cmd_slot[2 * (n / 4) +: 2];
    end

endmodule
