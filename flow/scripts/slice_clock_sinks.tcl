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
      puts "slice_clock_sinks: $inst_name on $name stays, no leaf of its domain reaches it"
      incr sink_stays
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr sink_moves
    puts [format "slice_clock_sinks: %s from %s to %s, %.1f um from its buffer" \
      $inst_name $name [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
puts "slice_clock_sinks: $sink_moves register clock pins moved, $sink_stays left behind a macro"
