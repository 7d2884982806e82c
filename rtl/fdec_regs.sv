// ----------------------------------------------------------------------------
// fdec_regs.sv
// Register map, counters and read replies
// ----------------------------------------------------------------------------
module fdec_regs
  import fdec_pkg::*;
  import fdec_packet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Register access
  input  logic         reg_access,
  input  logic         reg_write,
  input  logic [7:0]   reg_address,
  input  logic [15:0]  reg_tag,
  input  logic [31:0]  reg_data,

  // Packet events
  input  logic         evt_packet,
  input  logic         evt_crc_error,
  input  logic         evt_drop,
  input  logic         evt_reg_error,
  input  logic         evt_align_error,

  // Line events and status
  input  logic         evt_rearm,
  input  logic         evt_lock_loss,
  input  logic         sts_locked,
  input  logic         sts_merge_ok,
  input  logic [7:0]   lane_corrected,
  input  logic [7:0]   lane_double,

  // Lane configuration
  output logic         cfg_chase_en,
  output logic [3:0]   cfg_invert,

  // Status packets
  output logic         reply_valid,
  output logic [127:0] reply_header,
  output logic [127:0] reply_word,
  input  logic         reply_sent
);

  localparam int          COUNTERS     = 23;
  localparam logic [31:0] ID_VALUE     = 32'h4644_4543;
  localparam logic [7:0]  ADDR_ID      = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h03;
  localparam logic [4:0]  REPLY_BYTES  = 5'd28;

  logic write_access;
  logic read_access;

  assign write_access = reg_access && reg_write;
  assign read_access  = reg_access && !reg_write;

  // CONTROL and SCRATCH
  // Both load only on a register write, so each sits on its own gated clock.
  logic        control_write;
  logic        scratch_write;
  logic        control_clock;
  logic        scratch_clock;
  logic [31:0] scratch;

  // Each gate also opens while the reset is held. A reset that is low from the
  // first instant has no falling edge, so two-state simulation applies it only
  // on a clock edge.
  assign control_write = (write_access && reg_address == ADDR_CONTROL) || !rst_n;
  assign scratch_write = (write_access && reg_address == ADDR_SCRATCH) || !rst_n;

  fdec_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_write),
    .scan_en   (scan_en),
    .clk_gated (control_clock)
  );

  fdec_clock_gate u_scratch_gate (
    .clk       (clk),
    .enable    (scratch_write),
    .scan_en   (scan_en),
    .clk_gated (scratch_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_chase_en <= 1'b1;
      cfg_invert   <= 4'd0;
    end else begin
      cfg_chase_en <= reg_data[0];
      cfg_invert   <= reg_data[7:4];
    end
  end

  always_ff @(posedge scratch_clock or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else begin
      scratch <= reg_data;
    end
  end

  // Counter events
  // Counter k sits at address 0x08 + k for k below 7 and at 0x09 + k above.
  logic                read_dropped;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0]         counters [COUNTERS];

  assign counter_event[0] = evt_lock_loss;
  assign counter_event[1] = evt_rearm;
  assign counter_event[2] = evt_packet;
  assign counter_event[3] = evt_crc_error;
  assign counter_event[4] = evt_drop;
  assign counter_event[5] = evt_reg_error || read_dropped;
  assign counter_event[6] = evt_align_error;

  for (genvar j = 0; j < 8; j++) begin : g_lane_event
    assign counter_event[7 + 2*j]     = lane_corrected[j];
    assign counter_event[7 + 2*j + 1] = lane_double[j];
  end

  // A clear keeps an event of its own cycle, which then reads 1, so no
  // event is lost between a read and the write that clears the counter.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam logic [7:0] ADDRESS = k < 7 ? 8'(8 + k) : 8'(9 + k);

    assign counter_clear[k] = write_access && reg_address == ADDRESS;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counters[k] <= 16'd0;
      end else if (counter_clear[k]) begin
        counters[k] <= {15'd0, counter_event[k]};
      end else if (counter_event[k] && counters[k] != 16'hFFFF) begin
        counters[k] <= counters[k] + 16'd1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (reg_address == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (reg_address == ADDR_CONTROL) begin
      read_value = {24'd0, cfg_invert, 3'd0, cfg_chase_en};
    end else if (reg_address == ADDR_STATUS) begin
      read_value = {30'd0, sts_merge_ok, sts_locked};
    end else if (reg_address == ADDR_SCRATCH) begin
      read_value = scratch;
    end else if (reg_address >= 8'h08 && reg_address <= 8'h0E) begin
      read_value = {16'd0, counters[reg_address[2:0]]};
    end else if (reg_address >= 8'h10 && reg_address <= 8'h1F) begin
      read_value = {16'd0, counters[5'd7 + {1'b0, reg_address[3:0]}]};
    end
  end

  // Reply queue
  // Fullness is judged before a reply leaving in the same cycle.
  logic [1:0]  queue_count;
  logic [7:0]  queue_address [2];
  logic [15:0] queue_tag [2];
  logic [31:0] queue_data [2];
  logic        push;
  logic [1:0]  push_slot;

  assign read_dropped = read_access && queue_count == 2'd2;
  assign push         = read_access && queue_count != 2'd2;
  assign push_slot    = queue_count - {1'b0, reply_sent};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count      <= 2'd0;
      queue_address[0] <= 8'd0;
      queue_address[1] <= 8'd0;
      queue_tag[0]     <= 16'd0;
      queue_tag[1]     <= 16'd0;
      queue_data[0]    <= 32'd0;
      queue_data[1]    <= 32'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, reply_sent};
      if (reply_sent) begin
        queue_address[0] <= queue_address[1];
        queue_tag[0]     <= queue_tag[1];
        queue_data[0]    <= queue_data[1];
      end
      if (push) begin
        queue_address[push_slot[0]] <= reg_address;
        queue_tag[push_slot[0]]     <= reg_tag;
        queue_data[push_slot[0]]    <= read_value;
      end
    end
  end

  // Status packet
  logic [15:0] sequence_count;
  logic [95:0] reply_body;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= 16'd0;
    end else if (reply_sent) begin
      sequence_count <= sequence_count + 16'd1;
    end
  end

  assign reply_header = {80'd0, sequence_count, 16'd8, 8'h00, 5'd0, TYPE_STATUS};
  assign reply_body   = {32'd0, queue_data[0], queue_tag[0], queue_address[0], OP_READ};

  // Reply CRC
  // The CRC runs one byte a cycle over the 28 covered bytes whenever a new
  // reply reaches the head. A parallel CRC of all bytes costs about 1,300
  // more cells, and replies are rare. The byte vector is padded to 32 bytes
  // so that the index never leaves it.
  logic [255:0] reply_bytes;
  logic [4:0]   crc_index;
  logic [31:0]  crc_value;
  logic         crc_restart;
  logic         crc_done;

  assign reply_bytes = {32'd0, reply_body, reply_header};
  assign crc_restart = reply_sent || (push && queue_count == 2'd0);
  assign crc_done    = crc_index == REPLY_BYTES;
  assign reply_valid = queue_count != 2'd0 && crc_done;
  assign reply_word  = {~crc_value, reply_body};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_index <= 5'd0;
      crc_value <= CRC_INIT;
    end else if (crc_restart) begin
      crc_index <= 5'd0;
      crc_value <= CRC_INIT;
    end else if (!crc_done) begin
      crc_index <= crc_index + 5'd1;
      crc_value <= crc32_step8(crc_value, reply_bytes[8*crc_index +: 8]);
    end
  end

endmodule
