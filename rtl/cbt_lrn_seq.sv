// Learner sequencer: learns, relocation walks, deletes, age-out reports and CPU table commands.
module cbt_lrn_seq
  import cbt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n_sync,
  input  logic                           scan_en,

  // EVENT FIFO HEAD
  input  logic                           ev_valid,
  output logic                           ev_ready,
  input  logic [KEY_BITS-1:0]            ev_key,
  input  logic [47:0]                    ev_mac,
  input  logic [15:0]                    ev_tag,
  input  logic [9:0]                     ev_ap,
  input  logic                           ev_fifo_empty,

  // NOTIFICATION FIFO
  output logic                           nt_push,
  output logic [63:0]                    nt_word,
  input  logic [6:0]                     nt_room,
  input  logic                           nt_freed,       // a word left the FIFO last cycle

  // VLAN MAP WRITE
  output logic                           map_write,
  output logic [11:0]                    map_vlan,
  output logic [15:0]                    map_tag,
  input  logic                           map_busy,

  // CPU COMMANDS
  input  logic                           cpu_valid,
  input  logic [2:0]                     cpu_op,
  input  logic [1:0]                     cpu_way,
  input  logic [10:0]                    cpu_index,
  input  logic [DATA_BITS-1:0]           cpu_data,
  input  logic [CHECK_BITS-1:0]          cpu_check,
  input  logic [1:0]                     cpu_copy,
  output logic                           cpu_done,
  output logic [1:0]                     cpu_status,
  output logic [DATA_BITS-1:0]           cpu_rdata,
  output logic [CHECK_BITS-1:0]          cpu_rcheck,
  output logic                           cpu_rvalid,
  output logic                           cpu_rhit,

  // UPDATE BUS
  output logic                           up_valid,
  output logic [2:0]                     up_op,
  output logic [1:0]                     up_way,
  output logic [INDEX_BITS-1:0]          up_index,
  output logic [KEY_BITS-1:0]            up_key,
  output logic [DATA_BITS-1:0]           up_data,
  output logic [CHECK_BITS-1:0]          up_check,
  output logic [1:0]                     up_copy,

  // READ-BACK BUS
  input  logic [WAYS-1:0]                rb_valid,
  input  logic [WAYS-1:0]                rb_done,
  input  logic [WAYS-1:0]                rb_match,
  input  logic [WAYS-1:0]                rb_hit,
  input  logic [WAYS-1:0]                rb_sbe,
  input  logic [WAYS-1:0]                rb_dbe,
  input  logic [WAYS*INDEX_BITS-1:0]     rb_index,
  input  logic [WAYS*DATA_BITS-1:0]      rb_data,
  input  logic [WAYS*CHECK_BITS-1:0]     rb_check,

  // AGE-OUT AND ERROR REPORTS
  input  logic [WAYS-1:0]                ao_valid,
  input  logic [WAYS-1:0]                ao_kind,
  input  logic [WAYS*INDEX_BITS-1:0]     ao_index,
  input  logic [WAYS*KEY_BITS-1:0]       ao_key,

  input  logic                           age_tick,

  // LOOKUP
  input  logic                           lk_valid,
  input  logic [KEY_BITS-1:0]            lk_src_key,
  input  logic [KEY_BITS-1:0]            lk_dst_key,
  output logic                           lk_src_hit,
  output logic [15:0]                    lk_src_tag,
  output logic [9:0]                     lk_src_ap,
  output logic                           lk_dst_hit,
  output logic [15:0]                    lk_dst_tag,
  output logic [9:0]                     lk_dst_ap,

  // COUNTER PULSES
  output logic                           ev_learned,
  output logic                           ev_moved,
  output logic                           ev_aged,
  output logic                           ev_insert_failed,
  output logic                           ev_uncorrectable
);

  localparam int SLOT_BITS = $clog2(STASH_SLOTS);
  localparam int CHOICE_RETRY = 0;
  localparam int CHOICE_EVENT = 1;
  localparam int CHOICE_CPU = 2;
  localparam int CHOICE_EXPIRED = 3;
  localparam int CHOICE_REPORT = 4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_START,
    S_ISSUE,
    S_PROBE_WAIT,
    S_PROBE_EVAL,
    S_DBE,
    S_DECIDE,
    S_RESP_WAIT,
    S_RESP_EVAL,
    S_STASH_AGE,
    S_STASH_READ,
    S_MAP,
    S_MAP_WAIT
  } state_t;

  typedef enum logic [3:0] {
    OP_LEARN,
    OP_RETRY,
    OP_AGE_OUT,
    OP_UNCORRECTABLE,
    OP_STASH_AGE,
    OP_READ,
    OP_WRITE,
    OP_RAW_WRITE,
    OP_INSERT,
    OP_DELETE,
    OP_MAP_WRITE,
    OP_STASH_READ
  } operation_t;

  logic reset;

  assign reset = !rst_n_sync;

  // SEQUENCER STATE
  state_t                 state;
  operation_t             operation;
  logic                   from_cpu;
  entry_t                 current;             // entry being placed, or key of the operation
  logic                   current_new;         // current is the learned key itself
  logic                   current_in_stash;
  logic [SLOT_BITS-1:0]   current_slot;
  logic [STASH_SLOTS-1:0] view_select;         // current_slot, one-hot
  logic [SLOT_BITS-1:0]   victim_slot;
  logic [3:0]             moves;
  logic [1:0]             walk_way;            // first victim way of the next walk
  logic [1:0]             target_way;
  logic [INDEX_BITS-1:0]  target_index;
  up_op_t                 command;
  logic                   placing;             // the pending write ends the walk
  logic                   roaming;
  logic [6:0]             credit;              // notifications this operation may still push
  logic                   late_hit;            // current was hit in its old place after its probe
  logic                   rewrite;             // the pending write repeats the last one with age 3
  logic                   overwrite_hit;       // late hit of the victim, kept over a repeated write
  logic                   dbe_seen;
  logic                   stash_changed;       // a stash match differs in tag or access point
  logic [1:0]             report_next;
  logic [2:0]             startup;
  logic [1:0]             map_wait;
  logic [4:0]             choice;              // work picked in idle, loaded one cycle later
  logic [SLOT_BITS:0]     retries_left;        // retries owed since a resident's candidate was freed
  logic                   removed;             // a way entry was removed last cycle
  logic [1:0]             removed_way;
  logic [INDEX_BITS-1:0]  removed_index;

  // Probe results
  logic [WAYS-1:0]        probe_got;
  logic [WAYS-1:0]        probe_valid;
  logic [WAYS-1:0]        probe_match;
  logic [WAYS-1:0]        probe_dbe;
  logic [WAYS-1:0]        probe_changed;
  logic [INDEX_BITS-1:0]  probe_index [WAYS];
  logic                   free_any;
  logic [1:0]             free_way;
  logic                   match_any;
  logic [1:0]             match_way;
  logic [WAYS-1:0]        dbe_left;
  logic                   victim_hit;
  logic [DATA_BITS-1:0]   victim_data;

  // Single response
  logic                   resp_done;
  logic                   resp_dbe;
  logic                   resp_hit;
  logic [INDEX_BITS-1:0]  resp_index;
  logic [CHECK_BITS-1:0]  resp_check;

  // Captured CPU command
  logic                   cpu_pending;
  logic [2:0]             cpu_op_q;
  logic [1:0]             cpu_way_q;
  logic [10:0]            cpu_index_q;
  logic [DATA_BITS-1:0]   cpu_data_q;
  logic [CHECK_BITS-1:0]  cpu_check_q;
  logic [1:0]             cpu_copy_q;

  // Stash commands
  logic                   stash_fill;
  logic                   stash_update;
  logic                   stash_release;
  logic                   stash_settle;
  logic                   stash_unsettle;
  logic                   stash_keep;
  logic [SLOT_BITS-1:0]   stash_slot;
  logic [DATA_BITS-1:0]   stash_data;
  logic                   stash_hit;
  logic                   stash_busy;

  // Notification pacing
  logic                   freed_older;         // nt_freed of the last cycle
  logic [1:0]             ev_pop_history;

  // STASH
  logic                             search_found;
  logic [SLOT_BITS-1:0]             search_slot;
  logic [25:0]                      search_tag_ap;
  logic [STASH_SLOTS-1:0]           slot_valid;
  logic [STASH_SLOTS-1:0]           slot_resident;
  logic [STASH_SLOTS-1:0]           slot_hit;
  logic [STASH_SLOTS-1:0]           slot_expired;
  logic [STASH_SLOTS*DATA_BITS-1:0] slot_data;
  logic                             free_found;
  logic [SLOT_BITS-1:0]             free_slot;
  logic                             walk_room;
  logic                             oldest_found;
  logic [SLOT_BITS-1:0]             oldest_slot;

  cbt_lrn_stash u_stash (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .lk_valid     (lk_valid),
    .lk_src_key   (lk_src_key),
    .lk_dst_key   (lk_dst_key),
    .lk_src_hit   (lk_src_hit),
    .lk_src_tag   (lk_src_tag),
    .lk_src_ap    (lk_src_ap),
    .lk_dst_hit   (lk_dst_hit),
    .lk_dst_tag   (lk_dst_tag),
    .lk_dst_ap    (lk_dst_ap),
    .age_tick     (age_tick),
    .cmd_fill     (stash_fill),
    .cmd_update   (stash_update),
    .cmd_release  (stash_release),
    .cmd_settle   (stash_settle),
    .cmd_unsettle (stash_unsettle),
    .cmd_keep     (stash_keep),
    .cmd_slot     (stash_slot),
    .cmd_data     (stash_data),
    .cmd_hit      (stash_hit),
    .search_key   (current.key),
    .search_found (search_found),
    .search_slot  (search_slot),
    .search_tag_ap(search_tag_ap),
    .slot_valid   (slot_valid),
    .slot_resident(slot_resident),
    .slot_hit     (slot_hit),
    .slot_expired (slot_expired),
    .slot_data    (slot_data),
    .free_found   (free_found),
    .free_slot    (free_slot),
    .walk_room    (walk_room),
    .oldest_found (oldest_found),
    .oldest_slot  (oldest_slot)
  );

  // A fill takes the victim and an update the learned entry. Neither register
  // changes while the command is applied.
  assign stash_data = stash_fill ? victim_data : current;

  assign stash_busy = stash_fill | stash_update | stash_release | stash_settle | stash_unsettle | stash_keep;

  // WORK SELECTION
  logic                 settled;
  logic [6:0]           room_next;
  logic [6:0]           room_left;
  logic                 room_two_q;
  logic                 room_two;
  logic                 report_any;
  logic [1:0]           report_way;
  logic                 expired_any;
  logic [SLOT_BITS-1:0] expired_slot;
  logic                 take_report;
  logic                 take_expired;
  logic                 take_cpu;
  logic                 take_event;
  logic                 take_retry;

  assign settled = startup == '0 && !stash_busy;

  // nt_room counts each push from the edge that takes it, so only the push of the
  // current cycle is taken off it. The room is registered for timing, and a push in
  // the current cycle holds off every start for one more cycle. A word taken at the
  // port reaches nt_room only on the edge after its nt_freed cycle, so room_left
  // misses the words freed in the start cycle and the cycle before it; the credit
  // adds them when it is loaded.
  assign room_next = (nt_room > 7'(nt_push)) ? nt_room - 7'(nt_push) : 7'd0;
  assign room_two = room_two_q && !nt_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      room_left <= '0;
      room_two_q <= 1'b0;
    end else begin
      room_left <= room_next;
      room_two_q <= room_next >= 7'd2;
    end
  end

  always_comb begin
    report_any = 1'b0;
    report_way = report_next;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (ao_valid[report_next + 2'(step)]) begin
        report_any = 1'b1;
        report_way = report_next + 2'(step);
      end
    end
  end

  always_comb begin
    expired_any = 1'b0;
    expired_slot = '0;
    for (int slot = STASH_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_expired[slot]) begin
        expired_any = 1'b1;
        expired_slot = SLOT_BITS'(slot);
      end
    end
  end

  assign take_report = settled && room_two && report_any;
  assign take_expired = settled && room_two && !report_any && expired_any;
  assign take_cpu = settled && !take_report && !take_expired && cpu_pending;
  assign take_event = settled && room_two && !report_any && !expired_any && !cpu_pending && ev_valid && ev_pop_history == '0;
  assign take_retry = settled && room_two && !report_any && !expired_any && !cpu_pending && !ev_valid && ev_fifo_empty && ev_pop_history == '0 && oldest_found && retries_left != '0;

  // RETRY TRIGGER
  // Residents are walked again only after one of their candidates was freed, once
  // for each resident, and again after a retry that placed its resident. Walking a
  // full set on every idle cycle keeps its entries moving, so they miss their sweep
  // steps, their age-out reports go stale and a resident is never aged.
  logic [INDEX_BITS-1:0]  candidate [STASH_SLOTS][WAYS];
  logic [STASH_SLOTS-1:0] candidate_freed;
  logic [SLOT_BITS:0]     resident_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slot = 0; slot < STASH_SLOTS; slot++) begin
        for (int way = 0; way < WAYS; way++) begin
          candidate[slot][way] <= '0;
        end
      end
    end else if (stash_settle) begin
      for (int way = 0; way < WAYS; way++) begin
        candidate[stash_slot][way] <= probe_index[way];
      end
    end
  end

  always_comb begin
    resident_total = '0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      candidate_freed[slot] = slot_resident[slot] && candidate[slot][removed_way] == removed_index;
      resident_total = resident_total + (SLOT_BITS + 1)'(slot_resident[slot]);
    end
  end

  // STASH SLOT VIEW
  // One slot multiplexer serves the retry, the stash age-out and the CPU read. It is
  // selected by a one-hot copy of current_slot, loaded wherever current_slot is,
  // because a binary select must fan out to every bit of all eight slots.
  entry_t               view_entry;

  function automatic logic [STASH_SLOTS-1:0] slot_onehot(input logic [SLOT_BITS-1:0] slot);
    return STASH_SLOTS'(1) << slot;
  endfunction

  always_comb begin
    view_entry = '0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      view_entry = view_entry | ({DATA_BITS{view_select[slot]}} & slot_data[slot*DATA_BITS +: DATA_BITS]);
    end
  end

  // PROBE DECISIONS
  logic            use_search;
  logic [WAYS-1:0] probe_free;
  logic [WAYS-1:0] probe_found;
  logic [1:0]      dbe_way;
  logic            notify_error;
  logic [6:0]      credit_left;

  // The stash is searched for the key of a learn or delete while its probe is in
  // flight. Later probes of the walk carry entries that are in the stash already.
  assign use_search = !current_in_stash && (operation == OP_LEARN || operation == OP_INSERT || operation == OP_DELETE);
  assign probe_free = ~probe_valid;
  assign probe_found = probe_match & probe_valid;

  always_comb begin
    dbe_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (dbe_left[way]) begin
        dbe_way = 2'(way);
      end
    end
  end

  // A learn keeps one notification in hand for its own result. Error reports
  // beyond the credit are counted but not queued. The credit starts from the room
  // at the start of the operation, loses a place for each push and gains one for
  // each word that leaves the FIFO at the port meanwhile. The FIFO reports a word
  // taken one cycle late, so nt_ready stays off this path.
  assign credit_left = credit - {6'd0, nt_push};
  assign notify_error = !from_cpu && credit_left > {6'd0, current_new};

  // NOTIFICATION WORD
  function automatic logic [63:0] note(input logic [3:0] kind, input logic in_stash, input logic [1:0] way, input logic [10:0] index, input logic [KEY_BITS-1:0] key);
    return {kind, in_stash, way, index, 2'b00, key};
  endfunction

  // CPU COMMAND CAPTURE
  logic [DATA_BITS+CHECK_BITS+2-1:0] cpu_payload;

  cbt_lrn_seq_bank #(
    .WIDTH(DATA_BITS + CHECK_BITS + 2)
  ) u_cpu_payload (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (reset || cpu_valid),
    .d      ({cpu_data, cpu_check, cpu_copy}),
    .q      (cpu_payload)
  );

  assign cpu_data_q = cpu_payload[CHECK_BITS+2 +: DATA_BITS];
  assign cpu_check_q = cpu_payload[2 +: CHECK_BITS];
  assign cpu_copy_q = cpu_payload[1:0];

  // VICTIM AND READ DATA CAPTURE
  logic capture_data;

  assign capture_data = rb_valid[target_way] && (state == S_PROBE_WAIT || (state == S_RESP_WAIT && operation == OP_READ));

  cbt_lrn_seq_bank #(
    .WIDTH(DATA_BITS)
  ) u_victim (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (reset || capture_data),
    .d      (rb_data[target_way*DATA_BITS +: DATA_BITS]),
    .q      (victim_data)
  );

  // UPDATE BUS PAYLOAD
  // A victim that was hit while it moved is written with age 3. Its stash hit bit
  // holds the hit returned by its probe and every lookup hit on the stash copy since,
  // and late_hit the hits on its old place between its probe and the WRITE that
  // overwrote it, which that WRITE's answer returns. A hit on the stash copy after
  // the victim's own WRITE was issued is found when that WRITE is answered, and the
  // entry is then written again with age 3.
  logic   issue;
  entry_t issue_entry;
  logic   hit_after_issue;

  assign issue = state == S_ISSUE;

  always_comb begin
    issue_entry = current;
    if (current_in_stash && (slot_hit[current_slot] || late_hit)) begin
      issue_entry.age = 2'd3;
    end
  end

  assign hit_after_issue = current_in_stash && !rewrite && slot_hit[current_slot] && up_data[AGE_LSB +: 2] != 2'd3;

  cbt_lrn_seq_bank #(
    .WIDTH(3 + 2 + INDEX_BITS + DATA_BITS + CHECK_BITS + 2)
  ) u_up_payload (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (reset || issue),
    .d      ({command, target_way, target_index, issue_entry, cpu_check_q, cpu_copy_q}),
    .q      ({up_op, up_way, up_index, up_data, up_check, up_copy})
  );

  assign up_key = up_data[KEY_BITS-1:0];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      operation <= OP_LEARN;
      from_cpu <= 1'b0;
      current <= '0;
      current_new <= 1'b0;
      current_in_stash <= 1'b0;
      current_slot <= '0;
      view_select <= slot_onehot('0);
      victim_slot <= '0;
      moves <= '0;
      walk_way <= '0;
      target_way <= '0;
      target_index <= '0;
      command <= UP_PROBE;
      placing <= 1'b0;
      roaming <= 1'b0;
      credit <= '0;
      late_hit <= 1'b0;
      rewrite <= 1'b0;
      overwrite_hit <= 1'b0;
      dbe_seen <= 1'b0;
      stash_changed <= 1'b0;
      report_next <= '0;
      startup <= '1;
      map_wait <= '0;
      choice <= '0;
      retries_left <= '0;
      removed <= 1'b0;
      removed_way <= '0;
      removed_index <= '0;
      probe_got <= '0;
      probe_valid <= '0;
      probe_match <= '0;
      probe_dbe <= '0;
      probe_changed <= '0;
      for (int way = 0; way < WAYS; way++) begin
        probe_index[way] <= '0;
      end
      free_any <= 1'b0;
      free_way <= '0;
      match_any <= 1'b0;
      match_way <= '0;
      dbe_left <= '0;
      victim_hit <= 1'b0;
      resp_done <= 1'b0;
      resp_dbe <= 1'b0;
      resp_hit <= 1'b0;
      resp_index <= '0;
      resp_check <= '0;
      cpu_pending <= 1'b0;
      cpu_op_q <= '0;
      cpu_way_q <= '0;
      cpu_index_q <= '0;
      stash_fill <= 1'b0;
      stash_update <= 1'b0;
      stash_release <= 1'b0;
      stash_settle <= 1'b0;
      stash_unsettle <= 1'b0;
      stash_keep <= 1'b0;
      stash_slot <= '0;
      stash_hit <= 1'b0;
      freed_older <= 1'b0;
      ev_pop_history <= '0;
      up_valid <= 1'b0;
      ev_ready <= 1'b0;
      nt_push <= 1'b0;
      nt_word <= '0;
      map_write <= 1'b0;
      map_vlan <= '0;
      map_tag <= '0;
      cpu_done <= 1'b0;
      cpu_status <= CPU_OK;
      cpu_rdata <= '0;
      cpu_rcheck <= '0;
      cpu_rvalid <= 1'b0;
      cpu_rhit <= 1'b0;
      ev_learned <= 1'b0;
      ev_moved <= 1'b0;
      ev_aged <= 1'b0;
      ev_insert_failed <= 1'b0;
      ev_uncorrectable <= 1'b0;
    end else begin
      // Pulses
      up_valid <= issue;
      ev_ready <= 1'b0;
      nt_push <= 1'b0;
      map_write <= 1'b0;
      cpu_done <= 1'b0;
      ev_learned <= 1'b0;
      ev_moved <= 1'b0;
      ev_aged <= 1'b0;
      ev_insert_failed <= 1'b0;
      ev_uncorrectable <= 1'b0;
      stash_fill <= 1'b0;
      stash_update <= 1'b0;
      stash_release <= 1'b0;
      stash_settle <= 1'b0;
      stash_unsettle <= 1'b0;
      stash_keep <= 1'b0;
      freed_older <= nt_freed;
      ev_pop_history <= {ev_pop_history[0], ev_ready};
      removed <= 1'b0;

      if (removed && candidate_freed != '0) begin
        retries_left <= resident_total;
      end

      if (startup != '0) begin
        startup <= startup - 3'd1;
      end

      credit <= credit - 7'(nt_push) + 7'(nt_freed);

      case (state)
        // CHOOSE WORK
        S_IDLE: begin
          moves <= '0;
          placing <= 1'b0;
          roaming <= 1'b0;
          dbe_seen <= 1'b0;
          current_in_stash <= 1'b0;
          current_new <= 1'b0;
          late_hit <= 1'b0;
          rewrite <= 1'b0;
          credit <= room_left + 7'(nt_freed) + 7'(freed_older);
          choice <= {take_report, take_expired, take_cpu, take_event, take_retry};
          target_way <= report_way;
          if (take_retry) begin
            current_slot <= oldest_slot;
            view_select <= slot_onehot(oldest_slot);
          end else if (take_expired) begin
            current_slot <= expired_slot;
            view_select <= slot_onehot(expired_slot);
          end else begin
            current_slot <= cpu_index_q[SLOT_BITS-1:0];
            view_select <= slot_onehot(cpu_index_q[SLOT_BITS-1:0]);
          end
          if (take_report || take_expired || take_cpu || take_event || take_retry) begin
            state <= S_START;
          end
        end

        // LOAD THE CHOSEN WORK
        S_START: begin
          if (choice[CHOICE_REPORT]) begin
            if (ao_kind[target_way]) begin
              operation <= OP_UNCORRECTABLE;
              command <= UP_INVALIDATE;
            end else begin
              operation <= OP_AGE_OUT;
              command <= UP_AGE_DELETE;
            end
            from_cpu <= 1'b0;
            target_index <= ao_index[target_way*INDEX_BITS +: INDEX_BITS];
            current <= '0;
            current.key <= ao_key[target_way*KEY_BITS +: KEY_BITS];
            report_next <= target_way + 2'd1;
            state <= S_ISSUE;
          end else if (choice[CHOICE_EXPIRED]) begin
            operation <= OP_STASH_AGE;
            from_cpu <= 1'b0;
            state <= S_STASH_AGE;
          end else if (choice[CHOICE_CPU]) begin
            cpu_pending <= 1'b0;
            from_cpu <= 1'b1;
            current <= cpu_data_q;
            target_way <= cpu_way_q;
            target_index <= cpu_index_q[INDEX_BITS-1:0];
            case (cpu_op_q)
              CPU_READ, CPU_WRITE, CPU_RAW_WRITE: begin
                if (cpu_op_q == CPU_READ) begin
                  operation <= OP_READ;
                  command <= UP_READ;
                end else if (cpu_op_q == CPU_WRITE) begin
                  operation <= OP_WRITE;
                  command <= UP_WRITE;
                end else begin
                  operation <= OP_RAW_WRITE;
                  command <= UP_RAW_WRITE;
                end
                if (32'(cpu_index_q) >= WAY_ENTRIES) begin
                  cpu_done <= 1'b1;
                  cpu_status <= CPU_FAILED;
                  state <= S_IDLE;
                end else begin
                  state <= S_ISSUE;
                end
              end
              CPU_INSERT, CPU_DELETE: begin
                if (cpu_op_q == CPU_INSERT) begin
                  operation <= OP_INSERT;
                end else begin
                  operation <= OP_DELETE;
                end
                current_new <= cpu_op_q == CPU_INSERT;
                if (cpu_op_q == CPU_INSERT) begin
                  current.age <= 2'd3;
                end
                command <= UP_PROBE;
                target_way <= walk_way;
                state <= S_ISSUE;
              end
              CPU_MAP_WRITE: begin
                operation <= OP_MAP_WRITE;
                state <= S_MAP;
              end
              default: begin
                operation <= OP_STASH_READ;
                state <= S_STASH_READ;
              end
            endcase
          end else if (choice[CHOICE_EVENT]) begin
            operation <= OP_LEARN;
            from_cpu <= 1'b0;
            current <= {2'd3, ev_ap, ev_tag, ev_mac, ev_key};
            current_new <= 1'b1;
            ev_ready <= 1'b1;
            command <= UP_PROBE;
            target_way <= walk_way;
            state <= S_ISSUE;
          end else if (choice[CHOICE_RETRY]) begin
            operation <= OP_RETRY;
            from_cpu <= 1'b0;
            current <= view_entry;
            current_in_stash <= 1'b1;
            retries_left <= retries_left - (SLOT_BITS + 1)'(1);
            stash_unsettle <= 1'b1;
            stash_slot <= current_slot;
            command <= UP_PROBE;
            target_way <= walk_way;
            state <= S_ISSUE;
          end else begin
            state <= S_IDLE;
          end
        end

        // UPDATE BUS
        S_ISSUE: begin
          probe_got <= '0;
          if (command == UP_PROBE) begin
            state <= S_PROBE_WAIT;
          end else begin
            state <= S_RESP_WAIT;
          end
        end

        S_PROBE_WAIT: begin
          for (int way = 0; way < WAYS; way++) begin
            if (rb_valid[way] && !probe_got[way]) begin
              probe_got[way] <= 1'b1;
              probe_valid[way] <= rb_done[way];
              probe_match[way] <= rb_match[way];
              probe_dbe[way] <= rb_dbe[way];
              probe_changed[way] <= rb_data[way*DATA_BITS+TAG_LSB +: 26] != {current.ap, current.tag};
              probe_index[way] <= rb_index[way*INDEX_BITS +: INDEX_BITS];
            end
          end
          if (rb_valid[target_way]) begin
            victim_hit <= rb_hit[target_way];
          end
          if ((probe_got | rb_valid) == '1) begin
            state <= S_PROBE_EVAL;
          end
        end

        S_PROBE_EVAL: begin
          free_any <= |probe_free;
          match_any <= |probe_found;
          free_way <= '0;
          match_way <= '0;
          for (int way = WAYS - 1; way >= 0; way--) begin
            if (probe_free[way]) begin
              free_way <= 2'(way);
            end
            if (probe_found[way]) begin
              match_way <= 2'(way);
            end
          end
          stash_changed <= search_tag_ap != {current.ap, current.tag};
          dbe_left <= probe_dbe;
          dbe_seen <= dbe_seen || probe_dbe != '0;
          if (probe_dbe != '0) begin
            state <= S_DBE;
          end else begin
            state <= S_DECIDE;
          end
        end

        // Every double error of a probe is counted, and queued while credit lasts.
        S_DBE: begin
          if (dbe_left != '0) begin
            dbe_left[dbe_way] <= 1'b0;
            removed <= 1'b1;
            removed_way <= dbe_way;
            removed_index <= probe_index[dbe_way];
            ev_uncorrectable <= !from_cpu;
            if (notify_error) begin
              nt_push <= 1'b1;
              nt_word <= note(NT_UNCORRECTABLE, 1'b0, dbe_way, 11'(probe_index[dbe_way]), '0);
            end
          end else begin
            state <= S_DECIDE;
          end
        end

        // WALK STEP OR DELETE
        S_DECIDE: begin
          if (use_search && search_found && operation == OP_DELETE) begin
            stash_release <= 1'b1;
            stash_slot <= search_slot;
            cpu_done <= 1'b1;
            cpu_status <= CPU_OK;
            state <= S_IDLE;
          end else if (use_search && search_found) begin
            stash_update <= 1'b1;
            stash_slot <= search_slot;
            if (stash_changed) begin
              ev_moved <= !from_cpu;
              nt_push <= !from_cpu;
              nt_word <= note(NT_MOVED, 1'b1, 2'd0, 11'(search_slot), current.key);
            end
            if (from_cpu) begin
              cpu_done <= 1'b1;
              cpu_status <= CPU_OK;
            end
            state <= S_IDLE;
          end else if (operation == OP_DELETE) begin
            if (match_any) begin
              command <= UP_DELETE;
              target_way <= match_way;
              target_index <= probe_index[match_way];
              state <= S_ISSUE;
            end else begin
              cpu_done <= 1'b1;
              cpu_status <= dbe_seen ? CPU_UNCORRECTABLE : CPU_NOT_FOUND;
              state <= S_IDLE;
            end
          end else if (match_any || free_any) begin
            command <= UP_WRITE;
            target_way <= match_any ? match_way : free_way;
            target_index <= probe_index[match_any ? match_way : free_way];
            placing <= 1'b1;
            roaming <= match_any;
            state <= S_ISSUE;
          end else if (current_in_stash && (moves == 4'(WALK_MOVES_MAX) || !free_found)) begin
            stash_settle <= 1'b1;
            stash_slot <= current_slot;
            stash_hit <= late_hit;
            if (from_cpu) begin
              cpu_done <= 1'b1;
              cpu_status <= CPU_OK;
            end
            state <= S_IDLE;
          end else if (!current_in_stash && !walk_room) begin
            ev_insert_failed <= !from_cpu;
            nt_push <= !from_cpu;
            nt_word <= note(NT_INSERT_FAILED, 1'b0, 2'd0, 11'd0, current.key);
            if (from_cpu) begin
              cpu_done <= 1'b1;
              cpu_status <= CPU_FAILED;
            end
            state <= S_IDLE;
          end else begin
            // The victim enters the stash on the edge that launches the write, at least
            // three edges before its old place is overwritten.
            stash_fill <= 1'b1;
            stash_slot <= free_slot;
            stash_hit <= victim_hit;
            victim_slot <= free_slot;
            command <= UP_WRITE;
            target_index <= probe_index[target_way];
            placing <= 1'b0;
            if (moves == '0) begin
              walk_way <= walk_way + 2'd1;
            end
            state <= S_ISSUE;
          end
        end

        // SINGLE RESPONSE
        S_RESP_WAIT: begin
          if (rb_valid[target_way]) begin
            resp_done <= rb_done[target_way];
            resp_dbe <= rb_dbe[target_way];
            resp_hit <= rb_hit[target_way];
            resp_index <= rb_index[target_way*INDEX_BITS +: INDEX_BITS];
            resp_check <= rb_check[target_way*CHECK_BITS +: CHECK_BITS];
            state <= S_RESP_EVAL;
          end
        end

        S_RESP_EVAL: begin
          state <= S_IDLE;
          case (operation)
            OP_LEARN, OP_INSERT, OP_RETRY: begin
              if (hit_after_issue) begin
                // A lookup hit the stash copy after the WRITE was issued and before
                // lookups could see its new place. The same WRITE goes again with
                // age 3, and the stash copy stays until it is answered.
                rewrite <= 1'b1;
                overwrite_hit <= resp_hit;
                state <= S_ISSUE;
              end else begin
                rewrite <= 1'b0;
                // The previous entry leaves the stash only now that its new place is written.
                if (current_in_stash) begin
                  stash_release <= 1'b1;
                  stash_slot <= current_slot;
                end
                if (current_new && !(placing && roaming)) begin
                  ev_learned <= !from_cpu;
                  nt_push <= !from_cpu;
                  nt_word <= note(NT_LEARNED, 1'b0, target_way, 11'(target_index), current.key);
                end
                if (current_new && placing && roaming && probe_changed[target_way]) begin
                  ev_moved <= !from_cpu;
                  nt_push <= !from_cpu;
                  nt_word <= note(NT_MOVED, 1'b0, target_way, 11'(target_index), current.key);
                end
                if (placing && from_cpu) begin
                  cpu_done <= 1'b1;
                  cpu_status <= CPU_OK;
                end
                if (placing && operation == OP_RETRY) begin
                  retries_left <= resident_total;
                end
                if (!placing) begin
                  current <= victim_data;
                  current_slot <= victim_slot;
                  view_select <= slot_onehot(victim_slot);
                  current_in_stash <= 1'b1;
                  current_new <= 1'b0;
                  late_hit <= rewrite ? overwrite_hit : resp_hit;
                  moves <= moves + 4'd1;
                  command <= UP_PROBE;
                  target_way <= target_way + 2'd1;
                  state <= S_ISSUE;
                end
              end
            end
            OP_AGE_OUT: begin
              removed <= resp_done || resp_dbe;
              removed_way <= target_way;
              removed_index <= target_index;
              if (resp_dbe) begin
                ev_uncorrectable <= !from_cpu;
                nt_push <= 1'b1;
                nt_word <= note(NT_UNCORRECTABLE, 1'b0, target_way, 11'(resp_index), '0);
              end else if (resp_done) begin
                ev_aged <= 1'b1;
                nt_push <= 1'b1;
                nt_word <= note(NT_AGED_OUT, 1'b0, target_way, 11'(resp_index), current.key);
              end
            end
            OP_UNCORRECTABLE: begin
              removed <= 1'b1;
              removed_way <= target_way;
              removed_index <= target_index;
              ev_uncorrectable <= !from_cpu;
              nt_push <= 1'b1;
              nt_word <= note(NT_UNCORRECTABLE, 1'b0, target_way, 11'(target_index), '0);
            end
            OP_READ: begin
              cpu_done <= 1'b1;
              cpu_status <= resp_dbe ? CPU_UNCORRECTABLE : CPU_OK;
              cpu_rdata <= victim_data;
              cpu_rcheck <= resp_check;
              cpu_rvalid <= resp_done;
              cpu_rhit <= resp_hit;
              removed <= resp_dbe;
              removed_way <= target_way;
              removed_index <= target_index;
              ev_uncorrectable <= resp_dbe && !from_cpu;
            end
            OP_DELETE: begin
              cpu_done <= 1'b1;
              cpu_status <= resp_done ? CPU_OK : (resp_dbe ? CPU_UNCORRECTABLE : CPU_NOT_FOUND);
              removed <= resp_done || resp_dbe;
              removed_way <= target_way;
              removed_index <= target_index;
              ev_uncorrectable <= resp_dbe && !from_cpu;
            end
            default: begin
              cpu_done <= 1'b1;
              cpu_status <= CPU_OK;
            end
          endcase
        end

        // STASH AGE-OUT
        // A lookup hit after the tick keeps the resident.
        S_STASH_AGE: begin
          if (slot_valid[current_slot] && slot_resident[current_slot] && slot_expired[current_slot] && !slot_hit[current_slot] && view_entry.age == 2'd0) begin
            stash_release <= 1'b1;
            ev_aged <= 1'b1;
            nt_push <= 1'b1;
            nt_word <= note(NT_AGED_OUT, 1'b1, 2'd0, 11'(current_slot), view_entry.key);
          end else begin
            stash_keep <= 1'b1;
          end
          stash_slot <= current_slot;
          state <= S_IDLE;
        end

        // CPU STASH READ
        S_STASH_READ: begin
          cpu_done <= 1'b1;
          cpu_status <= CPU_OK;
          cpu_rdata <= view_entry;
          cpu_rcheck <= '0;
          cpu_rvalid <= slot_valid[current_slot];
          cpu_rhit <= slot_hit[current_slot];
          state <= S_IDLE;
        end

        // VLAN MAP WRITE
        // The busy flag of the map is sampled only after three cycles, long enough
        // for the write just requested to have raised it.
        S_MAP: begin
          if (!map_busy) begin
            map_write <= 1'b1;
            map_vlan <= cpu_data_q[27:16];
            map_tag <= cpu_data_q[15:0];
            map_wait <= 2'd3;
            state <= S_MAP_WAIT;
          end
        end

        S_MAP_WAIT: begin
          if (map_wait != '0) begin
            map_wait <= map_wait - 2'd1;
          end else if (!map_busy) begin
            cpu_done <= 1'b1;
            cpu_status <= CPU_OK;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // A command is captured after the work selection so that it is never lost.
      if (cpu_valid) begin
        cpu_pending <= 1'b1;
        cpu_op_q <= cpu_op;
        cpu_way_q <= cpu_way;
        cpu_index_q <= cpu_index;
      end
    end
  end

endmodule
