# OUTLINE
# The die follows from the partitions: two WAYs on each side of the spine, the LRN at the north
# end of the spine and the hub south of it, with plain channels between them.
set target_utilization 0.85      ;# partitions counted as macros; the outline follows them
set growth_allowance 1.15
set core_margin 2.16
set edge_margin 10.0             ;# die edge to partition, room for the port buffers
set partition_channel 10.0
set min_hub_height 40.0         ;# south end of the spine under the LRN
set die_aspect 2.0               ;# the spine takes what the WAY columns leave of a 2:1 die

# PARTITIONS
set partition_places {
  u_way0 R0   west  north
  u_way1 MX   west  south
  u_way2 MY   east  north
  u_way3 R180 east  south
  u_lrn  R0   spine north
}
set macro_halo 1.0
set pdn_macro_halo 0.2           ;# the grid's halo, so that the M5 straps reach every row of a channel
set stage_strip 20.0             ;# um, the pass-through stages' strips along the WAY columns

# PASS-THROUGH REGISTERS
# Each stage register stands at the height of its port, so that every bit runs straight across.
set aligned_registers {u_passthrough.stage1_* pt_out_data* pt_out_side*}

# REGIONS
# The first pattern that matches a cell's name picks its region.
set cell_regions {
  u_passthrough.stage1_*  spine_west
  pt_out_data*            spine_east
  pt_out_side*            spine_east
  *                       hub
}

# PINS
set pin_edges {* north lk_* south clk south rst_n south pt_in_* west pt_out_* east}
set pin_span {south {0.0 0.5} north {0.15 0.85}}
set pin_layer M6
set pin_layer_vertical M7
# The notification pins stand as one group in the middle of the north edge, over the LRN that
# drives them. Last in the north order, they stood at x = 440 to 477 um, 120 to 235 um east of
# the LRN, and the sixth pass missed output setup by 252 ps on nt_data (380 ps of route).
set pin_center {nt_valid nt_ready}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pin_center "nt_data\[$bit\]"
}
set pin_order {apb_* scan_en test_mode scan_in scan_out sn_valid sn_ready sn_meta sn_header
  nt_valid nt_ready nt_data pt_in_side pt_in_data pt_out_side pt_out_data
  lk_req_valid lk_req_src_key lk_req_dst_key lk_rsp_* clk rst_n}

# POWER
set pdn_top_layer M9
set pdn_strap_pitch 5.4
# M8 and M9 straps every 12.5 um: the top's cells reach an M8 strap over half the M5 length they
# had at 25 um. On the seventh pass's trial placement, with the bumps of scripts/bumps.py, the
# top's own IR check read VDD 2.97% and VSS 2.45% at 25 um, and 1.47% and 1.27% at 12.5 um.
set pdn_top_pitch 12.5

# SCAN
# Chains 0 to 13 run inside the partitions from port to port. The top stitches its own flops.
set scan_chains {clk {14} apb_pclk {15}}
set scan_partitions {u_way0 {0 1 2} u_way1 {3 4 5} u_way2 {6 7 8} u_way3 {9 10 11} u_lrn {12 13}}
# The locked port budgets time the scan ports in the functional mode too, and the chain ends lie
# up to 250 um from the scan pins on the north edge. Every level gates the scan ports of its own
# chains with scan_en, so the functional mode, where scan_en is held low, sees constants there.
set scan_port_gates 1

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
# Clock nets reach across the spine, and on M2 and M3 one leaf's feed of 190 um came 677 ps late.
set min_clock_routing_layer M4
set routing_adjustment 0.25

# PLACEMENT
set place_density 0.55
set signal_wire_layer M6
set max_fanout 24
set legalize_displacement {60 100}
set place_congestion_check 0   ;# the route stage's global route judges the top; this one took 15 minutes

# CLOCK TREE
set cts_cluster_size 16
set cts_cluster_diameter 25
set clock_balance_reach 80      ;# um, tree nets a buffer may move to, around it
set hold_margin 6
set tree_buffer_reach 60        ;# um, tree buffers farther than this from their loads move to them

# ROUTING STAGE
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
# Over a partition only M6 and M7 are free, so the channel between two partitions of one column
# leads nowhere below M6; only tap cells stand in it. The global router still took it for long
# wires: a pass-through bit ran 168 um on M2 between u_way2 and u_way3 (-242 ps at global
# route), where the plan has it on M6 over the WAYs. The route and ECO stages call this before
# each global route, and it takes those layers' capacity out of both channels.
proc region_adjustments {block} {
  set dbu [$block getDbUnitsPerMicron]
  set parts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      lappend parts [$inst getBBox]
    }
  }
  foreach lower $parts {
    foreach upper $parts {
      if {[$lower xMin] == [$upper xMin] && [$lower xMax] == [$upper xMax] && [$upper yMin] > [$lower yMax]} {
        set box [lmap value [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]] {expr {double($value) / $dbu}}]
        foreach layer {M2 M3 M4 M5} {
          set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
        }
        puts "ROUTE channel $box closed below M6"
      }
    }
  }
}
# Each round of overflow repair took 3 minutes on the top's grid, and 30 rounds still left 288, which the detailed router then cleared.
set congestion_iterations 8
set droute_end_iter 30
set follow_registers {pt_out_data* pt_out_side* u_passthrough.stage1_*}
set repair_on_global_routes 0

# ECO
set eco_repair 1
set eco_reroute all
set eco_max_utilization 75
set eco_hold_margin 20            ;# hold margin of the ECO repair, for the wires its reroute moves
set eco_congestion_iterations 5
# The top's detailed route takes an hour and 20 GB, so its ECO ends with the first round.
set eco2_round 0
# Nets over 100 um cross a partition or a whole channel with no cell on the way: their buffer
# or inverter driver is sized to the strongest of its kind after the repair (third pass: 426
# such nets, among them the pass-through wires to the east port buffers). At 200 um the fifth
# pass left a BUFx2 at u_way2's west edge driving 170 um to a pass-through port buffer, and
# 557 such buffer inputs at up to 0.91 ns of slew.
set long_wire_length 100
