// ============================================================================
// mac_pkg.sv
// Shared constants and CRC-32 helpers
// ============================================================================

package mac_pkg;

  // Port and datapath sizes
  localparam int PORTS          = 4;
  localparam int SEGMENT_BITS   = 64;
  localparam int ROW_SEGMENTS   = 4;
  localparam int FAB_SEGMENTS   = 8;
  localparam int FIFO_ROWS      = 128;
  localparam int CALENDAR_SLOTS = 16;
  localparam int CONFIG_TAG     = 7;

  // Control characters
  localparam logic [7:0] CHAR_IDLE      = 8'h07;
  localparam logic [7:0] CHAR_START     = 8'hFB;
  localparam logic [7:0] CHAR_TERMINATE = 8'hFD;
  localparam logic [7:0] CHAR_ERROR     = 8'hFE;
  localparam logic [7:0] PREAMBLE       = 8'h55;
  localparam logic [7:0] SFD            = 8'hD5;

  // CRC-32 of IEEE 802.3, reflected form
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE        = 32'hDEBB20E3;

  // Advance the register over one byte. The loop unrolls into an XOR tree.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ CRC_POLY_REFLECTED) : (value >> 1);
    end
    return value;
  endfunction

  // Advance the register over the first byte_count bytes of a segment
  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [63:0] data,
                                              input int byte_count);
    logic [31:0] value;
    value = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (byte_index < byte_count) begin
        value = crc32_byte(value, data[8*byte_index +: 8]);
      end
    end
    return value;
  endfunction

endpackage
