// ----------------------------------------------------------------------------
// fdec_packet.sv
// Packet parser, CRC check and admission
// ----------------------------------------------------------------------------
module fdec_packet
  import fdec_pkg::*;
  import fdec_packet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Frame words
  input  logic         frm_valid,
  input  logic         frm_first,
  input  logic [127:0] frm_data,
  input  logic         frm_locked,
  input  logic         frm_cut,

  // Buffer write and space
  input  logic [8:0]   free_words,
  output logic         wr_en,
  output logic [127:0] wr_data,
  output logic [1:0]   wr_mark,
  output logic         reserve_en,
  output logic [7:0]   reserve_words,
  output logic         release_en,
  output logic [7:0]   release_words,

  // Register access
  output logic         reg_access,
  output logic         reg_write,
  output logic [7:0]   reg_address,
  output logic [15:0]  reg_tag,
  output logic [31:0]  reg_data,

  // Counter events
  output logic         evt_packet,
  output logic         evt_crc_error,
  output logic         evt_drop,
  output logic         evt_reg_error,
  output logic         evt_align_error
);

  typedef enum logic [1:0] {
    MODE_HUNT,
    MODE_SEEK,
    MODE_HEADER,
    MODE_BODY
  } mode_t;

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_DROP,
    KIND_IDLE,
    KIND_REGISTER
  } kind_t;

  // Input stage
  logic         in_valid;
  logic         in_first;
  logic         in_locked;
  logic         in_cut;
  logic [127:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_first  <= 1'b0;
      in_locked <= 1'b0;
      in_cut    <= 1'b0;
      in_data   <= '0;
    end else begin
      in_valid  <= frm_valid;
      in_first  <= frm_first;
      in_locked <= frm_locked;
      in_cut    <= frm_cut;
      if (frm_valid) begin
        in_data <= frm_data;
      end
    end
  end

  // Position in the frame
  logic [6:0] last_index;
  logic [6:0] word_index;

  assign word_index = in_first ? 7'd0 : last_index + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= 7'd0;
    end else if (in_valid && (in_first || last_index <= LAST_WORD)) begin
      last_index <= word_index;
    end
  end

  // Parser state
  mode_t       mode;
  kind_t       kind;
  logic [7:0]  remaining;
  logic [6:0]  seek_index;
  logic [31:0] crc;
  logic        length_ok;

  // Word classes
  logic stream_cut;
  logic frame_start;
  logic payload;
  logic header_here;
  logic body_here;

  assign stream_cut  = in_cut || !in_locked;
  assign frame_start = in_valid && !stream_cut && in_first;
  assign payload     = in_valid && !stream_cut && !in_first && word_index <= LAST_WORD;
  assign header_here = payload && (mode == MODE_HEADER || (mode == MODE_SEEK && word_index == seek_index));
  assign body_here   = payload && mode == MODE_BODY;

  // Frame header check
  logic [6:0] offset;
  logic [6:0] expected;
  logic       tracking;
  logic       mismatch;

  assign offset   = in_data[70:64];
  assign tracking = mode == MODE_HEADER || mode == MODE_BODY;
  assign mismatch = frame_start && tracking && offset != expected;

  always_comb begin
    if (mode == MODE_HEADER) begin
      expected = 7'd1;
    end else if (remaining < 8'(LAST_WORD)) begin
      expected = remaining[6:0] + 7'd1;
    end else begin
      expected = 7'd0;
    end
  end

  // Header fields
  logic [2:0]  header_type;
  logic [7:0]  header_destination;
  logic [15:0] header_length;
  logic [15:0] length_rounded;
  logic [7:0]  packet_words;
  logic        length_error;
  logic        is_idle;
  logic        is_register;
  logic        has_space;

  assign header_type        = in_data[2:0];
  assign header_destination = in_data[15:8];
  assign header_length      = in_data[31:16];
  assign length_rounded     = header_length + 16'd19;
  assign packet_words       = 8'd1 + length_rounded[11:4];
  assign length_error       = header_length > MAX_LENGTH;
  assign is_idle            = header_type == TYPE_IDLE;
  assign is_register        = header_type == TYPE_CONTROL && header_destination == DEC_ADDRESS;
  assign has_space          = free_words >= {1'b0, packet_words};

  // Running CRC
  logic [31:0] crc_low;
  logic [31:0] crc_next;
  logic        crc_good;
  logic        last_word;

  assign crc_low   = crc32_step96(crc, in_data[95:0]);
  assign crc_next  = crc32_step32(crc_low, in_data[127:96]);
  assign crc_good  = ~crc_low == in_data[127:96];
  assign last_word = remaining == 8'd1;

  // Outcomes of this word
  logic open_data;
  logic admit;
  logic cut_write;
  logic body_write;
  logic register_end;
  logic access_ok;

  assign open_data    = mode == MODE_BODY && kind == KIND_DATA;
  assign admit        = header_here && !length_error && !is_idle && !is_register && has_space;
  assign cut_write    = open_data && (stream_cut || mismatch);
  assign body_write   = body_here && kind == KIND_DATA;
  assign register_end = body_here && kind == KIND_REGISTER && last_word;
  assign access_ok    = length_ok && (in_data[7:0] == OP_WRITE || in_data[7:0] == OP_READ);

  // Buffer write
  // A cut releases the rest of the reservation except the closing word.
  always_comb begin
    wr_en         = admit || body_write || cut_write;
    wr_data       = cut_write ? '0 : in_data;
    wr_mark       = MARK_NONE;
    reserve_en    = admit;
    reserve_words = packet_words;
    release_en    = cut_write;
    release_words = remaining - 8'd1;
    if (cut_write) begin
      wr_mark = MARK_CUT;
    end else if (body_write && last_word) begin
      wr_mark = crc_good ? MARK_END : MARK_CRC;
    end
  end

  // Parser sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= MODE_HUNT;
      kind       <= KIND_DATA;
      remaining  <= 8'd0;
      seek_index <= 7'd0;
      crc        <= CRC_INIT;
      length_ok  <= 1'b0;
    end else if (stream_cut) begin
      mode <= MODE_HUNT;
    end else if (frame_start) begin
      // An offset of 0 or above 120 is never reached, so the parser then
      // waits for the next frame as from a cut.
      if (!tracking || mismatch) begin
        mode       <= MODE_SEEK;
        seek_index <= offset;
      end
    end else if (header_here) begin
      if (length_error) begin
        mode <= MODE_HUNT;
      end else begin
        mode      <= MODE_BODY;
        remaining <= packet_words - 8'd1;
        crc       <= crc32_step128(CRC_INIT, in_data);
        length_ok <= header_length == 16'd8;
        if (is_idle) begin
          kind <= KIND_IDLE;
        end else if (is_register) begin
          kind <= KIND_REGISTER;
        end else if (has_space) begin
          kind <= KIND_DATA;
        end else begin
          kind <= KIND_DROP;
        end
      end
    end else if (body_here) begin
      remaining <= remaining - 8'd1;
      crc       <= crc_next;
      if (last_word) begin
        mode <= MODE_HEADER;
      end
    end
  end

  // Events and register access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_packet      <= 1'b0;
      evt_crc_error   <= 1'b0;
      evt_drop        <= 1'b0;
      evt_reg_error   <= 1'b0;
      evt_align_error <= 1'b0;
      reg_access      <= 1'b0;
      reg_write       <= 1'b0;
      reg_address     <= 8'd0;
      reg_tag         <= 16'd0;
      reg_data        <= 32'd0;
    end else begin
      evt_packet      <= admit;
      evt_crc_error   <= body_here && last_word && !crc_good;
      evt_drop        <= header_here && !length_error && !is_idle && !is_register && !has_space;
      evt_reg_error   <= register_end && !(crc_good && access_ok);
      evt_align_error <= mismatch || (header_here && length_error);
      reg_access      <= register_end && crc_good && access_ok;
      if (register_end) begin
        reg_write   <= in_data[7:0] == OP_WRITE;
        reg_address <= in_data[15:8];
        reg_tag     <= in_data[31:16];
        reg_data    <= in_data[63:32];
      end
    end
  end

endmodule
