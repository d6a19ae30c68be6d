// Four-state reset check of the top: no control output is unknown after a reset.
`timescale 1ps/1ps

module reset_x_tb;

  localparam int CLK_HALF = 416;
  localparam int APB_HALF = 5000;
  localparam int RESET_CYCLES = 24;
  localparam int WINDOW_CYCLES = 300;

  // CLOCKS
  // The APB clock starts off the core grid, so the two domains drift apart.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #CLK_HALF clk = !clk;

  initial begin
    #3137;
    forever #APB_HALF apb_pclk = !apb_pclk;
  end

  // TOP
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         lk_req_valid = 1'b0;
  logic [43:0]  lk_req_src_key = '0;
  logic [43:0]  lk_req_dst_key = '0;
  logic         lk_rsp_valid;
  logic         lk_rsp_src_hit;
  logic [15:0]  lk_rsp_src_tag;
  logic [9:0]   lk_rsp_src_ap;
  logic         lk_rsp_dst_hit;
  logic [15:0]  lk_rsp_dst_tag;
  logic [9:0]   lk_rsp_dst_ap;
  logic [511:0] pt_in_data = '0;
  logic [63:0]  pt_in_side = '0;
  logic [511:0] pt_out_data;
  logic [63:0]  pt_out_side;
  logic         sn_valid = 1'b0;
  logic         sn_ready;
  logic [511:0] sn_header = '0;
  logic [15:0]  sn_meta = '0;
  logic         nt_valid;
  logic         nt_ready = 1'b0;
  logic [63:0]  nt_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cbt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lk_req_valid  (lk_req_valid),
    .lk_req_src_key(lk_req_src_key),
    .lk_req_dst_key(lk_req_dst_key),
    .lk_rsp_valid  (lk_rsp_valid),
    .lk_rsp_src_hit(lk_rsp_src_hit),
    .lk_rsp_src_tag(lk_rsp_src_tag),
    .lk_rsp_src_ap (lk_rsp_src_ap),
    .lk_rsp_dst_hit(lk_rsp_dst_hit),
    .lk_rsp_dst_tag(lk_rsp_dst_tag),
    .lk_rsp_dst_ap (lk_rsp_dst_ap),
    .pt_in_data    (pt_in_data),
    .pt_in_side    (pt_in_side),
    .pt_out_data   (pt_out_data),
    .pt_out_side   (pt_out_side),
    .sn_valid      (sn_valid),
    .sn_ready      (sn_ready),
    .sn_header     (sn_header),
    .sn_meta       (sn_meta),
    .nt_valid      (nt_valid),
    .nt_ready      (nt_ready),
    .nt_data       (nt_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKERS
  // Armed once the first reset has been held long enough to reach every flop,
  // and kept armed to the end.
  int  errors = 0;
  int  checked = 0;
  bit  core_armed = 1'b0;
  bit  apb_armed = 1'b0;
  string phase = "power-up";

  task automatic report(input string name, input logic value);
    errors++;
    if (errors <= 20) begin
      $display("X at %0t ps, %s: %s = %b", $time, phase, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      checked++;
      if ($isunknown(lk_rsp_valid)) report("lk_rsp_valid", lk_rsp_valid);
      if ($isunknown(lk_rsp_src_hit)) report("lk_rsp_src_hit", lk_rsp_src_hit);
      if ($isunknown(lk_rsp_dst_hit)) report("lk_rsp_dst_hit", lk_rsp_dst_hit);
      if ($isunknown(sn_ready)) report("sn_ready", sn_ready);
      if ($isunknown(nt_valid)) report("nt_valid", nt_valid);
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_armed) begin
      checked++;
      if ($isunknown(apb_pready)) report("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report("apb_pslverr", apb_pslverr);
    end
  end

  // TRAFFIC
  // Lookups run into macros that were never written, and the notification port
  // toggles its ready. Keys change only every 32 cycles because Icarus spends
  // most of its time in the hash functions of the four WAYs.
  bit traffic = 1'b0;
  int traffic_cycle = 0;

  always @(posedge clk) begin
    #100;
    traffic_cycle++;
    lk_req_valid <= traffic && ($random % 4 != 0);
    if (traffic_cycle % 32 == 0) begin
      lk_req_src_key <= {$random, $random};
      lk_req_dst_key <= {$random, $random};
    end
    nt_ready <= $random;
  end

  // APB ACCESS
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge apb_pclk);
    #1000;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1000;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 50);
    data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("APB read of %h did not complete, %s", address, phase);
    end
    #1000;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_id(input logic expect_error);
    logic [31:0] data;
    logic        error;
    apb_read(12'h000, data, error);
    if (expect_error ? error !== 1'b1 : (error !== 1'b0 || data !== 32'hCB70_0001)) begin
      errors++;
      $display("ID read %h error %b, %s", data, error, phase);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // SEQUENCE
  initial begin
    int limit;
    if (!$value$plusargs("cycles=%d", limit)) begin
      limit = WINDOW_CYCLES;
    end

    phase = "both resets at power-up";
    core_cycles(RESET_CYCLES);
    core_armed = 1'b1;
    apb_armed = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    traffic = 1'b1;
    core_cycles(40);
    expect_id(1'b0);
    core_cycles(limit);

    phase = "core reset alone";
    rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    expect_id(1'b1);
    rst_n = 1'b1;
    core_cycles(40);
    expect_id(1'b0);
    core_cycles(limit);

    phase = "APB reset alone";
    apb_presetn = 1'b0;
    core_cycles(RESET_CYCLES * 12);
    apb_presetn = 1'b1;
    expect_id(1'b0);
    core_cycles(limit);

    phase = "both resets";
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_cycles(RESET_CYCLES * 12);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_cycles(40);
    expect_id(1'b0);
    core_cycles(limit);

    $display("%0d samples of the control outputs checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
