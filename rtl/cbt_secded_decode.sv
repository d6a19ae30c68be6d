// SEC-DED (128,120) decoder with the syndrome registered ahead of the correction.
module cbt_secded_decode
  import cbt_pkg::*;
#(
  parameter logic [DATA_BITS-1:0] CORRECTED = '1   // data bits whose correction is used
) (
  input  logic                 clk,
  input  logic [WORD_BITS-1:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic [DATA_BITS-1:0] flip,   // data bit corrected
  output logic                 sbe,
  output logic                 dbe
);

  localparam int SLICE_BITS = 16;
  localparam int SLICES = (DATA_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam logic [SLICES*SLICE_BITS-1:0] SLICE_USED = (SLICES * SLICE_BITS)'(CORRECTED);

  logic [DATA_BITS-1:0] data_q;
  logic [6:0]           syndrome_q;
  logic                 parity_q;
  logic [SLICES-1:0]    parity_copy;  // registered copies, in the used slices only
  logic [SLICES-1:0]    parity_pick;  // the parity each slice's correction reads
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
  end

  // The parity is registered once for the error flags and once for every 16 data bits
  // of the correction, so that each copy drives one slice. The copies are kept, because
  // synthesis would otherwise merge them, and a kept register stays even without loads.
  // A slice whose correction no output uses therefore gets no copy.
  (* keep *) always_ff @(posedge clk) begin
    parity_q <= ^word;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : parity_slice
    if (SLICE_USED[slice * SLICE_BITS +: SLICE_BITS] != '0) begin : used
      (* keep *) always_ff @(posedge clk) begin
        parity_copy[slice] <= ^word;
      end
      assign parity_pick[slice] = parity_copy[slice];
    end else begin : unused
      assign parity_pick[slice] = parity_q;
    end
  end

  // CORRECTION
  // An odd parity error whose syndrome names a check position leaves the data as stored.
  always_comb begin
    for (int j = 0; j < DATA_BITS; j++) begin
      flip[j] = parity_pick[j / SLICE_BITS] && syndrome_q == code_position(j);
    end
  end

  assign data = data_q ^ flip;

  assign sbe = parity_q;
  assign dbe = !parity_q && syndrome_q != 7'd0;

endmodule
