// Top level of Aplite-CBT.
module cbt
  import cbt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // LOOKUP
  input  logic         lk_req_valid,
  input  logic [43:0]  lk_req_src_key,
  input  logic [43:0]  lk_req_dst_key,
  output logic         lk_rsp_valid,
  output logic         lk_rsp_src_hit,
  output logic [15:0]  lk_rsp_src_tag,
  output logic [9:0]   lk_rsp_src_ap,
  output logic         lk_rsp_dst_hit,
  output logic [15:0]  lk_rsp_dst_tag,
  output logic [9:0]   lk_rsp_dst_ap,

  // PASS-THROUGH
  input  logic [511:0] pt_in_data,
  input  logic [63:0]  pt_in_side,
  output logic [511:0] pt_out_data,
  output logic [63:0]  pt_out_side,

  // SNOOP
  input  logic         sn_valid,
  output logic         sn_ready,
  input  logic [511:0] sn_header,
  input  logic [15:0]  sn_meta,

  // NOTIFICATION
  output logic         nt_valid,
  input  logic         nt_ready,
  output logic [63:0]  nt_data,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                        core_rst_n;
  logic                        lk_valid;
  logic [KEY_BITS-1:0]         lk_src_key;
  logic [KEY_BITS-1:0]         lk_dst_key;

  logic [WAYS-1:0]             way_src_hit;
  logic [WAYS*16-1:0]          way_src_tag;
  logic [WAYS*10-1:0]          way_src_ap;
  logic [WAYS-1:0]             way_src_sbe;
  logic [WAYS-1:0]             way_src_dbe;
  logic [WAYS-1:0]             way_dst_hit;
  logic [WAYS*16-1:0]          way_dst_tag;
  logic [WAYS*10-1:0]          way_dst_ap;
  logic [WAYS-1:0]             way_dst_sbe;
  logic [WAYS-1:0]             way_dst_dbe;
  logic                        stash_src_hit;
  logic [15:0]                 stash_src_tag;
  logic [9:0]                  stash_src_ap;
  logic                        stash_dst_hit;
  logic [15:0]                 stash_dst_tag;
  logic [9:0]                  stash_dst_ap;

  logic                        lrn_up_valid;
  logic [2:0]                  lrn_up_op;
  logic [1:0]                  lrn_up_way;
  logic [INDEX_BITS-1:0]       lrn_up_index;
  logic [KEY_BITS-1:0]         lrn_up_key;
  logic [DATA_BITS-1:0]        lrn_up_data;
  logic [CHECK_BITS-1:0]       lrn_up_check;
  logic [1:0]                  lrn_up_copy;
  logic                        up_valid;
  logic [2:0]                  up_op;
  logic [1:0]                  up_way;
  logic [INDEX_BITS-1:0]       up_index;
  logic [KEY_BITS-1:0]         up_key;
  logic [DATA_BITS-1:0]        up_data;
  logic [CHECK_BITS-1:0]       up_check;
  logic [1:0]                  up_copy;

  logic [WAYS-1:0]             way_rb_valid;
  logic [WAYS-1:0]             way_rb_done;
  logic [WAYS-1:0]             way_rb_match;
  logic [WAYS-1:0]             way_rb_hit;
  logic [WAYS-1:0]             way_rb_sbe;
  logic [WAYS-1:0]             way_rb_dbe;
  logic [WAYS*INDEX_BITS-1:0]  way_rb_index;
  logic [WAYS*DATA_BITS-1:0]   way_rb_data;
  logic [WAYS*CHECK_BITS-1:0]  way_rb_check;
  logic [WAYS-1:0]             rb_valid;
  logic [WAYS-1:0]             rb_done;
  logic [WAYS-1:0]             rb_match;
  logic [WAYS-1:0]             rb_hit;
  logic [WAYS-1:0]             rb_sbe;
  logic [WAYS-1:0]             rb_dbe;
  logic [WAYS*INDEX_BITS-1:0]  rb_index;
  logic [WAYS*DATA_BITS-1:0]   rb_data;
  logic [WAYS*CHECK_BITS-1:0]  rb_check;

  logic [WAYS-1:0]             way_ao_valid;
  logic [WAYS-1:0]             way_ao_kind;
  logic [WAYS*INDEX_BITS-1:0]  way_ao_index;
  logic [WAYS*KEY_BITS-1:0]    way_ao_key;
  logic [WAYS-1:0]             ao_valid;
  logic [WAYS-1:0]             ao_kind;
  logic [WAYS*INDEX_BITS-1:0]  ao_index;
  logic [WAYS*KEY_BITS-1:0]    ao_key;

  logic                        age_tick;

  logic                        cpu_valid;
  logic [2:0]                  cpu_op;
  logic [1:0]                  cpu_way;
  logic [10:0]                 cpu_index;
  logic [DATA_BITS-1:0]        cpu_data;
  logic [CHECK_BITS-1:0]       cpu_check;
  logic [1:0]                  cpu_copy;
  logic                        cpu_done;
  logic [1:0]                  cpu_status;
  logic [DATA_BITS-1:0]        cpu_rdata;
  logic [CHECK_BITS-1:0]       cpu_rcheck;
  logic                        cpu_rvalid;
  logic                        cpu_rhit;

  logic                        ev_learned;
  logic                        ev_moved;
  logic                        ev_aged;
  logic                        ev_insert_failed;
  logic                        ev_uncorrectable;
  logic                        ev_sn_malformed;
  logic                        ev_sn_truncated;

  // SCAN
  // Chains are stitched by the flow, which replaces this driver.
  assign scan_out = '0;

  // WAYS
  cbt_way u_way0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .way_id    (2'd0),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2:0]),
    .scan_out  (),
    .lk_valid  (lk_valid),
    .lk_src_key(lk_src_key),
    .lk_dst_key(lk_dst_key),
    .lk_src_hit(way_src_hit[0]),
    .lk_src_tag(way_src_tag[0*16 +: 16]),
    .lk_src_ap (way_src_ap[0*10 +: 10]),
    .lk_src_sbe(way_src_sbe[0]),
    .lk_src_dbe(way_src_dbe[0]),
    .lk_dst_hit(way_dst_hit[0]),
    .lk_dst_tag(way_dst_tag[0*16 +: 16]),
    .lk_dst_ap (way_dst_ap[0*10 +: 10]),
    .lk_dst_sbe(way_dst_sbe[0]),
    .lk_dst_dbe(way_dst_dbe[0]),
    .age_tick  (age_tick),
    .up_valid  (up_valid),
    .up_op     (up_op),
    .up_way    (up_way),
    .up_index  (up_index),
    .up_key    (up_key),
    .up_data   (up_data),
    .up_check  (up_check),
    .up_copy   (up_copy),
    .rb_valid  (way_rb_valid[0]),
    .rb_done   (way_rb_done[0]),
    .rb_match  (way_rb_match[0]),
    .rb_hit    (way_rb_hit[0]),
    .rb_sbe    (way_rb_sbe[0]),
    .rb_dbe    (way_rb_dbe[0]),
    .rb_index  (way_rb_index[0*INDEX_BITS +: INDEX_BITS]),
    .rb_data   (way_rb_data[0*DATA_BITS +: DATA_BITS]),
    .rb_check  (way_rb_check[0*CHECK_BITS +: CHECK_BITS]),
    .ao_valid  (way_ao_valid[0]),
    .ao_kind   (way_ao_kind[0]),
    .ao_index  (way_ao_index[0*INDEX_BITS +: INDEX_BITS]),
    .ao_key    (way_ao_key[0*KEY_BITS +: KEY_BITS])
  );

  cbt_way u_way1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .way_id    (2'd1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:3]),
    .scan_out  (),
    .lk_valid  (lk_valid),
    .lk_src_key(lk_src_key),
    .lk_dst_key(lk_dst_key),
    .lk_src_hit(way_src_hit[1]),
    .lk_src_tag(way_src_tag[1*16 +: 16]),
    .lk_src_ap (way_src_ap[1*10 +: 10]),
    .lk_src_sbe(way_src_sbe[1]),
    .lk_src_dbe(way_src_dbe[1]),
    .lk_dst_hit(way_dst_hit[1]),
    .lk_dst_tag(way_dst_tag[1*16 +: 16]),
    .lk_dst_ap (way_dst_ap[1*10 +: 10]),
    .lk_dst_sbe(way_dst_sbe[1]),
    .lk_dst_dbe(way_dst_dbe[1]),
    .age_tick  (age_tick),
    .up_valid  (up_valid),
    .up_op     (up_op),
    .up_way    (up_way),
    .up_index  (up_index),
    .up_key    (up_key),
    .up_data   (up_data),
    .up_check  (up_check),
    .up_copy   (up_copy),
    .rb_valid  (way_rb_valid[1]),
    .rb_done   (way_rb_done[1]),
    .rb_match  (way_rb_match[1]),
    .rb_hit    (way_rb_hit[1]),
    .rb_sbe    (way_rb_sbe[1]),
    .rb_dbe    (way_rb_dbe[1]),
    .rb_index  (way_rb_index[1*INDEX_BITS +: INDEX_BITS]),
    .rb_data   (way_rb_data[1*DATA_BITS +: DATA_BITS]),
    .rb_check  (way_rb_check[1*CHECK_BITS +: CHECK_BITS]),
    .ao_valid  (way_ao_valid[1]),
    .ao_kind   (way_ao_kind[1]),
    .ao_index  (way_ao_index[1*INDEX_BITS +: INDEX_BITS]),
    .ao_key    (way_ao_key[1*KEY_BITS +: KEY_BITS])
  );

  cbt_way u_way2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .way_id    (2'd2),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[8:6]),
    .scan_out  (),
    .lk_valid  (lk_valid),
    .lk_src_key(lk_src_key),
    .lk_dst_key(lk_dst_key),
    .lk_src_hit(way_src_hit[2]),
    .lk_src_tag(way_src_tag[2*16 +: 16]),
    .lk_src_ap (way_src_ap[2*10 +: 10]),
    .lk_src_sbe(way_src_sbe[2]),
    .lk_src_dbe(way_src_dbe[2]),
    .lk_dst_hit(way_dst_hit[2]),
    .lk_dst_tag(way_dst_tag[2*16 +: 16]),
    .lk_dst_ap (way_dst_ap[2*10 +: 10]),
    .lk_dst_sbe(way_dst_sbe[2]),
    .lk_dst_dbe(way_dst_dbe[2]),
    .age_tick  (age_tick),
    .up_valid  (up_valid),
    .up_op     (up_op),
    .up_way    (up_way),
    .up_index  (up_index),
    .up_key    (up_key),
    .up_data   (up_data),
    .up_check  (up_check),
    .up_copy   (up_copy),
    .rb_valid  (way_rb_valid[2]),
    .rb_done   (way_rb_done[2]),
    .rb_match  (way_rb_match[2]),
    .rb_hit    (way_rb_hit[2]),
    .rb_sbe    (way_rb_sbe[2]),
    .rb_dbe    (way_rb_dbe[2]),
    .rb_index  (way_rb_index[2*INDEX_BITS +: INDEX_BITS]),
    .rb_data   (way_rb_data[2*DATA_BITS +: DATA_BITS]),
    .rb_check  (way_rb_check[2*CHECK_BITS +: CHECK_BITS]),
    .ao_valid  (way_ao_valid[2]),
    .ao_kind   (way_ao_kind[2]),
    .ao_index  (way_ao_index[2*INDEX_BITS +: INDEX_BITS]),
    .ao_key    (way_ao_key[2*KEY_BITS +: KEY_BITS])
  );

  cbt_way u_way3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .way_id    (2'd3),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:9]),
    .scan_out  (),
    .lk_valid  (lk_valid),
    .lk_src_key(lk_src_key),
    .lk_dst_key(lk_dst_key),
    .lk_src_hit(way_src_hit[3]),
    .lk_src_tag(way_src_tag[3*16 +: 16]),
    .lk_src_ap (way_src_ap[3*10 +: 10]),
    .lk_src_sbe(way_src_sbe[3]),
    .lk_src_dbe(way_src_dbe[3]),
    .lk_dst_hit(way_dst_hit[3]),
    .lk_dst_tag(way_dst_tag[3*16 +: 16]),
    .lk_dst_ap (way_dst_ap[3*10 +: 10]),
    .lk_dst_sbe(way_dst_sbe[3]),
    .lk_dst_dbe(way_dst_dbe[3]),
    .age_tick  (age_tick),
    .up_valid  (up_valid),
    .up_op     (up_op),
    .up_way    (up_way),
    .up_index  (up_index),
    .up_key    (up_key),
    .up_data   (up_data),
    .up_check  (up_check),
    .up_copy   (up_copy),
    .rb_valid  (way_rb_valid[3]),
    .rb_done   (way_rb_done[3]),
    .rb_match  (way_rb_match[3]),
    .rb_hit    (way_rb_hit[3]),
    .rb_sbe    (way_rb_sbe[3]),
    .rb_dbe    (way_rb_dbe[3]),
    .rb_index  (way_rb_index[3*INDEX_BITS +: INDEX_BITS]),
    .rb_data   (way_rb_data[3*DATA_BITS +: DATA_BITS]),
    .rb_check  (way_rb_check[3*CHECK_BITS +: CHECK_BITS]),
    .ao_valid  (way_ao_valid[3]),
    .ao_kind   (way_ao_kind[3]),
    .ao_index  (way_ao_index[3*INDEX_BITS +: INDEX_BITS]),
    .ao_key    (way_ao_key[3*KEY_BITS +: KEY_BITS])
  );

  // LEARNER
  cbt_lrn u_lrn (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[13:12]),
    .scan_out        (),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_header       (sn_header),
    .sn_meta         (sn_meta),
    .nt_valid        (nt_valid),
    .nt_ready        (nt_ready),
    .nt_data         (nt_data),
    .lk_valid        (lk_valid),
    .lk_src_key      (lk_src_key),
    .lk_dst_key      (lk_dst_key),
    .lk_src_hit      (stash_src_hit),
    .lk_src_tag      (stash_src_tag),
    .lk_src_ap       (stash_src_ap),
    .lk_dst_hit      (stash_dst_hit),
    .lk_dst_tag      (stash_dst_tag),
    .lk_dst_ap       (stash_dst_ap),
    .age_tick        (age_tick),
    .up_valid        (lrn_up_valid),
    .up_op           (lrn_up_op),
    .up_way          (lrn_up_way),
    .up_index        (lrn_up_index),
    .up_key          (lrn_up_key),
    .up_data         (lrn_up_data),
    .up_check        (lrn_up_check),
    .up_copy         (lrn_up_copy),
    .rb_valid        (rb_valid),
    .rb_done         (rb_done),
    .rb_match        (rb_match),
    .rb_hit          (rb_hit),
    .rb_sbe          (rb_sbe),
    .rb_dbe          (rb_dbe),
    .rb_index        (rb_index),
    .rb_data         (rb_data),
    .rb_check        (rb_check),
    .ao_valid        (ao_valid),
    .ao_kind         (ao_kind),
    .ao_index        (ao_index),
    .ao_key          (ao_key),
    .cpu_valid       (cpu_valid),
    .cpu_op          (cpu_op),
    .cpu_way         (cpu_way),
    .cpu_index       (cpu_index),
    .cpu_data        (cpu_data),
    .cpu_check       (cpu_check),
    .cpu_copy        (cpu_copy),
    .cpu_done        (cpu_done),
    .cpu_status      (cpu_status),
    .cpu_rdata       (cpu_rdata),
    .cpu_rcheck      (cpu_rcheck),
    .cpu_rvalid      (cpu_rvalid),
    .cpu_rhit        (cpu_rhit),
    .ev_learned      (ev_learned),
    .ev_moved        (ev_moved),
    .ev_aged         (ev_aged),
    .ev_insert_failed(ev_insert_failed),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_sn_malformed (ev_sn_malformed),
    .ev_sn_truncated (ev_sn_truncated)
  );

  // HUB
  cbt_hub u_hub (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .lk_req_valid    (lk_req_valid),
    .lk_req_src_key  (lk_req_src_key),
    .lk_req_dst_key  (lk_req_dst_key),
    .lk_rsp_valid    (lk_rsp_valid),
    .lk_rsp_src_hit  (lk_rsp_src_hit),
    .lk_rsp_src_tag  (lk_rsp_src_tag),
    .lk_rsp_src_ap   (lk_rsp_src_ap),
    .lk_rsp_dst_hit  (lk_rsp_dst_hit),
    .lk_rsp_dst_tag  (lk_rsp_dst_tag),
    .lk_rsp_dst_ap   (lk_rsp_dst_ap),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .lk_valid        (lk_valid),
    .lk_src_key      (lk_src_key),
    .lk_dst_key      (lk_dst_key),
    .way_src_hit     (way_src_hit),
    .way_src_tag     (way_src_tag),
    .way_src_ap      (way_src_ap),
    .way_src_sbe     (way_src_sbe),
    .way_src_dbe     (way_src_dbe),
    .way_dst_hit     (way_dst_hit),
    .way_dst_tag     (way_dst_tag),
    .way_dst_ap      (way_dst_ap),
    .way_dst_sbe     (way_dst_sbe),
    .way_dst_dbe     (way_dst_dbe),
    .stash_src_hit   (stash_src_hit),
    .stash_src_tag   (stash_src_tag),
    .stash_src_ap    (stash_src_ap),
    .stash_dst_hit   (stash_dst_hit),
    .stash_dst_tag   (stash_dst_tag),
    .stash_dst_ap    (stash_dst_ap),
    .lrn_up_valid    (lrn_up_valid),
    .lrn_up_op       (lrn_up_op),
    .lrn_up_way      (lrn_up_way),
    .lrn_up_index    (lrn_up_index),
    .lrn_up_key      (lrn_up_key),
    .lrn_up_data     (lrn_up_data),
    .lrn_up_check    (lrn_up_check),
    .lrn_up_copy     (lrn_up_copy),
    .up_valid        (up_valid),
    .up_op           (up_op),
    .up_way          (up_way),
    .up_index        (up_index),
    .up_key          (up_key),
    .up_data         (up_data),
    .up_check        (up_check),
    .up_copy         (up_copy),
    .way_rb_valid    (way_rb_valid),
    .way_rb_done     (way_rb_done),
    .way_rb_match    (way_rb_match),
    .way_rb_hit      (way_rb_hit),
    .way_rb_sbe      (way_rb_sbe),
    .way_rb_dbe      (way_rb_dbe),
    .way_rb_index    (way_rb_index),
    .way_rb_data     (way_rb_data),
    .way_rb_check    (way_rb_check),
    .rb_valid        (rb_valid),
    .rb_done         (rb_done),
    .rb_match        (rb_match),
    .rb_hit          (rb_hit),
    .rb_sbe          (rb_sbe),
    .rb_dbe          (rb_dbe),
    .rb_index        (rb_index),
    .rb_data         (rb_data),
    .rb_check        (rb_check),
    .way_ao_valid    (way_ao_valid),
    .way_ao_kind     (way_ao_kind),
    .way_ao_index    (way_ao_index),
    .way_ao_key      (way_ao_key),
    .ao_valid        (ao_valid),
    .ao_kind         (ao_kind),
    .ao_index        (ao_index),
    .ao_key          (ao_key),
    .age_tick        (age_tick),
    .cpu_valid       (cpu_valid),
    .cpu_op          (cpu_op),
    .cpu_way         (cpu_way),
    .cpu_index       (cpu_index),
    .cpu_data        (cpu_data),
    .cpu_check       (cpu_check),
    .cpu_copy        (cpu_copy),
    .cpu_done        (cpu_done),
    .cpu_status      (cpu_status),
    .cpu_rdata       (cpu_rdata),
    .cpu_rcheck      (cpu_rcheck),
    .cpu_rvalid      (cpu_rvalid),
    .cpu_rhit        (cpu_rhit),
    .ev_learned      (ev_learned),
    .ev_moved        (ev_moved),
    .ev_aged         (ev_aged),
    .ev_insert_failed(ev_insert_failed),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_sn_malformed (ev_sn_malformed),
    .ev_sn_truncated (ev_sn_truncated)
  );

  // PASS-THROUGH
  cbt_passthrough u_passthrough (
    .clk        (clk),
    .pt_in_data (pt_in_data),
    .pt_in_side (pt_in_side),
    .pt_out_data(pt_out_data),
    .pt_out_side(pt_out_side)
  );
endmodule
