# the caller sets ::top_stage and the parasitics
global top_timing_report
set top_timing_report [file join $::env(REPORTS_DIR) top_timing_$::top_stage.rpt]
source $::env(TOP_SCRIPTS_DIR)/top_clock_latency.tcl
# the SDC that the flow writes after the tree has the reference pins but not the helper
if { [info commands ::clock_arrival::latencies] eq "" } {
  source /opt/signoff/sdc.tcl
}

proc top_timing_log { command } {
  global top_timing_report
  tee -append -file $top_timing_report $command
}

# mean arrival over a set of register clock pins, in ps, at one corner
proc mean_arrival { latencies pattern corner } {
  set values {}
  dict for {pin corners} $latencies {
    if { [string match $pattern [get_full_name $pin]] && [dict exists $corners $corner] } {
      lappend values [dict get $corners $corner]
    }
  }
  if { ![llength $values] } {
    return [list 0 0 0 0]
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list [llength $values] [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
}

proc clock_balance {} {
  puts "clk arrival, ps: count, mean, least, most"
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    set top [mean_arrival $latencies * $corner]
    puts [format "  %-4s top registers   %5d %7.1f %7.1f %7.1f" $corner {*}$top]
    foreach {label pattern} {stations g_slice* ingress u_ingress* egress u_egress* ring u_ring* dealer u_dealer*} {
      puts [format "  %-4s %-15s %5d %7.1f %7.1f %7.1f" $corner $label {*}[mean_arrival $latencies $pattern $corner]]
    }
    set inside [dict get $::top_slice_latency $corner]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set pin [get_pins "[$inst getName]/clk"]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set at [sta::time_sta_ui [dict get $arrival clk $corner]]
      puts [format "  %-4s %-15s pin %7.1f, ports %7.1f with %.1f inside, %+7.1f from the top's mean" \
        $corner [$inst getName] $at [expr { $at + $inside }] $inside [expr { $at + $inside - [lindex $top 1] }]]
    }
  }
}

# Hold buffers by the repair that placed them and by cause: the start of the path that
# they delay, through buffers, and its end. The top holds no SRAM.
proc hold_buffer_start { inst } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return other
    }
    if { [llength [$net getBTerms]] } {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return other
    }
    if { [[$driver getMaster] isBlock] } {
      return slice
    }
    if { ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return register
    }
    set inst $driver
  }
  return other
}

proc hold_buffer_ends { inst } {
  set ends {}
  set nets [list [[$inst findITerm Y] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$load getMaster] isBlock] } {
        lappend ends slice
      } elseif { [regexp {^(BUF|HB)} [[$load getMaster] getName]] } {
        lappend nets [[$load findITerm Y] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend ends scan
      } else {
        lappend ends register
      }
    }
  }
  return $ends
}

proc hold_buffer_causes {} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^(hold|cts_port_hold|port_hold|ring_hold|slice_hold|grt_hold)[0-9]+$} [$inst getName] -> repair] } {
      continue
    }
    set start [hold_buffer_start $inst]
    set ends [hold_buffer_ends $inst]
    if { $start eq "port" } {
      set cause port
    } elseif { $start eq "slice" || "slice" in $ends } {
      set cause "slice boundary"
    } elseif { "scan" in $ends } {
      set cause scan
    } else {
      set cause other
    }
    dict incr counts [list $repair $cause]
  }
  puts "hold buffers by repair and cause"
  set total 0
  foreach key [lsort [dict keys $counts]] {
    puts [format "  %-13s %-15s %6d" {*}$key [dict get $counts $key]]
    incr total [dict get $counts $key]
  }
  puts [format "  %-29s %6d" all $total]
}

file delete $top_timing_report
top_timing_log [list puts "shp_top timing after $::top_stage, $::top_slice_latency_note"]
top_timing_log {report_worst_slack -max -digits 1}
top_timing_log {report_tns -digits 1}
top_timing_log {report_worst_slack -min -digits 1}
top_timing_log clock_balance
top_timing_log hold_buffer_causes
top_timing_log {report_clock_skew -digits 1}
top_timing_log {report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1}
top_timing_log {report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1}
top_timing_log {report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1}
top_timing_log {report_checks -path_delay min -group_path_count 2 -digits 1}
