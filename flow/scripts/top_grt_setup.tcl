# The flow's repair at global route is held to setup. Hold was repaired after the tree,
# and the hold repair here made no progress for 15 minutes after 330 iterations (-42.6 ps
# at the start, -20.0 ps when it was stopped, runs record Top scan chains, clock tree and
# routing).
source $::env(TOP_SCRIPTS_DIR)/top_hold_cells.tcl
set ::top_hold_parasitics global_routing

rename repair_timing_helper flow_repair_timing_helper
rename repair_design_helper flow_repair_design_helper

# Slew is repaired with scan_en free, since a constant net gets no slew in the analysis,
# and sign-off read its SE pins and clock gates up to 0.35 ns at TT (limit 0.32).
proc repair_design_helper { } {
  unset_case_analysis [get_ports scan_en]
  flow_repair_design_helper
  set_case_analysis 0 [get_ports scan_en]
}

# The slices are not balanced again here. On global-route parasitics the top's registers
# read 43 ps later at SS than after routing, the tree stage's estimate 1.4 ps earlier,
# and a balance here put the slices 18 to 25 ps late after routing (top of commit
# 6d355f0, which had one SLVT delay buffer added here).
proc repair_timing_helper { args } {
  flow_repair_timing_helper -setup {*}$args
  port_hold_repair

  # The hold buffers go in after the flow's slew repair, and on the top of commit
  # 7963dc0 sign-off read 64 pins over the slew limit at SS, the worst a port hold
  # buffer 136 um from its driver. Slew is repaired again behind them.
  repair_design_helper
  estimate_parasitics -global_routing
  puts [format "top_grt: slew repaired after the hold repair, worst setup %.1f ps, worst hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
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

# Hold from the input ports and from the slices' outputs is repaired here alone, with
# every path launched by a top register set false for hold meanwhile, so that each
# endpoint's slack is that of its paths from the ports and the slices. The ring stations
# see clk later than the mean arrival that the ports' zero minimum delay counts from, and
# the slices' port registers see it 50 to 113 ps earlier than the top's mean. Both gaps
# open only with the clock nets' global-route parasitics. Each endpoint gets delay buffers
# sized from its slack, since repair_timing took ten iterations a minute and a half on the
# 520 station inputs (runs record Both levels built again with the preset reset register).
# Taking the false path back also takes the constraint file's own hold exceptions that it
# overlaps, so those are applied again from a copy written before, and the two copies must
# then agree.
proc port_hold_repair { } {
  set before $::env(RESULTS_DIR)/5_1_grt_exceptions_before.sdc
  set after $::env(RESULTS_DIR)/5_1_grt_exceptions_after.sdc
  write_sdc -no_timestamp $before
  # The slices' clk pins count among the registers' clock pins, since their views have
  # timing checks. Set false with the rest, they took every path from a slice out of
  # this repair: the top of commit 36cb32d read 3.4 ps here against -81.0 ps overall,
  # and sign-off's worst hold at SS, -76.0 ps, ran from a slice output.
  set starts {}
  foreach pin [all_registers -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } {
      lappend starts $pin
    }
  }
  puts [format "top_grt: port hold repair, worst hold %.1f ps before" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set_false_path -hold -from $starts
  puts [format "top_grt: worst hold from the ports and slices %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set block [ord::get_db_block]
  set slice_endpoints {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend slice_endpoints {*}[port_hold_loads $net]
      }
    }
  }

  # Paths from the slices get 20 ps of margin, since they gained about 30 ps of hold from
  # global route to routing, and the ring inputs get 45 ps, since they lost up to 28 ps
  # (runs record Top clock trunk to the slices, placement order and repairs after the hold
  # repair).
  lassign [input_hold_endpoints] ring_endpoints other_endpoints
  set buffers [hold_buffer_rounds $other_endpoints 15.0 port_hold \
    $::top_hold_cell $::top_hold_cell_step $::top_hold_cell_setup_step]
  incr buffers [hold_buffer_rounds $ring_endpoints 45.0 ring_hold \
    $::top_hold_cell $::top_hold_cell_step $::top_hold_cell_setup_step]
  incr buffers [hold_buffer_rounds [lsort -unique $slice_endpoints] 20.0 slice_hold]
  estimate_parasitics -global_routing
  puts [format "top_grt: worst hold from the ports and slices %.1f ps after %d buffers" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $buffers]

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

  # Every other endpoint then gets the same repair on all its paths, with scan_en free
  # for the shift paths into SI, because the flow's repair_timing made no progress on the
  # misses left after the port hold repair (runs record Top hold repair at global route).
  # The scan enables are left out, since both modes hold scan_en constant.
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if { ![string match */SE $name] } {
      lappend endpoints $name
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin_name ni {clk scan_en} } {
          lappend endpoints "[$inst getName]/$pin_name"
        }
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  set buffers [hold_buffer_rounds [lsort -unique $endpoints] 10.0 grt_hold]
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  puts [format "top_grt: general hold repair done, %d buffers, worst hold %.1f ps after" \
    $buffers [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
