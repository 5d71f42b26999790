// Write staging buffer.
// Each lane owns a ring of 32 rows (16 lines of 64 bytes) in the macro pair,
// and every segment starts on a new line. Bank 0 holds words 0 and 1 of a row
// and bank 1 words 2 and 3, and each bank writes its half of a row on its own,
// so a half goes to the ring once its two words are in or its segment ends.
// A lane's words gather in four word slots, taken in circular order. The cz_
// inputs come from the lanes' output registers: a word loads straight into its
// slot, so the slots are the top's input registers for the data, and the flags
// are registered here. Words past a segment's end are written as zero up to
// the end of its line, so a drain reads whole rows as they are. A word's
// credit goes back to the lane when its half is picked for writing, which
// stops a lane whose ring is full. Drains send granted lines as two-beat
// bursts; drops pass over the lines as they are written.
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

    // Word slots and ring halves of each lane. Halves count modulo 128 over a
    // ring of 64 (bit 0 is the bank), and open_words counts the slots after the
    // newest segment end. pad counts the zero halves still due before the
    // next segment's line.
    wire [255:0] slot_data      [0:7];
    wire [3:0]   slot_last      [0:7];
    reg  [1:0]   in_slot        [0:7];
    reg  [1:0]   half_slot      [0:7];
    reg  [2:0]   held           [0:7];
    reg  [2:0]   open_words     [0:7];
    reg  [6:0]   fill_half      [0:7];
    reg  [6:0]   segment_half   [0:7];
    reg  [1:0]   pad            [0:7];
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

    // Per-lane views. A half counts the word arriving in this cycle, which
    // is in its slot by the time the half is written.
    reg [3:0] last_in;
    reg [2:0] held_in;
    reg [1:0] last_rotated;
    reg [1:0] half_ends      [0:7];
    reg [1:0] half_words     [0:7];
    reg [7:0] half_closes;
    reg [6:0] ring_used      [0:7];
    reg [6:0] ring_written   [0:7];
    reg [7:0] half_wanted;
    reg [7:0] line_ready;
    reg [7:0] drop_line;
    reg [7:0] done_wanted;

    always @* begin : lane_views
        integer l;
        integer k;

        for (l = 0; l < 8; l = l + 1) begin
            // the oldest half: two words from half_slot, or one that ends
            // its segment
            last_in = slot_last[l];
            held_in = held[l] + {2'd0, cz_valid_q[l]};
            for (k = 0; k < 2; k = k + 1) begin
                last_rotated[k] = last_in[half_slot[l] + k[1:0]];
            end
            half_ends[l] = last_rotated & {held_in > 3'd1, held_in > 3'd0};
            half_closes[l] = |half_ends[l];
            if (half_ends[l][0]) begin
                half_words[l] = 2'd1;
            end else if (held_in > 3'd1) begin
                half_words[l] = 2'd2;
            end else begin
                half_words[l] = 2'd0;
            end

            ring_used[l]    = fill_half[l] - {free_row[l], 1'b0};
            ring_written[l] = fill_half[l] - {line_row[l], 1'b0};
            half_wanted[l]  = ((pad[l] != 2'd0) || (half_words[l] != 2'd0)) && !ring_used[l][6] && !cz_restart_q[l];

            line_ready[l]  = draining[l] && (lines_left[l] != 5'd0) && (ring_written[l][6:2] != 5'd0);
            drop_line[l]   = line_ready[l] && dropping[l];
            done_wanted[l] = draining[l] && (lines_left[l] == 5'd0) && (responses_open[l] == 5'd0);
        end
    end

    genvar g;

    // Half writes, one arbiter per bank. A lane is picked one cycle and its
    // half written the next; writes in two cycles in a row only while no line
    // waits to be read, since a beat read takes both banks.
    reg  [1:0]   queue_count;
    reg  [1:0]   write_go;
    wire         write_free = (queue_count == 2'd0) || (write_go == 2'b00);
    wire [15:0]  write_pick;
    wire [1:0]   write_select;
    wire [5:0]   write_lane;
    wire [9:0]   write_row;
    wire [255:0] write_data_n;

    genvar b;

    generate
        for (b = 0; b < 2; b = b + 1) begin : bank_write
            wire [7:0]   lane_bank;
            wire [7:0]   wanted;
            reg  [2:0]   lane_pick;
            reg  [1:0]   slot_pick;
            reg  [1:0]   words_pick;
            reg  [4:0]   row_pick;
            reg  [2:0]   lane_q;
            reg  [7:0]   lanes_q;
            reg  [1:0]   slot_q;
            reg  [1:0]   words_q;
            reg  [4:0]   row_q;
            reg  [127:0] data_n;

            for (g = 0; g < 8; g = g + 1) begin : lane_bank_bit
                assign lane_bank[g] = fill_half[g][0] == b;
            end

            assign wanted          = half_wanted & lane_bank;
            assign write_select[b] = (|wanted) && write_free;

            cpe_round_robin #(
                .WIDTH (8)
            ) u_write_arbiter (
                .clk     (clk),
                .rst_n   (rst_n),
                .request (wanted),
                .advance (write_select[b]),
                .grant   (write_pick[8 * b +: 8])
            );

            // the picked lane's figures, through an AND-OR of the one-hot pick
            always @* begin : write_figures
                integer l;

                lane_pick  = 3'd0;
                slot_pick  = 2'd0;
                words_pick = 2'd0;
                row_pick   = 5'd0;
                for (l = 0; l < 8; l = l + 1) begin
                    if (write_pick[8 * b + l]) begin
                        lane_pick = l[2:0];
                    end
                    slot_pick  = slot_pick | (half_slot[l] & {2{write_pick[8 * b + l]}});
                    words_pick = words_pick | (half_words[l] & {2{write_pick[8 * b + l] && (pad[l] == 2'd0)}});
                    row_pick   = row_pick | (fill_half[l][5:1] & {5{write_pick[8 * b + l]}});
                end
            end

            always @(posedge clk) begin
                if (write_select[b]) begin
                    lane_q  <= lane_pick;
                    lanes_q <= write_pick[8 * b +: 8];
                    slot_q  <= slot_pick;
                    words_q <= words_pick;
                    row_q   <= row_pick;
                end
            end

            // half data, inverted: the lane's slots from the half's first
            // word, zero for a word past the segment's end
            always @* begin : half_data
                integer k;
                integer w;
                reg [255:0] slots_n;

                slots_n = 256'd0;
                for (k = 0; k < 8; k = k + 1) begin
                    slots_n = slots_n | (~slot_data[k] & {256{lanes_q[k]}});
                end
                for (w = 0; w < 2; w = w + 1) begin
                    data_n[64 * w +: 64] = {64{!(w < words_q)}};
                    for (k = 0; k < 4; k = k + 1) begin
                        data_n[64 * w +: 64] = data_n[64 * w +: 64] |
                                               (slots_n[64 * k +: 64] & {64{(slot_q + w[1:0] == k[1:0]) && (w < words_q)}});
                    end
                end
            end

            assign write_lane[3 * b +: 3]   = lane_q;
            assign write_row[5 * b +: 5]    = row_q;
            assign write_data_n[128 * b +: 128] = data_n;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            write_go <= 2'b00;
        end else begin
            write_go <= write_select;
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
    assign read_issue = (queue_count != 2'd0) && (write_go == 2'b00) && (!a_valid || wbeat_ready);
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

    // Macro pair: each bank's registered half write, else a beat read. The
    // ring holds every word inverted. The slots keep the lanes' words as they
    // come, and the flops' inverted outputs feed the half select, so no
    // inverter stands on the 512 data inputs, and the AXI manager's inverted
    // beat register takes the macro output as it is.
    wire [7:0]   read_address;
    wire [127:0] bank_0_read_data;
    wire [127:0] bank_1_read_data;

    assign read_address = {head_lane, queue_line[queue_head], queue_beat};

    cpe_ram_256x128 u_bank_0 (
        .clk          (clk),
        .enable       (write_go[0] || read_issue),
        .write_enable (write_go[0]),
        .address      (write_go[0] ? {write_lane[2:0], write_row[4:0]} : read_address),
        .write_data   (write_data_n[127:0]),
        .read_data    (bank_0_read_data)
    );

    cpe_ram_256x128 u_bank_1 (
        .clk          (clk),
        .enable       (write_go[1] || read_issue),
        .write_enable (write_go[1]),
        .address      (write_go[1] ? {write_lane[5:3], write_row[9:5]} : read_address),
        .write_data   (write_data_n[255:128]),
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
    assign wbeat_data  = ~{bank_1_read_data, bank_0_read_data};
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
    // Word slots and drain addresses, each on its own gated clock. A slot
    // keeps its word as it came, unlike cpe_gated_register, since its readers
    // want the inverse.
    genvar s;

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_registers
            for (s = 0; s < 4; s = s + 1) begin : slot
                wire       word_clk;
                reg [64:0] word;

                cpe_clock_gate u_word_gate (
                    .clk_in      (free_clk),
                    .enable      (cz_valid[g] && (load_slot[g] == s)),
                    .test_enable (test_enable),
                    .clk_out     (word_clk)
                );

                always @(posedge word_clk) begin
                    word <= {cz_last[g], cz_data[64 * g +: 64]};
                end

                assign slot_last[g][s]            = word[64];
                assign slot_data[g][64 * s +: 64] = word[63:0];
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

    // Credits: a word's credit is due when its half is picked for writing or
    // a restart drops it, and the first one leaves at once
    reg [7:0] cz_credit_out;
    reg [7:0] lane_picked;
    reg [7:0] half_taken;
    reg [7:0] pad_taken;
    reg [2:0] taken_words [0:7];
    reg [2:0] kept_words  [0:7];
    reg [2:0] open_in     [0:7];
    reg [2:0] returned    [0:7];

    always @* begin : credit_return
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            lane_picked[l] = (write_select[0] && write_pick[l]) || (write_select[1] && write_pick[8 + l]);
            half_taken[l]  = lane_picked[l] && (pad[l] == 2'd0);
            pad_taken[l]   = lane_picked[l] && (pad[l] != 2'd0);
            taken_words[l] = half_taken[l] ? {1'b0, half_words[l]} : 3'd0;
            kept_words[l]  = held[l] + {2'd0, cz_valid_q[l]} - taken_words[l];
            open_in[l]     = (cz_valid_q[l] && cz_last_q[l]) ? 3'd0 : (open_words[l] + {2'd0, cz_valid_q[l]});
            returned[l]    = taken_words[l] + (cz_restart_q[l] ? open_words[l] : 3'd0);
            cz_credit_out[l] = (owed[l] != 3'd0) || (returned[l] != 3'd0);
        end
    end

    assign cz_credit = cz_credit_out;

    always @(posedge clk) begin : lane_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin

            if (!rst_n) begin
                in_slot[l]      <= 2'd0;
                half_slot[l]    <= 2'd0;
                held[l]         <= 3'd0;
                open_words[l]   <= 3'd0;
                fill_half[l]    <= 7'd0;
                segment_half[l] <= 7'd0;
                pad[l]          <= 2'd0;
                owed[l]         <= 3'd0;
            end else begin
                // words in and halves out; a half takes the oldest words, so
                // open words leave only once the older ones have gone
                in_slot[l] <= load_slot[l];
                if (cz_restart_q[l]) begin
                    held[l]       <= held[l] - open_words[l];
                    open_words[l] <= 3'd0;
                end else begin
                    open_words[l] <= (open_in[l] < kept_words[l]) ? open_in[l] : kept_words[l];
                    held[l]       <= kept_words[l];
                end
                if (half_taken[l]) begin
                    half_slot[l] <= half_slot[l] + half_words[l];
                end

                // A restart drops the open segment: its halves in the ring
                // too, unless an older segment still has words in the slots.
                if (cz_restart_q[l] && (open_words[l] == held[l]) && (pad[l] == 2'd0)) begin
                    fill_half[l] <= segment_half[l];
                end else if (lane_picked[l]) begin
                    fill_half[l] <= fill_half[l] + 7'd1;
                end
                if (half_taken[l] && half_closes[l]) begin
                    segment_half[l] <= {fill_half[l][6:2] + 5'd1, 2'b00};
                    pad[l]          <= 2'd3 - fill_half[l][1:0];
                end else if (pad_taken[l]) begin
                    pad[l] <= pad[l] - 2'd1;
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
            if ((held[l] != 3'd0) || (pad[l] != 2'd0) || (owed[l] != 3'd0) || draining[l] || (ring_used[l] != 7'd0)) begin
                lanes_quiet = 1'b0;
            end
        end
    end

    assign idle = lanes_quiet && !offer_valid && (queue_count == 2'd0) && !a_valid && (write_go == 2'b00) && !drain_done_valid;
    assign clock_request = !idle || (|cz_valid) || (|cz_restart) || (|cz_valid_q) || (|cz_restart_q) || drain_valid ||
                           swb_valid;

endmodule
