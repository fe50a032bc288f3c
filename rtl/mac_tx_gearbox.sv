// ============================================================================
// mac_tx_gearbox.sv
// Fabric transfers to per-port FIFO rows
// ============================================================================

module mac_tx_gearbox
  import mac_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_tx_back,
  input  logic          fab_clk_tx,
  input  logic          fab_clk_tx_free,
  input  logic          fab_phase,
  input  logic          core_reset_tx_east,
  input  logic          fab_reset_tx,
  input  logic          fab_reset_core,
  input  logic          fab_reset_ready,

  input  logic          fab_tx_valid,
  input  logic [511:0]  fab_tx_data,
  input  logic [7:0]    fab_tx_segment_valid,
  input  logic [7:0]    fab_tx_start,
  input  logic [7:0]    fab_tx_end,
  input  logic [23:0]   fab_tx_empty,
  input  logic [7:0]    fab_tx_error,
  input  logic [23:0]   fab_tx_tag,
  output logic          fab_tx_ready,
  output logic [3:0]    fab_tx_room,

  input  logic [3:0]    cfg_port_enable,
  input  logic [31:0]   cfg_region_size,
  output logic [1:0]    cfg_seg_valid,
  output logic [1:0]    cfg_seg_start,
  output logic [1:0]    cfg_seg_end,
  output logic [5:0]    cfg_seg_empty,
  output logic [1:0]    cfg_seg_error,
  output logic [127:0]  cfg_seg_data,
  output logic          tx_count_invalid_tag,

  output logic          gearbox_row_valid,
  output logic [1:0]    gearbox_row_port,
  output logic [26:0]   gearbox_row_marker,
  output logic [255:0]  gearbox_row_data,
  output logic [3:0]    gearbox_discard,
  output logic [3:0]    gearbox_cut,
  output logic [3:0]    gearbox_port_idle,
  input  logic [31:0]   fifo_free_rows,

  output logic          en_tx_back,
  output logic          en_fab_tx
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ROOM_ROWS   = 16;
  localparam int OPEN_SLOTS  = 3;

  // Frames share rows only in regions above ROOM_ROWS. A smaller region is
  // paced by the fabric, which then counts a row from each start. A region
  // changes only while its port is disabled.
  logic [3:0] pack_rows;

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      pack_rows[port] <= (cfg_region_size[8*port +: 8] > 8'(ROOM_ROWS));
    end
  end

  // ==========================================================================
  // Fabric input register
  // ==========================================================================

  logic [511:0] input_data;
  logic [7:0]   input_segment_valid;
  logic [7:0]   input_start;
  logic [7:0]   input_end;
  logic [23:0]  input_empty;
  logic [7:0]   input_error;
  logic [23:0]  input_tag;
  logic         input_valid;
  logic [2:0]   queue_count;
  logic [3:0]   room_next;

  // The gate passes only edges that can accept a transfer. The fields load
  // only with fab_tx_valid, so don't-care values from the fabric between
  // transfers do not toggle the logic behind them.
  always_ff @(posedge fab_clk_tx) begin
    if (fab_tx_valid) begin
      input_data          <= fab_tx_data;
      input_segment_valid <= fab_tx_segment_valid;
      input_start         <= fab_tx_start;
      input_end           <= fab_tx_end;
      input_empty         <= fab_tx_empty;
      input_error         <= fab_tx_error;
      input_tag           <= fab_tx_tag;
    end
  end

  // Ready counts the transfer that may still arrive on this edge
  always_ff @(posedge fab_clk_tx_free) begin
    if (fab_reset_tx) begin
      input_valid  <= 1'b0;
      fab_tx_ready <= 1'b0;
      fab_tx_room  <= '0;
    end else begin
      input_valid  <= fab_tx_valid && fab_tx_ready;
      fab_tx_ready <= !fab_reset_ready && ({1'b0, queue_count} + {3'd0, fab_tx_ready} + 4'd1 <= 4'(QUEUE_DEPTH));
      fab_tx_room  <= room_next;
    end
  end

  assign en_fab_tx = fab_tx_ready;

  always_ff @(posedge fab_clk_tx_free) begin
    if (!fab_reset_tx) begin
      assert_gate_fab_tx : assert (!(fab_tx_valid && fab_tx_ready) || en_fab_tx);
    end
  end

  // ==========================================================================
  // Rows of each transfer
  // ==========================================================================

  // The rows that a transfer adds to each port are counted in fabric order,
  // as the row builder will form them. A row ends when it is full, at an
  // end not followed by a start of its port in the transfer, before a start
  // that does not follow an end or whose region does not share rows, and at
  // the port's last segment in the transfer once it holds an end. Segments
  // without a start while no frame is open are marked here and never reach
  // a row. The count is made from the ports, whose budget leaves room for
  // it, so that the copy into the queue gains no logic.
  //
  // A transfer taken at the edge where a port's enable rises is judged by
  // the enable of that edge, here and in the copy. Its segments are then
  // discarded as the disabled port's, and the port starts at its next start.
  logic [1:0] row_tail      [PORTS];
  logic       row_open      [PORTS];
  logic [1:0] tail_after    [PORTS];
  logic       open_after    [PORTS];
  logic [3:0] transfer_rows [PORTS];
  logic [3:0] input_rows    [PORTS];
  logic [7:0] transfer_framed;
  logic [7:0] input_framed;
  logic [3:0] input_enabled;

  always_comb begin
    transfer_framed = '0;
    for (int port = 0; port < PORTS; port++) begin
      logic [1:0] tail;
      logic       open;
      logic       has_end;
      logic       seen;
      logic       last_end;
      logic [3:0] rows;
      tail     = row_tail[port];
      open     = row_open[port];
      has_end  = 1'b0;
      seen     = 1'b0;
      last_end = 1'b0;
      rows     = '0;
      for (int index = 0; index < 8; index++) begin
        if (fab_tx_segment_valid[index] && fab_tx_tag[3*index +: 3] == {1'b0, 2'(port)} &&
            cfg_port_enable[port] && (open || fab_tx_start[index])) begin
          if (seen ? (fab_tx_start[index] ? !(last_end && pack_rows[port]) : last_end) :
                     (fab_tx_start[index] && tail != 2'd0)) begin
            tail = 2'd0;
          end
          if (tail == 2'd0) begin
            rows    = rows + 4'd1;
            has_end = 1'b0;
          end
          open                   = !fab_tx_end[index];
          has_end                = has_end || fab_tx_end[index];
          tail                   = tail + 2'd1;
          seen                   = 1'b1;
          last_end               = fab_tx_end[index];
          transfer_framed[index] = 1'b1;
        end
      end
      if (has_end) begin
        tail = 2'd0;
      end
      tail_after[port]    = tail;
      open_after[port]    = open;
      transfer_rows[port] = rows;
    end
  end

  always_ff @(posedge fab_clk_tx_free) begin
    for (int port = 0; port < PORTS; port++) begin
      if (fab_reset_tx || !cfg_port_enable[port]) begin
        row_tail[port] <= '0;
        row_open[port] <= 1'b0;
      end else if (fab_tx_valid && fab_tx_ready) begin
        row_tail[port] <= tail_after[port];
        row_open[port] <= open_after[port];
      end
    end
  end

  always_ff @(posedge fab_clk_tx) begin
    if (fab_tx_valid) begin
      input_rows    <= transfer_rows;
      input_framed  <= transfer_framed;
      input_enabled <= cfg_port_enable;
    end
  end

  // ==========================================================================
  // Segment classification
  // ==========================================================================

  logic       copy_now;
  logic [7:0] keep;
  logic [7:0] config_segment;
  logic [7:0] invalid_segment;
  logic [3:0] disabled_discard;
  logic [1:0] segment_port [8];
  logic [2:0] segment_rank [8];
  logic [3:0] port_count   [PORTS];
  logic [7:0] closes;
  logic [3:0] first_starts;

  assign copy_now = input_valid && !fab_phase && !fab_reset_core;

  always_comb begin
    disabled_discard = '0;
    for (int index = 0; index < 8; index++) begin
      logic [2:0] tag;
      tag = input_tag[3*index +: 3];
      segment_port[index]    = tag[1:0];
      keep[index]            = input_segment_valid[index] && !tag[2] && cfg_port_enable[tag[1:0]] &&
                               input_framed[index];
      config_segment[index]  = input_segment_valid[index] && (tag == 3'(CONFIG_TAG));
      invalid_segment[index] = input_segment_valid[index] && tag[2] && (tag != 3'(CONFIG_TAG));
      if (input_segment_valid[index] && !tag[2] && !(cfg_port_enable[tag[1:0]] && input_enabled[tag[1:0]])) begin
        disabled_discard[tag[1:0]] = 1'b1;
      end
    end

    // Rank of each segment among the segments of its port
    for (int port = 0; port < PORTS; port++) begin
      port_count[port] = '0;
    end
    for (int index = 0; index < 8; index++) begin
      segment_rank[index] = '0;
      for (int earlier = 0; earlier < 8; earlier++) begin
        if (earlier < index && keep[earlier] && segment_port[earlier] == segment_port[index]) begin
          segment_rank[index] = segment_rank[index] + 3'd1;
        end
      end
      if (keep[index]) begin
        port_count[segment_port[index]] = port_count[segment_port[index]] + 4'd1;
      end
    end

    // A segment closes its row when it ends a frame and the next segment of
    // its port in the transfer does not start one, or when that next segment
    // starts a frame that does not follow an end or cannot share the row
    for (int index = 0; index < 8; index++) begin
      logic found;
      found         = 1'b0;
      closes[index] = input_end[index];
      for (int later = index + 1; later < 8; later++) begin
        if (!found && keep[later] && segment_port[later] == segment_port[index]) begin
          found         = 1'b1;
          closes[index] = input_start[later] ? !(input_end[index] && pack_rows[segment_port[index]]) :
                                               input_end[index];
        end
      end
    end

    // First segment of each port starts a frame
    for (int port = 0; port < PORTS; port++) begin
      logic found;
      found              = 1'b0;
      first_starts[port] = 1'b0;
      for (int index = 0; index < 8; index++) begin
        if (!found && keep[index] && segment_port[index] == 2'(port)) begin
          found              = 1'b1;
          first_starts[port] = input_start[index];
        end
      end
    end
  end

  // ==========================================================================
  // Transfer queue
  // ==========================================================================

  logic [511:0] entry_data  [QUEUE_DEPTH];
  logic [7:0]   entry_keep  [QUEUE_DEPTH];
  logic [7:0]   entry_start [QUEUE_DEPTH];
  logic [7:0]   entry_end   [QUEUE_DEPTH];
  logic [7:0]   entry_close [QUEUE_DEPTH];
  logic [3:0]   entry_first [QUEUE_DEPTH];
  logic [23:0]  entry_empty [QUEUE_DEPTH];
  logic [7:0]   entry_error [QUEUE_DEPTH];
  logic [31:0]  entry_owner [QUEUE_DEPTH];
  logic [23:0]  entry_rank  [QUEUE_DEPTH];
  logic [15:0]  entry_count [QUEUE_DEPTH];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic         pop;

  always_ff @(posedge clk_tx_back) begin
    if (copy_now) begin
      entry_data[write_index]  <= input_data;
      entry_keep[write_index]  <= keep;
      entry_start[write_index] <= input_start;
      entry_end[write_index]   <= input_end;
      entry_close[write_index] <= closes;
      entry_first[write_index] <= first_starts;
      entry_empty[write_index] <= input_empty;
      entry_error[write_index] <= input_error;
      for (int index = 0; index < 8; index++) begin
        entry_rank[write_index][3*index +: 3] <= segment_rank[index];
      end
      for (int port = 0; port < PORTS; port++) begin
        entry_count[write_index][4*port +: 4] <= port_count[port];
        for (int index = 0; index < 8; index++) begin
          entry_owner[write_index][8*port + index] <= keep[index] && (segment_port[index] == 2'(port));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      write_index <= '0;
      read_index  <= '0;
      queue_count <= '0;
    end else begin
      if (copy_now) begin
        write_index <= (write_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      queue_count <= queue_count + {2'd0, copy_now} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_tx_east) begin
      assert_queue_room : assert (!copy_now || queue_count < 3'(QUEUE_DEPTH) || pop);
    end
  end

  // ==========================================================================
  // Configuration segments and tag counters
  // ==========================================================================

  logic [127:0] config_data;
  logic [1:0]   config_found;
  logic [1:0]   config_start;
  logic [1:0]   config_end;
  logic [5:0]   config_empty;
  logic [1:0]   config_error;

  // First two configuration segments in index order
  logic [7:0] config_first;
  logic [7:0] config_second;

  always_comb begin
    logic [1:0] taken;
    taken        = '0;
    config_first  = '0;
    config_second = '0;
    for (int index = 0; index < 8; index++) begin
      config_first[index]  = config_segment[index] && taken == 2'd0;
      config_second[index] = config_segment[index] && taken == 2'd1;
      if (config_segment[index] && taken != 2'd2) begin
        taken = taken + 2'd1;
      end
    end
  end

  always_comb begin
    config_data  = '0;
    config_start = '0;
    config_end   = '0;
    config_empty = '0;
    config_error = '0;
    for (int index = 0; index < 8; index++) begin
      if (config_first[index]) begin
        config_data[63:0] |= input_data[64*index +: 64];
        config_start[0]   |= input_start[index];
        config_end[0]     |= input_end[index];
        config_empty[2:0] |= input_empty[3*index +: 3];
        config_error[0]   |= input_error[index];
      end
      if (config_second[index]) begin
        config_data[127:64] |= input_data[64*index +: 64];
        config_start[1]     |= input_start[index];
        config_end[1]       |= input_end[index];
        config_empty[5:3]   |= input_empty[3*index +: 3];
        config_error[1]     |= input_error[index];
      end
    end
    config_found = {|config_second, |config_first};
  end

  always_ff @(posedge clk_tx_back) begin
    if (copy_now) begin
      cfg_seg_data  <= config_data;
      cfg_seg_start <= config_start;
      cfg_seg_end   <= config_end;
      cfg_seg_empty <= config_empty;
      cfg_seg_error <= config_error;
    end
  end

  logic [3:0] drop_discard;

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      cfg_seg_valid        <= '0;
      tx_count_invalid_tag <= 1'b0;
      gearbox_discard      <= '0;
    end else begin
      cfg_seg_valid        <= copy_now ? config_found : 2'b00;
      tx_count_invalid_tag <= copy_now && (|invalid_segment);
      gearbox_discard      <= (copy_now ? disabled_discard : 4'd0) | drop_discard;
    end
  end

  // ==========================================================================
  // Row builder control
  // ==========================================================================

  // Each cycle one port may finish a row. Every other port whose segments in
  // the head transfer only fill its open row takes them in the same cycle.
  // An open row never holds an end, so it is finished alone when the port's
  // first segment in the transfer starts a frame.
  logic [7:0]  consumed;
  logic [3:0]  done_count [PORTS];
  logic [2:0]  open_fill  [PORTS];

  logic        flush_requested;
  logic [2:0]  flush_entries;
  logic        pop_seen;
  logic [3:0]  flush_pending;
  logic        flush_active;
  logic [3:0]  cut_now;

  logic        head_valid;
  logic [7:0]  head_keep;
  logic [7:0]  head_close;
  logic [7:0]  head_end;
  logic [3:0]  head_first;
  logic [31:0] head_owner;
  logic [23:0] head_rank;
  logic [15:0] head_count;
  logic [7:0]  remaining;
  logic        working;
  logic [7:0]  mine          [PORTS];
  logic [3:0]  chunk_count   [PORTS];
  logic [2:0]  relative_rank [PORTS][8];
  logic        has_close     [PORTS];
  logic [2:0]  close_rank    [PORTS];
  logic        break_row     [PORTS];
  logic [3:0]  row_space     [PORTS];
  logic [3:0]  take          [PORTS];
  logic        complete      [PORTS];
  logic [3:0]  leftover      [PORTS];
  logic        absorb_rest   [PORTS];
  logic [3:0]  chunk_closes  [PORTS];
  logic        chunk_ends    [PORTS];
  logic        rest_ends     [PORTS];
  logic [3:0]  finish_ready;
  logic        emit;
  logic [1:0]  emit_port;
  logic [7:0]  consumed_now;
  logic [3:0]  port_done;
  logic [2:0]  fill_next     [PORTS];
  logic [3:0]  done_next     [PORTS];
  logic [3:0]  dropped;
  logic [8:0]  row_select_next  [4];
  logic [8:0]  open_select_next [PORTS][OPEN_SLOTS];

  always_comb begin
    head_valid = (queue_count != 3'd0) && !flush_active;
    head_keep  = entry_keep[read_index];
    head_close = entry_close[read_index];
    head_end   = entry_end[read_index];
    head_first = entry_first[read_index];
    head_owner = entry_owner[read_index];
    head_rank  = entry_rank[read_index];
    head_count = entry_count[read_index];
    remaining  = head_valid ? (head_keep & ~consumed) : 8'd0;
    working    = |remaining;

    // Chunk of every port
    for (int port = 0; port < PORTS; port++) begin
      logic [2:0] fill;
      fill               = open_fill[port];
      has_close[port]    = 1'b0;
      close_rank[port]   = '0;
      chunk_closes[port] = '0;
      chunk_ends[port]   = 1'b0;
      for (int index = 0; index < 8; index++) begin
        mine[port][index] = remaining[index] && head_owner[8*port + index];
      end
      chunk_count[port] = head_count[4*port +: 4] - done_count[port];
      for (int index = 7; index >= 0; index--) begin
        relative_rank[port][index] = head_rank[3*index +: 3] - done_count[port][2:0];
        if (mine[port][index] && head_close[index]) begin
          has_close[port]  = 1'b1;
          close_rank[port] = relative_rank[port][index];
        end
      end
      for (int index = 0; index < 8; index++) begin
        if (mine[port][index] && head_close[index]) begin
          chunk_closes[port] = chunk_closes[port] + 4'd1;
        end
        chunk_ends[port] = chunk_ends[port] || (mine[port][index] && head_end[index]);
      end

      // The open row leaves without new segments when the port's first
      // segment in the transfer starts a frame, or in a flush. The break
      // sets the row's space to 0 rather than overriding the take, to keep
      // it off the take's path.
      break_row[port] = (fill != 3'd0) &&
                        (flush_active ? flush_pending[port] :
                                        (head_valid && head_first[port] && done_count[port] == 4'd0));
      row_space[port] = break_row[port] ? 4'd0 : 4'd4 - {1'b0, fill};

      if (has_close[port] && ({1'b0, close_rank[port]} + 4'd1 <= row_space[port])) begin
        take[port] = {1'b0, close_rank[port]} + 4'd1;
      end else if (chunk_count[port] < row_space[port]) begin
        take[port] = chunk_count[port];
      end else begin
        take[port] = row_space[port];
      end
      // A row that would stay open with an end in it leaves instead, so that
      // a frame's end never waits for later transfers. An end inside such a
      // chunk is followed by a start, since the chunk holds no close.
      complete[port]     = (take[port] == row_space[port]) ||
                           (has_close[port] && {1'b0, close_rank[port]} < take[port]) ||
                           chunk_ends[port];
      leftover[port]     = chunk_count[port] - take[port];
      rest_ends[port]    = 1'b0;
      for (int index = 0; index < 8; index++) begin
        if (mine[port][index] && head_end[index] && {1'b0, relative_rank[port][index]} >= take[port]) begin
          rest_ends[port] = 1'b1;
        end
      end
      // The rest of the chunk becomes the open row only when it holds no
      // close and no end: such a rest is a row of its own, finished in the
      // next cycle. Only the first close can lie within the row, so the rest
      // holds one when the chunk has two, or its first close is past take.
      absorb_rest[port]  = complete[port] && (leftover[port] <= 4'd3) &&
                           (chunk_closes[port] <= 4'd1) && !rest_ends[port] &&
                           !(has_close[port] && {1'b0, close_rank[port]} >= take[port]);
      finish_ready[port] = ((mine[port] != 8'd0) || break_row[port]) && cfg_port_enable[port] &&
                           complete[port];
    end

    // One row per cycle
    emit      = |finish_ready;
    emit_port = 2'd0;
    for (int port = PORTS - 1; port >= 0; port--) begin
      if (finish_ready[port]) begin
        emit_port = 2'(port);
      end
    end

    consumed_now = '0;
    dropped      = '0;
    for (int port = 0; port < PORTS; port++) begin
      fill_next[port] = open_fill[port];
      done_next[port] = done_count[port];
      port_done[port] = 1'b0;
      if (mine[port] != 8'd0) begin
        if (!cfg_port_enable[port]) begin
          dropped[port]   = 1'b1;
          port_done[port] = 1'b1;
        end else if (!complete[port]) begin
          fill_next[port] = open_fill[port] + take[port][2:0];
          port_done[port] = 1'b1;
        end else if (emit && emit_port == 2'(port)) begin
          if (absorb_rest[port]) begin
            fill_next[port] = leftover[port][2:0];
            port_done[port] = 1'b1;
          end else begin
            fill_next[port] = '0;
            done_next[port] = done_count[port] + take[port];
            for (int index = 0; index < 8; index++) begin
              if (mine[port][index] && {1'b0, relative_rank[port][index]} < take[port]) begin
                consumed_now[index] = 1'b1;
              end
            end
          end
        end
      end else if (emit && emit_port == 2'(port)) begin
        fill_next[port] = '0;
      end
      if (port_done[port]) begin
        consumed_now    = consumed_now | mine[port];
        done_next[port] = done_count[port] + chunk_count[port];
      end
    end

    // Segment selects for the finished row and the open rows
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      logic [2:0] fill;
      fill = open_fill[emit_port];
      row_select_next[slot_index] = '0;
      if (emit) begin
        if (3'(slot_index) < fill) begin
          row_select_next[slot_index][8] = 1'b1;
        end
        for (int index = 0; index < 8; index++) begin
          if (mine[emit_port][index] && 4'(slot_index) >= {1'b0, fill} &&
              4'(slot_index) < {1'b0, fill} + take[emit_port] &&
              {1'b0, relative_rank[emit_port][index]} == 4'(slot_index) - {1'b0, fill}) begin
            row_select_next[slot_index][index] = 1'b1;
          end
        end
      end
    end

    // An open row never holds a whole row
    for (int port = 0; port < PORTS; port++) begin
      for (int slot_index = 0; slot_index < OPEN_SLOTS; slot_index++) begin
        logic [2:0] fill;
        fill = open_fill[port];
        open_select_next[port][slot_index] = 9'h100;
        for (int index = 0; index < 8; index++) begin
          if (mine[port][index] && cfg_port_enable[port]) begin
            if (emit && emit_port == 2'(port) && absorb_rest[port] &&
                4'(slot_index) < leftover[port] &&
                {1'b0, relative_rank[port][index]} == take[port] + 4'(slot_index)) begin
              open_select_next[port][slot_index] = 9'(1 << index);
            end
            if (!complete[port] && 4'(slot_index) >= {1'b0, fill} &&
                4'(slot_index) < {1'b0, fill} + take[port] &&
                {1'b0, relative_rank[port][index]} == 4'(slot_index) - {1'b0, fill}) begin
              open_select_next[port][slot_index] = 9'(1 << index);
            end
          end
        end
      end
    end
  end

  assign pop = head_valid && ((remaining & ~consumed_now) == 8'd0);

  // ==========================================================================
  // Flush after a fabric reset
  // ==========================================================================

  // Transfers taken before the reset are built first. Each port's open row
  // then leaves, and its frame is cut in the FIFO after that row. The count
  // of those transfers takes each pop a cycle late, to keep the pop off its
  // input, and the compare allows for the pop not yet taken.
  assign flush_active = flush_requested && !fab_reset_core && (flush_entries == {2'd0, pop_seen});

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      cut_now[port] = flush_active && flush_pending[port] &&
                      ((open_fill[port] == 3'd0) || (emit && emit_port == 2'(port)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      flush_requested <= 1'b0;
      flush_entries   <= '0;
      flush_pending   <= '0;
      pop_seen        <= 1'b0;
    end else begin
      pop_seen <= pop;
      if (fab_reset_core) begin
        flush_requested <= 1'b1;
        flush_entries   <= queue_count + {2'd0, copy_now};
        flush_pending   <= '1;
      end else if (flush_requested) begin
        flush_entries <= flush_entries - {2'd0, pop_seen};
        flush_pending <= flush_pending & ~cut_now;
        if (flush_active && (flush_pending & ~cut_now) == 4'd0) begin
          flush_requested <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Row builder state
  // ==========================================================================

  logic        select_pending;
  logic        select_emit;
  logic [3:0]  select_cut;
  logic [1:0]  select_port;
  logic [2:0]  select_count;
  logic [1:0]  select_entry;
  logic [8:0]  row_select  [4];
  logic [8:0]  open_select [PORTS][OPEN_SLOTS];
  logic [5:0]  pending_segments [PORTS];
  logic [5:0]  pending_rows     [PORTS];

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      consumed       <= '0;
      select_pending <= 1'b0;
      select_emit    <= 1'b0;
      select_cut     <= '0;
      select_port    <= '0;
      select_count   <= '0;
      drop_discard   <= '0;
      for (int port = 0; port < PORTS; port++) begin
        done_count[port] <= '0;
        open_fill[port]  <= '0;
      end
    end else begin
      select_pending <= working || flush_active;
      select_emit    <= emit;
      select_cut     <= cut_now;
      select_port    <= emit_port;
      select_count   <= open_fill[emit_port] + take[emit_port][2:0];
      drop_discard   <= dropped;

      if (pop) begin
        consumed <= '0;
      end else begin
        consumed <= consumed | consumed_now;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (pop) begin
          done_count[port] <= '0;
        end else begin
          done_count[port] <= done_next[port];
        end
        if (!cfg_port_enable[port]) begin
          open_fill[port] <= '0;
        end else begin
          open_fill[port] <= fill_next[port];
        end
      end
    end
  end

  always_ff @(posedge clk_tx_back) begin
    select_entry <= read_index;
    row_select   <= row_select_next;
    open_select  <= open_select_next;
  end

  // Segments owned by each port until their rows reach the FIFO
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      logic [5:0] added;
      logic [5:0] removed;
      added   = copy_now ? {2'd0, port_count[port]} : 6'd0;
      removed = '0;
      if (gearbox_row_valid && gearbox_row_port == 2'(port)) begin
        removed = removed + {3'd0, gearbox_row_marker[26:24]};
      end
      if (dropped[port]) begin
        removed = removed + {2'd0, chunk_count[port]};
      end
      if (!cfg_port_enable[port]) begin
        removed = removed + {3'd0, open_fill[port]};
      end
      if (core_reset_tx_east) begin
        pending_segments[port] <= '0;
      end else begin
        pending_segments[port] <= pending_segments[port] + added - removed;
      end
    end
  end

  // Rows accepted for each port until they reach the FIFO
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      logic row_here;
      row_here = gearbox_row_valid && (gearbox_row_port == 2'(port));
      if (core_reset_tx_east || !cfg_port_enable[port]) begin
        pending_rows[port] <= '0;
      end else begin
        pending_rows[port] <= pending_rows[port] + (copy_now ? {2'd0, input_rows[port]} : 6'd0) -
                              {5'd0, row_here};
      end
    end
  end

  // A row still open for more segments of its frame at the fabric side is
  // left out of the room, so a fabric that waits for room after a partial
  // row gets room again until that row fills and reaches the FIFO, where it
  // counts against the start rule's free rows. Otherwise a region of 16 to
  // 21 rows could hold the frame's start in the open row for good.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      gearbox_port_idle[port] = (pending_segments[port] == 6'd0);
      room_next[port]         = cfg_port_enable[port] &&
                                ({1'b0, fifo_free_rows[8*port +: 8]} + {8'd0, row_tail[port] != 2'd0} >=
                                 9'(ROOM_ROWS) + {3'd0, pending_rows[port]});
    end
  end

  // ==========================================================================
  // Row data
  // ==========================================================================

  logic [63:0]  open_data   [PORTS][OPEN_SLOTS];
  logic [5:0]   open_marker [PORTS][OPEN_SLOTS];
  logic [511:0] select_data;
  logic [7:0]   select_start;
  logic [7:0]   select_end;
  logic [23:0]  select_empty;
  logic [7:0]   select_error;

  assign select_data  = entry_data[select_entry];
  assign select_start = entry_start[select_entry];
  assign select_end   = entry_end[select_entry];
  assign select_empty = entry_empty[select_entry];
  assign select_error = entry_error[select_entry];

  always_ff @(posedge clk_tx_back) begin
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      logic [63:0] value;
      logic [5:0]  marker;
      value  = '0;
      marker = '0;
      if (slot_index < OPEN_SLOTS && row_select[slot_index][8]) begin
        value  = open_data[select_port][slot_index];
        marker = open_marker[select_port][slot_index];
      end
      for (int index = 0; index < 8; index++) begin
        if (row_select[slot_index][index]) begin
          value  = value | select_data[64*index +: 64];
          marker = marker | {select_error[index], select_empty[3*index +: 3],
                             select_end[index], select_start[index]};
        end
      end
      gearbox_row_data[64*slot_index +: 64] <= value;
      gearbox_row_marker[6*slot_index +: 6] <= marker;
    end
    gearbox_row_marker[26:24] <= select_count;

    for (int port = 0; port < PORTS; port++) begin
      for (int slot_index = 0; slot_index < OPEN_SLOTS; slot_index++) begin
        logic [63:0] open_value;
        logic [5:0]  open_mark;
        open_value = '0;
        open_mark  = '0;
        if (open_select[port][slot_index][8]) begin
          open_value = open_data[port][slot_index];
          open_mark  = open_marker[port][slot_index];
        end
        for (int index = 0; index < 8; index++) begin
          if (open_select[port][slot_index][index]) begin
            open_value = open_value | select_data[64*index +: 64];
            open_mark  = open_mark | {select_error[index], select_empty[3*index +: 3],
                                      select_end[index], select_start[index]};
          end
        end
        open_data[port][slot_index]   <= open_value;
        open_marker[port][slot_index] <= open_mark;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      gearbox_row_valid <= 1'b0;
      gearbox_row_port  <= '0;
      gearbox_cut       <= '0;
    end else begin
      gearbox_row_valid <= select_emit;
      gearbox_row_port  <= select_port;
      gearbox_cut       <= select_cut;
    end
  end

  // ==========================================================================
  // Gate enable
  // ==========================================================================

  assign en_tx_back = input_valid || (queue_count != 3'd0) || select_pending || flush_requested;

  always_ff @(posedge clk_core) begin
    if (!core_reset_tx_east) begin
      assert_gate_tx_back : assert (!(copy_now || working || select_pending || flush_active) ||
                                    en_tx_back);
    end
  end

endmodule
