source constraints/shp_slice_budget.tcl

# clk
create_clock -name clk -period 943 [get_ports clk]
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
if {[info exists ::SIGNOFF_MODE]} {
  # scan_en is low in the functional mode. The flow leaves it free, so that the scan
  # paths into SI get hold repair with the functional clock.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell $budget_driver -pin Y [all_inputs]
set_load $budget_load [get_ports {in_ready out_valid out_row[*] out_dest[*] out_run_start out_batch_end stat_*}]
set_load $budget_load [get_ports {rst_n in_valid in_close in_row[*] out_ready cfg_*}]
set_load $budget_scan_load [get_ports {scan_en scan_in[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link in
set_input_delay {*}$outside -max $budget_input_max [get_ports {in_valid in_close in_row[*]}]
set_input_delay {*}$outside -min $budget_input_min [get_ports {in_valid in_close in_row[*]}]
set_output_delay {*}$outside -max $budget_output_max [get_ports in_ready]
set_output_delay {*}$outside -min $budget_output_min [get_ports in_ready]

# lane out
set_output_delay {*}$outside -max $budget_output_max [get_ports {out_valid out_row[*] out_dest[*] out_run_start out_batch_end}]
set_output_delay {*}$outside -min $budget_output_min [get_ports {out_valid out_row[*] out_dest[*] out_run_start out_batch_end}]
set_input_delay {*}$outside -max $budget_out_ready_max [get_ports out_ready]
set_input_delay {*}$outside -min $budget_input_min [get_ports out_ready]

# configuration and reset
set_input_delay {*}$outside -max $budget_input_max [get_ports cfg_*]
set_input_delay {*}$outside -min $budget_input_min [get_ports cfg_*]
set_input_delay {*}$outside -max $budget_rst_n_max [get_ports rst_n]
set_input_delay {*}$outside -min $budget_input_min [get_ports rst_n]

# reset register
# rst_n presets the reset register at once, and D takes rst_n for the release one edge
# later, a path that keeps the port budget above. The path into SETN is asynchronous
# and is bounded by one core period (943 ps, the longest set_max_delay allowed), as the
# top bounds rst_n into its synchronizers. It has no removal check, because an early
# release would reach an edge at which D still takes the low rst_n, so the register stays
# preset.
set reset_set_pin [get_pins u_reset_stage/u_flop/SETN]

# rst_n into the preset, asynchronous, no removal check
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $reset_set_pin
set_false_path -hold -from [get_ports rst_n] -to $reset_set_pin

# status
set_output_delay {*}$outside -max $budget_output_max [get_ports stat_*]
set_output_delay {*}$outside -min $budget_output_min [get_ports stat_*]

# scan
set scan_max [expr {[get_property [get_clocks clk] period] * $budget_scan_pct / 100.0}]
set_input_delay {*}$outside -max $scan_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min $budget_scan_min [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_max [get_ports scan_out[*]]
set_output_delay {*}$outside -min $budget_scan_min [get_ports scan_out[*]]
