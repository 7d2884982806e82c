// ----------------------------------------------------------------------------
// fdec_output.sv
// Output register, prefetch and packet arbitration
// ----------------------------------------------------------------------------
module fdec_output
  import fdec_pkg::*;
  import fdec_packet_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Buffer read
  input  logic         rd_available,
  output logic         rd_en,
  input  logic [127:0] rd_data,
  input  logic [1:0]   rd_mark,

  // Status packets
  input  logic         reply_valid,
  input  logic [127:0] reply_header,
  input  logic [127:0] reply_word,
  output logic         reply_sent,

  // Packet bus
  output logic [127:0] pkt_data,
  output logic         pkt_valid,
  output logic         pkt_sop,
  output logic         pkt_eop,
  output logic         pkt_error,
  output logic [3:0]   pkt_empty,
  output logic [2:0]   pkt_type,
  input  logic         pkt_ready
);

  localparam logic [3:0] STATUS_EMPTY = 4'd4;

  // Prefetch
  // A read is issued only when its word will find the output register or the
  // skid register free a cycle later, so the skid register and a pending read
  // never meet. This brings pkt_ready into the read enable, which its input
  // budget allows, and saves a second skid word.
  logic         read_pending;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [1:0]   skid_mark;
  logic         head_valid;
  logic [127:0] head_data;
  logic [1:0]   head_mark;
  logic         pop;

  assign rd_en      = rd_available && (pop || (!skid_valid && !read_pending));
  assign head_valid = skid_valid || read_pending;
  assign head_data  = skid_valid ? skid_data : rd_data;
  assign head_mark  = skid_valid ? skid_mark : rd_mark;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      skid_valid   <= 1'b0;
      skid_data    <= '0;
      skid_mark    <= MARK_NONE;
    end else begin
      read_pending <= rd_en;
      if (read_pending && !pop) begin
        skid_valid <= 1'b1;
        skid_data  <= rd_data;
        skid_mark  <= rd_mark;
      end else if (pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // Start values are random until a reset has acted, so the exclusion is
  // judged only from the first reset on
  bit reset_seen = 1'b0;

  always_latch begin
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
  end

  skid_and_read_exclusive : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_valid && read_pending));
`endif

  // Packet selection
  logic       load;
  logic       data_open;
  logic       status_second;
  logic       send_header;
  logic       send_word;
  logic       head_end;
  logic [2:0] packet_type;
  logic [3:0] packet_empty;

  assign load        = !pkt_valid || pkt_ready;
  assign send_word   = load && status_second;
  assign send_header = load && !status_second && !data_open && reply_valid;
  assign pop         = load && !status_second && !send_header && head_valid;
  assign reply_sent  = send_word;
  assign head_end    = head_mark != MARK_NONE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_open     <= 1'b0;
      status_second <= 1'b0;
      packet_type   <= 3'd0;
      packet_empty  <= 4'd0;
    end else begin
      if (send_header) begin
        status_second <= 1'b1;
      end else if (send_word) begin
        status_second <= 1'b0;
      end
      if (pop) begin
        data_open <= !head_end;
        if (!data_open) begin
          packet_type  <= head_data[2:0];
          packet_empty <= 4'd12 - head_data[19:16];
        end
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_data  <= '0;
      pkt_valid <= 1'b0;
      pkt_sop   <= 1'b0;
      pkt_eop   <= 1'b0;
      pkt_error <= 1'b0;
      pkt_empty <= 4'd0;
      pkt_type  <= 3'd0;
    end else if (load) begin
      pkt_valid <= send_header || send_word || pop;
      if (send_header) begin
        pkt_data  <= reply_header;
        pkt_sop   <= 1'b1;
        pkt_eop   <= 1'b0;
        pkt_error <= 1'b0;
        pkt_empty <= 4'd0;
        pkt_type  <= TYPE_STATUS;
      end else if (send_word) begin
        pkt_data  <= reply_word;
        pkt_sop   <= 1'b0;
        pkt_eop   <= 1'b1;
        pkt_error <= 1'b0;
        pkt_empty <= STATUS_EMPTY;
        pkt_type  <= TYPE_STATUS;
      end else if (pop) begin
        pkt_data  <= head_data;
        pkt_sop   <= !data_open;
        pkt_eop   <= head_end;
        pkt_error <= head_mark[1];
        pkt_type  <= data_open ? packet_type : head_data[2:0];
        if (head_mark == MARK_END || head_mark == MARK_CRC) begin
          pkt_empty <= packet_empty;
        end else begin
          pkt_empty <= 4'd0;
        end
      end
    end
  end

endmodule
