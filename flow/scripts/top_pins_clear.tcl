# pins clear of the straps
# The pins are spread over their spans before the grid exists. A pin on the die edge
# beside a strap of its own layer that runs up to that edge can be left only along the
# strap, and the router could not clear 41 ring_in pins on M7 that stood so against the
# core grid's M7 straps (clean build of commit 4956e37). Such a pin moves to the nearest
# track of its edge that keeps two track steps from every strap and pin.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set reach [ord::microns_to_dbu 2.0]

proc pin_edge { box die } {
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return ""
}

# straps that run up to an edge, as intervals across it
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { [$box getDY] > [$box getDX] } {
        if { [$box yMax] >= [$die yMax] - $reach } {
          dict lappend straps north,$layer [list [$box xMin] [$box xMax]]
        }
        if { [$box yMin] <= [$die yMin] + $reach } {
          dict lappend straps south,$layer [list [$box xMin] [$box xMax]]
        }
      } else {
        if { [$box xMin] <= [$die xMin] + $reach } {
          dict lappend straps west,$layer [list [$box yMin] [$box yMax]]
        }
        if { [$box xMax] >= [$die xMax] - $reach } {
          dict lappend straps east,$layer [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

# signal pins by edge and layer
set pins {}
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box $die]
      if { $edge eq "" } {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if { $edge in {north south} } {
        set span [list [$box xMin] [$box xMax]]
      } else {
        set span [list [$box yMin] [$box yMax]]
      }
      dict lappend pins $edge,$layer [list [$term getName] $span [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
    }
  }
}

proc span_blocked { low high intervals clearance } {
  foreach interval $intervals {
    lassign $interval other_low other_high
    if { $low < $other_high + $clearance && $high > $other_low - $clearance } {
      return 1
    }
  }
  return 0
}

set moved 0
dict for {key members} $pins {
  if { ![dict exists $straps $key] } {
    continue
  }
  lassign [split $key ,] edge layer_name
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge in {north south} } {
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set clearance [expr { 2 * $step }]
  set blocked [dict get $straps $key]
  set taken [lmap member $members { lindex $member 1 }]
  foreach member $members {
    lassign $member name span x y width height
    lassign $span low high
    if { ![span_blocked $low $high $blocked $clearance] } {
      continue
    }
    set found ""
    for { set k 1 } { $k < 400 && $found eq "" } { incr k } {
      foreach shift [list [expr { $k * $step }] [expr { -$k * $step }]] {
        set new_low [expr { $low + $shift }]
        set new_high [expr { $high + $shift }]
        set others [lsearch -all -inline -not -exact $taken $span]
        if { ![span_blocked $new_low $new_high $blocked $clearance]
             && ![span_blocked $new_low $new_high $others $clearance] } {
          set found $shift
          break
        }
      }
    }
    if { $found eq "" } {
      error "top_pins_clear: no free track near $name on $layer_name at the $edge edge"
    }
    if { $edge in {north south} } {
      set x [expr { $x + $found }]
    } else {
      set y [expr { $y + $found }]
    }
    set taken [lreplace $taken [lsearch -exact $taken $span] [lsearch -exact $taken $span] \
      [list [expr { $low + $found }] [expr { $high + $found }]]]
    switch $edge {
      north { set location [list [expr { $x + $width / 2 }] [$die yMax]] }
      south { set location [list [expr { $x + $width / 2 }] [$die yMin]] }
      west { set location [list [$die xMin] [expr { $y + $height / 2 }]] }
      east { set location [list [$die xMax] [expr { $y + $height / 2 }]] }
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [lmap value $location { ord::dbu_to_microns $value }] \
      -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
    incr moved
  }
}
puts "top_pins_clear: $moved pins moved clear of the straps"

source [file join [file dirname [info script]] top_checks.tcl]
