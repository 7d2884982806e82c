// ----------------------------------------------------------------------------
// fdec_buffer.sv
// Packet buffer FIFO with word marks
// ----------------------------------------------------------------------------
module fdec_buffer
  import fdec_packet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Write side
  input  logic         wr_en,
  input  logic [127:0] wr_data,
  input  logic [1:0]   wr_mark,
  input  logic         reserve_en,
  input  logic [7:0]   reserve_words,
  input  logic         release_en,
  input  logic [7:0]   release_words,
  output logic [8:0]   free_words,

  // Read side
  output logic         rd_available,
  input  logic         rd_en,
  output logic [127:0] rd_data,
  output logic [1:0]   rd_mark
);

  // Pointers
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;

  assign rd_available = write_pointer != read_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
    end else begin
      if (wr_en) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (rd_en) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Free space
  // Words are taken at admission and returned when read or released, so a
  // write never needs a check of its own.
  logic [8:0] taken;
  logic [8:0] returned;

  assign taken    = reserve_en ? {1'b0, reserve_words} : 9'd0;
  assign returned = (release_en ? {1'b0, release_words} : 9'd0) + {8'd0, rd_en};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_words <= 9'(BUFFER_WORDS);
    end else begin
      free_words <= free_words - taken + returned;
    end
  end

  // Word marks
  logic [1:0] marks [BUFFER_WORDS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_WORDS; i++) begin
        marks[i] <= MARK_NONE;
      end
    end else if (wr_en) begin
      marks[write_pointer[7:0]] <= wr_mark;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_mark <= MARK_NONE;
    end else if (rd_en) begin
      rd_mark <= marks[read_pointer[7:0]];
    end
  end

  // Data SRAMs
  // SRAM n holds bits [32n+31:32n] of every word.
  fdec_sram_2p u_buffer_ram0 (
    .a_clk   (clk),
    .a_write (wr_en),
    .a_addr  (write_pointer[7:0]),
    .a_data  (wr_data[31:0]),
    .a_mask  (32'hFFFF_FFFF),
    .b_clk   (clk),
    .b_read  (rd_en),
    .b_addr  (read_pointer[7:0]),
    .b_data  (rd_data[31:0])
  );

  fdec_sram_2p u_buffer_ram1 (
    .a_clk   (clk),
    .a_write (wr_en),
    .a_addr  (write_pointer[7:0]),
    .a_data  (wr_data[63:32]),
    .a_mask  (32'hFFFF_FFFF),
    .b_clk   (clk),
    .b_read  (rd_en),
    .b_addr  (read_pointer[7:0]),
    .b_data  (rd_data[63:32])
  );

  fdec_sram_2p u_buffer_ram2 (
    .a_clk   (clk),
    .a_write (wr_en),
    .a_addr  (write_pointer[7:0]),
    .a_data  (wr_data[95:64]),
    .a_mask  (32'hFFFF_FFFF),
    .b_clk   (clk),
    .b_read  (rd_en),
    .b_addr  (read_pointer[7:0]),
    .b_data  (rd_data[95:64])
  );

  fdec_sram_2p u_buffer_ram3 (
    .a_clk   (clk),
    .a_write (wr_en),
    .a_addr  (write_pointer[7:0]),
    .a_data  (wr_data[127:96]),
    .a_mask  (32'hFFFF_FFFF),
    .b_clk   (clk),
    .b_read  (rd_en),
    .b_addr  (read_pointer[7:0]),
    .b_data  (rd_data[127:96])
  );

endmodule
