// Eight-slot stash of the learner, searched by both lookups and by the sequencer.
module cbt_lrn_stash
  import cbt_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(STASH_SLOTS)
) (
  input  logic                             clk,
  input  logic                             rst_n_sync,
  input  logic                             scan_en,

  // LOOKUP
  input  logic                             lk_valid,
  input  logic [KEY_BITS-1:0]              lk_src_key,
  input  logic [KEY_BITS-1:0]              lk_dst_key,
  output logic                             lk_src_hit,
  output logic [15:0]                      lk_src_tag,
  output logic [9:0]                       lk_src_ap,
  output logic                             lk_dst_hit,
  output logic [15:0]                      lk_dst_tag,
  output logic [9:0]                       lk_dst_ap,

  input  logic                             age_tick,

  // SEQUENCER COMMANDS, AT MOST ONE PER CYCLE
  input  logic                             cmd_fill,      // new in-flight entry
  input  logic                             cmd_update,    // rewrite in place
  input  logic                             cmd_release,
  input  logic                             cmd_settle,    // becomes the newest resident
  input  logic                             cmd_unsettle,
  input  logic                             cmd_keep,      // clear the expired flag
  input  logic [SLOT_BITS-1:0]             cmd_slot,
  input  logic [DATA_BITS-1:0]             cmd_data,
  input  logic                             cmd_hit,       // fill and settle: the entry was hit

  // SEQUENCER SEARCH
  input  logic [KEY_BITS-1:0]              search_key,
  output logic                             search_found,
  output logic [SLOT_BITS-1:0]             search_slot,
  output logic [25:0]                      search_tag_ap,

  // SLOT STATE
  output logic [STASH_SLOTS-1:0]           slot_valid,
  output logic [STASH_SLOTS-1:0]           slot_resident,
  output logic [STASH_SLOTS-1:0]           slot_hit,
  output logic [STASH_SLOTS-1:0]           slot_expired,
  output logic [STASH_SLOTS*DATA_BITS-1:0] slot_data,
  output logic                             free_found,
  output logic [SLOT_BITS-1:0]             free_slot,
  output logic                             walk_room,
  output logic                             oldest_found,
  output logic [SLOT_BITS-1:0]             oldest_slot
);

  localparam int PAYLOAD_BITS = DATA_BITS - 2;

  logic reset;

  assign reset = !rst_n_sync;

  // SLOT STORAGE
  logic [1:0]              age [STASH_SLOTS];
  logic [SLOT_BITS-1:0]    rank [STASH_SLOTS];   // 0 is the oldest resident
  logic [PAYLOAD_BITS-1:0] payload [STASH_SLOTS];

  logic                    cmd_any;
  logic [SLOT_BITS:0]      resident_count;
  logic [SLOT_BITS:0]      free_count;
  logic [STASH_SLOTS-1:0]  lookup_hit;

  assign cmd_any = cmd_fill | cmd_update | cmd_release | cmd_settle | cmd_unsettle | cmd_keep;

  always_comb begin
    resident_count = '0;
    free_count = '0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      resident_count = resident_count + (SLOT_BITS + 1)'(slot_resident[slot]);
      free_count = free_count + (SLOT_BITS + 1)'(!slot_valid[slot]);
    end
  end

  for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_slot
    logic selected;
    logic fill;
    logic update;
    logic meta_enable;
    logic meta_clk;
    logic data_enable;
    logic tick_here;
    logic demote;
    logic valid_q;
    logic resident_q;
    logic hit_q;
    logic expired_q;
    logic [1:0] age_q;
    logic [SLOT_BITS-1:0] rank_q;

    assign selected = cmd_slot == SLOT_BITS'(slot);
    assign fill = cmd_fill && selected;
    assign update = cmd_update && selected;
    assign tick_here = age_tick && slot_valid[slot] && slot_resident[slot];

    // A resident behind the one that leaves moves up one place in age order.
    assign demote = (cmd_release || cmd_unsettle) && !selected && slot_resident[cmd_slot] && slot_resident[slot] && rank[slot] > rank[cmd_slot];

    // Payload
    assign data_enable = reset || fill || update;

    cbt_lrn_seq_bank #(
      .WIDTH(PAYLOAD_BITS)
    ) u_payload (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (data_enable),
      .d      (cmd_data[PAYLOAD_BITS-1:0]),
      .q      (payload[slot])
    );

    // Flags
    assign meta_enable = reset || cmd_any || age_tick || lookup_hit[slot];

    cbt_clock_gate u_meta_gate (
      .clk        (clk),
      .enable     (meta_enable),
      .test_enable(scan_en),
      .gated_clk  (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      if (reset) begin
        valid_q <= 1'b0;
        resident_q <= 1'b0;
        hit_q <= 1'b0;
        expired_q <= 1'b0;
        age_q <= 2'd0;
        rank_q <= '0;
      end else if (fill) begin
        valid_q <= 1'b1;
        resident_q <= 1'b0;
        hit_q <= cmd_hit;
        expired_q <= 1'b0;
        age_q <= cmd_data[AGE_LSB +: 2];
      end else if (update) begin
        hit_q <= hit_q || lookup_hit[slot];
        expired_q <= 1'b0;
        age_q <= cmd_data[AGE_LSB +: 2];
      end else if (cmd_release && selected) begin
        valid_q <= 1'b0;
        resident_q <= 1'b0;
        hit_q <= 1'b0;
        expired_q <= 1'b0;
      end else if (cmd_settle && selected) begin
        resident_q <= 1'b1;
        hit_q <= hit_q || lookup_hit[slot] || cmd_hit;
        expired_q <= 1'b0;
        rank_q <= resident_count[SLOT_BITS-1:0];
      end else if (cmd_unsettle && selected) begin
        resident_q <= 1'b0;
        hit_q <= hit_q || lookup_hit[slot];
        expired_q <= 1'b0;
      end else begin
        if (cmd_keep && selected) begin
          expired_q <= 1'b0;
        end

        // Aging, residents only
        if (tick_here && hit_q) begin
          age_q <= 2'd3;
          hit_q <= lookup_hit[slot];
        end else if (tick_here && age_q != 2'd0) begin
          age_q <= age_q - 2'd1;
          hit_q <= lookup_hit[slot];
        end else if (tick_here) begin
          expired_q <= !lookup_hit[slot];
          hit_q <= lookup_hit[slot];
        end else begin
          hit_q <= hit_q || lookup_hit[slot];
        end

        if (demote) begin
          rank_q <= rank_q - SLOT_BITS'(1);
        end
      end
    end

    assign slot_valid[slot] = valid_q;
    assign slot_resident[slot] = resident_q;
    assign slot_hit[slot] = hit_q;
    assign slot_expired[slot] = expired_q;
    assign age[slot] = age_q;
    assign rank[slot] = rank_q;

    assign slot_data[slot*DATA_BITS +: DATA_BITS] = {age[slot], payload[slot]};
  end

  // LOOKUP COMPARE, CYCLE 2
  logic [STASH_SLOTS-1:0] src_match;
  logic [STASH_SLOTS-1:0] dst_match;

  always_comb begin
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      src_match[slot] = lk_valid && slot_valid[slot] && payload[slot][KEY_BITS-1:0] == lk_src_key;
      dst_match[slot] = lk_valid && slot_valid[slot] && payload[slot][KEY_BITS-1:0] == lk_dst_key;
    end
  end

  assign lookup_hit = src_match | dst_match;

  // LOOKUP PICK, CYCLE 3
  // The payload is read one cycle after the compare. A matching slot cannot be
  // refilled in between, and a rewrite in place only brings the newer value.
  logic [STASH_SLOTS-1:0] src_match_q3;
  logic [STASH_SLOTS-1:0] dst_match_q3;
  logic [STASH_SLOTS-1:0] src_first;
  logic [STASH_SLOTS-1:0] dst_first;
  logic [25:0]            src_pick;
  logic [25:0]            dst_pick;

  assign src_first = src_match_q3 & ~(src_match_q3 - STASH_SLOTS'(1));
  assign dst_first = dst_match_q3 & ~(dst_match_q3 - STASH_SLOTS'(1));

  always_comb begin
    src_pick = '0;
    dst_pick = '0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      src_pick = src_pick | ({26{src_first[slot]}} & payload[slot][TAG_LSB +: 26]);
      dst_pick = dst_pick | ({26{dst_first[slot]}} & payload[slot][TAG_LSB +: 26]);
    end
  end

  // LOOKUP RESULT, CYCLES 4 AND 5
  logic        src_hit_q4;
  logic [25:0] src_tag_ap_q4;
  logic        dst_hit_q4;
  logic [25:0] dst_tag_ap_q4;
  logic        src_hit_q5;
  logic [25:0] src_tag_ap_q5;
  logic        dst_hit_q5;
  logic [25:0] dst_tag_ap_q5;

  always_ff @(posedge clk) begin
    if (reset) begin
      src_match_q3 <= '0;
      dst_match_q3 <= '0;
      src_hit_q4 <= 1'b0;
      src_tag_ap_q4 <= '0;
      dst_hit_q4 <= 1'b0;
      dst_tag_ap_q4 <= '0;
      src_hit_q5 <= 1'b0;
      src_tag_ap_q5 <= '0;
      dst_hit_q5 <= 1'b0;
      dst_tag_ap_q5 <= '0;
    end else begin
      src_match_q3 <= src_match;
      dst_match_q3 <= dst_match;
      src_hit_q4 <= |src_match_q3;
      src_tag_ap_q4 <= src_pick;
      dst_hit_q4 <= |dst_match_q3;
      dst_tag_ap_q4 <= dst_pick;
      src_hit_q5 <= src_hit_q4;
      src_tag_ap_q5 <= src_tag_ap_q4;
      dst_hit_q5 <= dst_hit_q4;
      dst_tag_ap_q5 <= dst_tag_ap_q4;
    end
  end

  assign lk_src_hit = src_hit_q5;
  assign lk_src_ap = src_tag_ap_q5[25:16];
  assign lk_src_tag = src_tag_ap_q5[15:0];
  assign lk_dst_hit = dst_hit_q5;
  assign lk_dst_ap = dst_tag_ap_q5[25:16];
  assign lk_dst_tag = dst_tag_ap_q5[15:0];

  // SEQUENCER SEARCH
  // Compare and pick take a cycle each. The sequencer reads the result only after
  // a probe round trip, long after its key was loaded.
  logic [STASH_SLOTS-1:0] search_match;
  logic [STASH_SLOTS-1:0] search_match_q;
  logic [STASH_SLOTS-1:0] search_first;
  logic [SLOT_BITS-1:0]   search_encoded;
  logic [25:0]            search_pick;

  always_comb begin
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      search_match[slot] = slot_valid[slot] && payload[slot][KEY_BITS-1:0] == search_key;
    end
  end

  assign search_first = search_match_q & ~(search_match_q - STASH_SLOTS'(1));

  always_comb begin
    search_encoded = '0;
    search_pick = '0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      search_encoded = search_encoded | ({SLOT_BITS{search_first[slot]}} & SLOT_BITS'(slot));
      search_pick = search_pick | ({26{search_first[slot]}} & payload[slot][TAG_LSB +: 26]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      search_match_q <= '0;
      search_found <= 1'b0;
      search_slot <= '0;
      search_tag_ap <= '0;
    end else begin
      search_match_q <= search_match;
      search_found <= |search_match_q;
      search_slot <= search_encoded;
      search_tag_ap <= search_pick;
    end
  end

  // SLOT CHOICE
  // Free slot and walk room are registered. The sequencer reads them only after a
  // probe round trip, well after its last stash command.
  logic [STASH_SLOTS-1:0] oldest_match;
  logic                   free_any;
  logic [SLOT_BITS-1:0]   free_lowest;

  always_comb begin
    free_any = 1'b0;
    free_lowest = '0;
    oldest_found = 1'b0;
    oldest_slot = '0;
    for (int slot = STASH_SLOTS - 1; slot >= 0; slot--) begin
      oldest_match[slot] = slot_resident[slot] && rank[slot] == '0;
      if (!slot_valid[slot]) begin
        free_any = 1'b1;
        free_lowest = SLOT_BITS'(slot);
      end
      if (oldest_match[slot]) begin
        oldest_found = 1'b1;
        oldest_slot = SLOT_BITS'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_found <= 1'b0;
      free_slot <= '0;
      walk_room <= 1'b0;
    end else begin
      free_found <= free_any;
      free_slot <= free_lowest;
      walk_room <= free_count >= (SLOT_BITS + 1)'(2) && resident_count < (SLOT_BITS + 1)'(STASH_RESIDENTS_MAX);
    end
  end

endmodule
