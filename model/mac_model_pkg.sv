// ============================================================================
// mac_model_pkg.sv
// Reference model: frame check, frames and constants
// ============================================================================

package mac_model_pkg;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int PORTS          = 4;
  localparam int SEGMENTS       = 8;
  localparam int CALENDAR_SLOTS = 16;
  localparam int FIFO_ROWS      = 128;
  localparam int CONFIG_TAG     = 7;

  localparam byte unsigned CHAR_IDLE      = 8'h07;
  localparam byte unsigned CHAR_START     = 8'hFB;
  localparam byte unsigned CHAR_TERMINATE = 8'hFD;
  localparam byte unsigned CHAR_ERROR     = 8'hFE;
  localparam byte unsigned PREAMBLE       = 8'h55;
  localparam byte unsigned SFD            = 8'hD5;

  localparam int MIN_FRAME     = 64;
  localparam int DEFAULT_MAX   = 1518;
  localparam int TAG_BYTES     = 4;

  localparam logic [15:0] TPID_CUSTOMER = 16'h8100;
  localparam logic [15:0] TPID_SERVICE  = 16'h88A8;
  localparam int GAP_NOMINAL   = 12;
  localparam int DEFICIT_LIMIT = 7;
  localparam int GAP_MINIMUM   = 5;

  // Clause 46 gap rule, selected by XGMII_GAP (REGION bit 16)
  localparam int REGION_GAP_BIT      = 16;
  localparam int XGMII_DEFICIT_LIMIT = 3;
  localparam int XGMII_GAP_MINIMUM   = 9;

  // Largest legal gap of at most 12 bytes, by the lane of /T/
  localparam int GAP_DOWN [8] = '{8, 7, 6, 5, 12, 11, 10, 9};

  // Lane of /T/ in a frame cut with /E/ /T/
  localparam int CUT_TERMINATE_LANE = 1;

  localparam int WORD_COLUMNS = 4;
  localparam int WORD_BYTES   = 32;

  // Transmit start rule and FIFO rows
  localparam int START_SEGMENTS = 24;
  localparam int ROW_SEGMENTS   = 4;

  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE        = 32'hDEBB20E3;

  typedef byte unsigned bytes_t[$];

  // --------------------------------------------------------------------------
  // CRC-32 of IEEE 802.3
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc32_step(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ CRC_POLY_REFLECTED) : (next >> 1);
    end
    return next;
  endfunction

  // Register contents after the bytes, before the final complement
  function automatic logic [31:0] crc32_register(input bytes_t data, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      crc = crc32_step(crc, data[index]);
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32(input bytes_t data, input int count);
    return ~crc32_register(data, count);
  endfunction

  // Frame check sequence, least significant byte first on the wire
  function automatic void append_fcs(ref bytes_t data);
    logic [31:0] fcs;
    fcs = crc32(data, data.size());
    for (int index = 0; index < 4; index++) begin
      data.push_back(fcs[8*index +: 8]);
    end
  endfunction

  function automatic bit fcs_good(input bytes_t data);
    if (data.size() < 4) return 0;
    return crc32_register(data, data.size()) == CRC_RESIDUE;
  endfunction

  // --------------------------------------------------------------------------
  // Inter-frame gap
  // --------------------------------------------------------------------------

  function automatic int deficit_bound(bit xgmii_gap);
    return xgmii_gap ? XGMII_DEFICIT_LIMIT : DEFICIT_LIMIT;
  endfunction

  function automatic int least_gap(bit xgmii_gap);
    return xgmii_gap ? XGMII_GAP_MINIMUM : GAP_MINIMUM;
  endfunction

  // Deficit idle count after a gap of any length
  function automatic int deficit_after(int deficit, int gap);
    int next;
    next = deficit + GAP_NOMINAL - gap;
    return (next < 0) ? 0 : next;
  endfunction

  // Gap after /T/ in the given lane when the port's next frame is ready
  function automatic int ready_gap(int lane, int deficit, int bound);
    int gap;
    gap = GAP_DOWN[lane];
    if (deficit + GAP_NOMINAL - gap > bound) gap += 8;
    return gap;
  endfunction

  // Bytes from /T/ of an /E/ /T/ column to the end of its word
  function automatic int cut_word_rest(int column);
    return 8 * (WORD_COLUMNS - column) - CUT_TERMINATE_LANE;
  endfunction

  // No /S/ shares the word of an /E/ /T/ column. The rule's gap stands where
  // it reaches at least to the end of the /E/ word (a gap that ends with that
  // word stands too). Where it would end inside the word, the next /S/ takes
  // column 0 of the next word and the deficit idle count clears.
  function automatic bit cut_gap_clears(int column, int deficit, int bound);
    return ready_gap(CUT_TERMINATE_LANE, deficit, bound) < cut_word_rest(column);
  endfunction

  // Gap after /E/ /T/ in the given column when the next frame is ready
  function automatic int cut_gap(int column, int deficit, int bound);
    if (cut_gap_clears(column, deficit, bound)) return cut_word_rest(column);
    return ready_gap(CUT_TERMINATE_LANE, deficit, bound);
  endfunction

  // A frame of one or two segments whose start and end would both fall in
  // the word that holds the end before it starts in column 0 of the port's
  // next word, since a word carries at most one start and one end. The
  // position is that of /T/ in its word, and length counts the frame bytes
  // with FCS.
  function automatic bit short_frame_moved(int position, int gap, int length);
    int start;
    start = position + gap;
    return start < WORD_BYTES && start + 8 + length < WORD_BYTES;
  endfunction

  // The frame after one that started in the word of its own end starts in
  // column 0 of the port's next word, where the rule's gap would put a
  // second start into that word
  function automatic bit second_start_moved(int position, int gap);
    return position + gap < WORD_BYTES;
  endfunction

  // --------------------------------------------------------------------------
  // VLAN tags and the largest good receive length
  // --------------------------------------------------------------------------

  // Field of two bytes at a frame offset, first byte in bits 15:8. A frame
  // too short to hold it carries none, which reads as 0.
  function automatic logic [15:0] frame_field(input bytes_t data, input int offset);
    if (data.size() < offset + 2) return 16'h0000;
    return {data[offset], data[offset + 1]};
  endfunction

  // Bytes allowed beyond MAX_FRAME. Bytes 16 and 17 count only behind a tag
  // in bytes 12 and 13, and only as a customer tag.
  function automatic int tag_allowance(input bytes_t data);
    logic [15:0] outer;
    logic [15:0] inner;
    outer = frame_field(data, 12);
    inner = frame_field(data, 16);
    if (outer != TPID_CUSTOMER && outer != TPID_SERVICE) return 0;
    if (inner == TPID_CUSTOMER) return 2 * TAG_BYTES;
    return TAG_BYTES;
  endfunction

  function automatic int largest_good_length(input bytes_t data, input int max_frame);
    return max_frame + tag_allowance(data);
  endfunction

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------

  typedef enum int {
    FRAME_GOOD,
    FRAME_FCS_ERROR,
    FRAME_LENGTH_ERROR,
    FRAME_CONTROL_ERROR,
    FRAME_CUT,
    FRAME_TX_ERROR
  } frame_kind_e;

  function automatic string kind_name(frame_kind_e kind);
    case (kind)
      FRAME_GOOD:          return "good";
      FRAME_FCS_ERROR:     return "fcs_error";
      FRAME_LENGTH_ERROR:  return "length_error";
      FRAME_CONTROL_ERROR: return "control_error";
      FRAME_CUT:           return "cut";
      default:             return "tx_error";
    endcase
  endfunction

  // Earlier of two cycles, where -1 stands for none
  function automatic longint earliest_cycle(longint first, longint second);
    if (first < 0) return second;
    if (second < 0) return first;
    return (first < second) ? first : second;
  endfunction

  // One frame as the model expects it at the far side. For transmit, data
  // holds the fabric bytes without FCS. For receive, data holds every byte
  // between the start column and the terminate, FCS included.
  class mac_frame;
    int          id;
    int          port;
    bytes_t      data;
    frame_kind_e kind;
    bit          complete;
    bit          optional;
    bit          consumed;
    bit          allow_error;
    bit          whole;
    bit          exact_cut;
    bit          needs_fifth;
    int          control_position;
    longint      first_cycle;
    longint      end_cycle;

    // Receive verdict that a MAX_FRAME write left open: the frame may come
    // out as kind or as other_kind
    bit          kind_free;
    frame_kind_e other_kind;
    bit          counted;

    // Transmit: accept cycle of each fabric segment, the cycle at which the
    // rest of the frame was lost to a cut at the fabric side (a new start,
    // an overflow or a fabric reset), the frame whose start cut it, and the
    // bytes that must leave ahead of /E/ after such a cut (-1 where any
    // prefix may)
    longint      segment_cycles [$];
    longint      segment_row_cycles [$];
    longint      cut_cycle;
    mac_frame    cut_by;
    int          stored_bytes;

    function new(int id, int port);
      this.id          = id;
      this.port        = port;
      this.kind        = FRAME_GOOD;
      this.complete    = 0;
      this.optional    = 0;
      this.consumed    = 0;
      this.allow_error = 0;
      this.whole       = 0;
      this.exact_cut   = 0;
      this.needs_fifth = 0;
      this.control_position = -1;
      this.first_cycle = -1;
      this.end_cycle   = -1;
      this.kind_free   = 0;
      this.other_kind  = FRAME_GOOD;
      this.counted     = 0;
      this.cut_cycle   = -1;
      this.cut_by      = null;
      this.stored_bytes = -1;
    endfunction

    // Transmit: accept cycle from which a segment counts as written to the
    // FIFO, or -1 while its row is still open. The transmit model closes
    // each row by the row rule of interface section 4.4, so a segment waits
    // in a part-filled row until its row closes, its frame ends or is cut.
    function longint row_cycle(int segment);
      if (segment < 0 || segment >= segment_cycles.size()) return -1;
      if (segment < segment_row_cycles.size() && segment_row_cycles[segment] >= 0) return segment_row_cycles[segment];
      if (end_cycle >= 0) return end_cycle;
      return cut_cycle;
    endfunction

    // First accept cycle from which the transmit start rule lets the frame
    // begin: the row of its end segment, the row of the start segment that
    // cut it, the cut itself where the rest was discarded, or the row of its
    // 24th segment. Rows leave the region and the room rule is not
    // modelled, so -1 can also mean that only that part of the rule would
    // start it.
    function longint start_cycle();
      longint earliest;
      if (end_cycle >= 0) earliest = end_cycle;
      else if (cut_by != null) earliest = cut_by.row_cycle(0);
      else earliest = cut_cycle;
      if (segment_cycles.size() >= START_SEGMENTS) earliest = earliest_cycle(earliest, row_cycle(START_SEGMENTS - 1));
      return earliest;
    endfunction

    function bit is_error();
      return kind != FRAME_GOOD;
    endfunction

    // Transmit: fabric bytes followed by their FCS
    function void wire_bytes(ref bytes_t result);
      result = data;
      append_fcs(result);
    endfunction

    // Receive: the bytes delivered to the fabric, without the FCS
    function void delivered_bytes(ref bytes_t result);
      result = data;
      for (int index = 0; index < 4 && result.size() > 0; index++) begin
        void'(result.pop_back());
      end
    endfunction
  endclass

  function automatic bit bytes_equal(input bytes_t left, input bytes_t right);
    if (left.size() != right.size()) return 0;
    foreach (left[index]) begin
      if (left[index] != right[index]) return 0;
    end
    return 1;
  endfunction

  // True when the first count bytes of shorter match longer
  function automatic bit bytes_prefix(input bytes_t shorter, input int count,
                                      input bytes_t longer);
    if (count > longer.size() || count > shorter.size()) return 0;
    for (int index = 0; index < count; index++) begin
      if (shorter[index] != longer[index]) return 0;
    end
    return 1;
  endfunction

  function automatic string bytes_text(input bytes_t data, input int limit);
    string text;
    text = "";
    for (int index = 0; index < data.size() && index < limit; index++) begin
      text = {text, $sformatf("%02x", data[index])};
    end
    if (data.size() > limit) text = {text, "..."};
    return text;
  endfunction

  // First byte index where two byte strings differ, or -1
  function automatic int bytes_mismatch(input bytes_t left, input bytes_t right);
    int count;
    count = (left.size() < right.size()) ? left.size() : right.size();
    for (int index = 0; index < count; index++) begin
      if (left[index] != right[index]) return index;
    end
    if (left.size() != right.size()) return count;
    return -1;
  endfunction

endpackage
