// Read-return buffer.
// Each lane owns a ring of 32 rows in the macro pair. A fetch becomes one
// two-beat AXI read per line, issued while the ring has room for it, and each
// beat is written to the next row of the lane's ring in the cycle it arrives.
// Words go back to the lane a pair at a time: bank 0 holds words 0 and 1 of a
// row and bank 1 words 2 and 3, and the macro's output register holds the pair
// for two cycles, the first word in the cycle after the read and the second
// in the next, so a lane takes a word every cycle against its credits and
// each bank takes a new read every other cycle. After a failed beat a lane
// issues no more reads: once its reads in flight are back it fills the
// segment's remaining rows without AXI, as it fills every row of a fetch
// marked skip, and those words go out flagged as errors.
module cpe_read_return (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // fetches from the tracker
    input  wire         fetch_valid,
    output wire         fetch_ready,
    input  wire [2:0]   fetch_lane,
    input  wire [33:0]  fetch_address,
    input  wire [4:0]   fetch_lines,
    input  wire         fetch_raw,
    input  wire [10:0]  fetch_len,
    input  wire         fetch_skip,
    output reg          fetch_done_valid,
    output reg  [2:0]   fetch_done_lane,
    output reg          fetch_done_error,

    // segment reads through the AXI manager
    output wire         sr_valid,
    input  wire         sr_ready,
    output wire [2:0]   sr_lane,
    output wire [33:0]  sr_address,
    input  wire         srd_valid,
    input  wire [2:0]   srd_lane,
    input  wire         srd_error,
    input  wire [255:0] read_data,

    // words for the decompressors
    output wire [7:0]   dz_valid,
    output wire [511:0] dz_data,
    output wire [7:0]   dz_first,
    output wire [7:0]   dz_last,
    output wire [7:0]   dz_raw,
    output wire [87:0]  dz_len,
    output wire [7:0]   dz_error,
    input  wire [7:0]   dz_credit,

    output wire         clock_request,
    output wire         idle
);

    localparam [3:0] LANE_CREDITS = 4'd8;

    // Issue side
    wire [33:0] issue_base   [0:7];
    reg  [3:0]  issue_index  [0:7];
    reg  [4:0]  issue_left   [0:7];
    reg  [7:0]  skip;
    reg  [7:0]  fill_waiting;

    // Ring rows, counted modulo 64 over a ring of 32; the head segment
    // starts at free_row
    reg  [5:0]  reserve_row  [0:7];
    reg  [5:0]  arrive_row   [0:7];
    reg  [5:0]  free_row     [0:7];
    reg  [4:0]  arrive_beats [0:7];

    // Two segment records per lane: the head, being sent, and the next.
    // Beats go to the first record not yet complete.
    wire [10:0] record_len       [0:15];
    wire [15:0] record_raw;
    reg  [15:0] record_failed;
    reg  [4:0]  record_fail_beat [0:15];
    reg  [7:0]  record_head;
    reg  [1:0]  record_count     [0:7];
    reg  [1:0]  record_complete  [0:7];

    // Sender: the next pair of the head segment, and whether its last pair
    // has been read and its last word sent
    reg  [5:0]  next_pair    [0:7];
    reg  [7:0]  pairs_read;
    reg  [7:0]  words_sent;
    reg  [3:0]  credits      [0:7];
    reg  [7:0]  pair_waiting;

    // Bank output registers in use: first or second word of a pair, for a lane
    reg         bank_0_first;
    reg         bank_0_second;
    reg  [2:0]  bank_0_lane;
    reg         bank_1_first;
    reg         bank_1_second;
    reg  [2:0]  bank_1_lane;
    reg         pair_last_0;
    reg         pair_last_1;

    // Flags of the pair in each bank's output register
    reg         pair_start_0;
    reg         pair_final_0;
    reg         pair_final_1;
    reg         pair_error_0;
    reg         pair_error_1;

    // Per-lane views
    reg  [7:0]  arrive_entry;
    reg  [10:0] head_len     [0:7];
    reg  [6:0]  head_pairs   [0:7];
    reg  [5:0]  head_rows    [0:7];
    reg  [7:0]  head_ready;
    reg  [7:0]  pair_final;
    reg  [7:0]  pair_single;
    reg  [7:0]  pair_failed;
    reg  [7:0]  pair_wanted;
    reg  [5:0]  pair_row     [0:7];
    reg  [7:0]  retire;
    reg  [7:0]  issue_wanted;
    reg  [5:0]  rows_held    [0:7];
    reg  [7:0]  reads_out;
    reg  [7:0]  last_out;
    reg  [7:0]  fill_wanted;
    reg  [5:0]  fill_rows    [0:7];
    reg  [7:0]  fill_last;
    reg  [7:0]  error_arrival;

    always @* begin : lane_views
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            arrive_entry[l] = record_head[l] ^ record_complete[l][0];
            head_len[l]     = record_len[2 * l + record_head[l]];
            head_pairs[l]   = head_len[l][10:4] + {6'd0, head_len[l][3:0] != 4'd0};
            head_rows[l]    = {head_len[l][10:6] + {4'd0, head_len[l][5:0] != 6'd0}, 1'b0};

            // A pair is read once its row is in, with credits for its words.
            // Rows arrive in order, so the pair's row is in unless it is the
            // next row to arrive. A segment of an odd number of words ends in
            // a pair of one.
            pair_row[l]    = free_row[l] + {1'b0, next_pair[l][5:1]};
            head_ready[l]  = (record_count[l] != 2'd0) && !pairs_read[l] && (arrive_row[l] != pair_row[l]);
            pair_final[l]  = {1'b0, next_pair[l]} + 7'd1 == head_pairs[l];
            pair_single[l] = pair_final[l] && (head_len[l][3] ^ (head_len[l][2:0] != 3'd0));
            pair_failed[l] = record_failed[2 * l + record_head[l]] &&
                             (next_pair[l][5:1] >= record_fail_beat[2 * l + record_head[l]]);
            pair_wanted[l] = head_ready[l] && (credits[l] >= (pair_single[l] ? 4'd1 : 4'd2));

            retire[l] = (record_complete[l] != 2'd0) && words_sent[l];

            rows_held[l]    = reserve_row[l] - free_row[l];
            issue_wanted[l] = !skip[l] && (issue_left[l] != 5'd0) && (rows_held[l] <= 6'd30);

            // rows without a read, only once the lane's reads are all back
            reads_out[l]   = reserve_row[l] != arrive_row[l];
            last_out[l]    = reserve_row[l] == arrive_row[l] + 6'd1;
            fill_wanted[l] = skip[l] && (issue_left[l] != 5'd0) && !reads_out[l] && (rows_held[l] <= 6'd30);
            fill_rows[l]   = {record_len[2 * l + arrive_entry[l]][10:6] +
                              {4'd0, record_len[2 * l + arrive_entry[l]][5:0] != 6'd0}, 1'b0};
            fill_last[l]   = {1'b0, arrive_beats[l]} + 6'd2 == fill_rows[l];

            // A failed beat stops the issue only when its record is the one
            // being issued, which the tracker's one fetch per lane makes so.
            error_arrival[l] = srd_valid && srd_error && (srd_lane == l[2:0]) &&
                               ((record_count[l] != 2'd2) || (record_complete[l] != 2'd0));
        end
    end

    // Fetch acceptance
    wire fetch_take;
    wire fetch_entry;

    assign fetch_ready = (issue_left[fetch_lane] == 5'd0) && (record_count[fetch_lane] != 2'd2);
    assign fetch_take  = fetch_valid && fetch_ready;
    assign fetch_entry = record_head[fetch_lane] ^ (record_count[fetch_lane] != 2'd0);

    // Line reads: one lane at a time, picked from the lanes that wanted to
    // issue in the previous cycle
    reg        offer_valid;
    reg [7:0]  issue_waiting;
    wire [2:0]  offer_lane;
    wire [33:0] offer_base;
    wire [3:0]  offer_index;
    wire [7:0] offer_pick;
    wire       offer_select;
    wire       offer_taken;
    wire [7:0] offer_start;
    reg  [2:0] offer_pick_lane;

    // A lane whose failed beat arrives in the pick cycle loses the pick. An
    // offer already made still goes out, since sr_valid is never withdrawn.
    assign offer_select = !offer_valid && (|issue_waiting);
    assign offer_taken  = offer_valid && sr_ready;
    assign offer_start  = {8{offer_select}} & offer_pick & ~error_arrival;

    cpe_round_robin #(
        .WIDTH (8)
    ) u_issue_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (issue_waiting),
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

    always @(posedge clk) begin
        if (!rst_n) begin
            offer_valid   <= 1'b0;
            issue_waiting <= 8'd0;
        end else begin
            issue_waiting <= issue_wanted & ~error_arrival;
            if (offer_select) begin
                offer_valid <= |offer_start;
            end else if (offer_taken) begin
                offer_valid <= 1'b0;
            end
        end
    end

    // The picked lane's address, through an AND-OR of the one-hot pick
    reg [33:0] pick_base;
    reg [3:0]  pick_index;

    always @* begin : offer_figures
        integer l;

        pick_base  = 34'd0;
        pick_index = 4'd0;
        for (l = 0; l < 8; l = l + 1) begin
            pick_base  = pick_base | (issue_base[l] & {34{offer_pick[l]}});
            pick_index = pick_index | (issue_index[l] & {4{offer_pick[l]}});
        end
    end

    cpe_gated_register #(
        .WIDTH (41)
    ) u_offer (
        .clk         (clk),
        .load        (offer_select),
        .test_enable (test_enable),
        .data_in     ({offer_pick_lane, pick_base, pick_index}),
        .data_out    ({offer_lane, offer_base, offer_index})
    );

    assign sr_valid   = offer_valid;
    assign sr_lane    = offer_lane;
    assign sr_address = offer_base + {30'd0, offer_index};

    // Pair reads per bank, from the lanes that wanted one in the previous
    // cycle and did not read then. An arriving beat takes both banks, and a
    // bank whose output register is still to give a second word takes no read.
    wire [7:0] bank_0_pick;
    wire [7:0] bank_1_pick;
    wire [7:0] bank_0_request;
    wire [7:0] bank_1_request;
    wire       bank_0_read;
    wire       bank_1_read;
    reg  [2:0] bank_0_pick_lane;
    reg  [2:0] bank_1_pick_lane;
    reg  [7:0] pair_bank;
    reg  [7:0] lane_read;

    always @* begin : pair_banks
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            pair_bank[l] = next_pair[l][0];
            lane_read[l] = (bank_0_read && bank_0_pick[l]) || (bank_1_read && bank_1_pick[l]);
        end
    end

    assign bank_0_request = pair_waiting & ~pair_bank;
    assign bank_1_request = pair_waiting & pair_bank;
    assign bank_0_read    = !srd_valid && !(bank_0_first && !pair_last_0) && (|bank_0_request);
    assign bank_1_read    = !srd_valid && !(bank_1_first && !pair_last_1) && (|bank_1_request);

    cpe_round_robin #(
        .WIDTH (8)
    ) u_bank_0_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (bank_0_request),
        .advance (bank_0_read),
        .grant   (bank_0_pick)
    );

    cpe_round_robin #(
        .WIDTH (8)
    ) u_bank_1_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (bank_1_request),
        .advance (bank_1_read),
        .grant   (bank_1_pick)
    );

    // The picked lane's figures, through an AND-OR of the one-hot picks
    reg [4:0] bank_0_pick_row;
    reg [4:0] bank_1_pick_row;
    reg       bank_0_pick_single;
    reg       bank_1_pick_single;
    reg       bank_0_pick_start;
    reg       bank_0_pick_final;
    reg       bank_1_pick_final;
    reg       bank_0_pick_failed;
    reg       bank_1_pick_failed;

    always @* begin : bank_lane_pick
        integer l;

        bank_0_pick_lane   = 3'd0;
        bank_1_pick_lane   = 3'd0;
        bank_0_pick_row    = 5'd0;
        bank_1_pick_row    = 5'd0;
        bank_0_pick_single = 1'b0;
        bank_1_pick_single = 1'b0;
        bank_0_pick_start  = 1'b0;
        bank_0_pick_final  = 1'b0;
        bank_1_pick_final  = 1'b0;
        bank_0_pick_failed = 1'b0;
        bank_1_pick_failed = 1'b0;
        for (l = 0; l < 8; l = l + 1) begin
            if (bank_0_pick[l]) begin
                bank_0_pick_lane = l[2:0];
            end
            if (bank_1_pick[l]) begin
                bank_1_pick_lane = l[2:0];
            end
            bank_0_pick_row    = bank_0_pick_row | (pair_row[l][4:0] & {5{bank_0_pick[l]}});
            bank_1_pick_row    = bank_1_pick_row | (pair_row[l][4:0] & {5{bank_1_pick[l]}});
            bank_0_pick_single = bank_0_pick_single | (pair_single[l] && bank_0_pick[l]);
            bank_1_pick_single = bank_1_pick_single | (pair_single[l] && bank_1_pick[l]);
            bank_0_pick_start  = bank_0_pick_start | ((next_pair[l] == 6'd0) && bank_0_pick[l]);
            bank_0_pick_final  = bank_0_pick_final | (pair_final[l] && bank_0_pick[l]);
            bank_1_pick_final  = bank_1_pick_final | (pair_final[l] && bank_1_pick[l]);
            bank_0_pick_failed = bank_0_pick_failed | (pair_failed[l] && bank_0_pick[l]);
            bank_1_pick_failed = bank_1_pick_failed | (pair_failed[l] && bank_1_pick[l]);
        end
    end

    // Arrivals. The arriving lane's figures come through an AND-OR of its
    // one-hot decode, and its record's through one of lane and record.
    reg  [7:0]  lane_arrival;
    reg  [4:0]  arrive_row_in;
    reg  [4:0]  arrive_beats_in;
    reg  [10:0] arrive_len_in;
    reg         arrive_failed_in;

    always @* begin : arrivals
        integer l;
        integer e;

        arrive_row_in    = 5'd0;
        arrive_beats_in  = 5'd0;
        arrive_len_in    = 11'd0;
        arrive_failed_in = 1'b0;
        for (l = 0; l < 8; l = l + 1) begin
            lane_arrival[l] = srd_valid && (srd_lane == l[2:0]);
            arrive_row_in   = arrive_row_in | (arrive_row[l][4:0] & {5{lane_arrival[l]}});
            arrive_beats_in = arrive_beats_in | (arrive_beats[l] & {5{lane_arrival[l]}});
            for (e = 0; e < 2; e = e + 1) begin
                arrive_len_in    = arrive_len_in | (record_len[2 * l + e] & {11{lane_arrival[l] && (arrive_entry[l] == e[0])}});
                arrive_failed_in = arrive_failed_in | (record_failed[2 * l + e] && lane_arrival[l] && (arrive_entry[l] == e[0]));
            end
        end
    end

    wire [5:0] arrival_beats;
    wire [5:0] arrival_rows;
    wire       arrival_last;
    wire       arrival_settled;

    assign arrival_beats = {1'b0, arrive_beats_in} + 6'd1;
    assign arrival_rows  = {arrive_len_in[10:6] + {4'd0, arrive_len_in[5:0] != 6'd0}, 1'b0};
    assign arrival_last  = arrival_beats == arrival_rows;

    // the last read in flight of a failed segment
    assign arrival_settled = (arrive_failed_in || srd_error) && (|(lane_arrival & last_out));

    // The ring holds every beat inverted, so the read data register's
    // inverted flop outputs are written as they are and the word select
    // below gives the true word back.
    wire [4:0]   write_row;
    wire [127:0] bank_0_data;
    wire [127:0] bank_1_data;

    assign write_row = arrive_row_in;

    cpe_ram_256x128 u_bank_0 (
        .clk          (clk),
        .enable       (srd_valid || bank_0_read),
        .write_enable (srd_valid),
        .address      (srd_valid ? {srd_lane, write_row} : {bank_0_pick_lane, bank_0_pick_row}),
        .write_data   (~read_data[127:0]),
        .read_data    (bank_0_data)
    );

    cpe_ram_256x128 u_bank_1 (
        .clk          (clk),
        .enable       (srd_valid || bank_1_read),
        .write_enable (srd_valid),
        .address      (srd_valid ? {srd_lane, write_row} : {bank_1_pick_lane, bank_1_pick_row}),
        .write_data   (~read_data[255:128]),
        .read_data    (bank_1_data)
    );

    // Bank output state: a pair with one word ends after its first
    always @(posedge clk) begin
        if (!rst_n) begin
            bank_0_first  <= 1'b0;
            bank_0_second <= 1'b0;
            bank_1_first  <= 1'b0;
            bank_1_second <= 1'b0;
        end else begin
            bank_0_first  <= bank_0_read;
            bank_0_second <= bank_0_first && !pair_last_0;
            bank_1_first  <= bank_1_read;
            bank_1_second <= bank_1_first && !pair_last_1;
        end
    end

    always @(posedge clk) begin
        if (bank_0_read) begin
            bank_0_lane  <= bank_0_pick_lane;
            pair_last_0  <= bank_0_pick_single;
            pair_start_0 <= bank_0_pick_start;
            pair_final_0 <= bank_0_pick_final;
            pair_error_0 <= bank_0_pick_failed;
        end
        if (bank_1_read) begin
            bank_1_lane  <= bank_1_pick_lane;
            pair_last_1  <= bank_1_pick_single;
            pair_final_1 <= bank_1_pick_final;
            pair_error_1 <= bank_1_pick_failed;
        end
    end

    // Outputs to the lanes
    wire [63:0] bank_0_word;
    wire [63:0] bank_1_word;
    wire        bank_0_sending;
    wire        bank_1_sending;

    assign bank_0_word    = ~(bank_0_second ? bank_0_data[127:64] : bank_0_data[63:0]);
    assign bank_1_word    = ~(bank_1_second ? bank_1_data[127:64] : bank_1_data[63:0]);
    assign bank_0_sending = bank_0_first || bank_0_second;
    assign bank_1_sending = bank_1_first || bank_1_second;

    // A segment's first pair is always in bank 0. Its last word is the second
    // of its last pair, or the only one.
    wire bank_0_start = bank_0_first && pair_start_0;
    wire bank_0_end   = pair_final_0 && (bank_0_second || pair_last_0);
    wire bank_1_end   = pair_final_1 && (bank_1_second || pair_last_1);

    reg [7:0] from_bank_0;
    reg [7:0] from_bank_1;

    always @* begin : senders
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            from_bank_0[l] = bank_0_sending && (bank_0_lane == l[2:0]);
            from_bank_1[l] = bank_1_sending && (bank_1_lane == l[2:0]);
        end
    end

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_output
            assign dz_valid[g]           = from_bank_0[g] || from_bank_1[g];
            assign dz_data[64 * g +: 64] = from_bank_1[g] ? bank_1_word : bank_0_word;
            assign dz_first[g]           = from_bank_0[g] && bank_0_start;
            assign dz_last[g]            = (from_bank_0[g] && bank_0_end) || (from_bank_1[g] && bank_1_end);
            assign dz_raw[g]             = record_raw[2 * g + record_head[g]];
            assign dz_len[11 * g +: 11]  = head_len[g];
            assign dz_error[g]           = (from_bank_0[g] && pair_error_0) || (from_bank_1[g] && pair_error_1);
        end
    endgenerate

    // The done report for the segment whose last beat arrives, or for a
    // failed segment once its reads are back. Filled rows report nothing.
    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_done_valid <= 1'b0;
        end else begin
            fetch_done_valid <= srd_valid && (arrival_last || arrival_settled);
        end
    end

    always @(posedge clk) begin
        fetch_done_lane  <= srd_lane;
        fetch_done_error <= arrive_failed_in || srd_error;
    end

    // Records
    always @(posedge clk) begin : records
        integer l;
        integer e;

        for (l = 0; l < 8; l = l + 1) begin
            for (e = 0; e < 2; e = e + 1) begin
                if (fetch_take && (fetch_lane == l[2:0]) && (fetch_entry == e[0])) begin
                    record_fail_beat[2 * l + e] <= 5'd0;
                end else if (srd_valid && (srd_lane == l[2:0]) && (arrive_entry[l] == e[0]) && srd_error &&
                             !record_failed[2 * l + e]) begin
                    record_fail_beat[2 * l + e] <= arrive_beats[l];
                end
                if (!rst_n) begin
                    record_failed[2 * l + e] <= 1'b0;
                end else if (fetch_take && (fetch_lane == l[2:0]) && (fetch_entry == e[0])) begin
                    record_failed[2 * l + e] <= fetch_skip;
                end else if (srd_valid && (srd_lane == l[2:0]) && (arrive_entry[l] == e[0]) && srd_error) begin
                    record_failed[2 * l + e] <= 1'b1;
                end
            end
        end
    end

    // Lane state
    always @(posedge clk) begin : lane_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (!rst_n) begin
                issue_left[l]      <= 5'd0;
                skip[l]            <= 1'b0;
                fill_waiting[l]    <= 1'b0;
                reserve_row[l]     <= 6'd0;
                arrive_row[l]      <= 6'd0;
                free_row[l]        <= 6'd0;
                arrive_beats[l]    <= 5'd0;
                record_head[l]     <= 1'b0;
                record_count[l]    <= 2'd0;
                record_complete[l] <= 2'd0;
                next_pair[l]       <= 6'd0;
                pairs_read[l]      <= 1'b0;
                words_sent[l]      <= 1'b0;
                credits[l]         <= LANE_CREDITS;
                pair_waiting[l]    <= 1'b0;
            end else begin
                // issue
                if (fetch_take && (fetch_lane == l[2:0])) begin
                    issue_left[l] <= fetch_lines;
                end else if (offer_start[l] || fill_waiting[l]) begin
                    issue_left[l] <= issue_left[l] - 5'd1;
                end
                if (offer_start[l] || fill_waiting[l]) begin
                    reserve_row[l] <= reserve_row[l] + 6'd2;
                end

                // skip and fill
                if (fetch_take && (fetch_lane == l[2:0])) begin
                    skip[l] <= fetch_skip;
                end else if (error_arrival[l]) begin
                    skip[l] <= 1'b1;
                end
                fill_waiting[l] <= fill_wanted[l] && !fill_waiting[l];

                // arrivals, a line at a time when filled
                if (lane_arrival[l]) begin
                    arrive_row[l]   <= arrive_row[l] + 6'd1;
                    arrive_beats[l] <= arrival_last ? 5'd0 : arrival_beats[4:0];
                end else if (fill_waiting[l]) begin
                    arrive_row[l]   <= arrive_row[l] + 6'd2;
                    arrive_beats[l] <= fill_last[l] ? 5'd0 : arrive_beats[l] + 5'd2;
                end

                // records
                record_count[l] <= record_count[l] + {1'b0, fetch_take && (fetch_lane == l[2:0])} - {1'b0, retire[l]};
                record_complete[l] <= record_complete[l]
                                      + {1'b0, (lane_arrival[l] && arrival_last) || (fill_waiting[l] && fill_last[l])}
                                      - {1'b0, retire[l]};
                if (retire[l]) begin
                    record_head[l] <= !record_head[l];
                    free_row[l]    <= free_row[l] + head_rows[l];
                end

                // sending
                pair_waiting[l] <= pair_wanted[l] && !lane_read[l];
                if (retire[l]) begin
                    next_pair[l]  <= 6'd0;
                    pairs_read[l] <= 1'b0;
                    words_sent[l] <= 1'b0;
                end else begin
                    if (lane_read[l]) begin
                        next_pair[l] <= next_pair[l] + 6'd1;
                        if (pair_final[l]) begin
                            pairs_read[l] <= 1'b1;
                        end
                    end
                    if (dz_valid[l] && dz_last[l]) begin
                        words_sent[l] <= 1'b1;
                    end
                end
                credits[l] <= credits[l] + {3'd0, dz_credit[l]}
                              - (lane_read[l] ? (pair_single[l] ? 4'd1 : 4'd2) : 4'd0);
            end
        end
    end

    // Segment length and raw flag of each record, on their own gated clocks
    generate
        for (g = 0; g < 16; g = g + 1) begin : record_fields
            cpe_gated_register #(
                .WIDTH (12)
            ) u_fields (
                .clk         (clk),
                .load        (fetch_take && (fetch_lane == g / 2) && (fetch_entry == g % 2)),
                .test_enable (test_enable),
                .data_in     ({fetch_raw, fetch_len}),
                .data_out    ({record_raw[g], record_len[g]})
            );
        end
    endgenerate

    // Issue address of each lane, on its own gated clock
    generate
        for (g = 0; g < 8; g = g + 1) begin : issue_address
            cpe_gated_register #(
                .WIDTH (34)
            ) u_base (
                .clk         (clk),
                .load        (fetch_take && (fetch_lane == g)),
                .test_enable (test_enable),
                .data_in     (fetch_address),
                .data_out    (issue_base[g])
            );
        end
    endgenerate

    always @(posedge clk) begin : issue_index_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (fetch_take && (fetch_lane == l[2:0])) begin
                issue_index[l] <= 4'd0;
            end else if (offer_start[l]) begin
                issue_index[l] <= issue_index[l] + 4'd1;
            end
        end
    end

    // Activity
    reg lanes_quiet;

    always @* begin : activity
        integer l;

        lanes_quiet = 1'b1;
        for (l = 0; l < 8; l = l + 1) begin
            if ((record_count[l] != 2'd0) || (issue_left[l] != 5'd0)) begin
                lanes_quiet = 1'b0;
            end
        end
    end

    assign idle = lanes_quiet && !offer_valid && !fetch_done_valid;
    assign clock_request = !idle || fetch_valid || srd_valid || (|dz_credit) || bank_0_sending || bank_1_sending;

endmodule
