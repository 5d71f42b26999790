// Completions
//
// One response or close per cycle. Notices of the fetch sequencer go first: the OK answer of a
// FAULT about to fetch, or the quiet close of a FAULT whose page has arrived, which must leave the
// table before its lane can reuse the slot. Otherwise we look at one lane's four entries per cycle
// and close the first that may close: its response goes out, it is counted, leaves the table and
// wakes the next operation on its tag.
module cpe_tracker_complete (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        notice_valid,
    input  wire [4:0]  notice_entry,
    input  wire        notice_answer,
    input  wire [31:0] close_request,
    input  wire [63:0] op,
    input  wire [95:0] status,

    output reg         close_valid,
    output reg  [4:0]  close_entry,

    output reg  [7:0]  rsp_valid,
    output reg  [1:0]  rsp_slot,
    output reg  [3:0]  rsp_status,

    output reg         evict_ok,
    output reg         fault_ok,
    output reg         discard_ok,
    output reg         failure
);

    localparam [1:0] EVICT   = 2'd1;
    localparam [1:0] DISCARD = 2'd3;

    reg  [2:0] scan;
    reg  [3:0] group;
    reg  [1:0] group_slot;
    reg  [1:0] close_op;
    reg  [2:0] close_status;
    integer     i;

    always @(*) begin
        group = 4'd0;
        for (i = 0; i < 32; i = i + 1)
            if (scan == i[4:2])
                group[i % 4] = close_request[i];

        group_slot = 2'd0;
        for (i = 3; i >= 0; i = i - 1)
            if (group[i])
                group_slot = i[1:0];

        close_op = 2'd0;
        close_status = 3'd0;
        for (i = 0; i < 32; i = i + 1)
            if ({scan, group_slot} == i[4:0]) begin
                close_op = op[2 * i +: 2];
                close_status = status[3 * i +: 3];
            end
    end

    wire reply = !notice_valid && |group;
    wire answer = notice_valid && notice_answer;

    always @(posedge clk) begin
        if (!rst_n) begin
            scan <= 3'd0;
            close_valid <= 1'b0;
            rsp_valid <= 8'd0;
            evict_ok <= 1'b0;
            fault_ok <= 1'b0;
            discard_ok <= 1'b0;
            failure <= 1'b0;
        end else begin
            scan <= scan + 3'd1;
            close_valid <= reply || (notice_valid && !notice_answer);
            if (answer)
                rsp_valid <= 8'd1 << notice_entry[4:2];
            else if (reply)
                rsp_valid <= 8'd1 << scan;
            else
                rsp_valid <= 8'd0;
            evict_ok <= reply && close_op == EVICT && close_status == 3'd0;
            fault_ok <= answer;
            discard_ok <= reply && close_op == DISCARD && close_status == 3'd0;
            failure <= reply && close_status != 3'd0;
        end
        close_entry <= notice_valid ? notice_entry : {scan, group_slot};
        rsp_slot <= answer ? notice_entry[1:0] : group_slot;
        rsp_status <= answer ? 4'd0 : {1'b0, close_status};
    end

endmodule
