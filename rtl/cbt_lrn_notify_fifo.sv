// Notification FIFO from the sequencer to the CPU port.
module cbt_lrn_notify_fifo (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // SEQUENCER SIDE
  input  logic        push,
  input  logic [63:0] push_word,
  output logic [6:0]  room,
  output logic        freed,       // a word left at the port last cycle

  // NOTIFICATION PORT
  output logic        nt_valid,
  input  logic        nt_ready,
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

  // OUTPUT STAGE
  // nt_ready comes straight from the pin and steers only the load of the output
  // register and the two-word buffer in front of it. The read decision uses flops
  // alone, so it counts every word that could still need a place: the output word,
  // the buffered words and a read in flight. Three places keep the port at full rate.
  logic       load;
  logic       from_buffer;
  logic       next_valid;
  logic       take_buffer;
  logic       fill_buffer;
  logic       read_pending;
  logic [1:0] buffered;
  logic       buffer_write_slot;
  logic       buffer_read_slot;
  logic [2:0] in_flight;
  logic [6:0] stored;

  assign load = !nt_valid || nt_ready;
  assign from_buffer = buffered != 2'd0;
  assign next_valid = from_buffer || read_pending;
  assign take_buffer = load && from_buffer;
  assign fill_buffer = read_pending && !(load && !from_buffer);

  assign in_flight = 3'(nt_valid) + 3'(buffered) + 3'(read_pending);
  assign read_enable = stored != 7'd0 && in_flight < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      nt_valid <= 1'b0;
      read_pending <= 1'b0;
      buffered <= '0;
      buffer_write_slot <= 1'b0;
      buffer_read_slot <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (load) begin
        nt_valid <= next_valid;
      end
      buffered <= buffered + 2'(fill_buffer) - 2'(take_buffer);
      if (fill_buffer) begin
        buffer_write_slot <= !buffer_write_slot;
      end
      if (take_buffer) begin
        buffer_read_slot <= !buffer_read_slot;
      end
    end
  end

  // Buffer
  logic [63:0] buffer_word [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic       fill_here;
    logic [3:0] buffer_clk;

    assign fill_here = fill_buffer && buffer_write_slot == 1'(slot);

    for (genvar g = 0; g < 4; g++) begin : g_slice
      cbt_clock_gate u_gate (
        .clk        (clk),
        .enable     (fill_here | rst),
        .test_enable(scan_en),
        .gated_clk  (buffer_clk[g])
      );

      logic [15:0] slice_q;

      always_ff @(posedge buffer_clk[g]) begin
        slice_q <= read_word[g*16 +: 16];
      end

      assign buffer_word[slot][g*16 +: 16] = slice_q;
    end
  end

  // Output register
  logic [63:0] output_next;
  logic [3:0]  output_clk;

  assign output_next = from_buffer ? buffer_word[buffer_read_slot] : read_word;

  for (genvar g = 0; g < 4; g++) begin : g_output
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     ((load && next_valid) | rst),
      .test_enable(scan_en),
      .gated_clk  (output_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge output_clk[g]) begin
      slice_q <= output_next[g*16 +: 16];
    end

    assign nt_data[g*16 +: 16] = slice_q;
  end

  // Room is returned one cycle after the transfer, which keeps nt_ready off the
  // room counter.
  logic taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= nt_valid && nt_ready;
    end
  end

  assign freed = taken;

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

  // Room counts every word from its push until the cycle after its transfer.
  always_ff @(posedge room_clk) begin
    if (rst) begin
      room <= 7'(DEPTH);
    end else begin
      room <= room - 7'(push) + 7'(taken);
    end
  end

endmodule
