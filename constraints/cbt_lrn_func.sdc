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
# The SRAM and register-file macros have only a typical view, so their arcs get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ports that face the hub
set partition_inputs [get_ports {rst_n lk_valid lk_src_key* lk_dst_key* age_tick rb_* ao_* cpu_valid cpu_op* cpu_way* cpu_index* cpu_data* cpu_check* cpu_copy*}]
set_input_delay {*}$outside -max 400 $partition_inputs
set_input_delay {*}$outside -min 0 $partition_inputs

set partition_outputs [get_ports {lk_src_hit lk_src_tag* lk_src_ap* lk_dst_hit lk_dst_tag* lk_dst_ap* up_* cpu_done cpu_status* cpu_rdata* cpu_rcheck* cpu_rvalid cpu_rhit ev_*}]
set_output_delay {*}$outside -max 400 $partition_outputs
set_output_delay {*}$outside -min 0 $partition_outputs

# Snoop and notification ports, wired straight to the top's pins
set_input_delay {*}$outside -max 425 [get_ports {sn_valid sn_header* sn_meta* nt_ready}]
set_input_delay {*}$outside -min 0 [get_ports {sn_valid sn_header* sn_meta* nt_ready}]
set_output_delay {*}$outside -max 425 [get_ports {sn_ready nt_valid nt_data*}]
set_output_delay {*}$outside -min 0 [get_ports {sn_ready nt_valid nt_data*}]

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 417 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 417 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
