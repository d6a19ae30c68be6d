# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# MODE
# Shift mode: every scan flop takes its scan input and the clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode holds both synchronized resets inactive, so the chains shift through reset flops.
set_case_analysis 1 [get_ports test_mode]

# CLOCK CROSSINGS
# clk and apb_pclk are asynchronous. Every crossing ends in a two-flop synchronizer or carries data
# that the request/acknowledge handshake holds stable, so the bound only keeps the wires short.
set_max_delay 833 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Same reason as above, in the other direction (acknowledge, read data, core reset state).
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# No hold check between asynchronous clocks: the synchronizers and the handshake accept any arrival.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# Same reason as above, in the other direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# ASYNCHRONOUS RESETS
# rst_n is asynchronous and enters only the core reset synchronizer; the bound keeps its wire short.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizer accepts rst_n at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# apb_presetn is asynchronous and enters only the APB reset synchronizer; the bound keeps its wire short.
set_max_delay 833 -ignore_clock_latency -from [get_ports apb_presetn]
# The reset synchronizer accepts apb_presetn at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports apb_presetn]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# Every port gets half the period of its clock in shift mode
set core_inputs [get_ports {lk_req_* pt_in_* sn_valid sn_header* sn_meta* nt_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {lk_rsp_* pt_out_* sn_ready nt_valid nt_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
