# Register clock pins behind an SRAM column
# The tree builder clusters sinks by distance alone, so a register can hang on a leaf
# buffer on the far side of an SRAM column, and its clock wire then runs round the
# column's end: in the slice of commit e158385, u_engine/u_scatter/delay[9][126] at
# x = 114.6 um hung on a leaf buffer at x = 139.2 um across output SRAM 0, and 24 pins of
# that leaf read 249.8 ps of clock slew at TT in sign-off. Each such register moves to
# the nearest leaf net of the same gating domain whose driver it reaches without crossing
# a macro, with the routes estimated as the two L-shapes between the pins (as for the
# channel branches in slice_clock_leaves.tcl). This runs before the scan chains are
# stitched by leaf and before the rounds of slice_clock_balance.tcl, which then see the
# new leaves.
set sink_block [ord::get_db_block]

# leaf nets: clock nets driven by a tree buffer with register clock pins on them
set sink_leaves {}
foreach net [$sink_block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [slice_net_driver $net]
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
       || [regexp {^sram_clock} [[$driver getInst] getName]] } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [slice_register_clock $iterm] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] } {
    lassign [$driver getAvgXY] found x y
    dict set sink_leaves [$net getName] [list $net [slice_clock_domain $net] $x $y $sinks]
  }
}

set sink_moves 0
set sink_stays 0
set stranded {}
dict for {name leaf} $sink_leaves {
  lassign $leaf net domain driver_x driver_y sinks
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if { ![slice_path_blocked $driver_x $driver_y $x $y] } {
      continue
    }
    set best ""
    set best_distance 0
    dict for {other_name other} $sink_leaves {
      lassign $other other_net other_domain other_x other_y
      if { $other_name eq $name || $other_domain ne $domain
           || [slice_path_blocked $other_x $other_y $x $y] } {
        continue
      }
      set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $other_net
        set best_distance $distance
      }
    }
    set inst_name [[$iterm getInst] getName]
    if { $best eq "" } {
      dict lappend stranded $domain $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr sink_moves
    puts [format "slice_clock_sinks: %s from %s to %s, %.1f um from its buffer" \
      $inst_name $name [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# registers that no leaf of their domain reaches
# They get a leaf buffer of their own at their centre, fed from the nearest tap of the
# domain that reaches it without crossing a macro. Registers that no tap reaches stay: a
# repeater at their channel's mouth, tried for the ten queue 0 registers of the drain
# (62.3 ps of clock slew at TT in the slice of commit 29059ef), made the tree stage's slew
# repair stop with GRT-0183 on an untouched net.
set sink_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set sink_taps [slice_taps]
set sink_buffers 0
dict for {domain iterms} $stranded {
  set x_sum 0
  set y_sum 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr { $x_sum / [llength $iterms] }]
  set y [expr { $y_sum / [llength $iterms] }]

  set best ""
  set best_distance 0
  dict for {tap_name tap} $sink_taps {
    lassign $tap tap_net tap_domain tap_driver location
    lassign $location found tap_x tap_y
    if { $tap_domain ne $domain || $tap_driver eq "" || [slice_path_blocked $tap_x $tap_y $x $y] } {
      continue
    }
    set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $tap_net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    foreach iterm $iterms {
      puts "slice_clock_sinks: [[$iterm getInst] getName] stays, no tap of its domain reaches it"
      incr sink_stays
    }
    continue
  }
  set buffer [odb::dbInst_create $sink_block $sink_master clock_sink_buffer_$sink_buffers]
  set net [odb::dbNet_create $sink_block clock_sink_$sink_buffers]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr sink_buffers
  incr sink_moves [llength $iterms]
  puts [format "slice_clock_sinks: %d registers of %s on %s, fed from %s %.1f um away" \
    [llength $iterms] $domain [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
puts "slice_clock_sinks: $sink_moves register clock pins moved, $sink_buffers new leaf buffers, $sink_stays left behind a macro"
