// ============================================================================
// mac_config.sv
// Configuration requests, registers, counters and answers
// ============================================================================

module mac_config (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         core_reset_cfg,
  input  logic [1:0]   cfg_seg_valid,
  input  logic [1:0]   cfg_seg_start,
  input  logic [1:0]   cfg_seg_end,
  input  logic [5:0]   cfg_seg_empty,
  input  logic [1:0]   cfg_seg_error,
  input  logic [127:0] cfg_seg_data,
  output logic         cfg_rsp_valid,
  output logic [127:0] cfg_rsp_data,
  output logic         cfg_rsp_error,
  input  logic         cfg_rsp_ready,
  input  logic [3:0]   link_up,
  input  logic [3:0]   tx_port_empty,
  input  logic [3:0]   rx_port_empty,
  input  logic [3:0]   tx_count_frame,
  input  logic [3:0]   tx_count_error,
  input  logic [11:0]  tx_count_discard,
  input  logic         tx_count_invalid_tag,
  input  logic [3:0]   rx_count_frame,
  input  logic [3:0]   rx_count_fcs,
  input  logic [3:0]   rx_count_length,
  input  logic [3:0]   rx_count_other,
  input  logic [3:0]   rx_count_discard,
  output logic [3:0]   cfg_port_enable,
  output logic [27:0]  cfg_region_base,
  output logic [31:0]  cfg_region_size,
  output logic [47:0]  cfg_calendar,
  output logic [13:0]  cfg_max_frame,
  output logic [3:0]   cfg_xgmii_gap,
  output logic         en_cfg
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [7:0]  MAGIC             = 8'hC5;
  localparam logic [7:0]  VERSION           = 8'h01;
  localparam logic [7:0]  OPCODE_READ       = 8'h01;
  localparam logic [7:0]  OPCODE_WRITE      = 8'h02;
  localparam logic [31:0] ID_VALUE          = 32'h4E4D4143;

  localparam logic [3:0]  STATUS_OK         = 4'h0;
  localparam logic [3:0]  STATUS_LENGTH     = 4'h1;
  localparam logic [3:0]  STATUS_CRC        = 4'h2;
  localparam logic [3:0]  STATUS_MAGIC      = 4'h3;
  localparam logic [3:0]  STATUS_OPCODE     = 4'h4;
  localparam logic [3:0]  STATUS_ADDRESS    = 4'h5;
  localparam logic [3:0]  STATUS_READ_ONLY  = 4'h6;
  localparam logic [3:0]  STATUS_RANGE      = 4'h7;
  localparam logic [3:0]  STATUS_BUSY       = 4'h8;

  localparam logic [2:0]  OUTSTANDING_LIMIT = 3'd4;

  // Register words, byte address divided by four
  localparam logic [6:0]  WORD_ID           = 7'd0;
  localparam logic [6:0]  WORD_PORT_ENABLE  = 7'd1;
  localparam logic [6:0]  WORD_MAX_FRAME    = 7'd2;
  localparam logic [6:0]  WORD_LINK_STATUS  = 7'd3;
  localparam logic [6:0]  WORD_INVALID_TAG  = 7'd32;
  localparam logic [6:0]  WORD_CFG_DROPPED  = 7'd33;

  // CRC-32 of twelve bytes in linear form. Each result bit is the parity of a
  // fixed set of header bits, so synthesis builds balanced XOR trees instead
  // of the 96-step chain of the serial definition.
  function automatic logic [31:0][95:0] crc_header_masks();
    logic [31:0][95:0] masks;
    logic [95:0]       unit;
    logic [31:0]       value;
    for (int bit_index = 0; bit_index < 96; bit_index++) begin
      unit  = 96'd1 << bit_index;
      value = 32'd0;
      for (int byte_index = 0; byte_index < 12; byte_index++) begin
        value = mac_pkg::crc32_byte(value, unit[8*byte_index +: 8]);
      end
      for (int result_bit = 0; result_bit < 32; result_bit++) begin
        masks[result_bit][bit_index] = value[result_bit];
      end
    end
    return masks;
  endfunction

  // Result for an all-zero header, with the initial value and final complement
  function automatic logic [31:0] crc_header_offset();
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int byte_index = 0; byte_index < 12; byte_index++) begin
      value = mac_pkg::crc32_byte(value, 8'h00);
    end
    return ~value;
  endfunction

  localparam logic [31:0][95:0] CRC_MASK   = crc_header_masks();
  localparam logic [31:0]       CRC_OFFSET = crc_header_offset();

  // Ethernet CRC-32 of the first twelve bytes, complemented
  function automatic logic [31:0] crc32_header(input logic [95:0] header);
    logic [31:0] value;
    for (int result_bit = 0; result_bit < 32; result_bit++) begin
      value[result_bit] = (^(header & CRC_MASK[result_bit])) ^ CRC_OFFSET[result_bit];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // State on clk_core
  // --------------------------------------------------------------------------

  // Everything that en_cfg is computed from is clocked ungated
  logic [1:0]  segment_valid;
  logic [1:0]  p1_valid;
  logic [1:0]  p2_valid;
  logic [2:0]  queue_count;
  logic        evaluate_valid;
  logic        execute_valid;
  logic [1:0]  dropped_pending;
  logic [31:0] port_event;
  logic [2:0]  discard_event [4];
  logic        invalid_tag_event;

  // --------------------------------------------------------------------------
  // State on clk_cfg
  // --------------------------------------------------------------------------

  // Captured segments
  logic [1:0]       segment_start;
  logic [1:0]       segment_end;
  logic [5:0]       segment_empty;
  logic [1:0]       segment_error;
  logic [127:0]     segment_data;

  // Request being assembled
  logic             assembly_open;
  logic [1:0]       assembly_count;
  logic             assembly_bad;
  logic [63:0]      assembly_first;

  // Assembled requests, oldest in slot 0. Bytes 2 to 5 of each are kept as
  // its echo, and the whole request only for the one that can pass LENGTH.
  logic [1:0]       p1_length_bad;
  logic [1:0][31:0] p1_echo;
  logic [127:0]     p1_data;

  // Header checks
  logic [1:0]       p2_length_bad;
  logic [1:0][31:0] p2_echo;
  logic [31:0]      p2_crc_computed;
  logic [31:0]      p2_crc_received;
  logic             p2_magic_bad;
  logic             p2_opcode_bad;
  logic             p2_address_bad;
  logic             p2_read_only;
  logic             p2_range_bad;
  logic [31:0]      p2_write_data;

  // Request queue
  logic [3:0][3:0]  queue_status;
  logic [3:0][31:0] queue_echo;
  logic [3:0][31:0] queue_write_data;
  logic [1:0]       queue_read_pointer;
  logic [1:0]       queue_write_pointer;

  // Request at the head of the queue
  logic [3:0]       evaluate_status;
  logic [31:0]      evaluate_read_data;

  // Executed request
  logic [31:0]      answer_echo;
  logic [3:0]       answer_status;
  logic [31:0]      answer_data;

  // Registers
  logic [3:0]       port_enable;
  logic [13:0]      max_frame;
  logic [3:0][6:0]  region_base;
  logic [3:0][7:0]  region_size;
  logic [3:0]       xgmii_gap;
  logic [15:0][2:0] calendar;

  // Counters
  logic [31:0][31:0] port_counter;
  logic [31:0]       invalid_tag_count;
  logic [31:0]       dropped_count;

  // --------------------------------------------------------------------------
  // Gate enable
  // --------------------------------------------------------------------------

  // The strobe term opens the gate for the edge that captures the segments
  assign en_cfg = (|cfg_seg_valid)
               || (|segment_valid)
               || (|p1_valid)
               || (|p2_valid)
               || (queue_count != 3'd0)
               || execute_valid
               || cfg_rsp_valid
               || (dropped_pending != 2'd0)
               || (|port_event)
               || invalid_tag_event;

  // --------------------------------------------------------------------------
  // Segment capture
  // --------------------------------------------------------------------------

  logic [1:0]   segment_start_next;
  logic [1:0]   segment_end_next;
  logic [5:0]   segment_empty_next;
  logic [1:0]   segment_error_next;
  logic [127:0] segment_data_next;

  // The staging registers up to the queue load on every edge of clk_cfg
  // without an enable. Each is read only while its valid bit is set, and the
  // edge that sets that bit always finds the gate open.
  assign segment_start_next = cfg_seg_start;
  assign segment_end_next   = cfg_seg_end;
  assign segment_empty_next = cfg_seg_empty;
  assign segment_error_next = cfg_seg_error;
  assign segment_data_next  = cfg_seg_data;

  // --------------------------------------------------------------------------
  // Request assembly
  // --------------------------------------------------------------------------

  // Each segment can first truncate the open request and then complete a
  // request of its own, so a transfer ends up to three requests. Two are
  // kept and a third is dropped.
  logic             assembly_open_next;
  logic [1:0]       assembly_count_next;
  logic             assembly_bad_next;
  logic [63:0]      assembly_first_next;
  logic [1:0]       record_valid;
  logic [1:0]       record_length_bad;
  logic [1:0][31:0] record_echo;
  logic [127:0]     record_data;
  logic             record_extra;
  logic             complete;
  logic             complete_length_bad;
  logic [127:0]     complete_data;
  logic [63:0]      second_segment;

  always_comb begin
    assembly_open_next  = assembly_open;
    assembly_count_next = assembly_count;
    assembly_bad_next   = assembly_bad;
    assembly_first_next = assembly_first;
    record_valid        = 2'b00;
    record_length_bad   = 2'b00;
    record_echo         = '0;
    record_data         = '0;
    record_extra        = 1'b0;
    second_segment      = '0;

    for (int index = 0; index < 2; index++) begin
      for (int step = 0; step < 2; step++) begin
        complete            = 1'b0;
        complete_length_bad = 1'b1;
        complete_data       = {64'd0, assembly_first_next};

        if (segment_valid[index]) begin

          // Truncation by a new start
          if (step == 0) begin
            if (segment_start[index] && assembly_open_next) begin
              complete = 1'b1;
            end

          // First segment of a request
          end else if (segment_start[index]) begin
            assembly_open_next  = 1'b1;
            assembly_count_next = 2'd1;
            assembly_bad_next   = segment_error[index];
            assembly_first_next = segment_data[64*index +: 64];
            complete_data       = {64'd0, assembly_first_next};
            if (segment_end[index]) begin
              complete           = 1'b1;
              assembly_open_next = 1'b0;
            end

          // Further segments
          end else if (assembly_open_next) begin
            if (assembly_count_next == 2'd1) begin
              second_segment = segment_data[64*index +: 64];
            end
            if (assembly_count_next != 2'd3) begin
              assembly_count_next = assembly_count_next + 2'd1;
            end
            assembly_bad_next = assembly_bad_next || segment_error[index];
            if (segment_end[index]) begin
              complete            = 1'b1;
              complete_length_bad = assembly_bad_next
                                 || (segment_empty[3*index +: 3] != 3'd0)
                                 || (assembly_count_next != 2'd2);
              complete_data       = {second_segment, assembly_first_next};
              assembly_open_next  = 1'b0;
            end
          end
        end

        // Record in order of completion
        if (complete) begin
          if (record_valid[1]) begin
            record_extra = 1'b1;
          end else if (record_valid[0]) begin
            record_valid[1]      = 1'b1;
            record_length_bad[1] = complete_length_bad;
            record_echo[1]       = complete_data[47:16];
          end else begin
            record_valid[0]      = 1'b1;
            record_length_bad[0] = complete_length_bad;
            record_echo[0]       = complete_data[47:16];
          end
          if (!complete_length_bad) begin
            record_data = complete_data;
          end
        end
      end
    end

    if (core_reset_cfg) begin
      assembly_open_next  = 1'b0;
      assembly_count_next = 2'd0;
      assembly_bad_next   = 1'b0;
    end
  end

  // Outstanding limit, counting every request from acceptance to its answer
  logic [2:0] outstanding;
  logic [1:0] record_accept;
  logic [1:0] dropped_increment;

  assign outstanding = {2'd0, p1_valid[0]}
                     + {2'd0, p1_valid[1]}
                     + {2'd0, p2_valid[0]}
                     + {2'd0, p2_valid[1]}
                     + queue_count
                     + {2'd0, execute_valid}
                     + {2'd0, cfg_rsp_valid};

  assign record_accept[0] = record_valid[0] && (outstanding < OUTSTANDING_LIMIT);
  assign record_accept[1] = record_valid[1] && record_accept[0] && (outstanding < OUTSTANDING_LIMIT - 3'd1);

  assign dropped_increment = {1'b0, record_valid[0] && !record_accept[0]}
                           + {1'b0, record_valid[1] && !record_accept[1]}
                           + {1'b0, record_extra};

  // --------------------------------------------------------------------------
  // Stage 1, assembled requests
  // --------------------------------------------------------------------------

  logic [1:0]       p1_length_bad_next;
  logic [1:0][31:0] p1_echo_next;
  logic [127:0]     p1_data_next;

  assign p1_length_bad_next = record_length_bad;
  assign p1_echo_next       = record_echo;
  assign p1_data_next       = record_data;

  // --------------------------------------------------------------------------
  // Stage 2, header checks
  // --------------------------------------------------------------------------

  logic [7:0]  request_magic;
  logic [7:0]  request_version;
  logic [7:0]  request_opcode;
  logic [15:0] request_address;
  logic [15:0] request_reserved;
  logic [31:0] request_data;
  logic        request_write;
  logic [6:0]  request_word;
  logic        request_known;
  logic        request_read_only;
  logic        request_range_bad;
  logic [7:0]  request_size;
  logic [8:0]  request_region_end;

  assign request_magic    = p1_data[7:0];
  assign request_version  = p1_data[15:8];
  assign request_opcode   = p1_data[23:16];
  assign request_address  = p1_data[47:32];
  assign request_reserved = p1_data[63:48];
  assign request_data     = p1_data[95:64];
  assign request_write    = (request_opcode == OPCODE_WRITE);
  assign request_word     = request_address[8:2];

  // Register decode
  always_comb begin
    request_known = 1'b0;
    if (request_word <= 7'd7) begin
      request_known = 1'b1;
    end
    if (request_word >= 7'd16 && request_word <= WORD_CFG_DROPPED) begin
      request_known = 1'b1;
    end
    if (request_word >= 7'd64 && request_word <= 7'd95) begin
      request_known = 1'b1;
    end
    if (request_address[15:9] != 7'd0 || request_address[1:0] != 2'd0) begin
      request_known = 1'b0;
    end
  end

  assign request_read_only = (request_word == WORD_ID)
                          || (request_word == WORD_LINK_STATUS)
                          || (request_word == WORD_INVALID_TAG)
                          || (request_word == WORD_CFG_DROPPED)
                          || request_word[6];

  // Bounds that do not depend on register contents
  assign request_size       = request_data[15:8];
  assign request_region_end = {2'd0, request_data[6:0]} + {1'b0, request_size};

  always_comb begin
    request_range_bad = 1'b0;
    if (request_word == WORD_PORT_ENABLE) begin
      request_range_bad = (request_data[31:4] != 28'd0);
    end
    if (request_word == WORD_MAX_FRAME) begin
      request_range_bad = (request_data < 32'd64) || (request_data > 32'd9600);
    end
    if (request_word[6:2] == 5'd1) begin
      request_range_bad = (request_data[31:17] != 15'd0)
                       || request_data[7]
                       || (request_size > 8'd128)
                       || (request_region_end > 9'd128);
    end
    if (request_word[6:4] == 3'd1) begin
      request_range_bad = (request_data[31:3] != 29'd0);
    end
  end

  logic [1:0]       p2_length_bad_next;
  logic [1:0][31:0] p2_echo_next;
  logic [31:0]      p2_crc_computed_next;
  logic [31:0]      p2_crc_received_next;
  logic             p2_magic_bad_next;
  logic             p2_opcode_bad_next;
  logic             p2_address_bad_next;
  logic             p2_read_only_next;
  logic             p2_range_bad_next;
  logic [31:0]      p2_write_data_next;

  assign p2_length_bad_next   = p1_length_bad;
  assign p2_echo_next         = p1_echo;
  assign p2_crc_computed_next = crc32_header(p1_data[95:0]);
  assign p2_crc_received_next = p1_data[127:96];
  assign p2_magic_bad_next    = (request_magic != MAGIC) || (request_version != VERSION);
  assign p2_opcode_bad_next   = (request_opcode != OPCODE_READ) && !request_write;
  assign p2_address_bad_next  = !request_known || (request_reserved != 16'd0);
  assign p2_read_only_next    = request_write && request_read_only;
  assign p2_range_bad_next    = request_write && request_range_bad;
  assign p2_write_data_next   = request_data;

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  // Checks that need no register contents are settled before the queue
  logic [3:0] static_status;

  always_comb begin
    static_status = STATUS_OK;
    if (p2_range_bad) begin
      static_status = STATUS_RANGE;
    end
    if (p2_read_only) begin
      static_status = STATUS_READ_ONLY;
    end
    if (p2_address_bad) begin
      static_status = STATUS_ADDRESS;
    end
    if (p2_opcode_bad) begin
      static_status = STATUS_OPCODE;
    end
    if (p2_magic_bad) begin
      static_status = STATUS_MAGIC;
    end
    if (p2_crc_computed != p2_crc_received) begin
      static_status = STATUS_CRC;
    end
  end

  // The outstanding limit keeps the queue from overflowing
  logic             queue_pop;
  logic [1:0]       queue_second_pointer;
  logic [3:0][3:0]  queue_status_next;
  logic [3:0][31:0] queue_echo_next;
  logic [3:0][31:0] queue_write_data_next;
  logic [1:0]       queue_read_pointer_next;
  logic [1:0]       queue_write_pointer_next;
  logic [2:0]       queue_count_next;

  assign queue_pop            = evaluate_valid;
  assign queue_second_pointer = queue_write_pointer + 2'd1;

  always_comb begin
    queue_status_next        = queue_status;
    queue_echo_next          = queue_echo;
    queue_write_data_next    = queue_write_data;
    queue_read_pointer_next  = queue_read_pointer;
    queue_write_pointer_next = queue_write_pointer;
    if (p2_valid[0]) begin
      queue_status_next[queue_write_pointer]     = p2_length_bad[0] ? STATUS_LENGTH : static_status;
      queue_echo_next[queue_write_pointer]       = p2_echo[0];
      queue_write_data_next[queue_write_pointer] = p2_write_data;
      queue_write_pointer_next                   = queue_write_pointer + 2'd1;
    end
    if (p2_valid[1]) begin
      queue_status_next[queue_second_pointer]     = p2_length_bad[1] ? STATUS_LENGTH : static_status;
      queue_echo_next[queue_second_pointer]       = p2_echo[1];
      queue_write_data_next[queue_second_pointer] = p2_write_data;
      queue_write_pointer_next                    = queue_write_pointer + 2'd2;
    end
    if (queue_pop) begin
      queue_read_pointer_next = queue_read_pointer + 2'd1;
    end
    if (core_reset_cfg) begin
      queue_read_pointer_next  = 2'd0;
      queue_write_pointer_next = 2'd0;
    end
  end

  assign queue_count_next = queue_count
                          + {2'd0, p2_valid[0]}
                          + {2'd0, p2_valid[1]}
                          - {2'd0, queue_pop};

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  // One request runs at a time, so each sees the writes of the one before.
  // The head is checked and read in one cycle and committed in the next.
  logic evaluate_start;

  assign evaluate_start = (queue_count != 3'd0) && !evaluate_valid && !execute_valid && !cfg_rsp_valid;

  logic [3:0]  head_status;
  logic [31:0] head_echo;
  logic [31:0] head_data;
  logic [6:0]  head_word;
  logic        head_write;
  logic [1:0]  head_port;

  assign head_status  = queue_status[queue_read_pointer];
  assign head_echo    = queue_echo[queue_read_pointer];
  assign head_data    = queue_write_data[queue_read_pointer];
  assign head_word    = head_echo[24:18];
  assign head_write   = (head_echo[7:0] == OPCODE_WRITE);
  assign head_port    = head_word[1:0];

  // Enabling a port whose region is empty or overlaps another enabled region
  logic [3:0] new_enable;
  logic       enable_conflict;

  assign new_enable = head_data[3:0];

  always_comb begin
    enable_conflict = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (new_enable[port] && region_size[port] == 8'd0) begin
        enable_conflict = 1'b1;
      end
      for (int other = port + 1; other < 4; other++) begin
        if (new_enable[port] && new_enable[other]
            && ({2'd0, region_base[port]} < {2'd0, region_base[other]} + {1'b0, region_size[other]})
            && ({2'd0, region_base[other]} < {2'd0, region_base[port]} + {1'b0, region_size[port]})) begin
          enable_conflict = 1'b1;
        end
      end
    end
  end

  // Region writes wait for a disabled and drained port
  logic region_busy;

  assign region_busy = port_enable[head_port] || !tx_port_empty[head_port] || !rx_port_empty[head_port];

  logic [3:0] final_status;

  always_comb begin
    final_status = head_status;
    if (head_status == STATUS_OK && head_write) begin
      if (head_word == WORD_PORT_ENABLE && enable_conflict) begin
        final_status = STATUS_RANGE;
      end
      if (head_word[6:2] == 5'd1 && region_busy) begin
        final_status = STATUS_BUSY;
      end
    end
  end

  // Register read
  logic [31:0] read_data;

  always_comb begin
    case (head_word)
      WORD_ID:          read_data = ID_VALUE;
      WORD_PORT_ENABLE: read_data = {28'd0, port_enable};
      WORD_MAX_FRAME:   read_data = {18'd0, max_frame};
      WORD_LINK_STATUS: read_data = {28'd0, link_up};
      WORD_INVALID_TAG: read_data = invalid_tag_count;
      WORD_CFG_DROPPED: read_data = dropped_count;
      default:          read_data = 32'd0;
    endcase
    if (head_word[6:2] == 5'd1) begin
      read_data = {15'd0, xgmii_gap[head_port], region_size[head_port], 1'b0, region_base[head_port]};
    end
    if (head_word[6:4] == 3'd1) begin
      read_data = {29'd0, calendar[head_word[3:0]]};
    end
    if (head_word[6:5] == 2'b10) begin
      read_data = port_counter[head_word[4:0]];
    end
  end

  logic [3:0]  evaluate_status_next;
  logic [31:0] evaluate_read_data_next;

  // Evaluation and answer fields load on every edge like the staging
  // registers, and are read only in the cycle after evaluate_start or
  // queue_pop
  assign evaluate_status_next    = final_status;
  assign evaluate_read_data_next = read_data;

  logic register_write;

  assign register_write = queue_pop && head_write && (evaluate_status == STATUS_OK);

  // Register update
  logic [3:0]       port_enable_next;
  logic [13:0]      max_frame_next;
  logic [3:0][6:0]  region_base_next;
  logic [3:0][7:0]  region_size_next;
  logic [3:0]       xgmii_gap_next;
  logic [15:0][2:0] calendar_next;

  always_comb begin
    port_enable_next = port_enable;
    max_frame_next   = max_frame;
    region_base_next = region_base;
    region_size_next = region_size;
    xgmii_gap_next   = xgmii_gap;
    calendar_next    = calendar;
    if (register_write) begin
      if (head_word == WORD_PORT_ENABLE) begin
        port_enable_next = head_data[3:0];
      end
      if (head_word == WORD_MAX_FRAME) begin
        max_frame_next = head_data[13:0];
      end
      if (head_word[6:2] == 5'd1) begin
        region_base_next[head_port] = head_data[6:0];
        region_size_next[head_port] = head_data[15:8];
        xgmii_gap_next[head_port]   = head_data[16];
      end
      if (head_word[6:4] == 3'd1) begin
        calendar_next[head_word[3:0]] = head_data[2:0];
      end
    end
    if (core_reset_cfg) begin
      port_enable_next = 4'b0001;
      max_frame_next   = 14'd1518;
      region_base_next = '0;
      region_size_next = {8'd0, 8'd0, 8'd0, 8'd128};
      xgmii_gap_next   = '0;
      calendar_next    = {16{3'b100}};
    end
  end

  // Answer fields
  logic [31:0] answer_echo_next;
  logic [3:0]  answer_status_next;
  logic [31:0] answer_data_next;

  always_comb begin
    answer_echo_next   = head_echo | 32'h00000080;
    answer_status_next = evaluate_status;
    answer_data_next   = 32'd0;
    if (evaluate_status == STATUS_OK) begin
      answer_data_next = head_write ? head_data : evaluate_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  logic [95:0]  answer_header;
  logic [127:0] cfg_rsp_data_next;
  logic         cfg_rsp_error_next;

  assign answer_header = {answer_data, 8'h00, 4'h0, answer_status, answer_echo, VERSION, MAGIC};

  always_comb begin
    cfg_rsp_data_next  = cfg_rsp_data;
    cfg_rsp_error_next = cfg_rsp_error;
    if (execute_valid) begin
      cfg_rsp_data_next  = {crc32_header(answer_header), answer_header};
      cfg_rsp_error_next = (answer_status != STATUS_OK);
    end
    if (core_reset_cfg) begin
      cfg_rsp_error_next = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Event index is port * 8 + counter number
  logic [31:0] port_event_next;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_event_next[8*port + 0] = tx_count_frame[port];
      port_event_next[8*port + 1] = tx_count_error[port];
      port_event_next[8*port + 2] = |tx_count_discard[3*port +: 3];
      port_event_next[8*port + 3] = rx_count_frame[port];
      port_event_next[8*port + 4] = rx_count_fcs[port];
      port_event_next[8*port + 5] = rx_count_length[port];
      port_event_next[8*port + 6] = rx_count_other[port];
      port_event_next[8*port + 7] = rx_count_discard[port];
    end
  end

  logic [31:0][31:0] port_counter_next;
  logic [31:0]       invalid_tag_count_next;
  logic [31:0]       dropped_count_next;

  // tx_discards can count several frames of one dropped row in a cycle
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      port_counter_next[index] = port_counter[index] + {31'd0, port_event[index]};
    end
    for (int port = 0; port < 4; port++) begin
      port_counter_next[8*port + 2] = port_counter[8*port + 2] + {29'd0, discard_event[port]};
    end
    invalid_tag_count_next = invalid_tag_count + {31'd0, invalid_tag_event};
    dropped_count_next     = dropped_count + {30'd0, dropped_pending};
    if (core_reset_cfg) begin
      port_counter_next      = '0;
      invalid_tag_count_next = 32'd0;
      dropped_count_next     = 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Registers on clk_core
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (core_reset_cfg) begin
      segment_valid     <= 2'b00;
      p1_valid          <= 2'b00;
      p2_valid          <= 2'b00;
      queue_count       <= 3'd0;
      evaluate_valid    <= 1'b0;
      execute_valid     <= 1'b0;
      dropped_pending   <= 2'd0;
      cfg_rsp_valid     <= 1'b0;
      port_event        <= 32'd0;
      discard_event     <= '{default: 3'd0};
      invalid_tag_event <= 1'b0;
    end else begin
      segment_valid     <= cfg_seg_valid;
      p1_valid          <= record_accept;
      p2_valid          <= p1_valid;
      queue_count       <= queue_count_next;
      evaluate_valid    <= evaluate_start;
      execute_valid     <= queue_pop;
      dropped_pending   <= dropped_increment;
      cfg_rsp_valid     <= execute_valid || (cfg_rsp_valid && !cfg_rsp_ready);
      port_event        <= port_event_next;
      for (int port = 0; port < 4; port++) discard_event[port] <= tx_count_discard[3*port +: 3];
      invalid_tag_event <= tx_count_invalid_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Registers on clk_cfg
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_cfg) begin
    segment_start       <= segment_start_next;
    segment_end         <= segment_end_next;
    segment_empty       <= segment_empty_next;
    segment_error       <= segment_error_next;
    segment_data        <= segment_data_next;
    assembly_open       <= assembly_open_next;
    assembly_count      <= assembly_count_next;
    assembly_bad        <= assembly_bad_next;
    assembly_first      <= assembly_first_next;
    p1_length_bad       <= p1_length_bad_next;
    p1_echo             <= p1_echo_next;
    p1_data             <= p1_data_next;
    p2_length_bad       <= p2_length_bad_next;
    p2_echo             <= p2_echo_next;
    p2_crc_computed     <= p2_crc_computed_next;
    p2_crc_received     <= p2_crc_received_next;
    p2_magic_bad        <= p2_magic_bad_next;
    p2_opcode_bad       <= p2_opcode_bad_next;
    p2_address_bad      <= p2_address_bad_next;
    p2_read_only        <= p2_read_only_next;
    p2_range_bad        <= p2_range_bad_next;
    p2_write_data       <= p2_write_data_next;
    queue_status        <= queue_status_next;
    queue_echo          <= queue_echo_next;
    queue_write_data    <= queue_write_data_next;
    queue_read_pointer  <= queue_read_pointer_next;
    queue_write_pointer <= queue_write_pointer_next;
    evaluate_status     <= evaluate_status_next;
    evaluate_read_data  <= evaluate_read_data_next;
    answer_echo         <= answer_echo_next;
    answer_status       <= answer_status_next;
    answer_data         <= answer_data_next;
    cfg_rsp_data        <= cfg_rsp_data_next;
    cfg_rsp_error       <= cfg_rsp_error_next;
    port_enable         <= port_enable_next;
    max_frame           <= max_frame_next;
    region_base         <= region_base_next;
    region_size         <= region_size_next;
    xgmii_gap           <= xgmii_gap_next;
    calendar            <= calendar_next;
    port_counter        <= port_counter_next;
    invalid_tag_count   <= invalid_tag_count_next;
    dropped_count       <= dropped_count_next;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign cfg_port_enable = port_enable;
  assign cfg_region_base = region_base;
  assign cfg_region_size = region_size;
  assign cfg_calendar    = calendar;
  assign cfg_max_frame   = max_frame;
  assign cfg_xgmii_gap   = xgmii_gap;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Every clk_cfg register past the staging registers that is about to
  // change finds its gate open
  logic [1686:0] gated_state;
  logic [1686:0] gated_state_next;

  assign gated_state = {assembly_open, assembly_count, assembly_bad, assembly_first,
                        queue_status, queue_echo, queue_write_data,
                        queue_read_pointer, queue_write_pointer,
                        cfg_rsp_data, cfg_rsp_error,
                        port_enable, max_frame, region_base, region_size, calendar,
                        port_counter, invalid_tag_count, dropped_count};

  assign gated_state_next = {assembly_open_next, assembly_count_next, assembly_bad_next,
                             assembly_first_next,
                             queue_status_next, queue_echo_next, queue_write_data_next,
                             queue_read_pointer_next, queue_write_pointer_next,
                             cfg_rsp_data_next, cfg_rsp_error_next,
                             port_enable_next, max_frame_next, region_base_next,
                             region_size_next, calendar_next,
                             port_counter_next, invalid_tag_count_next, dropped_count_next};

  always_ff @(posedge clk_core) begin
    if (!core_reset_cfg && gated_state_next != gated_state) begin
      gate_open_for_writes : assert (en_cfg) else $error("clk_cfg register changes with en_cfg low");
    end
    if (!core_reset_cfg && xgmii_gap_next != xgmii_gap) begin
      gate_open_for_gap_rule : assert (en_cfg) else $error("XGMII_GAP changes with en_cfg low");
    end
  end

endmodule
