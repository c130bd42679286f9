# The flow's repair at global route is held to setup. Hold was repaired after the tree,
# and the hold repair here made no progress for 15 minutes after 330 iterations (836
# endpoints, -42.6 ps at the start, -20.0 ps when it was stopped).
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper { args } {
  flow_repair_timing_helper -setup {*}$args
}
