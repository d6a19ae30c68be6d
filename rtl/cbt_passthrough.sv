// Pass-through bus from the parser to the match-action stage, two flop stages.
module cbt_passthrough (
  input  logic         clk,
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_side
);

  logic [511:0] stage1_data;
  logic [63:0]  stage1_side;
  logic [511:0] stage2_data;
  logic [63:0]  stage2_side;

  // STAGE 1, WEST CHANNEL
  always_ff @(posedge clk) begin
    stage1_data <= pt_in_data;
    stage1_side <= pt_in_side;
  end

  // STAGE 2, EAST CHANNEL
  always_ff @(posedge clk) begin
    stage2_data <= stage1_data;
    stage2_side <= stage1_side;
  end

  assign pt_out_data = stage2_data;
  assign pt_out_side = stage2_side;

endmodule
