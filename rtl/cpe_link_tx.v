// Link transmit: restart code, receive credits, and the answers in the
// order in which their operations complete. Completions from the tracker and
// MALFORMED answers from the parser enter one queue; a FAULT answered OK
// becomes a page response that is sent whole from the decompressor's stream,
// closed by a trailer with the page's status. A flit leaves only against a
// credit from the far end.
module cpe_link_tx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        link_up,
    input  wire [3:0]  far_credits,
    input  wire        flit_pop,

    input  wire        rsp_valid,
    input  wire [1:0]  rsp_slot,
    input  wire [3:0]  rsp_status,

    input  wire [79:0] slot_tag,
    input  wire [7:0]  slot_op,
    input  wire [23:0] slot_line,
    output reg  [3:0]  slot_release,
    output wire [3:0]  answers_waiting,

    input  wire        malformed_valid,
    input  wire [1:0]  malformed_op,
    input  wire [19:0] malformed_tag,
    output wire        malformed_free,

    output reg         page_start,
    output reg  [5:0]  page_line,
    input  wire        ready_for_page,
    input  wire        d_valid,
    output wire        d_ready,
    input  wire [15:0] d_data,
    input  wire        page_done,
    input  wire [3:0]  page_status,
    input  wire        segment_end,

    output wire        tx_fwd_clk,
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    output wire        tx_credit
);

    localparam [3:0] STATUS_OK        = 4'd0;
    localparam [3:0] STATUS_MALFORMED = 4'd6;
    localparam [1:0] OP_FAULT         = 2'd2;

    localparam [1:0] STATE_HEAD0 = 2'd0;
    localparam [1:0] STATE_HEAD1 = 2'd1;
    localparam [1:0] STATE_DATA  = 2'd2;
    localparam [1:0] STATE_TRAIL = 2'd3;

    // Restart ends once the far end's code has been seen
    reg restart_done;

    always @(posedge clk) begin
        if (!rst_n)
            restart_done <= 1'b0;
        else if (link_up)
            restart_done <= 1'b1;
    end

    // Receive credits: 32 after restart, then one per flit popped
    reg  [5:0] credit_pending;
    reg        credit_out;
    wire       credit_send;

    assign credit_send = restart_done && (flit_pop || credit_pending != 6'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_pending <= 6'd0;
            credit_out     <= 1'b0;
        end else begin
            if (link_up && !restart_done)
                credit_pending <= 6'd32;
            else if (!flit_pop && credit_send)
                credit_pending <= credit_pending - 6'd1;
            credit_out <= credit_send;
        end
    end

    // MALFORMED answer, held for a cycle without a completion
    reg        malformed_held;
    reg [1:0]  malformed_held_op;
    reg [19:0] malformed_held_tag;

    assign malformed_free = !malformed_held;

    always @(posedge clk) begin
        if (malformed_valid) begin
            malformed_held_op  <= malformed_op;
            malformed_held_tag <= malformed_tag;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            malformed_held <= 1'b0;
        else if (malformed_valid)
            malformed_held <= 1'b1;
        else if (!rsp_valid)
            malformed_held <= 1'b0;
    end

    // Answer queue in completion order. Each entry keeps its own opcode and
    // tag, because the slot is freed at its completion and may be reused
    // before the answer has left. The parser takes a header only while the
    // answers waiting and the open slots leave room here.
    reg  [26:0] answer_entry [0:7];
    reg  [3:0]  answer_write;
    reg  [3:0]  answer_read;
    wire        answer_push;
    wire [26:0] answer_push_entry;
    wire        answer_pop;
    wire        answer_empty;
    wire [26:0] answer_head;
    wire [1:0]  rsp_op;
    wire        rsp_page;

    assign rsp_op            = slot_op[2*rsp_slot +: 2];
    assign rsp_page          = (rsp_op == OP_FAULT) && (rsp_status == STATUS_OK);
    assign answer_push       = rsp_valid || malformed_held;
    assign answer_push_entry = rsp_valid ? {rsp_page, rsp_op, rsp_status, slot_tag[20*rsp_slot +: 20]}
                                         : {1'b0, malformed_held_op, STATUS_MALFORMED, malformed_held_tag};
    assign answer_empty      = (answer_write == answer_read);
    assign answer_head       = answer_entry[answer_read[2:0]];
    assign answers_waiting   = answer_write - answer_read + {3'd0, malformed_held};

    always @(posedge clk) begin
        if (answer_push)
            answer_entry[answer_write[2:0]] <= answer_push_entry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            answer_write <= 4'd0;
            answer_read  <= 4'd0;
        end else begin
            if (answer_push)
                answer_write <= answer_write + 4'd1;
            if (answer_pop)
                answer_read <= answer_read + 4'd1;
        end
    end

    // Pages for the decompressor, in the order of their answers. Each entry
    // keeps its slot and faulting line. The top delivers the pages on dz_ in
    // the same order, and the fourth segment's last word frees the slot.
    reg  [1:0] page_slot [0:3];
    reg  [5:0] page_fault_line [0:3];
    reg  [2:0] page_write;
    reg  [2:0] page_read;
    reg  [2:0] page_delivered;
    reg  [1:0] segment_count;
    reg        page_finished;
    reg  [3:0] page_final_status;
    wire       page_push;
    wire       page_waiting;
    wire       page_go;
    wire       page_arrived;

    assign page_push    = rsp_valid && rsp_page;
    assign page_waiting = (page_write != page_read);
    assign page_go      = page_start && ready_for_page;
    assign page_arrived = segment_end && (segment_count == 2'd3);

    always @(posedge clk) begin
        if (page_push) begin
            page_slot[page_write[1:0]]       <= rsp_slot;
            page_fault_line[page_write[1:0]] <= slot_line[6*rsp_slot +: 6];
        end
    end

    // page_start is held until the decompressor takes it, which it may do
    // while the previous page is still being sent.
    always @(posedge clk) begin
        if (!rst_n) begin
            page_write     <= 3'd0;
            page_read      <= 3'd0;
            page_delivered <= 3'd0;
            segment_count  <= 2'd0;
            page_start     <= 1'b0;
        end else begin
            if (page_push)
                page_write <= page_write + 3'd1;
            if (page_go)
                page_read <= page_read + 3'd1;
            if (segment_end)
                segment_count <= segment_count + 2'd1;
            if (page_arrived)
                page_delivered <= page_delivered + 3'd1;
            if (page_start)
                page_start <= !ready_for_page;
            else
                page_start <= page_waiting;
        end
    end

    always @(posedge clk) begin
        if (!page_start)
            page_line <= page_fault_line[page_read[1:0]];
    end

    // Slots are freed at their completion, or for a page once it has arrived
    always @(posedge clk) begin
        if (!rst_n)
            slot_release <= 4'd0;
        else begin
            slot_release <= 4'd0;
            if (rsp_valid && !rsp_page)
                slot_release[rsp_slot] <= 1'b1;
            if (page_arrived)
                slot_release[page_slot[page_delivered[1:0]]] <= 1'b1;
        end
    end

    // Message assembly, straight from the head of the answer queue, which
    // stays in place until the message's last flit. A page's header waits
    // until the decompressor offers the faulting line, so that the header,
    // the 2,048 data flits and the trailer leave one per cycle.
    reg  [1:0]  state;
    reg  [10:0] data_count;
    reg  [7:0]  credit_count;
    reg  [15:0] flit_data;
    reg         flit_valid;
    reg         flit_last;
    reg         message_page;
    wire [1:0]  message_op;
    wire [3:0]  message_status;
    wire [19:0] message_tag;
    wire        can_send;
    wire        sending;
    wire        message_end;

    assign message_op     = answer_head[25:24];
    assign message_status = answer_head[23:20];
    assign message_tag    = answer_head[19:0];

    assign can_send    = restart_done && (credit_count != 8'd0);
    assign sending     = can_send && ((state == STATE_HEAD0 && !answer_empty && (!message_page || d_valid)) ||
                                      (state == STATE_HEAD1) ||
                                      (state == STATE_DATA && d_valid) ||
                                      (state == STATE_TRAIL && (page_done || page_finished)));
    assign message_end = sending && ((state == STATE_HEAD1 && !message_page) ||
                                     (state == STATE_TRAIL));
    assign answer_pop  = message_end;
    assign d_ready     = can_send && (state == STATE_DATA);

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= STATE_HEAD0;
            data_count    <= 11'd0;
            page_finished <= 1'b0;
        end else begin
            if (page_done)
                page_finished <= 1'b1;

            case (state)
                STATE_HEAD0: begin
                    if (sending)
                        state <= STATE_HEAD1;
                end

                STATE_HEAD1: begin
                    if (sending && message_page) begin
                        state      <= STATE_DATA;
                        data_count <= 11'd0;
                    end else if (sending)
                        state <= STATE_HEAD0;
                end

                STATE_DATA: begin
                    if (sending) begin
                        data_count <= data_count + 11'd1;
                        if (data_count == 11'd2047)
                            state <= STATE_TRAIL;
                    end
                end

                default: begin
                    if (sending) begin
                        state         <= STATE_HEAD0;
                        page_finished <= 1'b0;
                    end
                end
            endcase
        end
    end

    // The head's page flag is kept in a register, because the answer
    // queue's read multiplexer followed by the credit count is too long a
    // path for one cycle. It takes the flag of the answer that becomes the
    // head: the next entry at a pop, or the one pushed into an empty queue.
    wire [3:0] answer_next = answer_read + 4'd1;

    always @(posedge clk) begin
        if (answer_pop)
            message_page <= (answer_next == answer_write) ? answer_push_entry[26] : answer_entry[answer_next[2:0]][26];
        else if (answer_empty)
            message_page <= answer_push_entry[26];
    end

    always @(posedge clk) begin
        if (page_done)
            page_final_status <= page_status;
    end

    // Far end credits
    always @(posedge clk) begin
        if (!rst_n)
            credit_count <= 8'd0;
        else
            credit_count <= credit_count + {4'd0, far_credits} - {7'd0, sending};
    end

    // Flit register; restart code until the far end has answered. Data holds
    // between flits, which also keeps an idle d_data off the pins.
    always @(posedge clk) begin
        if (!rst_n) begin
            flit_valid <= 1'b0;
            flit_last  <= 1'b1;
            flit_data  <= 16'd0;
        end else if (!restart_done) begin
            flit_valid <= 1'b0;
            flit_last  <= 1'b1;
            flit_data  <= 16'd0;
        end else begin
            flit_valid <= sending;
            flit_last  <= message_end;
            if (sending) begin
                case (state)
                    STATE_HEAD0: flit_data <= {2'b00, message_op, message_status, 4'd0, message_tag[19:16]};
                    STATE_HEAD1: flit_data <= message_tag[15:0];
                    STATE_DATA:  flit_data <= d_data;
                    default:     flit_data <= {4'hF, page_done ? page_status : page_final_status, 8'd0};
                endcase
            end
        end
    end

    cpe_tx_output_stage u_output_stage (
        .clk         (clk),
        .rst_n       (rst_n),
        .data_in     (flit_data),
        .valid_in    (flit_valid),
        .last_in     (flit_last),
        .credit_in   (credit_out),
        .forward_clk (tx_fwd_clk),
        .data_out    (tx_data),
        .valid_out   (tx_valid),
        .last_out    (tx_last),
        .credit_out  (tx_credit)
    );

endmodule
