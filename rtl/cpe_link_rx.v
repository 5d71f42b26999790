// Link receive: pin capture on rx_fwd_clk, restart detection, the receive
// buffer, and the link state and far-end credits crossed into core_clk.
// The link comes up after four consecutive cycles of the far end's restart
// code, and a later run of four, once the code has ended, takes it down for
// good. The link-up flag and the buffer's write pointer reset asynchronously,
// so a core reset with rx_fwd_clk stopped still leaves the core side with an
// empty buffer and a down link.
module cpe_link_rx (
    input  wire        rx_clk,
    input  wire        rx_write_clk,
    input  wire        rx_rst_n,
    input  wire        clk,
    input  wire        rst_n,

    input  wire [15:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_last,
    input  wire        rx_credit,

    output wire        write_clock_request,

    output wire        flit_valid,
    output wire [15:0] flit_data,
    output wire        flit_last,
    input  wire        flit_pop,

    output wire        link_up,
    output reg         link_fault,
    output wire [3:0]  far_credits
);

    // Pin capture, never gated
    reg [15:0] capture_data;
    reg        capture_valid;
    reg        capture_last;
    reg        capture_credit;

    always @(posedge rx_clk) begin
        capture_data   <= rx_data;
        capture_valid  <= rx_valid;
        capture_last   <= rx_last;
        capture_credit <= rx_credit;
    end

    assign write_clock_request = capture_valid || capture_credit;

    // Restart code detection
    reg  [1:0] code_run;
    reg        code_ended;
    reg        link_dead;
    reg        link_up_rx;
    wire       code;
    wire       code_seen;
    wire       fault_seen;

    assign code       = !capture_valid && capture_last;
    assign code_seen  = code && (code_run == 2'd3);
    assign fault_seen = code_seen && link_up_rx && code_ended;

    always @(posedge rx_clk) begin
        if (!rx_rst_n) begin
            code_run   <= 2'd0;
            code_ended <= 1'b0;
            link_dead  <= 1'b0;
        end else begin
            if (!code)
                code_run <= 2'd0;
            else if (code_run != 2'd3)
                code_run <= code_run + 2'd1;
            if (link_up_rx && !code)
                code_ended <= 1'b1;
            if (fault_seen)
                link_dead <= 1'b1;
        end
    end

    always @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n)
            link_up_rx <= 1'b0;
        else if (fault_seen)
            link_up_rx <= 1'b0;
        else if (code_seen && !link_dead)
            link_up_rx <= 1'b1;
    end

    // Far end credits, counted in Gray code on the gated write clock
    reg  [3:0] credit_count;
    reg  [3:0] credit_count_gray;
    wire [3:0] credit_count_next;

    assign credit_count_next = credit_count + 4'd1;

    always @(posedge rx_write_clk) begin
        if (!rx_rst_n) begin
            credit_count      <= 4'd0;
            credit_count_gray <= 4'd0;
        end else if (capture_credit && link_up_rx) begin
            credit_count      <= credit_count_next;
            credit_count_gray <= credit_count_next ^ (credit_count_next >> 1);
        end
    end

    // Receive buffer
    wire [16:0] head;

    cpe_async_fifo #(
        .WIDTH        (17),
        .ADDRESS_BITS (5)
    ) u_buffer (
        .write_clk    (rx_write_clk),
        .write_rst_n  (rx_rst_n),
        .write_enable (capture_valid && link_up_rx),
        .write_data   ({capture_last, capture_data}),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_allow   (link_up),
        .read_pop     (flit_pop),
        .read_valid   (flit_valid),
        .read_data    (head)
    );

    assign flit_last = head[16];
    assign flit_data = head[15:0];

    // Link state into core_clk
    reg link_was_up;

    cpe_sync #(
        .WIDTH (1)
    ) u_link_up_sync (
        .clk      (clk),
        .data_in  (link_up_rx),
        .data_out (link_up)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            link_was_up <= 1'b0;
            link_fault  <= 1'b0;
        end else begin
            if (link_up)
                link_was_up <= 1'b1;
            if (link_was_up && !link_up)
                link_fault <= 1'b1;
        end
    end

    // Credits into core_clk. The count is followed but not used until the
    // link is up, because a stopped rx_fwd_clk can leave a stale count.
    wire [3:0] credit_gray_synced;
    wire [3:0] credit_synced;
    reg  [3:0] credit_taken;

    cpe_sync #(
        .WIDTH (4)
    ) u_credit_sync (
        .clk      (clk),
        .data_in  (credit_count_gray),
        .data_out (credit_gray_synced)
    );

    assign credit_synced = {credit_gray_synced[3],
                            ^credit_gray_synced[3:2],
                            ^credit_gray_synced[3:1],
                            ^credit_gray_synced[3:0]};

    always @(posedge clk) begin
        if (!rst_n)
            credit_taken <= 4'd0;
        else
            credit_taken <= credit_synced;
    end

    assign far_credits = link_up ? (credit_synced - credit_taken) : 4'd0;

endmodule
