// Header acceptance order
//
// One new header is accepted per cycle. Each lane queues its headers in arrival order, and we serve
// the lanes in rounds: a round is the set of lanes with a header waiting when it starts, taken in
// lane order, one header each. Headers that arrive on two lanes in one cycle therefore meet in the
// same round and go in lane order, and no lane waits more than one round.
module cpe_tracker_order (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  cmd_valid,
    input  wire [15:0] cmd_slot,
    input  wire [15:0] cmd_op,
    output reg         accept_valid,
    output reg  [4:0]  accept_entry
);

    // per lane: four slots in arrival order, with three-bit head and tail
    reg  [63:0] queue;
    reg  [23:0] head;
    reg  [23:0] tail;
    reg  [7:0]  round;

    reg  [7:0]  waiting;
    reg  [7:0]  candidates;
    reg  [2:0]  lane;
    reg  [1:0]  slot;
    integer     l;
    integer     m;
    integer     n;

    always @(*) begin
        for (l = 0; l < 8; l = l + 1)
            waiting[l] = head[3 * l +: 3] != tail[3 * l +: 3];
        candidates = (|round) ? round : waiting;

        lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1)
            if (candidates[l])
                lane = l[2:0];

        slot = 2'd0;
        for (l = 0; l < 8; l = l + 1)
            if (lane == l[2:0])
                slot = queue[8 * l + 2 * head[3 * l +: 2] +: 2];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 24'd0;
            tail <= 24'd0;
            round <= 8'd0;
            accept_valid <= 1'b0;
        end else begin
            for (m = 0; m < 8; m = m + 1) begin
                if (cmd_valid[m] && cmd_op[2 * m +: 2] != 2'd0)
                    tail[3 * m +: 3] <= tail[3 * m +: 3] + 3'd1;
                if (|candidates && lane == m[2:0])
                    head[3 * m +: 3] <= head[3 * m +: 3] + 3'd1;
            end
            round <= candidates & ~(8'd1 << lane);
            accept_valid <= |candidates;
        end
    end

    always @(posedge clk) begin
        for (n = 0; n < 32; n = n + 1)
            if (cmd_valid[n / 4] && cmd_op[2 * (n / 4) +: 2] != 2'd0 && tail[3 * (n / 4) +: 2] == n[1:0])
                queue[2 * n +: 2] <= cmd_slot[2 * (n / 4) +: 2];
        accept_entry <= {lane, slot};
    end

endmodule
