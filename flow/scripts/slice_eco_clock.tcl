# Clock pins of the routed slice, ahead of the ECO's repairs
# Sourced by slice_eco.tcl with the extracted wires read and scan_en held low.

set eco_clock_cell BUFx4_ASAP7_75t_L

proc eco_pin_location { pin } {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc eco_centre { pins } {
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    lassign [eco_pin_location $pin] x y
    set x_sum [expr { $x_sum + $x }]
    set y_sum [expr { $y_sum + $y }]
  }
  return [list [expr { $x_sum / [llength $pins] }] [expr { $y_sum / [llength $pins] }]]
}

# Slow clock sinks
# Registers of drain queue 0 that no leaf buffer of their gated clock reaches on their
# side of an SRAM column hang on a leaf net that runs round the column's south end. In
# the sign-off run of release 1.0 seven of them read 62.3 ps of clock slew at TT (at most
# 60 ps), and 64 to 65 ps at SS on the ECO's extracted wires. Each leaf net with register
# clock pins over 54 ps at SS (90% of the limit) gets a buffer beside those pins, which
# then carries the long wire alone. The buffer makes those registers about 20 ps later,
# against 50 ps or more of hold slack at their inputs and 600 ps of setup slack at their
# outputs on that slice; the repairs after this read the new timing.
set eco_clock_slew_threshold 54.0
set slow_sinks {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set slew [get_property $pin slew_max]
  if { [string is double -strict $slew] && $slew > $eco_clock_slew_threshold } {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set ::eco_clock_moved {}
set sink_buffers 0
dict for { net pins } $slow_sinks {
  lappend ::eco_clock_moved {*}$pins
  set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
  insert_buffer -buffer_cell $eco_clock_cell -net $net -load_pins $pins -location [eco_centre $pins] \
    -buffer_name clock_sink_buffer -net_name clock_sink_net
  puts [format "slice_eco: clock sink buffer on %s for %d pins up to %.1f ps" $net [llength $pins] $worst]
  incr sink_buffers
}
puts "slice_eco: $sink_buffers clock sink buffers for register clock pins over $eco_clock_slew_threshold ps at SS"

# Useful skew at setup endpoints
# The worst setup paths of release 1.0 end at the scatter's staging address and reading
# registers (-47.3 ps at SS in sign-off), eleven logic stages and two long wires from the
# drain's buffer flag, while the paths that start at those registers, into the staging
# SRAM's address, had 247 to 460 ps to spare. The resizer found no more than 24 ps on
# them before the ECO's route, which then took 30 ps back. A register whose input misses
# the ECO's setup margin, and whose own output paths have room, is clocked later by
# delay buffers in front of its clock pin, one group a leaf net. A buffer gives about
# 25 ps at SS. The output paths keep at least 20 ps after the delay. Hold at the moved
# inputs is repaired by the ECO's hold repair that follows.
set eco_skew_step 25.0
set eco_skew_guard 20.0
set skew_groups {}
set skew_counts {}
set skew_pins {}
set skipped 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || $slack >= $::eco_setup_margin } {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
  if { [llength $clock_pin] != 1 } {
    incr skipped
    continue
  }
  set out_slack ""
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set s [get_property $output slack_max]
    if { [string is double -strict $s] && ($out_slack eq "" || $s < $out_slack) } {
      set out_slack $s
    }
  }
  set count [expr { int(ceil(($::eco_setup_margin - $slack) / $eco_skew_step)) }]
  if { $out_slack ne "" && $out_slack - $count * $eco_skew_step < $eco_skew_guard } {
    set count [expr { max(0, int(floor(($out_slack - $eco_skew_guard) / $eco_skew_step))) }]
  }
  if { $count < 1 } {
    incr skipped
    continue
  }
  set name [get_full_name $clock_pin]
  if { ![dict exists $skew_counts $name] || [dict get $skew_counts $name] < $count } {
    dict set skew_counts $name $count
    dict set skew_pins $name $clock_pin
  }
  puts [format "slice_eco: %s setup %.1f ps, outputs %s ps, %d delay buffers" \
    [get_full_name $pin] $slack $out_slack $count]
}
dict for { name count } $skew_counts {
  set clock_pin [dict get $skew_pins $name]
  dict lappend skew_groups "[get_full_name [get_nets -of_objects $clock_pin]] $count" $clock_pin
}
set skew_buffers 0
dict for { key pins } $skew_groups {
  lassign $key net count
  lappend ::eco_clock_moved {*}$pins
  set location [eco_centre $pins]
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell $eco_clock_cell -net $net -load_pins $pins -location $location \
      -buffer_name clock_skew_buffer -net_name clock_skew_net
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  }
  incr skew_buffers $count
}
puts "slice_eco: $skew_buffers clock delay buffers on [dict size $skew_groups] groups of registers,\
  $skipped setup endpoints without room at their outputs"
