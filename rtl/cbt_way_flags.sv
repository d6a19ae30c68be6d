// Valid and hit bits of every entry of a way, in clock-gated banks of 16 flops.
module cbt_way_flags
  import cbt_pkg::*;
(
  input  logic                  clk,
  input  logic [WAY_ENTRIES/64-1:0] reset,    // one for every four banks
  input  logic                  scan_en,

  // LOOKUP HITS
  input  logic                  src_set,
  input  logic [INDEX_BITS-1:0] src_set_index,
  input  logic                  dst_set,
  input  logic [INDEX_BITS-1:0] dst_set_index,

  // COMMAND AND AGING EVENTS
  input  logic                  event_enable,
  input  logic [INDEX_BITS-1:0] event_index,
  input  logic                  event_set_valid,
  input  logic                  event_clear_valid,
  input  logic                  event_clear_hit,

  // READ PORTS
  input  logic [INDEX_BITS-5:0] src_read_group,
  output logic [15:0]           src_read_valid,
  input  logic [INDEX_BITS-5:0] dst_read_group,
  output logic [15:0]           dst_read_valid,
  input  logic [2**(INDEX_BITS-4)-1:0] update_read_row,  // one-hot
  output logic [15:0]           update_read_valid,
  output logic [15:0]           update_read_hit
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = WAY_ENTRIES / GROUP_SIZE;
  localparam int ROW_BITS = INDEX_BITS - 4;
  localparam int ROWS = 2 ** ROW_BITS;
  localparam int RESETS = WAY_ENTRIES / 64;
  localparam int BANKS_PER_RESET = GROUPS / RESETS;

  logic [WAY_ENTRIES-1:0] valid_bits;
  logic [WAY_ENTRIES-1:0] hit_bits;
  logic [WAY_ENTRIES-1:0] valid_next;
  logic [WAY_ENTRIES-1:0] hit_next;

  logic [GROUPS-1:0]      src_row;
  logic [GROUPS-1:0]      dst_row;
  logic [GROUPS-1:0]      valid_row;
  logic [GROUPS-1:0]      clear_row;
  logic [GROUP_SIZE-1:0]  src_column;
  logic [GROUP_SIZE-1:0]  dst_column;
  logic [GROUP_SIZE-1:0]  event_column [RESETS];
  logic [RESETS-1:0]      valid_value;
  logic [GROUPS-1:0]      valid_enable;
  logic [GROUPS-1:0]      hit_enable;

  // ADDRESS DECODE
  // Reset is folded into the row and column selects, so it writes zero to every bit
  // through the same path as a command. Each reset copy has its own event columns and
  // valid value for its four banks.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      src_row[g] = src_set && !reset[g / BANKS_PER_RESET] && src_set_index[INDEX_BITS-1:4] == ROW_BITS'(g);
      dst_row[g] = dst_set && !reset[g / BANKS_PER_RESET] && dst_set_index[INDEX_BITS-1:4] == ROW_BITS'(g);
      valid_row[g] = reset[g / BANKS_PER_RESET] || event_enable && (event_set_valid || event_clear_valid) && event_index[INDEX_BITS-1:4] == ROW_BITS'(g);
      clear_row[g] = reset[g / BANKS_PER_RESET] || event_enable && event_clear_hit && event_index[INDEX_BITS-1:4] == ROW_BITS'(g);
    end
    for (int c = 0; c < GROUP_SIZE; c++) begin
      src_column[c] = src_set_index[3:0] == 4'(c);
      dst_column[c] = dst_set_index[3:0] == 4'(c);
    end
    for (int r = 0; r < RESETS; r++) begin
      for (int c = 0; c < GROUP_SIZE; c++) begin
        event_column[r][c] = reset[r] || event_index[3:0] == 4'(c);
      end
      valid_value[r] = event_set_valid && !reset[r];
    end
  end

  // NEXT STATE
  // A lookup hit wins over a clear in the same cycle, so a hit during an aging step survives it.
  always_comb begin
    for (int j = 0; j < WAY_ENTRIES; j++) begin
      logic valid_here;
      logic set_here;
      logic clear_here;
      valid_here = valid_row[j / GROUP_SIZE] && event_column[j / GROUP_SIZE / BANKS_PER_RESET][j % GROUP_SIZE];
      set_here = src_row[j / GROUP_SIZE] && src_column[j % GROUP_SIZE] || dst_row[j / GROUP_SIZE] && dst_column[j % GROUP_SIZE];
      clear_here = clear_row[j / GROUP_SIZE] && event_column[j / GROUP_SIZE / BANKS_PER_RESET][j % GROUP_SIZE];
      valid_next[j] = valid_here ? valid_value[j / GROUP_SIZE / BANKS_PER_RESET] : valid_bits[j];
      hit_next[j] = set_here || hit_bits[j] && !clear_here;
    end
  end

  // BANKS
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      valid_enable[g] = valid_row[g];
      hit_enable[g] = clear_row[g] || src_row[g] || dst_row[g];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : bank
    logic                  valid_clk;
    logic                  hit_clk;
    logic [GROUP_SIZE-1:0] valid_group;
    logic [GROUP_SIZE-1:0] hit_group;

    cbt_clock_gate u_valid_gate (
      .clk        (clk),
      .enable     (valid_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (valid_clk)
    );

    cbt_clock_gate u_hit_gate (
      .clk        (clk),
      .enable     (hit_enable[g]),
      .test_enable(scan_en),
      .gated_clk  (hit_clk)
    );

    always_ff @(posedge valid_clk) begin
      valid_group <= valid_next[g * GROUP_SIZE +: GROUP_SIZE];
    end

    always_ff @(posedge hit_clk) begin
      hit_group <= hit_next[g * GROUP_SIZE +: GROUP_SIZE];
    end

    assign valid_bits[g * GROUP_SIZE +: GROUP_SIZE] = valid_group;
    assign hit_bits[g * GROUP_SIZE +: GROUP_SIZE] = hit_group;
  end

  // READ PORTS
  // Each port reads a whole group of 16, and the reader picks the bit a cycle later.
  // Rows past the last group exist only where WAY_ENTRIES is not a power of two, and
  // no folded index reaches them.
  logic [GROUP_SIZE-1:0] valid_rows [ROWS];
  logic [GROUP_SIZE-1:0] hit_rows [ROWS];

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      valid_rows[r] = '0;
      hit_rows[r] = '0;
      if (r < GROUPS) begin
        valid_rows[r] = valid_bits[r * GROUP_SIZE +: GROUP_SIZE];
        hit_rows[r] = hit_bits[r * GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  assign src_read_valid = valid_rows[src_read_group];
  assign dst_read_valid = valid_rows[dst_read_group];
  always_comb begin
    update_read_valid = '0;
    update_read_hit = '0;
    for (int r = 0; r < ROWS; r++) begin
      update_read_valid = update_read_valid | {GROUP_SIZE{update_read_row[r]}} & valid_rows[r];
      update_read_hit = update_read_hit | {GROUP_SIZE{update_read_row[r]}} & hit_rows[r];
    end
  end

endmodule
