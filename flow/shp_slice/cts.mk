# clock tree, with the scan chains stitched ahead of it and the repair after it against
# the mean clock arrival
export PRE_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts_repair.tcl

# hold margin for the 4 to 6 ps that a slice's registers lose in flat timing at the top
export HOLD_SLACK_MARGIN = 10

# Leaves of at most 12 sinks within 25 um. With the tree builder's 50 um clusters, 104
# clock pins of the routed slice had over 60 ps of slew at TT, behind leaf nets of up
# to 200 um once routed.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25

# repair after the tree and after global route keeps 20% from the slew and capacitance
# limits, because the routed slice had 88 pins over 0.32 ns at SS with none left at
# global route
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
