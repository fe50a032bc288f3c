// ============================================================================
// mac_rx_fifo.sv
// Receive FIFO with per-port regions
// ============================================================================

module mac_rx_fifo (
  input  logic         clk_core,
  input  logic         clk_rx_back,
  input  logic         core_reset_rx_east,

  input  logic [3:0]   cfg_port_enable,
  input  logic [27:0]  cfg_region_base,
  input  logic [31:0]  cfg_region_size,

  input  logic         row_valid,
  input  logic [1:0]   row_port,
  input  logic [255:0] row_data,
  input  logic [27:0]  row_marker,
  input  logic [7:0]   row_kind,
  input  logic         row_fifth,
  input  logic [3:0]   pipe_port_busy,
  input  logic [3:0]   pipe_discard_start,

  input  logic         read_stall,
  output logic         read_valid,
  output logic [1:0]   read_port,
  output logic [255:0] read_data,
  output logic [27:0]  read_marker,

  output logic         en_rx_back,
  output logic [3:0]   rx_port_empty,
  output logic [3:0]   rx_count_frame,
  output logic [3:0]   rx_count_fcs,
  output logic [3:0]   rx_count_length,
  output logic [3:0]   rx_count_other,
  output logic [3:0]   rx_count_discard
);

  localparam int SEG_VALID = 0;
  localparam int SEG_START = 1;
  localparam int SEG_END   = 2;
  localparam int SEG_EMPTY = 3;
  localparam int SEG_ERROR = 6;

  localparam int COUNT_FRAME  = 0;
  localparam int COUNT_FCS    = 1;
  localparam int COUNT_LENGTH = 2;
  localparam int COUNT_OTHER  = 3;

  // ==========================================================================
  // Regions
  // ==========================================================================

  logic [6:0] region_base [4];
  logic [7:0] region_size [4];
  logic [6:0] region_last [4];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      region_base[port] = cfg_region_base[7 * port +: 7];
      region_size[port] = cfg_region_size[8 * port +: 8];
      region_last[port] = 7'(region_base[port] + region_size[port][6:0] - 7'd1);
    end
  end

  function automatic logic [6:0] next_row(input logic [6:0] row, input logic [6:0] base,
                                          input logic [6:0] last);
    return row == last ? base : row + 7'd1;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [6:0] write_address [4];
  logic [6:0] read_address  [4];
  logic [7:0] row_count     [4];
  logic [3:0] room;
  logic [3:0] spare;
  logic [3:0] frame_open;
  logic [3:0] dropping;

  // First start in the row and the frame state after each segment
  logic       row_has_start;
  logic [1:0] row_first_start;
  logic [3:0] keep_from_start;
  logic       row_closes;

  always_comb begin
    row_has_start   = 1'b0;
    row_first_start = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (row_marker[7 * slot + SEG_VALID] && row_marker[7 * slot + SEG_START]) begin
        row_has_start   = 1'b1;
        row_first_start = slot[1:0];
      end
    end
    row_closes = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (row_marker[7 * slot + SEG_VALID] && row_marker[7 * slot + SEG_START]) begin
        row_closes = 1'b0;
      end
      if (row_marker[7 * slot + SEG_VALID] && row_marker[7 * slot + SEG_END]) begin
        row_closes = 1'b1;
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      keep_from_start[slot] = 2'(slot) >= row_first_start;
    end
  end

  // Room keeps one row free for the segment that cuts an open frame. A row
  // that ends with no frame open may take that last row, because no cut can
  // follow it.
  logic        fits;

  assign fits = room[row_port] || (spare[row_port] && row_closes);

  logic        write_enable;
  logic        write_cut;
  logic        write_resume;
  logic [27:0] write_marker;
  logic        write_frame_open;
  logic        cut_frame;
  logic        drop_start;
  logic        drop_begin;

  always_comb begin
    write_enable = 1'b0;
    write_cut    = 1'b0;
    write_resume = 1'b0;
    drop_start   = 1'b0;
    drop_begin   = 1'b0;
    write_marker = row_marker;
    if (row_valid && !dropping[row_port]) begin
      if (fits) begin
        write_enable = 1'b1;
      end else begin
        drop_begin   = 1'b1;
        write_cut    = frame_open[row_port];
        write_enable = frame_open[row_port];
      end
    end else if (row_valid && row_has_start && fits) begin
      write_enable = 1'b1;
      write_resume = 1'b1;
    end else if (row_valid && row_has_start) begin
      drop_start = 1'b1;
    end

    // A full region ends the open frame with one errored segment
    if (write_cut) begin
      write_marker                     = '0;
      write_marker[SEG_VALID]          = 1'b1;
      write_marker[SEG_END]            = 1'b1;
      write_marker[SEG_EMPTY +: 3]     = 3'd7;
      write_marker[SEG_ERROR]          = 1'b1;
    end else if (write_resume) begin
      for (int slot = 0; slot < 4; slot++) begin
        write_marker[7 * slot + SEG_VALID] = row_marker[7 * slot + SEG_VALID] && keep_from_start[slot];
      end
    end
  end

  assign cut_frame = drop_begin;

  always_comb begin
    write_frame_open = frame_open[row_port];
    for (int slot = 0; slot < 4; slot++) begin
      if (write_marker[7 * slot + SEG_VALID]) begin
        if (write_marker[7 * slot + SEG_START]) begin
          write_frame_open = 1'b1;
        end
        if (write_marker[7 * slot + SEG_END]) begin
          write_frame_open = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [3:0] waiting;
  logic [1:0] last_read_port;
  logic [1:0] pick_port;
  logic       read_enable;
  logic       read_issued;
  logic [1:0] read_issued_port;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      waiting[port] = row_count[port] != 8'd0;
    end
  end

  // Round robin from the port after the last one read
  always_comb begin
    pick_port = last_read_port;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(last_read_port + 2'(step))]) begin
        pick_port = 2'(last_read_port + 2'(step));
      end
    end
  end

  assign read_enable = !read_stall && (|waiting);

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================

  logic [7:0] count_next [4];
  logic [3:0] write_port_hit;
  logic [3:0] read_port_hit;
  logic [3:0] port_reset;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      write_port_hit[port] = write_enable && row_port == 2'(port);
      read_port_hit[port]  = read_enable && pick_port == 2'(port);
      count_next[port]     = row_count[port] + {7'd0, write_port_hit[port]} - {7'd0, read_port_hit[port]};
      port_reset[port]     = !cfg_port_enable[port] && row_count[port] == 8'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east) begin
      for (int port = 0; port < 4; port++) begin
        write_address[port] <= '0;
        read_address[port]  <= '0;
        row_count[port]     <= '0;
      end
      room           <= '0;
      spare          <= '0;
      frame_open     <= '0;
      dropping       <= '0;
      last_read_port <= 2'd0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (port_reset[port] && !write_port_hit[port]) begin
          write_address[port] <= region_base[port];
          read_address[port]  <= region_base[port];
          frame_open[port]    <= 1'b0;
          dropping[port]      <= 1'b0;
        end else begin
          if (write_port_hit[port]) begin
            write_address[port] <= next_row(write_address[port], region_base[port], region_last[port]);
          end
          if (read_port_hit[port]) begin
            read_address[port] <= next_row(read_address[port], region_base[port], region_last[port]);
          end
          if (row_valid && row_port == 2'(port)) begin
            frame_open[port] <= write_enable ? write_frame_open : frame_open[port] && !cut_frame;
            if (drop_begin) begin
              dropping[port] <= 1'b1;
            end else if (write_resume) begin
              dropping[port] <= 1'b0;
            end
          end
        end
        row_count[port] <= count_next[port];
        room[port]      <= region_size[port] - count_next[port] >= 8'd2;
        spare[port]     <= count_next[port] < region_size[port];
      end
      if (read_enable) begin
        last_read_port <= pick_port;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [6:0]  macro_write_address;
  logic [6:0]  macro_read_address;
  logic [63:0] macro_read_data [5];

  assign macro_write_address = write_address[row_port];
  assign macro_read_address  = read_address[pick_port];

  for (genvar column = 0; column < 4; column++) begin : g_data
    mac_sram_2p u_data (
      .clk           (clk_core),
      .write_enable  (write_enable),
      .write_address (macro_write_address),
      .write_data    (row_data[64 * column +: 64]),
      .read_enable   (read_enable),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data[column])
    );
  end

  mac_sram_2p u_marker (
    .clk           (clk_core),
    .write_enable  (write_enable),
    .write_address (macro_write_address),
    .write_data    ({36'd0, write_marker}),
    .read_enable   (read_enable),
    .read_address  (macro_read_address),
    .read_data     (macro_read_data[4])
  );

  // Macro output register
  always_ff @(posedge clk_rx_back) begin
    read_data   <= {macro_read_data[3], macro_read_data[2], macro_read_data[1], macro_read_data[0]};
    read_marker <= macro_read_data[4][27:0];
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east) begin
      read_issued      <= 1'b0;
      read_issued_port <= 2'd0;
      read_valid       <= 1'b0;
      read_port        <= 2'd0;
    end else begin
      read_issued      <= read_enable;
      read_issued_port <= pick_port;
      read_valid       <= read_issued;
      read_port        <= read_issued_port;
    end
  end

  // ==========================================================================
  // Status, counters and gate enable
  // ==========================================================================

  logic       occupied;
  logic [3:0] fifo_discard;
  logic [3:0] discard_carry;
  logic [3:0] row_port_hit;

  // A frame cut here delivered its start, so only a row with a start counts
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      row_port_hit[port] = row_valid && row_port == 2'(port);
      fifo_discard[port] = row_port_hit[port] && row_has_start && (drop_begin || drop_start);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east) begin
      occupied         <= 1'b0;
      rx_port_empty    <= 4'hF;
      rx_count_discard <= '0;
      discard_carry    <= '0;
    end else begin
      occupied <= 1'b0;
      for (int port = 0; port < 4; port++) begin
        if (count_next[port] != 8'd0) begin
          occupied <= 1'b1;
        end
        rx_port_empty[port] <= count_next[port] == 8'd0 && !pipe_port_busy[port] && !row_port_hit[port];
      end
      rx_count_discard <= pipe_discard_start | fifo_discard | discard_carry;
      discard_carry    <= (pipe_discard_start & fifo_discard)
                          | (discard_carry & (pipe_discard_start | fifo_discard));
    end
  end

  assign en_rx_back = occupied || read_issued || read_valid;

  // ==========================================================================
  // Frame counters
  // ==========================================================================

  // A frame counts when its end segment is written as data, under the kind
  // that the pipeline gave it, and a frame cut here counts as other. Frames
  // that lose their end here are not counted again.
  logic [3:0] end_written;
  logic [3:0] word_kinds;
  logic [3:0] fifth_kinds;

  always_comb begin
    word_kinds  = '0;
    fifth_kinds = '0;
    for (int slot = 0; slot < 4; slot++) begin
      end_written[slot] = write_enable && !write_cut && write_marker[7 * slot + SEG_VALID]
                          && write_marker[7 * slot + SEG_END];
      for (int kind = 0; kind < 4; kind++) begin
        if (end_written[slot] && row_kind[2 * slot +: 2] == 2'(kind)) begin
          if (slot == 0 && row_fifth) begin
            fifth_kinds[kind] = 1'b1;
          end else begin
            word_kinds[kind] = 1'b1;
          end
        end
      end
    end
  end

  // The fifth segment of a word is the only end of that word, and it can
  // share a row with an end of the next word
  logic [3:0] late_kinds;
  logic [3:0] count_now [4];
  logic [3:0] count_late [4];
  logic [3:0] count_carry [4];

  assign late_kinds = fifth_kinds | {write_cut, 3'd0};

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      count_now[port]  = row_port_hit[port] ? word_kinds : 4'd0;
      count_late[port] = row_port_hit[port] ? late_kinds : 4'd0;
    end
  end

  // Two counts of one kind in a cycle leave one for a later cycle. One carry
  // per kind is enough, because a word with a fifth segment has no other end.
  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east) begin
      for (int port = 0; port < 4; port++) begin
        count_carry[port] <= '0;
      end
      rx_count_frame  <= '0;
      rx_count_fcs    <= '0;
      rx_count_length <= '0;
      rx_count_other  <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        count_carry[port]     <= (count_now[port] & count_late[port])
                                 | (count_carry[port] & (count_now[port] | count_late[port]));
        rx_count_frame[port]  <= count_now[port][COUNT_FRAME] | count_late[port][COUNT_FRAME]
                                 | count_carry[port][COUNT_FRAME];
        rx_count_fcs[port]    <= count_now[port][COUNT_FCS] | count_late[port][COUNT_FCS]
                                 | count_carry[port][COUNT_FCS];
        rx_count_length[port] <= count_now[port][COUNT_LENGTH] | count_late[port][COUNT_LENGTH]
                                 | count_carry[port][COUNT_LENGTH];
        rx_count_other[port]  <= count_now[port][COUNT_OTHER] | count_late[port][COUNT_OTHER]
                                 | count_carry[port][COUNT_OTHER];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The macro output register loads in the cycle after a read
  always_ff @(posedge clk_core) begin
    if (!core_reset_rx_east && read_issued) begin
      gate_rx_back_open: assert (en_rx_back)
        else $error("rx back-end gate closed at a macro output load");
    end
    if (!core_reset_rx_east && write_enable) begin
      write_row_free: assert (row_count[row_port] < region_size[row_port])
        else $error("rx FIFO write into a full region");
    end
  end

endmodule
