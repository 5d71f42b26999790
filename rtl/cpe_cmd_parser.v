// Command parser: frames the receive stream into headers and EVICT data.
// A header is taken from the buffer only while one of the lane's four tracker
// slots is free, lane_enable is set and the transmitter has room for its
// answer, so a header that cannot start holds back the link's credits. A
// short EVICT is padded with zero bytes to its 2,048 flits and then aborted.
// Headers that cannot be handed on are answered by the transmitter with
// MALFORMED.
module cpe_cmd_parser (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        flit_valid,
    input  wire [15:0] flit_data,
    input  wire        flit_last,
    output wire        flit_pop,

    input  wire        lane_enable,

    output reg         cmd_valid,
    output reg  [1:0]  cmd_slot,
    output reg  [1:0]  cmd_op,
    output reg  [19:0] cmd_tag,
    output reg  [5:0]  cmd_line,

    output wire        s_valid,
    input  wire        s_ready,
    output wire [15:0] s_data,
    output wire        s_first,
    output wire        s_last,
    output wire [1:0]  s_slot,

    output reg         malformed_valid,
    output reg  [1:0]  malformed_op,
    output reg  [19:0] malformed_tag,
    input  wire        malformed_free,

    input  wire [3:0]  slot_release,
    input  wire [3:0]  answers_waiting,
    output wire [79:0] slot_tag,
    output wire [7:0]  slot_op,
    output wire [23:0] slot_line,
    output reg  [3:0]  slot_framed
);

    localparam [2:0] STATE_HEAD0 = 3'd0;
    localparam [2:0] STATE_HEAD1 = 3'd1;
    localparam [2:0] STATE_DATA  = 3'd2;
    localparam [2:0] STATE_PAD   = 3'd3;
    localparam [2:0] STATE_DROP  = 3'd4;

    localparam [1:0] OP_ABORT   = 2'd0;
    localparam [1:0] OP_EVICT   = 2'd1;
    localparam [1:0] OP_FAULT   = 2'd2;
    localparam [1:0] OP_DISCARD = 2'd3;

    reg  [2:0]  state;
    reg  [3:0]  header_op;
    reg  [5:0]  header_line;
    reg  [3:0]  header_tag_high;
    reg  [1:0]  header_slot;
    reg  [10:0] flit_count;
    reg         abort_pending;
    reg  [3:0]  slot_busy;

    reg  [19:0] tag_table [0:3];
    reg  [1:0]  op_table [0:3];
    reg  [5:0]  line_table [0:3];

    // Free slot, lowest first. Every open slot and every header taken later
    // will need a place in the transmitter's answer queue of eight.
    wire        slot_free;
    wire [1:0]  free_slot;
    wire [2:0]  open_count;
    wire        answer_room;

    assign open_count  = {2'd0, slot_busy[0]} + {2'd0, slot_busy[1]} +
                         {2'd0, slot_busy[2]} + {2'd0, slot_busy[3]};
    assign answer_room = ({1'b0, answers_waiting} + {2'd0, open_count}) < 5'd8;
    assign slot_free   = !(&slot_busy);
    assign free_slot = !slot_busy[0] ? 2'd0 :
                       !slot_busy[1] ? 2'd1 :
                       !slot_busy[2] ? 2'd2 : 2'd3;

    // Header decode
    wire [19:0] header_tag;
    wire        header_evict;
    wire        header_short;
    wire        header_known;
    wire        head_start;

    assign header_tag   = {header_tag_high, flit_data};
    assign header_evict = (header_op == {2'b00, OP_EVICT});
    assign header_short = (header_op == {2'b00, OP_FAULT}) || (header_op == {2'b00, OP_DISCARD});
    assign header_known = header_evict || header_short;
    assign head_start   = lane_enable && slot_free && answer_room && malformed_free && !malformed_valid;

    // Data stream
    reg         skid_valid;
    reg  [1:0]  evict_slot;
    wire        stream_accept;
    wire        count_end;

    assign stream_accept = !skid_valid;
    assign count_end     = (flit_count == 11'd2047);

    assign flit_pop = flit_valid && ((state == STATE_HEAD0 && head_start) ||
                                     (state == STATE_HEAD1 && lane_enable) ||
                                     (state == STATE_DATA && stream_accept) ||
                                     (state == STATE_DROP));

    wire issue_command;

    assign issue_command = flit_pop && (state == STATE_HEAD1) &&
                           (header_evict || (header_short && flit_last));

    // Framing
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= STATE_HEAD0;
            flit_count    <= 11'd0;
            abort_pending <= 1'b0;
        end else begin
            if (abort_pending)
                abort_pending <= 1'b0;

            case (state)
                STATE_HEAD0: begin
                    if (flit_pop && !flit_last)
                        state <= STATE_HEAD1;
                end

                STATE_HEAD1: begin
                    if (flit_pop) begin
                        flit_count <= 11'd0;
                        if (header_evict && flit_last) begin
                            state         <= STATE_PAD;
                            abort_pending <= 1'b1;
                        end else if (header_evict)
                            state <= STATE_DATA;
                        else if (flit_last)
                            state <= STATE_HEAD0;
                        else
                            state <= STATE_DROP;
                    end
                end

                STATE_DATA: begin
                    if (flit_pop) begin
                        flit_count <= flit_count + 11'd1;
                        if (count_end && flit_last)
                            state <= STATE_HEAD0;
                        else if (count_end) begin
                            state         <= STATE_DROP;
                            abort_pending <= 1'b1;
                        end else if (flit_last) begin
                            state         <= STATE_PAD;
                            abort_pending <= 1'b1;
                        end
                    end
                end

                STATE_PAD: begin
                    if (stream_accept) begin
                        flit_count <= flit_count + 11'd1;
                        if (count_end)
                            state <= STATE_HEAD0;
                    end
                end

                STATE_DROP: begin
                    if (flit_pop && flit_last)
                        state <= STATE_HEAD0;
                end

                default: state <= STATE_HEAD0;
            endcase
        end
    end

    // Header fields
    always @(posedge clk) begin
        if (state == STATE_HEAD0 && flit_pop) begin
            header_op       <= flit_data[15:12];
            header_line     <= flit_data[11:6];
            header_tag_high <= flit_data[3:0];
            header_slot     <= free_slot;
        end
    end

    // Commands to the tracker. An abort reuses the EVICT's slot and tag.
    always @(posedge clk) begin
        if (!rst_n)
            cmd_valid <= 1'b0;
        else
            cmd_valid <= issue_command || abort_pending;
    end

    always @(posedge clk) begin
        if (issue_command) begin
            cmd_slot <= header_slot;
            cmd_op   <= header_op[1:0];
            cmd_tag  <= header_tag;
            cmd_line <= header_line;
        end else if (abort_pending)
            cmd_op <= OP_ABORT;
    end

    // MALFORMED completions
    always @(posedge clk) begin
        if (!rst_n)
            malformed_valid <= 1'b0;
        else
            malformed_valid <= flit_pop &&
                               ((state == STATE_HEAD0 && flit_last) ||
                                (state == STATE_HEAD1 && !issue_command));
    end

    always @(posedge clk) begin
        if (state == STATE_HEAD0) begin
            malformed_op  <= OP_ABORT;
            malformed_tag <= 20'd0;
        end else if (header_known) begin
            malformed_op  <= header_op[1:0];
            malformed_tag <= header_tag;
        end else begin
            malformed_op  <= OP_ABORT;
            malformed_tag <= header_tag;
        end
    end

    // Page stream to the compressor, through a two-entry buffer. A flit
    // enters only while the second entry is free, so s_ready reaches no
    // further than this buffer.
    reg         stream_valid;
    reg  [19:0] stream_entry;
    reg  [19:0] skid_entry;
    wire        stream_push;
    wire [19:0] push_entry;
    wire        stream_take;

    assign stream_push = (state == STATE_DATA && flit_pop) || (state == STATE_PAD && stream_accept);
    assign push_entry  = {evict_slot, flit_count == 11'd0, count_end,
                          (state == STATE_DATA) ? flit_data : 16'd0};
    assign stream_take = stream_valid && s_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else if (!stream_valid || stream_take) begin
            stream_valid <= skid_valid || stream_push;
            skid_valid   <= skid_valid && stream_push;
        end else if (stream_push)
            skid_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (!stream_valid || stream_take) begin
            stream_entry <= skid_valid ? skid_entry : push_entry;
            if (stream_push)
                skid_entry <= push_entry;
        end else if (stream_push)
            skid_entry <= push_entry;
    end

    assign s_valid = stream_valid;
    assign s_slot  = stream_entry[19:18];
    assign s_first = stream_entry[17];
    assign s_last  = stream_entry[16];
    assign s_data  = stream_entry[15:0];

    always @(posedge clk) begin
        if (issue_command && header_evict)
            evict_slot <= header_slot;
    end

    // Tracker slots, freed by the transmitter once the answer has left
    integer slot_index;

    always @(posedge clk) begin
        if (!rst_n)
            slot_busy <= 4'd0;
        else begin
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                if (issue_command && header_slot == slot_index[1:0])
                    slot_busy[slot_index] <= 1'b1;
                else if (slot_release[slot_index])
                    slot_busy[slot_index] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (issue_command) begin
            tag_table[header_slot]  <= header_tag;
            op_table[header_slot]   <= header_op[1:0];
            line_table[header_slot] <= header_line;
        end
    end

    // EVICT framing per slot. A slot is framed once its EVICT's last data flit
    // has been judged, and a cycle after an abort has left, so that the lane
    // can hold the EVICT's last allocation request behind its abort.
    always @(posedge clk) begin
        if (!rst_n)
            slot_framed <= 4'hf;
        else begin
            for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
                if (issue_command && header_evict && header_slot == slot_index[1:0])
                    slot_framed[slot_index] <= 1'b0;
                else if (evict_slot == slot_index[1:0] &&
                         ((state == STATE_DATA && flit_pop && count_end && flit_last) ||
                          (cmd_valid && cmd_op == OP_ABORT)))
                    slot_framed[slot_index] <= 1'b1;
            end
        end
    end

    assign slot_tag  = {tag_table[3], tag_table[2], tag_table[1], tag_table[0]};
    assign slot_op   = {op_table[3], op_table[2], op_table[1], op_table[0]};
    assign slot_line = {line_table[3], line_table[2], line_table[1], line_table[0]};

endmodule
