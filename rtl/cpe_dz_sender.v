// Line sender of the decompressor.
// We walk the page in response order (faulting line, the rest of its segment, then the other three
// segments) and read each line from the window in 16-byte pairs once the window pipeline has marked it
// full. A line is released to the decoder when its last pair has been read. Once the decoder has stopped
// the page, the first line that is not full and everything after it go out as zeros.
module cpe_dz_sender (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         page_go,
    input  wire [3:0]   page_fault_line,
    output wire         page_room,

    input  wire         line_done,
    input  wire [3:0]   line_done_index,
    input  wire         stop_valid,
    input  wire         stop_corrupt,
    output reg  [15:0]  line_full,

    output reg          read_request,
    output wire [5:0]   read_pair,
    input  wire         read_grant,
    input  wire [127:0] read_data,

    output wire         d_valid,
    input  wire         d_ready,
    output wire [15:0]  d_data,
    output reg          page_done,
    output reg  [3:0]   page_status,
    output wire         active
);

    // Page records: entry 0 is the page being sent, the newest entry is the page being decoded.
    reg  [1:0]  record_count;
    reg  [3:0]  record_line_0;
    reg         record_stop_0;
    reg         record_corrupt_0;
    reg  [3:0]  record_line_1;
    reg         record_stop_1;
    reg         record_corrupt_1;

    // Read pointer, one 16-byte pair per read. Once every pair of the page being sent has been read,
    // the pointer moves on to the next page, so that its first pair waits in the buffers when the last
    // pair of the page before leaves.
    reg         reading;
    reg         read_ahead;
    reg  [1:0]  read_segment;
    reg  [3:0]  read_index;
    reg  [1:0]  read_pair_index;
    reg  [3:0]  read_line;
    reg         zero;
    reg         read_pending;

    // pair buffers; a zero pair carries no data
    reg          next_valid;
    reg          next_zero;
    reg  [127:0] next_data;
    reg          out_valid;
    reg          out_zero;
    reg  [127:0] out_data;
    reg  [2:0]   out_flit;
    reg  [7:0]   out_pairs;

    // Only a page that has not stopped takes a second record, so a page read ahead never follows one
    // that left stale full lines. Should the page read ahead stop, its zero fill waits for the page
    // before to end, which takes at most two pairs.
    wire [3:0]  read_fault_line = read_ahead ? record_line_1 : record_line_0;
    wire        read_begin = !reading && (read_ahead ? (record_count == 2'd2) : (record_count != 2'd0));
    wire        read_last = (read_segment == 2'd3) && (read_index == 4'd15) && (read_pair_index == 2'd3);

    wire        slot_free = reading && !next_valid && !read_request && !read_pending;
    wire        line_ready = line_full[read_line];
    wire        zero_fill = slot_free && (zero || (!line_ready && record_stop_0));
    wire        read_issue = slot_free && !zero && line_ready;
    wire        step = read_grant || zero_fill;
    wire        release_line = read_grant && (read_pair_index == 2'd3);

    wire        out_accept = out_valid && d_ready;
    wire        out_pair_end = out_accept && (out_flit == 3'd7);
    wire        out_load = next_valid && (!out_valid || out_pair_end);
    wire        page_end = out_pair_end && (out_pairs == 8'd255);

    assign read_pair = {read_line, read_pair_index};
    assign d_valid = out_valid;
    assign d_data = out_zero ? 16'd0 : out_data[{out_flit, 4'b0000} +: 16];
    assign page_room = (record_count == 2'd0) || (record_count == 2'd1 && !record_stop_0);
    assign active = (record_count != 2'd0) || page_done;

    // line order: in the faulting segment, line f first and then the others ascending
    wire [3:0]  index_after = read_index + 4'd1;
    wire        fault_segment = (read_segment == 2'd0);
    wire [3:0]  line_after = (fault_segment && (index_after <= read_fault_line)) ? read_index : index_after;

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_ahead <= 1'b0;
            read_request <= 1'b0;
            read_pending <= 1'b0;
            zero <= 1'b0;
        end else begin
            read_pending <= read_grant;
            if (read_issue)
                read_request <= 1'b1;
            else if (read_grant)
                read_request <= 1'b0;

            // The page being sent leaves the records at its end, and a page read ahead takes its place.
            if (page_end)
                read_ahead <= 1'b0;
            else if (step && read_last)
                read_ahead <= 1'b1;

            if (read_begin) begin
                reading <= 1'b1;
                zero <= 1'b0;
            end else if (step) begin
                if (zero_fill)
                    zero <= 1'b1;
                if (read_last)
                    reading <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_begin) begin
            read_segment <= 2'd0;
            read_index <= 4'd0;
            read_pair_index <= 2'd0;
            read_line <= read_fault_line;
        end else if (step) begin
            read_pair_index <= read_pair_index + 2'd1;
            if (read_pair_index == 2'd3) begin
                read_index <= index_after;
                if (read_index == 4'd15) begin
                    read_segment <= read_segment + 2'd1;
                    read_line <= 4'd0;
                end else begin
                    read_line <= line_after;
                end
            end
        end
    end

    // pair buffers and flits
    always @(posedge clk) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            out_valid <= 1'b0;
            out_pairs <= 8'd0;
        end else begin
            if (read_pending || zero_fill)
                next_valid <= 1'b1;
            else if (out_load)
                next_valid <= 1'b0;

            if (out_load)
                out_valid <= 1'b1;
            else if (out_pair_end)
                out_valid <= 1'b0;

            if (out_pair_end)
                out_pairs <= out_pairs + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (read_pending)
            next_data <= read_data;
        if (read_pending || zero_fill)
            next_zero <= zero_fill;

        if (out_load) begin
            out_data <= next_data;
            out_zero <= next_zero;
            out_flit <= 3'd0;
        end else if (out_accept) begin
            out_flit <= out_flit + 3'd1;
        end
    end

    // page records; a stop belongs to the newest record, the page being decoded
    always @(posedge clk) begin
        if (!rst_n) begin
            record_count <= 2'd0;
            page_done <= 1'b0;
            page_status <= 4'd0;
        end else begin
            page_done <= page_end;
            if (page_end)
                page_status <= !record_stop_0 ? 4'd0 : (record_corrupt_0 ? 4'd7 : 4'd5);
            record_count <= record_count + {1'b0, page_go} - {1'b0, page_end};
        end
    end

    always @(posedge clk) begin
        if (page_end && record_count == 2'd2) begin
            record_line_0 <= record_line_1;
            record_stop_0 <= record_stop_1 || stop_valid;
            record_corrupt_0 <= record_stop_1 ? record_corrupt_1 : stop_corrupt;
        end else if (page_go && (record_count == 2'd0 || page_end)) begin
            record_line_0 <= page_fault_line;
            record_stop_0 <= 1'b0;
        end else if (stop_valid && record_count == 2'd1) begin
            record_stop_0 <= 1'b1;
            record_corrupt_0 <= stop_corrupt;
        end

        if (page_go && record_count == 2'd1 && !page_end) begin
            record_line_1 <= page_fault_line;
            record_stop_1 <= 1'b0;
        end else if (stop_valid && record_count == 2'd2) begin
            record_stop_1 <= 1'b1;
            record_corrupt_1 <= stop_corrupt;
        end
    end

    // window lines holding data not yet read out
    always @(posedge clk) begin
        if (!rst_n) begin
            line_full <= 16'd0;
        end else if (page_end && record_stop_0) begin
            line_full <= 16'd0;
        end else begin
            if (release_line)
                line_full[read_line] <= 1'b0;
            if (line_done)
                line_full[line_done_index] <= 1'b1;
        end
    end

endmodule
