// Unit testbench of the lane's link: far end, top model and scenarios
`timescale 1ps/1ps

module cpe_link_tb;

    // Clocks: core_clk at 1.25 ns, rx_fwd_clk slightly slower with its own phase
    localparam integer CORE_HALF = 625;
    localparam integer RX_HALF   = 626;
    localparam integer CORE_PERIOD = 2 * CORE_HALF;
    localparam integer RX_PERIOD   = 2 * RX_HALF;

    reg core_clk     = 1'b0;
    reg rx_fwd_clk   = 1'b0;
    reg rx_clock_run = 1'b1;
    reg core_rst_n   = 1'b0;

    always #CORE_HALF core_clk = ~core_clk;

    initial begin
        #(300);
        forever begin
            #(RX_HALF);
            if (rx_clock_run)
                rx_fwd_clk = ~rx_fwd_clk;
        end
    end

    // Lane ports
    reg  [15:0] rx_data   = 16'd0;
    reg         rx_valid  = 1'b0;
    reg         rx_last   = 1'b0;
    reg         rx_credit = 1'b0;
    wire        tx_fwd_clk;
    wire [15:0] tx_data;
    wire        tx_valid;
    wire        tx_last;
    wire        tx_credit;

    wire        cmd_valid;
    wire [1:0]  cmd_slot;
    wire [1:0]  cmd_op;
    wire [19:0] cmd_tag;
    wire [5:0]  cmd_line;
    reg         rsp_valid  = 1'b0;
    reg  [1:0]  rsp_slot   = 2'd0;
    reg  [3:0]  rsp_status = 4'd0;

    wire        al_valid;
    wire [1:0]  al_slot;
    wire [1:0]  al_seg;
    wire [3:0]  al_class;
    wire        al_raw;
    wire [10:0] al_len;
    wire [10:0] al_tokens;
    reg         gr_valid = 1'b0;
    reg         gr_ok    = 1'b0;

    wire        cz_valid;
    wire [63:0] cz_data;
    wire        cz_last;
    wire        cz_restart;
    reg         cz_credit = 1'b0;

    reg         dz_valid = 1'b0;
    reg  [63:0] dz_data  = 64'd0;
    reg         dz_first = 1'b0;
    reg         dz_last  = 1'b0;
    reg         dz_raw   = 1'b0;
    reg  [10:0] dz_len   = 11'd0;
    reg         dz_error = 1'b0;
    wire        dz_credit;

    reg         lane_enable = 1'b1;
    wire        link_up;
    wire        link_fault;
    wire [3:0]  scan_out;

    cpe_lane dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .rx_fwd_clk  (rx_fwd_clk),
        .scan_clk    (1'b0),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out),
        .rx_data     (rx_data),
        .rx_valid    (rx_valid),
        .rx_last     (rx_last),
        .rx_credit   (rx_credit),
        .tx_fwd_clk  (tx_fwd_clk),
        .tx_data     (tx_data),
        .tx_valid    (tx_valid),
        .tx_last     (tx_last),
        .tx_credit   (tx_credit),
        .cmd_valid   (cmd_valid),
        .cmd_slot    (cmd_slot),
        .cmd_op      (cmd_op),
        .cmd_tag     (cmd_tag),
        .cmd_line    (cmd_line),
        .rsp_valid   (rsp_valid),
        .rsp_slot    (rsp_slot),
        .rsp_status  (rsp_status),
        .al_valid    (al_valid),
        .al_slot     (al_slot),
        .al_seg      (al_seg),
        .al_class    (al_class),
        .al_raw      (al_raw),
        .al_len      (al_len),
        .al_tokens   (al_tokens),
        .gr_valid    (gr_valid),
        .gr_ok       (gr_ok),
        .cz_valid    (cz_valid),
        .cz_data     (cz_data),
        .cz_last     (cz_last),
        .cz_restart  (cz_restart),
        .cz_credit   (cz_credit),
        .dz_valid    (dz_valid),
        .dz_data     (dz_data),
        .dz_first    (dz_first),
        .dz_last     (dz_last),
        .dz_raw      (dz_raw),
        .dz_len      (dz_len),
        .dz_error    (dz_error),
        .dz_credit   (dz_credit),
        .lane_enable (lane_enable),
        .link_up     (link_up),
        .link_fault  (link_fault)
    );

    // Errors and watchdog
    integer errors = 0;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR at %0t ps: %0s", $time, message);
        end
    endtask

    // Commands. Command id k uses tag {k[3:0] ^ 9, k[15:0]}.
    localparam integer MAX_ID = 96;

    localparam integer KIND_PLAIN       = 0;
    localparam integer KIND_BADOP_LAST1 = 1;
    localparam integer KIND_BADOP_EXTRA = 2;
    localparam integer KIND_LAST0       = 3;
    localparam integer KIND_NO_LAST     = 4;
    localparam integer KIND_EVICT_SHORT = 5;
    localparam integer KIND_EVICT_HEAD  = 6;
    localparam integer KIND_EVICT_LONG  = 7;

    reg  [3:0]  command_opcode [0:MAX_ID-1];
    reg  [5:0]  command_line   [0:MAX_ID-1];
    integer     command_kind   [0:MAX_ID-1];
    integer     command_extra  [0:MAX_ID-1];
    integer     command_page   [0:MAX_ID-1];
    reg  [3:0]  command_plan   [0:MAX_ID-1];
    integer     command_delay  [0:MAX_ID-1];
    integer     command_error_word [0:MAX_ID-1];

    // Pages: what the compressor must see for each EVICT id
    reg  [15:0] page_flit [0:MAX_ID*2048-1];

    // Segments stored by the top model, replayed on dz_ for a FAULT
    reg  [7:0]  store_byte   [0:MAX_ID*4096-1];
    integer     store_length [0:MAX_ID*4-1];
    reg         store_raw    [0:MAX_ID*4-1];
    reg         store_valid  [0:MAX_ID-1];

    function [19:0] tag_of;
        input integer id;
        begin
            tag_of = {id[3:0] ^ 4'h9, id[15:0]};
        end
    endfunction

    reg [31:0] random_state = 32'h1234_5678;

    function [31:0] next_random;
        input [31:0] x;
        reg   [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            y = y ^ (y << 5);
            next_random = y;
        end
    endfunction

    task make_page;
        input integer id;
        input integer style;
        integer f;
        reg [15:0] word;
        reg [7:0]  low;
        reg [7:0]  high;
        begin
            for (f = 0; f < 2048; f = f + 1) begin
                random_state = next_random(random_state);
                low  = 8'h61 + (2 * f) % 13;
                high = 8'h61 + (2 * f + 1) % 13;
                case (style)
                    0: word = random_state[15:0];
                    1: word = {high, low};
                    2: word = 16'd0;
                    4: word = (f / 32 == 50) ? 16'h5A5A : 16'd0;
                    default: word = (f % 64 < 8) ? random_state[15:0] : f[15:0];
                endcase
                page_flit[id*2048 + f] = word;
            end
            store_valid[id] = 1'b0;
        end
    endtask

    // Far end: send queue
    localparam integer QUEUE_SIZE = 65536;

    reg  [15:0] queue_data [0:QUEUE_SIZE-1];
    reg         queue_last [0:QUEUE_SIZE-1];
    integer     queue_write = 0;
    integer     queue_read  = 0;

    task push_flit;
        input [15:0] data;
        input        last;
        begin
            queue_data[queue_write % QUEUE_SIZE] = data;
            queue_last[queue_write % QUEUE_SIZE] = last;
            queue_write = queue_write + 1;
        end
    endtask

    // Expected responses at the far end
    reg         expect_pending [0:MAX_ID-1];
    reg  [3:0]  expect_opcode  [0:MAX_ID-1];
    reg  [3:0]  expect_status  [0:MAX_ID-1];
    reg         expect_page    [0:MAX_ID-1];
    reg  [3:0]  expect_trailer [0:MAX_ID-1];
    integer     expect_tag0 = 0;
    integer     responses_outstanding = 0;

    // Top model completion order, checked at the far end
    integer     order_log [0:1023];
    integer     order_write = 0;
    integer     order_read  = 0;

    task send_command;
        input integer id;
        integer f;
        integer count;
        reg [15:0] head;
        reg [19:0] tag;
        begin
            tag  = tag_of(id);
            head = {command_opcode[id], command_line[id], 2'b00, tag[19:16]};
            case (command_kind[id])
                KIND_LAST0: begin
                    push_flit(head, 1'b1);
                    expect_tag0 = expect_tag0 + 1;
                    responses_outstanding = responses_outstanding + 1;
                end

                KIND_BADOP_LAST1: begin
                    push_flit(head, 1'b0);
                    push_flit(tag_of(id), 1'b1);
                    expect_pending[id] = 1'b1;
                    expect_opcode[id]  = 4'd0;
                    expect_status[id]  = 4'd6;
                    expect_page[id]    = 1'b0;
                    responses_outstanding = responses_outstanding + 1;
                end

                KIND_BADOP_EXTRA, KIND_NO_LAST: begin
                    push_flit(head, 1'b0);
                    push_flit(tag_of(id), 1'b0);
                    for (f = 0; f < command_extra[id]; f = f + 1)
                        push_flit(16'h5A5A ^ f[15:0], f == command_extra[id] - 1);
                    expect_pending[id] = 1'b1;
                    expect_opcode[id]  = (command_kind[id] == KIND_NO_LAST) ? command_opcode[id] : 4'd0;
                    expect_status[id]  = 4'd6;
                    expect_page[id]    = 1'b0;
                    responses_outstanding = responses_outstanding + 1;
                end

                default: begin
                    push_flit(head, 1'b0);
                    if (command_opcode[id] == 4'd1) begin
                        count = 2048;
                        if (command_kind[id] == KIND_EVICT_SHORT)
                            count = command_extra[id] + 1;
                        if (command_kind[id] == KIND_EVICT_HEAD)
                            count = 0;
                        push_flit(tag_of(id), count == 0);
                        for (f = 0; f < count; f = f + 1)
                            push_flit(page_flit[id*2048 + f],
                                      (f == count - 1) && command_kind[id] != KIND_EVICT_LONG);
                        if (command_kind[id] == KIND_EVICT_LONG)
                            for (f = 0; f < command_extra[id]; f = f + 1)
                                push_flit(16'hC3C3 ^ f[15:0], f == command_extra[id] - 1);
                        if (command_kind[id] != KIND_PLAIN)
                            for (f = count; f < 2048; f = f + 1)
                                page_flit[id*2048 + f] = (command_kind[id] == KIND_EVICT_LONG) ?
                                                         page_flit[id*2048 + f] : 16'd0;
                    end else
                        push_flit(tag_of(id), 1'b1);
                    expect_pending[id] = 1'b1;
                    expect_opcode[id]  = command_opcode[id];
                    expect_status[id]  = (command_kind[id] == KIND_PLAIN) ? command_plan[id] : 4'd6;
                    expect_page[id]    = command_opcode[id] == 4'd2 && command_plan[id] == 4'd0;
                    expect_trailer[id] = (command_error_word[id] >= 0) ? 4'd5 : 4'd0;
                    responses_outstanding = responses_outstanding + 1;
                end
            endcase
        end
    endtask

    task define_command;
        input integer id;
        input [3:0]   opcode;
        input integer kind;
        input [3:0]   plan;
        begin
            command_opcode[id]     = opcode;
            command_kind[id]       = kind;
            command_plan[id]       = plan;
            command_line[id]       = 6'd0;
            command_extra[id]      = 0;
            command_page[id]       = id;
            command_delay[id]      = 20;
            command_error_word[id] = -1;
            expect_pending[id]     = 1'b0;
        end
    endtask

    // Far end state
    localparam integer FAR_IDLE = 0;
    localparam integer FAR_CODE = 1;
    localparam integer FAR_RUN  = 2;

    integer far_state          = FAR_IDLE;
    integer far_lane_code_run  = 0;
    integer far_buffer         = 64;
    integer far_credit_delay   = 20 * CORE_PERIOD + CORE_HALF;
    integer far_owed           = 0;
    integer far_credits_ready  = 0;
    integer far_granted        = 0;
    integer far_received       = 0;
    reg     far_fault_mode     = 1'b0;
    integer far_code_burst     = 0;
    reg     far_hold_credits   = 1'b0;
    integer far_occupancy      = 0;
    integer far_consume_period = 1;
    integer rx_cycle           = 0;

    // Lane credits in flight toward the far end, usable at a given time
    reg  [63:0] credit_time [0:255];
    integer     credit_write = 0;
    integer     credit_read  = 0;

    // Figures
    integer     sent_flits         = 0;
    integer     tx_flits           = 0;
    integer     initial_credits    = 0;
    time        last_credit_drive  = 0;
    integer     credit_answer_time = 0;
    integer     worst_credit_answer = 0;
    reg         measure_credit_answer = 1'b0;
    reg         credit_armed = 1'b0;

    // Far end receive side, on tx_fwd_clk
    integer     message_position = 0;
    reg  [3:0]  message_opcode;
    reg  [3:0]  message_status;
    reg  [19:0] message_tag;
    integer     message_id;
    integer     message_flit;
    reg  [5:0]  line_order [0:63];
    reg         lane_code;

    task build_line_order;
        input [5:0] fault_line;
        integer index;
        integer line;
        integer segment;
        begin
            line_order[0] = fault_line;
            index = 1;
            for (line = 0; line < 64; line = line + 1)
                if (line / 16 == fault_line / 16 && line != fault_line) begin
                    line_order[index] = line;
                    index = index + 1;
                end
            for (segment = 0; segment < 4; segment = segment + 1)
                if (segment != fault_line / 16)
                    for (line = segment * 16; line < segment * 16 + 16; line = line + 1) begin
                        line_order[index] = line;
                        index = index + 1;
                    end
        end
    endtask

    task take_completion;
        input [3:0]  opcode;
        input [3:0]  status;
        input [19:0] tag;
        input        page;
        integer id;
        begin
            id = tag[15:0];
            if (opcode == 4'd0 && status == 4'd6 && tag == 20'd0 && expect_tag0 > 0 && !page) begin
                expect_tag0 = expect_tag0 - 1;
                responses_outstanding = responses_outstanding - 1;
            end else if (id >= MAX_ID || tag != tag_of(id) || !expect_pending[id]) begin
                $display("  tag %h opcode %0d status %0d", tag, opcode, status);
                fail("unexpected response tag");
            end else if (expect_opcode[id] != opcode || expect_status[id] != status || expect_page[id] != page) begin
                $display("  id %0d: opcode %0d status %0d page %0d, expected %0d %0d %0d", id, opcode, status,
                         page, expect_opcode[id], expect_status[id], expect_page[id]);
                fail("response fields");
            end else begin
                if (command_kind[id] == KIND_PLAIN || command_opcode[id] == 4'd1) begin
                    if (order_read >= order_write || order_log[order_read % 1024] != id)
                        fail("response order differs from completion order");
                    order_read = order_read + 1;
                end
                if (!page) begin
                    expect_pending[id] = 1'b0;
                    responses_outstanding = responses_outstanding - 1;
                end
            end
        end
    endtask

    // cycles without a flit inside a message
    integer message_gaps = 0;

    always @(posedge tx_fwd_clk) begin
        lane_code = !tx_valid && tx_last;
        if (lane_code && tx_credit)
            fail("credit during the restart code");
        if (lane_code)
            far_lane_code_run = far_lane_code_run + 1;
        else
            far_lane_code_run = 0;

        if (far_lane_code_run >= 4 && far_state != FAR_CODE) begin
            far_state         = FAR_CODE;
            far_credits_ready = 0;
            credit_read       = credit_write;
            queue_read        = queue_write;
            message_position  = 0;
            far_owed          = 0;
        end else if (far_state == FAR_CODE && !lane_code && !far_fault_mode) begin
            far_state    = FAR_RUN;
            far_owed     = far_buffer;
            far_granted  = 0;
            far_received = 0;
            far_occupancy = 0;
            initial_credits = 0;
        end

        if (far_state == FAR_RUN && !lane_code) begin
            if (tx_credit) begin
                credit_time[credit_write % 256] = $time + far_credit_delay;
                credit_write    = credit_write + 1;
                initial_credits = initial_credits + 1;
            end

            if (!tx_valid && message_position != 0)
                message_gaps = message_gaps + 1;

            if (tx_valid) begin
                tx_flits = tx_flits + 1;
                if (credit_armed) begin
                    credit_answer_time = $time - CORE_HALF - last_credit_drive - RX_HALF;
                    if (credit_answer_time > worst_credit_answer)
                        worst_credit_answer = credit_answer_time;
                    credit_armed = 1'b0;
                end
                far_received = far_received + 1;
                if (far_received > far_granted)
                    fail("flit sent without a credit");
                far_occupancy = far_occupancy + 1;
                if (far_occupancy > far_buffer)
                    fail("far end buffer overrun");

                case (message_position)
                    0: begin
                        message_opcode = tx_data[15:12];
                        message_status = tx_data[11:8];
                        message_tag[19:16] = tx_data[3:0];
                        if (tx_data[7:4] != 4'd0 || tx_last)
                            fail("completion flit 0");
                        message_position = 1;
                    end
                    1: begin
                        message_tag[15:0] = tx_data;
                        message_id = tx_data;
                        if (tx_last) begin
                            take_completion(message_opcode, message_status, message_tag, 1'b0);
                            message_position = 0;
                        end else begin
                            take_completion(message_opcode, message_status, message_tag, 1'b1);
                            if (message_id < MAX_ID)
                                build_line_order(command_line[message_id]);
                            message_flit = 0;
                            message_position = 2;
                        end
                    end
                    2: begin
                        if (tx_last)
                            fail("last inside page data");
                        if (message_id < MAX_ID &&
                            tx_data != page_flit[command_page[message_id]*2048 +
                                                 line_order[message_flit / 32] * 32 + message_flit % 32] &&
                            !(expect_trailer[message_id] != 4'd0 && tx_data == 16'd0)) begin
                            $display("  page flit %0d: %h", message_flit, tx_data);
                            fail("page data");
                        end
                        message_flit = message_flit + 1;
                        if (message_flit == 2048)
                            message_position = 3;
                    end
                    default: begin
                        if (!tx_last || tx_data[15:12] != 4'hF || tx_data[7:0] != 8'd0)
                            fail("trailer format");
                        else if (message_id < MAX_ID) begin
                            if (tx_data[11:8] != expect_trailer[message_id])
                                fail("trailer status");
                            expect_pending[message_id] = 1'b0;
                            responses_outstanding = responses_outstanding - 1;
                        end
                        message_position = 0;
                    end
                endcase
            end
        end
    end

    // Pin timing: data changes only on core_clk's rising edge
    integer running_cycles = 0;

    always @(tx_data or tx_valid or tx_last or tx_credit)
        if (running_cycles > 4 && core_clk !== 1'b1)
            fail("transmit pins changed away from the rising edge");

    always @(posedge core_clk) begin
        if (!core_rst_n)
            running_cycles = 0;
        else
            running_cycles = running_cycles + 1;
    end

    // tx_fwd_clk levels, 100 ps after each core_clk edge. The clock must be
    // low from the third rising edge after core_rst_n falls, rise first at
    // the falling edge after the third rising edge after core_rst_n rises,
    // and be core_clk inverted from there until the next reset. Between the
    // fall of core_rst_n and the stop only its phases are judged.
    integer reset_edges   = 0;
    integer release_edges = 0;
    integer clock_stops   = 0;
    integer clock_starts  = 0;
    reg     clock_stopped = 1'b0;
    reg     clock_running = 1'b0;
    reg     stop_in_phase = 1'b0;

    always @(negedge core_rst_n)
        clock_running = 1'b0;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            release_edges = 0;
            reset_edges = reset_edges + 1;
            if (reset_edges == 3 && !clock_stopped) begin
                clock_stopped = 1'b1;
                stop_in_phase = 1'b1;
                clock_stops   = clock_stops + 1;
            end
        end else begin
            reset_edges = 0;
            release_edges = release_edges + 1;
        end
        #(100);
        if (clock_stopped && tx_fwd_clk !== 1'b0)
            fail("tx_fwd_clk not low in reset");
        if (clock_running && tx_fwd_clk !== 1'b0)
            fail("tx_fwd_clk high while core_clk is high");
    end

    always @(negedge core_clk) begin
        if (clock_stopped && core_rst_n && release_edges == 3) begin
            clock_stopped = 1'b0;
            clock_running = 1'b1;
            clock_starts  = clock_starts + 1;
        end
        #(100);
        if (clock_stopped && tx_fwd_clk !== 1'b0)
            fail("tx_fwd_clk not low in reset");
        if (clock_running && tx_fwd_clk !== 1'b1)
            fail("tx_fwd_clk low while core_clk is low");
    end

    // tx_fwd_clk phases: every one lasts half a cycle, except the low phase
    // that holds a stop, and at most two rising edges come between the fall
    // of core_rst_n and the stop. The first flit after a start is the code.
    reg     clock_level = 1'bx;
    time    clock_edge  = 0;
    integer rises_in_reset = 0;

    always @(negedge core_rst_n)
        rises_in_reset = 0;

    always @(tx_fwd_clk) begin
        if (clock_level === 1'b0 && tx_fwd_clk === 1'b1) begin
            if ($time - clock_edge < CORE_HALF)
                fail("tx_fwd_clk low phase short");
            if ($time - clock_edge > CORE_HALF && !stop_in_phase)
                fail("tx_fwd_clk low phase stretched outside a stop");
            if (stop_in_phase && (tx_valid !== 1'b0 || tx_last !== 1'b1 || tx_credit !== 1'b0))
                fail("first flit after the clock start is not the restart code");
            stop_in_phase = 1'b0;
            if (!core_rst_n) begin
                rises_in_reset = rises_in_reset + 1;
                if (rises_in_reset > 2)
                    fail("tx_fwd_clk rose more than twice after core_rst_n fell");
            end
        end else if (clock_level === 1'b1 && tx_fwd_clk === 1'b0) begin
            if ($time - clock_edge != CORE_HALF)
                fail("tx_fwd_clk high phase not half a cycle");
        end else if (clock_level !== 1'bx) begin
            fail("tx_fwd_clk unknown");
        end
        clock_level = tx_fwd_clk;
        clock_edge  = $time;
    end

    // Far end send side, launched on the falling edge of rx_fwd_clk
    always @(negedge rx_fwd_clk) begin
        rx_credit <= 1'b0;
        rx_valid  <= 1'b0;
        rx_last   <= 1'b0;

        if (far_state == FAR_CODE || far_fault_mode) begin
            rx_last <= 1'b1;
        end else if (far_code_burst > 0) begin
            rx_last <= 1'b1;
            far_code_burst = far_code_burst - 1;
        end else if (far_state == FAR_RUN) begin
            rx_cycle = rx_cycle + 1;
            if (!far_hold_credits && far_occupancy > 0 && rx_cycle % far_consume_period == 0) begin
                far_occupancy = far_occupancy - 1;
                far_owed = far_owed + 1;
            end
            if (far_owed > 0) begin
                rx_credit <= 1'b1;
                far_owed = far_owed - 1;
                far_granted = far_granted + 1;
                last_credit_drive = $time;
                credit_armed = measure_credit_answer;
            end

            while (credit_read < credit_write && credit_time[credit_read % 256] <= $time) begin
                far_credits_ready = far_credits_ready + 1;
                credit_read = credit_read + 1;
            end

            if (far_credits_ready > 0 && queue_read < queue_write) begin
                rx_valid <= 1'b1;
                rx_data  <= queue_data[queue_read % QUEUE_SIZE];
                rx_last  <= queue_last[queue_read % QUEUE_SIZE];
                queue_read = queue_read + 1;
                far_credits_ready = far_credits_ready - 1;
                sent_flits = sent_flits + 1;
            end
        end
    end

    // Top model, sampled and driven on the falling edge of core_clk
    reg         slot_open    [0:3];
    integer     slot_id      [0:3];
    reg         slot_aborted [0:3];
    integer     open_count;
    integer     enable_low_cycles = 0;
    integer     cycle = 0;

    // EVICTs in the compressor, oldest first
    integer     evict_slot [0:15];
    integer     evict_write = 0;
    integer     evict_read  = 0;
    integer     segment_words = 0;
    integer     segment_closed = 0;
    integer     request_count = 0;
    reg  [7:0]  segment_buffer [0:2047];
    integer     segment_fill = 0;
    integer     request_length [0:3];
    reg         request_raw    [0:3];
    integer     evict_done_cycle = -1;

    // Grants, staging credits, responses
    integer     grant_due [0:63];
    integer     grant_write = 0;
    integer     grant_read  = 0;
    integer     staging_owed = 0;
    integer     staging_words = 0;
    integer     staging_returned = 0;
    integer     response_due  [0:63];
    integer     response_slot [0:63];
    reg  [3:0]  response_code [0:63];
    integer     response_write = 0;
    integer     response_read  = 0;

    // Pages to send on dz_, in response order
    integer     page_queue_id   [0:15];
    integer     page_queue_slot [0:15];
    integer     page_write = 0;
    integer     page_read  = 0;
    integer     page_segment = 0;
    integer     page_word = 0;
    integer     page_global_word = 0;
    integer     dz_credits = 8;

    integer     index;
    integer     id;
    integer     words;
    integer     segment;
    integer     base;

    task push_response;
        input integer due;
        input integer slot;
        input [3:0]   code;
        begin
            response_due[response_write % 64]  = due;
            response_slot[response_write % 64] = slot;
            response_code[response_write % 64] = code;
            response_write = response_write + 1;
        end
    endtask

    // Decodes one stored segment of an EVICT and checks it against the page
    reg [7:0] decoded [0:1023];

    task check_segment;
        input integer id;
        input integer segment;
        integer in;
        integer out;
        integer run;
        integer distance;
        integer k;
        reg [7:0] token;
        begin
            base = (id * 4 + segment) * 1024;
            out = 0;
            in = 0;
            if (store_raw[id*4 + segment]) begin
                for (k = 0; k < 1024; k = k + 1)
                    decoded[k] = store_byte[base + k];
                out = 1024;
            end else begin
                while (in < store_length[id*4 + segment] && out < 1024) begin
                    token = store_byte[base + in];
                    if (!token[7]) begin
                        run = token + 1;
                        for (k = 0; k < run; k = k + 1)
                            if (out + k < 1024)
                                decoded[out + k] = store_byte[base + in + 1 + k];
                        in = in + 1 + run;
                        out = out + run;
                    end else begin
                        run = token[6:2] + 4;
                        distance = {token[1:0], store_byte[base + in + 1]};
                        for (k = 0; k < run; k = k + 1)
                            if (out + k < 1024 && out + k >= distance)
                                decoded[out + k] = decoded[out + k - distance];
                        in = in + 2;
                        out = out + run;
                    end
                end
            end
            if (out != 1024)
                fail("segment does not decode to 1024 bytes");
            for (k = 0; k < 1024; k = k + 2)
                if ({decoded[k + 1], decoded[k]} != page_flit[id*2048 + segment*512 + k/2]) begin
                    $display("  id %0d segment %0d byte %0d", id, segment, k);
                    fail("EVICT data at the compressor");
                    k = 1024;
                end
        end
    endtask

    always @(negedge core_clk) begin
        cycle = cycle + 1;
        rsp_valid <= 1'b0;
        gr_valid  <= 1'b0;
        cz_credit <= 1'b0;
        dz_valid  <= 1'b0;
        dz_first  <= 1'b0;
        dz_last   <= 1'b0;
        dz_error  <= 1'b0;

        if (!core_rst_n) begin
            for (index = 0; index < 4; index = index + 1) begin
                slot_open[index]    = 1'b0;
                slot_aborted[index] = 1'b0;
            end
            evict_read = evict_write;
            segment_words = 0;
            segment_closed = 0;
            request_count = 0;
            segment_fill = 0;
            grant_read = grant_write;
            staging_owed = 0;
            staging_words = 0;
            staging_returned = 0;
            response_read = response_write;
            page_read = page_write;
            page_segment = 0;
            page_word = 0;
            page_global_word = 0;
            dz_credits = 8;
            evict_done_cycle = -1;
        end else begin
            if (!lane_enable)
                enable_low_cycles = enable_low_cycles + 1;
            else
                enable_low_cycles = 0;

            // Commands from the lane
            if (cmd_valid) begin
                if (cmd_op == 2'd0) begin
                    if (!slot_open[cmd_slot] || command_opcode[slot_id[cmd_slot]] != 4'd1)
                        fail("abort for a slot without an EVICT");
                    else if (command_kind[slot_id[cmd_slot]] == KIND_PLAIN)
                        fail("abort of a well-formed EVICT");
                    slot_aborted[cmd_slot] = 1'b1;
                end else begin
                    id = cmd_tag[15:0];
                    open_count = 0;
                    for (index = 0; index < 4; index = index + 1)
                        if (slot_open[index])
                            open_count = open_count + 1;
                    if (slot_open[cmd_slot])
                        fail("command for an open slot");
                    if (enable_low_cycles > 6)
                        fail("command while lane_enable is low");
                    if (id >= MAX_ID || cmd_tag != tag_of(id) || {2'b00, cmd_op} != command_opcode[id])
                        fail("command fields");
                    else if (cmd_op == 2'd2 && cmd_line != command_line[id])
                        fail("command line");
                    slot_open[cmd_slot]    = 1'b1;
                    slot_id[cmd_slot]      = id;
                    slot_aborted[cmd_slot] = 1'b0;
                    if (cmd_op == 2'd1) begin
                        evict_slot[evict_write % 16] = cmd_slot;
                        evict_write = evict_write + 1;
                    end else
                        push_response(cycle + command_delay[id], cmd_slot, command_plan[id]);
                end
            end

            // Allocation requests, granted seven cycles later in order
            if (al_valid) begin
                if (evict_read >= evict_write || al_slot != evict_slot[evict_read % 16])
                    fail("allocation request slot");
                if (al_seg != request_count[1:0])
                    fail("allocation request segment order");
                request_length[request_count % 4] = al_len;
                request_raw[request_count % 4]    = al_raw;
                if (al_raw && (al_class != 4'd15 || al_len != 11'd1024 || al_tokens != 11'd0))
                    fail("raw request fields");
                if (!al_raw && al_class != (al_len + 63) / 64 - 1)
                    fail("request class");
                request_count = request_count + 1;
                grant_due[grant_write % 64] = cycle + 5;
                grant_write = grant_write + 1;
            end
            if (grant_read < grant_write && grant_due[grant_read % 64] <= cycle) begin
                gr_valid <= 1'b1;
                gr_ok    <= 1'b1;
                grant_read = grant_read + 1;
            end

            // Staging words; every word, dropped or kept, returns its credit later
            if (cz_restart)
                segment_fill = 0;
            if (cz_valid) begin
                staging_words = staging_words + 1;
                staging_owed = staging_owed + 1;
                if (staging_words - staging_returned > 128)
                    fail("staging words beyond the credits");
                for (index = 0; index < 8; index = index + 1)
                    segment_buffer[(segment_fill + index) % 2048] = cz_data[8*index +: 8];
                segment_fill = segment_fill + 8;
                if (cz_last) begin
                    if (evict_read >= evict_write)
                        fail("staging words without an EVICT");
                    else begin
                        id = slot_id[evict_slot[evict_read % 16]];
                        for (index = 0; index < 1024; index = index + 1)
                            store_byte[(id * 4 + segment_closed) * 1024 + index] = segment_buffer[index];
                        segment_closed = segment_closed + 1;
                    end
                    segment_fill = 0;
                end
            end
            if (staging_owed > 0 && cycle % 2 == 0) begin
                cz_credit <= 1'b1;
                staging_owed = staging_owed - 1;
                staging_returned = staging_returned + 1;
            end

            // An EVICT ends once its four segments are closed and requested
            if (evict_read < evict_write && segment_closed == 4 && request_count == 4 && evict_done_cycle < 0)
                evict_done_cycle = cycle + 30;
            if (evict_done_cycle >= 0 && cycle >= evict_done_cycle) begin
                index = evict_slot[evict_read % 16];
                id = slot_id[index];
                for (segment = 0; segment < 4; segment = segment + 1) begin
                    store_length[id*4 + segment] = request_length[segment];
                    store_raw[id*4 + segment]    = request_raw[segment];
                    check_segment(id, segment);
                end
                store_valid[id] = !slot_aborted[index];
                push_response(cycle + 2, index, slot_aborted[index] ? 4'd6 : command_plan[id]);
                evict_read = evict_read + 1;
                segment_closed = 0;
                request_count = 0;
                evict_done_cycle = -1;
            end

            // Completions, one per cycle
            if (response_read < response_write && response_due[response_read % 64] <= cycle) begin
                index = response_slot[response_read % 64];
                id = slot_id[index];
                rsp_valid  <= 1'b1;
                rsp_slot   <= index;
                rsp_status <= response_code[response_read % 64];
                order_log[order_write % 1024] = id;
                order_write = order_write + 1;
                if (command_opcode[id] == 4'd2 && response_code[response_read % 64] == 4'd0) begin
                    page_queue_id[page_write % 16]   = id;
                    page_queue_slot[page_write % 16] = index;
                    page_write = page_write + 1;
                end else
                    slot_open[index] = 1'b0;
                response_read = response_read + 1;
            end

            // Page segments on dz_, faulting segment first, under the 16 credits
            if (dz_credit)
                dz_credits = dz_credits + 1;
            if (page_read < page_write && dz_credits > 0) begin
                id = page_queue_id[page_read % 16];
                segment = (page_segment == 0) ? command_line[id] / 16 :
                          (page_segment <= command_line[id] / 16) ? page_segment - 1 : page_segment;
                base = command_page[id] * 4 + segment;
                if (!store_valid[command_page[id]])
                    fail("FAULT of a page that was not stored");
                words = store_raw[base] ? 128 : (store_length[base] + 7) / 8;
                for (index = 0; index < 8; index = index + 1)
                    dz_data[8*index +: 8] <= store_byte[base * 1024 + page_word * 8 + index];
                dz_valid <= 1'b1;
                dz_first <= (page_word == 0);
                dz_last  <= (page_word == words - 1);
                dz_raw   <= store_raw[base];
                dz_len   <= store_raw[base] ? 11'd1024 : store_length[base];
                dz_error <= (page_global_word == command_error_word[id]);
                dz_credits = dz_credits - 1;
                page_word = page_word + 1;
                page_global_word = page_global_word + 1;
                if (page_word == words) begin
                    page_word = 0;
                    page_segment = page_segment + 1;
                    if (page_segment == 4) begin
                        slot_open[page_queue_slot[page_read % 16]] = 1'b0;
                        page_segment = 0;
                        page_global_word = 0;
                        page_read = page_read + 1;
                    end
                end
            end
        end
    end

    // Scenario helpers
    task wait_cycles;
        input integer count;
        begin
            repeat (count) @(negedge core_clk);
        end
    endtask

    task wait_responses;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (responses_outstanding > 0 && waited < limit) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (responses_outstanding > 0) begin
                $display("  %0d responses outstanding", responses_outstanding);
                fail("responses did not arrive");
            end
        end
    endtask

    task wait_link;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (!(link_up && far_state == FAR_RUN && initial_credits >= 32) && waited < limit) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (!link_up || far_state != FAR_RUN)
                fail("link did not come up");
        end
    endtask

    task forget_expectations;
        begin
            for (index = 0; index < MAX_ID; index = index + 1)
                expect_pending[index] = 1'b0;
            expect_tag0 = 0;
            responses_outstanding = 0;
            order_read = order_write;
        end
    endtask

    // Core resets. Each release is counted, and placed in rising edges of
    // core_clk after the one before.
    integer core_rises   = 0;
    integer release_rise = 0;
    integer resets_done  = 0;
    reg [3:0] reset_kinds = 4'd0;

    always @(posedge core_clk)
        core_rises = core_rises + 1;

    task core_reset;
        input integer length;
        begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            forget_expectations;
            wait_cycles(2);
            if (tx_valid || !tx_last || tx_credit)
                fail("restart code during reset");
            wait_cycles(length - 2);
            core_rst_n = 1'b1;
            release_rise = core_rises;
            resets_done = resets_done + 1;
        end
    endtask

    // A reset of the given length, asserted and released offset ps after a
    // falling edge of core_clk, whose release comes an odd or even number of
    // rising edges after the previous release. With short_release,
    // core_rst_n rises for two rising edges only in the middle of it, which
    // the core domain must not act on.
    task core_reset_placed;
        input integer length;
        input integer release_parity;
        input integer offset;
        input         short_release;
        begin
            @(negedge core_clk);
            if ((core_rises - release_rise + length) % 2 != release_parity)
                @(negedge core_clk);
            #(offset);
            core_rst_n = 1'b0;
            forget_expectations;
            if (short_release) begin
                wait_cycles(length);
                #(offset);
                core_rst_n = 1'b1;
                wait_cycles(2);
                #(offset);
                core_rst_n = 1'b0;
            end
            wait_cycles(length);
            #(offset);
            if (reset_edges != length)
                fail("reset length placed wrong");
            reset_kinds[2 * (length % 2) + (core_rises - release_rise) % 2] = 1'b1;
            core_rst_n = 1'b1;
            release_rise = core_rises;
            resets_done = resets_done + 1;
        end
    endtask

    // Measures the lane's own share of the receive credit loop: from the
    // capture of a lone header flit to the launch of the credit that answers it
    time    header_capture;
    time    credit_answer;
    integer loop_share;

    task measure_loop_share;
        input integer id;
        begin
            wait_cycles(60);
            send_command(id);
            @(posedge rx_valid);
            @(posedge rx_fwd_clk);
            header_capture = $time;
            @(posedge tx_credit);
            credit_answer = $time;
            loop_share = (credit_answer - header_capture + CORE_PERIOD - 1) / CORE_PERIOD;
            $display("FIGURE lane_credit_loop_cycles %0d", loop_share);
            if (loop_share > 10)
                fail("lane share of the receive loop above 10 cycles");
        end
    endtask

    integer start_time;
    integer start_flits;
    integer rate;
    integer next_id;
    integer k;

    initial begin
        for (index = 0; index < MAX_ID; index = index + 1) begin
            expect_pending[index] = 1'b0;
            store_valid[index]    = 1'b0;
            command_kind[index]   = KIND_PLAIN;
            command_error_word[index] = -1;
            command_page[index]   = index;
            command_line[index]   = 6'd0;
            command_opcode[index] = 4'd0;
        end
        for (index = 0; index < 4; index = index + 1) begin
            slot_open[index]    = 1'b0;
            slot_aborted[index] = 1'b0;
            slot_id[index]      = 0;
        end

        // Reset and restart
        core_rst_n = 1'b0;
        wait_cycles(12);
        if (tx_valid || !tx_last || tx_credit)
            fail("restart code during reset");
        core_rst_n = 1'b1;
        release_rise = core_rises;
        wait_cycles(4);
        if ((^{cmd_valid, al_valid, cz_valid, cz_restart, dz_credit, link_up, link_fault,
               tx_valid, tx_last, tx_credit, tx_fwd_clk, scan_out}) === 1'bx)
            fail("control output unknown after reset");
        wait_link(400);
        wait_cycles(40);
        if (initial_credits != 32) begin
            $display("  %0d credits after restart", initial_credits);
            fail("32 credits after restart");
        end
        $display("restart done at %0t ps", $time);

        // Every kind of command
        make_page(1, 0);
        make_page(2, 1);
        make_page(3, 3);
        define_command(1, 4'd1, KIND_PLAIN, 4'd0);
        define_command(2, 4'd1, KIND_PLAIN, 4'd0);
        define_command(3, 4'd1, KIND_PLAIN, 4'd3);
        define_command(4, 4'd3, KIND_PLAIN, 4'd0);
        define_command(5, 4'd3, KIND_PLAIN, 4'd1);
        define_command(6, 4'd2, KIND_PLAIN, 4'd1);
        for (id = 1; id <= 6; id = id + 1)
            send_command(id);
        wait_responses(40000);

        define_command(7, 4'd2, KIND_PLAIN, 4'd0);
        command_page[7] = 1;
        command_line[7] = 6'd37;
        define_command(8, 4'd2, KIND_PLAIN, 4'd0);
        command_page[8] = 2;
        command_line[8] = 6'd0;
        define_command(9, 4'd2, KIND_PLAIN, 4'd0);
        command_page[9] = 2;
        command_line[9] = 6'd63;
        define_command(10, 4'd2, KIND_PLAIN, 4'd0);
        command_page[10] = 1;
        command_line[10] = 6'd18;
        command_error_word[10] = 200;
        for (id = 7; id <= 10; id = id + 1)
            send_command(id);
        wait_responses(60000);
        $display("commands done at %0t ps", $time);

        // Malformed framing, each followed by a good DISCARD
        define_command(11, 4'd0, KIND_BADOP_LAST1, 4'd0);
        define_command(12, 4'd9, KIND_BADOP_EXTRA, 4'd0);
        command_extra[12] = 3;
        define_command(13, 4'd2, KIND_LAST0, 4'd0);
        define_command(14, 4'd2, KIND_NO_LAST, 4'd0);
        command_extra[14] = 2;
        define_command(15, 4'd3, KIND_NO_LAST, 4'd0);
        command_extra[15] = 1;
        define_command(16, 4'd15, KIND_BADOP_LAST1, 4'd0);
        make_page(17, 0);
        define_command(17, 4'd1, KIND_EVICT_SHORT, 4'd0);
        command_extra[17] = 700;
        make_page(18, 0);
        define_command(18, 4'd1, KIND_EVICT_HEAD, 4'd0);
        make_page(19, 3);
        define_command(19, 4'd1, KIND_EVICT_LONG, 4'd0);
        command_extra[19] = 4;
        define_command(20, 4'd4, KIND_BADOP_EXTRA, 4'd0);
        command_extra[20] = 1;
        define_command(21, 4'd1, KIND_LAST0, 4'd0);
        for (id = 11; id <= 21; id = id + 1) begin
            send_command(id);
            define_command(id + 30, 4'd3, KIND_PLAIN, 4'd0);
            send_command(id + 30);
        end
        wait_responses(60000);
        $display("malformed commands done at %0t ps", $time);

        // Four slots at most; a held header waits for lane_enable
        for (id = 22; id <= 27; id = id + 1) begin
            define_command(id, 4'd3, KIND_PLAIN, 4'd0);
            command_delay[id] = 400;
            send_command(id);
        end
        wait_responses(4000);
        lane_enable = 1'b0;
        wait_cycles(10);
        define_command(28, 4'd3, KIND_PLAIN, 4'd1);
        send_command(28);
        wait_cycles(300);
        if (responses_outstanding != 1)
            fail("header taken while lane_enable is low");
        lane_enable = 1'b1;
        wait_responses(2000);

        // Answers queue behind a page: eight DISCARDs and a malformed header
        // complete while a FAULT's page is being sent, more than the answer
        // queue holds, so later headers wait for room
        define_command(30, 4'd2, KIND_PLAIN, 4'd0);
        command_page[30] = 2;
        command_line[30] = 6'd44;
        send_command(30);
        wait_cycles(300);
        for (id = 31; id <= 39; id = id + 1) begin
            define_command(id, 4'd3, KIND_PLAIN, 4'd0);
            command_delay[id] = 5;
        end
        define_command(33, 4'd12, KIND_BADOP_LAST1, 4'd0);
        for (id = 31; id <= 39; id = id + 1)
            send_command(id);
        wait_responses(6000);

        // A FAULT's slot is free once its page has arrived on dz_, which for
        // a tiny page can be before the decompressor starts it. Three more
        // FAULTs wait for slots, and the last one reuses the tiny page's slot
        // with another faulting line while that page still waits.
        make_page(76, 4);
        define_command(76, 4'd1, KIND_PLAIN, 4'd0);
        send_command(76);
        wait_responses(10000);
        define_command(77, 4'd3, KIND_PLAIN, 4'd0);
        command_delay[77] = 6000;
        define_command(78, 4'd2, KIND_PLAIN, 4'd0);
        command_page[78] = 1;
        command_line[78] = 6'd10;
        define_command(79, 4'd2, KIND_PLAIN, 4'd0);
        command_page[79] = 2;
        command_line[79] = 6'd21;
        define_command(80, 4'd2, KIND_PLAIN, 4'd0);
        command_page[80] = 76;
        command_line[80] = 6'd50;
        define_command(81, 4'd2, KIND_PLAIN, 4'd0);
        command_page[81] = 2;
        command_line[81] = 6'd7;
        define_command(82, 4'd2, KIND_PLAIN, 4'd0);
        command_page[82] = 2;
        command_line[82] = 6'd33;
        define_command(83, 4'd2, KIND_PLAIN, 4'd0);
        command_page[83] = 1;
        command_line[83] = 6'd60;
        for (id = 78; id <= 80; id = id + 1)
            send_command(id);
        send_command(77);
        for (id = 81; id <= 83; id = id + 1)
            send_command(id);
        wait_responses(40000);

        // Lane's share of the receive loop, and a command right after it
        define_command(29, 4'd3, KIND_PLAIN, 4'd0);
        measure_loop_share(29);
        wait_responses(2000);

        // Receive throughput with the far end at its stated latency, on pages
        // that compress, since a raw segment holds the compressor back
        make_page(60, 1);
        make_page(61, 2);
        make_page(62, 1);
        define_command(60, 4'd1, KIND_PLAIN, 4'd0);
        define_command(61, 4'd1, KIND_PLAIN, 4'd0);
        define_command(62, 4'd1, KIND_PLAIN, 4'd0);
        wait_cycles(50);
        start_flits = sent_flits;
        start_time = $time;
        for (id = 60; id <= 62; id = id + 1)
            send_command(id);
        while (queue_read < queue_write)
            @(negedge rx_fwd_clk);
        rate = (sent_flits - start_flits) * 1000 / (($time - start_time) / RX_PERIOD);
        $display("FIGURE rx_flits_per_kcycle %0d", rate);
        if (rate < 980)
            fail("receive throughput below one flit per cycle");
        wait_responses(40000);

        // Transmit throughput and the answer to a credit
        define_command(63, 4'd2, KIND_PLAIN, 4'd0);
        command_page[63] = 60;
        command_line[63] = 6'd5;
        define_command(64, 4'd2, KIND_PLAIN, 4'd0);
        command_page[64] = 61;
        command_line[64] = 6'd47;
        start_flits = tx_flits;
        start_time = $time;
        rate = message_gaps;
        send_command(63);
        send_command(64);
        wait_responses(40000);
        $display("tx flits %0d in %0d cycles", tx_flits - start_flits, ($time - start_time) / CORE_PERIOD);
        if (message_gaps != rate)
            fail("idle cycle inside a page response");

        far_hold_credits = 1'b1;
        define_command(65, 4'd2, KIND_PLAIN, 4'd0);
        command_page[65] = 62;
        command_line[65] = 6'd20;
        rate = tx_flits;
        send_command(65);
        start_flits = -1;
        while (start_flits != tx_flits || tx_flits - rate < 60) begin
            start_flits = tx_flits;
            wait_cycles(200);
        end
        measure_credit_answer = 1'b1;
        worst_credit_answer = 0;
        for (k = 0; k < 40; k = k + 1) begin
            far_owed = far_owed + 1;
            far_occupancy = far_occupancy - 1;
            wait_cycles(30);
        end
        measure_credit_answer = 1'b0;
        $display("FIGURE tx_credit_answer_cycles %0d", (worst_credit_answer + CORE_PERIOD - 1) / CORE_PERIOD);
        if (worst_credit_answer > 8 * CORE_PERIOD)
            fail("credit answered later than 8 cycles");
        far_hold_credits = 1'b0;
        wait_responses(20000);
        $display("throughput checks done at %0t ps", $time);

        // Core reset in mid-traffic: an EVICT arriving and a page leaving
        make_page(66, 0);
        define_command(66, 4'd1, KIND_PLAIN, 4'd0);
        define_command(67, 4'd2, KIND_PLAIN, 4'd0);
        command_page[67] = 1;
        command_line[67] = 6'd9;
        send_command(67);
        send_command(66);
        wait_cycles(1200);
        far_buffer = 255;
        core_reset(10);
        wait_link(2000);
        define_command(68, 4'd3, KIND_PLAIN, 4'd1);
        send_command(68);
        make_page(69, 1);
        define_command(69, 4'd1, KIND_PLAIN, 4'd0);
        send_command(69);
        define_command(70, 4'd2, KIND_PLAIN, 4'd0);
        command_page[70] = 1;
        command_line[70] = 6'd1;
        send_command(70);
        wait_responses(40000);
        $display("reset in traffic done at %0t ps", $time);

        // rx_fwd_clk stopped across a core reset, with flits left in the buffer.
        // The far end's small buffer afterwards makes any stale credit show.
        lane_enable = 1'b0;
        far_buffer = 6;
        far_consume_period = 3;
        define_command(71, 4'd3, KIND_PLAIN, 4'd0);
        define_command(72, 4'd3, KIND_PLAIN, 4'd0);
        send_command(71);
        send_command(72);
        wait_cycles(100);
        @(negedge rx_fwd_clk);
        rx_clock_run = 1'b0;
        wait_cycles(20);
        core_reset(12);
        lane_enable = 1'b1;
        wait_cycles(300);
        if (link_up || cmd_valid)
            fail("link up or command with rx_fwd_clk stopped");
        rx_clock_run = 1'b1;
        wait_link(2000);
        define_command(73, 4'd3, KIND_PLAIN, 4'd1);
        send_command(73);
        define_command(74, 4'd2, KIND_PLAIN, 4'd0);
        command_page[74] = 69;
        command_line[74] = 6'd60;
        send_command(74);
        wait_responses(40000);
        far_buffer = 64;
        far_consume_period = 1;
        $display("stopped clock reset done at %0t ps", $time);

        // Far end restart while the link is up: a link fault until the next
        // reset. Three cycles of the code are not yet a restart.
        far_code_burst = 3;
        wait_cycles(40);
        if (!link_up || link_fault)
            fail("three cycles of restart code taken as a restart");
        far_fault_mode = 1'b1;
        wait_cycles(40);
        if (link_up || !link_fault)
            fail("link fault not reported");
        far_fault_mode = 1'b0;
        core_reset(10);
        wait_link(2000);
        if (link_fault)
            fail("link fault kept through reset");
        define_command(75, 4'd3, KIND_PLAIN, 4'd0);
        send_command(75);
        wait_responses(2000);

        // Resets of odd and even length, released an odd and an even number
        // of cycles after the one before, at three phases of core_clk, one
        // with a short release; the link comes up after each
        for (k = 0; k < 8; k = k + 1) begin
            wait_cycles(30 + 7 * k);
            core_reset_placed(8 + k / 2, k % 2, (k % 3) * 450, k == 5);
            wait_link(2000);
        end
        define_command(76, 4'd3, KIND_PLAIN, 4'd0);
        send_command(76);
        wait_responses(2000);
        if (reset_kinds != 4'b1111)
            fail("reset lengths and release spacings not all covered");
        if (clock_stops != resets_done + 1 || clock_starts != resets_done + 1) begin
            $display("  %0d resets, %0d stops, %0d starts", resets_done + 1, clock_stops, clock_starts);
            fail("tx_fwd_clk stops and starts not one per reset");
        end
        $display("clock checks done at %0t ps: %0d resets, %0d stops, %0d starts",
                 $time, resets_done + 1, clock_stops, clock_starts);

        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd400_000_000);
        $display("TEST FAIL watchdog");
        $finish;
    end

endmodule
