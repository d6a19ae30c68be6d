module cbt_tb;
  import cbt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_AGE_INTERVAL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CNT_LOOKUP_SBE = 12'h010;
  localparam logic [11:0] REG_CNT_LOOKUP_DBE = 12'h014;
  localparam logic [11:0] REG_CNT_LEARNED = 12'h018;
  localparam logic [11:0] REG_CNT_INSERT_FAILED = 12'h01C;
  localparam logic [11:0] REG_CNT_AGED = 12'h020;
  localparam logic [11:0] REG_CNT_UNCORRECTABLE = 12'h024;
  localparam logic [11:0] REG_CNT_SN_MALFORMED = 12'h028;
  localparam logic [11:0] REG_CNT_SN_TRUNCATED = 12'h02C;
  localparam logic [11:0] REG_CNT_MOVED = 12'h030;
  localparam logic [11:0] REG_TBL_CMD = 12'h040;
  localparam logic [11:0] REG_TBL_STATUS = 12'h044;
  localparam logic [11:0] REG_TBL_CHECK = 12'h048;
  localparam logic [11:0] REG_TBL_DATA0 = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'hCB70_0001;
  localparam logic [31:0] AGE_INTERVAL_RESET = 32'd1_200_000_000;
  localparam int MIN_INTERVAL = 4096;
  localparam int TABLE_CAPACITY = WAYS * WAY_ENTRIES;

  // The core reset passes two synchronizer flops, the partition's reset register and the output flop
  // before the ports show it, so outputs are judged from the fifth cycle of a reset on.
  localparam int RESET_ENTRY_CYCLES = 4;

  // KEY SPACES
  localparam logic [11:0] ABSENT_VLAN = 12'hABC;
  localparam logic [11:0] WORK_VLANS[8] = '{12'h101, 12'h102, 12'h203, 12'h304, 12'h405, 12'h506, 12'h607, 12'h708};
  localparam logic [11:0] FRAME_VLANS[3] = '{12'h00A, 12'h3C5, 12'hF01};

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  real period_ns = 0.833;
  int period_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  // APB clock runs asynchronously, with a phase that is no multiple of the core period
  initial begin
    #3.3ns;
    forever begin
      apb_pclk = 1'b1;
      #5ns;
      apb_pclk = 1'b0;
      #5ns;
    end
  end

  // DESIGN
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic lk_req_valid = 1'b0;
  logic [43:0] lk_req_src_key = '0;
  logic [43:0] lk_req_dst_key = '0;
  logic lk_rsp_valid;
  logic lk_rsp_src_hit;
  logic lk_rsp_dst_hit;
  logic [15:0] lk_rsp_src_tag;
  logic [15:0] lk_rsp_dst_tag;
  logic [9:0] lk_rsp_src_ap;
  logic [9:0] lk_rsp_dst_ap;
  logic [511:0] pt_in_data = '0;
  logic [63:0] pt_in_side = '0;
  logic [511:0] pt_out_data;
  logic [63:0] pt_out_side;
  logic sn_valid = 1'b0;
  logic sn_ready;
  logic [511:0] sn_header = '0;
  logic [15:0] sn_meta = '0;
  logic nt_valid;
  logic nt_ready = 1'b0;
  logic [63:0] nt_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cbt dut (
    .clk(clk),
    .rst_n(rst_n),
    .lk_req_valid(lk_req_valid),
    .lk_req_src_key(lk_req_src_key),
    .lk_req_dst_key(lk_req_dst_key),
    .lk_rsp_valid(lk_rsp_valid),
    .lk_rsp_src_hit(lk_rsp_src_hit),
    .lk_rsp_dst_hit(lk_rsp_dst_hit),
    .lk_rsp_src_tag(lk_rsp_src_tag),
    .lk_rsp_dst_tag(lk_rsp_dst_tag),
    .lk_rsp_src_ap(lk_rsp_src_ap),
    .lk_rsp_dst_ap(lk_rsp_dst_ap),
    .pt_in_data(pt_in_data),
    .pt_in_side(pt_in_side),
    .pt_out_data(pt_out_data),
    .pt_out_side(pt_out_side),
    .sn_valid(sn_valid),
    .sn_ready(sn_ready),
    .sn_header(sn_header),
    .sn_meta(sn_meta),
    .nt_valid(nt_valid),
    .nt_ready(nt_ready),
    .nt_data(nt_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  int errors = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("cycle %0d MISMATCH %s", cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    end
    $finish;
  endfunction

  // WATCHDOG
  longint watchdog_cycles = 200_000;
  longint cycle = 0;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // SCOREBOARD
  typedef struct {
    bit present;
    logic [15:0] tag;
    logic [9:0] ap;
    bit alt_valid;
    logic [15:0] alt_tag;
    logic [9:0] alt_ap;
    bit miss_ok;
    bit expect_new;
    bit expect_moved;
    bit src_miss;
    bit dst_miss;
    longint refreshed;
    longint refresh_event;
    longint race_until;
    bit seen_missing;
    longint missing_since;
    longint retired;
    bit in_stash;
    logic [1:0] way;
    logic [10:0] index;
  } binding_t;

  binding_t bindings[logic [43:0]];
  int occupancy = 0;

  typedef struct {
    logic [3:0] kind;
    bit in_stash;
    logic [1:0] way;
    logic [10:0] index;
    logic [43:0] key;
    longint cycle;
  } note_t;

  note_t notes[$];
  int note_count[8];
  note_t uncorrectable_expected[$];

  bit aging_on = 1'b0;
  longint aging_since = 0;
  longint age_interval = AGE_INTERVAL_RESET;
  logic [15:0] map_tag[logic [11:0]];

  function automatic logic [15:0] tag_of(logic [11:0] vlan);
    return {vlan[3:0], ~vlan} ^ 16'h2B4D;
  endfunction

  function automatic binding_t fresh_binding();
    binding_t b;
    b = '{default: 0};
    b.retired = -1;
    return b;
  endfunction

  function automatic bit ageable(binding_t b, longint at);
    if (at < b.race_until) begin
      return 1'b1;
    end
    return aging_on && (at - b.refreshed > (5 * age_interval) / 2);
  endfunction

  // new key or roam offered to the learner
  function automatic void offer(logic [43:0] key, logic [15:0] tag, logic [9:0] ap);
    binding_t b;
    b = bindings.exists(key) ? bindings[key] : fresh_binding();
    if (b.expect_new || b.expect_moved) begin
      fail($sformatf("bench offers key %h twice before its notification", key));
    end
    if (!b.present) begin
      b.expect_new = 1'b1;
      b.alt_valid = 1'b1;
      b.alt_tag = tag;
      b.alt_ap = ap;
    end else if (b.tag != tag || b.ap != ap) begin
      b.expect_moved = 1'b1;
      b.alt_valid = 1'b1;
      b.alt_tag = tag;
      b.alt_ap = ap;
    end
    bindings[key] = b;
  endfunction

  function automatic void make_present(logic [43:0] key, logic [15:0] tag, logic [9:0] ap, int age);
    binding_t b;
    b = bindings.exists(key) ? bindings[key] : fresh_binding();
    if (!b.present) begin
      occupancy++;
    end
    b.present = 1'b1;
    b.tag = tag;
    b.ap = ap;
    b.alt_valid = 1'b0;
    b.miss_ok = 1'b0;
    b.seen_missing = 1'b0;
    b.refreshed = cycle - longint'(3 - age) * age_interval;
    b.refresh_event = cycle;
    bindings[key] = b;
  endfunction

  function automatic void make_absent(logic [43:0] key);
    binding_t b;
    if (!bindings.exists(key)) begin
      return;
    end
    b = bindings[key];
    if (b.present) begin
      occupancy--;
    end
    b.present = 1'b0;
    b.alt_valid = 1'b0;
    b.miss_ok = 1'b0;
    b.expect_new = 1'b0;
    b.expect_moved = 1'b0;
    b.src_miss = 1'b0;
    b.dst_miss = 1'b0;
    b.seen_missing = 1'b0;
    bindings[key] = b;
  endfunction

  // workload hooks
  bit keep_learned = 1'b0;
  logic [43:0] lookup_pool[$];
  logic [43:0] side_pool[2][$];  // looked up only as source (0) or only as destination (1)
  int side_next[2] = '{0, 0};
  bit keep_dead = 1'b0;
  logic [43:0] dead_pool[$];     // aged out and never offered again, so every lookup must miss
  longint learned_times[$];
  longint retired_sum = 0;
  int retired_count = 0;

  function automatic void check_location(note_t n, string what);
    if (n.in_stash) begin
      if (n.index >= STASH_SLOTS) begin
        fail($sformatf("%s of %h names stash slot %0d", what, n.key, n.index));
      end
    end else if (n.index != 11'(cbt_index(n.way, n.key))) begin
      fail($sformatf("%s of %h names way %0d index %0d, hash gives %0d", what, n.key, n.way, n.index,
                     cbt_index(n.way, n.key)));
    end
  endfunction

  function automatic void take_note(logic [63:0] word);
    note_t n;
    binding_t b;
    bit known;
    n.kind = word[63:60];
    n.in_stash = word[59];
    n.way = word[58:57];
    n.index = word[56:46];
    n.key = word[43:0];
    n.cycle = cycle;
    if (word[45:44] != 2'b00) begin
      fail($sformatf("notification %h has bits 45:44 set", word));
    end
    notes.push_back(n);
    if (n.kind < 8) begin
      note_count[n.kind]++;
    end
    known = bindings.exists(n.key);
    b = known ? bindings[n.key] : fresh_binding();

    case (n.kind)
      NT_LEARNED: begin
        if (!b.expect_new) begin
          fail($sformatf("LEARNED for key %h that was not offered as new", n.key));
          return;
        end
        check_location(n, "LEARNED");
        b.expect_new = 1'b0;
        bindings[n.key] = b;
        make_present(n.key, b.alt_tag, b.alt_ap, 3);
        b = bindings[n.key];
        b.in_stash = n.in_stash;
        b.way = n.way;
        b.index = n.index;
        bindings[n.key] = b;
        learned_times.push_back(cycle);
        if (keep_learned) begin
          lookup_pool.push_back(n.key);
        end
      end
      NT_MOVED: begin
        if (!b.expect_moved || !b.present) begin
          fail($sformatf("MOVED for key %h with no roam offered", n.key));
          return;
        end
        check_location(n, "MOVED");
        b.expect_moved = 1'b0;
        b.tag = b.alt_tag;
        b.ap = b.alt_ap;
        b.alt_valid = 1'b0;
        b.in_stash = n.in_stash;
        b.way = n.way;
        b.index = n.index;
        b.refreshed = cycle;
        b.refresh_event = cycle;
        bindings[n.key] = b;
      end
      NT_AGED_OUT: begin
        if (!b.present) begin
          fail($sformatf("AGED_OUT for key %h that is not in the table", n.key));
          return;
        end
        check_location(n, "AGED_OUT");
        if (!aging_on && cycle - aging_since > 4 * MIN_INTERVAL) begin
          fail($sformatf("AGED_OUT for key %h with aging disabled", n.key));
        end
        if (aging_on && b.refresh_event >= aging_since && cycle - b.refreshed < (5 * age_interval) / 2) begin
          fail($sformatf("AGED_OUT for key %h only %0d cycles after it was refreshed", n.key, cycle - b.refreshed));
        end
        if (b.retired >= 0) begin
          retired_sum += cycle - b.retired;
          retired_count++;
        end
        make_absent(n.key);
        if (keep_dead) begin
          dead_pool.push_back(n.key);
        end
      end
      NT_INSERT_FAILED: begin
        if (!b.expect_new) begin
          fail($sformatf("INSERT_FAILED for key %h that was not offered as new", n.key));
          return;
        end
        b.expect_new = 1'b0;
        b.alt_valid = 1'b0;
        bindings[n.key] = b;
      end
      NT_UNCORRECTABLE: begin
        int found;
        found = -1;
        if (n.key != '0) begin
          fail($sformatf("UNCORRECTABLE carries key %h", n.key));
        end
        foreach (uncorrectable_expected[i]) begin
          if (found < 0 && uncorrectable_expected[i].way == n.way && uncorrectable_expected[i].index == n.index
              && uncorrectable_expected[i].in_stash == n.in_stash) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("unexpected UNCORRECTABLE way %0d index %0d", n.way, n.index));
        end else begin
          make_absent(uncorrectable_expected[found].key);
          uncorrectable_expected.delete(found);
        end
      end
      default: fail($sformatf("notification %h has unknown type %0d", word, n.kind));
    endcase
  endfunction

  // LOOKUP EXPECTATIONS
  typedef struct {
    bit miss_ok;
    bit first_ok;
    logic [25:0] first;
    bit second_ok;
    logic [25:0] second;
  } allow_t;

  function automatic allow_t allowed(logic [43:0] key, bit dst, longint at);
    allow_t a;
    binding_t b;
    a = '{default: 0};
    if (!bindings.exists(key)) begin
      a.miss_ok = 1'b1;
      return a;
    end
    b = bindings[key];
    if (b.present && (dst ? b.dst_miss : b.src_miss)) begin
      a.miss_ok = 1'b1;
      return a;
    end
    a.miss_ok = !b.present || b.miss_ok || ageable(b, at);
    a.first_ok = b.present;
    a.first = {b.tag, b.ap};
    a.second_ok = b.alt_valid;
    a.second = {b.alt_tag, b.alt_ap};
    return a;
  endfunction

  function automatic bit permits(allow_t a, bit hit, logic [25:0] value);
    if (!hit) begin
      return a.miss_ok;
    end
    return (a.first_ok && a.first == value) || (a.second_ok && a.second == value);
  endfunction

  typedef struct {
    bit valid;
    longint cycle;
    logic [43:0] src;
    logic [43:0] dst;
    bit droppable;
    allow_t src_allow;
    allow_t dst_allow;
  } request_t;

  request_t requests[64];
  int latency = 0;
  longint lookups_checked = 0;
  longint lookup_hits = 0;

  function automatic void judge(request_t r, bit dst, bit hit, logic [15:0] tag, logic [9:0] ap);
    logic [43:0] key;
    allow_t now;
    binding_t b;
    key = dst ? r.dst : r.src;
    now = allowed(key, dst, r.cycle);
    if (!permits(dst ? r.dst_allow : r.src_allow, hit, {tag, ap}) && !permits(now, hit, {tag, ap})) begin
      fail($sformatf("%s lookup of %h requested in cycle %0d: hit %0d tag %h ap %h, expected %s",
                     dst ? "dst" : "src", key, r.cycle, hit, tag, ap,
                     now.first_ok ? $sformatf("tag %h ap %h", now.first[25:10], now.first[9:0]) : "miss"));
      return;
    end
    if (!bindings.exists(key)) begin
      return;
    end
    b = bindings[key];
    if (hit) begin
      lookup_hits++;
      if (b.seen_missing && r.cycle > b.missing_since + 16) begin
        fail($sformatf("key %h hits in cycle %0d after it missed in cycle %0d", key, r.cycle, b.missing_since));
      end
      if (ageable(b, r.cycle)) begin
        b.race_until = r.cycle + 64;
      end
      if (r.cycle > b.refreshed) begin
        b.refreshed = r.cycle;
        b.refresh_event = r.cycle;
      end
    end else if (b.present && (dst ? r.dst_allow.first_ok : r.src_allow.first_ok) && !b.miss_ok
                 && !(dst ? b.dst_miss : b.src_miss) && !b.seen_missing && ageable(b, r.cycle)) begin
      b.seen_missing = 1'b1;
      b.missing_since = r.cycle;
    end
    bindings[key] = b;
  endfunction

  // CORE CLOCK DRIVERS
  bit lookup_on = 1'b0;
  bit lookup_full = 1'b0;
  int absent_every = 8;
  int pool_next = 0;
  bit single_shot = 1'b0;
  logic [43:0] single_src;
  logic [43:0] single_dst;
  longint single_cycle = -1;
  bit droppable_window = 1'b0;
  bit checker_on = 1'b0;
  bit in_core_reset = 1'b1;          // the start-up reset counts as a core reset
  longint core_reset_cycle = 0;

  function automatic logic [43:0] absent_key();
    return {ABSENT_VLAN, $urandom()};
  endfunction

  function automatic logic [43:0] pick_key(bit dst);
    logic [43:0] key;
    int side;
    side = dst ? 1 : 0;
    if (side_pool[side].size() > 0 && (lookup_pool.size() == 0 || $urandom_range(1) == 0)
        && !(absent_every > 0 && $urandom_range(absent_every - 1) == 0)) begin
      if (side_next[side] >= side_pool[side].size()) begin
        side_next[side] = 0;
      end
      key = side_pool[side][side_next[side]];
      side_next[side]++;
      return key;
    end
    if (lookup_pool.size() == 0 || (absent_every > 0 && $urandom_range(absent_every - 1) == 0)) begin
      if (dead_pool.size() > 0 && $urandom_range(1) == 0) begin
        return dead_pool[$urandom_range(dead_pool.size() - 1)];
      end
      return absent_key();
    end
    if (pool_next >= lookup_pool.size()) begin
      pool_next = 0;
    end
    key = lookup_pool[pool_next];
    pool_next++;
    return key;
  endfunction

  // snoop
  typedef struct {
    logic [511:0] header;
    logic [15:0] meta;
    bit build;             // header still to be made from the fields below
    int kind;
    logic [43:0] key;
    logic [47:0] mac;
    logic [9:0] ap;
    int ihl;
  } frame_t;

  frame_t frame_queue[$];
  longint frames_sent = 0;
  int snoop_gap_percent = 0;
  bit sn_ready_seen = 1'b0;

  // notifications
  int nt_ready_percent = 100;
  // nt_ready is also driven high from the edge that reads cycle nt_pulse_from up to the one
  // before nt_pulse_to, so the port takes words at exactly the next edges
  longint nt_pulse_from = 0;
  longint nt_pulse_to = 0;
  longint last_take_cycle = -1;   // the edge (its cycle number) at which the last frame was taken

  // pass-through
  logic [575:0] pt_history[4];
  longint pt_checked = 0;
  longint pt_start = -1;

  always @(posedge clk) begin
    request_t r;
    cycle <= cycle + 1;

    // lookups
    r = '{default: 0};
    r.cycle = cycle + 1;
    if (single_shot) begin
      r.valid = 1'b1;
      r.src = single_src;
      r.dst = single_dst;
      single_shot <= 1'b0;
      single_cycle <= cycle + 1;
    end else if (lookup_on && !in_core_reset && (lookup_full || (cycle + 1) % 16 != 15)) begin
      r.valid = 1'b1;
      r.src = pick_key(1'b0);
      r.dst = pick_key(1'b1);
    end
    if (r.valid) begin
      r.droppable = droppable_window || in_core_reset;
      r.src_allow = allowed(r.src, 1'b0, r.cycle);
      r.dst_allow = allowed(r.dst, 1'b1, r.cycle);
    end
    requests[(cycle + 1) % 64] = r;
    lk_req_valid <= r.valid;
    lk_req_src_key <= r.valid ? r.src : 44'($urandom());
    lk_req_dst_key <= r.valid ? r.dst : 44'($urandom());

    // snoop transfer happens when valid and ready meet at this edge
    if (sn_valid && sn_ready_seen && !in_core_reset) begin
      void'(frame_queue.pop_front());
      frames_sent++;
      last_take_cycle = cycle;
    end
    // frames are built here, when they reach the head, so make_frame is expanded once
    if (frame_queue.size() > 0 && frame_queue[0].build) begin
      frame_queue[0] = make_frame(frame_queue[0].kind, frame_queue[0].key, frame_queue[0].mac, frame_queue[0].ap,
                                  frame_queue[0].ihl);
    end
    if (in_core_reset) begin
      sn_valid <= 1'b0;
    end else if (frame_queue.size() > 0 && (sn_valid && !sn_ready_seen || $urandom_range(99) >= snoop_gap_percent)) begin
      sn_valid <= 1'b1;
      sn_header <= frame_queue[0].header;
      sn_meta <= frame_queue[0].meta;
    end else if (!(sn_valid && !sn_ready_seen)) begin
      sn_valid <= 1'b0;
    end

    nt_ready <= $urandom_range(99) < nt_ready_percent || (cycle >= nt_pulse_from && cycle < nt_pulse_to);

    // pass-through
    begin
      logic [575:0] value;
      for (int i = 0; i < 18; i++) begin
        value[32*i +: 32] = $urandom();
      end
      pt_history[(cycle + 1) % 4] = value;
      {pt_in_side, pt_in_data} <= value;
    end
  end

  // CORE CLOCK MONITORS
  always @(negedge clk) begin
    request_t r;
    sn_ready_seen = sn_ready;

    if (nt_valid && nt_ready && !in_core_reset) begin
      take_note(nt_data);
    end

    // lookup responses at the fixed latency
    if (checker_on && latency > 0) begin
      r = requests[(cycle - latency) % 64];
      if (r.valid && r.cycle == cycle - latency) begin
        if (!lk_rsp_valid) begin
          if (!r.droppable) begin
            fail($sformatf("no lookup response %0d cycles after the request in cycle %0d", latency, r.cycle));
          end
        end else begin
          lookups_checked++;
          judge(r, 1'b0, lk_rsp_src_hit, lk_rsp_src_tag, lk_rsp_src_ap);
          judge(r, 1'b1, lk_rsp_dst_hit, lk_rsp_dst_tag, lk_rsp_dst_ap);
        end
      end else if (lk_rsp_valid) begin
        fail($sformatf("lookup response in cycle %0d with no request %0d cycles earlier", cycle, latency));
      end
    end

    if (in_core_reset && cycle > core_reset_cycle + RESET_ENTRY_CYCLES) begin
      if (sn_ready || nt_valid || lk_rsp_valid || lk_rsp_src_hit || lk_rsp_dst_hit || lk_rsp_src_tag != 0
          || lk_rsp_dst_tag != 0 || lk_rsp_src_ap != 0 || lk_rsp_dst_ap != 0) begin
        fail($sformatf("during core reset sn_ready %0d nt_valid %0d lk_rsp_valid %0d or a lookup field is set",
                       sn_ready, nt_valid, lk_rsp_valid));
      end
    end

    if (pt_start >= 0 && cycle >= pt_start + 2) begin
      if ({pt_out_side, pt_out_data} != pt_history[(cycle - 2) % 4]) begin
        fail($sformatf("pass-through output in cycle %0d differs from the input of cycle %0d", cycle, cycle - 2));
      end
      pt_checked++;
    end
  end

  // APB DRIVER
  bit apb_reset_check = 1'b0;
  bit apb_go = 1'b0;
  bit apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  bit apb_slverr;
  bit apb_done;

  always @(negedge apb_pclk) begin
    if (apb_reset_check && !apb_presetn && apb_pready) begin
      fail("apb_pready high during APB reset");
    end
  end

  // inputs change on the falling edge of apb_pclk, so the design never sees them move at its own edge
  initial begin
    int waited;
    realtime finished;
    finished = -1.0;
    forever begin
      wait (apb_go);
      apb_rdata = '0;
      apb_slverr = 1'b0;
      apb_done = 1'b0;

      // a request made at the edge that ended the previous access follows it back to back
      if ($realtime != finished) begin
        @(negedge apb_pclk);
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_write;
      apb_paddr = apb_address;
      apb_pwdata = apb_wdata;
      if (apb_pready && apb_presetn) begin
        fail($sformatf("apb_pready high in the setup phase of an access to %h", apb_address));
      end
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge apb_pclk);
        if (!apb_presetn) begin
          break;
        end
        if (apb_pready) begin
          apb_rdata = apb_prdata;
          apb_slverr = apb_pslverr;
          apb_done = 1'b1;
          @(negedge apb_pclk);
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("APB access to %h not finished after 300 cycles", apb_address));
          break;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      finished = $realtime;
      apb_go = 1'b0;
    end
  end

  // Contents of TBL_DATA0 to TBL_DATA3 and TBL_CHECK as last written, so that a table command
  // rewrites only the words that change. READ and STASH_READ results and core resets overwrite them.
  logic [119:0] data_shadow;
  logic [7:0] check_shadow;
  bit data_known = 1'b0;
  bit check_known = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    if (write && (address inside {[REG_TBL_DATA0:REG_TBL_DATA0 + 12'hC]}
                  || address == REG_TBL_CMD && wdata[2:0] inside {CPU_READ, CPU_STASH_READ})) begin
      data_known = 1'b0;
    end
    if (write && (address == REG_TBL_CHECK
                  || address == REG_TBL_CMD && wdata[2:0] inside {CPU_READ, CPU_STASH_READ})) begin
      check_known = 1'b0;
    end
    apb_write = write;
    apb_address = address;
    apb_wdata = wdata;
    apb_go = 1'b1;
    wait (!apb_go);
    rdata = apb_rdata;
    slverr = apb_slverr;
    done = apb_done;
  endtask

  // CPU DRIVER
  typedef enum int {
    REQ_WRITE,
    REQ_READ,
    REQ_EXPECT,
    REQ_DATA,
    REQ_TABLE
  } request_kind_t;

  typedef struct {
    logic [1:0] status;
    bit valid;
    bit hit;
    logic [119:0] data;
    logic [7:0] check;
  } result_t;

  bit cpu_go = 1'b0;
  request_kind_t cpu_kind;
  logic [11:0] cpu_address;
  logic [31:0] cpu_value;
  logic [31:0] cpu_mask;
  string cpu_name;
  bit cpu_decimal;
  logic [31:0] cpu_rdata;
  logic [2:0] cpu_op;
  logic [1:0] cpu_way;
  logic [10:0] cpu_index;
  logic [1:0] cpu_copy;
  logic [119:0] cpu_data;
  bit cpu_fetch;
  result_t cpu_result;

  function automatic logic [31:0] data_word(logic [119:0] data, int i);
    return i < 3 ? data[32*i +: 32] : {8'd0, data[119:96]};
  endfunction

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1'b1, address, data, rdata, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("write of %h to register %h: done %0d pslverr %0d", data, address, done, slverr));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, data, slverr, done);
    if (!done || slverr) begin
      fail($sformatf("read of register %h: done %0d pslverr %0d", address, done, slverr));
    end
  endtask

  initial begin
    logic [31:0] word;
    int polls;
    forever begin
      wait (cpu_go);
      case (cpu_kind)
        REQ_WRITE: bus_write(cpu_address, cpu_value);
        REQ_READ: bus_read(cpu_address, cpu_rdata);
        REQ_EXPECT: begin
          bus_read(cpu_address, cpu_rdata);
          if ((cpu_rdata & cpu_mask) != (cpu_value & cpu_mask)) begin
            if (cpu_decimal) begin
              fail($sformatf("%s reads %0d, expected %0d", cpu_name, cpu_rdata, cpu_value));
            end else begin
              fail($sformatf("register %h reads %h, expected %h", cpu_address, cpu_rdata, cpu_value));
            end
          end
        end
        REQ_DATA: begin
          bit known;
          known = data_known;
          for (int i = 0; i < 4; i++) begin
            if (!known || data_word(cpu_data, i) != data_word(data_shadow, i)) begin
              bus_write(REG_TBL_DATA0 + 12'(4 * i), data_word(cpu_data, i));
            end
          end
          data_shadow = cpu_data;
          data_known = 1'b1;
        end
        REQ_TABLE: begin
          bus_write(REG_TBL_CMD, {2'd0, cpu_copy, 1'b0, cpu_index, 10'd0, cpu_way, 1'b0, cpu_op});
          polls = 0;
          do begin
            bus_read(REG_TBL_STATUS, word);
            polls++;
          end while (word[0] && polls < 200);
          if (word[0]) begin
            fail($sformatf("table command %0d still busy after %0d polls", cpu_op, polls));
          end
          cpu_result = '{default: 0};
          cpu_result.status = word[2:1];
          cpu_result.valid = word[3];
          cpu_result.hit = word[4];
          if (cpu_fetch) begin
            for (int i = 0; i < 5; i++) begin
              bus_read(i < 4 ? REG_TBL_DATA0 + 12'(4 * i) : REG_TBL_CHECK, word);
              if (i < 3) begin
                cpu_result.data[32*i +: 32] = word;
              end else if (i == 3) begin
                cpu_result.data[119:96] = word[23:0];
              end else begin
                cpu_result.check = word[7:0];
              end
            end
          end
        end
        default: fail("bench error: unknown CPU request");
      endcase
      cpu_go = 1'b0;
    end
  end

  task automatic cpu_call();
    cpu_go = 1'b1;
    wait (!cpu_go);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    cpu_kind = REQ_WRITE;
    cpu_address = address;
    cpu_value = data;
    cpu_call();
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    cpu_kind = REQ_READ;
    cpu_address = address;
    cpu_call();
    data = cpu_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    cpu_kind = REQ_EXPECT;
    cpu_address = address;
    cpu_value = expected;
    cpu_mask = mask;
    cpu_decimal = 1'b0;
    cpu_call();
  endtask

  task automatic expect_counter(input logic [11:0] address, input int expected, input string name);
    cpu_kind = REQ_EXPECT;
    cpu_address = address;
    cpu_value = 32'(expected);
    cpu_mask = '1;
    cpu_name = name;
    cpu_decimal = 1'b1;
    cpu_call();
  endtask

  task automatic expect_counter_between(input logic [11:0] address, input logic [3:0] kind, input string name);
    int seen;
    logic [31:0] value;
    seen = note_count[kind];
    reg_read(address, value);
    wait_cycles(64);
    if (value < seen || value > note_count[kind]) begin
      fail($sformatf("%s reads %0d with %0d notifications seen before the read and %0d after it", name, value, seen,
                     note_count[kind]));
    end
  endtask

  task automatic set_age_interval(input longint value);
    reg_write(REG_AGE_INTERVAL, 32'(value));
    age_interval = value < MIN_INTERVAL ? MIN_INTERVAL : value;
  endtask

  task automatic set_ctrl(input bit learn, input bit age);
    reg_write(REG_CTRL, {30'd0, age, learn});
    if (age != aging_on) begin
      aging_since = cycle;
    end
    aging_on = age;
  endtask

  // TABLE COMMANDS
  task automatic set_data(input logic [119:0] data);
    cpu_kind = REQ_DATA;
    cpu_data = data;
    cpu_call();
  endtask

  task automatic tbl_command(input logic [2:0] op, input logic [1:0] way, input logic [10:0] index,
                             input logic [1:0] copy, output result_t result, input bit fetch = 1'b0);
    cpu_kind = REQ_TABLE;
    cpu_op = op;
    cpu_way = way;
    cpu_index = index;
    cpu_copy = copy;
    cpu_fetch = fetch;
    cpu_call();
    result = cpu_result;
  endtask

  task automatic map_write(input logic [11:0] vlan, input logic [15:0] tag);
    result_t result;
    reg_write(REG_TBL_DATA0, {4'd0, vlan, tag});
    tbl_command(CPU_MAP_WRITE, 2'd0, 11'd0, 2'd0, result);
    if (result.status != CPU_OK) begin
      fail($sformatf("MAP_WRITE of VLAN %h returns status %0d", vlan, result.status));
    end
    map_tag[vlan] = tag;
  endtask

  task automatic program_vlans(input logic [11:0] vlans[$]);
    foreach (vlans[i]) begin
      if (!map_tag.exists(vlans[i])) begin
        map_write(vlans[i], tag_of(vlans[i]));
      end
    end
  endtask

  function automatic logic [119:0] entry(logic [43:0] key, logic [47:0] mac, logic [15:0] tag, logic [9:0] ap,
                                         logic [1:0] age);
    return {age, ap, tag, mac, key};
  endfunction

  // a MAC that follows from the key, for entries whose MAC is compared
  function automatic logic [47:0] mac_of(logic [43:0] key);
    return {4'h2, key} ^ 48'h0000_A5C3_3C5A;
  endfunction

  task automatic cpu_write(input logic [1:0] way, input logic [43:0] key, input logic [15:0] tag,
                           input logic [9:0] ap, input logic [1:0] age);
    result_t result;
    set_data(entry(key, 48'($urandom()), tag, ap, age));
    tbl_command(CPU_WRITE, way, 11'(cbt_index(way, key)), 2'd0, result);
    if (result.status != CPU_OK) begin
      fail($sformatf("CPU WRITE of %h returns status %0d", key, result.status));
    end
    make_present(key, tag, ap, age);
  endtask

  task automatic cpu_read(input logic [1:0] way, input logic [10:0] index, output result_t result);
    tbl_command(CPU_READ, way, index, 2'd0, result, 1'b1);
  endtask

  task automatic raw_write(input logic [1:0] way, input logic [10:0] index, input logic [119:0] data,
                           input logic [7:0] check, input logic [1:0] copy);
    result_t result;
    set_data(data);
    if (!check_known || check != check_shadow) begin
      reg_write(REG_TBL_CHECK, {24'd0, check});
      check_shadow = check;
      check_known = 1'b1;
    end
    tbl_command(CPU_RAW_WRITE, way, index, copy, result);
    if (result.status != CPU_OK) begin
      fail($sformatf("RAW_WRITE way %0d index %0d returns status %0d", way, index, result.status));
    end
  endtask

  task automatic cpu_delete(input logic [43:0] key, output logic [1:0] status);
    result_t result;
    binding_t b;
    bit was_present;
    was_present = bindings.exists(key) && bindings[key].present;
    if (was_present) begin
      b = bindings[key];
      b.miss_ok = 1'b1;
      bindings[key] = b;
    end
    reg_write(REG_TBL_DATA0, key[31:0]);
    reg_write(REG_TBL_DATA0 + 4, {20'd0, key[43:32]});
    tbl_command(CPU_DELETE, 2'd0, 11'd0, 2'd0, result);
    status = result.status;
    if (status != (was_present ? CPU_OK : CPU_NOT_FOUND)) begin
      fail($sformatf("CPU DELETE of %h (present %0d) returns status %0d", key, was_present, status));
    end
    make_absent(key);
  endtask

  task automatic cpu_insert(input logic [43:0] key, input logic [15:0] tag, input logic [9:0] ap,
                            output logic [1:0] status);
    result_t result;
    binding_t b;
    b = bindings.exists(key) ? bindings[key] : fresh_binding();
    b.alt_valid = 1'b1;
    b.alt_tag = tag;
    b.alt_ap = ap;
    bindings[key] = b;
    // INSERT does not use the data's age field and starts its entry at age 3 (interface,
    // section "Table commands"; specification, section "Aging"), so the field is given as 0.
    set_data(entry(key, 48'($urandom()), tag, ap, 2'd0));
    tbl_command(CPU_INSERT, 2'd0, 11'd0, 2'd0, result);
    status = result.status;
    if (status == CPU_OK) begin
      make_present(key, tag, ap, 3);
    end else begin
      b = bindings[key];
      b.alt_valid = 1'b0;
      bindings[key] = b;
    end
  endtask

  // the key's one copy in the ways holds the model's tag and access point and the age 3 of an
  // INSERT; with only_way at 0 or above, only that way is read
  task automatic expect_inserted(input logic [43:0] key, input string what, input int only_way, output int held_way);
    result_t result;
    int copies;
    copies = 0;
    held_way = -1;
    for (int way = 0; way < WAYS; way++) begin
      if (only_way >= 0 && way != only_way) begin
        continue;
      end
      cpu_read(2'(way), 11'(cbt_index(2'(way), key)), result);
      if (result.valid && result.data[43:0] == key) begin
        copies++;
        held_way = way;
        if (result.data[119:118] != 2'd3 || result.data[107:92] != bindings[key].tag
            || result.data[117:108] != bindings[key].ap) begin
          fail($sformatf("%s: way %0d holds key %h with age %0d tag %h ap %h, expected age 3 tag %h ap %h", what,
                         way, key, result.data[119:118], result.data[107:92], result.data[117:108],
                         bindings[key].tag, bindings[key].ap));
        end
      end
    end
    if (copies != 1) begin
      fail($sformatf("%s: key %h found in %0d of the ways read", what, key, copies));
    end
  endtask

  task automatic stash_read(input int slot, output result_t result);
    tbl_command(CPU_STASH_READ, 2'd0, 11'(slot), 2'd0, result, 1'b1);
  endtask

  // FRAMES
  function automatic logic [511:0] put(logic [511:0] header, int offset, logic [63:0] value, int length);
    for (int n = 0; n < length; n++) begin
      if (offset + n < 64) begin
        header[511 - 8 * (offset + n) -: 8] = value[8 * (length - 1 - n) +: 8];
      end
    end
    return header;
  endfunction

  function automatic logic [511:0] random_header();
    logic [511:0] header;
    for (int i = 0; i < 16; i++) begin
      header[32*i +: 32] = $urandom();
    end
    return header;
  endfunction

  // kind 0 DHCP, 1 ARP, 2 roam; ap goes in the metadata except for roam
  function automatic frame_t make_frame(int kind, logic [43:0] key, logic [47:0] mac, logic [9:0] ap, int ihl);
    frame_t f;
    logic [511:0] h;
    int udp;
    h = random_header();
    h = put(h, 0, 64'($urandom()), 6);
    h = put(h, 12, 64'h8100, 2);
    h = put(h, 14, {$urandom_range(15), key[43:32]}, 2);
    if (kind == 1) begin
      h = put(h, 16, 64'h0806, 2);
      h = put(h, 18, 64'h0001_0800_0604_0001, 8);
      h = put(h, 26, 64'(mac), 6);
      h = put(h, 32, 64'(key[31:0]), 4);
    end else begin
      h = put(h, 16, 64'h0800, 2);
      h = put(h, 18, 64'(8'h40 | 8'(ihl)), 1);
      h = put(h, 27, 64'd17, 1);
      udp = 18 + 4 * ihl;
      h = put(h, udp, 64'd67, 2);
      if (kind == 0) begin
        h = put(h, 0, 64'(mac), 6);
        h = put(h, 34, 64'(key[31:0]), 4);
        h = put(h, udp + 2, 64'd68, 2);
      end else begin
        h = put(h, udp + 2, 64'd5246, 2);
        h = put(h, udp + 8, {$urandom_range(63), ap}, 2);
        h = put(h, udp + 10, 64'(mac), 6);
        h = put(h, udp + 16, 64'(key[31:0]), 4);
      end
    end
    f = '{default: 0};
    f.header = h;
    f.meta = {4'($urandom()), 2'(kind), kind == 2 ? 10'($urandom()) : ap};
    return f;
  endfunction

  // offer a learn event for key with the tag of its VLAN
  task automatic send_event(input logic [43:0] key, input logic [9:0] ap, input int kind = -1,
                            input logic [47:0] mac = '0);
    frame_t f;
    int ihl;
    if (!map_tag.exists(key[43:32])) begin
      fail($sformatf("bench error: VLAN %h has no tag programmed", key[43:32]));
    end
    if (kind < 0) begin
      kind = $urandom_range(2);
    end
    ihl = kind == 2 ? $urandom_range(6, 5) : $urandom_range(10, 5);
    if (mac == '0) begin
      mac = {$urandom(), 16'($urandom())};
    end
    f = '{default: 0};
    f.build = 1'b1;
    f.kind = kind;
    f.key = key;
    f.mac = mac;
    f.ap = ap;
    f.ihl = ihl;
    offer(key, map_tag[key[43:32]], ap);
    frame_queue.push_back(f);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_settled(input logic [43:0] key, input int timeout = 20000);
    int waited;
    waited = 0;
    while (bindings.exists(key) && (bindings[key].expect_new || bindings[key].expect_moved) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("no notification for key %h within %0d cycles", key, timeout));
    end
  endtask

  task automatic wait_frames_sent();
    int waited;
    waited = 0;
    while (frame_queue.size() > 0 && waited < 50000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic bit is_present(logic [43:0] key);
    return bindings.exists(key) && bindings[key].present;
  endfunction

  function automatic note_t last_note();
    return notes[notes.size() - 1];
  endfunction

  // wait until the learner is idle: no frames left, no notification outstanding
  task automatic wait_quiet(input int timeout = 30000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = frame_queue.size() > 0;
      foreach (bindings[key]) begin
        if (bindings[key].expect_new || bindings[key].expect_moved) begin
          busy = 1'b1;
        end
      end
      if (busy) begin
        wait_cycles(16);
        waited += 16;
      end
    end while (busy && waited < timeout);
    if (busy) begin
      fail($sformatf("learner still has outstanding events after %0d cycles", waited));
    end
  endtask

  // direct lookup of one pair, checked by the monitor
  task automatic lookup_once(input logic [43:0] src, input logic [43:0] dst);
    @(posedge clk);
    single_src = src;
    single_dst = dst;
    single_shot = 1'b1;
    wait_cycles(latency + 3);
  endtask

  // DATA FILES
  logic [111:0] hash_cases[64];
  logic [127:0] secded_cases[32];
  logic [111:0] collide_cases[64];
  logic [55:0] walk_cases[11];
  logic [639:0] frame_cases[64];
  logic [279:0] error_cases[20];
  logic [111:0] block_cases[2 * WAY_ENTRIES / 16];

  function automatic logic [43:0] collide_key(int set, int member);
    return collide_cases[16 * set + member][43:0];
  endfunction

  // member of a set of blocks.hex, which shares the offsets and VLANs of the colliding sets
  function automatic logic [43:0] block_set_key(int set, int member);
    return block_cases[set][43:0] ^ collide_key(0, member) ^ collide_key(0, 0);
  endfunction

  task automatic load_cases();
    int frames;
    foreach (frame_cases[i]) begin
      frame_cases[i] = '1;
    end
    $readmemh("tests/cases/hash.hex", hash_cases);
    $readmemh("tests/cases/secded.hex", secded_cases);
    $readmemh("tests/cases/collide.hex", collide_cases);
    $readmemh("tests/cases/walk_expect.hex", walk_cases);
    $readmemh("tests/cases/frames.hex", frame_cases);
    $readmemh("tests/cases/errors.hex", error_cases);
    $readmemh("tests/cases/blocks.hex", block_cases);
    case_total = $size(error_cases);
    way_total = WAYS;

    // hash and check bits of the package against the reference model
    foreach (hash_cases[i]) begin
      for (int way = 0; way < WAYS; way++) begin
        if (cbt_hash16(2'(way), hash_cases[i][43:0]) != hash_cases[i][48 + 16 * way +: 16]) begin
          fail($sformatf("hash of key %h in way %0d differs from the reference model", hash_cases[i][43:0], way));
        end
      end
    end
    foreach (secded_cases[i]) begin
      if (secded_check(secded_cases[i][119:0]) != secded_cases[i][127:120]) begin
        fail($sformatf("check bits of %h differ from the reference model", secded_cases[i][119:0]));
      end
    end
    foreach (collide_cases[i]) begin
      for (int way = 0; way < WAYS; way++) begin
        if (cbt_index(2'(way), collide_cases[i][43:0]) != collide_cases[i][48 + 16 * way +: INDEX_BITS]) begin
          fail($sformatf("collision key %h does not land on its listed index", collide_cases[i][43:0]));
        end
      end
    end
    foreach (block_cases[set]) begin
      for (int member = 0; member < WAYS; member++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (cbt_index(2'(way), block_set_key(set, member)) != block_cases[set][48 + 16 * way +: INDEX_BITS]
              || int'(block_cases[set][48 + 16 * way +: INDEX_BITS]) / 16 != set % (WAY_ENTRIES / 16)) begin
            fail($sformatf("block set %0d does not land on its listed indices", set));
          end
        end
      end
    end
    frames = 0;
    foreach (frame_cases[i]) begin
      if (frame_cases[i] !== '1) begin
        frames++;
      end
    end
    if (frames < 30) begin
      fail($sformatf("frames.hex holds only %0d frames", frames));
    end
  endtask

  // START-UP
  task automatic clear_scoreboard();
    bindings.delete();
    occupancy = 0;
    frame_queue.delete();
    uncorrectable_expected.delete();
  endtask

  task automatic measure_latency();
    longint start;
    int waited;
    checker_on = 1'b0;
    @(posedge clk);
    single_src = absent_key();
    single_dst = absent_key();
    single_shot = 1'b1;
    @(posedge clk);
    start = single_cycle;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!lk_rsp_valid && waited < 40);
    if (!lk_rsp_valid) begin
      fail("no lookup response within 40 cycles");
      return;
    end
    if (lk_rsp_src_hit || lk_rsp_dst_hit) begin
      fail("lookup of an absent key hits");
    end
    if (latency != 0 && latency != int'(cycle - start)) begin
      fail($sformatf("lookup latency is %0d cycles now, %0d earlier", cycle - start, latency));
    end
    latency = int'(cycle - start);
    if (latency > 10) begin
      fail($sformatf("lookup latency %0d exceeds 10 cycles", latency));
    end
    @(posedge clk);
    checker_on = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #1.7ns;
    apb_presetn = 1'b1;
    repeat (30) @(posedge clk);
    #0.2ns;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    repeat (10) @(posedge clk);
    pt_start = cycle + 1;
    apb_reset_check = 1'b1;
    nt_ready_percent = 100;
    measure_latency();

    // the bridge refuses accesses until it has seen the core reset end through its synchronizer
    repeat (6) @(posedge apb_pclk);
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // TESTS
  function automatic logic [43:0] work_key(int number);
    return {WORK_VLANS[number % 8], 32'(number) * 32'h9E37_79B1 ^ 32'h5BD1_E995};
  endfunction

  task automatic program_work_vlans();
    logic [11:0] vlans[$];
    foreach (WORK_VLANS[i]) begin
      vlans.push_back(WORK_VLANS[i]);
    end
    program_vlans(vlans);
  endtask

  task automatic program_collide_vlans(input int set, input int count);
    logic [11:0] vlans[$];
    for (int i = 0; i < count; i++) begin
      vlans.push_back(collide_key(set, i)[43:32]);
    end
    program_vlans(vlans);
  endtask

  task automatic learn_and_wait(input logic [43:0] key, input logic [9:0] ap, input int timeout = 20000);
    send_event(key, ap);
    wait_settled(key, timeout);
  endtask

  function automatic int count_notes(logic [3:0] kind, logic [43:0] key, int from);
    int total;
    total = 0;
    for (int i = from; i < notes.size(); i++) begin
      if (notes[i].kind == kind && notes[i].key == key) begin
        total++;
      end
    end
    return total;
  endfunction

  // copies of key held in its four candidates and the stash
  task automatic count_copies(input logic [43:0] key, output int copies);
    result_t result;
    copies = 0;
    for (int way = 0; way < WAYS; way++) begin
      cpu_read(2'(way), 11'(cbt_index(2'(way), key)), result);
      if (result.valid && result.data[43:0] == key) begin
        copies++;
        if (result.data[117:108] != bindings[key].ap) begin
          fail($sformatf("way %0d holds key %h with ap %h, expected %h", way, key, result.data[117:108],
                         bindings[key].ap));
        end
      end
    end
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      stash_read(slot, result);
      if (result.valid && result.data[43:0] == key) begin
        copies++;
      end
    end
  endtask

  task automatic count_stash(output int valid_slots);
    result_t result;
    valid_slots = 0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      tbl_command(CPU_STASH_READ, 2'd0, 11'(slot), 2'd0, result);
      valid_slots += result.valid;
    end
  endtask

  // slots in use, with the data of each fetched
  task automatic read_stash(output result_t slots[STASH_SLOTS], output int valid_slots);
    logic [31:0] word;
    valid_slots = 0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      tbl_command(CPU_STASH_READ, 2'd0, 11'(slot), 2'd0, slots[slot]);
      if (slots[slot].valid) begin
        valid_slots++;
        for (int i = 0; i < 4; i++) begin
          reg_read(REG_TBL_DATA0 + 12'(4 * i), word);
          if (i < 3) begin
            slots[slot].data[32*i +: 32] = word;
          end else begin
            slots[slot].data[119:96] = word[23:0];
          end
        end
      end
    end
  endtask

  // WORKLOAD
  bit feed_new_keys = 1'b0;
  bit feed_to_target = 1'b0;
  int feed_target = 0;
  int work_counter = 0;

  // APB CHECKS BESIDE THE WORKLOAD
  // These leave the fill alone, so they run while the workload fills the table and APB is otherwise
  // idle. The APB resets then fall in mid-traffic.
  bit side_done = 1'b0;

  function automatic logic [11:0] lane_vlan(int half, int lane);
    return {half[0], 11'h5B0} | 12'(lane);
  endfunction

  task automatic apb_side_checks();
    logic [11:0] unmapped[6] = '{12'h034, 12'h03C, 12'h04C, 12'h060, 12'h100, 12'hFFC};
    logic [31:0] data;
    bit slverr;
    bit done;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] written;
    logic [31:0] held;

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, slverr, done);
      if (!done || !slverr || data != 0) begin
        fail($sformatf("read of unmapped %h: done %0d pslverr %0d data %h", unmapped[i], done, slverr, data));
      end
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, slverr, done);
      if (!done || !slverr) begin
        fail($sformatf("write of unmapped %h: done %0d pslverr %0d", unmapped[i], done, slverr));
      end
    end

    // read-write registers
    reg_write(REG_TBL_CHECK, 32'hA5);
    reg_expect(REG_TBL_CHECK, 32'hA5, 32'hFF);
    reg_write(REG_TBL_DATA0, 32'h0123_4567);
    reg_write(REG_TBL_DATA0 + 4, 32'h89AB_CDEF);
    reg_write(REG_TBL_DATA0 + 8, 32'hFEDC_BA98);
    reg_write(REG_TBL_DATA0 + 12, 32'h0076_5432);
    reg_expect(REG_TBL_DATA0, 32'h0123_4567);
    reg_expect(REG_TBL_DATA0 + 4, 32'h89AB_CDEF);
    reg_expect(REG_TBL_DATA0 + 8, 32'hFEDC_BA98);
    reg_expect(REG_TBL_DATA0 + 12, 32'h0076_5432, 32'h00FF_FFFF);

    // APB reset in the middle of an access, then an access in the first cycle after it
    reg_write(REG_TBL_DATA0, 32'h0);
    held = 32'h0;
    for (int round = 0; round < 10; round++) begin
      first_value = 32'h1111_0000 + 32'(round);
      second_value = 32'h2222_0000 + 32'(round);
      written = 32'h3333_0000 + 32'(round);
      reg_write(REG_TBL_DATA0 + 4, first_value);
      reg_write(REG_TBL_DATA0 + 8, second_value);
      fork
        apb_access(round % 2 == 0, round % 2 == 0 ? REG_TBL_DATA0 : REG_TBL_DATA0 + 4, written, data, slverr, done);
        begin
          #(1.3ns + round * 2.9ns);
          apb_presetn = 1'b0;
        end
      join
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      repeat (2 + round % 3) @(posedge apb_pclk);
      #0.5ns;
      apb_presetn = 1'b1;
      apb_access(1'b0, REG_TBL_DATA0 + 8, '0, data, slverr, done);
      if (!done || slverr || data != second_value) begin
        fail($sformatf("first access after APB reset %0d: done %0d pslverr %0d data %h, expected %h", round, done,
                       slverr, data, second_value));
      end
      reg_expect(REG_TBL_DATA0 + 4, first_value);
      reg_read(REG_TBL_DATA0, data);
      if (data != held && (round % 2 != 0 || data != written)) begin
        fail($sformatf("TBL_DATA0 holds %h after APB reset %0d, expected %h or %h", data, round, held, written));
      end
      held = data;
    end

    // All eight lanes of one map word in each macro, written one after another, so every
    // read-modify-write must keep the lanes written before it. The two words hold
    // complementary tags, and every bit of a lane is seen at 0 and at 1. The keys of these VLANs
    // join the lookups of the workload.
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic [15:0] tag;
        tag = 16'(16'h9E37 * (lane + 1));
        map_write(lane_vlan(half, lane), half == 0 ? tag : ~tag);
      end
    end
    // counted with the feed's events, so that the fill still stops at its target
    for (int lane = 0; lane < 8; lane++) begin
      for (int half = 0; half < 2; half++) begin
        send_event({lane_vlan(half, lane), 32'h0C5B_0000 + 32'(lane)}, 10'(lane), 1);
        work_counter++;
      end
    end
    side_done = 1'b1;
  endtask

  // Up to the window the feed stops at the target, counting the events still in flight, so the fill
  // cannot overshoot while the first age-outs are still on their way.
  always @(posedge clk) begin
    if (feed_new_keys && !in_core_reset && frame_queue.size() < 4
        && (!feed_to_target
            || occupancy + work_counter - note_count[NT_LEARNED] - note_count[NT_INSERT_FAILED] < feed_target)) begin
      work_counter++;
      send_event(work_key(work_counter), 10'($urandom()));
    end
  end

  function automatic void retire_oldest();
    logic [43:0] key;
    binding_t b;
    if (lookup_pool.size() == 0) begin
      return;
    end
    key = lookup_pool.pop_front();
    if (pool_next > 0) begin
      pool_next--;
    end
    if (bindings.exists(key)) begin
      b = bindings[key];
      b.retired = cycle;
      bindings[key] = b;
    end
  endfunction

  // A core reset empties the table, so every key held before it misses after it
  task automatic reset_empties_table();
    logic [43:0] held[$];
    foreach (bindings[key]) begin
      if (bindings[key].present) begin
        held.push_back(key);
      end
    end
    core_reset(40);
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    droppable_window = 1'b1;
    lookup_pool = held;
    pool_next = 0;
    absent_every = 0;
    lookup_on = 1'b1;
    wait_cycles(20);
    droppable_window = 1'b0;
    wait_cycles(held.size() / 2 + held.size() / 8 + 2 * latency);
  endtask

  task automatic test_workload();
    int target;
    longint lifetime;
    longint next_retire;
    longint pace;
    longint window_start;
    longint window_cycles;
    int learned_start;
    int aged_start;
    longint occupancy_sum;
    int occupancy_min;
    int occupancy_max;
    int samples;
    int learned;
    real rate;
    real mean;
    int interval;

    watchdog_cycles = 150_000;
    program_work_vlans();
    set_age_interval(MIN_INTERVAL);
    set_ctrl(1'b1, 1'b1);
    target = TABLE_CAPACITY * 70 / 100;
    keep_learned = 1'b1;
    keep_dead = 1'b1;
    absent_every = 8;
    lookup_on = 1'b1;
    feed_target = target;
    feed_to_target = 1'b1;
    feed_new_keys = 1'b1;
    fork
      apb_side_checks();
    join_none

    // A retired key is no longer looked up and is reported by the fifth sweep after its last hit, so
    // age-outs trail retirements by 4 to 5 intervals. Retirement starts 4 intervals before the fill is
    // expected to reach the target, so the first age-outs come shortly after it. Its pace is the one
    // the sequencer holds when every learn is paired with an age-out delete, which costs it about 0.6
    // of a learn.
    lifetime = 4 * age_interval;
    next_retire = -1;
    pace = 54;
    window_start = -1;
    window_cycles = age_interval;
    while (window_start < 0) begin
      wait_cycles(64);
      if (cycle % 4096 < 64) begin
        $display("cycle %0d: occupancy %0d, pool %0d, learned %0d, aged %0d, pace %0d", cycle, occupancy,
                 lookup_pool.size(), note_count[NT_LEARNED], note_count[NT_AGED_OUT], pace);
      end
      while (learned_times.size() > 0 && learned_times[0] < cycle - 4096) begin
        void'(learned_times.pop_front());
      end
      rate = real'(learned_times.size()) / 4096.0;
      if (next_retire < 0 && rate > 0.0 && real'(target - occupancy) / rate <= real'(lifetime)) begin
        pace = longint'(1.6 / rate);
        next_retire = cycle;
      end
      while (next_retire >= 0 && next_retire <= cycle) begin
        retire_oldest();
        next_retire += pace;
      end
      if (retired_count >= 16 && occupancy > target - TABLE_CAPACITY / 100 && occupancy < target + TABLE_CAPACITY / 100) begin
        window_start = cycle;
      end
      if (cycle > 120_000) begin
        fail($sformatf("occupancy %0d never settled at %0d (aged %0d, pool %0d)", occupancy, target,
                       note_count[NT_AGED_OUT], lookup_pool.size()));
        return;
      end
    end

    // measurement window, learns offered back to back
    feed_to_target = 1'b0;
    learned_start = note_count[NT_LEARNED];
    aged_start = note_count[NT_AGED_OUT];
    occupancy_sum = 0;
    occupancy_min = occupancy;
    occupancy_max = occupancy;
    samples = 0;
    while (cycle < window_start + window_cycles) begin
      wait_cycles(16);
      occupancy_sum += occupancy;
      samples++;
      occupancy_min = occupancy < occupancy_min ? occupancy : occupancy_min;
      occupancy_max = occupancy > occupancy_max ? occupancy : occupancy_max;
      while (next_retire <= cycle) begin
        retire_oldest();
        next_retire += pace;
      end
      // the event FIFO is full, which keeps the learner busy well past the window end
      if (cycle >= window_start + window_cycles - 1024) begin
        feed_new_keys = 1'b0;
      end
    end
    learned = note_count[NT_LEARNED] - learned_start;
    mean = 100.0 * real'(occupancy_sum) / real'(samples) / real'(TABLE_CAPACITY);
    $display("window of %0d cycles from cycle %0d: %0d learned, %0d aged out, occupancy mean %.2f%% min %.2f%% max %.2f%%",
             window_cycles, window_start, learned, note_count[NT_AGED_OUT] - aged_start, mean,
             100.0 * occupancy_min / TABLE_CAPACITY, 100.0 * occupancy_max / TABLE_CAPACITY);
    if (mean < 68.0 || mean > 72.0) begin
      fail($sformatf("mean occupancy %.2f%% is outside 68%% to 72%%", mean));
    end
    if (note_count[NT_AGED_OUT] - aged_start == 0) begin
      fail("no entry aged out in the window");
    end
    if (learned == 0) begin
      fail("no learn completed in the window");
      interval = 999_999;
    end else begin
      interval = int'((window_cycles + learned - 1) / learned);
    end
    $display("FIGURE learn_interval_cycles %0d", interval);
    $display("FIGURE lookup_latency_cycles %0d", latency);
    if (interval > 64) begin
      fail($sformatf("a learn takes %0d cycles, more than 64", interval));
    end

    wait (side_done);

    // Learns and sweeps go on, so each counter must hold every notification of its kind seen
    // before its read, and no more than have been seen shortly after it.
    feed_new_keys = 1'b0;
    expect_counter_between(REG_CNT_LEARNED, NT_LEARNED, "CNT_LEARNED");
    expect_counter_between(REG_CNT_AGED, NT_AGED_OUT, "CNT_AGED");
    expect_counter_between(REG_CNT_INSERT_FAILED, NT_INSERT_FAILED, "CNT_INSERT_FAILED");
    expect_counter(REG_CNT_LOOKUP_SBE, 0, "CNT_LOOKUP_SBE");
    expect_counter(REG_CNT_LOOKUP_DBE, 0, "CNT_LOOKUP_DBE");
    expect_counter(REG_CNT_UNCORRECTABLE, 0, "CNT_UNCORRECTABLE");

    reset_empties_table();
  endtask

  // ROAM
  task automatic test_roam();
    logic [43:0] keys[4];
    logic [11:0] vlans[$];
    note_t n;
    int copies;
    int marker;
    int stash_roams;
    int way_roams;
    logic [1:0] status;
    result_t result;
    logic [47:0] mac;

    foreach (FRAME_VLANS[i]) begin
      vlans.push_back(FRAME_VLANS[i]);
    end
    program_vlans(vlans);
    program_collide_vlans(1, 5);
    for (int i = 0; i < 4; i++) begin
      keys[i] = {FRAME_VLANS[i % 3], 32'h0B00_0000 + 32'(i * 7919)};
      lookup_pool.push_back(keys[i]);
    end
    absent_every = 4;
    lookup_on = 1'b1;
    foreach (keys[i]) begin
      learn_and_wait(keys[i], 10'(100 + i));
    end

    // roam of a key in a way
    n = last_note();
    learn_and_wait(keys[0], 10'd200);
    n = last_note();
    if (n.kind != NT_MOVED || n.in_stash || n.way != bindings[keys[0]].way) begin
      fail($sformatf("roam of %h gives notification type %0d stash %0d way %0d", keys[0], n.kind, n.in_stash, n.way));
    end
    count_copies(keys[0], copies);
    if (copies != 1) begin
      fail($sformatf("key %h is held %0d times after its roam", keys[0], copies));
    end

    // same access point and tag: updated in place, no notification
    marker = notes.size();
    mac = 48'h0203_0405_0607;
    send_event(keys[1], bindings[keys[1]].ap, 1, mac);
    learn_and_wait({FRAME_VLANS[1], 32'h0B00_FFFF}, 10'd5);
    if (notes.size() != marker + 1 || last_note().kind != NT_LEARNED) begin
      fail("an event that changes neither tag nor access point is notified");
    end
    cpu_read(bindings[keys[1]].way, bindings[keys[1]].index, result);
    if (!result.valid || result.data[43:0] != keys[1] || result.data[91:44] != mac) begin
      fail($sformatf("entry of %h holds mac %h after the event, expected %h", keys[1], result.data[91:44], mac));
    end

    // new tag for the VLAN: the next event moves the key
    map_write(keys[2][43:32], 16'hBEEF);
    learn_and_wait(keys[2], bindings[keys[2]].ap);
    if (last_note().kind != NT_MOVED) begin
      fail("a tag change is not notified as MOVED");
    end
    map_write(keys[2][43:32], tag_of(keys[2][43:32]));

    // roam of keys in the stash: one of five colliding keys is always a resident
    for (int i = 0; i < 5; i++) begin
      lookup_pool.push_back(collide_key(1, i));
      learn_and_wait(collide_key(1, i), 10'(300 + i));
    end
    stash_roams = 0;
    way_roams = 0;
    for (int round = 0; round < 60 && (stash_roams < 2 || way_roams < 2); round++) begin
      logic [43:0] key;
      key = collide_key(1, round % 5);
      if (!is_present(key)) begin
        continue;
      end
      learn_and_wait(key, 10'(bindings[key].ap + 1));
      n = last_note();
      if (n.kind != NT_MOVED || n.key != key) begin
        fail($sformatf("roam of colliding key %h gives notification type %0d", key, n.kind));
      end
      if (n.in_stash) begin
        stash_roams++;
        // the same key again with its tag and access point: new MAC in place, no notification
        if (stash_roams == 1) begin
          marker = notes.size();
          mac = 48'h0A0B_0C0D_0E0F;
          send_event(key, bindings[key].ap, 1, mac);
          learn_and_wait({FRAME_VLANS[2], 32'h0B00_EEEE}, 10'd6);
          if (notes.size() != marker + 1 || last_note().kind != NT_LEARNED) begin
            fail($sformatf("an event for stash key %h that changes neither tag nor access point is notified", key));
          end
          stash_read(n.index, result);
          if (!result.valid || result.data[43:0] != key || result.data[91:44] != mac) begin
            fail($sformatf("stash slot %0d holds key %h mac %h after the event, expected %h mac %h", n.index,
                           result.data[43:0], result.data[91:44], key, mac));
          end
        end
        // exactly one copy: once deleted, the key must miss
        if (stash_roams == 2) begin
          cpu_delete(key, status);
          wait_cycles(600);
        end
      end else begin
        way_roams++;
      end
    end
    $display("roams caught %0d keys in the stash and %0d in a way", stash_roams, way_roams);
    if (stash_roams == 0) begin
      fail("no roam found its key in the stash");
    end
    wait_cycles(200);
    for (int i = 0; i < 5; i++) begin
      if (is_present(collide_key(1, i))) begin
        cpu_delete(collide_key(1, i), status);
      end
    end
    wait_cycles(300);
    expect_counter(REG_CNT_MOVED, note_count[NT_MOVED], "CNT_MOVED");
  endtask

  // WALKS, RESIDENTS, REFUSAL AND DRAIN
  // Placement of one fully colliding set. Its keys share one index in each way, so the four ways
  // and the stash slots are all the places it has. Victims go to the lowest free slot, a resident
  // is ranked behind those held before it, and retries take the oldest resident first.
  logic [43:0] set_way[WAYS];
  bit set_way_valid[WAYS];
  logic [43:0] set_slot[STASH_SLOTS];
  bit set_slot_valid[STASH_SLOTS];
  bit set_slot_resident[STASH_SLOTS];
  int set_slot_rank[STASH_SLOTS];
  int set_walk_way = 0;

  function automatic int set_residents();
    int total;
    total = 0;
    foreach (set_slot_resident[slot]) begin
      total += set_slot_resident[slot];
    end
    return total;
  endfunction

  function automatic int set_free_slot();
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      if (!set_slot_valid[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int set_free_way();
    for (int way = 0; way < WAYS; way++) begin
      if (!set_way_valid[way]) begin
        return way;
      end
    end
    return -1;
  endfunction

  // Walk key, held in slot or -1, through the full set. Returns 1 when its last victim found a free way.
  function automatic bit set_walk(logic [43:0] key, int slot);
    int way;
    int victim_slot;
    logic [43:0] victim;
    way = set_walk_way;
    set_walk_way = (set_walk_way + 1) % WAYS;
    for (int moves = 1; moves <= WALK_MOVES_MAX; moves++) begin
      victim = set_way[way];
      victim_slot = set_free_slot();
      set_slot[victim_slot] = victim;
      set_slot_valid[victim_slot] = 1'b1;
      set_way[way] = key;
      if (slot >= 0) begin
        set_slot_valid[slot] = 1'b0;
      end
      key = victim;
      slot = victim_slot;
      if (set_free_way() >= 0) begin
        set_way[set_free_way()] = key;
        set_way_valid[set_free_way()] = 1'b1;
        set_slot_valid[slot] = 1'b0;
        return 1'b1;
      end
      way = (way + 1) % WAYS;
    end
    set_slot_rank[slot] = set_residents();
    set_slot_resident[slot] = 1'b1;
    return 1'b0;
  endfunction

  function automatic void set_learn(logic [43:0] key);
    int way;
    way = set_free_way();
    if (way >= 0) begin
      set_way[way] = key;
      set_way_valid[way] = 1'b1;
    end else if (STASH_SLOTS - set_residents() >= 2 && set_residents() < STASH_RESIDENTS_MAX) begin
      void'(set_walk(key, -1));
    end
  endfunction

  // a way entry of the set is removed, and every resident is owed a retry
  function automatic void set_remove(int removed_way);
    int retries;
    set_way_valid[removed_way] = 1'b0;
    retries = set_residents();
    while (retries > 0 && set_residents() > 0) begin
      int oldest;
      bit placed;
      oldest = -1;
      foreach (set_slot_resident[slot]) begin
        if (oldest < 0 && set_slot_resident[slot] && set_slot_rank[slot] == 0) begin
          oldest = slot;
        end
      end
      foreach (set_slot_resident[slot]) begin
        if (set_slot_resident[slot] && set_slot_rank[slot] > set_slot_rank[oldest]) begin
          set_slot_rank[slot]--;
        end
      end
      set_slot_resident[oldest] = 1'b0;
      retries--;
      if (set_free_way() >= 0) begin
        set_way[set_free_way()] = set_slot[oldest];
        set_way_valid[set_free_way()] = 1'b1;
        set_slot_valid[oldest] = 1'b0;
        placed = 1'b1;
      end else begin
        placed = set_walk(set_slot[oldest], oldest);
      end
      if (placed) begin
        retries = set_residents();
      end
    end
  endfunction

  // the table holds the set as the model does, with every entry whole
  task automatic check_set(input int set, input bit with_stash = 1'b1);
    result_t result;
    result_t stash[STASH_SLOTS];
    int slots;
    for (int way = 0; way < WAYS; way++) begin
      logic [43:0] key;
      key = set_way[way];
      cpu_read(2'(way), 11'(cbt_index(2'(way), collide_key(set, 0))), result);
      if (result.valid != set_way_valid[way] || set_way_valid[way] && (!is_present(key)
          || result.data != entry(key, mac_of(key), bindings[key].tag, bindings[key].ap, 2'd3))) begin
        fail($sformatf("way %0d of the colliding set holds valid %0d data %h, expected valid %0d key %h", way,
                       result.valid, result.data, set_way_valid[way], key));
      end
    end
    if (!with_stash) begin
      return;
    end
    read_stash(stash, slots);
    foreach (stash[slot]) begin
      logic [43:0] key;
      key = set_slot[slot];
      if (stash[slot].valid != set_slot_valid[slot] || set_slot_valid[slot] && (!is_present(key)
          || stash[slot].data != entry(key, mac_of(key), bindings[key].tag, bindings[key].ap, 2'd3))) begin
        fail($sformatf("stash slot %0d holds valid %0d data %h, expected valid %0d key %h", slot, stash[slot].valid,
                       stash[slot].data, set_slot_valid[slot], key));
      end
    end
  endtask

  task automatic test_walks();
    note_t n;
    int slots;
    logic [1:0] status;
    logic [43:0] other;

    watchdog_cycles = 150_000;
    program_collide_vlans(0, 11);
    for (int i = 0; i < 11; i++) begin
      lookup_pool.push_back(collide_key(0, i));
    end
    absent_every = 4;
    lookup_on = 1'b1;

    for (int i = 0; i < 11; i++) begin
      logic [43:0] key;
      key = collide_key(0, i);
      if (walk_cases[i][43:0] != key) begin
        fail("walk_expect.hex does not follow collide.hex");
      end
      send_event(key, 10'(i + 1), -1, mac_of(key));
      wait_settled(key);
      set_learn(key);
      n = last_note();
      if (n.key != key || n.kind != walk_cases[i][55:52]) begin
        fail($sformatf("key %0d of the colliding set gives notification type %0d, expected %0d", i, n.kind,
                       walk_cases[i][55:52]));
      end else if (walk_cases[i][51:48] != 4'hF && (n.in_stash || n.way != walk_cases[i][49:48])) begin
        fail($sformatf("key %0d of the colliding set placed in way %0d stash %0d, expected way %0d", i, n.way,
                       n.in_stash, walk_cases[i][49:48]));
      end
    end
    if (is_present(collide_key(0, 10))) begin
      fail("the eleventh colliding key is held although six residents are");
    end
    if (set_residents() != STASH_RESIDENTS_MAX) begin
      fail("bench error: the set model holds no six residents");
    end
    expect_counter(REG_CNT_INSERT_FAILED, 1, "CNT_INSERT_FAILED");

    // a key with a free candidate is still learned
    other = collide_key(1, 0);
    program_collide_vlans(1, 1);
    lookup_pool.push_back(other);
    learn_and_wait(other, 10'd77);
    if (!is_present(other)) begin
      fail("a key with a free candidate is refused while six residents are held");
    end

    // Removing the way 1 entry owes every resident a retry. The oldest takes the free place and the
    // others walk the full set again, oldest first, each leaving a resident.
    cpu_delete(set_way[1], status);
    set_remove(1);
    wait_cycles(2500);
    check_set(0);

    // a removal elsewhere in the table owes no retry, so the set stays where it is
    cpu_delete(other, status);
    wait_cycles(300);
    check_set(0, 1'b0);

    // freeing slots drains the residents
    for (int i = 0; i < 6; i++) begin
      cpu_delete(collide_key(0, i), status);
    end
    slots = 8;
    for (int attempt = 0; attempt < 20 && slots != 0; attempt++) begin
      wait_cycles(500);
      count_stash(slots);
    end
    if (slots != 0) begin
      fail($sformatf("%0d stash slots still valid after six deletes", slots));
    end
    wait_cycles(300);
    expect_counter(REG_CNT_LEARNED, note_count[NT_LEARNED], "CNT_LEARNED");
  endtask

  // Errors that the lookups of every case key meet. A lookup counts an error in any valid candidate
  // it reads, also one that holds another key, so the planted entries of other cases count too.
  // The loop bound is a variable on purpose: with constant bounds the simulator unrolls all three loops.
  bit [1:0] planted[$size(error_cases)];
  int case_total = 0;
  int way_total = 0;

  function automatic int planted_errors(bit double_error);
    int total;
    total = 0;
    for (int i = 0; i < case_total; i++) begin
      for (int way = 0; way < way_total; way++) begin
        logic [10:0] index;
        index = 11'(cbt_index(2'(way), error_cases[i][43:0]));
        for (int j = 0; j < case_total; j++) begin
          if (error_cases[j][273:272] == 2'(way) && error_cases[j][266:256] == index
              && (error_cases[j][279:276] >= 4) == double_error) begin
            total += planted[j][0] + planted[j][1];
          end
        end
      end
    end
    return total;
  endfunction

  // ERROR CORRECTION
  int readback_first[5] = '{0, 6, 12, 18, 4};
  int readback_second[2] = '{14, 15};

  // candidates held by the error cases and the colliding sets of the test, per way
  bit ecc_used[WAYS][WAY_ENTRIES];

  function automatic void mark_ecc_used();
    for (int i = 0; i < case_total; i++) begin
      ecc_used[error_cases[i][273:272]][error_cases[i][266:256]] = 1'b1;
    end
    for (int set = 2; set < 4; set++) begin
      for (int member = 0; member < 5; member++) begin
        for (int way = 0; way < way_total; way++) begin
          ecc_used[way][cbt_index(2'(way), collide_key(set, member))] = 1'b1;
        end
      end
    end
  endfunction

  // A key whose four candidates are all unused. A macro of 0 or more also fixes its macro in the given way.
  function automatic logic [43:0] quiet_key(int salt, int macro, bit claim, int macro_way = 0);
    logic [43:0] key;
    bit clear;
    for (int attempt = 0; attempt < 100_000; attempt++) begin
      key = {12'hE00 + 12'(salt), 32'(attempt) * 32'h9E37_79B1 ^ 32'h0F1E_2D3C};
      clear = macro < 0 || int'(cbt_index(2'(macro_way), key)) / 256 == macro;
      for (int way = 0; way < way_total; way++) begin
        clear &= !ecc_used[way][cbt_index(2'(way), key)];
      end
      if (clear) begin
        for (int way = 0; way < way_total && claim; way++) begin
          ecc_used[way][cbt_index(2'(way), key)] = 1'b1;
        end
        return key;
      end
    end
    fail($sformatf("bench error: no quiet key for salt %0d", salt));
    return '0;
  endfunction

  // A key whose way 0 candidate is the given index and whose other candidates are unused
  function automatic logic [43:0] index_key(int index, int salt);
    logic [43:0] key;
    bit clear;
    for (int attempt = 0; attempt < 100_000; attempt++) begin
      key = {12'hE20 + 12'(salt), 32'(attempt) * 32'h9E37_79B1 ^ 32'h4B1D_0000};
      clear = int'(cbt_index(2'd0, key)) == index;
      for (int way = 1; way < way_total; way++) begin
        clear &= !ecc_used[way][cbt_index(2'(way), key)];
      end
      if (clear) begin
        for (int way = 0; way < way_total; way++) begin
          ecc_used[way][cbt_index(2'(way), key)] = 1'b1;
        end
        return key;
      end
    end
    fail($sformatf("bench error: no key for way 0 index %0d", index));
    return '0;
  endfunction

  // Lookups that take the macro of a single-copy RAW_WRITE in the copy it leaves alone and keep
  // its own copy's macro free, so the write goes while the other copy is read.
  task automatic press_other_copy(input logic [1:0] way, input int macro, input logic [1:0] copy);
    side_pool[0].delete();
    side_pool[1].delete();
    side_pool[0].push_back(quiet_key(8, copy == 2'b10 ? macro : (macro + 1) % MACROS_PER_COPY, 1'b0, way));
    side_pool[1].push_back(quiet_key(9, copy == 2'b01 ? macro : (macro + 1) % MACROS_PER_COPY, 1'b0, way));
    lookup_on = 1'b1;
  endtask

  task automatic release_copies();
    lookup_on = 1'b0;
    side_pool[0].delete();
    side_pool[1].delete();
  endtask

  task automatic test_ecc();
    logic [3:0] kind;
    logic [1:0] way;
    logic [10:0] index;
    logic [119:0] good;
    logic [119:0] bad;
    logic [7:0] bad_check;
    logic [43:0] key;
    result_t result;
    binding_t b;
    int sbe;
    int dbe;
    int marker;
    logic [119:0] data;
    longint enabled;
    logic [43:0] sweep_pair[2];

    watchdog_cycles = 150_000;
    mark_ecc_used();

    // Two neighbours in the way 0 macro whose copy A the lookups below leave free, the first with a
    // double error in copy A and the second with one in copy B. The sweep must read the first again
    // from copy B and the second from copy A, so both are scrubbed and neither is reported. No case
    // key has a candidate at either index.
    begin
      int macro;
      int pair;
      macro = (int'(error_cases[4][266:256]) / 256 + 1) % MACROS_PER_COPY;
      pair = -1;
      for (int first = 256 * macro; first < 256 * macro + 255 && pair < 0; first++) begin
        bit clear;
        clear = !ecc_used[0][first] && !ecc_used[0][first + 1];
        for (int i = 0; i < case_total; i++) begin
          clear &= int'(cbt_index(2'd0, error_cases[i][43:0])) != first
                   && int'(cbt_index(2'd0, error_cases[i][43:0])) != first + 1;
        end
        if (clear) begin
          pair = first;
        end
      end
      if (pair < 0) begin
        fail("bench error: no two free neighbours for the sweep retry");
        pair = 256 * macro;
      end
      for (int n = 0; n < 2; n++) begin
        sweep_pair[n] = index_key(pair + n, n);
        data = entry(sweep_pair[n], mac_of(sweep_pair[n]), 16'(16'h7A70 + n), 10'(70 + n), 2'd3);
        raw_write(2'd0, 11'(pair + n), data, secded_check(data), 2'b11);
        raw_write(2'd0, 11'(pair + n), data ^ (120'd3 << 40), secded_check(data), n == 0 ? 2'b01 : 2'b10);
        make_present(sweep_pair[n], 16'(16'h7A70 + n), 10'(70 + n), 3);
      end
    end

    // Clean entries in every way, each followed by an error in one copy, seen by the lookups that
    // read it. Parity errors and mixed double errors go to copy B, the others to copy A, so that both
    // copies meet single and double errors in every way. Each error is planted while lookups read
    // the same macro in the other copy.
    absent_every = 0;
    foreach (error_cases[i]) begin
      logic [1:0] copy;
      {kind, way, index, bad_check, bad, good} = {error_cases[i][279:276], error_cases[i][273:272],
                                                  error_cases[i][266:256], error_cases[i][255:248],
                                                  error_cases[i][247:128], error_cases[i][119:0]};
      set_data(good);
      tbl_command(CPU_WRITE, way, index, 2'd0, result);
      make_present(good[43:0], good[107:92], good[117:108], good[119:118]);
      if (i == 0) begin
        cpu_read(way, index, result);
        if (!result.valid || result.data != good || result.check != error_cases[0][127:120]) begin
          fail($sformatf("READ returns %h check %h, expected %h check %h", result.data, result.check, good,
                         error_cases[0][127:120]));
        end
      end
      key = good[43:0];
      copy = kind == 3 || kind == 5 ? 2'b10 : 2'b01;
      press_other_copy(way, int'(index) / 256, copy);
      raw_write(way, index, bad, bad_check, copy);
      release_copies();
      planted[i] = copy;
      if (kind >= 4) begin
        b = bindings[key];
        b.src_miss = copy[0];
        b.dst_miss = copy[1];
        bindings[key] = b;
      end
    end
    // three passes, so that both counters carry out of their low four bits
    sbe = planted_errors(1'b0);
    dbe = planted_errors(1'b1);
    if (dbe < 8) begin
      fail($sformatf("bench error: only %0d double errors planted", dbe));
    end
    for (int pass = 0; pass < 3; pass++) begin
      foreach (error_cases[i]) begin
        lookup_once(error_cases[i][43:0], error_cases[i][43:0]);
      end
    end
    expect_counter(REG_CNT_LOOKUP_SBE, 3 * sbe, "CNT_LOOKUP_SBE");
    expect_counter(REG_CNT_LOOKUP_DBE, 3 * dbe, "CNT_LOOKUP_DBE");

    // Until the sweep below has ended, lookups of unused candidates keep copy A of the way 0
    // macro of case 4 busy and copy B free, so reads of its copy B error start in copy B.
    if (error_cases[4][273:272] != 2'd0 || error_cases[4][279:276] != 4'd5) begin
      fail("bench error: error case 4 is not the mixed double error of way 0");
    end
    side_pool[0].push_back(quiet_key(4, int'(error_cases[4][266:256]) / 256, 1'b0));
    side_pool[1].push_back(quiet_key(5, (int'(error_cases[4][266:256]) / 256 + 1) % MACROS_PER_COPY, 1'b0));
    absent_every = 0;
    lookup_on = 1'b1;

    // Reads are slow over APB, so five cases are read back, one of every kind, in every way. Cases are
    // listed way by way with five kinds each.
    foreach (readback_first[n]) begin
      int i;
      i = readback_first[n];
      cpu_read(error_cases[i][273:272], error_cases[i][266:256], result);
      if (!result.valid || result.data != error_cases[i][119:0]) begin
        fail($sformatf("READ of a word with a planted error (kind %0d) returns %h, expected %h",
                       error_cases[i][279:276], result.data, error_cases[i][119:0]));
      end
    end
    reg_write(REG_CNT_LOOKUP_SBE, 32'd0);
    reg_write(REG_CNT_LOOKUP_DBE, 32'd1);
    expect_counter(REG_CNT_LOOKUP_SBE, 0, "CNT_LOOKUP_SBE after clear");
    expect_counter(REG_CNT_LOOKUP_DBE, 0, "CNT_LOOKUP_DBE after clear");

    // Both copies bad in the DBE_DATA cases: lookups miss and count. Aging is enabled first, because
    // this takes about 2,500 cycles and the first tick comes one interval after the enable.
    set_age_interval(MIN_INTERVAL);
    set_ctrl(1'b1, 1'b1);
    enabled = cycle;
    foreach (error_cases[i]) begin
      note_t expected;
      if (error_cases[i][279:276] != 4) begin
        continue;
      end
      key = error_cases[i][43:0];
      raw_write(error_cases[i][273:272], error_cases[i][266:256], error_cases[i][247:128], error_cases[i][255:248],
                2'b11);
      b = bindings[key];
      b.src_miss = 1'b1;
      b.dst_miss = 1'b1;
      bindings[key] = b;
      expected = '{default: 0};
      expected.way = error_cases[i][273:272];
      expected.index = error_cases[i][266:256];
      expected.key = key;
      uncorrectable_expected.push_back(expected);
      planted[i] = 2'b11;
    end
    sbe = planted_errors(1'b0);
    dbe = planted_errors(1'b1);
    foreach (error_cases[i]) begin
      lookup_once(error_cases[i][43:0], error_cases[i][43:0]);
    end
    expect_counter(REG_CNT_LOOKUP_SBE, sbe, "CNT_LOOKUP_SBE with both copies bad in some entries");
    expect_counter(REG_CNT_LOOKUP_DBE, dbe, "CNT_LOOKUP_DBE with both copies bad in some entries");

    // One sweep scrubs every entry with a good copy and reports the others uncorrectable. It
    // takes at most about 3,100 cycles.
    if (cycle > enabled + age_interval - 200) begin
      fail("bench error: the lookups of the planted errors ran into the first sweep");
    end

    // While the sweep runs, READ corrects single errors in data bits 86 and 87, whose code
    // positions 94 and 95 differ only in their lowest bit, planted in both copies. The sweep may
    // step these entries before or after the READ, which changes only their age.
    for (int w = 2; w < WAYS; w++) begin
      key = quiet_key(w, -1, 1'b1);
      data = entry(key, mac_of(key), 16'h5858, 10'd58, 2'd3);
      raw_write(2'(w), 11'(cbt_index(2'(w), key)), data ^ (120'd1 << (84 + w)), secded_check(data), 2'b11);
      cpu_read(2'(w), 11'(cbt_index(2'(w), key)), result);
      if (result.status != CPU_OK || !result.valid || result.data[117:0] != data[117:0]) begin
        fail($sformatf("READ of way %0d with data bit %0d flipped returns status %0d data %h, expected %h", w, 84 + w,
                       result.status, result.data, data));
      end
    end

    wait_cycles(int'(enabled + age_interval + 3600 - cycle));
    for (int waited = 0; waited < 2 * age_interval && uncorrectable_expected.size() > 0; waited += 64) begin
      wait_cycles(64);
    end
    set_ctrl(1'b1, 1'b0);
    if (uncorrectable_expected.size() > 0) begin
      fail($sformatf("%0d entries with both copies bad were never reported", uncorrectable_expected.size()));
    end
    lookup_on = 1'b0;
    side_pool[0].delete();
    side_pool[1].delete();
    foreach (error_cases[i]) begin
      key = error_cases[i][43:0];
      if (error_cases[i][279:276] != 4) begin
        b = bindings[key];
        b.src_miss = 1'b0;
        b.dst_miss = 1'b0;
        bindings[key] = b;
      end
      lookup_once(key, key);
    end
    lookup_once(sweep_pair[0], sweep_pair[1]);
    expect_counter(REG_CNT_LOOKUP_SBE, sbe, "CNT_LOOKUP_SBE after the sweep");
    expect_counter(REG_CNT_LOOKUP_DBE, dbe, "CNT_LOOKUP_DBE after the sweep");
    foreach (readback_second[n]) begin
      int i;
      i = readback_second[n];
      cpu_read(error_cases[i][273:272], error_cases[i][266:256], result);
      if (!result.valid || result.data[117:0] != error_cases[i][117:0] || result.check != secded_check(result.data)) begin
        fail($sformatf("entry %h after the sweep reads %h check %h", error_cases[i][43:0], result.data, result.check));
      end
    end
    expect_counter(REG_CNT_UNCORRECTABLE, 4, "CNT_UNCORRECTABLE");
    foreach (error_cases[i]) begin
      if (error_cases[i][279:276] == 4) begin
        cpu_read(error_cases[i][273:272], error_cases[i][266:256], result);
        if (result.valid) begin
          fail($sformatf("READ of invalidated way %0d index %0d returns valid", error_cases[i][273:272],
                         error_cases[i][266:256]));
        end
      end
    end

    // relocation reads the good copy of every victim
    program_collide_vlans(2, 5);
    for (int w = 0; w < WAYS; w++) begin
      logic [119:0] data;
      logic [7:0] check;
      key = collide_key(2, w);
      make_present(key, 16'(16'h1100 + w), 10'(w + 40), 3);
      data = entry(key, 48'h0000_0000_0042, bindings[key].tag, bindings[key].ap, 2'd3);
      check = secded_check(data);
      if (w < 2) begin
        raw_write(2'(w), 11'(cbt_index(2'(w), key)), data ^ (120'd3 << 60), check, 2'b01);
        raw_write(2'(w), 11'(cbt_index(2'(w), key)), data, check, 2'b10);
      end else begin
        raw_write(2'(w), 11'(cbt_index(2'(w), key)), data ^ (120'd1 << 70), check, 2'b01);
        raw_write(2'(w), 11'(cbt_index(2'(w), key)), data ^ (120'd5 << 80), check, 2'b10);
      end
    end
    learn_and_wait(collide_key(2, 4), 10'd44);
    wait_cycles(600);
    for (int i = 0; i < 5; i++) begin
      lookup_once(collide_key(2, i), collide_key(2, i));
    end

    // both copies bad in a probed candidate
    program_collide_vlans(3, 5);
    for (int w = 0; w < WAYS; w++) begin
      cpu_write(2'(w), collide_key(3, w), 16'(16'h2200 + w), 10'(w + 80), 2'd3);
    end
    begin
      note_t expected;
      logic [119:0] data;
      key = collide_key(3, 2);
      data = entry(key, 48'h0000_0000_0042, bindings[key].tag, bindings[key].ap, 2'd3);
      raw_write(2'd2, 11'(cbt_index(2'd2, key)), data ^ (120'd9 << 50), secded_check(data), 2'b11);
      expected = '{default: 0};
      expected.way = 2'd2;
      expected.index = 11'(cbt_index(2'd2, key));
      expected.key = key;
      uncorrectable_expected.push_back(expected);
      b = bindings[key];
      b.miss_ok = 1'b1;
      bindings[key] = b;
    end
    learn_and_wait(collide_key(3, 4), 10'd88);
    wait_cycles(500);
    if (uncorrectable_expected.size() > 0) begin
      fail("a probe that read both copies bad sent no UNCORRECTABLE");
    end
    for (int i = 0; i < 5; i++) begin
      lookup_once(collide_key(3, i), collide_key(3, i));
    end
    expect_counter(REG_CNT_UNCORRECTABLE, 5, "CNT_UNCORRECTABLE after the probe");

    // CPU commands that meet both copies bad end UNCORRECTABLE, with no notification or count
    marker = notes.size();
    key = quiet_key(1, -1, 1'b1);
    data = entry(key, 48'h0000_0000_0051, 16'h5151, 10'd51, 2'd3);
    raw_write(2'd1, 11'(cbt_index(2'd1, key)), data ^ (120'd3 << 20), secded_check(data), 2'b11);
    tbl_command(CPU_READ, 2'd1, 11'(cbt_index(2'd1, key)), 2'd0, result, 1'b1);
    if (result.status != CPU_UNCORRECTABLE) begin
      fail($sformatf("READ of an entry with both copies bad returns status %0d", result.status));
    end
    cpu_read(2'd1, 11'(cbt_index(2'd1, key)), result);
    if (result.status != CPU_OK || result.valid) begin
      fail($sformatf("READ after an uncorrectable READ returns status %0d valid %0d", result.status, result.valid));
    end
    key = quiet_key(2, -1, 1'b1);
    data = entry(key, 48'h0000_0000_0052, 16'h5252, 10'd52, 2'd3);
    raw_write(2'd2, 11'(cbt_index(2'd2, key)), data ^ (120'd5 << 30), secded_check(data), 2'b11);
    reg_write(REG_TBL_DATA0, key[31:0]);
    reg_write(REG_TBL_DATA0 + 4, {20'd0, key[43:32]});
    tbl_command(CPU_DELETE, 2'd0, 11'd0, 2'd0, result);
    if (result.status != CPU_UNCORRECTABLE) begin
      fail($sformatf("DELETE whose probe meets both copies bad returns status %0d", result.status));
    end
    cpu_read(2'd2, 11'(cbt_index(2'd2, key)), result);
    if (result.valid) begin
      fail("the candidate with both copies bad is still valid after the DELETE");
    end
    wait_cycles(300);
    if (notes.size() != marker) begin
      fail("a CPU command that met both copies bad sent a notification");
    end
    expect_counter(REG_CNT_UNCORRECTABLE, 5, "CNT_UNCORRECTABLE after CPU commands");

    // A learn that starts with room for exactly two words and meets both copies bad in all
    // four candidates queues one UNCORRECTABLE word and its own LEARNED, counts four, and
    // takes way 0. The 62 learns before it hold the rest of the FIFO.
    begin
      logic [43:0] crowded;
      logic [43:0] fillers[$];
      logic [11:0] vlans[$];
      logic [31:0] learned_base;
      logic [31:0] learned_now;
      int polls;

      crowded = quiet_key(6, -1, 1'b1);
      for (int i = 0; i < 62; i++) begin
        fillers.push_back(quiet_key(7, -1, 1'b1));
      end
      vlans.push_back(crowded[43:32]);
      vlans.push_back(fillers[0][43:32]);
      program_vlans(vlans);
      for (int w = 0; w < WAYS; w++) begin
        note_t expected;
        data = entry({12'hE16, 32'(w)}, 48'h0000_0000_0061, 16'h6161, 10'd61, 2'd3);
        raw_write(2'(w), 11'(cbt_index(2'(w), crowded)), data ^ (120'd3 << (20 * w + 10)), secded_check(data),
                  2'b11);
        expected = '{default: 0};
        expected.way = 2'(w);
        expected.index = 11'(cbt_index(2'(w), crowded));
        uncorrectable_expected.push_back(expected);
      end
      wait_quiet();
      reg_read(REG_CNT_LEARNED, learned_base);
      nt_ready_percent = 0;
      wait_cycles(4);
      foreach (fillers[i]) begin
        send_event(fillers[i], 10'(i));
      end
      send_event(crowded, 10'd62);
      polls = 0;
      do begin
        reg_read(REG_CNT_LEARNED, learned_now);
        polls++;
      end while (learned_now != learned_base + 63 && polls < 100);
      if (learned_now != learned_base + 63) begin
        fail($sformatf("%0d of 63 learns done with the notification FIFO held", learned_now - learned_base));
      end
      expect_counter(REG_CNT_UNCORRECTABLE, 9, "CNT_UNCORRECTABLE after a probe with room for one word");
      nt_ready_percent = 100;
      wait_quiet();
      wait_cycles(100);
      if (uncorrectable_expected.size() != WAYS - 1) begin
        fail($sformatf("%0d UNCORRECTABLE words queued by a learn that had room for one",
                       WAYS - uncorrectable_expected.size()));
      end
      uncorrectable_expected.delete();
      if (!is_present(crowded) || bindings[crowded].in_stash || bindings[crowded].way != 2'd0) begin
        fail($sformatf("key %h whose candidates were all uncorrectable was not learned in way 0", crowded));
      end
    end

    // A single error in any bit that a lookup compares or returns (key, tag and AP), planted in one
    // copy of a way 0 entry at a time, is corrected by the lookup that reads that copy: copy A
    // answers source lookups and copy B destination lookups. Each lookup counts one single error.
    begin
      logic [43:0] swept;
      logic [119:0] clean;
      logic [10:0] at;
      logic [31:0] sbe_base;
      int flips;
      swept = quiet_key(10, -1, 1'b1);
      clean = entry(swept, mac_of(swept), 16'hA5C3, 10'h2B4, 2'd3);
      at = 11'(cbt_index(2'd0, swept));
      set_data(clean);
      tbl_command(CPU_WRITE, 2'd0, at, 2'd0, result);
      make_present(swept, 16'hA5C3, 10'h2B4, 3);
      wait_quiet();
      reg_read(REG_CNT_LOOKUP_SBE, sbe_base);
      flips = 0;
      for (int copy = 0; copy < 2; copy++) begin
        for (int position = 0; position < 118; position++) begin
          if (position >= 44 && position < 92) begin
            continue;
          end
          raw_write(2'd0, at, clean ^ (120'd1 << position), secded_check(clean), copy == 0 ? 2'b01 : 2'b10);
          lookup_once(swept, swept);
          flips++;
        end
        raw_write(2'd0, at, clean, secded_check(clean), copy == 0 ? 2'b01 : 2'b10);
      end
      lookup_once(swept, swept);
      expect_counter(REG_CNT_LOOKUP_SBE, int'(sbe_base) + flips, "CNT_LOOKUP_SBE after a single error in each looked-up bit");
    end
  endtask

  // AGING
  // A key of a programmed VLAN whose way 0 candidate lies in [low, high) and is not taken yet
  bit taken[WAY_ENTRIES];

  function automatic logic [43:0] way0_key(int low, int high, int salt);
    logic [43:0] key;
    int index;
    for (int attempt = 0; attempt < 100_000; attempt++) begin
      key = {WORK_VLANS[attempt % 8], 32'hB000_0000 ^ (32'(salt) << 20) ^ 32'(attempt) * 32'h0001_0DCD};
      index = int'(cbt_index(2'd0, key));
      if (index >= low && index < high && !taken[index]) begin
        taken[index] = 1'b1;
        return key;
      end
    end
    fail($sformatf("bench error: no key found for way 0 indices %0d to %0d", low, high - 1));
    return '0;
  endfunction

  // the same for one column of a block of 16, or for any free index of the block if that one is taken
  function automatic logic [43:0] block_key(int block, int column, int salt);
    logic [43:0] key;
    int index;
    index = 16 * block + column;
    for (int attempt = 0; attempt < 100_000 && !taken[index]; attempt++) begin
      key = {WORK_VLANS[attempt % 8], 32'hB000_0000 ^ (32'(salt) << 20) ^ 32'(attempt) * 32'h0001_0DCD};
      if (int'(cbt_index(2'd0, key)) == index) begin
        taken[index] = 1'b1;
        return key;
      end
    end
    return way0_key(16 * block, 16 * block + 16, salt);
  endfunction

  task automatic test_aging();
    logic [43:0] keys[8];
    logic [43:0] alive[2];
    logic [43:0] one_sided[2][WAY_ENTRIES / 16];
    logic [43:0] warmed[WAY_ENTRIES / 16];
    longint warmed_aged_at[WAY_ENTRIES / 16];
    bit warm_checked;
    result_t result;
    longint aged_at[8];
    longint enabled;
    longint first;
    logic [43:0] sacrifice[3];
    logic [43:0] refused_by_hit;
    logic [43:0] refused_by_insert;
    logic [43:0] accepted;
    logic [43:0] poisoned;
    int lowest;
    logic [1:0] status;
    int marker;
    int stash_aged;
    bit set_released;

    watchdog_cycles = 200_000;
    program_collide_vlans(0, 10);
    program_work_vlans();

    // time base: entries written at every age, two ages in every way
    for (int i = 0; i < 8; i++) begin
      keys[i] = {12'h0A0 + 12'(i), 32'hA9E0_0000 + 32'(i * 104729)};
      cpu_write(2'(i % 4), keys[i], 16'(16'h3300 + i), 10'(i), 2'(i / 2));
      aged_at[i] = -1;
    end
    for (int i = 0; i < 2; i++) begin
      alive[i] = {12'h0B0 + 12'(i), 32'hA1A1_0000 + 32'(i)};
      cpu_write(2'(i), alive[i], 16'h4400, 10'(i), 2'd3);
      lookup_pool.push_back(alive[i]);
    end

    // Ten keys of one colliding set leave six residents, one in each slot a resident can take.
    // The set's way entries are looked up until the residents have aged out of their own slots,
    // so that no removal owes them a retry.
    for (int i = 0; i < 10; i++) begin
      learn_and_wait(collide_key(0, i), 10'(i + 20));
      set_learn(collide_key(0, i));
    end
    if (set_residents() != STASH_RESIDENTS_MAX) begin
      fail("bench error: the set model holds no six residents");
    end
    for (int way = 0; way < WAYS; way++) begin
      lookup_pool.push_back(set_way[way]);
    end

    // Keys looked up only as source or only as destination, one of each in every block of 16 indices
    // of way 0, so that every idle way 0 entry above shares its block with entries that are hit.
    // In block b the warmed key takes column b mod 16 and the source key the next column, so each
    // idle warmed entry has source hits in its column in other blocks. The destination key takes
    // column 0 (8 where a block key has that) after the source key has written the block, so it finds
    // its candidate free only if that write left the neighbours alone.
    foreach (taken[i]) begin
      taken[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      taken[cbt_index(2'd0, keys[i])] = 1'b1;
    end
    foreach (alive[i]) begin
      taken[cbt_index(2'd0, alive[i])] = 1'b1;
    end
    for (int i = 0; i < 10; i++) begin
      taken[cbt_index(2'd0, collide_key(0, i))] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      taken[cbt_index(2'd0, {12'h0C0 + 12'(i), 32'hD00D_0000 + 32'(i * 7)})] = 1'b1;
    end
    foreach (block_cases[set]) begin
      taken[block_cases[set][48 +: INDEX_BITS]] = 1'b1;
    end
    for (int side = 0; side < 2; side++) begin
      for (int block = 0; block < WAY_ENTRIES / 16; block++) begin
        int column;
        column = side == 0 ? (block + 1) % 16 : block % 16 == 0 || block % 16 == 15 ? 8 : 0;
        one_sided[side][block] = block_key(block, column, side);
        send_event(one_sided[side][block], 10'(block));
      end
    end
    foreach (warmed[block]) begin
      warmed[block] = block_key(block, block % 16, 2);
      warmed_aged_at[block] = -1;
      send_event(warmed[block], 10'(block));
    end

    // Four keys of each set of blocks.hex, learned in turn, take ways 0 to 3 at indices in one block
    // of 16. The first half of the sets is looked up only as source and the second only as
    // destination, so every block of every way holds an entry that only one side hits.
    foreach (block_cases[set]) begin
      for (int member = 0; member < WAYS; member++) begin
        send_event(block_set_key(set, member), 10'(member));
      end
    end
    wait_quiet();
    foreach (block_cases[set]) begin
      for (int member = 0; member < WAYS; member++) begin
        logic [43:0] key;
        key = block_set_key(set, member);
        if (!is_present(key) || bindings[key].in_stash || bindings[key].way != 2'(member)) begin
          fail($sformatf("key %0d of block set %0d was not placed in way %0d", member, set, member));
        end
        side_pool[set / (WAY_ENTRIES / 16)].push_back(key);
      end
    end
    for (int side = 0; side < 2; side++) begin
      for (int block = 0; block < WAY_ENTRIES / 16; block++) begin
        if (!is_present(one_sided[side][block]) || bindings[one_sided[side][block]].in_stash
            || bindings[one_sided[side][block]].way != 2'd0) begin
          fail($sformatf("key %h with a free way 0 candidate was not placed in way 0", one_sided[side][block]));
        end
        side_pool[side].push_back(one_sided[side][block]);
      end
    end
    foreach (warmed[block]) begin
      if (!is_present(warmed[block]) || bindings[warmed[block]].in_stash || bindings[warmed[block]].way != 2'd0) begin
        fail($sformatf("key %h with a free way 0 candidate was not placed in way 0", warmed[block]));
      end
    end

    // A value below the minimum counts as the minimum. The first tick comes one interval after the
    // enable, long after the hits and reads below.
    set_age_interval(100);
    marker = notes.size();
    set_ctrl(1'b1, 1'b1);
    enabled = cycle;

    // one source or destination hit in every block sets the hit bit, then the keys are left alone
    foreach (warmed[block]) begin
      if (block % 2 == 0) begin
        lookup_once(warmed[block], absent_key());
      end else begin
        lookup_once(absent_key(), warmed[block]);
      end
    end
    for (int i = 0; i < 2; i++) begin
      cpu_read(2'd0, 11'(cbt_index(2'd0, warmed[i])), result);
      if (!result.valid || !result.hit || result.data[43:0] != warmed[i]) begin
        fail($sformatf("READ after a %s lookup hit of %h: valid %0d hit %0d key %h", i == 0 ? "source" : "destination",
                       warmed[i], result.valid, result.hit, result.data[43:0]));
      end
    end
    keep_dead = 1'b1;
    absent_every = 2;
    lookup_on = 1'b1;
    warm_checked = 1'b0;
    set_released = 1'b0;
    while (cycle < enabled + 7 * age_interval) begin
      bit done;
      wait_cycles(32);

      // residents gone, so the set's way entries are deleted
      if (!set_released) begin
        set_released = 1'b1;
        foreach (set_slot_resident[slot]) begin
          set_released &= !(set_slot_resident[slot] && is_present(set_slot[slot]));
        end
        for (int way = 0; way < WAYS && set_released; way++) begin
          cpu_delete(set_way[way], status);
        end
      end

      // The first sweep has refreshed the entries that were hit and cleared their hit bits, and the
      // second has not started.
      if (!warm_checked && cycle >= enabled + age_interval + 3600) begin
        warm_checked = 1'b1;
        for (int i = 0; i < 2; i++) begin
          cpu_read(2'd0, 11'(cbt_index(2'd0, warmed[i])), result);
          if (!result.valid || result.hit || result.data[119:118] < 2) begin
            fail($sformatf("entry %h hit before the first sweep reads valid %0d hit %0d age %0d after it",
                           warmed[i], result.valid, result.hit, result.data[119:118]));
          end
        end
      end
      done = warm_checked;
      foreach (warmed[block]) begin
        if (warmed_aged_at[block] < 0 && !is_present(warmed[block])) begin
          warmed_aged_at[block] = cycle;
        end
        done &= warmed_aged_at[block] >= 0;
      end
      for (int i = 0; i < 8; i++) begin
        if (aged_at[i] < 0 && !is_present(keys[i])) begin
          aged_at[i] = cycle;
        end
        done &= aged_at[i] >= 0;
      end
      for (int i = 0; i < 10; i++) begin
        done &= !is_present(collide_key(0, i));
      end
      if (done) begin
        break;
      end
    end
    first = -1;
    for (int i = 0; i < 8; i++) begin
      if (aged_at[i] < 0) begin
        fail($sformatf("entry written at age %0d never aged out", i / 2));
      end else if (first < 0 || aged_at[i] < first) begin
        first = aged_at[i];
      end
    end
    if (first - enabled > 2 * age_interval) begin
      fail($sformatf("first age-out %0d cycles after aging was enabled", first - enabled));
    end
    for (int i = 0; i < 8; i++) begin
      longint expected;
      expected = first + longint'(i / 2) * age_interval;
      // entries sit at different places in the sweep, so one can age out up to a sweep before the first
      if (aged_at[i] >= 0 && (aged_at[i] < expected - age_interval / 2 || aged_at[i] > expected + (3 * age_interval) / 4)) begin
        fail($sformatf("entry written at age %0d aged out %0d cycles after the first, expected about %0d",
                       i / 2, aged_at[i] - first, expected - first));
      end
    end

    // a hit entry is refreshed by the first sweep and then ages like one written at age 3, one sweep later
    foreach (warmed[block]) begin
      if (warmed_aged_at[block] < 0) begin
        fail($sformatf("entry %h hit once before aging never aged out", warmed[block]));
      end else if (first >= 0 && (warmed_aged_at[block] < first + (7 * age_interval) / 2
                                  || warmed_aged_at[block] > first + (19 * age_interval) / 4)) begin
        fail($sformatf("entry %h hit once before aging aged out %0d cycles after the first, expected about %0d",
                       warmed[block], warmed_aged_at[block] - first, 4 * age_interval));
      end
    end
    stash_aged = 0;
    for (int i = marker; i < notes.size(); i++) begin
      stash_aged += notes[i].kind == NT_AGED_OUT && notes[i].in_stash;
    end
    for (int i = 0; i < 10; i++) begin
      if (is_present(collide_key(0, i))) begin
        fail($sformatf("colliding key %h is still held", collide_key(0, i)));
      end
    end
    if (stash_aged == 0) begin
      fail("no stash entry aged out");
    end
    foreach (set_slot_resident[slot]) begin
      int found;
      if (!set_slot_resident[slot]) begin
        continue;
      end
      found = -1;
      for (int i = marker; i < notes.size(); i++) begin
        if (found < 0 && notes[i].kind == NT_AGED_OUT && notes[i].key == set_slot[slot]) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("resident %h of stash slot %0d never aged out", set_slot[slot], slot));
      end else if (!notes[found].in_stash || notes[found].index != 11'(slot)) begin
        fail($sformatf("resident %h of stash slot %0d aged out from stash %0d way %0d index %0d", set_slot[slot], slot,
                       notes[found].in_stash, notes[found].way, notes[found].index));
      end
    end
    foreach (alive[i]) begin
      if (!is_present(alive[i])) begin
        fail($sformatf("key %h aged out although looked up", alive[i]));
      end
    end
    for (int side = 0; side < 2; side++) begin
      for (int block = 0; block < WAY_ENTRIES / 16; block++) begin
        if (!is_present(one_sided[side][block])) begin
          fail($sformatf("key %h aged out although looked up as %s", one_sided[side][block],
                         side == 0 ? "source" : "destination"));
        end
      end
    end
    foreach (block_cases[set]) begin
      for (int member = 0; member < WAYS; member++) begin
        if (!is_present(block_set_key(set, member))) begin
          fail($sformatf("key %h of way %0d aged out although looked up as %s", block_set_key(set, member), member,
                         set < WAY_ENTRIES / 16 ? "source" : "destination"));
        end
      end
    end

    // full notification FIFO: reports wait, CPU commands go on
    set_ctrl(1'b1, 1'b0);
    nt_ready_percent = 0;
    for (int i = 0; i < 70; i++) begin
      send_event(work_key(1000 + i), 10'(i));
    end
    wait_frames_sent();
    for (int i = 0; i < 3; i++) begin
      sacrifice[i] = {12'h0C0 + 12'(i), 32'hD00D_0000 + 32'(i * 7)};
    end

    // An entry at age 0 below the sacrifices in way 0 is reported first. Both its copies go bad
    // before its AGE_DELETE, which must then report it UNCORRECTABLE and not AGED_OUT.
    lowest = WAY_ENTRIES;
    foreach (sacrifice[i]) begin
      lowest = int'(cbt_index(2'd0, sacrifice[i])) < lowest ? int'(cbt_index(2'd0, sacrifice[i])) : lowest;
    end
    poisoned = '0;
    for (int salt = 3; salt < 8 && poisoned == '0; salt++) begin
      logic [43:0] key;
      key = way0_key(0, lowest, salt);
      cpu_read(2'd0, 11'(cbt_index(2'd0, key)), result);
      if (!result.valid) begin
        poisoned = key;
      end
    end
    if (poisoned == '0) begin
      fail("bench error: no free way 0 entry below the sacrifices");
    end
    refused_by_hit = {12'h0D0, 32'hCAFE_0001};
    refused_by_insert = {12'h0D1, 32'hCAFE_0003};
    accepted = {12'h0D2, 32'hCAFE_0003};
    cpu_read(2'd2, 11'(cbt_index(2'd2, refused_by_insert)), result);
    if (result.valid) begin
      fail("bench error: the way 2 entry for the INSERT check is taken");
    end

    // The learner fills the notification FIFO about 2,300 cycles after the events are taken, and
    // the writes below take about 3,000, both before the first tick one interval after the enable.
    // The entries lie below index 110 in their ways, which their sweeps reach about 700 cycles
    // after the tick.
    set_ctrl(1'b1, 1'b1);
    enabled = cycle;
    foreach (sacrifice[i]) begin
      cpu_write(2'd0, sacrifice[i], 16'h5500, 10'(i), 2'd0);
    end
    cpu_write(2'd0, poisoned, 16'h5503, 10'd3, 2'd0);
    cpu_write(2'd1, refused_by_hit, 16'h6601, 10'd1, 2'd0);
    cpu_write(2'd2, refused_by_insert, 16'h6602, 10'd2, 2'd0);
    cpu_write(2'd3, accepted, 16'h6603, 10'd3, 2'd0);
    if (cycle > enabled + age_interval - 200) begin
      fail("bench error: the entries to be reported were written after the first tick");
    end
    wait_cycles(int'(enabled + age_interval + 1600 - cycle));
    begin
      note_t expected;
      logic [119:0] data;
      binding_t b;
      data = entry(poisoned, 48'h0000_0000_0053, 16'h5503, 10'd3, 2'd0);
      raw_write(2'd0, 11'(cbt_index(2'd0, poisoned)), data ^ (120'd3 << 70), secded_check(data), 2'b11);
      b = bindings[poisoned];
      b.miss_ok = 1'b1;
      bindings[poisoned] = b;
      expected = '{default: 0};
      expected.way = 2'd0;
      expected.index = 11'(cbt_index(2'd0, poisoned));
      expected.key = poisoned;
      uncorrectable_expected.push_back(expected);
    end
    lookup_once(refused_by_hit, absent_key());
    cpu_insert(refused_by_insert, 16'h6612, 10'd12, status);
    if (status != CPU_OK) begin
      fail($sformatf("INSERT of a held key returns status %0d with the notification FIFO full", status));
    end
    set_ctrl(1'b1, 1'b0);
    marker = notes.size();
    nt_ready_percent = 100;
    wait_quiet();
    for (int waited = 0; waited < 3000; waited += 16) begin
      if (!is_present(accepted) && !is_present(sacrifice[0]) && !is_present(sacrifice[1])
          && !is_present(sacrifice[2])) begin
        break;
      end
      wait_cycles(16);
    end
    wait_cycles(300);
    if (count_notes(NT_AGED_OUT, refused_by_hit, marker) != 0) begin
      fail("an entry hit between its report and its delete aged out");
    end
    if (count_notes(NT_AGED_OUT, refused_by_insert, marker) != 0) begin
      fail("an entry rewritten between its report and its delete aged out");
    end
    if (count_notes(NT_AGED_OUT, accepted, marker) != 1) begin
      fail("an idle entry at age zero was not aged out");
    end
    if (count_notes(NT_AGED_OUT, poisoned, marker) != 0 || uncorrectable_expected.size() != 0) begin
      fail("an aged-out entry with both copies bad was not reported UNCORRECTABLE by its AGE_DELETE");
    end
    foreach (sacrifice[i]) begin
      if (is_present(sacrifice[i])) begin
        fail($sformatf("entry %h written at age zero never aged out", sacrifice[i]));
      end
    end
    lookup_once(refused_by_hit, refused_by_insert);
    lookup_once(accepted, accepted);
    expect_counter(REG_CNT_AGED, note_count[NT_AGED_OUT], "CNT_AGED");

    // the table holds entries in every block of every way here
    side_pool[0].delete();
    side_pool[1].delete();
    reset_empties_table();
  endtask

  // RESETS
  task automatic core_reset(input int length);
    in_core_reset = 1'b1;
    data_known = 1'b0;
    check_known = 1'b0;
    core_reset_cycle = cycle;
    #0.3ns;
    rst_n = 1'b0;
    for (int i = 0; i < 64; i++) begin
      requests[i].droppable = 1'b1;
    end
    clear_scoreboard();
    aging_on = 1'b0;
    age_interval = AGE_INTERVAL_RESET;
    wait_cycles(length);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit slverr;
    bit done;
    logic [43:0] earlier[$];
    logic [1:0] status;
    int slots;

    watchdog_cycles = 150_000;
    program_work_vlans();
    keep_learned = 1'b1;
    absent_every = 4;
    lookup_on = 1'b1;
    for (int i = 0; i < 24; i++) begin
      send_event(work_key(i + 1), 10'(i));
    end
    wait_quiet();

    // core state that a core reset must clear, six residents among it
    for (int i = 0; i < 10; i++) begin
      earlier.push_back(collide_key(0, i));
    end
    program_collide_vlans(0, 10);
    for (int i = 0; i < 10; i++) begin
      learn_and_wait(collide_key(0, i), 10'(i));
    end
    set_age_interval(50000);
    set_ctrl(1'b1, 1'b1);
    reg_write(REG_TBL_CHECK, 32'h5A);
    foreach (lookup_pool[i]) begin
      earlier.push_back(lookup_pool[i]);
    end
    lookup_pool = earlier;
    nt_ready_percent = 50;
    for (int i = 0; i < 30; i++) begin
      send_event(work_key(100 + i), 10'(i));
    end
    wait_cycles(60);

    // core reset alone, in mid-traffic
    core_reset(80);
    begin
      apb_access(1'b0, REG_ID, '0, data, slverr, done);
      if (!done || !slverr) begin
        fail($sformatf("APB access during core reset: done %0d pslverr %0d", done, slverr));
      end
    end
    wait_cycles(20);
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    droppable_window = 1'b1;
    apb_access(1'b0, REG_CTRL, '0, data, slverr, done);
    if (!done || (!slverr && data != 32'h1)) begin
      fail($sformatf("first APB access after core reset: done %0d pslverr %0d data %h", done, slverr, data));
    end
    wait_cycles(20);
    droppable_window = 1'b0;
    map_tag.delete();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_AGE_INTERVAL, AGE_INTERVAL_RESET);
    reg_expect(REG_STATUS, 32'h0);
    expect_counter(REG_CNT_LEARNED, 0, "CNT_LEARNED after core reset");
    count_stash(slots);
    if (slots != 0) begin
      fail($sformatf("%0d stash slots valid after core reset", slots));
    end
    wait_cycles(200);

    // learning after the reset
    program_work_vlans();
    nt_ready_percent = 100;
    for (int i = 0; i < 10; i++) begin
      send_event(work_key(500 + i), 10'(i));
    end
    wait_quiet();
    expect_counter(REG_CNT_LEARNED, 10, "CNT_LEARNED after relearning");

    // core reset during an APB access
    fork
      apb_access(1'b0, REG_ID, '0, data, slverr, done);
      core_reset(40);
    join
    if (!done || (!slverr && data != ID_VALUE)) begin
      fail($sformatf("APB access across a core reset: done %0d pslverr %0d data %h", done, slverr, data));
    end
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    droppable_window = 1'b1;
    wait_cycles(20);
    droppable_window = 1'b0;
    reg_expect(REG_ID, ID_VALUE);
    wait_cycles(200);
  endtask

  // SNOOP EXTRACTOR AND BACK-PRESSURE
  task automatic test_snoop();
    logic [11:0] vlans[$];
    logic [43:0] keys[$];
    logic [47:0] macs[$];
    logic [43:0] order[$];
    int malformed;
    int truncated;
    int marker;
    int low_run;
    int position;
    result_t result;
    frame_t f;

    watchdog_cycles = 150_000;
    foreach (FRAME_VLANS[i]) begin
      vlans.push_back(FRAME_VLANS[i]);
    end
    program_vlans(vlans);
    program_work_vlans();
    keep_learned = 1'b1;
    absent_every = 4;
    lookup_on = 1'b1;
    snoop_gap_percent = 30;
    nt_ready_percent = 60;
    malformed = 0;
    truncated = 0;

    foreach (frame_cases[i]) begin
      if (frame_cases[i] === '1) begin
        continue;
      end
      f = '{default: 0};
      f.meta = frame_cases[i][639:624];
      f.header = frame_cases[i][623:112];
      case (frame_cases[i][111:108])
        0: begin
          keys.push_back(frame_cases[i][43:0]);
          macs.push_back(frame_cases[i][95:48]);
          offer(frame_cases[i][43:0], map_tag[frame_cases[i][43:32]], frame_cases[i][105:96]);
        end
        1: malformed++;
        default: truncated++;
      endcase
      frame_queue.push_back(f);
    end
    wait_frames_sent();
    wait_quiet();
    wait_cycles(500);
    expect_counter(REG_CNT_SN_MALFORMED, malformed, "CNT_SN_MALFORMED");
    expect_counter(REG_CNT_SN_TRUNCATED, truncated, "CNT_SN_TRUNCATED");
    expect_counter(REG_CNT_LEARNED, keys.size(), "CNT_LEARNED");
    foreach (keys[i]) begin
      if (!is_present(keys[i])) begin
        fail($sformatf("frame key %h was not learned", keys[i]));
        continue;
      end
      cpu_read(bindings[keys[i]].way, bindings[keys[i]].index, result);
      if (bindings[keys[i]].in_stash || result.data[43:0] != keys[i] || result.data[91:44] != macs[i]) begin
        fail($sformatf("entry of frame key %h holds key %h mac %h, expected mac %h", keys[i], result.data[43:0],
                       result.data[91:44], macs[i]));
      end
    end

    // A MAP_WRITE while reserved-kind frames are taken back to back. Every taken frame reads the
    // map, so the write has to wait for a free map cycle.
    snoop_gap_percent = 0;
    reg_write(REG_TBL_DATA0, {4'd0, 12'h7A7, 16'h7A7E});
    for (int i = 0; i < 160; i++) begin
      f = '{default: 0};
      f.build = 1'b1;
      f.kind = 3;
      f.key = work_key(4000 + i);
      f.ihl = 5;
      frame_queue.push_back(f);
    end
    tbl_command(CPU_MAP_WRITE, 2'd0, 11'd0, 2'd0, result);
    if (result.status != CPU_OK) begin
      fail($sformatf("MAP_WRITE during a frame burst returns status %0d", result.status));
    end
    map_tag[12'h7A7] = 16'h7A7E;
    wait_frames_sent();
    wait_cycles(50);
    expect_counter(REG_CNT_SN_MALFORMED, malformed + 160, "CNT_SN_MALFORMED after reserved frames");
    learn_and_wait({12'h7A7, 32'h0A07_0A07}, 10'd7);
    if (!is_present({12'h7A7, 32'h0A07_0A07})) begin
      fail("a key of the VLAN mapped during the frame burst was not learned");
    end else begin
      cpu_read(bindings[{12'h7A7, 32'h0A07_0A07}].way, bindings[{12'h7A7, 32'h0A07_0A07}].index, result);
      if (!result.valid || result.data[107:92] != 16'h7A7E) begin
        fail($sformatf("key of the VLAN mapped during the frame burst carries tag %h", result.data[107:92]));
      end
    end

    // notifications held back: both FIFOs fill, CPU commands still finish
    nt_ready_percent = 0;
    snoop_gap_percent = 0;
    marker = notes.size();
    for (int i = 0; i < 150; i++) begin
      order.push_back(work_key(2000 + i));
      send_event(order[i], 10'(i), 1);
    end
    low_run = 0;
    for (int waited = 0; waited < 20000 && low_run < 300; waited++) begin
      @(negedge clk);
      low_run = sn_ready ? 0 : low_run + 1;
    end
    if (low_run < 300) begin
      fail("sn_ready never stayed low with the notification FIFO held full");
    end
    if (frame_queue.size() == 0) begin
      fail("every frame was taken while no notification could leave");
    end
    cpu_read(bindings[keys[0]].way, bindings[keys[0]].index, result);
    if (!result.valid || result.data[43:0] != keys[0]) begin
      fail("READ with the notification FIFO full returns the wrong entry");
    end
    map_write(FRAME_VLANS[0], tag_of(FRAME_VLANS[0]));
    nt_ready_percent = 50;
    wait_frames_sent();
    wait_quiet(60000);
    position = 0;
    for (int i = marker; i < notes.size(); i++) begin
      if (notes[i].kind == NT_LEARNED) begin
        if (position < order.size() && notes[i].key != order[position]) begin
          fail($sformatf("LEARNED %0d names key %h, expected %h", position, notes[i].key, order[position]));
        end
        position++;
      end
    end
    if (position != order.size()) begin
      fail($sformatf("%0d of %0d events were learned", position, order.size()));
    end
  endtask

  // ROAMS OF STASH RESIDENTS
  // Every resident roams twice, with MACs that are each other's complement. The learn must find
  // the key in the stash, whatever its slot, and update it in place (one MOVED naming the same
  // slot), and the slot must then hold the new MAC, tag and AP in every payload bit. Walks move
  // keys into the stash without a notification, so the residents are read from the stash.
  task automatic roam_residents(input int least, output logic [STASH_SLOTS-1:0] roamed_slot);
    result_t result;
    result_t held[STASH_SLOTS];
    note_t n;
    int residents;
    int roams;
    begin
      roams = 0;
      roamed_slot = '0;
      wait_quiet();
      read_stash(held, residents);
      for (int pass = 0; pass < 2; pass++) begin
        for (int slot = 0; slot < STASH_SLOTS; slot++) begin
          logic [43:0] key;
          logic [47:0] mac;
          logic [119:0] expected;
          key = held[slot].data[43:0];
          if (!held[slot].valid) begin
            continue;
          end
          if (!is_present(key)) begin
            fail($sformatf("stash slot %0d holds key %h, which the bench does not hold present", slot, key));
            continue;
          end
          mac = {4'h5, key} ^ 48'hC3A5_96F0_0F69;
          if (pass == 1) begin
            mac = ~mac;
          end
          send_event(key, 10'(bindings[key].ap + 10'd1), 1, mac);
          wait_settled(key);
          n = last_note();
          if (n.kind != NT_MOVED || n.key != key || !n.in_stash || int'(n.index) != slot) begin
            fail($sformatf("roam of stash resident %h in slot %0d gives notification type %0d key %h stash %0d index %0d",
                           key, slot, n.kind, n.key, n.in_stash, n.index));
            continue;
          end
          stash_read(slot, result);
          expected = entry(key, mac, bindings[key].tag, bindings[key].ap, 2'd0);
          if (!result.valid || result.data[117:0] != expected[117:0]) begin
            fail($sformatf("stash slot %0d holds valid %0d data %h after the roam, expected %h", slot, result.valid,
                           result.data[117:0], expected[117:0]));
          end
          roamed_slot[slot] = 1'b1;
          roams++;
        end
      end
      $display("roams of stash residents: %0d, in slots %b", roams, roamed_slot);
      if (residents < least || roams != 2 * residents) begin
        fail($sformatf("%0d roams of %0d stash residents, expected two each of at least %0d", roams, residents,
                       least));
      end
    end
  endtask

  // RELOCATION UNDER LOOKUP LOAD
  task automatic test_relocate();
    int slots;
    longint start;
    logic [STASH_SLOTS-1:0] roamed;

    watchdog_cycles = 150_000;
    program_collide_vlans(0, 7);
    program_work_vlans();
    for (int set = 0; set < 2; set++) begin
      for (int i = 0; i < 7; i++) begin
        lookup_pool.push_back(collide_key(set, i));
      end
    end
    absent_every = 16;
    lookup_on = 1'b1;
    for (int set = 0; set < 2; set++) begin
      for (int i = 0; i < 7; i++) begin
        learn_and_wait(collide_key(set, i), 10'(16 * set + i));
        if (!is_present(collide_key(set, i))) begin
          fail($sformatf("colliding key %h was refused", collide_key(set, i)));
        end
      end
    end
    count_stash(slots);
    if (slots < STASH_RESIDENTS_MAX) begin
      fail($sformatf("only %0d stash slots valid with six residents expected", slots));
    end

    // a sweep and a stash tick while residents are held and every key is looked up
    set_age_interval(MIN_INTERVAL);
    set_ctrl(1'b1, 1'b1);
    start = cycle;
    for (int i = 0; cycle < start + age_interval + 3600; i++) begin
      if (i % 8 == 0) begin
        send_event(work_key(3000 + i), 10'(i));
      end
      wait_cycles(200);
    end
    set_ctrl(1'b1, 1'b0);
    wait_quiet();
    for (int set = 0; set < 2; set++) begin
      for (int i = 0; i < 7; i++) begin
        if (!is_present(collide_key(set, i))) begin
          fail($sformatf("colliding key %h was lost while it was relocated", collide_key(set, i)));
        end
      end
    end
    expect_counter(REG_CNT_LOOKUP_SBE, 0, "CNT_LOOKUP_SBE");
    expect_counter(REG_CNT_LOOKUP_DBE, 0, "CNT_LOOKUP_DBE");
    expect_counter(REG_CNT_UNCORRECTABLE, 0, "CNT_UNCORRECTABLE");
    expect_counter(REG_CNT_AGED, note_count[NT_AGED_OUT], "CNT_AGED");

    roam_residents(STASH_RESIDENTS_MAX, roamed);

    // A removal that frees a candidate of a resident owes a retry, whichever way it is in: the
    // entries of the first colliding set in ways 3, 2 and 1 are deleted in turn, and each time a
    // resident of that set must take the freed place. Retries do not notify, so the place is read.
    for (int w = WAYS - 1; w >= 1; w--) begin
      logic [43:0] gone;
      logic [1:0] status;
      result_t result;
      int index;
      bit refilled;
      index = int'(cbt_index(2'(w), collide_key(0, 0)));
      cpu_read(2'(w), 11'(index), result);
      gone = result.data[43:0];
      if (!result.valid || !is_present(gone)) begin
        fail($sformatf("way %0d of the first colliding set holds valid %0d key %h before the delete", w,
                       result.valid, gone));
        continue;
      end
      cpu_delete(gone, status);
      refilled = 1'b0;
      for (int poll = 0; poll < 20 && !refilled; poll++) begin
        wait_cycles(100);
        cpu_read(2'(w), 11'(index), result);
        for (int i = 0; i < 7; i++) begin
          refilled |= result.valid && result.data[43:0] == collide_key(0, i) && collide_key(0, i) != gone;
        end
      end
      if (!refilled) begin
        fail($sformatf("no resident took the place in way %0d freed by the delete of %h", w, gone));
      end
    end
  endtask

  // PASS-THROUGH
  task automatic test_passthrough();
    wait_cycles(500);
    core_reset(30);
    @(posedge clk);
    #0.3ns;
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    wait_cycles(500);
  endtask

  // REGISTERS AND CPU TABLE COMMANDS
  task automatic test_cpu();
    logic [31:0] data;
    bit slverr;
    bit done;
    logic [43:0] key;
    logic [119:0] value;
    result_t result;
    logic [1:0] status;
    int marker;
    int slots;
    int resident_slot;
    int held_way;

    watchdog_cycles = 150_000;
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_AGE_INTERVAL, AGE_INTERVAL_RESET);
    reg_expect(REG_STATUS, 32'h0);
    for (logic [11:0] address = REG_CNT_LOOKUP_SBE; address <= REG_CNT_MOVED; address += 4) begin
      reg_expect(address, 32'h0);
    end
    reg_expect(REG_TBL_STATUS, 32'h0, 32'h1);

    // read-write registers
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3, 32'h3);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_AGE_INTERVAL, 32'd5000);
    reg_expect(REG_AGE_INTERVAL, 32'd5000);
    reg_write(REG_AGE_INTERVAL, AGE_INTERVAL_RESET);

    // WRITE and READ
    key = {12'h0E1, 32'h0C0F_FEE1};
    value = entry(key, 48'h0A0B_0C0D_0E0F, 16'h7071, 10'h272, 2'd2);
    set_data(value);
    tbl_command(CPU_WRITE, 2'd1, 11'(cbt_index(2'd1, key)), 2'd0, result);
    make_present(key, 16'h7071, 10'h272, 2);
    cpu_read(2'd1, 11'(cbt_index(2'd1, key)), result);
    if (!result.valid || result.hit || result.data != value || result.check != secded_check(value)) begin
      fail($sformatf("READ after WRITE: valid %0d hit %0d data %h check %h", result.valid, result.hit, result.data,
                     result.check));
    end
    lookup_once(key, absent_key());
    cpu_read(2'd1, 11'(cbt_index(2'd1, key)), result);
    if (!result.hit) begin
      fail("READ after a lookup hit shows the hit bit clear");
    end
    cpu_read(2'd3, 11'(cbt_index(2'd3, key)), result);
    if (result.valid) begin
      fail("READ of an empty entry returns valid");
    end

    // indices past the table end with FAILED and reach no entry
    set_data(entry(key, 48'h1111_2222_3333, 16'h0BAD, 10'h0BD, 2'd1));
    reg_write(REG_TBL_CHECK, 32'h0);
    for (int op = 0; op < 3; op++) begin
      logic [10:0] beyond;
      beyond = op == 2 ? 11'h7FF : 11'(WAY_ENTRIES + cbt_index(2'd1, key) % (2048 - WAY_ENTRIES));
      tbl_command(3'(op), 2'd1, beyond, 2'b11, result);
      if (result.status != CPU_FAILED) begin
        fail($sformatf("table op %0d at index %0d returns status %0d, expected FAILED", op, beyond, result.status));
      end
    end
    cpu_read(2'd1, 11'(cbt_index(2'd1, key)), result);
    if (result.status != CPU_OK || !result.valid || result.data != value || result.check != secded_check(value)) begin
      fail($sformatf("entry %h after commands past the table: status %0d valid %0d data %h check %h", key,
                     result.status, result.valid, result.data, result.check));
    end

    // INSERT and DELETE give no notification
    marker = notes.size();
    key = {12'h0E2, 32'h0C0F_FEE2};
    cpu_insert(key, 16'h1357, 10'h135, status);
    if (status != CPU_OK) begin
      fail($sformatf("INSERT of a new key returns status %0d", status));
    end
    expect_inserted(key, "INSERT of a new key", -1, held_way);
    lookup_once(key, key);
    cpu_insert(key, 16'h1357, 10'h136, status);
    if (status != CPU_OK) begin
      fail($sformatf("INSERT of a held key returns status %0d", status));
    end
    expect_inserted(key, "INSERT of a held key in place", held_way, held_way);
    lookup_once(key, key);
    cpu_delete(key, status);
    lookup_once(key, key);
    cpu_delete(key, status);
    wait_cycles(300);
    if (notes.size() != marker) begin
      fail("CPU INSERT or DELETE sent a notification");
    end

    // MAP_WRITE sets the tag of the next learn
    map_write(WORK_VLANS[0], 16'hC0DE);
    key = work_key(8);
    lookup_pool.push_back(key);
    absent_every = 4;
    lookup_on = 1'b1;
    learn_and_wait(key, 10'd9);
    if (!is_present(key) || bindings[key].tag != 16'hC0DE) begin
      fail("a learn after MAP_WRITE does not carry the new tag");
    end
    expect_counter(REG_CNT_LEARNED, 1, "CNT_LEARNED");
    reg_write(REG_CNT_LEARNED, 32'h0);
    expect_counter(REG_CNT_LEARNED, 0, "CNT_LEARNED after clear");

    // a command write while busy is refused
    for (int i = 0; i < 4; i++) begin
      cpu_insert(collide_key(2, i), 16'(16'h2000 + i), 10'(i), status);
      lookup_pool.push_back(collide_key(2, i));
    end
    absent_every = 0;
    value = entry(collide_key(2, 4), 48'h1, 16'h2004, 10'd4, 2'd3);
    set_data(value);
    b_insert_pending(collide_key(2, 4), 16'h2004, 10'd4);
    reg_write(REG_TBL_CMD, {29'd0, CPU_INSERT});
    apb_access(1'b1, REG_TBL_CMD, {29'd0, CPU_READ}, data, slverr, done);
    if (!slverr) begin
      fail("TBL_CMD written while a walk is in progress is accepted");
    end
    reg_read(REG_STATUS, data);
    begin
      logic [31:0] table_status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_TBL_STATUS, table_status);
        polls++;
      end while (table_status[0] && polls < 400);
      if (table_status[0] || table_status[2:1] != CPU_OK) begin
        fail($sformatf("INSERT that needs a walk ends with busy %0d status %0d", table_status[0], table_status[2:1]));
      end
      make_present(collide_key(2, 4), 16'h2004, 10'd4, 3);
      lookup_pool.push_back(collide_key(2, 4));
    end
    absent_every = 4;

    // residents fill up, then INSERT fails
    for (int i = 5; i < 11; i++) begin
      cpu_insert(collide_key(2, i), 16'(16'h2000 + i), 10'(i), status);
      if (status != (i < 10 ? CPU_OK : CPU_FAILED)) begin
        fail($sformatf("INSERT of colliding key %0d returns status %0d", i, status));
      end
      if (status == CPU_OK) begin
        lookup_pool.push_back(collide_key(2, i));
      end
    end
    count_stash(slots);
    if (slots < STASH_RESIDENTS_MAX) begin
      fail($sformatf("%0d stash slots valid after six failed walks", slots));
    end

    // INSERT of a resident updates its slot in place
    resident_slot = -1;
    for (int slot = 0; slot < STASH_SLOTS && resident_slot < 0; slot++) begin
      stash_read(slot, result);
      if (result.valid && is_present(result.data[43:0])) begin
        resident_slot = slot;
        key = result.data[43:0];
      end
    end
    if (resident_slot < 0) begin
      fail("no resident found for the INSERT of a held stash key");
    end else begin
      cpu_insert(key, 16'h2DD2, 10'h2D2, status);
      if (status != CPU_OK) begin
        fail($sformatf("INSERT of resident %h returns status %0d", key, status));
      end
      stash_read(resident_slot, result);
      if (!result.valid || result.data[43:0] != key || result.data[107:92] != 16'h2DD2 || result.data[117:108] != 10'h2D2
          || result.data[119:118] != 2'd3) begin
        fail($sformatf("stash slot %0d after INSERT of its key holds valid %0d key %h tag %h ap %h age %0d",
                       resident_slot, result.valid, result.data[43:0], result.data[107:92], result.data[117:108],
                       result.data[119:118]));
      end
      lookup_once(key, key);
    end
    wait_cycles(200);
  endtask

  function automatic void b_insert_pending(logic [43:0] key, logic [15:0] tag, logic [9:0] ap);
    binding_t b;
    b = bindings.exists(key) ? bindings[key] : fresh_binding();
    b.alt_valid = 1'b1;
    b.alt_tag = tag;
    b.alt_ap = ap;
    bindings[key] = b;
  endfunction

  // NOTIFICATION ROOM DURING AN OPERATION
  // A learn starts with room for two words in the notification FIFO, and its probe meets a double
  // error in both copies of all four candidates. Words that the port takes while the probe is in
  // flight free places, so all four UNCORRECTABLE words must be queued before the LEARNED word
  // (specification, "Sequencer priority and notification room"). nt_ready is raised d cycles after
  // the frame is taken, for d = 0 to 3.
  bit room_used[WAYS][WAY_ENTRIES];

  function automatic void room_claim(logic [43:0] key);
    for (int way = 0; way < WAYS; way++) begin
      room_used[way][cbt_index(2'(way), key)] = 1'b1;
    end
  endfunction

  // A key of VLAN 9E1 whose candidates no earlier key of this test used, or, with avoid set, whose
  // candidates avoid only those of avoid.
  function automatic logic [43:0] room_key(int salt, bit fresh, logic [43:0] avoid);
    logic [43:0] key;
    bit clear;
    for (int attempt = 0; attempt < 100_000; attempt++) begin
      key = {12'h9E1, (32'(salt) * 32'h0001_0000 + 32'(attempt)) * 32'h9E37_79B1 ^ 32'h3C6E_F372};
      clear = !bindings.exists(key);
      for (int way = 0; way < WAYS; way++) begin
        if (fresh) begin
          clear &= !room_used[way][cbt_index(2'(way), key)];
        end else begin
          clear &= cbt_index(2'(way), key) != cbt_index(2'(way), avoid);
        end
      end
      if (clear) begin
        return key;
      end
    end
    fail($sformatf("bench error: no key of VLAN 9E1 for salt %0d", salt));
    return '0;
  endfunction

  task automatic test_notify_room();
    logic [43:0] key;
    logic [43:0] other;
    logic [31:0] learned;
    logic [31:0] base_learned;
    int base_uncorrectable;
    int first_note;
    int fill_seen;
    int error_seen;
    longint start;

    watchdog_cycles = 150_000;
    map_write(12'h9E1, tag_of(12'h9E1));
    absent_every = 0;
    for (int d = 0; d < 4; d++) begin
      wait_quiet();
      key = room_key(100 * d, 1'b1, '0);
      room_claim(key);

      // both copies of every candidate of key hold another key's entry with a double error
      room_plant(d, key, 32'hD0B1_E000);
      reg_read(REG_CNT_UNCORRECTABLE, learned);
      base_uncorrectable = int'(learned);

      // 62 learned keys fill the FIFO to two free places while the port takes nothing
      nt_ready_percent = 0;
      wait_cycles(4);
      reg_read(REG_CNT_LEARNED, base_learned);
      for (int i = 0; i < 62; i++) begin
        other = room_key(100 * d + 1 + i, 1'b0, key);
        room_claim(other);
        send_event(other, 10'(i), 1, mac_of(other));
      end
      start = cycle;
      do begin
        wait_cycles(64);
        reg_read(REG_CNT_LEARNED, learned);
      end while (learned != base_learned + 62 && cycle < start + 40_000);
      if (learned != base_learned + 62) begin
        fail($sformatf("only %0d of 62 keys learned with the notification port held", learned - base_learned));
      end
      wait_cycles(32);

      // the frame of key is taken in cycle 0 and the port takes words from cycle d on
      first_note = notes.size();
      start = frames_sent;
      send_event(key, 10'h3A0 + 10'(d), 1, mac_of(key));
      wait (frames_sent != start);
      repeat (d) @(negedge clk);
      nt_ready_percent = 100;
      wait_settled(key);
      wait_cycles(16);

      // the four UNCORRECTABLE words come after the 62 LEARNED words and before key's LEARNED
      fill_seen = 0;
      error_seen = 0;
      for (int i = first_note; i < notes.size(); i++) begin
        if (notes[i].kind == NT_UNCORRECTABLE) begin
          if (fill_seen < 62) begin
            fail($sformatf("d = %0d: UNCORRECTABLE word after only %0d of the 62 LEARNED words", d, fill_seen));
          end
          error_seen++;
        end else if (notes[i].kind == NT_LEARNED && notes[i].key == key) begin
          if (error_seen != 4) begin
            fail($sformatf("d = %0d: %0d UNCORRECTABLE words before the LEARNED word of the new key, expected 4",
                           d, error_seen));
          end
        end else if (notes[i].kind == NT_LEARNED) begin
          fill_seen++;
        end
      end
      if (uncorrectable_expected.size() != 0) begin
        fail($sformatf("d = %0d: %0d UNCORRECTABLE words not queued although the FIFO had room", d,
                       uncorrectable_expected.size()));
        uncorrectable_expected.delete();
      end
      expect_counter(REG_CNT_UNCORRECTABLE, base_uncorrectable + 4, "CNT_UNCORRECTABLE");
      lookup_once(key, key);
    end
  endtask

  // NOTIFICATION ROOM AT THE START OF A LEARN
  // The credit of a learn starts from the FIFO's free places at its start: every word that the port
  // took before the start counts as free, and every word pushed before it counts once
  // (specification, "Sequencer priority and notification room"). Every step goes through the top's
  // ports. In each step a new key K of VLAN 9E1 is learned whose four candidates hold another key's
  // entry with a double error in both copies, so its probe finds four UNCORRECTABLE words, and one
  // place is kept for K's LEARNED word.
  // Two tests run in +test=notify_room, after its own part:
  // test_room_taken: 62 LEARNED words are held. K's frame is taken at edge 0, and the port takes
  //   words at edges n and n + 1 only, for n = 2 to 12. 60 words are then held when the probe's
  //   answers come back, so 3 UNCORRECTABLE words must be queued.
  // test_room_pushed: 58 words are held. The frame of a new key A with free candidates is taken at
  //   edge 0 and K's at edge t, for t = 28 to 39, with the port held. A's LEARNED word is queued
  //   when K's learn starts, so all 4 UNCORRECTABLE words must be queued.
  // After each step the port takes 2 or 6 words, which brings the FIFO back to 62 or 58 words when
  // the step queued what it must, so that one fill serves every step. A step after one that queued
  // other than it must starts from another count, so the run judges the first such step exactly as
  // described, and the later ones only as steps of the same kind. The words are drained and judged
  // at the end.
  int room_step_of[logic [12:0]];   // way and index of a bad candidate -> its step

  // The four candidates of key get the entry of one other key (other_base) with two data bits
  // flipped and the clean check bits, written to both copies. Every candidate of a test holds the
  // same words, so the data registers are written once and each step takes four commands. Their
  // UNCORRECTABLE words are expected, and each candidate is known as the step's.
  task automatic room_plant(input int step, input logic [43:0] key, input logic [31:0] other_base);
    logic [43:0] other;
    logic [119:0] data;
    note_t expected;
    other = {12'h9E1, other_base};
    data = entry(other, mac_of(other), tag_of(12'h9E1), 10'h3A5, 2'd3);
    for (int way = 0; way < WAYS; way++) begin
      raw_write(2'(way), 11'(cbt_index(2'(way), key)), data ^ (120'd3 << 60), secded_check(data), 2'b11);
      expected = '{default: 0};
      expected.way = 2'(way);
      expected.index = 11'(cbt_index(2'(way), key));
      expected.key = other;
      uncorrectable_expected.push_back(expected);
      room_step_of[{2'(way), 11'(cbt_index(2'(way), key))}] = step;
    end
  endtask

  // count new keys, whose candidates avoid every claimed candidate, are learned with the port held
  task automatic room_fill(input int count, input int salt);
    logic [43:0] other;
    logic [31:0] base;
    logic [31:0] learned;
    longint start;
    nt_ready_percent = 0;
    wait_cycles(4);
    reg_read(REG_CNT_LEARNED, base);
    for (int i = 0; i < count; i++) begin
      other = room_key(salt + i, 1'b1, '0);
      send_event(other, 10'(i), 1, mac_of(other));
    end
    start = cycle;
    do begin
      wait_cycles(64);
      reg_read(REG_CNT_LEARNED, learned);
    end while (learned != base + 32'(count) && cycle < start + 40_000);
    if (learned != base + 32'(count)) begin
      fail($sformatf("only %0d of %0d keys learned with the notification port held", learned - base, count));
    end
    wait_cycles(32);
  endtask

  // wait until both counters reach their targets, which must not be passed; learned and errors
  // return the values read last, from which the next step counts
  task automatic room_wait_counts(input string what, input logic [31:0] learned_target,
                                  input logic [31:0] errors_target, output logic [31:0] learned,
                                  output logic [31:0] errors);
    longint start;
    start = cycle;
    // K's probe counts its UNCORRECTABLE words before its learn counts, so the learn counter is
    // read only once the error counter has moved
    do begin
      wait_cycles(32);
      reg_read(REG_CNT_UNCORRECTABLE, errors);
    end while (errors != errors_target && cycle < start + 5_000);
    reg_read(REG_CNT_LEARNED, learned);
    while ((learned != learned_target || errors != errors_target) && cycle < start + 5_000) begin
      wait_cycles(32);
      reg_read(REG_CNT_LEARNED, learned);
      reg_read(REG_CNT_UNCORRECTABLE, errors);
    end
    if (learned != learned_target || errors != errors_target) begin
      fail($sformatf("%s: CNT_LEARNED %0d and CNT_UNCORRECTABLE %0d, expected %0d and %0d", what, learned,
                     errors, learned_target, errors_target));
    end
    wait_cycles(16);
  endtask

  // the port takes count words at the next edges and none after them
  task automatic room_take(input int count);
    int notes_before;
    notes_before = notes.size();
    @(negedge clk);
    nt_pulse_from = cycle;
    nt_pulse_to = cycle + count;
    wait_cycles(count + 8);
    if (notes.size() != notes_before + count) begin
      fail($sformatf("bench error: the port took %0d words, expected %0d", notes.size() - notes_before, count));
    end
  endtask

  // drain the FIFO and judge each step: its UNCORRECTABLE words come after the last step's LEARNED
  // word of K and before its own, and there are as many as expected
  task automatic room_judge(input string name, input int first_value, input logic [43:0] keys[$],
                            input int first_note, input int expected_errors);
    int errors[$];
    int learned_at[$];
    int last_error[$];
    int first_error[$];
    int step;
    string seen;
    nt_pulse_from = 0;
    nt_pulse_to = 0;
    nt_ready_percent = 100;
    wait_quiet();
    wait_cycles(64);
    foreach (keys[i]) begin
      errors.push_back(0);
      learned_at.push_back(-1);
      first_error.push_back(-1);
      last_error.push_back(-1);
    end
    for (int i = first_note; i < notes.size(); i++) begin
      if (notes[i].kind == NT_UNCORRECTABLE && room_step_of.exists({notes[i].way, notes[i].index})) begin
        step = room_step_of[{notes[i].way, notes[i].index}];
        errors[step]++;
        if (first_error[step] < 0) begin
          first_error[step] = i;
        end
        last_error[step] = i;
      end else if (notes[i].kind == NT_LEARNED) begin
        foreach (keys[k]) begin
          if (notes[i].key == keys[k]) begin
            learned_at[k] = i;
          end
        end
      end
    end
    seen = "";
    foreach (keys[k]) begin
      seen = {seen, $sformatf(" %0d", errors[k])};
      if (errors[k] != expected_errors) begin
        fail($sformatf("%s = %0d: %0d UNCORRECTABLE words queued, expected %0d", name, first_value + k, errors[k],
                       expected_errors));
      end
      if (learned_at[k] < 0) begin
        fail($sformatf("%s = %0d: no LEARNED word for key %h", name, first_value + k, keys[k]));
      end else if (last_error[k] > learned_at[k] || (k > 0 && first_error[k] >= 0 && first_error[k] < learned_at[k - 1])) begin
        fail($sformatf("%s = %0d: UNCORRECTABLE words out of order with the LEARNED words", name, first_value + k));
      end
    end
    $display("%s = %0d to %0d: UNCORRECTABLE words queued:%s", name, first_value, first_value + keys.size() - 1, seen);
    // candidates whose words were counted but not queued are still expected
    foreach (uncorrectable_expected[i]) begin
      if (!room_step_of.exists({uncorrectable_expected[i].way, uncorrectable_expected[i].index})) begin
        fail($sformatf("bench error: UNCORRECTABLE word of way %0d index %0d expected outside this test",
                       uncorrectable_expected[i].way, uncorrectable_expected[i].index));
      end
    end
    uncorrectable_expected.delete();
    foreach (keys[k]) begin
      lookup_once(keys[k], keys[k]);
    end
  endtask

  task automatic room_start();
    watchdog_cycles = cycle + 150_000;
    room_step_of.delete();
    map_write(12'h9E1, tag_of(12'h9E1));
    absent_every = 0;
    wait_quiet();
  endtask

  // count new keys whose candidates no other key of the test uses
  task automatic room_new_keys(input int count, input int salt, output logic [43:0] keys[$]);
    logic [43:0] key;
    keys.delete();
    for (int i = 0; i < count; i++) begin
      key = room_key(salt + i, 1'b1, '0);
      room_claim(key);
      keys.push_back(key);
    end
  endtask

  // the counters before the first step; each step then counts from the values that its
  // predecessor's room_wait_counts read, since neither counter moves between the steps
  task automatic room_counts(output logic [31:0] learned, output logic [31:0] errors);
    reg_read(REG_CNT_LEARNED, learned);
    reg_read(REG_CNT_UNCORRECTABLE, errors);
  endtask

  // the frame of key is offered now and the edge that takes it returned
  task automatic room_send(input logic [43:0] key, input logic [9:0] ap, output longint taken_at);
    longint start;
    start = frames_sent;
    send_event(key, ap, 1, mac_of(key));
    wait (frames_sent != start);
    taken_at = last_take_cycle;
  endtask

  task automatic test_room_taken();
    logic [43:0] keys[$];
    logic [31:0] learned;
    logic [31:0] errors;
    longint taken_at;
    int first_note;
    int notes_before;

    room_start();
    room_new_keys(11, 1002, keys);
    first_note = notes.size();
    room_fill(62, 2000);
    room_counts(learned, errors);
    foreach (keys[step]) begin
      room_plant(step, keys[step], 32'hD0C2_0000);
      notes_before = notes.size();
      room_send(keys[step], 10'h200 + 10'(step), taken_at);
      // the port takes words at edges n and n + 1 after the frame's edge
      nt_pulse_from = taken_at + 2 + step - 1;
      nt_pulse_to = taken_at + 2 + step + 1;
      room_wait_counts($sformatf("n = %0d", 2 + step), learned + 1, errors + 4, learned, errors);
      if (notes.size() != notes_before + 2) begin
        fail($sformatf("bench error: n = %0d: the port took %0d words, expected 2", 2 + step, notes.size() - notes_before));
      end
      room_take(2);
    end
    room_judge("n", 2, keys, first_note, 3);
  endtask

  task automatic test_room_pushed();
    logic [43:0] keys[$];
    logic [43:0] firsts[$];
    logic [31:0] learned;
    logic [31:0] errors;
    longint taken_at;
    int first_note;
    int t;

    room_start();
    room_new_keys(12, 3000, keys);
    room_new_keys(12, 4000, firsts);
    first_note = notes.size();
    room_fill(58, 5000);
    room_counts(learned, errors);
    foreach (keys[step]) begin
      t = 28 + step;
      room_plant(step, keys[step], 32'hD0C2_0000);
      room_send(firsts[step], 10'h280 + 10'(step), taken_at);
      // K's frame is offered at the edge before edge t
      do begin
        @(negedge clk);
      end while (cycle < taken_at + t - 1);
      send_event(keys[step], 10'h2C0 + 10'(step), 1, mac_of(keys[step]));
      wait (last_take_cycle != taken_at);
      if (last_take_cycle != taken_at + t) begin
        fail($sformatf("bench error: K's frame taken at edge %0d, planned %0d", last_take_cycle - taken_at, t));
      end
      room_wait_counts($sformatf("t = %0d", t), learned + 2, errors + 4, learned, errors);
      room_take(6);
    end
    room_judge("t", 28, keys, first_note, 4);
  endtask

  // LOOKUP HIT ON A MOVING VICTIM
  // Part 1: four keys of a fully colliding set fill their candidates with age 0 and the hit bit
  // clear, and a fifth key walks the set. One lookup of the first victim is sampled 54 cycles after
  // the fifth key's frame is taken, while the victim moves.
  // Part 2: the first victim has a free candidate in another way, so its own WRITE ends the walk.
  // A lookup sampled 18 cycles after the frame falls after the probe has read the victim's hit bit
  // and before its stash copy exists (14 to 23 cycles). One sampled 56 cycles after it hits only
  // the stash copy, after the victim's WRITE has left the LRN and before lookups can see its new
  // place (52 to 59 cycles).
  // Either way the victim must be left with age 3 or its hit bit set wherever the walk puts it
  // (specification, "Walk").
  bit victim_used[WAYS][WAY_ENTRIES];
  localparam int VICTIM_LATE[2] = '{18, 56};

  // A key of VLAN 9E2 whose candidate in way is index and whose other candidates, all or those of
  // the ways from free_from on, no key of this part has used
  function automatic logic [43:0] victim_key(int salt, int way, int index, int free_from);
    logic [43:0] key;
    bit clear;
    for (int attempt = 0; attempt < 2_000_000; attempt++) begin
      key = {12'h9E2, (32'(salt) * 32'h0010_0000 + 32'(attempt)) * 32'h9E37_79B1 ^ 32'h7F4A_7C15};
      clear = way < 0 || int'(cbt_index(2'(way), key)) == index;
      for (int w = 0; w < WAYS && clear; w++) begin
        if (w != way && w >= free_from) begin
          clear &= !victim_used[w][cbt_index(2'(w), key)];
        end
      end
      if (clear) begin
        for (int w = 0; w < WAYS; w++) begin
          victim_used[w][cbt_index(2'(w), key)] = 1'b1;
        end
        return key;
      end
    end
    fail($sformatf("bench error: no key of VLAN 9E2 for salt %0d", salt));
    return '0;
  endfunction

  task automatic victim_lookup(input logic [43:0] learned, input logic [43:0] victim, input int n);
    longint start;
    start = frames_sent;
    send_event(learned, 10'h3C0 + 10'(n), 1, mac_of(learned));
    wait (frames_sent != start);
    // a request set up at this falling edge is driven at the next rising edge and sampled at the one after
    repeat (n - 1) @(negedge clk);
    single_src = victim;
    single_dst = absent_key();
    single_shot = 1'b1;
    wait_settled(learned);
    wait_cycles(64);
  endtask

  task automatic victim_check(input logic [43:0] victim, input int n);
    result_t result;
    result_t stash[STASH_SLOTS];
    int slots;
    int found;
    found = 0;
    for (int way = 0; way < WAYS; way++) begin
      cpu_read(2'(way), 11'(cbt_index(2'(way), victim)), result);
      if (result.valid && result.data[43:0] == victim) begin
        found++;
        if (result.data[119:118] != 2'd3 && !result.hit) begin
          victim_fail(n, $sformatf("way %0d", way), result);
        end
      end
    end
    read_stash(stash, slots);
    foreach (stash[slot]) begin
      if (stash[slot].valid && stash[slot].data[43:0] == victim) begin
        found++;
        if (stash[slot].data[119:118] != 2'd3 && !stash[slot].hit) begin
          victim_fail(n, $sformatf("stash slot %0d", slot), stash[slot]);
        end
      end
    end
    if (found != 1) begin
      fail($sformatf("lookup in cycle %0d: the victim %h is held %0d times", n, victim, found));
    end
  endtask

  task automatic test_victim_hit();
    logic [43:0] keys[5];
    logic [43:0] learned;
    logic [43:0] victim;
    int n;

    watchdog_cycles = 150_000;
    n = 54;
    program_collide_vlans(0, 5);
    for (int i = 0; i < 5; i++) begin
      keys[i] = collide_key(0, i);
    end
    for (int way = 0; way < WAYS; way++) begin
      cpu_write(2'(way), keys[way], tag_of(keys[way][43:32]), 10'(way), 2'd0);
      victim_used[way][cbt_index(2'(way), keys[0])] = 1'b1;
    end
    // the first victim of a walk is in way v0, 0 after the reset, which advances with every walk
    victim_lookup(keys[4], keys[0], n);
    victim_check(keys[0], n);

    map_write(12'h9E2, tag_of(12'h9E2));
    for (int v0 = 1; v0 <= 2; v0++) begin
      n = VICTIM_LATE[v0 - 1];
      learned = victim_key(n, -1, 0, 0);
      for (int way = 0; way < WAYS; way++) begin
        if (way == v0) begin
          victim = victim_key(n, way, int'(cbt_index(2'(way), learned)), 0);
          cpu_write(2'(way), victim, tag_of(12'h9E2), 10'h2A0, 2'd0);
        end else begin
          cpu_write(2'(way), victim_key(1000 * (way + 1) + n, way, int'(cbt_index(2'(way), learned)), WAYS),
                    tag_of(12'h9E2), 10'(way), 2'd3);
        end
      end
      victim_lookup(learned, victim, n);
      victim_check(victim, n);
    end
  endtask

  function automatic void victim_fail(int n, string place, result_t result);
    fail($sformatf("lookup hit in cycle %0d: the victim in %s has age %0d and its hit bit clear", n, place,
                   result.data[119:118]));
  endfunction

  // RUN CONTROL
  // Every test has its own initial block, so the simulator builds one small process per test
  // instead of one process holding every test's inlined tasks.
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_cases();
    start_up();
    if (!(test_name inside {"workload", "roam", "walks", "ecc", "aging", "resets", "snoop", "relocate", "passthrough", "cpu",
                            "notify_room", "victim_hit"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1'b1;
    end
    test_started = 1'b1;
    wait (test_finished);
    if (lookups_checked == 0 && test_name != "passthrough") begin
      fail("no lookup response was checked");
    end
    if (pt_checked == 0) begin
      fail("no pass-through word was checked");
    end
    $display("lookups checked %0d, hits %0d, notifications %0d, frames %0d, cycles %0d",
             lookups_checked, lookup_hits, notes.size(), frames_sent, cycle);
    finish_run();
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "roam") begin
      test_roam();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "walks") begin
      test_walks();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ecc") begin
      test_ecc();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "aging") begin
      test_aging();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "snoop") begin
      test_snoop();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "relocate") begin
      test_relocate();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "passthrough") begin
      test_passthrough();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cpu") begin
      test_cpu();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "notify_room") begin
      test_notify_room();
      test_room_taken();
      test_room_pushed();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "victim_hit") begin
      test_victim_hit();
      test_finished = 1'b1;
    end
  end

endmodule
