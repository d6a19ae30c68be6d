# OUTLINE
set target_utilization 0.54
set growth_allowance 1.15        ;# clock tree, repair and hold buffers on top of the scanned netlist
set core_margin 2.16
set aspect_ratio 2.6             ;# height over width, so that the LRN and the hub fill the spine between two WAYs

# MACROS
# Each macro stands against the west or east edge with its pins facing the middle, stacked
# from the north edge down in the order given. The map serves the extractor under the snoop pins.
# The register files all stand under the west map macro, so that the lower east edge is free
# for the pins from the hub: no route can cross a macro column east to west below M5.
set macro_columns {
  {u_map.g_macro\\\[0\\\]}        west
  {u_map.g_macro\\\[1\\\]}        east
  {u_event_fifo.g_file\\\[0\\\]}  west
  {u_event_fifo.g_file\\\[1\\\]}  west
  {u_notify_fifo}               west
}
# The band above the map macros holds the snoop port registers, their hold buffers and the wires
# from the 600 ports of the north edge. With an offset of 10.8 um the stack left an 11.0 um band,
# filled to about 75%: global routing overflowed by 441 over the west map macro, and the detailed
# router stopped there with 327 violations and shorts. 12.96 (a 13.2 um band) overflowed by 794;
# 14.04 snaps the stack down to a 15.4 um band, which routed globally with no overflow, and ends
# the west column on the core's south edge.
set macro_north_offset 14.04
set macro_spacing 1.08
set macro_halo 1.0
set hold_buffer_room 3.0         ;# keep-out strip beside each macro pin edge, sized for the register files

# PINS
# The lower half of the east edge takes the wide buses from the hub.
set pin_edges {* south sn_* north nt_* north rb_* east cpu_* east}
set pin_span {east {0.0 0.5}}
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
set scan_port_gates 1          ;# scan ports held constant in the functional mode, as at the top

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
# Clock nets are given M4 and M5 (set_routing_layers -clock), for which the tree was built
# (set_wire_rc -clock -layer M5). The global router keeps that range only for the tree's nets
# that feed buffers: a net that drives a register's or an SRAM's clock pin routes on the signal
# layers (GlobalRouter::isNonLeafClock in OpenROAD), and 70% of the LRN's 11.6 mm of routed
# clock wire lay on M2 and M3 in the seventeenth pass. So each SRAM's clock buffer stands at
# its clock pin (flow/cts.tcl), and the wire to it is a net of the upper layers.
# Routed from M2, the LRN's root net reached the snoop register's gate buffer in 139.9 ps at FF
# (seventh pass, clkbuf_gate_2), 73 ps after the registers' mean, and 2,081 endpoints missed hold.
set min_clock_routing_layer M4
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.62
set max_fanout 24
set legalize_displacement {60 100}
set place_congestion_check 1

# CLOCK TREE
set cts_cluster_size 16
set cts_cluster_diameter 25
set clock_balance_reach 200      ;# um, the whole block, since the gates by the snoop pins need the upper nets
# Each clock gate group is balanced on the first sequential pin of its gated nets, as in the
# third pass. Balanced on the mean of all its registers, the snoop groups went to the root net
# 200 um away, their registers came 340 ps late at global route, hold repair put in 8,103
# buffers against 3,988, and global routing overflowed by 4,259.
set gate_sample first
set hold_margin 6                ;# flat timing read hold inside a block a few ps worse than alone

# ROUTING STAGE
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15}
set congestion_iterations 30
set droute_end_iter 30
set follow_registers {}
set repair_on_global_routes 0

# ECO
set eco_repair 1
# The first round's whole reroute (1.6 hours of detailed routing in the WAY) moved the wires its
# repair had timed. Since ECO rounds extract in a process of their own, keeping wires works, so
# the second round repairs the routed database itself and routes again only what it changes.
set eco_first_round 0
set eco_reroute all
set eco_max_utilization 75
set eco_hold_margin 10            ;# hold margin of the ECO repair, for the wires its reroute moves (at 20, 6,486 LRN endpoints)
# The WAY's detailed route after a repair with 5 rounds of overflow repair stalled at 360 to 620
# violations for 80 minutes; its route stage, which converged, uses 30.
set eco_congestion_iterations 30
# The second ECO round can route again the nets of unchanged cells this close (um) to a changed
# one in its row, whose pins' access points a new neighbour can take (DRT-1231). At 1.0 um the
# LRN's router started at 27,923 violations and stood at 4,739 after eight rounds; the round now
# frees only the cells that DRT-1231 names, and starts the router again.
set eco_neighbour_reach 0.0
# The round's detailed route: kept (every unchanged wire stays) or fresh (a new global route).
set eco_route_mode fresh
