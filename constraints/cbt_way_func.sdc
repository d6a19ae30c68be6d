# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: scan shift is off and the test overrides are inactive.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the resets and clock gates work as in the RTL.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has only a typical view, so its arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set partition_inputs [get_ports {rst_n way_id* lk_valid lk_src_key* lk_dst_key* age_tick up_*}]
set_input_delay {*}$outside -max 400 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs

set partition_outputs [get_ports {lk_src_hit lk_src_tag* lk_src_ap* lk_src_sbe lk_src_dbe lk_dst_hit lk_dst_tag* lk_dst_ap* lk_dst_sbe lk_dst_dbe rb_* ao_*}]
set_output_delay {*}$outside -max 400 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 417 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 417 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
