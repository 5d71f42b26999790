// Read-return buffer.
// Each lane owns a ring of 32 rows in the macro pair. A fetch becomes one
// two-beat AXI read per line, issued while the ring has room for it, and each
// beat is written to the next row of the lane's ring in the cycle it arrives.
// The lane's words are read back a word pair at a time (bank 0 holds words 0
// and 1 of a row, bank 1 words 2 and 3) into a 128-bit buffer and sent on
// dz_ against the lane's credits, ceil(len/8) words per segment.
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

    integer l;

    // Issue side
    reg [33:0] issue_address [0:7];
    reg [4:0]  issue_lines   [0:7];

    // Ring rows, counted modulo 64 over a ring of 32
    reg [5:0]  arrive_row    [0:7];
    reg [5:0]  reserve_row   [0:7];
    reg [5:0]  free_row      [0:7];

    // Two segment records per lane: the one being sent and the next
    reg [10:0] record_len    [0:15];
    reg        record_raw    [0:15];
    reg [4:0]  record_lines  [0:15];
    reg [5:0]  record_row    [0:15];
    reg [5:0]  record_beats  [0:15];
    reg        record_failed [0:15];
    reg [4:0]  record_fail_beat [0:15];
    reg [1:0]  record_count  [0:7];
    reg [7:0]  record_head;

    // Sender
    reg [7:0]   send_word    [0:7];
    reg [6:0]   read_pair    [0:7];
    reg [127:0] pair_buffer  [0:7];
    reg [1:0]   buffer_count [0:7];
    reg [4:0]   credits      [0:7];

    // Pair reads in flight
    reg        load_0_valid;
    reg [2:0]  load_0_lane;
    reg        load_0_single;
    reg        load_1_valid;
    reg [2:0]  load_1_lane;
    reg        load_1_single;

    // Per-lane views
    reg [3:0]  head_index   [0:7];
    reg [7:0]  head_words   [0:7];
    reg [7:0]  head_pairs   [0:7];
    reg [7:0]  head_arrived;
    reg [7:0]  send_now;
    reg [7:0]  send_done;
    reg [7:0]  retire;
    reg [7:0]  pair_wanted;
    reg [7:0]  pair_bank;
    reg [7:0]  issue_wanted;
    reg [3:0]  arrive_index [0:7];
    reg [5:0]  head_rows_read [0:7];

    always @* begin
        for (l = 0; l < 8; l = l + 1) begin
            head_index[l]   = {l[2:0], record_head[l]};
            head_words[l]   = {5'd0, record_len[head_index[l]][10:3]} + {7'd0, record_len[head_index[l]][2:0] != 3'd0};
            head_pairs[l]   = {1'b0, head_words[l][7:1]} + {7'd0, head_words[l][0]};
            head_arrived[l] = record_beats[head_index[l]] == {record_lines[head_index[l]], 1'b0};
            head_rows_read[l] = {5'd0, read_pair[l][0]} + {read_pair[l][6:1]};

            send_now[l]  = (buffer_count[l] != 2'd0) && (credits[l] != 5'd0);
            send_done[l] = (record_count[l] != 2'd0) && (buffer_count[l] == 2'd0) && (send_word[l] == head_words[l]);
            retire[l]    = send_done[l] && head_arrived[l];

            // A pair is read once its row is in and the buffer will be empty
            // when the data comes out of the macro.
            pair_wanted[l] = (record_count[l] != 2'd0) && ({1'b0, read_pair[l]} < head_pairs[l]) &&
                             ((arrive_row[l] - record_row[head_index[l]]) > {1'b0, read_pair[l][5:1]}) &&
                             !(load_0_valid && (load_0_lane == l)) && !(load_1_valid && (load_1_lane == l)) &&
                             ((buffer_count[l] == 2'd0) || ((buffer_count[l] == 2'd1) && send_now[l]));
            pair_bank[l] = read_pair[l][0];

            issue_wanted[l] = (issue_lines[l] != 5'd0) && ((reserve_row[l] - free_row[l]) <= 6'd30);

            arrive_index[l] = {l[2:0], (record_count[l] != 2'd0) && !head_arrived[l] ? record_head[l] : !record_head[l]};
        end
    end

    // Fetch acceptance
    wire       fetch_take;
    wire [3:0] fetch_index;

    assign fetch_ready = (issue_lines[fetch_lane] == 5'd0) && (record_count[fetch_lane] != 2'd2);
    assign fetch_take  = fetch_valid && fetch_ready;
    assign fetch_index = {fetch_lane, record_head[fetch_lane] ^ (record_count[fetch_lane] != 2'd0)};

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

    always @* begin
        issue_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (issue_pick[l]) begin
                issue_lane = l;
            end
        end
    end

    assign sr_valid    = |issue_wanted;
    assign sr_lane     = issue_lane;
    assign sr_address  = issue_address[issue_lane];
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

    always @* begin
        bank_0_lane = 3'd0;
        bank_1_lane = 3'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (bank_0_pick[l]) begin
                bank_0_lane = l;
            end
            if (bank_1_pick[l]) begin
                bank_1_lane = l;
            end
        end
    end

    wire [5:0] bank_0_row;
    wire [5:0] bank_1_row;
    wire [5:0] write_row;

    assign bank_0_row = record_row[head_index[bank_0_lane]] + {1'b0, read_pair[bank_0_lane][5:1]};
    assign bank_1_row = record_row[head_index[bank_1_lane]] + {1'b0, read_pair[bank_1_lane][5:1]};
    assign write_row  = arrive_row[srd_lane];

    wire [127:0] bank_0_data;
    wire [127:0] bank_1_data;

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

    // Pairs land in the lane buffers a cycle later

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
        load_0_single <= {read_pair[bank_0_lane], 1'b1} == head_words[bank_0_lane];
        load_1_single <= {read_pair[bank_1_lane], 1'b1} == head_words[bank_1_lane];
    end

    // Outputs to the lanes
    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : lane_output
            assign dz_valid[g]          = send_now[g];
            assign dz_data[64 * g +: 64] = send_word[g][0] ? pair_buffer[g][127:64] : pair_buffer[g][63:0];
            assign dz_first[g]          = send_word[g] == 8'd0;
            assign dz_last[g]           = send_word[g] == (head_words[g] - 8'd1);
            assign dz_raw[g]            = record_raw[head_index[g]];
            assign dz_len[11 * g +: 11] = record_len[head_index[g]];
            assign dz_error[g]          = record_failed[head_index[g]] && (send_word[g][6:2] >= record_fail_beat[head_index[g]]);
        end
    endgenerate

    // Done report for the segment whose last beat arrives
    wire [3:0] arrival_index;
    wire       arrival_last;

    assign arrival_index = arrive_index[srd_lane];
    assign arrival_last  = (record_beats[arrival_index] + 6'd1) == {record_lines[arrival_index], 1'b0};

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_done_valid <= 1'b0;
        end else begin
            fetch_done_valid <= srd_valid && arrival_last;
        end
    end

    always @(posedge clk) begin
        fetch_done_lane  <= srd_lane;
        fetch_done_error <= record_failed[arrival_index] || srd_error;
    end

    // Records
    integer r;

    always @(posedge clk) begin
        for (r = 0; r < 16; r = r + 1) begin
            if (fetch_take && (fetch_index == r)) begin
                record_len[r]   <= fetch_len;
                record_raw[r]   <= fetch_raw;
                record_lines[r] <= fetch_lines;
                record_row[r]   <= reserve_row[fetch_lane];
            end
            if (!rst_n) begin
                record_beats[r]  <= 6'd0;
                record_failed[r] <= 1'b0;
            end else if (fetch_take && (fetch_index == r)) begin
                record_beats[r]  <= 6'd0;
                record_failed[r] <= 1'b0;
            end else if (srd_valid && (arrival_index == r)) begin
                record_beats[r] <= record_beats[r] + 6'd1;
                if (srd_error && !record_failed[r]) begin
                    record_failed[r]    <= 1'b1;
                    record_fail_beat[r] <= record_beats[r][4:0];
                end
            end
        end
    end

    // Lane state
    always @(posedge clk) begin
        for (l = 0; l < 8; l = l + 1) begin
            if (!rst_n) begin
                issue_lines[l]  <= 5'd0;
                arrive_row[l]   <= 6'd0;
                reserve_row[l]  <= 6'd0;
                free_row[l]     <= 6'd0;
                record_count[l] <= 2'd0;
                record_head[l]  <= 1'b0;
                send_word[l]    <= 8'd0;
                read_pair[l]    <= 7'd0;
                buffer_count[l] <= 2'd0;
                credits[l]      <= 5'd16;
            end else begin
                if (fetch_take && (fetch_lane == l)) begin
                    issue_lines[l] <= fetch_lines;
                end else if (issue_grant && (issue_lane == l)) begin
                    issue_lines[l] <= issue_lines[l] - 5'd1;
                end
                if (issue_grant && (issue_lane == l)) begin
                    reserve_row[l] <= reserve_row[l] + 6'd2;
                end
                if (srd_valid && (srd_lane == l)) begin
                    arrive_row[l] <= arrive_row[l] + 6'd1;
                end

                record_count[l] <= record_count[l] + {1'b0, fetch_take && (fetch_lane == l)} - {1'b0, retire[l]};
                if (retire[l]) begin
                    record_head[l] <= !record_head[l];
                    free_row[l]    <= record_row[head_index[l]] + {record_lines[head_index[l]], 1'b0};
                    send_word[l]   <= 8'd0;
                    read_pair[l]   <= 7'd0;
                end else begin
                    if (send_now[l]) begin
                        send_word[l] <= send_word[l] + 8'd1;
                    end
                    if ((bank_0_read && (bank_0_lane == l)) || (bank_1_read && (bank_1_lane == l))) begin
                        read_pair[l] <= read_pair[l] + 7'd1;
                    end
                    if (bank_1_read && (bank_1_lane == l)) begin
                        free_row[l] <= record_row[head_index[l]] + {1'b0, read_pair[l][5:1]} + 6'd1;
                    end
                end

                if (load_0_valid && (load_0_lane == l)) begin
                    buffer_count[l] <= load_0_single ? 2'd1 : 2'd2;
                end else if (load_1_valid && (load_1_lane == l)) begin
                    buffer_count[l] <= load_1_single ? 2'd1 : 2'd2;
                end else if (send_now[l]) begin
                    buffer_count[l] <= buffer_count[l] - 2'd1;
                end

                credits[l] <= credits[l] - {4'd0, send_now[l]} + {4'd0, dz_credit[l]};
            end
        end
    end

    always @(posedge clk) begin
        for (l = 0; l < 8; l = l + 1) begin
            if (fetch_take && (fetch_lane == l)) begin
                issue_address[l] <= fetch_address;
            end else if (issue_grant && (issue_lane == l)) begin
                issue_address[l] <= issue_address[l] + 34'd1;
            end
            if (load_0_valid && (load_0_lane == l)) begin
                pair_buffer[l] <= bank_0_data;
            end else if (load_1_valid && (load_1_lane == l)) begin
                pair_buffer[l] <= bank_1_data;
            end
        end
    end

    // Activity
    reg lanes_quiet;

    always @* begin
        lanes_quiet = 1'b1;
        for (l = 0; l < 8; l = l + 1) begin
            if ((record_count[l] != 2'd0) || (issue_lines[l] != 5'd0)) begin
                lanes_quiet = 1'b0;
            end
        end
    end

    assign idle = lanes_quiet && !fetch_done_valid;
    assign clock_request = !idle || fetch_valid || srd_valid || (|dz_credit) || load_0_valid || load_1_valid;

endmodule
