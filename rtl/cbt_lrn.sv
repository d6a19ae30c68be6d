// Learner partition holding the snoop extractor, VLAN map, event and notification FIFOs and the sequencer.
module cbt_lrn
  import cbt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,

  // SNOOP
  input  logic                      sn_valid,
  output logic                      sn_ready,
  input  logic [511:0]              sn_header,
  input  logic [15:0]               sn_meta,

  // NOTIFICATION
  output logic                      nt_valid,
  input  logic                      nt_ready,
  output logic [63:0]               nt_data,

  // LOOKUP
  input  logic                      lk_valid,
  input  logic [43:0]               lk_src_key,
  input  logic [43:0]               lk_dst_key,
  output logic                      lk_src_hit,
  output logic [15:0]               lk_src_tag,
  output logic [9:0]                lk_src_ap,
  output logic                      lk_dst_hit,
  output logic [15:0]               lk_dst_tag,
  output logic [9:0]                lk_dst_ap,

  input  logic                      age_tick,

  // UPDATE BUS
  output logic                      up_valid,
  output logic [2:0]                up_op,
  output logic [1:0]                up_way,
  output logic [INDEX_BITS-1:0]     up_index,
  output logic [43:0]               up_key,
  output logic [119:0]              up_data,
  output logic [7:0]                up_check,
  output logic [1:0]                up_copy,

  // READ-BACK BUS
  input  logic [3:0]                rb_valid,
  input  logic [3:0]                rb_done,
  input  logic [3:0]                rb_match,
  input  logic [3:0]                rb_hit,
  input  logic [3:0]                rb_sbe,
  input  logic [3:0]                rb_dbe,
  input  logic [4*INDEX_BITS-1:0]   rb_index,
  input  logic [479:0]              rb_data,
  input  logic [31:0]               rb_check,

  // AGING REPORTS
  input  logic [3:0]                ao_valid,
  input  logic [3:0]                ao_kind,
  input  logic [4*INDEX_BITS-1:0]   ao_index,
  input  logic [175:0]              ao_key,

  // CPU COMMANDS
  input  logic                      cpu_valid,
  input  logic [2:0]                cpu_op,
  input  logic [1:0]                cpu_way,
  input  logic [10:0]               cpu_index,
  input  logic [119:0]              cpu_data,
  input  logic [7:0]                cpu_check,
  input  logic [1:0]                cpu_copy,
  output logic                      cpu_done,
  output logic [1:0]                cpu_status,
  output logic [119:0]              cpu_rdata,
  output logic [7:0]                cpu_rcheck,
  output logic                      cpu_rvalid,
  output logic                      cpu_rhit,

  // EVENT COUNTS
  output logic                      ev_learned,
  output logic                      ev_moved,
  output logic                      ev_aged,
  output logic                      ev_insert_failed,
  output logic                      ev_uncorrectable,
  output logic                      ev_sn_malformed,
  output logic                      ev_sn_truncated
);

  // RESET
  logic rst_q_n;
  logic rst_n_sync;
  logic rst;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  assign rst_n_sync = rst_q_n | test_mode;
  assign rst = ~rst_n_sync;

  // Chains are stitched by the scan insertion script.
  assign scan_out = '0;

  // INPUT PORT REGISTERS
  // Every input but nt_ready is captured by a flop with no logic in front of it.
  // These flops have no reset because the top drives its outputs low in reset.
  // nt_ready goes straight to the notification output register, because a port
  // register on it would halve the rate of the port.
  logic                    lk_valid_q;
  logic [43:0]             lk_src_key_q;
  logic [43:0]             lk_dst_key_q;
  logic                    age_tick_q;
  logic                    sn_valid_q;
  logic [3:0]              rb_valid_q;
  logic [3:0]              rb_done_q;
  logic [3:0]              rb_match_q;
  logic [3:0]              rb_hit_q;
  logic [3:0]              rb_sbe_q;
  logic [3:0]              rb_dbe_q;
  logic [4*INDEX_BITS-1:0] rb_index_q;
  logic [479:0]            rb_data_q;
  logic [31:0]             rb_check_q;
  logic [3:0]              ao_valid_q;
  logic [3:0]              ao_kind_q;
  logic [4*INDEX_BITS-1:0] ao_index_q;
  logic [175:0]            ao_key_q;
  logic                    cpu_valid_q;
  logic [2:0]              cpu_op_q;
  logic [1:0]              cpu_way_q;
  logic [10:0]             cpu_index_q;
  logic [119:0]            cpu_data_q;
  logic [7:0]              cpu_check_q;
  logic [1:0]              cpu_copy_q;

  always_ff @(posedge clk) begin
    lk_valid_q <= lk_valid;
    lk_src_key_q <= lk_src_key;
    lk_dst_key_q <= lk_dst_key;
    age_tick_q <= age_tick;
    sn_valid_q <= sn_valid;
    rb_valid_q <= rb_valid;
    rb_done_q <= rb_done;
    rb_match_q <= rb_match;
    rb_hit_q <= rb_hit;
    rb_sbe_q <= rb_sbe;
    rb_dbe_q <= rb_dbe;
    rb_index_q <= rb_index;
    rb_data_q <= rb_data;
    rb_check_q <= rb_check;
    ao_valid_q <= ao_valid;
    ao_kind_q <= ao_kind;
    ao_index_q <= ao_index;
    ao_key_q <= ao_key;
    cpu_valid_q <= cpu_valid;
    cpu_op_q <= cpu_op;
    cpu_way_q <= cpu_way;
    cpu_index_q <= cpu_index;
    cpu_data_q <= cpu_data;
    cpu_check_q <= cpu_check;
    cpu_copy_q <= cpu_copy;
  end

  // The snoop frame register loads only while sn_ready is high, so that it
  // can hold a frame when the extractor is stalled.
  localparam int FRAME_BITS = 528;
  localparam int FRAME_GATES = FRAME_BITS / 16;

  logic [FRAME_BITS-1:0]  frame_q;
  logic [FRAME_BITS-1:0]  frame_pins;
  logic [FRAME_GATES-1:0] frame_clk;

  assign frame_pins = {sn_header, sn_meta};

  for (genvar g = 0; g < FRAME_GATES; g++) begin : g_frame
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (sn_ready | rst),
      .test_enable(scan_en),
      .gated_clk  (frame_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge frame_clk[g]) begin
      slice_q <= frame_pins[g*16 +: 16];
    end

    assign frame_q[g*16 +: 16] = slice_q;
  end

  // EXTRACTOR
  logic        map_hold;
  logic        map_lookup_valid;
  logic [11:0] map_lookup_vlan;
  logic [15:0] map_lookup_tag;
  logic        event_push;
  logic [43:0] event_key;
  logic [47:0] event_mac;
  logic [15:0] event_tag;
  logic [9:0]  event_ap;
  logic        event_pop;
  logic        sn_malformed;
  logic        sn_truncated;

  cbt_lrn_extract u_extract (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .port_valid      (sn_valid_q),
    .port_header     (frame_q[527:16]),
    .port_meta       (frame_q[15:0]),
    .sn_ready        (sn_ready),
    .map_hold        (map_hold),
    .map_lookup_valid(map_lookup_valid),
    .map_lookup_vlan (map_lookup_vlan),
    .map_tag         (map_lookup_tag),
    .event_push      (event_push),
    .event_key       (event_key),
    .event_mac       (event_mac),
    .event_tag       (event_tag),
    .event_ap        (event_ap),
    .event_pop       (event_pop),
    .malformed       (sn_malformed),
    .truncated       (sn_truncated)
  );

  // VLAN MAP
  logic        map_write;
  logic [11:0] map_vlan;
  logic [15:0] map_tag;
  logic        map_busy;

  cbt_lrn_map u_map (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .lookup_valid(map_lookup_valid),
    .lookup_vlan (map_lookup_vlan),
    .lookup_tag  (map_lookup_tag),
    .hold        (map_hold),
    .write       (map_write),
    .write_vlan  (map_vlan),
    .write_tag   (map_tag),
    .busy        (map_busy)
  );

  // EVENT FIFO
  logic        ev_valid;
  logic        ev_ready;
  logic [43:0] ev_key;
  logic [47:0] ev_mac;
  logic [15:0] ev_tag;
  logic [9:0]  ev_ap;
  logic        ev_fifo_empty;

  cbt_lrn_event_fifo u_event_fifo (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .scan_en   (scan_en),
    .push      (event_push),
    .push_key  (event_key),
    .push_mac  (event_mac),
    .push_tag  (event_tag),
    .push_ap   (event_ap),
    .head_valid(ev_valid),
    .head_ready(ev_ready),
    .head_key  (ev_key),
    .head_mac  (ev_mac),
    .head_tag  (ev_tag),
    .head_ap   (ev_ap),
    .pop       (event_pop),
    .empty     (ev_fifo_empty)
  );

  // NOTIFICATION FIFO
  logic        nt_push;
  logic [63:0] nt_word;
  logic [6:0]  nt_room;
  logic        nt_freed;

  cbt_lrn_notify_fifo u_notify_fifo (
    .clk       (clk),
    .rst_n_sync(rst_n_sync),
    .scan_en   (scan_en),
    .push      (nt_push),
    .push_word (nt_word),
    .room      (nt_room),
    .freed     (nt_freed),
    .nt_valid  (nt_valid),
    .nt_ready  (nt_ready),
    .nt_data   (nt_data)
  );

  // SEQUENCER
  logic                  seq_up_valid;
  logic [2:0]            seq_up_op;
  logic [1:0]            seq_up_way;
  logic [INDEX_BITS-1:0] seq_up_index;
  logic [43:0]           seq_up_key;
  logic [119:0]          seq_up_data;
  logic [7:0]            seq_up_check;
  logic [1:0]            seq_up_copy;
  logic                  seq_cpu_done;
  logic [1:0]            seq_cpu_status;
  logic [119:0]          seq_cpu_rdata;
  logic [7:0]            seq_cpu_rcheck;
  logic                  seq_cpu_rvalid;
  logic                  seq_cpu_rhit;
  logic                  seq_lk_src_hit;
  logic [15:0]           seq_lk_src_tag;
  logic [9:0]            seq_lk_src_ap;
  logic                  seq_lk_dst_hit;
  logic [15:0]           seq_lk_dst_tag;
  logic [9:0]            seq_lk_dst_ap;
  logic                  seq_ev_learned;
  logic                  seq_ev_moved;
  logic                  seq_ev_aged;
  logic                  seq_ev_insert_failed;
  logic                  seq_ev_uncorrectable;

  cbt_lrn_seq u_seq (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_key          (ev_key),
    .ev_mac          (ev_mac),
    .ev_tag          (ev_tag),
    .ev_ap           (ev_ap),
    .ev_fifo_empty   (ev_fifo_empty),
    .nt_push         (nt_push),
    .nt_word         (nt_word),
    .nt_room         (nt_room),
    .nt_freed        (nt_freed),
    .map_write       (map_write),
    .map_vlan        (map_vlan),
    .map_tag         (map_tag),
    .map_busy        (map_busy),
    .cpu_valid       (cpu_valid_q),
    .cpu_op          (cpu_op_q),
    .cpu_way         (cpu_way_q),
    .cpu_index       (cpu_index_q),
    .cpu_data        (cpu_data_q),
    .cpu_check       (cpu_check_q),
    .cpu_copy        (cpu_copy_q),
    .cpu_done        (seq_cpu_done),
    .cpu_status      (seq_cpu_status),
    .cpu_rdata       (seq_cpu_rdata),
    .cpu_rcheck      (seq_cpu_rcheck),
    .cpu_rvalid      (seq_cpu_rvalid),
    .cpu_rhit        (seq_cpu_rhit),
    .up_valid        (seq_up_valid),
    .up_op           (seq_up_op),
    .up_way          (seq_up_way),
    .up_index        (seq_up_index),
    .up_key          (seq_up_key),
    .up_data         (seq_up_data),
    .up_check        (seq_up_check),
    .up_copy         (seq_up_copy),
    .rb_valid        (rb_valid_q),
    .rb_done         (rb_done_q),
    .rb_match        (rb_match_q),
    .rb_hit          (rb_hit_q),
    .rb_sbe          (rb_sbe_q),
    .rb_dbe          (rb_dbe_q),
    .rb_index        (rb_index_q),
    .rb_data         (rb_data_q),
    .rb_check        (rb_check_q),
    .ao_valid        (ao_valid_q),
    .ao_kind         (ao_kind_q),
    .ao_index        (ao_index_q),
    .ao_key          (ao_key_q),
    .age_tick        (age_tick_q),
    .lk_valid        (lk_valid_q),
    .lk_src_key      (lk_src_key_q),
    .lk_dst_key      (lk_dst_key_q),
    .lk_src_hit      (seq_lk_src_hit),
    .lk_src_tag      (seq_lk_src_tag),
    .lk_src_ap       (seq_lk_src_ap),
    .lk_dst_hit      (seq_lk_dst_hit),
    .lk_dst_tag      (seq_lk_dst_tag),
    .lk_dst_ap       (seq_lk_dst_ap),
    .ev_learned      (seq_ev_learned),
    .ev_moved        (seq_ev_moved),
    .ev_aged         (seq_ev_aged),
    .ev_insert_failed(seq_ev_insert_failed),
    .ev_uncorrectable(seq_ev_uncorrectable)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_src_hit <= 1'b0;
      lk_src_tag <= '0;
      lk_src_ap <= '0;
      lk_dst_hit <= 1'b0;
      lk_dst_tag <= '0;
      lk_dst_ap <= '0;
      up_valid <= 1'b0;
      cpu_done <= 1'b0;
      cpu_status <= '0;
      cpu_rvalid <= 1'b0;
      cpu_rhit <= 1'b0;
      ev_learned <= 1'b0;
      ev_moved <= 1'b0;
      ev_aged <= 1'b0;
      ev_insert_failed <= 1'b0;
      ev_uncorrectable <= 1'b0;
      ev_sn_malformed <= 1'b0;
      ev_sn_truncated <= 1'b0;
    end else begin
      lk_src_hit <= seq_lk_src_hit;
      lk_src_tag <= seq_lk_src_tag;
      lk_src_ap <= seq_lk_src_ap;
      lk_dst_hit <= seq_lk_dst_hit;
      lk_dst_tag <= seq_lk_dst_tag;
      lk_dst_ap <= seq_lk_dst_ap;
      up_valid <= seq_up_valid;
      cpu_done <= seq_cpu_done;
      cpu_status <= seq_cpu_status;
      cpu_rvalid <= seq_cpu_rvalid;
      cpu_rhit <= seq_cpu_rhit;
      ev_learned <= seq_ev_learned;
      ev_moved <= seq_ev_moved;
      ev_aged <= seq_ev_aged;
      ev_insert_failed <= seq_ev_insert_failed;
      ev_uncorrectable <= seq_ev_uncorrectable;
      ev_sn_malformed <= sn_malformed;
      ev_sn_truncated <= sn_truncated;
    end
  end

  // The update command and the CPU read data change only with their valid,
  // so their port registers are clock gated by it.
  localparam int COMMAND_BITS = 3 + 2 + INDEX_BITS + 44 + 120 + 8 + 2;
  localparam int COMMAND_GATES = (COMMAND_BITS + 15) / 16;

  logic [COMMAND_BITS-1:0]  command_d;
  logic [COMMAND_BITS-1:0]  command_q;
  logic [COMMAND_GATES-1:0] command_clk;

  assign command_d = {seq_up_op, seq_up_way, seq_up_index, seq_up_key, seq_up_data, seq_up_check, seq_up_copy};
  assign {up_op, up_way, up_index, up_key, up_data, up_check, up_copy} = command_q;

  for (genvar g = 0; g < COMMAND_GATES; g++) begin : g_command
    localparam int LOW = g * 16;
    localparam int WIDTH = COMMAND_BITS - LOW < 16 ? COMMAND_BITS - LOW : 16;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (seq_up_valid | rst),
      .test_enable(scan_en),
      .gated_clk  (command_clk[g])
    );

    logic [WIDTH-1:0] slice_q;

    always_ff @(posedge command_clk[g]) begin
      slice_q <= command_d[LOW +: WIDTH];
    end

    assign command_q[LOW +: WIDTH] = slice_q;
  end

  localparam int READ_BITS = 120 + 8;
  localparam int READ_GATES = READ_BITS / 16;

  logic [READ_BITS-1:0]  read_d;
  logic [READ_BITS-1:0]  read_q;
  logic [READ_GATES-1:0] read_clk;

  assign read_d = {seq_cpu_rcheck, seq_cpu_rdata};
  assign {cpu_rcheck, cpu_rdata} = read_q;

  for (genvar g = 0; g < READ_GATES; g++) begin : g_read
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (seq_cpu_done | rst),
      .test_enable(scan_en),
      .gated_clk  (read_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge read_clk[g]) begin
      slice_q <= read_d[g*16 +: 16];
    end

    assign read_q[g*16 +: 16] = slice_q;
  end

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;
  // verilator lint_on UNUSEDSIGNAL

endmodule
