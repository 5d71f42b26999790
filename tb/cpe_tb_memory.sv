`timescale 1ns/1ps
// AXI4 memory behind the engine, with protocol, layout and slot ownership checks
module cpe_tb_memory (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [5:0]   awid,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic         awlock,
    input  logic [3:0]   awcache,
    input  logic [2:0]   awprot,
    input  logic [3:0]   awqos,
    input  logic         awvalid,
    output logic         awready,
    input  logic [255:0] wdata,
    input  logic [31:0]  wstrb,
    input  logic         wlast,
    input  logic         wvalid,
    output logic         wready,
    output logic [5:0]   bid,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready,
    input  logic [5:0]   arid,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic         arlock,
    input  logic [3:0]   arcache,
    input  logic [2:0]   arprot,
    input  logic [3:0]   arqos,
    input  logic         arvalid,
    output logic         arready,
    output logic [5:0]   rid,
    output logic [255:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready
);
  import cpe_tb_common::*;

  typedef struct {
    int serial;
    int id;
    longint unsigned address;
    int length;
    int filled;
    bit error;
    int extra;
    longint ready;
    longint slot;
    bit [255:0] beats[2];
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit last;
  } beat_t;

  bit [255:0] storage[longint unsigned];
  burst_t write_open[$];
  beat_t write_beats[$];
  burst_t write_done[$];
  burst_t read_open[$];
  burst_t read_current;
  bit read_busy = 0;
  int read_beat = 0;
  int response_serial = 0;
  int serial_next = 0;
  longint cycle = 0;
  int reset_cycles = 0;
  bit first_after_reset = 0;
  longint unsigned random_stream = 64'h6A09E667F3BCC908;

  bit tag_cleared[int];
  bit tag_untrusted[int];
  int stack_shadow[longint];
  int reads_in_flight[longint];

  // Handshake state of the previous edge, for the stability rules
  bit previous_aw_waiting = 0;
  bit previous_w_waiting = 0;
  bit previous_ar_waiting = 0;
  logic [70:0] previous_aw = 0;
  logic [288:0] previous_w = 0;
  logic [70:0] previous_ar = 0;

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
  end

  function automatic int unsigned draw();
    random_stream += 64'h9E3779B97F4A7C15;
    return mix64(random_stream) >> 32;
  endfunction

  function automatic bit chance(int percent);
    return int'(draw() % 100) < percent;
  endfunction

  function automatic int latency();
    if (first_after_reset) begin
      first_after_reset = 0;
      return 0;
    end
    return memory_latency_min + int'(draw() % (memory_latency_max - memory_latency_min + 1));
  endfunction

  // Memory that was never written holds a pattern with the present bits set
  function automatic bit [255:0] read_storage(longint unsigned beat);
    bit [255:0] value;
    if (storage.exists(beat)) return storage[beat];
    for (int word = 0; word < 4; word++) value[64 * word +: 64] = mix64(beat * 4 + word) | 64'h1;
    return value;
  endfunction

  function automatic bit find_slot(longint unsigned address, output int class_number, output int slot, output int line);
    longint unsigned offset;
    for (int c = 1; c <= CLASSES; c++) begin
      if (address >= slot_base[c] && address < slot_base[c] + 64 * c * slot_count[c]) begin
        offset = address - slot_base[c];
        class_number = c;
        slot = int'(offset / (64 * c));
        line = int'((offset % (64 * c)) / 64);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit find_stack(longint unsigned address, output int class_number, output int entry);
    for (int c = 1; c <= CLASSES; c++) begin
      if (address >= stack_base[c] && address < stack_base[c] + 4 * slot_count[c]) begin
        class_number = c;
        entry = int'((address - stack_base[c]) / 4);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int map_tag(longint unsigned address);
    if (address < map_base || address >= map_base + 32 * longint'(map_entries)) return -1;
    return int'((address - map_base) / 32);
  endfunction

  function automatic void injected(bit write, int id, longint unsigned address, output bit error, output int extra);
    error = 0;
    extra = 0;
    foreach (injections[i]) begin
      if (injections[i].write == write && id >= injections[i].id_low && id <= injections[i].id_high &&
          address >= injections[i].address_low && address <= injections[i].address_high && injections[i].count > 0) begin
        if (injections[i].skip > 0) begin
          injections[i].skip--;
        end else begin
          injections[i].count--;
          extra = injections[i].extra_latency;
          error = injections[i].error;
          return;
        end
      end
    end
  endfunction

  // Corrupts a stored segment in one of five ways: a match one byte shorter or longer (the segment
  // decodes to 1,023 or 1,025 bytes), a match that reaches back before the segment's start, a stored
  // length one byte short in the map entry (the last token is cut) or one byte long (a zero byte is
  // left after the last token), or a raw segment's stored length of 1,023
  localparam int CORRUPT_MATCH_LENGTH = 0;
  localparam int CORRUPT_MATCH_DISTANCE = 1;
  localparam int CORRUPT_STORED_LENGTH = 2;
  localparam int CORRUPT_STORED_LONGER = 3;
  localparam int CORRUPT_RAW_LENGTH = 4;

  function automatic byte unsigned stored_byte(longint unsigned address);
    bit [255:0] data = read_storage(address >> 5);
    return data[8 * (address & 31) +: 8];
  endfunction

  function automatic void store_byte(longint unsigned address, byte unsigned value);
    bit [255:0] data = read_storage(address >> 5);
    data[8 * (address & 31) +: 8] = value;
    storage[address >> 5] = data;
  endfunction

  function automatic bit corrupt_segment(int tag, int segment, int kind);
    longint unsigned entry_beat = (map_base >> 5) + tag;
    bit [255:0] entry = read_storage(entry_beat);
    bit [63:0] field = entry[64 * segment +: 64];
    int class_number = int'(field[5:2]) + 1;
    int length = int'(field[36:26]);
    longint unsigned address = slot_base[class_number] + 64 * longint'(class_number) * field[25:6];
    byte unsigned first;
    int position = 0;
    int output_position = 0;
    int distance;
    if (kind == CORRUPT_RAW_LENGTH) begin
      if (!field[1]) return 0;
      entry[64 * segment + 26 +: 11] = 11'd1023;
      storage[entry_beat] = entry;
      return 1;
    end
    if (field[1]) return 0;
    if (kind == CORRUPT_STORED_LENGTH || kind == CORRUPT_STORED_LONGER) begin
      if (kind == CORRUPT_STORED_LENGTH ? (length - 1) % 64 == 0 : length % 64 == 0) return 0;
      entry[64 * segment + 26 +: 11] = 11'(kind == CORRUPT_STORED_LENGTH ? length - 1 : length + 1);
      storage[entry_beat] = entry;
      return 1;
    end
    while (position < length) begin
      first = stored_byte(address + position);
      if (first[7]) begin
        if (kind == CORRUPT_MATCH_LENGTH) begin
          first[6:2] = (first[6:2] == 0) ? 5'd1 : first[6:2] - 5'd1;
          store_byte(address + position, first);
          return 1;
        end
        distance = output_position + 1;
        store_byte(address + position, {first[7:2], 2'(distance >> 8)});
        store_byte(address + position + 1, 8'(distance));
        return 1;
      end
      output_position += int'(first[6:0]) + 1;
      position += int'(first[6:0]) + 2;
    end
    return 0;
  endfunction

  // Request checks shared by both directions
  function automatic void check_request(bit write, int id, longint unsigned address, int length, int size, int burst,
                                        int lock, int cache_bits, int protection, int qos);
    string direction = write ? "write" : "read";
    int class_number;
    int slot;
    int line;
    int entry;
    int tag;
    if (size != 5 || burst != 1 || lock != 0 || cache_bits != 4'b0011 || protection != 0 || qos != 0)
      fail($sformatf("AXI %s ID %02h: size %0d burst %0d lock %0d cache %04b prot %0d qos %0d", direction, id, size, burst,
                     lock, cache_bits, protection, qos));
    if ((address & 40'hFFF) + 32 * (length + 1) > 4096)
      fail($sformatf("AXI %s at %010h with %0d beats crosses a 4 KiB boundary", direction, address, length + 1));
    if (address % (32 * (length + 1)) != 0)
      fail($sformatf("AXI %s at %010h is not aligned to its %0d beats", direction, address, length + 1));
    if (!clear_done && !(write && id == ID_MAP_WRITE))
      fail($sformatf("AXI %s ID %02h at %010h before the map clear finished", direction, id, address));
    case (write ? id : id - 'h20)
      ID_SEGMENT_WRITE, ID_SEGMENT_WRITE + 1, ID_SEGMENT_WRITE + 2, ID_SEGMENT_WRITE + 3,
      ID_SEGMENT_WRITE + 4, ID_SEGMENT_WRITE + 5, ID_SEGMENT_WRITE + 6, ID_SEGMENT_WRITE + 7: begin
        if (length != 1) fail($sformatf("segment %s ID %02h has %0d beats", direction, id, length + 1));
        if (!find_slot(address, class_number, slot, line))
          fail($sformatf("segment %s ID %02h at %010h lies in no slot region", direction, id, address));
      end
      ID_MAP_WRITE: begin
        tag = map_tag(address);
        if (length != 0) fail($sformatf("map entry %s has %0d beats", direction, length + 1));
        if (tag < 0) fail($sformatf("map entry %s at %010h lies outside the map table", direction, address));
        if (clear_done && (!tag_busy.exists(tag) || tag_busy[tag] == 0))
          fail($sformatf("map entry %s for tag %0d, which has no operation outstanding", direction, tag));
      end
      ID_SPILL: begin
        if (length != 0) fail($sformatf("free stack %s has %0d beats", direction, length + 1));
        if (!find_stack(address, class_number, entry))
          fail($sformatf("free stack %s at %010h lies in no stack region", direction, address));
      end
      default: fail($sformatf("AXI %s with ID %02h, which the engine does not use", direction, id));
    endcase
  endfunction

  // Map entries
  function automatic void release_entry(int tag);
    bit [255:0] entry = read_storage((map_base >> 5) + tag);
    longint key;
    if (!tag_cleared.exists(tag) || tag_untrusted.exists(tag) || entry == 0) return;
    for (int segment = 0; segment < 4; segment++) begin
      key = slot_key(int'(entry[64 * segment + 2 +: 4]) + 1, int'(entry[64 * segment + 6 +: 20]));
      if (slot_owner.exists(key) && slot_owner[key] == tag) slot_owner.delete(key);
    end
  endfunction

  // No operation may replace or free a page while a FAULT still reads its slots
  function automatic void check_unread(int tag);
    bit [255:0] entry = read_storage((map_base >> 5) + tag);
    longint key;
    if (tag_untrusted.exists(tag) || entry == 0) return;
    for (int segment = 0; segment < 4; segment++) begin
      key = slot_key(int'(entry[64 * segment + 2 +: 4]) + 1, int'(entry[64 * segment + 6 +: 20]));
      if (reads_in_flight.exists(key) && reads_in_flight[key] > 0)
        fail($sformatf("map entry of tag %0d written while slot %0d of class %0d is still being read", tag,
                       int'(key & 20'hFFFFF), int'(key >> 20)));
    end
  endfunction

  // Work areas of the map checks. As locals they would be cleared on every clock edge, because the
  // checks are inlined into the memory's clocked process.
  map_write_t entry_record;
  byte unsigned segment_stored[SEGMENT_BYTES];
  byte unsigned segment_decoded[SEGMENT_BYTES];

  function automatic void verify_entry(int tag, bit [255:0] entry);
    bit [63:0] field;
    int class_number;
    int slot;
    int length;
    int tokens;
    int decoded_tokens;
    longint unsigned address;
    bit [255:0] beat;
    string why;
    string where;
    longint key;
    entry_record.failed = 0;
    entry_record.entry = entry;
    for (int segment = 0; segment < 4; segment++) begin
      field = entry[64 * segment +: 64];
      class_number = int'(field[5:2]) + 1;
      slot = int'(field[25:6]);
      length = int'(field[36:26]);
      tokens = int'(field[47:37]);
      where = $sformatf("map entry of tag %0d, segment %0d (%016h)", tag, segment, field);
      if (!field[0] || field[63:48] != 0) fail($sformatf("%s: present bit clear or bits 63:48 set", where));
      if (field[1] && (class_number != 16 || length != SEGMENT_BYTES || tokens != 0))
        fail($sformatf("%s: raw segment with class %0d, length %0d, %0d tokens", where, class_number, length, tokens));
      if (!field[1] && (length < 1 || length > 960 || class_number != (length + 63) / 64 || tokens == 0))
        fail($sformatf("%s: class %0d, length %0d, %0d tokens", where, class_number, length, tokens));
      if (slot >= slot_count[class_number])
        fail($sformatf("%s: slot %0d of class %0d is beyond SLOT_COUNT %0d", where, slot, class_number, slot_count[class_number]));
      key = slot_key(class_number, slot);
      if (slot_owner.exists(key))
        fail($sformatf("%s: slot %0d of class %0d already holds a page of tag %0d", where, slot, class_number, slot_owner[key]));
      slot_owner[key] = tag;

      address = slot_base[class_number] + 64 * longint'(class_number) * slot;
      for (int i = 0; i < SEGMENT_BYTES; i++) segment_stored[i] = 0;
      for (int b = 0; b < 2 * class_number; b++) begin
        beat = read_storage((address >> 5) + b);
        for (int i = 0; i < 32; i++) segment_stored[32 * b + i] = beat[8 * i +: 8];
      end
      for (int i = length; i < 64 * class_number; i++)
        if (segment_stored[i] != 0) fail($sformatf("%s: slot byte %0d past the stored length is %02h, not zero", where, i, segment_stored[i]));
      if (field[1]) begin
        segment_decoded = segment_stored;
      end else begin
        if (!Scoreboard::decode_segment(segment_stored, length, segment_decoded, decoded_tokens, why)) fail($sformatf("%s: %s", where, why));
        if (decoded_tokens != tokens)
          fail($sformatf("%s: %0d tokens stored, the entry says %0d", where, decoded_tokens, tokens));
      end
      for (int i = 0; i < SEGMENT_BYTES; i++) begin
        entry_record.stored[segment * SEGMENT_BYTES + i] = segment_stored[i];
        entry_record.page[segment * SEGMENT_BYTES + i] = segment_decoded[i];
      end
    end
  endfunction

  function automatic void map_write(int tag, bit [255:0] entry, bit error);
    longint unsigned beat = (map_base >> 5) + tag;
    if (!tag_cleared.exists(tag)) begin
      if (entry != 0) fail($sformatf("map entry of tag %0d written with %064h before its clear", tag, entry));
      tag_cleared[tag] = 1;
      if (error) tag_untrusted[tag] = 1;
      else storage[beat] = 0;
      clear_count++;
      if (clear_count == map_entries) clear_done = 1;
      return;
    end
    // After a failed write neither page's slots go back to the allocator
    if (error) begin
      entry_record.failed = 1;
      entry_record.entry = entry;
      map_log[tag].push_back(entry_record);
      if (entry != 0)
        for (int segment = 0; segment < 4; segment++)
          slot_owner[slot_key(int'(entry[64 * segment + 2 +: 4]) + 1, int'(entry[64 * segment + 6 +: 20]))] = -1 - tag;
      tag_untrusted[tag] = 1;
      return;
    end
    check_unread(tag);
    if (entry == 0) begin
      entry_record.failed = 0;
      entry_record.entry = 0;
      release_entry(tag);
    end else begin
      verify_entry(tag, entry);
      release_entry(tag);
    end
    map_log[tag].push_back(entry_record);
    storage[beat] = entry;
    if (tag_untrusted.exists(tag)) tag_untrusted.delete(tag);
  endfunction

  // Writes take effect when their response is given
  function automatic void complete_write(burst_t burst);
    int class_number;
    int slot;
    int line;
    int entry;
    int index;
    longint key;
    bit seen[int];
    if (burst.error) begin
      injected_bursts++;
      injected_beats++;
      if (burst.id == ID_SPILL) allocator_exact = 0;
    end
    if (trace && burst.id == ID_MAP_WRITE)
      note($sformatf("map entry of tag %0d written %064h%s", map_tag(burst.address), burst.beats[0], burst.error ? string'(", error") : string'("")));
    if (burst.id < 8) begin
      if (burst.error) return;
      void'(find_slot(burst.address, class_number, slot, line));
      key = slot_key(class_number, slot);
      class_used[class_number] = 1;
      if (slot_owner.exists(key))
        fail($sformatf("segment write into slot %0d of class %0d, which holds a page of tag %0d",
                       slot, class_number, slot_owner[key]));
      for (int b = 0; b <= burst.length; b++) storage[(burst.address >> 5) + b] = burst.beats[b];
    end else if (burst.id == ID_MAP_WRITE) begin
      map_write(map_tag(burst.address), burst.beats[0], burst.error);
    end else begin
      if (burst.error) return;
      void'(find_stack(burst.address, class_number, entry));
      for (int word = 0; word < 8; word++) begin
        index = int'(burst.beats[0][32 * word +: 20]);
        if (burst.beats[0][32 * word + 20 +: 12] != 0 || index >= slot_count[class_number])
          fail($sformatf("free stack spill of class %0d: word %08h", class_number, burst.beats[0][32 * word +: 32]));
        if (slot_owner.exists(slot_key(class_number, index)))
          fail($sformatf("slot %0d of class %0d spilled to the free stack while it holds a page of tag %0d",
                         index, class_number, slot_owner[slot_key(class_number, index)]));
        if (seen.exists(index)) fail($sformatf("slot %0d of class %0d spilled twice in one beat", index, class_number));
        seen[index] = 1;
        for (int below = 0; below < entry; below++)
          if (stack_shadow.exists(slot_key(class_number, below)) && stack_shadow[slot_key(class_number, below)] == index)
            fail($sformatf("slot %0d of class %0d spilled while already on the free stack", index, class_number));
        stack_shadow[slot_key(class_number, entry + word)] = index;
      end
      storage[burst.address >> 5] = burst.beats[0];
    end
  endfunction

  // Reads see memory as it is when the address is accepted
  function automatic void accept_read();
    burst_t burst;
    int class_number;
    int slot;
    int line;
    int entry;
    int owner;
    int lines;
    bit [255:0] owner_entry;
    check_request(0, arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos);
    burst.serial = serial_next++;
    burst.id = arid;
    burst.address = araddr;
    burst.length = arlen;
    injected(0, arid, araddr, burst.error, burst.extra);
    burst.ready = cycle + latency() + burst.extra;
    burst.slot = -1;
    for (int b = 0; b <= burst.length; b++) burst.beats[b] = read_storage((burst.address >> 5) + b);
    if (burst.error) for (int b = 0; b <= burst.length; b++) burst.beats[b] = ~burst.beats[b];
    if (arid >= ID_SEGMENT_READ && arid < ID_SEGMENT_READ + 8 && tag_untrusted.num() == 0) begin
      void'(find_slot(araddr, class_number, slot, line));
      burst.slot = slot_key(class_number, slot);
      reads_in_flight[burst.slot] = reads_in_flight.exists(burst.slot) ? reads_in_flight[burst.slot] + 1 : 1;
      if (!slot_owner.exists(slot_key(class_number, slot))) begin
        fail($sformatf("segment read from slot %0d of class %0d, which holds no page", slot, class_number));
      end else begin
        owner = slot_owner[slot_key(class_number, slot)];
        owner_entry = read_storage((map_base >> 5) + owner);
        for (int segment = 0; segment < 4; segment++) begin
          if (int'(owner_entry[64 * segment + 2 +: 4]) + 1 == class_number && int'(owner_entry[64 * segment + 6 +: 20]) == slot) begin
            lines = (int'(owner_entry[64 * segment + 26 +: 11]) + 63) / 64;
            if (line >= lines)
              fail($sformatf("segment read of line %0d of slot %0d of class %0d, whose segment has %0d lines",
                             line, slot, class_number, lines));
          end
        end
      end
    end
    if (arid == ID_FILL) begin
      void'(find_stack(araddr, class_number, entry));
      for (int word = 0; word < 8; word++)
        if (!stack_shadow.exists(slot_key(class_number, entry + word)))
          fail($sformatf("free stack fill of class %0d reads entry %0d, which no spill wrote since reset",
                         class_number, entry + word));
    end
    axi_requests++;
    requests_by_id[arid]++;
    if (trace) note($sformatf("AXI read ID %02h at %010h, %0d beats%s", arid, araddr, arlen + 1, burst.error ? string'(", error") : string'("")));
    read_open.push_back(burst);
  endfunction

  function automatic void accept_write_address();
    burst_t burst;
    int class_number;
    int slot;
    int line;
    check_request(1, awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos);
    if (awid < LANES && find_slot(awaddr, class_number, slot, line)) segment_writes[awid][class_number]++;
    burst.serial = serial_next++;
    burst.id = awid;
    burst.address = awaddr;
    burst.length = awlen;
    burst.filled = 0;
    injected(1, awid, awaddr, burst.error, burst.extra);
    axi_requests++;
    requests_by_id[awid]++;
    if (trace) note($sformatf("AXI write ID %02h at %010h, %0d beats%s", awid, awaddr, awlen + 1, burst.error ? string'(", error") : string'("")));
    write_open.push_back(burst);
  endfunction

  function automatic void pair_write_data();
    beat_t beat;
    burst_t burst;
    while (write_open.size() > 0 && write_beats.size() > 0) begin
      beat = write_beats.pop_front();
      if (beat.last != (write_open[0].filled == write_open[0].length))
        fail($sformatf("wlast %0d on beat %0d of a %0d-beat write with ID %02h", beat.last, write_open[0].filled,
                       write_open[0].length + 1, write_open[0].id));
      write_open[0].beats[write_open[0].filled] = beat.data;
      write_open[0].filled++;
      if (write_open[0].filled > write_open[0].length) begin
        burst = write_open.pop_front();
        burst.ready = cycle + latency() + burst.extra;
        write_done.push_back(burst);
      end
    end
  endfunction

  // Oldest response of each ID that is due; one of them at random
  function automatic int pick(ref burst_t list[$]);
    bit taken[int];
    int eligible[$];
    foreach (list[i]) begin
      if (!taken.exists(list[i].id)) begin
        taken[list[i].id] = 1;
        if ((list[i].id == ID_SPILL && spill_answers_held) ? spill_answers_released > 0 : list[i].ready <= cycle)
          eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) return -1;
    return eligible[draw() % eligible.size()];
  endfunction

  function automatic int find_serial(ref burst_t list[$], input int serial);
    foreach (list[i]) if (list[i].serial == serial) return i;
    return -1;
  endfunction

  function automatic void step_write_response();
    int index;
    burst_t burst;
    if (bvalid) begin
      if (!bready) fail("bready low while a write response is offered");
      index = find_serial(write_done, response_serial);
      burst = write_done[index];
      write_done.delete(index);
      complete_write(burst);
    end
    index = pick(write_done);
    if (index >= 0) begin
      if (write_done[index].id == ID_SPILL && spill_answers_held) spill_answers_released--;
      response_serial = write_done[index].serial;
      bvalid <= 1'b1;
      bid <= 6'(write_done[index].id);
      bresp <= write_done[index].error ? 2'b10 : 2'b00;
    end else begin
      bvalid <= 1'b0;
    end
  endfunction

  function automatic void step_read_response();
    int index;
    if (rvalid) begin
      if (!rready) fail("rready low while read data is offered");
      read_beat++;
      if (read_beat > read_current.length) begin
        read_busy = 0;
        if (read_current.slot >= 0) reads_in_flight[read_current.slot]--;
        if (read_current.error) begin
          injected_bursts++;
          injected_beats += read_current.length + 1;
          if (read_current.id == ID_FILL) allocator_exact = 0;
        end
        if (read_current.id >= ID_SEGMENT_READ && read_current.id < ID_SEGMENT_READ + LANES)
          lines_read[read_current.id - ID_SEGMENT_READ]++;
      end
    end
    if (!read_busy) begin
      index = pick(read_open);
      if (index >= 0) begin
        read_current = read_open[index];
        read_open.delete(index);
        read_busy = 1;
        read_beat = 0;
      end
    end
    if (read_busy && !chance(memory_gap_percent)) begin
      rvalid <= 1'b1;
      rid <= 6'(read_current.id);
      rdata <= read_current.beats[read_beat];
      rresp <= read_current.error ? 2'b10 : 2'b00;
      rlast <= (read_beat == read_current.length);
    end else begin
      rvalid <= 1'b0;
    end
  endfunction

  function automatic void check_stable();
    if (previous_aw_waiting && (!awvalid || previous_aw != {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos}))
      fail("write address changed or withdrawn while awvalid waited for awready");
    if (previous_w_waiting && (!wvalid || previous_w != {wdata, wstrb, wlast}))
      fail("write data changed or withdrawn while wvalid waited for wready");
    if (previous_ar_waiting && (!arvalid || previous_ar != {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos}))
      fail("read address changed or withdrawn while arvalid waited for arready");
  endfunction

  always @(posedge clock) begin
    cycle++;
    if (!reset_n) begin
      reset_cycles++;
      if (reset_cycles >= 2 && pins_known && (awvalid || wvalid || arvalid || bready || rready))
        fail("AXI outputs not idle during core reset");
      write_open.delete();
      write_beats.delete();
      write_done.delete();
      read_open.delete();
      read_busy = 0;
      first_after_reset = 1;
      tag_cleared.delete();
      tag_untrusted.delete();
      stack_shadow.delete();
      reads_in_flight.delete();
      slot_owner.delete();
      for (int c = 1; c <= CLASSES; c++) class_used[c] = 0;
      clear_done = 0;
      clear_count = 0;
      previous_aw_waiting = 0;
      previous_w_waiting = 0;
      previous_ar_waiting = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      reset_cycles = 0;
      check_stable();
      if (clear_done && (!bready || !rready)) fail("bready or rready low outside reset");

      if (awvalid && awready) accept_write_address();
      if (wvalid && wready) begin
        beat_t beat;
        if (wstrb != '1) fail($sformatf("write strobes %08h are not full", wstrb));
        beat.data = wdata;
        beat.last = wlast;
        write_beats.push_back(beat);
      end
      pair_write_data();
      if (arvalid && arready) accept_read();

      step_write_response();
      step_read_response();

      previous_aw_waiting = awvalid && !awready;
      previous_w_waiting = wvalid && !wready;
      previous_ar_waiting = arvalid && !arready;
      previous_aw = {awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
      previous_w = {wdata, wstrb, wlast};
      previous_ar = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
      awready <= chance(memory_ready_percent) && !memory_writes_held;
      wready <= chance(memory_ready_percent) && !memory_writes_held;
      arready <= chance(memory_ready_percent);
    end
  end

endmodule
