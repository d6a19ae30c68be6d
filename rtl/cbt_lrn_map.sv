// VLAN-to-group map, read by the extractor and written by the sequencer.
module cbt_lrn_map (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // EXTRACTOR LOOKUP
  input  logic        lookup_valid,
  input  logic [11:0] lookup_vlan,
  output logic [15:0] lookup_tag,
  output logic        hold,

  // SEQUENCER WRITE
  input  logic        write,
  input  logic [11:0] write_vlan,
  input  logic [15:0] write_tag,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    WAIT = 2'd1,
    MERGE = 2'd2,
    STORE = 2'd3
  } state_t;

  logic rst;

  assign rst = ~rst_n_sync;

  // WRITE REQUEST
  state_t      state;
  logic [11:0] pending_vlan;
  logic [15:0] pending_tag;
  logic [1:0]  pending_clk;
  logic        read_issue;

  for (genvar g = 0; g < 2; g++) begin : g_pending_gate
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     ((state == IDLE & write) | rst),
      .test_enable(scan_en),
      .gated_clk  (pending_clk[g])
    );
  end

  always_ff @(posedge pending_clk[0]) begin
    pending_vlan <= write_vlan;
  end

  always_ff @(posedge pending_clk[1]) begin
    pending_tag <= write_tag;
  end

  // A write waits until the extractor has no lookup in stage 1. The
  // extractor stops taking frames while hold is high, so the wait is short.
  assign read_issue = state == WAIT & ~lookup_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (write) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (read_issue) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          state <= STORE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign hold = busy;

  // MACROS
  logic [1:0]   macro_ce;
  logic [7:0]   macro_addr;
  logic [127:0] macro_rdata [2];
  logic [127:0] merged;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_ce[m] = (lookup_valid & lookup_vlan[11] == 1'(m))
                       | ((read_issue | state == STORE) & pending_vlan[11] == 1'(m));

    cbt_ram_256x128 u_ram (
      .clk  (clk),
      .ce   (macro_ce[m]),
      .we   (state == STORE),
      .addr (macro_addr),
      .wdata(merged),
      .rdata(macro_rdata[m])
    );
  end

  assign macro_addr = lookup_valid ? lookup_vlan[10:3] : pending_vlan[10:3];

  // LOOKUP RESULT
  logic [3:0] lookup_select;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_select <= {lookup_vlan[11], lookup_vlan[2:0]};
    end
  end

  assign lookup_tag = macro_rdata[lookup_select[3]][lookup_select[2:0]*16 +: 16];

  // READ-MODIFY-WRITE
  logic [127:0] read_word;
  logic [7:0]   merged_clk;

  // Each lane is replaced through a constant select. Yosys writes a variable
  // part-select assignment as a select with a negative base, which Verilator
  // evaluates as base 0, and the tag would then only reach lane 0.
  always_comb begin
    read_word = macro_rdata[pending_vlan[11]];
    for (int lane = 0; lane < 8; lane++) begin
      if (pending_vlan[2:0] == 3'(lane)) begin
        read_word[lane*16 +: 16] = pending_tag;
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_merged
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (state == MERGE | rst),
      .test_enable(scan_en),
      .gated_clk  (merged_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge merged_clk[g]) begin
      slice_q <= read_word[g*16 +: 16];
    end

    assign merged[g*16 +: 16] = slice_q;
  end

endmodule
