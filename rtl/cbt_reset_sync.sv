// Reset synchronizer for one clock domain.
module cbt_reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, active low
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  // The raw reset enters the two flops and nothing else. No ASAP7 scan flop has an
  // asynchronous clear, so assertion also takes two edges of this clock.
  cbt_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (released)
  );

  assign sync_rst_n = released | test_mode;

endmodule
