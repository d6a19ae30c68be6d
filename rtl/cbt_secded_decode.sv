// SEC-DED (128,120) decoder with the syndrome registered ahead of the correction.
module cbt_secded_decode
  import cbt_pkg::*;
(
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic [DATA_BITS-1:0] flip,   // data bit corrected
  output logic                 sbe,
  output logic                 dbe
);

  logic [DATA_BITS-1:0] data_q;
  logic [6:0]           syndrome_q;
  logic                 parity_q;
  logic [6:0]           syndrome;

  function automatic logic [6:0] code_position(input int bit_index);
    logic [6:0] position;
    for (int i = 0; i < 7; i++) begin
      position[i] = CHECK_MASKS[i * DATA_BITS + bit_index];
    end
    return position;
  endfunction

  // SYNDROME
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      syndrome[i] = ^(word[DATA_BITS-1:0] & CHECK_MASKS[i * DATA_BITS +: DATA_BITS]) ^ word[DATA_BITS + i];
    end
  end

  always_ff @(posedge clk) begin
    data_q <= word[DATA_BITS-1:0];
    syndrome_q <= syndrome;
    parity_q <= ^word;
  end

  // CORRECTION
  // An odd parity error whose syndrome names a check position leaves the data as stored.
  always_comb begin
    for (int j = 0; j < DATA_BITS; j++) begin
      flip[j] = parity_q && syndrome_q == code_position(j);
    end
  end

  assign data = data_q ^ flip;

  assign sbe = parity_q;
  assign dbe = !parity_q && syndrome_q != 7'd0;

endmodule
