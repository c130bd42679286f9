# The slices' own clock latency is longer than the top's whole tree, so the slices
# cannot hang on that tree. Their tree was built from a buffer of its own, which is
# moved to the clk port here, and the top's tree gets delay buffers at its root until
# the slices' port registers and the top's registers see clk at the same time. The
# tree builder would balance them itself from the view's latency, but it puts every
# clock gate on the slices' early tree, which left the enable paths of the gates 330 ps
# short.
global top_balance_block top_root_pin top_slice_root_pin
set top_balance_block [ord::get_db_block]
set block $top_balance_block
set port_net [[$block findBTerm clk] getNet]
set slice_root [$block findInst clk_slice_root]
set top_slice_root_pin clk_slice_root/A

# the slices' tree from the clk port
set slice_input [$slice_root findITerm A]
$slice_input disconnect
$slice_input connect $port_net
estimate_parasitics -placement

# the top's tree root, the other load of the port net
set roots {}
foreach iterm [$port_net getITerms] {
  if { [$iterm getInst] ne $slice_root } {
    lappend roots $iterm
  }
}
if { [llength $roots] != 1 } {
  error "top_clock_balance: the clk port drives [llength $roots] pins besides the slices' tree"
}
set root [lindex $roots 0]
set top_root_pin "[[$root getInst] getName]/[[$root getMTerm] getName]"

# arrival in ps at a slice's clk pin
proc pin_arrival { name corner } {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk $corner]]
}

# ps by which the slices' port registers see clk after the mean of the top's registers
proc balance_error { corner } {
  # the mean comes first, since it brings the arrivals up to date
  set top [mean_clock_arrival clk $corner]
  set times [lmap name $::top_slice_clock_pins { pin_arrival $name $corner }]
  set slices [expr { [tcl::mathop::+ {*}$times] / [llength $times] + [dict get $::top_slice_latency $corner] }]
  return [list [expr { $slices - $top }] $times]
}

# delay buffers in front of a pin, next to it
proc add_delay { pin_name count } {
  global top_balance_block
  for { set i 0 } { $i < $count } { incr i } {
    set iterm [$top_balance_block findITerm $pin_name]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [get_pins $pin_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_balance_delay -net_name clk_balance
  }
  estimate_parasitics -placement
}

# the slices' tree gives the middle column its clock earlier, so the early slices
# get delay buffers of their own first
lassign [balance_error slow] start times
set latest [tcl::mathfunc::max {*}$times]
foreach name $::top_slice_clock_pins time $times {
  set count [expr { round(($latest - $time) / 25.0) }]
  if { $count > 0 } {
    add_delay $name $count
    puts [format "top_clock_balance: %d delay buffers before %s, %.1f ps early" $count $name [expr { $latest - $time }]]
  }
}

# The top's tree then gets delay at its root (or the slices' tree, if the slices are
# early), in two steps that measure the delay of a buffer at each corner. The count
# minimizes the larger error of the two corners, since the buffers scale between SS
# and FF unlike the slices' own latency.
proc best_count { errors steps sign } {
  set best 0
  set best_error inf
  for { set count 0 } { $count <= 80 } { incr count } {
    set error [expr { max(abs([lindex $errors 0] + $sign * $count * [lindex $steps 0]),
      abs([lindex $errors 1] + $sign * $count * [lindex $steps 1])) }]
    if { $error < $best_error } {
      set best $count
      set best_error $error
    }
  }
  return $best
}
set start [list [lindex [balance_error slow] 0] [lindex [balance_error fast] 0]]
puts [format "top_clock_balance: slices %+.1f ps at SS and %+.1f ps at FF from the top's mean" {*}$start]
set pin [expr { [lindex $start 0] > 0 ? $top_root_pin : $top_slice_root_pin }]
set sign [expr { [lindex $start 0] > 0 ? -1 : 1 }]
set steps {25.0 14.0}
set added 0
foreach share {0.7 1.0} {
  set errors [list [lindex [balance_error slow] 0] [lindex [balance_error fast] 0]]
  if { $added } {
    set steps [lmap first $start now $errors { expr { abs($now - $first) / $added } }]
  }
  set count [expr { int([best_count $errors $steps $sign] * $share) }]
  add_delay $pin $count
  incr added $count
}
puts [format "top_clock_balance: %d delay buffers of %.1f ps at SS and %.1f ps at FF before %s" \
  $added {*}$steps $pin]
puts [format "top_clock_balance: slices %+.1f ps at SS and %+.1f ps at FF from the top's mean" \
  [lindex [balance_error slow] 0] [lindex [balance_error fast] 0]]
