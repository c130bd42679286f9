# Timing repair after the clock tree, in place of the flow's own. The port budgets count
# from the mean clock arrival at the registers, which exists only now, so the project's
# SDC is read again with the tree built and each port delay takes the register nearest
# the mean arrival as reference. TOP_SDC names it, since SDC_FILE is gone by now.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree is evened out and balanced against the slices before the SDC is read,
# since a reference pin, once set, can be neither moved nor taken back.
source /opt/signoff/sdc.tcl
source $::env(TOP_SCRIPTS_DIR)/top_clock_skew.tcl
if { [llength $::top_slice_clock_pins] } {
  slice_clock_balance cts
}
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set ::top_stage cts_unrepaired
source $::env(TOP_SCRIPTS_DIR)/top_timing.tcl

# Setup is repaired with scan_en low, as the functional SDC holds it, so that its tree
# to the SE pins and clock gates is not timed at 943 ps. Hold is repaired with scan_en
# free, so that the shift paths into SI are repaired too.
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# hold delay of the inputs from delay cells, the rest from the flow's repair
source $::env(TOP_SCRIPTS_DIR)/top_hold_cells.tcl
set ::top_hold_parasitics placement
lassign [input_hold_endpoints] ring_endpoints other_endpoints
hold_buffer_rounds [concat $other_endpoints $ring_endpoints] 10.0 cts_port_hold \
  $::top_hold_cell $::top_hold_cell_step $::top_hold_cell_setup_step
repair_timing_helper -hold -max_buffer_percent 40

# the stages after this one time the functional mode
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# supplies of the cells that repair added
global_connect

estimate_parasitics -placement
set ::top_stage cts
source $::env(TOP_SCRIPTS_DIR)/top_timing.tcl
