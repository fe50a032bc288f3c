// ============================================================================
// nisyros_mac.sv
// Multi-rate Ethernet MAC top level
// ============================================================================

module nisyros_mac #(
  parameter int ALIGN_SEGMENTS = 6
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  output logic         fab_clk_out,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PCS transmit
  output logic [255:0] pcs_tx_data,
  output logic [31:0]  pcs_tx_ctrl,
  output logic [1:0]   pcs_tx_port,
  output logic         pcs_tx_valid,
  input  logic [3:0]   pcs_tx_ready,

  // PCS receive
  input  logic [255:0] pcs_rx_data,
  input  logic [31:0]  pcs_rx_ctrl,
  input  logic [1:0]   pcs_rx_port,
  input  logic         pcs_rx_valid,
  input  logic [3:0]   pcs_link_up,

  // Fabric transmit
  input  logic         fab_tx_valid,
  input  logic [511:0] fab_tx_data,
  input  logic [7:0]   fab_tx_segment_valid,
  input  logic [7:0]   fab_tx_start,
  input  logic [7:0]   fab_tx_end,
  input  logic [23:0]  fab_tx_empty,
  input  logic [7:0]   fab_tx_error,
  input  logic [23:0]  fab_tx_tag,
  output logic         fab_tx_ready,
  output logic [3:0]   fab_tx_room,

  // Fabric receive
  output logic         fab_rx_valid,
  output logic [511:0] fab_rx_data,
  output logic [7:0]   fab_rx_segment_valid,
  output logic [7:0]   fab_rx_start,
  output logic [7:0]   fab_rx_end,
  output logic [23:0]  fab_rx_empty,
  output logic [7:0]   fab_rx_error,
  output logic [23:0]  fab_rx_tag
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_tx_pipe;
  logic        clk_tx_mark;
  logic        clk_tx_back;
  logic        clk_rx_pipe;
  logic        clk_rx_back;
  logic        clk_cfg;
  logic        fab_clk_tx_free;
  logic        fab_clk_tx;
  logic        fab_clk_rx_free;
  logic        fab_clk_rx;
  logic        fab_phase;

  logic        core_reset_tx_west;
  logic        core_reset_tx_east;
  logic        core_reset_rx_west;
  logic        core_reset_rx_east;
  logic        core_reset_cfg;
  logic        phase_force;
  logic        fab_reset_tx;
  logic        fab_reset_rx;
  logic        fab_reset_core;
  logic        fab_reset_ready;
  logic [3:0]  link_up;

  logic        en_tx_pipe;
  logic        en_tx_mark;
  logic        en_tx_back;
  logic        en_rx_pipe;
  logic        en_rx_back;
  logic        en_cfg;
  logic        en_fab_tx;
  logic        en_fab_rx;

  mac_clocks u_clocks (
    .core_clk           (core_clk),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .phase_force        (phase_force),
    .core_reset_tx_west (core_reset_tx_west),
    .core_reset_tx_east (core_reset_tx_east),
    .core_reset_rx_west (core_reset_rx_west),
    .core_reset_rx_east (core_reset_rx_east),
    .core_reset_cfg     (core_reset_cfg),
    .fab_reset_tx       (fab_reset_tx),
    .fab_reset_rx       (fab_reset_rx),
    .en_tx_pipe         (en_tx_pipe),
    .en_tx_mark         (en_tx_mark),
    .en_tx_back         (en_tx_back),
    .en_rx_pipe         (en_rx_pipe),
    .en_rx_back         (en_rx_back),
    .en_cfg             (en_cfg),
    .en_fab_tx          (en_fab_tx),
    .en_fab_rx          (en_fab_rx),
    .clk_core           (clk_core),
    .clk_tx_pipe        (clk_tx_pipe),
    .clk_tx_mark        (clk_tx_mark),
    .clk_tx_back        (clk_tx_back),
    .clk_rx_pipe        (clk_rx_pipe),
    .clk_rx_back        (clk_rx_back),
    .clk_cfg            (clk_cfg),
    .fab_clk_tx_free    (fab_clk_tx_free),
    .fab_clk_tx         (fab_clk_tx),
    .fab_clk_rx_free    (fab_clk_rx_free),
    .fab_clk_rx         (fab_clk_rx),
    .fab_phase          (fab_phase),
    .fab_clk_out        (fab_clk_out)
  );

  mac_reset_sync u_reset_sync (
    .clk_core           (clk_core),
    .fab_clk_tx_free    (fab_clk_tx_free),
    .fab_clk_rx_free    (fab_clk_rx_free),
    .core_rst_n         (core_rst_n),
    .fab_rst_n          (fab_rst_n),
    .pcs_link_up        (pcs_link_up),
    .core_reset_tx_west (core_reset_tx_west),
    .core_reset_tx_east (core_reset_tx_east),
    .core_reset_rx_west (core_reset_rx_west),
    .core_reset_rx_east (core_reset_rx_east),
    .core_reset_cfg     (core_reset_cfg),
    .phase_force        (phase_force),
    .fab_reset_tx       (fab_reset_tx),
    .fab_reset_rx       (fab_reset_rx),
    .fab_reset_core     (fab_reset_core),
    .fab_reset_ready    (fab_reset_ready),
    .link_up            (link_up)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  logic [3:0]   cfg_port_enable;
  logic [27:0]  cfg_region_base;
  logic [31:0]  cfg_region_size;
  logic [47:0]  cfg_calendar;
  logic [13:0]  cfg_max_frame;
  logic [3:0]   cfg_xgmii_gap;

  logic [1:0]   cfg_seg_valid;
  logic [1:0]   cfg_seg_start;
  logic [1:0]   cfg_seg_end;
  logic [5:0]   cfg_seg_empty;
  logic [1:0]   cfg_seg_error;
  logic [127:0] cfg_seg_data;

  logic         cfg_rsp_valid;
  logic [127:0] cfg_rsp_data;
  logic         cfg_rsp_error;
  logic         cfg_rsp_ready;

  logic [3:0]   tx_port_empty;
  logic [3:0]   rx_port_empty;
  logic [3:0]   tx_count_frame;
  logic [3:0]   tx_count_error;
  logic [11:0]  tx_count_discard;
  logic         tx_count_invalid_tag;
  logic [3:0]   rx_count_frame;
  logic [3:0]   rx_count_fcs;
  logic [3:0]   rx_count_length;
  logic [3:0]   rx_count_other;
  logic [3:0]   rx_count_discard;

  mac_config u_config (
    .clk_core             (clk_core),
    .clk_cfg              (clk_cfg),
    .core_reset_cfg       (core_reset_cfg),
    .cfg_seg_valid        (cfg_seg_valid),
    .cfg_seg_start        (cfg_seg_start),
    .cfg_seg_end          (cfg_seg_end),
    .cfg_seg_empty        (cfg_seg_empty),
    .cfg_seg_error        (cfg_seg_error),
    .cfg_seg_data         (cfg_seg_data),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_error        (cfg_rsp_error),
    .cfg_rsp_ready        (cfg_rsp_ready),
    .link_up              (link_up),
    .tx_port_empty        (tx_port_empty),
    .rx_port_empty        (rx_port_empty),
    .tx_count_frame       (tx_count_frame),
    .tx_count_error       (tx_count_error),
    .tx_count_discard     (tx_count_discard),
    .tx_count_invalid_tag (tx_count_invalid_tag),
    .rx_count_frame       (rx_count_frame),
    .rx_count_fcs         (rx_count_fcs),
    .rx_count_length      (rx_count_length),
    .rx_count_other       (rx_count_other),
    .rx_count_discard     (rx_count_discard),
    .cfg_port_enable      (cfg_port_enable),
    .cfg_region_base      (cfg_region_base),
    .cfg_region_size      (cfg_region_size),
    .cfg_calendar         (cfg_calendar),
    .cfg_max_frame        (cfg_max_frame),
    .cfg_xgmii_gap        (cfg_xgmii_gap),
    .en_cfg               (en_cfg)
  );

  // --------------------------------------------------------------------------
  // Transmit path
  // --------------------------------------------------------------------------

  logic         gearbox_row_valid;
  logic [1:0]   gearbox_row_port;
  logic [26:0]  gearbox_row_marker;
  logic [255:0] gearbox_row_data;
  logic [3:0]   gearbox_discard;
  logic [3:0]   gearbox_cut;
  logic [3:0]   gearbox_port_idle;
  logic [31:0]  fifo_free_rows;

  logic [3:0]   marker_available;
  logic [3:0]   frame_final;
  logic [11:0]  frame_ready_events;
  logic         marker_read_valid;
  logic [1:0]   marker_read_port;
  logic         marker_row_valid;
  logic [1:0]   marker_row_port;
  logic [26:0]  marker_row;
  logic         data_read_valid;
  logic [1:0]   data_read_port;
  logic [255:0] data_row;
  logic [1:0]   release_port;
  logic [2:0]   release_rows;

  mac_tx_gearbox u_tx_gearbox (
    .clk_core             (clk_core),
    .clk_tx_back          (clk_tx_back),
    .fab_clk_tx           (fab_clk_tx),
    .fab_clk_tx_free      (fab_clk_tx_free),
    .fab_phase            (fab_phase),
    .core_reset_tx_east   (core_reset_tx_east),
    .fab_reset_tx         (fab_reset_tx),
    .fab_reset_core       (fab_reset_core),
    .fab_reset_ready      (fab_reset_ready),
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
    .cfg_port_enable      (cfg_port_enable),
    .cfg_region_size      (cfg_region_size),
    .cfg_seg_valid        (cfg_seg_valid),
    .cfg_seg_start        (cfg_seg_start),
    .cfg_seg_end          (cfg_seg_end),
    .cfg_seg_empty        (cfg_seg_empty),
    .cfg_seg_error        (cfg_seg_error),
    .cfg_seg_data         (cfg_seg_data),
    .tx_count_invalid_tag (tx_count_invalid_tag),
    .gearbox_row_valid    (gearbox_row_valid),
    .gearbox_row_port     (gearbox_row_port),
    .gearbox_row_marker   (gearbox_row_marker),
    .gearbox_row_data     (gearbox_row_data),
    .gearbox_discard      (gearbox_discard),
    .gearbox_cut          (gearbox_cut),
    .gearbox_port_idle    (gearbox_port_idle),
    .fifo_free_rows       (fifo_free_rows),
    .en_tx_back           (en_tx_back),
    .en_fab_tx            (en_fab_tx)
  );

  mac_tx_fifo u_tx_fifo (
    .clk_core           (clk_core),
    .clk_tx_pipe        (clk_tx_pipe),
    .core_reset_tx_east (core_reset_tx_east),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_region_base    (cfg_region_base),
    .cfg_region_size    (cfg_region_size),
    .gearbox_row_valid  (gearbox_row_valid),
    .gearbox_row_port   (gearbox_row_port),
    .gearbox_row_marker (gearbox_row_marker),
    .gearbox_row_data   (gearbox_row_data),
    .gearbox_discard    (gearbox_discard),
    .gearbox_cut        (gearbox_cut),
    .gearbox_port_idle  (gearbox_port_idle),
    .fifo_free_rows     (fifo_free_rows),
    .marker_available   (marker_available),
    .frame_final        (frame_final),
    .frame_ready_events (frame_ready_events),
    .marker_read_valid  (marker_read_valid),
    .marker_read_port   (marker_read_port),
    .marker_row_valid   (marker_row_valid),
    .marker_row_port    (marker_row_port),
    .marker_row         (marker_row),
    .data_read_valid    (data_read_valid),
    .data_read_port     (data_read_port),
    .data_row           (data_row),
    .release_port       (release_port),
    .release_rows       (release_rows),
    .tx_port_empty      (tx_port_empty),
    .tx_count_discard   (tx_count_discard)
  );

  mac_tx_pipeline #(
    .ALIGN_SEGMENTS (ALIGN_SEGMENTS)
  ) u_tx_pipeline (
    .clk_core           (clk_core),
    .clk_tx_pipe        (clk_tx_pipe),
    .clk_tx_mark        (clk_tx_mark),
    .core_reset_tx_west (core_reset_tx_west),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_xgmii_gap      (cfg_xgmii_gap),
    .cfg_calendar       (cfg_calendar),
    .marker_available   (marker_available),
    .frame_final        (frame_final),
    .frame_ready_events (frame_ready_events),
    .marker_read_valid  (marker_read_valid),
    .marker_read_port   (marker_read_port),
    .marker_row_valid   (marker_row_valid),
    .marker_row_port    (marker_row_port),
    .marker_row         (marker_row),
    .data_read_valid    (data_read_valid),
    .data_read_port     (data_read_port),
    .data_row           (data_row),
    .release_port       (release_port),
    .release_rows       (release_rows),
    .pcs_tx_ready       (pcs_tx_ready),
    .pcs_tx_data        (pcs_tx_data),
    .pcs_tx_ctrl        (pcs_tx_ctrl),
    .pcs_tx_port        (pcs_tx_port),
    .pcs_tx_valid       (pcs_tx_valid),
    .tx_count_frame     (tx_count_frame),
    .tx_count_error     (tx_count_error),
    .en_tx_pipe         (en_tx_pipe),
    .en_tx_mark         (en_tx_mark)
  );

  // --------------------------------------------------------------------------
  // Receive path
  // --------------------------------------------------------------------------

  logic         rx_row_valid;
  logic [1:0]   rx_row_port;
  logic [255:0] rx_row_data;
  logic [27:0]  rx_row_marker;
  logic [7:0]   rx_row_kind;
  logic         rx_row_fifth;
  logic [3:0]   rx_port_busy;
  logic [3:0]   rx_discard_start;

  logic         rx_read_stall;
  logic         rx_read_valid;
  logic [1:0]   rx_read_port;
  logic [255:0] rx_read_data;
  logic [27:0]  rx_read_marker;

  mac_rx_pipeline u_rx_pipeline (
    .clk_core           (clk_core),
    .clk_rx_pipe        (clk_rx_pipe),
    .core_reset_rx_west (core_reset_rx_west),
    .pcs_rx_data        (pcs_rx_data),
    .pcs_rx_ctrl        (pcs_rx_ctrl),
    .pcs_rx_port        (pcs_rx_port),
    .pcs_rx_valid       (pcs_rx_valid),
    .link_up            (link_up),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_max_frame      (cfg_max_frame),
    .en_rx_pipe         (en_rx_pipe),
    .row_valid          (rx_row_valid),
    .row_port           (rx_row_port),
    .row_data           (rx_row_data),
    .row_marker         (rx_row_marker),
    .row_kind           (rx_row_kind),
    .row_fifth          (rx_row_fifth),
    .port_busy          (rx_port_busy),
    .discard_start      (rx_discard_start)
  );

  mac_rx_fifo u_rx_fifo (
    .clk_core           (clk_core),
    .clk_rx_back        (clk_rx_back),
    .core_reset_rx_east (core_reset_rx_east),
    .cfg_port_enable    (cfg_port_enable),
    .cfg_region_base    (cfg_region_base),
    .cfg_region_size    (cfg_region_size),
    .row_valid          (rx_row_valid),
    .row_port           (rx_row_port),
    .row_data           (rx_row_data),
    .row_marker         (rx_row_marker),
    .row_kind           (rx_row_kind),
    .row_fifth          (rx_row_fifth),
    .pipe_port_busy     (rx_port_busy),
    .pipe_discard_start (rx_discard_start),
    .read_stall         (rx_read_stall),
    .read_valid         (rx_read_valid),
    .read_port          (rx_read_port),
    .read_data          (rx_read_data),
    .read_marker        (rx_read_marker),
    .en_rx_back         (en_rx_back),
    .rx_port_empty      (rx_port_empty),
    .rx_count_frame     (rx_count_frame),
    .rx_count_fcs       (rx_count_fcs),
    .rx_count_length    (rx_count_length),
    .rx_count_other     (rx_count_other),
    .rx_count_discard   (rx_count_discard)
  );

  mac_rx_gearbox u_rx_gearbox (
    .clk_core             (clk_core),
    .clk_rx_back          (clk_rx_back),
    .fab_clk_rx           (fab_clk_rx),
    .fab_clk_rx_free      (fab_clk_rx_free),
    .core_reset_rx_east   (core_reset_rx_east),
    .fab_reset_rx         (fab_reset_rx),
    .fab_reset_core       (fab_reset_core),
    .fab_phase            (fab_phase),
    .read_valid           (rx_read_valid),
    .read_port            (rx_read_port),
    .read_data            (rx_read_data),
    .read_marker          (rx_read_marker),
    .read_stall           (rx_read_stall),
    .cfg_rsp_valid        (cfg_rsp_valid),
    .cfg_rsp_data         (cfg_rsp_data),
    .cfg_rsp_error        (cfg_rsp_error),
    .cfg_rsp_ready        (cfg_rsp_ready),
    .en_fab_rx            (en_fab_rx),
    .fab_rx_valid         (fab_rx_valid),
    .fab_rx_data          (fab_rx_data),
    .fab_rx_segment_valid (fab_rx_segment_valid),
    .fab_rx_start         (fab_rx_start),
    .fab_rx_end           (fab_rx_end),
    .fab_rx_empty         (fab_rx_empty),
    .fab_rx_error         (fab_rx_error),
    .fab_rx_tag           (fab_rx_tag)
  );

endmodule
