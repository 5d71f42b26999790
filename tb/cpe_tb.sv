`timescale 1ns/1ps
// Top-level testbench of cpe_top
module cpe_tb;
  import cpe_tb_common::*;

  // Clocks, resets and test controls
  realtime period = 1.25;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [35:0] scan_in = 0;
  bit [7:0] rx_stop = 0;
  wire [7:0] rx_fwd_clk;

  // Link pins
  wire [127:0] rx_data;
  wire [7:0] rx_valid;
  wire [7:0] rx_last;
  wire [7:0] rx_credit;
  wire [7:0] tx_fwd_clk;
  wire [127:0] tx_data;
  wire [7:0] tx_valid;
  wire [7:0] tx_last;
  wire [7:0] tx_credit;

  // AXI pins
  wire [5:0] m_axi_awid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awlock;
  wire [3:0] m_axi_awcache;
  wire [2:0] m_axi_awprot;
  wire [3:0] m_axi_awqos;
  wire m_axi_awvalid;
  wire m_axi_awready;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  wire m_axi_wready;
  wire [5:0] m_axi_bid;
  wire [1:0] m_axi_bresp;
  wire m_axi_bvalid;
  wire m_axi_bready;
  wire [5:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arlock;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  wire [3:0] m_axi_arqos;
  wire m_axi_arvalid;
  wire m_axi_arready;
  wire [5:0] m_axi_rid;
  wire [255:0] m_axi_rdata;
  wire [1:0] m_axi_rresp;
  wire m_axi_rlast;
  wire m_axi_rvalid;
  wire m_axi_rready;

  // Register port pins
  wire reg_req;
  wire reg_we;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [35:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.25;
    core_period = period;
    forever #(period / 2) core_clk = ~core_clk;
  end

  always #10 reg_clk = ~reg_clk;

  bit scan_running = 0;
  initial forever begin
    wait (scan_running);
    #5 scan_clk = ~scan_clk;
  end

  // In test mode the engine runs from scan_clk alone, and so do the models around it, while core_clk,
  // reg_clk and the forwarded clocks keep running at the pins
  wire engine_clock = test_mode ? scan_clk : core_clk;
  wire host_clock = test_mode ? scan_clk : reg_clk;

  cpe_top dut (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .rx_fwd_clk    (rx_fwd_clk),
      .rx_data       (rx_data),
      .rx_valid      (rx_valid),
      .rx_last       (rx_last),
      .rx_credit     (rx_credit),
      .tx_fwd_clk    (tx_fwd_clk),
      .tx_data       (tx_data),
      .tx_valid      (tx_valid),
      .tx_last       (tx_last),
      .tx_credit     (tx_credit),
      .m_axi_awid    (m_axi_awid),
      .m_axi_awaddr  (m_axi_awaddr),
      .m_axi_awlen   (m_axi_awlen),
      .m_axi_awsize  (m_axi_awsize),
      .m_axi_awburst (m_axi_awburst),
      .m_axi_awlock  (m_axi_awlock),
      .m_axi_awcache (m_axi_awcache),
      .m_axi_awprot  (m_axi_awprot),
      .m_axi_awqos   (m_axi_awqos),
      .m_axi_awvalid (m_axi_awvalid),
      .m_axi_awready (m_axi_awready),
      .m_axi_wdata   (m_axi_wdata),
      .m_axi_wstrb   (m_axi_wstrb),
      .m_axi_wlast   (m_axi_wlast),
      .m_axi_wvalid  (m_axi_wvalid),
      .m_axi_wready  (m_axi_wready),
      .m_axi_bid     (m_axi_bid),
      .m_axi_bresp   (m_axi_bresp),
      .m_axi_bvalid  (m_axi_bvalid),
      .m_axi_bready  (m_axi_bready),
      .m_axi_arid    (m_axi_arid),
      .m_axi_araddr  (m_axi_araddr),
      .m_axi_arlen   (m_axi_arlen),
      .m_axi_arsize  (m_axi_arsize),
      .m_axi_arburst (m_axi_arburst),
      .m_axi_arlock  (m_axi_arlock),
      .m_axi_arcache (m_axi_arcache),
      .m_axi_arprot  (m_axi_arprot),
      .m_axi_arqos   (m_axi_arqos),
      .m_axi_arvalid (m_axi_arvalid),
      .m_axi_arready (m_axi_arready),
      .m_axi_rid     (m_axi_rid),
      .m_axi_rdata   (m_axi_rdata),
      .m_axi_rresp   (m_axi_rresp),
      .m_axi_rlast   (m_axi_rlast),
      .m_axi_rvalid  (m_axi_rvalid),
      .m_axi_rready  (m_axi_rready),
      .reg_clk       (reg_clk),
      .reg_rst_n     (reg_rst_n),
      .reg_req       (reg_req),
      .reg_we        (reg_we),
      .reg_addr      (reg_addr),
      .reg_wdata     (reg_wdata),
      .reg_ack       (reg_ack),
      .reg_rdata     (reg_rdata),
      .scan_clk      (scan_clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  // Far ends, one per lane, each on its own forwarded clock
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic clock = 0;

    // Without delays only the half of the core_clk cycle in which a forwarded edge falls matters, so
    // lanes 0 to 3 share one phase in the first half and lanes 4 to 7 one in the second. The forwarded
    // clocks then add two edge times per cycle, which keeps the simulation fast. The link run's clocks
    // drift through every phase.
    initial begin
      #((lane < 4 ? 0.5 : 4.5) * 0.15625);
      forever begin
        #(rx_period[lane] / 2);
        clock = ~clock;
        if (!clock && rx_stop[lane]) wait (!rx_stop[lane]);
      end
    end

    assign rx_fwd_clk[lane] = clock;

    cpe_tb_far_end u_far_end (
        .lane      (lane),
        .rx_clock  (test_mode ? scan_clk : clock),
        .rx_data   (rx_data[16*lane+:16]),
        .rx_valid  (rx_valid[lane]),
        .rx_last   (rx_last[lane]),
        .rx_credit (rx_credit[lane]),
        .tx_clock  (tx_fwd_clk[lane]),
        .tx_data   (tx_data[16*lane+:16]),
        .tx_valid  (tx_valid[lane]),
        .tx_last   (tx_last[lane]),
        .tx_credit (tx_credit[lane]),
        .core_clock   (core_clk),
        .core_reset_n (core_rst_n)
    );
  end

  cpe_tb_memory u_memory (
      .clock   (engine_clock),
      .reset_n (core_rst_n),
      .awid    (m_axi_awid),
      .awaddr  (m_axi_awaddr),
      .awlen   (m_axi_awlen),
      .awsize  (m_axi_awsize),
      .awburst (m_axi_awburst),
      .awlock  (m_axi_awlock),
      .awcache (m_axi_awcache),
      .awprot  (m_axi_awprot),
      .awqos   (m_axi_awqos),
      .awvalid (m_axi_awvalid),
      .awready (m_axi_awready),
      .wdata   (m_axi_wdata),
      .wstrb   (m_axi_wstrb),
      .wlast   (m_axi_wlast),
      .wvalid  (m_axi_wvalid),
      .wready  (m_axi_wready),
      .bid     (m_axi_bid),
      .bresp   (m_axi_bresp),
      .bvalid  (m_axi_bvalid),
      .bready  (m_axi_bready),
      .arid    (m_axi_arid),
      .araddr  (m_axi_araddr),
      .arlen   (m_axi_arlen),
      .arsize  (m_axi_arsize),
      .arburst (m_axi_arburst),
      .arlock  (m_axi_arlock),
      .arcache (m_axi_arcache),
      .arprot  (m_axi_arprot),
      .arqos   (m_axi_arqos),
      .arvalid (m_axi_arvalid),
      .arready (m_axi_arready),
      .rid     (m_axi_rid),
      .rdata   (m_axi_rdata),
      .rresp   (m_axi_rresp),
      .rlast   (m_axi_rlast),
      .rvalid  (m_axi_rvalid),
      .rready  (m_axi_rready)
  );

  cpe_tb_register_host u_host (
      .reg_clk   (host_clock),
      .reg_rst_n (reg_rst_n),
      .reg_req   (reg_req),
      .reg_we    (reg_we),
      .reg_addr  (reg_addr),
      .reg_wdata (reg_wdata),
      .reg_ack   (reg_ack),
      .reg_rdata (reg_rdata)
  );

  // No unknown output once both resets have been applied
  bit outputs_checked = 0;
  always @(posedge core_clk) begin
    if (outputs_checked && core_rst_n && reg_rst_n &&
        $isunknown({tx_fwd_clk, tx_data, tx_valid, tx_last, tx_credit, m_axi_awid, m_axi_awaddr, m_axi_awlen,
                    m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos,
                    m_axi_awvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_wvalid, m_axi_bready, m_axi_arid,
                    m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
                    m_axi_arprot, m_axi_arqos, m_axi_arvalid, m_axi_rready, reg_ack, reg_rdata, scan_out}))
      fail("unknown value on an output after reset");
  end

  // Watchdogs: a time limit per run, and progress while operations are pending
  realtime watchdog_ns = 200000.0;
  initial begin
    longint moved_before = -1;
    longint requests_before = -1;
    longint moved;
    forever begin
      #20000;
      if ($realtime > watchdog_ns) begin
        keep_going = 0;
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      end
      moved = 0;
      for (int lane = 0; lane < lane_count; lane++) moved += far_flits_moved[lane];
      if (pending_operations() > 0 && moved == moved_before && axi_requests == requests_before) begin
        keep_going = 0;
        fail($sformatf("watchdog: %0d operations pending and nothing moved for 20 us", pending_operations()));
      end
      moved_before = moved;
      requests_before = axi_requests;
    end
  end

  // Helpers
  task automatic cycles(int count);
    #(count * period);
  endtask

  function automatic bit [31:0] class_register(bit [11:0] offset, int class_number);
    return 32'(offset) + 32'h20 * (class_number - 1);
  endfunction

  task automatic read_register(bit [11:0] address, output bit [31:0] value);
    u_host.access(0, address, 0, value);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    u_host.access(1, address, value, ignored);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    u_host.access(0, address, 0, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  realtime core_release_time = 0.0;

  // Rising edges of core_clk, to place a release an exact number of edges after the last one
  longint core_rises = 0;
  longint release_rises = 0;
  always @(posedge core_clk) core_rises++;

  // Every forwarded clock is still low on the falling edge after the second rising edge from a
  // release, and rises on the one after the third (doc/interface.rst, Transmit clock)
  always @(negedge core_clk) begin
    longint since;
    since = core_rises - release_rises;
    if (pins_known && !test_mode && core_rst_n && (since == 2 || since == 3)) begin
      #(0.1 * period);
      if (tx_fwd_clk !== (since == 3 ? 8'hFF : 8'h00))
        fail($sformatf("tx_fwd_clk %b on the falling edge after rising edge %0d from the release", tx_fwd_clk, since));
    end
  end

  task automatic assert_core_reset(int length, bit short_release);
    #(0.29 * period);
    core_rst_n = 0;
    cycles(length);
    if (short_release) begin
      // A release across two rising edges only must leave the core domain in reset, so tx_fwd_clk
      // stays stopped through it, which the far ends check
      @(posedge core_clk);
      #(0.41 * period);
      core_rst_n = 1;
      cycles(2);
      core_rst_n = 0;
      cycles(length);
      @(posedge core_clk);
      #(0.41 * period);
    end else begin
      #(0.41 * period);
    end
    core_rst_n = 1;
    core_release_time = $realtime;
    release_rises = core_rises;
  endtask

  task automatic procedure_power_up();
    core_rst_n = 0;
    reg_rst_n = 0;
    cycles(4);
    pins_known = 1;
    reset_clock_checks = 1;
    cycles(8);
    #(0.37 * period);
    core_rst_n = 1;
    release_rises = core_rises;
    #60;
    reg_rst_n = 1;
    cycles(4);
    outputs_checked = 1;
    clock_checks = 1;
  endtask

  // Registers whose value is zero still hold it from the reset and are not written
  task automatic configure_register(bit [11:0] address, bit [31:0] value);
    if (value != 0) write_register(address, value);
  endtask

  task automatic procedure_configure();
    configure_register(REG_MAP_BASE_LO, map_base[31:0]);
    configure_register(REG_MAP_BASE_HI, 32'(map_base[39:32]));
    configure_register(REG_MAP_ENTRIES, map_entries);
    for (int c = 1; c <= class_count; c++) begin
      configure_register(class_register(REG_SLOT_BASE_LO, c), slot_base[c][31:0]);
      configure_register(class_register(REG_SLOT_BASE_HI, c), 32'(slot_base[c][39:32]));
      configure_register(class_register(REG_SLOT_COUNT, c), slot_count[c]);
      configure_register(class_register(REG_STACK_BASE_LO, c), stack_base[c][31:0]);
      configure_register(class_register(REG_STACK_BASE_HI, c), 32'(stack_base[c][39:32]));
    end
  endtask

  task automatic procedure_ready();
    bit [31:0] status;
    int reads = 0;
    do begin
      read_register(REG_STATUS, status);
      reads++;
      if (reads > 2000) fail("STATUS.READY never rose after ENABLE");
    end while (!status[0]);
    if (!clear_done && map_entries != 0)
      fail($sformatf("STATUS.READY rose with %0d of %0d map entries cleared", clear_count, map_entries));
    if (status[1]) fail("STATUS.READY and CLEARING both set");
  endtask

  task automatic procedure_enable();
    write_register(REG_CONTROL, 1);
    procedure_ready();
  endtask

  task automatic procedure_links(bit [7:0] lanes);
    bit [31:0] value;
    int tries = 0;
    for (int lane = 0; lane < lane_count; lane++)
      while (lanes[lane] && far_state[lane] != FAR_UP) begin
        cycles(16);
        tries++;
        if (tries > 20000) fail($sformatf("lane %0d: link restart never finished", lane));
      end
    do begin
      read_register(REG_LINK_STATUS, value);
      tries++;
      if (tries > 20100) fail($sformatf("LINK_STATUS reads %08h with links %02h up at the far ends", value, lanes));
    end while (value[7:0] != lanes);
    if (value[31:8] != 0) fail($sformatf("LINK_STATUS reads %08h after a clean restart", value));
  endtask

  task automatic procedure_start(bit [7:0] lanes);
    procedure_configure();
    note("registers written");
    procedure_enable();
    note($sformatf("map clear of %0d entries done", map_entries));
    procedure_links(lanes);
  endtask

  task automatic check_map_log();
    foreach (map_log[tag])
      if (map_log[tag].size() != 0)
        fail($sformatf("map entry of tag %0d written %0d times with no operation to account for it", tag, map_log[tag].size()));
  endtask

  task automatic procedure_quiet();
    int limit_cycles = 200000;
    bit [31:0] status;
    int waited = 0;
    int reads = 0;
    while (pending_operations() > 0) begin
      cycles(64);
      waited += 64;
      if (waited > limit_cycles) fail($sformatf("%0d operations still pending after %0d cycles", pending_operations(), waited));
    end
    do begin
      read_register(REG_STATUS, status);
      reads++;
      if (reads > 50) fail($sformatf("STATUS reads %08h with every operation answered", status));
    end while (!status[2]);
    check_map_log();
  endtask

  task automatic procedure_counters();
    bit [31:0] evicts;
    bit [31:0] faults;
    bit [31:0] discards;
    bit [31:0] failures;
    bit [31:0] errors;
    int base;
    read_register(REG_EVICTS, evicts);
    read_register(REG_FAULTS, faults);
    read_register(REG_DISCARDS, discards);
    read_register(REG_FAILURES, failures);
    read_register(REG_AXI_ERRORS, errors);
    if (evicts != count_evicts) fail($sformatf("EVICTS reads %0d, %0d completed OK", evicts, count_evicts));
    if (discards != count_discards) fail($sformatf("DISCARDS reads %0d, %0d completed OK", discards, count_discards));
    if (faults != count_faults_ok && faults != count_faults_ok + count_faults_error)
      fail($sformatf("FAULTS reads %0d, %0d pages returned OK and %0d ended with an error", faults, count_faults_ok,
                     count_faults_error));
    base = count_failures + count_faults_ok + count_faults_error - int'(faults);
    if (failures != base) fail($sformatf("FAILURES reads %0d, expected %0d", failures, base));
    if (errors < injected_bursts || errors > injected_beats)
      fail($sformatf("AXI_ERRORS reads %0d for %0d error responses given", errors, injected_bursts));
  endtask

  task automatic procedure_allocator();
    bit [31:0] free;
    bit [31:0] bump;
    bit [31:0] depth;
    int live[int];
    int cached;
    foreach (slot_owner[key]) live[int'(key >> 20)] = live.exists(int'(key >> 20)) ? live[int'(key >> 20)] + 1 : 1;
    for (int c = 1; c <= class_count; c++) begin
      read_register(class_register(REG_FREE_COUNT, c), free);
      if (allocator_exact && int'(free) != slot_count[c] - (live.exists(c) ? live[c] : 0))
        fail($sformatf("class %0d: FREE_COUNT %0d with %0d of %0d slots holding pages", c, free,
                       live.exists(c) ? live[c] : 0, slot_count[c]));
      // BUMP and STACK_DEPTH of the raw class, and of any class whose FREE_COUNT is off
      if (c != 16 && (!allocator_exact || int'(free) == slot_count[c] - (live.exists(c) ? live[c] : 0))) continue;
      read_register(class_register(REG_BUMP, c), bump);
      read_register(class_register(REG_STACK_DEPTH, c), depth);
      if (bump > slot_count[c] || depth % 8 != 0 || depth > slot_count[c])
        fail($sformatf("class %0d: BUMP %0d, STACK_DEPTH %0d with SLOT_COUNT %0d", c, bump, depth, slot_count[c]));
      // The rest of FREE_COUNT is the ready slot and the 32-entry cache
      cached = int'(free) - (slot_count[c] - int'(bump)) - int'(depth);
      if (cached < 0 || cached > 33)
        fail($sformatf("class %0d: FREE_COUNT %0d, BUMP %0d and STACK_DEPTH %0d leave %0d slots in the cache",
                       c, free, bump, depth, cached));
    end
  endtask

  task automatic procedure_finish();
    procedure_quiet();
    procedure_counters();
    procedure_allocator();
  endtask

  // A core reset in the middle of whatever is running, then the restart. With placed set, the reset
  // waits for a point from which its release comes an odd or an even number of rising edges of core_clk
  // after the release before.
  task automatic procedure_reset(int length, bit [7:0] lanes, bit short_release, bit placed, bit odd);
    int restarts[LANES];
    int starts[LANES];
    for (int lane = 0; lane < lane_count; lane++) restarts[lane] = far_restarts[lane];
    for (int lane = 0; lane < lane_count; lane++) starts[lane] = clock_starts[lane];
    if (placed) begin
      @(posedge core_clk);
      #(0.1 * period);
      if ((core_rises - release_rises + length) % 2 != odd) cycles(1);
    end
    assert_core_reset(length, short_release);
    for (int lane = 0; lane < lane_count; lane++)
      while (lanes[lane] && far_restarts[lane] == restarts[lane] && far_state[lane] != FAR_CODE) cycles(1);
    for (int lane = 0; lane < lane_count; lane++)
      if (clock_starts[lane] != starts[lane] + 1)
        fail($sformatf("lane %0d: tx_fwd_clk started %0d times after the core reset released at %0.3f ns", lane,
                       clock_starts[lane] - starts[lane], core_release_time));
    forget_after_reset();
  endtask

  // Shared procedures run one at a time in this process and are called by ticket. This keeps
  // one copy of each in the compiled bench rather than one inlined into every test.
  localparam int PROCEDURE_POWER_UP = 0;
  localparam int PROCEDURE_READY = 2;
  localparam int PROCEDURE_START = 3;
  localparam int PROCEDURE_LINKS = 4;
  localparam int PROCEDURE_QUIET = 5;
  localparam int PROCEDURE_COUNTERS = 6;
  localparam int PROCEDURE_ALLOCATOR = 7;
  localparam int PROCEDURE_FINISH = 8;
  localparam int PROCEDURE_RESET = 9;
  localparam int PROCEDURE_CHECKPOINT = 10;

  int procedure_codes[$];
  int procedure_arguments[$];
  int procedures_called = 0;
  int procedures_done = 0;
  event procedure_requested;
  event procedure_finished;

  initial begin
    int code;
    int argument;
    forever begin
      @(procedure_requested);
      while (procedure_codes.size() > 0) begin
        code = procedure_codes.pop_front();
        argument = procedure_arguments.pop_front();
        case (code)
          PROCEDURE_POWER_UP: procedure_power_up();
          PROCEDURE_READY: procedure_ready();
          PROCEDURE_START: procedure_start(argument[7:0]);
          PROCEDURE_LINKS: procedure_links(argument[7:0]);
          PROCEDURE_QUIET: procedure_quiet();
          PROCEDURE_COUNTERS: procedure_counters();
          PROCEDURE_ALLOCATOR: procedure_allocator();
          PROCEDURE_FINISH: procedure_finish();
          PROCEDURE_CHECKPOINT: begin
            procedure_quiet();
            procedure_counters();
          end
          default: procedure_reset(argument[15:8], argument[7:0], argument[16], argument[17], argument[18]);
        endcase
        procedures_done++;
        -> procedure_finished;
      end
    end
  end

  task automatic call(int code, int argument = 0);
    int ticket;
    procedure_codes.push_back(code);
    procedure_arguments.push_back(argument);
    procedures_called++;
    ticket = procedures_called;
    -> procedure_requested;
    while (procedures_done < ticket) @(procedure_finished);
  endtask

  task automatic power_up();
    call(PROCEDURE_POWER_UP);
  endtask

  task automatic wait_ready();
    call(PROCEDURE_READY);
  endtask

  task automatic start_engine(bit [7:0] lanes = 8'hFF);
    call(PROCEDURE_START, lanes);
  endtask

  task automatic wait_links(bit [7:0] lanes);
    call(PROCEDURE_LINKS, lanes);
  endtask

  task automatic wait_quiet();
    call(PROCEDURE_QUIET);
  endtask

  task automatic check_counters();
    call(PROCEDURE_COUNTERS);
  endtask

  task automatic check_allocator();
    call(PROCEDURE_ALLOCATOR);
  endtask

  task automatic finish_checks();
    call(PROCEDURE_FINISH);
  endtask

  task automatic checkpoint();
    call(PROCEDURE_CHECKPOINT);
  endtask

  task automatic core_reset_and_restart(int length, bit [7:0] lanes, bit short_release = 0);
    call(PROCEDURE_RESET, (int'(short_release) << 16) | (length << 8) | lanes);
  endtask

  // A core reset of length cycles released an odd or an even number of cycles after the release before
  task automatic core_reset_placed(int length, bit odd);
    call(PROCEDURE_RESET, (int'(odd) << 18) | (1 << 17) | (length << 8) | 8'hFF);
  endtask

  // Pages: the reference pages, then synthetic ones of the given kinds
  function automatic void make_pages(int count, int kinds[$], longint unsigned seed);
    PageSource::load_cases(count);
    for (int n = 0; n < count; n++) PageSource::make_page(case_page_count + n, kinds[n % kinds.size()], mix64(seed + n));
  endfunction

  function automatic void mixed_pages(int count, longint unsigned seed);
    int kinds[$] = '{KIND_TEXT, KIND_RECORDS, KIND_SPARSE, KIND_PERIODIC, KIND_RUNS, KIND_ZERO, KIND_MIXED,
                     KIND_FAR_REPEATS, KIND_TEXT, KIND_RECORDS, KIND_TWO_SYMBOLS, KIND_RANDOM, KIND_PERIODIC,
                     KIND_SPARSE, KIND_TEXT, KIND_RUNS};
    make_pages(count, kinds, seed);
  endfunction

  function automatic int synthetic(int n);
    return case_page_count + n;
  endfunction

  function automatic int lane_tag(int lane, int index);
    return lane * 8 + index;
  endfunction

  // Steady traffic on one lane: E0 E1 F0 F1, then each EVICT followed by a FAULT of its tag,
  // so that two pages wait for the transmit direction while the next EVICT arrives
  function automatic void steady_stream(int lane, int evicts, int tags, int first_page, int page_base, int page_span,
                                        bit discards);
    for (int n = 0; n < evicts; n++) begin
      if (discards && n >= 4 && n % 4 == 0) discard(lane, lane_tag(lane, (n - 3) % tags));
      evict(lane, lane_tag(lane, n % tags), page_base + (first_page + 5 * n) % page_span);
      if (n == 1) fault(lane, lane_tag(lane, 0), random_below(64));
      if (n >= 1) fault(lane, lane_tag(lane, n % tags), random_below(64));
    end
  endfunction

  // Sustained traffic on one lane over its eight tags. Each EVICT is followed by a FAULT of the page
  // evicted two EVICTs before, long completed, except that every sixth FAULT is a refault of the page
  // just evicted. Every sixth step also discards the page that it has just faulted, which is evicted
  // again before it is next faulted.
  function automatic void sustained_stream(int lane, int evicts, int first, int mix[$]);
    for (int n = 0; n < evicts; n++) begin
      evict(lane, lane_tag(lane, n % 8), mix[(first + 5 * n) % mix.size()]);
      if (n % 6 == 4) fault(lane, lane_tag(lane, n % 8), random_below(64));
      else if (n >= 2) fault(lane, lane_tag(lane, (n - 2) % 8), random_below(64));
      if (n % 6 == 3) discard(lane, lane_tag(lane, (n - 2) % 8));
    end
  endfunction

  function automatic int least_rate(longint flits[LANES], realtime span);
    real least = 1.0e9;
    real rate;
    for (int lane = 0; lane < lane_count; lane++) begin
      rate = 2.0 * flits[lane] * 1000.0 / (span / core_period);
      if (rate < least) least = rate;
    end
    return int'(least + 0.5);
  endfunction

  task automatic measure_window(realtime start, int length, output int rx_rate, output int tx_rate);
    window_start = start;
    window_end = start + length * period;
    for (int lane = 0; lane < lane_count; lane++) begin
      window_rx_flits[lane] = 0;
      window_tx_flits[lane] = 0;
      window_rx_no_credit[lane] = 0;
      window_rx_no_credit_header[lane] = 0;
      window_rx_idle[lane] = 0;
      window_tx_no_credit[lane] = 0;
      window_tx_idle[lane] = 0;
      window_tx_idle_page[lane] = 0;
    end
    while ($realtime < window_end + 4 * period) cycles(64);
    for (int lane = 0; lane < lane_count; lane++) begin
      note($sformatf("lane %0d: %0d flits in and %0d out over %0d cycles", lane, window_rx_flits[lane],
                     window_tx_flits[lane], length));
      note($sformatf("lane %0d: in, %0d cycles without a credit (%0d in a header) and %0d with nothing to send", lane,
                     window_rx_no_credit[lane], window_rx_no_credit_header[lane], window_rx_idle[lane]));
      note($sformatf("lane %0d: out, %0d cycles without a credit and %0d with one unused (%0d inside a page)", lane,
                     window_tx_no_credit[lane], window_tx_idle[lane], window_tx_idle_page[lane]));
    end
    rx_rate = least_rate(window_rx_flits, window_end - window_start);
    tx_rate = least_rate(window_tx_flits, window_end - window_start);
  endtask

  function automatic longint segment_reads();
    longint total = 0;
    for (int lane = 0; lane < lane_count; lane++) total += requests_by_id[ID_SEGMENT_READ + lane];
    return total;
  endfunction

  // Segment reads of three raw pages pile up behind a stalled read address channel while a FAULT's map
  // read waits among them. Once the channel runs again the map read must not wait for the segment reads,
  // of which only the one already offered may go first.
  task automatic read_turns();
    int tags[3];
    longint started[3];
    longint map_reads;
    longint reads;
    int waited = 0;
    for (int lane = 0; lane < 3; lane++) begin
      tags[lane] = -1;
      for (int n = 2; n >= 0; n--) if (tag_contents(lane_tag(lane, n)) >= 0) tags[lane] = lane_tag(lane, n);
      if (tags[lane] < 0) fail($sformatf("lane %0d holds no page for the read turns", lane));
      started[lane] = requests_by_id[ID_SEGMENT_READ + lane];
      fault(lane, tags[lane], 16 * lane);
    end
    for (int lane = 0; lane < 3; lane++)
      while (requests_by_id[ID_SEGMENT_READ + lane] == started[lane]) cycles(1);
    memory_ready_percent = 0;
    map_reads = requests_by_id[ID_MAP_READ];
    fault(7, lane_tag(7, 6), 0);
    cycles(100);
    reads = segment_reads();
    memory_ready_percent = 100;
    while (requests_by_id[ID_MAP_READ] == map_reads) begin
      cycles(1);
      waited++;
      if (waited > 5000) fail("the FAULT's map read never left after the read channel stalled");
    end
    if (segment_reads() - reads > 1)
      fail($sformatf("a map read waited behind %0d segment reads once the read channel ran again", segment_reads() - reads));
  endtask

  // Tests
  task automatic test_workload(bit incompressible);
    int rx_rate;
    int tx_rate;
    int length = incompressible ? 8192 : 16384;
    realtime idle_start;
    bit [31:0] depth;
    longint fills;
    int failures;
    int kinds[$] = '{KIND_RANDOM};
    int mix[$];
    set_layout(64, 160, 0);
    make_pages(incompressible ? 16 : 0, kinds, 64'h1F0);
    // The workload's mix is every reference page that compresses at all, so the random one is left out
    for (int page = 0; page < case_page_count; page++)
      if (!(case_raw[case_index(0, page, 0)] && case_raw[case_index(0, page, 1)] && case_raw[case_index(0, page, 2)] &&
            case_raw[case_index(0, page, 3)]))
        mix.push_back(page);
    for (int lane = 0; lane < lane_count; lane++) far_latency[lane] = 21 * period;
    // Random pages are stored raw in class 16, whose slots just cover three pages per lane and two in
    // flight. Class 1, which only the zero page uses here, is kept small for B5 and B6 below.
    if (incompressible) begin
      slot_count[16] = 8 * 4 * 5 + 8;
      slot_count[1] = 32;
    end
    power_up();
    start_engine();
    for (int lane = 0; lane < lane_count; lane++)
      if (incompressible) steady_stream(lane, 12, 3, lane * 3, synthetic(0), 16, 1);
      else sustained_stream(lane, 14, lane * 3, mix);
    measure_window($realtime + (incompressible ? 5000 : 7000) * period, length, rx_rate, tx_rate);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (command_queue[lane].size() == 0) fail($sformatf("lane %0d ran out of commands inside the window", lane));
      command_queue[lane].delete();
    end
    note($sformatf("least rate in %0d bytes per 1,000 cycles, out %0d", rx_rate, tx_rate));
    finish_checks();
    if (incompressible) begin
      $display("FIGURE incompressible_bytes_per_kcycle %0d", rx_rate < tx_rate ? rx_rate : tx_rate);
      read_turns();

      // B5: class 1 spent from its bump pointer, 28 of its slots freed so that 8 spill to the stack,
      // then 28 slots asked for on six lanes, which must wait for the fill and never fail. Lane 5 sends
      // two pages, and the fill comes so late that its next segment ends while its request still waits.
      // B6: the fill's data comes late while the last zero page is discarded and returns its slots.
      for (int lane = 0; lane < lane_count; lane++) evict(lane, lane_tag(lane, 4), 0);
      wait_quiet();
      for (int lane = 0; lane < lane_count - 1; lane++) discard(lane, lane_tag(lane, 4));
      wait_quiet();
      check_allocator();
      inject(0, ID_FILL, ID_FILL, 0, '1, 0, 8, 3000, 0);
      for (int lane = 0; lane < 6; lane++) evict(lane, lane_tag(lane, 5), 0);
      evict(5, lane_tag(5, 6), 0);
      Traffic::queue(lane_count - 1, OP_DISCARD, lane_tag(lane_count - 1, 4), -1, 0, 0, 1500);
      for (int lane = 0; lane < 6; lane++) fault(lane, lane_tag(lane, 5), 3 * lane);
      fault(5, lane_tag(5, 6), 60);
      finish_checks();
      if (requests_by_id[ID_FILL] == 0 || requests_by_id[ID_SPILL] == 0) fail("class 1 neither spilled nor filled");

      // A failed fill leaves its 8 slots on the stack, counted in STACK_DEPTH, and the class fills no more.
      // Once its cache runs dry, class 1's requests fail READ_ERROR rather than EXHAUSTED.
      for (int lane = 0; lane < 6; lane++) discard(lane, lane_tag(lane, 5));
      wait_quiet();
      read_register(class_register(REG_STACK_DEPTH, 1), depth);
      if (depth < 8) fail($sformatf("class 1 has %0d slots on its free stack before the failed fill", depth));
      fills = requests_by_id[ID_FILL];
      failures = count_failures;
      injections.delete();
      inject(0, ID_FILL, ID_FILL, 0, '1, 0, 1, 0, 1);
      for (int lane = 0; lane < 6; lane++) begin
        evict(lane, lane_tag(lane, 7), 0, (1 << ST_OK) | (1 << ST_READ_ERROR));
        fault(lane, lane_tag(lane, 7), 11 * lane);
      end
      finish_checks();
      expect_register(class_register(REG_STACK_DEPTH, 1), depth, "class 1 STACK_DEPTH after a failed fill");
      if (requests_by_id[ID_FILL] != fills + 1)
        fail($sformatf("class 1 issued %0d fills, one of them failed", requests_by_id[ID_FILL] - fills));
      if (count_failures == failures) fail("every request of class 1 was granted after its fill failed");
    end else begin
      idle_start = $realtime;
      cycles(2048);
      $display("FIGURE lane_bytes_per_kcycle %0d", rx_rate < tx_rate ? rx_rate : tx_rate);
      $display("FIGURE load_start_ns %0d", longint'(window_start));
      $display("FIGURE load_end_ns %0d", longint'(window_end));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
    end
  endtask

  task automatic test_ordering();
    bit [255:0] entry;
    longint unsigned address;
    int kinds[$] = '{KIND_TEXT, KIND_PERIODIC};
    set_layout(64, 96, 1);
    make_pages(10, kinds, 64'h77);
    PageSource::make_page(synthetic(2), KIND_LADDER, 0);
    PageSource::make_page(synthetic(3), KIND_LADDER, 4);
    for (int n = 4; n < 6; n++) PageSource::make_page(synthetic(n), KIND_RANDOM_TAIL, n);
    for (int n = 6; n < 10; n++) PageSource::make_page(synthetic(n), KIND_LATE_RAW, n - 6);
    memory_ready_percent = 60;
    memory_gap_percent = 25;
    memory_latency_min = 8;
    memory_latency_max = 90;
    power_up();
    start_engine();

    // EVICT then FAULT: the refault returns the new page
    evict(0, 1, 0);
    fault(0, 1, 40);
    evict(0, 1, 1);
    fault(0, 1, 3);
    // FAULT then DISCARD: the FAULT reads its slots before they are freed
    evict(1, 9, 2);
    fault(1, 9, 63);
    discard(1, 9);
    fault(1, 9, 0);
    // EVICT then DISCARD: the DISCARD frees the new page
    evict(2, 17, 3);
    evict(2, 17, 4);
    discard(2, 17);
    fault(2, 17, 9);
    // DISCARD then FAULT
    discard(3, 25);
    evict(3, 26, 5);
    discard(3, 26);
    fault(3, 26, 17);
    // EVICT EVICT FAULT
    evict(4, 33, 7);
    evict(4, 33, 8);
    fault(4, 33, 31);
    // Refaults with the faulting line in each segment
    evict(5, 41, 9);
    for (int line = 0; line < 64; line += 21) fault(5, 41, line);
    // One tag moved to another lane once its operations are done
    evict(6, 49, 10);
    fault(7, 49, 50);
    discard(6, 49);
    fault(7, 49, 2);
    // More operations on one lane than it holds at once
    for (int n = 0; n < 2; n++) evict(7, 57 + n, 11 + n);
    for (int n = 0; n < 2; n++) fault(7, 57 + n, 8 * n);
    discard(7, 58);
    fault(7, 58, 1);
    wait_quiet();

    // Tracker cases B1, B2, B3 and B8, with short random AXI latencies
    memory_latency_min = 2;
    memory_latency_max = 30;
    // B1: DISCARD DISCARD; and FAULT then DISCARD with the FAULT's read data held back, which is also B3
    evict(0, 2, 6);
    discard(0, 2);
    discard(0, 2);
    inject(0, ID_SEGMENT_READ + 1, ID_SEGMENT_READ + 2, 0, '1, 0, 128, 500, 0);
    evict(1, 10, 7);
    fault(1, 10, 5);
    discard(1, 10);
    evict(2, 18, 9);
    fault(2, 18, 33);
    discard(2, 18);
    fault(2, 18, 0);
    // B2: FAULT of an absent tag with an EVICT of it at once behind
    fault(3, 27, 0);
    evict(3, 27, 5);
    fault(3, 27, 10);
    // B8: DISCARD of an absent tag, then EVICT of it after 2 to 20 idle cycles
    for (int lane = 4; lane < lane_count; lane++)
      for (int n = 0; n < 3; n++) begin
        discard(lane, lane_tag(lane, 4 + n));
        evict(lane, lane_tag(lane, 4 + n), (lane + n) % page_count, 0, 2 + (lane - 4) * 2 + n * 6 + (lane == 7 && n == 2));
      end
    wait_quiet();
    injections.delete();

    // B9: two lanes ask for one class 0 to 3 cycles apart, and every FAULT returns its own page
    for (int lane = 0; lane < lane_count; lane++) evict(lane, lane_tag(lane, 7), 5, 0, lane % 2 ? lane / 2 : 0);
    for (int lane = 0; lane < lane_count; lane++) fault(lane, lane_tag(lane, 7), 8 * lane);

    // Pages in the size classes that the reference pages leave unused replace those of B9, and half
    // of them are discarded again. The memory takes no request for a while as the EVICTs arrive, so the
    // staging rings fill and hold back the compressors.
    for (int lane = 0; lane < lane_count; lane++) begin
      evict(lane, lane_tag(lane, 7), synthetic(2 + lane % 2));
      fault(lane, lane_tag(lane, 7), 7 * lane + 1);
      if (lane % 2 == 0) discard(lane, lane_tag(lane, 7));
    end
    while (far_sending[0] == 0 || command_queue[0].size() > 2) cycles(16);
    cycles(300);
    memory_ready_percent = 0;
    cycles(2500);
    memory_ready_percent = 60;
    wait_quiet();

    // On lanes 0 to 3 a segment whose tokens pass 960 bytes in one of its last two pairs, so that the
    // first pairs of the segment behind it have reached the compares when the raw read-back takes
    // history copy B. That segment must be stored as the same bytes are in segment 0.
    for (int lane = 0; lane < 4; lane++) evict(lane, lane_tag(lane, 6), synthetic(6 + lane));
    wait_quiet();

    // Slow memory keeps the staging ring of lane 0 full, so its compressor waits for each credit with
    // pairs at the packer. The page's segments end in 825 to 904 random bytes, so the pairs still in
    // the pipeline at each segment's end must wait for room as well.
    memory_ready_percent = 4;
    evict(0, 3, synthetic(4));

    // Meanwhile on lane 4, a FAULT stopped at its first read sends zeros for its whole page, and the
    // FAULT of another page behind it must wait for that page to end before it is decoded
    entry = u_memory.read_storage((map_base >> 5) + 37);
    address = slot_base[int'(entry[5:2]) + 1] + 64 * (longint'(entry[5:2]) + 1) * entry[25:6];
    inject(0, ID_SEGMENT_READ + 4, ID_SEGMENT_READ + 4, address, address, 0, 1, 0, 1);
    fault(4, 37, 7, 1 << ST_READ_ERROR);
    fault(4, 38, 40);
    finish_checks();
  endtask

  task automatic test_registers();
    bit [31:0] value;
    longint credits;
    longint requests;
    bit [11:0] address;
    bit [11:0] rw_addresses[$];
    bit [31:0] rw_values[$];
    bit [31:0] rw_masks[$];
    bit [11:0] unlisted[$] = '{12'h01C, 12'h034, 12'h300, 12'hFFC};
    int entries;
    int latency_min;
    int latency_max;
    int sampled[$] = '{1, 16};
    int no_kinds[$] = '{KIND_TEXT};
    set_layout(64, 48, 1);
    make_pages(0, no_kinds, 0);

    // Scan shift first: every clock root runs from scan_clk. Then capture mode, functional mode and the resets.
    test_mode = 1;
    scan_running = 1;
    #20;
    scan_en = 1;
    for (int shift = 0; shift < 40; shift++) begin
      @(negedge scan_clk);
      scan_in = {random_word(), 4'(random_word())};
    end
    scan_en = 0;
    @(negedge scan_clk);

    // Capture mode: with test_mode still 1 and scan_en 0, the engine runs from scan_clk alone. The link
    // restart, the map clear and commands on every lane must work while the other clocks keep running.
    // A short map and a fast memory keep this part short at the scan clock's rate.
    entries = map_entries;
    latency_min = memory_latency_min;
    latency_max = memory_latency_max;
    core_period = 10.0;
    map_entries = 8;
    memory_latency_min = 2;
    memory_latency_max = 6;
    repeat (4) @(posedge scan_clk);
    pins_known = 1;
    repeat (8) @(posedge scan_clk);
    #3;
    core_rst_n = 1;
    repeat (4) @(posedge scan_clk);
    #3;
    reg_rst_n = 1;
    configure_register(REG_MAP_BASE_LO, map_base[31:0]);
    configure_register(REG_MAP_BASE_HI, 32'(map_base[39:32]));
    configure_register(REG_MAP_ENTRIES, map_entries);
    write_register(REG_CONTROL, 1);
    wait_ready();
    wait_links(8'hFF);
    for (int lane = 0; lane < lane_count; lane++) begin
      fault(lane, lane, lane);
      discard(lane, lane);
      fault(lane, 100 + lane, 0);
    end
    wait_quiet();
    check_counters();
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, "LINK_STATUS in capture mode");

    // Functional mode again, through a reset of both domains
    core_rst_n = 0;
    reg_rst_n = 0;
    repeat (8) @(posedge scan_clk);
    test_mode = 0;
    scan_running = 0;
    core_period = period;
    map_entries = entries;
    memory_latency_min = latency_min;
    memory_latency_max = latency_max;
    forget_after_reset();
    power_up();
    wait_links(8'hFF);

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_ID | 12'h3, ID_VALUE, "ID through reg_addr[1:0] = 3");
    expect_register(REG_CONTROL, 0, "CONTROL after reset");
    read_register(REG_STATUS, value);
    if (value[1:0] != 0 || value[31:3] != 0) fail($sformatf("STATUS reads %08h after reset", value));
    for (address = REG_MAP_BASE_LO; address <= REG_FAILURES; address += 4)
      if (address != 12'h01C) expect_register(address, 0, "reset value");
    foreach (sampled[i])
      for (int offset = 0; offset < 32; offset += 4)
        expect_register(class_register(REG_SLOT_BASE_LO + 12'(offset), sampled[i]), 0,
                        $sformatf("class %0d reset value", sampled[i]));

    // Every read-write register takes a value of its own, so that no two share an address
    rw_addresses = '{REG_MAP_BASE_LO, REG_MAP_BASE_HI, REG_MAP_ENTRIES};
    rw_values = '{map_base[31:0], 32'(map_base[39:32]), map_entries};
    rw_masks = '{32'hFFFF_FFE0, 32'h0000_00FF, 32'h001F_FFFF};
    for (int c = 1; c <= class_count; c++) begin
      rw_addresses.push_back(class_register(REG_SLOT_BASE_LO, c));
      rw_values.push_back(slot_base[c][31:0]);
      rw_masks.push_back(32'hFFFF_FFC0);
      rw_addresses.push_back(class_register(REG_SLOT_BASE_HI, c));
      rw_values.push_back(32'(slot_base[c][39:32]));
      rw_masks.push_back(32'h0000_00FF);
      rw_addresses.push_back(class_register(REG_SLOT_COUNT, c));
      rw_values.push_back(slot_count[c]);
      rw_masks.push_back(32'h000F_FFFF);
      rw_addresses.push_back(class_register(REG_STACK_BASE_LO, c));
      rw_values.push_back(stack_base[c][31:0]);
      rw_masks.push_back(32'hFFFF_FFE0);
      rw_addresses.push_back(class_register(REG_STACK_BASE_HI, c));
      rw_values.push_back(32'(stack_base[c][39:32]));
      rw_masks.push_back(32'h0000_00FF);
    end
    foreach (rw_addresses[i]) write_register(rw_addresses[i], rw_values[i]);
    foreach (rw_addresses[i]) expect_register(rw_addresses[i], rw_values[i], "read-write register");

    // Widths: all ones into the map registers and the five registers of class 9
    foreach (rw_addresses[i])
      if (i < 3 || (i >= 3 + 5 * 8 && i < 3 + 5 * 9)) begin
        write_register(rw_addresses[i], (i == 2) ? 32'hFFE5_5555 : 32'hFFFF_FFFF);
        expect_register(rw_addresses[i], ((i == 2) ? 32'hFFE5_5555 : 32'hFFFF_FFFF) & rw_masks[i], "register width");
        if (i >= 3) write_register(rw_addresses[i], rw_values[i]);
      end
    write_register(REG_MAP_ENTRIES, 32'h0010_0000);
    expect_register(REG_MAP_ENTRIES, 32'h0010_0000, "MAP_ENTRIES at its largest");
    write_register(REG_MAP_BASE_LO | 12'h2, 32'h1234_5678);
    expect_register(REG_MAP_BASE_LO, 32'h1234_5660, "MAP_BASE_LO written through reg_addr[1:0] = 2");

    // Read-only and unlisted addresses ignore writes
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    foreach (sampled[i]) begin
      write_register(class_register(REG_FREE_COUNT, sampled[i]), 32'hFFFF_FFFF);
      write_register(class_register(REG_BUMP, sampled[i]), 32'hFFFF_FFFF);
      write_register(class_register(REG_STACK_DEPTH, sampled[i]), 32'hFFFF_FFFF);
    end
    for (address = REG_AXI_ERRORS; address <= REG_FAILURES; address += 4) write_register(address, 32'hFFFF_FFFF);
    foreach (unlisted[i]) write_register(unlisted[i], 32'hFFFF_FFFF);
    foreach (unlisted[i]) expect_register(unlisted[i], 0, "unlisted address");
    for (address = REG_AXI_ERRORS; address <= REG_FAILURES; address += 4) expect_register(address, 0, "counter after a write");
    expect_register(REG_CONTROL, 0, "CONTROL after writes elsewhere");

    // The layout back in place, the clear, and writes ignored while enabled
    write_register(REG_MAP_BASE_LO, map_base[31:0]);
    write_register(REG_MAP_BASE_HI, 32'(map_base[39:32]));
    write_register(REG_MAP_ENTRIES, map_entries);
    foreach (sampled[i]) begin
      expect_register(class_register(REG_FREE_COUNT, sampled[i]), slot_count[sampled[i]],
                      $sformatf("class %0d FREE_COUNT", sampled[i]));
      expect_register(class_register(REG_BUMP, sampled[i]), 0, $sformatf("class %0d BUMP", sampled[i]));
    end
    write_register(REG_CONTROL, 32'hFFFF_FFFF);
    read_register(REG_STATUS, value);
    if (!value[1] || value[0]) fail($sformatf("STATUS reads %08h during the clear of %0d entries", value, map_entries));
    wait_ready();
    expect_register(REG_CONTROL, 1, "CONTROL");
    write_register(REG_MAP_BASE_LO, 32'h0);
    write_register(REG_MAP_ENTRIES, 32'h5);
    write_register(class_register(REG_SLOT_COUNT, 3), 32'h7);
    write_register(class_register(REG_STACK_BASE_HI, 16), 32'h0);
    expect_register(REG_MAP_BASE_LO, map_base[31:0], "MAP_BASE_LO written while enabled");
    expect_register(REG_MAP_ENTRIES, map_entries, "MAP_ENTRIES written while enabled");
    expect_register(class_register(REG_SLOT_COUNT, 3), slot_count[3], "SLOT_COUNT written while enabled");
    expect_register(class_register(REG_STACK_BASE_HI, 16), 32'(stack_base[16][39:32]), "STACK_BASE_HI written while enabled");

    // Traffic, then the counters
    for (int lane = 0; lane < lane_count; lane++) begin
      evict(lane, lane_tag(lane, 1), lane);
      fault(lane, lane_tag(lane, 1), lane * 9);
      discard(lane, lane_tag(lane, 2));
    end
    checkpoint();

    // ENABLE low holds new headers in the receive buffers; setting it again does not clear the map.
    // Lane 3's far end sends the first flit of a FAULT while the engine is enabled and idle, and the
    // second only after software has cleared ENABLE and seen STATUS.IDLE. That FAULT must wait too.
    far_hold_flit[3] = 1;
    fault(3, lane_tag(3, 1), 9);
    while (outstanding[3].size() == 0) cycles(1);
    cycles(40);
    write_register(REG_CONTROL, 0);
    read_register(REG_STATUS, value);
    if (!value[2]) fail($sformatf("STATUS reads %08h with ENABLE 0 and one header flit received", value));
    requests = axi_requests;
    far_hold_flit[3] = -1;
    credits = far_credits_received[2];
    fault(2, lane_tag(2, 1), 5);
    discard(5, lane_tag(5, 1));
    cycles(600);
    if (axi_requests != requests)
      fail($sformatf("%0d AXI requests while ENABLE was 0, after lane 3 completed a header begun before", axi_requests - requests));
    if (outstanding[3].size() != 1) fail("lane 3: a FAULT whose second flit came after ENABLE was cleared was answered");
    if (outstanding[2].size() != 1 || outstanding[5].size() != 1) fail("a command was answered while ENABLE was 0");
    if (far_credits_received[2] != credits)
      fail($sformatf("lane 2 took %0d flits of a header from its receive buffer while ENABLE was 0",
                     far_credits_received[2] - credits));
    read_register(REG_STATUS, value);
    if (!value[2] || !value[0]) fail($sformatf("STATUS reads %08h with ENABLE 0 and headers waiting", value));
    write_register(REG_CONTROL, 1);
    finish_checks();
    expect_register(REG_LINK_STATUS, 32'h0000_00FF, "LINK_STATUS");
  endtask

  // FAULT of a page whose segment was corrupted in memory: the page stops in that segment with CORRUPT
  task automatic corrupt_fault(int lane, int tag, int segment, int kind, int line);
    command_t command;
    if (!u_memory.corrupt_segment(tag, segment, kind))
      fail($sformatf("segment %0d of tag %0d cannot be corrupted in way %0d", segment, tag, kind));
    command = Traffic::make_command(lane, OP_FAULT, tag, -1, line);
    command.expect_mask = 1 << ST_CORRUPT;
    command.extra = segment + 1;
    command_queue[lane].push_back(command);
    discard(lane, tag);
  endtask

  // Address of a line of a stored segment of tag that starts with a token header (aligned), or into which
  // the bytes that the decoder takes with a token's header run from the line before; 0 when there is none
  function automatic longint unsigned token_line(int tag, bit aligned);
    bit [255:0] entry = u_memory.read_storage((map_base >> 5) + tag);
    bit [63:0] field;
    longint unsigned address;
    int length;
    int position;
    int taken;
    byte unsigned first;
    for (int segment = 0; segment < 4; segment++) begin
      field = entry[64 * segment +: 64];
      if (field[1]) continue;
      address = slot_base[int'(field[5:2]) + 1] + 64 * (longint'(field[5:2]) + 1) * field[25:6];
      length = int'(field[36:26]);
      position = 0;
      while (position < length) begin
        first = u_memory.stored_byte(address + position);
        taken = first[7] ? 2 : (first[6:0] >= 3 ? 5 : int'(first[6:0]) + 2);
        if (aligned && position > 0 && position % 64 == 0) return address + position;
        if (!aligned && position / 64 != (position + taken - 1) / 64 && position + taken <= length)
          return address + 64 * (position / 64 + 1);
        position += first[7] ? 2 : int'(first[6:0]) + 2;
      end
    end
    return 0;
  endfunction

  // One lane's read channel at the AXI pins after its first failed segment read: the cycle of that
  // read's last beat, the first map read of the watched tag since, and the segment reads accepted
  // between the two later than the engine's response and request registers explain
  bit watch_failed_read = 0;
  int watched_lane = 0;
  int watched_tag = 0;
  longint read_cycle = 0;
  longint failed_read_end = -1;
  int reads_after_failure = 0;
  longint map_read_after_failure = -1;
  localparam int READ_STOP_CYCLES = 4;

  always @(posedge core_clk) begin
    read_cycle++;
    if (watch_failed_read && core_rst_n && failed_read_end >= 0 && m_axi_arvalid && m_axi_arready) begin
      if (m_axi_arid == ID_SEGMENT_READ + watched_lane && read_cycle > failed_read_end + READ_STOP_CYCLES &&
          map_read_after_failure < 0)
        reads_after_failure++;
      if (m_axi_arid == ID_MAP_READ && m_axi_araddr == 40'(map_base + 32 * watched_tag) && map_read_after_failure < 0)
        map_read_after_failure = read_cycle;
    end
    if (watch_failed_read && core_rst_n && failed_read_end < 0 && m_axi_rvalid && m_axi_rready && m_axi_rlast &&
        m_axi_rid == ID_SEGMENT_READ + watched_lane && m_axi_rresp != 2'b00)
      failed_read_end = read_cycle;
  end

  // Arms the watcher for one lane's first failed segment read of a tag
  task automatic watch_reads(int lane, int tag);
    watched_lane = lane;
    watched_tag = tag;
    failed_read_end = -1;
    reads_after_failure = 0;
    map_read_after_failure = -1;
    watch_failed_read = 1;
  endtask

  task automatic test_errors();
    longint map_requests;
    longint lane_requests;
    longint reads;
    int lines;
    bit [255:0] entry;
    bit [63:0] field;
    longint unsigned address;
    int stopped[$] = '{17, 40, 24, 32, 33, 34, 52, 60};
    int random_kind[$] = '{KIND_RANDOM};
    set_layout(64, 48, 0);
    slot_count[16] = 6;
    make_pages(3, random_kind, 64'h3131);
    memory_ready_percent = 75;
    memory_latency_max = 100;
    power_up();
    start_engine();

    // Tags beyond MAP_ENTRIES touch no memory, and malformed commands never touch the map table
    map_requests = requests_by_id[ID_MAP_READ] + requests_by_id[ID_MAP_WRITE];
    lane_requests = requests_by_id[ID_SEGMENT_WRITE] + requests_by_id[ID_SEGMENT_READ];
    reads = 0;
    for (int id = ID_SEGMENT_READ; id < ID_SEGMENT_READ + 8; id++) reads += requests_by_id[id];
    fault(0, 64, 3);
    discard(0, 200);
    evict(0, 1000, 1);
    fault(0, 20'hFFFFF, 0);
    malformed(1, 0, 40, FORM_BAD_OPCODE);
    malformed(1, 9, 41, FORM_BAD_OPCODE, 5);
    malformed(1, 15, 42, FORM_BAD_OPCODE, 300);
    malformed(1, OP_FAULT, 43, FORM_LAST_ON_HEADER);
    malformed(1, OP_FAULT, 44, FORM_NO_LAST, 3);
    malformed(1, OP_DISCARD, 45, FORM_NO_LAST, 1);
    malformed(1, OP_EVICT, 46, FORM_EVICT_SHORT, 1000, 2);
    malformed(1, OP_EVICT, 47, FORM_EVICT_SHORT, 1, 3);
    malformed(1, OP_EVICT, 48, FORM_EVICT_LONG, 2, 5);
    malformed(1, OP_EVICT, 49, FORM_EVICT_LONG, 40, 6);
    malformed(1, OP_EVICT, 50, FORM_EVICT_SHORT, 0, 2);
    // Lanes 2 to 7 each pad a short EVICT and must then take the next header as a header
    for (int lane = 2; lane < lane_count; lane++) begin
      malformed(lane, OP_EVICT, 56 + lane, FORM_EVICT_SHORT, 5 + lane, 2);
      fault(lane, 100 + lane, lane);
    end
    wait_quiet();
    if (requests_by_id[ID_SEGMENT_WRITE] + requests_by_id[ID_SEGMENT_READ] != lane_requests)
      fail("segment writes or reads for tags beyond MAP_ENTRIES");
    if (requests_by_id[ID_MAP_READ] + requests_by_id[ID_MAP_WRITE] != map_requests)
      fail("map table accessed for tags beyond MAP_ENTRIES or malformed commands");
    for (int id = ID_SEGMENT_READ; id < ID_SEGMENT_READ + 8; id++) reads -= requests_by_id[id];
    if (reads != 0) fail("segment reads for tags beyond MAP_ENTRIES or malformed commands");
    // Pages in place for the error cases, the lane with the malformed commands still working,
    // and an exhausted class that keeps the old page and wakes the operation behind it
    evict(1, 40, 6);
    // A one-flit message straight behind an EVICT is dropped alone
    malformed(1, OP_FAULT, 0, FORM_LAST_ON_HEADER);
    fault(1, 40, 12);
    fault(1, 46, 0);
    fault(1, 48, 0);
    evict(2, 16, synthetic(0));
    fault(2, 16, 1);
    evict(2, 17, synthetic(1), 1 << ST_EXHAUSTED);
    fault(2, 17, 0);
    evict(2, 18, synthetic(2), 1 << ST_EXHAUSTED);
    fault(2, 18, 20);
    fault(2, 16, 60);
    evict(3, 24, 7);
    evict(4, 32, 3);
    evict(4, 33, 5);
    evict(4, 34, 6);
    evict(5, 52, 1);
    evict(6, 54, 2);
    evict(0, 3, 1);
    evict(0, 4, 6);
    evict(0, 5, 0);
    evict(0, 6, 0);
    evict(1, 11, 1);
    // B4: an EVICT aborted after its first grants, whose first segment write is answered late, while
    // another lane asks for the same class
    inject(1, ID_SEGMENT_WRITE, ID_SEGMENT_WRITE, 0, '1, 0, 1, 2500, 0);
    malformed(0, OP_EVICT, 1, FORM_EVICT_SHORT, 1600, 6);
    evict(7, 60, 6);
    fault(7, 60, 20);
    fault(0, 1, 0);
    wait_quiet();
    check_allocator();
    // The EVICT must not ask for class 16 before the DISCARD has returned its slots
    discard(2, 16);
    wait_quiet();
    evict(2, 17, synthetic(1));
    fault(2, 17, 33);

    // Segment write error: the old page is kept
    inject(1, 3, 3, 0, '1, 1, 1, 0, 1);
    evict(3, 24, 5, 1 << ST_WRITE_ERROR);
    fault(3, 24, 45);

    // Map entry read errors on FAULT, DISCARD and EVICT
    for (int n = 0; n < 3; n++) begin
      inject(0, ID_MAP_READ, ID_MAP_READ, map_base + 32 * (32 + n), map_base + 32 * (32 + n), 0, 1, 0, 1);
    end
    fault(4, 32, 7, 1 << ST_READ_ERROR);
    discard(4, 33, 1 << ST_READ_ERROR);
    evict(4, 34, 0, 1 << ST_READ_ERROR);
    fault(4, 32, 8);
    fault(4, 33, 9);
    fault(4, 34, 10);

    // Segment read error after the page has started: zeros and a READ_ERROR trailer
    entry = u_memory.read_storage((map_base >> 5) + 52);
    lines = 0;
    for (int segment = 0; segment < 4; segment++) lines += (int'(entry[64 * segment + 26 +: 11]) + 63) / 64;
    inject(0, ID_SEGMENT_READ + 5, ID_SEGMENT_READ + 5, 0, '1, lines - 1, 1, 2500, 1);
    fault(5, 52, 2, 1 << ST_READ_ERROR);
    fault(5, 52, 2);

    // A stored segment that no longer decodes to 1,024 bytes
    corrupt_fault(6, 54, 3, u_memory.CORRUPT_MATCH_LENGTH, 4);
    corrupt_fault(0, 3, 1, u_memory.CORRUPT_MATCH_DISTANCE, 9);
    corrupt_fault(1, 11, 0, u_memory.CORRUPT_STORED_LENGTH, 40);
    finish_checks();

    // On every lane, four FAULTs of one page, of which the second and third stop at their first read and
    // are answered READ_ERROR. The second is decoded while the first is still sent, and must not lend its
    // status to it. The third stops while the second still sends its zeros, so the fourth must wait for
    // room for its page in the decompressor.
    wait_quiet();
    injections.delete();
    foreach (stopped[lane]) begin
      entry = u_memory.read_storage((map_base >> 5) + stopped[lane]);
      field = entry[64 * (lane / 2) +: 64];
      address = slot_base[int'(field[5:2]) + 1] + 64 * (longint'(field[5:2]) + 1) * field[25:6];
      inject(0, ID_SEGMENT_READ, ID_SEGMENT_READ + 7, address, address, 1, 2, 0, 1);
      fault(lane, stopped[lane], 8 * lane + 3);
      fault(lane, stopped[lane], 8 * lane + 3, 1 << ST_READ_ERROR);
      fault(lane, stopped[lane], 8 * lane + 3, 1 << ST_READ_ERROR);
      fault(lane, stopped[lane], 8 * lane + 3);
    end

    // A FAULT of a raw page whose first read (segment 0, line 0) fails, with every read answered after
    // 8 cycles. Once the error is back the FAULT issues no more reads, and it finishes for ordering when
    // the reads already issued have returned, so the FAULT of the same tag behind it reads the map entry
    // within 64 cycles of the error, where those reads take about 10. The engine registers read data on
    // input and holds a read offer and its address in registers, so a read accepted within
    // READ_STOP_CYCLES of the error was already on its way.
    wait_quiet();
    injections.delete();
    entry = u_memory.read_storage((map_base >> 5) + 17);
    field = entry[63:0];
    if (!field[1]) fail("segment 0 of tag 17 is not raw");
    address = slot_base[int'(field[5:2]) + 1] + 64 * (longint'(field[5:2]) + 1) * field[25:6];
    inject(0, ID_SEGMENT_READ, ID_SEGMENT_READ, address, address, 0, 1, 0, 1);
    memory_ready_percent = 100;
    memory_latency_min = 8;
    memory_latency_max = 8;
    reads = requests_by_id[ID_SEGMENT_READ];
    watch_reads(0, 17);
    fault(0, 17, 0, 1 << ST_READ_ERROR);
    fault(0, 17, 9);
    wait_quiet();
    watch_failed_read = 0;
    if (failed_read_end < 0) fail("the first read of tag 17 was not answered with an error");
    note($sformatf("FAULT of tag 17 failed at its first read: %0d segment reads by both FAULTs, the map read behind it %0d cycles after the error",
                   requests_by_id[ID_SEGMENT_READ] - reads, map_read_after_failure - failed_read_end));
    if (reads_after_failure > 0)
      fail($sformatf("FAULT of tag 17 went on reading after its first read failed: %0d segment reads accepted more than %0d cycles after the error",
                     reads_after_failure, READ_STOP_CYCLES));
    if (map_read_after_failure < 0 || map_read_after_failure > failed_read_end + 64)
      fail($sformatf("the FAULT behind a failed one read the map entry %0d cycles after the error, not once the reads already issued had returned",
                     map_read_after_failure - failed_read_end));

    // The same failure on lane 1 while lane 0 starts a FAULT of another tag, which must leave lane 1's
    // failure in place. Lane 0's FAULT is sent 64 cycles after the failed beat, so that it starts once
    // lane 1's reads in flight are back and before the skip of lane 1's segment 3, which waits for
    // room in the read return.
    wait_quiet();
    injections.delete();
    inject(0, ID_SEGMENT_READ + 1, ID_SEGMENT_READ + 1, address, address, 0, 1, 0, 1);
    watch_reads(1, 17);
    fault(1, 17, 0, 1 << ST_READ_ERROR);
    wait (failed_read_end >= 0);
    cycles(64);
    fault(0, 40, 5);
    wait_quiet();
    watch_failed_read = 0;
    if (reads_after_failure > 0)
      fail($sformatf("FAULT of tag 17 on lane 1 went on reading after its first read failed while lane 0 started a FAULT: %0d segment reads accepted more than %0d cycles after the error",
                     reads_after_failure, READ_STOP_CYCLES));
    memory_ready_percent = 75;
    memory_latency_min = 12;
    memory_latency_max = 100;

    // Read errors that the decoder meets inside a segment: in the line that holds the rest of a token
    // whose header ends the line before, in the middle of a raw segment, and in a line that starts with a
    // token header. Each page ends READ_ERROR as for any failed read. A FAULT reads nothing after a failed
    // read, so two errors in one page are made one after the other.
    wait_quiet();
    address = token_line(4, 0);
    if (address == 0) fail("no token of tag 4 runs across a line boundary");
    inject(0, ID_SEGMENT_READ, ID_SEGMENT_READ, address, address, 0, 1, 0, 1);
    fault(0, 4, 21, 1 << ST_READ_ERROR);
    entry = u_memory.read_storage((map_base >> 5) + 17);
    field = entry[64 * 2 +: 64];
    address = slot_base[16] + 64 * 16 * longint'(field[25:6]) + 64 * 7;
    inject(0, ID_SEGMENT_READ + 1, ID_SEGMENT_READ + 1, address, address, 0, 1, 0, 1);
    fault(1, 17, 40, 1 << ST_READ_ERROR);
    wait_quiet();
    address = token_line(4, 1);
    if (address == 0) fail("no token of tag 4 starts a line");
    inject(0, ID_SEGMENT_READ, ID_SEGMENT_READ, address, address, 0, 1, 0, 1);
    fault(0, 4, 50, 1 << ST_READ_ERROR);

    // Stored lengths that do not fit the tokens: one byte short where the last token is a match, one byte
    // long, and a raw segment of 1,023 bytes
    corrupt_fault(2, 5, 1, u_memory.CORRUPT_STORED_LENGTH, 30);
    corrupt_fault(3, 6, 2, u_memory.CORRUPT_STORED_LONGER, 7);
    corrupt_fault(1, 17, 3, u_memory.CORRUPT_RAW_LENGTH, 63);

    // Map entry write error last, since it leaves the entry undefined
    inject(1, ID_MAP_WRITE, ID_MAP_WRITE, map_base + 32 * 56, map_base + 32 * 56, 0, 1, 0, 1);
    evict(7, 56, 1, 1 << ST_WRITE_ERROR);
    wait_quiet();
    check_counters();
  endtask

  // A core reset held for length cycles and released an odd or an even number of cycles after the release
  // before, while a page goes each way on every lane. A register read is raised in the reset, and each
  // far end sends a FAULT header as soon as its link is up again, which waits for ENABLE in the receive
  // buffer and must find the map cleared. Tag 6 of each lane holds a page from the step before.
  task automatic parity_reset(int length, bit odd, int step);
    bit [31:0] value;
    realtime acknowledged;
    longint previous_release;
    longint spacing;
    logic request_at_release;
    for (int lane = 0; lane < lane_count; lane++) begin
      fault(lane, lane_tag(lane, 6), 7 * lane + step);
      evict(lane, lane_tag(lane, 4), (lane + step) % page_count);
    end
    cycles(800 + 200 * step);

    // The reset falls 6 to 9 ns before the host raises reg_req, 3 ns after a rising edge of reg_clk, so
    // the request reaches the core domain about as the reset ends
    @(posedge reg_clk);
    #14;
    for (int lane = 0; lane < lane_count; lane++)
      if (!far_sending[lane] || !far_receiving[lane])
        fail($sformatf("lane %0d: no page in both directions for the core reset of %0d cycles", lane, length));
    previous_release = release_rises;
    fork
      begin
        @(posedge core_rst_n);
        request_at_release = reg_req;
      end
      begin
        core_reset_placed(length, odd);
        for (int lane = 0; lane < lane_count; lane++) begin
          command_queue[lane].delete();
          fault(lane, lane_tag(lane, 4), 2 * lane);
          fault(lane, lane_tag(lane, 6), 63 - lane);
          if (step < 3) evict(lane, lane_tag(lane, 6), (lane + step + 2) % page_count);
        end
      end
      begin
        read_register(REG_ID, value);
        acknowledged = $realtime;
      end
    join
    spacing = release_rises - previous_release;
    if (spacing % 2 != odd || length < 8)
      fail($sformatf("core reset of %0d cycles released %0d cycles after the one before", length, spacing));
    note($sformatf("core reset of %0d cycles released at %0.3f ns, %0d cycles after the one before", length,
                   core_release_time, spacing));
    if (request_at_release !== 1'b1) fail("the register read was not raised within the core reset");
    if (value != ID_VALUE) fail($sformatf("ID read across a core reset of %0d cycles returns %08h", length, value));
    if (acknowledged < core_release_time)
      fail($sformatf("register read acknowledged at %0.3f ns, in a core reset released at %0.3f ns", acknowledged,
                     core_release_time));

    start_engine();
    for (int lane = 0; lane < lane_count; lane++)
      if (far_first_flit[lane] < far_link_up[lane] || far_first_flit[lane] > far_link_up[lane] + far_latency[lane] + 8 * period)
        fail($sformatf("lane %0d: first header %0.3f ns after its link came up at %0.3f ns", lane,
                       far_first_flit[lane] - far_link_up[lane], far_link_up[lane]));
    checkpoint();
  endtask

  int parity_lengths[4] = '{9, 12, 10, 11};
  bit parity_odd[4] = '{1, 0, 1, 0};

  task automatic test_resets();
    bit [31:0] value;
    longint requests;
    realtime acknowledged;
    int kinds[$] = '{KIND_RECORDS, KIND_TEXT};
    set_layout(64, 64, 0);
    make_pages(2, kinds, 64'hAB);
    memory_ready_percent = 80;
    memory_gap_percent = 10;
    power_up();
    start_engine();
    for (int lane = 0; lane < lane_count; lane++) evict(lane, lane_tag(lane, 0), lane);
    wait_quiet();

    // core_rst_n alone in mid-traffic, with a register read waiting through it
    for (int lane = 0; lane < lane_count; lane++) begin
      fault(lane, lane_tag(lane, 0), lane);
      evict(lane, lane_tag(lane, 2), (lane + 3) % page_count);
      evict(lane, lane_tag(lane, 3), (lane + 4) % page_count);
    end
    cycles(2600);
    fork
      core_reset_and_restart(40, 8'hFF);
      begin
        cycles(4);
        read_register(REG_ID, value);
        acknowledged = $realtime;
      end
    join
    if (value != ID_VALUE) fail($sformatf("ID read across a core reset returns %08h", value));
    if (acknowledged < core_release_time) fail("register read acknowledged while the core domain was in reset");
    // B7: the page stored before the reset is gone
    for (int lane = 0; lane < lane_count; lane++) begin
      command_queue[lane].delete();
      fault(lane, lane_tag(lane, 0), 3);
      discard(lane, lane_tag(lane, 0));
    end
    expect_register(REG_CONTROL, 0, "CONTROL after core reset");
    expect_register(REG_EVICTS, 0, "EVICTS after core reset");
    expect_register(REG_MAP_ENTRIES, 0, "MAP_ENTRIES after core reset");
    start_engine();
    for (int lane = 0; lane < lane_count; lane++) begin
      evict(lane, lane_tag(lane, 1), (lane + 5) % page_count);
      fault(lane, lane_tag(lane, 1), 60);
    end

    // reg_rst_n alone during an access, with that traffic running
    cycles(500);
    fork
      read_register(REG_EVICTS, value);
    join_none
    repeat (2) @(posedge reg_clk);
    #4;
    reg_rst_n = 0;
    u_host.abandon();
    repeat (3) @(posedge reg_clk);
    if (reg_ack) fail("reg_ack high during reg_rst_n");
    #2;
    reg_rst_n = 1;
    expect_register(REG_ID, ID_VALUE, "ID read one cycle after reg_rst_n");
    fork
      write_register(REG_CONTROL, 1);
    join_none
    repeat (2) @(posedge reg_clk);
    #4;
    reg_rst_n = 0;
    u_host.abandon();
    repeat (2) @(posedge reg_clk);
    #2;
    reg_rst_n = 1;
    expect_register(REG_CONTROL, 1, "CONTROL after a write cut by reg_rst_n");
    checkpoint();

    // rx_fwd_clk of lane 3 stopped across a core reset, part way through an EVICT
    for (int lane = 0; lane < lane_count; lane++) evict(lane, lane_tag(lane, 6), lane);
    cycles(900);
    rx_stop[3] = 1;
    cycles(200);
    core_reset_and_restart(10, 8'hF7);
    for (int lane = 0; lane < lane_count; lane++) command_queue[lane].delete();
    start_engine(8'hF7);
    for (int lane = 0; lane < lane_count; lane += 2) evict(lane, lane_tag(lane, 7), lane + 1);
    cycles(1150);
    expect_register(REG_LINK_STATUS, 32'h0000_00F7, "LINK_STATUS with rx_fwd_clk[3] stopped");
    rx_stop[3] = 0;
    wait_links(8'hFF);
    evict(3, lane_tag(3, 7), 9);
    fault(3, lane_tag(3, 7), 44);
    finish_checks();

    // Core resets of both parities in mid-traffic
    for (int lane = 0; lane < lane_count; lane++) evict(lane, lane_tag(lane, 6), (lane + 2) % page_count);
    wait_quiet();
    for (int n = 0; n < 4; n++) parity_reset(parity_lengths[n], parity_odd[n], n);

    // The next core reset comes on a silent link. Every lane still holds credits from its far end, which
    // drives no flit or credit from here until the lane's restart code. After the restart each far end
    // grants one credit and returns the next only every 64th cycle, so a lane that kept a credit through
    // the reset sends the second flit of its answer early, and the far end reports it.
    for (int lane = 0; lane < lane_count; lane++) begin
      far_buffer[lane] = 1;
      far_consume_every[lane] = 64;
      far_silent[lane] = 1;
    end
    cycles(4);

    // MAP_ENTRIES left at its reset value of 0: nothing to clear, and every tag is out of range.
    // The core reset before it is released once too briefly to count.
    core_reset_and_restart(10, 8'hFF, 1);

    // A write held across reg_rst_n high for two reg_clk edges only is never taken
    @(posedge reg_clk);
    #4;
    reg_rst_n = 0;
    fork
      write_register(REG_MAP_BASE_LO, 32'h0000_4000);
    join_none
    repeat (2) @(posedge reg_clk);
    #4;
    reg_rst_n = 1;
    repeat (2) @(posedge reg_clk);
    #4;
    reg_rst_n = 0;
    u_host.abandon();
    repeat (3) @(posedge reg_clk);
    #2;
    reg_rst_n = 1;
    expect_register(REG_MAP_BASE_LO, 0, "MAP_BASE_LO after a write held across a short reg_rst_n release");

    map_entries = 0;
    write_register(REG_CONTROL, 1);
    wait_ready();
    requests = axi_requests;
    evict(2, 0, 4);
    fault(5, 1, 7);
    discard(6, 2);
    wait_quiet();
    check_counters();
    if (axi_requests != requests) fail($sformatf("%0d AXI requests with MAP_ENTRIES 0", axi_requests - requests));

    // A read of CONTROL (ENABLE 1) that the core side has answered when core_rst_n falls. The reset
    // falls just after the first reg_clk edge that can catch the acknowledge, more than 10 ns after the
    // core side answered, and ends some 29 ns before the port's reg_clk side takes the read data two
    // reg_clk cycles later. The read must return ENABLE as it was at the access, and 0 shows a second
    // read made after the reset. Two-state simulation sees only that second read. Whether the read data
    // is still when reg_clk samples it, or a mix of two values, is not shown here.
    fork
      read_register(REG_CONTROL, value);
      begin
        @(posedge reg_req);
        repeat (2) @(posedge reg_clk);
        core_reset_and_restart(8, 8'hFF);
      end
    join
    if (value != 1) fail($sformatf("CONTROL read answered before a core reset returns %08h, not the value at the access", value));
  endtask

  task automatic test_link();
    int rx_rate;
    int tx_rate;
    longint credits;
    longint requests;
    longint held[LANES];
    int responses_before[LANES];
    longint lines_before;
    int responses;
    int taken;
    int lines;
    int pages_read;
    int page_lines[$];
    int faulted[$];
    bit [255:0] entry;
    bit [31:0] value;
    int easy[$] = '{0, 3, 5, 6, 7, 9};
    int kinds[$] = '{KIND_TWO_SYMBOLS, KIND_PERIODIC, KIND_RUNS, KIND_FAR_REPEATS};
    int hard[$];
    set_layout(64, 96, 0);
    make_pages(4, kinds, 64'hC3);
    hard = '{10, 11, 13, synthetic(0), synthetic(1), synthetic(2), synthetic(3)};
    faulted = '{lane_tag(1, 0), lane_tag(7, 0), lane_tag(0, 1), lane_tag(6, 1), lane_tag(2, 0), lane_tag(1, 1)};
    for (int lane = 0; lane < lane_count; lane++) begin
      rx_period[lane] = (lane % 2 == 0) ? 1.249 : 1.251;
      far_latency[lane] = (lane % 4 == 0) ? 21 * period : 2 * period;
    end
    power_up();
    start_engine();

    // EVICT streams, with the far end at its stated latency on two lanes and plesiochronous clocks
    for (int lane = 0; lane < lane_count; lane++)
      for (int n = 0; n < 2; n++) evict(lane, lane_tag(lane, n), easy[(lane + n) % easy.size()]);
    measure_window($realtime + 1000 * period, 2048, rx_rate, tx_rate);
    $display("FIGURE link_rx_bytes_per_kcycle %0d", rx_rate);
    if (rx_rate < 1990)
      fail($sformatf("receive rate %0d bytes per 1,000 cycles with the far end inside its 22-cycle credit loop", rx_rate));

    // The same on pages that give the matcher the most candidates
    for (int lane = 0; lane < lane_count; lane++)
      for (int n = 3; n < 5; n++) evict(lane, lane_tag(lane, n), hard[(lane + n) % hard.size()]);
    measure_window($realtime + 1000 * period, 2048, rx_rate, tx_rate);
    $display("FIGURE matcher_bytes_per_kcycle %0d", rx_rate);
    wait_quiet();

    // Six FAULTs on lane 6 with slow memory, of two pages stored earlier from several lanes, four tags
    // of one and two of the other. A FAULT stops counting against the lane's four operations once its
    // page has been read, and never before the page's last line has come back on the lane's read ID.
    // So if the lines read so far cover at most k of the pages, taking the smallest first, the lane may
    // have taken 4 + k headers (2 flits and 2 credits each).
    memory_latency_min = 400;
    memory_latency_max = 400;
    page_lines.delete();
    foreach (faulted[n]) begin
      entry = u_memory.read_storage((map_base >> 5) + faulted[n]);
      lines = 0;
      for (int segment = 0; segment < 4; segment++) lines += (int'(entry[64 * segment + 26 +: 11]) + 63) / 64;
      page_lines.push_back(lines);
      fault(6, faulted[n], 9 * n);
    end
    page_lines.sort();
    credits = far_credits_received[6];
    lines_before = lines_read[6];
    responses = far_responses[6];
    taken = 0;
    while (command_queue[6].size() + outstanding[6].size() > 0) begin
      cycles(1);
      pages_read = 0;
      lines = 0;
      foreach (page_lines[i]) begin
        lines += page_lines[i];
        if (lines <= lines_read[6] - lines_before) pages_read++;
      end
      if (far_credits_received[6] - credits > 2 * (4 + pages_read))
        fail($sformatf("lane 6 took %0d header flits with at most %0d of the pages read, so more than four operations in flight",
                       far_credits_received[6] - credits, pages_read));
      if (far_responses[6] == responses) taken = int'(far_credits_received[6] - credits);
    end
    note($sformatf("lane 6 took %0d header flits before its first response", taken));
    wait_quiet();
    memory_latency_min = 12;
    memory_latency_max = 40;

    // A restart code from the far end while the link is up is a link fault
    far_force_code[3] = 1;
    far_force_code[5] = 1;
    cycles(12);
    far_force_code[3] = 0;
    far_force_code[5] = 0;
    cycles(200);
    read_register(REG_LINK_STATUS, value);
    if (value[15:0] != 16'h28D7) fail($sformatf("LINK_STATUS reads %08h after a restart code on lanes 3 and 5", value));

    // After the fault the lane takes no flit: a FAULT sent with the credits still held reaches neither
    // the map table nor the transmit pins, and no credit comes back for it
    requests = requests_by_id[ID_MAP_READ];
    for (int lane = 3; lane <= 5; lane += 2) begin
      held[lane] = far_credits_received[lane];
      responses_before[lane] = far_responses[lane];
      fault(lane, lane_tag(lane, 7), 3);
    end
    cycles(400);
    for (int lane = 3; lane <= 5; lane += 2) begin
      if (outstanding[lane].size() != 1) fail($sformatf("lane %0d: the far end could not send its FAULT", lane));
      if (far_credits_received[lane] != held[lane] || far_responses[lane] != responses_before[lane])
        fail($sformatf("lane %0d took a flit after its link fault", lane));
      outstanding[lane].delete();
      tag_busy.delete(lane_tag(lane, 7));
    end
    if (requests_by_id[ID_MAP_READ] != requests) fail("a FAULT sent after a link fault read the map table");
    evict(4, lane_tag(4, 6), 3);
    fault(4, lane_tag(4, 6), 0);
    wait_quiet();

    // Slow far ends after the next restart: sparse flits, slow consumption, small and large buffers
    for (int lane = 0; lane < lane_count; lane++) rx_period[lane] = 1.25;
    for (int lane = 0; lane < lane_count / 2; lane++) far_send_every[lane] = 2;
    for (int lane = lane_count / 2; lane < lane_count - 1; lane++) far_consume_every[lane] = 3;
    far_consume_pause[lane_count - 1] = 40;
    far_buffer[4] = 4;
    far_buffer[5] = 1;
    far_consume_every[5] = 200;
    far_buffer[6] = 255;
    // The link takes no flit until the restart has ended, even from a far end that sends before its code
    for (int lane = 0; lane < lane_count; lane++) far_code_late[lane] = 40;
    core_reset_and_restart(12, 8'hFF);
    start_engine();
    for (int lane = 0; lane < lane_count; lane++) evict(lane, lane_tag(lane, 0), easy[lane % easy.size()]);
    for (int lane = lane_count / 2; lane < lane_count; lane++) if (far_buffer[lane] > 1) fault(lane, lane_tag(lane, 0), 17);
    // Lane 5's far end also consumes only every 200th flit time, so each completion waits for a credit
    // before its header
    for (int n = 2; n < 6; n++) discard(5, lane_tag(5, n));
    finish_checks();
  endtask

  task automatic test_stress();
    int tag;
    int choice;
    set_layout(64, 80, 0);
    mixed_pages(8, 64'h5EED ^ random_state);
    memory_ready_percent = 50;
    memory_gap_percent = 30;
    memory_latency_min = 4;
    memory_latency_max = 120;
    for (int lane = 0; lane < lane_count; lane++) far_latency[lane] = (1 + random_below(21)) * period;
    power_up();
    start_engine();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int n = 0; n < 8; n++) begin
        tag = (random_below(4) == 0) ? 60 + random_below(4) : lane_tag(lane, random_below(4));
        choice = random_below(10);
        if (choice < 4) evict(lane, tag, random_below(page_count));
        else if (choice < 8) fault(lane, tag, random_below(64));
        else discard(lane, tag);
        command_queue[lane][command_queue[lane].size() - 1].gap = random_below(3) == 0 ? random_below(300) : 0;
      end
    end
    finish_checks();
  endtask

  // Reference pages of the read-back cases
  localparam int PAGE_ZERO = 0;
  localparam int PAGE_HALF = 3;
  localparam int PAGE_THIRD = 7;
  localparam int PAGE_RANDOM = 8;

  function automatic void copy_segment(int page, int segment, int source, int source_segment);
    for (int i = 0; i < SEGMENT_BYTES; i++)
      page_data[page * PAGE_BYTES + segment * SEGMENT_BYTES + i] =
          page_data[source * PAGE_BYTES + source_segment * SEGMENT_BYTES + i];
  endfunction

  // Eight lanes start the same incompressible EVICT in one cycle, so their raw read-backs fall in the
  // same cycles, and then a page that compresses about 2:1. The rate is reported and not judged here.
  task automatic in_phase_readbacks();
    realtime first = 1.0e12;
    realtime last = 0.0;
    realtime second[LANES];
    realtime ended[LANES];
    int rate;
    int least = 1 << 30;
    int held;
    int most_held = 0;
    int waited = 0;
    bit sending;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (far_sending[lane] || command_queue[lane].size() != 0)
        fail($sformatf("lane %0d is not idle before the in-phase EVICTs", lane));
      second[lane] = 0.0;
      ended[lane] = 0.0;
      evict(lane, lane_tag(lane, 0), PAGE_RANDOM);
      evict(lane, lane_tag(lane, 1), PAGE_HALF);
    end

    // Ends of both EVICTs on every lane
    do begin
      cycles(1);
      waited++;
      if (waited > 40000) fail("the in-phase EVICTs did not arrive within 40,000 cycles");
      sending = 0;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (second[lane] == 0.0 && command_queue[lane].size() == 0) second[lane] = $realtime;
        if (ended[lane] == 0.0 && command_queue[lane].size() == 0 && !far_sending[lane]) ended[lane] = $realtime;
        if (ended[lane] == 0.0) sending = 1;
      end
    end while (sending);

    // The forwarded clocks of lanes 0 to 3 and 4 to 7 are half a cycle apart, and so are the first flits
    for (int lane = 0; lane < lane_count; lane++) begin
      if (far_first_flit[lane] < first) first = far_first_flit[lane];
      if (far_first_flit[lane] > last) last = far_first_flit[lane];
    end
    if (last - first > period)
      fail($sformatf("the in-phase EVICTs started %0.3f ns apart", last - first));
    for (int lane = 0; lane < lane_count; lane++) begin
      rate = int'(2.0 * 2 * 2050 * 1000.0 / ((ended[lane] - far_first_flit[lane]) / period) + 0.5);
      held = int'((ended[lane] - second[lane]) / period + 0.5) - 2050;
      if (rate < least) least = rate;
      if (held > most_held) most_held = held;
      note($sformatf("lane %0d: two in-phase EVICTs at %0d bytes per 1,000 cycles, the 2:1 page held %0d cycles",
                     lane, rate, held));
    end
    $display("FIGURE in_phase_bytes_per_kcycle %0d", least);
    $display("FIGURE in_phase_half_page_held_cycles %0d", most_held);

    for (int lane = 0; lane < lane_count; lane++) begin
      fault(lane, lane_tag(lane, 0), 9 * lane);
      fault(lane, lane_tag(lane, 1), 63 - 5 * lane);
    end
    wait_quiet();
  endtask

  // Raw, raw, then segments that compress about 3:1 (or zeros), so that the third segment's history
  // writes can reach words of the second that are not yet read back. Placement 0 has the three segments
  // at the start of a page, 1 across a page boundary and 2 at the end of a page.
  int first_raw_line[3] = '{0, 32, 6};
  string placement_name[3] = '{"segments 0 to 2", "segments 2 and 3, then segment 0 of the next page",
                               "segments 1 to 3"};

  task automatic raw_pages(int lane, int placement, bit zeros);
    case (placement)
      0: evict(lane, lane_tag(lane, 2), synthetic(2 * zeros));
      1: begin
        evict(lane, lane_tag(lane, 2), PAGE_RANDOM);
        evict(lane, lane_tag(lane, 3), zeros ? PAGE_ZERO : PAGE_THIRD);
      end
      default: evict(lane, lane_tag(lane, 2), synthetic(2 * zeros + 1));
    endcase
  endtask

  task automatic raw_pages_back(int lane, int placement);
    fault(lane, lane_tag(lane, 2), (11 * lane + 16 * placement) % 64);
    if (placement == 1) fault(lane, lane_tag(lane, 3), (2 + 48 * lane) % 64);
  endtask

  task automatic watch_receive();
    window_start = $realtime;
    window_end = 1.0e12;
    for (int lane = 0; lane < lane_count; lane++) begin
      window_evicts[lane] = 0;
      for (int segment = 0; segment < 8; segment++) window_rx_no_credit_data[lane][segment] = 0;
    end
  endtask

  // Cycles in which the far end held EVICT data for want of a credit, by segment
  task automatic report_receive(int lane, int placement, bit zeros, string what);
    string counts = "";
    while (far_sending[lane] || command_queue[lane].size() != 0) cycles(16);
    for (int segment = 0; segment < (placement == 1 ? 8 : 4); segment++) begin
      counts = {counts, segment == 0 ? string'("") : string'(", "),
                $sformatf("%0d", window_rx_no_credit_data[lane][segment])};
      if (window_rx_no_credit_data[lane][segment] > 0)
        counts = {counts, $sformatf(" from flit %0d", window_rx_first_held[lane][segment])};
    end
    note($sformatf("lane %0d, raw, raw and %s in %s, %s: EVICT data held for a credit by segment %s", lane,
                   zeros ? string'("zeros") : string'("3:1"), placement_name[placement], what, counts));
  endtask

  task automatic late_write_answers();
    longint writes;

    // The write answers of the first raw segment held back 500 cycles, with lanes 3 to 5 as the control
    watch_receive();
    for (int placement = 0; placement < 3; placement++) begin
      inject(1, ID_SEGMENT_WRITE + placement, ID_SEGMENT_WRITE + placement, 0, '1, first_raw_line[placement], 16,
             500, 0);
      raw_pages(placement, placement, 0);
      raw_pages(placement + 3, placement, 0);
    end
    for (int placement = 0; placement < 3; placement++) begin
      report_receive(placement, placement, 0, "write answers of the first raw segment 500 cycles late");
      report_receive(placement + 3, placement, 0, "prompt write answers");
    end
    for (int placement = 0; placement < 3; placement++) begin
      raw_pages_back(placement, placement);
      raw_pages_back(placement + 3, placement);
    end
    wait_quiet();
    foreach (injections[n])
      if (injections[n].count != 0) fail("not every write answer due to be held back was given late");
    injections.delete();

    // The write channels take nothing for 1,000 cycles once all but the last line of the first raw
    // segment have gone. The second raw segment's tokens then find room in the staging ring, but its
    // read-back waits for that last line. A 3:1 third segment fills the output buffer first, and a
    // segment of zeros, which leaves the buffer almost empty, runs into the words not yet read back.
    for (int zeros = 0; zeros < 2; zeros++)
      for (int placement = 0; placement < 3; placement++) begin
        watch_receive();
        writes = requests_by_id[ID_SEGMENT_WRITE + placement];
        raw_pages(placement, placement, zeros);
        while (requests_by_id[ID_SEGMENT_WRITE + placement] < writes + first_raw_line[placement] + 15) begin
          cycles(1);
          if (!far_sending[placement] && command_queue[placement].size() == 0 && pending_operations() == 0)
            fail($sformatf("lane %0d: the pages ended with %0d segment writes, before the write channels were held",
                           placement, requests_by_id[ID_SEGMENT_WRITE + placement] - writes));
        end
        memory_writes_held = 1;
        cycles(1000);
        memory_writes_held = 0;
        report_receive(placement, placement, zeros, "write channels held");
        raw_pages_back(placement, placement);
      end
    window_start = 1.0e12;
    window_end = 1.0e12;
    wait_quiet();
  endtask

  // Malformed EVICTs whose segment 3 goes raw between data flit 2,001 and 2,047, where the missing last
  // is found, and one whose segment 3 stays compressed at 960 bytes. The abort must leave before the
  // fourth allocation request, so each EVICT completes MALFORMED without touching the map table, its
  // slots are all free again, and the FAULT behind it returns the page from before. The same page sent
  // whole is then stored. Raw switches are the reference model's.
  // Segments 0 to 2 are zeros and take class 1. The tracker refuses every request of an aborted EVICT
  // without a slot, so a segment write into any other class is segment 3's and shows that its request
  // reached the top ahead of the abort.
  int last_raw_runs[LANES] = '{0, 60, 80, 88, 94, 98, 100, 102};
  int last_raw_switch[LANES] = '{2001, 2028, 2037, 2041, 2044, 2046, 2047, -1};

  function automatic longint writes_beyond_class_1(int lane);
    longint total = 0;
    for (int c = 2; c <= class_count; c++) total += segment_writes[lane][c];
    return total;
  endfunction

  task automatic malformed_last_raw();
    longint map_requests;
    longint writes[LANES];
    longint segment_3_writes[LANES];
    for (int lane = 0; lane < lane_count; lane++)
      evict(lane, lane_tag(lane, 4), lane % 2 ? PAGE_THIRD : PAGE_HALF);
    wait_quiet();

    map_requests = requests_by_id[ID_MAP_READ] + requests_by_id[ID_MAP_WRITE];
    for (int lane = 0; lane < lane_count; lane++) begin
      writes[lane] = requests_by_id[ID_SEGMENT_WRITE + lane];
      segment_3_writes[lane] = writes_beyond_class_1(lane);
      malformed(lane, OP_EVICT, lane_tag(lane, 4), FORM_EVICT_LONG, 1 + lane % 3, synthetic(4 + lane));
    end
    wait_quiet();
    for (int lane = 0; lane < lane_count; lane++)
      if (writes_beyond_class_1(lane) != segment_3_writes[lane])
        fail($sformatf("lane %0d: the malformed EVICT with segment 3 %s wrote %0d lines of segment 3, whose request came before the abort",
                       lane, last_raw_switch[lane] < 0 ? string'("compressed") :
                                                         $sformatf("raw from data flit %0d", last_raw_switch[lane]),
                       writes_beyond_class_1(lane) - segment_3_writes[lane]));
    if (requests_by_id[ID_MAP_READ] + requests_by_id[ID_MAP_WRITE] != map_requests)
      fail($sformatf("malformed EVICTs with a late raw switch made %0d map table accesses",
                     requests_by_id[ID_MAP_READ] + requests_by_id[ID_MAP_WRITE] - map_requests));
    for (int lane = 0; lane < lane_count; lane++)
      note($sformatf("lane %0d: malformed EVICT with segment 3 %s made %0d segment writes", lane,
                     last_raw_switch[lane] < 0 ? string'("compressed") :
                                                 $sformatf("raw from data flit %0d", last_raw_switch[lane]),
                     requests_by_id[ID_SEGMENT_WRITE + lane] - writes[lane]));
    check_allocator();

    for (int lane = 0; lane < lane_count; lane++) begin
      fault(lane, lane_tag(lane, 4), 7 * lane);
      evict(lane, lane_tag(lane, 4), synthetic(4 + lane));
      fault(lane, lane_tag(lane, 4), 63 - 7 * lane);
    end
    wait_quiet();
  endtask

  task automatic test_readback();
    set_layout(64, 64, 0);
    PageSource::load_cases(12);
    for (int segment = 0; segment < 4; segment++)
      if (!case_raw[case_index(1, PAGE_RANDOM, segment)] || case_length[case_index(1, PAGE_THIRD, segment)] > 384 ||
          case_length[case_index(1, PAGE_HALF, segment)] > 576 || case_raw[case_index(1, PAGE_THIRD, segment)] ||
          case_raw[case_index(1, PAGE_HALF, segment)])
        fail($sformatf("reference pages %0d, %0d and %0d are no longer random, 3:1 and 2:1", PAGE_RANDOM, PAGE_THIRD,
                       PAGE_HALF));
    for (int zeros = 0; zeros < 2; zeros++) begin
      copy_segment(synthetic(2 * zeros), 0, PAGE_RANDOM, 0);
      copy_segment(synthetic(2 * zeros), 1, PAGE_RANDOM, 1);
      copy_segment(synthetic(2 * zeros), 2, zeros ? PAGE_ZERO : PAGE_THIRD, 2);
      copy_segment(synthetic(2 * zeros), 3, zeros ? PAGE_ZERO : PAGE_THIRD, 3);
      page_name[synthetic(2 * zeros)] = zeros ? string'("random, random, zeros, zeros") :
                                                string'("random, random, records, records");
      copy_segment(synthetic(2 * zeros + 1), 0, PAGE_THIRD, 0);
      copy_segment(synthetic(2 * zeros + 1), 1, PAGE_RANDOM, 0);
      copy_segment(synthetic(2 * zeros + 1), 2, PAGE_RANDOM, 1);
      copy_segment(synthetic(2 * zeros + 1), 3, zeros ? PAGE_ZERO : PAGE_THIRD, 3);
      page_name[synthetic(2 * zeros + 1)] = zeros ? string'("records, random, random, zeros") :
                                                    string'("records, random, random, records");
    end
    for (int lane = 0; lane < lane_count; lane++)
      PageSource::make_page(synthetic(4 + lane), KIND_LAST_RAW, last_raw_runs[lane]);
    power_up();
    start_engine();
    in_phase_readbacks();
    late_write_answers();
    malformed_last_raw();
    finish_checks();
  endtask

  // AXI requests and answers at the pins since the last core reset
  longint pin_requests = 0;
  longint pin_answers = 0;
  longint pin_spill_answers = 0;
  always @(posedge engine_clock) begin
    if (!core_rst_n) begin
      pin_requests = 0;
      pin_answers = 0;
      pin_spill_answers = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) pin_requests++;
      if (m_axi_arvalid && m_axi_arready) pin_requests++;
      if (m_axi_bvalid && m_axi_bready) pin_answers++;
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast) pin_answers++;
      if (m_axi_bvalid && m_axi_bready && m_axi_bid == 6'(ID_SPILL)) pin_spill_answers++;
    end
  end

  // Clean stop while free-slot caches wait to spill
  localparam int STOP_CLASSES = 8;
  localparam int STOP_PAGES_PER_CLASS = 7;
  localparam int STOP_STEP = 4;
  localparam int STOP_WATCH_CYCLES = 3000;

  // Each class gets seven pages made of one of its reference segments four times, and discarding them
  // takes every cache past 24, so the engine owes one spill per class. Software then clears ENABLE and
  // reads STATUS until IDLE is set. The spills still owed are answered one per read, STOP_STEP cycles
  // later in the read each time, to move the few cycles between one spill's answer and the next spill's
  // request across the point where the register port samples STATUS.
  task automatic test_stop();
    int classes[$];
    int sources[$];
    int tags;
    int polls = 0;
    int paced = 0;
    int waited = 0;
    bit found;
    bit [31:0] status;
    longint spills;
    longint open_at_ack = 0;
    longint requests_at_ack = 0;
    realtime acknowledged = 0.0;

    // Classes that a reference segment takes at both CANDIDATES settings
    PageSource::load_cases(STOP_CLASSES);
    for (int c = 1; c <= class_count && classes.size() < STOP_CLASSES; c++) begin
      found = 0;
      for (int index = 0; index < 4 * case_page_count && !found; index++)
        if (case_class[case_index(0, index / 4, index % 4)] == c && case_class[case_index(1, index / 4, index % 4)] == c) begin
          classes.push_back(c);
          sources.push_back(index);
          found = 1;
        end
    end
    if (classes.size() < STOP_CLASSES)
      fail($sformatf("reference segments fill only %0d size classes", classes.size()));
    foreach (classes[k]) begin
      for (int segment = 0; segment < 4; segment++) copy_segment(synthetic(k), segment, sources[k] / 4, sources[k] % 4);
      page_name[synthetic(k)] = $sformatf("segment %0d of reference page %0d four times, class %0d", sources[k] % 4,
                                          sources[k] / 4, classes[k]);
    end
    tags = STOP_CLASSES * STOP_PAGES_PER_CLASS;
    set_layout(tags, 32, 0);
    power_up();
    start_engine();
    for (int tag = 0; tag < tags; tag++) evict(tag % lane_count, tag, synthetic(tag % STOP_CLASSES));
    wait_quiet();

    // DISCARDs by rounds over the classes, with spills answered 400 cycles late
    spills = requests_by_id[ID_SPILL];
    inject(1, ID_SPILL, ID_SPILL, 0, '1, 0, 2 * STOP_CLASSES, 400, 0);
    for (int tag = 0; tag < tags; tag++) discard(tag % lane_count, tag);
    while (pending_operations() > 0) begin
      cycles(16);
      waited += 16;
      if (waited > 100000) fail($sformatf("%0d DISCARDs still pending after %0d cycles", pending_operations(), waited));
    end

    // Stop and poll
    spill_answers_held = 1;
    spill_answers_released = 0;
    write_register(REG_CONTROL, 0);
    do begin
      fork
        read_register(REG_STATUS, status);
        begin
          @(posedge reg_req);
          cycles(STOP_STEP * paced);
          if (requests_by_id[ID_SPILL] > pin_spill_answers && spill_answers_released == 0) begin
            spill_answers_released = 1;
            paced++;
          end
        end
        begin
          @(posedge reg_ack);
          open_at_ack = pin_requests - pin_answers;
          requests_at_ack = pin_requests;
          acknowledged = $realtime;
        end
      join
      polls++;
      if (polls > 200) fail($sformatf("STATUS reads %08h after %0d reads with ENABLE 0", status, polls));
    end while (!status[2]);
    note($sformatf("STATUS.IDLE read at %0.3f ns after %0d reads, %0d spills answered during them and %0d in all",
                   acknowledged, polls, paced, requests_by_id[ID_SPILL] - spills));
    if (open_at_ack != 0)
      fail($sformatf("STATUS reads %08h with ENABLE 0 at %0.3f ns while %0d AXI transactions are open", status,
                     acknowledged, open_at_ack));
    cycles(STOP_WATCH_CYCLES);
    if (pin_requests != requests_at_ack)
      fail($sformatf("%0d AXI requests within %0d cycles after STATUS.IDLE read 1 with ENABLE 0 at %0.3f ns",
                     pin_requests - requests_at_ack, STOP_WATCH_CYCLES, acknowledged));
    if (requests_by_id[ID_SPILL] - spills != STOP_CLASSES)
      fail($sformatf("%0d spills for %0d classes whose caches each passed 24", requests_by_id[ID_SPILL] - spills,
                     STOP_CLASSES));
    if (paced < 2) fail($sformatf("only %0d spills were left to answer after ENABLE was cleared", paced));

    spill_answers_held = 0;
    injections.delete();
    write_register(REG_CONTROL, 1);
    finish_checks();
  endtask

  // Sequencer: each test runs in its own process
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = mix64(longint'(seed));
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    reset_far_settings();
    case (test_name)
      "workload", "incompressible": watchdog_ns = 120000;
      "ordering", "registers", "errors", "resets", "link", "stress", "readback", "stop": watchdog_ns = 400000;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("test %s, core_clk %0.3f ns", test_name, period));
  end

  task automatic pass();
    $display("FIGURE cycles %0d", longint'($realtime / period));
    if (failures_kept > 0) begin
      keep_going = 0;
      fail($sformatf("%0d checks failed, the first: %s", failures_kept, first_failure));
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #1;
    if (test_name == "workload") begin
      test_workload(0);
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "incompressible") begin
      test_workload(1);
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "ordering") begin
      test_ordering();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "registers") begin
      test_registers();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "errors") begin
      test_errors();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "resets") begin
      test_resets();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "link") begin
      test_link();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "stress") begin
      test_stress();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "readback") begin
      test_readback();
      pass();
    end
  end

  initial begin
    #1;
    if (test_name == "stop") begin
      test_stop();
      pass();
    end
  end

endmodule
