// One lookup pipeline of a way, reading one copy of the table.
module cbt_way_lookup
  import cbt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [WAYS-1:0]                      way_select,
  input  logic                                 valid,
  input  logic [KEY_BITS-1:0]                  key,

  // MACRO ACCESS
  output logic [MACROS_PER_COPY-1:0]           macro_use,
  output logic [7:0]                           macro_addr,
  input  logic [MACROS_PER_COPY*WORD_BITS-1:0] read_data,

  // FLAGS
  output logic [INDEX_BITS-5:0]                flag_group,
  input  logic [15:0]                          flag_valid,
  input  logic                                 kill,
  input  logic                                 kill_written,
  input  logic [INDEX_BITS-1:0]                kill_index,
  output logic                                 hit_set,
  output logic [INDEX_BITS-1:0]                hit_set_index,

  // RESULT
  output logic                                 hit,
  output logic [15:0]                          tag,
  output logic [9:0]                           ap,
  output logic                                 sbe,
  output logic                                 dbe
);

  localparam int MACRO_BITS = INDEX_BITS - 8;

  // A lookup corrects the key, tag and access point, and leaves the MAC and age.
  localparam logic [DATA_BITS-1:0] CORRECTED = {{(DATA_BITS - AGE_LSB){1'b0}}, {(AGE_LSB - TAG_LSB){1'b1}}, {(TAG_LSB - KEY_BITS){1'b0}}, {KEY_BITS{1'b1}}};

  logic [INDEX_BITS-1:0]      index;
  logic [MACROS_PER_COPY-1:0] macro_select;
  logic [MACRO_BITS-1:0]      macro;

  logic                  valid2;
  logic [KEY_BITS-1:0]   key2;
  logic [INDEX_BITS-1:0] index2;
  logic [MACRO_BITS-1:0] macro2;

  logic                  valid3;
  logic [KEY_BITS-1:0]   key3;
  logic [INDEX_BITS-1:0] index3;
  logic [15:0]           group3;
  logic                  keep3;
  logic [WORD_BITS-1:0]  word3;

  logic                  valid4;
  logic [KEY_BITS-1:0]   key_diff4;    // key against the stored key before correction
  logic [INDEX_BITS-1:0] index4;
  logic                  entry4;
  logic                  keep4;

  // Age and MAC are decoded but not used by a lookup.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_BITS-1:0]  data5;
  logic [DATA_BITS-1:0]  flip5;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  sbe5;
  logic                  dbe5;
  logic                  found5;
  logic                  set5;
  logic [INDEX_BITS-1:0] index5;

  // CYCLE 2: HASH AND MACRO SELECT
  cbt_way_hash u_hash (
    .way_select (way_select),
    .key        (key),
    .index      (index),
    .macro      (macro_select)
  );

  assign macro = index[INDEX_BITS-1:8];
  assign macro_addr = index[7:0];

  assign macro_use = {MACROS_PER_COPY{valid}} & macro_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    key2 <= key;
    index2 <= index;
    macro2 <= macro;
  end

  // CYCLE 3: MACRO READ AND SELECT
  assign flag_group = index2[INDEX_BITS-1:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    key3 <= key2;
    index3 <= index2;
    group3 <= flag_valid;
    keep3 <= !(kill && !kill_written && kill_index == index2);
    word3 <= read_data[macro2 * WORD_BITS +: WORD_BITS];
  end

  // CYCLE 4: SYNDROME
  cbt_secded_decode #(
    .CORRECTED(CORRECTED)
  ) u_decode (
    .clk (clk),
    .word(word3),
    .data(data5),
    .flip(flip5),
    .sbe (sbe5),
    .dbe (dbe5)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    key_diff4 <= key3 ^ word3[KEY_LSB +: KEY_BITS];
    index4 <= index3;
    entry4 <= group3[index3[3:0]];
    keep4 <= keep3 && !(kill && kill_index == index3);
  end

  // CYCLE 5: CORRECT, COMPARE, OUTPUT REGISTER
  // The key is compared with the correction vector rather than the corrected key, to
  // save one XOR level after the syndrome.
  assign found5 = valid4 && entry4 && !dbe5 && key_diff4 == flip5[KEY_LSB +: KEY_BITS];

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
      tag <= '0;
      ap <= '0;
      sbe <= 1'b0;
      dbe <= 1'b0;
      set5 <= 1'b0;
    end else begin
      hit <= found5;
      tag <= {16{found5}} & data5[TAG_LSB +: 16];
      ap <= {10{found5}} & data5[AP_LSB +: 10];
      sbe <= valid4 && entry4 && sbe5;
      dbe <= valid4 && entry4 && dbe5;
      set5 <= found5 && keep4 && !(kill && kill_index == index4);
    end
  end

  always_ff @(posedge clk) begin
    index5 <= index4;
  end

  // CYCLE 6: HIT BIT
  // A hit on an entry that a command rewrote or removed after this lookup read it
  // must not mark the new contents as used. A write reaches the valid bit two cycles
  // after the macro, so a lookup then in cycle 3 has already read the new entry.
  assign hit_set = set5 && !(kill && kill_index == index5);
  assign hit_set_index = index5;

endmodule
