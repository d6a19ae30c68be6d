// Learn event FIFO with a registered show-ahead head for the sequencer.
module cbt_lrn_event_fifo (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // WRITE SIDE
  input  logic        push,
  input  logic [43:0] push_key,
  input  logic [47:0] push_mac,
  input  logic [15:0] push_tag,
  input  logic [9:0]  push_ap,

  // HEAD
  output logic        head_valid,
  input  logic        head_ready,
  output logic [43:0] head_key,
  output logic [47:0] head_mac,
  output logic [15:0] head_tag,
  output logic [9:0]  head_ap,
  output logic        pop,
  output logic        empty
);

  logic rst;

  assign rst = ~rst_n_sync;

  // STORAGE
  // An event is 118 bits, padded to two 64-bit register files side by side.
  logic [127:0] write_word;
  // The ten pad bits are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] read_word;
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         read_enable;

  assign write_word = {10'd0, push_ap, push_tag, push_mac, push_key};

  for (genvar half = 0; half < 2; half++) begin : g_file
    cbt_rf_64x64 u_rf (
      .clk         (clk),
      .write_enable(push),
      .write_addr  (write_pointer),
      .write_data  (write_word[half*64 +: 64]),
      .read_enable (read_enable),
      .read_addr   (read_pointer),
      .read_data   (read_word[half*64 +: 64])
    );
  end

  // POINTERS AND COUNT
  logic [6:0] stored;
  logic       read_pending;
  logic [2:0] control_clk;

  // Read data is valid only in the cycle after the read, so a read is issued
  // only when the head is empty and no read is already in flight.
  assign read_enable = (stored != 7'd0) & ~head_valid & ~read_pending;

  cbt_clock_gate u_write_pointer_gate (
    .clk        (clk),
    .enable     (push | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk[0])
  );

  cbt_clock_gate u_read_pointer_gate (
    .clk        (clk),
    .enable     (read_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk[1])
  );

  cbt_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (push | read_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk[2])
  );

  always_ff @(posedge control_clk[0]) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always_ff @(posedge control_clk[1]) begin
    if (rst) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge control_clk[2]) begin
    if (rst) begin
      stored <= '0;
    end else begin
      stored <= stored + 7'(push) - 7'(read_enable);
    end
  end

  // HEAD REGISTER
  localparam int EVENT_BITS = 118;
  localparam int HEAD_GATES = (EVENT_BITS + 15) / 16;

  logic [HEAD_GATES-1:0] head_clk;
  logic [EVENT_BITS-1:0] head_word;

  assign pop = head_valid & head_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      read_pending <= read_enable;
      head_valid <= read_pending | (head_valid & ~head_ready);
    end
  end

  for (genvar g = 0; g < HEAD_GATES; g++) begin : g_head
    localparam int LOW = g * 16;
    localparam int WIDTH = EVENT_BITS - LOW < 16 ? EVENT_BITS - LOW : 16;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_pending | rst),
      .test_enable(scan_en),
      .gated_clk  (head_clk[g])
    );

    logic [WIDTH-1:0] slice_q;

    always_ff @(posedge head_clk[g]) begin
      slice_q <= read_word[LOW +: WIDTH];
    end

    assign head_word[LOW +: WIDTH] = slice_q;
  end

  assign head_key = head_word[43:0];
  assign head_mac = head_word[91:44];
  assign head_tag = head_word[107:92];
  assign head_ap = head_word[117:108];
  assign empty = ~head_valid & ~read_pending & (stored == 7'd0);

endmodule
