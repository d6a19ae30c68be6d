# OUTLINE
set target_utilization 0.52
set growth_allowance 1.15        ;# clock tree, repair and hold buffers on top of the scanned netlist
set core_margin 2.16
set core_aspect 1.78             ;# width over height, so that two WAYs and the spine make a 2:1 top
set min_logic_band 28.08         ;# rows south of the macro row, for the wires from the pin channels

# MACROS
# One R0 and MY pair for every two macros, copy A west of copy B.
set macro_master fakeram_256x128
set macro_copy_a {^copy_a}
set macro_copy_b {^copy_b}
set macro_pin_channel 18.0       ;# every read, write and address wire of a pair leaves at its south end
set macro_pair_gap 1.08
set macro_halo 1.0
set hold_buffer_room 2.0         ;# keep-out strip beside each macro pin edge, released for hold buffers
set spine_corner 40.0            ;# least width east of the row, by the spine, for the port logic

# PINS
set pin_edges {* east}
# Pins keep off the northern quarter of the spine edge, so that the WAYs above and below the
# middle of the die put their pins close together for the hub.
set pin_span {east {0.0 0.75}}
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

# CLOCK TREE
set cts_cluster_size 16
set cts_cluster_diameter 25
set hold_margin 6                ;# flat timing read hold inside a block a few ps worse than alone

# ROUTING STAGE
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15}
set droute_end_iter 30
set repair_on_global_routes 0
