# global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/scripts/slice_grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Long nets went to M2 and M3 and were timed at up to 0.7 ns over budget with their
# resistance, against 0.33 ns when the router weighs resistance (4_cts.odb, same session).
export ENABLE_RESISTANCE_AWARE = 1
