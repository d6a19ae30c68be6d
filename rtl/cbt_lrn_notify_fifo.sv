// Notification FIFO from the sequencer to the CPU port.
module cbt_lrn_notify_fifo (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // SEQUENCER SIDE
  input  logic        push,
  input  logic [63:0] push_word,
  output logic [6:0]  room,

  // NOTIFICATION PORT
  output logic        nt_valid,
  input  logic        nt_ready_q,
  output logic [63:0] nt_data
);

  localparam int DEPTH = 64;

  logic rst;

  assign rst = ~rst_n_sync;

  // PUSH REGISTER
  logic        write_enable;
  logic [63:0] write_word;
  logic [3:0]  write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= push;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_write
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (push | rst),
      .test_enable(scan_en),
      .gated_clk  (write_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge write_clk[g]) begin
      slice_q <= push_word[g*16 +: 16];
    end

    assign write_word[g*16 +: 16] = slice_q;
  end

  // STORAGE
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic        read_enable;
  logic [63:0] read_word;

  cbt_rf_64x64 u_rf (
    .clk         (clk),
    .write_enable(write_enable),
    .write_addr  (write_pointer),
    .write_data  (write_word),
    .read_enable (read_enable),
    .read_addr   (read_pointer),
    .read_data   (read_word)
  );

  // OUTPUT HANDSHAKE
  // nt_ready is seen one cycle late through its port register, so a word is
  // shown for one cycle with nt_valid and then held back for one cycle until
  // it is known whether it was taken. A word that was not taken is shown
  // again, and a word that was taken is never shown twice.
  logic       output_full;
  logic       check;
  logic       taken;
  logic       read_pending;
  logic [6:0] stored;

  assign taken = check & nt_ready_q;
  assign read_enable = (stored != 7'd0) & ~read_pending & (~output_full | taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      output_full <= 1'b0;
      nt_valid <= 1'b0;
      check <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      check <= nt_valid;
      read_pending <= read_enable;
      if (read_pending) begin
        output_full <= 1'b1;
        nt_valid <= 1'b1;
      end else if (taken) begin
        output_full <= 1'b0;
        nt_valid <= 1'b0;
      end else begin
        nt_valid <= check & output_full;
      end
    end
  end

  logic [3:0] output_clk;

  for (genvar g = 0; g < 4; g++) begin : g_output
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (read_pending | rst),
      .test_enable(scan_en),
      .gated_clk  (output_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge output_clk[g]) begin
      slice_q <= read_word[g*16 +: 16];
    end

    assign nt_data[g*16 +: 16] = slice_q;
  end

  // POINTERS, COUNT AND ROOM
  logic [2:0] control_clk;
  logic       room_clk;

  cbt_clock_gate u_write_pointer_gate (
    .clk        (clk),
    .enable     (write_enable | rst),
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
    .enable     (write_enable | read_enable | rst),
    .test_enable(scan_en),
    .gated_clk  (control_clk[2])
  );

  cbt_clock_gate u_room_gate (
    .clk        (clk),
    .enable     (push | taken | rst),
    .test_enable(scan_en),
    .gated_clk  (room_clk)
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
      stored <= stored + 7'(write_enable) - 7'(read_enable);
    end
  end

  // Room counts every word from its push until it is taken at the port.
  always_ff @(posedge room_clk) begin
    if (rst) begin
      room <= 7'(DEPTH);
    end else begin
      room <= room - 7'(push) + 7'(taken);
    end
  end

endmodule
