# clock tree, with the scan chains stitched ahead of it and the repair after it against
# the mean clock arrival
export PRE_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts_repair.tcl

# hold margin for the 4 to 6 ps that a slice's registers lose in flat timing at the top
export HOLD_SLACK_MARGIN = 10

# The tree builder keeps its own clusters and the repairs their own margins. Leaves of at
# most 12 sinks within 25 um, tried against 104 clock pins over 60 ps of slew at TT, and
# 20% slew and capacitance margins left global route with 3 overflows and took over 40
# minutes in repair without ending, so both were taken out again.

# the repair after the tree routes globally with the settings of the global route stage,
# under a name of the project's own, since the flow clears PRE_GLOBAL_ROUTE_TCL here
export SLICE_GRT_SETUP = $(SLICE_ROOT)/flow/scripts/slice_grt_setup.tcl
