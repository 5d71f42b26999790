// Decompressor input buffer: 6 stored-segment words with their flags
module cpe_dz_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        dz_valid,
    input  wire [63:0] dz_data,
    input  wire        dz_first,
    input  wire        dz_last,
    input  wire        dz_raw,
    input  wire [10:0] dz_len,
    input  wire        dz_error,
    output reg         dz_credit,

    input  wire        pop,
    input  wire        word_done,
    output wire        head_valid,
    output wire [70:0] head_word,
    output wire        empty
);

    // Entry layout: tail, raw, error, last, first, data. The tail is the index of the segment's
    // last stored byte within its last word, so the segment length is not kept per word.
    reg  [70:0] entry [0:5];
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [2:0]  count;
    reg  [2:0]  segment_tail;

    wire [2:0]  first_tail = dz_len[2:0] - 3'd1;
    wire [2:0]  tail = dz_first ? first_tail : segment_tail;

    // The top sends only against a credit, and pop comes only with head_valid. The token decoder
    // stages two more words, and a credit goes back when it has finished with a word, so the 8
    // credits of the top never overfill these 6 entries.
    wire push = dz_valid;
    wire take = pop;
    wire [2:0] write_after = (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
    wire [2:0] read_after = (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;

    assign head_valid = (count != 3'd0);
    assign head_word = entry[read_pointer];
    assign empty = (count == 3'd0);

    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= {tail, dz_raw, dz_error, dz_last, dz_first, dz_data};
        if (push && dz_first)
            segment_tail <= first_tail;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
            dz_credit <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_after;
            if (take)
                read_pointer <= read_after;
            if (push && !take)
                count <= count + 3'd1;
            else if (take && !push)
                count <= count - 3'd1;
            dz_credit <= word_done;
        end
    end

endmodule
