// ============================================================================
// mac_clocks.sv
// Test clock multiplexer, phase registers and regional gates
// ============================================================================

module mac_clocks (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic phase_force,
  input  logic core_reset_tx_west,
  input  logic core_reset_tx_east,
  input  logic core_reset_rx_west,
  input  logic core_reset_rx_east,
  input  logic core_reset_cfg,
  input  logic fab_reset_tx,
  input  logic fab_reset_rx,
  input  logic en_tx_pipe,
  input  logic en_tx_mark,
  input  logic en_tx_back,
  input  logic en_rx_pipe,
  input  logic en_rx_back,
  input  logic en_cfg,
  input  logic en_fab_tx,
  input  logic en_fab_rx,
  output logic clk_core,
  output logic clk_tx_pipe,
  output logic clk_tx_mark,
  output logic clk_tx_back,
  output logic clk_rx_pipe,
  output logic clk_rx_back,
  output logic clk_cfg,
  output logic fab_clk_tx_free,
  output logic fab_clk_tx,
  output logic fab_clk_rx_free,
  output logic fab_clk_rx,
  output logic fab_phase,
  output logic fab_clk_out
);

  // --------------------------------------------------------------------------
  // Root
  // --------------------------------------------------------------------------

  // Test clock multiplexer
  assign clk_core = scan_mode ? scan_clk : core_clk;

  // --------------------------------------------------------------------------
  // Phase registers
  // --------------------------------------------------------------------------

  // A phase register is 1 in the core cycle that ends with a fab_clk rising
  // edge. Every copy toggles through reset and is forced to 0 in the same
  // cycle, so a forced cycle can only lengthen a fab_clk low period.
  logic phase_root;
  logic phase_tx_east;
  logic phase_rx_east;
  logic phase_root_next;
  logic phase_tx_east_next;
  logic phase_rx_east_next;
  logic fab_phase_next;

  assign phase_root_next    = !phase_force && !phase_root;
  assign phase_tx_east_next = !phase_force && !phase_tx_east;
  assign phase_rx_east_next = !phase_force && !phase_rx_east;
  assign fab_phase_next     = !phase_force && !fab_phase;

  always_ff @(posedge clk_core) begin
    phase_root    <= phase_root_next;
    phase_tx_east <= phase_tx_east_next;
    phase_rx_east <= phase_rx_east_next;
    fab_phase     <= fab_phase_next;
  end

  // Forwarded fabric clock
  mac_clock_gate u_gate_fab_out (
    .clk         (clk_core),
    .enable      (phase_root),
    .test_enable (scan_mode),
    .gated_clk   (fab_clk_out)
  );

  // --------------------------------------------------------------------------
  // Core regional gates
  // --------------------------------------------------------------------------

  mac_clock_gate u_gate_tx_pipe (
    .clk         (clk_core),
    .enable      (en_tx_pipe || core_reset_tx_west),
    .test_enable (scan_mode),
    .gated_clk   (clk_tx_pipe)
  );

  mac_clock_gate u_gate_tx_mark (
    .clk         (clk_core),
    .enable      (en_tx_mark || core_reset_tx_west),
    .test_enable (scan_mode),
    .gated_clk   (clk_tx_mark)
  );

  mac_clock_gate u_gate_tx_back (
    .clk         (clk_core),
    .enable      (en_tx_back || core_reset_tx_east),
    .test_enable (scan_mode),
    .gated_clk   (clk_tx_back)
  );

  mac_clock_gate u_gate_rx_pipe (
    .clk         (clk_core),
    .enable      (en_rx_pipe || core_reset_rx_west),
    .test_enable (scan_mode),
    .gated_clk   (clk_rx_pipe)
  );

  mac_clock_gate u_gate_rx_back (
    .clk         (clk_core),
    .enable      (en_rx_back || core_reset_rx_east),
    .test_enable (scan_mode),
    .gated_clk   (clk_rx_back)
  );

  mac_clock_gate u_gate_cfg (
    .clk         (clk_core),
    .enable      (en_cfg || core_reset_cfg),
    .test_enable (scan_mode),
    .gated_clk   (clk_cfg)
  );

  // --------------------------------------------------------------------------
  // Fabric gates, TX-east tap
  // --------------------------------------------------------------------------

  mac_clock_gate u_gate_fab_tx_free (
    .clk         (clk_core),
    .enable      (phase_tx_east),
    .test_enable (scan_mode),
    .gated_clk   (fab_clk_tx_free)
  );

  mac_clock_gate u_gate_fab_tx (
    .clk         (clk_core),
    .enable      (phase_tx_east && (en_fab_tx || fab_reset_tx)),
    .test_enable (scan_mode),
    .gated_clk   (fab_clk_tx)
  );

  // --------------------------------------------------------------------------
  // Fabric gates, RX-east tap
  // --------------------------------------------------------------------------

  mac_clock_gate u_gate_fab_rx_free (
    .clk         (clk_core),
    .enable      (phase_rx_east),
    .test_enable (scan_mode),
    .gated_clk   (fab_clk_rx_free)
  );

  mac_clock_gate u_gate_fab_rx (
    .clk         (clk_core),
    .enable      (phase_rx_east && (en_fab_rx || fab_reset_rx)),
    .test_enable (scan_mode),
    .gated_clk   (fab_clk_rx)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // One fab_clk phase from the force on
  always_ff @(posedge clk_core) begin
    if (!scan_mode
        && (phase_force
            || (phase_root == fab_phase && phase_tx_east == fab_phase && phase_rx_east == fab_phase))) begin
      phase_agreement : assert (phase_root_next == fab_phase_next
                                && phase_tx_east_next == fab_phase_next
                                && phase_rx_east_next == fab_phase_next)
        else $error("fab_clk phase registers disagree");
    end
  end

endmodule
