`timescale 1ns/1ps
// Register host: four-phase handshake on reg_clk, inputs changed after the rising edge
module cpe_tb_register_host (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    output logic        reg_req,
    output logic        reg_we,
    output logic [11:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);
  import cpe_tb_common::*;

  localparam realtime INPUT_DELAY = 3.0;
  localparam int ACK_LIMIT = 20000;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
  } access_t;

  // Accesses are served in order by one process; callers wait for their ticket
  access_t requests[$];
  int issued = 0;
  int served = 0;
  event served_event;
  bit [31:0] result = 0;
  bit cut = 0;

  logic ack_before = 0;
  logic req_before = 0;
  int reset_cycles = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // Handshake rules seen from the host
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2 && pins_known && reg_ack) fail("reg_ack high during reg_rst_n");
    end else begin
      reset_cycles = 0;
      if (reg_ack && !ack_before && !req_before) fail("reg_ack rose without a request");
      if (!reg_ack && ack_before && req_before) fail("reg_ack fell while reg_req was still high");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  initial begin
    access_t access;
    int waited;
    forever begin
      if (requests.size() == 0) begin
        @(posedge reg_clk);
        #1;
      end
      if (requests.size() > 0) begin
        access = requests.pop_front();
        #(INPUT_DELAY - 1.0);
        reg_req = 1;
        reg_we = access.write;
        reg_addr = access.address;
        reg_wdata = access.data;
        cut = 0;
        waited = 0;
        do begin
          @(posedge reg_clk);
          waited++;
          if (waited > ACK_LIMIT) fail($sformatf("register access at %03h not acknowledged", access.address));
        end while (!reg_ack && !cut);
        result = reg_rdata;
        #(INPUT_DELAY);
        reg_req = 0;
        reg_wdata = ~reg_wdata;
        waited = 0;
        while (reg_ack && !cut) begin
          @(posedge reg_clk);
          waited++;
          if (waited > ACK_LIMIT) fail($sformatf("reg_ack for %03h stays high after reg_req fell", access.address));
        end
        served++;
        -> served_event;
        #1;
      end
    end
  end

  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data, output bit [31:0] value);
    access_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = data;
    requests.push_back(request);
    issued++;
    ticket = issued;
    while (served < ticket) @(served_event);
    value = result;
  endtask

  // The host side of reg_rst_n: the access in progress is dropped with the reset
  task automatic abandon();
    cut = 1;
    reg_req = 0;
  endtask

endmodule
