`timescale 1ns/1ps
// Testbench state shared by the link, memory and register models
package cpe_tb_common;

  localparam int LANES = 8;
  localparam int CLASSES = 16;
  localparam int PAGE_BYTES = 4096;
  localparam int SEGMENT_BYTES = 1024;

  // Loop bounds held in variables so that the test sequences are not unrolled when compiled
  int lane_count = LANES;
  int class_count = CLASSES;

  // Opcodes and status codes
  localparam int OP_EVICT = 1;
  localparam int OP_FAULT = 2;
  localparam int OP_DISCARD = 3;

  localparam int ST_OK = 0;
  localparam int ST_NOT_PRESENT = 1;
  localparam int ST_TAG_RANGE = 2;
  localparam int ST_EXHAUSTED = 3;
  localparam int ST_WRITE_ERROR = 4;
  localparam int ST_READ_ERROR = 5;
  localparam int ST_MALFORMED = 6;
  localparam int ST_CORRUPT = 7;

  // Command framings, the normal one and each malformed case
  localparam int FORM_NORMAL = 0;
  localparam int FORM_BAD_OPCODE = 1;
  localparam int FORM_LAST_ON_HEADER = 2;
  localparam int FORM_NO_LAST = 3;
  localparam int FORM_EVICT_SHORT = 4;
  localparam int FORM_EVICT_LONG = 5;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_LINK_STATUS = 12'h00C;
  localparam bit [11:0] REG_MAP_BASE_LO = 12'h010;
  localparam bit [11:0] REG_MAP_BASE_HI = 12'h014;
  localparam bit [11:0] REG_MAP_ENTRIES = 12'h018;
  localparam bit [11:0] REG_AXI_ERRORS = 12'h020;
  localparam bit [11:0] REG_EVICTS = 12'h024;
  localparam bit [11:0] REG_FAULTS = 12'h028;
  localparam bit [11:0] REG_DISCARDS = 12'h02C;
  localparam bit [11:0] REG_FAILURES = 12'h030;
  localparam bit [11:0] REG_SLOT_BASE_LO = 12'h100;
  localparam bit [11:0] REG_SLOT_BASE_HI = 12'h104;
  localparam bit [11:0] REG_SLOT_COUNT = 12'h108;
  localparam bit [11:0] REG_STACK_BASE_LO = 12'h10C;
  localparam bit [11:0] REG_STACK_BASE_HI = 12'h110;
  localparam bit [11:0] REG_FREE_COUNT = 12'h114;
  localparam bit [11:0] REG_BUMP = 12'h118;
  localparam bit [11:0] REG_STACK_DEPTH = 12'h11C;
  localparam bit [31:0] ID_VALUE = 32'h43504501;

  localparam int STATUS_READY = 1;
  localparam int STATUS_CLEARING = 2;
  localparam int STATUS_IDLE = 4;

  // AXI IDs
  localparam int ID_SEGMENT_WRITE = 'h00;
  localparam int ID_MAP_WRITE = 'h08;
  localparam int ID_SPILL = 'h10;
  localparam int ID_SEGMENT_READ = 'h20;
  localparam int ID_MAP_READ = 'h28;
  localparam int ID_FILL = 'h30;

  // Tag contents as seen by the far ends, in response order
  localparam int TAG_EMPTY = -1;
  localparam int TAG_UNDEFINED = -2;

  typedef struct {
    int serial;
    int lane;
    int opcode;
    int tag;
    int line;
    int page;
    int form;
    int extra;
    int expect_mask;
    int gap;
  } command_t;

  typedef struct {
    bit failed;
    bit [255:0] entry;
    byte unsigned stored[PAGE_BYTES];
    byte unsigned page[PAGE_BYTES];
  } map_write_t;

  typedef struct {
    bit write;
    int id_low;
    int id_high;
    longint unsigned address_low;
    longint unsigned address_high;
    int skip;
    int count;
    int extra_latency;
    bit error;
  } injection_t;

  bit failed = 0;
  bit trace = 0;
  string test_name = "";
  realtime core_period = 1.25;

  // With +keep_going a failed check is counted and the run goes on, to see what else fails
  bit keep_going = 0;
  int failures_kept = 0;
  string first_failure = "";

  function automatic void fail(string why);
    if (keep_going) begin
      if (failures_kept == 0) first_failure = why;
      failures_kept++;
      $display("[%0.3f ns] failed check: %s", $realtime, why);
      return;
    end
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s", why);
      $error("%s", why);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic string status_name(int status);
    case (status)
      ST_OK: return "OK";
      ST_NOT_PRESENT: return "NOT_PRESENT";
      ST_TAG_RANGE: return "TAG_RANGE";
      ST_EXHAUSTED: return "EXHAUSTED";
      ST_WRITE_ERROR: return "WRITE_ERROR";
      ST_READ_ERROR: return "READ_ERROR";
      ST_MALFORMED: return "MALFORMED";
      ST_CORRUPT: return "CORRUPT";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string opcode_name(int opcode);
    case (opcode)
      OP_EVICT: return "EVICT";
      OP_FAULT: return "FAULT";
      OP_DISCARD: return "DISCARD";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  function automatic string mask_names(int mask);
    string text = "";
    for (int status = 0; status < 16; status++) begin
      if (mask[status]) begin
        if (text != "") text = {text, " or "};
        text = {text, status_name(status)};
      end
    end
    return text;
  endfunction

  // Random numbers: splitmix64, one stream per user so that runs repeat exactly
  function automatic longint unsigned mix64(longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic int unsigned random_word();
    random_state += 64'h9E3779B97F4A7C15;
    return mix64(random_state) >> 32;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // Memory layout, mirrored from the registers that the bench writes
  longint unsigned map_base = 0;
  int map_entries = 0;
  longint unsigned slot_base[1:CLASSES] = '{default: 0};
  int slot_count[1:CLASSES] = '{default: 0};
  longint unsigned stack_base[1:CLASSES] = '{default: 0};

  // Regions of every class, with bits 39:32 set only in a wide layout
  function automatic void set_layout(int entries, int count, bit wide);
    map_base = 40'h81_2340_0000;
    map_entries = entries;
    for (int c = 1; c <= CLASSES; c++) begin
      slot_base[c] = (wide ? longint'(8'hA0 + c) << 32 : 0) + 40'h4000_0000 + longint'(c) * 40'h0040_0000 + 40'h40 * c;
      slot_count[c] = count + c - 1;
      stack_base[c] = (wide ? longint'(8'h30 + c) << 32 : 0) + 40'h2000_0000 + longint'(c) * 40'h0001_0000 + 40'h20 * c;
    end
  endfunction

  // Pages, and the stored segments that the reference model gives for them at CANDIDATES 1 and 2
  int page_count = 0;
  int case_page_count = 0;
  byte unsigned page_data[];
  string page_name[];
  int case_length[];
  bit case_raw[];
  int case_tokens[];
  int case_class[];
  byte unsigned case_stored[];
  int case_variant = -1;

  function automatic int case_index(int variant, int page, int segment);
    return (variant * case_page_count + page) * 4 + segment;
  endfunction

  // Words of a vector file and its comment lines
  bit [63:0] file_words[$];
  string file_notes[$];

  // Operation bookkeeping of the far ends
  command_t command_queue[LANES][$];
  command_t outstanding[LANES][$];
  int tag_busy[int];
  int tag_lane[int];
  int tag_page[int];
  map_write_t map_log[int][$];
  int serial_next = 0;

  // Tallies since the last core reset, for the counter registers
  int count_evicts = 0;
  int count_faults_ok = 0;
  int count_faults_error = 0;
  int count_discards = 0;
  int count_failures = 0;
  int count_headerless = 0;

  // Far-end settings and state per lane
  int far_buffer[LANES] = '{default: 0};
  realtime far_latency[LANES] = '{default: 0};
  int far_send_every[LANES] = '{default: 0};
  int far_consume_every[LANES] = '{default: 0};
  int far_consume_pause[LANES] = '{default: 0};
  bit far_force_code[LANES] = '{default: 0};
  int far_code_late[LANES] = '{default: 0};
  bit clock_checks = 0;

  // A silent far end drives neither flit nor credit until the lane's next restart code
  bit far_silent[LANES] = '{default: 0};

  // A far end holds back flit n of its command while far_hold_flit is n (-1 holds nothing)
  int far_hold_flit[LANES] = '{default: -1};

  // tx_fwd_clk's stop and start at core resets, checked by the far ends once armed during a reset.
  // Phases may differ from half a cycle by this share of a cycle.
  bit reset_clock_checks = 0;
  real clock_tolerance = 0.01;
  int clock_starts[LANES] = '{default: 0};
  realtime far_link_up[LANES] = '{default: 0.0};
  realtime far_first_flit[LANES] = '{default: 0.0};

  // Flops start at random values and carry scan data while they shift, so the models judge the
  // engine's pins only once a reset has reached the flops that drive them
  bit pins_known = 0;

  realtime rx_period[LANES] = '{default: 1.25};
  int far_state[LANES] = '{default: 0};
  bit far_sending[LANES] = '{default: 0};
  bit far_receiving[LANES] = '{default: 0};
  int far_restarts[LANES] = '{default: 0};
  longint far_flits_moved[LANES] = '{default: 0};
  longint far_credits_received[LANES] = '{default: 0};
  int far_responses[LANES] = '{default: 0};

  localparam int FAR_WAIT = 0;
  localparam int FAR_CODE = 1;
  localparam int FAR_UP = 2;

  // Pin counts inside the measurement window
  realtime window_start = 1.0e12;
  realtime window_end = 1.0e12;
  longint window_rx_flits[LANES] = '{default: 0};
  longint window_tx_flits[LANES] = '{default: 0};

  // Cycles without a flit inside the window: the sender held no credit, or it held one and sent nothing,
  // with those that fell inside a command header or a page response counted apart
  longint window_rx_no_credit[LANES] = '{default: 0};
  longint window_rx_no_credit_header[LANES] = '{default: 0};
  longint window_rx_idle[LANES] = '{default: 0};
  longint window_tx_no_credit[LANES] = '{default: 0};
  longint window_tx_idle[LANES] = '{default: 0};
  longint window_tx_idle_page[LANES] = '{default: 0};

  // Cycles without a credit inside EVICT data, and the data flit of the first, by segment of the first
  // two EVICTs in the window
  longint window_rx_no_credit_data[LANES][8] = '{default: '{default: 0}};
  int window_rx_first_held[LANES][8] = '{default: '{default: 0}};
  int window_evicts[LANES] = '{default: 0};


  // Memory model settings and observations
  int memory_latency_min = 12;
  int memory_latency_max = 40;
  int memory_ready_percent = 100;
  int memory_gap_percent = 0;

  // The write address and data channels take nothing while this is set
  bit memory_writes_held = 0;
  injection_t injections[$];

  // While spill_answers_held is set, a free stack spill is answered only against a count in
  // spill_answers_released, whatever its latency
  bit spill_answers_held = 0;
  int spill_answers_released = 0;

  // The next count transfers of an ID range and address range, after skip of them, are answered late by
  // extra_latency cycles, and with SLVERR when error is set
  function automatic void inject(bit write, int id_low, int id_high, longint unsigned address_low,
                                 longint unsigned address_high, int skip, int count, int extra_latency, bit error);
    injection_t rule;
    rule.write = write;
    rule.id_low = id_low;
    rule.id_high = id_high;
    rule.address_low = address_low;
    rule.address_high = address_high;
    rule.skip = skip;
    rule.count = count;
    rule.extra_latency = extra_latency;
    rule.error = error;
    injections.push_back(rule);
  endfunction
  int injected_bursts = 0;
  int injected_beats = 0;
  bit clear_done = 0;
  int clear_count = 0;
  longint lines_read[LANES] = '{default: 0};
  longint axi_requests = 0;
  longint requests_by_id[64] = '{default: 0};
  longint segment_writes[LANES][1:CLASSES] = '{default: '{default: 0}};
  bit allocator_exact = 1;
  int slot_owner[longint];
  bit class_used[1:CLASSES] = '{default: 0};

  function automatic longint slot_key(int class_number, int slot);
    return (longint'(class_number) << 20) | longint'(slot);
  endfunction

  function automatic void reset_far_settings();
    for (int lane = 0; lane < LANES; lane++) begin
      far_buffer[lane] = 32;
      far_latency[lane] = 3 * core_period;
      far_send_every[lane] = 1;
      far_consume_every[lane] = 1;
      far_consume_pause[lane] = 0;
      far_force_code[lane] = 0;
      far_code_late[lane] = 0;
    end
  endfunction

  // Scoreboard after a core reset: every operation in flight is lost and the map is cleared
  function automatic void forget_after_reset();
    tag_page.delete();
    map_log.delete();
    count_evicts = 0;
    count_faults_ok = 0;
    count_faults_error = 0;
    count_discards = 0;
    count_failures = 0;
    count_headerless = 0;
    injected_bursts = 0;
    injected_beats = 0;
    allocator_exact = 1;
  endfunction

  function automatic int pending_operations();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++)
      total += command_queue[lane].size() + outstanding[lane].size() + far_sending[lane] + far_receiving[lane];
    return total;
  endfunction

  // Commands; the bodies sit in a class so that each call stays a call
  class Traffic;
    static function command_t make_command(int lane, int opcode, int tag, int page, int line);
      command_t command;
      command.serial = serial_next++;
      command.lane = lane;
      command.opcode = opcode;
      command.tag = tag;
      command.line = line;
      command.page = page;
      command.form = FORM_NORMAL;
      command.extra = 0;
      command.expect_mask = 0;
      command.gap = 0;
      return command;
    endfunction

    static function void queue(int lane, int opcode, int tag, int page, int line, int expect_mask, int gap);
      command_t command = make_command(lane, opcode, tag, page, line);
      command.expect_mask = expect_mask;
      command.gap = gap;
      command_queue[lane].push_back(command);
    endfunction

    static function void malformed(int lane, int opcode, int tag, int form, int extra, int page);
      command_t command = make_command(lane, opcode, tag, page, 0);
      command.form = form;
      command.extra = extra;
      command_queue[lane].push_back(command);
    endfunction
  endclass

  function automatic void evict(int lane, int tag, int page, int expect_mask = 0, int gap = 0);
    Traffic::queue(lane, OP_EVICT, tag, page, 0, expect_mask, gap);
  endfunction

  function automatic void fault(int lane, int tag, int line, int expect_mask = 0);
    Traffic::queue(lane, OP_FAULT, tag, -1, line, expect_mask, 0);
  endfunction

  function automatic void discard(int lane, int tag, int expect_mask = 0);
    Traffic::queue(lane, OP_DISCARD, tag, -1, 0, expect_mask, 0);
  endfunction

  function automatic void malformed(int lane, int opcode, int tag, int form, int extra = 0, int page = 0);
    Traffic::malformed(lane, opcode, tag, form, extra, page);
  endfunction

  function automatic int response_opcode(command_t command);
    if (command.form == FORM_BAD_OPCODE || command.form == FORM_LAST_ON_HEADER) return 0;
    return command.opcode;
  endfunction

  function automatic int response_tag(command_t command);
    if (command.form == FORM_LAST_ON_HEADER) return 0;
    return command.tag;
  endfunction

  function automatic int tag_contents(int tag);
    if (tag_page.exists(tag)) return tag_page[tag];
    return TAG_EMPTY;
  endfunction

  function automatic int allowed_statuses(command_t command);
    int contents;
    if (command.expect_mask != 0) return command.expect_mask;
    if (command.form != FORM_NORMAL) return 1 << ST_MALFORMED;
    if (command.tag >= map_entries) return 1 << ST_TAG_RANGE;
    contents = tag_contents(command.tag);
    if (command.opcode == OP_EVICT) return 1 << ST_OK;
    if (contents == TAG_UNDEFINED) return 'hFF;
    if (contents == TAG_EMPTY) return 1 << ST_NOT_PRESENT;
    return 1 << ST_OK;
  endfunction

  // Page stored by an EVICT, as the memory model saw its map entry written


  // Completion of one operation at the far end, in the lane's response order

  // Line order of a page response: the faulting line, the rest of its segment, then the other segments
  function automatic int response_line(int fault_line, int index);
    int segment = fault_line / 16;
    int rank;
    int other;
    int line;
    if (index == 0) return fault_line;
    if (index < 16) begin
      line = segment * 16 + index - 1;
      if (line >= fault_line) line++;
      return line;
    end
    rank = index - 16;
    other = rank / 16;
    if (other >= segment) other++;
    return other * 16 + rank % 16;
  endfunction

  function automatic bit [15:0] page_flit(int page, int fault_line, int index);
    int line = response_line(fault_line, index / 32);
    int offset = page * PAGE_BYTES + line * 64 + (index % 32) * 2;
    return {page_data[offset + 1], page_data[offset]};
  endfunction

  // Segment decoder: literal runs and matches that cover exactly 1,024 bytes

  // Page kinds
  localparam int KIND_ZERO = 0;
  localparam int KIND_TEXT = 1;
  localparam int KIND_RECORDS = 2;
  localparam int KIND_RANDOM = 3;
  localparam int KIND_SPARSE = 4;
  localparam int KIND_MIXED = 5;
  localparam int KIND_PERIODIC = 6;
  localparam int KIND_RUNS = 7;
  localparam int KIND_TWO_SYMBOLS = 8;
  localparam int KIND_FAR_REPEATS = 9;
  localparam int KIND_LADDER = 10;
  localparam int KIND_RANDOM_TAIL = 11;
  localparam int KIND_LATE_RAW = 12;
  localparam int KIND_LAST_RAW = 13;
  localparam int KINDS = 14;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ZERO: return "zero";
      KIND_TEXT: return "text";
      KIND_RECORDS: return "records";
      KIND_RANDOM: return "random";
      KIND_SPARSE: return "sparse";
      KIND_MIXED: return "mixed";
      KIND_PERIODIC: return "periodic";
      KIND_RUNS: return "runs";
      KIND_TWO_SYMBOLS: return "two-symbol";
      KIND_LADDER: return "ladder";
      KIND_RANDOM_TAIL: return "random-tail";
      KIND_LATE_RAW: return "late-raw";
      KIND_LAST_RAW: return "last-raw";
      default: return "far-repeats";
    endcase
  endfunction

  // Stored forms by segment contents, with the first store of each. A segment's stored form depends
  // on its own bytes and CANDIDATES alone, so within a run every store of the same bytes must match.
  longint unsigned stored_forms[longint unsigned];
  string stored_form_origin[longint unsigned];

  // Response checks, kept in a class so that each use compiles to a call rather than a copy
  class Scoreboard;
    static function string case_difference(int variant, command_t command, map_write_t record);
      bit [63:0] field;
      int index;
      int length;
      for (int segment = 0; segment < 4; segment++) begin
        field = record.entry[64 * segment +: 64];
        index = case_index(variant, command.page, segment);
        length = int'(field[36:26]);
        if (field[1] != case_raw[index] || length != case_length[index] || int'(field[47:37]) != case_tokens[index] ||
            int'(field[5:2]) + 1 != case_class[index])
          return $sformatf("segment %0d stored raw %0d, class %0d, length %0d, %0d tokens; the reference model at CANDIDATES %0d gives raw %0d, class %0d, length %0d, %0d tokens",
                           segment, field[1], field[5:2] + 1, length, field[47:37], variant + 1, case_raw[index],
                           case_class[index], case_length[index], case_tokens[index]);
        for (int i = 0; i < length; i++)
          if (record.stored[segment * SEGMENT_BYTES + i] != case_stored[index * SEGMENT_BYTES + i])
            return $sformatf("segment %0d stored byte %0d is %02h; the reference model at CANDIDATES %0d gives %02h",
                             segment, i, record.stored[segment * SEGMENT_BYTES + i], variant + 1,
                             case_stored[index * SEGMENT_BYTES + i]);
      end
      return "";
    endfunction

    static function longint unsigned fold_bytes(longint unsigned seed, byte unsigned data[PAGE_BYTES], int first);
      longint unsigned value = seed;
      bit [63:0] word;
      for (int i = first; i < first + SEGMENT_BYTES; i += 8) begin
        for (int b = 0; b < 8; b++) word[8 * b +: 8] = data[i + b];
        value = mix64(value ^ word);
      end
      return value;
    endfunction

    static function void check_stored_forms(command_t command, map_write_t record);
      bit [63:0] field;
      longint unsigned contents;
      longint unsigned form;
      string origin;
      for (int segment = 0; segment < 4; segment++) begin
        field = record.entry[64 * segment +: 64];
        contents = fold_bytes(64'h5E6, record.page, SEGMENT_BYTES * segment);
        form = fold_bytes(mix64({38'd0, field[47:26], field[5:1]}), record.stored, SEGMENT_BYTES * segment);
        origin = $sformatf("lane %0d, EVICT of tag %0d, segment %0d (raw %0d, length %0d, %0d tokens)", command.lane,
                           command.tag, segment, field[1], field[36:26], field[47:37]);
        if (!stored_forms.exists(contents)) begin
          stored_forms[contents] = form;
          stored_form_origin[contents] = origin;
        end else if (stored_forms[contents] != form) begin
          fail($sformatf("%s: stored unlike the same 1,024 bytes before (%s)", origin, stored_form_origin[contents]));
          return;
        end
      end
    endfunction

    // Page stored by an EVICT, as the memory model saw its map entry written
    static function void check_stored_page(command_t command, map_write_t record);
      int base = command.page * PAGE_BYTES;
      string first;
      string second;
      for (int i = 0; i < PAGE_BYTES; i++) begin
        if (record.page[i] != page_data[base + i]) begin
          fail($sformatf("lane %0d: EVICT of tag %0d stored page %0d (%s) that decodes wrong at byte %0d: %02h, expected %02h",
                         command.lane, command.tag, command.page, page_name[command.page], i, record.page[i],
                         page_data[base + i]));
          return;
        end
      end
      check_stored_forms(command, record);
      if (command.page >= case_page_count) return;

      // The bench cannot see CANDIDATES, so the first page that tells the two apart fixes it
      first = case_difference(0, command, record);
      second = case_difference(1, command, record);
      if (case_variant < 0) begin
        if (first == "" && second != "") case_variant = 0;
        if (first != "" && second == "") case_variant = 1;
        if (case_variant >= 0) note($sformatf("stored segments match the reference model at CANDIDATES %0d", case_variant + 1));
      end
      if (case_variant == 0 && first != "") fail($sformatf("page %0d (%s): %s", command.page, page_name[command.page], first));
      if (case_variant == 1 && second != "") fail($sformatf("page %0d (%s): %s", command.page, page_name[command.page], second));
      if (case_variant < 0 && first != "" && second != "")
        fail($sformatf("page %0d (%s): %s", command.page, page_name[command.page], second));
    endfunction

    static function bit take_map_write(int tag, output map_write_t record);
      if (!map_log.exists(tag) || map_log[tag].size() == 0) return 0;
      record = map_log[tag].pop_front();
      return 1;
    endfunction

    // Data flits of a page that ended with an error: those before the stop match the page and the rest are
    // zero. For a corrupt segment (extra is its number plus one) the stop lies inside that segment, whose
    // own flits may carry whatever it decoded to.
    static function string stopped_page(command_t command, int status, int mismatch_at, int last_nonzero);
      int faulting = command.line / 16;
      int start;
      if (status == ST_CORRUPT && command.extra > 0) begin
        start = (command.extra - 1 == faulting) ? 0 : 512 * (1 + command.extra - 1 - (command.extra - 1 > faulting));
        if (mismatch_at >= 0 && mismatch_at < start)
          return $sformatf("data flit %0d differs, ahead of the corrupt segment at flit %0d", mismatch_at, start);
        if (last_nonzero >= start + 512)
          return $sformatf("data flit %0d after the corrupt segment is not zero", last_nonzero);
        return "";
      end
      if (mismatch_at >= 0 && last_nonzero >= mismatch_at)
        return $sformatf("data flit %0d differs and flit %0d after it is not zero", mismatch_at, last_nonzero);
      return "";
    endfunction

    static function void settle(command_t command, int status, bit paged, int mismatch_at, int last_nonzero);
      int allowed = allowed_statuses(command);
      string what = $sformatf("lane %0d: %s of tag %0d", command.lane, opcode_name(command.opcode), command.tag);
      string why;
      map_write_t record;
      if (!allowed[status]) begin
        fail($sformatf("%s completed %s, expected %s", what, status_name(status), mask_names(allowed)));
        return;
      end
      if (command.form != FORM_NORMAL) begin
        // Headers that the lane answers itself have no tracker entry and are not in FAILURES
        if (command.form == FORM_BAD_OPCODE || command.form == FORM_LAST_ON_HEADER || command.form == FORM_NO_LAST)
          count_headerless++;
        else count_failures++;
        return;
      end
      case (command.opcode)
        OP_EVICT: begin
          if (status == ST_OK) begin
            count_evicts++;
            if (!take_map_write(command.tag, record)) fail($sformatf("%s completed OK with no map entry written", what));
            else if (record.failed || record.entry == 0) fail($sformatf("%s completed OK after an empty or failed map write", what));
            else check_stored_page(command, record);
            tag_page[command.tag] = command.page;
          end else begin
            count_failures++;
            if (status == ST_WRITE_ERROR && map_log.exists(command.tag) && map_log[command.tag].size() != 0 &&
                map_log[command.tag][0].failed) begin
              void'(take_map_write(command.tag, record));
              tag_page[command.tag] = TAG_UNDEFINED;
            end
          end
        end
        OP_FAULT: begin
          if (paged) begin
            if (status == ST_OK) begin
              count_faults_ok++;
              if (mismatch_at >= 0)
                fail($sformatf("%s returned a page that differs from page %0d (%s) at data flit %0d",
                               what, tag_contents(command.tag), page_name[tag_contents(command.tag)], mismatch_at));
            end else begin
              count_faults_error++;
              why = stopped_page(command, status, mismatch_at, last_nonzero);
              if (why != "") fail($sformatf("%s ended %s: %s", what, status_name(status), why));
            end
          end else begin
            if (status == ST_OK) fail($sformatf("%s completed OK without a page", what));
            count_failures++;
          end
        end
        default: begin
          if (status == ST_OK) begin
            count_discards++;
            if (!take_map_write(command.tag, record)) fail($sformatf("%s completed OK with no map entry written", what));
            else if (record.failed || record.entry != 0) fail($sformatf("%s completed OK but the map entry was not written empty", what));
            tag_page[command.tag] = TAG_EMPTY;
          end else begin
            count_failures++;
          end
        end
      endcase
    endfunction

    static function bit decode_segment(input byte unsigned stored[SEGMENT_BYTES], input int length,
                                          output byte unsigned data[SEGMENT_BYTES], output int tokens,
                                          output string why);
      int in_position = 0;
      int out_position = 0;
      int run;
      int size;
      int distance;
      byte unsigned first;
      tokens = 0;
      why = "";
      while (in_position < length) begin
        first = stored[in_position];
        if (first[7] == 1'b0) begin
          run = int'(first[6:0]) + 1;
          if (in_position + 1 + run > length) begin
            why = $sformatf("literal run of %0d at byte %0d passes the stored length %0d", run, in_position, length);
            return 0;
          end
          if (out_position + run > SEGMENT_BYTES) begin
            why = $sformatf("literal run at byte %0d passes 1,024 decoded bytes", in_position);
            return 0;
          end
          for (int i = 0; i < run; i++) data[out_position + i] = stored[in_position + 1 + i];
          in_position += 1 + run;
          out_position += run;
        end else begin
          if (in_position + 2 > length) begin
            why = $sformatf("match at byte %0d cut by the stored length %0d", in_position, length);
            return 0;
          end
          size = int'(first[6:2]) + 4;
          distance = {first[1:0], stored[in_position + 1]};
          if (distance == 0 || distance > out_position) begin
            why = $sformatf("match at byte %0d has distance %0d at output position %0d", in_position, distance, out_position);
            return 0;
          end
          if (out_position + size > SEGMENT_BYTES) begin
            why = $sformatf("match at byte %0d passes 1,024 decoded bytes", in_position);
            return 0;
          end
          for (int i = 0; i < size; i++) data[out_position + i] = data[out_position + i - distance];
          in_position += 2;
          out_position += size;
        end
        tokens++;
      end
      if (out_position != SEGMENT_BYTES) begin
        why = $sformatf("tokens decode to %0d bytes", out_position);
        return 0;
      end
      return 1;
    endfunction
  endclass

  // Synthetic pages
  class PageSource;
    static function void read_vectors(string path);
      int handle = $fopen(path, "r");
      string line;
      bit [63:0] word;
      file_words.delete();
      file_notes.delete();
      if (handle == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      while ($fgets(line, handle) > 0) begin
        if (line.len() >= 2 && line.substr(0, 1) == "//") file_notes.push_back(line);
        else if ($sscanf(line, "%h", word) == 1) file_words.push_back(word);
      end
      $fclose(handle);
    endfunction

    // Reference pages first, then room for synthetic ones
    static function void load_cases(int synthetic);
      bit [63:0] pages[$];
      bit [63:0] descriptor;
      int index;
      int first_word;
      int colon;
      string text;
      read_vectors("tests/cases/pages.hex");
      pages = file_words;
      case_page_count = pages.size() / 512;
      page_count = case_page_count + synthetic;
      page_data = new[page_count * PAGE_BYTES];
      page_name = new[page_count];
      case_length = new[2 * case_page_count * 4];
      case_raw = new[2 * case_page_count * 4];
      case_tokens = new[2 * case_page_count * 4];
      case_class = new[2 * case_page_count * 4];
      case_stored = new[2 * case_page_count * 4 * SEGMENT_BYTES];
      for (int i = 0; i < case_page_count * PAGE_BYTES; i++) page_data[i] = pages[i / 8][8 * (i % 8) +: 8];
      for (int page = 0; page < case_page_count; page++) page_name[page] = $sformatf("reference page %0d", page);
      foreach (file_notes[n]) begin
        text = file_notes[n];
        colon = 0;
        for (int i = 0; i < text.len(); i++) if (colon == 0 && text[i] == ":") colon = i;
        if (colon > 0 && $sscanf(text, "// page %d", index) == 1 && index < case_page_count) begin
          text = text.substr(colon + 2, text.len() - 1);
          while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"))
            text = text.substr(0, text.len() - 2);
          page_name[index] = {"reference ", text};
        end
      end

      for (int variant = 0; variant < 2; variant++) begin
        read_vectors($sformatf("tests/cases/stored_c%0d.hex", variant + 1));
        pages = file_words;
        read_vectors($sformatf("tests/cases/segments_c%0d.hex", variant + 1));
        if (file_words.size() != 4 * case_page_count)
          fail($sformatf("segments_c%0d.hex has %0d descriptors for %0d pages", variant + 1, file_words.size(), case_page_count));
        for (int segment = 0; segment < 4 * case_page_count; segment++) begin
          descriptor = file_words[segment];
          index = variant * case_page_count * 4 + segment;
          case_length[index] = int'(descriptor[10:0]);
          case_tokens[index] = int'(descriptor[21:11]);
          case_class[index] = int'(descriptor[26:22]);
          case_raw[index] = descriptor[27];
          first_word = int'(descriptor[47:32]);
          for (int i = 0; i < SEGMENT_BYTES; i++)
            case_stored[index * SEGMENT_BYTES + i] = (i < case_length[index]) ? pages[first_word + i / 8][8 * (i % 8) +: 8] : 8'h00;
        end
      end
    endfunction

    static function void fill_text(int base, longint unsigned seed);
      longint unsigned state = seed;
      int position = 0;
      string words[16] = '{"the ", "page ", "store ", "of ", "memory ", "link ", "and ", "segment ",
                           "a ", "fault ", "to ", "lane ", "is ", "compressed ", "slot ", "\n"};
      while (position < PAGE_BYTES) begin
        state = mix64(state + 1);
        for (int j = 0; j < words[state % 16].len() && position < PAGE_BYTES; j++) begin
          page_data[base + position] = words[state % 16][j];
          position++;
        end
      end
    endfunction

    static function void fill_random(int base, int first, int last, longint unsigned seed);
      longint unsigned state = seed;
      for (int i = first; i < last; i++) begin
        if ((i - first) % 8 == 0) state = mix64(state + i);
        page_data[base + i] = 8'(state >> (8 * ((i - first) % 8)));
      end
    endfunction

    static function void copy_back(int base, int to, int distance, int count);
      for (int i = 0; i < count; i++) page_data[base + to + i] = page_data[base + to - distance + i];
    endfunction

    static function void make_page(int page, int kind, longint unsigned seed);
      longint unsigned state = mix64(seed);
      int base = page * PAGE_BYTES;
      int position = 0;
      int period;
      int length;
      int field;
      byte unsigned value;
      bit [71:0] pattern;
      page_name[page] = kind_name(kind);
      case (kind)
        KIND_ZERO: begin
          for (int i = 0; i < PAGE_BYTES; i++) page_data[base + i] = 0;
        end
        KIND_TEXT: begin
          fill_text(base, seed);
        end
        KIND_RECORDS: begin
          // 32-byte records: index, flags, an address that steps by 64, a small value and a name
          for (int i = 0; i < PAGE_BYTES; i++) begin
            field = i % 32;
            if (field == 0) state = mix64(state + i);
            if (field < 4) value = 8'((i / 32) >> (8 * field));
            else if (field < 8) value = (field == 4) ? 8'h11 : 8'h00;
            else if (field < 16) value = 8'((64'h7F3A_0000_1000 + 2 * i) >> (8 * (field - 8)));
            else if (field < 20) value = 8'(state >> (8 * (field - 16))) & 8'h0F;
            else value = 8'h20 + 8'(field);
            page_data[base + i] = value;
          end
        end
        KIND_RANDOM: begin
          fill_random(base, 0, PAGE_BYTES, seed);
        end
        KIND_SPARSE: begin
          for (int i = 0; i < PAGE_BYTES; i++) begin
            if (i % 37 == 0) state = mix64(state + i);
            page_data[base + i] = (i % 37 < 4 && i < PAGE_BYTES - 4) ? 8'(state >> (8 * (i % 37))) : 8'h00;
          end
        end
        KIND_MIXED: begin
          fill_text(base, seed ^ 64'h55);
          fill_random(base, SEGMENT_BYTES, 2 * SEGMENT_BYTES, seed);
          fill_random(base, 3 * SEGMENT_BYTES, PAGE_BYTES, seed + 1);
        end
        KIND_PERIODIC: begin
          period = 3 + int'(state % 38);
          for (int i = 0; i < PAGE_BYTES; i++) begin
            if (i < period) page_data[base + i] = 8'(mix64(state + i));
            else page_data[base + i] = page_data[base + i - period];
            if (i % 97 == 13) page_data[base + i] ^= 8'h5A;
          end
        end
        KIND_RUNS: begin
          for (int i = 0; i < PAGE_BYTES; i++) begin
            if (i == position) begin
              state = mix64(state + i);
              position = i + 1 + int'(state % 300);
              value = 8'(state >> 32);
            end
            page_data[base + i] = value;
          end
        end
        KIND_LADDER: begin
          // Random bytes and then zeros in each segment, as many as land it in one of the size classes
          // that the reference pages leave unused (3, 4, 8, 10, 12 and 14), chosen by the seed
          for (int segment = 0; segment < 4; segment++) begin
            case ((seed + segment) % 6)
              0: length = 3;
              1: length = 4;
              2: length = 8;
              3: length = 10;
              4: length = 12;
              default: length = 14;
            endcase
            length = 64 * length - 96;
            fill_random(base, segment * SEGMENT_BYTES, segment * SEGMENT_BYTES + length, seed + segment);
            for (int i = segment * SEGMENT_BYTES + length; i < (segment + 1) * SEGMENT_BYTES; i++) page_data[base + i] = 0;
          end
        end
        KIND_RANDOM_TAIL: begin
          // Zeros, then random bytes to the end of each segment, so that every segment ends in literals
          for (int segment = 0; segment < 4; segment++) begin
            length = 904 - int'(mix64(seed + segment) % 80);
            for (int i = 0; i < SEGMENT_BYTES - length; i++) page_data[base + segment * SEGMENT_BYTES + i] = 0;
            fill_random(base, (segment + 1) * SEGMENT_BYTES - length, (segment + 1) * SEGMENT_BYTES, seed + segment);
          end
        end
        KIND_LATE_RAW: begin
          // Segment 1 holds random bytes with a zero run at byte 500, 98 to 101 bytes long as the seed
          // chooses, which leaves 964 to 961 bytes of tokens (reference model). The raw switch then comes in
          // one of the segment's last two pairs, while pair 1 (runs of 98 and 99) or pair 2 (100 and 101)
          // of the next segment is at the compares. The other segments start with a pattern whose first
          // match is found in that pair from history copy B.
          length = 98 + int'(seed % 4);
          pattern = (length < 100) ? 72'h57_01_00_57_01_00_57_01_00 : 72'h01_4B_26_4B_01_4B_26_4B_26;
          for (int i = 0; i < PAGE_BYTES; i++)
            page_data[base + i] = (i % SEGMENT_BYTES < 9) ? pattern[8 * (i % SEGMENT_BYTES) +: 8] : 8'h00;
          fill_random(base, SEGMENT_BYTES, 2 * SEGMENT_BYTES, 64'h1A7E);
          for (int i = SEGMENT_BYTES + 500; i < SEGMENT_BYTES + 500 + length; i++) page_data[base + i] = 0;
        end
        KIND_LAST_RAW: begin
          // Segments 0 to 2 hold zeros and segment 3 random bytes with a zero run at byte 500, as long as
          // the seed (0 to 102). In the reference model the run moves segment 3's raw switch from pair 465
          // (data flit 2,001) with no run to pair 511 (data flit 2,047) at 100 bytes, about one pair for
          // every 2 bytes, and at 102 the segment stays compressed at exactly 960 bytes.
          for (int i = 0; i < 3 * SEGMENT_BYTES; i++) page_data[base + i] = 0;
          fill_random(base, 3 * SEGMENT_BYTES, PAGE_BYTES, 64'h3A7E);
          for (int i = 3 * SEGMENT_BYTES + 500; i < 3 * SEGMENT_BYTES + 500 + int'(seed); i++) page_data[base + i] = 0;
        end
        KIND_TWO_SYMBOLS: begin
          for (int i = 0; i < PAGE_BYTES; i++) begin
            if (i % 64 == 0) state = mix64(state + i);
            page_data[base + i] = state[i % 64] ? 8'h61 : 8'h62;
          end
        end
        default: begin
          // Random bytes with repeats at distances 201, 2 and 1,023
          fill_random(base, 0, PAGE_BYTES, seed);
          for (int i = 256; i < PAGE_BYTES; i += 256) begin
            copy_back(base, i, 201, 16);
            copy_back(base, i + 100, 2, 20);
            if (i + 160 >= 1023) copy_back(base, i + 160, 1023, 40);
          end
        end
      endcase
    endfunction
  endclass

endpackage
