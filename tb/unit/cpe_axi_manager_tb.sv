// Unit testbench: AXI manager with all six clients always asking. Checks
// the idle port through reset, write data in address order, response routing
// by ID, one error count per failed burst, and that no client waits long.
`timescale 1ns/1ps
module cpe_axi_manager_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    integer seed = 7;
    integer cycle = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task fail(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("FAIL cycle %0d: %0s", cycle, what);
            end
        end
    endtask

    // Clients
    reg          sw_valid;
    wire         sw_ready;
    reg  [2:0]   sw_lane;
    reg  [33:0]  sw_address;
    reg          wbeat_valid;
    wire         wbeat_ready;
    reg  [255:0] wbeat_data;
    reg          wbeat_last;
    wire         swb_valid;
    wire [2:0]   swb_lane;
    wire         swb_error;
    reg          mw_valid;
    wire         mw_ready;
    reg  [34:0]  mw_address;
    reg  [255:0] mw_data;
    wire         mw_resp_valid;
    wire         mw_resp_error;
    reg          ss_valid;
    wire         ss_ready;
    reg  [34:0]  ss_address;
    reg  [255:0] ss_data;
    wire         ss_resp_valid;
    wire         ss_resp_error;
    reg          sr_valid;
    wire         sr_ready;
    reg  [2:0]   sr_lane;
    reg  [33:0]  sr_address;
    wire         srd_valid;
    wire [2:0]   srd_lane;
    wire         srd_error;
    reg          mr_valid;
    wire         mr_ready;
    reg  [34:0]  mr_address;
    wire         mr_resp_valid;
    wire         mr_resp_error;
    reg          sf_valid;
    wire         sf_ready;
    reg  [34:0]  sf_address;
    wire         sf_resp_valid;
    wire         sf_resp_error;
    wire [255:0] read_data;
    wire         write_error;
    wire         read_error;
    wire         idle;

    // AXI
    wire [5:0]   awid;
    wire [39:0]  awaddr;
    wire [7:0]   awlen;
    wire         awvalid;
    reg          awready;
    wire [255:0] wdata;
    wire         wlast;
    wire         wvalid;
    reg          wready;
    reg  [5:0]   bid;
    reg  [1:0]   bresp;
    reg          bvalid;
    wire         bready;
    wire [5:0]   arid;
    wire [39:0]  araddr;
    wire [7:0]   arlen;
    wire         arvalid;
    reg          arready;
    reg  [5:0]   rid;
    reg  [255:0] rdata;
    reg  [1:0]   rresp;
    reg          rlast;
    reg          rvalid;
    wire         rready;

    cpe_axi_manager dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (1'b0),
        .sw_valid      (sw_valid),
        .sw_ready      (sw_ready),
        .sw_lane       (sw_lane),
        .sw_address    (sw_address),
        .wbeat_valid   (wbeat_valid),
        .wbeat_ready   (wbeat_ready),
        .wbeat_data    (wbeat_data),
        .wbeat_last    (wbeat_last),
        .swb_valid     (swb_valid),
        .swb_lane      (swb_lane),
        .swb_error     (swb_error),
        .mw_valid      (mw_valid),
        .mw_ready      (mw_ready),
        .mw_address    (mw_address),
        .mw_data       (mw_data),
        .mw_resp_valid (mw_resp_valid),
        .mw_resp_error (mw_resp_error),
        .ss_valid      (ss_valid),
        .ss_ready      (ss_ready),
        .ss_address    (ss_address),
        .ss_data       (ss_data),
        .ss_resp_valid (ss_resp_valid),
        .ss_resp_error (ss_resp_error),
        .sr_valid      (sr_valid),
        .sr_ready      (sr_ready),
        .sr_lane       (sr_lane),
        .sr_address    (sr_address),
        .srd_valid     (srd_valid),
        .srd_lane      (srd_lane),
        .srd_error     (srd_error),
        .mr_valid      (mr_valid),
        .mr_ready      (mr_ready),
        .mr_address    (mr_address),
        .mr_resp_valid (mr_resp_valid),
        .mr_resp_error (mr_resp_error),
        .sf_valid      (sf_valid),
        .sf_ready      (sf_ready),
        .sf_address    (sf_address),
        .sf_resp_valid (sf_resp_valid),
        .sf_resp_error (sf_resp_error),
        .read_data     (read_data),
        .write_error   (write_error),
        .read_error    (read_error),
        .idle          (idle),
        .m_axi_awid    (awid),
        .m_axi_awaddr  (awaddr),
        .m_axi_awlen   (awlen),
        .m_axi_awsize  (),
        .m_axi_awburst (),
        .m_axi_awlock  (),
        .m_axi_awcache (),
        .m_axi_awprot  (),
        .m_axi_awqos   (),
        .m_axi_awvalid (awvalid),
        .m_axi_awready (awready),
        .m_axi_wdata   (wdata),
        .m_axi_wstrb   (),
        .m_axi_wlast   (wlast),
        .m_axi_wvalid  (wvalid),
        .m_axi_wready  (wready),
        .m_axi_bid     (bid),
        .m_axi_bresp   (bresp),
        .m_axi_bvalid  (bvalid),
        .m_axi_bready  (bready),
        .m_axi_arid    (arid),
        .m_axi_araddr  (araddr),
        .m_axi_arlen   (arlen),
        .m_axi_arsize  (),
        .m_axi_arburst (),
        .m_axi_arlock  (),
        .m_axi_arcache (),
        .m_axi_arprot  (),
        .m_axi_arqos   (),
        .m_axi_arvalid (arvalid),
        .m_axi_arready (arready),
        .m_axi_rid     (rid),
        .m_axi_rdata   (rdata),
        .m_axi_rresp   (rresp),
        .m_axi_rlast   (rlast),
        .m_axi_rvalid  (rvalid),
        .m_axi_rready  (rready)
    );

    // Write clients. Each request carries a serial number in its address and
    // data; the staging client sends its two beats once granted.
    integer sw_serial;
    integer mw_serial;
    integer ss_serial;
    integer beats_to_send;
    integer beat_number;
    integer sw_granted_serial [0:1023];
    integer sw_granted_head;
    integer sw_granted_tail;
    integer wait_sw;
    integer wait_mw;
    integer wait_ss;
    integer wait_sr;
    integer wait_mr;
    integer wait_sf;
    integer longest_wait;
    reg [31:0] beat_word;
    reg [31:0] map_word;
    reg [31:0] spill_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            sw_valid <= 1'b0;
            mw_valid <= 1'b0;
            ss_valid <= 1'b0;
            wbeat_valid <= 1'b0;
            sw_serial = 0;
            mw_serial = 0;
            ss_serial = 0;
            beats_to_send = 0;
            beat_number = 0;
            sw_granted_head = 0;
            sw_granted_tail = 0;
            wait_sw = 0;
            wait_mw = 0;
            wait_ss = 0;
            longest_wait = 0;
        end else begin
            if (sw_valid && sw_ready) begin
                sw_granted_serial[sw_granted_tail % 1024] = sw_serial;
                sw_granted_tail = sw_granted_tail + 1;
                beats_to_send = beats_to_send + 2;
                sw_serial = sw_serial + 1;
                wait_sw = 0;
            end else if (sw_valid) begin
                wait_sw = wait_sw + 1;
            end
            if (mw_valid && mw_ready) begin
                mw_serial = mw_serial + 1;
                wait_mw = 0;
            end else if (mw_valid) begin
                wait_mw = wait_mw + 1;
            end
            if (ss_valid && ss_ready) begin
                ss_serial = ss_serial + 1;
                wait_ss = 0;
            end else if (ss_valid) begin
                wait_ss = wait_ss + 1;
            end
            if (wbeat_valid && wbeat_ready) begin
                beats_to_send = beats_to_send - 1;
                if (beat_number == 1) begin
                    sw_granted_head = sw_granted_head + 1;
                end
                beat_number = 1 - beat_number;
            end
            if (wait_sw > longest_wait) longest_wait = wait_sw;
            if (wait_mw > longest_wait) longest_wait = wait_mw;
            if (wait_ss > longest_wait) longest_wait = wait_ss;

            sw_valid   <= 1'b1;
            sw_lane    <= sw_serial % 8;
            sw_address <= {8'h01, 10'd0, sw_serial[15:0]};
            mw_valid   <= 1'b1;
            mw_address <= {8'h02, 11'd0, mw_serial[15:0]};
            map_word    = 32'h20000000 + mw_serial;
            mw_data    <= {8{map_word}};
            ss_valid   <= 1'b1;
            ss_address <= {8'h03, 11'd0, ss_serial[15:0]};
            spill_word  = 32'h30000000 + ss_serial;
            ss_data    <= {8{spill_word}};

            wbeat_valid <= (beats_to_send > 0) && (($unsigned($random(seed)) % 4) != 0);
            beat_word    = 32'h10000000 + sw_granted_serial[sw_granted_head % 1024] * 2 + beat_number;
            wbeat_data  <= {8{beat_word}};
            wbeat_last  <= beat_number == 1;
        end
    end

    // Read clients
    integer sr_serial;
    integer mr_serial;
    integer sf_serial;

    always @(posedge clk) begin
        if (!rst_n) begin
            sr_valid <= 1'b0;
            mr_valid <= 1'b0;
            sf_valid <= 1'b0;
            sr_serial = 0;
            mr_serial = 0;
            sf_serial = 0;
            wait_sr = 0;
            wait_mr = 0;
            wait_sf = 0;
        end else begin
            if (sr_valid && sr_ready) begin
                sr_serial = sr_serial + 1;
                wait_sr = 0;
            end else if (sr_valid) begin
                wait_sr = wait_sr + 1;
            end
            if (mr_valid && mr_ready) begin
                mr_serial = mr_serial + 1;
                wait_mr = 0;
            end else if (mr_valid) begin
                wait_mr = wait_mr + 1;
            end
            if (sf_valid && sf_ready) begin
                sf_serial = sf_serial + 1;
                wait_sf = 0;
            end else if (sf_valid) begin
                wait_sf = wait_sf + 1;
            end
            if (wait_sr > longest_wait) longest_wait = wait_sr;
            if (wait_mr > longest_wait) longest_wait = wait_mr;
            if (wait_sf > longest_wait) longest_wait = wait_sf;
            sr_valid   <= 1'b1;
            sr_lane    <= sr_serial % 8;
            sr_address <= {8'h04, 10'd0, sr_serial[15:0]};
            mr_valid   <= 1'b1;
            mr_address <= {8'h05, 11'd0, mr_serial[15:0]};
            sf_valid   <= 1'b1;
            sf_address <= {8'h06, 11'd0, sf_serial[15:0]};
        end
    end

    // Fabric: random ready; W checked against the AW order; responses in order
    // per ID with random delay; a burst fails when its serial is a multiple of 13
    reg [5:0]  aw_id_queue    [0:1023];
    reg [39:0] aw_addr_queue  [0:1023];
    reg [7:0]  aw_len_queue   [0:1023];
    integer aw_head;
    integer aw_tail;
    integer w_beat;
    reg [31:0] w_data_queue [0:1023];
    reg        w_last_queue [0:1023];
    integer w_head;
    integer w_tail;
    reg [5:0]  b_id_queue   [0:1023];
    reg [1:0]  b_resp_queue [0:1023];
    integer    b_time_queue [0:1023];
    integer b_head;
    integer b_tail;
    reg [5:0]  ar_id_queue   [0:1023];
    reg [39:0] ar_addr_queue [0:1023];
    reg [7:0]  ar_len_queue  [0:1023];
    integer    ar_time_queue [0:1023];
    integer ar_head;
    integer ar_tail;
    integer r_beat;
    integer expected_write_errors;
    integer expected_read_errors;
    integer counted_write_errors;
    integer counted_read_errors;
    integer serial;
    reg [31:0] expect_word;

    function failing(input [39:0] address);
        begin
            failing = (address[21:5] % 13) == 0;
        end
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            awready <= 1'b0;
            wready  <= 1'b0;
            arready <= 1'b0;
            bvalid  <= 1'b0;
            rvalid  <= 1'b0;
            aw_head = 0;
            aw_tail = 0;
            w_beat = 0;
            w_head = 0;
            w_tail = 0;
            b_head = 0;
            b_tail = 0;
            ar_head = 0;
            ar_tail = 0;
            r_beat = 0;
            expected_write_errors = 0;
            expected_read_errors = 0;
        end else begin
            if (awvalid && awready) begin
                aw_id_queue[aw_tail % 1024]   = awid;
                aw_addr_queue[aw_tail % 1024] = awaddr;
                aw_len_queue[aw_tail % 1024]  = awlen;
                aw_tail = aw_tail + 1;
            end
            if (wvalid && wready) begin
                w_data_queue[w_tail % 1024] = wdata[31:0];
                w_last_queue[w_tail % 1024] = wlast;
                w_tail = w_tail + 1;
            end
            // write data may come ahead of its address; pair them in order
            while ((aw_head != aw_tail) && (w_head != w_tail)) begin
                serial = aw_addr_queue[aw_head % 1024][21:5];
                case (aw_id_queue[aw_head % 1024][5:3])
                    3'b000:  expect_word = 32'h10000000 + (aw_addr_queue[aw_head % 1024][21:6] * 2) + w_beat;
                    3'b001:  expect_word = 32'h20000000 + serial;
                    default: expect_word = 32'h30000000 + serial;
                endcase
                if (w_data_queue[w_head % 1024] !== expect_word) begin
                    $display("  id %h beat %0d data %h expect %h", aw_id_queue[aw_head % 1024], w_beat,
                             w_data_queue[w_head % 1024], expect_word);
                    fail("write data out of address order");
                end
                if (w_last_queue[w_head % 1024] !== (w_beat == aw_len_queue[aw_head % 1024])) begin
                    fail("wlast");
                end
                w_head = w_head + 1;
                if (w_beat == aw_len_queue[aw_head % 1024]) begin
                    b_id_queue[b_tail % 1024]   = aw_id_queue[aw_head % 1024];
                    b_resp_queue[b_tail % 1024] = failing(aw_addr_queue[aw_head % 1024]) ? 2'b10 : 2'b00;
                    b_time_queue[b_tail % 1024] = cycle + 3 + $unsigned($random(seed)) % 20;
                    expected_write_errors = expected_write_errors + failing(aw_addr_queue[aw_head % 1024]);
                    b_tail = b_tail + 1;
                    aw_head = aw_head + 1;
                    w_beat = 0;
                end else begin
                    w_beat = w_beat + 1;
                end
            end
            if (arvalid && arready) begin
                ar_id_queue[ar_tail % 1024]   = arid;
                ar_addr_queue[ar_tail % 1024] = araddr;
                ar_len_queue[ar_tail % 1024]  = arlen;
                ar_time_queue[ar_tail % 1024] = cycle + 3 + $unsigned($random(seed)) % 20;
                expected_read_errors = expected_read_errors + failing(araddr);
                ar_tail = ar_tail + 1;
            end
            if ((b_head != b_tail) && (cycle >= b_time_queue[b_head % 1024]) && (($unsigned($random(seed)) % 3) != 0)) begin
                bvalid <= 1'b1;
                bid    <= b_id_queue[b_head % 1024];
                bresp  <= b_resp_queue[b_head % 1024];
                b_head = b_head + 1;
            end else begin
                bvalid <= 1'b0;
            end
            if ((ar_head != ar_tail) && (cycle >= ar_time_queue[ar_head % 1024]) && (($unsigned($random(seed)) % 3) != 0)) begin
                rvalid <= 1'b1;
                rid    <= ar_id_queue[ar_head % 1024];
                rdata  <= {8{ar_addr_queue[ar_head % 1024][37:6]}};
                rresp  <= (failing(ar_addr_queue[ar_head % 1024]) && (r_beat == 0)) ? 2'b10 : 2'b00;
                rlast  <= r_beat == ar_len_queue[ar_head % 1024];
                if (r_beat == ar_len_queue[ar_head % 1024]) begin
                    r_beat = 0;
                    ar_head = ar_head + 1;
                end else begin
                    r_beat = r_beat + 1;
                end
            end else begin
                rvalid <= 1'b0;
            end
            awready <= ($unsigned($random(seed)) % 4) != 0;
            wready  <= ($unsigned($random(seed)) % 4) != 0;
            arready <= ($unsigned($random(seed)) % 4) != 0;
        end
    end

    // Response routing
    reg        last_b_valid;
    reg [5:0]  last_b_id;
    reg        last_b_error;
    reg        last_r_valid;
    reg [5:0]  last_r_id;
    reg        last_r_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            last_b_valid <= 1'b0;
            last_r_valid <= 1'b0;
            counted_write_errors = 0;
            counted_read_errors = 0;
        end else begin
            last_b_valid <= bvalid && bready;
            last_b_id    <= bid;
            last_b_error <= bresp != 2'b00;
            last_r_valid <= rvalid && rready;
            last_r_id    <= rid;
            last_r_error <= rresp != 2'b00;
            if (swb_valid !== (last_b_valid && (last_b_id[5:3] == 3'b000)) ||
                mw_resp_valid !== (last_b_valid && (last_b_id == 6'h08)) ||
                ss_resp_valid !== (last_b_valid && (last_b_id == 6'h10))) begin
                fail("write response routing");
            end
            if (swb_valid && ((swb_lane !== last_b_id[2:0]) || (swb_error !== last_b_error))) begin
                fail("segment write response");
            end
            if (srd_valid !== (last_r_valid && (last_r_id[5:3] == 3'b100)) ||
                mr_resp_valid !== (last_r_valid && (last_r_id == 6'h28)) ||
                sf_resp_valid !== (last_r_valid && (last_r_id == 6'h30))) begin
                fail("read response routing");
            end
            counted_write_errors = counted_write_errors + write_error;
            counted_read_errors  = counted_read_errors + read_error;
        end
    end

    // The port stays idle through reset
    always @(rst_n or awvalid or wvalid or arvalid or bready or rready) begin
        #0.1;
        if (!rst_n && (awvalid || wvalid || arvalid || bready || rready)) begin
            fail("port active in reset");
        end
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 7;
        end
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (20000) @(posedge clk);

        // resets in the middle of traffic
        repeat (12) begin
            repeat ($unsigned($random(seed)) % 200) @(posedge clk);
            #2;
            rst_n = 1'b0;
            repeat (5) @(posedge clk);
            if (awvalid || wvalid || arvalid || bready || rready) begin
                fail("port active after reset");
            end
            rst_n = 1'b1;
        end
        repeat (20000) @(posedge clk);

        if (longest_wait > 40) begin
            $display("  longest wait %0d cycles", longest_wait);
            fail("a client waited too long");
        end
        if ((counted_write_errors > expected_write_errors) || (counted_write_errors + 8 < expected_write_errors) ||
            (counted_read_errors > expected_read_errors) || (counted_read_errors + 8 < expected_read_errors)) begin
            $display("  write errors %0d of %0d, read errors %0d of %0d", counted_write_errors, expected_write_errors,
                     counted_read_errors, expected_read_errors);
            fail("error counts");
        end
        $display("writes %0d %0d %0d reads %0d %0d %0d longest wait %0d", sw_serial, mw_serial, ss_serial,
                 sr_serial, mr_serial, sf_serial, longest_wait);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
