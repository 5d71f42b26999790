`timescale 1ns/1ps
// Unit bench of the slab allocator: grant latency, bump and cache order, spill and fill
// round trips through a small stack memory, exhaustion and waiting on a fill.
module cpe_allocator_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #0.625 clk = !clk;

    reg  [7:0]   al_valid = 8'd0;
    reg  [15:0]  al_slot = 16'd0;
    reg  [15:0]  al_seg = 16'd0;
    reg  [31:0]  al_class = 32'd0;
    reg  [7:0]   al_raw = 8'd0;
    reg  [87:0]  al_len = 88'd0;
    reg  [87:0]  al_tokens = 88'd0;
    wire [7:0]   gr_valid;
    wire [7:0]   gr_ok;
    wire         grant_valid;
    wire [2:0]   grant_lane;
    wire [1:0]   grant_slot;
    wire [1:0]   grant_seg;
    wire         grant_ok;
    wire [3:0]   grant_class;
    wire [19:0]  grant_index;
    wire         grant_raw;
    wire [10:0]  grant_len;
    wire [10:0]  grant_tokens;
    reg          free_valid = 1'b0;
    wire         free_ready;
    reg  [3:0]   free_class = 4'd0;
    reg  [19:0]  free_index = 20'd0;
    wire         sf_valid;
    reg          sf_ready = 1'b1;
    wire [34:0]  sf_address;
    reg          sf_resp_valid = 1'b0;
    reg  [255:0] sf_resp_data = 256'd0;
    reg          sf_resp_error = 1'b0;
    wire         ss_valid;
    reg          ss_ready = 1'b1;
    wire [34:0]  ss_address;
    wire [255:0] ss_data;
    reg          ss_resp_valid = 1'b0;
    reg          ss_resp_error = 1'b0;
    reg  [3:0]   view_class = 4'd3;
    wire [20:0]  view_free_count;
    wire [20:0]  view_bump;
    wire [20:0]  view_stack_depth;
    wire [19:0]  view_slot_count;
    reg  [319:0] slot_count = 320'd0;
    reg  [559:0] stack_base = 560'd0;
    reg  [15:0]  slot_count_written = 16'd0;

    cpe_allocator dut (
        .clk (clk), .rst_n (rst_n),
        .al_valid (al_valid), .al_slot (al_slot), .al_seg (al_seg), .al_class (al_class),
        .al_raw (al_raw), .al_len (al_len), .al_tokens (al_tokens),
        .gr_valid (gr_valid), .gr_ok (gr_ok),
        .grant_valid (grant_valid), .grant_lane (grant_lane), .grant_slot (grant_slot), .grant_seg (grant_seg),
        .grant_ok (grant_ok), .grant_class (grant_class), .grant_index (grant_index), .grant_raw (grant_raw),
        .grant_len (grant_len), .grant_tokens (grant_tokens),
        .free_valid (free_valid), .free_ready (free_ready), .free_class (free_class), .free_index (free_index),
        .sf_valid (sf_valid), .sf_ready (sf_ready), .sf_address (sf_address),
        .sf_resp_valid (sf_resp_valid), .sf_resp_data (sf_resp_data), .sf_resp_error (sf_resp_error),
        .ss_valid (ss_valid), .ss_ready (ss_ready), .ss_address (ss_address), .ss_data (ss_data),
        .ss_resp_valid (ss_resp_valid), .ss_resp_error (ss_resp_error),
        .view_class (view_class), .view_free_count (view_free_count), .view_bump (view_bump), .view_stack_depth (view_stack_depth), .view_slot_count (view_slot_count),
        .slot_count (slot_count), .slot_count_written (slot_count_written), .stack_base (stack_base)
    );

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Stack memory: 32-byte words addressed by address bits 39:5
    reg [255:0] stack_memory [0:63];
    always @(posedge clk) begin
        sf_resp_valid <= 1'b0;
        ss_resp_valid <= 1'b0;
        if (sf_valid && sf_ready) begin
            sf_resp_valid <= 1'b1;
            sf_resp_data <= stack_memory[sf_address[5:0]];
        end
        if (ss_valid && ss_ready) begin
            ss_resp_valid <= 1'b1;
            stack_memory[ss_address[5:0]] <= ss_data;
        end
    end

    task request(input [31:0] request_lane, input [31:0] class_minus_one);
        begin
            @(negedge clk);
            al_valid[request_lane] = 1'b1;
            al_class[4*request_lane +: 4] = class_minus_one;
            al_seg[2*request_lane +: 2] = 2'd1;
            al_len[11*request_lane +: 11] = 11'd100;
            @(negedge clk);
            al_valid = 8'd0;
        end
    endtask

    task expect_grant(input [31:0] grant_lane_number, input [31:0] expect_ok, input [31:0] expect_index, input [31:0] limit);
        integer waited;
        begin
            waited = 0;
            while (!gr_valid[grant_lane_number] && waited < limit) begin
                @(posedge clk);
                #0.01;
                waited = waited + 1;
            end
            if (!gr_valid[grant_lane_number]) begin
                $display("FAIL: lane %0d no grant limit %0d cycles", grant_lane_number, limit);
                errors = errors + 1;
            end else if (gr_ok[grant_lane_number] != expect_ok || (expect_ok && grant_index != expect_index)) begin
                $display("FAIL: lane %0d grant ok %0d index %0d, expected ok %0d index %0d",
                         grant_lane_number, gr_ok[grant_lane_number], grant_index, expect_ok, expect_index);
                errors = errors + 1;
            end
            @(posedge clk);
            #0.01;
        end
    endtask

    task set_count(input [31:0] class_minus_one, input [19:0] count);
        begin
            @(negedge clk);
            slot_count[20*class_minus_one +: 20] = count;
            slot_count_written = 16'd1 << class_minus_one;
            @(negedge clk);
            slot_count_written = 16'd0;
            repeat (3) @(posedge clk);
        end
    endtask

    task free_slot(input [31:0] class_minus_one, input [31:0] slot_index);
        begin
            @(negedge clk);
            free_valid = 1'b1;
            free_class = class_minus_one;
            free_index = slot_index;
            @(posedge clk);
            while (!free_ready) @(posedge clk);
            @(negedge clk);
            free_valid = 1'b0;
        end
    endtask

    integer index;
    integer start;

    initial begin
        slot_count[20*3 +: 20] = 20'd40;
        slot_count[20*5 +: 20] = 20'd2;
        stack_base[35*3 +: 35] = 35'd16;
        stack_base[35*5 +: 35] = 35'd32;
        repeat (4) @(posedge clk);
        rst_n = 1'b1;

        // the two counts reported written, as the register file does after a
        // SLOT_COUNT write
        @(posedge clk);
        @(negedge clk);
        slot_count_written = 16'h0008;
        @(negedge clk);
        slot_count_written = 16'h0020;
        @(negedge clk);
        slot_count_written = 16'h0000;
        @(posedge clk);

        // Uncontended: the request enters at the top's input register (cycle 2) and the
        // grant register (cycle 5) answers three edges later
        @(negedge clk);
        al_valid[2] = 1'b1;
        al_class[8 +: 4] = 4'd3;
        start = cycle;
        @(negedge clk);
        al_valid = 8'd0;
        @(posedge clk);
        #0.01;
        while (!gr_valid[2]) begin
            @(posedge clk);
            #0.01;
        end
        if (cycle - start != 3) begin
            $display("FAIL: grant after %0d edges, expected 3", cycle - start);
            errors = errors + 1;
        end
        if (grant_index != 0 || !gr_ok[2]) begin
            $display("FAIL: first grant index %0d ok %0d", grant_index, gr_ok[2]);
            errors = errors + 1;
        end

        // Bump order, then exhaustion of class 6 (index 5) after two grants
        request(1, 3);
        expect_grant(1, 1, 1, 10);
        request(4, 5);
        expect_grant(4, 1, 0, 10);
        request(4, 5);
        expect_grant(4, 1, 1, 10);
        request(4, 5);
        expect_grant(4, 0, 0, 10);

        // Frees go to the cache; 30 frees of class 4 (index 3) spill eight to the stack
        for (index = 100; index < 130; index = index + 1)
            free_slot(3, index);
        repeat (40) @(posedge clk);
        if (view_stack_depth != 21'd8) begin
            $display("FAIL: stack depth %0d after spill, expected 8", view_stack_depth);
            errors = errors + 1;
        end
        if (view_free_count != 21'd38 + 21'd30) begin
            $display("FAIL: free count %0d", view_free_count);
            errors = errors + 1;
        end

        // Grants now come from the cache: the head register held bump slot 2
        request(0, 3);
        expect_grant(0, 1, 2, 10);
        for (index = 0; index < 22; index = index + 1) begin
            request(0, 3);
            expect_grant(0, 1, 108 + index, 10);
        end
        // The cache fell below eight, so the stack refills it
        repeat (40) @(posedge clk);
        if (view_stack_depth != 21'd0) begin
            $display("FAIL: stack depth %0d after fill, expected 0", view_stack_depth);
            errors = errors + 1;
        end

        // Class 6 waits on a freed slot only while its free count is zero: it fails
        request(5, 5);
        expect_grant(5, 0, 0, 10);
        free_slot(5, 77);
        repeat (5) @(posedge clk);
        request(5, 5);
        expect_grant(5, 1, 77, 10);

        // SLOT_COUNT written after traffic: class 6 grows by a slot, is
        // exhausted again, stays so below its bump pointer, then grows again
        set_count(5, 3);
        request(5, 5);
        expect_grant(5, 1, 2, 10);
        request(5, 5);
        expect_grant(5, 0, 0, 10);
        set_count(5, 1);
        request(5, 5);
        expect_grant(5, 0, 0, 10);
        set_count(5, 4);
        request(5, 5);
        expect_grant(5, 1, 3, 10);

        if (errors == 0)
            $display("PASS cpe_allocator_tb");
        else
            $display("FAIL cpe_allocator_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20000;
        $display("FAIL cpe_allocator_tb: watchdog");
        $finish;
    end

endmodule
