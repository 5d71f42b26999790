// LZ compressor of a lane: two page bytes per cycle in, stored segment words out.
// Flits move through a fixed pipeline of pairs: history write, hash, heads and links,
// history reads, compares, selection and packing. The whole pipeline advances only with a
// new flit inside a segment, or with empty slots between segments, so the stored form of a
// segment depends on its own bytes alone. A stall of the input or of the output buffer freezes
// every stage. A raw segment's read-back runs beside the next segment's compression.
module cpe_compressor #(
    parameter CANDIDATES = 2
) (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        clock_enable,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        s_valid,
    output wire        s_ready,
    input  wire [15:0] s_data,
    input  wire        s_first,
    input  wire        s_last,
    input  wire [1:0]  s_slot,

    output wire        al_valid,
    output wire [1:0]  al_slot,
    output wire [1:0]  al_seg,
    output wire [3:0]  al_class,
    output wire        al_raw,
    output wire [10:0] al_len,
    output wire [10:0] al_tokens,

    output wire        cz_valid,
    output wire [63:0] cz_data,
    output wire        cz_last,
    output wire        cz_restart,
    input  wire        cz_credit,

    input  wire        gr_valid,
    input  wire        gr_ok,

    output wire        busy
);

    localparam STAGES = 11;

    // input control
    reg  [10:0] flit_count;
    reg  [1:0]  page_slot;
    wire        buffer_full;
    wire        packer_stop;
    wire        discarding;
    wire        readback_reading;
    wire [7:0]  readback_next;
    reg  [1:0]  raw_segment;

    wire [10:0] flit_index = s_first ? 11'd0 : flit_count;
    wire        segment_boundary = flit_count[8:0] == 9'd0;

    wire        event_valid;
    wire [1:0]  event_segment;
    reg  [STAGES-1:0]   stage_valid;
    reg  [2*STAGES-1:0] stage_segment;
    reg  [9*STAGES-1:0] stage_pair;
    reg                 packed_first;

    // a pair waits at the packer for three free buffer entries unless it is dropped
    wire output_stop = buffer_full & event_valid & ~discarding;

    // The next segment may follow a raw one into the pipeline during its read-back. Its
    // flits must not write a history word that is still to be read back, and its first
    // flits must not reach the packer's copy of them before words 0 to 2 are read back.
    wire [6:0] write_word = stage_pair[8:2];
    wire overwrite_stop = readback_reading & stage_valid[0] & (stage_segment[1:0] != raw_segment)
                        & (write_word >= 7'd3) & ({1'b0, write_word} >= readback_next);
    wire first_stop = readback_reading & (readback_next < 8'd3) & event_valid & packed_first;

    wire pipeline_stop = output_stop | packer_stop | overwrite_stop | first_stop;

    assign s_ready = ~pipeline_stop;

    wire accept = s_valid & s_ready;

    // between segments the pipeline drains with empty slots
    wire advance = ~pipeline_stop & (accept | segment_boundary);

    // Every pipeline register moves only with advance, so they share one gated clock.
    // The gate stays open in reset, for the synchronous resets behind it. It is fed
    // from the free clock with the unit gate's enable folded in, rather than from the
    // unit's gated clock, so that its branch of the tree is no deeper than the others.
    wire pipeline_clk;

    cpe_clock_gate u_pipeline_gate (
        .clk_in      (free_clk),
        .enable      ((advance & clock_enable) | ~rst_n),
        .test_enable (test_enable),
        .clk_out     (pipeline_clk)
    );

    // pipeline of pairs
    reg [2*STAGES-1:0] stage_slot;
    reg [16*STAGES-1:0] stage_bytes;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            flit_count <= 11'd0;
            stage_valid <= {STAGES{1'b0}};
        end else begin
            if (accept) begin
                flit_count <= s_last ? 11'd0 : flit_index + 11'd1;
            end
            stage_valid <= {stage_valid[STAGES-2:0], accept};
        end
    end

    always @(posedge pipeline_clk) begin
        if (accept & s_first) begin
            page_slot <= s_slot;
        end
        stage_pair <= {stage_pair[9*STAGES-10:0], flit_index[8:0]};
        stage_segment <= {stage_segment[2*STAGES-3:0], flit_index[10:9]};
        stage_slot <= {stage_slot[2*STAGES-3:0], s_first ? s_slot : page_slot};
        stage_bytes <= {stage_bytes[16*STAGES-17:0], s_data};
    end

    // pairs 505 on never read history words 0 and 1; decided a stage early for timing
    reg read_guard;

    always @(posedge pipeline_clk) begin
        read_guard <= stage_pair[9*7 +: 9] >= 9'd505;
    end

    // words of the segment at the input already in the history, for the raw read-back,
    // which may read every word once a later segment writes
    reg [9:0] written_flits;
    reg [1:0] written_segment;

    always @(posedge pipeline_clk) begin
        if (!rst_n) begin
            written_flits <= 10'd0;
        end else if (stage_valid[0]) begin
            written_flits <= (stage_pair[8:0] == 9'd0) ? 10'd1 : written_flits + 10'd1;
        end
        if (stage_valid[0]) begin
            written_segment <= stage_segment[1:0];
        end
    end

    wire [7:0] written_words = (written_segment != raw_segment) ? 8'd128 : written_flits[9:2];

    // pair at the packer, for its copy of the first 12 flits
    reg [3:0] packed_flit;

    always @(posedge pipeline_clk) begin
        packed_first <= stage_pair[9*10 +: 9] < 9'd12;
        packed_flit <= stage_pair[9*10 +: 4];
    end

    // stage 0: history write
    wire [3:0]   history_read_enable;
    wire [23:0]  history_read_address;
    wire         readback_enable;
    wire [6:0]   readback_word;
    wire [255:0] history_data;

    cpe_history_window u_history (
        .clk             (clk),
        .write_enable    (advance & stage_valid[0]),
        .write_pair      (stage_pair[8:0]),
        .write_data      (stage_bytes[15:0]),
        .read_enable     (history_read_enable),
        .read_address    (history_read_address),
        .readback_enable (readback_enable),
        .readback_word   (readback_word),
        .read_data       (history_data)
    );

    // stages 5 to 8: hash, heads and links
    wire [9:0] low_head;
    wire       low_head_found;
    wire [9:0] high_head;
    wire       high_head_found;
    wire [9:0] low_link;
    wire       low_link_found;
    wire [9:0] high_link;
    wire       high_link_found;

    cpe_lz_heads #(.CANDIDATES(CANDIDATES)) u_heads (
        .clk             (clk),
        .pipeline_clk    (pipeline_clk),
        .advance         (advance),
        .hash_valid      (stage_valid[5]),
        .hash_pair       (stage_pair[9*5 +: 9]),
        .hash_bytes      ({stage_bytes[16*3 +: 8], stage_bytes[16*4 +: 16], stage_bytes[16*5 +: 16]}),
        .head_valid      (stage_valid[6]),
        .head_pair       (stage_pair[9*6 +: 9]),
        .link_valid      (stage_valid[7]),
        .link_pair       (stage_pair[9*7 +: 9]),
        .low_head        (low_head),
        .low_head_found  (low_head_found),
        .high_head       (high_head),
        .high_head_found (high_head_found),
        .low_link        (low_link),
        .low_link_found  (low_link_found),
        .high_link       (high_link),
        .high_link_found (high_link_found)
    );

    // stages 8 to 10: history reads, compares, selection
    wire        event_first;
    wire        event_last;
    wire [1:0]  event_slot;
    wire        event_closing;
    wire [15:0] event_closing_token;
    wire        event_low_literal;
    wire        event_high_literal;
    wire [15:0] event_bytes;
    wire        event_match;
    wire [15:0] event_match_token;

    // bytes 2s to 2s+16 of the pair in stage 9
    wire [135:0] compare_bytes = {stage_bytes[16*1 +: 8], stage_bytes[16*2 +: 16], stage_bytes[16*3 +: 16],
                                  stage_bytes[16*4 +: 16], stage_bytes[16*5 +: 16], stage_bytes[16*6 +: 16],
                                  stage_bytes[16*7 +: 16], stage_bytes[16*8 +: 16], stage_bytes[16*9 +: 16]};

    cpe_lz_matcher u_matcher (
        .clk                  (clk),
        .pipeline_clk         (pipeline_clk),
        .rst_n                (rst_n),
        .advance              (advance),
        .history_taken        (readback_enable),
        .test_enable          (test_enable),
        .read_valid           (stage_valid[8]),
        .read_pair            (stage_pair[9*8 +: 9]),
        .read_guard           (read_guard),
        .low_head             (low_head),
        .low_head_found       (low_head_found),
        .high_head            (high_head),
        .high_head_found      (high_head_found),
        .low_link             (low_link),
        .low_link_found       (low_link_found),
        .high_link            (high_link),
        .high_link_found      (high_link_found),
        .history_read_enable  (history_read_enable),
        .history_read_address (history_read_address),
        .compare_pair         (stage_pair[9*9 +: 9]),
        .history_data         (history_data),
        .compare_bytes        (compare_bytes),
        .select_valid         (stage_valid[10]),
        .select_pair          (stage_pair[9*10 +: 9]),
        .select_bytes         (stage_bytes[16*10 +: 16]),
        .select_segment       (stage_segment[2*10 +: 2]),
        .select_slot          (stage_slot[2*10 +: 2]),
        .event_valid          (event_valid),
        .event_first          (event_first),
        .event_last           (event_last),
        .event_segment        (event_segment),
        .event_slot           (event_slot),
        .event_closing        (event_closing),
        .event_closing_token  (event_closing_token),
        .event_low_literal    (event_low_literal),
        .event_high_literal   (event_high_literal),
        .event_bytes          (event_bytes),
        .event_match          (event_match),
        .event_match_token    (event_match_token)
    );

    // stage 11: packing and the output buffer
    wire [3:0]  write_pointer;
    wire        push;
    wire [63:0] push_data;
    wire        push_last;
    wire        patch;
    wire [2:0]  patch_entry;
    wire [2:0]  patch_lane;
    wire [7:0]  patch_value;
    wire        mark_last;
    wire        block;
    wire [2:0]  block_entry;
    wire        switch_raw;
    wire [3:0]  segment_start;
    wire        packer_busy;
    wire        buffer_busy;

    cpe_token_packer u_packer (
        .clk                 (clk),
        .pipeline_clk        (pipeline_clk),
        .rst_n               (rst_n),
        .advance             (advance),
        .event_valid         (event_valid),
        .event_first         (event_first),
        .event_last          (event_last),
        .event_segment       (event_segment),
        .event_slot          (event_slot),
        .event_closing       (event_closing),
        .event_closing_token (event_closing_token),
        .event_low_literal   (event_low_literal),
        .event_high_literal  (event_high_literal),
        .event_bytes         (event_bytes),
        .event_match         (event_match),
        .event_match_token   (event_match_token),
        .gr_valid            (gr_valid),
        .write_pointer       (write_pointer),
        .push                (push),
        .push_data           (push_data),
        .push_last           (push_last),
        .patch               (patch),
        .patch_entry         (patch_entry),
        .patch_lane          (patch_lane),
        .patch_value         (patch_value),
        .mark_last           (mark_last),
        .block               (block),
        .block_entry         (block_entry),
        .switch_raw          (switch_raw),
        .segment_start       (segment_start),
        .al_valid            (al_valid),
        .al_slot             (al_slot),
        .al_seg              (al_seg),
        .al_class            (al_class),
        .al_raw              (al_raw),
        .al_len              (al_len),
        .al_tokens           (al_tokens),
        .discarding          (discarding),
        .stop                (packer_stop),
        .busy                (packer_busy)
    );

    cpe_token_buffer u_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .push            (push),
        .push_data       (push_data),
        .push_last       (push_last),
        .patch           (patch),
        .patch_entry     (patch_entry),
        .patch_lane      (patch_lane),
        .patch_value     (patch_value),
        .mark_last       (mark_last),
        .block           (block),
        .block_entry     (block_entry),
        .switch_raw      (switch_raw),
        .segment_start   (segment_start),
        .write_pointer   (write_pointer),
        .full            (buffer_full),
        .test_enable     (test_enable),
        .first_load      (advance & event_valid & packed_first),
        .first_flit      (packed_flit),
        .first_data      (event_bytes),
        .written_words   (written_words),
        .history_copy_b  (history_data[255:128]),
        .history_free    (~history_read_enable[{1'b1, readback_word[0]}]),
        .readback_enable (readback_enable),
        .readback_word   (readback_word),
        .readback_reading (readback_reading),
        .readback_next   (readback_next),
        .cz_valid        (cz_valid),
        .cz_data         (cz_data),
        .cz_last         (cz_last),
        .cz_restart      (cz_restart),
        .cz_credit       (cz_credit),
        .busy            (buffer_busy)
    );

    // segment of the read-back
    always @(posedge pipeline_clk) begin
        if (switch_raw) begin
            raw_segment <= event_segment;
        end
    end

    assign busy = (|stage_valid) | packer_busy | buffer_busy;

endmodule
