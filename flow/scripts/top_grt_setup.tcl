# The flow's repair at global route is held to setup. Hold was repaired after the tree,
# and the hold repair here made no progress for 15 minutes after 330 iterations (836
# endpoints, -42.6 ps at the start, -20.0 ps when it was stopped).
rename repair_timing_helper flow_repair_timing_helper
rename repair_design_helper flow_repair_design_helper

# Slew is repaired with scan_en free, since a constant net gets no slew in the analysis,
# and sign-off read its SE pins and clock gates up to 0.35 ns at TT (limit 0.32).
proc repair_design_helper { } {
  unset_case_analysis [get_ports scan_en]
  flow_repair_design_helper
  set_case_analysis 0 [get_ports scan_en]
}

proc repair_timing_helper { args } {
  flow_repair_timing_helper -setup {*}$args
  port_hold_repair
}

# the constraint file's exceptions, one command a line
proc sdc_exceptions { file_name } {
  set file [open $file_name]
  set text [read $file]
  close $file
  regsub -all {\\\n\s*} $text " " text
  set commands {}
  foreach line [split $text "\n"] {
    if { [regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $line] } {
      lappend commands $line
    }
  }
  return $commands
}

# Hold from the input ports is repaired here alone. The ring stations see clk about
# 110 ps after the mean arrival that the ports' minimum delay of zero counts from, and
# that gap opened only with the clock nets' global-route parasitics (ring_in at -7 ps
# after the tree, -77 ps here, -62.5 ps at sign-off). Every path launched by a register
# or a slice is set false for hold during the repair. Taking that exception back also
# takes the constraint file's own hold exceptions that it overlaps, so those are applied
# again from a copy written before, and the two copies must then agree.
proc port_hold_repair { } {
  set before $::env(RESULTS_DIR)/5_1_grt_exceptions_before.sdc
  set after $::env(RESULTS_DIR)/5_1_grt_exceptions_after.sdc
  write_sdc -no_timestamp $before
  set starts [concat [all_registers -clock_pins] [get_pins -quiet {u_slice_*/clk}]]
  puts [format "top_grt: port hold repair, worst hold %.1f ps before" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set_false_path -hold -from $starts
  puts [format "top_grt: worst hold from the ports %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  repair_timing -hold -hold_margin 15 -verbose
  unset_path_exceptions -hold -from $starts
  foreach command [sdc_exceptions $before] {
    eval $command
  }
  write_sdc -no_timestamp $after
  if { [lsort [sdc_exceptions $before]] ne [lsort [sdc_exceptions $after]] } {
    error "top_grt: the exceptions after the port hold repair differ from those before it"
  }
  puts [format "top_grt: port hold repair done, %d exceptions kept, worst hold %.1f ps after" \
    [llength [sdc_exceptions $after]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
