// Output buffer of the packer: eight stored words in order toward the staging ring.
// A word leaves on cz_data with a credit once no run header or unfinished segment end
// holds it. On a raw switch the segment's unsent words are dropped, a restart marker takes
// their place, and the segment's 128 words are read back from history copy B behind it.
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

    // raw read-back from history copy B
    input  wire [7:0]   written_words,
    input  wire [127:0] history_copy_b,
    output wire         readback_enable,
    output wire [6:0]   readback_word,
    output wire         readback_busy,

    output reg          cz_valid,
    output reg  [63:0]  cz_data,
    output reg          cz_last,
    output reg          cz_restart,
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
    reg        returning_last;

    wire [3:0] used = write_pointer - read_pointer;
    wire [3:0] free = 4'd8 - used;

    // the pipeline stops while fewer than three entries are free
    assign full = free < 4'd3;

    // raw read-back: one word per cycle once written, with room for it
    assign readback_enable = reading & (next_word < 8'd128) & (next_word < written_words)
                           & (free > {3'd0, returning});
    assign readback_word = next_word[6:0];
    assign readback_busy = marker | reading | returning;

    wire       returned_push = returning;
    wire       write = push | marker | returned_push;
    wire [63:0] write_data = returning ? (returning_odd ? history_copy_b[127:64] : history_copy_b[63:0])
                                       : push_data;
    wire       write_last = returning ? returning_last : (push & push_last);

    // head of the buffer
    wire [2:0] head = read_pointer[2:0];
    wire       head_present = read_pointer != write_pointer;
    wire       head_restart = entry_restart[head];
    wire       head_free = ~(block & (block_entry == head));
    wire       send = head_present & head_free & (head_restart | (credits != 8'd0));

    // drop the raw segment's words that have not left
    wire [3:0] read_after = read_pointer + {3'd0, send};
    wire [3:0] sent_of_segment = read_after - segment_start;
    wire [3:0] kept_of_segment = write_pointer - segment_start;
    wire [3:0] rewind = (sent_of_segment <= kept_of_segment) ? read_after : segment_start;

    // cz_data and cz_last follow the head; they count only with cz_valid
    always @(posedge clk) begin
        cz_data <= entry_data[head];
        cz_last <= entry_last[head];
    end

    integer b;

    always @(posedge clk) begin
        if (write) begin
            entry_data[write_pointer[2:0]] <= write_data;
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
            cz_valid <= 1'b0;
            cz_restart <= 1'b0;
        end else begin
            // entries
            if (switch_raw) begin
                write_pointer <= rewind;
            end else if (write) begin
                write_pointer <= write_pointer + 4'd1;
                entry_last[write_pointer[2:0]] <= write_last;
                entry_restart[write_pointer[2:0]] <= marker;
            end
            if (mark_last) begin
                entry_last[write_pointer[2:0] - 3'd1] <= 1'b1;
            end

            // read-back sequence
            marker <= switch_raw;
            if (marker) begin
                reading <= 1'b1;
                next_word <= 8'd0;
            end
            returning <= readback_enable;
            returning_odd <= next_word[0];
            returning_last <= next_word == 8'd127;
            if (readback_enable) begin
                next_word <= next_word + 8'd1;
                if (next_word == 8'd127)
                    reading <= 1'b0;
            end

            // output registers
            cz_valid <= send & ~head_restart;
            cz_restart <= send & head_restart;
            if (send) begin
                read_pointer <= read_pointer + 4'd1;
            end
            credits <= credits - {7'd0, send & ~head_restart} + {7'd0, cz_credit};
        end
    end

    assign busy = head_present | cz_valid | cz_restart | readback_busy | returning | (credits != 8'd4);

endmodule
