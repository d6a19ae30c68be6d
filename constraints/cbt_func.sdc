# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# MODE
# Functional mode: scan shift is off and the test overrides are inactive.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers and clock gates work as in the RTL.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: each partition ends its chains on a scan port gate (an AND with scan_en) inside
# the partition, so its scan outputs are 0 while scan_en is 0. The partitions' timing views carry
# the shift paths, and a view's arcs have no function through which the top's scan_en could hold
# the pins, so the mode holds them here as the gates do.
set_case_analysis 0 [get_pins {u_way*/scan_out[*] u_lrn/scan_out[*]}]
# Functional mode: each partition's scan inputs enter the same kind of gate, which passes nothing
# while scan_en is 0, so the views' setup checks at those pins do not apply in this mode.
set_case_analysis 0 [get_pins {u_way*/scan_in[*] u_lrn/scan_in[*]}]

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

# Lookup
set_input_delay {*}$core -max 333 [get_ports lk_req_*]
set_input_delay {*}$core -min 0 [get_ports lk_req_*]
set_output_delay {*}$core -max 333 [get_ports lk_rsp_*]
set_output_delay {*}$core -min 0 [get_ports lk_rsp_*]

# Pass-through
set_input_delay {*}$core -max 375 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 375 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# Snoop and notification
set_input_delay {*}$core -max 333 [get_ports {sn_valid sn_header* sn_meta* nt_ready}]
set_input_delay {*}$core -min 0 [get_ports {sn_valid sn_header* sn_meta* nt_ready}]
set_output_delay {*}$core -max 333 [get_ports {sn_ready nt_valid nt_data*}]
set_output_delay {*}$core -min 0 [get_ports {sn_ready nt_valid nt_data*}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan: chain 15 is the apb_pclk chain, the others are on clk
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 417 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 417 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]
