// Read-return buffer.
// Each lane owns a ring of 32 rows in the macro pair. A fetch becomes one
// two-beat AXI read per line, issued while the ring has room for it, and each
// beat is written to the next row of the lane's ring in the cycle it arrives.
// The lane's words are read back a word pair at a time (bank 0 holds words 0
// and 1 of a row, bank 1 words 2 and 3): the first word of a pair goes to the
// lane straight from the macro and the second waits in a held word, so a lane
// can take a word every cycle against its credits.
module cpe_read_return (
    input  wire         clk,
    input  wire         rst_n,

    // fetches from the tracker
    input  wire         fetch_valid,
    output wire         fetch_ready,
    input  wire [2:0]   fetch_lane,
    input  wire [33:0]  fetch_address,
    input  wire [4:0]   fetch_lines,
    input  wire         fetch_raw,
    input  wire [10:0]  fetch_len,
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

    // Issue side
    reg [33:0] issue_base    [0:7];
    reg [3:0]  issue_index   [0:7];
    reg [4:0]  issue_left    [0:7];

    // Ring rows, counted modulo 64 over a ring of 32; the head segment
    // starts at free_row
    reg [5:0]  arrive_row    [0:7];
    reg [5:0]  reserve_row   [0:7];
    reg [5:0]  free_row      [0:7];
    reg [5:0]  arrive_beats  [0:7];

    // Two segment records per lane, entries 0 and 1: the one being sent and
    // the next
    reg [10:0] len_0        [0:7];
    reg [10:0] len_1        [0:7];
    reg [7:0]  raw_0;
    reg [7:0]  raw_1;
    reg [7:0]  failed_0;
    reg [7:0]  failed_1;
    reg [4:0]  fail_beat_0  [0:7];
    reg [4:0]  fail_beat_1  [0:7];
    reg [7:0]  complete_0;
    reg [7:0]  complete_1;
    reg [1:0]  record_count [0:7];
    reg [7:0]  record_head;

    // Sender
    reg [7:0]  send_word     [0:7];
    reg [6:0]  read_pair     [0:7];
    reg [63:0] held_word     [0:7];
    reg [7:0]  held_valid;
    reg [4:0]  credits       [0:7];

    // Pair reads in flight, landing a cycle later
    reg        load_0_valid;
    reg [2:0]  load_0_lane;
    reg        load_0_second;
    reg        load_1_valid;
    reg [2:0]  load_1_lane;
    reg        load_1_second;

    wire [127:0] bank_0_data;
    wire [127:0] bank_1_data;

    // Per-lane views
    reg [10:0] head_len       [0:7];
    reg [7:0]  head_raw;
    reg [7:0]  head_failed;
    reg [4:0]  head_fail_beat [0:7];
    reg [7:0]  head_complete;
    reg [7:0]  arrive_entry;
    reg [10:0] arrive_len     [0:7];
    reg [7:0]  arrive_failed;
    reg [7:0]  head_words     [0:7];
    reg [6:0]  head_pairs     [0:7];
    reg [7:0]  loading;
    reg [63:0] loaded_word    [0:7];
    reg [7:0]  send_held;
    reg [7:0]  send_now;
    reg [7:0]  retire;
    reg [7:0]  pair_wanted;
    reg [7:0]  pair_bank;
    reg [7:0]  issue_wanted;

    always @* begin : lane_views
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            head_len[l]       = record_head[l] ? len_1[l] : len_0[l];
            head_raw[l]       = record_head[l] ? raw_1[l] : raw_0[l];
            head_failed[l]    = record_head[l] ? failed_1[l] : failed_0[l];
            head_fail_beat[l] = record_head[l] ? fail_beat_1[l] : fail_beat_0[l];
            head_complete[l]  = record_head[l] ? complete_1[l] : complete_0[l];

            // Beats go to the head until it is complete, then to the next
            arrive_entry[l]  = ((record_count[l] != 2'd0) && !head_complete[l]) ? record_head[l] : !record_head[l];
            arrive_len[l]    = arrive_entry[l] ? len_1[l] : len_0[l];
            arrive_failed[l] = arrive_entry[l] ? failed_1[l] : failed_0[l];

            head_words[l] = head_len[l][10:3] + {7'd0, head_len[l][2:0] != 3'd0};
            head_pairs[l] = head_len[l][10:4] + {6'd0, head_len[l][3:0] != 4'd0};

            // The first word of a pair goes out as it leaves the macro, so
            // its credit is counted when the read is issued.
            loading[l]     = (load_0_valid && (load_0_lane == l[2:0])) || (load_1_valid && (load_1_lane == l[2:0]));
            loaded_word[l] = (load_0_valid && (load_0_lane == l[2:0])) ? bank_0_data[63:0] : bank_1_data[63:0];
            send_held[l]   = !loading[l] && held_valid[l] && (credits[l] != 5'd0);
            send_now[l]    = loading[l] || send_held[l];

            retire[l] = (record_count[l] != 2'd0) && head_complete[l] &&
                        (send_word[l] == head_words[l]) && !loading[l] && !held_valid[l];

            pair_wanted[l] = (record_count[l] != 2'd0) && (read_pair[l] < head_pairs[l]) &&
                             ((arrive_row[l] - free_row[l]) > {1'b0, read_pair[l][5:1]}) && !loading[l] &&
                             (held_valid[l] ? (send_held[l] && (credits[l] >= 5'd2)) : (credits[l] != 5'd0));
            pair_bank[l] = read_pair[l][0];

            issue_wanted[l] = (issue_left[l] != 5'd0) && ((reserve_row[l] - free_row[l]) <= 6'd30);

        end
    end

    // Fetch acceptance
    wire fetch_take;
    wire fetch_entry;

    assign fetch_ready = (issue_left[fetch_lane] == 5'd0) && (record_count[fetch_lane] != 2'd2);
    assign fetch_take  = fetch_valid && fetch_ready;
    assign fetch_entry = record_head[fetch_lane] ^ (record_count[fetch_lane] != 2'd0);

    // Line reads, round robin over lanes
    wire [7:0] issue_pick;
    reg  [2:0] issue_lane;
    wire       issue_grant;

    cpe_round_robin #(
        .WIDTH (8)
    ) u_issue_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (issue_wanted),
        .advance (issue_grant),
        .grant   (issue_pick)
    );

    always @* begin : issue_lane_pick
        integer l;

        issue_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (issue_pick[l]) begin
                issue_lane = l[2:0];
            end
        end
    end

    assign sr_valid    = |issue_wanted;
    assign sr_lane     = issue_lane;
    assign sr_address  = issue_base[issue_lane] + {30'd0, issue_index[issue_lane]};
    assign issue_grant = sr_valid && sr_ready;

    // Pair reads per bank; an arriving beat takes both banks
    wire [7:0] bank_0_pick;
    wire [7:0] bank_1_pick;
    wire       bank_0_read;
    wire       bank_1_read;
    reg  [2:0] bank_0_lane;
    reg  [2:0] bank_1_lane;

    assign bank_0_read = !srd_valid && (|(pair_wanted & ~pair_bank));
    assign bank_1_read = !srd_valid && (|(pair_wanted & pair_bank));

    cpe_round_robin #(
        .WIDTH (8)
    ) u_bank_0_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (pair_wanted & ~pair_bank),
        .advance (bank_0_read),
        .grant   (bank_0_pick)
    );

    cpe_round_robin #(
        .WIDTH (8)
    ) u_bank_1_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (pair_wanted & pair_bank),
        .advance (bank_1_read),
        .grant   (bank_1_pick)
    );

    always @* begin : bank_lane_pick
        integer l;

        bank_0_lane = 3'd0;
        bank_1_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (bank_0_pick[l]) begin
                bank_0_lane = l[2:0];
            end
            if (bank_1_pick[l]) begin
                bank_1_lane = l[2:0];
            end
        end
    end

    wire [5:0] bank_0_row;
    wire [5:0] bank_1_row;
    wire [5:0] write_row;

    assign bank_0_row = free_row[bank_0_lane] + {1'b0, read_pair[bank_0_lane][5:1]};
    assign bank_1_row = free_row[bank_1_lane] + {1'b0, read_pair[bank_1_lane][5:1]};
    assign write_row  = arrive_row[srd_lane];

    cpe_ram_256x128 u_bank_0 (
        .clk          (clk),
        .enable       (srd_valid || bank_0_read),
        .write_enable (srd_valid),
        .address      (srd_valid ? {srd_lane, write_row[4:0]} : {bank_0_lane, bank_0_row[4:0]}),
        .write_data   (read_data[127:0]),
        .read_data    (bank_0_data)
    );

    cpe_ram_256x128 u_bank_1 (
        .clk          (clk),
        .enable       (srd_valid || bank_1_read),
        .write_enable (srd_valid),
        .address      (srd_valid ? {srd_lane, write_row[4:0]} : {bank_1_lane, bank_1_row[4:0]}),
        .write_data   (read_data[255:128]),
        .read_data    (bank_1_data)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            load_0_valid <= 1'b0;
            load_1_valid <= 1'b0;
        end else begin
            load_0_valid <= bank_0_read;
            load_1_valid <= bank_1_read;
        end
    end

    always @(posedge clk) begin
        load_0_lane   <= bank_0_lane;
        load_1_lane   <= bank_1_lane;
        load_0_second <= {read_pair[bank_0_lane], 1'b1} != head_words[bank_0_lane];
        load_1_second <= {read_pair[bank_1_lane], 1'b1} != head_words[bank_1_lane];
    end

    // Outputs to the lanes
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_output
            assign dz_valid[g]           = send_now[g];
            assign dz_data[64 * g +: 64] = loading[g] ? loaded_word[g] : held_word[g];
            assign dz_first[g]           = send_word[g] == 8'd0;
            assign dz_last[g]            = send_word[g] == (head_words[g] - 8'd1);
            assign dz_raw[g]             = head_raw[g];
            assign dz_len[11 * g +: 11]  = head_len[g];
            assign dz_error[g]           = head_failed[g] && (send_word[g][6:2] >= head_fail_beat[g]);
        end
    endgenerate

    // Done report for the segment whose last beat arrives
    wire [5:0]  arrival_beats;
    wire [10:0] arrival_len;
    wire        arrival_last;

    assign arrival_beats = arrive_beats[srd_lane] + 6'd1;
    assign arrival_len   = arrive_len[srd_lane];
    assign arrival_last  = arrival_beats == {arrival_len[10:6] + {4'd0, arrival_len[5:0] != 6'd0}, 1'b0};

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_done_valid <= 1'b0;
        end else begin
            fetch_done_valid <= srd_valid && arrival_last;
        end
    end

    always @(posedge clk) begin
        fetch_done_lane  <= srd_lane;
        fetch_done_error <= arrive_failed[srd_lane] || srd_error;
    end

    // Records
    always @(posedge clk) begin : records
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (fetch_take && (fetch_lane == l[2:0]) && !fetch_entry) begin
                len_0[l] <= fetch_len;
                raw_0[l] <= fetch_raw;
            end
            if (fetch_take && (fetch_lane == l[2:0]) && fetch_entry) begin
                len_1[l] <= fetch_len;
                raw_1[l] <= fetch_raw;
            end
            if (srd_valid && (srd_lane == l[2:0]) && srd_error && !arrive_failed[l]) begin
                if (arrive_entry[l]) begin
                    fail_beat_1[l] <= arrive_beats[l][4:0];
                end else begin
                    fail_beat_0[l] <= arrive_beats[l][4:0];
                end
            end
            if (!rst_n) begin
                failed_0[l]   <= 1'b0;
                failed_1[l]   <= 1'b0;
                complete_0[l] <= 1'b0;
                complete_1[l] <= 1'b0;
            end else begin
                if (fetch_take && (fetch_lane == l[2:0]) && !fetch_entry) begin
                    failed_0[l]   <= 1'b0;
                    complete_0[l] <= 1'b0;
                end else if (srd_valid && (srd_lane == l[2:0]) && !arrive_entry[l]) begin
                    failed_0[l]   <= failed_0[l] || srd_error;
                    complete_0[l] <= complete_0[l] || arrival_last;
                end
                if (fetch_take && (fetch_lane == l[2:0]) && fetch_entry) begin
                    failed_1[l]   <= 1'b0;
                    complete_1[l] <= 1'b0;
                end else if (srd_valid && (srd_lane == l[2:0]) && arrive_entry[l]) begin
                    failed_1[l]   <= failed_1[l] || srd_error;
                    complete_1[l] <= complete_1[l] || arrival_last;
                end
            end
        end
    end

    // Lane state
    always @(posedge clk) begin : lane_update
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (!rst_n) begin
                issue_left[l]   <= 5'd0;
                arrive_row[l]   <= 6'd0;
                reserve_row[l]  <= 6'd0;
                free_row[l]     <= 6'd0;
                arrive_beats[l] <= 6'd0;
                record_count[l] <= 2'd0;
                record_head[l]  <= 1'b0;
                send_word[l]    <= 8'd0;
                read_pair[l]    <= 7'd0;
                held_valid[l]   <= 1'b0;
                credits[l]      <= 5'd16;
            end else begin
                if (fetch_take && (fetch_lane == l[2:0])) begin
                    issue_left[l] <= fetch_lines;
                end else if (issue_grant && (issue_lane == l[2:0])) begin
                    issue_left[l] <= issue_left[l] - 5'd1;
                end
                if (issue_grant && (issue_lane == l[2:0])) begin
                    reserve_row[l] <= reserve_row[l] + 6'd2;
                end
                if (srd_valid && (srd_lane == l[2:0])) begin
                    arrive_row[l]   <= arrive_row[l] + 6'd1;
                    arrive_beats[l] <= arrival_last ? 6'd0 : arrival_beats;
                end

                record_count[l] <= record_count[l] + {1'b0, fetch_take && (fetch_lane == l[2:0])} - {1'b0, retire[l]};
                if (retire[l]) begin
                    record_head[l] <= !record_head[l];
                    free_row[l]    <= free_row[l] + {head_len[l][10:6] + {4'd0, head_len[l][5:0] != 6'd0}, 1'b0};
                    send_word[l]   <= 8'd0;
                    read_pair[l]   <= 7'd0;
                end else begin
                    if (send_now[l]) begin
                        send_word[l] <= send_word[l] + 8'd1;
                    end
                    if ((bank_0_read && (bank_0_lane == l[2:0])) || (bank_1_read && (bank_1_lane == l[2:0]))) begin
                        read_pair[l] <= read_pair[l] + 7'd1;
                    end
                end

                if (loading[l]) begin
                    held_valid[l] <= (load_0_valid && (load_0_lane == l[2:0])) ? load_0_second : load_1_second;
                end else if (send_held[l]) begin
                    held_valid[l] <= 1'b0;
                end

                credits[l] <= credits[l] - {4'd0, send_now[l]} + {4'd0, dz_credit[l]};
            end
        end
    end

    always @(posedge clk) begin : lane_data
        integer l;

        for (l = 0; l < 8; l = l + 1) begin
            if (fetch_take && (fetch_lane == l[2:0])) begin
                issue_base[l]  <= fetch_address;
                issue_index[l] <= 4'd0;
            end else if (issue_grant && (issue_lane == l[2:0])) begin
                issue_index[l] <= issue_index[l] + 4'd1;
            end
            if (loading[l]) begin
                held_word[l] <= (load_0_valid && (load_0_lane == l[2:0])) ? bank_0_data[127:64] : bank_1_data[127:64];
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

    assign idle = lanes_quiet && !fetch_done_valid;
    assign clock_request = !idle || fetch_valid || srd_valid || (|dz_credit) || load_0_valid || load_1_valid;

endmodule
