// ----------------------------------------------------------------------------
// fdec_packet_pkg.sv
// Packet word marks and CRC-32 steps
// ----------------------------------------------------------------------------
package fdec_packet_pkg;

  // Word marks kept beside the buffer
  // Bit 1 is the error mark and any non-zero code ends a packet. A cut-off
  // word needs its own code because its pad count is 0, not the header's.
  localparam logic [1:0] MARK_NONE = 2'b00;
  localparam logic [1:0] MARK_END  = 2'b01;
  localparam logic [1:0] MARK_CUT  = 2'b10;
  localparam logic [1:0] MARK_CRC  = 2'b11;

  // Register access codes
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;

  // Packet limits
  localparam logic [15:0] MAX_LENGTH   = 16'd2028;
  localparam logic [6:0]  LAST_WORD    = 7'd120;
  localparam int          BUFFER_WORDS = 256;

  // CRC-32
  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  function automatic logic [31:0] crc32_step8(
    input logic [31:0] crc,
    input logic [7:0]  data
  );
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_step32(
    input logic [31:0] crc,
    input logic [31:0] data
  );
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 32'd0);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32_step96(
    input logic [31:0] crc,
    input logic [95:0] data
  );
    logic [31:0] value;
    value = crc32_step32(crc, data[31:0]);
    value = crc32_step32(value, data[63:32]);
    value = crc32_step32(value, data[95:64]);
    return value;
  endfunction

  function automatic logic [31:0] crc32_step128(
    input logic [31:0]  crc,
    input logic [127:0] data
  );
    return crc32_step32(crc32_step96(crc, data[95:0]), data[127:96]);
  endfunction

endpackage
