// ----------------------------------------------------------------------------
// fdec_merge.sv
// Lane capture, deskew and block acceptance
// ----------------------------------------------------------------------------
module fdec_merge (
  input  logic               clk,
  input  logic               rst_n,

  // Lane outputs, lane n in slice n
  input  logic [3:0]         lane_valid,
  input  logic [3:0]         lane_start,
  input  logic [3:0][31:0]   lane_data,
  input  logic [3:0][1:0]    lane_corrected,
  input  logic [3:0][1:0]    lane_double,

  // Frame lock lost
  input  logic               lock_loss,

  // Deskewed block words
  output logic               blk_valid,
  output logic               blk_start,
  output logic [3:0][31:0]   blk_data,

  // Block dropped, and accepting state
  output logic               drop,
  output logic               merge_ok,

  // Codeword events on clk_pkt
  output logic [3:0][1:0]    sts_corrected,
  output logic [3:0][1:0]    sts_double
);

  localparam int WINDOW_CYCLES = 6;
  localparam int BLOCK_WORDS   = 128;

  logic [3:0]            cap_valid;
  logic [3:0]            cap_start;
  logic [3:0][31:0]      cap_data;

  logic [3:0]            starts;
  logic [3:0]            lane_busy;
  logic [3:0][6:0]       lane_count;
  logic [3:0]            lane_write;
  logic [3:0][2:0]       write_slot;
  logic [3:0]            misstart;
  logic [3:0]            gap;
  logic [3:0][7:0][31:0] fifo;

  logic                  window_open;
  logic [2:0]            window_age;
  logic [3:0]            window_lanes;
  logic [3:0]            started;
  logic                  expire;
  logic                  accept;
  logic                  drop_now;

  logic                  read_active;
  logic [6:0]            read_index;

  // Capture on clk_pkt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid     <= '0;
      cap_start     <= '0;
      cap_data      <= '0;
      sts_corrected <= '0;
      sts_double    <= '0;
    end else begin
      cap_valid     <= lane_valid;
      cap_start     <= lane_start;
      cap_data      <= lane_data;
      sts_corrected <= lane_corrected;
      sts_double    <= lane_double;
    end
  end

  // Lane block tracking
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      starts[lane]     = cap_valid[lane] & cap_start[lane];
      lane_write[lane] = cap_valid[lane] & (cap_start[lane] | lane_busy[lane]);
      misstart[lane]   = starts[lane] & lane_busy[lane];
      gap[lane]        = lane_busy[lane] & ~cap_valid[lane];
      write_slot[lane] = cap_start[lane] ? 3'd0 : lane_count[lane][2:0];
    end
  end

  // Acceptance window
  assign started  = window_lanes | starts;
  assign expire   = window_open & (window_age == 3'(WINDOW_CYCLES));
  assign accept   = (window_open | (|starts)) & (&started) & ~expire;
  assign drop_now = (|misstart) | (|gap) | expire | lock_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_age   <= '0;
      window_lanes <= '0;
    end else if (drop_now || accept) begin
      window_open  <= 1'b0;
      window_age   <= '0;
      window_lanes <= '0;
    end else if (window_open || (|starts)) begin
      window_open  <= 1'b1;
      window_age   <= window_age + 3'd1;
      window_lanes <= started;
    end
  end

  // Word counts per lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy  <= '0;
      lane_count <= '0;
    end else if (drop_now) begin
      lane_busy  <= '0;
      lane_count <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (starts[lane]) begin
          lane_busy[lane]  <= 1'b1;
          lane_count[lane] <= 7'd1;
        end else if (lane_write[lane]) begin
          lane_busy[lane]  <= (lane_count[lane] != 7'(BLOCK_WORDS - 1));
          lane_count[lane] <= lane_count[lane] + 7'd1;
        end
      end
    end
  end

  // Deskew FIFOs, addressed by word index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_write[lane]) begin
          fifo[lane][write_slot[lane]] <= cap_data[lane];
        end
      end
    end
  end

  // Lock-step read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index  <= '0;
    end else if (drop_now) begin
      read_active <= 1'b0;
      read_index  <= '0;
    end else if (accept) begin
      read_active <= 1'b1;
      read_index  <= '0;
    end else if (read_active) begin
      read_active <= (read_index != 7'(BLOCK_WORDS - 1));
      read_index  <= read_index + 7'd1;
    end
  end

  // Block output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_start <= 1'b0;
      blk_data  <= '0;
    end else begin
      blk_valid <= read_active & ~drop_now;
      blk_start <= read_active & ~drop_now & (read_index == 7'd0);
      for (int lane = 0; lane < 4; lane++) begin
        blk_data[lane] <= fifo[lane][read_index[2:0]];
      end
    end
  end

  // Events and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop     <= 1'b0;
      merge_ok <= 1'b0;
    end else begin
      drop     <= drop_now;
      merge_ok <= (merge_ok | accept) & ~drop_now;
    end
  end

endmodule
