// ============================================================================
// scan_shift_tb.sv
// Shifts random patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  MAX_CYCLES   = 4096;
  localparam int  CHECK_CYCLES = 128;
  localparam time HALF_PERIOD  = 5ns;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    string file_name;
    int file;
    int chain;
    int length;
    int inversion;
    int rows;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan shift: no chain table (+chains=FILE)");
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", file_name);
    end
    rows = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d\n", chain, length, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || length + CHECK_CYCLES > MAX_CYCLES) begin
        $fatal(1, "scan shift: bad row %0d %0d %0d in %s", chain, length, inversion, file_name);
      end
      lengths[chain] = length;
      inverted[chain] = inversion != 0;
      if (length > longest) longest = length;
      rows++;
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $fatal(1, "scan shift: %0d chains in %s, %0d expected", rows, file_name, CHAINS);
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  always #HALF_PERIOD scan_clk = !scan_clk;

  nisyros_mac u_dut (
    .core_clk             (1'b0),
    .scan_clk             (scan_clk),
    .core_rst_n           (1'b1),
    .fab_rst_n            (1'b1),
    .fab_clk_out          (),
    .scan_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .pcs_tx_data          (),
    .pcs_tx_ctrl          (),
    .pcs_tx_port          (),
    .pcs_tx_valid         (),
    .pcs_tx_ready         ('0),
    .pcs_rx_data          ('0),
    .pcs_rx_ctrl          ('0),
    .pcs_rx_port          ('0),
    .pcs_rx_valid         (1'b0),
    .pcs_link_up          ('0),
    .fab_tx_valid         (1'b0),
    .fab_tx_data          ('0),
    .fab_tx_segment_valid ('0),
    .fab_tx_start         ('0),
    .fab_tx_end           ('0),
    .fab_tx_empty         ('0),
    .fab_tx_error         ('0),
    .fab_tx_tag           ('0),
    .fab_tx_ready         (),
    .fab_tx_room          (),
    .fab_rx_valid         (),
    .fab_rx_data          (),
    .fab_rx_segment_valid (),
    .fab_rx_start         (),
    .fab_rx_end           (),
    .fab_rx_empty         (),
    .fab_rx_error         (),
    .fab_rx_tag           ()
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // The bit driven before rising edge k reaches scan_out after edge
  // k + length - 1, and is sampled at the falling edge that follows.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int cycles;
    int failing;
    int source;
    logic expected;

    #1;
    cycles = longest + CHECK_CYCLES;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'($urandom());
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    scan_in = pattern[0];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - lengths[chain] + 1;
        if (source < 0) continue;
        expected = pattern[source][chain] ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
        end
      end
      if (cycle + 1 < cycles) scan_in = pattern[cycle + 1];
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < CHECK_CYCLES) begin
        failing++;
        $display("scan chain %2d: FAIL %4d flops, %s, %0d of %0d bits wrong, first after edge %0d",
                 chain, lengths[chain], inverted[chain] ? "inverted" : "true",
                 mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("scan chain %2d: PASS %4d flops, %s, %0d bits",
                 chain, lengths[chain], inverted[chain] ? "inverted" : "true", checked[chain]);
      end
    end
    if (failing != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d shift cycles", failing, CHAINS, cycles);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
