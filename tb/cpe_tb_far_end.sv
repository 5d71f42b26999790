`timescale 1ns/1ps
// Far end of one lane's link: commands, credits, the restart handshake and response checks
module cpe_tb_far_end (
    input  int          lane,
    input  logic        rx_clock,
    output logic [15:0] rx_data,
    output logic        rx_valid,
    output logic        rx_last,
    output logic        rx_credit,
    input  logic        tx_clock,
    input  logic [15:0] tx_data,
    input  logic        tx_valid,
    input  logic        tx_last,
    input  logic        tx_credit,
    input  logic        core_clock,
    input  logic        core_reset_n
);
  import cpe_tb_common::*;

  typedef struct {
    realtime sampled;
    logic [15:0] data;
    logic valid;
    logic last;
    logic credit;
  } sample_t;

  // Transmit pins, captured on tx_fwd_clk and handled on this lane's rx_fwd_clk
  sample_t samples[$];

  // tx_fwd_clk is core_clk inverted: it rises on every falling edge of core_clk.
  // It stops low for a whole core reset, at least 8 cycles, and the first flit after the stop is the restart code.
  realtime previous_edge = 0.0;

  always @(posedge tx_clock) begin
    sample_t sample;
    real phase;
    if (clock_checks) begin
      phase = $realtime / core_period - $floor($realtime / core_period);
      if ((phase > 0.001 && phase < 0.999) ||
          (previous_edge > 0 && $realtime - previous_edge > 1.001 * core_period &&
           !($realtime - previous_edge > 8 * core_period && tx_valid === 1'b0 && tx_last === 1'b1)))
        fail($sformatf("lane %0d: tx_fwd_clk rose at %0.3f ns, %0.3f ns after its previous rise, off the falling edges of core_clk",
                       lane, $realtime, $realtime - previous_edge));
      previous_edge = $realtime;
    end else begin
      previous_edge = 0;
    end
    if (pins_known) begin
      sample.sampled = $realtime;
      sample.data = tx_data;
      sample.valid = tx_valid;
      sample.last = tx_last;
      sample.credit = tx_credit;
      samples.push_back(sample);
    end
  end

  // tx_fwd_clk through core resets
  localparam int CLOCK_RUNNING = 0;
  localparam int CLOCK_STOPPING = 1;
  localparam int CLOCK_STOPPED = 2;
  localparam int CLOCK_RELEASED = 3;
  localparam int CLOCK_DUE = 4;

  int clock_state = CLOCK_STOPPED;
  bit clock_armed = 0;
  longint core_edges = 0;
  longint stop_edge = 0;
  longint start_edge = 0;
  int stop_rises = 0;
  realtime reset_fell = 0.0;
  realtime reset_rose = 0.0;
  realtime core_fell = 0.0;
  realtime clock_rose = 0.0;
  realtime clock_fell = 0.0;
  realtime start_due = 0.0;

  function automatic bit near(realtime value, realtime target);
    return value > target - clock_tolerance * core_period && value < target + clock_tolerance * core_period;
  endfunction

  // The checks arm during the first reset of a run, as if core_rst_n fell just before this edge. While
  // the clock runs, each rising edge of core_clk comes half a cycle after a rise of tx_fwd_clk, so a
  // clock that stops or sticks without a reset is found here.
  always @(posedge core_clock) begin
    core_edges++;
    if (!reset_clock_checks) begin
      clock_armed = 0;
    end else if (!clock_armed) begin
      clock_armed = 1;
      clock_rose = 0.0;
      clock_fell = 0.0;
      reset_fell = $realtime;
      stop_rises = 0;
      stop_edge = core_edges + 2;
      clock_state = core_reset_n ? CLOCK_RUNNING : CLOCK_STOPPING;
    end else begin
      case (clock_state)
        CLOCK_RUNNING:
          if (clock_rose > 0.0 && $realtime - clock_rose > (0.5 + clock_tolerance) * core_period)
            fail($sformatf("lane %0d: tx_fwd_clk has not risen since %0.3f ns, at %0.3f ns with no core reset",
                           lane, clock_rose, $realtime));
        CLOCK_STOPPING:
          if (core_edges >= stop_edge) clock_state = CLOCK_STOPPED;
        CLOCK_RELEASED:
          if (core_edges >= start_edge) begin
            clock_state = CLOCK_DUE;
            start_due = $realtime + core_period / 2;
          end
        CLOCK_DUE:
          fail($sformatf("lane %0d: tx_fwd_clk has not started at %0.3f ns, half a cycle after the third rising edge of core_clk after core_rst_n rose at %0.3f ns",
                         lane, start_due, reset_rose));
        default: ;
      endcase
    end
  end

  // Low and known throughout the stop, where no edge of tx_fwd_clk is due at a falling edge of core_clk
  always @(negedge core_clock) begin
    core_fell = $realtime;
    if (clock_armed && (clock_state == CLOCK_STOPPED || clock_state == CLOCK_RELEASED) && tx_clock !== 1'b0)
      fail($sformatf("lane %0d: tx_fwd_clk is %b at %0.3f ns, not stopped low while the lane is in reset (core_rst_n fell at %0.3f ns%s)",
                     lane, tx_clock, $realtime, reset_fell,
                     clock_state == CLOCK_STOPPED ? "" : $sformatf(", rose at %0.3f ns", reset_rose)));
  end

  // A fall stops the clock within three rising edges of core_clk. A release starts it half a cycle after
  // the third rising edge, where the core domain first acts, unless the reset falls again before then.
  always @(negedge core_reset_n) begin
    if (clock_armed) begin
      reset_fell = $realtime;
      if (clock_state == CLOCK_RUNNING || clock_state == CLOCK_DUE) begin
        clock_state = CLOCK_STOPPING;
        stop_edge = core_edges + 3;
        stop_rises = 0;
      end else if (clock_state == CLOCK_RELEASED) begin
        clock_state = CLOCK_STOPPED;
      end
    end
  end

  always @(posedge core_reset_n) begin
    if (clock_armed && clock_state != CLOCK_RUNNING) begin
      reset_rose = $realtime;
      clock_state = CLOCK_RELEASED;
      start_edge = core_edges + 3;
    end
  end

  always @(posedge tx_clock) begin
    if (clock_armed) begin
      case (clock_state)
        CLOCK_STOPPED, CLOCK_RELEASED:
          fail($sformatf("lane %0d: tx_fwd_clk rose at %0.3f ns while the lane is in reset (core_rst_n fell at %0.3f ns%s)",
                         lane, $realtime, reset_fell,
                         clock_state == CLOCK_RELEASED ? $sformatf(", rose at %0.3f ns", reset_rose) : ""));
        CLOCK_DUE: begin
          if (!near($realtime, start_due))
            fail($sformatf("lane %0d: tx_fwd_clk started at %0.3f ns after a low phase of %0.3f ns, expected at %0.3f ns, half a cycle after the third rising edge of core_clk after core_rst_n rose at %0.3f ns",
                           lane, $realtime, $realtime - clock_fell, start_due, reset_rose));
          if (tx_valid !== 1'b0 || tx_last !== 1'b1 || tx_credit !== 1'b0)
            fail($sformatf("lane %0d: the first flit after tx_fwd_clk started at %0.3f ns has valid %b, last %b and credit %b, not the restart code",
                           lane, $realtime, tx_valid, tx_last, tx_credit));
          clock_starts[lane]++;
          clock_state = CLOCK_RUNNING;
        end
        default: begin
          if (clock_state == CLOCK_STOPPING) begin
            stop_rises++;
            if (stop_rises > 2)
              fail($sformatf("lane %0d: tx_fwd_clk rose at %0.3f ns, the third rising edge after core_rst_n fell at %0.3f ns",
                             lane, $realtime, reset_fell));
          end
          if (!near($realtime, core_fell) || core_clock !== 1'b0)
            fail($sformatf("lane %0d: tx_fwd_clk rose at %0.3f ns, %0.3f ns after the last falling edge of core_clk",
                           lane, $realtime, $realtime - core_fell));
          if (clock_fell > 0.0 && !near($realtime - clock_fell, core_period / 2))
            fail($sformatf("lane %0d: tx_fwd_clk low phase of %0.3f ns ending at %0.3f ns, not half of %0.3f ns",
                           lane, $realtime - clock_fell, $realtime, core_period));
        end
      endcase
      clock_rose = $realtime;
    end
  end

  // Every high phase is a whole half cycle, the last one before a stop too
  always @(negedge tx_clock) begin
    if (clock_armed) begin
      if (clock_rose > 0.0 && !near($realtime - clock_rose, core_period / 2))
        fail($sformatf("lane %0d: tx_fwd_clk high phase of %0.3f ns ending at %0.3f ns, not half of %0.3f ns",
                       lane, $realtime - clock_rose, $realtime, core_period));
      clock_fell = $realtime;
    end
  end

  // Link state
  int link_state = FAR_WAIT;
  int code_run = 0;
  int code_driven = 0;
  int late_flits = 0;
  longint sample_count = 0;
  longint rx_cycle = 0;
  realtime up_time = 0.0;
  bit initial_credits_checked = 0;

  // Transmit side of the far end (flits toward the lane)
  realtime credit_times[$];
  int credits_available = 0;
  longint flits_sent = 0;
  longint credits_received = 0;
  bit sending = 0;
  command_t current;
  int flit_index = 0;
  int flit_total = 0;

  // Receive side of the far end (flits from the lane)
  int credit_return = 0;
  realtime starved_since = 0.0;
  realtime credit_answer_due = 0.0;
  int occupancy = 0;
  longint flits_received = 0;
  longint credits_delivered = 0;

  localparam int PARSE_HEAD0 = 0;
  localparam int PARSE_HEAD1 = 1;
  localparam int PARSE_DATA = 2;
  localparam int PARSE_TRAILER = 3;
  int parse_state = PARSE_HEAD0;
  int head_opcode = 0;
  int head_status = 0;
  int head_tag_high = 0;
  command_t page_command;
  int page_contents = 0;
  int data_count = 0;
  int mismatch_at = 0;
  int last_nonzero = 0;

  initial begin
    rx_data = 0;
    rx_valid = 0;
    rx_last = 0;
    rx_credit = 0;
  end

  function automatic int total_flits(command_t command);
    case (command.form)
      FORM_NORMAL: return command.opcode == OP_EVICT ? 2050 : 2;
      FORM_LAST_ON_HEADER: return 1;
      FORM_EVICT_LONG: return 2050 + command.extra;
      default: return 2 + command.extra;
    endcase
  endfunction

  // Flit n of a command and its last bit
  function automatic bit [16:0] command_flit(command_t command, int n);
    bit [15:0] head = {command.opcode[3:0], command.line[5:0], 2'b00, command.tag[19:16]};
    bit last = (n == total_flits(command) - 1);
    int offset;
    if (n == 0) return {last, head};
    if (n == 1) return {last, command.tag[15:0]};
    if (command.opcode == OP_EVICT && command.form != FORM_BAD_OPCODE && n - 2 < 2048) begin
      offset = command.page * PAGE_BYTES + (n - 2) * 2;
      return {last, page_data[offset + 1], page_data[offset]};
    end
    // Filler after a framing error looks like a FAULT header, so a lane that parses it shows up
    return {last, (n % 2 == 0) ? 16'h2001 : 16'(command.tag + 1)};
  endfunction

  function automatic void release_tag(command_t command);
    if (tag_busy.exists(command.tag)) begin
      tag_busy[command.tag]--;
      if (tag_busy[command.tag] == 0) tag_busy.delete(command.tag);
    end
  endfunction

  // The lane's restart code: drop everything in progress, as after a core reset
  function automatic void enter_code();
    link_state = FAR_CODE;
    far_state[lane] = FAR_CODE;
    far_restarts[lane]++;
    if (sending && flit_index < 1) release_tag(current);
    sending = 0;
    far_sending[lane] = 0;
    foreach (outstanding[lane][i]) release_tag(outstanding[lane][i]);
    outstanding[lane].delete();
    parse_state = PARSE_HEAD0;
    far_receiving[lane] = 0;
    credit_times.delete();
    credits_available = 0;
    credit_return = 0;
    occupancy = 0;
    code_driven = 0;
    late_flits = 0;
    credit_answer_due = 0.0;
    starved_since = 0.0;
    far_silent[lane] = 0;
  endfunction

  function automatic int find_outstanding(int tag);
    foreach (outstanding[lane][i])
      if (response_tag(outstanding[lane][i]) == tag) return i;
    return -1;
  endfunction

  function automatic void receive_flit(logic [15:0] data, logic last);
    int index;
    int tag;
    command_t command;
    case (parse_state)
      PARSE_HEAD0: begin
        if (last) fail($sformatf("lane %0d: one-flit message %04h from the lane", lane, data));
        head_opcode = data[15:12];
        head_status = data[11:8];
        head_tag_high = data[3:0];
        if (data[7:4] != 0) fail($sformatf("lane %0d: completion header %04h has reserved bits set", lane, data));
        parse_state = PARSE_HEAD1;
      end
      PARSE_HEAD1: begin
        tag = {head_tag_high[3:0], data};
        index = find_outstanding(tag);
        if (index < 0) begin
          fail($sformatf("lane %0d: response %s %s for tag %0d, which has no command outstanding",
                         lane, opcode_name(head_opcode), status_name(head_status), tag));
          return;
        end
        command = outstanding[lane][index];
        if (trace) note($sformatf("lane %0d: response %s %s for tag %0d", lane, opcode_name(head_opcode), status_name(head_status), tag));
        if (response_opcode(command) != head_opcode) begin
          fail($sformatf("lane %0d: response with opcode %0d for tag %0d, but the oldest operation outstanding on it is %s",
                         lane, head_opcode, tag, opcode_name(command.opcode)));
          return;
        end
        outstanding[lane].delete(index);
        far_responses[lane]++;
        if (last) begin
          release_tag(command);
          Scoreboard::settle(command, head_status, 0, -1, 0);
          parse_state = PARSE_HEAD0;
        end else begin
          if (head_opcode != OP_FAULT || head_status != ST_OK || command.form != FORM_NORMAL)
            fail($sformatf("lane %0d: header opcode %0d status %s for tag %0d without last, which is no page response",
                           lane, head_opcode, status_name(head_status), tag));
          page_command = command;
          page_contents = tag_contents(tag);
          if (page_contents == TAG_EMPTY && command.expect_mask == 0)
            fail($sformatf("lane %0d: FAULT of tag %0d returned a page, but the tag holds none", lane, tag));
          data_count = 0;
          mismatch_at = -1;
          last_nonzero = -1;
          parse_state = PARSE_DATA;
          far_receiving[lane] = 1;
        end
      end
      PARSE_DATA: begin
        if (last) fail($sformatf("lane %0d: last on data flit %0d of a page for tag %0d", lane, data_count, page_command.tag));
        if (page_contents >= 0 && mismatch_at < 0 && data != page_flit(page_contents, page_command.line, data_count))
          mismatch_at = data_count;
        if (page_contents < 0 && mismatch_at < 0 && data == 0) mismatch_at = data_count;
        if (data != 0) last_nonzero = data_count;
        data_count++;
        if (data_count == 2048) parse_state = PARSE_TRAILER;
      end
      default: begin
        if (!last || data[15:12] != 4'hF || data[7:0] != 0)
          fail($sformatf("lane %0d: trailer %04h (last %0d) of a page for tag %0d is malformed",
                         lane, data, last, page_command.tag));
        release_tag(page_command);
        if (page_contents < 0) mismatch_at = -1;
        Scoreboard::settle(page_command, data[11:8], 1, mismatch_at, last_nonzero);
        parse_state = PARSE_HEAD0;
        far_receiving[lane] = 0;
      end
    endcase
  endfunction

  function automatic void take_sample(sample_t sample);
    bit code = !sample.valid && sample.last;
    sample_count++;
    if (code) begin
      code_run++;
      if (sample.credit) fail($sformatf("lane %0d: tx_credit high during the restart code", lane));
    end else begin
      if (link_state == FAR_UP && code_run > 0 && code_run < 4)
        fail($sformatf("lane %0d: restart code for %0d cycles while the link is up", lane, code_run));
      code_run = 0;
    end

    case (link_state)
      FAR_CODE: begin
        if (!code) begin
          if (code_driven < 4)
            fail($sformatf("lane %0d: the lane ended its restart code after %0d cycles of ours", lane, code_driven));
          link_state = FAR_UP;
          far_state[lane] = FAR_UP;
          up_time = sample.sampled;
          initial_credits_checked = 0;
          credit_return = far_buffer[lane];
          occupancy = 0;
          flits_received = 0;
          credits_delivered = 0;
          flits_sent = 0;
          credits_received = 0;
        end
      end
      default: begin
        if (code_run >= 4) enter_code();
      end
    endcase

    if (link_state != FAR_UP) return;

    if (sample.credit) begin
      credit_times.push_back(sample.sampled);
      credits_received++;
      far_credits_received[lane]++;
      if (credits_received > 32 + flits_sent)
        fail($sformatf("lane %0d: %0d credits received for %0d flits sent, more than the 32-flit buffer allows",
                       lane, credits_received, flits_sent));
    end
    if (!initial_credits_checked && sample.sampled > up_time + 64 * core_period) begin
      initial_credits_checked = 1;
      if (credits_received < 32)
        fail($sformatf("lane %0d: only %0d credits within 64 cycles of the restart", lane, credits_received));
    end
    if (sample.valid) begin
      // A lane that waited for a credit in the middle of a page answers it within 8 cycles
      if (credit_answer_due > 0.0 && sample.sampled - credit_answer_due > 9 * core_period + 0.001)
        fail($sformatf("lane %0d: flit %0.3f ns after the credit that it waited for", lane, sample.sampled - credit_answer_due));
      if (trace && credit_answer_due > 0.0)
        note($sformatf("lane %0d: flit %0.3f ns after a credit it waited for", lane, sample.sampled - credit_answer_due));
      credit_answer_due = 0.0;
      flits_received++;
      far_flits_moved[lane]++;
      if (flits_received > credits_delivered)
        fail($sformatf("lane %0d: flit %0d sent with %0d credits given", lane, flits_received, credits_delivered));
      occupancy++;
      if (sample.sampled >= window_start && sample.sampled < window_end) window_tx_flits[lane]++;
      receive_flit(sample.data, sample.last);
    end else if (sample.sampled >= window_start && sample.sampled < window_end) begin
      if (credits_delivered <= flits_received) window_tx_no_credit[lane]++;
      else window_tx_idle[lane]++;
      if (credits_delivered > flits_received && parse_state != PARSE_HEAD0) window_tx_idle_page[lane]++;
    end
    if (occupancy > 0 && sample_count % far_consume_every[lane] == 0 && sample_count % 64 >= far_consume_pause[lane]) begin
      occupancy--;
      credit_return++;
    end
  endfunction

  // First flit toward the lane after each restart
  int previous_link_state = FAR_WAIT;
  always @(posedge rx_clock) begin
    if (link_state == FAR_UP && previous_link_state != FAR_UP) begin
      far_link_up[lane] = up_time;
      far_first_flit[lane] = 0.0;
    end
    if (link_state == FAR_UP && rx_valid && far_first_flit[lane] == 0.0) far_first_flit[lane] = $realtime;
    previous_link_state = link_state;
  end

  function automatic bit may_start(command_t command);
    if (!tag_busy.exists(command.tag)) return 1;
    return tag_lane[command.tag] == lane;
  endfunction

  // One rx_fwd_clk cycle: drive what the lane samples on the next rising edge
  always @(negedge rx_clock) begin
    realtime edge_time;
    bit [16:0] flit;
    int data_segment;
    bit sent;
    edge_time = $realtime + rx_period[lane] / 2;
    sent = 0;
    rx_cycle++;
    while (samples.size() > 0) take_sample(samples.pop_front());

    rx_valid <= 1'b0;
    rx_last <= 1'b0;
    rx_credit <= 1'b0;
    if (far_force_code[lane]) begin
      rx_last <= 1'b1;
    end else if (link_state == FAR_CODE && late_flits < far_code_late[lane]) begin
      // A far end that breaks the restart rule and goes on sending FAULT headers before its code
      rx_valid <= 1'b1;
      rx_data <= (late_flits % 2 == 0) ? 16'h2000 : 16'h0005;
      rx_last <= late_flits % 2;
      late_flits++;
    end else if (link_state == FAR_CODE) begin
      rx_last <= 1'b1;
      code_driven++;
    end else if (link_state == FAR_UP && far_silent[lane]) begin
      // Credits owed stay with the far end, and the restart code drops them
    end else if (link_state == FAR_UP) begin
      if (credits_delivered > flits_received) starved_since = 0.0;
      else if (starved_since == 0.0) starved_since = $realtime;
      if (credit_return > 0) begin
        if (starved_since > 0.0 && $realtime - starved_since >= 2 * core_period && parse_state == PARSE_DATA &&
            data_count >= 256)
          credit_answer_due = edge_time;
        rx_credit <= 1'b1;
        credit_return--;
        credits_delivered++;
      end
      while (credit_times.size() > 0 && credit_times[0] + far_latency[lane] <= edge_time + 0.001) begin
        void'(credit_times.pop_front());
        credits_available++;
      end

      if (!sending && command_queue[lane].size() > 0 && may_start(command_queue[lane][0])) begin
        current = command_queue[lane].pop_front();
        tag_busy[current.tag] = tag_busy.exists(current.tag) ? tag_busy[current.tag] + 1 : 1;
        tag_lane[current.tag] = lane;
        sending = 1;
        far_sending[lane] = 1;
        flit_index = -current.gap;
        flit_total = total_flits(current);
      end

      if (sending) begin
        if (flit_index < 0) begin
          flit_index++;
        end else if (credits_available > 0 && rx_cycle % far_send_every[lane] == 0 &&
                     flit_index != far_hold_flit[lane]) begin
          flit = command_flit(current, flit_index);
          rx_valid <= 1'b1;
          rx_data <= flit[15:0];
          rx_last <= flit[16];
          credits_available--;
          flits_sent++;
          far_flits_moved[lane]++;
          sent = 1;
          if (flit_index == 0) begin
            outstanding[lane].push_back(current);
            if (trace) note($sformatf("lane %0d: %s of tag %0d sent", lane, opcode_name(current.opcode), current.tag));
          end
          flit_index++;
          if (flit_index == flit_total) begin
            sending = 0;
            far_sending[lane] = 0;
          end
        end
      end

      if (edge_time >= window_start && edge_time < window_end) begin
        if (sent) window_rx_flits[lane]++;
        else if (sending && flit_index >= 0 && credits_available == 0) window_rx_no_credit[lane]++;
        else window_rx_idle[lane]++;
        if (!sent && sending && credits_available == 0 && flit_index >= 0 && (current.opcode != OP_EVICT || flit_index < 2))
          window_rx_no_credit_header[lane]++;
        if (!sent && sending && credits_available == 0 && current.opcode == OP_EVICT && flit_index >= 2 &&
            flit_index < 2050 && window_evicts[lane] < 2) begin
          data_segment = 4 * window_evicts[lane] + (flit_index - 2) / 512;
          if (window_rx_no_credit_data[lane][data_segment] == 0) window_rx_first_held[lane][data_segment] = flit_index - 2;
          window_rx_no_credit_data[lane][data_segment]++;
        end
        if (sent && current.opcode == OP_EVICT && !sending) window_evicts[lane]++;
      end
    end
  end

endmodule
