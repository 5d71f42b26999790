// Unit testbench of cpe_decompressor: plays the top on dz_ and the transmitter on d_
`timescale 1ns / 1ps

module cpe_decompressor_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    always #0.625 clk = !clk;

    reg         page_start = 1'b0;
    reg  [5:0]  page_line = 6'd0;
    wire        ready_for_page;
    reg         dz_valid = 1'b0;
    reg  [63:0] dz_data = 64'd0;
    reg         dz_first = 1'b0;
    reg         dz_last = 1'b0;
    reg         dz_raw = 1'b0;
    reg  [10:0] dz_len = 11'd0;
    reg         dz_error = 1'b0;
    wire        dz_credit;
    wire        d_valid;
    reg         d_ready = 1'b0;
    wire [15:0] d_data;
    wire        page_done;
    wire [3:0]  page_status;
    wire        busy;

    cpe_decompressor dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .page_start     (page_start),
        .page_line      (page_line),
        .ready_for_page (ready_for_page),
        .dz_valid       (dz_valid),
        .dz_data        (dz_data),
        .dz_first       (dz_first),
        .dz_last        (dz_last),
        .dz_raw         (dz_raw),
        .dz_len         (dz_len),
        .dz_error       (dz_error),
        .dz_credit      (dz_credit),
        .d_valid        (d_valid),
        .d_ready        (d_ready),
        .d_data         (d_data),
        .page_done      (page_done),
        .page_status    (page_status),
        .busy           (busy)
    );

    // vectors
    localparam MAX_PAGES = 64;
    localparam MAX_WORDS = MAX_PAGES * 512;
    reg  [79:0] words [0:MAX_WORDS - 1];
    reg  [11:0] pages [0:MAX_PAGES - 1];
    reg  [15:0] expect_flits [0:MAX_PAGES * 2048 - 1];
    integer     page_count;
    integer     word_count;

    // modes: ready_percent and gap_percent set back-pressure and input gaps
    integer     seed;
    integer     ready_percent;
    integer     gap_percent;
    integer     start_delay;
    integer     serial;
    integer     late_start;
    integer     stream;
    reg [1023:0] case_dir;

    integer errors = 0;
    integer flits_seen = 0;
    integer pages_done = 0;
    integer words_sent = 0;
    integer credits = 8;
    integer pages_started = 0;
    integer cycle = 0;
    integer first_word_cycle [0:MAX_PAGES - 1];
    integer first_flit_cycle [0:MAX_PAGES - 1];
    integer done_cycle [0:MAX_PAGES - 1];
    integer page_gaps [0:MAX_PAGES - 1];
    integer page_of_word [0:MAX_WORDS - 1];

    integer file;
    integer status;
    integer index;
    integer segments;

    initial begin
        if (!$value$plusargs("dir=%s", case_dir)) begin
            $display("FAIL: no +dir");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("ready=%d", ready_percent))
            ready_percent = 100;
        if (!$value$plusargs("gap=%d", gap_percent))
            gap_percent = 0;
        if (!$value$plusargs("start_delay=%d", start_delay))
            start_delay = 0;
        if (!$value$plusargs("serial=%d", serial))
            serial = 0;
        if (!$value$plusargs("late_start=%d", late_start))
            late_start = 0;
        if (!$value$plusargs("stream=%d", stream))
            stream = 0;

        file = $fopen({case_dir, "/counts.txt"}, "r");
        if (file == 0) begin
            $display("FAIL: cannot open counts.txt");
            $finish;
        end
        status = $fscanf(file, "%d %d", page_count, word_count);
        $fclose(file);
        if (status != 2 || page_count > MAX_PAGES || word_count > MAX_WORDS) begin
            $display("FAIL: bad counts.txt");
            $finish;
        end
        $readmemh({case_dir, "/dz.hex"}, words, 0, word_count - 1);
        $readmemh({case_dir, "/pages.hex"}, pages, 0, page_count - 1);
        $readmemh({case_dir, "/expect.hex"}, expect_flits, 0, page_count * 2048 - 1);

        // page of each word, from four last flags per page
        segments = 0;
        for (index = 0; index < word_count; index = index + 1) begin
            page_of_word[index] = segments / 4;
            if (words[index][76])
                segments = segments + 1;
        end
        for (index = 0; index < page_count; index = index + 1) begin
            first_word_cycle[index] = -1;
            first_flit_cycle[index] = -1;
            page_gaps[index] = 0;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // reset
    initial begin
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
    end

    // top side: words against credits
    always @(posedge clk) begin
        if (rst_n) begin
            if (dz_credit)
                credits = credits + 1;
            if (credits > 8) begin
                $display("FAIL: more than 8 credits returned at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (words_sent < word_count && credits > 0 && ($unsigned($random(seed)) % 100) >= gap_percent
                && (!serial || page_of_word[words_sent] < pages_started)) begin
                {dz_error, dz_raw, dz_last, dz_first, dz_len, dz_data} <= words[words_sent][78:0];
                dz_valid <= 1'b1;
                if (first_word_cycle[page_of_word[words_sent]] < 0)
                    first_word_cycle[page_of_word[words_sent]] = cycle;
                words_sent = words_sent + 1;
                credits = credits - 1;
            end else begin
                dz_valid <= 1'b0;
                dz_data <= {$unsigned($random(seed)), $unsigned($random(seed))};
                dz_first <= $unsigned($random(seed));
                dz_last <= $unsigned($random(seed));
                dz_error <= $unsigned($random(seed));
            end
        end
    end

    // Page starts, in order, once the decompressor is ready. With late_start, a page starts in the
    // cycle that takes the previous page's last flit, so its record is pushed as the old one pops.
    integer wait_cycles = 0;
    integer accepted = 0;
    reg     start_now;
    always @(posedge clk) begin
        page_start <= 1'b0;
        if (rst_n && d_valid && d_ready)
            accepted = accepted + 1;
        if (rst_n && pages_started < page_count) begin
            if (late_start && pages_started > 0)
                start_now = ready_for_page && !page_start && accepted >= 2048 * pages_started - 1;
            else
                start_now = ready_for_page && !page_start && (!serial || pages_done == pages_started)
                            && wait_cycles >= start_delay;
            if (start_now) begin
                page_start <= 1'b1;
                page_line <= pages[pages_started][5:0];
                pages_started = pages_started + 1;
                wait_cycles = 0;
            end else if (ready_for_page) begin
                wait_cycles = wait_cycles + 1;
            end
        end
    end

    // The input buffer holds 6 words beside the two staged in the token decoder.
    always @(posedge clk) begin
        if (rst_n && dut.u_input.count > 6) begin
            $display("FAIL: input buffer overflow at cycle %0d", cycle);
            errors = errors + 1;
        end
    end

    // transmitter side
    always @(posedge clk) begin
        d_ready <= ($unsigned($random(seed)) % 100) < ready_percent;
    end

    // page_done comes the cycle after the page's last flit, which may also take the next page's first flit
    integer page_index;
    always @(posedge clk) begin
        if (rst_n && page_done) begin
            if (flits_seen != 2048 * (pages_done + 1)) begin
                $display("FAIL: page_done after %0d flits, page %0d", flits_seen, pages_done);
                errors = errors + 1;
            end
            if (page_status !== pages[pages_done][11:8]) begin
                $display("FAIL: page %0d status %0d expected %0d", pages_done, page_status, pages[pages_done][11:8]);
                errors = errors + 1;
            end
            done_cycle[pages_done] = cycle;
            pages_done = pages_done + 1;
        end
        // A cycle in which the transmitter takes a flit and none is offered, between a page's first flit
        // and its last, is a gap.
        if (rst_n && d_ready && !d_valid && (flits_seen % 2048) != 0)
            page_gaps[flits_seen / 2048] = page_gaps[flits_seen / 2048] + 1;
        if (rst_n && d_valid && d_ready) begin
            page_index = flits_seen / 2048;
            if (page_index >= page_count) begin
                $display("FAIL: flit beyond the last page at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                if (first_flit_cycle[page_index] < 0)
                    first_flit_cycle[page_index] = cycle;
                if (d_data !== expect_flits[flits_seen]) begin
                    if (errors < 20)
                        $display("FAIL: page %0d flit %0d (line %0d byte %0d) got %h expected %h",
                                 page_index, flits_seen % 2048, (flits_seen % 2048) / 32,
                                 2 * (flits_seen % 32), d_data, expect_flits[flits_seen]);
                    errors = errors + 1;
                end
            end
            flits_seen = flits_seen + 1;
        end
    end

    // end of run
    integer limit;
    initial begin
        limit = 0;
        wait (rst_n);
        while (pages_done < page_count && limit < page_count * 40000) begin
            @(posedge clk);
            limit = limit + 1;
        end
        repeat (50) @(posedge clk);
        if (pages_done < page_count) begin
            $display("FAIL: time-out with %0d of %0d pages done, %0d flits", pages_done, page_count, flits_seen);
            errors = errors + 1;
        end
        if (flits_seen != 2048 * page_count) begin
            $display("FAIL: %0d flits for %0d pages", flits_seen, page_count);
            errors = errors + 1;
        end
        if (busy) begin
            $display("FAIL: busy after the last page");
            errors = errors + 1;
        end
        if (credits != 8) begin
            $display("FAIL: %0d credits held at the end", credits);
            errors = errors + 1;
        end
        for (index = 0; index < page_count; index = index + 1) begin
            $display("page %0d: line %0d status %0d, first flit %0d cycles after its first word, done at %0d, %0d gaps",
                     index, pages[index][5:0], pages[index][11:8],
                     first_flit_cycle[index] - first_word_cycle[index], done_cycle[index], page_gaps[index]);
            if (stream && page_gaps[index] != 0) begin
                $display("FAIL: page %0d has %0d cycles without a flit after its first", index, page_gaps[index]);
                errors = errors + 1;
            end
        end
        $display("cycles %0d for %0d pages", cycle, page_count);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
