// ============================================================================
// mac_tb_pkg.sv
// Testbench stimulus sources and pin-level checkers
// ============================================================================

package mac_tb_pkg;

  import mac_model_pkg::*;
  import mac_config_model_pkg::*;
  import mac_traffic_model_pkg::*;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int     error_count = 0;
  int     error_limit = 40;
  longint cycle_now   = 0;

  // Reports go through a class so that each of the many call sites stays
  // small in the compiled bench
  class bench_log;
    static function void error(string message);
      error_count++;
      if (error_count <= error_limit) begin
        $display("cycle %0d: ERROR %s", cycle_now, message);
      end else if (error_count == error_limit + 1) begin
        $display("cycle %0d: ERROR further errors not printed", cycle_now);
      end
    endfunction

    static function void note(string message);
      $display("cycle %0d: %s", cycle_now, message);
    endfunction
  endclass

  function automatic void report_error(string message);
    bench_log::error(message);
  endfunction

  function automatic void report_note(string message);
    bench_log::note(message);
  endfunction

  // --------------------------------------------------------------------------
  // Regional gate enables
  // --------------------------------------------------------------------------

  localparam int    GATES = 7;
  localparam string GATE_NAMES [GATES] = '{"tx_back", "tx_pipe", "tx_mark", "rx_pipe", "rx_back", "cfg", "fab_rx"};

  // Enable at the last core_clk edge, written by the probe of each gate cell
  logic gate_enable [GATES];
  int   gate_probes [GATES];

  // The instance path names the gate as u_gate_<name>, also in a flattened
  // netlist, where the path is one escaped name. Other gates are ignored.
  function automatic int gate_register(string path);
    int first;
    int last;
    first = -1;
    for (int index = 0; index + 7 <= path.len(); index++) begin
      if (path.substr(index, index + 6) == "u_gate_") first = index + 7;
    end
    if (first < 0) return -1;
    last = first;
    while (last < path.len() && path[last] != "." && path[last] != " ") last++;
    for (int gate = 0; gate < GATES; gate++) begin
      if (last > first && path.substr(first, last - 1) == GATE_NAMES[gate]) begin
        gate_probes[gate]++;
        return gate;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A generator of its own keeps runs equal across simulators
  class mac_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction

    function void fill(ref bytes_t data, input int length);
      data = {};
      for (int index = 0; index < length; index++) begin
        data.push_back(byte'(next() >> 11));
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Fabric transmit source
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [63:0] data;
    logic        start;
    logic        last;
    logic [2:0]  empty;
    logic        error;
    logic [2:0]  tag;
  } segment_t;

  typedef struct packed {
    logic         valid;
    logic [511:0] data;
    logic [7:0]   segment_valid;
    logic [7:0]   start;
    logic [7:0]   last;
    logic [23:0]  empty;
    logic [7:0]   error;
    logic [23:0]  tag;
  } transfer_t;

  typedef enum int {
    POLICY_DENSE,
    POLICY_ROUND_ROBIN,
    POLICY_RANDOM
  } policy_e;

  // Slot codes of a fixed transfer pattern
  localparam int SLOT_HOLE    = 8;
  localparam int SLOT_INVALID = 9;
  localparam int SLOT_CONFIG  = 7;

  function automatic void frame_to_segments(input bytes_t data, input int tag, input bit error,
                                            ref segment_t segments[$]);
    int count;
    count = (data.size() + 7) / 8;
    for (int index = 0; index < count; index++) begin
      segment_t segment;
      segment.data  = 0;
      segment.start = (index == 0);
      segment.last  = (index == count - 1);
      segment.empty = segment.last ? 3'(8 * count - data.size()) : 3'd0;
      segment.error = segment.last ? error : 1'b0;
      segment.tag   = 3'(tag);
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * index + lane < data.size()) segment.data[8*lane +: 8] = data[8 * index + lane];
      end
      segments.push_back(segment);
    end
  endfunction

  class tx_source;
    segment_t  port_queue [PORTS][$];
    int        frame_order [$];
    segment_t  config_queue [$];
    logic [31:0] pattern [$];
    policy_e   policy;
    int        hole_percent;
    int        invalid_percent;
    int        config_split_percent;
    int        budget [PORTS];
    int        start_cost;
    bit        paced_pattern;
    int        rotate;
    mac_random random;
    mac_random fill_random;

    function new(mac_random random, mac_random fill_random);
      this.random          = random;
      this.fill_random     = fill_random;
      policy               = POLICY_DENSE;
      hole_percent         = 0;
      invalid_percent      = 0;
      config_split_percent = 0;
      rotate               = 0;
      start_cost           = 4;
      paced_pattern        = 0;
      foreach (budget[port]) budget[port] = -1;
    endfunction

    function void add_frame(int port, input bytes_t data, input bit error);
      frame_to_segments(data, port, error, port_queue[port]);
      frame_order.push_back(port);
    endfunction

    // Segments of any shape, such as a malformed configuration request
    function void add_config(segment_t segments[$]);
      foreach (segments[index]) config_queue.push_back(segments[index]);
    endfunction

    function void add_request(input bytes_t packet);
      segment_t segments[$];
      frame_to_segments(packet, CONFIG_TAG, 0, segments);
      add_config(segments);
    endfunction

    function int queued(int port);
      return port_queue[port].size();
    endfunction

    function int queued_total();
      int total;
      total = config_queue.size();
      foreach (port_queue[port]) total += port_queue[port].size();
      return total;
    endfunction

    function bit eligible(int port);
      if (port_queue[port].size() == 0 || budget[port] == 0) return 0;
      return budget[port] < 0 || !port_queue[port][0].start || budget[port] >= start_cost;
    endfunction

    // Allowance in segments, where a start segment counts as a whole row
    // unless start_cost is lowered to 1, as a fabric of frames of at least
    // 60 bytes may do
    function segment_t take(int port);
      segment_t segment;
      segment = port_queue[port].pop_front();
      if (budget[port] > 0) begin
        budget[port] -= segment.start ? start_cost : 1;
        if (budget[port] < 0) budget[port] = 0;
      end
      if (segment.last) begin
        foreach (frame_order[index]) begin
          if (frame_order[index] == port) begin
            frame_order.delete(index);
            break;
          end
        end
      end
      return segment;
    endfunction

    // Drop the rest of a frame that the fabric gives up
    function void abandon(int port);
      if (port_queue[port].size() == 0 || port_queue[port][0].start) return;
      while (port_queue[port].size() > 0 && !port_queue[port][0].start) begin
        void'(port_queue[port].pop_front());
      end
      foreach (frame_order[index]) begin
        if (frame_order[index] == port) begin
          frame_order.delete(index);
          break;
        end
      end
    endfunction

    function int pick_port();
      if (policy == POLICY_DENSE) begin
        foreach (frame_order[index]) begin
          if (eligible(frame_order[index])) return frame_order[index];
        end
        for (int port = 0; port < PORTS; port++) begin
          if (eligible(port)) return port;
        end
        return -1;
      end
      if (policy == POLICY_ROUND_ROBIN) begin
        for (int step = 0; step < PORTS; step++) begin
          int port;
          port = (rotate + step) % PORTS;
          if (eligible(port)) begin
            rotate = port + 1;
            return port;
          end
        end
        return -1;
      end
      begin
        int start;
        start = random.range(0, PORTS - 1);
        for (int step = 0; step < PORTS; step++) begin
          if (eligible((start + step) % PORTS)) return (start + step) % PORTS;
        end
      end
      return -1;
    endfunction

    function segment_t junk_segment(int tag);
      segment_t segment;
      segment.data  = {fill_random.next(), fill_random.next()};
      segment.start = fill_random.next() & 1;
      segment.last  = fill_random.next() & 1;
      segment.empty = 3'(fill_random.next());
      segment.error = fill_random.next() & 1;
      segment.tag   = 3'(tag);
      return segment;
    endfunction

    function void place(ref transfer_t transfer, input int slot, input segment_t segment);
      transfer.segment_valid[slot]   = 1;
      transfer.data[64*slot +: 64]   = segment.data;
      transfer.start[slot]           = segment.start;
      transfer.last[slot]            = segment.last;
      transfer.empty[3*slot +: 3]    = segment.empty;
      transfer.error[slot]           = segment.error;
      transfer.tag[3*slot +: 3]      = segment.tag;
    endfunction

    function bit pattern_fits(logic [31:0] codes);
      int cost [PORTS];
      int taken [PORTS];
      foreach (cost[port]) begin
        cost[port]  = 0;
        taken[port] = 0;
      end
      for (int slot = 0; slot < SEGMENTS; slot++) begin
        int code;
        code = int'(codes[4*slot +: 4]);
        if (code >= PORTS || taken[code] >= port_queue[code].size()) continue;
        cost[code] += port_queue[code][taken[code]].start ? start_cost : 1;
        taken[code]++;
      end
      foreach (cost[port]) if (budget[port] >= 0 && cost[port] > budget[port]) return 0;
      return 1;
    endfunction

    // Next transfer; valid is 0 when nothing is placed
    function transfer_t build();
      transfer_t transfer;
      int        config_slots;
      int        config_first;
      segment_t  segment;

      transfer               = '0;
      transfer.data          = {16{fill_random.next()}};
      transfer.empty         = 24'(fill_random.next());
      transfer.tag           = 24'(fill_random.next());
      transfer.start         = 8'(fill_random.next());
      transfer.last          = 8'(fill_random.next());
      transfer.error         = 8'(fill_random.next());

      // Fixed pattern first. A paced pattern waits until the budget of
      // every port takes all of its segments.
      if (pattern.size() > 0) begin
        logic [31:0] codes;
        if (paced_pattern && !pattern_fits(pattern[0])) return transfer;
        codes = pattern.pop_front();
        for (int slot = 0; slot < SEGMENTS; slot++) begin
          int code;
          code = int'(codes[4*slot +: 4]);
          if (code == SLOT_HOLE) continue;
          if (code < PORTS && port_queue[code].size() > 0) begin
            place(transfer, slot, take(code));
          end else if (code == SLOT_CONFIG && config_queue.size() > 0) begin
            place(transfer, slot, config_queue.pop_front());
          end else if (code == SLOT_INVALID) begin
            place(transfer, slot, junk_segment(random.range(4, 6)));
          end
        end
        transfer.valid = transfer.segment_valid != 0;
        return transfer;
      end

      // One configuration request per transfer, at most
      config_slots = 0;
      config_first = 0;
      if (config_queue.size() > 0) begin
        int remaining;
        remaining = 1;
        while (remaining < config_queue.size() && !config_queue[remaining].start) remaining++;
        if (config_queue[0].start && remaining >= 2 && random.percent(config_split_percent)) begin
          config_slots = 1;
        end else begin
          config_slots = (remaining > 2) ? 2 : remaining;
        end
        config_first = random.range(0, SEGMENTS - config_slots);
      end

      for (int slot = 0; slot < SEGMENTS; slot++) begin
        int port;
        if (config_slots > 0 && slot >= config_first && slot < config_first + config_slots) begin
          place(transfer, slot, config_queue.pop_front());
          continue;
        end
        if (invalid_percent > 0 && random.percent(invalid_percent)) begin
          place(transfer, slot, junk_segment(random.range(4, 6)));
          continue;
        end
        if (hole_percent > 0 && random.percent(hole_percent)) continue;
        port = pick_port();
        if (port < 0) continue;
        place(transfer, slot, take(port));
      end
      transfer.valid = transfer.segment_valid != 0;
      return transfer;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // PCS receive source
  // --------------------------------------------------------------------------

  typedef enum int {
    END_TERMINATE,
    END_NONE,
    END_ERROR_CHAR
  } frame_end_e;

  class rx_source;
    logic [63:0] column_data [$];
    logic [7:0]  column_ctrl [$];
    int          deficit;
    int          gap_bytes;
    bit          gap_open;
    int          frames_queued;

    function new();
      reset();
    endfunction

    function void reset();
      column_data   = {};
      column_ctrl   = {};
      deficit       = 0;
      gap_bytes     = 0;
      gap_open      = 0;
      frames_queued = 0;
    endfunction

    function void push_column(logic [63:0] data, logic [7:0] ctrl);
      column_data.push_back(data);
      column_ctrl.push_back(ctrl);
    endfunction

    function void push_idle();
      push_column({8{CHAR_IDLE}}, 8'hFF);
      if (gap_open) gap_bytes += 8;
    endfunction

    // Frame bytes (FCS included) as columns. error_position >= 0 puts an
    // error character in place of that byte. Every start is followed by the
    // deficit idle gap that a transmitter of this rate would leave.
    function void add_frame(input bytes_t data, input frame_end_e ending, input int error_position,
                            input int extra_idle_columns);
      logic [63:0] word;
      logic [7:0]  ctrl;
      int          lane;
      int          gap_down;

      if (gap_open) begin
        deficit  = deficit + GAP_NOMINAL - gap_bytes;
        if (deficit < 0) deficit = 0;
        gap_open = 0;
      end
      push_column({SFD, {6{PREAMBLE}}, CHAR_START}, 8'h01);

      word = 0;
      ctrl = 0;
      lane = 0;
      foreach (data[index]) begin
        if (index == error_position) begin
          word[8*lane +: 8] = CHAR_ERROR;
          ctrl[lane]        = 1;
        end else begin
          word[8*lane +: 8] = data[index];
        end
        lane++;
        if (lane == 8) begin
          push_column(word, ctrl);
          word = 0;
          ctrl = 0;
          lane = 0;
        end
      end

      if (ending == END_NONE) begin
        // Fill the column with data and start the next frame at once
        if (lane != 0) begin
          for (; lane < 8; lane++) word[8*lane +: 8] = 8'hA5;
          push_column(word, ctrl);
        end
        frames_queued++;
        return;
      end

      word[8*lane +: 8] = CHAR_TERMINATE;
      ctrl[lane]        = 1;
      for (int fill = lane + 1; fill < 8; fill++) begin
        word[8*fill +: 8] = CHAR_IDLE;
        ctrl[fill]        = 1;
      end
      push_column(word, ctrl);
      gap_bytes = 8 - lane;
      gap_open  = 1;

      // Deficit idle count as a transmitter would apply it
      gap_down = (gap_bytes <= 4) ? gap_bytes + 8 : gap_bytes;
      if (deficit + GAP_NOMINAL - gap_down > DEFICIT_LIMIT) gap_down += 8;
      while (gap_bytes < gap_down) push_idle();
      repeat (extra_idle_columns) push_idle();
      frames_queued++;
    endfunction

    // An idle column with /S/ and /T/ in lanes where they mean nothing
    function void push_stray_column();
      push_column({CHAR_IDLE, CHAR_IDLE, CHAR_TERMINATE, CHAR_IDLE, CHAR_START, CHAR_IDLE, CHAR_IDLE, CHAR_IDLE},
                  8'hFF);
      if (gap_open) gap_bytes += 8;
    endfunction

    function int columns();
      return column_data.size();
    endfunction

    // Idle columns until the next column falls in the given word column
    function void align_column(int column);
      while (column_data.size() % 4 != column) push_idle();
    endfunction

    // Next word of four columns, padded with idle columns
    function void next_word(output logic [255:0] data, output logic [31:0] ctrl);
      for (int column = 0; column < 4; column++) begin
        if (column_data.size() == 0) push_idle();
        data[64*column +: 64] = column_data.pop_front();
        ctrl[8*column +: 8]   = column_ctrl.pop_front();
      end
    endfunction

    // Drop what is left of the frame in progress, for a link loss
    function void flush();
      column_data = {};
      column_ctrl = {};
      gap_open    = 0;
      deficit     = 0;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // PCS transmit checker, one per port
  // --------------------------------------------------------------------------

  class pcs_tx_checker;
    int          port;
    mac_tx_model model;

    bit          in_frame;
    bytes_t      frame_bytes;
    bit          saw_error;
    int          preamble_left;
    bit          tail_idle;
    bit          gap_open;
    int          gap;
    int          deficit;
    bit          underrun_allowed;
    bit          verbose;

    // Set by a core reset or an enable until the port's next /S/
    bit          awaiting_first_start;

    // Frame bytes sent so far, and the byte index in the last word of the
    // latest one (-1 when that word holds none)
    longint      sent_bytes;
    int          last_byte_index;

    // Results; the counted ones take at most one frame end per word
    int          good_frames;
    int          error_frames;
    int          counted_good;
    int          counted_errors;
    bit          word_good;
    bit          word_error;
    bit          after_error;
    int          lost_optional;
    longint      first_start_cycle;
    longint      last_terminate_cycle;
    longint      counted_bytes;
    int          words;
    int          words_at_first_start;
    int          words_at_last_terminate;
    int          largest_deficit;
    int          smallest_gap;

    // Gap rule, as the bench's last REGION write answered OK set it
    bit          xgmii_gap;
    int          gap_lane;
    int          gap_column;

    // The open gap follows a column that starts with /E/ /T/
    bit          cut_end;
    bit          end_after_start;

    // The fabric had given the end segment of the port's next frame when
    // /T/ left, which a frame ready at the frame end must have
    bit          next_end_taken;

    // The next free_starts starts are passed over, and the gaps before the
    // ready_starts after them must match the rule exactly, since the test
    // has the next frame ready at each of those frame ends
    int          free_starts;
    int          ready_starts;
    int          exact_gaps;
    int          last_gap;
    int          last_gap_lane;

    // Gaps after /E/ /T/, and the latest one
    int          cut_gaps;
    int          last_cut_gap;
    int          last_cut_column;
    int          last_cut_deficit;

    // Exactly checked gaps by lane of /T/
    int          lane_gaps [8];
    int          lane_gap_bytes [8];

    // Core cycles from the fabric edge that takes the segment completing a
    // row until the row is in the FIFO, and from the plan of a word until
    // it leaves the pins
    int          fifo_cycles;
    int          plan_cycles;

    // With ready_rule set, every gap whose next frame could start by the
    // start rule at the frame end is checked exactly, not only those of a
    // planned burst
    bit          ready_rule;
    bit          next_ready;

    // Starts and ends in the current word, words that carry more than one
    // of either, and frame ends of any kind
    int          word_starts;
    int          word_ends;
    int          crowded_words;
    int          frame_ends;

    // FIFO rows of the frames that have left, for a fabric that paces a
    // small region itself
    longint      rows_done;

    // Byte positions in the port's words of /T/ of good frames, while
    // recording
    bit          record_ends;
    longint      end_positions [$];

    // Frames of one or two segments moved to the next word by the rule of
    // one end a word, and frames moved there because the frame before
    // started in the word of its end
    int          moved_starts;
    int          moved_second_starts;

    // Every /S/ of the port
    int          frame_starts;

    // Bytes ahead of /T/, or of /E/, in the latest frame
    int          last_bytes;
    bit          last_error;
    mac_frame    last_good;

    function new(int port, mac_tx_model model);
      this.port  = port;
      this.model = model;
      good_frames          = 0;
      error_frames         = 0;
      counted_good         = 0;
      counted_errors       = 0;
      underrun_allowed     = 0;
      verbose              = 0;
      xgmii_gap            = 0;
      fifo_cycles          = 40;
      plan_cycles          = 8;
      ready_rule           = 0;
      record_ends          = 0;
      rows_done            = 0;
      moved_starts         = 0;
      moved_second_starts  = 0;
      frame_starts         = 0;
      crowded_words        = 0;
      frame_ends           = 0;
      clear_figures();
      reset();
    endfunction

    // Line use, reach, gap records and bytes sent. The frame tallies stay,
    // because they follow the design's counters, which only a core reset
    // clears.
    function void clear_figures();
      lost_optional           = 0;
      first_start_cycle       = -1;
      last_terminate_cycle    = -1;
      counted_bytes           = 0;
      words                   = 0;
      words_at_first_start    = 0;
      words_at_last_terminate = 0;
      largest_deficit         = 0;
      smallest_gap            = 1000;
      sent_bytes              = 0;
      last_byte_index         = -1;
      exact_gaps              = 0;
      last_gap                = -1;
      last_gap_lane           = -1;
      cut_gaps                = 0;
      last_cut_gap            = -1;
      last_cut_column         = -1;
      last_cut_deficit        = -1;
      clear_lane_gaps();
    endfunction

    function void clear_lane_gaps();
      foreach (lane_gaps[lane]) begin
        lane_gaps[lane]      = 0;
        lane_gap_bytes[lane] = 0;
      end
    endfunction

    function real lane_mean_gap(int lane);
      return (lane_gaps[lane] > 0) ? real'(lane_gap_bytes[lane]) / real'(lane_gaps[lane]) : 0.0;
    endfunction

    // The next count frames go back to back, the first after idle
    function void expect_back_to_back(int count);
      free_starts  = 1;
      ready_starts = count - 1;
    endfunction

    // A core reset or a disable cuts the frame in progress without a
    // terminate and clears the owed gap and the deficit idle count
    function void reset();
      in_frame      = 0;
      frame_bytes   = {};
      saw_error     = 0;
      preamble_left = 0;
      tail_idle     = 0;
      after_error   = 0;
      gap_open      = 0;
      gap           = 0;
      gap_lane      = 0;
      gap_column    = 0;
      cut_end       = 0;
      next_end_taken = 0;
      next_ready    = 0;
      deficit       = 0;
      free_starts   = 0;
      ready_starts  = 0;
      awaiting_first_start = 1;
    endfunction

    function void fail(string message);
      report_error($sformatf("pcs tx port %0d: %s", port, message));
    endfunction

    // Share of the port's words between its first start and last terminate
    // that carried frame bytes, preamble and the nominal gap
    function real line_use();
      int span;
      span = words_at_last_terminate - words_at_first_start + 1;
      return (span > 0) ? real'(counted_bytes) / (32.0 * real'(span)) : 0.0;
    endfunction

    function void count_good();
      good_frames++;
      if (!word_good) counted_good++;
      word_good = 1;
    endfunction

    function void count_error();
      error_frames++;
      if (!word_error) counted_errors++;
      word_error = 1;
    endfunction

    // A good frame carries the fabric bytes and their FCS. An errored one
    // carries a prefix of the fabric bytes, all of them when the fabric set
    // the error bit, and never the FCS.
    function void frame_done(longint cycle);
      mac_frame expected;
      bytes_t   wanted;
      bit       allowed;
      last_bytes = frame_bytes.size();
      last_error = saw_error;
      if (verbose) begin
        report_note($sformatf("pcs tx port %0d: frame of %0d bytes%s ends", port, frame_bytes.size(),
                              saw_error ? " with an error character" : ""));
      end
      forever begin
        if (model.expected[port].size() == 0) begin
          fail($sformatf("frame of %0d bytes (error %0b) with no frame sent by the fabric: %s",
                         frame_bytes.size(), saw_error, bytes_text(frame_bytes, 24)));
          return;
        end
        expected = model.expected[port][0];
        if (!saw_error) begin
          if (expected.complete && expected.kind == FRAME_GOOD) begin
            expected.wire_bytes(wanted);
            if (bytes_equal(frame_bytes, wanted)) begin
              void'(model.expected[port].pop_front());
              last_good = expected;
              count_good();
              counted_bytes += frame_bytes.size() + 20;
              return;
            end
          end
          if (expected.optional) begin
            void'(model.expected[port].pop_front());
            lost_optional++;
            continue;
          end
          if (skip_lost()) return;
          fail($sformatf("frame %0d: %0d bytes sent without error, fabric gave %0d bytes (%s%s), first difference at byte %0d",
                         expected.id, frame_bytes.size(), expected.data.size(), kind_name(expected.kind),
                         expected.complete ? "" : ", incomplete", bytes_mismatch(frame_bytes, wanted)));
          void'(model.expected[port].pop_front());
          return;
        end
        wanted = expected.data;

        // A frame of an enable window leaves whole or not at all
        if (expected.whole && frame_bytes.size() > 0 && bytes_prefix(frame_bytes, frame_bytes.size(), wanted)) begin
          fail($sformatf("frame %0d (%0d bytes), which the fabric began in the window of an enable, left with /E/ /T/ after %0d bytes",
                         expected.id, wanted.size(), frame_bytes.size()));
          void'(model.expected[port].pop_front());
          count_error();
          return;
        end
        allowed   = expected.kind != FRAME_GOOD || (expected.optional && !expected.whole) || expected.allow_error ||
                    underrun_allowed;
        if (expected.kind == FRAME_TX_ERROR && expected.complete && !expected.optional) begin
          if (bytes_equal(frame_bytes, wanted)) begin
            void'(model.expected[port].pop_front());
            count_error();
            counted_bytes += frame_bytes.size() + 20;
            return;
          end
        end else if (allowed && bytes_prefix(frame_bytes, frame_bytes.size(), wanted)) begin
          check_cut(expected, cycle);
          void'(model.expected[port].pop_front());
          expected.consumed = 1;
          count_error();
          counted_bytes += frame_bytes.size() + 20;
          return;
        end
        if (expected.optional) begin
          void'(model.expected[port].pop_front());
          lost_optional++;
          continue;
        end
        if (!allowed) begin
          check_cut(expected, cycle);
          fail($sformatf("frame %0d (%0d bytes, %s) ended with an error character after %0d bytes",
                         expected.id, wanted.size(), kind_name(expected.kind), frame_bytes.size()));
        end else begin
          fail($sformatf("errored frame %0d: %0d bytes before the error character, fabric gave %0d (%s), first difference at byte %0d",
                         expected.id, frame_bytes.size(), wanted.size(), kind_name(expected.kind),
                         bytes_mismatch(frame_bytes, wanted)));
        end
        void'(model.expected[port].pop_front());
        return;
      end
    endfunction

    // A frame that leaves with /E/ /T/: a cut at the fabric side must carry
    // all of its stored bytes, and an underrun may only come where the next
    // segment was not yet in the FIFO when the word was planned
    function void check_cut(mac_frame expected, longint cycle);
      int     segment;
      longint written;
      if (expected.stored_bytes >= 0 && frame_bytes.size() != expected.stored_bytes) begin
        fail($sformatf("frame %0d cut at the fabric side left %0d bytes before /E/, %0d were stored",
                       expected.id, frame_bytes.size(), expected.stored_bytes));
      end
      if (expected.optional || expected.allow_error || expected.stored_bytes >= 0) return;
      segment = frame_bytes.size() / 8;
      written = expected.row_cycle(segment);
      if (written >= 0 && written + fifo_cycles + plan_cycles <= cycle) begin
        fail($sformatf("frame %0d (%0d bytes) cut with /E/ after %0d bytes, although the row of its segment %0d was complete %0d cycles before",
                       expected.id, expected.data.size(), frame_bytes.size(), segment, cycle - written));
      end
    endfunction

    // Frames the fabric handed over that never left, where a later one
    // matches the frame on the PCS
    function bit skip_lost();
      bytes_t wanted;
      for (int index = 1; index < model.expected[port].size(); index++) begin
        mac_frame later;
        later = model.expected[port][index];
        if (!later.complete || later.kind != FRAME_GOOD) continue;
        later.wire_bytes(wanted);
        if (!bytes_equal(frame_bytes, wanted)) continue;
        fail($sformatf("frames %0d to %0d, taken from cycle %0d on, never left; frame %0d follows",
                       model.expected[port][0].id, model.expected[port][index - 1].id,
                       model.expected[port][0].first_cycle, later.id));
        repeat (index) void'(model.expected[port].pop_front());
        void'(model.expected[port].pop_front());
        count_good();
        counted_bytes += frame_bytes.size() + 20;
        return 1;
      end
      return 0;
    endfunction

    function bit next_end_given();
      if (model.expected[port].size() == 0) return 0;
      return model.expected[port][0].end_cycle >= 0;
    endfunction

    // The next frame could start by the start rule when the word of /T/
    // was planned, counting each segment from the write of its row
    function bit next_frame_ready(longint cycle);
      longint ready;
      if (model.expected[port].size() == 0 || model.expected[port][0].optional) return 0;
      ready = model.expected[port][0].start_cycle();
      return ready >= 0 && ready + fifo_cycles + plan_cycles <= cycle;
    endfunction

    function string end_name();
      if (cut_end) return $sformatf("/E/ /T/ in column %0d", gap_column);
      return $sformatf("/T/ in lane %0d", gap_lane);
    endfunction

    // Bounds of the port's rule on every gap, and the exact gap where the
    // test has the next frame ready
    function void check_gap(bit exact);
      int bound;
      int next_deficit;
      int expected;
      int position;
      bit clears;
      bound        = deficit_bound(xgmii_gap);
      next_deficit = deficit_after(deficit, gap);
      expected     = cut_end ? cut_gap(gap_column, deficit, bound) : ready_gap(gap_lane, deficit, bound);
      clears       = cut_end && cut_gap_clears(gap_column, deficit, bound);
      position     = 8 * gap_column + gap_lane;
      if (!cut_end && model.expected[port].size() > 0 &&
          short_frame_moved(position, expected, model.expected[port][0].data.size() + 4)) begin
        expected = WORD_BYTES - position;
        clears   = 1;
        if (gap == expected) moved_starts++;
      end else if (!cut_end && end_after_start && second_start_moved(position, expected)) begin
        expected = WORD_BYTES - position;
        clears   = 1;
        if (gap == expected) moved_second_starts++;
      end
      if (gap < least_gap(xgmii_gap)) begin
        fail($sformatf("gap of %0d bytes after %s with deficit idle count %0d, below the least gap of %0d under XGMII_GAP %0b",
                       gap, end_name(), deficit, least_gap(xgmii_gap), xgmii_gap));
      end
      if (next_deficit > bound) begin
        fail($sformatf("gap of %0d bytes after %s with deficit idle count %0d takes the count to %0d, above %0d under XGMII_GAP %0b",
                       gap, end_name(), deficit, next_deficit, bound, xgmii_gap));
      end
      if (exact) begin
        exact_gaps++;
        if (!next_end_taken && !next_ready) begin
          fail($sformatf("gap after %s is planned with the next frame ready, but the fabric gave its end segment after /T/ left",
                         end_name()));
        end
        if (!cut_end) begin
          lane_gaps[gap_lane]++;
          lane_gap_bytes[gap_lane] += gap;
        end
        if (gap != expected) begin
          fail($sformatf("gap of %0d bytes after %s with deficit idle count %0d, where XGMII_GAP %0b gives %0d with the next frame ready",
                         gap, end_name(), deficit, xgmii_gap, expected));
        end
      end

      // The count is cleared wherever the gap after /E/ /T/, or before a
      // moved frame of one or two segments, runs to the end of the word as a
      // ready frame's does, because a frame that is not ready takes a longer
      // gap
      if (clears && gap == expected) next_deficit = 0;
      if (gap < smallest_gap) smallest_gap = gap;
      if (next_deficit > largest_deficit) largest_deficit = next_deficit;
      if (cut_end) begin
        cut_gaps++;
        last_cut_gap     = gap;
        last_cut_column  = gap_column;
        last_cut_deficit = deficit;
      end
      last_gap      = gap;
      last_gap_lane = gap_lane;
      deficit       = next_deficit;
    endfunction

    function void start_frame(longint cycle);
      bit exact;
      exact = 0;
      if (free_starts > 0) begin
        free_starts--;
      end else if (ready_starts > 0) begin
        ready_starts--;
        exact = 1;
      end else if (ready_rule && next_ready) begin
        exact = 1;
      end
      frame_starts++;
      if (gap_open) begin
        check_gap(exact);
        gap_open = 0;
      end
      if (first_start_cycle < 0) begin
        first_start_cycle    = cycle;
        words_at_first_start = words;
      end
      in_frame      = 1;
      frame_bytes   = {};
      saw_error     = 0;
      preamble_left = 7;
    endfunction

    function void push_word(logic [255:0] data, logic [31:0] ctrl, longint cycle);
      words++;
      word_good       = 0;
      word_error      = 0;
      word_starts     = 0;
      word_ends       = 0;
      last_byte_index = -1;
      for (int index = 0; index < 32; index++) begin
        byte unsigned value;
        bit           control;
        int           lane;
        value   = data[8*index +: 8];
        control = ctrl[index];
        lane    = index % 8;
        if (lane == 0) tail_idle = 0;
        if (preamble_left > 0) begin
          if (control || value != ((preamble_left == 1) ? SFD : PREAMBLE)) begin
            fail($sformatf("bad preamble byte %02x (control %0b) in lane %0d", value, control, lane));
          end
          preamble_left--;
        end else if (in_frame) begin
          if (!control) begin
            if (saw_error) begin
              fail($sformatf("data byte %02x after an error character", value));
            end else begin
              frame_bytes.push_back(value);
              sent_bytes++;
              last_byte_index = index;
            end
          end else if (value == CHAR_TERMINATE) begin
            word_ends++;
            frame_ends++;
            rows_done += (frame_bytes.size() - (saw_error ? 0 : 4) + 8 * ROW_SEGMENTS - 1) / (8 * ROW_SEGMENTS);
            if (record_ends && !saw_error) end_positions.push_back(longint'(WORD_BYTES) * (words - 1) + index);
            in_frame   = 0;
            tail_idle  = 1;
            gap_open   = 1;
            gap        = 1;
            gap_lane   = lane;
            gap_column = index / 8;
            cut_end    = lane == CUT_TERMINATE_LANE && ctrl[index - 1] && data[8*(index-1) +: 8] == CHAR_ERROR;
            end_after_start = word_starts > 0;
            last_terminate_cycle    = cycle;
            words_at_last_terminate = words;
            frame_done(cycle);
            next_end_taken = next_end_given();
            next_ready     = next_frame_ready(cycle);
          end else if (value == CHAR_ERROR) begin
            saw_error = 1;
          end else begin
            fail($sformatf("control character %02x inside a frame", value));
            saw_error = 1;
          end
        end else if (control && value == CHAR_IDLE) begin
          if (gap_open) gap++;
        end else if (control && value == CHAR_START && lane == 0 && !tail_idle) begin
          if (awaiting_first_start && index >= 8) begin
            fail($sformatf("first /S/ after a core reset or an enable in column %0d", index / 8));
          end
          awaiting_first_start = 0;
          word_starts++;
          start_frame(cycle);
        end else if (control && value == CHAR_TERMINATE && awaiting_first_start) begin
          fail($sformatf("/T/ in column %0d lane %0d before the first /S/ after a core reset or an enable",
                         index / 8, lane));
        end else begin
          fail($sformatf("%s %02x in lane %0d between frames", control ? "control" : "data", value, lane));
        end
      end

      // Only the first few are printed, since a fault here repeats at each
      // short frame
      if (word_ends > 1 || word_starts > 1) begin
        crowded_words++;
        if (crowded_words <= 2) fail($sformatf("word carries %0d starts and %0d ends", word_starts, word_ends));
      end
    endfunction

    // Rows that have surely left the FIFO, the open frame's included
    function longint rows_left();
      return rows_done + (in_frame ? frame_bytes.size() / (8 * ROW_SEGMENTS) : 0);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Fabric receive checker, one per port
  // --------------------------------------------------------------------------

  class fab_rx_checker;
    int          port;
    mac_rx_model model;

    bit          open;
    bytes_t      frame_bytes;
    longint      first_cycle;
    int          last_count;
    bit          drop_allowed;
    bit          reset_done;

    // Results; the counted ones take at most one frame end per word
    int          good_frames;
    int          error_frames;
    int          counted_good;
    int          counted_errors;
    bit          word_good;
    bit          word_error;
    bit          after_error;
    int          lost_optional;
    int          dropped_open;
    int          region_good;
    int          region_cuts;
    int          free_good;
    int          free_bad;
    int          latency_first_max;
    int          latency_end_max;
    int          latency_first_min;
    int          latency_end_min;
    int          latency_fifth_max;
    int          latency_samples;
    int          fifth_samples;
    bit          measure_latency;
    bit          verbose;

    function new(int port, mac_rx_model model);
      this.port         = port;
      this.model        = model;
      open              = 0;
      drop_allowed      = 0;
      reset_done        = 0;
      good_frames       = 0;
      error_frames      = 0;
      lost_optional     = 0;
      dropped_open      = 0;
      region_good       = 0;
      region_cuts       = 0;
      free_good         = 0;
      free_bad          = 0;
      measure_latency   = 0;
      verbose           = 0;
      latency_samples   = 0;
      fifth_samples     = 0;
      latency_fifth_max = 0;
      latency_first_max = 0;
      latency_end_max   = 0;
      latency_first_min = 1000;
      latency_end_min   = 1000;
    endfunction

    function void fail(string message);
      report_error($sformatf("fabric rx port %0d: %s", port, message));
    endfunction

    // A frame is delivered as received without its FCS. One cut before its
    // terminate carries a prefix and may close with a one-byte segment. A
    // frame that a reset may have lost is either missing or exact, and one
    // that met a full region is missing, exact or cut.
    function void compare(bit error, longint cycle);
      mac_frame expected;
      bytes_t   wanted;
      int       checked;
      bit       exact;
      forever begin
        if (model.expected[port].size() == 0) begin
          fail($sformatf("frame of %0d bytes (error %0b) that the PCS did not send: %s",
                         frame_bytes.size(), error, bytes_text(frame_bytes, 24)));
          return;
        end
        expected = model.expected[port][0];
        checked  = frame_bytes.size();
        if (last_count == 1 && checked > 0) checked--;

        // A region cut can reach the fabric before the frame ends at the PCS
        if (error && expected.allow_error) begin
          if (expected.complete) expected.delivered_bytes(wanted);
          else wanted = expected.data;
          if (bytes_prefix(frame_bytes, checked, wanted)) begin
            void'(model.expected[port].pop_front());
            error_frames++;
            region_cuts++;
            return;
          end
        end

        if (!expected.complete) begin
          if (expected.optional) begin
            void'(model.expected[port].pop_front());
            lost_optional++;
            continue;
          end
          fail($sformatf("frame %0d ended on the fabric before its end at the PCS", expected.id));
          void'(model.expected[port].pop_front());
          return;
        end
        expected.delivered_bytes(wanted);
        exact = bytes_equal(frame_bytes, wanted) ||
                (wanted.size() == 0 && frame_bytes.size() == 1 && last_count == 1);

        // A frame that a MAX_FRAME write left open may come out either way
        if (expected.kind_free && exact) begin
          if (error != expected.is_error()) model.take_other_kind(expected);
          if (error) free_bad++;
          else free_good++;
        end

        if (error == expected.is_error() && expected.kind != FRAME_CUT && exact) begin
          void'(model.expected[port].pop_front());
          if (error) error_frames++;
          else good_frames++;
          if (!error && expected.allow_error) region_good++;
          if (measure_latency && !error && !expected.optional) record_latency(expected, cycle);
          return;
        end
        if (error && expected.kind == FRAME_CUT && bytes_prefix(frame_bytes, checked, expected.data) &&
            (!expected.exact_cut || checked == expected.data.size())) begin
          void'(model.expected[port].pop_front());
          error_frames++;
          return;
        end
        if (expected.optional) begin
          void'(model.expected[port].pop_front());
          lost_optional++;
          continue;
        end
        if (expected.kind == FRAME_CUT) wanted = expected.data;
        fail($sformatf("frame %0d: %0d bytes delivered with error %0b, expected %0d bytes (%s%s), first difference at byte %0d",
                       expected.id, frame_bytes.size(), error, wanted.size(), kind_name(expected.kind),
                       (expected.control_position >= 0) ? $sformatf(" at a control character in byte %0d", expected.control_position) : "",
                       bytes_mismatch(frame_bytes, wanted)));
        void'(model.expected[port].pop_front());
        return;
      end
    endfunction

    function void record_latency(mac_frame expected, longint cycle);
      int first_latency;
      int end_latency;
      first_latency = int'(first_cycle - expected.first_cycle);
      end_latency   = int'(cycle - expected.end_cycle);
      latency_samples++;
      if (verbose) begin
        report_note($sformatf("port %0d frame %0d of %0d bytes: first byte %0d cycles (word at %0d), end %0d cycles (word at %0d)",
                              port, expected.id, expected.data.size(), first_latency, expected.first_cycle,
                              end_latency, expected.end_cycle));
      end
      if (first_latency > latency_first_max) latency_first_max = first_latency;
      if (first_latency < latency_first_min) latency_first_min = first_latency;
      if (expected.needs_fifth) begin
        fifth_samples++;
        if (end_latency > latency_fifth_max) latency_fifth_max = end_latency;
      end else begin
        if (end_latency > latency_end_max) latency_end_max = end_latency;
        if (end_latency < latency_end_min) latency_end_min = end_latency;
      end
    endfunction

    function void close_at_reset();
      if (open) dropped_open++;
      open = 0;
    endfunction

    // One valid segment; cycle is the core cycle at which the fabric samples it
    function void push_segment(logic [63:0] data, bit start, bit last, logic [2:0] empty, bit error,
                               longint cycle);
      int count;
      if (start) begin
        if (open) begin
          if (drop_allowed) begin
            dropped_open++;
          end else begin
            fail($sformatf("new start while a frame of %0d bytes is open", frame_bytes.size()));
          end
        end
        if (reset_done) begin
          drop_allowed = 0;
          reset_done   = 0;
        end
        open        = 1;
        frame_bytes = {};
        first_cycle = cycle;
      end else if (!open) begin
        fail("segment outside a frame");
        return;
      end
      count = last ? 8 - int'(empty) : 8;
      for (int lane = 0; lane < count; lane++) begin
        frame_bytes.push_back(data[8*lane +: 8]);
      end
      last_count = count;
      if (verbose && (start || last)) begin
        report_note($sformatf("fabric rx port %0d: segment%s%s sampled at cycle %0d", port, start ? " start" : "",
                              last ? $sformatf(" end, frame of %0d bytes, error %0b", frame_bytes.size(), error) : "",
                              cycle));
      end
      if (last) begin
        open = 0;
        compare(error, cycle);
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Bench environment: models, sources, checkers and configuration traffic
  // --------------------------------------------------------------------------

  class mac_tb_env;
    mac_random       random;
    mac_random       tx_random;
    mac_random       rx_random;
    mac_random       fill_random;
    mac_config_model cfg;
    mac_tx_model     tx_model;
    mac_rx_model     rx_model;
    tx_source        source;
    rx_source        rx_sources [PORTS];
    pcs_tx_checker   tx_check [PORTS];
    fab_rx_checker   rx_check [PORTS];

    // Receive pacing in words per core cycle
    real             rx_rate [PORTS];

    // Traffic upkeep: frames still to queue (-1 without end) and lengths
    int              tx_keep [PORTS];
    int              rx_keep [PORTS];
    int              tx_length_low [PORTS];
    int              tx_length_high [PORTS];
    int              rx_length_low [PORTS];
    int              rx_length_high [PORTS];
    int              tx_frames_queued [PORTS];
    int              rx_frames_queued [PORTS];
    bit              tx_discard_expected [PORTS];
    bit              rx_discard_expected [PORTS];
    bit              rx_region_full [PORTS];
    int              rx_region_frames [PORTS];
    int              tx_error_percent;
    int              rx_bad_percent;

    // An enable write opens a window of transfers that may be judged either
    // way, instead of taking effect at its request
    bit              enable_windows;
    longint          write_accept_cycle;

    bit              verbose;

    // Power runs: idle columns where no valid PCS word is
    bit              quiet_fill;

    // Transfers of eight segments shared by two ports, by the first port's share
    logic [7:0]      splits_seen;

    // Configuration as the traffic sees it
    logic [2:0]      calendar_view [CALENDAR_SLOTS];
    logic [3:0]      enable_view;
    longint          view_change_cycle;
    bit              views_pending;

    // Configuration answers
    cfg_answer       answers [$];
    int              answers_at_edge;
    int              answer_latency_max;
    bit              answer_timing_on;
    int              answer_slot;
    int              answers_seen;
    int              requests_dropped;
    byte unsigned    next_sequence;
    bit              answer_done [256];
    logic [31:0]     answer_value [256];
    byte unsigned    answer_status [256];
    bytes_t          answer_bytes;
    bit              answer_open;
    int              answer_segments;

    function new(int unsigned seed);
      random = new(seed);

      // With +split_random, frame contents and don't-care fields take
      // generators of their own, so that the frames of a run do not depend
      // on the design's timing. Without it every draw comes from the one
      // generator, and each seed gives the same runs as before.
      if ($test$plusargs("split_random")) begin
        tx_random   = new(seed ^ 32'h0000_7C01);
        rx_random   = new(seed ^ 32'h0000_5802);
        fill_random = new(seed ^ 32'h0000_F103);
      end else begin
        tx_random   = random;
        rx_random   = random;
        fill_random = random;
      end

      cfg      = new();
      tx_model = new();
      rx_model = new();
      source   = new(random, fill_random);

      // With +quiet_fill, cycles without a valid PCS word carry idle columns,
      // as a PCS at rest drives them. The power runs take it, since random
      // fill there would be charged to the ungated PCS input register. The
      // fabric fields between transfers keep their random fill.
      quiet_fill = $test$plusargs("quiet_fill");
      for (int port = 0; port < PORTS; port++) begin
        rx_sources[port]          = new();
        tx_check[port]            = new(port, tx_model);
        rx_check[port]            = new(port, rx_model);
        rx_rate[port]             = 0.0;
        tx_keep[port]             = 0;
        rx_keep[port]             = 0;
        tx_length_low[port]       = 64;
        tx_length_high[port]      = 1518;
        rx_length_low[port]       = 64;
        rx_length_high[port]      = 1518;
        tx_frames_queued[port]    = 0;
        rx_frames_queued[port]    = 0;
        tx_discard_expected[port] = 0;
        rx_discard_expected[port] = 0;
        rx_region_full[port]      = 0;
        rx_region_frames[port]    = 0;
      end
      foreach (answer_done[index]) begin
        answer_done[index]   = 0;
        answer_value[index]  = 0;
        answer_status[index] = 0;
      end
      splits_seen        = 0;
      enable_windows     = 0;
      write_accept_cycle = -1;
      verbose            = 0;
      tx_error_percent   = 0;
      rx_bad_percent     = 0;
      answers_seen       = 0;
      answers_at_edge    = 0;
      answer_latency_max = 0;
      answer_timing_on   = 0;
      answer_slot        = -1;
      requests_dropped = 0;
      next_sequence    = 0;
      answer_open      = 0;
      answer_segments  = 0;
      cfg.link_status  = 4'b1111;
      refresh_views();
    endfunction

    function void refresh_views();
      for (int port = 0; port < PORTS; port++) begin
        tx_model.enabled[port]       = cfg.port_enable[port];
        tx_model.enable_window[port] = 0;
        tx_model.shared_rows[port]   = (cfg.region_size(port) > 16);
        rx_model.enabled[port]       = cfg.port_enable[port];
      end
      if (rx_model.pending_max.size() == 0) rx_model.max_frame = int'(cfg.max_frame);
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_view[slot] = cfg.calendar[slot][2:0];
      enable_view       = cfg.port_enable[3:0];
      view_change_cycle = cycle_now;
      views_pending     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    function void queue_tx_frame(int port, int length, bit error = 0);
      bytes_t data;
      tx_random.fill(data, length - 4);
      source.add_frame(port, data, error);
      tx_frames_queued[port]++;
    endfunction

    function void queue_rx_frame(int port, int length, bit bad_fcs = 0, frame_end_e ending = END_TERMINATE,
                                 int error_position = -1, int extra_idle = 0);
      bytes_t data;
      rx_random.fill(data, length - 4);
      append_fcs(data);
      if (bad_fcs) begin
        int position;
        int flipped;
        position = data.size() - 1 - rx_random.range(0, 3);
        flipped  = rx_random.range(0, 7);
        data[position] = data[position] ^ 8'(1 << flipped);
      end
      rx_sources[port].add_frame(data, ending, error_position, extra_idle);
      rx_frames_queued[port]++;
    endfunction

    // Receive bytes sent as they are, without an FCS added
    function void queue_rx_raw(int port, bytes_t data);
      rx_sources[port].add_frame(data, END_TERMINATE, -1, 0);
      rx_frames_queued[port]++;
    endfunction

    // Receive frame bytes with two-byte fields at bytes 12, 16 and 20, first
    // byte in bits 15:8, and the FCS appended. A field that falls on the FCS
    // or past the end is left out.
    function void field_frame(ref bytes_t data, input int length, input logic [15:0] outer,
                              input logic [15:0] inner, input logic [15:0] third);
      int          offsets [$];
      logic [15:0] fields [$];
      offsets = {12, 16, 20};
      fields  = {outer, inner, third};
      field_frame_at(data, length, offsets, fields);
    endfunction

    // The same with fields at any offsets, a later one over an earlier one
    function void field_frame_at(ref bytes_t data, input int length, input int offsets [$],
                                 input logic [15:0] fields [$]);
      rx_random.fill(data, length - 4);
      foreach (offsets[field]) begin
        for (int index = 0; index < 2; index++) begin
          if (offsets[field] + index < data.size()) data[offsets[field] + index] = fields[field][15 - 8 * index -: 8];
        end
      end
      append_fcs(data);
    endfunction

    // Segments of a frame whose start never comes, the last of them its
    // end, behind the port's queue or ahead of it
    function void queue_tx_stray(int port, int segments, bit ahead = 0);
      bytes_t   data;
      segment_t all [$];
      tx_random.fill(data, 8 * segments + 8);
      frame_to_segments(data, port, 0, all);
      for (int index = 1; index <= segments; index++) begin
        if (ahead) source.port_queue[port].push_front(all[segments + 1 - index]);
        else source.port_queue[port].push_back(all[index]);
      end
    endfunction

    // A fabric transmit frame of which only the first segments are sent
    function void queue_tx_partial(int port, int length, int segments);
      bytes_t   data;
      segment_t all [$];
      tx_random.fill(data, length - 4);
      frame_to_segments(data, port, 0, all);
      for (int index = 0; index < segments && index < all.size(); index++) begin
        source.port_queue[port].push_back(all[index]);
      end
    endfunction

    function int mixed_length(mac_random generator, int low, int high);
      int choice;
      choice = generator.range(0, 99);
      if (low == high) return low;
      if (choice < 20) return generator.range(low, (low + 63 < high) ? low + 63 : high);
      if (choice < 35) return generator.range((high - 118 > low) ? high - 118 : low, high);
      return generator.range(low, high);
    endfunction

    function void top_up();
      for (int port = 0; port < PORTS; port++) begin
        if (tx_keep[port] != 0 && source.queued(port) < 48) begin
          queue_tx_frame(port, mixed_length(tx_random, tx_length_low[port], tx_length_high[port]),
                         tx_random.percent(tx_error_percent));
          if (tx_keep[port] > 0) tx_keep[port]--;
        end
        if (rx_keep[port] != 0 && rx_sources[port].columns() < 48) begin
          queue_rx_frame(port, mixed_length(rx_random, rx_length_low[port], rx_length_high[port]),
                         rx_random.percent(rx_bad_percent));
          if (rx_keep[port] > 0) rx_keep[port]--;
        end
      end
    endfunction

    function bit keeping();
      for (int port = 0; port < PORTS; port++) begin
        if (tx_keep[port] > 0 || rx_keep[port] > 0) return 1;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Fabric transmit transfers into the models
    // ------------------------------------------------------------------------

    // Returns the number of segments per port in count
    function void accept_transfer(transfer_t transfer, longint accept_cycle, output int count [PORTS]);
      bit invalid;
      invalid = 0;
      foreach (count[port]) count[port] = 0;
      for (int slot = 0; slot < SEGMENTS; slot++) begin
        int tag;
        if (!transfer.segment_valid[slot]) continue;
        tag = int'(transfer.tag[3*slot +: 3]);
        if (tag < PORTS) begin
          tx_model.push_segment(tag, transfer.data[64*slot +: 64], transfer.start[slot], transfer.last[slot],
                                transfer.empty[3*slot +: 3], transfer.error[slot], accept_cycle);
          count[tag]++;
        end else if (tag == CONFIG_TAG) begin
          cfg.push_segment(transfer.data[64*slot +: 64], transfer.start[slot], transfer.last[slot],
                           transfer.empty[3*slot +: 3], transfer.error[slot]);
        end else begin
          invalid = 1;
        end
      end
      if (invalid) begin
        tx_model.invalid_tag_transfers++;
        cfg.tx_invalid_tag++;
      end
      if (transfer.segment_valid == 8'hFF) begin
        int ports;
        ports = 0;
        foreach (count[port]) if (count[port] > 0) ports++;
        if (ports == 2 && transfer.tag[2:0] < PORTS) splits_seen[count[transfer.tag[2:0]]] = 1;
      end
      tx_model.end_transfer(accept_cycle);
      cfg.end_transfer();
      take_requests(accept_cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration requests, answers and the outstanding limit
    // ------------------------------------------------------------------------

    function byte unsigned send_request(byte unsigned opcode, logic [15:0] address, logic [31:0] value,
                                        int expected_status = -1);
      bytes_t       packet;
      byte unsigned sequence_number;
      if (expected_status >= 0 && cfg.predict(opcode, address, value) != byte'(expected_status)) begin
        report_error($sformatf("model gives status %s to 0x%03x <= 0x%08x, the test expects %s",
                               status_name(cfg.predict(opcode, address, value)), address, value,
                               status_name(byte'(expected_status))));
      end
      sequence_number = next_sequence;
      next_sequence++;
      if (opcode == OP_WRITE) views_pending = 1;
      if (verbose) begin
        report_note($sformatf("configuration %s 0x%03x value 0x%08x, sequence %0d",
                              opcode == OP_WRITE ? "write" : "read", address, value, sequence_number));
      end
      cfg.request_packet(packet, opcode, sequence_number, address, value);
      answer_done[sequence_number] = 0;
      source.add_request(packet);
      return sequence_number;
    endfunction

    // A request of any shape; the answer is awaited under sequence_number
    function void send_raw(segment_t segments [$], byte unsigned sequence_number);
      answer_done[sequence_number] = 0;
      source.add_config(segments);
    endfunction

    // An enable restarts the port's checker when the request is taken,
    // ahead of the design. The port has sent nothing since its disable, so
    // no word of it can fall in between.
    function void apply_write(logic [15:0] address, logic [31:0] value);
      logic [3:0] was_enabled;
      was_enabled = cfg.port_enable[3:0];
      cfg.apply_write(address, value);
      for (int port = 0; port < PORTS; port++) begin
        if (!was_enabled[port] && cfg.port_enable[port]) begin
          tx_check[port].reset();
          if (enable_windows) tx_model.open_enable_window(port);
        end
        tx_model.shared_rows[port] = (cfg.region_size(port) > 16);
      end
    endfunction

    function int certain_answers();
      int count;
      count = 0;
      foreach (answers[index]) if (!answers[index].maybe_dropped) count++;
      return count;
    endfunction

    // A request sent while fewer than four are outstanding must be
    // answered; one sent while four or more may be dropped. Answers seen at
    // the edge that takes the request still count as outstanding.
    function void take_requests(longint accept_cycle);
      while (cfg.finished.size() > 0) begin
        cfg_request request;
        cfg_answer  answer;
        request              = cfg.finished.pop_front();
        answer               = cfg.evaluate(request.packet, request.segments, request.bad_shape);
        answer.maybe_dropped = answers.size() + answers_at_edge >= OUTSTANDING_LIMIT;
        answer.accept_cycle  = accept_cycle;
        if (!answer.maybe_dropped && answer.is_write && answer.status == STATUS_OK) begin
          write_accept_cycle = accept_cycle;
          apply_write(answer.address, answer.value);
        end
        if (limit_write(answer)) rx_model.take_max_frame(int'(answer.value), accept_cycle);
        answers.push_back(answer);
      end
    endfunction

    // A MAX_FRAME write, which the receive model follows from the transfer
    // that carries it to the edge that samples its answer
    function bit limit_write(cfg_answer answer);
      return answer.is_write && answer.address == ADDR_MAX_FRAME;
    endfunction

    function void drop_answer();
      if (limit_write(answers[0])) rx_model.drop_max_frame();
      void'(answers.pop_front());
      requests_dropped++;
      cfg.cfg_dropped++;
    endfunction

    // Tag 7 segment at fabric receive; slot is its index in the transfer
    function void answer_segment(logic [63:0] data, bit start, bit last, logic [2:0] empty, bit error,
                                 int slot, longint cycle);
      cfg_answer    expected;
      byte unsigned sequence_number;
      if (start) begin
        if (answer_open) report_error("configuration answer cut by a new start");
        answer_open     = 1;
        answer_bytes    = {};
        answer_segments = 0;
      end else if (!answer_open) begin
        report_error("configuration segment outside an answer");
        return;
      end else if (slot != answer_slot + 1) begin
        report_error("configuration answer split over two transfers or not adjacent");
      end
      answer_slot = slot;
      for (int lane = 0; lane < 8; lane++) answer_bytes.push_back(data[8*lane +: 8]);
      answer_segments++;
      if (!last) return;

      answer_open = 0;
      answers_seen++;
      answers_at_edge++;
      if (answer_segments != 2 || empty != 0) begin
        report_error($sformatf("configuration answer of %0d segments, empty %0d", answer_segments, empty));
        return;
      end
      sequence_number = answer_bytes[3];
      while (answers.size() > 0 && answers[0].maybe_dropped && answers[0].sequence_number != sequence_number) begin
        drop_answer();
      end
      if (answers.size() == 0) begin
        report_error($sformatf("configuration answer with sequence %0d that was not expected: %s",
                               sequence_number, bytes_text(answer_bytes, 16)));
        return;
      end
      expected = answers.pop_front();
      if (limit_write(expected)) rx_model.answer_max_frame(cycle);
      if (answer_timing_on && cycle - expected.accept_cycle > answer_latency_max) begin
        answer_latency_max = int'(cycle - expected.accept_cycle);
      end
      if (expected.sequence_number != sequence_number) begin
        report_error($sformatf("configuration answer with sequence %0d where %0d was due",
                               sequence_number, expected.sequence_number));
      end else if (expected.data_rule == DATA_EXACT) begin
        if (!bytes_equal(answer_bytes, expected.data)) begin
          report_error($sformatf("configuration answer %s, expected %s (address 0x%03x)",
                                 bytes_text(answer_bytes, 16), bytes_text(expected.data, 16), expected.address));
        end
      end else begin
        bit same_head;
        same_head = 1;
        for (int index = 0; index < 8; index++) begin
          if (answer_bytes[index] != expected.data[index]) same_head = 0;
        end
        if (!same_head || get_word(answer_bytes, 12) != crc32(answer_bytes, 12)) begin
          report_error($sformatf("configuration answer %s, expected %s (address 0x%03x)",
                                 bytes_text(answer_bytes, 16), bytes_text(expected.data, 16), expected.address));
        end else if (expected.data_rule == DATA_NONZERO && get_word(answer_bytes, 8) == 0) begin
          report_error($sformatf("counter at 0x%03x reads 0 where events were sent", expected.address));
        end
      end
      if (error != (expected.status != STATUS_OK)) begin
        report_error($sformatf("configuration answer error bit %0b with status %s", error,
                               status_name(expected.status)));
      end
      if (expected.maybe_dropped && expected.is_write && expected.status == STATUS_OK) begin
        apply_write(expected.address, expected.value);
      end
      if (expected.sequence_number == sequence_number) take_gap_rule(expected, answer_bytes[6]);
      answer_done[sequence_number]   = 1;
      answer_value[sequence_number]  = get_word(answer_bytes, 8);
      answer_status[sequence_number] = answer_bytes[6];
    endfunction

    // The transmit checker follows XGMII_GAP from the bench's own REGION
    // writes once the design has answered them OK
    function void take_gap_rule(cfg_answer expected, byte unsigned status);
      int port;
      if (status != STATUS_OK || expected.data[2] != (OP_WRITE | OP_ANSWER)) return;
      if (expected.address < ADDR_REGION || expected.address >= ADDR_REGION + 16) return;
      port = (expected.address - ADDR_REGION) >> 2;
      tx_check[port].xgmii_gap = expected.value[REGION_GAP_BIT];
      if (verbose) report_note($sformatf("pcs tx port %0d: XGMII_GAP %0b", port, tx_check[port].xgmii_gap));
    endfunction

    // Requests that may have been dropped and got no answer were dropped
    function void settle_answers();
      while (answers.size() > 0 && answers[0].maybe_dropped) drop_answer();
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void set_counter_rules();
      for (int port = 0; port < PORTS; port++) begin
        cfg.counter[port][COUNT_TX_FRAMES]        = tx_check[port].counted_good;
        cfg.counter[port][COUNT_TX_ERRORS]        = tx_check[port].counted_errors;
        cfg.counter[port][COUNT_TX_DISCARDS]      = tx_model.discard_transfers[port];
        cfg.counter[port][COUNT_RX_FRAMES]        = rx_model.good_frames[port];
        cfg.counter[port][COUNT_RX_FCS_ERRORS]    = rx_model.fcs_errors[port];
        cfg.counter[port][COUNT_RX_LENGTH_ERRORS] = rx_model.length_errors[port];
        cfg.counter[port][COUNT_RX_OTHER_ERRORS]  = rx_model.other_errors[port];
        cfg.counter[port][COUNT_RX_DISCARDS]      = rx_model.discarded_frames[port];
        cfg.counter_rule[port][COUNT_TX_DISCARDS] = tx_discard_expected[port] ? DATA_NONZERO : DATA_EXACT;
        cfg.counter_rule[port][COUNT_RX_DISCARDS] = rx_discard_expected[port] ? DATA_NONZERO : DATA_EXACT;
        cfg.counter_rule[port][COUNT_RX_FRAMES]       = DATA_EXACT;
        cfg.counter_rule[port][COUNT_RX_OTHER_ERRORS] = DATA_EXACT;

        // Frames that met a full region count as the fabric saw them: whole
        // and good in rx_frames, cut in rx_other_errors
        if (rx_region_full[port]) begin
          cfg.counter[port][COUNT_RX_FRAMES]       = rx_model.good_frames[port] - rx_region_frames[port] +
                                                     rx_check[port].region_good;
          cfg.counter[port][COUNT_RX_OTHER_ERRORS] = rx_model.other_errors[port] + rx_check[port].region_cuts;
        end else if (rx_region_full[port]) begin
          cfg.counter_rule[port][COUNT_RX_FRAMES]       = DATA_ANY;
          cfg.counter_rule[port][COUNT_RX_OTHER_ERRORS] = DATA_ANY;
        end
      end
    endfunction

    // Reads of one port's counters, or with port 4 the two block counters
    function byte unsigned read_counter_group(int port, int half);
      byte unsigned sequence_number;
      if (port < PORTS) begin
        for (int index = 4 * half; index < 4 * half + 4; index++) begin
          sequence_number = send_request(OP_READ, counter_address(port, index), 0);
        end
      end else if (half == 0) begin
        sequence_number = send_request(OP_READ, ADDR_TX_INVALID_TAG, 0);
      end else begin
        settle_answers();
        sequence_number = send_request(OP_READ, ADDR_CFG_DROPPED, 0);
      end
      return sequence_number;
    endfunction

    // A core reset zeroes the counters
    function void clear_tallies();
      for (int port = 0; port < PORTS; port++) begin
        tx_check[port].good_frames        = 0;
        tx_check[port].error_frames       = 0;
        tx_check[port].counted_good       = 0;
        tx_check[port].counted_errors     = 0;
        tx_model.discarded_segments[port] = 0;
        tx_model.discard_transfers[port]  = 0;
        rx_model.good_frames[port]        = 0;
        rx_model.fcs_errors[port]         = 0;
        rx_model.length_errors[port]      = 0;
        rx_model.other_errors[port]       = 0;
        rx_model.discarded_frames[port]    = 0;
        tx_discard_expected[port]         = 0;
        rx_discard_expected[port]         = 0;
        rx_region_full[port]              = 0;
        rx_region_frames[port]            = 0;
        rx_check[port].region_good        = 0;
        rx_check[port].region_cuts        = 0;
      end
      tx_model.invalid_tag_transfers = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Draining
    // ------------------------------------------------------------------------

    function bit tx_drained(bit holding);
      if (holding || source.queued_total() > 0) return 0;
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < tx_model.expected[port].size(); index++) begin
          if (!tx_model.expected[port][index].optional) return 0;
        end
        if (tx_check[port].in_frame) return 0;
      end
      return 1;
    endfunction

    function bit rx_drained();
      for (int port = 0; port < PORTS; port++) begin
        if (rx_sources[port].frames_queued > 0 && rx_sources[port].columns() > 0 && rx_rate[port] > 0.0) return 0;
        for (int index = 0; index < rx_model.expected[port].size(); index++) begin
          if (!rx_model.expected[port][index].optional) return 0;
        end
      end
      return 1;
    endfunction

    function bit config_drained(bit holding_config);
      return source.config_queue.size() == 0 && certain_answers() == 0 && !holding_config;
    endfunction

    function bit drained(bit holding, bit holding_config);
      return tx_drained(holding) && rx_drained() && config_drained(holding_config);
    endfunction

    function bit optional_pending();
      for (int port = 0; port < PORTS; port++) begin
        if (tx_model.expected[port].size() > 0 || rx_model.expected[port].size() > 0) return 1;
      end
      return 0;
    endfunction

    // Frames marked optional that never came are dropped from the models
    function void forget_optional();
      for (int port = 0; port < PORTS; port++) begin
        while (tx_model.expected[port].size() > 0 && tx_model.expected[port][0].optional) begin
          void'(tx_model.expected[port].pop_front());
          tx_check[port].lost_optional++;
        end
        while (rx_model.expected[port].size() > 0 && rx_model.expected[port][0].optional &&
               rx_model.expected[port][0].complete) begin
          void'(rx_model.expected[port].pop_front());
          rx_check[port].lost_optional++;
        end
      end
    endfunction

    function void report_leftovers(string where, bit holding, bit holding_config, logic ready, logic [3:0] room);
      forget_optional();
      if (drained(holding, holding_config)) begin
        settle_answers();
        answers = {};
        rx_model.forget_max_frame_writes();
        return;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (tx_model.expected[port].size() > 0) begin
          report_error($sformatf("%s: %0d frames for pcs tx port %0d never came out (first: frame %0d, %0d bytes, %s)",
                                 where, tx_model.expected[port].size(), port, tx_model.expected[port][0].id,
                                 tx_model.expected[port][0].data.size(),
                                 tx_model.expected[port][0].complete ? "complete" : "incomplete"));
        end
        if (rx_model.expected[port].size() > 0) begin
          report_error($sformatf("%s: %0d frames for fabric rx port %0d never came out (first: frame %0d, %0d bytes)",
                                 where, rx_model.expected[port].size(), port, rx_model.expected[port][0].id,
                                 rx_model.expected[port][0].data.size()));
        end
        if (tx_check[port].in_frame) begin
          report_error($sformatf("%s: pcs tx port %0d stays inside a frame", where, port));
        end
      end
      if (source.queued_total() > 0 || holding) begin
        report_error($sformatf("%s: the fabric could not send %0d segments (fab_tx_ready %b, fab_tx_room %b)",
                               where, source.queued_total(), ready, room));
      end
      if (!config_drained(holding_config)) begin
        report_error($sformatf("%s: %0d configuration answers missing", where, certain_answers()));
      end
      for (int port = 0; port < PORTS; port++) begin
        tx_model.expected[port] = {};
        rx_model.expected[port] = {};
      end
      settle_answers();
      answers = {};
      rx_model.forget_max_frame_writes();
    endfunction
  endclass

endpackage
