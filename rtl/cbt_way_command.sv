// Update commands and the aging sweep of a way, sharing one macro port and read pipeline.
module cbt_way_command
  import cbt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [WAYS-1:0]                      way_select,

  // UPDATE BUS AND TICK
  input  logic                                 up_valid,
  input  logic [2:0]                           up_op,
  input  logic [1:0]                           up_way,
  input  logic [INDEX_BITS-1:0]                up_index,
  input  logic [KEY_BITS-1:0]                  up_key,
  input  logic [DATA_BITS-1:0]                 up_data,
  input  logic [CHECK_BITS-1:0]                up_check,
  input  logic [1:0]                           up_copy,
  input  logic                                 age_tick,

  // MACRO PORT
  input  logic [MACROS_PER_COPY-1:0]           src_use,
  input  logic [MACROS_PER_COPY-1:0]           dst_use,
  output logic [MACROS_PER_COPY-1:0]           ce_a,
  output logic [MACROS_PER_COPY-1:0]           we_a,
  output logic [7:0]                           addr_a,
  output logic [WORD_BITS-1:0]                 wdata_a,
  output logic [MACROS_PER_COPY-1:0]           ce_b,
  output logic [MACROS_PER_COPY-1:0]           we_b,
  output logic [7:0]                           addr_b,
  output logic [WORD_BITS-1:0]                 wdata_b,
  input  logic [MACROS_PER_COPY*WORD_BITS-1:0] rdata_a,
  input  logic [MACROS_PER_COPY*WORD_BITS-1:0] rdata_b,

  // FLAGS
  output logic [2**(INDEX_BITS-4)-1:0]         flag_row,        // one-hot
  input  logic [15:0]                          flag_valid,
  input  logic [15:0]                          flag_hit,
  input  logic                                 src_hit_set,
  input  logic [INDEX_BITS-1:0]                src_hit_index,
  input  logic                                 dst_hit_set,
  input  logic [INDEX_BITS-1:0]                dst_hit_index,
  output logic                                 event_enable,
  output logic [INDEX_BITS-1:0]                event_index,
  output logic                                 event_set_valid,
  output logic                                 event_clear_valid,
  output logic                                 event_clear_hit,

  // READ-BACK
  output logic                                 rb_valid,
  output logic                                 rb_done,
  output logic                                 rb_match,
  output logic                                 rb_hit,
  output logic                                 rb_sbe,
  output logic                                 rb_dbe,
  output logic [INDEX_BITS-1:0]                rb_index,
  output logic [DATA_BITS-1:0]                 rb_data,
  output logic [CHECK_BITS-1:0]                rb_check,

  // REPORTS
  output logic                                 ao_valid,
  output logic                                 ao_kind,
  output logic [INDEX_BITS-1:0]                ao_index,
  output logic [KEY_BITS-1:0]                  ao_key
);

  localparam int MACRO_BITS = INDEX_BITS - 8;
  localparam int SLICE_BITS = 16;
  localparam int WORD_SLICES = WORD_BITS / SLICE_BITS;
  localparam int KEY_SLICES = (KEY_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int VALID_COPIES = WORD_SLICES + KEY_SLICES;
  localparam int SWEEP_BITS = INDEX_BITS + 1;
  localparam int AGE_SLOTS = 5;
  localparam int SLOT_BITS = $clog2(AGE_SLOTS);
  localparam int FLAG_ROWS = 2 ** (INDEX_BITS - 4);
  localparam logic [SWEEP_BITS-1:0] SWEEP_END = SWEEP_BITS'(WAY_ENTRIES);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_READ,
    COMMAND_WAIT,
    COMMAND_WRITE,
    COMMAND_FINISH
  } command_state_t;

  // COMMAND HOLD
  command_state_t        command_state;
  logic                  command_busy;
  logic                  command_idle;
  up_op_t                command_op;
  logic [INDEX_BITS-1:0] command_index;
  logic [KEY_BITS-1:0]   command_key;
  logic [WORD_BITS-1:0]  command_word;
  logic [1:0]            command_copy;   // copies to write, or copies still allowed to read
  logic [INDEX_BITS-1:0] key_index;
  logic [INDEX_BITS-1:0] accept_index;
  logic [INDEX_BITS-1:0] conflict_index;
  logic                  accept;

  // AGING SWEEP
  logic                  sweeping;
  logic                  tick_pending;
  logic [SWEEP_BITS-1:0] age_next;       // every index below it has been stepped
  logic [SWEEP_BITS-1:0] age_issue;      // next index to read, before the read granted last cycle
  logic [SWEEP_BITS-1:0] age_issue_plus;
  logic                  age_issue_open;
  logic                  age_issue_plus_open;
  logic [SWEEP_BITS-1:0] age_issue_now;
  logic                  age_issue_now_open;
  logic                  age_credit;
  logic                  age_retry;      // the next read of age_next goes to the other copy
  logic [1:0]            age_retry_copy;
  logic [AGE_SLOTS-1:0]  slot_valid;
  logic [AGE_SLOTS-1:0]  slot_valid_next;
  logic [AGE_SLOTS-1:0]  slot_fill;      // the free slot with the lowest number
  logic [AGE_SLOTS-1:0]  slot_fill_next;
  logic [INDEX_BITS-1:0] slot_index [AGE_SLOTS];
  logic [WORD_BITS-1:0]  slot_word [AGE_SLOTS];
  logic                  age_decide;
  logic                  age_retry_now;
  logic                  age_uncorrectable;
  logic                  age_refresh;
  logic                  age_decrement;
  logic                  age_out;
  logic                  sweep_done;
  logic                  sweep_start;
  logic                  slot_push;
  entry_t                refresh_entry;
  entry_t                decrement_entry;
  logic [WORD_BITS-1:0]  refresh_word;
  logic [WORD_BITS-1:0]  decrement_word;
  logic [CHECK_BITS-1:0] age_base_check;

  // READ PIPELINE
  logic                  s1_valid;
  logic                  s1_aging;
  logic [INDEX_BITS-1:0] s1_index;
  logic                  s1_copy;
  logic                  s1_second;
  logic                  s2_valid;
  logic                  s2_aging;
  logic [INDEX_BITS-1:0] s2_index;
  logic                  s2_copy;
  logic                  s2_second;
  logic [WORD_BITS-1:0]  s2_word;
  logic                  s3_valid;
  logic                  s3_aging;
  logic [INDEX_BITS-1:0] s3_index;
  logic                  s3_copy;
  logic                  s3_second;
  logic [CHECK_BITS-1:0] s3_check;
  logic                  s4_valid;
  logic                  s4_aging;
  logic [INDEX_BITS-1:0] s4_index;
  logic                  s4_copy;
  logic                  s4_second;
  logic [CHECK_BITS-1:0] s4_check;
  logic [DATA_BITS-1:0]  s4_data;
  logic                  s4_sbe;
  logic                  s4_dbe;
  logic [15:0]           s4_valid_group;
  logic [15:0]           s4_hit_group;
  logic                  s4_hit_forward;
  logic                  s4_entry_valid;
  logic                  s4_entry_hit;
  logic [DATA_BITS-1:0]  decoded_data;
  logic                  decoded_sbe;
  logic                  decoded_dbe;
  entry_t                s4_entry;

  // COMMAND ACCEPT
  cbt_way_hash u_hash (
    .way_select (way_select),
    .key        (up_key),
    .index      (key_index),
    /* verilator lint_off PINCONNECTEMPTY */
    .macro      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign accept = !reset && up_valid && (up_op == UP_PROBE || way_select[up_way]) && up_op != 3'd7 && !command_busy;

  // The command registers follow the update bus while no command is held, so their
  // wide enable comes from a register and not from the late accept decision. That
  // register (command_idle) is the complement of command_busy, kept apart to split
  // the fanout.
  always_ff @(posedge clk) begin
    if (command_idle) begin
      command_op <= up_op_t'(up_op);
      command_key <= up_key;
      if (up_op == UP_RAW_WRITE) begin
        command_word <= {up_check, up_data};
      end else begin
        command_word <= {secded_check(up_data), up_data};
      end
      command_index <= accept_index;
    end
  end

  // PORT REQUEST
  logic [AGE_SLOTS-1:0]  slot_conflict;
  logic [SLOT_BITS-1:0]  slot_select;
  logic [AGE_SLOTS-1:0]  slot_pick;      // slot_select, one-hot
  logic [WORD_BITS-1:0]  slot_pick_word;
  logic [SLOT_BITS-1:0]  free_slot;
  logic [3:0]            slots_used;
  logic                  age_write_blocked;
  logic                  age_write_first;
  logic                  command_start;
  logic                  age_write_turn;
  logic                  age_read_turn;
  logic [3:0]            age_in_flight;
  logic                  age_read_request;
  logic                  age_read_selected;
  logic                  age_write_request;
  logic                  age_flush;

  logic                  want_read;
  logic                  want_write;
  logic [INDEX_BITS-1:0] request_index;
  logic [1:0]            request_copy;
  logic                  request_second;
  logic [WORD_BITS-1:0]  request_word;
  logic [MACRO_BITS-1:0] request_macro;

  logic                  port_valid;
  logic                  port_write;
  logic                  port_aging;
  logic                  port_second;
  logic [INDEX_BITS-1:0] port_index;
  logic [1:0]            port_copy;
  logic [SLOT_BITS-1:0]  port_slot;
  logic [MACRO_BITS-1:0] port_macro;
  logic                  load;
  logic                  load_aging;
  logic                  port_done;

  logic [MACROS_PER_COPY-1:0] port_ce_a;
  logic [MACROS_PER_COPY-1:0] port_we_a;
  logic [MACROS_PER_COPY-1:0] port_ce_b;
  logic [MACROS_PER_COPY-1:0] port_we_b;

  logic                  free_a;
  logic                  free_b;
  logic                  read_go_a;
  logic                  read_go_b;
  logic                  write_go;
  logic                  issue;
  logic                  written;        // a write was granted last cycle
  logic                  written_aging;
  logic [SLOT_BITS-1:0]  written_slot;
  logic                  command_issued;
  logic                  command_reads;
  logic                  command_writes;

  // A command waits for a pending age write to its own index, so it neither reads a
  // half-aged entry nor is overwritten by the older age write. The compare is
  // registered and looks at the slots as they will be in the next cycle. No slot is
  // filled in the cycle that accepts a command, because the sweep yields in that cycle.
  assign accept_index = up_op == UP_PROBE || up_op == UP_DELETE || up_op == UP_AGE_DELETE ? key_index : up_index;
  assign conflict_index = command_busy ? command_index : accept_index;

  always_ff @(posedge clk) begin
    for (int s = 0; s < AGE_SLOTS; s++) begin
      slot_conflict[s] <= slot_valid_next[s] && slot_index[s] == conflict_index;
    end
  end

  always_comb begin
    free_slot = '0;
    slots_used = '0;
    for (int s = AGE_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = SLOT_BITS'(s);
      end
      slots_used = slots_used + 4'(slot_valid[s]);
    end
  end

  // A command makes its first macro request in the cycle it starts.
  assign command_start = command_state == COMMAND_IDLE && command_busy && slot_conflict == '0;
  assign command_writes = command_op == UP_WRITE || command_op == UP_RAW_WRITE;
  assign command_reads = !command_writes && command_op != UP_INVALIDATE;
  assign age_write_turn = command_state == COMMAND_IDLE && (!command_busy || slot_conflict != '0);
  assign age_read_turn = command_state == COMMAND_IDLE && !command_busy;
  assign age_in_flight = 4'(port_valid && port_aging && !port_write) + 4'(s1_valid && s1_aging) + 4'(s2_valid && s2_aging) + 4'(s3_valid && s3_aging) + 4'(s4_valid && s4_aging);
  assign age_write_request = age_write_turn && slot_valid[slot_select] && !written;

  // Grants are only known late in the cycle, so they are counted from the registers of
  // the next cycle (stage 1 for reads, written for writes) and a request is held back
  // in the cycle after its grant.
  assign command_issued = s1_valid && !s1_aging;
  assign age_issue_now = s1_valid && s1_aging ? age_issue_plus : age_issue;
  assign age_issue_now_open = s1_valid && s1_aging ? age_issue_plus_open : age_issue_open;

  // The read credit is taken from the previous cycle and leaves room for the read
  // granted then, so reads in flight and pending writes never exceed the slots.
  always_ff @(posedge clk) begin
    if (reset) begin
      age_credit <= 1'b0;
    end else begin
      age_credit <= age_in_flight + slots_used <= 4'(AGE_SLOTS - 2);
    end
  end

  assign age_read_request = age_read_turn && sweeping && !ao_valid && age_issue_now_open && age_credit;

  // An age write that found its macro busy gives the next cycle to a read.
  assign age_write_first = age_write_request && !(age_write_blocked && age_read_request);
  assign age_read_selected = age_read_request && !age_write_first;

  always_comb begin
    want_read = 1'b0;
    want_write = 1'b0;
    request_index = command_index;
    request_copy = command_copy;
    request_second = command_copy != 2'b11;
    if (command_state == COMMAND_READ || command_start && command_reads) begin
      want_read = !command_issued;
    end else if (command_state == COMMAND_WRITE || command_start && command_writes) begin
      want_write = !written;
    end else if (age_write_first) begin
      want_write = 1'b1;
      request_index = slot_index[slot_select];
      request_copy = 2'b11;
    end else if (age_read_request) begin
      want_read = 1'b1;
      request_index = age_issue_now[INDEX_BITS-1:0];
      request_second = age_retry && !(s1_valid && s1_aging);
      request_copy = request_second ? age_retry_copy : 2'b11;
    end
  end

  // The write word is picked by registers alone, because the choice between a command
  // and an age write is made too late for the wide word multiplexer.
  always_comb begin
    slot_pick_word = '0;
    for (int s = 0; s < AGE_SLOTS; s++) begin
      slot_pick_word = slot_pick_word | {WORD_BITS{slot_pick[s]}} & slot_word[s];
    end
  end

  assign request_word = command_state == COMMAND_WRITE || command_start ? command_word : slot_pick_word;

  // MACRO PORT REGISTERS
  // A request is registered once per copy beside the macros and held there until a
  // lookup leaves its macro free. Only the lookup multiplexer stands between these
  // registers and the macro pins. An age write gives the port up to a waiting command,
  // and a flush of the sweep withdraws an age read.
  assign request_macro = request_index[INDEX_BITS-1:8];
  assign load_aging = age_write_first || age_read_selected;
  assign load = (want_read || want_write) && !(age_flush && age_read_selected);

  // The port registers follow the request in every cycle that the port is free, so
  // only port_valid waits for the late grant and request decisions. The macro enables
  // are gated with port_valid on their way out.
  always_ff @(posedge clk) begin
    if (!port_valid) begin
      port_write <= want_write;
      port_aging <= load_aging;
      port_second <= request_second;
      port_index <= request_index;
      port_copy <= request_copy;
      port_slot <= slot_select;
    end
  end

  // Each copy reloads its own registers whenever the port leaves that copy alone. The
  // enables differ on purpose, so synthesis keeps one register set beside each copy.
  always_ff @(posedge clk) begin
    if (!(port_valid && port_copy[0])) begin
      addr_a <= request_index[7:0];
      wdata_a <= request_word;
    end
    if (!(port_valid && port_copy[1])) begin
      addr_b <= request_index[7:0];
      wdata_b <= request_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (!port_valid) begin
      port_valid <= load;
    end else if (port_done) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_ce_a <= '0;
      port_we_a <= '0;
      port_ce_b <= '0;
      port_we_b <= '0;
    end else if (!port_valid) begin
      for (int k = 0; k < MACROS_PER_COPY; k++) begin
        port_ce_a[k] <= request_macro == MACRO_BITS'(k) && request_copy[0];
        port_we_a[k] <= request_macro == MACRO_BITS'(k) && request_copy[0] && want_write;
        port_ce_b[k] <= request_macro == MACRO_BITS'(k) && request_copy[1];
        port_we_b[k] <= request_macro == MACRO_BITS'(k) && request_copy[1] && want_write;
      end
    end
  end

  assign ce_a = port_ce_a & {MACROS_PER_COPY{port_valid}};
  assign we_a = port_we_a & {MACROS_PER_COPY{port_valid}};
  assign ce_b = port_ce_b & {MACROS_PER_COPY{port_valid}};
  assign we_b = port_we_b & {MACROS_PER_COPY{port_valid}};

  // MACRO GRANT
  // Lookups own a macro in every cycle that they address it. A read takes the copy that
  // no lookup took, and a write needs its macro free in every copy it writes. The
  // macro pins apply the same rule in cbt_way.
  assign port_macro = port_index[INDEX_BITS-1:8];
  assign free_a = !src_use[port_macro];
  assign free_b = !dst_use[port_macro];
  assign read_go_a = port_valid && !port_write && port_copy[0] && free_a;
  assign read_go_b = port_valid && !port_write && port_copy[1] && free_b && !read_go_a;
  assign write_go = port_valid && port_write && (!port_copy[0] || free_a) && (!port_copy[1] || free_b);
  assign issue = read_go_a || read_go_b;
  assign port_done = issue || write_go || port_aging && (port_write ? command_busy : age_flush);

  // READ PIPELINE
  // Stage 1 holds the read in the macro, stage 2 the selected word, stage 3 the
  // syndrome, stage 4 the corrected entry with its valid and hit bits.
  logic                  hit_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue && !(age_flush && port_aging);
      s2_valid <= s1_valid && !(age_flush && s1_aging);
      s3_valid <= s2_valid && !(age_flush && s2_aging);
      s4_valid <= s3_valid && !(age_flush && s3_aging);
    end
  end

  always_ff @(posedge clk) begin
    s1_aging <= port_aging;
    s1_index <= port_index;
    s1_copy <= read_go_b;
    s1_second <= port_second;

    s2_aging <= s1_aging;
    s2_index <= s1_index;
    s2_copy <= s1_copy;
    s2_second <= s1_second;

    s3_aging <= s2_aging;
    s3_index <= s2_index;
    s3_copy <= s2_copy;
    s3_second <= s2_second;
    s3_check <= s2_word[DATA_BITS +: CHECK_BITS];

    s4_aging <= s3_aging;
    s4_copy <= s3_copy;
    s4_second <= s3_second;
    s4_check <= s3_check;
    s4_data <= decoded_data;
    s4_sbe <= decoded_sbe;
    s4_dbe <= decoded_dbe;
    s4_hit_group <= flag_hit;
    s4_hit_forward <= src_hit_set && src_hit_index == s3_index || dst_hit_set && dst_hit_index == s3_index;
  end

  // WORD SELECT COPIES
  // The copy and macro selects of stage 1 are registered once for every 16 bits of the
  // word, so that each copy drives only its own slice of the read data multiplexer.
  // Synthesis would merge the copies back into one register, so they are kept.
  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : word_slice
    logic                  copy_select;
    logic [MACRO_BITS-1:0] macro_select;
    logic [SLICE_BITS-1:0] word;

    (* keep *) always_ff @(posedge clk) begin
      copy_select <= read_go_b;
      macro_select <= port_index[INDEX_BITS-1:8];
    end

    always_ff @(posedge clk) begin
      if (copy_select) begin
        word <= rdata_b[macro_select * WORD_BITS + slice * SLICE_BITS +: SLICE_BITS];
      end else begin
        word <= rdata_a[macro_select * WORD_BITS + slice * SLICE_BITS +: SLICE_BITS];
      end
    end

    assign s2_word[slice * SLICE_BITS +: SLICE_BITS] = word;
  end

  cbt_secded_decode u_decode (
    .clk (clk),
    .word(s2_word),
    .data(decoded_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .flip(),
    /* verilator lint_on PINCONNECTEMPTY */
    .sbe (decoded_sbe),
    .dbe (decoded_dbe)
  );

  // The flag group is read in stage 3 and its bit is picked in stage 4, to keep the
  // wide multiplexer of the flag array out of one cycle. The group is selected by a
  // one-hot row register beside s3_index.
  always_ff @(posedge clk) begin
    flag_row <= FLAG_ROWS'(1) << s2_index[INDEX_BITS-1:4];
  end

  // STAGE 4 VALID COPIES
  // The valid group and the entry's column are registered once for the control logic
  // and once more for every 16 bits of the read-back word and of the report key, so
  // that each wide register picks its own valid bit. All are kept apart in synthesis.
  logic [VALID_COPIES-1:0] copy_entry_valid;

  (* keep *) always_ff @(posedge clk) begin
    s4_index <= s3_index;
    s4_valid_group <= flag_valid;
  end

  for (genvar copy = 0; copy < VALID_COPIES; copy++) begin : valid_copy
    logic [15:0] valid_group;
    logic [3:0]  column;

    (* keep *) always_ff @(posedge clk) begin
      valid_group <= flag_valid;
      column <= s3_index[3:0];
    end

    assign copy_entry_valid[copy] = valid_group[column];
  end

  assign s4_entry_valid = s4_valid_group[s4_index[3:0]];
  assign s4_entry_hit = s4_hit_group[s4_index[3:0]] || s4_hit_forward;
  assign s4_entry = entry_t'(s4_data);
  assign hit_now = s4_entry_hit || src_hit_set && src_hit_index == s4_index || dst_hit_set && dst_hit_index == s4_index;

  // COMMAND SEQUENCE
  logic command_result;
  logic command_retry;
  logic command_both_bad;
  logic command_match;
  logic command_done;
  logic report_acknowledged;

  assign command_result = command_state == COMMAND_WAIT && s4_valid && !s4_aging;
  assign command_retry = s4_entry_valid && s4_dbe && !s4_second;
  assign command_both_bad = s4_entry_valid && s4_dbe;
  assign command_match = s4_entry_valid && !s4_dbe && s4_entry.key == command_key;

  always_comb begin
    case (command_op)
      UP_DELETE: command_done = command_match;
      UP_AGE_DELETE: command_done = command_match && s4_entry.age == 2'd0 && !hit_now;
      default: command_done = s4_entry_valid && !s4_dbe;
    endcase
  end

  assign report_acknowledged = ao_valid && (command_op == UP_AGE_DELETE && !ao_kind || command_op == UP_INVALIDATE && ao_kind);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
      command_busy <= 1'b0;
      command_idle <= 1'b1;
    end else begin
      if (accept) begin
        command_busy <= 1'b1;
        command_idle <= 1'b0;
      end
      case (command_state)
        COMMAND_IDLE: begin
          if (command_start) begin
            case (command_op)
              UP_WRITE, UP_RAW_WRITE: command_state <= COMMAND_WRITE;
              UP_INVALIDATE: command_state <= COMMAND_FINISH;
              default: command_state <= COMMAND_READ;
            endcase
          end
        end
        COMMAND_READ: begin
          if (command_issued) begin
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          if (command_result) begin
            if (command_retry) begin
              command_state <= COMMAND_READ;
            end else begin
              command_state <= COMMAND_FINISH;
            end
          end
        end
        COMMAND_WRITE: begin
          if (written && !written_aging) begin
            command_state <= COMMAND_FINISH;
          end
        end
        default: begin
          command_state <= COMMAND_IDLE;
          command_busy <= 1'b0;
          command_idle <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (command_idle) begin
      command_copy <= up_op == UP_RAW_WRITE ? up_copy : 2'b11;
    end else if (command_result && command_retry) begin
      command_copy <= s4_copy ? 2'b01 : 2'b10;
    end
  end

  // AGING SWEEP
  assign age_decide = s4_valid && s4_aging && !command_busy && !accept;
  assign age_retry_now = s4_entry_valid && s4_dbe && !s4_second;
  assign age_uncorrectable = s4_entry_valid && s4_dbe && s4_second;
  assign age_refresh = s4_entry_valid && !s4_dbe && hit_now;
  assign age_decrement = s4_entry_valid && !s4_dbe && !hit_now && s4_entry.age != 2'd0;
  assign age_out = s4_entry_valid && !s4_dbe && !hit_now && s4_entry.age == 2'd0;

  // A waiting command, a second-copy read or a new report abandons the reads behind
  // it. They are issued again from the first index not yet stepped.
  assign age_flush = accept
                     || command_busy && command_state == COMMAND_IDLE
                     || age_decide && (age_retry_now || age_uncorrectable || age_out);

  assign sweep_done = sweeping && age_next == SWEEP_END;
  assign sweep_start = (!sweeping || sweep_done) && (tick_pending || age_tick) && slot_valid == '0;
  assign slot_push = age_decide && (age_refresh || age_decrement);

  // The check bits are linear in the data, so those of the entry with age zero are
  // formed early. Both new words are built from registers and the hit decision only
  // picks one of them.
  always_comb begin
    refresh_entry = s4_entry;
    refresh_entry.age = 2'd3;
    decrement_entry = s4_entry;
    decrement_entry.age = s4_entry.age - 2'd1;
  end

  assign age_base_check = secded_check({2'b00, s4_data[AGE_LSB-1:0]});
  assign refresh_word = {age_base_check ^ secded_check({2'd3, {AGE_LSB{1'b0}}}), refresh_entry};
  assign decrement_word = {age_base_check ^ secded_check({decrement_entry.age, {AGE_LSB{1'b0}}}), decrement_entry};

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b0;
      tick_pending <= 1'b0;
      age_next <= '0;
      age_retry <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweeping <= 1'b1;
        tick_pending <= tick_pending && age_tick;
        age_next <= '0;
        age_retry <= 1'b0;
      end else begin
        if (sweep_done) begin
          sweeping <= 1'b0;
        end
        if (age_tick) begin
          tick_pending <= 1'b1;
        end
        if (age_decide && !age_retry_now) begin
          age_next <= age_next + 1'b1;
        end
        if (age_decide && age_retry_now) begin
          age_retry <= 1'b1;
        end else if (s1_valid && s1_aging && s1_second) begin
          age_retry <= 1'b0;
        end
      end
    end
  end

  // Every candidate and its successor are formed from registers in parallel, so the
  // late choice between them adds no adder.
  logic [SWEEP_BITS-1:0] age_issue_hold;
  logic [SWEEP_BITS-1:0] age_issue_hold_plus;
  logic [SWEEP_BITS-1:0] age_issue_next;
  logic [SWEEP_BITS-1:0] age_next_plus;
  logic [SWEEP_BITS-1:0] age_next_plus_two;

  assign age_issue_next = age_issue_plus + 1'b1;
  assign age_next_plus = age_next + 1'b1;
  assign age_next_plus_two = age_next + SWEEP_BITS'(2);

  always_comb begin
    age_issue_hold = age_issue_now;
    age_issue_hold_plus = s1_valid && s1_aging ? age_issue_next : age_issue_plus;
    if (reset || sweep_start) begin
      age_issue_hold = '0;
      age_issue_hold_plus = SWEEP_BITS'(1);
    end else if (age_decide && age_retry_now) begin
      age_issue_hold = age_next;
      age_issue_hold_plus = age_next_plus;
    end else if (age_decide && (age_uncorrectable || age_out)) begin
      age_issue_hold = age_next_plus;
      age_issue_hold_plus = age_next_plus_two;
    end else if (age_flush) begin
      age_issue_hold = age_next;
      age_issue_hold_plus = age_next_plus;
    end
  end

  always_ff @(posedge clk) begin
    age_issue <= age_issue_hold;
    age_issue_plus <= age_issue_hold_plus;
    age_issue_open <= age_issue_hold < SWEEP_END;
    age_issue_plus_open <= age_issue_hold_plus < SWEEP_END;
  end

  always_ff @(posedge clk) begin
    if (age_decide && age_retry_now) begin
      age_retry_copy <= s4_copy ? 2'b01 : 2'b10;
    end
  end

  // WRITE-BACK SLOTS
  // The slot to write next is chosen a cycle ahead, to keep it off the macro pins.

  always_comb begin
    slot_valid_next = slot_valid;
    for (int s = 0; s < AGE_SLOTS; s++) begin
      if (slot_push && free_slot == SLOT_BITS'(s)) begin
        slot_valid_next[s] = 1'b1;
      end else if (written && written_aging && written_slot == SLOT_BITS'(s)) begin
        slot_valid_next[s] = 1'b0;
      end
    end
    if (reset) begin
      slot_valid_next = '0;
    end
  end

  // A slot filled in this cycle can only be the free one, so the choice does not wait
  // for the aging decision.
  logic [AGE_SLOTS-1:0] slot_remaining;
  logic [SLOT_BITS-1:0] slot_first;

  always_comb begin
    slot_remaining = slot_valid;
    if (written && written_aging) begin
      slot_remaining[written_slot] = 1'b0;
    end
    slot_first = free_slot;
    for (int s = AGE_SLOTS - 1; s >= 0; s--) begin
      if (slot_remaining[s]) begin
        slot_first = SLOT_BITS'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_valid <= slot_valid_next;
    slot_select <= slot_first;
    slot_pick <= AGE_SLOTS'(1) << slot_first;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_write_blocked <= 1'b0;
    end else begin
      age_write_blocked <= port_valid && port_write && port_aging && !write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 1'b0;
    end else begin
      written <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    written_aging <= port_aging;
    written_slot <= port_slot;
  end

  // The free slot takes the stage 4 entry in every cycle, pushed or not, so its enable
  // does not wait for the aging decision. A slot that is not pushed stays invalid.
  // The fill slot is kept one-hot in registers, because the slot word enables are wide.
  always_comb begin
    slot_fill_next = '0;
    for (int s = AGE_SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid_next[s]) begin
        slot_fill_next = '0;
        slot_fill_next[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_fill <= slot_fill_next;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < AGE_SLOTS; s++) begin
      if (slot_fill[s]) begin
        slot_index[s] <= s4_index;
        slot_word[s] <= hit_now ? refresh_word : decrement_word;
      end
    end
  end

  // FLAG EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_enable <= 1'b0;
      event_set_valid <= 1'b0;
      event_clear_valid <= 1'b0;
      event_clear_hit <= 1'b0;
    end else begin
      event_enable <= 1'b0;
      event_set_valid <= 1'b0;
      event_clear_valid <= 1'b0;
      event_clear_hit <= 1'b0;
      if (command_state == COMMAND_IDLE && command_start && command_op == UP_INVALIDATE) begin
        event_enable <= 1'b1;
        event_clear_valid <= 1'b1;
      end
      if (command_state == COMMAND_WRITE && written && !written_aging) begin
        event_enable <= 1'b1;
        event_set_valid <= 1'b1;
        event_clear_hit <= 1'b1;
      end
      if (command_result && !command_retry && (command_both_bad || command_done && (command_op == UP_DELETE || command_op == UP_AGE_DELETE))) begin
        event_enable <= 1'b1;
        event_clear_valid <= 1'b1;
      end
      if (age_decide && age_uncorrectable) begin
        event_enable <= 1'b1;
        event_clear_valid <= 1'b1;
      end
      if (age_decide && age_refresh) begin
        event_enable <= 1'b1;
        event_clear_hit <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    event_index <= age_decide ? s4_index : command_index;
  end

  // READ-BACK REGISTER
  logic                 readback_clear;
  logic [WORD_BITS-1:0] readback_entry;
  logic [WORD_BITS-1:0] readback_word;

  assign readback_entry = {s4_check, s4_data};
  assign readback_clear = command_state == COMMAND_FINISH && (command_op == UP_WRITE || command_op == UP_RAW_WRITE || command_op == UP_INVALIDATE);

  // HITS AFTER A READ
  // A lookup may hit the entry that a read command returned after the read took its
  // hit bit. The WRITE that overwrites that entry returns those hits in rb_hit, so the
  // LRN can keep them with the entry it moves. Hits that a write kills are on entries
  // that the LRN's stash already holds.
  logic                  read_hits_valid;
  logic [INDEX_BITS-1:0] read_hits_index;
  logic                  read_hits;
  logic                  write_answer_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_hits_valid <= 1'b0;
      read_hits_index <= '0;
      read_hits <= 1'b0;
    end else if (command_result && !command_retry) begin
      read_hits_valid <= 1'b1;
      read_hits_index <= command_index;
      read_hits <= 1'b0;
    end else if (readback_clear) begin
      read_hits_valid <= 1'b0;
      read_hits <= 1'b0;
    end else if (src_hit_set && src_hit_index == read_hits_index || dst_hit_set && dst_hit_index == read_hits_index) begin
      read_hits <= 1'b1;
    end
  end

  assign write_answer_hit = command_op == UP_WRITE && read_hits_valid && read_hits && read_hits_index == command_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      rb_valid <= 1'b0;
      rb_done <= 1'b0;
      rb_match <= 1'b0;
      rb_hit <= 1'b0;
      rb_sbe <= 1'b0;
      rb_dbe <= 1'b0;
      rb_index <= '0;
    end else begin
      rb_valid <= 1'b0;
      if (command_result && !command_retry) begin
        rb_valid <= 1'b1;
        rb_done <= command_done;
        rb_match <= command_match;
        rb_hit <= s4_entry_valid && hit_now;
        rb_sbe <= s4_entry_valid && s4_sbe;
        rb_dbe <= command_both_bad;
        rb_index <= command_index;
      end else if (readback_clear) begin
        rb_valid <= 1'b1;
        rb_done <= 1'b1;
        rb_match <= 1'b0;
        rb_hit <= write_answer_hit;
        rb_sbe <= 1'b0;
        rb_dbe <= 1'b0;
        rb_index <= command_index;
      end
    end
  end

  // Each slice of the read-back word loads on its own copy of the entry's valid bit.
  for (genvar slice = 0; slice < WORD_SLICES; slice++) begin : readback_slice
    logic                  retry;
    logic [SLICE_BITS-1:0] bits;

    assign retry = copy_entry_valid[slice] && s4_dbe && !s4_second;

    always_ff @(posedge clk) begin
      if (reset) begin
        bits <= '0;
      end else if (command_result && !retry) begin
        bits <= readback_entry[slice * SLICE_BITS +: SLICE_BITS];
      end else if (readback_clear) begin
        bits <= '0;
      end
    end

    assign readback_word[slice * SLICE_BITS +: SLICE_BITS] = bits;
  end

  assign rb_data = readback_word[DATA_BITS-1:0];
  assign rb_check = readback_word[DATA_BITS +: CHECK_BITS];

  // AGE-OUT REPORT
  logic report_answer;

  assign report_answer = command_result && !command_retry || command_state == COMMAND_FINISH && command_op == UP_INVALIDATE;

  always_ff @(posedge clk) begin
    if (reset) begin
      ao_valid <= 1'b0;
    end else if (age_decide && (age_uncorrectable || age_out)) begin
      ao_valid <= 1'b1;
    end else if (report_answer && report_acknowledged) begin
      ao_valid <= 1'b0;
    end
  end

  // The report fields follow stage 4 until a report is raised and are held while it
  // is pending, so their enable does not wait for the aging decision. They are only
  // defined while ao_valid is asserted.
  always_ff @(posedge clk) begin
    if (reset) begin
      ao_kind <= 1'b0;
      ao_index <= '0;
    end else if (!ao_valid) begin
      ao_kind <= age_uncorrectable;
      ao_index <= s4_index;
    end
  end

  // Each slice of the report key, like the read-back word, has its own valid bit copy.
  for (genvar slice = 0; slice < KEY_SLICES; slice++) begin : report_slice
    localparam int LSB = slice * SLICE_BITS;
    localparam int WIDTH = KEY_BITS - LSB < SLICE_BITS ? KEY_BITS - LSB : SLICE_BITS;

    logic             uncorrectable;
    logic [WIDTH-1:0] bits;

    assign uncorrectable = copy_entry_valid[WORD_SLICES + slice] && s4_dbe && s4_second;

    always_ff @(posedge clk) begin
      if (reset) begin
        bits <= '0;
      end else if (!ao_valid) begin
        bits <= uncorrectable ? '0 : s4_entry.key[LSB +: WIDTH];
      end
    end

    assign ao_key[LSB +: WIDTH] = bits;
  end

endmodule
