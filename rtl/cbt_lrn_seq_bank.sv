// Register bank clocked through gates of at most sixteen flops each.
module cbt_lrn_seq_bank #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LSB = group * GROUP_BITS;
    localparam int BITS = (WIDTH - LSB < GROUP_BITS) ? WIDTH - LSB : GROUP_BITS;

    logic            gated_clk;
    logic [BITS-1:0] stored;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= d[LSB +: BITS];
    end

    assign q[LSB +: BITS] = stored;
  end

endmodule
