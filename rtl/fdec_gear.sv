// ----------------------------------------------------------------------------
// fdec_gear.sv
// Parity removal and packing into 128-bit words
// ----------------------------------------------------------------------------
module fdec_gear (
  input  logic             clk,
  input  logic             rst_n,

  // Merge drop
  input  logic             drop,

  // Deskewed block words
  input  logic             blk_valid,
  input  logic             blk_start,
  input  logic [3:0][31:0] blk_data,

  // Scrambled frame words
  output logic             gear_valid,
  output logic             gear_first,
  output logic [127:0]     gear_data,
  output logic             gear_drop
);

  logic [2:0]        group_count;
  logic [2:0]        group;
  logic [127:0]      chunk;
  logic [4:0]        chunk_bytes;
  logic [3:0]        fill;
  logic [3:0]        fill_start;
  logic [4:0]        total;
  logic              emit;
  logic [127:0]      rotate_1;
  logic [127:0]      rotate_2;
  logic [127:0]      rotate_4;
  logic [15:0][7:0]  rotated;
  logic [15:0][7:0]  joined;
  logic [15:0][7:0]  held;
  logic              first_pending;

  // Group of the block word
  assign group = blk_start ? 3'd0 : group_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_count <= '0;
    end else if (blk_valid) begin
      group_count <= group + 3'd1;
    end
  end

  // Payload of the four lanes, lane 0 lowest. Group 0 drops v0 and v1 of
  // positions 0, 1, 2 and 4, and groups 1, 2 and 4 drop those of their first
  // position (8, 16 and 32).
  always_comb begin
    case (group)
      3'd0: begin
        chunk_bytes = 5'd12;
        chunk       = '0;
        for (int lane = 0; lane < 4; lane++) begin
          chunk[24 * lane +: 24] = {blk_data[lane][31:18],
                                    blk_data[lane][15:10],
                                    blk_data[lane][7:6],
                                    blk_data[lane][3:2]};
        end
      end
      3'd1, 3'd2, 3'd4: begin
        chunk_bytes = 5'd15;
        chunk       = '0;
        for (int lane = 0; lane < 4; lane++) begin
          chunk[30 * lane +: 30] = blk_data[lane][31:2];
        end
      end
      default: begin
        chunk_bytes = 5'd16;
        chunk       = blk_data;
      end
    endcase
  end

  // Fill level, counted in bytes because every chunk is whole bytes
  assign fill_start = blk_start ? 4'd0 : fill;
  assign total      = {1'b0, fill_start} + chunk_bytes;
  assign emit       = blk_valid & total[4];

  // Rotate the chunk up to the fill level. Bytes that wrap around are the
  // ones left over above a full word, already in place for the next word.
  assign rotate_1 = fill_start[0] ? {chunk[119:0],    chunk[127:120]}    : chunk;
  assign rotate_2 = fill_start[1] ? {rotate_1[111:0], rotate_1[127:112]} : rotate_1;
  assign rotate_4 = fill_start[2] ? {rotate_2[95:0],  rotate_2[127:96]}  : rotate_2;
  assign rotated  = fill_start[3] ? {rotate_4[63:0],  rotate_4[127:64]}  : rotate_4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      joined[i] = (i < fill_start) ? held[i] : rotated[i];
    end
  end

  // Held bits and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill          <= '0;
      held          <= '0;
      first_pending <= 1'b0;
    end else if (drop) begin
      fill          <= '0;
      first_pending <= 1'b0;
    end else if (blk_valid) begin
      fill          <= total[3:0];
      held          <= emit ? rotated : joined;
      first_pending <= (blk_start | first_pending) & ~emit;
    end
  end

  // Word output, with the drop behind the last word before it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gear_valid <= 1'b0;
      gear_first <= 1'b0;
      gear_data  <= '0;
      gear_drop  <= 1'b0;
    end else begin
      gear_valid <= emit & ~drop;
      gear_first <= emit & ~drop & (blk_start | first_pending);
      gear_data  <= joined;
      gear_drop  <= drop;
    end
  end

endmodule
