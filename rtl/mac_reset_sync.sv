// ============================================================================
// mac_reset_sync.sv
// Reset release, distribution and link status synchronizers
// ============================================================================

module mac_reset_sync (
  input  logic       clk_core,
  input  logic       fab_clk_tx_free,
  input  logic       fab_clk_rx_free,
  input  logic       core_rst_n,
  input  logic       fab_rst_n,
  input  logic [3:0] pcs_link_up,
  output logic       core_reset_tx_west,
  output logic       core_reset_tx_east,
  output logic       core_reset_rx_west,
  output logic       core_reset_rx_east,
  output logic       core_reset_cfg,
  output logic       phase_force,
  output logic       fab_reset_tx,
  output logic       fab_reset_rx,
  output logic       fab_reset_core,
  output logic       fab_reset_ready,
  output logic [3:0] link_up
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_released;

  mac_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk      (clk_core),
    .clear_n  (core_rst_n),
    .data_in  (1'b1),
    .data_out (core_released)
  );

  // The synchronizer output is cleared asynchronously. Two plain registers
  // retime its falling edge before any synchronous reset or gate enable sees it.
  logic core_hold_first;
  logic core_hold_second;

  always_ff @(posedge clk_core) begin
    core_hold_first  <= !core_released;
    core_hold_second <= core_hold_first;
  end

  // Release strobe, last cycle of the hold stage
  logic core_release_strobe;

  assign core_release_strobe = core_hold_second && !core_hold_first;

  // Distribution, two registers to every region
  logic tx_west_stage;
  logic tx_east_stage;
  logic rx_west_stage;
  logic rx_east_stage;
  logic cfg_stage;
  logic fab_side_stage;
  logic phase_force_stage;
  logic core_reset_fab;

  always_ff @(posedge clk_core) begin
    tx_west_stage      <= core_hold_second;
    tx_east_stage      <= core_hold_second;
    rx_west_stage      <= core_hold_second;
    rx_east_stage      <= core_hold_second;
    cfg_stage          <= core_hold_second;
    fab_side_stage     <= core_hold_second;
    phase_force_stage  <= core_release_strobe;
    core_reset_tx_west <= tx_west_stage;
    core_reset_tx_east <= tx_east_stage;
    core_reset_rx_west <= rx_west_stage;
    core_reset_rx_east <= rx_east_stage;
    core_reset_cfg     <= cfg_stage;
    core_reset_fab     <= fab_side_stage;
    phase_force        <= phase_force_stage;
  end

  // --------------------------------------------------------------------------
  // Fabric reset
  // --------------------------------------------------------------------------

  logic fab_released;

  mac_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_fab_reset (
    .clk      (fab_clk_tx_free),
    .clear_n  (fab_rst_n),
    .data_in  (1'b1),
    .data_out (fab_released)
  );

  logic fab_hold_first;
  logic fab_hold_second;

  always_ff @(posedge fab_clk_tx_free) begin
    fab_hold_first  <= !fab_released;
    fab_hold_second <= fab_hold_first;
  end

  // A core reset extends the fabric reset. core_reset_fab leaves reset with
  // the regions, so the fabric side sees two more fab_clk edges in reset
  // after the phase force, whatever the phase was before it.
  logic fab_tx_stage;
  logic fab_rx_stage;

  always_ff @(posedge fab_clk_tx_free) begin
    fab_tx_stage <= fab_hold_second || core_reset_fab;
    fab_reset_tx <= fab_tx_stage;
  end

  always_ff @(posedge fab_clk_rx_free) begin
    fab_rx_stage <= fab_hold_second || core_reset_fab;
    fab_reset_rx <= fab_rx_stage;
  end

  // Core copy, asserted before and released after both fabric resets
  always_ff @(posedge clk_core) begin
    fab_reset_core <= fab_tx_stage || fab_reset_tx || fab_rx_stage || fab_reset_rx;
  end

  // fab_tx_ready is cleared from the second hold stages, the earliest reset
  // signals that never change asynchronously. It is then 0 from the first
  // fab_clk edge at which fab_reset_core or core_reset_tx_east is asserted.
  assign fab_reset_ready = fab_hold_second || core_hold_second;

  // --------------------------------------------------------------------------
  // Link status
  // --------------------------------------------------------------------------

  // The clear is tied off so that a core reset never moves link_up between
  // clock edges. The synchronizer settles within the minimum reset length.
  mac_sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (1'b0)
  ) u_sync_link_up (
    .clk      (clk_core),
    .clear_n  (1'b1),
    .data_in  (pcs_link_up),
    .data_out (link_up)
  );

endmodule
