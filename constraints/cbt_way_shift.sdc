# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode: every scan flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode holds the registered reset inactive, so the chains shift through reset flops.
set_case_analysis 1 [get_ports test_mode]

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

set timed_inputs [get_ports {rst_n way_id* lk_valid lk_src_key* lk_dst_key* age_tick up_* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 5000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs

set timed_outputs [all_outputs]
set_output_delay {*}$outside -max 5000 $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs
