// ----------------------------------------------------------------------------
// fdec_descramble.sv
// Frame descrambler for x^58 + x^39 + 1
// ----------------------------------------------------------------------------
module fdec_descramble (
  input  logic         clk,
  input  logic         rst_n,

  // Merge drop behind the gear's words
  input  logic         drop,

  // Scrambled frame words
  input  logic         gear_valid,
  input  logic         gear_first,
  input  logic [127:0] gear_data,

  // Descrambled frame words
  output logic         desc_valid,
  output logic         desc_first,
  output logic [127:0] desc_data,
  output logic         desc_drop
);

  logic [57:0]  history;
  logic [185:0] stream;

  // Bits 127 to 70 of the previous word sit below the current word, and
  // word 0 of a frame sees zeros there.
  assign stream = {gear_data, gear_first ? 58'd0 : history};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (gear_valid) begin
      history <= gear_data[127:70];
    end
  end

  // d[k] = s[k] ^ s[k-39] ^ s[k-58]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_first <= 1'b0;
      desc_data  <= '0;
      desc_drop  <= 1'b0;
    end else begin
      desc_valid <= gear_valid;
      desc_first <= gear_valid & gear_first;
      desc_data  <= stream[185:58] ^ stream[146:19] ^ stream[127:0];
      desc_drop  <= drop;
    end
  end

endmodule
