// Table index of a key, from the four way hashes and a one-hot way select.
module cbt_way_hash
  import cbt_pkg::*;
(
  input  logic [WAYS-1:0]            way_select,  // one-hot
  input  logic [KEY_BITS-1:0]        key,
  output logic [INDEX_BITS-1:0]      index,
  output logic [MACROS_PER_COPY-1:0] macro
);

  localparam int MACRO_BITS = INDEX_BITS - 8;

  logic [INDEX_BITS-1:0]      way_index [WAYS];
  logic [MACROS_PER_COPY-1:0] way_macro [WAYS];

  // The matrices are constants, so each way reduces to its own XOR trees. The macro
  // select is decoded per way ahead of the way select to keep it off the macro pins,
  // and the way select is one-hot so that it needs no decoder either.
  always_comb begin
    index = '0;
    macro = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_index[w] = cbt_index(2'(w), key);
      for (int k = 0; k < MACROS_PER_COPY; k++) begin
        way_macro[w][k] = way_index[w][INDEX_BITS-1:8] == MACRO_BITS'(k);
      end
      index = index | {INDEX_BITS{way_select[w]}} & way_index[w];
      macro = macro | {MACROS_PER_COPY{way_select[w]}} & way_macro[w];
    end
  end

endmodule
