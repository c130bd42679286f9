# Gated domains and leaves evened out
# The tree builder balances each clock gate's tree on its own, and the channel branches
# come after it. At the tree stage of commit 8d7b11b, on global routes, the scatter's lane
# registers saw clk 80 ps before the mean and its delay line, through channel mouths, 80
# ps after it, and the lane's hash missed setup by 138.6 ps from one to the other. A gate
# whose registers are late is fed from higher up the tree through a branch buffer beside
# the driver there. Then every leaf whose registers are early by more than a delay buffer
# gets delay buffers in front of it, and where all leaves of a gate need them they go in
# front of the gate, which keeps time for its enable. The target is the mean register
# clock as the branches left it. The SRAM pins' leaves keep the arrival that the rounds
# above set. The port registers' leaves take delay buffers too, in front of their leaf
# buffer: the rounds set them to the median of the registers, and the buffers here then
# raise the mean, which left the 12 registers of port_clock_4 55.7 ps before it at SS in
# the sign-off run of commit e158385 (at most 47.15 ps allowed).
set skew_block [ord::get_db_block]
set skew_step 25.0

proc skew_global_route {} {
  estimate_parasitics -placement
  source $::env(SLICE_GRT_SETUP)
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

# the clock gate above a net, through the tree's buffers, or ""
proc skew_gate { net } {
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver [slice_net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# register clock pins by leaf net at SS, with the gate above each leaf
proc skew_leaves {} {
  set leaves {}
  set gates {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set name [get_full_name $pin]
    set iterm [[ord::get_db_block] findITerm $name]
    if { $iterm eq "NULL" } {
      set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $name]]
    }
    set net [$iterm getNet]
    if { ![dict exists $leaves [$net getName]] } {
      dict set gates [$net getName] [skew_gate $net]
    }
    dict lappend leaves [$net getName] [list $name [sta::time_sta_ui [dict get $corners slow]]]
  }
  return [list $leaves $gates]
}

proc skew_mean { members } {
  set times [lmap member $members { lindex $member 1 }]
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc skew_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [sta::time_sta_ui [dict get [slice_arrival [get_pins $name]] slow]]
}

skew_global_route
lassign [skew_leaves] leaves gates
set all {}
dict for {net members} $leaves {
  lappend all {*}$members
}
set target [skew_mean $all]
puts [format "slice_clock_skew: %d registers, mean %.1f ps at SS" [llength $all] $target]

# Late gates fed from higher up
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set branches 0
for { set round 1 } { $round <= 3 } { incr round } {
  set gate_members {}
  dict for {net members} $leaves {
    set gate [dict get $gates $net]
    if { $gate ne "" } {
      dict lappend gate_members $gate {*}$members
    }
  }
  set moves {}
  dict for {gate members} $gate_members {
    set lateness [expr { [skew_mean $members] - $target }]
    if { $lateness <= $skew_step / 2 } {
      continue
    }
    set inst [$skew_block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set driver [slice_net_driver [$clock_pin getNet]]
    set branch ""
    if { [string match clock_gate_branch* [[$driver getInst] getName]] } {
      set branch [$driver getInst]
      set driver [slice_net_driver [[$branch findITerm A] getNet]]
    }
    set wanted [expr { [skew_arrival $clock_pin] - $lateness }]
    set chosen ""
    for { set depth 0 } { $depth < 16 } { incr depth } {
      set input [[$driver getInst] findITerm A]
      if { $input eq "NULL" } {
        break
      }
      set upper [slice_net_driver [$input getNet]]
      if { $upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]] } {
        break
      }
      set driver $upper
      set chosen $driver
      if { [skew_arrival $driver] + 30.0 <= $wanted } {
        break
      }
    }
    if { $chosen ne "" } {
      lappend moves [list $gate $lateness $clock_pin $branch $chosen]
    }
  }
  puts "slice_clock_skew: round $round, [llength $moves] late clock gates move up"
  if { ![llength $moves] } {
    break
  }
  foreach move $moves {
    lassign $move gate lateness clock_pin branch chosen
    lassign [[$chosen getInst] getLocation] x y
    if { $branch eq "" } {
      set branch [odb::dbInst_create $skew_block $branch_master clock_gate_branch_$branches]
      set branch_net [odb::dbNet_create $skew_block clock_gate_feed_$branches]
      $branch_net setSigType CLOCK
      [$branch findITerm Y] connect $branch_net
      $clock_pin disconnect
      $clock_pin connect $branch_net
      incr branches
    } else {
      [$branch findITerm A] disconnect
    }
    [$branch findITerm A] connect [$chosen getNet]
    $branch setLocation $x $y
    $branch setPlacementStatus PLACED
    puts [format "slice_clock_skew: %s %.1f ps late, fed from %s through %s" \
      $gate $lateness [[$chosen getNet] getName] [$branch getName]]
  }
  skew_global_route
  lassign [skew_leaves] leaves gates
}

# Delay buffers for early leaves, in front of the gate where all its leaves need them
set counts {}
set port_counts {}
dict for {net members} $leaves {
  set driver [slice_net_driver [$skew_block findNet $net]]
  set count [expr { max(0, int(($target - [skew_mean $members]) / $skew_step)) }]
  if { $driver ne "" && [string match port_clock_buffer* [[$driver getInst] getName]] } {
    dict set port_counts [[$driver getInst] getName] $count
    continue
  }
  if { $driver ne "" && [string match sram_clock* [[$driver getInst] getName]] } {
    continue
  }
  dict set counts $net $count
}
set gate_leaves {}
dict for {net count} $counts {
  set gate [dict get $gates $net]
  if { $gate ne "" } {
    dict lappend gate_leaves $gate $net
  }
}
set gate_buffers 0
dict for {gate nets} $gate_leaves {
  set shared [tcl::mathfunc::min {*}[lmap net $nets { dict get $counts $net }]]
  set all_leaves [llength [lsearch -all -exact [dict values $gates] $gate]]
  if { $shared < 1 || $all_leaves != [llength $nets] } {
    continue
  }
  set clock_pin [get_pins "$gate/CLK"]
  for { set i 0 } { $i < $shared } { incr i } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $clock_pin]] \
      -load_pins $clock_pin -buffer_name clock_gate_delay -net_name clock_gate_delayed
  }
  foreach net $nets {
    dict set counts $net [expr { [dict get $counts $net] - $shared }]
  }
  incr gate_buffers $shared
}
set leaf_buffers 0
set leaf_nets 0
dict for {net count} $counts {
  if { $count < 1 } {
    continue
  }
  set pins [get_pins [lmap member [dict get $leaves $net] { lindex $member 0 }]]
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [lindex $pins 0]]] \
      -load_pins $pins -buffer_name clock_leaf_delay -net_name clock_leaf_delayed
  }
  incr leaf_buffers $count
  incr leaf_nets
}
set port_buffers 0
set port_leaves 0
dict for {name count} $port_counts {
  if { $count < 1 } {
    continue
  }
  set input [get_pins "$name/A"]
  for { set i 0 } { $i < $count } { incr i } {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $input]] \
      -load_pins $input -buffer_name port_clock_delay -net_name port_clock_delayed
  }
  incr port_buffers $count
  incr port_leaves
}
puts [format "slice_clock_skew: %d delay buffers in front of clock gates, %d on %d leaf nets, %d in front of %d port leaves, to %.1f ps at SS" \
  $gate_buffers $leaf_buffers $leaf_nets $port_buffers $port_leaves $target]

# The new buffers stand on their drivers until legalized, and global route then found
# those spots congested (GRT-0116 in the repair's route).
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

skew_global_route
lassign [skew_leaves] leaves gates
set all {}
dict for {net members} $leaves {
  lappend all {*}$members
}
set times [lsort -real [lmap member $all { lindex $member 1 }]]
puts [format "slice_clock_skew: after, mean %.1f ps, %.1f to %.1f ps at SS" \
  [skew_mean $all] [lindex $times 0] [lindex $times end]]
set port_times {}
dict for {net members} $leaves {
  set driver [slice_net_driver [$skew_block findNet $net]]
  if { $driver ne "" && [string match port_clock_buffer* [[$driver getInst] getName]] } {
    lappend port_times {*}[lmap member $members { lindex $member 1 }]
  }
}
if { [llength $port_times] } {
  set port_times [lsort -real $port_times]
  puts [format "slice_clock_skew: after, %d port registers from %.1f to %.1f ps at SS" \
    [llength $port_times] [lindex $port_times 0] [lindex $port_times end]]
}

# A tree buffer whose only load was a gate that moved drives nothing now, and global
# route leaves its net without a guide, so that the detailed router stops at its driver
# (DRT-0222 on u_link_in/delaybuf_2_clk). Such a driver is taken off its net, last,
# since the resizer stops on the changed net (EST-0104) until parasitics are estimated
# again.
set emptied 0
foreach net [$skew_block getNets] {
  if { [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] } {
    set driver [slice_net_driver $net]
    if { $driver ne "" } {
      $driver disconnect
      incr emptied
    }
  }
}
puts "slice_clock_skew: $emptied tree buffers left without a load taken off their nets"
