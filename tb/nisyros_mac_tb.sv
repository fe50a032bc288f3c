// ============================================================================
// nisyros_mac_tb.sv
// Self-checking top-level testbench of the MAC
// ============================================================================

`timescale 1ns/1ps

module nisyros_mac_tb;

  import mac_model_pkg::*;
  import mac_config_model_pkg::*;
  import mac_traffic_model_pkg::*;
  import mac_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Figures of the specification
  // --------------------------------------------------------------------------

  // RX latency in core cycles, from the edge that samples the word at the PCS
  // pins to the fab_clk_out edge that samples the segment at the fabric pins.
  // The end of a frame that needs a fifth segment takes one cycle more.
  localparam int  RX_LATENCY_FIRST   = 11;
  localparam int  RX_LATENCY_END     = 11;
  localparam int  RX_LATENCY_FIFTH   = 12;
  localparam int  RX_LATENCY_LIMIT   = 16;

  localparam int  CORE_RESET_CYCLES  = 16;
  localparam int  FAB_RESET_CYCLES   = 16;
  localparam int  READY_AFTER_RESET  = 32;
  localparam int  IN_FLIGHT_WORDS    = 8;
  localparam int  ROOM_ALLOWANCE     = 32;
  localparam int  CALENDAR_SETTLE    = 4;

  localparam int  RESET_ACT_CYCLES   = 12;

  // Transmit: core cycles from the fabric edge that takes the segment
  // completing a row until the row is in the FIFO, and from the plan of a
  // port's word until it leaves the pins, with margin over the 7 edges of
  // pcs_tx_ready
  localparam int  TX_FIFO_CYCLES     = 40;
  localparam int  TX_PLAN_CYCLES     = 16;

  // Core cycles for a port's two short frames to leave once the fabric
  // has four transfers to send: 8 to take them, 48 to the pins, and four
  // of the port's words at one slot in four, with margin
  localparam int  CLOSE_PAIR_CYCLES  = 120;

  // Core cycles from the fall of core_rst_n to the first fab_clk_out edge
  // that must find fab_tx_ready at 0. The transfer queue is already being
  // cleared there.
  localparam int  CORE_RESET_READY_CYCLES = 4;
  localparam int  ANSWER_CYCLES      = 64;
  localparam int  WATCHDOG_CYCLES    = 60000;
  localparam int  GATE_QUIET_CYCLES  = 32;

  // Port rates as PCS words per core cycle
  localparam real RATE_200G = 200.0 / 272.0;
  localparam real RATE_100G = 100.0 / 272.0;
  localparam real RATE_50G  = 50.0 / 272.0;
  localparam real RATE_25G  = 25.0 / 272.0;
  localparam real RATE_10G  = 10.0 / 272.0;

  localparam int  PACE_THRESHOLD = 8;
  localparam int  READY_HIGH     = 0;
  localparam int  READY_LOW      = 1;
  localparam int  READY_PACED    = 2;

  // --------------------------------------------------------------------------
  // Pins and design
  // --------------------------------------------------------------------------

  logic         core_clk             = 0;
  logic         scan_clk             = 0;
  logic         core_rst_n           = 0;
  logic         fab_rst_n            = 0;
  logic         fab_clk_out;
  logic         scan_mode            = 0;
  logic         scan_en              = 0;
  logic [15:0]  scan_in              = '0;
  logic [15:0]  scan_out;
  logic [255:0] pcs_tx_data;
  logic [31:0]  pcs_tx_ctrl;
  logic [1:0]   pcs_tx_port;
  logic         pcs_tx_valid;
  logic [3:0]   pcs_tx_ready         = '1;
  logic [255:0] pcs_rx_data          = '0;
  logic [31:0]  pcs_rx_ctrl          = '0;
  logic [1:0]   pcs_rx_port          = '0;
  logic         pcs_rx_valid         = 0;
  logic [3:0]   pcs_link_up          = '1;
  logic         fab_tx_valid         = 0;
  logic [511:0] fab_tx_data          = '0;
  logic [7:0]   fab_tx_segment_valid = '0;
  logic [7:0]   fab_tx_start         = '0;
  logic [7:0]   fab_tx_end           = '0;
  logic [23:0]  fab_tx_empty         = '0;
  logic [7:0]   fab_tx_error         = '0;
  logic [23:0]  fab_tx_tag           = '0;
  logic         fab_tx_ready;
  logic [3:0]   fab_tx_room;
  logic         fab_rx_valid;
  logic [511:0] fab_rx_data;
  logic [7:0]   fab_rx_segment_valid;
  logic [7:0]   fab_rx_start;
  logic [7:0]   fab_rx_end;
  logic [23:0]  fab_rx_empty;
  logic [7:0]   fab_rx_error;
  logic [23:0]  fab_rx_tag;

  nisyros_mac dut (
    .core_clk             (core_clk),
    .scan_clk             (scan_clk),
    .core_rst_n           (core_rst_n),
    .fab_rst_n            (fab_rst_n),
    .fab_clk_out          (fab_clk_out),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .pcs_tx_data          (pcs_tx_data),
    .pcs_tx_ctrl          (pcs_tx_ctrl),
    .pcs_tx_port          (pcs_tx_port),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_ready         (pcs_tx_ready),
    .pcs_rx_data          (pcs_rx_data),
    .pcs_rx_ctrl          (pcs_rx_ctrl),
    .pcs_rx_port          (pcs_rx_port),
    .pcs_rx_valid         (pcs_rx_valid),
    .pcs_link_up          (pcs_link_up),
    .fab_tx_valid         (fab_tx_valid),
    .fab_tx_data          (fab_tx_data),
    .fab_tx_segment_valid (fab_tx_segment_valid),
    .fab_tx_start         (fab_tx_start),
    .fab_tx_end           (fab_tx_end),
    .fab_tx_empty         (fab_tx_empty),
    .fab_tx_error         (fab_tx_error),
    .fab_tx_tag           (fab_tx_tag),
    .fab_tx_ready         (fab_tx_ready),
    .fab_tx_room          (fab_tx_room),
    .fab_rx_valid         (fab_rx_valid),
    .fab_rx_data          (fab_rx_data),
    .fab_rx_segment_valid (fab_rx_segment_valid),
    .fab_rx_start         (fab_rx_start),
    .fab_rx_end           (fab_rx_end),
    .fab_rx_empty         (fab_rx_empty),
    .fab_rx_error         (fab_rx_error),
    .fab_rx_tag           (fab_rx_tag)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  real               period_ns;
  int                watchdog;
  real               high_ns;
  string             test_name;
  int unsigned       seed;

  mac_tb_env         env;
  mac_random         random;
  mac_config_model   cfg;
  mac_tx_model       tx_model;
  mac_rx_model       rx_model;
  tx_source          source;
  pcs_tx_checker     tx_check [PORTS];
  fab_rx_checker     rx_check [PORTS];

  longint            core_cycle       = 0;
  bit                started          = 0;
  bit                fab_edge_pending = 0;
  bit                traffic_on       = 0;

  // Fabric transmit driver
  transfer_t         held;
  bit                holding            = 0;
  bit                tx_drive_on        = 0;
  logic [3:0]        room_previous      = '0;
  int                room_used [PORTS];
  int                allowance_spent [PORTS];
  bit                ignore_room [PORTS];
  bit                room_strict [PORTS];
  longint            ready_rise_cycle   = -1;
  longint            first_accept_cycle = -1;
  bit                ready_previous     = 0;
  int                fab_cycles_counted = 0;
  int                fab_ready_cycles   = 0;
  logic [3:0]        room_seen_low      = '0;

  // A fabric that paces a region itself keeps the rows it has sent, less
  // those that have left the PCS, within the region
  int                pace_rows [PORTS];
  longint            rows_taken [PORTS];
  longint            rows_base [PORTS];
  int                pace_segments [PORTS];
  int                pace_frame_rows [PORTS];
  bit                pace_open [PORTS];
  bit                pace_cut [PORTS];
  bit                core_ready_check = 0;

  // PCS transmit side
  int                ready_mode [PORTS];
  real               ready_rate [PORTS];
  int                pcs_level [PORTS];
  real               pcs_credit [PORTS];
  logic [15:0]       ready_history [PORTS];
  int                ready_high_run [PORTS];
  int                tx_words [PORTS];
  longint            stop_bytes [PORTS];
  int                stop_index [PORTS];
  logic [15:0]       slot_candidates = '1;
  longint            slot_holdoff    = 0;
  longint            slot_words      = 0;

  // PCS receive side
  real               rx_credit [PORTS];

  // Resets
  longint            core_assert_cycle  = -1;
  longint            fab_assert_cycle   = -1;
  longint            core_release_cycle = -1;
  bit                ready_deadline_on  = 0;
  longint            ready_deadline     = 0;

  // Clock checks
  real               fab_rise_time       = -1.0;
  bit                clock_check_on      = 0;
  int                fab_periods_checked = 0;

  // Gate enables at idle
  bit                gate_check_on    = 0;
  longint            tx_event_cycle   = 0;
  longint            rx_event_cycle   = 0;
  longint            fab_rx_cycle     = 0;
  longint            config_cycle     = 0;
  longint            reset_cycle      = 0;
  logic [3:0]        link_previous    = '1;
  bit                fabric_open [8];
  bit                gate_reported [GATES];
  int                gate_cycles [GATES];

  // Port plans
  int                base_plan [PORTS];
  int                size_plan [PORTS];
  bit                gap_plan [PORTS];
  logic [2:0]        calendar_plan [CALENDAR_SLOTS] = '{default: '0};

  // --------------------------------------------------------------------------
  // Core cycle count and fab_clk_out
  // --------------------------------------------------------------------------

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // fab_clk_out rises with core_clk, stays high for the high phase of
  // core_clk and repeats every two core periods. A reset may stretch a low
  // phase but never shorten a period.
  always @(posedge fab_clk_out) begin
    if (clock_check_on) begin
      real period;
      period = $realtime - fab_rise_time;
      if (core_clk !== 1'b1) report_error("fab_clk_out rises away from a core_clk rising edge");
      if (period < 2.0 * period_ns - 0.002 || period > 3.0 * period_ns + 0.002 ||
          (period > 2.0 * period_ns + 0.002 && period < 3.0 * period_ns - 0.002)) begin
        report_error($sformatf("fab_clk_out period of %0.3f ns", period));
      end else if (period > 2.0 * period_ns + 0.002 &&
                   !(core_release_cycle >= 0 && core_cycle - core_release_cycle < 16)) begin
        report_error($sformatf("fab_clk_out period of %0.3f ns away from a core reset release", period));
      end
      fab_periods_checked++;
    end
    fab_rise_time    = $realtime;
    fab_edge_pending = 1;
  end

  always @(negedge fab_clk_out) begin
    if (clock_check_on) begin
      real high;
      high = $realtime - fab_rise_time;
      if (high < high_ns - 0.002 || high > high_ns + 0.002) begin
        report_error($sformatf("fab_clk_out high for %0.3f ns", high));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric receive monitor
  // --------------------------------------------------------------------------

  function automatic void monitor_fab_rx(longint sample_cycle);
    if ($isunknown(fab_rx_valid)) begin
      report_error("fab_rx_valid is unknown");
      return;
    end
    if (!fab_rx_valid) return;
    fab_rx_cycle = sample_cycle;
    if ($isunknown(fab_rx_segment_valid)) report_error("fab_rx_segment_valid is unknown");
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      logic [2:0] tag;
      if (fab_rx_segment_valid[slot] !== 1'b1) continue;
      tag = fab_rx_tag[3*slot +: 3];
      if ($isunknown({tag, fab_rx_start[slot], fab_rx_end[slot], fab_rx_error[slot]}) ||
          (fab_rx_end[slot] && $isunknown(fab_rx_empty[3*slot +: 3]))) begin
        report_error($sformatf("unknown flags in fabric rx segment %0d", slot));
        continue;
      end
      if (tag == CONFIG_TAG) begin
        env.answer_segment(fab_rx_data[64*slot +: 64], fab_rx_start[slot], fab_rx_end[slot],
                           fab_rx_empty[3*slot +: 3], fab_rx_error[slot], slot, sample_cycle);
      end else if (tag < PORTS) begin
        rx_check[tag].push_segment(fab_rx_data[64*slot +: 64], fab_rx_start[slot], fab_rx_end[slot],
                                   fab_rx_empty[3*slot +: 3], fab_rx_error[slot], sample_cycle);
      end else begin
        report_error($sformatf("fabric rx segment %0d with tag %0d", slot, tag));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fabric transmit driver
  // --------------------------------------------------------------------------

  function automatic bit holding_config();
    if (!holding) return 0;
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      if (held.segment_valid[slot] && held.tag[3*slot +: 3] == CONFIG_TAG) return 1;
    end
    return 0;
  endfunction

  // Inputs change at the falling edge of fab_clk_out, after fab_tx_ready
  // and fab_tx_room have taken their values for the next rising edge
  function automatic void drive_fab_tx(longint edge_cycle);
    logic [3:0] room_now;
    logic       ready_now;
    int         count [PORTS];
    room_now  = fab_tx_room;
    ready_now = fab_tx_ready;
    if ($isunknown({room_now, ready_now})) begin
      report_error("fab_tx_ready or fab_tx_room is unknown");
      room_now  = '0;
      ready_now = 0;
    end
    fab_cycles_counted++;
    if (ready_now) fab_ready_cycles++;
    room_seen_low |= ~room_now;
    if (ready_now && !ready_previous) ready_rise_cycle = edge_cycle;
    ready_previous = ready_now;

    // An edge that samples fab_tx_room at 1 takes a whole transfer, and
    // each fall of the room opens a new allowance from that edge on
    for (int port = 0; port < PORTS; port++) begin
      if (room_previous[port] && !room_now[port]) room_used[port] = 0;
    end
    if (core_ready_check && !core_rst_n && core_assert_cycle >= 0 && ready_now &&
        edge_cycle - (core_assert_cycle + 1) >= CORE_RESET_READY_CYCLES) begin
      report_error($sformatf("fab_tx_ready is 1 at the fab_clk_out edge %0d core cycles after core_rst_n fell",
                             edge_cycle - (core_assert_cycle + 1)));
    end
    if (!holding) begin
      held = '0;
      if (tx_drive_on) begin
        for (int port = 0; port < PORTS; port++) begin
          if (ignore_room[port] || room_now[port]) begin
            source.budget[port] = -1;
          end else begin
            source.budget[port] = (room_used[port] >= ROOM_ALLOWANCE) ? 0 : ROOM_ALLOWANCE - room_used[port];
          end
          if (pace_rows[port] > 0) source.budget[port] = paced_budget(port);

          // A strict fabric takes none of the allowance
          if (room_strict[port]) source.budget[port] = room_now[port] ? -1 : 0;
        end
        held = source.build();
      end
    end

    fab_tx_valid         <= held.valid;
    fab_tx_data          <= held.data;
    fab_tx_segment_valid <= held.segment_valid;
    fab_tx_start         <= held.start;
    fab_tx_end           <= held.last;
    fab_tx_empty         <= held.empty;
    fab_tx_error         <= held.error;
    fab_tx_tag           <= held.tag;

    if (held.valid) tx_event_cycle = edge_cycle;
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      if (held.valid && held.segment_valid[slot] && held.tag[3*slot +: 3] == CONFIG_TAG) config_cycle = edge_cycle;
    end
    if (held.valid && ready_now) begin
      for (int slot = 0; slot < SEGMENTS; slot++) begin
        if (!held.segment_valid[slot] || (held.tag[3*slot +: 3] >= PORTS && held.tag[3*slot +: 3] != CONFIG_TAG)) continue;
        if (held.start[slot]) fabric_open[held.tag[3*slot +: 3]] = 1;
        if (held.last[slot]) fabric_open[held.tag[3*slot +: 3]] = 0;
      end
      count_rows(held);
      env.accept_transfer(held, edge_cycle, count);
      for (int port = 0; port < PORTS; port++) begin
        if (!room_now[port]) room_used[port] += count[port];
        if (!room_now[port] && room_used[port] >= ROOM_ALLOWANCE && count[port] > 0) allowance_spent[port]++;
      end
      if (first_accept_cycle < 0) first_accept_cycle = edge_cycle;
      holding = 0;
    end else begin
      holding = held.valid;
    end
    record_room_edge(edge_cycle, room_now, held.valid && ready_now);
    room_previous = room_now;
  endfunction

  // Rows of an accepted transfer as the region stores them: each frame
  // starts a row, and a segment without a frame takes none
  function automatic void count_rows(transfer_t transfer);
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      int port;
      if (!transfer.segment_valid[slot] || transfer.tag[3*slot +: 3] >= PORTS) continue;
      port = int'(transfer.tag[3*slot +: 3]);
      if (transfer.start[slot]) begin
        pace_open[port]       = 1;
        pace_cut[port]        = 0;
        pace_segments[port]   = 0;
        pace_frame_rows[port] = 0;
      end
      if (!pace_open[port]) continue;

      // The rest of a frame that the port has already ended with /E/ is
      // discarded and takes no row
      if (!transfer.start[slot] && tx_model.open_frame[port] != null && tx_model.open_frame[port].consumed) continue;
      if (pace_segments[port] % ROW_SEGMENTS == 0) begin
        rows_taken[port]++;
        pace_frame_rows[port]++;
      end
      pace_segments[port]++;
      if (transfer.last[slot]) pace_open[port] = 0;
    end
  endfunction

  // The source takes a start as a whole row and other segments as a
  // quarter, so four segments a free row, and the free places of the open
  // row, never overfill the region. A frame that the port ended with /E/
  // while the fabric was still sending it holds only the rows that left.
  function automatic int paced_budget(int port);
    longint used;
    int     open_places;
    if (pace_open[port] && !pace_cut[port] && tx_model.open_frame[port] != null && tx_model.open_frame[port].consumed) begin
      rows_taken[port] -= pace_frame_rows[port] - (tx_check[port].last_bytes + 8 * ROW_SEGMENTS - 1) / (8 * ROW_SEGMENTS);
      pace_cut[port] = 1;
    end
    used        = rows_taken[port] - (tx_check[port].rows_left() - rows_base[port]);
    open_places = pace_open[port] ? (ROW_SEGMENTS - pace_segments[port] % ROW_SEGMENTS) % ROW_SEGMENTS : 0;
    return open_places + ((used >= pace_rows[port]) ? 0 : int'(ROW_SEGMENTS * (pace_rows[port] - used)));
  endfunction

  // The region is empty when pacing starts
  function automatic void pace_region(int port, int rows);
    pace_rows[port]     = rows;
    rows_taken[port]    = 0;
    rows_base[port]     = tx_check[port].rows_left();
    pace_segments[port] = 0;
    pace_open[port]     = 0;
    pace_cut[port]      = 0;
  endfunction

  // --------------------------------------------------------------------------
  // PCS transmit monitor and pcs_tx_ready
  // --------------------------------------------------------------------------

  // The slot index counts from the core reset, so the words follow the
  // calendar at one offset from the reset release, the same after every
  // reset. The offset is found by elimination.
  function automatic void check_slot(logic valid, logic [1:0] port);
    logic [15:0] remaining;
    if (env.views_pending || core_cycle < env.view_change_cycle + 24 || core_cycle < slot_holdoff) return;
    if (!core_rst_n || core_release_cycle < 0 || core_cycle < core_release_cycle + 48) return;
    remaining = slot_candidates;
    for (int offset = 0; offset < CALENDAR_SLOTS; offset++) begin
      logic [2:0] entry;
      bit         expect_word;
      if (!remaining[offset]) continue;
      entry       = env.calendar_view[int'(core_cycle - core_release_cycle + offset) % CALENDAR_SLOTS];
      expect_word = entry[2] && env.enable_view[entry[1:0]];
      if (expect_word && ready_history[entry[1:0]][15:1] != 15'h7FFF) continue;
      if (valid != expect_word || (valid && port != entry[1:0])) remaining[offset] = 0;
    end
    slot_words++;
    if (remaining == 0) begin
      report_error($sformatf("pcs tx words do not follow the calendar (valid %0b port %0d)", valid, port));
      slot_candidates = '1;
      slot_holdoff    = core_cycle + 64;
    end else begin
      slot_candidates = remaining;
    end
  endfunction

  function automatic void monitor_pcs_tx();
    if ($isunknown(pcs_tx_valid)) begin
      report_error("pcs_tx_valid is unknown");
      return;
    end
    check_slot(pcs_tx_valid, pcs_tx_port);
    if (!pcs_tx_valid) return;
    if ($isunknown({pcs_tx_port, pcs_tx_ctrl})) begin
      report_error("pcs_tx_port or pcs_tx_ctrl is unknown");
      return;
    end
    if (ready_history[pcs_tx_port][IN_FLIGHT_WORDS:0] == '0) begin
      report_error($sformatf("pcs tx word for port %0d with pcs_tx_ready low at %0d edges",
                             pcs_tx_port, IN_FLIGHT_WORDS + 1));
    end
    if (!env.enable_view[pcs_tx_port] && !env.views_pending && core_cycle > env.view_change_cycle + 24) begin
      report_error($sformatf("pcs tx word for disabled port %0d", pcs_tx_port));
    end
    if (pcs_tx_data !== {32{CHAR_IDLE}} || pcs_tx_ctrl !== '1) tx_event_cycle = core_cycle;
    tx_words[pcs_tx_port]++;
    pcs_level[pcs_tx_port]++;
    if (pcs_level[pcs_tx_port] > PACE_THRESHOLD + IN_FLIGHT_WORDS + 1) begin
      report_error($sformatf("PCS lane %0d overflows", pcs_tx_port));
      pcs_level[pcs_tx_port] = 0;
    end
    tx_check[pcs_tx_port].push_word(pcs_tx_data, pcs_tx_ctrl, core_cycle);

    // Stop after the word that carries a planned frame end. pcs_tx_ready
    // falls before the next edge, in time for a port with one slot in 8 or
    // fewer.
    if (stop_bytes[pcs_tx_port] >= 0 && tx_check[pcs_tx_port].sent_bytes >= stop_bytes[pcs_tx_port]) begin
      ready_mode[pcs_tx_port] = READY_LOW;
      stop_index[pcs_tx_port] = (tx_check[pcs_tx_port].sent_bytes == stop_bytes[pcs_tx_port]) ?
                                tx_check[pcs_tx_port].last_byte_index : -1;
      stop_bytes[pcs_tx_port] = -1;
    end
  endfunction

  // A paced port models a PCS lane buffer that drains at the line rate and
  // asks for words while it holds fewer than PACE_THRESHOLD
  function automatic void drive_pcs_tx_ready();
    logic [3:0] ready;
    for (int port = 0; port < PORTS; port++) begin
      if (ready_mode[port] == READY_PACED) begin
        pcs_credit[port] += ready_rate[port];
        if (pcs_credit[port] >= 1.0 && pcs_level[port] > 0) begin
          pcs_level[port]--;
          pcs_credit[port] -= 1.0;
        end
        if (pcs_level[port] == 0 && pcs_credit[port] > 1.0) pcs_credit[port] = 1.0;
        ready[port] = pcs_level[port] < PACE_THRESHOLD;
      end else begin
        pcs_level[port]  = 0;
        pcs_credit[port] = 0.0;
        ready[port]      = (ready_mode[port] == READY_HIGH);
      end
      ready_history[port]  = {ready_history[port][14:0], ready[port]};
      ready_high_run[port] = ready[port] ? ready_high_run[port] + 1 : 0;
    end
    pcs_tx_ready <= ready;
  endfunction

  // --------------------------------------------------------------------------
  // PCS receive driver
  // --------------------------------------------------------------------------

  function automatic void drive_pcs_rx();
    int           chosen;
    real          best;
    logic [255:0] data;
    logic [31:0]  ctrl;
    chosen = -1;
    best   = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      if (env.rx_rate[port] <= 0.0) continue;
      rx_credit[port] += env.rx_rate[port];
      if (rx_credit[port] > 2.0) rx_credit[port] = 2.0;
      if (rx_credit[port] >= 1.0 && rx_credit[port] > best) begin
        best   = rx_credit[port];
        chosen = port;
      end
    end
    if (chosen < 0 && env.quiet_fill) begin
      pcs_rx_valid <= 0;
      pcs_rx_data  <= {32{CHAR_IDLE}};
      pcs_rx_ctrl  <= '1;
      return;
    end
    if (chosen < 0) begin
      pcs_rx_valid <= 0;
      pcs_rx_data  <= {8{env.fill_random.next()}};
      pcs_rx_ctrl  <= env.fill_random.next();
      pcs_rx_port  <= 2'(env.fill_random.next());
      return;
    end
    rx_credit[chosen] -= 1.0;
    env.rx_sources[chosen].next_word(data, ctrl);
    if (data !== {32{CHAR_IDLE}} || ctrl !== '1) rx_event_cycle = core_cycle + 1;
    pcs_rx_valid <= 1;
    pcs_rx_port  <= 2'(chosen);
    pcs_rx_data  <= data;
    pcs_rx_ctrl  <= ctrl;
    rx_model.push_word(chosen, data, ctrl, core_cycle + 1);
  endfunction

  // --------------------------------------------------------------------------
  // Outputs during and after reset
  // --------------------------------------------------------------------------

  function automatic void check_reset_outputs();
    bit core_acting;
    bit fab_acting;
    core_acting = !core_rst_n && core_assert_cycle >= 0 && core_cycle >= core_assert_cycle + RESET_ACT_CYCLES;
    fab_acting  = !fab_rst_n && fab_assert_cycle >= 0 && core_cycle >= fab_assert_cycle + RESET_ACT_CYCLES;
    if (core_acting && pcs_tx_valid !== 1'b0) report_error("pcs_tx_valid is not 0 during core reset");
    if ((core_acting || fab_acting) && (fab_tx_ready !== 1'b0 || fab_tx_room !== 4'b0 || fab_rx_valid !== 1'b0)) begin
      report_error($sformatf("fab_tx_ready %b, fab_tx_room %b, fab_rx_valid %b %0d cycles into a %s reset",
                             fab_tx_ready, fab_tx_room, fab_rx_valid,
                             core_cycle - (core_acting ? core_assert_cycle : fab_assert_cycle),
                             core_acting ? "core" : "fab"));
    end
    if (ready_deadline_on) begin
      if (fab_tx_ready === 1'b1) begin
        ready_deadline_on = 0;
      end else if (core_cycle > ready_deadline) begin
        report_error($sformatf("fab_tx_ready still low %0d core cycles after the reset release", READY_AFTER_RESET));
        ready_deadline_on = 0;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Regional gate enables at idle
  // --------------------------------------------------------------------------

  function automatic bit transmit_held();
    if (holding || source.queued_total() > 0) return 1;
    foreach (fabric_open[tag]) if (fabric_open[tag]) return 1;
    for (int port = 0; port < PORTS; port++) begin
      if (tx_model.expected[port].size() > 0 || tx_check[port].in_frame) return 1;
    end
    return 0;
  endfunction

  function automatic bit receive_held();
    for (int port = 0; port < PORTS; port++) begin
      if (rx_model.expected[port].size() > 0) return 1;
    end
    return 0;
  endfunction

  // Cycles since the last event of the gate's region, or -1 while the
  // region holds a frame or a request
  function automatic longint gate_idle_cycles(int gate);
    longint last;
    bit     held;
    held = env.answers.size() > 0 || source.config_queue.size() > 0;
    last = (reset_cycle > config_cycle) ? reset_cycle : config_cycle;
    case (GATE_NAMES[gate])
      "tx_back", "tx_pipe", "tx_mark": begin
        held = held || transmit_held();
        if (tx_event_cycle > last) last = tx_event_cycle;
      end
      "rx_pipe", "rx_back", "fab_rx": begin
        held = held || receive_held();
        if (rx_event_cycle > last) last = rx_event_cycle;
        if (fab_rx_cycle > last) last = fab_rx_cycle;
      end
      default: begin
        held = held || transmit_held() || receive_held();
        if (tx_event_cycle > last) last = tx_event_cycle;
        if (rx_event_cycle > last) last = rx_event_cycle;
        if (fab_rx_cycle > last) last = fab_rx_cycle;
      end
    endcase
    return held ? -1 : core_cycle - last;
  endfunction

  // The probe samples each enable at the core_clk edge before this falling
  // edge, so a region counts as idle one cycle later than stated.
  function automatic void check_gate_enables();
    if (!gate_check_on) return;
    for (int gate = 0; gate < GATES; gate++) begin
      longint idle;
      idle = gate_idle_cycles(gate);
      if (!started || gate_probes[gate] != 1 || idle <= GATE_QUIET_CYCLES + 1) begin
        gate_reported[gate] = 0;
        continue;
      end
      gate_cycles[gate]++;
      if (gate_enable[gate] !== 1'b0 && !gate_reported[gate]) begin
        report_error($sformatf("clock gate u_gate_%s enable is %b with its region idle for %0d cycles",
                               GATE_NAMES[gate], gate_enable[gate], idle - 1));
        gate_reported[gate] = 1;
      end
    end
  endfunction

  // A run asked to check the enables fails where the probes did not find
  // exactly one cell of each gate
  function automatic void report_gate_enables();
    string counts;
    if (!gate_check_on) return;
    counts = "";
    for (int gate = 0; gate < GATES; gate++) begin
      counts = {counts, $sformatf(" %s %0d", GATE_NAMES[gate], gate_cycles[gate])};
      if (gate_probes[gate] != 1) begin
        report_error($sformatf("gate enables: %0d cells of gate u_gate_%s found", gate_probes[gate], GATE_NAMES[gate]));
      end
    end
    report_note({"gate enables: idle cycles checked,", counts});
  endfunction

  // --------------------------------------------------------------------------
  // Engine: the bench acts at the falling edge of core_clk
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    cycle_now = core_cycle;
    if (!core_rst_n || !fab_rst_n) reset_cycle = core_cycle;
    if (pcs_link_up != link_previous) rx_event_cycle = core_cycle;
    link_previous = pcs_link_up;
    if (started) begin
      if (fab_edge_pending) begin
        fab_edge_pending    = 0;
        env.answers_at_edge = 0;
        monitor_fab_rx(core_cycle + 2);
        drive_fab_tx(core_cycle + 2);
      end
      monitor_pcs_tx();
      check_reset_outputs();
      check_gate_enables();
    end
    fab_edge_pending = 0;
    drive_pcs_tx_ready();
    drive_pcs_rx();
  end

  always @(posedge core_clk) begin
    if (traffic_on) env.top_up();
  end

  // --------------------------------------------------------------------------
  // Waiting and configuration access
  // --------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_keep();
    while (env.keeping()) wait_cycles(50);
  endtask

  task automatic drain(int timeout, string where);
    for (int waited = 0; waited < timeout && !env.drained(holding, holding_config()); waited++) begin
      @(posedge core_clk);
    end
    for (int waited = 0; waited < 300 && env.optional_pending(); waited++) begin
      @(posedge core_clk);
    end
    wait_cycles(64);
    env.report_leftovers(where, holding, holding_config(), fab_tx_ready, fab_tx_room);
  endtask

  task automatic wait_answer(byte unsigned sequence_number);
    for (int waited = 0; waited < 3000 && !env.answer_done[sequence_number]; waited++) begin
      @(posedge core_clk);
    end
    if (!env.answer_done[sequence_number]) report_error($sformatf("no answer to request %0d", sequence_number));
  endtask

  // Writes settle before the traffic models follow them
  task automatic cfg_access(byte unsigned opcode, logic [15:0] address, logic [31:0] value, int expected_status);
    wait_answer(env.send_request(opcode, address, value, expected_status));
    if (opcode == OP_WRITE) begin
      wait_cycles(CALENDAR_SETTLE + 4);
      env.refresh_views();
    end
  endtask

  task automatic cfg_write(logic [15:0] address, logic [31:0] value, int expected_status = STATUS_OK);
    cfg_access(OP_WRITE, address, value, expected_status);
  endtask

  task automatic cfg_read(logic [15:0] address, int expected_status = STATUS_OK);
    cfg_access(OP_READ, address, 0, expected_status);
  endtask

  // Read every counter and compare with the model; traffic must be quiet.
  // Reads go four at a time so that none meets the outstanding limit.
  task automatic check_counters(string where);
    source.invalid_percent = 0;
    drain(2000, where);
    env.set_counter_rules();
    for (int group = 0; group < 2 * PORTS + 2; group++) wait_answer(env.read_counter_group(group / 2, group % 2));
    drain(2000, where);
  endtask

  function automatic void set_tx_ready(int port, int mode, real rate = 0.0);
    ready_mode[port] = mode;
    ready_rate[port] = rate;
  endfunction

  function automatic logic [31:0] region_plan(int port);
    return {15'd0, gap_plan[port], 8'(size_plan[port]), 1'b0, 7'(base_plan[port])};
  endfunction

  // Disable every port, then set regions, calendar and enables
  task automatic configure_ports(logic [3:0] enable);
    cfg_write(ADDR_PORT_ENABLE, 0);
    for (int port = 0; port < PORTS; port++) cfg_write(ADDR_REGION + 16'(4 * port), region_plan(port));
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      cfg_write(ADDR_CALENDAR + 16'(4 * slot), {29'd0, calendar_plan[slot]});
    end
    cfg_write(ADDR_PORT_ENABLE, {28'd0, enable});
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The design's assertions are held off until the first reset has acted,
  // because a random start state can break them before it
  task automatic power_up();
    $assertoff;
    core_rst_n = 0;
    fab_rst_n  = 0;
    wait_cycles(CORE_RESET_CYCLES + 8);
    #(0.2);
    core_rst_n         = 1;
    fab_rst_n          = 1;
    core_release_cycle = core_cycle;
    env.refresh_views();
    for (int waited = 0; waited <= READY_AFTER_RESET + 2 && fab_tx_ready !== 1'b1; waited++) begin
      @(negedge core_clk);
    end
    if (fab_tx_ready !== 1'b1) report_error("fab_tx_ready not high after the first reset");
    $asserton;
    started        = 1;
    tx_drive_on    = 1;
    clock_check_on = 1;
    wait_cycles(8);
  endtask

  // Frames that a reset may cut become optional in the models, and the
  // fabric stops sending
  task automatic assert_resets(bit core, bit fab);
    tx_drive_on = 0;
    holding     = 0;
    traffic_on  = 0;
    for (int port = 0; port < PORTS; port++) begin
      source.abandon(port);
      tx_model.abandon_open(port);
      rx_model.optional_window[port] = 1;
      rx_check[port].drop_allowed    = 1;
    end
    tx_model.mark_all_optional();
    rx_model.mark_all_optional();
    fabric_open = '{default: 0};
    if (core) begin
      rx_model.abandon_all();
      for (int port = 0; port < PORTS; port++) env.rx_sources[port].flush();
      core_rst_n        = 0;
      core_assert_cycle = core_cycle;
    end
    if (fab) begin
      fab_rst_n        = 0;
      fab_assert_cycle = core_cycle;
    end
    ready_deadline_on = 0;
  endtask

  task automatic release_resets(bit core, bit fab);
    if (core) begin
      core_rst_n         = 1;
      core_release_cycle = core_cycle;
      for (int port = 0; port < PORTS; port++) begin
        tx_check[port].reset();
        tx_check[port].xgmii_gap = 0;
      end
      cfg.reset();
      cfg.link_status = {28'd0, pcs_link_up};
      rx_model.forget_max_frame_writes();
      env.refresh_views();
      env.clear_tallies();
      env.answers     = {};
      env.answer_open = 0;
    end
    if (fab) fab_rst_n = 1;
    if (core_rst_n && fab_rst_n) begin
      ready_deadline_on = 1;
      ready_deadline    = core_cycle + READY_AFTER_RESET;
    end
  endtask

  // Resets of the given lengths in core cycles, asserted phase core cycles
  // after a fab_clk_out rising edge plus offset_ns. A fresh transfer waits
  // for fab_tx_ready and must be taken at the first edge where it is high.
  task automatic pulse_reset(bit core, bit fab, int core_length, int fab_length, int phase, real offset_ns);
    int longest;
    @(posedge fab_clk_out);
    repeat (phase) @(posedge core_clk);
    #(offset_ns);
    assert_resets(core, fab);
    longest = core ? core_length : 0;
    if (fab && fab_length > longest) longest = fab_length;
    for (int step = 1; step <= longest; step++) begin
      #(period_ns);
      if (core && step == core_length) release_resets(1, 0);
      if (fab && step == fab_length) release_resets(0, 1);
    end

    // A core reset empties the FIFOs, and after a fabric reset each port
    // resumes at a start segment, so no open frame goes on at the fabric
    for (int port = 0; port < PORTS; port++) rx_check[port].close_at_reset();

    wait_cycles(2);
    first_accept_cycle = -1;
    ready_rise_cycle   = -1;
    if (fab_tx_ready === 1'b1) report_error("fab_tx_ready high two cycles after a reset release");
    env.queue_tx_frame(0, 64 + random.range(0, 200));
    env.queue_tx_frame(0, 64);
    tx_drive_on = 1;
    for (int waited = 0; waited < READY_AFTER_RESET + 8 && first_accept_cycle < 0; waited++) begin
      @(posedge core_clk);
    end
    if (first_accept_cycle < 0) begin
      report_error("no transfer accepted after the reset");
    end else if (first_accept_cycle != ready_rise_cycle) begin
      report_error($sformatf("transfer waiting for fab_tx_ready was taken at cycle %0d, ready rose at %0d",
                             first_accept_cycle, ready_rise_cycle));
    end
    for (int port = 0; port < PORTS; port++) begin
      rx_model.optional_window[port] = 0;
      rx_check[port].reset_done      = 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame ends cut by a reset or a disable
  // --------------------------------------------------------------------------

  // Column and lane of the last data byte before the FCS, and the deficit
  // idle count before the frame's gap. From lane 4 of column 3 on, the FCS
  // runs into the next word.
  localparam int  CUT_ENDS                = 12;
  localparam int  CUT_COLUMN [CUT_ENDS]   = '{3, 3, 3, 3, 3, 3, 3, 3, 3, 3, 2, 2};
  localparam int  CUT_LANE [CUT_ENDS]     = '{0, 1, 2, 3, 4, 5, 6, 7, 4, 7, 5, 7};
  localparam int  CUT_DEFICIT [CUT_ENDS]  = '{7, 7, 7, 7, 7, 7, 7, 7, 0, 0, 7, 7};

  // Ends owing two columns and one, each with and without FCS bytes in the
  // next word, for the rounds with other disable lengths
  localparam int  SPREAD_ENDS              = 4;
  localparam int  SPREAD [SPREAD_ENDS]     = '{0, 4, 8, 10};

  // Disable lengths. Back to back, the enable is sent before the disable is
  // answered, which gives the shortest disable the configuration path can.
  localparam int  DISABLE_BACK_TO_BACK = -1;
  localparam int  DISABLE_ANSWERED     = 0;
  localparam int  DISABLE_LONG         = 1024;

  // Stops by the columns of the next word that come before its /S/
  int             cuts_owing [3];

  // Places a frame of length bytes with its FCS whose /S/ is at byte start
  // of the port's words, with the next frame ready at its end under the
  // given deficit bound. Returns the position of its last FCS byte, and
  // moves start and deficit past its gap.
  function automatic longint place_frame(inout longint start, inout int deficit, input int length, input int bound);
    longint last;
    int     gap;
    last    = start + 8 + length - 1;
    gap     = ready_gap(int'((last + 1) % 8), deficit, bound);
    deficit = deficit_after(deficit, gap);
    start   = last + 1 + gap;
    return last;
  endfunction

  // Called with the port's words stopped and before its first /S/ after a
  // reset or an enable. Two frames are queued behind those already in the
  // FIFO: one that leaves the wanted deficit, and one whose last data byte
  // lands in the given column and lane, with a third ready behind. The words
  // then run up to the one that carries that byte. A deficit above the
  // bound of the port's gap rule is taken at the bound.
  task automatic stop_after_end(int port, int column, int lane, int deficit_wanted);
    longint start;
    int     deficit;
    int     bound;
    longint bytes;
    int     setter;
    int     target;
    longint last;
    longint stop;
    int     owed;

    bound = deficit_bound(tx_check[port].xgmii_gap);
    if (deficit_wanted > bound) deficit_wanted = bound;

    // Frames already queued
    while (source.queued(port) > 0 || holding) wait_cycles(4);
    start   = 0;
    deficit = 0;
    bytes   = tx_check[port].sent_bytes;
    foreach (tx_model.expected[port][index]) begin
      if (tx_model.expected[port][index].optional) continue;
      void'(place_frame(start, deficit, tx_model.expected[port][index].data.size() + 4, bound));
      bytes += tx_model.expected[port][index].data.size() + 4;
    end

    // Lengths that give the deficit, then the end
    setter = 0;
    target = 0;
    for (int first = 64; first < 96 && target == 0; first++) begin
      for (int second = 64; second < 96 && target == 0; second++) begin
        longint trial_start;
        int     trial_deficit;
        trial_start   = start;
        trial_deficit = deficit;
        void'(place_frame(trial_start, trial_deficit, first, bound));
        if (trial_deficit == deficit_wanted &&
            (place_frame(trial_start, trial_deficit, second, bound) - 4) % 32 == 8 * column + lane) begin
          setter = first;
          target = second;
        end
      end
    end
    if (target == 0) begin
      report_error($sformatf("no two frames end in column %0d lane %0d with a deficit idle count of %0d",
                             column, lane, deficit_wanted));
      return;
    end
    void'(place_frame(start, deficit, setter, bound));
    last  = place_frame(start, deficit, target, bound);
    stop  = ((last - 4) / 32 + 1) * 32 - 1;
    if (stop > last) stop = last;
    owed  = int'(start - (stop + 1)) / 8;

    env.queue_tx_frame(port, setter);
    env.queue_tx_frame(port, target);
    env.queue_tx_frame(port, 64 + random.range(0, 63));
    while (source.queued(port) > 0 || holding) wait_cycles(4);
    wait_cycles(40);

    // Run to the end
    stop_bytes[port] = bytes + setter + target - (last - stop);
    stop_index[port] = -1;
    set_tx_ready(port, READY_HIGH);
    for (int waited = 0; waited < 4000 && stop_bytes[port] >= 0; waited++) @(posedge core_clk);
    if (stop_bytes[port] >= 0) begin
      report_error($sformatf("pcs tx port %0d: the frame end planned in column %0d lane %0d did not leave",
                             port, column, lane));
      stop_bytes[port] = -1;
      set_tx_ready(port, READY_LOW);
    end else if (stop_index[port] != int'(stop % 32)) begin
      report_error($sformatf("pcs tx port %0d: frame end planned in column %0d lane %0d with deficit %0d, %s",
                             port, column, lane, deficit_wanted, (stop_index[port] < 0) ? "the next frame's bytes share its word" :
                             $sformatf("word ends at column %0d lane %0d", stop_index[port] / 8, stop_index[port] % 8)));
    end
    report_note($sformatf("pcs tx port %0d stopped after a frame end in column %0d lane %0d, deficit %0d, %0d FCS bytes and %0d columns due",
                          port, column, lane, deficit_wanted, int'(last - stop), owed));
    cuts_owing[owed]++;
  endtask

  task automatic check_cuts(string cause);
    if (cuts_owing[1] == 0 || cuts_owing[2] == 0) begin
      report_error($sformatf("%s cut %0d gaps owing one column and %0d owing two", cause, cuts_owing[1], cuts_owing[2]));
    end
    report_note($sformatf("%s cut %0d gaps owing one column and %0d owing two", cause, cuts_owing[1], cuts_owing[2]));
    cuts_owing = '{0, 0, 0};
  endtask

  // Clears the port's enable bit and sets it again, with ports 0 and 1
  // enabled otherwise. The port's expected frames are flushed with it.
  // Returns the cycles between the answers of the two writes.
  task automatic toggle_enable(int port, int disabled_cycles, output int apart);
    logic [31:0]  enabled;
    logic [31:0]  disabled;
    byte unsigned disable_request;
    byte unsigned enable_request;
    longint       disable_answer;

    enabled  = 32'h3;
    disabled = enabled & ~(32'h1 << port);
    foreach (tx_model.expected[port][index]) tx_model.expected[port][index].optional = 1;
    if (disabled_cycles == DISABLE_BACK_TO_BACK) begin
      disable_request = env.send_request(OP_WRITE, ADDR_PORT_ENABLE, disabled, STATUS_OK);
      enable_request  = env.send_request(OP_WRITE, ADDR_PORT_ENABLE, enabled, STATUS_OK);
      wait_answer(disable_request);
      disable_answer = core_cycle;
      wait_answer(enable_request);
      apart = int'(core_cycle - disable_answer);
      wait_cycles(CALENDAR_SETTLE + 4);
      env.refresh_views();
    end else begin
      disable_request = env.send_request(OP_WRITE, ADDR_PORT_ENABLE, disabled, STATUS_OK);
      wait_answer(disable_request);
      disable_answer = core_cycle;
      wait_cycles(CALENDAR_SETTLE + 4);
      env.refresh_views();
      wait_cycles(disabled_cycles);
      cfg_write(ADDR_PORT_ENABLE, enabled);
      apart = int'(core_cycle - disable_answer) - (CALENDAR_SETTLE + 4);
    end
  endtask

  // Cuts the gap after each listed frame end with a disable of the given
  // length. The port has just been enabled, and its next frames are queued
  // with pcs_tx_ready low, so the word that follows an enable carries a start.
  task automatic cut_gaps(int port, int ends [$], int disabled_cycles);
    int apart;
    int shortest;
    int longest;

    shortest = WATCHDOG_CYCLES;
    longest  = 0;
    foreach (ends[round]) begin
      stop_after_end(port, CUT_COLUMN[ends[round]], CUT_LANE[ends[round]], CUT_DEFICIT[ends[round]]);
      toggle_enable(port, disabled_cycles, apart);
      if (apart < shortest) shortest = apart;
      if (apart > longest) longest = apart;
    end
    report_note($sformatf("pcs tx port %0d disabled %0d times, enable answered %0d to %0d cycles after the disable",
                          port, ends.size(), shortest, longest));
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic report_throughput(int port, bit print_figures);
    real    tx_figure;
    real    rx_figure;
    longint tx_window;
    longint rx_window;
    tx_window = tx_check[port].last_terminate_cycle - tx_check[port].first_start_cycle + 1;
    rx_window = rx_model.last_end_cycle[port] - rx_model.first_start_cycle[port] + 1;
    tx_figure = (tx_window > 0) ? real'(tx_check[port].counted_bytes) / real'(tx_window) : 0.0;
    rx_figure = (rx_window > 0) ? real'(rx_model.counted_bytes[port]) / real'(rx_window) : 0.0;
    if (rx_check[port].good_frames != rx_model.good_frames[port]) rx_figure = 0.0;
    report_note($sformatf("port %0d: tx %0d frames in %0d cycles, rx %0d frames in %0d cycles, largest deficit %0d, smallest gap %0d",
                          port, tx_check[port].good_frames, tx_window, rx_check[port].good_frames, rx_window,
                          tx_check[port].largest_deficit, tx_check[port].smallest_gap));
    if (print_figures) begin
      $display("FIGURE tx_bytes_per_cycle %0.3f", tx_figure);
      $display("FIGURE rx_bytes_per_cycle %0.3f", rx_figure);
      if (tx_figure < 31.9) report_error($sformatf("tx throughput %0.3f bytes per cycle", tx_figure));
      if (rx_figure < 31.9) report_error($sformatf("rx throughput %0.3f bytes per cycle", rx_figure));
    end
  endtask

  // One 200GbE port, a word every core cycle in both directions
  task automatic test_workload();
    env.tx_keep[0] = 420;
    env.rx_keep[0] = 420;
    env.rx_rate[0] = 1.0;
    traffic_on     = 1;
    wait_keep();
    drain(4000, "workload");
    report_throughput(0, 1);
    check_counters("workload end");
  endtask

  // 200GbE at line rate, 73.5% of cycles in both directions
  task automatic test_line_rate();
    set_tx_ready(0, READY_PACED, RATE_200G);
    env.rx_rate[0] = RATE_200G;
    env.tx_keep[0] = 200;
    env.rx_keep[0] = 200;
    wait_cycles(200);
    $display("FIGURE line_rate_start_ns %0.1f", $realtime);
    traffic_on = 1;
    wait_keep();
    drain(4000, "line rate");
    $display("FIGURE line_rate_end_ns %0.1f", $realtime);
    report_throughput(0, 0);
    report_note($sformatf("pcs tx port 0 line use %0.4f", tx_check[0].line_use()));
    if (tx_check[0].line_use() < 0.99) report_error($sformatf("pcs tx port 0 at line rate uses %0.4f of its words", tx_check[0].line_use()));
    check_counters("line rate end");
  endtask

  // Ports up, idle columns both ways, no fabric traffic
  task automatic test_idle();
    env.rx_rate[0] = RATE_200G;
    set_tx_ready(0, READY_PACED, RATE_200G);
    wait_cycles(400);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (tx_check[0].good_frames + tx_check[0].error_frames > 0) report_error("frames sent while idle");
    if (rx_check[0].good_frames + rx_check[0].error_frames > 0) report_error("frames received while idle");
    if (tx_words[0] < 2000) report_error($sformatf("only %0d idle words on pcs tx port 0", tx_words[0]));
    check_counters("idle end");
  endtask

  // Single receive frames, one at a time, timed from pin to pin
  task automatic latency_frames(int port, int count);
    rx_check[port].measure_latency = 1;
    for (int index = 0; index < count; index++) begin
      env.queue_rx_frame(port, (index < 8) ? 64 + index : random.range(64, 300), 0, END_TERMINATE, -1, index % 4);
      for (int waited = 0; waited < 4000 &&
           rx_check[port].good_frames + rx_check[port].error_frames < env.rx_frames_queued[port]; waited++) begin
        @(posedge core_clk);
      end
      wait_cycles(8 + random.range(0, 5));
    end
    rx_check[port].measure_latency = 0;
  endtask

  task automatic test_latency();
    int largest;
    int smallest;

    // 200GbE on port 0
    env.rx_rate[0] = RATE_200G;
    set_tx_ready(0, READY_PACED, RATE_200G);
    latency_frames(0, 24);
    drain(2000, "latency at 200GbE");

    // 100, 50, 25 and 10GbE on ports 0 to 3
    env.rx_rate[0] = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      base_plan[port] = 32 * port;
      size_plan[port] = 32;
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 :
                            (slot % 8 == 3) ? 3'b110 : (slot == 7) ? 3'b111 : 3'b000;
    end
    gap_plan = '{0, 0, 1, 1};
    configure_ports(4'b1111);
    env.rx_rate = '{RATE_100G, RATE_50G, RATE_25G, RATE_10G};
    set_tx_ready(0, READY_PACED, RATE_100G);
    set_tx_ready(1, READY_PACED, RATE_50G);
    set_tx_ready(2, READY_PACED, RATE_25G);
    set_tx_ready(3, READY_PACED, RATE_10G);
    for (int port = 0; port < PORTS; port++) begin
      env.queue_tx_frame(port, 64);
      env.queue_tx_frame(port, random.range(65, 400));
    end
    for (int port = 0; port < PORTS; port++) latency_frames(port, 12);
    drain(4000, "latency at mixed rates");

    largest = 0;
    for (int port = 0; port < PORTS; port++) begin
      report_note($sformatf("port %0d latency: first byte %0d..%0d, end %0d..%0d cycles over %0d frames", port,
                            rx_check[port].latency_first_min, rx_check[port].latency_first_max,
                            rx_check[port].latency_end_min, rx_check[port].latency_end_max,
                            rx_check[port].latency_samples));
      report_note($sformatf("port %0d latency: end with a fifth segment %0d cycles at most over %0d frames", port,
                            rx_check[port].latency_fifth_max, rx_check[port].fifth_samples));
      if (rx_check[port].latency_samples == 0) report_error($sformatf("no latency measured on port %0d", port));
      if (rx_check[port].latency_first_max > RX_LATENCY_FIRST ||
          rx_check[port].latency_first_min < RX_LATENCY_FIRST - 1) begin
        report_error($sformatf("first byte latency of %0d to %0d cycles on port %0d, stated %0d or %0d",
                               rx_check[port].latency_first_min, rx_check[port].latency_first_max, port,
                               RX_LATENCY_FIRST - 1, RX_LATENCY_FIRST));
      end
      if (rx_check[port].latency_end_max > RX_LATENCY_END ||
          rx_check[port].latency_end_min < RX_LATENCY_FIRST - 1) begin
        report_error($sformatf("end latency of %0d to %0d cycles on port %0d, stated %0d to %0d",
                               rx_check[port].latency_end_min, rx_check[port].latency_end_max, port,
                               RX_LATENCY_FIRST - 1, RX_LATENCY_END));
      end
      if (rx_check[port].latency_fifth_max > RX_LATENCY_FIFTH) begin
        report_error($sformatf("end latency of %0d cycles with a fifth segment on port %0d, stated %0d at most",
                               rx_check[port].latency_fifth_max, port, RX_LATENCY_FIFTH));
      end
      if (rx_check[port].latency_first_max > largest) largest = rx_check[port].latency_first_max;
      if (rx_check[port].latency_end_max > largest) largest = rx_check[port].latency_end_max;
      if (rx_check[port].latency_fifth_max > largest) largest = rx_check[port].latency_fifth_max;
    end
    $display("FIGURE rx_latency_cycles %0d", largest);
    if (largest > RX_LATENCY_LIMIT) report_error($sformatf("rx latency of %0d cycles", largest));
    check_counters("latency end");
  endtask

  // Four 50GbE ports: transfers that finish eight and five rows, then dense
  // frames of about 1518 bytes that split transfers in every ratio
  // Each port gets one transfer of its own, with a frame that ends in
  // segment last and a frame of one segment behind it, and nothing more.
  // Both ends are in the FIFO by the start rule's bound, so both frames
  // must leave without a later segment to push the second one out.
  task automatic close_pair(int last);
    int ended [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      logic [31:0] codes;
      ended[port] = frames_ended(port);
      env.queue_tx_frame(port, 8 * (last + 1) + 4);
      env.queue_tx_frame(port, random.range(5, 12));
      for (int slot = 0; slot < SEGMENTS; slot++) codes[4*slot +: 4] = (slot <= last + 1) ? 4'(port) : 4'(SLOT_HOLE);
      source.pattern.push_back(codes);
    end
    for (int port = 0; port < PORTS; port++) begin
      await_frames(port, ended[port] + 2, CLOSE_PAIR_CYCLES,
                   $sformatf("two frames ending in segments %0d and %0d of one transfer", last, last + 1));
    end
  endtask

  task automatic test_multiport_dense();
    for (int port = 0; port < PORTS; port++) begin
      base_plan[port] = 32 * port;
      size_plan[port] = 32;
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 4)};
    configure_ports(4'b1111);

    // Nine segments a port: seven arrive, then two of each in one transfer
    for (int round = 0; round < 12; round++) begin
      for (int port = 0; port < PORTS; port++) env.queue_tx_frame(port, 69);
      for (int step = 0; step < 3; step++) source.pattern.push_back(32'h3322_1100);
      source.pattern.push_back(32'h8888_3210);
      source.pattern.push_back(32'h3322_1100);
    end
    // Two segments of one port and six of another, both rows at three
    for (int round = 0; round < 12; round++) begin
      env.queue_tx_frame(0, 69);
      env.queue_tx_frame(1, 101);
      source.pattern.push_back(32'h1000_0000);
      source.pattern.push_back(32'h8811_1111);
      source.pattern.push_back(32'h1111_1100);
    end
    // Port 3 opens its row at fabric segment 3
    for (int round = 0; round < 4; round++) begin
      env.queue_tx_frame(3, 69);
      source.pattern.push_back(32'h8888_3888);
      source.pattern.push_back(32'h3333_3333);
    end
    while (source.pattern.size() > 0) wait_cycles(16);
    drain(3000, "eight rows");

    for (int round = 0; round < 12; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        int choice;
        choice = random.range(0, 3);
        env.queue_tx_frame(port, (choice == 0) ? 1510 : (choice == 1) ? 1511 - random.range(0, 6) : 1518);
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      env.rx_rate[port]        = RATE_50G;
      env.rx_keep[port]        = 6;
      env.rx_length_low[port]  = 1518;
      env.rx_length_high[port] = 1518;
    end
    traffic_on = 1;
    drain(20000, "dense frames");

    // Every split from 1+7 to 7+1 once more, since the frame lengths drawn
    // above do not reach each one at every seed
    env.queue_tx_frame(0, 1518);
    env.queue_tx_frame(1, 1518);
    for (int first = 1; first < SEGMENTS; first++) begin
      logic [31:0] codes;
      for (int slot = 0; slot < SEGMENTS; slot++) codes[4*slot +: 4] = (slot < first) ? 4'd0 : 4'd1;
      source.pattern.push_back(codes);
    end
    while (source.pattern.size() > 0) wait_cycles(16);
    drain(4000, "every split");
    report_note($sformatf("two-port splits seen (first port's segments 1 to 7): %b", env.splits_seen[7:1]));
    if (env.splits_seen[7:1] != 7'h7F) report_error("not every split of a transfer between two ports was sent");
    for (int port = 0; port < PORTS; port++) begin
      if (!room_seen_low[port]) report_note($sformatf("fab_tx_room of port %0d never fell", port));
    end

    // Short frames that end in one transfer
    for (int last = 0; last < SEGMENTS - 1; last++) close_pair(last);

    // Port 3 in every slot with frames of five to seven segments. Their
    // rows reach its marker queue no faster than its words take them, so
    // the queue runs nearly empty while rows arrive.
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) cfg_write(ADDR_CALENDAR + 16'(4 * slot), 32'h7);
    for (int index = 0; index < 200; index++) env.queue_tx_frame(3, random.range(37, 56));
    drain(6000, "port 3 in every slot");

    // Port 3 stalled while frames of one row each fill its marker queue.
    // The seventh row starts at entry 23, so its third segment lands in
    // entry 25 as a frame end in the first fill and as a middle segment in
    // the second. Later fills take random sizes.
    for (int fill = 0; fill < 4; fill++) begin
      int rows [8];
      rows = '{4, 4, 4, 4, 4, 3, 3 + fill, 1};
      if (fill > 1) foreach (rows[index]) rows[index] = random.range(1, 4);
      set_tx_ready(3, READY_LOW);
      wait_cycles(20);
      foreach (rows[index]) env.queue_tx_frame(3, 8 * rows[index] + 4 - random.range(0, 7));
      while (source.queued(3) > 0) wait_cycles(20);
      wait_cycles(100);
      set_tx_ready(3, READY_HIGH);
      drain(3000, "port 3 after a full marker queue");
    end
    check_counters("multiport dense end");
  endtask

  // 100GbE and two 50GbE at line rate with 64-byte frames
  task automatic test_multiport_mixed();
    base_plan = '{0, 64, 96, 0};
    size_plan = '{64, 32, 32, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 : 3'b110;
    end
    configure_ports(4'b0111);
    set_tx_ready(0, READY_PACED, RATE_100G);
    set_tx_ready(1, READY_PACED, RATE_50G);
    set_tx_ready(2, READY_PACED, RATE_50G);
    env.rx_rate = '{RATE_100G, RATE_50G, RATE_50G, 0.0};
    for (int port = 0; port < 3; port++) begin
      env.tx_keep[port]        = (port == 0) ? 900 : 450;
      env.rx_keep[port]        = (port == 0) ? 900 : 450;
      env.tx_length_low[port]  = 64;
      env.tx_length_high[port] = 64;
      env.rx_length_low[port]  = 64;
      env.rx_length_high[port] = 64;
    end
    source.policy = POLICY_ROUND_ROBIN;
    traffic_on    = 1;
    wait_cycles(2000);

    // Two segments without a start, the last of them an end, share a
    // transfer with port 1's next start
    while (source.port_queue[1].size() == 0 || !source.port_queue[1][0].start) @(posedge core_clk);
    env.queue_tx_stray(1, 2, 1);
    source.pattern.push_back(32'h2020_1111);

    // Ports 1 and 2 trade slots while they run, and answers meet traffic
    for (int slot = 1; slot < CALENDAR_SLOTS; slot += 2) begin
      cfg_write(ADDR_CALENDAR + 16'(4 * slot), {29'd0, (slot % 4 == 1) ? 3'b110 : 3'b101});
    end
    for (int index = 0; index < 8; index++) cfg_read(ADDR_ID);
    wait_keep();
    drain(6000, "mixed rates");
    for (int port = 0; port < 3; port++) begin
      report_note($sformatf("port %0d: %0d frames, line use %0.4f", port, tx_check[port].good_frames,
                            tx_check[port].line_use()));
      if (tx_check[port].line_use() < 0.99) begin
        report_error($sformatf("pcs tx port %0d at line rate uses %0.4f of its words", port, tx_check[port].line_use()));
      end
    end
    check_counters("multiport mixed end");
  endtask

  // Frame errors in both directions
  task automatic test_errors();
    int errors_before;

    // Ports 0 and 1 enabled, port 2 disabled with a region
    base_plan = '{0, 64, 96, 0};
    size_plan = '{64, 32, 32, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 2)};
    configure_ports(4'b0011);
    env.rx_rate = '{0.5, 0.25, 0.0, 0.0};

    // Transmit: error flags, short frames, invalid tags, a disabled port.
    // The ports run at 50GbE so that the interleaved fabric keeps ahead.
    set_tx_ready(0, READY_PACED, RATE_50G);
    set_tx_ready(1, READY_PACED, RATE_50G);
    source.invalid_percent = 4;
    source.hole_percent    = 10;
    source.policy          = POLICY_RANDOM;
    for (int index = 0; index < 24; index++) begin
      env.queue_tx_frame(0, random.range(64, 600), index % 3 == 0);
      env.queue_tx_frame(1, random.range(5, 63));
    end
    env.queue_tx_frame(2, 200);
    env.queue_tx_frame(2, 64);
    ignore_room[2] = 1;
    drain(6000, "tx errors");
    ignore_room[2] = 0;
    source.invalid_percent = 0;
    source.hole_percent    = 0;
    source.policy          = POLICY_DENSE;
    set_tx_ready(0, READY_HIGH);
    set_tx_ready(1, READY_HIGH);

    // Transmit: a frame of two segments after one whose terminate falls
    // into the next word, and one of two segments as the last frame
    env.queue_tx_frame(0, 52);
    env.queue_tx_frame(0, 16);
    env.queue_tx_frame(0, 20);
    env.queue_tx_frame(0, 100);
    drain(3000, "tx short frame after a spilled terminate");
    env.queue_tx_frame(0, 100);
    env.queue_tx_frame(0, 13);
    drain(3000, "tx short frame last");

    // Transmit: segments without a start between two frames
    env.queue_tx_frame(0, 100);
    env.queue_tx_stray(0, 5);
    env.queue_tx_frame(0, 80);
    drain(3000, "tx segments without a start");

    // Transmit: a frame cut by a new start, then one starved in mid-frame
    env.queue_tx_partial(0, 404, 10);
    env.queue_tx_frame(0, 100);
    drain(3000, "tx cut by a new start");
    tx_check[0].underrun_allowed = 1;
    errors_before = tx_check[0].error_frames;
    env.queue_tx_partial(0, 1004, 30);
    wait_cycles(600);
    if (tx_check[0].error_frames != errors_before + 1) report_error("no error character after a transmit underrun");
    tx_check[0].underrun_allowed = 0;
    env.queue_tx_frame(0, 300);
    drain(3000, "tx underrun");

    // Receive: bad FCS, runts, oversize and error characters
    for (int index = 0; index < 8; index++) begin
      env.queue_rx_frame(0, random.range(64, 1518), 1);
      env.queue_rx_frame(1, random.range(20, 63));
      env.queue_rx_frame(0, random.range(1519, 1600));
      env.queue_rx_frame(1, random.range(100, 400), 0, END_ERROR_CHAR, random.range(20, 60));
      env.queue_rx_frame(0, 64);
      env.queue_rx_frame(0, 1518);
    end
    // Frames of 4 bytes or fewer, and /S/ and /T/ outside frames
    for (int length = 1; length <= 6; length++) begin
      bytes_t raw;
      random.fill(raw, length);
      env.queue_rx_raw(1, raw);
      env.rx_sources[1].push_stray_column();
    end
    // Starts without a terminate
    env.queue_rx_frame(0, 300, 0, END_NONE);
    env.queue_rx_frame(0, 100);
    env.queue_rx_frame(1, 77, 0, END_NONE);
    env.queue_rx_frame(1, 64);
    // A disabled port discards
    env.rx_rate[2] = 0.1;
    env.queue_rx_frame(2, 100);
    env.queue_rx_frame(2, 64);
    drain(8000, "rx errors");
    env.rx_rate[2] = 0.0;

    // Maximum frame length at its bounds
    cfg_write(ADDR_MAX_FRAME, 100);
    for (int index = 0; index < 4; index++) begin
      env.queue_rx_frame(0, 100);
      env.queue_rx_frame(0, 101);
      env.queue_rx_frame(0, 64);
      env.queue_rx_frame(0, 63);
    end
    drain(3000, "max frame 100");
    cfg_write(ADDR_MAX_FRAME, 9600);
    env.queue_rx_frame(0, 9600);
    env.queue_rx_frame(0, 2000);
    drain(3000, "max frame 9600");
    cfg_write(ADDR_MAX_FRAME, DEFAULT_MAX);

    // Frame ends in every lane at 10GbE with another port's word in the
    // next cycle, and fragments cut by error characters
    env.rx_rate = '{RATE_10G, 1.0 - RATE_10G, 0.0, 0.0};
    for (int index = 0; index < 32; index++) begin
      env.queue_rx_frame(0, 64 + index, 0, END_TERMINATE, -1, index % 4);
      env.queue_rx_frame(1, 64 + random.range(0, 100));
    end
    for (int index = 0; index < 6; index++) begin
      env.queue_rx_frame(0, 150, 0, END_ERROR_CHAR, 60 + 7 * index, index % 4);
    end
    drain(12000, "frame ends at 10GbE");

    // Link down in mid-frame, a frame while down, link up again
    env.rx_rate = '{0.5, 0.0, 0.0, 0.0};
    env.queue_rx_frame(0, 1500);
    wait_cycles(60);
    env.rx_rate[0] = 0.0;
    pcs_link_up[0] = 0;
    rx_model.drop_link(0, core_cycle);
    env.rx_sources[0].flush();
    env.rx_discard_expected[0] = 1;
    wait_cycles(40);
    cfg.link_status = 4'b1110;
    cfg_read(ADDR_LINK_STATUS);
    env.rx_rate[0] = 0.5;
    env.queue_rx_frame(0, 200);
    wait_cycles(200);
    env.rx_rate[0] = 0.0;
    env.rx_sources[0].flush();
    pcs_link_up[0] = 1;
    wait_cycles(40);
    rx_model.link_up[0] = 1;
    cfg.link_status     = 4'b1111;
    cfg_read(ADDR_LINK_STATUS);
    env.rx_rate[0] = 0.5;
    env.queue_rx_frame(0, 64);
    env.queue_rx_frame(0, 500);
    drain(4000, "link down");

    // Runts that start and end in one word, from every start column. Each
    // waits for the one before, so that its word finds the receive pipeline
    // empty and its clock gate closed.
    env.rx_rate = '{0.0, 0.5, 0.0, 0.0};
    for (int column = 0; column < 3; column++) begin
      for (int length = 1; length < 8 * (3 - column); length++) begin
        bytes_t raw;
        int     delivered;
        delivered = rx_check[1].good_frames + rx_check[1].error_frames;
        random.fill(raw, length);
        env.rx_sources[1].align_column(column);
        env.queue_rx_raw(1, raw);
        for (int waited = 0; waited < 200; waited++) begin
          if (rx_check[1].good_frames + rx_check[1].error_frames != delivered) break;
          @(posedge core_clk);
        end
        wait_cycles(12);
      end
    end
    drain(2000, "runts alone");

    // Receive region of two rows at the full word rate, so that frames are
    // cut or discarded, then frames at a low rate once it has drained
    cfg_write(ADDR_REGION + 8, {16'd0, 8'd2, 1'b0, 7'd96});
    cfg_write(ADDR_PORT_ENABLE, 32'h7);
    rx_model.overflow_window[2] = 1;
    env.rx_region_full[2]       = 1;
    env.rx_discard_expected[2]  = 1;
    env.rx_region_frames[2]    += 40;
    env.rx_rate = '{0.0, 0.0, 1.0, 0.0};
    for (int index = 0; index < 40; index++) env.queue_rx_frame(2, random.range(64, 400));
    drain(6000, "rx region full");
    rx_model.overflow_window[2] = 0;
    report_note($sformatf("full rx region: %0d of 40 frames whole, %0d cut", rx_check[2].region_good,
                          rx_check[2].region_cuts));
    if (rx_check[2].region_cuts == 0) report_error("no frame was cut by a full receive region");
    env.rx_rate[2] = RATE_10G;
    for (int index = 0; index < 4; index++) env.queue_rx_frame(2, random.range(64, 100));
    drain(3000, "rx region after overflow");

    // Receive region of two rows on port 1, with one row held when each
    // frame ends. Two-word runts come at the full word rate, and good frames
    // that end with a fifth segment at a third of it. No frame finds the
    // region full, so every one arrives whole.
    cfg_write(ADDR_PORT_ENABLE, 32'h5);
    cfg_write(ADDR_REGION + 4, {16'd0, 8'd2, 1'b0, 7'd64});
    cfg_write(ADDR_PORT_ENABLE, 32'h7);
    env.rx_rate = '{0.0, 1.0, 0.0, 0.0};
    for (int index = 0; index < 8; index++) begin
      env.rx_sources[1].align_column(0);
      env.queue_rx_frame(1, random.range(32, 52), 0, END_TERMINATE, -1, 4);
    end
    drain(3000, "two-word runts in a two-row region");
    env.rx_rate[1] = 1.0 / 3.0;
    for (int index = 0; index < 8; index++) begin
      env.rx_sources[1].align_column(0);
      env.queue_rx_frame(1, 85 + 32 * random.range(0, 3) + random.range(0, 2));
    end
    drain(3000, "fifth segments in a two-row region");

    // Segments without a start take no row, so an empty region of 16 rows
    // raises fab_tx_room again once they and a frame have passed, on every
    // port
    base_plan = '{0, 16, 32, 48};
    size_plan = '{16, 16, 16, 16};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 4)};
    configure_ports(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      set_tx_ready(port, READY_HIGH);
      env.queue_tx_stray(port, 12);
      env.queue_tx_frame(port, 100);
      drain(3000, $sformatf("tx segments without a start in a 16-row region of port %0d", port));
      wait_cycles(40);
      if (fab_tx_room[port] !== 1'b1) begin
        report_error($sformatf("fab_tx_room[%0d] is 0 in an empty region of 16 rows after segments without a start",
                               port));
      end
    end

    // The row left open by a first transfer of one start segment is left
    // out of the room, so a fabric that waits for room goes on
    for (int port = 0; port < PORTS; port++) strict_room_frame(16, 1, port, 16 * port);
    check_counters("errors end");
  endtask

  // Accesses of the configuration test: opcode, address, value, status
  typedef struct {
    byte unsigned opcode;
    logic [15:0]  address;
    logic [31:0]  value;
    int           status;
  } access_t;

  access_t plan [$];

  function automatic void plan_write(logic [15:0] address, logic [31:0] value, int status = STATUS_OK);
    plan.push_back('{OP_WRITE, address, value, status});
  endfunction

  function automatic void plan_read(logic [15:0] address, int status = STATUS_OK);
    plan.push_back('{OP_READ, address, 0, status});
  endfunction

  task automatic run_plan();
    while (plan.size() > 0) begin
      access_t access;
      access = plan.pop_front();
      cfg_access(access.opcode, access.address, access.value, access.status);
    end
  endtask

  // A request of any shape, with the status of its answer
  task automatic run_raw(bytes_t packet, int segment_count, int last_empty, bit error, int expected_status);
    segment_t     segments [$];
    byte unsigned sequence_number;
    sequence_number = packet[3];
    frame_to_segments(packet, CONFIG_TAG, error, segments);
    while (segments.size() > segment_count) void'(segments.pop_back());
    segments[segments.size() - 1].last  = (segment_count > 0);
    segments[segments.size() - 1].empty = 3'(last_empty);
    env.send_raw(segments, sequence_number);
    wait_answer(sequence_number);
    if (env.answer_done[sequence_number] && env.answer_status[sequence_number] != byte'(expected_status)) begin
      report_error($sformatf("request %0d answered %s, expected %s", sequence_number,
                             status_name(env.answer_status[sequence_number]), status_name(byte'(expected_status))));
    end
  endtask

  // Registers, status codes and the outstanding limit
  task automatic test_config();
    byte unsigned sequence_number;
    bytes_t       packet;
    int           port_frames;
    int           rx_errors;
    int           every_end [$];
    int           spread_ends [$];
    int           apart;

    // Defaults, with the answer time checked while receive is quiet
    env.answer_timing_on = 1;
    plan_read(ADDR_ID);
    plan_read(ADDR_PORT_ENABLE);
    plan_read(ADDR_MAX_FRAME);
    plan_read(ADDR_LINK_STATUS);
    for (int port = 0; port < PORTS; port++) plan_read(ADDR_REGION + 16'(4 * port));
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) plan_read(ADDR_CALENDAR + 16'(4 * slot));
    plan_read(ADDR_TX_INVALID_TAG);
    plan_read(ADDR_CFG_DROPPED);
    run_plan();
    check_counters("defaults");

    // Writable registers at their bounds
    plan_write(ADDR_MAX_FRAME, 64);
    plan_write(ADDR_MAX_FRAME, 9600);
    plan_write(ADDR_MAX_FRAME, 63, STATUS_RANGE);
    plan_write(ADDR_MAX_FRAME, 9601, STATUS_RANGE);
    plan_write(ADDR_MAX_FRAME, 32'hFFFF_05EE, STATUS_RANGE);
    plan_read(ADDR_MAX_FRAME);
    plan_write(ADDR_MAX_FRAME, DEFAULT_MAX);
    plan_write(ADDR_REGION + 4, 32'h0000_8000);
    plan_write(ADDR_REGION + 4, 32'h0000_017F);
    plan_write(ADDR_REGION + 4, 32'h0000_027F, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0000_8100, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0000_8001, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0000_7F01);
    plan_write(ADDR_REGION + 4, 32'h0000_0180, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0002_0100, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h8001_0100, STATUS_RANGE);
    plan_read(ADDR_REGION + 4);
    plan_write(ADDR_REGION + 8, 32'h0000_2040);
    plan_write(ADDR_REGION + 12, 32'h0000_0000);
    plan_write(ADDR_REGION, 32'h0000_4000, STATUS_BUSY);
    plan_write(ADDR_REGION, 32'h0000_8100, STATUS_RANGE);
    plan_read(ADDR_REGION);
    for (int slot = 0; slot < CALENDAR_SLOTS; slot += 5) begin
      plan_write(ADDR_CALENDAR + 16'(4 * slot), 32'h8, STATUS_RANGE);
      plan_write(ADDR_CALENDAR + 16'(4 * slot), 32'h8000_0004, STATUS_RANGE);
      plan_write(ADDR_CALENDAR + 16'(4 * slot), 32'h3);
      plan_read(ADDR_CALENDAR + 16'(4 * slot));
      plan_write(ADDR_CALENDAR + 16'(4 * slot), 32'h4);
    end

    // Port enables: empty region, unused bits, overlap
    plan_write(ADDR_PORT_ENABLE, 32'h9, STATUS_RANGE);
    plan_write(ADDR_PORT_ENABLE, 32'h10, STATUS_RANGE);
    plan_write(ADDR_PORT_ENABLE, 32'h3, STATUS_RANGE);
    plan_write(ADDR_PORT_ENABLE, 32'h0);
    plan_write(ADDR_REGION, 32'h0000_4000);
    plan_write(ADDR_REGION + 4, 32'h0000_2040);
    plan_write(ADDR_PORT_ENABLE, 32'h7, STATUS_RANGE);
    plan_write(ADDR_REGION + 8, 32'h0000_2060);
    plan_write(ADDR_PORT_ENABLE, 32'h7);
    plan_write(ADDR_REGION + 4, 32'h0000_2040, STATUS_BUSY);
    plan_read(ADDR_PORT_ENABLE);

    // Read-only registers and unknown or misaligned addresses
    plan_write(ADDR_ID, 32'h1, STATUS_READ_ONLY);
    plan_write(ADDR_LINK_STATUS, 32'h0, STATUS_READ_ONLY);
    plan_write(ADDR_TX_INVALID_TAG, 32'h0, STATUS_READ_ONLY);
    plan_write(ADDR_CFG_DROPPED, 32'h0, STATUS_READ_ONLY);
    plan_write(counter_address(1, 3), 32'h0, STATUS_READ_ONLY);
    plan_write(16'h006, 32'h1, STATUS_ADDRESS);
    plan_read(16'h005, STATUS_ADDRESS);
    plan_read(16'h002, STATUS_ADDRESS);
    plan_read(16'h020, STATUS_ADDRESS);
    plan_read(16'h03C, STATUS_ADDRESS);
    plan_read(16'h088, STATUS_ADDRESS);
    plan_read(16'h0FC, STATUS_ADDRESS);
    plan_read(16'h180, STATUS_ADDRESS);
    plan_write(16'hFFFC, 32'h0, STATUS_ADDRESS);
    plan_read(counter_address(3, 7));
    run_plan();

    // Malformed packets, one status each
    cfg.request_packet(packet, OP_READ, 8'hE0, ADDR_ID, 0);
    packet[6] = 8'h01;
    seal_packet(packet);
    run_raw(packet, 2, 0, 0, STATUS_ADDRESS);
    cfg.request_packet(packet, OP_READ, 8'hE1, ADDR_ID, 0);
    packet[13] ^= 8'h10;
    run_raw(packet, 2, 0, 0, STATUS_CRC);
    cfg.request_packet(packet, OP_READ, 8'hE2, ADDR_ID, 0);
    packet[0] = 8'hC4;
    seal_packet(packet);
    run_raw(packet, 2, 0, 0, STATUS_MAGIC);
    cfg.request_packet(packet, OP_READ, 8'hE3, ADDR_ID, 0);
    packet[1] = 8'h02;
    seal_packet(packet);
    run_raw(packet, 2, 0, 0, STATUS_MAGIC);
    cfg.request_packet(packet, 8'h00, 8'hE4, ADDR_ID, 0);
    run_raw(packet, 2, 0, 0, STATUS_OPCODE);
    cfg.request_packet(packet, 8'h03, 8'hE5, ADDR_ID, 0);
    run_raw(packet, 2, 0, 0, STATUS_OPCODE);
    cfg.request_packet(packet, 8'h81, 8'hE6, ADDR_ID, 0);
    run_raw(packet, 2, 0, 0, STATUS_OPCODE);

    // Length: one segment, three segments, error bit, empty
    cfg.request_packet(packet, OP_READ, 8'hE7, ADDR_ID, 0);
    run_raw(packet, 1, 0, 0, STATUS_LENGTH);
    cfg.request_packet(packet, OP_READ, 8'hE8, ADDR_ID, 0);
    for (int index = 0; index < 8; index++) packet.push_back(8'h00);
    run_raw(packet, 3, 0, 0, STATUS_LENGTH);
    cfg.request_packet(packet, OP_READ, 8'hE9, ADDR_ID, 0);
    run_raw(packet, 2, 0, 1, STATUS_LENGTH);
    cfg.request_packet(packet, OP_WRITE, 8'hEA, ADDR_MAX_FRAME, 100);
    run_raw(packet, 2, 2, 0, STATUS_LENGTH);
    plan_read(ADDR_MAX_FRAME);
    run_plan();
    env.answer_timing_on = 0;
    report_note($sformatf("configuration answers took at most %0d core cycles", env.answer_latency_max));
    if (env.answer_latency_max > ANSWER_CYCLES) begin
      report_error($sformatf("a configuration answer took %0d core cycles without receive traffic", env.answer_latency_max));
    end

    // A request cut by the start of the next
    cfg.request_packet(packet, OP_WRITE, 8'hEB, ADDR_MAX_FRAME, 200);
    begin
      segment_t segments [$];
      frame_to_segments(packet, CONFIG_TAG, 0, segments);
      void'(segments.pop_back());
      env.send_raw(segments, 8'hEB);
    end
    cfg.request_packet(packet, OP_READ, 8'hEC, ADDR_MAX_FRAME, 0);
    run_raw(packet, 2, 0, 0, STATUS_OK);
    if (!env.answer_done[8'hEB] || env.answer_status[8'hEB] != STATUS_LENGTH) report_error("cut request not answered LENGTH");

    // Two requests in one transfer: the parser takes two tag 7 segments, so
    // the second request is discarded without an answer or a count
    begin
      byte unsigned first;
      byte unsigned second;
      first  = env.send_request(OP_READ, ADDR_ID, 0);
      second = env.send_request(OP_READ, ADDR_MAX_FRAME, 0);
      source.pattern.push_back(32'h8888_7777);
      wait_answer(first);
      wait_cycles(100);
      if (env.answer_done[second]) report_error("the second request of one transfer was answered");
      drain(500, "two requests in one transfer");
      plan_read(ADDR_CFG_DROPPED);
      run_plan();
    end

    // Requests split over transfers among traffic in both directions
    source.config_split_percent = 60;
    source.policy               = POLICY_RANDOM;
    env.rx_rate[0]        = 1.0;
    env.rx_keep[0]        = 60;
    env.tx_keep[0]        = 60;
    env.rx_length_high[0] = 400;
    env.tx_length_high[0] = 400;
    traffic_on            = 1;
    for (int index = 0; index < 24; index++) begin
      sequence_number = env.send_request(OP_READ, (index % 2) ? ADDR_ID : ADDR_CALENDAR + 16'(4 * (index % 16)), 0);
      wait_cycles(random.range(0, 30));
    end
    wait_keep();
    drain(4000, "requests among traffic");
    source.config_split_percent = 0;
    source.policy               = POLICY_DENSE;

    // Calendar change while port 0 runs at 200GbE
    env.tx_keep[0]        = 80;
    env.tx_length_high[0] = 1518;
    wait_cycles(300);
    for (int slot = 1; slot < CALENDAR_SLOTS; slot += 2) plan_write(ADDR_CALENDAR + 16'(4 * slot), 32'h0);
    run_plan();
    wait_cycles(600);
    for (int slot = 1; slot < CALENDAR_SLOTS; slot += 2) plan_write(ADDR_CALENDAR + 16'(4 * slot), 32'h4);
    run_plan();
    wait_keep();
    drain(4000, "calendar change");

    // Outstanding limit: a burst of reads, one per transfer
    for (int index = 0; index < 12; index++) sequence_number = env.send_request(OP_READ, ADDR_ID, 0);
    wait_cycles(600);
    drain(2000, "outstanding limit");
    report_note($sformatf("%0d requests dropped by the outstanding limit", env.requests_dropped));
    plan_read(ADDR_CFG_DROPPED);
    run_plan();
    check_counters("config end");

    // Port 1 disabled while one of its frames is on the PCS and port 0
    // keeps running, then enabled again
    base_plan = '{0, 64, 0, 0};
    size_plan = '{64, 64, 0, 0};
    gap_plan  = '{0, 1, 0, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 2)};
    configure_ports(4'b0011);
    set_tx_ready(0, READY_PACED, RATE_100G);
    set_tx_ready(1, READY_PACED, RATE_10G);
    env.rx_rate[0]        = 0.4;
    env.tx_keep[0]        = -1;
    env.tx_length_high[0] = 600;
    traffic_on            = 1;
    for (int index = 0; index < 3; index++) env.queue_tx_frame(1, random.range(1200, 1500));

    // Disable near the start of a frame, so that it cannot end at 10GbE
    // before the write is in force
    for (int waited = 0; waited < 6000 && (source.queued(1) > 0 || !tx_check[1].in_frame ||
                                          tx_check[1].frame_bytes.size() > 256); waited++) begin
      @(posedge core_clk);
    end
    if (!tx_check[1].in_frame) report_error("no frame of port 1 on the PCS before its disable");
    for (int index = 0; index < 2; index++) env.queue_tx_frame(1, random.range(300, 600));
    for (int waited = 0; waited < 400 && source.queued(1) > 0; waited++) @(posedge core_clk);

    // A receive frame is open too. Its words stop before the write, so
    // that none of them meets the change.
    env.rx_rate[1] = 0.5;
    env.queue_rx_frame(1, 1500);
    wait_cycles(40);
    env.rx_rate[1] = 0.0;
    env.rx_sources[1].flush();
    rx_model.disable_port(1, core_cycle);
    rx_errors = rx_check[1].error_frames;

    port_frames = tx_check[1].good_frames + tx_check[1].error_frames;
    foreach (tx_model.expected[1][index]) tx_model.expected[1][index].optional = 1;
    cfg_write(ADDR_PORT_ENABLE, 32'h1);
    wait_cycles(40);
    if (rx_check[1].error_frames != rx_errors + 1) report_error("the open receive frame of port 1 was not cut at its disable");

    // The frame in flight stops without /T/ and the queued ones are flushed
    if (tx_check[1].good_frames + tx_check[1].error_frames != port_frames || !tx_check[1].in_frame) begin
      report_error("a frame of port 1 ended on the PCS after the port was disabled");
    end
    report_note($sformatf("port 1 disabled with %0d bytes of a frame on the PCS", tx_check[1].frame_bytes.size()));
    tx_check[1].reset();

    // Segments and words of the disabled port are discarded and counted
    ignore_room[1] = 1;
    env.queue_tx_frame(1, random.range(100, 300));
    env.rx_rate[1] = 0.5;
    for (int index = 0; index < 2; index++) env.queue_rx_frame(1, random.range(64, 300));
    while (source.queued(1) > 0 || env.rx_sources[1].columns() > 0) wait_cycles(20);
    env.rx_rate[1] = 0.0;
    wait_cycles(100);
    ignore_room[1] = 0;

    // Enabled again: segments without a start are dropped, whole frames pass
    cfg_write(ADDR_PORT_ENABLE, 32'h3);
    env.queue_tx_stray(1, 3);
    for (int index = 0; index < 6; index++) env.queue_tx_frame(1, random.range(64, 400));
    env.rx_rate[1] = 0.5;
    for (int index = 0; index < 4; index++) env.queue_rx_frame(1, random.range(64, 600));
    env.tx_keep[0] = 0;
    drain(12000, "port enabled again");
    if (tx_check[1].good_frames - port_frames != 6) begin
      report_error($sformatf("%0d of 6 frames of port 1 sent after it was enabled again",
                             tx_check[1].good_frames - port_frames));
    end
    report_note($sformatf("port 1: %0d frames cut or flushed, %0d transfers and %0d receive frames discarded while disabled",
                          tx_check[1].lost_optional, tx_model.discard_transfers[1], rx_model.discarded_frames[1]));
    check_counters("port disabled in traffic");

    // Port 1 at 10GbE disabled and enabled again between a frame end and
    // its next word, while pcs_tx_ready holds its words back
    env.rx_rate[1] = 0.0;
    set_tx_ready(0, READY_HIGH);
    set_tx_ready(1, READY_LOW);
    for (int slot = 3; slot < CALENDAR_SLOTS; slot += 2) cfg_write(ADDR_CALENDAR + 16'(4 * slot), 32'h4);
    for (int index = 0; index < CUT_ENDS; index++) every_end.push_back(index);
    for (int index = 0; index < SPREAD_ENDS; index++) spread_ends.push_back(SPREAD[index]);
    toggle_enable(1, DISABLE_ANSWERED, apart);
    cut_gaps(1, every_end, DISABLE_ANSWERED);
    check_cuts("port 1, disables");
    cut_gaps(1, spread_ends, DISABLE_BACK_TO_BACK);
    check_cuts("port 1, back-to-back disables");
    cut_gaps(1, spread_ends, DISABLE_LONG);
    check_cuts("port 1, long disables");
    env.queue_tx_frame(1, random.range(64, 200));
    set_tx_ready(1, READY_HIGH);
    drain(4000, "after disables that cut a gap");

    // The same for port 0, which takes slot 1 alone, so that pcs_tx_ready
    // can stop it after one word
    set_tx_ready(0, READY_LOW);
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      cfg_write(ADDR_CALENDAR + 16'(4 * slot), (slot == 1) ? 32'h4 : 32'h5);
    end
    toggle_enable(0, DISABLE_ANSWERED, apart);
    cut_gaps(0, spread_ends, DISABLE_BACK_TO_BACK);
    check_cuts("port 0, back-to-back disables");
    cut_gaps(0, spread_ends, DISABLE_LONG);
    check_cuts("port 0, long disables");
    env.queue_tx_frame(0, random.range(64, 200));
    set_tx_ready(0, READY_HIGH);
    drain(4000, "after disables of port 0 that cut a gap");
    check_counters("gaps cut by disables");
  endtask

  // Each reset alone and together, in mid-traffic and after idle, at the
  // minimum lengths and in both core cycles of a fab_clk period
  task automatic test_resets();
    env.rx_rate[0]        = RATE_200G;
    env.tx_length_high[0] = 800;
    env.rx_length_high[0] = 800;
    for (int round = 0; round < 9; round++) begin
      bit core;
      bit fab;
      bit quiet;
      int phase;
      core  = (round % 4 != 1) && round != 7;
      fab   = (round % 4 == 1) || (round % 4 == 2) || round >= 7;
      quiet = (round % 4 == 3) || round == 8;
      phase = (round < 4) ? 0 : 1;
      if (quiet) begin
        // Gates close during a quiet spell before the reset
        traffic_on = 0;
        drain(4000, "before a reset after idle");
        wait_cycles(300);
      end else begin
        env.tx_keep[0] = -1;
        env.rx_keep[0] = -1;
        traffic_on     = 1;
        wait_cycles(400 + random.range(0, 50));
      end
      report_note($sformatf("reset: core %0b fab %0b, phase %0d, %s", core, fab, phase,
                            quiet ? "after idle" : "in traffic"));
      pulse_reset(core, fab, CORE_RESET_CYCLES, FAB_RESET_CYCLES, phase, (round % 2) ? 0.1 : 0.6);
      env.tx_keep[0] = 0;
      env.rx_keep[0] = 0;
      drain(4000, "after a reset");
      if (core) begin
        plan_read(ADDR_PORT_ENABLE);
        plan_read(ADDR_MAX_FRAME);
        plan_read(ADDR_REGION);
        plan_read(ADDR_CALENDAR + 28);
        run_plan();
      end
      check_counters("after a reset");
    end

    // Overlapping resets of different lengths
    env.tx_keep[0] = -1;
    env.rx_keep[0] = -1;
    traffic_on     = 1;
    wait_cycles(300);
    pulse_reset(1, 1, CORE_RESET_CYCLES + 7, CORE_RESET_CYCLES + 30, 1, 0.3);
    env.tx_keep[0] = 20;
    env.rx_keep[0] = 20;
    traffic_on     = 1;
    wait_keep();
    drain(4000, "after the resets");
    check_counters("resets end");

    // Core resets between a frame end and the port's next word. The
    // calendar gives port 0 one slot after each reset, so that pcs_tx_ready
    // can stop its words right after the end.
    env.rx_rate[0] = 0.0;
    set_tx_ready(0, READY_LOW);
    for (int round = 0; round <= CUT_ENDS; round++) begin
      pulse_reset(1, 0, CORE_RESET_CYCLES, FAB_RESET_CYCLES, round % 2, 0.4);
      if (round == CUT_ENDS) break;
      for (int slot = 1; slot < CALENDAR_SLOTS; slot++) cfg_write(ADDR_CALENDAR + 16'(4 * slot), 32'h0);
      stop_after_end(0, CUT_COLUMN[round], CUT_LANE[round], CUT_DEFICIT[round]);
      wait_cycles(4 + random.range(0, 12));
    end
    check_cuts("resets");
    set_tx_ready(0, READY_HIGH);
    drain(4000, "after resets that cut a gap");
    check_counters("gaps cut by resets");
  endtask

  // One port stalled by pcs_tx_ready while another runs and configuration
  // keeps working, then a region overflow, with idle before and after
  task automatic test_stall();
    int other_frames_before;
    int errors_before_release;
    int good_before;
    int ready_share;

    base_plan = '{0, 64, 0, 0};
    size_plan = '{64, 64, 0, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot == 0) ? 3'b100 : (slot % 2 == 1) ? 3'b101 : 3'b000;
    end
    gap_plan = '{1, 0, 0, 0};
    configure_ports(4'b0011);
    set_tx_ready(0, READY_PACED, RATE_10G);
    set_tx_ready(1, READY_PACED, RATE_100G);
    env.rx_rate[1] = RATE_100G;
    wait_cycles(300);

    // Traffic on both ports
    env.tx_keep     = '{-1, -1, 0, 0};
    env.rx_keep[1]  = -1;
    source.policy   = POLICY_ROUND_ROBIN;
    traffic_on      = 1;
    wait_cycles(1500);

    // Port 0 stalls; port 1 and configuration go on
    set_tx_ready(0, READY_LOW);
    fab_cycles_counted  = 0;
    fab_ready_cycles    = 0;
    room_seen_low       = '0;
    other_frames_before = tx_check[1].good_frames;
    wait_cycles(2500);
    for (int index = 0; index < 6; index++) plan_read(ADDR_PORT_ENABLE);
    run_plan();
    wait_cycles(300);
    ready_share = (fab_cycles_counted > 0) ? 100 * fab_ready_cycles / fab_cycles_counted : 0;
    report_note($sformatf("stall: fab_tx_ready high in %0d%% of fab cycles, port 1 sent %0d frames",
                          ready_share, tx_check[1].good_frames - other_frames_before));
    if (!room_seen_low[0]) report_error("fab_tx_room of the stalled port never fell");
    if (ready_share < 90) report_error($sformatf("fab_tx_ready high in only %0d%% of cycles with one port stalled", ready_share));
    if (tx_check[1].good_frames - other_frames_before < 30) report_error("the running port starved while another was stalled");

    // Release the stall and drain
    set_tx_ready(0, READY_PACED, RATE_10G);
    env.tx_keep = '{0, 0, 0, 0};
    env.rx_keep[1] = 0;
    drain(20000, "after the stall");

    // Overflow: a 4000-byte frame for a stalled port with an empty region
    // of 64 rows, sent regardless of fab_tx_room. It fills the region and
    // the rest is discarded.
    set_tx_ready(0, READY_LOW);
    wait_cycles(50);
    tx_model.open_overflow_window(0);
    ignore_room[0] = 1;
    env.queue_tx_frame(0, 4000);
    env.tx_discard_expected[0] = 1;
    while (source.queued(0) > 0) wait_cycles(20);
    ignore_room[0]              = 0;
    tx_model.overflow_window[0] = 0;
    wait_cycles(100);
    errors_before_release = tx_check[0].error_frames;
    set_tx_ready(0, READY_PACED, RATE_10G);
    for (int waited = 0; waited < 6000 && tx_check[0].error_frames == errors_before_release; waited++) begin
      @(posedge core_clk);
    end
    drain(6000, "after the overflow");
    if (tx_check[0].error_frames != errors_before_release + 1) begin
      report_error("a region overflow did not end its frame with an error character");
    end

    // Overflow with 60 frames of five or six segments, which need at least
    // 75 rows of a region of 64 however the rows are packed.
    set_tx_ready(0, READY_LOW);
    wait_cycles(50);
    tx_model.open_overflow_window(0);
    ignore_room[0] = 1;
    good_before    = tx_check[0].good_frames;
    for (int index = 0; index < 60; index++) env.queue_tx_frame(0, random.range(37, 44));
    while (source.queued(0) > 0) wait_cycles(20);
    ignore_room[0]              = 0;
    tx_model.overflow_window[0] = 0;
    wait_cycles(100);

    // Every frame left is optional, so the region is emptied before drain
    set_tx_ready(0, READY_HIGH);
    for (int quiet = 0; quiet < 300; quiet++) begin
      int sent;
      sent = tx_check[0].good_frames + tx_check[0].error_frames;
      @(posedge core_clk);
      if (tx_check[0].good_frames + tx_check[0].error_frames != sent) quiet = 0;
    end
    set_tx_ready(0, READY_PACED, RATE_10G);
    drain(4000, "after the row overflow");
    report_note($sformatf("row overflow: %0d of 60 frames of five or six segments sent whole",
                          tx_check[0].good_frames - good_before));
    if (tx_check[0].good_frames - good_before >= 60) begin
      report_error("60 frames of five or six segments fitted in a region of 64 rows");
    end

    // Idle, then traffic again
    wait_cycles(600);
    env.tx_length_high[0] = 300;
    env.tx_keep = '{4, 30, 0, 0};
    env.rx_keep[1] = 30;
    wait_keep();
    drain(12000, "traffic after idle");
    check_counters("stall end");
  endtask

  // Four ports at 100, 50, 25 and 25GbE with holes, invalid tags, bad
  // frames and configuration reads among the traffic. Frames are sent whole
  // as a fabric would, and interleave where fab_tx_room holds a port back.
  // Port 3 then runs alone at 200GbE.
  task automatic test_random();
    base_plan = '{0, 48, 80, 104};
    size_plan = '{48, 32, 24, 24};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 : (slot % 8 == 3) ? 3'b110 : 3'b111;
    end
    gap_plan = '{0, 0, 1, 1};
    configure_ports(4'b1111);
    set_tx_ready(0, READY_PACED, RATE_100G);
    set_tx_ready(1, READY_PACED, RATE_50G);
    set_tx_ready(2, READY_PACED, RATE_25G);
    set_tx_ready(3, READY_PACED, RATE_25G);
    env.rx_rate          = '{RATE_100G, RATE_50G, RATE_25G, RATE_25G};
    env.tx_keep          = '{80, 40, 16, 16};
    env.rx_keep          = '{80, 40, 16, 16};
    env.tx_error_percent = 5;
    env.rx_bad_percent   = 5;
    source.hole_percent         = 10;
    source.invalid_percent      = 2;
    source.config_split_percent = 30;
    traffic_on = 1;
    while (env.keeping()) begin
      plan_read((random.range(0, 3) == 0) ? ADDR_ID : ADDR_CALENDAR + 16'(4 * random.range(0, 15)));
      run_plan();
      wait_cycles(random.range(50, 300));
    end
    drain(12000, "random traffic");
    check_counters("random end");

    // Port 3 alone at 200GbE, with short frames through a sparse fabric.
    // Its marker queue then stays a few entries deep, so marker rows arrive
    // in words that take only one or two of its segments.
    base_plan     = '{0, 0, 0, 0};
    size_plan     = '{0, 0, 0, 128};
    gap_plan      = '{0, 0, 0, 0};
    calendar_plan = '{default: 3'b111};
    configure_ports(4'b1000);
    set_tx_ready(3, READY_PACED, RATE_200G);
    env.tx_length_low[3]        = 64;
    env.tx_length_high[3]       = 90;
    env.tx_error_percent        = 0;
    env.tx_keep                 = '{0, 0, 0, 400};
    source.hole_percent         = 60;
    source.invalid_percent      = 0;
    source.config_split_percent = 0;
    wait_keep();
    drain(12000, "port 3 alone");
    check_counters("port 3 alone end");
  endtask

  // --------------------------------------------------------------------------
  // Tagged receive frames
  // --------------------------------------------------------------------------

  localparam int FIELD_CUSTOMER = 0;
  localparam int FIELD_SERVICE  = 1;
  localparam int FIELD_OTHER    = 2;

  // Values that are no tag: common EtherTypes, the two tag values with their
  // bytes swapped, and values one bit away from them
  localparam int          OTHER_TYPES             = 8;
  localparam logic [15:0] OTHER_TYPE [OTHER_TYPES] = '{16'h0800, 16'h86DD, 16'h0081, 16'hA888,
                                                       16'h8101, 16'h8900, 16'h88A9, 16'h9100};

  // Field codes at bytes 12, 16 and 20 of each class, and the bytes it may
  // carry over MAX_FRAME. Untagged classes stand between the tagged ones, so
  // that a tag left over from one frame shows on the next.
  localparam int TAG_CLASSES                  = 10;
  localparam int CLASS_OUTER [TAG_CLASSES]     = '{0, 2, 1, 2, 0, 2, 1, 0, 1, 0};
  localparam int CLASS_INNER [TAG_CLASSES]     = '{2, 2, 2, 0, 0, 2, 0, 1, 1, 0};
  localparam int CLASS_THIRD [TAG_CLASSES]     = '{2, 2, 2, 2, 2, 2, 2, 2, 2, 0};
  localparam int CLASS_ALLOWANCE [TAG_CLASSES] = '{4, 0, 4, 0, 8, 0, 8, 4, 4, 8};

  // Class indices used by name
  localparam int CLASS_CUSTOMER = 0;
  localparam int CLASS_UNTAGGED = 1;
  localparam int CLASS_SERVICE  = 2;
  localparam int CLASS_DOUBLE   = 4;
  localparam int CLASS_STACKED  = 6;

  // Offsets where no tag is looked for. Each meets the outer compare (lanes
  // 4 and 5) or the inner compare (lanes 0 and 1) of some column at some
  // start column, and 44 and 48 lie one word behind bytes 12 and 16.
  localparam int DECOY_OFFSETS                = 10;
  localparam int DECOY_OFFSET [DECOY_OFFSETS] = '{0, 4, 8, 24, 28, 32, 36, 40, 44, 48};

  // Control characters cut a frame in its outer field, its inner field and
  // behind both
  localparam int CUT_POSITION [4] = '{13, 17, 30, 52};

  // Verdicts the test stated since the last mark. A free frame may come
  // out good or bad.
  int tagged_good [PORTS];
  int tagged_bad [PORTS];
  int tagged_free [PORTS];
  int good_mark [PORTS];
  int bad_mark [PORTS];

  function automatic logic [15:0] field_value(int field);
    case (field)
      FIELD_CUSTOMER: return TPID_CUSTOMER;
      FIELD_SERVICE:  return TPID_SERVICE;
      default:        return OTHER_TYPE[random.range(0, OTHER_TYPES - 1)];
    endcase
  endfunction

  // Queues a frame with /S/ in the given column (-1 for any) and counts the
  // verdict that the class and its length give, by the MAX_FRAME in force
  // and by next_max where a write may change it first. The model must find
  // the same largest good lengths.
  function automatic void queue_fields(int port, int length, logic [15:0] outer, logic [15:0] inner,
                                       logic [15:0] third, int allowance, int column = -1,
                                       frame_end_e ending = END_TERMINATE, int error_position = -1,
                                       int next_max = -1);
    bytes_t data;
    env.field_frame(data, length, outer, inner, third);
    queue_bytes(port, data, allowance, column, ending, error_position, next_max);
  endfunction

  function automatic void queue_bytes(int port, bytes_t data, int allowance, int column, frame_end_e ending,
                                      int error_position, int next_max);
    int length;
    int limits [2];
    int good_count;
    length     = data.size();
    limits     = '{rx_model.max_frame, (next_max < 0) ? rx_model.max_frame : next_max};
    good_count = 0;
    foreach (limits[index]) begin
      int largest;
      largest = limits[index] + allowance;
      if (length >= 22 && largest_good_length(data, limits[index]) != largest) begin
        report_error($sformatf("model gives %0d bytes as the largest good length with fields %04x %04x %04x, the test expects %0d",
                               largest_good_length(data, limits[index]), frame_field(data, 12),
                               frame_field(data, 16), frame_field(data, 20), largest));
      end
      if (ending == END_TERMINATE && error_position < 0 && length >= MIN_FRAME && length <= largest) good_count++;
    end
    if (column >= 0) env.rx_sources[port].align_column(column);
    env.rx_sources[port].add_frame(data, ending, error_position, 0);
    env.rx_frames_queued[port]++;
    case (good_count)
      2:       tagged_good[port]++;
      0:       tagged_bad[port]++;
      default: tagged_free[port]++;
    endcase
  endfunction

  function automatic void queue_class(int port, int class_index, int length, int column = -1,
                                      frame_end_e ending = END_TERMINATE, int error_position = -1,
                                      int next_max = -1);
    queue_fields(port, length, field_value(CLASS_OUTER[class_index]), field_value(CLASS_INNER[class_index]),
                 field_value(CLASS_THIRD[class_index]), CLASS_ALLOWANCE[class_index], column, ending, error_position,
                 next_max);
  endfunction

  // Untagged frames with a tag value at one decoy offset, and single-tagged
  // ones with 0x8100 at a decoy offset of the inner compare, each at its
  // limit and one byte over in every start column
  function automatic void decoy_frames(int port);
    for (int column = 0; column < 4; column++) begin
      foreach (DECOY_OFFSET[index]) begin
        int          offset;
        logic [15:0] value;
        offset = DECOY_OFFSET[index];
        value  = (offset % 8 == 4 && column % 2 == 1) ? TPID_SERVICE : TPID_CUSTOMER;
        for (int over = 0; over < 2; over++) begin
          queue_decoy(port, field_value(FIELD_OTHER), offset, value, rx_model.max_frame + over, column);
          if (offset % 8 == 0) begin
            queue_decoy(port, TPID_CUSTOMER, offset, TPID_CUSTOMER, rx_model.max_frame + TAG_BYTES + over, column);
          end
        end
      end
    end
  endfunction

  function automatic void queue_decoy(int port, logic [15:0] outer, int offset, logic [15:0] value, int length,
                                      int column);
    bytes_t      data;
    int          offsets [$];
    logic [15:0] fields [$];
    offsets = {12, 16, 20, offset};
    fields  = {outer, field_value(FIELD_OTHER), field_value(FIELD_OTHER), value};
    env.field_frame_at(data, length, offsets, fields);
    queue_bytes(port, data, (outer == TPID_CUSTOMER) ? TAG_BYTES : 0, column, END_TERMINATE, -1, -1);
  endfunction

  function automatic void mark_tagged();
    for (int port = 0; port < PORTS; port++) begin
      good_mark[port]   = rx_check[port].good_frames;
      bad_mark[port]    = rx_check[port].error_frames;
      tagged_good[port] = 0;
      tagged_bad[port]  = 0;
      tagged_free[port] = 0;
    end
  endfunction

  // Deliveries since the mark against the stated verdicts
  task automatic settle_tagged(string where, int timeout);
    drain(timeout, where);
    for (int port = 0; port < PORTS; port++) begin
      int good;
      int bad;
      good = rx_check[port].good_frames - good_mark[port];
      bad  = rx_check[port].error_frames - bad_mark[port];
      if (good < tagged_good[port] || bad < tagged_bad[port] ||
          good + bad != tagged_good[port] + tagged_bad[port] + tagged_free[port]) begin
        report_error($sformatf("%s: port %0d delivered %0d good and %0d bad frames, expected %0d good and %0d bad%s",
                               where, port, good, bad, tagged_good[port], tagged_bad[port],
                               tagged_free[port] ? $sformatf(" and %0d either way", tagged_free[port]) : ""));
      end else if (good + bad > 0) begin
        report_note($sformatf("%s: port %0d delivered %0d good and %0d bad frames as stated", where, port, good, bad));
      end
    end
    mark_tagged();
  endtask

  // Each class at its largest good length and one byte over, with /S/ in
  // every column when columns is 4
  function automatic void class_limits(int port, int columns, int first_column);
    for (int column = 0; column < columns; column++) begin
      for (int class_index = 0; class_index < TAG_CLASSES; class_index++) begin
        int largest;
        largest = rx_model.max_frame + CLASS_ALLOWANCE[class_index];
        queue_class(port, class_index, largest + 1, (first_column + column + class_index) % 4);
        queue_class(port, class_index, largest, (first_column + column) % 4);
      end
    end
  endfunction

  // Tagged frames cut by a control character or by a start without a
  // terminate, and tagged runts, each followed by an untagged frame of
  // MAX_FRAME + 1 to + 4 bytes
  function automatic void cut_rounds(int port);
    int max_frame;
    max_frame = rx_model.max_frame;
    for (int round = 0; round < 4; round++) begin
      int columns;
      int tag_class;
      tag_class = (round % 2) ? CLASS_DOUBLE : (round == 0) ? CLASS_CUSTOMER : CLASS_STACKED;

      queue_class(port, tag_class, (max_frame < 200) ? max_frame + 40 : 300, round, END_TERMINATE,
                  CUT_POSITION[round]);
      queue_class(port, CLASS_UNTAGGED, max_frame + 1 + round, (round + 2) % 4);

      // The next /S/ lands in column 3 - round, right behind the cut frame
      columns = 7 + ((3 - round) - round - 1 - 7 + 16) % 4;
      queue_class(port, tag_class, 8 * columns - 3, round, END_NONE);
      queue_class(port, CLASS_UNTAGGED, max_frame + 1 + round);

      queue_class(port, tag_class, 18 + 12 * round, round);
      queue_class(port, CLASS_UNTAGGED, max_frame + 4 - round, (round + 1) % 4);
    end
    queue_class(port, CLASS_UNTAGGED, max_frame);
  endfunction

  // Untagged frames of MAX_FRAME + 1 to + 4 bytes, then good frames at the
  // untagged and the single-tag limit
  function automatic void followers(int port);
    for (int over = 1; over <= 4; over++) queue_class(port, CLASS_UNTAGGED, rx_model.max_frame + over, over - 1);
    queue_class(port, CLASS_UNTAGGED, rx_model.max_frame, 2);
    queue_class(port, CLASS_CUSTOMER, rx_model.max_frame + TAG_BYTES, 3);
  endfunction

  // Waits until the model holds count bytes of the port's open frame
  task automatic wait_frame_bytes(int port, int count);
    for (int waited = 0; waited < 6000; waited++) begin
      if (rx_model.current[port] != null && rx_model.current[port].data.size() >= count) return;
      @(posedge core_clk);
    end
    report_error($sformatf("port %0d: no open receive frame of %0d bytes", port, count));
  endtask

  // Frames of every class at the largest good lengths of two MAX_FRAME
  // values and one byte past them. With next_max the frames may end before
  // or after a write from the value in force to next_max.
  function automatic void span_frames(int port, int low, int high, int count, int next_max = -1);
    for (int index = 0; index < count; index++) begin
      int class_index;
      int allowance;
      int length;
      class_index = index % TAG_CLASSES;
      allowance   = CLASS_ALLOWANCE[class_index];
      case ((index + index / TAG_CLASSES) % 4)
        0:       length = low + allowance;
        1:       length = low + allowance + 1;
        2:       length = high + allowance;
        default: length = high + allowance + 1;
      endcase
      queue_class(port, class_index, length, (index + port) % 4, END_TERMINATE, -1, next_max);
    end
  endfunction

  // MAX_FRAME written, delay cycles into a run of frames of every class on
  // ports 0 and 3, then the same frames after the answer. The 10GbE frames
  // of port 3 span the write, so some start before it and end after the
  // answer.
  task automatic write_in_flight(int new_max, int delay);
    byte unsigned request;
    int           old_max;
    int           low;
    int           high;
    int           outstanding;
    int           between;
    int           free_good;
    int           free_bad;
    int           by_old;

    old_max     = rx_model.max_frame;
    low         = (old_max < new_max) ? old_max : new_max;
    high        = (old_max < new_max) ? new_max : old_max;
    outstanding = rx_model.outstanding_ends;
    between     = rx_model.free_ends;
    free_good   = rx_check[0].free_good + rx_check[3].free_good;
    free_bad    = rx_check[0].free_bad + rx_check[3].free_bad;
    mark_tagged();
    env.rx_rate = '{1.0 - RATE_10G, 0.0, 0.0, RATE_10G};
    span_frames(0, low, high, 4 * TAG_CLASSES, new_max);
    span_frames(3, low, high, 6, new_max);
    wait_cycles(delay);
    request = env.send_request(OP_WRITE, ADDR_MAX_FRAME, new_max, STATUS_OK);
    wait_answer(request);
    if (rx_model.max_frame != new_max) report_error($sformatf("model holds MAX_FRAME %0d after the answer", rx_model.max_frame));
    span_frames(0, low, high, 4 * TAG_CLASSES);
    span_frames(3, low, high, 2);
    settle_tagged($sformatf("MAX_FRAME %0d to %0d in flight", old_max, new_max), 8000);
    env.refresh_views();

    outstanding = rx_model.outstanding_ends - outstanding;
    between     = rx_model.free_ends - between;
    free_good   = rx_check[0].free_good + rx_check[3].free_good - free_good;
    free_bad    = rx_check[0].free_bad + rx_check[3].free_bad - free_bad;
    by_old      = (new_max < old_max) ? free_good : free_bad;
    report_note($sformatf("MAX_FRAME %0d to %0d: %0d frames ended while the write was outstanding, %0d of them between the limits (%0d judged by the old value, %0d by the new)",
                          old_max, new_max, outstanding, between, by_old, between - by_old));
    if (between == 0) report_error($sformatf("MAX_FRAME %0d to %0d: no frame between the limits ended while the write was outstanding",
                                          old_max, new_max));
  endtask

  // Fabric reset while a tagged frame of the port is open, past the given
  // byte count. The PCS words go on, so the frame ends in the core as usual
  // and is counted. The frames after the reset sit at their limits and one
  // byte over.
  task automatic fabric_reset_in_frame(int port, int class_index, int length, int column, int bytes_before,
                                       real rate);
    int dropped;
    int lost;
    env.rx_rate       = '{0.0, 0.0, 0.0, 0.0};
    env.rx_rate[port] = rate;
    dropped           = rx_check[port].dropped_open;
    lost              = rx_check[port].lost_optional;
    queue_class(port, class_index, length, column);
    queue_class(port, CLASS_UNTAGGED, DEFAULT_MAX + 1);
    queue_class(port, CLASS_CUSTOMER, DEFAULT_MAX + TAG_BYTES);
    wait_frame_bytes(port, bytes_before);
    pulse_reset(0, 1, CORE_RESET_CYCLES, FAB_RESET_CYCLES, port % 2, 0.4);
    drain(8000, "after a fabric reset");
    report_note($sformatf("fabric reset in a tagged frame of port %0d: %0d frames left open at the fabric, %0d not delivered",
                          port, rx_check[port].dropped_open - dropped, rx_check[port].lost_optional - lost));

    mark_tagged();
    queue_class(port, CLASS_UNTAGGED, DEFAULT_MAX + 1, 0);
    queue_class(port, CLASS_CUSTOMER, DEFAULT_MAX + TAG_BYTES + 1, 1);
    queue_class(port, CLASS_DOUBLE, DEFAULT_MAX + 2 * TAG_BYTES, 2);
    queue_class(port, CLASS_STACKED, DEFAULT_MAX + 2 * TAG_BYTES + 1, 3);
    queue_class(port, CLASS_UNTAGGED, DEFAULT_MAX, 1);
    queue_class(port, CLASS_SERVICE, DEFAULT_MAX + TAG_BYTES, 2);
    settle_tagged($sformatf("port %0d after a fabric reset", port), 12000);
  endtask

  // Receive length limits by VLAN tag, at every port rate and start column,
  // around frames that are cut, MAX_FRAME writes in flight and resets
  task automatic test_tagged();
    int cuts_before;
    int lost_before;

    // Every class at 1518 on port 0 at 200GbE
    mark_tagged();
    env.rx_rate[0] = RATE_200G;
    class_limits(0, 1, 0);
    for (int index = 0; index < OTHER_TYPES; index++) begin
      queue_fields(0, DEFAULT_MAX + 1, OTHER_TYPE[index], TPID_CUSTOMER, TPID_CUSTOMER, 0, index % 4);
    end
    settle_tagged("tag classes at 1518", 8000);
    check_counters("tag classes at 1518");

    // MAX_FRAME at its upper bound
    cfg_write(ADDR_MAX_FRAME, 9600);
    queue_class(0, CLASS_UNTAGGED, 9601, 0);
    queue_class(0, CLASS_UNTAGGED, 9600, 1);
    queue_class(0, CLASS_SERVICE, 9605, 2);
    queue_class(0, CLASS_CUSTOMER, 9604, 3);
    queue_class(0, CLASS_DOUBLE, 9609, 1);
    queue_class(0, CLASS_STACKED, 9608, 2);
    settle_tagged("tag classes at 9600", 8000);

    // MAX_FRAME at its lower bound: every class in every column at 200GbE,
    // then cut frames and runts
    cfg_write(ADDR_MAX_FRAME, 64);
    class_limits(0, 4, 0);
    for (int index = 0; index < OTHER_TYPES; index++) begin
      queue_fields(0, 65, OTHER_TYPE[index], TPID_CUSTOMER, TPID_CUSTOMER, 0, index % 4);
      queue_fields(0, 69, TPID_SERVICE, OTHER_TYPE[index], TPID_CUSTOMER, 4, (index + 1) % 4);
    end
    decoy_frames(0);
    settle_tagged("tag columns at 200GbE", 4000);
    cut_rounds(0);
    settle_tagged("cut frames at 200GbE", 4000);

    // The same at 100, 50, 25 and 10GbE on ports 0 to 3 together, so that
    // other ports' words fall between the words of each frame
    for (int port = 0; port < PORTS; port++) begin
      base_plan[port] = 32 * port;
      size_plan[port] = 32;
    end
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 :
                            (slot % 8 == 3) ? 3'b110 : (slot == 7) ? 3'b111 : 3'b000;
    end
    env.rx_rate[0] = 0.0;
    configure_ports(4'b1111);
    mark_tagged();
    env.rx_rate = '{RATE_100G, RATE_50G, RATE_25G, RATE_10G};
    for (int port = 0; port < PORTS; port++) begin
      class_limits(port, 4, port);
      cut_rounds(port);
    end
    settle_tagged("tag columns at every rate", 20000);
    check_counters("tag columns at every rate");

    // MAX_FRAME back at 1518: long frames hold their tag through many
    // words, and cut frames on the 100GbE port
    cfg_write(ADDR_MAX_FRAME, DEFAULT_MAX);
    for (int step = 0; step < 6; step++) begin
      int class_index;
      class_index = (step < 4) ? step : (step == 4) ? CLASS_DOUBLE : CLASS_STACKED;
      queue_class(0, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index], step % 4);
      queue_class(0, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + 1, (step + 1) % 4);
    end
    for (int step = 0; step < 3; step++) begin
      int class_index;
      class_index = (step == 0) ? CLASS_CUSTOMER : (step == 1) ? CLASS_DOUBLE : CLASS_UNTAGGED;
      queue_class(1, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + step % 2, (step + 1) % 4);
      queue_class(2, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + 1 - step % 2, (step + 2) % 4);
      queue_class(3, class_index, DEFAULT_MAX + CLASS_ALLOWANCE[class_index] + step % 2, 3 - step);
    end
    cut_rounds(0);
    settle_tagged("long tagged frames at every rate", 20000);

    // MAX_FRAME written with tagged frames in flight, down, up and by less
    // than one tag, at values where a write spans several frames. The
    // delays move the write against the frame ends.
    cfg_write(ADDR_MAX_FRAME, 72);
    write_in_flight(64, 60);
    write_in_flight(72, 64);
    write_in_flight(69, 67);
    write_in_flight(72, 71);
    cfg_write(ADDR_MAX_FRAME, DEFAULT_MAX);
    check_counters("MAX_FRAME written in flight");

    // Port 2 with a region of two rows at the full word rate, so that its
    // tagged frames are cut or discarded, then frames at a third of it. A
    // frame that never arrives was discarded at its start, which
    // rx_discards must count.
    env.rx_rate = '{0.0, 0.0, 0.0, 0.0};
    cfg_write(ADDR_PORT_ENABLE, 32'hB);
    cfg_write(ADDR_REGION + 8, {16'd0, 8'd2, 1'b0, 7'd64});
    cfg_write(ADDR_PORT_ENABLE, 32'hF);
    rx_model.overflow_window[2] = 1;
    env.rx_region_full[2]       = 1;
    env.rx_region_frames[2]    += 24;
    cuts_before                 = rx_check[2].region_cuts;
    lost_before                 = rx_check[2].lost_optional;
    env.rx_rate[2]              = 1.0;
    for (int index = 0; index < 24; index++) begin
      int class_index;
      class_index = (index % 3 == 0) ? CLASS_CUSTOMER : (index % 3 == 1) ? CLASS_DOUBLE : CLASS_STACKED;
      queue_class(2, class_index, random.range(64, 400), index % 4);
    end
    drain(6000, "tagged frames into a full region");
    rx_model.overflow_window[2] = 0;
    if (rx_check[2].lost_optional > lost_before) env.rx_discard_expected[2] = 1;
    report_note($sformatf("full rx region: %0d of 24 tagged frames whole, %0d cut, %0d discarded",
                          rx_check[2].region_good, rx_check[2].region_cuts - cuts_before,
                          rx_check[2].lost_optional - lost_before));
    if (rx_check[2].region_cuts == cuts_before) report_error("no tagged frame was cut by a full receive region");
    mark_tagged();
    env.rx_rate[2] = 1.0 / 3.0;
    followers(2);
    settle_tagged("after a full region", 6000);

    // Port 1 disabled while a tagged frame is open, after its tag. The frames
    // cut here are one byte over their limit, so they count as bad whether
    // cut or not.
    env.rx_rate[1] = RATE_50G;
    queue_class(1, CLASS_STACKED, DEFAULT_MAX + 9, 2);
    wait_frame_bytes(1, 48);
    env.rx_rate[1] = 0.0;
    env.rx_sources[1].flush();
    rx_model.disable_port(1, core_cycle);
    cfg_write(ADDR_PORT_ENABLE, 32'hD);
    wait_cycles(40);
    cfg_write(ADDR_PORT_ENABLE, 32'hF);
    env.rx_rate[1] = RATE_50G;
    followers(1);
    settle_tagged("after a disable", 8000);

    // Link down on port 3 at 10GbE while a tagged frame is open. With /S/
    // in column 3 its tag comes in the port's next word.
    env.rx_rate = '{RATE_100G, RATE_50G, RATE_25G, RATE_10G};
    queue_class(3, CLASS_DOUBLE, DEFAULT_MAX + 9, 3);
    wait_frame_bytes(3, 48);
    env.rx_rate[3] = 0.0;
    pcs_link_up[3] = 0;
    rx_model.drop_link(3, core_cycle);
    env.rx_sources[3].flush();
    wait_cycles(40);
    cfg.link_status = 4'b0111;
    cfg_read(ADDR_LINK_STATUS);
    pcs_link_up[3] = 1;
    wait_cycles(40);
    rx_model.link_up[3] = 1;
    cfg.link_status     = 4'b1111;
    cfg_read(ADDR_LINK_STATUS);
    env.rx_rate = '{0.0, 0.0, 0.0, 0.5};
    followers(3);
    settle_tagged("after a link loss", 8000);

    // Fabric resets in a tagged frame, at both fab_clk phases: at 100GbE
    // with its head delivered, and at 50GbE between the words of its outer
    // and its inner tag
    fabric_reset_in_frame(0, CLASS_DOUBLE, DEFAULT_MAX + 2 * TAG_BYTES, 1, 640, RATE_100G);
    fabric_reset_in_frame(1, CLASS_STACKED, DEFAULT_MAX + 2 * TAG_BYTES + 1, 1, 16, RATE_50G);
    check_counters("tagged frames cut in traffic");

    // Core reset while a tagged frame of port 0 is open. The counters were
    // read just before, because the reset clears them.
    env.rx_rate = '{RATE_100G, 0.0, 0.0, 0.0};
    queue_class(0, CLASS_DOUBLE, DEFAULT_MAX + 8, 1);
    wait_frame_bytes(0, 64);
    env.rx_rate[0] = 0.0;
    pulse_reset(1, 0, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0, 0.4);
    drain(4000, "after a core reset");
    mark_tagged();
    env.rx_rate[0] = RATE_200G;
    followers(0);
    settle_tagged("after a core reset", 6000);
    check_counters("tagged end");
  endtask

  // --------------------------------------------------------------------------
  // Gap rules
  // --------------------------------------------------------------------------

  // Mean gap of back-to-back frames under XGMII_GAP 1, by lane of /T/
  localparam int XGMII_MEAN_GAP [8] = '{16, 15, 14, 13, 12, 13, 14, 13};

  // Long frames, one for each lane of /T/
  localparam int LONG_LENGTH [8] = '{1512, 1513, 1514, 1515, 1516, 1517, 1518, 1511};

  // Segments of frames cut by a new start. The column of /E/ /T/ also
  // depends on where the design starts the cut frame, so the counts are
  // spread and every column must turn up on every port.
  localparam int CUT_SEGMENTS [8] = '{10, 11, 12, 13, 24, 25, 26, 27};

  // Bursts of frames of one length per port. A port with a count of 0 takes
  // no part.
  int  burst_length [PORTS];
  int  burst_count [PORTS];
  int  held_mode [PORTS];
  real held_rate [PORTS];

  function automatic bit port_idle(int port);
    if (holding || source.queued(port) > 0 || tx_check[port].in_frame) return 0;
    for (int index = 0; index < tx_model.expected[port].size(); index++) begin
      if (!tx_model.expected[port][index].optional) return 0;
    end
    return 1;
  endfunction

  task automatic wait_idle(int port);
    for (int waited = 0; waited < 20000 && !port_idle(port); waited++) @(posedge core_clk);
    if (!port_idle(port)) report_error($sformatf("pcs tx port %0d did not go idle", port));
  endtask

  function automatic void plan_burst(int port, int length, int count);
    burst_length[port] = length;
    burst_count[port]  = count;
  endfunction

  function automatic void hold_port(int port);
    held_mode[port] = ready_mode[port];
    held_rate[port] = ready_rate[port];
    set_tx_ready(port, READY_LOW);
  endfunction

  function automatic void release_port(int port);
    set_tx_ready(port, held_mode[port], held_rate[port]);
  endfunction

  // Waits until the fabric has sent every queued segment of the held ports,
  // or as many as their regions take
  task automatic fill_regions(logic [3:0] ports);
    int quiet;
    int left;
    int previous;
    quiet    = 0;
    previous = -1;
    while (quiet < 64) begin
      left = holding;
      for (int port = 0; port < PORTS; port++) if (ports[port]) left += source.queued(port);
      if (left == 0) break;
      quiet    = (left == previous) ? quiet + 1 : 0;
      previous = left;
      @(posedge core_clk);
    end
  endtask

  // The ports go idle for at least four words, so that a long gap clears
  // their deficit idle counts. They are held by pcs_tx_ready while their
  // frames are queued, so that each frame end of a burst finds the next
  // frame ready.
  task automatic start_bursts();
    logic [3:0] ports;
    ports = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (burst_count[port] == 0) continue;
      ports[port] = 1;
      wait_idle(port);
    end
    wait_cycles(4 * CALENDAR_SLOTS);
    for (int port = 0; port < PORTS; port++) if (ports[port]) hold_port(port);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      tx_check[port].expect_back_to_back(burst_count[port]);
      repeat (burst_count[port]) env.queue_tx_frame(port, burst_length[port]);
    end
    fill_regions(ports);
    for (int port = 0; port < PORTS; port++) if (ports[port]) release_port(port);
  endtask

  task automatic finish_bursts(string where);
    for (int port = 0; port < PORTS; port++) begin
      if (burst_count[port] == 0) continue;
      wait_idle(port);
      if (tx_check[port].ready_starts != 0) begin
        report_error($sformatf("%s: pcs tx port %0d left %0d gaps of its burst of %0d-byte frames unchecked",
                               where, port, tx_check[port].ready_starts, burst_length[port]));
      end
      tx_check[port].free_starts  = 0;
      tx_check[port].ready_starts = 0;
    end
    burst_count = '{0, 0, 0, 0};
  endtask

  task automatic run_bursts(string where);
    start_bursts();
    finish_bursts(where);
  endtask

  // Exactly checked gaps of a port against the loss table
  function automatic void check_loss_table(int port, int first_lane, int last_lane, string where);
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      int count;
      int bytes;
      count = tx_check[port].lane_gaps[lane];
      bytes = tx_check[port].lane_gap_bytes[lane];
      if (count == 0) begin
        report_error($sformatf("%s: pcs tx port %0d sent no back-to-back frames with /T/ in lane %0d", where, port, lane));
      end else if (bytes != count * XGMII_MEAN_GAP[lane]) begin
        report_error($sformatf("%s: pcs tx port %0d gaps after /T/ in lane %0d average %0.3f bytes over %0d gaps, the loss table gives %0d under XGMII_GAP 1",
                               where, port, lane, tx_check[port].lane_mean_gap(lane), count, XGMII_MEAN_GAP[lane]));
      end
    end
  endfunction

  // Loss of back-to-back frames of one length against the nominal gap
  function automatic real gap_loss(real mean_gap, int length);
    return (mean_gap - real'(GAP_NOMINAL)) / (real'(length) + 8.0 + mean_gap);
  endfunction

  // The mean over frame lengths 64 to 1518 gives each length the mean gap
  // measured for the lane of its /T/, because the loss depends only on that
  // lane and the length
  function automatic real mean_gap_loss(int port);
    real total;
    total = 0.0;
    for (int length = MIN_FRAME; length <= DEFAULT_MAX; length++) begin
      total += gap_loss(tx_check[port].lane_mean_gap(length % 8), length);
    end
    return total / real'(DEFAULT_MAX - MIN_FRAME + 1);
  endfunction

  function automatic void clear_reach(int port);
    tx_check[port].largest_deficit = 0;
    tx_check[port].smallest_gap    = 1000;
  endfunction

  // Largest deficit idle count and smallest gap since the last clear
  function automatic void check_reach(int port, int deficit, int gap, string where);
    report_note($sformatf("%s: pcs tx port %0d, largest deficit %0d, smallest gap %0d, %0d gaps checked exactly",
                          where, port, tx_check[port].largest_deficit, tx_check[port].smallest_gap,
                          tx_check[port].exact_gaps));
    if (tx_check[port].largest_deficit != deficit || tx_check[port].smallest_gap != gap) begin
      report_error($sformatf("%s: pcs tx port %0d reached a deficit idle count of %0d and a gap of %0d, expected %0d and %0d",
                             where, port, tx_check[port].largest_deficit, tx_check[port].smallest_gap, deficit, gap));
    end
    clear_reach(port);
  endfunction

  // A frame of the given segments cut by a new start, after a frame with
  // /T/ in lane 7. The cut frame ends with /E/ /T/, and the frame that cuts
  // it is whole in the FIFO, so its gap is checked exactly. The gap before
  // the cut frame is left free, because that frame never has its end in the
  // FIFO, and so the column of /E/ /T/ is only recorded. The frame that
  // cuts has /T/ in lane 0 and another frame behind it, so that its own gap
  // shows whether the cut cleared the deficit idle count.
  task automatic cut_by_start(int port, int segments, inout logic [3:0] columns);
    int cuts;
    wait_idle(port);
    wait_cycles(4 * CALENDAR_SLOTS);
    hold_port(port);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    tx_check[port].free_starts  = 2;
    tx_check[port].ready_starts = 2;
    cuts = tx_check[port].cut_gaps;
    env.queue_tx_frame(port, 71);
    env.queue_tx_partial(port, 404, segments);
    env.queue_tx_frame(port, 104);
    env.queue_tx_frame(port, 64);
    fill_regions(4'b0001 << port);
    release_port(port);
    wait_idle(port);
    if (tx_check[port].cut_gaps == cuts + 1) begin
      columns[tx_check[port].last_cut_column] = 1;
      report_note($sformatf("pcs tx port %0d: gap of %0d bytes after a frame of %0d segments cut by a new start in column %0d with deficit idle count %0d, then %0d bytes, XGMII_GAP %0b",
                            port, tx_check[port].last_cut_gap, segments, tx_check[port].last_cut_column,
                            tx_check[port].last_cut_deficit, tx_check[port].last_gap, tx_check[port].xgmii_gap));
    end else begin
      report_error($sformatf("pcs tx port %0d: %0d gaps after /E/ /T/ around a frame of %0d segments cut by a new start, expected 1",
                             port, tx_check[port].cut_gaps - cuts, segments));
    end
    if (tx_check[port].ready_starts != 0) begin
      report_error($sformatf("pcs tx port %0d: gap after a frame cut by a new start left unchecked", port));
    end
    tx_check[port].free_starts  = 0;
    tx_check[port].ready_starts = 0;
  endtask

  // An underrun leaves nothing of the port in its FIFO, so the next frame is
  // sent as soon as the error character is seen. It is not ready at the
  // frame end, and its gap can be no shorter than a cut's with the next
  // frame ready.
  task automatic underrun_gap(int port, int gap_least);
    int errors;
    wait_idle(port);
    tx_check[port].underrun_allowed = 1;
    errors = tx_check[port].error_frames;
    env.queue_tx_partial(port, 1004, 30);
    for (int waited = 0; waited < 4000 && tx_check[port].error_frames == errors; waited++) @(posedge core_clk);
    if (tx_check[port].error_frames == errors) report_error($sformatf("pcs tx port %0d: no underrun", port));
    env.queue_tx_frame(port, 64);
    wait_idle(port);
    tx_check[port].underrun_allowed = 0;
    report_note($sformatf("pcs tx port %0d: gap of %0d bytes after an underrun (/T/ in lane %0d)",
                          port, tx_check[port].last_gap, tx_check[port].last_gap_lane));
    if (tx_check[port].last_gap_lane != CUT_TERMINATE_LANE || tx_check[port].last_gap < gap_least) begin
      report_error($sformatf("pcs tx port %0d: gap of %0d bytes after an underrun with /T/ in lane %0d, expected %0d or more after lane %0d",
                             port, tx_check[port].last_gap, tx_check[port].last_gap_lane, gap_least, CUT_TERMINATE_LANE));
    end
  endtask

  // Writes the port's gap rule while it is disabled, then enables it
  task automatic write_gap_rule(int port, bit xgmii_gap);
    gap_plan[port] = xgmii_gap;
    cfg_write(ADDR_REGION + 16'(4 * port), region_plan(port));
    cfg_read(ADDR_REGION + 16'(4 * port));
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable | (32'h1 << port));
  endtask

  task automatic set_gap_rule(int port, bit xgmii_gap);
    wait_idle(port);
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable & ~(32'h1 << port));
    write_gap_rule(port, xgmii_gap);
  endtask

  // Disables a port near the start of a long frame on the PCS, with the
  // frame before it leaving a deficit idle count of 1 and another frame
  // behind it in the FIFO, then writes its gap rule and enables it again.
  // The frames have /T/ in lane 5 and take 30 rows, which the fabric sends
  // regardless of fab_tx_room, so that the FIFO holds them all.
  task automatic set_gap_rule_in_flight(int port, bit xgmii_gap);
    wait_idle(port);
    wait_cycles(4 * CALENDAR_SLOTS);
    hold_port(port);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    tx_check[port].expect_back_to_back(3);
    env.queue_tx_frame(port, 69);
    env.queue_tx_frame(port, 757);
    env.queue_tx_frame(port, 69);
    ignore_room[port] = 1;
    fill_regions(4'b0001 << port);
    ignore_room[port] = 0;
    release_port(port);
    for (int waited = 0; waited < 4000 && (source.queued(port) > 0 || holding || !tx_check[port].in_frame ||
                                          tx_model.expected[port].size() != 2 ||
                                          tx_check[port].frame_bytes.size() > 128); waited++) begin
      @(posedge core_clk);
    end
    if (!tx_check[port].in_frame) report_error($sformatf("no frame of port %0d on the PCS before its disable", port));
    report_note($sformatf("pcs tx port %0d disabled with %0d bytes of a frame on the PCS and a deficit idle count of %0d",
                          port, tx_check[port].frame_bytes.size(), tx_check[port].deficit));
    for (int index = 0; index < tx_model.expected[port].size(); index++) tx_model.expected[port][index].optional = 1;
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable & ~(32'h1 << port));
    wait_cycles(40);
    if (!tx_check[port].in_frame) report_error($sformatf("a frame of port %0d ended on the PCS after its disable", port));
    tx_check[port].reset();
    write_gap_rule(port, xgmii_gap);
  endtask

  // XGMII_GAP per port: its bounds and BUSY rule, back-to-back frames with
  // /T/ in every lane under both rules at once, the loss figures, gaps after
  // cut frames, and the field changed around disables, calendar changes and
  // a core reset
  task automatic test_gap_rule();
    real        worst;
    real        mean;
    real        other_mean;
    logic [3:0] cut_columns [PORTS];

    // Field at reset, written while enabled and at its bounds
    for (int port = 0; port < PORTS; port++) plan_read(ADDR_REGION + 16'(4 * port));
    plan_write(ADDR_REGION, 32'h0001_8000, STATUS_BUSY);
    plan_read(ADDR_REGION);
    plan_write(ADDR_REGION + 4, 32'h0002_0000, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h8001_0000, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0001_0080, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0001_8101, STATUS_RANGE);
    plan_write(ADDR_REGION + 4, 32'h0001_2070, STATUS_RANGE);
    plan_read(ADDR_REGION + 4);
    plan_write(ADDR_REGION + 4, 32'h0001_0000);
    plan_read(ADDR_REGION + 4);
    plan_write(ADDR_REGION + 4, 32'h0001_8000);
    plan_read(ADDR_REGION + 4);
    plan_write(ADDR_REGION + 4, 32'h0000_0000);
    plan_read(ADDR_REGION + 4);
    run_plan();

    // 100GbE under XGMII_GAP 0 beside two 25GbE ports and one 10GbE port
    // under XGMII_GAP 1
    base_plan = '{0, 40, 72, 104};
    size_plan = '{40, 32, 32, 24};
    gap_plan  = '{0, 1, 1, 1};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 8 == 1) ? 3'b101 :
                            (slot % 8 == 5) ? 3'b110 : (slot == 3) ? 3'b111 : 3'b000;
    end
    configure_ports(4'b1111);
    for (int port = 0; port < PORTS; port++) plan_read(ADDR_REGION + 16'(4 * port));
    run_plan();
    set_tx_ready(0, READY_PACED, RATE_100G);
    set_tx_ready(2, READY_PACED, RATE_25G);

    // Frames of 64 to 71 bytes, every lane of /T/ on every port. Region
    // writes that would change the rule are refused while the ports run.
    for (int round = 0; round < 8; round++) begin
      plan_burst(0, 64 + (round + 2) % 8, 17);
      plan_burst(1, 64 + round, 9);
      plan_burst(2, 64 + (round + 3) % 8, 9);
      plan_burst(3, 64 + (round + 5) % 8, 9);
      start_bursts();
      if (round == 2) begin
        plan_write(ADDR_REGION, region_plan(0) | (32'h1 << REGION_GAP_BIT), STATUS_BUSY);
        plan_write(ADDR_REGION + 4, region_plan(1) & ~(32'h1 << REGION_GAP_BIT), STATUS_BUSY);
        plan_read(ADDR_REGION);
        plan_read(ADDR_REGION + 4);
        run_plan();
      end
      finish_bursts($sformatf("short frames, round %0d", round));
    end
    for (int port = 1; port < PORTS; port++) check_loss_table(port, 0, 7, "short frames");
    check_reach(0, DEFICIT_LIMIT, GAP_MINIMUM, "short frames");
    for (int port = 1; port < PORTS; port++) check_reach(port, XGMII_DEFICIT_LIMIT, XGMII_GAP_MINIMUM, "short frames");

    // Loss against the nominal gap, measured at 25GbE and the same at 10GbE
    worst = gap_loss(tx_check[1].lane_mean_gap(0), MIN_FRAME);
    mean  = mean_gap_loss(1);
    $display("FIGURE tx_gap_rule_worst_loss_pct %0.3f", 100.0 * worst);
    $display("FIGURE tx_gap_rule_mean_loss_pct %0.3f", 100.0 * mean);
    if (100.0 * worst < 4.45 || 100.0 * worst > 4.55) report_error($sformatf("worst loss of %0.3f%% under XGMII_GAP 1", 100.0 * worst));
    if (100.0 * mean < 0.345 || 100.0 * mean > 0.355) report_error($sformatf("mean loss of %0.3f%% under XGMII_GAP 1", 100.0 * mean));
    for (int port = 2; port < PORTS; port++) begin
      other_mean = mean_gap_loss(port);
      if (other_mean != mean) begin
        report_error($sformatf("mean loss of %0.3f%% on port %0d against %0.3f%% on port 1", 100.0 * other_mean, port, 100.0 * mean));
      end
    end
    for (int port = 0; port < PORTS; port++) tx_check[port].clear_lane_gaps();

    // Long frames at 25GbE on port 1, beside port 0 at 100GbE under
    // XGMII_GAP 1. A long frame is ready only when all of its 48 rows are
    // in the FIFO at the frame end, so port 1 takes 72 rows, of which the
    // room rule keeps at least 56 filled, and port 2 is disabled. Port 1
    // keeps its rule while its slots go from two to four, to one and back
    // to two.
    base_plan = '{0, 32, 0, 104};
    size_plan = '{32, 72, 0, 24};
    gap_plan  = '{1, 1, 1, 1};
    configure_ports(4'b1011);
    for (int port = 0; port < PORTS; port++) plan_read(ADDR_REGION + 16'(4 * port));
    run_plan();
    clear_reach(0);
    for (int round = 0; round < 8; round++) begin
      plan_burst(0, 64 + (round + 1) % 8, 17);
      plan_burst(1, LONG_LENGTH[round], 5);
      plan_burst(3, 64 + (2 * round) % 8, 9);
      start_bursts();
      if (round == 1) begin
        cfg_write(ADDR_CALENDAR + 16'(4 * 7), 32'h5);
        cfg_write(ADDR_CALENDAR + 16'(4 * 15), 32'h5);
        wait_cycles(400);
        cfg_write(ADDR_CALENDAR + 16'(4 * 7), 32'h0);
        cfg_write(ADDR_CALENDAR + 16'(4 * 9), 32'h0);
        cfg_write(ADDR_CALENDAR + 16'(4 * 15), 32'h0);
        wait_cycles(800);
        cfg_write(ADDR_CALENDAR + 16'(4 * 9), 32'h5);
      end
      finish_bursts($sformatf("long frames, round %0d", round));
    end
    check_loss_table(0, 0, 7, "100GbE");
    check_loss_table(1, 0, 7, "long frames");
    check_reach(0, XGMII_DEFICIT_LIMIT, XGMII_GAP_MINIMUM, "100GbE");

    // Frames cut by a new start on every port, and by an underrun under
    // XGMII_GAP 1. There the rule gives 15 bytes after /T/ in lane 1 at any
    // deficit idle count, and a cut's gap is longer where its /E/ word ends
    // later.
    base_plan = '{0, 40, 72, 104};
    size_plan = '{40, 32, 32, 24};
    gap_plan  = '{0, 1, 1, 1};
    configure_ports(4'b1111);
    cut_columns = '{default: '0};
    foreach (CUT_SEGMENTS[index]) begin
      for (int port = 0; port < PORTS; port++) cut_by_start(port, CUT_SEGMENTS[index], cut_columns[port]);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (cut_columns[port] != 4'b1111) begin
        report_error($sformatf("pcs tx port %0d: frames cut by a new start put /E/ /T/ only in columns %b (bit per column)",
                               port, cut_columns[port]));
      end
    end
    underrun_gap(1, 15);
    underrun_gap(3, 15);
    check_counters("cuts under XGMII_GAP 1");

    // Port 3 takes XGMII_GAP 0 and then 1 again while disabled, and port 2
    // the same with frames in flight at each disable. The first gap after
    // each enable starts from a count of 0.
    set_gap_rule(3, 0);
    plan_burst(3, 71, 9);
    run_bursts("port 3 under XGMII_GAP 0");
    set_gap_rule(3, 1);
    plan_burst(3, 71, 9);
    run_bursts("port 3 under XGMII_GAP 1 again");
    set_gap_rule_in_flight(2, 0);
    plan_burst(2, 69, 9);
    run_bursts("port 2 under XGMII_GAP 0");
    set_gap_rule_in_flight(2, 1);
    plan_burst(2, 71, 9);
    run_bursts("port 2 under XGMII_GAP 1 again");
    check_counters("rules changed while disabled");

    // Port 0 as a 25GbE port under XGMII_GAP 1, then a core reset in its
    // traffic. Port 0 then runs on the reset value of its region and must
    // follow XGMII_GAP 0 again. It takes the even slots, because frames of
    // three rows in every slot can outrun the FIFO reads and find the next
    // frame not yet ready.
    for (int slot = 2; slot < CALENDAR_SLOTS; slot += 2) begin
      if (slot != 8) cfg_write(ADDR_CALENDAR + 16'(4 * slot), 32'h0);
    end
    set_gap_rule(0, 1);
    set_tx_ready(0, READY_HIGH);
    clear_reach(0);
    plan_burst(0, 71, 9);
    run_bursts("port 0 at 25GbE under XGMII_GAP 1");
    check_reach(0, XGMII_DEFICIT_LIMIT, XGMII_GAP_MINIMUM, "port 0 at 25GbE");
    plan_burst(0, 69, 20);
    start_bursts();
    for (int waited = 0; waited < 4000 && (source.queued(0) > 0 || holding || !tx_check[0].in_frame); waited++) begin
      @(posedge core_clk);
    end
    pulse_reset(1, 0, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0, 0.4);
    burst_count = '{0, 0, 0, 0};
    drain(4000, "after a core reset");
    for (int port = 0; port < PORTS; port++) plan_read(ADDR_REGION + 16'(4 * port));
    run_plan();
    for (int slot = 1; slot < CALENDAR_SLOTS; slot += 2) cfg_write(ADDR_CALENDAR + 16'(4 * slot), 32'h0);
    clear_reach(0);
    set_tx_ready(0, READY_PACED, RATE_100G);
    plan_burst(0, 71, 17);
    run_bursts("port 0 after a core reset, /T/ in lane 7");
    plan_burst(0, 67, 17);
    run_bursts("port 0 after a core reset, /T/ in lane 3");
    check_reach(0, DEFICIT_LIMIT, GAP_MINIMUM, "port 0 after a core reset");
    check_counters("gap rule end");
  endtask

  // --------------------------------------------------------------------------
  // Second test of a run
  // --------------------------------------------------------------------------

  // Brings the bench and the design back to their state after power-up, so
  // that another test can follow in the same run. The transmit checkers'
  // figures are cleared after the reset, since pulse_reset sends two frames
  // of its own on port 0.
  task automatic restart_bench(string where);
    traffic_on = 0;
    for (int port = 0; port < PORTS; port++) begin
      env.tx_keep[port] = 0;
      env.rx_keep[port] = 0;
    end
    drain(6000, where);

    // Settings at power-up
    for (int port = 0; port < PORTS; port++) begin
      env.rx_rate[port]        = 0.0;
      env.tx_length_low[port]  = 64;
      env.tx_length_high[port] = 1518;
      env.rx_length_low[port]  = 64;
      env.rx_length_high[port] = 1518;
      set_tx_ready(port, READY_HIGH);
      rx_credit[port]          = 0.0;
      ignore_room[port]        = 0;
      room_strict[port]        = 0;
      stop_bytes[port]         = -1;
      stop_index[port]         = -1;
    end
    env.tx_error_percent        = 0;
    env.rx_bad_percent          = 0;
    env.answer_timing_on        = 0;
    source.policy               = POLICY_DENSE;
    source.rotate               = 0;
    source.hole_percent         = 0;
    source.invalid_percent      = 0;
    source.config_split_percent = 0;
    base_plan                   = '{default: 0};
    size_plan                   = '{default: 0};
    gap_plan                    = '{default: 0};
    calendar_plan               = '{default: '0};
    burst_count                 = '{default: 0};
    pcs_link_up                 = '1;
    wait_cycles(2 * IN_FLIGHT_WORDS);

    // Core and fabric reset
    pulse_reset(1, 1, CORE_RESET_CYCLES, FAB_RESET_CYCLES, 0, 0.4);
    drain(4000, {where, ", after the reset"});
    for (int port = 0; port < PORTS; port++) begin
      tx_check[port].clear_figures();
      rx_check[port].drop_allowed = 0;
      rx_check[port].reset_done   = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Transmit rules
  // --------------------------------------------------------------------------

  // Waits until the port has ended count frames in all, and reports a port
  // that stops short of it
  task automatic await_frames(int port, int count, int timeout, string what);
    for (int waited = 0; waited < timeout && frames_ended(port) < count; waited++) @(posedge core_clk);
    if (frames_ended(port) < count) begin
      report_error($sformatf("pcs tx port %0d stops: %s within %0d cycles (%0d of %0d frames ended, fab_tx_ready %b, fab_tx_room %b, %0d segments waiting at the fabric)",
                             port, what, timeout, frames_ended(port), count,
                             fab_tx_ready, fab_tx_room, source.queued(port)));
    end
  endtask

  function automatic int frames_ended(int port);
    return tx_check[port].frame_ends;
  endfunction

  // Writes the port's region between a disable and an enable
  task automatic set_region(int port, int base, int size);
    base_plan[port] = base;
    size_plan[port] = size;
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable & ~(32'h1 << port));
    cfg_write(ADDR_REGION + 16'(4 * port), region_plan(port));
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable | (32'h1 << port));
  endtask

  // A port that stopped for good is flushed by a disable, and the fabric
  // drops what it still holds of the port
  task automatic flush_port(int port);
    ignore_room[port] = 0;
    pace_rows[port]   = 0;
    source.port_queue[port] = {};
    tx_model.abandon_open(port);
    for (int index = 0; index < tx_model.expected[port].size(); index++) tx_model.expected[port][index].optional = 1;
    while (holding) wait_cycles(2);
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable & ~(32'h1 << port));
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable | (32'h1 << port));
    env.forget_optional();
  endtask

  // Waits until the fabric has sent every queued segment of the port and
  // every row that they completed is in the FIFO
  task automatic await_fabric(int port, int timeout, string what);
    for (int waited = 0; waited < timeout && (source.queued(port) > 0 || holding); waited++) @(posedge core_clk);
    if (source.queued(port) > 0 || holding) begin
      report_error($sformatf("the fabric could not send %s for port %0d within %0d cycles (fab_tx_ready %b, fab_tx_room %b)",
                             what, port, timeout, fab_tx_ready, fab_tx_room));
    end
    wait_cycles(TX_FIFO_CYCLES);
  endtask

  // Fabric reset alone, asserted phase core cycles after a fab_clk_out
  // rising edge plus offset_ns. A frame open at the fabric is cut with all
  // that it carried, and the fabric restarts every port at a start segment.
  task automatic fabric_reset_alone(int length, int phase, real offset_ns);
    @(posedge fab_clk_out);
    repeat (phase) @(posedge core_clk);
    #(offset_ns);
    for (int port = 0; port < PORTS; port++) begin
      source.abandon(port);
      tx_model.cut_open(port, core_cycle);
      pace_open[port] = 0;
    end
    fabric_open       = '{default: 0};
    fab_rst_n         = 0;
    fab_assert_cycle  = core_cycle;
    ready_deadline_on = 0;
    repeat (length) #(period_ns);
    release_resets(0, 1);
  endtask

  // Region overflow and fabric reset: the stored part of the cut frame
  // leaves at once with /E/ /T/, and the port goes on
  task automatic test_tx_cut();
    int ended;
    int errors;
    int starts;
    int good;

    // Frames of 160 and 128 bytes into a region of 8 rows with the port
    // stalled. The second overflows in its fourth row.
    set_region(0, 0, 8);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    ignore_room[0] = 1;
    env.queue_tx_frame(0, 164);
    env.queue_tx_frame(0, 132);
    await_fabric(0, 400, "two frames");
    ignore_room[0] = 0;
    tx_model.expected[0][tx_model.expected[0].size() - 1].allow_error = 1;
    ended = frames_ended(0);
    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + 2, 300, "the frame cut by a region overflow did not leave after the frame before it");
    if (frames_ended(0) == ended + 2 && tx_check[0].last_error) begin
      report_note($sformatf("overflow: the cut frame left %0d bytes and /E/ /T/", tx_check[0].last_bytes));
      if (tx_check[0].last_bytes < 96) report_error($sformatf("frame cut by a region overflow left only %0d of 96 stored bytes",
                                                               tx_check[0].last_bytes));
    end
    if (frames_ended(0) < ended + 2 || tx_check[0].last_error) tx_model.discard_transfers[0]++;

    // A region below 16 rows never raises fab_tx_room, so the fabric paces
    // the next frame itself
    pace_region(0, 8);
    env.queue_tx_frame(0, 104);
    await_frames(0, ended + 3, 300, "the frame after an overflow did not leave");
    if (frames_ended(0) < ended + 3) flush_port(0);
    pace_rows[0] = 0;
    check_counters("overflow of 8 rows");

    // A region of 2 rows: a 100-byte frame keeps its first 64 bytes, and
    // frames of 60 bytes paced by the fabric follow
    set_region(0, 0, 2);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    ignore_room[0] = 1;
    env.queue_tx_frame(0, 104);
    await_fabric(0, 400, "a 100-byte frame");
    ignore_room[0] = 0;
    tx_model.expected[0][tx_model.expected[0].size() - 1].allow_error = 1;
    ended = frames_ended(0);
    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + 1, 300, "the frame cut by a region overflow did not leave");
    if (frames_ended(0) < ended + 1 || tx_check[0].last_error) tx_model.discard_transfers[0]++;

    // Each frame fills the region, and the port waits until it is whole
    pace_region(0, 2);
    for (int index = 0; index < 4; index++) begin
      set_tx_ready(0, READY_LOW);
      env.queue_tx_frame(0, 64);
      await_fabric(0, 200, "a 60-byte frame");
      set_tx_ready(0, READY_HIGH);
      await_frames(0, ended + 2 + index, 300, "a 60-byte frame in a region of 2 rows after an overflow did not leave");
    end
    if (frames_ended(0) < ended + 5) flush_port(0);
    pace_rows[0] = 0;
    check_counters("overflow of 2 rows");

    // Two frames of 4 rows fill a region of 8, and the first row of a
    // 64-byte frame behind them finds it full. Nothing of that frame is
    // stored, so it never reaches the PCS and counts once in tx_discards.
    set_region(0, 0, 8);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    ignore_room[0] = 1;
    env.queue_tx_frame(0, 132);
    env.queue_tx_frame(0, 132);
    env.queue_tx_frame(0, 68);
    await_fabric(0, 400, "two frames of 4 rows and one of 64 bytes");
    ignore_room[0] = 0;
    tx_model.expected[0][tx_model.expected[0].size() - 1].optional = 1;
    tx_model.discard_transfers[0]++;
    ended  = frames_ended(0);
    errors = tx_check[0].error_frames;
    starts = tx_check[0].frame_starts;
    good   = tx_check[0].good_frames;
    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + 2, 300, "the two frames that filled a region of 8 rows did not leave");
    pace_region(0, 8);
    env.queue_tx_frame(0, 104);
    await_frames(0, ended + 3, 300, "the frame after one lost to a full region did not leave");
    if (frames_ended(0) < ended + 3) flush_port(0);
    pace_rows[0] = 0;
    report_note($sformatf("overflow at a first row: %0d starts, %0d good and %0d errored frames on the PCS",
                          tx_check[0].frame_starts - starts, tx_check[0].good_frames - good,
                          tx_check[0].error_frames - errors));
    if (tx_check[0].frame_starts != starts + 3 || tx_check[0].good_frames != good + 3 ||
        tx_check[0].error_frames != errors) begin
      report_error($sformatf("pcs tx port 0: %0d starts, %0d good and %0d errored frames where two frames fill a region of 8 rows, a 64-byte frame finds it full and one more follows; 3, 3 and 0 expected",
                             tx_check[0].frame_starts - starts, tx_check[0].good_frames - good,
                             tx_check[0].error_frames - errors));
    end
    check_counters("overflow at a first row");

    // Fabric reset with a whole frame and ten segments of the next stored
    set_region(0, 0, 128);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    env.queue_tx_frame(0, 84);
    env.queue_tx_partial(0, 1204, 10);
    await_fabric(0, 400, "a frame and a part of one");
    ended  = frames_ended(0);
    errors = tx_check[0].error_frames;
    fabric_reset_alone(FAB_RESET_CYCLES, 0, 0.3);
    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + 2, 300, "the frame cut by a fabric reset did not leave after the frame before it");
    if (tx_check[0].error_frames != errors + 1) report_error("the frame cut by a fabric reset did not end with /E/ /T/");
    wait_cycles(600);
    env.queue_tx_frame(0, 300);
    await_frames(0, ended + 3, 600, "the frame after a fabric reset did not leave");
    check_counters("tx cut end");
  endtask

  // Traffic on every port with pcs_tx_ready high, from full regions. The
  // regions in paced are paced by the fabric, the others by fab_tx_room.
  task automatic read_rate_round(string where, int frames [PORTS], logic [3:0] paced, int low [PORTS] = '{64, 64, 64, 64},
                                 int high [PORTS] = '{1504, 1504, 1504, 1504});
    int errors [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      set_tx_ready(port, READY_HIGH);
      env.tx_length_low[port]  = low[port];
      env.tx_length_high[port] = high[port];
      tx_check[port].underrun_allowed = 1;
      if (paced[port]) pace_region(port, size_plan[port]);
    end
    env.tx_keep   = frames;
    errors        = '{tx_check[0].error_frames, tx_check[1].error_frames, tx_check[2].error_frames,
                      tx_check[3].error_frames};

    for (int port = 0; port < PORTS; port++) hold_port(port);
    traffic_on = 1;
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++) release_port(port);
    for (int waited = 0; waited < 200 && env.keeping(); waited++) wait_cycles(100);
    if (env.keeping()) report_error($sformatf("%s: the fabric could not send its frames in 20,000 cycles", where));
    env.tx_keep = '{default: 0};
    drain(20000, where);
    traffic_on = 0;
    pace_rows  = '{default: 0};
    report_note($sformatf("%s: underruns by port %0d %0d %0d %0d", where, tx_check[0].error_frames - errors[0],
                          tx_check[1].error_frames - errors[1], tx_check[2].error_frames - errors[2],
                          tx_check[3].error_frames - errors[3]));
  endtask

  // Rounds in which the ports are held while the fabric fills their
  // regions with whole frames, and then released together. Every row is
  // in the FIFO before the first word, so no frame may be cut.
  task automatic full_regions(string where, logic [3:0] ports, int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int port = 0; port < PORTS; port++) if (ports[port]) hold_port(port);
      wait_cycles(IN_FLIGHT_WORDS + 2);
      for (int port = 0; port < PORTS; port++) begin
        int rows;
        if (!ports[port]) continue;
        rows = 0;
        forever begin
          int length;
          length = (random.range(0, 2) == 0) ? random.range(64, 1504) : random.range(64, 200);
          if (rows + (length + 27) / 32 > size_plan[port] - 1) break;
          rows += (length + 27) / 32;
          env.queue_tx_frame(port, length);
        end
        ignore_room[port] = 1;
      end
      fill_regions(ports);
      wait_cycles(TX_FIFO_CYCLES);
      for (int port = 0; port < PORTS; port++) begin
        ignore_room[port] = 0;
        if (ports[port]) release_port(port);
      end
      for (int port = 0; port < PORTS; port++) if (ports[port]) wait_idle(port);
    end
    report_note($sformatf("%s: %0d rounds from full regions", where, rounds));
  endtask

  task automatic test_tx_read_rate();
    int frames [PORTS];

    // The fabric serves the ports in the order of their frames and may fall
    // behind one, so an underrun is a fault only where the next segment was
    // in the FIFO

    // Slots spread evenly
    base_plan = '{0, 64, 96, 112};
    size_plan = '{64, 32, 16, 16};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 : (slot % 8 == 3) ? 3'b110 : 3'b111;
    end
    configure_ports(4'b1111);
    frames = '{150, 75, 38, 38};
    read_rate_round("four ports, even slots", frames, 4'b1100);

    full_regions("four ports, even slots", 4'b1111, 12);

    // Long frames on port 0 while the others take frames of 4k+1
    // segments, whose last rows hold one segment
    frames = '{40, 200, 100, 100};
    read_rate_round("four ports, long frames on port 0", frames, 4'b1100, '{1004, 69, 69, 69}, '{1504, 69, 69, 69});

    // Four 50GbE ports with 32-row regions, then the same rates in runs of
    // adjacent slots
    base_plan = '{0, 32, 64, 96};
    size_plan = '{32, 32, 32, 32};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 4)};
    configure_ports(4'b1111);
    frames = '{60, 60, 60, 60};
    read_rate_round("four 50GbE ports", frames, 4'b0000);
    full_regions("four 50GbE ports", 4'b1111, 8);
    base_plan = '{0, 64, 96, 112};
    size_plan = '{64, 32, 16, 16};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      calendar_plan[slot] = (slot < 8) ? 3'b100 : (slot < 12) ? 3'b101 : (slot < 14) ? 3'b110 : 3'b111;
    end
    configure_ports(4'b1111);
    frames = '{100, 50, 25, 25};
    read_rate_round("four ports, uneven slots", frames, 4'b1100);
    frames = '{40, 200, 100, 100};
    read_rate_round("four ports, uneven slots, long frames on port 0", frames, 4'b1100, '{1004, 69, 69, 69},
                    '{1504, 69, 69, 69});
    full_regions("four ports, uneven slots", 4'b1111, 12);

    // Two 100GbE ports, with port 1 given 15 slots and then 8 in traffic
    base_plan = '{0, 64, 0, 0};
    size_plan = '{64, 64, 0, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 2)};
    configure_ports(4'b0011);
    set_tx_ready(0, READY_HIGH);
    set_tx_ready(1, READY_HIGH);
    env.tx_length_low[1]  = 204;
    env.tx_length_high[1] = 1504;
    env.tx_keep[1] = -1;
    traffic_on     = 1;
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) cfg_write(ADDR_CALENDAR + 16'(4 * slot), (slot < 15) ? 32'h5 : 32'h4);
      wait_cycles(1500);
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) cfg_write(ADDR_CALENDAR + 16'(4 * slot), {29'd0, 1'b1, 2'(slot % 2)});
      wait_cycles(1500);
    end
    env.tx_keep[1] = 0;
    drain(20000, "calendar changes in traffic");
    for (int port = 0; port < PORTS; port++) tx_check[port].underrun_allowed = 0;
    check_counters("tx read rate end");
  endtask

  // Four ports of 32 rows under six calendars, with runs of slots, uneven
  // and random shares, and frames of 69 to 76 bytes, whose last rows hold
  // one segment, then 64 to 140 bytes. No frame may underrun while its next
  // segment is in the FIFO.
  task automatic test_tx_read_calendars();
    int frames [PORTS];
    base_plan = '{0, 32, 64, 96};
    size_plan = '{32, 32, 32, 32};
    for (int pattern = 0; pattern < 6; pattern++) begin
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
        case (pattern)
          0: calendar_plan[slot] = (slot < 8) ? 3'b100 : (slot < 12) ? 3'b101 : (slot < 14) ? 3'b110 : 3'b111;
          1: calendar_plan[slot] = {1'b1, 2'(slot % 4)};
          2: calendar_plan[slot] = (slot < 13) ? 3'b100 : {1'b1, 2'(slot - 12)};
          3: calendar_plan[slot] = (slot < 4) ? 3'b100 : (slot < 8) ? 3'b101 : (slot < 12) ? 3'b110 : 3'b111;
          4: calendar_plan[slot] = (slot < 4) ? {1'b1, 2'(slot)} : {1'b1, 2'(random.range(0, 3))};
          5: calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 :
                                   (slot < 6) ? {1'b1, 2'(slot / 2 + 1)} : {1'b1, 2'(random.range(1, 3))};
        endcase
      end
      configure_ports(4'b1111);
      frames = '{150, 150, 150, 150};
      read_rate_round($sformatf("calendar %0d, 69 to 76 bytes", pattern), frames, 4'b0000,
                      '{69, 69, 69, 69}, '{76, 76, 76, 76});
      frames = '{100, 100, 100, 100};
      read_rate_round($sformatf("calendar %0d, 64 to 140 bytes", pattern), frames, 4'b0000,
                      '{64, 64, 64, 64}, '{140, 140, 140, 140});
    end
    for (int port = 0; port < PORTS; port++) tx_check[port].underrun_allowed = 0;
    check_counters("tx read calendars end");
  endtask

  // Two ports of 64 rows whose slots come in runs, port 0 taking the first
  // 8 to 12 slots and port 1 the rest, with frames of 1 to 1,500 data bytes
  // that share rows. No frame may be cut while the row of its next segment
  // is in the FIFO by the bound.
  task automatic test_tx_slot_runs();
    base_plan = '{0, 64, 0, 0};
    size_plan = '{64, 64, 0, 0};
    for (int run = 8; run <= 12; run++) begin
      string where;
      int    errors [2];
      where = $sformatf("runs of %0d and %0d slots", run, CALENDAR_SLOTS - run);
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = (slot < run) ? 3'b100 : 3'b101;
      configure_ports(4'b0011);
      for (int port = 0; port < 2; port++) begin
        set_tx_ready(port, READY_HIGH);
        tx_check[port].underrun_allowed = 1;
        errors[port] = tx_check[port].error_frames;
      end
      traffic_on = 1;

      // Short frames on port 1 at random times while port 0 sends
      env.tx_length_low[0]  = 5;
      env.tx_length_high[0] = 1504;
      env.tx_keep[0]        = -1;
      for (int frame = 0; frame < 200; frame++) begin
        wait_cycles(random.range(0, 4 * CALENDAR_SLOTS));
        env.queue_tx_frame(1, random.range(5, 200));
      end
      env.tx_keep[0] = 0;

      // Four frames a port from idle. The fabric sends port 0's first, so
      // port 1's first row reaches the FIFO while port 0 sends.
      for (int round = 0; round < 60; round++) begin
        for (int port = 0; port < 2; port++) repeat (4) env.queue_tx_frame(port, random.range(5, 1504));
        wait_idle(0);
        wait_idle(1);
      end

      drain(20000, where);
      traffic_on = 0;
      for (int port = 0; port < 2; port++) tx_check[port].underrun_allowed = 0;
      report_note($sformatf("%s: %0d underruns on port 0 and %0d on port 1", where,
                            tx_check[0].error_frames - errors[0], tx_check[1].error_frames - errors[1]));
      check_counters(where);
    end
  endtask

  // Throughput at each fabric frame size, with pcs_tx_ready high, for each
  // calendar below. Each port's figure is taken between the /T/ of its
  // later frames, counted in bytes of its words, and given in bytes per
  // core cycle at its share of the slots. Underruns are allowed where the
  // fabric serving several ports falls behind, but not with the next
  // segment in the FIFO.
  localparam int    SIZE_CALENDARS                    = 5;
  localparam string SIZE_CALENDAR_NAME [SIZE_CALENDARS] = '{"200g", "100g", "50g", "mixed", "uneven"};
  localparam int    SIZE_SKIPPED                      = 4;

  function automatic void size_calendar(int index, output logic [3:0] ports, output string names [PORTS]);
    names = '{"", "", "", ""};
    case (index)
      0: begin
        base_plan = '{0, 0, 0, 0};
        size_plan = '{128, 0, 0, 0};
        for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = 3'b100;
        ports = 4'b0001;
        names = '{"200g", "", "", ""};
      end
      1: begin
        base_plan = '{0, 64, 0, 0};
        size_plan = '{64, 64, 0, 0};
        for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 2)};
        ports = 4'b0011;
        names = '{"100g_port0", "100g_port1", "", ""};
      end
      2: begin
        base_plan = '{0, 32, 64, 96};
        size_plan = '{32, 32, 32, 32};
        for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 4)};
        ports = 4'b1111;
        names = '{"50g_port0", "50g_port1", "50g_port2", "50g_port3"};
      end
      3: begin
        base_plan = '{0, 48, 80, 104};
        size_plan = '{48, 32, 24, 24};
        for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
          calendar_plan[slot] = (slot % 2 == 0) ? 3'b100 : (slot % 4 == 1) ? 3'b101 : (slot % 8 == 3) ? 3'b110 :
                                (slot == 7) ? 3'b111 : 3'b000;
        end
        ports = 4'b1111;
        names = '{"mixed_100g", "mixed_50g", "25g", "10g"};
      end
      default: begin
        base_plan = '{0, 96, 0, 0};
        size_plan = '{96, 32, 0, 0};
        for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = (slot < 12) ? 3'b100 : 3'b101;
        ports = 4'b0011;
        names = '{"uneven_12_slots", "uneven_4_slots", "", ""};
      end
    endcase
  endfunction

  task automatic test_tx_sizes();
    int sizes [$];
    for (int size = 60; size <= 141; size++) sizes.push_back(size);
    sizes.push_back(1514);
    for (int index = 0; index < SIZE_CALENDARS; index++) begin
      logic [3:0] ports;
      string      names [PORTS];
      int         slots [PORTS];
      size_calendar(index, ports, names);
      if (index > 0) configure_ports(ports);
      slots = '{0, 0, 0, 0};
      for (int slot = 0; slot < CALENDAR_SLOTS; slot++) if (calendar_plan[slot][2]) slots[calendar_plan[slot][1:0]]++;
      foreach (sizes[entry]) begin
        int size;
        int counts [PORTS];
        size = sizes[entry];
        for (int port = 0; port < PORTS; port++) begin
          counts[port] = 0;
          if (!ports[port]) continue;
          set_tx_ready(port, READY_HIGH);
          wait_idle(port);
          tx_check[port].record_ends      = 1;
          tx_check[port].end_positions    = {};
          tx_check[port].underrun_allowed = 1;
          counts[port] = SIZE_SKIPPED + 4 + ((size > 200) ? 2 : 2 * slots[port]);
        end

        // The ports wait while the fabric fills their regions, so that the
        // fabric serving several ports does not set the figures
        for (int port = 0; port < PORTS; port++) if (ports[port]) hold_port(port);
        wait_cycles(IN_FLIGHT_WORDS + 2);
        for (int round = 0; round < 2 * CALENDAR_SLOTS + SIZE_SKIPPED + 4; round++) begin
          for (int port = 0; port < PORTS; port++) begin
            if (round < counts[port]) env.queue_tx_frame(port, size + 4);
          end
        end
        fill_regions(ports);
        for (int port = 0; port < PORTS; port++) if (ports[port]) release_port(port);
        for (int port = 0; port < PORTS; port++) if (ports[port]) wait_idle(port);
        for (int port = 0; port < PORTS; port++) begin
          int     ends;
          longint span;
          real    figure;
          if (!ports[port]) continue;
          tx_check[port].record_ends      = 0;
          tx_check[port].underrun_allowed = 0;
          ends = tx_check[port].end_positions.size();
          if (ends < SIZE_SKIPPED + 2) begin
            report_error($sformatf("pcs tx port %0d: only %0d good %0d-byte frames on the %s calendar", port, ends, size,
                                   SIZE_CALENDAR_NAME[index]));
            continue;
          end
          span   = tx_check[port].end_positions[ends - 1] - tx_check[port].end_positions[SIZE_SKIPPED];
          figure = real'(WORD_BYTES * slots[port] * (ends - 1 - SIZE_SKIPPED) * (size + 24)) /
                   real'(CALENDAR_SLOTS * span);
          $display("FIGURE tx_size_%0d_%s %0.3f", size, names[port], figure);
          if (index == 0 && figure < 31.9) begin
            report_error($sformatf("tx throughput of %0.3f bytes per cycle with %0d-byte frames at 200GbE", figure, size));
          end
        end
      end
      drain(4000, {"frame sizes on the ", SIZE_CALENDAR_NAME[index], " calendar"});
    end
    check_counters("tx sizes end");
  endtask

  // Waits until the port has ended count frames in all, and reports a port
  // from which no frame byte or end leaves for quiet cycles
  task automatic await_progress(int port, int count, int quiet, string what);
    longint seen;
    int     still;
    seen  = tx_check[port].sent_bytes + frames_ended(port);
    still = 0;
    while (frames_ended(port) < count && still < quiet) begin
      @(posedge core_clk);
      if (tx_check[port].sent_bytes + frames_ended(port) != seen) begin
        seen  = tx_check[port].sent_bytes + frames_ended(port);
        still = 0;
      end else begin
        still++;
      end
    end
    if (frames_ended(port) < count) begin
      report_error($sformatf("pcs tx port %0d stops for good: %s, no frame byte for %0d cycles with %0d segments waiting at the fabric (fab_tx_ready %b, fab_tx_room %b)",
                             port, what, quiet, source.queued(port), fab_tx_ready, fab_tx_room));
    end
  endtask

  // A fabric that keeps the room rule strictly sends a 1,500-byte frame into
  // an empty region at 200GbE, the first transfer holding only its first
  // segments, then a 60-byte frame in one transfer so that it is whole when
  // it starts
  task automatic strict_room_frame(int rows, int first_segments, int port = 0, int base = 0);
    logic [31:0] codes;
    int          ended;
    string       where;
    where = $sformatf("port %0d, region of %0d rows, first transfer with %0d of its segments", port, rows, first_segments);
    set_region(port, base, rows);
    for (int waited = 0; waited < 200 && fab_tx_room[port] !== 1'b1; waited++) @(posedge core_clk);
    if (fab_tx_room[port] !== 1'b1) begin
      report_error($sformatf("fab_tx_room[%0d] is %b with an empty region of %0d rows", port, fab_tx_room[port], rows));
      return;
    end

    // Long frame
    ended = frames_ended(port);
    room_strict[port] = 1;
    tx_check[port].underrun_allowed = 1;
    codes = {SEGMENTS{4'(SLOT_HOLE)}};
    for (int slot = 0; slot < first_segments; slot++) codes[4*slot +: 4] = 4'(port);
    env.queue_tx_frame(port, 1504);
    source.pattern.push_back(codes);
    await_progress(port, ended + 1, 2000, {"a 1,500-byte frame did not leave, ", where});
    if (frames_ended(port) < ended + 1) begin
      flush_port(port);
      room_strict[port] = 0;
      tx_check[port].underrun_allowed = 0;
      return;
    end
    report_note($sformatf("strict room, %s: the 1,500-byte frame left %s after %0d bytes", where,
                          tx_check[port].last_error ? "with /E/ /T/" : "good with /T/", tx_check[port].last_bytes));

    // Following frame
    for (int waited = 0; waited < 2000 && (source.queued(port) > 0 || holding); waited++) @(posedge core_clk);
    tx_check[port].underrun_allowed = 0;
    env.queue_tx_frame(port, 64);
    await_progress(port, ended + 2, 2000, {"the 60-byte frame after a 1,500-byte one did not leave, ", where});
    if (frames_ended(port) < ended + 2) begin
      flush_port(port);
    end else if (tx_check[port].last_error) begin
      report_error($sformatf("pcs tx port %0d: the 60-byte frame after a 1,500-byte one ended with /E/ /T/, %s", port, where));
    end
    room_strict[port] = 0;
  endtask

  // A region too small for the start rule to be met before fab_tx_room
  // stops the fabric
  task automatic test_tx_start_room();
    int firsts [5] = '{4, 6, 9, 10, 14};
    int ended;

    // Regions of 16 and 20 rows at 200GbE, where the fabric sends only
    // while fab_tx_room is 1
    for (int rows = 16; rows <= 20; rows += 4) begin
      for (int first = 1; first <= 3; first++) strict_room_frame(rows, first);
    end
    drain(3000, "strict room at 200GbE");

    // 20 rows at 10GbE with the room rule: a frame of some rows, then
    // 1,000 bytes. The frame may underrun where the fabric waits for room.
    base_plan = '{0, 0, 0, 0};
    size_plan = '{20, 0, 0, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = (slot == 0) ? 3'b100 : 3'b000;
    configure_ports(4'b0001);
    tx_check[0].underrun_allowed = 1;
    foreach (firsts[index]) begin
      ended = frames_ended(0);
      env.queue_tx_frame(0, 32 * firsts[index] + 4);
      env.queue_tx_frame(0, 1004);
      await_frames(0, ended + 2, 3000,
                   $sformatf("a 1,000-byte frame after one of %0d rows in a region of 20 rows did not leave", firsts[index]));
      if (frames_ended(0) < ended + 2) flush_port(0);
    end
    drain(3000, "region of 20 rows");
    tx_check[0].underrun_allowed = 0;

    // 4 rows at 10GbE, paced by the fabric: 100 bytes, then 200
    size_plan[0] = 4;
    configure_ports(4'b0001);
    set_tx_ready(0, READY_PACED, RATE_10G);
    pace_region(0, 4);
    tx_check[0].underrun_allowed = 1;
    ended = frames_ended(0);
    env.queue_tx_frame(0, 104);
    await_frames(0, ended + 1, 3000, "a 100-byte frame in a region of 4 rows did not leave");
    env.queue_tx_frame(0, 204);
    await_frames(0, ended + 2, 3000, "a 200-byte frame in a region of 4 rows did not leave");
    if (frames_ended(0) < ended + 2) flush_port(0);
    pace_rows[0] = 0;
    tx_check[0].underrun_allowed = 0;
    check_counters("tx start room end");
  endtask

  // fab_tx_room[0] stays at level over a window of fab cycles
  task automatic expect_room(bit level, int cycles, string what);
    for (int waited = 0; waited < cycles; waited++) begin
      @(negedge core_clk);
      if (fab_tx_room[0] !== level) begin
        report_error($sformatf("fab_tx_room[0] is %b %s", fab_tx_room[0], what));
        return;
      end
    end
  endtask

  task automatic test_tx_room_16();
    int ended;

    // Empty regions of 16, 15 and 17 rows
    set_region(0, 112, 16);
    wait_cycles(TX_FIFO_CYCLES);
    expect_room(1, 64, "with an empty region of 16 rows");
    set_region(0, 112, 15);
    wait_cycles(TX_FIFO_CYCLES);
    expect_room(0, 64, "with a region of 15 rows");
    set_region(0, 111, 17);
    wait_cycles(TX_FIFO_CYCLES);
    expect_room(1, 64, "with an empty region of 17 rows");

    // 16 rows before and after a frame, which the port sends once it is
    // whole in the FIFO
    set_region(0, 112, 16);
    wait_cycles(TX_FIFO_CYCLES);
    ended = frames_ended(0);
    set_tx_ready(0, READY_LOW);
    pace_region(0, 16);
    env.queue_tx_frame(0, 404);
    await_fabric(0, 400, "a 400-byte frame");
    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + 1, 2000, "a 400-byte frame in a region of 16 rows did not leave");
    pace_rows[0] = 0;
    wait_cycles(TX_FIFO_CYCLES);
    expect_room(1, 64, "after a frame has left a region of 16 rows");

    // 32 rows with 16 of them stored and the port stalled
    set_region(0, 0, 32);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    repeat (4) env.queue_tx_frame(0, 132);
    await_fabric(0, 400, "16 rows");
    wait_cycles(8);
    expect_room(1, 64, "with 16 of 32 rows stored and none accepted since");
    set_tx_ready(0, READY_HIGH);
    drain(3000, "room of 16 rows");
    check_counters("tx room 16 end");
  endtask

  // Transfers of whole frames of 1 to 24 bytes, one a fab cycle
  function automatic void queue_whole_transfers(int port, int count);
    for (int transfer = 0; transfer < count; transfer++) begin
      logic [31:0] codes;
      int          used;
      codes = {8{4'(SLOT_HOLE)}};
      used  = 0;
      forever begin
        int bytes;
        bytes = random.range(1, 24);
        if (used + (bytes + 7) / 8 > SEGMENTS) break;
        env.queue_tx_frame(port, bytes + 4);
        for (int slot = used; slot < used + (bytes + 7) / 8; slot++) codes[4*slot +: 4] = 4'(port);
        used += (bytes + 7) / 8;
      end
      source.pattern.push_back(codes);
    end
  endfunction

  // fab_tx_ready falls before any logic behind it is in reset: every frame
  // of a transfer taken around a fabric reset leaves, and a core reset
  // finds fab_tx_ready low
  task automatic test_tx_ready_reset();
    for (int round = 0; round < 8; round++) begin
      queue_whole_transfers(0, 24 + random.range(0, 8));
      wait_cycles(2 * random.range(8, 16));
      fabric_reset_alone(FAB_RESET_CYCLES, round % 2, 0.1 + 0.1 * (round / 2));
      wait_cycles(2 * IN_FLIGHT_WORDS);
      queue_whole_transfers(0, 16);
      while (source.pattern.size() > 0) wait_cycles(8);
      drain(3000, $sformatf("fabric reset %0d", round));
    end
    check_counters("fabric resets");

    core_ready_check = 1;
    for (int round = 0; round < 4; round++) begin
      queue_whole_transfers(0, 40);
      wait_cycles(2 * random.range(8, 16));
      pulse_reset(1, 0, CORE_RESET_CYCLES, FAB_RESET_CYCLES, round % 2, 0.2 + 0.2 * (round / 2));
      source.pattern = {};
      drain(3000, $sformatf("core reset %0d", round));
    end
    core_ready_check = 0;
    check_counters("tx ready reset end");
  endtask

  // Gaps of back-to-back frames held in the FIFO, then the exact gap
  // wherever the next frame was ready
  task automatic test_tx_gap_ready();
    int segments [$] = '{13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 32};
    foreach (segments[index]) begin
      plan_burst(0, 8 * segments[index] + 4, 3);
      run_bursts($sformatf("bursts of %0d segments", segments[index]));
    end

    // 100GbE with the fabric ahead, every ready frame end checked
    for (int port = 0; port < PORTS; port++) tx_check[port].ready_rule = 1;
    base_plan = '{0, 64, 0, 0};
    size_plan = '{64, 64, 0, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 2)};
    configure_ports(4'b0011);
    set_tx_ready(0, READY_PACED, RATE_100G);
    set_tx_ready(1, READY_PACED, RATE_100G);
    env.tx_keep          = '{60, 60, 0, 0};
    env.tx_length_low    = '{64, 64, 64, 64};
    env.tx_length_high   = '{400, 400, 1518, 1518};
    traffic_on = 1;
    wait_keep();
    drain(12000, "gaps at 100GbE");
    report_note($sformatf("pcs tx ports 0 and 1: %0d and %0d gaps checked exactly", tx_check[0].exact_gaps,
                          tx_check[1].exact_gaps));
    check_counters("tx gap ready end");
  endtask

  // A frame of one or two segments behind a frame whose /T/ falls in
  // column 0 of the next word, at a deficit idle count of 0
  task automatic test_tx_one_end();
    int lanes [4]  = '{0, 1, 2, 3};
    int shorts [4] = '{1, 8, 11, 9};
    int first_moved;
    foreach (lanes[index]) begin
      int moved;
      int ended;
      wait_idle(0);
      cfg_write(ADDR_PORT_ENABLE, 0);
      set_tx_ready(0, READY_LOW);
      cfg_write(ADDR_PORT_ENABLE, 1);
      wait_cycles(IN_FLIGHT_WORDS + 2);
      moved = tx_check[0].moved_starts;
      ended = frames_ended(0);
      tx_check[0].expect_back_to_back(3);
      env.queue_tx_frame(0, 56 + lanes[index]);
      env.queue_tx_frame(0, shorts[index] + 4);
      env.queue_tx_frame(0, 68);
      await_fabric(0, 400, "three frames");
      set_tx_ready(0, READY_HIGH);
      await_frames(0, ended + 3, 400, "three short frames did not leave");
      if (tx_check[0].moved_starts != moved + 1) begin
        report_error($sformatf("pcs tx port 0: the short frame behind /T/ in column 0 lane %0d did not move to the next word",
                               lanes[index]));
      end
    end

    // A frame of 1 to 7 bytes from column 0 ends in the word of its start,
    // so the frame behind it starts in column 0 of the next word. The third
    // frame's exact gap shows the deficit idle count at 0.
    first_moved = tx_check[0].moved_second_starts;
    for (int bytes = 1; bytes <= 7; bytes++) begin
      int moved;
      int crowded;
      int ended;
      wait_idle(0);
      cfg_write(ADDR_PORT_ENABLE, 0);
      set_tx_ready(0, READY_LOW);
      cfg_write(ADDR_PORT_ENABLE, 1);
      wait_cycles(IN_FLIGHT_WORDS + 2);
      moved   = tx_check[0].moved_second_starts;
      crowded = tx_check[0].crowded_words;
      ended   = frames_ended(0);
      tx_check[0].expect_back_to_back(3);
      env.queue_tx_frame(0, bytes + 4);
      env.queue_tx_frame(0, 104);
      env.queue_tx_frame(0, 104);
      await_fabric(0, 400, "three frames");
      set_tx_ready(0, READY_HIGH);
      await_frames(0, ended + 3, 400, $sformatf("a %0d-byte frame and two of 100 bytes did not leave", bytes));
      if (tx_check[0].moved_second_starts != moved + 1) begin
        report_error($sformatf("pcs tx port 0: the frame behind a %0d-byte frame from column 0 did not start in column 0 of the next word",
                               bytes));
      end
      if (tx_check[0].crowded_words != crowded) begin
        report_error($sformatf("pcs tx port 0: a word behind a %0d-byte frame carries more than one start or end", bytes));
      end
    end
    report_note($sformatf("pcs tx port 0: %0d of 7 frames started in the word after a frame of 1 to 7 bytes from column 0",
                          tx_check[0].moved_second_starts - first_moved));
    check_counters("tx one end");
  endtask

  // fab_tx_room of port 0 must stay 1 while room_hold is set
  bit    room_hold       = 0;
  string room_hold_where = "while only segments without a start were sent";

  always @(negedge core_clk) begin
    if (room_hold && fab_tx_room[0] !== 1'b1) begin
      report_error($sformatf("fab_tx_room[0] is %b %s", fab_tx_room[0], room_hold_where));
      room_hold = 0;
    end
  end

  // Segments without a start take no room and count nowhere
  task automatic test_tx_no_start();
    int ended;

    set_region(0, 0, 40);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    room_hold = 1;
    env.queue_tx_stray(0, 140);
    env.queue_tx_frame(0, 644);
    await_fabric(0, 2000, "140 segments without a start and a 640-byte frame");
    if (source.queued(0) > 0) begin
      ignore_room[0] = 1;
      await_fabric(0, 400, "the rest regardless of fab_tx_room");
      ignore_room[0] = 0;
    end
    room_hold = 0;
    ended = frames_ended(0);
    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + 1, 600, "the 640-byte frame behind segments without a start did not leave");
    check_counters("segments without a start");

    // Port 0 enabled while the fabric is inside a long frame
    cfg_write(ADDR_PORT_ENABLE, 0);
    env.queue_tx_frame(0, 1504);
    env.tx_discard_expected[0] = 1;
    for (int waited = 0; waited < 400 && source.queued(0) > 150; waited++) @(posedge core_clk);
    cfg_write(ADDR_PORT_ENABLE, 1);
    wait_cycles(2 * IN_FLIGHT_WORDS);
    room_hold = 1;
    await_fabric(0, 400, "the rest of a frame after an enable");
    room_hold = 0;
    ended = frames_ended(0);
    env.queue_tx_frame(0, 200);
    await_frames(0, ended + 1, 600, "a frame after an enable inside a frame did not leave");
    check_counters("tx no start end");
  endtask

  // Transfers that carry the port's next segments from index 0, eight a
  // transfer
  function automatic void port_transfers(int port, int segments);
    for (int first = 0; first < segments; first += SEGMENTS) begin
      logic [31:0] codes;
      codes = {SEGMENTS{4'(SLOT_HOLE)}};
      for (int slot = 0; slot < SEGMENTS && first + slot < segments; slot++) codes[4*slot +: 4] = 4'(port);
      source.pattern.push_back(codes);
    end
  endfunction

  // Frame A whole, then one transfer that carries segments without a start,
  // the last of them an end, and the first segments of frame B. The port is
  // held until B is whole in the FIFO, so B follows A at the exact gap.
  // With rows set, the region holds A, B and 16 rows more, so fab_tx_room
  // stays 1, and falls once a frame C takes one more row.
  //
  // A two-segment B takes 9 to 11 bytes and C three segments. The design
  // moves a frame of one or two segments whose last data byte, but not its
  // /T/, falls in the word of the end before it, and this run leaves that
  // placement alone.
  task automatic stray_case(int a_bytes, int strays, int b_segments, int rows = 0);
    int    a_segments;
    int    b_bytes;
    int    b_first;
    int    ended;
    int    exact;
    string where;
    a_segments = (a_bytes + 7) / 8;
    b_first    = (b_segments < SEGMENTS - strays) ? b_segments : SEGMENTS - strays;
    where      = $sformatf("frame A of %0d bytes, %0d segments without a start, frame B of %0d segments",
                           a_bytes, strays, b_segments);
    if (rows > 0) begin
      set_region(0, 0, rows + 16);
      for (int waited = 0; waited < 200 && fab_tx_room[0] !== 1'b1; waited++) @(posedge core_clk);
      room_hold_where = $sformatf("with %0d rows of %0d stored, %s", rows, rows + 16, where);
      room_hold       = 1;
    end
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    ended = frames_ended(0);
    exact = tx_check[0].exact_gaps;
    tx_check[0].expect_back_to_back((rows > 0) ? 3 : 2);

    // A, the shared transfer and the rest of B
    env.queue_tx_frame(0, a_bytes + 4);
    env.queue_tx_stray(0, strays);
    b_bytes = 8 * (b_segments - 1) + random.range(1, (b_segments == 2) ? 3 : 8);
    env.queue_tx_frame(0, b_bytes + 4);
    port_transfers(0, a_segments);
    port_transfers(0, strays + b_first);
    port_transfers(0, b_segments - b_first);
    while (source.pattern.size() > (b_segments - b_first + SEGMENTS - 1) / SEGMENTS || holding) @(posedge core_clk);
    wait_cycles(100);
    if (source.queued(0) > 0) report_error($sformatf("the fabric could not send %s", where));

    // One row more than the room allows
    if (rows > 0) begin
      room_hold = 0;
      env.queue_tx_frame(0, 16 + random.range(1, 8) + 4);
      port_transfers(0, 3);
      while (source.pattern.size() > 0 || holding) @(posedge core_clk);
      wait_cycles(4);
      expect_room(0, 32, $sformatf("with %0d rows of %0d stored, %s and a frame C", rows + 1, rows + 16, where));
      wait_cycles(TX_FIFO_CYCLES);
    end

    set_tx_ready(0, READY_HIGH);
    await_frames(0, ended + ((rows > 0) ? 3 : 2), 800, {"frames behind segments without a start did not leave, ", where});
    if (tx_check[0].exact_gaps != exact + ((rows > 0) ? 2 : 1)) begin
      report_error($sformatf("pcs tx port 0: %0d gaps checked exactly for %s", tx_check[0].exact_gaps - exact, where));
    end
    wait_idle(0);
  endtask

  // Segments without a start ahead of a start in one transfer take no row:
  // the next frame leaves at the exact gap, and the room counts its rows
  // from its start segment
  task automatic test_tx_no_start_gap();
    for (int lane = 0; lane < 8; lane++) begin
      for (int strays = 1; strays <= 3; strays++) begin
        stray_case(60 + 8 * random.range(0, 29) + lane, strays, random.range(2, 40));
      end
    end
    check_counters("segments without a start ahead of a start");

    // Regions of A, B and 16 rows more
    for (int strays = 1; strays <= 3; strays++) begin
      int lengths [4];
      lengths = '{2, 7 - strays, 12, random.range(2, 40)};
      foreach (lengths[index]) begin
        int a_bytes;
        a_bytes = 60 + random.range(0, 240);
        stray_case(a_bytes, strays, lengths[index], (a_bytes + 31) / 32 + (lengths[index] + 3) / 4);
      end
    end
    check_counters("tx no start gap end");
  endtask

  // --------------------------------------------------------------------------
  // Room allowance
  // --------------------------------------------------------------------------

  // Least free rows of a region once the fabric has spent its allowance
  int least_free_rows = FIFO_ROWS;

  // Rows of the region that a held port's frames take, its open row
  // included, counted from the region's own base of closed rows
  task automatic note_free_rows(int port, int size, longint base, string where);
    int free;
    free = size - int'(tx_model.rows_closed[port] - base) - ((tx_model.row_frames[port].size() > 0) ? 1 : 0);
    if (free < least_free_rows) least_free_rows = free;
    if (source.queued(port) == 0) begin
      report_error($sformatf("%s: the fabric sent every frame of port %0d into its region of %0d rows unheld", where, port, size));
    end
    if (env.verbose) report_note($sformatf("%s: %0d rows of port %0d's %0d left free", where, free, port, size));
  endtask

  // Frames of 9 segments, each ending as the port's last segment in its
  // transfer so that no start shares its row, after an 8-segment frame
  // whose open row holds 3 segments when the region has exactly 16 rows
  // left, less the offset. With no offset the transfer at that edge, the
  // last that finds room, ends the 8-segment frame and starts the first
  // 9-segment one, and the next 32 segments follow the fall of the room.
  // The offsets move that edge to where a room threshold of fewer rows
  // would put it. The 8-segment frame takes 12 segments where the rows
  // stored ahead of it are of the other parity.
  task automatic worst_allowance(int port, int size, int offset);
    longint base;
    int     stored;
    int     transfers [$];
    int     sent;
    string  where;
    where  = $sformatf("worst case, port %0d, region of %0d rows, offset %0d", port, size, offset);
    stored = size - 16 + offset;
    set_tx_ready(port, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    for (int waited = 0; waited < 200 && fab_tx_room[port] !== 1'b1; waited++) @(posedge core_clk);
    base = tx_model.rows_closed[port];

    // Two rows a frame, then the open row of 3 segments
    repeat ((stored - 1) / 2) begin
      env.queue_tx_frame(port, random.range(60, 64) + 4);
      transfers.push_back(8);
    end
    if (stored % 2 == 1) begin
      env.queue_tx_frame(port, random.range(60, 64) + 4);
      transfers.push_back(7);
    end else begin
      env.queue_tx_frame(port, random.range(89, 96) + 4);
      transfers.push_back(8);
      transfers.push_back(3);
    end

    // The last transfer with room, then the 32 segments of the allowance
    // and more to come once the port sends
    repeat (7) env.queue_tx_frame(port, random.range(65, 72) + 4);
    transfers = {transfers, 8, 2, 8, 1, 8, 1, 8, 1, 3, 6, 8, 1, 8, 1};
    foreach (transfers[index]) begin
      logic [31:0] codes;
      codes = {SEGMENTS{4'(SLOT_HOLE)}};
      for (int slot = 0; slot < transfers[index]; slot++) codes[4*slot +: 4] = 4'(port);
      source.pattern.push_back(codes);
    end

    // The fabric stops with the allowance spent
    sent = source.pattern.size();
    for (int quiet = 0; quiet < 64; quiet++) begin
      if (source.pattern.size() != sent) begin
        sent  = source.pattern.size();
        quiet = 0;
      end
      @(posedge core_clk);
    end
    wait_cycles(TX_FIFO_CYCLES);
    note_free_rows(port, size, base, where);
    set_tx_ready(port, READY_HIGH);
    drain(4000, where);
  endtask

  // Frames of 64 to 140 bytes, or of 65 to 72, queued for held ports until
  // the room and the allowance stop the fabric, then sent. The frame that
  // the fabric stopped in may begin once the port is released, while the
  // room still holds its rest back, and then ends as an underrun. That is
  // no loss, and each such underrun must still find its next segment
  // missing from the FIFO.
  int underrun_region = 0;
  int underruns       = 0;

  task automatic held_fill(logic [3:0] ports, int sizes [PORTS], int low, int high, string where);
    longint base [PORTS];
    int     errors [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      set_tx_ready(port, READY_LOW);
      tx_check[port].underrun_allowed = 1;
      errors[port] = tx_check[port].error_frames;
    end
    wait_cycles(IN_FLIGHT_WORDS + 2);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) continue;
      base[port] = tx_model.rows_closed[port];
      repeat (8 * sizes[port] / 9 + 8) env.queue_tx_frame(port, random.range(low, high) + 4);
    end
    fill_regions(ports);
    wait_cycles(TX_FIFO_CYCLES);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) note_free_rows(port, sizes[port], base[port], where);
    end
    for (int port = 0; port < PORTS; port++) if (ports[port]) set_tx_ready(port, READY_HIGH);
    drain(8000, where);
    for (int port = 0; port < PORTS; port++) begin
      tx_check[port].underrun_allowed = 0;
      if (!ports[port] || tx_check[port].error_frames == errors[port]) continue;
      if (sizes[port] > underrun_region) underrun_region = sizes[port];
      underruns += tx_check[port].error_frames - errors[port];
      report_note($sformatf("%s: %0d frames of port %0d ended as underruns", where,
                            tx_check[port].error_frames - errors[port], port));
    end
  endtask

  // Each port pauses at random while pausing is set
  bit pausing = 0;

  task automatic pause_ports();
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int paused = port;
        while (pausing) begin
          set_tx_ready(paused, READY_LOW);
          wait_cycles(random.range(1, 300));
          set_tx_ready(paused, READY_HIGH);
          wait_cycles(random.range(1, 200));
        end
      join_none
    end
  endtask

  // Calendars of four ports: runs of four slots, 8/4/2/2 slots,
  // interleaved pairs, one port with 12 slots, and two at random
  function automatic void allowance_calendar(int index);
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) begin
      int port;
      case (index)
        0:       port = slot / 4;
        1:       port = (slot % 2 == 0) ? 0 : (slot % 4 == 1) ? 1 : (slot % 8 == 3) ? 2 : 3;
        2:       port = ((slot / 2) % 2 == 0) ? slot % 2 : 2 + slot % 2;
        3:       port = (slot % 4 != 3) ? 0 : (slot == 3 || slot == 11) ? 1 : (slot == 7) ? 2 : 3;
        default: port = (slot < PORTS) ? slot : random.range(0, PORTS - 1);
      endcase
      calendar_plan[slot] = {1'b1, 2'(port)};
    end
  endfunction

  // After fab_tx_room is sampled 0 the fabric sends a whole transfer and 32
  // segments more, start segments counted as one, and no frame is lost
  task automatic test_tx_room_allowance();
    int sizes [$];
    int four [PORTS] = '{32, 32, 32, 32};
    source.start_cost    = 1;
    source.paced_pattern = 1;

    // One port at 200GbE
    for (int size = 17; size <= 32; size++) sizes.push_back(size);
    sizes.push_back(40);
    sizes.push_back(64);
    foreach (sizes[index]) begin
      int one [PORTS] = '{sizes[index], 0, 0, 0};
      set_region(0, 0, sizes[index]);
      for (int offset = 0; offset < 4; offset++) worst_allowance(0, sizes[index], offset);
      held_fill(4'b0001, one, 65, 72, $sformatf("port 0 held, region of %0d rows, frames of 65 to 72 bytes", sizes[index]));
      held_fill(4'b0001, one, 64, 140, $sformatf("port 0 held, region of %0d rows, frames of 64 to 140 bytes", sizes[index]));
    end
    report_note($sformatf("one port: at least %0d rows of a region left free once the allowance is spent", least_free_rows));

    // Four ports of four slots in regions of 32 rows
    base_plan = '{0, 32, 64, 96};
    size_plan = four;
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % PORTS)};
    configure_ports(4'b1111);
    for (int port = 0; port < PORTS; port++) worst_allowance(port, 32, 0);
    held_fill(4'b1111, four, 65, 72, "four ports held, frames of 65 to 72 bytes");
    held_fill(4'b1111, four, 64, 140, "four ports held, frames of 64 to 140 bytes");

    // Traffic under each calendar, with the PCS pausing at random. A pause
    // can stop the fabric inside a frame as a hold does.
    for (int index = 0; index < 6; index++) begin
      int errors [PORTS];
      allowance_calendar(index);
      configure_ports(4'b1111);
      for (int port = 0; port < PORTS; port++) begin
        tx_check[port].underrun_allowed = 1;
        errors[port] = tx_check[port].error_frames;
      end
      for (int port = 0; port < PORTS; port++) begin
        env.tx_keep[port] = 0;
        for (int slot = 0; slot < CALENDAR_SLOTS; slot++) if (calendar_plan[slot][1:0] == port) env.tx_keep[port] += 12;
      end
      env.tx_length_low  = (index % 2 == 0) ? '{69, 69, 69, 69} : '{68, 68, 68, 68};
      env.tx_length_high = (index % 2 == 0) ? '{76, 76, 76, 76} : '{144, 144, 144, 144};
      pausing    = 1;
      pause_ports();
      traffic_on = 1;
      wait_keep();
      pausing = 0;
      for (int port = 0; port < PORTS; port++) set_tx_ready(port, READY_HIGH);
      drain(12000, $sformatf("allowance under calendar %0d", index));
      for (int port = 0; port < PORTS; port++) begin
        tx_check[port].underrun_allowed = 0;
        if (tx_check[port].error_frames == errors[port]) continue;
        underrun_region = 32;
        underruns      += tx_check[port].error_frames - errors[port];
        report_note($sformatf("calendar %0d: %0d frames of port %0d ended as underruns", index,
                              tx_check[port].error_frames - errors[port], port));
      end
    end

    $display("FIGURE tx_room_least_free_rows %0d", least_free_rows);
    $display("FIGURE tx_room_underruns %0d", underruns);
    $display("FIGURE tx_room_underrun_largest_region %0d", underrun_region);
    $display("FIGURE tx_room_allowance_spent %0d", allowance_spent[0] + allowance_spent[1] + allowance_spent[2] + allowance_spent[3]);
    for (int port = 0; port < PORTS; port++) begin
      if (allowance_spent[port] == 0) report_error($sformatf("the fabric never spent the allowance of port %0d", port));
    end
    check_counters("tx room allowance end");
  endtask

  // --------------------------------------------------------------------------
  // Transfer at a port enable
  // --------------------------------------------------------------------------

  // Segments of frames of 9 to 20 segments, in lengths that add up to total
  function automatic void queue_segment_frames(int port, int total);
    while (total > 0) begin
      int segments;
      segments = (total <= 20) ? total : random.range(9, (total - 9 < 20) ? total - 9 : 20);
      env.queue_tx_frame(port, 8 * (segments - 1) + random.range(1, 8) + 4);
      total -= segments;
    end
  endfunction

  // tx_discards may count each transfer between an enable request and its
  // answer, and no other after the request
  task automatic check_enable_discards(int port, int window, string where);
    byte unsigned request;
    longint       value;
    longint       low;
    cfg.counter_rule[port][COUNT_TX_DISCARDS] = DATA_ANY;
    request = env.send_request(OP_READ, counter_address(port, COUNT_TX_DISCARDS), 0);
    wait_answer(request);
    cfg.counter_rule[port][COUNT_TX_DISCARDS] = DATA_EXACT;
    value = env.answer_value[request];
    low   = tx_model.discard_transfers[port];
    if (value < low || value > low + window) begin
      report_error($sformatf("tx_discards of port %0d is %0d, where %0d transfers before the enable request and up to %0d in its window give %0d to %0d, %s",
                             port, value, low, window, low, low + window, where));
    end
    tx_model.discard_transfers[port] = int'(value);
  endtask

  // Fabric edges of one port, for the room check
  int         room_port = -1;
  longint     room_edges [$];
  bit         room_levels [$];
  bit         room_taken [$];
  transfer_t  room_transfers [$];

  function automatic void record_room_edge(longint edge_cycle, logic [3:0] room_now, bit taken);
    if (room_port < 0) return;
    room_edges.push_back(edge_cycle);
    room_levels.push_back(room_now[room_port]);
    room_taken.push_back(taken);
    room_transfers.push_back(held);
  endfunction

  // fab_tx_room at each edge from first_edge to last_edge against the rows
  // closed from the start of the first frame that left. The level sampled at
  // an edge was launched at the edge before, so it counts the rows closed by
  // the transfers ahead of that one.
  function automatic void check_enable_room(int port, int size, mac_frame first, longint first_edge,
                                            longint last_edge, string where);
    mac_tx_model rows;
    int          wrong;
    longint      closed;
    rows = new();
    rows.enabled[port]     = 1;
    rows.shared_rows[port] = (size > 16);
    wrong  = 0;
    closed = 0;
    foreach (room_edges[index]) begin
      bit expected;
      expected = (size - closed >= 16);
      if (room_edges[index] >= first_edge && room_edges[index] <= last_edge && room_levels[index] != expected) begin
        wrong++;
        if (wrong <= 2) begin
          report_error($sformatf("fab_tx_room[%0d] is %b at the edge of cycle %0d, where %0d closed rows of a region of %0d give %b, %s",
                                 port, room_levels[index], room_edges[index], closed, size, expected, where));
        end
      end
      closed = rows.rows_closed[port];
      if (room_taken[index] && room_edges[index] >= first.first_cycle) begin
        for (int slot = 0; slot < SEGMENTS; slot++) begin
          transfer_t transfer;
          transfer = room_transfers[index];
          if (!transfer.segment_valid[slot] || transfer.tag[3*slot +: 3] != 3'(port)) continue;
          rows.push_segment(port, transfer.data[64*slot +: 64], transfer.start[slot], transfer.last[slot],
                            transfer.empty[3*slot +: 3], transfer.error[slot], room_edges[index]);
        end
        rows.end_transfer(room_edges[index]);
      end
    end
    if (rows.rows_closed[port] <= size - 16) begin
      report_error($sformatf("the port %0d transfers closed only %0d rows of a region of %0d, so the room never fell, %s",
                             port, rows.rows_closed[port], size, where));
    end
  endfunction

  // The disabled port's frames of 9 to 20 segments, eight segments a
  // transfer, with the enable request in the last two slots of transfer
  // request_transfer and a frame starting at segment position of the
  // transfer offset after it. A read ahead of the request delays its
  // enable, which moves it to the other phase of fab_clk_out. Frames that start between the
  // request and its answer leave whole and good or not at all, and none
  // leaves with /E/ /T/. With size set the port's PCS is held and its
  // fab_tx_room is checked at every edge after the answer.
  task automatic enable_edge_round(int port, int request_transfer, bit behind_read, int offset, int position, int after,
                                   int size, string where);
    int           ahead;
    int           segments;
    int           errors;
    int           window;
    int           ended;
    longint       answer_edge;
    longint       release_edge;
    byte unsigned request;

    wait_idle(port);
    cfg_write(ADDR_PORT_ENABLE, cfg.port_enable & ~(32'h1 << port));
    errors = tx_check[port].error_frames;
    if (size > 0) begin
      set_tx_ready(port, READY_LOW);
      ignore_room[port] = 1;
      room_port         = port;
      room_edges        = {};
      room_levels       = {};
      room_taken        = {};
      room_transfers    = {};
    end

    // Frames up to the position, then frames that carry on past it
    ahead = SEGMENTS * (request_transfer + offset) - 2 - (behind_read ? 2 : 0) + position;
    queue_segment_frames(port, ahead);
    segments = ahead;
    repeat (after) begin
      int count;
      count = random.range(SEGMENTS + 1 - position, 20);
      if (count < 9) count = 9;
      env.queue_tx_frame(port, 8 * (count - 1) + random.range(1, 8) + 4);
      segments += count;
    end

    // The request and the transfers around it
    for (int transfer = 0; SEGMENTS * transfer < segments + 4; transfer++) begin
      logic [31:0] codes;
      codes = {SEGMENTS{4'(port)}};
      if (transfer == request_transfer || (behind_read && transfer == request_transfer - 1)) codes[31:24] = {4'(SLOT_CONFIG), 4'(SLOT_CONFIG)};
      source.pattern.push_back(codes);
    end
    source.paced_pattern = (size > 0);
    if (behind_read) void'(env.send_request(OP_READ, ADDR_ID, 0, STATUS_OK));
    request = env.send_request(OP_WRITE, ADDR_PORT_ENABLE, cfg.port_enable | (32'h1 << port), STATUS_OK);
    wait_answer(request);
    tx_model.close_enable_window(port);
    window      = tx_model.window_transfers[port];
    answer_edge = core_cycle;
    ignore_room[port] = 0;
    wait_cycles(CALENDAR_SETTLE + 4);
    env.refresh_views();

    // Held port: the fabric stops on the room and its allowance
    if (size > 0) begin
      mac_frame first;
      fill_regions(4'(1) << port);
      wait_cycles(TX_FIFO_CYCLES);
      release_edge = core_cycle;
      room_port    = -1;
      ended        = frames_ended(port);
      set_tx_ready(port, READY_HIGH);
      await_frames(port, ended + 1, 2000, {"no frame left after the enable, ", where});
      first = tx_check[port].last_good;
      if (frames_ended(port) > ended && first != null) begin
        check_enable_room(port, size, first, answer_edge + 4, release_edge, where);
      end
    end

    source.paced_pattern = 0;
    drain(4000, where);
    if (source.pattern.size() > 0) report_error($sformatf("%0d transfers of the pattern were left, %s", source.pattern.size(), where));
    source.pattern = {};
    if (tx_check[port].error_frames != errors) begin
      report_error($sformatf("pcs tx port %0d: %0d frames ended with /E/ /T/ around an enable, %s", port,
                             tx_check[port].error_frames - errors, where));
    end
    check_enable_discards(port, window, where);
    if (env.verbose) begin
      report_note($sformatf("%s: request taken at cycle %0d, %0d transfers in the window", where,
                            env.write_accept_cycle, window));
    end
  endtask

  // The enable over consecutive core cycles of the stream and every segment
  // position, for port 0 alone and for port 1 of two 100GbE ports, held
  task automatic test_tx_enable_edge();
    int lost;
    lost = tx_check[0].lost_optional;
    env.enable_windows = 1;
    source.start_cost  = 1;
    tx_check[0].ready_rule = 1;
    tx_check[1].ready_rule = 1;
    set_tx_ready(0, READY_PACED, RATE_100G);
    for (int offset = 3; offset <= 6; offset++) begin
      for (int position = 0; position < SEGMENTS; position++) begin
        for (int behind_read = 0; behind_read < 2; behind_read++) begin
          enable_edge_round(0, 2 + random.range(0, 2), behind_read, offset, position, 8, 0,
                            $sformatf("port 0, offset %0d, position %0d%s", offset, position, behind_read ? ", behind a read" : ""));
        end
      end
    end
    report_note($sformatf("enable of port 0: %0d frames of the window did not leave, %0d gaps checked exactly",
                          tx_check[0].lost_optional - lost, tx_check[0].exact_gaps));
    if (tx_check[0].exact_gaps == 0) report_error("pcs tx port 0: no gap checked exactly after an enable");
    check_counters("enable of port 0");
    set_tx_ready(0, READY_HIGH);

    base_plan = '{0, 64, 0, 0};
    size_plan = '{64, 32, 0, 0};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = {1'b1, 2'(slot % 2)};
    configure_ports(4'b0011);
    for (int offset = 3; offset <= 6; offset++) begin
      for (int position = 0; position < SEGMENTS; position++) begin
        for (int behind_read = 0; behind_read < 2; behind_read++) begin
          enable_edge_round(1, 2 + random.range(0, 2), behind_read, offset, position, 10, 32,
                            $sformatf("port 1 held, region of 32 rows, offset %0d, position %0d%s", offset, position,
                                      behind_read ? ", behind a read" : ""));
        end
      end
    end
    report_note($sformatf("enable of port 1: %0d frames of the window did not leave, %0d gaps checked exactly",
                          tx_check[1].lost_optional, tx_check[1].exact_gaps));
    if (tx_check[1].exact_gaps == 0) report_error("pcs tx port 1: no gap checked exactly after an enable");
    check_counters("tx enable edge end");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // A frame cut by a full region of 20 rows, whose next frame's start row
  // is dropped as well. The rest of that frame is one segment, its end, and
  // shares a row with the following start once the region has room. The
  // cut frame must leave with its stored bytes only.
  task automatic test_tx_shared_rest();
    base_plan = '{0, 20, 40, 60};
    size_plan = '{20, 20, 20, 20};
    for (int slot = 0; slot < CALENDAR_SLOTS; slot++) calendar_plan[slot] = 3'b100;
    configure_ports(4'b0001);
    set_tx_ready(0, READY_LOW);
    wait_cycles(IN_FLIGHT_WORDS + 2);
    tx_model.open_overflow_window(0);
    ignore_room[0] = 1;
    env.tx_discard_expected[0] = 1;

    // 100 segments, then a frame of five, then one of eight
    env.queue_tx_frame(0, 800);
    env.queue_tx_frame(0, 40);
    env.queue_tx_frame(0, 64);
    for (int step = 0; step < 12; step++) source.pattern.push_back(32'h0000_0000);
    source.pattern.push_back(32'h8888_0000);
    source.pattern.push_back(32'h8888_0000);
    for (int step = 0; step < 1000; step++) source.pattern.push_back(32'h8888_8888);

    // Some rows leave while the cut frame is sent, then the port holds it
    // open until the rest and the next start are stored
    while (source.queued(0) > 9) wait_cycles(2);
    wait_cycles(TX_FIFO_CYCLES);
    set_tx_ready(0, READY_HIGH);
    wait_cycles(6);
    set_tx_ready(0, READY_LOW);
    source.pattern.delete();
    source.pattern.push_back(32'h0000_0000);
    source.pattern.push_back(32'h8888_8880);
    while (source.queued(0) > 0) wait_cycles(2);
    wait_cycles(TX_FIFO_CYCLES);
    set_tx_ready(0, READY_HIGH);
    ignore_room[0]              = 0;
    tx_model.overflow_window[0] = 0;
    drain(8000, "after the shared rest");
    report_note($sformatf("shared rest: %0d good and %0d errored frames on port 0",
                          tx_check[0].good_frames, tx_check[0].error_frames));
  endtask

  task automatic finish_run();
    env.forget_optional();
    for (int offset = 0; offset < CALENDAR_SLOTS; offset++) begin
      if (slot_words > 0 && slot_candidates[offset] && slot_candidates != '1) begin
        report_note($sformatf("calendar: the word launched at the k-th core_clk edge after core_rst_n rose carries slot (k + %0d) mod 16",
                              offset));
      end
    end
    report_note($sformatf("fab_clk_out periods checked: %0d, pcs tx cycles checked against the calendar: %0d",
                          fab_periods_checked, slot_words));
    if (fab_periods_checked < 100) report_error("fab_clk_out hardly toggled");
    report_gate_enables();
    for (int port = 0; port < PORTS; port++) begin
      if (tx_check[port].crowded_words > 2) begin
        report_error($sformatf("pcs tx port %0d: %0d words carry more than one start or end", port,
                               tx_check[port].crowded_words));
      end
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 40;
    gate_check_on = $test$plusargs("gate_enables");
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;

    env      = new(seed);
    random   = env.random;
    cfg      = env.cfg;
    tx_model = env.tx_model;
    rx_model = env.rx_model;
    source   = env.source;
    for (int port = 0; port < PORTS; port++) begin
      tx_check[port]       = env.tx_check[port];
      rx_check[port]       = env.rx_check[port];
      room_used[port]      = 0;
      allowance_spent[port] = 0;
      ignore_room[port]    = 0;
      room_strict[port]    = 0;
      ready_mode[port]     = READY_HIGH;
      ready_rate[port]     = 0.0;
      pcs_level[port]      = 0;
      pcs_credit[port]     = 0.0;
      ready_history[port]  = '1;
      ready_high_run[port] = 0;
      tx_words[port]       = 0;
      stop_bytes[port]     = -1;
      stop_index[port]     = -1;
      rx_credit[port]      = 0.0;
      pace_rows[port]      = 0;
      rows_taken[port]     = 0;
      rows_base[port]      = 0;
      pace_segments[port]  = 0;
      pace_frame_rows[port] = 0;
      pace_open[port]      = 0;
      pace_cut[port]       = 0;
      tx_check[port].fifo_cycles = TX_FIFO_CYCLES;
      tx_check[port].plan_cycles = TX_PLAN_CYCLES;
      // +ready_gaps checks the exact gap at every ready frame end in any run
      tx_check[port].ready_rule  = $test$plusargs("ready_gaps");
    end
    cuts_owing = '{0, 0, 0};
    held = '0;
    env.rx_rate[0] = 1.0;
    report_note($sformatf("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));
    if ($test$plusargs("verbose")) begin
      env.verbose = 1;
      for (int port = 0; port < PORTS; port++) begin
        rx_check[port].verbose = 1;
        tx_check[port].verbose = 1;
      end
    end

    fork
      forever begin
        #(high_ns) core_clk = 0;
        #(period_ns - high_ns) core_clk = 1;
      end
    join_none

    // The size sweep, the slot runs, the read rate runs and the room
    // allowance run longer than the others
    watchdog = (test_name == "tx_sizes") ? 8 * WATCHDOG_CYCLES :
               (test_name == "tx_slot_runs") ? 4 * WATCHDOG_CYCLES :
               (test_name == "tx_read_rate" || test_name == "tx_read_calendars" ||
                test_name == "tx_room_allowance") ? 2 * WATCHDOG_CYCLES : WATCHDOG_CYCLES;
    fork
      begin
        wait_cycles(watchdog);
        report_error($sformatf("watchdog: %s did not finish in %0d core cycles", test_name, watchdog));
        finish_run();
      end
    join_none

    power_up();
    env.rx_rate[0] = 0.0;
    case (test_name)
      "workload":        test_workload();
      "line_rate":       test_line_rate();
      "idle":            test_idle();
      "latency":         test_latency();
      "multiport_dense": test_multiport_dense();
      // The gap rule shares the mixed-rate run, because the sign-off bench
      // takes twelve runs at most. It stays selectable alone.
      "multiport_mixed": begin
        test_multiport_mixed();
        restart_bench("multiport mixed before the gap rule");
        test_gap_rule();
      end
      "errors":          test_errors();
      "config":          test_config();
      "resets":          test_resets();
      "stall":           test_stall();
      "random":          test_random();
      "tagged":          test_tagged();
      "gap_rule":        test_gap_rule();
      "tx_cut":          test_tx_cut();
      "tx_read_rate":    test_tx_read_rate();
      "tx_read_calendars": test_tx_read_calendars();
      "tx_slot_runs":    test_tx_slot_runs();
      "tx_sizes":        test_tx_sizes();
      "tx_start_room":   test_tx_start_room();
      "tx_room_16":      test_tx_room_16();
      "tx_ready_reset":  test_tx_ready_reset();
      "tx_gap_ready":    test_tx_gap_ready();
      "tx_one_end":      test_tx_one_end();
      "tx_no_start":     test_tx_no_start();
      "tx_shared_rest":  test_tx_shared_rest();
      "tx_no_start_gap": test_tx_no_start_gap();
      "tx_room_allowance": test_tx_room_allowance();
      "tx_enable_edge":  test_tx_enable_edge();
      default:           report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
