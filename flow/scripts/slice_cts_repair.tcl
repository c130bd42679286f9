# Timing repair after the clock tree, in place of the flow's own. The port budgets count
# from the mean clock arrival at the registers, which exists only now, while the SDC of
# the flow holds the figures of the ideal clock and charges the insertion delay to every
# port. The project's SDC is read again with the tree built, so that each port delay
# takes its register nearest the mean arrival as reference.
set ::clock_tree_built 1
set scripts [file dirname [info script]]

source [file join $scripts slice_clock_leaves.tcl]
source [file join $scripts slice_clock_sinks.tcl]
source [file join $scripts slice_scan_chains.tcl]
source [file join $scripts slice_clock_balance.tcl]
source [file join $scripts slice_clock_skew.tcl]

read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]

# The repair works on global-route parasitics. The tree builder's wires take no account
# of the SRAMs, so a leaf in a channel between two SRAMs, fed from the other side of
# one, is reached only round its south end. With placement parasitics those leaves
# looked on time, and global route then showed 300 ps of skew and 1,924 hold misses
# (runs record Slice clock tree in the SRAM channels).
estimate_parasitics -placement
source $::env(SLICE_GRT_SETUP)
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_design_helper

# Setup is repaired with scan_en low, as in the functional mode, so that its tree to
# the clock gates' SE pins is not taken as a path of the 943 ps clock. Hold is
# repaired with scan_en free, so that the shift paths into SI are repaired too.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
# Hold is repaired on the global-route parasitics of the nets as they stand after the
# setup repair, written to SPEF and read over placement estimates, so that unchanged nets
# keep their routed detours and nets that the repair changes get placement estimates. The
# repair with the incremental route took over two hours for 549 buffers and left the
# stage congested (runs record Slice clock tree in the SRAM channels).
set grt_spef [file join $::env(RESULTS_DIR) 4_cts_grt.spef]
estimate_parasitics -global_routing -spef_file $grt_spef
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $grt_spef]_$corner.spef
}
unset_case_analysis [get_ports scan_en]
puts "slice_cts_repair: hold before its repair, global-route parasitics read from SPEF"
report_worst_slack -min -digits 1
source [file join $scripts slice_sram_hold.tcl]
repair_timing_helper -hold

# slew and capacitance of the hold buffers' nets
repair_design_helper

# the stages after this one time the functional mode
set_case_analysis 0 [get_ports scan_en]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# supplies of the cells that repair added
global_connect

# The report routes the slice globally again. Its database is written even where that
# route ends congested (GRT-0116), since the global route stage routes the slice again
# from the start and judges its congestion there.
if { [catch { global_route -congestion_iterations 30 } message] } {
  puts "slice_cts_repair: global route after the repair: $message"
  puts "slice timing after the clock tree, project SDC, placement parasitics"
  estimate_parasitics -placement
} else {
  puts "slice timing after the clock tree, project SDC, global-route parasitics"
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source [file join $scripts slice_hold_report.tcl]
slice_hold_report "clock tree"
