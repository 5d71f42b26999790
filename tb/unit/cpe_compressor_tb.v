// Unit testbench of cpe_compressor against the model's vectors in tests/cases.
// Plusargs: +cases=DIR (default tests/cases), +stall=P (percent of cycles without an
// input flit), +credit_delay=N (largest credit return delay in cycles), +page_gap=N
// (idle cycles between pages), +gate (clock gated as in the lane), +reset_at=N (reset
// after N flits, then all pages again), +grant_delay=N (largest gr_valid delay), +seed=S,
// +staging=N (credits come back as the staging buffer returns them, a half row of two words
// at a time from N cycles after the half's last word), +line_rate (fail on a held flit
// unless its segment or the one before it is raw).
`timescale 1ns / 1ps

module cpe_compressor_tb;

    parameter CANDIDATES = 2;

    parameter PAGES = 14;
    localparam SEGMENTS = 4 * PAGES;
    localparam MAX_STORED = 16384;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #0.625 clk = ~clk;

    reg         s_valid;
    wire        s_ready;
    reg  [15:0] s_data;
    reg         s_first;
    reg         s_last;
    reg  [1:0]  s_slot;
    wire        al_valid;
    wire [1:0]  al_slot;
    wire [1:0]  al_seg;
    wire [3:0]  al_class;
    wire        al_raw;
    wire [10:0] al_len;
    wire [10:0] al_tokens;
    wire        cz_valid;
    wire [63:0] cz_data;
    wire        cz_last;
    wire        cz_restart;
    reg         cz_credit;
    reg         gr_valid;
    wire        busy;

    // the lane stops the compressor's clock when it is idle
    reg  gate = 1'b0;
    reg  gate_open = 1'b1;
    wire gate_enable = ~gate | busy | s_valid | cz_credit | al_valid | cz_valid | cz_restart | ~rst_n;
    wire dut_clk = clk & gate_open;

    always @(clk or gate_enable) begin
        if (!clk)
            gate_open <= gate_enable;
    end

    cpe_compressor #(.CANDIDATES(CANDIDATES)) dut (
        .clk         (dut_clk),
        .free_clk    (clk),
        .clock_enable (gate_open),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .s_valid     (s_valid),
        .s_ready     (s_ready),
        .s_data      (s_data),
        .s_first     (s_first),
        .s_last      (s_last),
        .s_slot      (s_slot),
        .al_valid    (al_valid),
        .al_slot     (al_slot),
        .al_seg      (al_seg),
        .al_class    (al_class),
        .al_raw      (al_raw),
        .al_len      (al_len),
        .al_tokens   (al_tokens),
        .cz_valid    (cz_valid),
        .cz_data     (cz_data),
        .cz_last     (cz_last),
        .cz_restart  (cz_restart),
        .cz_credit   (cz_credit),
        .gr_valid    (gr_valid),
        .gr_ok       (1'b0),
        .busy        (busy)
    );

    reg [63:0] pages [0:512*PAGES-1];
    reg [63:0] descriptors [0:SEGMENTS-1];
    reg [63:0] stored [0:MAX_STORED-1];

    reg [1023:0] cases;
    reg [1023:0] path;
    integer stall;
    reg     line_rate;
    integer credit_delay;
    integer staging;
    integer page_gap;
    integer grant_delay;
    integer reset_at;
    integer sent;
    integer seed;

    integer checks;
    integer failures;
    integer requests;

    // input driver
    integer flit;
    integer page;

    // Inputs change on the falling edge and s_ready, which comes from registers only, is
    // read there too, so the bench never races the compressor's gated clocks.
    reg taken;

    task drive_pages;
        begin
            page = 0;
            flit = 0;
            sent = 0;
            while (page < PAGES) begin
                @(negedge clk);
                if (($random(seed) & 32'h7FFF_FFFF) % 100 >= stall) begin
                    s_valid = 1'b1;
                    s_data = pages[512*page + flit/4][16*(flit%4) +: 16];
                    s_first = flit == 0;
                    s_last = flit == 2047;
                    s_slot = page % 4;
                    taken = s_ready;
                    @(posedge clk);
                    if (taken) begin
                        flit = flit + 1;
                        sent = sent + 1;
                        if (sent == reset_at) begin
                            // a reset in the middle of a page, then every page from the start
                            @(negedge clk);
                            s_valid = 1'b0;
                            rst_n = 1'b0;
                            repeat (8) @(negedge clk);
                            rst_n = 1'b1;
                            requests = 0;
                            page = 0;
                            flit = 0;
                        end else if (flit == 2048) begin
                            flit = 0;
                            page = page + 1;
                            @(negedge clk);
                            s_valid = 1'b0;
                            repeat (page_gap) @(negedge clk);
                        end
                    end
                end else begin
                    s_valid = 1'b0;
                end
            end
            @(negedge clk);
            s_valid = 1'b0;
        end
    endtask

    // Credits come back after a random delay, one per cycle at most. In the staging mode a
    // half row's credits leave once its second word, a segment's last word or a restart is in.
    integer    credit_due [0:255];
    integer    credit_head;
    integer    credit_tail;
    integer    now;
    integer    row_words;
    integer    row_credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_head = 0;
            credit_tail = 0;
            row_words = 0;
            cz_credit <= 1'b0;
            now <= 0;
        end else begin
            now <= now + 1;
            cz_credit <= 1'b0;
            if (credit_head != credit_tail && credit_due[credit_head % 256] <= now) begin
                cz_credit <= 1'b1;
                credit_head = credit_head + 1;
            end
            if (staging == 0 && cz_valid) begin
                credit_due[credit_tail % 256] = now + 1 + (($random(seed) & 32'h7FFF_FFFF) % credit_delay);
                credit_tail = credit_tail + 1;
            end
            if (staging != 0 && (cz_valid || cz_restart)) begin
                row_words = row_words + cz_valid;
                if (row_words == 2 || cz_last || cz_restart) begin
                    for (row_credit = 0; row_credit < row_words; row_credit = row_credit + 1) begin
                        credit_due[credit_tail % 256] = now + staging - 1;
                        credit_tail = credit_tail + 1;
                    end
                    row_words = 0;
                end
            end
        end
    end

    // stored words, dropped again at a restart
    integer segment;
    integer received;
    integer restarted;
    integer expected_first;
    integer expected_count;
    integer raw_cycles;
    reg [63:0] descriptor;

    always @(posedge clk) begin
        if (!rst_n) begin
            segment <= 0;
            received <= 0;
            restarted <= 0;
        end else begin
            if (cz_restart) begin
                received <= 0;
                restarted <= 1;
                if (!descriptors[segment][27]) begin
                    failures = failures + 1;
                    $display("FAIL segment %0d: restart of a segment that is not raw", segment);
                end
            end
            if (cz_valid) begin
                descriptor = descriptors[segment];
                expected_first = descriptor[47:32];
                expected_count = descriptor[63:48];
                if (descriptor[27] && !restarted) begin
                    // token words of a segment that goes raw are dropped by its restart
                    if (cz_last) begin
                        failures = failures + 1;
                        $display("FAIL segment %0d: raw segment ended without a restart", segment);
                        segment <= segment + 1;
                    end
                end else begin
                    checks = checks + 1;
                    if (received >= expected_count) begin
                        failures = failures + 1;
                        $display("FAIL segment %0d: word %0d past its %0d words", segment, received, expected_count);
                    end else if (cz_data !== stored[expected_first + received]) begin
                        failures = failures + 1;
                        $display("FAIL segment %0d word %0d: %016x, expected %016x", segment, received, cz_data,
                                 stored[expected_first + received]);
                    end
                    if (cz_last !== (received == expected_count - 1)) begin
                        failures = failures + 1;
                        $display("FAIL segment %0d word %0d: cz_last %b", segment, received, cz_last);
                    end
                    if (cz_last) begin
                        segment <= segment + 1;
                        received <= 0;
                        restarted <= 0;
                    end else begin
                        received <= received + 1;
                    end
                end
            end
        end
    end

    // grants answer each request after a random delay, and a request never comes unanswered
    integer grant_due;
    reg     granting;

    always @(posedge clk) begin
        if (!rst_n) begin
            granting <= 1'b0;
            gr_valid <= 1'b0;
        end else begin
            gr_valid <= 1'b0;
            if (al_valid) begin
                if (granting) begin
                    failures = failures + 1;
                    $display("FAIL request %0d sent before the last one was answered", requests);
                end
                granting <= 1'b1;
                grant_due <= now + (($random(seed) & 32'h7FFF_FFFF) % grant_delay);
            end else if (granting && now >= grant_due) begin
                gr_valid <= 1'b1;
                granting <= 1'b0;
            end
        end
    end

    // allocation requests in segment order
    always @(posedge clk) begin
        if (rst_n && al_valid) begin
            descriptor = descriptors[requests];
            checks = checks + 1;
            if (al_seg !== requests % 4 || al_slot !== (requests / 4) % 4 || al_raw !== descriptor[27]
                || al_class !== descriptor[26:22] - 1 || al_len !== descriptor[10:0]
                || al_tokens !== descriptor[21:11]) begin
                failures = failures + 1;
                $display("FAIL request %0d: slot %0d seg %0d class %0d raw %b len %0d tokens %0d, expected %016x",
                         requests, al_slot, al_seg, al_class, al_raw, al_len, al_tokens, descriptor);
            end
            requests = requests + 1;
        end
    end

    // cycles with a flit held back, and those next to no raw segment
    integer held_segment;
    integer line_misses;

    always @(posedge clk) begin
        if (rst_n && s_valid && !s_ready) begin
            raw_cycles = raw_cycles + 1;
            held_segment = 4 * page + flit / 512;
            if (!descriptors[held_segment][27] && (held_segment == 0 || !descriptors[held_segment - 1][27])) begin
                line_misses = line_misses + 1;
                if (line_rate && line_misses <= 5)
                    $display("FAIL segment %0d flit %0d held at cycle %0d", held_segment, flit % 512, now);
            end
        end
    end

    integer start_cycle;
    integer cycles;
    integer timeout;

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases";
        if (!$value$plusargs("stall=%d", stall))
            stall = 0;
        if (!$value$plusargs("credit_delay=%d", credit_delay))
            credit_delay = 1;
        if (!$value$plusargs("staging=%d", staging))
            staging = 0;
        line_rate = $test$plusargs("line_rate");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("page_gap=%d", page_gap))
            page_gap = 0;
        if (!$value$plusargs("reset_at=%d", reset_at))
            reset_at = 0;
        if (!$value$plusargs("grant_delay=%d", grant_delay))
            grant_delay = 8;
        gate = $test$plusargs("gate");
        timeout = 200000 + 1500 * credit_delay;
        $sformat(path, "%0s/pages.hex", cases);
        $readmemh(path, pages);
        $sformat(path, "%0s/segments_c%0d.hex", cases, CANDIDATES);
        $readmemh(path, descriptors);
        $sformat(path, "%0s/stored_c%0d.hex", cases, CANDIDATES);
        $readmemh(path, stored);
        if (^descriptors[SEGMENTS - 1] === 1'bx) begin
            $display("0 passed, 1 failed");
            $fatal(1, "vectors missing under %0s", cases);
        end

        checks = 0;
        failures = 0;
        requests = 0;
        raw_cycles = 0;
        line_misses = 0;
        s_valid = 1'b0;
        s_first = 1'b0;
        s_last = 1'b0;
        s_data = 16'd0;
        s_slot = 2'd0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;

        start_cycle = now;
        drive_pages;
        while (segment < SEGMENTS && now - start_cycle < timeout)
            @(posedge clk);
        cycles = now - start_cycle;
        repeat (8) @(posedge clk);
        while (busy && now - start_cycle < timeout + 2 * credit_delay)
            @(posedge clk);

        if (segment != SEGMENTS) begin
            failures = failures + 1;
            $display("FAIL: %0d of %0d segments came out", segment, SEGMENTS);
        end
        if (requests != SEGMENTS) begin
            failures = failures + 1;
            $display("FAIL: %0d of %0d allocation requests", requests, SEGMENTS);
        end
        if (busy) begin
            failures = failures + 1;
            $display("FAIL: busy after the last page");
        end
        if (line_rate && line_misses != 0) begin
            failures = failures + 1;
            $display("FAIL: %0d flits held next to no raw segment", line_misses);
        end
        $display("CANDIDATES %0d, stall %0d%%, credit delay %0d, staging %0d: %0d cycles for %0d pages, input held %0d cycles, %0d next to no raw segment",
                 CANDIDATES, stall, credit_delay, staging, cycles, PAGES, raw_cycles, line_misses);
        $display("%0d passed, %0d failed", checks - failures, failures);
        if (failures != 0)
            $fatal(1, "%0d checks failed", failures);
        $finish;
    end

endmodule

// Clock gate cell of the kit, as a latch and a gate, for this bench
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open = 1'b0;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            open <= ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
