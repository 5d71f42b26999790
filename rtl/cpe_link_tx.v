// Link transmit: restart code, receive credits, and the responses in the
// order in which their operations complete. Completions from the tracker and
// MALFORMED answers from the parser enter one order queue; a FAULT answered
// OK becomes a page response that is sent whole from the decompressor's
// stream, closed by a trailer with the page's status. A flit leaves only
// against a credit from the far end.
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

    output wire        tx_fwd_clk,
    output wire [15:0] tx_data,
    output wire        tx_valid,
    output wire        tx_last,
    output wire        tx_credit
);

    localparam [3:0] STATUS_OK        = 4'd0;
    localparam [3:0] STATUS_MALFORMED = 4'd6;
    localparam [1:0] OP_FAULT         = 2'd2;
    localparam [2:0] MALFORMED_ID     = 3'd4;

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_HEAD0 = 3'd1;
    localparam [2:0] STATE_HEAD1 = 3'd2;
    localparam [2:0] STATE_DATA  = 3'd3;
    localparam [2:0] STATE_TRAIL = 3'd4;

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

    // MALFORMED answer waiting for its turn
    reg        malformed_held;
    reg        malformed_queued;
    reg [1:0]  malformed_held_op;
    reg [19:0] malformed_held_tag;

    assign malformed_free = !malformed_held;

    always @(posedge clk) begin
        if (malformed_valid) begin
            malformed_held_op  <= malformed_op;
            malformed_held_tag <= malformed_tag;
        end
    end

    // Order queue: slot numbers and the MALFORMED entry, each with its
    // status. A slot stays busy until its answer has left, and a MALFORMED
    // answer is only made while a slot is free and holds back every later
    // header, so four entries cover every case.
    reg  [6:0] order_entry [0:3];
    reg  [2:0] order_write;
    reg  [2:0] order_read;
    wire       order_push;
    wire [6:0] order_push_entry;
    wire       order_pop;
    wire       order_empty;
    wire [6:0] order_head;

    assign order_push       = rsp_valid || (malformed_held && !malformed_queued);
    assign order_push_entry = rsp_valid ? {1'b0, rsp_slot, rsp_status}
                                        : {MALFORMED_ID, STATUS_MALFORMED};
    assign order_empty      = (order_write == order_read);
    assign order_head       = order_entry[order_read[1:0]];

    always @(posedge clk) begin
        if (order_push)
            order_entry[order_write[1:0]] <= order_push_entry;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            order_write <= 3'd0;
            order_read  <= 3'd0;
        end else begin
            if (order_push)
                order_write <= order_write + 3'd1;
            if (order_pop)
                order_read <= order_read + 3'd1;
        end
    end

    // Pages waiting for the decompressor, in the order of their answers
    reg  [1:0] page_entry [0:3];
    reg  [2:0] page_write;
    reg  [2:0] page_read;
    reg        page_finished;
    reg  [3:0] page_final_status;
    wire       page_push;
    wire       page_waiting;
    wire       page_go;
    wire [1:0] page_slot;

    assign page_push    = rsp_valid && rsp_status == STATUS_OK && slot_op[2*rsp_slot +: 2] == OP_FAULT;
    assign page_waiting = (page_write != page_read);
    assign page_go      = page_start && ready_for_page;
    assign page_slot    = page_entry[page_read[1:0]];

    always @(posedge clk) begin
        if (page_push)
            page_entry[page_write[1:0]] <= rsp_slot;
    end

    // page_start is held until the decompressor takes it, which it may do
    // while the previous page is still being sent.
    always @(posedge clk) begin
        if (!rst_n) begin
            page_write <= 3'd0;
            page_read  <= 3'd0;
            page_start <= 1'b0;
        end else begin
            if (page_push)
                page_write <= page_write + 3'd1;
            if (page_go)
                page_read <= page_read + 3'd1;
            if (page_start)
                page_start <= !ready_for_page;
            else
                page_start <= page_waiting;
        end
    end

    always @(posedge clk) begin
        if (!page_start)
            page_line <= slot_line[6*page_slot +: 6];
    end

    // Message assembly
    reg  [2:0]  state;
    reg  [2:0]  message_id;
    reg  [3:0]  message_status;
    reg  [1:0]  message_op;
    reg  [19:0] message_tag;
    reg         message_page;
    reg  [10:0] data_count;
    reg  [7:0]  credit_count;
    reg  [15:0] flit_data;
    reg         flit_valid;
    reg         flit_last;
    wire        can_send;
    wire        sending;
    wire        message_end;
    wire [1:0]  head_slot;
    wire [1:0]  head_op;

    assign can_send    = restart_done && (credit_count != 8'd0);
    assign sending     = can_send && ((state == STATE_HEAD0) ||
                                      (state == STATE_HEAD1) ||
                                      (state == STATE_DATA && d_valid) ||
                                      (state == STATE_TRAIL && page_finished));
    assign message_end = sending && ((state == STATE_HEAD1 && !message_page) ||
                                     (state == STATE_TRAIL));
    assign order_pop   = message_end;
    assign d_ready     = can_send && (state == STATE_DATA);
    assign head_slot   = order_head[5:4];
    assign head_op     = slot_op[2*head_slot +: 2];

    always @(posedge clk) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            data_count       <= 11'd0;
            malformed_held   <= 1'b0;
            malformed_queued <= 1'b0;
            page_finished    <= 1'b0;
            slot_release     <= 4'd0;
        end else begin
            slot_release <= 4'd0;

            if (malformed_valid)
                malformed_held <= 1'b1;
            if (malformed_held && !malformed_queued && !rsp_valid)
                malformed_queued <= 1'b1;

            if (page_done)
                page_finished <= 1'b1;

            case (state)
                STATE_IDLE: begin
                    if (!order_empty)
                        state <= STATE_HEAD0;
                end

                STATE_HEAD0: begin
                    if (sending)
                        state <= STATE_HEAD1;
                end

                STATE_HEAD1: begin
                    if (sending && message_page) begin
                        state      <= STATE_DATA;
                        data_count <= 11'd0;
                    end else if (sending)
                        state <= STATE_IDLE;
                end

                STATE_DATA: begin
                    if (sending) begin
                        data_count <= data_count + 11'd1;
                        if (data_count == 11'd2047)
                            state <= STATE_TRAIL;
                    end
                end

                STATE_TRAIL: begin
                    if (sending) begin
                        state         <= STATE_IDLE;
                        page_finished <= 1'b0;
                    end
                end

                default: state <= STATE_IDLE;
            endcase

            if (message_end && message_id == MALFORMED_ID) begin
                malformed_held   <= 1'b0;
                malformed_queued <= 1'b0;
            end else if (message_end)
                slot_release[message_id[1:0]] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            message_id     <= order_head[6:4];
            message_status <= order_head[3:0];
            if (order_head[6]) begin
                message_op  <= malformed_held_op;
                message_tag <= malformed_held_tag;
            end else begin
                message_op  <= head_op;
                message_tag <= slot_tag[20*head_slot +: 20];
            end
            message_page <= !order_head[6] && head_op == OP_FAULT && order_head[3:0] == STATUS_OK;
        end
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
                    default:     flit_data <= {4'hF, page_final_status, 8'd0};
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
