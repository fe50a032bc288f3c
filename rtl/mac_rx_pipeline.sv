// ============================================================================
// mac_rx_pipeline.sv
// Receive decode, frame check and row packing
// ============================================================================

module mac_rx_pipeline
  import mac_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_rx_pipe,
  input  logic         core_reset_rx_west,

  input  logic [255:0] pcs_rx_data,
  input  logic [31:0]  pcs_rx_ctrl,
  input  logic [1:0]   pcs_rx_port,
  input  logic         pcs_rx_valid,

  input  logic [3:0]   link_up,
  input  logic [3:0]   cfg_port_enable,
  input  logic [13:0]  cfg_max_frame,

  output logic         en_rx_pipe,

  output logic         row_valid,
  output logic [1:0]   row_port,
  output logic [255:0] row_data,
  output logic [27:0]  row_marker,
  output logic [7:0]   row_kind,
  output logic         row_fifth,

  output logic [3:0]   port_busy,
  output logic [3:0]   discard_start
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Each PCS word is written as one row, so the window only ever holds the
  // fifth segment of a word that ends a frame. One entry per port serves.
  localparam int WINDOW = 1;
  localparam int MERGED = WINDOW + 4;

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_TERM  = 2'd2;
  localparam logic [1:0] KIND_BAD   = 2'd3;

  localparam logic [1:0] CLASS_OTHER   = 2'd1;
  localparam logic [1:0] CLASS_LENGTH  = 2'd2;
  localparam logic [1:0] CLASS_VERDICT = 2'd3;

  // Counter of a frame end, as the receive FIFO counts it
  localparam logic [1:0] COUNT_FRAME  = 2'd0;
  localparam logic [1:0] COUNT_FCS    = 2'd1;
  localparam logic [1:0] COUNT_LENGTH = 2'd2;
  localparam logic [1:0] COUNT_OTHER  = 2'd3;

  // Item marker bits before the frame verdict
  localparam int MARK_START = 0;
  localparam int MARK_END   = 1;
  localparam int MARK_EMPTY = 2;
  localparam int MARK_CLASS = 5;
  localparam int MARK_BITS  = 7;

  // Segment marker bits in a row, as stored in the marker macro
  localparam int SEG_VALID = 0;
  localparam int SEG_START = 1;
  localparam int SEG_END   = 2;
  localparam int SEG_EMPTY = 3;
  localparam int SEG_ERROR = 6;

  // VLAN tag identifiers, first byte in the lower lane
  localparam logic [15:0] TPID_CUSTOMER = 16'h0081;
  localparam logic [15:0] TPID_SERVICE  = 16'hA888;

  // Window entry with data, start, end, empty, error and counter
  localparam int ENTRY_BITS = 72;

  // CRC register moved over zero bytes
  function automatic logic [31:0] crc_advance(input logic [31:0] value, input int byte_count);
    logic [31:0] result;
    result = value;
    for (int step = 0; step < byte_count; step++) begin
      result = crc32_byte(result, 8'd0);
    end
    return result;
  endfunction

  // Contribution of one column to the register at the end of the word
  function automatic logic [2047:0] column_matrix(input int shift_bytes);
    logic [2047:0] matrix;
    logic [31:0]   value;
    matrix = '0;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      value = crc32_bytes(32'd0, 64'd1 << input_bit, 8);
      value = crc_advance(value, shift_bytes);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        matrix[64 * output_bit + input_bit] = value[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [1023:0] state_matrix(input int shift_bytes);
    logic [1023:0] matrix;
    logic [31:0]   value;
    matrix = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      value = crc_advance(32'd1 << input_bit, shift_bytes);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        matrix[32 * output_bit + input_bit] = value[output_bit];
      end
    end
    return matrix;
  endfunction

  // A good frame ending after byte n of the word leaves the residue moved
  // over the 32 - n bytes that follow it in the word
  function automatic logic [1023:0] residue_targets();
    logic [1023:0] targets;
    for (int frame_bytes = 0; frame_bytes < 32; frame_bytes++) begin
      targets[32 * frame_bytes +: 32] = crc_advance(CRC_RESIDUE, 32 - frame_bytes);
    end
    return targets;
  endfunction

  function automatic logic [127:0] start_values();
    logic [127:0] values;
    for (int column = 0; column < 4; column++) begin
      values[32 * column +: 32] = crc_advance(32'hFFFFFFFF, 8 * (3 - column));
    end
    return values;
  endfunction

  localparam logic [2047:0] COLUMN_MATRIX_0 = column_matrix(24);
  localparam logic [2047:0] COLUMN_MATRIX_1 = column_matrix(16);
  localparam logic [2047:0] COLUMN_MATRIX_2 = column_matrix(8);
  localparam logic [2047:0] COLUMN_MATRIX_3 = column_matrix(0);
  localparam logic [1023:0] WORD_MATRIX     = state_matrix(32);
  localparam logic [1023:0] RESIDUE_TARGET  = residue_targets();
  localparam logic [127:0]  START_VALUE     = start_values();

  // ==========================================================================
  // PCS input register
  // ==========================================================================

  logic         pin_start;
  logic [255:0] input_data;
  logic [31:0]  input_ctrl;
  logic [1:0]   input_port;
  logic         input_valid;
  logic         input_start;

  always_comb begin
    pin_start = 1'b0;
    for (int column = 0; column < 4; column++) begin
      if (pcs_rx_ctrl[8 * column] && pcs_rx_data[64 * column +: 8] == CHAR_START) begin
        pin_start = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    input_data <= pcs_rx_data;
    input_ctrl <= pcs_rx_ctrl;
    input_port <= pcs_rx_port;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= pcs_rx_valid;
      input_start <= pcs_rx_valid && pin_start;
    end
  end

  // ==========================================================================
  // Frame tracking ahead of the gate
  // ==========================================================================

  logic [3:0] port_live;
  logic       input_live;
  logic [3:0] column_control;
  logic [3:0] column_start;
  logic       word_leaves_open;
  logic [3:0] front_open;
  logic [3:0] front_open_next;
  logic       front_open_any;
  logic       input_relevant;

  assign port_live  = cfg_port_enable & link_up;
  assign input_live = input_valid && port_live[input_port];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_control[column] = |input_ctrl[8 * column +: 8];
      column_start[column]   = input_ctrl[8 * column] && input_data[64 * column +: 8] == CHAR_START;
    end
  end

  // The last column that holds a control character decides
  always_comb begin
    word_leaves_open = front_open[input_port];
    for (int column = 0; column < 4; column++) begin
      if (column_control[column]) begin
        word_leaves_open = column_start[column];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      if (!port_live[port]) begin
        front_open_next[port] = 1'b0;
      end else if (input_live && input_port == 2'(port)) begin
        front_open_next[port] = word_leaves_open;
      end else begin
        front_open_next[port] = front_open[port];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      front_open     <= '0;
      front_open_any <= 1'b0;
    end else begin
      front_open     <= front_open_next;
      front_open_any <= |front_open_next;
    end
  end

  assign input_relevant = input_live && (input_start || front_open[input_port]);

  // ==========================================================================
  // Cut injection for a port that goes down mid-frame
  // ==========================================================================

  logic [3:0] pipe_open;
  logic [3:0] cut_needed;
  logic       cut_inject;
  logic [1:0] cut_port;
  logic       s1_valid;
  logic       s1_cut;
  logic [1:0] s1_port;
  logic       s2_valid;
  logic       s2_cut;
  logic [1:0] s2_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      cut_needed[port] = pipe_open[port] && !port_live[port]
                         && !(s1_valid && s1_cut && s1_port == 2'(port))
                         && !(s2_valid && s2_cut && s2_port == 2'(port));
    end
  end

  always_comb begin
    cut_port = 2'd0;
    for (int port = 3; port >= 0; port--) begin
      if (cut_needed[port]) begin
        cut_port = port[1:0];
      end
    end
  end

  assign cut_inject = !input_relevant && (|cut_needed);

  // ==========================================================================
  // Gate enable
  // ==========================================================================

  logic pipe_busy;

  assign en_rx_pipe = input_start || front_open_any || pipe_busy;

  // ==========================================================================
  // Stage 1: column decode
  // ==========================================================================

  logic [1:0] decode_kind [4];
  logic [2:0] decode_lane [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [7:0] control;
      logic [7:0] terminate;
      logic       found;
      logic       found_terminate;
      control         = input_ctrl[8 * column +: 8];
      found           = 1'b0;
      found_terminate = 1'b0;
      decode_lane[column] = 3'd0;
      for (int lane = 0; lane < 8; lane++) begin
        terminate[lane] = control[lane] && input_data[64 * column + 8 * lane +: 8] == CHAR_TERMINATE;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (control[lane] && !found) begin
          found               = 1'b1;
          found_terminate     = terminate[lane];
          decode_lane[column] = lane[2:0];
        end
      end
      if (column_start[column]) begin
        decode_kind[column] = KIND_START;
      end else if (!found) begin
        decode_kind[column] = KIND_DATA;
      end else if (found_terminate) begin
        decode_kind[column] = KIND_TERM;
      end else begin
        decode_kind[column] = KIND_BAD;
      end
    end
  end

  // A cut word carries no columns, and its stop acts as a start at column 0
  logic [1:0]  capture_kind [4];
  logic [2:0]  capture_stop;
  logic [1:0]  capture_stop_kind;
  logic [31:0] capture_keep;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      capture_kind[column] = input_relevant ? decode_kind[column] : KIND_BAD;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        capture_keep[8 * column + byte_index] = decode_kind[column] != KIND_TERM
                                                || 3'(byte_index) < decode_lane[column];
      end
    end
    capture_stop = 3'd4;
    for (int column = 3; column >= 0; column--) begin
      if (capture_kind[column] != KIND_DATA) begin
        capture_stop = 3'(column);
      end
    end
    if (!input_relevant) begin
      capture_stop_kind = KIND_START;
    end else if (capture_stop == 3'd4) begin
      capture_stop_kind = KIND_DATA;
    end else begin
      capture_stop_kind = capture_kind[capture_stop[1:0]];
    end
  end

  logic [255:0] s1_data;
  logic [1:0]   s1_kind [4];
  logic [2:0]   s1_lane [4];
  logic [31:0]  s1_keep;
  logic [2:0]   s1_first_stop;
  logic [1:0]   s1_stop_kind;
  logic [2:0]   s1_stop_lane;

  always_ff @(posedge clk_rx_pipe) begin
    s1_data       <= input_data;
    s1_port       <= input_relevant ? input_port : cut_port;
    s1_cut        <= !input_relevant;
    s1_keep       <= capture_keep;
    s1_first_stop <= capture_stop;
    s1_stop_kind  <= capture_stop_kind;
    s1_stop_lane  <= decode_lane[capture_stop[1:0]];
    for (int column = 0; column < 4; column++) begin
      s1_kind[column] <= capture_kind[column];
      s1_lane[column] <= decode_lane[column];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= input_relevant || cut_inject;
    end
  end

  // ==========================================================================
  // Stage 2: frame structure and per-segment CRC
  // ==========================================================================

  logic [1:0] word_kind [4];
  logic [2:0] word_lane [4];
  logic [2:0] first_stop;
  logic [1:0] stop_kind;
  logic [2:0] stop_lane;

  assign word_kind  = s1_kind;
  assign word_lane  = s1_lane;
  assign first_stop = s1_first_stop;
  assign stop_kind  = s1_stop_kind;
  assign stop_lane  = s1_stop_lane;

  // Frame open before the word. Column 3 of a full word is held until the
  // port's next word, because only that word shows whether the column ends
  // the frame and how many of its bytes are frame check.
  logic [3:0]           open_release;
  logic [MARK_BITS-1:0] open_mark [4];
  logic                 open_held_end;
  logic [MARK_BITS-1:0] open_held_mark;
  logic                 open_hold;
  logic                 open_ends;
  logic [5:0]           open_bytes;
  logic [3:0]           open_crc_columns;

  always_comb begin
    logic short_end;
    short_end        = stop_kind == KIND_TERM && stop_lane <= 3'd4;
    open_release     = '0;
    open_held_end    = 1'b0;
    open_held_mark   = '0;
    open_hold        = first_stop == 3'd4;
    open_ends        = first_stop != 3'd4;
    open_bytes       = 6'd32;
    open_crc_columns = '0;
    for (int column = 0; column < 4; column++) begin
      open_mark[column] = '0;
      if (column < first_stop && !(column == 3 && open_hold)) begin
        open_release[column] = 1'b1;
      end
      if (column < first_stop) begin
        open_crc_columns[column] = 1'b1;
      end
      if (3'(column + 1) == first_stop && (short_end || stop_kind == KIND_START)) begin
        open_mark[column][MARK_END] = 1'b1;
        if (short_end) begin
          open_mark[column][MARK_EMPTY +: 3] = 3'd4 - stop_lane;
          open_mark[column][MARK_CLASS +: 2] = CLASS_VERDICT;
        end else begin
          open_mark[column][MARK_CLASS +: 2] = CLASS_OTHER;
        end
      end
      if (3'(column) == first_stop && stop_kind == KIND_TERM) begin
        open_crc_columns[column] = 1'b1;
        if (!short_end) begin
          open_release[column]               = 1'b1;
          open_mark[column][MARK_END]        = 1'b1;
          open_mark[column][MARK_EMPTY +: 3] = 3'd4 - stop_lane;
          open_mark[column][MARK_CLASS +: 2] = CLASS_VERDICT;
        end
      end
      if (3'(column) == first_stop && stop_kind == KIND_BAD) begin
        open_release[column]               = 1'b1;
        open_mark[column][MARK_END]        = 1'b1;
        open_mark[column][MARK_CLASS +: 2] = CLASS_OTHER;
      end
    end
    if (first_stop == 3'd0 && (short_end || stop_kind == KIND_START)) begin
      open_held_end               = 1'b1;
      open_held_mark[MARK_END]    = 1'b1;
      open_held_mark[MARK_EMPTY +: 3] = short_end ? 3'd4 - stop_lane : 3'd0;
      open_held_mark[MARK_CLASS +: 2] = short_end ? CLASS_VERDICT : CLASS_OTHER;
    end
    if (stop_kind == KIND_TERM) begin
      open_bytes = {1'b0, first_stop[1:0], stop_lane};
    end
  end

  // Frames that start in the word
  logic [3:0]           new_release;
  logic [MARK_BITS-1:0] new_mark [4];
  logic                 new_open;
  logic [1:0]           new_start_column;
  logic                 new_has_data;
  logic                 new_hold;
  logic [3:0]           new_crc_columns;

  always_comb begin
    logic in_frame;
    logic first;
    in_frame         = 1'b0;
    first            = 1'b0;
    new_release      = '0;
    new_open         = 1'b0;
    new_start_column = 2'd0;
    new_has_data     = 1'b0;
    new_hold         = 1'b0;
    new_crc_columns  = '0;
    for (int column = 0; column < 4; column++) begin
      new_mark[column] = '0;
    end
    for (int column = 0; column < 4; column++) begin
      if (column >= first_stop && !s1_cut) begin
        case (word_kind[column])
          KIND_START: begin
            if (in_frame && column > 0) begin
              if (first) begin
                new_release[column - 1]               = 1'b1;
                new_mark[column - 1][MARK_START]      = 1'b1;
                new_mark[column - 1][MARK_END]        = 1'b1;
                new_mark[column - 1][MARK_EMPTY +: 3] = 3'd7;
                new_mark[column - 1][MARK_CLASS +: 2] = CLASS_OTHER;
              end else begin
                new_mark[column - 1][MARK_END]        = 1'b1;
                new_mark[column - 1][MARK_CLASS +: 2] = CLASS_OTHER;
              end
            end
            in_frame         = 1'b1;
            first            = 1'b1;
            new_start_column = column[1:0];
            new_crc_columns  = '0;
          end
          KIND_DATA: begin
            if (in_frame) begin
              new_crc_columns[column] = 1'b1;
              if (column == 3 && !first) begin
                new_hold = 1'b1;
              end else begin
                new_release[column]             = 1'b1;
                new_mark[column][MARK_START]    = first;
              end
              first = 1'b0;
            end
          end
          KIND_TERM: begin
            if (in_frame) begin
              // A frame of four bytes or fewer has no data left, so its
              // terminate column is sent as one segment with empty 7
              if (word_lane[column] >= 3'd5 || first) begin
                new_release[column]                = 1'b1;
                new_mark[column][MARK_START]       = first;
                new_mark[column][MARK_END]         = 1'b1;
                new_mark[column][MARK_EMPTY +: 3]  = word_lane[column] >= 3'd5 ? 3'd4 - word_lane[column] : 3'd7;
                new_mark[column][MARK_CLASS +: 2]  = CLASS_LENGTH;
              end else if (column > 0) begin
                new_mark[column - 1][MARK_END]        = 1'b1;
                new_mark[column - 1][MARK_EMPTY +: 3] = 3'd4 - word_lane[column];
                new_mark[column - 1][MARK_CLASS +: 2] = CLASS_LENGTH;
              end
            end
            in_frame = 1'b0;
          end
          default: begin
            if (in_frame) begin
              new_release[column]               = 1'b1;
              new_mark[column][MARK_START]      = first;
              new_mark[column][MARK_END]        = 1'b1;
              new_mark[column][MARK_CLASS +: 2] = CLASS_OTHER;
            end
            in_frame = 1'b0;
          end
        endcase
      end
    end
    new_open     = in_frame;
    new_has_data = in_frame && !first;
  end

  // Per-segment CRC, each column moved to the end of the word
  logic [255:0] crc_input;
  logic [31:0]  column_crc [4];
  logic [31:0]  open_sum;
  logic [31:0]  new_sum;

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      crc_input[8 * byte_index +: 8] = s1_data[8 * byte_index +: 8] & {8{s1_keep[byte_index]}};
    end
  end

  // Item count and column ranks for either state of the open frame
  logic [2:0] items_if_open;
  logic [2:0] items_if_closed;
  logic [1:0] rank_if_open [4];
  logic [1:0] rank_if_closed [4];

  always_comb begin
    items_if_open   = '0;
    items_if_closed = '0;
    for (int column = 0; column < 4; column++) begin
      rank_if_open[column]   = items_if_open[1:0];
      rank_if_closed[column] = items_if_closed[1:0];
      items_if_open          = items_if_open + 3'(open_release[column] || new_release[column]);
      items_if_closed        = items_if_closed + 3'(new_release[column]);
    end
  end

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      column_crc[0][output_bit] = ^(crc_input[63:0]    & COLUMN_MATRIX_0[64 * output_bit +: 64]);
      column_crc[1][output_bit] = ^(crc_input[127:64]  & COLUMN_MATRIX_1[64 * output_bit +: 64]);
      column_crc[2][output_bit] = ^(crc_input[191:128] & COLUMN_MATRIX_2[64 * output_bit +: 64]);
      column_crc[3][output_bit] = ^(crc_input[255:192] & COLUMN_MATRIX_3[64 * output_bit +: 64]);
    end
  end

  always_comb begin
    open_sum = '0;
    new_sum  = '0;
    for (int column = 0; column < 4; column++) begin
      if (open_crc_columns[column]) begin
        open_sum = open_sum ^ column_crc[column];
      end
      if (new_crc_columns[column]) begin
        new_sum = new_sum ^ column_crc[column];
      end
    end
  end

  // Tag compares in every column. Bytes 12 and 13 of a frame fall in lanes
  // 4 and 5 of a column, bytes 16 and 17 in lanes 0 and 1.
  logic [3:0] outer_hit;
  logic [3:0] inner_hit;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      outer_hit[column] = s1_data[64 * column + 32 +: 16] == TPID_CUSTOMER
                          || s1_data[64 * column + 32 +: 16] == TPID_SERVICE;
      inner_hit[column] = s1_data[64 * column +: 16] == TPID_CUSTOMER;
    end
  end

  // Stage 2 registers
  logic [255:0]         s2_data;
  logic [3:0]           s2_open_release;
  logic [MARK_BITS-1:0] s2_open_mark [4];
  logic                 s2_open_held_end;
  logic [MARK_BITS-1:0] s2_open_held_mark;
  logic                 s2_open_ends;
  logic [5:0]           s2_open_bytes;
  logic [31:0]          s2_open_sum;
  logic [2:0]           s2_items_if_open;
  logic [2:0]           s2_items_if_closed;
  logic [1:0]           s2_rank_if_open [4];
  logic [1:0]           s2_rank_if_closed [4];
  logic [3:0]           s2_new_release;
  logic [MARK_BITS-1:0] s2_new_mark [4];
  logic                 s2_new_open;
  logic                 s2_new_has_data;
  logic                 s2_new_hold;
  logic [4:0]           s2_new_bytes;
  logic [31:0]          s2_new_crc;
  logic [3:0]           s2_outer_hit;
  logic [3:0]           s2_inner_hit;

  always_ff @(posedge clk_rx_pipe) begin
    s2_data             <= s1_data;
    s2_port             <= s1_port;
    s2_cut              <= s1_cut;
    s2_open_release     <= open_release;
    s2_open_held_end    <= open_held_end;
    s2_open_held_mark   <= open_held_mark;
    s2_open_ends        <= open_ends;
    s2_open_bytes       <= open_bytes;
    s2_open_sum         <= open_sum;
    s2_items_if_open    <= items_if_open;
    s2_items_if_closed  <= items_if_closed;
    s2_rank_if_open     <= rank_if_open;
    s2_rank_if_closed   <= rank_if_closed;
    s2_new_release      <= new_release;
    s2_new_open         <= new_open;
    s2_new_has_data     <= new_has_data;
    s2_new_hold         <= new_hold;
    s2_new_bytes        <= {2'd3 - new_start_column, 3'd0};
    s2_new_crc          <= new_sum ^ START_VALUE[32 * new_start_column +: 32];
    s2_outer_hit        <= outer_hit;
    s2_inner_hit        <= inner_hit;
    for (int column = 0; column < 4; column++) begin
      s2_open_mark[column] <= open_mark[column];
      s2_new_mark[column]  <= new_mark[column];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // ==========================================================================
  // Stage 3: per-port frame state, CRC combine and item list
  // ==========================================================================

  logic [3:0]  hold_valid;
  logic [3:0]  has_data;
  logic [31:0] crc_state  [4];
  logic [13:0] byte_count [4];
  logic [63:0] hold_data  [4];
  logic [3:0]  outer_tag;
  logic [3:0]  inner_tag;

  logic        state_open;
  logic        state_hold;
  logic        state_has_data;
  logic [31:0] state_crc;
  logic [13:0] state_count;
  logic [31:0] shifted_crc;
  logic        crc_match;
  logic [13:0] frame_length;

  assign state_open     = pipe_open[s2_port];
  assign state_hold     = hold_valid[s2_port];
  assign state_has_data = has_data[s2_port];
  assign state_crc      = crc_state[s2_port];
  assign state_count    = byte_count[s2_port];

  // Tags of the frame in flight. The start word loads them by its start
  // column, which s2_new_bytes gives, and only the frame's second word, whose
  // byte count is 0, 8 or 16, may set them, at the columns of that start.
  logic state_outer;
  logic state_inner;
  logic second_word;
  logic new_outer;
  logic new_inner;
  logic open_outer;
  logic open_inner;

  assign state_outer = outer_tag[s2_port];
  assign state_inner = inner_tag[s2_port];
  assign second_word = state_count[13:5] == 9'd0;

  assign new_outer = (s2_new_bytes == 5'd24 && s2_outer_hit[2]) || (s2_new_bytes == 5'd16 && s2_outer_hit[3]);
  assign new_inner = s2_new_bytes == 5'd24 && s2_inner_hit[3];

  assign open_outer = second_word && ((state_count[4:3] == 2'd0 && s2_outer_hit[1])
                                      || (state_count[4:3] == 2'd1 && s2_outer_hit[0]));
  assign open_inner = second_word && ((state_count[4:3] == 2'd0 && s2_inner_hit[2])
                                      || (state_count[4:3] == 2'd1 && s2_inner_hit[1])
                                      || (state_count[4:3] == 2'd2 && s2_inner_hit[0]));

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      shifted_crc[output_bit] = ^(state_crc & WORD_MATRIX[32 * output_bit +: 32]);
    end
  end

  assign crc_match    = (shifted_crc ^ s2_open_sum) == RESIDUE_TARGET[32 * s2_open_bytes[4:0] +: 32];
  assign frame_length = state_count + {8'd0, s2_open_bytes};

  // Held slot, which is the held column of the open frame or an added
  // one-byte end segment when no column is left to carry the end. A frame
  // with no data after its start column gets that segment with start too.
  logic                 held_slot;
  logic                 held_added;
  logic [MARK_BITS-1:0] held_mark;

  always_comb begin
    held_slot  = 1'b0;
    held_added = 1'b0;
    held_mark  = '0;
    if (state_open && state_hold) begin
      held_slot = 1'b1;
      if (s2_open_held_end) begin
        held_mark = s2_open_held_mark;
      end
    end else if (state_open && s2_open_held_end) begin
      held_slot                   = 1'b1;
      held_added                  = 1'b1;
      held_mark                   = s2_open_held_mark;
      held_mark[MARK_START]       = !state_has_data;
      held_mark[MARK_EMPTY +: 3]  = 3'd7;
    end
  end

  // Released columns and their markers
  logic [3:0]           release_column;
  logic [MARK_BITS-1:0] column_mark [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      release_column[column] = (state_open && s2_open_release[column]) || s2_new_release[column];
      column_mark[column]    = s2_new_mark[column];
      if (state_open && s2_open_release[column]) begin
        column_mark[column] = s2_open_mark[column];
      end
    end
    if (state_open && !state_has_data && !state_hold) begin
      column_mark[0][MARK_START] = 1'b1;
    end
  end

  // Item list with the held slot first
  logic [63:0]          item_data [5];
  logic [MARK_BITS-1:0] item_mark [5];
  logic [2:0]           item_count;

  // Column ranks come from stage 2 so that only the open state and the
  // held slot remain on this path
  logic [2:0] column_position [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_position[column] = {1'b0, state_open ? s2_rank_if_open[column] : s2_rank_if_closed[column]}
                                + 3'(held_slot);
    end
  end

  always_comb begin
    for (int item = 0; item < 5; item++) begin
      item_data[item] = '0;
      item_mark[item] = '0;
      if (item == 0 && held_slot) begin
        item_data[item] = held_added ? 64'd0 : hold_data[s2_port];
        item_mark[item] = held_mark;
      end
      for (int column = 0; column < 4; column++) begin
        if (release_column[column] && column_position[column] == 3'(item)) begin
          item_data[item] = s2_data[64 * column +: 64];
          item_mark[item] = column_mark[column];
        end
      end
    end
  end

  assign item_count = (state_open ? s2_items_if_open : s2_items_if_closed) + 3'(held_slot);

  // Port state update
  logic        next_open;
  logic        next_hold;
  logic        next_has_data;
  logic [31:0] next_crc;
  logic [13:0] next_count;
  logic        next_outer;
  logic        next_inner;
  logic        write_hold;

  always_comb begin
    next_open     = state_open;
    next_hold     = state_hold;
    next_has_data = state_has_data;
    next_crc      = state_crc;
    next_count    = state_count;
    next_outer    = state_outer;
    next_inner    = state_inner;
    write_hold    = 1'b0;
    if (state_open && !s2_open_ends) begin
      next_hold     = 1'b1;
      next_has_data = 1'b1;
      next_crc      = shifted_crc ^ s2_open_sum;
      next_count    = &state_count[13:5] ? state_count : state_count + 14'd32;
      next_outer    = state_outer || open_outer;
      next_inner    = state_inner || open_inner;
      write_hold    = 1'b1;
    end else begin
      next_open     = s2_new_open;
      next_hold     = s2_new_hold;
      next_has_data = s2_new_has_data;
      next_crc      = s2_new_crc;
      next_count    = {9'd0, s2_new_bytes};
      next_outer    = new_outer;
      next_inner    = new_inner;
      write_hold    = s2_new_hold;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      pipe_open  <= '0;
      hold_valid <= '0;
      has_data   <= '0;
    end else if (s2_valid) begin
      pipe_open[s2_port]  <= next_open;
      hold_valid[s2_port] <= next_hold;
      has_data[s2_port]   <= next_has_data;
    end
  end

  always_ff @(posedge clk_rx_pipe) begin
    if (s2_valid) begin
      crc_state[s2_port]  <= next_crc;
      byte_count[s2_port] <= next_count;
      outer_tag[s2_port]  <= next_outer;
      inner_tag[s2_port]  <= next_inner;
      if (write_hold) begin
        hold_data[s2_port] <= s2_data[255:192];
      end
    end
  end

  // Stage 3 registers
  logic                 s3_valid;
  logic [1:0]           s3_port;
  logic [63:0]          s3_item_data [5];
  logic [MARK_BITS-1:0] s3_item_mark [5];
  logic [2:0]           s3_item_count;
  logic [4:0]           s3_item_more;
  logic                 s3_crc_match;
  logic [13:0]          s3_length;
  logic [13:0]          s3_limit;

  // The limit takes the tags stored before the word, which belong to the
  // frame that the word ends
  always_ff @(posedge clk_rx_pipe) begin
    s3_port             <= s2_port;
    s3_crc_match        <= crc_match;
    s3_length           <= frame_length;
    s3_limit            <= cfg_max_frame + {10'd0, state_outer && state_inner, state_outer && !state_inner, 2'd0};
    for (int item = 0; item < 5; item++) begin
      s3_item_data[item] <= item_data[item];
      s3_item_mark[item] <= item_mark[item];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      s3_valid      <= 1'b0;
      s3_item_count <= 3'd0;
      s3_item_more  <= '0;
    end else begin
      s3_valid      <= s2_valid;
      s3_item_count <= s2_valid ? item_count : 3'd0;
      for (int count = 0; count < 5; count++) begin
        s3_item_more[count] <= s2_valid && item_count > 3'(count);
      end
    end
  end

  // ==========================================================================
  // Stage 4: frame verdict, alignment window and packing crossbar
  // ==========================================================================

  logic runt;
  logic oversize;
  logic verdict_bad;

  assign runt        = s3_length < 14'd64;
  assign oversize    = s3_length > s3_limit;
  assign verdict_bad = runt || oversize || !s3_crc_match;

  // Items with their final error bit and counter
  logic [ENTRY_BITS-1:0] item_entry [5];

  always_comb begin
    for (int item = 0; item < 5; item++) begin
      logic [1:0] frame_class;
      logic       error;
      logic [1:0] count_kind;
      frame_class = s3_item_mark[item][MARK_CLASS +: 2];
      error       = frame_class == CLASS_OTHER || frame_class == CLASS_LENGTH
                    || (frame_class == CLASS_VERDICT && verdict_bad);
      if (frame_class == CLASS_OTHER) begin
        count_kind = COUNT_OTHER;
      end else if (frame_class == CLASS_LENGTH || (frame_class == CLASS_VERDICT && (runt || oversize))) begin
        count_kind = COUNT_LENGTH;
      end else if (frame_class == CLASS_VERDICT && !s3_crc_match) begin
        count_kind = COUNT_FCS;
      end else begin
        count_kind = COUNT_FRAME;
      end
      item_entry[item] = {count_kind, error, s3_item_mark[item][MARK_EMPTY +: 3], s3_item_mark[item][MARK_END],
                          s3_item_mark[item][MARK_START], s3_item_data[item]};
    end
  end

  // Window storage and occupancy. The fill of each window is kept as a
  // thermometer code next to its count, so the crossbar selects decode in
  // one gate.
  localparam int COUNT_BITS = $clog2(WINDOW + 1);

  logic [ENTRY_BITS-1:0] window [4][WINDOW];
  logic [COUNT_BITS-1:0] window_count [4];
  logic [WINDOW-1:0]     window_fill [4];
  logic [3:0]            window_waiting;

  // A cycle without a word writes a waiting window
  logic [1:0] free_port;
  logic [1:0] pack_port;
  logic       pack_active;

  always_comb begin
    free_port = 2'd0;
    for (int port = 3; port >= 0; port--) begin
      if (window_waiting[port]) begin
        free_port = port[1:0];
      end
    end
  end

  assign pack_port   = s3_valid ? s3_port : free_port;
  assign pack_active = s3_valid || (|window_waiting);

  // Window entries first, then the items of the word
  logic [COUNT_BITS-1:0] queued;
  logic [WINDOW:0]       queued_fill;
  logic [WINDOW:0]       queued_is;
  logic [4:0]            arriving_more;
  logic [COUNT_BITS+2:0] total;
  logic [COUNT_BITS+2:0] remaining;
  logic [MERGED-1:0]     total_more;
  logic [ENTRY_BITS-1:0] merged [MERGED];

  assign queued        = window_count[pack_port];
  assign queued_fill   = {1'b0, window_fill[pack_port]};
  assign arriving_more = s3_valid ? s3_item_more : 5'd0;
  assign total         = (COUNT_BITS + 3)'(queued) + (COUNT_BITS + 3)'(s3_valid ? s3_item_count : 3'd0);
  assign remaining     = total > (COUNT_BITS + 3)'(4) ? total - (COUNT_BITS + 3)'(4) : '0;

  always_comb begin
    queued_is[0] = !queued_fill[0];
    for (int count = 1; count <= WINDOW; count++) begin
      queued_is[count] = queued_fill[count - 1] && !queued_fill[count];
    end
  end

  // total_more[index] is set when the merged list reaches past index
  always_comb begin
    for (int index = 0; index < MERGED; index++) begin
      total_more[index] = index < WINDOW ? queued_fill[index < WINDOW ? index : 0] : 1'b0;
      for (int count = 0; count <= WINDOW; count++) begin
        if (index - count >= 0 && index - count < 5) begin
          total_more[index] = total_more[index] || (queued_is[count] && arriving_more[index - count]);
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < MERGED; index++) begin
      merged[index] = '0;
      if (index < WINDOW && queued_fill[index < WINDOW ? index : 0]) begin
        merged[index] = window[pack_port][index < WINDOW ? index : 0];
      end else begin
        for (int item = 0; item < 5; item++) begin
          if (index - item >= 0 && index - item <= WINDOW && queued_is[index - item >= 0 ? index - item : 0]) begin
            merged[index] = item_entry[item];
          end
        end
      end
    end
  end

  // Entries past the new count are written too, which keeps the enable
  // short. The count alone marks which entries hold segments.
  always_ff @(posedge clk_rx_pipe) begin
    if (pack_active && total_more[4]) begin
      for (int entry = 0; entry < WINDOW; entry++) begin
        window[pack_port][entry] <= merged[entry + 4];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      for (int port = 0; port < 4; port++) begin
        window_count[port] <= '0;
        window_fill[port]  <= '0;
      end
      window_waiting <= '0;
    end else if (pack_active) begin
      window_count[pack_port]   <= remaining[COUNT_BITS-1:0];
      window_fill[pack_port]    <= total_more[MERGED-1:4];
      window_waiting[pack_port] <= total_more[4];
    end
  end

  // Row register
  logic [27:0] pack_marker;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      pack_marker[7 * slot + SEG_VALID]      = total_more[slot];
      pack_marker[7 * slot + SEG_START]      = merged[slot][64];
      pack_marker[7 * slot + SEG_END]        = merged[slot][65];
      pack_marker[7 * slot + SEG_EMPTY +: 3] = merged[slot][68:66];
      pack_marker[7 * slot + SEG_ERROR]      = merged[slot][69];
    end
  end

  // The row loads without an enable, because the FIFO reads it only with
  // row_valid
  always_ff @(posedge clk_rx_pipe) begin
    row_port   <= pack_port;
    row_marker <= pack_marker;
    row_fifth  <= queued_fill[0];
    for (int slot = 0; slot < 4; slot++) begin
      row_data[64 * slot +: 64] <= merged[slot][63:0];
      row_kind[2 * slot +: 2]   <= merged[slot][71:70];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= pack_active && total_more[0];
    end
  end

  // ==========================================================================
  // Discards, occupancy and gate activity
  // ==========================================================================

  logic [3:0] word_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      word_port[port] = input_valid && input_port == 2'(port);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      discard_start <= '0;
    end else begin
      discard_start <= word_port & ~port_live & {4{input_start}};
    end
  end

  logic [3:0] stage_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      stage_port[port] = (s1_valid && s1_port == 2'(port)) || (s2_valid && s2_port == 2'(port))
                         || (s3_valid && s3_port == 2'(port)) || (row_valid && row_port == 2'(port));
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_west) begin
      port_busy <= '0;
      pipe_busy <= 1'b0;
    end else begin
      port_busy <= front_open | pipe_open | window_waiting | stage_port;
      pipe_busy <= input_relevant || cut_inject || s1_valid || s2_valid
                   || (|pipe_open) || (|window_waiting) || (s3_valid && s3_item_count != 3'd0);
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every load of a gated register in the region needs the gate open
  always_ff @(posedge clk_core) begin
    if (!core_reset_rx_west && (input_relevant || cut_inject || s1_valid || s2_valid || pack_active)) begin
      gate_rx_pipe_open: assert (en_rx_pipe)
        else $error("rx pipeline gate closed at a register load");
    end
    if (!core_reset_rx_west && pack_active) begin
      window_bounded: assert (remaining <= (COUNT_BITS + 3)'(WINDOW))
        else $error("rx alignment window overflow");
    end

    // The receive FIFO counts a fifth segment as the only end of its word
    if (!core_reset_rx_west && pack_active && total_more[4]) begin
      fifth_only_end: assert (merged[4][65] && !queued_fill[0] && !merged[0][65] && !merged[1][65]
                              && !merged[2][65] && !merged[3][65])
        else $error("rx fifth segment shares its word with another end");
    end
  end

endmodule
