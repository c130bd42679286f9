# The tree builder balances the branches behind the clock gates coarsely against the
# free ones: after the tree the ring's registers saw clk 116 ps before the stations'.
# Every leaf net of the clk tree whose registers see clk early by more than a delay
# buffer's worth gets delay buffers in front of its registers, up to the mean of the
# registers behind the clock gates at SS.
global top_skew_block
set gates {}
set top_skew_block [ord::get_db_block]
set step 25.0

# whether a clock net lies behind a clock gate, through the tree's buffers
proc behind_gate { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set leaves {}
set gated {}
dict for {pin corners} $latencies {
  set name [get_full_name $pin]
  set iterm [$top_skew_block findITerm $name]
  if { $iterm eq "NULL" } {
    set iterm [$top_skew_block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  set net [$iterm getNet]
  set time [sta::time_sta_ui [dict get $corners slow]]
  if { ![dict exists $leaves [$net getName]] } {
    dict set gates [$net getName] [behind_gate $net]
  }
  dict lappend leaves [$net getName] [list $name $time]
  if { [dict get $gates [$net getName]] } {
    lappend gated $time
  }
}
set target [expr { [tcl::mathop::+ {*}$gated] / [llength $gated] }]

set buffers 0
set nets 0
dict for {net members} $leaves {
  set times [lmap member $members { lindex $member 1 }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set count [expr { int(($target - $mean) / $step) }]
  if { $count < 1 } {
    continue
  }
  set pins [get_pins [lmap member $members { lindex $member 0 }]]
  for { set i 0 } { $i < $count } { incr i } {
    set driver_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $driver_net -load_pins $pins \
      -buffer_name clk_skew_delay -net_name clk_skew
  }
  incr buffers $count
  incr nets
}
estimate_parasitics -placement
puts [format "top_clock_skew: %d delay buffers on %d leaf nets, up to %.1f ps at SS" $buffers $nets $target]
