// AXI4 manager of the top.
// Writes come from three clients (staging lines of two beats, map entries and
// free-stack spills of one beat) and reads from three (segment lines, map
// entries, free-stack fills). Each side picks a client round-robin, loads the
// address register and, for single-beat writes, the data register with it.
// Write data leaves in address order because a client gets the address
// channel only once the beats owed by earlier bursts are in the data register.
// Responses are registered on input and routed by ID.
module cpe_axi_manager (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // segment writes from the staging buffer
    input  wire         sw_valid,
    output wire         sw_ready,
    input  wire [2:0]   sw_lane,
    input  wire [33:0]  sw_address,
    input  wire         wbeat_valid,
    output wire         wbeat_ready,
    input  wire [255:0] wbeat_data,
    input  wire         wbeat_last,
    output wire         swb_valid,
    output wire [2:0]   swb_lane,
    output wire         swb_error,

    // map entry writes
    input  wire         mw_valid,
    output wire         mw_ready,
    input  wire [34:0]  mw_address,
    input  wire [255:0] mw_data,
    output wire         mw_resp_valid,
    output wire         mw_resp_error,

    // free-stack spills
    input  wire         ss_valid,
    output wire         ss_ready,
    input  wire [34:0]  ss_address,
    input  wire [255:0] ss_data,
    output wire         ss_resp_valid,
    output wire         ss_resp_error,

    // segment reads for the read-return buffer
    input  wire         sr_valid,
    output wire         sr_ready,
    input  wire [2:0]   sr_lane,
    input  wire [33:0]  sr_address,
    output wire         srd_valid,
    output wire [2:0]   srd_lane,
    output wire         srd_error,

    // map entry reads
    input  wire         mr_valid,
    output wire         mr_ready,
    input  wire [34:0]  mr_address,
    output wire         mr_resp_valid,
    output wire         mr_resp_error,

    // free-stack fills
    input  wire         sf_valid,
    output wire         sf_ready,
    input  wire [34:0]  sf_address,
    output wire         sf_resp_valid,
    output wire         sf_resp_error,

    // read data of every read client
    output wire [255:0] read_data,

    // status
    output wire         write_error,
    output wire         read_error,
    output wire         idle,

    // AXI4 port
    output wire [5:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_awlock,
    output wire [3:0]   m_axi_awcache,
    output wire [2:0]   m_axi_awprot,
    output wire [3:0]   m_axi_awqos,
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [255:0] m_axi_wdata,
    output wire [31:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    input  wire [5:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    output wire [5:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire         m_axi_arlock,
    output wire [3:0]   m_axi_arcache,
    output wire [2:0]   m_axi_arprot,
    output wire [3:0]   m_axi_arqos,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    input  wire [5:0]   m_axi_rid,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready
);

    localparam [5:0] ID_MAP_WRITE  = 6'h08;
    localparam [5:0] ID_SPILL      = 6'h10;
    localparam [5:0] ID_MAP_READ   = 6'h28;
    localparam [5:0] ID_FILL       = 6'h30;

    // Fixed transfer attributes
    assign m_axi_awsize  = 3'd5;
    assign m_axi_awburst = 2'b01;
    assign m_axi_awlock  = 1'b0;
    assign m_axi_awcache = 4'b0011;
    assign m_axi_awprot  = 3'b000;
    assign m_axi_awqos   = 4'd0;
    assign m_axi_wstrb   = {32{1'b1}};
    assign m_axi_arsize  = 3'd5;
    assign m_axi_arburst = 2'b01;
    assign m_axi_arlock  = 1'b0;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot  = 3'b000;
    assign m_axi_arqos   = 4'd0;

    // Response ready, low through reset
    reg response_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_ready <= 1'b0;
        end else begin
            response_ready <= 1'b1;
        end
    end

    // The reset reaches the port's valid and ready outputs through gates, so
    // they fall with core_rst_n itself rather than at the next clock edge.
    assign m_axi_bready = response_ready && rst_n;
    assign m_axi_rready = response_ready && rst_n;

    // Write address and data registers. The beat is held inverted, since the
    // kit's flops have an inverted output only and wdata is a port.
    reg         aw_valid;
    wire [5:0]  aw_id;
    wire [34:0] aw_address;
    wire        aw_two_beats;
    reg         w_valid;
    reg [255:0] w_data_n;
    reg         w_last;
    reg [2:0]   beats_owed;

    // Every write ID has bit 5 clear
    assign aw_id[5] = 1'b0;

    assign m_axi_awvalid = aw_valid && rst_n;
    assign m_axi_awid    = aw_id;
    assign m_axi_awaddr  = {aw_address, 5'd0};
    assign m_axi_awlen   = {7'd0, aw_two_beats};
    assign m_axi_wvalid  = w_valid && rst_n;
    assign m_axi_wdata   = ~w_data_n;
    assign m_axi_wlast   = w_last;

    // Write arbitration. The round robin runs over requests, and the winner
    // waits until it may go, so a busy staging buffer cannot starve the others.
    wire [2:0] write_request;
    wire [2:0] write_pick;
    wire [2:0] write_allowed;
    wire       write_grant;

    assign write_request = {ss_valid, mw_valid, sw_valid};
    assign write_allowed[0] = !aw_valid && (beats_owed <= 3'd2);
    assign write_allowed[1] = !aw_valid && !w_valid && (beats_owed == 3'd0);
    assign write_allowed[2] = write_allowed[1];
    assign write_grant = |(write_pick & write_allowed);

    cpe_round_robin #(
        .WIDTH (3)
    ) u_write_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (write_request),
        .advance (write_grant),
        .grant   (write_pick)
    );

    assign sw_ready = write_pick[0] && write_allowed[0];
    assign mw_ready = write_pick[1] && write_allowed[1];
    assign ss_ready = write_pick[2] && write_allowed[2];

    // Staging beats enter the data register behind the bursts already granted
    assign wbeat_ready = !w_valid || m_axi_wready;

    wire wbeat_taken;
    wire w_load;

    assign wbeat_taken = wbeat_valid && wbeat_ready;
    assign w_load      = (mw_ready && mw_valid) || (ss_ready && ss_valid) || wbeat_taken;

    always @(posedge clk) begin
        if (!rst_n) begin
            aw_valid <= 1'b0;
        end else if (write_grant) begin
            aw_valid <= 1'b1;
        end else if (m_axi_awready) begin
            aw_valid <= 1'b0;
        end
    end

    // The address register loads on its own gated clock with the burst granted
    reg [40:0] aw_next;

    always @(*) begin
        if (write_pick[0])
            aw_next = {2'b00, sw_lane, sw_address, 1'b0, 1'b1};
        else if (write_pick[1])
            aw_next = {ID_MAP_WRITE[4:0], mw_address, 1'b0};
        else
            aw_next = {ID_SPILL[4:0], ss_address, 1'b0};
    end

    cpe_gated_register #(
        .WIDTH (41)
    ) u_aw (
        .clk         (clk),
        .load        (write_grant),
        .test_enable (test_enable),
        .data_in     (aw_next),
        .data_out    ({aw_id[4:0], aw_address, aw_two_beats})
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
        end else if (w_load) begin
            w_valid <= 1'b1;
        end else if (m_axi_wready) begin
            w_valid <= 1'b0;
        end
    end

    // The data register loads on its own gated clock
    wire w_clk;

    cpe_clock_gate u_w_clock_gate (
        .clk_in      (clk),
        .enable      (w_load),
        .test_enable (test_enable),
        .clk_out     (w_clk)
    );

    always @(posedge w_clk) begin
        if (mw_ready && mw_valid) begin
            w_data_n <= ~mw_data;
        end else if (ss_ready && ss_valid) begin
            w_data_n <= ~ss_data;
        end else begin
            w_data_n <= ~wbeat_data;
        end
    end

    // wlast is a port control output, so it is reset with the valid flag
    // rather than left unknown until the first beat.
    always @(posedge clk) begin
        if (!rst_n) begin
            w_last <= 1'b0;
        end else if (mw_ready && mw_valid) begin
            w_last <= 1'b1;
        end else if (ss_ready && ss_valid) begin
            w_last <= 1'b1;
        end else if (w_load) begin
            w_last <= wbeat_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beats_owed <= 3'd0;
        end else if (sw_ready && sw_valid) begin
            beats_owed <= beats_owed + 3'd2 - {2'b00, wbeat_taken};
        end else if (wbeat_taken) begin
            beats_owed <= beats_owed - 3'd1;
        end
    end

    // Write responses
    reg       b_valid;
    reg [5:0] b_id;
    reg       b_error;

    always @(posedge clk) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= m_axi_bvalid && response_ready;
        end
    end

    always @(posedge clk) begin
        b_id    <= m_axi_bid;
        b_error <= m_axi_bresp != 2'b00;
    end

    assign swb_valid     = b_valid && (b_id[5:3] == 3'b000);
    assign swb_lane      = b_id[2:0];
    assign swb_error     = b_error;
    assign mw_resp_valid = b_valid && (b_id == ID_MAP_WRITE);
    assign mw_resp_error = b_error;
    assign ss_resp_valid = b_valid && (b_id == ID_SPILL);
    assign ss_resp_error = b_error;
    assign write_error   = b_valid && b_error;

    // Read address register and arbitration
    reg         ar_valid;
    wire [5:0]  ar_id;
    wire [34:0] ar_address;
    wire        ar_two_beats;

    // Every read ID has bit 5 set
    assign ar_id[5] = 1'b1;

    assign m_axi_arvalid = ar_valid && rst_n;
    assign m_axi_arid    = ar_id;
    assign m_axi_araddr  = {ar_address, 5'd0};
    assign m_axi_arlen   = {7'd0, ar_two_beats};

    wire [2:0] read_request;
    wire [2:0] read_pick;
    wire       read_grant;

    assign read_request = {sf_valid, mr_valid, sr_valid};
    assign read_grant = !ar_valid && (|read_request);

    cpe_round_robin #(
        .WIDTH (3)
    ) u_read_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (read_request),
        .advance (read_grant),
        .grant   (read_pick)
    );

    assign sr_ready = read_pick[0] && !ar_valid;
    assign mr_ready = read_pick[1] && !ar_valid;
    assign sf_ready = read_pick[2] && !ar_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            ar_valid <= 1'b0;
        end else if (read_grant) begin
            ar_valid <= 1'b1;
        end else if (m_axi_arready) begin
            ar_valid <= 1'b0;
        end
    end

    // The address register loads on its own gated clock with the burst granted
    reg [40:0] ar_next;

    always @(*) begin
        if (read_pick[0])
            ar_next = {2'b00, sr_lane, sr_address, 1'b0, 1'b1};
        else if (read_pick[1])
            ar_next = {ID_MAP_READ[4:0], mr_address, 1'b0};
        else
            ar_next = {ID_FILL[4:0], sf_address, 1'b0};
    end

    cpe_gated_register #(
        .WIDTH (41)
    ) u_ar (
        .clk         (clk),
        .load        (read_grant),
        .test_enable (test_enable),
        .data_in     (ar_next),
        .data_out    ({ar_id[4:0], ar_address, ar_two_beats})
    );

    // Read data, registered on input
    reg         r_valid;
    reg [5:0]   r_id;
    reg [255:0] r_data;
    reg         r_error;
    reg         r_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= m_axi_rvalid && response_ready;
        end
    end

    always @(posedge clk) begin
        r_id    <= m_axi_rid;
        r_data  <= m_axi_rdata;
        r_error <= m_axi_rresp != 2'b00;
        r_last  <= m_axi_rlast;
    end

    assign read_data     = r_data;
    assign srd_valid     = r_valid && (r_id[5:3] == 3'b100);
    assign srd_lane      = r_id[2:0];
    assign srd_error     = r_error;
    assign mr_resp_valid = r_valid && (r_id == ID_MAP_READ);
    assign mr_resp_error = r_error;
    assign sf_resp_valid = r_valid && (r_id == ID_FILL);
    assign sf_resp_error = r_error;

    // One error count per failed burst: a segment line remembers a failed
    // first beat until its last beat.
    reg [7:0] line_failed;

    always @(posedge clk) begin
        if (!rst_n) begin
            line_failed <= 8'd0;
        end else if (srd_valid) begin
            line_failed[srd_lane] <= r_error && !r_last;
        end
    end

    assign read_error = r_valid && r_last && (r_error || (srd_valid && line_failed[srd_lane]));

    // Outstanding bursts
    reg [7:0] writes_open;
    reg [7:0] reads_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            writes_open <= 8'd0;
        end else if (write_grant && !b_valid) begin
            writes_open <= writes_open + 8'd1;
        end else if (b_valid && !write_grant) begin
            writes_open <= writes_open - 8'd1;
        end
    end

    wire read_done;

    assign read_done = r_valid && r_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            reads_open <= 8'd0;
        end else if (read_grant && !read_done) begin
            reads_open <= reads_open + 8'd1;
        end else if (read_done && !read_grant) begin
            reads_open <= reads_open - 8'd1;
        end
    end

    assign idle = (writes_open == 8'd0) && (reads_open == 8'd0) && !w_valid && (beats_owed == 3'd0);

endmodule
