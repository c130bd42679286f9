# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# In shift every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Both resets are held high in shift, so the synchronizers outside the chains stay
# inactive.
set_case_analysis 1 [get_ports {rst_n apb_presetn}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 15 [get_ports {m0_axis_t* m1_axis_t*}]
set_load 8 [get_ports {ring_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set shift_max [expr { 0.4 * [get_property [get_clocks clk] period] }]

# scan
# Chain 15 holds the apb_pclk flops, so its two ports are timed on apb_pclk with the
# APB ports, and chains 0 to 14 on clk.
set scan_clk_in {}
set scan_clk_out {}
for { set chain 0 } { $chain < 15 } { incr chain } {
  lappend scan_clk_in "scan_in\[$chain\]"
  lappend scan_clk_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $shift_max [get_ports $scan_clk_in]
set_input_delay {*}$outside -min 0 [get_ports $scan_clk_in]
set_output_delay {*}$outside -max $shift_max [get_ports $scan_clk_out]
set_output_delay {*}$outside -min 0 [get_ports $scan_clk_out]

# functional ports on clk
# They carry no shift data, but their registers are still clocked, so they keep 40%
# of the period and their hold budgets.
set clk_in [get_ports {s0_axis_tdata[*] s0_axis_tkeep[*] s0_axis_tlast s0_axis_tvalid
  s1_axis_tdata[*] s1_axis_tkeep[*] s1_axis_tlast s1_axis_tvalid
  m0_axis_tready m1_axis_tready ring_in[*]}]
set clk_out [get_ports {s0_axis_tready s1_axis_tready
  m0_axis_tdata[*] m0_axis_tkeep[*] m0_axis_tuser[*] m0_axis_tvalid
  m1_axis_tdata[*] m1_axis_tkeep[*] m1_axis_tuser[*] m1_axis_tvalid ring_out[*]}]
set_input_delay {*}$outside -max $shift_max $clk_in
set_input_delay {*}$outside -min 0 $clk_in
set_output_delay {*}$outside -max $shift_max $clk_out
set_output_delay {*}$outside -min 0 $clk_out

# APB, 4 ns of the 10 ns period
set apb_outside [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan chain 15, 40% of the apb_pclk period
set apb_shift_max [expr { 0.4 * [get_property [get_clocks apb_pclk] period] }]
set_input_delay {*}$apb_outside -max $apb_shift_max [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $apb_shift_max [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# APB to core handshake
# The same crossings as in the functional mode, bounded by the same 943 ps, the
# longest set_max_delay allowed, which is well inside the 10 ns shift period.
set request_flop [get_cells {u_apb.request$*}]
set request_fields [get_cells {u_apb.request_word* u_apb.request_write* u_apb.request_wdata* u_apb.request_strb*}]
set request_sync [get_pins {u_core_regs.u_request_sync.meta$*/D}]
set acknowledge_flop [get_cells {u_core_regs.acknowledge$*}]
set response_fields [get_cells {u_core_regs.response_rdata* u_core_regs.response_error*}]
set acknowledge_sync [get_pins {u_apb.u_acknowledge_sync.meta$*/D}]

# request level into the core synchronizer, asynchronous
set_max_delay 943 -ignore_clock_latency -from $request_flop -to $request_sync
set_false_path -hold -from $request_flop -to $request_sync
# request fields, held stable while the request is up
set_max_delay 943 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
set_false_path -hold -from $request_fields -to [get_clocks clk]
# acknowledge level into the APB synchronizer, asynchronous
set_max_delay 943 -ignore_clock_latency -from $acknowledge_flop -to $acknowledge_sync
set_false_path -hold -from $acknowledge_flop -to $acknowledge_sync
# response, held stable while the acknowledge is up
set_max_delay 943 -ignore_clock_latency -from $response_fields -to [get_clocks apb_pclk]
set_false_path -hold -from $response_fields -to [get_clocks apb_pclk]
