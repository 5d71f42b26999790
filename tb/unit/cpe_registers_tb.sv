// Unit testbench: register port and register file through the four-phase
// handshake, with reg_clk asynchronous to core_clk and each reset alone.
`timescale 1ns/1ps
module cpe_registers_tb;

    reg core_clk = 1'b0;
    reg reg_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;

    always #0.625 core_clk = ~core_clk;

    initial begin
        #3.3;
        forever #10 reg_clk = ~reg_clk;
    end

    integer errors = 0;

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            $display("FAIL at %0t: %0s", $time, what);
        end
    endtask

    // Reset synchronizers as at the top
    wire rst_n;
    wire register_rst_n;

    cpe_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .rst_out_n (rst_n)
    );

    cpe_reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_in_n  (reg_rst_n),
        .rst_out_n (register_rst_n)
    );

    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        access_valid;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    cpe_reg_port u_reg_port (
        .reg_clk        (reg_clk),
        .reg_rst_n      (register_rst_n),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .clk            (core_clk),
        .rst_n          (rst_n),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata)
    );

    // Status and event inputs
    reg          ready = 1'b0;
    reg          clearing = 1'b0;
    reg          tracker_idle = 1'b1;
    reg          datapath_idle = 1'b1;
    reg  [7:0]   link_up = 8'h00;
    reg  [7:0]   link_fault = 8'h00;
    reg  [335:0] free_count;
    reg  [335:0] bump;
    reg  [335:0] stack_depth;
    reg          write_error = 1'b0;
    reg          read_error = 1'b0;
    reg          evict_ok = 1'b0;
    reg          fault_ok = 1'b0;
    reg          discard_ok = 1'b0;
    reg          failure = 1'b0;

    wire         enable;
    wire [34:0]  map_base;
    wire [20:0]  map_entries;
    wire [543:0] slot_base;
    wire [319:0] slot_count;
    wire [15:0]  slot_count_written;
    wire [559:0] stack_base;

    // Allocator model: figures of the viewed class, registered once
    wire [3:0]  view_class;
    reg  [20:0] view_free_count;
    reg  [20:0] view_bump;
    reg  [20:0] view_stack_depth;
    reg  [19:0] view_slot_count;

    always @(posedge core_clk) begin
        view_free_count  <= free_count[21 * view_class +: 21];
        view_bump        <= bump[21 * view_class +: 21];
        view_stack_depth <= stack_depth[21 * view_class +: 21];
        view_slot_count  <= slot_count[20 * view_class +: 20];
    end

    cpe_registers dut (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .access_valid   (access_valid),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .enable         (enable),
        .map_base       (map_base),
        .map_entries    (map_entries),
        .slot_base      (slot_base),
        .slot_count     (slot_count),
        .slot_count_written (slot_count_written),
        .stack_base     (stack_base),
        .ready          (ready),
        .clearing       (clearing),
        .tracker_idle   (tracker_idle),
        .datapath_idle  (datapath_idle),
        .link_up        (link_up),
        .link_fault     (link_fault),
        .view_class       (view_class),
        .view_free_count  (view_free_count),
        .view_bump        (view_bump),
        .view_stack_depth (view_stack_depth),
        .view_slot_count  (view_slot_count),
        .write_error    (write_error),
        .read_error     (read_error),
        .evict_ok       (evict_ok),
        .fault_ok       (fault_ok),
        .discard_ok     (discard_ok),
        .failure        (failure)
    );

    // SLOT_COUNT write reports: a count changes only after its report or a
    // reset, and no report comes while ENABLE is 1
    reg  [15:0]  count_written_q = 16'd0;
    reg  [319:0] slot_count_q = 320'd0;
    reg          reset_q = 1'b1;
    reg  [15:0]  counts_reported = 16'd0;

    always @(posedge core_clk) begin : count_reports
        integer k;

        for (k = 0; k < 16; k = k + 1) begin
            if ((slot_count[20 * k +: 20] !== slot_count_q[20 * k +: 20]) && !count_written_q[k] && !reset_q) begin
                fail("count changed without its report");
            end
        end
        if ((slot_count_written != 16'd0) && enable) begin
            fail("count reported while enabled");
        end
        counts_reported <= counts_reported | slot_count_written;
        count_written_q <= slot_count_written;
        slot_count_q    <= slot_count;
        reset_q         <= !rst_n;
    end

    integer c;

    initial begin
        for (c = 0; c < 16; c = c + 1) begin
            free_count[21 * c +: 21]  = 21'h100000 + c;
            bump[21 * c +: 21]        = 21'h000200 + c;
            stack_depth[21 * c +: 21] = 21'h000008 * c;
        end
    end

    // Host: inputs change after the rising edge, data sampled on the rising edge
    reg [31:0] read_value;
    integer    wait_cycles;

    task host_access(input write, input [11:0] address, input [31:0] data);
        begin
            @(posedge reg_clk);
            #1;
            reg_req   = 1'b1;
            reg_we    = write;
            reg_addr  = address;
            reg_wdata = data;
            wait_cycles = 0;
            @(posedge reg_clk);
            while (!reg_ack && (wait_cycles < 200)) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!reg_ack) begin
                fail("no acknowledge");
            end
            read_value = reg_rdata;
            #1;
            reg_req   = 1'b0;
            reg_we    = 1'b0;
            reg_addr  = 12'hFFF;
            reg_wdata = 32'hFFFFFFFF;
            @(posedge reg_clk);
            while (reg_ack && (wait_cycles < 400)) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            if (reg_ack) begin
                fail("acknowledge stuck");
            end
        end
    endtask

    task write_register(input [11:0] address, input [31:0] data);
        begin
            host_access(1'b1, address, data);
        end
    endtask

    task check_register(input [11:0] address, input [31:0] expected);
        begin
            host_access(1'b0, address, 32'd0);
            if (read_value !== expected) begin
                $display("  address %h read %h expect %h", address, read_value, expected);
                fail("read value");
            end
        end
    endtask

    // Count pulses in the core domain
    task pulse_events(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(posedge core_clk);
                #0.1;
                evict_ok    = 1'b1;
                fault_ok    = (n % 2) == 0;
                discard_ok  = (n % 3) == 0;
                failure     = (n % 5) == 0;
                write_error = 1'b1;
                read_error  = (n % 2) == 1;
                @(posedge core_clk);
                #0.1;
                evict_ok    = 1'b0;
                fault_ok    = 1'b0;
                discard_ok  = 1'b0;
                failure     = 1'b0;
                write_error = 1'b0;
                read_error  = 1'b0;
            end
        end
    endtask

    integer k;
    reg [11:0] class_address;
    reg [33:0] expect_slot_base;
    reg [34:0] expect_stack_base;

    initial begin
        #50;
        core_rst_n = 1'b1;
        #30;
        reg_rst_n = 1'b1;

        // Reset values and identification
        check_register(12'h000, 32'h43504501);
        check_register(12'h004, 32'd0);
        check_register(12'h008, 32'h4);
        check_register(12'h00C, 32'd0);
        check_register(12'h010, 32'd0);
        check_register(12'h018, 32'd0);
        check_register(12'h020, 32'd0);
        check_register(12'h100, 32'd0);

        // Map and class registers while disabled; low address bits ignored
        write_register(12'h010, 32'hFFFFFFFF);
        check_register(12'h010, 32'hFFFFFFE0);
        write_register(12'h015, 32'h000001A5);
        check_register(12'h014, 32'h000000A5);
        write_register(12'h018, 32'hFFFFFFFF);
        check_register(12'h018, 32'h001FFFFF);
        if (map_base !== {8'hA5, 27'h7FFFFFF}) begin
            fail("map_base output");
        end
        for (k = 1; k <= 16; k = k + 1) begin
            class_address = 12'h100 + 12'h20 * (k - 1);
            write_register(class_address + 12'h00, 32'hFFFFFFC0 ^ (k << 8));
            write_register(class_address + 12'h04, k);
            write_register(class_address + 12'h08, 32'hFFF00000 | k);
            write_register(class_address + 12'h0C, 32'h12345660 + (k << 5));
            write_register(class_address + 12'h10, 8'h80 + k);
            write_register(class_address + 12'h14, 32'hFFFFFFFF);
        end
        for (k = 1; k <= 16; k = k + 1) begin
            class_address = 12'h100 + 12'h20 * (k - 1);
            check_register(class_address + 12'h00, 32'hFFFFFFC0 ^ (k << 8));
            check_register(class_address + 12'h04, k);
            check_register(class_address + 12'h08, k);
            check_register(class_address + 12'h0C, 32'h12345660 + (k << 5));
            check_register(class_address + 12'h10, 8'h80 + k);
            check_register(class_address + 12'h14, 32'h100000 + k - 1);
            check_register(class_address + 12'h18, 32'h000200 + k - 1);
            check_register(class_address + 12'h1C, 32'h8 * (k - 1));
            expect_slot_base  = {k[7:0], 26'h3FFFFFF};
            expect_slot_base  = expect_slot_base ^ (k << 2);
            expect_stack_base = {8'h80 + k[7:0], 27'h091A2B3};
            expect_stack_base = expect_stack_base + k;
            if ((slot_base[34 * (k - 1) +: 34] !== expect_slot_base) ||
                (slot_count[20 * (k - 1) +: 20] !== k) ||
                (stack_base[35 * (k - 1) +: 35] !== expect_stack_base)) begin
                fail("class outputs");
            end
        end

        // Map and unlisted addresses leave the class fields alone
        write_register(12'h010, 32'hFFFFFFFF);
        write_register(12'h01C, 32'h12345678);
        write_register(12'h300, 32'h12345678);
        write_register(12'h3F0, 32'h12345678);
        check_register(12'h110, 8'h81);
        check_register(12'h2F0, 8'h90);
        check_register(12'h100, 32'hFFFFFFC0 ^ (1 << 8));
        check_register(12'h108, 1);

        // Unlisted addresses
        check_register(12'h01C, 32'd0);
        check_register(12'h034, 32'd0);
        check_register(12'h300, 32'd0);
        check_register(12'hFFC, 32'd0);

        // Enable: map and class registers ignore writes
        write_register(12'h004, 32'hFFFFFFFF);
        check_register(12'h004, 32'd1);
        if (!enable) begin
            fail("enable output");
        end
        write_register(12'h010, 32'd0);
        write_register(12'h014, 32'd0);
        write_register(12'h018, 32'd0);
        write_register(12'h100, 32'd0);
        write_register(12'h108, 32'd0);
        write_register(12'h2F0, 32'd0);
        check_register(12'h010, 32'hFFFFFFE0);
        check_register(12'h014, 32'h000000A5);
        check_register(12'h018, 32'h001FFFFF);
        check_register(12'h108, 32'd1);
        check_register(12'h2F0, 32'h90);
        write_register(12'h004, 32'd0);
        check_register(12'h004, 32'd0);

        // Status inputs
        ready = 1'b1;
        clearing = 1'b1;
        tracker_idle = 1'b1;
        datapath_idle = 1'b0;
        link_up = 8'hA5;
        link_fault = 8'h3C;
        check_register(12'h008, 32'h3);
        datapath_idle = 1'b1;
        check_register(12'h008, 32'h7);
        tracker_idle = 1'b0;
        check_register(12'h008, 32'h3);
        check_register(12'h00C, 32'h3CA5);

        // Counters; both error sources in one cycle count twice
        pulse_events(30);
        check_register(12'h020, 32'd45);
        check_register(12'h024, 32'd30);
        check_register(12'h028, 32'd15);
        check_register(12'h02C, 32'd10);
        check_register(12'h030, 32'd6);

        // reg_rst_n alone in the middle of a read: the port forgets it and
        // serves the next access from its first cycle
        @(posedge reg_clk);
        #1;
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = 12'h000;
        @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (3) @(posedge reg_clk);
        #1;
        if (reg_ack !== 1'b0) begin
            fail("ack during reg reset");
        end
        reg_rst_n = 1'b1;
        check_register(12'h000, 32'h43504501);

        // A write passed to the core side before reg_rst_n still takes effect
        @(posedge reg_clk);
        #1;
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = 12'h018;
        reg_wdata = 32'h00000123;
        wait (u_reg_port.request_taken === 1'b1);
        @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        repeat (3) @(posedge reg_clk);
        #1;
        reg_rst_n = 1'b1;
        check_register(12'h018, 32'h123);

        // core_rst_n alone during an access: acknowledged after the reset
        @(posedge reg_clk);
        #1;
        core_rst_n = 1'b0;
        reg_req   = 1'b1;
        reg_we    = 1'b0;
        reg_addr  = 12'h018;
        repeat (6) @(posedge reg_clk);
        if (reg_ack !== 1'b0) begin
            fail("ack while the core is in reset");
        end
        #1;
        core_rst_n = 1'b1;
        wait_cycles = 0;
        while (!reg_ack && (wait_cycles < 50)) begin
            @(posedge reg_clk);
            wait_cycles = wait_cycles + 1;
        end
        if (!reg_ack || (reg_rdata !== 32'd0)) begin
            fail("access after core reset");
        end
        #1;
        reg_req = 1'b0;
        wait (!reg_ack);
        check_register(12'h024, 32'd0);
        check_register(12'h000, 32'h43504501);

        if (counts_reported !== 16'hFFFF) begin
            fail("a class's count write was not reported");
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        fail("watchdog");
        $finish;
    end

endmodule
