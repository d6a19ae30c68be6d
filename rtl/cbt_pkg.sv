// Sizes, field layouts, opcodes and the hash and check-bit functions shared by every level.
package cbt_pkg;

  // SIZES
  parameter int WAY_ENTRIES = 512;
  parameter int INDEX_BITS = $clog2(WAY_ENTRIES);
  parameter int WAYS = 4;
  parameter int KEY_BITS = 44;
  parameter int DATA_BITS = 120;
  parameter int CHECK_BITS = 8;
  parameter int WORD_BITS = DATA_BITS + CHECK_BITS;
  parameter int MACROS_PER_COPY = WAY_ENTRIES / 256;
  parameter int STASH_SLOTS = 8;
  parameter int STASH_RESIDENTS_MAX = 6;
  parameter int WALK_MOVES_MAX = 8;

  // ENTRY FIELDS
  parameter int KEY_LSB = 0;
  parameter int MAC_LSB = 44;
  parameter int TAG_LSB = 92;
  parameter int AP_LSB = 108;
  parameter int AGE_LSB = 118;

  typedef struct packed {
    logic [1:0] age;
    logic [9:0] ap;
    logic [15:0] tag;
    logic [47:0] mac;
    logic [43:0] key;
  } entry_t;

  // UPDATE BUS OPERATIONS
  typedef enum logic [2:0] {
    UP_PROBE = 3'd0,
    UP_WRITE = 3'd1,
    UP_DELETE = 3'd2,
    UP_READ = 3'd3,
    UP_AGE_DELETE = 3'd4,
    UP_RAW_WRITE = 3'd5,
    UP_INVALIDATE = 3'd6
  } up_op_t;

  // CPU COMMANDS
  typedef enum logic [2:0] {
    CPU_READ = 3'd0,
    CPU_WRITE = 3'd1,
    CPU_RAW_WRITE = 3'd2,
    CPU_INSERT = 3'd3,
    CPU_DELETE = 3'd4,
    CPU_MAP_WRITE = 3'd5,
    CPU_STASH_READ = 3'd6
  } cpu_op_t;

  parameter logic [1:0] CPU_OK = 2'd0;
  parameter logic [1:0] CPU_NOT_FOUND = 2'd1;
  parameter logic [1:0] CPU_FAILED = 2'd2;
  parameter logic [1:0] CPU_UNCORRECTABLE = 2'd3;

  // NOTIFICATION TYPES
  parameter logic [3:0] NT_LEARNED = 4'd1;
  parameter logic [3:0] NT_MOVED = 4'd2;
  parameter logic [3:0] NT_AGED_OUT = 4'd3;
  parameter logic [3:0] NT_INSERT_FAILED = 4'd4;
  parameter logic [3:0] NT_UNCORRECTABLE = 4'd5;

  // H3 HASH
  // Row k of way w is the low 16 bits of a xorshift32 state, advanced once per row
  // in the order way 0 rows 0..43, way 1 rows 0..43 and so on.
  function automatic logic [WAYS*KEY_BITS*16-1:0] make_hash_rows();
    logic [WAYS*KEY_BITS*16-1:0] rows;
    logic [31:0] state;
    state = 32'h2545F491;
    for (int row = 0; row < WAYS * KEY_BITS; row++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      rows[row*16 +: 16] = state[15:0];
    end
    return rows;
  endfunction

  parameter logic [WAYS*KEY_BITS*16-1:0] HASH_ROWS = make_hash_rows();

  function automatic logic [15:0] cbt_hash16(input logic [1:0] way, input logic [KEY_BITS-1:0] key);
    logic [15:0] hash;
    hash = '0;
    for (int row = 0; row < KEY_BITS; row++) begin
      hash = hash ^ ({16{key[row]}} & HASH_ROWS[(int'(way) * KEY_BITS + row) * 16 +: 16]);
    end
    return hash;
  endfunction

  function automatic logic [INDEX_BITS-1:0] cbt_index(input logic [1:0] way, input logic [KEY_BITS-1:0] key);
    logic [15:0] hash;
    logic [INDEX_BITS-1:0] index;
    hash = cbt_hash16(way, key);
    index = hash[INDEX_BITS-1:0];
    if (int'(index) >= WAY_ENTRIES) begin
      index = index - INDEX_BITS'(WAY_ENTRIES);
    end
    return index;
  endfunction

  // SEC-DED (128,120)
  // Data bit j sits at the (j+1)-th code position that is not a power of two.
  // Check bit i covers the data bits whose position has bit i set.
  function automatic logic [7*DATA_BITS-1:0] make_check_masks();
    logic [7*DATA_BITS-1:0] masks;
    int position;
    masks = '0;
    position = 2;
    for (int j = 0; j < DATA_BITS; j++) begin
      position++;
      if ((position & (position - 1)) == 0) begin
        position++;
      end
      for (int i = 0; i < 7; i++) begin
        masks[i * DATA_BITS + j] = position[i];
      end
    end
    return masks;
  endfunction

  parameter logic [7*DATA_BITS-1:0] CHECK_MASKS = make_check_masks();

  function automatic logic [CHECK_BITS-1:0] secded_check(input logic [DATA_BITS-1:0] data);
    logic [CHECK_BITS-1:0] check;
    for (int i = 0; i < 7; i++) begin
      check[i] = ^(data & CHECK_MASKS[i * DATA_BITS +: DATA_BITS]);
    end
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

endpackage
