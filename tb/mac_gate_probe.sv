// ============================================================================
// mac_gate_probe.sv
// Enable probe bound into every regional gate cell
// ============================================================================

module mac_gate_probe (
  input wire clock,
  input wire enable
);

  int index = -1;

  initial index = mac_tb_pkg::gate_register($sformatf("%m"));

  always @(posedge clock) begin
    if (index >= 0) mac_tb_pkg::gate_enable[index] = enable;
  end

endmodule

// The gate wrappers are flattened away in a netlist, but the cell and its
// instance name stay, so the probe goes into the cell.
bind ICGx2_ASAP7_75t_R mac_gate_probe u_enable_probe (
  .clock  (CLK),
  .enable (ENA)
);
