// Two-port 64 x 64 register file, wrapping the fakeregfile_64x64 macro.
module cbt_rf_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(read_data)
  );

endmodule
