// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  import mac_model_pkg::*;

  localparam real PERIOD_NS         = 0.941;
  localparam int  RESET_CYCLES      = 16;
  localparam int  RESET_ACT_CYCLES  = 12;
  localparam int  CORE_RELEASE      = 8;
  localparam int  FAB_RELEASE       = 12;
  localparam int  READY_AFTER_RESET = 32;
  localparam int  POWER_UP_CYCLES   = 10;
  localparam int  IDLE_CYCLES       = 200;
  localparam int  TRAFFIC_CYCLES    = 600;
  localparam int  WATCHDOG_CYCLES   = 20000;

  // --------------------------------------------------------------------------
  // Pins and design
  // --------------------------------------------------------------------------

  // The design is left without initial values, so that it starts from X
  logic         core_clk             = 0;
  logic         scan_clk             = 0;
  logic         core_rst_n           = 1;
  logic         fab_rst_n            = 1;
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

  string  test_name;
  int     core_reset_cycles;
  int     fab_reset_cycles;
  int     errors          = 0;
  int     reported        = 0;
  longint cycle           = 0;
  longint core_assert     = -1;
  longint fab_assert      = -1;
  longint release_cycle   = -1;
  bit     hold_checks_on  = 0;
  longint samples         = 0;
  longint fab_rises       = 0;
  int     tx_starts       = 0;
  int     rx_starts       = 0;
  int     answer_segments = 0;

  typedef struct packed {
    logic [63:0] data;
    logic        start;
    logic        last;
    logic [2:0]  empty;
    logic [2:0]  tag;
  } segment_t;

  segment_t         fabric_queue [$];
  byte unsigned     pcs_bytes [$];
  bit               pcs_controls [$];

  // Unknown outputs by name: samples, first and last cycle
  int     unknown_count [string];
  longint unknown_first [string];
  longint unknown_last  [string];

  function automatic void fail(string message);
    errors++;
    if (reported < 20) $display("cycle %0d: ERROR %s", cycle, message);
    reported++;
  endfunction

  function automatic void unknown(string name, string value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
    fail($sformatf("%s is %s (fab_rx_valid %b, fab_rx_segment_valid %b, pcs_tx_valid %b)", name, value,
                   fab_rx_valid, fab_rx_segment_valid, pcs_tx_valid));
  endfunction

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      #(PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(posedge fab_clk_out) fab_rises++;

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // Samples are taken a quarter period after each core_clk edge, where the
  // outputs have settled and fab_clk_out is steady
  task automatic check_outputs();
    logic [3:0] held;
    held = {pcs_tx_valid, fab_tx_ready, |fab_tx_room, fab_rx_valid};

    // Outputs held at 0 during a reset. From X the phase registers stay X
    // until the first release forces them, so the fab outputs cannot reach 0
    // in the first reset and are judged only in later ones.
    if (hold_checks_on && core_assert >= 0 && cycle >= core_assert + RESET_ACT_CYCLES && held !== 4'b0000) begin
      fail($sformatf("core reset: pcs_tx_valid %b fab_tx_ready %b fab_tx_room %b fab_rx_valid %b",
                     pcs_tx_valid, fab_tx_ready, fab_tx_room, fab_rx_valid));
    end
    if (hold_checks_on && fab_assert >= 0 && cycle >= fab_assert + RESET_ACT_CYCLES && held[2:0] !== 3'b000) begin
      fail($sformatf("fab reset: fab_tx_ready %b fab_tx_room %b fab_rx_valid %b",
                     fab_tx_ready, fab_tx_room, fab_rx_valid));
    end

    // Control outputs known once the first release is complete. The core
    // regions leave reset after the seventh core_clk edge and the fab side
    // four core cycles later. scan_out is no control output: on a stitched
    // netlist it shows the last register of a chain, which may hold data
    // that no reset clears.
    if (release_cycle < 0 || cycle < release_cycle + CORE_RELEASE) return;
    samples++;
    if ($isunknown(fab_clk_out))          unknown("fab_clk_out", $sformatf("%b", fab_clk_out));
    if ($isunknown(pcs_tx_valid))         unknown("pcs_tx_valid", $sformatf("%b", pcs_tx_valid));
    if ($isunknown(pcs_tx_port))          unknown("pcs_tx_port", $sformatf("%b", pcs_tx_port));
    if ($isunknown(pcs_tx_ctrl))          unknown("pcs_tx_ctrl", $sformatf("%h", pcs_tx_ctrl));
    if (pcs_tx_valid === 1'b1 && $isunknown(pcs_tx_data)) unknown("pcs_tx_data", "unknown in a valid word");
    if (cycle < release_cycle + FAB_RELEASE) return;
    if ($isunknown(fab_tx_ready))         unknown("fab_tx_ready", $sformatf("%b", fab_tx_ready));
    if ($isunknown(fab_tx_room))          unknown("fab_tx_room", $sformatf("%b", fab_tx_room));
    if ($isunknown(fab_rx_valid))         unknown("fab_rx_valid", $sformatf("%b", fab_rx_valid));
    if ($isunknown(fab_rx_segment_valid)) unknown("fab_rx_segment_valid", $sformatf("%b", fab_rx_segment_valid));
    if ($isunknown(fab_rx_start))         unknown("fab_rx_start", $sformatf("%b", fab_rx_start));
    if ($isunknown(fab_rx_end))           unknown("fab_rx_end", $sformatf("%b", fab_rx_end));
    if ($isunknown(fab_rx_empty))         unknown("fab_rx_empty", $sformatf("%b", fab_rx_empty));
    if ($isunknown(fab_rx_error))         unknown("fab_rx_error", $sformatf("%b", fab_rx_error));
    if ($isunknown(fab_rx_tag))           unknown("fab_rx_tag", $sformatf("%b", fab_rx_tag));
    if (fab_rx_valid === 1'b1) begin
      for (int slot = 0; slot < SEGMENTS; slot++) begin
        if (fab_rx_segment_valid[slot] === 1'b1 && $isunknown(fab_rx_data[64*slot +: 64])) begin
          unknown("fab_rx_data", $sformatf("unknown in valid segment %0d", slot));
        end
      end
    end

    // Traffic seen
    if (pcs_tx_valid === 1'b1) begin
      for (int column = 0; column < 4; column++) begin
        if (pcs_tx_ctrl[8*column] === 1'b1 && pcs_tx_data[64*column +: 8] === CHAR_START) tx_starts++;
      end
    end
    if (fab_clk_out === 1'b1 && fab_rx_valid === 1'b1) begin
      for (int slot = 0; slot < SEGMENTS; slot++) begin
        if (fab_rx_segment_valid[slot] !== 1'b1) continue;
        if (fab_rx_tag[3*slot +: 3] === 3'(CONFIG_TAG)) answer_segments++;
        else if (fab_rx_start[slot] === 1'b1) rx_starts++;
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      #(PERIOD_NS / 4.0);
      check_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Fabric transmit driver
  // --------------------------------------------------------------------------

  // fab_tx_ready is steady at the falling edge of fab_clk_out and is what the
  // next rising edge samples, so a transfer driven while it is 1 is taken
  always @(negedge fab_clk_out) begin
    logic [511:0] data;
    logic [7:0]   valid;
    logic [7:0]   start;
    logic [7:0]   last;
    logic [23:0]  empty;
    logic [23:0]  tag;
    data  = '0;
    valid = '0;
    start = '0;
    last  = '0;
    empty = '0;
    tag   = '0;
    if (fab_tx_ready === 1'b1) begin
      for (int slot = 0; slot < SEGMENTS && fabric_queue.size() > 0; slot++) begin
        segment_t segment;
        segment = fabric_queue.pop_front();
        data[64*slot +: 64] = segment.data;
        valid[slot]         = 1'b1;
        start[slot]         = segment.start;
        last[slot]          = segment.last;
        empty[3*slot +: 3]  = segment.empty;
        tag[3*slot +: 3]    = segment.tag;
        if (segment.tag == 3'(CONFIG_TAG) && segment.last) break;
      end
    end
    fab_tx_valid         <= |valid;
    fab_tx_data          <= data;
    fab_tx_segment_valid <= valid;
    fab_tx_start         <= start;
    fab_tx_end           <= last;
    fab_tx_empty         <= empty;
    fab_tx_error         <= '0;
    fab_tx_tag           <= tag;
  end

  function automatic void queue_segments(bytes_t frame, int tag);
    int count;
    count = (frame.size() + 7) / 8;
    for (int index = 0; index < count; index++) begin
      segment_t segment;
      segment       = '0;
      segment.tag   = 3'(tag);
      segment.start = (index == 0);
      segment.last  = (index == count - 1);
      for (int lane = 0; lane < 8; lane++) begin
        if (8 * index + lane < frame.size()) segment.data[8*lane +: 8] = frame[8*index + lane];
      end
      if (segment.last) segment.empty = 3'((8 - frame.size() % 8) % 8);
      fabric_queue.push_back(segment);
    end
  endfunction

  function automatic void queue_tx_frame(int length);
    bytes_t frame;
    for (int index = 0; index < length; index++) frame.push_back(byte'(index * 37 + length));
    queue_segments(frame, 0);
  endfunction

  // Read of ID, answered on the receive side with tag 7
  function automatic void queue_id_read(byte unsigned sequence_number);
    bytes_t packet;
    packet = '{8'hC5, 8'h01, 8'h01, sequence_number, 8'h00, 8'h00, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h00};
    append_fcs(packet);
    queue_segments(packet, CONFIG_TAG);
  endfunction

  // --------------------------------------------------------------------------
  // PCS receive driver
  // --------------------------------------------------------------------------

  function automatic void push_column_padding();
    while (pcs_bytes.size() % 8 != 0) begin
      pcs_bytes.push_back(CHAR_IDLE);
      pcs_controls.push_back(1'b1);
    end
  endfunction

  function automatic void queue_rx_frame(int length);
    bytes_t frame;
    for (int index = 0; index < length - 4; index++) frame.push_back(byte'(index * 11 + 3));
    append_fcs(frame);
    push_column_padding();
    pcs_bytes.push_back(CHAR_START);
    pcs_controls.push_back(1'b1);
    repeat (6) begin
      pcs_bytes.push_back(PREAMBLE);
      pcs_controls.push_back(1'b0);
    end
    pcs_bytes.push_back(SFD);
    pcs_controls.push_back(1'b0);
    foreach (frame[index]) begin
      pcs_bytes.push_back(frame[index]);
      pcs_controls.push_back(1'b0);
    end
    pcs_bytes.push_back(CHAR_TERMINATE);
    pcs_controls.push_back(1'b1);
    push_column_padding();
    repeat (8) begin
      pcs_bytes.push_back(CHAR_IDLE);
      pcs_controls.push_back(1'b1);
    end
  endfunction

  // Idle columns when no frame is queued, a word for port 0 every cycle
  always @(negedge core_clk) begin
    logic [255:0] data;
    logic [31:0]  ctrl;
    for (int lane = 0; lane < 32; lane++) begin
      if (pcs_bytes.size() > 0) begin
        data[8*lane +: 8] = pcs_bytes.pop_front();
        ctrl[lane]        = pcs_controls.pop_front();
      end else begin
        data[8*lane +: 8] = CHAR_IDLE;
        ctrl[lane]        = 1'b1;
      end
    end
    pcs_rx_valid <= 1'b1;
    pcs_rx_port  <= 2'd0;
    pcs_rx_data  <= data;
    pcs_rx_ctrl  <= ctrl;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each input is low for exactly the given number of core_clk rising edges
  task automatic pulse_resets(int core_length, int fab_length);
    int longest;
    @(posedge core_clk);
    #(PERIOD_NS / 8.0);
    if (core_length > 0) begin
      core_rst_n  = 0;
      core_assert = cycle;
    end
    if (fab_length > 0) begin
      fab_rst_n  = 0;
      fab_assert = cycle;
    end
    longest = (core_length > fab_length) ? core_length : fab_length;
    for (int edges = 1; edges <= longest; edges++) begin
      @(posedge core_clk);
      #(PERIOD_NS / 8.0);
      if (edges == core_length) begin
        core_rst_n  = 1;
        core_assert = -1;
      end
      if (edges == fab_length) begin
        fab_rst_n  = 1;
        fab_assert = -1;
      end
    end
  endtask

  task automatic wait_ready(string where, int waited_already = 0);
    for (int waited = waited_already; waited < READY_AFTER_RESET && fab_tx_ready !== 1'b1; waited++) begin
      @(posedge core_clk);
    end
    if (fab_tx_ready !== 1'b1) fail($sformatf("fab_tx_ready not 1 within %0d core cycles of the %s release",
                                              READY_AFTER_RESET, where));
  endtask

  task automatic send_traffic(int frames);
    for (int index = 0; index < frames; index++) begin
      queue_tx_frame(60 + 53 * index);
      queue_rx_frame(64 + 41 * index);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int tx_before;
    int rx_before;
    if (!$value$plusargs("test=%s", test_name)) test_name = "together";
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = RESET_CYCLES;
    if (!$value$plusargs("fab_reset_cycles=%d", fab_reset_cycles)) fab_reset_cycles = RESET_CYCLES;
    if (test_name == "core_alone") fab_reset_cycles = 0;
    $display("cycle 0: test %s, core reset %0d cycles, fab reset %0d cycles", test_name,
             core_reset_cycles, fab_reset_cycles);

    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        fail("watchdog");
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    // Power-up from X, then the first reset. The design's assertions are
    // held off until that reset has been released, because before it every
    // register they read is X.
    $assertoff;
    repeat (POWER_UP_CYCLES) @(posedge core_clk);
    case (test_name)
      "together", "core_alone": pulse_resets(core_reset_cycles, fab_reset_cycles);
      default:                  fail($sformatf("unknown test %s", test_name));
    endcase
    release_cycle  = cycle;
    hold_checks_on = 1;
    repeat (FAB_RELEASE) @(posedge core_clk);
    $asserton;
    wait_ready("first", FAB_RELEASE);

    // Ports idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Traffic and a configuration read
    send_traffic(4);
    queue_id_read(8'd1);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    if (tx_starts < 4) fail($sformatf("only %0d frames started on pcs tx", tx_starts));
    if (rx_starts < 4) fail($sformatf("only %0d frames started on fabric rx", rx_starts));
    if (answer_segments < 2) fail("no configuration answer on fabric rx");

    // Fabric reset alone in traffic
    send_traffic(4);
    repeat (40) @(posedge core_clk);
    pulse_resets(0, RESET_CYCLES);
    wait_ready("fab");
    tx_before = tx_starts;
    rx_before = rx_starts;
    send_traffic(2);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    if (tx_starts < tx_before + 2 || rx_starts < rx_before + 2) fail("traffic did not resume after the fab reset");

    // Core reset alone in traffic
    send_traffic(4);
    repeat (40) @(posedge core_clk);
    pulse_resets(RESET_CYCLES, 0);
    fabric_queue = {};
    pcs_bytes    = {};
    pcs_controls = {};
    wait_ready("core");
    tx_before = tx_starts;
    rx_before = rx_starts;
    send_traffic(2);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    if (tx_starts < tx_before + 2 || rx_starts < rx_before + 2) fail("traffic did not resume after the core reset");

    $display("cycle %0d: %0d samples checked, %0d fab_clk_out rises, %0d pcs tx starts, %0d fabric rx starts, %0d answer segments",
             cycle, samples, fab_rises, tx_starts, rx_starts, answer_segments);
    foreach (unknown_count[name]) begin
      $display("unknown %s: %0d samples, cycles %0d to %0d after the first release", name, unknown_count[name],
               unknown_first[name] - release_cycle, unknown_last[name] - release_cycle);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
