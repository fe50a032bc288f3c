// ============================================================================
// mac_rx_gearbox.sv
// Receive rows to fabric transfers
// ============================================================================

module mac_rx_gearbox (
  input  logic         clk_core,
  input  logic         clk_rx_back,
  input  logic         fab_clk_rx,
  input  logic         fab_clk_rx_free,
  input  logic         core_reset_rx_east,
  input  logic         fab_reset_rx,
  input  logic         fab_reset_core,
  input  logic         fab_phase,

  input  logic         read_valid,
  input  logic [1:0]   read_port,
  input  logic [255:0] read_data,
  input  logic [27:0]  read_marker,
  output logic         read_stall,

  input  logic         cfg_rsp_valid,
  input  logic [127:0] cfg_rsp_data,
  input  logic         cfg_rsp_error,
  output logic         cfg_rsp_ready,

  output logic         en_fab_rx,

  output logic         fab_rx_valid,
  output logic [511:0] fab_rx_data,
  output logic [7:0]   fab_rx_segment_valid,
  output logic [7:0]   fab_rx_start,
  output logic [7:0]   fab_rx_end,
  output logic [23:0]  fab_rx_empty,
  output logic [7:0]   fab_rx_error,
  output logic [23:0]  fab_rx_tag
);

  import mac_pkg::CONFIG_TAG;

  localparam int SEG_VALID = 0;
  localparam int SEG_START = 1;
  localparam int SEG_END   = 2;
  localparam int SEG_EMPTY = 3;
  localparam int SEG_ERROR = 6;

  // Answers wait this long before reads pause to make room
  localparam int ANSWER_PATIENCE = 32;

  // ==========================================================================
  // Discard after a fabric reset
  // ==========================================================================

  logic [3:0] seeking_start;
  logic [3:0] newest_valid;
  logic       newest_present;
  logic       newest_has_start;

  always_comb begin
    logic started;
    started          = !seeking_start[read_port];
    newest_has_start = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (read_marker[7 * slot + SEG_VALID] && read_marker[7 * slot + SEG_START]) begin
        started          = 1'b1;
        newest_has_start = 1'b1;
      end
      newest_valid[slot] = read_valid && !fab_reset_core && started && read_marker[7 * slot + SEG_VALID];
    end
  end

  assign newest_present = |newest_valid;

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east || fab_reset_core) begin
      seeking_start <= 4'hF;
    end else if (read_valid && newest_has_start) begin
      seeking_start[read_port] <= 1'b0;
    end
  end

  // ==========================================================================
  // Older row and answer slot
  // ==========================================================================

  logic [255:0] older_data;
  logic [27:0]  older_marker;
  logic [1:0]   older_port;
  logic         older_present;
  logic         both_rows;
  logic         answer_taken;
  logic         send_any;

  // The older row keeps only the segments that survive the discard. It loads
  // on every edge, because it is read only in the cycle after a load in which
  // fab_phase was low.
  always_ff @(posedge clk_rx_back) begin
    older_data   <= read_data;
    older_marker <= read_marker;
    older_port   <= read_port;
    for (int slot = 0; slot < 4; slot++) begin
      older_marker[7 * slot + SEG_VALID] <= newest_valid[slot];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east || fab_reset_core) begin
      older_present <= 1'b0;
    end else begin
      older_present <= !fab_phase && newest_present;
    end
  end

  assign both_rows     = older_present && newest_present;
  assign cfg_rsp_ready = fab_phase && !both_rows && !fab_reset_core;
  assign answer_taken  = cfg_rsp_valid && cfg_rsp_ready;
  assign send_any      = fab_phase && (older_present || newest_present || answer_taken);

  // Reads pause while an answer has waited too long
  logic [5:0] answer_wait;

  always_ff @(posedge clk_core) begin
    if (core_reset_rx_east || !cfg_rsp_valid || answer_taken) begin
      answer_wait <= '0;
      read_stall  <= 1'b0;
    end else begin
      if (answer_wait != 6'(ANSWER_PATIENCE)) begin
        answer_wait <= answer_wait + 6'd1;
      end
      read_stall <= answer_wait == 6'(ANSWER_PATIENCE);
    end
  end

  assign en_fab_rx = older_present || read_valid || cfg_rsp_valid;

  // ==========================================================================
  // Transfer assembly
  // ==========================================================================

  logic [255:0] first_data;
  logic [3:0]   first_valid;
  logic [27:0]  first_marker;
  logic [1:0]   first_port;
  logic [255:0] second_data;
  logic [3:0]   second_valid;
  logic [27:0]  second_marker;
  logic [11:0]  second_tag;

  always_comb begin
    if (older_present) begin
      first_data   = older_data;
      first_marker = older_marker;
      first_port   = older_port;
      for (int slot = 0; slot < 4; slot++) begin
        first_valid[slot] = older_marker[7 * slot + SEG_VALID];
      end
    end else begin
      first_data   = read_data;
      first_marker = read_marker;
      first_port   = read_port;
      first_valid  = newest_valid;
    end

    second_data   = {128'd0, cfg_rsp_data};
    second_marker = '0;
    second_valid  = '0;
    second_tag    = {4{3'(CONFIG_TAG)}};
    second_marker[SEG_START]         = 1'b1;
    second_marker[7 + SEG_END]       = 1'b1;
    second_marker[7 + SEG_ERROR]     = cfg_rsp_error;
    if (both_rows) begin
      second_data   = read_data;
      second_marker = read_marker;
      second_valid  = newest_valid;
      second_tag    = {4{1'b0, read_port}};
    end else if (answer_taken) begin
      second_valid = 4'b0011;
    end
  end

  // ==========================================================================
  // Fabric output registers
  // ==========================================================================

  // The segment flags are cleared for an empty slot. The marker macro reads
  // unwritten rows until the first frame arrives, and its flags must not
  // reach the outputs as unknown values after reset.
  always_ff @(posedge fab_clk_rx) begin
    fab_rx_data <= {second_data, first_data};
    for (int slot = 0; slot < 4; slot++) begin
      fab_rx_segment_valid[slot]         <= first_valid[slot];
      fab_rx_start[slot]                 <= first_valid[slot] && first_marker[7 * slot + SEG_START];
      fab_rx_end[slot]                   <= first_valid[slot] && first_marker[7 * slot + SEG_END];
      fab_rx_empty[3 * slot +: 3]        <= first_marker[7 * slot + SEG_EMPTY +: 3] & {3{first_valid[slot]}};
      fab_rx_error[slot]                 <= first_valid[slot] && first_marker[7 * slot + SEG_ERROR];
      fab_rx_tag[3 * slot +: 3]          <= {1'b0, first_port};
      fab_rx_segment_valid[4 + slot]     <= second_valid[slot];
      fab_rx_start[4 + slot]             <= second_valid[slot] && second_marker[7 * slot + SEG_START];
      fab_rx_end[4 + slot]               <= second_valid[slot] && second_marker[7 * slot + SEG_END];
      fab_rx_empty[3 * (4 + slot) +: 3]  <= second_marker[7 * slot + SEG_EMPTY +: 3] & {3{second_valid[slot]}};
      fab_rx_error[4 + slot]             <= second_valid[slot] && second_marker[7 * slot + SEG_ERROR];
      fab_rx_tag[3 * (4 + slot) +: 3]    <= second_tag[3 * slot +: 3];
    end
  end

  always_ff @(posedge fab_clk_rx_free) begin
    if (fab_reset_rx) begin
      fab_rx_valid <= 1'b0;
    end else begin
      fab_rx_valid <= send_any && !fab_reset_core;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (!core_reset_rx_east && send_any) begin
      gate_fab_rx_open: assert (en_fab_rx)
        else $error("fabric rx gate closed at a transfer");
    end
  end

endmodule
