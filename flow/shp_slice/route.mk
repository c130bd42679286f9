# global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_ROOT)/flow/scripts/slice_grt_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
