// ============================================================================
// mac_traffic_model.sv
// Reference model of the transmit and receive datapaths
// ============================================================================

package mac_traffic_model_pkg;

  import mac_model_pkg::*;

  // --------------------------------------------------------------------------
  // Transmit: fabric transfers to expected frames per port
  // --------------------------------------------------------------------------

  class mac_tx_model;

    mac_frame expected [PORTS][$];
    mac_frame open_frame [PORTS];
    bit       enabled [PORTS];
    bit       overflow_window [PORTS];
    int       next_id;

    // Between an enable request and its answer each transfer of the port
    // may be judged as the disabled or the enabled port's. A frame that
    // starts there leaves whole and good or not at all.
    bit       enable_window [PORTS];
    int       window_transfers [PORTS];
    bit       window_in_transfer [PORTS];

    // Open row of each port by the row rule of interface section 4.4: the
    // frame and index of each segment, whether it holds an end, and whether
    // frames may share rows
    bit       shared_rows [PORTS];
    mac_frame row_frames [PORTS][$];
    int       row_indexes [PORTS][$];
    bit       row_holds_end [PORTS];
    bit       row_last_end [PORTS];
    longint   row_last_cycle [PORTS];
    longint   rows_closed [PORTS];

    // Events for the counters
    int       invalid_tag_transfers;
    int       discarded_segments [PORTS];
    int       discard_transfers [PORTS];
    bit       discard_in_transfer [PORTS];

    function new();
      next_id = 0;
      reset();
    endfunction

    function void reset();
      foreach (expected[port]) expected[port] = {};
      foreach (open_frame[port]) open_frame[port] = null;
      foreach (enabled[port]) begin
        enabled[port]          = (port == 0);
        overflow_window[port]  = 0;
        enable_window[port]    = 0;
        shared_rows[port]      = (port == 0);
        rows_closed[port]      = 0;
        drop_row(port);
      end
      invalid_tag_transfers = 0;
      foreach (discarded_segments[port]) begin
        discarded_segments[port]  = 0;
        discard_transfers[port]   = 0;
        discard_in_transfer[port] = 0;
        window_transfers[port]    = 0;
        window_in_transfer[port]  = 0;
      end
    endfunction

    // Rows of each port
    function void drop_row(int port);
      row_frames[port]     = {};
      row_indexes[port]    = {};
      row_holds_end[port]  = 0;
      row_last_end[port]   = 0;
      row_last_cycle[port] = -1;
    endfunction

    function void close_row(int port, longint cycle);
      rows_closed[port]++;
      for (int index = 0; index < row_frames[port].size(); index++) begin
        mac_frame frame;
        frame = row_frames[port][index];
        while (frame.segment_row_cycles.size() <= row_indexes[port][index]) frame.segment_row_cycles.push_back(-1);
        frame.segment_row_cycles[row_indexes[port][index]] = cycle;
      end
      drop_row(port);
    endfunction

    function void place_segment(int port, mac_frame frame, int index, bit start, bit last, longint cycle);
      bit same_transfer;
      same_transfer = (cycle == row_last_cycle[port]);
      if (row_frames[port].size() > 0 &&
          (same_transfer ? (start ? !(row_last_end[port] && shared_rows[port]) : row_last_end[port]) : start)) begin
        close_row(port, cycle);
      end
      row_frames[port].push_back(frame);
      row_indexes[port].push_back(index);
      row_holds_end[port]  = row_holds_end[port] || last;
      row_last_end[port]   = last;
      row_last_cycle[port] = cycle;
      if (row_frames[port].size() == ROW_SEGMENTS) close_row(port, cycle);
    endfunction

    // One segment of an Ethernet port (tags 0 to 3)
    function void push_segment(int port, logic [63:0] data, bit start, bit last, logic [2:0] empty,
                               bit error, longint cycle);
      mac_frame frame;
      int       count;
      if (!enabled[port] && enable_window[port]) begin
        window_in_transfer[port] = 1;
      end else if (!enabled[port]) begin
        drop_row(port);
        discarded_segments[port]++;
        discard_in_transfer[port] = 1;
        return;
      end
      if (start) begin
        frame             = new(next_id, port);
        frame.first_cycle = cycle;
        frame.allow_error = overflow_window[port];
        frame.optional    = overflow_window[port] || enable_window[port];
        frame.whole       = enable_window[port] && !overflow_window[port];
        next_id++;
        if (open_frame[port] != null) begin
          open_frame[port].cut_by = frame;
          cut_open(port, cycle);
        end
        open_frame[port] = frame;
        expected[port].push_back(frame);
      end
      // A segment without a start outside a frame is dropped at the input
      // and takes no place in a row
      frame = open_frame[port];
      if (frame == null) return;
      place_segment(port, frame, frame.segment_cycles.size(), start, last, cycle);
      count = last ? 8 - int'(empty) : 8;
      for (int index = 0; index < count; index++) begin
        frame.data.push_back(data[8*index +: 8]);
      end
      frame.segment_cycles.push_back(cycle);
      if (last) begin
        frame.complete  = 1;
        frame.end_cycle = cycle;
        if (error) frame.kind = FRAME_TX_ERROR;
        open_frame[port] = null;
      end
    endfunction

    // A frame cut at the fabric side by a new start or a fabric reset leaves
    // with every byte it had, then /E/ /T/. One that may also have met a full
    // region leaves any prefix.
    function void cut_open(int port, longint cycle);
      mac_frame frame;
      if (row_frames[port].size() > 0) close_row(port, cycle);
      frame = open_frame[port];
      if (frame == null) return;
      frame.kind      = FRAME_CUT;
      frame.complete  = 1;
      frame.cut_cycle = cycle;
      if (!frame.optional && !frame.allow_error) frame.stored_bytes = frame.data.size();
      open_frame[port] = null;
    endfunction

    // The discard counter counts transfers
    function void end_transfer(longint cycle);
      foreach (row_holds_end[port]) begin
        if (row_holds_end[port]) close_row(port, cycle);
      end
      foreach (discard_in_transfer[port]) begin
        if (discard_in_transfer[port]) discard_transfers[port]++;
        if (window_in_transfer[port]) window_transfers[port]++;
        discard_in_transfer[port] = 0;
        window_in_transfer[port]  = 0;
      end
    endfunction

    // The enable is in force from the transfer after its answer
    function void open_enable_window(int port);
      abandon_open(port);
      drop_row(port);
      enable_window[port]    = 1;
      window_transfers[port] = 0;
    endfunction

    function void close_enable_window(int port);
      enable_window[port] = 0;
      enabled[port]       = 1;
    endfunction

    // Frames that may meet a full region: cut with an error or lost
    function void open_overflow_window(int port);
      overflow_window[port] = 1;
      if (open_frame[port] != null) begin
        open_frame[port].allow_error = 1;
        open_frame[port].optional    = 1;
      end
    endfunction

    // A frame that the fabric gave up, for example at a reset
    function void abandon_open(int port);
      if (open_frame[port] != null) begin
        open_frame[port].optional = 1;
        open_frame[port] = null;
      end
    endfunction

    function void mark_all_optional();
      foreach (expected[port]) begin
        for (int index = 0; index < expected[port].size(); index++) expected[port][index].optional = 1;
        open_frame[port] = null;
      end
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Receive: PCS words to expected fabric frames per port
  // --------------------------------------------------------------------------

  class mac_rx_model;

    mac_frame expected [PORTS][$];
    mac_frame current [PORTS];
    int       preamble_left [PORTS];
    bit       control_seen [PORTS];
    bit       enabled [PORTS];
    bit       link_up [PORTS];
    bit       optional_window [PORTS];
    bit       overflow_window [PORTS];
    longint   start_word [PORTS];
    int       max_frame;
    int       next_id;

    // MAX_FRAME writes taken from the fabric but not yet answered, and
    // values that an answer replaced, which frames whose /T/ word is sampled
    // up to the answer's edge may still meet
    int       pending_max [$];
    longint   pending_from [$];
    int       replaced_max [$];
    longint   replaced_until [$];

    // Frames that ended while a MAX_FRAME write was outstanding, and those
    // of them whose verdict it left open
    int       outstanding_ends;
    int       free_ends;

    // A control character inside a frame is kept as data. Set, the frame is
    // delivered whole with error; cleared, it is cut at the end of the column
    // that holds the character.
    bit       control_in_data;

    // Line use for the throughput figure
    longint   first_start_cycle [PORTS];
    longint   last_end_cycle [PORTS];
    longint   counted_bytes [PORTS];

    // Counter events. A counter counts at most one frame end per word.
    int       good_frames [PORTS];
    int       fcs_errors [PORTS];
    int       length_errors [PORTS];
    int       other_errors [PORTS];
    int       discarded_frames [PORTS];
    bit       word_counted [4];

    function new();
      next_id         = 0;
      control_in_data = 0;
      reset();
    endfunction

    function void reset();
      max_frame = DEFAULT_MAX;
      forget_max_frame_writes();
      outstanding_ends = 0;
      free_ends        = 0;
      foreach (expected[port]) begin
        expected[port]          = {};
        current[port]           = null;
        preamble_left[port]     = 0;
        control_seen[port]      = 0;
        enabled[port]           = (port == 0);
        link_up[port]           = 1;
        optional_window[port]   = 0;
        overflow_window[port]   = 0;
        good_frames[port]       = 0;
        fcs_errors[port]        = 0;
        length_errors[port]     = 0;
        other_errors[port]      = 0;
        discarded_frames[port]   = 0;
        first_start_cycle[port] = -1;
        last_end_cycle[port]    = -1;
        counted_bytes[port]     = 0;
      end
      foreach (word_counted[index]) word_counted[index] = 0;
    endfunction

    // Index 0 good, 1 FCS, 2 length, 3 other. Returns 0 where the word has
    // already counted one.
    function bit count(int port, int index);
      if (word_counted[index]) return 0;
      word_counted[index] = 1;
      add_count(port, index, 1);
      return 1;
    endfunction

    function void add_count(int port, int index, int step);
      case (index)
        0:       good_frames[port] += step;
        1:       fcs_errors[port] += step;
        2:       length_errors[port] += step;
        default: other_errors[port] += step;
      endcase
    endfunction

    function int kind_counter(frame_kind_e kind);
      case (kind)
        FRAME_GOOD:         return 0;
        FRAME_FCS_ERROR:    return 1;
        FRAME_LENGTH_ERROR: return 2;
        default:            return 3;
      endcase
    endfunction

    // A MAX_FRAME write taken in the transfer at edge cycle
    function void take_max_frame(int value, longint cycle);
      pending_max.push_back(value);
      pending_from.push_back(cycle);
    endfunction

    // The oldest write answered at edge cycle
    function void answer_max_frame(longint cycle);
      if (pending_max.size() == 0) return;
      replaced_max.push_back(max_frame);
      replaced_until.push_back(cycle);
      max_frame = pending_max.pop_front();
      void'(pending_from.pop_front());
    endfunction

    // The oldest write dropped without an answer
    function void drop_max_frame();
      if (pending_max.size() == 0) return;
      void'(pending_max.pop_front());
      void'(pending_from.pop_front());
    endfunction

    function void forget_max_frame_writes();
      pending_max    = {};
      pending_from   = {};
      replaced_max   = {};
      replaced_until = {};
    endfunction

    // Values other than the one in force that a frame whose /T/ word is
    // sampled at cycle may be judged by
    function void other_limits(longint cycle, ref int limits [$]);
      limits = {};
      while (replaced_until.size() > 0 && replaced_until[0] < cycle) begin
        void'(replaced_max.pop_front());
        void'(replaced_until.pop_front());
      end
      foreach (replaced_max[index]) limits.push_back(replaced_max[index]);
      foreach (pending_max[index]) begin
        if (cycle >= pending_from[index]) limits.push_back(pending_max[index]);
      end
    endfunction

    function frame_kind_e judge(int port, mac_frame frame, int limit);
      int length;
      length = frame.data.size();
      if (control_seen[port]) return FRAME_CONTROL_ERROR;
      if (length < MIN_FRAME || length > largest_good_length(frame.data, limit)) return FRAME_LENGTH_ERROR;
      if (!fcs_good(frame.data)) return FRAME_FCS_ERROR;
      return FRAME_GOOD;
    endfunction

    // The fabric saw the other verdict of a frame that a write left open,
    // so its count moves to the other counter
    function void take_other_kind(mac_frame frame);
      frame_kind_e kind;
      if (frame.counted) begin
        add_count(frame.port, kind_counter(frame.kind), -1);
        add_count(frame.port, kind_counter(frame.other_kind), 1);
      end
      kind             = frame.kind;
      frame.kind       = frame.other_kind;
      frame.other_kind = kind;
      frame.kind_free  = 0;
    endfunction

    function void start_frame(int port, longint cycle);
      mac_frame frame;
      frame             = new(next_id, port);
      frame.optional    = optional_window[port] || overflow_window[port];
      frame.allow_error = overflow_window[port];
      if (first_start_cycle[port] < 0) first_start_cycle[port] = cycle;
      next_id++;
      current[port]       = frame;
      start_word[port]    = cycle;
      preamble_left[port] = 7;
      control_seen[port]  = 0;
      expected[port].push_back(frame);
    endfunction

    // A frame that a write leaves between a length error and an FCS error
    // is counted by the value in force, because its error bit cannot tell
    // the two apart
    function void close_frame(int port, longint cycle);
      mac_frame frame;
      int       limits [$];
      frame           = current[port];
      frame.end_cycle = cycle;
      frame.complete  = 1;
      last_end_cycle[port] = cycle;
      counted_bytes[port] += frame.data.size() + 20;
      frame.kind = judge(port, frame, max_frame);
      other_limits(cycle, limits);
      foreach (limits[index]) begin
        frame_kind_e kind;
        kind = judge(port, frame, limits[index]);
        if (kind != frame.kind) begin
          frame.kind_free  = 1;
          frame.other_kind = kind;
        end
      end
      if (limits.size() > 0) outstanding_ends++;
      if (frame.kind_free) free_ends++;
      frame.counted = count(port, kind_counter(frame.kind));
      current[port] = null;
    endfunction

    // Start without terminate, control character, link loss or a disabled port
    function void cut_frame(int port, longint cycle);
      if (current[port] == null) return;
      current[port].kind      = FRAME_CUT;
      current[port].complete  = 1;
      current[port].end_cycle = cycle;
      void'(count(port, 3));
      current[port] = null;
    endfunction

    // One word as sampled at the PCS receive pins
    function void push_word(int port, logic [255:0] data, logic [31:0] ctrl, longint cycle);
      foreach (word_counted[index]) word_counted[index] = 0;
      if (!enabled[port] || !link_up[port]) begin
        bit holds_start;
        holds_start = 0;
        for (int index = 0; index < 32; index += 8) begin
          if (ctrl[index] && data[8*index +: 8] == CHAR_START) holds_start = 1;
        end
        if (holds_start) discarded_frames[port]++;
        return;
      end
      for (int index = 0; index < 32; index++) begin
        byte unsigned value;
        bit           control;
        bit           lane_zero;
        value     = data[8*index +: 8];
        control   = ctrl[index];
        lane_zero = (index % 8) == 0;
        if (preamble_left[port] > 0) begin
          preamble_left[port]--;
        end else if (current[port] == null) begin
          if (control && value == CHAR_START && lane_zero) start_frame(port, cycle);
        end else if (!control) begin
          if (current[port].data.size() == 0) current[port].first_cycle = cycle;
          current[port].data.push_back(value);
        end else if (value == CHAR_TERMINATE) begin
          // Data in column 3 of a word after the start word fills a fifth
          // segment behind the column held from the word before
          current[port].needs_fifth = index / 8 == 3 && index % 8 >= 5 && start_word[port] != cycle;
          close_frame(port, cycle);
        end else if (value == CHAR_START && lane_zero) begin
          cut_frame(port, cycle);
          start_frame(port, cycle);
        end else begin
          if (current[port].data.size() == 0) current[port].first_cycle = cycle;
          if (!control_seen[port]) current[port].control_position = current[port].data.size();
          current[port].data.push_back(value);
          control_seen[port] = 1;
        end
        if ((index % 8) == 7 && current[port] != null && control_seen[port] && !control_in_data) begin
          current[port].exact_cut = 1;
          cut_frame(port, cycle);
        end
      end
    endfunction

    function void drop_link(int port, longint cycle);
      link_up[port] = 0;
      disable_port(port, cycle);
    endfunction

    // The enable itself follows the configuration model
    function void disable_port(int port, longint cycle);
      foreach (word_counted[index]) word_counted[index] = 0;
      cut_frame(port, cycle);
      preamble_left[port] = 0;
    endfunction

    function void mark_all_optional();
      foreach (expected[port]) begin
        for (int index = 0; index < expected[port].size(); index++) expected[port][index].optional = 1;
      end
    endfunction

    // A core reset loses any frame in reception
    function void abandon_all();
      foreach (current[port]) begin
        if (current[port] != null) begin
          current[port].optional = 1;
          current[port].kind     = FRAME_CUT;
          current[port].complete = 1;
          current[port] = null;
        end
        preamble_left[port] = 0;
      end
    endfunction

  endclass

endpackage
