source constraints/shp_slice_budget.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so they get 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# mode
# scan_en is high in the shift mode, so every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell $budget_driver -pin Y [all_inputs]
set_load $budget_load [get_ports {in_ready out_valid out_row[*] out_dest[*] out_run_start out_batch_end stat_*}]
set_load $budget_load [get_ports {rst_n in_valid in_close in_row[*] out_ready cfg_*}]
set_load $budget_scan_load [get_ports {scan_en scan_in[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_max [expr {[get_property [get_clocks clk] period] * $budget_scan_pct / 100.0}]

# scan
set_input_delay {*}$outside -max $shift_max [get_ports scan_in[*]]
set_input_delay {*}$outside -min $budget_scan_min [get_ports scan_in[*]]
set_output_delay {*}$outside -max $shift_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min $budget_scan_min [get_ports scan_out[*]]

# functional ports
# They carry no shift data, but their registers are still clocked, so they keep the
# same 40% and their hold budgets.
set_input_delay {*}$outside -max $shift_max [get_ports {rst_n in_valid in_close in_row[*] out_ready cfg_*}]
set_input_delay {*}$outside -min $budget_input_min [get_ports {rst_n in_valid in_close in_row[*] out_ready cfg_*}]
set_output_delay {*}$outside -max $shift_max [get_ports {in_ready out_valid out_row[*] out_dest[*] out_run_start out_batch_end stat_*}]
set_output_delay {*}$outside -min $budget_output_min [get_ports {in_ready out_valid out_row[*] out_dest[*] out_run_start out_batch_end stat_*}]

# reset register, as in the functional mode
set reset_set_pin [get_pins u_reset_stage/u_flop/SETN]

# rst_n into the preset, asynchronous, no removal check
# The slice's rst_n comes from the top's column reset stage, a register on clk, which
# runs at the 10 ns shift period in this mode. The bound is therefore one shift period,
# not the core period of the functional mode.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n] -to $reset_set_pin
set_false_path -hold -from [get_ports rst_n] -to $reset_set_pin
