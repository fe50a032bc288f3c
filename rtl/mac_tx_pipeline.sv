// ============================================================================
// mac_tx_pipeline.sv
// Transmit calendar, alignment, frame check and PCS output
// ============================================================================

module mac_tx_pipeline
  import mac_pkg::*;
#(
  parameter int ALIGN_SEGMENTS = 8
) (
  input  logic          clk_core,
  input  logic          clk_tx_pipe,
  input  logic          clk_tx_mark,
  input  logic          core_reset_tx_west,

  input  logic [3:0]    cfg_port_enable,
  input  logic [3:0]    cfg_xgmii_gap,
  input  logic [47:0]   cfg_calendar,

  input  logic [3:0]    marker_available,
  input  logic [3:0]    frame_final,
  input  logic [11:0]   frame_ready_events,
  output logic          marker_read_valid,
  output logic [1:0]    marker_read_port,
  input  logic          marker_row_valid,
  input  logic [1:0]    marker_row_port,
  input  logic [26:0]   marker_row,
  output logic          data_read_valid,
  output logic [1:0]    data_read_port,
  input  logic [255:0]  data_row,
  output logic [1:0]    release_port,
  output logic [2:0]    release_rows,

  input  logic [3:0]    pcs_tx_ready,
  output logic [255:0]  pcs_tx_data,
  output logic [31:0]   pcs_tx_ctrl,
  output logic [1:0]    pcs_tx_port,
  output logic          pcs_tx_valid,

  output logic [3:0]    tx_count_frame,
  output logic [3:0]    tx_count_error,
  output logic          en_tx_pipe,
  output logic          en_tx_mark
);

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================

  localparam int WINDOW       = ALIGN_SEGMENTS;
  localparam int MARKER_ROWS  = 8;
  localparam int MARKER_DEPTH = 4 * MARKER_ROWS;
  localparam int WINDOW_SOURCES = 9;
  localparam int COLUMN_SOURCES = 4 * PORTS + 4;

  localparam logic [2:0] COL_IDLE      = 3'd0;
  localparam logic [2:0] COL_START     = 3'd1;
  localparam logic [2:0] COL_DATA      = 3'd2;
  localparam logic [2:0] COL_END       = 3'd3;
  localparam logic [2:0] COL_TERMINATE = 3'd4;
  localparam logic [2:0] COL_ERROR     = 3'd5;

  // Marker queue entry fields
  localparam int MARK_START = 0;
  localparam int MARK_END   = 1;
  localparam int MARK_EMPTY = 2;
  localparam int MARK_ERROR = 5;
  localparam int MARK_LAST  = 6;

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  typedef struct packed {
    logic [3:0][2:0] col_type;
    logic [3:0][1:0] col_source;
    logic [2:0]      consumed;
    logic [1:0]      end_column;
    logic [3:0]      end_bytes;
    logic            end_error;
    logic            end_valid;
    logic [1:0]      end_start;
    logic [3:0]      end_mask;
    logic            open_valid;
    logic [1:0]      open_start;
    logic [3:0]      open_mask;
    logic            frame_good;
    logic            frame_bad;
    logic            next_open;
    logic            next_start_pending;
    logic [1:0]      next_tail;
    logic            next_tail_first;
    logic [2:0]      next_deficit;
  } plan_t;

  typedef struct packed {
    logic            valid;
    logic            active;
    logic [1:0]      port;
    logic [3:0][2:0] col_type;
    logic [3:0][1:0] col_source;
    logic [1:0]      end_column;
    logic [3:0]      end_bytes;
    logic            end_error;
    logic            end_valid;
    logic [1:0]      end_start;
    logic [3:0]      end_mask;
    logic            open_valid;
    logic [1:0]      open_start;
    logic [3:0]      open_mask;
  } word_t;

  typedef struct packed {
    logic [2:0] consumed;
    logic [3:0] word_count;
    logic       read_valid;
    logic [1:0] read_port;
    logic [2:0] read_size;
    logic [3:0] read_count;
  } window_t;

  // ==========================================================================
  // CRC helpers
  // ==========================================================================

  // Zero bytes through the register, a fixed XOR matrix
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input int byte_count);
    logic [31:0] value;
    value = state;
    for (int index = 0; index < byte_count; index++) begin
      value = crc32_byte(value, 8'd0);
    end
    return value;
  endfunction

  // Undo zero bytes: the inverse of crc_advance
  function automatic logic [31:0] crc_retreat(input logic [31:0] state, input int byte_count);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int index = 0; index < 8 * byte_count; index++) begin
      feedback = value[31];
      value    = value ^ (feedback ? CRC_POLY_REFLECTED : 32'd0);
      value    = {value[30:0], feedback};
    end
    return value;
  endfunction

  // The maps below are linear, so each is built once as a constant matrix
  // and applied as one balanced XOR tree per bit. Unrolling the register
  // steps instead leaves serial XOR chains in the netlist.
  typedef logic [31:0][63:0] term_matrix_t;
  typedef logic [31:0][31:0] state_matrix_t;

  function automatic term_matrix_t term_matrix(input int column);
    term_matrix_t matrix;
    logic [31:0]  image;
    for (int source = 0; source < 64; source++) begin
      image = crc_advance(crc32_bytes(32'd0, 64'd1 << source, 8), 8 * (3 - column));
      for (int row = 0; row < 32; row++) begin
        matrix[row][source] = image[row];
      end
    end
    return matrix;
  endfunction

  function automatic state_matrix_t state_matrix(input int byte_count);
    state_matrix_t matrix;
    logic [31:0]   image;
    for (int source = 0; source < 32; source++) begin
      if (byte_count >= 0) begin
        image = crc_advance(32'd1 << source, byte_count);
      end else begin
        image = crc_retreat(32'd1 << source, -byte_count);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][source] = image[row];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] apply_term(input term_matrix_t matrix, input logic [63:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(value & matrix[row]);
    end
    return result;
  endfunction

  function automatic logic [31:0] apply_state(input state_matrix_t matrix, input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(value & matrix[row]);
    end
    return result;
  endfunction

  localparam term_matrix_t  TERM_COLUMN_0 = term_matrix(0);
  localparam term_matrix_t  TERM_COLUMN_1 = term_matrix(1);
  localparam term_matrix_t  TERM_COLUMN_2 = term_matrix(2);
  localparam term_matrix_t  TERM_COLUMN_3 = term_matrix(3);
  localparam state_matrix_t ADVANCE_WORD  = state_matrix(32);
  localparam state_matrix_t RETREAT_1     = state_matrix(-1);
  localparam state_matrix_t RETREAT_2     = state_matrix(-2);
  localparam state_matrix_t RETREAT_4     = state_matrix(-4);
  localparam state_matrix_t RETREAT_8     = state_matrix(-8);
  localparam state_matrix_t RETREAT_16    = state_matrix(-16);

  // ==========================================================================
  // Word plan
  // ==========================================================================

  // One start and one end per word at most. Several frames per word are only
  // lost for frames of one or two segments, which then start a word later.
  function automatic plan_t plan_word(
    input logic            frame_open,
    input logic            start_pending,
    input logic [1:0]      tail,
    input logic            tail_first,
    input logic [2:0]      deficit,
    input logic [3:0]      seg_start,
    input logic [3:0]      seg_end,
    input logic [3:0][2:0] seg_empty,
    input logic [3:0]      seg_error,
    input logic [3:0]      seg_available,
    input logic [3:0]      seg_queued,
    input logic            start_ready,
    input logic            start_ready_next,
    input logic            segments_final
  );
    plan_t      plan;
    int         stop;
    int         end_column;
    int         end_bytes;
    int         first_free;
    int         tail_count;
    int         next_index;
    int         start_column;
    int         data_count;
    int         error_column;
    logic [3:0] total;
    logic       stop_here;
    logic [1:0] stop_index;
    logic [1:0] next_segment;

    plan = '0;
    stop_index = '0;
    next_segment = '0;
    plan.next_open          = frame_open;
    plan.next_deficit       = deficit;
    plan.next_start_pending = 1'b0;

    if (frame_open) begin

      // Frame continues from the previous word
      stop = 4;
      for (int index = 3; index >= 0; index--) begin
        stop_here = !seg_available[index] || seg_end[index] || (seg_error[index] && !seg_end[index]) ||
                    (seg_start[index] && !(index == 0 && start_pending));
        if (stop_here) begin
          stop = index;
        end
      end
      // Segment index of the stop, used only where stop is below 4
      stop_index = stop[1:0];

      for (int column = 0; column < 4; column++) begin
        if (column < stop) begin
          plan.col_type[column]   = COL_DATA;
          plan.col_source[column] = 2'(column);
        end
      end

      if (stop == 4) begin
        plan.consumed   = 3'd4;
        plan.open_valid = 1'b1;
        plan.open_mask  = 4'hF;
      end else if (seg_available[stop_index] && seg_end[stop_index] &&
                   !(seg_start[stop_index] && !(stop == 0 && start_pending))) begin

        // Regular end of frame
        end_column = stop;
        end_bytes  = 8 - int'(seg_empty[stop_index]);
        plan.col_type[end_column]   = COL_END;
        plan.col_source[end_column] = 2'(end_column);
        plan.end_column   = 2'(end_column);
        plan.end_bytes    = 4'(end_bytes);
        plan.end_error    = seg_error[stop_index];
        plan.end_valid    = 1'b1;
        for (int column = 0; column < 4; column++) begin
          plan.end_mask[column] = (column <= end_column);
        end
        plan.frame_good = !seg_error[stop_index];
        plan.frame_bad  = seg_error[stop_index];
        plan.consumed   = 3'(end_column + 1);

        total      = {1'b0, deficit} + 4'(end_bytes);
        tail_count = total[3] ? 2 : 1;
        plan.next_deficit = total[2:0];
        for (int column = 0; column < 4; column++) begin
          if (column > end_column && column <= end_column + tail_count) begin
            plan.col_type[column] = (column == end_column + 1 && end_bytes >= 4) ?
                                    COL_TERMINATE : COL_IDLE;
          end
        end
        plan.next_open       = 1'b0;
        plan.next_tail       = 2'((end_column + tail_count > 3) ? end_column + tail_count - 3 : 0);
        plan.next_tail_first = (end_bytes >= 4) && (end_column == 3);

        // Next frame in the same word
        // The segment after the end column, which is the stop, below 4 here
        first_free   = end_column + tail_count + 1;
        next_segment = (stop_index == 2'd3) ? 2'd3 : stop_index + 2'd1;
        next_index   = int'(next_segment);
        if (first_free <= 3) begin
          start_column = first_free;
          data_count   = 3 - start_column;
          // A start in column 3 carries no data of its own, so its marker
          // is enough. Its data row may still be unread at a small depth.
          if (start_ready_next && seg_start[next_segment] &&
              (data_count == 0 ? seg_queued[next_segment] : seg_available[next_segment]) &&
              (data_count == 0 || !seg_end[next_segment])) begin
            plan.col_type[start_column] = COL_START;
            if (data_count == 1) begin
              plan.col_type[3]   = COL_DATA;
              plan.col_source[3] = 2'(next_index);
            end
            plan.consumed           = 3'(next_index + data_count);
            plan.next_open          = 1'b1;
            plan.next_start_pending = (data_count == 0);
            plan.open_valid         = 1'b1;
            plan.open_start         = 2'(start_column);
            for (int column = 0; column < 4; column++) begin
              plan.open_mask[column] = (column > start_column);
            end
          end else begin
            plan.next_deficit = 3'd0;
          end
        end

      end else begin

        // Underrun, or a new start or a dropped segment cuts the frame
        plan.col_type[stop_index] = COL_ERROR;
        plan.frame_bad      = 1'b1;
        plan.consumed       = 3'(stop);
        plan.next_open      = 1'b0;
        tail_count          = (deficit >= 3'd3) ? 1 : 0;
        plan.next_deficit   = (deficit >= 3'd3) ? deficit - 3'd3 : deficit + 3'd5;
        plan.next_tail      = 2'((stop + tail_count > 3) ? stop + tail_count - 3 : 0);
        if (stop + tail_count + 1 <= 3) begin
          plan.next_deficit = 3'd0;
        end
      end

    end else begin

      // Gap: owed tail columns first
      for (int column = 0; column < 4; column++) begin
        if (column < int'(tail)) begin
          plan.col_type[column] = (column == 0 && tail_first) ? COL_TERMINATE : COL_IDLE;
        end
      end
      start_column = int'(tail);
      data_count   = 3 - start_column;

      if (seg_available[0] && !seg_start[0]) begin

        // Segments outside a frame are dropped
        stop = 4;
        for (int index = 3; index >= 0; index--) begin
          if (!seg_available[index] || seg_start[index]) begin
            stop = index;
          end
        end
        plan.consumed     = 3'(stop);
        plan.next_deficit = 3'd0;

      end else if (seg_available[0] && start_ready) begin

        stop = data_count;
        for (int index = 2; index >= 0; index--) begin
          if (index < data_count) begin
            stop_here = !seg_available[index] || seg_end[index] ||
                        (seg_error[index] && !seg_end[index]) || (index > 0 && seg_start[index]);
            if (stop_here) begin
              stop = index;
            end
          end
        end
        // Segment index of the stop, which is at most data_count, so 3
        stop_index = stop[1:0];

        if (stop == data_count) begin

          // Frame starts and continues into the next word
          plan.col_type[start_column] = COL_START;
          for (int column = 0; column < 4; column++) begin
            if (column > start_column) begin
              plan.col_type[column]   = COL_DATA;
              plan.col_source[column] = 2'(column - start_column - 1);
            end
          end
          plan.consumed      = 3'(data_count);
          plan.next_open     = 1'b1;
          plan.open_valid    = 1'b1;
          plan.open_start    = 2'(start_column);
          for (int column = 0; column < 4; column++) begin
            plan.open_mask[column] = (column > start_column);
          end

        end else if (tail_first) begin

          // Column 0 already holds the previous frame's /T/, so a frame that
          // would also end here starts in column 0 of the next word
          plan.next_deficit = 3'd0;

        end else if (seg_available[stop_index] && seg_end[stop_index] &&
                     !(stop > 0 && seg_start[stop_index])) begin

          // Frame starts and ends in this word
          end_column = start_column + 1 + stop;
          end_bytes  = 8 - int'(seg_empty[stop_index]);
          plan.col_type[start_column] = COL_START;
          for (int column = 0; column < 4; column++) begin
            if (column > start_column && column < end_column) begin
              plan.col_type[column]   = COL_DATA;
              plan.col_source[column] = 2'(column - start_column - 1);
            end
          end
          plan.col_type[end_column]   = COL_END;
          plan.col_source[end_column] = 2'(stop);
          plan.end_column = 2'(end_column);
          plan.end_bytes  = 4'(end_bytes);
          plan.end_error  = seg_error[stop_index];
          plan.end_valid  = 1'b1;
          plan.end_start  = 2'(start_column);
          for (int column = 0; column < 4; column++) begin
            plan.end_mask[column] = (column > start_column) && (column <= end_column);
          end
          plan.frame_good = !seg_error[stop_index];
          plan.frame_bad  = seg_error[stop_index];
          plan.consumed   = 3'(stop + 1);

          total      = {1'b0, deficit} + 4'(end_bytes);
          tail_count = total[3] ? 2 : 1;
          plan.next_deficit = total[2:0];
          for (int column = 0; column < 4; column++) begin
            if (column > end_column && column <= end_column + tail_count) begin
              plan.col_type[column] = (column == end_column + 1 && end_bytes >= 4) ?
                                      COL_TERMINATE : COL_IDLE;
            end
          end
          plan.next_tail       = 2'((end_column + tail_count > 3) ? end_column + tail_count - 3 : 0);
          plan.next_tail_first = (end_bytes >= 4) && (end_column == 3);
          if (end_column + tail_count + 1 <= 3) begin
            plan.next_deficit = 3'd0;
          end

        end else if (!seg_available[stop_index] && !(segments_final && !seg_queued[stop_index])) begin

          // Start waits until its first word is complete, unless no more of
          // the frame can arrive
          plan.next_deficit = 3'd0;

        end else begin

          // Frame cut by a new start or a drop within this word, or ended
          // with less than a word stored, sent as an underrun
          error_column = start_column + 1 + stop;
          plan.col_type[start_column] = COL_START;
          for (int column = 0; column < 4; column++) begin
            if (column > start_column && column < error_column) begin
              plan.col_type[column]   = COL_DATA;
              plan.col_source[column] = 2'(column - start_column - 1);
            end else if (column == error_column) begin
              plan.col_type[column] = COL_ERROR;
            end
          end
          plan.frame_bad    = 1'b1;
          plan.consumed     = 3'(stop);
          tail_count        = (deficit >= 3'd3) ? 1 : 0;
          plan.next_deficit = (deficit >= 3'd3) ? deficit - 3'd3 : deficit + 3'd5;
          plan.next_tail    = 2'((error_column + tail_count > 3) ? error_column + tail_count - 3 : 0);
          if (error_column + tail_count + 1 <= 3) begin
            plan.next_deficit = 3'd0;
          end
        end

      end else begin
        plan.next_deficit = 3'd0;
      end
    end

    return plan;
  endfunction

  // ==========================================================================
  // Input register and calendar
  // ==========================================================================

  logic [3:0] ready_sampled;
  logic [3:0] slot;

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_west) begin
      ready_sampled <= '0;
      slot          <= '0;
    end else begin
      ready_sampled <= pcs_tx_ready;
      slot          <= slot + 4'd1;
    end
  end

  logic [2:0] slot_entry;
  logic [1:0] word_port;
  logic       word_allowed;

  assign slot_entry   = cfg_calendar[3*slot +: 3];
  assign word_port    = slot_entry[1:0];
  assign word_allowed = slot_entry[2] && cfg_port_enable[word_port] && ready_sampled[word_port];

  // ==========================================================================
  // Per-port marker queues and frame state
  // ==========================================================================

  logic [6:0]  marker_entry  [PORTS][MARKER_DEPTH];
  logic [5:0]  marker_count  [PORTS];
  logic [2:0]  unread_size   [PORTS][MARKER_ROWS];
  logic [3:0]  unread_rows   [PORTS];
  logic [3:0]  window_count  [PORTS];
  logic [3:0]  row_credit    [PORTS];
  logic [7:0]  frames_ready  [PORTS];
  logic        frame_waiting [PORTS];
  logic        frame_open    [PORTS];
  logic        start_pending [PORTS];
  logic [1:0]  tail_columns  [PORTS];
  logic        tail_first    [PORTS];
  logic        tail_bad      [PORTS];
  logic [2:0]  deficit       [PORTS];
  plan_t       plan          [PORTS];
  logic [2:0]  rows_sent     [PORTS];

  logic [PORTS-1:0] markers_held;
  logic [PORTS-1:0] marker_request;
  logic [PORTS-1:0] prefetch_request;
  logic [1:0]       marker_turn;
  logic [1:0]       prefetch_turn;
  logic [1:0]       marker_winner;
  logic [1:0]       prefetch_winner;
  logic             demand_read;

  // Round-robin choice starting at the turn
  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] turn);
    logic [1:0] winner;
    logic [1:0] candidate;
    winner = turn;
    for (int offset = 3; offset >= 0; offset--) begin
      // Unsigned two-bit sum, so the index wraps within the four ports. A
      // size cast of a signed int stays signed and gave indexes -1 and -2.
      candidate = turn + offset[1:0];
      if (request[candidate]) begin
        winner = candidate;
      end
    end
    return winner;
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_port

    logic [3:0]      segment_start;
    logic [3:0]      segment_end;
    logic [3:0][2:0] segment_empty;
    logic [3:0]      segment_error;
    logic [3:0]      segment_available;
    logic [3:0]      segment_queued;
    logic [4:0]      usable;
    logic            commit;
    logic [2:0]      taken;
    logic            read_here;
    logic            arrive_here;
    logic [2:0]      arrive_size;
    logic [2:0]      rows_done;
    logic            start_ready;
    logic            start_ready_next;
    logic            started;
    logic [2:0]      ready_events;
    logic            grant_here;
    logic            window_room;
    logic [2:0]      deficit_kept;
    logic [2:0]      deficit_next;

    // Queue head and usable segments
    always_comb begin
      for (int index = 0; index < 4; index++) begin
        segment_start[index] = marker_entry[port][index][MARK_START];
        segment_end[index]   = marker_entry[port][index][MARK_END];
        segment_empty[index] = marker_entry[port][index][MARK_EMPTY +: 3];
        segment_error[index] = marker_entry[port][index][MARK_ERROR];
      end
      usable = {1'b0, window_count[port]} +
               ((unread_rows[port] != 4'd0) ? {2'b00, unread_size[port][0]} : 5'd0);
      for (int index = 0; index < 4; index++) begin
        segment_available[index] = (usable > 5'(index));
        segment_queued[index]    = (marker_count[port] > 6'(index));
      end
    end

    // The FIFO reports each frame once it may start. The port's next frame
    // to start, at the queue head or after the frame that ends in this word,
    // is the oldest of those not yet started.
    assign start_ready      = frame_waiting[port];
    assign start_ready_next = frame_waiting[port];

    assign plan[port] = plan_word(frame_open[port], start_pending[port], tail_columns[port],
                                  tail_first[port], deficit[port], segment_start, segment_end,
                                  segment_empty, segment_error, segment_available, segment_queued,
                                  start_ready, start_ready_next, frame_final[port]);

    assign commit      = word_allowed && (word_port == 2'(port));
    assign taken       = commit ? plan[port].consumed : 3'd0;
    assign read_here   = data_read_valid && (data_read_port == 2'(port));
    assign arrive_here = marker_row_valid && (marker_row_port == 2'(port)) && cfg_port_enable[port];
    assign arrive_size = marker_row[26:24];
    assign grant_here  = marker_read_valid && (marker_read_port == 2'(port));
    assign rows_sent[port] = rows_done;

    // Requests toward the FIFO
    assign marker_request[port]   = cfg_port_enable[port] && (row_credit[port] < 4'(MARKER_ROWS)) &&
                                    marker_available[port];
    assign prefetch_request[port] = cfg_port_enable[port] && (unread_rows[port] != 4'd0) && window_room;

    // Room for the next row once this cycle's word has left the window. The
    // compare is made for each count taken, to keep the adder off the plan.
    always_comb begin
      logic [4:0] filled;
      filled      = {1'b0, window_count[port]} + {2'b00, unread_size[port][0]};
      window_room = 1'b0;
      for (int count = 0; count <= 4; count++) begin
        if (taken == 3'(count) && filled <= 5'(WINDOW + count)) begin
          window_room = 1'b1;
        end
      end
    end

    always_comb begin
      rows_done = '0;
      for (int index = 0; index < 4; index++) begin
        if (3'(index) < taken) begin
          rows_done = rows_done + {2'b00, marker_entry[port][index][MARK_LAST]};
        end
      end
    end

    // Frames ready and not yet started. The flag is the count's next value
    // against zero, with the start of this word chosen last.
    assign ready_events = frame_ready_events[3*port +: 3];
    assign started      = commit && ((plan[port].col_type[0] == COL_START) ||
                                     (plan[port].col_type[1] == COL_START) ||
                                     (plan[port].col_type[2] == COL_START) ||
                                     (plan[port].col_type[3] == COL_START));

    always_ff @(posedge clk_core) begin
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        frames_ready[port]  <= '0;
        frame_waiting[port] <= 1'b0;
      end else begin
        logic [7:0] reported;
        reported = frames_ready[port] + {5'd0, ready_events};
        frames_ready[port]  <= reported - {7'd0, started};
        frame_waiting[port] <= started ? (reported > 8'd1) : (reported != 8'd0);
      end
    end

    // Marker queue count
    always_ff @(posedge clk_core) begin
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        marker_count[port] <= '0;
      end else begin
        marker_count[port] <= marker_count[port] - {3'b000, taken} +
                              (arrive_here ? {3'b000, arrive_size} : 6'd0);
      end
    end

    // Marker entries, behind a gate of their own. They change only while
    // markers are queued or a marker row arrives, which its enable covers.
    // A port disabled with an empty queue keeps stale entries, which no plan
    // reads because every read is qualified by the count.
    always_ff @(posedge clk_tx_mark) begin
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        for (int index = 0; index < MARKER_DEPTH; index++) begin
          marker_entry[port][index] <= '0;
        end
      end else begin
        for (int index = 0; index < MARKER_DEPTH; index++) begin
          for (int shift = 0; shift <= 4; shift++) begin
            if (taken == 3'(shift) && index + shift < MARKER_DEPTH &&
                6'(index + shift) < marker_count[port]) begin
              marker_entry[port][index] <= marker_entry[port][index + shift];
            end
          end
          for (int slot_index = 0; slot_index < 4; slot_index++) begin
            if (arrive_here && slot_index < int'(arrive_size) &&
                6'(index) + {3'b000, taken} == marker_count[port] + 6'(slot_index)) begin
              marker_entry[port][index] <= {(slot_index == int'(arrive_size) - 1),
                                            marker_row[6*slot_index +: 6]};
            end
          end
        end
      end
    end

    assign markers_held[port] = (marker_count[port] != 6'd0);

    always_ff @(posedge clk_core) begin
      if (!core_reset_tx_west && cfg_port_enable[port]) begin
        assert_taken_queued : assert ({3'b000, taken} <= marker_count[port])
          else $error("port %0d takes %0d segments with %0d markers queued", port, taken, marker_count[port]);
      end
    end

    // Rows whose data is still unread
    always_ff @(posedge clk_core) begin
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        unread_rows[port] <= '0;
        for (int index = 0; index < MARKER_ROWS; index++) begin
          unread_size[port][index] <= '0;
        end
      end else begin
        for (int index = 0; index < MARKER_ROWS; index++) begin
          if (read_here && index + 1 < MARKER_ROWS) begin
            unread_size[port][index] <= unread_size[port][index + 1];
          end
          if (arrive_here && 4'(index) == unread_rows[port] - {3'b000, read_here}) begin
            unread_size[port][index] <= arrive_size;
          end
        end
        unread_rows[port] <= unread_rows[port] - {3'b000, read_here} + {3'b000, arrive_here};
      end
    end

    // Window occupancy, marker credit and frame state
    always_ff @(posedge clk_core) begin
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        window_count[port]  <= '0;
        row_credit[port]    <= '0;
        frame_open[port]    <= 1'b0;
        start_pending[port] <= 1'b0;
        tail_columns[port]  <= '0;
        tail_first[port]    <= 1'b0;
        tail_bad[port]      <= 1'b0;
      end else begin
        window_count[port] <= window_count[port] - {1'b0, taken} +
                              (read_here ? {1'b0, unread_size[port][0]} : 4'd0);
        row_credit[port]   <= row_credit[port] + {3'b000, grant_here} - {1'b0, rows_done};
        if (commit) begin
          frame_open[port]    <= plan[port].next_open;
          start_pending[port] <= plan[port].next_start_pending;
          tail_columns[port]  <= plan[port].next_tail;
          tail_first[port]    <= plan[port].next_tail_first;
          tail_bad[port]      <= plan[port].end_error;
        end
      end
    end

    // Deficit idle count. Under the clause 46 rule the count is held with
    // an offset of 4, so that the end-of-frame sum takes the longer tail
    // once the true count would pass 3, and a value below 4 reads as 0. The
    // offset goes onto every next value, reset and hold included.
    always_comb begin
      deficit_kept = deficit[port];
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        deficit_kept = '0;
      end else if (commit) begin
        deficit_kept = plan[port].next_deficit;
      end
      deficit_next = {deficit_kept[2] || cfg_xgmii_gap[port],
                      deficit_kept[1:0] & {2{deficit_kept[2] || !cfg_xgmii_gap[port]}}};
    end

    always_ff @(posedge clk_core) begin
      deficit[port] <= deficit_next;
    end

  end : g_port

  // ==========================================================================
  // FIFO reads
  // ==========================================================================

  // Calendar lookahead, registered for the next slot. It keeps a slot
  // count of its own, one ahead of slot, to leave the word plan's slot
  // register without further load. Bit n of a port's mask is set where the
  // port has the slot n cycles on.
  localparam int LOOKAHEAD = 8;

  logic [3:0]           slot_next;
  logic [LOOKAHEAD-1:0] slot_ahead [PORTS];

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_west) begin
      slot_next <= 4'd1;
      for (int port = 0; port < PORTS; port++) begin
        slot_ahead[port] <= '0;
      end
    end else begin
      slot_next <= slot_next + 4'd1;
      for (int port = 0; port < PORTS; port++) begin
        for (int offset = 0; offset < LOOKAHEAD; offset++) begin
          logic [3:0] position;
          logic [2:0] entry;
          position = slot_next + 4'(offset);
          entry    = cfg_calendar[3*position +: 3];
          slot_ahead[port][offset] <= entry[2] && entry[1:0] == 2'(port);
        end
      end
    end
  end

  // Marker rows in flight
  logic [2:0] rows_in_flight [PORTS];

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (core_reset_tx_west || !cfg_port_enable[port]) begin
        rows_in_flight[port] <= '0;
      end else begin
        rows_in_flight[port] <= rows_in_flight[port] +
                                {2'b00, marker_read_valid && (marker_read_port == 2'(port))} -
                                {2'b00, marker_row_valid && (marker_row_port == 2'(port))};
      end
    end
  end

  // Marker rows go first to the port that runs short of segments soonest in
  // this cycle and the next seven, which covers the four cycles from request
  // to queue entry. Segments are counted, not rows, because a word takes
  // segments across rows and a row can hold fewer than four. Each slot is
  // taken to need four segments, and a row in flight counts as four until
  // its markers arrive.
  logic [LOOKAHEAD-1:0] slot_short [PORTS];
  logic [PORTS-1:0]     marker_least;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [3:0] covered;
      logic [3:0] passed;
      covered = marker_count[port][5:2] + {1'b0, rows_in_flight[port]};
      passed  = '0;
      for (int offset = 0; offset < LOOKAHEAD; offset++) begin
        passed                   = passed + {3'b000, slot_ahead[port][offset]};
        slot_short[port][offset] = (passed > covered);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      marker_least[port] = marker_request[port];
      for (int other = 0; other < PORTS; other++) begin
        if (other != port && marker_request[other] && ((slot_short[other] & ~slot_short[port]) != '0)) begin
          marker_least[port] = 1'b0;
        end
      end
    end
  end

  assign marker_winner     = round_robin(marker_least, marker_turn);
  assign marker_read_valid = |marker_request;
  assign marker_read_port  = marker_winner;

  // Data rows are read when a plan needs them, else prefetched into a
  // window. A port with less than a word in its window and a slot in one of
  // the next two cycles goes first, so that a word that ends one frame and
  // starts the next finds the older row in the window. The bound of 4 is
  // lowered at the smallest depths, so that an urgent row always fits.
  localparam int URGENT_WINDOW = (WINDOW - 3 < 4) ? WINDOW - 3 : 4;

  logic [PORTS-1:0] prefetch_urgent;
  logic [1:0]       urgent_winner;
  logic [1:0]       prefetch_choice;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      prefetch_urgent[port] = cfg_port_enable[port] && (slot_ahead[port][1] || slot_ahead[port][2]) &&
                              (unread_rows[port] != 4'd0) && (window_count[port] < 4'(URGENT_WINDOW));
    end
  end

  assign urgent_winner   = round_robin(prefetch_urgent, prefetch_turn);
  assign prefetch_winner = round_robin(prefetch_request, prefetch_turn);
  assign prefetch_choice = (|prefetch_urgent) ? urgent_winner : prefetch_winner;
  assign demand_read     = word_allowed && ({1'b0, plan[word_port].consumed} > window_count[word_port]);
  assign data_read_valid = demand_read || (|prefetch_request);
  assign data_read_port  = demand_read ? word_port : prefetch_choice;

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_west) begin
      marker_turn   <= '0;
      prefetch_turn <= '0;
    end else begin
      if (marker_read_valid) begin
        marker_turn <= marker_winner + 2'd1;
      end
      if (!demand_read && (|prefetch_request)) begin
        prefetch_turn <= prefetch_choice + 2'd1;
      end
    end
  end

  // A row goes back to its region once its last segment has left the
  // window, not when it is read. The region count seen by the fabric then
  // does not depend on the window depth. The port of a release is that of
  // the word in stage a.
  always_ff @(posedge clk_core) begin
    if (core_reset_tx_west) begin
      release_rows <= '0;
    end else begin
      release_rows <= rows_sent[word_port];
    end
  end

  // ==========================================================================
  // Word control pipeline
  // ==========================================================================

  word_t   word_new;
  window_t window_new;

  always_comb begin
    word_new               = '0;
    word_new.valid         = word_allowed;
    word_new.port          = word_port;
    if (word_allowed) begin
      word_new.col_type      = plan[word_port].col_type;
      word_new.col_source    = plan[word_port].col_source;
      word_new.end_column    = plan[word_port].end_column;
      word_new.end_bytes     = plan[word_port].end_bytes;
      word_new.end_error     = plan[word_port].end_error;
      word_new.end_valid     = plan[word_port].end_valid;
      word_new.end_start     = plan[word_port].end_start;
      word_new.end_mask      = plan[word_port].end_mask;
      word_new.open_valid    = plan[word_port].open_valid;
      word_new.open_start    = plan[word_port].open_start;
      word_new.open_mask     = plan[word_port].open_mask;
    end
    word_new.active = data_read_valid ||
                      (word_allowed && ((plan[word_port].col_type != {4{COL_IDLE}}) ||
                                        (plan[word_port].consumed != 3'd0)));

    window_new            = '0;
    window_new.consumed   = word_allowed ? plan[word_port].consumed : 3'd0;
    window_new.word_count = window_count[word_port];
    window_new.read_valid = data_read_valid;
    window_new.read_port  = data_read_port;
    window_new.read_size  = unread_size[data_read_port][0];
    window_new.read_count = window_count[data_read_port];
  end

  word_t   word_a;
  word_t   word_m;
  word_t   word_x;
  word_t   word_c2;
  word_t   word_c3;
  /* verilator lint_off UNUSEDSIGNAL */
  word_t   word_f;
  /* verilator lint_on UNUSEDSIGNAL */
  window_t window_a;
  window_t window_m;
  logic    read_x;

  assign release_port = word_a.port;

  // A frame is counted in the word that carries its /T/. When the /T/ falls
  // into the tail of the port's next word, the count waits for that word.
  logic [3:0] count_good_a;
  logic [3:0] count_bad_a;
  logic       count_defer_a;
  logic [3:0] count_tail_good_a;
  logic [3:0] count_tail_bad_a;

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_west) begin
      word_a         <= '0;
      word_m         <= '0;
      word_x         <= '0;
      word_c2        <= '0;
      word_c3        <= '0;
      word_f         <= '0;
      window_a       <= '0;
      window_m       <= '0;
      read_x         <= 1'b0;
      count_good_a      <= '0;
      count_bad_a       <= '0;
      count_defer_a     <= 1'b0;
      count_tail_good_a <= '0;
      count_tail_bad_a  <= '0;
      tx_count_frame <= '0;
      tx_count_error <= '0;
    end else begin
      word_a         <= word_new;
      word_m         <= word_a;
      word_x         <= word_m;
      word_c2        <= word_x;
      word_c3        <= word_c2;
      word_f         <= word_c3;
      window_a       <= window_new;
      window_m       <= window_a;
      read_x         <= window_m.read_valid;
      count_good_a      <= (word_allowed && plan[word_port].frame_good) ? 4'(1 << word_port) : 4'd0;
      count_bad_a       <= (word_allowed && plan[word_port].frame_bad) ? 4'(1 << word_port) : 4'd0;
      count_defer_a     <= word_allowed && plan[word_port].next_tail_first;
      count_tail_good_a <= (word_allowed && tail_first[word_port] && !tail_bad[word_port]) ?
                           4'(1 << word_port) : 4'd0;
      count_tail_bad_a  <= (word_allowed && tail_first[word_port] && tail_bad[word_port]) ?
                           4'(1 << word_port) : 4'd0;
      tx_count_frame    <= (count_defer_a ? 4'd0 : count_good_a) | count_tail_good_a;
      tx_count_error    <= (count_defer_a ? 4'd0 : count_bad_a) | count_tail_bad_a;
    end
  end

  // Every gated register is written only while its stage is active
  assign en_tx_pipe = word_m.active || word_x.active || read_x || word_c2.active ||
                      word_c3.active || word_f.active;

  assign en_tx_mark = (|markers_held) || marker_row_valid;

  always_ff @(posedge clk_core) begin
    if (!core_reset_tx_west) begin
      assert_gate_tx_pipe : assert (!(window_m.read_valid || word_m.active || word_x.active ||
                                      word_c2.active || word_c3.active || word_f.active) ||
                                    en_tx_pipe);
    end
  end

  // ==========================================================================
  // Select decode (one stage ahead of the crossbar)
  // ==========================================================================

  logic [COLUMN_SOURCES-1:0] column_select_next [4];
  logic [WINDOW_SOURCES-1:0] window_select_next [PORTS][WINDOW];
  logic [COLUMN_SOURCES-1:0] column_select      [4];
  logic [WINDOW_SOURCES-1:0] window_select      [PORTS][WINDOW];
  logic [3:0]                column_mask_next   [4];

  always_comb begin
    int source;
    int count;
    int append;
    int shift;

    for (int column = 0; column < 4; column++) begin
      column_select_next[column] = '0;
      source = int'(word_m.col_source[column]);
      if (word_m.col_type[column] == COL_DATA || word_m.col_type[column] == COL_END) begin
        if (source < int'(window_m.word_count)) begin
          column_select_next[column][4*int'(word_m.port) + source] = 1'b1;
        end else begin
          column_select_next[column][4*PORTS + source - int'(window_m.word_count)] = 1'b1;
        end
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (word_m.valid && word_m.port == 2'(port)) begin
        shift = int'(window_m.consumed);
        count = int'(window_m.word_count);
      end else begin
        shift = 0;
        count = int'(window_m.read_count);
      end
      append = (window_m.read_valid && window_m.read_port == 2'(port)) ? int'(window_m.read_size) : 0;
      for (int index = 0; index < WINDOW; index++) begin
        window_select_next[port][index] = '0;
        source = index + shift;
        if (source < count) begin
          window_select_next[port][index][shift] = 1'b1;
        end else if (source - count < append) begin
          window_select_next[port][index][5 + source - count] = 1'b1;
        end else begin
          window_select_next[port][index][0] = 1'b1;
        end
      end
    end
  end

  // Bytes of a segment that belong to the frame
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      if (word_m.col_type[column] == COL_DATA) begin
        column_mask_next[column] = 4'd8;
      end else if (word_m.col_type[column] == COL_END) begin
        column_mask_next[column] = word_m.end_bytes;
      end else begin
        column_mask_next[column] = 4'd0;
      end
    end
  end

  logic [3:0] column_bytes [4];

  always_ff @(posedge clk_tx_pipe) begin
    column_select <= column_select_next;
    window_select <= window_select_next;
    column_bytes  <= column_mask_next;
  end

  // ==========================================================================
  // Alignment windows and crossbar
  // ==========================================================================

  logic [63:0] window_data [PORTS][WINDOW];
  logic [63:0] row_segment [4];
  logic [63:0] column_data [4];
  logic [31:0] column_term [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      row_segment[index] = data_row[64*index +: 64];
    end
  end

  always_ff @(posedge clk_tx_pipe) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < WINDOW; index++) begin
        logic [63:0] value;
        value = '0;
        for (int shift = 0; shift <= 4; shift++) begin
          if (index + shift < WINDOW && window_select[port][index][shift]) begin
            value = value | window_data[port][index + shift];
          end
        end
        for (int slot_index = 0; slot_index < 4; slot_index++) begin
          if (window_select[port][index][5 + slot_index]) begin
            value = value | row_segment[slot_index];
          end
        end
        window_data[port][index] <= value;
      end
    end
  end

  // Frame bytes of each column, and its CRC term aligned to the word end
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [63:0] value;
      value = '0;
      for (int port = 0; port < PORTS; port++) begin
        for (int index = 0; index < 4; index++) begin
          if (column_select[column][4*port + index]) begin
            value = value | window_data[port][index];
          end
        end
      end
      for (int slot_index = 0; slot_index < 4; slot_index++) begin
        if (column_select[column][4*PORTS + slot_index]) begin
          value = value | row_segment[slot_index];
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (4'(lane) >= column_bytes[column]) begin
          value[8*lane +: 8] = 8'd0;
        end
      end
      column_data[column] = value;
    end
    column_term[0] = apply_term(TERM_COLUMN_0, column_data[0]);
    column_term[1] = apply_term(TERM_COLUMN_1, column_data[1]);
    column_term[2] = apply_term(TERM_COLUMN_2, column_data[2]);
    column_term[3] = apply_term(TERM_COLUMN_3, column_data[3]);
  end

  logic [63:0] data_c2 [4];
  logic [31:0] term_c2 [4];

  always_ff @(posedge clk_tx_pipe) begin
    data_c2 <= column_data;
    term_c2 <= column_term;
  end

  // ==========================================================================
  // Running CRC per port
  // ==========================================================================

  // All states are aligned to the end of the word. An ending frame is moved
  // back to its last byte in the next two stages.
  logic [31:0] running_crc [PORTS];
  logic [31:0] crc_shifted;
  logic [31:0] end_base;
  logic [31:0] open_base;
  logic [31:0] end_sum;
  logic [31:0] open_sum;
  logic [31:0] end_state;

  function automatic logic [31:0] start_state(input logic [1:0] start_column);
    logic [31:0] value;
    case (start_column)
      2'd0:    value = crc_advance(CRC_INIT, 24);
      2'd1:    value = crc_advance(CRC_INIT, 16);
      2'd2:    value = crc_advance(CRC_INIT, 8);
      default: value = CRC_INIT;
    endcase
    return value;
  endfunction

  // Only a frame that continues from the port's previous word covers
  // column 0, because a start column is never part of its own mask. Bit 0 of
  // each mask therefore chooses the running state.
  always_comb begin
    crc_shifted = apply_state(ADVANCE_WORD, running_crc[word_c2.port]);
    end_base    = word_c2.end_mask[0] ? crc_shifted : start_state(word_c2.end_start);
    open_base   = word_c2.open_mask[0] ? crc_shifted : start_state(word_c2.open_start);
    end_sum     = '0;
    open_sum    = '0;
    for (int column = 0; column < 4; column++) begin
      if (word_c2.end_mask[column]) begin
        end_sum = end_sum ^ term_c2[column];
      end
      if (word_c2.open_mask[column]) begin
        open_sum = open_sum ^ term_c2[column];
      end
    end
    end_state = end_base ^ end_sum;
  end

  always_ff @(posedge clk_tx_pipe) begin
    if (word_c2.valid && word_c2.open_valid) begin
      running_crc[word_c2.port] <= open_base ^ open_sum;
    end
  end

  logic [63:0] data_c3 [4];
  logic [31:0] end_state_c3;

  always_ff @(posedge clk_tx_pipe) begin
    data_c3      <= data_c2;
    end_state_c3 <= end_state;
  end

  // Back over the bytes after the frame end, in binary steps. The columns
  // after the end column and four of the zero bytes are undone here, the
  // last three zero bytes in the next stage.
  logic [31:0] column_retreat;

  always_comb begin
    column_retreat = end_state_c3;
    if (!word_c3.end_column[1]) begin
      column_retreat = apply_state(RETREAT_16, column_retreat);
    end
    if (!word_c3.end_column[0]) begin
      column_retreat = apply_state(RETREAT_8, column_retreat);
    end
    if (word_c3.end_bytes != 4'd0 && word_c3.end_bytes <= 4'd4) begin
      column_retreat = apply_state(RETREAT_4, column_retreat);
    end
  end

  logic [63:0] data_f [4];
  logic [31:0] end_state_f;

  always_ff @(posedge clk_tx_pipe) begin
    data_f      <= data_c3;
    end_state_f <= column_retreat;
  end

  // ==========================================================================
  // Frame check, terminate and PCS output
  // ==========================================================================

  logic [31:0] frame_check;
  logic [31:0] spill_check [PORTS];
  logic [3:0]  spill_bytes [PORTS];
  logic        spill_error [PORTS];
  logic [31:0] terminate_check;
  logic [3:0]  terminate_bytes;
  logic        terminate_error;
  logic        word_has_end;

  // Back over the remaining zero bytes of the end column
  always_comb begin
    logic [31:0] value;
    logic [1:0]  zero_bytes;
    zero_bytes = 2'(4'd8 - word_f.end_bytes);
    value      = end_state_f;
    if (zero_bytes[1]) begin
      value = apply_state(RETREAT_2, value);
    end
    if (zero_bytes[0]) begin
      value = apply_state(RETREAT_1, value);
    end
    frame_check = ~value;
  end

  // A terminate column in column 0 is always the tail of the port's previous
  // word, whose frame check was kept in the spill registers. A terminate
  // column after column 0 always follows the end column of this word, so it
  // takes this word's frame check, also when a tail precedes it.
  always_comb begin
    word_has_end = 1'b0;
    for (int column = 0; column < 4; column++) begin
      if (word_f.col_type[column] == COL_END) begin
        word_has_end = 1'b1;
      end
    end
    terminate_check = spill_check[word_f.port];
    terminate_bytes = spill_bytes[word_f.port];
    terminate_error = spill_error[word_f.port];
  end

  // Frame check bytes that fall into the next word
  always_ff @(posedge clk_tx_pipe) begin
    if (word_f.valid && word_has_end) begin
      spill_check[word_f.port] <= frame_check;
      spill_bytes[word_f.port] <= word_f.end_bytes;
      spill_error[word_f.port] <= word_f.end_error;
    end
  end

  logic [255:0] output_data;
  logic [31:0]  output_ctrl;

  always_comb begin
    int          check_index;
    logic [1:0]  check_lane;
    logic [31:0] tail_check;
    logic [3:0]  tail_bytes;
    logic        tail_error;
    logic [7:0]  value;
    logic        control;

    output_data = '0;
    output_ctrl = '0;
    check_index = 0;
    check_lane  = '0;
    tail_check  = '0;
    tail_bytes  = '0;
    tail_error  = 1'b0;
    for (int column = 0; column < 4; column++) begin
      for (int lane = 0; lane < 8; lane++) begin
        value   = CHAR_IDLE;
        control = 1'b1;
        case (word_f.col_type[column])
          COL_START: begin
            value   = (lane == 0) ? CHAR_START : ((lane == 7) ? SFD : PREAMBLE);
            control = (lane == 0);
          end
          COL_DATA: begin
            value   = data_f[column][8*lane +: 8];
            control = 1'b0;
          end
          COL_END: begin
            check_index = lane - int'(word_f.end_bytes);
            // lane - bytes, which is 0 to 3 where it is used
            check_lane  = 2'(check_index);
            if (lane < int'(word_f.end_bytes)) begin
              value   = data_f[column][8*lane +: 8];
              control = 1'b0;
            end else if (check_index < 4) begin
              value   = word_f.end_error ? CHAR_ERROR : frame_check[8*check_lane +: 8];
              control = word_f.end_error;
            end else if (check_index == 4) begin
              value = CHAR_TERMINATE;
            end
          end
          COL_TERMINATE: begin
            if (column == 0) begin
              tail_check = terminate_check;
              tail_bytes = terminate_bytes;
              tail_error = terminate_error;
            end else begin
              tail_check = frame_check;
              tail_bytes = word_f.end_bytes;
              tail_error = word_f.end_error;
            end
            // lane + 8 - bytes, which is 0 to 3 where it is used
            check_lane = 2'(lane - int'(tail_bytes));
            if (lane < int'(tail_bytes) - 4) begin
              value   = tail_error ? CHAR_ERROR : tail_check[8*check_lane +: 8];
              control = tail_error;
            end else if (lane == int'(tail_bytes) - 4) begin
              value = CHAR_TERMINATE;
            end
          end
          COL_ERROR: begin
            if (lane == 0) begin
              value = CHAR_ERROR;
            end else if (lane == 1) begin
              value = CHAR_TERMINATE;
            end
          end
          default: begin
          end
        endcase
        output_data[64*column + 8*lane +: 8] = value;
        output_ctrl[8*column + lane]         = control;
      end
    end
  end

  // PCS output register on the ungated clock
  always_ff @(posedge clk_core) begin
    if (core_reset_tx_west) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_port  <= '0;
      pcs_tx_ctrl  <= '0;
    end else begin
      pcs_tx_valid <= word_f.valid;
      pcs_tx_port  <= word_f.port;
      pcs_tx_ctrl  <= output_ctrl;
    end
  end

  always_ff @(posedge clk_core) begin
    pcs_tx_data <= output_data;
  end

endmodule
