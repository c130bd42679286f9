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

# Hold from ring_in is repaired here alone. The ring stations see clk about
# 110 ps after the mean arrival that the ports' minimum delay of zero counts from, and
# that gap opened only with the clock nets' global-route parasitics (ring_in at -7 ps
# after the tree, -77 ps here, -62.5 ps at sign-off). Every path launched by a register
# or a slice is set false for hold meanwhile, so that each endpoint's hold slack is that
# of its paths from the ports. repair_timing took ten iterations a minute and a half on
# the 520 station inputs, so each endpoint gets delay buffers sized from its slack, in
# rounds until it meets the margin. Taking the false path back also takes the
# constraint file's own hold exceptions that it overlaps, so those are applied again
# from a copy written before, and the two copies must then agree.
proc port_hold_repair { } {
  set margin 15.0
  set step 10.0
  set before $::env(RESULTS_DIR)/5_1_grt_exceptions_before.sdc
  set after $::env(RESULTS_DIR)/5_1_grt_exceptions_after.sdc
  write_sdc -no_timestamp $before
  set starts [concat [all_registers -clock_pins] [get_pins -quiet {u_slice_*/clk}]]
  puts [format "top_grt: port hold repair, worst hold %.1f ps before" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set_false_path -hold -from $starts
  puts [format "top_grt: worst hold from the ports %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set endpoints {}
  set block [ord::get_db_block]
  foreach port [get_ports {ring_in[*]}] {
    set port_net [[$block findBTerm [get_full_name $port]] getNet]
    set nets [list [get_nets [$port_net getName]]]
    while { [llength $nets] } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if { [string match BUF* [get_property $inst ref_name]] } {
          lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        } else {
          lappend endpoints $pin
        }
      }
    }
  }
  set buffers 0
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -global_routing
    set short 0
    foreach pin $endpoints {
      set slack [get_property $pin slack_min]
      if { $slack >= $margin } {
        continue
      }
      incr short
      set count [expr { int(ceil(($margin - $slack) / $step)) }]
      # the buffers and their nets take different names, since both get the same number
      # and a netlist cannot hold a cell and a net of one name
      for { set i 0 } { $i < $count } { incr i } {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net -load_pins $pin \
          -buffer_name port_hold -net_name port_hold_wire
      }
      incr buffers $count
    }
    puts "top_grt: port hold round $round, $short of [llength $endpoints] endpoints short, $buffers buffers"
    if { $short == 0 } {
      break
    }
  }
  estimate_parasitics -global_routing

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
