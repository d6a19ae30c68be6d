# OUTLINE
set target_utilization 0.54
set growth_allowance 1.15        ;# clock tree, repair and hold buffers on top of the scanned netlist
set core_margin 2.16
set aspect_ratio 3.0             ;# height over width, a narrow column at the north end of the spine

# MACROS
# Each macro stands against the west or east edge with its pins facing the middle, stacked
# from the north edge down in the order given. The map serves the extractor under the snoop pins.
set macro_columns {
  {u_map.g_macro\\\[0\\\]}        west
  {u_map.g_macro\\\[1\\\]}        east
  {u_event_fifo.g_file\\\[0\\\]}  west
  {u_event_fifo.g_file\\\[1\\\]}  east
  {u_notify_fifo}               west
}
set macro_north_offset 12.96     ;# rows for the snoop port registers above the macros
set macro_spacing 2.16
set macro_halo 1.0
set hold_buffer_room 3.0         ;# keep-out strip beside each macro pin edge, sized for the register files

# PINS
# The lower halves of the side edges take the wide buses from the hub.
set pin_edges {* south sn_* north nt_* north rb_* west ao_* east cpu_* east}
set pin_span {west {0.0 0.55} east {0.0 0.55}}
set pin_layer M4
set pin_layer_vertical M5
set pin_center {clk}
set pin_order {sn_valid sn_ready sn_meta sn_header nt_valid nt_ready nt_data
  lk_valid lk_src_key lk_dst_key lk_src_* lk_dst_* age_tick up_* clk rst_n scan_en test_mode scan_in scan_out
  ev_* rb_valid rb_done rb_match rb_hit rb_sbe rb_dbe rb_index rb_check rb_data
  ao_* cpu_valid cpu_op cpu_way cpu_index cpu_check cpu_copy cpu_data cpu_*}

# POWER
set pdn_top_layer M5
set pdn_strap_pitch 5.4

# SCAN
set scan_chains {clk {0 1}}

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.62
set max_fanout 24
set legalize_displacement {60 100}
