// Register port: four-phase handshake from reg_clk into core_clk.
// The reg_clk side holds the host's request in registers and raises a request
// level; the core side sees it through a synchronizer, makes the access once
// and answers with a level that crosses back the same way. Address, data and
// read data stay still while the level that qualifies them is up, so only the
// two levels pass through synchronizers.
module cpe_reg_port (
    // reg_clk side
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // core_clk side
    input  wire        clk,
    input  wire        rst_n,
    output wire        access_valid,
    output wire        access_write,
    output wire [9:0]  access_address,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    localparam [1:0] PORT_IDLE = 2'd0;
    localparam [1:0] PORT_WAIT = 2'd1;
    localparam [1:0] PORT_ACK  = 2'd2;

    // reg_clk side
    reg [1:0]  port_state;
    reg        request;
    reg        answered;
    reg        hold_write;
    reg [9:0]  hold_address;
    reg [31:0] hold_wdata;
    reg [31:0] hold_rdata;
    wire       acknowledge_seen;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            port_state <= PORT_IDLE;
            request    <= 1'b0;
            answered   <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (reg_req && !acknowledge_seen) begin
                        port_state <= PORT_WAIT;
                        request    <= 1'b1;
                    end
                end
                PORT_WAIT: begin
                    if (acknowledge_seen) begin
                        port_state <= PORT_ACK;
                        request    <= 1'b0;
                        answered   <= 1'b1;
                    end
                end
                default: begin
                    if (!reg_req) begin
                        port_state <= PORT_IDLE;
                        answered   <= 1'b0;
                    end
                end
            endcase
        end
    end

    always @(posedge reg_clk) begin
        if ((port_state == PORT_IDLE) && reg_req) begin
            hold_write   <= reg_we;
            hold_address <= reg_addr[11:2];
            hold_wdata   <= reg_wdata;
        end
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            hold_rdata <= 32'd0;
        end else if ((port_state == PORT_WAIT) && acknowledge_seen) begin
            hold_rdata <= access_rdata;
        end
    end

    // Launch on the falling edge
    always @(negedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= answered;
            reg_rdata <= hold_rdata;
        end
    end

    // core_clk side. The acknowledge follows the request by three cycles,
    // the time the register file takes to load its read data. An access
    // already acknowledged stays acknowledged through a core reset, so it is
    // not made again and its read data holds while reg_clk may sample it;
    // one not yet acknowledged is made again after the reset.
    wire request_seen;
    reg  request_taken;
    reg  request_served;
    reg  request_answered;
    reg  acknowledge;
    wire answer_held;

    assign answer_held = acknowledge && request_seen;

    cpe_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            request_taken    <= answer_held;
            request_served   <= answer_held;
            request_answered <= answer_held;
            acknowledge      <= answer_held;
        end else begin
            request_taken    <= request_seen;
            request_served   <= request_taken;
            request_answered <= request_served;
            acknowledge      <= request_answered;
        end
    end

    assign access_valid   = request_seen && !request_taken;
    assign access_write   = hold_write;
    assign access_address = hold_address;
    assign access_wdata   = hold_wdata;

    cpe_sync u_acknowledge_sync (
        .clk      (reg_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

endmodule
