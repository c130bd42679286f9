# clock tree, with the scan chains stitched ahead of it and the repair after it against
# the mean clock arrival
export PRE_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_ROOT)/flow/scripts/slice_cts_repair.tcl

# hold margin for the 4 to 6 ps that a slice's registers lose in flat timing at the top
export HOLD_SLACK_MARGIN = 10
