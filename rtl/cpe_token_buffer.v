// Output buffer of the packer: 8 stored words in order toward the staging ring.
// A word leaves on cz_data with a credit once no run header or unfinished segment end
// holds it. On a raw switch the segment's unsent words are dropped and a restart marker takes
// their place. When the marker has left, the segment's 128 words follow from the read-back
// (words 0 to 2 from a copy of the segment's first 12 flits kept here, the rest from history
// copy B) before any later entry, so the next segment can be packed behind the marker meanwhile.
module cpe_token_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         push,
    input  wire [63:0]  push_data,
    input  wire         push_last,
    input  wire         patch,
    input  wire [2:0]   patch_entry,
    input  wire [2:0]   patch_lane,
    input  wire [7:0]   patch_value,
    input  wire         mark_last,
    input  wire         block,
    input  wire [2:0]   block_entry,
    input  wire         switch_raw,
    input  wire [3:0]   segment_start,
    output reg  [3:0]   write_pointer,
    output wire         full,

    // first flits of each packed segment
    input  wire         test_enable,
    input  wire         first_load,
    input  wire [3:0]   first_flit,
    input  wire [15:0]  first_data,

    // raw read-back from history copy B
    input  wire [7:0]   written_words,
    input  wire [127:0] history_copy_b,
    input  wire         history_free,
    output wire         readback_enable,
    output wire [6:0]   readback_word,
    output wire         readback_reading,
    output wire [7:0]   readback_next,

    output wire         cz_valid,
    output wire [63:0]  cz_data,
    output wire         cz_last,
    output wire         cz_restart,
    input  wire         cz_credit,
    output wire         busy
);

    reg [63:0] entry_data [0:7];
    reg [7:0]  entry_last;
    reg [7:0]  entry_restart;
    reg [3:0]  read_pointer;
    reg [7:0]  credits;

    reg        marker;
    reg        reading;
    reg [7:0]  next_word;
    reg        returning;
    reg        returning_odd;
    reg        returning_first;
    reg [1:0]  returning_word;
    reg        returning_last;

    // read-back words on their way to cz_, two at most
    reg [63:0] return_data [0:1];
    reg [1:0]  return_last;
    reg        return_write;
    reg        return_read;
    reg [1:0]  return_count;
    reg        raw_sending;

    wire [3:0] used = write_pointer - read_pointer;
    wire [3:0] free = 4'd8 - used;

    // the pipeline stops while fewer than three entries are free
    assign full = free < 4'd3;

    // The packer loads the first 12 flits of every segment here. The next segment may
    // already have written them over in the history when this one goes raw, and its own
    // first flits are held from the packer until words 0 to 2 are read back.
    wire [191:0] first_words;

    genvar flit;
    generate
        for (flit = 0; flit < 12; flit = flit + 1) begin : g_first
            cpe_gated_register #(.WIDTH(16)) u_flit (
                .clk         (clk),
                .load        (first_load & (first_flit == flit)),
                .test_enable (test_enable),
                .data_in     (first_data),
                .data_out    (first_words[16*flit +: 16])
            );
        end
    endgenerate

    // Head of the buffer. While the raw words are due, the entries behind the marker wait.
    wire [2:0] head = read_pointer[2:0];
    wire       head_present = read_pointer != write_pointer;
    wire       head_restart = entry_restart[head];
    wire       head_free = ~(block & (block_entry == head));
    wire       credit_ready = (credits != 8'd0) | cz_credit;
    wire       raw_send = raw_sending & (return_count != 2'd0) & credit_ready;
    wire       send = ~raw_sending & head_present & head_free & (head_restart | credit_ready);

    // Raw read-back: a word per cycle once written, with room for it. A copy B read goes
    // only to a macro that the matcher leaves free in this cycle, so the next segment's
    // compares never lose a read to it.
    wire from_first = next_word < 8'd3;
    wire return_room = ({1'b0, return_count} + {2'd0, returning}) <= ({2'd0, raw_send} + 3'd1);
    wire step = reading & (next_word < 8'd128) & (next_word < written_words) & return_room & (from_first | history_free);

    assign readback_enable = step & ~from_first;
    assign readback_word = next_word[6:0];
    assign readback_reading = marker | reading;
    assign readback_next = next_word;
    wire readback_busy = marker | reading | returning | raw_sending | (return_count != 2'd0);

    wire [63:0] returned_data = ({64{returning_first & (returning_word == 2'd0)}} & first_words[63:0])
                              | ({64{returning_first & (returning_word == 2'd1)}} & first_words[127:64])
                              | ({64{returning_first & (returning_word == 2'd2)}} & first_words[191:128])
                              | ({64{~returning_first & returning_odd}} & history_copy_b[127:64])
                              | ({64{~returning_first & ~returning_odd}} & history_copy_b[63:0]);

    wire       write = push | marker;

    // drop the raw segment's words that have not left
    wire [3:0] read_after = read_pointer + {3'd0, send};
    wire [3:0] sent_of_segment = read_after - segment_start;
    wire [3:0] kept_of_segment = write_pointer - segment_start;
    wire [3:0] rewind = (sent_of_segment <= kept_of_segment) ? read_after : segment_start;

    // The lane registers the cz_ outputs, so the head goes out as it is. A further register
    // here would add a cycle to the credit loop, which sets the read-back rate.
    assign cz_valid = raw_send | (send & ~head_restart);
    assign cz_restart = send & head_restart;
    assign cz_data = raw_sending ? return_data[return_read] : entry_data[head];
    assign cz_last = raw_sending ? return_last[return_read] : entry_last[head];

    always @(posedge clk) begin
        if (returning) begin
            return_data[return_write] <= returned_data;
            return_last[return_write] <= returning_last;
        end
    end

    integer b;

    always @(posedge clk) begin
        if (write) begin
            entry_data[write_pointer[2:0]] <= push_data;
        end
        for (b = 0; b < 8; b = b + 1) begin
            if (patch && patch_lane == b[2:0])
                entry_data[patch_entry][8 * b +: 8] <= patch_value;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            entry_last <= 8'd0;
            entry_restart <= 8'd0;
            credits <= 8'd4;
            marker <= 1'b0;
            reading <= 1'b0;
            next_word <= 8'd0;
            returning <= 1'b0;
            return_write <= 1'b0;
            return_read <= 1'b0;
            return_count <= 2'd0;
            raw_sending <= 1'b0;
        end else begin
            // entries
            if (switch_raw) begin
                write_pointer <= rewind;
            end else if (write) begin
                write_pointer <= write_pointer + 4'd1;
                entry_last[write_pointer[2:0]] <= push & push_last;
                entry_restart[write_pointer[2:0]] <= marker;
            end
            if (mark_last) begin
                entry_last[write_pointer[2:0] - 3'd1] <= 1'b1;
            end

            // read-back sequence
            // The count restarts with the switch, so that the marker's cycle already holds
            // back the next segment's first pair and its history writes.
            marker <= switch_raw;
            if (marker) begin
                reading <= 1'b1;
            end
            if (switch_raw) begin
                next_word <= 8'd0;
            end
            returning <= step;
            returning_odd <= next_word[0];
            returning_first <= from_first;
            returning_word <= next_word[1:0];
            returning_last <= next_word == 8'd127;
            if (step) begin
                next_word <= next_word + 8'd1;
                if (next_word == 8'd127)
                    reading <= 1'b0;
            end

            // read-back words, sent once the marker has left
            if (returning) begin
                return_write <= ~return_write;
            end
            if (raw_send) begin
                return_read <= ~return_read;
            end
            return_count <= return_count + {1'b0, returning} - {1'b0, raw_send};
            if (send & head_restart) begin
                raw_sending <= 1'b1;
            end else if (raw_send & return_last[return_read]) begin
                raw_sending <= 1'b0;
            end

            // head and credits
            if (send) begin
                read_pointer <= read_pointer + 4'd1;
            end
            credits <= credits - {7'd0, raw_send | (send & ~head_restart)} + {7'd0, cz_credit};
        end
    end

    assign busy = head_present | readback_busy | (credits != 8'd4);

endmodule
