# OUTLINE
set target_utilization 0.52
set growth_allowance 1.15        ;# clock tree, repair and hold buffers on top of the scanned netlist
set core_margin 2.16
set min_logic_band 36.72         ;# rows south of the macro row, for the wires from the pin channels

# MACROS
# Copy A west of copy B, given west to east as orientation and gap. Copy A's two macros face
# one pin channel. Copy B's first macro has a channel to itself, and its second faces the logic
# corner, so that the band under the row carries the wires of three macros. Copy B's first
# channel was 10.8 um: the nets from the corner to it had no room to turn down it, crossed the
# second macro, where only M5 runs, and the third pass's global route overflowed by 760 there.
# At 18 um it routed with no overflow; copy B's macros facing one channel left the band to
# carry all four macros, and its overflow was still not repaired after 90 rounds.
set macro_master fakeram_256x128
set macro_copy_a {^copy_a}
set macro_copy_b {^copy_b}
set macro_row {MY 18.0 R0 1.08 MY 18.0 MY}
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
# The tree's root net runs from the root buffer east of copy B's second macro down that macro's
# pin channel and west along the row's south edge, to the SRAM clock buffers at the channel
# mouths. Those corners held 14 of the thirteenth pass's 18 router violations, where the root
# net and the SRAM read data meet, and in the fourteenth pass the detailed route stood at 146
# violations in rounds 23 to 25. The root net routes there without the tree's double spacing.
set plain_clock_nets {clknet_0_clk}

# PLACEMENT
set place_density 0.62
set max_fanout 24
set legalize_displacement {60 100}
set place_congestion_check 1
# Cells above the macro row wired to a pin in another of its channels can move to the band below
# it (channel_sweep in flow/procs.tcl), where the wire estimates follow the router's path. Tried
# at placement (twelfth pass) and left off: the band had no room for the 2,774 cells on such
# nets, the legalizer put half of them back, and placed slack fell from +6.5 to -196.8 ps.
set sweep_channels 0

# CLOCK TREE
set cts_cluster_size 16
set cts_cluster_diameter 25
set clock_balance_reach 80      ;# um, tree nets a buffer may move to, around it
set hold_margin 6                ;# flat timing read hold inside a block a few ps worse than alone

# ROUTING STAGE
set layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.1}
set congestion_iterations 30
set droute_end_iter 30
set follow_registers {}
# Repair on global routes, one round before detailed routing. In the ninth pass it had not
# finished its first round over 205 endpoints after 47 minutes (-174 ps). In a twelfth-pass trial
# on the present tree database it took the global route from -341.9 ps (tns -16.2 ns) to -136.0 ps
# (tns -2.85 ns, hold -31.6 ps) in 220 s at 8 threads, its incremental global route included; a
# second round had not passed its first iteration over 69 endpoints after 25 minutes.
set repair_on_global_routes 1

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
# The third round's kept-wire route of 1,890 changed cells stood at 1,528 violations after 14
# rounds of 12 to over 20 minutes (eleventh pass), so the WAY routes that round afresh as well.
set eco3_route_mode fresh
