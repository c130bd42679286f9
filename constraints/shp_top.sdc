# clk
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_pclk
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
# The slice views are written at SS and FF, so they take the same 5% as the cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# scan_en is low in the functional mode, and sign-off holds it so. The flow leaves it
# free, as in the slice, so that repair buffers its net to the SE pins and clock gates
# and the scan paths into SI get hold repair with the functional clock.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 15 [get_ports {m0_axis_t* m1_axis_t*}]
set_load 8 [get_ports {ring_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress, west edge
set ingress_in [get_ports {s0_axis_tdata[*] s0_axis_tkeep[*] s0_axis_tlast s0_axis_tvalid
  s1_axis_tdata[*] s1_axis_tkeep[*] s1_axis_tlast s1_axis_tvalid}]
set_input_delay {*}$outside -max 380 $ingress_in
set_input_delay {*}$outside -min 0 $ingress_in
set_output_delay {*}$outside -max 380 [get_ports {s0_axis_tready s1_axis_tready}]
set_output_delay {*}$outside -min 0 [get_ports {s0_axis_tready s1_axis_tready}]

# egress, east edge
set egress_out [get_ports {m0_axis_tdata[*] m0_axis_tkeep[*] m0_axis_tuser[*] m0_axis_tvalid
  m1_axis_tdata[*] m1_axis_tkeep[*] m1_axis_tuser[*] m1_axis_tvalid}]
set_output_delay {*}$outside -max 470 $egress_out
set_output_delay {*}$outside -min 0 $egress_out
set_input_delay {*}$outside -max 470 [get_ports {m0_axis_tready m1_axis_tready}]
set_input_delay {*}$outside -min 0 [get_ports {m0_axis_tready m1_axis_tready}]

# ring, north in and south out
set_input_delay {*}$outside -max 425 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 425 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]

# scan, 40% of the period
# Chain 15 holds the apb_pclk flops, so its two ports are timed on apb_pclk with the
# APB ports, and chains 0 to 14 on clk.
set scan_clk_in {}
set scan_clk_out {}
for { set chain 0 } { $chain < 15 } { incr chain } {
  lappend scan_clk_in "scan_in\[$chain\]"
  lappend scan_clk_out "scan_out\[$chain\]"
}
set scan_max [expr { 0.4 * [get_property [get_clocks clk] period] }]
set_input_delay {*}$outside -max $scan_max [get_ports [concat scan_en $scan_clk_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $scan_clk_in]]

# scan_en, free in the flow only
# scan_en changes only between shift and capture, which run at the 100 MHz scan rate,
# so it has ten core periods to reach the SE pins and clock gates across the top. The
# flow times it so. Its paths into the apb_pclk flops cross to an asynchronous clock
# and are not timed. Sign-off holds scan_en in both modes and does not time it.
if {![info exists ::SIGNOFF_MODE]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_false_path -from [get_ports scan_en] -to [get_clocks apb_pclk]
}
set_output_delay {*}$outside -max $scan_max [get_ports $scan_clk_out]
set_output_delay {*}$outside -min 0 [get_ports $scan_clk_out]

# APB, 4 ns of the 10 ns period
set apb_outside [at_mean_arrival apb_pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan chain 15, 40% of the apb_pclk period
set apb_scan_max [expr { 0.4 * [get_property [get_clocks apb_pclk] period] }]
set_input_delay {*}$apb_outside -max $apb_scan_max [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $apb_scan_max [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and apb_presetn are asynchronous and reach only the RESETN and SETN pins of
# their two-stage synchronizers and of the egress gate flop. apb_presetn has two
# synchronizers, one on apb_pclk and one on clk for the core side of the register
# handshake. Each arrival is bounded by one core period (943 ps, the longest
# set_max_delay allowed). The column stages take SETN from the core synchronizer's
# output on clk, so those pins are timed for recovery and removal with no exception.
set core_reset_pins [get_pins {u_reset.u_core_sync.u_stage_0/RESETN u_reset.u_core_sync.u_stage_1/SETN
  u_reset.u_egress_sync/SETN}]
set apb_reset_pins [get_pins {u_reset.u_apb_sync.u_stage_0/RESETN u_reset.u_apb_sync.u_stage_1/SETN
  u_reset.u_handshake_sync.u_stage_0/RESETN u_reset.u_handshake_sync.u_stage_1/SETN}]

# core reset into its synchronizer, asynchronous, no removal check
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins
# APB reset into its synchronizers, asynchronous, no removal check
set_max_delay 943 -ignore_clock_latency -from [get_ports apb_presetn] -to $apb_reset_pins
set_false_path -hold -from [get_ports apb_presetn] -to $apb_reset_pins

# APB to core handshake
# The request is a level into a two-flop synchronizer, and the word, data and
# strobes stay unchanged while it is up, so the core domain reads them only after
# the request has been synchronized. The acknowledge and the response cross back
# the same way. Each crossing is bounded by one core period (943 ps, the longest
# set_max_delay allowed) and has no hold check.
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
