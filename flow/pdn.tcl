source [file dirname [info script]]/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/levels/$level.tcl

read_db $build/2_4_scan.odb

# TAPS
# Rows are cut around every macro by its halo, so no short row is left in a pin channel.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M4 carries no straps, because the macro pins leave on M4 into the pin channels.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# TOP STRAPS
# The top carries its supply on M8 and M9 over the partitions. The via arrays are spread to the
# cut pitches that the rule deck wants for V6 and V8. A stack from M5 to M8 lands on M6 and M7 as
# tall as the 1.6 um M8 strap, where the deck allows M6 0.64 um (M6.W.2), and its 21 rows of V7
# overran the 20 rows of its M7 landing (V7.M7.EN.1): 545 and 51 markers in the fifth pass.
# Six rows (0.44 um) keep every landing within the rule and the rows of each layer aligned.
set stack_rows 6
if {$pdn_top_layer eq "M9"} {
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $pdn_top_pitch -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $pdn_top_pitch -offset 5.0
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# MACRO GRID
# Macros join the grid at their own pins: SRAMs on M4, partitions on their M5 straps.
# The core grid keeps out of each macro's grid halo, and its M5 straps end a spacing beyond it.
# With the rows' halo of 1.0 um there, the top's channels between two partitions of one column
# had a bottom row whose VSS rail no M5 strap reached: the rail was fed only from its ends, 160
# um apart, and a hold buffer on it read the top's worst VSS drop (seventeenth pass, 3.235% by
# scripts/ir_grid.sh). A level may give the grid a smaller halo than its rows (pdn_macro_halo).
set grid_halo [expr {[info exists pdn_macro_halo] ? $pdn_macro_halo : $macro_halo}]
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
  if {[string match cbt_* $master]} {
    add_pdn_connect -grid macro_$master -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $stack_rows
  } else {
    add_pdn_connect -grid macro_$master -layers {M4 M5}
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_floorplan.odb
