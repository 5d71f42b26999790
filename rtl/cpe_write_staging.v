// Write staging buffer.
// Each lane owns a ring of 32 rows (16 lines of 64 bytes) in the macro pair,
// and every segment starts on a new line. A lane's words gather in four word
// slots, taken in circular order, and a row goes to the ring once four words
// of it are in or its segment ends. The cz_ inputs come from the lanes'
// output registers: a word loads straight into its slot, so the slots are the
// top's input registers for the data, and the flags are registered here. Words past a segment's end are written as
// zero, and a segment that ends in the first row of a line gets a zero second
// row, so a drain reads whole rows as they are. A word's credit goes back to
// the lane when the word leaves its slot, which stops a lane whose ring is
// full. Drains send granted lines as two-beat bursts; drops pass over the lines
// as they are written.
module cpe_write_staging (
    input  wire         clk,
    input  wire         free_clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // compressed words, from the lanes' output registers
    input  wire [7:0]   cz_valid,
    input  wire [511:0] cz_data,
    input  wire [7:0]   cz_last,
    input  wire [7:0]   cz_restart,
    output wire [7:0]   cz_credit,

    // drains from the tracker
    input  wire         drain_valid,
    output wire         drain_ready,
    input  wire [2:0]   drain_lane,
    input  wire [33:0]  drain_address,
    input  wire [4:0]   drain_lines,
    input  wire         drain_drop,
    output reg          drain_done_valid,
    output reg  [2:0]   drain_done_lane,
    output reg          drain_done_error,

    // segment writes through the AXI manager
    output wire         sw_valid,
    input  wire         sw_ready,
    output wire [2:0]   sw_lane,
    output wire [33:0]  sw_address,
    output wire         wbeat_valid,
    input  wire         wbeat_ready,
    output wire [255:0] wbeat_data,
    output wire         wbeat_last,
    input  wire         swb_valid,
    input  wire [2:0]   swb_lane,
    input  wire         swb_error,

    output wire         clock_request,
    output wire         idle
);

    // Input registers of the lanes' flags. They and the word slots run on the
    // free clock, because the gate opens only in the cycle after a word.
    reg [7:0] cz_valid_q;
    reg [7:0] cz_last_q;
    reg [7:0] cz_restart_q;

    always @(posedge free_clk) begin
        if (!rst_n) begin
            cz_valid_q   <= 8'd0;
            cz_restart_q <= 8'd0;
        end else begin
            cz_valid_q   <= cz_valid;
            cz_restart_q <= cz_restart;
        end
    end

    always @(posedge free_clk) begin
        cz_last_q <= cz_last;
    end

    // Word slots and ring rows of each lane. Rows count modulo 64 over a
    // ring of 32, and open_words counts the slots after the newest segment end.
    wire [255:0] slot_data      [0:7];
    wire [3:0]   slot_last      [0:7];
    reg  [1:0]   in_slot        [0:7];
    reg  [1:0]   row_slot       [0:7];
    reg  [2:0]   held           [0:7];
    reg  [2:0]   open_words     [0:7];
    reg  [5:0]   fill_row       [0:7];
    reg  [5:0]   segment_row    [0:7];
    reg  [7:0]   pad;
    reg  [2:0]   owed           [0:7];

    // Drain of each lane
    reg  [7:0]   draining;
    reg  [7:0]   dropping;
    reg  [4:0]   lines_left     [0:7];
    wire [33:0]  base_address   [0:7];
    reg  [3:0]   line_index     [0:7];
    reg  [5:0]   line_row       [0:7];
    reg  [5:0]   free_row       [0:7];
    reg  [4:0]   responses_open [0:7];
    reg  [7:0]   segment_error;

    // Per-lane views. A row counts the word arriving in this cycle, which
    // is in its slot by the time the row is written.
    reg [3:0] last_in;
    reg [2:0] held_in;
    reg [3:0] last_rotated;
    reg [3:0] row_ends       [0:7];
    reg [2:0] row_words      [0:7];
    reg [7:0] row_closes;
    reg [5:0] ring_used      [0:7];
    reg [5:0] ring_written   [0:7];
    reg [7:0] write_wanted;
    reg [7:0] line_ready;
    reg [7:0] drop_line;
    reg [7:0] done_wanted;

    always @* begin : lane_views
        integer l;
        integer k;

        for (l = 0; l < 8; l = l + 1) begin
            // the oldest row: up to four words from row_slot, or through the
            // first segment end among them
            last_in = slot_last[l];
            held_in = held[l] + {2'd0, cz_valid_q[l]};
            for (k = 0; k < 4; k = k + 1) begin
                last_rotated[k] = last_in[row_slot[l] + k[1:0]];
            end
            row_ends[l] = last_rotated & {held_in > 3'd3, held_in > 3'd2, held_in > 3'd1, held_in > 3'd0};
            row_closes[l] = |row_ends[l];
            if (row_ends[l][0]) begin
                row_words[l] = 3'd1;
            end else if (row_ends[l][1]) begin
                row_words[l] = 3'd2;
            end else if (row_ends[l][2]) begin
                row_words[l] = 3'd3;
            end else if (held_in == 3'd4) begin
                row_words[l] = 3'd4;
            end else begin
                row_words[l] = 3'd0;
            end

            ring_used[l]    = fill_row[l] - free_row[l];
            ring_written[l] = fill_row[l] - line_row[l];
            write_wanted[l] = (pad[l] || (row_words[l] != 3'd0)) && !ring_used[l][5] && !cz_restart_q[l];

            line_ready[l]  = draining[l] && (lines_left[l] != 5'd0) && (ring_written[l][5:1] != 5'd0);
            drop_line[l]   = line_ready[l] && dropping[l];
            done_wanted[l] = draining[l] && (lines_left[l] == 5'd0) && (responses_open[l] == 5'd0);
        end
    end

    genvar g;

    // Row writes. A lane is picked one cycle and written the next; two writes
    // in a row only while no line waits to be read.
    reg  [1:0] queue_count;
    reg        write_go;
    reg  [2:0] write_lane;
    reg  [7:0] write_lanes;
    reg  [1:0] write_slot;
    reg  [2:0] write_words;
    reg  [4:0] write_row;
    wire [7:0] write_pick;
    wire       write_select;
    reg  [2:0] pick_lane;

    assign write_select = (|write_wanted) && ((queue_count == 2'd0) || !write_go);

    cpe_round_robin #(
        .WIDTH (8)
    ) u_write_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (write_wanted),
        .advance (write_select),
        .grant   (write_pick)
    );

    always @* begin : write_lane_pick
        integer l;

        pick_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (write_pick[l]) begin
                pick_lane = l[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_go <= 1'b0;
        end else begin
            write_go <= write_select;
        end
    end

    // The picked lane's figures, through an AND-OR of the one-hot pick
    reg [1:0] pick_slot;
    reg [2:0] pick_words;
    reg [4:0] pick_row;

    always @* begin : write_figures
        integer l;

        pick_slot  = 2'd0;
        pick_words = 3'd0;
        pick_row   = 5'd0;
        for (l = 0; l < 8; l = l + 1) begin
            pick_slot  = pick_slot | (row_slot[l] & {2{write_pick[l]}});
            pick_words = pick_words | (row_words[l] & {3{write_pick[l] && !pad[l]}});
            pick_row   = pick_row | (fill_row[l][4:0] & {5{write_pick[l]}});
        end
    end

    always @(posedge clk) begin
        if (write_select) begin
            write_lane  <= pick_lane;
            write_lanes <= write_pick;
            write_slot  <= pick_slot;
            write_words <= pick_words;
            write_row   <= pick_row;
        end
    end

    // Row data: the lane's slots turned to start at the row's first word,
    // through one-hot selects that are all zero for words past the row's end
    reg [255:0] write_slots;
    reg [255:0] write_data;
    reg [15:0]  word_select;

    always @* begin : row_data
        integer k;
        integer w;

        write_slots = 256'd0;
        for (k = 0; k < 8; k = k + 1) begin
            write_slots = write_slots | (slot_data[k] & {256{write_lanes[k]}});
        end
        for (w = 0; w < 4; w = w + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                word_select[4 * w + k] = (write_slot + w[1:0] == k[1:0]) && (w < write_words);
            end
        end
        for (w = 0; w < 4; w = w + 1) begin
            write_data[64 * w +: 64] = 64'd0;
            for (k = 0; k < 4; k = k + 1) begin
                write_data[64 * w +: 64] = write_data[64 * w +: 64] |
                                           (write_slots[64 * k +: 64] & {64{word_select[4 * w + k]}});
            end
        end
    end

    // Lines offered to the AXI manager, one lane at a time from the lanes
    // that had a line ready in the previous cycle
    reg        offer_valid;
    reg [2:0]  offer_lane;
    reg [3:0]  offer_line;
    reg [33:0] offer_base;
    reg [3:0]  offer_index;
    reg [7:0]  line_waiting;
    wire [7:0] offer_pick;
    wire       offer_select;
    reg  [2:0] offer_pick_lane;

    assign offer_select = !offer_valid && (|line_waiting);

    cpe_round_robin #(
        .WIDTH (8)
    ) u_line_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (line_waiting),
        .advance (offer_select),
        .grant   (offer_pick)
    );

    always @* begin : offer_lane_pick
        integer l;

        offer_pick_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (offer_pick[l]) begin
                offer_pick_lane = l[2:0];
            end
        end
    end

    wire offer_taken;

    assign offer_taken = sw_valid && sw_ready;
    assign sw_valid    = offer_valid;
    assign sw_lane     = offer_lane;
    assign sw_address  = offer_base + {30'd0, offer_index};

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_valid  <= 1'b0;
            line_waiting <= 8'd0;
        end else begin
            line_waiting <= line_ready & ~dropping;
            if (offer_select) begin
                offer_valid <= 1'b1;
            end else if (offer_taken) begin
                offer_valid <= 1'b0;
            end
        end
    end

    reg [3:0]  pick_line;
    reg [33:0] pick_base;
    reg [3:0]  pick_index;

    always @* begin : offer_figures
        integer l;

        pick_line  = 4'd0;
        pick_base  = 34'd0;
        pick_index = 4'd0;
        for (l = 0; l < 8; l = l + 1) begin
            pick_line  = pick_line | (line_row[l][4:1] & {4{offer_pick[l]}});
            pick_base  = pick_base | (base_address[l] & {34{offer_pick[l]}});
            pick_index = pick_index | (line_index[l] & {4{offer_pick[l]}});
        end
    end

    always @(posedge clk) begin
        if (offer_select) begin
            offer_lane  <= offer_pick_lane;
            offer_line  <= pick_line;
            offer_base  <= pick_base;
            offer_index <= pick_index;
        end
    end

    // Lines taken by the AXI manager wait here for their two beats. The
    // manager takes a line only with at most two beats owed, so two entries
    // are enough.
    reg [2:0] queue_lane [0:1];
    reg [3:0] queue_line [0:1];
    reg       queue_head;
    reg       queue_beat;
    reg       a_valid;
    reg       a_last;

    wire [2:0] head_lane;
    wire       read_issue;
    wire       line_read;
    wire       queue_tail;

    assign head_lane  = queue_lane[queue_head];
    assign read_issue = (queue_count != 2'd0) && !write_go && (!a_valid || wbeat_ready);
    assign line_read  = read_issue && queue_beat;
    assign queue_tail = queue_head ^ (queue_count != 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_head  <= 1'b0;
            queue_beat  <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, offer_taken} - {1'b0, line_read};
            if (line_read) begin
                queue_head <= !queue_head;
            end
            if (read_issue) begin
                queue_beat <= !queue_beat;
            end
        end
    end

    always @(posedge clk) begin
        if (offer_taken) begin
            queue_lane[queue_tail] <= offer_lane;
            queue_line[queue_tail] <= offer_line;
        end
    end

    // Macro pair: the registered row write, else a beat read
    wire [7:0]   ram_address;
    wire [127:0] bank_0_read_data;
    wire [127:0] bank_1_read_data;

    assign ram_address = write_go ? {write_lane, write_row} : {head_lane, queue_line[queue_head], queue_beat};

    cpe_ram_256x128 u_bank_0 (
        .clk          (clk),
        .enable       (write_go || read_issue),
        .write_enable (write_go),
        .address      (ram_address),
        .write_data   (write_data[127:0]),
        .read_data    (bank_0_read_data)
    );

    cpe_ram_256x128 u_bank_1 (
        .clk          (clk),
        .enable       (write_go || read_issue),
        .write_enable (write_go),
        .address      (ram_address),
        .write_data   (write_data[255:128]),
        .read_data    (bank_1_read_data)
    );

    // The macro output holds a beat until the manager takes it
    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else if (read_issue) begin
            a_valid <= 1'b1;
        end else if (wbeat_ready) begin
            a_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            a_last <= queue_beat;
        end
    end

    assign wbeat_valid = a_valid;
    assign wbeat_data  = {bank_1_read_data, bank_0_read_data};
    assign wbeat_last  = a_last;

    // Drain requests and done reports, lowest lane first
    reg       done_any;
    reg [2:0] done_lane;

    assign drain_ready = !draining[drain_lane];

    always @* begin : done_pick
        integer l;

        done_any  = 1'b0;
        done_lane = 3'd0;
        for (l = 7; l >= 0; l = l - 1) begin
            if (done_wanted[l]) begin
                done_any  = 1'b1;
                done_lane = l[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_done_valid <= 1'b0;
        end else begin
            drain_done_valid <= done_any;
        end
    end

    always @(posedge clk) begin
        drain_done_lane  <= done_lane;
        drain_done_error <= segment_error[done_lane];
    end

    // A word from a lane loads into the slot that in_slot points to once the
    // word now in the input registers is counted
    reg [1:0] load_slot [0:7];

    always @* begin : load_slots
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (cz_restart_q[l]) begin
                load_slot[l] = in_slot[l] - open_words[l][1:0];
            end else begin
                load_slot[l] = in_slot[l] + {1'b0, cz_valid_q[l]};
            end
        end
    end

    // Lane updates
    // Word slots and drain addresses, each on its own gated clock
    genvar s;

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_registers
            for (s = 0; s < 4; s = s + 1) begin : slot
                cpe_gated_register #(
                    .WIDTH (65)
                ) u_word (
                    .clk         (free_clk),
                    .load        (cz_valid[g] && (load_slot[g] == s)),
                    .test_enable (test_enable),
                    .data_in     ({cz_last[g], cz_data[64 * g +: 64]}),
                    .data_out    ({slot_last[g][s], slot_data[g][64 * s +: 64]})
                );
            end

            cpe_gated_register #(
                .WIDTH (34)
            ) u_base_address (
                .clk         (clk),
                .load        (drain_valid && drain_ready && (drain_lane == g)),
                .test_enable (test_enable),
                .data_in     (drain_address),
                .data_out    (base_address[g])
            );
        end
    endgenerate

    // Credits: a word's credit is due when its row is picked for writing or
    // a restart drops it, and the first one leaves at once
    reg [7:0] cz_credit_out;
    reg [7:0] row_taken;
    reg [7:0] pad_taken;
    reg [2:0] taken_words [0:7];
    reg [2:0] returned    [0:7];

    always @* begin : credit_return
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            row_taken[l]   = write_select && write_pick[l] && !pad[l];
            pad_taken[l]   = write_select && write_pick[l] && pad[l];
            taken_words[l] = row_taken[l] ? row_words[l] : 3'd0;
            returned[l]    = taken_words[l] + (cz_restart_q[l] ? open_words[l] : 3'd0);
            cz_credit_out[l] = (owed[l] != 3'd0) || (returned[l] != 3'd0);
        end
    end

    assign cz_credit = cz_credit_out;

    always @(posedge clk) begin : lane_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin

            if (!rst_n) begin
                in_slot[l]     <= 2'd0;
                row_slot[l]    <= 2'd0;
                held[l]        <= 3'd0;
                open_words[l]  <= 3'd0;
                fill_row[l]    <= 6'd0;
                segment_row[l] <= 6'd0;
                pad[l]         <= 1'b0;
                owed[l]        <= 3'd0;
            end else begin
                // words in and rows out
                in_slot[l] <= load_slot[l];
                if (cz_restart_q[l]) begin
                    held[l]       <= held[l] - open_words[l];
                    open_words[l] <= 3'd0;
                end else begin
                    // a row with no segment end holds only open words
                    if (row_taken[l] && !row_closes[l]) begin
                        open_words[l] <= 3'd0;
                    end else if (cz_valid_q[l]) begin
                        open_words[l] <= cz_last_q[l] ? 3'd0 : (open_words[l] + 3'd1);
                    end
                    held[l] <= held[l] - taken_words[l] + {2'd0, cz_valid_q[l]};
                end
                if (row_taken[l]) begin
                    row_slot[l] <= row_slot[l] + row_words[l][1:0];
                end

                // A restart drops the open segment: its rows in the ring too,
                // unless an older segment still has words in the slots.
                if (cz_restart_q[l] && (open_words[l] == held[l]) && !pad[l]) begin
                    fill_row[l] <= segment_row[l];
                end else if (row_taken[l] || pad_taken[l]) begin
                    fill_row[l] <= fill_row[l] + 6'd1;
                end
                if (row_taken[l] && row_closes[l]) begin
                    segment_row[l] <= fill_row[l] + (fill_row[l][0] ? 6'd1 : 6'd2);
                    pad[l]         <= !fill_row[l][0];
                end else if (pad_taken[l]) begin
                    pad[l] <= 1'b0;
                end

                owed[l] <= owed[l] + returned[l] - {2'd0, cz_credit_out[l]};
            end
        end
    end

    always @(posedge clk) begin : drain_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (!rst_n) begin
                draining[l]       <= 1'b0;
                line_row[l]       <= 6'd0;
                free_row[l]       <= 6'd0;
                responses_open[l] <= 5'd0;
            end else begin
                if (drain_valid && drain_ready && (drain_lane == l[2:0])) begin
                    draining[l] <= 1'b1;
                end else if (done_any && (done_lane == l[2:0])) begin
                    draining[l] <= 1'b0;
                end

                if (drop_line[l] || (offer_select && offer_pick[l])) begin
                    line_row[l] <= line_row[l] + 6'd2;
                end
                if (drop_line[l] || (line_read && (head_lane == l[2:0]))) begin
                    free_row[l] <= free_row[l] + 6'd2;
                end

                responses_open[l] <= responses_open[l] + {4'd0, offer_select && offer_pick[l]}
                                                       - {4'd0, swb_valid && (swb_lane == l[2:0])};
            end
        end
    end

    always @(posedge clk) begin : drain_context
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (drain_valid && drain_ready && (drain_lane == l[2:0])) begin
                dropping[l]      <= drain_drop;
                lines_left[l]    <= drain_lines;
                line_index[l]    <= 4'd0;
                segment_error[l] <= 1'b0;
            end else begin
                if (drop_line[l] || (offer_select && offer_pick[l])) begin
                    lines_left[l] <= lines_left[l] - 5'd1;
                    line_index[l] <= line_index[l] + 4'd1;
                end
                if (swb_valid && (swb_lane == l[2:0]) && swb_error) begin
                    segment_error[l] <= 1'b1;
                end
            end
        end
    end

    // Activity
    reg lanes_quiet;

    always @* begin : activity
        integer l;

        lanes_quiet = 1'b1;
        for (l = 0; l < 8; l = l + 1) begin
            if ((held[l] != 3'd0) || pad[l] || (owed[l] != 3'd0) || draining[l] || (ring_used[l] != 6'd0)) begin
                lanes_quiet = 1'b0;
            end
        end
    end

    assign idle = lanes_quiet && !offer_valid && (queue_count == 2'd0) && !a_valid && !write_go && !drain_done_valid;
    assign clock_request = !idle || (|cz_valid) || (|cz_restart) || (|cz_valid_q) || (|cz_restart_q) || drain_valid ||
                           swb_valid;

endmodule
