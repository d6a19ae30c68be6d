// Top-level logic between the pins and the partitions.
module cbt_hub
  import cbt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  output logic                        core_rst_n,         // synchronized core reset for the partitions

  // LOOKUP PINS
  input  logic                        lk_req_valid,
  input  logic [KEY_BITS-1:0]         lk_req_src_key,
  input  logic [KEY_BITS-1:0]         lk_req_dst_key,
  output logic                        lk_rsp_valid,
  output logic                        lk_rsp_src_hit,
  output logic [15:0]                 lk_rsp_src_tag,
  output logic [9:0]                  lk_rsp_src_ap,
  output logic                        lk_rsp_dst_hit,
  output logic [15:0]                 lk_rsp_dst_tag,
  output logic [9:0]                  lk_rsp_dst_ap,

  // APB PINS
  input  logic                        apb_pclk,
  input  logic                        apb_presetn,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  // LOOKUP FAN-OUT
  output logic                        lk_valid,
  output logic [KEY_BITS-1:0]         lk_src_key,
  output logic [KEY_BITS-1:0]         lk_dst_key,

  // LOOKUP RESULTS
  input  logic [WAYS-1:0]             way_src_hit,
  input  logic [WAYS*16-1:0]          way_src_tag,
  input  logic [WAYS*10-1:0]          way_src_ap,
  input  logic [WAYS-1:0]             way_src_sbe,
  input  logic [WAYS-1:0]             way_src_dbe,
  input  logic [WAYS-1:0]             way_dst_hit,
  input  logic [WAYS*16-1:0]          way_dst_tag,
  input  logic [WAYS*10-1:0]          way_dst_ap,
  input  logic [WAYS-1:0]             way_dst_sbe,
  input  logic [WAYS-1:0]             way_dst_dbe,
  input  logic                        stash_src_hit,
  input  logic [15:0]                 stash_src_tag,
  input  logic [9:0]                  stash_src_ap,
  input  logic                        stash_dst_hit,
  input  logic [15:0]                 stash_dst_tag,
  input  logic [9:0]                  stash_dst_ap,

  // UPDATE BUS
  input  logic                        lrn_up_valid,
  input  logic [2:0]                  lrn_up_op,
  input  logic [1:0]                  lrn_up_way,
  input  logic [INDEX_BITS-1:0]       lrn_up_index,
  input  logic [KEY_BITS-1:0]         lrn_up_key,
  input  logic [DATA_BITS-1:0]        lrn_up_data,
  input  logic [CHECK_BITS-1:0]       lrn_up_check,
  input  logic [1:0]                  lrn_up_copy,
  output logic                        up_valid,
  output logic [2:0]                  up_op,
  output logic [1:0]                  up_way,
  output logic [INDEX_BITS-1:0]       up_index,
  output logic [KEY_BITS-1:0]         up_key,
  output logic [DATA_BITS-1:0]        up_data,
  output logic [CHECK_BITS-1:0]       up_check,
  output logic [1:0]                  up_copy,

  // READ-BACK BUS
  input  logic [WAYS-1:0]             way_rb_valid,
  input  logic [WAYS-1:0]             way_rb_done,
  input  logic [WAYS-1:0]             way_rb_match,
  input  logic [WAYS-1:0]             way_rb_hit,
  input  logic [WAYS-1:0]             way_rb_sbe,
  input  logic [WAYS-1:0]             way_rb_dbe,
  input  logic [WAYS*INDEX_BITS-1:0]  way_rb_index,
  input  logic [WAYS*DATA_BITS-1:0]   way_rb_data,
  input  logic [WAYS*CHECK_BITS-1:0]  way_rb_check,
  output logic [WAYS-1:0]             rb_valid,
  output logic [WAYS-1:0]             rb_done,
  output logic [WAYS-1:0]             rb_match,
  output logic [WAYS-1:0]             rb_hit,
  output logic [WAYS-1:0]             rb_sbe,
  output logic [WAYS-1:0]             rb_dbe,
  output logic [WAYS*INDEX_BITS-1:0]  rb_index,
  output logic [WAYS*DATA_BITS-1:0]   rb_data,
  output logic [WAYS*CHECK_BITS-1:0]  rb_check,

  // REPORTS
  input  logic [WAYS-1:0]             way_ao_valid,
  input  logic [WAYS-1:0]             way_ao_kind,
  input  logic [WAYS*INDEX_BITS-1:0]  way_ao_index,
  input  logic [WAYS*KEY_BITS-1:0]    way_ao_key,
  output logic [WAYS-1:0]             ao_valid,
  output logic [WAYS-1:0]             ao_kind,
  output logic [WAYS*INDEX_BITS-1:0]  ao_index,
  output logic [WAYS*KEY_BITS-1:0]    ao_key,

  output logic                        age_tick,

  // TABLE COMMANDS
  output logic                        cpu_valid,
  output logic [2:0]                  cpu_op,
  output logic [1:0]                  cpu_way,
  output logic [10:0]                 cpu_index,
  output logic [DATA_BITS-1:0]        cpu_data,
  output logic [CHECK_BITS-1:0]       cpu_check,
  output logic [1:0]                  cpu_copy,
  input  logic                        cpu_done,
  input  logic [1:0]                  cpu_status,
  input  logic [DATA_BITS-1:0]        cpu_rdata,
  input  logic [CHECK_BITS-1:0]       cpu_rcheck,
  input  logic                        cpu_rvalid,
  input  logic                        cpu_rhit,

  // LEARNER EVENTS
  input  logic                        ev_learned,
  input  logic                        ev_moved,
  input  logic                        ev_aged,
  input  logic                        ev_insert_failed,
  input  logic                        ev_uncorrectable,
  input  logic                        ev_sn_malformed,
  input  logic                        ev_sn_truncated
);

  localparam int GATE_FLOPS = 16;
  localparam int UP_BITS = 3 + 2 + INDEX_BITS + KEY_BITS + DATA_BITS + CHECK_BITS + 2;
  localparam int RB_BITS = 5 + INDEX_BITS + DATA_BITS + CHECK_BITS;
  localparam int AO_BITS = 1 + INDEX_BITS + KEY_BITS;
  localparam int AGE_INTERVAL_MIN = 4096;

  logic        apb_rst_n;
  logic        rst_q_n;
  logic        reset;

  logic [4:0]  lookup_valid_delay;
  logic        merge_valid;
  logic        merge_src_hit;
  logic [15:0] merge_src_tag;
  logic [9:0]  merge_src_ap;
  logic        merge_dst_hit;
  logic [15:0] merge_dst_tag;
  logic [9:0]  merge_dst_ap;
  logic        select_src_hit;
  logic [15:0] select_src_tag;
  logic [9:0]  select_src_ap;
  logic        select_dst_hit;
  logic [15:0] select_dst_tag;
  logic [9:0]  select_dst_ap;
  logic [7:0]  merge_sbe;
  logic [7:0]  merge_dbe;
  logic [3:0]  lookup_sbe_count;
  logic [3:0]  lookup_dbe_count;

  logic [UP_BITS-1:0] up_next;
  logic [UP_BITS-1:0] up_q;

  logic        age_enable;
  logic [31:0] age_interval;
  logic        age_interval_load;
  logic [31:0] age_period;
  logic [31:0] age_count;
  logic        age_due;

  logic        event_learned;
  logic        event_moved;
  logic        event_aged;
  logic        event_insert_failed;
  logic        event_uncorrectable;
  logic        event_sn_malformed;
  logic        event_sn_truncated;

  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_ready;

  // RESETS
  cbt_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  cbt_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .test_mode (test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // Registered once more, as at every partition edge, so the hub and the
  // partitions leave reset on the same edge.
  always_ff @(posedge clk) begin
    rst_q_n <= core_rst_n;
  end

  assign reset = !(rst_q_n || test_mode);

  // LOOKUP INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= lk_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk_src_key <= lk_req_src_key;
    lk_dst_key <= lk_req_dst_key;
  end

  // LOOKUP VALID DELAY
  // Follows the request through the partition input, the three WAY stages and
  // the partition output registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid_delay <= '0;
    end else begin
      lookup_valid_delay <= {lookup_valid_delay[3:0], lk_valid};
    end
  end

  // PRIORITY MERGE
  always_comb begin
    select_src_hit = stash_src_hit || (|way_src_hit);
    select_src_tag = '0;
    select_src_ap = '0;
    select_dst_hit = stash_dst_hit || (|way_dst_hit);
    select_dst_tag = '0;
    select_dst_ap = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_src_hit[w]) begin
        select_src_tag = way_src_tag[w*16 +: 16];
        select_src_ap = way_src_ap[w*10 +: 10];
      end
      if (way_dst_hit[w]) begin
        select_dst_tag = way_dst_tag[w*16 +: 16];
        select_dst_ap = way_dst_ap[w*10 +: 10];
      end
    end
    if (stash_src_hit) begin
      select_src_tag = stash_src_tag;
      select_src_ap = stash_src_ap;
    end
    if (stash_dst_hit) begin
      select_dst_tag = stash_dst_tag;
      select_dst_ap = stash_dst_ap;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_src_hit <= 1'b0;
      merge_src_tag <= '0;
      merge_src_ap <= '0;
      merge_dst_hit <= 1'b0;
      merge_dst_tag <= '0;
      merge_dst_ap <= '0;
      merge_sbe <= '0;
      merge_dbe <= '0;
    end else begin
      merge_valid <= lookup_valid_delay[4];
      merge_src_hit <= select_src_hit;
      merge_src_tag <= select_src_tag;
      merge_src_ap <= select_src_ap;
      merge_dst_hit <= select_dst_hit;
      merge_dst_tag <= select_dst_tag;
      merge_dst_ap <= select_dst_ap;
      merge_sbe <= {way_dst_sbe, way_src_sbe};
      merge_dbe <= {way_dst_dbe, way_src_dbe};
    end
  end

  // LOOKUP OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_rsp_valid <= 1'b0;
      lk_rsp_src_hit <= 1'b0;
      lk_rsp_src_tag <= '0;
      lk_rsp_src_ap <= '0;
      lk_rsp_dst_hit <= 1'b0;
      lk_rsp_dst_tag <= '0;
      lk_rsp_dst_ap <= '0;
    end else begin
      lk_rsp_valid <= merge_valid;
      lk_rsp_src_hit <= merge_src_hit;
      lk_rsp_src_tag <= merge_src_tag;
      lk_rsp_src_ap <= merge_src_ap;
      lk_rsp_dst_hit <= merge_dst_hit;
      lk_rsp_dst_tag <= merge_dst_tag;
      lk_rsp_dst_ap <= merge_dst_ap;
    end
  end

  // LOOKUP ERROR COUNTS
  function automatic logic [3:0] bit_count(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {3'd0, bits[i]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_sbe_count <= '0;
      lookup_dbe_count <= '0;
    end else begin
      lookup_sbe_count <= bit_count(merge_sbe);
      lookup_dbe_count <= bit_count(merge_dbe);
    end
  end

  // UPDATE BUS REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      up_valid <= 1'b0;
    end else begin
      up_valid <= lrn_up_valid;
    end
  end

  assign up_next = {lrn_up_op, lrn_up_way, lrn_up_index, lrn_up_key, lrn_up_data, lrn_up_check, lrn_up_copy};

  for (genvar g = 0; g < (UP_BITS + GATE_FLOPS - 1) / GATE_FLOPS; g++) begin : g_up
    localparam int LSB = GATE_FLOPS * g;
    localparam int MSB = (LSB + GATE_FLOPS > UP_BITS) ? UP_BITS - 1 : LSB + GATE_FLOPS - 1;
    logic gated_clk;
    logic [MSB-LSB:0] group_q;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (lrn_up_valid || reset),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      group_q <= up_next[MSB:LSB];
    end

    assign up_q[MSB:LSB] = group_q;
  end

  assign {up_op, up_way, up_index, up_key, up_data, up_check, up_copy} = up_q;

  // READ-BACK AND REPORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      rb_valid <= '0;
      ao_valid <= '0;
    end else begin
      rb_valid <= way_rb_valid;
      ao_valid <= way_ao_valid;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [RB_BITS-1:0] rb_next;
    logic [RB_BITS-1:0] rb_q;
    logic [AO_BITS-1:0] ao_next;
    logic [AO_BITS-1:0] ao_q;

    assign rb_next = {
      way_rb_done[w],
      way_rb_match[w],
      way_rb_hit[w],
      way_rb_sbe[w],
      way_rb_dbe[w],
      way_rb_index[w*INDEX_BITS +: INDEX_BITS],
      way_rb_data[w*DATA_BITS +: DATA_BITS],
      way_rb_check[w*CHECK_BITS +: CHECK_BITS]
    };

    assign ao_next = {
      way_ao_kind[w],
      way_ao_index[w*INDEX_BITS +: INDEX_BITS],
      way_ao_key[w*KEY_BITS +: KEY_BITS]
    };

    for (genvar g = 0; g < (RB_BITS + GATE_FLOPS - 1) / GATE_FLOPS; g++) begin : g_rb
      localparam int LSB = GATE_FLOPS * g;
      localparam int MSB = (LSB + GATE_FLOPS > RB_BITS) ? RB_BITS - 1 : LSB + GATE_FLOPS - 1;
      logic gated_clk;
      logic [MSB-LSB:0] group_q;

      cbt_clock_gate u_gate (
        .clk        (clk),
        .enable     (way_rb_valid[w] || reset),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        group_q <= rb_next[MSB:LSB];
      end

      assign rb_q[MSB:LSB] = group_q;
    end

    // A report is held by its WAY until acknowledged, so the fields are taken
    // only while it is raised.
    for (genvar g = 0; g < (AO_BITS + GATE_FLOPS - 1) / GATE_FLOPS; g++) begin : g_ao
      localparam int LSB = GATE_FLOPS * g;
      localparam int MSB = (LSB + GATE_FLOPS > AO_BITS) ? AO_BITS - 1 : LSB + GATE_FLOPS - 1;
      logic gated_clk;
      logic [MSB-LSB:0] group_q;

      cbt_clock_gate u_gate (
        .clk        (clk),
        .enable     (way_ao_valid[w] || reset),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        group_q <= ao_next[MSB:LSB];
      end

      assign ao_q[MSB:LSB] = group_q;
    end

    assign {
      rb_done[w],
      rb_match[w],
      rb_hit[w],
      rb_sbe[w],
      rb_dbe[w],
      rb_index[w*INDEX_BITS +: INDEX_BITS],
      rb_data[w*DATA_BITS +: DATA_BITS],
      rb_check[w*CHECK_BITS +: CHECK_BITS]
    } = rb_q;

    assign {
      ao_kind[w],
      ao_index[w*INDEX_BITS +: INDEX_BITS],
      ao_key[w*KEY_BITS +: KEY_BITS]
    } = ao_q;
  end

  // AGE TICK
  // The counter is reloaded while aging is off and when AGE_INTERVAL is written,
  // so a new interval applies from the write. Intervals below 4096 cycles count
  // as 4096.
  assign age_period = (age_interval < 32'(AGE_INTERVAL_MIN)) ? 32'(AGE_INTERVAL_MIN) : age_interval;
  assign age_due = age_count == 32'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      age_count <= '0;
    end else if (!age_enable || age_interval_load || age_due) begin
      age_count <= age_period;
    end else begin
      age_count <= age_count - 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_tick <= 1'b0;
    end else begin
      age_tick <= age_enable && !age_interval_load && age_due;
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_learned <= 1'b0;
      event_moved <= 1'b0;
      event_aged <= 1'b0;
      event_insert_failed <= 1'b0;
      event_uncorrectable <= 1'b0;
      event_sn_malformed <= 1'b0;
      event_sn_truncated <= 1'b0;
    end else begin
      event_learned <= ev_learned;
      event_moved <= ev_moved;
      event_aged <= ev_aged;
      event_insert_failed <= ev_insert_failed;
      event_uncorrectable <= ev_uncorrectable;
      event_sn_malformed <= ev_sn_malformed;
      event_sn_truncated <= ev_sn_truncated;
    end
  end

  // APB BRIDGE
  cbt_apb_bridge u_bridge (
    .apb_pclk   (apb_pclk),
    .rst_n_sync (apb_rst_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error),
    .core_ready (core_ready)
  );

  // REGISTERS
  cbt_regs u_regs (
    .clk                (clk),
    .rst_n_sync         (!reset),
    .scan_en            (scan_en),
    .req                (req),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .core_ready         (core_ready),
    .age_enable         (age_enable),
    .age_interval       (age_interval),
    .age_interval_load  (age_interval_load),
    .lookup_sbe_count   (lookup_sbe_count),
    .lookup_dbe_count   (lookup_dbe_count),
    .event_learned      (event_learned),
    .event_insert_failed(event_insert_failed),
    .event_aged         (event_aged),
    .event_uncorrectable(event_uncorrectable),
    .event_sn_malformed (event_sn_malformed),
    .event_sn_truncated (event_sn_truncated),
    .event_moved        (event_moved),
    .cpu_valid          (cpu_valid),
    .cpu_op             (cpu_op),
    .cpu_way            (cpu_way),
    .cpu_index          (cpu_index),
    .cpu_data           (cpu_data),
    .cpu_check          (cpu_check),
    .cpu_copy           (cpu_copy),
    .cpu_done           (cpu_done),
    .cpu_status         (cpu_status),
    .cpu_rdata          (cpu_rdata),
    .cpu_rcheck         (cpu_rcheck),
    .cpu_rvalid         (cpu_rvalid),
    .cpu_rhit           (cpu_rhit)
  );

endmodule
