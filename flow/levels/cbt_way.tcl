# OUTLINE
set target_utilization 0.52
set growth_allowance 1.15        ;# clock tree, repair and hold buffers on top of the scanned netlist
set core_margin 2.16
set min_logic_band 30.24         ;# rows south of the macro row

# MACROS
set macro_master fakeram_256x128
set macro_pairs 4
set macro_copy_a {^copy_a}
set macro_copy_b {^copy_b}
set macro_pin_channel 12.0
set macro_pair_gap 1.08
set macro_halo 1.0
set hold_buffer_room 2.0         ;# keep-out strip beside each macro pin edge, released for hold buffers
set spine_corner 20.0            ;# macro-free strip on the spine side for port logic

# PINS
set pin_edges {* east}
# Pins stay beside the logic band, so that their registers are not stranded in the corner
# at macro height, where no route runs west over the macros.
set pin_span {east {0.0 0.55}}
set pin_layer M4
set pin_center {clk}
set pin_order {clk rst_n way_id scan_en test_mode scan_in scan_out
  up_* rb_* ao_* age_tick lk_valid lk_src_key lk_dst_key lk_src_* lk_dst_*}

# POWER
set pdn_top_layer M5
set pdn_strap_pitch 5.4

# SCAN
set scan_chains {clk {0 1 2}}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.62
set max_fanout 24
set legalize_displacement {60 100}
