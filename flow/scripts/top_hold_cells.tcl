# Hold delay cells
# An input's budget counts from the clock of a reference register, which the early derate
# shortens, against the capture register's clock, which the late derate lengthens, with
# no common path credit between the two. Each input then needs about 75 ps of hold delay
# at SS and at FF (s1_axis_tdata[262] at the tree stage of the top of commit 4956e37).
# Built from BUFx2, that delay put up to 400 cells into 50 um2 beside the ingress pins,
# where the detailed route did not converge. One HB4xp67 gives the delay of about three
# BUFx2 at FF in 1.4 times the width, so the ports' hold delay is built from it. The
# platform bars the xp cells from synthesis and repair, and insert_buffer places it by
# name only.
set ::top_hold_cell HB4xp67_ASAP7_75t_R
set ::top_hold_cell_step 35.0
set ::top_hold_cell_setup_step 100.0

# Delay buffers in front of each endpoint short of the hold margin, sized from its
# slack, in rounds until every endpoint meets the margin. Every slack of a round is
# read before the first insertion, so that the timing is updated once a round. An
# endpoint may take only as many buffers as its setup slack allows. With global-route
# parasitics the insertions go in within an incremental route.
proc hold_buffer_rounds { endpoints margin label {cell BUFx2_ASAP7_75t_R} {step 10.0} {setup_step 20.0} } {
  set routed [expr { $::top_hold_parasitics eq "global_routing" }]
  set setup_margin 20.0
  set buffers 0
  for { set round 0 } { $round < 5 } { incr round } {
    estimate_parasitics -$::top_hold_parasitics
    set plan {}
    set short 0
    set held 0
    foreach name $endpoints {
      set pin [get_pins $name]
      set hold [get_property $pin slack_min]
      if { ![string is double -strict $hold] || $hold >= $margin } {
        continue
      }
      incr short
      set count [expr { int(ceil(($margin - $hold) / $step)) }]
      set setup [get_property $pin slack_max]
      if { [string is double -strict $setup] } {
        set room [expr { max(0, int(floor(($setup - $setup_margin) / $setup_step))) }]
        if { $room < $count } {
          set count $room
          incr held
        }
      }
      if { $count > 0 } {
        lappend plan $name $count
      }
    }
    # The buffers go in on placement parasitics. With global-route parasitics each
    # insertion legalized its buffer at once (2 to 3 s a buffer on this top), and the
    # flow legalizes them all after the repair anyway. The router must still see the new
    # nets, or the flow's legalization stops in its callback (signal 11 in addDirtyNet),
    # so they go in within an incremental route. The buffers and their nets take
    # different names, since both get the same number and a netlist cannot hold a cell
    # and a net of one name.
    if { $routed } {
      global_route -start_incremental
      estimate_parasitics -placement
    }
    foreach { name count } $plan {
      set pin [get_pins $name]
      for { set i 0 } { $i < $count } { incr i } {
        set net [get_full_name [get_nets -of_objects $pin]]
        insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
          -buffer_name $label -net_name ${label}_wire
      }
      incr buffers $count
    }
    if { $routed } {
      global_route -end_incremental
    }
    puts "top_hold: $label round $round, $short of [llength $endpoints] endpoints short,\
      $held held back by setup, $buffers buffers of $cell"
    if { ![llength $plan] } {
      break
    }
  }
  return $buffers
}

# loads of a net past buffers
proc port_hold_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]] } {
        set next [[$inst findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend nets $next
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# endpoints behind the input ports, the ring's inputs apart
proc input_hold_endpoints { } {
  set block [ord::get_db_block]
  set ring {}
  set other {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [string match ring_in* $name] } {
      lappend ring {*}[port_hold_loads $net]
    } else {
      lappend other {*}[port_hold_loads $net]
    }
  }
  return [list [lsort -unique $ring] [lsort -unique $other]]
}
