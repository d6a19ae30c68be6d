// One way of the cuckoo table, stored twice, with its lookups, update commands and aging sweep.
module cbt_way
  import cbt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            way_id,
  input  logic                  scan_en,
  input  logic                  test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]            scan_out,

  // LOOKUP
  input  logic                  lk_valid,
  input  logic [KEY_BITS-1:0]   lk_src_key,
  input  logic [KEY_BITS-1:0]   lk_dst_key,
  output logic                  lk_src_hit,
  output logic [15:0]           lk_src_tag,
  output logic [9:0]            lk_src_ap,
  output logic                  lk_src_sbe,
  output logic                  lk_src_dbe,
  output logic                  lk_dst_hit,
  output logic [15:0]           lk_dst_tag,
  output logic [9:0]            lk_dst_ap,
  output logic                  lk_dst_sbe,
  output logic                  lk_dst_dbe,

  // AGING TICK
  input  logic                  age_tick,

  // UPDATE BUS
  input  logic                  up_valid,
  input  logic [2:0]            up_op,
  input  logic [1:0]            up_way,
  input  logic [INDEX_BITS-1:0] up_index,
  input  logic [KEY_BITS-1:0]   up_key,
  input  logic [DATA_BITS-1:0]  up_data,
  input  logic [CHECK_BITS-1:0] up_check,
  input  logic [1:0]            up_copy,

  // READ-BACK
  output logic                  rb_valid,
  output logic                  rb_done,
  output logic                  rb_match,
  output logic                  rb_hit,
  output logic                  rb_sbe,
  output logic                  rb_dbe,
  output logic [INDEX_BITS-1:0] rb_index,
  output logic [DATA_BITS-1:0]  rb_data,
  output logic [CHECK_BITS-1:0] rb_check,

  // AGE-OUT REPORT
  output logic                  ao_valid,
  output logic                  ao_kind,
  output logic [INDEX_BITS-1:0] ao_index,
  output logic [KEY_BITS-1:0]   ao_key
);

  // RESET
  localparam int FLAG_RESETS = WAY_ENTRIES / 64;

  logic                   rst_q_n;
  logic                   reset;
  logic [FLAG_RESETS-1:0] flags_reset_q;    // one for every four flag banks
  logic [FLAG_RESETS-1:0] flags_reset;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_n;
  end

  assign reset = !(rst_q_n || test_mode);

  // The flag array has its own reset registers, stored inverted so that synthesis does
  // not merge them with rst_q_n. Each of them resets four banks of the array, and they
  // are kept, because synthesis would otherwise merge them into one.
  for (genvar copy = 0; copy < FLAG_RESETS; copy++) begin : flags_reset_copy
    (* keep *) always_ff @(posedge clk) begin
      flags_reset_q[copy] <= !rst_n;
    end
  end

  assign flags_reset = flags_reset_q & {FLAG_RESETS{!test_mode}};

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // INPUT PORT REGISTERS
  logic [WAYS-1:0]       way_select_q;
  logic                  lk_valid_q;
  logic [KEY_BITS-1:0]   lk_src_key_q;
  logic [KEY_BITS-1:0]   lk_dst_key_q;
  logic                  age_tick_q;
  logic                  up_valid_q;
  logic [2:0]            up_op_q;
  logic [1:0]            up_way_q;
  logic [INDEX_BITS-1:0] up_index_q;
  logic [KEY_BITS-1:0]   up_key_q;
  logic [DATA_BITS-1:0]  up_data_q;
  logic [CHECK_BITS-1:0] up_check_q;
  logic [1:0]            up_copy_q;

  always_ff @(posedge clk) begin
    way_select_q <= WAYS'(1) << way_id;
    lk_valid_q <= lk_valid;
    lk_src_key_q <= lk_src_key;
    lk_dst_key_q <= lk_dst_key;
    age_tick_q <= age_tick;
    up_valid_q <= up_valid;
    up_op_q <= up_op;
    up_way_q <= up_way;
    up_index_q <= up_index;
    up_key_q <= up_key;
    up_data_q <= up_data;
    up_check_q <= up_check;
    up_copy_q <= up_copy;
  end

  // LOOKUP PIPELINES
  logic [MACROS_PER_COPY-1:0]           src_use;
  logic [MACROS_PER_COPY-1:0]           dst_use;
  logic [7:0]                           src_addr;
  logic [7:0]                           dst_addr;
  logic [MACROS_PER_COPY*WORD_BITS-1:0] rdata_a;
  logic [MACROS_PER_COPY*WORD_BITS-1:0] rdata_b;
  logic [INDEX_BITS-5:0]                src_flag_group;
  logic [INDEX_BITS-5:0]                dst_flag_group;
  logic [15:0]                          src_flag_valid;
  logic [15:0]                          dst_flag_valid;
  logic                                 src_hit_set;
  logic                                 dst_hit_set;
  logic [INDEX_BITS-1:0]                src_hit_index;
  logic [INDEX_BITS-1:0]                dst_hit_index;
  logic                                 kill;

  logic                                 event_enable;
  logic [INDEX_BITS-1:0]                event_index;
  logic                                 event_set_valid;
  logic                                 event_clear_valid;
  logic                                 event_clear_hit;

  assign kill = event_enable && (event_set_valid || event_clear_valid);

  cbt_way_lookup u_lookup_src (
    .clk          (clk),
    .reset        (reset),
    .way_select   (way_select_q),
    .valid        (lk_valid_q),
    .key          (lk_src_key_q),
    .macro_use    (src_use),
    .macro_addr   (src_addr),
    .read_data    (rdata_a),
    .flag_group   (src_flag_group),
    .flag_valid   (src_flag_valid),
    .kill         (kill),
    .kill_written (event_set_valid),
    .kill_index   (event_index),
    .hit_set      (src_hit_set),
    .hit_set_index(src_hit_index),
    .hit          (lk_src_hit),
    .tag          (lk_src_tag),
    .ap           (lk_src_ap),
    .sbe          (lk_src_sbe),
    .dbe          (lk_src_dbe)
  );

  cbt_way_lookup u_lookup_dst (
    .clk          (clk),
    .reset        (reset),
    .way_select   (way_select_q),
    .valid        (lk_valid_q),
    .key          (lk_dst_key_q),
    .macro_use    (dst_use),
    .macro_addr   (dst_addr),
    .read_data    (rdata_b),
    .flag_group   (dst_flag_group),
    .flag_valid   (dst_flag_valid),
    .kill         (kill),
    .kill_written (event_set_valid),
    .kill_index   (event_index),
    .hit_set      (dst_hit_set),
    .hit_set_index(dst_hit_index),
    .hit          (lk_dst_hit),
    .tag          (lk_dst_tag),
    .ap           (lk_dst_ap),
    .sbe          (lk_dst_sbe),
    .dbe          (lk_dst_dbe)
  );

  // COMMANDS AND AGING
  logic [MACROS_PER_COPY-1:0] update_ce_a;
  logic [MACROS_PER_COPY-1:0] update_we_a;
  logic [7:0]                 update_addr_a;
  logic [WORD_BITS-1:0]       update_wdata_a;
  logic [MACROS_PER_COPY-1:0] update_ce_b;
  logic [MACROS_PER_COPY-1:0] update_we_b;
  logic [7:0]                 update_addr_b;
  logic [WORD_BITS-1:0]       update_wdata_b;
  logic [2**(INDEX_BITS-4)-1:0] update_flag_row;
  logic [15:0]                update_flag_valid;
  logic [15:0]                update_flag_hit;

  cbt_way_command u_command (
    .clk              (clk),
    .reset            (reset),
    .way_select       (way_select_q),
    .up_valid         (up_valid_q),
    .up_op            (up_op_q),
    .up_way           (up_way_q),
    .up_index         (up_index_q),
    .up_key           (up_key_q),
    .up_data          (up_data_q),
    .up_check         (up_check_q),
    .up_copy          (up_copy_q),
    .age_tick         (age_tick_q),
    .src_use          (src_use),
    .dst_use          (dst_use),
    .ce_a             (update_ce_a),
    .we_a             (update_we_a),
    .addr_a           (update_addr_a),
    .wdata_a          (update_wdata_a),
    .ce_b             (update_ce_b),
    .we_b             (update_we_b),
    .addr_b           (update_addr_b),
    .wdata_b          (update_wdata_b),
    .rdata_a          (rdata_a),
    .rdata_b          (rdata_b),
    .flag_row         (update_flag_row),
    .flag_valid       (update_flag_valid),
    .flag_hit         (update_flag_hit),
    .src_hit_set      (src_hit_set),
    .src_hit_index    (src_hit_index),
    .dst_hit_set      (dst_hit_set),
    .dst_hit_index    (dst_hit_index),
    .event_enable     (event_enable),
    .event_index      (event_index),
    .event_set_valid  (event_set_valid),
    .event_clear_valid(event_clear_valid),
    .event_clear_hit  (event_clear_hit),
    .rb_valid         (rb_valid),
    .rb_done          (rb_done),
    .rb_match         (rb_match),
    .rb_hit           (rb_hit),
    .rb_sbe           (rb_sbe),
    .rb_dbe           (rb_dbe),
    .rb_index         (rb_index),
    .rb_data          (rb_data),
    .rb_check         (rb_check),
    .ao_valid         (ao_valid),
    .ao_kind          (ao_kind),
    .ao_index         (ao_index),
    .ao_key           (ao_key)
  );

  // VALID AND HIT BITS
  cbt_way_flags u_flags (
    .clk              (clk),
    .reset            (flags_reset),
    .scan_en          (scan_en),
    .src_set          (src_hit_set),
    .src_set_index    (src_hit_index),
    .dst_set          (dst_hit_set),
    .dst_set_index    (dst_hit_index),
    .event_enable     (event_enable),
    .event_index      (event_index),
    .event_set_valid  (event_set_valid),
    .event_clear_valid(event_clear_valid),
    .event_clear_hit  (event_clear_hit),
    .src_read_group   (src_flag_group),
    .src_read_valid   (src_flag_valid),
    .dst_read_group   (dst_flag_group),
    .dst_read_valid   (dst_flag_valid),
    .update_read_row  (update_flag_row),
    .update_read_valid(update_flag_valid),
    .update_read_hit  (update_flag_hit)
  );

  // MACROS
  // Copy A (source lookups) is the first half of the macros, copy B (destination
  // lookups) the second. A lookup takes its macro over from the command registers, and
  // a write to both copies is held off when a lookup takes the macro in either copy.
  for (genvar k = 0; k < MACROS_PER_COPY; k++) begin : copy_a
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign ce = src_use[k] || update_ce_a[k];
    assign we = update_we_a[k] && !src_use[k] && !(update_we_b[k] && dst_use[k]);
    assign addr = src_use[k] ? src_addr : update_addr_a;

    cbt_ram_256x128 u_ram (
      .clk  (clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(update_wdata_a),
      .rdata(rdata_a[k * WORD_BITS +: WORD_BITS])
    );
  end

  for (genvar k = 0; k < MACROS_PER_COPY; k++) begin : copy_b
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign ce = dst_use[k] || update_ce_b[k];
    assign we = update_we_b[k] && !dst_use[k] && !(update_we_a[k] && src_use[k]);
    assign addr = dst_use[k] ? dst_addr : update_addr_b;

    cbt_ram_256x128 u_ram (
      .clk  (clk),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(update_wdata_b),
      .rdata(rdata_b[k * WORD_BITS +: WORD_BITS])
    );
  end

endmodule
