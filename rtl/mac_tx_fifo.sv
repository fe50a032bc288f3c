// ============================================================================
// mac_tx_fifo.sv
// Transmit row FIFO with per-port regions
// ============================================================================

module mac_tx_fifo
  import mac_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_tx_pipe,
  input  logic          core_reset_tx_east,

  input  logic [3:0]    cfg_port_enable,
  input  logic [27:0]   cfg_region_base,
  input  logic [31:0]   cfg_region_size,

  input  logic          gearbox_row_valid,
  input  logic [1:0]    gearbox_row_port,
  input  logic [26:0]   gearbox_row_marker,
  input  logic [255:0]  gearbox_row_data,
  input  logic [3:0]    gearbox_discard,
  input  logic [3:0]    gearbox_cut,
  input  logic [3:0]    gearbox_port_idle,
  output logic [31:0]   fifo_free_rows,

  output logic [3:0]    marker_available,
  output logic [3:0]    frame_final,
  output logic [11:0]   frame_ready_events,
  input  logic          marker_read_valid,
  input  logic [1:0]    marker_read_port,
  output logic          marker_row_valid,
  output logic [1:0]    marker_row_port,
  output logic [26:0]   marker_row,
  input  logic          data_read_valid,
  input  logic [1:0]    data_read_port,
  output logic [255:0]  data_row,
  input  logic [1:0]    release_port,
  input  logic [2:0]    release_rows,

  output logic [3:0]    tx_port_empty,
  output logic [11:0]   tx_count_discard
);

  // ==========================================================================
  // Region pointers
  // ==========================================================================

  logic [6:0] write_pointer  [PORTS];
  logic [6:0] marker_pointer [PORTS];
  logic [6:0] data_pointer   [PORTS];
  logic [7:0] used_rows      [PORTS];
  logic [7:0] unread_markers [PORTS];
  logic [6:0] region_base    [PORTS];
  logic [7:0] region_size    [PORTS];
  logic [6:0] region_last    [PORTS];

  function automatic logic [6:0] next_row(input logic [6:0] pointer, input logic [6:0] base,
                                          input logic [6:0] last);
    return (pointer == last) ? base : pointer + 7'd1;
  endfunction

  // Region table registered locally to keep configuration wires out of the
  // pointer paths. The cycle of delay is never seen, because a region changes
  // only while its port is disabled and its pointers are held at the base.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      region_base[port] <= cfg_region_base[7*port +: 7];
      region_size[port] <= cfg_region_size[8*port +: 8];
      region_last[port] <= 7'({1'b0, cfg_region_base[7*port +: 7]} + cfg_region_size[8*port +: 8] - 8'd1);
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      fifo_free_rows[8*port +: 8] = region_size[port] - used_rows[port];
      marker_available[port]      = (unread_markers[port] != 8'd0);
    end
  end

  // ==========================================================================
  // Row write
  // ==========================================================================

  // A row that finds its region full is dropped with the rest of its frame,
  // so the gearbox never waits on one port. A row without a start is dropped
  // while no frame is open.
  logic       frame_open [PORTS];
  logic [3:0] slot_start;
  logic [3:0] slot_end;
  logic       row_full;
  logic       row_live;
  logic       row_drop;
  logic       row_write;
  logic [6:0] row_address;
  logic [26:0] row_marker;

  always_comb begin
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      slot_start[slot_index] = gearbox_row_marker[6*slot_index];
      slot_end[slot_index]   = gearbox_row_marker[6*slot_index + 1];
    end
    row_full         = (used_rows[gearbox_row_port] == region_size[gearbox_row_port]);
    row_live         = frame_open[gearbox_row_port] || (slot_start != 4'd0);
    row_drop         = !cfg_port_enable[gearbox_row_port] || row_full || !row_live;
    row_write        = gearbox_row_valid && !row_drop;
    row_address      = write_pointer[gearbox_row_port];
  end

  // Segments ahead of a start while no frame is open belong to a frame whose
  // start was dropped. They are stored with the start's row and marked by
  // error without end, which the pipeline drops and which never occurs
  // otherwise, since error counts on an end segment only.
  always_comb begin
    logic before_start;
    before_start = !frame_open[gearbox_row_port];
    row_marker   = gearbox_row_marker;
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      before_start = before_start && !slot_start[slot_index];
      row_marker[6*slot_index + 1] = slot_end[slot_index] && !before_start;
      row_marker[6*slot_index + 5] = before_start ? (3'(slot_index) < gearbox_row_marker[26:24]) :
                                     slot_end[slot_index] && gearbox_row_marker[6*slot_index + 5];
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic       marker_enable;
  logic [6:0] marker_address;
  logic [1:0] marker_port;
  logic       marker_pending;
  logic [1:0] marker_pending_port;
  logic       data_enable;
  logic [6:0] data_address;

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      marker_enable       <= 1'b0;
      marker_address      <= '0;
      marker_port         <= '0;
      marker_pending      <= 1'b0;
      marker_pending_port <= '0;
      data_enable         <= 1'b0;
      data_address        <= '0;
    end else begin
      marker_enable       <= marker_read_valid;
      marker_address      <= marker_pointer[marker_read_port];
      marker_port         <= marker_read_port;
      marker_pending      <= marker_enable;
      marker_pending_port <= marker_port;
      data_enable         <= data_read_valid;
      data_address        <= data_pointer[data_read_port];
    end
  end

  // ==========================================================================
  // Pointer update
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      logic write_here;
      logic marker_here;
      logic data_here;
      write_here  = row_write && (gearbox_row_port == 2'(port));
      marker_here = marker_read_valid && (marker_read_port == 2'(port));
      data_here   = data_read_valid && (data_read_port == 2'(port));

      if (core_reset_tx_east || !cfg_port_enable[port]) begin
        write_pointer[port]  <= region_base[port];
        marker_pointer[port] <= region_base[port];
        data_pointer[port]   <= region_base[port];
        used_rows[port]      <= '0;
        unread_markers[port] <= '0;
      end else begin
        if (write_here) begin
          write_pointer[port] <= next_row(write_pointer[port], region_base[port], region_last[port]);
        end
        if (marker_here) begin
          marker_pointer[port] <= next_row(marker_pointer[port], region_base[port], region_last[port]);
        end
        if (data_here) begin
          data_pointer[port] <= next_row(data_pointer[port], region_base[port], region_last[port]);
        end
        used_rows[port]      <= used_rows[port] + {7'd0, write_here} -
                                ((release_port == 2'(port)) ? {5'd0, release_rows} : 8'd0);
        unread_markers[port] <= unread_markers[port] + {7'd0, write_here} - {7'd0, marker_here};
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] data_read_word [4];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] marker_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 4; lane++) begin : g_data
    mac_sram_2p u_data (
      .clk           (clk_core),
      .write_enable  (row_write),
      .write_address (row_address),
      .write_data    (gearbox_row_data[64*lane +: 64]),
      .read_enable   (data_enable),
      .read_address  (data_address),
      .read_data     (data_read_word[lane])
    );
  end : g_data

  mac_sram_2p u_marker (
    .clk           (clk_core),
    .write_enable  (row_write),
    .write_address (row_address),
    .write_data    ({37'd0, row_marker}),
    .read_enable   (marker_enable),
    .read_address  (marker_address),
    .read_data     (marker_read_word)
  );

  // Macro outputs are registered before any logic
  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      marker_row_valid <= 1'b0;
      marker_row_port  <= '0;
    end else begin
      marker_row_valid <= marker_pending;
      marker_row_port  <= marker_pending_port;
    end
  end

  always_ff @(posedge clk_core) begin
    marker_row <= marker_read_word[26:0];
  end

  always_ff @(posedge clk_tx_pipe) begin
    data_row <= {data_read_word[3], data_read_word[2], data_read_word[1], data_read_word[0]};
  end

  // A port's stored frames are final once its last frame is closed and all
  // its rows have reached the marker queue. A frame cut with less than a
  // word stored then starts without waiting for more.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (core_reset_tx_east) begin
        frame_final[port] <= 1'b0;
      end else begin
        frame_final[port] <= !frame_open[port] && (unread_markers[port] == 8'd0) &&
                             !(marker_read_valid && marker_read_port == 2'(port)) &&
                             !(marker_enable && marker_port == 2'(port)) &&
                             !(marker_pending && marker_pending_port == 2'(port)) &&
                             !(marker_row_valid && marker_row_port == 2'(port));
      end
    end
  end

  // ==========================================================================
  // Frames ready to start
  // ==========================================================================

  // Each frame stored is reported ready once, when no more of it can arrive
  // or enough of it is stored: its end, a start or a cut closes it, or it
  // holds START_SEGMENTS segments, or its region has fewer than ROOM_ROWS
  // free rows. Frames become ready in the order they are written.
  localparam int START_SEGMENTS = 24;
  localparam int ROOM_ROWS      = 16;

  // A report leaves REPORT_DELAY cycles after the row that gave it. By the
  // port's next word the row's markers are then in the marker queue, also
  // when three other ports read before it, so a frame never starts and then
  // runs dry on rows that are already stored.
  localparam int REPORT_DELAY = 6;

  logic       frame_ready    [PORTS];
  logic [4:0] frame_segments [PORTS];
  logic       region_tight   [PORTS];
  logic [REPORT_DELAY-1:0][11:0] report_line;

  // A row holds the end of one frame and the starts of the next ones where
  // they came in one transfer, so each slot is taken in turn. A start in
  // slot 0 cuts a frame still open.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      logic       row_here;
      logic       open_next;
      logic       ready_next;
      logic [4:0] segments_next;
      logic [2:0] reports;

      row_here      = gearbox_row_valid && (gearbox_row_port == 2'(port));
      open_next     = frame_open[port];
      ready_next    = frame_ready[port];
      segments_next = frame_segments[port];
      reports       = '0;

      // Row of this port
      if (row_here && row_live) begin
        if (row_full) begin
          reports    = {2'd0, frame_open[port] && !frame_ready[port]};
          open_next  = 1'b0;
          ready_next = 1'b0;
        end else begin
          for (int slot_index = 0; slot_index < 4; slot_index++) begin
            if (3'(slot_index) < gearbox_row_marker[26:24]) begin
              if (slot_start[slot_index]) begin
                reports       = reports + {2'd0, open_next && !ready_next};
                open_next     = 1'b1;
                ready_next    = 1'b0;
                segments_next = '0;
              end
              if (open_next && segments_next < 5'(START_SEGMENTS)) begin
                segments_next = segments_next + 5'd1;
              end
              if (open_next && slot_end[slot_index]) begin
                reports    = reports + {2'd0, !ready_next};
                open_next  = 1'b0;
                ready_next = 1'b0;
              end
            end
          end
        end
      end

      // Cut after the row, size and room
      if (open_next && !ready_next &&
          (gearbox_cut[port] || region_tight[port] || segments_next >= 5'(START_SEGMENTS))) begin
        reports    = reports + 3'd1;
        ready_next = 1'b1;
      end
      if (gearbox_cut[port]) begin
        open_next  = 1'b0;
        ready_next = 1'b0;
      end

      if (core_reset_tx_east || !cfg_port_enable[port]) begin
        frame_open[port]     <= 1'b0;
        frame_ready[port]    <= 1'b0;
        frame_segments[port] <= '0;
        region_tight[port]   <= 1'b0;
        for (int stage = 0; stage < REPORT_DELAY; stage++) begin
          report_line[stage][3*port +: 3] <= '0;
        end
      end else begin
        frame_open[port]     <= open_next;
        frame_ready[port]    <= ready_next;
        frame_segments[port] <= segments_next;
        region_tight[port]   <= (fifo_free_rows[8*port +: 8] < 8'(ROOM_ROWS));
        report_line[0][3*port +: 3] <= reports;
        for (int stage = 1; stage < REPORT_DELAY; stage++) begin
          report_line[stage][3*port +: 3] <= report_line[stage - 1][3*port +: 3];
        end
      end
    end
  end

  assign frame_ready_events = report_line[REPORT_DELAY - 1];

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  // A frame that loses rows to a full region is counted once, at its first
  // dropped row. A row can cut the end of one frame and hold whole frames
  // after it, so each port gives a count of frames a cycle.
  always_ff @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      logic [2:0] events;
      events = {2'd0, gearbox_discard[port]};
      if (gearbox_row_valid && gearbox_row_port == 2'(port) && cfg_port_enable[port] && row_full && row_live) begin
        events = events + {2'd0, frame_open[port] && !slot_start[0]};
        for (int slot_index = 0; slot_index < 4; slot_index++) begin
          if (3'(slot_index) < gearbox_row_marker[26:24]) begin
            events = events + {2'd0, slot_start[slot_index]};
          end
        end
      end
      if (core_reset_tx_east) begin
        tx_count_discard[3*port +: 3] <= '0;
      end else begin
        tx_count_discard[3*port +: 3] <= events;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_tx_east) begin
      tx_port_empty <= '1;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        tx_port_empty[port] <= (used_rows[port] == 8'd0) && gearbox_port_idle[port];
      end
    end
  end

endmodule
